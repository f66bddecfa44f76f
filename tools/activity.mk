# Netlist simulations that give each workload its switching activity
