foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
# inferred clock gates take one gate alone (the LVT x2 gate unless SYNTH_CLOCK_GATE names another), while
# repair in the flow keeps every ICG barred
set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : "ICGx2_ASAP7_75t_L"}]
unset_dont_use $clock_gate

read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

read_rtl -top $::env(DESIGN_NAME) -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(SYNTH_RTL)

# keep every register under its RTL name, for the register-by-register proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# every clock gate stays, also one whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# clock gates from register enables
set_clock_gating -cells $clock_gate -min_bits 4

# inner stages and clock gate hints guide the equivalence proof of the layout's netlist
file delete -force $::env(SYNTH_HINTS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_HINTS)
write_hints $::env(SYNTH_HINTS)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_stat.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
