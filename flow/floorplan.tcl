set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  # flops are counted at the size of the scan flop that replaces them
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Placement adds repeaters, port buffers and larger sizes. The core is sized for the placed cell area,
# which is the netlist's scan-flop area times the growth measured on earlier placements.
set netlist_area $cell_area
set cell_area [expr {$netlist_area * $::env(PLACED_CELL_GROWTH)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)

# die height for an area, from (aspect * H - 2m) * (H - 2m) = area
proc die_height {area aspect margin} {
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $area}]
  expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}
}

# taps every 25 um of each row, and endcaps at both ends of every row piece between macro columns
set bank_rows [expr {$::env(NUM_BANKS) <= 24 ? 3 : 4}]
set pairs [expr {(($::env(NUM_BANKS) + $bank_rows - 1) / $bank_rows + 1) / 2}]
set tap_area_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set area [expr {($cell_area + $macro_area + $tap_area_total) / $utilization}]
  set height [die_height $area $aspect $margin]
  set core_height [expr {$height - 2.0 * $margin}]
  set core_width [expr {$aspect * $height - 2.0 * $margin}]
  set rows [expr {int($core_height / $row_height)}]
  set field_share [expr {min(1.0, $bank_rows * 42.0 / $core_height)}]
  set taps_per_row [expr {ceil($core_width / 25.0) + 2 + 2 * ($pairs + 4) * $field_share}]
  set tap_area_total [expr {$rows * $taps_per_row * $tap_area}]
}

# snap the core to whole rows and sites, and keep the die at the aspect ratio
set rows [expr {round($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set sites [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "floorplan: cells %.0f um2 from %.0f um2 in the netlist, macros %.0f um2 (%d), taps %.0f um2" \
  $cell_area $netlist_area $macro_area $macro_count $tap_area_total]
utl::report [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% utilization" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area_total) / ($core_width * $core_height)}]]
