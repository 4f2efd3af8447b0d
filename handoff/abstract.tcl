proc fail {message} {
  puts "FAIL views abstract: $message"
  exit 1
}

proc lap {step start} {
  puts [format "time abstract %s %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set start [clock milliseconds]
if {[catch {read_db $::env(VIEW_LAYOUT)} error]} {
  fail "layout not read ($error)"
}
lap read $start

# abstract
# Every layer that the block uses is blocked over the whole die, and the pins are kept.
set start [clock milliseconds]
if {[catch {write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)} error]} {
  fail "abstract not written ($error)"
}
lap lef $start

# netlist without taps, fill and decaps
set start [clock milliseconds]
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {[catch {write_verilog -remove_cells $physical $::env(VIEW_NETLIST)} error]} {
  fail "netlist not written ($error)"
}
lap netlist $start

# pins of the layout, for the check
set block [ord::get_db_block]
set die [$block getDieArea]
set units [[$block getDataBase] getDbuPerMicron]
set table [open $::env(VIEW_PINS) w]
puts $table "design [$block getName]"
puts $table [format "die %.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set side inside
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      puts $table [format "pin %s %s %s %s %s" [$term getName] [string tolower [$term getIoType]] \
        [string tolower [$term getSigType]] [[$box getTechLayer] getName] $side]
    }
  }
}
close $table
