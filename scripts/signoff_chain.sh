#!/bin/bash
# ----------------------------------------------------------------------
# signoff_chain.sh        Stage chain of make signoff
# ----------------------------------------------------------------------
# signoff_chain.sh flow|signoff LOGS STAGE TOP_FIRST MAKE [RELEASE]
#
# flow: both revisions side by side. In each, the partition through its
#   ECO views (trk-eco-abstract); then the partition's later stages
#   (trk-STAGE-abstract) beside the top's flow through TOP_FIRST, which
#   reads nothing of them; then the partition's sign-off run beside the
#   top's last stage (tdmr-STAGE). A revision stops at its first failing
#   step. The partition's later stages take one revision at a time: their
#   routes and the top's stages hold 11 to 13.5 GB each (run REL13), and
#   four at once would not fit in the machine's 47 GB. With STAGE =
#   relayout the top's layout waits for the partition's metal stage, so
#   at most two such stages run at once and both revisions' partitions
#   take their later stages together. STAGE = stream has no ECO views of
#   Release 1.0 to start from: its partition is laid out from synthesis
#   in the later stages, both revisions together as for relayout.
# signoff: both revisions' sign-off halves side by side, once both flows
#   have ended: the top's run, the project's own checks, and the pin and
#   SRAM comparisons with base; beside each, the hand-off views of
#   RELEASE from the same databases, read back.
#
# Each step is one make of the root Makefile with its own log under LOGS;
# the script fails when any step failed. Every step keeps the thread
# counts that make gives it, so the results are those of one stage after
# another.
set -u
phase=$1 logs=$2 stage=$3 top_first=$4 make=$5 release=${6:-}

step() {  # step LOG VARIANT GOAL...
    local name=$1 variant=$2 rc
    shift 2
    echo "make signoff: $name start $(date -u +%T)"
    $make --no-print-directory VARIANT=$variant "$@" > $logs/$name.log 2>&1
    rc=$?
    echo "make signoff: $name exit $rc $(date -u +%T), log $logs/$name.log"
    [ $rc = 0 ] || tail -n 40 $logs/$name.log
    return $rc
}

both() {  # both "LOG VARIANT GOAL..." "LOG VARIANT GOAL...", side by side
    local a b ra rb
    $1 & a=$!
    $2 & b=$!
    wait $a; ra=$?
    wait $b; rb=$?
    [ $ra = 0 ] && [ $rb = 0 ]
}

lane() {  # lane COMMAND...: one revision at a time
    if [ "$stage" = relayout ] || [ "$stage" = stream ]; then
        "$@"
        return
    fi
    (
        flock 9
        "$@"
    ) 9> $logs/partition.lane
}

# The asym partition's configurations of STAGE = eco and stream freeze
# its outline and pins against base's partition, so its sign-off waits
# until base's partition has ended. Base marks that end whatever the
# result, and also when its revision stops early.
partition_ended() {  # partition_ended VARIANT
    touch $logs/partition_$1.ended
}

after_base_partition() {  # after_base_partition VARIANT COMMAND...
    local v=$1
    shift
    if [ $v != base ] && { [ "$stage" = eco ] || [ "$stage" = stream ]; }; then
        while [ ! -e $logs/partition_base.ended ]; do
            sleep 60
        done
    fi
    "$@"
}

partition_stage() {  # partition_stage VARIANT
    local v=$1 rc
    lane step flow_${v}_partition_$stage $v trk-$stage-abstract
    rc=$?
    partition_ended $v
    return $rc
}

flow_revision() {  # flow_revision VARIANT
    local v=$1
    trap "partition_ended $v" EXIT
    if [ "$stage" != stream ]; then
        step flow_${v}_partition $v trk-eco-abstract || return 1
    fi
    both "partition_stage $v" \
         "step flow_${v}_top $v $top_first" || return 1
    both "after_base_partition $v step signoff_${v}_partition $v trk-signoff-status" \
         "step flow_${v}_top_$stage $v tdmr-$stage trk-$stage-abstract"
}

signoff_revision() {  # signoff_revision VARIANT GOAL...
    local v=$1
    shift
    if [ -z "$release" ]; then
        step signoff_$v $v -k signoff-revision "$@"
        return
    fi
    both "step signoff_$v $v -k signoff-revision $*" \
         "step handoff_$v $v handoff-check HANDOFF_RELEASE=$release"
}

case $phase in
    flow)
        rm -f $logs/partition_*.ended
        both "flow_revision base" "flow_revision asym" ;;
    signoff)
        both "signoff_revision base pin-order-check" \
             "signoff_revision asym pin-order-check sram-placement" ;;
    *)
        echo "signoff_chain.sh: unknown phase '$phase'" >&2
        exit 2 ;;
esac
