#!/bin/bash
# Stand-in for make in the stage chain's cases: it writes each call with
# its start and end time (in tenths of a second) to $CHAIN_CALLS, takes
# a tenth of a second, and fails the call that names $CHAIN_FAIL.
start=$(date +%s%1N)
sleep 0.1
end=$(date +%s%1N)
echo "$start $end $*" >> "$CHAIN_CALLS"
[ -n "${CHAIN_FAIL:-}" ] && [[ " $* " == *" $CHAIN_FAIL "* ]] && exit 2
exit 0
