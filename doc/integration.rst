Irtysh-NLSS integration notes
=============================

``nlss_top`` is a hard block of the vision SoC, 384.372 x 207.090 um in
ASAP7, clocked at 1.125 GHz. It takes camera frames from the camera DMA on
``s_axis``, returns every pass to DRAM on ``m_axis``, sends feature
candidates to the abutting feature block on ``cand``, and is programmed over
a 32-bit AXI4-Lite port. The hand-off holds its GDS, LEF, netlist, SPEF and
the constraints of both modes, and the partition's Liberty views. The ports
and registers are specified in the interface specification (section "Top
ports" and the sections after it).

Releases 1.0 to 1.2 are clocked at 1.125 GHz, and release 2.0 at 1.2 GHz
with the same pins and outline; section "Release 2.0" gives what differs.
Measured figures come from run rel3, ``make signoff`` from a clean checkout
at commit 10e234d, unless a row names another run. Positions are in um from the
block's south-west corner, with the block placed R0.

Pins
----

Signal pins sit on the die edge, 0.084 um deep, at a pitch of 0.096 um (every
second track). West pins are on M4 and south pins on M5. The span gives the
first and last pin centre along the edge, and the region is where the
floorplan allows the group.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 20 16 28

   * - ports
     - edge
     - layer
     - span (run rel3)
     - region
     - clock, budget outside the block
   * - ``rst_n``, ``reg_rst_n``
     - west
     - M4
     - 2.028 and 2.700
     - 2.00 to 205.09
     - asynchronous assertion (see Resets)
   * - ``reg_clk``, ``clk``
     - west
     - M4
     - 10.860 and 22.860
     - 2.00 to 205.09
     -
   * - ``s_axil_*``, ``irq``
     - west
     - M4
     - 2.220 to 29.580 (110 pins), 35.340 to 35.436 (2), 204.396 (1)
     - 2.00 to 205.09
     - ``reg_clk``, 900 ps of 1,777.8 ps
   * - ``test_mode``, ``scan_en``
     - west
     - M4
     - 2.124 and 19.596
     - 2.00 to 205.09
     - static in each mode (see Scan)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M4
     - 44.652 to 46.092
     - 2.00 to 205.09
     - ``clk``, 400 ps functional, 4 ns in shift
   * - ``s_axis_*``
     - south
     - M5
     - 2.028 to 51.564
     - 2.00 to 51.61
     - ``clk``, 400 ps
   * - ``m_axis_*``
     - south
     - M5
     - 313.164 to 324.588
     - 301.97 to 359.24
     - ``clk``, 400 ps
   * - ``cand_*``
     - south
     - M5
     - 372.684 to 379.692
     - 372.49 to 382.37
     - ``clk``, 350 ps

The two register-port pins at 35.340 and 35.436 um are ``s_axil_bresp[0]``
and ``s_axil_rresp[0]``, which are always 0. The one at the north end of the
west edge is ``s_axil_araddr[0]``, which the block ignores. Like the other
ignored inputs (``s_axil_araddr[1]``, ``s_axil_awaddr[1:0]``,
``s_axil_awprot``, ``s_axil_arprot``, ``s_axis_tlast``) it must still be
driven. Within a group the bits are not
in bus order, so the SoC takes each pin's position from the hand-off LEF.

Every budget counts from the mean clock arrival at the block's registers (see
Clocks). Minimum delays outside the block are 0. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver, and outputs with a load of 4 fF on ``cand_*``
and 8 fF elsewhere. Every stream, link and register-port signal is
registered at the boundary, except the outputs that a reset cuts (see
Resets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
   * - ``clk``
     - 1.125 GHz (888.9 ps), 50% duty
     - 100 MHz (10 ns)
   * - ``reg_clk``
     - 562.5 MHz (1,777.8 ps), ``clk`` divided by two outside the block,
       50% duty, rising with every second rising edge of ``clk`` at the pins
     - the same 100 MHz clock as ``clk``, in phase

The two clocks are synchronous, and the block has no synchronizer between
them. Its timing takes the edges of both pins as coincident, with 25 ps of
setup and 8 ps of hold uncertainty. Skew that the SoC leaves between the two
pins is not budgeted. In run rel3 no path had less than 5.51 ps of hold
slack at FF, timed flat over both levels, so a skew below 5 ps in either
direction keeps every crossing met. A larger one needs the crossings timed
with it. ``reg_clk`` must not stop while ``clk`` runs, because the register
port compares the core's pass and error counts modulo 4 with its last-seen
copies, so a multiple of four events of one kind between two ``reg_clk``
edges sets no ``IRQ_STATUS`` bit.

The table gives the insertion delay from each clock pin to the mean arrival
at the block's registers. Port budgets count from that mean, so the SoC
treats each pin as a sink with this delay when it balances the registers
that face the block.

.. list-table::
   :header-rows: 1

   * - clock and registers
     - SS
     - TT
     - FF
     - run
   * - ``clk``, the top's registers
     - 320.2 ps
     - 250.9 ps
     - 214.3 ps
     - rel3, sign-off of ``nlss_top``
   * - ``reg_clk``, the top's registers
     - 343.2 ps
     - 253.2 ps
     - 204.6 ps
     - rel3, sign-off of ``nlss_top``
   * - ``clk``, the registers of both levels
     - 315.9 ps
     - not run
     - 206.5 ps
     - rel3, flat timing
   * - ``clk`` of ``nlss_diffusion``, its own registers
     - 147.4 ps
     - 110.5 ps
     - 91.5 ps
     - rel3, sign-off of ``nlss_diffusion``

The port registers of ``clk`` lie within 14.0 ps of their mean at SS, and
those of ``reg_clk`` within 1.6 ps (run rel3), against a limit of 5% of the
period. The partitions' registers hang on their own trees behind each
partition's ``clk`` pin, and count in the flat row only.

Timed flat, the mean that the port budgets count from lies 4.3 ps earlier at
SS and 7.8 ps earlier at FF than the top's own (run rel3), so an input port
of ``clk`` has less hold slack flat than in the top's sign-off. The layout
flow repairs hold on the extracted wires after the detailed route, with a
margin of 5 ps in the top and 8 ps in the partition. An ECO stage on the
routed top then gives every input port of ``clk`` with less than 20 ps of
hold slack at FF one more buffer, and fails if a port stays below 20 ps. In
run rel3 every such port had at least 22 ps at this stage, and the ECO added
no buffer. The worst input port timed flat was ``s_axis_tdata[14]``, with
+5.51 ps of hold slack at FF (run rel3).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
     - minimum length
   * - ``rst_n``
     - core
     - asynchronous
     - through a two-stage synchronizer on ``clk``
     - 32 ``clk`` cycles, with ``clk`` and ``reg_clk`` running
   * - ``reg_rst_n``
     - register port
     - asynchronous
     - through a two-stage synchronizer on ``reg_clk``
     - 8 ``reg_clk`` cycles, with ``reg_clk`` running

The release may come at any time, since each synchronizer takes it. At power
up both resets are asserted with both clocks running, ``test_mode`` at 0 and
``scan_en`` at 0, and they may be released in either order or together. Later
either may be applied alone. What each does alone is given in the
specification (section "Clocks, resets and modes"), and the register port's
answers around a core reset in the interface specification (section
"Outcomes where requests meet").

An asserted reset also cuts some outputs behind their boundary flops, so that
no port takes a transfer while the logic behind it is in reset. These outputs
fall within one period of their own clock after the reset pin, without a
clock edge, and the SoC's logic on them must accept that.

.. list-table::
   :header-rows: 1

   * - reset
     - outputs forced low while it is asserted
   * - ``rst_n``
     - ``s_axis_tready``, ``m_axis_tvalid``, ``cand_valid``
   * - ``reg_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``

Scan
----

Scan is full. The shift mode has ``scan_en`` and ``test_mode`` at 1, and the
same 100 MHz clock on both clock pins. ``test_mode`` takes the reset
synchronizers out of the path, so the reset pins drive the synchronized
resets directly and must be held high while the chains shift. In functional
operation ``test_mode`` and ``scan_en`` are 0. ``test_mode`` is static.

Chain i runs from ``scan_in[i]`` through a share of the top's flops, starting
with the ``reg_clk`` registers, and then through chains ``2(i mod 2)`` and
``2(i mod 2) + 1`` of ``u_diffusion<i/2>`` to ``scan_out[i]``. Within each
level the flops of a chain are ordered by clock leaf once the clock tree is
built, so that most shift hops stay inside one leaf. The scan flop
has an inverted output only, so a chain may invert the pattern. The order of
the flops in each chain, the lengths and the inversions are given in the scan
chain files of the hand-off views.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops (run rel3)
     - 2,567
     - 2,568
     - 2,567
     - 2,568
     - 2,568
     - 2,567
     - 2,568
     - 2,568
   * - inverting (run rel3)
     - yes
     - no
     - yes
     - no
     - no
     - yes
     - no
     - no

The longest chain needs 2,568 shift cycles, 25.7 us at 100 MHz. In shift,
every port has 4 ns of the 10 ns period outside the block, counted from the
mean clock arrival, with minimum delays of 0. In run rel3, with ``scan_en``
held at 1, the shift mode had 5,591.3 ps of setup slack at SS and 8.4 ps of
hold slack at FF, and 5,563.3 ps and 5.5 ps timed flat over both levels.

``scan_en`` reaches every scan flop and the test input of every clock gate.
The functional constraints hold it at 0. The shift constraints leave it free,
so its change between shift and capture is timed from the port at the shift
clock, with the same 4 ns and minimum of 0 as every other port, into the scan
select of every scan flop and the test input of every clock gate. In run se1
these paths had 4,245.5 ps of setup slack at SS timed flat, and missed hold
by up to 78.1 ps at SS and 35.1 ps at FF into 63 and 86 of the top's own
flops, since the layout flow never timed them. The partitions' ``scan_en``
paths held with 256.1 ps and 130.6 ps flat. Until the misses are repaired,
the SoC's test controller must change ``scan_en`` only while both clock pins
are low and at least 2 ns before the next rising edge. That leaves the hold
side half a shift period and covers the 1.75 ns that the slowest ``scan_en``
path needs at SS, flat.

Release 1.1's top has a port buffer on ``scan_en`` and hold buffers on its
tree, so that its own paths hold in the shift mode (run record "Release 1.1:
the ECO on the routed top"). The partition, which release 1.1 keeps, still has
neither, so the rule above holds for release 1.1 as well. Release 1.2's
partition has both (run record "Release 1.2: the ECO on the routed
partition"), so release 1.2 holds in the shift mode at both levels and flat,
and needs no rule on the timing of ``scan_en`` beyond its constraints.

Power
-----

The block is fed from a bump array at a 50 um pitch, with bump centres at x =
25 + 50i and y = 25 + 50j (i from 0 to 7, j from 0 to 3). A bump is VDD where
i + j is even and VSS elsewhere, which gives 16 of each. The SoC's bump pads
and their vias down to M9 belong to the SoC. Each pad lands on the M9 straps
of its own supply under it, four VDD straps or three VSS straps for a 16 um
pad. The block's layout ends at M9, and the sign-off feeds it at 192 VDD and
144 VSS points on those straps. The straps below are those of the final DEF
of run rel3.

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M9
     - vertical straps 1.5 um wide, 77 of VDD at x = 2.5 + 5k from y = 1.75
       to 203.25, and 76 of VSS at x = 5 + 5k from y = 4.25 to 205.75
   * - M8
     - horizontal straps 1.5 um wide, 41 of VDD at y = 2.5 + 5k from x =
       1.75 to 383.25, and 41 of VSS at y = 5 + 5k from x = 4.25 to 380.75
   * - M7
     - straps 0.544 um wide at a 5.32 um pitch over the whole block, down to
       the partitions' M6 supply pins, and the top's signals between them

M8 and M9 carry power only, and in run rel3 neither held any signal wire. The
bump grid is fixed in block coordinates, so the block is placed R0 with the
SoC's bumps on it.

The static drop limit is 3% per rail at 1.25 times the heaviest load, and the
drops of the SoC and the block add. The block's combined drop (the top's grid
at each partition's supply pins plus the partition's own worst) leaves the
share below to the SoC, from its supply down to the M9 straps under the
bumps. The analysis ran at the typical corner against 0.7 V, with ideal
supplies at the feed points. The heaviest load is the workload's first pass,
257.1 mW by the combined check at the measured load and 321.4 mW at 1.25
times it (run rel3). It rests on the macros' power as the specification
states it, so it is an estimate. In release 1.2 a pass with ``u_diffusion1``
and ``u_diffusion2`` bypassed and every other unit running, the detector
included, draws 90.18 mW, 57.8% of the full load of 155.92 mW (run rel13).

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block's combined drop, run rel3
     - left to the SoC
   * - VDD
     - 3% (21.0 mV)
     - 2.421% (16.95 mV), at ``u_diffusion2``
     - 0.579% (4.05 mV)
   * - VSS
     - 3% (21.0 mV)
     - 2.399% (16.79 mV), at ``u_diffusion3``
     - 0.601% (4.21 mV)

Candidate link
--------------

The feature block abuts the south edge of ``nlss_top`` at its east end, so
that its link pins meet ``cand_data[33:0]``, ``cand_valid`` and
``cand_ready`` on M5 with no wire between. These pins span 372.684 to
379.692 um (run rel3) on the M5 tracks at x = 0.012 + 0.048k um, at a pitch of
0.096 um, and the feature block's pins take the same positions bit for bit.
Behind them, the candidate FIFO stands mirrored at the east end of the south
strip with its pins facing a 12.96 um column at the block's east edge, which
holds the link's registers.

The feature block has 350 ps of the 888.9 ps period outside ``nlss_top``.
This holds its input wire and setup on ``cand_data`` and ``cand_valid``, its
clock-to-output and wire on ``cand_ready``, and any skew between its link
registers and the mean clock arrival of ``nlss_top`` (320.2 ps at SS and 214.3
ps at FF behind the ``clk`` pin, run rel3). Each output sees 4 fF. The link
follows the stream rule of the interface specification (section "Top
ports"), and ``cand_valid`` falls while ``rst_n`` is asserted.

Keep-outs and blockages
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - level
     - routing blockages
     - placement keep-outs
     - layers
   * - ``nlss_diffusion``
     - none. The M5 straps over each line buffer end 1.5 um short of its
       signal-pin edge.
     - no row within 2.16 um of a line buffer
     - signals on M2 to M6, supply pins on M6. M7 to M9 are left to the top.
   * - ``nlss_top``
     - over each partition's outline, M2, M3, M4 and M6 whole, and M5 but
       for the 0.27 um row along its south pin edge (20 rectangles in the
       final DEF of run rel3)
     - no row within 2.16 um of a partition or strip macro, and none in the
       three channels above the strip. Each router hop's registers are held
       in a region of 30.26 x 44.28 um under its channel.
     - signals on M2 to M7, clocks on M4 to M7, M8 and M9 for the supply
       over the whole block. No layer is left free.
   * - SoC over ``nlss_top``
     - no SoC routing on M1 to M9 over the outline
     - no SoC cell inside the outline
     - the bump pads and their vias above M9

The hand-off LEF obstructs only where the block has shapes, and leaves gaps
between its straps and wires. The SoC therefore covers the outline with its
own routing blockage on M1 to M9.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff``, one folder for each level, reads every view back with the
tool that uses it, and fails on any error. Release 1.2's top and partition,
the ECOs' layouts, have folders of their own, ``nlss_top_eco`` and
``nlss_diffusion_eco``, whose files are named by the modules, ``nlss_top`` and
``nlss_diffusion``, as release 1.0's are, and its own reports in
``reports_eco``. Release 1.2 is those two folders, and release 1.0 the folders
``nlss_top`` and ``nlss_diffusion``. ``build/handoff/manifest.txt``
gives the commit, the extraction settings, the scan chains, the result of each
read-back and the checksum of each file. The figures below are from the
hand-off step of run rel3, on its final layouts.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back
   * - ``LEVEL.gds``
     - the layout, with the kit's cells as instances of their own layouts; the
       SRAM macros are empty cells, since the kit has no layout for them
     - by KLayout: one top cell of the level's name, M1 to M6 (partition) or
       M1 to M9 (top) with their vias and nothing above, extent equal to the die
   * - ``LEVEL.lef``
     - the abstract; the partition's keeps its shapes exact within 1 um of its
       edges, as the top uses it
     - by the layout tool against the final layout: class ``BLOCK``, size of
       the die, every port a pin of its direction with its shapes where the
       layout has them
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF
     - by the timer, as the one cell of a netlist with the level's ports, at
       its corner; the partition's views also as the four partitions in the
       top's netlist
   * - ``LEVEL.v``
     - the scan-stitched gate netlist of the final layout, without fill, decap
       and tap cells, which have no signal pin
     - by the timer, with the parasitics and each mode's constraints, at every
       corner
   * - ``LEVEL.spef``
     - parasitics of the final layout, for every corner
     - by the timer, with every net that has a load annotated
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the shift mode
     - by the timer, with the netlist
   * - ``LEVEL.scan.txt``
     - the scan chains in order
     - not read back; the scan shift check flushes the chains that the same
       trace of the netlist finds

The parasitics are extracted from the final layout with the kit's extraction
rules (``rcx_patterns.rules``, whose one model serves the slow, typical and
fast corners) and the kit's via resistances: 17.2 ohm for V1 to V3, 11.8 ohm
for V4 and V5, 8.2 ohm for V6 and V7 and 6.3 ohm for V8. Sign-off extracts in
the same way, and in run rel3 each level's file equalled sign-off's own
extraction of the same layout apart from its header.

Each timing view is written for one corner in a session of its own, from the
functional constraints without the input drivers, since a view would
otherwise count the driver of the clock port into every arc. The partition's
views hold the wires that the layout flow extracted, on which the top was laid
out and signed off, and the top's hold the hand-off parasitics and the
partition's view of the same corner for its four instances. The layout flow's
extraction gives more capacitance than the hand-off parasitics: over the
partition's nets of run rel3, 17.96 pF against 16.37 pF.

The setup and hold arcs of a view include the 5% derates of the constraints,
but its delay arcs (clock to output, and the reset inputs to the ready and
valid outputs) do not. A trial view of the top written without the derates,
on the layouts of run rel2, had the same delay tables, and setup constraints
25 ps smaller at ``s_axis_tdata[0]``. The SoC must derate the delay arcs as it derates its own
cells, as the top's sign-off derates the partition's view. The clock
insertion delay is part of every arc that starts or ends at a clock, and the
clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables give
it.

The hand-off constraints are the committed ones with the register named from
whose clock arrival each clock's port delays count: the register nearest the
mean clock arrival over the layout's registers at every corner. In run rel3
these were ``u_router.u_output_stage.out_data[32]$_DFF_P_`` for ``clk`` and
``u_regs.desc2[22]$_SDFFE_PP0P_`` for ``reg_clk`` in the top, and
``u_window.middle_pixels[105]$_DFF_P_`` in the partition. The constraints use
Tcl lists for these references, so they are read by a Tcl-based timer.

A scan chain file has a line for each chain with its scan input, scan output,
length and inversion (1 where ``scan_out`` carries the complement of the bit
shifted in), followed by the chain's flops from the scan input on, one a
line, with the position, the instance and the polarity in which the flop
holds the bit shifted in (1 for its complement).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - inverting
   * - ``nlss_top``
     - 8
     - 2,567 or 2,568 each, 20,541 in all
     - chains 0, 2 and 5
   * - ``nlss_diffusion``
     - 4
     - 1,004 or 1,005 each, 4,018 in all
     - chains 1 and 3

The top's slow view was compared with the top's own sign-off (run rel3,
functional mode, SS) at eight ports in the hand-off step of run rel3. The
table gives sign-off's slack under the port budgets of this document and the
view's slack under the same budgets, counted from the clock arrival at
sign-off's reference register.

.. list-table::
   :header-rows: 1

   * - port
     - setup, sign-off (ps)
     - setup, view (ps)
     - hold, sign-off (ps)
     - hold, view (ps)
   * - ``s_axis_tdata[0]``
     - 238.4
     - 238.5
     - not compared
     - not compared
   * - ``m_axis_tready``
     - 113.2
     - 113.3
     - not compared
     - not compared
   * - ``cand_ready``
     - 244.2
     - 227.1
     - not compared
     - not compared
   * - ``s_axil_awaddr[7]``
     - not compared
     - not compared
     - 42.6
     - 42.5
   * - ``m_axis_tdata[0]``
     - 277.2
     - 276.4
     - not compared
     - not compared
   * - ``cand_data[0]``
     - 348.0
     - 347.3
     - not compared
     - not compared
   * - ``m_axis_tvalid``
     - 134.9 (from ``rst_n``)
     - 130.7 (from ``rst_n``)
     - not compared
     - not compared
   * - ``s_axil_rdata[0]``
     - not compared
     - not compared
     - 132.6
     - 132.3

At six of the eight compared figures the view is within 1 ps of sign-off.
At ``cand_ready`` the view gives 17.1 ps less setup slack than sign-off, and
the cause has not been analysed. The path from ``rst_n`` to
``m_axis_tvalid`` is 4.2 ps longer in the view, which the layout tool writes.
The hold slacks of the ``clk`` ports and the setup slacks of the ``reg_clk``
ports were not compared in run rel3, since no path in sign-off's reports
gives the clock arrival at the reference register that they need.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade (specification, section "1.2 GHz grade"), is
a drop-in for release 1.2 in pins and outline. It keeps release 1.0's
outlines, pin sides, pin order, supply straps and bump plan, so it takes the
same place in the SoC's floorplan and the same bumps. Its function and
register map are release 1.2's. Its clocks, its insertion delays and its
power differ, and this section gives them. The figures are those of the
whole sign-off runs gs3 and gs4, the flat timing and own checks of run go2
and the hand-off of run gh1, which run rel9 repeated from a clean checkout.

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
   * - ``clk``
     - 1.2 GHz (833.3 ps), 50% duty
     - 100 MHz (10 ns)
   * - ``reg_clk``
     - 600 MHz (1,666.6 ps), exactly twice the ``clk`` period: ``clk``
       divided by two outside the block, rising with every second rising
       edge of ``clk`` at the pins
     - the same 100 MHz clock as ``clk``, in phase

``reg_clk`` must be derived from ``clk`` by an exact division by two. The
block's constraints give the period once and define ``reg_clk`` as twice it,
so a crossing from ``clk`` to ``reg_clk`` is timed against one ``clk`` period;
a ``reg_clk`` that is not exactly twice the period leaves such paths with no
margin (design review, row G1). Uncertainty, derates and the port budgets in
ps are those of release 1.2, and each budget is a larger share of the period.

.. list-table::
   :header-rows: 1

   * - clock and registers
     - SS
     - TT
     - FF
     - run
   * - ``clk``, the top's registers
     - 310.5 ps
     - 241.7 ps
     - 205.2 ps
     - gs4
   * - ``reg_clk``, the top's registers
     - 343.5 ps
     - 250.4 ps
     - 201.2 ps
     - gs4
   * - ``clk``, the registers of both levels
     - 305.4 ps
     - not run
     - 202.6 ps
     - go2, flat
   * - ``clk`` of ``nlss_diffusion``, its own registers
     - 146.3 ps
     - 109.4 ps
     - 90.3 ps
     - gs3

The port registers of ``clk`` lie within 12.8 ps of their mean at SS, and
those of ``reg_clk`` within 1.7 ps (gs4), against 5% of each period, 41.7 ps
and 83.3 ps. Timed flat, hold is +7.87 ps at FF in both modes (go2), so the
skew that the SoC leaves between the ``clk`` and ``reg_clk`` pins must stay
below 7 ps in either direction. Setup is +28.68 ps at SS flat.

The supply and bumps are release 1.2's (section "Power"). The heaviest load
at 1.2 GHz, the workload's first pass, is 275.4 mW by the combined check at
the measured load and 344.3 mW at 1.25 times it (go2); full-load power from
the bench's own activity is 167.70 mW and idle 2.67% of the full load's
cell power (go2). A pass with two partitions bypassed and the detector
running draws 57.8% of the full load (96.99 mW, run rel13). These rest on
the macros' power as the specification states it for the grade, so they are
estimates. The grade's shares of the drop are 2.0% for the top's grid and
0.4% for the partition's, and each level meets its own: 1.867% and 0.237% in
sign-off (gs4, gs3).

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block's combined drop, run go2
     - left to the SoC
   * - VDD
     - 3% (21.0 mV)
     - 2.583% (18.08 mV), at ``u_diffusion2``
     - 0.417% (2.92 mV)
   * - VSS
     - 3% (21.0 mV)
     - 2.510% (17.57 mV), at ``u_diffusion3``
     - 0.490% (3.43 mV)

The SoC has less of the drop left than with release 1.0, 0.579% and 0.601%
in run rel3, since the grade draws more current through the same grid.

The hand-off views of release 2.0 are in ``build/g1200/handoff``, made by
``make GRADE=1200 handoff``, with the folders ``nlss_diffusion`` and
``nlss_top`` named by their modules as release 1.0's, and the reports in
``reports``. Each file is of the same kind as in section "Hand-off views" and
read back in the same way. The partition's views hold the wires that the
layout flow extracted, and the top's views its hand-off parasitics with the
partition's view of the same corner. In run gh1 every
read-back passed, 22 in all, and the bad inputs failed for their own causes.
The top's slow view lay within 3.9 ps of the grade top's own sign-off (gs4)
at the eight port figures that it compares, the largest at the setup of
``m_axis_tvalid``; as for release 1.0, the hold of the ``clk`` ports and the
setup of the ``reg_clk`` ports were not compared. The top's netlist has 8
scan chains of 2,568 or 2,569 flops, 20,549 in all, of which chains 1, 3, 4,
6 and 7 invert, and the partition's 4 chains of 1,004 or 1,005 flops, 4,018
in all, of which chains 1 and 3 invert.

Release 2.1
-----------

Release 2.1 is release 2.0 with standard-cell power and area recovered by
ECO (release notes 2.1). It is a drop-in for release 2.0: the pins, pin
order, outlines, supply straps, bumps, clocks and clock trees are release
2.0's, and sign-off found every frozen item unchanged against release 2.0's
DEFs (gs5, gs6). The cells on paths from or to a port stay as built, so the
port budgets and the timing views' port figures are release 2.0's within a
few ps. What differs is the cell count, the thresholds, the hold buffers and
the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - runs
   * - ``clk`` insertion, the top's registers, SS / TT / FF
     - 310.5 / 241.7 / 205.2 ps
     - 310.5 / 241.7 / 205.2 ps
     - gs4, gs6
   * - ``reg_clk`` insertion, the top's registers, SS / TT / FF
     - 343.5 / 250.4 / 201.2 ps
     - 343.5 / 250.4 / 201.2 ps
     - gs4, gs6
   * - ``clk`` of ``nlss_diffusion``, its own registers, SS / TT / FF
     - 146.3 / 109.4 / 90.3 ps
     - 146.3 / 109.3 / 90.2 ps
     - gs3, gs5
   * - flat setup at SS, ``func``
     - +28.68 ps
     - +20.43 ps
     - go2, go3
   * - flat hold at SS / TT / FF, both modes
     - +18.18 / not run / +7.87 ps
     - +25.28 / +16.38 / +9.18 ps
     - go2, go3
   * - flat skew of ``clk`` at SS
     - 27.3 ps
     - 27.3 ps
     - go2, go3
   * - clock slew at TT, the top
     - 42.7 ps
     - 42.4 ps
     - gs4, gs6

The flat hold of +9.18 ps at FF bounds the skew that the SoC may leave
between the ``clk`` and ``reg_clk`` pins, as in release 2.0; paths between the
two clocks keep at least that much. Power and drop are in the release notes
2.1, section "Figures", each marked as an estimate as for release 2.0. A
pass with ``u_diffusion1`` and ``u_diffusion2`` bypassed and the detector
running draws 96.49 mW, 57.8% of the full load of 166.89 mW (run rel13).

The hand-off views of release 2.1 are in ``build/g1200/handoff`` beside
release 2.0's, made by ``make GRADE=1200 handoff``, in the folders
``nlss_diffusion_1200_eco`` and ``nlss_top_1200_eco``, and the reports in
``reports_recovered``. Each file is of the same kind as release 2.0's and read
back in the same way.

A new layout of the grade should run the routed hold repair with the layout
tool's option that keeps nothing in hand at ends that meet the margin, and
margins of 11 ps in the partition and 14 ps in the top (run record "Release
2.1: power and area recovery of the 1.2 GHz grade", section "Hold buffers at
their cause"). Releases 1.0 to 2.0 keep release 1.0's setting.

Watch points
------------

- Hold slack is thin. In run rel3 the top had 8.4 ps at FF and the flat
  timing of both levels 5.51 ps, at the input port ``s_axis_tdata[14]``, so
  skew between the ``clk`` and ``reg_clk`` pins comes straight off it.
- The insertion delay falls from 320.2 ps at SS to 214.3 ps at FF (run rel3).
  The SoC's tree must track it at each corner on the registers that face the
  block, and most closely on the candidate link.
- The top's own drop is 1.74% against its share of 1.8% (run rel3), and the
  SoC has 0.58% left on VDD. Against the slow corner's 0.63 V instead of
  0.7 V the same millivolts are 2.69%, which would leave the SoC 0.31%. This
  was not analysed at 0.63 V.
- The hand-off constraints reference their port delays to the mean clock
  arrival through a procedure of the sign-off installation. Elsewhere the
  SoC sets the same budgets against the clock latencies above.
- The top's slow view gives ``cand_ready`` 17.1 ps less setup slack than
  sign-off (run rel3), so it errs on the safe side there.

What was not checked
--------------------

- DRC ran on 164 of the top's 819 windows and 36 of the partition's 153
  (run rel3), with the SRAMs as black boxes. Markers in the rules that stock
  blocks also break (274,774 in 16 rules at the top) were not judged. DRC
  across the block's edges, with the feature block or the SoC, was not run.
- The kit has no LVS deck and no antenna rules. Metal and vias were traced to
  the cells' pins, and no device was extracted.
- Timing through the SRAMs and the register file rests on typical-only
  models with a 10% derate, so those paths are estimates. One set of RC rules
  served the slow and the fast corner, and the flat timing ran at SS and FF
  only.
- The drop is static, with ideal supplies at the feed points. Dynamic drop
  and electromigration were not analysed. Power comes from activity without
  cell delays, so glitch power is left out.
- Scan was simulated in shift only, without delays. Capture at the
  functional clock, test patterns and fault coverage were neither timed nor
  simulated. A change of ``scan_en`` and capture at the shift clock are timed
  in the shift mode (run se1) but were not simulated. Equivalence was
  checked with ``scan_en`` at 0 and the scan outputs left out.
- The search for clock-domain crossings did not cover the shift mode.
- The skew between the ``clk`` and ``reg_clk`` pins has no budget, and the
  crossings were timed with coincident edges only.
