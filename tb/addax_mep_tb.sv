`include "mep_stream_driver.sv"
`include "mep_pps_generator.sv"
`include "mep_axi_master.sv"
`include "mep_chain_source.sv"
`include "mep_chain_sink.sv"
`include "mep_record_scoreboard.sv"

module addax_mep_tb;

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONFIG = 14'h0004;
  localparam logic [13:0] SLOT = 14'h0008;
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
  localparam logic [13:0] SEGMENT_CYCLES = 14'h0034;
  localparam logic [13:0] HISTORY = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4D45_5031;
  localparam logic [1:0] OKAY = 2'b00;

  // reset length, 8 register clock periods
  localparam realtime RESET_MIN_NS = 128.0;
  localparam int MAX_FIELDS = 256;

  // capture count passes 2^18 while a segment of the short case's second field is correlated
  localparam int LEAD_IN_SYMBOLS = (1 << 18) - 3200;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real  period_ns;
  real  axi_period_ns;
  real  axi_phase_ns;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("axi_phase_ns=%f", axi_phase_ns))
      axi_phase_ns = 5.3;
    axi_period_ns = 16.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #(axi_phase_ns);
    forever #(axi_period_ns / 2.0) axi_clk = ~axi_clk;
  end

  // device ports
  logic        st_valid;
  logic [11:0] st_i;
  logic [11:0] st_q;
  logic [2:0]  st_decision;
  logic        st_seg_sync;
  logic        st_field_sync;
  logic        st_field_odd;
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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 8'h00;

  addax_mep dut (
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
    .chain_in_active  (chain_in_active),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_first   (chain_in_first),
    .chain_in_last    (chain_in_last),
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // bench components
  mep_stream_driver #(
    .MAX_SYMBOLS (131072)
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

  mep_pps_generator #(
    .RETURN_DELAY (1)
  ) u_pps (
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

  mep_record_scoreboard #(
    .MAX_RECORDS (2048),
    .MAX_FIELDS  (MAX_FIELDS)
  ) u_local (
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

  mep_record_scoreboard #(
    .MAX_RECORDS (256),
    .MAX_FIELDS  (4)
  ) u_upstream (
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

  // run state
  string  test;
  string  case_dir;
  int     errors;
  longint edge_index;
  realtime watchdog_ns;
  logic [31:0] case_config [0:7];
  logic [63:0] case_history [0:1023];
  int     case_symbols;
  int     case_records;
  int     case_fields;
  int     case_lanes;
  int     case_field_syncs;
  int     passes;
  int     segment_step;
  bit     traffic_run;
  bit     traffic_busy;
  int     traffic_count;

  // register model of the read-write registers, by word index
  logic [31:0] rw_value [2:7];
  logic [31:0] rw_other [2:7];
  bit          rw_either [2:7];
  logic [31:0] rw_mask [2:7];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL tb: %s", message);
  endfunction

  // chain ports across a core reset
  // The chain outputs are cleared through a resynchronized reset, so they may
  // lag the reset by three rising edges (interface manual, section Resets), and no more.
  localparam int RESET_OUTPUT_EDGES = 3;
  int core_low_edges;
  int core_high_edges;
  bit chain_quiet;

  always begin
    @(posedge clk);
    if (!rst_n)
      core_low_edges++;
  end

  always begin
    @(negedge clk);
    edge_index++;
    if (!u_sink.armed) begin
      core_high_edges = 0;
      if (rst_n)
        core_low_edges = 0;
    end else if (!rst_n) begin
      core_high_edges = 0;
      if (!chain_in_ready && !chain_out_active && !chain_out_valid) begin
        if (!chain_quiet && core_low_edges > RESET_OUTPUT_EDGES)
          fail($sformatf("chain ports went quiet %0d edges after the core reset began, expected %0d", core_low_edges, RESET_OUTPUT_EDGES));
        chain_quiet = 1'b1;
      end else if (chain_quiet) begin
        fail($sformatf("chain port active again during the core reset at edge %0d", edge_index));
        chain_quiet = 1'b0;
      end
    end else begin
      if (core_low_edges > 0 && !chain_quiet)
        fail("chain ports stayed active through a whole core reset");
      core_low_edges = 0;
      chain_quiet = 1'b0;
      core_high_edges++;
      if (core_high_edges > 8 && chain_out_active !== 1'b1)
        fail($sformatf("chain_out_active low %0d edges after the core reset ended", core_high_edges));
    end
  end

  // release order after a core reset
  // Edges count from the first clk edge after rst_n rises (E1). The chain ports leave
  // reset exactly at E6. The register slave raises no ready before the second axi_clk
  // edge after E3, and a request already waiting is accepted by the fourth edge, after
  // the two stages that carry the core's release into axi_clk and the registered ready.
  // After axi_rst_n the same count starts two edges later, behind its own synchronizer.
  localparam int CHAIN_RELEASE_EDGE = 6;
  localparam int AXI_CUT_EDGES = 2;
  localparam int AXI_READY_EARLIEST = 2;
  localparam int AXI_ACCEPT_BY_CORE = 4;
  localparam int AXI_ACCEPT_BY_REGISTER = 6;

  int      release_edge = 0;
  int      held_edges = 0;
  bit      release_checked = 1'b0;
  realtime core_rise_time = 0.0;
  int      releases_checked = 0;
  int      chain_first = 0;
  int      chain_first_min = 1000;
  int      chain_first_max = 0;
  int      pps_in_reset = 0;
  longint  axi_edges = 0;
  longint  axi_fall_edge = 0;
  longint  axi_e3_edge = -1000;
  longint  axi_rise_edge = -1000;
  bit      core_down = 1'b1;
  bit      accept_watch = 1'b0;
  bit      request_before = 1'b0;
  bit      request_early = 1'b0;
  int      accept_core_count = 0;
  int      accept_core_min = 1000;
  int      accept_core_max = 0;
  realtime accept_core_ns_min = 1.0e9;
  realtime accept_core_ns_max = 0.0;
  int      accept_register_count = 0;
  int      accept_register_min = 1000;
  int      accept_register_max = 0;

  always begin
    @(posedge clk);
    if (!rst_n) begin
      held_edges++;
      release_edge = 0;
    end else if (release_edge < 1000) begin
      release_edge++;
      if (release_edge == 1) begin
        release_checked = held_edges >= 3;
        held_edges = 0;
        chain_first = 0;
      end
      if (release_edge == 3) begin
        axi_e3_edge = axi_edges;
        if (release_checked) begin
          accept_watch = 1'b1;
          request_before = 1'b0;
          request_early = 1'b0;
        end
      end
    end
  end

  always @(posedge rst_n)
    core_rise_time = $realtime;

  // chain ports
  always begin
    @(negedge clk);
    if (!rst_n && tb_pps_in)
      pps_in_reset++;
    if (release_checked && release_edge >= 1 && release_edge <= 12) begin
      if (chain_first == 0 && chain_in_ready === 1'b1 && chain_out_active === 1'b1) begin
        chain_first = release_edge;
        chain_first_min = (release_edge < chain_first_min) ? release_edge : chain_first_min;
        chain_first_max = (release_edge > chain_first_max) ? release_edge : chain_first_max;
      end
      if (release_edge <= CHAIN_RELEASE_EDGE && chain_out_valid !== 1'b0)
        fail($sformatf("chain_out_valid %b at E%0d after the core reset", chain_out_valid, release_edge));
      if (release_edge < CHAIN_RELEASE_EDGE && (chain_in_ready !== 1'b0 || chain_out_active !== 1'b0))
        fail($sformatf("chain_in_ready %b chain_out_active %b at E%0d after the core reset, expected low until E%0d",
                       chain_in_ready, chain_out_active, release_edge, CHAIN_RELEASE_EDGE));
      if (release_edge == CHAIN_RELEASE_EDGE) begin
        if (chain_in_ready !== 1'b1 || chain_out_active !== 1'b1)
          fail($sformatf("chain_in_ready %b chain_out_active %b at E%0d after the core reset, expected high",
                         chain_in_ready, chain_out_active, release_edge));
        releases_checked++;
      end
    end
  end

  // register slave
  always @(negedge rst_n) begin
    axi_fall_edge = axi_edges;
    core_down = 1'b1;
  end

  always @(posedge axi_rst_n) begin
    axi_rise_edge = axi_edges;
    accept_watch = 1'b1;
    request_before = 1'b0;
    request_early = 1'b0;
  end

  always begin
    @(posedge axi_clk);
    axi_edges++;
  end

  always begin
    bit     request;
    bit     accepted;
    longint bound;
    longint next_edge;
    @(negedge axi_clk);
    next_edge = axi_edges + 1;
    request = (s_axi_awvalid && s_axi_wvalid) || s_axi_arvalid;
    accepted = (s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready);
    if (core_down && rst_n && release_edge >= 3 && axi_edges - axi_e3_edge >= AXI_READY_EARLIEST)
      core_down = 1'b0;
    if (core_down && axi_rst_n && axi_edges - axi_fall_edge >= AXI_CUT_EDGES
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high before edge %0d, %0d axi_clk edges after rst_n fell and %0s",
                     next_edge, axi_edges - axi_fall_edge,
                     rst_n ? $sformatf("%0d after E3", axi_edges - axi_e3_edge) : "the core still in reset"));
    if (accept_watch && axi_rst_n) begin
      bound = axi_e3_edge + AXI_ACCEPT_BY_CORE;
      if (axi_rise_edge + AXI_ACCEPT_BY_REGISTER > bound)
        bound = axi_rise_edge + AXI_ACCEPT_BY_REGISTER;
      if (request && next_edge <= bound - 2)
        request_early = 1'b1;
      if (accepted) begin
        if (request_early) begin
          if (axi_e3_edge + AXI_ACCEPT_BY_CORE >= axi_rise_edge + AXI_ACCEPT_BY_REGISTER) begin
            accept_core_count++;
            accept_core_min = (next_edge - axi_e3_edge < accept_core_min) ? int'(next_edge - axi_e3_edge) : accept_core_min;
            accept_core_max = (next_edge - axi_e3_edge > accept_core_max) ? int'(next_edge - axi_e3_edge) : accept_core_max;
            accept_core_ns_min = ($realtime + axi_period_ns / 2.0 - core_rise_time < accept_core_ns_min)
                               ? $realtime + axi_period_ns / 2.0 - core_rise_time : accept_core_ns_min;
            accept_core_ns_max = ($realtime + axi_period_ns / 2.0 - core_rise_time > accept_core_ns_max)
                               ? $realtime + axi_period_ns / 2.0 - core_rise_time : accept_core_ns_max;
          end else begin
            accept_register_count++;
            accept_register_min = (next_edge - axi_rise_edge < accept_register_min) ? int'(next_edge - axi_rise_edge) : accept_register_min;
            accept_register_max = (next_edge - axi_rise_edge > accept_register_max) ? int'(next_edge - axi_rise_edge) : accept_register_max;
          end
        end
        accept_watch = 1'b0;
      end else if (request && request_before && next_edge >= bound) begin
        fail($sformatf("AXI request not accepted at edge %0d, %0d axi_clk edges after E3 and %0d after axi_rst_n rose",
                       next_edge, next_edge - axi_e3_edge, next_edge - axi_rise_edge));
        accept_watch = 1'b0;
      end
      request_before = request;
    end
  end

  task automatic report_release();
    $display("release: %0d core releases with chain_in_ready and chain_out_active first high at E%0d to E%0d",
             releases_checked, chain_first_min, chain_first_max);
    if (accept_core_count > 0)
      $display("release: %0d first AXI accepts behind a core reset at axi_clk edge %0d to %0d after E3, %0.1f to %0.1f ns after rst_n rose",
               accept_core_count, accept_core_min, accept_core_max, accept_core_ns_min, accept_core_ns_max);
    if (accept_register_count > 0)
      $display("release: %0d first AXI accepts behind a register reset at axi_clk edge %0d to %0d after axi_rst_n rose",
               accept_register_count, accept_register_min, accept_register_max);
    $display("release: %0d pulses sent during a core reset", pps_in_reset);
  endtask

  // a record that must never be forwarded whole
  always begin
    @(posedge clk);
    if (record_strobe && record_length > 0 && record_beats[31:28] == 4'd6 && !record_cut)
      fail("the tail of an upstream record was forwarded as a record");
  end

  // slots of whole records in the order they leave the merge
  bit         upstream_run;
  bit         log_order;
  int         order_count;
  logic [3:0] order_slot [0:7];

  always begin
    @(posedge clk);
    if (log_order && record_strobe && record_length == 6 && !record_cut && order_count < 8) begin
      order_slot[order_count] = record_beats[31:28];
      order_count++;
    end
  end

  // pass-through latency, upstream valid to downstream valid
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

  // watchdog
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

  task automatic wait_axi_cycles(input int count);
    repeat (count) @(posedge axi_clk);
  endtask

  // odd delay so that resets and accesses never line up with either clock
  task automatic skew();
    #(0.731 + 0.001 * $urandom_range(2000, 0));
  endtask

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // case files
  // $readmemh only warns about a missing or short file, so a sentinel in the last word catches it.
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    for (int k = 0; k < 8; k++)
      case_config[k] = '1;
    $readmemh({case_dir, "/config.hex"}, case_config);
    if (case_config[7] == '1) begin
      fail($sformatf("%s/config.hex missing or short", case_dir));
      finish_bench();
    end
    case_symbols = int'(case_config[4]);
    case_records = int'(case_config[5]);
    case_fields = int'(case_config[6]);
    case_lanes = int'(case_config[7]);
    if (case_symbols > 0)
      u_stream.words[case_symbols - 1] = '1;
    u_stream.load({case_dir, "/stream.hex"}, case_symbols);
    if (case_records > 0)
      u_local.expected[6 * case_records - 1] = '1;
    u_local.load({case_dir, "/records.hex"}, case_records);
    case_history[1023] = '1;
    $readmemh({case_dir, "/history.hex"}, case_history);
    if (case_symbols == 0 || u_stream.words[case_symbols - 1] == '1
        || (case_records > 0 && u_local.expected[6 * case_records - 1] == '1)
        || case_history[1023] == '1) begin
      fail($sformatf("%s: stream, records or history file missing or short", case_dir));
      finish_bench();
    end
    case_field_syncs = 0;
    for (int s = 0; s < case_symbols; s++)
      if (u_stream.words[s][28] && u_stream.words[s][27])
        case_field_syncs++;
    $display("case %s: %0d symbols, %0d field syncs, %0d records, %0d fields with a pursuit, %0d lanes",
             name, case_symbols, case_field_syncs, case_records, case_fields, case_lanes);
    watchdog_ns = $realtime + period_ns * (real'(case_symbols) * 14.0 + 400000.0);
  endtask

  // resets
  function automatic void rw_reset();
    rw_value[2] = 32'h0000_0000;
    rw_value[3] = 32'h01FF_0000;
    rw_value[4] = 32'h0000_0000;
    rw_value[5] = 32'h0000_0000;
    rw_value[6] = 32'h0000_0010;
    rw_value[7] = 32'h0000_0000;
    for (int k = 2; k <= 7; k++)
      rw_either[k] = 1'b0;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
    rw_reset();
  endtask

  // both resets from time 0, released at odd times, then an access in the first cycle
  task automatic bring_up(input realtime length);
    #(length);
    rst_n = 1'b1;
    skew();
    skew();
    axi_rst_n = 1'b1;
    u_axi.immediate = 1'b1;
    u_axi.expect_read(ID, ID_VALUE, "ID in the first cycle after reset");
    u_sink.armed = 1'b1;
    u_source.set_active(1'b1);
  endtask

  task automatic check_config_register();
    logic [31:0] value;
    int lanes;
    lanes = (case_lanes > 0) ? case_lanes : 64;
    passes = ceil_div(512, lanes);
    segment_step = ceil_div(832 * passes, 9660);
    value = {8'h00, 8'(segment_step), 8'(passes), 8'(lanes)};
    u_axi.expect_read(CONFIG, value, "CONFIG");
  endtask

  task automatic write_check(input logic [13:0] address, input logic [31:0] value);
    u_axi.write_ok(address, value);
    u_axi.expect_read(address, value, "read-back");
    rw_value[address[4:2]] = value;
    rw_either[address[4:2]] = 1'b0;
  endtask

  task automatic configure();
    check_config_register();
    write_check(LAG_WINDOW, case_config[0]);
    write_check(THRESHOLD_LO, case_config[1]);
    write_check(THRESHOLD_HI, case_config[2]);
    write_check(TRACK_GATE, case_config[3]);
  endtask

  // read-write registers against the model, settling undecided ones to the value read
  task automatic check_rw_registers(input string when);
    logic [31:0] value;
    for (int k = 2; k <= 7; k++) begin
      u_axi.read_ok(14'(4 * k), value);
      if (value !== rw_value[k] && !(rw_either[k] && value === rw_other[k]))
        fail($sformatf("%s: register %h reads %h, expected %h%s", when, 14'(4 * k), value, rw_value[k],
                       rw_either[k] ? $sformatf(" or %h", rw_other[k]) : ""));
      rw_value[k] = value;
      rw_either[k] = 1'b0;
    end
  endtask

  // background traffic of constant reads and unmapped accesses
  task automatic axi_traffic();
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    traffic_busy = 1'b1;
    while (traffic_run) begin
      case ($urandom_range(3, 0))
        0: begin
          u_axi.read(ID, value, resp, done);
          if (done && resp == OKAY && value !== ID_VALUE)
            fail($sformatf("background read of ID gave %h", value));
        end
        1: begin
          u_axi.read(14'h0100, value, resp, done);
          if (done && resp == OKAY && value !== 32'h0)
            fail($sformatf("background read of an unmapped address gave %h", value));
        end
        2: u_axi.write(14'h1FFC, $urandom, resp, done);
        default: u_axi.read(STATUS, value, resp, done);
      endcase
      traffic_count++;
      wait_axi_cycles($urandom_range(6, 0));
    end
    traffic_busy = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_run = 1'b0;
    while (traffic_busy)
      @(posedge axi_clk);
  endtask

  // end of a case: every field processed, then the chain quiet
  task automatic wait_fields_done(input int fields);
    logic [31:0] count;
    count = 0;
    while (count != 32'(2 * fields)) begin
      wait_cycles(2000);
      u_axi.read_ok(FIELD_COUNT, count);
      if (count > 32'(2 * fields)) begin
        fail($sformatf("FIELD_COUNT %0d beyond %0d fields", count, fields));
        break;
      end
    end
    wait_cycles(3000);
    while (u_sink.beats_taken > 0 && edge_index - u_sink.last_beat_edge < 2000)
      wait_cycles(500);
  endtask

  task automatic final_checks(input bit exact);
    logic [31:0] value;
    int closed;
    closed = case_field_syncs - 1;
    u_axi.expect_read(FIELD_COUNT, 32'(2 * case_fields), "FIELD_COUNT after the last field");
    u_axi.expect_read(DROPPED_FIELDS, 32'(closed - case_fields), "DROPPED_FIELDS");
    if (exact) begin
      u_axi.expect_read(DROPPED_RECORDS, 32'(0), "DROPPED_RECORDS");
      u_axi.read_ok(STATUS, value);
      if (value[0])
        fail("STATUS reports an overrun at the nominal rate");
      if (value[3] !== u_local.pps_seen)
        fail($sformatf("STATUS bit 3 is %b after the last field, while the pulses give %b", value[3], u_local.pps_seen));
      if (u_local.missing() != 0 || u_local.skipped != 0)
        fail($sformatf("%0d of %0d records missing", u_local.missing() + u_local.skipped, case_records));
    end else begin
      u_axi.read_ok(DROPPED_RECORDS, value);
      if (value != 32'(u_local.skipped + u_local.missing()))
        fail($sformatf("DROPPED_RECORDS %0d, while %0d expected records did not arrive",
                       value, u_local.skipped + u_local.missing()));
    end
    $display("records: %0d received, %0d skipped, %0d cut, %0d stamps checked",
             u_local.received, u_local.skipped, u_local.cut_records, u_local.stamps_checked);
  endtask

  task automatic report_segment_cycles();
    logic [31:0] value;
    u_axi.read_ok(SEGMENT_CYCLES, value);
    $display("FIGURE segment_cycles %0d", value[15:0]);
    if (value[15:0] != 16'(832 * passes))
      fail($sformatf("SEGMENT_CYCLES %0d, expected %0d passes of 832 cycles", value[15:0], passes));
  endtask

  // history entry as the case gives it, with the time-valid bit of its field
  function automatic logic [63:0] history_expected(input int entry);
    logic [63:0] value;
    int slot;
    int field;
    slot = entry / 32;
    field = slot + 32 * ((case_fields - 1 - slot) / 32);
    value = case_history[entry];
    if (field < MAX_FIELDS && value[56])
      value[59] = u_local.stamp_valid(field);
    return value;
  endfunction

  // last field that wrote the entry's slot, -1 if none
  function automatic int history_writer(input int entry, input int fields_done);
    int slot;
    slot = entry / 32;
    if (slot >= fields_done)
      return -1;
    return slot + 32 * ((fields_done - 1 - slot) / 32);
  endfunction

  // sweep of entries, consistent when FIELD_COUNT reads the same even value around it
  task automatic sweep_history(input int first, input int count, output bit consistent,
                               output int compared, output int mismatches);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] seen [0:1023];
    int fields_done;
    compared = 0;
    mismatches = 0;
    u_axi.read_ok(FIELD_COUNT, count_before);
    for (int e = first; e < first + count; e++) begin
      u_axi.read_ok(HISTORY + 14'(8 * e), low);
      u_axi.read_ok(HISTORY + 14'(8 * e + 4), high);
      seen[e] = {high, low};
    end
    u_axi.read_ok(FIELD_COUNT, count_after);
    consistent = (count_before == count_after) && !count_before[0];
    if (!consistent)
      return;
    fields_done = int'(count_before) / 2;
    for (int e = first; e < first + count; e++) begin
      int writer;
      writer = history_writer(e, fields_done);
      if (writer < 0 || writer != history_writer(e, case_fields))
        continue;
      compared++;
      if (seen[e] !== history_expected(e)) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("history entry %0d after %0d fields reads %h, expected %h",
                         e, fields_done, seen[e], history_expected(e)));
      end
    end
  endtask

  task automatic check_history_latch();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] other;
    u_axi.read_ok(HISTORY + 14'(8 * 1), low);
    u_axi.read_ok(HISTORY + 14'(8 * 40 + 4), other);
    u_axi.read_ok(HISTORY + 14'(8 * 1 + 4), high);
    if (other !== high)
      fail($sformatf("high word of entry 40 after the low word of entry 1 reads %h, the latch holds %h", other, high));
    if ({high, low} !== history_expected(1))
      fail($sformatf("history entry 1 reads %h, expected %h", {high, low}, history_expected(1)));
  endtask

  task automatic check_unmapped();
    logic [13:0] addresses [0:2];
    addresses[0] = 14'h0038;
    addresses[1] = 14'h0400;
    addresses[2] = 14'h1FFC;
    for (int k = 0; k < 3; k++) begin
      u_axi.expect_read(addresses[k], 32'h0, "unmapped address");
      u_axi.write_ok(addresses[k], $urandom | 32'h1);
      u_axi.expect_read(addresses[k], 32'h0, "unmapped address after a write");
    end
    check_rw_registers("after unmapped writes");
  endtask

  task automatic check_read_only();
    logic [31:0] value;
    logic [13:0] addresses [0:3];
    addresses[0] = ID;
    addresses[1] = CONFIG;
    addresses[2] = FIELD_COUNT;
    addresses[3] = SEGMENT_CYCLES;
    for (int k = 0; k < 4; k++) begin
      u_axi.read_ok(addresses[k], value);
      u_axi.write_ok(addresses[k], ~value);
      u_axi.expect_read(addresses[k], value, "read-only register after a write");
    end
  endtask

  // test runs
  task automatic run_workload();
    load_case("workload");
    bring_up(200.0);
    configure();
    u_pps.pulse();
    u_pps.start(50000 + $urandom_range(5000, 0), 50000);
    wait_cycles(100);
    u_stream.play_all();
    wait_fields_done(case_fields);
    u_pps.halt();
    report_segment_cycles();
    final_checks(1'b1);
    u_axi.expect_read(SECONDS, u_local.seconds_now(), "SECONDS");
  endtask

  task automatic run_fields();
    load_case("short");
    bring_up(200.0);
    configure();
    u_pps.pulse();
    u_pps.start(30000 + $urandom_range(5000, 0), 30000);
    wait_cycles(100);

    // lead-in without sync flags
    watchdog_ns += period_ns * real'(LEAD_IN_SYMBOLS);
    u_stream.set_rate(1, 1);
    u_stream.play_lead_in(LEAD_IN_SYMBOLS);
    u_stream.set_nominal(period_ns);
    u_stream.play_all();
    wait_fields_done(case_fields);
    u_pps.halt();
    final_checks(1'b1);
  endtask

  task automatic run_axi();
    bit consistent;
    int compared;
    int mismatches;
    int consistent_sweeps;
    int crossed_sweeps;
    int total_compared;
    logic [31:0] value;
    load_case("window");
    bring_up(200.0);
    u_axi.write_order = 1;
    u_axi.response_delay = 3;
    configure();
    u_axi.write_order = 2;
    check_rw_registers("after configuration");
    u_axi.write_order = 0;
    write_check(SLOT, 32'h0000_0003);
    u_local.slot = 4'd3;
    u_sink.known_slots = 16'h0008;
    check_unmapped();
    check_read_only();

    // a pulse, then a loaded second before the stream
    u_pps.pulse();
    wait_cycles(50);
    u_local.seconds_write_begin();
    write_check(SECONDS_NEXT, 32'h0000_2000);
    u_local.seconds_written(32'h0000_2000);
    u_axi.read_ok(STATUS, value);
    if (value[2:1] != 2'b10)
      fail($sformatf("STATUS %h with a seconds load pending, expected bits 2:1 = 10", value));
    wait_cycles(200);
    u_pps.pulse();
    wait_cycles(20);
    u_axi.read_ok(STATUS, value);
    if (value[2:1] != 2'b01)
      fail($sformatf("STATUS %h after the load, expected bits 2:1 = 01", value));
    u_axi.expect_read(SECONDS, 32'h0000_2000, "SECONDS after the load");
    u_pps.start(45000 + $urandom_range(5000, 0), 45000);

    // sweeps while the tracker writes
    consistent_sweeps = 0;
    crossed_sweeps = 0;
    total_compared = 0;
    fork
      u_stream.play_all();
      begin
        while (u_stream.busy || u_stream.next_symbol == 0) begin
          sweep_history(0, 64, consistent, compared, mismatches);
          if (consistent)
            consistent_sweeps++;
          else
            crossed_sweeps++;
          total_compared += compared;
        end
      end
    join
    wait_fields_done(case_fields);
    u_pps.halt();
    $display("history sweeps during the stream: %0d consistent, %0d across a field end, %0d entries compared",
             consistent_sweeps, crossed_sweeps, total_compared);
    if (crossed_sweeps == 0)
      fail("no history sweep crossed a field end, so FIELD_COUNT was not seen changing");

    // whole history after the last field
    sweep_history(0, 1024, consistent, compared, mismatches);
    if (!consistent)
      fail("FIELD_COUNT changed during the final history sweep");
    $display("final history sweep: %0d entries compared, %0d mismatches", compared, mismatches);
    if (compared == 0)
      fail("no history entry was compared");
    check_history_latch();
    final_checks(1'b1);
  endtask

  task automatic run_overrun();
    logic [31:0] value;
    logic [31:0] dropped;
    logic [31:0] low;
    logic [31:0] high;
    int field;
    load_case("workload");
    bring_up(200.0);
    configure();
    u_local.compare = 1'b0;
    u_local.search_fields = 1'b1;
    u_pps.pulse();
    u_pps.start(40000, 40000);
    u_stream.set_rate(1, 3);
    wait_cycles(100);
    u_stream.play_all();
    u_axi.read_ok(STATUS, value);
    if (!value[0])
      fail("STATUS bit 0 clear after a stream at one symbol in three cycles");

    // every field that was not dropped reaches the history
    do begin
      wait_cycles(2000);
      u_axi.read_ok(DROPPED_FIELDS, dropped);
      u_axi.read_ok(FIELD_COUNT, value);
    end while (value != 2 * (case_field_syncs - 1 - dropped));
    wait_cycles(3000);
    u_pps.halt();
    $display("overrun: %0d records, %0d with the overrun flag, %0d fields dropped",
             u_local.unchecked, u_local.overrun_records, dropped);
    if (u_local.overrun_records == 0)
      fail("no record carries the overrun flag");

    // sticky bit, write one to clear
    u_axi.write_ok(STATUS, 32'h0000_0000);
    u_axi.read_ok(STATUS, value);
    if (!value[0])
      fail("STATUS bit 0 cleared by writing 0");
    u_axi.write_ok(STATUS, 32'h0000_0001);
    u_axi.read_ok(STATUS, value);
    if (value[0])
      fail("STATUS bit 0 still set after writing 1");

    // entry 0 of the last field with records carries the same flag
    field = u_local.current_t();
    u_axi.read_ok(HISTORY + 14'(8 * 32 * (field % 32)), low);
    u_axi.read_ok(HISTORY + 14'(8 * 32 * (field % 32) + 4), high);
    if (!high[24] || high[26] != u_local.current_overrun())
      fail($sformatf("history entry 0 of field %0d reads %h, its records have overrun %b",
                     field, {high, low}, u_local.current_overrun()));
  endtask

  task automatic run_pps();
    logic [31:0] value;
    load_case("window");
    bring_up(200.0);
    configure();
    u_pps.pulse();
    wait_cycles(100);
    fork
      u_stream.play_all();
      begin
        // a pulse inside field 0
        wait (u_stream.field_syncs_sent >= 1);
        wait_cycles(20000);
        u_pps.pulse();
        u_axi.expect_read(SECONDS, 32'd2, "SECONDS after two pulses");

        // a pulse after field 0 closes, before its records
        wait (u_stream.field_syncs_sent >= 2);
        wait_cycles(300);
        if (u_local.received != 0)
          fail("records of field 0 came before the second pulse could be placed");
        u_pps.pulse();

        // a second loaded for the next pulse
        u_local.seconds_write_begin();
        write_check(SECONDS_NEXT, 32'h0012_3450);
        u_local.seconds_written(32'h0012_3450);
        u_axi.read_ok(STATUS, value);
        if (value[2:1] != 2'b10)
          fail($sformatf("STATUS %h with a load pending before any loaded pulse", value));
        u_axi.expect_read(SECONDS, 32'd3, "SECONDS before the load");
        wait_cycles(3000);
        u_pps.pulse();
        u_axi.read_ok(STATUS, value);
        if (value[2:1] != 2'b01)
          fail($sformatf("STATUS %h after the loading pulse", value));
        u_axi.expect_read(SECONDS, 32'h0012_3450, "SECONDS after the load");

        // two writes before one pulse, the later one counts
        wait (u_stream.field_syncs_sent >= 3);
        wait_cycles(5000);
        u_local.seconds_write_begin();
        write_check(SECONDS_NEXT, 32'h0000_7777);
        write_check(SECONDS_NEXT, 32'h0000_9999);
        u_local.seconds_written(32'h0000_9999);
        wait_cycles(100);
        u_pps.pulse();
        u_axi.expect_read(SECONDS, 32'h0000_9999, "SECONDS after two writes and a pulse");
        u_pps.start(30011, 30011);
      end
    join
    wait_fields_done(case_fields);
    u_pps.halt();
    final_checks(1'b1);
    $display("pps: %0d records with time valid, %0d without", u_local.time_valid_records,
             u_local.received - u_local.time_valid_records);
    if (u_local.time_valid_records == 0 || u_local.time_valid_records == u_local.received)
      fail("records did not show both states of the time-valid bit");
    sweep_seconds_write();
  endtask

  // core edge at a fixed phase to both clocks, so that every write meets the same handshake
  task automatic anchor_edge(output longint anchor);
    @(posedge axi_clk);
    @(negedge clk);
    #(1.0);
    anchor = u_local.edge_index;
  endtask

  // pulse sampled at the given edge of the scoreboard's count
  task automatic pulse_at_edge(input longint target);
    while (u_local.edge_index < target - 1) begin
      @(negedge clk);
      #(1.0);
    end
    u_pps.pulse();
  endtask

  // a second write of SECONDS_NEXT while a load is pending, with a pulse on every edge around it
  // The edge w at which the write sets SECONDS_NEXT is not seen at the ports. Each trial starts
  // the second write at an anchored edge a and samples a pulse at a + d. In every release a
  // pulse takes SECONDS_NEXT as it stood before its edge, so the first d whose pulse takes the
  // new value is w + 1 - a. That edge must lie at least two trials inside the window. The
  // scoreboard then replays all trials with w known and gives the seconds after each pulse.
  localparam int SWEEP_EDGES = 40;

  task automatic sweep_seconds_write();
    logic [31:0] earlier [1:SWEEP_EDGES];
    logic [31:0] later [1:SWEEP_EDGES];
    logic [31:0] seen [1:SWEEP_EDGES][0:2];
    longint start [1:SWEEP_EDGES];
    int first_pulse [1:SWEEP_EDGES];
    logic [31:0] value;
    longint anchor;
    int boundary;
    int offset;
    bit ordered;

    // trials
    u_local.seconds_defer();
    for (int d = 1; d <= SWEEP_EDGES; d++) begin
      earlier[d] = 32'h4000_0000 + 32'(d << 8);
      later[d] = 32'h5000_0000 + 32'(d << 8);
      anchor_edge(anchor);
      u_local.seconds_write_deferred(earlier[d], anchor);
      u_axi.write_ok(SECONDS_NEXT, earlier[d]);
      wait_cycles(20);
      first_pulse[d] = u_local.deferred_pulses;
      anchor_edge(anchor);
      start[d] = anchor;
      u_local.seconds_write_deferred(later[d], anchor);
      fork
        u_axi.write_ok(SECONDS_NEXT, later[d]);
        pulse_at_edge(anchor + d);
      join
      u_axi.read_ok(SECONDS, seen[d][0]);
      for (int k = 1; k < 3; k++) begin
        u_pps.pulse();
        u_axi.read_ok(SECONDS, seen[d][k]);
      end
    end

    // first trial whose pulse took the later value
    boundary = 0;
    ordered = 1'b1;
    for (int d = 1; d <= SWEEP_EDGES; d++) begin
      if (seen[d][0] === later[d]) begin
        if (boundary == 0)
          boundary = d;
      end else if (seen[d][0] !== earlier[d] || boundary != 0) begin
        ordered = 1'b0;
      end
    end
    if (!ordered || boundary < 3 || boundary > SWEEP_EDGES - 2) begin
      for (int d = 1; d <= SWEEP_EDGES; d++)
        $display("seconds sweep: pulse %0d edges after the write began, SECONDS %h, written %h then %h",
                 d, seen[d][0], earlier[d], later[d]);
      fail($sformatf("seconds sweep: the first pulse does not change once from the earlier to the later value, two trials or more inside the %0d edges",
                     SWEEP_EDGES));
      return;
    end
    u_local.seconds_resolve(boundary - 1);
    $display("seconds sweep: SECONDS_NEXT set %0d edges after the write began, pending flag at the pulse of trial %0d of %0d",
             boundary - 1, boundary, SWEEP_EDGES);

    // every trial against the replay
    for (int d = 1; d <= SWEEP_EDGES; d++) begin
      offset = d - boundary + 1;
      if (u_local.deferred_pulse_edge[first_pulse[d]] != start[d] + d)
        fail($sformatf("seconds sweep: pulse of trial %0d at edge %0d, placed for %0d", d,
                       u_local.deferred_pulse_edge[first_pulse[d]], start[d] + d));
      for (int k = 0; k < 3; k++)
        if (seen[d][k] !== u_local.deferred_pulse_seconds[first_pulse[d] + k])
          fail($sformatf("seconds sweep, pulse at w %s %0d: SECONDS after pulse %0d reads %h, expected %h",
                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, k + 1, seen[d][k],
                         u_local.deferred_pulse_seconds[first_pulse[d] + k]));
    end
    u_axi.expect_read(SECONDS, u_local.seconds_now(), "SECONDS after the sweep");
    u_axi.read_ok(STATUS, value);
    if (value[2:1] != 2'b01)
      fail($sformatf("STATUS %h after the sweep, expected bits 2:1 = 01", value));
  endtask

  task automatic run_dense();
    logic [203:0] record;
    bit ok;
    bit consistent;
    int compared;
    int mismatches;
    int nonzero;
    logic [31:0] low;
    logic [31:0] high;
    load_case("dense");
    bring_up(200.0);
    configure();
    u_upstream.name = "upstream records";
    u_upstream.enabled = 1'b1;
    u_upstream.slot = 4'd5;
    u_upstream.check_time = 1'b0;
    u_sink.known_slots = 16'h0021;
    u_pps.pulse();
    u_pps.start(40000 + $urandom_range(5000, 0), 40000);
    wait_cycles(100);
    fork
      u_stream.play_all();
      begin
        // upstream records back to back, and local ones held up in a field's burst
        wait (u_local.received >= 70);
        upstream_run = 1'b1;
        fork
          while (upstream_run) begin
            record = u_source.make_record(4'd5);
            u_upstream.push_expected(record, 6);
            u_source.send_record(record, ok);
          end
        join_none
        wait_cycles(100);
        u_sink.hold(1300);
        wait_cycles(1290);
        order_count = 0;
        log_order = 1'b1;
        while (order_count < 5)
          @(posedge clk);
        log_order = 1'b0;
        upstream_run = 1'b0;

        // The first two records may have been chosen before the stall. From then on both
        // sides wait at every boundary, since at least two local records came during it.
        $display("dense: slots after the stall %0d %0d %0d %0d %0d",
                 order_slot[0], order_slot[1], order_slot[2], order_slot[3], order_slot[4]);
        for (int k = 2; k < 5; k++)
          if (order_slot[k] == order_slot[k - 1])
            fail($sformatf("records %0d and %0d after the stall both come from slot %0d",
                           k - 1, k, order_slot[k]));
      end
    join
    wait_fields_done(case_fields);
    if (u_upstream.missing() != 0)
      fail($sformatf("%0d upstream records did not arrive", u_upstream.missing()));
    u_pps.halt();
    final_checks(1'b1);

    // whole history after the last field
    sweep_history(0, 1024, consistent, compared, mismatches);
    if (!consistent)
      fail("FIELD_COUNT changed during the final history sweep");
    $display("dense: %0d history entries compared, %0d mismatches", compared, mismatches);
    if (compared != 32 * case_fields)
      fail($sformatf("%0d history entries compared, expected %0d", compared, 32 * case_fields));

    // empty lag window, no echoes but both fields counted
    // One symbol in 16 cycles is slower than a pass takes them, and passes wait for samples.
    write_check(LAG_WINDOW, 32'h0000_0001);
    u_stream.set_rate(1, 16);
    u_stream.play_field(2, 1'b1);
    wait_fields_done(case_fields + 2);
    u_axi.expect_read(DROPPED_FIELDS, 32'h0, "DROPPED_FIELDS after the empty window");
    nonzero = 0;
    for (int e = 32 * case_fields; e < 32 * (case_fields + 2); e++) begin
      u_axi.read_ok(HISTORY + 14'(8 * e), low);
      u_axi.read_ok(HISTORY + 14'(8 * e + 4), high);
      if ({high, low} != 64'h0)
        nonzero++;
    end
    if (nonzero != 0)
      fail($sformatf("%0d history entries of the fields with an empty lag window are not 0", nonzero));
    if (u_local.received != case_records)
      fail($sformatf("%0d records, expected %0d and none from the empty window", u_local.received, case_records));
  endtask

  // one field of 89 segments near full scale
  task automatic run_full_scale();
    bit consistent;
    int compared;
    int mismatches;
    load_case("full_scale");
    bring_up(200.0);
    configure();
    u_pps.pulse();
    u_pps.start(40000 + $urandom_range(5000, 0), 40000);
    wait_cycles(100);

    // one symbol in nine cycles, the pace of nine passes of 832 cycles a segment
    u_stream.set_rate(1, 9);
    u_stream.play_all();
    wait_fields_done(case_fields);
    u_pps.halt();
    final_checks(1'b1);
    sweep_history(0, 32, consistent, compared, mismatches);
    if (!consistent || compared != 32)
      fail($sformatf("full-scale history sweep: FIELD_COUNT steady %b, %0d entries compared", consistent, compared));
    $display("full scale: %0d history entries compared, %0d mismatches", compared, mismatches);
  endtask

  // a segment past 312 is never correlated and cannot overrun
  task automatic run_long_field();
    logic [31:0] value;
    logic [31:0] high;
    watchdog_ns = $realtime + period_ns * 700000.0;
    bring_up(200.0);
    u_local.compare = 1'b0;
    u_pps.pulse();
    wait_cycles(100);
    u_stream.set_rate(1, 1);
    fork
      u_stream.play_field(517, 1'b0);
      begin
        wait (u_stream.segments_sent >= 300);
        u_axi.read_ok(STATUS, value);
        if (!value[0])
          fail("STATUS bit 0 clear while segments arrive at one symbol a cycle");
        wait (u_stream.segments_sent >= 400);
        u_axi.write_ok(STATUS, 32'h0000_0001);
        u_axi.read_ok(STATUS, value);
        if (value[0])
          fail("STATUS bit 0 still set after writing 1 at segment 400");
      end
    join
    wait_cycles(8000);
    u_axi.read_ok(STATUS, value);
    if (value[0])
      fail("overrun from a segment after segment 312");
    wait_fields_done(1);
    u_axi.expect_read(DROPPED_FIELDS, 32'h0, "DROPPED_FIELDS");

    // every round finds a peak at threshold 0, and the field carries its overrun
    $display("long field: %0d records, %0d with the overrun flag", u_local.unchecked, u_local.overrun_records);
    if (u_local.unchecked != 32 || u_local.overrun_records != 32)
      fail($sformatf("%0d records, %0d with the overrun flag, expected 32 and 32",
                     u_local.unchecked, u_local.overrun_records));
    u_axi.read_ok(HISTORY + 14'(8 * 31), value);
    u_axi.read_ok(HISTORY + 14'(8 * 31 + 4), high);
    if (high[24] != 1'b1 || high[26] != 1'b1)
      fail($sformatf("history entry 31 high word %h, expected valid and overrun", high));
  endtask

  task automatic run_chain();
    logic [203:0] record;
    logic [203:0] tail;
    bit ok;
    int upstream_sent;
    load_case("workload");
    bring_up(200.0);
    configure();
    u_upstream.name = "upstream records";
    u_upstream.enabled = 1'b1;
    u_upstream.slot = 4'd5;
    u_upstream.check_time = 1'b0;
    u_sink.known_slots = 16'h0061;
    u_local.allow_drops = 1'b1;

    // pass-through while idle
    record = u_source.make_record(4'd5);
    u_upstream.push_expected(record, 6);
    latency_in_edge = -1;
    latency_out_edge = -1;
    measure_latency = 1'b1;
    u_source.send_record(record, ok);
    wait_cycles(20);
    measure_latency = 1'b0;
    $display("FIGURE passthrough_cycles %0d", latency_out_edge - latency_in_edge);
    if (latency_out_edge < 0 || latency_out_edge - latency_in_edge != 3)
      fail($sformatf("pass-through from chain_in_valid to chain_out_valid took %0d cycles, expected 3 (at most 4)",
                     latency_out_edge - latency_in_edge));

    // a cut upstream record is closed, then its tail is discarded
    record = u_source.make_record(4'd5);
    u_upstream.push_expected(record, 3);
    u_source.send_cut(record, 3, ok);
    wait_cycles(30);
    u_source.set_active(1'b1);
    tail = u_source.make_record(4'd6);
    u_source.send_beats(tail, 3, 3, ok);
    record = u_source.make_record(4'd5);
    u_upstream.push_expected(record, 6);
    u_source.send_record(record, ok);
    wait_cycles(50);
    if (u_upstream.missing() != 0)
      fail($sformatf("%0d upstream records missing after the cut", u_upstream.missing()));

    // local and upstream records under downstream stalls
    u_pps.pulse();
    u_pps.start(47000, 47000);
    u_sink.ready_percent = 60;
    u_source.gap_percent = 30;
    upstream_sent = 0;
    fork
      u_stream.play_all();
      begin
        wait (u_local.received >= 1);
        u_sink.hold(6000);
      end
      begin
        wait_cycles(200);
        while (u_stream.busy) begin
          record = u_source.make_record(4'd5);
          u_upstream.push_expected(record, 6);
          u_source.send_record(record, ok);
          upstream_sent++;
          wait_cycles($urandom_range(3000, 0));
        end
      end
    join
    wait_fields_done(case_fields);
    u_pps.halt();
    $display("chain: %0d upstream records sent", upstream_sent);
    if (u_upstream.missing() != 0)
      fail($sformatf("%0d upstream records did not arrive", u_upstream.missing()));
    final_checks(1'b0);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    logic [203:0] record;
    logic [203:0] tail;
    bit ok;
    bit read_finished;
    bit write_finished;
    bit tail_finished;
    load_case("window");
    bring_up(200.0);
    configure();
    u_local.allow_cut = 1'b1;
    u_upstream.name = "upstream records";
    u_upstream.enabled = 1'b1;
    u_upstream.slot = 4'd5;
    u_upstream.check_time = 1'b0;
    u_sink.known_slots = 16'h0061;
    u_pps.pulse();
    u_pps.start(50000, 50000);
    wait_cycles(100);
    traffic_run = 1'b1;
    fork
      u_stream.play_all();
      axi_traffic();
    join_none

    // a record held on the chain and a read accepted when the core reset comes
    wait (u_local.received >= 2);
    while (!u_sink.in_record())
      @(posedge clk);
    u_sink.hold(400);
    stop_traffic();
    read_finished = 1'b0;
    fork
      begin
        u_axi.read(ID, value, resp, done);
        read_finished = 1'b1;
      end
    join_none
    while (!u_axi.read_waiting)
      @(posedge axi_clk);
    skew();
    core_reset_assert();
    $display("core reset at %0t with %0d records received, after %0d register transfers", $realtime,
             u_local.received, traffic_count);
    u_stream.stop();
    u_pps.halt();
    u_pps.pulse();
    while (!read_finished)
      @(posedge axi_clk);
    if (!done || (resp == OKAY && value !== ID_VALUE))
      fail($sformatf("read cut by the core reset: done %b response %b data %h", done, resp, value));

    // held through the reset: a tail with no first beat and a write
    tail = u_source.make_record(4'd6);
    tail_finished = 1'b0;
    write_finished = 1'b0;
    fork
      begin
        u_source.send_beats(tail, 2, 4, ok);
        tail_finished = 1'b1;
      end
      begin
        u_axi.write_ok(TRACK_GATE, 32'h0000_004D);
        write_finished = 1'b1;
      end
    join_none
    wait_cycles(40);
    skew();

    // first cycle after the reset ends
    rst_n = 1'b1;
    u_axi.immediate = 1'b1;
    u_axi.expect_read(LAG_WINDOW, 32'h01FF_0000, "LAG_WINDOW in the first cycle after the core reset");
    while (!write_finished || !tail_finished)
      @(posedge clk);
    rw_value[6] = 32'h0000_004D;
    check_rw_registers("after the core reset");
    u_axi.expect_read(STATUS, 32'h0, "STATUS after the core reset");
    u_axi.expect_read(FIELD_COUNT, 32'h0, "FIELD_COUNT after the core reset");
    u_axi.expect_read(SECONDS, 32'h0, "SECONDS after the core reset");
    u_axi.expect_read(DROPPED_RECORDS, 32'h0, "DROPPED_RECORDS after the core reset");
    if (u_sink.reset_cut_records == 0)
      fail("the core reset cut no record on the chain");

    // the discarded tail is followed by a whole record
    u_sink.hold(0);
    record = u_source.make_record(4'd5);
    u_upstream.push_expected(record, 6);
    u_source.send_record(record, ok);
    for (int k = 0; k < 100 && u_upstream.missing() != 0; k++)
      wait_cycles(10);
    if (u_upstream.missing() != 0)
      fail("the upstream record after the discarded tail did not pass whole");

    // the case again from its start
    configure();
    u_local.restart();
    u_pps.pulse();
    u_pps.start(50000, 50000);
    wait_cycles(100);
    u_stream.play_all();
    wait_fields_done(case_fields);
    u_pps.halt();
    final_checks(1'b1);
  endtask

  task automatic run_reset_axi();
    logic [1:0] resp;
    bit done;
    load_case("window");
    bring_up(200.0);
    configure();
    u_pps.pulse();
    u_pps.start(50000, 50000);
    wait_cycles(100);
    fork
      u_stream.play_all();
    join_none

    for (int round = 0; round < 2; round++) begin
      // register reset with a read, then a write, awaiting its response
      wait (u_stream.field_syncs_sent >= 1 + round);
      wait_cycles(5000);
      if (round == 0) begin
        traffic_run = 1'b1;
        fork
          axi_traffic();
        join_none
        while (!u_axi.read_waiting)
          @(posedge axi_clk);
      end else begin
        fork
          u_axi.write(THRESHOLD_LO, case_config[1], resp, done);
        join_none
        while (!u_axi.write_waiting)
          @(posedge axi_clk);
      end
      skew();
      axi_rst_n = 1'b0;
      traffic_run = 1'b0;
      while (traffic_busy || (round == 1 && u_axi.write_busy))
        @(posedge clk);
      $display("register reset %0d at %0t, %0d transfers abandoned", round, $realtime, u_axi.aborted);
      wait_axi_cycles(10 + $urandom_range(4, 0));
      skew();

      // first cycle after the reset, registers kept
      axi_rst_n = 1'b1;
      u_axi.immediate = 1'b1;
      u_axi.expect_read(LAG_WINDOW, case_config[0], "LAG_WINDOW in the first cycle after the register reset");
      check_rw_registers("after the register reset");
    end
    if (u_axi.aborted < 2)
      fail("a transfer was not in flight at each register reset");
    while (u_stream.busy)
      @(posedge clk);
    wait_fields_done(case_fields);
    u_pps.halt();
    final_checks(1'b1);
  endtask

  // minimum-length resets
  task automatic pulse_resets(input int kind);
    if (kind != 1)
      core_reset_assert();
    if (kind != 0)
      axi_rst_n = 1'b0;
    #(RESET_MIN_NS);
    if (kind != 1)
      rst_n = 1'b1;
    if (kind != 0)
      axi_rst_n = 1'b1;
  endtask

  task automatic after_reset_checks(input string when);
    logic [31:0] value;
    int index;
    u_axi.immediate = 1'b1;
    u_axi.expect_read(ID, ID_VALUE, {"ID after ", when});
    check_rw_registers(when);
    index = $urandom_range(7, 2);
    value = $urandom & rw_mask[index];
    write_check(14'(4 * index), value);
  endtask

  task automatic run_reset_min();
    string kinds [0:2];
    int transfer_cycles;
    int index;
    int other;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] data;
    logic [31:0] id_value;
    logic [1:0] resp;
    logic [1:0] first_resp;
    bit done;
    bit first_done;
    bit transfer_finished;
    bit first_finished;
    longint release_edge;
    int count;
    kinds[0] = "core reset";
    kinds[1] = "register reset";
    kinds[2] = "both resets";
    watchdog_ns = 3000000.0;
    u_local.compare = 1'b0;
    u_local.check_time = 1'b0;
    u_sink.known_slots = '1;

    // both resets from the power-up state, at the minimum length
    bring_up(RESET_MIN_NS);
    check_rw_registers("after the first reset");

    // pulses at a period prime to the sweep, so that some fall inside every kind of reset
    u_pps.start(29, 7);
    u_stream.set_rate(1, 2);
    fork
      u_stream.play_random(30000);
    join_none

    // each kind alone at a random moment
    for (int round = 0; round < 6; round++) begin
      index = $urandom_range(7, 2);
      write_check(14'(4 * index), $urandom & rw_mask[index]);
      wait_cycles($urandom_range(300, 1));
      skew();
      pulse_resets(round % 3);
      after_reset_checks(kinds[round % 3]);
    end

    // length of one register transfer in core cycles
    u_axi.read_ok(ID, value);
    transfer_cycles = 2 * (u_axi.accept_latency + u_axi.response_latency) + 2;
    $display("register transfer: %0d core cycles swept", transfer_cycles);

    // a reset in each core cycle of a transfer
    // The channel left free makes the access in the first cycle after each reset.
    count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int op = 0; op < 2; op++) begin
        for (int delay = 0; delay <= transfer_cycles; delay++) begin
          index = $urandom_range(7, 2);
          other = 2 + (index - 2 + $urandom_range(4, 1)) % 6;
          value = $urandom & rw_mask[index];
          other_value = $urandom & rw_mask[other];
          transfer_finished = 1'b0;
          first_finished = 1'b0;
          @(posedge axi_clk);
          fork
            begin
              if (op == 0)
                u_axi.write(14'(4 * index), value, resp, done);
              else
                u_axi.read(14'(4 * index), data, resp, done);
              transfer_finished = 1'b1;
            end
          join_none
          wait_cycles(delay);
          skew();
          pulse_resets(kind);
          release_edge = u_axi.edge_index;
          u_axi.immediate = 1'b1;
          fork
            begin
              if (op == 0)
                u_axi.read(ID, id_value, first_resp, first_done);
              else
                u_axi.write(14'(4 * other), other_value, first_resp, first_done);
              first_finished = 1'b1;
            end
          join_none
          while (!transfer_finished || !first_finished)
            @(posedge axi_clk);

          // the access in the first cycle after the reset
          if (!first_done || first_resp != OKAY)
            fail($sformatf("access after a %s %0d cycles into a transfer: done %b response %b",
                           kinds[kind], delay, first_done, first_resp));
          else if (op == 0 && id_value !== ID_VALUE)
            fail($sformatf("ID after a %s reads %h", kinds[kind], id_value));
          else if (op == 1) begin
            rw_value[other] = other_value;
            rw_either[other] = 1'b0;
          end

          // what the interrupted transfer may have left
          if (op == 0) begin
            if (kind == 1) begin
              if (done && resp == OKAY) begin
                rw_value[index] = value;
                rw_either[index] = 1'b0;
              end else if (!done) begin
                rw_other[index] = value;
                rw_either[index] = 1'b1;
              end
            end else if (done && resp == OKAY && u_axi.last_write_accept_edge > release_edge) begin
              rw_value[index] = value;
              rw_either[index] = 1'b0;
            end
            if (kind == 0 && !done)
              fail($sformatf("a write did not complete across a core reset %0d cycles in", delay));
          end else if (done && resp == OKAY && kind == 1) begin
            if (data !== rw_value[index] && !(rw_either[index] && data === rw_other[index]))
              fail($sformatf("read before a register reset returned %h, expected %h", data, rw_value[index]));
          end
          after_reset_checks($sformatf("a %s %0d cycles into a %s", kinds[kind], delay, op == 0 ? "write" : "read"));
          count++;
        end
      end
    end
    $display("reset_min: %0d resets inside transfers, %0d SLVERR answers, %0d transfers abandoned",
             count, u_axi.slave_errors, u_axi.aborted);
    u_stream.stop();
    u_pps.halt();
    if (pps_in_reset == 0)
      fail("no pulse was sent during a core reset");
  endtask

  // PPS_SEEN, STATUS bit 3
  // Every run starts with a pulse that must set the bit, so that each fails on a core whose
  // bit 3 is constant 0, and with its own message.
  task automatic first_pulse(input string message, output bit seen);
    logic [31:0] value;
    u_pps.pulse();
    u_axi.read_ok(STATUS, value);
    seen = value[3];
    if (!seen)
      fail(message);
  endtask

  task automatic expect_pps_seen(input bit expected, input string message);
    logic [31:0] value;
    u_axi.read_ok(STATUS, value);
    if (value[3] !== expected)
      fail(message);
  endtask

  task automatic run_pps_seen_set();
    bit seen;
    bring_up(200.0);
    u_local.compare = 1'b0;
    u_axi.expect_read(STATUS, 32'h0, "STATUS before the first pulse");
    first_pulse("PPS_SEEN clear after a pulse", seen);
    if (!seen)
      return;
    u_axi.expect_read(STATUS, 32'h0000_0008, "STATUS after a pulse without a load");

    // time valid and load pending beside it
    u_local.seconds_write_begin();
    write_check(SECONDS_NEXT, 32'h0000_0100);
    u_local.seconds_written(32'h0000_0100);
    u_axi.expect_read(STATUS, 32'h0000_000C, "STATUS with a load pending after a pulse");
    u_pps.pulse();
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after the loading pulse");
    u_axi.expect_read(SECONDS, 32'h0000_0100, "SECONDS after the loading pulse");

    // overrun beside it, from a field at one symbol a cycle
    u_stream.set_rate(1, 1);
    u_stream.play_lead_in(100);
    u_stream.play_field(8, 1'b0);
    u_axi.expect_read(STATUS, 32'h0000_000B, "STATUS after an overrun");

    // The overrun can be raised again until the field's last pass, so bit 0 is cleared after it.
    wait_fields_done(1);
    u_axi.write_ok(STATUS, 32'h0000_0001);
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after bit 0 is cleared");
  endtask

  task automatic run_pps_seen_sticky();
    logic [31:0] value;
    bit seen;
    int index;
    int lost;
    bring_up(200.0);
    first_pulse("PPS_SEEN clear after the pulse that the sticky reads follow", seen);
    if (!seen)
      return;

    // back-to-back reads
    lost = 0;
    for (int k = 0; k < 10; k++) begin
      u_axi.read_ok(STATUS, value);
      if (!value[3])
        lost++;
    end
    if (lost != 0)
      fail($sformatf("PPS_SEEN clear in %0d of 10 back-to-back reads after the pulse", lost));

    // idle time, other registers read and written, and a second pulse
    for (int k = 0; k < 20; k++) begin
      wait_cycles($urandom_range(5000, 500));
      index = $urandom_range(7, 2);
      write_check(14'(4 * index), $urandom & rw_mask[index]);
      check_rw_registers("between sticky reads");
      if (k == 10)
        u_pps.pulse();
      u_axi.read_ok(STATUS, value);
      if (!value[3]) begin
        fail($sformatf("PPS_SEEN lost before sticky read %0d", k));
        break;
      end
    end
    wait_cycles(100000);
    expect_pps_seen(1'b1, "PPS_SEEN lost after 100,000 idle cycles");
  endtask

  task automatic run_pps_seen_clear();
    bit seen;
    bring_up(200.0);
    first_pulse("PPS_SEEN clear after the pulse before the clearing writes", seen);
    if (!seen)
      return;

    // time valid set, so that a write to bit 3 is seen to leave bits 2:0
    u_local.seconds_write_begin();
    write_check(SECONDS_NEXT, 32'h0000_0200);
    u_local.seconds_written(32'h0000_0200);
    u_pps.pulse();
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after the loading pulse");

    // writes that must leave it
    u_axi.write_ok(STATUS, 32'h0000_0000);
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a write of 0");
    u_axi.write_ok(STATUS, 32'h0000_0007);
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a write of 1 to bits 2:0");
    u_axi.write_ok(STATUS, 32'hFFFF_FFF7);
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a write of 1 to every bit but 3");

    // write one to clear
    u_axi.write_ok(STATUS, 32'h0000_0008);
    u_axi.expect_read(STATUS, 32'h0000_0002, "STATUS after a write of 1 to bit 3");
    wait_cycles(1000);
    u_axi.expect_read(STATUS, 32'h0000_0002, "STATUS 1,000 cycles after the clear");

    // set again, then cleared with every other bit written as well
    u_pps.pulse();
    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a pulse that follows the clear");
    u_axi.write_ok(STATUS, 32'hFFFF_FFFF);
    u_axi.expect_read(STATUS, 32'h0000_0002, "STATUS after a write of all ones");
  endtask

  // a clearing write against a pulse on every edge around it
  // A write's edge w is not seen at the ports. It is found from SECONDS_NEXT with a load
  // pending, where the first pulse to take the second value is the one at w + 1. The STATUS
  // write is then started at the same phase, so it takes effect at the same edge, and its
  // pulse at w must leave the bit set while one at w - 1 is cleared.
  task automatic run_pps_seen_clear_pulse();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] later;
    bit seen;
    bit observed [1:SWEEP_EDGES];
    bit expected;
    longint anchor;
    int latency;
    int offset;
    string pattern;
    bring_up(200.0);
    first_pulse("PPS_SEEN clear after the pulse before the clear against a pulse", seen);
    if (!seen)
      return;

    // edge of a register write
    latency = -1;
    for (int d = 1; d <= SWEEP_EDGES && latency < 0; d++) begin
      earlier = 32'h6000_0000 + 32'(d << 8);
      later = 32'h7000_0000 + 32'(d << 8);
      u_axi.write_ok(SECONDS_NEXT, earlier);
      wait_cycles(20);
      anchor_edge(anchor);
      fork
        u_axi.write_ok(SECONDS_NEXT, later);
        pulse_at_edge(anchor + d);
      join
      u_axi.read_ok(SECONDS, value);
      if (value === later)
        latency = d - 1;
      else if (value !== earlier)
        fail($sformatf("write edge trial %0d: SECONDS %h, written %h then %h", d, value, earlier, later));
    end
    if (latency < 2 || latency > SWEEP_EDGES - 3) begin
      fail($sformatf("register write edge not found two edges or more inside the %0d edges", SWEEP_EDGES));
      return;
    end
    $display("pps_seen: a register write takes effect %0d edges after it began", latency);

    // clear with a pulse at a + d
    for (int d = 1; d <= SWEEP_EDGES; d++) begin
      u_pps.pulse();
      expect_pps_seen(1'b1, $sformatf("PPS_SEEN clear after the pulse that starts trial %0d", d));
      wait_cycles(20);
      anchor_edge(anchor);
      fork
        u_axi.write_ok(STATUS, 32'h0000_0008);
        pulse_at_edge(anchor + d);
      join
      u_axi.read_ok(STATUS, value);
      observed[d] = value[3];
    end
    pattern = "";
    for (int d = 1; d <= SWEEP_EDGES; d++)
      pattern = {pattern, observed[d] ? "1" : "0"};
    $display("pps_seen: bit 3 after a clear with a pulse 1 to %0d edges after the write began: %s", SWEEP_EDGES, pattern);

    // the pulse on the write's edge, the one before it, then the rest
    if (observed[latency] !== 1'b1)
      fail("PPS_SEEN cleared by a write whose edge samples a pulse");
    if (observed[latency - 1] !== 1'b0)
      fail("PPS_SEEN set after a clearing write one edge after a pulse");
    for (int d = 1; d <= SWEEP_EDGES; d++) begin
      offset = d - latency;
      expected = (d >= latency);
      if (offset < -1 || offset > 0)
        if (observed[d] !== expected)
          fail($sformatf("clear against a pulse at w %s %0d: PPS_SEEN %b, expected %b",
                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, observed[d], expected));
    end
  endtask

  // pulse sampled at edge En after rst_n rises, for n from 2
  task automatic pulse_at_release_edge(input int n);
    while (release_edge < n - 2) begin
      @(posedge clk);
      #(2.0);
    end
    u_pps.pulse();
  endtask

  task automatic run_pps_seen_reset();
    bit seen;
    bring_up(200.0);
    u_local.check_time = 1'b0;
    first_pulse("PPS_SEEN clear after the pulse before the resets", seen);
    if (!seen)
      return;

    // register reset alone keeps it and records a pulse
    skew();
    axi_rst_n = 1'b0;
    #(RESET_MIN_NS);
    axi_rst_n = 1'b1;
    expect_pps_seen(1'b1, "PPS_SEEN cleared by the register reset alone");
    u_axi.write_ok(STATUS, 32'h0000_0008);
    expect_pps_seen(1'b0, "PPS_SEEN not cleared by a write of 1 before the second register reset");
    skew();
    axi_rst_n = 1'b0;
    fork
      #(RESET_MIN_NS);
      begin
        wait_cycles(4);
        u_pps.pulse();
      end
    join
    axi_rst_n = 1'b1;
    expect_pps_seen(1'b1, "pulse during the register reset alone not recorded");

    // core reset alone clears it
    skew();
    core_reset_assert();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    expect_pps_seen(1'b0, "PPS_SEEN still set after the core reset alone");

    // a pulse inside the core reset
    u_pps.pulse();
    expect_pps_seen(1'b1, "PPS_SEEN clear after the pulse before the core reset with a pulse");
    skew();
    core_reset_assert();
    fork
      #(RESET_MIN_NS);
      begin
        wait_cycles(4);
        u_pps.pulse();
      end
    join
    rst_n = 1'b1;
    expect_pps_seen(1'b0, "PPS_SEEN set by a pulse during the core reset");

    // E3 is the last edge in reset, E4 the first out of it
    skew();
    core_reset_assert();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    pulse_at_release_edge(3);
    expect_pps_seen(1'b0, "PPS_SEEN set by a pulse at E3");
    skew();
    core_reset_assert();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    pulse_at_release_edge(4);
    expect_pps_seen(1'b1, "PPS_SEEN clear after a pulse at E4");
    if (pps_in_reset < 1)
      fail("no pulse was sent during a core reset");
  endtask

  // Both resets again, for a further check in the same run: the sign-off
  // bench allows twelve runs, so the PPS_SEEN checks follow the pulse run.
  task automatic reset_both();
    u_sink.armed = 1'b0;
    u_source.set_active(1'b0);
    wait_cycles(20);
    skew();
    core_reset_assert();
    axi_rst_n = 1'b0;
  endtask

  task automatic run_pps_and_seen();
    run_pps();
    reset_both();
    run_pps_seen_sticky();
    reset_both();
    run_pps_seen_clear();
    reset_both();
    run_pps_seen_clear_pulse();
    reset_both();
    run_pps_seen_reset();
  endtask

  task automatic finish_bench();
    int total;
    report_release();
    total = errors + u_axi.errors + u_sink.errors + u_source.errors + u_pps.errors
          + u_local.errors + u_upstream.errors;
    $display("errors: tb %0d, axi %0d, sink %0d, source %0d, pps %0d, records %0d, upstream %0d",
             errors, u_axi.errors, u_sink.errors, u_source.errors, u_pps.errors, u_local.errors, u_upstream.errors);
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
    traffic_run = 1'b0;
    traffic_busy = 1'b0;
    traffic_count = 0;
    measure_latency = 1'b0;
    upstream_run = 1'b0;
    log_order = 1'b0;
    order_count = 0;
    latency_in_edge = -1;
    latency_out_edge = -1;
    core_low_edges = 0;
    core_high_edges = 0;
    chain_quiet = 1'b0;
    case_lanes = 0;
    case_fields = 0;
    case_field_syncs = 0;
    passes = 8;
    segment_step = 1;
    rw_mask[2] = 32'h0000_000F;
    rw_mask[3] = 32'h01FF_01FF;
    rw_mask[4] = 32'hFFFF_FFFF;
    rw_mask[5] = 32'hFFFF_FFFF;
    rw_mask[6] = 32'h0000_3FFF;
    rw_mask[7] = 32'hFFFF_FFFF;
    rw_reset();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    u_local.name = "local records";
    u_local.enabled = 1'b1;
    u_sink.known_slots = 16'h0001;
    u_stream.set_nominal(period_ns);
    $display("test %s, clk %0.3f ns, axi_clk %0.3f ns", test, period_ns, axi_period_ns);

    case (test)
      "workload":   run_workload();
      "fields":     run_fields();
      "axi":        run_axi();
      "overrun":    run_overrun();
      "pps":        run_pps_and_seen();
      "chain":      run_chain();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "reset_min":  run_reset_min();
      "dense":      run_dense();
      "long_field": run_long_field();
      "full_scale": run_full_scale();
      "pps_seen_set":         run_pps_seen_set();
      "pps_seen_sticky":      run_pps_seen_sticky();
      "pps_seen_clear":       run_pps_seen_clear();
      "pps_seen_clear_pulse": run_pps_seen_clear_pulse();
      "pps_seen_reset":       run_pps_seen_reset();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
