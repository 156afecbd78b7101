Irtysh-NLSS release 1.0
=======================

Release 1.0 hands over ``nlss_top``, the nonlinear scale-space and detector
engine of the vision SoC, as a hard block in ASAP7 at 1.125 GHz, with its
hardened partition ``nlss_diffusion`` placed four times inside it. The RTL is
frozen at commit 46c8afd. The figures below come from run rel3, ``make
signoff`` with sign-off's release bars from a clean checkout at commit
10e234d, and each names its run.

Sign-off
--------

Run rel3 passed all eleven steps of ``make signoff``. It built both levels
from the committed files to GDS, ran the whole sign-off of each level and
the project's own checks on the final layouts, and wrote the hand-off views
and the reports.

.. list-table::
   :header-rows: 1

   * - step
     - result, run rel3
   * - both levels from the committed files to their streams and views
     - pass
   * - whole sign-off of ``nlss_diffusion``
     - SIGNOFF PASS, 29 checks passed
   * - whole sign-off of ``nlss_top``
     - SIGNOFF PASS, 31 checks passed
   * - flat timing and skew of both levels, both modes, SS and FF
     - pass
   * - scan shift through every chain of the routed netlists
     - pass
   * - threshold mix of both levels
     - pass
   * - hold buffers of both levels by path class
     - listed, 481 in the top and 522 in the partition
   * - idle and bypass power, and the macros of idle units
     - pass
   * - combined static drop of both levels, and its bad input
     - pass
   * - hand-off views, each read back, with the IR and power reports and
       their checksums
     - pass, 22 read-back checks
   * - report generators on bad inputs
     - pass, each report fails on its bad input

At both levels sign-off had no frozen view, antenna rule or rebuilt view to
judge, and in the partition no hardened level or listed fault either. The
die-area goals of both levels were judged and met, and each level's figures
lay within 2% of the run table (``runs/signoff.csv``, written by run rec1).
The top's fault check plants the bad inputs of the bench and of the
clock-gating check in copies of the project, and each must be caught.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - ``nlss_diffusion``
     - ``nlss_top``
   * - GDS
     - yes
     - yes, with the partitions' layouts merged
   * - LEF
     - the abstract that the top was laid out with
     - yes
   * - Liberty
     - slow, typical and fast
     - slow, typical and fast
   * - netlist and SPEF
     - yes
     - yes
   * - constraints
     - functional and shift
     - functional and shift
   * - scan chains
     - each chain's flops in order, with lengths and inversions
     - each chain's flops in order, with lengths and inversions
   * - IR and power reports
     - in the reports of ``nlss_top``
     - static drop at full load by level, rail and place, and power of the
       full, partial and idle workloads by unit and level

Figures
-------

Timing figures are setup at SS and hold at FF on extracted wires, with 5%
OCV. Power and drop figures rest on the macros' power as the specification
states it, and timing through the SRAMs on typical-only models, so both are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 22 32 18

   * - target
     - limit
     - measured
     - run
   * - clock, ``nlss_diffusion``
     - 888.9 ps
     - setup +32.0 ps, hold +9.7 ps
     - rel3
   * - clock, ``nlss_top``
     - 888.9 ps
     - setup +54.9 ps, hold +8.4 ps
     - rel3
   * - clock, both levels flat
     - 888.9 ps
     - setup +31.82 ps, hold +5.51 ps
     - rel3
   * - skew in the core domain
     - 100 ps
     - 27.7 ps between related registers at SS, 36.2 ps over all
     - rel3
   * - partition insertion delay
     - about 150 ps
     - 147.4 ps at SS
     - rel3
   * - port budgets
     - 400, 350 and 900 ps
     - met at both levels
     - rel3
   * - pass time, 512x384
     - 212,000 cycles
     - 204,897 cycles
     - rel3
   * - static drop, combined
     - 3% at 1.25 times the heaviest load
     - 2.42% (1.94% at the measured load), ``u_diffusion2`` on VDD
     - rel3
   * - static drop, by level
     - 1.8% top, 0.6% partition
     - 1.74% and 0.26% at the measured load
     - rel3
   * - idle power
     - 15% of the full load's cell power
     - 3.00% of 56.36 mW
     - rel3
   * - bypass power
     - 60% of the full load
     - 43.1% of 155.91 mW
     - rel3
   * - macros of idle units
     - none enabled
     - none of 30 in idle, none of 16 in bypass
     - rel3
   * - SLVT share
     - 35%
     - 12.0% partition, 5.3% top
     - rel3
   * - scan chains
     - every chain shifts
     - 8 of 2,567 to 2,568 flops, 4 of 1,004 to 1,005 in the partition
     - rel3
   * - coverage of lines and branches
     - sign-off's bar
     - top 100% and 99.8%, partition 100% and 100%
     - rel3
   * - cells, placed
     - about 25,000 and 17,000 planned
     - 17,429 partition, 15,720 top
     - rel3
   * - die area
     - 13,065 and 79,600 um2
     - 13,064.7 and 79,599.6 um2
     - rel3
   * - starting utilization and channels
     - 53%, 12 um
     - 53.0%, 10.26 um
     - landing gate at 10e234d
   * - gated flops
     - 95%
     - partition 100.0%, top 98.2%, 99.6% flat from the two
     - landing gate at 10e234d

