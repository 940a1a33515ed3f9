# ibc_bank scan chains

source [file dirname [info script]]/../common/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Count the chains from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
    error "stitch: scan_in\[$chains\] has no scan_out\[$chains\]"
  }
  incr chains
}
if {$chains == 0} {
  error "stitch: no scan_in ports"
}

# Find the root of a clock net through buffers and inverters
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Collect the scan flops with their clock roots
set flops {}
set root_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "stitch: [$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
  dict set root_of $inst [clock_root $clock_net]
}
set count [llength $flops]
set longest [expr {($count + $chains - 1) / $chains}]
puts "stitch: $count scan flops in $chains chains of at most $longest"
if {$longest > 900} {
  error "stitch: chains of $longest flops are over the limit of 900"
}

# Cut the core into one stripe a chain, west to east, with equal flop counts
# Each chain runs north through the west half of its stripe and back south
# through the east half, so that both ends lie near the scan pins on the south edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {members direction} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $::row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set by_x [lsort -integer -index 1 $flops]
set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set stripe [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $stripe $half end] -1]]

  # Group flops by clock root, ungated flops first
  # A chain then changes clock root at most once per root, and each change gets one lockup latch.
  set roots [lsort -unique [lmap inst $order {dict get $root_of $inst}]]
  set roots [lsort -command {apply {{a b} {
    expr {[string equal $a clk] ? -1 : ([string equal $b clk] ? 1 : [string compare $a $b])}
  }}} $roots]
  set grouped {}
  foreach root $roots {
    foreach inst $order {
      if {[dict get $root_of $inst] eq $root} {
        lappend grouped $inst
      }
    }
  }

  # Keep a synchronizer's first stage off the end of the chain
  # Its output would reach scan_out directly and carry metastability out of the partition.
  set last [lindex $grouped end]
  if {[regexp {(^|\.)(metastable|stages\\?\[0\\?\])} [$last getName]]} {
    set grouped [linsert [lrange $grouped 0 end-1] end-1 $last]
  }
  lappend orders $grouped
}

# Build a cell at a location
proc new_cell {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Stitch each chain
# Every SDFH cell has only QN, so each flop passes its scan data on inverted.
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]

  # Buffer the scan input
  set first [lindex $order 0]
  set in_buffer [new_cell BUFx2_ASAP7_75t_L scan_in_buffer_$chain [$first getLocation]]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set data [new_net scan_in_data_$chain]
  [$in_buffer findITerm Y] connect $data

  set previous_root ""
  set previous NULL
  foreach inst $order {
    set root [dict get $root_of $inst]

    # Put a lockup latch where the clock root changes
    # The latch is open while the launching clock is low, so the captured
    # value changes half a cycle after the launching edge.
    if {$previous ne "NULL" && $root ne $previous_root} {
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$lockups [$previous getLocation]]
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set data [new_net scan_lockup_data_$lockups]
      [$latch findITerm Q] connect $data
      set_dont_touch [get_cells [$latch getName]]
      incr lockups
    }

    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $data
    set data [[$inst findITerm QN] getNet]
    set previous $inst
    set previous_root $root
  }

  # Drive the scan output from the last flop
  # The port's tie cell from synthesis is removed first.
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set out_buffer [new_cell BUFx2_ASAP7_75t_L scan_out_buffer_$chain [$previous getLocation]]
  [$out_buffer findITerm A] connect $data
  [$out_buffer findITerm Y] connect $out_net
  puts "stitch: chain $chain from [$in_term getName] to [$out_term getName], [llength $order] flops"
}
puts "stitch: $lockups lockup latches"

# Join the new cells' supply pins and legalize them
global_connect
detailed_placement
check_placement

# Buffer the long scan wires and the scan enable
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set enable_loads 0
foreach iterm [[$block findNet scan_en] getITerms] {
  incr enable_loads
}
puts "stitch: scan_en drives $enable_loads pins at the port"

# Save
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
