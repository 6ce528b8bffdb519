Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner for setup and the worst corner for hold, area is the standard-cell
area in mm2. The record of each run gives its paths and causes.

============================================ ======= ======== ======== ======= ======== ===== ====== ========================
run                                          LANES   stage    WNS      TNS     hold     ovfl  DRC    record
============================================ ======= ======== ======== ======= ======== ===== ====== ========================
first synthesis                              64      synth    +0.10 e  0       n/a      n/a   n/a    synth_first
placement, read registers free               64      place    -1.07    -92.6   n/a      n/a   n/a    place_first
placement, read registers beside their banks 64      place    -1.17    -45.8   n/a      n/a   n/a    place_first
placement with setup repair                  64      place    +0.42    0       n/a      n/a   n/a    place_first
tree without skew bound                      64      cts      +0.02    0       +0.05    n/a   n/a    place_route_first
tree with 0.5 ns skew bound                  64      cts      +0.03    0       +0.05    n/a   n/a    place_route_first
route, hold margin 0.05 ns, sign-off         64      route    +0.637   0       -0.013   0     0      place_route_first
route, hold margin 0.1 ns, sign-off          64      route    +0.637   0       +0.051   0     0      place_route_first
route, scan ports in clk, sign-off           64      route    +0.344   0       +0.070   0     0      place_route_first
lane count trial                             57      place    +0.35    0       n/a      n/a   n/a    lanes_choice
route at 57 lanes, sign-off layout checks    57      route    +0.329   0       +0.061   0     0      layout_57
whole sign-off of the macro                  57      signoff  +0.329   0       +0.061   0     0*     signoff_mep_first
ring rows parted                             57      route    pass     0       pass     0     0      layout_nw
bank clock buffers, slew repair at route     57      route    +0.705   0       +0.079   0     0      layout_bankclk
pair, first layout, old budgets              57      route    -0.74    n/a     -1.89    0     0      pair_layout
pair, budgets from the copies                57      route    +1.13    0       +0.17    0     0      pair_layout
pair, abutment wires and mean arrival        57      route    +1.025   0       +0.158   0     0      layout_bankclk
whole sign-off of the macro, clean checkout  57      signoff  +0.705   0       +0.079   0     0      signoff_whole
whole sign-off of the pair, clean checkout   57      signoff  +1.025   0       +0.158   0     0      signoff_whole
release 1.0, macro, fresh clone              57      signoff  +0.705   0       +0.079   0     0      signoff_release
release 1.0, pair, fresh clone               57      signoff  +1.025   0       +0.158   0     0      signoff_release
ECO of release 1.1, whole sign-off trial     57      signoff  +0.705   0       +0.079   0     0      eco_seconds_load
release 1.1, release 1.0 macro, fresh clone  57      signoff  +0.705   0       +0.079   0     0      signoff_release_1_1
release 1.1, ECO, fresh clone                57      signoff  +0.705   0       +0.079   0     0      signoff_release_1_1
release 1.1, ECO, release bars               57      signoff  +0.705   0       +0.079   0     0      signoff_release_1_1
release 1.1, pair on the ECO copies          57      signoff  +0.959   0       +0.158   0     0      signoff_release_1_1
reset tree trial B, 2.0 netlist              57      route    +0.62 r  0       +0.09 r  0     0      reset_tree
decap and device fill on release 1.1         57      route    +0.67 r  0       +0.09 r  0     0      density
spare cells trial, sign-off subset           57      route    n/a      n/a     n/a      0     0      spare_cells
release 2.0 layout, sign-off subset          57      signoff  +0.583   0       +0.034   0     n/a    signoff_release_2_0
crossing hold off, synchronizers at pins     57      signoff  +0.511   0       -1.305   0     n/a    signoff_release_2_0
83e52a6, macro, fresh clone                  57      signoff  +0.583   0       +0.034   0     0      signoff_release_2_0
83e52a6, macro, release bars                 57      signoff  +0.583   0       +0.034   0     0      signoff_release_2_0
83e52a6, density configuration               57      signoff  +0.583   0       +0.034   0     TM2.c  signoff_release_2_0
83e52a6, pair on its copies                  57      signoff  +0.916   0       +0.162   0     0      signoff_release_2_0
pair reset bound by the views, 2.0 layout    57      flat     n/a      n/a     n/a      n/a   n/a    closure_2_0
trial A, no data-input crossing hold, margin 57      signoff  +0.681   0       +0.066   0     n/a    closure_2_0
trial B, as A with bank clock buffers        57      route    +0.65 r  0       +0.07 r  0     n/a    closure_2_0
trial C, leaves at 0.15 ns, margin 0.8       57      signoff  +0.678   0       +0.080   0     n/a    closure_2_0
trial D, leaves at 0.15 ns, margin 0.6       57      signoff  +0.730   0       +0.107   0     n/a    closure_2_0
release 2.0 (35d543e), macro, fresh clone    57      signoff  +0.730   0       +0.107   0     0      signoff_release_2_0_closure
release 2.0 (35d543e), macro, release bars   57      signoff  +0.730   0       +0.107   0     0      signoff_release_2_0_closure
release 2.0 (35d543e), density configuration 57      signoff  +0.730   0       +0.107   0     TM2.c  signoff_release_2_0_closure
release 2.0 (35d543e), pair                  57      signoff  +0.963   0       +0.166   0     0      signoff_release_2_0_closure
straps at the route stage, no decap_8        57      signoff  +0.616   0       +0.062   0     n/a    ir_drop_2_0
straps at the tree stage, no decap_8         57      signoff  +0.663   0       +0.101   0     n/a    ir_drop_2_0
straps at the grid stage, no decap_8         57      signoff  +0.658   0       +0.040   0     n/a    ir_drop_2_0
straps at the tree stage, banks 0.35 ns lead 57      signoff  +0.576   0       +0.102   0     n/a    ir_drop_2_0
bank lead, global route margin 0.85          57      signoff  +0.712   0       +0.094   0     n/a    ir_drop_2_0
as above, lockup latch lead in the tree      57      route    +0.61 r  0       +0.12 r  0     n/a    ir_drop_2_0
as above, lockup latch moved after routing   57      signoff  +0.712   0       +0.094   0     n/a    ir_drop_2_0
release 2.0 (8e1256f), macro, fresh clone    57      signoff  +0.712   0       +0.094   0     0      signoff_release_2_0_drop
release 2.0 (8e1256f), macro, release bars   57      signoff  +0.712   0       +0.094   0     0      signoff_release_2_0_drop
release 2.0 (8e1256f), density               57      signoff  +0.712   0       +0.094   0     TM2.c  signoff_release_2_0_drop
release 2.0 (8e1256f), pair                  57      signoff  +0.932   0       +0.169   0     0      signoff_release_2_0_drop
2.1 ECO, sign-off subset, tie net removed    57      signoff  +0.712   0       +0.094   0     n/a    eco_pps_seen
2.1 ECO configuration, whole, 7cb81cf        57      signoff  +0.712   0       +0.094   0     0      eco_pps_seen
2.1 pair on the ECO copies, 7cb81cf          57      signoff  +0.927   0       +0.169   0     0      eco_pps_seen
2.1 ECO configuration, release bars          57      signoff  +0.712   0       +0.094   0     0      eco_pps_seen
2.0 macro in 2.1's whole run (35a0fcc)       57      signoff  +0.712   0       +0.094   0     0      signoff_release_2_1
2.0 density in 2.1's whole run (35a0fcc)     57      signoff  +0.712   0       +0.094   0     TM2.c  signoff_release_2_1
release 2.1 (35a0fcc), ECO, fresh clone      57      signoff  +0.712   0       +0.094   0     0      signoff_release_2_1
release 2.1 (35a0fcc), ECO density           57      signoff  +0.712   0       +0.094   0     TM2.c  signoff_release_2_1
release 2.1 (35a0fcc), pair                  57      signoff  +0.927   0       +0.169   0     0      signoff_release_2_1
release 2.1 (35a0fcc), ECO, release bars     57      signoff  +0.712   0       +0.094   0     0      signoff_release_2_1
3.0 layout trial, working tree               57      route    +0.55 r  0       +0.08 r  0     n/a    release_3_0
release 3.0 (4c1282c), macro, fresh clone    57      signoff  +0.528   0       +0.066   0     0      release_3_0
release 3.0 (db148e4), pair                  57      signoff  +0.800   0       +0.164   0     0      release_3_0
release 3.0 (e734a43), macro, fresh clone    57      signoff  +0.528   0       +0.066   0     0      signoff_release_3_0
release 3.0 (e734a43), density               57      signoff  +0.528   0       +0.066   0     TM2.c  signoff_release_3_0
release 3.0 (e734a43), pair                  57      signoff  +0.800   0       +0.164   0     0      signoff_release_3_0
release 3.0 (e734a43), macro, release bars   57      signoff  +0.528   0       +0.066   0     0      signoff_release_3_0
3.1 layout from synthesis, working tree      57      route    +0.57 r  0       +0.10 r  0     n/a    signoff_release_3_1
release 3.1 (3d739a9), macro, fresh clone    57      signoff  +0.649   0       +0.100   0     0      signoff_release_3_1
release 3.1 (3d739a9), density               57      signoff  +0.649   0       +0.100   0     TM2.c  signoff_release_3_1
release 3.1 (3d739a9), pair                  57      signoff  +0.852   0       +0.163   0     0      signoff_release_3_1
release 3.1 (3d739a9), macro, release bars   57      signoff  +0.649   0       +0.100   0     0      signoff_release_3_1
============================================ ======= ======== ======== ======= ======== ===== ====== ========================

