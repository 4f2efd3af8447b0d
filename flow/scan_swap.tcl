set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes the scan flop of the same drive and threshold. SDFH has QN alone, like the flop it
# replaces, so the data polarity is kept; the chains invert from one flop to the next.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# the swap drops the constraints that name the old instances, so they are read again
read_sdc $::env(FLOW_SDC)

utl::report "scan swap: $swapped flops replaced by SDFH"
