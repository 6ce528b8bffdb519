module mep_release_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        core_rst_n,
  input logic [7:0]  released,
  input logic        chain_up,
  input logic        st_valid,
  input logic [23:0] captured_count
);

  localparam int SYNC_RELEASE_EDGE = 2;
  localparam int DIST_RELEASE_EDGE = 3;
  localparam int CHAIN_SYNC_RELEASE_EDGE = 5;
  localparam int STREAM_WATCH_EDGES = 16;

  int errors = 0;
  int releases = 0;
  int words_at_e4 = 0;
  int release_edge = 0;
  int held_edges = 0;
  bit armed = 1'b0;
  bit checked = 1'b0;
  bit valid_sampled = 1'b0;
  int words_taken = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL probe: %s", message);
  endfunction

  always begin
    @(posedge clk);
    if (!rst_n) begin
      held_edges++;
      release_edge = 0;
      if (held_edges >= 2)
        armed = 1'b1;
    end else if (release_edge < 1000) begin
      release_edge++;
      if (release_edge == 1) begin
        checked = armed && held_edges >= 3;
        held_edges = 0;
        words_taken = 0;
      end
    end
  end

  // distribution registers on one edge
  always begin
    @(negedge clk);
    if (armed && !test_mode && released != '0 && released != '1)
      fail($sformatf("distribution registers differ (%b) at E%0d", released, release_edge));
    if (checked && release_edge >= 1 && release_edge <= 8) begin
      if (core_rst_n !== (release_edge >= SYNC_RELEASE_EDGE))
        fail($sformatf("synchronizer output %b at E%0d, expected to rise at E%0d", core_rst_n, release_edge, SYNC_RELEASE_EDGE));
      if (released !== {8{release_edge >= DIST_RELEASE_EDGE}})
        fail($sformatf("distribution registers %b at E%0d, expected to rise at E%0d", released, release_edge, DIST_RELEASE_EDGE));
      if (chain_up !== (release_edge >= CHAIN_SYNC_RELEASE_EDGE))
        fail($sformatf("chain resynchronizer %b at E%0d, expected to rise at E%0d", chain_up, release_edge, CHAIN_SYNC_RELEASE_EDGE));
      if (release_edge == 8)
        releases++;
    end
  end

  // stream words taken from E4 on
  // The capture count after edge n holds the words taken at E4 to E(n-1), because the
  // count steps one edge after the input register takes a word.
  always begin
    @(negedge clk);
    if (checked && release_edge >= 1 && release_edge <= STREAM_WATCH_EDGES) begin
      if (captured_count !== 24'(words_taken))
        fail($sformatf("capture count %0d at E%0d, expected %0d words taken from E%0d on",
                       captured_count, release_edge, words_taken, DIST_RELEASE_EDGE + 1));
      if (release_edge > DIST_RELEASE_EDGE && valid_sampled) begin
        words_taken++;
        if (release_edge == DIST_RELEASE_EDGE + 1)
          words_at_e4++;
      end
    end
    valid_sampled = st_valid;
  end

  final
    $display("release probe: %0d releases checked, %0d with a word at E%0d, %0d errors",
             releases, words_at_e4, DIST_RELEASE_EDGE + 1, errors);

endmodule

bind addax_mep mep_release_probe u_release_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .core_rst_n     (core_rst_n),
  .released       ({u_rst_ring.released, u_rst_lanes_low.released, u_rst_lanes_high.released,
                    u_rst_profile.released, u_rst_control.released, u_rst_history.released,
                    u_rst_west.released, u_rst_east.released}),
  .chain_up       (u_chain.up),
  .st_valid       (st_valid),
  .captured_count (u_correlator.captured_count)
);
