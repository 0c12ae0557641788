# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

![Placed partition](doc/images/hdb_partition_place.png)

## Status

The design is not signed off. The RTL is at full size and passes the testbench at both levels; both levels are
synthesized, placed and have clock trees. Routing, the whole sign-off run and the hand-off views are still to come,
and the outline is over its area cap (see below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 428 | bench `workload` |
| Lookup latency, uncontended | <= 10 core cycles | 10 | bench `latency` |
| Outline area | < 7 mm2 | 9.80 mm2 (8594.56 x 1140 um) | flow run 4, `runs/clock_trees.rst` |
| Partition setup, slow corner, after clock tree | >= 0 | 0.000 ns | flow run 4 |
| Partition hold, slow corner, after clock tree | >= 0 | +0.186 ns | flow run 4 |
| Top setup, slow corner, after clock tree | >= 0 | -1.129 ns (seed link) | flow run 4 |
| Top hold, slow corner, after clock tree | >= 0 | +0.163 ns | flow run 4 |
| Coverage (lines and branches) | >= 90% | passed | CI, `coverage` at the top |
| Mutants caught | 85% of 30, 70% of 20 | 22 of 30, 15 of 20 | CI, `mutants` at the top |
| Setup and hold in every mode and corner, extracted | >= 0 | not run yet | |
| core_clk insertion and skew, rx_clk insertion and skew | 5.1 / 0.5 / 0.8 ns, 2.7 / 0.5 ns | not measured yet | |
| Gray pointer spread and delay | 0.6 ns, 4.0 ns | not measured yet | |
| Static IR drop | 1.5% per level | not run yet | |
| DRC and LVS | clean | not run yet | |

The open items with their figures stand in `signoff/pending`. The runs are recorded in `runs/`.

## Documents

- `doc/specification.rst`: the function, pipeline, budgets and clocking.
- `doc/interface.rst`: ports, word layouts, registers and the outcome where requests meet.
- `doc/design_review.rst`: the faults found in the plan and the test that covers each.
- `doc/floorplan.rst`, `doc/constraints.rst`, `doc/integration.rst`.
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and their generated inputs.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with
pytest, the tools described in `tools/README.rst`, and the `signoff` command, which is the project's sign-off.

The test command, run by `.ci/run`, is

    make ci

It runs the model's unit tests, the function checks of `signoff` (design, bench, coverage and mutants) at both levels,
the flow at full size as far as it goes at each level, and `signoff run --early` on each placed level. It ends with a
line `ci: N passed, N failed`.

Other targets: `make synth-partition synth-top place-partition place-top cts-partition cts-top abstract-partition`
for the flow stages, `make cases` to regenerate the testbench inputs, and `make model` for the protocol model checks
(Murphi, outside CI). Build results go to `build/`.
