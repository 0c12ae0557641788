Integration notes
=================

Padma-HDB is delivered as one hard block, ``padma_hdb``, with four copies of the hardened partition
``hdb_partition`` inside. This note lists what the chip level must provide and what it can rely on. Ports, word
layouts and registers are in the Padma-HDB interface notes, the behaviour behind them in the specification.

The layout figures below come from the release run of release 1.0: top run 21, which places the views of
partition run 25, the sign-off runs on those two layouts and the project's own checks on them, unless a figure
names a later run. The layouts of the current RTL are partition run 51 and top run 52, which places its views. The
committed flow made both, and each was signed off in a whole run (README, Status). ``make handoff`` writes their
views. Neither is released.

Outline and pins
----------------

The block is long and narrow. It sits between the link deserializers to the south and the track fitter to the
north, and the neighbours' pitch fixes its height of 1140 um. The outline is frozen at 5894.88 x 1140 um
(Floorplan and area budget, section Frozen outline), and top run 21 has exactly this die. The partitions sit in a
row, ``u_part0`` furthest west, two on each side of the top logic.

In top run 21 the lower left corners of ``u_part0`` to ``u_part3`` are at x = 50.40, 1129.92, 3750.72 and
4830.24 um, all at y = 10.08 um, and the east pair is mirrored. This leaves 24.96 um between the partitions of each
pair and 1566.24 um for the top logic between ``u_part1`` and ``u_part2``.

Every signal pin lies on the die edge on Metal2 to Metal4. Positions are the pin centres in top run 21's DEF, from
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
     - x 508.32 to 647.52, ``rx_clk0`` at 583.68
   * - south
     - lane 1, the same pins
     - Metal2
     - x 1587.84 to 1727.04, ``rx_clk1`` at 1663.20
   * - south
     - lane 2, the same pins
     - Metal2
     - x 4208.16 to 4347.84, ``rx_clk2`` at 4272.00
   * - south
     - lane 3, the same pins
     - Metal2
     - x 5287.68 to 5427.36, ``rx_clk3`` at 5351.52
   * - west
     - ``seed_data[95:0]``, ``seed_ready``, ``seed_valid``
     - Metal3
     - y 231.42 to 908.46
   * - north
     - ``road_data[127:0]``, ``road_valid``, ``road_ready``, ``core_clk``, ``rst_core_n``
     - Metal4
     - x 2685.60 to 3209.28, ``core_clk`` at 2945.28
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
the middle 60% of the west and east edges (``flow/padma_hdb/pins.tcl``). Since the lane pins follow the partitions
and the north pins the centre of the outline, a change in either moves them.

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
     - 19,709 (top logic 6,353, each partition 3,339)
     - 2.565 to 3.542
     - 1.089 to 1.522
     - insertion at most 5.1 ns, skew at most 0.8 ns
   * - ``rx_clk<N>``
     - 120 MHz, recovered by the lane deserializer
     - 499 in partition N
     - 1.199 to 1.323
     - 0.484 to 0.529
     - insertion at most 2.7 ns, skew at most 0.5 ns
   * - ``pclk``
     - 50 MHz
     - 57 in the APB bridge
     - 1.632 to 1.659
     - 0.655 to 0.667
     - none stated

The insertion is the late arrival at every register clock pin from the block's clock pin, with extracted wires,
as ``make check-clock-tree`` read it on top run 21 with partition run 25 inside. The ``core_clk`` spread over the
whole block is 0.977 ns at the slow corner, over its 0.8 ns limit, and 0.433 ns at the fast corner. Within each
partition it is 0.365 ns at the slow corner. The top logic's own registers spread over 0.757 ns, and the latest of
them are SRAM read registers of the engines' candidate stores, delayed behind their SRAM's clock.

The rx clocks are frequency-locked to ``core_clk`` (3:4) with unknown phase, and ``pclk`` is unrelated. The block
times every path between them as a crossing, so the chip needs no phase relation between them. The block has no
generated clock and no clock output.

The core and APB budgets count from the mean clock arrival at the block's port registers (see Interface timing).
The sign-off of top run 21 read these means:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``, func
     - 3.013
     - 1.934
     - 1.327
   * - ``core_clk``, shift
     - 3.014
     - 1.935
     - 1.328
   * - ``pclk``
     - 1.522
     - 0.977
     - 0.653

The chip's own registers on the seed, road and APB links should take their clock at about these times after the
edge at the block's pin. The block's timing views carry the insertion in their arcs.

Inside the block, the top's ``core_clk`` trunk feeds each partition's clock pin. The partition's views of run 25
give its own insertion from that pin, and the minimum period at which the partition alone meets setup:

