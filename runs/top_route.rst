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

Partitions on the routing grid (run 14)
---------------------------------------

A look at the violations of run 13 at ``u_part0``'s edge showed the cause of most of them. The partition
stood at (50, 10) um, off the top level's Metal1 to Metal5 grid (0.48 um across, 0.42 um along the rows), so
each link pin lay between two of the top's tracks, and every wire to it ended in a jog on Metal3::

   violation type: Metal Spacing
       srcs: net:net11782 inst:u_part0
       bbox = (1104.1800, 15.7800) - (1104.2800, 15.9800) on Layer Metal3

Run 14 set each partition's origin on the grid and widened the channels between the partitions of each
pair from 20 to 40.32 um (84 pitches), for the outer links that climb to the Metal5 bands. Both changed
in one run, so their shares of the gain are not known apart. The die grew to 5894.88 x 1140 um
(6.72 mm2). Run 14 used the partition views of partition run 13 and the corner parasitics of the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Global routing
     - Detailed routing
     - After the timing ECO
   * - 13
     - partitions off the grid, 20 um channels
     - 39 gcell edges short of tracks
     - 1,077 violations
     - 1,274 violations, setup -0.174 ns (estimated wires)
   * - 14
     - on the grid, 40.32 um channels
     - no edge short of tracks
     - 0 violations after 9 iterations
     - 293 violations, setup -4.096 ns (extracted)

The ECO of run 14 read -2.650 ns before its repairs and -0.347 ns after them, on global-route estimates
for the nets it changed. Once those nets were routed again and extracted, setup read -4.096 ns. The worst
path ends in a net that the routing took round a candidate store: its driver and its load stand 210 um
apart, on either side of a store, and the wire is 1,712 um long (445 fF behind an ``o21ai_1``). The top
level therefore now repairs timing after global routing too, whose wires go round the stores, and the
ECO repairs again on each new extraction while setup misses (run 15).

Run 15 repaired timing after global routing as well, and its ECO repaired in rounds, each on the
extraction of the one before:

.. list-table::
   :header-rows: 1

   * - Top run 15
     - Setup, slow corner (extracted)
   * - routed, before the ECO
     - -1.869 ns (run 14: -2.650 ns)
   * - after ECO round 1 (4,033 nets routed again)
     - -0.396 ns
   * - after round 2 (209 nets)
     - -0.242 ns
   * - after round 3 (42 nets)
     - -0.237 ns
   * - hold, fast corner, at the end
     - +0.103 ns

The last misses (about 20 endpoints) are deep logic in the engines, from the store's read registers to
the slots' position and window registers, and from the engines to the road output's registers. Detailed
routing ended with 344 violations and the ECO with 387; 338 of them are spacing faults on top-level
wires that jog on Metal3 into a partition's link pin, with repair buffers standing at the pins, where
run 14 had none. The next run keeps cells out of a 4.8 um strip along each link edge.

The cause of those faults lay in the partition's abstract, not in the cells at the pins: it listed
the partition's own wires that leave a link pin on Metal3 as obstructions, so the top level's router
kept its wires to the pins apart from them as from another net's metal::

   PIN lkp_req_data[147]   RECT 1053.84 15.86 1054.56 16.06   (Metal3)
   OBS                     RECT 1053.98 15.86 1054.18 16.48   (Metal3, the pin's own wire)

The views step now moves each such rectangle into its pin (1,104 rectangles into 577 pins).

Run 16
------

Run 16 placed the views of partition run 14, with the pins so mended, the keep-out strip along the
link edges, the repair after global routing and the ECO in rounds. No fault was left at the link
pins. Detailed routing rested at 57 violations, over ``u_part1`` and the top logic next to it, and the
ECO's rounds ended at 666 (the rule check's count after fill), on Metal5 and TopMetal1 over the inner
partitions' lookup columns and around the candidate stores.

