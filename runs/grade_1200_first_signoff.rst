1.2 GHz grade: first sign-off
=============================

Both levels of the grade went from their first placement through scan
chains, clock trees, routing, the streams and the partition's timing views
with the release 1.0 flow and the grade's settings, and each was then judged
by a whole sign-off run in both modes (runs gs1 and gs2, commit 9b62ffc).
A second build of both levels from the committed files in an empty folder
gave the same DEF checksums (partition 3afe18ba680e, top f58945935151).

.. list-table::
   :header-rows: 1

   * - figure
     - ``nlss_diffusion_1200`` (gs1)
     - ``nlss_top_1200`` (gs2)
   * - verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed, levels reading gs1
   * - setup in ``func`` at SS
     - +31.2 ps
     - +40.2 ps
   * - hold in ``func`` at SS, TT, FF
     - +25.1, +16.6, +10.1 ps
     - +20.4, +11.8, +7.3 ps
   * - hold in ``shift`` at SS, TT, FF
     - +25.1, +16.6, +10.1 ps
     - +20.4, +11.8, +7.3 ps
   * - skew, port registers about the mean
     - 19.6 ps, 10.5 ps
     - 30.6 ps, 21.3 ps (at most 41.7)
   * - insertion delay at SS, clock slew
     - 146.6 ps, 41.0 ps
     - 402.3 ps, 34.8 ps
   * - static drop
     - 0.237% (at most 0.4)
     - 1.868% (at most 2.0)
   * - cells synthesized, placed and routed
     - 16,745 and 18,588
     - 12,714 and 15,914; 79,521 over all levels
   * - utilization of the core
     - 57.8%
     - 74.9%
   * - pass of 512x384
     - 204,897 cycles
     - 204,897 cycles
   * - coverage, mutants
     - 100% lines and branches; 26 of 30, 17 of 20 in control
     - 100% and 99.76%; 29 of 30, 15 of 20 in control

The grade's flow repaired hold in both modes at placement, after the tree and
after routing. The hold buffers by class (``make GRADE=1200 hold-classes``)
number 613 in the partition and 541 in the top, against 522 and 481 when
release 1.0's flow repaired hold after routing alone (rec1). Of the top's,
120 are on paths between ``clk`` and ``reg_clk``. No router marker was left
at either level.

The top's setup reports at SS and FF time its ``clk`` to ``reg_clk`` path against one
``clk`` period: the path from ``scan_in[0]``, an input of the core clock, to
``u_regs.read_word[3]`` is launched at 833.3 ps and captured at 1,666.6 ps
(design review, row G1).

The sign-off's excerpt is ``runs/excerpts/signoff_grade_1200.txt``.
