Release 1.2: the ECO on the routed partition
============================================

Release 1.2 gives the partition a port buffer on ``scan_en`` and its hold in
the shift mode, which release 1.0's layout lacks since the layout flow never
timed ``scan_en`` (specification, sections "Layout flow" and "ECO of release
1.2"). The stage ``1_scan_enable`` of ``build/nlss_diffusion_eco`` runs the
script of release 1.1's top stage ``2_scan_enable`` on release 1.0's routed
partition, with the partition's settings and shift constraints. Its tree of
``scan_en`` starts in inverters, so the script now follows inverters as well
as buffers. The top's tree has none, and its stage gave the same database
again (DEF checksum 3f73ce30 before and after).

The stage
---------

On the extracted wires of release 1.0's final layout, the stage read a worst
hold slack of -20.15 ps in the shift mode, over 287 nets of the enable's
tree. It put ``BUFx4_ASAP7_75t_R`` at the port, and hold repair with the
partition's margin of 8 ps added one ``HB1xp67_ASAP7_75t_R`` between the
port and that buffer. Both stand in free sites at the south edge beside the
``scan_en`` pin, (51.08, 1.08) and (51.30, 1.08). Three nets were routed
again with no router marker, and the stage then read +10.14 ps. The stage
takes 5 s and the partition's finishing, stream and three timing views
another 20 s.

The abstract that the top reads changes at the ``scan_en`` pin alone: the
pin's own wire ends 0.131 um into the die in place of 1 um, and an M3 and an
M4 shape of the new wire to the buffers stand in the band whose wires the
abstract keeps exact. Every other line of the abstract is unchanged. The top
is not routed again. Its whole run reads the merged stream with this
partition, and passed DRC and LVS (rec3).

Sign-off, before and after
--------------------------

Release 1.0's partition is the whole run of rel4 (unchanged since rel3), and
release 1.2's the whole run with ``--record`` of rec3 on the sources of
commit ad7b39f. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, rel4
     - release 1.2, rec3
   * - verdict
     - SIGNOFF OPEN, 27 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - setup, functional, SS
     - +32.0
     - +32.0
   * - hold, functional, FF
     - +9.7
     - +9.7
   * - hold, shift, SS / TT / FF
     - -19.5 / -16.2 / -14.4, at ``u_control.step[0]`` SE from ``scan_en``
     - +23.9 / +16.1 / +9.7, on scan chain paths, none from ``scan_en``
   * - setup, shift, SS
     - +5,061.8
     - +4,998.3
   * - port buffers
     - ``scan_en`` meets its logic with no buffer
     - every port buffered
   * - skew, insertion delay at SS
     - 21.6, 147.4
     - 21.6, 147.4
   * - cells placed, cell area
     - 17,429, 2,904.89 um2
     - 17,431, 2,905.05 um2
   * - static drop in sign-off
     - 0.26%
     - 0.26%
   * - power of its own run
     - 51.35 mW
     - 51.35 mW

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - rec3
   * - cells added
     - at most 5
     - 2
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - nets routed again
     - at most 12
     - 3

Run rel5, ``make signoff`` from a clean checkout at 755f9a4, built the same
layouts (equal DEF checksums) and gave the same figures at both levels, and
sign-off's release bars gave SIGNOFF PASS on both (runs rel12p and rel12t).

The frozen table keeps ports, pins, pin order, outline, logic, placement,
the clock tree and the supply's M6 with the vias below it, and all passed.
Equivalence with the partition's RTL and with its synthesized netlist passed.

Release 1.2's top
-----------------

Release 1.1's top had 34.1 ps of skew by level and 31.6 ps at its port
registers, against 28.9 ps and 17.2 ps for release 1.0 (rel4). Timed on
rel4's netlists and SS parasitics in an own session, the clock arrivals of
the two tops differ at 31 registers by more than 2 ps, all behind two
branches of the ECO:

.. list-table::
   :header-rows: 1

   * - registers
     - clock net
     - arrival at SS, 1.0 to 1.1 (ps)
   * - ``u_regs.percentile[3:0]``, new
     - behind ``u_regs.u_percentile_gate`` (ICGx1)
     - 388.0 to 388.3, against a ``reg_clk`` mean of 355.3
   * - ``u_regs.det_threshold``, 7 registers
     - behind ``u_threshold_gate``, on the same leaf
     - 355.1 to 363.8
   * - ``u_regs.desc3``, 8 registers
     - behind ``g_desc[3].u_gate``, on the same leaf
     - 353.4 to 361.0
   * - ``u_sequencer.load_*``, 16 registers
     - behind ``u_config_gate``
     - 322.4 to 325.8, then 330.7 to 333.4

Stage ``1_eco`` had placed the new gate among its four registers at the mean
place of their signal nets, about 60 um east of the leaf buffer
``clkbuf_leaf_4_reg_clk`` at the west edge. The leaf's net grew from 2.6 um
and 0.33 fF to 91.0 um and 12.2 fF, its driver's output slowed by 4.2 ps and
its slew rose from 9.9 ps to 23.1 ps, and the ICGx1 took 43.6 ps where its
neighbours take 21 to 24 ps. The register ``u_regs.percentile[3]`` set the
port skew of 31.6 ps in the shift mode. The four registers
``u_sequencer.load_percentile`` added 3.4 fF to the net of ``u_config_gate``,
mostly their own clock pins, as the RTL gates them there.

Release 1.2's stage ``3_gate`` puts the gate beside the leaf buffer as
``ICGx2_ASAP7_75t_R`` and its four registers beside it, with every other cell
held, routes the 15 nets of those cells again, and repairs slew on the
longer scan and data nets with two buffers. Its whole run (rec3) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, rel4
     - release 1.1, rel4
     - release 1.2, rec3
   * - skew by level
     - 28.9 ps
     - 34.1 ps
     - 28.9 ps
   * - port skew
     - 17.2 ps
     - 31.6 ps, at ``u_regs.percentile[3]``
     - 17.3 ps; ``u_regs.percentile[3]`` 5.1 ps after the ``reg_clk`` mean
   * - clock slew at TT
     - 44.4 ps
     - 56.9 ps
     - 57.0 ps, at ``u_sequencer.load_step[37]``
   * - setup at SS, hold at FF
     - +54.9, +8.4
     - +39.6, +8.4
     - +39.6, +8.4
   * - shift hold at SS
     - -73.7
     - +10.5
     - +10.4
   * - cells added, removed, nets routed again
     - none, the start
     - 183, 84, 472
     - 185, 84, 478

The slew of ``u_config_gate``'s net stands, within the limit of 60 ps. A copy
of that gate for the four registers would restore it, at one cell and a start
clock net routed again, and was not made (design review, row S3).
