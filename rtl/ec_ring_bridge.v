module ec_ring_bridge (
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // ring side
  output wire         clk_ready,
  input  wire [4:0]   access_request,
  output wire [4:0]   access_grant,
  input  wire [4:0]   access_write,
  input  wire [39:0]  access_addr,
  input  wire [89:0]  access_wdata,
  output wire [4:0]   reply_load,
  output wire [4:0]   read_abort,
  output wire [17:0]  reply_data,

  // clk side
  output reg          command_valid,
  output reg  [2:0]   command_node,
  output reg  [7:0]   command_addr,
  output reg          command_write,
  output reg  [17:0]  command_wdata,
  input  wire         command_done,
  input  wire [17:0]  command_rdata
);

  wire        bridge_free;
  wire        granted;
  reg  [2:0]  grant_node;
  wire        ack_seen;
  wire        request_seen;
  wire        held_clk;
  wire        start;
  wire        command_clk;
  wire        reply_clk;
  reg         request_q;
  reg  [2:0]  owner_q;
  reg         held_write_q;
  reg  [7:0]  held_addr_q;
  reg  [17:0] held_wdata_q;
  reg         busy_q;
  reg         ack_q;
  reg  [17:0] reply_q;
  integer     node;

  // synchronizers
  ec_sync clk_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (rst_n),
    .data_out (clk_ready)
  );

  ec_sync ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (ack_q),
    .data_out (ack_seen)
  );

  ec_sync request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  // fixed-priority grant, lowest node first
  assign bridge_free = ~request_q & ~ack_seen;
  assign access_grant[0] = bridge_free & access_request[0];
  assign access_grant[1] = bridge_free & access_request[1] & ~access_request[0];
  assign access_grant[2] = bridge_free & access_request[2] & ~|access_request[1:0];
  assign access_grant[3] = bridge_free & access_request[3] & ~|access_request[2:0];
  assign access_grant[4] = bridge_free & access_request[4] & ~|access_request[3:0];
  assign granted = |access_grant;

  always @(*) begin
    grant_node = 3'd0;
    for (node = 4; node >= 0; node = node - 1)
      if (access_grant[node])
        grant_node = node[2:0];
  end

  // ring side request
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
    end else begin
      if (granted)
        request_q <= 1'b1;
      else if (ack_seen | ~clk_ready)
        request_q <= 1'b0;
    end
  end

  ec_clock_gate held_gate (
    .clk       (ring_clk),
    .enable    (granted | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always @(posedge held_clk) begin
    if (!ring_rst_n) begin
      owner_q      <= 3'd0;
      held_write_q <= 1'b0;
      held_addr_q  <= 8'd0;
      held_wdata_q <= 18'd0;
    end else begin
      owner_q      <= grant_node;
      held_write_q <= access_write[grant_node];
      held_addr_q  <= access_addr[grant_node*8 +: 8];
      held_wdata_q <= access_wdata[grant_node*18 +: 18];
    end
  end

  // a seen acknowledge completes the read even if the reset flag arrives with it
  genvar index;
  generate
    for (index = 0; index < 5; index = index + 1) begin : owner
      assign reply_load[index] = request_q & ack_seen & ~held_write_q & (owner_q == index);
      assign read_abort[index] = request_q & ~ack_seen & ~clk_ready & ~held_write_q & (owner_q == index);
    end
  endgenerate

  assign reply_data = reply_q;

  // clk side
  assign start = request_seen & ~busy_q & ~ack_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      ack_q         <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= start;

      if (start)
        busy_q <= 1'b1;
      else if (command_done)
        busy_q <= 1'b0;

      if (command_done)
        ack_q <= 1'b1;
      else if (~request_seen)
        ack_q <= 1'b0;
    end
  end

  ec_clock_gate command_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always @(posedge command_clk) begin
    if (!rst_n) begin
      command_node  <= 3'd0;
      command_addr  <= 8'd0;
      command_write <= 1'b0;
      command_wdata <= 18'd0;
    end else begin
      command_node  <= owner_q;
      command_addr  <= held_addr_q;
      command_write <= held_write_q;
      command_wdata <= held_wdata_q;
    end
  end

  // reply data has no reset, so it stays stable under the acknowledge
  // through a clk-side reset
  ec_clock_gate reply_gate (
    .clk       (clk),
    .enable    (command_done & ~command_write),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk) begin
    reply_q <= command_rdata;
  end

endmodule
