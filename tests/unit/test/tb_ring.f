../../../rtl/ibc_pkg.sv
../../../rtl/ibc_sync.sv
../../../rtl/ibc_rst_sync.sv
../../../rtl/ibc_ring_counter.sv
../../../rtl/ibc_ring.sv
tb_ring.sv
