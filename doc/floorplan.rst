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

With 10 um margins, 20 um channels and a 40 um seed link column at the west edge, the die holds four partitions
and the top logic in a row::

   die width = 2 x 10 + 40 + 4 x Wp + 4 x 20 + Wt

The partition is at least 784.48 + 40 (halo towards the logic) + 230 (lookup column) + margins = 1060 um wide,
so a die of 5940 um leaves Wt = 1560 um for the top logic, which holds one column of eight 64x64 macros
(784 um wide) and the engines beside it.

The seed pins are two partitions away from the seed input in the top logic. The seed link therefore ends in a
register slice of 194 flops in the west column, fenced between the die edge and ``u_part0``, so that the pins
reach registers within their budget and the wires across the partitions run from register to register.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (mm2)
     - Macros with halos (mm2)
     - Left for cells (mm2)
     - Utilization
     - Placed cell area (mm2)
   * - partition
     - 1060 x 1120
     - 1.187
     - 0.532
     - 0.655
     - 62%
     - 0.406
   * - top logic
     - 1600 x 1120
     - 1.792
     - 0.543
     - 1.249
     - 60%
     - 0.749

Scan flops, the clock trees and timing repair add about 30% to the synthesized cell area, so the synthesized
standard-cell area may be at most 0.31 mm2 in the partition and 0.58 mm2 in the top logic. With flops about half of
the area, that is about 3,600 flops in a partition and 7,000 in the top.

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
     - 804 x 994 (five rows with 10 um halos)
     - read registers, arbiters, bank pipelines in the channels
   * - inner region
     - about 120 x 1110
     - lookup ports and link pins
   * - south end
     - 804 x 100
     - lane receiver, elastic and deskew buffers
