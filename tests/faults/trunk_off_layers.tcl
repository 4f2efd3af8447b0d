set layout $::env(FAULT_LAYOUT)
set share_pct $::env(FAULT_SHARE_PCT)
set lower {M5 M3 M6 M4 M7 M3}

read_db $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# clock nets with a clock gate below them
proc above_gate {net} {
  if {[dict exists $::above $net]} {
    return [dict get $::above $net]
  }
  dict set ::above $net 0
  set below 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set below 1
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL" && [above_gate $output]} {
      set below 1
    }
  }
  dict set ::above $net $below
  return $below
}

set ::above {}
foreach port {core_clk fab_clk} {
  above_gate [[$block findBTerm $port] getNet]
}

# longest trunk nets first, until they hold the given share of the trunk wire
set trunk {}
set total 0
dict for {net below} $::above {
  set wire [$net getWire]
  if {$below && $wire ne "NULL"} {
    lappend trunk [list $net [$wire getLength]]
    incr total [$wire getLength]
  }
}
set moved {}
set length 0
foreach item [lsort -integer -decreasing -index 1 $trunk] {
  if {$length >= $share_pct / 100.0 * $total} {
    break
  }
  lappend moved $item
  incr length [lindex $item 1]
}

# Each wire is rebuilt from its shapes, with M5, M6 and M7 taken down to M3 and M4 in the same
# direction. Vias are left out, so the moved nets are open, which the trunk layer check does not read.
foreach item $moved {
  set net [lindex $item 0]
  set segments {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {[dict exists $lower $layer]} {
      set layer [dict get $lower $layer]
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$dx > $dy} {
      lappend segments [list $layer [expr {[$shape xMin] + $dy / 2}] $y [expr {[$shape xMax] - $dy / 2}] $y]
    } elseif {$dy > $dx} {
      lappend segments [list $layer $x [expr {[$shape yMin] + $dx / 2}] $x [expr {[$shape yMax] - $dx / 2}]]
    }
  }

  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }
  $encoder end
  puts "moved [$net getName] [llength $segments] segments"
}

write_db $layout
