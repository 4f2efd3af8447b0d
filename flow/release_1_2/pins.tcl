# Release 1.2 places every signal pin at release 1.0's position, layer and size, from the pin table
# that flow/pin_table.py writes from release 1.0's final DEF. A port missing from the table, or a row
# that names no port, stops the flow.
source [file join [file dirname [info script]] pins_1_0.tcl]

set block [ord::get_db_block]
set listed {}
foreach {name direction layer x y w h} $::pin_table {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "pin table: no port $name in the design"
  }
  if {[$term getIoType] ne $direction} {
    error "pin table: port $name is [$term getIoType], the table says $direction"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
  dict set listed $name 1
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$term getName]]} {
    error "pin table: port [$term getName] has no row"
  }
}
utl::report "pins: [dict size $listed] signal pins placed from release 1.0's pin table"
