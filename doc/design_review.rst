Irtysh-NLSS design review
=========================

The plan was reviewed twice before the RTL, and the changed plan once more,
each time by readers who had no part in it and worked concrete cases through
it. Each row gives the failing case, its severity, the change made or the
reason for none, and the test or run that covers it. Test names are runs of
the top testbench (``+test=NAME``) unless stated otherwise.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Root gates closed during reset leave partitions, histogram and
       detector without a clock edge, so their flops keep power-up state.
     - Every root gate is held open while the core reset is asserted and
       for 8 cycles after, and each fine gate of a partition while the
       partition's reset is asserted; the minimum ``rst_n`` length counts
       them.
     - four-state reset simulation; ``bypass``; ``make check-gating``
   * - R2
     - high
     - Five SRAMs of 42 um do not fit under two partitions.
     - Six SRAMs spread along the strip, never under a channel. The turned
       (R90) SRAM was routed first and left 292 router markers at its pin
       edge, and two turned line buffers do not fit under one partition of
       81.32 um, so the plan's fallback stands: upright SRAMs in a strip of
       44.28 um, die 384.37 x 207.09 um.
     - top floorplan check; trial route of the turned SRAM; whole-top route
       check (no markers)
   * - R3
     - high
     - Odd widths flip the line buffers' read/write parity at each row, and
       tiny widths collide with the delayed write-back.
     - Widths 32 to 512 and heights 8 to 384 only; the partition inserts an
       idle slot after each odd-width row (see S5).
     - ``sizes``; line-buffer assertions in the RTL
   * - R4
     - high
     - Without a frame boundary k changes inside a frame, and a first pass
       without ``u_diffusion0`` empties the histogram.
     - Frame-start bit; pending and active k per camera; a frame-start pass
       must have ``u_diffusion0`` recomputing.
     - ``cameras``
   * - R5
     - medium
     - Linear bins put every small k in bin 0.
     - 64 logarithmic bins, about 5% resolution.
     - ``cameras``
   * - R6
     - medium
     - A ``reg_clk`` strobe is seen twice by ``clk``, and a ``clk`` pulse can
       fall between ``reg_clk`` edges.
     - Only levels, toggles and counts cross.
     - ``crossing``
   * - R7
     - medium
     - A registered ready accepts a transfer in the cycle after reset is
       asserted.
     - Each ready is cut by its own domain's asynchronously asserted reset.
     - ``reset_core``, ``reset_reg``, ``reset_both``
   * - R8
     - medium
     - A descriptor queue split over two reset domains replays or loses
       entries.
     - Queue and both pointers in the core domain.
     - ``reset_core``, ``reset_reg``
   * - R9
     - medium
     - The gated-flop share falls far below 95% with root gates alone.
     - Every register group with a load enable has its own gate.
     - floorplan and netlist check (gated-flop share)
   * - R10
     - none
     - Output ports cannot absorb two levels of insertion delay.
     - Port budgets count from the mean clock arrival; partition insertion
       delay target of about 150 ps.
     - port checks of the top's sign-off run; flat skew script

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - Unsigned saturated levels clip the intermediate steps of a FED cycle,
       and later steps cannot restore the image.
     - Signed level with 14 integer and 6 fraction bits, and a stated rule on
       the step order of a cycle (see V2).
     - ``workload`` (four-step cycle in the stated order); model range check
   * - S2
     - high
     - A core reset alone leaves an accepted AXI4-Lite transaction without a
       response.
     - Responses come from the register port's own domain; a write whose
       core effect is lost answers SLVERR.
     - ``reset_core``
   * - S3
     - high
     - A core reset alone leaves a toggle end set, so a stale descriptor is
       pushed after the reset.
     - A core reset clears both ends of every crossing.
     - ``reset_core`` with an odd number of pushes
   * - S4
     - medium
     - Candidates of different cameras and frames cannot be told apart.
     - A marker word with camera, frame count, level and candidate count
       after each detector pass.
     - ``frame``, ``cameras``
   * - S5
     - high
     - Back-pressure at an odd width closes up the router's idle cycle, and
       two read slots follow each other.
     - The partition inserts the idle slot itself, behind its input skid
       buffer, flush rows included.
     - ``stalls``, ``sizes``; line-buffer assertions
   * - S6
     - medium
     - A full candidate FIFO has no stated behaviour.
     - A full FIFO stalls the detector, and the router advances only when
       both ``m_axis`` and the detector can take a pixel; nothing is dropped.
     - ``stalls``

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - V1
     - high
     - The shortcut for ``cfg_inv_k2`` was four times too large (bin 4 gave
       65535 instead of 16384).
     - Shortcut corrected to ``R[m] >> p``.
     - ``cameras``
   * - V2
     - high
     - A range of -8192 to 8191 does not hold a four-step cycle in
       descending order: a checkerboard reaches 17,507 and saturates.
     - The specification states the step-order rule (product of
       ``|1 - 8t|`` over leading steps at most 3.0) for software.
     - model range check
   * - V3
     - high
     - The plan had no outline sizes, port budgets or IR split.
     - Floorplan and partition port budgets derived in the specification;
       IR limit split 1.8% top and 0.6% partition.
     - floorplan check; sign-off runs
   * - V4
     - medium
     - A stray beat before a pass's ``tuser`` is held off forever and
       blocks the next pass.
     - Between passes the router drops beats until ``tuser``.
     - ``reset_core``
   * - V5
     - medium
     - Forking a pixel to ``m_axis`` and the detector could withdraw a valid
       beat.
     - The pixel enters the output register and the detector together; the
       register holds it.
     - ``stalls`` (stream rule checkers)
   * - V6
     - medium
     - A register-port reset does not reach registers behind closed gates.
     - Register-port gates are held open during its reset.
     - ``reset_reg``
   * - V7
     - medium
     - Two rejections within one ``reg_clk`` cycle make a toggle flip twice,
       so the event is lost.
     - Core events cross as counts.
     - ``crossing``, ``sizes``
   * - V8
     - medium
     - Cutting the register-port readies with the core reset samples an
       asynchronous edge in the register domain.
     - Register-port readies are cut only by ``reg_rst_n``; the core reset
       lowers the write readies synchronously.
     - ``reset_core``, ``reset_both``
   * - V9
     - medium
     - The detector's line buffers meet the same odd-width parity problem.
     - The detector takes its own idle slot after each odd-width row.
     - ``sizes``
   * - V10
     - low
     - Equal bins in consecutive cycles undercount without forwarding; 64
       bins cannot be cleared within the reset.
     - Forwarding stated; bins cleared in the 64 cycles after reset.
     - ``cameras`` (flat image)
   * - V11
     - low
     - The single-port FIFO macro's sharing was unstated.
     - Writes and reads alternate; output register stage.
     - ``stalls``
   * - V12
     - low
     - ``STATUS[16]`` could never read 1, and an empty histogram cannot
       occur.
     - Reads are served during a core reset; the empty-histogram rule was
       removed.
     - ``reset_core``
   * - V13
     - low
     - The macros have typical timing only.
     - Macro timing figures are marked as estimates; sign-off derates the
       typical-only views by 10%.
     - sign-off timing

