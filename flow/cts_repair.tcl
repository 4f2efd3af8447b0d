set block [ord::get_db_block]

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# SRAM clock taps
# The nets that carry an SRAM's own clock after the tree is built are its old net and those behind the
# tree's buffers, with the inversion count of each. An inverted net is no candidate.
proc clock_taps {net} {
  set taps {}
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth inverted
    if {!$inverted} {
      lappend taps [list $net $depth]
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
        continue
      }
      set flip [regexp {^(CKINV|INV)} $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $taps
}

proc distance {net pin} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set from [$driver getBBox]
  set to [$pin getBBox]
  expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}
}

# Each SRAM gets a clock buffer of its own beside its clock pin, so that the tree's nets do not carry
# the macro's load. For each tap depth the tap nearest that pin is a candidate input. A buffer placed
# by the tap instead, or part of the way, cost two to three times the hold buffers.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set srams {}
set deepest 0
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set levels {}
  foreach tap [clock_taps [$block findNet $net_name]] {
    lassign $tap net depth
    set gap [distance $net $pin]
    if {![dict exists $levels $depth] || $gap < [lindex [dict get $levels $depth] 1]} {
      dict set levels $depth [list $net $gap]
    }
  }
  set nets [lmap depth [lsort -integer [dict keys $levels]] {lindex [dict get $levels $depth] 0}]
  set deepest [expr {max($deepest, [llength $nets])}]

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set box [$pin getBBox]
  set macro [$inst getBBox]
  set side [expr {[$box xCenter] - [$macro xMin] < [$macro xMax] - [$box xCenter] ? -1 : 1}]
  set x [expr {[$box xCenter] + $side * 2 * [$block getDbUnitsPerMicron]}]
  $buffer setLocation [expr {$side < 0 ? $x - [$buffer_master getWidth] : $x}] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set local [odb::dbNet_create $block "${name}_clock"]
  $local setSigType CLOCK
  [$buffer findITerm Y] connect $local
  $pin connect $local
  lappend srams [list $inst [$buffer findITerm A] $nets]
}
global_connect
detailed_placement

proc hang_srams {srams level} {
  foreach sram $srams {
    lassign $sram inst input nets
    set net [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
}

# The worst of hold into the macro, setup into it and setup from it, over both corners. Setup into the
# macro is given a credit, because the repair that follows mends a setup miss by sizing, where a hold
# miss costs a buffer on every data pin. A tap whose slew at the buffer's input or at the macro passes
# 40 ps on estimated wires ranks below all others, which leaves room under the 50 ps limit for routing.
set ::setup_credit 30.0
proc sram_slack {inst input} {
  set buffer [[$input getInst] getName]
  set slew 0.0
  foreach pin [list [get_pins $buffer/A] [get_pins "[$inst getName]/clk"]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > 40.0} {
    return [expr {-1e6 - $slew}]
  }
  set name [$inst getName]
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {[string match */clk [get_full_name $pin]]} {
        continue
      }
      set worst [expr {min($worst, [get_property $pin slack_min], [get_property $pin slack_max] + $::setup_credit)}]
    } elseif {$direction eq "output"} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

# Each tap depth is tried for all SRAMs at once, and each SRAM keeps the depth with the best slack.
set best {}
for {set level 0} {$level < $deepest} {incr level} {
  hang_srams $srams $level
  set index 0
  foreach sram $srams {
    set slack [sram_slack [lindex $sram 0] [lindex $sram 1]]
    if {$level == 0 || $slack > [lindex [dict get $best $index] 1]} {
      dict set best $index [list $level $slack]
    }
    incr index
  }
}
set index 0
set chosen {}
foreach sram $srams {
  lassign [dict get $best $index] level slack
  set nets [lindex $sram 2]
  lset srams $index 2 [list [lindex $nets [expr {min($level, [llength $nets] - 1)}]]]
  dict incr chosen $level
  incr index
}
hang_srams $srams 0
utl::report "cts: SRAM clock buffers hung at tap depths [lsort -stride 2 -integer $chosen], of $deepest depths"

# A buffer more than 45 um of wire from its tap's driver saw 51 to 59 ps at its input once routed
# (run 22). Those buffers move halfway to the driver, which splits the wire between the two slews.
# The SRAM's side of the split carries the macro's pin, and a split of 116 um gave 61.7 ps there once
# routed (release 1.3 record), so with SRAM_CLOCK_REPEATERS set the buffer stays beside the pin and a
# repeater takes the halfway point instead.
set far_limit [expr {45 * [$block getDbUnitsPerMicron]}]
set repeaters [expr {[info exists ::env(SRAM_CLOCK_REPEATERS)] && $::env(SRAM_CLOCK_REPEATERS)}]
set moved 0
foreach sram $srams {
  lassign $sram inst input nets
  set net [lindex $nets 0]
  set pin [$inst findITerm clk]
  if {[distance $net $pin] <= $far_limit} {
    continue
  }
  set driver [[$net getFirstOutput] getBBox]
  set buffer [$input getInst]
  lassign [$buffer getLocation] x y
  set x [expr {($x + [$driver xCenter]) / 2}]
  set y [expr {($y + [$driver yCenter]) / 2}]
  if {$repeaters} {
    set repeater [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_repeater"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set link [odb::dbNet_create $block "[$inst getName]_clock_link"]
    $link setSigType CLOCK
    $input disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $link
    $input connect $link
  } else {
    $buffer setLocation $x $y
  }
  incr moved
}
if {$moved} {
  if {$repeaters} {
    global_connect
  }
  detailed_placement
  estimate_parasitics -placement
}
if {$repeaters} {
  utl::report "cts: $moved SRAM clock buffers of a far tap given a repeater halfway"
} else {
  utl::report "cts: $moved SRAM clock buffers moved halfway to a far tap"
}

source [file join [file dirname [info script]] scan_order.tcl]

# setup and hold repair
source [file join [file dirname [info script]] timing_repair.tcl]
# With HOLD_REPAIR_AFTER_CTS at 0 (release 1.2) hold waits for the global routes: on release 1.2's first
# layout the hold cells put in here added 16 ps (median) to data ends whose final hold slack was 38 ps.
# Release 1.0 leaves it unset.
set ::repair_hold [expr {![info exists ::env(HOLD_REPAIR_AFTER_CTS)] || $::env(HOLD_REPAIR_AFTER_CTS)}]
repair_timing_helper
set ::repair_hold 1
detailed_placement
estimate_parasitics -placement
utl::report [format "cts repair: setup slack %.1f ps, hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
