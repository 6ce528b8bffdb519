module mep_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             window_en,
  input  logic [8:0]       window_word,
  input  logic [2:0]       window_bank,
  input  logic             reference_en,
  input  logic [8:0]       reference_word,
  input  logic [2:0]       reference_bank,

  input  logic [1:0]       write_valid,
  input  logic [1:0][8:0]  write_word,
  input  logic [1:0][2:0]  write_bank,
  input  logic [1:0][31:0] write_data,
  output logic [1:0]       write_done,

  output logic [11:0]      feed_i,
  output logic [11:0]      feed_q,
  output logic [2:0]       reference_decision
);

  localparam int BANKS = 6;

  // port use of this cycle
  logic [BANKS-1:0] window_hit;
  logic [BANKS-1:0] reference_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      window_hit[b]    = window_en && (window_bank == 3'(b));
      reference_hit[b] = reference_en && (reference_bank == 3'(b));
    end
  end

  // a waiting write takes port A when the window leaves it free, else port B
  logic [1:0] write_on_a;
  logic [1:0] write_on_b;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      write_on_a[e] = 1'b0;
      write_on_b[e] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (write_valid[e] && (write_bank[e] == 3'(b))) begin
          write_on_a[e] = ~window_hit[b];
          write_on_b[e] = window_hit[b] & ~reference_hit[b];
        end
      end
    end
  end

  assign write_done = write_on_a | write_on_b;

  // banks
  logic [BANKS-1:0][31:0] a_rdata;
  logic [BANKS-1:0][31:0] b_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       a_write_0;
    logic       a_write_1;
    logic       b_write_0;
    logic       b_write_1;
    logic       a_en;
    logic       b_en;
    logic [8:0] a_addr;
    logic [8:0] b_addr;
    logic [31:0] a_wdata;
    logic [31:0] b_wdata;

    assign a_write_0 = write_on_a[0] && (write_bank[0] == 3'(b));
    assign a_write_1 = write_on_a[1] && (write_bank[1] == 3'(b));
    assign b_write_0 = write_on_b[0] && (write_bank[0] == 3'(b));
    assign b_write_1 = write_on_b[1] && (write_bank[1] == 3'(b));

    assign a_en    = window_hit[b] | a_write_0 | a_write_1;
    assign a_addr  = window_hit[b] ? window_word : (a_write_0 ? write_word[0] : write_word[1]);
    assign a_wdata = a_write_0 ? write_data[0] : write_data[1];

    assign b_en    = reference_hit[b] | b_write_0 | b_write_1;
    assign b_addr  = reference_hit[b] ? reference_word : (b_write_0 ? write_word[0] : write_word[1]);
    assign b_wdata = b_write_0 ? write_data[0] : write_data[1];

    mep_sram_2p u_sram (
      .clk     (clk),
      .hold    (scan_en),
      .a_en    (a_en),
      .a_we    (~window_hit[b]),
      .a_addr  (a_addr),
      .a_wdata (a_wdata),
      .a_rdata (a_rdata[b]),
      .b_en    (b_en),
      .b_we    (~reference_hit[b]),
      .b_addr  (b_addr),
      .b_wdata (b_wdata),
      .b_rdata (b_rdata[b])
    );
  end

  // bank select, after the wrapper registers
  logic [BANKS-1:0] window_select_1;
  logic [BANKS-1:0] window_select_2;
  logic [BANKS-1:0] reference_select_1;
  logic [BANKS-1:0] reference_select_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_select_1    <= '0;
      window_select_2    <= '0;
      reference_select_1 <= '0;
      reference_select_2 <= '0;
    end else begin
      window_select_1    <= window_hit;
      window_select_2    <= window_select_1;
      reference_select_1 <= reference_hit;
      reference_select_2 <= reference_select_1;
    end
  end

  logic [23:0] feed_word;
  logic [2:0]  decision_word;

  always_comb begin
    feed_word     = '0;
    decision_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      feed_word     = feed_word | ({24{window_select_2[b]}} & a_rdata[b][23:0]);
      decision_word = decision_word | ({3{reference_select_2[b]}} & b_rdata[b][26:24]);
    end
  end

  always_ff @(posedge clk) begin
    feed_i             <= feed_word[11:0];
    feed_q             <= feed_word[23:12];
    reference_decision <= decision_word;
  end

endmodule
