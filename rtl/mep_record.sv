module mep_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,

  input  logic        rc_valid,
  input  logic [7:0]  rc_track,
  input  logic [4:0]  rc_echo,
  input  logic [6:0]  rc_field,
  input  logic        rc_time_valid,
  input  logic        rc_overrun,
  input  logic        rc_paired,
  input  logic [31:0] rc_seconds,
  input  logic [26:0] rc_cycles,
  input  logic [13:0] rc_delay16,
  input  logic [15:0] rc_amplitude,
  input  logic [15:0] rc_doppler,
  input  logic [15:0] rc_phase,
  input  logic [30:0] rc_power,

  output logic        loc_valid,
  input  logic        loc_ready,
  output logic [31:0] loc_data,
  output logic        loc_first,
  output logic        loc_last,

  output logic        dropped_record_event
);

  localparam int DEPTH = 4;

  // cleared from a resynchronized reset, like the chain merge it feeds
  logic up;

  mep_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (up)
  );

  // record buffer
  logic [31:0] word0 [DEPTH];
  logic [31:0] word1 [DEPTH];
  logic [26:0] word2 [DEPTH];
  logic [31:0] word3 [DEPTH];
  logic [31:0] word4 [DEPTH];
  logic [30:0] word5 [DEPTH];

  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic [2:0]  beat;

  logic        advance;
  logic        load;
  logic        release_head;
  logic        accept;
  logic [31:0] next_data;

  assign advance      = ~loc_valid | loc_ready;
  assign load         = advance & (count != 3'd0);
  assign release_head = load & (beat == 3'd5);
  assign accept       = rc_valid & ((count != 3'(DEPTH)) | release_head);

  // entry write
  always_ff @(posedge clk) begin
    if (accept) begin
      word0[write_ptr] <= {slot, rc_track, rc_echo, rc_field, rc_time_valid, rc_overrun, rc_paired, 5'd0};
      word1[write_ptr] <= rc_seconds;
      word2[write_ptr] <= rc_cycles;
      word3[write_ptr] <= {{2{rc_delay16[13]}}, rc_delay16, rc_amplitude};
      word4[write_ptr] <= {rc_doppler, rc_phase};
      word5[write_ptr] <= rc_power;
    end
  end

  // beat select
  always_comb begin
    case (beat)
      3'd0:    next_data = word0[read_ptr];
      3'd1:    next_data = word1[read_ptr];
      3'd2:    next_data = {5'd0, word2[read_ptr]};
      3'd3:    next_data = word3[read_ptr];
      3'd4:    next_data = word4[read_ptr];
      default: next_data = {1'b0, word5[read_ptr]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      loc_data <= next_data;
    end
  end

  // pointers and output register
  always_ff @(posedge clk) begin
    if (!up) begin
      write_ptr            <= '0;
      read_ptr             <= '0;
      count                <= '0;
      beat                 <= '0;
      loc_valid            <= 1'b0;
      loc_first            <= 1'b0;
      loc_last             <= 1'b0;
      dropped_record_event <= 1'b0;
    end else begin
      dropped_record_event <= rc_valid & ~accept;

      if (accept) begin
        write_ptr <= write_ptr + 2'd1;
      end

      count <= count + 3'(accept) - 3'(release_head);

      if (load) begin
        loc_valid <= 1'b1;
        loc_first <= beat == 3'd0;
        loc_last  <= beat == 3'd5;
        if (release_head) begin
          beat     <= 3'd0;
          read_ptr <= read_ptr + 2'd1;
        end else begin
          beat <= beat + 3'd1;
        end
      end else if (advance) begin
        loc_valid <= 1'b0;
      end
    end
  end

endmodule
