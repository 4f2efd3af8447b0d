read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC_SETTINGS)
set_dont_use $::env(ECO_DONT_USE)

proc fail {message} {
  puts "FAIL eco_post_route: $message"
  exit 1
}

# Fill makes way for the repair's buffers and is placed again before the route.
remove_fillers

# free cells and nets
# The cells that the ECO added and the nets on them or with changed pins may change; the rest is held.
array set free {}
foreach list {added.txt repair_added.txt} {
  set file [open $::env(ECO_RECORD)/$list]
  foreach line [split [string trim [read $file]] \n] {
    regexp {^(\S+)} $line -> name
    set free($name) 1
  }
  close $file
}
array set free_net {}
set file [open $::env(ECO_RECORD)/touched_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set free_net($name) 1
}
close $file
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists free($name)]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        set free_net([[$iterm getNet] getName]) 1
      }
    }
  } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
    lappend held_cells $name
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![info exists free_net([$net getName])] && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}

# the routed wires, extracted as the flow's final report does
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
set spef $::env(ECO_RECORD)/post_route.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

read_guides $::env(ECO_IN_GUIDES)
source $::env(ECO_ROUTING)
global_route -start_incremental

set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
set locked {}
foreach name $held_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach inst [$block getInsts] {
  lappend before [$inst getName]
}

# Hold is repaired at the fast corner's own late derate of 1.05, as in the flow.
# Slew is repaired to 80% of the limit, since the sign-off extraction reads long new wires up to 15%
# slower than this session.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
set_timing_derate -late -clock -cell_delay 1.05
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_timing_derate -late -clock -cell_delay [expr {1.05 * 1.05}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
array set was {}
foreach name $before {
  set was($name) 1
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![info exists was([$inst getName])]} {
    lappend repair_cells [$inst getName]
  }
}
source [file join [file dirname [info script]] restore_pins.tcl]
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
restore_start_pins $::env(ECO_RECORD) $repair_cells

detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set file [open $::env(ECO_RECORD)/post_route_added.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![info exists was([$inst getName])]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
}
close $file
utl::report "eco post route: $count cells added by the repair"

global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(ECO_RECORD)/post_route_drc.rpt -verbose 1 -drc_report_iter_step 5
write_db $::env(ECO_OUT_DB)
