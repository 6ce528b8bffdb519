Addax-MEP integration
=====================

The chip places four copies of ``addax_mep`` in one row, one copy for each
antenna, abutted west to east. Records travel east on the chain from copy to
copy, and the pulse-per-second travels east on the timebase pins. Every copy
has its own AXI4-Lite slave, stream input, resets and scan chains. Ports and
registers are given in the Addax-MEP interface, section Ports, and the record
format in the Addax-MEP specification, section Records.

Placement
---------

Every copy is placed R0, at a pitch equal to the macro width in the LEF, so
that the east edge of one copy meets the west edge of the next. The chain and
timebase pins lie on Metal3 in the lane band, 38 on each edge at a 2.52 um
pitch. Each west pin is at exactly the height of its east counterpart
(``chain_in_valid`` and ``chain_out_valid``, for example), so the pins of one
copy touch those of the next and no wire or buffer is placed between copies.

At the ends of the row the ports are connected as follows.

* The westmost copy has ``chain_in_active``, ``chain_in_valid``,
  ``chain_in_first``, ``chain_in_last`` and ``chain_in_data`` tied to 0, and
  its ``tb_pps_in`` takes the chip's pulse.
* The eastmost copy drives the chip's record sink from ``chain_out_*`` and
  takes ``chain_out_ready`` from it, and its ``tb_pps_out`` is left open.

Stream pins are on the south edge, and the AXI4-Lite, clock, reset and scan
pins on the north edge, all within the macro-free spine from x = 805 to
1,095 um.

Each copy keeps a 200 x 200 um area at its south-east corner free of cells
and of Metal1 to Metal4 for the slot's process monitor, which the chip places
there. Metal5 signal routing and the macro's TopMetal1 supply straps pass
over it. The west ring bank of the east neighbour blocks Metal1 to Metal4
beside the area, so the chip connects the monitor from the south.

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

``tb_pps_in`` of the westmost copy takes the chip's GPS pulse-per-second,
synchronous to ``clk`` and high for exactly one cycle a second. A pulse that
stays high for several cycles restarts the cycle count and steps the seconds
on each of them.

Each copy passes the pulse east through one register, so the copy in slot
``n`` samples it ``n`` cycles after the westmost copy. For the same edge its
cycle count is ``n`` less, and software corrects a record's stamp by adding
``n`` to the cycle count. A stamp taken in the ``n`` cycles before the pulse
reaches copy ``n`` still counts from the previous pulse. Its corrected count
runs past the length of a second, and it belongs to the next second.

``SECONDS_NEXT`` is written to each copy over its own slave and is taken at
that copy's next pulse. Software must finish the writes to all four copies
before the pulse, and can check bit 2 of ``STATUS`` (seconds load pending) in
each copy. Records carry the time-valid bit clear until the copy has taken a
loaded second.

Resets
------

Each copy has a core reset ``rst_n`` and a register reset ``axi_rst_n``.
Both are active low and may be asserted and released asynchronously, because
each is released through a synchronizer inside the macro. Each must stay low
for at least 8 periods of ``axi_clk`` (128 ns, 16 periods of ``clk``) with
both clocks running. ``test_mode`` must be 0 in function, since it bypasses
the reset synchronizers.

A copy whose core is in reset appears to its neighbours as follows:

======================= ==================================================
port                    while the core of the copy is in reset
======================= ==================================================
``chain_out_active``    low, so the east neighbour closes a record that was
                        in progress with a closing beat and then discards
                        beats until one carries ``first``
``chain_out_valid``     low
``chain_in_ready``      low, so the copies to the west hold their records
``tb_pps_out``          keeps passing the pulse one cycle later
AXI ready outputs       ``s_axi_awready``, ``s_axi_wready`` and
                        ``s_axi_arready`` low, and a transfer that was
                        already accepted ends with SLVERR
======================= ==================================================

