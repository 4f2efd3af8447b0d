set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_256x34}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# both corners, as the flow repairs them
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set design $::env(FLOW_CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pending items
# A row of the pending list whose key has no colon names one of these checks, which then reports
# but does not fail.
set pending {}
if {[file exists $::env(FLOW_CHECK_PENDING)]} {
  set file [open $::env(FLOW_CHECK_PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^\s:#]+)\s+(.*\S)\s*$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

set failures 0
set waived {}
proc result {name ok detail} {
  upvar #0 failures failures pending pending waived waived
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {[dict exists $pending $name]} {
    puts "PENDING $name: $detail ([dict get $pending $name])"
    lappend waived $name
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# constraints that match nothing
# Object queries are wrapped while the constraints are read, so that a pattern that finds nothing is
# recorded with its command. The timer's own lookups ask with -quiet and are passed over.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::check_flow_$query
  proc ::$query {args} [string map [list QUERY $query] {
    if {"-quiet" in $args} {
      return [::check_flow_QUERY {*}$args]
    }
    set found [::check_flow_QUERY -quiet {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query {}
  rename ::check_flow_$query ::$query
}
result flow_sdc_matches [expr {[llength $::empty_queries] == 0}] \
  "[llength $::empty_queries] queries found nothing [lrange $::empty_queries 0 2]"

# unconstrained endpoints and other gaps in the constraints
set setup_report [sta::with_output_to_variable report {check_setup -verbose}]
set gaps [llength [regexp -all -inline -line {^Warning.*$} $report]]
set lines [lrange [split [string trim $report] \n] 0 3]
result flow_unconstrained [expr {[string trim $report] eq ""}] "$gaps warnings [join $lines { | }]"

# macros
# Each macro is placed and fixed, lies inside the core on the manufacturing grid, and overlaps no
# other macro. The core is stricter than the die, which sign-off holds them to, because rows, taps and
# the grid end at its edge.
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set blocks {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend blocks $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name off the grid"
  }
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  set box [[lindex $blocks $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set other [[lindex $blocks $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend macro_faults "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
    }
  }
}
result flow_macros [expr {[llength $blocks] > 0 && [llength $macro_faults] == 0}] \
  "[llength $blocks] macros, [llength $macro_faults] faults [lrange $macro_faults 0 2]"

# supply pins
# Every supply pin is on a net of its own kind, and each supply net's shapes form one grid.
set supply_faults {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [$pin getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend supply_faults "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend supply_faults "[$net getName] grid: $message"
    }
  }
}
result flow_supply [expr {[llength $supply_faults] == 0}] \
  "[llength $supply_faults] unconnected supply pins or grids [lrange $supply_faults 0 2]"

# unrouted nets
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result flow_unrouted [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] of $signal_nets nets without wires [lrange $unrouted 0 2]"

# router DRC
set drc_report [file join $::env(FLOW_CHECK_WORK) check_flow_drc.rpt]
drt::check_drc -output_file $drc_report
set markers 0
set kinds {}
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach {line kind} [regexp -all -inline -line {^\s*violation type:\s*(.*\S)} [read $file]] {
    incr markers
    dict incr kinds $kind
  }
  close $file
}
result flow_drc [expr {$markers == 0}] "$markers router DRC markers $kinds, in $drc_report"

# setup and hold on extracted wires
# Extraction refuses a layout with open nets, and then neither slack can be judged.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
set spef [file join $::env(FLOW_CHECK_WORK) check_flow.spef]
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  result flow_setup_slack 0 "no extraction: $message"
  result flow_hold_slack 0 "no extraction: $message"
} else {
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set setup [sta::worst_slack -max]
  result flow_setup_slack [expr {$setup >= 0}] \
    [format "worst setup slack %.1f ps, total %.1f ps" $setup [sta::total_negative_slack -max]]

  # The constraints carry the slow corner's end-of-life derate, which would slow the capture clock of
  # a fast-corner hold check by 5% more than sign-off does. The fast corner is judged at 1.05.
  proc worst_hold {corner} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
  }
  set hold_slow [worst_hold slow]
  set_timing_derate -late -clock -cell_delay 1.05
  set hold_fast [worst_hold fast]
  set hold [expr {min($hold_slow, $hold_fast)}]
  result flow_hold_slack [expr {$hold >= 0 && $hold < 1e9}] \
    [format "worst hold slack %.1f ps (slow %.1f, fast %.1f)" $hold $hold_slow $hold_fast]
}

puts "$failures checks failed, [llength $waived] pending"
exit [expr {$failures > 0}]
