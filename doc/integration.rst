Irtysh-NLSS integration notes
=============================

``nlss_top`` is a hard block for the vision SoC. It takes camera frames from
the camera DMA on ``s_axis``, returns every pass to DRAM on ``m_axis``, sends
feature candidates to the abutting feature block on ``cand``, and is
programmed over a 32-bit AXI4-Lite port. The ports and registers are given in
the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source and phase
   * - ``clk``
     - 1.125 GHz (888.9 ps)
     - core clock of the SoC
   * - ``reg_clk``
     - 562.5 MHz (1,777.8 ps)
     - ``clk`` divided by two outside the block; its rising edge coincides at
       the block's pins with every second rising edge of ``clk``
   * - shift clock
     - 100 MHz
     - both clock pins during scan shift

The two functional clocks are synchronous, so the block has no synchronizer
between them. The SoC must keep the skew between ``clk`` and ``reg_clk`` at
the block's pins within the 25 ps setup uncertainty that the block's timing
assumes, and must never stop ``reg_clk`` while ``clk`` runs with the
register port in use.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - minimum length
   * - ``rst_n``
     - asynchronous
     - synchronized to ``clk`` inside the block
     - 32 ``clk`` cycles with ``clk`` and ``reg_clk`` running
   * - ``reg_rst_n``
     - asynchronous
     - synchronized to ``reg_clk`` inside the block
     - 8 ``reg_clk`` cycles with ``reg_clk`` running

Either reset may be applied alone. The effect of each is given in the
specification (section "Clocks, resets and modes"). Software must wait for
``STATUS[16]`` to read 0 after a core reset before it pushes a descriptor.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, so
the block's own insertion delay is not charged to the SoC.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay outside the block
     - driver or load
   * - ``s_axis_*``
     - south, west half
     - ``clk``
     - 400 ps
     - driven by ``BUFx4_ASAP7_75t_R``, outputs load 8 fF
   * - ``m_axis_*``
     - south, under ``u_diffusion3``
     - ``clk``
     - 400 ps
     - driven by ``BUFx4_ASAP7_75t_R``, outputs load 8 fF
   * - ``cand_*``
     - south, east end
     - ``clk``
     - 350 ps
     - driven by ``BUFx4_ASAP7_75t_R``, outputs load 4 fF
   * - ``s_axil_*``, ``irq``
     - west
     - ``reg_clk``
     - 900 ps of 1,777.8 ps
     - driven by ``BUFx4_ASAP7_75t_R``, outputs load 8 fF
   * - ``clk``, ``reg_clk``, resets, scan
     - west
     -
     -
     - driven by ``BUFx4_ASAP7_75t_R``

Every input and output is registered at the boundary, except the four ready
outputs (``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``), which are also cut combinationally by the reset level.

Test
----

``test_mode`` must be 1 during scan shift and capture, and 0 in functional
operation. ``scan_en`` is the shift enable. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``. Each chain passes through two chains of one
partition and a share of the top's flops. Because ASAP7's scan flop has only
an inverted output, a chain may invert the pattern; the chain lengths and
inversions are given with the hand-off netlists.

Power
-----

The block is supplied by a 50 um bump array of interleaved VDD and VSS over
its whole area, on M9. M8 and M9 carry power only; the top's signals use up
to M7.
