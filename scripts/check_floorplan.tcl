# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
if {$level ni {ibc_top ibc_bank}} {
  puts "check: unknown level $level"
  exit 2
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "ibc_top"} {
  read_lef $::env(BANK_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Read the flow's settings, which the top must have
if {$level eq "ibc_top" || [info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# Take the chain counts from the RTL package
set package [open [file join [file dirname [info script]] .. rtl ibc_pkg.sv]]
set text [read $package]
close $package
if {![regexp {BANK_CHAINS\s*=\s*(\d+)} $text -> bank_chains] ||
    ![regexp {TOP_CHAINS\s*=\s*(\d+)} $text -> top_chains]} {
  puts "check: no chain counts in ibc_pkg"
  exit 2
}

# Record each result and carry on, so that one run lists every fault
set passed 0
set failed 0
proc check {name body} {
  global passed failed
  if {[catch {uplevel 1 $body} detail]} {
    puts "check: FAIL $name: $detail"
    incr failed
  } else {
    puts "check: pass $name: $detail"
    incr passed
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Sort the instances
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend flops $inst
    }
  }
}

# Find the core
# A DEF keeps no core box, so the rows and the macros are taken together.
set core [box_um [[lindex [$block getRows] 0] getBBox]]
foreach item [concat [$block getRows] $macros] {
  lassign [box_um [$item getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set core [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
}

# Check utilization
check utilization {
  lassign $core x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cell_area 0.0
  set std_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE CORE_WELLTAP}} {
      set std_area [expr {$std_area + $area}]
      set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isBlock]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
  }
  set core_pct [expr {100.0 * $cell_area / $core_area}]
  set row_pct [expr {100.0 * $std_area / $row_area}]
  if {$level eq "ibc_bank"} {
    # The partition is sized for 54%, and may fall short only where the
    # SRAMs fix the core's height.
    set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / $dbu}]
    set least_height [expr {ceil($sram_height / 0.27 - 1e-6) * 0.27}]
    set core_height [expr {$y1 - $y0}]
    if {$core_pct > 55.0} {
      error [format "%.1f%% of the core, over 54%%" $core_pct]
    }
    if {$core_pct < 53.0 && $core_height > $least_height + 0.01} {
      error [format "%.1f%% of the core, which is %.2f um tall where the SRAMs need %.2f" \
        $core_pct $core_height $least_height]
    }
  } elseif {$row_pct > 100.0 * $place_density} {
    error [format "rows %.1f%% full, over the placement density %.2f" $row_pct $place_density]
  }
  format "%.1f%% of the core, rows %.1f%% full" $core_pct $row_pct
}

# Check macro orientation and arrangement
if {$level eq "ibc_top"} {
  check partitions {
    if {[llength $macros] != 8} {
      error "[llength $macros] partitions, not 8"
    }
    set faults {}
    foreach inst $macros {
      set name [$inst getName]
      if {![regexp {^u_bank(\d)$} $name -> index]} {
        lappend faults "$name is no bank"
        continue
      }
      set orient [$inst getOrient]
      set north [expr {$index < 4}]
      if {$north && $orient ne "R0" || !$north && $orient ne "MX"} {
        lappend faults "$name is $orient"
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
      if {abs($ratio - 2.0) > 0.1} {
        lappend faults [format "%s is %.2f:1" $name $ratio]
      }
      if {$north && $y1 < $die_height / 2 || !$north && $y0 > $die_height / 2} {
        lappend faults "$name is in the wrong row"
      }
      dict set column $index $x0
    }
    foreach index {0 1 2 3} {
      if {[dict exists $column $index] && [dict exists $column [expr {$index + 4}]] &&
          [dict get $column $index] != [dict get $column [expr {$index + 4}]]} {
        lappend faults "u_bank$index and u_bank[expr {$index + 4}] share no column"
      }
    }
    if {[llength $faults] > 0} {
      error [join $faults ", "]
    }
    format "two rows of four, north R0, south MX"
  }

  check channels {
    set widest 0.0
    set faults {}
    foreach row {{0 1 2 3} {4 5 6 7}} {
      set edges {}
      foreach index $row {
        lassign [box_um [[$block findInst u_bank$index] getBBox]] x0 y0 x1 y1
        lappend edges [list $x0 $x1 $y0 $y1]
      }
      set edges [lsort -real -index 0 $edges]
      set gaps [list [lindex $edges 0 0] [expr {$die_width - [lindex $edges end 1]}]]
      for {set i 1} {$i < 4} {incr i} {
        lappend gaps [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
      }
      foreach edge $edges {
        lassign $edge x0 x1 y0 y1
        lappend gaps [expr {$row eq {0 1 2 3} ? $die_height - $y1 : $y0}]
      }
      foreach gap $gaps {
        if {$gap > 12.0} {
          lappend faults [format "%.2f um" $gap]
        }
        set widest [expr {max($widest, $gap)}]
      }
    }
    if {[llength $faults] > 0} {
      error "channels over 12 um: [join $faults {, }]"
    }
    format "widest %.2f um" $widest
  }
} else {
  check srams {
    if {[llength $macros] != 2} {
      error "[llength $macros] SRAMs, not 2"
    }
    set faults {}
    foreach inst $macros {
      set orient [$inst getOrient]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set west [expr {$x0 - [lindex $core 0] < 1.0}]
      set east [expr {[lindex $core 2] - $x1 < 1.0}]
      if {$west && $orient ne "MY" || $east && $orient ne "R0" || !$west && !$east} {
        lappend faults "[$inst getName] is $orient at x = $x0"
      }
    }
    if {[llength $faults] > 0} {
      error [join $faults ", "]
    }
    format "unrotated at the short ends, pins facing the logic"
  }

  check outline {
    set ratio [expr {$die_width / $die_height}]
    if {abs($ratio - 2.0) > 0.05} {
      error [format "%.3f:1" $ratio]
    }
    format "%.2f x %.2f um" $die_width $die_height
  }
}

# Check keep-outs
check keepouts {
  set keepout [expr {[info exists bank_keepout] ? $bank_keepout : 0.0}]
  set blocked {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] \
      [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
  }
  set faults {}
  foreach inst $cells {
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] unplaced"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 - 1e-3 && $x1 > $bx0 + 1e-3 && $y0 < $by1 - 1e-3 && $y1 > $by0 + 1e-3} {
        lappend faults [$inst getName]
        break
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] cells in a keep-out, first [lindex $faults 0]"
  }
  format "%d cells clear of %.2f um around %d macros" [llength $cells] $keepout [llength $macros]
}

# Check pin sides and layers
check pins {
  set faults {}
  set spine_low 0.0
  set spine_high $die_height
  if {$level eq "ibc_top"} {
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {[regexp {^u_bank[4-7]$} [$inst getName]]} {
        set spine_low [expr {max($spine_low, $y1)}]
      } else {
        set spine_high [expr {min($spine_high, $y0)}]
      }
    }
  }
  set count 0
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend faults "$name has no pin"
      continue
    }
    incr count
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [$box getTechLayer]
      lassign [box_um $box] x0 y0 x1 y1
    }
    if {$x0 <= 0.0} {
      set side west
    } elseif {$x1 >= $die_width} {
      set side east
    } elseif {$y0 <= 0.0} {
      set side south
    } else {
      set side north
    }
    if {$level eq "ibc_bank"} {
      set wanted south
      set layers {M5}
    } elseif {[string match req_* $name] || [string match wr_* $name]} {
      set wanted west
      set layers {M4 M6}
    } elseif {[string match smp_* $name]} {
      set wanted east
      set layers {M4 M6}
    } else {
      set wanted south
      set layers {M7}
    }
    if {$side ne $wanted} {
      lappend faults "$name on the $side edge"
    }
    if {[$layer getName] ni $layers} {
      lappend faults "$name on [$layer getName]"
    }
    if {$side in {west east} && ($y0 < $spine_low || $y1 > $spine_high)} {
      lappend outside "$name outside the spine"
    }
    if {$level eq "ibc_top" && $name eq "clk" && abs(($x0 + $x1) / 2 - $die_width / 2) > 0.05 * $die_width} {
      lappend faults "clk is not in the middle of the south edge"
    }
  }
  set faults [concat $faults $outside]
  if {[llength $faults] > 0} {
    error "[llength $faults] faults: [join [lrange $faults 0 9] {, }]"
  }
  format "%d signal pins on their edges" $count
}

