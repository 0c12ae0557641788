CI runs
=======

The CI builds its own layouts with fewer ECO steps than the release flow (README, section Building and testing),
so its route check bounds the misses that it may leave. These are the CI runs and trials that decided something.
All ran ``.ci/run`` on a clean clone with an empty HOME. Figures of the route check are read with wires estimated
from the routed database's placement, not extracted.

Partition routing time
----------------------

The partition's detailed routing runs on about 1.5 cores whatever the thread count. It took 16.6 to 50 minutes in
partition runs 20 to 46, 35 to 38 minutes in runs 47 and 48 and 24.6 minutes in run 50, whose SRAM keep-outs are
narrower. Runs 37 and 39 did not converge and were stopped. Two CI trials in which the partition's estimates
counted every via before routing stopped routing at 75 violations, and their partition flow step failed. Since
then the partition's estimates before routing count Cont and Via1 only, as in runs 20 to 28
(``runs/partition_route.rst``).

Strong-drive rounds in the partition's ECO
------------------------------------------

A CI trial whose partition layout ran no strong-drive round read setup at -1.644 ns in the route check, at one
``a22oi_1`` driving an SRAM address at 3.5 ns of slew. The CI trial of commit d052937, with the rounds in both
passes, read -0.162 ns. The CI's partition layout has run them in its ECO passes since.

Trials of commits c493535 and f9f733a
-------------------------------------

The trial of commit c493535 passed 18 of 19 steps in about 112 minutes. The partition's flow took 93 minutes and the
top's 17.5, beside layouts and sign-off runs on the same machine. It failed the top's route check at hold -0.139 ns
(bound -0.1 ns) into engine 3's upper store's write data from its own read register, whose clock the fanout split
had moved behind a buffer (``runs/top_route.rst``). After commit f9f733a, which hands an SRAM clock net's SRAM pins
to a copy of its driver, the top lane's steps ran again in that clone's build on its partition layout with the CI's
settings. All passed: hold -0.094 ns, setup -0.478 ns, 0 violations and 0 overflow. The function lane and the
partition's steps were not run again, since those commits change no file that they read.

Trial of commit 83e0051
-----------------------

On a 2.0 GHz machine of 15 cores the trial passed all 20 steps but took 201 minutes, over the CI's 180, and ended
with a failing status, since the script still asked for 19 steps (mended in commit ed7f3ac).

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - partition flow
     - 177
   * - detailed routing
     - 45
   * - first ECO pass
     - 11
   * - second ECO pass (first strong-drive round's edit step at its 30-minute bound with 6 violations, two
       clean-ups of 39 and 28 minutes, second round 18)
     - 115

Route check: partition setup -0.239 ns, top setup -0.843 ns, top hold +0.080 ns, 0 violations at both levels.

Runs of commits 7229fdb and 4c5e32f
-----------------------------------

Commit c15db8b took the second ECO pass's strong-drive rounds out of the CI. The CI's run of commit 7229fdb
(89 minutes, partition flow 59) then failed the top's route check: global routing ended congested, which the check
counts as 3,246 gcell edges (bound 300), and hold read -0.106 ns (bound -0.1 ns) into engine 3's upper store's write
data. A run on a clean clone of 7229fdb on this machine repeated every figure in 84 minutes. The trial of 83e0051
and two runs of 7229fdb routed the partition to the same database, and the top laid out on the 83e0051 trial's
views reached that trial's database at every stage through global routing. So the CI's layouts repeat from run to
run on one machine, and the top's route check follows from the partition's views. The 7229fdb views have
lookup-result clock-to-output up to 0.17 ns apart from the 83e0051 trial's (``runs/top_route.rst``, section The CI's
top layouts of commits 7229fdb to 50ebb11).

Commit 4c5e32f gives the second pass its rounds again and leaves out the clean-ups instead
(``ECO_CLEAN_PASSES=0``). Its run passed all 20 steps in 140 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - flow time
     - 116 minutes
     - 22 minutes
   * - router violations (bound 60)
     - 11
     - 0
   * - overflow
     - 72
     - 0 as then read, 4,426 as commit 708db4a reads it
   * - setup, estimated wires
     - -0.259 ns
     - 
   * - hold, estimated wires
     - 
     - +0.026 ns

