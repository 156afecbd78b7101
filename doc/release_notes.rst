Irtysh-NLSS release 1.0
=======================

Release 1.0 hands over ``nlss_top``, the nonlinear scale-space and detector
engine of the vision SoC, as a hard block in ASAP7 at 1.125 GHz, with its
hardened partition ``nlss_diffusion`` placed four times inside it. The RTL is
frozen at commit 46c8afd. The figures below come from run rel2, ``make
signoff`` from a clean checkout at commit 72c37c7, and each names its run.
The release run will replace them.

Sign-off
--------

Run rel2 passed all nine steps of ``make signoff``. It built both levels
from the committed files to GDS, ran the whole sign-off of each level and
the project's own checks on the final layouts, and wrote the hand-off views.

.. list-table::
   :header-rows: 1

   * - step
     - result, run rel2
   * - whole sign-off of ``nlss_diffusion``
     - SIGNOFF PASS, 28 checks passed
   * - whole sign-off of ``nlss_top``
     - SIGNOFF PASS, 30 checks passed
   * - flat timing and skew of both levels, both modes, SS and FF
     - pass
   * - scan shift through every chain of the routed netlists
     - pass
   * - threshold mix of both levels
     - pass
   * - idle and bypass power, and the macros of idle units
     - pass
   * - combined static drop of both levels
     - pass
   * - hand-off views and their checksums
     - written

At both levels sign-off had no frozen view, antenna rule, rebuilt view or
listed fault to judge, and in the partition no hardened level or bounded
goal either. The die-area goals of both levels joined the limits after run
rel2, so no sign-off run has judged them yet. The die areas of run rel2 lie
within them.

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
     - none
   * - netlist and SPEF
     - yes
     - yes
   * - constraints
     - functional and shift
     - functional and shift
   * - scan chains
     -
     - lengths and inversions, traced in the netlists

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
     - setup +24.4 ps, hold +9.2 ps
     - rel2
   * - clock, ``nlss_top``
     - 888.9 ps
     - setup +107.2 ps, hold +7.7 ps
     - rel2
   * - clock, both levels flat
     - 888.9 ps
     - setup +24.06 ps, hold +7.08 ps
     - rel2
   * - skew in the core domain
     - 100 ps
     - 37.9 ps between related registers at SS, 49.0 ps over all
     - rel2
   * - partition insertion delay
     - about 150 ps
     - 146.9 ps at SS
     - rel2
   * - port budgets
     - 400, 350 and 900 ps
     - met at both levels
     - rel2
   * - pass time, 512x384
     - 212,000 cycles
     - 204,897 cycles
     - rel2
   * - static drop, combined
     - 3% at 1.25 times the heaviest load
     - 2.42% (1.93% at the measured load), ``u_diffusion2`` on VDD
     - rel2
   * - static drop, by level
     - 1.8% top, 0.6% partition
     - 1.75% and 0.26% at the measured load
     - rel2
   * - idle power
     - 15% of the full load's cell power
     - 2.58% of 56.20 mW
     - rel2
   * - bypass power
     - 60% of the full load
     - 43.0% of 155.75 mW
     - rel2
   * - macros of idle units
     - none enabled
     - none of 30 in idle, none of 16 in bypass
     - rel2
   * - SLVT share
     - 35%
     - 11.9% partition, 6.1% top
     - rel2
   * - scan chains
     - every chain shifts
     - 8 of 2,567 to 2,568 flops, 4 of 1,004 to 1,005 in the partition
     - rel2
   * - coverage of lines and branches
     - sign-off's bar
     - top 99.6% and 98.5%, partition 100% and 100%
     - rel2
   * - cells, placed
     - about 25,000 and 17,000 planned
     - 17,696 partition, 18,111 top
     - rel2
   * - die area
     - 13,065 and 79,600 um2
     - 13,064.7 and 79,599.6 um2
     - rel2
   * - starting utilization and channels
     - 53%, 12 um
     - 53.0%, 10.26 um
     - landing gate at 6e41704
   * - gated flops
     - 95%
     - partition 100.0%, top 98.2%, 99.6% flat from the two
     - landing gate at 6e41704

The partition came out at about 17,700 cells against the planned 25,000,
with every unit at full size and one pixel per cycle. The top's 18,111 cells
include 2,860 hold buffers (run rel2).

Known limits
------------

- Run rel2 judged the design by sign-off's working bars. No run with its
  release bars has been made.
- The hand-off has no Liberty view of ``nlss_top``.
- DRC ran on a sample of windows, 164 of the top's 819 and 36 of the
  partition's 153, with the SRAMs as black boxes (run rel2). Markers in the
  rules that stock blocks also break were not judged.
- The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device.
- The drop analysis is static, at the typical corner against 0.7 V. Dynamic
  drop and electromigration were not analysed.
- Equivalence of the partition rests for 555 of its 12,557 compare points on
  20,000 random cycles rather than a proof (run rel2). Both levels were
  compared with ``scan_en`` at 0.
- Scan was simulated in shift only. There are no test patterns and no fault
  coverage.

Watch points
------------

- The top's hold repair adds 2,860 buffers (run rel2), and their cause has
  not been analysed.
- Hold slack at FF is 7.7 ps at the top and 7.08 ps flat (run rel2).
- The top's drop of 1.75% leaves little room under its share of 1.8% (run
  rel2).
- The flat skew is judged between registers that a timed path joins, since
  the specification does not define it further.
- The points that concern the SoC are listed in the integration notes
  (section "Watch points").
