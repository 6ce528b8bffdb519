Release 2.0: the reasons for a new base
=======================================

Release 2.0 is built from synthesis on, with the outline, pins, macro
places, clock plan, port budgets and limits of release 1.1. Release 1.1's
RTL is frozen at its commit, so the reasons for each change are taken from
release 1.1's own files and from reports on its layout, rebuilt from commit
ebf4d53 (the last commit of release 1.1's records) in a scratch clone with
``make eco-gds`` at 4 threads.

Core reset
----------

Nothing planned the fan-out of the synchronized core reset, so the repairs at
placement, clock tree and routing buffered it. ``make
check-reset-tree-selftest`` measured release 1.0's routed layout, which
release 1.1's ECO keeps but for four timebase cells, from the synchronizer's
output (run record Core reset tree)::

   u_core_reset.synced at slow: 2493 sinks (2490 reset pins, 3 data pins), 1 scan loads, 1 muxes, 505 buffers
   FAIL series/u_core_reset.synced: 18 buffers in series, limit 6
     tree delay 4.295 ns, from 2.421 at the register output to 6.716 at u_correlator.u_refgen.pn511_state[2]$_DFFE_PP0P_/RESET_B
   PASS recovery/u_core_reset.synced: +2.645 ns at u_correlator.u_refgen.pn63_state[0]$_DFFE_PP1P_/RESET_B

Release 2.0 adds eight distribution registers behind the synchronizer, one
for each floorplan region, and builds their fan-out as a planned tree after
the first global placement.

Seconds load
------------

Release 1.1's rule lived in a patch that make applied to a copy of the
sources before every bench, CI and sign-off run (release 1.1's ``flow/eco.mk``
and ``Makefile``)::

   ECO_PATCH := eco/seconds_load.patch
   	patch --batch --forward --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
   bench: eco-source
   ci-function: eco-source
   signoff: signoff-mep signoff-eco signoff-pair own-checks

Release 2.0 carries the rule in ``mep_timebase`` and the bench, scoreboard,
model and model tests of the patch in their own files, and deletes the patch.

Spare cells
-----------

Release 1.1's routed DEF (``build/addax_mep_eco/pnr/final.def``) holds no
instance named ``spare_*`` and no unused gate, so any later fix needs new
base layers. Release 2.0 places 114 groups (run record Spare cells).

Density
-------

The kit's density deck, run on release 1.0's stream by the project's own
``make density``, broke two global rules (run record Release 1.0: whole
sign-off from a fresh clone)::

   Activ      32.4%     35% to 55%            below (AFil.g): no Activ fill in the macro
   TopMetal2  0%        25% to 70%            below (TM2.c): left to the chip's grid

That target ran a deck that the sign-off command runs itself, so release 2.0
deletes it, judges density in ``signoff/addax_mep_density.toml``, and raises
Activ with decap fillers and device fill (run record Density of the macro's
stream).

README
------

Release 1.1's ``README.rst`` was 14,865 characters at commit 74a0f8f and
20,015 at ebf4d53, with both releases' notes in it. Release 2.0's README is
short, and the release notes and integration notes moved to ``doc/``.
