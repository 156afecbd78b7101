Irtysh-NLSS specification
=========================

Irtysh-NLSS builds the nonlinear scale space of a camera frame by fast
explicit diffusion (FED) and detects Hessian extrema in it. It serves the six
cameras of a drone and robot vision SoC. The engine is implemented in ASAP7 at
1.125 GHz (888.9 ps) at the SS corner (0.63 V, 100 C).

The design has two levels. The partition ``nlss_diffusion`` performs one FED
inner step on a stream of pixels at one pixel per cycle. It is hardened once
and placed four times as ``u_diffusion0`` to ``u_diffusion3``, west to east.
The top ``nlss_top`` holds the four partitions, the stream router, the pass
sequencer, the contrast-factor histogram, the Hessian detector, the candidate
FIFO and the AXI4-Lite register port.

The ports and registers are specified in the interface specification. The
clocks, resets and port budgets seen by the SoC are given in the integration
notes. This document states the function, the numeric formats and the
implementation plan.

Passes and pixels
-----------------

The engine processes one pass at a time. The camera DMA streams an image into
``s_axis``, the image flows through the enabled partitions in a cascade, and
the result leaves on ``m_axis`` to DRAM. Each enabled partition performs one
FED inner step, so a pass performs up to four inner steps. A bypassed
partition is skipped by the router. Its root clock gate stays closed and its
SRAMs stay disabled.

Every beat carries one pixel word ``{g[11:0], L[19:0]}``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - format
   * - ``L``
     - 19:0
     - level, signed two's complement, 14 integer bits (sign included) and 6
       fraction bits, range -8192 to 8191.984 grey levels
   * - ``g``
     - 31:20
     - conductance, unsigned fraction of 4096 (4095 stands for 1.0)

A raw camera frame enters with its 12-bit intensity in ``L[17:6]``, with
``L[19:18]`` and ``L[5:0]`` zero, and with ``g`` zero. ``tlast`` marks the
last pixel of a row and ``tuser`` the first pixel of a pass. Rows are sent
top to bottom and pixels left to right.

The level is signed because single FED steps exceed the explicit stability
limit by design, so intermediate levels of a cycle leave the input range. The
worst case is a checkerboard of 0 and 4095, which the smoothing cancels, so g
stays 4095 and each step of size t multiplies the deviation from the mean by
``|1 - 8t|``. A 12-bit image therefore stays inside -8192 to 8191 when, in
cascade order, the product of ``|1 - 8t|`` over the first step, the first
two steps, and so on up to the whole cycle, is at most 3.0. The sequencer
does not check this rule, so software orders the steps of every FED cycle to
keep it. The four-step cycle for a stability limit of 0.25 in the order 0.167,
1.069, 0.129, 0.303 peaks at a product of 2.54 (a level of 7,236) and stays
inside the range. The same steps in descending order reach 24,051 and
saturate. Four equal steps may be at most 0.2895 (1185 in the step format),
and a single step at most 0.5. Results outside the range saturate.

Pass descriptors
----------------

A pass is described by four 32-bit words written to ``DESC0`` to ``DESC3``.
The write to ``DESC3`` pushes the descriptor into a queue of 16 entries in the
core clock domain. The sequencer takes descriptors in order.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - ``DESC0``
     - 9:0
     - image width in pixels
   * - ``DESC0``
     - 24:16
     - image height in rows
   * - ``DESC1``
     - 3:0
     - bypass mask, bit p skips ``u_diffusion<p>``
   * - ``DESC1``
     - 7:4
     - recompute mask, bit 4+p makes ``u_diffusion<p>`` recompute g
   * - ``DESC1``
     - 8
     - frame start
   * - ``DESC1``
     - 9
     - detector enable
   * - ``DESC1``
     - 13:10
     - level number, copied into candidates
   * - ``DESC1``
     - 14
     - decimate the output by two in both directions
   * - ``DESC1``
     - 18:16
     - camera number, 0 to 5
   * - ``DESC2``
     - 15:0, 31:16
     - step size of ``u_diffusion0`` and ``u_diffusion1``
   * - ``DESC3``
     - 15:0, 31:16
     - step size of ``u_diffusion2`` and ``u_diffusion3``

Step sizes are unsigned with 4 integer and 12 fraction bits. Undefined bits
are ignored.

The sequencer rejects a descriptor, runs no pass for it and raises the error
event when any of these holds:

- the width is outside 32 to 512, or the height outside 8 to 384
- the camera number is above 5
- frame start is set, and ``u_diffusion0`` is bypassed or its recompute bit
  is clear

The DMA must not stream a frame for a rejected descriptor, because the
router holds that frame's first beat for the next pass that is loaded.

A frame of about eight pass equivalents (for example six passes at 512x384
and eight at 256x192) is a list of descriptors whose first entry has the
frame-start bit set.

