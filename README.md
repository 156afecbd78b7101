# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level, `nlss_top`, and a
diffusion partition, `nlss_diffusion`, hardened once and placed four times.

![routed top](doc/images/nlss_top_routed.png)

The design is signed off at the requirements' targets. `make signoff` from a
clean checkout at 72c37c7 (run rel2, 112 minutes) took both levels from the
committed files to GDS, gave SIGNOFF PASS in the whole sign-off run of the
partition and of the top, and passed every own check that the sign-off
command does not make: flat timing and skew across both levels, the combined
IR drop, the idle and bypass power rules, scan shift through the routed
netlists and the threshold mix. Nothing is pending (`signoff/pending` does
not exist). The layouts of rel2 are equal to those of te1, apart from the
time stamps in the streams.

RTL freeze is declared at commit 46c8afd: `rtl/` and the file lists in
`designs/` have not changed since. A later RTL change needs a reason from a
report, a review row or a failing test. The outlines are frozen in the flow:

| level | die (um) | die area (um2) | core (um) |
|---|---|---|---|
| `nlss_diffusion` | 81.324 x 160.650 | 13,064.7 | 79.164 x 158.490, 53.0% at the floorplan |
| `nlss_top` | 384.372 x 207.090 | 79,599.6 | 382.212 x 204.930 |

## Targets and results

Each row names the run that gave its figure; runs are listed with their
commits in `runs/runs.rst`. Sign-off figures are setup at SS and hold at FF
on extracted wires; placement figures have ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | rel2, te1 |
| clock, partition | 888.9 ps | setup +24.4 ps, hold +9.2 ps, TNS 0 | rel2 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | rel2 |
| clock, top | 888.9 ps | setup +107.2 ps, hold +7.7 ps, every mode and corner | rel2 |
| clock, flat | 888.9 ps | setup +24.06 ps at SS, hold +7.08 ps at FF, both modes | rel2 (`check-flat`) |
| skew in the core domain | 100 ps | flat 37.9 ps at SS between related registers (49.0 ps over all); partition 21.7 ps, top 38 ps by level | rel2 (`check-flat`) |
| partition insertion delay | about 150 ps | 146.9 ps at SS | rel2 |
| pass time, 512x384 | at most 212,000 cycles | 204,897 cycles | bench `workload` |
| partition latency | 4 rows + 32 cycles | 4 rows + 23 cycles | partition RTL |
| starting utilization | 53% per partition | 53.0% at the floorplan, frozen core | `make ci` (`check-floorplan`) |
| channels | at most 12 um | 10.26 um | `make ci` (`check-floorplan`) |
| static IR drop | 3% at 1.25 x heaviest load (0.6% partition, 1.8% top) | combined 2.42% at 1.25 x (1.93% at the measured load, u_diffusion2 on VDD); partition 0.26% and top 1.75% by level at the measured load | rel2 (`check-ir`) |
| idle power | at most 15% of full-load cell power | 2.58% | rel2 (`check-power`) |
| bypass power | at most 60% of full load | 43.0% | rel2 |
| idle macros | none enabled in idle and bypass runs | none of 30 (idle), none of 16 idle units' (bypass) | rel2 |
| gated flops | at least 95% | partition 100.0% (4,017 of 4,018), top 98.2%, flat 99.6% from the two counts | `make ci` (`check-floorplan`) |
| SLVT share | at most 35% | partition 11.9%, top 6.1% | rel2 (`check-vt`) |
| scan shift | every chain flushed on the routed netlists | 8 chains of 2,567 to 2,568 flops, 4 of 1,004 to 1,005 in the partition | rel2 (`check-scan-*`) |
| coverage | 90% of lines and branches | top 99.6% and 98.5%, partition 100% and 100% | `make ci` |
| cells | about 25,000 a partition, 17,000 top | 17,696 and 18,111 in the routed netlists | rel2 (`check-vt`) |
| port budgets | 400 / 350 / 900 ps | met in both levels' sign-off | rel2 |

The partition came out at about 17,700 cells against the planned 25,000, and
the top at about 18,100 against 17,000, with every unit at full size and one
pixel per cycle (`CYCLES_PER_PIXEL` is 1). The specification records the
sizes; nothing was padded or cut.

The power figures are estimates at the typical corner from the bench's own
activity on the final netlists, with the macros' power as the specification
states it. The combined IR check adds that power to the macros' Liberty
power, as sign-off's drop analysis does, so its load is the higher of the
two. Step results and figures of rel2 are in
`runs/excerpts/make_signoff_rel2.txt`.

## Status

Closed: specification, interface and integration notes, design review, the
reference model and its cases, the full RTL (frozen), the testbench (twelve
runs, all passing, mutants passing both bars, coverage above 90%),
constraints for both modes, both levels routed to GDS with a whole sign-off
run each (SIGNOFF PASS), the ECO stage on the routed top, flat timing and
skew, the power, scan, threshold, four-state and floorplan checks, and the
hand-off views (`make handoff`).

Nothing is open. Watch points:

- the top's hold repair adds about 2,860 buffers in the tree and route
  stages (tb7, te1, rel2); by a count in the netlist most lie on short paths
  between the top's own registers (773 of the 1,513 buffer chains start at a
  scan flop's output), and the cause has not been analysed further
- the top's IR drop of 1.75% leaves little room under its 1.8% share
- the flat skew is judged between registers that a timed path joins, since
  the specification does not define it further; over all registers it is
  49.0 ps at SS, also within 100 ps
- lines and branches that no run reaches: the histogram's reciprocal for bins
  2 and 3 with no higher bit (`rtl/nlss_histogram.v` lines 407 to 410), its
  frame-start load of camera 4, two registers written without strobe bit 0
  (`rtl/nlss_regs.v` lines 300 and 314), and the reset synchronizer's test
  bypass, which only the scan runs use
- mutant survivors that no input within the specification can reach: the
  partition's drop of beats without `in_user` (the router never sends one),
  the top-row zeroing in the update (the line buffers already copy row 0),
  the 8-cycle gate hold after reset, reset terms of datapath gate enables,
  and a gradient clamp bit that changes no value

## Use

The landing gate, which `.ci/run` calls:

    make ci

It checks the model's cases, runs sign-off's function checks and coverage on
the RTL, places both levels, proves the placed partition equal to its RTL,
runs the floorplan, scan, threshold, four-state and clock-gating checks and sign-off's
early runs, and ends with a count of passed and failed checks. `make all`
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
