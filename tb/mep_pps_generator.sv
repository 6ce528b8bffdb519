module mep_pps_generator #(
  parameter int RETURN_DELAY = 1,
  parameter realtime DRIVE_DELAY = 1.0
) (
  input  logic clk,
  output logic pps,
  input  logic pps_return
);

  string   name;
  int      errors;
  int      printed;
  int      pulse_count;
  longint  edge_index;
  longint  period;
  longint  next_pulse;
  bit      periodic;
  bit      force_pulse;
  logic    sent [0:15];
  int      samples;
  realtime last_edge_time;

  initial begin
    name = "pps";
    pps = 1'b0;
    errors = 0;
    printed = 0;
    pulse_count = 0;
    edge_index = 0;
    period = 0;
    next_pulse = 0;
    periodic = 1'b0;
    force_pulse = 1'b0;
    for (int k = 0; k < 16; k++)
      sent[k] = 1'b0;
    samples = 0;
    last_edge_time = -1.0;
  end

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 20)
      $display("BENCH FAIL %s: %s", name, message);
  endfunction

  // pulse for the next edge, single or periodic
  always begin
    bit fire;
    @(posedge clk);
    last_edge_time = $realtime;
    edge_index++;
    #(DRIVE_DELAY);
    fire = force_pulse;
    force_pulse = 1'b0;
    if (periodic && edge_index >= next_pulse) begin
      fire = 1'b1;
      next_pulse = edge_index + period;
    end
    pps = fire;
    if (fire)
      pulse_count++;
  end

  // pass-through, one register per copy
  always begin
    @(negedge clk);
    if (samples > RETURN_DELAY + 1 && pps_return !== sent[RETURN_DELAY - 1])
      fail($sformatf("tb_pps_out %b, expected %b at edge %0d", pps_return, sent[RETURN_DELAY - 1], edge_index));
    for (int k = 15; k > 0; k--)
      sent[k] = sent[k - 1];
    sent[0] = pps;
    samples++;
  end

  always @(pps_return) begin
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (samples > 0 && changed != last_edge_time)
      fail($sformatf("tb_pps_out changed between clock edges at %0t", changed));
  end

  // returns once the pulse has been sampled
  task automatic pulse();
    force_pulse = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic start(input longint cycles, input longint first_in);
    period = cycles;
    next_pulse = edge_index + first_in;
    periodic = 1'b1;
  endtask

  task automatic halt();
    periodic = 1'b0;
  endtask

endmodule
