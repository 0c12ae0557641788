# Padma-HDB

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, in IHP SG13G2. Four lanes
of hit words arrive on their own 120 MHz recovered clocks, cross into the 160 MHz core clock, are aligned by
timeslice and inserted into hash tables held in SRAM. Four track-following engines step each seed through the
detector layers, look up the hits in a window around the extrapolated position and send out one road per seed.

The block is built from four copies of the hardened partition `hdb_partition` (lane receiver, elastic and deskew
buffers, insert, bank arbiters, lookup ports, five SRAMs) around the top level `padma_hdb` (engines with their
candidate stores, seed and road links, timeslice control, APB registers).

The whole block, routed (top run 52 with partition run 51, 5894.88 x 1140 um), with the seed link column at the
west edge:

![Routed top level](doc/images/padma_hdb_route.png)

## Status

**Partition run 51 ends SIGNOFF PASS and top run 52 SIGNOFF PASS.** They are the layouts of record, and `make
handoff` writes their views. The committed flow made both from synthesis in an empty build folder, and each had a
whole `signoff run --record` there (`runs/signoff/hdb_partition_run51.txt`, `runs/signoff/padma_hdb_run52.txt`).
Every one of the project's own checks passes on them (`make signoff-checks`). No release has been cut from them:
release 1.0 (partition run 25, top run 21, `runs/release.rst`) is the last release.

The RTL has changed since release 1.0 and since the layouts of commit e824996 (Padma-HDB specification, section RTL
freeze). The integration notes list the changes (section Since release 1.0). The functional changes had the design
review's readings (`doc/design_review.rst`, sections Arrivals, fill start and engine intake, Deskew number check and
store entry states, Store placeholders, Store seed moves), and the arrival number's and the lookup port's changes,
which keep every output, had their proofs and no reading (sections Arrival number loads, Lookup port select and
window compare). Each change has a test in the benches. The register port's input budget is 3.5 ns, from the top's
measured use of it (`doc/constraints.rst`).

- Partition run 51 (`runs/partition_route.rst`): SIGNOFF PASS, 29 checks passed; setup +0.029 ns, hold +0.059 ns;
  coverage 99.1% of lines and 98.5% of branches; mutants 26 of 30 and 17 of 20 with both benches. Its SRAMs keep
  10 um on the pin edge and 2.2 um elsewhere, and its planned clock cells are bounded on a trial route of the tree
  and again after routing. core_clk skew 0.453 ns, utilization 59.6%.
