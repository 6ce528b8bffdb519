module history_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hw_en,
  input  logic [9:0]  hw_addr,
  input  logic [63:0] hw_data,
  input  logic        hr_req,
  input  logic [9:0]  hr_addr
);

  logic        original_ack;
  logic [63:0] original_data;
  logic        mutant_ack;
  logic [63:0] mutant_data;

  mep_history_original u_original (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hw_en   (hw_en),
    .hw_addr (hw_addr),
    .hw_data (hw_data),
    .hr_req  (hr_req),
    .hr_addr (hr_addr),
    .hr_ack  (original_ack),
    .hr_data (original_data)
  );

  mep_history u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .hw_en   (hw_en),
    .hw_addr (hw_addr),
    .hw_data (hw_data),
    .hr_req  (hr_req),
    .hr_addr (hr_addr),
    .hr_ack  (mutant_ack),
    .hr_data (mutant_data)
  );

  // a reset at the start, function mode throughout
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  always_comb begin
    if (started) begin
      assert (mutant_ack == original_ack);
      assert (mutant_data == original_data);
    end
  end

endmodule
