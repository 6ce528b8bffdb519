Release 2.1: the PPS seen ECO
=============================

Release 2.1 makes ``STATUS`` bit 3 ``PPS_SEEN`` by a metal-only ECO on the
routed layout of release 2.0 (commit 8e1256f), the first use of its spare
cells. ``make eco-route`` runs the stage from the base's routed database,
netlist, DEF and parasitics. Every figure below is from one build in a
working folder at 4 threads, whose ECO stage is that of commit cfdcaa0,
unless a line says otherwise.

Edit list
---------

The edit list was written by the stage's first step and stated before the
sign-off run: one spare group, 25 pin edits, 8 new nets and 10 existing nets
whose pins change, 18 nets in all. The frozen goal ``nets_rerouted`` is set
to that count.

==================== ======= ======================= ==========================
cell                 pin     old net                 new net
==================== ======= ======================= ==========================
spare_12_6_mux2      S       spare_12_6_high         _061848_ (write strobe)
spare_12_6_mux2      A1      spare_12_6_low_1        _051128_ (STATUS word)
spare_12_6_mux2      X       (open)                  eco_pps_status_write
spare_12_6_nand2_0   A       spare_12_6_high         eco_pps_status_write
spare_12_6_nand2_0   B       spare_12_6_high         u_axi.req_wdata[3]
spare_12_6_nand2_0   Y       (open)                  eco_pps_clear_n
spare_12_6_nand2_1   A       spare_12_6_high         eco_pps_seen
spare_12_6_nand2_1   B       spare_12_6_high         eco_pps_clear_n
spare_12_6_nand2_1   Y       (open)                  eco_pps_hold_n
spare_12_6_inv_0     A       spare_12_6_low_0        net100100 (pulse)
spare_12_6_inv_0     Y       (open)                  eco_pps_pulse_n
spare_12_6_o21ai     A1      spare_12_6_low_1        eco_pps_pulse_n
spare_12_6_o21ai     B1      spare_12_6_low_1        eco_pps_hold_n
spare_12_6_o21ai     Y       (open)                  eco_pps_seen_next
spare_12_6_flop      D       spare_12_6_low_1        eco_pps_seen_next
spare_12_6_flop      CLK     spare_12_6_low_0        clknet_leaf_549_clk
spare_12_6_flop      RESET_B spare_12_6_low_1        reset_control_1_336
spare_12_6_flop      Q       (open)                  eco_pps_seen
spare_12_6_a21oi     A1      spare_12_6_high         _051128_ (STATUS word)
spare_12_6_a21oi     A2      spare_12_6_high         eco_pps_seen
spare_12_6_inv_1     A       spare_12_6_low_0        _070286_ (read term)
spare_12_6_inv_1     Y       (open)                  eco_pps_read_term
spare_12_6_a21oi     B1      spare_12_6_high         eco_pps_read_term
spare_12_6_a21oi     Y       (open)                  eco_pps_read_value
_149415_             A1      _070286_                eco_pps_read_value
==================== ======= ======================= ==========================

The next state is ``pulse | (q & ~(write & word & wdata[3]))``: the mux
forms ``write & word``, ``nand2_0`` the inverted clear, ``nand2_1`` the
inverted hold, and the ``o21ai`` with ``A2`` left on its tie low gives the
next state from the inverted pulse. The read-back joins the read value's OR
tree of bit 3: the term ``_070286_`` is inverted there, so its one load now
takes ``_070286_ & ~(word & q)``. The group's ``nor2`` cells and ``buf`` stay
tied, since no hold pad was needed. ``spare_12_6_tie_high`` loses all eight
of its loads and keeps its net with no load.

How the nets were chosen
------------------------

* The nets of the function are found in the routed netlist by their logic
  function (``flow/mep/eco_nets.py``), by 2,048 random vectors over every
  register, macro and port, half of them drawn with the ``STATUS`` address
  and half with the block idle and a request waiting. The STATUS word
  (``_051128_``) and the write strobe (``_061848_``) each have one net of
  their function. No net carries the write of STATUS, nor the read of it,
  whole, which is why the mux forms the write and the read-back joins a
  term of the read value. Of the read value's cone of 88 nets, 7 terms of
  one load take the STATUS term and give the new next state of
  ``rsp_rdata[3]`` in every vector.
* Of the candidates, the stage takes the one wired lowest, then the nearest
  the group: ``u_axi.req_wdata[3]`` (wired up to Metal4, 3 loads) before its
  buffered copy ``net86165`` (up to Metal5), and the pulse net ``net100100``
  (up to Metal3), a net equal to ``tb_pps_in`` that drives the timebase's
  logic. The base has no delay cell on ``tb_pps_in``; its repairs left a
  chain of buffers and inverters there, and the pulse is taken behind it.
