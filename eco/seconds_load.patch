diff --git a/model/addax_model.py b/model/addax_model.py
index e8a07b7..7740683 100644
--- a/model/addax_model.py
+++ b/model/addax_model.py
@@ -400,6 +400,51 @@ class Tracker:
         return tracked_echoes
 
 
+# timebase
+
+CYCLES_MAX = (1 << 27) - 1
+
+
+class Timebase:
+    """Seconds, cycle count, time-valid bit and pending load, one core edge at a time."""
+
+    def __init__(self, release="1.1"):
+        if release not in ("1.0", "1.1"):
+            raise ModelError(f"unknown release {release}")
+        self.release = release
+        self.seconds = 0
+        self.cycles = 0
+        self.time_valid = False
+        self.load_pending = False
+        self.seconds_next = 0
+        self.flag = False
+
+    def edge(self, pulse=False, write=None):
+        """One edge: pulse is tb_pps_in as sampled, write a SECONDS_NEXT value set at this edge.
+
+        The pending flag of a write rises one edge after SECONDS_NEXT changes.
+        """
+        if pulse:
+            self.cycles = 0
+            if self.load_pending:
+                self.seconds = self.seconds_next
+                self.time_valid = True
+            else:
+                self.seconds = (self.seconds + 1) % (1 << 32)
+            # a pulse that takes a pending load clears it from release 1.1 on
+            if self.release == "1.0":
+                self.load_pending = self.flag
+            else:
+                self.load_pending = self.flag and not self.load_pending
+        else:
+            self.cycles = min(self.cycles + 1, CYCLES_MAX)
+            if self.flag:
+                self.load_pending = True
+        self.flag = write is not None
+        if write is not None:
+            self.seconds_next = write & 0xFFFFFFFF
+
+
 # whole case
 
 @dataclasses.dataclass
