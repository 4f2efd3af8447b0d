# setup and hold of the ECO's new and changed endpoints on the final layout, at one corner
read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
set spef $::env(ECO_RECORD)/new_paths_$::env(ECO_CORNER).spef
write_spef $spef
read_spef $spef

# the constraints pick their derates by corner, and their port budgets from the built tree
set ::env(SIGNOFF_ROLE) $::env(ECO_CORNER)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set endpoints {}
set file [open $::env(ECO_RECORD)/added.txt]
foreach line [split [string trim [read $file]] \n] {
  regexp {^(\S+)\s+(\S+)} $line -> name master
  if {[string match SDFH* $master]} {
    lappend endpoints [get_pins [string map {\\ {}} $name]/D] [get_pins [string map {\\ {}} $name]/SI]
  }
}
close $file
set file [open $::env(ECO_PLAN)]
foreach line [split [string trim [read $file]] \n] {
  if {[lindex $line 0] eq "eco_redrive"} {
    lappend endpoints [get_pins "[lindex $line 1]/[lindex $line 2]"]
  }
}
close $file

set kind [expr {$::env(ECO_CORNER) eq "fast" ? "min" : "max"}]
report_checks -path_delay $kind -to $endpoints -group_path_count 1000 -endpoint_path_count 1 -format end
report_worst_slack -$kind
