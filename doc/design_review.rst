Design review
=============

The plan was read by reviewers who had only the requirements and the plan, each working concrete cases through it.
A second reading added six cases (S1 to S6) against the plan and its requirements. Each finding below was fixed in
the specification before the RTL was written, and each names the testbench run (``+test=NAME`` of
``tb/padma_hdb_tb.sv``), model or layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A late seed of timeslice 4 issues lookups after release 6, while inserts of 6 rewrite its half; the bucket
       epoch check rejects them and the road silently loses hits.
     - serious
     - Release N+1 closes epoch N-1. Lookups of a closed epoch get a retired result, the road leaves incomplete,
       late seeds are dropped, both are counted.
     - ``late_seeds``
   * - R2
     - A bucket written in timeslice 2 and untouched for eight fills of its half aliases with timeslice 18 (same
       4-bit epoch); a stale chain head can form a loop.
     - serious
     - Scrub of 32 rows per bank at the start of every fill, so each bucket is rewritten within four fills of its
       half (alias bound eight).
     - ``epochs``; message-level Murphi model with epoch wrap
   * - R3
     - Four engines working one partition take 0.8 lookups per bank, a five-way round robin leaves the insert 0.2
       of a bank against the 0.375 it needs, and lane words are lost within about 80 cycles.
     - serious
     - Two-level arbiter: the insert side wins a contested cycle unless it had the previous one, and while the
       partition's lane backlog is high or a boundary waits, 16 of every 17, since the lookups win the cycle after
       16 lost in a row.
     - ``hot_partition``, ``workload``
   * - R4
     - A hit in the first chain entry reached the engine at cycle 9 and later with spare wire registers.
     - moderate
     - The bucket output register requests the pool directly, two cycles a chain step, no wire register; the limit
       of 10 cycles holds for slot hits and the first two chain entries.
     - ``latency``
   * - R5
     - One read and one write per step plus a seed write give 0.43 steps per cycle for three-layer seeds.
     - moderate
     - The store no longer sits in the step loop: a seed is written once and read into one of six slots, which
       keeps the walk state in flops until the road leaves; the store is used twice per seed.
     - ``workload`` (``steps_per_kcycle`` against 400)
   * - L1
     - A lane reset at its marker N+1 leaves the other partitions waiting; their buffers overflow and a control
       that waits for four equal numbers never releases.
     - serious
     - Release when all four arrived or 24 cycles after the first; a partition that missed the release drops until
       its next marker; the elastic buffer drops and counts when full, never overwrites. A partition reports its
       marker as it enters the deskew buffer, or without a number while its own backlog holds the marker in the
       elastic buffer, and keeps the release for that marker, so only a lane that brings its marker late misses it.
     - ``markers``; ``hot_partition`` (a marker held in the elastic buffer past the timeout)
   * - L2
     - With half and epoch taken from the lane's number, a skipped number puts two live timeslices into one half.
     - serious
     - The epoch is the release count; the lane's number is only checked and counted.
     - ``markers``, ``backpressure``
   * - L3
     - A core reset alone restarts the read pointer against a live write pointer and reads consumed words; random
       SRAM contents carry current-looking epochs.
     - serious
     - A core reset also resets every lane's write side; a clearing sweep of all buckets precedes credits and lane
       words.
     - ``resets``
   * - L4
     - After an odd number of APB transfers, a reset of one side makes the other see a toggle and replay or invent
       a transfer.
     - serious
     - Either reset clears both sides of the handshake; an outstanding transfer ends with PSLVERR and is never
       executed; the bridge answers PSLVERR while the other side is in reset.
     - ``resets``
   * - L5
     - Shifting through a reset synchronizer pulls its domain's reset every other cycle.
     - serious
     - In test mode every reset synchronizer passes its raw pin; shift constraints hold the resets inactive.
     - scan flush simulation; sign-off crossings in both modes
   * - B1
     - Two 64x64 macros side by side take 1569 um of a 1600 um top logic.
     - serious
     - One column of four facing pairs.
     - top floorplan and placement run
   * - B2
     - A 1020 um partition leaves 5.5 um beside a 784 um SRAM row and the lookup column.
     - serious
     - Partition width from the synthesized area with the halo and column; area against the 7 mm2 cap recorded.
     - partition floorplan and utilization script
   * - B3
     - The pool read path has about 0.1 ns of slack at the slow corner; an SRAM clock that lands after its output
       register's fails.
     - serious
     - Every SRAM output goes straight into a register; each SRAM clock pin is clocked about 0.3 ns early.
     - placed and routed slow-corner read-path slack per macro
   * - B4
     - At five engines an inner partition carries about 745 top wires over 700 planned tracks.
     - moderate
     - Metal5 bands across the full partition width, sized for the chosen engine count with 10% margin.
     - top global route with the partition abstract
   * - S1
     - Lane 3 brings marker N+1 40 words late. Its late marker was counted as a new arrival, opened a false
       timeslice 20 cycles later, closed epoch N while its roads were followed, and made the good lanes drop N+1.
     - serious
     - A marker whose number equals the last released one is no arrival; the partition counts it and inserts the
       words that follow into the current fill.
     - ``markers``
   * - S2
     - Inserts of N+1 waited for every N-1 lookup walking long chains; lane words overflowed at full rate.
     - serious
     - A port never reads for a closed epoch and ends a walk at its next step with a retired result, so the wait is
       a few cycles. Each bank starts the new fill on its own once its own old hits and scrub are done, and a run of
       chain inserts takes two cycles a hit, so only the busiest bank's new hits wait. While the lane's backlog is
       high or a boundary waits, the insert side wins 16 of every 17 contested bank cycles, and scrub writes take
       every cycle in which a bank cannot load a read. The deskew buffer (12) and the elastic buffer (13 usable)
       then cover the standing backlog of the release wait and its growth after the boundary, at most 24.25 words
       unless all 19 hits ahead of the marker hash to one bank (Budgets, Insert load).
     - ``skew`` (fill boundaries at full lane rate after eight chain inserts into one bank), ``workload``,
       ``hot_partition`` (``QUEUE_FULL`` counts the waits)
   * - S3
     - Candidates held through a road stall of 16 releases were looked up again when their 4-bit epoch reappeared
       and mixed two timeslices.
     - serious
     - At each release the engine marks all its stored candidates retired, in flops; they leave incomplete without
       a lookup.
     - ``backpressure``
   * - S4
     - A lane reset falling just before a core edge cleared the elastic buffer's read side asynchronously while the
       deskew, not in reset, captured its word.
     - serious
     - Lane and APB resets reach core flops only as synchronous clears through a synchronizer.
     - ``resets``; sign-off crossings (reset scheme)
   * - S5
     - A window of 15 straws hashed onto up to 15 buckets read one a cycle; the hit of the last bucket arrived at
       cycle 20.
     - serious
     - Hash on the layer and the 16-straw group, so a window touches at most two buckets in different banks; the
       engine splits a window at the group boundary.
     - ``latency`` (window across a group boundary), ``workload``
   * - S6
     - Timeslice length had no bounds: a long one overflows the pool, a short one leaves the scrub too few cycles.
     - moderate
     - At most 512 hits per lane and timeslice, at least 320 lane words; a hit that finds the pool full is dropped
       and counted.
     - ``limits`` (a fill that overflows the pool, ``DROP_POOL`` against the model's count, the timeslices after it
       exact; the minimum length at full rate with lookups on every bank)

