source [file join [file dirname [info script]] timing_repair.tcl]
source $::env(FASTROUTE_TCL)

# nets above a clock gate, by the router's own command
if {[info exists ::env(TRUNK_LAYER_HOOK)] && [llength [info commands set_net_routing]]} {
  source $::env(TRUNK_LAYER_HOOK)
}
