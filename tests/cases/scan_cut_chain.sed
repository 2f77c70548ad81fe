# Chain 5 loses its scan input: the cells on the port take a constant instead
# (split bits, as in netlists before whole bus ports, and a bus bit)
s/\.A(\\scan_in\[5\] )/.A(1'b0)/
s/\.A(scan_in\[5\])/.A(1'b0)/