.. list-table::
   :header-rows: 1

   * - Partition clock pin
     - Corner
     - Clock tree path, min to max (ns, rising edge at 0.1 ns input slew)
     - Minimum period (ns)
   * - ``core_clk``
     - slow
     - 1.483 to 2.017
     - 7.005
   * - ``core_clk``
     - typical
     - 0.970 to 1.309
     - 4.302
   * - ``core_clk``
     - fast
     - 0.664 to 0.895
     - 2.860
   * - ``rx_clk``
     - slow
     - 1.158 to 1.276
     - 4.151
   * - ``rx_clk``
     - typical
     - 0.735 to 0.805
     - 2.570
   * - ``rx_clk``
     - fast
     - 0.489 to 0.532
     - 1.682

The partition of run 25 therefore meets 160 MHz at the typical and fast corners and misses it by 0.755 ns at the
slow corner. The top's sign-off of run 21 reads the same 7.005 ns at each of the four partitions' ``core_clk``
pins. The views session also reports the late ``core_clk`` arrival from the pin at the slow corner, with extracted
wires: 1.756 to 2.121 ns (mean 1.927 ns) at the registers and 1.560 to 1.620 ns at the five SRAMs. The partition's
shift views give a ``core_clk`` minimum period of 8.018, 5.314 and 3.873 ns at the slow, typical and fast corners,
well inside the 40 ns shift cycle.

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
       ``seed_ready`` rises at the third ``core_clk`` edge after ``rst_core_n`` rises, or the fourth when the release
       meets an edge.
   * - ``rst_rx<N>_n``
     - 40 ns (four ``rx_clk`` cycles and six ``core_clk`` cycles)
     - lane N's write side, and, as a synchronous clear, the read side of its elastic buffer
     - Lane words sampled from the fourth rising ``rx_clk<N>`` edge after the pin rises are taken. Those sampled at
       the first two are lost, and one at the third may be either. The lane drops its words until its next marker.
       The other lanes run on.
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
* A partition reports a marker as it enters its deskew buffer, or without its number while its own insert backlog
  holds it in the elastic buffer, so that backlog does not make it miss a release. A hot spot that fills the elastic
  buffer drops words (``DROP_FULL``), and when it drops a marker the partition loses that timeslice's words.
* A seed of timeslice T must reach the block before the release of T+2. Later seeds are dropped
  and counted (``SEEDS_LATE``).
* The track fitter may hold ``road_ready`` low for any time. The engines keep walking meanwhile. When a timeslice
  closes, its seeds still waiting in a store and its walks that the close cuts short leave with the ``incomplete``
  flag. Walks that ended before the close and seeds without steps leave complete.
* While no road leaves, the block keeps taking seeds until its engines are full, 64 x ``ENGINES`` + 4 accepted
  seeds at the pins (260 with four engines), also while long walks keep old store entries, while retired roads
  of an earlier release still wait, and after roads have left while no seed came (Interface, Seed timing).

Power
-----

The block has one supply, ``VDD`` with ``VSS``, which also feeds the SRAM arrays. Its supply pins are its
TopMetal2 straps, 4 um wide, which run east to west across the whole width and reach both the west and the east
edge. In top run 21 there are 23 ``VSS`` straps, centred at y = 21.34 + 50k um (k = 0 to 22), and 22 ``VDD``
straps, centred at y = 46.34 + 50k um (k = 0 to 21), each from x = 0 to 5894.88 um. The chip's grid joins them on
TopMetal2 at the edges.