Deskew flag, arrival number and partition index
-----------------------------------------------

This change came after the RTL freeze, so it had the same review. The arrival change below has since rewritten the
deskew buffer, so ``make formal`` proves this change only on the tree of commit e824996. The deskew buffer loaded its late-marker flag
into a register, from a compare of the head's and the release number's next values. ``ts_arrived_number`` leaves a
register loaded in the arrival cycle, and the partition registers ``partition_index`` at its pin. We read the
requirements, the specification, the interface notes and the change, with the units that read the changed signals:
the deskew buffer, the partition, the timeslice control, the insert unit with its banks, and the lookup port. We then
ran these checks on the RTL of the change (commit 1c98e07, unchanged since):

- ``make formal`` (``model/formal``) proves the new deskew buffer equal to the one before the change, with every
  input free in every cycle, reset included. Its covers, its two test-mode runs and two broken copies of the buffer
  behave as expected (Formal proofs, section Runs).
- Synthesis of the partition with the project's script at the slow corner, once before the change (commit 8489117)
  and once after, with ideal clocks and wires estimated by fan-out, before any repair. The paths below were read
  from these two runs, which were made for this review and are not kept. No layout or sign-off run of the change
  exists yet.
- The sign-off command's testbench check at both levels: 16 of 16 partition runs and 20 of 20 top items passed.

