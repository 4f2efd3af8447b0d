set limit $::env(TRUNK_SHARE_LIMIT_PCT)
set trunk_layers $::env(TRUNK_LAYERS)

proc fail {message} {
  puts "FAIL trunk_layers: $message"
  exit 1
}

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

if {[catch {read_layout $::env(CHECK_LAYOUT)} error]} {
  fail "layout not read ($error)"
}
puts "layout $::env(CHECK_LAYOUT)"
if {[catch {set tree [clock_tree {core_clk fab_clk}]} error]} {
  fail $error
}

# The trunk runs from each root down to the last clock gate on every branch, so a net belongs to it
# when a clock gate lies somewhere below it.
set trunk_nets 0
set unrouted {}
set total 0
set on_layers 0
set by_layer [dict create]
dict for {name entry} $tree {
  if {![dict get $entry gated]} {
    continue
  }
  incr trunk_nets
  set wire [[dict get $entry net] getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set width [$shape getDX]
    set height [$shape getDY]
    set length [expr {max($width, $height) - min($width, $height)}]
    set layer [[$shape getTechLayer] getName]
    dict incr by_layer $layer $length
    incr total $length
    if {$layer in $trunk_layers} {
      incr on_layers $length
    }
  }
}

if {$trunk_nets == 0} {
  fail "no clock net lies above a clock gate"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] trunk nets have no routed wire, first [lindex $unrouted 0]"
}
if {$total == 0} {
  fail "trunk nets have no wire length"
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach layer [lsort [dict keys $by_layer]] {
  puts "trunk_wire_um $layer [format %.1f [expr {double([dict get $by_layer $layer]) / $units}]]"
}
set share [expr {100.0 * $on_layers / $total}]
puts "trunk_nets $trunk_nets"
puts "trunk_wire_um total [format %.1f [expr {double($total) / $units}]]"
puts "trunk_share_pct [format %.2f $share] on $trunk_layers (limit $limit)"
if {$share < $limit} {
  fail "[format %.2f $share]% of trunk wire on $trunk_layers"
}
puts "PASS trunk_layers"
