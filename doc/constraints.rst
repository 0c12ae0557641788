Padma-HDB timing constraints
============================

The design is timed at two levels, the hardened partition ``hdb_partition`` and the top ``padma_hdb``, each in two
modes. The functional mode ``func`` runs every clock at its own rate. The scan shift mode ``shift`` runs every flop
from ``core_clk`` at 40 ns. Each level and mode has one SDC file in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - File
   * - partition
     - func
     - ``constraints/hdb_partition_func.sdc``
   * - partition
     - shift
     - ``constraints/hdb_partition_shift.sdc``
   * - top
     - func
     - ``constraints/padma_hdb_func.sdc``
   * - top
     - shift
     - ``constraints/padma_hdb_shift.sdc``

The files name ports and leaf cells only, since the layout is timed flat. Each file is arranged by clock and
interface, and every exception has its reason in a comment right above it and a row in the tables of Exceptions
below. The sign-off configuration in ``signoff/`` lists the files per mode, together with the port budgets of the
partition and the crossing schemes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Mode
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``core_clk``
     - both
     - func
     - 6.25
     - 0.1875
     - 0.05
   * - ``rx_clk``
     - partition
     - func
     - 8.333
     - 0.25
     - 0.05
   * - ``rx_clk0`` to ``rx_clk3``
     - top
     - func
     - 8.333
     - 0.25
     - 0.05
   * - ``pclk``
     - top
     - func
     - 20.0
     - 0.6
     - 0.05
   * - ``core_clk``
     - both
     - shift
     - 40.0
     - 1.2
     - 0.05

Setup uncertainty is 3% of the period, and hold uncertainty is 50 ps, as the specification's targets ask. The rx
clocks and ``pclk`` are asynchronous to ``core_clk`` and to each other. We do not declare clock groups, because a
group would remove the bound on every path between the clocks. Every such path is instead a designed crossing with
its own bound (see Crossings below).

Each clock is created on its port. The clock root multiplexers (``hdb_clock_mux``) and the clock gates need no
generated clocks, because case analysis on ``test_mode`` fixes the path through every multiplexer in both modes.

Variation, drivers and loads
----------------------------

Cells and nets are derated by 5% early and late (0.95 and 1.05). Every input, clocks included, is driven by
``sg13g2_buf_4``, and every output carries 20 fF. The driver lines stand in one section of each file, so that a
flow can leave them out when it writes a block's timing views.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - timed input, 1 while shifting
   * - ``rst_core_n``, ``rst_rx_n`` (top: ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_apb_n``)
     - free, asynchronous
     - 1
   * - ``rx_clk0`` to ``rx_clk3`` (top)
     - clocks
     - 0

In ``func`` the clock multiplexers pass their own clocks, the clock gates follow their enables and the reset
synchronizers drive their domains. Holding ``scan_en`` low leaves the scan steps to the shift mode.

In ``shift`` the tester holds ``test_mode`` high and every reset inactive. ``test_mode`` switches ``rx_clk`` (in
each partition) and ``pclk`` (at the top) to ``core_clk`` and makes each reset synchronizer pass its raw pin, so the
resets must be held by case analysis or shifting would reach the flops' reset pins. Only ``core_clk`` is declared in
shift. The other clock pins reach only the unselected input of their multiplexer. At the top the lane clocks end at
the partitions' clock pins, so the tester holds them low as well.

``scan_en`` is high while the chains shift, and the tester lowers it for the capture cycle. It is therefore not a
constant in ``shift`` but an input with the tester's budget, timed through its buffer tree to every scan-enable
pin. With ``scan_en`` free, the flops' functional data paths are timed at the shift clock as well.

Port budgets
------------