Findings on the first signed-off design
---------------------------------------

The design first signed off in run rel2 was read against its own reports:
the share of hold buffers, the mutants that survived, the lines and branches
that no run reached, and the reference of the IR figures. The figures of the
fixes come from the release run rel3.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - high
     - Hold repair added 2,860 buffers to the top (16% of its cells) and
       815 to the partition. The estimates before the detailed route priced
       the core tree 20 to 30 ps slower than extraction, so the register
       port's tree looked early, and scan chains stitched before the tree
       crossed clock leaves.
     - Chains ordered again by clock leaf once the tree stands; hold
       repaired only on the extracted wires after the detailed route, with
       delay cells. 481 hold buffers remain in the top and 522 in the
       partition. The largest classes are the top's input ports and the
       partition's line buffer inputs.
     - ``make hold-classes``; run record "Hold repair at its causes"
   * - F2
     - high
     - The first ordering by clock leaf moved a chain's end onto a buffer
       that also drove logic, and changed 14 candidate registers of the
       detector.
     - Only buffers that drive the chain alone are moved.
     - sign-off's equivalence, RTL and gate-level checks of the top
   * - F3
     - high
     - A partition's root gate stuck open (``partition_enable`` at 1) lets
       its tree run in idle and bypass, against the idle rule, and no bench
       run sees it.
     - The gating check binds the rule into the design beside the idle,
       bypass and frame runs: no partition clock without a pass that
       enables it.
     - ``make check-gating``; bad input ``root_gate_free``
   * - F4
     - high
     - A gate closed in the 8 cycles after a core reset, or a fine gate
       whose enable loses its reset term, breaks R1, and no bench run sees
       it. R1 and the specification also claimed the 8 cycles for every
       fine gate, which the RTL does not do and no register needs.
     - The gating check holds every root gate open through the core reset
       and 8 cycles after, and every fine gate of the partitions open while
       their reset acts. The specification states the rule as built.
     - ``make check-gating``; bad inputs ``root_gate_hold`` and
       ``fine_gate_reset``
   * - F5
     - medium
     - Mutants of the gradient clamp bit, the top-row zeroing and the
       partition's drop of pixels without ``tuser`` survived.
     - None can be shown by an input within the specification: bit 4 of
       the scaled gradient never decides its compare with 4095, the
       replicated row already gives row 0 a zero difference upwards, and
       the router drops every beat before a pass's ``tuser``. The survivors
       are listed with their reasons in the README, and the specification
       says what the last two are for.
     - mutant runs of both levels at 1b3bd5a
   * - F6
     - low
     - No run wrote a register with partial strobes, loaded camera 4's k at
       a frame start or took the histogram's reciprocal for bins 2 and 3.
     - Writes without strobe bit 0 to ``CONTROL``, ``DET_SHIFT`` and
       ``K_CAM2``; the cameras case ends with frame starts of camera 4 on k
       bin 3 and camera 2 on bin 2.
     - ``crossing``, ``cameras``; bad inputs ``control_strobe``,
       ``shift_strobe``, ``camera4_frame_start``, ``reciprocal_bin2`` and
       ``reciprocal_bin3``
   * - F7
     - low
     - The specification gave IR drop as a percentage without its
       reference.
     - Drops are shares of the typical corner's 0.7 V, as sign-off measures
       them, and the combined worst case is also given against the slow
       corner's 0.63 V for the chip's budget.
     - ``check-ir`` (rel3)

