Padma-HDB interface
===================

This note gives what is seen at the ports and registers of ``padma_hdb`` and of its hardened partition ``hdb_partition``.
Behaviour behind the ports is in the specification (``doc/specification.rst``). All multi-bit fields are little-endian,
bit 0 is the least significant, and ranges are inclusive.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 160 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``lane<N>_data``
     - in
     - 32
     - ``rx_clk<N>``
     - south
     - lane word, N = 0 to 3
   * - ``lane<N>_valid``
     - in
     - 1
     - ``rx_clk<N>``
     - south
     - word valid
   * - ``lane<N>_mark``
     - in
     - 1
     - ``rx_clk<N>``
     - south
     - the word is a timeslice marker
   * - ``rx_clk<N>``
     - in
     - 1
     -
     - south
     - recovered lane clock, 120 MHz
   * - ``rst_rx<N>_n``
     - in
     - 1
     - async
     - south
     - lane reset, active low
   * - ``seed_valid``, ``seed_data``, ``seed_ready``
     - in, in, out
     - 1, 96, 1
     - ``core_clk``
     - west
     - seed link
   * - ``road_valid``, ``road_data``, ``road_ready``
     - out, out, in
     - 1, 128, 1
     - ``core_clk``
     - north
     - road link
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - east
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - east
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - east
     - APB response
   * - ``pclk``
     - in
     - 1
     -
     - east
     - APB clock, 50 MHz
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - east
     - APB reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - east
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``core_clk``
     - east
     - scan chains

Links use valid/ready: a word moves in each ``core_clk`` cycle in which valid and ready are both high. Valid, once
high, stays high with the same data until the word moves. ``seed_ready`` and ``road_valid`` are low while
``rst_core_n`` is low. ``seed_ready`` rises at the third ``core_clk`` edge after ``rst_core_n`` rises, or the fourth
when the release meets an edge, and ``road_valid`` when a road is ready.

Lane word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field, data word
     - Field, marker word (``lane<N>_mark`` = 1)
   * - 31:26
     - time over threshold (not stored)
     - ignored
   * - 25:21
     - layer
     - ignored
   * - 20:10
     - straw
     - ignored
   * - 9:0
     - drift time
     - 15:0 timeslice number, 31:16 ignored

Lane N carries straws 512N to 512N+511 of every layer. A data word whose ``straw[10:9]`` is not N is dropped and
counted. A word is taken in every ``rx_clk<N>`` cycle in which ``lane<N>_valid`` is high, up to one a cycle.

Seed word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:80
     - ``seed_id``
     - returned in the road
   * - 79:64
     - ``timeslice``
     - the lane timeslice number whose hits the seed searches
   * - 63:59
     - ``first_layer``
     - layer of the seed position
   * - 58:54
     - ``last_layer``
     - last layer searched; no step is made when it is not above ``first_layer``
   * - 53:35
     - ``position``
     - straw position at ``first_layer``, unsigned, 11 integer and 8 fraction bits
   * - 34:21
     - ``slope``
     - position change per layer, two's complement, 6 integer and 8 fraction bits
   * - 20:11
     - ``drift_centre``
     - centre of the drift-time window
   * - 10:4
     - ``drift_halfwidth``
     - half width of the drift-time window
   * - 3:1
     - ``straw_halfwidth``
     - half width of the straw window, 0 to 7
   * - 0
     - ``recentre``
     - 1: the position moves to each hit found

Road word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:112
     - ``seed_id``
     - from the seed
   * - 111:96
     - ``timeslice``
     - from the seed
   * - 95
     - ``incomplete``
     - 1: the timeslice closed before the last layer was searched. A seed without steps gives a complete road, also
       when its timeslice closes before the road leaves.
   * - 94:90
     - ``hits``
     - number of layers in which a hit was found
   * - 89:85
     - ``reached_layer``
     - last layer searched (``first_layer`` if none)
   * - 84:53
     - ``layer_mask``
     - bit L is 1 when a hit was found in layer L
   * - 52:34
     - ``position``
     - position after the last layer searched
   * - 33:20
     - ``slope``
     - from the seed
   * - 19:10
     - ``drift_centre``
     - from the seed
   * - 9:3
     - ``drift_halfwidth``
     - from the seed
   * - 2:0
     - ``straw_halfwidth``
     - from the seed

Roads of different seeds may leave in any order, also those of one engine. Each accepted seed gives exactly one road.
A seed dropped as late gives none.

Seed timing
-----------

The seed pins end in a two-entry register slice at the west edge, which takes a seed whenever it has room. Behind
it, the seed input classes each seed. A seed of timeslice T goes to an engine while T is the open timeslice (its
hits are all inserted and it is not yet closed). A seed of a timeslice newer than the open one is held until T
opens, and the register slice holds the next one behind it, after which ``seed_ready`` stays low. This also holds
for seeds that arrive before the first timeslice opens. A seed older than the open one, or of a timeslice already
closed when the seed input classes it, is dropped and counted. Newer and older are decided on the 16-bit difference
``T - open`` taken modulo 2^16: 1 to 32767 is newer, 32768 to 65535 is older. A timeslice closes at the release of
the next-but-one marker, so a seed of T must be accepted before the release of T+2. Roads of T
that are still being followed at the close leave with ``incomplete`` set. The seed input takes at most one seed
every two cycles, and the register slice adds one cycle to a seed's way.

