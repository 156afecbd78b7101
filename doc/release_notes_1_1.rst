Irtysh-NLSS release 1.1
=======================

Release 1.1 is release 1.0 with the register ``PERCENTILE``, which sets the
percentile of the contrast factor k in tenths (specification, section
"Histogram and contrast factor"; interface specification, sections
"Registers" and "Outcomes where requests meet"). With its reset value, 7, every
result of release 1.0 is unchanged. The change is made as a functional ECO on
the routed top of release 1.0 (specification, section "ECO of release 1.1").
The partition ``nlss_diffusion`` is release 1.0's, unchanged. The figures
below come from run rel4, ``make signoff`` from a clean checkout at commit
88c7950, which builds release 1.0 and then the ECO, and from run rel11,
sign-off's release bars on the ECO's configuration at the same commit.

Sign-off
--------

Release 1.1 is not signed off. Since this release the shift constraints time
``scan_en`` from its port into every scan select and clock-gate test input
(run record "scan_en in the shift mode"), and the partition of release 1.0
has no port buffer on ``scan_en`` and misses hold on one of its branches.
Both stand on the pending list, and the partition's whole run reads OPEN.
The top of release 1.1 has its own ``scan_en`` port buffer and hold buffers
from the ECO, and passes every check but the one that reads the partition's
run. Under the release bars, which take no pending item, that check fails.

.. list-table::
   :header-rows: 1

   * - whole sign-off run
     - result
     - run
   * - ``nlss_diffusion``
     - SIGNOFF OPEN, 27 checks passed, open: slack (shift hold from
       ``scan_en``, -19.5 ps at SS) and electrical (port buffer on
       ``scan_en``)
     - rel4
   * - ``nlss_top``, release 1.0
     - SIGNOFF OPEN, 28 checks passed, open: slack (shift hold from
       ``scan_en``, -73.7 ps at SS), electrical (port buffer on
       ``scan_en``) and levels
     - rel4
   * - ``nlss_top_eco``, release 1.1
     - SIGNOFF OPEN, 31 checks passed, open: levels
     - rel4
   * - ``nlss_top_eco`` with the release bars
     - SIGNOFF FAIL, 31 checks passed, failed: levels
     - rel11

The fix is a small ECO on the partition, a port buffer and one hold buffer
on ``scan_en``, made as the top's second stage is. It was not made, since
release 1.1 keeps the partition as it is. Until then the SoC's test
controller changes ``scan_en`` only while both clock pins are low and at
least 2 ns before the next rising edge (integration notes, section "Scan").

Every own check of rel4 passed on both tops but the flat shift timing of
release 1.0, which misses on the same ``scan_en`` paths and stands on the
pending list: flat timing and skew, scan shift through every chain, the
threshold mix, the floorplan targets on the ECO's layout, the power rules,
the combined drop, the hand-off views of the partition and both tops with
their read-back, and the report generators on bad inputs.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured, rel4
   * - cells added
     - at most 250
     - 183 (150 of the new cones and registers, 9 of their repair, 24 of
       the ``scan_en`` stage)
   * - cells removed
     - at most 140
     - 84, the gates of the old cones
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets routed again
     - at most 600
     - 472

Ports, pins, pin order, outline, the clock trees (but for the new register
group and its gate) and the supply layers M8 and M9 are frozen, and sign-off's
frozen check passed on all of them. Equivalence of the ECO's netlist with the
resynthesized copy and with its RTL passed.

Figures before and after
------------------------

