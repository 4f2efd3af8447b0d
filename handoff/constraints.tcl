proc fail {message} {
  puts "FAIL views constraints $::env(VIEW_MODE): $message"
  exit 1
}

# Read without a built tree, the port delays count from the clock edge and name no register pin.
# scan_en is free only in the flow, and held by case analysis in both modes of sign-off.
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
