module mep_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hw_en,
  input  logic [9:0]  hw_addr,
  input  logic [63:0] hw_data,
  input  logic        hr_req,
  input  logic [9:0]  hr_addr,
  output logic        hr_ack,
  output logic [63:0] hr_data
);

  logic       read_pending;
  logic [9:0] read_addr;
  logic       read_issue;
  logic       read_bank_1;
  logic       read_bank_2;
  logic       read_stage_1;

  logic        bank_en   [2];
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  // pending read, issued in a cycle without a write to its bank
  assign read_issue = read_pending & ~(hw_en & (hw_addr[9] == read_addr[9]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_stage_1 <= 1'b0;
      hr_ack       <= 1'b0;
    end else begin
      if (hr_req) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_stage_1 <= read_issue;
      hr_ack       <= read_stage_1;
    end
  end

  always_ff @(posedge clk) begin
    if (hr_req) begin
      read_addr <= hr_addr;
    end
    if (read_issue) begin
      read_bank_1 <= read_addr[9];
    end
    read_bank_2 <= read_bank_1;
  end

  // two banks, address bit 9 selects
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here   = hw_en & (hw_addr[9] == 1'(b));
    assign read_here    = read_issue & (read_addr[9] == 1'(b));
    assign bank_en[b]   = write_here | read_here;
    assign bank_addr[b] = write_here ? hw_addr[8:0] : read_addr[8:0];

    mep_sram_1p u_sram (
      .clk   (clk),
      .hold  (scan_en),
      .en    (bank_en[b]),
      .we    (write_here),
      .addr  (bank_addr[b]),
      .wdata (hw_data),
      .rdata (bank_rdata[b])
    );
  end

  assign hr_data = read_bank_2 ? bank_rdata[1] : bank_rdata[0];

endmodule
