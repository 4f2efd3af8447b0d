# Nets of the clock tree that have a clock gate somewhere below them are the trunk. The router's own
# clock layers leave out every net that reaches a gate's clock pin, so those take the trunk layers here.
proc trunk_walk {net} {
  if {[dict exists $::trunk_gated $net]} {
    return [dict get $::trunk_gated $net]
  }
  dict set ::trunk_gated $net 0
  set below 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set below 1
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL" && [trunk_walk $output]} {
      set below 1
    }
  }
  dict set ::trunk_gated $net $below
  return $below
}

set ::trunk_gated {}
set trunks {}
foreach port {core_clk fab_clk} {
  trunk_walk [[[ord::get_db_block] findBTerm $port] getNet]
}
dict for {net below} $::trunk_gated {
  if {$below} {
    lappend trunks [$net getName]
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $trunks
utl::report "trunk layers: [llength $trunks] clock nets above a gate on $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
