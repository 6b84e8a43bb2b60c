module ec_config_hub (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // access from the bridge
  input  wire         command_valid,
  input  wire [2:0]   command_node,
  input  wire [7:0]   command_addr,
  input  wire         command_write,
  input  wire [17:0]  command_wdata,
  output wire         command_done,
  output wire [17:0]  command_rdata,

  // mode sequencers
  output wire [7:0]   mode_request,
  input  wire [7:0]   mode_state,

  // pole engine
  output wire [31:0]  pole_changed,
  input  wire         pole_read,
  input  wire [4:0]   pole_read_index,
  output wire         pole_read_grant,
  output reg  [17:0]  pole_read_data,

  // tiles, one row of four per port
  output reg  [15:0]  cfg_valid,
  output wire [3:0]   cfg_write,
  output wire [23:0]  cfg_addr,
  output wire [71:0]  cfg_wdata,
  input  wire [15:0]  sts_valid,
  input  wire [287:0] sts_data
);

  localparam [7:0] INFO_ADDR      = 8'h24;
  localparam [5:0] TILE_INFO_ADDR = 6'h30;

  wire         global_access;
  wire         info_read;
  wire         tile_access;
  wire         tile_read;
  wire         tile_issue;
  wire [3:0]   tile_index;
  wire [5:0]   tile_addr;
  wire         pole_write;
  wire         pole_ring_read;
  wire [4:0]   table_index;
  wire         mode_write;
  wire         tile_done;
  reg  [17:0]  global_rdata;
  reg  [7:0]   mode_request_q;
  wire [575:0] pole_table;
  reg  [31:0]  changed_q;
  reg          pending_q;
  reg  [1:0]   pending_row_q;
  reg          pole_pending_q;
  wire [3:0]   capture_valid;
  wire [71:0]  capture_data;
  wire         changed_clk;
  wire         table_read_clk;
  wire         valid_clk;
  wire         mode_clk;
  wire         pending_clk;

  // decode
  assign global_access  = command_node[2];
  assign info_read      = global_access & ~command_write & (command_addr == INFO_ADDR);
  assign tile_access    = ~global_access | info_read;
  assign tile_read      = tile_access & ~command_write;
  assign tile_issue     = command_valid & tile_access;
  assign tile_index     = info_read ? 4'd0 : {command_node[1:0], command_addr[7:6]};
  assign tile_addr      = info_read ? TILE_INFO_ADDR : command_addr[5:0];
  assign pole_write     = command_valid & global_access & command_write & (command_addr[7:5] == 3'b000);
  assign pole_ring_read = command_valid & global_access & ~command_write & (command_addr[7:5] == 3'b000);
  assign mode_write     = command_valid & global_access & command_write & (command_addr[7:2] == 6'b001000);

  // pole table, one gate per entry
  genvar entry;
  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : table_entry
      wire        entry_clk;
      reg  [17:0] value_q;

      ec_clock_gate entry_gate (
        .clk       (clk),
        .enable    ((pole_write & (command_addr[4:0] == entry)) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (!rst_n)
          value_q <= 18'd0;
        else
          value_q <= command_wdata;
      end

      assign pole_table[entry*18 +: 18] = value_q;
    end
  endgenerate

  // change marks, a write in the cycle of the engine's read sets the mark again
  ec_clock_gate changed_gate (
    .clk       (clk),
    .enable    (pole_write | pole_read_grant | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (changed_clk)
  );

  generate
    for (entry = 0; entry < 32; entry = entry + 1) begin : mark
      always @(posedge changed_clk) begin
        if (!rst_n)
          changed_q[entry] <= 1'b0;
        else if (pole_write & (command_addr[4:0] == entry))
          changed_q[entry] <= 1'b1;
        else if (pole_read_grant & (pole_read_index == entry))
          changed_q[entry] <= 1'b0;
      end
    end
  endgenerate

  assign pole_changed = changed_q;

  // one registered read port, the ring first and the engine otherwise
  assign pole_read_grant = pole_read & ~pole_ring_read;
  assign table_index     = pole_ring_read ? command_addr[4:0] : pole_read_index;

  ec_clock_gate table_read_gate (
    .clk       (clk),
    .enable    (pole_read | pole_ring_read | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_read_clk)
  );

  always @(posedge table_read_clk) begin
    if (!rst_n)
      pole_read_data <= 18'd0;
    else
      pole_read_data <= pole_table[table_index*18 +: 18];
  end

  always @(posedge clk) begin
    if (!rst_n)
      pole_pending_q <= 1'b0;
    else
      pole_pending_q <= pole_ring_read;
  end

  // mode requests
  ec_clock_gate mode_gate (
    .clk       (clk),
    .enable    (mode_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (mode_clk)
  );

  // one field per port, written by constant index: a variable part-select
  // on the left reads back wrongly once Yosys has written it out again
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : mode_field
      always @(posedge mode_clk) begin
        if (!rst_n)
          mode_request_q[port*2 +: 2] <= 2'd0;
        else if (command_addr[1:0] == port)
          mode_request_q[port*2 +: 2] <= command_wdata[1:0];
      end
    end
  endgenerate

  assign mode_request = mode_request_q;

  // global read data
  always @(*) begin
    global_rdata = 18'd0;
    if (command_addr[7:2] == 6'b001000)
      global_rdata = {14'd0, mode_state[{command_addr[1:0], 1'b0} +: 2], mode_request_q[{command_addr[1:0], 1'b0} +: 2]};
  end

  // tile access bus, registered per row
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : cfg_row
      wire       row_clk;
      reg        write_q;
      reg  [5:0] addr_q;
      reg  [17:0] wdata_q;

      ec_clock_gate row_gate (
        .clk       (clk),
        .enable    ((tile_issue & (tile_index[3:2] == row)) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        if (!rst_n) begin
          write_q <= 1'b0;
          addr_q  <= 6'd0;
          wdata_q <= 18'd0;
        end else begin
          write_q <= command_write;
          addr_q  <= tile_addr;
          wdata_q <= command_wdata;
        end
      end

      assign cfg_write[row]            = write_q;
      assign cfg_addr[row*6 +: 6]      = addr_q;
      assign cfg_wdata[row*18 +: 18]   = wdata_q;
    end
  endgenerate

  ec_clock_gate valid_gate (
    .clk       (clk),
    .enable    (tile_issue | (|cfg_valid) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (!rst_n)
      cfg_valid <= 16'd0;
    else
      cfg_valid <= {15'd0, tile_issue} << tile_index;
  end

  // read-back capture, one register per row. one read is in flight at a
  // time, so the row register takes the OR of its tiles' valid data.
  generate
    for (row = 0; row < 4; row = row + 1) begin : capture
      wire        capture_clk;
      wire        row_valid;
      reg  [17:0] row_data;
      reg         valid_q;
      reg  [17:0] data_q;
      integer     column;

      assign row_valid = |sts_valid[row*4 +: 4];

      always @(*) begin
        row_data = 18'd0;
        for (column = 0; column < 4; column = column + 1)
          if (sts_valid[row*4 + column])
            row_data = row_data | sts_data[(row*4 + column)*18 +: 18];
      end

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= row_valid;
      end

      ec_clock_gate capture_gate (
        .clk       (clk),
        .enable    (row_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
      );

      always @(posedge capture_clk) begin
        if (!rst_n)
          data_q <= 18'd0;
        else
          data_q <= row_data;
      end

      assign capture_valid[row]          = valid_q;
      assign capture_data[row*18 +: 18] = data_q;
    end
  endgenerate

  // pending tile read
  always @(posedge clk) begin
    if (!rst_n)
      pending_q <= 1'b0;
    else if (command_valid & tile_read)
      pending_q <= 1'b1;
    else if (tile_done)
      pending_q <= 1'b0;
  end

  ec_clock_gate pending_gate (
    .clk       (clk),
    .enable    ((command_valid & tile_read) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (!rst_n)
      pending_row_q <= 2'd0;
    else
      pending_row_q <= tile_index[3:2];
  end

  assign tile_done = pending_q & capture_valid[pending_row_q];

  // response to the bridge
  assign command_done  = (command_valid & ~tile_read & ~pole_ring_read) | tile_done | pole_pending_q;
  assign command_rdata = pending_q      ? capture_data[pending_row_q*18 +: 18] :
                         pole_pending_q ? pole_read_data :
                         global_rdata;

endmodule
