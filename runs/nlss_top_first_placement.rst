Top: first placement
====================

The top was placed with the partitions as macros, timed through their
slow-corner views written from the placed partition, and the strip macros
upright (run t1 showed that a turned one does not route).

The first placement missed by 287 ps on ``scan_en``: with 400 ps outside the
block and about 380 um of wire, it cannot reach the 3,900 scan-enable pins
and ``u_diffusion3`` in one cycle. ``scan_en`` is static in functional
operation, so the functional constraints now hold it at 0 by case analysis,
and the shift mode times it at its own period.

Without setup repair the placed slack moved between +5 and -108 ps from run
to run. The worst paths were:

- the detector's ``dxx`` and ``dxy`` stage, a border multiplexer and
  three-operand sums in one cycle
- ``scan_out[7]``, from ``u_diffusion3`` across the die to the west edge
- the sequencer's ``pass_load`` driving about 12 levels of detector control
  (-173 ps once)

With ``repair_timing`` after detailed placement the top reached +41.6 ps
(t2), limited by the histogram's 22-bit count, and the trial route of the
whole top closed with no router markers. At commit 71bed19 it reads +32.1 ps
(t3).

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - hold
   * - first placement, no repair
     - -287 ps
     - not recorded
     - not recorded
   * - t2, repair after placement
     - +41.6 ps
     - 0
     - +20.7 ps
   * - t3
     - +32.1 ps
     - 0
     - +20.5 ps

The detector's Hessian stage, the histogram count and the ``pass_load``
fan-out should be split in the RTL before the clock tree, so that the top
does not depend on placement repair. Not run: clock tree, detailed routing
with a DRC deck, and sign-off timing.
