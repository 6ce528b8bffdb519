Release 2.0: timing closure and the pair's reset bound
======================================================

The first build of release 2.0 (commit 83e52a6, run record Release 2.0:
whole sign-off from a fresh clone) met every limit but kept three of
release 1.1's figures short, and ``make pair-flat-timing`` failed on the
reset input. This record gives the causes and the fixes. The trials ran in
scratch clones, each with its own build folder, from synthesis to detailed
routing at 4 threads, and were judged by ``signoff run
signoff/addax_mep.toml --only slack,clocks,electrical`` (trial A also with
``sdc,constrained,exceptions``). The whole sign-off of the result is in the
run record Release 2.0: whole sign-off of the closed base.

Reset bound of the pair
-----------------------

A model's arc from ``rst_n`` to ``clk`` is the recovery check less the early
clock arrival at the synchronizer flip-flop that binds it. The pair bounds
its resets with the clock latency ignored, so it took the copies' tree off
its 7.6 ns bound, as the derated mean arrival at the registers (2.245 ns at
slow). The synchronizer's own early arrival is 2.067 ns, so the models read
the difference, 0.18 ns, as lost slack.

The views now write, beside the mean, the arrival that the arc takes off at
each corner (``reset clk 2.0668`` and ``reset axi_clk 0.3571`` at slow) as
the least slack plus early arrival over the recovery checks, less the least
slack. The pair's constraints cut the bound by it. On release 2.0's layout:

======================== =============== ==============
``inputs reset setup``   slow            fast
======================== =============== ==============
models less flat, before -0.184 ns       -0.101 ns
models less flat, after  -0.005 ns       -0.014 ns
======================== =============== ==============

``make pair-flat-timing`` then passed with every group within 29 ps.

Setup and hold of the macro
---------------------------

The sign-off paths of 83e52a6 showed four causes.

* ``u_regs.state[1]`` to ``u_regs.threshold[62]`` (+0.583 ns) crossed seven
  delay cells, 3.6 ns at slow. Hold repair had put them on the register's
  data input for the crossing path from ``u_axi.req_wdata``. That hold check
  comes from shift, where both clocks are timed in phase and the cell's hold
  check on D carries no condition on SCE, though its setup check does and
  the data input is not captured with SCE at 1. The crossing's bound from
  ``u_axi.req_addr[13]`` through the same cells had +0.599 ns.
* The ring banks' read paths (+0.597 ns): the buffer in front of each bank's
  clock pins held the banks 0.16 to 0.23 ns ahead of the registers, against
  0.3 to 0.4 ns in release 1.1, where the tree was shallower.
* ``u_pursuit`` multiplier paths at +0.62 to +0.68 ns, which setup repair
  took as met.
* The ``clk`` tree had 11 to 14 levels and 2.25 ns of insertion (2.06 ns in
  release 1.1), and shift setup from the lockup latch ``scan_lockup_4_0``
  into ``u_axi`` fell by that difference.

The fixes, in the order of the trials:

* The shift constraints and the router's mode drop hold between the clocks
  into the scan flip-flops' data inputs. The shift constraints refuse to
  read if any such flip-flop's SCE is not held at 1, and ``make
  check-scan-enable`` shows them refusing with one enable held at 0. The
  sign-off check of exceptions passed with it (12 exceptions, 681 endpoints
  excepted), and the hold buffers after the tree fell from 616 to 326.
* No buffer in front of the banks' clock pins.
* Setup repair aims at +0.6 ns at global route, where the sign-off read 0.1
  to 0.2 ns more, and at +0.3 ns after the tree.
* The tree's leaves aim at a 0.15 ns transition through the router's hook.
  A scratch session from the placed database of trial A tried several aims:

  =================================== =========== ===================
  tree option                         levels      latency at slow (ns)
  =================================== =========== ===================
  as before (84 ps from the library)  11 to 14    1.94 to 2.40
  ``-max_slew 0.12``                  8 to 11     1.80 to 2.27
  ``-max_slew 0.15``                  8 to 11     1.67 to 2.14
  ``-max_slew 0.18``                  6 to 10     1.87 to 2.45
  ``-distance_between_buffers 150``   35 to 40    4.67 to 5.19
  cluster diameter 120 um             9 to 13     1.85 to 2.38
  =================================== =========== ===================

* Hold repair aims at +0.15 ns, for the margin that extraction takes.

========================= ======== ======== ======== ======== ======== ========
figure                    83e52a6  trial A  trial B  trial C  trial D  limit
========================= ======== ======== ======== ======== ======== ========
hold exception            no       yes      yes      yes      yes
bank clock buffers        yes      no       yes      no       no
repair margin, route (ns) 0        0.6      0.6      0.8      0.6
leaves' aim, hold margin  lib, 0.1 lib, 0.1 lib, 0.1 0.15/.15 0.15/.15
router's own, setup       +0.65    +0.74    +0.65    +0.72    +0.72
router's own, hold        +0.05    +0.08    +0.07    +0.11    +0.11
setup, func, slow         +0.583   +0.681   n/a      +0.678   +0.730   0
hold, func, fast          +0.034   +0.066   n/a      +0.080   +0.107   0
setup, shift, slow        +7.157   +7.164   n/a      +7.481   +7.479   0
clock latency (sign-off)  2.249    2.252    n/a      n/a      1.935
hold buffers inserted     792      419      n/a      2,212    2,215
========================= ======== ======== ======== ======== ======== ========

Trial C's clock check was stopped before it ended. Trial B was judged only by the router's own
figures, which put the gain of leaving out the bank buffers at about
0.09 ns. In trial C the larger margin at global route cost setup at
sign-off (+0.678 against +0.730 ns), so trial D's settings are the
release's. Its worst setup is ``u_pursuit.state[0]`` to
``u_pursuit.u_multiplier_q.top_product[30]`` (+0.730 ns), with the ring
banks' reads next at +0.735 ns, and its worst hold is from
``u_correlator.u_ring.g_bank[0].u_sram.a_rdata[13]`` into lane 56
(+0.107 ns at fast).

On trial D's layout the project's checks passed: clock insertion 1.993 ns,
skew 0.545 ns with the SRAM pins (limit 0.6 ns, 0.411 ns before, the banks
now earliest), at most 4 reset buffers in series with recovery at least
+5.364 ns and removal at least +0.278 ns, routed utilization 65.92% without
spares and 66.26% with them, and scan chains of 2,322 to 2,323. The
sign-off clock check passed with a skew of 0.254 ns and port skew of
0.083 ns.

Cost and what was not checked
-----------------------------

Hold repair inserts about 2,200 delay cells, against 790 before, most of
them after the tree, where the margin is now 0.15 ns. The trials ran no DRC,
LVS, power, IR or function checks, and trial B no sign-off check at all.
Release 1.1's figures at the typical corner and of hold at the slow corner
are not on record, so only the three figures above are compared with it.
