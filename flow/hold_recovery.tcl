# Hold recovery on the routed design, sourced by leakage_recovery.tcl ahead of its own swaps and using
# its procedures. The hold checks nearest to the margin at the fast corner are scan hops from one
# flop's QN to the next flop's SI, with no logic between them or a pair of setup repair's inverters.
# Routing left a few of them under the margin that hold repair gave them before routing (9.6 ps against
# 10 in the layout of run 33). The cells on such a path, the launching flop included, take the next
# slower threshold flavour of the same footprint where the slow corner's setup slack allows it, so that
# the wires stay as they are. This comes before leakage recovery, which would otherwise spend the setup
# slack that a launching flop needs for its own swap.

# hold is judged at the fast corner's late clock derate, setup at the slow corner's (timing_repair.tcl)
proc hold_recovery_derate {check} {
  if {$check eq "hold"} {
    set_timing_derate -late -clock -cell_delay 1.05
  } else {
    set_timing_derate -late -clock -cell_delay [expr {1.05 * 1.05}]
  }
}

proc hold_recovery_paths {target} {
  hold_recovery_derate hold
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  return $paths
}

proc hold_recovery_worst {} {
  set paths [hold_recovery_paths 1e6]
  hold_recovery_derate setup
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# cells whose outputs lie on the data part of the paths, worst path first
proc hold_recovery_cells {paths} {
  set block [ord::get_db_block]
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc hold_recovery {target floor slew_limit} {
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    set paths [hold_recovery_paths $target]
    set count [llength $paths]
    if {$count == 0} {
      break
    }
    set insts [hold_recovery_cells $paths]
    hold_recovery_derate setup
    set kept 0
    foreach inst $insts {
      set name [[$inst getMaster] getName]
      set slower [recovery_slower_master $name]
      if {$slower eq "" || [recovery_drives_clock $inst]} {
        continue
      }
      $inst swapMaster [$db findMaster $slower]
      if {[recovery_instance_slack $inst] < $floor || [recovery_output_slew $inst] > $slew_limit} {
        $inst swapMaster [$db findMaster $name]
      } else {
        incr kept
      }
    }
    incr swapped $kept
    puts [format "hold recovery: round %d, %d paths under %s ps, %d cells slower" $round $count $target $kept]
    if {$kept == 0} {
      break
    }
  }
  hold_recovery_derate setup
  return $swapped
}
