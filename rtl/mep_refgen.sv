module mep_refgen #(
  parameter int LANES = 64
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       token_valid,
  input  logic       token_pass,
  input  logic [9:0] token_n,
  input  logic       token_sync,
  input  logic       token_odd,

  input  logic [2:0] reference_decision,

  output logic       root_valid,
  output logic       root_pass,
  output logic       root_first,
  output logic       root_last,
  output logic       root_snap,
  output logic       root_neg,
  output logic [3:0] root_shift,
  output logic       root_add,
  output logic       root_sub
);

  localparam logic [8:0] PN511_START = 9'b000000010;
  localparam logic [5:0] PN63_START  = 6'b111001;

  // token decode
  logic pass_n;
  logic data_n;
  logic pn511_n;
  logic pn63_n;
  logic invert_n;
  logic pn511_start_n;
  logic pn63_start_n;

  assign pass_n        = token_valid & token_pass;
  assign data_n        = pass_n & ~token_sync;
  assign pn511_n       = pass_n & token_sync & (token_n >= 10'd4) & (token_n <= 10'd514);
  assign pn63_n        = pass_n & token_sync & (token_n >= 10'd515) & (token_n <= 10'd703);
  assign invert_n      = token_odd & (token_n >= 10'd578) & (token_n <= 10'd640);
  assign pn511_start_n = token_n == 10'd4;
  assign pn63_start_n  = (token_n == 10'd515) | (token_n == 10'd578) | (token_n == 10'd641);

  // delay to the ring read data
  localparam int FLAGS = 10;

  logic [FLAGS-1:0] flags_1;
  logic [FLAGS-1:0] flags_2;
  logic [FLAGS-1:0] flags_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_1 <= '0;
      flags_2 <= '0;
      flags_3 <= '0;
    end else begin
      flags_1 <= {token_valid,
                  pass_n,
                  pass_n & (token_n == 10'd0),
                  pass_n & (token_n == 10'd831),
                  pass_n & (token_n == 10'(LANES)),
                  data_n,
                  pn511_n,
                  pn63_n,
                  invert_n,
                  pn511_start_n | pn63_start_n};
      flags_2 <= flags_1;
      flags_3 <= flags_2;
    end
  end

  logic valid_3;
  logic pass_3;
  logic first_3;
  logic last_3;
  logic snap_3;
  logic data_3;
  logic pn511_3;
  logic pn63_3;
  logic invert_3;
  logic restart_3;

  assign {valid_3, pass_3, first_3, last_3, snap_3, data_3, pn511_3, pn63_3, invert_3, restart_3} = flags_3;

  // sequence generators
  logic [8:0] pn511_state;
  logic [5:0] pn63_state;
  logic [8:0] pn511_now;
  logic [5:0] pn63_now;

  assign pn511_now = restart_3 ? PN511_START : pn511_state;
  assign pn63_now  = restart_3 ? PN63_START : pn63_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn511_state <= PN511_START;
      pn63_state  <= PN63_START;
    end else begin
      if (pn511_3) begin
        pn511_state <= {pn511_now[7:0],
                        pn511_now[8] ^ pn511_now[7] ^ pn511_now[5] ^ pn511_now[4] ^ pn511_now[2] ^ pn511_now[1]};
      end
      if (pn63_3) begin
        pn63_state <= {pn63_now[4:0], pn63_now[5] ^ pn63_now[4]};
      end
    end
  end

  // level as sign and magnitude index (1, 3, 5, 7)
  logic       neg;
  logic [1:0] magnitude;
  logic       nonzero;

  always_comb begin
    neg       = 1'b0;
    magnitude = 2'd0;
    nonzero   = 1'b0;
    if (data_3) begin
      neg       = ~reference_decision[2];
      magnitude = reference_decision[2] ? reference_decision[1:0] : ~reference_decision[1:0];
      nonzero   = 1'b1;
    end else if (pn511_3) begin
      neg       = ~pn511_now[8];
      magnitude = 2'd2;
      nonzero   = 1'b1;
    end else if (pn63_3) begin
      neg       = ~pn63_now[5] ^ invert_3;
      magnitude = 2'd2;
      nonzero   = 1'b1;
    end
  end

  // root of the broadcast tree, decoded into shift-and-add selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_pass  <= 1'b0;
      root_first <= 1'b0;
      root_last  <= 1'b0;
      root_snap  <= 1'b0;
      root_neg   <= 1'b0;
      root_shift <= '0;
      root_add   <= 1'b0;
      root_sub   <= 1'b0;
    end else begin
      root_valid <= valid_3;
      root_pass  <= pass_3;
      root_first <= first_3;
      root_last  <= last_3;
      root_snap  <= snap_3;
      root_neg   <= neg;
      root_shift <= {4{nonzero}} & (4'd1 << magnitude);
      root_add   <= nonzero & (magnitude == 2'd1 || magnitude == 2'd2);
      root_sub   <= nonzero & (magnitude == 2'd3);
    end
  end

endmodule
