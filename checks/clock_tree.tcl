# Clock nets by name, from each port through buffers, inverters, clock gates and any other logic down
# to the clock pins of registers and macros. A net is marked gated when a clock gate lies below it.
proc clock_tree {ports} {
  set block [ord::get_db_block]
  set tree [dict create]
  set order {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port not found"
    }
    lappend queue [list [$bterm getNet] port]
  }

  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver
    set name [$net getName]
    if {[dict exists $tree $name]} {
      continue
    }
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        continue
      }
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set kind gate
      } else {
        set kind logic
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list [$output getNet] $kind]
        }
      }
    }
    dict set tree $name [dict create net $net driver $driver \
      children [lmap child $children {[lindex $child 0] getName}] gated 0]
    lappend order $name
    lappend queue {*}$children
  }

  foreach name [lreverse $order] {
    foreach child [dict get $tree $name children] {
      if {[dict get $tree $child driver] eq "gate" || [dict get $tree $child gated]} {
        dict set tree $name gated 1
      }
    }
  }
  return $tree
}
