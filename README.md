# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level, `nlss_top`, and a
diffusion partition, `nlss_diffusion`, hardened once and placed four times.

![routed top](doc/images/nlss_top_routed.png)

Release 1.2 is signed off. It changes no function: it is release 1.1, which
added the register `PERCENTILE` as a functional ECO on the routed top of
release 1.0, with the partition's `scan_en` port buffer and shift hold made
as an ECO on release 1.0's routed partition (`nlss_diffusion_eco`, 2 cells
added), and with release 1.1's new clock gate placed again beside its tree
leaf (`nlss_top_eco`, 185 cells added, 84 removed, none moved or resized).
`make signoff` from a clean checkout at commit 755f9a4 (run rel5) built
release 1.0, release 1.1's ECO and the ECOs of release 1.2, and gave SIGNOFF
PASS for both levels of release 1.2 with every own check on them passing;
sign-off's release bars gave SIGNOFF PASS on both configurations (runs
rel12p and rel12t). Release 1.0's levels keep their `scan_en` misses, which
`signoff/pending` lists as release 1.0's, and read SIGNOFF OPEN on those
alone. The release notes of 1.2 (`doc/release_notes_1_2.rst`), 1.1 and 1.0
list what is handed over and the known limits.

The RTL of release 1.0 is frozen at commit 46c8afd; release 1.1's changes to
the RTL, the bench and the model are the patch `eco/percentile.patch`, which
the build applies to a copy. Release 1.2 changes no source. The outlines are
frozen in the flow:

| level | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| `nlss_diffusion` | 81.324 x 160.650 | 13,064.7 | 79.164 x 158.490, 53.0% at the floorplan |
| `nlss_top` | 384.372 x 207.090 | 79,599.6 | 382.212 x 204.930 |

## 1.2 GHz grade

The 1.2 GHz grade is a second implementation of release 1.2's function at
833.3 ps at SS, laid out anew in `build/g1200` by `make GRADE=1200` from
release 1.1's sources as the build copies them, with the grade's
constraints (`constraints/1200`) and layout settings (`flow/1200`), and
judged as `nlss_diffusion_1200` and `nlss_top_1200`. It has taken its trial
netlist and its first full pass; closure and release 2.0 are to follow.

![routed top of the grade](doc/images/nlss_top_1200_routed.png)

| item | target | result | run |
|---|---|---|---|
| placed WNS before the tree | within 41.7 ps of 833.3 ps | partition +12.4 ps, top +1.1 ps | gp1, gt1 |
| partition sign-off | whole run, both modes | SIGNOFF PASS, 27 checks; setup +31.2 ps, hold +10.1 ps, shift hold +10.1 ps at FF | gs1 |
| top sign-off | whole run, both modes | SIGNOFF PASS, 29 checks; setup +40.2 ps, hold +7.3 ps, shift hold +7.3 ps at FF, port registers 21.3 ps about the mean (41.7) | gs2 |
| flat timing | 833.3 ps, both modes | setup +25.88 ps at SS, hold +7.29 ps at FF, shift hold +20.41 / +7.29 ps | go1 |
| flat skew | 100 ps | 27.5 ps at SS | go1 |
| static drop | 0.4% partition, 2.0% top, 3% combined at 1.25 x | 0.237%, 1.868%, 2.56% | gs1, gs2, go1 |
| power | idle 15%, bypass 60% | full 168.06 mW, idle 2.93%, bypass 46.3% | go1 |
| scan, SLVT, gated flops | every chain; 35%; 95% | all chains; 11.0% and 7.8%; 100.0% and 98.2% | go1 |
| partition latency | 4 rows + 32 cycles | 4 rows + 24 cycles | go1 (`check-latency`) |
| pass of 512x384 | 212,000 cycles | 204,897 cycles | gs1, gs2 |

The grade's RTL is frozen at commit 2b1097a: release 1.1's sources (the RTL
of release 1.0 with `eco/percentile.patch`), with no patch of the grade's
own, since no placed path class called for a split. Its synthesized netlists
have 16,745 cells in the partition and 12,714 in the top (18,588 and 15,914
routed, gs1 and gs2). The outlines are release 1.0's, kept since the first
partition netlist gave 53.487% starting utilization there, at most 53.5%
(gp1); with no RTL change the netlist at the freeze is the same one. Release
1.0's layouts and release 1.2's ECO layouts rebuild from the changed scripts
with equal DEF checksums. The run records "1.2 GHz grade: first placement"
and "1.2 GHz grade: first sign-off" give the details, and the design review
its section "Review of the 1.2 GHz grade".

