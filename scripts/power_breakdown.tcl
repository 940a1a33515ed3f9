# Power by group and unit

# Sourced by idle_power.tcl once the window's activity is read. Every leaf
# instance is put in one group (clock network, registers, combinational,
# hold buffers, SRAM macros) and one unit. At the top, a unit is the module
# instance that the name begins with, or a partition copy. Inside a partition
# the netlist is flat, so a register is placed by its name and the logic that
# synthesis named for itself is counted as one unit.

set out_dir $::env(POWER_BREAKDOWN)
file mkdir $out_dir

proc power_group {name master} {
  if {$master eq "fakeram_256x128"} {
    return macros
  }
  if {[regexp {^hold[0-9]} $name]} {
    return hold_buffers
  }
  if {[regexp {^(clkbuf|clkload|clock_)|_clock_buffer$|(^|\.)u_(icg|clock_gate|entry_gate)} $name]
      || [string match ICG* $master]} {
    return clock_network
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return registers
  }
  return combinational
}

# Name a partition's unit from the register or cell name
proc bank_unit {name} {
  foreach {pattern unit} {
    {^u_sram_}                          sram
    {^(entry_|g_entry|head|tail)}      write_buffer
    {^(wb_|superseded)}                 write_port
    {^(cmd_|read_q)}                    command_port
    {^(match|hit_q|x_offset|y_offset)}  forwarding
    {^tile_q}                           output_register
    {^(bist_|check_q|expect_q|clear|group_fail|fail_q)} bist_collar
    {^(rst|wake_q|busy_q|credit_q|u_clock_gate)} control
    {^scan_}                            scan
    {^(clkbuf|clkload)}                 clock_tree
    {^hold[0-9]}                        hold_buffers
    {^(rebuffer|split|place)}           repair_buffers
    {^(input|output)[0-9]}              port_buffers
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return logic
}

proc top_unit {name} {
  if {[regexp {^(u_bank[0-9]+)/(.*)$} $name -> bank rest]} {
    return [list $bank [bank_unit [string map {\\ {}} $rest]]]
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return [list top $unit]
  }
  return [list top [bank_unit $name]]
}

# Sum each instance's power
set scene [sta::cmd_scene]
set sums [dict create]
set counts [dict create]
set details [open $out_dir/instances.tsv w]
puts $details "level\tunit\tgroup\tinstance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$total == 0.0 && $leakage == 0.0} continue
  lassign [top_unit $name] level unit
  set level [expr {$level eq "top" ? "ibc_top" : "ibc_bank"}]
  set leaf [expr {$level eq "ibc_bank" ? [lindex [split $name /] end] : $name}]
  set group [power_group $leaf $master]
  puts $details [format "%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" $level $unit $group $name $master \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
  foreach key [list [list $level group $group] [list $level unit $unit] [list $level pair "$unit $group"]] {
    dict incr counts $key
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + 1e3 * $total}]
  }
}
close $details

# Write the sums, largest first
# Partition figures are summed over the eight copies and also given for one copy.
set file [open $out_dir/summary.txt w]
foreach level {ibc_top ibc_bank} {
  foreach kind {group unit pair} {
    set rows {}
    dict for {key value} $sums {
      lassign $key key_level key_kind label
      if {$key_level eq $level && $key_kind eq $kind} {
        lappend rows [list $label $value [dict get $counts $key]]
      }
    }
    set level_total 0.0
    foreach row $rows {
      set level_total [expr {$level_total + [lindex $row 1]}]
    }
    foreach row [lsort -real -decreasing -index 1 $rows] {
      lassign $row label value count
      set line [format "power-breakdown: %-8s %-5s %-34s %7d cells %9.3f mW %6.2f%%" $level $kind $label $count $value \
        [expr {100.0 * $value / $level_total}]]
      if {$level eq "ibc_bank"} {
        append line [format ", %.3f mW a copy" [expr {$value / 8.0}]]
      }
      puts $line
      puts $file $line
    }
  }
}
close $file
puts "power-breakdown: wrote $out_dir/summary.txt and $out_dir/instances.tsv"
