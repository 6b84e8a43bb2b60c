module ec_mode_sequencer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire [1:0] request,
  output reg  [1:0] state,
  output reg        ctl_clk_en,
  output reg        ctl_freeze,
  output reg        ctl_train,
  output reg        input_enable,
  output reg        output_enable,
  output reg        ctl_update
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] WAKE   = 2'd1;
  localparam [1:0] ACTIVE = 2'd2;
  localparam [1:0] DRAIN  = 2'd3;

  localparam [11:0] WAKE_LAST   = 12'd63;
  localparam [11:0] DRAIN_LAST  = 12'd2199;
  localparam [11:0] DRAIN_FLUSH = 12'd8;

  reg  [1:0]  state_next;
  reg  [11:0] count_next;
  reg  [11:0] count_q;
  reg  [2:0]  ctl_next;
  wire        count_clk;

  // the count is 0 on entry to WAKE and DRAIN, and back at 0 when they end
  always @(*) begin
    state_next = state;
    count_next = count_q;
    case (state)
      IDLE: begin
        if (request != 2'd0)
          state_next = WAKE;
      end
      WAKE: begin
        if (count_q == WAKE_LAST) begin
          state_next = ACTIVE;
          count_next = 12'd0;
        end else begin
          count_next = count_q + 12'd1;
        end
      end
      ACTIVE: begin
        if (request == 2'd0)
          state_next = DRAIN;
      end
      default: begin
        if (count_q == DRAIN_LAST) begin
          state_next = IDLE;
          count_next = 12'd0;
        end else begin
          count_next = count_q + 12'd1;
        end
      end
    endcase
  end

  ec_clock_gate count_gate (
    .clk       (clk),
    .enable    ((state == WAKE) | (state == DRAIN) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n)
      count_q <= 12'd0;
    else
      count_q <= count_next;
  end

  // outputs follow the next state, so they change with it. ctl_update
  // marks the cycle after a change of the ctl_ outputs, in which the
  // copies beside the tiles load.
  always @(*) begin
    ctl_next[0] = (state_next != IDLE);
    ctl_next[1] = (state_next != ACTIVE);
    ctl_next[2] = (state_next == ACTIVE) & (request == 2'd1);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ctl_clk_en    <= 1'b0;
      ctl_freeze    <= 1'b1;
      ctl_train     <= 1'b0;
      ctl_update    <= 1'b0;
      input_enable  <= 1'b0;
      output_enable <= 1'b0;
    end else begin
      state         <= state_next;
      ctl_clk_en    <= ctl_next[0];
      ctl_freeze    <= ctl_next[1];
      ctl_train     <= ctl_next[2];
      ctl_update    <= (ctl_next != {ctl_train, ctl_freeze, ctl_clk_en});
      input_enable  <= (state_next == WAKE) | (state_next == ACTIVE);
      output_enable <= (state_next == WAKE) | (state_next == ACTIVE) |
                       ((state_next == DRAIN) & (count_next < DRAIN_FLUSH));
    end
  end

endmodule
