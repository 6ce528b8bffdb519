`include "mep_stream_driver.sv"
`include "mep_pps_generator.sv"
`include "mep_axi_master.sv"
`include "mep_chain_source.sv"
`include "mep_chain_sink.sv"
`include "mep_record_scoreboard.sv"

module addax_pair_tb;

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONFIG = 14'h0004;
  localparam logic [13:0] SLOT = 14'h0008;
  localparam logic [13:0] SEGMENT_CYCLES = 14'h0034;
  localparam logic [13:0] LAG_WINDOW = 14'h000C;
  localparam logic [13:0] THRESHOLD_LO = 14'h0010;
  localparam logic [13:0] THRESHOLD_HI = 14'h0014;
  localparam logic [13:0] TRACK_GATE = 14'h0018;
  localparam logic [13:0] SECONDS_NEXT = 14'h001C;
  localparam logic [13:0] STATUS = 14'h0020;
  localparam logic [13:0] FIELD_COUNT = 14'h0024;
  localparam logic [13:0] DROPPED_FIELDS = 14'h0028;
  localparam logic [13:0] DROPPED_RECORDS = 14'h002C;
  localparam logic [13:0] SECONDS = 14'h0030;
  localparam logic [13:0] HISTORY = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4D45_5031;
  localparam logic [1:0] OKAY = 2'b00;
  localparam realtime RESET_MIN_NS = 128.0;
  localparam logic [3:0] WEST_SLOT = 4'd1;
  localparam logic [3:0] EAST_SLOT = 4'd2;
  localparam logic [3:0] UPSTREAM_SLOT = 4'd5;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic west_rst_n;
  logic east_rst_n;
  logic axi_rst_n;
  real  period_ns;
  real  axi_phase_ns;

  // resets fall after time 0, so that registers behind a closed clock gate
  // see the edge from any start state
  initial begin
    west_rst_n = 1'b1;
    east_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #0.5;
    west_rst_n = 1'b0;
    east_rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("axi_phase_ns=%f", axi_phase_ns))
      axi_phase_ns = 5.3;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(axi_phase_ns);
    forever #(8.0) axi_clk = ~axi_clk;
  end

  // streams
  logic        west_st_valid;
  logic [11:0] west_st_i;
  logic [11:0] west_st_q;
  logic [2:0]  west_st_decision;
  logic        west_st_seg_sync;
  logic        west_st_field_sync;
  logic        west_st_field_odd;
  logic        east_st_valid;
  logic [11:0] east_st_i;
  logic [11:0] east_st_q;
  logic [2:0]  east_st_decision;
  logic        east_st_seg_sync;
  logic        east_st_field_sync;
  logic        east_st_field_odd;

  // chain and timebase
  logic        chain_in_active;
  logic        chain_in_valid;
  logic [31:0] chain_in_data;
  logic        chain_in_first;
  logic        chain_in_last;
  logic        chain_in_ready;
  logic        chain_out_active;
  logic        chain_out_valid;
  logic [31:0] chain_out_data;
  logic        chain_out_first;
  logic        chain_out_last;
  logic        chain_out_ready;
  logic        tb_pps_in;
  logic        tb_pps_out;

  // register ports
  logic        west_s_axi_awvalid;
  logic        west_s_axi_awready;
  logic [13:0] west_s_axi_awaddr;
  logic [2:0]  west_s_axi_awprot;
  logic        west_s_axi_wvalid;
  logic        west_s_axi_wready;
  logic [31:0] west_s_axi_wdata;
  logic [3:0]  west_s_axi_wstrb;
  logic        west_s_axi_bvalid;
  logic        west_s_axi_bready;
  logic [1:0]  west_s_axi_bresp;
  logic        west_s_axi_arvalid;
  logic        west_s_axi_arready;
  logic [13:0] west_s_axi_araddr;
  logic [2:0]  west_s_axi_arprot;
  logic        west_s_axi_rvalid;
  logic        west_s_axi_rready;
  logic [31:0] west_s_axi_rdata;
  logic [1:0]  west_s_axi_rresp;
  logic        east_s_axi_awvalid;
  logic        east_s_axi_awready;
  logic [13:0] east_s_axi_awaddr;
  logic [2:0]  east_s_axi_awprot;
  logic        east_s_axi_wvalid;
  logic        east_s_axi_wready;
  logic [31:0] east_s_axi_wdata;
  logic [3:0]  east_s_axi_wstrb;
  logic        east_s_axi_bvalid;
  logic        east_s_axi_bready;
  logic [1:0]  east_s_axi_bresp;
  logic        east_s_axi_arvalid;
  logic        east_s_axi_arready;
  logic [13:0] east_s_axi_araddr;
  logic [2:0]  east_s_axi_arprot;
  logic        east_s_axi_rvalid;
  logic        east_s_axi_rready;
  logic [31:0] east_s_axi_rdata;
  logic [1:0]  east_s_axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  west_scan_in;
  logic [7:0]  west_scan_out;
  logic [7:0]  east_scan_in;
  logic [7:0]  east_scan_out;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign west_scan_in = 8'h00;
  assign east_scan_in = 8'h00;

  addax_pair dut (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .west_rst_n         (west_rst_n),
    .east_rst_n         (east_rst_n),
    .west_st_valid      (west_st_valid),
    .west_st_i          (west_st_i),
    .west_st_q          (west_st_q),
    .west_st_decision   (west_st_decision),
    .west_st_seg_sync   (west_st_seg_sync),
    .west_st_field_sync (west_st_field_sync),
    .west_st_field_odd  (west_st_field_odd),
    .east_st_valid      (east_st_valid),
    .east_st_i          (east_st_i),
    .east_st_q          (east_st_q),
    .east_st_decision   (east_st_decision),
    .east_st_seg_sync   (east_st_seg_sync),
    .east_st_field_sync (east_st_field_sync),
    .east_st_field_odd  (east_st_field_odd),
    .chain_in_active    (chain_in_active),
    .chain_in_valid     (chain_in_valid),
    .chain_in_data      (chain_in_data),
    .chain_in_first     (chain_in_first),
    .chain_in_last      (chain_in_last),
    .chain_in_ready     (chain_in_ready),
    .chain_out_active   (chain_out_active),
    .chain_out_valid    (chain_out_valid),
    .chain_out_data     (chain_out_data),
    .chain_out_first    (chain_out_first),
    .chain_out_last     (chain_out_last),
    .chain_out_ready    (chain_out_ready),
    .tb_pps_in          (tb_pps_in),
    .tb_pps_out         (tb_pps_out),
    .west_s_axi_awvalid (west_s_axi_awvalid),
    .west_s_axi_awready (west_s_axi_awready),
    .west_s_axi_awaddr  (west_s_axi_awaddr),
    .west_s_axi_awprot  (west_s_axi_awprot),
    .west_s_axi_wvalid  (west_s_axi_wvalid),
    .west_s_axi_wready  (west_s_axi_wready),
    .west_s_axi_wdata   (west_s_axi_wdata),
    .west_s_axi_wstrb   (west_s_axi_wstrb),
    .west_s_axi_bvalid  (west_s_axi_bvalid),
    .west_s_axi_bready  (west_s_axi_bready),
    .west_s_axi_bresp   (west_s_axi_bresp),
    .west_s_axi_arvalid (west_s_axi_arvalid),
    .west_s_axi_arready (west_s_axi_arready),
    .west_s_axi_araddr  (west_s_axi_araddr),
    .west_s_axi_arprot  (west_s_axi_arprot),
    .west_s_axi_rvalid  (west_s_axi_rvalid),
    .west_s_axi_rready  (west_s_axi_rready),
    .west_s_axi_rdata   (west_s_axi_rdata),
    .west_s_axi_rresp   (west_s_axi_rresp),
    .east_s_axi_awvalid (east_s_axi_awvalid),
    .east_s_axi_awready (east_s_axi_awready),
    .east_s_axi_awaddr  (east_s_axi_awaddr),
    .east_s_axi_awprot  (east_s_axi_awprot),
    .east_s_axi_wvalid  (east_s_axi_wvalid),
    .east_s_axi_wready  (east_s_axi_wready),
    .east_s_axi_wdata   (east_s_axi_wdata),
    .east_s_axi_wstrb   (east_s_axi_wstrb),
    .east_s_axi_bvalid  (east_s_axi_bvalid),
    .east_s_axi_bready  (east_s_axi_bready),
    .east_s_axi_bresp   (east_s_axi_bresp),
    .east_s_axi_arvalid (east_s_axi_arvalid),
    .east_s_axi_arready (east_s_axi_arready),
    .east_s_axi_araddr  (east_s_axi_araddr),
    .east_s_axi_arprot  (east_s_axi_arprot),
    .east_s_axi_rvalid  (east_s_axi_rvalid),
    .east_s_axi_rready  (east_s_axi_rready),
    .east_s_axi_rdata   (east_s_axi_rdata),
    .east_s_axi_rresp   (east_s_axi_rresp),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .west_scan_in       (west_scan_in),
    .west_scan_out      (west_scan_out),
    .east_scan_in       (east_scan_in),
    .east_scan_out      (east_scan_out)
  );

  // bench components
  mep_stream_driver u_west_stream (
    .clk           (clk),
    .st_valid      (west_st_valid),
    .st_i          (west_st_i),
    .st_q          (west_st_q),
    .st_decision   (west_st_decision),
    .st_seg_sync   (west_st_seg_sync),
    .st_field_sync (west_st_field_sync),
    .st_field_odd  (west_st_field_odd)
  );

  mep_stream_driver u_east_stream (
    .clk           (clk),
    .st_valid      (east_st_valid),
    .st_i          (east_st_i),
    .st_q          (east_st_q),
    .st_decision   (east_st_decision),
    .st_seg_sync   (east_st_seg_sync),
    .st_field_sync (east_st_field_sync),
    .st_field_odd  (east_st_field_odd)
  );

  mep_pps_generator #(
    .RETURN_DELAY (2)
  ) u_pps (
    .clk        (clk),
    .pps        (tb_pps_in),
    .pps_return (tb_pps_out)
  );

  // the east copy sees the pulse through the west copy's register
  logic east_pps;
  logic west_pps_sample;

  always begin
    @(negedge clk);
    west_pps_sample = tb_pps_in;
    @(posedge clk);
    #(0.5);
    east_pps = west_pps_sample;
  end

  mep_axi_master u_west_axi (
    .axi_clk    (axi_clk),
    .axi_rst_n  (axi_rst_n),
    .core_rst_n (west_rst_n),
    .awvalid    (west_s_axi_awvalid),
    .awready    (west_s_axi_awready),
    .awaddr     (west_s_axi_awaddr),
    .awprot     (west_s_axi_awprot),
    .wvalid     (west_s_axi_wvalid),
    .wready     (west_s_axi_wready),
    .wdata      (west_s_axi_wdata),
    .wstrb      (west_s_axi_wstrb),
    .bvalid     (west_s_axi_bvalid),
    .bready     (west_s_axi_bready),
    .bresp      (west_s_axi_bresp),
    .arvalid    (west_s_axi_arvalid),
    .arready    (west_s_axi_arready),
    .araddr     (west_s_axi_araddr),
    .arprot     (west_s_axi_arprot),
    .rvalid     (west_s_axi_rvalid),
    .rready     (west_s_axi_rready),
    .rdata      (west_s_axi_rdata),
    .rresp      (west_s_axi_rresp)
  );

  mep_axi_master u_east_axi (
    .axi_clk    (axi_clk),
    .axi_rst_n  (axi_rst_n),
    .core_rst_n (east_rst_n),
    .awvalid    (east_s_axi_awvalid),
    .awready    (east_s_axi_awready),
    .awaddr     (east_s_axi_awaddr),
    .awprot     (east_s_axi_awprot),
    .wvalid     (east_s_axi_wvalid),
    .wready     (east_s_axi_wready),
    .wdata      (east_s_axi_wdata),
    .wstrb      (east_s_axi_wstrb),
    .bvalid     (east_s_axi_bvalid),
    .bready     (east_s_axi_bready),
    .bresp      (east_s_axi_bresp),
    .arvalid    (east_s_axi_arvalid),
    .arready    (east_s_axi_arready),
    .araddr     (east_s_axi_araddr),
    .arprot     (east_s_axi_arprot),
    .rvalid     (east_s_axi_rvalid),
    .rready     (east_s_axi_rready),
    .rdata      (east_s_axi_rdata),
    .rresp      (east_s_axi_rresp)
  );

  mep_chain_source u_source (
    .clk             (clk),
    .chain_in_active (chain_in_active),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_first  (chain_in_first),
    .chain_in_last   (chain_in_last),
    .chain_in_ready  (chain_in_ready)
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

  mep_record_scoreboard u_west_records (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .pps           (tb_pps_in),
    .st_valid      (west_st_valid),
    .st_seg_sync   (west_st_seg_sync),
    .st_field_sync (west_st_field_sync),
    .record_strobe (record_strobe),
    .record_beats  (record_beats),
    .record_length (record_length),
    .record_cut    (record_cut)
  );

  mep_record_scoreboard u_east_records (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .pps           (east_pps),
    .st_valid      (east_st_valid),
    .st_seg_sync   (east_st_seg_sync),
    .st_field_sync (east_st_field_sync),
    .record_strobe (record_strobe),
    .record_beats  (record_beats),
    .record_length (record_length),
    .record_cut    (record_cut)
  );

  mep_record_scoreboard #(
    .MAX_RECORDS (256),
    .MAX_FIELDS  (4)
  ) u_upstream (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .pps           (tb_pps_in),
    .st_valid      (west_st_valid),
    .st_seg_sync   (west_st_seg_sync),
    .st_field_sync (west_st_field_sync),
    .record_strobe (record_strobe),
    .record_beats  (record_beats),
    .record_length (record_length),
    .record_cut    (record_cut)
  );

  // run state
  string  test;
  int     errors;
  longint edge_index;
  realtime watchdog_ns;
  logic [31:0] west_config [0:7];
  logic [31:0] east_config [0:7];
  int     west_field_syncs;
  int     east_field_syncs;
  logic [63:0] west_history [0:1023];
  logic [63:0] east_history [0:1023];
  logic [31:0] last_count [0:1];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL tb: %s", message);
  endfunction

  // a copy in reset takes nothing from the west and offers nothing to the east
  // Registered ports may lag the reset by one rising edge, and no more.
  // chain outputs may lag a copy's reset by three edges (interface manual, section Resets)
  localparam int RESET_OUTPUT_EDGES = 3;
  int west_low_edges;
  int east_low_edges;
  bit west_quiet;
  bit east_quiet;

  always begin
    @(posedge clk);
    west_low_edges = west_rst_n ? 0 : west_low_edges + 1;
    east_low_edges = east_rst_n ? 0 : east_low_edges + 1;
  end

  always begin
    @(negedge clk);
    edge_index++;
    if (west_rst_n || !u_sink.armed) begin
      west_quiet = 1'b0;
    end else if (!chain_in_ready && !west_quiet) begin
      if (west_low_edges > RESET_OUTPUT_EDGES)
        fail($sformatf("chain_in_ready fell %0d edges after the west reset began, expected %0d", west_low_edges, RESET_OUTPUT_EDGES));
      west_quiet = 1'b1;
    end
    if (east_rst_n || !u_sink.armed) begin
      east_quiet = 1'b0;
    end else if (!chain_out_active && !chain_out_valid && !east_quiet) begin
      if (east_low_edges > RESET_OUTPUT_EDGES)
        fail($sformatf("chain_out went quiet %0d edges after the east reset began, expected %0d", east_low_edges, RESET_OUTPUT_EDGES));
      east_quiet = 1'b1;
    end
  end

  // pass-through latency across both copies
  bit     measure_latency;
  longint latency_in_edge;
  longint latency_out_edge;

  always begin
    @(negedge clk);
    if (measure_latency) begin
      if (chain_in_valid && latency_in_edge < 0)
        latency_in_edge = edge_index;
      if (chain_out_valid && latency_out_edge < 0 && latency_in_edge >= 0)
        latency_out_edge = edge_index;
    end
  end

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0t in test %s", $realtime, test));
        finish_bench();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic skew();
    #(0.731 + 0.001 * $urandom_range(2000, 0));
  endtask

  // one copy's case: stream, records and register values
  task automatic load_copy(input bit east, input string name, output logic [31:0] config_values [0:7],
                           output int field_syncs);
    string dir;
    int symbols;
    int records;
    dir = {"tests/cases/", name};
    for (int k = 0; k < 8; k++)
      config_values[k] = '1;
    $readmemh({dir, "/config.hex"}, config_values);
    if (config_values[7] == '1) begin
      fail($sformatf("%s/config.hex missing or short", dir));
      finish_bench();
    end
    symbols = int'(config_values[4]);
    records = int'(config_values[5]);
    field_syncs = 0;
    if (east) begin
      east_history[1023] = '1;
      $readmemh({dir, "/history.hex"}, east_history);
      if (east_history[1023] == '1)
        fail($sformatf("%s/history.hex missing or short", dir));
      u_east_stream.words[symbols - 1] = '1;
      u_east_stream.load({dir, "/stream.hex"}, symbols);
      u_east_records.expected[6 * records - 1] = '1;
      u_east_records.load({dir, "/records.hex"}, records);
      if (u_east_stream.words[symbols - 1] == '1 || u_east_records.expected[6 * records - 1] == '1) begin
        fail($sformatf("%s: stream or records file missing or short", dir));
        finish_bench();
      end
      for (int s = 0; s < symbols; s++)
        if (u_east_stream.words[s][28] && u_east_stream.words[s][27])
          field_syncs++;
    end else begin
      west_history[1023] = '1;
      $readmemh({dir, "/history.hex"}, west_history);
      if (west_history[1023] == '1)
        fail($sformatf("%s/history.hex missing or short", dir));
      u_west_stream.words[symbols - 1] = '1;
      u_west_stream.load({dir, "/stream.hex"}, symbols);
      u_west_records.expected[6 * records - 1] = '1;
      u_west_records.load({dir, "/records.hex"}, records);
      if (u_west_stream.words[symbols - 1] == '1 || u_west_records.expected[6 * records - 1] == '1) begin
        fail($sformatf("%s: stream or records file missing or short", dir));
        finish_bench();
      end
      for (int s = 0; s < symbols; s++)
        if (u_west_stream.words[s][28] && u_west_stream.words[s][27])
          field_syncs++;
    end
    $display("%s copy: case %s, %0d symbols, %0d records, %0d fields with a pursuit",
             east ? "east" : "west", name, symbols, records, config_values[6]);
  endtask

  task automatic configure_west();
    u_west_axi.write_ok(SLOT, 32'(WEST_SLOT));
    u_west_axi.write_ok(LAG_WINDOW, west_config[0]);
    u_west_axi.write_ok(THRESHOLD_LO, west_config[1]);
    u_west_axi.write_ok(THRESHOLD_HI, west_config[2]);
    u_west_axi.write_ok(TRACK_GATE, west_config[3]);
    u_west_axi.expect_read(SLOT, 32'(WEST_SLOT), "west SLOT");
    u_west_axi.expect_read(LAG_WINDOW, west_config[0], "west LAG_WINDOW");
  endtask

  task automatic configure_east();
    u_east_axi.write_ok(SLOT, 32'(EAST_SLOT));
    u_east_axi.write_ok(LAG_WINDOW, east_config[0]);
    u_east_axi.write_ok(THRESHOLD_LO, east_config[1]);
    u_east_axi.write_ok(THRESHOLD_HI, east_config[2]);
    u_east_axi.write_ok(TRACK_GATE, east_config[3]);
    u_east_axi.expect_read(SLOT, 32'(EAST_SLOT), "east SLOT");
    u_east_axi.expect_read(LAG_WINDOW, east_config[0], "east LAG_WINDOW");
  endtask

  task automatic bring_up();
    bring_up_cases("window", "short");
  endtask

  task automatic bring_up_cases(input string west_case, input string east_case);
    west_config[0] = '0;
    load_copy(1'b0, west_case, west_config, west_field_syncs);
    load_copy(1'b1, east_case, east_config, east_field_syncs);
    watchdog_ns = period_ns * (real'(east_config[4]) * 14.0 + 600000.0);
    release_resets();
    fork
      configure_west();
      configure_east();
    join
    u_west_records.name = "west records";
    u_west_records.slot = WEST_SLOT;
    u_west_records.enabled = 1'b1;
    u_east_records.name = "east records";
    u_east_records.slot = EAST_SLOT;
    u_east_records.enabled = 1'b1;
    u_upstream.name = "upstream records";
    u_upstream.slot = UPSTREAM_SLOT;
    u_upstream.enabled = 1'b1;
    u_upstream.check_time = 1'b0;
    u_sink.known_slots = 16'h0026;
  endtask

  // all resets from time 0, released at odd times, then an access in the first cycle
  task automatic release_resets();
    #(200.0);
    west_rst_n = 1'b1;
    skew();
    east_rst_n = 1'b1;
    skew();
    axi_rst_n = 1'b1;
    u_west_axi.immediate = 1'b1;
    u_east_axi.immediate = 1'b1;
    fork
      u_west_axi.expect_read(ID, ID_VALUE, "west ID in the first cycle after reset");
      u_east_axi.expect_read(ID, ID_VALUE, "east ID in the first cycle after reset");
    join
    u_sink.armed = 1'b1;
    u_source.set_active(1'b1);
  endtask

  // upstream records through both idle copies
  task automatic check_passthrough();
    logic [203:0] record;
    bit ok;
    record = u_source.make_record(UPSTREAM_SLOT);
    u_upstream.push_expected(record, 6);
    latency_in_edge = -1;
    latency_out_edge = -1;
    measure_latency = 1'b1;
    u_source.send_record(record, ok);
    wait_cycles(20);
    measure_latency = 1'b0;
    $display("FIGURE pair_passthrough_cycles %0d", latency_out_edge - latency_in_edge);
    if (latency_out_edge < 0 || latency_out_edge - latency_in_edge != 6)
      fail($sformatf("pass-through across the pair took %0d cycles, expected 3 in each copy",
                     latency_out_edge - latency_in_edge));
  endtask

  task automatic play_streams();
    fork
      u_west_stream.play_all();
      begin
        wait_cycles(7000);
        u_east_stream.play_all();
      end
    join
  endtask

  // both copies finished every field of their case
  task automatic wait_done(input int west_fields, input int east_fields);
    logic [31:0] west_count;
    logic [31:0] east_count;
    west_count = 0;
    east_count = 0;
    last_count[0] = 0;
    last_count[1] = 0;
    while (west_count != 32'(2 * west_fields) || east_count != 32'(2 * east_fields)) begin
      wait_cycles(2000);
      u_west_axi.read_ok(FIELD_COUNT, west_count);
      u_east_axi.read_ok(FIELD_COUNT, east_count);
      if (!note_field_count(1'b0, west_count, west_fields) || !note_field_count(1'b1, east_count, east_fields))
        break;
    end
    wait_cycles(3000);
    while (edge_index - u_sink.last_beat_edge < 2000)
      wait_cycles(500);
  endtask

  task automatic check_dropped(input bit west_exact, input bit east_exact);
    logic [31:0] value;
    int lanes;
    int passes;
    int step;
    // lane count and segment figure, both copies being one macro
    lanes = int'(west_config[7]);
    if (lanes > 0) begin
      passes = (512 + lanes - 1) / lanes;
      step = (832 * passes + 9659) / 9660;
      u_west_axi.expect_read(CONFIG, {8'h00, 8'(step), 8'(passes), 8'(lanes)}, "west CONFIG");
      u_east_axi.expect_read(CONFIG, {8'h00, 8'(step), 8'(passes), 8'(lanes)}, "east CONFIG");
      u_west_axi.expect_read(SEGMENT_CYCLES, 32'(832 * passes), "west SEGMENT_CYCLES");
    end
    if (west_exact)
      u_west_axi.expect_read(DROPPED_RECORDS, 32'h0, "west DROPPED_RECORDS");
    if (east_exact)
      u_east_axi.expect_read(DROPPED_RECORDS, 32'h0, "east DROPPED_RECORDS");
    u_west_axi.expect_read(DROPPED_FIELDS, 32'(west_field_syncs - 1 - int'(west_config[6])), "west DROPPED_FIELDS");
    u_east_axi.expect_read(DROPPED_FIELDS, 32'(east_field_syncs - 1 - int'(east_config[6])), "east DROPPED_FIELDS");
  endtask

  // register access to either copy
  task automatic reg_read(input bit east, input logic [13:0] address, output logic [31:0] value);
    if (east)
      u_east_axi.read_ok(address, value);
    else
      u_west_axi.read_ok(address, value);
  endtask

  task automatic reg_write(input bit east, input logic [13:0] address, input logic [31:0] value);
    if (east)
      u_east_axi.write_ok(address, value);
    else
      u_west_axi.write_ok(address, value);
  endtask

  task automatic reg_expect(input bit east, input logic [13:0] address, input logic [31:0] value,
                            input string what);
    if (east)
      u_east_axi.expect_read(address, value, {"east ", what});
    else
      u_west_axi.expect_read(address, value, {"west ", what});
  endtask

  function automatic string copy_name(input bit east);
    return east ? "east" : "west";
  endfunction

  // FIELD_COUNT only rises, to at most two per field with a pursuit
  function automatic bit note_field_count(input bit east, input logic [31:0] value, input int fields);
    if (value > 32'(2 * fields) || value < last_count[east]) begin
      fail($sformatf("%s FIELD_COUNT reads %0d after %0d, expected a rising count up to %0d",
                     copy_name(east), value, last_count[east], 2 * fields));
      return 1'b0;
    end
    last_count[east] = value;
    return 1'b1;
  endfunction

  // history entry as the case gives it, with the time-valid bit of its field
  // Every pair run stays below 32 fields, so slot and field number agree.
  function automatic logic [63:0] history_expected(input bit east, input int entry);
    logic [63:0] value;
    value = east ? east_history[entry] : west_history[entry];
    if (value[56])
      value[59] = east ? u_east_records.stamp_valid(entry / 32) : u_west_records.stamp_valid(entry / 32);
    return value;
  endfunction

  // sweep of entries, consistent when FIELD_COUNT reads the same even value around it
  task automatic sweep_history(input bit east, input int first, input int count, input int fields,
                               output bit consistent, output int compared, output int mismatches);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] seen [0:1023];
    int fields_done;
    compared = 0;
    mismatches = 0;
    reg_read(east, FIELD_COUNT, count_before);
    void'(note_field_count(east, count_before, fields));
    for (int e = first; e < first + count; e++) begin
      reg_read(east, HISTORY + 14'(8 * e), low);
      reg_read(east, HISTORY + 14'(8 * e + 4), high);
      seen[e] = {high, low};
    end
    reg_read(east, FIELD_COUNT, count_after);
    void'(note_field_count(east, count_after, fields));
    consistent = (count_before == count_after) && !count_before[0];
    if (!consistent)
      return;
    fields_done = int'(count_before) / 2;
    for (int e = first; e < first + count; e++) begin
      if (e / 32 >= fields_done)
        continue;
      compared++;
      if (seen[e] !== history_expected(east, e)) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s history entry %0d after %0d fields reads %h, expected %h",
                         copy_name(east), e, fields_done, seen[e], history_expected(east, e)));
      end
    end
  endtask

  // the high-word read returns the latch of the last low-word read
  task automatic check_history_latch(input bit east);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] other;
    reg_read(east, HISTORY + 14'(8 * 1), low);
    reg_read(east, HISTORY + 14'(8 * 40 + 4), other);
    reg_read(east, HISTORY + 14'(8 * 1 + 4), high);
    if (other !== high)
      fail($sformatf("%s high word of entry 40 after the low word of entry 1 reads %h, the latch holds %h",
                     copy_name(east), other, high));
    if ({high, low} !== history_expected(east, 1))
      fail($sformatf("%s history entry 1 reads %h, expected %h", copy_name(east), {high, low},
                     history_expected(east, 1)));
  endtask

  // sweeps of the first two slots while the streams run
  bit streams_done;

  task automatic sweep_while_playing(input bit east, input int fields);
    bit consistent;
    int compared;
    int mismatches;
    int consistent_sweeps;
    int crossed_sweeps;
    int total_compared;
    consistent_sweeps = 0;
    crossed_sweeps = 0;
    total_compared = 0;
    while (!streams_done) begin
      sweep_history(east, 0, 64, fields, consistent, compared, mismatches);
      if (consistent)
        consistent_sweeps++;
      else
        crossed_sweeps++;
      total_compared += compared;
    end
    $display("%s history sweeps during the stream: %0d consistent, %0d across a field end, %0d entries compared",
             copy_name(east), consistent_sweeps, crossed_sweeps, total_compared);
    if (crossed_sweeps == 0 || total_compared == 0)
      fail($sformatf("%s history sweeps saw no field end or compared nothing", copy_name(east)));
  endtask

  // whole history of the fields played
  task automatic final_sweep(input bit east, input int fields);
    bit consistent;
    int compared;
    int mismatches;
    sweep_history(east, 0, 32 * fields, fields, consistent, compared, mismatches);
    if (!consistent)
      fail($sformatf("%s FIELD_COUNT odd or changing during the final history sweep", copy_name(east)));
    else if (compared != 32 * fields)
      fail($sformatf("%s final history sweep compared %0d entries, expected %0d", copy_name(east), compared,
                     32 * fields));
    $display("%s final history sweep: %0d entries compared, %0d mismatches", copy_name(east), compared, mismatches);
  endtask

  // a second loaded through SECONDS_NEXT, pending until the next pulse
  task automatic load_seconds(input bit east, input logic [31:0] value);
    logic [31:0] status;
    reg_write(east, SECONDS_NEXT, value);
    reg_expect(east, SECONDS_NEXT, value, "SECONDS_NEXT read-back");
    if (east)
      u_east_records.seconds_written(value);
    else
      u_west_records.seconds_written(value);
    reg_read(east, STATUS, status);
    if (status[2:1] != 2'b10)
      fail($sformatf("%s STATUS %h with a seconds load pending, expected bits 2:1 = 10", copy_name(east), status));
  endtask

  task automatic check_loaded(input bit east, input logic [31:0] value);
    logic [31:0] status;
    reg_read(east, STATUS, status);
    if (status[2:1] != 2'b01)
      fail($sformatf("%s STATUS %h after the loading pulse, expected bits 2:1 = 01", copy_name(east), status));
    reg_expect(east, SECONDS, value, "SECONDS after the load");
  endtask

  // the east copy sees every input one cycle after the west copy, as it sees the pulse
  task automatic play_aligned(input int last);
    fork
      u_west_stream.play(0, last);
      begin
        @(posedge clk);
        u_east_stream.play(0, last);
      end
    join
  endtask

  // whole records by slot, and the merge order of west and upstream records
  bit           log_records;
  logic [203:0] west_log [0:63];
  logic [203:0] east_log [0:63];
  int           west_logged;
  int           east_logged;
  bit           log_order;
  logic [3:0]   order_last;
  int           order_count;
  int           order_local;
  int           local_twice;
  bit           upstream_run;

  always begin
    @(posedge clk);
    if (record_strobe && record_length == 6 && !record_cut) begin
      if (log_records && record_beats[31:28] == WEST_SLOT && west_logged < 64) begin
        west_log[west_logged] = record_beats;
        west_logged++;
      end
      if (log_records && record_beats[31:28] == EAST_SLOT && east_logged < 64) begin
        east_log[east_logged] = record_beats;
        east_logged++;
      end
      if (log_order && (record_beats[31:28] == WEST_SLOT || record_beats[31:28] == UPSTREAM_SLOT)) begin
        if (order_count > 0 && record_beats[31:28] == WEST_SLOT && order_last == WEST_SLOT)
          local_twice++;
        if (record_beats[31:28] == WEST_SLOT)
          order_local++;
        order_last = record_beats[31:28];
        order_count++;
      end
    end
  end

  // a prefix of a case: the stream up to some symbols past a field sync, and the records before it
  function automatic int prefix_symbols(input bit east, input int field_sync, input int past);
    int count;
    int total;
    count = 0;
    total = int'(east ? east_config[4] : west_config[4]);
    for (int s = 0; s < total; s++) begin
      logic [31:0] word;
      word = east ? u_east_stream.words[s] : u_west_stream.words[s];
      if (word[28] && word[27]) begin
        if (count == field_sync)
          return (s + past < total) ? s + past : total;
        count++;
      end
    end
    return total;
  endfunction

  function automatic int prefix_records(input bit east, input int fields);
    int total;
    int count;
    total = int'(east ? east_config[5] : west_config[5]);
    count = 0;
    for (int j = 0; j < total; j++) begin
      logic [33:0] beat;
      beat = east ? u_east_records.expected[6 * j] : u_west_records.expected[6 * j];
      if (int'(beat[14:8]) < fields)
        count++;
    end
    return count;
  endfunction

  task automatic run_merge();
    bit ok;
    logic [203:0] record;
    bring_up();
    check_passthrough();
    u_pps.pulse();
    u_pps.start(41000, 41000);
    wait_cycles(100);
    u_sink.ready_percent = 80;
    u_source.gap_percent = 20;
    fork
      play_streams();
      begin
        for (int k = 0; k < 40; k++) begin
          wait_cycles($urandom_range(6000, 0));
          record = u_source.make_record(UPSTREAM_SLOT);
          u_upstream.push_expected(record, 6);
          u_source.send_record(record, ok);
        end
      end
    join
    wait_done(int'(west_config[6]), int'(east_config[6]));
    u_pps.halt();
    check_dropped(1'b1, 1'b1);
    if (u_west_records.missing() != 0 || u_east_records.missing() != 0 || u_upstream.missing() != 0)
      fail($sformatf("records missing: west %0d, east %0d, upstream %0d",
                     u_west_records.missing(), u_east_records.missing(), u_upstream.missing()));
    $display("merge: %0d west, %0d east, %0d upstream records", u_west_records.received,
             u_east_records.received, u_upstream.received);
  endtask

  // one copy reset while an upstream record stands half sent at the east edge
  task automatic run_reset_copy(input bit east);
    logic [31:0] value;
    logic [203:0] record;
    bit ok;
    bit tail_finished;
    int waited;
    int west_lost;
    bring_up();
    u_pps.pulse();
    u_pps.start(41000, 41000);
    wait_cycles(100);
    u_west_records.allow_cut = 1'b1;
    u_west_records.allow_drops = 1'b1;
    fork
      play_streams();
    join_none

    // three beats out at chain_out, the rest held at chain_in
    wait (u_west_records.received >= 1 && u_east_records.received >= 1);
    record = u_source.make_record(UPSTREAM_SLOT);
    u_upstream.push_expected(record, 3);
    u_source.send_beats(record, 0, 3, ok);
    waited = 0;
    while (!(u_sink.beat_count == 3 && u_sink.beats[31:28] == UPSTREAM_SLOT) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000)
      fail("the first three beats of the upstream record did not reach chain_out");
    skew();
    if (east)
      east_rst_n = 1'b0;
    else
      west_rst_n = 1'b0;
    $display("%s copy reset at %0t inside a record", east ? "east" : "west", $realtime);
    tail_finished = 1'b0;
    fork
      begin
        u_source.send_beats(record, 3, 3, ok);
        tail_finished = 1'b1;
      end
    join_none
    u_pps.halt();
    wait_cycles(5);
    u_pps.pulse();
    wait_cycles(20);
    skew();
    if (east)
      east_rst_n = 1'b1;
    else
      west_rst_n = 1'b1;

    // the reset copy lost its registers and its tracks
    wait_cycles(10);
    u_pps.pulse();
    if (east) begin
      u_east_axi.expect_read(SLOT, 32'h0, "east SLOT after its reset");
      configure_east();
      u_east_records.compare = 1'b0;
    end else begin
      u_west_axi.expect_read(SLOT, 32'h0, "west SLOT after its reset");
      configure_west();
      u_west_records.compare = 1'b0;
    end
    u_pps.start(41000, 41000);

    // the tail is discarded and the next record passes whole
    while (!tail_finished)
      @(posedge clk);
    record = u_source.make_record(UPSTREAM_SLOT);
    u_upstream.push_expected(record, 6);
    u_source.send_record(record, ok);

    wait (!u_west_stream.busy && !u_east_stream.busy);
    if (east)
      wait_done(int'(west_config[6]), u_east_records.field_total[u_east_records.epoch] - 1);
    else
      wait_done(u_west_records.field_total[u_west_records.epoch] - 1, int'(east_config[6]));
    u_pps.halt();

    // one record cut, every other record whole
    if (u_sink.closed_records + u_sink.reset_cut_records != 1)
      fail($sformatf("%0d records closed and %0d cut at chain_out, expected one in all",
                     u_sink.closed_records, u_sink.reset_cut_records));
    if (!east && u_sink.closed_records != 1)
      fail("the record cut by the west reset was not closed with the closing beat");
    if (u_upstream.missing() != 0)
      fail($sformatf("%0d upstream records missing", u_upstream.missing()));
    if (east) begin
      u_west_axi.read_ok(DROPPED_RECORDS, value);
      west_lost = u_west_records.skipped + u_west_records.missing() - int'(value);
      if (west_lost < 0 || west_lost > 2)
        fail($sformatf("%0d west records lost in the east copy", west_lost));
      if (u_west_records.missing() != 0)
        fail($sformatf("the last %0d west records did not arrive", u_west_records.missing()));
    end else if (u_east_records.missing() != 0) begin
      fail($sformatf("%0d east records missing", u_east_records.missing()));
    end
    $display("%s reset: %0d west records, %0d east records, %0d unchecked after the reset, %0d stamps checked",
             east ? "east" : "west", u_west_records.received, u_east_records.received,
             u_west_records.unchecked + u_east_records.unchecked,
             u_west_records.stamps_checked + u_east_records.stamps_checked);
    if (u_west_records.unchecked + u_east_records.unchecked == 0)
      fail("the reset copy sent no record after its reset");
  endtask

  // both copies load a second, then sweep their history while the tracker writes it
  task automatic run_history();
    logic [31:0] west_seconds;
    logic [31:0] east_seconds;
    west_seconds = 32'h0013_0155;
    east_seconds = 32'h0035_8F21;
    bring_up();
    u_pps.pulse();
    wait_cycles(50);
    u_west_records.seconds_write_begin();
    u_east_records.seconds_write_begin();
    fork
      load_seconds(1'b0, west_seconds);
      load_seconds(1'b1, east_seconds);
    join
    wait_cycles(200);
    u_pps.pulse();
    wait_cycles(20);
    fork
      check_loaded(1'b0, west_seconds);
      check_loaded(1'b1, east_seconds);
    join
    u_pps.start(41000, 41000);
    wait_cycles(100);

    streams_done = 1'b0;
    last_count[0] = 0;
    last_count[1] = 0;
    fork
      begin
        play_streams();
        streams_done = 1'b1;
      end
      sweep_while_playing(1'b0, int'(west_config[6]));
      sweep_while_playing(1'b1, int'(east_config[6]));
    join
    wait_done(int'(west_config[6]), int'(east_config[6]));
    u_pps.halt();

    fork
      begin
        final_sweep(1'b0, int'(west_config[6]));
        check_history_latch(1'b0);
        reg_expect(1'b0, SECONDS, u_west_records.seconds_now(), "SECONDS");
        reg_expect(1'b0, STATUS, {28'h0, u_west_records.pps_seen, 3'b010}, "STATUS");
      end
      begin
        final_sweep(1'b1, int'(east_config[6]));
        check_history_latch(1'b1);
        reg_expect(1'b1, SECONDS, u_east_records.seconds_now(), "SECONDS");
        reg_expect(1'b1, STATUS, {28'h0, u_east_records.pps_seen, 3'b010}, "STATUS");
      end
    join
    check_dropped(1'b1, 1'b1);
    if (u_west_records.missing() != 0 || u_east_records.missing() != 0)
      fail($sformatf("records missing: west %0d, east %0d", u_west_records.missing(), u_east_records.missing()));
    if (u_west_records.time_valid_records != u_west_records.received
        || u_east_records.time_valid_records != u_east_records.received)
      fail("a record after the loaded second has time valid clear");
    $display("history: %0d west and %0d east records, %0d stamps checked", u_west_records.received,
             u_east_records.received, u_west_records.stamps_checked + u_east_records.stamps_checked);
  endtask

  // field A loud, field B silent, field C dropped while A is in its pursuit, field D closes B
  // B stays silent from 43 symbols before it to the end of C's field sync segment, which covers
  // every sample that B's lags read, so only C's data segments could give B a peak.
  task automatic build_drop_stream(output int total);
    localparam int LEAD = 100;
    int segment;
    int field_start;
    logic [31:0] word;
    total = LEAD + 6 * 832 + 500;
    for (int s = 0; s < total; s++) begin
      word = $urandom;
      word[31:27] = 5'b00000;
      if (s >= LEAD && s < LEAD + 6 * 832) begin
        segment = (s - LEAD) / 832;
        field_start = (segment == 0 || segment == 1 || segment == 2 || segment == 5);
        if ((s - LEAD) % 832 == 0) begin
          word[27] = 1'b1;
          word[28] = field_start;
        end
        word[29] = (segment == 1 || segment == 5);
      end
      if (s >= LEAD + 832 - 43 && s < LEAD + 3 * 832)
        word[23:0] = '0;
      u_west_stream.words[s] = word;
      u_east_stream.words[s] = word;
    end
  endtask

  task automatic configure_drop(input bit east);
    reg_write(east, SLOT, east ? 32'(EAST_SLOT) : 32'(WEST_SLOT));
    reg_write(east, THRESHOLD_LO, 32'h0000_0001);
    reg_expect(east, THRESHOLD_LO, 32'h0000_0001, "THRESHOLD_LO");
  endtask

  // a dropped field is skipped whole, and both copies give the same records from the same stream
  task automatic run_dropped();
    int total;
    logic [31:0] beat0;
    logic [31:0] beat3;
    logic [31:0] beat4;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;
    logic [203:0] mask;
    int bad;
    watchdog_ns = period_ns * 400000.0;
    release_resets();
    fork
      configure_drop(1'b0);
      configure_drop(1'b1);
    join
    u_west_records.name = "west records";
    u_west_records.slot = WEST_SLOT;
    u_west_records.enabled = 1'b1;
    u_west_records.compare = 1'b0;
    u_east_records.name = "east records";
    u_east_records.slot = EAST_SLOT;
    u_east_records.enabled = 1'b1;
    u_east_records.compare = 1'b0;
    u_sink.known_slots = 16'h0006;
    build_drop_stream(total);
    u_pps.pulse();
    u_pps.start(41000, 41000);
    wait_cycles(100);
    west_logged = 0;
    east_logged = 0;
    log_records = 1'b1;
    play_aligned(total);
    wait_done(2, 2);
    u_pps.halt();
    log_records = 1'b0;

    fork
      begin
        reg_expect(1'b0, DROPPED_FIELDS, 32'd1, "DROPPED_FIELDS");
        reg_expect(1'b0, DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
      end
      begin
        reg_expect(1'b1, DROPPED_FIELDS, 32'd1, "DROPPED_FIELDS");
        reg_expect(1'b1, DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
      end
    join
    $display("dropped: %0d west and %0d east records, %0d stamps checked", west_logged, east_logged,
             u_west_records.stamps_checked + u_east_records.stamps_checked);
    if (west_logged != 32 || east_logged != 32)
      fail($sformatf("%0d west and %0d east records, expected the 32 echoes of the first field from each",
                     west_logged, east_logged));

    // the first field after reset, each echo a new track, the silent field none
    mask = '1;
    mask[31:28] = 4'h0;
    bad = 0;
    for (int k = 0; k < west_logged && k < east_logged; k++) begin
      beat0 = west_log[k][31:0];
      beat4 = west_log[k][34 * 4 +: 32];
      if (beat0[14:8] != 7'd0 || beat0[19:15] != 5'(k) || beat0[27:20] != 8'(k) || beat0[5] || beat0[4:0] != 5'd0
          || beat4[31:16] != 16'd0) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("west record %0d beat 0 %h beat 4 %h, expected field 0, echo and track %0d, unpaired",
                         k, beat0, beat4, k));
      end
      if ((west_log[k] & mask) !== (east_log[k] & mask)) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("record %0d differs between the copies: west %h, east %h", k, west_log[k], east_log[k]));
      end
    end

    // history slot 0 holds the records, slot 1 the silent field
    for (int east = 0; east < 2; east++) begin
      for (int e = 0; e < 64; e++) begin
        reg_read(east, HISTORY + 14'(8 * e), low);
        reg_read(east, HISTORY + 14'(8 * e + 4), high);
        entry = 64'h0;
        if (e < 32 && e < west_logged) begin
          beat0 = west_log[e][31:0];
          beat3 = west_log[e][34 * 3 +: 32];
          entry = {4'd0, beat0[7], beat0[6], 2'b01, beat0[27:20], 16'd0, 2'b00, beat3[29:16], beat3[15:0]};
        end
        if ({high, low} !== entry) begin
          bad++;
          if (bad <= 10)
            fail($sformatf("%s history entry %0d reads %h, expected %h", copy_name(east), e, {high, low}, entry));
        end
      end
    end
  endtask

  // the dense case up to the third field sync on both copies, local records held up at the west merge
  task automatic run_dense();
    int last;
    logic [203:0] record;
    bit ok;
    bring_up_cases("dense", "dense");
    last = prefix_symbols(1'b0, 2, 1300);
    u_west_records.expected_total = prefix_records(1'b0, 2);
    u_east_records.expected_total = prefix_records(1'b1, 2);
    $display("dense: %0d symbols, %0d records a copy", last, u_west_records.expected_total);
    u_pps.pulse();
    u_pps.start(40000, 40000);
    wait_cycles(100);
    fork
      play_aligned(last);
      begin
        // upstream records back to back, so the west merge never takes two local records in a row
        wait (u_west_records.received >= 40);
        upstream_run = 1'b1;
        fork
          while (upstream_run) begin
            record = u_source.make_record(UPSTREAM_SLOT);
            u_upstream.push_expected(record, 6);
            u_source.send_record(record, ok);
          end
        join_none
        wait_cycles(100);
        order_count = 0;
        order_local = 0;
        local_twice = 0;
        log_order = 1'b1;
        u_sink.hold(1800);
        wait_cycles(2600);
        log_order = 1'b0;
        upstream_run = 1'b0;
        $display("dense: %0d west and upstream records after the stall, %0d west", order_count, order_local);
        if (local_twice != 0)
          fail($sformatf("the west merge took two local records in a row %0d times while upstream records waited",
                         local_twice));
        if (order_local < 3)
          fail($sformatf("only %0d west records passed the merge after the stall", order_local));
      end
    join
    wait_done(2, 2);
    u_pps.halt();
    fork
      final_sweep(1'b0, 2);
      final_sweep(1'b1, 2);
    join
    fork
      begin
        reg_expect(1'b0, DROPPED_FIELDS, 32'd0, "DROPPED_FIELDS");
        reg_expect(1'b0, DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
      end
      begin
        reg_expect(1'b1, DROPPED_FIELDS, 32'd0, "DROPPED_FIELDS");
        reg_expect(1'b1, DROPPED_RECORDS, 32'd0, "DROPPED_RECORDS");
      end
    join
    if (u_west_records.missing() != 0 || u_east_records.missing() != 0 || u_upstream.missing() != 0)
      fail($sformatf("records missing: west %0d, east %0d, upstream %0d",
                     u_west_records.missing(), u_east_records.missing(), u_upstream.missing()));
    $display("dense: %0d west, %0d east, %0d upstream records", u_west_records.received,
             u_east_records.received, u_upstream.received);
  endtask

  // one random field of the given length at one symbol a cycle, the east copy a cycle behind
  // The lead-in fills the ring ahead of the field sync, where the first pass reads 43 symbols back.
  int long_segments;

  task automatic play_long_field(input int segments);
    localparam int LEAD = 100;
    logic [31:0] word;
    logic [31:0] previous;
    int total;
    total = LEAD + 832 * segments + 540;
    long_segments = 0;
    previous = '0;
    for (int index = 0; index <= total; index++) begin
      @(posedge clk);
      #(1.0);
      if (index > 0)
        u_east_stream.put_word(previous);
      if (index < total) begin
        word = $urandom;
        word[31:27] = 5'b00000;
        word[29] = index >= LEAD + 832 * segments;
        if (index >= LEAD && (index - LEAD) % 832 == 0) begin
          word[27] = 1'b1;
          word[28] = (index == LEAD) || (index == LEAD + 832 * segments);
          long_segments++;
        end
        u_west_stream.put_word(word);
        previous = word;
      end else begin
        u_west_stream.put_idle();
      end
    end
    @(posedge clk);
    #(1.0);
    u_east_stream.put_idle();
  endtask

  task automatic check_overrun(input bit east, input bit expected, input string when);
    logic [31:0] value;
    reg_read(east, STATUS, value);
    if (value[0] != expected)
      fail($sformatf("%s STATUS bit 0 is %b %s", copy_name(east), value[0], when));
  endtask

  // segments after 312 are never correlated, so they cannot overrun
  task automatic run_long_field();
    logic [31:0] low;
    logic [31:0] high;
    logic [203:0] mask;
    int flagged;
    watchdog_ns = period_ns * 500000.0;
    release_resets();
    fork
      reg_write(1'b0, SLOT, 32'(WEST_SLOT));
      reg_write(1'b1, SLOT, 32'(EAST_SLOT));
    join
    u_west_records.name = "west records";
    u_west_records.slot = WEST_SLOT;
    u_west_records.enabled = 1'b1;
    u_west_records.compare = 1'b0;
    u_east_records.name = "east records";
    u_east_records.slot = EAST_SLOT;
    u_east_records.enabled = 1'b1;
    u_east_records.compare = 1'b0;
    u_sink.known_slots = 16'h0006;
    u_pps.pulse();
    wait_cycles(100);
    west_logged = 0;
    east_logged = 0;
    log_records = 1'b1;
    fork
      play_long_field(364);
      begin
        wait (long_segments >= 300);
        fork
          check_overrun(1'b0, 1'b1, "while segments arrive at one symbol a cycle");
          check_overrun(1'b1, 1'b1, "while segments arrive at one symbol a cycle");
        join
        wait (long_segments >= 360);
        fork
          reg_write(1'b0, STATUS, 32'h0000_0001);
          reg_write(1'b1, STATUS, 32'h0000_0001);
        join
        fork
          check_overrun(1'b0, 1'b0, "after writing 1 at segment 360");
          check_overrun(1'b1, 1'b0, "after writing 1 at segment 360");
        join
      end
    join
    wait_done(1, 1);
    log_records = 1'b0;
    fork
      begin
        check_overrun(1'b0, 1'b0, "at the end, after segments past 312");
        reg_expect(1'b0, DROPPED_FIELDS, 32'd0, "DROPPED_FIELDS");
      end
      begin
        check_overrun(1'b1, 1'b0, "at the end, after segments past 312");
        reg_expect(1'b1, DROPPED_FIELDS, 32'd0, "DROPPED_FIELDS");
      end
    join

    // every round finds a peak at threshold 0, and the field carries its overrun
    mask = '1;
    mask[31:28] = 4'h0;
    flagged = 0;
    for (int k = 0; k < west_logged && k < east_logged; k++) begin
      if (west_log[k][6] && east_log[k][6])
        flagged++;
      if ((west_log[k] & mask) !== (east_log[k] & mask))
        fail($sformatf("record %0d differs between the copies: west %h, east %h", k, west_log[k], east_log[k]));
    end
    $display("long field: %0d west and %0d east records, %0d pairs with the overrun flag", west_logged,
             east_logged, flagged);
    if (west_logged != 32 || east_logged != 32 || flagged != 32)
      fail("expected 32 records from each copy, all with the overrun flag");
    for (int east = 0; east < 2; east++) begin
      reg_read(east, HISTORY + 14'(8 * 31), low);
      reg_read(east, HISTORY + 14'(8 * 31 + 4), high);
      if (high[24] != 1'b1 || high[26] != 1'b1)
        fail($sformatf("%s history entry 31 high word %h, expected valid and overrun", copy_name(east), high));
    end
  endtask

  // read-write registers of both copies, by word index
  logic [31:0] rw_value [0:1][2:7];
  logic [31:0] rw_other [0:1][2:7];
  bit          rw_either [0:1][2:7];
  logic [31:0] rw_mask [2:7];

  function automatic void rw_reset(input bit east);
    rw_value[east][2] = 32'h0000_0000;
    rw_value[east][3] = 32'h01FF_0000;
    rw_value[east][4] = 32'h0000_0000;
    rw_value[east][5] = 32'h0000_0000;
    rw_value[east][6] = 32'h0000_0010;
    rw_value[east][7] = 32'h0000_0000;
    for (int k = 2; k <= 7; k++)
      rw_either[east][k] = 1'b0;
  endfunction

  // settles an undecided register to the value read
  task automatic check_rw_registers(input bit east, input string when);
    logic [31:0] value;
    for (int k = 2; k <= 7; k++) begin
      reg_read(east, 14'(4 * k), value);
      if (value !== rw_value[east][k] && !(rw_either[east][k] && value === rw_other[east][k]))
        fail($sformatf("%s %s: register %h reads %h, expected %h%s", copy_name(east), when, 14'(4 * k), value,
                       rw_value[east][k], rw_either[east][k] ? $sformatf(" or %h", rw_other[east][k]) : ""));
      rw_value[east][k] = value;
      rw_either[east][k] = 1'b0;
    end
  endtask

  task automatic write_random(input bit east);
    logic [31:0] value;
    for (int k = 2; k <= 7; k++) begin
      value = $urandom & rw_mask[k];
      reg_write(east, 14'(4 * k), value);
      rw_value[east][k] = value;
    end
  endtask

  task automatic check_cleared(input bit east, input string when);
    reg_expect(east, STATUS, 32'h0, {"STATUS ", when});
    reg_expect(east, FIELD_COUNT, 32'h0, {"FIELD_COUNT ", when});
    reg_expect(east, SECONDS, 32'h0, {"SECONDS ", when});
    reg_expect(east, DROPPED_FIELDS, 32'h0, {"DROPPED_FIELDS ", when});
    reg_expect(east, DROPPED_RECORDS, 32'h0, {"DROPPED_RECORDS ", when});
  endtask

  // both copies start a read in the first register clock cycle after the reset
  // They share the register clock and reset, so they must take the read at the same edge.
  task automatic first_cycle_reads(input string when);
    u_west_axi.immediate = 1'b1;
    u_east_axi.immediate = 1'b1;
    fork
      u_west_axi.expect_read(ID, ID_VALUE, {"west ID in the first cycle after ", when});
      u_east_axi.expect_read(ID, ID_VALUE, {"east ID in the first cycle after ", when});
    join
    $display("first read after %s taken %0d register clock edges after it began, west, and %0d, east",
             when, u_west_axi.accept_latency, u_east_axi.accept_latency);
    if (u_west_axi.accept_latency != u_east_axi.accept_latency)
      fail($sformatf("after %s the west copy took its first read in %0d edges, the east copy in %0d",
                     when, u_west_axi.accept_latency, u_east_axi.accept_latency));
  endtask

  // each reset alone and all together at the minimum length, inside transfers
  task automatic run_resets();
    int index;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] other_resp;
    bit done;
    bit other_done;
    bit finished;
    bit other_finished;
    watchdog_ns = 3000000.0;
    release_resets();
    rw_reset(1'b0);
    rw_reset(1'b1);
    fork
      check_rw_registers(1'b0, "after power-up");
      check_rw_registers(1'b1, "after power-up");
    join
    fork
      write_random(1'b0);
      write_random(1'b1);
    join
    fork
      check_rw_registers(1'b0, "after writes");
      check_rw_registers(1'b1, "after writes");
    join

    // register reset alone, inside a west read and an east write
    index = $urandom_range(7, 2);
    value = $urandom & rw_mask[index];
    finished = 1'b0;
    other_finished = 1'b0;
    fork
      begin
        u_west_axi.read(LAG_WINDOW, data, resp, done);
        finished = 1'b1;
      end
      begin
        u_east_axi.write(14'(4 * index), value, other_resp, other_done);
        other_finished = 1'b1;
      end
    join_none
    while (!u_west_axi.read_waiting || !u_east_axi.write_waiting)
      @(posedge axi_clk);
    skew();
    axi_rst_n = 1'b0;
    #(RESET_MIN_NS);
    axi_rst_n = 1'b1;
    first_cycle_reads("the register reset");
    while (!finished || !other_finished)
      @(posedge axi_clk);
    if (other_done && other_resp == OKAY) begin
      rw_value[1][index] = value;
    end else begin
      rw_other[1][index] = value;
      rw_either[1][index] = 1'b1;
    end
    fork
      check_rw_registers(1'b0, "after the register reset");
      check_rw_registers(1'b1, "after the register reset");
    join

    // each core reset alone, inside a read of its own copy
    for (int east = 0; east < 2; east++) begin
      value = rw_value[east][2];
      finished = 1'b0;
      fork
        begin
          if (east)
            u_east_axi.read(SLOT, data, resp, done);
          else
            u_west_axi.read(SLOT, data, resp, done);
          finished = 1'b1;
        end
      join_none
      while (!(east ? u_east_axi.read_waiting : u_west_axi.read_waiting))
        @(posedge axi_clk);
      skew();
      if (east)
        east_rst_n = 1'b0;
      else
        west_rst_n = 1'b0;
      rw_reset(east);
      #(RESET_MIN_NS);
      if (east)
        east_rst_n = 1'b1;
      else
        west_rst_n = 1'b1;
      if (east)
        u_east_axi.immediate = 1'b1;
      else
        u_west_axi.immediate = 1'b1;
      reg_expect(east, ID, ID_VALUE, "ID in the first cycle after its core reset");
      while (!finished)
        @(posedge axi_clk);
      if (done && resp == OKAY && data !== value)
        fail($sformatf("%s SLOT read across its core reset returned %h", copy_name(east), data));
      fork
        check_rw_registers(east, "after its core reset");
        check_rw_registers(1 - east, "after the other copy's core reset");
        check_cleared(east, "after its core reset");
      join
      write_random(east);
    end

    // all resets together, then the first cycle on both copies
    wait_cycles($urandom_range(40, 1));
    skew();
    west_rst_n = 1'b0;
    east_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rw_reset(1'b0);
    rw_reset(1'b1);
    #(RESET_MIN_NS);
    west_rst_n = 1'b1;
    east_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    first_cycle_reads("all resets");
    fork
      begin
        check_rw_registers(1'b0, "after all resets");
        check_cleared(1'b0, "after all resets");
      end
      begin
        check_rw_registers(1'b1, "after all resets");
        check_cleared(1'b1, "after all resets");
      end
    join
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_west_axi.errors + u_east_axi.errors + u_sink.errors + u_source.errors + u_pps.errors
          + u_west_records.errors + u_east_records.errors + u_upstream.errors;
    $display("errors: tb %0d, west axi %0d, east axi %0d, sink %0d, source %0d, pps %0d, west %0d, east %0d, upstream %0d",
             errors, u_west_axi.errors, u_east_axi.errors, u_sink.errors, u_source.errors, u_pps.errors,
             u_west_records.errors, u_east_records.errors, u_upstream.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test);
    $finish;
  endtask

  initial begin
    int seed;
    // the components set their own variables at time 0 first
    #(0.001);
    errors = 0;
    edge_index = 0;
    watchdog_ns = 3000000.0;
    measure_latency = 1'b0;
    latency_in_edge = -1;
    latency_out_edge = -1;
    west_low_edges = 0;
    east_low_edges = 0;
    west_quiet = 1'b0;
    east_quiet = 1'b0;
    east_pps = 1'b0;
    west_pps_sample = 1'b0;
    last_count[0] = 0;
    last_count[1] = 0;
    streams_done = 1'b0;
    log_records = 1'b0;
    log_order = 1'b0;
    order_count = 0;
    order_local = 0;
    local_twice = 0;
    upstream_run = 1'b0;
    west_logged = 0;
    east_logged = 0;
    rw_mask[2] = 32'h0000_000F;
    rw_mask[3] = 32'h01FF_01FF;
    rw_mask[4] = 32'hFFFF_FFFF;
    rw_mask[5] = 32'hFFFF_FFFF;
    rw_mask[6] = 32'h0000_3FFF;
    rw_mask[7] = 32'hFFFF_FFFF;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("test=%s", test))
      test = "merge";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    u_west_axi.name = "west axi";
    u_east_axi.name = "east axi";
    u_west_stream.set_nominal(period_ns);
    u_east_stream.set_nominal(period_ns);
    $display("test %s, clk %0.3f ns", test, period_ns);
    case (test)
      "merge":      run_merge();
      "reset_west": run_reset_copy(1'b0);
      "reset_east": run_reset_copy(1'b1);
      "history":    run_history();
      "dropped":    run_dropped();
      "dense":      run_dense();
      "resets":     run_resets();
      "long_field": run_long_field();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
