# Cell counts by unit: the same mapping as synthesis, with the hierarchy kept
yosys -import

set lib $::env(SLOW_LIB)
read_liberty -lib $lib
foreach sram $::env(SRAM_LIBS) {
    read_liberty -lib $sram
}
read_verilog -sv {*}$::env(RTL_FILES)
hierarchy -check -top npv_gateway

synth -top npv_gateway -noabc
dfflibmap -liberty $lib
abc -D 12000 -liberty $lib
opt_clean -purge
tee -o $::env(REPORT) stat -liberty $lib
