# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

![Routed partition](doc/images/hdb_partition_route.png)

The whole block, routed (5813.60 x 1140 um), with the seed link column at the west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

The design is not signed off. Both levels are routed, with GDS, views and a timing ECO. The partition
has had a whole sign-off run, which fails on setup slack (and on two checks named below); the top level
still has router violations where the outer partitions' links cross the inner partitions. Every miss
stands in `signoff/pending` with its figure. The RTL is not frozen yet.

Partition runs are numbered 5 to 13 and top runs 12 and 13 in `runs/runs.csv`; each figure below names
its run. "Whole sign-off" is `signoff run signoff/hdb_partition.toml` on partition run 13.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 404 | bench `workload` (commit b0243f5) |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency` |
| Outline area | < 7 mm2 | 6.63 mm2 (5813.60 x 1140 um) | top run 13 |
| Partition standard cells, synthesized | about 0.33 mm2 budget | 0.321 mm2, 18,097 cells | partition run 13 |
| Partition utilization, synthesized | 62% | 60.1% | partition run 13, `make check-floorplan-partition` |
| Partition setup, slow corner, func | >= 0 | -0.402 ns (122 endpoints, SRAM read data to lookup ports) | whole sign-off |
| Partition hold, slow and fast | >= 0 | +0.017 ns | whole sign-off |
| Partition DRC, LVS, antennas, IR drop | clean, 1.5% | pass | whole sign-off |
| Partition core_clk insertion and skew | about 2.2 ns, <= 0.5 ns | 1.73 to 2.04 ns, 0.31 ns | partition run 13, extracted |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.06 ns, 0.48 ns | top clock trunk, after the tree (estimated wires) |
| Gray pointer spread and delay | <= 0.6 ns, <= 4.0 ns | 0.254 ns, 0.689 ns | `make check-gray-skew` on the clock-tree databases |
| Top router violations | 0 | 1,274 | top run 13 |
| Top setup / hold after the ECO | >= 0 | -0.174 / -0.032 ns (estimated wires) | top run 13 |
| Coverage (lines / branches) | >= 90% | 99.3% / 98.5% | `coverage` at the top |
| Mutants caught | 26 of 30, 14 of 20 | top 23 of 30 and 17 of 20; partition 22 of 30 and 14 of 20 | `mutants` |

The whole sign-off of the partition also fails `rtl` (its routed netlist predates an RTL change that
lets the check read the elastic buffer) and `record` (no recorded run yet). A whole run at the top was
started on top run 13 and had not finished when this was written.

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
of 30. The route check reads slack with wires estimated from the routed database's placement, not extracted; the
extracted figures come from the sign-off runs and stand in `signoff/pending`.

Other targets: `make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition
route-top final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off files of
both levels in `build/handoff/`, `make pictures` for the layout pictures, `make signoff` for a whole sign-off of
both levels with the project's own checks (`checks/README.rst`), `make cases` to regenerate the testbench inputs,
and `make model` for the protocol model checks (Murphi, outside CI). Build results go to `build/`.
