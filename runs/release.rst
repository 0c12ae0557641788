Release 1.0
===========

Release 1.0 was built by one ``make -j3 signoff SIGNOFF_ARGS="--release --record"`` in a clean clone of commit
6fc1e5a with an empty build folder, on 8 threads a stage. The build made partition run 25 and top run 21 from the
RTL to GDS, views and hand-off files, and ran the project's own checks. The sign-off command refused that pair of
options ("CI and releases compare figures with the record; write it in a run of your own"), so its two runs ended
at once with SIGNOFF ERROR, and the build went on without them. They were run again by hand in the same clone on
the same build: first ``signoff run --record`` at each level, which wrote ``runs/signoff.csv``, and then
``signoff run --release`` at each level, which compared its figures with that record. ``make signoff`` and
``make signoff-release`` now run them so (``Makefile``, section SIGN-OFF). The utilization check failed in the
build because ``make signoff`` did not build the placed DEF files that it reads. Built afterwards in the same
clone, it passed, and ``make signoff`` now builds them.

The clone had no locked limits beside it, so the sign-off's ``lock`` check was not applicable in these runs; the
limits that the runs applied are the committed copies in ``signoff/``.

Summary lines
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition flow, run 25
     - GDS, views and hand-off files; router violations 0; setup -0.756 ns after the ECO (its extraction)
   * - top flow, run 21
     - GDS, views and hand-off files; router violations 0; setup +0.129 ns after the ECO (its extraction)
   * - ``signoff run signoff/hdb_partition.toml --record``
     - SIGNOFF FAIL, 24 passed; failed clocks and electrical (a pending row that no longer applied); open mutants
       and slack (``runs/signoff/hdb_partition_run25.txt``)
   * - ``signoff run signoff/hdb_partition.toml --release``
     - SIGNOFF FAIL, 25 passed (record among them); failed mutants, slack, clocks and electrical (the same row)
       (``runs/signoff/hdb_partition_run25_release.txt``)
   * - ``signoff run signoff/padma_hdb.toml --record``
     - SIGNOFF FAIL, 24 passed; failed antenna (a pending row that no longer applied); open DRC (19 M5.e), slack,
       electrical and levels (``runs/signoff/padma_hdb_run21.txt``)
   * - ``signoff run signoff/padma_hdb.toml --release``
     - SIGNOFF FAIL, 24 passed; failed antenna (the same stale row), DRC (19 M5.e), slack, electrical, levels (the
       partition's release run says FAIL) and record: its block power, 173.64 mW, counts each partition with its own
       release run's power, where the ``--record`` run had found no judged partition run and read 33.16 mW
       (``runs/signoff/padma_hdb_run21_release.txt``)
   * - ``make check-flat-timing``
     - FAIL: setup -0.754 ns at the slow corner in func over 557 endpoints (the partitions' own paths); hold and
       the shift mode met
   * - ``make check-clock-tree``
     - FAIL: block core_clk skew 0.977 ns (at most 0.8), insertion 3.542 ns; partition skew 0.365 ns
   * - ``make check-gray-skew``
     - PASS, 60 items (``runs/gray_skew.txt``)
   * - ``make check-clock-slew``
     - PASS
   * - ``make check-utilization``
     - FAIL in the build (placed DEF files missing); PASS when run again after building them: partition 61.6%,
       top logic 51.6% of the free area with synthesized cells
   * - ``make check-topmetal2``, ``check-reset-outputs``, ``check-scan``, ``check-exceptions-listed``
     - PASS
   * - ``make four-lane-run``
     - PASS, 104 items on the RTL and the release netlists (``runs/four_lane.rst``)

What the release bars find open is listed in ``signoff/pending`` with its figure, and in the records of partition
run 25 (``runs/partition_route.rst``) and top run 21 (``runs/top_route.rst``).

CI trial
--------

A trial of ``.ci/run`` on a clean clone of commit 4275066 (the release's flow, with the CI's bound on detailed
routing raised to the release flow's hour), with an empty HOME, ran at low priority beside the top's sign-off runs.
All 17 steps passed in 61 minutes: the function lane (model tests, the exceptions check, design, bench, coverage
and mutants at both levels, with the partition's mutants on its pending row) and the layout lane (both levels
through detailed routing, 0 router violations at each, floorplan, constraints, early sign-off, route and
equivalence checks, and the checks' bad inputs). The partition's detailed routing took 32 minutes. The script
then failed, because it still required 16 passed steps; it requires 17 since, which that trial's results meet.
An earlier trial of the same flow with the 30-minute bound stopped the partition's detailed routing with 137
violations, after which the stock flow stopped on unrouted nets.