A seed of the open timeslice goes to an engine whenever one has room, whatever ``road_ready`` does and whether the
seed has steps or not. While no road leaves, the block accepts up to 64 x ``ENGINES`` + 4 seeds at its pins (260 with
four engines), besides seeds dropped as late: 64 in each engine's store, those in its slots included, one road in the
road link's register, and three seeds in the register slice and the seed input. Then ``seed_ready`` stays low until
roads leave.

An engine takes a seed whenever fewer than 64 of its store's entries hold a seed whose road has not left, however long
a walk keeps an old entry and whether or not retired roads of an earlier release still wait in it (Specification,
Engines), and however long no road leaves. Each held entry that the store's write pointer steps over delays the next
seed by one cycle, and an engine takes no seed for two cycles while one of its slots moves a waiting seed into its
own entry, and for one more for each slot that moves one right after it.

APB registers
-------------

APB follows AMBA 3 APB. Every transfer takes at least four ``pclk`` cycles in the access phase, because it crosses into
``core_clk`` and back. Reads and writes of unmapped addresses, and every transfer while either side is in reset,
end with ``apb_pslverr`` high and change nothing. The bridge answers PSLVERR until both sides are out of reset and their
handshake has restarted, at most eight ``pclk`` cycles after the later release. Writes to read-only registers are
ignored without an error. Addresses are byte addresses of 32-bit words. An address whose bits 1:0 are not 0 is
unmapped. Counters are 32 bits, saturate at their maximum and clear when 1 is written to ``CONTROL.clear``, which
also clears ``ENGINE_MAX_LATENCY`` and sets ``ELASTIC_MIN`` to 16.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4844_42\ *EE*
     - "HDB" and ``ENGINES`` in the low byte
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``clear`` (write 1, reads 0), bits 31:1 read 0, and writes to them are ignored
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 a timeslice is open, bits 7:4 open epoch, bits 31:16 open timeslice number
   * - 0x00C
     - ``RELEASES``
     - RO
     - 0
     - releases since clear
   * - 0x010
     - ``TIMEOUT_RELEASES``
     - RO
     - 0
     - releases made by the timeout, without every partition
   * - 0x014
     - ``MARKER_MISMATCHES``
     - RO
     - 0
     - arrivals with a number other than the last released plus one, and markers reported without a number whose
       number differs from their release's
   * - 0x018
     - ``SEEDS_ACCEPTED``
     - RO
     - 0
     -
   * - 0x01C
     - ``SEEDS_LATE``
     - RO
     - 0
     - seeds dropped as late
   * - 0x020
     - ``ROADS``
     - RO
     - 0
     - roads sent
   * - 0x024
     - ``ROADS_INCOMPLETE``
     - RO
     - 0
     - roads sent with ``incomplete``
   * - 0x100 + 0x80 P + 4 R
     - partition P register R
     - RO
     - 0
     - see below, P = 0 to 3, R = 0 to 31
   * - 0x400 + 0x40 E + 0x0
     - ``ENGINE_STEPS``
     - RO
     - 0
     - layer steps of engine E
   * - 0x400 + 0x40 E + 0x4
     - ``ENGINE_MAX_LATENCY``
     - RO
     - 0
     - largest issue-to-first-result latency of engine E, in core cycles, 8 bits; a latency above 255 reads 255
   * - 0x400 + 0x40 E + 0x8
     - ``ENGINE_ROADS``
     - RO
     - 0
     - roads of engine E

Partition registers, counted on ``core_clk`` unless stated:

.. list-table::
   :header-rows: 1

   * - R
     - Name
     - Description
   * - 0
     - ``WORDS_INSERTED``
     - hits written into the table
   * - 1
     - ``DROP_RANGE``
     - data words outside the lane's straw range
   * - 2
     - ``DROP_FULL``
     - words dropped because the elastic buffer was full (counted on ``rx_clk``, read through a synchronizer)
   * - 3
     - ``DROP_NO_TIMESLICE``
     - words dropped while no timeslice was released to the partition (after reset or a missed release)
   * - 4
     - ``DROP_POOL``
     - hits dropped because the overflow pool of the half was full
   * - 5
     - ``QUEUE_FULL``
     - cycles in which a word waited because the insert queue was full
   * - 6
     - ``LATE_MARKERS``
     - markers whose number equalled the last released one
   * - 7
     - ``ELASTIC_MIN``
     - least elastic buffer occupancy, sampled in every ``core_clk`` cycle from the first word read after a clear or
       lane reset (reset value 16)
   * - 8
     - ``ELASTIC_MAX``
     - largest elastic buffer occupancy seen on ``core_clk`` since clear
   * - 9
     - ``QUEUE_MAX``
     - largest insert queue occupancy since clear
   * - 10
     - ``LOOKUPS``
     - lookup requests taken by the partition's ports
   * - 11
     - ``LOOKUPS_RETIRED``
     - lookups answered with the retired flag