Review of release 1.1
---------------------

The plan of release 1.1 was read against the specification and the interface
specification: the register ``PERCENTILE``, the histogram's balance, the
patch and the list of rebuilt registers. These cases passed: P of 1, 5, 7, 9
and 10 on a histogram of 256 samples, whose sample step ``0x7f0 + (16 - P)``
equals 2048 - P in the lower half with 0x7ff in the upper, a 512x384 frame
at P = 9 in bins 56 to 59, whose balance falls to -1,769,472 against the 22
bits' -2,097,152, writes of 0, 10 and 15 and writes without ``wstrb[0]``, a
write at the load of a frame-start pass and during one, P changed between
two cameras' frame-start passes, a read beside a write, each reset around a
write, the list of rebuilt registers, and the new gate and scan flops against
the sections on clock gating and scan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - low
     - 9 is written to ``PERCENTILE`` before the ``DESC3`` write of a
       frame-start descriptor, which waits in the queue behind a running
       pass. A register-port reset alone during that pass sets P to 7, the
       queue goes on, and the frame-start pass is taken with P = 7. The
       interface specification says that such a write always applies to the
       pass.
     - The interface specification and the reset table state that a
       register-port reset sets P to 7 for every pass taken after it, queued
       passes included, so software writes P again after that reset. A copy
       of P in each queue entry would add 64 flops to the queue, which the
       ECO does not take. Both documents now say so.
     - ``reset_reg``, where the queued pass gives the pending k of P = 7
       (bin 41, against 54 at P = 9) and the next frame start that of the
       P written after the reset

