Floorplan and area budget
=========================

The outline is fixed by the neighbours: the link deserializers to the south, the track fitter to the north, and a
height of 1140 um set by their pitch. The area cap of 7 mm2 then allows a die of at most 6140 um in width.

Macros
------

The macro sizes are taken from the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - With a 10 um halo (mm2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 16 (4 per partition)
     - 0.112 each
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 4 (1 per partition)
     - 0.086 each
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 8 (2 per engine)
     - 0.068 each

Outline
-------

The die holds, from west to east, a 40 um seed link column, ``u_part0`` and ``u_part1``, the top logic, and the
mirrored ``u_part2`` and ``u_part3``, inside 10 um margins. The channel between the partitions of each pair is
Wpair = 24.96 um, within the requirement's 25 um for a plain channel, and the channel on each side of the top
logic is Wc = 40.32 um::

   die width = 2 x 10 + 40 + 4 x Wp + 2 x Wpair + 2 x Wc + Wt

Each partition's origin sits on the routing grid of Metal1 to Metal5 (0.48 um across the rows, 0.42 um along
them), and so does every channel (52 and 84 pitches), so that the partitions' pins and wires lie on the top
level's tracks. The channels between partitions carry the outer partition's links from its pins to the Metal5
bands over the inner one. With 20 um channels off the grid, the top level's detailed routing ended with 1,274
violations at these crossings (top run 13); on the grid with 40.32 um channels it converged
(``runs/top_route.rst``). Top runs up to 19 had 40.32 um between the partitions of a pair too; the 30.72 um that
the narrower pair channels free goes to the top logic.

The seed pins are two partitions away from the seed input in the top logic. The seed link therefore ends in a
register slice of 194 flops in the west column, fenced between the die edge and ``u_part0``, so that the pins
reach registers within their budget and the wires across the partitions run from register to register.

Frozen outline
~~~~~~~~~~~~~~

The outline was frozen with the RTL, from the synthesized cell area of the frozen RTL (scan flops counted at the
size of their scan twins) at the planned utilization, and is a fixed figure since: the partition's outline in
``flow/hdb_partition/config.mk`` and the die width in ``flow/padma_hdb/config.mk`` (``DIE_WIDTH``). The top
logic's width is then what the die leaves, 1486.08 um since the pair channels narrowed (1455.36 um at the freeze),
and the floorplan stops if the top logic's cells would exceed the planned 60% of its free area. The table gives
the derivation at the freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Utilization
     - Macros with halos (um2)
     - Width from area (um)
     - Least width (um)
     - Outline (um)
   * - partition
     - 376,597
     - 62%
     - 532,138
     - 1026.6
     - 1044.5
     - 1054.56 x 1120
   * - top logic
     - 652,181
     - 60%
     - 542,927
     - 1455.3
     - 1004.5
     - 1455.36 x 1120
   * - die
     -
     -
     -
     -
     -
     - 5894.88 x 1140 (6.72 mm2)

The width from area is (cell area / utilization + macro area) over the core height (1110 um in the partition,
1120 um in the top logic). The partition's least width is the widest SRAM with its halos, the 120 um side region
west of the stack and the 120 um lookup column, and it set the partition's width, so at the freeze the partition's
cells filled 60% of its free area rather than 62%. The partition's SRAM keep-outs have narrowed since (see SRAM
keep-outs below). The top logic's least width is one 64x64 SRAM with its halos and a 100 um link column on each
side.

Scan flops, the clock trees and timing repair add about 30% to the synthesized cell area.

Partition
---------

The five SRAMs lie as horizontal rows, all unflipped, from the north edge down, with 100 um logic channels between
them. Each SRAM's pins face the channel below it, which holds its read registers in a fenced strip along the pins,
its arbiter and its write registers. The stack stands 120 um in from the outer edge, so that every channel opens at
both ends into a logic region of about 120 um on either side of the stack. The lane receiver, elastic buffer and
deskew buffer sit at the south end under the lane pins, and the lookup ports gather in the inner region next to
their pins.

