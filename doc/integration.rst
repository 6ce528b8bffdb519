Addax-MEP integration
=====================

The chip places four copies of ``addax_mep`` in one row, one copy for each
antenna, abutted west to east. Records travel east on the chain from copy to
copy, and the pulse per second travels east on the timebase pins. Every copy
has its own AXI4-Lite slave, stream input, resets and scan chains. Ports,
registers, the record format and the behaviour at the ports are given in the
Addax-MEP interface. Figures below name the run record that holds them.

Placement
---------

The macro of releases 3.0 and 3.1 measures 2,004.00 x 2,805.60 um, since the
outline follows the cell area (run record Release 3.0: three mends of the
function and a new layout); releases 2.0 and 2.1 measure 2,013.60 x
2,819.04 um.
Every copy is placed R0, at a pitch equal to the macro width, so that the
east edge of one copy meets the west edge of the next and the row of four
measures 8,016.00 x 2,805.60 um. The chain and timebase pins lie on Metal3 in
the lane band, 38 on each edge at a 2.52 um pitch. Each west pin lies at
exactly the height of its east partner (``chain_in_valid`` and
``chain_out_valid``, for example), so the pins of one copy touch those of the
next and no wire or buffer is placed between copies. The pair's floorplan
checks all 38 nets for abutment, and its router draws a wire inside the two
touching pin shapes so that extraction gives those nets their parasitics.

At the ends of the row the ports are connected as follows.

* The westmost copy has ``chain_in_active``, ``chain_in_valid``,
  ``chain_in_first``, ``chain_in_last`` and ``chain_in_data`` tied to 0, and
  its ``tb_pps_in`` takes the chip's pulse.
* The eastmost copy drives the chip's record sink from ``chain_out_*`` and
  takes ``chain_out_ready`` from it, and its ``tb_pps_out`` is left open.

Stream pins are on the south edge, and the AXI4-Lite, clock, reset and scan
pins on the north edge, all within the macro-free spine from x = 805 to
1,095 um.

Process monitor
---------------

Each copy keeps a 200 x 200 um area at its south-east corner free of cells
and of Metal1 to Metal4 for the slot's process monitor, which the chip places
there. The LEF leaves the area open on Metal1 to Metal4, and the GDS has no
fill there on those layers. The west ring bank of the east neighbour blocks
Metal1 to Metal4 beside the area, so the chip connects the monitor from the
south.

Supply
------

The macro's supply pins are its vertical TopMetal1 straps of VDD and VSS,
4.0 um wide, each net at a 60 um pitch. TopMetal2 is left to the chip, and no
signal of the macro uses it. The chip's horizontal TopMetal2 straps cross the
row and meet every TopMetal1 strap of every copy with vias alone, as the
pair's grid does with 6 um straps at a 60 um pitch.

Static IR drop adds across the levels, so the 3% per rail allowed at the
macro's cells is shared out. The macro holds 2.0% per rail, and the chip's
grid down to the TopMetal1 pins must hold 1.0%. The macro's sign-off found
0.07% (0.781 mV) at 106.3 mW (run record Release 3.1: whole sign-off on a fresh clone), and the pair's 0.02% with both copies
drawing 212.8 mW.

Clock
-----

``clk`` enters on Metal2 at the centre of the north edge and runs down the
spine to a tree that reaches every register and the sixteen SRAM clock pins.
``axi_clk`` enters on the north edge within the spine. At the slow corner the
insertion delay of ``clk`` is 2.007 ns against a limit of 3.0 ns, and the
skew 0.560 ns against 0.6 ns, the SRAM clock pins included, which are the
earliest sinks: they are built 0.35 ns ahead of the registers (run record Release 3.1: whole sign-off on a fresh clone,
clock tree check).

A Liberty model states the earliest and the latest register of each clock,
while the macro's port budgets count from the mean arrival at its registers.
The views therefore write that mean beside each model, in
``addax_mep_slow.clocks``, ``addax_mep_typ.clocks`` and
``addax_mep_fast.clocks``. Each file has a comment line and then one line a
clock, with the clock's name and its mean arrival in ns from the clock pin.
Two more lines, after a second comment line, give for each clock the early
arrival that a reset input's arc in the model takes off its recovery check,
which is that of the synchronizer that binds the arc (``reset clk 1.6460``
against a mean of 1.8541 ns at slow in release 3.1). The mean is taken with a 0.06 ns
transition at the clock pins, the
transition that the pair's tree gives them (0.053 to 0.056 ns, run record
Bank clock buffers, slew repair at global route, pair wires and mean
arrival). A tree that gives a slower transition moves the mean later, and a
top with such a tree must allow for it.

