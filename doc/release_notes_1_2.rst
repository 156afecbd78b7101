Irtysh-NLSS release 1.2
=======================

Release 1.2 changes no function. It is release 1.1 with the partition's
``scan_en`` port buffer and its hold in the shift mode, made as an ECO on
release 1.0's routed partition, and with release 1.1's new clock gate placed
beside the tree leaf that clocks it (specification, sections "Layout flow"
and "ECO of release 1.2"). Its levels are ``nlss_diffusion_eco``, the
partition, and ``nlss_top_eco``, release 1.1's routed top with that gate
placed again, which takes the partition of release 1.2. The figures below
come from run rel5, ``make signoff`` from a clean checkout at commit
755f9a4, which builds release 1.0, release 1.1's ECO and the ECOs of release
1.2, and from runs rel12p and rel12t, sign-off's release bars on both
configurations of release 1.2 at the same commit.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - whole sign-off run
     - result
     - run
   * - ``nlss_diffusion_eco``, release 1.2
     - SIGNOFF PASS, 30 checks passed
     - rel5
   * - ``nlss_top_eco``, release 1.2
     - SIGNOFF PASS, 32 checks passed
     - rel5
   * - ``nlss_diffusion_eco`` with the release bars
     - SIGNOFF PASS, 30 checks passed
     - rel12p
   * - ``nlss_top_eco`` with the release bars
     - SIGNOFF PASS, 32 checks passed
     - rel12t
   * - ``nlss_diffusion``, release 1.0
     - SIGNOFF OPEN, 27 checks passed, open: shift hold and port buffer on ``scan_en``
     - rel5
   * - ``nlss_top``, release 1.0
     - SIGNOFF OPEN, 28 checks passed, open: shift hold and port buffer on ``scan_en``, and levels
     - rel5

Release 1.0's levels keep their ``scan_en`` items, which the pending list
marks as release 1.0's, since their layouts stay as they are.

Every own check of rel5 on release 1.2 passed: flat timing of both modes at SS
and FF and flat skew, scan shift through every chain of both levels, the
threshold mix, the floorplan targets on both final layouts, the full, bypass
and idle power, the combined drop, the hand-off views of both levels with
their read-back, and the report generators on bad inputs. Release 1.0's own
flat shift timing misses on its ``scan_en`` paths, as listed.

The ECOs
--------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - partition, rel5
     - top, rel5
   * - cells added
     - at most 5, at most 250
     - 2, a port buffer and a hold buffer on ``scan_en``
     - 185: release 1.1's 183, and two buffers of the gate's placement
   * - cells removed
     - 0, at most 140
     - 0
     - 84, the gates of release 1.1's old cones
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - nets routed again
     - at most 12, at most 600
     - 3
     - 478

Each configuration's frozen table starts from release 1.0's routed level.
The partition keeps its ports, pins, pin order, outline, logic, placement,
clock tree and the supply's M6 with the vias below it. The top keeps its
ports, pins, pin order, outline, the clock trees but for release 1.1's new
registers and gate, and the supply layers M8 and M9. Sign-off's frozen check
passed on all of them, and equivalence with each level's RTL and
synthesized netlist passed.

