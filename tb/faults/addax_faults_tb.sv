`include "mep_stream_driver.sv"
`include "mep_pps_generator.sv"
`include "mep_axi_master.sv"
`include "mep_chain_sink.sv"
`include "mep_record_scoreboard.sv"

module addax_faults_tb #(
  parameter int LANES = 57
);

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CONFIG = 14'h0004;
  localparam logic [13:0] SLOT = 14'h0008;
  localparam logic [13:0] LAG_WINDOW = 14'h000C;
  localparam logic [13:0] THRESHOLD_LO = 14'h0010;
  localparam logic [13:0] THRESHOLD_HI = 14'h0014;
  localparam logic [13:0] TRACK_GATE = 14'h0018;
  localparam logic [13:0] STATUS = 14'h0020;
  localparam logic [13:0] FIELD_COUNT = 14'h0024;
  localparam logic [13:0] DROPPED_FIELDS = 14'h0028;
  localparam logic [13:0] DROPPED_RECORDS = 14'h002C;
  localparam int PASSES = (512 + LANES - 1) / LANES;
  localparam int STEP = (832 * PASSES + 9659) / 9660;
  localparam int MAX_SYMBOLS = 1 << 20;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_FIELDS = 16;

  // expectation codes of faults.hex, one per field sync
  localparam int NO_RECORDS = 0;
  localparam int RECORDS = 1;
  localparam int FRESH_TRACKS = 2;
  localparam int ECHO_AT_DELAY = 3;
  localparam int SINGLE_PATH = 4;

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
  logic [31:0] fault_values [0:5 + MAX_FIELDS];
  logic [31:0] gaps [0:MAX_SYMBOLS-1];
  longint stream_cycles;

  // records as they leave the chain
  logic [31:0] record_head [0:MAX_RECORDS-1];
  logic [31:0] record_seconds [0:MAX_RECORDS-1];
  logic [26:0] record_cycles [0:MAX_RECORDS-1];
  logic [31:0] record_delay [0:MAX_RECORDS-1];
  logic [31:0] record_doppler [0:MAX_RECORDS-1];
  int record_total;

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

  initial record_total = 0;

  always begin
    @(posedge clk);
    if (record_strobe && !record_cut && record_total < MAX_RECORDS) begin
      record_head[record_total] = record_beats[31:0];
      record_seconds[record_total] = record_beats[34 +: 32];
      record_cycles[record_total] = record_beats[68 +: 27];
      record_delay[record_total] = record_beats[102 +: 32];
      record_doppler[record_total] = record_beats[136 +: 32];
      record_total++;
    end
  end

  // words after their gaps, junk on the data lines in between
  task automatic play_gapped(input int symbols);
    for (int n = 0; n < symbols; n++) begin
      for (int c = 1; c < int'(gaps[n]); c++) begin
        u_stream.next_cycle();
        u_stream.put_idle();
      end
      u_stream.next_cycle();
      u_stream.put_word(u_stream.words[n]);
    end
    u_stream.next_cycle();
    u_stream.put_idle();
  endtask

  // field sync of a record, from the stamp that the scoreboard logged for each one
  function automatic int field_of(input int r);
    int table_index;
    table_index = u_records.epoch;
    for (int f = 0; f < u_records.field_total[table_index] && f < MAX_FIELDS; f++)
      if (u_records.field_cycles[table_index][f] == record_cycles[r]
          && u_records.field_seconds[table_index][f] == record_seconds[r])
        return f;
    return -1;
  endfunction

  function automatic int delay_of(input int r);
    return int'($signed(record_delay[r][31:16]));
  endfunction

  function automatic int amplitude_of(input int r);
    return int'(record_delay[r][15:0]);
  endfunction

  function automatic int doppler_of(input int r);
    return int'($signed(record_doppler[r][31:16]));
  endfunction

  // echo 0 of the field and the echoes near it
  task automatic check_single_path(input int f, input int first, input int target);
    int delay0;
    int amplitude0;
    delay0 = delay_of(first);
    amplitude0 = amplitude_of(first);
    if (delay0 < target - 2 || delay0 > target + 2)
      fail($sformatf("field sync %0d: echo 0 at delay16 %0d, expected %0d within 2", f, delay0, target));
    for (int r = 0; r < record_total; r++) begin
      int distance;
      if (r == first || field_of(r) != f)
        continue;
      distance = delay_of(r) - delay0;
      if (distance >= -64 && distance <= 64 && 10 * amplitude_of(r) > amplitude0)
        fail($sformatf("field sync %0d: echo %0d at delay16 %0d with amplitude %0d, %0d%% of echo 0 at %0d",
                       f, record_head[r][19:15], delay_of(r), amplitude_of(r),
                       100 * amplitude_of(r) / amplitude0, delay0));
    end
  endtask

  task automatic check_fields();
    int syncs;
    int target;
    int last_number;
    syncs = int'(fault_values[4]);
    target = int'($signed(fault_values[1]));
    last_number = -1;
    for (int r = 0; r < record_total; r++)
      if (field_of(r) < 0)
        fail($sformatf("record %0d carries a stamp that no field sync has, beat 0 %h", r, record_head[r]));

    for (int f = 0; f < syncs; f++) begin
      int code;
      int count;
      int first;
      int number;
      int paired;
      int moving;
      int flagged;
      code = int'(fault_values[5 + f]);
      count = 0;
      first = -1;
      number = -1;
      paired = 0;
      moving = 0;
      flagged = 0;
      for (int r = 0; r < record_total; r++) begin
        if (field_of(r) != f)
          continue;
        count++;
        if (record_head[r][19:15] == 5'd0 && first < 0)
          first = r;
        if (number >= 0 && number != int'(record_head[r][14:8]))
          fail($sformatf("field sync %0d: records of fields %0d and %0d", f, number, record_head[r][14:8]));
        number = int'(record_head[r][14:8]);
        if (record_head[r][5])
          paired++;
        if (doppler_of(r) != 0)
          moving++;
        if (record_head[r][6])
          flagged++;
      end
      if (count > 0) begin
        if (number <= last_number)
          fail($sformatf("field sync %0d: field %0d after field %0d", f, number, last_number));
        last_number = number;
      end
      if (first >= 0)
        $display("field sync %0d: field %0d, %0d records, %0d paired, %0d with Doppler, %0d overrun, echo 0 delay16 %0d amplitude %0d Doppler %0d",
                 f, number, count, paired, moving, flagged, delay_of(first), amplitude_of(first), doppler_of(first));
      else
        $display("field sync %0d: %0d records, no echo 0", f, count);

      if (code == NO_RECORDS) begin
        if (count != 0)
          fail($sformatf("field sync %0d: %0d records, expected none", f, count));
      end else if (first < 0) begin
        fail($sformatf("field sync %0d: no record of echo 0", f));
      end else if (code == FRESH_TRACKS) begin
        if (paired != 0 || moving != 0)
          fail($sformatf("field sync %0d: %0d of %0d records paired, %0d with Doppler, echo 0 paired %b Doppler %0d",
                         f, paired, count, moving, record_head[first][5], doppler_of(first)));
      end else if (code == ECHO_AT_DELAY) begin
        if (delay_of(first) != target)
          fail($sformatf("field sync %0d: echo 0 at delay16 %0d, expected %0d", f, delay_of(first), target));
      end else if (code == SINGLE_PATH) begin
        check_single_path(f, first, target);
      end
    end
  endtask

  initial begin
    string dir;
    int symbols;
    int records;
    int fields;
    bit compare;
    bit overrun_expected;
    longint waited;
    logic [31:0] value;
    // the components set their own variables at time 0 first
    #(0.001);
    errors = 0;
    if (!$value$plusargs("case=%s", dir))
      dir = (LANES == 57) ? "tests/cases/fault_pn" : $sformatf("tests/cases/fault_pn_l%0d", LANES);
    for (int k = 0; k < 8; k++)
      case_config[k] = '1;
    $readmemh({dir, "/config.hex"}, case_config);
    if (case_config[7] != 32'(LANES)) begin
      fail($sformatf("%s/config.hex missing, short or not for %0d lanes", dir, LANES));
      finish_bench();
    end
    for (int k = 0; k < 6 + MAX_FIELDS; k++)
      fault_values[k] = '1;
    $readmemh({dir, "/faults.hex"}, fault_values);
    if (fault_values[4] > 32'(MAX_FIELDS) || fault_values[5 + int'(fault_values[4]) - 1] == '1) begin
      fail($sformatf("%s/faults.hex missing or short", dir));
      finish_bench();
    end
    symbols = int'(case_config[4]);
    records = int'(case_config[5]);
    fields = int'(case_config[6]);
    compare = fault_values[2][0];
    overrun_expected = fault_values[3][0];
    u_stream.words[symbols - 1] = '1;
    u_stream.load({dir, "/stream.hex"}, symbols);
    gaps[symbols - 1] = '1;
    $readmemh({dir, "/gaps.hex"}, gaps, 0, symbols - 1);
    if (u_stream.words[symbols - 1] == '1 || gaps[symbols - 1] == '1) begin
      fail($sformatf("%s: stream or gaps file missing or short", dir));
      finish_bench();
    end
    stream_cycles = 0;
    for (int s = 0; s < symbols; s++)
      stream_cycles += longint'(gaps[s]);
    if (compare) begin
      u_records.expected[6 * records - 1] = '1;
      u_records.load({dir, "/records.hex"}, records);
      if (u_records.expected[6 * records - 1] == '1) begin
        fail($sformatf("%s: records file missing or short", dir));
        finish_bench();
      end
    end

    // watchdog 8 ms past the stream
    fork
      begin
        #(8.0 * stream_cycles + 8.0e6);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    // one pulse only, so that the cycle count of a stamp names its field sync
    u_records.name = "records";
    u_records.enabled = 1'b1;
    u_records.slot = 4'(fault_values[0]);
    u_records.compare = compare;
    u_records.search_fields = !compare;
    u_sink.known_slots = 16'(1) << fault_values[0][3:0];
    $display("lanes %0d: P %0d, K %0d, case %s, %0d symbols over %0d cycles, %0d records",
             LANES, PASSES, STEP, dir, symbols, stream_cycles, compare ? records : 0);

    #(200.0);
    rst_n = 1'b1;
    #(3.1);
    axi_rst_n = 1'b1;
    u_axi.expect_read(ID, 32'h4D45_5031, "ID");
    u_sink.armed = 1'b1;
    u_axi.expect_read(CONFIG, {8'h00, 8'(STEP), 8'(PASSES), 8'(LANES)}, "CONFIG");
    u_axi.write_ok(SLOT, fault_values[0]);
    u_axi.write_ok(LAG_WINDOW, case_config[0]);
    u_axi.write_ok(THRESHOLD_LO, case_config[1]);
    u_axi.write_ok(THRESHOLD_HI, case_config[2]);
    u_axi.write_ok(TRACK_GATE, case_config[3]);
    u_pps.pulse();
    repeat (100) @(posedge clk);
    play_gapped(symbols);

    // the last fields' correlation and pursuit
    value = 0;
    waited = 0;
    while (value != 32'(2 * fields) && waited < 600000) begin
      repeat (2000) @(posedge clk);
      waited += 2000;
      u_axi.read_ok(FIELD_COUNT, value);
    end
    if (value != 32'(2 * fields))
      fail($sformatf("FIELD_COUNT %0d, expected %0d", value, 2 * fields));
    repeat (5000) @(posedge clk);

    u_axi.expect_read(DROPPED_FIELDS, 32'h0, "DROPPED_FIELDS");
    u_axi.expect_read(DROPPED_RECORDS, 32'h0, "DROPPED_RECORDS");
    u_axi.read_ok(STATUS, value);
    if (value[0] != overrun_expected)
      fail($sformatf("STATUS overrun bit %b, expected %b", value[0], overrun_expected));
    if (u_records.overrun_records != 0)
      fail($sformatf("%0d records carry the overrun flag", u_records.overrun_records));
    if (compare && u_records.missing() != 0)
      fail($sformatf("%0d of %0d records missing", u_records.missing(), records));
    check_fields();
    $display("records: %0d received, %0d stamps checked", record_total, u_records.stamps_checked);
    finish_bench();
  end

endmodule
