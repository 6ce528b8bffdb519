module mep_sram_1p (
  input  logic        clk,
  input  logic        hold,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [63:0] dout;

  assign men = en & ~hold;
  assign wen = en & we & ~hold;
  assign ren = en & ~we & ~hold;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_bank (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // the macro output only changes on a read, so a plain register holds
  // the word until the next one and nothing sits in the pin-to-flop path
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