The partition came out at about 17,400 cells against the planned 25,000,
with every unit at full size and one pixel per cycle. The layout flow
repairs hold on the extracted wires after the detailed route, and orders the
scan chains by clock leaf once the clock tree is built. The top's 15,720
cells include 481 hold buffers and the partition's 17,429 include 522 (run
rel3). The ECO stage on the routed top buffers every input port of ``clk``
with less than 20 ps of hold slack at FF, and in run rel3 no port needed it.

Known limits
------------

- The bench runs ``clk`` at 888.0 ps and ``reg_clk`` at 1,776 ps, against
  the specification's 888.9 ps and 1,777.8 ps, since the simulator's
  precision of 1 ps rounds the half period. Sign-off times the layouts at
  the specification's periods.
- The candidate FIFO's macro is never enabled in the workload run, so its
  share of the full load is only the specification's figure for a disabled
  macro.
- The power report assigns 10,467 cells of the top to their units by their
  connections, since synthesis and the layout tool leave them without a unit
  in their names (run rel3). 31 of them reach no unit.
- The layout tool's timing views carry the constraints' derates in their
  setup and hold arcs only, and leave them out of the delay arcs (clock to
  output and combinational). The level above must derate those arcs as its
  own cells.
- The constraints hold ``scan_en`` at 1 in shift and at 0 in the functional
  mode, so a change of ``scan_en`` is timed in neither mode.
- The clock-gating rules (no partition root gate open without a pass that
  enables it, every root gate open through the core reset and 8 cycles
  after, every fine gate of a partition open while its reset acts) are held
  by the own check ``make check-gating``, not by sign-off's bench. Sign-off's
  mutant check therefore counts the mutants that break only these rules as
  survivors (``partition_enable`` stuck at 1, the gate hold count stuck at 0
  and the reset terms of fine gate enables).
- DRC ran on a sample of windows, 164 of the top's 819 and 36 of the
  partition's 153, with the SRAMs as black boxes (run rel3). Markers in the
  rules that stock blocks also break were not judged.
- The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device.
- The drop analysis is static, at the typical corner against 0.7 V. Dynamic
  drop and electromigration were not analysed.
- Equivalence of the partition rests for 554 of its 12,557 compare points on
  20,000 random cycles rather than a proof (run rel3). Both levels were
  compared with ``scan_en`` at 0.
- ``make check-power`` on the final layouts (``POWER=build/power_final``)
  writes its step times to ``build/power``, which that run does not create,
  so the shell reports that it cannot create ``times.txt`` and the times are
  lost. The check's results are not affected.
- Scan was simulated in shift only. There are no test patterns and no fault
  coverage.

Watch points
------------

- The hold repair leaves 481 buffers in the top and 522 in the partition
  (run rel3). The largest classes are the top's input ports (164 buffers in
  123 trees) and, in the partition, the paths to and from the line buffers
  (254 buffers in 252 trees).
- Hold slack at FF is 8.4 ps at the top and 5.51 ps flat, at the input port
  ``s_axis_tdata[14]`` (run rel3).
- The top's drop of 1.74% leaves little room under its share of 1.8% (run
  rel3).
- The top's slow view gives ``cand_ready`` 17.1 ps less setup slack than
  sign-off (run rel3), so it errs on the safe side there. The cause has not
  been analysed.
- Idle cell power rose from 2.58% of the full load in rel2 to 3.00% (run
  rel3), all of it in the top's clock tree, which now has 362 clock gates
  against 301 (run record "Hold repair at its causes").
- The flat skew is judged between registers that a timed path joins, since
  the specification does not define it further.
- The points that concern the SoC are listed in the integration notes
  (section "Watch points").
