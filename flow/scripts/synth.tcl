# Synthesis to sky130_fd_sc_hd at the slow corner
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set lib $::env(SLOW_LIB)
set sram_libs $::env(SRAM_LIBS)

# Standard cells and SRAMs are black boxes here
read_liberty -lib $lib
foreach sram $sram_libs {
    read_liberty -lib $sram
}

# RTL
read_verilog -sv {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis, flattened. Adders stay generic so that ABC can
# restructure them for delay instead of inheriting ripple chains.
synth -top $top -flatten -noabc
opt_clean -purge

# Register names survive mapping, so equivalence and the SDC can name them
splitnets
yosys rename -wire t:*DFF*
stat

# Clock gates for every group of eight or more flops on one load enable,
# so that idle registers take no clock edge. Flops behind a gate of the
# RTL keep their enable as a mux, so that no gate is cascaded below another.
yosys select -set behind_gates t:sky130_fd_sc_hd__sdlclkp_4 %co:+\[GCLK\] %co:+\[C\] {t:$_*DFF*E_*} %i
dffunmap -ce-only @behind_gates
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# The inferred gates open in test mode like the RTL's own
tee -q -o $::env(OUT).gates select -list t:sky130_fd_sc_hd__sdlclkp_4 n:*gate_cell %d
set gates [open $::env(OUT).gates]
set inferred 0
foreach line [split [read $gates] \n] {
    if {[regexp {^npv_gateway/(.+)$} $line -> cell]} {
        connect -port $cell SCE test_mode
        incr inferred
    }
}
close $gates
if {$inferred == 0} {
    error "no clock gate inferred"
}
puts "clock gates inferred: $inferred"

# Flops, then logic mapped for delay against the core period
dfflibmap -liberty $lib
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
abc -D 12000 -liberty $lib {*}$dont_use
opt_clean -purge

# Ties and buffered port assignments; bus ports stay whole
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

tee -o $::env(REPORT) stat -liberty $lib {*}[concat {*}[lmap sram $sram_libs {list -liberty $sram}]]
write_verilog -noattr -noexpr -nohex -nodec $out
