set block_db $::env(ECO_START_DB)
read_db $block_db
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_

set start_names {}
foreach inst [$block getInsts] {
  lappend start_names [$inst getName]
}

# plan commands
set cells {}
set connections {}
set redrives {}
proc eco_cell {name master kind} {
  lappend ::cells [list $name $master $kind]
}
proc eco_connect {inst pin args} {
  lappend ::connections [list $inst $pin $args]
}
proc eco_redrive {inst pin args} {
  lappend ::redrives [list $inst $pin $args]
}
proc eco_redrive_port {port args} {
  error "the plan changes the driver of port $port, which this step does not do"
}
source $::env(ECO_PLAN)

proc fail {message} {
  puts "FAIL eco_insert: $message"
  exit 1
}

# new cells
# Registers keep the new netlist's names and become scan flops, as the floorplan's scan swap makes
# them. Other cells take a prefix, since synthesis numbers gates afresh in every run.
array set created {}
array set kind_of {}
foreach cell $cells {
  lassign $cell name master kind
  if {$kind eq "register"} {
    if {![regsub {^DFFHQNx([0-9])_} $master {SDFHx\1_} master]} {
      fail "register $name is a $master, which has no scan twin"
    }
    set instance_name $name
  } else {
    set instance_name $prefix$name
  }
  if {[$block findInst $instance_name] ne "NULL"} {
    fail "$instance_name is already in the database"
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set created($name) [odb::dbInst_create $block $lib_master $instance_name]
  set kind_of($name) $kind
}

proc plan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $::prefix$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::prefix$name]
  }
  return $net
}

# the database's net for a leaf of the plan; clock leaves are joined after placement
proc leaf_net {target} {
  set block [ord::get_db_block]
  lassign $target kind first second
  switch $kind {
    net {
      return [plan_net $first]
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        fail "leaf instance $first is not in the database"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "leaf pin $first/$second has no net"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $first has no net"
      }
      return [$bterm getNet]
    }
    default {
      fail "leaf $target is not handled"
    }
  }
}

set clock_pins {}
foreach connection $connections {
  lassign $connection name pin target
  set iterm [$created($name) findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  set kind [lindex $target 0]
  if {$kind eq "clock" || ($kind eq "port" && $pin eq "CLK")} {
    lappend clock_pins [list $iterm $target]
    continue
  }
  $iterm connect [leaf_net $target]
}

# changed endpoints of start cells take the new cones
set old_nets {}
foreach redrive $redrives {
  lassign $redrive name pin target
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm disconnect
  $iterm connect [leaf_net $target]
}

# dead gates
# A start cell goes when none of its outputs has a load left. Registers, macros, clock gates and ports
# are never swept.
set removed {}
set queue [lmap net $old_nets {$net getName}]
set lost_pins $queue
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|fakeram|TIE)} $master]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          set live 1
        }
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set signal [$iterm getNet]
    if {![$iterm isOutputSignal] && $signal ne "NULL" && [$signal getSigType] eq "SIGNAL"} {
      lappend inputs [$signal getName]
    }
  }
  lappend removed [$driver getName]
  lappend lost_pins {*}$inputs
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
array set gone {}
foreach name $removed {
  set gone($name) 1
}
remove_fillers
set start_cells {}
foreach name $start_names {
  if {![info exists gone($name)] && ![string match FILLER_* $name]} {
    lappend start_cells [$block findInst $name]
  }
}

global_connect

# first places
# Each new cell starts at the mean of its placed neighbours and is relaxed towards the mean of all of
# them. Nets of more than 16 pins (clocks, scan enable, resets) are left out of the means.
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 16} {
      lappend nets $net
    }
  }
  return $nets
}

