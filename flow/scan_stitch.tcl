set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock
set fab_flops {}
foreach cell [all_registers -clock fab_clk -cells] {
  lappend fab_flops [sta::sta_to_db_inst $cell]
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $fab_flops $inst] < 0} {
    lappend core_flops $inst
  }
}

# Each synchronizer's first stage is followed by its second stage in the chain, so that no chain ends on
# a first stage and the first stage feeds nothing outside its synchronizer.
proc units {flops} {
  set block [ord::get_db_block]
  set second {}
  foreach flop $flops {
    if {[regexp {^(.*)stage2(.*)$} [$flop getName] -> head tail]} {
      dict set second "${head}stage1$tail" $flop
    }
  }
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {^(.*)stage2(.*)$} $name] && [dict exists $second [regsub {stage2} $name stage1]]} {
      continue
    }
    set members [list $flop]
    if {[dict exists $second $name]} {
      lappend members [dict get $second $name]
    }
    lappend units [concat [location $flop] [list $members]]
  }
  return $units
}

# Within a chain the west half runs north and the east half comes back south, so both ends lie near
# the scan pins on the south edge.
proc route_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set west [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set flops {}
  foreach unit [concat $west $east] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach pin [$old getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  return [llength $flops]
}

# core chains
# The core flops are cut into 15 strips of equal count from west to east, one chain each.
set core_units [lsort -integer -index 0 [units $core_flops]]
set chains 15
set total [llength $core_flops]
set lengths {}
set start 0
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set goal [expr {($total * ($chain + 1) + $chains - 1) / $chains}]
  set end $start
  while {$end < [llength $core_units] && $taken < $goal} {
    incr taken [llength [lindex $core_units $end 2]]
    incr end
  }
  lappend lengths [stitch $chain [route_order [lrange $core_units $start [expr {$end - 1}]]]]
  set start $end
}

# fabric chain
lappend lengths [stitch 15 [route_order [units $fab_flops]]]

utl::report "scan stitch: chain lengths $lengths"
