`include "mep_stream_driver.sv"
`include "mep_pps_generator.sv"
`include "mep_axi_master.sv"
`include "mep_chain_source.sv"
`include "mep_chain_sink.sv"
`include "mep_record_scoreboard.sv"

module addax_pair_tb;

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] SLOT = 14'h0008;
  localparam logic [13:0] LAG_WINDOW = 14'h000C;
  localparam logic [13:0] THRESHOLD_LO = 14'h0010;
  localparam logic [13:0] THRESHOLD_HI = 14'h0014;
  localparam logic [13:0] TRACK_GATE = 14'h0018;
  localparam logic [13:0] FIELD_COUNT = 14'h0024;
  localparam logic [13:0] DROPPED_FIELDS = 14'h0028;
  localparam logic [13:0] DROPPED_RECORDS = 14'h002C;
  localparam logic [31:0] ID_VALUE = 32'h4D45_5031;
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

  initial begin
    west_rst_n = 1'b0;
    east_rst_n = 1'b0;
    axi_rst_n = 1'b0;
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
    west_config[0] = '0;
    load_copy(1'b0, "window", west_config, west_field_syncs);
    load_copy(1'b1, "short", east_config, east_field_syncs);
    watchdog_ns = period_ns * (real'(east_config[4]) * 14.0 + 600000.0);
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
    while (west_count != 32'(2 * west_fields) || east_count != 32'(2 * east_fields)) begin
      wait_cycles(2000);
      u_west_axi.read_ok(FIELD_COUNT, west_count);
      u_east_axi.read_ok(FIELD_COUNT, east_count);
    end
    wait_cycles(3000);
    while (edge_index - u_sink.last_beat_edge < 2000)
      wait_cycles(500);
  endtask

  task automatic check_dropped(input bit west_exact, input bit east_exact);
    logic [31:0] value;
    if (west_exact)
      u_west_axi.expect_read(DROPPED_RECORDS, 32'h0, "west DROPPED_RECORDS");
    if (east_exact)
      u_east_axi.expect_read(DROPPED_RECORDS, 32'h0, "east DROPPED_RECORDS");
    u_west_axi.expect_read(DROPPED_FIELDS, 32'(west_field_syncs - 1 - int'(west_config[6])), "west DROPPED_FIELDS");
    u_east_axi.expect_read(DROPPED_FIELDS, 32'(east_field_syncs - 1 - int'(east_config[6])), "east DROPPED_FIELDS");
  endtask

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
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
