module mep_capture (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             st_valid,
  input  logic [11:0]      st_i,
  input  logic [11:0]      st_q,
  input  logic [2:0]       st_decision,
  input  logic             st_seg_sync,
  input  logic             st_field_sync,
  input  logic             st_field_odd,

  input  logic [31:0]      tb_seconds,
  input  logic [26:0]      tb_cycles,
  input  logic             tb_time_valid,

  output logic [1:0]       write_valid,
  output logic [1:0][8:0]  write_word,
  output logic [1:0][2:0]  write_bank,
  output logic [1:0][31:0] write_data,
  input  logic [1:0]       write_done,

  output logic [23:0]      written_count,
  output logic [23:0]      captured_count,

  output logic             cap_seg_start,
  output logic             cap_field_start,
  output logic             cap_field_odd,
  output logic [23:0]      cap_symbol,
  output logic [8:0]       cap_word,
  output logic [2:0]       cap_bank,

  output logic [31:0]      stamp_seconds,
  output logic [26:0]      stamp_cycles,
  output logic             stamp_time_valid
);

  // stream input register
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= st_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {2'b00, st_field_odd, st_field_sync, st_seg_sync, st_decision, st_q, st_i};
  end

  logic in_seg_sync;
  logic in_field_sync;
  logic in_field_odd;

  assign in_seg_sync   = in_data[27];
  assign in_field_sync = in_data[28];
  assign in_field_odd  = in_data[29];

  // symbol number and ring position of the next symbol
  logic [23:0] next_symbol;
  logic [8:0]  next_word;
  logic [2:0]  next_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_symbol <= '0;
      next_word   <= '0;
      next_bank   <= '0;
    end else if (in_valid) begin
      next_symbol <= next_symbol + 24'd1;
      if (next_bank == 3'd5) begin
        next_bank <= 3'd0;
        next_word <= next_word + 9'd1;
      end else begin
        next_bank <= next_bank + 3'd1;
      end
    end
  end

  assign captured_count = next_symbol;

  // segment and field marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_seg_start   <= 1'b0;
      cap_field_start <= 1'b0;
      cap_field_odd   <= 1'b0;
      cap_symbol      <= '0;
      cap_word        <= '0;
      cap_bank        <= '0;
    end else begin
      cap_seg_start   <= in_valid & in_seg_sync;
      cap_field_start <= in_valid & in_seg_sync & in_field_sync;
      cap_field_odd   <= in_field_odd;
      cap_symbol      <= next_symbol;
      cap_word        <= next_word;
      cap_bank        <= next_bank;
    end
  end

  // stamp of the field sync word, taken while the input register holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_seconds    <= '0;
      stamp_cycles     <= '0;
      stamp_time_valid <= 1'b0;
    end else if (in_valid && in_seg_sync && in_field_sync) begin
      stamp_seconds    <= tb_seconds;
      stamp_cycles     <= tb_cycles;
      stamp_time_valid <= tb_time_valid;
    end
  end

  // two-entry write buffer, oldest entry first
  logic [1:0][23:0] write_symbol;
  logic             keep_0;
  logic             keep_1;

  assign keep_0 = write_valid[0] & ~write_done[0];
  assign keep_1 = write_valid[1] & ~write_done[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= '0;
      written_count <= '0;
    end else begin
      write_valid[0] <= keep_0 | keep_1 | in_valid;
      write_valid[1] <= (keep_0 & keep_1) | ((keep_0 | keep_1) & in_valid);

      if (keep_0) begin
        written_count <= write_symbol[0];
      end else if (keep_1) begin
        written_count <= write_symbol[1];
      end else begin
        written_count <= next_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!keep_0 && keep_1) begin
      write_symbol[0] <= write_symbol[1];
      write_word[0]   <= write_word[1];
      write_bank[0]   <= write_bank[1];
      write_data[0]   <= write_data[1];
    end else if (!keep_0) begin
      write_symbol[0] <= next_symbol;
      write_word[0]   <= next_word;
      write_bank[0]   <= next_bank;
      write_data[0]   <= in_data;
    end

    if (!(keep_0 && keep_1)) begin
      write_symbol[1] <= next_symbol;
      write_word[1]   <= next_word;
      write_bank[1]   <= next_bank;
      write_data[1]   <= in_data;
    end
  end

endmodule
