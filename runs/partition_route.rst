Partition routing
=================

The partition was taken through global and detailed routing for the first time after its area cut
(18,097 synthesized cells, 3,819 registers, 0.321 mm2 of standard cells). Runs 5 to 10 changed only
the floorplan and the route settings; the netlist is the same in all of them.

Closed channels (runs 5 and 6)
------------------------------

Run 5 kept the plan's floorplan: the SRAMs against the outer edge in facing pairs, each pair sharing
an 80 um channel. Global routing stopped with overflow::

   [WARNING GRT-1285] 553 nets must cross the edge of the area from (0.0, 468.0) to (777.6, 669.6) um,
   but at these settings the router counts 260 tracks across it

Run 6 turned every SRAM the same way, so that each faces a 100 um channel of its own. The overflow
grew (6,129 gcell edges short of tracks against 3,240), and 746 nets had to leave one channel at its
east end. A congestion map binned by region showed the cause: most overflow lay over the SRAM rows
in the vertical direction. Over an SRAM, Metal1 to Metal3 are blocked and Metal4 is about 90% taken by
the macro's obstructions and its upright supply pins, so a wire between two channels can cross a
row only where none is. With the stack against the die edge, every channel was closed at one end.

Open channels (run 7)
---------------------

Run 7 set the stack 120 um in from the outer edge, so that every channel opens at both ends into a
logic region, and wires between channels run around the ends of the rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Gcell edges short of tracks
     - Detailed routing
   * - 5
     - facing pairs at the edge, 80 um channels
     - 3,240 (12,318 tracks over)
     - not started
   * - 6
     - single rows at the edge, 100 um channels
     - 6,129
     - not started
   * - 7
     - single rows set in by 120 um
     - 77, then 1,426 after the repairs at global routing
     - 666 violations left (607 shorts on Metal5)
   * - 8
     - as run 7, no repairs at global routing
     - 79
     - 0 violations

In run 7 the setup and hold repairs after global routing inserted buffers where the wires were
densest, and detailed routing stopped with 666 violations. Run 8 skipped those repairs and routed
clean in about 4 minutes.

Timing of run 8
---------------

``signoff run --only slack,electrical`` on the routed run 8, with extracted parasitics:

::

   fail setup/func/slow_1p08V_125C: -0.79561 ns, u_bank0.rdata_q[47] to gen_port[1].u_port.result_offset_q[7];
        128 of 8039 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.55259 ns, u_deskew.head_q[9] to ts_arrived_number[9]
   fail hold/func/fast_1p32V_m40C: -0.00972 ns; 6 of 8014 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _16549_/A 2.552 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer5238/X 355.6 fF (at most 300)

The worst path drives 190 fF from a ``buf_1`` and 284 fF from a ``nand2_2``: the read-data nets
from the SRAM rows to the lookup ports are longer as routed than the placement estimated, and no
repair followed routing.

Link pins in the bands (runs 9 and 10)
--------------------------------------

For the top level's wires across the inner partitions, the link pins were moved into the heights of
the Metal5 bands, so that a wire from the outer partition's pin could run straight over the inner
one. Run 9 did this together with setup, slew and capacitance margins for the repairs before routing,
run 10 without the margins. Detailed routing did not converge in either: 5,412 violations after five
iterations in run 9 and 10,002 after four in run 10, gathered in the side regions beside the middle
rows, where the packed pins pulled the lookup ports' wires together. Both runs were stopped, and the
pins spread over the whole inner edge again. The path of the outer partitions' links across the
inner ones (review finding B4) is therefore judged at the top level's global route.

The flow now repairs timing on the routed database instead, as a timing ECO with extracted
parasitics that routes again only the nets of the cells it changed (``flow/common/eco.tcl``).

Corner parasitics and the ECO's routing settings (run 14)
---------------------------------------------------------

