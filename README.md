# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 as a top level, `nlss_top`, and a diffusion partition,
`nlss_diffusion`, hardened once and placed four times.

![routed top of release 2.0](doc/images/nlss_top_1200_routed.png)

Two releases are current, with the same function, pins, pin order and
outlines:

- Release 1.2 at 1.125 GHz (888.9 ps at SS, 0.63 V, 100 C), whose levels are
  `nlss_diffusion_eco` and `nlss_top_eco`, described in the release notes
  "Irtysh-NLSS release 1.2".
- Release 2.0 at 1.2 GHz (833.3 ps at SS), the 1.2 GHz grade, laid out anew
  by `make GRADE=1200` in `build/g1200` and judged as `nlss_diffusion_1200`
  and `nlss_top_1200`, described in the release notes "Irtysh-NLSS release
  2.0".

Release 1.2's figures come from run rel5, `make signoff` from a clean
checkout at commit 755f9a4. Release 2.0's come from runs at commits 61a8915
to b293342, and run rel9, `make signoff` from a clean checkout at commit
3335b2a, the last that changes code, rebuilt every release's layouts with
equal DEF checksums, gave the same figures and passed the release bars on
both of release 2.0's levels.

## Targets and results

Timing is setup at SS and hold at FF on extracted wires, in the functional
mode unless the row names the shift mode. The run table ("Runs") lists every
run with its commit and its record.

| target | specification | release 1.2 | run | release 2.0 | run |
|---|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 30 checks | rel5 | PASS with the release bars, 29 checks | rel9 |
| top sign-off | SIGNOFF PASS | PASS, 32 checks | rel5 | PASS with the release bars, 30 checks | rel9 |
| release bars | SIGNOFF PASS | PASS on both levels | rel12p, rel12t | PASS on both levels, die-area goals and record included | rel9 |
| die area, partition and top | 13,065 and 79,600 um2 | 13,064.7 and 79,599.6 um2 | rel5 | 13,064.7 and 79,599.6 um2 | gs3, gs4 |
| partition timing | setup and hold | +32.0 ps, +9.7 ps | rel5 | +31.1 ps, +10.1 ps | gs3 |
| top timing | setup and hold | +39.6 ps, +8.4 ps | rel5 | +73.9 ps, +7.9 ps | gs4 |
| flat timing, both levels | setup and hold | +31.82 ps, +5.45 ps | rel5 | +28.68 ps, +7.87 ps | go2 |
| flat shift hold | at SS and FF | +6.60 ps, +2.55 ps | rel5 | +18.18 ps, +7.87 ps | go2 |
| skew in the core domain | 100 ps | flat 27.8 ps | rel5 | flat 27.3 ps | go2 |
| port registers about the mean | 5% of the period | 17.3 ps | rel5 | 12.8 ps | gs4 |
| clock slew at TT | 60 ps | 57.0 ps | rel5 | 42.7 ps | gs4 |
| pass of 512x384 | 212,000 cycles | 204,897 cycles | rel5 | 204,897 cycles | gs3, gs4 |
| partition latency | 4 rows + 32 cycles | 4 rows + 24 cycles | `make ci` | 4 rows + 24 cycles | go2 |
| static drop, combined at 1.25 x | 3% | 2.42% | rel5 | 2.58% | go2 |
| static drop, partition and top | 0.6% and 1.8%; 0.4% and 2.0% for 2.0 | 0.26%, 1.75% | rel5 | 0.237%, 1.867% | gs3, gs4 |
| full-load power | estimate | 155.92 mW | rel5 | 167.70 mW | go2 |
| idle power | 15% of full-load cell power | 3.01% | rel5 | 2.67% | go2 |
| bypass power | 60% of full load | 46.4% | rel5 | 46.3% | go2 |
| gated flops | 95% | 100.0%, 98.2% | rel5 | 100.0%, 98.2% | go2 |
| SLVT share | 35% | 12.0%, 5.3% | rel5 | 11.0%, 10.6% | go2 |
| scan shift | every chain | 4 and 8 chains | rel5 | 4 and 8 chains | go2 |
| coverage, lines and branches | 90% | 100%, 99.76% at the top | rel5 | 100%, 99.76% at the top | gs4 |
| mutants, partition and top | 85% of 30, 70% of 20 in control | 26 and 29 of 30; 17 and 15 of 20 | rel5 | the same | gs3, gs4 |
| routed cells, partition and top | about 25,000 and 17,000 | 17,431 and 15,821 | rel5 | 18,587 and 15,661 | gs3, gs4 |
| hold buffers, partition and top | no target | 522 and 481 (release 1.0) | rec1 | 612 and 458 | gv2 |

## Status

Closed: releases 1.0, 1.1 and 1.2 as their release notes give them; release
2.0 with its closure, release bars, hand-off views, reports and notes; a
detector pass queued over a register-port reset (design review, row S4),
tested outside the locked bench by `make check-register-reset`.

Open:
- Release 1.0's own `scan_en` items (`signoff/pending`), since its layouts
  stay as they are; releases 1.2 and 2.0 have none.
- The repair of hold after routing, release 1.0's, puts buffers on paths
  that meet its margin without them (design review, row V1 of the grade).
- The top's mean clock arrival fell by 41 ps at SS when the grade's hold
  repair after the tree was left out, and the cause has not been analysed
  (run record "1.2 GHz grade: closure for release 2.0").
- The bench runs `clk` at 834 ps, its nearest 1 ps step to 833.3 ps, so the
  grade's power runs see a 0.08% slower clock.

## Use

The landing gate, which `.ci/run` calls (31 steps, 17 minutes on a clean
clone at commit 9371a0a; the 32nd step since then, the register-port reset
test with its bad input, took 3 seconds on a clean clone at commit 9d908c8):

    make ci

It checks the model's cases, runs sign-off's function checks and coverage on
the RTL of both source releases, places both levels of release 1.0 and the
grade, proves the placed partitions equal to their RTL, runs the floorplan,
scan, threshold, four-state, clock-gating, latency and register-port reset
checks, makes the ECOs of releases 1.1 and 1.2, and runs sign-off's early
checks on each layout.

The whole sign-off, outside the landing gate (128 minutes in run rel9):

    make signoff

It builds release 1.0 from the committed files to its streams and views,
makes the ECOs of releases 1.1 and 1.2, lays out the grade, runs the whole
sign-off of every level (the grade's with the release bars), runs the own
checks on every final layout, and writes the hand-off views and reports of
releases 1.0, 1.2 and 2.0. It passes only if every whole run ends in SIGNOFF
PASS and every own check passes; a step whose failures all stand on the
pending list reads OPEN, as release 1.0's `scan_en` steps do. Run rel9 passed 28 steps, with release 1.0's three `scan_en` steps OPEN and
none failed (`runs/excerpts/make_signoff_rel9.txt`).

Hand-off views and reports, from the final layouts and the own checks' outputs:

    make handoff                 # releases 1.0 and 1.2, in build/handoff
    make GRADE=1200 handoff      # release 2.0, in build/g1200/handoff
    make reports                 # within handoff; GRADE=1200 for release 2.0

Each view is read back by the tool that uses it, and `manifest.txt` lists the
files with the commit, the checks and the checksums. The integration notes
describe them.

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
| `flow/` | the layout flow: shared stages and each level's setup and floorplan; `flow/1200` release 2.0's settings |
| `grades/` | release 2.0's make settings and its RTL patches (none) |
| `eco/` | release 1.1's change: the patch and the registers that the ECO rebuilds |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | own checks, reports and pictures |
| `doc/` | specification, interface, integration and release notes, design review |
| `runs/` | run table, records and report excerpts |
