module mep_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] x_in,
  input  logic signed [31:0] y_in,
  output logic               busy,
  output logic [15:0]        phase
);

  logic signed [34:0] x;
  logic signed [34:0] y;
  logic signed [34:0] x_shifted;
  logic signed [34:0] y_shifted;
  logic [3:0]         step;
  logic [15:0]        angle;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // atan(2^-i) in units of 2^-16 turn
  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  // phase counts modulo one turn, so 16 bits hold it exactly
  always_ff @(posedge clk) begin
    if (start && x_in < 0) begin
      x     <= -35'(x_in);
      y     <= -35'(y_in);
      phase <= 16'd32768;
    end else if (start) begin
      x     <= 35'(x_in);
      y     <= 35'(y_in);
      phase <= 16'd0;
    end else if (busy && y >= 0) begin
      x     <= x + y_shifted;
      y     <= y - x_shifted;
      phase <= phase + angle;
    end else if (busy) begin
      x     <= x - y_shifted;
      y     <= y + x_shifted;
      phase <= phase - angle;
    end
  end

endmodule
