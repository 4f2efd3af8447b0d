set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc macro_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# macros by role
set banks {}
set hist {}
set cold {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -- [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> index
      lappend banks [list $index $inst]
    }
    fakeram7_256x32 {
      regexp {g_hist\\?\[([0-9]+)\\?\]} $name -> index
      lappend hist [list $index $inst]
    }
    fakeram7_256x34 {
      lappend cold [list $name $inst]
    }
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set hist [lmap entry [lsort -integer -index 0 $hist] {lindex $entry 1}]
set cold [lmap entry [lsort -dictionary -index 0 $cold] {lindex $entry 1}]
if {[llength $hist] != 8 || [llength $cold] != 2 || [llength $banks] < 18 || [llength $banks] > 36} {
  utl::error FLW 901 "macros: expected 18 to 36 banks, 8 histogram and 2 cold-queue macros, found\
    [llength $banks], [llength $hist] and [llength $cold]"
}

# field shape
# The RTL clocks bank b from pair b / (2 * rows), with three rows up to 24 banks and four above, so the
# field follows the same rule.
set stack_gap 1.08
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set core_height [expr {$core_uy - $core_ly}]
set rows [expr {[llength $banks] <= 24 ? 3 : 4}]
if {$rows * $bank_height + ($rows - 1) * $stack_gap + 20.0 > $core_height} {
  utl::error FLW 903 "macros: $rows rows of banks leave no south strip in a core [format %.1f $core_height] um high"
}
set columns [expr {([llength $banks] + $rows - 1) / $rows}]
set pairs [expr {($columns + 1) / 2}]

# widths along x
# Logic space is shared out by weight: each pair channel by the banks it serves, the west strip,
# crossbar, histogram channel and cold strip by their estimated cell counts in bank equivalents.
set back_gap 1.08
# The east macros fill columns as tall as the core allows, histogram banks first, then the cold queue.
set east [concat $hist $cold]
set east_rows [expr {min(4, int(($core_height + $stack_gap) / ($bank_height + $stack_gap)))}]
set east_columns [expr {([llength $east] + $east_rows - 1) / $east_rows}]
set east_widths {}
for {set column 0} {$column < $east_columns} {incr column} {
  set width 0.0
  foreach inst [lrange $east [expr {$column * $east_rows}] [expr {($column + 1) * $east_rows - 1}]] {
    set width [expr {max($width, [macro_width $inst])}]
  }
  lappend east_widths $width
}
set macro_span [expr {$columns * $bank_width + [tcl::mathop::+ {*}$east_widths] + ($pairs + $east_columns / 2) * $back_gap}]
set free_width [expr {$core_ux - $core_lx - $macro_span}]
set west_weight 4.0
set xbar_weight 3.5
set hist_weight 3.0
set cold_weight 2.0
set total_weight [expr {[llength $banks] + $west_weight + $xbar_weight + $hist_weight + $cold_weight}]
set unit [expr {$free_width / $total_weight}]
if {$unit < 1.0} {
  utl::error FLW 902 "macros: core too narrow for the macro field ([format %.1f $free_width] um of logic space)"
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macros snap to the M4 tracks of their pins, which can lift them by part of a pitch, so the top row
# starts one M4 pitch below the core edge.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set top [expr {$core_uy - $bank_height - $m4_pitch}]

# bank field
# Bank b sits in column b / rows, row b % rows counted from the north. The left column of each pair is
# mirrored so that both columns' pins face the channel between them.
set x [expr {$core_lx + $west_weight * $unit}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left [expr {2 * $pair}]
  set right [expr {$left + 1}]
  set served 0
  foreach column [list $left $right] {
    for {set row 0} {$row < $rows} {incr row} {
      if {$column * $rows + $row < [llength $banks]} {
        incr served
      }
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set bank [expr {$left * $rows + $row}]
    if {$bank < [llength $banks]} {
      place_at [lindex $banks $bank] $x [expr {$top - $row * ($bank_height + $stack_gap)}] MY
    }
  }
  set x [expr {$x + $bank_width + $served * $unit}]
  if {$right < $columns} {
    for {set row 0} {$row < $rows} {incr row} {
      set bank [expr {$right * $rows + $row}]
      if {$bank < [llength $banks]} {
        place_at [lindex $banks $bank] $x [expr {$top - $row * ($bank_height + $stack_gap)}] R0
      }
    }
    set x [expr {$x + $bank_width}]
  }
  set x [expr {$x + $back_gap}]
}

# east columns
# Columns alternate MY and R0 like the bank pairs. The channel after the first column holds the
# histogram logic, the one after the third the cold logic, and the cold pins sit on the east edge.
set x [expr {$x + $xbar_weight * $unit}]
set channel_weights [list $hist_weight $cold_weight]
for {set column 0} {$column < $east_columns} {incr column} {
  set members [lrange $east [expr {$column * $east_rows}] [expr {($column + 1) * $east_rows - 1}]]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  set row 0
  foreach inst $members {
    place_at $inst $x [expr {$top - $row * ($bank_height + $stack_gap)}] $orientation
    incr row
  }
  set x [expr {$x + [lindex $east_widths $column]}]
  if {$column % 2} {
    set x [expr {$x + $back_gap}]
  } else {
    set x [expr {$x + [lindex $channel_weights [expr {$column / 2}]] * $unit}]
  }
}

utl::report [format "macros: %d banks in %d rows of %d columns, %.1f um of logic width per bank" \
  [llength $banks] $rows $columns $unit]
