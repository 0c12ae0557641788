Clock trees and the partition's views
=====================================

Both levels were taken through the stock clock tree step, with leaves of at most eight sinks for the
kit's fanout limit. After the tree the constraints are read again, so that the port budgets count from
the mean clock arrival, and setup and hold are repaired against them (hold margin 0.1 ns for the SRAM
inputs). The trees are the stock builder's. The top's own trunk and the per-partition branch delays
are not built yet. Timing is at the slow corner with wires estimated from the placement.

Views from the placed partition
-------------------------------

In run 2 the top level used partition views written from the placed partition, before its tree. The
top's tree then came out with 4.85 to 5.62 ns of latency, 775 ps of skew and a slew of 5.98 ns at its
sinks. Without a tree, the partition's ``core_clk`` pin carries the clock pins of all its 11,900 registers, and
its timing view gives the pin that load, so the top's tree drove four loads of that size across the die.
The views are now written from the partition's clock tree database, where ``core_clk`` drives one
buffer, with propagated clocks, one corner in each session and without the constraints' port drivers.

.. list-table::
   :header-rows: 1

   * - Top level, after its tree
     - Views from placement (run 2)
     - Views from the clock tree (run 3)
   * - ``core_clk`` latency (ns)
     - 4.85 to 5.62
     - 0.82 to 2.57
   * - Largest slew at a sink (ps)
     - 5978
     - 86
   * - Setup WNS func (ns)
     - -1.612
     - -1.146

The RTL changed between the two runs (the top grew from 43,420 to 51,344 cells), so only the tree
figures compare.

Run 3
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hdb_partition``
     - ``padma_hdb``
   * - ``core_clk`` latency (ns)
     - 1.17 to 1.60
     - 0.82 to 2.57
   * - Skew reported by the tree builder (ps)
     - 437
     - 1755
   * - Clock buffers
     - 2,163
     - 3,037
   * - Setup WNS / TNS func (ns)
     - met / 0
     - -1.146 / -3.276
   * - Hold WNS func (ns)
     - 0.163
     - 0.113
   * - Setup WNS shift (ns)
     - met
     - met
   * - Hold WNS / TNS shift (ns)
     - -0.110 / -0.666
     - 0.053 / 0

In the partition, the SRAM read paths that missed by up to 0.85 ns at placement meet once the tree
stands. The builder puts the macro clock pins one buffer level higher than their output registers,
which gives the early SRAM clock of the plan without a script of our own::

   1.274 ^ u_pool.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
   7.714 ^ u_pool.rdata_q[33]$_DFF_P_/CLK (sg13g2_dfrbpq_1)
   0.233   slack (MET)

The bank read paths meet with 0.32 ns. The rx clock reaches the lane
registers through the scan clock multiplexer with about 0.9 ns of insertion, under the 2.7 ns cap.
Hold in shift mode misses because the flow repairs hold in the functional constraints alone, where
``test_mode`` is 0. In shift the rx registers take ``core_clk``.

At the top the remaining setup misses are the seed link from the west pins::

   u_seed_input.head_late_q$_DFFE_PN0P_/D (sg13g2_dfrbpq_2)    8.19    9.34   -1.15 (VIOLATED)

The top's skew figure counts the partitions' clock pins as sinks with the latency of their views. The
flat figure that the specification limits (0.8 ns across the block, insertion at most 5.1 ns) is not
measured yet.

Run 4
-----

Run 4 counts the partition's SRAM keep-outs in its width as the macro script draws them (40 um on the
east side), which widened the partition from 1777.44 to 1799.52 um with a similar netlist. The top's
RTL had shrunk to 31,398 cells, so its die is 8594.56 um wide. After the trees the partition meets
setup and hold in both modes (hold 0.186 ns func, 0.099 ns shift), with 1.21 to 1.59 ns of latency and
382 ps of skew. The top misses setup by 1.13 ns on the same seed paths and meets hold in both modes.
Before its tree, the top's worst placed path (-6.30 ns) is again the seed link, into
``u_seed_input.head_late_q``.

Metal5 bands
------------

A trial global route of the run-3 partition after its tree, with the flow's layer adjustments and the
band script, took 13 s. None of the 23,050 Metal5 route guides lies in a band, so the bands stay free
for the top level. Global routing reports 365 gcell edges over the adjusted capacity (659 tracks in
all, each still with free tracks), all around the mouths of the SRAM channels at the lookup column
(x 763 to 778 um), where up to 24 wires want a gcell edge of 20 tracks.

Not checked: the fast corner, flat timing across the levels, detailed routing.
