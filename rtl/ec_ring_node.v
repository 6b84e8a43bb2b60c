module ec_ring_node #(
  parameter [2:0] NODE = 3'd0
) (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        scan_en,
  input  wire        frame_in_valid,
  input  wire [31:0] frame_in_data,
  output reg         frame_out_valid,
  output reg  [31:0] frame_out_data,
  input  wire        clk_ready,
  output wire        access_request,
  input  wire        access_grant,
  output wire        access_write,
  output wire [7:0]  access_addr,
  output wire [17:0] access_wdata,
  input  wire        reply_load,
  input  wire        read_abort,
  input  wire [17:0] reply_data
);

  localparam [1:0] OP_EMPTY = 2'd0;
  localparam [1:0] OP_READ  = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;
  localparam [1:0] OP_POLL  = 2'd3;

  wire        busy;
  wire [1:0]  op;
  wire        addressed;
  wire        access;
  wire        poll;
  wire        poll_reply;
  wire        frame_clk;
  wire        reply_clk;
  reg  [31:0] frame_next;
  reg         outstanding_q;
  reg         ready_q;
  reg  [17:0] reply_q;

  // frame decode
  assign busy      = frame_in_data[31];
  assign op        = frame_in_data[30:29];
  assign addressed = frame_in_valid & ~busy & (frame_in_data[28:26] == NODE);
  assign access    = addressed & ((op == OP_READ) | (op == OP_WRITE));
  assign poll      = addressed & (op == OP_POLL);
  assign poll_reply = poll & ready_q;

  assign access_request = access & ~outstanding_q & clk_ready;
  assign access_write   = (op == OP_WRITE);
  assign access_addr    = frame_in_data[25:18];
  assign access_wdata   = frame_in_data[17:0];

  // frame returned to the ring
  always @(*) begin
    frame_next = frame_in_data;
    if (access & ~access_grant)
      frame_next[31] = 1'b1;
    if (poll) begin
      if (ready_q)
        frame_next[17:0] = reply_q;
      else if (outstanding_q)
        frame_next[31] = 1'b1;
      else
        frame_next[30:29] = OP_EMPTY;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      frame_out_valid <= 1'b0;
    else
      frame_out_valid <= frame_in_valid;
  end

  ec_clock_gate frame_gate (
    .clk       (ring_clk),
    .enable    (frame_in_valid | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always @(posedge frame_clk) begin
    if (!ring_rst_n)
      frame_out_data <= 32'd0;
    else
      frame_out_data <= frame_next;
  end

  // read state
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      outstanding_q <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (access_grant & (op == OP_READ))
        outstanding_q <= 1'b1;
      else if (poll_reply | read_abort)
        outstanding_q <= 1'b0;

      if (reply_load)
        ready_q <= 1'b1;
      else if (poll_reply)
        ready_q <= 1'b0;
    end
  end

  // reply data, taken from the clk side while its acknowledge is seen high
  ec_clock_gate reply_gate (
    .clk       (ring_clk),
    .enable    (reply_load | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk) begin
    if (!ring_rst_n)
      reply_q <= 18'd0;
    else
      reply_q <= reply_data;
  end

endmodule