A pass starts when the sequencer has loaded its descriptor into the units.
It ends when the last output beat has left on ``m_axis``, and, with the
detector enabled, when the pass's marker word has entered the candidate FIFO,
and, on a frame-start pass, when the histogram has resolved k. The sequencer
then raises the done event and loads the next descriptor. ``PASS_COUNT``
counts the pass and ``IRQ_STATUS[0]`` is set at the first or second rising
edge of ``reg_clk`` after the pass ends, at most 1.5 ``reg_clk`` cycles
later.

Between passes, and after a core reset, the router accepts and drops input
beats until one arrives with ``tuser`` set, so ``s_axis_tready`` is high
while it waits. That beat waits in the input
register, with ``s_axis_tready`` low, until a pass is loaded, and then
starts the pass. A pass takes exactly width times height input beats.
``tlast`` and ``tuser`` on input beats are not checked against the
descriptor beyond the first ``tuser``.

Diffusion step
--------------

Each partition computes one explicit step of the FED scheme on the image
``L`` of width W and height H, with conductance ``g``. Let ``Lx(r, c) =
L(clamp(r, 0, H-1), clamp(c, 0, W-1))`` be the image extended by
replication. All arithmetic is on integers. ``>>>`` is an arithmetic shift
(rounding towards minus infinity) and ``>>`` a logical one.

Smoothing. With ``b = (1, 4, 6, 4, 1)``, for every row r and column c, also
outside the image::

    S(r, c) = (sum over i, j in -2..2 of b[i] * b[j] * Lx(r+i, c+j)) >>> 8

Gradient. For every pixel of the image::

    Dx = 3*(S(r-1,c+1) - S(r-1,c-1)) + 10*(S(r,c+1) - S(r,c-1)) + 3*(S(r+1,c+1) - S(r+1,c-1))
    Dy = 3*(S(r+1,c-1) - S(r-1,c-1)) + 10*(S(r+1,c) - S(r-1,c)) + 3*(S(r+1,c+1) - S(r-1,c+1))
    gx = clamp(Dx >>> 9, -4095, 4095)
    gy = clamp(Dy >>> 9, -4095, 4095)
    grad_sq = min(65535, (gx*gx + gy*gy) >> 4)

``S`` is used at rows -1 and H and at columns -1 and W as the formula gives
it from ``Lx``, not clamped again. ``gx`` counts quarter grey levels a pixel,
and ``grad_sq`` is the squared gradient in grey levels squared.

Conductance. With recompute set, for every pixel::

    x   = (grad_sq * cfg_inv_k2) >> 14
    g   = G[min(63, x)]
    G[i] = floor(16380 / (4 + i) + 1/2)

``G`` is ``1 / (1 + x / 4)`` in units of 1/4096, a fixed table in logic
(``G[0]`` is 4095, ``G[63]`` is 244). With recompute clear, ``g`` is the
conductance that arrived with the pixel.

Update. For every pixel, over its four neighbours n = (r-1, c), (r+1, c),
(r, c-1) and (r, c+1), with ``gx(n)`` and ``Lx(n)`` the conductance and the
level at the clamped position::

    flux = sum over n of ((g(r,c) + gx(n)) >> 1) * (Lx(n) - L(r,c))
    inc  = ((flux >>> 8) * cfg_step + 32768) >>> 16
    L'   = clamp(L(r,c) + inc, -524288, 524287)