Budgets on ``core_clk`` and ``pclk`` count from the mean clock arrival at the level's registers
(``at_mean_arrival``, which the sign-off command provides for SDC files), so the insertion delay of the level's own
tree cancels out. Lane inputs count from ``rx_clk`` at the pin, which is what the specification's interface timing
asks. The minimum delays of 0.0 mean that the data may change at the mean clock edge. The side that launches it
covers its own skew.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``lane<N>_data``, ``lane<N>_valid``, ``lane<N>_mark``
     - ``rx_clk<N>`` at the pin
     - 3.3 / 3.3
     -
   * - ``seed_valid``, ``seed_data``, ``road_ready``
     - ``core_clk``, mean
     - 2.8 / 0.0
     -
   * - ``seed_ready``, ``road_valid``, ``road_data``
     - ``core_clk``, mean
     -
     - 3.1 / 0.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``, mean
     - 8.0 / 0.0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``, mean
     -
     - 8.0 / 0.0
   * - ``scan_in``, ``scan_out`` (func)
     - ``core_clk``, mean
     - 2.8 / 0.0
     - 3.1 / 0.0
   * - every data pin and ``scan_en`` (shift)
     - ``core_clk``, mean
     - 10.0 / 0.0
     - 10.0 / 0.0

The scan pins carry nothing in ``func``. They are given the seed and road budgets there, so that no endpoint is
left open. In ``shift`` we give the tester 10 ns of the 40 ns cycle on each side.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``lane_data``, ``lane_valid``, ``lane_mark`` (func)
     - ``rx_clk`` at the pin
     - 3.5 / 3.1
     -
   * - ``lkp_req_valid``, ``lkp_req_data``, ``ts_release``, ``ts_release_epoch``
     - ``core_clk``, mean
     - 4.0 / 0.0
     -
   * - ``ts_release_number``, ``reg_addr``, ``reg_clear``
     - ``core_clk``, mean
     - 3.5 / 0.0
     -
   * - ``lkp_req_credit``, ``lkp_res_valid``, ``lkp_res_data``, ``ts_arrived``, ``ts_arrived_unnumbered``,
       ``ts_arrived_number``, ``ts_filled``, ``reg_rdata``
     - ``core_clk``, mean
     -
     - 3.8 / 0.0
   * - ``scan_in`` (func)
     - ``core_clk``, mean
     - 4.8 / 0.0
     -
   * - ``scan_out``
     - ``core_clk``, mean
     -
     - 3.8 / 0.0
   * - ``scan_in``, ``scan_en``, lanes (shift)
     - ``core_clk``, mean
     - 12.0 / 0.0
     -

The core-side links keep their functional budgets in ``shift``. So does ``scan_out``, because each chain goes on
from a partition into the top's own flops. A chain enters at the top's ``scan_in`` pin and goes straight to a
partition, so ``scan_in`` gets the top's budget at that pin (2.8 ns in ``func``, the tester's 10 ns in ``shift``)
plus 2 ns of the top's wire. In ``shift`` ``scan_en`` and the lanes get the same 12 ns. These budgets are the partition's own, so
they stand in its sign-off configuration and not in the locked limits.

Link budget derivation
~~~~~~~~~~~~~~~~~~~~~~

