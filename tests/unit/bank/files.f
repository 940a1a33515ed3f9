../../../rtl/ibc_pkg.sv
../../../models/fakeram_256x128.sv
../../../models/ICGx2_ASAP7_75t_L.sv
../../../rtl/ibc_icg.sv
../../../rtl/ibc_sram.sv
../../../rtl/ibc_bank.sv
tb_ibc_bank.sv
