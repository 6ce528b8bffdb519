Ring rows parted
================

The first whole sign-off found 264 NW.b1 markers where ring rows 2 and 3 met
back to back (record of the first whole sign-off of the macro), so
``flow/mep/macros.tcl`` now places row 3 2.52 um above row 2. The macro was
rebuilt from synthesis to the GDS with the scripts of commit cd4cc64 and
judged by the project's checks and by sign-off's layout checks
(``signoff run signoff/addax_mep.toml --only
drc,lvs,slack,routing,antenna,macros,grid,placement`` and ``--only
electrical``). The flow is repeatable: the CI run on a fresh clone gave the
same routed DEF.

================================== ==================== ====================
figure                             rows abutted         rows parted
================================== ==================== ====================
setup slack, func, slow            +0.329 ns            passes (slack check)
routing, antenna, LVS              pass                 pass
DRC (kit deck)                     264 NW.b1            clean
slew at SRAM pins                  pass                 2 pins over
clock insertion, own script, slow  2.475 ns             2.079 ns
clock skew, own script, slow       0.558 ns             0.611 ns
Liberty against the macro          within 20 ps         within 15 ps
================================== ==================== ====================

Two misses came with the new layout. Ring bank 3's ``B_ADDR[8]`` and
``B_ADDR[6]`` reach 0.793 and 0.763 ns of slew at the slow corner against
the bank's 0.595 ns, and the clock skew over every register and the sixteen
SRAM clock pins is 0.611 ns, because bank 5's ``B_CLK`` arrives at 1.467 ns
while the tree builder bounds the skew of the registers alone. Both stand in
the pending list. The kit's DRC deck finds nothing on this layout (the drc
check passed its rule items in 3,035 s), so the NW.b1 markers are gone.
