foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(FAULT_NETLIST)
link_design limestone_rip
write_def $::env(FAULT_DEF)
