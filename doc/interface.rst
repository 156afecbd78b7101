Irtysh-NLSS interface
=====================

This document gives what is seen at the ports and registers of ``nlss_top``
and of the partition ``nlss_diffusion``. The function behind them is in the
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, ``clk`` divided by two, synchronous
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register-port reset, active low
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``reg_clk``
     - write address
   * - ``s_axil_awprot``
     - in
     - 3
     - ``reg_clk``
     - ignored
   * - ``s_axil_awvalid`` / ``s_axil_awready``
     - in / out
     - 1
     - ``reg_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``reg_clk``
     - byte strobes
   * - ``s_axil_wvalid`` / ``s_axil_wready``
     - in / out
     - 1
     - ``reg_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``reg_clk``
     - write response
   * - ``s_axil_bvalid`` / ``s_axil_bready``
     - out / in
     - 1
     - ``reg_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``reg_clk``
     - read address
   * - ``s_axil_arprot``
     - in
     - 3
     - ``reg_clk``
     - ignored
   * - ``s_axil_arvalid`` / ``s_axil_arready``
     - in / out
     - 1
     - ``reg_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``reg_clk``
     - read response
   * - ``s_axil_rvalid`` / ``s_axil_rready``
     - out / in
     - 1
     - ``reg_clk``
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt, active high, level
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - input pixel word
   * - ``s_axis_tvalid`` / ``s_axis_tready``
     - in / out
     - 1
     - ``clk``
     - input handshake
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last pixel of a row
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - first pixel of a pass
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output pixel word
   * - ``m_axis_tvalid`` / ``m_axis_tready``
     - out / in
     - 1
     - ``clk``
     - output handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last pixel of a row
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - first pixel of a pass
   * - ``cand_data``
     - out
     - 34
     - ``clk``
     - candidate or marker word
   * - ``cand_valid`` / ``cand_ready``
     - out / in
     - 1
     - ``clk``
     - candidate handshake
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - scan chain outputs

Every stream follows AXI4-Stream: a beat transfers in a cycle with valid and
ready both high, and valid, once raised, stays high with its data stable
until the beat transfers. The candidate link follows the same rule.

Registers
---------

The register port is an AXI4-Lite slave with 32-bit data and a 12-bit byte
address. The two low address bits are ignored. ``wstrb`` selects the bytes
written. A write to ``DESC3`` pushes the descriptor whatever its strobes, and
a write to ``K_CAM<n>`` sets the pending bin only when ``wstrb[0]`` is 1. A
write to a read-only register is ignored with OKAY. A read of an unmapped
address returns 0 with SLVERR, and a write to one is ignored with SLVERR.
The counts wrap.

The port serves one transaction at a time. It answers a ``DESC3`` write, or
a ``K_CAM<n>`` write with ``wstrb[0]``, only once the core has taken the
push or the pending bin, or a core reset has lost it. The core takes it one
``reg_clk`` cycle before ``bvalid`` rises, and without a core reset
``bvalid`` rises three ``reg_clk`` cycles after the write is accepted,
against one cycle for every other write. A push or a bin is therefore in
the core before any later request is served.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4E4C5353
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] done interrupt enable, [1] error interrupt enable
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] pass running, [1] queue full, [12:8] queued descriptors (0 to
       16, counting pushes not yet seen by the core), [16] core in reset
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] a pass completed, [1] a descriptor was rejected or dropped
   * - 0x010
     - ``PASS_COUNT``
     - RO
     - 0
     - [15:0] passes completed since the core reset, modulo 65536
   * - 0x014
     - ``ERROR_INFO``
     - RO
     - 0
     - [0] size or camera rejected, [1] frame start without
       ``u_diffusion0`` recomputing, [2] push into a full queue, [31:16]
       descriptors rejected or dropped since the core reset, modulo 65536.
       A descriptor that breaks both rules sets bits 0 and 1 and counts
       once. Bits 2:0 are sticky and clear when ``IRQ_STATUS[1]`` is
       cleared.
   * - 0x020 to 0x02C
     - ``DESC0`` to ``DESC3``
     - RW
     - 0
     - descriptor words; a write to ``DESC3`` pushes the descriptor
   * - 0x030
     - ``DET_THRESHOLD``
     - RW
     - 0
     - [30:0] detector threshold on q
   * - 0x034
     - ``DET_SHIFT``
     - RW
     - 0
     - [4:0] right shift of q for the response
   * - 0x038
     - ``PERCENTILE``
     - RW
     - 7
     - [3:0] percentile of the contrast factor in tenths (P), 1 to 9 (new
       in 1.1)
   * - 0x040 + 4n
     - ``K_CAM0`` to ``K_CAM5``
     - RW
     - 0x2828
     - [5:0] pending k bin (a write sets it), [13:8] active k bin (read
       only)

Bits outside the listed fields read 0 and ignore writes. ``DESC0`` to
``DESC3`` keep all 32 bits and read them back.

