module mep_correlator #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_ring_n,
  input  logic        rst_lanes_low_n,
  input  logic        rst_lanes_high_n,
  input  logic        rst_profile_n,
  input  logic        scan_en,

  input  logic        st_valid,
  input  logic [11:0] st_i,
  input  logic [11:0] st_q,
  input  logic [2:0]  st_decision,
  input  logic        st_seg_sync,
  input  logic        st_field_sync,
  input  logic        st_field_odd,

  input  logic [31:0] tb_seconds,
  input  logic [26:0] tb_cycles,
  input  logic        tb_time_valid,

  input  logic        pu_en,
  input  logic        pu_we,
  input  logic [8:0]  pu_addr,
  input  logic [63:0] pu_wdata,
  output logic [63:0] pu_rdata,
  output logic        pu_rvalid,

  output logic        fld_ready,
  output logic [31:0] fld_seconds,
  output logic [26:0] fld_cycles,
  output logic        fld_time_valid,
  output logic        fld_overrun,
  output logic        fld_contiguous,
  input  logic        fld_release,

  output logic        overrun_event,
  output logic        dropped_field_event,
  output logic [15:0] segment_cycles
);

  // capture
  logic [1:0]       write_valid;
  logic [1:0][8:0]  write_word;
  logic [1:0][2:0]  write_bank;
  logic [1:0][31:0] write_data;
  logic [1:0]       write_done;
  logic [23:0]      written_count;
  logic [23:0]      captured_count;
  logic             cap_seg_start;
  logic             cap_field_start;
  logic             cap_field_odd;
  logic [23:0]      cap_symbol;
  logic [8:0]       cap_word;
  logic [2:0]       cap_bank;
  logic [31:0]      stamp_seconds;
  logic [26:0]      stamp_cycles;
  logic             stamp_time_valid;

  mep_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_ring_n),
    .st_valid         (st_valid),
    .st_i             (st_i),
    .st_q             (st_q),
    .st_decision      (st_decision),
    .st_seg_sync      (st_seg_sync),
    .st_field_sync    (st_field_sync),
    .st_field_odd     (st_field_odd),
    .tb_seconds       (tb_seconds),
    .tb_cycles        (tb_cycles),
    .tb_time_valid    (tb_time_valid),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_bank       (write_bank),
    .write_data       (write_data),
    .write_done       (write_done),
    .written_count    (written_count),
    .captured_count   (captured_count),
    .cap_seg_start    (cap_seg_start),
    .cap_field_start  (cap_field_start),
    .cap_field_odd    (cap_field_odd),
    .cap_symbol       (cap_symbol),
    .cap_word         (cap_word),
    .cap_bank         (cap_bank),
    .stamp_seconds    (stamp_seconds),
    .stamp_cycles     (stamp_cycles),
    .stamp_time_valid (stamp_time_valid)
  );

  // scheduler
  logic        segment_valid;
  logic [23:0] segment_symbol;
  logic [8:0]  segment_word;
  logic [2:0]  segment_ring_bank;
  logic        segment_bank;
  logic        segment_first;
  logic        segment_sync;
  logic        segment_odd;
  logic        segment_pop;
  logic        overrun;
  logic        overrun_bank;
  logic        drain_done;
  logic        drain_done_bank;
  logic        drain_done_segment_end;
  logic        pursuit_owned;
  logic        pursuit_bank;

  mep_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_ring_n),
    .cap_seg_start          (cap_seg_start),
    .cap_field_start        (cap_field_start),
    .cap_field_odd          (cap_field_odd),
    .cap_symbol             (cap_symbol),
    .cap_word               (cap_word),
    .cap_bank               (cap_bank),
    .stamp_seconds          (stamp_seconds),
    .stamp_cycles           (stamp_cycles),
    .stamp_time_valid       (stamp_time_valid),
    .segment_valid          (segment_valid),
    .segment_symbol         (segment_symbol),
    .segment_word           (segment_word),
    .segment_ring_bank      (segment_ring_bank),
    .segment_bank           (segment_bank),
    .segment_first          (segment_first),
    .segment_sync           (segment_sync),
    .segment_odd            (segment_odd),
    .segment_pop            (segment_pop),
    .overrun                (overrun),
    .overrun_bank           (overrun_bank),
    .drain_done             (drain_done),
    .drain_done_bank        (drain_done_bank),
    .drain_done_segment_end (drain_done_segment_end),
    .pursuit_owned          (pursuit_owned),
    .pursuit_bank           (pursuit_bank),
    .fld_ready              (fld_ready),
    .fld_seconds            (fld_seconds),
    .fld_cycles             (fld_cycles),
    .fld_time_valid         (fld_time_valid),
    .fld_overrun            (fld_overrun),
    .fld_contiguous         (fld_contiguous),
    .fld_release            (fld_release),
    .overrun_event          (overrun_event),
    .dropped_field_event    (dropped_field_event)
  );

  // pass sequencer
  logic       window_en;
  logic [8:0] window_word;
  logic [2:0] window_bank;
  logic       reference_en;
  logic [8:0] reference_word;
  logic [2:0] reference_bank;
  logic       token_valid;
  logic       token_pass;
  logic [9:0] token_n;
  logic       token_sync;
  logic       token_odd;
  logic       drain_bank;
  logic       drain_first;
  logic [8:0] drain_lag;
  logic [6:0] drain_count;
  logic       drain_segment_end;

  mep_corr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_ring_n),
    .segment_valid     (segment_valid),
    .segment_symbol    (segment_symbol),
    .segment_word      (segment_word),
    .segment_ring_bank (segment_ring_bank),
    .segment_bank      (segment_bank),
    .segment_first     (segment_first),
    .segment_sync      (segment_sync),
    .segment_odd       (segment_odd),
    .segment_pop       (segment_pop),
    .written_count     (written_count),
    .captured_count    (captured_count),
    .window_en         (window_en),
    .window_word       (window_word),
    .window_bank       (window_bank),
    .reference_en      (reference_en),
    .reference_word    (reference_word),
    .reference_bank    (reference_bank),
    .token_valid       (token_valid),
    .token_pass        (token_pass),
    .token_n           (token_n),
    .token_sync        (token_sync),
    .token_odd         (token_odd),
    .overrun           (overrun),
    .overrun_bank      (overrun_bank),
    .drain_bank        (drain_bank),
    .drain_first       (drain_first),
    .drain_lag         (drain_lag),
    .drain_count       (drain_count),
    .drain_segment_end (drain_segment_end),
    .segment_cycles    (segment_cycles)
  );

  // ring
  logic [11:0] feed_i;
  logic [11:0] feed_q;
  logic [2:0]  reference_decision;

  mep_ring u_ring (
    .clk                (clk),
    .rst_n              (rst_ring_n),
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
    .write_done         (write_done),
    .feed_i             (feed_i),
    .feed_q             (feed_q),
    .reference_decision (reference_decision)
  );

  // reference
  logic       root_valid;
  logic       root_pass;
  logic       root_first;
  logic       root_last;
  logic       root_snap;
  logic       root_neg;
  logic [3:0] root_shift;
  logic       root_add;
  logic       root_sub;

  mep_refgen #(
    .LANES (LANES)
  ) u_refgen (
    .clk                (clk),
    .rst_n              (rst_ring_n),
    .token_valid        (token_valid),
    .token_pass         (token_pass),
    .token_n            (token_n),
    .token_sync         (token_sync),
    .token_odd          (token_odd),
    .reference_decision (reference_decision),
    .root_valid         (root_valid),
    .root_pass          (root_pass),
    .root_first         (root_first),
    .root_last          (root_last),
    .root_snap          (root_snap),
    .root_neg           (root_neg),
    .root_shift         (root_shift),
    .root_add           (root_add),
    .root_sub           (root_sub)
  );

  // lanes
  logic        hold_shift;
  logic        take;
  logic [24:0] hold_i;
  logic [24:0] hold_q;

  mep_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (clk),
    .rst_low_n  (rst_lanes_low_n),
    .rst_high_n (rst_lanes_high_n),
    .scan_en    (scan_en),
    .feed_i     (feed_i),
    .feed_q     (feed_q),
    .root_valid (root_valid),
    .root_pass  (root_pass),
    .root_first (root_first),
    .root_last  (root_last),
    .root_snap  (root_snap),
    .root_neg   (root_neg),
    .root_shift (root_shift),
    .root_add   (root_add),
    .root_sub   (root_sub),
    .hold_shift (hold_shift),
    .take       (take),
    .hold_i     (hold_i),
    .hold_q     (hold_q)
  );

  // profile
  mep_profile u_profile (
    .clk                    (clk),
    .rst_n                  (rst_profile_n),
    .scan_en                (scan_en),
    .take                   (take),
    .hold_i                 (hold_i),
    .hold_q                 (hold_q),
    .hold_shift             (hold_shift),
    .drain_bank             (drain_bank),
    .drain_first            (drain_first),
    .drain_lag              (drain_lag),
    .drain_count            (drain_count),
    .drain_segment_end      (drain_segment_end),
    .drain_done             (drain_done),
    .drain_done_bank        (drain_done_bank),
    .drain_done_segment_end (drain_done_segment_end),
    .pursuit_owned          (pursuit_owned),
    .pursuit_bank           (pursuit_bank),
    .pu_en                  (pu_en),
    .pu_we                  (pu_we),
    .pu_addr                (pu_addr),
    .pu_wdata               (pu_wdata),
    .pu_rdata               (pu_rdata),
    .pu_rvalid              (pu_rvalid)
  );

endmodule
