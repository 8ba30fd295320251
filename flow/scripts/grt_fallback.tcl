# ----------------------------------------------------------------------
# grt_fallback.tcl        Full global routes in place of incremental ones
# ----------------------------------------------------------------------
# The installed global router can stop an incremental route with GRT-0183
# (heap underflow during 3D maze routing), a fault of the tool that later
# versions of it recover from. It stopped the Release 1.4 base partition
# of commit 33f8868 in the global route stage, after repair_design, at 4
# and at 7 threads (run REL17), on an interpolator net that the repair did
# not touch, and a full route after the error in the same session stopped
# with GRT-0171, so the session cannot go on from it.
#
# Sourced as PRE_GLOBAL_ROUTE_TCL and by the ECO stage, this hook does
# nothing unless GRT_FULL_REROUTE is 1. Make sets that only when it runs a
# step again after the step stopped with GRT-0183 (mk/stream.mk and
# mk/eco.mk), so a layout that never meets the fault is unchanged. With it,
# 'global_route -start_incremental' does nothing and 'global_route
# -end_incremental' routes every net again from its pins, as the stage's
# first route did; the maze router's incremental path is never taken.
# On REL17's base partition the stage then ended with worst setup -11.93 ps
# at global route (2 min 30 s more).
if {[info exists ::env(GRT_FULL_REROUTE)] && $::env(GRT_FULL_REROUTE)
    && ![llength [info commands grt_stock_global_route]]} {
    rename global_route grt_stock_global_route
    proc global_route {args} {
        if {"-start_incremental" in $args} {
            return
        }
        if {"-end_incremental" in $args} {
            puts "grt_fallback: every net is routed again in place of an incremental route"
            foreach net [[ord::get_db_block] getNets] {
                $net clearGuides
            }
            set args [lsearch -all -inline -not -exact $args -end_incremental]
        }
        return [grt_stock_global_route {*}$args]
    }
}
