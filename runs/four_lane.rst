Four-lane run
=============

We run the ``skew`` case of the top-level testbench with each lane clock at a phase of its own and up to 12 lane words
of skew between the lanes, at full lane rate, on the RTL and on the routed top with the routed partition in its four
copies. A monitor bound into the bench and into each partition follows every lane word from its pins to the insert
queue, and records the occupancy of the lane's buffers. ``make four-lane-run`` (``checks/four_lane.py``) writes this
record to ``build/checks/four_lane/four_lane.rst`` from the runs below.

The netlist runs read the routed netlists of the build folder: ``padma_hdb.v`` (SHA-256 d92ff3c87b40de07) and
``hdb_partition.v`` (SHA-256 3cc9152aad189aa3). They use the kit's Verilog models of the cells and SRAMs with the
cells' timing off, and start from unknown values.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - rx_clk0 to rx_clk3 phase (ns)
     - Largest skew (lane words)
     - Bench
     - Result
   * - rtl_a
     - RTL
     - 1.1, 6.4, 3.3, 7.7
     - 12.79
     - pass
     - PASS
   * - rtl_b
     - RTL
     - 7.9, 0.6, 5.6, 2.2
     - 12.88
     - pass
     - PASS
   * - netlist_a
     - routed netlists
     - 1.1, 6.4, 3.3, 7.7
     - 12.79
     - pass
     - PASS
   * - netlist_b
     - routed netlists
     - 7.9, 0.6, 5.6, 2.2
     - 12.88
     - pass
     - PASS

Skew applied
------------

The skew of a timeslice is measured at the pins, from the first lane's marker to the last one's, in lane words of
8.333 ns. The case places the markers up to 12 words apart, and the phases add to that or take from it. The lane that
comes last is given in parentheses.

.. list-table::
   :header-rows: 1

   * - Timeslice
     - rtl_a
     - rtl_b
     - netlist_a
     - netlist_b
   * - 1
     - 12.64 (1)
     - 11.12 (1)
     - 12.64 (1)
     - 11.12 (1)
   * - 2
     - 12.64 (1)
     - 11.12 (1)
     - 12.64 (1)
     - 11.12 (1)
   * - 3
     - 11.36 (0)
     - 12.88 (0)
     - 11.36 (0)
     - 12.88 (0)
   * - 4
     - 12.53 (3)
     - 11.59 (3)
     - 12.53 (3)
     - 11.59 (3)
   * - 5
     - 11.37 (1)
     - 10.40 (1)
     - 11.37 (1)
     - 10.40 (1)
   * - 6
     - 12.64 (1)
     - 11.12 (1)
     - 12.64 (1)
     - 11.12 (1)
   * - 7
     - 12.16 (3)
     - 12.19 (3)
     - 12.16 (3)
     - 12.19 (3)
   * - 8
     - 12.64 (1)
     - 11.12 (1)
     - 12.64 (1)
     - 11.12 (1)
   * - 9
     - 11.36 (0)
     - 12.88 (0)
     - 11.36 (0)
     - 12.88 (0)
   * - 10
     - 12.37 (1)
     - 11.40 (1)
     - 12.37 (1)
     - 11.40 (1)
   * - 11
     - 11.63 (2)
     - 12.60 (2)
     - 11.63 (2)
     - 12.60 (2)
   * - 12
     - 12.79 (3)
     - 11.32 (3)
     - 12.79 (3)
     - 11.32 (3)
   * - 13
     - 11.74 (0)
     - 12.28 (0)
     - 11.74 (0)
     - 12.28 (0)
   * - 14
     - 11.84 (1)
     - 11.81 (1)
     - 11.84 (1)
     - 11.81 (1)
   * - 15
     - 12.16 (3)
     - 12.19 (3)
     - 12.16 (3)
     - 12.19 (3)
   * - 16
     - 12.64 (1)
     - 11.12 (1)
     - 12.64 (1)
     - 11.12 (1)
   * - 17
     - 11.36 (0)
     - 12.88 (0)
     - 11.36 (0)
     - 12.88 (0)
   * - 18
     - 12.37 (1)
     - 11.40 (1)
     - 12.37 (1)
     - 11.40 (1)

Occupancy and words
-------------------

Each cell gives partitions 0 to 3 in order. ``ELASTIC_MIN`` and ``ELASTIC_MAX`` are the partition's registers, read
over APB at the end of the run, which see the elastic buffer from ``core_clk``. The monitor samples every core cycle:
the elastic buffer from its write pointer, the deskew buffer with the marker at its head, and both together. The wait
runs from the partition's arrival to the release, in core cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - ELASTIC_MIN
     - ELASTIC_MAX
     - Elastic peak
     - Deskew peak (of 12)
     - Held (of 25)
     - Longest wait (of 24)
     - Words
     - Lost
     - Misaligned
   * - rtl_a
     - 0, 0, 0, 0
     - 5, 5, 6, 4
     - 7, 7, 8, 6
     - 12, 12, 12, 12
     - 19, 18, 19, 18
     - 18, 18, 18, 17
     - 5800, 5802, 5811, 5793
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - rtl_b
     - 0, 0, 0, 0
     - 4, 6, 5, 4
     - 6, 8, 7, 6
     - 12, 12, 12, 12
     - 17, 19, 18, 17
     - 16, 19, 18, 17
     - 5800, 5802, 5811, 5793
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - netlist_a
     - 0, 0, 0, 0
     - 5, 5, 6, 4
     - 7, 7, 8, 6
     - 12, 12, 12, 12
     - 19, 18, 19, 18
     - 18, 18, 18, 17
     - 5800, 5802, 5811, 5793
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - netlist_b
     - 0, 0, 0, 0
     - 4, 6, 5, 4
     - 6, 8, 7, 6
     - 12, 12, 12, 12
     - 17, 19, 18, 17
     - 16, 19, 18, 17
     - 5800, 5802, 5811, 5793
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Deskew depth
------------

The specification (section Timeslices and epochs) releases a timeslice when every partition has arrived, or 24 core
cycles after the first arrival, which it sizes for 12 lane words of skew plus the release round trip. At the full skew
the first partition to arrive holds its marker at the head of its deskew buffer for 12 lane words and the round trip,
while its lane goes on delivering a word every 8.333 ns. More words then arrive behind the marker than the deskew
buffer's 12 entries, the marker among them, can hold, so its depth alone does not cover the skew and the round trip.
The specification does not ask it to: the words collect in the deskew buffer and then in the elastic buffer, 12 + 13
entries against a longest wait of about 20 lane words.

In these runs the deskew buffer filled to 12 of its 12 entries, a margin of 0, in 16 of the 16 partitions of the runs,
and the rest waited in the elastic buffer. Both buffers together held at most 19 entries, a margin of 6 against the
specification's 25. The longest wait at the head of a deskew buffer was 19 core cycles, 5 cycles (3.8 lane words)
inside the timeout of 24.

Not covered
-----------

- The cells run without delays, so the runs say nothing of timing at the crossings.
- The specification gives every lane clock the period 8.333 ns and no tolerance, so the lane clocks run at 4/3 of the
  core clock's period, never drift against it, and differ only in phase. No run offsets a lane clock's frequency.
- Each run plays one case with one set of phases. The phases are chosen so that the lane that comes last also lags in
  phase in some timeslice.
- The routed netlists have no net for the deskew buffer's handshake, so the monitor rebuilds it from registers. The
  RTL runs compare the rebuilt handshake with the design's own in every cycle.

Result
------

Every run passed. Every check of the skew case held, and no word was lost or misaligned.
