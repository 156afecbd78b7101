# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level, `nlss_top`, and a
diffusion partition, `nlss_diffusion`, hardened once and placed four times.

![routed top](doc/images/nlss_top_routed.png)

Release 1.0 is signed off at the requirements' targets. `make signoff` from
a clean checkout at commit 10e234d (run rel3, 131 minutes) took both levels
from the committed files to GDS, gave SIGNOFF PASS in the whole sign-off run
of the partition and of the top with the release bars (`--release`), and
passed every own check that the sign-off command does not make: flat timing
and skew across both levels, scan shift through the routed netlists, the
threshold mix, the power rules, the combined IR drop, the hand-off views and
the report generators. The release notes (`doc/release_notes.rst`) list
what is handed over, the known limits and the watch points.

Later commits change documents, the shift constraints and the power check's
bypass run. Since commit e185b1f the shift constraints time `scan_en`, which
the layout flow never saw. Its hold misses in shift at both levels and in the
flat timing, and its port without a buffer at both levels (run se1), stand in
`signoff/pending` until the layouts are repaired, so neither level signs off
on the current constraints.

The RTL is frozen at commit 46c8afd. The outlines are frozen in the flow and
stand as goals in the specification's limits:

| level | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| `nlss_diffusion` | 81.324 x 160.650 | 13,064.7 | 79.164 x 158.490, 53.0% at the floorplan |
| `nlss_top` | 384.372 x 207.090 | 79,599.6 | 382.212 x 204.930 |

## Targets and results

Each row names the run that gave its figure; runs are listed with their
commits in `runs/runs.rst`. Sign-off figures are setup at SS and hold at FF
on extracted wires.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | rel3 |
| clock, partition | 888.9 ps | setup +32.0 ps, hold +9.7 ps, TNS 0 | rel3 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed | rel3 |
| clock, top | 888.9 ps | setup +54.9 ps, hold +8.4 ps, every mode and corner | rel3 |
| clock, flat | 888.9 ps | setup +31.82 ps at SS, hold +5.51 ps at FF, both modes | rel3 (`check-flat`) |
| `scan_en` in shift | setup and hold at every corner | setup +4,245.5 ps flat at SS, hold -19.5 ps partition, -73.7 ps top and -78.1 ps flat at SS (pending) | se1 |
| skew in the core domain | 100 ps | flat 27.7 ps at SS between related registers (36.2 ps over all); partition 21.6 ps, top 28.9 ps by level | rel3 |
| partition insertion delay | about 150 ps | 147.4 ps at SS | rel3 |
| pass time, 512x384 | at most 212,000 cycles | 204,897 cycles | rel3 (bench `workload`) |
| partition latency | 4 rows + 32 cycles | 4 rows + 23 cycles | partition RTL |
| starting utilization | 53% per partition | 53.0% at the floorplan, frozen core | `make ci` at 10e234d (`check-floorplan`) |
| channels | at most 12 um | 10.26 um | `make ci` at 10e234d (`check-floorplan`) |
| static IR drop | 3% at 1.25 x heaviest load (0.6% partition, 1.8% top) | combined 2.42% at 1.25 x (1.94% at the measured load, u_diffusion2 on VDD), 2.69% of the slow corner's 0.63 V; partition 0.26% and top 1.74% in each level's sign-off | rel3 (`check-ir`, sign-off) |
| idle power | at most 15% of full-load cell power | 3.00% (1.69 of 56.36 mW) | rel3 (`check-power`) |
| bypass power | at most 60% of full load | 46.4% (72.28 of 155.91 mW), steady window of 375 full-width rows of a 512x384 frame | pw1 (`check-power`) |
| idle macros | none enabled in idle and bypass runs | none of 30 (idle), none of the 16 of the idle units (bypass) | rel3 |
| gated flops | at least 95% | partition 100.0% (4,017 of 4,018), top 98.2%, flat 99.6% from the two counts | `make ci` at 10e234d (`check-floorplan`) |
| SLVT share | at most 35% | partition 12.0%, top 5.3% | rel3 (`check-vt`) |
| scan shift | every chain flushed on the routed netlists | 8 chains of 2,567 to 2,568 flops, 4 of 1,004 to 1,005 in the partition | rel3 (`check-scan-*`) |
| coverage | 90% of lines and branches | top 100% and 99.75% (the reset synchronizer's test bypass is the one branch left), partition 100% and 100% | rel3 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 and 15, partition 26 and 17 | rel3, as at 1b3bd5a |
| cells | about 25,000 a partition, 17,000 top | 17,429 and 15,720 in the routed netlists | rel3 (`check-vt`) |
| port budgets | 400 / 350 / 900 ps | met in both levels' sign-off | rel3 |

The partition came out at about 17,400 cells against the planned 25,000,
and the top at about 15,700 against 17,000, with every unit at full size and
one pixel per cycle. The specification records the sizes; nothing was padded
or cut. Hold buffers are 481 of the top's cells and 522 of the partition's,
after the hold repair was moved to the extracted wires (run record "Hold
repair at its causes").

The power figures are estimates at the typical corner from the bench's own
activity on the final netlists, with the macros' power as the specification
states it. The combined IR check draws each macro at the specification's
figure in place of its model's power, and each partition instance in the top
at the load of the heaviest one. Step results and figures of rel3 are in
`runs/excerpts/make_signoff_rel3.txt`.

## Mutant survivors

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level (runs/excerpts/mutants_1b3bd5a.txt). These survive, and no input within
the specification shows them at a port:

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

Closed: specification, interface and integration notes, design review, the
reference model and its cases, the RTL (frozen), the testbench (twelve runs,
all passing, mutants and coverage above their bars), constraints for both
modes, both levels routed to GDS with a whole sign-off run each, the ECO
stage on the routed top, flat timing and skew, the power, IR, scan,
threshold, clock-gating, four-state and floorplan checks, the hold repair by
class, the hand-off views and reports, and release 1.0. Open: the hold
misses of `scan_en` in the shift mode and its unbuffered port (run se1,
`signoff/pending`).
The release notes list the known limits and the watch points (sections
"Known limits" and "Watch points").

## Use

The landing gate, which `.ci/run` calls:

    make ci

It checks the model's cases, runs sign-off's function checks and coverage on
the RTL, places both levels, proves the placed partition equal to its RTL,
runs the floorplan, scan, threshold, four-state and clock-gating checks and
sign-off's early runs, and ends with a count of passed and failed checks. `make all`
builds every level through placement.

The whole sign-off, outside the landing gate (about two hours and most of
the machine's memory):

    make signoff

It takes both levels from the committed files through routing, the ECO and
the streams, runs the whole sign-off of the partition and then of the top,
runs the own checks on the final layouts (`check-flat`, `check-scan-*`,
`check-vt`, `check-power`, `check-ir`) and writes the hand-off views to
`build/handoff`. It passes only if both whole runs end in SIGNOFF PASS and
every own check passes.

The hand-off views of both levels, from the final layouts (about four
minutes):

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
| `tools/` | tool commands, synthesis script, versions |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | own checks and pictures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