The output word is ``{g(r,c), L'(r,c)}``. The partition's output image has
the input's size.

Two parts of the partition change no result for inputs within this
specification, and are kept so that the partition stands on its own. In
output row 0 the update takes the difference to the row above as 0, which
the replicated row gives anyway. While idle, the partition drops an input
pixel that does not start a pass, which the router never sends.

Squared gradient. With recompute set, the partition outputs ``grad_sq`` of
every image pixel once on ``grad_data`` with ``grad_valid``, in raster
order. With recompute clear, ``grad_valid`` stays low.

Histogram and contrast factor
-----------------------------

The contrast factor k is kept for each camera as a pending and an active
value, each a bin number b of 0 to 63. During a frame-start pass the
histogram counts every ``grad_sq`` sample of ``u_diffusion0`` into a bin::

    b = v                          for v < 4
    b = 4*(p - 1) + m              otherwise

where p is the position of the leading one of v (2 to 15) and m the two bits
below it. Bins 60 to 63 stay empty. When the pass's last sample has been
counted, the bins are read in order from 0. With N samples in all (N is
width times height) and C(b) the samples in bins 0 to b, the pending k of
the pass's camera becomes the first b with ``10 * C(b) >= P * N``, where P
is the percentile in tenths set in ``PERCENTILE`` (new in 1.1). The bins
are cleared as they are read, and in the 64 cycles after a core reset.
Samples of one bin may arrive in consecutive cycles, so the read-modify-write
of the register file forwards the counts still in flight.

The reset value of P, 7, gives the 70th percentile of release 1.0, and with
P = 7 every result equals that of release 1.0. The sequencer samples P with
the rest of a pass's configuration at the ``clk`` edge at which it takes the
descriptor from the queue. A write to ``PERCENTILE`` therefore applies to the
passes taken after it, and a frame-start pass keeps the P it was loaded with
while its histogram counts. Only frame-start passes use P. The histogram
keeps ``10 * C(b) - P * N`` as a 22-bit balance, which falls by P with each
sample and rises by 10 times each bin's count as the bins are read. At
512x384 (N = 196,608) the balance runs from -P * N to (10 - P) * N, which
fits in 22 bits (down to -2,097,152) for P up to 10. ``PERCENTILE`` takes P
from 1 to 9, since P = 10 would set k by the largest sample alone, which one
noisy pixel can give. The balance then stays within 1,769,472 of zero (new
in 1.1).

The bin's lower bound stands for k squared, ``k2(b) = max(1, b)`` for b < 4
and ``(4 + m) << (p - 2)`` otherwise, with p = b/4 + 1 and m = b mod 4. The
partitions get::

    cfg_inv_k2 = min(65535, floor(65536 / k2(b)))

which for b >= 4 equals ``R[m] >> p`` with R = (65536, 52428, 43690,
37449), the floor of 262144 / (4 + m). Bin 4 gives 16384 and bin 40 gives
32.

When a camera's frame-start pass is loaded, before its first beat, its
active k takes the pending value, and that pass and every later pass of the camera up to its
next frame-start pass use the active k. So k changes only between frames,
and a frame uses the k measured on the camera's previous frame. After reset
both values of every camera are bin 40 (k squared 2048). Software can set a
camera's pending k through ``K_CAM<n>``. When such a write and the
histogram's result fall in one cycle, the histogram's value is kept. When it falls in the cycle that loads the camera's frame-start pass,
the active k takes the pending value from before the write.

Detector and candidates
-----------------------

With the detector enabled, the detector reads the output image of the pass
before decimation. With ``Li(r, c) = Lx'(r, c) >>> 6``, the integer part of
the extended output level::

    dxx = Li(r,c-1) - 2*Li(r,c) + Li(r,c+1)
    dyy = Li(r-1,c) - 2*Li(r,c) + Li(r+1,c)
    dxy = Li(r-1,c-1) + Li(r+1,c+1) - Li(r-1,c+1) - Li(r+1,c-1)
    det = 16*dxx*dyy - dxy*dxy
    q   = clamp(det >>> 4, 0, 2147483647)

A pixel with 1 <= r <= H-2 and 1 <= c <= W-2 is a candidate when its q is
above ``DET_THRESHOLD`` and above the q of each of its eight neighbours.
Candidates are queued in raster order. The response is ``max(1, min(4095,
q >> DET_SHIFT))``.

After the last candidate of a detector pass, the detector queues one marker
word. Its response is 0, which no candidate has.

.. list-table::
   :header-rows: 1

   * - bits
     - candidate
     - marker
   * - 33:25
     - x (column)
     - camera number (33:31) and frame count mod 64 (30:25)
   * - 24:16
     - y (row)
     - candidates of the pass, saturated at 511
   * - 15:12
     - level number of the descriptor
     - level number of the descriptor
   * - 11:0
     - response, 1 to 4095
     - 0

The frame count is the number of frame-start passes of all cameras loaded
since the core reset, the current one included, modulo 64. The candidate
FIFO holds 256 words on one single-port SRAM, on which writes and reads
alternate, and never drops one. When it is full, the detector stalls.

The detector keeps its last rows in four line buffers, each one row of 512
slots of 32 bits, two per word, read on one cycle and written on the next.
Like the partition, it needs an idle slot after every row of an odd width,
and takes it by holding its ready low for one cycle after the row's last
pixel.

Router
------

The router passes the input stream through the enabled partitions in order
``u_diffusion0`` to ``u_diffusion3``, with one register stage between each
pair, and to ``m_axis``. With the detector enabled, the router hands each
output pixel to the output register and to the detector in the same cycle,
and only when both can take it. The output register then holds the pixel
until ``m_axis`` takes it, so a stall of either never breaks the stream
rules. Every stage is a valid/ready handshake. With the
decimate bit set, the output keeps the pixels of even rows and even columns,
which gives ``ceil(W/2)`` by ``ceil(H/2)`` pixels, with ``tlast`` on the last
kept pixel of each kept row and ``tuser`` on the first. With all four
partitions bypassed the input is copied to the output.

The partition, not the router, keeps the line-buffer slot order at an odd
width (see the partition plan below).

Throughput and latency
----------------------

Every unit takes one pixel per cycle. A partition's output row trails its
input row by four rows plus at most 32 cycles. A 512x384 pass takes at most
212,000 cycles from the first input beat to the last output beat, with both
streams always ready. The fill and flush of four partitions take 4 x (4 x 512
+ 32) = 8,320 cycles, which leaves about 7,000 cycles for the router, the
detector and the pass turnaround. The testbench prints this count as
``FIGURE pass_cycles N``.

Partition plan
--------------

Six line buffers (``fakeram_256x64`` behind ``nlss_sram_256x64``) each hold
one row of 512 pixel words, two per 64-bit word at address ``c / 2``. Each
SRAM is read on one cycle and written on the next, so one pixel per cycle
needs no second port. Read data is registered straight at the SRAM pins.

The window holds seven rows (the input and six buffered rows) by up to seven
columns of levels, and the 3x3 window of (L, g) for the update. Rows after
the last input row are generated for the flush, and borders are replicated.
Smoothing produces ``S`` for the rows y-2, y-3 and y-4 of input row y, the
gradient and conductance belong to row y-3, and the update to row y-4. The
new g of row y-3 is written into the line buffer with that row, so rows y-4
and y-5 already hold theirs.

At an odd width the read and write slots would swap at every row start, so
the partition's control inserts one idle slot after the last column of every
odd-width row, flush rows included, behind its input skid buffer. Back
pressure cannot remove it.

The four conductance products with the step scaling and the SRAM read each
need most of a cycle, so the update is pipelined over at least three stages
and the SRAM output is registered before any logic.

``CYCLES_PER_PIXEL`` is 1. It is a module default, since a hardened block is
instantiated without parameter overrides.

The plan counted about 25,000 cells for the partition and 17,000 for the
top. The first syntheses gave 15,859 and about 13,400, and placement 16,764
and 13,438 with scan flops and port buffers, every unit at full size and one
pixel per cycle. The partition is therefore planned at about 17,000 cells
and the top at about 13,500. The design then has about 81,000 cells and 30 SRAM
macros.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode ``func``
     - shift mode ``shift``
   * - ``clk``
     - 888.9 ps
     - 10 ns
   * - ``reg_clk``
     - 1,777.8 ps, rising with every second ``clk`` edge at the ports
     - 10 ns

``reg_clk`` is divided from the core clock outside the block, so the two are
synchronous. Crossings between them are timed as ordinary paths of one
``clk`` period. Only levels, toggles and counts cross. Events of the core
(pass done, error) are counts, since two can fall in one ``reg_clk`` cycle,
and the register port raises its interrupt bits when a count differs from
its last-seen copy. A core reset clears both ends of every toggle and count
between the domains, and a register-port reset alone clears neither.

``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Each is
asserted asynchronously and released through a synchronizer
(``nlss_reset_sync``, two stages). Flops reset synchronously. The six root
clock gates (the four partitions, the histogram and the detector) are held
open while the synchronized core reset is asserted and for 8 cycles after
its release. Each fine gate of a partition is held open while the
partition's registered reset is asserted. The top's fine gates without a
reset term clock only registers without a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - clears the descriptor queue and aborts the running pass, discards the
       candidate FIFO (candidates of earlier passes included) and the beat
       held for ``m_axis``, clears the histogram, k, the pass and error
       counts and every crossing end, and holds the register port's write
       readies low until the core leaves reset. A waiting write is accepted
       at the fifth rising edge of ``reg_clk`` after ``rst_n`` is released.
       Reads are served. Afterwards the router drops ``s_axis`` beats until
       one arrives with ``tuser`` set.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - clears the AXI4-Lite interface and the registers of the register
       port (``CONTROL``, ``IRQ_STATUS``, ``ERROR_INFO[2:0]``, ``DESC*``,
       ``DET_*``), and sets ``PERCENTILE`` to 7, which then holds for every
       pass taken after the reset, queued passes included (new in 1.1). Every clock
       gate of the register port is held open while it is asserted. The
       running pass, the queued descriptors and the values kept in the core
       (k, counts) go on. A pass end or reject that the core counts while
       the register port is in reset, up to the third rising edge of
       ``reg_clk`` after ``reg_rst_n`` is released, shows in ``PASS_COUNT``
       and ``ERROR_INFO[31:16]`` but never sets a bit of ``IRQ_STATUS`` or
       ``ERROR_INFO[2:0]``, also after the reset, because the register
       port's last-seen copies follow the counts during the reset.

A port never accepts or offers a transfer while the logic behind it is in
reset. Each ready and valid output is cut after its boundary flop by the
asynchronously asserted reset of its own domain: ``s_axis_tready``,
``m_axis_tvalid`` and ``cand_valid`` by ``rst_n``, and ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid`` by ``reg_rst_n``. The register port lowers its write readies in its own domain,
from the synchronized core reset, while the core is in reset. A write that
the register port accepted before a core reset alone gets its response, with
SLVERR where its effect in the core was lost (a descriptor push or a
``K_CAM`` write). A transaction accepted before a register-port reset gets
no response. A ``DESC3`` write, or a ``K_CAM`` write with ``wstrb[0]``,
accepted before it still pushes the descriptor or sets the pending k, and
one not yet accepted has no effect (``STATUS`` shows a push).

In the shift mode ``scan_en`` and ``test_mode`` are 1. Each partition has
four chains. The top's chain i runs from ``scan_in[i]`` through a share of
the top's flops and then through chains ``2(i mod 2)`` and ``2(i mod 2) + 1``
of ``u_diffusion<i/2>`` to ``scan_out[i]``. ``test_mode`` takes
the reset synchronizers out of the path, so the reset pins drive the
synchronized resets directly. Every flop except the synchronizer stages is a
scan flop. Clock gates take ``scan_en`` on their test input.

Clock gating
------------

At least 95% of flops sit behind clock gates, counted as flops whose clock
pin is reached through an ICG, on each level's netlist and flat. Each
partition's clock is gated at the root in the top, and so are the
histogram's and the detector's. Every register group with a load enable has
its own gate: descriptor entries on their write strobe, k on its update,
router hops and boundary registers on their handshake, the partition's
window and read registers on the pixel advance, and configuration registers
on pass load.

The partition's tree is built of SLVT buffers. Its clock gates are sized
and copied so that each copy drives its share of registers with no buffer
behind it. The six line buffers are clocked two buffers below the ``clk``
pin, about 50 ps ahead of the registers that write them, which keeps the
hold repair at their pins small. The routed partition has 147.4 ps of mean
insertion delay at SS with the top's pin driver, and 21.6 ps of skew (run
rel3).

