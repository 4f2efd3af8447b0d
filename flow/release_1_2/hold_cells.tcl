# Hold cells of a routed layout and the paths that they pad, for the release 1.2 record. For each end
# that a chain of hold cells feeds (path objects give seconds, get_property ps): its kind (scan input, data input, SRAM pin, port), the hold cells on
# the way to it and their delay, and its worst hold path at the fast corner without those cells' delay:
# start, launch and capture clock arrivals (ps), and the clock nets that drive the two registers.
source [file join [file dirname [info script]] session.tcl]
open_layout hold_cells $::env(DIAG_LAYOUT) $::env(DIAG_LIBS) $::env(DIAG_SDC) $::env(DIAG_SPEF) fast

set block [ord::get_db_block]
proc ps {value} { format %.2f [expr {$value * 1e12}] }

proc is_hold {inst} { regexp {^hold[0-9]} [$inst getName] }

# the clock pin of a register or macro, and the clock net that drives it
proc clock_of {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [list "[$inst getName]/$name" [[$pin getNet] getName]]
    }
  }
  return {}
}

# ends fed by hold cells: walk forward from each hold cell whose input is not a hold cell
set ends {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} { continue }
  set queue [list $inst]
  set chain 0
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    incr chain
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      set net [$out getNet]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set next [$load getInst]
        if {[is_hold $next]} {
          lappend queue $next
          continue
        }
        dict lappend ends "[$next getName]/[[$load getMTerm] getName]" [$inst getName]
      }
      foreach port [$net getBTerms] {
        dict lappend ends [$port getName] [$inst getName]
      }
    }
  }
}

set out [open $::env(DIAG_OUT) w]
dict for {end cells} $ends {
  set cells [lsort -unique $cells]
  if {[llength [get_pins -quiet $end]]} {
    set pin [get_pins $end]
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    set inst [$block findInst [regsub {/[^/]+$} $end {}]]
    set kind data
    if {[[$inst getMaster] isBlock]} {
      set kind sram
    } elseif {[regexp {/SI$} $end]} {
      set kind scan
    } elseif {[regexp {/SE$} $end]} {
      set kind scan_enable
    }
  } else {
    set paths [find_timing_paths -path_delay min -to [get_ports $end] -group_path_count 1]
    set inst ""
    set kind port
  }
  if {[llength $paths] == 0} {
    puts $out [list $end $kind [llength $cells] none]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [[lindex [$path points] 0] pin]]
  set start_inst [$block findInst [regsub {/[^/]+$} $start {}]]
  set launch {}
  if {$start_inst ne "NULL"} { set launch [clock_of $start_inst] }
  set capture {}
  if {$inst ne "" && $inst ne "NULL"} { set capture [clock_of $inst] }
  set launch_at none
  set capture_at none
  if {[llength $launch]} { set launch_at [format %.2f [get_property [get_pins [lindex $launch 0]] arrival_min_rise]] }
  if {[llength $capture]} { set capture_at [format %.2f [get_property [get_pins [lindex $capture 0]] arrival_min_rise]] }
  # delay of the hold cells on the path
  set padded 0.0
  set previous ""
  foreach point [$path points] {
    set p [$point pin]
    set name [get_full_name $p]
    set cell [$block findInst [regsub {/[^/]+$} $name {}]]
    if {$cell ne "NULL" && [is_hold $cell] && [sta::pin_direction $p] eq "output" && $previous ne ""} {
      set padded [expr {$padded + [$point arrival] - $previous}]
    }
    set previous [$point arrival]
  }
  puts $out [list $end $kind [llength $cells] [ps [$path slack]] [ps $padded] $start $launch_at $capture_at \
             [lindex $launch 1] [lindex $capture 1]]
}
close $out
puts "hold_cells: [dict size $ends] ends written to $::env(DIAG_OUT)"