The specification limits the static IR drop to 3% per rail, and the drops of the two levels add, so each level is
held to 1.5% by its sign-off limits. The figures below are static, with ideal supplies at the level's own pins
(TopMetal1 for the partition, the TopMetal2 straps for the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop of the partition, ``VDD`` / ``VSS``
     - 0.137% (1.65 mV) / 0.110% (1.32 mV), at most 1.5%
     - partition sign-off, run 25
   * - static IR drop of the top, ``VDD`` / ``VSS``
     - 0.252% (3.03 mV) / 0.231% (2.77 mV), at most 1.5%, an estimate (see below)
     - top sign-off, run 21
   * - both levels, ``VDD`` / ``VSS``
     - 0.389% / 0.341% of the 3%
     - sum of the two runs
   * - power of one partition on its ``workload`` run, typical corner
     - 35.12 mW
     - partition sign-off, run 25
   * - power of the top on its ``workload`` run, typical corner
     - 33.16 mW, without the partitions' own power (see below)
     - top sign-off, run 21

The chip's own drop up to the straps comes on top of these figures. The power figures come from simulations without
cell delays, so they leave out glitch power.

The levels check of top run 21's ``--record`` sign-off found no sign-off run of the partition that had judged the
GDS that the top places (see Open items), so that run counted each partition only with the power that its timing
view states (33.16 mW for the block). The release bars' run of the top (``signoff run --release``) found the
partition's own release run and counted each copy with that run's power: 173.64 mW for the block on the
``workload`` run, 141.65 mW of it in the partitions. Both runs read the same IR drop at the top (0.252%), which
therefore leaves out most of the partitions' current and is an estimate.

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
  (the kit's rule TM2.bR). The block's straps are 4 um wide, and in top run 21 the outermost ones lie 16.66 um
  inside the north edge and 19.34 um inside the south edge, so a chip line outside the outline keeps that space. A
  wide chip line that joins the straps at the west or east edge meets them end on.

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
     - the block's constraints of each mode as the timer read them, written by the views session of that mode at
       the slow corner

The abstract is the only LEF of either level in the hand-off. The partition's intermediate abstract, before its own
wires at the pins are moved from the obstructions into the pins, stays in the build folder.

Some points about these files:

- The views of ``func`` time each reset pin as an input of every clock, so they carry recovery and removal checks
  at the reset pins. The constraints themselves only bound assertion. A chip that drives the resets asynchronously
  bounds them with ``set_max_delay`` and no hold check, as the block's constraints do.
- The views and the SDC files leave out the constraints' port drivers, since the chip drives the pins with its own
  cells. The output loads of 20 fF stay in the SDC files.
- The SDC files need none of the sign-off command's helper procedures. Each core and APB budget is set against the
  clock pin of one register near the mean arrival at the port registers (``-reference_pin``). The views session
  picked it when it read the constraints, before the extracted wires, so it is not the sign-off's own reference
  register. In top run 21 these are ``g_engine[2].u_engine.g_slot[4].position_q[14]`` for ``core_clk`` and
  ``u_apb_bridge.held_addr_q[0]`` for ``pclk`` in ``func``, and ``g_engine[1].u_engine.g_slot[0].mask_q[13]`` in
  ``shift``. With extracted wires each is clocked within 0.03 ns of the mean arrival given above, at every corner.
- The SDC files keep none of the comments of the constraint sources. The reason for every exception is in the
  Padma-HDB timing constraints, section Exceptions, and beside it in the sources under ``constraints/``.
- A flat timing run of the whole block must also read ``checks/flat_timing.sdc`` after ``padma_hdb_func.sdc``,
  because the top's constraints leave the partitions' own exceptions to the partition. ``make handoff`` does not
  copy that file.

Since release 1.0
-----------------

The hand-off views that ``make handoff`` writes come from the layouts of record named at the head of these notes.
Outline and supplies
are unchanged; the partition has one more output pin, ``ts_arrived_unnumbered``, which the top wires to its
timeslice control. Each input of the top now has an antenna diode beside its pin, and each output is driven by a
``buf_4`` beside its pin, as the partition's pins are. The partition's parasitics and timing views are extracted as sign-off extracts them (OpenROAD on
the final DEF), so the minimum period that they give the top is the partition's own sign-off figure.

- The partition's constraints give the release number ``ts_release_number`` an input budget of 3.5 ns, where the
  lookup links keep 4.0 ns: the top reached the four partitions' pins at most 3.05 ns after the partition's mean
  register clock in top run 24. The register port's ``reg_addr`` and ``reg_clear`` have 3.5 ns too: the top brought
  them to partition 0's pins about 3.3 ns after that mean in top run 31. A chip that drives the partition other than
  through this top must deliver them within 3.5 ns of that mean (timing constraints notes, link budget derivation).
  The hand-off constraints carry 3.5 ns; synthesis and layout aimed at 4.0 ns on the release number.
- The RTL has changed since partition run 33 and top run 27 (Padma-HDB specification, section RTL freeze): arrivals
  at deskew entry or without a number from the elastic buffer, a fill start per bank, the insert side urgent while
  the lane's backlog is high with a 16-cycle bound for lookups, scrub writes in every slot without a read; a marker
  reported without a number checked against the release that it takes as it enters the deskew buffer, a mismatch
  counted in ``MARKER_MISMATCHES`` (``make formal-number-check``); every seed through an engine's store with a retire
  pointer, an entry that a slot holds kept in the ring as a placeholder, and a free slot with a placeholder moving the
  newest waiting seed into its own entry when no seed comes; a saturating ``ENGINE_MAX_LATENCY``; APB transfers that
  start only from their setup phase; the arrival number's register loads apart from the release input; the lookup
  port's one-hot bank select, window ends summed from the entry and pool request chosen by the head's finish last,
  which change no output in any cycle (``make formal-lookup``). The layouts of record are its layouts.
- The partition's planned clock delays come from partition run 36's layout, bounded on a trial global route of the
  layout's own tree, where a clock gate whose registers come early also gets a delay cell at its output; after
  routing, the ECO bounds the planned registers again against the extracted layout, and its last pass gives later
  clocks to registers that still miss. Open items gives the partition's and the block's ``core_clk`` spread.

- The flow's estimates and extractions, and with them the timing views of both levels up to release 1.0, read the
  resistance of Via2 to TopVia2 ten times too low. The views since partition run 26 and top run 23 count every via
  as sign-off does, so the timing they give is the sign-off's. A chip team that timed against release 1.0's views
  should use these.
- The partition's strap register ``partition_index_q`` has two cycles for its paths in ``func`` (its register never
  changes after the first reset, which the reset-output run asserts). Its view is written from constraints with this
  exception.
- The partition's clock leaves span at most 100 um: its clock slew passes at sign-off.
- The partition's hold in ``shift`` is met: the timing ECO ends with a pass on the shift constraints, which put hold
  buffers on the lane's drop count ahead of its synchronizer (partition run 28). The Gray buses' spread and their
  first stages' reach on the layouts of record are in Open items (limits 0.6 and 4.0 ns).
- The top's clock trunk takes the insertion of the top's own tree 0.1 ns longer than its trial tree gives. Once the
  trees stand, a step on a trial global route brings every register of the block to within 0.5 ns of its latest
  register there, by delay cells in front of the partitions' and taps' branches and at clock gates, after the clock
  gate of the latest registers has taken its clock through a buffer from further up the tree
  (``flow/padma_hdb/clock_spread.tcl``). On top run 52 the block's registers take ``core_clk`` from 2.767 to 3.434 ns after
  the block's pin at the slow corner.
- The top's engine stores take their clock from further up the tree, and no clock buffer drives more than 8 loads:
  the step after the tree hands an SRAM clock net's SRAM pins to a copy of its driver where the net is over the
  limit, splits any clock net still over it before timing repair, and the ECO splits any that its repair leaves
  (top runs 27 and 52 had none).
- The partition's abstract grows each wide Metal5 obstruction by 0.03 um, so that the top's router keeps 0.24 um
  from the SRAM supply stripes in the bands (rule M5.e). The kit's decks find no violation in the merged layouts of
  top runs 23 and 24 (sign-off DRC passes; release 1.0 had 19 M5.e violations).

Open items
----------

Each miss stands in ``signoff/pending`` with its figure. These are its rows on partition run 51 and top run 52:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - routing
     - 72 gcell edges short after global routing in the partition and 0 in the top; detailed routing ends with 0
       violations at both levels; with wires estimated from the routed placement the route check reads the top's
       hold at -0.024 ns and setup at -0.249 ns, and the partition's setup at -0.166 ns; each route row holds a
       bound for the CI's layouts
   * - CI routing time
     - partition runs 20 to 51 took 16.6 to 50 minutes of detailed routing to reach 0 violations; runs 37 and 39 did
       not converge and were stopped. The CI bounds it to an hour, as the release flow does, and a CI layout may
       still stop with violations left.

Met on partition run 51 and top run 52: the block's ``core_clk`` skew (0.667 ns at the slow corner, from 2.767 to
3.434 ns after the block's pin, and 0.461 ns at the fast; at most 0.8) and insertion (3.434 ns; at most 5.1), the
top's electrical limits (every SRAM input within its slew limit), the partition's core_clk skew (0.453 ns at the slow
corner, 0.294 ns at the fast; at most 0.5), the partition's utilization (59.6% of its free row area in synthesized
cells with their scan twins; planned 62%), flat timing across the hierarchy (setup +0.054 ns at the slow corner in
func, hold +0.031 ns, both modes at both corners), and the Gray buses (spread at most 0.158 ns, source to first stage
at most 0.605 ns; limits 0.6 and 4.0 ns). Closed on partition
run 44 and top run 33: the partition's setup after the RTL changes, and with it the partitions' minimum period at
the top and the top's levels check.

Closed since release 1.0, on the layouts of commit e824996: the partition's setup and with it its sign-off (partition
run 33); the partition's clock slew, its hold in both modes and its mutant bar with both benches;
the top's DRC (M5.e), its hold in both modes, the fanout limit on its clock nets, the block's ``core_clk`` skew,
and the reset and strap endpoints that the own constraint check had counted unconstrained.