The partition's abstract changes at the ``scan_en`` pin alone, where the new
wire to the port buffer lies within the band whose wires the abstract keeps
exact. The top was not routed again, and its DRC and LVS on the merged stream
passed with the new partition (run record "Release 1.2: the ECO on the routed
partition").

Figures before and after
------------------------

Timing figures are setup at SS and hold at FF on extracted wires, with 5%
OCV, in the functional mode unless the row names the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 30 30 30 10

   * - figure
     - release 1.1
     - release 1.2
     - run
   * - partition, sign-off
     - setup +32.0 ps, hold +9.7 ps; shift hold -19.5 ps at SS from
       ``scan_en``
     - setup +32.0 ps, hold +9.7 ps; shift hold +23.9 ps at SS and +9.7 ps
       at FF
     - rel4, rel5
   * - top, sign-off
     - setup +39.6 ps, hold +8.4 ps; shift hold +10.5 ps at SS
     - setup +39.6 ps, hold +8.4 ps; shift hold +10.4 ps at SS
     - rel4, rel5
   * - top, skew by level and at port registers
     - 34.1 ps, 31.6 ps
     - 28.9 ps, 17.3 ps
     - rel4, rel5
   * - top, clock slew at TT
     - 56.9 ps
     - 57.0 ps
     - rel4, rel5
   * - flat, both levels
     - setup +31.82 ps, hold +5.52 ps
     - setup +31.82 ps, hold +5.45 ps
     - rel4, rel5
   * - flat, shift mode
     - hold +6.96 ps at SS, +2.90 ps at FF
     - hold +6.60 ps at SS, +2.55 ps at FF
     - rel4, rel5
   * - skew in the core domain, flat
     - 27.8 ps at SS between related registers
     - 27.8 ps at SS between related registers
     - rel4, rel5
   * - full-load power
     - 155.92 mW
     - 155.92 mW
     - rel4, rel5
   * - idle, share of full-load cell power
     - 3.01%
     - 3.01%
     - rel4, rel5
   * - two partitions and the detector idle, share of full load
     - 46.4% (72.30 mW)
     - 46.4% (72.30 mW)
     - rel4, rel5
   * - two partitions bypassed, detector running, share of full load
     - not measured
     - 57.8% (90.18 mW)
     - rel13
   * - combined static drop at 1.25 times the heaviest load
     - 2.42%
     - 2.42%, ``u_diffusion2`` on VDD
     - rel4, rel5
   * - cells, partition and top
     - 17,429 and 15,819
     - 17,431 and 15,821
     - rel4, rel5
   * - scan chains
     - top 8 of 2,567 to 2,572 flops, partition 4 of 1,004 to 1,005
     - the same
     - rel4, rel5

The bypass target covers a pass with two partitions bypassed and the
detector running, as on a level's final pass. Its run in rel13 (``make
signoff`` at commit 433360a) leaves ``u_diffusion1`` and ``u_diffusion2``
idle, with 17 of the 30 macros enabled, and gives 57.8% of the full load,
3.37 mW inside the limit. The rows of rel4 and rel5 had the detector idle as
well.

Flat shift hold at FF is +2.55 ps, the smallest margin of release 1.2, from
``scan_en`` into the scan select of ``u_regs.w_data[11]`` of the top, which
release 1.1's stage ``2_scan_enable`` repaired with the top's hold margin of
5 ps. Flat timing reads hold a few ps worse than each level alone.

Bench and verification
----------------------

The bench of release 1.1 gains the test of review case E1 in its
register-port reset run: 9 is written to ``PERCENTILE``, a frame-start
descriptor waits behind a held pass, a register-port reset alone comes during
that pass, and the queued pass gives the pending k of P = 7 (bin 41, against
54 at P = 9); P written again after the reset goes to the next frame start.
A bad input that keeps P over such a reset fails that run (sign-off's fault
check). Mutants: 29 of 30 and 15 of 20 in control logic at the top, 26 of 30 and 17 of 20 in the partition, the survivors of release 1.0; coverage 100% of lines and 99.76% of branches at the top (``runs/excerpts/mutants_1_2.txt``). The review of
release 1.2 is in the design review, section "Review of release 1.2".

Hand-off
--------

``make handoff`` writes release 1.2's partition into
``build/handoff/nlss_diffusion_eco`` and its top into
``build/handoff/nlss_top_eco``, with the same views as release 1.0's levels,
each read back, and the top's IR and power reports, made with the partition
of release 1.2, into ``build/handoff/reports_eco``. The top's timing views are
written with the partition's views of release 1.2.

Known limits
------------

- The clock net of ``u_config_gate`` carries release 1.1's four registers
  ``u_sequencer.load_percentile`` and has 57.0 ps of clock slew at TT
  against the limit of 60 ps (design review, row S3).
- A register-port reset alone sets P to 7 and clears ``DET_THRESHOLD`` and
  ``DET_SHIFT`` for queued passes too; software writes them again after one.
  No bench run queues a detector pass over such a reset (design review, row
  S4).
- The limits that the release notes of 1.0 and 1.1 list hold for 1.2 as well,
  but for the partition's ``scan_en`` items and the test controller's rule
  that stood in for them, which release 1.2 no longer needs.
