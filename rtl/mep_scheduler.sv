module mep_scheduler #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cap_seg_start,
  input  logic        cap_field_start,
  input  logic        cap_field_odd,
  input  logic [23:0] cap_symbol,
  input  logic [8:0]  cap_word,
  input  logic [2:0]  cap_bank,
  input  logic [31:0] stamp_seconds,
  input  logic [26:0] stamp_cycles,
  input  logic        stamp_time_valid,

  output logic        segment_valid,
  output logic [23:0] segment_symbol,
  output logic [8:0]  segment_word,
  output logic [2:0]  segment_ring_bank,
  output logic        segment_bank,
  output logic        segment_first,
  output logic        segment_sync,
  output logic        segment_odd,
  input  logic        segment_pop,

  input  logic        overrun,
  input  logic        overrun_bank,

  input  logic        drain_done,
  input  logic        drain_done_bank,
  input  logic        drain_done_segment_end,

  output logic        pursuit_owned,
  output logic        pursuit_bank,

  output logic        fld_ready,
  output logic [31:0] fld_seconds,
  output logic [26:0] fld_cycles,
  output logic        fld_time_valid,
  output logic        fld_overrun,
  output logic        fld_contiguous,
  input  logic        fld_release,

  output logic        overrun_event,
  output logic        dropped_field_event
);

  localparam int SYMBOLS         = 832;
  localparam int CYCLES          = 9660;
  localparam int FIELD_SEGMENTS  = 313;
  localparam int PASSES          = (512 + LANES - 1) / LANES;
  localparam int STEP            = (SYMBOLS * PASSES + CYCLES - 1) / CYCLES;
  localparam int QUEUE           = 4;

  // a successor whose field sync comes later than this many words has lost one
  localparam int SYNC_LOST_WORDS = 470 * SYMBOLS;

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    CLOSED,
    PURSUIT
  } bank_state_t;

  // field in capture
  logic       open_valid;
  logic       open_bank;
  logic       skipping;
  logic [8:0] segment_index;
  logic [1:0] phase;
  logic       fresh_tracks;
  logic [23:0] field_symbol;
  logic [23:0] field_words;
  logic        sync_lost;

  // per profile bank
  bank_state_t [1:0] bank_state;
  logic [1:0]        has_segment;
  logic [1:0][2:0]   outstanding;
  logic [1:0]        bank_overrun;
  logic [1:0]        bank_contiguous;
  logic [1:0][31:0]  bank_seconds;
  logic [1:0][26:0]  bank_cycles;
  logic [1:0]        bank_time_valid;

  // segment queue
  typedef struct packed {
    logic [23:0] symbol;
    logic [8:0]  word;
    logic [2:0]  ring_bank;
    logic        bank;
    logic        first;
    logic        sync;
    logic        odd;
  } entry_t;

  entry_t [QUEUE-1:0] queue;
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [2:0]         queue_count;

  // field and segment decisions
  logic       target_bank;
  logic       accept;
  logic       drop;
  logic [8:0] following_index;
  logic [1:0] following_phase;
  logic       data_due;
  logic       enqueue;
  logic       enqueue_bank;
  logic       queue_full;
  logic       queue_drop;
  logic       push;

  assign target_bank     = open_valid ? ~open_bank : 1'b0;
  assign accept          = cap_field_start && (bank_state[target_bank] == FREE);
  assign drop            = cap_field_start && !accept;
  assign following_index = (segment_index == 9'h1ff) ? segment_index : segment_index + 9'd1;
  assign following_phase = (phase == 2'(STEP - 1)) ? 2'd0 : phase + 2'd1;
  assign data_due        = cap_seg_start && !cap_field_start && open_valid && !skipping
                           && (following_phase == 2'd0)
                           && (following_index <= 9'(FIELD_SEGMENTS - STEP));
  assign enqueue         = accept || data_due;
  assign enqueue_bank    = accept ? target_bank : open_bank;
  assign queue_full      = queue_count == 3'(QUEUE);
  assign queue_drop      = enqueue && queue_full;
  assign push            = enqueue && !queue_full;

  // words since the open field's sync, counted whether or not they carry a sync
  assign field_words     = cap_symbol - field_symbol;
  assign sync_lost       = open_valid && (field_words > 24'(SYNC_LOST_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      open_bank     <= 1'b0;
      skipping      <= 1'b0;
      segment_index <= '0;
      phase         <= '0;
      fresh_tracks  <= 1'b0;
      field_symbol  <= '0;
    end else if (accept) begin
      open_valid    <= 1'b1;
      open_bank     <= target_bank;
      skipping      <= 1'b0;
      segment_index <= '0;
      phase         <= '0;
      fresh_tracks  <= 1'b0;
      field_symbol  <= cap_symbol;
    end else if (drop) begin
      skipping      <= 1'b1;
      fresh_tracks  <= 1'b1;
    end else begin
      if (cap_seg_start) begin
        segment_index <= following_index;
        phase         <= following_phase;
      end
      if (sync_lost) begin
        fresh_tracks <= 1'b1;
      end
    end
  end

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (segment_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push && !segment_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (!push && segment_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail].symbol    <= cap_symbol;
      queue[queue_tail].word      <= cap_word;
      queue[queue_tail].ring_bank <= cap_bank;
      queue[queue_tail].bank      <= enqueue_bank;
      queue[queue_tail].first     <= accept || !has_segment[enqueue_bank];
      queue[queue_tail].sync      <= accept;
      queue[queue_tail].odd       <= cap_field_odd;
    end
  end

  assign segment_valid     = queue_count != '0;
  assign segment_symbol    = queue[queue_head].symbol;
  assign segment_word      = queue[queue_head].word;
  assign segment_ring_bank = queue[queue_head].ring_bank;
  assign segment_bank      = queue[queue_head].bank;
  assign segment_first     = queue[queue_head].first;
  assign segment_sync      = queue[queue_head].sync;
  assign segment_odd       = queue[queue_head].odd;

  // bank ownership
  logic [1:0] handover;
  logic [1:0] retire;
  logic [1:0] finished;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      finished[b] = drain_done && drain_done_segment_end && (drain_done_bank == 1'(b));
      handover[b] = (bank_state[b] == CLOSED) && (outstanding[b] == '0) && has_segment[b];
      retire[b]   = (bank_state[b] == CLOSED) && (outstanding[b] == '0) && !has_segment[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state      <= {FREE, FREE};
      has_segment     <= '0;
      outstanding     <= '0;
      bank_overrun    <= '0;
      bank_contiguous <= '0;
      bank_seconds    <= '0;
      bank_cycles     <= '0;
      bank_time_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept && target_bank == 1'(b)) begin
          bank_state[b]      <= OPEN;
          bank_overrun[b]    <= 1'b0;
          bank_contiguous[b] <= ~(fresh_tracks || sync_lost);
          bank_seconds[b]    <= stamp_seconds;
          bank_cycles[b]     <= stamp_cycles;
          bank_time_valid[b] <= stamp_time_valid;
        end else if (accept && open_valid && open_bank == 1'(b)) begin
          bank_state[b] <= CLOSED;
        end else if (handover[b]) begin
          bank_state[b] <= PURSUIT;
        end else if (retire[b]) begin
          bank_state[b] <= FREE;
        end else if (fld_release && bank_state[b] == PURSUIT) begin
          bank_state[b] <= FREE;
        end

        if (accept && target_bank == 1'(b)) begin
          has_segment[b] <= push;
        end else if (push && enqueue_bank == 1'(b)) begin
          has_segment[b] <= 1'b1;
        end

        if (push && enqueue_bank == 1'(b) && !finished[b]) begin
          outstanding[b] <= outstanding[b] + 3'd1;
        end else if (!(push && enqueue_bank == 1'(b)) && finished[b]) begin
          outstanding[b] <= outstanding[b] - 3'd1;
        end

        if ((overrun && overrun_bank == 1'(b)) || (queue_drop && enqueue_bank == 1'(b))) begin
          bank_overrun[b] <= 1'b1;
        end

        // a field without a pursuit leaves its successor no tracks to pair with
        if (retire[b ^ 1]) begin
          bank_contiguous[b] <= 1'b0;
        end
      end
    end
  end

  // handover to the pursuit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pursuit_owned  <= 1'b0;
      pursuit_bank   <= 1'b0;
      fld_ready      <= 1'b0;
      fld_seconds    <= '0;
      fld_cycles     <= '0;
      fld_time_valid <= 1'b0;
      fld_overrun    <= 1'b0;
      fld_contiguous <= 1'b0;
    end else begin
      fld_ready <= |handover;
      if (|handover) begin
        pursuit_owned  <= 1'b1;
        pursuit_bank   <= handover[1];
        fld_seconds    <= handover[1] ? bank_seconds[1] : bank_seconds[0];
        fld_cycles     <= handover[1] ? bank_cycles[1] : bank_cycles[0];
        fld_time_valid <= handover[1] ? bank_time_valid[1] : bank_time_valid[0];
        fld_overrun    <= handover[1] ? bank_overrun[1] : bank_overrun[0];
        fld_contiguous <= handover[1] ? bank_contiguous[1] : bank_contiguous[0];
      end else if (fld_release) begin
        pursuit_owned <= 1'b0;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event       <= 1'b0;
      dropped_field_event <= 1'b0;
    end else begin
      overrun_event       <= overrun || queue_drop;
      dropped_field_event <= drop;
    end
  end

endmodule