Port timing
-----------

Budgets count from the mean clock arrival at the macro's registers, with a
minimum delay of 0 ns, an ``sg13g2_buf_4`` driver and a 10 fF load.

======================================= =========== ========== =========== ==========
ports                                   clock       input (ns) output (ns) edge
======================================= =========== ========== =========== ==========
``st_*``                                ``clk``     3.6                    south
``chain_*``                             ``clk``     4.0        4.0         west, east
``tb_pps_in``, ``tb_pps_out``           ``clk``     4.0        4.0         west, east
``s_axi_*``                             ``axi_clk`` 6.4        6.4         north
``scan_in``, ``scan_out`` in function   ``clk``     4.0        4.0         north
``scan_in``, ``scan_out`` in shift      ``clk``     8.0        8.0         north
======================================= =========== ========== =========== ==========

``clk`` runs at 125 MHz and ``axi_clk`` at 62.5 MHz, asynchronous to
``clk``. ``rst_n`` and ``axi_rst_n`` are asynchronous, bounded to 8.0 ns and
free of hold checks. A top that bounds a copy's reset with the clock latency
ignored and times the copy by its model must cut its bound by the ``reset``
arrival of the ``.clocks`` file, since the model's arc already counts the
copy's tree up to the synchronizer. The pair does so for its 7.6 ns bound.

The chain and timebase budgets of two abutted copies
add to one period of ``clk``, so any skew between the ``clk`` pins of
neighbouring copies falls into those paths. Between the two copies of the
pair these paths keep 3.58 ns of setup at the slow corner and 0.59 ns of hold
at the fast corner in flat timing (run record Release 2.0: whole sign-off of the static drop closure).

A top counts each port budget of a copy from that copy's clock pin plus the
mean arrival ``m`` that the ``.clocks`` file of its corner gives, derated as
the top's own cells are. The pair's constraints do so with derates of 0.95
early and 1.05 late, for a budget ``D`` that the top leaves to the copy:

============== ======================= =======================
port           maximum delay (ns)      minimum delay (ns)
============== ======================= =======================
input          ``1.05 m + D``          ``0.95 m``
output         ``D - 0.95 m``          ``-1.05 m``
============== ======================= =======================

The delays are set against the clock with the copy's clock pin as reference
pin, once the clocks are propagated. With ideal clocks the timer already
places the copy's registers at the clock edge, because the model takes its
own tree off the capture clock, so nothing is added. The mean differs by
corner and a delay has one value, so a top times one corner a session. The
pair leaves each copy the macro's own budget less 0.4 ns, which its port
buffer and the wire across its 40.32 um margin ring may take.

Slot number
-----------

Software writes each copy's ``SLOT`` register (0x0008) with its position from
the west, 0 to 3. The slot is carried in bits 31:28 of the first beat of every
record, which is how the chip's record sink tells the copies apart. ``SLOT``
returns to 0 with a core reset, so it must be written again after each one.
The first record of a copy leaves at least one field (24.2 ms) after the
copy's core reset ends.

Timebase
--------

``tb_pps_in`` of the westmost copy takes the chip's GPS pulse per second,
in the form that the Addax-MEP interface, section Timebase, asks. Each copy
passes the pulse east through one register, so the copy in slot ``n``
samples it ``n`` cycles after the westmost copy. For the same edge its cycle count is ``n``
less, and software corrects a record's stamp by adding ``n`` to the cycle
count. A stamp taken in the ``n`` cycles before the pulse reaches copy ``n``
still counts from the previous pulse. Its corrected count runs past the
length of a second, and it belongs to the next second.

``SECONDS_NEXT`` is written to each copy over its own slave and is taken at
that copy's next pulse. Software must finish the writes to all four copies
before the pulse, away from it, and can check bit 2 of ``STATUS`` (seconds
load pending) in each copy. A write that meets the pulse is described in the
Addax-MEP interface, section Requests that meet. From release 1.1 no written
value is taken by two pulses, and a later write replaces a value that no
pulse has taken. Release 1.0 took a value twice when a
second write's pending flag rose at the pulse that took the first. Records
carry the time-valid bit clear until the copy has taken a loaded second.

Resets
------

Each copy has a core reset ``rst_n`` and a register reset ``axi_rst_n``.
Both are active low and may be asserted and released asynchronously, because
each is released through a two-stage synchronizer inside the macro and
reaches the other clock domain through a second one. Each must stay low for
the minimum length that the Addax-MEP interface, section Resets, gives, with
both clocks running. ``test_mode`` must be 0 in function, since it bypasses
the reset synchronizers and the distribution registers behind them.

