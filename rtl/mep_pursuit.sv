module mep_pursuit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [8:0]  lag_lo,
  input  logic [8:0]  lag_hi,
  input  logic [63:0] threshold,

  input  logic        fld_ready,
  input  logic [31:0] fld_seconds,
  input  logic [26:0] fld_cycles,
  input  logic        fld_time_valid,
  input  logic        fld_overrun,
  input  logic        fld_contiguous,
  output logic        fld_release,

  output logic        pu_en,
  output logic        pu_we,
  output logic [8:0]  pu_addr,
  output logic [63:0] pu_wdata,
  input  logic [63:0] pu_rdata,
  input  logic        pu_rvalid,

  output logic        pt_valid,
  input  logic        pt_ready,
  output logic [1:0]  pt_kind,
  output logic [4:0]  pt_index,
  output logic [13:0] pt_delay16,
  output logic [31:0] pt_i,
  output logic [31:0] pt_q,
  output logic [63:0] pt_power,
  output logic [5:0]  pt_count,
  output logic [31:0] pt_seconds,
  output logic [26:0] pt_cycles,
  output logic        pt_time_valid,
  output logic        pt_overrun,
  output logic        pt_contiguous
);

  localparam logic [1:0] KindStart = 2'd0;
  localparam logic [1:0] KindEcho  = 2'd1;
  localparam logic [1:0] KindEnd   = 2'd2;

  typedef enum logic [3:0] {
    Idle,
    Start,
    SearchSetup,
    Search,
    Check,
    Neighbours,
    Estimate,
    Emit,
    Subtract,
    Next,
    Release,
    Finish,
    Drain
  } state_t;

  state_t state;
  logic   start_pending;
  logic   gclk;

  // clock gate, open from the field hand-over to the end item
  mep_clock_gate u_gate (
    .clk         (clk),
    .enable      (fld_ready | start_pending | (state != Idle)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // field settings
  logic [8:0]  window_lo;
  logic [8:0]  window_hi;
  logic [63:0] threshold_field;
  logic [5:0]  echo;

  // read requests
  logic        issuing;
  logic [8:0]  issue_addr;
  logic [1:0]  neighbour_count;
  logic        output_free;

  assign output_free = !pt_valid || pt_ready;

  // read returns and product pipeline
  logic               read_valid;
  logic [8:0]         read_tag;
  logic               read_last;
  logic signed [31:0] read_i;
  logic signed [31:0] read_q;
  logic [8:0]         return_tag;
  logic               residue_load;
  logic               residue_counted;
  logic signed [31:0] residue_i;
  logic signed [31:0] residue_q;

  logic               subtracting;
  logic               estimating;
  logic               scaling;
  logic [6:0]         step;
  logic signed [15:0] coef;
  logic signed [31:0] peak_i;
  logic signed [31:0] peak_q;
  logic               multiply_valid;
  logic [2:0]         stage_valid;
  logic [8:0]         stage1_tag;
  logic [8:0]         stage2_tag;
  logic               stage1_last;
  logic               stage2_last;
  logic signed [63:0] product_i;
  logic signed [63:0] product_q;

  logic [63:0]        power;
  logic [8:0]         power_tag;
  logic               power_last;
  logic signed [33:0] kernel_i;
  logic signed [33:0] kernel_q;

  // the estimate scales the peak on odd steps and squares residues on even
  // ones, and stops after step 72 so that none of its products reaches the
  // subtraction, where only the scaled taps are issued
  assign subtracting    = state == Subtract;
  assign estimating     = state == Estimate;
  assign multiply_valid = subtracting ? scaling : (read_valid || (estimating && step <= 7'd72));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      stage_valid <= 3'd0;
    end else begin
      read_valid  <= pu_rvalid;
      stage_valid <= {stage_valid[1:0], multiply_valid};
    end
  end

  // the estimate keeps its residues in the read registers, which are idle
  // then, so that the multipliers keep a two-way input select
  always_ff @(posedge gclk) begin
    if (pu_rvalid) begin
      read_i    <= pu_rdata[31:0];
      read_q    <= pu_rdata[63:32];
      read_tag  <= return_tag;
      read_last <= return_tag == window_hi;
    end else if (residue_load) begin
      read_i <= residue_counted ? residue_i : 32'sd0;
      read_q <= residue_counted ? residue_q : 32'sd0;
    end
    stage1_tag  <= read_tag;
    stage1_last <= read_last;
    stage2_tag  <= stage1_tag;
    stage2_last <= stage1_last;
  end

  mep_pursuit_multiplier u_multiplier_i (
    .clk     (gclk),
    .square  (!scaling),
    .value   (scaling ? peak_i : read_i),
    .coef    (coef),
    .product (product_i)
  );

  mep_pursuit_multiplier u_multiplier_q (
    .clk     (gclk),
    .square  (!scaling),
    .value   (scaling ? peak_q : read_q),
    .coef    (coef),
    .product (product_q)
  );

  // power for the search, rounded kernel term for the subtraction
  always_ff @(posedge gclk) begin
    if (stage_valid[1]) begin
      power      <= product_i + product_q;
      power_tag  <= stage2_tag;
      power_last <= stage2_last;
      kernel_i   <= 34'((product_i + 64'sd8192) >>> 14);
      kernel_q   <= 34'((product_q + 64'sd8192) >>> 14);
    end
  end

  // peak and delay
  logic               power_valid;
  logic [63:0]        best_power;
  logic [8:0]         best_lag;
  logic               best_empty;
  logic signed [4:0]  fraction;
  logic signed [13:0] delay16;

  assign power_valid = stage_valid[2];
  assign delay16     = 14'(($signed({5'd0, best_lag}) - 14'sd43) * 14'sd16 + 14'(fraction));

  // fraction estimate
  logic signed [31:0] below_i;
  logic signed [31:0] below_q;
  logic signed [31:0] above_i;
  logic signed [31:0] above_q;
  logic [64:0]        cost;
  logic [64:0]        best_cost;
  logic               cheaper;
  logic               deciding;

  // candidates 0, -1, +1, -2, ... +8 by index
  function automatic logic signed [4:0] candidate_fraction(input logic [4:0] index);
    logic [4:0] size;

    size = (index + 5'd1) >> 1;
    return index[0] ? -size : size;
  endfunction

  // candidate w is looked up on steps 4w and 4w + 2 and decided on step
  // 4w + 13, so window step[6:2] decides candidate step[6:2] - 3
  assign residue_load    = estimating && !step[0];
  assign residue_counted = step[1] ? best_lag != 9'd511 : best_lag != 9'd0;
  assign deciding        = estimating && step[1:0] == 2'd1 && step[6:2] >= 5'd3;

  // kernel subtraction
  logic signed [3:0]  tap;
  logic signed [9:0]  tap_lag;
  logic               tap_inside;
  logic signed [15:0] tap_coef;
  logic signed [4:0]  rom_fraction;
  logic signed [3:0]  rom_tap;
  logic signed [31:0] minuend_i;
  logic signed [31:0] minuend_q;

  // tap k is read on step 2 (k + 4), scaled two steps later and written
  // back when its word returns, so reads and writes take alternate cycles
  assign tap        = 4'(step[4:1]) - 4'sd4;
  assign tap_lag    = $signed({1'b0, best_lag}) + 10'(tap);
  assign tap_inside = tap_lag >= 0 && tap_lag <= 10'sd511;

  assign rom_fraction = estimating ? candidate_fraction(step[6:2]) : fraction;
  assign rom_tap      = estimating ? (step[1] ? 4'sd1 : -4'sd1) : tap;

  mep_kernel_rom u_kernel (
    .frac (rom_fraction),
    .tap  (rom_tap),
    .coef (tap_coef)
  );

  function automatic logic signed [31:0] saturate32(input logic signed [34:0] value);
    if (value > 35'sd2147483647) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -35'sd2147483648) begin
      return 32'sh8000_0000;
    end else begin
      return 32'(value);
    end
  endfunction

  // residue left by the kernel, of a bank word or of a neighbour
  assign minuend_i = !estimating ? read_i : step[1] ? above_i : below_i;
  assign minuend_q = !estimating ? read_q : step[1] ? above_q : below_q;
  assign residue_i = saturate32(35'(minuend_i) - 35'(kernel_i));
  assign residue_q = saturate32(35'(minuend_q) - 35'(kernel_q));

  // control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= Idle;
      start_pending   <= 1'b0;
      window_lo       <= 9'd0;
      window_hi       <= 9'd0;
      threshold_field <= 64'd0;
      echo            <= 6'd0;
      issuing         <= 1'b0;
      issue_addr      <= 9'd0;
      neighbour_count <= 2'd0;
      return_tag      <= 9'd0;
      best_power      <= 64'd0;
      best_lag        <= 9'd0;
      best_empty      <= 1'b1;
      peak_i          <= 32'sd0;
      peak_q          <= 32'sd0;
      fraction        <= 5'sd0;
      step            <= 7'd0;
      coef            <= 16'sd0;
      scaling         <= 1'b0;
      fld_release     <= 1'b0;
      pu_en           <= 1'b0;
      pu_we           <= 1'b0;
      pu_addr         <= 9'd0;
      pt_valid        <= 1'b0;
      pt_kind         <= KindStart;
      pt_index        <= 5'd0;
      pt_delay16      <= 14'd0;
      pt_i            <= 32'd0;
      pt_q            <= 32'd0;
      pt_power        <= 64'd0;
      pt_count        <= 6'd0;
      pt_seconds      <= 32'd0;
      pt_cycles       <= 27'd0;
      pt_time_valid   <= 1'b0;
      pt_overrun      <= 1'b0;
      pt_contiguous   <= 1'b0;
    end else begin
      pu_en        <= 1'b0;
      pu_we        <= 1'b0;
      fld_release  <= 1'b0;
      scaling      <= 1'b0;

      if (pt_valid && pt_ready) begin
        pt_valid <= 1'b0;
      end

      if (state != Idle) begin
        start_pending <= start_pending | fld_ready;
      end

      // settings are taken at the hand-over, also when it waits for the end
      // item, so that a register write never reaches a running field
      if (fld_ready) begin
        window_lo       <= lag_lo;
        window_hi       <= lag_hi;
        threshold_field <= threshold;
      end

      if (pu_rvalid) begin
        return_tag <= return_tag + 9'd1;
      end

      case (state)
        Idle: begin
          if (fld_ready || start_pending) begin
            state         <= Start;
            start_pending <= 1'b0;
          end
        end

        Start: begin
          if (output_free) begin
            pt_valid      <= 1'b1;
            pt_kind       <= KindStart;
            pt_seconds    <= fld_seconds;
            pt_cycles     <= fld_cycles;
            pt_time_valid <= fld_time_valid;
            pt_overrun    <= fld_overrun;
            pt_contiguous <= fld_contiguous;
            echo          <= 6'd0;
            if (window_lo > window_hi) begin
              state <= Release;
            end else begin
              state <= SearchSetup;
            end
          end
        end

        SearchSetup: begin
          state      <= Search;
          issuing    <= 1'b1;
          issue_addr <= window_lo;
          return_tag <= window_lo;
          best_empty <= 1'b1;
        end

        // peak search
        Search: begin
          if (issuing) begin
            pu_en      <= 1'b1;
            pu_addr    <= issue_addr;
            issue_addr <= issue_addr + 9'd1;
            issuing    <= issue_addr != window_hi;
          end
          if (power_valid && (best_empty || power > best_power)) begin
            best_power <= power;
            best_lag   <= power_tag;
            best_empty <= 1'b0;
          end
          if (power_valid && power_last) begin
            state <= Check;
          end
        end

        Check: begin
          if (best_power < threshold_field) begin
            state <= Release;
          end else begin
            state           <= Neighbours;
            neighbour_count <= 2'd0;
            return_tag      <= 9'd0;
          end
        end

        // neighbour reads, clamped at the bank's ends, where the estimate
        // leaves the clamped word out
        Neighbours: begin
          if (neighbour_count != 2'd3) begin
            pu_en           <= 1'b1;
            neighbour_count <= neighbour_count + 2'd1;
          end
          if (neighbour_count == 2'd0) begin
            pu_addr <= best_lag == 9'd0 ? 9'd0 : best_lag - 9'd1;
          end else if (neighbour_count == 2'd1) begin
            pu_addr <= best_lag;
          end else begin
            pu_addr <= best_lag == 9'd511 ? 9'd511 : best_lag + 9'd1;
          end
          if (read_valid && read_tag == 9'd1) begin
            peak_i <= read_i;
            peak_q <= read_q;
          end
          if (read_valid && read_tag == 9'd2) begin
            state <= Estimate;
            step  <= 7'd0;
          end
        end

        // one candidate every four steps, ties kept by the earlier one
        Estimate: begin
          step    <= step + 7'd1;
          coef    <= tap_coef;
          scaling <= !step[0];
          if (deciding && cheaper) begin
            fraction <= candidate_fraction(step[6:2] - 5'd3);
          end
          if (step == 7'd77) begin
            state <= Emit;
          end
        end

        Emit: begin
          if (output_free) begin
            pt_valid   <= 1'b1;
            pt_kind    <= KindEcho;
            pt_index   <= echo[4:0];
            pt_delay16 <= delay16;
            pt_i       <= peak_i;
            pt_q       <= peak_q;
            pt_power   <= best_power;
            state      <= Subtract;
            step       <= 7'd0;
            return_tag <= best_lag < 9'd4 ? 9'd0 : best_lag - 9'd4;
          end
        end

        // kernel subtraction, one tap every two steps
        Subtract: begin
          step    <= step + 7'd1;
          coef    <= tap_coef;
          scaling <= step[0] && step <= 7'd17;
          if (!step[0] && step <= 7'd16 && tap_inside) begin
            pu_en   <= 1'b1;
            pu_addr <= tap_lag[8:0];
          end
          if (read_valid) begin
            pu_en   <= 1'b1;
            pu_we   <= 1'b1;
            pu_addr <= read_tag;
          end
          if (step == 7'd21) begin
            state <= Next;
          end
        end

        Next: begin
          echo <= echo + 6'd1;
          if (echo == 6'd31) begin
            state <= Release;
          end else begin
            state <= SearchSetup;
          end
        end

        Release: begin
          fld_release <= 1'b1;
          state       <= Finish;
        end

        Finish: begin
          if (output_free) begin
            pt_valid <= 1'b1;
            pt_kind  <= KindEnd;
            pt_count <= echo;
            state    <= Drain;
          end
        end

        default: begin
          if (!pt_valid || pt_ready) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  // wide arithmetic without reset
  always_ff @(posedge gclk) begin
    if (state == Neighbours && read_valid && read_tag == 9'd0) begin
      below_i <= read_i;
      below_q <= read_q;
    end
    if (state == Neighbours && read_valid && read_tag == 9'd2) begin
      above_i <= read_i;
      above_q <= read_q;
    end

    // cost of the candidate, its compare, then the update
    if (estimating && step[1:0] == 2'd1) begin
      cost <= 65'(power);
    end
    if (estimating && step[1:0] == 2'd3) begin
      cost <= cost + 65'(power);
    end
    if (estimating && step[1:0] == 2'd0) begin
      cheaper <= cost < best_cost;
    end

    // a cost is at most 2^64, so the first candidate always replaces the start value
    if (state == Neighbours) begin
      best_cost <= '1;
    end else if (deciding && cheaper) begin
      best_cost <= cost;
    end

    if (subtracting && read_valid) begin
      pu_wdata <= {residue_q, residue_i};
    end
  end

endmodule
