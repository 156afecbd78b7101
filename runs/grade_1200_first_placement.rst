1.2 GHz grade: first placement
==============================

The grade's first netlists were synthesized from release 1.1's sources, as the
build copies them, at 833.3 ps with the grade's constraints, and placed with
scan flops, clock gates, 5% derates and the uncertainty in, at SS (runs gp1
and gt1, commit 9b62ffc). No RTL change of the grade came before them.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - area
     - release 1.0 at 888.9 ps
     - placed WNS
     - placed hold
   * - ``nlss_diffusion``
     - 16,751, 4,018 flops
     - 6,625.3 um2
     - 15,859 cells, 6,559.4 um2, placed WNS +9.5 ps (p3)
     - +12.4 ps
     - +4.9 ps
   * - ``nlss_top``
     - 12,724, 4,483 flops
     - 5,510.8 um2
     - 12,651 cells, 5,499.5 um2, placed WNS +64.7 ps
     - +1.1 ps
     - +19.5 ps

Both levels met the period before the clock tree, within the 41.7 ps (5%)
that the plan allowed. The path classes that the plan named as the worst of
release 1.0 lead the partition's list. Its worst path is the step product's
sum in the update, from ``u_update.product_left[12]`` to
``u_update.flux[25]`` through a chain of full adders and majority gates
(754 ps of logic at SS). The 16 x 16 product of ``cfg_inv_k2`` follows at
+17.0 ps (``u_gradient.gradient_square[3]`` to ``u_conductance.ratio[14]``).
The top's worst path is the histogram's balance
(``u_histogram.balance_high[1]`` to ``balance_high[10]``, +1.1 ps), then a
partition's scan output to its port (+11.1 ps). Synthesis estimated the top
33 ps short on the core reset's path to ``m_axis_tvalid``; placement with its
port buffers met it. No path class called for a split in the RTL, so the
grade has no patch of its own.

The floorplan check on the first netlist at release 1.0's partition outline
gave a starting utilization of 53.487% (``check-floorplan``, 53.5% as
printed), at most 53.5%, so the grade keeps release 1.0's outlines, pin
sides and pin order at both levels (design review, row G3). The top's bump
plan from the grade's floorplan is byte-equal to release 1.0's.

The grade's layout sessions read the functional and the shift constraints as
modes of their own, each with its scenes. At placement ``scan_en`` got its
port buffer, which ``buffer_ports`` leaves out of a port that a mode holds
constant, and hold was repaired in both modes (none missed at placement).
