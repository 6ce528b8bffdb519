module mep_record_scoreboard #(
  parameter int MAX_RECORDS = 2048,
  parameter int MAX_FIELDS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pps,
  input  logic         st_valid,
  input  logic         st_seg_sync,
  input  logic         st_field_sync,

  input  logic         record_strobe,
  input  logic [203:0] record_beats,
  input  logic [2:0]   record_length,
  input  logic         record_cut
);

  localparam longint CYCLES_MAX = (longint'(1) << 27) - 1;
  localparam int RELEASE_EDGES = 4;
  localparam int MAX_DEFERRED = 256;

  string  name;
  int     errors;
  int     printed;
  logic [3:0] slot;
  bit     enabled;
  bit     compare;
  bit     check_time;
  bit     allow_drops;
  bit     allow_cut;
  bit     search_fields;

  // expected records, six beats each, from a case file or pushed by the test
  logic [33:0] expected [0:MAX_RECORDS * 6 - 1];
  int     expected_length [0:MAX_RECORDS - 1];
  int     expected_total;
  int     next_expected;
  bit     file_records;

  // results
  int     received;
  int     skipped;
  int     cut_records;
  int     unchecked;
  int     overrun_records;
  int     time_valid_records;
  int     stamps_checked;

  // timebase as the copy sees it
  longint edge_index;
  logic [31:0] seconds;
  bit     time_valid;
  bit     load_pending;
  logic [31:0] load_value;
  longint last_pulse;
  bit     pulse_known;
  int     since_release;
  longint write_begin_edge;

  // STATUS bit 3
  bit     pps_seen;
  bit     pulse_before_edge;
  int     edges_since_release;

  // deferred timebase, for writes whose edge at the core is found afterwards
  bit     deferring;
  longint defer_edge;
  logic [31:0] defer_seconds;
  bit     defer_time_valid;
  bit     defer_load_pending;
  logic [31:0] defer_load_value;
  int     deferred_pulses;
  longint deferred_pulse_edge [0:MAX_DEFERRED - 1];
  logic [31:0] deferred_pulse_seconds [0:MAX_DEFERRED - 1];
  int     deferred_writes;
  longint deferred_write_start [0:MAX_DEFERRED - 1];
  logic [31:0] deferred_write_value [0:MAX_DEFERRED - 1];

  // field sync stamps in two tables
  // The table from before the last reset stays for records that were still on the chain.
  logic [31:0] field_seconds [0:1][0:MAX_FIELDS - 1];
  logic [26:0] field_cycles [0:1][0:MAX_FIELDS - 1];
  bit     field_valid [0:1][0:MAX_FIELDS - 1];
  bit     field_known [0:1][0:MAX_FIELDS - 1];
  int     field_total [0:1];
  int     epoch;
  bit     previous_valid;
  bit     in_reset;

  // field of the records being received, per table
  bit     have_field [0:1];
  int     last_t7 [0:1];
  int     last_t [0:1];
  int     last_field [0:1];
  bit     last_overrun [0:1];

  initial begin
    name = "records";
    errors = 0;
    printed = 0;
    slot = '0;
    enabled = 1'b0;
    compare = 1'b1;
    check_time = 1'b1;
    allow_drops = 1'b0;
    allow_cut = 1'b0;
    search_fields = 1'b0;
    expected_total = 0;
    next_expected = 0;
    file_records = 1'b0;
    received = 0;
    skipped = 0;
    cut_records = 0;
    unchecked = 0;
    overrun_records = 0;
    time_valid_records = 0;
    stamps_checked = 0;
    edge_index = 0;
    write_begin_edge = 0;
    deferring = 1'b0;
    deferred_pulses = 0;
    deferred_writes = 0;
    epoch = 0;
    previous_valid = 1'b0;
    in_reset = 1'b0;
    pps_seen = 1'b0;
    pulse_before_edge = 1'b0;
    edges_since_release = 0;
    clear_timebase();
    clear_fields(0);
    clear_fields(1);
  end

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 20)
      $display("BENCH FAIL %s: %s", name, message);
  endfunction

  function automatic void clear_timebase();
    seconds = '0;
    time_valid = 1'b0;
    load_pending = 1'b0;
    load_value = '0;
    last_pulse = 0;
    pulse_known = 1'b0;
    since_release = 0;
  endfunction

  function automatic void clear_fields(input int table_index);
    field_total[table_index] = 0;
    have_field[table_index] = 1'b0;
    last_t7[table_index] = 0;
    last_t[table_index] = 0;
    last_field[table_index] = -1;
    last_overrun[table_index] = 1'b0;
  endfunction

  // the field and overrun flag of the last record checked
  function automatic int current_t();
    return last_t[epoch];
  endfunction

  function automatic bit current_overrun();
    return last_overrun[epoch];
  endfunction

  function automatic bit stamp_valid(input int field);
    return field_valid[epoch][field];
  endfunction

  // case records, time parts zero
  task automatic load(input string path, input int count);
    if (count > MAX_RECORDS) begin
      fail($sformatf("%0d records exceed the scoreboard's %0d", count, MAX_RECORDS));
      count = MAX_RECORDS;
    end
    if (count > 0)
      $readmemh(path, expected, 0, 6 * count - 1);
    for (int j = 0; j < count; j++)
      expected_length[j] = 6;
    expected_total = count;
    next_expected = 0;
    file_records = 1'b1;
  endtask

  function automatic void push_expected(input logic [203:0] beats, input int length);
    if (expected_total >= MAX_RECORDS) begin
      fail("expected record queue full");
      return;
    end
    for (int k = 0; k < 6; k++)
      expected[6 * expected_total + k] = beats[34 * k +: 34];
    expected_length[expected_total] = length;
    expected_total++;
  endfunction

  // expectations start again from the first record, after a core reset
  function automatic void restart();
    next_expected = 0;
  endfunction

  function automatic void seconds_write_begin();
    write_begin_edge = edge_index;
  endfunction

  function automatic void seconds_written(input logic [31:0] value);
    if (pulse_known && last_pulse >= write_begin_edge)
      fail("a pulse fell inside the SECONDS_NEXT write, so its effect is undefined");
    load_pending = 1'b1;
    load_value = value;
  endfunction

  // one edge of the seconds, with load_value standing for SECONDS_NEXT before the edge
  // A pulse that takes a pending load clears it, even when a later write raises the
  // pending flag at the same edge, so no written value is taken by two pulses.
  function automatic void step_seconds(input bit pulse, input bit flag);
    if (pulse) begin
      if (load_pending) begin
        seconds = load_value;
        time_valid = 1'b1;
      end else begin
        seconds = seconds + 1;
      end
      load_pending = flag && !load_pending;
    end else if (flag) begin
      load_pending = 1'b1;
    end
  endfunction

  // writes that may meet a pulse
  // The test gives each write the edge at which it began, and the write's latency to
  // SECONDS_NEXT once it has found it. Pulses are logged until then, and no field may
  // start, because its stamp would not be known.
  function automatic void seconds_defer();
    if (deferring)
      fail("seconds deferred twice");
    deferring = 1'b1;
    defer_edge = edge_index;
    defer_seconds = seconds;
    defer_time_valid = time_valid;
    defer_load_pending = load_pending;
    defer_load_value = load_value;
    deferred_pulses = 0;
    deferred_writes = 0;
  endfunction

  function automatic void seconds_write_deferred(input logic [31:0] value, input longint start_edge);
    if (!deferring || deferred_writes >= MAX_DEFERRED) begin
      fail("SECONDS_NEXT write outside a deferral or beyond its table");
      return;
    end
    deferred_write_start[deferred_writes] = start_edge;
    deferred_write_value[deferred_writes] = value;
    deferred_writes++;
  endfunction

  // SECONDS_NEXT changes at the edge start + latency, and the pending flag rises at the next edge
  function automatic void seconds_resolve(input int latency);
    int next_pulse;
    int next_write;
    bit flag;
    bit set;
    seconds = defer_seconds;
    time_valid = defer_time_valid;
    load_pending = defer_load_pending;
    load_value = defer_load_value;
    next_pulse = 0;
    next_write = 0;
    flag = 1'b0;
    for (longint e = defer_edge + 1; e <= edge_index; e++) begin
      bit pulse;
      pulse = next_pulse < deferred_pulses && deferred_pulse_edge[next_pulse] == e;
      set = next_write < deferred_writes && deferred_write_start[next_write] + latency == e;
      step_seconds(pulse, flag);
      flag = set;
      if (set) begin
        load_value = deferred_write_value[next_write];
        next_write++;
      end
      if (pulse) begin
        deferred_pulse_seconds[next_pulse] = seconds;
        next_pulse++;
      end
    end
    if (next_write != deferred_writes || flag)
      fail("a deferred SECONDS_NEXT write had not reached the core when it was resolved");
    deferring = 1'b0;
  endfunction

  function automatic logic [31:0] seconds_now();
    return seconds;
  endfunction

  // timebase and field stamps, from the inputs as they stand before each edge
  always begin
    bit pulse;
    bit field_start;
    longint count;
    @(negedge clk);
    edge_index++;
    pulse = (pps === 1'b1);
    field_start = st_valid && st_seg_sync && st_field_sync;
    if (!rst_n) begin
      clear_timebase();
      if (!in_reset) begin
        epoch = 1 - epoch;
        clear_fields(epoch);
        previous_valid = 1'b1;
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      if (since_release < RELEASE_EDGES) begin
        if ((pulse || field_start) && enabled && compare && check_time)
          fail($sformatf("%s within %0d edges of the reset release at edge %0d",
                         pulse ? "pulse" : "field sync", RELEASE_EDGES, edge_index));
        since_release++;
      end
      step_seconds(pulse, 1'b0);
      if (pulse) begin
        last_pulse = edge_index;
        pulse_known = 1'b1;
        if (deferring && deferred_pulses >= MAX_DEFERRED)
          fail("deferred pulse table full");
        else if (deferring) begin
          deferred_pulse_edge[deferred_pulses] = edge_index;
          deferred_pulses++;
        end
      end
      if (field_start && deferring && enabled && check_time)
        fail($sformatf("field sync at edge %0d while the seconds are deferred", edge_index));
      if (field_start) begin
        if (field_total[epoch] < MAX_FIELDS) begin
          count = edge_index - last_pulse;
          field_seconds[epoch][field_total[epoch]] = seconds;
          field_cycles[epoch][field_total[epoch]] = 27'((count > CYCLES_MAX) ? CYCLES_MAX : count);
          field_valid[epoch][field_total[epoch]] = time_valid;
          field_known[epoch][field_total[epoch]] = pulse_known;
        end
        field_total[epoch]++;
      end
    end
  end

  // PPS_SEEN as the copy records it
  // The registers leave reset at E4, so a pulse sampled at E1 to E3 is not recorded. The
  // pulse is taken at the falling edge, because in the pair it comes from the west copy's
  // register, and the core reset at the rising edge, where the bench never moves it.
  always begin
    @(negedge clk);
    pulse_before_edge = (pps === 1'b1);
  end

  always begin
    @(posedge clk);
    if (!rst_n) begin
      pps_seen = 1'b0;
      edges_since_release = 0;
    end else if (edges_since_release < 3) begin
      edges_since_release++;
    end else if (pulse_before_edge) begin
      pps_seen = 1'b1;
    end
  end

  function automatic bit stamp_matches(input int e, input int field, input logic [203:0] beats);
    return beats[7] == field_valid[e][field]
        && beats[34 +: 32] == field_seconds[e][field]
        && beats[68 +: 32] == {5'b00000, field_cycles[e][field]};
  endfunction

  // stamp of the record's field
  // Until a field has closed after the last reset, a record belongs to the fields before it.
  function automatic void check_stamp(input logic [203:0] beats);
    int e;
    int t7;
    int t;
    int field;
    e = (previous_valid && field_total[epoch] < 2) ? 1 - epoch : epoch;
    t7 = int'(beats[14:8]);
    t = have_field[e] ? last_t[e] + ((t7 - last_t7[e]) & 127) : t7;
    if (have_field[e] && t == last_t[e]) begin
      field = last_field[e];
      if (beats[6] != last_overrun[e])
        fail($sformatf("overrun flag differs between records of field %0d", t));
    end else if (!search_fields) begin
      field = t;
    end else begin
      field = -1;
      for (int f = last_field[e] + 1; f < field_total[e] && f < MAX_FIELDS; f++) begin
        if (field_known[e][f] && stamp_matches(e, f, beats)) begin
          field = f;
          break;
        end
      end
      if (field < 0) begin
        fail($sformatf("record of field %0d carries stamp %h %h time valid %b, which no later field sync has",
                       t, beats[34 +: 32], beats[68 +: 32], beats[7]));
        return;
      end
    end
    have_field[e] = 1'b1;
    last_t7[e] = t7;
    last_t[e] = t;
    last_field[e] = field;
    last_overrun[e] = beats[6];
    if (!check_time)
      return;
    if (field >= field_total[e] || field >= MAX_FIELDS) begin
      fail($sformatf("record of field %0d, while %0d field syncs were sent%s", t, field_total[e],
                     e == epoch ? "" : " before the last reset"));
      return;
    end
    if (!field_known[e][field]) begin
      fail($sformatf("field %0d started with no pulse since reset, so its cycle count is undefined", t));
      return;
    end
    stamps_checked++;
    if (!stamp_matches(e, field, beats))
      fail($sformatf("field %0d stamp: seconds %h cycles %h time valid %b, expected %h %h %b",
                     t, beats[34 +: 32], beats[68 +: 32], beats[7],
                     field_seconds[e][field], field_cycles[e][field], field_valid[e][field]));
  endfunction

  // time parts are masked, since the case files hold them as zero
  function automatic void compare_record(input int j, input logic [203:0] beats, input int length);
    for (int k = 0; k < length; k++) begin
      logic [33:0] want;
      logic [33:0] got;
      want = expected[6 * j + k];
      got = beats[34 * k +: 34];
      if (k == 0)
        want[31:28] = slot;
      if (file_records) begin
        if (k == 0)
          want[7] = got[7];
        if (k == 1 || k == 2)
          want[31:0] = got[31:0];
      end
      if (got !== want) begin
        fail($sformatf("record %0d beat %0d is %h, expected %h", j, k, got, want));
        return;
      end
    end
  endfunction

  function automatic void take_record(input logic [203:0] beats, input int length, input bit cut);
    int j;
    if (beats[6])
      overrun_records++;
    if (beats[7])
      time_valid_records++;
    if (!compare) begin
      unchecked++;
      if (cut)
        cut_records++;
      else
        check_stamp(beats);
      return;
    end
    j = next_expected;
    if (j >= expected_total) begin
      fail($sformatf("record beyond the %0d expected, beat 0 %h", expected_total, beats[31:0]));
      return;
    end

    // a whole expected record cut by the copy's own reset
    if (cut && expected_length[j] == 6) begin
      if (!allow_cut) begin
        fail($sformatf("record %0d cut after %0d beats", j, length));
        return;
      end
      compare_record(j, beats, length);
      cut_records++;
      next_expected = j + 1;
      return;
    end

    if (allow_drops && !cut) begin
      while (j < expected_total && expected[6 * j][19:8] != beats[19:8])
        j++;
      if (j >= expected_total) begin
        fail($sformatf("record with beat 0 %h matches no later expected record", beats[31:0]));
        return;
      end
    end
    if (length != expected_length[j] || cut != (expected_length[j] < 6))
      fail($sformatf("record %0d has %0d beats%s, expected %0d", j, length, cut ? " and a closing beat" : "",
                     expected_length[j]));
    else
      compare_record(j, beats, length);
    if (!cut && check_time)
      check_stamp(beats);
    skipped += j - next_expected;
    next_expected = j + 1;
    received++;
  endfunction

  always begin
    @(posedge clk);
    if (record_strobe && enabled && record_beats[31:28] == slot)
      take_record(record_beats, int'(record_length), record_cut);
  end

  // every expected record arrived, or was dropped where drops are allowed
  function automatic int missing();
    return expected_total - next_expected;
  endfunction

endmodule