``irq`` follows ``IRQ_STATUS & CONTROL[1:0]`` one ``reg_clk`` cycle later.
It rises one cycle after that value becomes non-zero and falls one cycle
after it returns to zero.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read address, write address and write data valid in the same cycle
     - the write is served first, so a read of the same address returns the
       new value
   * - write to ``DESC3`` with 16 descriptors queued, counting pushes not
       yet seen by the core
     - the descriptor is dropped, BRESP is SLVERR, ``ERROR_INFO[2]`` and
       ``IRQ_STATUS[1]`` are set, and ``DESC3`` takes the written data
   * - write while the core is in reset
     - not accepted from the third rising edge of ``reg_clk`` after
       ``rst_n`` is asserted until the core leaves reset, since ``awready``
       and ``wready`` are low; a write accepted before that edge is served
   * - ``DESC3`` write, or ``K_CAM<n>`` write with ``wstrb[0]``, accepted
       before a core reset ends
     - with ``rst_n`` asserted more than one ``reg_clk`` cycle before
       ``bvalid`` rises, SLVERR, and the push or the pending k is lost. With
       ``rst_n`` asserted within one cycle before it, OKAY (SLVERR for a
       push into a full queue), and the reset clears the push or the
       pending k. ``DESC3`` takes the written data in both cases
   * - read while the core is in reset
     - served; when ``rst_n`` is asserted more than one ``reg_clk`` cycle
       before ``rvalid`` rises, ``STATUS[16]`` reads 1 and core values read
       as their reset values. ``STATUS[16]`` reads 0 again within four
       ``reg_clk`` cycles after ``rst_n`` is released.
   * - write to ``DESC0`` to ``DESC3`` during a pass
     - takes effect at once in the staging registers and reaches a pass only
       through a push
   * - write to ``DET_THRESHOLD`` or ``DET_SHIFT`` during a pass
     - the values are sampled when a pass is loaded, so the write applies to
       the next pass
   * - write to ``PERCENTILE`` in the cycle that loads a frame-start pass
     - P takes the written value at the ``reg_clk`` edge at which the
       write's ``bvalid`` rises. The sequencer samples P at the ``clk`` edge
       at which it takes the pass's descriptor from the queue, so the pass
       uses the new P when ``bvalid`` rises at an earlier edge, and the old
       P when it rises at that edge or later, in which case the write applies
       to the next pass loaded. That edge is not seen at the ports. A write
       accepted before the descriptor's ``DESC3`` write applies to the pass
       unless a register-port reset comes between them, and a write whose
       ``bvalid`` rises at or after the pass's first ``m_axis`` transfer
       never does (new in 1.1)
   * - write to ``PERCENTILE`` during a frame-start pass
     - the pass and its histogram keep the P they were loaded with, and the
       write applies to the next pass that is loaded (new in 1.1)
   * - read and write of ``PERCENTILE`` valid in the same cycle
     - the write is served first, so the read returns the new P, or the old
       P when the write was ignored. When a core reset holds the write off,
       the read is served first and returns the old P (new in 1.1)
   * - write to ``PERCENTILE`` with ``wstrb[0]`` set and ``wdata[3:0]`` 0 or
       10 to 15
     - ignored, BRESP is SLVERR (new in 1.1)
   * - write to ``PERCENTILE`` with ``wstrb[0]`` clear
     - no effect whatever ``wdata`` holds, BRESP is OKAY (new in 1.1)
   * - register-port reset while descriptors are queued
     - P is 7 for every pass taken after the reset, queued passes included,
       since passes take P when they are loaded; software writes P again
       after such a reset (new in 1.1). ``DET_THRESHOLD`` and ``DET_SHIFT``
       are taken the same way, so a queued pass runs its detector with both
       at 0 unless software writes them again before the pass is loaded
   * - write to ``K_CAM<n>`` during a frame-start pass of camera n
     - the pending k keeps whichever comes last, the write or the
       histogram's result. The result is written 67 cycles after the pass's
       last squared-gradient sample, before the pass ends, and wins when
       both fall in one cycle. At the ports, a write whose ``bvalid`` rises
       before the pass's last ``s_axis`` beat is overwritten by the result,
       one whose ``bvalid`` rises at a later ``reg_clk`` edge than the one
       that sets ``IRQ_STATUS[0]`` for the pass keeps its value, and either
       can happen in between
   * - write to ``IRQ_STATUS`` in the cycle an event arrives
     - the event is kept; after an error event ``ERROR_INFO[2:0]`` holds
       the new event's bit only
   * - back pressure on ``m_axis`` and ``cand`` at once
     - independent; a full candidate FIFO stalls the detector and the
       router, a stalled ``m_axis`` stalls the router, and no data is lost
       in either case

Partition ports
---------------

Every partition port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - from the partition's root clock gate in the top
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``in_data``
     - in
     - 32
     - pixel word
   * - ``in_valid`` / ``in_ready``
     - in / out
     - 1
     - input handshake
   * - ``in_last``, ``in_user``
     - in
     - 1
     - last pixel of a row, first pixel of a pass
   * - ``out_data``
     - out
     - 32
     - pixel word after the step
   * - ``out_valid`` / ``out_ready``
     - out / in
     - 1
     - output handshake
   * - ``out_last``, ``out_user``
     - out
     - 1
     - last pixel of a row, first pixel of a pass
   * - ``cfg_step``
     - in
     - 16
     - step size, 4 integer and 12 fraction bits
   * - ``cfg_inv_k2``
     - in
     - 16
     - 65536 over k squared, saturated
   * - ``cfg_recompute``
     - in
     - 1
     - recompute g
   * - ``cfg_width``
     - in
     - 10
     - image width, 32 to 512
   * - ``cfg_height``
     - in
     - 9
     - image height, 8 to 384
   * - ``grad_data``
     - out
     - 16
     - squared gradient
   * - ``grad_valid``
     - out
     - 1
     - squared gradient valid, once per image pixel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 4
     - four scan chains

The configuration inputs are stable from the first input beat of a pass to
its last output beat. The partition starts a pass at the beat with
``in_user`` set and takes exactly ``cfg_width`` times ``cfg_height`` beats.
``grad_valid`` is not back-pressured: the histogram takes one sample a
cycle.
