# Mutant 21, read from the working folder that scripts/mutant_proof.sh fills
read_verilog -lib original/rtl/sram_512x32.v
read_verilog original/rtl/upstream_buffer.v
rename upstream_buffer upstream_buffer_original
read_verilog mutant/rtl/upstream_buffer.v
rename upstream_buffer upstream_buffer_mutant
read_verilog mutant/rtl/reset_sync.v
proc

# Macros cut out, so both copies read the same free data
cd upstream_buffer_original
rename pair_data[0] pair_data0
rename pair_data[1] pair_data1
rename macro_pair[0].read_select read_select0
rename macro_pair[1].read_select read_select1
rename macro_pair[0].write_select write_select0
rename macro_pair[1].write_select write_select1
expose -input w:pair_data0 w:pair_data1
expose w:read_address w:read_select0 w:read_select1 w:write_select0 w:write_select1 w:last_grant
delete t:sram_512x32
cd ..

cd upstream_buffer_mutant
rename pair_data[0] pair_data0
rename pair_data[1] pair_data1
rename macro_pair[0].read_select read_select0
rename macro_pair[1].read_select read_select1
rename macro_pair[0].write_select write_select0
rename macro_pair[1].write_select write_select1
expose -input w:pair_data0 w:pair_data1
expose w:read_address w:read_select0 w:read_select1 w:write_select0 w:write_select1 w:last_grant
delete t:sram_512x32
cd ..

# Miter
read_verilog -formal harness.v
hierarchy -check -top mutant_proof_buffer
proc
flatten
opt_clean
clk2fflogic
opt_clean
stat

# Induction from any start, checked from the first power-on reset on
sat -tempinduct -prove mismatch 0 -set-init reset_seen 0 -maxsteps 12 -verify -show-inputs -show-outputs -show clk,core_rst_n,original.read_pair,mutant.read_pair