## Targets and results

Each row names the run that gave its figure; runs are listed with their
commits in `runs/runs.rst`. Sign-off figures are setup at SS and hold at FF
on extracted wires. The figures are release 1.2's; where two stand, the
first is release 1.0's.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (1.0: OPEN on `scan_en`) | rel5 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks passed (1.0: OPEN on `scan_en` and levels) | rel5 |
| release bars | SIGNOFF PASS | SIGNOFF PASS on both levels | rel12p, rel12t |
| clock, partition | 888.9 ps | setup +32.0 ps, hold +9.7 ps | rel5 |
| clock, top | 888.9 ps | setup +54.9 / +39.6 ps, hold +8.4 ps | rel5 |
| clock, flat | 888.9 ps | setup +31.82 ps at SS, hold +5.45 ps at FF | rel5 (`check-flat`) |
| `scan_en` in shift | setup and hold at every corner | hold: partition +9.7 ps, top +8.4 ps, flat +6.60 ps at SS and +2.55 ps at FF (1.0: -19.5, -73.7, -78.12 ps at SS) | rel5 |
| ECO goals, partition | 5 added, 0 removed, moved or resized, 12 nets | 2, 0, 0, 0, 3 | rel5 |
| ECO goals, top | 250 added, 140 removed, 0 moved or resized, 600 nets | 185, 84, 0, 0, 478 | rel5 |
| skew in the core domain | 100 ps | flat 27.8 ps at SS between related registers; partition 21.6 ps, top 28.9 ps by level (1.1: 34.1 ps) | rel5 |
| partition insertion delay | about 150 ps | 147.4 ps at SS | rel5 |
| pass time, 512x384 | at most 212,000 cycles | 204,897 cycles | rel5 (bench `workload`) |
| partition latency | 4 rows + 32 cycles | 4 rows + 24 cycles, at an odd width (23 at an even one) | `make ci` (`check-latency`) |
| starting utilization | 53% per partition | 53.0% at the floorplan, frozen core | `make ci` (`check-floorplan`) |
| channels | at most 12 um | 10.26 um | rel5 (`check-floorplan`) |
| static IR drop | 3% at 1.25 x heaviest load (0.6% partition, 1.8% top) | combined 2.42% at 1.25 x (u_diffusion2 on VDD); partition 0.26%, top 1.75% in sign-off | rel5 (`check-ir`, sign-off) |
| idle power | at most 15% of full-load cell power | 3.01% | rel5 (`check-power`) |
| bypass power | at most 60% of full load | 46.4% (72.30 of 155.92 mW), steady window of 375 full-width rows of a 512x384 frame | rel5 (`check-power`) |
| gated flops | at least 95% | partition 100.0%, top 98.2% | `make ci`, rel5 (`check-floorplan`) |
| SLVT share | at most 35% | partition 12.0%, top 5.3% | rel5 (`check-vt`) |
| scan shift | every chain flushed on the routed netlists | 8 chains of 2,567 to 2,572 flops, 4 of 1,004 to 1,005 in the partition | rel5 (`check-scan-*`) |
| coverage | 90% of lines and branches | top 100% and 99.76%; partition 100% and 100% | rel5 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 and 15, partition 26 and 17 | rel5 |
| cells | about 25,000 a partition, 17,000 top | 17,431 and 15,821 in the routed netlists | rel5 (`check-vt`) |
| port budgets | 400 / 350 / 900 ps | met in every level's sign-off | rel5 |

The partition came out at about 17,400 cells against the planned 25,000,
and the top at about 15,800 against 17,000, with every unit at full size and
one pixel per cycle; nothing was padded or cut. The power figures are
estimates at the typical corner from the bench's own activity on the final
netlists, with the macros' power as the specification states it. Step
results of rel5 are in `runs/excerpts/make_signoff_rel5.txt`.

