source [file join [file dirname [info script]] timing_repair.tcl]
source $::env(FASTROUTE_TCL)

# nets above a clock gate, by the router's own command
if {[info exists ::env(TRUNK_LAYER_HOOK)] && [llength [info commands set_net_routing]]} {
  source $::env(TRUNK_LAYER_HOOK)
}

# release 1.2: slower flavours ahead of hold repair on the global routes (FLAVOUR_BEFORE_HOLD); release
# 1.0 leaves it unset
if {[info exists ::env(FLAVOUR_BEFORE_HOLD)] && $::env(FLAVOUR_BEFORE_HOLD)} {
  source $::env(PROJECT_DIR)/flow/release_1_2/flavour_before_hold.tcl
}
