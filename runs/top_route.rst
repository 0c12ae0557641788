Top level routing
=================

The top level was placed with the partition views of partition run 11 (die 5813.60 x 1140 um,
6.63 mm2) and taken through its clock trunk, global and detailed routing and the timing ECO.

Run 12 stopped at global routing. The channel between an engine's two candidate stores was 80 um
high, and the router reported::

   [WARNING GRT-1285] 1074 nets must cross the edge of the area from (2541.6, 763.2) to (3312.0, 856.8) um,
   but at these settings the router counts 705 tracks across it

Run 13 widened those channels to 125 um and took the remaining overflow (39 gcell edges) on to
detailed routing, which ended with 1,077 violations, and 1,274 after the timing ECO. The whole
sign-off run on it found 1,036 rule violations and 367 shorts. Binned over the die in 200 um steps,
about four fifths lie at the partition crossings: in the 20 um channels on either side of ``u_part1``
and ``u_part2`` and just inside their edges, with 381 at the top logic's west edge alone. The rest
(211) lie in the top logic around the engines' candidate stores, whose channels the ECO's buffers
crowded. The outer partitions' link pins are spread over the whole inner edge of the partition,
while the top may cross an inner partition only in the Metal5 bands over its SRAM rows, so most of
those wires must jog upright in a 20 um channel (review finding B4). Moving the pins into the bands
closed the top's path but broke the partition's own routing (partition runs 9 and 10), so the
finding stays open.

.. list-table::
   :header-rows: 1

   * - Top run 13
     - Figure
   * - core_clk, top registers (trunk, slow corner, after the tree)
     - 2.58 to 3.06 ns
   * - core_clk, partition pins
     - 0.94 to 1.01 ns
   * - core_clk skew across the block, registers
     - 0.480 ns (stock tree: 1.110 ns)
   * - setup / hold after the timing ECO (estimated wires)
     - -0.174 / -0.032 ns
   * - router violations
     - 1,274

The clock figures come from the trunk's development run on the same placement and views; they were
not measured again on the routed database.
