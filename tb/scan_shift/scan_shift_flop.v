`timescale 1ns / 1ps

// The kit's model switches in zero time, so a flop whose clock passes more
// buffers than its neighbour's would take the neighbour's new value. The
// output is delayed by 50 ps in place of clock-to-output, so that every flop
// samples before any scan output moves.
module scan_shift_flop (QN, D, SE, SI, CLK);
  output QN;
  input D;
  input SE;
  input SI;
  input CLK;

  wire model_qn;

  SDFHx1_ASAP7_75t_R model (
    .QN  (model_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.05 QN = model_qn;

endmodule
