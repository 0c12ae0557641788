Padma-HDB specification
=======================

Padma-HDB is the hashed hit database and road finder of the straw-tube trigger processor, built in IHP SG13G2. Four
lanes of hit words arrive on their own recovered clocks. Each lane is moved into the 160 MHz core clock, aligned with
the other lanes by timeslice and inserted into a hash table held in SRAM. Track-following engines in the top level
take seeds, step each one through the detector layers, look up the hits in a window around the extrapolated position
and send out one road per seed.

Ports, word layouts and registers are in ``doc/interface.rst``. This note gives the behaviour behind them, the
pipeline, the budgets and the physical plan.

Levels and units
----------------

We harden one partition, ``hdb_partition``, and place it four times (``u_part0`` to ``u_part3``, west to east). The
top level is ``padma_hdb``. The partition takes no parameter override. What differs between copies
(``partition_index``) is tied at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - partition
     - ``hdb_lane_rx``
     - lane input registers on ``rx_clk``, range check, drop after reset until a marker, elastic buffer write side
   * - partition
     - ``hdb_elastic_buffer``
     - 16 entries of 27 bits (hit and marker flag), Gray pointers, two-flop synchronizers
   * - partition
     - ``hdb_deskew``
     - holds words behind a marker until the release, 12 entries
   * - partition
     - ``hdb_insert``
     - insert queue of 8, per-bank read-modify-write, overflow chaining, background scrub, clearing sweep, fill tracking
   * - partition
     - ``hdb_bank_arbiter`` (5)
     - two-level round robin for the four bucket banks and the pool
   * - partition
     - ``hdb_lookup_port`` (``ENGINES``)
     - bucket read, slot filter, chain walk, results and credits
   * - partition
     - ``hdb_partition_status``
     - counters and occupancy extremes behind the register port
   * - top
     - ``hdb_engine`` (``ENGINES``)
     - candidate store (2 x 64x64 SRAM), stepping, lookup issue, merge, road emission
   * - top
     - ``hdb_link_register``
     - two-entry register slice of the seed link at the west edge
   * - top
     - ``hdb_seed_input``, ``hdb_road_output``
     - seed admission and engine choice, road arbitration and the road link
   * - top
     - ``hdb_timeslice_control``
     - arrivals, release, epochs, fill and close of timeslices, seed admission
   * - top
     - ``hdb_apb_bridge``, ``hdb_registers``
     - APB slave on ``pclk`` and the register file on ``core_clk``

``ENGINES`` in ``hdb_pkg`` is 4 (allowed 2 to 5).

Timeslices and epochs
---------------------

