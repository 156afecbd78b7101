# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level, `nlss_top`, and a
diffusion partition, `nlss_diffusion`, hardened once and placed four times.

![routed top](doc/images/nlss_top_routed.png)

Release 1.1 is release 1.0 with the register `PERCENTILE`, which sets the
percentile of the contrast factor, made as a functional ECO on the routed
top of release 1.0 (`nlss_top_eco`, 183 cells added, 84 removed, none moved).
The partition is release 1.0's. The release notes of 1.1
(`doc/release_notes_1_1.rst`) and 1.0 (`doc/release_notes.rst`) list what is
handed over and the known limits.

Release 1.1 is not signed off. Since this release the shift constraints time
`scan_en`, and the partition of release 1.0 has neither a port buffer on it
nor hold on one of its branches (run se1). Those two items stand in
`signoff/pending`, so the partition's whole run reads SIGNOFF OPEN, and so do
both tops, whose check of levels reads the partition's run. Release 1.1's top
has its own `scan_en` port buffer and hold buffers from the ECO and passes
every other check. `make signoff` from a clean checkout at commit 88c7950
(run rel4) built release 1.0 and then the ECO, gave SIGNOFF OPEN at all three
levels with every failure on the pending list, and passed every own check but
release 1.0's flat shift timing, which is pending on the same paths.
Release 1.0's databases and its timing, drop and area figures are unchanged.

The RTL of release 1.0 is frozen at commit 46c8afd; release 1.1's changes to
the RTL, the bench and the model are the patch `eco/percentile.patch`, which
the build applies to a copy. The outlines are frozen in the flow:

| level | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| `nlss_diffusion` | 81.324 x 160.650 | 13,064.7 | 79.164 x 158.490, 53.0% at the floorplan |
| `nlss_top` | 384.372 x 207.090 | 79,599.6 | 382.212 x 204.930 |

## Targets and results

Each row names the run that gave its figure; runs are listed with their
commits in `runs/runs.rst`. Sign-off figures are setup at SS and hold at FF
on extracted wires. Where two figures stand, the first is release 1.0's top
and the second release 1.1's.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, open: `scan_en` port buffer and shift hold | rel4 |
| top sign-off | SIGNOFF PASS | 1.0: SIGNOFF OPEN, 28 passed; 1.1: SIGNOFF OPEN, 31 passed, open: the partition's level | rel4 |
| release bars, 1.1 | SIGNOFF PASS | SIGNOFF FAIL, 31 checks passed, levels failed | rel11 |
| clock, partition | 888.9 ps | setup +32.0 ps, hold +9.7 ps | rel4 |
| clock, top | 888.9 ps | setup +54.9 / +39.6 ps, hold +8.4 / +8.4 ps | rel4 |
| clock, flat | 888.9 ps | setup +31.82 ps at SS, hold +5.51 / +5.52 ps at FF | rel4 (`check-flat`) |
| `scan_en` in shift | setup and hold at every corner | hold -19.5 ps partition (pending), top -73.7 / +10.5 ps, flat -78.12 / +6.96 ps at SS | rel4 |
| ECO goals | 250 added, 140 removed, 0 moved or resized, 600 nets | 183, 84, 0, 0, 472 | rel4 |
| skew in the core domain | 100 ps | flat 27.7 / 27.8 ps at SS between related registers; partition 21.6 ps, top 28.9 / 34.1 ps by level | rel4 |
| partition insertion delay | about 150 ps | 147.4 ps at SS | rel4 |
| pass time, 512x384 | at most 212,000 cycles | 204,897 cycles | rel4 (bench `workload`) |
| partition latency | 4 rows + 32 cycles | 4 rows + 23 cycles | partition RTL |
| starting utilization | 53% per partition | 53.0% at the floorplan, frozen core | `make ci` (`check-floorplan`) |
| channels | at most 12 um | 10.26 um | rel4 (`check-floorplan`) |
| static IR drop | 3% at 1.25 x heaviest load (0.6% partition, 1.8% top) | combined 2.42% / 2.42% at 1.25 x (u_diffusion2 on VDD); partition 0.26%, top 1.74% / 1.75% in sign-off | rel4 (`check-ir`, sign-off) |
| idle power | at most 15% of full-load cell power | 3.00% / 3.01% | rel4 (`check-power`) |
| bypass power | at most 60% of full load | 46.4% / 46.4% (72.28 / 72.30 mW), steady window of 375 full-width rows of a 512x384 frame | rel4 (`check-power`) |
| gated flops | at least 95% | partition 100.0%, top 98.2% | `make ci`, rel4 (`check-floorplan`) |
| SLVT share | at most 35% | partition 12.0%, top 5.3% / 5.3% | rel4 (`check-vt`) |
| scan shift | every chain flushed on the routed netlists | 8 chains of 2,567 to 2,568 / 2,572 flops, 4 of 1,004 to 1,005 in the partition | rel4 (`check-scan-*`) |
| coverage | 90% of lines and branches | 1.1: 100% and 99.76%; partition 100% and 100% | rel4 |
| mutants | 26 of 30, and 14 of 20 in control logic | tops 29 and 15, partition 26 and 17 | rel4 |
| cells | about 25,000 a partition, 17,000 top | 17,429 and 15,720 / 15,819 in the routed netlists | rel4 (`check-vt`) |
| port budgets | 400 / 350 / 900 ps | met in every level's sign-off | rel4 |

