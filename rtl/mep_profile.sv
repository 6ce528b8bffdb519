module mep_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        take,
  input  logic [24:0] hold_i,
  input  logic [24:0] hold_q,
  output logic        hold_shift,

  input  logic        drain_bank,
  input  logic        drain_first,
  input  logic [8:0]  drain_lag,
  input  logic [6:0]  drain_count,
  input  logic        drain_segment_end,

  output logic        drain_done,
  output logic        drain_done_bank,
  output logic        drain_done_segment_end,

  input  logic        pursuit_owned,
  input  logic        pursuit_bank,

  input  logic        pu_en,
  input  logic        pu_we,
  input  logic [8:0]  pu_addr,
  input  logic [63:0] pu_wdata,
  output logic [63:0] pu_rdata,
  output logic        pu_rvalid
);

  // drain order, taken with the holding registers
  logic       bank;
  logic       first;
  logic       segment_end;
  logic [6:0] left;

  // drain pipeline: read, memory, add, write
  logic       read_valid;
  logic [8:0] read_lag;
  logic       read_final;
  logic       memory_valid;
  logic [8:0] memory_lag;
  logic       memory_final;
  logic       add_valid;
  logic [8:0] add_lag;
  logic       add_final;
  logic       write_valid;
  logic [8:0] write_lag;
  logic       write_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank         <= 1'b0;
      first        <= 1'b0;
      segment_end  <= 1'b0;
      left         <= '0;
      read_valid   <= 1'b0;
      read_lag     <= '0;
      read_final   <= 1'b0;
      memory_valid <= 1'b0;
      memory_lag   <= '0;
      memory_final <= 1'b0;
      add_valid    <= 1'b0;
      add_lag      <= '0;
      add_final    <= 1'b0;
      write_valid  <= 1'b0;
      write_lag    <= '0;
      write_final  <= 1'b0;
    end else begin
      if (take) begin
        bank        <= drain_bank;
        first       <= drain_first;
        segment_end <= drain_segment_end;
        left        <= drain_count - 7'd1;
        read_valid  <= 1'b1;
        read_lag    <= drain_lag;
        read_final  <= drain_count == 7'd1;
      end else if (read_valid) begin
        read_valid <= 1'b0;
      end else if (left != '0) begin
        left       <= left - 7'd1;
        read_valid <= 1'b1;
        read_lag   <= read_lag + 9'd1;
        read_final <= left == 7'd1;
      end

      memory_valid <= read_valid;
      memory_lag   <= read_lag;
      memory_final <= read_valid & read_final;
      add_valid    <= memory_valid;
      add_lag      <= memory_lag;
      add_final    <= memory_final;
      write_valid  <= add_valid;
      write_lag    <= add_lag;
      write_final  <= add_final;
    end
  end

  // the chain moves on once its head lag has been taken
  assign hold_shift = memory_valid;

  logic [24:0] lag_i_1;
  logic [24:0] lag_q_1;
  logic [24:0] lag_i_2;
  logic [24:0] lag_q_2;

  always_ff @(posedge clk) begin
    lag_i_1 <= hold_i;
    lag_q_1 <= hold_q;
    lag_i_2 <= lag_i_1;
    lag_q_2 <= lag_q_1;
  end

  // banks
  logic [1:0]        bank_en;
  logic [1:0]        bank_we;
  logic [1:0][8:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;
  logic [63:0]       sum;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (pursuit_owned && pursuit_bank == 1'(b)) begin
        bank_en[b]    = pu_en;
        bank_we[b]    = pu_we;
        bank_addr[b]  = pu_addr;
        bank_wdata[b] = pu_wdata;
      end else begin
        bank_en[b]    = (bank == 1'(b)) && ((read_valid && !first) || write_valid);
        bank_we[b]    = write_valid;
        bank_addr[b]  = write_valid ? write_lag : read_lag;
        bank_wdata[b] = sum;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    mep_sram_1p u_sram (
      .clk   (clk),
      .hold  (scan_en),
      .en    (bank_en[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // read, add and saturate
  function automatic logic [31:0] add_saturate(input logic [31:0] stored, input logic [24:0] lag_sum);
    logic [32:0] total;

    total = {stored[31], stored} + {{8{lag_sum[24]}}, lag_sum};
    if (total[32] != total[31]) begin
      return total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return total[31:0];
  endfunction

  logic [63:0] stored;

  assign stored = bank ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    if (add_valid) begin
      if (first) begin
        sum <= {{7{lag_q_2[24]}}, lag_q_2, {7{lag_i_2[24]}}, lag_i_2};
      end else begin
        sum <= {add_saturate(stored[63:32], lag_q_2), add_saturate(stored[31:0], lag_i_2)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done             <= 1'b0;
      drain_done_bank        <= 1'b0;
      drain_done_segment_end <= 1'b0;
    end else begin
      drain_done             <= write_valid & write_final;
      drain_done_bank        <= bank;
      drain_done_segment_end <= segment_end;
    end
  end

  // pursuit reads, three cycles from request to data
  logic pursuit_read_1;
  logic pursuit_read_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pursuit_read_1 <= 1'b0;
      pursuit_read_2 <= 1'b0;
      pu_rvalid      <= 1'b0;
      pu_rdata       <= '0;
    end else begin
      pursuit_read_1 <= pursuit_owned & pu_en & ~pu_we;
      pursuit_read_2 <= pursuit_read_1;
      pu_rvalid      <= pursuit_read_2;
      if (pursuit_read_2) begin
        pu_rdata <= pursuit_bank ? bank_rdata[1] : bank_rdata[0];
      end
    end
  end

endmodule
