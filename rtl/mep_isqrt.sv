module mep_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] radicand,
  output logic        busy,
  output logic [31:0] root
);

  logic [63:0] pending;
  logic [33:0] remainder;
  logic [35:0] shifted;
  logic [35:0] trial;
  logic [4:0]  step;

  // two radicand bits enter per step, one root bit leaves
  assign shifted = {remainder, pending[63:62]};
  assign trial   = {2'b00, root, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == 5'd31) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending   <= radicand;
      remainder <= 34'd0;
      root      <= 32'd0;
    end else if (busy) begin
      pending <= {pending[61:0], 2'b00};
      if (shifted >= trial) begin
        remainder <= 34'(shifted - trial);
        root      <= {root[30:0], 1'b1};
      end else begin
        remainder <= 34'(shifted);
        root      <= {root[30:0], 1'b0};
      end
    end
  end

endmodule