The top's tree is built through the root gates of the partitions, the
histogram and the detector and through the router's enable gates, of SLVT
buffers from BUFx8 up, with the gates sized and copied as in the partition.
The partitions' ``clk`` pins count with the insertion delay of their views,
so each is clocked about 145 ps ahead of the top's registers. The strip's
SRAMs and the register file leave the clock while the tree is built and are
then hung, through a buffer of their own, on a net of their own gate's branch
(or of the ungated tree, for the candidate FIFO), 30 to 50 ps ahead of the
registers. The ``reg_clk`` tree waits for the ``clk`` tree behind a chain of
delay cells at its root. Delay cells slow down more from FF to SS than a tree
with long wires, so the chain is set to leave the least gap at either
corner. At the routed top's registers the mean clock arrival is 320.2 ps for ``clk``
and 343.2 ps for ``reg_clk`` at SS, and 214.3 and 204.6 ps at FF. The skew is
28.9 ps, and the port registers lie within 14.0 ps of the mean (run rel3).

Timed flat, with both levels' netlists and wires, the mean arrival that the
port budgets count from includes the partitions' registers and lies earlier
at FF than the top's own, so an input port reads less hold slack flat than
at the top alone (``s_axis_tdata[14]``: 24.0 ps at the top, 5.51 ps flat,
run rel3). An ECO stage on the routed top therefore gives every input port
of ``clk`` with less than 20 ps of hold slack at FF one more buffer; in run
rel3 none needed it. Flat, the design has 31.82 ps of setup slack at SS,
5.51 ps of hold slack at FF in both modes and 27.7 ps of skew between
related ``clk`` registers of both levels (run rel3).

