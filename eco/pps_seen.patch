diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -154,13 +154,18 @@
 load pending    1     0     set by a write of ``SECONDS_NEXT``, cleared by the pulse
                             that takes it, also when a new write would set it at that
                             pulse (release 1.0 kept it set then)
+PPS seen        1     0     set, otherwise held until a write of 1 to ``STATUS`` bit 3
+                            clears it
 =============== ===== ===== ======================================================
 
 If edge ``e_p`` samples ``tb_pps_in`` high, the cycle count after edge ``e``
 is ``e - e_p`` until the next pulse or the hold. After a core reset both
 counts are 0, and the cycle count steps from the first edge out of reset.
-``SECONDS`` reads the seconds count, and ``STATUS`` bits 1 and 2 read the
-time-valid bit and the pending load.
+``SECONDS`` reads the seconds count, and ``STATUS`` bits 1 to 3 read the
+time-valid bit, the pending load and the PPS-seen bit. Software can clear
+bit 3 and read it again after more than a second to check that the pulse
+reaches the copy. A pulse at an edge at which the core is in reset, up to
+and including E3 of its release (section Resets), is not recorded.
 
 A field's stamp is the seconds count, the cycle count and the time-valid bit
 as they stand after the edge that samples the field's field sync word. The
@@ -281,7 +286,8 @@
 0x0014  ``THRESHOLD_HI``    RW     0           power threshold, bits 63:32
 0x0018  ``TRACK_GATE``      RW     16          13:0 pairing gate in sixteenths of a symbol
 0x001C  ``SECONDS_NEXT``    RW     0           seconds taken at the next pulse after a write
-0x0020  ``STATUS``          RO/W1C 0           0 overrun (sticky, write 1 to clear), 1 time valid, 2 seconds load pending
+0x0020  ``STATUS``          RO/W1C 0           0 overrun (sticky, write 1 to clear), 1 time valid, 2 seconds load pending,
+                                               3 PPS seen (sticky, write 1 to clear)
 0x0024  ``FIELD_COUNT``     RO     0           history field counter
 0x0028  ``DROPPED_FIELDS``  RO     0           field syncs ignored because both banks were owned
 0x002C  ``DROPPED_RECORDS`` RO     0           records dropped at a full record buffer
@@ -412,6 +418,8 @@
        checks ``STATUS`` bit 2.
    * - ``STATUS`` clear and an overrun in the same cycle
      - The overrun wins and bit 0 stays set.
+   * - ``STATUS`` clear of bit 3 and a pulse in the same cycle
+     - The pulse wins and bit 3 stays set.
    * - counter step and a read of the counter
      - The read returns the value before or after the step, never a mix.
    * - west beat while the copy sends its own record
diff -ruN a/model/addax_model.py b/model/addax_model.py
--- a/model/addax_model.py
+++ b/model/addax_model.py
@@ -406,24 +406,39 @@
 
 
 class Timebase:
-    """Seconds, cycle count, time-valid bit and pending load, one core edge at a time."""
+    """Seconds, cycle count, time-valid bit, pending load and pulse seen, one core edge at a time."""
 
     def __init__(self, release="1.1"):
         if release not in ("1.0", "1.1"):
             raise ModelError(f"unknown release {release}")
         self.release = release
+        self.reset()
+
+    def reset(self):
         self.seconds = 0
         self.cycles = 0
         self.time_valid = False
         self.load_pending = False
         self.seconds_next = 0
         self.flag = False
+        self.pps_seen = False
 
-    def edge(self, pulse=False, write=None):
-        """One edge: pulse is tb_pps_in as sampled, write a SECONDS_NEXT value set at this edge.
+    @property
+    def status(self):
+        """STATUS bits 3 to 1 as read, with bit 0 clear because the model has no overrun."""
+        return int(self.pps_seen) << 3 | int(self.load_pending) << 2 | int(self.time_valid) << 1
+
+    def edge(self, pulse=False, write=None, status=None, in_reset=False):
+        """One edge: pulse is tb_pps_in as sampled, write a SECONDS_NEXT value set at this edge,
+        status a value written to STATUS at this edge, in_reset an edge with the core in reset.
 
