Runs
====

One row for each layout run that decided something. Timing is at SS with
5% derates, 25 ps setup and 8 ps hold uncertainty, ideal clocks and
placement parasitics, up to detailed placement. Clock tree rows have
propagated clocks and placement parasitics, and routed rows give sign-off's
figures: setup at SS and hold at FF on extracted wires. Area is the placed
design area over the core, macros included. The commit is the one whose
files made the run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router markers
     - area
     - record
   * - p1
     - ce26099
     - ``nlss_diffusion``
     - detailed placement
     - +10.2
     - 0
     - +5.6
     - 0.099 (placement)
     - not routed
     - 7,064 um2, 56%
     - `Partition: first placement`_
   * - p2
     - 8312c73
     - ``nlss_diffusion``
     - detailed placement
     - +12.5
     - 0
     - +7.4
     - 0.099 (placement)
     - not routed
     - 7,064 um2, 56%
     - `Partition: first placement`_
   * - p3
     - 71bed19
     - ``nlss_diffusion``
     - detailed placement
     - +9.5
     - 0
     - +7.2
     - 0.099 (placement)
     - not routed
     - 7,047 um2, 56%
     -
   * - t1
     - 92a6217
     - ``nlss_top``
     - trial route, one SRAM turned R90
     - not timed
     -
     -
     -
     - 292
     -
     - `Top: a line buffer turned on its side in the strip`_
   * - t2
     - 92a6217
     - ``nlss_top``
     - detailed placement, trial route
     - +41.6
     - 0
     - +20.7
     - none (global route)
     - 0
     - 58,184 um2, 74%
     - `Top: first placement`_
   * - t3
     - 71bed19
     - ``nlss_top``
     - detailed placement
     - +32.1
     - 0
     - +20.5
     - 0.096 (placement)
     - not routed
     - 58,184 um2, 74%
     -
   * - c1
     - 76e7c1d
     - ``nlss_diffusion``
     - clock tree trial, LVT buffers, no repair
     - -29.0
     - not recorded
     - not repaired
     - not routed
     - not routed
     - 7,047 um2, 56%
     - `Partition: clock tree`_
   * - c2
     - 76e7c1d
     - ``nlss_diffusion``
     - clock tree and repair, line buffers on the gates' trunk nets
     - +27.7
     - 0
     - +15.0
     - not routed
     - not routed
     - 7,246 um2, 58%
     - `Partition: clock tree`_
   * - r1
     - 4a488c6
     - ``nlss_diffusion``
     - GDS, whole sign-off (FAIL)
     - +24.4
     - 0
     - +9.2
     - none (global route)
     - 0, DRC 0 beyond stock
     - 7,191 um2, 57%
     - `Partition: routed and signed off`_
   * - r2
     - 2224e06
     - ``nlss_diffusion``
     - GDS, whole sign-off (FAIL)
     - +24.4
     - 0
     - +9.2
     - none (global route)
     - 0, DRC 0 beyond stock
     - 7,191 um2, 57%
     - `Partition: routed and signed off`_
   * - r3
     - da2e7fb
     - ``nlss_diffusion``
     - GDS, whole sign-off (PASS)
     - +24.4
     - 0
     - +9.2
     - none (global route)
     - 0, DRC 0 beyond stock
     - 7,191 um2, 57%
     - `Partition: routed and signed off`_
   * - r4
     - 482d1f3
     - ``nlss_diffusion``
     - GDS, whole sign-off (PASS)
     - +24.4
     - 0
     - +9.2
     - none (global route)
     - 0, DRC 0 beyond stock
     - 7,191 um2, 57%
     - `Partition: routed and signed off`_
   * - tb1
     - da2e7fb
     - ``nlss_top``
     - detailed placement on the routed partition's views
     - +54.6
     - 0
     - +20.7
     - 0.096 (placement)
     - not routed
     - 58,448 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - tb2
     - da2e7fb
     - ``nlss_top``
     - clock tree, detailed route with the partition's abstract
     - +46.8
     - 0
     - +7.7
     - 116 edges (global route)
     - 100
     - 58,647 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - tb3
     - da2e7fb
     - ``nlss_top``
     - detailed route, partitions closed on M2 to M6
     - +35.3
     - 0
     - +10.2
     - 781 tracks (global route)
     - 1
     - 58,667 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - tb4
     - da2e7fb
     - ``nlss_top``
     - detailed route, the top's own abstract
     - +90.5
     - 0
     - +4.7
     - none (global route)
     - 0
     - 58,785 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - tb5
     - da2e7fb
     - ``nlss_top``
     - GDS, whole sign-off (FAIL)
     - +94.6
     - 0
     - +6.4
     - none (global route)
     - 0, DRC 0 beyond stock
     - 58,785 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - tb6
     - c2292a3
     - ``nlss_top``
     - GDS, whole sign-off (FAIL)
     - +69.5
     - 0
     - +6.5
     - none (global route)
     - 0, 18 V4 cuts
     - 58,711 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - tb7
     - 72899b3
     - ``nlss_top``
     - GDS, whole sign-off (PASS)
     - +107.2
     - 0
     - +6.0
     - none (global route)
     - 0, DRC 0 beyond stock
     - 58,850 um2, 75%
     - `Top: clock tree, routing and sign-off`_
   * - rel1
     - 7d23cd4
     - both
     - clean checkout to GDS, whole sign-off of both (PASS)
     - +107.2
     - 0
     - +6.0
     - none (global route)
     - 0, DRC 0 beyond stock
     - equal to tb7
     - `Top: flat timing and the port ECO`_
   * - te1
     - 1a88cc7
     - ``nlss_top``
     - GDS with the port ECO, whole sign-off of both (PASS)
     - +107.2
     - 0
     - +7.7
     - none (global route)
     - 0, DRC 0 beyond stock
     - 58,850 um2, 75%
     - `Top: flat timing and the port ECO`_
   * - rel2
     - 72c37c7
     - both
     - clean checkout, ``make signoff`` (9 of 9 steps passed)
     - +107.2
     - 0
     - +7.7
     - none (global route)
     - 0, DRC 0 beyond stock
     - equal to te1
     - `Top: flat timing and the port ECO`_
   * - ho1
     - 5654742
     - both
     - hand-off views of rel2's layouts, 22 read-back checks passed
     - +107.2
     - 0
     - +7.7
     - none (global route)
     - 0, DRC 0 beyond stock
     - equal to rel2
     - `Hand-off views`_
   * - rec1
     - ace5754
     - both
     - clean checkout, ``make signoff`` writing the record (SIGNOFF PASS at both levels, own checks passed)
     - +32.0 (partition), +54.9 (top)
     - 0
     - +9.7, +8.4
     - none (global route)
     - 0, DRC 0 beyond stock
     - 7,164 um2, 57%; 58,632 um2, 75%
     - `Hold repair at its causes`_
   * - rel3
     - 10e234d
     - both
     - clean checkout, ``make signoff`` with the release bars (11 of 11 steps passed, 131 minutes)
     - +32.0 (partition), +54.9 (top)
     - 0
     - +9.7, +8.4
     - none (global route)
     - 0, DRC 0 beyond stock
     - equal to rec1
     - `Hold repair at its causes`_
   * - se1
     - e185b1f
     - both
     - sign-off timing alone (``--only slack``) and flat timing of the shift mode on rel3's final layouts, with ``scan_en`` timed in shift
     - +32.0 (partition), +54.9 (top)
     - 0
     - -19.5 and -73.7 in shift at SS from ``scan_en``, +9.7 and +8.4 in the functional mode at FF
     - not run
     - not run
     - equal to rel3
     - `scan_en in the shift mode`_
   * - pw1
     - de2cb90
     - both
     - ``make check-power`` on rel3's final netlists, the bypass run on a steady window of a 512x384 frame (every item passed, 66 minutes)
     - not timed
     -
     -
     - not run
     - not run
     - equal to rel3
     - `Bypass power at steady state`_

   * - eco0
     - 1bfca07
     - ``nlss_top_eco``
     - the ECO's first cut, sign-off checks of logic, timing and the frozen table alone
     - +31.0
     - 0
     - +8.4
     - none
     - 0
     - 235 cells added, 127 removed, 637 nets routed again
     - `Release 1.1: the ECO on the routed top`_
   * - eco1
     - 1bfca07
     - ``nlss_top_eco``
     - whole sign-off run of the smaller change, before the ``scan_en`` stage and the bench of 1.1: 30 checks passed, record without a row
     - +39.6
     - 0
     - +8.4
     - none
     - 0
     - 159 cells added, 84 removed, 442 nets routed again
     - `Release 1.1: the ECO on the routed top`_
   * - eco2
     - b612e5e
     - ``nlss_top_eco``
     - the ``scan_en`` stage, sign-off checks of timing, electrical and the frozen table alone
     - +39.6
     - 0
     - +8.4 (shift +10.5 at SS)
     - none
     - 0
     - 183 cells added, 84 removed, 472 nets routed again
     - `Release 1.1: the ECO on the routed top`_
   * - rec2
     - b612e5e, f79723b
     - all three
     - whole sign-off runs with ``--record``, where ``scan_en`` is timed in shift: partition and top OPEN on ``scan_en``, release 1.1's top OPEN on the partition's level
     - +32.0, +54.9, +39.6
     - 0
     - -19.5, -73.7 in shift at SS; +10.5 in shift for release 1.1
     - none
     - 0
     - equal to eco2 and rel3
     - `Release 1.1: the ECO on the routed top`_
   * - rel4
     - 88c7950
     - all three
     - ``make signoff`` from a clean checkout, release 1.0 and then the ECO
     - +32.0, +54.9, +39.6
     - 0
     - as rec2
     - none
     - 0
     - equal to rec2
     - release notes of 1.1
   * - rel11
     - 88c7950
     - ``nlss_top_eco``
     - whole sign-off run with ``--release``: 31 checks passed, levels failed on the partition's open items
     - +39.6
     - 0
     - +8.4
     - none
     - 0
     - equal to rec2
     - release notes of 1.1
   * - g1
     - ee136be without the repair
     - ``nlss_top_eco``
     - stage ``3_gate``: the new gate beside its leaf, sign-off's timing checks alone
     - met, figure not kept
     - 0
     - met, figure not kept
     - none
     - 0
     - slew over at 6 pins on the moved registers' nets, 345.3 ps against 250
     - `Release 1.2: the ECO on the routed partition`_
   * - g2
     - ee136be
     - ``nlss_top_eco``
     - stage ``3_gate`` with its repair (two buffers), sign-off's timing checks alone
     - +39.6
     - 0
     - +8.4
     - none
     - 0
     - skew 28.9 ps, port skew 17.3 ps
     - `Release 1.2: the ECO on the routed partition`_
   * - rec3
     - ad7b39f
     - ``nlss_diffusion_eco``, ``nlss_top_eco``
     - whole sign-off runs with ``--record``: both SIGNOFF PASS (29 and 31 checks)
     - +32.0, +39.6
     - 0
     - +9.7, +8.4
     - none
     - 0
     - partition 2 cells added, 3 nets; top 185 added, 84 removed, 478 nets
     - `Release 1.2: the ECO on the routed partition`_
   * - rel5
     - 755f9a4
     - all four
     - ``make signoff`` from a clean checkout: release 1.0, release 1.1's ECO and release 1.2's ECOs; both levels of 1.2 SIGNOFF PASS, 1.0's OPEN on ``scan_en``
     - +32.0, +54.9, +32.0, +39.6
     - 0
     - +9.7, +8.4 (1.0: -19.5, -73.7 in shift at SS)
     - none
     - 0
     - equal to rec3 and rel4
     - release notes of 1.2
   * - rel12p
     - 755f9a4
     - ``nlss_diffusion_eco``
     - whole sign-off run with ``--release`` on rel5's build: SIGNOFF PASS, 30 checks passed
     - +32.0
     - 0
     - +9.7
     - none
     - 0
     - equal to rel5
     - release notes of 1.2
   * - rel12t
     - 755f9a4
     - ``nlss_top_eco``
     - whole sign-off run with ``--release`` on rel5's build: SIGNOFF PASS, 32 checks passed
     - +39.6
     - 0
     - +8.4
     - none
     - 0
     - equal to rel5
     - release notes of 1.2

   * - gp1
     - 9b62ffc
     - ``nlss_diffusion_1200``
     - detailed placement of the grade's first netlist at 833.3 ps
     - +12.4
     - 0
     - +4.9
     - none
     - not routed
     - 7,119 um2, 57%; starting utilization 53.487%
     - `1.2 GHz grade: first placement`_
   * - gt1
     - 9b62ffc
     - ``nlss_top_1200``
     - detailed placement of the grade's first netlist at 833.3 ps, with gp1's routed partition
     - +1.1
     - 0
     - +19.5
     - none
     - not routed
     - 58,461 um2, 75%
     - `1.2 GHz grade: first placement`_
   * - gs1
     - 9b62ffc
     - ``nlss_diffusion_1200``
     - whole sign-off run with ``--record``: SIGNOFF PASS, 27 checks passed
     - +31.2
     - 0
     - +10.1 (shift +10.1)
     - none
     - 0
     - 18,588 cells, 57.8%
     - `1.2 GHz grade: first sign-off`_
   * - gs2
     - 9b62ffc
     - ``nlss_top_1200``
     - whole sign-off run with ``--record``: SIGNOFF PASS, 29 checks passed
     - +40.2
     - 0
     - +7.3 (shift +7.3)
     - none
     - 0
     - 15,914 cells, 74.9%
     - `1.2 GHz grade: first sign-off`_

   * - go1
     - c703571
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - own checks on the final layouts of gs1 and gs2: flat timing and skew, scan, thresholds, floorplan, four-state, clock gating, latency, power, combined drop, hold classes; all passed
     - flat +25.88
     - 0
     - flat +7.29 (shift +7.29)
     - none
     - 0
     - power 168.06 mW, idle 2.93%, bypass 46.3%, drop 2.56% at 1.25 x
     - `1.2 GHz grade: first sign-off`_

   * - rel7
     - 5c7c83b
     - all six
     - ``make signoff`` from a clean checkout: releases 1.0 to 1.2 as rel5, the grade's layouts and own checks passed, its sign-off steps failed for want of its design descriptions
     - as rel5
     - 0
     - as rel5
     - none
     - 0
     - DEFs equal to rel5's and gs1's, gs2's
     - README
   * - rel8
     - c4f2322
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - the grade's steps of ``make signoff`` from a clean checkout: SIGNOFF PASS (28 and 30 checks), own checks as go1
     - +31.2, +40.2
     - 0
     - +10.1, +7.3
     - none
     - 0
     - equal to gs1, gs2, go1
     - README
   * - gr1
     - 11f3315
     - ``nlss_diffusion_1200``
     - whole sign-off run with ``--release`` on gs1's layout: SIGNOFF PASS, 29 checks passed, die area 13,064.7 um2 (at most 13,065)
     - +31.2
     - 0
     - +10.1 (shift +10.1)
     - none
     - 0
     - as gs1
     - `1.2 GHz grade: closure for release 2.0`_
   * - gr2
     - 11f3315
     - ``nlss_top_1200``
     - whole sign-off run with ``--release`` on gs2's layout: SIGNOFF PASS, 30 checks passed, die area 79,599.6 um2 (at most 79,600)
     - +40.2
     - 0
     - +7.3 (shift +7.3)
     - none
     - 0
     - as gs2
     - `1.2 GHz grade: closure for release 2.0`_
   * - gv1
     - 61a8915
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - ``hold-stages`` on gs1's and gs2's layouts: 613 and 541 hold buffers, 103 of the tree stage's 184 and 63 of its 213 on paths that meet hold without them
     - as gs1, gs2
     - 0
     - as gs1, gs2
     - none
     - 0
     - 18,588 and 15,914 cells
     - `1.2 GHz grade: closure for release 2.0`_
   * - gv2
     - 61a8915
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - both levels laid out again without hold repair after the tree (DEFs 82a09f18a588, e0adf89315e3), and ``hold-stages``, ``check-clock-net``: 612 and 458 hold buffers; 28.5 ps of clock slew at TT on the nets of ``u_sequencer.load_percentile``
     - as gs3, gs4
     - 0
     - as gs3, gs4
     - none
     - 0
     - 18,587 and 15,661 cells
     - `1.2 GHz grade: closure for release 2.0`_
   * - gs3
     - 89b231c
     - ``nlss_diffusion_1200``
     - whole sign-off run with ``--record`` on gv2's layout: SIGNOFF PASS, 28 checks passed
     - +31.1
     - 0
     - +10.1 (shift +10.1)
     - none
     - 0
     - 18,587 cells, 57.8%
     - `1.2 GHz grade: closure for release 2.0`_
   * - gs4
     - 89b231c
     - ``nlss_top_1200``
     - whole sign-off run with ``--record`` on gv2's layout, levels reading gs3: SIGNOFF PASS, 29 checks passed
     - +73.9
     - 0
     - +7.9 (shift +7.9)
     - none
     - 0
     - 15,661 cells, 74.9%
     - `1.2 GHz grade: closure for release 2.0`_
   * - go2
     - 89b231c
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - own checks on gv2's layouts and the runs gs3, gs4: flat timing and skew, scan, thresholds, floorplan, four-state, clock gating, latency, clock net, hold stages, power, combined drop; all passed
     - flat +28.68
     - 0
     - flat +7.87 (shift +7.87)
     - none
     - 0
     - power 167.70 mW, idle 2.67%, bypass 46.3%, drop 2.58% at 1.25 x
     - `1.2 GHz grade: closure for release 2.0`_
   * - gh1
     - b293342
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - ``make GRADE=1200 handoff`` and ``reports-bad`` on gv2's layouts: 22 read-back checks passed, the top's slow view within 3.9 ps of gs4 at eight port figures, the reports' bad inputs failed
     - as gs3, gs4
     - 0
     - as gs3, gs4
     - none
     - 0
     - drop 2.583% at 1.25 x, full load 167.71 mW
     - release notes 2.0
   * - rel9
     - 3335b2a
     - all six
     - ``make signoff`` from a clean checkout, 128 minutes: 28 steps passed, release 1.0's three ``scan_en`` steps OPEN, none failed; ``nlss_diffusion_1200`` and ``nlss_top_1200`` SIGNOFF PASS with the release bars (29 and 30 checks), releases 1.2 SIGNOFF PASS (30 and 32 checks)
     - as gs3, gs4, rel5
     - 0
     - as gs3, gs4, rel5
     - none
     - 0
     - DEFs equal to rel5's and gv2's; the grade's own checks and hand-off as go2 and gh1
     - README
   * - gb1
     - d22bd98
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - ``make GRADE=1200 power-breakdown`` on gv2's layouts and go2's workload and idle runs: cell power by class, adding up to the reports, and its bad inputs failed
     - as gs3, gs4
     - 0
     - as gs3, gs4
     - none
     - 0
     - full load 61.34 mW of cells, clock network 58.3%, hold buffers 0.3%, leakage 0.3%
     - `1.2 GHz grade: where the cell power goes`_
   * - ga1
     - 0d49827
     - ``nlss_diffusion_1200``, ``nlss_top_1200``
     - ``make GRADE=1200 hold-probe``: the routed repair again from the tree databases (release 2.0's DEFs bit for bit), then with the option that keeps nothing in hand at ends that meet the margin: 162 and 136 buffers where release 2.0 has 603 and 444
     - as gs3, gs4
     - 0
     - as gs3, gs4
     - none
     - 0
     - with the option, sign-off hold +9.34 ps (margin 11 ps) and +7.6 ps (14 ps with the port ECO), slack only
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - ga2
     - c4236fd
     - ``nlss_top_1200``
     - ``make GRADE=1200 clock-trees`` on gs2's rebuilt top and gs4's: a different tree on a different placement, from the tree builder's first pass
     - as gs2, gs4
     - 0
     - as gs2, gs4
     - none
     - 0
     - ``clk`` registers 348.8 ps at SS in gs2, 304.7 ps in gs4, flow's extraction
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - ge1
     - b6d52d8
     - ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - ``make GRADE=1200 recovered``, first pass: logic swapped at a setup aim of 25 ps, 3,493 and 1,798 cells; 229 and 186 hold buffers removed
     - gq1: top +10.7
     - 0
     - gq1: top +5.4
     - none
     - 0
     - gf1: partition FAIL on the goal of rerouted nets, 455 against 300
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - ge2
     - a8f5e28
     - ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - registers swapped too, aims 20 and 40 ps of setup, the crossing's 17 ps by class
     - gq2: top +28.2
     - 0
     - gq2: top +2.3, a scan hop from ``reg_clk`` into ``clk``
     - none
     - 0
     - 246 and 181 buffers removed
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - ge3
     - 8eb2631
     - ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - the crossing's aim on every path whose clocks differ
     - gq3: top +28.2
     - 0
     - gq3: top +9.2
     - none
     - 0
     - the partition's view read ``clk`` to ``scan_out[0]`` 24 ps slower than release 2.0's
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - ge4
     - 2de3029
     - ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - port cells held by their database names: 3,799 and 2,079 cells swapped, 241 and 176 hold buffers removed; the release 2.1 layouts
     - as gs5, gs6
     - 0
     - as gs5, gs6
     - none
     - 0
     - 18,346 and 15,485 cells, SLVT 3.3% and 3.0%
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - gs5
     - 473bba8
     - ``nlss_diffusion_1200_eco``
     - whole sign-off run with ``--record`` on ge4's layout: SIGNOFF PASS, 29 checks passed, frozen items unchanged, goals met (241 removed, 3,799 resized, 479 nets rerouted)
     - +20.5
     - 0
     - +10.1 (shift +10.1)
     - none
     - 0
     - 18,346 cells, 57.6%
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - gs6
     - 473bba8
     - ``nlss_top_1200_eco``
     - whole sign-off run with ``--record`` on ge4's layout, levels reading gs5: SIGNOFF PASS, 30 checks passed, frozen items unchanged, goals met (176 removed, 2,079 resized, 338 nets rerouted)
     - +28.2
     - 0
     - +9.2 (shift +9.2)
     - none
     - 0
     - 15,485 cells, 74.9%
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - go3
     - 473bba8
     - ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - own checks on ge4's layouts and the runs gs5, gs6: placement targets, scan, thresholds, clock net, hold stages, flat timing and skew at SS, TT and FF, power, combined drop; all passed
     - flat +20.43
     - 0
     - flat +9.18 (shift +9.18)
     - none
     - 0
     - power 166.89 mW, idle 2.53%, bypass 46.2%, drop 2.575% at 1.25 x
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - gb2
     - 473bba8
     - ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - ``make GRADE=1200 power-breakdown-recovered`` on ge4's layouts and go3's workload and idle runs
     - as gs5, gs6
     - 0
     - as gs5, gs6
     - none
     - 0
     - 60.52 mW of cells at full load, 0.82 mW less than gb1
     - `Release 2.1: power and area recovery of the 1.2 GHz grade`_
   * - rr1
     - 809b0bb
     - ``nlss_diffusion_1200_eco``
     - whole sign-off run with ``--release`` on ge4's layout, equal to rel10's: SIGNOFF PASS, 30 checks passed, record and die-area goal included
     - +20.5
     - 0
     - +10.1 (shift +10.1)
     - none
     - 0
     - as gs5
     - release notes 2.1
   * - rr2
     - 809b0bb
     - ``nlss_top_1200_eco``
     - whole sign-off run with ``--release`` on ge4's layout, equal to rel10's, levels reading rr1: SIGNOFF PASS, 31 checks passed, record and die-area goal included
     - +28.2
     - 0
     - +9.2 (shift +9.2)
     - none
     - 0
     - as gs6
     - release notes 2.1
   * - rel10
     - 473bba8
     - all eight
     - ``make signoff`` from a clean checkout, 172 minutes: 33 steps passed, release 1.0's three ``scan_en`` steps OPEN; release 2.1's release-bar runs failed on the record alone (and the top's levels on the partition's verdict), whose rows were committed after 473bba8, and the grade hand-off failed in its own port comparison, so its bad inputs did not run
     - as gs3, gs4, gs5, gs6, rel5
     - 0
     - as gs3, gs4, gs5, gs6, rel5
     - none
     - 0
     - DEFs of releases 1.0 to 2.0 equal to the working build's, 2.0's to gv2's; release 2.1's equal to ge4's
     - README
   * - rh1
     - d0d513f
     - ``nlss_diffusion_1200``, ``nlss_top_1200``, ``nlss_diffusion_1200_eco``, ``nlss_top_1200_eco``
     - ``make GRADE=1200 handoff`` and ``reports-bad`` on rel10's databases: every read-back passed, release 2.1's top view within 3.9 ps of its sign-off at 5 port figures; the reports of both releases written and their bad inputs failed, 867 seconds
     - as rel10
     - 0
     - as rel10
     - none
     - 0
     - release 2.1: drop 2.575% at 1.25 x, full load 166.89 mW, bypassed 77.15 mW, idle 3.03 mW
     - release notes 2.1
   * - rel11
     - c337fa8
     - all eight
     - ``make signoff`` from a clean checkout with an empty home folder, every tool at 4 threads, 140 minutes: 37 steps passed, release 1.0's three ``scan_en`` steps OPEN on their pending rows, none failed; release 2.1's levels with the release bars SIGNOFF PASS (30 and 31 checks, frozen items, goals and record included), the grade's hand-off and reports with their bad inputs passed
     - +20.5 (partition), +28.2 (top), +20.43 (flat), release 2.1
     - 0
     - +10.1 (partition), +9.2 (top), +9.18 (flat), release 2.1
     - none
     - 0
     - DEFs of every release equal to rel10's; release 2.1: drop 2.575% at 1.25 x, full load 166.89 mW, idle 2.53%, bypassed 46.2%
     - README, release notes 2.1
   * - rel13
     - 433360a
     - all eight
     - ``make signoff`` from a clean checkout with an empty home folder, every tool at 4 threads, 155 minutes: 37 steps passed, release 1.0's three ``scan_en`` steps OPEN on their pending rows (flat shift at both corners, each corner's failures equal to the row's), none failed; the bypass runs with the detector running
     - as rel11
     - 0
     - as rel11
     - none
     - 0
     - DEFs of every release equal to rel11's; bypassed with the detector running 57.8% in every release (1.2: 90.18 mW, 2.1: 96.49 mW)
     - README, release notes 1.2 and 2.1, integration notes, run record "Bypass power with the detector running"

.. include:: nlss_diffusion_first_placement.rst
.. include:: nlss_top_turned_sram.rst
.. include:: nlss_top_first_placement.rst
.. include:: nlss_diffusion_clock_tree.rst
.. include:: nlss_diffusion_first_signoff.rst
.. include:: nlss_top_back_end.rst
.. include:: nlss_top_flat_eco.rst
.. include:: handoff_views.rst
.. include:: hold_at_cause.rst
.. include:: scan_enable_shift.rst
.. include:: bypass_steady_power.rst
.. include:: nlss_top_eco.rst
.. include:: nlss_diffusion_eco.rst
.. include:: grade_1200_first_placement.rst
.. include:: grade_1200_first_signoff.rst
.. include:: grade_1200_closure.rst
.. include:: grade_1200_power_breakdown.rst
.. include:: grade_1200_recovery.rst
.. include:: bypass_detector_power.rst
