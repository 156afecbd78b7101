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
     - Every gate is held open while the core reset is asserted and for 8
       cycles after; the minimum ``rst_n`` length counts them.
     - four-state reset simulation; ``bypass``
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
