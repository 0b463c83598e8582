../../../rtl/dtl_bank_ram.sv
../../../rtl/macros/fakeram7_256x256.v
../../../rtl/dtl_banks.sv
../../../rtl/dtl_scanout.sv
tb_dtl_readout.sv
