Bypass power with the detector running
======================================

The target for a pass with two partitions bypassed is 60% of the full load,
the full load being a frame's first pass with every partition recomputing
and the detector running. Up to commit 433360a the power check's bypass run
took the case ``bypass_wide`` with the detector enable clear, so the check
counted ``u_detector`` among the idle units and its four 256x64 line buffers
were disabled (13 of 30 macros enabled). The detector runs on each level's
final pass, and such a pass may bypass two partitions, so that run measured
less than the target covers.

Since 433360a the case enables the detector on level 0 with the workload's
threshold and shift, and the idle units are ``u_diffusion1`` and
``u_diffusion2`` alone. The window, the check's rules and the macro figures
are unchanged: the steady window holds input rows 9 to 383 of the 512x384
frame, and no macro of the two bypassed partitions may be enabled. The bench
passes the case at RTL with 1,297 candidate words.

Run rel13 (``make signoff`` from a clean checkout at 433360a) made the
power runs of every release on its final netlists and extracted wires::

    PASS power bypass: total 90.18 mW (standard cells 32.03, macros 58.15 with 17 of 30 enabled), 57.8% of the
      full load's 155.92 mW, at most 60%; idle units u_diffusion1, u_diffusion2; pass 0 of tests/cases/bypass_wide,
      a 512x384 frame, its input rows 9 to 383 (375 of 384) in the window; netlists build/nlss_diffusion_eco/final.v
      sha256 828fd75c3b8e, build/nlss_top_eco/final.v sha256 dcdd5e246060
    PASS power bypass macros: none of the 12 macros of u_diffusion1, u_diffusion2 enabled
    PASS power bypass: total 96.49 mW (standard cells 34.40, macros 62.09 with 17 of 30 enabled), 57.8% of the
      full load's 166.89 mW, at most 60%; idle units u_diffusion1, u_diffusion2; ... netlists
      build/g1200/nlss_diffusion_1200_eco/final.v sha256 5dcfda366909, build/g1200/nlss_top_1200_eco/final.v
      sha256 fdd90f3dfe42

.. list-table::
   :header-rows: 1

   * - release
     - detector idle (earlier run)
     - detector running, rel13
     - change
   * - 1.0
     - 72.28 mW, 46.4% (pw1)
     - 90.17 mW, 57.8%, cells 32.02 mW
     - +17.89 mW
   * - 1.2
     - 72.30 mW, 46.4% (rel5)
     - 90.18 mW, 57.8%, cells 32.03 mW
     - +17.88 mW
   * - 2.0
     - 77.57 mW, 46.3% (go2)
     - 96.99 mW, 57.8%, cells 34.90 mW
     - +19.42 mW
   * - 2.1
     - 77.14 mW, 46.2% (go3)
     - 96.49 mW, 57.8%, cells 34.40 mW
     - +19.35 mW

The four enabled line buffers of ``u_detector`` add 13.80 mW at 1.125 GHz
and 14.76 mW at 1.2 GHz by the specification's macro figures, and the
standard cells outside the partitions 4.1 to 4.7 mW. The active partitions'
cells are as before (11.87 and 12.98 mW in release 1.2). Every release now
stays within the limit by 2.2 points of the full load, 3.37 mW in release
1.2 and 3.64 mW in release 2.1. The full load and idle runs equal the
earlier runs' figures.

Not measured: the whole frame with its fill and drain, which the steady
window leaves out, and bypass passes of smaller frames.
