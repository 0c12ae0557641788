# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

![Routed partition](doc/images/hdb_partition_route.png)

The whole block, routed (top run 16, 5894.88 x 1140 um), with the seed link column at the west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

The design is not signed off. The RTL is frozen (`doc/specification.rst`, section RTL freeze), with the outline
frozen at 5894.88 x 1140 um. Both levels are routed, with GDS and views. The partition has had a whole sign-off
run on its current layout (partition run 14), which misses setup, some electrical limits and the mutant bar. The
top level now routes its crossings of the inner partitions (review finding B4). Every miss stands in
`signoff/pending` with its figure.

Partition runs are numbered 5 to 14 and top runs 12 to 16 in `runs/runs.csv`; each figure below names its run.
"Whole sign-off" is `signoff run signoff/hdb_partition.toml --record` on partition run 14; its summary is in
`runs/signoff/hdb_partition_run14.txt` and its figures in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 404 | bench `workload`, whole sign-off |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency`, whole sign-off |
| Outline area | < 7 mm2 | 6.72 mm2 (5894.88 x 1140 um) | top runs 14 to 16 |
| Partition standard cells, synthesized | about 0.33 mm2 budget | 0.321 mm2, 18,097 cells | partition run 14 |
| Partition setup, slow corner, func | >= 0 | -0.511 ns (116 endpoints, lookup ports) | whole sign-off |
| Partition hold | >= 0 | -0.037 ns (shift, fast corner, lane inputs); func +0.063 ns | whole sign-off |
| Partition DRC, LVS, antennas, IR drop, gate-level simulation | clean | pass | whole sign-off |
| Partition router violations | 0 | 0 | partition run 14 |
| Top router violations | 0 | 666 after the ECO, 57 before it (run 16); run 13: 1,274 | top runs 13 and 16 |
| Top setup after the ECO (ECO's extraction) | >= 0 | -0.009 ns | top run 16 |
| Top setup, hold (extracted) | >= 0 | -0.541 ns, -0.185 ns (shift) | whole top sign-off on top run 16 |
| Partition core_clk skew and insertion | <= 0.5 ns, about 2.2 ns | 0.423 ns, 2.418 ns (slow, extracted) | `make check-clock-tree`, partition run 14 |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.917 ns, 1.070 ns (fails) | `make check-clock-tree`, top run 16, extracted |
| Gray pointer spread and delay | <= 0.6 ns, <= 4.0 ns | 0.046 ns, 0.459 ns | `make check-gray-skew`, top run 16, extracted |
| Utilization, synthesized cells | 62% partition, 60% top logic | 61.3%, 55.1% | `make check-utilization` |
| Coverage (lines / branches) | >= 90% | partition 99.2% / 98.0%, top 99.5% / 98.6% | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 17 of 20; partition 25 of 30 and 14 of 20 | `mutants` |

Top runs 14 and 15 placed the partition views of partition run 13; top run 16 places those of run 14.

Open in the flow itself: the partition's timing ECO does not close its own routing (partition run 14), so the
partition keeps its routed database and takes no ECO round; and the stock final report stops on a top layout with
shorts (RCX-0577), so `make final-top` does not finish on top run 16, whose GDS, final files and views were made by
running the steps after that report by hand (`runs/top_route.rst`).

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
top level through detailed routing and its timing ECO, then checks the floorplan, the constraints, the routing
(DRC, overflow, unrouted nets, slack) and the equivalence of the routed netlist to the RTL at each level, and runs
`signoff run --early` on each placed level. It ends with a line `ci: N passed, N failed`. A trial on a clean clone
took 107 minutes, most of it the partition's detailed routing (80 minutes for the partition lane), against an aim
of 30. The partition's detailed routing took 50 minutes in partition run 14, and the top's ECO now runs up to three
rounds, so the layout lane is expected to take longer than in that trial; no trial of the current commit was run. The route check reads slack with wires estimated from the routed database's placement, not extracted; the
extracted figures come from the sign-off runs and stand in `signoff/pending`.

Other targets: `make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition
route-top final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off files of
both levels in `build/handoff/`, `make pictures` for the layout pictures, `make signoff` for a whole sign-off of
both levels with the project's own checks (`checks/README.rst`), `make cases` to regenerate the testbench inputs,
and `make model` for the protocol model checks (Murphi, outside CI). Build results go to `build/`.
