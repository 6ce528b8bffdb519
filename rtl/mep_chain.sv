module mep_chain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        chain_in_active,
  input  logic        chain_in_valid,
  input  logic [31:0] chain_in_data,
  input  logic        chain_in_first,
  input  logic        chain_in_last,
  output logic        chain_in_ready,

  output logic        chain_out_active,
  output logic        chain_out_valid,
  output logic [31:0] chain_out_data,
  output logic        chain_out_first,
  output logic        chain_out_last,
  input  logic        chain_out_ready,

  input  logic        loc_valid,
  output logic        loc_ready,
  input  logic [31:0] loc_data,
  input  logic        loc_first,
  input  logic        loc_last
);

  localparam logic [31:0] CLOSING_BEAT = 32'h8000_0000;

  // every register here is cleared synchronously from a resynchronized copy
  // of the core reset, so the neighbours see the outputs move only on clock
  // edges, at reset assertion too
  logic up;

  mep_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (up)
  );

  // input stage at the west edge
  logic        in_ready_q;
  logic        in_progress;
  logic        discard;
  logic        cut_pending;
  logic        a_valid;
  logic [33:0] a_beat;
  logic        a_skid_valid;
  logic [33:0] a_skid_beat;

  logic        in_progress_next;
  logic        discard_next;
  logic        cut_pending_next;
  logic        a_valid_next;
  logic [33:0] a_beat_next;
  logic        a_skid_valid_next;
  logic [33:0] a_skid_beat_next;
  logic        west_take;
  logic        need_close;
  logic        push_close;
  logic        push_west;
  logic        a_push;
  logic [33:0] a_push_beat;
  logic        a_pop;

  // merge stage
  logic        b_valid;
  logic [33:0] b_beat;
  logic        b_skid_valid;
  logic [33:0] b_skid_beat;
  logic        grant_west_q;
  logic        grant_local_q;
  logic        in_record;
  logic        owner_local;
  logic        last_local;

  logic        b_valid_next;
  logic [33:0] b_beat_next;
  logic        b_skid_valid_next;
  logic [33:0] b_skid_beat_next;
  logic        in_record_next;
  logic        owner_local_next;
  logic        last_local_next;
  logic        take_west;
  logic        take_local;
  logic        b_push;
  logic [33:0] b_push_beat;
  logic        b_pop;
  logic        west_waits;
  logic        local_waits;
  logic        choose_local;

  // output stage at the east edge
  logic        c_ready_q;
  logic        c_valid;
  logic [33:0] c_beat;
  logic        c_skid_valid;
  logic [33:0] c_skid_beat;

  logic        c_valid_next;
  logic [33:0] c_beat_next;
  logic        c_skid_valid_next;
  logic [33:0] c_skid_beat_next;
  logic        c_push;
  logic        c_pop;

  // west acceptance, cut closing and discard
  always_comb begin
    west_take   = chain_in_valid & in_ready_q;
    need_close  = cut_pending | (in_progress & ~chain_in_active);
    push_close  = need_close & ~a_skid_valid;
    push_west   = west_take & chain_in_active & ~need_close & (~discard | chain_in_first);
    a_push      = push_close | push_west;
    a_push_beat = push_close ? {1'b0, 1'b1, CLOSING_BEAT} : {chain_in_first, chain_in_last, chain_in_data};

    cut_pending_next = need_close & a_skid_valid;

    in_progress_next = in_progress;
    if (push_close) begin
      in_progress_next = 1'b0;
    end else if (push_west) begin
      in_progress_next = ~chain_in_last;
    end

    discard_next = discard;
    if (!chain_in_active || push_close) begin
      discard_next = 1'b1;
    end else if (push_west && chain_in_first) begin
      discard_next = 1'b0;
    end
  end

  // input skid buffer
  assign a_pop = a_valid & grant_west_q;

  always_comb begin
    a_valid_next      = a_valid;
    a_beat_next       = a_beat;
    a_skid_valid_next = a_skid_valid;
    a_skid_beat_next  = a_skid_beat;
    if (!a_valid || a_pop) begin
      if (a_skid_valid) begin
        a_valid_next      = 1'b1;
        a_beat_next       = a_skid_beat;
        a_skid_valid_next = 1'b0;
      end else begin
        a_valid_next = a_push;
        a_beat_next  = a_push_beat;
      end
    end else if (a_push) begin
      a_skid_valid_next = 1'b1;
      a_skid_beat_next  = a_push_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!up) begin
      in_ready_q   <= 1'b0;
      in_progress  <= 1'b0;
      discard      <= 1'b1;
      cut_pending  <= 1'b0;
      a_valid      <= 1'b0;
      a_skid_valid <= 1'b0;
    end else begin
      in_ready_q   <= ~a_skid_valid_next & ~cut_pending_next;
      in_progress  <= in_progress_next;
      discard      <= discard_next;
      cut_pending  <= cut_pending_next;
      a_valid      <= a_valid_next;
      a_skid_valid <= a_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    a_beat      <= a_beat_next;
    a_skid_beat <= a_skid_beat_next;
  end

  assign chain_in_ready = in_ready_q;

  // merge: whole records, alternating when both sides wait
  assign take_west   = a_valid & grant_west_q;
  assign take_local  = loc_valid & grant_local_q;
  assign b_push      = take_west | take_local;
  assign b_push_beat = take_local ? {loc_first, loc_last, loc_data} : a_beat;
  assign b_pop       = b_valid & c_ready_q;

  always_comb begin
    b_valid_next      = b_valid;
    b_beat_next       = b_beat;
    b_skid_valid_next = b_skid_valid;
    b_skid_beat_next  = b_skid_beat;
    if (!b_valid || b_pop) begin
      if (b_skid_valid) begin
        b_valid_next      = 1'b1;
        b_beat_next       = b_skid_beat;
        b_skid_valid_next = 1'b0;
      end else begin
        b_valid_next = b_push;
        b_beat_next  = b_push_beat;
      end
    end else if (b_push) begin
      b_skid_valid_next = 1'b1;
      b_skid_beat_next  = b_push_beat;
    end
  end

  // the grant for the next cycle is decided now, so both readies leave
  // registers, and an idle merge parks it on the west side to keep the
  // pass-through at three cycles
  always_comb begin
    in_record_next   = in_record;
    owner_local_next = owner_local;
    last_local_next  = last_local;
    if (b_push) begin
      in_record_next   = ~b_push_beat[32];
      owner_local_next = take_local;
      if (b_push_beat[32]) begin
        last_local_next = take_local;
      end
    end

    west_waits  = a_valid_next;
    local_waits = loc_valid & ~take_local;

    if (in_record_next) begin
      choose_local = owner_local_next;
    end else if (west_waits && local_waits) begin
      choose_local = ~last_local_next;
    end else begin
      choose_local = local_waits;
    end
  end

  always_ff @(posedge clk) begin
    if (!up) begin
      b_valid       <= 1'b0;
      b_skid_valid  <= 1'b0;
      grant_west_q  <= 1'b0;
      grant_local_q <= 1'b0;
      in_record     <= 1'b0;
      owner_local   <= 1'b0;
      last_local    <= 1'b0;
    end else begin
      b_valid       <= b_valid_next;
      b_skid_valid  <= b_skid_valid_next;
      grant_west_q  <= ~b_skid_valid_next & ~choose_local;
      grant_local_q <= ~b_skid_valid_next & choose_local;
      in_record     <= in_record_next;
      owner_local   <= owner_local_next;
      last_local    <= last_local_next;
    end
  end

  always_ff @(posedge clk) begin
    b_beat      <= b_beat_next;
    b_skid_beat <= b_skid_beat_next;
  end

  assign loc_ready = grant_local_q;

  // output skid buffer
  assign c_push = b_pop;
  assign c_pop  = c_valid & chain_out_ready;

  always_comb begin
    c_valid_next      = c_valid;
    c_beat_next       = c_beat;
    c_skid_valid_next = c_skid_valid;
    c_skid_beat_next  = c_skid_beat;
    if (!c_valid || c_pop) begin
      if (c_skid_valid) begin
        c_valid_next      = 1'b1;
        c_beat_next       = c_skid_beat;
        c_skid_valid_next = 1'b0;
      end else begin
        c_valid_next = c_push;
        c_beat_next  = b_beat;
      end
    end else if (c_push) begin
      c_skid_valid_next = 1'b1;
      c_skid_beat_next  = b_beat;
    end
  end

  // the port registers are cleared too, so no unknown reaches a neighbour
  always_ff @(posedge clk) begin
    if (!up) begin
      chain_out_active <= 1'b0;
      c_ready_q        <= 1'b0;
      c_valid          <= 1'b0;
      c_beat           <= '0;
      c_skid_valid     <= 1'b0;
    end else begin
      chain_out_active <= 1'b1;
      c_ready_q        <= ~c_skid_valid_next;
      c_valid          <= c_valid_next;
      c_beat           <= c_beat_next;
      c_skid_valid     <= c_skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    c_skid_beat <= c_skid_beat_next;
  end

  assign chain_out_valid = c_valid;
  assign chain_out_first = c_beat[33];
  assign chain_out_last  = c_beat[32];
  assign chain_out_data  = c_beat[31:0];

endmodule
