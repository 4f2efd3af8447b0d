set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# the scan flop whose SI the chain reaches from a net, through repeaters
proc chain_successor {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$pin isInputSignal] && [is_repeater $inst] && $inst ni $seen} {
        lappend seen $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set flop [chain_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne "" && [llength $flops] < 100000} {
    lappend flops $flop
    set flop [chain_successor [[$flop findITerm QN] getNet]]
  }
  return $flops
}

# The drivers from the clock root down to a flop, as a key that puts flops on the same leaf, then
# on sibling leaves, next to each other.
proc tree_key {flop} {
  set drivers {}
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set drivers [linsert $drivers 0 [$inst getName]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  join $drivers /
}

# Chains are reordered by clock leaf after the tree is built. Shift paths run straight from QN to SI,
# so two neighbours on different branches see the whole skew and derate between those branches in
# hold. Each chain keeps its flops and its two ends, and a synchronizer's second stage stays right
# behind its first.
set moved 0
set old_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] < 4} {
    continue
  }
  set units {}
  set members {}
  foreach flop [lrange $flops 1 end-1] {
    if {[llength $members] && [regexp {stage2} [$flop getName]] &&
        [regsub {stage2} [$flop getName] stage1] eq [[lindex $members end] getName]} {
      lappend members $flop
      continue
    }
    if {[llength $members]} {
      lappend units [list [tree_key [lindex $members 0]] $members]
    }
    set members [list $flop]
  }
  lappend units [list [tree_key [lindex $members 0]] $members]

  set order [list [lindex $flops 0]]
  foreach unit [lsort -index 0 $units] {
    lappend order {*}[lindex $unit 1]
  }
  lappend order [lindex $flops end]

  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $net} {
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $net
      incr moved
    }
    set previous $flop
  }
}

# repeaters that served the old order alone
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![is_repeater $inst]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend old_nets [$input getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
utl::report "scan order: $moved scan inputs moved to follow the clock leaves, $removed idle repeaters removed"
