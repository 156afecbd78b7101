# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 as a top level, `nlss_top`, and a diffusion partition,
`nlss_diffusion`, hardened once and placed four times.

![routed top of release 2.1](doc/images/nlss_top_1200_eco_routed.png)

Two releases are current, with the same function, pins, pin order and
outlines:

- Release 1.2 at 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C), whose levels are
  `nlss_diffusion_eco` and `nlss_top_eco`, described in the release notes
  "Irtysh-NLSS release 1.2".
- Release 2.1 at 1.2 GHz (833.3 ps at SS), the 1.2 GHz grade with its power
  and area recovered by ECO on release 2.0's routed levels, built by
  `make GRADE=1200 recovered` in `build/g1200` and judged as
  `nlss_diffusion_1200_eco` and `nlss_top_1200_eco`, described in the release
  notes "Irtysh-NLSS release 2.1". Release 2.0 (`nlss_diffusion_1200`,
  `nlss_top_1200`) is the layout it starts from.

Release 1.2's figures come from run rel5, `make signoff` from a clean
checkout at commit 755f9a4. Release 2.1's come from the whole runs gs5 and
gs6 with `--record` and the own checks go3 at commit 473bba8. The bypass
power of both comes from run rel13, `make signoff` from a clean checkout at
commit 433360a (155 minutes), which rebuilt every release with the DEF
checksums of the earlier runs. Every step passed, release 2.1's levels
with the release bars among them, but release 1.0's three listed `scan_en`
steps, which read OPEN with their failures equal to their pending rows. Commit
433360a is the last that changes code, and the commits after it change
documents and run records only.

## Targets and results

Timing is setup at SS and hold at FF on extracted wires, in the functional
mode unless the row names the shift mode. The run table ("Runs") lists every
run with its commit and its record.

| target | specification | release 1.2 | run | release 2.1 | run |
|---|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 30 checks | rel5 | PASS, 29 checks | gs5 |
| top sign-off | SIGNOFF PASS | PASS, 32 checks | rel5 | PASS, 30 checks | gs6 |
| release bars | SIGNOFF PASS | PASS on both levels | rel12p, rel12t | PASS on both levels, die-area goals, frozen items and record included | rr1, rr2, rel11 |
| die area, partition and top | 13,065 and 79,600 um2 | 13,064.7 and 79,599.6 um2 | rel5 | 13,064.7 and 79,599.6 um2 | gs5, gs6 |
| frozen against release 2.0 | ports, pins, pin order, outline, logic, clock trees | not applicable | | unchanged | gs5, gs6 |
| partition timing | setup and hold | +32.0 ps, +9.7 ps | rel5 | +20.5 ps, +10.1 ps | gs5 |
| top timing | setup and hold | +39.6 ps, +8.4 ps | rel5 | +28.2 ps, +9.2 ps | gs6 |
| flat timing, both levels | setup and hold | +31.82 ps, +5.45 ps | rel5 | +20.43 ps, +9.18 ps | go3 |
| flat shift hold | at SS and FF | +6.60 ps, +2.55 ps | rel5 | +25.28 ps, +9.18 ps | go3 |
| skew in the core domain | 100 ps | flat 27.8 ps | rel5 | flat 27.3 ps | go3 |
| port registers about the mean | 5% of the period | 17.3 ps | rel5 | 12.9 ps | gs6 |
| clock slew at TT | 60 ps | 57.0 ps | rel5 | 42.4 ps | gs6 |
| pass of 512x384 | 212,000 cycles | 204,897 cycles | rel5 | 204,897 cycles | gs5, gs6 |
| partition latency | 4 rows + 32 cycles | 4 rows + 24 cycles | `make ci` | 4 rows + 24 cycles | `make ci` |
| static drop, combined at 1.25 x | 3% | 2.42% | rel5 | 2.575% | go3 |
| static drop, partition and top | 0.6% and 1.8%; 0.4% and 2.0% for the grade | 0.26%, 1.75% | rel5 | 0.237%, 1.865% | gs5, gs6 |
| full-load power | estimate | 155.92 mW | rel5 | 166.89 mW | go3 |
| idle power | 15% of full-load cell power | 3.01% | rel5 | 2.53% | go3 |
| bypass power, detector running | 60% of full load | 57.8% | rel13 | 57.8% | rel13 |
| gated flops | 95% | 100.0%, 98.2% | rel5 | 100.0%, 98.2% | go3 |
| SLVT share | 35% | 12.0%, 5.3% | rel5 | 3.3%, 3.0% | go3 |
| scan shift | every chain | 4 and 8 chains | rel5 | 4 and 8 chains | go3 |
| coverage, lines and branches | 90% | 100%, 99.76% at the top | rel5 | 100%, 99.76% at the top | gs5, gs6 |
| mutants, partition and top | 85% of 30, 70% of 20 in control | 26 and 29 of 30; 17 and 15 of 20 | rel5 | 26 and 29 of 30; 17 and 15 of 20 | gs5, gs6 |
| routed cells, partition and top | about 25,000 and 17,000 | 17,431 and 15,821 | rel5 | 18,346 and 15,485 | gs5, gs6 |
| register-port reset with passes queued | interface specification | not tested | | passes, bad input fails | `make ci` |

