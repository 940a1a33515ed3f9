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

# Index every instance by its pins, every net by its loads and its driver
# An assign counts as a buffer from its right side to its left side.
set cells {}
set loads {}
set drivers {}
set inputs {}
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
  if {[regexp {^input\s+(\[\d+:\d+\])?\s*(\S+)$} $statement -> range name]} {
    dict set inputs $name $range
    continue
  }
  if {[regexp {^(input|output|inout|wire|reg|supply0|supply1)\s} $statement]} continue
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    set name "assign_[incr assigns]"
    dict set cells $name [dict create master ASSIGN pins [dict create A [plain $right] Y [plain $left]]]
    dict lappend loads [plain $right] [list $name A]
    dict set drivers [plain $left] [list $name Y]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
  set name [plain $name]
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)} $body] {
    set net [plain $net]
    if {$net eq ""} continue
    dict set pins $pin $net
    if {$pin in {Y Q QN GCLK}} {
      dict set drivers $net [list $name $pin]
    } elseif {$pin ni {L H}} {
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

# Find the input port that drives a net
# Walk back through buffers, inverters and clock gates. Returns the port,
# whether it arrives inverted, the gates passed and, where the walk stops short
# of a port, the cell that stopped it.
proc source_of {net} {
  if {[dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set start $net
  set inverted 0
  set gates {}
  set result {}
  for {set step 0} {$step < 64} {incr step} {
    if {[dict exists $::inputs $net]} {
      set result [list $net $inverted $gates {}]
      break
    }
    if {![dict exists $::drivers $net]} {
      set result [list {} $inverted $gates "net $net, which has no driver"]
      break
    }
    lassign [dict get $::drivers $net] name pin
    set master [dict get $::cells $name master]
    switch -regexp -- $master {
      {^ASSIGN$} -
      {^(BUF|HB)} { set input A }
      {^(INV|CKINV)} {
        set input A
        set inverted [expr {!$inverted}]
      }
      {^ICG} {
        set input CLK
        lappend gates $name
      }
      default {
        set result [list {} $inverted $gates "$name ($master)"]
        break
      }
    }
    set net [dict get $::cells $name pins $input]
  }
  if {![llength $result]} {
    set result [list {} $inverted $gates "a loop of 64 cells from $start"]
  }
  dict set ::sources $start $result
  return $result
}
set sources {}

# Find the clock of a flop or latch
# A cell whose clock stops short of a port is a fault: its domain is never guessed.
proc clock_of {name} {
  set pins [dict get $::cells $name pins]
  if {![dict exists $pins CLK]} {
    lappend ::faults "$name has no clock pin"
    return {{} 0 {}}
  }
  lassign [source_of [dict get $pins CLK]] port inverted gates stop
  if {$port eq ""} {
    lappend ::faults "the clock of $name cannot be traced past $stop"
  }
  list $port $inverted $gates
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

# Check the test controls
foreach port {scan_en test_mode} {
  if {![dict exists $inputs $port]} {
    lappend faults "$top has no $port port"
  }
}

# Check that scan_en selects the scan input of every flop
dict for {name cell} $cells {
  if {![string match SDF* [dict get $cell master]]} continue
  lassign [source_of [dict get $cell pins SE]] port inverted gates
  if {$port ne "scan_en" || $inverted || [llength $gates]} {
    lappend faults "the scan enable of $name does not come from scan_en"
  }
}

# Find the clock of every flop and latch on a chain
set lockups {}
set clocks {}
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    lassign [clock_of [lindex $flop 1]] port inverted gates
    dict set clocks [lindex $flop 1] [list $port [expr {$inverted ? "fall" : "rise"}] $gates]
  }
  foreach latch [dict get $chain latches] {
    set name [lindex $latch 1]
    dict set lockups $name 1
    lassign [clock_of $name] port inverted gates
    set open_low [string match DLL* [dict get $cells $name master]]
    dict set clocks $name [list $port [expr {$open_low ^ $inverted ? "low" : "high"}] $gates]
  }
}

# Find the clock of every flop and latch off the chains
# A clock gate must be held open by scan_en, or its flops do not shift.
set unscanned {}
dict for {name cell} $cells {
  set master [dict get $cell master]
  if {[string match ICG* $master]} {
    lassign [source_of [dict get $cell pins SE]] port inverted through
    if {$port ne "scan_en" || $inverted || [llength $through]} {
      lappend faults "the test enable of clock gate $name does not come from scan_en"
    }
    clock_of $name
    continue
  }
  if {![regexp {^(DFF|ASYNC|D[HL]L)} $master] || [dict exists $lockups $name]} continue
  lassign [clock_of $name] port
  dict lappend unscanned $port $name
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts stderr "scan_chains: $fault"
  }
  puts stderr "scan_chains: [llength $faults] faults, no description written"
  exit 1
}

# Count each clock's share of the chains
set domains {}
dict for {name clock} $clocks {
  lassign $clock port edge through
  if {![dict exists $domains $port]} {
    dict set domains $port [dict create rise 0 fall 0 latches 0 gates {}]
  }
  dict update domains $port domain {
    dict incr domain [expr {$edge in {rise fall} ? $edge : "latches"}]
    foreach gate $through {
      if {$gate ni [dict get $domain gates]} {
        dict lappend domain gates $gate
      }
    }
  }
}
foreach port [dict keys $domains] {
  dict set domains $port gates [llength [dict get $domains $port gates]]
}

# Say in words what a clock does in shift
proc count {number word {plural ""}} {
  if {$plural eq ""} {
    set plural ${word}s
  }
  expr {$number == 1 ? "1 $word" : "$number $plural"}
}
proc clock_note {port domain unscanned_count} {
  set edges {}
  foreach edge {rise fall} {
    if {[dict get $domain $edge]} {
      set name [dict get {rise rising fall falling} $edge]
      lappend edges "[count [dict get $domain $edge] flop] on its $name edge"
    }
  }
  set note "# In shift, $port shifts [join $edges { and }]"
  if {[dict get $domain latches]} {
    append note ", with [count [dict get $domain latches] {lockup latch} {lockup latches}]"
  }
  if {[dict get $domain gates]} {
    append note ", behind [count [dict get $domain gates] {clock gate}] that scan_en holds open"
  }
  append note "."
  if {$unscanned_count} {
    append note " It also clocks [count $unscanned_count flop] on no chain."
  }
  return $note
}

# Write the description
set period 10.0
set settings {}
foreach mode {shift capture} enable {1 0} {
  lappend settings [list $mode scan_en $enable] [list $mode test_mode 1]
  foreach reset {rst_n ring_rst_n trst_n} {
    if {[dict exists $inputs $reset]} {
      lappend settings [list $mode $reset 1]
    }
  }
}
set file [open $output w]
puts $file "# Scan chains of $top"
puts $file "# Generated by scripts/scan_chains.tcl from [file tail $netlist]. Do not edit."
puts $file "#"
puts $file "# Each line is one record of words separated by spaces:"
puts $file "#   design NAME"
puts $file "#   period NS                            shift and capture period of every clock"
puts $file "#   setting MODE PORT VALUE              PORT held at VALUE in MODE (shift or capture)"
puts $file "#   clock PORT rise N fall N latches N gates N unscanned N"
puts $file "#   chains COUNT"
puts $file "#   chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY"
puts $file "#   lockup NAME after POSITION PORT PHASE"
puts $file "#   POSITION INVERTED PORT EDGE NAME      one line a flop, in shift order"
puts $file "#"
puts $file "# Position 1 is the flop next to scan_in. A flop's INVERTED is 1 where it stores"
puts $file "# the complement of the bit that was driven on scan_in, because every scan flop"
puts $file "# passes its data on from QN. A chain's PARITY is 1 where scan_out shows the"
puts $file "# complement of the bit driven on scan_in. PORT is the clock port that clocks"
puts $file "# the flop or latch, traced through clock buffers, inverters and clock gates."
puts $file "# EDGE is the edge of that port on which the flop captures (rise or fall)."
puts $file "# A lockup latch sits between the flops at POSITION and POSITION + 1, adds no"
puts $file "# shift cycle and is transparent while PORT is at PHASE (low or high)."
puts $file "#"
puts $file "# In shift every clock port runs at the period, all in phase. The tester applies"
puts $file "# scan_in and strobes scan_out at the falling edge, half a period after the"
puts $file "# rising edge that shifts. Every input without a clock or setting line is held at"
puts $file "# 0. A clock line counts the flops on each edge, the lockup latches, the clock"
puts $file "# gates that scan_en holds open in shift, and the flops and latches of that"
puts $file "# clock on no chain."
puts $file "#"
dict for {port domain} $domains {
  set unscanned_count [expr {[dict exists $unscanned $port] ? [llength [dict get $unscanned $port]] : 0}]
  puts $file [clock_note $port $domain $unscanned_count]
}
puts $file ""
puts $file "design $top"
puts $file "period $period"
foreach setting $settings {
  puts $file "setting [join $setting { }]"
}
dict for {port domain} $domains {
  set unscanned_count [expr {[dict exists $unscanned $port] ? [llength [dict get $unscanned $port]] : 0}]
  puts $file "clock $port rise [dict get $domain rise] fall [dict get $domain fall]\
    latches [dict get $domain latches] gates [dict get $domain gates] unscanned $unscanned_count"
}
puts $file "chains [llength $chains]"
set index 0
foreach chain $chains {
  set flops [dict get $chain flops]
  puts $file ""
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $flops] [dict get $chain parity]"
  foreach latch [dict get $chain latches] {
    lassign $latch after name
    lassign [dict get $clocks $name] port phase
    puts $file "lockup $name after $after $port $phase"
  }
  set position 0
  foreach flop $flops {
    lassign $flop inverted name
    lassign [dict get $clocks $name] port edge
    puts $file "[incr position] $inverted $port $edge $name"
  }
  incr index
}
close $file
dict for {port domain} $domains {
  puts "scan_chains: $port clocks [expr {[dict get $domain rise] + [dict get $domain fall]}] flops and [dict get $domain latches] lockup latches"
}
puts "scan_chains: $scan_flops scan flops in [llength $chains] chains, written to $output"
