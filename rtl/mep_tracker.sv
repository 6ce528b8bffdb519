module mep_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [13:0] track_gate,

  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [1:0]  pt_kind,
  input  logic [4:0]  pt_index,
  input  logic [13:0] pt_delay16,
  input  logic [31:0] pt_i,
  input  logic [31:0] pt_q,
  input  logic [63:0] pt_power,
  input  logic [5:0]  pt_count,
  input  logic [31:0] pt_seconds,
  input  logic [26:0] pt_cycles,
  input  logic        pt_time_valid,
  input  logic        pt_overrun,
  input  logic        pt_contiguous,

  output logic        hw_en,
  output logic [9:0]  hw_addr,
  output logic [63:0] hw_data,
  output logic [31:0] field_count,

  output logic        rc_valid,
  output logic [7:0]  rc_track,
  output logic [4:0]  rc_echo,
  output logic [6:0]  rc_field,
  output logic        rc_time_valid,
  output logic        rc_overrun,
  output logic        rc_paired,
  output logic [31:0] rc_seconds,
  output logic [26:0] rc_cycles,
  output logic [13:0] rc_delay16,
  output logic [15:0] rc_amplitude,
  output logic [15:0] rc_doppler,
  output logic [15:0] rc_phase,
  output logic [30:0] rc_power
);

  localparam logic [1:0] KindStart = 2'd0;
  localparam logic [1:0] KindEcho  = 2'd1;
  localparam int         Tracks    = 32;

  typedef enum logic [2:0] {
    Wait,
    Measure,
    Commit,
    Fill,
    Close
  } state_t;

  state_t state;
  logic   in_field;
  logic   gclk;

  // clock gate, open while a field is in progress or an item waits
  mep_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_field | pt_valid | (state != Wait)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic take;
  logic take_start;
  logic take_echo;
  logic take_end;

  assign pt_ready   = state == Wait;
  assign take       = pt_valid && pt_ready;
  assign take_start = take && pt_kind == KindStart;
  assign take_echo  = take && pt_kind == KindEcho;
  assign take_end   = take && pt_kind != KindStart && pt_kind != KindEcho;

  // amplitude and phase
  logic        root_busy;
  logic [31:0] root;
  logic        phase_busy;
  logic [15:0] phase;
  logic [17:0] root_rounded;
  logic [15:0] amplitude;

  mep_isqrt u_isqrt (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (take_echo),
    .radicand (pt_power),
    .busy     (root_busy),
    .root     (root)
  );

  mep_cordic u_cordic (
    .clk   (gclk),
    .rst_n (rst_n),
    .start (take_echo),
    .x_in  (pt_i),
    .y_in  (pt_q),
    .busy  (phase_busy),
    .phase (phase)
  );

  assign root_rounded = 18'((33'(root) + 33'd16384) >> 15);
  assign amplitude    = root_rounded[17:16] != 2'b00 ? 16'hFFFF : root_rounded[15:0];

  // record power
  logic [32:0] power_rounded;

  assign power_rounded = 33'((65'(pt_power) + 65'd2147483648) >> 32);

  // track tables: this field's echoes and the previous field's
  logic [13:0] current_delay [Tracks];
  logic [15:0] current_phase [Tracks];
  logic [7:0]  current_track [Tracks];
  logic [13:0] previous_delay [Tracks];
  logic [15:0] previous_phase [Tracks];
  logic [7:0]  previous_track [Tracks];
  logic [31:0] claimed;
  logic [5:0]  previous_count;
  logic [5:0]  echo_count;
  logic [4:0]  fill_index;

  // echo under way
  logic [4:0]         echo_index;
  logic signed [13:0] echo_delay;
  logic [30:0]        echo_power;
  logic [7:0]         next_track;
  logic [6:0]         field_number;

  // pairing scan
  logic [5:0]         scan_index;
  logic               read_valid;
  logic [4:0]         read_index;
  logic signed [13:0] read_delay;
  logic               distance_valid;
  logic [4:0]         distance_index;
  logic [14:0]        distance;
  logic signed [14:0] difference;
  logic               best_found;
  logic [4:0]         best_index;
  logic [14:0]        best_distance;
  logic               scan_done;
  logic               paired;

  assign difference = 15'(echo_delay) - 15'(read_delay);
  assign scan_done  = scan_index == previous_count && !read_valid && !distance_valid;
  assign paired     = best_found && best_distance <= {1'b0, track_gate};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= Wait;
      in_field       <= 1'b0;
      field_count    <= 32'd0;
      field_number   <= 7'd0;
      next_track     <= 8'd0;
      previous_count <= 6'd0;
      echo_count     <= 6'd0;
      fill_index     <= 5'd0;
      claimed        <= 32'd0;
      echo_index     <= 5'd0;
      echo_delay     <= 14'sd0;
      echo_power     <= 31'd0;
      scan_index     <= 6'd0;
      read_valid     <= 1'b0;
      read_index     <= 5'd0;
      read_delay     <= 14'sd0;
      distance_valid <= 1'b0;
      distance_index <= 5'd0;
      distance       <= 15'd0;
      best_found     <= 1'b0;
      best_index     <= 5'd0;
      best_distance  <= 15'd0;
      hw_en          <= 1'b0;
      hw_addr        <= 10'd0;
      hw_data        <= 64'd0;
      rc_valid       <= 1'b0;
      rc_track       <= 8'd0;
      rc_echo        <= 5'd0;
      rc_field       <= 7'd0;
      rc_time_valid  <= 1'b0;
      rc_overrun     <= 1'b0;
      rc_paired      <= 1'b0;
      rc_seconds     <= 32'd0;
      rc_cycles      <= 27'd0;
      rc_delay16     <= 14'd0;
      rc_amplitude   <= 16'd0;
      rc_doppler     <= 16'd0;
      rc_phase       <= 16'd0;
      rc_power       <= 31'd0;
    end else begin
      hw_en    <= 1'b0;
      rc_valid <= 1'b0;

      case (state)
        Wait: begin
          if (take_start) begin
            in_field      <= 1'b1;
            field_count   <= field_count + 32'd1;
            claimed       <= 32'd0;
            rc_field      <= field_number;
            rc_seconds    <= pt_seconds;
            rc_cycles     <= pt_cycles;
            rc_time_valid <= pt_time_valid;
            rc_overrun    <= pt_overrun;
            if (!pt_contiguous) begin
              previous_count <= 6'd0;
            end
          end
          if (take_echo) begin
            state          <= Measure;
            echo_index     <= pt_index;
            echo_delay     <= pt_delay16;
            echo_power     <= power_rounded[32:31] != 2'b00 ? 31'h7FFF_FFFF : power_rounded[30:0];
            scan_index     <= 6'd0;
            read_valid     <= 1'b0;
            distance_valid <= 1'b0;
            best_found     <= 1'b0;
          end
          if (take_end) begin
            echo_count <= pt_count;
            fill_index <= pt_count[4:0];
            if (pt_count[5]) begin
              state <= Close;
            end else begin
              state <= Fill;
            end
          end
        end

        Measure: begin
          read_valid <= scan_index != previous_count;
          if (scan_index != previous_count) begin
            scan_index <= scan_index + 6'd1;
          end
          read_index     <= scan_index[4:0];
          read_delay     <= previous_delay[scan_index[4:0]];
          distance_valid <= read_valid && !claimed[read_index];
          distance_index <= read_index;
          distance       <= difference < 0 ? 15'(-difference) : 15'(difference);
          if (distance_valid && (!best_found || distance < best_distance)) begin
            best_found    <= 1'b1;
            best_index    <= distance_index;
            best_distance <= distance;
          end
          if (scan_done && !root_busy && !phase_busy) begin
            state <= Commit;
          end
        end

        Commit: begin
          state        <= Wait;
          rc_valid     <= 1'b1;
          rc_echo      <= echo_index;
          rc_paired    <= paired;
          rc_delay16   <= echo_delay;
          rc_amplitude <= amplitude;
          rc_phase     <= phase;
          rc_power     <= echo_power;
          hw_en        <= 1'b1;
          hw_addr      <= {field_number[4:0], echo_index};
          if (paired) begin
            claimed[best_index] <= 1'b1;
            rc_track            <= previous_track[best_index];
            rc_doppler          <= phase - previous_phase[best_index];
            hw_data             <= {4'd0, rc_time_valid, rc_overrun, 2'b11, previous_track[best_index], phase - previous_phase[best_index], 2'b00, echo_delay, amplitude};
          end else begin
            next_track <= next_track + 8'd1;
            rc_track   <= next_track;
            rc_doppler <= 16'd0;
            hw_data    <= {4'd0, rc_time_valid, rc_overrun, 2'b01, next_track, 16'd0, 2'b00, echo_delay, amplitude};
          end
        end

        // entries past the field's echo count are written invalid and zero
        Fill: begin
          hw_en      <= 1'b1;
          hw_addr    <= {field_number[4:0], fill_index};
          hw_data    <= 64'd0;
          fill_index <= fill_index + 5'd1;
          if (fill_index == 5'd31) begin
            state <= Close;
          end
        end

        default: begin
          state          <= Wait;
          in_field       <= 1'b0;
          field_count    <= field_count + 32'd1;
          field_number   <= field_number + 7'd1;
          previous_count <= echo_count;
        end
      endcase
    end
  end

  // table writes and the hand-over to the next field
  always_ff @(posedge gclk) begin
    if (state == Commit) begin
      current_delay[echo_index] <= echo_delay;
      current_phase[echo_index] <= phase;
      if (paired) begin
        current_track[echo_index] <= previous_track[best_index];
      end else begin
        current_track[echo_index] <= next_track;
      end
    end
    if (state == Close) begin
      previous_delay <= current_delay;
      previous_phase <= current_phase;
      previous_track <= current_track;
    end
  end

endmodule
