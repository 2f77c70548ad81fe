# Chain 5 loses its scan input: the input buffer takes a constant instead
s/\.A(\\scan_in\[5\] )/.A(1'b0)/
