# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

The whole block, routed (top run 27 with partition run 33, 5894.88 x 1140 um), with the seed link column at the
west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

**The partition `hdb_partition` is signed off (SIGNOFF PASS, partition run 33); the top level `padma_hdb` is
not.** Release 1.0 (partition run 25, top run 21, `runs/release.rst`) is the last release. The layouts of record since
are partition run 33 and top run 27. Partition run 33 is partition run 29's routed database after the timing ECO's
passes, with the ECO's new last pass (later clocks for the last registers that miss) and the finishing stage run on
it in the main checkout (`make eco-partition-skew`, `runs/partition_route.rst`); run 29 was built in a clone with
the planned useful skew at the tree, and the checkout's make builds its netlist, placement, tree and global routing
byte for byte (partition run 32). Top run 27 is built from synthesis on with the current flow and partition run
33's final views (`runs/top_route.rst`). Each got a whole `signoff run --record`. The partition ends SIGNOFF PASS
with 29 checks passed (setup +0.004 ns, hold +0.087 ns). The top ends SIGNOFF OPEN: only its slack is open, the
partitions' minimum period as the partition's views give it (-0.042 ns), since the views are written from the
flow's own extraction, which reads the partition's nets about 4% heavier than sign-off's extraction of the same
routing; its 29 other checks pass, DRC and levels among them. The project's own checks pass on both layouts except
flat timing, which reads the same flow extraction.
Figures below name their run; the sign-off summaries are in `runs/signoff/` and their figures in
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 404 | bench `workload`, sign-off of both levels |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency`, sign-off of both levels |
| Outline area | < 7 mm2 | 6.72 mm2 (5894.88 x 1140 um, frozen) | top run 27 |
| Channel between the partitions of a pair | <= 25 um | 24.96 um | top run 27 |
| Partition setup, slow corner | >= 0 | +0.004 ns, both modes | partition run 33 sign-off |
| Partition hold | >= 0 | +0.087 ns, both modes | partition run 33 sign-off |
| Partition clock slew, typical | <= 150 ps | within the limit | partition run 33 sign-off |
| Partition DRC, LVS, antennas, electrical, IR drop, gate-level simulation, equivalence, clocks | clean | pass (SIGNOFF PASS) | partition run 33 sign-off |
| Top setup, hold and recovery (extracted) | >= 0 | +0.186 ns setup, +0.069 ns hold, both modes, every corner | top run 27 sign-off |
| Partitions' core_clk minimum period at the top | >= 0 | -0.042 ns (from the partition's views, written from the flow's extraction) | top run 27 sign-off |
| Top DRC (the kit's decks), LVS, antennas, clocks, electrical, IR drop, gate-level simulation, equivalence, levels | clean | pass | top run 27 sign-off |
| Router violations | 0 | 0 at both levels | route check, runs 33 and 27 |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.634 ns, 0.757 ns | `make check-clock-tree`, top run 27 |
| Partition core_clk skew | <= 0.5 ns | 0.472 ns | `make check-clock-tree`, partition run 33 |
| Flat timing across the hierarchy | >= 0 | setup -0.061 ns func (14 endpoints, read with the flow's extraction); hold met in both modes | `make check-flat-timing`, runs 27/33 |
| Gray pointer spread and delay, every bus, both corners | <= 0.6 ns, <= 4.0 ns | 0.113 ns, 0.674 ns (the drop count) | `make check-gray-skew`, top run 27 (`runs/gray_skew.txt`) |
| Four-lane run, 12 lane words of skew | no lost or misaligned hit | 0 lost, 0 misaligned; deskew peak 12 of 12 | `make four-lane-run`, RTL and runs 27/33 netlists (`runs/four_lane.rst`) |
| Utilization, synthesized cells | partition 62%, top logic 60% | 61.6%, 51.6% | `make check-utilization`, runs 33 and 27 |
| Coverage (lines / branches) | >= 90% | partition 99.7% / 99.0%, top 99.7% / 99.2% | sign-off of both levels |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 19 of 20 with both benches (25 of 30 by the top's bench alone, which binds at a release); top 26 of 30 and 17 of 20 | sign-off of both levels |

Closed since release 1.0: the partition's setup, and with it its sign-off (SIGNOFF PASS, partition run 33), in
three steps: planned useful skew at the tree, 118 capture registers of the lookup ports' cross-row paths clocked
later before timing repair (partition run 29: -0.112 ns over 3 endpoints, from -0.263 ns over 113); the release
number's input budget of 3.5 ns, the top's measured use of it with 0.45 ns in hand, while synthesis and layout
still aim at the links' 4.0 ns (`doc/constraints.rst`); and a last ECO pass that gives later clocks to the last
registers that miss, where their own paths, hold and the skew limit leave room (8 registers). Also closed: the
partition's worst class before that, the strap register's paths (two cycles in functional operation, with an
assertion that the register never changes after the first reset); the partition's clock slew (leaves of at most
100 um); hold into the SRAMs (ECO margin 0.1 ns); the partition's hold in shift at the lane's drop-count
synchronizer (the ECO's pass on the shift constraints); the partition's mutant bar with both benches (a test of a
fill that starts while a port holds a closed-epoch lookup); the block's core_clk skew (0.757 ns in top run 27); the
fanout limit on the top's clock nets, now split while the layout is only placed, ahead of a timing repair (the
ECO's split after its repair had cost top run 24 0.12 ns of setup); the top's hold in both modes; the top's Metal5
spacing beside the SRAM stripes (M5.e); the unconstrained reset and strap endpoints in the own constraint check;
the via resistances that the flow's estimates and extractions had read ten times too low.

Open: the partitions' minimum period at the top (-0.042 ns) and flat timing (-0.061 ns over 14 endpoints), both
read with the flow's final extraction of the partition, whose net capacitance is about 4% above sign-off's on the
same routing: sign-off extracts with its own OpenROAD, not with the router (`runs/top_route.rst`); the partition's mutant bar by the top's bench alone;
detailed routing's hour-long bound, which a loaded machine can reach (partition run 32, a rebuild of run 29 beside a
CI trial, stopped at 11 violations). The top's miss stands in `signoff/pending` with its figure; the mutant bar
binds at a release only (`tb/README.rst`); the causes are in `runs/`.

## Documents

- `doc/specification.rst`: the function, pipeline, budgets and clocking.
- `doc/interface.rst`: ports, word layouts, registers and the outcome where requests meet.
- `doc/design_review.rst`: the faults found in the plan and the test that covers each.
- `doc/floorplan.rst`, `doc/constraints.rst` (every timing exception with its reason), `doc/integration.rst`
  (notes for chip integration and the hand-off views).
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and their generated inputs.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `checks/README.rst`: the project's own checks beside the sign-off command.
- `tools/README.rst`: the tools, their versions and which one runs each step.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with pytest, the tools described in `tools/README.rst`, and the `signoff`
command, which is the project's sign-off.

The test command, run by `.ci/run`, is

    make ci

It runs two lanes side by side. The function lane runs the model's unit tests, the check that the constraints
notes list every exception, and the function checks of `signoff` (design, bench, coverage and mutants) at both
levels. The layout lane takes the partition to GDS and views and the top level through detailed routing and its
ECO stage, then checks the floorplan, the constraints, the routing (DRC, overflow, unrouted nets, slack) and the
equivalence of the routed netlist to the RTL at each level, and runs `signoff run --early` on each placed level.
A routing miss passes only where its row in `signoff/pending` bounds it ("at most 60 violations", "at least
-1.5 ns") and the figure lies within that bound. It ends with a line `ci: N passed, N failed`.

To stay inside its time, the CI leaves out the antenna repair after detailed routing and runs no round of the
timing ECO (its passes still extract, fill and check), so its layouts are not the layouts of record. Detailed
routing keeps the flow's bound of an hour. The partition's routing runs on about 1.5 cores whatever the thread
count and took 22 to 50 minutes in partition runs 20 to 29. Two CI trials in which the partition's estimates
counted every via before routing stopped routing at 75 violations, and their partition flow step failed; the
partition's estimates before routing count Cont and Via1 only since, as in runs 20 to 28
(`runs/partition_route.rst`). A trial of `.ci/run` on a clean clone of the commit "Route check: a global route whose crowded gcell edges all
keep free tracks counts none short" (the last commit that touches more than records, documents and the pending
list; empty HOME, beside the sign-off runs of the layouts of record) passed all 17 steps in 110 minutes: its
partition routing reached the hour's bound with 28 violations (a pending row), and the late-clock pass changed 20
registers of a layout without repair rounds, whose clock nets took the router's clean-up. Earlier trials passed in
69, 71 and 74 minutes. The route check reads slack with wires estimated from the
routed database's placement, not extracted; the extracted figures come from the sign-off runs.

`make -j3 signoff SIGNOFF_ARGS=--record` rebuilds both levels from the checkout, runs the sign-off command at each
level and the project's own checks, and `make signoff-release` then applies the release bars. Both print each
level's verdict and fail unless it is SIGNOFF PASS (the command itself exits 0 on OPEN and PARTIAL too), and
`make signoff` also fails on any own check that fails. Other targets:
`make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition route-top
final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off views of both
levels in `build/handoff/` (listed in `doc/integration.rst`), `make pictures` for the layout pictures,
`make four-lane-run`, `make formal` (the deskew change's equivalence proof), `make cases` to regenerate the
testbench inputs, and `make model` for the protocol model checks (Murphi, outside CI). Build results go to
`build/`.
