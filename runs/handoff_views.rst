Hand-off views
==============

Run ho1 took ``make handoff`` at 5654742, a commit outside the main line
whose hand-off steps landed unchanged in e91ff32, on the final layouts of
rel2, the files that rel2's whole sign-off runs judged. It wrote the views of both
levels, passed all 22 read-back checks, failed each check on its bad input as
it should, and compared the top's slow view with the top's sign-off. It took
3 min 44 s, of which the 18 timer sessions took 170 s.

.. list-table::
   :header-rows: 1

   * - view
     - before
     - ho1
   * - netlist
     - ``final.v``, with 30 types of fill, decap and tap cells that no
       Liberty describes
     - the same netlist without them
   * - parasitics
     - the layout flow's extraction, 16.37 pF over the partition's nets and
       34.03 pF over the top's
     - extracted as sign-off extracts, 14.90 pF and 31.45 pF, equal to
       sign-off's files apart from their headers
   * - timing views of the top
     - none
     - slow, typical and fast
   * - constraints
     - the committed files, which source the sign-off helper
     - the register of each clock's port budgets named
   * - scan chains
     - the top's lengths and inversions
     - both levels, with each chain's order
   * - read-back
     - none
     - 22 checks of four kinds, each kind seen to fail on a bad input

The timer read every netlist with its parasitics and each mode's
constraints, at every corner, with every loaded net annotated::

    PASS handoff timing nlss_top netlist func SS: 19225 nets, every loaded one with parasitics, worst setup 105.8 ps, hold 22.5 ps
    PASS handoff timing nlss_top netlist func FF: 19225 nets, every loaded one with parasitics, worst setup 278.7 ps, hold 7.7 ps
    PASS handoff timing nlss_diffusion netlist func FF: 19996 nets, every loaded one with parasitics, worst setup 263.2 ps, hold 9.2 ps

Hold at FF equals sign-off's in both levels. The top's setup at SS is 1.4 ps
below sign-off's +107.2 ps, since the hand-off constraints count the port
budgets from one register for all corners, and sign-off picks the register
nearest the mean at each corner.

The top's slow view is within 1 ps of sign-off at every clocked port compared
(the table is in the integration notes, section "Hand-off views"). The path
from ``rst_n`` to ``m_axis_tvalid`` is 4 ps longer in the view, as it is in
the layout tool's own timing (296.6 ps against sign-off's 293.0 ps, in a
trial session on the same files). A trial view of the top written without
the derates had the same delay tables and setup constraints 25 ps smaller at
``s_axis_tdata[0]``: the views carry the derates in their setup and hold arcs
only, and the level above derates their delay arcs as its own cells.

Not checked: the setup side of the ``reg_clk`` ports in the comparison,
since sign-off's reports give no path from which the late arrival at its
reference register can be read; the stream's content beyond its top cell,
layers and extent, which sign-off's DRC and LVS judge; and the scan chain
files against a simulation, although the scan shift check flushes the chains
that the same trace finds. The hand-off constraints use Tcl lists, so a
timer that reads SDC without Tcl cannot read them.

The release run rel3 repeated the hand-off on its own final layouts, as the
hand-off step of ``make signoff`` at 10e234d. It passed all 22 read-back
checks, failed each check on its bad input, and wrote the views, the IR and
power reports and their checksums in 705 s. The hand-off parasitics equalled
sign-off's extraction apart from their headers, and the timer read the top's
netlist with them at sign-off's worst setup of +54.9 ps at SS and hold of
+8.4 ps at FF. The top's slow view came within 1 ps of sign-off at six of
the eight compared figures. It gave ``cand_ready`` 17.1 ps less setup slack
(227.1 ps against 244.2 ps), which has not been analysed, and the path from
``rst_n`` to ``m_axis_tvalid`` 4.2 ps more. In rel3 only the setup side of
the ``clk`` ports and the hold side of the ``reg_clk`` ports could be
compared, since sign-off's reports gave no path from which the other clock
arrivals at the reference registers can be read.

Excerpts: ``runs/excerpts/make_handoff_ho1.txt`` (ho1) and
``runs/excerpts/make_handoff_rel3.txt`` (rel3).
