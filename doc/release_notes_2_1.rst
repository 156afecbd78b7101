Irtysh-NLSS release 2.1
=======================

Release 2.1 is release 2.0, the 1.2 GHz grade, with standard-cell power and
area recovered by ECO on its routed levels (architecture, section "Release
2.1: power and area recovery of the 1.2 GHz grade"). Its levels are
``nlss_diffusion_1200_eco``, the partition, and ``nlss_top_1200_eco``, the
top with four instances of it. The RTL, the synthesized netlists, the
floorplans, the pins and the clock trees are release 2.0's. ``make GRADE=1200
recovered`` builds it in ``build/g1200/nlss_diffusion_1200_eco`` and
``build/g1200/nlss_top_1200_eco`` from release 2.0's final databases.
Releases 1.0 to 2.0 stay as released and rebuild with their figures.

The figures below come from the whole sign-off runs gs5 and gs6 and the own
checks of run go3 on the layouts of run ge4, from runs rr1 and rr2 with
sign-off's release bars, and from runs rel10 and rel11, ``make signoff``
from a clean checkout at commits 473bba8 and c337fa8, which rebuilt every
release with the same layouts, as each row names. The run record "Release
2.1: power and area recovery of the 1.2 GHz grade" gives each run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - whole sign-off run
     - result
     - run
   * - ``nlss_diffusion_1200_eco`` with the release bars
     - SIGNOFF PASS, 30 checks passed
     - rr1, rel11
   * - ``nlss_top_1200_eco`` with the release bars
     - SIGNOFF PASS, 31 checks passed, levels reading the partition's run
       of the same make call
     - rr2, rel11
   * - ``nlss_diffusion_1200_eco``, recording the run table
     - SIGNOFF PASS, 29 checks passed
     - gs5
   * - ``nlss_top_1200_eco``, recording the run table
     - SIGNOFF PASS, 30 checks passed, levels reading gs5
     - gs6

The release bars include the locked die-area goals, 13,064.7 um2 and
79,599.6 um2, release 1.0's outlines, and the frozen items and goals of each
configuration, all unchanged or met. Run rel10, ``make signoff`` from a
clean checkout at commit 473bba8, took 172 minutes and rebuilt every
release: releases 1.0 to 2.0 with their DEF checksums and release 2.1 with
ge4's (partition e0128f170dda, top e151f37ba9fa). Its runs of release 2.1's
levels with the release bars passed every check but the record, whose rows
gs5 and gs6 were committed after 473bba8 (at 809b0bb), and, at the top, the
check of levels, which read the partition's run as failed. Runs rr1 and rr2
then gave the release bars with the committed records on layouts equal to
rel10's (equal DEFs, streams equal by comparison, equal views). rel10's
grade hand-off failed in its own port comparison (section "Hand-off"),
which commit d0d513f mends (``runs/excerpts/make_signoff_rel10.txt``).

Run rel11, ``make signoff`` from a clean checkout at commit c337fa8, after
d0d513f with documents changed only, took 140 minutes with an empty home
folder and every tool at 4 threads (the power runs at 1 thread, three at a
time). It rebuilt every release with the same DEF checksums as rel10, and
37 steps passed: among them release 2.1's two runs with the release bars
(SIGNOFF PASS with 30 and 31 checks, frozen items, goals and record
included, setup +20.5 and +28.2 ps, hold +10.1 and +9.2 ps), release 2.1's
own checks (flat setup +20.43 ps and hold +9.18 ps, skew 27.3 ps, combined
drop 2.58% at 1.25 times the load, idle 2.53%, bypassed 46.2% with the
detector idle as well), and the
grade's hand-off and reports with their bad inputs. Release 1.0's three
``scan_en`` steps read OPEN on their pending rows, as listed; no step
failed (``runs/excerpts/make_signoff_rel11.txt``).

Run rel13, ``make signoff`` from a clean checkout at commit 433360a, whose
bypass run keeps the detector running, took 155 minutes the same way. It
rebuilt every release with the same DEF checksums as rel11, and 37 steps
passed with the same sign-off verdicts and figures. Two partitions bypassed
draw 57.8% of the full load in release 2.1 (96.49 mW of 166.89 mW, 3.64 mW
inside the limit). Release 1.0's flat shift timing ran at both corners and
read OPEN with each corner's failures equal to its pending row's
(``runs/excerpts/make_signoff_rel13.txt``).

Recovery
--------

Two stages a level make the change, the partition first, since the top's
stages read the recovered partition's timing views.

- Threshold swaps. On release 2.0's extracted wires, cells on paths with
  setup slack move one at a time to the next higher threshold of the same
  footprint, SLVT to LVT and LVT to RVT, while every path through the cell
  keeps 20 ps in the partition and 40 ps in the top on the stage's timing,
  its outputs keep their slew in hand and a register's inputs keep their
  hold. Registers are swapped too, since their clock pins take a third of
  the cells' power (run gb1). Clock gates, the clock and ``scan_en`` trees
  and the cells on paths from or to a port stay as built. The partition
  changed 3,799 cells and the top 2,079, with no wire.
- Hold buffer trees taken out. A tree goes where the hold stages check,
  with every tree out at once, finds it unneeded, and where every path
  through it, timed on the extracted wires after its nets are routed again,
  keeps its aim at SS, TT and FF in both modes: 10 ps in the partition,
  8 ps in the top, 17 ps between ``clk`` and ``reg_clk`` and 20 ps at a port
  of the top; a tree at a port of the partition stays. A tree under its aim
  is kept and the stage runs again. The partition lost 241 of its 612 hold
  buffers (one tree kept) and the top 176 of its 458 (two kept).

Figures
-------

Timing figures are setup at SS and hold at FF on extracted wires, with 5%
OCV, in the functional mode unless the row names the shift mode. Power is at
TT on the bench's activity, with the macros' power as the specification
states it, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - figure
     - release 2.0
     - release 2.1
     - runs
   * - partition setup, hold
     - +31.1, +10.1 ps
     - +20.5, +10.1 ps
     - gs3, gs5
   * - partition hold at SS, TT, FF, both modes
     - +25.1, +16.7, +10.1 ps
     - +25.3, +16.4, +10.1 ps
     - gs3, gs5
   * - top setup, hold
     - +73.9, +7.9 ps
     - +28.2, +9.2 ps
     - gs4, gs6
   * - top hold at SS, TT, FF, both modes
     - +18.2, +12.4, +7.9 ps
     - +32.5, +21.8, +9.2 ps
     - gs4, gs6
   * - flat setup, hold
     - +28.68, +7.87 ps
     - +20.43, +9.18 ps
     - go2, go3
   * - flat skew of ``clk``
     - 27.3 ps
     - 27.3 ps
     - go2, go3
   * - cells, partition and top
     - 18,587 and 15,661
     - 18,346 and 15,485
     - gs3, gs4, gs5, gs6
   * - cell area, partition and top
     - 2,987.95 and 2,856.00 um2
     - 2,973.90 and 2,845.70 um2
     - gs3, gs4, gs5, gs6
   * - hold buffers, partition and top
     - 612 and 458
     - 371 and 282
     - gv2, go3
   * - SLVT share, partition and top
     - 11.0% and 10.6%
     - 3.3% and 3.0%
     - go2, go3
   * - full-load power, cells of it
     - 167.70 mW, 61.34 mW
     - 166.89 mW, 60.52 mW
     - go2, go3
   * - idle cell power, share of full load
     - 1.640 mW, 2.67%
     - 1.529 mW, 2.53%
     - go2, go3
   * - two partitions bypassed, detector running, cells of it
     - 96.99 mW (57.8%), 34.90 mW
     - 96.49 mW (57.8%), 34.40 mW
     - rel13
   * - static drop, partition and top
     - 0.237% and 1.867%
     - 0.237% and 1.865%
     - gs3, gs4, gs5, gs6
   * - combined drop at 1.25 times the heaviest load
     - 2.583%
     - 2.575%
     - go2, go3

Release 2.1 recovers 1,140 cells (241 in each of the four partitions and 176
in the top), 66.5 um2 of cell area, 0.82 mW of cell power at full load
(1.3%), 0.11 mW idle (6.8%) and 0.50 mW with two partitions bypassed (1.4%).
The bypass run leaves ``u_diffusion1`` and ``u_diffusion2`` idle and runs
the detector, with 17 of the 30 macros enabled (run rel13).
The breakdown by class is in the run record (gb2 against gb1).

What limits further recovery:

- The clock network takes 58% of the cells' power at full load and stays as
  built: clock gates and tree buffers are frozen, and only the registers'
  clock pins move with their thresholds.
- The partition's paths are tight. Its worst setup path stood at +31.1 ps,
  and 3,115 cells at LVT kept their threshold because a swap would have
  taken their paths under the stage's aim of 20 ps (run ge4).
- 472 of the partition's 4,018 registers stay at LVT or SLVT, on paths with
  less setup than the aim or where a swap took hold from their inputs.
- A smaller size changes a cell's footprint, so it needs placement and
  routing of its neighbours; release 2.1 makes none.
- Hold buffers that every corner or mode needs stay, and so do the
  partition's port trees, which keep its pin wires for the abstract.


Hold repair of a new layout
---------------------------

The routed repair of releases 1.0 and 2.0 pads ends that already meet its
margin and aims its misses past it, since it runs without its option that
keeps nothing in hand at ends that meet the margin (run ga1). With that
option it puts 162 buffers in the partition where release 2.0 has 603, and
136 in the top where it has 444. The padding also hid places where sign-off
reads hold lower than the layout flow, so a new layout of the grade should
run that repair with the option and margins of 11 ps in the partition and
14 ps in the top, at which sign-off read +9.34 and +7.6 ps of hold (ga1,
slack only). Releases 1.0 to 2.0 keep release 1.0's setting, so that they
rebuild with their checksums; release 2.1 runs no repair and only takes
trees out.

Clock arrival of the top
------------------------

The top's mean ``clk`` arrival at SS fell from 351.4 ps (gs2) to 310.5 ps
(gs4) because the two are different trees on different placements: the top
places the partition by its routed abstract, whose pin wires changed when
the partition was laid out again, and gs2's tree had 231 buffers at 5 to 11
cells against gs4's 166 at 4 to 10 straight after it was built (run ga2).
The insertion delays that the integration notes give for release 2.0 are its
built tree's. Release 2.1 keeps that tree; its own figures are in the
integration notes, section "Release 2.1".

Hand-off
--------

``make GRADE=1200 handoff`` writes release 2.1's partition into
``build/g1200/handoff/nlss_diffusion_1200_eco`` and its top into
``build/g1200/handoff/nlss_top_1200_eco``, beside release 2.0's, with the
same views (stream, abstract, timing views at SS, TT and FF, netlist,
parasitics, constraints of both modes and the scan chains), each read back by
the tool that uses it, and the IR and power reports into
``build/g1200/handoff/reports_recovered``. ``manifest.txt`` gives the commit,
the checks and the checksums.

In rel10 the top's port comparison failed: sign-off lists one path an end,
its worst, and in release 2.1's top every end that ``cand_ready`` reaches has
a worse path from a register, so no path from that port stood in the list.
The comparison now reads such a port as not compared and still fails on
another level's sign-off at every port. Run rh1 (the grade's hand-off steps
again on rel10's databases at d0d513f) and run rel11's grade hand-off from
a clean checkout passed every read-back of both releases; release 2.1's
top view lay within 3.9 ps of its sign-off at the 5 port figures that have
a reference, the largest at the setup of
``m_axis_tvalid``. Release 2.1's reports give a combined drop of 2.575% at
1.25 times the heaviest load, ``u_diffusion2`` on VDD, and 2.861% of the slow
corner's 0.63 V; full load 166.89 mW, two partitions bypassed with the
detector running 96.49 mW (run rel13) and idle 3.03 mW, each marked as an
estimate, and the reports' bad inputs failed
(``runs/excerpts/make_signoff_rel10.txt``,
``runs/excerpts/make_signoff_rel11.txt``,
``runs/excerpts/make_signoff_rel13.txt``).

Bench and verification
----------------------

The bench, the model and release 1.1's patch are those of release 2.0, and
locked. Sign-off's bench, coverage, mutants and equivalence of each routed
level with its RTL passed in each whole run of release 2.1 with release
2.0's figures: the same 204,897 cycles a pass, 100% of lines and branches,
and the same mutant survivors (release notes 2.0, section "Bench and
verification").

Row S4 of the design review has its test: ``make check-register-reset``
queues eight detector passes, each with its own ``DET_THRESHOLD`` and
``DET_SHIFT``, on release 1.1's sources as the grade builds them, resets the
register port alone in the middle of a pass, in the ``reg_clk`` cycle after
a write's response and in the cycle after a write's handshake, and checks
every pass's output beats, candidate and marker words and the register reads
against the model and the interface specification. It passes, and a copy of
the sources without the reset's clear of both registers fails it on the
three passes queued over a reset (``check-register-reset-bad``). Both run in
``make ci``.

Known limits
------------

- The recovery is small: 1.3% of the cells' power at full load. Most of the
  cells' power is in the clock network, which an ECO that keeps the clock
  trees cannot reach (section "Figures").
- The partition's setup fell from +31.1 ps to +20.5 ps and flat setup from
  +28.68 ps to +20.43 ps, since the swaps spend slack down to their aim.
  The top's aim is 40 ps on the stage's timing, because sign-off read its
  long wires and clock-gate enables up to 17 ps slower than the stage.
- The stage's timing and sign-off's differ by some ps on paths between
  ``clk`` and ``reg_clk`` (about 9 ps) and on long wires, so its aims carry
  margins found by sign-off's slack runs (gq1 to gq3), not derived.
- The layout tool's session with two corners takes one reference register for
  the port delays of both, 7.1 ps early at FF on the partition's inputs, so
  the flow's repair and the recovery stages read input ports pessimistically
  there. Sign-off times one corner at a time.
- The routed hold repair of releases 1.0 to 2.0 keeps its padding; only a
  new layout can take the corrected setting.
- The bench runs at 834 ps, 0.08% slower than the constraints' 833.3 ps, as
  for release 2.0.
- The limits that the release notes of 2.0 list hold for 2.1 as well, but for
  row S4, which the register-port reset test now covers, and the two
  findings that this release explains: the routed repair's excess hold
  buffers and the fall of the top's clock arrival.
