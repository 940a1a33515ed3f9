# ibc_bank constraints

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture layout}} {
  error "ibc_bank.sdc: unknown mode $mode"
}

# Core clock, in ps like the libraries
if {$mode in {func mbist layout}} {
  set period 1000
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The BIST select is left free in func and mbist. The BIST controller raises
# and drops it at speed, so its paths to the root gate, the drain and the SRAM
# inputs are timed at the core clock in both modes.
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
    # The layout flow repairs every mode in one pass at the functional clock,
    # so the test controls stay free and shift paths get hold repair too.
    # Scan enable is static within each test mode and is not timed here.
    set_false_path -from [get_ports scan_en]
  }
}

# Drive and load every port like a spine buffer
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
# Every port is registered next to the spine edge, so the spine keeps 80% of the period on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.80 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
