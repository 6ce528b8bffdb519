module mep_axi_master #(
  parameter int TIMEOUT = 400,
  parameter realtime DRIVE_DELAY = 1.0
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [13:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [13:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  string  name;
  int     errors;
  int     printed;
  bit     rule_reported [0:7];
  longint edge_index;
  int     write_order;
  int     response_delay;
  bit     immediate;
  bit     write_busy;
  bit     read_busy;
  bit     write_waiting;
  bit     read_waiting;
  int     transfers;
  int     aborted;
  int     slave_errors;

  // last accepted transfers, for the reset checks
  longint last_write_accept_edge;
  longint last_read_accept_edge;
  int     accept_latency;
  int     response_latency;

  // slave rules, from the values sampled before each edge
  int     aw_count;
  int     w_count;
  int     b_count;
  int     ar_count;
  int     r_count;
  bit     b_pending;
  bit     r_pending;
  logic [1:0]  b_held;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;
  int     axi_low_samples;
  int     core_low_samples;
  longint core_low_last_edge;

  initial begin
    name = "axi";
    errors = 0;
    printed = 0;
    for (int k = 0; k < 8; k++)
      rule_reported[k] = 1'b0;
    edge_index = 0;
    write_order = 0;
    response_delay = 0;
    immediate = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    transfers = 0;
    aborted = 0;
    slave_errors = 0;
    last_write_accept_edge = 0;
    last_read_accept_edge = 0;
    accept_latency = 0;
    response_latency = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    b_held = '0;
    r_held_resp = '0;
    r_held_data = '0;
    axi_low_samples = 0;
    core_low_samples = 0;
    core_low_last_edge = -1000;
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    printed++;
    if (printed <= 20)
      $display("BENCH FAIL %s: %s", name, message);
  endfunction

  // a broken slave rule tends to repeat every cycle, so each is printed once
  function automatic void rule_fail(input int rule, input string message);
    errors++;
    if (!rule_reported[rule])
      $display("BENCH FAIL %s: %s (reported once)", name, message);
    rule_reported[rule] = 1'b1;
  endfunction

  // the master resets with the slave
  always @(negedge axi_rst_n) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // slave handshake rules
  // Four samples of core reset cover the synchronizer into the register clock, after
  // which nothing may be accepted.
  always begin
    @(negedge axi_clk);
    edge_index++;
    if (!core_rst_n) begin
      core_low_samples++;
      core_low_last_edge = edge_index;
    end else begin
      core_low_samples = 0;
    end
    if (!axi_rst_n) begin
      if (axi_low_samples > 0 && (bvalid || rvalid))
        rule_fail(0, $sformatf("response valid during register reset at edge %0d", edge_index));
      axi_low_samples++;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      axi_low_samples = 0;
      if (b_pending && (!bvalid || bresp !== b_held))
        rule_fail(1, $sformatf("write response dropped or changed before it was taken at edge %0d", edge_index));
      if (r_pending && (!rvalid || rresp !== r_held_resp || rdata !== r_held_data))
        rule_fail(2, $sformatf("read response dropped or changed before it was taken at edge %0d", edge_index));
      if (core_low_samples >= 4 && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
        rule_fail(3, $sformatf("transfer accepted while the core was in reset at edge %0d", edge_index));
      if (bvalid && (b_count >= aw_count || b_count >= w_count))
        rule_fail(4, $sformatf("write response without an accepted write at edge %0d", edge_index));
      if (rvalid && r_count >= ar_count)
        rule_fail(5, $sformatf("read response without an accepted read at edge %0d", edge_index));
      if (awvalid && awready)
        aw_count++;
      if (wvalid && wready)
        w_count++;
      if (arvalid && arready)
        ar_count++;
      if (bvalid && bready)
        b_count++;
      if (rvalid && rready)
        r_count++;
      b_pending = bvalid && !bready;
      b_held = bresp;
      r_pending = rvalid && !rready;
      r_held_resp = rresp;
      r_held_data = rdata;
    end
  end

  // a core reset between acceptance and response permits SLVERR
  function automatic bit core_reset_since(input longint accepted);
    return core_low_last_edge >= accepted - 1;
  endfunction

  // sampling point before the coming edge, from either half of the cycle
  task automatic before_edge();
    if (axi_clk === 1'b1)
      @(negedge axi_clk);
    else
      #(0.01);
  endtask

  // true when the edge has passed without a register reset
  task automatic after_edge(output bit ok);
    @(posedge axi_clk);
    if (axi_rst_n)
      #(DRIVE_DELAY);
    ok = axi_rst_n;
  endtask

  task automatic start_transfer();
    if (immediate)
      immediate = 1'b0;
    else begin
      @(posedge axi_clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic take_response(input bit is_write, input longint accept_edge,
                               output logic [31:0] data, output logic [1:0] resp, output bit done);
    int delay;
    int count;
    bit taken;
    bit ok;
    delay = (response_delay > 0) ? $urandom_range(response_delay, 0) : 0;
    count = 0;
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    forever begin
      if (count >= delay) begin
        if (is_write)
          bready = 1'b1;
        else
          rready = 1'b1;
      end
      before_edge();
      taken = is_write ? (bvalid && bready) : (rvalid && rready);
      if (taken) begin
        resp = is_write ? bresp : rresp;
        data = is_write ? 32'h0 : rdata;
      end
      after_edge(ok);
      if (!ok) begin
        aborted++;
        bready = 1'b0;
        rready = 1'b0;
        return;
      end
      if (taken) begin
        bready = 1'b0;
        rready = 1'b0;
        break;
      end
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("no %s response %0d cycles after acceptance at edge %0d",
                       is_write ? "write" : "read", TIMEOUT, accept_edge));
        bready = 1'b0;
        rready = 1'b0;
        return;
      end
    end
    done = 1'b1;
    response_latency = int'(edge_index - accept_edge);
    transfers++;
    if (resp == SLVERR) begin
      slave_errors++;
      if (!core_reset_since(accept_edge))
        fail($sformatf("SLVERR without a core reset, accepted at edge %0d", accept_edge));
    end else if (resp != OKAY) begin
      fail($sformatf("response %b at edge %0d", resp, edge_index));
    end
  endtask

  // valid rises just after a clock edge, or at once when immediate is set
  // for an access in the first cycle after a reset
  task automatic write(input logic [13:0] addr, input logic [31:0] data,
                       output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit ok;
    int aw_delay;
    int w_delay;
    int count;
    longint start_edge;
    logic [31:0] unused;
    while (write_busy || !axi_rst_n)
      @(posedge axi_clk);
    write_busy = 1'b1;
    start_transfer();
    done = 1'b0;
    resp = 2'b11;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_delay = (write_order == 2) ? $urandom_range(3, 1) : 0;
    w_delay = (write_order == 1) ? $urandom_range(3, 1) : 0;
    count = 0;
    start_edge = edge_index;
    awaddr = addr;
    awprot = 3'($urandom);
    wdata = data;
    wstrb = 4'($urandom);
    while (!(aw_done && w_done)) begin
      if (!aw_done && count >= aw_delay)
        awvalid = 1'b1;
      if (!w_done && count >= w_delay)
        wvalid = 1'b1;
      before_edge();
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      after_edge(ok);
      if (!ok) begin
        aborted++;
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (aw_taken) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      count = (core_low_samples > 0) ? 0 : count + 1;
      if (count > TIMEOUT) begin
        fail($sformatf("write to %h not accepted in %0d cycles", addr, TIMEOUT));
        awvalid = 1'b0;
        wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
    end
    last_write_accept_edge = edge_index;
    accept_latency = int'(edge_index - start_edge);
    write_waiting = 1'b1;
    take_response(1'b1, edge_index, unused, resp, done);
    write_waiting = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic read(input logic [13:0] addr, output logic [31:0] data,
                      output logic [1:0] resp, output bit done);
    bit taken;
    bit ok;
    int count;
    longint start_edge;
    while (read_busy || !axi_rst_n)
      @(posedge axi_clk);
    read_busy = 1'b1;
    start_transfer();
    done = 1'b0;
    resp = 2'b11;
    data = '0;
    count = 0;
    start_edge = edge_index;
    araddr = addr;
    arprot = 3'($urandom);
    arvalid = 1'b1;
    forever begin
      before_edge();
      taken = arvalid && arready;
      after_edge(ok);
      if (!ok) begin
        aborted++;
        arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
      if (taken) begin
        arvalid = 1'b0;
        break;
      end
      count = (core_low_samples > 0) ? 0 : count + 1;
      if (count > TIMEOUT) begin
        fail($sformatf("read of %h not accepted in %0d cycles", addr, TIMEOUT));
        arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
    end
    last_read_accept_edge = edge_index;
    accept_latency = int'(edge_index - start_edge);
    read_waiting = 1'b1;
    take_response(1'b0, edge_index, data, resp, done);
    read_waiting = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic write_ok(input logic [13:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    write(addr, data, resp, done);
    if (!done)
      fail($sformatf("write to %h did not complete", addr));
    else if (resp != OKAY)
      fail($sformatf("write to %h answered %b", addr, resp));
  endtask

  task automatic read_ok(input logic [13:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    read(addr, data, resp, done);
    if (!done)
      fail($sformatf("read of %h did not complete", addr));
    else if (resp != OKAY)
      fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== value)
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, value));
  endtask

endmodule