.. list-table::
   :header-rows: 1

   * - Top run 16
     - Setup, slow corner (ECO's extraction)
   * - routed, before the ECO
     - -2.203 ns
   * - after ECO round 1 (2,722 nets routed again)
     - -0.051 ns
   * - after round 2 (191 nets)
     - -0.009 ns
   * - round 3 (1,011 nets)
     - worse, taken back
   * - hold, fast corner, at the end
     - +0.104 ns

The ECO's clean-up of leftover violations skipped both times (630 and 465 nets named). Its first
version, which routed all named nets again, had started from 9,762 violations on this layout and was
stopped.

The stock final report stopped on the layout's shorts, in its parasitics estimate (RCX-0577, 314 faults
of the layout), so ``make final-top`` does not finish on such a layout. For run 16 the steps after
that report (GDS merge, the project's final files, the views) were run by hand on the database that the
report had already written.

The whole sign-off on run 16 (``signoff run signoff/padma_hdb.toml``, excerpt in
``runs/signoff/padma_hdb_run16.txt``) passed lock, design, size, bench, placement, grid, macros,
coverage, gate-level simulation, corners, exceptions, constraints, SDC and mutants, and the checks
that had failed on run 13's netlist: crossings, parasitics, power and IR drop. Port register skew now
passes. It missed setup (-0.541 ns, 20 endpoints into the stores' A_MEN pins), recovery (-0.281 ns),
the partitions' own minimum period (-0.408 ns), hold in shift (-0.185 ns), store pin slew, 100 antenna
nets, 773 routing violations and 78 shorts, and the partitions' scan pins in the netlist comparisons.
Its rule decks had not finished when this was written. A first whole run on run 16 was stopped after
it had read a GDS whose mirrored macros were merged at the wrong place: that merge had been run by hand
without the macros' LEFs; the merge that replaced it placed every macro as the DEF does.

Run 17
------

Run 17 placed the views of partition run 14 again, with three changes:

- The candidate store pairs now stand from the north edge down in engine order. The partitions' link
  pins hold engine 0's group at the top of the link edge, and in run 16 the placer had put each
  engine's logic at its link pins, one to three pairs away from its stores (engine 0's slots at
  y = 745 um on median, its stores at y = 21 to 285 um).
- Hold is repaired on the shift constraints after the tree: -0.303 ns became +0.083 ns (estimated,
  84 buffers).
- Each detailed routing call of the ECO gets a seed of its own. In run 16 the router had stopped
  routing after six starts in a row that ended at 57 violations, so that the ECO's rounds left the
  nets that they had unwired without wires.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 16
     - Run 17
   * - gcells over capacity in the global-route congestion report
     - 4,242
     - 1,945
   * - setup after the repair at global routing (estimated)
     - -1.012 ns (route check)
     - -0.385 ns
   * - detailed routing
     - 48 minutes, rested at 57 violations
     - 85 minutes, 11 violations
   * - setup, routed and extracted
     - -2.203 ns
     - -1.219 ns

The 11 violations left are spacing faults on TopMetal1 and Metal5 over ``u_part1``'s lookup column,
where the wires to ``u_part0``'s link pins change layers; the router's own diagnosis named wires
over ``u_part1``. The worst routed path runs from an engine's slot register to the road output's
registers, with weak drivers on long nets (a ``nand3_1`` into 134 fF, 1.55 ns) and its capture clock
0.64 ns ahead of its launch clock; the tree builder had a skew bound of 0.6 ns. The ECO, now the
router's own repair, kept two rounds that reached -1.208 ns and took a third back; it was stopped in
its clean-up, and run 17 has no final database.

Runs 18 and 19
--------------

Both runs carry the RTL's wiring of ``scan_in`` to the partitions' chains, estimates from the slow
corner's extraction rules, held port buffers, a skew bound of 0.3 ns for the tree builder, detailed
routing bounded to an hour, and the router's own repair as the ECO. Run 18 placed the views of
partition run 14 and run 19 those of partition run 18, the partition of the current flow.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 17
     - Run 18
     - Run 19
   * - hold in shift after the tree (estimated), before and after its repair
     - -0.303, +0.083 ns
     - -0.134, +0.096 ns
     - -0.143, +0.095 ns
   * - detailed routing
     - 85 minutes, 11 violations
     - stopped after 70 minutes at 19 to 64 violations
     - 10 minutes, 0 violations
   * - setup, routed (ECO's extraction)
     - -1.219 ns
     - not extracted
     - +0.062 ns
   * - after the ECO (router's repair, one round kept)
     - -1.208 ns
     - not run
     - +0.159 ns, hold +0.043 ns, 0 violations

Run 18's detailed routing, on the same pins as run 17 and under the hour's bound, still left its
violations over ``u_part1``; it was stopped. Run 19's routed in 10 minutes with none, as the CI trial
of the same flow had (that trial's top: 0 violations, overflow 0 in the route check). The only
difference between runs 18 and 19 is the partition's layout behind the same pins: its abstract's
obstructions over the lookup column differ, which was not looked into further.

Run 19's stock final report ran through (the hook that only warns on a failed estimate was not needed),
and its GDS merge found every macro.

The whole sign-off of run 19 (``signoff run signoff/padma_hdb.toml --record``, excerpt in
``runs/signoff/padma_hdb_run19.txt``) passed the bench, placement, grid, crossings, parasitics, corners,
macros, coverage, constraints, gate-level simulation, power, IR drop and mutants, and, in their
content, the netlist comparisons, routing and LVS: those four failed only on pending rows from run 16
that no longer applied, which are removed since. Setup reads +0.120 ns and hold +0.013 ns at worst
over both modes and the three corners. Open are the partitions' core_clk minimum period (-0.858 ns,
the partition's own setup), 7 antenna nets into partition input pins, the load on the partitions'
``ts_filled`` pins (343 to 345 fF, at most 300), clock slew at two engine registers at the typical
corner (209.9 ps, at most 150), and 30 violations of the deck's M5.e rule within the inner partitions'
outlines, which the router's checker did not report. Block core_clk insertion is 3.476 ns and its skew
0.949 ns, over the 0.8 ns limit (``make check-clock-tree``), with the top logic's own registers spread
over 0.806 ns despite the tree builder's bound of 0.3 ns.

Rerun with the pending list that followed (``signoff run --only rtl,equiv`` and ``--only routing,lvs``
on run 19), the netlist comparisons, routing and LVS passed. The register comparison notes that 5 of its
22,650 compare points (registers of the road output) rest on 20,000 random cycles rather than a proof.

Run 20: narrow pair channels, leaf clusters and the SRAMs' clock
-----------------------------------------------------------------

Run 20 places partition run 18's views in the frozen die with the channels between the partitions of each
pair narrowed from 40.32 to 24.96 um, the 30.72 um freed going to the top logic (1486.08 um wide, 58.0% of
its free area by the floorplan's count). Its clock tree has leaf clusters of at most 100 um and a sink slew
aim of 0.19 ns, and each SRAM takes its clock from higher up its tree before any read register is delayed.
It ran through the ECO stage without ECO rounds, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 19
     - Run 20
   * - detailed routing
     - 10 minutes, 0 violations
     - 22 minutes, 0 violations
   * - setup, routed and extracted, before the ECO's repair
     - not recorded
     - -0.487 ns (no ECO round run)
   * - read-register leaf groups delayed behind their SRAM
     - many (latest register 3.476 ns)
     - 1
   * - block core_clk insertion and skew (``make check-clock-tree``)
     - 3.476 ns, 0.949 ns (fails 0.8)
     - 3.181 ns, 0.644 ns
   * - top logic's own registers
     - 2.670 to 3.476 ns
     - 2.537 to 3.181 ns

Global routing found its densest spot inside ``u_part2`` near its outer edge at the south end (up to 279% of
what detailed routing can fill, 380 gcell edges short of tracks), and detailed routing's violations on the
way were mostly on the east pair (``u_part2``, its pair channel and ``u_part3``); it still ended with none.
In run 19 the delayed SRAM read registers had been the block's latest clock pins: with the SRAMs' clocks
taken earlier instead, the block's skew passes. ``signoff run --only clocks,electrical,antenna`` on run 20
read the clock slew at the typical corner as 60.2 ps at worst (run 19: 209.9 ps, at most 150), and every
other clocks item passed (the check failed only on the pending row that no longer applied). Its antenna
and load figures were read with run 18's views and are not taken, since the partition's port cells and
views change with run 24's flow.

Run 21: the release run
-----------------------

Run 21 is the top of the release run (``runs/release.rst``), with partition run 25's views: port buffers beside the
partition's pins, an antenna diode at each partition input declared in the abstract, Metal5 obstructions with a
design rule width of 0.39 um, and timing views with the reset pins' checks and a shift view at every corner. Its
floorplan is run 20's. Detailed routing ended with 0 violations, and the ECO's extraction read +0.129 ns of setup
and +0.091 ns of hold after one round (two more undone). Global routing's total overflow was 1,611 by the route
check's count.

Its whole sign-off (``signoff run --record``, excerpt in ``runs/signoff/padma_hdb_run21.txt``):

- Antennas pass: the 7 nets into partition inputs of run 19 are gone. The check failed only on that pending row.
- The partitions' ``ts_filled`` loads are gone from the electrical check; it now finds one clock trunk buffer,
  ``core_clk_tap3_buffer``, with fanout 9 (at most 8) in every mode and corner.
- Clocks pass, with the clock slew at the typical corner within its limit.
- Setup and recovery are met in both modes at every corner. The partitions' minimum period misses by 0.755 ns
  (the partition's own setup). Hold misses at the fast corner by 0.015 ns in func (seed input register into an
  engine store's data input) and by 0.034 ns in shift at 3 endpoints, one of them a synchronizer's first stage
  in the APB bridge, which the shift mode times now that scan_en is no longer held there by case analysis.
- The kit's decks find 19 violations of M5.e, all where the top's Metal5 runs 0.22 um beside a 2 um SRAM supply
  stripe in the Metal5 bands of ``u_part1`` (14) and ``u_part2`` (5) (run 19: 30). The abstract's Metal5 obstructions carried a design rule
  width of 0.39 um for the first time, so that the router would space its wires 0.24 um from them; it did not.
  Next: grow the wide stripes' obstructions by 0.03 um in the abstract. The decks also marked 11 M3.d and 1 M5.d
  (minimum area) within the partitions' outlines at their inner pin edges, which the sign-off does not count
  inside a black box; they were not looked into.

``make check-clock-tree`` read the block's core_clk skew as 0.977 ns (at most 0.8) and its insertion as 3.542 ns.
The latest clock pins are again engine store read registers delayed behind their SRAM's clock (up to 3.542 ns),
which top run 20 had avoided (0.644 ns). The tree differs from run 20's because the partition's views changed the
trunk's latency targets; the step that takes an SRAM's clock from higher up its tree reported no move in either
run, so run 20's skew came from the leaf clusters, and why the step made no move was not looked into.

Run 22: SRAM clocks up the tree, small taps split, grown Metal5 obstructions
----------------------------------------------------------------------------

Run 22 takes run 21's floorplan with three changes, and partition run 26's views. The step that takes an engine
store's clock from further up the tree now steps over a buffer or a pair of inverters; it moved all eight stores
up the tree, and no read register group was delayed (run 21: the step never moved, and the delayed read registers
were the latest of the block). A sink group of up to twice ``TRUNK_FANOUT`` is split in two taps, which took the
9-gate tap of run 21 apart. The abstract's wide Metal5 obstructions (0.39 um or more) grow by 0.03 um in place of
a design rule width, so that the router's minimum spacing from them is the 0.24 um of M5.e. Shift hold after the
tree is repaired with a margin of 0.15 ns (run 21: 0.08 ns, 0.034 ns missed at sign-off), and hold in the ECO
with 0.1 ns.

The top was placed, its trees built and routed against partition run 26's views before the partition's second
ECO pass. Its fill, ECO, finishing stage, views and sign-off read the partition's final views and GDS; the pins
and the abstract's closed layers are the same. Detailed routing took 6 minutes to 0 violations. The ECO's
extraction read +0.149 ns of setup and +0.102 ns of hold after two rounds (a third undone).

A trial of the same three changes on the release partition (partition run 25's views, in a scratch build) read
the block's core_clk skew at 0.689 ns (``make check-clock-tree``).

These figures were read with the flow's via resistances ten times too weak (partition record, run 26). With
every cut layer's resistance set, the top's ECO was run again from its routed database at high effort, on the
partition's corrected views: +0.135 ns of setup and +0.055 ns of hold in its extraction after three rounds.

- Sign-off's slack, clocks and electrical checks (``signoff run --only``) on that layout: the top's own setup
  +0.223 ns and hold +0.046 ns worst over both modes and every corner; the partitions' minimum period misses by
  0.329 ns (the partition's own setup, as its corrected views give it); clock slew and fanout within their limits.
- ``make check-clock-tree``: block core_clk skew 0.904 ns (at most 0.8), insertion 3.786 ns. The top's own
  registers spread from 3.033 to 3.786 ns, the partitions' from 2.881 to 3.389 ns (the partition's own spread
  0.490 ns, at most 0.5). With the weak vias the same layout had read 0.839 ns.
- ``make check-flat-timing``: setup -0.329 ns at the slow corner in func (494 endpoints, the partitions' own
  paths) and hold -0.017 ns at the fast corner in shift (32 endpoints, the four partitions' drop-count
  synchronizers); the other six items pass.

While its finishing stage was made, a make call removed its final folder and the stock flow rebuilt the top's
stages up to global routing from the synthesized netlist, since the partition's new views were newer than its
first database; it was stopped during detailed routing. The routed, filled and repaired databases of run 22 were
left as they were and the finishing stage was run from them, but the databases of its earlier stages and its
chain table were overwritten. The chain table was traced again from the routed database (8 chains, 6,410 flops,
4 lockup latches and the partitions' 8 chain segments, as before) and the scan flush passes with it.

Its whole sign-off was stopped after the parasitics check failed: 9 nets into partition pins had no or partial
parasitics at every corner. The top had been routed against the abstract of partition run 26 as first repaired;
the partition's ECO, run again, changed the partition's own wires at some of its pins, and with them the shapes
that the abstract adds to those pins. The top's wires still ended on the old shapes (``lkp_req_data[46]`` of
``u_part1`` and ``u_part3``, for one), so the merged layout had opens there. Run 22 is replaced by run 23.

Run 23: the top rebuilt on partition run 26's final views
---------------------------------------------------------

Run 23 is ``make handoff`` from the top's placement on, with run 22's flow (the top's ECO at high effort) and the
partition's final views and abstract, so that every stage reads the same partition.

Detailed routing took 8.7 minutes to 0 violations; global routing's total overflow was 1,629 by the route check's
count. Three of the eight engine stores took their clock from further up the tree (the others already led their
read registers by enough), and no read register group was delayed. The ECO's extraction read +0.133 ns of setup and
+0.105 ns of hold after two rounds at high effort (two more undone).

- Sign-off's slack check: the partitions' minimum period misses by 0.329 ns, the partition's own setup; every other
  item, the top's own setup, hold and recovery in both modes at every corner, passes. Electrical limits,
  parasitics and clocks pass.
- ``make check-clock-tree``: block core_clk skew 0.944 ns (at most 0.8), insertion 3.780 ns; the top's own
  registers spread from 3.094 to 3.780 ns, the partitions' from 2.836 ns.
- ``make check-flat-timing``, after the flat reset bound was made the sum of both levels' (constraints notes):
  setup -0.329 ns (493 endpoints, the partitions' own paths), shift hold -0.017 ns (32 endpoints at the partitions'
  drop-count synchronizers, and 2 from ``scan_en`` into the timeslice control at -0.002 ns, which the top's sign-off
  does not see); the other six items pass.

Its whole sign-off (``signoff run --record``, excerpt in ``runs/signoff/padma_hdb_run23.txt``) ended SIGNOFF OPEN
with 28 checks passed. The kit's DRC decks find no violation: the M5.e violations of runs 19 and 21 are gone with the
grown Metal5 obstructions. LVS, antennas, routing, parasitics, electrical limits, clocks, IR drop, gate-level
simulation, equivalence, the register comparison, coverage (99.7% lines, 99.2% branches) and mutants (26 of 30, 17
of 20) pass. The top's own setup is +0.180 ns and hold +0.065 ns worst over both modes and every corner. Open: the
partitions' minimum period (-0.329 ns, the partition's own setup) and the levels check, since the partition's
sign-off is OPEN.

Run 24: the clock trunk's tap lag, the shift pass, and clock fanout after the ECO
---------------------------------------------------------------------------------

Run 24 is ``make final-top`` from the top's placement on, on partition run 28's final views, with three changes.

Block skew. In run 23 the top level's registers came 0.37 ns (mean) after the taps' target at sign-off's
extraction, while the partitions' registers came within 0.05 ns of theirs: the trunk balances each partition's
mean insertion (from its latency file) against a trial tree behind each tap, and the trial tree read the top's
tree short of the routed one. The block's skew (0.944 ns) was the partitions' earliest registers (2.836 ns)
against the top's latest (3.780 ns). Partition outputs into the top had 2.38 ns or more of setup slack to give,
and the top's inputs into the partitions 0.21 ns or more. The trunk now takes each tap's insertion 0.3 ns
longer than the trial tree gives (``TRUNK_TAP_LAG``); the partitions' branches keep their target (3.101 ns) and
the taps are delayed that much less.

Shift hold. The ECO ends with a pass on the shift constraints, as the partition's does (partition run 28). Here it
found hold met (+0.087 ns, margin 0.05 ns) and changed nothing.

Clock fanout. A first finish of run 24 passed sign-off's slack and clocks checks but failed its electrical check:
two buffers of tap 3's tree drove 11 and 9 pins (at most 8). The routed database before the ECO has them too:
the SRAM-clock step after the tree took the engine stores' clocks from these two level-3 nets (three and four
stores), which already drove 6 and 7 buffers. The ECO now splits each clock net over the kit's fanout limit after
its repair: the nearest loads stay and the farthest go to a buffer beside them (2 and 4 pins here), routed by the
router's edit step with 0 violations. The ECO's extraction then read setup +0.059 ns (+0.177 ns before the split)
and hold +0.087 ns. The stores' clocks now lead their read registers by 0.130 to 0.475 ns (about 0.3 planned).
The SRAM-clock step itself still ignores the fanout limit (open).

Detailed routing took 9 minutes to 0 violations; global routing's total overflow was 92 (1,629 in run 23).

- ``make check-clock-tree``: block core_clk skew 0.733 ns at the slow corner (at most 0.8; run 23: 0.944 ns),
  insertion 3.581 ns; the top's registers from 2.848 to 3.581 ns, the partitions' from 2.901 to 3.452 ns. At the
  fast corner 0.437 ns. 34 of 34 items pass.
- ``make check-flat-timing``: setup -0.329 ns in func at the slow corner (492 endpoints, the partitions' own
  lookup-port paths); hold met everywhere, +0.062 ns in shift at the fast corner (run 23: -0.017 ns at 34
  endpoints). 7 of 8 items pass.
- Gray buses (60 of 60 pass): spread at most 0.277 ns and source to first stage at most 1.019 ns, both on the
  drop count, where the partition's shift pass put its hold buffers (``runs/gray_skew.txt``).
- The route check (wires estimated from the routed placement): hold met in both modes (+0.018 ns at the fast
  corner); setup -0.256 ns in func, which sign-off's extraction does not show (pending row).

Its whole sign-off (``signoff run --record``, excerpt in ``runs/signoff/padma_hdb_run24.txt``) ended SIGNOFF OPEN
with 28 checks passed: DRC (the kit's decks on the merged layout), LVS, antennas, routing, parasitics, electrical
limits (no clock net over 8 loads), clocks, IR drop, gate-level simulation, equivalence, the register comparison,
coverage and mutants (26 of 30, 17 of 20). The top's own setup is +0.058 ns and hold +0.083 ns worst over both modes
and every corner. Open: the partitions' minimum period (-0.329 ns, the partition's own setup) and the levels check,
since the partition's sign-off is OPEN. A check of slack, electrical limits and clocks on the first finish
(``signoff run --only``) had failed only the fanout limit, as above.

Run 25: the top on partition run 29 (a trial in a clone, not taken)
-------------------------------------------------------------------

Run 25 built the top from its placement on, in the clone of partition run 29 (planned useful skew in the
partition), with the current flow. The ECO's repair reached setup +0.118 ns and hold +0.102 ns in its extraction;
then the split of a clock net over the fanout limit (again a level-3 net of tap 3 that the SRAM-clock step had
filled: 9 loads, 2 moved) took setup to -0.232 ns and hold to +0.008 ns, since the split comes after the repair and
delays whole subtrees. In top run 24 the same split cost 0.12 ns (+0.177 to +0.059 ns). Its whole sign-off was
started and stopped, to leave the machine to a CI trial. The split belongs before the repair, or the SRAM-clock step
should keep to the fanout limit; both are open, and run 24's layout of record was built with the split after the
repair.

Run 26: the split before routing (a trial in a clone, on partition run 29)
--------------------------------------------------------------------------

The top's step after the tree now splits the clock nets over the fanout limit while the layout is only placed, and
repairs timing again before routing (``flow/padma_hdb/post_cts.tcl``). Run 26 built the top from synthesis on in
the clone of partition run 29 with it: the step split one net (``clknet_3_3__f_core_clk_tap3``, 9 loads, 2 moved),
the ECO's first pass took setup from -0.231 to +0.158 ns and hold to +0.053 ns in its extraction, and found no
clock net over the limit after its repair, so it split none. Not signed off: the partition it stands on is not the
layout of record.

Run 27: the layout of record, on partition run 33
-------------------------------------------------

Run 27 is built from synthesis on in the main checkout with the current flow, on partition run 33's final views.
The step after the tree found no clock net over the fanout limit (run 26 split one), and the ECO split none.

- Global routing ended with every crowded gcell edge keeping free tracks (0 short; run 24: 92); detailed routing
  took about 4 minutes to 0 violations.
- The ECO's first pass began at -1.916 ns with 32 pins at or over their slew or load limits, and kept three rounds
  to +0.114 ns, hold +0.100 ns, 2 pins at or over a limit; its shift pass ended with hold +0.055 ns.
- ``make check-clock-tree``: block core_clk skew 0.757 ns at the slow corner (at most 0.8), insertion 3.634 ns; the
  top's registers from 2.877 to 3.634 ns, each partition's from 2.930 to 3.401 ns. 34 of 34 items pass.
- ``make check-flat-timing``: setup -0.061 ns in func at the slow corner over 14 endpoints: 12 lookup-port
  registers in the four partitions (-0.042 to -0.026 ns), which the partition's sign-off meets, and the top's
  ``scan_out[3]`` and ``scan_out[4]`` (-0.061 and -0.042 ns), which the top's sign-off meets in func (both read
  with the flow's final extraction); hold met in both modes. 7 of 8 items pass.
- Gray buses 60 of 60, clock slew, utilization (51.6%), TopMetal2, reset outputs, scan flush, four-lane run and the
  exception list pass (``runs/gray_skew.txt``, ``runs/four_lane.rst``).
- The route check: DRC 0, overflow 0, hold met; setup -0.170 ns with wires estimated from the routed placement
  (pending row).

Sign-off: a first whole run with ``--record`` read slack FAIL on one item, the partitions' core_clk minimum period,
-0.042 ns at each partition's ``core_clk`` pin, and was stopped once the other checks of its first 21 minutes had
passed (design, size, structure, placement, antennas, electrical limits, crossings, corners, equivalence, macros,
coverage, exceptions, clocks, constraints, gate-level simulation, power, routing, IR drop, the register comparison).
The partition's views are written from the flow's final extraction, which reads the partition's net capacitance
about 4% above the partition sign-off's own extraction of the same routing (median over the nets, resistance within
0.5%; same rules): the lookup ports' worst path arrives 0.07 ns later there (-0.042 ns, against
+0.022 ns with sign-off's parasitics), so the views give the top a minimum period 0.042 ns over 6.25 ns while the
partition's own sign-off passes. The miss stands in ``signoff/pending``, and the whole run was started again.

The second whole run (``signoff run --record``, excerpt ``runs/signoff/padma_hdb_run27.txt``) ended SIGNOFF OPEN
with 29 checks passed: DRC (the kit's decks on the merged layout), LVS, antennas, routing, parasitics, electrical
limits, clocks, IR drop, gate-level simulation, equivalence, the register comparison, coverage, mutants and, for
the first time, levels (the partition's GDS and RTL have a sign-off PASS). The top's own setup is +0.186 ns and
hold +0.069 ns worst over both modes and every corner. Open: only the partitions' minimum period, as above.

The two extractions differ in their engine: sign-off extracts with its own OpenROAD, which reads the layout from
its DEF (its database has an older schema than the router's, which it cannot read), and the flow with the router's
own extraction. A session of the router on partition run 33's final database, with sign-off's settings (the same
rules, via resistances and process corner), gave the flow's figures again, not sign-off's. Next: write the
partition's hand-off parasitics and timing views with the extraction that sign-off uses, where the router's was
seen to differ, and build the top on them.

Runs 28 and 29: the top on the current RTL
------------------------------------------

The top's RTL changed after run 27: every seed goes through an engine's store, retired entries leave behind a retire
pointer, ``ENGINE_MAX_LATENCY`` saturates, and the APB bridge starts a transfer only from its setup phase. For a while
each slot also kept its seed's ``seed_id`` and ``timeslice``, which took the top's synthesized area from 960,947 to
1,012,301 um2.

- Run 28, on partition run 35's views: the floorplan stopped it, with the top logic's cells at 63.4% of the logic
  region (the stop is at the plan's 60%). With the stop moved to 64% it was built again and then stopped, once
  partition run 35 had failed. A CI trial of the same RTL (commit "Partition: the planned clock delays of partition
  run 26's layout are off for the current RTL") failed its floorplan check: the placed top logic at 63.8% of its
  region, where the target allows 60% +/- 2. The slot fields went out again (the engine's intake limit that they
  had removed is stated in the interface), and the stop went back to 60%.
- Run 29, on partition run 36's views: 32,792 cells and 972,132 um2 at synthesis; 245 gcell edges short after global
  routing; detailed routing 0 violations; the ECO took setup from -0.383 to +0.041 ns in its extraction, hold
  +0.085 ns, and the shift pass found nothing to do. ``make check-utilization`` reads the top logic at 52.5%.

Its whole sign-off (``signoff run --record``, excerpt ``runs/signoff/padma_hdb_run29.txt``) ended SIGNOFF FAIL with
27 checks passed (DRC on the merged layout, LVS, antennas, routing, parasitics, clocks, IR drop, gate-level
simulation, equivalence, the register comparison, coverage and mutants among them). The top's own setup is
+0.102 ns and hold +0.027 ns. Failed: electrical limits, one pin of the top's timing repair over the capacitance
limit (``rebuffer4924/X``, 373.5 fF at the slow corner, at most 300), which the pending list did not name when the
run began; not looked into. Open: the partitions' minimum period, -0.332 ns, which is partition run 36's own setup
miss as its views now give it (they come from the extraction that sign-off runs, so the figure agrees with the
partition's sign-off to 0.011 ns), and levels, since the partition has no PASS.

Own checks on runs 29 and 36 (``make signoff-checks``): clock slew, Gray buses, TopMetal2, reset outputs, scan
flush, the four-lane run and the exception list pass. The block's core_clk skew is 0.968 ns (at most 0.8; insertion
3.220 ns, the partition's own skew 0.485 ns): the top's trunk allows for the partition's latency as run 33's views
gave it. Flat timing misses setup by 0.332 ns in func over 386 endpoints, the partition's own misses in its four
copies; hold is met. The partition's utilization is 63.1% (limit 63%). Each stands in ``signoff/pending``.

Trials on partition run 36's views: port cells and the trunk's tap lag
----------------------------------------------------------------------

Two trial tops, each built from synthesis in a clone on a copy of partition run 36's views, with the partition's
port-cell step after the tree (each port's buffer beside its pin, outputs on ``buf_4``, an antenna diode at each
input), since top run 29's overloaded pin was the held buffer of ``apb_prdata[3]``: a ``buf_1`` that the placement's
repair had left beside the APB bridge, 2.15 mm from its pin, where the hold on port buffers kept every later repair
off it. Top run 29 had the partitions' registers 0.20 ns (mean) after the top level's at the slow corner.

- Trial a, tap lag 0.3 ns as before: the ECO took setup from -1.394 to -0.288 ns in its extraction (worst at the
  road output's main register); ``make check-clock-tree``: block core_clk skew 0.896 ns (at most 0.8).
- Trial b, tap lag 0.1 ns: the ECO took setup from -0.185 to +0.071 ns; block core_clk skew 0.671 ns, insertion
  3.291 ns, every clock-tree item passes. Its sign-off checks electrical, slack, clocks, structure, antenna,
  placement, corners, parasitics, constrained and sdc (``signoff run --only``, not recorded): electrical limits
  pass (only the pending row, which has nothing left to fail, stands against it), top setup +0.124 ns and hold
  +0.075 ns at the slow and fast corners; the partitions' minimum period stays at run 36's -0.332 ns.

The top flow takes both changes (commit "Top: port buffers beside their pins with input diodes, and the clock trunk's
tap lag at 0.1 ns").

Runs 30 and 31: on partition run 40's views
-------------------------------------------

Run 30 is the top from placement on, in the main checkout, on partition run 40's views, with the port cells and the
trunk's tap lag of 0.1 ns: 32,792 cells and 972,132 um2 at synthesis; 439 port buffers moved beside their pins, 170
outputs on ``buf_4`` and 298 input diodes after the tree; 0 gcell edges short after global routing; detailed routing
0 violations. Its ECO's repair took setup from -0.829 to -0.514 ns in its extraction and stopped there (31
endpoints, TNS -4.6 ns): the worst path, from engine 1's slot register ``read2_slot_q`` to the road output's
``main_q[92]``, lost 1.36 ns in one ``a22oi_1`` driving 137 fF at 1.77 ns of slew, and its capturing register was
clocked 0.34 ns before the launching one.

Run 31 is run 30's routed database after the top's ECO passes of the tree's commits (``make eco-top`` and
``make eco-top-skew``), its final stage and views:

- First pass: strong drive, 16 and 3 buffers in two rounds, each followed by the repair: setup from -0.829 to
  -0.234 ns in the ECO's extraction (TNS -0.94 ns).
- The shift pass found hold met; the late-clock pass gave four of the road output's main registers, whose onward
  paths had 1.2 ns and more, later clocks (0.175 to 0.230 ns): -0.034 ns (TNS -0.055 ns) in its extraction.

Its whole sign-off (``signoff run --record``, excerpt ``runs/signoff/padma_hdb_run31.txt``) ended SIGNOFF OPEN with
28 checks passed (DRC on the merged layout, LVS, antennas, electrical limits, routing, parasitics, clocks, IR drop,
gate-level simulation, equivalence, the register comparison, coverage and mutants among them). The top's own setup
is +0.003 ns and hold +0.046 ns. Open: the partitions' minimum period, -0.236 ns, which is partition run 40's own
setup miss as its views give it, and levels, since the partition has no PASS. The electrical limits that failed on
top run 29 pass.

Own checks on runs 31 and 40 (``make signoff-checks``): clock slew (8 of 8), Gray buses (60 of 60, spread at most
0.029 ns, source to first stage at most 0.443 ns), TopMetal2, reset outputs, scan flush, the four-lane run (0 lost,
0 misaligned) and the exception list pass. The block's core_clk skew is 0.818 ns (at most 0.8; insertion 3.499 ns),
and the partition's own 0.527 ns (at most 0.5), its planned delays chosen on partition run 36's tree. Flat timing
misses setup by 0.236 ns in func over 108 endpoints, the partition's own misses in its four copies; hold is met. The
partition's utilization is 63.1% (limit 63%). Each stands in ``signoff/pending``.

Runs 32 and 33: the top on partition runs 41 and 44
---------------------------------------------------

Run 32 is the top from placement on, in the main checkout, on partition run 41's views (``make handoff``), with the
flow of run 31. Its ECO's first pass ended at -0.105 ns in its extraction (TNS -0.18 ns), and the late-clock pass at
+0.034 ns. Its sign-off without ``--record`` (a check of the layout, not recorded) passed DRC, LVS, electrical
limits, clocks and the rest, with the top's own setup at +0.136 ns; open stood the partitions' minimum period,
-0.147 ns (partition run 41's own miss through its views), and levels. ``make check-clock-tree`` read the block's
core_clk skew at 0.642 ns and the partition's at 0.540 ns; flat timing read the partition's misses (-0.147 ns).

Run 33 is the same flow on partition run 44's views, in the main checkout: 441 port buffers moved beside their pins,
172 outputs on ``buf_4`` and 298 input diodes after the tree; 0 gcell edges short after global routing; detailed
routing 0 violations in 1.8 minutes.

- First ECO pass: -0.115 ns in its extraction after routing; strong drive, 3 buffers, and the repair: -0.028 ns.
- The shift pass took hold in shift from +0.063 to +0.086 ns. The late-clock pass, on the top's own constraints,
  read -0.210 ns at its start, gave 40 of the engines' registers (``retire_q``, ``span_end_q``, ``hole_valid_q``)
  later clocks, and ended at -0.193 ns in its extraction.
- Sign-off's slack check (``signoff run --only slack``, not recorded): setup +0.026 ns and hold +0.115 ns, the
  partitions' minimum period met.

Own checks on runs 33 and 44 (``make signoff-checks``): clock slew, Gray buses, utilization (partition 62.9%, top
52.5%), TopMetal2, reset outputs, scan flush, the four-lane run and the exception list pass; the partition's
core_clk skew is 0.445 ns (at most 0.5). Open: the block's core_clk skew, 0.830 ns (at most 0.8), between the top's
own registers (engine 1's slot registers at 2.709 ns, the seed input's head register at 3.539 ns). The head
register's 96 bits sit behind its clock gate on the trunk's late-gate tap, 1.81 ns behind that tap where the
trunk's trial tree gave 1.49 ns; without them the top's registers spread over 0.795 ns, engine 3's slot 2 registers
the latest at 3.504 ns (clock paths read in a timing session on the final database); and flat timing,
-0.095 ns at ``scan_out[2]``, whose output budget the flat session counts from the whole block's mean clock arrival
(2.751 ns), where the top's sign-off counts it from the top's own and reads +0.355 ns. Both stand in
``signoff/pending``.

Its whole sign-off (``signoff run --record`` after the partition's, excerpt ``runs/signoff/padma_hdb_run33.txt``)
ended SIGNOFF PASS with 30 checks passed, levels among them (partition run 44's PASS): setup +0.026 ns and hold
+0.115 ns, the partitions' minimum period met, DRC on the merged layout, LVS, antennas, electrical limits, clocks, IR
drop, gate-level simulation, equivalence, the register comparison, coverage (99.0% of lines, 98.4% of branches) and
mutants (26 of 30 and 18 of 20). The pending rows of the partitions' minimum period and of levels were taken out
before it.

Run 34: a state for each store entry (trial, stopped at the floorplan)
-----------------------------------------------------------------------

Run 34 was the top's synthesis with each engine's store entries in flops (free, waiting, held by a slot, retired),
whose write pointer, head and retire pointer step past entries of other states, so that an engine takes a seed
whenever one of its 64 entries is free. In simulation every seed hold reached 64 x ``ENGINES`` + 4 at four and two
engines, and the engine was reviewed (design review, Deskew number check and store entry states).

Synthesis gave 37,549 cells and 1,030,232 um2 (run 33: 32,792 cells, 972,132 um2). The engine alone, synthesized on
its own, grew from 221,047 to 235,643 um2 (14,597 um2, 103 more flops and the entries' decode and selects), so the
four engines added 58,400 um2. The floorplan stopped:

    [ERROR FLW-0907] top logic at 64.7% utilization in the frozen die, planned at most 60%

against 59.0% for run 33's netlist. The 128 state flops of an engine alone take about 8,200 um2 with their scan
twins, so no store with a state per entry fits the 11,000 um2 that the plan leaves the four engines. The change
was taken back; its tests stay, failing, in ``make bench-seed-holds``.

Runs 35 to 37: the top on partition run 46
------------------------------------------

Run 35 is the top from synthesis in the main checkout on partition run 46's views, with the engine as in run 33 and
the timeslice control counting the partitions' mismatch pulses. Sign-off's slack check (``signoff run --only
slack,clocks,electrical``, not recorded) read setup -0.036 ns over 56 endpoints (1.54 ns in all), every one a read
register of engine 0's upper or engine 3's lower store; the late-clock pass had stopped at its bound of 40 registers
with -0.058 ns in its extraction.

Run 36 is run 35 from global routing with the pass's bound at 80 registers: it moved 80 and ended at -0.054 ns in its
extraction, and sign-off read -0.032 ns over 16 endpoints, the same read registers:

    core_clk_tap3_buffer/X (sg13g2_buf_16)        0.3998    2.3260
    clkbuf_1_4_0_core_clk_tap3/X (sg13g2_buf_4)   0.4018    2.7278
    clock_split15600/X (sg13g2_buf_4)             0.4970    3.2248   (199 fF, 0.33 ns slew)
    g_engine[3].u_engine.u_store_lower.u_macro/A_CLK        3.2460   (0.44 ns slew)
    g_engine[3].u_engine.u_store_lower.rdata_q[29]/CLK      3.0666   (capture, one cycle later 9.0666)

The SRAM-clock step after the tree had taken the two SRAMs' clocks from the tap's level-1 net, 0.31 ns ahead of
their read registers; that net then drove nine pins, and the split for the fanout limit moved the two farthest, the
SRAMs, behind a copy of the net's buf_4. Run 37 gives such a split buffer the trunk's buf_16.

- Run 37: the split buffer took sg13g2_buf_16 (``FLW-0969``), and no store read register missed. The late-clock
  pass found no cell for the last five misses (road_ready into engine 3's ``span_end_q`` and ``retire_q``, -0.013
  ns): each asked 0.05 to 0.06 ns, and a move may give at most 0.05 ns more than the miss, where the list's smallest
  cell gives 0.12 ns. Sign-off's slack check read -0.013 ns over 5 endpoints.
- Run 38 gives the top's pass a margin of 0.07 ns, so that a miss of 0.05 ns and more may take that cell. Synthesis
  32,750 cells (58.9% of the top logic's area at the floorplan); 0 gcell edges short after global routing; detailed
  routing 0 violations in 4.9 minutes. First ECO pass -0.270 ns in its extraction after routing, -0.102 ns after the
  first strong-drive round and -0.079 ns after the repair; the late-clock pass moved the five registers onto
  sg13g2_buf_1 and ended at -0.002 ns in its extraction. Sign-off's slack check (not recorded): setup +0.002 ns, hold
  +0.102 ns, clocks and electrical limits passing.

=====  ===================================================  ==============  ==============
Run    Change                                               Setup (ns)      Endpoints
=====  ===================================================  ==============  ==============
35     partition run 46's views, late-clock bound 40        -0.036          56
36     bound 80                                             -0.032          16
37     split buffer at SRAM clocks on the trunk's cell      -0.013          5
38     pass margin 0.07 ns                                  +0.002          0
=====  ===================================================  ==============  ==============

Setup is sign-off's slack check at the slow corner in func.

Own checks on runs 38 and 46 (``make signoff-checks``): flat timing (met in both modes at both corners; run 33's
``scan_out[2]`` miss is gone), clock slew, Gray buses (60 of 60, spread at most 0.038 ns, source to first stage at
most 0.443 ns), TopMetal2, reset outputs, scan flush, the four-lane run, the exception list and ``make
bench-engines`` pass. Fail, each in ``signoff/pending``: ``make check-clock-tree`` (the partition's core_clk skew
0.714 ns, the block's 0.877 ns, from partition 3's gated insert word register at 2.578 ns to the seed input's gated
head register at 3.455 ns; the top's own registers spread over 0.815 ns), ``make check-utilization`` (the partition
at 63.3%; the top logic at 52.4%, 58.9% as the floorplan counts it) and ``make bench-seed-holds``.

Its whole sign-off (``signoff run --record`` after the partition's, excerpt ``runs/signoff/padma_hdb_run38.txt``)
ended SIGNOFF PASS with 30 checks passed, levels among them (partition run 46's PASS): setup +0.002 ns and hold
+0.102 ns, the partitions' minimum period met, DRC on the merged layout, LVS, antennas, electrical limits, clocks,
IR drop, gate-level simulation, equivalence, the register comparison, coverage (98.9% of lines, 98.3% of branches)
and mutants (26 of 30 and 18 of 20).