From release 2.0 the core reset passes one distribution register for each
floorplan region, so the copy's registers leave reset one ``clk`` edge later
than in release 1.x, and ``chain_in_ready`` and ``chain_out_active`` rise on
the sixth ``clk`` edge after ``rst_n`` is sampled high (the fifth in release
1.x). A chip that counts edges from the release of ``rst_n`` must allow for
that edge.

A copy whose core is in reset affects its neighbours as follows.

* Its ``chain_out_active`` is low, so its east neighbour closes a record that
  was in progress with a closing beat and then discards beats until one
  carries ``first``.
* Its ``chain_in_ready`` is low, so the copies to the west hold their
  records. Their record buffers hold four records each, and further records
  are dropped and counted in ``DROPPED_RECORDS``.
* Its ``tb_pps_out`` keeps passing the pulse one cycle later, so the copies
  east of it keep their timebase.

Chain and timebase outputs change only on ``clk`` edges, at the assertion of
reset too, so a neighbour never samples an asynchronous edge. The chip's
record sink must treat ``chain_out_active`` of the eastmost copy as a copy
does. A record that ends with the closing beat (``last`` set, ``first``
clear, data 0x8000_0000) is incomplete. A register reset alone leaves the
core running, its registers unchanged and its records flowing.

Scan
----

Each copy has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
of 2,298 and 2,299 flip-flops, 18,386 in all, the eight distribution
registers of the core reset and the ``PPS_SEEN`` register among them
(run record Release 3.1: whole sign-off on a fresh clone). The chains are stitched by location inside the
macro. A chain stays in one clock domain or changes domain only through a
lockup latch, and no chain ends on the first stage of a synchronizer. The
114 spare flip-flops are in no chain.

In release 2.1 one of them, ``spare_12_6_flop``, is the ``PPS_SEEN``
register (``STATUS`` bit 3), outside the scan chains. From release 3.0 that
register is an ordinary flip-flop of the register block in a scan chain.

In shift ``clk`` and ``axi_clk`` run in phase at 20 ns (50 MHz), with
``scan_en`` and ``test_mode`` at 1 and ``rst_n`` and ``axi_rst_n`` held at 1.
``scan_in`` and ``scan_out`` then have the 8.0 ns budgets of the table above
against ``clk``, and the macro's shift mode has 7.297 ns of setup slack at the
slow corner (run record Release 3.1: whole sign-off on a fresh clone).
The SRAMs are in no chain and are held idle while ``scan_en`` is 1, and
clock gates take ``scan_en`` on their test enable. The shift
constraints of the hand-off hold these settings.

Antenna diodes
--------------

The abstract leaves some inputs of the macro without a gate area, so a top's
router can pass its own antenna check on a net that breaks the rule in the
merged stream. A top therefore places an antenna diode (``sg13g2_antennanp``)
beside each copy input that its own wiring reaches, 6 um outside the copy's
edge in front of the pin, and beside each gate that a copy output drives.
Nets joined by abutment between copies need none. The pair placed 412 such
diodes (run record Pair from synthesis to routing). Its router's antenna
repair then refilled beside one diode with a decap cell, which breaks the
kit's rule M1.b, so the pair's layout refills with fill cells only.

The kit's antenna deck does not show a break across a copy's edge either,
since it counts a net as protected by a driver that only a higher metal
joins. ``make pair-antenna`` runs that deck on the pair's stream with the
allowance taken out, so that only a gate's own area and a diode of more
than 0.16 um2 count, and found no marker on the pair (run record Release
1.0: whole sign-off from a fresh clone). A top can run
``tests/antenna/strict.sh`` on its own stream the same way.

Density and fill
----------------

The macro's stream meets the kit's density rules on every layer that the
macro owns, Activ, GatPoly and Metal1 to TopMetal1, over the whole macro and
in every window. Its rows are filled with decap cells wherever a gap of four
sites or more allows, and with plain fill cells elsewhere. Activ and GatPoly
fill squares lie in the macro halos and the core margin, at least 1.5 um from
every cell and out of the keep-out, and metal fill covers Metal1 to Metal5
and TopMetal1. TopMetal2 carries nothing, so the kit's global TopMetal2
minimum (TM2.c, 25%) is the chip's to meet with its supply grid and fill.
The densities are given in the run record Density of the macro's stream.

Spare cells
-----------