.. list-table::
   :header-rows: 1

   * - Path, slow corner, at synthesis
     - Slack before (ns)
     - Slack after (ns)
   * - head register into the head's clock gate enable
     - 1.909
     - 2.653
   * - any start into the head's clock gate enable (insert queue entry flags)
     - 1.249
     - 1.708
   * - any start into the late flag (insert queue entry flags)
     -
     - 0.099
   * - ``ts_release_number`` into the deskew buffer
     - 1.620
     - 0.761
   * - ``ts_arrived_number``, output budget
     - 1.846
     - 1.913
   * - ``partition_index`` pin, 4.0 ns bound
     - -0.099
     - 3.793
   * - ``partition_index_q`` into the insert unit's pool drop counter
     -
     - -0.558
   * - whole partition, worst and total
     - -0.969, -270.1
     - -0.863, -224.9

What we found sound:

- The registered flag equals the old compare in every cycle with ``test_mode`` low, from the first reset on. This
  includes a head load in the cycle of a release, a marker that a release makes late in the cycle it loads, a marker
  behind a held output register, and a reset at any point. Every output of the buffer is the same as before in every
  cycle in which it counts (data while valid, the arrival number with its pulse), so the change adds no cycle on the
  word path.
- ``ts_arrived_number`` equals the marker's number in every cycle of the ``ts_arrived`` pulse. The top wires both
  straight to the timeslice control, which loads its number register through a clock gate enabled by that pulse, so
  every value it takes is right. The interface notes give the number only with its pulse. Between pulses the port
  holds the register's last load (section Arrival number loads).
- ``partition_index_q`` holds the strap before any logic reads it. The clocks run during reset (Integration notes,
  section Resets), and in ``func`` the core reset also leaves its synchronizer two clock edges after the pin rises,
  each of which loads the register. Nothing reads it in reset: the insert banks' request registers are reset, so no
  SRAM is enabled, and the clearing sweep writes its first empty bucket in the second cycle after the reset. The
  lookup ports take requests only after the sweep has returned their credits, and the deskew buffer reads its range
  check only once the sweep is done. In shift and capture it is a scan flop like every other, set by the pattern, and
  the full reset that follows test mode loads the strap again.
