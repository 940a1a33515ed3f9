# Flat timing across the hierarchy

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
set started [clock milliseconds]
set failures {}
set report_text ""
set_thread_count 4

proc progress {text} {
  puts "flat_timing: $text ([format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]] s)"
}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat_timing: $::session fails on $reason"
}

# Run a command and return what it printed, stopping on its errors
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc keep {title script} {
  append ::report_text "\n== $title\n\n" [capture $script]
}

# Read the cell views of the corner
# No LEF is read, so the netlists link for timing alone and keep their
# hierarchy. The SRAM has a typical view only, which serves both corners.
if {$corner ni {SS FF}} {
  error "flat_timing: unknown corner $corner"
}
set lib $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib/fakeram_256x128.lib

# Link the top with the partition as a module
# Physical cells have no timing view and become empty boxes. Any other cell
# without a view would leave its paths untimed, so it stops the session.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design ibc_top
set empty {}
foreach cell [get_cells -hierarchical -quiet -filter "liberty_cell == NULL && is_hierarchical == 0" *] {
  dict set empty [get_property $cell ref_name] 1
}
foreach master [dict keys $empty] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    error "flat_timing: $master has no timing view"
  }
}
set banks [get_cells -filter "ref_name == ibc_bank" *]
if {[llength $banks] != 8} {
  error "flat_timing: [llength $banks] partitions in ibc_top, 8 expected"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    error "flat_timing: [get_full_name $bank] is not linked to the partition's netlist"
  }
}
progress "linked ibc_top with [llength $banks] copies of ibc_bank"

# Read the parasitics, the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
progress "read [file tail $::env(FLAT_TOP_SPEF)] and [file tail $::env(FLAT_BANK_SPEF)] in each copy"

# Split a clock or derate setting into its kind, value and object names
proc setting {command words} {
  set flags {}
  set value ""
  set names {}
  foreach word $words {
    if {[string match -* $word]} {
      lappend flags $word
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      foreach object $word {
        if {[catch {get_name $object} name]} {
          set name $object
        }
        lappend names $name
      }
    }
  }
  list "$command [lsort $flags]" $value [lsort -unique $names]
}

# Apply the top's constraints with propagated clocks
# Clock uncertainty and derates are noted as they are set, so that the
# partition's own can be held against them.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/common/read_constraints.tcl
set top_settings {}
foreach command {set_clock_uncertainty set_timing_derate} {
  rename $command top_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::top_settings [setting COMMAND $args]
    top_COMMAND {*}$args
  }]
}
read_constraints $::env(FLAT_SDC)
foreach command {set_clock_uncertainty set_timing_derate} {
  rename $command {}
  rename top_$command $command
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
progress "read [file tail $::env(FLAT_SDC)] in mode $mode"

# Record the partition's constraints for this mode
# The partition's SDC runs in an interpreter of its own, in which every
# constraint command only records its words and every query returns a token.
# Each recorded command is then placed in every copy with the instance's name
# in front of its ports, pins, cells and nets.
proc record_command {command args} {
  lappend ::recorded [list $command $args]
  return ""
}
proc record_query {query args} {
  list QUERY $query $args
}
set recorded {}
set sandbox [interp create]
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_disable_timing set_false_path
    set_multicycle_path set_max_delay set_min_delay group_path set_driving_cell set_input_transition set_load
    set_input_delay set_output_delay set_max_transition set_max_capacitance set_max_fanout} {
  interp alias $sandbox $command {} record_command $command
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers} {
  interp alias $sandbox $query {} record_query $query
}
$sandbox eval [list source $::env(FLAT_BANK_SDC)]
interp delete $sandbox

# Show a recorded command as it was written
proc show {command words} {
  set shown $command
  foreach word $words {
    if {[lindex $word 0] eq "QUERY"} {
      append shown " \[[string trim "[lindex $word 1] [join [lindex $word 2]]"]\]"
    } else {
      append shown " $word"
    }
  }
  return $shown
}

# Find the objects of a token inside one copy, or across the design for clocks and library cells
proc flat_objects {token instance} {
  lassign $token marker query words
  if {$query in {get_clocks get_lib_cells all_clocks}} {
    return [$query {*}$words]
  }
  if {$query ni {get_ports get_pins get_cells get_nets}} {
    error "$query has no flat form"
  }
  set names {}
  foreach word $words {
    if {[string match -* $word]} {
      error "$query $word has no flat form"
    }
    foreach name $word {
      lappend names $instance/$name
    }
  }
  set found [[expr {$query eq "get_ports" ? "get_pins" : $query}] -quiet $names]
  if {![llength $found]} {
    error "$query [join $words] matches nothing in $instance"
  }
  return $found
}

