# Placed netlist for the scan shift simulation
read_db $::env(ODB)
write_verilog $::env(OUT)
