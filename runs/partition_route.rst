Partition routing
=================

The partition was taken through global and detailed routing for the first time after its area cut
(18,097 synthesized cells, 3,819 registers, 0.321 mm2 of standard cells). Runs 5 to 10 changed only
the floorplan and the route settings; the netlist is the same in all of them.

Closed channels (runs 5 and 6)
------------------------------

Run 5 kept the plan's floorplan: the SRAMs against the outer edge in facing pairs, each pair sharing
an 80 um channel. Global routing stopped with overflow::

   [WARNING GRT-1285] 553 nets must cross the edge of the area from (0.0, 468.0) to (777.6, 669.6) um,
   but at these settings the router counts 260 tracks across it

Run 6 turned every SRAM the same way, so that each faces a 100 um channel of its own. The overflow
grew (6,129 gcell edges short of tracks against 3,240), and 746 nets had to leave one channel at its
east end. A congestion map binned by region showed the cause: most overflow lay over the SRAM rows
in the vertical direction. Over an SRAM, Metal1 to Metal3 are blocked and Metal4 is about 90% taken by
the macro's obstructions and its upright supply pins, so a wire between two channels can cross a
row only where none is. With the stack against the die edge, every channel was closed at one end.

Open channels (run 7)
---------------------

Run 7 set the stack 120 um in from the outer edge, so that every channel opens at both ends into a
logic region, and wires between channels run around the ends of the rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Gcell edges short of tracks
     - Detailed routing
   * - 5
     - facing pairs at the edge, 80 um channels
     - 3,240 (12,318 tracks over)
     - not started
   * - 6
     - single rows at the edge, 100 um channels
     - 6,129
     - not started
   * - 7
     - single rows set in by 120 um
     - 77, then 1,426 after the repairs at global routing
     - 666 violations left (607 shorts on Metal5)
   * - 8
     - as run 7, no repairs at global routing
     - 79
     - 0 violations

In run 7 the setup and hold repairs after global routing inserted buffers where the wires were
densest, and detailed routing stopped with 666 violations. Run 8 skipped those repairs and routed
clean in about 4 minutes.

Timing of run 8
---------------

``signoff run --only slack,electrical`` on the routed run 8, with extracted parasitics:

::

   fail setup/func/slow_1p08V_125C: -0.79561 ns, u_bank0.rdata_q[47] to gen_port[1].u_port.result_offset_q[7];
        128 of 8039 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.55259 ns, u_deskew.head_q[9] to ts_arrived_number[9]
   fail hold/func/fast_1p32V_m40C: -0.00972 ns; 6 of 8014 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _16549_/A 2.552 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer5238/X 355.6 fF (at most 300)

The worst path drives 190 fF from a ``buf_1`` and 284 fF from a ``nand2_2``: the read-data nets
from the SRAM rows to the lookup ports are longer as routed than the placement estimated, and no
repair followed routing.

Link pins in the bands (runs 9 and 10)
--------------------------------------

For the top level's wires across the inner partitions, the link pins were moved into the heights of
the Metal5 bands, so that a wire from the outer partition's pin could run straight over the inner
one. Run 9 did this together with setup, slew and capacitance margins for the repairs before routing,
run 10 without the margins. Detailed routing did not converge in either: 5,412 violations after five
iterations in run 9 and 10,002 after four in run 10, gathered in the side regions beside the middle
rows, where the packed pins pulled the lookup ports' wires together. Both runs were stopped, and the
pins spread over the whole inner edge again. The path of the outer partitions' links across the
inner ones (review finding B4) is therefore judged at the top level's global route.

The flow now repairs timing on the routed database instead, as a timing ECO with extracted
parasitics that routes again only the nets of the cells it changed (``flow/common/eco.tcl``).
