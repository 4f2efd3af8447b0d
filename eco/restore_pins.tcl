# The repair may put its buffers between a start net and the start cells on it. Each start pin goes
# back to the net that it had after the insert step, so that start paths keep their loads and only new
# cells hang behind repair buffers. A buffer of the repair left without a load is removed.
proc restore_start_pins {record repair_cells} {
  set block [ord::get_db_block]
  set moved 0
  set file [open $record/start_pins.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  close $file

  set removed 0
  set left $repair_cells
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach name $left {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set loads 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
          foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
              incr loads
            }
          }
          incr loads [llength [[$iterm getNet] getBTerms]]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        foreach net $outputs {
          odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
      } else {
        lappend kept $name
      }
    }
    set left $kept
  }
  utl::report "restore start pins: $moved start pins moved back, $removed repair cells removed"
  return $left
}
