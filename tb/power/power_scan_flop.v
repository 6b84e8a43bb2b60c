`timescale 1ns / 1ps

// The kit's model holds its state in a primitive that Verilator updates at
// once, so a flop whose scan input comes straight from another flop's output
// takes that flop's new value in the same edge: chains in shift measured
// half their length. This model samples before any flop updates and has the
// kit cell's function and starting state.
module power_scan_flop (QN, D, SE, SI, CLK);
  output QN;
  input D;
  input SE;
  input SI;
  input CLK;

  reg state_n = 1'b0;

  always @(posedge CLK) state_n <= ~(SE ? SI : D);

  assign QN = state_n;

endmodule
