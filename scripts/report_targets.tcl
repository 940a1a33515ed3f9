# Target figures outside sign-off

set level $::env(TARGETS_LEVEL)
set database $::env(STAGE_IN)
set results {}

proc result {name figure limit verdict {note ""}} {
  lappend ::results [list $name $figure $limit $verdict $note]
  set line [format "targets: %-24s %-12s %-12s %s" $name $figure $limit $verdict]
  if {$note ne ""} {
    append line " ($note)"
  }
  puts $line
}

proc unmeasured {name limit reason} {
  result $name "-" $limit FAIL $reason
}

proc percent {value} {
  format "%.1f%%" $value
}

# Load the database with its constraints
puts "targets: $level from $database"
set loaded 0
if {![file exists $database]} {
  set load_error "no database $database"
} elseif {[catch {
  set flow_dir [file dirname [info script]]/../flow
  if {$level eq "ibc_top"} {
    source $flow_dir/top/libraries.tcl
    read_db $database
    read_constraints $::env(SDC)
    source $platform/setRC.tcl
  } else {
    source $flow_dir/common/load.tcl
  }
} load_error]} {
  set load_error "the database did not load: [lindex [split $load_error \n] 0]"
} else {
  set loaded 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

# Sort the instances by kind
if {$loaded} {
  set logic_count 0
  set slvt_count 0
  set logic_area 0.0
  set hold_area 0.0
  set hold_count 0
  set macro_area 0.0
  set tap_area 0.0
  set tree_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP)} $master_name]} continue
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr slvt_count
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr tree_buffers
      }
    }
  }
  puts "targets: $logic_count logic cells, $hold_count hold buffers, $tree_buffers clock tree buffers"
}

# Measure the SLVT share of instances
set name "SLVT share"
if {!$loaded} {
  unmeasured $name "32%" $load_error
} elseif {$logic_count == 0} {
  unmeasured $name "32%" "no logic cells"
} else {
  set share [expr {100.0 * $slvt_count / $logic_count}]
  result $name [percent $share] "32%" [expr {$share <= 32.0 ? "PASS" : "FAIL"}] "$slvt_count of $logic_count"
}

# Measure the hold buffer area
# Hold repair runs with the clock tree, so before the tree there is nothing to judge.
set name "hold buffer area"
if {!$loaded} {
  unmeasured $name "< 8%" $load_error
} elseif {$tree_buffers == 0} {
  unmeasured $name "< 8%" "no clock tree, hold not repaired yet"
} else {
  set share [expr {100.0 * $hold_area / $logic_area}]
  result $name [percent $share] "< 8%" [expr {$share < 8.0 ? "PASS" : "FAIL"}] \
    [format "%.1f of %.1f um2" $hold_area $logic_area]
}

# Measure the partition's utilization
if {$level eq "ibc_bank"} {
  set name "utilization"
  if {!$loaded} {
    unmeasured $name "54%" $load_error
  } else {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set share [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
    result $name [percent $share] "54%" [expr {abs($share - 54.0) <= 1.0 ? "PASS" : "FAIL"}] \
      [format "%.1f of %.1f um2" [expr {$logic_area + $tap_area + $macro_area}] $core_area]
  }
}

# Measure the top's channel widths
if {$level eq "ibc_top"} {
  set name "widest channel"
  if {!$loaded} {
    unmeasured $name "12 um" $load_error
  } else {
    set die [$block getDieArea]
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $partitions] != 8} {
      unmeasured $name "12 um" "[llength $partitions] partitions placed, 8 expected"
    } else {
      # Take the gaps along each row, and from each partition to its outer die edge
      set gaps {}
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      foreach north {1 0} {
        set row {}
        foreach box $partitions {
          lassign $box x0 y0 x1 y1
          if {($y0 + $y1) / 2 > $middle == $north} {
            lappend row $box
          }
        }
        set row [lsort -integer -index 0 $row]
        lappend gaps [expr {[lindex $row 0 0] - [$die xMin]}]
        lappend gaps [expr {[$die xMax] - [lindex $row end 2]}]
        for {set index 1} {$index < [llength $row]} {incr index} {
          lappend gaps [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 2]}]
        }
        foreach box $row {
          lappend gaps [expr {$north ? [$die yMax] - [lindex $box 3] : [lindex $box 1] - [$die yMin]}]
        }
      }
      set widest [expr {[tcl::mathfunc::max {*}$gaps] / double($dbu)}]
      result $name [format "%.2f um" $widest] "12 um" [expr {$widest <= 12.0 ? "PASS" : "FAIL"}] \
        "[llength $gaps] gaps"
    }
  }
}

# Measure the core clock skew
# Late arrivals at every edge-triggered sink of clk are compared, so that the derate does not count as
# skew. A partition's own sinks come in through the insertion delays written by its own run.
set name "core skew"
set clock_file $::env(TARGETS_CLOCK_FILE)
if {!$loaded} {
  unmeasured $name "100 ps" $load_error
} elseif {$tree_buffers == 0} {
  unmeasured $name "100 ps" "no clock tree"
} elseif {$level eq "ibc_top" && ![file exists $clock_file]} {
  unmeasured $name "100 ps" "no partition insertion delays in $clock_file"
} else {
  set_propagated_clock [all_clocks]
  if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
    read_spef $::env(TARGETS_SPEF)
    set wires "extracted wires"
  } else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
  }
  if {$level eq "ibc_top"} {
    set file [open $clock_file]
    lassign [read $file] partition_early partition_late
    close $file
  }
  set early 1e9
  set late -1e9
  set sinks 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    incr sinks
    set low $arrival
    set high $arrival
    if {$level eq "ibc_top"} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set low [expr {$arrival + $partition_early}]
        set high [expr {$arrival + $partition_late}]
      }
    }
    if {$low < $early} {
      set early $low
      set early_pin [get_full_name $pin]
    }
    if {$high > $late} {
      set late $high
      set late_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0} {
    unmeasured $name "100 ps" "no timed sinks on clk"
  } else {
    set skew [expr {$late - $early}]
    result $name [format "%.1f ps" $skew] "100 ps" [expr {$skew <= 100.0 ? "PASS" : "FAIL"}] \
      [format "%d sinks, %s, %.1f ps at %s, %.1f ps at %s" $sinks $wires $early $early_pin $late $late_pin]
    if {$level eq "ibc_bank"} {
      file mkdir [file dirname $clock_file]
      set file [open $clock_file w]
      puts $file [format "%.2f %.2f" $early $late]
      close $file
      puts "targets: insertion delays written to $clock_file"
    }
  }
}

# Read the BIST length from the bench log
if {$level eq "ibc_top"} {
  set name "BIST cycles"
  set log $::env(TARGETS_BENCH_LOG)
  if {![file exists $log]} {
    unmeasured $name "< 10000" "no bench log $log"
  } else {
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^FIGURE mbist_cycles (\d+)} $text -> cycles]} {
      unmeasured $name "< 10000" "no mbist_cycles figure in $log"
    } elseif {![regexp -line {^BENCH PASS$} $text]} {
      unmeasured $name "< 10000" "the bench run in $log did not pass"
    } else {
      result $name $cycles "< 10000" [expr {$cycles < 10000 ? "PASS" : "FAIL"}]
    }
  }
}

# Print the summary
set failed [llength [lsearch -all -index 3 $results FAIL]]
puts "targets: $level, [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed > 0} {
  exit 1
}
