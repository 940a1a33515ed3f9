#!/usr/bin/env tclsh
# Scan chain tables for the integration notes

if {[llength $argv] != 2} {
  puts stderr "usage: chains_table.tcl DESCRIPTION OUTPUT"
  exit 2
}
lassign $argv description output

# Read the description
set file [open $description]
set lines [split [read $file] \n]
close $file
set design ""
set period ""
set settings {}
set clocks {}
set chains {}
set current -1
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -regexp -- [lindex $words 0] {
    {^design$} { set design [lindex $words 1] }
    {^period$} { set period [lindex $words 1] }
    {^setting$} { dict set settings [lindex $words 2] [lindex $words 1] [lindex $words 3] }
    {^clock$} { dict set clocks [lindex $words 1] [lrange $words 2 end] }
    {^chains$} {}
    {^chain$} {
      lassign $words - current in out length
      dict set chains $current [dict create in $in out $out length $length owners {} per_clock {} latches {}]
    }
    {^lockup$} {
      dict with chains $current {
        lappend latches [lindex $words 4]
      }
    }
    {^\d+$} {
      lassign $words - - port edge name
      set owner [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : $design}]
      dict with chains $current {
        dict incr per_clock $port
        if {$owner ni $owners} {
          lappend owners $owner
        }
      }
    }
    default {
      puts stderr "chains_table: unknown line in $description: $line"
      exit 1
    }
  }
}
if {$design eq "" || ![dict size $chains] || ![dict size $clocks]} {
  puts stderr "chains_table: $description lacks its design, clock or chain lines"
  exit 1
}
puts "chains_table: $design, [dict size $chains] chains on [join [dict keys $clocks] {, }]"

# Write one simple table
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule]
  set index 0
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend text [string trimright [join $cells "  "]]
    if {$index == 0} {
      lappend text $rule
    }
    incr index
  }
  lappend text $rule
  join $text \n
}

# Say how many of each clock
proc by_clock {counts} {
  join [lmap {port number} $counts {expr {"``$port`` $number"}}] ", "
}

# Group the chains of one owner that lie in one run of ports
set groups {}
dict for {index chain} $chains {
  set owner [join [dict get $chain owners] ", "]
  set last [lindex $groups end]
  set same_owner [expr {[llength $last] && [dict get $last owner] eq $owner && [llength [dict get $chain owners]] == 1}]
  if {$same_owner && $owner eq $design} {
    set same_owner [expr {[lsort [dict keys [dict get $last clocks]]] eq [lsort [dict keys [dict get $chain per_clock]]]
      && [dict get $last chain_latches] eq [dict get $chain latches]}]
  }
  if {$same_owner} {
    dict set last last $index
    dict lappend last lengths [dict get $chain length]
    dict for {port number} [dict get $chain per_clock] {
      dict set last clocks $port [expr {([dict exists $last clocks $port] ? [dict get $last clocks $port] : 0) + $number}]
    }
    dict lappend last latches {*}[dict get $chain latches]
    lset groups end $last
  } else {
    lappend groups [dict create owner $owner first $index last $index lengths [list [dict get $chain length]] \
      clocks [dict get $chain per_clock] latches [dict get $chain latches] chain_latches [dict get $chain latches]]
  }
}

# Build the settings table
set rows [list {Port Shift Capture}]
dict for {port modes} $settings {
  lappend rows [list "``$port``" [dict get $modes shift] [dict get $modes capture]]
}
set settings_table [table $rows]

# Build the clock table
set rows [list {Clock {Flops, rising edge} {Flops, falling edge} {Lockup latches} {Clock gates} {Flops on no chain}}]
dict for {port counts} $clocks {
  lappend rows [list "``$port``" [dict get $counts rise] [dict get $counts fall] [dict get $counts latches] \
    [dict get $counts gates] [dict get $counts unscanned]]
}
set clock_table [table $rows]

# Build the chain table
set rows [list {Chains {Flops of} Length Clocks {Lockup latches}}]
foreach group $groups {
  set first [dict get $group first]
  set last [dict get $group last]
  set lengths [lsort -integer [dict get $group lengths]]
  set length [lindex $lengths 0]
  if {[lindex $lengths end] != $length} {
    append length " to [lindex $lengths end]"
  }
  set latches [llength [dict get $group latches]]
  if {$latches} {
    set ports [lsort -unique [dict get $group latches]]
    append latches " ([join [lmap port $ports {expr {"``$port``"}}] {, }])"
  }
  lappend rows [list [expr {$first == $last ? $first : "$first to $last"}] "``[dict get $group owner]``" $length \
    [by_clock [dict get $group clocks]] $latches]
}
set chain_table [table $rows]

# Write the tables
set lengths [lmap {index chain} $chains {dict get $chain length}]
set total [tcl::mathop::+ {*}$lengths]
set file [open $output w]
puts $file ".. Generated by scripts/chains_table.tcl from the chain description of $design. Do not edit."
puts $file ""
puts $file "Chain *n* of ``$design`` runs from ``scan_in\[n\]`` to ``scan_out\[n\]``. The [dict size $chains] chains"
puts $file "hold $total flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain. Every clock runs at a $period ns"
puts $file "period in shift and capture."
puts $file ""
puts $file $settings_table
puts $file ""
puts $file $clock_table
puts $file ""
puts $file $chain_table
puts $file ""
puts $file ".. End of generated text."
close $file
puts "chains_table: [llength $groups] rows of chains, written to $output"