- Top run 52 (`runs/top_route.rst`, on partition run 51's views): SIGNOFF PASS, 30 checks passed; setup +0.107 ns,
  hold +0.054 ns, the partitions' minimum period met; coverage 99.3% of lines and 98.9% of branches; mutants 26 of 30
  (1 more proved equivalent by the command) and 17 of 20. After the trees stand, a step on a trial global route
  (`flow/padma_hdb/clock_spread.tcl`) gives the clock gate of the block's latest registers its clock through a buffer
  from further up the tree, and brings every register of the block to within 0.5 ns of the latest where the cells
  allow, by delay cells in front of the trunk's branches and at clock gates. The block's core_clk skew reads 0.667 ns.
  Every ECO pass gives an SRAM input over 0.45 ns of slow slew a strong driver, and none was over it. A soft placement
  blockage between each two store pairs keeps the placer out of the rows between two stores' backs, where top runs 45
  and 47 stopped detailed routing at 71 violations. The global routing step ends with a full route of the repaired
  netlist (`flow/padma_hdb/global_route.tcl`). The final ECO (`flow/common/final_eco.tcl`, which gives the buffers
  towards a scan output under 0.3 ns of slack a `buf_8`) found nothing to change.
- The `seed_holds` run's four holds pass (`make bench-seed-holds`, in CI): 260 of 260 at four engines and 132 of 132
  at two.

The partition's planned clock delays (`flow/hdb_partition/useful_skew.txt`) were made from partition run 36's layout
(`make useful-skew-list`, the arrival number's registers left out). `make formal` and `make formal-arrival` prove
earlier deskew changes on the buffer of the commits that made them. The partition's hand-off parasitics and timing
views are extracted as sign-off extracts them (OpenROAD on the final DEF), since the router's extraction read the
partition's nets 4 to 7% heavier (`tools/README.rst`). Figures below name their run. The sign-off summaries are in
`runs/signoff/` and their figures in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 400 steps per engine per 1000 cycles | 408; 442 with the seed link kept busy | bench `workload`, sign-offs of partition run 51 and top run 52 |
| Lookup latency, uncontended | <= 10 core cycles | 10; every engine reads 6, 8 and 10 after slot hits, first and second chain entries | bench `latency`, partition run 51 sign-off |
| Lane words lost at full lane rate within 12 words of skew | none | 0 (fill boundaries with one bank's chain inserts, the first lane's marker 12 words ahead under one-bank lookups) | benches `skew`, `hot_partition`, partition run 51 sign-off |
| Seeds held while no road leaves | 64 x ENGINES + 4 (260, 132 at two engines) | 260 of 260 and 132 of 132 in all four holds | `make bench-seed-holds` |
| Outline area | < 7 mm2 | 6.72 mm2 (5894.88 x 1140 um, frozen) | top run 52 |
| Channel between the partitions of a pair | <= 25 um | 24.96 um | top run 52 |
| Partition setup, slow corner | >= 0 | +0.029 ns in func | partition run 51 sign-off |
| Partition hold | >= 0 | +0.059 ns, both modes | partition run 51 sign-off |
| Partition DRC, LVS, antennas, electrical, IR drop, gate-level simulation, equivalence, clocks | clean | pass | partition run 51 sign-off |
| Top setup, hold and recovery (extracted) | >= 0 | +0.107 ns setup, +0.054 ns hold, both modes, every corner | top run 52 sign-off |
| Partitions' core_clk minimum period at the top | >= 0 | met (partition run 51's views) | top run 52 sign-off |
| Top electrical limits | clean | pass; every SRAM input within its slew limit (the ECO's bound of 0.45 ns at the slow corner) | top run 52 sign-off |
| Top DRC (the kit's decks), LVS, antennas, clocks, IR drop, gate-level simulation, equivalence | clean | pass | top run 52 sign-off |
| Router violations | 0 | 0 at both levels | runs 51 and 52 |
| Block core_clk insertion and skew | <= 5.1 ns, <= 0.8 ns | 3.434 ns; 0.667 ns (0.461 ns at the fast corner) | `make check-clock-tree`, top run 52 with partition run 51 |
| Partition core_clk skew | <= 0.5 ns | 0.453 ns (0.294 ns at the fast corner) | `make check-clock-tree`, partition run 51 |
| Flat timing across the hierarchy | >= 0 | setup +0.054 ns, hold +0.031 ns, both modes at both corners | `make check-flat-timing`, runs 52/51 |
| Gray pointer spread and delay, every bus, both corners | <= 0.6 ns, <= 4.0 ns | 0.158 ns, 0.605 ns, 60 of 60 buses | `make check-gray-skew`, top run 52 (`runs/gray_skew.txt`) |
| Four-lane run, 12 lane words of skew | no lost or misaligned hit | 0 lost, 0 misaligned; deskew peak 12 of 12 | `make four-lane-run`, RTL and runs 52/51 netlists (`runs/four_lane.rst`) |
| Utilization, synthesized cells | partition 62%, top logic 60% | partition 59.6%; top 52.5% (58.7% as the CI's floorplan check counts it) | `make check-utilization`, runs 51 and 52 |
| Coverage (lines / branches) | >= 90% | partition 99.1% / 98.5%, top 99.3% / 98.9% | sign-offs of partition run 51 and top run 52 |
| Mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 17 of 20 with both benches (25 of 30 and 14 of 20 by the top's bench alone, which binds at a release); top 26 of 30 (1 more proved equivalent by the command) and 17 of 20 | sign-offs of partition run 51 and top run 52 |

Open (`signoff/pending`, causes in `runs/`): the partition's mutants over all modules by the top's bench alone (25
of 30), which bind at a release, and the routing rows with their bounds for the CI's layouts, the top's route-stage
hold among them (-0.024 ns on top run 52 with estimated wires, bound -0.1 ns).

Still weak:

- The CI takes 86 of its 180 minutes on this 2.0 GHz machine, 49 of them in the partition's detailed routing (the
  trial of commit e804b33, `runs/ci.rst`).
- The partition's ECO routing steps are bound by time, so the release flow's partition result depends on the
  machine's speed. The CI runs no strong-drive round in the partition, whose routing steps reach that bound, so its
  partition layout does not test them. Its top layout meets or misses its route check's bounds by small changes of
  the partition views (`runs/ci.rst`).
- Around the engine stores the rows are nearly full: the placer's least feasible density is 0.603 against its
  0.66, and on the views of commit 7229fdb's CI run hold at the top's global routing still reads -0.112 ns.
- Where the router gives no overflow count, the route check counts the congestion report's gcell edges over their
  adjusted capacity, an upper bound of the edges short of tracks.
- The number check counts a correct marker when more than one release waits (design review D10), and a free slot
  with a placeholder takes the newest seed while older ones wait (design review P2).
- The `store_walks` phases and the `latency` run's full-store phase are timed constructions with margins of 118 to
  350 cycles, which a change of step timing may need to re-tune.
- The `markers` run's third wrong number reaches the deskew buffer ahead of its release only while partition 2's
  backlog in front of it lies between 30 and 44 words at four engines (it has 36). `make bench-number-check` fails
  if the path is lost (`tb/README.rst`, section Number check watch).
- `road_urgent` does not count a free slot that waits to move a seed (design review, Store seed moves; reasoned, not
  shown).
- The `workload` run's first figure at five engines reads 378 steps per 1000 cycles, below 400, since that case's
  seed supply, shared among five engines, leaves their slots short of work (`make bench-engines BENCH_ENGINES=5
  BENCH_ENGINES_RUNS=workload`).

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
notes list every exception, the function checks of `signoff` (design, bench, coverage and mutants) at both
levels, the bench's `latency`, `markers` and `store_walks` runs at two engines (`make bench-engines`), the
seed holds at four and two engines (`make bench-seed-holds`), and the `markers` run at four and two engines with a
watch that shows a number check waiting in the deskew buffer for its release (`make bench-number-check`). The layout lane takes the partition to GDS and views and the top level through detailed routing and its
ECO stage, then checks the floorplan, the constraints, the routing (DRC, overflow, unrouted nets, slack) and the
equivalence of the routed netlist to the RTL at each level, and runs `signoff run --early` on each placed level.
A routing miss passes only where its row in `signoff/pending` bounds it ("at most 60 violations", "at least
-1.5 ns") and the figure lies within that bound. It ends with a line `ci: N passed, N failed`.

To stay inside its time, the CI leaves out the antenna repair after detailed routing, and the partition's ECO runs
neither its repair rounds nor its strong-drive rounds (`PARTITION_ECO_ROUNDS=0 PARTITION_DRIVE=`). The partition's
passes still give slow SRAM inputs a strong driver, give late clocks, extract, fill and check; the top's ECO runs as
in the release flow. Detailed routing keeps the flow's bound of an hour. Its layouts are not the layouts of record,
and its route check reads slack with wires estimated from the routed placement, not extracted. A trial of commit e804b33 on a clean clone
with an empty HOME passed all 20 steps in 86 minutes on a 2.0 GHz machine of 15 cores; the last CI run on record,
of commit 0450862, failed (`runs/ci.rst`, where earlier runs and trials are recorded).

`make -j3 signoff SIGNOFF_ARGS=--record` rebuilds both levels from the checkout, runs the sign-off command at each
level and the project's own checks, and `make signoff-release` then applies the release bars. Both print each
level's verdict and fail unless it is SIGNOFF PASS (the command itself exits 0 on OPEN and PARTIAL too), and
`make signoff` also fails on any own check that fails. Other targets:
`make synth-partition synth-top place-partition place-top cts-partition cts-top route-partition route-top
final-partition final-top views-partition` for the flow stages, `make handoff` for the hand-off views of both
levels in `build/handoff/` (listed in `doc/integration.rst`), `make pictures` for the layout pictures,
`make four-lane-run`, `make bench-seed-holds` (the seed holds at four and two engines), `make bench-number-check`
(the `markers` run with the number check watch), `make formal` (the equivalence proof of the deskew buffer's registered late flag, on the buffer of the
commit that made it), `make formal-arrival` (the proof of the arrival number's change, likewise), `make
formal-lookup` (the proof of the lookup port's change), `make formal-number-check` (the proof that the number check
only adds mismatch pulses), `make eco-partition` and `make eco-top` (the ECO passes alone on a routed database; `make final-top` runs the
top's final ECO, `flow/common/final_eco.tcl`, before its finishing stage; its move of late clock gates up the tree,
which top run 48 made at commit a359226, runs only with `ECO_GATE_MOVE_SKEW` set in the script's environment, which
the make flow no longer does),
`make cases` to regenerate the
testbench inputs, and `make model` for the protocol model checks (Murphi, outside CI). Build results go to
`build/`.
