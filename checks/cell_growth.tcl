# Lists every placed cell of a database with its master and area, and for each buffer, inverter or
# delay cell that the flow added, the register, gate or port at the head of its chain of repeaters.
read_db $::env(GROWTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GROWTH_OUT) w]

proc added {name} {
  regexp {^(rebuffer|load_slew|hold|split|wire|max_cap|max_length|fanout)[0-9]} $name
}

# the head of a chain of added repeaters
proc head {inst} {
  for {set step 0} {$step < 500} {incr step} {
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return "none"
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        return "port [$port getName]"
      }
      return "none"
    }
    set inst [$driver getInst]
    if {![added [$inst getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "loop"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$inst getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  set source ""
  if {[added $name]} {
    set source [head $inst]
  }
  puts $out [list $name [$master getName] [format %.4f $area] $source]
}
close $out
