scan_en in the shift mode
=========================

Up to release 1.0 the shift constraints held ``scan_en`` at 1 by case
analysis and the functional ones at 0, so its change between shift and
capture was timed in neither mode. Since e185b1f the shift constraints of
both levels leave ``scan_en`` free. It keeps the budget of every port in
shift, 4 ns of the 10 ns period outside the block with a minimum of 0, counted
from the mean clock arrival, and is timed from its port at the shift clock
into the scan select (``SE``) of every scan flop and the test input of every
clock gate. ``test_mode`` stays at 1. No exception was added.

Run se1 took sign-off's timing alone (``signoff run ... --only slack``, each
level to its own folder) at e185b1f on the final layouts of run rel3, and the
flat timing of the shift mode on the netlists and wires that those runs
wrote (``FLAT_RUNS``). Every other figure of both levels equals rel3's: setup
+32.0 ps and +54.9 ps, hold +9.7 ps and +8.4 ps in the functional mode, and
the top's shift setup of +5,591.3 ps on the paths that do not start at
``scan_en``.

Slack of the scan_en paths
--------------------------

Worst slack from ``scan_en`` at each corner, in ps, from the items of each
run's timing facts. The partition has 4,018 scan flops and 220 clock gates,
the top 4,469 and 362. In the top's own run the partitions are timed by
their Liberty views, which carry no check on ``scan_en``, so the paths into
the partitions are timed flat only.

.. list-table::
   :header-rows: 1

   * - level, endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - failing hold (SS, TT, FF)
   * - partition, scan flops
     - +5,111.5
     - +5,543.3
     - -19.5
     - -14.4
     - 1, 1, 1
   * - partition, clock gates
     - +5,061.8
     - +5,514.8
     - +230.7
     - +117.5
     - none
   * - top, scan flops
     - +4,912.4
     - +5,391.7
     - -73.7
     - -27.9
     - 62, 14, 30
   * - top, clock gates
     - +4,911.6
     - +5,401.6
     - +62.9
     - +26.0
     - none
   * - flat, into the partitions
     - +4,245.5
     - +5,070.6
     - +256.1
     - +130.6
     - none
   * - flat, into the top
     - +4,916.2
     - +5,400.0
     - -78.1
     - -35.1
     - 63 at SS, 86 at FF

The sign-off runs end as follows::

    nlss_diffusion  fail hold/shift/SS: -0.019511 ns (at least 0), scan_en to u_control.step[0]$_DFF_P_/SE; 1 of 12936 endpoints miss, by 0.01951 ns in all
    nlss_diffusion  fail hold/shift/FF: -0.014439 ns (at least 0), scan_en to u_control.step[0]$_DFF_P_/SE; 1 of 12936 endpoints miss, by 0.01444 ns in all
    nlss_top        fail hold/shift/SS: -0.07368 ns (at least 0), scan_en to u_regs.w_data[11]$_DFF_P_/SE; 62 of 14749 endpoints miss, by 0.4743 ns in all
    nlss_top        fail hold/shift/FF: -0.027911 ns (at least 0), scan_en to u_regs.w_data[11]$_DFF_P_/SE; 30 of 14749 endpoints miss, by 0.1508 ns in all
    FAIL flat timing shift SS: setup +4245.54 ps, hold -78.12 ps at 63 endpoints (total -754.90 ps, worst scan_en to u_regs.w_data[11]$_DFF_P_/SE, port to top)
    FAIL flat timing shift FF: setup +5070.58 ps, hold -35.12 ps at 86 endpoints (total -539.12 ps, worst scan_en to u_regs.w_data[11]$_DFF_P_/SE, port to top)

Hold misses
-----------

The layout flow reads only the functional constraints, in which ``scan_en``
is constant, so neither the tree's balancing nor the hold repair ever saw a
path from it. A minimum input delay of 0 at the mean clock arrival then
misses wherever ``scan_en`` reaches a scan select with less delay than the
capturing clock arrives after the mean. In the partition that is one flop
next to the pin, whose clock comes 10 ps after the mean through a clock
gate. In the top the misses are mostly the register port's flops on
``reg_clk`` and the descriptor and k registers behind the deepest gates.
Flat, the partitions' own ``scan_en`` paths come through the top's tree and
hold with more than 130 ps.

The misses stand in ``signoff/pending``, each with its figures. Each needs hold buffers on its
``scan_en`` branch, which is a change of the frozen layouts and was not
made here. A flow that leaves ``scan_en`` free in its own constraints would
repair these paths with the others. Until then the test controller's rule in
the integration notes (section "Scan") keeps the hold side safe.

Other timing checks
-------------------

Sign-off's other timing checks
(``--only sdc,constrained,exceptions,clocks,electrical``) on the same
layouts passed at both levels but for one item. Against rel3, the case
analysis on ``scan_en`` is gone from the exceptions (one in the partition in
place of two, ten in the top in place of eleven), and 21,748 endpoints are
timed in the partition in place of 17,510, 24,922 in the top in place of
20,091::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

A port that switches needs a buffer ahead of its loads. ``scan_en`` was
constant in both modes, so neither level's flow buffered it, and both levels
fail this item now. It stands in ``signoff/pending`` beside the hold misses
and needs the same kind of layout change. The search for crossings
(``--only crossings``) passed at both levels, with ``scan_en`` taken as 0 as
before.

Not checked: a simulation of a change of ``scan_en`` between shift and
capture, and the hand-off constraints of the shift mode, which follow the
committed files at the next ``make handoff``.
