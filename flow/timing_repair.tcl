# A derate holds for every corner of a session, and the constraints give the flow the slow corner's
# late derate with its 5% end-of-life slowdown, which setup needs. At the fast corner that slowed the
# capture clock of each hold check by 5% more than sign-off does. Hold is therefore repaired with the
# clock paths at the fast corner's late derate of 1.05, between two setup repairs at the slow one's.
# A second hold pass at the slow corner's derate, with no margin, mends only what misses there.
proc ::repair_timing_helper {args} {
  set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  # At a margin of 0 the repair still pads ends that meet hold narrowly (RSZ-9495); a margin just under 0
  # (release 1.2's HOLD_SECOND_PASS_MARGIN) mends only what misses. Release 1.0 leaves it unset.
  set second_margin [expr {[info exists ::env(HOLD_SECOND_PASS_MARGIN)] ? $::env(HOLD_SECOND_PASS_MARGIN) : 0}]

  # release 1.2 may give the setup repairs options of its own (SETUP_REPAIR_ARGS); release 1.0 leaves it unset
  set setup_args [expr {[info exists ::env(SETUP_REPAIR_ARGS)] ? $::env(SETUP_REPAIR_ARGS) : ""}]
  # release 1.2 first mends setup by sizes and flavours alone (SETUP_SIZES_FIRST), so that buffers go only
  # where these fall short; release 1.0 leaves it unset
  if {[info exists ::env(SETUP_SIZES_FIRST)] && $::env(SETUP_SIZES_FIRST)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "size,swap,vt_swap" {*}$args
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args {*}$args

  # ::repair_hold 0 leaves hold to a later call (release 1.2 repairs it after global routing alone)
  if {![info exists ::repair_hold] || $::repair_hold} {
    # release 1.2 slows cells with setup slack to spare first, on the global routes (flavour_before_hold)
    if {[llength [info commands ::flavour_before_hold]]} {
      ::flavour_before_hold
    }
    set_timing_derate -late -clock -cell_delay 1.05
    repair_timing -hold -hold_margin $hold_margin {*}$args
    set_timing_derate -late -clock -cell_delay [expr {1.05 * 1.05}]
    repair_timing -hold -hold_margin $second_margin {*}$args
  }

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args {*}$args
}
