# Top-level layout settings

# kit
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# floorplan
set bank_master ibc_bank
set bank_columns 4
set channel 4.0
set spine_width 48.0
set bank_keepout 1.08
set x_grid 0.432
set row_height 0.27

# top logic regions: name, register pattern, centre as a share of the die width, length
# Only the mid-spine registers get a region. Held at the die ends, the front
# end, tracker and output queue overflowed global routing or missed setup by
# up to 0.7 ns, while the placer alone keeps them nearer the middle. The
# region is twice as long as the registers need, because at 20 um their
# pins crowded global routing.
set logic_groups {
  mid_spine {^u_xbar[./](partial|east_)} 0.5 40.0
}

# pins
set pin_groups {
  west  {req_* wr_*}
  east  {smp_*}
  south {ring_* tck trst_n tms tdi tdo tdo_en scan_* test_mode rst_n}
}
set clock_port clk
set south_pin_layer M7
set side_pin_layers {M4 M6}

# routing layers
set min_signal_layer M2
set max_signal_layer M7
set bank_top_layer M6
set power_layers {M8 M9}

# power grid
set rail_width 0.018
set m5_strap {0.12 2.16}
set m6_strap {0.288 8.64}
set m7_strap {0.544 10.8}
set m8_strap {2.0 12.5}
set m9_strap {4.0 50.0}
set bump_pitch 50.0

# placement
set place_density 0.60
set place_seed 3

# scan
set max_chain_length 900
set chain_spread_pct 5
