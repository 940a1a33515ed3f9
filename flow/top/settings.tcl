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
# None is set. Held at the die ends, the front end, tracker and output queue
# overflowed global routing or missed setup by up to 0.7 ns. A region for the
# mid-spine registers at the die centre (40 or 80 um long) left a dense strip
# of other cells along its east edge, where the spine overflowed after the
# clock tree, while the timing-driven placer alone keeps them near the middle.
set logic_groups {}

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
set min_clock_layer M4
set max_signal_layer M7
set route_adjustments {M2 0.3 M3-M7 0.15}
set bank_top_layer M6
set power_layers {M8 M9}

# power grid
set rail_width 0.018
set m5_strap {0.12 2.16}
set m6_strap {0.288 8.64}
# M7: width, nearest pitch to the partition column pitch, and the distance of
# the VDD and VSS centrelines in each pair
set m7_strap {0.544 10.8 1.2}
set m8_strap {2.0 12.5}
set m9_strap {4.0 50.0}
set bump_pitch 50.0

# cells
# Flops, latches and clock gates stay LVT, and DFFHQx4 and DFFLQx4 have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*_SL DFF*_SL DHL*_SL DLL*_SL SDF*_SL}

# placement
set place_density 0.35
set place_seed 3

# scan
set max_chain_length 900
set chain_spread_pct 5
set root_order {clk ring_clk tck}

# scan enable tree: one leaf buffer for each bin of 8.64 um by half the spine,
# one branch buffer for each eight columns of bins
set enable_bin_width 8.64
set enable_bin_height 24.03
set enable_branch_columns 8
set enable_leaf_buffer BUFx4f_ASAP7_75t_L
set enable_branch_buffer BUFx8_ASAP7_75t_L

# clock tree
# The trunk uses one cell at every level, so that its branches match.
# The leaf trees use no BUFx24: a leaf drives at most 32 sinks, and the
# internal power of BUFx24 leaves, which toggle in every idle cycle, takes
# the idle standard-cell power over its 4.52 mW goal (run drc-2).
set root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_gate_cell ICGx5_ASAP7_75t_L
set leaf_cluster_size 32
set delay_buffer BUFx2_ASAP7_75t_L
set leaf_skew 20
set balance_step 15
set balance_rounds 40

# timing repair, in ps
set setup_margin 10
set route_setup_margin 5
set hold_margin 8
set route_hold_margin 2

# detailed route, in seconds
set route_time_limit 3600
