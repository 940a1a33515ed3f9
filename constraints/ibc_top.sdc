# ibc_top constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture layout}} {
  error "ibc_top.sdc: unknown mode $mode"
}
set at_speed [expr {$mode in {func mbist layout}}]

# Core clock, in ps like the libraries
set clk_period [expr {$at_speed ? 1000 : 10000}]
create_clock -name clk -period $clk_period [get_ports clk]

# Register ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Test clock
set tck_period [expr {$at_speed ? 40000 : 10000}]
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold the test controls per mode
# Scan enable and test mode are quasi-static in each mode and are set by the tester or the TAP.
# The BIST enable is left free in func and mbist, because the BIST controller
# switches it at speed, so its wires to the eight partitions are timed at the core clock.
switch $mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  mbist {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  layout {
    # The layout flow repairs every mode in one pass at the functional clocks,
    # so the test controls stay free and shift paths get hold repair too.
    # Both are static within each test mode and are not timed here.
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}

# Drive and load every port like a pad buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]
set at_tck [at_mean_arrival tck]

# Request, write and sample channels
if {$at_speed} {
  set request_delay 400
  set write_delay 500
  set sample_delay 450
} else {
  set request_delay [expr {0.4 * $clk_period}]
  set write_delay $request_delay
  set sample_delay $request_delay
}
set_input_delay {*}$at_clk -max $request_delay [get_ports {req_valid req_data*}]
set_input_delay {*}$at_clk -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$at_clk -max $request_delay [get_ports req_ready]
set_output_delay {*}$at_clk -min 0 [get_ports req_ready]
set_input_delay {*}$at_clk -max $write_delay [get_ports {wr_valid wr_data*}]
set_input_delay {*}$at_clk -min 0 [get_ports {wr_valid wr_data*}]
set_output_delay {*}$at_clk -max $write_delay [get_ports wr_ready]
set_output_delay {*}$at_clk -min 0 [get_ports wr_ready]
set_input_delay {*}$at_clk -max $sample_delay [get_ports smp_ready]
set_input_delay {*}$at_clk -min 0 [get_ports smp_ready]
set_output_delay {*}$at_clk -max $sample_delay [get_ports {smp_valid smp_data* smp_tag* smp_last smp_err}]
set_output_delay {*}$at_clk -min 0 [get_ports {smp_valid smp_data* smp_tag* smp_last smp_err}]

# Core reset and scan, 40% of the core period
# In shift and capture the tester drives rst_n and ring_rst_n in step with
# the clocks, and test_mode takes them past the synchronizers. The layout flow
# times them the same way, so that their hold is repaired for those modes.
set tester_resets [expr {$mode in {shift capture layout}}]
set core_inputs [get_ports {scan_en test_mode scan_in*}]
if {$tester_resets} {
  set core_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
}
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $core_inputs
set_input_delay {*}$at_clk -min 0 $core_inputs
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]

# Register ring, 40% of its period
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
if {$tester_resets} {
  set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
}
set_input_delay {*}$at_ring -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max [expr {0.4 * $ring_period}] [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$at_ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# TAP, 40% of the test clock period
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$at_tck -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$at_tck -min 0 $tap_inputs
set_output_delay {*}$at_tck -max [expr {0.4 * $tck_period}] [get_ports {tdo tdo_en}]
set_output_delay {*}$at_tck -min 0 [get_ports {tdo tdo_en}]

# Clock domain crossings
# Every crossing goes through a two-flop synchronizer or carries data qualified
# by a synchronized request, so only its wire delay matters. Bound it to one
# core period without latency and drop hold. The bound names registers at both
# ends so that it never takes in a port timed against one of the clocks.
# In shift the scan inputs are left out, so that a chain passing from one
# clock to another keeps its setup and hold checks behind its lockup latch.
# Where the launching clock has fewer registers, the capture list keeps only
# the data pins that they reach. The paths are the same, and a short list
# keeps every later path search fast.
set clock_names {clk ring_clk tck}
foreach from $clock_names {
  set launch [all_registers -clock $from -clock_pins]
  set reached {}
  foreach to $clock_names {
    if {$from eq $to} continue
    set data_pins [all_registers -clock $to -data_pins]
    set narrow [expr {[llength $launch] < [llength $data_pins]}]
    if {$narrow && ![dict size $reached]} {
      foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock $from -output_pins]] {
        dict set reached [get_full_name $pin] 1
      }
    }
    set capture {}
    foreach pin $data_pins {
      set name [get_full_name $pin]
      if {$narrow && ![dict exists $reached $name]} continue
      if {$mode eq "shift" && [string match */SI $name]} continue
      lappend capture $pin
    }
    if {![llength $capture]} continue
    set_max_delay 1000 -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture
  }
}

# Asynchronous resets
# Outside the test modes rst_n and ring_rst_n enter only the first stage of
# their synchronizers. Each is timed from the pin, with no outside delay, and
# its wire is bounded to one core period so that every first stage sees a
# release within a cycle. Hold is not timed, because the release is
# asynchronous.
if {!$tester_resets} {
  set_input_delay {*}$at_clk 0 [get_ports rst_n]
  set_input_delay {*}$at_ring 0 [get_ports ring_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# The TAP resets asynchronously on trst_n, as IEEE 1149.1 requires, and TMS
# stays high while it is released. Its recovery is bounded to one core period
# from the pin and its removal is not timed.
set_input_delay {*}$at_tck 0 [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