Chain and timebase outputs change only on ``clk`` edges, at the assertion of
reset too, so a neighbour never samples an asynchronous edge. A copy held in
reset stops the records of every copy west of it. Their record buffers hold
four records each, and further records are dropped and counted in
``DROPPED_RECORDS``.

The chip's record sink must treat ``chain_out_active`` of the eastmost copy
as a copy does. A record that ends with the closing beat (``last`` set,
``first`` clear, data 0x8000_0000) is incomplete.

A register reset alone leaves the core running, its registers unchanged and
its records flowing.

Supply
------

The macro's supply pins are its vertical TopMetal1 straps (VDD and VSS).
TopMetal2 is left to the chip, whose horizontal TopMetal2 straps cross the
row and connect to every TopMetal1 strap of every copy. No signal of the
macro uses TopMetal2. The macro holds static drop within 2.0% per rail, so
the chip grid down to the TopMetal1 pins must stay within 1.0% per rail.

Port timing
-----------

Budgets count from the mean clock arrival at the macro's registers, with a
minimum delay of 0 ns, an ``sg13g2_buf_4`` driver and a 10 fF load.

================================ =========== ========== =========== ==========
ports                            clock       input (ns) output (ns) edge
================================ =========== ========== =========== ==========
``st_*``                         ``clk``     3.6                    south
``chain_*``                      ``clk``     4.0        4.0         west, east
``tb_pps_in``, ``tb_pps_out``    ``clk``     4.0        4.0         west, east
``s_axi_*``                      ``axi_clk`` 6.4        6.4         north
================================ =========== ========== =========== ==========

``clk`` runs at 125 MHz and ``axi_clk`` at 62.5 MHz, asynchronous to
``clk``. The chain and timebase budgets of two abutted copies add to one
period of ``clk``, so any skew between the ``clk`` pins of neighbouring
copies falls into those paths. Scan shifts at 50 MHz on eight chains with
``scan_en`` and ``test_mode`` at 1.

Hand-off views
--------------

``make views`` builds the views under ``build/addax_mep/views`` from the
routed database, one timing session a corner, from constraints without the
driving-cell lines. ``make gds`` merges the layout into
``build/addax_mep/pnr/final.gds``.

================ ===================================================================
view             contents
================ ===================================================================
GDS              layout merged with the kit's cells and SRAMs, with metal fill on Metal1 to
                 Metal5 and TopMetal1 (0.42 um gap, 3 um on TopMetal1), none in the keep-out
                 on Metal1 to Metal4 or over the banks
LEF              abstract with pins, obstructions and the keep-out left open on Metal1 to Metal4
Liberty          ``addax_mep_slow.lib`` (1.08 V, 125 C), ``addax_mep_typ.lib`` (1.20 V, 25 C),
                 ``addax_mep_fast.lib`` (1.32 V, cells at -40 C)
netlist          ``addax_mep.v``, after routing, fill and decap cells left out
SPEF             one a corner, capacitance scaled by 1.12 at slow and 0.88 at fast
SDC              ``addax_mep_func.sdc`` and ``addax_mep_shift.sdc``
clock arrival    ``addax_mep_slow.clocks``, ``addax_mep_typ.clocks``, ``addax_mep_fast.clocks``:
                 the mean clock arrival at the macro's registers for each clock, from its
                 clock pin, with a 0.06 ns transition at that pin
================ ===================================================================

A model states the earliest and the latest register of each clock, but the
macro's port budgets count from the mean arrival at its registers. A top
that budgets its ports against a copy counts from the copy's clock pin plus
that mean, as the pair's constraints do.

``make check-liberty`` compares every port's arcs of each model with the
routed macro's own analysis under the specification's driver and load, and
fails beyond 50 ps. At 57 lanes all 243 data ports agree within 20 ps (worst
at ``chain_in_data[7]`` setup) and the clock latency arcs within 3 ps. The
extraction does not see the fill, so the views leave out its coupling. The
pair level closes timing from these models.
