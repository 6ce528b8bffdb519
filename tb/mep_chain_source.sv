module mep_chain_source #(
  parameter int TIMEOUT = 20000,
  parameter realtime DRIVE_DELAY = 1.0
) (
  input  logic        clk,
  output logic        chain_in_active,
  output logic        chain_in_valid,
  output logic [31:0] chain_in_data,
  output logic        chain_in_first,
  output logic        chain_in_last,
  input  logic        chain_in_ready
);

  string   name;
  int      errors;
  int      printed;
  int      gap_percent;
  int      beats_sent;
  realtime last_edge_time;
  bit      started;

  initial begin
    name = "chain source";
    errors = 0;
    printed = 0;
    gap_percent = 0;
    beats_sent = 0;
    last_edge_time = 0.0;
    started = 1'b0;
    chain_in_active = 1'b0;
    chain_in_valid = 1'b0;
    chain_in_data = '0;
    chain_in_first = 1'b0;
    chain_in_last = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 20)
      $display("BENCH FAIL %s: %s", name, message);
  endfunction

  always begin
    @(posedge clk);
    last_edge_time = $realtime;
    started = 1'b1;
  end

  always @(chain_in_ready) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (started && changed != last_edge_time)
      fail($sformatf("chain_in_ready changed between clock edges at %0t", changed));
  end

  task automatic set_active(input bit active);
    @(posedge clk);
    #(DRIVE_DELAY);
    chain_in_active = active;
  endtask

  // random record of the given slot, normal last beat
  function automatic logic [203:0] make_record(input logic [3:0] slot);
    logic [203:0] beats;
    for (int k = 0; k < 6; k++) begin
      logic [31:0] data;
      data = $urandom;
      if (k == 0)
        data[31:28] = slot;
      if (k == 5)
        data[31] = 1'b0;
      beats[34 * k +: 34] = {k == 0, k == 5, data};
    end
    return beats;
  endfunction

  // beats first to first + count - 1, each held until taken
  task automatic send_beats(input logic [203:0] beats, input int first, input int count, output bit ok);
    int waited;
    bit taken;
    ok = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    for (int k = first; k < first + count; k++) begin
      while (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
        chain_in_valid = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY);
      end
      chain_in_valid = 1'b1;
      chain_in_first = beats[34 * k + 33];
      chain_in_last = beats[34 * k + 32];
      chain_in_data = beats[34 * k +: 32];
      waited = 0;
      do begin
        @(negedge clk);
        taken = chain_in_ready;
        @(posedge clk);
        #(DRIVE_DELAY);
        waited++;
        if (waited > TIMEOUT) begin
          fail($sformatf("beat %0d waited %0d cycles for chain_in_ready", k, TIMEOUT));
          chain_in_valid = 1'b0;
          ok = 1'b0;
          return;
        end
      end while (!taken);
      beats_sent++;
    end
    chain_in_valid = 1'b0;
  endtask

  task automatic send_record(input logic [203:0] beats, output bit ok);
    send_beats(beats, 0, 6, ok);
  endtask

  // west neighbour stops mid-record
  task automatic send_cut(input logic [203:0] beats, input int count, output bit ok);
    send_beats(beats, 0, count, ok);
    chain_in_active = 1'b0;
    chain_in_valid = 1'b0;
  endtask

endmodule