Release 2.1 against release 2.0, from which it was recovered:

| figure | release 2.0 | run | release 2.1 | run |
|---|---|---|---|---|
| cells, partition and top | 18,587 and 15,661 | gs3, gs4 | 18,346 and 15,485 (1,140 fewer in the block) | gs5, gs6 |
| cell area, partition and top | 2,987.95 and 2,856.00 um2 | gs3, gs4 | 2,973.90 and 2,845.70 um2 (66.5 um2 less in the block) | gs5, gs6 |
| hold buffers, partition and top | 612 and 458 | gv2 | 371 and 282 | go3 |
| SLVT share | 11.0%, 10.6% | go2 | 3.3%, 3.0% | go3 |
| cell power at full load | 61.34 mW | go2 | 60.52 mW (0.82 mW, 1.3% less) | go3 |
| cell power idle | 1.640 mW | go2 | 1.529 mW (6.8% less) | go3 |
| cell power, two partitions bypassed | 34.90 mW | rel13 | 34.40 mW (1.4% less) | rel13 |
| setup, partition, top and flat | +31.1, +73.9, +28.68 ps | gs3, gs4, go2 | +20.5, +28.2, +20.43 ps | gs5, gs6, go3 |
| hold, partition, top and flat | +10.1, +7.9, +7.87 ps | gs3, gs4, go2 | +10.1, +9.2, +9.18 ps | gs5, gs6, go3 |
| `clk` insertion at the top, SS | 310.5 ps | gs4 | 310.5 ps | gs6 |

## Status

Closed: releases 1.0, 1.1 and 1.2 as their release notes give them; release
2.0 with its closure, release bars, hand-off views and reports; release 2.1,
the recovery of release 2.0 by ECO, with its whole runs, own checks,
hand-off views, reports and notes; the cause of the routed repair's excess
hold buffers (its option that keeps nothing in hand at ends that meet the
margin was not set) and of the 41 ps fall of the top's clock arrival between
gs2 and gs4 (a different tree on a different placement), both in the run
record "Release 2.1: power and area recovery of the 1.2 GHz grade"; a
detector pass queued over a register-port reset (design review, row S4),
tested outside the locked bench by `make check-register-reset`; the bypass
power on a pass with the detector running and only `u_diffusion1` and
`u_diffusion2` idle, 57.8% in every release (run record "Bypass power with
the detector running"); `make signoff` reading a flat timing step OPEN only
where each corner's failures equal its pending row's figures and paths; one
whole `make signoff` from a clean checkout at 433360a, the last code commit
(run rel13).

Open:
- Release 1.0's own `scan_en` items (`signoff/pending`), since its layouts
  stay as they are; releases 1.2, 2.0 and 2.1 have none.
- Releases 1.0 to 2.0 keep the routed repair's setting that pads ends over
  the margin, so that they rebuild; a new layout should use the corrected
  setting (integration notes, section "Release 2.1").
- The recovery stages' aims rest on margins that sign-off's slack runs
  found between their timing and sign-off's (up to 17 ps on the top's long
  wires, 9 ps between `clk` and `reg_clk`), not on a model of that gap.
