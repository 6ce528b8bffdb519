Pair from synthesis to routing
==============================

The pair was built from the views of the routed macro at 57 lanes with
``make pair-synth pair-route pair-report``. Synthesis reads only
``rtl/addax_pair.sv`` and takes ``addax_mep`` as a cell of its slow view,
so its netlist holds the two copies and no other cell (``synth_cells`` 0).
Each layout stage takes a few seconds on 4 threads.

Floorplan and abutment
----------------------

The copies stand R0 side by side in a die of 4,107.84 x 2,899.68 um, with a
ring of 40.32 um around them. The floorplan stage checks every net between
the copies that has no port of the pair: its two pins must lie on one layer
and one height, and the pin of ``u_west`` must end exactly where the pin of
``u_east`` begins. All 38 chain and timebase nets pass::

    floorplan: 38 nets pass between the copies by abutment

The router drew no wire for them. In the first stream the rails, wells and
vias of the cells in the outer rows reached up to 0.63 um past the die,
because the rows began at its edge. The rows now stop 2.4 um inside it, and
the stream's outline equals the die.

Grid, placement, tree and routing
---------------------------------

The pair's grid has TopMetal2 straps (6 um at a 60 um pitch) as its supply
pins, joined to the copies' TopMetal1 straps by a macro grid with vias
alone, and Metal1 rails with TopMetal1 straps in the ring. Both nets are in
one piece.

Placement added 270 input and 136 output buffers and 3 buffers on long
nets. The tree of each clock is one ``sg13g2_buf_16`` and two
``sg13g2_buf_8`` leaves, 0.39 ns from the port to both copies with no skew
between them. After the first global route the router padded 94 input pins
of the copies with 100 delay cells and resized 95 buffers, for hold under
coupling, although none missed hold at the slow corner.

Before the second global route a diode (``sg13g2_antennanp``) was placed
beside each copy input that a wire of the pair reaches and beside each
buffer that a copy output drives, 412 in all. The router's antenna repair
added one more and then found no violation. Its refill placed one
``sg13g2_decap_4`` beside that diode, so decap cells are now barred in the
pair's layout. Detailed routing ended with no violation on 27.96 mm of
wire, Metal2 to Metal5.

Results
-------

=============================== ============ ============
stage (slow corner)              setup (ns)   hold (ns)
=============================== ============ ============
placed, ideal clocks             +1.52        +0.55
clock tree                       +1.12        +0.47
routed                           +1.13        +0.50
routed, fast corner              +2.92        +0.17
=============================== ============ ============

The sign-off command's placement, macro, grid, routing, antenna, corner,
slack, clock, electrical, constraint and exception checks pass on the routed
pair (setup +1.108 ns at slow, hold +0.171 ns at fast, through the copies'
models). Two checks fail:

* ``sdc``: the budgets read as written, see the port budget record.
* ``parasitics``: the 38 nets between the copies have no wire, so
  extraction gives them nothing::

      fail slow_1p08V_125C: 38 of 962 loaded nets have no or partial
        parasitics (unrouted or open?): _001_, _002_, _003_, _004_, _005_ and 33 more

Not run
-------

The macro's stream (``build/addax_mep/pnr/final.gds``) did not exist yet, so
the pair's stream, power, IR drop, DRC and LVS were not run. The stream
script was tried on a trial stream of the macro and wrote a pair of
4,107.84 x 2,899.68 um with every master filled. No gate-level run was made
at the pair.