Run 14 is the first layout of the current RTL (the elastic buffer's entries as a packed array) and the
first with the corner parasitics in the flow: estimates and extractions now give the slow corner 12%
more wire capacitance and the fast corner 12% less, as sign-off's parasitics files do, and count each
via at the technology LEF's 20 ohm. On the layout of run 13, the ECO's extraction so made read
-0.361 ns, against sign-off's -0.405 ns; before, it read -0.078 ns.

Global routing left 20 gcell edges a track short (run 13: 79). Detailed routing reached 0 violations
in 12 iterations, in 50 minutes. Extracted, the routed layout read -0.563 ns of setup and +0.065 ns of
hold. The timing ECO then ran as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ECO's extraction)
     - Router violations
   * - routed, before the ECO
     - -0.563 ns
     - 0
   * - round 1 (353 nets routed again, 47 minutes)
     - -0.122 ns
     - 10, of them 7 shorts on Metal5 over the east end of ``u_bank1``'s SRAM
   * - round 2 (30 nets)
     - -0.211 ns
     - 22; the round was taken back

The ECO's session did not load the level's global routing settings, so its incremental global routes
used Metal5 over the SRAM rows, where the Metal5 bands keep the partition's own wires out. Routing the
nine nets of the shorts again, with and without those settings, left them unrouted both times. Run 14
therefore takes the routed database from before the ECO as its layout (0 violations, -0.563 ns). The
ECO now loads the level's routing settings. Run again so on run 14's routing, its first round was
still at 19 violations after 40 minutes of detailed routing and was stopped. The partition's flow
therefore runs no ECO round for now (``PARTITION_ECO_ROUNDS``): its routed database stands, filled
and checked, as in run 14.

The whole sign-off of run 14 (``signoff run signoff/hdb_partition.toml --record``, excerpt in
``runs/signoff/hdb_partition_run14.txt``; figures in ``runs/signoff.csv``, which that command
writes) passed 24 checks, DRC, LVS, antennas, IR drop, gate-level simulation and equivalence among
them. It missed setup (-0.511 ns, 116 endpoints in the lookup ports behind the bank read registers),
the ``ts_arrived_number`` output (-0.438 ns), hold in shift (-0.037 ns on the lane inputs), slew and
capacitance at 16 and 2 pins, a port buffer at ``scan_in[1]``, the RTL comparison of the insert
unit's registers (re-encoded by synthesis and proved equal by the equivalence check) and the mutant
bar (25 of 30).

Run 15
------

Run 15 tried four changes at once on run 14's netlist:

- estimates from extraction rules with the slow corner's capacitance, so that the repairs see what
  sign-off will extract (on run 14's routed placement these read -0.289 ns, the layer values +0.000
  and the extraction -0.563 ns);
- a setup margin of 0.3 ns in the repair after the tree;
- each engine's link pins within the height of one SRAM row, so that the top's wires to the outer
  partitions would cross this one straight along a Metal5 band;
- hold repair on the shift constraints after the tree, and every port's buffer held.

After the tree the estimates read +0.291 ns of setup and +0.081 ns of hold in shift (from +0.038).
Global routing left no gcell edge short, and detailed routing reached 0 violations in 63 minutes,
with 2% more wire than run 14. Extracted, setup read -2.551 ns:

.. code-block:: text

   gen_port[3].u_port.pool_req_q/Q         0.476
   rebuffer3975/X (buf_4)     0.624 pF     0.527
   _16270_/X (and2_1)         0.499 pF     2.274   slew 3.137
   _16467_/Y (a21oi_2)        0.206 pF     1.072
   u_pool.u_macro/A_ADDR[4]               10.481   slack -2.551

On this path the nets came out at 0.2 to 0.6 pF between cells in two logic channels on either side
of an SRAM row (the buffer at y = 510 um, its loads at y = 726 to 730 um), behind drivers that the
repair had sized for short wires. The
router's repair of the routed database (three rounds) reached -2.148 ns. Run 15 is not taken as the
partition's layout; the link pin groups and the setup margin were taken back. Which of the changes
brought the long nets was not isolated.

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 14
     - Run 15
   * - setup after the tree (estimated)
     - +0.086 ns
     - +0.291 ns
   * - detailed routing
     - 50 minutes, 0 violations
     - 63 minutes, 0 violations
   * - setup, routed and extracted
     - -0.563 ns
     - -2.551 ns
   * - after the ECO
     - -0.563 ns (no round kept)
     - -2.148 ns (router's repair, three rounds)

Runs 16 and 17
--------------

Run 16 is the partition of the current flow: run 14's pins and no setup margin, estimates from the
slow corner's rules, hold repair on the shift constraints and held port buffers after the tree,
detailed routing bounded to an hour, and the router's own repair as the ECO. Run 17 added the repair
after global routing that run 10 had dropped.

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 14
     - Run 16
     - Run 17
   * - gcell edges short after global routing
     - 20
     - 0
     - 312
   * - detailed routing
     - 50 minutes, 0 violations
     - 3 minutes, 0 violations
     - 3 minutes, 0 violations
   * - setup, routed and extracted
     - -0.563 ns
     - -0.854 ns
     - -1.060 ns
   * - after the ECO
     - (none)
     - -0.858 ns (one round kept, two undone)
     - -1.060 ns (one round kept)
   * - hold in shift after the tree (estimated)
     - -0.003 ns
     - +0.082 ns
     - +0.082 ns

With a bound on its wall time the router planned its starts differently and routed the partition in
3 minutes instead of 50. In both runs the worst paths are those of run 14, from the bank registers
through lookup port 0 to its pool request and source registers, and the inputs' budget from
``partition_index`` to the insert unit's pool registers. Neither run is taken as the partition's
layout, which stays run 14; which of run 16's changes cost the 0.3 ns was not isolated.

Run 18
------

Run 18 is run 16's flow run again on a later commit, for views that the top could place; it came out
the same (0 violations in 3 minutes of detailed routing, -0.854 ns extracted, -0.858 ns after the ECO).
It is the partition's layout from now on: its whole sign-off (``signoff run --record``, excerpt in
``runs/signoff/hdb_partition_run18.txt``) ended OPEN, with no check failed and 25 passed, where run 14's
ended FAIL. It passes DRC, LVS, antennas, IR drop, gate-level simulation, equivalence, the register
comparison, hold in both modes and clocks. Open are setup (-0.908 ns in func over 234 endpoints, from
the deskew head register into its clock gate and from the bank read registers into the lookup ports;
-0.583 ns at ``ts_arrived_number``; -0.101 ns in shift on the ``partition_index`` budget), one output
buffer at 358.9 fF, which is held as every port buffer and so not resized, and the mutant bar (25 of
30). Its clock tree: core_clk skew 0.369 ns and insertion 2.059 ns, rx_clk 1.225 ns and 0.068 ns
(``make check-clock-tree``, extracted).

Runs 20 to 24: the deskew fix, port cells, and repair at global routing
-----------------------------------------------------------------------

Run 20 was the first layout of the RTL change after run 18's sign-off (deskew late flag and arrival number
from registers, ``partition_index`` registered at its pin) and of the port cells (each port's buffer moved
beside its pin after the tree, outputs on buf_4, an antenna diode at each input). The port cells went in as
planned: 575 buffers moved, 316 outputs resized and 265 diodes placed. Setup estimated from the placement
read -0.041 ns after the tree, but extracted after routing it read -2.656 ns, on a path that the deskew
change had not touched:

