Partition: routed and signed off
================================

The partition went from its placed database through the clock tree, global
and detailed routing and the finishing stage to GDS (``make
signoff-nlss_diffusion``), repaired at the SS and FF corners with the line
buffers' typical view in both. The back end takes about 45 s and each whole
sign-off run 15 to 17 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - added or found
   * - clock tree and repair, placement wires
     - +27.9 ps
     - +10.0 ps
     - 36 clock buffers, 173 gate copies, 549 hold buffers
   * - global route and repair
     - +17.3 ps
     - +10.1 ps
     - no overflow once the router's extra pass ran, 266 hold buffers
   * - detailed route, extracted
     - +19.6 ps
     - +8.8 ps
     - no marker, 102,951 um of wire, 154,868 vias
   * - sign-off, SS and FF
     - +24.4 ps
     - +9.2 ps
     - 146.9 ps insertion delay, 21.7 ps skew

The rows are filled with decaps and fillers before the detailed route, so
that the wires keep clear of the decaps' M1. Filled after routing with the
two filler sizes alone, the rows took 153,000 instances; with decaps first
they take 26,600.

The first whole run (r1) failed on three counts::

    FAIL  structure    5 of 6 items passed, 22 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": in_last
    FAIL  bench        14 of 15 items passed, 551 s
            fail run/test=reset_core,seed=1: BENCH FAIL: write taken (aw 1 w 1) at reg_clk edge 2 after rst_n was asserted
    ERROR record       0 of 1 items passed, 0 s

The partition ends its rows by counting ``cfg_width`` columns, so it never
reads ``in_last``; the port is listed under ``[[allow]]`` with that reason.
The bench failure, and with it coverage, mutants and the gate simulations,
lay in the top's register port, which took a write after ``rst_n``. The
partition is tested through the top's bench, so these stood in
``signoff/pending`` for run r2, and the rows were removed once the top's RTL
was mended and the bench, gate simulations and mutants passed again with
``--only``. Run r2 wrote the partition's figures to ``runs/signoff.csv``
with ``--record``. Run r3, on the same layout, passed every check.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
     - setup
     - hold
   * - r1
     - SIGNOFF FAIL
     - structure, bench, coverage, mutants, gatesim, record
     - +24.4 ps
     - +9.2 ps
   * - r2
     - SIGNOFF FAIL
     - mutants, on a pending row under which nothing failed
     - +24.4 ps
     - +9.2 ps
   * - r3
     - SIGNOFF PASS
     - none
     - +24.4 ps
     - +9.2 ps

Other figures of r3: 0.26% static drop against the partition's 0.6%, no DRC
marker beyond the 22,232 that stock blocks also show, 51.3 mW in the
workload, and 45.9 ps of clock-pin slew at TT. The views for the top are
written one corner a session from the extracted wires and the constraints
without their input drivers. Their mean clock arrival is 127.6, 99.0 and
83.9 ps at SS, TT and FF, since the clock pin then switches without the
driver's slope that sign-off's 146.9 ps includes.

The route stage's marker check was seen to fail on a route cut off after
1 s (3,909 markers), and the stream script's check on a stream without the
SLVT cells' layouts. Not checked: DRC on the 117 windows that the deck left
out; the line buffers, which are black boxes with a typical view only, so
their paths and power are estimates; 555 of 12,557 compare points of the rtl
check, which rest on random cycles; flat timing with the top.

Run r4 repeated the whole run on the committed files (482d1f3), with the
same verdict and figures. Its mutant check left seven survivors in the
partition's control (the row-end condition of the top-row flag, the
between-pass drop of beats without ``in_user``, and reset terms of clock-gate
enables among them), which still need better tests or a proof. The own scan
check now also passes on the routed netlist with its fill and tap cells.
