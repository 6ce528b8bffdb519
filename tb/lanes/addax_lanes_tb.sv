`include "mep_stream_driver.sv"
`include "mep_pps_generator.sv"
`include "mep_axi_master.sv"
`include "mep_chain_sink.sv"
`include "mep_record_scoreboard.sv"

module addax_lanes_tb #(
  parameter int LANES = 16
);

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONFIG = 14'h0004;
  localparam logic [13:0] LAG_WINDOW = 14'h000C;
  localparam logic [13:0] THRESHOLD_LO = 14'h0010;
  localparam logic [13:0] THRESHOLD_HI = 14'h0014;
  localparam logic [13:0] TRACK_GATE = 14'h0018;
  localparam logic [13:0] STATUS = 14'h0020;
  localparam logic [13:0] FIELD_COUNT = 14'h0024;
  localparam logic [13:0] DROPPED_FIELDS = 14'h0028;
  localparam logic [13:0] DROPPED_RECORDS = 14'h002C;
  localparam logic [13:0] SEGMENT_CYCLES = 14'h0034;
  localparam int PASSES = (512 + LANES - 1) / LANES;
  localparam int STEP = (832 * PASSES + 9659) / 9660;
  localparam int MAX_SYMBOLS = 1 << 19;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clk = 1'b0;
    forever #(4.0) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(5.3);
    forever #(8.0) axi_clk = ~axi_clk;
  end

  logic        st_valid;
  logic [11:0] st_i;
  logic [11:0] st_q;
  logic [2:0]  st_decision;
  logic        st_seg_sync;
  logic        st_field_sync;
  logic        st_field_odd;
  logic        chain_in_ready;
  logic        chain_out_active;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic        chain_out_first;
  logic        chain_out_last;
  logic        chain_out_ready;
  logic        tb_pps_in;
  logic        tb_pps_out;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [13:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [13:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  addax_mep #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .st_valid         (st_valid),
    .st_i             (st_i),
    .st_q             (st_q),
    .st_decision      (st_decision),
    .st_seg_sync      (st_seg_sync),
    .st_field_sync    (st_field_sync),
    .st_field_odd     (st_field_odd),
    .chain_in_active  (1'b1),
    .chain_in_valid   (1'b0),
    .chain_in_data    (32'h0),
    .chain_in_first   (1'b0),
    .chain_in_last    (1'b0),
    .chain_in_ready   (chain_in_ready),
    .chain_out_active (chain_out_active),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_first  (chain_out_first),
    .chain_out_last   (chain_out_last),
    .chain_out_ready  (chain_out_ready),
    .tb_pps_in        (tb_pps_in),
    .tb_pps_out       (tb_pps_out),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  mep_stream_driver #(
    .MAX_SYMBOLS (MAX_SYMBOLS)
  ) u_stream (
    .clk           (clk),
    .st_valid      (st_valid),
    .st_i          (st_i),
    .st_q          (st_q),
    .st_decision   (st_decision),
    .st_seg_sync   (st_seg_sync),
    .st_field_sync (st_field_sync),
    .st_field_odd  (st_field_odd)
  );

  mep_pps_generator u_pps (
    .clk        (clk),
    .pps        (tb_pps_in),
    .pps_return (tb_pps_out)
  );

  mep_axi_master u_axi (
    .axi_clk    (axi_clk),
    .axi_rst_n  (axi_rst_n),
    .core_rst_n (rst_n),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .awprot     (s_axi_awprot),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .arprot     (s_axi_arprot),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  logic         record_strobe;
  logic [203:0] record_beats;
  logic [2:0]   record_length;
  logic         record_cut;

  mep_chain_sink u_sink (
    .clk              (clk),
    .chain_out_active (chain_out_active),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_first  (chain_out_first),
    .chain_out_last   (chain_out_last),
    .chain_out_ready  (chain_out_ready),
    .record_strobe    (record_strobe),
    .record_beats     (record_beats),
    .record_length    (record_length),
    .record_cut       (record_cut)
  );

  mep_record_scoreboard u_records (
    .clk           (clk),
    .rst_n         (rst_n),
    .pps           (tb_pps_in),
    .st_valid      (st_valid),
    .st_seg_sync   (st_seg_sync),
    .st_field_sync (st_field_sync),
    .record_strobe (record_strobe),
    .record_beats  (record_beats),
    .record_length (record_length),
    .record_cut    (record_cut)
  );

  int errors;
  logic [31:0] case_config [0:7];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL tb: %s", message);
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + u_axi.errors + u_sink.errors + u_pps.errors + u_records.errors;
    $display("errors: tb %0d, axi %0d, sink %0d, pps %0d, records %0d",
             errors, u_axi.errors, u_sink.errors, u_pps.errors, u_records.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors at %0d lanes", total, LANES);
    $finish;
  endtask

  initial begin
    string dir;
    int symbols;
    int records;
    int fields;
    int field_syncs;
    logic [31:0] value;
    // the components set their own variables at time 0 first
    #(0.001);
    errors = 0;
    if (!$value$plusargs("case=%s", dir))
      dir = $sformatf("tests/cases/workload_l%0d", LANES);
    for (int k = 0; k < 8; k++)
      case_config[k] = '1;
    $readmemh({dir, "/config.hex"}, case_config);
    if (case_config[7] != 32'(LANES)) begin
      fail($sformatf("%s/config.hex missing, short or not for %0d lanes", dir, LANES));
      finish_bench();
    end
    symbols = int'(case_config[4]);
    records = int'(case_config[5]);
    fields = int'(case_config[6]);
    u_stream.words[symbols - 1] = '1;
    u_stream.load({dir, "/stream.hex"}, symbols);
    u_records.expected[6 * records - 1] = '1;
    u_records.load({dir, "/records.hex"}, records);
    if (u_stream.words[symbols - 1] == '1 || u_records.expected[6 * records - 1] == '1) begin
      fail($sformatf("%s: stream or records file missing or short", dir));
      finish_bench();
    end
    field_syncs = 0;
    for (int s = 0; s < symbols; s++)
      if (u_stream.words[s][28] && u_stream.words[s][27])
        field_syncs++;

    // watchdog 20 ms past the stream, at 100 ns a symbol
    fork
      begin
        #(20.0e6 + 100.0 * symbols);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    u_records.name = "records";
    u_records.enabled = 1'b1;
    u_sink.known_slots = 16'h0001;
    u_stream.set_nominal(8.0);
    $display("lanes %0d: P %0d, K %0d, case %s with %0d records", LANES, PASSES, STEP, dir, records);

    #(200.0);
    rst_n = 1'b1;
    #(3.1);
    axi_rst_n = 1'b1;
    u_axi.expect_read(ID, 32'h4D45_5031, "ID");
    u_sink.armed = 1'b1;
    u_axi.expect_read(CONFIG, {8'h00, 8'(STEP), 8'(PASSES), 8'(LANES)}, "CONFIG");
    u_axi.write_ok(LAG_WINDOW, case_config[0]);
    u_axi.write_ok(THRESHOLD_LO, case_config[1]);
    u_axi.write_ok(THRESHOLD_HI, case_config[2]);
    u_axi.write_ok(TRACK_GATE, case_config[3]);
    u_pps.pulse();
    u_pps.start(50000, 50000);
    repeat (100) @(posedge clk);
    u_stream.play_all();

    value = 0;
    while (value != 32'(2 * fields)) begin
      repeat (2000) @(posedge clk);
      u_axi.read_ok(FIELD_COUNT, value);
    end
    repeat (5000) @(posedge clk);
    u_pps.halt();

    u_axi.read_ok(SEGMENT_CYCLES, value);
    $display("FIGURE segment_cycles %0d at %0d lanes", value[15:0], LANES);
    if (value[15:0] < 16'(832 * PASSES) || 32'(value[15:0]) > 32'(9660 * STEP))
      fail($sformatf("SEGMENT_CYCLES %0d outside %0d to %0d", value[15:0], 832 * PASSES, 9660 * STEP));
    u_axi.expect_read(DROPPED_FIELDS, 32'(field_syncs - 1 - fields), "DROPPED_FIELDS");
    u_axi.expect_read(DROPPED_RECORDS, 32'h0, "DROPPED_RECORDS");
    u_axi.read_ok(STATUS, value);
    if (value[0])
      fail("overrun at the nominal rate");
    if (u_records.overrun_records != 0)
      fail($sformatf("%0d records carry the overrun flag", u_records.overrun_records));
    if (u_records.missing() != 0)
      fail($sformatf("%0d of %0d records missing", u_records.missing(), records));
    $display("records: %0d received, %0d stamps checked", u_records.received, u_records.stamps_checked);
    finish_bench();
  end

endmodule
