Top: a line buffer turned on its side in the strip
==================================================

The plan turned the strip's SRAMs R90 to keep the strip about 30 um tall,
which puts their M4 signal pins on a horizontal edge (review row R2). The
trial (``make trial-turned-sram``) took the top's floorplan, turned
``u_detector.u_q_buffer1.u_ram`` R90 under ``u_diffusion1`` with its pins on
the south edge and on the M4 and M5 tracks, gave it M6 straps over its
turned supply pins, and ran scan, placement and a global and detailed route
of the whole top. ``make route-check-nlss_top`` routes the top as it stands,
with every macro upright, the same way.

.. list-table::
   :header-rows: 1

   * - strip macros
     - router markers near the turned macro
     - markers in all
     - wire
   * - one line buffer R90, the rest upright
     - 292
     - 292
     - not closed after 5 rounds
   * - all upright (R0 and MY)
     - none
     - 0
     - 178,467 um

Every signal pin of the turned macro breaks a rule on M4 at its edge::

    135 violation type: Short                   on Layer M4
    119 violation type: Metal Spacing           on Layer M4
     18 violation type: Lef58SpacingEndOfLine   on Layer M4
     18 violation type: Corner Spacing          on Layer M4

The shorts are between the pin's access wire and the macro's own M4
obstruction, and the spacing markers are against the macro's M4 supply pins,
which turn vertical with the macro and reach its pin edge. An access from
M5 through the pin (via in pin on M4 and M5) left the same 292 markers. The
upright macros are reached along M4's preferred direction and route clean.

The strip therefore keeps its macros upright. The partition came out 81.32 um
wide against the 87 um of the plan, so two turned line buffers (84 um and
their halos) would not have fit under one partition in any case.

Not checked: the router's markers only; no DRC deck has run on either layout.