-        The pending flag of a write rises one edge after SECONDS_NEXT changes.
+        The pending flag of a write rises one edge after SECONDS_NEXT changes. An edge in
+        reset leaves every register at its reset value, so its pulse is not recorded.
         """
+        if in_reset:
+            self.reset()
+            return
+
         if pulse:
             self.cycles = 0
             if self.load_pending:
@@ -444,6 +459,12 @@
         if write is not None:
             self.seconds_next = write & 0xFFFFFFFF
 
+        # a pulse wins over a clear of bit 3 at the same edge
+        if pulse:
+            self.pps_seen = True
+        elif status is not None and status & 0x8:
+            self.pps_seen = False
+
 
 # whole case
 
diff -ruN a/rtl/addax_mep.sv b/rtl/addax_mep.sv
--- a/rtl/addax_mep.sv
+++ b/rtl/addax_mep.sv
@@ -494,6 +494,7 @@
     .seconds              (tb_seconds),
     .time_valid           (tb_time_valid),
     .load_pending         (tb_load_pending),
+    .pps                  (tb_pps_in),
     .field_count          (field_count),
     .overrun_event        (overrun_event),
     .dropped_field_event  (dropped_field_event),
diff -ruN a/rtl/mep_regs.sv b/rtl/mep_regs.sv
--- a/rtl/mep_regs.sv
+++ b/rtl/mep_regs.sv
@@ -22,6 +22,7 @@
   input  logic [31:0] seconds,
   input  logic        time_valid,
   input  logic        load_pending,
+  input  logic        pps,
   input  logic [31:0] field_count,
   input  logic        overrun_event,
   input  logic        dropped_field_event,
@@ -65,6 +66,7 @@
   logic        req_sync;
   logic        history_busy;
   logic        overrun;
+  logic        pps_seen;
   logic [31:0] dropped_fields;
   logic [31:0] dropped_records;
   logic [31:0] history_high;
@@ -100,7 +102,7 @@
       ADDR_THRESHOLD_HI:    read_value = threshold[63:32];
       ADDR_TRACK_GATE:      read_value = {18'd0, track_gate};
       ADDR_SECONDS_NEXT:    read_value = seconds_next;
-      ADDR_STATUS:          read_value = {29'd0, load_pending, time_valid, overrun};
+      ADDR_STATUS:          read_value = {28'd0, pps_seen, load_pending, time_valid, overrun};
       ADDR_FIELD_COUNT:     read_value = field_count;
       ADDR_DROPPED_FIELDS:  read_value = dropped_fields;
       ADDR_DROPPED_RECORDS: read_value = dropped_records;
@@ -220,10 +222,11 @@
     end
   end
 
-  // status and counters, a new overrun wins over a clear in the same cycle
+  // status and counters, a new event wins over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overrun         <= 1'b0;
+      pps_seen        <= 1'b0;
       dropped_fields  <= 32'd0;
       dropped_records <= 32'd0;
     end else begin
@@ -232,6 +235,11 @@
       end else if (write_status && req_wdata[0]) begin
         overrun <= 1'b0;
       end
+      if (pps) begin
+        pps_seen <= 1'b1;
+      end else if (write_status && req_wdata[3]) begin
+        pps_seen <= 1'b0;
+      end
       if (dropped_field_event) begin
         dropped_fields <= dropped_fields + 32'd1;
       end
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -263,6 +263,66 @@
     assert timebase.cycles == 19
 
 
+def pps_seen_trace(edges):
+    """pps_seen after each edge, from a timebase that saw one pulse at edge 0.
+
+    Each edge is a dict of Timebase.edge arguments.
+    """
+    timebase = model.Timebase()
+    timebase.edge(pulse=True)
+    assert timebase.pps_seen
+    trace = []
+    for arguments in edges:
+        timebase.edge(**arguments)
+        trace.append(timebase.pps_seen)
+    return trace, timebase
+
+
+def test_pulse_sets_pps_seen():
+    timebase = model.Timebase()
+    for _ in range(50):
+        timebase.edge()
+    assert not timebase.pps_seen and timebase.status == 0
+    timebase.edge(pulse=True)
+    assert timebase.pps_seen and timebase.status == 0b1000
+    timebase.edge(pulse=True)
+    assert timebase.pps_seen
+
+
+def test_pps_seen_is_sticky():
+    edges = [{}] * 200
+    edges += [{"status": 0x7}, {"status": 0xFFFF_FFF7}, {"write": 0x1234}, {"status": 0}]
+    trace, timebase = pps_seen_trace(edges)
+    assert all(trace)
+    assert timebase.status == 0b1100
+
+
+def test_write_one_clears_pps_seen():
+    trace, timebase = pps_seen_trace([{}, {"status": 0x8}, {}, {"pulse": True}, {"status": 0xF}])
+    assert trace == [True, False, False, True, False]
+    assert timebase.status == 0
+
+
+def test_pulse_wins_over_clear():
+    trace, _ = pps_seen_trace([{"pulse": True, "status": 0x8}, {}, {"status": 0x8},
+                               {"pulse": True, "status": 0xFFFF_FFFF}])
+    assert trace == [True, True, False, True]
+
+
+def test_reset_clears_pps_seen():
+    trace, timebase = pps_seen_trace([{}, {"in_reset": True}, {}, {}])
+    assert trace == [True, False, False, False]
+    assert timebase.status == 0 and timebase.cycles == 2
+
+
+def test_pulse_in_reset_is_not_recorded():
+    edges = [{"in_reset": True}, {"pulse": True, "in_reset": True}, {"in_reset": True}, {}, {}]
+    edges += [{"pulse": True}]
+    trace, timebase = pps_seen_trace(edges)
+    assert trace == [False, False, False, False, False, True]
+    assert timebase.seconds == 1 and timebase.cycles == 0
+
+
 @pytest.mark.parametrize("name", CASE_FOLDERS)
 def test_case_files_match_model(name):
     _, failures = model.check_case(CASES / name)
diff --git a/tb/README.rst b/tb/README.rst
index 71a19c5..4df20e4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,56 +38,70 @@
 ``mep_pps_generator``     Single or periodic pulses. It checks ``tb_pps_out`` against the pulse
                           one register per copy later.
 ``mep_record_scoreboard`` Records of one slot against a case file or a pushed list, with the
-                          stamp of each record against the bench's own timebase.
+                          stamp of each record against the bench's own timebase, and
+                          ``STATUS`` bit 3 from the pulses and core resets.
 ========================= ==================================================================
 
 Runs of ``addax_mep_tb``
 ------------------------
 
-============== =========== =======================================================================
-run            case        checks
-============== =========== =======================================================================
-``workload``   workload    sustained nominal rate, every record, ``FIGURE segment_cycles N`` from
-                           ``SEGMENT_CYCLES`` (832 cycles per pass), counters after the last field
-``axi``        window      lag window and threshold through the records, ``SLOT``, read-back,
-                           unmapped and read-only addresses, history sweeps across field ends,
-                           the low-then-high latch rule, a loaded second
-``chain``      workload    pass-through latency while idle (``FIGURE passthrough_cycles``, 3
-                           cycles), a cut upstream record and its discarded tail, upstream and
-                           local records under downstream stalls, ``DROPPED_RECORDS``
-``fields``     short       fields of 1 to 4 segments and an early field sync, after a lead-in of
-                           258,944 random symbols without sync flags at one symbol a cycle, so
-                           that the capture count passes 2\ :sup:`18` while a segment of the
-                           second field is correlated
-``pps``        window      pulses inside a field and between a field and its records, time
-                           valid only after a loaded second, ``STATUS`` bits 1 and 2, ``SECONDS``,
-                           then the seconds sweep (below)
-``overrun``    workload    one symbol in three cycles: sticky ``STATUS`` bit 0, write one to clear,
-                           overrun flag in records and history
-``reset_core`` window      core reset inside a record, a register read and a pulse, chain ports in
-                           reset, a write and an upstream tail waiting through it, the access in
-                           the first cycle after it, upstream tail discarded, the whole case
-                           again after it
-``reset_axi``  window      register reset inside a read and inside a write, no response during
-                           it, registers kept, records unaffected
-``reset_min``  none        both resets at 128 ns, alone and together, from the power-up state
-                           and in each core cycle of a register write and read, with the stream
-                           at one symbol in two cycles and a pulse every 29 cycles, so that words
-                           arrive at E4 and pulses fall inside resets of each kind
-``dense``      dense       32 echoes a field at threshold 0 with peaks at lags 0 and 511, every
-                           record and the whole history, upstream records back to back while the
-                           sink stalls in a burst of local records, which then alternate at the
-                           merge, and two random fields with ``LAG_LO`` above ``LAG_HI`` at one
-                           symbol in 16 cycles, which give no records and still count
-``long_field`` none        one random field of 517 segments at one symbol a cycle, ``STATUS`` bit
-                           0 set by its first 313 segments, cleared at segment 400 and still clear
-                           at the end because later segments are not correlated, 32 records with
-                           the overrun flag
-``full_scale`` full_scale  one field of 89 segments at one symbol in nine cycles, whose lags 59
-                           and 60 correlate to nearly 2\ :sup:`30` with opposite signs, so that
-                           the first kernel subtraction gives -2,093,180,320, just above the
-                           32-bit limit, every record and the history, no overrun
-============== =========== =======================================================================
+======================== =========== =======================================================================
+run                      case        checks
+======================== =========== =======================================================================
+``workload``             workload    sustained nominal rate, every record, ``FIGURE segment_cycles N`` from
+                                     ``SEGMENT_CYCLES`` (832 cycles per pass), counters after the last field
+``axi``                  window      lag window and threshold through the records, ``SLOT``, read-back,
+                                     unmapped and read-only addresses, history sweeps across field ends,
+                                     the low-then-high latch rule, a loaded second
+``chain``                workload    pass-through latency while idle (``FIGURE passthrough_cycles``, 3
+                                     cycles), a cut upstream record and its discarded tail, upstream and
+                                     local records under downstream stalls, ``DROPPED_RECORDS``
+``fields``               short       fields of 1 to 4 segments and an early field sync, after a lead-in of
+                                     258,944 random symbols without sync flags at one symbol a cycle, so
+                                     that the capture count passes 2\ :sup:`18` while a segment of the
+                                     second field is correlated
+``pps``                  window      pulses inside a field and between a field and its records, time
+                                     valid only after a loaded second, ``STATUS`` bits 1 and 2, ``SECONDS``,
+                                     then the seconds sweep (below), then from both resets again the
+                                     ``pps_seen`` sticky, clear, clear against a pulse and reset checks
+``overrun``              workload    one symbol in three cycles: sticky ``STATUS`` bit 0, write one to clear,
+                                     overrun flag in records and history
+``reset_core``           window      core reset inside a record, a register read and a pulse, chain ports in
+                                     reset, a write and an upstream tail waiting through it, the access in
+                                     the first cycle after it, upstream tail discarded, the whole case
+                                     again after it
+``reset_axi``            window      register reset inside a read and inside a write, no response during
+                                     it, registers kept, records unaffected
+``reset_min``            none        both resets at 128 ns, alone and together, from the power-up state
+                                     and in each core cycle of a register write and read, with the stream
+                                     at one symbol in two cycles and a pulse every 29 cycles, so that words
+                                     arrive at E4 and pulses fall inside resets of each kind
+``dense``                dense       32 echoes a field at threshold 0 with peaks at lags 0 and 511, every
+                                     record and the whole history, upstream records back to back while the
+                                     sink stalls in a burst of local records, which then alternate at the
+                                     merge, and two random fields with ``LAG_LO`` above ``LAG_HI`` at one
+                                     symbol in 16 cycles, which give no records and still count
+``long_field``           none        one random field of 517 segments at one symbol a cycle, ``STATUS`` bit
+                                     0 set by its first 313 segments, cleared at segment 400 and still clear
+                                     at the end because later segments are not correlated, 32 records with
+                                     the overrun flag
+``full_scale``           full_scale  one field of 89 segments at one symbol in nine cycles, whose lags 59
+                                     and 60 correlate to nearly 2\ :sup:`30` with opposite signs, so that
+                                     the first kernel subtraction gives -2,093,180,320, just above the
+                                     32-bit limit, every record and the history, no overrun
+``pps_seen_set``         none        a pulse sets ``STATUS`` bit 3, which then reads with bit 2 while a
+                                     second is loaded, with bit 1 after it and with bit 0 after an
+                                     overrun at one symbol a cycle, and clearing bit 0 leaves it
+``pps_seen_sticky``      none        bit 3 over back-to-back reads, 20 reads between register writes up
+                                     to 5,000 cycles apart, a second pulse and 100,000 idle cycles
+``pps_seen_clear``       none        writes of 0, of ones to bits 2:0 and of ones to every bit but 3 leave
+                                     bit 3, a write of 1 to bit 3 clears it alone, a later pulse sets it
+                                     again, a write of all ones clears it
+``pps_seen_clear_pulse`` none        a clearing write against a pulse on each of 40 edges (below)
+``pps_seen_reset``       none        ``axi_rst_n`` alone keeps bit 3 and records a pulse during it,
+                                     ``rst_n`` alone clears it, and no pulse during a core reset or at E3
+                                     is recorded, while one at E4 is
+======================== =========== =======================================================================
 
 ``reset_min`` starts from a random state when the simulator's random reset
 is requested (``+verilator+rand+reset+2``).
@@ -195,6 +209,32 @@
 third values carry the rule. On the RTL of release 1.0, which lacks the
 rule, the trial with the pulse at ``w + 1`` fails.
 
+PPS seen
+--------
+
+Each ``pps_seen`` run begins with a pulse after which ``STATUS`` bit 3 must
+read 1, and ends at once with a message of its own if it does not. Each
+run therefore fails on a core whose bit 3 is constant 0, as in release 2.0,
+and ``make eco-bench-first`` checks every message there. The scoreboard
+records a pulse only from E4 on and clears the bit in a core reset. The
+final checks of every run with a case compare ``STATUS`` bit 3 with it.
+The sign-off bench takes twelve runs at most, so its ``pps`` run goes on
+with the sticky, clear, clear against a pulse and reset checks, each from
+both resets again. The set run, with its overrun field, runs alone.
+
+The clear against a pulse needs the edge ``w`` at which a register write
+takes effect, which the ports do not show. The run finds it from
+``SECONDS_NEXT`` as the seconds sweep does: with a load pending, the first
+pulse that takes the second value is the one at ``w + 1``. It then starts a
+write of 1 to bit 3 from an edge ``a`` at the same phase to both clocks and
+samples a pulse at ``a + d``, for ``d`` = 1 to 40. The bit must read 1 after
+the pulse at ``w`` and every later one, and 0 after the pulse at ``w - 1``
+and every earlier one. This relies on a ``STATUS`` write taking effect at
+the same edge as a ``SECONDS_NEXT`` write started at the same phase, since
+both cross the same handshake. A core on which the clear wins and the
+``STATUS`` write lands one edge earlier than the ``SECONDS_NEXT`` write
+would pass.
+
 Lane counts
 -----------
 
--- a/tb/addax_mep_tb.sv
+++ b/tb/addax_mep_tb.sv
@@ -740,6 +740,8 @@
       u_axi.read_ok(STATUS, value);
       if (value[0])
         fail("STATUS reports an overrun at the nominal rate");
+      if (value[3] !== u_local.pps_seen)
+        fail($sformatf("STATUS bit 3 is %b after the last field, while the pulses give %b", value[3], u_local.pps_seen));
       if (u_local.missing() != 0 || u_local.skipped != 0)
         fail($sformatf("%0d of %0d records missing", u_local.missing() + u_local.skipped, case_records));
     end else begin
@@ -1734,6 +1736,306 @@
       fail("no pulse was sent during a core reset");
   endtask
 
+  // PPS_SEEN, STATUS bit 3
+  // Every run starts with a pulse that must set the bit, so that each fails on a core whose
+  // bit 3 is constant 0, and with its own message.
+  task automatic first_pulse(input string message, output bit seen);
+    logic [31:0] value;
+    u_pps.pulse();
+    u_axi.read_ok(STATUS, value);
+    seen = value[3];
+    if (!seen)
+      fail(message);
+  endtask
+
+  task automatic expect_pps_seen(input bit expected, input string message);
+    logic [31:0] value;
+    u_axi.read_ok(STATUS, value);
+    if (value[3] !== expected)
+      fail(message);
+  endtask
+
+  task automatic run_pps_seen_set();
+    bit seen;
+    bring_up(200.0);
+    u_local.compare = 1'b0;
+    u_axi.expect_read(STATUS, 32'h0, "STATUS before the first pulse");
+    first_pulse("PPS_SEEN clear after a pulse", seen);
+    if (!seen)
+      return;
+    u_axi.expect_read(STATUS, 32'h0000_0008, "STATUS after a pulse without a load");
+
+    // time valid and load pending beside it
+    u_local.seconds_write_begin();
+    write_check(SECONDS_NEXT, 32'h0000_0100);
+    u_local.seconds_written(32'h0000_0100);
+    u_axi.expect_read(STATUS, 32'h0000_000C, "STATUS with a load pending after a pulse");
+    u_pps.pulse();
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after the loading pulse");
+    u_axi.expect_read(SECONDS, 32'h0000_0100, "SECONDS after the loading pulse");
+
+    // overrun beside it, from a field at one symbol a cycle
+    u_stream.set_rate(1, 1);
+    u_stream.play_lead_in(100);
+    u_stream.play_field(8, 1'b0);
+    u_axi.expect_read(STATUS, 32'h0000_000B, "STATUS after an overrun");
+
+    // The overrun can be raised again until the field's last pass, so bit 0 is cleared after it.
+    wait_fields_done(1);
+    u_axi.write_ok(STATUS, 32'h0000_0001);
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after bit 0 is cleared");
+  endtask
+
+  task automatic run_pps_seen_sticky();
+    logic [31:0] value;
+    bit seen;
+    int index;
+    int lost;
+    bring_up(200.0);
+    first_pulse("PPS_SEEN clear after the pulse that the sticky reads follow", seen);
+    if (!seen)
+      return;
+
+    // back-to-back reads
+    lost = 0;
+    for (int k = 0; k < 10; k++) begin
+      u_axi.read_ok(STATUS, value);
+      if (!value[3])
+        lost++;
+    end
+    if (lost != 0)
+      fail($sformatf("PPS_SEEN clear in %0d of 10 back-to-back reads after the pulse", lost));
+
+    // idle time, other registers read and written, and a second pulse
+    for (int k = 0; k < 20; k++) begin
+      wait_cycles($urandom_range(5000, 500));
+      index = $urandom_range(7, 2);
+      write_check(14'(4 * index), $urandom & rw_mask[index]);
+      check_rw_registers("between sticky reads");
+      if (k == 10)
+        u_pps.pulse();
+      u_axi.read_ok(STATUS, value);
+      if (!value[3]) begin
+        fail($sformatf("PPS_SEEN lost before sticky read %0d", k));
+        break;
+      end
+    end
+    wait_cycles(100000);
+    expect_pps_seen(1'b1, "PPS_SEEN lost after 100,000 idle cycles");
+  endtask
+
+  task automatic run_pps_seen_clear();
+    bit seen;
+    bring_up(200.0);
+    first_pulse("PPS_SEEN clear after the pulse before the clearing writes", seen);
+    if (!seen)
+      return;
+
+    // time valid set, so that a write to bit 3 is seen to leave bits 2:0
+    u_local.seconds_write_begin();
+    write_check(SECONDS_NEXT, 32'h0000_0200);
+    u_local.seconds_written(32'h0000_0200);
+    u_pps.pulse();
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after the loading pulse");
+
+    // writes that must leave it
+    u_axi.write_ok(STATUS, 32'h0000_0000);
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a write of 0");
+    u_axi.write_ok(STATUS, 32'h0000_0007);
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a write of 1 to bits 2:0");
+    u_axi.write_ok(STATUS, 32'hFFFF_FFF7);
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a write of 1 to every bit but 3");
+
+    // write one to clear
+    u_axi.write_ok(STATUS, 32'h0000_0008);
+    u_axi.expect_read(STATUS, 32'h0000_0002, "STATUS after a write of 1 to bit 3");
+    wait_cycles(1000);
+    u_axi.expect_read(STATUS, 32'h0000_0002, "STATUS 1,000 cycles after the clear");
+
+    // set again, then cleared with every other bit written as well
+    u_pps.pulse();
+    u_axi.expect_read(STATUS, 32'h0000_000A, "STATUS after a pulse that follows the clear");
+    u_axi.write_ok(STATUS, 32'hFFFF_FFFF);
+    u_axi.expect_read(STATUS, 32'h0000_0002, "STATUS after a write of all ones");
+  endtask
+
+  // a clearing write against a pulse on every edge around it
+  // A write's edge w is not seen at the ports. It is found from SECONDS_NEXT with a load
+  // pending, where the first pulse to take the second value is the one at w + 1. The STATUS
+  // write is then started at the same phase, so it takes effect at the same edge, and its
+  // pulse at w must leave the bit set while one at w - 1 is cleared.
+  task automatic run_pps_seen_clear_pulse();
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    bit seen;
+    bit observed [1:SWEEP_EDGES];
+    bit expected;
+    longint anchor;
+    int latency;
+    int offset;
+    string pattern;
+    bring_up(200.0);
+    first_pulse("PPS_SEEN clear after the pulse before the clear against a pulse", seen);
+    if (!seen)
+      return;
+
+    // edge of a register write
+    latency = -1;
+    for (int d = 1; d <= SWEEP_EDGES && latency < 0; d++) begin
+      earlier = 32'h6000_0000 + 32'(d << 8);
+      later = 32'h7000_0000 + 32'(d << 8);
+      u_axi.write_ok(SECONDS_NEXT, earlier);
+      wait_cycles(20);
+      anchor_edge(anchor);
+      fork
+        u_axi.write_ok(SECONDS_NEXT, later);
+        pulse_at_edge(anchor + d);
+      join
+      u_axi.read_ok(SECONDS, value);
+      if (value === later)
+        latency = d - 1;
+      else if (value !== earlier)
+        fail($sformatf("write edge trial %0d: SECONDS %h, written %h then %h", d, value, earlier, later));
+    end
+    if (latency < 2 || latency > SWEEP_EDGES - 3) begin
+      fail($sformatf("register write edge not found two edges or more inside the %0d edges", SWEEP_EDGES));
+      return;
+    end
+    $display("pps_seen: a register write takes effect %0d edges after it began", latency);
+
+    // clear with a pulse at a + d
+    for (int d = 1; d <= SWEEP_EDGES; d++) begin
+      u_pps.pulse();
+      expect_pps_seen(1'b1, $sformatf("PPS_SEEN clear after the pulse that starts trial %0d", d));
+      wait_cycles(20);
+      anchor_edge(anchor);
+      fork
+        u_axi.write_ok(STATUS, 32'h0000_0008);
+        pulse_at_edge(anchor + d);
+      join
+      u_axi.read_ok(STATUS, value);
+      observed[d] = value[3];
+    end
+    pattern = "";
+    for (int d = 1; d <= SWEEP_EDGES; d++)
+      pattern = {pattern, observed[d] ? "1" : "0"};
+    $display("pps_seen: bit 3 after a clear with a pulse 1 to %0d edges after the write began: %s", SWEEP_EDGES, pattern);
+
+    // the pulse on the write's edge, the one before it, then the rest
+    if (observed[latency] !== 1'b1)
+      fail("PPS_SEEN cleared by a write whose edge samples a pulse");
+    if (observed[latency - 1] !== 1'b0)
+      fail("PPS_SEEN set after a clearing write one edge after a pulse");
+    for (int d = 1; d <= SWEEP_EDGES; d++) begin
+      offset = d - latency;
+      expected = (d >= latency);
+      if (offset < -1 || offset > 0)
+        if (observed[d] !== expected)
+          fail($sformatf("clear against a pulse at w %s %0d: PPS_SEEN %b, expected %b",
+                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, observed[d], expected));
+    end
+  endtask
+
+  // pulse sampled at edge En after rst_n rises, for n from 2
+  task automatic pulse_at_release_edge(input int n);
+    while (release_edge < n - 2) begin
+      @(posedge clk);
+      #(2.0);
+    end
+    u_pps.pulse();
+  endtask
+
+  task automatic run_pps_seen_reset();
+    bit seen;
+    bring_up(200.0);
+    u_local.check_time = 1'b0;
+    first_pulse("PPS_SEEN clear after the pulse before the resets", seen);
+    if (!seen)
+      return;
+
+    // register reset alone keeps it and records a pulse
+    skew();
+    axi_rst_n = 1'b0;
+    #(RESET_MIN_NS);
+    axi_rst_n = 1'b1;
+    expect_pps_seen(1'b1, "PPS_SEEN cleared by the register reset alone");
+    u_axi.write_ok(STATUS, 32'h0000_0008);
+    expect_pps_seen(1'b0, "PPS_SEEN not cleared by a write of 1 before the second register reset");
+    skew();
+    axi_rst_n = 1'b0;
+    fork
+      #(RESET_MIN_NS);
+      begin
+        wait_cycles(4);
+        u_pps.pulse();
+      end
+    join
+    axi_rst_n = 1'b1;
+    expect_pps_seen(1'b1, "pulse during the register reset alone not recorded");
+
+    // core reset alone clears it
+    skew();
+    core_reset_assert();
+    #(RESET_MIN_NS);
+    rst_n = 1'b1;
+    expect_pps_seen(1'b0, "PPS_SEEN still set after the core reset alone");
+
+    // a pulse inside the core reset
+    u_pps.pulse();
+    expect_pps_seen(1'b1, "PPS_SEEN clear after the pulse before the core reset with a pulse");
+    skew();
+    core_reset_assert();
+    fork
+      #(RESET_MIN_NS);
+      begin
+        wait_cycles(4);
+        u_pps.pulse();
+      end
+    join
+    rst_n = 1'b1;
+    expect_pps_seen(1'b0, "PPS_SEEN set by a pulse during the core reset");
+
+    // E3 is the last edge in reset, E4 the first out of it
+    skew();
+    core_reset_assert();
+    #(RESET_MIN_NS);
+    rst_n = 1'b1;
+    pulse_at_release_edge(3);
+    expect_pps_seen(1'b0, "PPS_SEEN set by a pulse at E3");
+    skew();
+    core_reset_assert();
+    #(RESET_MIN_NS);
+    rst_n = 1'b1;
+    pulse_at_release_edge(4);
+    expect_pps_seen(1'b1, "PPS_SEEN clear after a pulse at E4");
+    if (pps_in_reset < 1)
+      fail("no pulse was sent during a core reset");
+  endtask
+
+  // Both resets again, for a further check in the same run: the sign-off
+  // bench allows twelve runs, so the PPS_SEEN checks follow the pulse run.
+  task automatic reset_both();
+    u_sink.armed = 1'b0;
+    u_source.set_active(1'b0);
+    wait_cycles(20);
+    skew();
+    core_reset_assert();
+    axi_rst_n = 1'b0;
+  endtask
+
+  task automatic run_pps_and_seen();
+    run_pps();
+    reset_both();
+    run_pps_seen_sticky();
+    reset_both();
+    run_pps_seen_clear();
+    reset_both();
+    run_pps_seen_clear_pulse();
+    reset_both();
+    run_pps_seen_reset();
+  endtask
+
   task automatic finish_bench();
     int total;
     report_release();
@@ -1796,7 +2098,7 @@
       "fields":     run_fields();
       "axi":        run_axi();
       "overrun":    run_overrun();
-      "pps":        run_pps();
+      "pps":        run_pps_and_seen();
       "chain":      run_chain();
       "reset_core": run_reset_core();
       "reset_axi":  run_reset_axi();
@@ -1804,6 +2106,11 @@
       "dense":      run_dense();
       "long_field": run_long_field();
       "full_scale": run_full_scale();
+      "pps_seen_set":         run_pps_seen_set();
+      "pps_seen_sticky":      run_pps_seen_sticky();
+      "pps_seen_clear":       run_pps_seen_clear();
+      "pps_seen_clear_pulse": run_pps_seen_clear_pulse();
+      "pps_seen_reset":       run_pps_seen_reset();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
--- a/tb/addax_pair_tb.sv
+++ b/tb/addax_pair_tb.sv
@@ -1091,13 +1091,13 @@
         final_sweep(1'b0, int'(west_config[6]));
         check_history_latch(1'b0);
         reg_expect(1'b0, SECONDS, u_west_records.seconds_now(), "SECONDS");
-        reg_expect(1'b0, STATUS, 32'h0000_0002, "STATUS");
+        reg_expect(1'b0, STATUS, {28'h0, u_west_records.pps_seen, 3'b010}, "STATUS");
       end
       begin
         final_sweep(1'b1, int'(east_config[6]));
         check_history_latch(1'b1);
         reg_expect(1'b1, SECONDS, u_east_records.seconds_now(), "SECONDS");
-        reg_expect(1'b1, STATUS, 32'h0000_0002, "STATUS");
+        reg_expect(1'b1, STATUS, {28'h0, u_east_records.pps_seen, 3'b010}, "STATUS");
       end
     join
     check_dropped(1'b1, 1'b1);
--- a/tb/mep_record_scoreboard.sv
+++ b/tb/mep_record_scoreboard.sv
@@ -57,6 +57,11 @@
   int     since_release;
   longint write_begin_edge;
 
+  // STATUS bit 3
+  bit     pps_seen;
+  bit     pulse_before_edge;
+  int     edges_since_release;
+
   // deferred timebase, for writes whose edge at the core is found afterwards
   bit     deferring;
   longint defer_edge;
@@ -118,6 +123,9 @@
     epoch = 0;
     previous_valid = 1'b0;
     in_reset = 1'b0;
+    pps_seen = 1'b0;
+    pulse_before_edge = 1'b0;
+    edges_since_release = 0;
     clear_timebase();
     clear_fields(0);
     clear_fields(1);
@@ -336,6 +344,27 @@
     end
   end
 
+  // PPS_SEEN as the copy records it
+  // The registers leave reset at E4, so a pulse sampled at E1 to E3 is not recorded. The
+  // pulse is taken at the falling edge, because in the pair it comes from the west copy's
+  // register, and the core reset at the rising edge, where the bench never moves it.
+  always begin
+    @(negedge clk);
+    pulse_before_edge = (pps === 1'b1);
+  end
+
+  always begin
+    @(posedge clk);
+    if (!rst_n) begin
+      pps_seen = 1'b0;
+      edges_since_release = 0;
+    end else if (edges_since_release < 3) begin
+      edges_since_release++;
+    end else if (pulse_before_edge) begin
+      pps_seen = 1'b1;
+    end
+  end
+
   function automatic bit stamp_matches(input int e, input int field, input logic [203:0] beats);
     return beats[7] == field_valid[e][field]
         && beats[34 +: 32] == field_seconds[e][field]
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -282,7 +282,8 @@
       errors++;
     end
     expect_read(14'h0008, 32'h0000_0005);
-    expect_read(14'h0020, 32'h0000_0000);
+    // the pulse above sets PPS_SEEN, STATUS bit 3
+    expect_read(14'h0020, 32'h0000_0008);
 
     repeat (RUN_CYCLES) @(posedge clk);
     #(CLK_PERIOD / 4);
