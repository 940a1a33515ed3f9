#!/usr/bin/env tclsh
# Scan shift bench setup

if {[llength $argv] != 4} {
  puts stderr "usage: scan_setup.tcl NETLIST TOP DESCRIPTION OUTPUT_DIR"
  exit 2
}
lassign $argv netlist top description output_dir

proc fail {message} {
  puts stderr "scan_setup: FAIL: $message"
  exit 1
}

foreach file [list $netlist $description] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the chain description
set file [open $description]
set lines [split [read $file] "\n"]
close $file

set declared -1
set period 0
set settings {}
set clocks {}
set chains {}
set elements {}
set current -1
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^chains\s+(\d+)$} $line -> count]} {
    set declared $count
  } elseif {[regexp {^design\s+(\S+)$} $line -> name]} {
    if {$name ne $top} {
      fail "$description describes $name, not $top"
    }
  } elseif {[regexp {^period\s+([0-9.]+)$} $line -> period]} {
  } elseif {[regexp {^setting\s+(shift|capture)\s+(\w+)\s+([01])$} $line -> mode port value]} {
    dict set settings $mode $port $value
  } elseif {[regexp {^clock\s+(\w+)\s+rise\s+(\d+)\s+fall\s+(\d+)\s+latches\s+(\d+)\s+gates\s+\d+\s+unscanned\s+\d+$} $line -> port rise fall latches]} {
    dict set clocks $port [dict create rise $rise fall $fall latches $latches]
  } elseif {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+([01])$} $line -> index in_bit out_bit length parity]} {
    if {$in_bit != $index || $out_bit != $index} {
      fail "chain $index runs from scan_in\[$in_bit\] to scan_out\[$out_bit\]"
    }
    if {[dict exists $chains $index]} {
      fail "chain $index is described twice"
    }
    dict set chains $index [dict create length $length parity $parity flops 0]
    set current $index
  } elseif {[regexp {^(\d+)\s+[01]\s+(\w+)\s+(rise|fall)\s+(\S+)$} $line -> position port edge name]} {
    if {$current < 0} {
      fail "flop line before the first chain: $line"
    }
    dict with chains $current {
      incr flops
      if {$position != $flops} {
        fail "chain $current lists position $position where $flops was expected"
      }
    }
    lappend elements [list $name $port [expr {$edge eq "fall"}] "chain $current flop $position"]
  } elseif {[regexp {^lockup\s+(\S+)\s+after\s+(\d+)\s+(\w+)\s+(low|high)$} $line -> name after port phase]} {
    if {$current < 0} {
      fail "lockup line before the first chain: $line"
    }
    lappend elements [list $name $port [expr {$phase eq "high"}] "chain $current lockup after $after"]
  } else {
    fail "unknown line in $description: $line"
  }
}

# Check the description against itself
set count [dict size $chains]
if {$declared < 0} {
  fail "$description has no chains line"
}
if {$declared != $count} {
  fail "$description declares $declared chains and describes $count"
}
if {$count == 0} {
  fail "$description describes no chain"
}
for {set index 0} {$index < $count} {incr index} {
  if {![dict exists $chains $index]} {
    fail "chain $index is missing from $description"
  }
  dict with chains $index {
    if {$flops != $length} {
      fail "chain $index has length $length and lists $flops flops"
    }
  }
}
if {$period <= 0} {
  fail "$description gives no shift period"
}
if {![dict size $clocks]} {
  fail "$description has no clock lines"
}
foreach {port value} {scan_en 1 test_mode 1} {
  if {![dict exists $settings shift $port] || [dict get $settings shift $port] != $value} {
    fail "$description does not hold $port at $value in shift"
  }
}

# Count each clock's flops and latches, and compare with its clock line
set counted {}
foreach element $elements {
  lassign $element name port inverted where
  if {![dict exists $clocks $port]} {
    fail "$where ($name) is clocked by $port, which has no clock line"
  }
  set kind [expr {[string match "*lockup*" $where] ? "latches" : ($inverted ? "fall" : "rise")}]
  dict incr counted "$port $kind"
}
dict for {port clock} $clocks {
  foreach kind {rise fall latches} {
    set listed [expr {[dict exists $counted "$port $kind"] ? [dict get $counted "$port $kind"] : 0}]
    if {$listed != [dict get $clock $kind]} {
      fail "clock $port gives $kind [dict get $clock $kind] and the chains list $listed"
    }
  }
}
puts "scan_setup: $count chains on [join [dict keys $clocks] {, }] in $description"

