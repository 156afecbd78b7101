Irtysh-NLSS release 2.0
=======================

Release 2.0 is the 1.2 GHz grade of the engine: release 1.2's function, pins,
pin order and outlines, laid out anew at 833.3 ps at SS (specification,
section "1.2 GHz grade"). Its levels are ``nlss_diffusion_1200``, the
partition, and ``nlss_top_1200``, the top with four instances of it. The RTL
is release 1.1's, frozen for the grade at commit 2b1097a with no patch of the
grade's own. ``make GRADE=1200`` builds it in ``build/g1200`` with its
constraints (``constraints/1200``) and layout settings (``flow/1200``).
Releases 1.0 to 1.2 stay as released and rebuild with their figures.

The figures below come from run rel9, ``make signoff`` from a clean checkout
at commit 3335b2a, which builds releases 1.0 to 1.2 and release 2.0 and runs
the whole sign-off of release 2.0's levels with sign-off's release bars, and
from the runs that it repeats, as each row names.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - whole sign-off run
     - result
     - run
   * - ``nlss_diffusion_1200`` with the release bars
     - SIGNOFF PASS, 29 checks passed
     - rel9
   * - ``nlss_top_1200`` with the release bars
     - SIGNOFF PASS, 30 checks passed, levels reading the partition's run
     - rel9
   * - ``nlss_diffusion_1200``, recording the run table
     - SIGNOFF PASS, 28 checks passed
     - gs3
   * - ``nlss_top_1200``, recording the run table
     - SIGNOFF PASS, 29 checks passed
     - gs4

The release bars include the locked die-area goals: 13,064.7 um2 of at most
13,065 um2 for the partition (81.324 x 160.650 um) and 79,599.6 um2 of at
most 79,600 um2 for the top (384.372 x 207.090 um), release 1.0's outlines.
Run rel9 took 128 minutes and passed 28 of its 31 steps; the three that read
OPEN are release 1.0's listed ``scan_en`` items, and none failed
(``runs/excerpts/make_signoff_rel9.txt``). Its layouts of every release had
the DEF checksums of the runs that the rows below name (the grade's partition
82a09f18a588, top e0adf89315e3), and its own checks and hand-off of release
2.0 gave the figures of go2 and gh1, with streams equal by comparison and
parasitics equal but for their date line.

Figures
-------

Timing figures are setup at SS and hold at FF on extracted wires, with 5%
OCV, in the functional mode unless the row names the shift mode. The period
is 833.3 ps for ``clk`` and 1,666.6 ps for ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - release 2.0
     - run
   * - partition, sign-off
     - setup +31.1 ps, hold +10.1 ps; +25.1 and +16.7 ps of hold at SS and
       TT; the same hold in shift
     - gs3
   * - top, sign-off
     - setup +73.9 ps, hold +7.9 ps; +18.2 and +12.4 ps of hold at SS and
       TT; the same hold in shift
     - gs4
   * - flat, both levels
     - setup +28.68 ps, hold +7.87 ps; shift hold +18.18 ps at SS and
       +7.87 ps at FF
     - go2
   * - skew in the core domain
     - flat 27.3 ps at SS between related registers; top 30.6 ps by level
     - go2, gs4
   * - port registers about the mean
     - ``clk`` 12.8 ps at SS (at most 41.7 ps), ``reg_clk`` 1.7 ps
     - gs4
   * - clock slew at TT
     - partition 40.9 ps, top 42.7 ps (at most 60 ps); 28.5 ps on the
       clock nets of ``u_sequencer.load_percentile``
     - gs3, gs4, gv2
   * - static drop by level
     - partition 0.237% (at most 0.4%), top 1.867% (at most 2.0%)
     - gs3, gs4
   * - combined static drop at 1.25 times the heaviest load
     - 2.58%, ``u_diffusion2`` on VDD (at most 3%)
     - go2
   * - full-load power
     - 167.70 mW
     - go2
   * - idle, share of full-load cell power
     - 2.67% (at most 15%)
     - go2
   * - two partitions bypassed, share of full load
     - 46.3%, 77.57 mW (at most 60%)
     - go2
   * - pass of 512x384
     - 204,897 cycles (at most 212,000), 170.7 us at 833.3 ps
     - gs3, gs4
   * - partition latency
     - 4 rows + 24 cycles at an odd width (at most 4 rows + 32 cycles)
     - go2 (``check-latency``)
   * - cells, synthesized and routed
     - partition 16,745 and 18,587; top 12,714 and 15,661
     - gs3, gs4
   * - hold buffers
     - partition 612, top 458
     - gv2 (``hold-stages``)
   * - SLVT share
     - partition 11.0%, top 10.6% (at most 35%)
     - go2 (``check-vt``)
   * - gated flops
     - partition 100.0%, top 98.2% (at least 95%)
     - go2 (``check-floorplan-final``)
   * - scan chains
     - top 8 of 2,568 or 2,569 flops, partition 4 of 1,004 or 1,005; each
       flushed through the routed netlists
     - go2 (``check-scan-*``)
   * - coverage
     - partition 100% of lines and branches; top 100% and 99.76%
     - gs3, gs4
   * - mutants
     - partition 26 of 30 and 17 of 20 in control logic; top 29 of 30 and
       15 of 20, the survivors of release 1.2
     - gs3, gs4

