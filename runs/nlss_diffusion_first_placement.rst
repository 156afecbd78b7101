Partition: first placement
==========================

The partition went from synthesis to detailed placement at 888.9 ps in its
first run (p1), on an outline of 81.32 x 160.65 um that the flow derives
from the synthesized area at 53%. Synthesis gave 15,859 cells and 4,018
flops, 4,017 of them behind clock gates. Placement added scan flops, port
buffers and repair buffers (16,764 cells).

The worst path is the sum that joins the two halves of the step product to
the level in the update::

    Startpoint: u_update.increment_high[10]$_DFF_P_
    Endpoint: u_update.result[26]$_DFF_P_
        96.1   96.1 v u_update.increment_high[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        58.7  155.0 ^ _18869_/CON (FAx1_ASAP7_75t_L)
       ...

Between runs with small input changes the placed slack moved between -16
and +13 ps. An earlier netlist missed by 13 ps on the 16 x 16 product of
``cfg_inv_k2`` in the conductance stage, driven from the weakest scan flop.

The scan shift check then found the seven clock gates that synthesis had
inferred with their test input tied low, so chain 1 shifted nothing. The
scan swap now puts every gate's test input on ``scan_en`` (p2), and all four
chains shift. Later the functional constraints hold ``scan_en`` at 0 by case
analysis (p3).

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - hold
     - chains shifting
   * - p1
     - +10.2 ps
     - +5.6 ps
     - 3 of 4
   * - p2
     - +12.5 ps
     - +7.4 ps
     - 4 of 4
   * - p3
     - +9.5 ps
     - +7.2 ps
     - 4 of 4

Not run: clock tree, routing and sign-off timing. The slack is with ideal
clocks and placement parasitics only.
