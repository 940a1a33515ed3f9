../../../rtl/ibc_pkg.sv
../../../rtl/ibc_sync.sv
../../../rtl/ibc_tap.sv
tap_driver.sv
tb_tap.sv
