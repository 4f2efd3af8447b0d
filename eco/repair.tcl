read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set prefix eco_

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC_SETTINGS)
set_dont_use $::env(ECO_DONT_USE)
set_propagated_clock [all_clocks]

proc fail {message} {
  puts "FAIL eco_repair: $message"
  exit 1
}

# held cells and nets
# The start cells keep their masters and places. Of the start's nets only those whose pins changed may
# take buffers.
set added {}
set file [open $::env(ECO_RECORD)/added.txt]
foreach line [split [string trim [read $file]] \n] {
  regexp {^(\S+)} $line -> name
  lappend added $name
}
close $file
array set is_added {}
foreach name $added {
  set is_added($name) 1
}
set touched [split [string trim [read [set file [open $::env(ECO_RECORD)/touched_nets.txt]]]] \n]
close $file
array set is_touched {}
foreach name $touched {
  set is_touched($name) 1
}

set held_cells {}
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])] && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![info exists is_touched([$net getName])] && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}
utl::report "eco repair: [llength $held_cells] cells and [llength $held_nets] nets held, [llength $added] cells and [llength $touched] nets free"

# routes
# The touched nets lose their wires. The global router takes the whole design once, and reroutes the
# nets that the repair changes at the end.
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "touched net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(ECO_ROUTING)
global_route -start_incremental

# The router takes its old routes for every net that it does not see change in this session, so each
# touched net is disconnected from one pin and connected again, which marks it for rerouting.
foreach name $touched {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# A start net that gains new loads away from its driver would carry them on its own wire, which
# slows the start paths on it. The new loads go behind a tap buffer beside the driver instead, so the
# start net gains one pin next to its driver.
array set is_held {}
foreach name $held_cells {
  set is_held($name) 1
}
set taps 0
set tap_master [[ord::get_db] findMaster $::env(ECO_TAP_BUFFER)]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![info exists is_held([[$driver getInst] getName])]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [info exists is_held([$inst getName])]} {
      continue
    }
    set box [$inst getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $origin 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $origin 1])}]
    if {$gap > $::env(ECO_TAP_DISTANCE_NM)} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master ${prefix}tap_$taps]
  set tap_net [odb::dbNet_create $block ${prefix}tapnet_$taps]
  incr taps
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation {*}$origin
  $tap setPlacementStatus PLACED
}
global_connect
utl::report "eco repair: $taps tap buffers for new loads away from start drivers"

set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# The repair legalizes its buffers by moving neighbours unless they are locked.
set locked {}
foreach name $held_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The untouched nets keep the parasitics that the flow's final report extracted from their wires, and
# the new and touched nets, whose wires are gone, take placement estimates. The extractor refuses the
# database itself while the new cells lie unrouted under old wires.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# The port budgets refer to the mean clock arrival of the built tree, so the constraints are read
# again once the clocks are propagated over these parasitics.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc new_paths {label} {
  set endpoints {}
  foreach name $::added {
    set inst [[ord::get_db_block] findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend endpoints [get_pins $name/D] [get_pins $name/SI]
    }
  }
  foreach name $::redriven {
    lappend endpoints [get_pins $name]
  }
  puts "new paths $label"
  report_checks -path_delay max -to $endpoints -group_path_count 5 -format end -corner slow
  report_checks -path_delay min -to $endpoints -group_path_count 5 -format end -corner fast
  report_worst_slack -max
  report_worst_slack -min
}

set redriven {}
foreach line [split [string trim [read [set file [open $::env(ECO_PLAN)]]]] \n] {
  if {[lindex $line 0] eq "eco_redrive"} {
    lappend redriven "[lindex $line 1]/[lindex $line 2]"
  }
}
close $file

new_paths "before repair"

# The constraints give the flow the slow corner's late derate, with the 5% end-of-life slowdown.
# Hold is repaired at the fast corner's own late derate of 1.05, as in the flow.
set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)
# Slew is repaired to 80% of the limit, since the sign-off extraction reads long new wires up to 15%
# slower than this session.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $margin_setup -repair_tns 100
set_timing_derate -late -clock -cell_delay 1.05
repair_timing -hold -hold_margin $margin_hold
set_timing_derate -late -clock -cell_delay [expr {1.05 * 1.05}]
repair_timing -setup -setup_margin $margin_setup -repair_tns 100

# buffers from the repair
set held_sorted [lsort $held_cells]
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists is_added($name)] && [lsearch -exact -sorted $held_sorted $name] < 0} {
    lappend repair_cells $name
  }
}
source [file join [file dirname [info script]] restore_pins.tcl]
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
set repair_cells [restore_start_pins $::env(ECO_RECORD) $repair_cells]

detailed_placement
check_placement

global_route -end_incremental
new_paths "after repair"

set file [open $::env(ECO_RECORD)/repair_added.txt w]
foreach name [lsort $repair_cells] {
  puts $file "$name [[[$block findInst $name] getMaster] getName]"
}
close $file
utl::report "eco repair: [llength $repair_cells] cells added by the repair"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_guides $::env(ECO_OUT_GUIDES)
write_db $::env(ECO_OUT_DB)
