# After the placement without pins, every signal pin goes to release 1.0's position and layer, and the
# scan chains are stitched by location as in release 1.0. The pin placer that follows finds no pin to
# place.
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