* Clock: ``clknet_leaf_549_clk``, the ungated ``clk`` leaf nearest the
  STATUS logic with at most seven sinks (6) and no wire from Via3 up, whose
  latest sink with 30 ps added keeps the skew within 0.6 ns at every corner.
  Its sinks lie inside the window of the base, so the window stays 1.605 to
  2.168 ns at slow (0.563 ns).
* Reset: ``reset_control_1_336``, the net of the control region's
  distribution tree with at most seven loads (7) nearest the clock leaf. The
  control region's register holds the STATUS register's reset in the RTL.
* Spare group: ``spare_12_6``, the group nearest both.

Routing with the other nets held
--------------------------------

The stage reads the base's final DEF, applies the edit list, makes every
other net's wire special wire, and routes the 18 nets with their layers held
to Metal2 to Metal3 (``set_net_routing``). A net that only gains a pin keeps
its wire, and the router adds the branch. The 18 routed nets are then
spliced into the base's DEF text, so that each of the 118,760 other nets is
the base's text exactly::

   eco route: 25 pin edits; nets: 8 new, 4 losing a pin, 6 only gaining, 0 removed
   eco route: 118523 nets held as special wire, 1926356 shapes
   eco route: _051128_ kept 32 of 32 shapes, 3 of them from Via3 up, and has 16 new
   eco route: u_axi.req_wdata\[3\] kept 19 of 20 shapes, 3 of them from Via3 up, and has 14 new
   eco route: 18 nets routed, 1 shapes of the gaining nets moved
   eco splice: 118778 nets, 10 rerouted, 8 new, 0 removed, 118760 held as in the base

The router ended with no violation. The stream takes the base's device fill
(below), and its metal fill is drawn again from the wires.

Masks
-----

``make eco-masks`` compares the two streams layer by layer, fill included
(``flow/mep/eco_masks.py``, run on the streams of release 2.0 and of the
ECO)::

   eco masks: Activ      same           0 shapes of difference,        0.0 um2
   eco masks: Metal1     same           0 shapes of difference,        0.0 um2
   eco masks: Via1       changed       23 shapes of difference,        0.7 um2
   eco masks: Metal2     changed      294 shapes of difference,      798.1 um2
   eco masks: Via2       changed       74 shapes of difference,        2.7 um2
   eco masks: Metal3     changed      212 shapes of difference,      826.6 um2
   eco masks: Via3       same           0 shapes of difference,        0.0 um2
   eco masks: 4 masks changed: Via1 Metal2 Via2 Metal3

Four masks change: Via1, Metal2, Via2 and Metal3. GatPoly, Cont, Metal4 to
TopMetal2 and every via from Via3 up are the same as well (lines left out
above). Metal1 is unchanged because each new Via1 lands inside a cell's
Metal1 pin, and the Metal1 fill, drawn from the same shapes, comes out the
same.

Figures
-------

The ECO's configuration was run whole at commit 7cb81cf, on the
layout above, with ``--record``::

    signoff run signoff/addax_mep_eco.toml -j 8 --record     5,445 s, exit 0

``SIGNOFF PASS addax_mep_eco: 30 passed; not applicable: rebuilt, levels,
faults, record``. Report lines::

    PASS  frozen       13 of 13 items passed, 1090 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 5431 s
    PASS  goals        7 of 7 items passed, 0 s

============================== ===================== =====================
figure                         release 2.0 (8e1256f) release 2.1 (ECO)
============================== ===================== =====================
cells added, removed, resized  n/a                   0, 0, 0
cells moved                    n/a                   0
nets rerouted (goal 18)        n/a                   18
setup, slow                    +0.712 ns             +0.712 ns
hold, fast                     +0.094 ns             +0.094 ns
shift setup, slow              +7.641 ns             +7.641 ns
clock insertion, slow (own)    2.168 ns              2.168 ns
clock skew with SRAM pins      0.563 ns              0.563 ns
reset buffers in series        4                     4
recovery, removal              +5.311, +0.270 ns     +5.311, +0.270 ns
static drop                    0.05%, 0.607 mV       0.05%, 0.607 mV
power, workload                106.4 mW              106.4 mW
router markers, DRC, LVS       0, clean, clean       0, clean, clean
Liberty against the macro      13 ps                 13 ps
pair flat against models       21 ps                 20 ps
mutants, control mutants       100%, 90%             100%, 90%
coverage, lines and branches   99.7%, 98.0%          99.7%, 98.0%
============================== ===================== =====================

