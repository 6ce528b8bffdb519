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
    Curvature,
    Numerator,
    Divide,
    Emit,
    TapRead,
    TapWait,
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

  logic               subtracting;
  logic               launch;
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

  assign subtracting    = state == TapWait;
  assign multiply_valid = subtracting ? launch : read_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      stage_valid <= 3'd0;
    end else begin
      read_valid  <= pu_rvalid;
      stage_valid <= {stage_valid[1:0], multiply_valid};
    end
  end

  always_ff @(posedge gclk) begin
    if (pu_rvalid) begin
      read_i    <= pu_rdata[31:0];
      read_q    <= pu_rdata[63:32];
      read_tag  <= return_tag;
      read_last <= return_tag == window_hi;
    end
    stage1_tag  <= read_tag;
    stage1_last <= read_last;
    stage2_tag  <= stage1_tag;
    stage2_last <= stage1_last;
  end

  mep_pursuit_multiplier u_multiplier_i (
    .clk     (gclk),
    .square  (!subtracting),
    .value   (subtracting ? peak_i : read_i),
    .coef    (coef),
    .product (product_i)
  );

  mep_pursuit_multiplier u_multiplier_q (
    .clk     (gclk),
    .square  (!subtracting),
    .value   (subtracting ? peak_q : read_q),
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

  // peak, interpolation and delay
  logic               power_valid;
  logic [63:0]        best_power;
  logic [8:0]         best_lag;
  logic               best_empty;
  logic [63:0]        power_minus;
  logic [63:0]        power_plus;
  logic signed [65:0] curvature;
  logic signed [64:0] slope;
  logic signed [68:0] numerator;
  logic               divide_start;
  logic               divide_busy;
  logic signed [4:0]  divide_quotient;
  logic signed [4:0]  fraction;
  logic               edge_lag;
  logic signed [13:0] delay16;

  assign power_valid = stage_valid[2];
  assign edge_lag    = best_lag == 9'd0 || best_lag == 9'd511;
  assign delay16     = 14'(($signed({5'd0, best_lag}) - 14'sd43) * 14'sd16 + 14'(fraction));

  mep_divider u_divider (
    .clk         (gclk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (curvature),
    .busy        (divide_busy),
    .quotient    (divide_quotient)
  );

  // kernel subtraction
  logic signed [3:0]  tap;
  logic signed [9:0]  tap_lag;
  logic               tap_inside;
  logic signed [15:0] tap_coef;
  logic               data_ready;
  logic               kernel_ready;
  logic signed [31:0] result_i;
  logic signed [31:0] result_q;

  assign tap_lag    = $signed({1'b0, best_lag}) + 10'(tap);
  assign tap_inside = tap_lag >= 0 && tap_lag <= 10'sd511;

  mep_kernel_rom u_kernel (
    .frac (fraction),
    .tap  (tap),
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

  assign result_i = saturate32(35'(read_i) - 35'(kernel_i));
  assign result_q = saturate32(35'(read_q) - 35'(kernel_q));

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
      power_minus     <= 64'd0;
      power_plus      <= 64'd0;
      peak_i          <= 32'sd0;
      peak_q          <= 32'sd0;
      fraction        <= 5'sd0;
      divide_start    <= 1'b0;
      tap             <= 4'sd0;
      coef            <= 16'sd0;
      launch          <= 1'b0;
      data_ready      <= 1'b0;
      kernel_ready    <= 1'b0;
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
      divide_start <= 1'b0;
      launch       <= 1'b0;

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

        // neighbour reads, clamped at the bank's ends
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
          if (power_valid && power_tag == 9'd0) begin
            power_minus <= power;
          end
          if (power_valid && power_tag == 9'd2) begin
            power_plus <= power;
            state      <= Curvature;
          end
        end

        Curvature: begin
          state <= Numerator;
        end

        Numerator: begin
          state        <= Divide;
          divide_start <= 1'b1;
        end

        Divide: begin
          if (!divide_start && !divide_busy) begin
            state <= Emit;
            if (edge_lag) begin
              fraction <= 5'sd0;
            end else begin
              fraction <= divide_quotient;
            end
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
            state      <= TapRead;
            tap        <= -4'sd4;
          end
        end

        TapRead: begin
          if (tap_inside) begin
            pu_en        <= 1'b1;
            pu_addr      <= tap_lag[8:0];
            coef         <= tap_coef;
            launch       <= 1'b1;
            data_ready   <= 1'b0;
            kernel_ready <= 1'b0;
            state        <= TapWait;
          end else if (tap == 4'sd4) begin
            state <= Next;
          end else begin
            tap <= tap + 4'sd1;
          end
        end

        TapWait: begin
          if (read_valid) begin
            data_ready <= 1'b1;
          end
          if (power_valid) begin
            kernel_ready <= 1'b1;
          end
          if (data_ready && kernel_ready) begin
            pu_en   <= 1'b1;
            pu_we   <= 1'b1;
            pu_addr <= tap_lag[8:0];
            if (tap == 4'sd4) begin
              state <= Next;
            end else begin
              state <= TapRead;
              tap   <= tap + 4'sd1;
            end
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
    if (state == Curvature) begin
      curvature <= 66'(best_power << 1) - 66'(power_minus) - 66'(power_plus);
      slope     <= 65'(power_plus) - 65'(power_minus);
    end
    if (state == Numerator) begin
      numerator <= 69'(slope) * 69'sd16 + 69'(curvature);
    end
    if (state == TapWait && data_ready && kernel_ready) begin
      pu_wdata <= {result_q, result_i};
    end
  end

endmodule
