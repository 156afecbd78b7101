Partition: clock tree
=====================

The partition's 4,018 flops sit behind 47 clock gates, each an ``ICGx1``
from synthesis. Besides the gates, only the six line buffers and the reset
flop hang on the ungated clock. The specification plans about 150 ps of insertion delay from
the ``clk`` pin at SS, to which the top's tree is balanced.

A first tree of LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) with skew
bounded at 20 ps was six to eight levels deep, with 313 buffers and 228 to
237 ps of insertion delay. The largest gates drive 250 to 450 flops spread
over up to 90 um, and an ``ICGx1`` needs two levels of buffers behind it::

    41.47  114.23 ^ clkbuf_leaf_1_clk/Y (BUFx12f_ASAP7_75t_L)
    36.07  150.30 ^ clkbuf_leaf_6_clk/Y (BUFx12f_ASAP7_75t_L)
    23.42  173.72 ^ u_control.u_config_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
    28.93  202.65 ^ clkbuf_0__04409_/Y (BUFx12f_ASAP7_75t_L)
    38.38  241.03 ^ clkbuf_leaf_5__04409_/Y (BUFx8_ASAP7_75t_L)

The tree now takes SLVT buffers, may size the gates up to ``ICGx8`` and
copies them, so that each copy drives its share of registers without a
buffer behind it. It has 36 buffers and 173 gate copies, and slews of 70 ps
at SS keep the register pins under 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - gate copies
     - insertion delay at SS
   * - LVT buffers, gates as synthesized
     - 313
     - 0
     - 228 to 237 ps
   * - SLVT buffers
     - 237
     - 0
     - 207 to 219 ps
   * - SLVT buffers, gates sized
     - 194
     - 0
     - 167 to 194 ps
   * - SLVT buffers, gates sized and copied
     - 36
     - 173
     - 152 to 169 ps

The builder gives the line buffers a branch of their own, so they leave the
clock net while it is built and are then hung on the registers' tree, each
through a ``BUFx4``. On the trunk net that feeds the nearest gates they were
clocked with the registers that write them (107 ps at FF against a mean of
95 ps), and their 50 ps of hold took 821 hold buffers. Two buffers below the
clock pin they are clocked about 50 ps ahead of those registers.

.. list-table::
   :header-rows: 1

   * - line buffer clock
     - hold buffers at 0 ps margin
     - at 10 ps margin
   * - trunk net of the nearest gates
     - 821
     - not run (1,356 at 15 ps)
   * - two buffers below the clock pin
     - 149
     - 539

These figures are from placement wires in the flow's own timing. Sign-off
on the routed partition read 146.9 ps of mean insertion delay at SS, 21.7 ps
of skew, 9.2 ps between the port registers and the mean, and 45.9 ps of
clock-pin slew at TT. Not checked: the tree under the top's own driver of
the ``clk`` pin; the view written without the input driver gives 127.6 ps.
