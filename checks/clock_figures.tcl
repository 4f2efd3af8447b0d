proc fail {message} {
  puts "FAIL clock_figures $::tag: $message"
  exit 1
}

proc finite {value} {
  return [expr {[string is double -strict $value] && $value > -1e9 && $value < 1e9}]
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc group_line {clock name values} {
  if {![llength $values]} {
    puts "clock $clock $::tag $name count 0 min - mean - max -"
    return
  }
  lassign [spread $values] low mean high
  puts [format "clock %s %s %s count %d min %.1f mean %.1f max %.1f" \
    $clock $::tag $name [llength $values] $low $mean $high]
}

# gated and free groups, and the range of their difference over every pair of sinks
proc difference_line {clock name gated free} {
  if {![llength $gated] || ![llength $free]} {
    puts "clock $clock $::tag $name mean - max - min -"
    return
  }
  lassign [spread $gated] gated_low gated_mean gated_high
  lassign [spread $free] free_low free_mean free_high
  puts [format "clock %s %s %s mean %.1f max %.1f min %.1f" $clock $::tag $name \
    [expr {$gated_mean - $free_mean}] [expr {$gated_high - $free_low}] [expr {$gated_low - $free_high}]]
}

proc reported_skew {clock check} {
  sta::redirect_string_begin
  set status [catch {report_clock_skew -$check -clock $clock -digits 2} error]
  set text [sta::redirect_string_end]
  if {$status} {
    error "report_clock_skew -$check failed ($error)"
  }
  if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew\\s*\$" $text -> value]} {
    error "no $check skew read for [get_property $clock name] from:\n$text"
  }
  return $value
}

proc table_row {cells} {
  set row "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    append row "\n     - $cell"
  }
  return $row
}

proc table {title widths header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n   :widths: $widths\n\n"
  foreach row [linsert $rows 0 $header] {
    append text [table_row $row] "\n"
  }
  return $text
}

proc triple {figures key} {
  if {![dict exists $figures $key]} {
    return "none"
  }
  set values [dict get $figures $key]
  if {[dict get $values count] == 0} {
    return "none"
  }
  return "[dict get $values min] / [dict get $values mean] / [dict get $values max]"
}

