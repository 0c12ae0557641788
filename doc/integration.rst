Integration notes
=================

Padma-HDB is delivered as one hard block, ``padma_hdb``, with four copies of the hardened partition
``hdb_partition`` inside. This note lists what the chip level must provide and what it can rely on. Ports and
registers are in ``doc/interface.rst``.

Placement and pins
------------------

The block is long and narrow (see ``doc/floorplan.rst`` for the outline). It sits between the link deserializers to
the south and the track fitter to the north. Each lane's pins lie on the south edge under its own partition, lane 0
furthest west. Seeds enter on the west edge, roads and ``core_clk`` leave and enter on the north edge at the centre,
APB, ``pclk`` and the test pins are on the east edge. Signal pins are on Metal2 to Metal4. The block routes up to
TopMetal1, and TopMetal2 carries its power straps, to which the chip grid connects.

Clocks
------

* ``core_clk``, 160 MHz, from the chip clock generator, entering at the north pin.
* ``rx_clk0`` to ``rx_clk3``, 120 MHz each, recovered by the lane deserializers. They are frequency-locked to
  ``core_clk`` with unknown phase and are timed as asynchronous.
* ``pclk``, 50 MHz, asynchronous.

The lane data is timed against its own ``rx_clk`` at the pin (input delay 3.3 ns), so the deserializer must launch
lane data and clock together at the block edge.

Reset sequence
--------------

Resets are active low and asynchronous. Hold ``rst_core_n`` low for at least 80 ns, ``rst_apb_n`` for at least 80 ns
and each ``rst_rx<N>_n`` for at least 40 ns, with the clocks running. After ``rst_core_n`` rises, the partitions clear
their tables for 256 core cycles. Seeds are held (``seed_ready`` low) until the first timeslice has been released,
filled and opened, which takes two markers on every lane. A lane reset alone loses only that lane's words up to its
next marker. After every exit from ``test_mode`` apply a full reset, because the clock multiplexers switch without
glitch protection.

Lanes and timeslices
--------------------

* A timeslice must be at least 320 lane words long and hold at most 512 hits per lane.
* The lanes may be skewed by up to 12 words against each other. A lane whose marker comes later than that is released
  without, and loses the words between the release and its own marker.
* A seed of timeslice T must reach the block before the marker of T+1 reaches the last lane. Later seeds are dropped
  and counted (``SEEDS_LATE``).
* The track fitter may hold ``road_ready`` low for any time. Roads of a timeslice that closes meanwhile leave with
  the ``incomplete`` flag.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are 1, ``core_clk`` runs at 25 MHz and clocks every flop (the lane clocks
and ``pclk`` are switched to it inside the block), and the reset pins are held high. The block has eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]``.

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS, the LEF abstract, Liberty views for the slow, typical and fast
corners, the final netlist, the SPEF of each corner and the SDC of each mode into ``build/handoff/``. The constraints
in ``constraints/`` are written per level and mode, with the reason for every exception beside it.