## Mutant survivors

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level (runs/excerpts/mutants_1b3bd5a.txt). These survive, and no input within
the specification shows them at a port. The top of releases 1.1 and 1.2
draws the same mutants, none of them in 1.1's changed lines, and the same
ones survive, as do the partition's in release 1.2
(runs/excerpts/mutants_1_1.txt, runs/excerpts/mutants_1_2.txt):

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
model, RTL, testbench and layouts of release 1.0; release 1.1's register,
model, bench cases and ECO; release 1.2's ECO on the partition, the placement
of release 1.1's clock gate beside its leaf, both levels signed off with the
release bars, their own checks and hand-off views; the bench test of review
case E1. The 1.2 GHz grade's trial netlist, first full pass
and RTL freeze: both levels SIGNOFF PASS in their first whole runs (gs1,
gs2), every own check passed (go1). Open: release 1.0's own `scan_en` items
(`signoff/pending`), since its layouts stay as they are; the clock slew of
57.0 ps at TT on the net of `u_config_gate`, against 60 ps, from release
1.1's four registers on it (design review, row S3); no bench run queues a
detector pass over a register-port reset (row S4), which stays open while
the bench is locked for the grade; the grade's closure and release bars, its
hand-off views and its die areas in the grade's limits.

## Use

The landing gate, which `.ci/run` calls:

    make ci

It checks the model's cases of both source releases, runs sign-off's
function checks and coverage on the RTL and on release 1.1's copy, places
both levels, proves the placed partition equal to its RTL, runs the
floorplan, scan, threshold, four-state and clock-gating checks, makes the
ECOs of releases 1.1 and 1.2 and runs sign-off's early checks on each layout.
For the 1.2 GHz grade it measures the partition's latency, places the
partition, proves it equal to its RTL, runs its floorplan, scan and threshold
checks and sign-off's early checks on both grade levels. It ends with a count
of passed and failed checks (31 steps, 17 minutes at commit c4f2322 beside
the grade's sign-off runs). `make all`
builds every level through placement.

The whole sign-off, outside the landing gate (103 minutes in run
rel7 beside the landing gate, up to 15 threads at once):

    make signoff

It takes both levels of release 1.0 from the committed files through routing
and the streams, makes the ECOs of releases 1.1 and 1.2 on the routed levels,
runs the whole sign-off of both partitions and then of both tops side by
side, runs the own checks on the final layouts of both releases
(`check-flat`, `check-scan-*`, `check-vt`, `check-power`, `check-ir` and
their `-eco` twins) and writes the hand-off views to `build/handoff`. It passes only if every whole run ends in
SIGNOFF PASS and every own check passes; a run whose failures all stand on
the pending list is reported as OPEN, as release 1.0's two levels and its
flat shift timing are on their `scan_en` items. It also lays out the 1.2 GHz
grade's levels and runs their whole sign-off and own checks.

Run rel7, `make signoff` from a clean checkout at 5c7c83b, rebuilt releases
1.0 to 1.2 with their figures of rel5 and equal DEF checksums (22 steps
passed, release 1.0's three `scan_en` steps OPEN), and the grade's layouts,
power, checks and combined drop passed; its three grade sign-off steps failed
since the grade's design descriptions were not made
(`runs/excerpts/make_signoff_rel7.txt`). Commit c4f2322 adds that
dependency in `grades/1200.mk`, which only `GRADE=1200` reads. The grade's
steps then ran with the same commands from a clean checkout at c4f2322 (run
rel8, 69 minutes): both levels SIGNOFF PASS (28 and 30 checks), flat timing,
skew, power and combined drop as in go1
(`runs/excerpts/make_signoff_grade_rel8.txt`). A whole `make signoff` at
c4f2322 in one run has not been made.

The hand-off views of the levels of releases 1.0 and 1.2, from the final layouts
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
| `constraints/` | SDC of each level and mode; `constraints/1200` those of the 1.2 GHz grade |
| `flow/` | the layout flow: shared stages and each level's setup and floorplan; `flow/1200` the grade's settings |
| `grades/` | the 1.2 GHz grade's make settings and its RTL patches (none) |
| `eco/` | release 1.1's change: the patch and the registers that the ECO rebuilds |
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | own checks and pictures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