Floorplan
---------

The partition's outline was derived from its synthesized netlist and is now
frozen. The core holds the standard cells and the six line buffers at a
starting utilization of 53%, counted over the core, and is twice as tall as
it is wide::

    A_core = (A_cells + 6 * 16.72 * 42.0) / 0.53
    W      = sqrt(A_core / 2)       rounded to the 0.054 um site
    H      = A_core / W             rounded to the 0.270 um row

A margin of 1.08 um lies between core and die. Taps, scan flops, buffers and
the clock tree come on top of the 53%. The netlist at the RTL freeze gave the
frozen outline below. The floorplan keeps that core and prints the
utilization that a later netlist gives in it.

.. list-table::
   :header-rows: 1

   * - item
     - area or size
   * - standard cells, synthesized
     - 2,432 um2 (15,859 cells, 4,018 flops)
   * - line buffers
     - 4,213 um2
   * - core, frozen
     - 79.164 x 158.490 um (12,546.7 um2)
   * - die, frozen
     - 81.324 x 160.650 um (13,064.7 um2)

The line buffers stand in two columns of three against the west and east
edges, flush with the core's edges and its north edge, 4.32 um apart. Their
signal pins lie on one edge on M4, so the west column is mirrored (MY) and
both columns face the datapath between them. No row lies within 2.16 um of a
line buffer. The strip of about 22 um below the columns holds the port
registers. Signal pins are on M5 on the south edge: the input stream in the
west 30%, configuration, reset and squared gradient west of the middle,
``clk`` at the middle, scan east of it, and the output stream in the east
30%. Signals route on M2 to M6.

