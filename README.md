# Irtysh-NLSS

Irtysh-NLSS is the nonlinear scale-space and detector engine of a drone and
robot vision SoC. It builds the nonlinear scale space of each camera frame by
fast explicit diffusion, one pixel per cycle, and detects Hessian extrema in
it for the feature block. One engine serves six cameras. It is implemented in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level, `nlss_top`, and a
diffusion partition, `nlss_diffusion`, hardened once and placed four times.

![placed top](doc/images/nlss_top_placed.png)

The design is **not signed off**. Both levels are placed at 888.9 ps; the
clock trees, routing, GDS and the sign-off runs of both levels are still open.

## Targets and results

Figures are from commit 71bed19 unless a row names another. Layout timing is
at SS with 5% derates and 25 ps setup uncertainty, with ideal clocks after
detailed placement (runs p3 and t3 of the run table in `runs/runs.rst`).

| target | specification | measured | run |
|---|---|---|---|
| clock | 888.9 ps | partition WNS +9.5 ps, top WNS +32.1 ps, TNS 0 (placed) | p3, t3 |
| hold | 8 ps uncertainty | partition +7.2 ps, top +20.5 ps (placed) | p3, t3 |
| pass time, 512x384 | at most 212,000 cycles | 204,897 cycles | bench `workload` |
| partition latency | 4 rows + 32 cycles | 4 rows + 23 cycles | partition RTL |
| starting utilization | 53% per partition | 53.0% at the floorplan | p3 |
| channels | at most 12 um | 10.26 um | t3 |
| gated flops | at least 95% | partition 99.98%, top 98.0% | `make check-floorplan` |
| SLVT share | at most 35% | partition 12.9%, top 8.6% | `make check-vt` |
| cells | about 25,000 a partition, 17,000 top | 16,764 and 13,438 placed (see below) | p3, t3 |
| skew in the core domain | 100 ps | not measured (no clock tree yet) | |
| static IR drop | 3% at 1.25 x heaviest load | not measured | |
| idle power | at most 15% of full load | not measured | |
| bypass power | at most 60% of full load | not measured | |
| idle macros | none enabled in idle and bypass runs | RTL assertions hold in every bench run | bench |
| port budgets | 400 / 350 / 900 ps | in the constraints; early sign-off passes | `make early` |

The partition came out at about 16,800 placed cells against the planned
25,000, and the top at about 13,400 against 17,000, with every unit at full
size and one pixel per cycle (`CYCLES_PER_PIXEL` is 1). The specification
records the sizes; nothing was padded or cut.

## Status

Closed: specification, interface and integration notes, design review, the
reference model and its test cases, the full RTL, the testbench (twelve
runs, all passing), constraints for both modes, the flow through detailed
placement on both levels, the floorplan, scan, threshold and four-state
checks, and the early sign-off runs.

Open:

- clock trees, routing, GDS, hand-off views and the whole sign-off run of
  both levels
- the own scripts for flat timing, skew, IR and power ratios
- coverage and mutants in the landing gate
- the four-state reset check fails on the top: `s_axil_rresp[1]`,
  `m_axis_tlast` and `m_axis_tuser` are unknown after reset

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