- The deskew depth is unchanged. ``rd_en``, the output register and the arrival pulse move in the same cycles as
  before, so the release round trip stays four core cycles: the arrival pulse, the timeslice control's input
  register, its release register and the buffer's release count. At 12 lane words of skew the wait still spills from
  the 12 deskew entries into the elastic buffer, within the 12 + 14 entries that the specification counts (Four-lane
  run, section Deskew depth).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The compare now sits behind the pop decision. From the insert queue's entry flags, through ``in_ready``, the
       pop, the head-load select and the 16-bit number multiplexer into the compare, the late flag has 0.099 ns of
       slack at synthesis, the least in the buffer. The head register's path into its gate enable read 1.909 ns at
       synthesis and -0.908 ns in partition run 18, so this margin does not show that the path closes in layout.
     - moderate
     - Fixed. The store's word and the head's number are compared with the number in parallel, and the head-load
       select picks one of the two results, so that one multiplexer follows the pop decision. ``make formal``
       proves the rewrite equal to the buffer before the change, as for the first version.
     - next partition layout run; ``make formal``
   * - D2
     - ``ts_release_number`` now reaches the late flag through the 16-bit compare, at 0.761 ns of slack at
       synthesis where it read 1.620 ns into its own register. The budget derivation of the timing constraints
       notes (Padma-HDB timing constraints, section Link budget derivation) counts only the pin, a buffer and a
       port register's setup inside the partition, although ``ts_release`` already passes logic into the release
       count (0.343 ns before and after). The release branch of the flag is not needed: the flag is never read in
       the cycle after a release, because the buffer's count of waiting releases is set then. A scratch run of the
       proof with the flag loaded from ``last_number_q`` alone kept every output equal, and the flag then differed
       from the old compare only while a release waited.
     - minor
     - Open. Drop the branch and limit the proof's flag check to cycles without a waiting release, or count the
       logic behind the release pins in the budget derivation.
     - ``make formal``; next partition layout run
   * - D3
     - With ``test_mode`` free, the flag differs from the old compare in cycle 2 and ``ts_arrived_number`` in
       cycle 4. Every clock gate is open in test mode, so the head loads in every cycle, which the look-ahead does not
       follow.
     - none
     - No change. Both versions overwrite a held head word in test mode, so the buffer has no function to keep
       there. The ``scan_mode`` run passes lane words only during the clearing sweep, where the flag is not read,
       and a full reset follows every exit from test mode.
     - ``make formal`` (two runs that must fail)
   * - D4
     - ``partition_index_q`` starts an ordinary core path in ``func`` into the insert unit's merge logic, at
       -0.558 ns into the pool drop counter at synthesis, where the bank read registers reach the same counter at
       -0.157 ns. The pin's old path had the 4.0 ns bound, about 1.6 ns less time for the same logic, and read
       -0.099 ns. Both figures come before any repair, and no layout has timed the new path.
     - minor
     - Fixed in the constraints: the register holds the tie from its first edge on, so its paths get two cycles
       in ``func``, and the reset-output run asserts that the register never changes after the first core reset.
       Partition run 26 met them by 0.261 ns at the insert unit's pool entries in the ECO's extraction, and its sign-off
       lists none of them among the misses (before: -0.882 ns in partition
       run 25, the worst of the partition).
     - ``make check-reset-outputs``; partition run 26
   * - D5
     - The specification's list of changes since the freeze did not name this change, and the integration notes'
       list of unmeasured changes left out the arrival number's register.
     - minor
     - Fixed in both documents.
     - documents
   * - D6
     - The new comment in the deskew buffer calls the compare 11 bits wide. The timeslice number and the compare are
       16 bits.
     - minor
     - Fixed with the change for D1.
     - none

Arrivals, fill start and engine intake
--------------------------------------