The grid has M1 and M2 rails, M5 straps of 0.12 um at a 2.16 um pitch and M6
straps of 0.288 um at a 4.32 um pitch. The M6 straps are the supply pins.
Over each line buffer seven M5 straps join its M4 supply pins and end 1.5 um
short of its signal-pin edge. Taps stand every 25 um in the rows.

The top's outline follows from the partition's die (W_p by H_p), and the
floorplan stops where it differs from the frozen die below. The four
partitions stand in one row, flush with the north edge of the core, with a
channel C between neighbours. The south strip under them is as tall as the
tallest strip macro and its halo, and the west end beside ``u_diffusion0``
holds the register port::

    W_core  = W_west + 4 * W_p + 3 * C
    H_core  = H_strip + H_p
    H_strip = 42.0 + 2.16           rounded up to the 0.270 um row

C (10 um planned) and W_west (26 um) are rounded up so that ``u_diffusion0``
and the partition pitch W_p + C fall on a 0.432 um grid, which keeps the
partitions on the site grid and their M5 pins on the top's tracks. A margin of
1.08 um lies between core and die.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition die
     - 81.32 x 160.65 um
   * - channel, strip, west end
     - 10.26 um, 44.28 um, 26.14 um
   * - core
     - 382.21 x 204.93 um
   * - die, frozen
     - 384.372 x 207.090 um (79,599.6 um2, 1.86 to 1)
   * - top's cells, placed
     - 2,392 um2 (13,438 cells, 3,917 scan flops) in 15,548 um2 of rows

The strip macros stand upright, flush with the south edge of the core on the
tracks of their pins, each under the partition whose unit it serves and never
under a channel. The histogram's register file is under ``u_diffusion0``, its
pins facing the histogram. The detector's q line buffers stand as a facing
pair (MY and R0) under ``u_diffusion1`` and its level line buffers under
``u_diffusion2``, nearest the output stage. The candidate FIFO is under
``u_diffusion3``, mirrored so that its pins face a 12.96 um column at the east
end that holds the candidate link's registers. The planned strip of about
30 um with the macros turned R90 does not fit, because two turned line
buffers need 84 um and their halos under one partition of 81.32 um, and a
turned line buffer left 292 router markers at its pin edge, where the upright
ones left none. The strip is therefore as tall as an upright macro.

No row lies within 2.16 um of a partition or macro, and the channels carry no
rows above the strip. The registers of each router hop are held in the strip
within 10 um of their channel. The input stage, the sequencer and the
histogram lie under ``u_diffusion0``, the register port and the reset and
clock logic at the west end, and the output stage under ``u_diffusion3``.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``clk``, ``reg_clk``, resets, ``s_axil_*``, ``irq``, scan, ``test_mode``
     - west, M4
     - whole edge
   * - ``s_axis_*``
     - south, M5
     - west end and the west 30% of ``u_diffusion0``
   * - ``m_axis_*``
     - south, M5
     - under ``u_diffusion3``, west of the FIFO
   * - ``cand_*``
     - south, M5
     - the east column, beside the FIFO's pins

The top's signals route on M2 to M7, clocks on M4 to M7. The grid has the
partition's M1 and M2 rails and M5 and M6 straps in the strip, M7 straps of
0.544 um at a 5.32 um pitch over the whole block, which join the partitions'
M6 pins, and an M8/M9 mesh of 1.5 um straps at a 5 um pitch with VDD and VSS
2.5 um apart. Via arrays from M6 to M7 have a cut pitch of 0.078 um and from M8
to M9 of 0.114 um. Over each strip macro M5 straps join its M4 supply pins
and end 1.5 um short of its signal-pin edge.

The block is fed by a bump array at a 50 um pitch over the die, at x = 25 +
50i and y = 25 + 50j, with VDD where i + j is even and VSS elsewhere: 32 bumps
on this die. The M9 straps of each supply repeat every 5 um, 2.5 um off the
bump columns, so that a 16 um pad covers three or four straps of its own
supply, and the sign-off configuration takes three feed points on each of
them. With the straps of the first plan (1.6 um at a 10 um pitch) the
routed top dropped 2.6% at the workload's power, each partition counting
with the 51 mW of its own run; the denser mesh drops 1.74% against the top's
share of 1.8% (run rel3).

The drops of the two levels add. The own check of both takes the top's drop
at each partition's supply pins, with every partition at the heaviest one's
load, and adds the partition's own worst drop, rail by rail. On the final
layouts this gives 1.94% at the measured load and 2.42% at 1.25 times it,
worst at ``u_diffusion2`` on VDD, against 3% (run rel3).

Every drop in this specification is a share of the typical corner's 0.7 V,
the supply at which sign-off analyses the grid. The slow corner's supply is
0.63 V, so the same millivolts weigh more there. Against 0.63 V the combined
worst case at 1.25 times the load is 2.69% (13.6 mV at the measured load,
run rel3), which is the figure for the chip's own budget at the slow corner.

