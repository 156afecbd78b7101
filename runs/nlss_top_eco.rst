Release 1.1: the ECO on the routed top
======================================

Release 1.1 adds the register ``PERCENTILE`` (specification, section
"Histogram and contrast factor"). The change is a patch in ``eco/`` to the
RTL, the model and the bench of release 1.0, which the build applies to a copy
of the sources. The copy's top is synthesized alone, and two stages edit the
routed top of 1.0: ``1_eco`` builds the new next-state cones of the registers
that ``eco/percentile.registers`` names, and ``2_scan_enable`` gives
``scan_en`` a port buffer and its hold in the shift mode. The partition is
not changed.

First cut
---------

The first run of ``1_eco`` (eco0, at 1bfca07) copied every gate of the new
cones that matched no routed gate by cell and inputs: 216 cone cells added
and 127 gates removed, with the whole read-data bus of the register port
rebuilt. The cones' new cells came in at one size and threshold, and setup
missed by 262.6 ps at SS on the balance, from ``load_percentile`` through a
carry chain of 13 cells::

    Startpoint: u_sequencer.load_percentile[0]$_DFF_P_
    Endpoint: u_histogram.balance_low[10]$_DFF_P_
                            1423.9   data arrival time
                            1161.3   data required time
                            -262.6   slack (VIOLATED)

Setup, slew and hold are now repaired on the extracted wires by the new
cells alone, with the cells and nets of the start held by ``set_dont_touch``
and 25 ps of setup slack in hand: 15 cells were sized or given a faster
threshold, and 9 buffers added.

Sign-off's parasitics check then failed on 23 nets, all on the new registers'
pins. The registers had been created with plain brackets in their names
(``u_regs.percentile[0]$_SDFF_PP1_``), which read back from the DEF as bus
bits, so their pins lost their wires' parasitics. They are now created with
the brackets escaped, as the start's registers are.

Smaller change
--------------

Read data bits 31 to 4 read 0 at the new address in both releases, so only
bits 3 to 0 are rebuilt. A cone net whose function over 16,384 random
patterns equals a routed net's, or its complement, is now taken from the
routed top, and nets that are almost constant over the patterns are never
matched that way. The new clock gate is placed among the four registers that
it clocks, after its slew of 73.2 ps at TT (limit 60) at the first run.

.. list-table::
   :header-rows: 1

   * - ``1_eco``
     - cone cells added
     - gates removed
     - cells added (sign-off)
     - nets routed again (sign-off)
     - setup at SS
   * - gates matched by cell and inputs
     - 216
     - 127
     - 235
     - 637
     - +31.0 ps
   * - nets matched by function
     - 141
     - 84
     - 159
     - 442
     - +39.6 ps

The goals were set from the change's estimate before the first run (250
cells added, 140 removed, none moved or resized, 600 nets routed again). The
first cut missed the goal on nets by 37, since the estimate had left out the
nets of the removed gates; the smaller change meets every goal. Equivalence
with the resynthesized copy and with its RTL passed from the first run on.

scan_en
-------

From release 1.1 on the shift constraints time ``scan_en`` (run record
"scan_en in the shift mode"). Release 1.0's top has no port buffer on it and
misses its hold into the register port's flops by 73.7 ps at SS. The stage
``2_scan_enable`` reads the shift constraints, puts a ``BUFx4`` at the port
and repairs hold on the nets of the enable's tree alone: 24 cells, hold +10.5
ps at SS and +8.4 ps at FF in the shift mode of sign-off (run eco2).

Whole runs
----------

The first whole run of the ECO's configuration (eco1, ``make
signoff-nlss_top_eco`` at 1bfca07 with the make target that a4ca35b commits,
before the second stage and the bench of 1.1) passed 30 checks and failed
only the record, which had no row for ``nlss_top_eco`` yet. It peaked at 5.8
GB and took 27 minutes, of which DRC ran 26. Run rel4 (``make signoff`` from a clean checkout at 88c7950) gave both tops
side by side, with the same partition:

.. list-table::
   :header-rows: 1

   * - figure, rel4
     - release 1.0's top
     - release 1.1's top
   * - setup at SS, hold at FF
     - +54.9 ps, +8.4 ps
     - +39.6 ps, +8.4 ps
   * - shift hold at SS
     - -73.7 ps from ``scan_en`` (pending)
     - +10.5 ps
   * - flat setup at SS, hold at FF
     - +31.82 ps, +5.51 ps
     - +31.82 ps, +5.52 ps
   * - flat shift hold at SS, FF
     - -78.12 ps (pending)
     - +6.96 ps, +2.90 ps
   * - full-load power, idle share, bypass share
     - 155.91 mW, 3.00%, 46.4%
     - 155.92 mW, 3.01%, 46.4%
   * - combined drop at 1.25 times the heaviest load
     - 2.42%
     - 2.42%
   * - cells added, removed, moved, nets routed again
     -
     - 183, 84, 0, 472

The top's setup falls by 15.3 ps, on a path from
``u_sequencer.load_percentile[0]`` into the balance. Run rel11, the ECO's
configuration with the release bars at the same commit, passed 31 checks and
failed the check of levels, since the partition's run reads OPEN on its
``scan_en`` items. Left unchecked: the review's case E1 (a register-port reset
while descriptors are queued) has no bench test.