# table of every mode and corner, from the logs of their sessions
if {[info exists ::env(CLOCK_FIGURES_TABLE)]} {
  set ::tag table
  set modes {func shift}
  set corners {slow typical fast}
  set figures [dict create]
  foreach log $argv {
    if {[catch {open $log} channel]} {
      fail "cannot read $log"
    }
    foreach line [split [read $channel] \n] {
      if {![string match "clock *" $line]} {
        continue
      }
      set fields [split [regsub -all {\s+} [string trim $line] " "]]
      if {[llength $fields] < 7 || ([llength $fields] - 5) % 2} {
        fail "unparsed line in $log: $line"
      }
      lassign $fields - clock mode corner name
      dict set figures $clock $mode $corner $name [lrange $fields 5 end]
    }
    close $channel
  }

  set delay_rows {}
  set group_rows {}
  set tree_rows {}
  if {[catch {
    foreach clock $::env(CLOCK_FIGURES_CLOCKS) {
      foreach corner $corners {
        set delay_cells [dict create]
        set group_cells [dict create]
        foreach mode $modes {
          if {![dict exists $figures $clock $mode $corner insertion_reg_ps]} {
            fail "no figures for $clock in $mode at $corner"
          }
          set run [dict get $figures $clock $mode $corner]
          set skew [dict get $run skew_sinks_ps]
          set reported [dict get $run skew_report_ps]
          dict set delay_cells $mode [list [triple $run insertion_reg_ps] [triple $run insertion_sram_ps] \
            [dict get $skew reg] [dict get $skew all] "[dict get $reported setup] / [dict get $reported hold]"]
          dict set group_cells $mode {}
          foreach split {{} branch_} grouping {"all gates" "branch gates"} {
            set difference [dict get $run ${split}gated_minus_free_ps]
            if {[dict get $difference mean] ne "-"} {
              dict lappend group_cells $mode [list $grouping \
                "[dict get $run ${split}gated_reg_ps count]: [triple $run ${split}gated_reg_ps]" \
                "[dict get $run ${split}free_reg_ps count]: [triple $run ${split}free_reg_ps]" \
                [dict get $difference mean] "[dict get $difference min] to [dict get $difference max]"]
            }
          }
        }

        # modes with the same figures share a row
        foreach rows {delay_rows group_rows} cells [list $delay_cells $group_cells] {
          set shared [expr {[llength [lsort -unique [dict values $cells]]] == 1}]
          foreach mode $modes {
            set label [expr {$shared ? [join $modes ", "] : $mode}]
            if {$rows eq "delay_rows"} {
              lappend $rows [list $clock $label $corner {*}[dict get $cells $mode]]
            } else {
              foreach group [dict get $cells $mode] {
                lappend $rows [list $clock $label $corner {*}$group]
              }
            }
            if {$shared} {
              break
            }
          }
        }
      }
      set run [dict get $figures $clock func slow]
      set cells [dict get $run cells]
      set levels [lsort -unique [list [dict get $run levels min] [dict get $run levels max]]]
      lappend tree_rows [list $clock [join $levels " to "] [dict get $cells buffers] \
        [dict get $cells inverters] [dict get $cells gates] [dict get $cells other]]
    }
  } error]} {
    fail "figures incomplete ($error)"
  }

  set text [table "Clock insertion delay and skew (ps)" "10 8 9 19 19 9 9 17" \
    {Clock Mode Corner "Registers min / mean / max" "SRAMs min / mean / max" "Register skew" \
     "Sink skew" "Reported setup / hold skew"} $delay_rows]
  append text "\n" [table "Gated and free-running registers (ps)" "10 8 9 11 22 22 8 10" \
    {Clock Mode Corner Grouping "Gated count: min / mean / max" "Free count: min / mean / max" \
     "Mean difference" "Range of difference"} $group_rows]
  append text "\n" [table "Clock trees" "20 20 15 15 15 15" \
    {Clock Levels Buffers Inverters "Clock gates" "Other cells"} $tree_rows]
  set channel [open $::env(CLOCK_FIGURES_TABLE) w]
  puts -nonewline $channel $text
  close $channel
  puts "table $::env(CLOCK_FIGURES_TABLE)"
  puts "PASS clock_figures table"
  exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag "$mode $corner"

source [file join [file dirname [info script]] layout.tcl]

if {[catch {
  foreach library $::env(CHECK_LIBS_$corner) {
    read_liberty $library
  }
  read_layout $::env(CHECK_LAYOUT)
} error]} {
  fail "inputs not read ($error)"
}
puts "layout $::env(CHECK_LAYOUT)"

if {![routed]} {
  fail "the layout has no routed wires to extract"
}

# the constraints pick their derates by role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
if {[catch {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
  set spef $::env(CHECK_WORK)/clock_figures_[file rootname [file tail $::env(CHECK_LAYOUT)]]_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} error]} {
  fail "extraction or constraints failed ($error)"
}

source [file join [file dirname [info script]] clock_tree.tcl]

set problems {}
set clocks [dict create]
foreach clock [all_clocks] {
  dict set clocks [get_property $clock name] $clock
}
foreach name $::env(CLOCK_FIGURES_CLOCKS) {
  if {![dict exists $clocks $name]} {
    fail "clock $name is not defined by $::env(CHECK_SDC)"
  }
}

set sram_sinks 0
dict for {name clock} $clocks {

  # insertion of a generated clock, from the timing graph alone
  if {[get_property $clock is_generated]} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {![finite $arrival]} {
        fail "no arrival of $name at [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      lappend problems "$name has no register sinks"
      continue
    }
    group_line $name insertion_reg_ps $arrivals
    continue
  }

  set ports [lmap source [get_property $clock sources] {get_full_name $source}]
  if {[catch {set tree [clock_tree $ports]} error]} {
    fail "$name: $error"
  }

  # levels, inversions and gates above each net
  set root [lindex [dict keys $tree] 0]
  set level [dict create $root 0]
  set inverted [dict create $root 0]
  set behind_gate [dict create $root 0]
  set behind_branch [dict create $root 0]
  set cells [dict create buffers 0 inverters 0 gates 0 other 0]
  dict for {net_name entry} $tree {
    foreach child [dict get $entry children] {
      foreach iterm [[dict get $tree $child net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set kind gates
      } elseif {[string match *INV* $master]} {
        set kind inverters
      } elseif {[string match BUF* $master]} {
        set kind buffers
      } else {
        set kind other
      }
      dict incr cells $kind
      dict set level $child [expr {[dict get $level $net_name] + 1}]
      dict set inverted $child [expr {[dict get $inverted $net_name] ^ ($kind eq "inverters")}]
      dict set behind_gate $child [expr {[dict get $behind_gate $net_name] || $kind eq "gates"}]
      dict set behind_branch $child [expr {[dict get $behind_branch $net_name] ||
        ($kind eq "gates" && [string match $::env(CLOCK_FIGURES_BRANCH_GATES) [$driver getName]])}]
    }
  }

  # arrival at every register and SRAM clock pin
  set registers {}
  set srams {}
  set gated {}
  set free {}
  set branch_gated {}
  set branch_free {}
  set levels {}
  dict for {net_name entry} $tree {
    foreach iterm [[dict get $entry net] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set is_sram [expr {[$master getType] eq "BLOCK"}]
      if {!$is_sram && ![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set pin_name [get_full_name $pin]
      if {![get_property $pin is_register_clock]} {
        fail "$name reaches $pin_name, which is no register clock pin"
      }
      if {[dict get $inverted $net_name]} {
        fail "$name reaches $pin_name through an odd number of inverters"
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![finite $arrival]} {
        fail "no arrival of $name at $pin_name"
      }
      lappend levels [dict get $level $net_name]
      if {$is_sram} {
        lappend srams $arrival
        continue
      }
      lappend registers $arrival
      if {[dict get $behind_gate $net_name]} {
        lappend gated $arrival
      } else {
        lappend free $arrival
      }
      if {[dict get $behind_branch $net_name]} {
        lappend branch_gated $arrival
      } else {
        lappend branch_free $arrival
      }
    }
  }
  incr sram_sinks [llength $srams]

  # the tree and the timing graph must agree on the sinks
  set timed [llength [all_registers -clock_pins -clock $clock]]
  if {$timed != [llength $registers] + [llength $srams]} {
    lappend problems "$name reaches [expr {[llength $registers] + [llength $srams]}] sinks through\
      its nets but times $timed"
  }

  set required [expr {$name in $::env(CLOCK_FIGURES_CLOCKS)}]
  if {$required && ![llength $registers]} {
    lappend problems "$name has no register sinks"
  }
  if {$required && [dict get $cells buffers] + [dict get $cells inverters] == 0} {
    lappend problems "$name has no clock tree (no buffer or inverter below the port)"
  }
  if {$name in $::env(CLOCK_FIGURES_SRAM) && ![llength $srams]} {
    lappend problems "$name reaches no SRAM clock pin"
  }
  if {$name in $::env(CLOCK_FIGURES_GATED)} {
    foreach {group values} [list gated $gated free-running $free "branch-gated" $branch_gated \
                                 "branch free-running" $branch_free] {
      if {![llength $values]} {
        lappend problems "$name has no $group register sinks"
      }
    }
  }
  if {![llength $levels]} {
    continue
  }

  group_line $name insertion_reg_ps $registers
  group_line $name insertion_sram_ps $srams
  set skews {}
  foreach values [list $registers $srams [concat $registers $srams]] {
    if {[llength $values]} {
      lassign [spread $values] low mean high
      lappend skews [format %.1f [expr {$high - $low}]]
    } else {
      lappend skews -
    }
  }
  puts "clock $name $tag skew_sinks_ps reg [lindex $skews 0] sram [lindex $skews 1] all [lindex $skews 2]"
  if {[catch {
    puts [format "clock %s %s skew_report_ps setup %.1f hold %.1f" $name $tag \
      [reported_skew $clock setup] [reported_skew $clock hold]]
  } error]} {
    fail $error
  }
  group_line $name gated_reg_ps $gated
  group_line $name free_reg_ps $free
  difference_line $name gated_minus_free_ps $gated $free
  group_line $name branch_gated_reg_ps $branch_gated
  group_line $name branch_free_reg_ps $branch_free
  difference_line $name branch_gated_minus_free_ps $branch_gated $branch_free
  lassign [spread $levels] low mean high
  puts "clock $name $tag levels min $low max $high"
  puts "clock $name $tag cells buffers [dict get $cells buffers] inverters [dict get $cells inverters]\
    gates [dict get $cells gates] other [dict get $cells other]"
}

# every SRAM has its clock
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macros
  }
}
if {$sram_sinks != $macros} {
  lappend problems "$sram_sinks SRAM clock pins reached, of $macros macros"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL clock_figures $tag: $problem"
  }
  exit 1
}
puts "PASS clock_figures $tag"
