// The chip netlist alone, for the simulator's annotation summary of an SDF
`timescale 1ns / 10fs

module annotation_tb;
  neva_fep dut ();
  initial #1 $finish;
endmodule
