# Lane-level testbench of the accumulate and mean arithmetic