.. code-block:: text

   gen_port[3].u_port.pool_req_q/Q          (692, 268)
   _15365_/Y (a21oi_2)      0.554 pF   slew 3.551   delay 2.632   (602, 688)
   _18111_/Y (a21oi_2)      0.198 pF   slew 1.290   delay 1.057   (423, 499)
   rebuffer8401/X (buf_1)   0.173 pF   slew 1.092   delay 1.190   (423, 684)
   u_pool.u_macro/A_ADDR[0]                                  slack -2.656

Lookup port 3's logic lay in the channels between the SRAM rows (x = 420 to 710 um), not in the lookup
column, and its nets joined channels on both sides of a row. Such a net goes round the rows' ends: the
placement estimate of ``_15365_``'s net was 157 fF and its routed extraction 554 fF. Detailed routing took
22 minutes (run 18: 5).

The following runs separate the causes. Runs 21 and 22 were stopped early.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 20
     - Result
   * - 21
     - repairs keep data slew under 0.45 ns
     - +0.161 ns estimated after the tree; detailed routing still at 46 violations after 33 minutes,
       stopped
   * - 22
     - lookup ports' registers fenced into the lookup column
     - global routing: 42% of the die over what detailed routing can fill, 12,791 gcell edges short of
       tracks, up to 425% at (648, 562); stopped
   * - 23
     - no port cells
     - -2.007 ns extracted (bank read register ``u_bank2.rdata_q[36]`` driving 508 fF into three
       ports), detailed routing 25 minutes
   * - 24
     - repair after global routing as well, with the global routes' parasitics
     - -0.854 ns at global routing, -0.794 ns extracted, -0.824 ns after the ECO (one round kept);
       hold +0.048 ns; no gcell edge short of tracks; detailed routing 40 minutes on 5 threads

Run 23 shows that the port cells did not cause run 20's loss: without them the layout was as poor. Placement
estimates do not see the detours round the SRAM rows, so the repair after the tree sizes drivers for short
wires. On run 23's global routes the estimate read -3.323 ns, with the same read register at 746 fF, so the
global routes see the detours and overstate them. Run 24 therefore repairs again after global routing. Its
estimate there and its extraction after detailed routing agree within 0.06 ns on the worst path, and it
ends 1.2 ns better than run 23. The flow now does so (``SKIP_INCREMENTAL_REPAIR = 0``). Fencing the ports'
registers into the lookup column (run 22) drew their unfenced logic after them and congested the channels'
ends.

In run 23's ECO the router's repair reached -1.264 ns in its third round, which was undone because its
routing left violations. A run of the ECO with the repair's extra rounds on run 23 was stopped for time and
is not taken.

The release flow takes run 24's settings with the later deskew change (review finding D1). Runs 20 to 24
used 5 to 8 threads, so they do not repeat exactly in the release run, which uses 8.

Run 25: the release run
-----------------------

Run 25 is the partition of the release run: ``make -j3 signoff`` from a clean clone with an empty build
folder, on 8 threads, with run 24's flow and the deskew change of review finding D1. Global routing's repair
ended at -0.308 ns (worst on the deskew's late flag); extracted after detailed routing setup read -0.755 ns,
and -0.756 ns after the ECO (one round kept). Its whole sign-off (``signoff run --record``, excerpt in
``runs/signoff/hdb_partition_run25.txt``) ended FAIL with 24 checks passed. DRC, LVS, antennas, IR drop,
routing, equivalence, the register comparison, gate-level simulation, crossings and power pass.

- Setup in func: -0.882 ns over 208 endpoints. The worst paths start at ``partition_index_q``, the strap's new
  register (review finding D4): one of its bits drives 398 fF across the partition into the insert unit's pool
  entry registers. Behind them come lookup port 1's own paths, bank 1's read registers into lookup port 0, and
  ``ts_release_number`` into the deskew's late flag (review finding D2). Setup in shift passes (run 18: -0.101 ns
  on the strap's bound).
- Hold: -0.013 ns at the fast corner at 4 endpoints into ``u_bank0``'s data inputs, in both modes.
- Clock slew: 182.4 ps at the typical corner at 3 clock pins of deskew entry registers behind their gates (at most
  150; run 18 passed).
- Electrical limits now pass: the port cells removed run 18's 358.9 fF at ``ts_filled``'s buffer. The check
  failed only on that pending row.
- Mutants: 25 of 30 over all modules (26 needed), 15 of 20 in control logic by the top's bench.

Still to be tried: a multicycle path from the strap's register, whose value is fixed after the first clock of a
reset (the reset-output bench asserts that its pin never changes), or a buffer tree on it; the D2 change at the
release-number compare; hold and clock slew by the ECO stage.

Run 26: the strap's register, clock leaves and the ECO at high effort
----------------------------------------------------------------------

Run 26 takes run 25's flow with the strap register's paths on two cycles in func (review finding D4; the
reset-output run asserts that the register holds its tie), clock leaves of at most 100 um, and a hold margin of
0.1 ns in the ECO. It ran on 8 threads.

- Global routing: the stock step's repairs left 53 gcell edges short of tracks, and its last incremental pass,
  after a power recovery that changed nothing, left 1,660 (run 25: 12 after the same pass). Detailed routing
  took 50 minutes to 0 violations.
- Extracted after detailed routing, setup read -0.989 ns. The strap's paths met (+0.261 ns on the insert unit's
  pool entries) and the deskew's late flag too (+0.086 ns). The worst were lookup port 1's own paths: one
  cycle from ``here_bank_q`` to ``pool_req_q`` crossed the SRAM rows three times through the lookup column
  (cells at heights 718, 495, 718 and 903 um), with a 2-input NAND driving 152 fF round bank 2's row (1.25 ns).