A marker word opens a timeslice on its lane. Every lane carries the same sequence of timeslices, each lane with its
own delay. The partitions report each marker as it enters their deskew buffer (an arrival, with the marker's number),
or without its number while the partition's own backlog still holds it in the elastic buffer, so that the backlog
does not delay the arrival. ``hdb_timeslice_control`` then releases the timeslice in all four partitions in the same
core cycle.
It releases when all four partitions have arrived, or 24 core cycles after it registered the first arrival (18 lane words, which
covers 12 words of inter-lane skew plus the release round trip). A partition that has not arrived by then misses the
release and drops its lane words until its next marker.

The release carries a number and an epoch. The number is the last released number plus one when some arrival carried
that number, and otherwise the number of the first arrival that carried one. When no arrival carried a number, it is
the last released number plus one. The first release after a core reset takes the number of its first arrival. Every
arrival whose number differs from the last released plus one is counted in ``MARKER_MISMATCHES``, from the second
release after a core reset on. An arrival that carries the number just released was sent before its partition saw the
release. It joins that release and is not counted. An arrival without a number carries the last released number that
its partition has seen instead, and joins the release just made when that number is an older one. The epoch is the low
four bits of the release count, which starts at 0 after a core reset, so the first release has epoch 1.

A marker that enters the deskew buffer while the buffer holds no other marker and no release waits in it is
reported at once, unless its number equals the last released number (a late marker). Such a marker is armed. A release
that comes while the armed marker is still behind other words waits in the buffer, and those words, which the lane
sent before the marker, go on in the current state into the old fill. When the armed marker reaches the head, it waits
there for its release if that has not come yet. The release then moves the partition to ``PASS``, pushes the boundary
and removes the marker. An armed marker is never counted as late.

The elastic buffer counts the markers that its synchronized write pointer has shown and that have not been read,
from the marker flag of each entry as the pointer passes it. When the deskew buffer is in ``PASS``, holds no marker
and no release, and the elastic buffer holds a marker, the partition reports an arrival without a number. Every
release that comes after that report waits in the deskew buffer, and the words ahead of the marker go on into the
old fill. The first marker to enter the deskew buffer after the report is armed and takes the waiting release, but
when no release has come yet and its number equals the last released number, it is a late marker and the report
ends. A lane reset that empties the elastic buffer also ends the report. A release that then comes finds the
partition without its marker, as for a late lane.

The number of a marker reported this way is checked as the marker enters the deskew buffer, against the number of
the release that it takes, and the partition reports a mismatch to the timeslice control, which counts it in
``MARKER_MISMATCHES``. The late number neither starts nor changes a release. The partition keeps only the newest
release's number, so when more than one release waits, the marker, which takes the oldest, is checked against the
newest and counted even when its number is right. That needs a reported marker held in the elastic buffer for a
whole timeslice, beyond the insert load budget.

Any other marker (one that enters behind another marker, or without a report while a release waits or in the cycle
of a release) is handled when it reaches the head:

.. list-table::
   :header-rows: 1

   * - Deskew state
     - Marker number equals the last released number
     - Any other number
   * - ``DROP`` (after reset or a missed release)
     - late marker: count it, go to ``PASS``, words of the current fill follow
     - arrival, go to ``WAIT``
   * - ``PASS``
     - late marker: count it, stay in ``PASS``
     - arrival, go to ``WAIT``
   * - ``WAIT``
     - the marker waits at the head
     - the marker waits at the head

In ``WAIT`` the marker and the words behind it are held. ``ts_release`` moves a ``WAIT`` partition, or one whose
armed marker is at the head, to ``PASS``, and moves a ``PASS`` partition without an armed or reported marker to
``DROP``. A lane that brings its marker late therefore loses only the words between the release and its own marker,
and its words of the new timeslice are inserted into the current fill. Before any release since reset, every marker
is an arrival.

The lane receiver drops the time over threshold, which is not stored, so the elastic buffer and the deskew buffer
hold 27 bits a word: the 26-bit hit (a marker's number in its low 16 bits) and the marker flag. While a partition
waits, its words collect in the deskew buffer (12 entries) and then in the elastic buffer. The longest wait is the
timeout plus the release round trip, about 27 core cycles or 20 lane words, against 12 + 13 entries (the write side
sees the read pointer up to three ``rx_clk`` cycles late), so no word is lost within the stated skew. The wait at a
fill boundary is derived in the insert load budget.

A full elastic buffer drops a marker like any other word (``DROP_FULL``). The partition then misses that release and
drops the timeslice's words until its next marker. The words of the previous timeslice that still wait in its deskew
and elastic buffers at the missed release are dropped too and counted in ``DROP_NO_TIMESLICE``.

Words pass from the deskew buffer into the insert queue (8 entries) under valid and ready, so when the insert unit
falls behind, words wait in the deskew and elastic buffers, and only the elastic buffer drops (``DROP_FULL``). Each
release also pushes a boundary into the insert queue, in order with the words: a release waits in the deskew buffer
until the armed or reported marker reaches the head, and otherwise takes effect at once. Each bank starts the new fill once it has written its own hits of
the old fill (Fill start). When every bank has started, every earlier word is written and the partition pulses
``ts_filled``. When all four partitions have pulsed ``ts_filled`` for a release, the timeslice released before it
is complete, and it becomes the open timeslice: its seeds are accepted and its hits can be looked up. The release after
that closes it. So timeslice N (epoch e) fills between release N and release N+1, is open from the fill pulses that
follow release N+1, and closes at release N+2, at which point timeslice N+2 starts to fill the same half. At most one
timeslice is open at a time.

Hash table
----------

Each partition holds four bucket banks (256 x 64) and an overflow pool (256 x 48). Address bit 7 is the epoch's low
bit (the half), so a timeslice fills one half while the previous one is looked up in the other.

A stored hit is ``{layer, straw, drift}`` (26 bits). Its bucket is chosen from the layer and the straw group
``g = straw[8:4]`` (16 straws a group, 32 groups a partition)::

   bank = (g[1:0] + layer[1:0]) mod 4
   row  = {layer[4:1], g[4] xor layer[0], g[3:2]}
   address = {half, row}

Two neighbouring groups always map to different banks, and each bucket serves exactly two (layer, group) keys. A
straw window of at most 16 straws touches at most two groups, so a lookup window needs at most two bucket reads.

Bucket word (64 bits): slot 1 in bits 63:38, slot 0 in 37:12, chain head in 11:4, epoch in 3:0. Pool word (48 bits):
zero in 47:38, hit in 37:12, next pointer in 11:4, epoch in 3:0. A chain head or next pointer has bit 7 set when it
points at a pool entry, whose index in the half is bits 6:0. Bit 7 clear marks the end of the chain. A slot is empty
when its straw's bits 10:9 differ from ``partition_index``, because every stored hit lies in its partition's range.
The empty slot code is layer 0, drift 0 and straw ``{~p[1], p[0], 9'b0}`` for partition p.

A bucket counts only when its epoch equals the epoch being filled (for inserts) or looked up (for lookups). An insert
that reads a bucket of another epoch treats it as empty.

Insert
~~~~~~

An insert reads the bucket, then writes it back:

#. Bucket of another epoch: slot 0 takes the hit, slot 1 is empty, the chain is empty, the epoch is the fill's.
#. Slot 0 empty: slot 0 takes the hit.
#. Slot 1 empty: slot 1 takes the hit.
#. Both full: the next free pool entry of the half takes ``{hit, old head, epoch}`` and the head points at it. When the
   128 pool entries of the half are used, the hit is dropped and counted in ``DROP_POOL``.

Pool entries are taken in order from index 0 at the start of each fill, and the whole half is freed when its epoch
closes. The insert queue holds each hit from its arrival until its merge, or, for a chain insert, until its pool
entry is written. Each bank takes its own hits oldest first, so a busy bank holds up only its own hits, and the two
slots of a bucket are filled in lane order. An insert to a bucket whose write is still in the pipeline uses that
write's value, and reads of one bank stay at least two cycles apart so that the value is always forwarded. A merge
that takes a pool entry offers its pool write to the pool arbiter from the next cycle, so an uncontended pool write
frees the bank's pool write register before the bank's next merge, and a run of chain inserts in one bank takes two
cycles a hit like slot inserts. A chain insert whose pool write still finds the register busy (the pool was contended)
keeps its age and reads its bucket again, so later hits of its bank can take pool entries first. The order of chain entries, and which hits of an overflowing fill take the
last pool entries, is therefore free, among banks and within one. It is not visible outside except through those
drops, because a lookup returns every match of its window.

Fill start
~~~~~~~~~~

Each bank starts the new fill on its own. It starts once it has merged its queued hits of the old fill, written its
merged word, its pool writes and its scrub writes, and no lookup port holds a request of the closed epoch, whose half
the new fill writes (the ports end such requests within a few cycles, see below). The ports' flag covers every held
request whose epoch is not the open one, so a request of the filling epoch or of an older one holds the start as well.
It is read from the third cycle after the boundary reaches the insert unit, so that it shows the release. A port that
is sent such a request in every cycle in which it holds a credit keeps every bank, and with them ``ts_filled``,
waiting until the requests stop. The engines send no lookup for a retired candidate (Engines), so in the block the
wait ends a few cycles after the release. The two fills use different halves of every bank and of the pool, with one
pool allocation counter per half, so the other banks do not wait for a busy one. Hits of the new fill enter the queue
behind the boundary and wait only for their own bank. The boundary completes when every bank has started, and the
partition then pulses ``ts_filled``. A second boundary waits in the deskew buffer until the first has completed.

The fill scrubs rows ``32 k`` to ``32 k + 31`` of each bank, in fill number k modulo 4 of that half: each such row
that no insert of the fill has touched is written with the empty bucket of the new epoch. Scrub writes use the insert
side's idle cycles of their bank: a scrub write is loaded whenever the bank's request register is free and the bank
can load neither a write nor a read, because no hit of the fill is queued for it or a read was granted in that cycle
(reads stay two cycles apart). A bank keeps one touched bit for each row of its
scrub window, set when an insert of the fill reads that row, and the scrub skips a touched row, because that insert
writes the row with the new epoch anyway. A scrub write that is still missing when the next boundary arrives is made
before its bank starts the next fill. Every bucket of a half is therefore rewritten at least once in four fills of
the half. A bucket left untouched would alias after eight fills of its half (16 epochs), so the scrub keeps a margin
of four fills.

Clearing sweep
~~~~~~~~~~~~~~

After a core reset the SRAM contents are random. The insert unit writes the empty bucket (epoch 0) into all 256 words
of the four banks in parallel, 256 cycles. Only then do the lookup ports return their credits and the partition accept
lane words. The pool needs no clearing, because only chain heads written after the sweep lead into it.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank and the pool has an arbiter with two requester sides: the insert side (insert reads and writes, scrub,
sweep, pool allocation) and the lookup side (``ENGINES`` ports). When both sides request, the insert side wins
unless it had the SRAM in the previous cycle, so under full load the sides alternate. While the partition is urgent,
the insert side also wins the contested cycles after its own, except that a lookup side that has lost 16 contested
cycles in a row wins the next one. The insert side then gets 16 of every 17 contested cycles. The partition is urgent
from the cycle after its deskew buffer holds 8 words or more, holds an armed marker or a release waiting for its
marker, or its insert queue holds a boundary, until none of these holds. A cycle that the insert side leaves idle
goes to the lookups without costing the insert side its next turn. Among the ports, the grant goes round robin.
The grant, address and enable multiplexers and the SRAM pins are all in the request cycle, and the SRAM output goes
straight into a register next to the macro.

A waiting lookup side therefore gets its bank or the pool within 17 cycles, and each waiting port within
17 x ``ENGINES`` cycles (68 at four engines, 85 at five), urgent or not. A port serves its requests in order, so a
request also waits for the accesses of up to three requests ahead of it, each bounded the same way.

Lookup
~~~~~~

A request names one bucket through its layer and straw start (the window lies in one group). The port checks the
request's epoch against the open epoch (the release epoch minus one). A request of any other epoch gets a single
result with ``last`` and ``retired`` set. Otherwise the port reads the bucket, returns each slot whose hit is of the
requested layer, inside both windows and of a non-empty slot, and then walks the chain when the bucket's epoch matches.
Each pool entry whose epoch matches is filtered the same way. The walk ends at a cleared next pointer or an entry of
another epoch. When the epoch closes during a walk, the port ends the request at its next step with a result that has
``last`` and ``retired`` set.

Uncontended latency, in core cycles from the engine's issue register:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot hit
     - First chain entry
     - Second chain entry
   * - 0
     - engine issue register
     - same
     - same
   * - 1
     - port input register
     - same
     - same
   * - 2
     - bank select register
     - same
     - same
   * - 3
     - grant, bucket access
     - same
     - same
   * - 4
     - bucket output register
     - same
     - same
   * - 5
     - filter, result register
     - pool grant and access
     - same
   * - 6
     - engine input register
     - pool output register
     - same
   * - 7
     -
     - filter, result register
     - pool grant and access
   * - 8
     -
     - engine input register
     - pool output register
   * - 9
     -
     -
     - filter, result register
   * - 10
     -
     -
     - engine input register

The 10-cycle limit holds for a hit in a slot or in the first two chain entries, and for a request whose bucket is of
another epoch or has no chain (its last result leaves at cycle 5).

Engines
-------

Each engine keeps up to 64 seeds in its store of two 64 x 64 SRAMs, a ring written once per seed (seed bits 95:32 in
one SRAM, 31:0 in the other). Every seed that an engine takes is written, with or without steps. Six slots follow
candidates: a free slot reads the oldest waiting seed from the ring, or a seed written into its own entry (below),
and keeps only what the walk changes (layer, position, layer mask, the step's centre and best key) with the seed
fields that stepping needs. A candidate stays in its slot, and keeps its store entry, from its first step until its
road leaves. One step takes a candidate from layer
``L`` to ``L+1``:

#. ``position = clamp(position + slope)`` to 0 .. 2^19 - 1.
#. ``c = min(2047, position[18:8] + position[7])`` (rounded straw).
#. Straw window ``max(0, c - straw_halfwidth)`` to ``min(2047, c + straw_halfwidth)``; drift window
   ``max(0, drift_centre - drift_halfwidth)`` to ``min(1023, drift_centre + drift_halfwidth)``.
#. The window is split at group boundaries (one or two requests). Each goes to the partition ``straw[10:9]`` of its
   group.
#. Among all hits of layer ``L+1`` in the window, the best is the least by ``(|straw - c|, |drift - drift_centre|,
   straw, drift)``. If one exists, bit ``L+1`` of the layer mask is set, and with ``recentre`` the position becomes
   ``{straw, 8'b0}``.
#. The candidate's layer becomes ``L+1``.

After the step to ``last_layer`` the road is sent straight from the store's read registers: the ring entry is read
again for the seed's unchanging fields, and the slot adds position, reached layer and mask. A seed with ``last_layer``
not above ``first_layer`` takes a slot like any other and ends at its first start, without a lookup, with a complete
road. This holds also when its timeslice closes before the road leaves. The store is therefore read twice per seed
after its write, once into a slot and once for the road, whatever the seed's length. A slot's step loop is at least
nine cycles, so six slots give a peak of about 0.67 steps per cycle.

A road that leaves incomplete carries the state before the step that the close cut short. A step whose requests all
came back before the close counts, and if it was the last step, the road is complete. ``ENGINE_STEPS`` counts the
steps that were searched in full.

At each release, every candidate in the store is of the epoch that closes, so the engine retires every waiting ring
entry and every walking slot, in flops. A retired candidate leaves as a road with ``incomplete`` set, without another
lookup. So does a candidate whose lookup comes back retired. The engine issues a request only while it holds a credit
of that port, and takes one result a cycle from each partition.

The ring is written at its write pointer, and free slots read at its head, the oldest waiting entry of the open
timeslice. A release moves the head to the write pointer, so the entries that it retires never stand in the way of
the next timeslice's seeds. They leave from the retire pointer as roads of the seed alone, in ring order, and each
stays in the ring until its road has left.

An entry read into a slot leaves the ring only when the retire pointer stands at the head. Otherwise, which is the
case whenever retired entries are left, the entry stays in the ring as a placeholder, marked in its slot. When the
write pointer reaches an entry that a slot holds, it steps over it, in a cycle without a write, and that entry
becomes a placeholder as well, but only if an entry outside the ring is left that no slot holds. Otherwise the
seed waits for the held entry. The head and the retire pointer pass placeholders without a store read, one a cycle,
and an entry leaves the ring when the retire pointer passes it.

A slot whose road has left while its placeholder is still in the ring does not read at the head. It takes the next
seed that its engine is given into that entry and reads it from there. When no seed has come for 15 cycles while an
entry waits at the head and no slot is free without a placeholder, such a slot takes the newest ring entry instead.
If that entry is a placeholder, it leaves the ring first: the write pointer steps back over it, and its slot then
holds it outside the ring, or is free if its road has left; one such step a cycle. If it is a waiting seed, the slot
reads it, the write pointer steps back over it, and the slot writes the seed into its own entry in the cycle that
loads it and walks it there. The engine takes no seed from that read until that write. Between the retire pointer
and the head every entry is thus retired or a placeholder.

Every entry of a store holds a seed whose road has not left, belongs to a slot, or lies outside the ring, where the
write pointer reaches it. A seed is written when the engine has a free slot with a placeholder, or when the ring has
fewer than 64 entries from the retire pointer to the write pointer and no slot holds the entry at the write pointer.
An engine therefore takes a seed whenever fewer than 64 of its entries hold a seed whose road has not left, one
cycle later for each held entry that the write pointer steps over, two cycles later while a slot moves a seed and
one more for each slot that moves one right after it, and holds at most 64 seeds, those in its slots included. This holds also while no road leaves for any time: a slot's
placeholder takes a seed without a read.

The store does one operation a cycle, in this order: a write (a moved seed, then a seed from the link), a road read
for a slot whose walk has ended, an entry read into a slot (a slot's own entry first, then the head, then the newest
waiting seed that a slot moves), and a road read at the retire pointer. A road holds the store's read registers from its read
until the road output takes it, and no read starts meanwhile. With a seed write between, one engine thus sends a road
every four cycles at most, every three without. A write leaves the read registers as they are.

Roads of one engine leave in the order of their reads, so a walk's road can pass retired roads of the same engine.
Seeds go to the engine with a free entry, round robin. Roads leave round robin among the engines, and engines in which
a slot waits behind the offered road go first: a slot whose walk has ended and waits for its road read, a slot that
waits to read its own entry, or a free slot while an entry waits at the head.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``core_clk``
     - 6.25 ns
     - everything but the lane write sides and the APB slave
   * - ``rx_clk0`` to ``rx_clk3``
     - 8.333 ns
     - lane receiver and elastic buffer write side of one partition
   * - ``pclk``
     - 20 ns
     - APB slave

The rx clocks and ``pclk`` are asynchronous to every other clock. Crossings: the elastic buffer's Gray pointers
(two-flop synchronizers), the APB request and acknowledge toggles with their held data, the partition's drop counter
of the rx side (Gray coded), and the reset synchronizers.

Resets
------

All resets are active low, asserted asynchronously in their own domain and released through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it resets
     - Minimum length
   * - ``rst_core_n``
     - the whole core domain (partitions and top), every lane's write side (through its rx synchronizer), and the pclk
       side of the APB handshake (through a pclk synchronizer). After it, the partitions run the clearing sweep.
     - 80 ns (four ``pclk`` cycles)
   * - ``rst_rx<N>_n``
     - lane N's write side, and, as a synchronous clear through a core synchronizer, the read side of its elastic
       buffer. The lane then drops words until its next marker.
     - 40 ns (four ``rx_clk`` cycles and six ``core_clk`` cycles, so that both synchronizers see it)
   * - ``rst_apb_n``
     - the pclk side of the APB bridge, and, as a synchronous clear through a core synchronizer, the core side of the
       handshake. Register values are kept.
     - 80 ns (four ``pclk`` cycles)

A reset of another domain never clears a core flop asynchronously, because that flop may feed logic that is still
running. Where a reset crosses into ``core_clk``, it is synchronized and applied as a synchronous clear that also
discards anything read after the source side was cleared.

Lane words that arrive while the lane's write side is in reset are lost and not counted. After the reset, the lane
receiver drops data words until the first marker without counting them, also those outside its straw range, and
the partition counts in
``DROP_NO_TIMESLICE`` the words that reach the deskew buffer before the clearing sweep ends or outside a released
timeslice.

No port accepts a transfer while the logic behind it is in reset: ``seed_ready`` is low, ``road_valid`` is low, an APB
transfer ends with ``apb_pslverr``, and lane words are dropped.

Scan
----

``test_mode`` switches every clock root (``rx_clk`` in each partition, ``pclk`` in the top) to ``core_clk`` through
``hdb_clock_mux``, opens every clock gate through its test input, and makes every reset synchronizer pass its raw pin.
In ``shift`` mode ``scan_en`` is 1 and ``core_clk`` runs at 40 ns. The tester holds the reset pins inactive in
``shift``. The clock multiplexers switch without glitch protection, so a full reset follows every exit from
``test_mode``. Every flop is a scan flop. The partition has two chains. The top has eight, chain k passing through
chain k mod 2 of partition k/2 and then a share of the top's own flops. No chain ends on a synchronizer's first
stage.

Budgets
-------

Insert load
~~~~~~~~~~~

A lane delivers at most one word per ``rx_clk`` cycle, 0.75 words per core cycle. Hashed uniformly, that is 0.19
inserts, or 0.375 accesses (a read and a write), per bank per core cycle. When both sides request, the insert side
gets 0.5 of a bank. A fill also needs 32 scrub writes per bank in the insert side's idle cycles. At full lane rate and
full lookup load a timeslice of W lane words lasts 4W/3 core cycles, and the insert side needs
``0.375 x 4W/3 + 32 <= 0.5 x 4W/3``, so W must be at least 192. We state a minimum timeslice of 320 lane words, which
leaves 40% margin.

Each bank has two read-modify-writes in flight, so it takes an insert every two cycles when it gets the SRAM whenever
it asks, chain inserts included. Hits leave the insert queue oldest first per bank, so a busy bank holds up only its
own hits, until its hits fill the queue. Behind the queue, the lane's words wait in the deskew buffer (12) and the
elastic buffer (13 usable), 25 words in all. While they pile up, or a marker or a boundary holds them, the partition
is urgent (Bank arbitration) and the insert side gets 16 of every 17 contested cycles, so each bank takes at least
0.47 inserts a cycle under full lookup load, 1.88 words a cycle for four banks against the lane's 0.75. The backlog
then shrinks, except while the queue is full of one bank's hits, when it grows by at most 0.75 - 0.47 = 0.28 words a
cycle.

The longest wait comes at a fill boundary. Its parts, in core cycles at full lane rate:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Notes
   * - Release, this partition's marker first, 12 words ahead of the last
     - up to 28
     - the timeout and the round trip of 4; the lane's words collect in the deskew and elastic buffers (21 words)
       while the queue, urgent from the arming, goes on with the old fill
   * - Release, this partition's marker last
     - 4
     - counted from the arrival at entry, while the words ahead of the marker still pass into the queue
   * - Old fill's last merges in the busiest bank
     - 16
     - at most 8 queued hits, chain inserts included, two cycles each; no lookup reads a bank between the release
       and the open of the next timeslice, which waits for every partition's ``ts_filled``
   * - Scrub writes still missing
     - 0 at the budgeted load, up to 32
     - one a cycle in that bank, after its last merge
   * - Closed epoch's lookups and fill start
     - 5
     - flag read from the third cycle after the boundary, the start cycle, the first read

The backlog that stands at the boundary and its growth after it add up:

- First partition. At the release 21 words stand behind its marker, 12 in the deskew buffer and 9 in the elastic
  buffer. The hits ahead of the marker (at most 8 queued and 11 in the deskew buffer at the arming) have 28 urgent
  cycles. The lookups take at most 2 of them in any bank, one after every 16 lost, so each bank merges at least
  13 hits, two cycles a hit, and q of them are still queued at the release only when 13 + q of these 19 hash to one
  bank. The banks start 5 cycles after the boundary, while the queue takes 8 - q of the words behind the marker and
  4 more arrive, which leaves 16.75 + q words in the deskew and elastic buffers. The busiest bank's 2q cycles of old
  merges, uncontested after the release, then add at most 0.25 x 2q words, so the peak is 16.75 + 1.5q. With at
  most 18 of the 19 hits in one bank, q is at most 5 and the peak at most 24.25 of 25 words. All 19 in one bank is a
  hot spot (below): q is then 6 when a lookup takes any of that bank's 28 cycles, and the peak of 25.75 can drop
  one word. Behind the peak the backlog drains at up to 1.25 words a cycle.
- Last partition. Its release comes 4 cycles after its arrival, while the words ahead of its marker still pass into
  the queue, and urgency from 8 words on keeps the deskew buffer's 12 words as its standing backlog. The boundary can
  meet 8 old hits of one bank in the queue, whose 16 uncontested cycles free an entry every two cycles and add
  0.25 x 16 words, and the bank's own fill start adds 0.75 x 2, 17.5 of 25 words in all.
- At the budgeted load the scrub ends long before the boundary: the 80 hits that a bank takes of a 320-word
  timeslice need 160 accesses and the scrub 32, while the lookups take at most 0.15 of the bank (Throughput), which
  leaves the insert side 360 of the 427 cycles, and a scrub write takes any cycle in which its bank cannot load a
  read. A scrub write is still missing at a boundary only when one bank takes about half of a timeslice's hits. Such
  writes then hold up only that bank's new hits, one a cycle.

Urgency never holds up a fill start. Requests of the closed epoch end in their port without a bank read (Fill
start), and a bank whose old hits and scrub writes are done asks for no cycle until it starts. With uniformly hashed
hits the backlog drains within a few dozen cycles after a boundary, and the lookups get their share again.

A run of one bank's hits faster than 0.47 a cycle (63% of full lane rate with every hit in that bank) outgrows the
buffers whether or not a boundary falls in it. That is a hot spot, which this budget does not cover. While it lasts,
the partition stays urgent. The hot bank gives each waiting port an access within 68 cycles at four engines (Bank
arbitration), and the port's requests to other banks wait behind that access, so the lookups of the whole partition
slow down but go on. The lane's excess words fill the elastic buffer, which drops and counts them (``DROP_FULL``).
The partition still takes its release, unless the buffer drops the marker itself (Timeslices and epochs).

Pool
~~~~

A half has 512 buckets of two slots and 128 pool entries. With n hits hashed uniformly, the expected number that
overflow into the pool is 53 at n = 512 and 143 at n = 768. We state at most 512 hits per lane and timeslice. Beyond
that, hits are dropped and counted once the pool is full.

Throughput
~~~~~~~~~~

The sustained goal is 0.4 steps per engine per cycle with uniformly hashed hits at full lane rate, for any seed supply
that offers the engines enough work. The fullest load is a source that offers a seed of the open timeslice whenever
``seed_ready`` is high (first layer 0 to 3, last layer 31, straw half width 3) while ``road_ready`` stays high. It
fills every store, so each release retires up to 64 ring entries per engine, and the goal holds there as well.

A slot walks one candidate at a time, and a step takes the request issue, the lookup latency (6 to 10 cycles) and the
merge, at least nine cycles, so six slots give a peak of about 0.67 steps per cycle. At full lane rate with every engine
stepping, the lookups wait for bank grants, and 3/8 of the steps issue two requests: at a straw half width of 3 a window
crosses a group boundary when its centre modulo 16 is 0 to 2 or 13 to 15. In simulation at that load, with the fullest
seed supply and 320-word timeslices, a step took 12.4 cycles at four engines and 12.7 at five, so six busy slots give
0.47 to 0.48 steps per cycle. A step issues 1.375 requests on average, so five engines at 0.45 issue 3.1 requests per
cycle, 0.19 per bank of the 16. With the insert side's 0.375 a bank is then busy 0.57 of its cycles, and the insert
side's half of a contested bank still covers its 0.375 and the scrub writes (see the insert load).

The rest of the budget is the time that slots spend without a candidate. A timeslice of the shortest length (320 lane
words) lasts T = 427 core cycles.

- From the release to the open of the next timeslice, about 12 cycles pass at full lane rate, while the last fill
  pulses come in. Walks of the closed timeslice end meanwhile, at their next result.
- After the open, the seed input passes one seed every two cycles, round robin, so the engine served j-th in the
  round (j = 1 to ``ENGINES``) gets its k-th seed about 2(k - 1) x ``ENGINES`` + 2j cycles later. Its six slots wait
  about 5 x ``ENGINES`` + 2j cycles on average, 35 at five engines for the engine served last. The order rotates, so
  every engine is served last at some releases.
- At two engines and the fullest load every ring is full at the release, so a release retires 64 entries per
  engine, and each seed write also waits for ring room, that is for a retired road to leave the ring. Retired roads
  leave after the slots' roads.
- A slot whose walk has ended waits for the road in its engine's read registers to leave, within about ``ENGINES``
  cycles because the road link serves engines with a waiting slot first, and for at most one seed write. Its road read
  and the two read stages take three cycles and its take about ``ENGINES`` more. The slot is then free in the next
  cycle, its entry read waits at most for one seed write, and the two read stages and the load follow. That is about
  2 x ``ENGINES`` + 7 cycles, 17 at five engines. A walk of about 30 steps takes about 370 cycles, so in the shortest
  timeslice a slot ends at most one walk before the release.

At five engines, a slot of the engine served last thus waits about 12 + 35 + 17 = 64 of the 427 cycles, so its slots
are busy 85% of the time. At 12.7 cycles per step that gives 0.40 steps per engine per cycle, which meets the goal
with little margin. Fewer engines or longer timeslices give more. In simulation with the fullest seed supply, the
rate was 0.46 at four engines and 0.44 at five with 320-word timeslices, and 0.473, 0.453 and 0.440 at two, four and
five engines with 512-word timeslices. The testbench's ``workload`` run gives 408 steps per 1000 cycles, and 442 with
the seed link kept full.

Retired entries cost the walks little time. Free slots read at the head, past them, and a retired road is read only when
no seed write, no slot's road read and no entry read wants the store. While retired entries are left, a slot whose
road leaves keeps its placeholder in the ring and waits for its engine's next seed, about 2 x ``ENGINES`` cycles at
the fullest seed supply, or for the retire pointer to pass the placeholder, instead of reading at the head. A slot that ends its walk or becomes free while a
retired road is on its way waits for it to leave, which the road link's preference keeps within about ``ENGINES``
cycles. Their load on the road link is bounded by the seed input: every accepted seed gives one road, and the seed input
takes at most one seed every two cycles, so on average the road link carries at most 0.5 roads per cycle. At a release
with full stores, up to 64 roads per engine wait, the slots' roads included (320 at five engines). An engine sends a
retired road every four cycles while seed writes come between its reads, so they leave at one per cycle, or at
``ENGINES`` / 4 per cycle when that is less. At two engines that is 0.5 per cycle, equal to the seed input's rate, so
the rings regain room as fast as the seed input can fill them. The burst takes about 2 x 64 / 0.5 = 256 cycles at two
engines and 5 x 64 = 320 at five, plus the cycles in which no engine has a road ready. The next timeslice's seed writes,
entry reads and walks' roads go first and lengthen the burst, so this is an estimate, not a bound, and it has not been
measured in simulation. While a burst lasts, the entries that slots read stay in the ring as placeholders (Engines).

Each store does three operations per walked seed (its write, its read into a slot and its road read) and two per seed
that leaves as a retired road. Seeds come round robin, on average at most 0.5 / ``ENGINES`` per engine per cycle, so a
store works in at most three quarters of the cycles at two engines, and 0.3 of them at five. An entry read waits at most
for one write, because the seed input passes at most one seed every two cycles, for the road in the read registers to
leave, and for the road reads of slots whose walks have ended.

Floorplan
---------

The outline is long and narrow, between the link deserializers (south) and the track fitter (north). Partitions sit
in a row, two on each side of the top logic: ``u_part0`` (R0), ``u_part1`` (R0), top logic, ``u_part2`` (MY),
``u_part3`` (MY), so every partition has its lane pins on the south edge and its link pins on the edge that faces
the centre. Seeds enter on the west edge, roads and ``core_clk`` on the north edge at the centre, APB and test on the
east edge. The floorplan sizes are derived in ``doc/floorplan.rst`` from the synthesized area.

RTL freeze
----------

The RTL is frozen. It was frozen after the first full pass of both levels through layout and a whole sign-off run.
Those runs called for one change, the elastic buffer's entries as a packed array, so that the sign-off's comparison
of registers can read them. Their other misses lie in the layout and its flow: setup paths that the repairs have
not yet closed, router violations and electrical limits, listed with their figures in ``signoff/pending``. The frozen
outline is derived in ``doc/floorplan.rst`` from the frozen RTL's synthesized cell area: the partition is
1054.56 x 1120 um, the top logic 1455.36 x 1120 um, and the die 5894.88 x 1140 um (6.72 mm2).

From the freeze on, a change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and the
commit that makes it names that reason.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The top wires ``scan_in[2p+1:2p]`` to partition ``p``'s ``scan_in`` pins, where it had tied them low.
     - The whole sign-off of top run 16 (equivalence and register comparison) found the partitions' 8 ``scan_in``
       pins driven differently in the routed netlist, where layout stitches chain k from ``scan_in[k]`` into
       partition k/2, than in the RTL. The RTL now makes the connection that layout keeps.
   * - The deskew buffer computes its late-marker flag a cycle ahead, from the head's and the release number's next
       values, into a register. ``ts_arrived_number`` leaves a register loaded in the arrival cycle. The partition
       registers ``partition_index`` at its pin and its units read the register.
     - The whole sign-off of partition run 18 missed setup by 0.908 ns from the deskew head register through the
       compare into the head's clock gate, by 0.583 ns at ``ts_arrived_number``, and by 0.101 ns in shift from
       ``partition_index`` into the insert unit. With ``test_mode`` low, the deskew buffer's outputs are the same as
       before in every cycle, the arrival number in every cycle of its pulse (``make formal``).
   * - The deskew buffer reports an arrival as the marker enters it and holds the marker's release until the marker
       reaches the head. The elastic buffer counts the markers that it holds, and a partition whose marker waits
       there reports an arrival without a number (``ts_arrived_unnumbered``, a new partition output). Each insert
       bank starts the next fill on its own, with a pool allocation counter per half, and a merge that takes a pool
       entry offers its pool write from the next cycle.
     - A simulation of the block at its ports against the requirements found a partition that dropped a lane word at a
       fill boundary at full lane rate (``DROP_FULL`` 1 in about 80,000 partition-timeslices), and a partition that
       missed a release behind its own insert backlog (``DROP_NO_TIMESLICE`` and timeout releases with markers
       within 4 words, and within 2 words with a backlog past the deskew buffer). The insert load budget now derives
       the wait at a fill boundary.
   * - The engines write every seed into the store, also one without steps, which ends in a slot with a complete
       road. A release retires the ring's waiting entries behind a retire pointer, from which their roads leave,
       while free slots read the next timeslice's entries at the head. ``ENGINE_MAX_LATENCY`` comes from a
       saturating count per request.
     - Simulation at the ports found three faults. With ``road_ready`` low, a seed without steps held the seed
       input until its road left: 4 of 40 such seeds were taken. Under a seed source that keeps the seed link busy,
       the engines reached 0.30 steps per engine per cycle (goal 0.4), because retired entries at the ring's head
       kept the slots empty. A walk of a 128-entry chain read 6 in ``ENGINE_MAX_LATENCY``. Now all 40 seeds are
       taken, the rate is 0.473, 0.453 and 0.440 at two, four and five engines with 512-word timeslices, and the
       long walk reads 255.
   * - While the partition is urgent (Bank arbitration), the bank and pool arbiters give the insert side every
       contested cycle but the one after the lookups have lost 16 in a row. A scrub write takes every slot in which
       its bank can load neither a write nor a read.
     - Simulation of the partition with the real timeslice control dropped 3 to 5 lane words over 40 timeslices at
       fill boundaries with the partition's marker 12 words first, and left up to 25 scrub rows missing at a
       boundary (Design review, A1 and A2). Under a hot spot, an insert side that took every contested cycle gave
       the hot bank's lookups none for up to 574 cycles, and every lookup of the partition waited behind them.
   * - The deskew buffer's arrival number register loads whenever the buffer holds no marker and one enters it or
       waits in the elastic buffer, and at an arrival at the head. ``ts_arrived_number`` is the same as before in
       every cycle of the ``ts_arrived`` pulse; between pulses it may change.
     - The whole sign-off of partition run 36 missed setup by 0.343 ns from ``ts_release`` through the arrival
       condition into the number register's clock gate. ``make formal-arrival`` proves every other output and
       register of the buffer the same as before the change in every cycle (Design review, Arrival number
       loads).
   * - The lookup port selects the arriving bucket with a one-hot register a bank, compares a hit with the
       window's first and last straw and drift, the last ones summed from the entry, and chooses its pool request
       by the head's finish last. Every output is the same as before in every cycle.
     - The whole sign-off of partition run 40 missed setup by up to 0.235 ns from the lookup port's bank register
       through the bucket read mux and the window compare into the pool request, the head state and the result
       offset. ``make formal-lookup`` proves every register and output of the port the same as before the change
       (Design review, Lookup port select and window compare).
   * - A marker that its partition reported without a number is checked against its release as it enters the
       deskew buffer, and a mismatch is counted in ``MARKER_MISMATCHES``.
     - Simulation at the ports found a marker with a wrong number uncounted while its partition's backlog held it
       in the elastic buffer, the only case of a slipped lane number that ``MARKER_MISMATCHES`` did not show.
   * - An entry that a slot holds inside an engine's ring stays there as a placeholder, which the head and the
       retire pointer pass and the write pointer steps over when that finds room. A free slot whose placeholder is
       still in the ring takes the engine's next seed into that entry, or moves the newest waiting seed into it when
       no seed comes while entries wait. The ring keeps no hole.
     - Simulation at the ports found an engine that stopped taking seeds while its store held few: the write pointer
       stopped at the entry of a long walk, and the entries read between two releases kept their room until the
       retired roads before them had left (118 of 260 seeds held at four engines while no road left). The
       ``seed_holds`` run now holds 260 of 260 in each of its holds (Design review, Store placeholders).
