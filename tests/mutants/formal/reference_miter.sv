module reference_miter #(
  parameter int LANES = 57
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             window_en,
  input  logic [8:0]       window_word,
  input  logic [2:0]       window_bank,
  input  logic             reference_en,
  input  logic             mutant_reference_en,
  input  logic [8:0]       reference_word,
  input  logic [2:0]       reference_bank,
  input  logic             token_valid,
  input  logic             token_pass,
  input  logic [9:0]       token_n,
  input  logic             token_sync,
  input  logic             token_odd,
  input  logic [1:0]       write_valid,
  input  logic [1:0][8:0]  write_word,
  input  logic [1:0][2:0]  write_bank,
  input  logic [1:0][31:0] write_data
);

  logic [1:0]  original_write_done;
  logic [11:0] original_feed_i;
  logic [11:0] original_feed_q;
  logic [2:0]  original_reference_decision;
  logic        original_root_valid;
  logic        original_root_pass;
  logic        original_root_first;
  logic        original_root_last;
  logic        original_root_snap;
  logic        original_root_neg;
  logic [3:0]  original_root_shift;
  logic        original_root_add;
  logic        original_root_sub;

  logic [1:0]  mutant_write_done;
  logic [11:0] mutant_feed_i;
  logic [11:0] mutant_feed_q;
  logic [2:0]  mutant_reference_decision;
  logic        mutant_root_valid;
  logic        mutant_root_pass;
  logic        mutant_root_first;
  logic        mutant_root_last;
  logic        mutant_root_snap;
  logic        mutant_root_neg;
  logic [3:0]  mutant_root_shift;
  logic        mutant_root_add;
  logic        mutant_root_sub;

  mep_ring u_original_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .window_en          (window_en),
    .window_word        (window_word),
    .window_bank        (window_bank),
    .reference_en       (reference_en),
    .reference_word     (reference_word),
    .reference_bank     (reference_bank),
    .write_valid        (write_valid),
    .write_word         (write_word),
    .write_bank         (write_bank),
    .write_data         (write_data),
    .write_done         (original_write_done),
    .feed_i             (original_feed_i),
    .feed_q             (original_feed_q),
    .reference_decision (original_reference_decision)
  );

  mep_refgen #(
    .LANES (LANES)
  ) u_original_refgen (
    .clk                (clk),
    .rst_n              (rst_n),
    .token_valid        (token_valid),
    .token_pass         (token_pass),
    .token_n            (token_n),
    .token_sync         (token_sync),
    .token_odd          (token_odd),
    .reference_decision (original_reference_decision),
    .root_valid         (original_root_valid),
    .root_pass          (original_root_pass),
    .root_first         (original_root_first),
    .root_last          (original_root_last),
    .root_snap          (original_root_snap),
    .root_neg           (original_root_neg),
    .root_shift         (original_root_shift),
    .root_add           (original_root_add),
    .root_sub           (original_root_sub)
  );

  mep_ring u_mutant_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .window_en          (window_en),
    .window_word        (window_word),
    .window_bank        (window_bank),
    .reference_en       (mutant_reference_en),
    .reference_word     (reference_word),
    .reference_bank     (reference_bank),
    .write_valid        (write_valid),
    .write_word         (write_word),
    .write_bank         (write_bank),
    .write_data         (write_data),
    .write_done         (mutant_write_done),
    .feed_i             (mutant_feed_i),
    .feed_q             (mutant_feed_q),
    .reference_decision (mutant_reference_decision)
  );

  mep_refgen #(
    .LANES (LANES)
  ) u_mutant_refgen (
    .clk                (clk),
    .rst_n              (rst_n),
    .token_valid        (token_valid),
    .token_pass         (token_pass),
    .token_n            (token_n),
    .token_sync         (token_sync),
    .token_odd          (token_odd),
    .reference_decision (mutant_reference_decision),
    .root_valid         (mutant_root_valid),
    .root_pass          (mutant_root_pass),
    .root_first         (mutant_root_first),
    .root_last          (mutant_root_last),
    .root_snap          (mutant_root_snap),
    .root_neg           (mutant_root_neg),
    .root_shift         (mutant_root_shift),
    .root_add           (mutant_root_add),
    .root_sub           (mutant_root_sub)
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
    assume (!scan_en);
    // the sequencer proof allows no other difference
    assume (mutant_reference_en == reference_en || (!token_valid && !window_en));
  end

  // every output that the lanes and the capture read
  always_comb begin
    if (started) begin
      assert (mutant_write_done == original_write_done);
      assert (mutant_feed_i == original_feed_i);
      assert (mutant_feed_q == original_feed_q);
      assert (mutant_root_valid == original_root_valid);
      assert (mutant_root_pass == original_root_pass);
      assert (mutant_root_first == original_root_first);
      assert (mutant_root_last == original_root_last);
      assert (mutant_root_snap == original_root_snap);
      assert (mutant_root_neg == original_root_neg);
      assert (mutant_root_shift == original_root_shift);
      assert (mutant_root_add == original_root_add);
      assert (mutant_root_sub == original_root_sub);
    end
  end

endmodule
