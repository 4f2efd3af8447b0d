# Release 1.2: on the global routes, ahead of hold repair, data cells with setup slack to spare take
# the next slower flavour of their footprint, as leakage recovery gives them after routing. In release
# 1.0's layout that recovery slowed 98,781 cells after the hold cells were in, and on release 1.2's
# first layout the hold cells of data ends added 16 ps (median) to ends whose hold slack at the end was
# 38 ps. Short paths, which hold repair pads, mostly have setup slack to spare, so they are slowed here
# first and hold repair pads only what still misses. Sourced by flow/global_route.tcl; the repair
# helper (flow/timing_repair.tcl) calls it ahead of its hold passes.
source [file join [file dirname [info script]] .. recovery_procs.tcl]

proc ::flavour_before_hold {} {
  # Setup slack stays above this floor on the global routes (ps); detailed routing, the repairs and
  # leakage recovery after it take their own share.
  set floor 30
  set before [llength [recovery_candidates]]
  set total [recovery_swap [recovery_candidates] {200 140 100 70} $floor 55 "flavour before hold"]
  utl::report [format "flavour before hold: %d of %d candidate cells slower, worst setup slack %.2f ps" \
    $total $before [recovery_worst_slack]]
}