# Replace the tokens of a command, with ports as points that paths pass through
proc flat_words {words instance} {
  set flat {}
  foreach word $words {
    if {[lindex $word 0] ne "QUERY"} {
      lappend flat $word
      continue
    }
    if {[lindex $word 1] eq "get_ports" && [lindex $flat end] in {-from -to}} {
      lset flat end -through
    }
    lappend flat [flat_objects $word $instance]
  }
  return $flat
}

# Hold a clock or derate setting of the partition against the top's
# The two levels share their clocks and library cells, so the top's last
# setting of the same kind is the one that counts flat. It must be at least
# as tight as the partition's. A setting that the top lacks is applied once.
proc shared_setting {command words} {
  lassign [setting $command [flat_words $words ""]] kind value names
  set found ""
  foreach entry $::top_settings {
    lassign $entry top_kind top_value top_names
    if {$top_kind ne $kind} continue
    set covered 1
    foreach name $names {
      if {$name ni $top_names} {
        set covered 0
      }
    }
    if {$covered && ([llength $names] || ![llength $top_names])} {
      set found $top_value
    }
  }
  if {$found eq ""} {
    $command {*}[flat_words $words ""]
    return "applied once, the top has no such setting"
  }
  set tighter [expr {$command eq "set_timing_derate" && "-early" in $kind ? $found <= $value : $found >= $value}]
  if {$found == $value} {
    return "shared with the top, same value"
  } elseif {$tighter} {
    return "shared with the top, whose $found is tighter"
  }
  error "the top's $found is looser"
}

# Place the partition's constraints
# Case analysis and path exceptions are applied in every copy. Clock
# uncertainty and derates are shared with the top and checked against it. The
# partition's clock must equal the top's, which reaches it through its port.
# Drivers, loads and port delays describe the partition's boundary, which the
# flat netlist and its wires replace, so they are left out.
set skipped 0
set placed_text ""
foreach entry $recorded {
  lassign $entry command words
  set shown [show $command $words]
  set local [expr {[string first "QUERY get_ports" $words] >= 0 || [string first "QUERY get_pins" $words] >= 0
    || [string first "QUERY get_cells" $words] >= 0 || [string first "QUERY get_nets" $words] >= 0}]
  switch $command {
    create_clock {
      set name [lindex $words [expr {[lsearch $words -name] + 1}]]
      set period [lindex $words [expr {[lsearch $words -period] + 1}]]
      set clock [get_clocks -quiet $name]
      if {[llength $clock] && abs([get_property $clock period] - $period) < 0.01} {
        set outcome "shared with the top's clock $name"
      } else {
        set outcome "NOT APPLIED, the top has no clock $name of $period ps"
        incr skipped
      }
    }
    set_driving_cell - set_input_transition - set_load - set_input_delay - set_output_delay {
      set outcome "boundary, replaced by the flat netlist"
    }
    set_clock_uncertainty - set_timing_derate {
      if {$local || [catch {shared_setting $command $words} outcome]} {
        set outcome "NOT APPLIED, [expr {$local ? "set on objects of the partition" : $outcome}]"
        incr skipped
      }
    }
    set_case_analysis - set_disable_timing - set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      if {[catch {
        foreach bank $banks {
          $command {*}[flat_words $words [get_full_name $bank]]
        }
      } message]} {
        set outcome "NOT APPLIED, $message"
        incr skipped
      } else {
        set outcome "applied in [llength $banks] copies"
      }
    }
    default {
      set outcome "NOT APPLIED, no flat form"
      incr skipped
    }
  }
  append placed_text "$shown\n    $outcome\n"
}
append report_text "\n== Partition constraints in mode $mode\n\n$placed_text"
if {$skipped} {
  puts -nonewline $placed_text
  fail "$skipped partition constraints not applied"
}
progress "placed [llength $recorded] partition constraints, $skipped not applied"

# Count drivers without parasitics
# Carry outputs of adders that nothing reads have no wire and no entry in the
# SPEF. They load nothing, so only loaded drivers count, and none may be left.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no count of partially annotated drivers"
}
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr dangling
  }
}
set unannotated [expr {$unannotated + $partial}]
append report_text "\n== Parasitic annotation\n\n$annotation\n"
append report_text "$unannotated loaded drivers without full parasitics, $dangling without a load\n"
if {$unannotated > 0} {
  fail "$unannotated loaded drivers without full parasitics"
}

# Measure setup and hold
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
progress "timed"
foreach {check limit} {setup max hold min} {
  set slack [set $check]
  if {$slack < 0} {
    set path [lindex [find_timing_paths -path_delay $limit -group_path_count 1 -sort_by_slack] 0]
    fail [format "negative %s slack %.1f ps at %s" $check $slack [get_full_name [get_property $path endpoint]]]
  }
}