The partition came out at about 17,400 cells against the planned 25,000,
and the top at about 15,700 against 17,000, with every unit at full size and
one pixel per cycle; nothing was padded or cut. The power figures are
estimates at the typical corner from the bench's own activity on the final
netlists, with the macros' power as the specification states it. Step
results of rel4 are in `runs/excerpts/make_signoff_rel4.txt`.

## Mutant survivors

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level (runs/excerpts/mutants_1b3bd5a.txt). These survive, and no input within
the specification shows them at a port. Release 1.1's top draws the same
mutants, none of them in its changed lines, and the same ones survive
(runs/excerpts/mutants_1_1.txt):

| level | survivor | reason |
|---|---|---|
| top | 1 | bit 4 of the scaled gradient never decides its compare with 4095; the mutant is equivalent |
| top | 103 | the register port's write wait without its reset clears within two `reg_clk` cycles of the core's answer, well inside the 8-cycle reset |
| top | 105, 106, 107 | a root gate left open, the reset hold removed, a fine gate's reset term removed: only clock pins change, which the bench may not reach; `make check-gating` catches each |
| top | 108 | a partition's drop of pixels without `tuser` while idle; the router never sends one |
| partition | 8 | the configuration gate left open; the `cfg_*` inputs are stable through a pass, and its first slot does not use what the gate loads |
| partition | 13, 17 | as top 108 |
| partition | 16 | the read pipeline's reset value; the line buffer holds its last read, so the extra capture takes the same data |
| partition | 92 | the top-row zeroing; the replicated row already gives row 0 a zero difference upwards |
| partition | 99, 105 | reset terms of two fine gates' enables; `make check-gating` catches a fine gate closed during reset |

## Status

Closed: the specification, interface and integration notes, design review,
model, RTL, testbench and layouts of release 1.0; release 1.1's register, its
specification and interface rows, model, bench cases, review, ECO stages and
sign-off configuration, its own checks and hand-off views; the bypass power
on a steady window; `scan_en` timed in the shift mode; `make signoff` with
both tops, steps side by side. Open: the partition's `scan_en` port buffer
and shift hold, and through them the check of levels of both tops and
release 1.0's own `scan_en` items (`signoff/pending`), which need an ECO on
the partition that release 1.1 does not make; the review's case E1 has no
bench test.

## Use

The landing gate, which `.ci/run` calls:

    make ci

It checks the model's cases of both releases, runs sign-off's function
checks and coverage on the RTL and on release 1.1's copy, places both levels,
proves the placed partition equal to its RTL, runs the floorplan, scan,
threshold, four-state and clock-gating checks, makes release 1.1's ECO and
runs sign-off's early checks on each layout, and ends with a count of passed
and failed checks. `make all`
builds every level through placement.

The whole sign-off, outside the landing gate (96 minutes in run rel4, up to
15 threads at once):

    make signoff

It takes both levels of release 1.0 from the committed files through routing
and the streams, makes release 1.1's ECO on the routed top, runs the whole
sign-off of the partition and then of both tops side by side, runs the own
checks on both tops' final layouts (`check-flat`, `check-scan-*`,
`check-vt`, `check-power`, `check-ir` and their `-eco` twins) and writes the
hand-off views to `build/handoff`. It passes only if every whole run ends in
SIGNOFF PASS and every own check passes; a run whose failures all stand on
the pending list is reported as OPEN.

The hand-off views of the partition and both tops, from the final layouts
(about six minutes):

    make handoff

It writes the stream, abstract, timing views at three corners, netlist,
parasitics, constraints of both modes and scan chains of each level, reads
each back with the tool that uses it, and fails on any error. It compares the
top's slow view with the top's sign-off reports in `build/signoff`, so it
follows the whole sign-off. The integration notes (section "Hand-off views")
describe the views, and `build/handoff/manifest.txt` lists them with the
commit, the checks and the checksums.

The reports for the hand-off, from the outputs that `check-ir` and
`check-power` left on the final layouts (about seven minutes):

    make reports

It writes to `build/handoff/reports` the static drop at full load by level,
rail and place, with a drop map of each level, and the power of the workload,
bypass and idle runs by unit and level, with their activity windows.
`make reports-bad` shows each report failing on a line that it cannot read
and on a missing input.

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
| `constraints/` | SDC of each level and mode |
| `flow/` | the layout flow: shared stages and each level's setup and floorplan |
| `eco/` | release 1.1's change: the patch and the registers that the ECO rebuilds |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | own checks and pictures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
