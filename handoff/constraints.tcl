proc fail {message} {
  puts "FAIL views constraints $::env(VIEW_MODE): $message"
  exit 1
}

# Read without a built tree, the port delays count from the clock edge and name no register pin.
# scan_en is held at 0 by case analysis in func and timed in shift, as in sign-off, and free only in the flow.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::env(SIGNOFF_ROLE) slow
if {[catch {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEW_LAYOUT)
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $::env(VIEW_WRITTEN)
} error]} {
  fail $error
}
