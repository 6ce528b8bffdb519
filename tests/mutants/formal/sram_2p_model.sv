// Stands in for the ring's two-port SRAM macro in the proof alone, as the
// single-port model does: a read loads a free word that the miter shares
// between the copies, and each port is held to the same port of the partner.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // joined by the proof script
  (* keep *) logic [31:0] a_stored_word;
  (* keep *) logic [31:0] b_stored_word;
  (* keep *) logic        a_peer_write;
  (* keep *) logic        a_peer_read;
  (* keep *) logic [8:0]  a_peer_addr;
  (* keep *) logic [31:0] a_peer_din;
  (* keep *) logic        b_peer_write;
  (* keep *) logic        b_peer_read;
  (* keep *) logic [8:0]  b_peer_addr;
  (* keep *) logic [31:0] b_peer_din;

  (* keep *) logic a_write;
  (* keep *) logic a_read;
  (* keep *) logic b_write;
  (* keep *) logic b_read;

  assign a_write = A_MEN & A_WEN;
  assign a_read  = A_MEN & A_REN & ~A_WEN;
  assign b_write = B_MEN & B_WEN;
  assign b_read  = B_MEN & B_REN & ~B_WEN;

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  always_ff @(posedge A_CLK) begin
    if (a_write && A_REN) begin
      a_dout <= A_DIN;
    end else if (a_read) begin
      a_dout <= a_stored_word;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (b_write && B_REN) begin
      b_dout <= B_DIN;
    end else if (b_read) begin
      b_dout <= b_stored_word;
    end
  end

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;

  // both copies write alike, and read one address where both read
  always_comb begin
    assert (!A_BIST_EN && !B_BIST_EN);
    assert (A_BM == '1 && B_BM == '1);
    assert (a_write == a_peer_write);
    assert (b_write == b_peer_write);
    if (a_write || (a_read && a_peer_read)) begin
      assert (A_ADDR == a_peer_addr);
    end
    if (b_write || (b_read && b_peer_read)) begin
      assert (B_ADDR == b_peer_addr);
    end
    if (a_write) begin
      assert (A_DIN == a_peer_din);
    end
    if (b_write) begin
      assert (B_DIN == b_peer_din);
    end
  end

endmodule
