module mep_reset_dist (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // cleared with the synchronizer's output and set on the next clock edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