# Keep the worst paths, those inside the partitions apart
# The SRAMs are no registers to the timer, so their inputs are added.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set bank_ends {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $srams -filter "direction == input"]] {
  if {[string match u_bank* [get_full_name $pin]] && ![string match */clk [get_full_name $pin]]} {
    lappend bank_ends $pin
  }
}
keep "Worst setup endpoints" {report_checks -path_delay max -group_path_count 10 -format end}
keep "Worst hold endpoints" {report_checks -path_delay min -group_path_count 10 -format end}
keep "Worst hold endpoints inside the partitions" \
  {report_checks -path_delay min -to $::bank_ends -group_path_count 10 -endpoint_path_count 1 -format end}
foreach {title limit ends} {
  "Worst setup path" max {}
  "Worst hold path" min {}
  "Worst setup path inside the partitions" max bank_ends
  "Worst hold path inside the partitions" min bank_ends
} {
  set scope [expr {$ends eq "" ? {} : [list -to [set $ends]]}]
  set path [lindex [find_timing_paths -path_delay $limit {*}$scope -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  keep $title [list report_checks -path_delay $limit -to $endpoint -fields {slew cap fanout}]
  if {$ends ne ""} {
    set bank_$limit [get_property $path slack]
  }
}

# Keep the BIST enable's worst paths
# The BIST controller switches the enable at speed, so its wires to the
# partitions and each partition's paths from its own enable register must be
# timed like any other. An enable held constant leaves no path and fails here.
set enable_slack {}
foreach {title pattern} {
  "Worst setup path from the BIST enable" u_mbist.bist_en*
  "Worst setup path from a partition's BIST enable register" u_bank*/bist_en_q*
} {
  set cells [get_cells -quiet $pattern]
  set path [expr {[llength $cells] ? [lindex [find_timing_paths -path_delay max -from $cells -group_path_count 1 -sort_by_slack] 0] : ""}]
  if {$path eq ""} {
    fail "no timed path from $pattern"
    lappend enable_slack none
    continue
  }
  lappend enable_slack [format %.1f [get_property $path slack]]
  keep $title [list report_checks -path_delay max -from $cells -fields {slew cap fanout}]
}

# Measure the core clock skew over both levels
# Each register and SRAM clock pin of clk counts at the middle of its early
# and late arrival, so that the derates do not widen the spread. Clock gates
# are no sinks of the tree and are left out.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
foreach sram $srams {
  lappend sinks [get_pins [get_full_name $sram]/clk]
}
set unclocked 0
set earliest {}
set latest {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set level [expr {[string match u_bank* [get_full_name $pin]] ? "partitions" : "top"}]
  foreach group [list all $level] {
    if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
      dict set earliest $group [list $arrival [get_full_name $pin]]
    }
    if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 0]} {
      dict set latest $group [list $arrival [get_full_name $pin]]
    }
  }
}
if {![dict exists $earliest all]} {
  error "flat_timing: no clock pin of clk has an arrival"
}
set skew [expr {[lindex [dict get $latest all] 0] - [lindex [dict get $earliest all] 0]}]
append report_text "\n== Core clock arrivals over [llength $sinks] register and SRAM clock pins\n\n"
foreach group {all top partitions} {
  append report_text [format "%-10s earliest %7.1f ps %s\n           latest   %7.1f ps %s\n" $group \
    {*}[dict get $earliest $group] {*}[dict get $latest $group]]
}
append report_text [format "skew %.1f ps, %d pins without a clock arrival\n" $skew $unclocked]
if {$unclocked > 0} {
  fail "$unclocked register or SRAM clock pins without a clk arrival"
}
set skew_limit 100.0
if {$skew > $skew_limit} {
  fail [format "core clock skew %.1f ps over %.0f ps" $skew $skew_limit]
}

# Write the report and the verdict
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set summary [format "setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, inside partitions setup %.1f hold %.1f ps, BIST enable setup %s and %s ps, skew %.1f ps, %d unannotated, %.0f s" \
  $setup $setup_total $hold $hold_total $bank_max $bank_min {*}$enable_slack $skew $unannotated $seconds]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set file [open $::env(FLAT_REPORT) w]
puts $file "Flat timing of ibc_top in mode $mode at $corner\n"
puts $file $summary
foreach reason $failures {
  puts $file "fails on $reason"
}
puts -nonewline $file $report_text
close $file
puts "flat_timing: $session $summary: $verdict"
if {$verdict eq "FAIL"} {
  exit 1
}