These changes came after the RTL freeze, from faults that a simulation of the block at its ports found (the
specification's list of changes since the freeze names them), so they had the same review. In each partition the
deskew buffer reports a marker as it enters, or without a number while the partition's own backlog holds it in the
elastic buffer, each bank starts a new fill on its own, and the insert side takes 16 of every 17 contested bank
cycles while the lane's backlog is high. In the top, every seed goes through the engine's store, retired entries
leave behind a retire pointer while free slots read the open timeslice. Two
readings, each by reviewers who had no part in the change, took the requirements, the specification and the change;
the second reading was of the fixes that the first one asked for (A5 and E6 to E8 come from it). Both worked their cases by hand and in throwaway
simulations of the partition with the real timeslice control, and of the whole block.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The partition whose marker comes first, 12 lane words before the others, at full lane rate with lookups at
       0.3 to 0.45 of each bank: 21 words stand behind the marker at the release, and a run of one bank's hits
       after the boundary, served two cycles in three at most, adds to them. ``DROP_FULL`` 3 to 5 over 40
       timeslices in two of eight random runs. The budget had set the standing words aside.
     - serious
     - While the lane's backlog is high (deskew buffer at 8 words or more, an armed marker or a waiting release)
       or a boundary waits, the insert side wins every contested bank cycle but the one after the lookups have lost
       16 in a row, so a hot bank still serves each port within 68 cycles. The budget adds the standing backlog to
       the growth after the boundary (Budgets, Insert load). It holds with up to 18 of the 19 hits ahead of a
       marker in one bank; all 19 can exceed it by one word.
     - ``skew`` and ``hot_partition`` (fill boundaries at full lane rate, the first lane's marker 12 words ahead
       under one-bank lookups), ``limits`` (the lookup bound at a hot bank)
   * - A2
     - A scrub write was loaded only while its bank had no queued hit, so under a standing backlog the scrub fell
       behind (25 rows of a bank still missing at a boundary) and held that bank's fill start.
     - serious
     - A scrub write takes every slot in which the bank can load neither a write nor a read.
     - ``skew``, ``limits``
   * - A3
     - The partition bench's timeslice-20 case sent closed-epoch lookups until the next release, which it made only
       after the fill pulse. Under the specification the fill waits for those lookups, so the run never ended.
     - serious (bench)
     - The stream of closed lookups stops at a fixed time after the release, and the bench checks that the fill
       pulse follows a cycle in which no port held one.
     - partition bench
   * - A4
     - A marker dropped by a full elastic buffer also loses the previous timeslice's words still queued behind the
       backlog at the missed release; the specification did not say so.
     - minor
     - Stated in Timeslices and epochs.
     - documents
   * - A5
     - With the insert side urgent, a lane that sends one bank more than 0.5 hits a cycle keeps the partition urgent
       for good, and the hot bank gives lookups no cycle at all. A port serves its requests in order, so every
       lookup of the partition waited, 263 to 544 cycles in throwaway runs at 60 to 100% of the lane rate, and the
       roads of the timeslice left incomplete.
     - serious
     - The lookup side wins the contested cycle after it has lost 16 in a row, also while urgent (A1). This fix
       had no reading of its own.
     - ``limits`` (a hot bank at full lane rate under lookups of the open timeslice)
   * - E1
     - A slot kept its ring entry until its road left, so the write pointer stopped 64 entries past the oldest walk's
       entry however empty the ring was: with two engines and ``road_ready`` low after 300 cycles, the pins took 57
       seeds where the documents said 132.
     - minor
     - Fixed: an entry that a slot holds inside the ring stays there as a placeholder, which the write pointer
       steps over (Store placeholders). Keeping the seed's road fields in the slot, and a state in flops for each
       store entry, had taken the top logic to 63.8% and 64.7% of its area, over the planned 60%.
     - ``make bench-seed-holds`` (first hold)
   * - E2
     - The retired roads of a release leave one per engine every four cycles while seeds are written between them,
       not every three (a burst of 264 cycles at two engines, not 210).
     - minor
     - Figures corrected in Budgets, Throughput; every burst measured stays under the 427 cycles of the shortest
       timeslice.
     - ``workload`` (second figure)
   * - E3
     - A window of straw half width 3 splits in 3/8 of steps, not half, so five engines put 0.19 of a bank into
       lookups, above the 0.15 that the insert budget assumed; two slot-wait figures were off by two.
     - minor
     - Figures corrected in Budgets, Throughput and Insert load; the insert side still covers its load.
     - documents
   * - E4
     - The integration notes said that every road of a timeslice that closes while ``road_ready`` is low leaves
       incomplete; a walk that finished before the close leaves complete.
     - minor
     - Corrected.
     - documents
   * - E5
     - The specification's list of changes since the freeze did not name the engine change.
     - minor
     - Added.
     - documents
   * - E6
     - A hole in the ring forms whenever a release finds the previous release's retired roads still waiting, also
       with ``road_ready`` high: with two engines and ``road_ready`` high in 60% of cycles, holes of up to 60
       entries stopped intake for up to 10 cycles while the stores held 10 real entries. The documents said holes
       form only while ``road_ready`` is low. No seed was lost or duplicated.
     - minor
     - Fixed: the ring keeps no hole. The entries that slots read between two releases stay in the ring as
       placeholders, and a free slot takes the next seed into its own placeholder (Store placeholders).
     - ``make bench-seed-holds`` (third hold)
   * - E7
     - A retired road is read only when no seed write, entry read or slot road wants the store, so the new
       timeslice's work goes first: a burst of 376 cycles at two engines with seeds without steps in alternate
       timeslices, against the 280 that the budget gave as its bound.
     - minor
     - The budget gives its figure as an estimate, not a bound, and quotes this mix as the worst case seen, 50
       cycles short of the closest releases.
     - documents
   * - E8
     - The slot-wait term after an open gave every engine its first seed two cycles after the open: at five
       engines the engine served last waited 21 cycles for its first seed write, not 14, and at two engines a full
       ring adds a wait for a retired road to leave.
     - minor
     - Both terms are in the budget, which then gives about 0.40 steps per engine per cycle (simulation 0.445 to
       0.478).
     - ``workload`` (second figure)

Arrival number loads
--------------------

The deskew buffer's arrival number register now loads whenever the buffer holds no marker and a marker enters it or
waits in the elastic buffer, and at an arrival at the head, where it loaded only at an arrival. Neither
``ts_release`` nor the compare of the entering number with the last release then reaches the register's clock gate
or its select: the whole sign-off of partition run 36 missed setup by 0.343 ns on that path, with ``ts_release``
arriving 4.0 ns into the cycle. The change adds no pipeline stage and no buffering, and was not given a second
reading. What was run:

- ``make formal-arrival`` (``model/formal``) proves by k-induction, with every input free in every cycle and reset
  included, that every register of the buffer of commit bdf6c9f but the number, and every output, is the same as in
  the buffer before the change (commit 8f0c338), and that ``ts_arrived_number`` is the same in every cycle of the
  ``ts_arrived`` pulse. Its six covers are reached (an arrival of each kind, and loads without an arrival: a
  release in the marker's cycle, a marker with the number released last, a release beside a marker in the elastic
  buffer). It fails as it must on a copy whose select takes any entering marker and on one whose gate leaves out the
  arrival at the head.
- The partition's and the top's benches pass on the change (``signoff run --only design,bench,coverage`` on both
  levels).

Between pulses ``ts_arrived_number`` may now change. The timeslice control loads its copy through a clock gate
enabled by the pulse, and the interface notes give the number only with its pulse.

Deskew number check and store entry states
------------------------------------------

A simulation of the block at its ports found two faults. In each partition, the deskew buffer now checks the number
of a marker that it reported without one against the release that the marker takes, and reports a mismatch for
``MARKER_MISMATCHES``. In the top, an engine stopped taking seeds while its store held few (E1, E6). A state in flops
for each of an engine's 64 store entries (free, waiting, held by a slot, retired), with the write pointer, the head
and the retire pointer stepping past entries of other states, removed that limit in simulation, but its trial
synthesis put the top logic's cells at 64.7% of their area at the floorplan (59.0% before), over the planned 60%, so
it was not kept (``runs/top_route.rst``, top run 34), and the placeholders of the next section took its place. One
reading, by a reviewer who had no part in either change,
took the requirements, the specification and both changes, and worked its cases by hand and in throwaway simulations
of the engine alone, the deskew buffer alone and the whole block at two, four and five engines. Its findings on the
deskew buffer:

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D7
     - The deskew buffer used the check's flag before its declaration. The simulator and synthesis accepted it;
       the proofs' stricter front end stopped.
     - serious
     - Declared ahead of its use.
     - ``make formal-number-check``
   * - D8
     - The number check had no test: a copy that never reports a mismatch passed both benches.
     - serious
     - The ``markers`` run's second phase sends a wrong number behind a backlog that holds the marker in the
       elastic buffer, and a proof shows that the check only adds pulses without an arrival.
     - ``markers``, ``make formal-number-check``
   * - D9
     - ``make formal-arrival`` failed on the buffer with the number check, which changes an output on purpose.
     - minor
     - Each deskew proof runs on the buffer of the change that it proves.
     - ``make formal``, ``make formal-arrival``
   * - D10
     - With two releases waiting, a reported marker takes the oldest, but is checked against the newest, and a
       correct number is counted.
     - minor
     - Not fixed: the partition keeps only the newest number, and the case needs a marker held in the elastic
       buffer for a whole timeslice, beyond the insert load budget. Stated in the specification.
     - documents

On the store change, which was not kept, it found no lost, duplicated or starved road, and four minor faults: the
documents overstated how soon a freed entry was taken, the throughput budget left out the write pointer's search
after a release, some documents still gave the old limits, and the change had no test yet. It also read the
``workload`` run's first figure at five engines at 378 steps per 1000 cycles, below 400, on the engine as it stands:
that case's seed supply is shared among the engines, which leaves their slots short of work. What was run on the
deskew change:

- Both benches pass (``signoff run --only design,bench`` at both levels), and ``make bench-engines`` passes at two
  engines. The ``markers`` run's second phase fails on the RTL before the change.
- ``make formal-number-check`` proves by k-induction that the deskew buffer with the check keeps every register and
  output of the buffer before it (commit bdf6c9f) and only adds unnumbered pulses while ``ts_arrived`` is low. Its
  four covers are reached, and it fails on a copy that sends a mismatch as an arrival and on one whose check keeps
  waiting after its release.

Store placeholders
------------------

An engine's store keeps each entry that a slot holds inside the ring as a placeholder, marked in that slot
(Specification, Engines). The write pointer steps over a held entry when that finds room, the head and the retire
pointer pass placeholders without a read, and a free slot whose placeholder is left in the ring takes its engine's
next seed into that entry. When no seed comes while others wait, it vacated the entry when the rows below were
written; it now moves the newest waiting seed into it (section Store seed moves). The ring keeps no hole. The
change took the top logic to 59.8% of its area at the floorplan (58.9% before, planned 60%; top run 41). Two
readings, each by a reviewer who had no part in the change, took the requirements and the change; the second was of
the fixes that the first asked for, and its own fixes (P3 and P6) had no reading. Both worked their cases by hand,
in throwaway simulations of the engine alone that checked every road against its seed and every write against the
live entries (about 1,000 random runs in all), and in the whole block.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A slot whose entry the write pointer had stepped over waited for a seed in that entry once its road left, and
       only the head could pass the entry. Six long walks per engine, then no more seeds: all six slots stood idle
       for 4,299 cycles while 58 seeds waited, and those left incomplete at the close.
     - serious
     - The write pointer steps over a held entry only when an entry outside the ring is left that no slot holds,
       and a free slot with a placeholder vacates it when no seed has come for 15 cycles while entries wait.
     - ``store_walks``, first phase (``make bench-engines``)
   * - P2
     - While seeds keep coming, a free slot with a placeholder takes the newest seed while older ones wait at the
       head.
     - minor
     - Not fixed: roads may leave in any order, and a slot walks as many seeds either way.
     - documents
   * - P3
     - A vacate needed the retire pointer at the head, so while the retired roads of one release drained, every
       slot that read at the head in the next timeslice stood idle once its road left: four of twelve short walks
       left incomplete that the ring before the change completed.
     - serious
     - The retire pointer reads and drops a vacated entry as the head does, so the condition is gone.
     - ``store_walks``, second phase
   * - P4
     - A vacated entry keeps its room until a pointer reads it: with the ring full and every slot marked, an engine
       refused seeds for up to 349 cycles while it held 63.
     - minor
     - Fixed later: no entry is vacated; the slot moves the newest waiting seed into its own entry (section Store
       seed moves).
     - ``make bench-seed-holds`` (fourth hold: 257 of 260 and 127 of 132 before, 260 and 132 now)
   * - P5
     - The count of held entries outside the ring had no test: a copy that steps over a held entry without room
       passed every run.
     - minor
     - A test: in the ``store_walks`` run's third phase, full walks offered back to back keep both stores full for
       most of a timeslice, and on that copy three of them end incomplete at the close. The ``seed_holds`` run's
       fourth hold also holds 215 of 260 on that copy and 257 on the engine (P4). Later, the ``latency`` run's
       full-store phase, one of the sign-off's runs, catches the sign-off's mutant of that count (bit 4 stuck at 1).
     - ``store_walks``, third phase (``make bench-engines``); ``latency``, full-store phase
   * - P6
     - ``road_urgent`` counted slots that wait for a seed in their own entry, which do not wait for the road.
     - minor
     - Taken out.
     - documents
   * - P7
     - The interface, the pending list and rows E1 and E6 still gave the old limits.
     - minor
     - Corrected.
     - documents

What was run on the change as it stood then: ``make bench-seed-holds`` (holds 1 to 3 hold 260 of 260 and 132 of
132, the fourth 257 and 127), ``make bench-engines`` (latency, markers and both phases of ``store_walks`` at two
engines), the sign-off's function checks at both levels, and ``make bench-engines BENCH_ENGINES=5
BENCH_ENGINES_RUNS=workload``, which reads 378 as before.

Store seed moves
----------------

A free slot whose placeholder is still in the ring no longer vacates it. When no seed has come for 15 cycles while
an entry waits at the head and no slot is free without a placeholder, it moves the newest waiting seed into its own
entry and walks it there, and the ring ends one entry earlier; a placeholder that is the newest entry leaves the
ring first (Specification, Engines). Every entry in the ring then holds a seed or a slot's placeholder, which takes a
seed without a read, so an engine takes a seed whenever fewer than 64 of its entries hold a seed whose road has not
left, also while no road leaves. The vacated bit and the SRAM's bit-mask input are gone. Synthesis puts the top's
cells at 683,704 um2 with their scan twins (670,297 before): 58.2% of the top logic's free area with its SRAMs'
keep-outs narrowed to 2 um on the sides without pins (60.9% with the old keep-outs, over the planned 60%; Floorplan
and area budget). Throwaway trials that kept registers of spare placeholder marks instead, of the old free area:
60.4% with one mark, whose slots idled while retired roads drained and at the end of a full store (``store_walks``'
second and third phases failed), and 62.8% with six, which passed.

One reading by a reviewer who had no part in the change took the requirements and the change, worked its cases by
hand and in throwaway runs of the engine alone that followed every move, checked each copy write's seed and entry,
and measured refusals and slot idle time against the engine before the change (about 80 runs), and ran the seed
holds' fourth hold with three other draws of the generator at two, four and five engines (132, 260 and 324 held in
every run). Its fixes (M1 and M2) had no second reading. The ``store_walks`` phase that covers each fails on commit
9aac3cc and on a copy with that fault alone, and passes on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A slot whose last walk a close had cut short kept its retired flag, so the seed of the open timeslice that it
       moved left at once as an incomplete road with no step: 15 such roads in 7 of 48 random runs of the engine
       alone, none before the change.
     - serious
     - A move clears the slot's retired flag, as a read at the head does.
     - ``store_walks``, fourth phase (``make bench-engines``): 22 of 88 roads incomplete on commit 9aac3cc
   * - M2
     - A retract of a busy slot's placeholder put the write pointer back on that slot's entry, which the next
       cycle's step over a held entry marked again; the two alternated while a dead slot idled with seeds waiting,
       up to 656 cycles with seeds stopped (at most 44 before the change).
     - serious
     - A move or a retract goes before the step over a held entry. The review's copy with the fix idled at most 42
       cycles.
     - ``store_walks``, fifth phase: two walks cut at the close on commit 9aac3cc
   * - M3
     - The specification still described vacated entries, and gave no refusal for a move: an engine refuses seeds
       for two cycles a move, three for two moves in a row (at most 6 cycles in the review's runs, from six held
       entries stepped over in a row, against up to 941 cycles before the change).
     - minor
     - Corrected, with the move's refusal stated.
     - documents