Review of release 1.2
---------------------

Release 1.2 was read against the specification's sections on clocks, resets
and modes, scan and the layout flow, and against the run records of the
shift mode and of release 1.1's ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - Up to release 1.0 the shift constraints held ``scan_en`` at 1 and the
       functional ones at 0, so its change between shift and capture was
       timed in no mode. Once the shift constraints timed it, hold was
       missed at both levels: by 19.5 ps at SS into ``u_control.step[0]`` of
       the partition, and by 73.7 ps at SS at 62 scan flops of the top, most
       of them on the register port's clock. Neither level had a port
       buffer on it. The layout flow repairs hold and places port buffers
       from the functional constraints alone (specification, section
       "Layout flow").
     - Release 1.1's top gets a port buffer and hold buffers on the
       enable's tree in the shift mode (ECO stage ``2_scan_enable``, 24
       cells), and release 1.2's partition the same from the same script
       with its own settings (ECO stage ``1_scan_enable``, a port buffer and
       one hold buffer). Release 1.0's layouts keep both misses, listed as
       release 1.0's in the pending list.
     - se1 (the misses), rel4 (release 1.1's top), rel5 (release
       1.2's partition)
   * - S2
     - low
     - Release 1.1's top had 34.1 ps of skew by level against release 1.0's
       28.9 ps, and 31.6 ps against 17.2 ps at its port registers (rel4).
       Its ECO placed the new gate ``u_regs.u_percentile_gate`` among its
       four registers, about 60 um east of the ``reg_clk`` leaf buffer that
       clocks it. The leaf's net grew from 2.6 um and 0.33 fF to 91.0 um and
       12.2 fF, the new registers were clocked 31.6 ps after the mean
       ``reg_clk`` arrival at SS, and the two other gates on that leaf
       clocked 15 registers 7.6 to 8.7 ps later.
     - Release 1.2 places the gate beside the leaf's buffer as
       ``ICGx2_ASAP7_75t_R``, like its neighbours, with its registers beside
       it (ECO stage ``3_gate``, two buffers on the longer scan and data
       nets).
     - rel5: skew 28.9 ps, port skew 17.3 ps
   * - S3
     - low
     - The four registers ``u_sequencer.load_percentile`` of release 1.1
       hang on the net of ``u_config_gate``, as the RTL gates them, and add
       3.4 fF to it. Its clock slew at TT rose from 44.4 ps to 56.9 ps
       against the limit of 60 ps, and its 16 other registers are clocked
       7.5 to 9.2 ps later (rel4). Skew by level is unchanged by it.
     - None in release 1.2. A copy of the gate for the four registers would
       restore the slew, at one cell and a start clock net routed again.
     - open: rel5 reads 57.0 ps
   * - S4
     - low
     - A register-port reset alone clears ``DET_THRESHOLD`` and
       ``DET_SHIFT``, which a pass takes when it is loaded, as it takes P.
       A pass queued before such a reset then runs its detector with both
       at 0. The interface specification said so for P alone.
     - The interface specification's row on a register-port reset with
       descriptors queued names both registers.
     - ``make check-register-reset``, a test outside the locked bench on
       release 1.1's sources as the 1.2 GHz grade copies them (see the row
       S4 of the grade); bad input ``check-register-reset-bad``

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (architecture, section "Speed grade 1.2 GHz")
came with three findings, G1 to G3. It was then reviewed once more, before
any change of the grade's RTL, by a reader who had no part in it, across
ordinary operation, mode changes and budgets. That review recomputed these
budgets from the project's runs and found them sound: the worst flat path's
shortfall of 23.8 ps (888.9 - 31.82 - 833.3, rel5), the port budgets inside
the top (408.3, 458.3 and 741.6 ps) and the partition (308.3 ps for ``cfg_*``
and ``rst_n``), the window of 41.7 ps for port registers, macro power of 3.733
and 1.600 mW, full load of about 166.5 mW, the drop shares (top 1.87% against
2.0%, partition 0.28% against 0.4%, combined 2.59% against 3%), the cell
ceilings, a pass of 204,933 cycles with every spare cycle of latency used, the
outline rule (180 split flops add 0.42 point) and the bench's period of 834 ps
at its 1 ps step, within sign-off's 1%. It found V1 and V2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - medium
     - ``reg_clk`` typed as 1,666.7 ps beside ``clk`` at 833.3 ps is not
       twice the core period, so a ``clk`` launch at 1,666.6 ps would be
       captured at 1,666.7 ps and every ``clk`` to ``reg_clk`` path would be
       timed against 0.1 ps.
     - The grade's functional constraints give the period once and define
       ``reg_clk`` as twice it, with the reset bounds derived from it too.
     - gs2: the top's setup reports at SS and FF launch the path from
       ``scan_in[0]`` to ``u_regs.read_word[3]`` at 833.3 ps and capture it
       at 1,666.6 ps, one ``clk`` period
   * - G2
     - medium
     - Held at 1 by case analysis in shift, ``scan_en`` would be constant in
       both modes, and a flow that repairs hold in both modes would still
       never repair it (row S1 in a new build).
     - In shift only ``test_mode`` is held. The grade's layout sessions read
       both modes as scenes of their own, place the port buffer on
       ``scan_en`` that ``buffer_ports`` leaves out of a port held constant
       in a mode, and repair hold in both modes at placement, after the tree
       and after routing (specification, section "Layout flow").
     - gs1 and gs2: hold in ``shift`` at SS, TT and FF +25.1, +16.6 and
       +10.1 ps in the partition, +20.4, +11.8 and +7.3 ps in the top, port
       buffers passed at both levels; flat shift hold +20.41 ps at SS and
       +7.29 ps at FF (go1, ``check-flat``)
   * - G3
     - low
     - A first netlist just over 53.5% keeps the outline, and RTL splits
       then push the frozen netlist out of the floorplan check's band.
     - Release 1.0's outlines are kept only at 53.5% or less on the first
       netlist, and the decision is checked again at the grade's RTL freeze.
     - gp1: 53.487% on the first netlist, so the outlines are kept. The
       grade has no RTL change, so its netlist at the freeze is the first
       one (53.487%); ``check-floorplan-final`` passes on both final layouts
   * - V1
     - medium
     - Hold repair at placement and after the tree runs on estimated wires.
       Up to rel2 such a repair priced the ``clk`` tree late at FF against
       the register port's tree and added 2,860 buffers to the top and 815
       to the partition, 1,664 of them on ends that met hold (row F1).
     - The plan's repair at all three stages stood for the first pass, with
       no hold margin before routing and the routed margins of release 1.0
       after it. ``hold-stages`` then found 103 of the tree stage's 184
       buffers in the partition and 63 of its 213 in the top on paths that
       meet hold without them, and none made at placement. Release 2.0
       leaves out the repair after the tree.
     - gv1 and gv2 (``make GRADE=1200 hold-stages``, run record "1.2 GHz
       grade: closure for release 2.0"): 613 and 541 hold buffers before,
       612 and 458 after, against 522 and 481 in rec1. Open: the repair
       after routing, release 1.0's, also pads paths over its margin (357
       of 603 in the partition, 220 of 444 in the top)
   * - V2
     - medium
     - The partition's mutants meet the bar exactly (26 of 30 in rel5), and
       a mutant caught in the step product's sum lies on the path that the
       plan would split first. A split redraws it, a new survivor fails the
       check, and the locked bench cannot take a better test.
     - No split was made: both levels met the period at placement (gp1,
       gt1), so the grade's RTL is release 1.1's and draws its mutants. A
       later split keeps its new registers to data alone, without reset, on
       the gate of the stage that it extends, and runs the mutant check of
       both levels before layout. A survivor that the locked bench cannot
       catch is listed in the bench's pending list with its number and cause.
     - gs1: 26 of 30 and 17 of 20 in control; gs2: 29 of 30 and 15 of 20,
       the survivors of rel5
   * - S3
     - low
     - As in the review of release 1.2: the four registers
       ``u_sequencer.load_percentile`` load the clock net of
       ``u_config_gate``, whose slew stood at 57.0 ps at TT in release 1.2.
     - None needed: the grade's tree splits that gate into copies, and the
       registers hang on two of them.
     - gv2 (``make GRADE=1200 check-clock-net``): at most 28.5 ps at TT,
       registers clocked at 252.6 to 253.2 ps among neighbours at 251.6 to
       253.9 ps; closed for the grade
   * - S4
     - low
     - As in the review of release 1.2: no bench run queues a detector pass
       over a register-port reset.
     - A directed test outside the locked bench queues eight detector
       passes with their own values and resets the register port alone in
       the middle of a pass, in the ``reg_clk`` cycle after a write's
       response and in the cycle after a write's handshake, with a write in
       the first cycle after each reset.
     - ``make check-register-reset`` passes at commit 9d908c8. The three
       passes queued over a reset run with the cleared register at 0 and
       the rewritten one at its new value, the others with their own
       values, and every candidate, marker, output beat and register read
       equals the model's and the interface specification's. The bad input
       without the reset's clear (``check-register-reset-bad``) changes the
       candidates of all three passes

