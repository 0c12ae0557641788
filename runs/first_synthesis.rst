First synthesis at full size
============================

Both levels were synthesized from the RTL as it first elaborated, with ``ENGINES`` = 4, at the slow
corner (1.08 V, 125 C) against the functional constraints. The partition is synthesized alone, and the
top level keeps ``hdb_partition`` as a black box. Cell counts come from the synthesis cell report
(``build/<level>/synth/cells.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers
     - Ties
     - Macros
     - Cells without buffers, ties and macros
     - Registers
     - Clock gates
     - Standard-cell area (um2)
     - Plan
   * - ``hdb_partition``
     - 48,522
     - 1,928
     - 2
     - 5
     - 46,587
     - 12,048
     - 181
     - 928,978
     - about 22,000 cells
   * - ``padma_hdb`` (own logic)
     - 43,420
     - 1,017
     - 2
     - 12
     - 42,389
     - 10,879
     - 224
     - 839,378
     - about 36,000 cells

Registers dominate the area. A flip-flop with reset takes about 49 um2 in this library, so the
12,048 registers of the partition take 590,284 um2, 64% of its standard-cell area. Of these, the insert
unit holds 6,910 (the insert queue and the per-bank insert pipelines), the deskew buffer 973, each
lookup port 719 and the elastic buffer 537.

Consequence for the outline
---------------------------

The floorplan scripts size each level from these areas (62% utilization in the partition, 60% in the
top logic, over the area left by the SRAMs and their keep-outs, at the fixed height):

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Partition
     - 1060 x 1120 um
     - 1840.32 x 1120 um
   * - Top logic width
     - 1600 um
     - 1739.52 um
   * - Die
     - 5940 x 1140 um (6.77 mm2)
     - 8899.36 x 1140 um (10.15 mm2)

The die is 45% over the 7 mm2 cap, and the whole design holds about 237,000 cells against the
requirement's 124,000. The plan states that the outline question goes back to the plan before RTL
freeze in this case. The partition also exceeds the 44,000 cells of its limits file.

Later runs of the changing RTL gave 44,441 to 46,048 cells for the partition and 51,344 for the top
(see ``runs.csv``), so the conclusion stands.

Not checked: power, and any figure after layout repair (repair and the clock tree add 15 to 20% to the
area on this kit).
