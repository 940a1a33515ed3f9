#!/usr/bin/env tclsh
# Scan chain faults

if {[llength $argv] != 4 || [lindex $argv 0] ni {broken short missing edge clock}} {
  puts stderr "usage: scan_faults.tcl broken|short|missing|edge|clock NETLIST DESCRIPTION OUTPUT_DIR"
  exit 2
}
lassign $argv fault netlist description output_dir
file mkdir $output_dir

set file [open $description]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# Find a chain's lines
proc chain_lines {lines chain} {
  set first [lsearch -regexp $lines "^chain $chain "]
  set last [lsearch -start [expr {$first + 1}] -regexp $lines {^chain }]
  if {$last < 0} {
    set last [llength $lines]
  }
  incr last -1
  while {[string trim [lindex $lines $last]] eq ""} {
    incr last -1
  }
  list $first $last
}

# Count the clocks' flops and latches again
# A fault in the chains keeps the clock lines in step, so that only the check
# meant to catch it fails.
proc recount {lines} {
  set counted {}
  foreach line $lines {
    if {[regexp {^\d+\s+[01]\s+(\w+)\s+(rise|fall)\s} $line -> port edge]} {
      dict incr counted "$port $edge"
    } elseif {[regexp {^lockup\s+\S+\s+after\s+\d+\s+(\w+)\s} $line -> port]} {
      dict incr counted "$port latches"
    }
  }
  lmap line $lines {
    if {[regexp {^clock\s+(\w+)\s} $line -> port]} {
      foreach kind {rise fall latches} {
        set number [expr {[dict exists $counted "$port $kind"] ? [dict get $counted "$port $kind"] : 0}]
        regsub "\\m$kind \\d+" $line "$kind $number" line
      }
    }
    set line
  }
}

# Write a description
proc write_description {path lines} {
  set file [open $path w]
  puts $file [join [recount $lines] "\n"]
  close $file
}

switch $fault {
  broken {
    # Tie the scan input of the middle flop of chain 1 low
    lassign [chain_lines $lines 1] first last
    set length [lindex [lindex $lines $first] 4]
    set flop_line [lsearch -inline -regexp [lrange $lines $first $last] "^[expr {$length / 2}] "]
    set flop [lindex $flop_line end]
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "\\$flop " $text]
    if {$start < 0} {
      set start [string first " $flop (" $text]
    }
    set pin [string first ".SI(" $text $start]
    if {$start < 0 || $pin < 0} {
      puts stderr "scan_faults: $flop not found in $netlist"
      exit 1
    }
    set close [string first ")" $text $pin]
    set text [string replace $text $pin $close ".SI(1'b0)"]
    set file [open $output_dir/netlist.v w]
    puts -nonewline $file $text
    close $file
    file copy -force $description $output_dir/scan_chains.txt
    puts "scan_faults: scan input of $flop in chain 1 tied low"
  }
  short {
    # Leave the last flop of chain 0 out of the description
    file copy -force $netlist $output_dir/netlist.v
    lassign [chain_lines $lines 0] first last
    set header [lindex $lines $first]
    set length [lindex $header 4]
    set lines [lreplace $lines $first $first [join [lreplace $header 4 4 [expr {$length - 1}]] " "]]
    set lines [lreplace $lines $last $last]
    write_description $output_dir/scan_chains.txt $lines
    puts "scan_faults: chain 0 described with [expr {$length - 1}] of its $length flops"
  }
  missing {
    # Drop the last chain from the description
    file copy -force $netlist $output_dir/netlist.v
    set count [lindex [lsearch -inline -regexp $lines {^chains }] 1]
    lassign [chain_lines $lines [expr {$count - 1}]] first last
    set lines [lreplace $lines $first $last]
    set index [lsearch -regexp $lines {^chains }]
    set lines [lreplace $lines $index $index "chains [expr {$count - 1}]"]
    write_description $output_dir/scan_chains.txt $lines
    puts "scan_faults: chain [expr {$count - 1}] left out of the description"
  }
  edge {
    # Describe the middle flop of chain 1 on the other edge of its clock
    file copy -force $netlist $output_dir/netlist.v
    lassign [chain_lines $lines 1] first last
    set length [lindex [lindex $lines $first] 4]
    set index [lsearch -start $first -regexp $lines "^[expr {$length / 2}] "]
    set words [lindex $lines $index]
    set edge [expr {[lindex $words 3] eq "rise" ? "fall" : "rise"}]
    set lines [lreplace $lines $index $index [join [lreplace $words 3 3 $edge] " "]]
    write_description $output_dir/scan_chains.txt $lines
    puts "scan_faults: [lindex $words end] of chain 1 described on the $edge edge of [lindex $words 2]"
  }
  clock {
    # Clock the middle flop of chain 1 from its own output
    lassign [chain_lines $lines 1] first last
    set length [lindex [lindex $lines $first] 4]
    set flop_line [lsearch -inline -regexp [lrange $lines $first $last] "^[expr {$length / 2}] "]
    set flop [lindex $flop_line end]
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "\\$flop " $text]
    if {$start < 0} {
      set start [string first " $flop (" $text]
    }
    set end [string first ";" $text $start]
    set cell [string range $text $start $end]
    if {$start < 0 || ![regexp {\.QN\(([^)]*)\)} $cell -> output]} {
      puts stderr "scan_faults: $flop not found in $netlist"
      exit 1
    }
    regsub {\.CLK\([^)]*\)} $cell ".CLK($output)" cell
    set text [string replace $text $start $end $cell]
    set file [open $output_dir/netlist.v w]
    puts -nonewline $file $text
    close $file
    file copy -force $description $output_dir/scan_chains.txt
    puts "scan_faults: clock of $flop in chain 1 taken from its own output"
  }
}
