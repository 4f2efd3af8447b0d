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
    # Instance names in the database escape their brackets, as the flow's netlist reader writes them,
    # so that the layout's views and its netlist name the register alike.
    set instance_name [string map {[ \\[ ] \\]} $name]
  } elseif {$kind eq "gate"} {
    # A new gate drives its registers with no tree below it, so it takes the x4 drive to keep their
    # clock edges under the limit.
    regsub {^ICGx[0-9]+_} $master {ICGx4_} master
    set instance_name $prefix$name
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
      # an input that the flow buffered at the port is read behind its buffer
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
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

# the start's cones of the changed endpoints, the most that the sweep can remove
set cone_cells {}
set queue {}
foreach redrive $redrives {
  lassign $redrive name pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend queue [$iterm getNet]
  }
}
array set in_cone {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[info exists in_cone([$driver getName])] ||
        [regexp {^(DFF|SDF|ICG|fakeram|TIE)} [[$driver getMaster] getName]]} {
      continue
    }
    set in_cone([$driver getName]) 1
    foreach input [$driver getITerms] {
      if {![$input isOutputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
set start_cone [array size in_cone]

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
# A new clock gate sits among the registers that it clocks, so that its gated net stays short.
foreach name $new_cells {
  if {$kind_of($name) ne "gate"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$created($name) findITerm GCLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $created($name) || ![info exists new_by_inst([$other getName])]} {
      continue
    }
    set other $new_by_inst([$other getName])
    set sum_x [expr {$sum_x + $place_x($other)}]
    set sum_y [expr {$sum_y + $place_y($other)}]
    incr count
  }
  if {$count} {
    set place_x($name) [expr {int($sum_x / $count)}]
    set place_y($name) [expr {int($sum_y / $count)}]
  }
}
foreach name $new_cells {
  $created($name) setLocation $place_x($name) $place_y($name)
  $created($name) setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock leaves
# A new clock pin joins the nearest leaf net of its clock's tree that has taken fewer than two new
# pins, since the leaves were built close to the clock edge limit. Leaves are the nets that clock
# registers, below the root through buffers and inverters, and not below another gate.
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
array set leaf_joins {}
array set groups {}
foreach entry $clock_pins {
  lappend groups([lindex $entry 1]) $entry
}

proc nearest_leaf {leaves point} {
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    if {[info exists ::leaf_joins([$leaf getName])] && $::leaf_joins([$leaf getName]) >= 2} {
      continue
    }
    set gap [distance [centre $driver] $point]
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}

# Three or more new pins of one tree get a buffer of their own, beside the leaf buffer nearest to
# them on that buffer's input net, so that no leaf takes their load and their arrival stays that of
# a leaf. It takes the x6f drive of the leaf buffer's flavour, since it drives more pins than a leaf.
set clock_buffers 0
foreach target [lsort [array names groups]] {
  set entries $groups($target)
  set leaves [clock_leaves [clock_root $target]]
  if {![llength $leaves]} {
    fail "the clock tree of $target has no leaves"
  }
  if {[llength $entries] >= 3} {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign [centre [[lindex $entry 0] getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set point [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
    lassign [nearest_leaf $leaves $point] leaf gap
    set twin [net_driver $leaf]
    set input [$twin findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "leaf driver [$twin getName] has no input net"
    }
    set master_name [[$twin getMaster] getName]
    regsub {^BUFx[0-9]+f?_} $master_name {BUFx6f_} master_name
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}clkbuf_$clock_buffers]
    set net [odb::dbNet_create $block ${prefix}clknet_$clock_buffers]
    $net setSigType CLOCK
    incr clock_buffers
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set created([$buffer getName]) $buffer
    set kind_of([$buffer getName]) clock
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm connect $net
      lappend clock_joins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] [format %.1f [expr {[distance [centre [$iterm getInst]] $point] / 1000.0}]]"
    }
    lappend clock_joins "[$buffer getName]/A [[$input getNet] getName] [format %.1f [expr {[distance [centre $twin] $point] / 1000.0}]]"
    continue
  }
  foreach entry $entries {
    lassign $entry iterm
    set inst [$iterm getInst]
    lassign [nearest_leaf $leaves [centre $inst]] best best_distance
    if {$best eq ""} {
      fail "no driven leaf in the clock tree of $target"
    }
    $iterm connect $best
    incr leaf_joins([$best getName])
    lappend clock_joins "[$inst getName]/[[$iterm getMTerm] getName] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]]"
  }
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

set new_cells [array names created]

# scan
# The new flops of a clock port go into its chains as one segment, at the hop that the segment
# lengthens least. The scan input of a hop is the functional output of the flop before it, which
# takes its extra load behind a tap buffer in the repair step.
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
array set by_port {}
set gates {}
foreach name [lsort $new_cells] {
  set inst $created($name)
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
    continue
  }
  if {[string match SDFH* $master]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      fail "no clock port above $name"
    }
    lappend by_port($port) $inst
  }
}

array set enable_joins {}
proc flop_port {flop} {
  set name [$flop getName]
  if {![info exists ::port_of($name)]} {
    set ::port_of($name) [clock_port [$flop findITerm CLK]]
  }
  return $::port_of($name)
}

# Each new flop or clock gate takes the scan enable net of the nearest start flop of its clock port
# that has taken fewer than two new pins, since the enable is buffered as a tree of local nets.
proc nearest_enable {inst port} {
  set here [centre $inst]
  set best NULL
  set best_gap 1e30
  foreach flop $::scan_flops {
    if {[flop_port $flop] ne $port} {
      continue
    }
    set net_name [[[$flop findITerm SE] getNet] getName]
    if {[info exists ::enable_joins($net_name)] && $::enable_joins($net_name) >= 2} {
      continue
    }
    set gap [distance [centre $flop] $here]
    if {$gap < $best_gap} {
      set best $flop
      set best_gap $gap
    }
  }
  set net [[$best findITerm SE] getNet]
  incr ::enable_joins([$net getName])
  return $net
}

foreach inst $gates {
  [$inst findITerm SE] connect [nearest_enable $inst [clock_port [$inst findITerm CLK]]]
}

# the new flops of one clock port in nearest-neighbour order
set scan_joins {}
foreach port [lsort [array names by_port]] {
  set left $by_port($port)
  set order [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    set last [centre [lindex $order end]]
    set best_index 0
    set best_gap 1e30
    for {set index 0} {$index < [llength $left]} {incr index} {
      set gap [distance $last [centre [lindex $left $index]]]
      if {$gap < $best_gap} {
        set best_index $index
        set best_gap $gap
      }
    }
    lappend order [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
  }
  set first [centre [lindex $order 0]]
  set last [centre [lindex $order end]]

  set best NULL
  set best_gap 1e30
  set reverse 0
  foreach flop $scan_flops {
    if {[flop_port $flop] ne $port} {
      continue
    }
    set source [net_driver [[$flop findITerm SI] getNet]]
    if {$source eq "NULL"} {
      continue
    }
    set from [centre $source]
    set to [centre $flop]
    foreach flip {0 1} {
      set head [expr {$flip ? $last : $first}]
      set tail [expr {$flip ? $first : $last}]
      set gap [expr {[distance $from $head] + [distance $tail $to] - [distance $from $to]}]
      if {$gap < $best_gap} {
        set best $flop
        set best_gap $gap
        set reverse $flip
      }
    }
  }
  if {$best eq "NULL"} {
    fail "no scan flop of $port for the new flops"
  }
  if {$reverse} {
    set order [lreverse $order]
  }
  set scan_in [$best findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [nearest_enable $inst $port]
    set previous [[$inst findITerm QN] getNet]
  }
  $scan_in connect $previous
  lappend scan_joins "$port: [llength $order] flops ahead of [$best getName], [format %.1f [expr {$best_gap / 1000.0}]] um of detour"
  foreach inst $order {
    lappend scan_joins "  [$inst getName]"
  }
}

# every new pin is connected
global_connect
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

# the start cells' pins on the touched nets, which the repair steps keep on these nets
array set is_new {}
foreach name $new_cells {
  set is_new([$created($name) getName]) 1
}
set file [open $record/start_pins.txt w]
foreach net_name [lsort [array names touched]] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![info exists is_new([$inst getName])]} {
      puts $file [list [$inst getName] [[$iterm getMTerm] getName] $net_name]
    }
  }
}
close $file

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

utl::report "eco insert: [llength $new_cells] cells added, [llength $removed] removed of $start_cone in the start's cones of the changed endpoints, [llength $clock_joins] clock pins joined"
write_db $::env(ECO_OUT_DB)