# Read the top module's ports from the netlist
set file [open $netlist]
set text [read $file]
close $file
set start [string first "module $top " $text]
if {$start < 0} {
  set start [string first "module ${top}(" $text]
}
if {$start < 0} {
  fail "$netlist has no module $top"
}
set body [string range $text $start [expr {[string first endmodule $text $start] - 1}]]

set ports {}
foreach {- direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $body] {
  set width 1
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    set width [expr {abs($high - $low) + 1}]
  }
  dict set ports $name [list $direction $width]
}
foreach port [concat {scan_in scan_out} [dict keys $clocks] [dict keys [dict get $settings shift]]] {
  if {![dict exists $ports $port]} {
    fail "$top in $netlist has no port $port"
  }
}
foreach port {scan_in scan_out} {
  set width [lindex [dict get $ports $port] 1]
  if {$width != $count} {
    fail "$top has $width $port ports and $description describes $count chains"
  }
}
puts "scan_setup: $top has [dict size $ports] ports, $count scan chains"

# Write the chain table
set lengths [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index length}]
set parities [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index parity}]
set clock_names [dict keys $clocks]
file mkdir $output_dir
set file [open $output_dir/scan_chains.svh w]
puts $file "// Generated by tests/scan/scan_setup.tcl from [file tail $description]. Do not edit."
puts $file "localparam int CHAINS = $count;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit PARITY \[CHAINS\] = '{[join $parities {, }]};"
puts $file "localparam real SHIFT_PERIOD_NS = $period;"
puts $file "localparam int CLOCKS = [llength $clock_names];"
puts $file "localparam string CLOCK_NAME \[CLOCKS\] = '{\"[join $clock_names {", "}]\"};"
close $file

# Write the design instance
# Every clock of the description gets the shift clock and every port with a
# shift setting is held at its value. Other inputs are held low.
set connections {}
dict for {name port} $ports {
  lassign $port direction width
  if {$name in $clock_names} {
    lappend connections ".$name (clock_wires\[[lsearch $clock_names $name]\])"
  } elseif {[dict exists $settings shift $name]} {
    lappend connections ".$name (1'b[dict get $settings shift $name])"
  } elseif {$name eq "scan_in"} {
    lappend connections ".scan_in (scan_in)"
  } elseif {$name eq "scan_out"} {
    lappend connections ".scan_out (scan_out)"
  } elseif {$direction eq "input"} {
    lappend connections ".$name ('0)"
  } else {
    lappend connections ".$name ()"
  }
}
set file [open $output_dir/scan_dut.svh w]
puts $file "// Generated by tests/scan/scan_setup.tcl from [file tail $netlist]. Do not edit."
puts $file "$top dut ("
puts $file "  [join $connections ",\n  "]"
puts $file ");"
close $file

# Write the clock pins of every flop and latch, with each one's clock
# Element 0 is the lowest bit. A partition's cells are reached as
# dut.INSTANCE.NAME, every part escaped.
proc hex_mask {bits} {
  set width [llength $bits]
  set bits [lreverse $bits]
  while {[llength $bits] % 4} {
    set bits [linsert $bits 0 0]
  }
  set digits {}
  foreach {a b c d} $bits {
    append digits [format %X [expr {$a * 8 + $b * 4 + $c * 2 + $d}]]
  }
  return "$width'h$digits"
}
set pins {}
foreach element [lreverse $elements] {
  set path dut
  foreach part [split [lindex $element 0] /] {
    append path ".\\$part "
  }
  lappend pins "${path}.CLK"
}
set masks {}
foreach clock $clock_names {
  lappend masks [hex_mask [lmap element $elements {expr {[lindex $element 1] eq $clock}}]]
}
set file [open $output_dir/scan_clocks.svh w]
puts $file "// Generated by tests/scan/scan_setup.tcl from [file tail $description]. Do not edit."
puts $file "localparam int ELEMENTS = [llength $elements];"
puts $file "localparam bit \[ELEMENTS-1:0\] INVERTED = [hex_mask [lmap element $elements {lindex $element 2}]];"
puts $file "localparam bit \[ELEMENTS-1:0\] CLOCK_MASK \[CLOCKS\] = '{[join $masks {, }]};"
puts $file "wire \[ELEMENTS-1:0\] clock_pins = {"
puts $file "  [join $pins ",\n  "]"
puts $file "};"
close $file
set file [open $output_dir/scan_elements.txt w]
set index 0
foreach element $elements {
  lassign $element name port inverted where
  puts $file "$index $where $port $name"
  incr index
}
close $file
puts "scan_setup: wrote $output_dir/scan_chains.svh, scan_dut.svh and scan_clocks.svh with [llength $elements] clock pins"
