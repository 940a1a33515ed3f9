#!/usr/bin/env tclsh
# Scan chain description

if {[llength $argv] != 3} {
  puts stderr "usage: scan_chains.tcl NETLIST TOP OUTPUT"
  exit 2
}
lassign $argv netlist top output

# Read the netlist as statements
set file [open $netlist]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

# Strip the space that ends an escaped name
proc plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Index every instance by its pins, and every net by its loads
# An assign counts as a buffer from its right side to its left side.
set cells {}
set loads {}
set in_top 0
set assigns 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^module\s+(\S+)} $statement -> name]} {
    set in_top [expr {$name eq $top}]
    regsub {^module[^;]*?\)\s*} $statement {} statement
  }
  if {!$in_top || $statement eq ""} continue
  if {[regexp {^endmodule} $statement]} {
    set in_top 0
    continue
  }
  if {[regexp {^(input|output|inout|wire|reg|supply0|supply1)\s} $statement]} continue
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    set name "assign_[incr assigns]"
    dict set cells $name [dict create master ASSIGN pins [dict create A [plain $right] Y [plain $left]]]
    dict lappend loads [plain $right] [list $name A]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
  set name [plain $name]
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)} $body] {
    set net [plain $net]
    if {$net eq ""} continue
    dict set pins $pin $net
    if {$pin ni {Y Q QN GCLK L H}} {
      dict lappend loads $net [list $name $pin]
    }
  }
  dict set cells $name [dict create master $master pins $pins]
}

# Kinds of cells on a scan path: [list input output inverts]
proc pass_through {master} {
  switch -regexp -- $master {
    {^ASSIGN$} { return {A Y 0} }
    {^(BUF|HB)} { return {A Y 0} }
    {^INV} { return {A Y 1} }
    {^D[HL]L} { return {D Q 0} }
  }
  return {}
}

# Find where a net's scan data goes next
# Search through buffers, inverters and latches for the scan input of a flop
# or the chain's own scan output. A functional load ends its own branch.
proc next_hop {net out_port} {
  set found {}
  set queue [list [list $net 0 {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity through
    if {$net eq $out_port} {
      lappend found [list port $out_port $parity $through]
      continue
    }
    if {![dict exists $::loads $net]} continue
    foreach load [dict get $::loads $net] {
      lassign $load name pin
      set master [dict get $::cells $name master]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $name $parity $through]
        continue
      }
      set pass [pass_through $master]
      if {![llength $pass]} continue
      lassign $pass input output inverts
      if {$pin ne $input || [llength $through] > 16} continue
      set pins [dict get $::cells $name pins]
      if {![dict exists $pins $output]} continue
      lappend queue [list [dict get $pins $output] [expr {$parity ^ $inverts}] [concat $through [list $name]]]
    }
  }
  return $found
}

# Take the chain count from the scan input port
set faults {}
if {![regexp {input\s*\[(\d+):0\]\s*scan_in\s*;} $text -> high]} {
  puts stderr "scan_chains: $top has no scan_in bus"
  exit 1
}

# Trace each chain from its scan input
set chains {}
set seen {}
for {set chain 0} {$chain <= $high} {incr chain} {
  set out_port "scan_out\[$chain\]"
  set net "scan_in\[$chain\]"
  set parity 0
  set flops {}
  set latches {}
  while 1 {
    set hops [next_hop $net $out_port]
    if {[llength $hops] != 1} {
      set where [expr {[llength $flops] ? "after [lindex $flops end 1]" : "at scan_in\[$chain\]"}]
      lappend faults "chain $chain breaks $where: [llength $hops] ways on"
      break
    }
    lassign [lindex $hops 0] kind name hop_parity through
    set parity [expr {$parity ^ $hop_parity}]
    foreach cell $through {
      if {[regexp {^D[HL]L} [dict get $cells $cell master]]} {
        lappend latches [list [llength $flops] $cell]
      }
    }
    if {$kind eq "port"} break
    if {[dict exists $seen $name]} {
      lappend faults "$name is in chain [dict get $seen $name] and in chain $chain"
      break
    }
    dict set seen $name $chain
    lappend flops [list $parity $name]
    set net [dict get $cells $name pins QN]
    set parity [expr {!$parity}]
  }
  lappend chains [dict create flops $flops latches $latches parity $parity]
  puts "scan_chains: chain $chain, [llength $flops] flops, [llength $latches] lockup latches"
}

# Check that every scan flop is on exactly one chain
set scan_flops 0
dict for {name cell} $cells {
  if {![string match SDF* [dict get $cell master]]} continue
  incr scan_flops
  if {![dict exists $seen $name]} {
    lappend faults "$name is on no chain"
  }
}
if {![llength $chains]} {
  lappend faults "no scan_in ports"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts stderr "scan_chains: $fault"
  }
  puts stderr "scan_chains: [llength $faults] faults, no description written"
  exit 1
}

# Write the description
set file [open $output w]
puts $file "# Scan chains of $top"
puts $file "# Generated by scripts/scan_chains.tcl from [file tail $netlist]. Do not edit."
puts $file "#"
puts $file "# Position 1 is the flop next to scan_in. A flop's inverted column is 1 where it"
puts $file "# stores the complement of the bit that was driven on scan_in, because every scan"
puts $file "# flop passes its data on from QN. Lockup latches add no shift cycle."
puts $file "# Chain lines give: chain, scan input, scan output, length, and whether scan_out"
puts $file "# shows the complement of the bit that was driven on scan_in."
puts $file ""
puts $file "chains [llength $chains]"
set index 0
foreach chain $chains {
  set flops [dict get $chain flops]
  puts $file ""
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $flops] [dict get $chain parity]"
  foreach latch [dict get $chain latches] {
    lassign $latch after name
    puts $file "lockup $name after $after"
  }
  set position 0
  foreach flop $flops {
    lassign $flop inverted name
    puts $file "[incr position] $inverted $name"
  }
  incr index
}
close $file
puts "scan_chains: $scan_flops scan flops in [llength $chains] chains, written to $output"
