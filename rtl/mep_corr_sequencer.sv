module mep_corr_sequencer #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        segment_valid,
  input  logic [23:0] segment_symbol,
  input  logic [8:0]  segment_word,
  input  logic [2:0]  segment_ring_bank,
  input  logic        segment_bank,
  input  logic        segment_first,
  input  logic        segment_sync,
  input  logic        segment_odd,
  output logic        segment_pop,

  input  logic [23:0] written_count,
  input  logic [23:0] captured_count,

  output logic        window_en,
  output logic [8:0]  window_word,
  output logic [2:0]  window_bank,
  output logic        reference_en,
  output logic [8:0]  reference_word,
  output logic [2:0]  reference_bank,

  output logic        token_valid,
  output logic        token_pass,
  output logic [9:0]  token_n,
  output logic        token_sync,
  output logic        token_odd,

  output logic        overrun,
  output logic        overrun_bank,

  output logic        drain_bank,
  output logic        drain_first,
  output logic [8:0]  drain_lag,
  output logic [6:0]  drain_count,
  output logic        drain_segment_end,

  output logic [15:0] segment_cycles
);

  localparam int SYMBOLS    = 832;
  localparam int LAGS       = 512;
  localparam int LAG_OFFSET = 43;
  localparam int RING       = 3072;
  localparam int PASSES     = (LAGS + LANES - 1) / LANES;

  // ring offsets of the window reads from the segment start
  localparam int FILL_OFFSET = RING - LAG_OFFSET;
  localparam int NEXT_OFFSET = (RING - LAG_OFFSET + 2 * LANES) % RING;

  function automatic logic [11:0] ring_add(input logic [8:0] word, input logic [2:0] bank,
                                           input int offset);
    logic [3:0] bank_sum;
    logic       carry;
    logic [8:0] word_sum;

    bank_sum = {1'b0, bank} + 4'(offset % 6);
    carry    = bank_sum >= 4'd6;
    word_sum = word + 9'(offset / 6) + {8'd0, carry};
    if (carry) begin
      bank_sum = bank_sum - 4'd6;
    end
    return {word_sum, bank_sum[2:0]};
  endfunction

  // first symbol a pass reads, relative to the segment start
  function automatic logic [23:0] first_read(input logic [9:0] lag, input logic sync);
    if (sync || (lag < 10'(LAG_OFFSET))) begin
      return 24'(lag) - 24'(LAG_OFFSET);
    end
    return 24'd0;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    FILL,
    PASS
  } state_t;

  state_t state;

  // segment in work
  logic [23:0] symbol;
  logic [8:0]  start_word;
  logic [2:0]  start_bank;
  logic        bank;
  logic        first;
  logic        sync;
  logic        odd;

  // next pass to start
  logic [5:0]  pending_pass;
  logic [9:0]  pending_lag;
  logic [23:0] need_window;
  logic [23:0] need_reference;
  logic [23:0] overwrite_limit;
  logic [8:0]  next_word;
  logic [2:0]  next_bank;

  // running pass
  logic [9:0]  run_lag;
  logic        run_final;
  logic [9:0]  count;

  // start conditions
  logic signed [23:0] window_margin;
  logic signed [23:0] reference_margin;
  logic signed [23:0] overwrite_margin;
  logic        ready;
  logic        overwritten;
  logic        last_token;
  logic        start_pass;
  logic [9:0]  following_lag;
  logic [11:0] next_advanced;
  logic [11:0] window_advanced;

  assign window_margin    = written_count - need_window;
  assign reference_margin = written_count - need_reference;
  assign overwrite_margin = captured_count - overwrite_limit;
  assign ready            = (window_margin >= 0) && (reference_margin >= 0);
  assign overwritten      = overwrite_margin >= 0;
  assign last_token       = (state == PASS) && (count == 10'(SYMBOLS - 1));
  assign start_pass       = ready && ((state == WAIT) || (last_token && !run_final));
  assign following_lag    = pending_lag + 10'(LANES);
  assign next_advanced    = ring_add(next_word, next_bank, LANES);
  assign window_advanced  = ring_add(window_word, window_bank, 1);
  assign segment_pop      = last_token && run_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      symbol          <= '0;
      start_word      <= '0;
      start_bank      <= '0;
      bank            <= 1'b0;
      first           <= 1'b0;
      sync            <= 1'b0;
      odd             <= 1'b0;
      pending_pass    <= '0;
      pending_lag     <= '0;
      need_window     <= '0;
      need_reference  <= '0;
      overwrite_limit <= '0;
      next_word       <= '0;
      next_bank       <= '0;
      run_lag         <= '0;
      run_final       <= 1'b0;
      count           <= '0;
      window_en       <= 1'b0;
      window_word     <= '0;
      window_bank     <= '0;
      reference_en    <= 1'b0;
      reference_word  <= '0;
      reference_bank  <= '0;
      token_valid     <= 1'b0;
      token_pass      <= 1'b0;
      overrun         <= 1'b0;
      overrun_bank    <= 1'b0;
    end else begin
      overrun <= 1'b0;

      // segment load
      if (state == IDLE && segment_valid) begin
        state           <= WAIT;
        symbol          <= segment_symbol;
        start_word      <= segment_word;
        start_bank      <= segment_ring_bank;
        bank            <= segment_bank;
        first           <= segment_first;
        sync            <= segment_sync;
        odd             <= segment_odd;
        pending_pass    <= '0;
        pending_lag     <= '0;
        need_window     <= segment_symbol + 24'(SYMBOLS + LANES - LAG_OFFSET - 1);
        need_reference  <= segment_symbol + 24'(SYMBOLS);
        overwrite_limit <= segment_symbol + 24'(RING + 1 - LAG_OFFSET);
        {window_word, window_bank} <= ring_add(segment_word, segment_ring_bank, FILL_OFFSET);
        {next_word, next_bank}     <= ring_add(segment_word, segment_ring_bank, NEXT_OFFSET);
      end

      // pass start, an overrun if capture has already overwritten the first symbol of the pass
      if (start_pass) begin
        overrun         <= overwritten;
        overrun_bank    <= bank;
        run_lag         <= pending_lag;
        run_final       <= pending_pass == 6'(PASSES - 1);
        pending_pass    <= pending_pass + 6'd1;
        pending_lag     <= following_lag;
        need_window     <= need_window + 24'(LANES);
        overwrite_limit <= symbol + first_read(following_lag, sync) + 24'(RING + 1);
        count           <= '0;
        token_valid     <= 1'b1;
        reference_word  <= start_word;
        reference_bank  <= start_bank;
        if (pending_pass == '0) begin
          state        <= FILL;
          token_pass   <= 1'b0;
          window_en    <= 1'b1;
          reference_en <= 1'b0;
        end else begin
          state        <= PASS;
          token_pass   <= 1'b1;
          window_en    <= 1'b1;
          reference_en <= ~sync;
          {window_word, window_bank} <= {next_word, next_bank};
          {next_word, next_bank}     <= next_advanced;
        end
      end else if (state == FILL) begin
        {window_word, window_bank} <= window_advanced;
        count <= count + 10'd1;
        if (count == 10'(LANES - 1)) begin
          state        <= PASS;
          count        <= '0;
          token_pass   <= 1'b1;
          reference_en <= ~sync;
        end
      end else if (state == PASS) begin
        if (last_token) begin
          state        <= run_final ? IDLE : WAIT;
          token_valid  <= 1'b0;
          token_pass   <= 1'b0;
          window_en    <= 1'b0;
          reference_en <= 1'b0;
        end else begin
          count <= count + 10'd1;
          {window_word, window_bank} <= window_advanced;
          {reference_word, reference_bank} <= ring_add(reference_word, reference_bank, 1);
          // the last token reads nothing, since the symbol after it may not be captured yet
          window_en <= count != 10'(SYMBOLS - 2);
        end
      end
    end
  end

  assign token_n    = count;
  assign token_sync = sync;
  assign token_odd  = odd;

  // drain order of the running pass, handed to the profile at its last token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bank        <= 1'b0;
      drain_first       <= 1'b0;
      drain_lag         <= '0;
      drain_count       <= '0;
      drain_segment_end <= 1'b0;
    end else if (last_token) begin
      drain_bank        <= bank;
      drain_first       <= first;
      drain_lag         <= run_lag[8:0];
      drain_count       <= run_final ? 7'(10'(LAGS) - run_lag) : 7'(LANES);
      drain_segment_end <= run_final;
    end
  end

  // first to last accumulate of a segment, inclusive
  logic [15:0] cycle_count;
  logic        counting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count    <= '0;
      counting       <= 1'b0;
      segment_cycles <= '0;
    end else begin
      if (state == FILL && count == 10'(LANES - 1)) begin
        cycle_count <= 16'd1;
        counting    <= 1'b1;
      end else if (counting && cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end

      if (segment_pop) begin
        counting       <= 1'b0;
        segment_cycles <= cycle_count;
      end
    end
  end

endmodule
