# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

The whole block, routed (release 1.0, top run 21 with partition run 25, 5894.88 x 1140 um), with the seed link
column at the west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

**The design is not signed off.** Release 1.0 is the release run below: neither level reaches SIGNOFF PASS, and
what stays open is listed under each level and in `signoff/pending`.

The release run was one `make -j3 signoff` from a clean clone with an empty build folder (commit 6fc1e5a, on 8
threads), which built both levels from RTL to GDS and views and ran the project's own checks. Its sign-off runs
had asked for `--release` and `--record` together, which the sign-off command refuses, so they were run again by
hand in the same clone on the same build: `signoff run --record` at each level, then `signoff run --release`
(`runs/release.rst`). Partition run 25 and top run 21 in `runs/runs.csv` are its layouts. Both `--record` runs
ended SIGNOFF FAIL (24 checks passed at each level), and both `--release` runs ended SIGNOFF FAIL: the partition on
its mutants, slack, clocks and a stale pending row, the top on DRC, slack, electrical limits, levels, a stale
pending row and the record, whose block power (173.6 mW with the partitions' own runs) differs from the
`--record` run's (33.2 mW, without them). Figures below
come from that run unless a row says otherwise; the sign-off summaries are in `runs/signoff/` and their figures in
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 404 | bench `workload`, sign-off of both levels |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency`, sign-off of both levels |
| Outline area | < 7 mm2 | 6.72 mm2 (5894.88 x 1140 um, frozen) | top run 21 |
| Channel between the partitions of a pair | <= 25 um | 24.96 um | top run 21 |
| Partition setup, slow corner | >= 0 | -0.882 ns func (208 endpoints); shift met | partition run 25 sign-off |
| Partition hold | >= 0 | -0.013 ns (4 endpoints into one SRAM), both modes | partition run 25 sign-off |
| Partition clock slew, typical | <= 150 ps | 182.4 ps at 3 deskew registers | partition run 25 sign-off |
| Partition DRC, LVS, antennas, electrical, IR drop, gate-level simulation, equivalence | clean | pass | partition run 25 sign-off |
| Top setup and recovery (extracted) | >= 0 | met, both modes, every corner | top run 21 sign-off |
| Top hold | >= 0 | -0.015 ns func, -0.034 ns shift (fast corner, 4 endpoints) | top run 21 sign-off |
| Partitions' core_clk minimum period at the top | >= 0 | -0.755 ns (the partition's own setup) | top run 21 sign-off |
| Top antennas, clocks, LVS, routing, IR drop, gate-level simulation, equivalence | clean | pass (clock slew 88.5 ps, IR drop 0.25%) | top run 21 sign-off |
| Top DRC (the kit's decks) | clean | 19 M5.e violations beside SRAM supply stripes in the Metal5 bands of `u_part1` and `u_part2` | top run 21 sign-off |
| Top electrical limits | within limits | fanout 9 (at most 8) at one clock trunk buffer | top run 21 sign-off |
| Router violations | 0 | 0 at both levels | route check, runs 25 and 21 |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.542 ns, 0.977 ns (fails) | `make check-clock-tree`, top run 21 |
| Partition core_clk skew | <= 0.5 ns | 0.365 ns | `make check-clock-tree`, partition run 25 |
| Gray pointer spread and delay, every bus, both corners | <= 0.6 ns, <= 4.0 ns | 0.052 ns, 0.463 ns | `make check-gray-skew`, top run 21 (`runs/gray_skew.txt`) |
| Four-lane run, 12 lane words of skew | no lost or misaligned hit | 0 lost, 0 misaligned; deskew peak 12 of 12 | `make four-lane-run`, RTL and runs 21/25 netlists (`runs/four_lane.rst`) |
| Utilization, synthesized cells | partition 62%, top logic 60% | 61.6%, 51.6% | `make check-utilization`, runs 25 and 21 |
| Coverage (lines / branches) | >= 90% | partition 99.7% / 99.0%, top 99.7% / 99.2% | sign-off of both levels |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20; partition 25 of 30 (fails), 15 of 20 by the top's bench | sign-off of both levels |

Closed since the layouts of runs 18 and 19: the top's antenna nets into partition pins (a diode beside each
partition input, declared in the abstract), the load on the partitions' `ts_filled` pins and the partition's held
output buffer (port buffers beside their pins, outputs on buf_4), the top's clock slew (60 ps at worst in top run
20), the partition's shift setup (its strap registered at the pin), and the channel width between paired
partitions.

Open: the partition's setup (worst from the strap's register, then the lookup ports), which the top sees as the
partitions' minimum period; hold at a few SRAM data inputs at both levels; the partition's clock slew at three
deskew registers; the block's core_clk skew, where delayed SRAM read registers at the top are again the latest;
one clock trunk buffer with fanout 9; the partition's mutant bar; the unconstrained partition reset pins in the
top's own constraint check. Each is in `signoff/pending` with its figure and, in `runs/`, its cause.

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
timing ECO, so its layouts are not the release layouts. Detailed routing keeps the release flow's bound of an
hour, since the partition's took 22 to 40 minutes in partition runs 20 to 25. A trial of `.ci/run` on a clean
clone of commit "CI: detailed routing keeps the release flow's bound of an hour ..." (4275066), with an empty HOME and run at
low priority beside the release's sign-off runs, passed all 17 steps in 61 minutes (the partition's detailed
routing took 32 minutes), but ended with a failure because the script still expected 16 steps; it expects 17
since, which the trial's step results meet (`runs/release.rst`). The
route check reads slack with wires estimated from the routed database's placement, not extracted; the extracted
figures come from the sign-off runs.

`make -j3 signoff SIGNOFF_ARGS=--record` rebuilds both levels from the checkout, runs the sign-off command at each
level and the project's own checks, and `make signoff-release` then applies the release bars. Other targets:
`make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition route-top
final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off views of both
levels in `build/handoff/` (listed in `doc/integration.rst`), `make pictures` for the layout pictures,
`make four-lane-run`, `make formal` (the deskew change's equivalence proof), `make cases` to regenerate the
testbench inputs, and `make model` for the protocol model checks (Murphi, outside CI). Build results go to
`build/`.
