`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 8.0;
  localparam realtime AXI_PERIOD = 16.0;
  localparam realtime AXI_PHASE = 3.3;
  localparam realtime RESET_LENGTH = 8 * AXI_PERIOD;
  localparam int RUN_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 64;
  localparam logic [31:0] ID_VALUE = 32'h4D45_5031;

  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        tb_pps_in;

  logic        s_axi_awvalid;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic        s_axi_arvalid;
  logic [13:0] s_axi_araddr;

  wire         chain_in_ready;
  wire         chain_out_active;
  wire         chain_out_valid;
  wire  [31:0] chain_out_data;
  wire         chain_out_first;
  wire         chain_out_last;
  wire         tb_pps_out;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [7:0]  scan_out;

  addax_mep dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .st_valid         (1'b0),
    .st_i             (12'h000),
    .st_q             (12'h000),
    .st_decision      (3'b000),
    .st_seg_sync      (1'b0),
    .st_field_sync    (1'b0),
    .st_field_odd     (1'b0),
    .chain_in_active  (1'b1),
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
    .chain_out_ready  (1'b1),
    .tb_pps_in        (tb_pps_in),
    .tb_pps_out       (tb_pps_out),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (3'b000),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (4'hF),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (3'b000),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b1),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(AXI_PHASE);
    forever #(AXI_PERIOD / 2) axi_clk = ~axi_clk;
  end

  // control outputs under check
  localparam int CONTROLS = 11;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "chain_in_ready", "chain_out_active", "chain_out_valid", "chain_out_first", "chain_out_last",
    "tb_pps_out", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"
  };

  wire [CONTROLS-1:0] controls = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                                  s_axi_awready, tb_pps_out, chain_out_last, chain_out_first,
                                  chain_out_valid, chain_out_active, chain_in_ready};

  bit       checking;
  realtime  release_time;
  realtime  known_since [CONTROLS];
  int       unknown_samples [CONTROLS];
  realtime  first_unknown [CONTROLS];
  int       errors;

  initial begin
    checking = 1'b0;
    errors = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      known_since[index] = -1.0;
      unknown_samples[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  // Sample every output each nanosecond, half a nanosecond away from any
  // clock edge, so that no sample meets the zero-delay settling of an edge.
  initial begin
    #0.5;
    forever begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          known_since[index] = -1.0;
          if (checking) begin
            if (unknown_samples[index] == 0) begin
              first_unknown[index] = $realtime;
              $display("xprop: %s is %b at %0.1f ns", CONTROL_NAME[index], controls[index], $realtime);
            end
            unknown_samples[index]++;
          end
        end else if (known_since[index] < 0.0) begin
          known_since[index] = $realtime;
        end
      end
      #1.0;
    end
  end

  // register access
  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #1.0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(posedge axi_clk);
    #1.0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES);
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("xprop: read of 0x%04h got no response in %0d axi_clk cycles", address, TIMEOUT_CYCLES);
      errors++;
    end
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axi_clk);
    #1.0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(posedge axi_clk);
    #1.0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < TIMEOUT_CYCLES);
    response = s_axi_bresp;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("xprop: write of 0x%04h got no response in %0d axi_clk cycles", address, TIMEOUT_CYCLES);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    $display("xprop: read 0x%04h = 0x%08h, response %b", address, data, response);
    if (data !== expected || response !== 2'b00) begin
      $display("xprop: read 0x%04h expected 0x%08h with OKAY", address, expected);
      errors++;
    end
  endtask

  // stimulus
  logic [1:0] write_response;
  bit apply_reset;
  int failed;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tb_pps_in = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;

    // a run that must fail, with the resets never asserted
    apply_reset = !$test$plusargs("no_reset");
    if (!apply_reset) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
      $display("xprop: resets never asserted (+no_reset)");
    end

    // both resets at the specification's minimum length, from time 0
    #(RESET_LENGTH);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    if (apply_reset)
      $display("xprop: resets released at %0.1f ns", release_time);
    $display("xprop: checking from %0.1f ns", release_time);

    // idle, one pulse, a few register accesses, idle again
    repeat (40) @(posedge clk);
    #1.0;
    tb_pps_in = 1'b1;
    @(posedge clk);
    #1.0;
    tb_pps_in = 1'b0;
    @(negedge clk);
    if (tb_pps_out !== 1'b1) begin
      $display("xprop: tb_pps_out is %b one cycle after the pulse", tb_pps_out);
      errors++;
    end
    @(negedge clk);
    if (tb_pps_out !== 1'b0) begin
      $display("xprop: tb_pps_out is %b two cycles after the pulse", tb_pps_out);
      errors++;
    end

    expect_read(14'h0000, ID_VALUE);
    axi_write(14'h0008, 32'h0000_0005, write_response);
    if (write_response !== 2'b00) begin
      $display("xprop: write of SLOT answered %b", write_response);
      errors++;
    end
    expect_read(14'h0008, 32'h0000_0005);
    // the pulse above sets PPS_SEEN, STATUS bit 3
    expect_read(14'h0020, 32'h0000_0008);

    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);

    // summary
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("xprop: %s unknown in %0d samples, first at %0.1f ns", CONTROL_NAME[index],
                 unknown_samples[index], first_unknown[index]);
        failed++;
      end else begin
        $display("xprop: %s known from %0.1f ns", CONTROL_NAME[index], known_since[index]);
      end
    end
    if (failed > 0 || errors > 0)
      $fatal(1, "xprop: FAIL, %0d control outputs unknown, %0d access errors", failed, errors);
    $display("xprop: PASS, %0d control outputs known for %0.1f ns", CONTROLS, $realtime - release_time);
    $finish;
  end

endmodule
