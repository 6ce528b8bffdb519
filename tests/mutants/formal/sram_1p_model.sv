// Stands in for the profile and history SRAM macro in the proof alone. A read
// loads a free word instead of the stored one. The miter gives the same word
// to both copies of a bank, and the assertions below hold each copy's port to
// its partner's, so that both hold the same contents and read one address.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // joined by the proof script
  (* keep *) logic [63:0] stored_word;
  (* keep *) logic        peer_write;
  (* keep *) logic [8:0]  peer_addr;
  (* keep *) logic [63:0] peer_din;

  (* keep *) logic        write;
  (* keep *) logic        read;

  assign write = A_MEN & A_WEN;
  assign read  = A_MEN & A_REN & ~A_WEN;

  logic [63:0] dout;

  always_ff @(posedge A_CLK) begin
    if (write && A_REN) begin
      dout <= A_DIN;
    end else if (read) begin
      dout <= stored_word;
    end
  end

  assign A_DOUT = dout;

  // both copies write alike, and read one address when both read
  always_comb begin
    assert (!A_BIST_EN);
    assert (A_BM == '1);
    assert (write == peer_write);
    assert (A_ADDR == peer_addr);
    if (write) begin
      assert (A_DIN == peer_din);
    end
  end

endmodule
