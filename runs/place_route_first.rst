First clock tree and routing
============================

The placed macro of the first placement record was taken on through the
clock tree and detailed routing with ``make mep-route``, and the routed DEF
was timed by ``signoff run --only slack,electrical,clocks``. The three
stages after placement took about a minute and a half on 4 threads.

Skew bound on the clock tree
----------------------------

Built without a bound, the tree of ``clk`` spread its 19,752 sinks over
1.23 to 2.49 ns of latency, 1.26 ns of skew against the specification's
0.6 ns, because the tree builder spends skew on data paths. A bound of
0.5 ns, passed to the tree builder through the place-and-route hook
(``tools/``), gave 1.95 to 2.41 ns at the same slack after repair (+0.02
and +0.03 ns). Sign-off measures the skew over the registers and the
sixteen SRAM clock pins of the last route at 0.22 ns and the mean insertion
delay at 2.42 ns.

Hold into the SRAMs
-------------------

With a hold margin of 0.05 ns in the repair after the tree and after global
routing, the flow read +0.01 ns of hold on the routed design, and sign-off
found one endpoint short at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.012939 ns (at least 0),
    u_correlator.u_profile.sum[56]$_DFFE_PP_/Q to
    u_correlator.u_profile.g_bank[0].u_sram.u_bank/A_DIN[56]

The flow's estimate of hold into the SRAM inputs is about 0.02 ns kinder
than the sign-off extraction, so the margin was raised to 0.1 ns. The
repairs then add about 1,080 hold buffers (766 after the tree, 319 after
global routing), and the sign-off setup slack did not move.

Scan ports in the main clock domain
-----------------------------------

The first stitch put the 94 ``axi_clk`` registers at the head of two chains,
so ``scan_in[2]`` and ``scan_in[3]`` fed ``axi_clk`` registers directly.
The pair's timing showed those ports timed against the wrong clock. Each
stretch of another domain now goes into the middle of its chain, beside the
nearest ``clk`` register, with a lockup latch at both ends, so every scan
port meets a ``clk`` register. The chains keep their lengths of 2,481 and
2,482 flip-flops and now hold four lockup latches.

Routing
-------

Global routing left no overflow against the real track capacity, with the
adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above. The
tightest spot was the passage between the two profile banks, at 97% of what
detailed routing can fill. Detailed routing reached zero violations in its
sixth iteration (696 after the first). Antenna repair found 289 nets over
the ratio on the global routes and mended them with 261 jumpers and 33
diodes, and the final antenna check is clean. The design has 121,582 cells
and 148,673 fillers, 6.31 m of signal wire and 921,000 vias, all on Metal2
to Metal5.

Results
-------

=================================== ========= ========= ========= ========= ==========
run                                 stage     setup     hold      skew      DRC
=================================== ========= ========= ========= ========= ==========
no skew bound                       tree      +0.02     +0.05     1.26      
skew bound 0.5 ns                   tree      +0.03     +0.05     0.46      
hold margin 0.05 ns, sign-off       routed    +0.637    -0.013    0.206     0
hold margin 0.1 ns, sign-off        routed    +0.637    +0.051    0.221     0
scan ports in ``clk``, sign-off     routed    +0.344    +0.070    0.219     0
=================================== ========= ========= ========= ========= ==========

Slack and skew are in ns; the tree rows give the tree builder's own skew,
the sign-off rows that of sign-off. The two tree rows come from the earlier
netlist of the placement record. In the last row the flow itself read
+0.52 ns and +0.05 ns. The electrical and clock checks of every sign-off run
passed (19 and 16 items); the last gave a clock slew of 58 ps at the
registers and 0.12 ns of skew between the registers on port paths. The
worst setup path of the last route is the profile's read-modify-write, from
the read data register of the east bank (``u_profile.g_bank[1]``) into the
adder's ``sum`` register. The placement moves this figure by about 0.3 ns
from run to run.

Not checked
-----------

Only the slack, electrical and clock groups of sign-off were run. Static IR
drop, DRC, LVS and the GDS merge were not. The router is not repeatable
from run to run: two routes of the same placement differed in their fillers
and antenna cells, with the same sign-off slack.