The partitions keep M2 to M6 to themselves. Routing blockages over each
partition, all but the row along its pin edge, keep the top's M5 and M6
straps and its signals off them, so that only the M7 straps reach down to
their M6 pins and the top crosses them on M7 alone. The top is laid out with
an abstract of the routed partition whose shapes are exact within 1 um of its
edges and whose layers are closed further in, and in which each pin includes
the partition's own wire at that pin.

Partition port budgets
----------------------

Every port of ``nlss_diffusion`` is registered inside the partition and faces
a register of the top across a channel: a router hop, the histogram, the
sequencer's configuration registers or the reset distribution. Such a path
has one ``clk`` period less the setup uncertainty, 888.9 - 25 = 863.9 ps, and
the two levels share it. Both count from the mean clock arrival at their own
registers, so the skew between the levels (at most 100 ps) is charged to the
top's share. The top gives its own streams 400 ps outside the block, and a
hop path is split the same way.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the partition
     - inside
     - outside share holds
   * - ``in_*``, ``out_ready``
     - 400 ps
     - 464 ps
     - hop register clock-to-output (about 90 ps), channel wire and a buffer
       (about 40 ps), skew (100 ps)
   * - ``out_*``, ``in_ready``, ``grad_*``
     - 400 ps
     - 464 ps
     - channel wire and a buffer (about 40 ps), setup of the hop or
       histogram register (about 45 ps), skew (100 ps)
   * - ``cfg_*``, ``rst_n``
     - 500 ps
     - 364 ps
     - sequencer or reset register (about 90 ps), up to 350 um of buffered
       wire along the south strip (about 200 ps), skew (100 ps)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps, 4 ns in shift
     - 464 ps
     - as the streams

The inside share needs a port register near its pin: clock-to-output and a
buffer to the pin (about 130 ps), or the wire from the pin and the setup
(about 60 ps). Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
8 fF, as at the top's ports. All minimum delays are 0.

Layout flow
-----------

The layout flow repairs hold and places port buffers from the functional
constraints alone. A signal that is constant there and switches in another
mode is therefore never repaired. ``scan_en`` is 0 in the functional mode and
changes between shift and capture, so the layouts of release 1.0 have no port
buffer on it, and some of its branches miss hold in the shift mode once the
shift constraints time it (run record "scan_en in the shift mode"). A later
build of either level repairs hold and places port buffers in every mode
whose constraints time a signal, or runs the ``scan_en`` stage of the ECOs
below on its routed layout before it is finished.

The 1.2 GHz grade's flow does the first. Its layout sessions read the
functional and the shift constraints as two modes, each with a scene at
every corner of the session, so that repair sees ``scan_en`` switch in
shift. At placement ``scan_en`` gets the port buffer that ``buffer_ports``
leaves out of a port held constant in a mode, and hold is repaired in both
modes at placement and after routing. Release 2.0 leaves out the repair
after the clock tree, which ran on estimated wires and put 103 of its 184
hold buffers in the partition and 63 of its 213 in the top on paths that
meet hold without any (run record "1.2 GHz grade: closure for release 2.0").
Release 1.0's flow reads the functional constraints alone, as before, so
that its layouts rebuild unchanged.

Releases
--------

Release 1.1 adds the ``PERCENTILE`` register, which sets the percentile of
the contrast factor (section "Histogram and contrast factor"). It is made as a
functional ECO on the routed top of release 1.0, and the partition is
unchanged.

Release 1.2 changes no function. Its partition is release 1.0's routed
partition with a port buffer on ``scan_en`` and its hold in the shift mode,
made as an ECO. Its top is release 1.1's routed top with that ECO's new clock
gate and registers placed again beside the gate's tree leaf, and it takes the
partition of release 1.2.

The 1.2 GHz grade is a second implementation of release 1.2's function at
833.3 ps (section "1.2 GHz grade").

ECO of release 1.1
~~~~~~~~~~~~~~~~~~

The sources of release 1.0 stay as they are, so that the build still gives
its databases. The change of 1.1 to the RTL, the model and the bench is a
patch that the build applies to a copy of the sources. The copy's top is
synthesized alone, with the synthesis settings of 1.0, and the routed top of
1.0 is then edited register by register:

.. list-table::
   :header-rows: 1

   * - registers and gates rebuilt
     - reason
   * - ``u_regs.percentile[3:0]`` and the clock gate ``u_percentile_gate``
     - new: the register and its group's gate, on the ``reg_clk`` tree leaf
       of the neighbouring register groups' gates
   * - ``u_sequencer.load_percentile[3:0]``
     - new: the pass's copy of P, on the clock net of ``load_shift``
   * - ``u_regs.s_axil_rdata[3:0]``, ``rresp_error``, ``bresp_error``
     - the read data and both responses see the new address
   * - ``u_histogram.balance_low``, ``balance_carry``
     - the balance subtracts P in place of 7

