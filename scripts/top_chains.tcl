#!/usr/bin/env tclsh
# Top-level scan chain description

if {[llength $argv] != 5} {
  puts stderr "usage: top_chains.tcl NETLIST TOP PARTITION PARTITION_CHAINS OUTPUT"
  exit 2
}
lassign $argv netlist top partition partition_chains output

# Read the partition's description
# Each chain keeps its length, its parity, its lockup latches and its flops.
set file [open $partition_chains]
set partition_lines [split [read $file] \n]
close $file
set inner {}
set current -1
foreach line $partition_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^chain\s+(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+([01])$} $line -> current length parity]} {
    dict set inner $current [dict create length $length parity $parity flops {} latches {}]
  } elseif {[regexp {^lockup\s+(\S+)\s+after\s+(\d+)$} $line -> name after]} {
    dict with inner $current {
      lappend latches [list $after $name]
    }
  } elseif {[regexp {^\d+\s+([01])\s+(\S+)$} $line -> inverted name]} {
    dict with inner $current {
      lappend flops [list $inverted $name]
    }
  }
}
if {![dict size $inner]} {
  puts stderr "top_chains: $partition_chains describes no chain"
  exit 1
}
dict for {index chain} $inner {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    puts stderr "top_chains: $partition_chains gives chain $index [dict get $chain length] flops and lists [llength [dict get $chain flops]]"
    exit 1
  }
}
puts "top_chains: $partition has [dict size $inner] chains in [file tail $partition_chains]"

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
# A bus on a partition pin is split into bits, the first net being the highest bit.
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
  foreach {- pin bus} [regexp -all -inline {\.(\w+)\s*\(\s*\{([^\}]*)\}\s*\)} $body] {
    set nets [lmap net [split $bus ,] {plain $net}]
    set bit [llength $nets]
    foreach net $nets {
      dict set pins "$pin\[[incr bit -1]\]" $net
    }
  }
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s\{]*)\s*\)} $body] {
    set net [plain $net]
    if {$net ne ""} {
      dict set pins $pin $net
    }
  }
  dict for {pin net} $pins {
    if {$pin ni {Y Q QN GCLK L H}} {
      dict lappend loads $net [list $name $pin]
    }
  }
  dict set cells $name [dict create master $master pins $pins]
}
set partitions {}
dict for {name cell} $cells {
  if {[dict get $cell master] eq $partition} {
    lappend partitions $name
  }
}
set partitions [lsort -dictionary $partitions]
puts "top_chains: [dict size $cells] cells in $top, partitions [join $partitions {, }]"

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
# Search through buffers, inverters and latches for the scan input of a flop,
# the scan input of a partition or the chain's own scan output. A functional
# load ends its own branch.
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
      if {$master eq $::partition && [regexp {^scan_in\[(\d+)\]$} $pin -> inner_chain]} {
        lappend found [list partition [list $name $inner_chain] $parity $through]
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
if {![regexp {input\s*\[(\d+):0\]\s*scan_in\s*;} $text -> high]} {
  puts stderr "top_chains: $top has no scan_in bus"
  exit 1
}

# Trace each chain from its scan input
# A partition's chain is taken whole from its description, with its flops
# and latches under the instance name, and the trace goes on from the
# partition's matching scan output.
set faults {}
set chains {}
set seen {}
set used {}
for {set chain 0} {$chain <= $high} {incr chain} {
  set out_port "scan_out\[$chain\]"
  set net "scan_in\[$chain\]"
  set parity 0
  set flops {}
  set latches {}
  set through_partitions {}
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

    # Take a partition's chain whole
    if {$kind eq "partition"} {
      lassign $name instance inner_chain
      if {![dict exists $inner $inner_chain]} {
        lappend faults "chain $chain enters $instance at scan_in\[$inner_chain\], which the description lacks"
        break
      }
      if {[dict exists $used $instance/$inner_chain]} {
        lappend faults "$instance chain $inner_chain is in chain [dict get $used $instance/$inner_chain] and in chain $chain"
        break
      }
      dict set used $instance/$inner_chain $chain
      set offset [llength $flops]
      foreach latch [dict get $inner $inner_chain latches] {
        lassign $latch after latch_name
        lappend latches [list [expr {$offset + $after}] $instance/$latch_name]
      }
      foreach flop [dict get $inner $inner_chain flops] {
        lassign $flop inverted flop_name
        lappend flops [list [expr {$parity ^ $inverted}] $instance/$flop_name]
      }
      set parity [expr {$parity ^ [dict get $inner $inner_chain parity]}]
      lappend through_partitions "$instance chain $inner_chain"
      set net [dict get $cells $instance pins "scan_out\[$inner_chain\]"]
      continue
    }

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
  set via [expr {[llength $through_partitions] ? ", through [join $through_partitions {, }]" : ""}]
  puts "top_chains: chain $chain, [llength $flops] flops, [llength $latches] lockup latches$via"
}

# Check that every scan flop and every partition chain is on exactly one chain
set scan_flops 0
dict for {name cell} $cells {
  if {![string match SDF* [dict get $cell master]]} continue
  incr scan_flops
  if {![dict exists $seen $name]} {
    lappend faults "$name is on no chain"
  }
}
foreach instance $partitions {
  foreach inner_chain [dict keys $inner] {
    if {![dict exists $used $instance/$inner_chain]} {
      lappend faults "$instance chain $inner_chain is on no chain of $top"
    }
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts stderr "top_chains: $fault"
  }
  puts stderr "top_chains: [llength $faults] faults, no description written"
  exit 1
}

# Write the description
set file [open $output w]
puts $file "# Scan chains of $top"
puts $file "# Generated by scripts/top_chains.tcl from [file tail $netlist] and [file tail $partition_chains]. Do not edit."
puts $file "#"
puts $file "# Position 1 is the flop next to scan_in. A flop's inverted column is 1 where it"
puts $file "# stores the complement of the bit that was driven on scan_in, because every scan"
puts $file "# flop passes its data on from QN. Flops and latches inside a partition are named"
puts $file "# INSTANCE/NAME. Lockup latches add no shift cycle."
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
set total [tcl::mathop::+ {*}[lmap chain $chains {llength [dict get $chain flops]}]]
puts "top_chains: $scan_flops scan flops of $top and [expr {$total - $scan_flops}] of its partitions in [llength $chains] chains, written to $output"
