module mep_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [68:0] numerator,
  input  logic signed [65:0] denominator,
  output logic               busy,
  output logic signed [4:0]  quotient
);

  localparam int Width = 71;

  typedef enum logic [1:0] {
    Idle,
    Offset,
    Divide
  } state_t;

  state_t                   state;
  logic signed [Width-1:0]  divisor;
  logic signed [Width-1:0]  remainder;
  logic signed [Width-1:0]  trial;
  logic [4:0]               bits;
  logic [2:0]               step;
  logic                     zero;

  assign busy  = state != Idle;
  assign trial = remainder - divisor;

  // the offset quotient (n + 16 d) / 2 d lies in 0 to 16 when the peak is
  // the largest of the three powers and is limited to that range otherwise,
  // so five restoring steps suffice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      step  <= 3'd0;
      bits  <= 5'd0;
      zero  <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state <= Offset;
            zero  <= denominator <= 66'sd0;
          end
        end

        Offset: begin
          state <= Divide;
          step  <= 3'd0;
          bits  <= 5'd0;
        end

        default: begin
          if (trial >= 0) begin
            bits <= {bits[3:0], 1'b1};
          end else begin
            bits <= {bits[3:0], 1'b0};
          end
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // the caller holds numerator and denominator while busy
  always_ff @(posedge clk) begin
    if (state == Offset) begin
      remainder <= Width'(numerator) + (Width'(denominator) <<< 4);
      divisor   <= Width'(denominator) <<< 5;
    end else if (state == Divide) begin
      if (trial >= 0) begin
        remainder <= trial;
      end
      divisor <= divisor >>> 1;
    end
  end

  always_comb begin
    if (zero) begin
      quotient = 5'sd0;
    end else if (bits > 5'd16) begin
      quotient = 5'sd8;
    end else begin
      quotient = 5'(bits) - 5'sd8;
    end
  end

endmodule