- The ECO at normal effort ended at -0.898 ns (two rounds kept, then "too far from its target for new wires to
  pay").
- The ECO was then run again as a stage on the same routed database (``make eco-partition``) at high effort,
  with more rounds and routing for any gain. Its rounds took setup from -0.989 to -0.055 ns in the second and
  to +0.042 ns in the sixth, hold to +0.101 ns (+0.064 ns in the final extraction), with no pin over a limit.
- Sign-off's slack, clocks and electrical checks on that layout (``signoff run --only``): setup -0.216 ns in
  func over 51 endpoints (lookup ports 2 and 3, ``here_bank_q`` to ``pool_req_q``), hold -0.006 ns in func at 1
  endpoint and -0.024 ns in shift at 9 (the lane's drop count into its synchronizer, where test mode clocks
  the rx flops from ``core_clk``); clock slew and electrical limits pass. Sign-off read the clock tree's
  wires slower than the ECO's extraction: the launching register's clock came 0.165 ns later.
- A second ECO pass aiming 0.35 ns of setup and 0.15 ns of hold further (``make eco-partition-more``) kept
  setup at +0.043 ns and took hold to +0.096 ns in its extraction. A third pass on the shift constraints read
  1,305 endpoints missing hold by up to 1.540 ns in its own session, far from sign-off's 9, and began to add
  871 hold buffers; it was stopped and is not in the flow.

Why the flow read 0.26 ns better than sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's parasitics of run 26 and the flow's final ones agree in capacitance (median ratio 0.98 over 8,367
nets) but not in resistance: sign-off's is 1.8 times the flow's (median over all 26,893 nets, 1.0 to 2.3 between
the tenth and ninetieth percentiles). The procedure that reads the cut layers' resistances from the technology LEF
matched one expression over the whole file, and in Tcl's engine that expression took its greed from its first
quantifier and spanned several layers, so it found only Cont and Via1. Via2 to Via4 kept the platform's 2 ohm
(20 in the LEF and at sign-off), TopVia1 and TopVia2 0.4 and 0.22 ohm (4.0 and 2.2). The procedure now reads the
LEF line by line. A fresh extraction of run 26 with every cut layer set reads resistance within 0.5% of
sign-off's. Every estimate and extraction of the flow, and the partition's timing views, had read vias ten times
too weak since the procedure was written.

Run 26 was therefore repaired again from its routed database before the ECO, with the corrected resistances
(``make eco-partition``). The first pass at high effort took setup from -1.057 to -0.328 ns and hold from -0.080
to +0.101 ns in its extraction (12 rounds, the last undone for too little gain), and the second pass kept
-0.329 ns and hold +0.062 ns. This layout replaces the one above. That one read -0.213 ns at sign-off, better
than this one's estimate, but it was repaired against the weak vias, and its timing views, which the top reads,
were built with them; why its repair came out better was not looked into.

Run 26 was placed, its trees built and routed with the weak vias; only its ECO and everything after count them
right. A rebuild that counted every via before routing too repaired harder: two CI trials of it (commits
"Records: partition run 26 and top run 22 ..." and "Partition routing bound 90 minutes ...") had 230 gcell edges
short after global routing, and detailed routing stopped at 75 violations both times, at the hour and again at
53 minutes with a bound of 90, after which the stock flow stopped on the layout's faults. The partition's
estimates before routing therefore take the LEF's resistance of Cont and Via1 only again, with the platform's
values above, as in runs 20 to 26, and its routing bound is an hour again; the ECO, the final extraction and the
views count every via. Run 26 is what this flow builds up to its ECO.

Experiments on global routing, not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a fresh session on run 26's global routes, a full global route of the same netlist read lookup port 1's
paths at -0.75 ns where the saved routes read -1.70 ns. Run 27 therefore routed globally once more in the
stock step's own session, after its repairs, with repairs priced at 20% of area for 1% of the period: that
route read -5.4 ns and was stopped. Run 27 again with the fresh route in a session of its own read -4.46 ns on
an insert unit register and was stopped too. Global routes of this partition vary by over a nanosecond from
one call to the next, with the wires between channels all crossing at the lookup column and the west gap, so
neither change was taken; the ECO at high effort was.

Run 28: hold in shift, and useful skew tried
---------------------------------------------

Run 28 is run 26's routed database after its second ECO pass (``5_5_eco.odb``) with one more pass of the ECO on
the shift constraints (``make eco-partition-shift``), then finished and signed off as before.

Hold in shift. Run 26 missed hold in shift by 0.020 ns at 8 endpoints at sign-off: the lane's drop count
(``u_lane_rx.drop_gray_q``) into the first stage of its synchronizer, a direct wire, where test mode clocks the rx
flops from ``core_clk`` through the clock multiplexer, 0.22 ns ahead of the synchronizer's clock at the fast
corner. The first try of a shift pass had read 1,305 misses: the ECO session read the constraints without the
tree built, and the port budgets (the mean clock arrival at the registers) are empty before the tree. With the
tree built, a timing session on the same database and sign-off's parasitics read the same 8 endpoints (-0.018
ns). The pass (one round of the router's repair, hold margin 0.05 ns, no setup margin) added 13 hold buffers and
took hold in shift from -0.017 to +0.062 ns in its own extraction, with no routing violation, in under a minute.
The partition flow now ends with this pass, and the top's with one of its own.

Sign-off (``signoff run --record``, excerpt ``runs/signoff/hdb_partition_run28.txt``): SIGNOFF OPEN, 28 passed,
open only slack: setup -0.263 ns in func over 113 endpoints as in run 26, hold met in both modes (worst +0.055
ns). Gray buses: 60 of 60 pass (the drop count's spread at the fast corner 0.117 ns with the hold buffers, limit
0.6); flat timing across the block: only the partitions' setup misses (hold in shift +0.062 ns).

Useful skew, tried and not taken. Run 26's worst paths have their capture register clocked up to 0.22 ns before
the launching one, and nearly all capture registers have 0.3 ns or more of setup slack on their own paths and 0.18
ns or more of hold. A timing session with sign-off's parasitics gave each failing register a clock buffer or delay
cell before its clock pin (0.12 to 0.31 ns at the slow corner), within 0.48 ns of the earliest register: 96
registers, setup -0.264 to -0.174 ns, hold unchanged; the rest is an SRAM input (``u_pool`` ``A_DIN``, whose read
paths have 0.21 ns) and registers whose own paths leave no room.

- The router's own tree repair with useful skew (0.35 ns, skew bounded at 0.48 ns) changed 206 clock cells and
  connections; 321 nets lost their wires, and detailed routing was still at about 100 violations after 21
  minutes. Stopped.
- The same choice in the ECO session (118 registers), routed by the router's edit step: its extraction read
  setup -0.233 ns (from -0.329) and TNS -2.34 ns (from -17.95), hold +0.028 ns, but routing left 14 violations
  after 30 minutes, Metal5 shorts in the channels between the SRAM rows, where the leaf clock nets that lost their
  wires cross; routing those nets again from new global routes made 98. Stopped, not taken.
- The router's repair with a higher price of period (``-area_per_period 20``) reported that further steps
  seldom pay; it did not move.

The lookup ports' one-cycle paths across the SRAM rows stay the partition's open setup; the clock pins that move
them cross channels with no routing room left.

Run 29: planned useful skew at the tree (a trial in a clone, not taken yet)
---------------------------------------------------------------------------

The delays of the second useful-skew trial above go in before routing instead: ``make useful-skew-list`` chooses
them from run 26's routed database after the ECO's second pass (the 118 registers of that trial, which the
command reproduces line for line) and writes ``flow/hdb_partition/useful_skew.txt``; with the partition's
``USEFUL_SKEW_LIST`` naming it, the step after the tree puts a clock buffer or delay cell before each of their
clock pins, ahead of timing repair (``flow/common/skew_list.tcl``). Run 29 took run 26's placement in a clone of
the checkout and ran the flow from the tree on with it.

- Global routing: 45 gcell edges short of tracks (run 26: 1,660). Detailed routing took 44 minutes to 0
  violations.
- The ECO's first pass began at -0.325 ns (TNS -13.24 ns; run 26: -1.057 ns) and kept three rounds to -0.120 ns
  (TNS -0.27 ns); the second pass kept -0.128 ns. A further pass that put a clock cell before each register still
  missing (two were within the skew limit) and routed them with the router's edit step gained nothing.
- Sign-off's slack, electrical and clocks checks (``signoff run --only``): setup -0.112 ns in func at 3 endpoints,
  TNS -0.129 ns (run 28: -0.263 ns at 113 endpoints, TNS -10.54 ns); hold, electrical limits and clocks pass. The
  lookup ports' paths are within 0.013 ns. The worst is an input, ``ts_release_number[9]`` into the deskew's
  ``late_q`` (1.91 ns after its port budget, a 383 fF net and a 2-input XNOR of 0.65 ns at a slew of 0.22 ns),
  whose clock already comes about 0.3 ns later by the list and is within 0.04 ns of the skew limit.

A whole ``signoff run`` in the clone (without the locked limits beside it, and without ``--record``) passed 27
checks, DRC, LVS, electrical, clocks, gate-level simulation, equivalence and mutants among them; slack stayed open
(setup as above, hold +0.087 ns), and the record check failed only because ``runs/signoff.csv`` holds run 28's
figures.

Run 29 is not the layout of record: the top would have to be built and signed off on it again, which did not fit
this session. The flow has the step off (``USEFUL_SKEW_LIST`` empty), so that it builds run 28. Room under the skew
limit is short at the bottom too: in run 29, with sign-off's parasitics, 1,486 registers take their clock before
2.09 ns (the earliest at 1.976 ns), 14 of them with under 0.25 ns of setup slack on their own paths, so moving the
earliest up means most of the tree. The tree itself is built to a skew of 0.4 ns and routes to 0.49 ns. Next: run 29
with the step on and the top rebuilt on it; a tighter tree, or a list made again from run 29's own database; or a
shorter path from ``ts_release_number`` to the late flag.

Repeaters on run 29's late long nets (tried, not taken)
-------------------------------------------------------

On run 29 the nets behind the three missing endpoints are long and late: the release number's bit 9 runs 1,242 um
from its pin's buffer (one ``sg13g2_buf_8``, 370 fF of wire) to the compare, and the lookup ports' worst nets run
400 to 900 um across the SRAM rows on single strong buffers. A trial session on run 29's routed database after the
ECO's last pass put one ``sg13g2_buf_4`` halfway on each net of the paths within 0.05 ns of missing whose load
stood over 400 um from its driver (9 nets; a point on an SRAM row moved to the nearer channel), and routed the
changes with the router's edit step (0 violations after about 20 minutes).

- Its extraction read setup -1.036 ns (from -0.128 ns), TNS -19.37 ns. Five of the nine repeaters stood in the
  lookup column, which global routing marked at up to 237% of its capacity there; the nets around them went round
  (one repeater then drove 440 fF of wire at a far-end slew of 1.03 ns).
- On the release number's net, the two halves of the wire took 0.053 and 0.086 ns, against 0.34 ns for the whole
  wire before, but the ``sg13g2_buf_4`` took 0.37 ns: from the buffer to the compare's output 0.94 ns against 0.85
  ns before, and ``late_q`` -0.174 ns against -0.128 ns in the same extraction.

The wire is not what holds the release number back, but the cycle's share that its budget leaves to the partition.
The top took at most 3.05 ns of its 4.0 ns budget to the four partitions' pins in top run 24 (measured from the
partition's mean register clock); the budget is now 3.5 ns (timing constraints notes, link budget derivation), and
run 31 is built with it and with the planned skew on.

Run 31: the release number's budget of 3.5 ns in synthesis and layout (a trial in a clone, stopped)
---------------------------------------------------------------------------------------------------

Run 31 was built from synthesis on with the release number's new budget in the constraints that synthesis and
layout read, and the planned skew on. Synthesis gave another netlist, and the layout went another way: global
routing 9 gcell edges short, detailed routing 0 violations in 32 minutes, but the ECO's first pass began at
-0.668 ns and kept -0.319 ns (TNS -18.85 ns; run 29: -0.325 and -0.120 ns), the second -0.310 ns. The misses
spread over the lookup ports (``u_bank1`` read data to the ports' pool and result registers, -0.319 ns), the
register port (``reg_addr`` to ``u_status.reg_rdata_q``, 32 endpoints at -0.232 ns, which run 29 did not miss)
and the late flag itself (-0.210 ns, with 0.5 ns more budget than in run 29). It was stopped after the second
pass. Synthesis and layout now aim at 4.0 ns on the release number (timing constraints notes), with which synthesis
gives run 29's netlist byte for byte, and placement, tree and global routing its databases (same checksums).

The late-clock pass (tried on run 29)
-------------------------------------

A last ECO pass on the partition's own budgets (release number at 3.5 ns) gives later clocks to the registers
that still miss setup by 0.05 ns, where their onward paths, their hold at the fast corner and the skew bound of
0.48 ns from the earliest register leave room: a clock buffer or delay cell before the clock pin, or a slower one
in place of the planned cell (``flow/common/useful_skew.tcl``, ``late_clocks``; at most 20 registers). On run 29's
database after the shift pass, its extraction read -0.055 ns (``gen_port[2]`` ``pool_req_q``; sign-off read that
endpoint at -0.014 ns); it changed 8 registers (``pool_req_q`` and ``pool_here_q`` among them; 18 others had no
room or no cell that fits), the router's edit step routed them with 0 violations, and the extraction then read
-0.042 ns at ``gen_port[2]`` ``initial_credits_q[1]``, a register whose own onward paths leave 0.07 ns, which
sign-off had read as met.

Run 32: a rebuild of run 29 from the checkout (a clone, stopped)
----------------------------------------------------------------

Run 32 built the partition from synthesis on in a clean clone of the commit that gives synthesis and layout the
flow's aim on the release number. Its netlist, placement, tree and global routing are run 29's byte for byte
(the same checksums). Detailed routing, with a CI trial running beside it, took about 40% longer per iteration
and followed run 29's counts of violations for 29 iterations (to 9), then went another way (11 where run 29 had 3)
and reached the flow's bound of an hour with 11 violations left; run 29 reached 0 in 44 minutes. Its ECO began at
-0.420 ns (run 29: -0.324 ns). It was stopped. The flow repeats run 29 exactly up to global routing; detailed
routing depends on the machine's load through its time bound.

Run 33: the layout of record, signed off
----------------------------------------

Run 33 is run 29's routed database after the ECO's shift pass, with the late-clock pass and the finishing stage
run on it in the main checkout (``make eco-partition-skew``, then the views). Run 29 was built in a clone at the
commit that turned the planned skew on, whose constraints gave the release number 4.0 ns, the flow's aim now; the
checkout's make builds its netlist, placement, tree and global routing byte for byte (run 32), and its detailed
routing where the machine leaves the router its time (run 32 did not).

- The late-clock pass, on the partition's own budgets: as in its trial on run 29, 8 registers changed (7 planned
  cells swapped for slower ones, one buffer added before ``gen_port[3]`` ``pool_here_q``), 0 routing violations;
  its extraction read -0.042 ns at ``gen_port[2]`` ``initial_credits_q[1]``, 0.04 ns below what sign-off reads.
- Sign-off (``signoff run --record``, excerpt ``runs/signoff/hdb_partition_run33.txt``): **SIGNOFF PASS**, 29
  checks passed, none open. Setup +0.004 ns worst over both modes and every corner (run 28: -0.263 ns), hold
  +0.087 ns; DRC, LVS, antennas, electrical limits, clocks, IR drop, gate-level simulation, equivalence, mutants
  and the rest pass.
- Own checks (``make signoff-checks`` with top run 27): partition core_clk skew 0.472 ns at the slow corner (at
  most 0.5), clock slew, Gray buses (60 of 60), utilization 61.6%, scan flush, reset outputs, four-lane run pass.
  Flat timing across the hierarchy fails in func at the slow corner by 0.061 ns over 14 endpoints: 12 are these
  lookup-port registers in the four copies (-0.042 to -0.026 ns), read with the flow's final extraction, which
  puts them 0.04 ns below sign-off's; the other two are the top's ``scan_out[3]`` and ``scan_out[4]`` (top
  run 27's record).

Runs 34 and 35: the partition's arrival and fill-start RTL
----------------------------------------------------------

The partition's RTL changed after run 33: arrivals at deskew entry or without a number from the elastic buffer, a
fill start per bank, pool writes from the merge's cycle, the insert side urgent while the lane's backlog is high,
and scrub writes in every slot without a read (Padma-HDB specification, section RTL freeze). Both runs were built
from synthesis on in the main checkout, with the flow of run 33 and its planned clock delays (the list made from
run 26's routed database).

- Run 34 (without the lookups' 16-cycle bound): 18,674 cells, 771,865 um2 at synthesis; setup -0.003 ns after the
  tree; 91 gcell edges short after global routing. It was stopped in detailed routing when a reading of the
  arbitration change found that a hot bank could keep lookups waiting for a whole timeslice, and the arbiters took
  the bound.
- Run 35 (with the bound): 18,805 cells, 774,764 um2 at synthesis; detailed routing reached 0 violations; one gcell
  edge short. The ECO's passes read -0.739 and then -0.598 ns in its extraction, hold +0.043 ns in func. The shift
  pass began at -0.373 ns of hold and left -0.273 ns.

Run 35's whole sign-off was stopped after 23 checks, once slack and clocks had failed (figures from its log, not
recorded):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.8381 ns, lkp_req_valid[2] to gen_port[2].u_port.entry_q[0][21]/D; 1315 of 8186 endpoints miss
   fail setup/func/typ_1p20V_25C: -0.77046 ns, the same path; 11 endpoints
   fail output_setup/func/slow_1p08V_125C: -0.24489 ns, gen_port[1].u_port.result_index_q[0] to lkp_res_data[81]; 49 endpoints
   fail hold/shift/fast_1p32V_m40C: -0.14098 ns, lkp_req_data[86] to gen_port[1].u_port.entry_q[0][38]/D; 4 endpoints
   fail recovery/func/slow_1p08V_125C: -0.070723 ns, u_core_reset.stage2_q to u_insert.entry_valid_q[5]/RESET_B; 3 endpoints
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.62233 ns (at most 0.5), gen_port[2].u_port.result_offset_q[3]/CLK at 2.761, mean 2.138; 35 of 1272 port registers over

DRC, antennas, electrical limits, LVS, equivalence, crossings, IR drop and routing had passed by then.

Cause. The planned delays of run 26's list serve that layout's placement and tree. On run 35 they put 35 lookup-port
registers on port paths 0.62 ns after the mean clock, among them the request entries, and the shift pass then met
their hold against the inputs' zero minimum delay with delay cells on the lookup request inputs (four
``dlygate4sd3`` on the worst path, 2.9 ns), which the functional setup of those inputs cannot afford. The recovery miss is at a
register whose clock the ECO's late-clock pass had delayed (0.23 ns), short of what its path needed; not looked into
further. Fix: the list is off for this RTL (partition configuration, ``USEFUL_SKEW_LIST`` empty), until a list is
made from a layout of it; the list and its make target stay in the tree for the layouts of commit e824996.

Run 36: the partition's new RTL without planned clock delays
-------------------------------------------------------------

Run 36 is run 35's RTL and flow with the planned clock delays off, built from synthesis on in the main checkout.

- Synthesis as run 35 (18,805 cells, 774,764 um2). Setup -0.138 ns after the tree, 0 gcell edges short after
  global routing (run 35: 1), detailed routing 0 violations in 36.5 minutes.
- The ECO's first pass took setup from -1.829 to -0.478 ns in its extraction; the second gained nothing. The shift
  pass found hold at +0.017 ns and left +0.069 ns, so no hold buffer went onto the lookup request inputs. The
  late-clock pass changed its 20 registers and left -0.403 ns on the partition's own budgets.

Its whole sign-off (``signoff run --record``, excerpt ``runs/signoff/hdb_partition_run36.txt``) failed only on
setup, which the pending list did not yet name when the run began:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.34311 ns (at least 0), ts_release to u_deskew.u_arrived_number_gate.u_cell/GATE; 129 of 8186 endpoints miss, by 20.71 ns in all

Port skew, recovery and shift hold, which failed on run 35, pass. The misses fall into three classes: from the
``ts_release`` pin into the deskew buffer's arrival number, its clock gate and its registers, a path that the arrival
at deskew entry added (a release in the marker's entry cycle keeps it from being armed); from the elastic buffer's
entries into the same registers (the marker's number at entry); and the lookup ports' cross-row paths, which
planned delays had closed on run 33 and which now run without them. The first two need the arrival number taken from
registered state, a change of the deskew buffer's RTL; the third needs a list of planned delays made from a layout of
this RTL. Neither was made in this run.

Run 37: the registered arrival number and planned clock delays from run 36
--------------------------------------------------------------------------

Run 37 is built from synthesis on in the main checkout with the deskew buffer's arrival number loaded apart from the
release input (``make formal-arrival``), the status unit's event registers one bit wide where the event is, and
planned clock delays again: ``make useful-skew-list`` on run 36's database after the ECO's second pass chose 137,
of which the 16 on the arrival number's registers are left out (``SKEW_EXCLUDE``), since the RTL change removes
their paths from ``ts_release``.

- Synthesis: 18,814 cells, 775,083 um2; the floorplan's count with scan flops 387,982 um2 (61.8% at the floorplan;
  the same RTL without the status change: 387,563 um2). All 121 planned delays went in after the tree.
- Global routing left 506 gcell edges short (run 36: 0). The crowded gcells lie at the west ends of the channels
  between bank rows 1, 2 and 3 (x 0 to 250 um, y 450 to 800 um) and in the lookup column beside rows 1 and 2. In a
  box of 110 x 180 um at the west end of the channel below bank 2 stand 291 ``a22oi_1`` and 68 ``nand4_1`` cells,
  the insert queue's read multiplexers, with 220 repair buffers.
- Detailed routing: 28,791 violations after its third iteration (run 36: 15,381), 1,059 after 45 minutes, falling
  by under 5% an iteration; 959 of the 1,283 in its tenth iteration's report were shorts, most of them in that
  box. Stopped as not converging.

Tried and not taken: partial placement blockages (a maximum density of 50% on boxes over the west ends and the
lookup column) were read by global placement as full blockages, which left no cell in the boxes; the two trials were
stopped after placement.

The same flow on the RTL without the status change (a trial in a clone, which became run 38) left 54 gcell edges
short, with its worst gcell in the lookup column, so the crowding at the west ends came with run 37's placement. The
status change was taken back, since it also gave a larger synthesis result.

Run 38: run 37 without the status change
----------------------------------------

Run 38 is the flow of run 37 on the RTL without the status change (commit "Partition: status event registers back to
three bits each"), built in a clone from synthesis on.

- Synthesis: 387,563 um2 with scan flops at the floorplan (61.8%). After the tree setup met +0.030 ns on the
  placement's estimates; global routing left 54 gcell edges short, its worst gcell in the lookup column beside
  bank rows 1 and 2; detailed routing reached 0 violations in 31.2 minutes.
- The ECO's first pass took setup from -0.900 to -0.546 ns in its extraction, the second to -0.534 ns; the shift
  pass left hold at +0.093 ns, and the late-clock pass moved 20 registers and left -0.583 ns, with many of the
  lookup ports' registers too close to their onward paths for a later clock.

Sign-off's slack and clock checks on it (``signoff run --only slack,clocks``, not recorded) read setup -0.539 ns in
func over 137 endpoints (20.78 ns in all), clocks passing. The worst path runs from the pool SRAM's read register
``u_pool.rdata_q[17]`` (clocked 0.39 ns after the capturing port register, for the SRAM's read path) to
``gen_port[2].u_port.pool_req_q``: the read register drives 330 fF at 1.04 ns of slew and a gate further on 310 fF
at 0.98 ns, 1.6 ns in those two stages. The planned clock delays of run 36's list had moved the worst class from
bank 3 to the pool and bank 0, not closed it. Hold is met.

Two trial ECO passes on run 38's database after its late-clock pass, with a buffer beside each driver on a path
within 0.1 ns of missing setup whose slew exceeded 0.5 ns (flow/common/drive.tcl): one round of 40 buffers and the
router's repair took setup from -0.583 to -0.410 ns in the ECO's extraction; three more rounds of 8, 5 and 1
took it to -0.205 ns. The flow takes two such rounds at the head of the first two ECO passes (commit "Partition:
repairs before routing aim 0.3 ns beyond setup, and the first two ECO passes begin with rounds of strong drive on
long, slow nets").

Run 39: repairs before routing aiming 0.3 ns beyond setup
---------------------------------------------------------

Run 39 is run 38's RTL and flow with ``SETUP_SLACK_MARGIN`` at 0.3 ns for the repairs after the tree and after global
routing, built in the main checkout from placement on. After the tree setup met +0.226 ns on the placement's
estimates (run 38: +0.030 ns); global routing ended at -0.299 ns with 193 gcell edges short (run 38: 54), and
detailed routing stood at 2,204 violations after 19 minutes and 718 after 33 minutes, falling by a few percent an
iteration (run 38: 30 after 29 minutes). Stopped as not converging, and the margin was taken out again.

Run 40: run 38's routed database with the ECO's strong drive
------------------------------------------------------------

Run 40 is run 38's routed database (detailed routing of commit "Partition: status event registers back to three bits
each", in a clone) after the ECO passes of commit "Partition: repairs before routing aim 0.3 ns beyond setup, and
the first two ECO passes begin with rounds of strong drive on long, slow nets" (``make eco-partition``), its final
stage and views; the build was then taken into the main checkout's build. The placement flow of that commit differs
from run 38's only by the margin that run 39 tried and that a later commit took out, so the flow of the tree
rebuilds run 40.

- First ECO pass: strong drive, 41 and 5 buffers in two rounds, each followed by the repair: setup from -0.900 to
  -0.443 ns in the ECO's extraction (run 38's pass without it: -0.546 ns).
- Second pass: 8 and 7 buffers, -0.295 ns (run 38: -0.534 ns). The shift pass left hold at +0.093 ns; the late-clock
  pass moved 20 registers, and left setup at -0.295 ns (TNS from -9.65 to -5.54 ns) and hold at +0.030 ns.
- Detailed routing of every round ended with 0 violations.

Its whole sign-off (``signoff run --record``, excerpt ``runs/signoff/hdb_partition_run40.txt``) ended SIGNOFF OPEN with
28 checks passed (DRC, LVS, antennas, electrical limits, clocks, IR drop, routing, gate-level simulation, equivalence,
crossings, coverage and mutants among them) and slack open under its pending row: setup -0.235 ns in func at the slow
corner over 48 endpoints (2.33 ns in all; run 36: -0.343 ns over 129, 20.71 ns). The read registers' paths to the
lookup ports now meet setup but for two endpoints at -0.015 ns. What misses lies inside the lookup ports, from the
bank select register ``here_bank_q`` through the five banks' read multiplexer into the pool request, the head state
and the result offset (-0.235 to -0.005 ns), and at two input budgets of the register port into the status unit
(``reg_clear`` into the counters' clock gates, -0.107 ns; ``reg_addr`` into ``reg_rdata_q``, -0.080 ns). Hold is
met, +0.088 ns (the worst over both modes and corners).

A further ECO pass on run 40's database (three rounds of strong drive on nets over 0.35 ns of slew, each with the
repair, on the partition's own budgets; a trial in a clone) ended at -0.309 ns in its extraction, from -0.295 ns,
and was not taken: the remaining paths are not slew-bound, and closing them needs the select register and the
status unit's register port moved or restructured.
