set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports {pattern} {
  lmap port [get_ports $pattern] {get_name $port}
}

proc span {from to} {
  format "%.2f-%.2f" $from $to
}

# sample lanes on the west edge
set_io_pin_constraint -pin_names [concat [ports sample0_*] [ports sample1_*]] \
  -region left:[span [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]]

# cold output on the east edge
set_io_pin_constraint -pin_names [ports cold_*] \
  -region right:[span [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]]

# south edge: scan in the west part, AHB and fab_clk below the histogram side
set_io_pin_constraint -pin_names [ports scan_*] \
  -region bottom:[span [expr {0.1 * $die_width}] [expr {0.45 * $die_width}]]
set_io_pin_constraint -pin_names [concat [ports ahb_*] fab_clk] \
  -region bottom:[span [expr {0.55 * $die_width}] [expr {0.95 * $die_width}]]

# core_clk enters at the centre of the south edge
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2.0}] 0] \
  -force_to_die_boundary

# The raw core reset drops the lane ready at the west edge and cold_valid at the east edge within its
# input budget, so it enters beside core_clk, halfway between the two.
place_pin -pin_name core_rst_n -layer $::env(IO_PLACER_V) -location [list [expr {$die_width / 2.0 + 1.0}] 0] \
  -force_to_die_boundary