Over an SRAM, wires can hardly cross from one channel to the next. The macro blocks Metal1 to Metal3, and its
Metal4 is about 90% taken by its obstructions and its upright supply pins, while Metal5 is kept for the top level.
Wires between channels therefore run around the stack's ends, on Metal2 and Metal4 in the side regions. A first
layout with the stack against the outer edge, where the channels were closed at one end, overflowed on 6,129 gcell
edges at global routing. With the stack set in, 77 edges remained, each about one track short
(``runs/partition_route.rst``).

.. list-table::
   :header-rows: 1

   * - Region (partition)
     - Size (um)
     - Holds
   * - outer region
     - 120 x 1110
     - channel ends, wires between channels, part of the insert unit
   * - SRAM stack
     - 789 x 994 (five rows with their keep-outs at the sides)
     - read registers, arbiters, bank pipelines in the channels
   * - inner region
     - about 120 x 1110
     - lookup ports and link pins
   * - south end
     - 804 x 100
     - lane receiver, elastic and deskew buffers

SRAM keep-outs
~~~~~~~~~~~~~~

Each SRAM keeps 10 um free of cells along its pin edge (``SRAM_PIN_HALO``), where the channel's wires come in to
its pins. Along its west and east ends (``SRAM_END_HALO``), round which the channels' wires leave, it keeps 2.2 um in
the partition and 10 um in the top logic, and along its back edge (``SRAM_HALO``), which has no pins, 2.2 um: the
north edge in the partition, the edge that faces the next pair in the top logic. The power grid needs no room there
either: the Metal1 rails end with the rows, the TopMetal1 straps pass over the macro, and the SRAM's own Metal5
stripes stay inside it. The 2.2 um come from the kit's NWell rule NW.b1, which asks for 1.8 um between NWells of
different nets. The SRAM's NWell reaches its edges, and a cell's NWell reaches 0.24 um past the cell's side and
0.39 um past the row, so 2.2 um leaves at least 1.8 um. In the partition the rows are cut at every keep-out, the pin
edge's included, so no cell, fill cell or rail stands there; in the top logic the rows reach to 2 um of every macro,
under placement blockages.

In the partition, 2.2 um at the ends leaves 72 gcell edges short of tracks after global routing (partition runs 50
and 51, the latter the layout of record), which detailed routing resolves in 24.6 and 38.7 minutes; run 49, with 10 um at the ends, had 182,
and its timing ECO ended 0.28 ns further from setup. In the top logic, 2.2 um at the ends left gcells 12 tracks
short at the west mouths of the pairs' channels (top run 42), so the top keeps 10 um there. The top's synthesized
cells take 58.7% of the free area in the CI's floorplan check (top run 48), where 10 um on every edge would leave
60.9%, over the planned 60%.

Between two pairs, the back edges of one pair's upper store and the next pair's lower store leave 15.6 um of rows.
Cells placed there sit between two stores, far from either channel, and their wires leave over the stores on
Metal5 and TopMetal1: in top runs 45 and 47 detailed routing stopped there with 71 violations. Each of the three gaps
carries a soft placement blockage, which keeps the global placer out and leaves its rows to legalization and repair;
the floorplan check still counts those rows as free.

The figures below are from ``make check-utilization`` (synthesized cells with their scan twins over the row area
that no SRAM or keep-out covers) on the same netlist.

.. list-table::
   :header-rows: 1

   * - Keep-outs
     - In the core (um2)
     - Free row area (um2)
     - Utilization
   * - 10 um on every edge (partition run 46)
     - 82,401
     - 614,310
     - 63.3%
   * - 10 um on the pin edge, 2.2 um elsewhere (partition runs 47 and 50, the committed flow)
     - 47,119
     - 652,170
     - 59.6%
   * - 10 um on the pin edge and at the ends, 2.2 um on the north edge (partition run 48)
     - 58,660
     - 641,965
     - 60.5%