array set place_x {}
array set place_y {}
set new_cells [array names created]
set die [$block getDieArea]
foreach name $new_cells {
  set place_x($name) [expr {([$die xMin] + [$die xMax]) / 2}]
  set place_y($name) [expr {([$die yMin] + [$die yMax]) / 2}]
}
array set new_by_inst {}
foreach name $new_cells {
  set new_by_inst([$created($name) getName]) $name
}
for {set round 0} {$round < 40} {incr round} {
  foreach name $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [pin_nets $created($name)] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $created($name)} {
          continue
        }
        if {[info exists new_by_inst([$inst getName])]} {
          if {$round == 0} {
            continue
          }
          set other $new_by_inst([$inst getName])
          set sum_x [expr {$sum_x + $place_x($other)}]
          set sum_y [expr {$sum_y + $place_y($other)}]
        } else {
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        incr count
      }
    }
    if {$count} {
      set place_x($name) [expr {int($sum_x / $count)}]
      set place_y($name) [expr {int($sum_y / $count)}]
    }
  }
}
foreach name $new_cells {
  $created($name) setLocation $place_x($name) $place_y($name)
  $created($name) setPlacementStatus PLACED
}

# legal places
# Fill and decap cells make way, and every start cell is locked, so only the new cells move.
array set start_status {}
foreach inst $start_cells {
  set start_status([$inst getName]) [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $start_status([$inst getName])
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock leaves
# A new clock pin joins the leaf net of its clock's tree whose driver is nearest. Leaves are the nets
# that clock registers, below the root through buffers and inverters, and not below another gate.
proc clock_root {target} {
  lassign $target kind name
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    fail "clock gate $name is not in the database"
  }
  return [[$gate findITerm GCLK] getNet]
}

proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set clock_joins {}
foreach entry $clock_pins {
  lassign $entry iterm target
  set inst [$iterm getInst]
  set leaves [clock_leaves [clock_root $target]]
  if {![llength $leaves]} {
    fail "the clock tree of $target has no leaves"
  }
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre $driver] [centre $inst]]
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    fail "no driven leaf in the clock tree of $target"
  }
  $iterm connect $best
  lappend clock_joins "[$inst getName]/[[$iterm getMTerm] getName] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]"
}

# scan
# A new flop goes into the chain ahead of the nearest start flop of the same clock port, and takes that
# flop's scan input and scan enable nets. A new clock gate takes the scan enable net of the gate above it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops {}
foreach inst $start_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
array set port_of {}
set scan_joins {}
foreach name [lsort $new_cells] {
  set inst $created($name)
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set source [net_driver [[$inst findITerm CLK] getNet]]
    while {$source ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
      set source [net_driver [[$source findITerm A] getNet]]
    }
    if {$source eq "NULL"} {
      fail "no clock gate above $name for its scan enable"
    }
    [$inst findITerm SE] connect [[$source findITerm SE] getNet]
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    fail "no clock port above $name"
  }
  set best NULL
  set best_distance 1e30
  foreach flop $scan_flops {
    set flop_name [$flop getName]
    if {![info exists port_of($flop_name)]} {
      set port_of($flop_name) [clock_port [$flop findITerm CLK]]
    }
    if {$port_of($flop_name) ne $port} {
      continue
    }
    set gap [distance [centre $flop] [centre $inst]]
    if {$gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    fail "no scan flop of $port for $name"
  }
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend scan_flops $inst
  set port_of([$inst getName]) $port
  lappend scan_joins "[$inst getName] ahead of [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]"
}

# every new pin is connected
foreach name $new_cells {
  foreach iterm [$created($name) getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      fail "[$created($name) getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# nets whose pins changed, whose wires the route step replaces
array set touched {}
foreach name $new_cells {
  foreach iterm [$created($name) getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set touched([$net getName]) 1
    }
  }
}
foreach net_name $lost_pins {
  if {[$block findNet $net_name] ne "NULL"} {
    set touched($net_name) 1
  }
}

set record $::env(ECO_RECORD)
set file [open $record/touched_nets.txt w]
puts $file [join [lsort [array names touched]] \n]
close $file
set file [open $record/added.txt w]
foreach name [lsort $new_cells] {
  puts $file "[$created($name) getName] [[$created($name) getMaster] getName]"
}
close $file
set file [open $record/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $record/clock_joins.txt w]
puts $file [join $clock_joins \n]
close $file
set file [open $record/scan_joins.txt w]
puts $file [join $scan_joins \n]
close $file

utl::report "eco insert: [llength $new_cells] cells added, [llength $removed] removed, [llength $clock_joins] clock pins and [llength $scan_joins] scan flops joined"
write_db $::env(ECO_OUT_DB)
