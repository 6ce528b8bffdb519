module mep_stream_driver #(
  parameter int MAX_SYMBOLS = 65536,
  parameter realtime DRIVE_DELAY = 1.0
) (
  input  logic        clk,
  output logic        st_valid,
  output logic [11:0] st_i,
  output logic [11:0] st_q,
  output logic [2:0]  st_decision,
  output logic        st_seg_sync,
  output logic        st_field_sync,
  output logic        st_field_odd
);

  logic [31:0] words [0:MAX_SYMBOLS-1];
  int          symbol_count;
  int          next_symbol;
  int          field_syncs_sent;
  int          segments_sent;
  longint      rate_num;
  longint      rate_den;
  bit          stop_request;
  bit          busy;

  initial begin
    st_valid = 1'b0;
    st_i = '0;
    st_q = '0;
    st_decision = '0;
    st_seg_sync = 1'b0;
    st_field_sync = 1'b0;
    st_field_odd = 1'b0;
    symbol_count = 0;
    next_symbol = 0;
    field_syncs_sent = 0;
    segments_sent = 0;
    rate_num = 10762238;
    rate_den = 125000000;
    stop_request = 1'b0;
    busy = 1'b0;
  end

  task automatic load(input string path, input int count);
    if (count > MAX_SYMBOLS) begin
      $display("BENCH FAIL stream: %0d symbols exceed the driver's %0d", count, MAX_SYMBOLS);
      count = MAX_SYMBOLS;
    end
    $readmemh(path, words, 0, count - 1);
    symbol_count = count;
  endtask

  // symbols per cycle as num / den
  task automatic set_nominal(input real period_ns);
    rate_num = 10762238;
    rate_den = longint'(1.0e9 / period_ns + 0.5);
  endtask

  task automatic set_rate(input longint num, input longint den);
    rate_num = num;
    rate_den = den;
  endtask

  task automatic put_word(input logic [31:0] word);
    st_valid = 1'b1;
    st_i = word[11:0];
    st_q = word[23:12];
    st_decision = word[26:24];
    st_seg_sync = word[27];
    st_field_sync = word[28];
    st_field_odd = word[29];
  endtask

  // junk between symbols, so that only st_valid qualifies the data lines
  task automatic put_idle();
    logic [31:0] junk;
    junk = $urandom;
    st_valid = 1'b0;
    st_i = junk[11:0];
    st_q = junk[23:12];
    st_decision = junk[26:24];
    st_seg_sync = junk[27];
    st_field_sync = junk[28];
    st_field_odd = junk[29];
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic play(input int first, input int last);
    longint phase;
    phase = rate_den - rate_num;
    busy = 1'b1;
    stop_request = 1'b0;
    next_symbol = first;
    while (next_symbol < last && !stop_request) begin
      next_cycle();
      phase += rate_num;
      if (phase >= rate_den) begin
        phase -= rate_den;
        put_word(words[next_symbol]);
        if (words[next_symbol][28] && words[next_symbol][27])
          field_syncs_sent++;
        next_symbol++;
      end else begin
        put_idle();
      end
    end
    next_cycle();
    put_idle();
    busy = 1'b0;
  endtask

  task automatic play_all();
    play(0, symbol_count);
  endtask

  task automatic stop();
    stop_request = 1'b1;
    while (busy)
      @(posedge clk);
  endtask

  // random field of the given length, then the next field sync segment cut after 540 symbols
  task automatic play_field(input int segments, input bit odd);
    longint phase;
    logic [31:0] word;
    int total;
    int index;
    phase = rate_den - rate_num;
    total = 832 * segments + 540;
    index = 0;
    busy = 1'b1;
    stop_request = 1'b0;
    segments_sent = 0;
    while (index < total && !stop_request) begin
      next_cycle();
      phase += rate_num;
      if (phase >= rate_den) begin
        phase -= rate_den;
        word = $urandom;
        word[31:27] = 5'b00000;
        word[29] = (index < 832 * segments) ? odd : !odd;
        if (index % 832 == 0) begin
          word[27] = 1'b1;
          word[28] = (index == 0) || (index == 832 * segments);
          segments_sent++;
        end
        if (word[28])
          field_syncs_sent++;
        put_word(word);
        index++;
      end else begin
        put_idle();
      end
    end
    next_cycle();
    put_idle();
    busy = 1'b0;
  endtask

  // random symbols without sync flags, which start no segment
  task automatic play_lead_in(input int count);
    longint phase;
    logic [31:0] word;
    int index;
    phase = rate_den - rate_num;
    index = 0;
    busy = 1'b1;
    stop_request = 1'b0;
    while (index < count && !stop_request) begin
      next_cycle();
      phase += rate_num;
      if (phase >= rate_den) begin
        phase -= rate_den;
        word = $urandom;
        word[31:27] = 5'b00000;
        put_word(word);
        index++;
      end else begin
        put_idle();
      end
    end
    next_cycle();
    put_idle();
    busy = 1'b0;
  endtask

  // random samples in segments of 832 with a field sync every fourth segment
  task automatic play_random(input int count);
    longint phase;
    logic [31:0] word;
    int index;
    phase = 0;
    index = 0;
    busy = 1'b1;
    stop_request = 1'b0;
    while (index < count && !stop_request) begin
      next_cycle();
      phase += rate_num;
      if (phase >= rate_den) begin
        phase -= rate_den;
        word = $urandom;
        word[31:27] = 5'b00000;
        if (index % 832 == 0) begin
          word[27] = 1'b1;
          word[28] = (index % 3328 == 0);
          word[29] = (index % 6656 == 0);
        end
        put_word(word);
        index++;
      end else begin
        put_idle();
      end
    end
    next_cycle();
    put_idle();
    busy = 1'b0;
  endtask

endmodule
