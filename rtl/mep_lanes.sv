module mep_lanes #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_low_n,
  input  logic        rst_high_n,
  input  logic        scan_en,

  input  logic [11:0] feed_i,
  input  logic [11:0] feed_q,

  input  logic        root_valid,
  input  logic        root_pass,
  input  logic        root_first,
  input  logic        root_last,
  input  logic        root_snap,
  input  logic        root_neg,
  input  logic [3:0]  root_shift,
  input  logic        root_add,
  input  logic        root_sub,

  input  logic        hold_shift,
  output logic        take,
  output logic [24:0] hold_i,
  output logic [24:0] hold_q
);

  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int FANOUT      = 8;
  localparam int MIDS        = (GROUPS + FANOUT - 1) / FANOUT;

  // broadcast word: valid, pass, first, last, snap, neg, shift[3:0], add, sub
  localparam int VALID = 11;
  localparam int PASS  = 10;
  localparam int FIRST = 9;
  localparam int LAST  = 8;
  localparam int SNAP  = 7;
  localparam int NEG   = 6;

  logic [11:0] root;

  assign root = {root_valid, root_pass, root_first, root_last, root_snap, root_neg,
                 root_shift, root_add, root_sub};

  // fan-out tree, at most eight loads a register
  logic [MIDS-1:0][11:0]   mid;
  logic [GROUPS-1:0][11:0] leaf;

  // the lower groups take the reset of the lanes' low half, the rest the high half's
  localparam int LOW_GROUPS = (GROUPS + 1) / 2;
  localparam int LOW_MIDS   = (MIDS + 1) / 2;

  logic [GROUPS-1:0] group_rst_n;
  logic [MIDS-1:0]   mid_rst_n;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_reset
    assign group_rst_n[g] = g < LOW_GROUPS ? rst_low_n : rst_high_n;
  end

  for (genvar m = 0; m < MIDS; m++) begin : g_mid
    assign mid_rst_n[m] = m < LOW_MIDS ? rst_low_n : rst_high_n;

    logic [11:0] word;

    always_ff @(posedge clk or negedge mid_rst_n[m]) begin
      if (!mid_rst_n[m]) begin
        word <= '0;
      end else begin
        word <= root;
      end
    end

    assign mid[m] = word;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_leaf
    logic [11:0] word;

    always_ff @(posedge clk or negedge group_rst_n[g]) begin
      if (!group_rst_n[g]) begin
        word <= '0;
      end else begin
        word <= mid[g / FANOUT];
      end
    end

    assign leaf[g] = word;
  end

  // samples aligned with the leaf registers
  logic [23:0] feed_4;
  logic [23:0] feed_5;
  logic [23:0] feed_6;

  always_ff @(posedge clk) begin
    feed_4 <= {feed_q, feed_i};
    feed_5 <= feed_4;
    feed_6 <= feed_5;
  end

  // accumulate stage and holding control of each group
  logic [GROUPS-1:0] acc_valid;
  logic [GROUPS-1:0] group_take;

  for (genvar g = 0; g < GROUPS; g++) begin : g_accumulate
    logic valid;
    logic last;
    logic group_done;

    always_ff @(posedge clk or negedge group_rst_n[g]) begin
      if (!group_rst_n[g]) begin
        valid      <= 1'b0;
        last       <= 1'b0;
        group_done <= 1'b0;
      end else begin
        valid      <= leaf[g][VALID] & leaf[g][PASS];
        last       <= leaf[g][LAST];
        group_done <= valid & last;
      end
    end

    assign acc_valid[g]  = valid;
    assign group_take[g] = group_done;
  end

  assign take = group_take[0];

  // clock gates of each group
  logic [GROUPS-1:0] window_clk;
  logic [GROUPS-1:0] shadow_clk;
  logic [GROUPS-1:0] acc_clk;
  logic [GROUPS-1:0] hold_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mep_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (leaf[g][VALID]),
      .test_enable (scan_en),
      .gclk        (window_clk[g])
    );

    mep_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (leaf[g][VALID] & leaf[g][SNAP]),
      .test_enable (scan_en),
      .gclk        (shadow_clk[g])
    );

    mep_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_valid[g]),
      .test_enable (scan_en),
      .gclk        (acc_clk[g])
    );

    mep_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (group_take[g] | hold_shift),
      .test_enable (scan_en),
      .gclk        (hold_clk[g])
    );
  end

  // lanes, window and holding chain running towards lane 0
  logic [LANES:0][23:0] window_chain;
  logic [LANES:0][49:0] hold_chain;

  assign window_chain[LANES] = feed_6;
  assign hold_chain[LANES]   = '0;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int G = j / GROUP_LANES;

    mep_lane u_lane (
      .window_clk (window_clk[G]),
      .shadow_clk (shadow_clk[G]),
      .acc_clk    (acc_clk[G]),
      .hold_clk   (hold_clk[G]),
      .window_in  (window_chain[j + 1]),
      .window_out (window_chain[j]),
      .load       (leaf[G][LAST]),
      .shift      (leaf[G][5:2]),
      .add        (leaf[G][1]),
      .sub        (leaf[G][0]),
      .first      (leaf[G][FIRST]),
      .neg        (leaf[G][NEG]),
      .take       (group_take[G]),
      .hold_in    (hold_chain[j + 1]),
      .hold_out   (hold_chain[j])
    );
  end

  assign hold_i = hold_chain[0][24:0];
  assign hold_q = hold_chain[0][49:25];

endmodule
