Integration notes
=================

Padma-HDB is delivered as one hard block, ``padma_hdb``, with four copies of the hardened partition
``hdb_partition`` inside. This note lists what the chip level must provide and what it can rely on. Ports, word
layouts and registers are in the Padma-HDB interface notes, the behaviour behind them in the specification.

The layout figures below come from top run 19, which places the views of partition run 18, from the sign-off runs
on those two layouts and from the project's own checks on them. Each figure names its run. Neither level is signed
off yet (see Open items).

Outline and pins
----------------

The block is long and narrow. It sits between the link deserializers to the south and the track fitter to the
north, and the neighbours' pitch fixes its height of 1140 um. The outline is frozen at 5894.88 x 1140 um
(Floorplan and area budget, section Frozen outline). The partitions sit in a row, ``u_part0`` furthest west, two on
each side of the top logic.

Top run 19 is 5892.00 um wide, because its floorplan still sized the top logic from the run's synthesized area,
and it kept 40.32 um between the partitions of each pair. The flow now sets the frozen width and 24.96 um pair
channels. From those settings, and not yet from a run, the next layout moves the pins of lane 1 by 15.36 um to the
west, those of lane 2 by 18.24 um and of lane 3 by 2.88 um to the east, the north pins by 1.44 um to the east and
the east edge by 2.88 um. Lane 0 and the heights of the west and east pins stay.

Every signal pin lies on the die edge on Metal2 to Metal4. Positions are the pin centres in top run 19's DEF, from
the block's lower left corner. Pins on Metal2 and Metal4 are 0.2 um wide and 0.72 um deep, pins on Metal3 0.72 um
deep and 0.2 um wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - south
     - lane 0: ``lane0_data[31:0]``, ``lane0_valid``, ``lane0_mark``, ``rx_clk0``, ``rst_rx0_n``
     - Metal2
     - x 507.84 to 647.52, ``rx_clk0`` at 583.68
   * - south
     - lane 1, the same pins
     - Metal2
     - x 1602.72 to 1742.40, ``rx_clk1`` at 1678.56
   * - south
     - lane 2, the same pins
     - Metal2
     - x 4189.92 to 4329.60, ``rx_clk2`` at 4253.76
   * - south
     - lane 3, the same pins
     - Metal2
     - x 5284.80 to 5424.48, ``rx_clk3`` at 5348.64
   * - west
     - ``seed_data[95:0]``, ``seed_ready``, ``seed_valid``
     - Metal3
     - y 231.42 to 908.46
   * - north
     - ``road_data[127:0]``, ``road_valid``, ``road_ready``, ``core_clk``, ``rst_core_n``
     - Metal4
     - x 2684.16 to 3207.84, ``core_clk`` at 2943.84
   * - east
     - ``apb_paddr[11:0]``, ``apb_penable``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_psel``,
       ``apb_pslverr``, ``apb_pwdata[31:0]``, ``apb_pwrite``, ``pclk``, ``rst_apb_n``
     - Metal3
     - y 231.42 to 786.66, ``pclk`` at 779.94
   * - east
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``
     - Metal3
     - y 793.38 to 908.46
   * - whole face
     - ``VDD``, ``VSS`` (see Power)
     - TopMetal2
     - straps across the full width

The lane pins of each lane stand right under the partition pins that they drive, with the data split in two halves
around the clock, reset, valid and marker pins, so that the rx trees stay short at the south edge. The north pins are
centred on the die with ``core_clk`` and ``rst_core_n`` in the middle. The seed, APB and test pins are spread over
the middle 60% of the west and east edges (``flow/padma_hdb/pins.tcl``). Since the pins follow the partitions and
the outline, they move with them, as above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Frequency
     - Registers
     - Insertion, slow (ns)
     - Insertion, fast (ns)
     - Limit
   * - ``core_clk``
     - 160 MHz, from the chip clock generator
     - 19,633 (top logic 6,353, each partition 3,320)
     - 2.527 to 3.476
     - 1.080 to 1.475
     - insertion at most 5.1 ns, skew at most 0.8 ns
   * - ``rx_clk<N>``
     - 120 MHz, recovered by the lane deserializer
     - 499 in partition N
     - 1.157 to 1.225
     - 0.471 to 0.497
     - insertion at most 2.7 ns, skew at most 0.5 ns
   * - ``pclk``
     - 50 MHz
     - 57 in the APB bridge
     - 1.444 to 1.455
     - 0.603 to 0.608
     - none stated

The insertion is the late arrival at every register clock pin from the block's clock pin, with extracted wires,
as ``make check-clock-tree`` read it on top run 19 with partition run 18 inside. The ``core_clk`` spread over the
whole block is 0.949 ns at the slow corner, over its 0.8 ns limit, and 0.395 ns at the fast corner.