Timing figures are setup at SS and hold at FF on extracted wires, with 5%
OCV, in the functional mode unless the row names the shift mode. Power and
drop figures rest on the macros' power as the specification states it, and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30 10

   * - figure
     - release 1.0
     - release 1.1
     - run
   * - top, sign-off
     - setup +54.9 ps, hold +8.4 ps
     - setup +39.6 ps, hold +8.4 ps
     - rel4
   * - top, shift mode
     - setup +4,911.6 ps, hold -73.7 ps at SS and -27.9 ps at FF from
       ``scan_en``
     - setup +4,829.5 ps, hold +10.5 ps at SS and +8.4 ps at FF
     - rel4
   * - flat, both levels
     - setup +31.82 ps, hold +5.51 ps
     - setup +31.82 ps, hold +5.52 ps
     - rel4
   * - flat, shift mode
     - hold -78.12 ps at SS
     - hold +6.96 ps at SS, +2.90 ps at FF
     - rel4
   * - skew in the core domain, flat
     - 27.7 ps at SS between related registers
     - 27.8 ps at SS between related registers
     - rel4
   * - full-load power
     - 155.91 mW
     - 155.92 mW
     - rel4
   * - idle, share of full-load cell power
     - 3.00%
     - 3.01%
     - rel4
   * - two partitions bypassed, share of full load
     - 46.4% (72.28 mW)
     - 46.4% (72.30 mW)
     - rel4
   * - combined static drop at 1.25 times the heaviest load
     - 2.42%
     - 2.42%
     - rel4
   * - top cells, SLVT share
     - 15,720, 5.3%
     - 15,819, 5.3%
     - rel4
   * - scan chains of the top
     - 8 of 2,567 to 2,568 flops
     - 8 of 2,567 to 2,572 flops
     - rel4

The top's own setup slack falls by 15.3 ps, to the balance's new logic,
whose worst path starts at ``u_sequencer.load_percentile[0]``; the ECO's
repair brought it to 25 ps of margin in the layout tool's timing.
Flat setup is set by a path inside the partition in both releases. The top's
skew by level rises from 28.9 ps to 34.1 ps and the skew of its port
registers from 17.2 ps to 31.6 ps; sign-off's clock check passes on both,
and the cause of the rise was not analysed.

Changes beside the register
---------------------------

- The shift constraints of both levels time ``scan_en`` (run record
  "scan_en in the shift mode").
- The bypass power is measured on a steady window of 375 full-width input
  rows of a 512x384 frame with two partitions bypassed, where release 1.0
  took the first pass of a 40x16 frame (43.1%). The power report names the
  frame and the window (run record "Bypass power at steady state").
- ``make signoff`` runs independent steps side by side, both tops' sign-off
  runs and their six netlist simulations among them. It took 96 minutes
  for two tops in run rel4, where release 1.0's took 131 for one (run rel3).
  Step times go beside each run's results.

Bench and verification
----------------------

The bench of release 1.1 adds its checks of ``PERCENTILE`` to three of its
twelve runs: the register port (reset 7, 1 to 9, SLVERR for 0 and 10 to 15,
``wstrb[0]``, a read beside a write, both resets), P of each pass against the
model with writes during frame-start passes and between two cameras, a write
swept over the load of a frame-start pass, and a 512x384 frame at P = 9 with
the samples in the top bins. Three bad inputs of these checks are caught
(sign-off's fault check). Mutants: 29 of 30 and 15 of 20 in control logic,
the survivors of release 1.0; coverage 100% of lines and 99.76% of branches
(``runs/excerpts/mutants_1_1.txt``). The review of release 1.1 found one fault,
in the documents (design review, section "Review of release 1.1").

Hand-off
--------

``make handoff`` writes release 1.1's top into ``build/handoff/nlss_top_eco``
with the same views as release 1.0's top, each read back, and its IR and power
reports into ``build/handoff/reports_eco``. The partition's folder serves
both releases.

Known limits
------------

- The partition's ``scan_en`` items above, and the test controller's rule
  that stands in for them.
- The limits that the release notes of 1.0 list hold for 1.1 as well.
- A write to ``PERCENTILE`` whose response falls within a cycle of the load of
  a frame-start pass applies to that pass or to the next; the port cannot
  tell which (interface specification).
- A register-port reset sets P to 7 for queued passes too; software writes P
  again after one.