``0*`` counts the router's markers; the kit's DRC deck found 264 NW.b1 markers in that run.
``pass`` stands where only the sign-off check's verdict was recorded, and
``r`` marks the router's own estimate where no sign-off run was made.

``e`` marks the synthesis tool's own estimate. Areas: 1.77 mm2 of cells at
the first synthesis and 2.08 mm2 routed at 57 lanes. The DRC column of the
whole runs counts both the router's markers and the kit's deck.

``signoff.csv`` held the main figures of release 2.0's macro, its density
configuration and the pair as the sign-off command wrote them with
``--record`` in the whole run of the record ``signoff_release_2_0_drop``, and
the rows of release 2.1's ECO configuration from its whole run of the record
``eco_pps_seen``, which took the place of release 1.1's ECO rows of that
name. The whole run of the record ``signoff_release_2_1`` wrote them all
again without a change, added the rows of the ECO's density configuration,
and wrote the pair's rows from the pair on the ECO's copies (setup +0.927
ns). Release 3.0's whole run on 4c1282c wrote the macro's rows anew and
the pair's on db148e4, and its whole run on e734a43 (record
``signoff_release_3_0``) wrote them again without a change and wrote the
density configuration's rows, which until then held release 2.0's.
Release 3.1's whole run on 3d739a9 (record ``signoff_release_3_1``) wrote
the macro's, the density configuration's and the pair's rows anew. The
rows of release 2.1's ECO configurations stay as that release wrote them.
The record check compares later runs with it.
