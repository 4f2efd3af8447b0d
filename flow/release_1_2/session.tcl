# Opens a routed layout for release 1.2's record scripts: the database, the Liberty files of one
# corner, the functional constraints with propagated clocks, and the parasitics. The role (slow,
# typical or fast) selects the constraints' corner settings. A file that can't be read stops the
# caller with its own failure line.
proc open_layout {script layout libraries sdc spef role} {
  if {[catch {
    read_db $layout
    foreach library $libraries {
      read_liberty $library
    }
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) $role
    set ::env(SIGNOFF_ROLE) $role
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
  } error]} {
    puts "FAIL $script: layout not read ($error)"
    exit 1
  }
}
