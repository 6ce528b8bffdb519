module sequencer_miter #(
  parameter int LANES = 57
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
  input  logic [23:0] written_count,
  input  logic [23:0] captured_count
);

  logic        original_segment_pop;
  logic        original_window_en;
  logic [8:0]  original_window_word;
  logic [2:0]  original_window_bank;
  logic        original_reference_en;
  logic [8:0]  original_reference_word;
  logic [2:0]  original_reference_bank;
  logic        original_token_valid;
  logic        original_token_pass;
  logic [9:0]  original_token_n;
  logic        original_token_sync;
  logic        original_token_odd;
  logic        original_overrun;
  logic        original_overrun_bank;
  logic        original_drain_bank;
  logic        original_drain_first;
  logic [8:0]  original_drain_lag;
  logic [6:0]  original_drain_count;
  logic        original_drain_segment_end;
  logic [15:0] original_segment_cycles;

  logic        mutant_segment_pop;
  logic        mutant_window_en;
  logic [8:0]  mutant_window_word;
  logic [2:0]  mutant_window_bank;
  logic        mutant_reference_en;
  logic [8:0]  mutant_reference_word;
  logic [2:0]  mutant_reference_bank;
  logic        mutant_token_valid;
  logic        mutant_token_pass;
  logic [9:0]  mutant_token_n;
  logic        mutant_token_sync;
  logic        mutant_token_odd;
  logic        mutant_overrun;
  logic        mutant_overrun_bank;
  logic        mutant_drain_bank;
  logic        mutant_drain_first;
  logic [8:0]  mutant_drain_lag;
  logic [6:0]  mutant_drain_count;
  logic        mutant_drain_segment_end;
  logic [15:0] mutant_segment_cycles;

  // elaborated apart with the lane count, so it takes no parameter here
  mep_corr_sequencer_original u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .segment_valid     (segment_valid),
    .segment_symbol    (segment_symbol),
    .segment_word      (segment_word),
    .segment_ring_bank (segment_ring_bank),
    .segment_bank      (segment_bank),
    .segment_first     (segment_first),
    .segment_sync      (segment_sync),
    .segment_odd       (segment_odd),
    .written_count     (written_count),
    .captured_count    (captured_count),
    .segment_pop       (original_segment_pop),
    .window_en         (original_window_en),
    .window_word       (original_window_word),
    .window_bank       (original_window_bank),
    .reference_en      (original_reference_en),
    .reference_word    (original_reference_word),
    .reference_bank    (original_reference_bank),
    .token_valid       (original_token_valid),
    .token_pass        (original_token_pass),
    .token_n           (original_token_n),
    .token_sync        (original_token_sync),
    .token_odd         (original_token_odd),
    .overrun           (original_overrun),
    .overrun_bank      (original_overrun_bank),
    .drain_bank        (original_drain_bank),
    .drain_first       (original_drain_first),
    .drain_lag         (original_drain_lag),
    .drain_count       (original_drain_count),
    .drain_segment_end (original_drain_segment_end),
    .segment_cycles    (original_segment_cycles)
  );

  mep_corr_sequencer #(
    .LANES (LANES)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .segment_valid     (segment_valid),
    .segment_symbol    (segment_symbol),
    .segment_word      (segment_word),
    .segment_ring_bank (segment_ring_bank),
    .segment_bank      (segment_bank),
    .segment_first     (segment_first),
    .segment_sync      (segment_sync),
    .segment_odd       (segment_odd),
    .written_count     (written_count),
    .captured_count    (captured_count),
    .segment_pop       (mutant_segment_pop),
    .window_en         (mutant_window_en),
    .window_word       (mutant_window_word),
    .window_bank       (mutant_window_bank),
    .reference_en      (mutant_reference_en),
    .reference_word    (mutant_reference_word),
    .reference_bank    (mutant_reference_bank),
    .token_valid       (mutant_token_valid),
    .token_pass        (mutant_token_pass),
    .token_n           (mutant_token_n),
    .token_sync        (mutant_token_sync),
    .token_odd         (mutant_token_odd),
    .overrun           (mutant_overrun),
    .overrun_bank      (mutant_overrun_bank),
    .drain_bank        (mutant_drain_bank),
    .drain_first       (mutant_drain_first),
    .drain_lag         (mutant_drain_lag),
    .drain_count       (mutant_drain_count),
    .drain_segment_end (mutant_drain_segment_end),
    .segment_cycles    (mutant_segment_cycles)
  );

  // a reset at the start, function mode throughout
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // reference_en against the token in each copy
  always_comb begin
    if (started) begin
      if (original_token_valid) begin
        assert (original_reference_en == (original_token_pass && !original_token_sync));
      end else begin
        assert (!original_reference_en && !original_window_en);
      end
      if (mutant_token_valid) begin
        assert (mutant_reference_en == (mutant_token_pass && !mutant_token_sync));
      end
    end
  end

endmodule