Any other R reads 0. Engine offsets other than 0x0, 0x4 and 0x8, and engine numbers of ``ENGINES`` or more, are
unmapped.

Partition ports
---------------

``E`` is ``ENGINES``. Buses "per engine" are packed, engine 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_clk``, ``rst_rx_n``
     - in
     - 1, 1
     - lane clock and reset (south)
   * - ``lane_data``, ``lane_valid``, ``lane_mark``
     - in
     - 32, 1, 1
     - lane word (south)
   * - ``core_clk``, ``rst_core_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``partition_index``
     - in
     - 2
     - static, the partition's place, tied at the top
   * - ``lkp_req_valid``, ``lkp_req_data``
     - in
     - E, 48 E
     - lookup request per engine
   * - ``lkp_req_credit``
     - out
     - E
     - one-cycle pulse per freed request entry
   * - ``lkp_res_valid``, ``lkp_res_data``
     - out
     - E, 64 E
     - lookup result per engine, one a cycle, no ready
   * - ``ts_arrived``, ``ts_arrived_unnumbered``, ``ts_arrived_number``
     - out
     - 1, 1, 16
     - one-cycle pulse: an arrival (Padma-HDB specification, section Timeslices and epochs), with the marker's
       number, or with ``ts_arrived_unnumbered`` high an arrival without one, which carries the last released number
       that the partition has seen; the number counts only in the pulse's cycle. ``ts_arrived_unnumbered`` high
       with ``ts_arrived`` low is a one-cycle pulse of its own: a marker reported without a number carried a
       number other than its release's
   * - ``ts_release``, ``ts_release_number``, ``ts_release_epoch``
     - in
     - 1, 16, 4
     - one-cycle pulse: release of a timeslice, its number and epoch
   * - ``ts_filled``
     - out
     - 1
     - one-cycle pulse: every word released before the last release is written
   * - ``reg_addr``, ``reg_rdata``
     - in, out
     - 5, 32
     - status register port, ``reg_rdata`` valid one cycle after ``reg_addr``
   * - ``reg_clear``
     - in
     - 1
     - one-cycle pulse: clear the status counters
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan

Lookup request (48 bits), sent by an engine only while it holds a credit of that port:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:42
     - tag, returned in each result
   * - 41:38
     - epoch
   * - 37:33
     - layer
   * - 32:22
     - straw start
   * - 21:18
     - straw width: the window is start to start + width, in one group of 16 straws
   * - 17:8
     - drift start
   * - 7:0
     - drift width: the window is start to start + width, at most 1023

Lookup result (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - tag of the request
   * - 57
     - last: no more results for this request
   * - 56
     - retired: the epoch was closed, hits may be missing
   * - 55
     - found: bits 25:0 hold a hit in the window
   * - 54:51
     - epoch of the request
   * - 50
     - source: 0 bucket slot, 1 overflow pool
   * - 49:47
     - chain depth of the hit, saturating at 7 (0 for a slot, 1 for the first hit of the chain)
   * - 46:36
     - straw start of the request
   * - 35:26
     - drift start of the request
   * - 25:0
     - hit ``{layer, straw, drift}``

Results of one request leave in the order slot 0, slot 1, chain from its head, and the last result has ``last`` set.
A result with ``last`` set may carry a hit. Results of different requests of one port may interleave. Every request
gets exactly one result with ``last`` set, and the port frees its entry (one ``lkp_req_credit`` pulse) in the same
cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two inserts to one bucket
     - the slots fill in lane order, and the second sees the first's write (forwarded inside the insert pipeline);
       the order of chain entries, and which hits of an overflowing fill are dropped, is free
   * - Insert against scrub on one bucket
     - the order is free: the scrub skips a row that an insert of the fill has read, and writes an untouched row
       before any later insert reads it
   * - Insert against lookup on one bucket
     - cannot meet: inserts write the half of the filling epoch, lookups read the open epoch's half
   * - Several lookup ports on one bank
     - round robin among the ports; the insert side wins unless it had the previous cycle, and while the partition
       is urgent every contested cycle but the one after 16 lost in a row by the lookups (Specification, Bank
       arbitration)
   * - Seed of a timeslice not yet open
     - held in the seed input, with the next seed in the edge register slice and ``seed_ready`` low behind them
   * - Seed of a closed or older timeslice
     - dropped, ``SEEDS_LATE`` counts it
   * - Roads of several engines ready in one cycle
     - engines in which a slot waits behind the offered road (a walk that has ended, or a free slot while a seed
       waits in the store) go first, round robin among them, then round robin among the others; the order is free
   * - APB transfer while the core side is in reset
     - ends with ``apb_pslverr``, nothing is read or written
   * - APB reset during a transfer
     - a transfer that the core side has not yet taken is dropped; one it has taken still executes, and the next one
       after reset starts clean
   * - Core reset during an APB transfer
     - the transfer ends with ``apb_pslverr`` and is never executed
