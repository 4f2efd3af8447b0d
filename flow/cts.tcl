set block [ord::get_db_block]

# clock wires are estimated on the lowest trunk layer
set_wire_rc -clock -layer [[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, balanced apart from the registers that
# launch into them. Their clock pins are disconnected here and hung on the register tree once it is
# built, at the level that meets their 50 ps hold by arrival.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::report "cts: [llength $::sram_clocks] SRAM clock pins taken off their nets"

# The tree builder's leaf buffers came within 0.3 ps of the 50 ps limit once routed (run 22), so the
# tree and its net repair aim at 40 ps on estimated wires.
set_max_transition 40 -clock_path [all_clocks]
