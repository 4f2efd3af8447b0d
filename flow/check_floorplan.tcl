set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set num_banks $::env(NUM_BANKS)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# flow settings
set settings {}
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set target [dict get $settings TARGET_UTILIZATION]
set utilization [expr {100.0 * $used / $core_area}]
# Release 1.2 keeps the outline fixed at RTL freeze with fewer cells, so its utilization is reported
# beside the freeze figure (62.5% on release 1.0's placement) and not held to the band.
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "report"} {
  result utilization 1 [format "%.1f%% of the core, reported and not held (RTL freeze: target %s%%, 62.5%% on release 1.0's placement)" $utilization $target]
} else {
  result utilization [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%% of the core, target %s%% +- 2" $utilization $target]
}

# outline
# The die and core are fixed in the flow settings at RTL freeze, so a moved outline fails here.
proc box_um {box} {
  upvar #0 dbu dbu
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
proc same_box {have want} {
  if {[llength $want] != 4} {
    return 0
  }
  foreach a $have b $want {
    if {abs($a - $b) > 0.0005} {
      return 0
    }
  }
  return 1
}
set want_die [expr {[dict exists $settings DIE_AREA] ? [dict get $settings DIE_AREA] : ""}]
set want_core [expr {[dict exists $settings CORE_AREA] ? [dict get $settings CORE_AREA] : ""}]
result die [same_box [box_um $die] $want_die] "die [box_um $die], settings $want_die"
result core [same_box [box_um $core] $want_core] "core [box_um $core], settings $want_core"
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) <= 0.01}] [format "die %.2f x %.2f um, %.3f:1" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio]

# keep-outs
# No row may come within the row halo of a macro, so that no cell is placed against it.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x - 1 && [$box xMax] > [$keep xMin] - $halo_x + 1 &&
        [$box yMin] < [$keep yMax] + $halo_y - 1 && [$box yMax] > [$keep yMin] - $halo_y + 1} {
      incr intrusions
    }
  }
}
result keepouts [expr {$intrusions == 0 && [llength $macros] > 0}] "$intrusions row pieces inside a macro's halo"

# pin sides
proc side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x - [$die xMin] < 1000} { return west }
      if {[$die xMax] - $x < 1000} { return east }
      if {$y - [$die yMin] < 1000} { return south }
      if {[$die yMax] - $y < 1000} { return north }
    }
  }
  return none
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    sample* { set want west }
    cold_* { set want east }
    default { set want south }
  }
  if {[side $bterm] ne $want} {
    lappend misplaced "$name ([side $bterm])"
  }
}
result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
set clock_x -1.0
set clock_port [$block findBTerm core_clk]
if {$clock_port ne "NULL" && [llength [$clock_port getBPins]]} {
  set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
  set clock_x [expr {([$clock_box xMin] - [$die xMin]) / double([$die dx])}]
}
result core_clk [expr {abs($clock_x - 0.5) < 0.05}] [format "at %.0f%% of the south edge" [expr {100 * $clock_x}]]

# macro orientation
# Bank columns alternate MY and R0 from the west, so that each pair's pins face the channel between them.
# The east columns (histogram banks by index, then the cold queue) alternate in the same way.
proc column_orientations {entries} {
  set columns {}
  foreach entry $entries {
    set x [[lindex $entry 1] getBBox]
    if {[$x xMin] ni $columns} {
      lappend columns [$x xMin]
    }
  }
  set columns [lsort -integer $columns]
  set wrong {}
  foreach entry $entries {
    lassign $entry label macro
    set column [lsearch -exact $columns [[$macro getBBox] xMin]]
    set want [expr {$column % 2 ? "R0" : "MY"}]
    if {[$macro getOrient] ne $want} {
      lappend wrong "$label [$macro getOrient]"
    }
  }
  return [list [llength $columns] $wrong]
}
set banks {}
set hist {}
set cold {}
foreach macro $macros {
  set name [$macro getName]
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
    lappend banks [list "bank $index" $macro]
  } elseif {[regexp {g_hist\\?\[([0-9]+)\\?\]} $name -> index]} {
    lappend hist [list "histogram $index" $macro]
  } elseif {[[$macro getMaster] getName] eq "fakeram7_256x34"} {
    lappend cold [list $name $macro]
  }
}
lassign [column_orientations $banks] bank_columns wrong
lassign [column_orientations [concat $hist $cold]] east_columns east_wrong
lappend wrong {*}$east_wrong
result macros [expr {[llength $banks] == $num_banks && [llength $macros] == $num_banks + 10 && [llength $wrong] == 0}] \
  "[llength $banks] banks in $bank_columns columns, [llength $macros] macros in all, wrong: [lrange $wrong 0 4]"

# scan chains
# Chains are followed through buffers and inverters from scan_in[k] to scan_out[k].
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[is_repeater $inst]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return none
}

# The scan flop or scan output fed from a net. Repair may put buffers or inverter pairs into a chain,
# so the search passes through repeaters and keeps count of inversions.
proc successor {net} {
  set seen {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {!$inverted && [[$pin getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$pin isInputSignal] && [is_repeater $inst] && $inst ni $seen} {
        lappend seen $inst
        set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set want [expr {$chain == 15 ? "fab_clk" : "core_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set end {}
  while {$net ne "NULL" && $length <= $scan_flops} {
    set end [successor $net]
    if {[lindex $end 0] ne "flop"} {
      break
    }
    set flop [lindex $end 1]
    incr length
    set last [$flop getName]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    if {$root ne $want} {
      lappend chain_faults "chain $chain: [$flop getName] on $root"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne [list port "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[regexp {stage1} $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  lappend lengths $length
  incr stitched $length
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 2} {
  lappend chain_faults "core chains differ by $spread flops"
}
if {$stitched != $scan_flops || $scan_flops == 0} {
  lappend chain_faults "$stitched of $scan_flops scan flops on chains"
}
result chains [expr {[llength $chain_faults] == 0}] \
  "lengths $lengths [lrange $chain_faults 0 4]"

# clock gate test enables
# Every gate passes the clock while scan_en is high, so its SE pin must reach the scan_en port through
# buffers and inverter pairs alone. A tie cell or other logic there would stop the chains behind it.
proc input_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set inst [$pin getInst]
        if {![is_repeater $inst]} {
          return [[$inst getMaster] getName]
        }
        set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return none
}
set gates 0
set gate_faults {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    set source [input_port [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
      lappend gate_faults "[$inst getName] from $source"
    }
  }
}
result gates [expr {$gates > 0 && [llength $gate_faults] == 0}] \
  "$gates clock gates, [llength $gate_faults] with SE off scan_en [lrange $gate_faults 0 4]"

# routing layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set pin_faults {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > 7) || ($supply && $level < 8)} {
        lappend pin_faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result layers [expr {$top_signal == 7 && [llength $pin_faults] == 0}] \
  "signals up to [dict get $settings MAX_ROUTING_LAYER], [llength $pin_faults] pins on the wrong layers [lrange $pin_faults 0 3]"

puts "$failures of 11 checks failed"
exit [expr {$failures > 0}]