Not checked by the review: the reactive form of the fourth hold's input (the generator's timed form was run),
the faults at the block's ports (both were shown with the engine alone), ``road_urgent``, which does not count a
slot with a placeholder that waits to move a seed (so the road link may serve that engine later than before the
change; reasoned, not shown), coverage, mutants, netlist simulation and proofs.

Lookup port select and window compare
-------------------------------------

Three changes inside the lookup port shorten its paths from the bucket's arrival into the pool request, the head
state and the result offset, where the whole sign-off of partition run 40 missed setup by up to 0.235 ns (from the
two-bit bank register through the bucket read mux and the window compare):

- A one-hot register a bank, loaded from the bank of the word in the macro, selects the arriving bucket, so no
  decode stands between the register and the read mux.
- A hit is compared with the window's first and last straw and drift side by side. The last straw and drift are
  sums of the entry's start and width, made from the entry alone, where the hit's offsets were subtractions made
  after the bucket's arrival.
- The pool request and its source are found for both heads that the cycle may end with, the head that stays and the
  entry after it, and the head's finish, the latest signal of the cycle, chooses between them.

The port takes and gives every word in the same cycles as before: no pipeline stage and no buffering changes, and
the change was not given a second reading. What was run:

- ``make formal-lookup`` (``model/formal``) proves by k-induction, with every input free in every cycle and reset
  included, that every register and every output of the port is the same as in the port of commit 3ddcaa0, with the
  one-hot select naming the old register's bank. Its four covers are reached, and it fails as it must on a copy
  whose window leaves out its last drift and on one whose finishing head takes the first read of its own bucket.
- The partition's and the top's benches pass on the change (``signoff run --only design,bench`` on both levels;
  lookup latency 10 cycles).