The power figures are estimates at the typical corner from the bench's own
activity on the final netlists, with the macros' power as the specification
states it for the grade, since the macros have typical-only models.

Closure
-------

The grade's first whole runs (gs1, gs2) passed, and sign-off's release bars
passed on their layouts as well (gr1, gr2). Release 2.0 changes one layout
setting against them, from the grade's review rows V1 and S3 (design
review, section "Review of the 1.2 GHz grade"; run record "1.2 GHz grade:
closure for release 2.0").

- Hold is no longer repaired after the clock tree. On estimated wires that
  repair put 103 of its 184 hold buffers in the partition and 63 of its 213
  in the top on paths that meet hold without them (gv1). Without it the top
  has 458 hold buffers instead of 541 and the partition 612 instead of 613,
  and hold stays met at every corner and mode (gs3, gs4). The repair at
  placement, which times ``scan_en`` in shift, and the repair after routing
  stay.
- The clock nets of ``u_sequencer.load_percentile`` have 28.5 ps of slew at
  TT, and the four registers are clocked within the span of their 33
  neighbours, since the grade's tree splits ``u_config_gate`` into copies
  (``check-clock-net``, gv2). Row S3 is closed for the grade.

Hand-off
--------

``make GRADE=1200 handoff`` writes release 2.0's partition into
``build/g1200/handoff/nlss_diffusion`` and its top into
``build/g1200/handoff/nlss_top``, with the same views as release 1.2's levels
(stream, abstract, timing views at SS, TT and FF, netlist, parasitics,
constraints of both modes and the scan chains), each read back by the tool
that uses it, and the IR and power reports into
``build/g1200/handoff/reports``. ``manifest.txt`` gives the commit, the checks
and the checksums. The integration notes, section "Release 2.0", describe what
differs from release 1.2.

In run gh1 (``make GRADE=1200 handoff`` on the layouts of gs3 and gs4) all 22
read-back checks passed: the netlists with their parasitics and both modes'
constraints at SS, TT and FF, the timing views at each corner, the abstracts
against the final layouts and the streams. The top's slow view lay within
3.9 ps of gs4 at the eight compared port figures. The reports give a combined
drop of 2.583% at 1.25 times the heaviest load, ``u_diffusion2`` on VDD, and
2.870% of the slow corner's 0.63 V; full load 167.71 mW, two partitions
bypassed 77.57 mW and idle 3.14 mW, each marked as an estimate
(``runs/excerpts/make_handoff_gh1.txt``).

Bench and verification
----------------------

The bench, the model and release 1.1's patch are those of release 1.2, and
locked for the grade. The bench runs ``clk`` at 834 ps, the nearest step of
its 1 ps resolution to 833.3 ps, which sign-off's bench check accepts. Both
levels' function checks, coverage, mutants and the equivalence of each
routed level with its RTL passed in every whole run.

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level, and these survive, as in release 1.2; no input within the
specification shows them at a port.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - level
     - survivor
     - reason
   * - top
     - 1
     - bit 4 of the scaled gradient never decides its compare with 4095; the
       mutant is equivalent
   * - top
     - 103
     - the register port's write wait without its reset clears within two
       ``reg_clk`` cycles of the core's answer, well inside the 8-cycle reset
   * - top
     - 105, 106, 107
     - a root gate left open, the reset hold removed, a fine gate's reset
       term removed: only clock pins change, which the bench may not reach;
       ``make check-gating`` catches each
   * - top
     - 108
     - a partition's drop of pixels without ``tuser`` while idle; the router
       never sends one
   * - partition
     - 8
     - the configuration gate left open; the ``cfg_*`` inputs are stable
       through a pass, and its first slot does not use what the gate loads
   * - partition
     - 13, 17
     - as top 108
   * - partition
     - 16
     - the read pipeline's reset value; the line buffer holds its last read,
       so the extra capture takes the same data
   * - partition
     - 92
     - the top-row zeroing; the replicated row already gives row 0 a zero
       difference upwards
   * - partition
     - 99, 105
     - reset terms of two fine gates' enables; ``make check-gating`` catches
       a fine gate closed during reset

Known limits
------------

- No bench run queues a detector pass over a register-port reset (design
  review, row S4). A register-port reset alone sets P to 7 and clears
  ``DET_THRESHOLD`` and ``DET_SHIFT`` for queued passes too; software writes
  them again after one.
- The repair of hold after routing, release 1.0's setting, still puts
  buffers on paths that meet its margin without them: 357 of 603 in the
  partition and 220 of 444 in the top (gv2). The hold buffers cost area and
  power but no timing; their cause in the repair has not been analysed.
- The top's mean clock arrival fell by 41 ps at SS between gs2 and gs4,
  with no change to the tree's settings, and the cause has not been
  analysed.
- The bench runs at 834 ps, 0.08% slower than the constraints' 833.3 ps, so
  the power runs' activity is that of a 0.08% slower clock.
- The grade's drop rests on release 1.0's bump plan, which stands while the
  grade keeps its outline.
- The limits that the release notes of 1.0 to 1.2 list hold for 2.0 as well,
  but for the ``scan_en`` items of release 1.0, which release 2.0's flow
  repairs in both modes, and row S3, which the grade closes.
