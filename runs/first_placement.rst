First placement at both levels
==============================

The first full-size netlists (see ``first_synthesis.rst``) were placed with the project's floorplan,
macro, pin and power-grid scripts. Timing is at the slow corner with ideal clocks and wires estimated
from the placement, in the functional and shift constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Setup WNS func (ns)
     - Setup TNS func (ns)
     - Hold WNS (ns)
     - Setup WNS shift (ns)
   * - ``hdb_partition``
     - 1840.32 x 1120
     - -0.846
     - -73.25
     - -0.681
     - 0.000
   * - ``padma_hdb``
     - 8899.36 x 1140
     - -4.277
     - -265.94
     - -0.753
     - 0.000

Partition
---------

The worst paths run from the SRAM outputs into their output registers, and from the arbiter into the
pool's address pins::

   u_pool.rdata_q[18]$_DFF_P_/D (sg13g2_dfrbpq_1)    5.78    6.63   -0.85 (VIOLATED)
   u_pool.u_macro/A_ADDR[2] (RM_IHPSG13_1P_256x48_c2_bm_bist)    6.47    7.00   -0.54 (VIOLATED)
   u_bank3.rdata_q[51]$_DFF_P_/D (sg13g2_dfrbpq_1)    5.79    6.20   -0.42 (VIOLATED)

With ideal clocks the SRAM clock-to-output (5.3 to 5.6 ns) leaves no room for the wire to the output
register. These paths depend on the SRAM clock arriving ahead of the output registers, which the clock
tree has to give. Hold misses are before any hold repair.

Top level
---------

The worst paths are the seed link: the seed pins are on the west edge of the die, and the seed input
registers sit in the top logic, 3.7 mm away, behind two partitions. With the input delay of 2.8 ns the
wire cannot make it in one cycle::

   u_seed_input.head_q[7]$_DFF_PN0_/D (sg13g2_dfrbpq_1)    5.86   10.14   -4.28 (VIOLATED)

The plan's die (5940 um) would put the seed registers about 2.3 mm from the pin. At this die width the
seed link needs a register stage near the west edge, or the seed pins must move. Both are changes to
the plan.

Power grid
----------

While the floorplan scripts were brought up, a core grid with Metal5 straps next to the Metal1 rails
failed in the grid generator, which could not join the rails near each strap to TopMetal1. Metal5 runs
parallel to the rails, and its straps block the stacked vias from the rails to TopMetal1.
The partition grid therefore has Metal1 rails and TopMetal1 straps only, and Metal5 carries the SRAM
stripes alone. For the same reason the Metal5 bands are not routing obstructions, which blocked the
same vias over the lookup column: the bands take all Metal5 capacity from global routing instead.