# Check routing layers
check layers {
  set faults {}
  set signal_top [expr {$level eq "ibc_top" ? "M7" : "M6"}]
  if {[info exists max_signal_layer] && $max_signal_layer ne $signal_top} {
    lappend faults "flow routes signals up to $max_signal_layer"
  }
  if {$level eq "ibc_top"} {
    if {[info exists power_layers] && $power_layers ne {M8 M9}} {
      lappend faults "mesh on $power_layers"
    }
    if {[info exists bank_top_layer] && $bank_top_layer ne "M6"} {
      lappend faults "partitions route up to $bank_top_layer"
    }
  }
  set limit [layer_number $signal_top]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  set mesh {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set mesh [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set supply_top [expr {$level eq "ibc_top" ? "M9" : "M6"}]
  if {![dict exists $mesh $supply_top]} {
    lappend faults "no supply strap on $supply_top"
  }
  foreach layer [dict keys $mesh] {
    if {[layer_number $layer] > [layer_number $supply_top]} {
      lappend faults "supply strap on $layer"
    }
  }
  if {[llength $faults] > 0} {
    error [join [lrange $faults 0 9] ", "]
  }
  format "signals up to %s, supply straps on %s" $signal_top [lsort [dict keys $mesh]]
}

# Check scan flops and chains
check scan {
  set faults {}
  set chains [expr {$level eq "ibc_top" ? $top_chains : $bank_chains}]
  set chain_limit 900
  set spread_limit 5
  if {[info exists max_chain_length] && $max_chain_length > $chain_limit} {
    lappend faults "flow allows chains of $max_chain_length"
  }
  if {[info exists chain_spread_pct] && $chain_spread_pct > $spread_limit} {
    lappend faults "flow allows chains $chain_spread_pct% apart"
  }
  set scan 0
  foreach inst $flops {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      incr scan
    } elseif {!($level eq "ibc_top" && [regexp {^DFFASRHQN} $master] && [regexp {^u_tap[./]} [$inst getName]])} {
      lappend faults "[$inst getName] is no scan flop"
    }
  }
  set longest [expr {int(ceil(double($scan) / $chains))}]
  if {$longest > $chain_limit} {
    lappend faults "$scan scan flops need chains of $longest"
  }

  # Trace stitched chains from each scan input
  # From each net the search goes through buffers and lockup latches to the
  # next scan input, because a flop output also feeds functional logic and
  # repair buffers.
  proc next_scan_flop {net} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net latched
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list $inst $latched]
        }
        if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend queue [list [[$inst findITerm Y] getNet] $latched]
        } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
          lappend queue [list [[$inst findITerm Q] getNet] 1]
        }
      }
      if {[llength $queue] > 64} break
    }
    return {NULL 0}
  }

  # Find the root of a clock net through buffers and inverters
  proc clock_root {net} {
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return [expr {$driver eq "NULL" ? [$net getName] : [$driver getName]}]
      }
      set net [[$driver findITerm A] getNet]
    }
    return NULL
  }

  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
      continue
    }
    set length 0
    set seen {}
    set last NULL
    lassign [next_scan_flop [$bterm getNet]] flop latched
    while {$flop ne "NULL" && ![dict exists $seen [$flop getName]]} {
      dict set seen [$flop getName] 1
      incr length
      if {$last ne "NULL" && !$latched} {
        set from [clock_root [[$last findITerm CLK] getNet]]
        set to [clock_root [[$flop findITerm CLK] getNet]]
        if {$from ne $to} {
          lappend faults "[$bterm getName] passes from $from to $to without a lockup latch"
        }
      }
      set last $flop
      lassign [next_scan_flop [[$flop findITerm QN] getNet]] flop latched
    }
    if {$length > 0} {
      lappend lengths $length
    }
    if {$last ne "NULL" && [regexp {(metastable|stages)\[0\]} [$last getName]]} {
      lappend faults "[$bterm getName] ends on the synchronizer stage [$last getName]"
    }
  }
  if {[llength $lengths] > 0} {
    set high [tcl::mathfunc::max {*}$lengths]
    set low [tcl::mathfunc::min {*}$lengths]
    if {$high > $chain_limit} {
      lappend faults "a chain of $high flops"
    }
    if {$high > $low * (1.0 + $spread_limit / 100.0)} {
      lappend faults "chains from $low to $high flops"
    }
  }
  if {[llength $faults] > 0} {
    error [join [lrange $faults 0 9] ", "]
  }
  if {[llength $lengths] > 0} {
    format "%d scan flops in %d chains of %d to %d" $scan [llength $lengths] $low $high
  } else {
    format "%d scan flops, at most %d a chain over %d chains (not stitched yet)" $scan $longest $chains
  }
}

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