The next-state cone of each of these (its data input, or the enable of a
clock gate) is taken from the new netlist back to registers, macros and
ports, which keep their names and so their routed nets. A cone net whose
function over 16,384 random patterns equals a routed net's (or its
complement) is taken from the routed database, so that only the logic that
the change needs is added. A net that is almost constant over the patterns,
such as an address decode, is never matched this way. Gates of the old
cones that then drive nothing are removed. New registers become scan flops
and join the chain of the nearest scan flop of the same clock, behind it.

New cells are placed at the mean place of the cells that they connect to,
and the detailed placement puts them into free sites with every cell of the
start held in place. Only the nets whose pins changed are routed again.
Setup, slew and hold are then repaired on the extracted wires by the new
cells alone, with 25 ps of setup slack in hand. No cell of the start is
resized.

A second stage gives the top's ``scan_en`` a port buffer and repairs its hold
in the shift mode on the nets of its buffer tree alone. The shift constraints
time ``scan_en`` from release 1.1 on, and release 1.0's layout, repaired on
the functional constraints where ``scan_en`` is 0, had neither (run record
"scan_en in the shift mode"). The partition's own port buffer and its one
hold miss stay open in release 1.1, since the partition is not changed.

The ECO's sign-off configuration includes the top's limits unchanged, and a
frozen table whose start is release 1.0's routed top. Ports, pins, pin order,
outline and the clock trees are kept, but for the new registers and gate.
The netlist, logic and placement are left out, since the change adds and
removes cells. Goals bound the cells added (250), removed (140), moved (0)
and resized (0), and the nets routed again (600), from the change's estimate.
Equivalence is proved against the resynthesized copy and against its RTL.

ECO of release 1.2
~~~~~~~~~~~~~~~~~~

The partition's RTL and netlist are those of release 1.0. The stage that
gives release 1.1's top its ``scan_en`` port buffer runs on release 1.0's
routed partition with the partition's settings and shift constraints. It
follows the enable's tree from its port through buffers and inverters, puts
a ``BUFx4_ASAP7_75t_R`` at the port and repairs hold in the shift mode on the
tree's nets alone, with the partition's hold margin of 8 ps, while every
other cell and net of the start is kept. New cells take free sites, and only
the nets whose pins changed are routed again. The partition is then
finished, streamed and given its timing views as release 1.0's.

The partition's abstract for the top changes where the port buffer meets the
``scan_en`` pin, within the band whose wires the abstract keeps exact. The top
is not routed again. Its sign-off reads the new abstract and the merged
stream, so that its DRC and LVS show its routing legal against the new
partition.

The partition's sign-off configuration includes its limits unchanged, and a
frozen table whose start is release 1.0's routed partition. Ports, pins, pin
order, outline, logic, placement and the clock tree are kept, with the
supply's M6 and the vias below it. The netlist is left out, since buffers are
added, and so are the base layers and the signal layers M1 to M5, on which
the enable's nets are routed again. Goals bound the cells added (5), removed,
moved and resized (0) and the nets routed again (12), from the change's
estimate of a port buffer and up to four hold buffers.

Release 1.1's stage ``1_eco`` placed the new clock gate
``u_regs.u_percentile_gate`` among its four registers, about 60 um east of the
``reg_clk`` tree leaf that clocks it. The leaf's wire then made the new
registers late and slowed the two other gates on that leaf. A stage of
release 1.2 puts the gate beside the buffer of its leaf, as
``ICGx2_ASAP7_75t_R`` like its neighbours, and its registers beside it, with
every other cell held. The nets of the five cells are routed again, and
slew, setup and hold are then repaired by new buffers on those nets alone.

1.2 GHz grade
~~~~~~~~~~~~~

The grade runs ``clk`` at 833.3 ps at SS and ``reg_clk`` at 1,666.6 ps,
exactly twice the core period, so that a crossing keeps one ``clk`` period.
Both clocks run at 10 ns in shift. Uncertainty, derates and port budgets in
ps are those of release 1.0, so each budget takes a larger share of the
period. Its sources are release 1.1's as the build copies and patches them,
with the grade's own patches after release 1.1's; it has none, since both
levels met the period at placement. Synthesis, floorplan, scan, placement,
clock trees and routing run anew in a build folder of the grade's own, with
its constraints and layout settings, and its levels are judged as
``nlss_diffusion_1200`` and ``nlss_top_1200``.

The grade keeps release 1.0's outlines, pin sides and pin order, since its
first partition netlist gave a starting utilization of at most 53.5% there
(53.487%, run gp1). A pass of 512x384 takes at most 212,000 cycles, 176.7 us
at 1.2 GHz, and a partition's output row trails its input row by four rows
plus at most 32 cycles, as in the releases. The static drop is shared as 2.0% for the top's
grid and 0.4% for the partition's, and the macros' power scales with the
access rate to 3.74 mW for an enabled ``fakeram_256x64`` and 1.6 mW for the
smaller macros.