Review of release 2.1
---------------------

The plan of release 2.1 (architecture, section "Release 2.1: power and area
recovery of the 1.2 GHz grade") was reviewed before the first recovery run
by a reader who had no part in it, with the requirements, the plan, the
grade's configurations and layout scripts. Its twelve findings, P1 to P12,
follow with the failing case, the fix and the run that covers each. The
runs are those of the run record "Release 2.1: power and area recovery of
the 1.2 GHz grade".

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - high
     - A hold buffer tree at one of the top's input ports is judged at the
       top alone, but flat timing counts the port from the mean arrival over
       both levels' registers, 9 to 14 ps earlier at FF. A tree left at +5 to
       +10 ps alone reads under 0 flat.
     - A tree at a port of the top keeps 20 ps in the recovery stage, as
       the top's port ECO does; a tree at a port of the partition stays,
       which also keeps the partition's pin wires. Flat timing decides.
     - ge3: one tree at an input port of the top removed, none at the
       partition's ports; go3 flat timing
   * - P2
     - high
     - +5 ps at the partition alone is not +5 ps flat, where hold inside a
       block reads a few ps worse. Flat timing ran at SS and FF only, so TT
       was not judged flat.
     - The partition's removed trees keep 10 ps on the stage's extracted
       wires, at SS, TT and FF in both modes. Flat timing of release 2.1
       runs at SS, TT and FF (``check-flat-recovered``).
     - ge3, gs5, go3
   * - P3
     - high
     - A top configuration copied from release 2.0's names release 2.0's
       partition, and the own checks default to it, so every check passes
       on the partition that was not recovered.
     - The top's configuration names release 2.1's abstract, stream, three
       views and whole run; the own checks of release 2.1 name both
       recovered levels (``check-recovered``), and the hand-off manifest
       gives each file's checksum.
     - gs6 (levels read gs5), go3, gh2
   * - P4
     - high
     - A change at the partition's ports moves the timing views that the
       top reads, and a rerouted port net changes the partition's pin wires
       in its abstract.
     - Port trees and cells on paths from or to a port stay; the top's
       stages read the recovered partition's views, which make builds
       first. The recovered abstract equals release 2.0's on every routing
       layer and differs only in the threshold implant layers.
     - ge3; gs6
   * - P5
     - high
     - The first draft of the threshold stage held no port path, could swap
       the ``scan_en`` tree that the functional constraints hold constant,
       checked only the swapped cell's own slew and never hold.
     - Cells reached from an input port or reaching an output port are
       held, and so are the clock and ``scan_en`` trees, by a walk from
       their ports. Each swap keeps the slew of its outputs in hand, a
       register's swap keeps the hold of its inputs, and the stage fails
       where the worst hold of any scene falls by more than 1 ps.
     - ge3; gs5 and gs6 electrical and slack in both modes
   * - P6
     - medium
     - Each kind of change counts differently in the frozen items and goals:
       a swap is a resize, a removed buffer changes netlist and placement,
       and refilled rows change the base layers.
     - Frozen: ports, pins, pin order, outline, logic and clock trees, and
       the top's supply layers M8 to M9. Goals at the stage's own counts:
       no cell added or moved, the buffers removed, the cells swapped, and
       the nets that the stage finds with other wires.
     - gf1 failed its goal of rerouted nets, which had counted only the
       nets at the removed trees (455 against 300); gs5 and gs6 pass
   * - P7
     - medium
     - An empty list to the buffer removal strips every buffer, the clock
       tree too; a freed name taken by a new buffer breaks the hold stages
       check; the estimate is optimistic by up to 8 ps on some trees.
     - The stage refuses an empty list and fails unless the count removed
       equals the count named; it adds no cell. Every removed tree's paths
       are timed on extracted wires after the route, and a tree under its
       aim is kept in a second try. ``hold-stages-recovered`` reads the
       recovered levels through the recovery's stage databases.
     - ge3: one tree kept in the partition and two in the top; go3
   * - P8
     - medium
     - Setup kept at +15 ps at the level leaves less flat, and the stage's
       extraction differs from sign-off's.
     - The stage aims at 20 ps in the partition and 40 ps in the top, since
       sign-off read the top's clock-gate enables 17 ps slower than the
       stage on the first pass.
     - gq1: top +10.7 ps with an aim of 25 ps; gq3 +28.2 ps; gs5, gs6,
       go3 flat
   * - P9
     - medium
     - Most of the top's removal candidates lie between ``clk`` and
       ``reg_clk``, whose hold sets the skew that the SoC may leave between
       the two pins (integration notes, section "Release 2.0").
     - Any path from one clock to the other through a removed tree keeps
       17 ps in the stage, since sign-off reads such paths up to 9 ps under
       it (the ``clk`` tree later, the ``reg_clk`` tree earlier).
     - gq2: a scan hop from ``reg_clk`` into ``clk`` at +2.3 ps while the
       aim went by class; gq3 +9.2 ps at the top; go3 flat hold
   * - P10
     - medium
     - Shift is judged only in part: the partition's views are functional,
       equivalence holds ``scan_en`` at 0, and many candidates are scan
       hops.
     - Removed trees are timed in the shift scenes at three corners; the
       scan shift check runs on both recovered netlists; flat timing in
       both modes.
     - go3 scan and flat shift; gs5, gs6 shift
   * - P11
     - medium
     - Insertion delay and port registers can move without any clock cell
       changing, as the top's mean arrival fell by 41 ps between gs2 and
       gs4.
     - Clock nets are not routed again; the fall is explained (ga2: a
       different tree on a different placement); release 2.1's insertion
       delays are given against release 2.0's.
     - ga2; gs6 clocks; go3 flat skew
   * - P12
     - medium
     - A corrected setting of the routed repair or a new session feature in
       a shared script changes the layouts of releases 1.0 to 2.0.
     - The recovery lives in stages of its own; no script of releases 1.0
       to 2.0 changed, and the corrected setting is stated for new layouts.
     - rel10: DEF checksums of releases 1.0 to 2.0 equal to rel9's; rel11 at
       c337fa8, from a clean checkout: equal to rel10's