Its top's overflow figure of 0 came from an earlier update's summary. The global routing step's updates after the
timing repair had every crowded gcell edge within its free tracks, and its last update, after a power recovery that
changes nothing, ended congested without a count. Its second pass's routing, bound by time, went as in the 83e0051
trial up to the 38th of its passes and then differently. A second run of 4c5e32f, beside other runs, wrote the same
partition views byte for byte.

Commits 50ebb11 and 708db4a
---------------------------

Commit 50ebb11 ends the top's global routing step with a full route of the repaired netlist
(``flow/padma_hdb/global_route.tcl``), and commit 708db4a has the route check read the last global route only. The
CI's top steps at 708db4a, run with the CI's settings on copies of the 4c5e32f run's and the 83e0051 trial's
partition layouts, passed every step: overflow 0, 0 violations, hold +0.019 and +0.071 ns, setup -0.401 and
-0.914 ns, top flow 16 and 15 minutes. The CI's run of commit cf3ddfd passed all 20 steps in 7,196 s (120 minutes).

Run of commit 0450862, and the CI's ECO since commit e804b33
-------------------------------------------------------------

The CI's run of commit 0450862 failed 7 of 20 steps after 9,131 s. Its partition flow took 9,017 s (150 minutes)
and stopped in the finishing stage: the stock report's extraction refused the routed partition, whose nets
touched metal of another net at 11 places (11 shorts), so no views were written and every top step failed.

On this machine, the partition's ECO with the CI's settings of that commit ran again on a copy of the routed
partition of the clean clone of commit ec3a99d (the same flow and settings up to fill). Its first pass took 70
minutes: the first strong-drive round's 23 buffers routed to 0 violations, the second round's 11 left 14, and the
SRAM input's strong driver 15, which the CI's settings took no clean-up of. Its second pass took 43 minutes; its
rounds' routing left 4 and then 0 violations, and the late-clock pass 0. The ECO took 114 minutes in all and ended
with 0 violations and setup at -0.323 ns in its own extraction, so this run did not repeat the CI run's shorts: the
strong-drive rounds' routing steps run up to their half-hour bound, and routing that a time bound stops goes
differently from run to run (the CI run of commit 4c5e32f, whose second pass took 52 minutes, went as an earlier
trial up to its 38th pass and then differently).

Two commits followed:

- Commit 1ec8fcc: the finishing report extracts again over the layout's faults, with a warning, where its
  extraction stops, and the route check counts a rule check of the routed database itself, where it read the
  log of the shift pass, whose routing comes before the late-clock pass's. On a copy of partition run 51's routed
  DEF with one Metal2 segment added to another net, the rule check counted 1 short, and the report's extraction
  warned and went on. On partition run 51 and top run 52 the route check reads 0 violations.
- Commit e804b33: the CI's partition ECO runs no strong-drive round (``PARTITION_DRIVE=``). The strong drivers of
  SRAM inputs whose slew is over 0.45 ns, added after the trial that read -1.644 ns without strong-drive rounds,
  still run, as do the late clocks. The top's ECO runs as in the release flow, and both levels take the
  clean-ups of leftover violations again.

The ECO of commit e804b33's CI settings on the same routed partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top, no ECO round (the old settings)
     - Top, the release flow's ECO
   * - ECO time
     - 3 to 5 minutes (two runs)
     - 
     - about 4 minutes
   * - router violations
     - 0
     - 0
     - 0
   * - overflow
     - 72
     - 0
     - 0
   * - setup, estimated wires
     - -0.674 ns
     - -0.927 ns
     - -0.934 ns
   * - hold, estimated wires
     - +0.074 ns
     - -0.236 ns (bound -0.1 ns), into engine 0's upper store's write data
     - -0.003 ns

A trial of commit e804b33 on a clean clone with an empty HOME (``.ci/run``) passed all 20 steps in 5,147 s (86
minutes) on this 2.0 GHz machine of 15 cores, with nothing else running. The partition flow took 58 minutes (detailed routing 49, the ECO 4) and the top flow 25 (detailed
routing 14, the ECO 4). Its route checks repeat the figures in the table above: the partition reads 0 violations,
72 overflow and setup -0.674 ns; the top 0 violations, 0 overflow, setup -0.934 ns and hold -0.003 ns at the slow
corner (+0.019 ns fast). The top's ECO read setup -0.201 ns and hold +0.055 ns in its own extraction.