The rx clocks are frequency-locked to ``core_clk`` (3:4) with unknown phase, and ``pclk`` is unrelated. The block
times every path between them as a crossing, so the chip needs no phase relation between them. The block has no
generated clock and no clock output.

The core and APB budgets count from the mean clock arrival at the block's port registers (see Interface timing).
The sign-off of top run 19 read these means:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``, func
     - 2.902
     - 1.838
     - 1.246
   * - ``core_clk``, shift
     - 2.905
     - 1.841
     - 1.249
   * - ``pclk``
     - 1.416
     - 0.915
     - 0.629

The chip's own registers on the seed, road and APB links should take their clock at about these times after the
edge at the block's pin. The block's timing views carry the insertion in their arcs.

Inside the block, the top's ``core_clk`` trunk feeds each partition's clock pin. The partition's views of run 18
give its own insertion from that pin, and the minimum period at which the partition alone meets setup:

.. list-table::
   :header-rows: 1

   * - Partition clock pin
     - Corner
     - Clock tree path, min to max (ns, at 0.1 ns input slew)
     - Minimum period (ns)
   * - ``core_clk``
     - slow
     - 1.412 to 1.968
     - 7.108
   * - ``core_clk``
     - typical
     - 0.911 to 1.246
     - 4.411
   * - ``core_clk``
     - fast
     - 0.624 to 0.832
     - 2.877
   * - ``rx_clk``
     - slow
     - 1.119 to 1.192
     - 4.267
   * - ``rx_clk``
     - typical
     - 0.709 to 0.756
     - 2.632
   * - ``rx_clk``
     - fast
     - 0.474 to 0.503
     - 1.721

The partition of run 18 therefore meets 160 MHz at the typical and fast corners and misses it by 0.858 ns at the
slow corner.

Interface timing
----------------

The budgets below are the block's constraints (``constraints/padma_hdb_func.sdc``, ``constraints/padma_hdb_shift.sdc``)
and the limits that its sign-off holds them to (``signoff/padma_hdb.limits.toml``, ``signoff/padma_hdb.toml``). An
input budget is the time from the reference edge at which the chip's data reaches the pin, at the latest (max) and
the earliest (min). An output budget is the part of the cycle that the chip takes after the pin, with the min at
which the block's output may change at the earliest.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Reference
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``lane<N>_data``, ``lane<N>_valid``, ``lane<N>_mark``
     - func
     - ``rx_clk<N>`` at the block's pin
     - 3.3 / 3.3
     -
   * - ``seed_valid``, ``seed_data``, ``road_ready``
     - func
     - ``core_clk``, mean at the port registers
     - 2.8 / 0.0
     -
   * - ``seed_ready``, ``road_valid``, ``road_data``
     - func
     - ``core_clk``, mean
     -
     - 3.1 / 0.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - func
     - ``pclk``, mean
     - 8.0 / 0.0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - func
     - ``pclk``, mean
     -
     - 8.0 / 0.0
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``, mean
     - 2.8 / 0.0
     - 3.1 / 0.0
   * - every data pin and ``scan_en``
     - shift
     - ``core_clk``, mean
     - 10.0 / 0.0
     - 10.0 / 0.0

The lane data must change 3.3 ns after the rising edge of its ``rx_clk<N>`` at the block's pin, the same figure
for the earliest and the latest change, so the deserializer launches data and clock together and the chip routes
them side by side. The scan pins carry nothing in ``func`` and take the seed and road budgets there. In ``shift``
the tester takes 10 ns of the 40 ns cycle on each side.

