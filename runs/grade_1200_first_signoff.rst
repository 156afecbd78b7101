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
after routing. The hold buffers by class (run go1, ``make GRADE=1200 hold-classes``)
number 613 in the partition and 541 in the top, against 522 and 481 when
release 1.0's flow repaired hold after routing alone (rec1). Of the top's,
120 are on paths between ``clk`` and ``reg_clk``. No router marker was left
at either level.

The top's setup reports at SS and FF time its ``clk`` to ``reg_clk`` path against one
``clk`` period: the path from ``scan_in[0]``, an input of the core clock, to
``u_regs.read_word[3]`` is launched at 833.3 ps and captured at 1,666.6 ps
(design review, row G1).

The own checks ran once on the same final layouts and the whole runs'
netlists and wires (run go1), and all passed:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - flat timing, ``func``
     - 833.3 ps at SS and FF
     - setup +25.88 ps at SS, hold +7.29 ps at FF
   * - flat timing, ``shift``
     - 10 ns at SS and FF
     - hold +20.41 ps at SS, +7.29 ps at FF
   * - flat skew of ``clk``
     - 100 ps
     - 27.5 ps at SS, 26.4 ps at FF between related registers
   * - scan shift
     - every chain of both levels
     - 4 chains of 1,004 to 1,005 flops, 8 of 2,568 to 2,569 through the partitions
   * - SLVT share
     - at most 35%
     - partition 11.0%, top 7.8%
   * - gated flops
     - at least 95%
     - partition 100.0%, top 98.2%
   * - four-state after reset, clock gating
     - no unknown control output; gates as the specification states
     - passed at both levels and in all five gating runs
   * - partition latency
     - 4 rows + 32 cycles
     - 4 rows + 24 cycles
   * - full, bypass and idle power at 0.8333 ns
     - bypass at most 60%, idle at most 15%
     - 168.06 mW full, bypass 46.3%, idle 2.93%
   * - combined drop
     - 3% at 1.25 times the heaviest load
     - 2.56%, ``u_diffusion2`` on VDD
   * - floorplan of both final layouts
     - the floorplan targets
     - passed

Full load rose 7.8% over release 1.2's 155.92 mW (rel5), about what the
clock and the macros' scaled power give. The excerpts are
``runs/excerpts/signoff_grade_1200.txt`` and
``runs/excerpts/own_checks_grade_1200.txt``.
