module mep_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps_in,
  output logic        pps_out,
  input  logic        seconds_load,
  input  logic [31:0] seconds_next,
  output logic [31:0] seconds,
  output logic [26:0] cycles,
  output logic        time_valid,
  output logic        load_pending
);

  // no reset on the pulse register, so a copy held in reset still passes
  // the pulse to the copies east of it
  always_ff @(posedge clk) begin
    pps_out <= pps_in;
  end

  // cycle count and seconds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds      <= '0;
      cycles       <= '0;
      time_valid   <= 1'b0;
      load_pending <= 1'b0;
    end else if (pps_in) begin
      cycles       <= '0;
      seconds      <= load_pending ? seconds_next : seconds + 32'd1;
      time_valid   <= time_valid | load_pending;
      load_pending <= seconds_load && !load_pending;
    end else begin
      if (cycles != '1) begin
        cycles <= cycles + 27'd1;
      end
      if (seconds_load) begin
        load_pending <= 1'b1;
      end
    end
  end

endmodule
