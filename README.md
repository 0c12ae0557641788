# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

![Routed partition](doc/images/hdb_partition_route.png)

The whole block, routed (top run 19, 5894.88 x 1140 um), with the seed link column at the west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

The design is not signed off. The RTL is frozen (`doc/specification.rst`, section RTL freeze); one change since,
the top's wiring of `scan_in` to the partitions' chains, is listed there with its reason. The outline is frozen at
5894.88 x 1140 um. Both levels are routed with no router violation and have GDS. The partition's layout is
partition run 18, the top's is top run 19, which places run 18's views. Every miss stands in `signoff/pending` with
its figure.

Partition runs are numbered 5 to 18 and top runs 12 to 19 in `runs/runs.csv`; each figure below names its run.
"Partition sign-off" is `signoff run signoff/hdb_partition.toml --record` on partition run 18 (SIGNOFF OPEN: 25
checks pass, slack, electrical and mutants open), "top sign-off" the same command on top run 19 (SIGNOFF FAIL: 20
checks pass; netlist comparisons, routing and LVS failed only on pending rows that they no longer needed, removed
since; antenna, DRC, slack, clocks, electrical and levels open). Their summaries are in `runs/signoff/` and their
figures in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 404 | bench `workload`, partition and top sign-off |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency`, partition and top sign-off |
| Outline area | < 7 mm2 | 6.72 mm2 (5894.88 x 1140 um) | top runs 14 to 19 |
| Partition standard cells, synthesized | about 0.33 mm2 budget | 18,092 cells, 61.3% of the free area | `make check-utilization`, partition run 18 |
| Partition setup, slow corner | >= 0 | -0.908 ns func (234 endpoints), -0.101 ns shift | partition sign-off, run 18 |
| Partition hold | >= 0 | +0.018 ns worst, both modes | partition sign-off, run 18 |
| Partition DRC, LVS, antennas, IR drop, gate-level simulation, equivalence | clean | pass | partition sign-off, run 18 |
| Router violations | 0 | partition 0 (run 18), top 0 (run 19; run 16: 666) | route check |
| Top setup, hold, recovery (extracted) | >= 0 | setup +0.120 ns, hold +0.013 ns, both modes, every corner | top sign-off, run 19 |
| Partitions' core_clk minimum period at the top | >= 0 | -0.858 ns (the partition's own setup) | top sign-off, run 19 |
| Top LVS, routing, IR drop, gate-level simulation, equivalence | clean | pass | top sign-off, run 19 |
| Top DRC (the kit's decks) | clean | 30 M5.e violations within the inner partitions' outlines | top sign-off, run 19 |
| Top antennas | none over 200 | 7 nets into partition pins | top sign-off, run 19 |
| Partition core_clk skew and insertion | <= 0.5 ns, about 2.2 ns | 0.369 ns, 2.059 ns | `make check-clock-tree`, run 18, extracted |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.476 ns, 0.949 ns (fails) | `make check-clock-tree`, top run 19, extracted |
| Gray pointer spread and delay | <= 0.6 ns, <= 4.0 ns | 0.064 ns, 0.518 ns | `make check-gray-skew`, top run 19, extracted |
| Top logic utilization, synthesized cells | 60% | 51.7% | `make check-utilization`, top run 19 |
| Coverage (lines / branches) | >= 90% | partition 99.5% / 98.7%, top 99.5% / 98.6% | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20; partition 25 of 30 and 18 of 20 (14 of 20 by the top's bench alone) | `mutants` |

Partition run 14, whose whole sign-off failed on setup (-0.511 ns), hold in shift, electrical limits and the
register comparison, had the better setup; the current flow's partition trades 0.4 ns of setup for met hold in both
modes, the electrical limits and a 3-minute detailed routing (`runs/partition_route.rst`).

Open: the partition's setup, which the top sees as the partitions' minimum period; the output buffer that the flow
holds at a partition port and so does not resize; seven antenna nets into partition input pins, where the router
finds no room for a diode; 30 Metal5 spacing violations (M5.e) that the kit's decks find where the top's wires cross
the partitions; the load on each partition's `ts_filled` pin; the clock slew at two engine registers at
the typical corner; the block's core_clk skew (0.949 ns against 0.8, own check); the partition's mutant bar. The
layout lane of the CI is bounded in time (below), so its layouts are not the release layouts.

## Documents

- `doc/specification.rst`: the function, pipeline, budgets and clocking.
- `doc/interface.rst`: ports, word layouts, registers and the outcome where requests meet.
- `doc/design_review.rst`: the faults found in the plan and the test that covers each.
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/integration.rst`.
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and their generated inputs.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `checks/README.rst`: the project's own checks beside the sign-off command.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout's
Python module in `$PYTHON_EXE`, Python 3 with pytest, the tools described in `tools/README.rst`, and the `signoff`
command, which is the project's sign-off.

The test command, run by `.ci/run`, is

    make ci

It runs two lanes side by side. The function lane runs the model's unit tests and the function checks of `signoff`
(design, bench, coverage and mutants) at both levels. The layout lane takes the partition to GDS and views and the
top level through detailed routing and its ECO stage, then checks the floorplan, the constraints, the routing (DRC,
overflow, unrouted nets, slack) and the equivalence of the routed netlist to the RTL at each level, and runs
`signoff run --early` on each placed level. It ends with a line `ci: N passed, N failed`.

To stay well inside its time, the CI bounds each level's detailed routing to 30 minutes (the release run, plain
`make`, to an hour), leaves out the antenna repair after detailed routing and runs no round of the timing ECO, so
its layouts are not the release layouts. A trial of `.ci/run` on a clean clone, with an empty HOME, passed all 16
steps in 31 minutes (commit "Pending list brought to partition run 18 and top run 19"); its partition routed in 5
minutes and its top in 10, with no violation. The route check reads slack with wires
estimated from the routed database's placement, not extracted; the extracted figures come from the sign-off runs
and stand in `signoff/pending`.

Other targets: `make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition
route-top final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off files of
both levels in `build/handoff/`, `make pictures` for the layout pictures, `make signoff` for a whole sign-off of
both levels with the project's own checks (`checks/README.rst`), `make cases` to regenerate the testbench inputs,
and `make model` for the protocol model checks (Murphi, outside CI). Build results go to `build/`.
