# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level, `nlss_top`, and a
diffusion partition, `nlss_diffusion`, hardened once and placed four times.

![placed top](doc/images/nlss_top_placed.png)

Both levels give SIGNOFF PASS in their whole sign-off runs (partition run
r4, top run tb7, in `runs/`). The design is **not signed off** as a whole
yet: the own scripts for flat timing and skew across both levels and for the
combined IR drop are still open (see Status).

## Targets and results

Each row names the run that gave its figure; runs are listed with their
commits in `runs/runs.rst`. Sign-off figures are setup at SS and hold at FF
on extracted wires; placement figures have ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r4 (482d1f3) |
| clock, partition | 888.9 ps | setup +24.4 ps, hold +9.2 ps, TNS 0 | r4 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | tb7 |
| clock, top | 888.9 ps | setup +107.2 ps, hold +6.0 ps, every mode and corner | tb7 |
| skew in the core domain | 100 ps | partition 21.7 ps, top 38 ps by level; flat across both levels not measured | r4; tb7 |
| partition insertion delay | about 150 ps | 146.9 ps at SS | r4 |
| pass time, 512x384 | at most 212,000 cycles | 204,897 cycles | bench `workload` |
| partition latency | 4 rows + 32 cycles | 4 rows + 23 cycles | partition RTL |
| starting utilization | 53% per partition | 53.0% at the floorplan | p3 |
| channels | at most 12 um | 10.26 um | t3 |
| static IR drop | 3% at 1.25 x heaviest load (0.6% partition, 1.8% top) | partition 0.26%, top 1.75% at measured power; combined not measured | r4; tb7 |
| idle power | at most 15% of full-load cell power | 0.88% (estimate, placed netlists) | `make check-power` at 46c8afd |
| bypass power | at most 60% of full load | 43.4% (estimate, placed netlists) | `make check-power` at 46c8afd |
| idle macros | none enabled in idle and bypass runs | bypass: none; idle: see Status | `make check-power` |
| gated flops | at least 95% | partition 99.98%, top 98.0% | `make check-floorplan` |
| SLVT share | at most 35% | partition 11.9%, top 8.6% | r4; `make check-vt` |
| cells | about 25,000 a partition, 17,000 top | 17,696 and about 14,650 placed (see below) | r4; top |
| port budgets | 400 / 350 / 900 ps | met in the partition's sign-off; top in its runs | r4 |

The partition came out at about 17,700 placed cells against the planned
25,000, and the top at about 14,650 against 17,000, with every unit at full
size and one pixel per cycle (`CYCLES_PER_PIXEL` is 1). The specification
records the sizes; nothing was padded or cut.

## Status

Closed: specification, interface and integration notes, design review, the
reference model and its cases, the full RTL, the testbench (twelve runs,
all passing, mutants passing both bars), constraints for both modes, both
levels placed at 888.9 ps, the partition routed to GDS with its views and a
passing sign-off run, the top clock tree, routing and GDS, and the own
floorplan, scan, threshold, four-state and power checks.

Open:

- the top's hold repair added 2,860 buffers in tb7 (1,258 in the run
  before), and its IR drop of 1.75% leaves little room under 1.8%
- flat timing and skew across both levels, and the combined IR drop of top
  and partition
- the idle-macro rule: the power check at 46c8afd saw the histogram's
  register file written in its post-reset clear at the start of the idle
  window; the window now opens after the clear, and the check has not been
  rerun
- coverage in the landing gate, and the RTL freeze
- mutant survivors that no input within the specification can reach: the
  partition's drop of beats without `in_user` (the router never sends one),
  the top-row zeroing in the update (the line buffers already copy row 0),
  the 8-cycle gate hold after reset, reset terms of datapath gate enables,
  and a gradient clamp bit that changes no value

## Use

The landing gate, which `.ci/run` calls:

    make ci

It checks the model's cases, runs sign-off's function checks on the RTL,
places both levels, proves the placed partition equal to its RTL, runs the
floorplan, scan, threshold and four-state checks and sign-off's early runs,
and ends with a count of passed and failed checks. `make all` builds every
level through placement.

Required tools: the sign-off command `signoff` (installed, with its
configurations in `signoff/`), OpenROAD, Verilator, Yosys and Python 3 with
numpy. The synthesis, layout, simulation and equivalence tools and their
versions are in `tools/README.rst`.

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
