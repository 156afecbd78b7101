1.2 GHz grade: closure for release 2.0
======================================

Release bars on the first pass
------------------------------

The locked limits of both grade levels carry the outlines that row G3 of the
design review kept as die-area goals: at most 13,065 um2 for the partition
and 79,600 um2 for the top. Sign-off's release bars on the layouts of gs1 and
gs2 (runs gr1 and gr2, commit 11f3315) gave SIGNOFF PASS on both
configurations, with 29 and 30 checks passed, the goals at 13,064.7 um2 and
79,599.6 um2 and every figure within the record of gs1 and gs2.

Hold buffers by stage of repair (row V1)
----------------------------------------

``make GRADE=1200 hold-stages`` names the stage whose repair made each hold
buffer of a routed level, as the first stage database that holds it, and
fails where a name leaves a stage and comes back. It groups the buffers into
trees, as ``hold-classes`` does, takes every tree out, and times the paths
through each tree's loads in both modes at SS, TT and FF. The nets that the
removal changes are estimated from the placement, and every other net keeps
its extracted wires. On the same nets with the buffers in place, the
estimate less the extraction ranged from -14 to +8 ps of slack in the
partition and from -15 to +16 ps in the top, with a mean of -1.7 to 0 ps. A
tree counts as not needed when every path through it meets hold at every
corner and mode without it; since all trees are out at once, that count
errs on the side of keeping buffers. The column "over margin" counts the
trees that meet the routed repair's own margin (8 ps in the partition, 5 ps
in the top) without them.

On the layouts of gs1 and gs2 (run gv1, commit 61a8915) the repair at
placement had made no hold buffer at either level, and the repair after the
tree, on estimated wires, had put about half of its buffers on paths that
meet hold without them:

.. list-table::
   :header-rows: 1

   * - level and stage
     - buffers (gv1)
     - not needed (gv1)
     - over margin (gv1)
     - buffers (gv2)
     - not needed (gv2)
     - over margin (gv2)
   * - partition, placement
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - partition, after the tree
     - 184
     - 103
     - 26
     - 9
     - 2
     - 0
   * - partition, after routing
     - 429
     - 374
     - 316
     - 603
     - 516
     - 357
   * - top, placement
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - top, after the tree
     - 213
     - 63
     - 58
     - 7
     - 5
     - 5
   * - top, after routing
     - 328
     - 218
     - 184
     - 444
     - 266
     - 220
   * - top, port ECO
     - 0
     - 0
     - 0
     - 7
     - 0
     - 0
   * - total, partition and top
     - 613, 541
     - 477, 281
     - 342, 242
     - 612, 458
     - 518, 271
     - 357, 225

The grade's settings (``flow/1200``) therefore leave out the repair after
the tree, and keep the repair at placement, which times ``scan_en`` in shift
for row G2, and the repair after routing, on extracted wires in both modes.
The few buffers that the tree stage still makes come from its setup repair.
The layouts were built again from that change (run gv2, commit 61a8915;
partition DEF 82a09f18a588, top e0adf89315e3): the top has 458 hold buffers
where it had 541 and 15,661 routed cells where it had 15,914, and the
partition 612 where it had 613, since the repair after routing took on the
paths that the tree stage had padded.

The repair after routing is not on estimated wires, and it too puts buffers on
paths that meet its margin without them: 357 of 603 in the partition and 220
of 444 in the top, mostly on the inputs of the SRAMs and on input ports. Its
settings are release 1.0's (``flow/lib/route.tcl``) and were not changed in
this release; the cause in the repair has not been analysed further.

Both levels were then judged again by whole sign-off runs with ``--record``
(gs3 and gs4, commit 61a8915), which renewed their rows of the run table, and
by flat timing (go2). Hold stays met at every corner and mode; the top loses
2.2 ps of hold at SS, where the tree stage's buffers had stood, and gains
0.6 ps at TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, gs1
     - partition, gs3
     - top, gs2
     - top, gs4
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup in ``func`` at SS
     - +31.2 ps
     - +31.1 ps
     - +40.2 ps
     - +73.9 ps
   * - hold at SS, TT, FF, both modes
     - +25.1, +16.6, +10.1 ps
     - +25.1, +16.7, +10.1 ps
     - +20.4, +11.8, +7.3 ps
     - +18.2, +12.4, +7.9 ps
   * - routed cells
     - 18,588
     - 18,587
     - 15,914
     - 15,661
   * - clock slew at TT
     - 41.0 ps
     - 40.9 ps
     - 34.8 ps
     - 42.7 ps
   * - insertion delay of ``clk`` at SS, TT, FF
     - 146.6 ps at SS
     - 146.3, 109.4, 90.3 ps
     - 351.4, 273.6, 232.1 ps
     - 310.5, 241.7, 205.2 ps
   * - static drop
     - 0.237%
     - 0.237%
     - 1.868%
     - 1.867%

The top's mean ``clk`` arrival at SS fell from 351.4 ps to 310.5 ps, and that
of ``reg_clk`` from 402.3 ps to 343.5 ps, near release 1.0's 320.2 ps and
343.2 ps at 888.9 ps. The trees are built before the repair that was taken
out, and the cause of the difference has not been analysed; the
integration notes give gs4's figures.

Flat over both levels (go2, ``make GRADE=1200 check-flat-timing
check-flat-skew``), setup is +28.68 ps at SS and hold +7.87 ps at FF in
``func``, shift hold +18.18 ps at SS and +7.87 ps at FF, and the skew
between related registers 27.3 ps at SS, against +25.88 ps, +7.29 ps and
27.5 ps in go1.

Clock net of ``u_sequencer.load_percentile`` (row S3)
-----------------------------------------------------

``make GRADE=1200 check-clock-net`` reads the grade's routed top at TT with
its extracted wires and the partition's typical view, and gives the clock
slew and the rising clock arrival of the four registers
``u_sequencer.load_percentile`` and of every other register on their clock
nets. On release 1.2's top it reads 59.2 ps on the net of ``u_config_gate``,
where sign-off reads 57.0 ps, and fails a limit of 50 ps
(``check-clock-net-bad``), so it errs on the safe side by about 2 ps.

In the grade the tree builder splits the configuration gate into copies. On
gv1's layout the four registers hung on two of them
(``ICGx3_ASAP7_75t_L``, 8.1 and 7.8 fF) at 25.2 ps. On the final layout of
gv2 they hang on ``clone_3_u_sequencer_u_config_gate_u_icg``
(``ICGx6p67DC_ASAP7_75t_R``, 13.6 fF) and
``clone_4_u_sequencer_u_config_gate_u_icg`` (``ICGx5p33DC_ASAP7_75t_L``,
16.8 fF). The slew there is at most 28.5 ps at TT against the limit of
60 ps, and the four registers are clocked at 252.6 to 253.2 ps, inside the
span of their 33 neighbours on the same nets, 251.6 to 253.9 ps. Row S3 is
closed for the grade.
