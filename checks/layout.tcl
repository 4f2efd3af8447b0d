# A layout is an .odb of the flow or a DEF, which needs the LEF files first.
proc read_layout {path} {
  if {[string match *.def $path]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
