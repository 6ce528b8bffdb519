module mep_chain_sink #(
  parameter realtime DRIVE_DELAY = 1.0
) (
  input  logic         clk,
  input  logic         chain_out_active,
  input  logic         chain_out_valid,
  input  logic [31:0]  chain_out_data,
  input  logic         chain_out_first,
  input  logic         chain_out_last,
  output logic         chain_out_ready,

  output logic         record_strobe,
  output logic [203:0] record_beats,
  output logic [2:0]   record_length,
  output logic         record_cut
);

  localparam logic [31:0] CLOSING = 32'h8000_0000;

  string   name;
  int      errors;
  int      printed;
  longint  edge_index;
  int      ready_percent;
  int      hold_cycles;
  bit      armed;
  bit      active_seen;
  bit      started;
  realtime last_edge_time;
  logic [15:0] known_slots;

  // record assembly
  logic [203:0] beats;
  int      beat_count;
  int      whole_records;
  int      closed_records;
  int      reset_cut_records;
  int      beats_taken;
  longint  last_beat_edge;

  // handshake hold check
  bit          pending;
  logic [33:0] pending_beat;

  initial begin
    name = "chain sink";
    errors = 0;
    printed = 0;
    edge_index = 0;
    ready_percent = 100;
    hold_cycles = 0;
    armed = 1'b0;
    active_seen = 1'b0;
    started = 1'b0;
    last_edge_time = 0.0;
    known_slots = '1;
    beats = '0;
    beat_count = 0;
    whole_records = 0;
    closed_records = 0;
    reset_cut_records = 0;
    beats_taken = 0;
    last_beat_edge = 0;
    pending = 1'b0;
    pending_beat = '0;
    chain_out_ready = 1'b0;
    record_strobe = 1'b0;
    record_beats = '0;
    record_length = '0;
    record_cut = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 20)
      $display("BENCH FAIL %s: %s", name, message);
  endfunction

  always begin
    @(posedge clk);
    last_edge_time = $realtime;
    started = 1'b1;
  end

  always @(chain_out_active or chain_out_valid or chain_out_data or chain_out_first or chain_out_last) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (armed && started && changed != last_edge_time)
      fail($sformatf("chain output changed between clock edges at %0t", changed));
  end

  // records go out at a falling edge and are read at the next rising edge
  task automatic emit(input int length, input bit cut);
    record_strobe = 1'b1;
    record_beats = beats;
    record_length = 3'(length);
    record_cut = cut;
    if (length > 0 && !known_slots[beats[31:28]])
      fail($sformatf("record of unexpected slot %0d, beat 0 %h", beats[31:28], beats[31:0]));
  endtask

  // ready for the next edge
  always begin
    @(posedge clk);
    #(DRIVE_DELAY);
    if (!armed) begin
      chain_out_ready = 1'b0;
    end else if (hold_cycles > 0) begin
      hold_cycles--;
      chain_out_ready = 1'b0;
    end else begin
      chain_out_ready = (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
    end
  end

  // beats as they stand before each edge
  always begin
    logic [33:0] beat;
    bit take;
    @(negedge clk);
    edge_index++;
    record_strobe = 1'b0;
    beat = {chain_out_first, chain_out_last, chain_out_data};
    take = chain_out_valid && chain_out_ready;

    // nothing is judged before the bench's first reset has acted
    if (!armed) begin
      pending = 1'b0;
    end else if (!chain_out_active) begin
      if (active_seen && chain_out_valid)
        fail($sformatf("chain_out_valid high while chain_out_active is low at edge %0d", edge_index));
      // the copy went into reset, so a downstream merge closes what was in progress
      if (beat_count > 0) begin
        emit(beat_count, 1'b1);
        reset_cut_records++;
        beat_count = 0;
      end
      pending = 1'b0;
    end else begin
      active_seen = 1'b1;
      if (pending && (!chain_out_valid || beat !== pending_beat))
        fail($sformatf("beat %h withdrawn or changed before it was taken at edge %0d", pending_beat, edge_index));
      pending = chain_out_valid && !chain_out_ready;
      pending_beat = beat;
    end

    if (armed && take && chain_out_active) begin
      beats_taken++;
      last_beat_edge = edge_index;
      if (beat_count == 0) begin
        if (!chain_out_first || chain_out_last)
          fail($sformatf("record starts with beat %h first %b last %b at edge %0d",
                         chain_out_data, chain_out_first, chain_out_last, edge_index));
        else begin
          beats[33:0] = beat;
          beat_count = 1;
        end
      end else if (chain_out_first) begin
        fail($sformatf("first beat inside a record after %0d beats at edge %0d", beat_count, edge_index));
        beats = '0;
        beats[33:0] = beat;
        beat_count = 1;
      end else if (chain_out_last && chain_out_data[31]) begin
        if (chain_out_data != CLOSING)
          fail($sformatf("closing beat %h at edge %0d", chain_out_data, edge_index));
        emit(beat_count, 1'b1);
        closed_records++;
        beat_count = 0;
      end else begin
        beats[34 * beat_count +: 34] = beat;
        beat_count++;
        if (beat_count == 6) begin
          if (!chain_out_last)
            fail($sformatf("sixth beat %h without last at edge %0d", chain_out_data, edge_index));
          emit(6, 1'b0);
          whole_records++;
          beat_count = 0;
        end else if (chain_out_last) begin
          fail($sformatf("last after %0d beats at edge %0d", beat_count, edge_index));
          beat_count = 0;
        end
      end
    end
  end

  task automatic hold(input int cycles);
    hold_cycles = cycles;
  endtask

  function automatic bit in_record();
    return beat_count > 0;
  endfunction

endmodule
