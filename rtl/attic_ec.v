module attic_ec (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [15:0]  adc_valid,
  input  wire [159:0] adc_data,
  input  wire [15:0]  tx_valid,
  input  wire [63:0]  tx_symbol,
  output wire [15:0]  res_valid,
  output wire [191:0] res_data,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [31:0]  ring_out_data,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [9:0]   scan_out
);

  reg          reset_q;

  wire [5:0]   frame_valid;
  wire [191:0] frame_data;
  reg          ring_in_valid_q;
  reg  [31:0]  ring_in_data_q;
  wire         ring_in_clk;

  wire         clk_ready;
  wire [4:0]   access_request;
  wire [4:0]   access_grant;
  wire [4:0]   access_write;
  wire [39:0]  access_addr;
  wire [89:0]  access_wdata;
  wire [4:0]   reply_load;
  wire [4:0]   read_abort;
  wire [17:0]  reply_data;

  wire         command_valid;
  wire [2:0]   command_node;
  wire [7:0]   command_addr;
  wire         command_write;
  wire [17:0]  command_wdata;
  wire         command_done;
  wire [17:0]  command_rdata;

  wire [7:0]   mode_request;
  wire [7:0]   mode_state;
  wire [3:0]   port_clk_en;
  wire [3:0]   port_freeze;
  wire [3:0]   port_train;
  wire [3:0]   port_ctl_update;
  wire [3:0]   port_input_enable;
  wire [3:0]   port_output_enable;

  wire [31:0]  pole_changed;
  wire         pole_read;
  wire [4:0]   pole_read_index;
  wire         pole_read_grant;
  wire [17:0]  pole_read_data;
  wire [15:0]  pole_load;
  wire [3:0]   pole_section;
  wire [71:0]  pole_a;
  wire [71:0]  pole_a2;
  wire [71:0]  pole_a3;
  wire [71:0]  pole_a4;

  wire [15:0]  cfg_valid;
  wire [3:0]   cfg_write;
  wire [23:0]  cfg_addr;
  wire [71:0]  cfg_wdata;
  wire [15:0]  sts_valid;
  wire [287:0] sts_data;

  wire [63:0]  tile_scan_out;

  // reset register of the top
  (* keep *)
  always @(posedge clk) begin
    reset_q <= rst_n;
  end

  // ring input register
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_in_valid_q <= 1'b0;
    else
      ring_in_valid_q <= ring_in_valid;
  end

  ec_clock_gate ring_in_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_in_clk)
  );

  always @(posedge ring_in_clk) begin
    if (!ring_rst_n)
      ring_in_data_q <= 32'd0;
    else
      ring_in_data_q <= ring_in_data;
  end

  assign frame_valid[0]   = ring_in_valid_q;
  assign frame_data[31:0] = ring_in_data_q;

  // ring nodes, ports 0 to 3 then the global node
  genvar node;
  generate
    for (node = 0; node < 5; node = node + 1) begin : ring
      ec_ring_node #(
        .NODE (node)
      ) u_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .frame_in_valid  (frame_valid[node]),
        .frame_in_data   (frame_data[node*32 +: 32]),
        .frame_out_valid (frame_valid[node+1]),
        .frame_out_data  (frame_data[(node+1)*32 +: 32]),
        .clk_ready       (clk_ready),
        .access_request  (access_request[node]),
        .access_grant    (access_grant[node]),
        .access_write    (access_write[node]),
        .access_addr     (access_addr[node*8 +: 8]),
        .access_wdata    (access_wdata[node*18 +: 18]),
        .reply_load      (reply_load[node]),
        .read_abort      (read_abort[node]),
        .reply_data      (reply_data)
      );
    end
  endgenerate

  assign ring_out_valid = frame_valid[5];
  assign ring_out_data  = frame_data[191:160];

  ec_ring_bridge u_bridge (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (reset_q),
    .scan_en        (scan_en),
    .clk_ready      (clk_ready),
    .access_request (access_request),
    .access_grant   (access_grant),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .reply_load     (reply_load),
    .read_abort     (read_abort),
    .reply_data     (reply_data),
    .command_valid  (command_valid),
    .command_node   (command_node),
    .command_addr   (command_addr),
    .command_write  (command_write),
    .command_wdata  (command_wdata),
    .command_done   (command_done),
    .command_rdata  (command_rdata)
  );

  ec_config_hub u_hub (
    .clk             (clk),
    .rst_n           (reset_q),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_node    (command_node),
    .command_addr    (command_addr),
    .command_write   (command_write),
    .command_wdata   (command_wdata),
    .command_done    (command_done),
    .command_rdata   (command_rdata),
    .mode_request    (mode_request),
    .mode_state      (mode_state),
    .pole_changed    (pole_changed),
    .pole_read       (pole_read),
    .pole_read_index (pole_read_index),
    .pole_read_grant (pole_read_grant),
    .pole_read_data  (pole_read_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data)
  );

  ec_pole_engine u_pole_engine (
    .clk             (clk),
    .rst_n           (reset_q),
    .scan_en         (scan_en),
    .pole_changed    (pole_changed),
    .pole_read       (pole_read),
    .pole_read_index (pole_read_index),
    .pole_read_grant (pole_read_grant),
    .pole_read_data  (pole_read_data),
    .pole_load       (pole_load),
    .pole_section    (pole_section),
    .pole_a          (pole_a),
    .pole_a2         (pole_a2),
    .pole_a3         (pole_a3),
    .pole_a4         (pole_a4)
  );

  // one sequencer per port
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : sequencer
      ec_mode_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (reset_q),
        .scan_en       (scan_en),
        .request       (mode_request[port*2 +: 2]),
        .state         (mode_state[port*2 +: 2]),
        .ctl_clk_en    (port_clk_en[port]),
        .ctl_freeze    (port_freeze[port]),
        .ctl_train     (port_train[port]),
        .input_enable  (port_input_enable[port]),
        .output_enable (port_output_enable[port]),
        .ctl_update    (port_ctl_update[port])
      );
    end
  endgenerate

  // pair tiles, row r and column c serve pair 4r + c
  genvar pair;
  generate
    for (pair = 0; pair < 16; pair = pair + 1) begin : pair_tile
      wire        tile_adc_valid;
      wire [9:0]  tile_adc_data;
      wire        tile_tx_valid;
      wire [3:0]  tile_tx_symbol;
      wire        tile_res_valid;
      wire [11:0] tile_res_data;
      wire [3:0]  tile_scan_in;
      wire        ctl_clk;
      reg         tile_reset_q;
      reg         ctl_clk_en_q;
      reg         ctl_freeze_q;
      reg         ctl_train_q;

      // The reset and control copies are kept apart, one beside each tile.
      // The reset copy is taken from the top's reset register beside the pin,
      // since the pin alone cannot reach sixteen tiles across the die within
      // its budget.
      (* keep *)
      always @(posedge clk) begin
        tile_reset_q <= reset_q;
      end

      ec_clock_gate ctl_gate (
        .clk       (clk),
        .enable    (port_ctl_update[pair/4] | ~reset_q),
        .scan_en   (scan_en),
        .gated_clk (ctl_clk)
      );

      (* keep *)
      always @(posedge ctl_clk) begin
        if (!reset_q) begin
          ctl_clk_en_q <= 1'b0;
          ctl_freeze_q <= 1'b1;
          ctl_train_q  <= 1'b0;
        end else begin
          ctl_clk_en_q <= port_clk_en[pair/4];
          ctl_freeze_q <= port_freeze[pair/4];
          ctl_train_q  <= port_train[pair/4];
        end
      end

      ec_port_registers u_port_registers (
        .clk            (clk),
        .rst_n          (reset_q),
        .scan_en        (scan_en),
        .input_enable   (port_input_enable[pair/4]),
        .output_enable  (port_output_enable[pair/4]),
        .adc_valid      (adc_valid[pair]),
        .adc_data       (adc_data[pair*10 +: 10]),
        .tx_valid       (tx_valid[pair]),
        .tx_symbol      (tx_symbol[pair*4 +: 4]),
        .res_valid      (res_valid[pair]),
        .res_data       (res_data[pair*12 +: 12]),
        .tile_adc_valid (tile_adc_valid),
        .tile_adc_data  (tile_adc_data),
        .tile_tx_valid  (tile_tx_valid),
        .tile_tx_symbol (tile_tx_symbol),
        .tile_res_valid (tile_res_valid),
        .tile_res_data  (tile_res_data)
      );

      // chains 0 to 3 run through tiles 0 to 7, chains 4 to 7 through tiles 8 to 15
      if ((pair % 8) == 0) begin : chain_head
        assign tile_scan_in = scan_in[(pair/8)*4 +: 4];
      end else begin : chain_link
        assign tile_scan_in = tile_scan_out[(pair-1)*4 +: 4];
      end

      ec_tile u_tile (
        .clk          (clk),
        .rst_n        (tile_reset_q),
        .adc_valid    (tile_adc_valid),
        .adc_data     (tile_adc_data),
        .tx_valid     (tile_tx_valid),
        .tx_symbol    (tile_tx_symbol),
        .res_valid    (tile_res_valid),
        .res_data     (tile_res_data),
        .ctl_clk_en   (ctl_clk_en_q),
        .ctl_freeze   (ctl_freeze_q),
        .ctl_train    (ctl_train_q),
        .cfg_valid    (cfg_valid[pair]),
        .cfg_write    (cfg_write[pair/4]),
        .cfg_addr     (cfg_addr[(pair/4)*6 +: 6]),
        .cfg_wdata    (cfg_wdata[(pair/4)*18 +: 18]),
        .sts_valid    (sts_valid[pair]),
        .sts_data     (sts_data[pair*18 +: 18]),
        .pole_load    (pole_load[pair]),
        .pole_section (pole_section[pair/4]),
        .pole_a       (pole_a[(pair/4)*18 +: 18]),
        .pole_a2      (pole_a2[(pair/4)*18 +: 18]),
        .pole_a3      (pole_a3[(pair/4)*18 +: 18]),
        .pole_a4      (pole_a4[(pair/4)*18 +: 18]),
        .scan_en      (scan_en),
        .scan_in      (tile_scan_in),
        .scan_out     (tile_scan_out[pair*4 +: 4])
      );
    end
  endgenerate

  // scan stitching of the top's own registers is done by the flow
  assign scan_out[3:0] = tile_scan_out[31:28];
  assign scan_out[7:4] = tile_scan_out[63:60];
  assign scan_out[9:8] = 2'b00;

endmodule
