Release 2.1: power and area recovery of the 1.2 GHz grade
==========================================================

Release 2.1 recovers standard-cell power and area on release 2.0's routed
levels by ECO (architecture, section "Release 2.1: power and area recovery of
the 1.2 GHz grade"). Its levels are ``nlss_diffusion_1200_eco`` and
``nlss_top_1200_eco``. The RTL, the synthesized netlists, the floorplans,
the pins and the clock trees are release 2.0's. This record gives where the
power goes, the cause of the hold buffers that the routed repair put on paths
that met its margin, the recovery stages and their runs, the fall of the
top's clock arrival between gs2 and gs4, and the figures before and after.

Where the power goes
--------------------

Run gb1 (record "1.2 GHz grade: where the cell power goes") breaks release
2.0's cell power down by class. At full load the clock network takes 35.79
of 61.34 mW (58.3%): clock gates 7.74 mW, tree buffers 6.12 mW and the
registers' clock pins 21.93 mW. The data path takes 25.19 mW (41.1%), the
hold buffers 0.19 mW (0.3%) and leakage 0.17 mW (0.3%). Idle, the top's
clock tree takes 1.13 of 1.64 mW and SLVT cells 80% of the leakage.

That set the order of the work. Clock gates and tree buffers stay as built,
so the registers' clock pins and the data path are what a threshold swap can
reach: a register's clock pin draws 1.01 uW on RVT against 1.30 uW on LVT and
1.29 uW on SLVT (``SDFHx1``, gb1). Hold buffers cost area and little power,
and leakage at TT is small against both. Release 2.1 therefore swaps
registers as well as logic, and takes out the hold buffers that no corner or
mode needs for their area.

Hold buffers at their cause
---------------------------

The routed repair of releases 1.0 and 2.0 (``flow/lib/route.tcl``) runs
``repair_timing -hold`` with the level's margin, 8 ps in the partition and
5 ps in the top, on the route's extracted wires, in one session with the slow
and fast corners and both modes. Run ga1 (``make GRADE=1200 hold-probe``,
commit 0d49827) reran that repair from release 2.0's tree databases with its
input saved; without other options it gives release 2.0's routed DEFs
bit for bit (the layout tool's lines are in ``tools/excerpts/recovery_ga1_ga2.txt``).
160 ends under the margin got 603 buffers in the partition, and 135 got 444
in the top. The cause is the repair's own default: without its option that
keeps nothing in hand at ends that meet the margin, it pads ends that meet
the margin narrowly and aims the misses past it. Timed with one corner at a
time at FF, the partition's ends before and after the repair were:

.. list-table::
   :header-rows: 1

   * - slack before the repair
     - ends
     - padded by release 2.0's repair
     - median after
     - median after, with the option
   * - -16 to -12 ps
     - 12
     - 12
     - 29.9 ps
     - 17.4 ps
   * - 0 to 4 ps
     - 28
     - 28
     - 28.3 ps
     - 16.7 ps
   * - 4 to 8 ps
     - 77
     - 77
     - 30.2 ps
     - 20.2 ps
   * - 8 to 12 ps (meet the margin)
     - 148
     - 128
     - 23.9 ps
     - 10.5 ps, untouched
   * - 12 to 16 ps
     - 220
     - 106
     - 15.9 ps
     - 14.0 ps
   * - 16 to 20 ps
     - 291
     - 101
     - 19.4 ps
     - 18.3 ps

The excess buffers are single delay cells (356 of 357 in the partition, all
220 in the top), not chains. In the partition they sit at the line buffers'
inputs (197 trees), scan hops (67), functional paths (58) and input ports
(27); in the top between ``clk`` and ``reg_clk`` (75), on scan hops (69),
functional paths (31), the SRAMs (13) and input ports (2). Paths that the
estimate of ``hold-stages`` counted over the margin read, at FF:

.. list-table::
   :header-rows: 1

   * - end
     - before the repair
     - after release 2.0's repair
     - after the repair with the option
   * - ``u_linebuf.g_buffer[1].u_sram.u_ram/wd_in[41]``
     - 6.46 ps
     - 33.49 ps
     - 20.34 ps
   * - ``u_window.middle_pixels[386]$_DFF_P_/D``
     - 9.21 ps
     - 25.40 ps
     - 9.21 ps
   * - ``u_update.mean_left[0]$_DFF_P_/D``
     - 10.77 ps
     - 24.00 ps
     - 10.77 ps
   * - ``u_smooth.g_row[0].inner[3]$_DFF_P_/SI``
     - 13.62 ps
     - 32.47 ps
     - 13.62 ps

A second, smaller cause lies in the session. The constraints take their port
delays from the mean clock arrival, and with two corners loaded the layout
tool takes one reference register for both, early at FF: every input port of
the partition reads 7.1 ps worse there than with one corner loaded
(``cfg_inv_k2[8]`` to ``u_control.inv_k2[8]``: -19.42 ps against -12.33 ps),
which moves 11 partition and 14 top ends under the margin. Sign-off times
one corner at a time and is not affected. ``reg_clk`` is a primary clock at
both levels, so no divided clock mixes the corners, and the repair's last
figures equal the routed ones, so its timing after each insertion was not
off.

With only the option added, the repair puts 162 buffers in the partition and
136 in the top (ga1). The padding had also hidden places where sign-off
reads hold lower than the flow: at the line buffers' inputs about 2.5 ps, and
in the top about 9 ps on paths from ``reg_clk`` into ``clk``, whose tree
sign-off reads about 6 ps later and ``reg_clk``'s about 3 ps earlier. With
the option, sign-off read the partition at +6.39 ps at FF with a margin of
8 ps and +9.34 ps with 11 ps (262 buffers), and the top at +0.6 ps with 5 ps
and +7.6 ps with 14 ps and the port ECO (280 and 27 buffers); setup stayed at
+31.1 and +73.9 ps (``signoff run --only slack``). A new layout of the grade
should therefore run the routed repair with that option and margins of 11 ps
in the partition and 14 ps in the top. Releases 1.0 to 2.0 keep release
1.0's setting, so that they rebuild with their checksums; the option is
named in the tools' make include as ``HOLD_MISSED_ONLY``.

The recovery stages
-------------------

``make GRADE=1200 recovered`` builds release 2.1 from release 2.0's final
databases in two stages a level, the partition first, since the top's stages
read the recovered partition's timing views. Each is a script of its own
(``flow/lib/eco_threshold.tcl``, ``flow/lib/eco_hold.tcl``), and their aims
are in ``grades/1200.aims.mk``; no script of releases 1.0 to 2.0 changed.

Threshold swaps (``1_threshold``): on release 2.0's extracted wires, with
the slow and fast corners in both modes, cells move one at a time to the
next higher threshold of the same footprint, SLVT to LVT and then LVT to
RVT, in the order of their slack, with the timing updated after each. A swap
stands where every path through the cell keeps the setup aim, its outputs
keep 90% of the slew limit, and, for a register, the hold of its inputs does
not fall or stays at 20 ps or more. Clock gates, the cells of the clock
trees and of the ``scan_en`` tree, found by a walk from their ports, and the
cells on paths from or to a port stay as built. The stage fails where the
worst hold of any scene falls by more than 1 ps. A swap changes no wire, so
the extracted wires stay valid.

Hold buffer removal (``2_hold``): the hold stages check runs on the swapped
database and, with every tree taken out at once and the changed nets
estimated, gives each tree's worst hold at SS, TT and FF in both modes. A
tree is a candidate where every buffer of it is not needed by that estimate
and its worst slack is over its aim by 2 ps. The candidates go, their nets
are routed again, and every path through each removed tree is timed on the
new extracted wires at all six scenes. A tree under its aim is named, and
the stage runs again with it kept, up to three times. The aims are 10 ps in
the partition, 8 ps in the top, 17 ps on any path that starts at one clock
and ends at the other, and 20 ps at a port of the top; a tree at a port of
the partition stays, so that its pin wires stay as well.

The passes that led to these aims:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - finding
   * - ge1
     - b6d52d8
     - first pass: logic only, setup aim 25 ps at both levels, hold aims 10
       and 8 ps by class
     - partition 3,493 cells swapped and 229 buffers removed, top 1,798 and
       186. gf1: the partition's whole run failed its goal of rerouted nets
       (455 against 300), which had counted only the nets at the removed
       trees. gq1: sign-off read the top at +10.7 ps of setup, at the
       enables of ``u_detector.u_tail_gate``'s clock gates, where the stage
       read +27.6 ps, and at +5.4 ps of hold from ``reg_clk`` into ``clk``
   * - ge2
     - a8f5e28
     - registers swapped too; setup aims 20 ps in the partition and 40 ps in
       the top; trees of the class between ``clk`` and ``reg_clk`` keep
       17 ps
     - gq2: setup +28.2 ps at the top, hold +2.3 ps on a scan hop from
       ``u_regs.desc1[15]`` (``reg_clk``) into ``u_sequencer.error_step[1]``
       (``clk``), whose class is the scan hop's, not the crossing's
   * - ge3
     - 8eb2631
     - the crossing's aim on every path whose start and end clocks differ,
       whatever its class
     - gq3: setup +28.2 ps and hold +9.2 ps at the top. The partition's
       timing view read ``clk`` to ``scan_out[0]`` 24 ps slower than
       release 2.0's: the timer names bracketed cells without the
       database's escapes, so the port walk missed them and the chain's last
       register, ``u_control.inv_k2[0]``, was swapped
   * - ge4
     - 2de3029
     - port cells held by their database names
     - the partition's slow view gives its ports +32.4 ps of setup and
       -69.4 ps of hold against release 2.0's +31.5 and -69.4 ps; the
       layouts below

The top's clock arrival
-----------------------

Between gs2 and gs4 the top's mean ``clk`` arrival at SS fell from 351.4 ps to
310.5 ps and ``reg_clk``'s from 402.3 ps to 343.5 ps, though the top's netlist
and tree settings were the same. Run ga2 rebuilt gs2's layouts from the
commit before 340a400 (DEFs 3afe18ba680e and f58945935151, gs1's and gs2's)
and read both tops' trees at one corner a session with the flow's extracted
wires (``make GRADE=1200 clock-trees``, commit c4236fd).

The trees differ from the tree builder's first pass, not from the hold
repair that 340a400 left out. The top places the partition by an abstract of
the partition's routed layout, and when the partition was laid out again
without its own repair after the tree (gs1 to gs3), the pin wires in that
abstract changed. The top's floorplan, placement and tree then differed as
well. Straight after the tree was built, before any repair, gs2's ``clk``
tree had 231 buffers at depths of 5 to 11 cells and a mean arrival of
385.5 ps at SS, against 166 buffers at 4 to 10 cells and 337.6 ps in gs4
(``tools/excerpts/recovery_ga1_ga2.txt``).

As routed:

.. list-table::
   :header-rows: 1

   * - figure (ga2)
     - gs2
     - gs4, release 2.0
   * - tree cells
     - 620 (129 BUFx8, 127 BUFx12f, 12 BUFx16f)
     - 563 (136 BUFx8, 60 BUFx12f, 11 BUFx16f)
   * - clock wire
     - 14,839.7 um
     - 13,869.8 um
   * - cells from the port to a ``clk`` register, mean
     - 9.82
     - 8.27
   * - cells from the port to a ``reg_clk`` register
     - 10 or 11
     - 7 or 8
   * - ``clk`` registers at SS, TT, FF
     - 348.8, 270.6, 228.8 ps
     - 304.7, 236.5, 200.3 ps
   * - ``reg_clk`` registers at SS, TT, FF
     - 404.9, 299.6, 243.7 ps
     - 346.6, 252.4, 202.6 ps

The same 4,181 ``clk`` and 302 ``reg_clk`` registers count in both, and every
one of them is later in gs2: the ``clk`` registers by 28.9 to 65.1 ps (mean
44.1 ps) with up to three more cells, the ``reg_clk`` registers by 54.9 to
60.5 ps with exactly three more, since that tree is balanced to the ``clk``
mean. The insertion delays that the integration notes give for release 2.0,
310.5, 241.7 and 205.2 ps, are sign-off's reading of the built tree (gs4);
the flow's extraction reads the same tree 5 to 6 ps earlier. The figure is not
a property of the flow: a change of the partition's routed pin wires can move
the top's tree by some 40 ps, so the SoC takes each release's own figures.
Release 2.1 keeps release 2.0's trees, and its insertion delays are in the
section below.

Sign-off and own checks
-----------------------

The whole runs with ``--record`` on ge4's layouts, at commit 473bba8, gave
SIGNOFF PASS on both levels (``runs/excerpts/signoff_release_2_1.txt``):
the partition with 29 checks (gs5) and the top with 30, its check of levels
reading gs5 (gs6). Every frozen item, ports, pins, pin order, outline,
logic and clock trees, and at the top the supply layers M8 to M9, was
unchanged against release 2.0's DEFs, and the goals held at the stages' own
counts:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, goal
     - partition, gs5
     - top, goal
     - top, gs6
   * - cells added
     - 0
     - 0
     - 0
     - 0
   * - cells removed
     - 241
     - 241
     - 176
     - 176
   * - cells moved
     - 0
     - 0
     - 0
     - 0
   * - cells resized
     - 3,799
     - 3,799
     - 2,079
     - 2,079
   * - nets rerouted
     - 488
     - 479
     - 348
     - 338

The stage counted 474 and 338 nets with other wires; sign-off counted 479 in
the partition, where nets that the removal joins keep the other name.

Run go3 ran every own check of the grade on the recovered layouts and on the
netlists and wires of gs5 and gs6 (``make GRADE=1200 check-recovered``):

.. list-table::
   :header-rows: 1

   * - check
     - result (go3)
   * - placement targets, both levels
     - passed: pins, macros, partitions, channels, strips, keep-out, layers
   * - scan shift
     - 4 chains of 1,004 or 1,005 flops in the partition, 8 of 2,568 or
       2,569 in the top, chains and inversions as release 2.0's
   * - thresholds
     - SLVT 611 of 18,346 cells (3.3%) and 469 of 15,485 (3.0%), against
       11.0% and 10.6% in release 2.0
   * - clock net of ``u_sequencer.load_percentile``
     - slew at most 28.3 ps at TT, registers clocked at 252.5 to 253.2 ps
       among neighbours at 251.5 to 253.8 ps
   * - hold stages
     - partition 371 hold buffers in 281 trees, top 282 in 178, over release
       2.0's stage databases and the recovery's two; the 241 and 176 removed
       are counted against the routed repair that made them
   * - flat timing, ``func``
     - setup +20.43 ps at SS; hold +25.28, +16.38 and +9.18 ps at SS, TT and
       FF
   * - flat timing, ``shift``
     - hold +25.28, +16.38 and +9.18 ps at SS, TT and FF
   * - flat skew of ``clk``
     - 27.3, 23.3 and 21.6 ps between related registers at SS, TT and FF
   * - power, three bench runs at TT
     - full load 166.89 mW, of which 60.52 mW cells; idle cells 1.529 mW,
       2.53% of the full load's cells; two partitions bypassed 77.14 mW,
       46.2% of the full load; activity from the trace for 99.0% of the
       leaf pins
   * - combined static drop at 1.25 times the heaviest load
     - 2.575% on VDD at ``u_diffusion2`` and 2.502% on VSS at
       ``u_diffusion3``, against 3%

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - runs
   * - cells, partition and top
     - 18,587 and 15,661
     - 18,346 and 15,485
     - gs3, gs4; gs5, gs6
   * - cell area, partition and top
     - 2,987.95 and 2,856.00 um2
     - 2,973.90 and 2,845.70 um2
     - gs3, gs4; gs5, gs6
   * - hold buffers, partition and top
     - 612 and 458
     - 371 and 282
     - gv2; go3
   * - SLVT share, partition and top
     - 11.0% and 10.6%
     - 3.3% and 3.0%
     - go2; go3
   * - registers at RVT, partition and top
     - 3,339 of 4,018 and 4,136 of 4,483
     - 3,546 and 4,431
     - gv2; ge4 (the final netlists)
   * - cell power at full load, idle, bypassed
     - 61.34, 1.640, 30.24 mW
     - 60.52, 1.529, 29.81 mW
     - go2; go3
   * - full-load power
     - 167.70 mW
     - 166.89 mW
     - go2; go3
   * - setup at SS: partition, top, flat
     - +31.1, +73.9, +28.68 ps
     - +20.5, +28.2, +20.43 ps
     - gs3, gs4, go2; gs5, gs6, go3
   * - hold at FF: partition, top, flat
     - +10.1, +7.9, +7.87 ps
     - +10.1, +9.2, +9.18 ps
     - gs3, gs4, go2; gs5, gs6, go3
   * - flat skew of ``clk`` at SS
     - 27.3 ps
     - 27.3 ps
     - go2; go3
   * - ``clk`` insertion at the top, SS / TT / FF
     - 310.5 / 241.7 / 205.2 ps
     - 310.5 / 241.7 / 205.2 ps
     - gs4; gs6
   * - ``reg_clk`` insertion at the top, SS / TT / FF
     - 343.5 / 250.4 / 201.2 ps
     - 343.5 / 250.4 / 201.2 ps
     - gs4; gs6
   * - static drop, partition and top; combined at 1.25 x
     - 0.237%, 1.867%; 2.583%
     - 0.237%, 1.865%; 2.575%
     - gs3, gs4, go2; gs5, gs6, go3

Run gb2 (``make GRADE=1200 power-breakdown-recovered`` at commit 473bba8's
files, on ge4's layouts and go3's workload and idle runs) breaks release
2.1's cell power down as gb1 did release 2.0's; its classes add up to the
reports, 60.518 and 1.529 mW. At full load, for the block:

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0 (gb1)
     - release 2.1 (gb2)
     - recovered
   * - clock gates
     - 7.742 mW
     - 7.726 mW
     - 0.016 mW
   * - clock tree buffers and inverters
     - 6.117 mW
     - 6.116 mW
     - 0.001 mW
   * - register clock pins
     - 21.926 mW
     - 21.812 mW
     - 0.114 mW
   * - hold buffers
     - 0.193 mW (2,906 cells)
     - 0.090 mW (1,766 cells)
     - 0.103 mW
   * - data path, logic
     - 16.024 mW
     - 15.654 mW
     - 0.370 mW
   * - data path, registers
     - 9.167 mW
     - 9.035 mW
     - 0.132 mW
   * - leakage, SLVT, LVT and RVT
     - 0.137, 0.023, 0.008 mW
     - 0.059, 0.018, 0.010 mW
     - 0.081 mW
   * - total
     - 61.336 mW
     - 60.518 mW
     - 0.818 mW (1.3%)

Idle, the block's cells draw 1.529 mW against 1.640 mW, the difference
nearly all SLVT leakage in the partitions (0.144 to 0.062 mW). Most of the
gain at full load is in the logic's internal power, which a higher threshold
lowers; the registers' clock pins gave less than gb1 suggested, since the
registers on the partition's tight paths kept their threshold.

What limits further recovery: the clock network takes 58% of the cells'
power and stays as built; the partition's paths are tight, so 3,115 of its
LVT cells and 472 of its 4,018 registers kept their threshold at the stage's aim of
20 ps; a smaller size changes a cell's footprint and would need placement and
routing of its neighbours, which release 2.1 does not make; and the hold
buffers that any corner or mode needs stay, as do the partition's port trees.
The top's aim of 40 ps rests on sign-off's reading of the first pass, where
the stage's timing was 17 ps optimistic on the top's long wires.