diff --git a/rtl/mep_timebase.sv b/rtl/mep_timebase.sv
index 53152d8..9e35211 100644
--- a/rtl/mep_timebase.sv
+++ b/rtl/mep_timebase.sv
@@ -28,7 +28,7 @@ module mep_timebase (
       cycles       <= '0;
       seconds      <= load_pending ? seconds_next : seconds + 32'd1;
       time_valid   <= time_valid | load_pending;
-      load_pending <= seconds_load;
+      load_pending <= seconds_load && !load_pending;
     end else begin
       if (cycles != '1) begin
         cycles <= cycles + 27'd1;
diff --git a/tb/addax_mep_tb.sv b/tb/addax_mep_tb.sv
index 3eba5c9..4da77cc 100644
--- a/tb/addax_mep_tb.sv
+++ b/tb/addax_mep_tb.sv
@@ -912,6 +912,109 @@ module addax_mep_tb;
              u_local.received - u_local.time_valid_records);
     if (u_local.time_valid_records == 0 || u_local.time_valid_records == u_local.received)
       fail("records did not show both states of the time-valid bit");
+    sweep_seconds_write();
+  endtask
+
+  // core edge at a fixed phase to both clocks, so that every write meets the same handshake
+  task automatic anchor_edge(output longint anchor);
+    @(posedge axi_clk);
+    @(negedge clk);
+    #(1.0);
+    anchor = u_local.edge_index;
+  endtask
+
+  // pulse sampled at the given edge of the scoreboard's count
+  task automatic pulse_at_edge(input longint target);
+    while (u_local.edge_index < target - 1) begin
+      @(negedge clk);
+      #(1.0);
+    end
+    u_pps.pulse();
+  endtask
+
+  // a second write of SECONDS_NEXT while a load is pending, with a pulse on every edge around it
+  // The edge w at which the write sets SECONDS_NEXT is not seen at the ports. Each trial starts
+  // the second write at an anchored edge a and samples a pulse at a + d. In every release a
+  // pulse takes SECONDS_NEXT as it stood before its edge, so the first d whose pulse takes the
+  // new value is w + 1 - a. That edge must lie at least two trials inside the window. The
+  // scoreboard then replays all trials with w known and gives the seconds after each pulse.
+  localparam int SWEEP_EDGES = 40;
+
+  task automatic sweep_seconds_write();
+    logic [31:0] earlier [1:SWEEP_EDGES];
+    logic [31:0] later [1:SWEEP_EDGES];
+    logic [31:0] seen [1:SWEEP_EDGES][0:2];
+    longint start [1:SWEEP_EDGES];
+    int first_pulse [1:SWEEP_EDGES];
+    logic [31:0] value;
+    longint anchor;
+    int boundary;
+    int offset;
+    bit ordered;
+
+    // trials
+    u_local.seconds_defer();
+    for (int d = 1; d <= SWEEP_EDGES; d++) begin
+      earlier[d] = 32'h4000_0000 + 32'(d << 8);
+      later[d] = 32'h5000_0000 + 32'(d << 8);
+      anchor_edge(anchor);
+      u_local.seconds_write_deferred(earlier[d], anchor);
+      u_axi.write_ok(SECONDS_NEXT, earlier[d]);
+      wait_cycles(20);
+      first_pulse[d] = u_local.deferred_pulses;
+      anchor_edge(anchor);
+      start[d] = anchor;
+      u_local.seconds_write_deferred(later[d], anchor);
+      fork
+        u_axi.write_ok(SECONDS_NEXT, later[d]);
+        pulse_at_edge(anchor + d);
+      join
+      u_axi.read_ok(SECONDS, seen[d][0]);
+      for (int k = 1; k < 3; k++) begin
+        u_pps.pulse();
+        u_axi.read_ok(SECONDS, seen[d][k]);
+      end
+    end
+
+    // first trial whose pulse took the later value
+    boundary = 0;
+    ordered = 1'b1;
+    for (int d = 1; d <= SWEEP_EDGES; d++) begin
+      if (seen[d][0] === later[d]) begin
+        if (boundary == 0)
+          boundary = d;
+      end else if (seen[d][0] !== earlier[d] || boundary != 0) begin
+        ordered = 1'b0;
+      end
+    end
+    if (!ordered || boundary < 3 || boundary > SWEEP_EDGES - 2) begin
+      for (int d = 1; d <= SWEEP_EDGES; d++)
+        $display("seconds sweep: pulse %0d edges after the write began, SECONDS %h, written %h then %h",
+                 d, seen[d][0], earlier[d], later[d]);
+      fail($sformatf("seconds sweep: the first pulse does not change once from the earlier to the later value, two trials or more inside the %0d edges",
+                     SWEEP_EDGES));
+      return;
+    end
+    u_local.seconds_resolve(boundary - 1);
+    $display("seconds sweep: SECONDS_NEXT set %0d edges after the write began, pending flag at the pulse of trial %0d of %0d",
+             boundary - 1, boundary, SWEEP_EDGES);
+
+    // every trial against the replay
+    for (int d = 1; d <= SWEEP_EDGES; d++) begin
+      offset = d - boundary + 1;
+      if (u_local.deferred_pulse_edge[first_pulse[d]] != start[d] + d)
+        fail($sformatf("seconds sweep: pulse of trial %0d at edge %0d, placed for %0d", d,
+                       u_local.deferred_pulse_edge[first_pulse[d]], start[d] + d));
+      for (int k = 0; k < 3; k++)
+        if (seen[d][k] !== u_local.deferred_pulse_seconds[first_pulse[d] + k])
+          fail($sformatf("seconds sweep, pulse at w %s %0d: SECONDS after pulse %0d reads %h, expected %h",
+                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, k + 1, seen[d][k],
+                         u_local.deferred_pulse_seconds[first_pulse[d] + k]));
+    end
+    u_axi.expect_read(SECONDS, u_local.seconds_now(), "SECONDS after the sweep");
+    u_axi.read_ok(STATUS, value);
+    if (value[2:1] != 2'b01)
+      fail($sformatf("STATUS %h after the sweep, expected bits 2:1 = 01", value));
   endtask
 
   task automatic run_dense();
diff --git a/tb/mep_record_scoreboard.sv b/tb/mep_record_scoreboard.sv
index a8f7681..c54b018 100644
--- a/tb/mep_record_scoreboard.sv
+++ b/tb/mep_record_scoreboard.sv
@@ -17,6 +17,7 @@ module mep_record_scoreboard #(
 
   localparam longint CYCLES_MAX = (longint'(1) << 27) - 1;
   localparam int RELEASE_EDGES = 4;
+  localparam int MAX_DEFERRED = 256;
 
   string  name;
   int     errors;
@@ -56,6 +57,20 @@ module mep_record_scoreboard #(
   int     since_release;
   longint write_begin_edge;
 
+  // deferred timebase, for writes whose edge at the core is found afterwards
+  bit     deferring;
+  longint defer_edge;
+  logic [31:0] defer_seconds;
+  bit     defer_time_valid;
+  bit     defer_load_pending;
+  logic [31:0] defer_load_value;
+  int     deferred_pulses;
+  longint deferred_pulse_edge [0:MAX_DEFERRED - 1];
+  logic [31:0] deferred_pulse_seconds [0:MAX_DEFERRED - 1];
+  int     deferred_writes;
+  longint deferred_write_start [0:MAX_DEFERRED - 1];
+  logic [31:0] deferred_write_value [0:MAX_DEFERRED - 1];
+
   // field sync stamps in two tables
   // The table from before the last reset stays for records that were still on the chain.
   logic [31:0] field_seconds [0:1][0:MAX_FIELDS - 1];
@@ -97,6 +112,9 @@ module mep_record_scoreboard #(
     stamps_checked = 0;
     edge_index = 0;
     write_begin_edge = 0;
+    deferring = 1'b0;
+    deferred_pulses = 0;
+    deferred_writes = 0;
     epoch = 0;
     previous_valid = 1'b0;
     in_reset = 1'b0;
@@ -186,6 +204,83 @@ module mep_record_scoreboard #(
     load_value = value;
   endfunction
 
+  // one edge of the seconds, with load_value standing for SECONDS_NEXT before the edge
+  // A pulse that takes a pending load clears it, even when a later write raises the
+  // pending flag at the same edge, so each written value is taken by one pulse only.
+  function automatic void step_seconds(input bit pulse, input bit flag);
+    if (pulse) begin
+      if (load_pending) begin
+        seconds = load_value;
+        time_valid = 1'b1;
+      end else begin
+        seconds = seconds + 1;
+      end
+      load_pending = flag && !load_pending;
+    end else if (flag) begin
+      load_pending = 1'b1;
+    end
+  endfunction
+
+  // writes that may meet a pulse
+  // The test gives each write the edge at which it began, and the write's latency to
+  // SECONDS_NEXT once it has found it. Pulses are logged until then, and no field may
+  // start, because its stamp would not be known.
+  function automatic void seconds_defer();
+    if (deferring)
+      fail("seconds deferred twice");
+    deferring = 1'b1;
+    defer_edge = edge_index;
+    defer_seconds = seconds;
+    defer_time_valid = time_valid;
+    defer_load_pending = load_pending;
+    defer_load_value = load_value;
+    deferred_pulses = 0;
+    deferred_writes = 0;
+  endfunction
+
+  function automatic void seconds_write_deferred(input logic [31:0] value, input longint start_edge);
+    if (!deferring || deferred_writes >= MAX_DEFERRED) begin
+      fail("SECONDS_NEXT write outside a deferral or beyond its table");
+      return;
+    end
+    deferred_write_start[deferred_writes] = start_edge;
+    deferred_write_value[deferred_writes] = value;
+    deferred_writes++;
+  endfunction
+
+  // SECONDS_NEXT changes at the edge start + latency, and the pending flag rises at the next edge
+  function automatic void seconds_resolve(input int latency);
+    int next_pulse;
+    int next_write;
+    bit flag;
+    bit set;
+    seconds = defer_seconds;
+    time_valid = defer_time_valid;
+    load_pending = defer_load_pending;
+    load_value = defer_load_value;
+    next_pulse = 0;
+    next_write = 0;
+    flag = 1'b0;
+    for (longint e = defer_edge + 1; e <= edge_index; e++) begin
+      bit pulse;
+      pulse = next_pulse < deferred_pulses && deferred_pulse_edge[next_pulse] == e;
+      set = next_write < deferred_writes && deferred_write_start[next_write] + latency == e;
+      step_seconds(pulse, flag);
+      flag = set;
+      if (set) begin
+        load_value = deferred_write_value[next_write];
+        next_write++;
+      end
+      if (pulse) begin
+        deferred_pulse_seconds[next_pulse] = seconds;
+        next_pulse++;
+      end
+    end
+    if (next_write != deferred_writes || flag)
+      fail("a deferred SECONDS_NEXT write had not reached the core when it was resolved");
+    deferring = 1'b0;
+  endfunction
+
   function automatic logic [31:0] seconds_now();
     return seconds;
   endfunction
@@ -215,17 +310,19 @@ module mep_record_scoreboard #(
                          pulse ? "pulse" : "field sync", RELEASE_EDGES, edge_index));
         since_release++;
       end
+      step_seconds(pulse, 1'b0);
       if (pulse) begin
-        if (load_pending) begin
-          seconds = load_value;
-          time_valid = 1'b1;
-          load_pending = 1'b0;
-        end else begin
-          seconds = seconds + 1;
-        end
         last_pulse = edge_index;
         pulse_known = 1'b1;
+        if (deferring && deferred_pulses >= MAX_DEFERRED)
+          fail("deferred pulse table full");
+        else if (deferring) begin
+          deferred_pulse_edge[deferred_pulses] = edge_index;
+          deferred_pulses++;
+        end
       end
+      if (field_start && deferring && enabled && check_time)
+        fail($sformatf("field sync at edge %0d while the seconds are deferred", edge_index));
       if (field_start) begin
         if (field_total[epoch] < MAX_FIELDS) begin
           count = edge_index - last_pulse;
diff --git a/tests/test_model.py b/tests/test_model.py
index 3a5d6f0..4ab89cf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -218,6 +218,51 @@ def test_skipped_field_empties_tracks():
     assert (item.track, item.paired) == (1, False)
 
 
+def seconds_after_pulses(flag_offset, release):
+    """Two writes of SECONDS_NEXT, the second's pending flag flag_offset edges after a pulse."""
+    timebase = model.Timebase(release)
+    pulse_edges = (100, 140, 180)
+    write_edges = {10: 0x4000, 100 + flag_offset - 1: 0x5000}
+    seen = []
+    for edge in range(200):
+        pulse = edge in pulse_edges
+        timebase.edge(pulse, write_edges.get(edge))
+        if pulse:
+            seen.append(timebase.seconds)
+    assert timebase.time_valid and not timebase.load_pending
+    return seen
+
+
+def test_seconds_load_meeting_a_pulse():
+    expected = {
+        -2: [0x5000, 0x5001, 0x5002],
+        -1: [0x5000, 0x5001, 0x5002],
+        0: [0x5000, 0x5001, 0x5002],
+        1: [0x4000, 0x5000, 0x5001],
+        2: [0x4000, 0x5000, 0x5001],
+    }
+    for offset, seconds in expected.items():
+        assert seconds_after_pulses(offset, "1.1") == seconds
+
+
+def test_release_1_0_differs_only_with_the_flag_at_the_pulse():
+    for offset in (-2, -1, 1, 2):
+        assert seconds_after_pulses(offset, "1.0") == seconds_after_pulses(offset, "1.1")
+    assert seconds_after_pulses(0, "1.0") == [0x5000, 0x5000, 0x5001]
+
+
+def test_single_write_at_a_pulse_waits_for_the_next():
+    timebase = model.Timebase()
+    seen = []
+    for edge in range(100):
+        pulse = edge in (40, 80)
+        timebase.edge(pulse, 0x7000 if edge == 39 else None)
+        if pulse:
+            seen.append((timebase.seconds, timebase.load_pending, timebase.cycles))
+    assert seen == [(1, True, 0), (0x7000, False, 0)]
+    assert timebase.cycles == 19
+
+
 @pytest.mark.parametrize("name", CASE_FOLDERS)
 def test_case_files_match_model(name):
     _, failures = model.check_case(CASES / name)
