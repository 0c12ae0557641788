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
     - Two-level arbiter: the insert side wins a contested cycle unless it had the previous one (two of three while
       its queue is full).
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
       its next marker; the elastic buffer drops and counts when full, never overwrites.
     - ``markers``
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
       a few cycles; the insert queue (64) is sized for that wait and the scrub.
     - ``workload``, ``hot_partition`` (``QUEUE_FULL`` counts the waits)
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
