set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# netlist against the fixed outline
# Flops are counted at the size of the scan flop that replaces them.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
utl::report [format "floorplan: die %s, core %s (%.0f um2)" $::env(DIE_AREA) $::env(CORE_AREA) $core_area]
utl::report [format "floorplan: %d netlist cells %.0f um2 (%.1f%% of the core), %d macros %.0f um2 (%.1f%%)" \
  $cell_count $cell_area [expr {100.0 * $cell_area / $core_area}] \
  $macro_count $macro_area [expr {100.0 * $macro_area / $core_area}]]
