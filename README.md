# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

The whole block, routed (top run 24 with partition run 28, 5894.88 x 1140 um), with the seed link column at the
west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

**The design is not signed off.** Release 1.0 (partition run 25, top run 21, `runs/release.rst`) is the last
release. The layouts of record since are partition run 28 and top run 24, built in the main checkout by `make`.
Partition run 28 is partition run 26's routed database after the timing ECO's two passes, with the ECO's last pass
on the shift constraints run as a stage on it (`make eco-partition-shift`, `runs/partition_route.rst`); run 26 was
placed, its trees built and routed with estimates that count the resistance of Cont and Via1 only, as the
partition's flow still does before routing. Top run 24 is built from its placement on with the current flow and
partition run 28's final views (`runs/top_route.rst`). Each got a whole `signoff run --record`. The partition ends
SIGNOFF OPEN with 28 checks passed and only its setup open (the lookup ports, -0.263 ns). The top ends SIGNOFF
OPEN with 28 checks passed, DRC among them, and only its slack (the partitions' minimum period, which is the partition's
setup) and the levels check, which needs a partition PASS, open. The project's own checks pass on both layouts
except flat timing, which shows the partition's setup.
Figures below name their run; the sign-off summaries are in `runs/signoff/` and their figures in
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 404 | bench `workload`, sign-off of both levels |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency`, sign-off of both levels |
| Outline area | < 7 mm2 | 6.72 mm2 (5894.88 x 1140 um, frozen) | top run 24 |
| Channel between the partitions of a pair | <= 25 um | 24.96 um | top run 24 |
| Partition setup, slow corner | >= 0 | -0.263 ns func (113 endpoints, lookup ports); shift met | partition run 28 sign-off |
| Partition hold | >= 0 | met in both modes (+0.055 ns worst) | partition run 28 sign-off |
| Partition clock slew, typical | <= 150 ps | within the limit | partition run 28 sign-off |
| Partition DRC, LVS, antennas, electrical, IR drop, gate-level simulation, equivalence, clocks | clean | pass | partition run 28 sign-off |
| Top setup, hold and recovery (extracted) | >= 0 | +0.058 ns setup, +0.083 ns hold, both modes, every corner | top run 24 sign-off |
| Partitions' core_clk minimum period at the top | >= 0 | -0.329 ns (the partition's own setup, from its views) | top run 24 sign-off |
| Top DRC (the kit's decks), LVS, antennas, clocks, electrical, IR drop, gate-level simulation, equivalence | clean | pass | top run 24 sign-off |
| Router violations | 0 | 0 at both levels | route check, runs 28 and 24 |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.581 ns, 0.733 ns | `make check-clock-tree`, top run 24 |
| Partition core_clk skew | <= 0.5 ns | 0.490 ns | `make check-clock-tree`, partition run 28 |
| Flat timing across the hierarchy | >= 0 | setup -0.329 ns func (the partition's own paths); hold met in both modes | `make check-flat-timing`, runs 24/28 |
| Gray pointer spread and delay, every bus, both corners | <= 0.6 ns, <= 4.0 ns | 0.277 ns, 1.019 ns (the drop count, behind its hold buffers) | `make check-gray-skew`, top run 24 (`runs/gray_skew.txt`) |
| Four-lane run, 12 lane words of skew | no lost or misaligned hit | 0 lost, 0 misaligned; deskew peak 12 of 12 | `make four-lane-run`, RTL and runs 24/28 netlists (`runs/four_lane.rst`) |
| Utilization, synthesized cells | partition 62%, top logic 60% | 61.6%, 51.6% | `make check-utilization`, runs 28 and 24 |
| Coverage (lines / branches) | >= 90% | partition 99.7% / 99.0%, top 99.7% / 99.2% | sign-off of both levels |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 19 of 20 with both benches (25 of 30 by the top's bench alone, which binds at a release); top 26 of 30 and 17 of 20 | sign-off of both levels |

Closed since release 1.0: the partition's worst class, the strap register's paths (two cycles in functional
operation, with an assertion that the register never changes after the first reset); the partition's clock slew
(leaves of at most 100 um); hold into the SRAMs (ECO margin 0.1 ns); the partition's hold in shift at the lane's
drop-count synchronizer (the ECO's last pass repairs hold on the shift constraints, which its session now reads
with the tree built); the partition's mutant bar with both benches (a test of a fill that starts while a port
holds a closed-epoch lookup); the block's core_clk skew (the clock trunk takes the top's own tree 0.3 ns longer
than its trial tree gives: 0.733 ns, from 0.944); the fanout limit on the top's clock nets (the ECO splits any net
over it); the top's hold in both modes; the top's Metal5 spacing beside the SRAM stripes (M5.e), now that the
abstract's wide Metal5 obstructions are grown by 0.03 um; the unconstrained reset and strap endpoints in the own
constraint check (bounded endpoints are counted apart). The flow's estimates and extractions had read the
resistance of Via2 to TopVia2 ten times too low, from a fault in the procedure that reads the technology LEF; with
it mended they agree with sign-off's parasitics, and the partition's ECO at high effort took its setup from -1.057
to -0.329 ns, which sign-off reads as -0.263 ns.

Open: the partition's setup in the lookup ports, which the top sees as the partitions' minimum period and flat
timing shows across the hierarchy (useful skew at 118 registers, tried on the routed database, left routing that
did not converge; put in at the tree, in partition run 29, a trial not yet taken, sign-off read -0.112 ns over 3
endpoints, `runs/partition_route.rst`); the top's levels check, which needs a partition PASS;
the partition's mutant bar by the top's bench alone; the SRAM-clock step at the top, which takes the stores'
clocks from nets without regard to the fanout limit (the ECO's split mends it, but after its repair, which cost
top run 24 0.12 ns of setup and a trial top on partition run 29 0.35 ns, `runs/top_route.rst`). The first two stand in
`signoff/pending` with their figures; the mutant bar binds at a release only (`tb/README.rst`); the causes are in
`runs/`.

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
It ends with a line `ci: N passed, N failed`.

To stay inside its time, the CI leaves out the antenna repair after detailed routing and runs no round of the
timing ECO (its passes still extract, fill and check), so its layouts are not the layouts of record. Detailed
routing keeps the flow's bound of an hour. The partition's routing runs on about 1.5 cores whatever the thread
count and took 22 to 50 minutes in partition runs 20 to 28. Two CI trials in which the partition's estimates
counted every via before routing stopped routing at 75 violations, and their partition flow step failed; the
partition's estimates before routing count Cont and Via1 only since, as in runs 20 to 28
(`runs/partition_route.rst`). A trial of `.ci/run` on a clean clone of the commit "ECO splits clock nets over the
fanout limit; the route check reads the ECO's last pass" (empty HOME, beside other runs) passed all 17 steps in 69
minutes, and one of the commit "Records: partition run 29, planned useful skew at the tree ..." (with the planned
skew step off) in 71 minutes; the partition's routing reached 0 violations in both. The route check reads slack with wires estimated from the
routed database's placement, not extracted; the extracted figures come from the sign-off runs.

`make -j3 signoff SIGNOFF_ARGS=--record` rebuilds both levels from the checkout, runs the sign-off command at each
level and the project's own checks, and `make signoff-release` then applies the release bars. Other targets:
`make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition route-top
final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off views of both
levels in `build/handoff/` (listed in `doc/integration.rst`), `make pictures` for the layout pictures,
`make four-lane-run`, `make formal` (the deskew change's equivalence proof), `make cases` to regenerate the
testbench inputs, and `make model` for the protocol model checks (Murphi, outside CI). Build results go to
`build/`.
