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

# clock gate test enables
# Synthesis ties the test enable of every gate that it infers to a constant. The chains shift through
# gated registers, so each such pin moves to scan_en, and tie cells left without a load go.
set moved 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set constant [expr {$net eq "NULL"}]
  if {!$constant} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
  }
  if {!$constant} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr moved
  if {$net ne "NULL" && $net ni $tie_nets} {
    lappend tie_nets $net
  }
}
foreach net $tie_nets {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# the swap drops the constraints that name the old instances, so they are read again
read_sdc $::env(FLOW_SDC)

utl::report "scan swap: $swapped flops replaced by SDFH, $moved clock gate test enables moved to scan_en"