From release 2.0 each copy holds 114 groups of spare cells for metal-only
ECOs, one on each tile of about 200 um that has standard-cell rows. A group
is one abutted run of 14 cells named ``spare_<row>_<column>_<cell>``: two
``nand2``, two ``nor2``, two ``inv``, one ``mux2``, one ``a21oi``, one
``o21ai``, one ``buf_4``, one flip-flop with asynchronous reset, one tie-high
and two tie-low cells. Every input is tied, the flip-flop's clock included,
and no output drives a load. The cells are fixed and in no scan chain. The
hand-off's ``addax_mep_spares.csv`` lists each cell with its master, place
and orientation, the reset region of the function flip-flop nearest the
group, and whether the cell is free or used. An ECO cuts a spare input from
its tie net and joins it to the function's net on the metal layers alone.

Release 2.1 uses eight cells of group ``spare_12_6`` for ``PPS_SEEN``, and
its hand-off's ``addax_mep_used_spares.csv`` lists them with their
function. Releases 3.0 and 3.1 are laid out anew and use none: all 114
groups are whole.

Hand-off views
--------------

``make handoff`` builds the views and the GDS of the macro and collects them
with a pin list and a spare-cell list in ``build/handoff/``, together with a
manifest (``manifest.json``, and ``manifest.txt`` to read). The manifest
gives the commit, each file with its size and SHA-256 checksum, the spare
groups and cells, and the verdict of the macro's sign-off where its report
was run on the same layout, stream and netlist. Release 1.1's set is built
from its own commit (74a0f8f) with ``make handoff`` there, and release
2.1's by ``make eco-handoff`` at commit 35a0fcc, in ``build/handoff_eco/``,
from the ECO's layout and views, with the list of used spares and the ECO's
constraints in its shift view. The views
come from the routed database, one timing session a corner, from
constraints without the driving-cell lines.

================ ===================================================================
view             contents
================ ===================================================================
GDS              ``addax_mep.gds``, the layout merged with the kit's cells and SRAMs, with
                 Activ and GatPoly fill outside the cells and metal fill on Metal1 to
                 Metal5 and TopMetal1, none in the keep-out or over the banks
LEF              ``addax_mep.lef``, abstract with pins, obstructions and the keep-out left
                 open on Metal1 to Metal4
Liberty          ``addax_mep_slow.lib`` (1.08 V, 125 C), ``addax_mep_typ.lib`` (1.20 V, 25 C),
                 ``addax_mep_fast.lib`` (1.32 V, cells at -40 C)
clock arrival    ``addax_mep_slow.clocks``, ``addax_mep_typ.clocks``, ``addax_mep_fast.clocks``,
                 the mean clock arrival beside each model (see Clock)
netlist          ``addax_mep.v``, after routing, fill and decap cells left out
SPEF             one a corner, capacitance scaled by 1.12 at slow and 0.88 at fast
SDC              ``addax_mep_func.sdc`` and ``addax_mep_shift.sdc``
pin list         ``addax_mep_pins.csv``, one row a pin, written from the routed database:
                 direction, bit, edge, layer, x and y offset of the pin centre from the die
                 origin, clock, clock edge and port budget
spare list       ``addax_mep_spares.csv``, one row a spare cell: group, instance, master,
                 x and y of its origin, orientation, region and state (free or used)
used spares      ``addax_mep_used_spares.csv``, release 2.1 alone, one row a spare cell
                 that the ECO uses: instance, master and function
================ ===================================================================

``make check-liberty`` compares every port's arcs of each model with the
routed macro's own analysis under the specification's driver and load, and
fails beyond the 50 ps that a model may stray at each port. The worst port
is 26 ps off, at ``chain_in_data[13]`` setup at the slow corner. The pair's
flat timing agrees with its timing through the models within 26 ps in every
group of paths, the reset inputs included (run record Release 3.1: whole sign-off on a fresh clone). The pair level closes
timing from these models.

The models leave out the following.

* The mean clock arrival from which the port budgets count, which the
  ``.clocks`` files give instead.
* The paths between ``clk`` and ``axi_clk`` inside the macro, which the
  macro's own sign-off times. A top timed through the models sees no
  crossing of the copies.
* Power. The models hold no internal or leakage power, and the macro's
  power comes from its own sign-off (see Supply).
* The coupling of the metal fill, which the extraction does not see.
* The reset path of shift. The models are timed with ``test_mode`` at 0 and
  ``scan_en`` free, so they hold the scan paths but not the direct reset
  path that ``test_mode`` selects past the reset synchronizers.
* Extraction at the corners. The slow and fast models rest on nominal
  extraction with the capacitance scaled, not on extraction with corner
  rules.
