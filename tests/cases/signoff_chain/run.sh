#!/bin/bash
# Cases of scripts/signoff_chain.sh with a stand-in make: the order of
# the steps for both stages, a failing step that must stop its revision
# and fail the chain, and the order check on a wrong record, which must
# fail. Run from the project's root: bash tests/cases/signoff_chain/run.sh WORK
set -u
work=$1
here=tests/cases/signoff_chain
rm -rf "$work" && mkdir -p "$work/logs"
export CHAIN_CALLS
status=0

for stage in metal eco; do
    top_first=$([ $stage = metal ] && echo tdmr-spare-cells || echo tdmr-eco)
    CHAIN_CALLS=$work/$stage.calls
    bash scripts/signoff_chain.sh flow "$work/logs" $stage $top_first "bash $here/fake_make.sh" > "$work/$stage.log" \
        || { echo "FAIL signoff_chain: flow of STAGE=$stage failed"; status=1; }
    python3 $here/check_order.py "$CHAIN_CALLS" $stage || status=1
done

# A failing top step: its revision stops, the other goes on, the chain fails
CHAIN_CALLS=$work/fail.calls
if CHAIN_FAIL=tdmr-spare-cells bash scripts/signoff_chain.sh flow "$work/logs" metal tdmr-spare-cells \
        "bash $here/fake_make.sh" > "$work/fail.log"; then
    echo "FAIL signoff_chain: a failing step passed"; status=1
elif grep -q "tdmr-metal\|trk-signoff-status" "$CHAIN_CALLS"; then
    echo "FAIL signoff_chain: steps ran after a failing step"; status=1
else
    echo "signoff_chain: the failing top step stopped the later steps of each revision and failed the chain"
fi

# The sign-off phase fails when one half fails
CHAIN_CALLS=$work/signoff.calls
if CHAIN_FAIL=sram-placement bash scripts/signoff_chain.sh signoff "$work/logs" metal tdmr-spare-cells \
        "bash $here/fake_make.sh" > "$work/signoff.log"; then
    echo "FAIL signoff_chain: a failing sign-off half passed"; status=1
elif [ "$(wc -l < "$CHAIN_CALLS")" != 2 ]; then
    echo "FAIL signoff_chain: the sign-off phase did not run both halves"; status=1
else
    echo "signoff_chain: a failing sign-off half failed the phase, after both ran"
fi

# The order check on wrong records: base's top started before its
# partition's ECO views ended; both revisions' partition stages at once
for wrong in wrong_order wrong_lane; do
    if python3 $here/check_order.py $here/$wrong.calls metal > "$work/$wrong.log"; then
        echo "FAIL signoff_chain: the order check passed $wrong.calls"; status=1
    else
        cat "$work/$wrong.log"
        echo "signoff_chain: the order check failed $wrong.calls"
    fi
done
exit $status
