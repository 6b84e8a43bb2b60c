module ec_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire data_in,
  output wire data_out
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
