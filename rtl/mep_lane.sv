module mep_lane (
  input  logic        window_clk,
  input  logic        shadow_clk,
  input  logic        acc_clk,
  input  logic        hold_clk,

  input  logic [23:0] window_in,
  output logic [23:0] window_out,
  input  logic        load,

  input  logic [3:0]  shift,
  input  logic        add,
  input  logic        sub,

  input  logic        first,
  input  logic        neg,

  input  logic        take,
  input  logic [49:0] hold_in,
  output logic [49:0] hold_out
);

  // sample window and its shadow, {q, i}
  logic [23:0] window;
  logic [23:0] shadow;

  always_ff @(posedge window_clk) begin
    window <= load ? shadow : window_in;
  end

  always_ff @(posedge shadow_clk) begin
    shadow <= window;
  end

  assign window_out = window;

  // sample times level magnitude, as shift and add
  function automatic logic [14:0] scale(input logic [11:0] x, input logic [3:0] shift_select,
                                        input logic add_x, input logic sub_x);
    logic [14:0] wide;
    logic [14:0] term_a;
    logic [14:0] term_b;

    wide   = {{3{x[11]}}, x};
    term_a = ({15{shift_select[0]}} & wide)
           | ({15{shift_select[1]}} & (wide << 1))
           | ({15{shift_select[2]}} & (wide << 2))
           | ({15{shift_select[3]}} & (wide << 3));
    term_b = ({15{add_x}} & wide) | ({15{sub_x}} & ~wide);
    return term_a + term_b + {14'd0, sub_x};
  endfunction

  // the sign of the level goes in as ones' complement and a carry
  logic [14:0] product_i;
  logic [14:0] product_q;
  logic        carry;
  logic        restart;

  always_ff @(posedge window_clk) begin
    product_i <= scale(window[11:0], shift, add, sub) ^ {15{neg}};
    product_q <= scale(window[23:12], shift, add, sub) ^ {15{neg}};
    carry     <= neg;
    restart   <= first;
  end

  // exact accumulators
  logic [24:0] acc_i;
  logic [24:0] acc_q;

  always_ff @(posedge acc_clk) begin
    acc_i <= (restart ? 25'd0 : acc_i) + {{10{product_i[14]}}, product_i} + {24'd0, carry};
    acc_q <= (restart ? 25'd0 : acc_q) + {{10{product_q[14]}}, product_q} + {24'd0, carry};
  end

  // holding register, drained as a chain, {q, i}
  always_ff @(posedge hold_clk) begin
    hold_out <= take ? {acc_q, acc_i} : hold_in;
  end

endmodule
