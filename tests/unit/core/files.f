rtl/ibc_pkg.sv
rtl/ibc_front.sv
rtl/ibc_tracker.sv
rtl/ibc_wdist.sv
tests/unit/core/tb_core.sv