The reset pins have no input delay. Each level bounds the path from a reset pin to its reset synchronizers (and the
top to the partitions' reset pins) by 4.0 ns, with no hold check. ``test_mode`` is 0 in ``func`` and 1 in ``shift``.
``scan_en`` is 0 in ``func``. In ``shift`` it is high while the chains shift and low for capture, and it is timed as
an input with the tester's 10 ns to every scan-enable pin. Every budget assumes that each input is driven like
``sg13g2_buf_4`` and that each output carries at most 20 fF, so the chip buffers a long wire close to the pin, for
example the road link to the track fitter.

Resets
------

All resets are active low. Each one is asserted asynchronously in its own domain and released through a reset
synchronizer, so the chip may assert and release it at any time. The minimum lengths hold with every clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, it resets
     - After the release
   * - ``rst_core_n``
     - 80 ns (four ``pclk`` cycles)
     - the whole core domain (partitions and top), every lane's write side, and the ``pclk`` side of the APB
       handshake
     - The partitions clear their tables for 256 core cycles, then return their credits and take lane words.
       ``seed_ready`` rises once the reset has passed its synchronizer.
   * - ``rst_rx<N>_n``
     - 40 ns (four ``rx_clk`` cycles and six ``core_clk`` cycles)
     - lane N's write side, and, as a synchronous clear, the read side of its elastic buffer
     - The lane drops its words until its next marker. The other lanes run on.
   * - ``rst_apb_n``
     - 80 ns (four ``pclk`` cycles)
     - the ``pclk`` side of the APB bridge, and, as a synchronous clear, the core side of the handshake. Register
       values are kept.
     - Transfers end with ``apb_pslverr`` until both sides have restarted their handshake, at most eight ``pclk``
       cycles after the later release.

- No port accepts a transfer while the logic behind it is in reset: ``seed_ready`` and ``road_valid`` are low, an
  APB transfer ends with ``apb_pslverr``, and lane words are dropped.
- A reset of one domain never clears a core flop asynchronously. Where it crosses into ``core_clk`` it is
  synchronized and applied as a synchronous clear.
- A lane reset alone loses that lane's words up to its next marker. If its marker misses the release, the timeslice
  is released without it after the timeout and the lane drops its words until its own marker.
- Seeds are held until the first timeslice has been released, filled and opened, which takes two markers on every
  lane. The link takes at most two seeds meanwhile, and then keeps ``seed_ready`` low.
- After every exit from ``test_mode``, apply a full reset, because the clock multiplexers switch without glitch
  protection. In ``shift`` the reset pins are held high.

Lanes and timeslices
--------------------

* A timeslice must be at least 320 lane words long and hold at most 512 hits per lane.
* The lanes may be skewed by up to 12 words against each other. A lane whose marker comes later than that is released
  without, and loses the words between the release and its own marker.
* A seed of timeslice T must reach the block before the marker of T+1 reaches the last lane. Later seeds are dropped
  and counted (``SEEDS_LATE``).
* The track fitter may hold ``road_ready`` low for any time. Roads of a timeslice that closes meanwhile leave with
  the ``incomplete`` flag.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, which also feeds the SRAM arrays. Its supply pins are its
TopMetal2 straps, 4 um wide, which run east to west across the whole width and reach both the west and the east
edge. In top run 19 there are 23 ``VSS`` straps, centred at y = 21.34 + 50k um (k = 0 to 22), and 22 ``VDD``
straps, centred at y = 46.34 + 50k um (k = 0 to 21). The chip's grid joins them on TopMetal2 at the edges.

The specification limits the static IR drop to 3% per rail, and the drops of the two levels add, so each level is
held to 1.5% by its sign-off limits. The figures below are static, with ideal supplies at the level's own pins
(TopMetal1 for the partition, the TopMetal2 straps for the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop of the partition, ``VDD`` / ``VSS``
     - 0.126% (1.51 mV) / 0.127% (1.53 mV), at most 1.5%
     - partition sign-off, run 18
   * - static IR drop of the top, ``VDD`` / ``VSS``
     - 0.281% (3.37 mV) / 0.276% (3.32 mV), at most 1.5%
     - top sign-off, run 19
   * - both levels
     - 0.41% of the 3%
     - sum of the two runs
   * - power on the ``workload`` run, typical corner
     - 174.1 mW, with each partition at its own 34.98 mW
     - top sign-off, run 19

The chip's own drop up to the straps comes on top of these figures. The power figure comes from a simulation
without cell delays, so it leaves out glitch power.

Keep-outs and routing layers
----------------------------

- The block routes its signals on Metal2 to TopMetal1 and uses Metal1 for its rails. TopMetal2 carries only its
  power straps.
- The block's abstract (``padma_hdb.lef``) closes every layer that the block uses over its whole outline, so the
  chip routes no wire over the block, on any layer. Each signal pin is reached from outside the outline on its own
  layer.
- Inside, the partitions route Metal1 to Metal5 with their grid on Metal5 and TopMetal1, and the top crosses them
  only in their Metal5 bands. None of this is open to the chip.
- TopMetal2 lines wider than 5 um must keep 5 um from any TopMetal2 line that they run beside for more than 50 um
  (the kit's rule TM2.bR). The block's straps are 4 um wide, and the outermost ones lie 16.66 um inside the north
  edge and 19.34 um inside the south edge, so a chip line outside the outline keeps that space. A wide chip line that
  joins the straps at the west or east edge meets them end on.

Scan
----

In shift mode ``test_mode`` is 1 and ``scan_en`` is 1 except in capture cycles, ``core_clk`` runs at 25 MHz and
clocks every flop (the lane clocks and ``pclk`` are switched to it inside the block and are held low), and the reset
pins are held high. The block has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and views and copies these files into ``build/handoff/<level>/``, with
``build/handoff/manifest.txt`` holding the SHA-256 sum of each. The chip uses the files of ``padma_hdb``. Those of
``hdb_partition`` serve a flat look inside the block.

.. list-table::
   :header-rows: 1

   * - File (``padma_hdb``; ``hdb_partition`` alike)
     - Use
   * - ``padma_hdb.gds``
     - layout for chip assembly, DRC and LVS, with the partitions and SRAMs merged in
   * - ``padma_hdb.lef``
     - abstract for chip floorplanning and routing: pins and the closed layers over the outline
   * - ``padma_hdb_slow.lib``, ``padma_hdb_typ.lib``, ``padma_hdb_fast.lib``
     - timing views of ``func``: slow for setup, fast for hold, typical for power and clock slew
   * - ``padma_hdb_shift_slow.lib``, ``padma_hdb_shift_typ.lib``, ``padma_hdb_shift_fast.lib``
     - timing views of ``shift``
   * - ``padma_hdb.v``
     - gate netlist without power pins, for simulation and flat timing, with ``hdb_partition.v`` for the four copies
   * - ``padma_hdb.pg.v``
     - gate netlist with power pins, for LVS and power analysis
   * - ``padma_hdb_slow.spef``, ``padma_hdb_typ.spef``, ``padma_hdb_fast.spef``
     - extracted parasitics, one extraction with the wire capacitance scaled by 1.12, 1.0 and 0.88
   * - ``padma_hdb_func.sdc``, ``padma_hdb_shift.sdc``
     - the block's constraints of each mode, with the reason for every exception beside it (Padma-HDB timing
       constraints, section Exceptions)

The partition's folder also holds ``hdb_partition_shapes.lef``, its abstract before the partition's own wires at the
pins are moved from the obstructions into the pins. The top does not use it.

Some points about these files:

- The views of ``func`` time each reset pin as an input of every clock, so they carry recovery and removal checks
  at the reset pins. The constraints themselves only bound assertion. A chip that drives the resets asynchronously
  bounds them with ``set_max_delay`` and no hold check, as the block's constraints do.
- The views leave out the constraints' port drivers, since the chip drives the pins with its own cells.
- The SDC files source the sign-off command's SDC helper (``at_mean_arrival``). A tool without it must set the core
  and APB budgets against the mean arrival given above.
- A flat timing run of the whole block must also read ``checks/flat_timing.sdc`` after ``padma_hdb_func.sdc``,
  because the top's constraints leave the partitions' own exceptions to the partition. ``make handoff`` does not
  copy that file.

Open items
----------

Each miss stands in ``signoff/pending`` with its figure. These are the rows at partition run 18 and top run 19:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - partition setup
     - -0.908 ns in ``func`` over 234 endpoints at the slow corner, -0.583 ns at ``ts_arrived_number``, -0.101 ns
       in ``shift`` from ``partition_index``; hold met in both modes (partition run 18)
   * - partitions' ``core_clk`` minimum period at the top
     - misses by 0.858 ns, the partition's own setup; the top's own setup, hold and recovery are met (top run 19)
   * - partition electrical
     - 358.9 fF on one held port buffer at the slow corner, at most 300 (partition run 18)
   * - partition mutants
     - 25 of 30 caught, 14 of 20 in control logic by the top's bench alone (partition run 18)
   * - top antennas
     - 7 nets into partition input pins over the antenna ratio, worst 944.96 against 200 (top run 19)
   * - top electrical
     - the partitions' ``ts_filled`` pins drive 343 to 345 fF, at most 300 (top run 19)
   * - top clock slew
     - 209.9 ps at two engine registers at the typical corner, at most 150 (top run 19)
   * - top DRC
     - 30 Metal5 spacing violations (M5.e) within the outlines of ``u_part0`` and ``u_part1`` (top run 19)
   * - top constraints
     - 8 unconstrained endpoints at the partitions' reset pins (top run 16)
   * - levels
     - no whole sign-off PASS of the partition yet, so none stands for the GDS that the top places
   * - routing, partition
     - total overflow 81 after global routing and -0.672 ns setup in ``func`` and -0.211 ns in ``shift`` with
       estimated wires; detailed routing ends with 0 violations (partition run 18)
   * - routing, top
     - 2,263 gcells over capacity after global routing and -0.318 ns setup with estimated wires; detailed routing
       ends with 0 violations (top run 19)

The block's ``core_clk`` skew (0.949 ns against 0.8 ns, ``make check-clock-tree`` on top run 19) is missed too. It is
the project's own check, not a sign-off row.

Changes since these runs address several rows, and no run has measured them yet: the partition's timing views now
carry checks at the reset pins (the unconstrained endpoints), each partition port has its buffer beside the pin and
an antenna diode at each input (``ts_filled`` and the antenna nets), the abstract spaces the top's Metal5 from the
SRAM stripes (M5.e), and the partition registers ``partition_index`` at its pin, computes the deskew compare a
cycle ahead and drives ``ts_arrived_number`` from a register (the partition's setup).