Release 2.0's figures are those of its own record (Release 2.0: whole
sign-off of the static drop closure). The insertion, skew, reset and
Liberty lines are the project's own checks on the ECO's layout and views
(``make eco-own-checks``, at commit 784f4d4), and the pair's flat timing is
``make pair-flat-timing`` on the pair laid out on the ECO's copies. The new
paths have room: at slow the register's data input has +1.66 ns of setup,
the read-back into ``rsp_rdata[3]`` +2.33 ns against its 8 ns bound, and at
fast the data input +0.19 ns of hold in the router's own timing.

Pair, hand-off and CI
---------------------

The pair was laid out on the ECO's copies (``make pair-gds``) and run whole
after the ECO's configuration, in the same folder::

    signoff run signoff/addax_pair.toml -j 8     1,594 s, exit 0

``SIGNOFF OPEN addax_pair (not signed off): 29 passed; open: sdc``, on its
two ``tool:`` port-budget rows alone, as for release 2.0. Setup +0.927 ns,
hold +0.169 ns, 213.1 mW, and its record check passed 16 of 16 against
release 2.0's pair. ``make pair-flat-timing`` agreed with the models within
20 ps in every group.

``make eco-handoff`` at commit c432fc7 wrote 17 files to ``build/handoff_eco``, clean, the 16 of
release 2.0's set and ``addax_mep_used_spares.csv``, with the verdict PASS
from the ECO configuration's report, whose layout, stream and netlist are
the set's.

``.ci/run`` on a fresh clone of 784f4d4 with an empty ``HOME`` passed 9 of
9 steps in 2,409 s, while the pair's run and the release bars ran beside
it: the layout line took 2,407 s (``ci-flow`` 1,574 s, with the ECO stage
and its views ahead of the pair), and the function line 2,347 s, of which
``eco-bench-first`` took 1,006 s.

The release bars were run in the same folder after the pair::

    signoff run signoff/addax_mep_eco.toml --release -j 8     2,924 s, exit 0

``SIGNOFF PASS addax_mep_eco: 31 passed; not applicable: rebuilt, levels,
faults``, with ``record`` 17 of 17 against the rows that the whole run
wrote.

The whole ``make signoff`` on a fresh clone of the release commit, 35a0fcc,
with ``make eco-handoff`` and the release bars after it, is the run record
Release 2.1: whole sign-off on a fresh clone. Its runs wrote every figure of
the runs above again without a change.

What failed on the way
----------------------

* A top routing layer of Metal3 for the whole route made the router route
  anew every net with wire above it, and ``_051128_`` lost its Metal4.
* With the layers set on the nets alone, the router took the branch of
  ``net86165`` down from its Metal5 wire, with a new Via4, Metal4 patch and
  Via3. Blocking the layers from Via3 up, first over the die and then in
  windows round the gaining nets, gave 59,000 to 557,000 markers against
  the held vias and made the router route ``_051128_`` anew. Holding a
  gaining net's own wire as special wire left its pins without access
  (DRT-0073). The stage now takes, of the nets of one function, the one
  wired lowest; the check after routing stops the stage if a net's wire from
  Via3 up changes.
* The first edit list took the emptied tie-high cell off its net. The
  frozen check counted it as a removed cell (``cells_removed`` 1, goal 0),
  though placement and base layers had no change, so the net now stays with
  its driver alone.
* The first stream moved three Activ and three GatPoly fill squares (48 and
  9.6 um2), since the device fill keeps 1.5 um from every instance, via
  instances included, and the ECO's new vias are instances too. The ECO's
  stream now takes the base's device fill, which is checked against the
  cells and banks alone.
* The ECO's own checks ran the xprop bench of release 2.0 on the ECO's
  netlist, which read ``STATUS`` as 0x8 after its pulse where that bench
  expects 0. The patch now carries the bench's new value, and the ECO's
  checks take the patched copy.

Unchecked
---------

* The clear-against-pulse run finds the write's edge from a
  ``SECONDS_NEXT`` write and assumes that a ``STATUS`` write lands on the
  same edge.
* Reads in reset are not possible, since the slave takes nothing while the
  core is in reset, so "reads 0 in reset" is seen only after the reset. A
  pulse inside a core reset is tried at one cycle and at E3, not at every
  edge, and pulses are one cycle long.
* The pair has no run of its own for the bit; its ``history`` run checks
  the east copy's ``STATUS``.
* Equivalence holds ``scan_en`` and ``test_mode`` at 0, as for the base.