- The bench runs `clk` at 834 ps, its nearest 1 ps step to 833.3 ps, so the
  grade's power runs see a 0.08% slower clock.
- No bench run puts a pass end or a reject inside a register-port reset, so
  the specification's limit for such events (section "Clocks, resets and
  modes", the third `reg_clk` edge after `reg_rst_n` is released) rests on
  the RTL alone.

## Use

The landing gate, which `.ci/run` calls (37 steps, 30 minutes on a clean
clone at commit 7aa1bb9 with an empty home folder and nothing else
running):

    make ci

It checks the model's cases, runs sign-off's function checks and coverage on
the RTL of both source releases, places both levels of release 1.0 and the
grade, proves the placed partitions equal to their RTL, runs the floorplan,
scan, threshold, four-state, clock-gating, latency and register-port reset
checks, makes the ECOs of releases 1.1 and 1.2 and the recovery stages of
release 2.1, and runs sign-off's early checks on each layout. It also reads
back the pending row that `make signoff` compares release 1.0's flat shift
timing with, and fails that comparison on bad logs.

The whole sign-off, outside the landing gate (155 minutes in run rel13):

    make signoff

It builds release 1.0 from the committed files to its streams and views,
makes the ECOs of releases 1.1 and 1.2, lays out the grade and recovers it
as release 2.1, runs the whole sign-off of every level (the grade's with the
release bars), runs the own checks on every final layout, and writes the
hand-off views and reports of releases 1.0, 1.2, 2.0 and 2.1. It passes
only if every whole run ends in SIGNOFF PASS and every own check passes. A
whole run that sign-off reads OPEN reads OPEN here too, and release 1.0's
flat shift timing runs at both corners and reads OPEN only where every
failing path and figure of each corner is its pending row's; any other
failure fails the step.

Release 2.1 alone, from release 2.0's final layouts, with its own checks:

    make GRADE=1200 recovered           # the recovery stages of both levels
    make GRADE=1200 check-recovered     # own checks; flat timing reads the whole runs
    make GRADE=1200 power-breakdown-recovered

Hand-off views and reports, from the final layouts and the own checks' outputs:

    make handoff                 # releases 1.0 and 1.2, in build/handoff
    make GRADE=1200 handoff      # releases 2.0 and 2.1, in build/g1200/handoff
    make reports                 # within handoff; GRADE=1200 for the grade

Each view is read back by the tool that uses it, and `manifest.txt` lists the
files with the commit, the checks and the checksums. The integration notes
describe them. The pictures of release 2.1's routed levels in `doc/images`
were drawn by `scripts/routed_image.tcl` from the recovered DEFs, as `make
images` draws release 2.0's.

Required tools: the sign-off command `signoff` (installed, with its
configurations in `signoff/`), OpenROAD, OpenSTA, KLayout with its Python
module, Verilator, Yosys and Python 3 with numpy. The synthesis, layout,
simulation and equivalence tools and their versions are in `tools/README.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and the macro models |
| `model/` | the reference model and the case generator |
| `tests/` | the model's cases and the own checks' benches |
| `constraints/` | SDC of each level and mode; `constraints/1200` those of release 2.0 |
| `flow/` | the layout flow: shared stages, the recovery stages and each level's setup and floorplan; `flow/1200` the grade's settings |
| `grades/` | the grade's make settings, its RTL patches (none) and release 2.1's recovery rules and aims |
| `eco/` | release 1.1's change: the patch and the registers that the ECO rebuilds |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | own checks, reports and pictures |
| `doc/` | specification, interface, integration and release notes, design review |
| `runs/` | run table, records and report excerpts |
