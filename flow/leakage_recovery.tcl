# Leakage recovery on the routed design. A data cell with setup slack to spare takes the next
# slower threshold flavour of the same footprint (SLVT to LVT, LVT to RVT). The footprints and pins
# are the same, so the wires stay as they are.

# extracted wires, as the final report reads them
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_recovery.spef
read_spef $::env(RESULTS_DIR)/6_recovery.spef

source [file join [file dirname [info script]] recovery_procs.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set candidates [recovery_candidates]

# Setup slack is kept at 10 ps or at its starting value if that is lower, and a cell whose output edge
# is already over 55 ps keeps its flavour, so that the 80 ps data transition limit is not approached.
# Sign-off read 2.9 to 4.3 ps more than the flow's extraction here (runs 24 and 33), and at 8 ps run
# 33 signed off at 10.9 ps, under run 24's 11.9 ps.
set recovery_margin     10
# release 1.2 keeps more in hand for its setup goal (LEAKAGE_RECOVERY_FLOOR); release 1.0 leaves it unset
if {[info exists ::env(LEAKAGE_RECOVERY_FLOOR)]} {
  set recovery_margin $::env(LEAKAGE_RECOVERY_FLOOR)
}
set recovery_slew_limit 55
set recovery_thresholds {200 140 100 70 50 35 25}

# Routing left the worst setup slack anywhere from 5 to 30 ps in runs of one netlist. Below 12 ps,
# cells on the late paths first take the next faster flavour of their footprint, so that recovery
# starts from a margin that the run does not decide.
set recovery_target 12
if {[info exists ::env(LEAKAGE_RECOVERY_TARGET)]} {
  set recovery_target $::env(LEAKAGE_RECOVERY_TARGET)
}
if {[recovery_worst_slack] < $recovery_target} {
  puts [format "leakage recovery: worst setup slack %.2f, faster flavours up to %s ps" \
    [recovery_worst_slack] $recovery_target]
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $recovery_target
}

set start_slack [recovery_worst_slack]
set floor       [expr {min($start_slack, 0.0) + $recovery_margin}]
if {$start_slack < $floor} {
  set floor $start_slack
}
puts [format "leakage recovery: %d candidate cells, worst setup slack %.2f, floor %.2f" \
  [llength $candidates] $start_slack $floor]

# Hold checks at the fast corner under 14 ps first take slower flavours on their paths (hold_recovery.tcl).
source $::env(PROJECT_DIR)/flow/hold_recovery.tcl
set hold_recovery_target 14
set hold_before [hold_recovery_worst]
set hold_swapped [hold_recovery $hold_recovery_target $floor $recovery_slew_limit]
puts [format "hold recovery: %d cells slower, worst fast-corner hold %.2f -> %.2f ps, worst setup slack %.2f" \
  $hold_swapped $hold_before [hold_recovery_worst] [recovery_worst_slack]]

set total [recovery_swap $candidates $recovery_thresholds $floor $recovery_slew_limit]

if {[recovery_worst_slack] < $floor} {
  puts [format "leakage recovery: worst setup slack %.2f below the floor %.2f" [recovery_worst_slack] $floor]
}
puts "leakage recovery: $total cells in all"
puts [format "leakage recovery: worst fast-corner hold %.2f ps" [hold_recovery_worst]]
