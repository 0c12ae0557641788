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

With 10 um margins and 20 um channels, the die holds four partitions and the top logic in a row::

   die width = 2 x 10 + 4 x Wp + 4 x 20 + Wt

The partition is at least 784.48 + 40 (halo towards the logic) + 230 (lookup column) + margins = 1060 um wide,
so a die of 5940 um leaves Wt = 1600 um for the top logic, which holds one column of eight 64x64 macros
(784 um wide) and the engines beside it.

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

The five SRAMs lie as horizontal rows against the outer edge, in facing pairs: the lower macro of each pair is
flipped, so both pin rows face a shared logic channel that holds the pair's arbiters and output registers. The lane
receiver, elastic buffer and deskew buffer sit along the south edge under the lane pins. The lookup ports sit in a
column along the inner edge, next to their pins.
