# After the placement without pins, every signal pin goes to release 1.0's position and layer, and the
# scan chains are stitched by location as in release 1.0. The pin placer that follows finds no pin to
# place.
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Release 1.2 has the timing-driven placement and every setup repair after it give the setup slack
# beyond their target to area and power (SPEND_SLACK); the setting is kept in the database.
if {[info exists ::env(SPEND_SLACK)] && $::env(SPEND_SLACK)} {
  set_opt_config -spend_slack 1
  utl::report "placement: setup slack beyond the target goes to area and power"
}
