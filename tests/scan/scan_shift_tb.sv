`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 20.0;

  logic       clk;
  logic       axi_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // unused outputs
  wire        chain_in_ready;
  wire        chain_out_active;
  wire        chain_out_valid;
  wire [31:0] chain_out_data;
  wire        chain_out_first;
  wire        chain_out_last;
  wire        tb_pps_out;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  addax_mep dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axi_clk          (axi_clk),
    .axi_rst_n        (1'b1),
    .st_valid         (1'b0),
    .st_i             (12'h000),
    .st_q             (12'h000),
    .st_decision      (3'b000),
    .st_seg_sync      (1'b0),
    .st_field_sync    (1'b0),
    .st_field_odd     (1'b0),
    .chain_in_active  (1'b0),
    .chain_in_valid   (1'b0),
    .chain_in_data    (32'h0000_0000),
    .chain_in_first   (1'b0),
    .chain_in_last    (1'b0),
    .chain_in_ready   (chain_in_ready),
    .chain_out_active (chain_out_active),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_first  (chain_out_first),
    .chain_out_last   (chain_out_last),
    .chain_out_ready  (1'b0),
    .tb_pps_in        (1'b0),
    .tb_pps_out       (tb_pps_out),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (14'h0000),
    .s_axi_awprot     (3'b000),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (32'h0000_0000),
    .s_axi_wstrb      (4'h0),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b0),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (14'h0000),
    .s_axi_arprot     (3'b000),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b0),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // shift clocks, in phase as in the shift constraints
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  // chain lengths from the scan stitching
  int length [CHAINS];
  int longest;
  int margin;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: FAIL, no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("margin=%d", margin))
      margin = longest;
  end

  // A 16-bit LFSR a chain, with a seed of its own, so that crossed chains
  // are told apart. Every 64th bit starts a fixed run of 00110011.
  logic [15:0] state [CHAINS];

  function automatic bit pattern_bit(int chain, int cycle);
    bit value;
    if (cycle % 64 < 8)
      return (cycle % 4) >= 2;
    value = state[chain][15];
    state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
    return value;
  endfunction

  bit sent [CHAINS][$];
  int compared [CHAINS];
  int errors [CHAINS];
  int cycles;
  int failed;

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(16'h1F35 * (chain + 1));
      compared[chain] = 0;
      errors[chain] = 0;
    end
    #1;
    cycles = longest + margin;
    $display("scan: shifting %0d cycles", cycles);

    // The input changes at the falling edge and the output is sampled there
    // too, half a period after the rising edge that shifted it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][index]) begin
            if (errors[chain] < 4)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                       chain, cycle, scan_out[chain], sent[chain][index], index);
            errors[chain]++;
          end
        end
        sent[chain].push_back(pattern_bit(chain, cycle));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < margin)
        failed++;
    end
    if (failed > 0)
      $fatal(1, "scan: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