A lookup request leaves the engine's issue register and is taken by the lookup port's input register one cycle
later. The result comes back the same way, and the timeslice and register signals do too. No register sits on the
wire, so each direction is timed in one 6.25 ns cycle across up to 2.3 mm of the top's wire. We split that cycle
between the top and the partition with these slow-corner figures (1.08 V, 125 C, 5% late derate), taken from the
timer on a chain of kit cells:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
   * - clock to output of ``sg13g2_sdfrbp_1`` driving 54 fF
     - 0.53
   * - one ``sg13g2_buf_4`` stage driving 290 um of wire (50 fF)
     - 0.24
   * - 2.3 mm of wire in eight such stages
     - 1.9
   * - setup of ``sg13g2_sdfrbp_1``
     - 0.35
   * - clock skew across the block (the specification's limit)
     - 0.8
   * - setup uncertainty
     - 0.19

The part of an inbound link outside the partition is the launch (0.53), the wire (1.9) and the skew between the
top's register and the partition's mean (0.8), 3.23 ns in all. We set the input budget to 4.0 ns, which leaves the top
0.77 ns of margin. Inside the partition, 6.25 - 0.19 - 4.0 = 2.06 ns remain for the pin, a buffer and the port
register's setup, about 0.6 ns. The rest covers the spread of the partition's own register clocks around their mean
(at most 0.5 ns) with about 1 ns to spare.

The part of an outbound link outside the partition is the wire (1.9), the setup of the engine's input register
(0.35) and the skew (0.8), 3.05 ns in all. We set the output budget to 3.8 ns, which leaves the top 0.75 ns of margin.
Inside the partition, 6.25 - 0.19 - 3.8 = 2.26 ns remain for the result register's clock to output and a buffer to
the pin, about 0.8 ns.

Both directions leave the top about the same margin. It must cover any wire longer than 2.3 mm, for example a
detour through the Metal5 bands over an inner partition.

The register port has the deepest logic behind a pin, because ``reg_addr`` selects one of the status counters in
front of the read data register, and ``reg_clear`` reaches the clock gate of every status counter. At synthesis of
the partition, the address path had 0.30 ns of slack within a 4.0 ns input budget, against 1.86 ns on the lookup
request pins; after layout, partition run 40 missed setup there at sign-off by 0.080 ns (``reg_addr`` to the read
data register) and 0.107 ns (``reg_clear`` to a counter's clock gate). The top drives both from registers of its APB
block beside the partitions' inner edges, and in top run 31 they reached the pins of partition 0, the farthest, about
3.3 ns after the partition's mean register clock: the top's slack at those pins against partition run 40's views was
0.590 ns (``reg_clear``) and 0.644 ns (``reg_addr``), on a requirement 0.107 and 0.080 ns inside the 4.0 ns budget.
The register port therefore has a budget of 3.5 ns, as the release number has, which leaves the top about 0.2 ns of
that measured figure. The top's own sign-off and the flat timing check time the whole path.

The release number (``ts_release_number``) has its own budget, 3.5 ns. Inside the partition it is no pin-to-register
path: it crosses the partition, 1,260 um from its pin at the inner edge to the deskew's late-flag compare at the
outer edge, and six levels of compare logic follow. With the 4.0 ns budget, partition run 29 missed setup there by
0.112 ns at sign-off after every repair (on one ``sg13g2_buf_8`` the wire alone took 0.34 ns). The top drives it
from one register of its timeslice control: in top run 24 it reached the pins at most 3.05 ns after the partition's
mean register clock (``u_part0``: pin at 6.06 ns, the partition's pin clock at 0.88 ns plus its mean insertion of
2.13 ns), 2.96 ns at ``u_part1`` and under 2.0 ns at the other two. The budget of 3.5 ns leaves the top 0.45
ns of that measured figure, where the other links keep 0.77 ns of an estimate. The top's own sign-off times the whole
path through the partition's timing view, and so does the flat timing check, so a top that takes more fails there.

Synthesis and layout of the partition still aim at 4.0 ns on the release number, 0.5 ns tighter than its sign-off
budget: the make flow gives every step under the partition's build folder ``FLOW_RELEASE_NUMBER_BUDGET``, which the
partition's constraints take in place of 3.5 ns. Views, hand-off constraints and sign-off read the constraints
without it. Partition run 31, built with 3.5 ns throughout, came out of the ECO's first pass at -0.319 ns over many
classes, against -0.120 ns for run 29, built with 4.0 ns (``runs/partition_route.rst``).

Lane inputs
~~~~~~~~~~~

The specification gives the lane inputs 3.3 ns against their rx clock at the top's pin, and the top takes exactly
that. The top carries each lane's data and its ``rx_clk`` side by side from the south pins to the partition under
them, through one input buffer each. We allow 0.2 ns for the difference between the two, so the partition takes the
lane inputs between 3.1 and 3.5 ns after ``rx_clk`` at its own pin.

Resets and the static input
---------------------------

Every reset is asserted asynchronously and released through a reset synchronizer in each domain that it reaches.
A reset pin has no input delay. A ``set_max_delay -ignore_clock_latency`` bounds the path from the pin to the
synchronizers' reset pins, and ``set_false_path -hold`` removes the hold check, because assertion has no hold
requirement and release is timed inside the domain. No target limits how soon a reset asserts, and the shortest
reset (40 ns) is five times the 4.0 ns bound of both levels together, so each level bounds its own part, from its pin
to its synchronizers or to a partition's pin, by the full 4.0 ns.

``partition_index`` is tied at the top, so it never changes. The partition registers it at its pin
(``partition_index_q``, without a reset, since the clock runs during reset), and the logic reads that register. The
pin is bounded by 4.0 ns with no hold check, like an asynchronous input, so the bound covers only the wire to the
register. Before the register, the bound ran to the insert unit's registers and missed by 0.101 ns in shift
(partition run 18).

The register feeds the deskew buffer, the insert unit and all four lookup ports, across every SRAM row of the
partition, and in partition run 25 its paths missed setup by 0.882 ns, the worst in the partition. In functional
operation its paths get two cycles for setup, with the hold check left at the launch edge. The register takes the
tie on every edge, also while the core reset is held, so it holds the tie from the first edge on and never changes
after. The reset-output run asserts this at each partition's register, in the RTL and in the routed netlists, from
the first release of the core reset on. A copy of the RTL whose register takes the inverted strap fails that
assertion in all four partitions. The shift mode keeps one cycle, because the register shifts there.

Crossings
---------

Every path between two clocks is one of the following, each bounded by ``set_max_delay -ignore_clock_latency 4.0``
with ``set_false_path -hold``. The bound is the specification's limit from a Gray source flop to the first
synchronizer flop, and it is shorter than either period, so the bits of a Gray bus reach the first stage within one
destination cycle of each other.

.. list-table::
   :header-rows: 1

   * - Level
     - Crossing
     - Exception
     - Reason
   * - both
     - Gray pointers of the elastic buffer (both ways), the drop count Gray bus, the rx reset state sampled on
       ``core_clk`` for the lane flush, and the APB toggles and ready flags
     - to the D pin of every synchronizer's first stage (``*stage1_q*``)
     - the first stage may go metastable, so its hold check is meaningless
   * - partition
     - elastic buffer words
     - from the buffer's entries (``*elastic*entry_q*``) to ``core_clk``
     - an entry is read only after its write pointer has passed the two-flop synchronizer, two core cycles after the
       write at the earliest, so it is stable at the read register
   * - top
     - APB request words
     - from the bridge's held request (``*apb*held_*_q*``) to ``core_clk``
     - held on ``pclk`` from the request toggle until the acknowledge returns
   * - top
     - APB response words
     - from the bridge's response (``*apb*response_*_q*``) to ``pclk``
     - held on ``core_clk`` from the acknowledge toggle until the next request
   * - top
     - synchronized core reset into the APB bridge's ``pclk`` reset synchronizer
     - from ``core_clk`` to that synchronizer's flops
     - the reset asserts at once and releases through the synchronizer on ``pclk``
   * - both
     - scan steps between the clocks in ``func``
     - from one clock to the scan inputs of the other clock's flops
     - ``scan_en`` is low in ``func``, so the step carries nothing, and the shift mode times it

Once scan is stitched, a chain can step between an rx or ``pclk`` flop and a ``core_clk`` flop. The timer would time
that step as a synchronous path between unrelated clocks, so the functional SDC sorts the scan inputs by the clock of
their flop and bounds the steps that cross. Every chain must start and end on a ``core_clk`` flop, because the scan
pins are timed on ``core_clk``. A chain that passes rx or ``pclk`` flops then steps both ways, which the SDC
relies on when it writes both bounds.

The sign-off configurations list the same crossings by scheme. Gray pointers, the drop count, the rx reset state
and the APB toggles are synchronizers, and the elastic buffer words and the APB request and response words are
qualified data. The reset pins are reset crossings in ``func``. In ``shift`` they are constants, so they cross
nothing. At the top, the reset pins that go straight to a partition are listed with a reason only, because each
partition releases them through its own synchronizers and its own run checks those. ``partition_index`` is static.

Timing views
------------

Each level's timing views are written from its routed layout with these constraints, one view for each mode and
corner (``flow/common/views.tcl``). The session leaves out the port drivers, because the level above drives the
pins with cells of its own. In the functional views it also removes the exceptions from the reset pins and times
each reset pin as an input of every clock at 0 ns, so that the view carries recovery and removal checks at those
pins. The top's bound on a reset then ends at a check in the partition's view, where before it ended at no endpoint
(top run 16). The shift views keep the resets as constants.

Exceptions
----------

The tables below give every exception of every SDC file in the project, one table per level and mode, with the
flow's own file and the flat check's file at the end. An exception here is a path exception (false path, maximum
or minimum delay, multicycle path), a case analysis or its removal, a disabled arc, a clock group, a clock sense,
or a clock created on an inner pin. The command and objects are written as in the file, so a variable stands for
the objects that the file collects into it. The last column says which clocks the paths run between.

One exception is a multicycle path inside one clock: the paths from the partition's strap register
``partition_index_q`` get two cycles in the partition's functional mode and in the flat check, and the partition's
row names the reset-output run's assertion that the register never changes after the first core reset. No false path lies
inside one clock: each one removes the hold check of a path from an unclocked pin or between two clocks, and keeps
a ``set_max_delay`` on it. No file disables an arc, declares a clock group or a clock sense, or creates a clock on an
inner pin, and every clock is created on a port.

Two points rest on the design alone and have no check of their own. The held words of the qualified crossings
(the elastic buffer entries, the APB request and response) are not checked for stability by any assertion, and the
bench would see such a fault only as a wrong hit, road or register value. The first stages of the synchronizers are
found by the name ``stage1_q``, which the reset synchronizers share. Their D pins are tied high, so no path ends
there.

``make check-exceptions-listed`` compares these tables with the SDC files (Project checks, section Exceptions in
the constraints notes).

Partition, functional
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Partition, func (``constraints/hdb_partition_func.sdc``)
   :header-rows: 1

   * - Command
     - Objects
     - Reason
     - Paths
   * - ``set_case_analysis 0``
     - ``[get_ports test_mode]``
     - Functional operation keeps ``test_mode`` low. The rx clock root multiplexer passes ``rx_clk``, the clock
       gates follow their enables and the reset synchronizers drive their domains.
     - constant
   * - ``set_case_analysis 0``
     - ``[get_ports scan_en]``
     - ``scan_en`` is low in functional operation. The shift mode times the scan steps.
     - constant
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from $reset_inputs`` (``rst_core_n``, ``rst_rx_n``)
     - Resets assert asynchronously. The bound keeps assertion prompt, from the pin through the reset
       synchronizers to the flops that they clear.
     - from unclocked pins
   * - ``set_false_path -hold``
     - ``-from $reset_inputs``
     - Assertion has no hold requirement, and release is timed inside each domain after its synchronizer.
     - from unclocked pins
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_ports partition_index*]``
     - Tied at the top and registered at the pin. The sign-off asks every asynchronous input for a bound, and this
       one covers the wire to ``partition_index_q``.
     - from an unclocked pin
   * - ``set_false_path -hold``
     - ``-from [get_ports partition_index*]``
     - A tied input never changes, so it has no hold requirement.
     - from an unclocked pin
   * - ``set_multicycle_path -setup 2``
     - ``-from $strap_registers`` (``partition_index_q*``)
     - The strap's register holds the tie from its first edge on, which the reset-output run asserts. Its paths
       cross every SRAM row of the partition.
     - ``core_clk`` to ``core_clk``
   * - ``set_multicycle_path -hold 1``
     - ``-from $strap_registers``
     - Keeps the hold check of these paths at the launch edge.
     - ``core_clk`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-to $first_stages`` (D pins of ``*stage1_q*``)
     - The elastic buffer's Gray pointers (both ways), the drop count Gray bus and the rx reset state enter the
       other domain through a synchronizer's first stage. 4.0 ns is the specification's limit from a Gray source
       flop to the first synchronizer flop, and it keeps the bits of a bus within one destination cycle.
     - ``rx_clk`` to ``core_clk``, ``core_clk`` to ``rx_clk``
   * - ``set_false_path -hold``
     - ``-to $first_stages``
     - A first stage may go metastable, so a hold check into it means nothing. The second stage resolves it.
     - ``rx_clk`` to ``core_clk``, ``core_clk`` to ``rx_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from $buffer_words -to [get_clocks core_clk]`` (``*elastic*entry_q*``)
     - An entry is read only after the synchronized write pointer has passed it, two core cycles after the write
       at the earliest, so the read register takes a stable word. The bound keeps its path well inside that.
     - ``rx_clk`` to ``core_clk``
   * - ``set_false_path -hold``
     - ``-from $buffer_words -to [get_clocks core_clk]``
     - A held word does not change at the read register's edge.
     - ``rx_clk`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks rx_clk] -to $core_scan_inputs``
     - Scan step from an rx flop into a core flop's scan input. With ``scan_en`` low it carries nothing, but the
       timer still sees the path. Written only where the stitched chains pass rx flops.
     - ``rx_clk`` to ``core_clk``
   * - ``set_false_path -hold``
     - ``-from [get_clocks rx_clk] -to $core_scan_inputs``
     - An idle scan step has no hold requirement. The shift mode checks its hold on ``core_clk``.
     - ``rx_clk`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks core_clk] -to $rx_scan_inputs``
     - The same chains stepping from a core flop into an rx flop's scan input.
     - ``core_clk`` to ``rx_clk``
   * - ``set_false_path -hold``
     - ``-from [get_clocks core_clk] -to $rx_scan_inputs``
     - An idle scan step has no hold requirement. The shift mode checks its hold on ``core_clk``.
     - ``core_clk`` to ``rx_clk``

Partition, shift
~~~~~~~~~~~~~~~~

.. list-table:: Partition, shift (``constraints/hdb_partition_shift.sdc``)
   :header-rows: 1

   * - Command
     - Objects
     - Reason
     - Paths
   * - ``set_case_analysis 1``
     - ``[get_ports test_mode]``
     - The tester holds ``test_mode`` high. It switches the rx clock root to ``core_clk``, opens every clock gate and
       makes the reset synchronizers pass their raw pins.
     - constant
   * - ``set_case_analysis 1``
     - ``[get_ports {rst_core_n rst_rx_n}]``
     - In test mode the reset pins reach the flops directly, so the tester holds them inactive.
     - constant
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_ports partition_index*]``
     - As in ``func``: tied at the top and registered at the pin, bounded as an asynchronous input.
     - from an unclocked pin
   * - ``set_false_path -hold``
     - ``-from [get_ports partition_index*]``
     - A tied input never changes, so it has no hold requirement.
     - from an unclocked pin

Top, functional
~~~~~~~~~~~~~~~

At the top each partition is a macro with its own timing view, so the patterns below match no cell inside a
partition.

.. list-table:: Top, func (``constraints/padma_hdb_func.sdc``)
   :header-rows: 1

   * - Command
     - Objects
     - Reason
     - Paths
   * - ``set_case_analysis 0``
     - ``[get_ports test_mode]``
     - Functional operation keeps ``test_mode`` low. The clock root multiplexers pass their own clocks, the clock
       gates follow their enables and the reset synchronizers drive their domains.
     - constant
   * - ``set_case_analysis 0``
     - ``[get_ports scan_en]``
     - ``scan_en`` is low in functional operation. The shift mode times the scan steps.
     - constant
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from $reset_inputs`` (``rst_core_n``, ``rst_rx0_n`` to ``rst_rx3_n``, ``rst_apb_n``)
     - Resets assert asynchronously. The bound keeps assertion prompt, from the pin to the top's reset
       synchronizers and to the partitions' reset pins.
     - from unclocked pins
   * - ``set_false_path -hold``
     - ``-from $reset_inputs``
     - Assertion has no hold requirement, and release is timed inside each domain after its synchronizer.
     - from unclocked pins
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks core_clk] -to $apb_reset_stages`` (``*apb_reset_sync*stage*_q*``)
     - The synchronized core reset also clears the ``pclk`` side of the APB bridge, through that side's reset
       synchronizer, which asserts at once and releases on ``pclk``. The bound keeps assertion prompt.
     - ``core_clk`` to ``pclk``
   * - ``set_false_path -hold``
     - ``-from [get_clocks core_clk] -to $apb_reset_stages``
     - Assertion has no hold requirement, and release is timed on ``pclk`` after the synchronizer.
     - ``core_clk`` to ``pclk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-to $first_stages`` (D pins of ``*stage1_q*``)
     - The APB request and acknowledge toggles and the two ready flags enter the other domain through a
       synchronizer's first stage. The bound is the same 4.0 ns as for the Gray buses.
     - ``pclk`` to ``core_clk``, ``core_clk`` to ``pclk``
   * - ``set_false_path -hold``
     - ``-to $first_stages``
     - A first stage may go metastable, so a hold check into it means nothing. The second stage resolves it.
     - ``pclk`` to ``core_clk``, ``core_clk`` to ``pclk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from $request_words -to [get_clocks core_clk]`` (``*apb*held_*_q*``)
     - Address, data and direction are held on ``pclk`` from the request toggle until the acknowledge returns.
       The core side takes them two core cycles after the toggle at the earliest.
     - ``pclk`` to ``core_clk``
   * - ``set_false_path -hold``
     - ``-from $request_words -to [get_clocks core_clk]``
     - Held request words do not change at the core register's edge.
     - ``pclk`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from $response_words -to [get_clocks pclk]`` (``*apb*response_*_q*``)
     - The response is held on ``core_clk`` from the acknowledge toggle until the next request. The ``pclk`` side
       takes it two ``pclk`` cycles after the toggle at the earliest.
     - ``core_clk`` to ``pclk``
   * - ``set_false_path -hold``
     - ``-from $response_words -to [get_clocks pclk]``
     - Held response words do not change at the ``pclk`` register's edge.
     - ``core_clk`` to ``pclk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks pclk] -to $core_scan_inputs``
     - Scan step from a ``pclk`` flop into a core flop's scan input. With ``scan_en`` low it carries nothing, but
       the timer still sees the path. Written only where the stitched chains pass ``pclk`` flops.
     - ``pclk`` to ``core_clk``
   * - ``set_false_path -hold``
     - ``-from [get_clocks pclk] -to $core_scan_inputs``
     - An idle scan step has no hold requirement. The shift mode checks its hold on ``core_clk``.
     - ``pclk`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks core_clk] -to $pclk_scan_inputs``
     - The same chains stepping from a core flop into a ``pclk`` flop's scan input.
     - ``core_clk`` to ``pclk``
   * - ``set_false_path -hold``
     - ``-from [get_clocks core_clk] -to $pclk_scan_inputs``
     - An idle scan step has no hold requirement. The shift mode checks its hold on ``core_clk``.
     - ``core_clk`` to ``pclk``

Top, shift
~~~~~~~~~~

.. list-table:: Top, shift (``constraints/padma_hdb_shift.sdc``)
   :header-rows: 1

   * - Command
     - Objects
     - Reason
     - Paths
   * - ``set_case_analysis 1``
     - ``[get_ports test_mode]``
     - The tester holds ``test_mode`` high. It switches the rx and ``pclk`` roots to ``core_clk``, opens every clock
       gate and makes the reset synchronizers pass their raw pins.
     - constant
   * - ``set_case_analysis 1``
     - ``[get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_apb_n}]``
     - In test mode the reset pins reach the flops directly, so the tester holds them inactive.
     - constant
   * - ``set_case_analysis 0``
     - ``[get_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]``
     - Each partition takes ``core_clk`` in test mode, so a lane clock reaches only the unselected input of its
       multiplexer, and the tester holds it low.
     - constant

Flow
~~~~

The layout flow repairs timing on its own file, which reads the level's functional constraints first. Sign-off
never reads it.

.. list-table:: Flow repair (``flow/common/repair.sdc``)
   :header-rows: 1

   * - Command
     - Objects
     - Reason
     - Paths
   * - ``unset_case_analysis``
     - ``[get_ports scan_en]``
     - With ``scan_en`` free, the paths from each flop to the next one's scan input are timed in the functional
       repair and get the hold repair that the shift mode needs.
     - removes a constant

Flat block
~~~~~~~~~~

A flat functional session of ``make check-flat-timing`` reads this file after the top's functional constraints. It
repeats the partition's exceptions that the top's file cannot reach from outside a macro. The top's first-stage
exceptions already match the partitions' synchronizers in a flat session. The top's reset bounds would run on
through the partitions' reset pins with the top's 4.0 ns alone, so the paths through those pins get the sum of
both levels' bounds. Top run 23 missed the single bound by up to 0.636 ns there.

.. list-table:: Flat block, func (``checks/flat_timing.sdc``)
   :header-rows: 1

   * - Command
     - Objects
     - Reason
     - Paths
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from $buffer_words -to [get_clocks core_clk]``
     - The partitions' elastic buffer words, as in the partition's own constraints.
     - ``rx_clk<N>`` to ``core_clk``
   * - ``set_false_path -hold``
     - ``-from $buffer_words -to [get_clocks core_clk]``
     - A held word does not change at the read register's edge.
     - ``rx_clk<N>`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks rx_clk*] -to $core_scan_inputs``
     - Scan steps from the partitions' rx flops into core flops, idle in functional operation.
     - ``rx_clk<N>`` to ``core_clk``
   * - ``set_false_path -hold``
     - ``-from [get_clocks rx_clk*] -to $core_scan_inputs``
     - An idle scan step has no hold requirement. The shift mode checks its hold on ``core_clk``.
     - ``rx_clk<N>`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 4.0``
     - ``-from [get_clocks core_clk] -to $rx_scan_inputs``
     - Scan steps from core flops into the partitions' rx flops, idle in functional operation.
     - ``core_clk`` to ``rx_clk<N>``
   * - ``set_false_path -hold``
     - ``-from [get_clocks core_clk] -to $rx_scan_inputs``
     - An idle scan step has no hold requirement. The shift mode checks its hold on ``core_clk``.
     - ``core_clk`` to ``rx_clk<N>``
   * - ``set_multicycle_path -setup 2``
     - ``-from $strap_registers`` (``*partition_index_q*``)
     - Each partition's strap register holds its tie from the first edge on, as in the partition's own
       constraints.
     - ``core_clk`` to ``core_clk``
   * - ``set_multicycle_path -hold 1``
     - ``-from $strap_registers``
     - Keeps the hold check of these paths at the launch edge.
     - ``core_clk`` to ``core_clk``
   * - ``set_max_delay -ignore_clock_latency 8.0``
     - ``-from [get_ports {rst_core_n rst_rx*_n}] -through $partition_reset_pins``
     - Each level bounds its part of a reset's assertion by 4.0 ns, so the flat path through a partition's reset
       pin has the sum of both bounds.
     - from unclocked pins
