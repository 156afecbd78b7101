Hold repair at its causes
=========================

In run rel2 the top's hold repair had added 2,860 buffers, 16% of its cells,
and the partition's 815. ``make hold-classes`` groups the hold buffers of each
routed level into trees, takes the worst hold path through each tree at FF on
the extracted wires, classes it by where it starts and ends, and times the
same path again with the buffers taken out (on placement estimates). The
clock terms are the derated arrivals of the launching and the capturing
clock and the common-path credit.

What the repair saw
-------------------

The flow repaired hold twice before detailed routing: after the tree on
placement estimates and after global routing on its estimates, each time
with a margin of 10 ps. Both estimates price the core tree's wires higher
than extraction does. On the routed top of rel2 the mean clock arrival at FF
came out as follows::

    estimate           clk       reg_clk
    placement        246.4 ps   231.8 ps
    global routes    259.1 ps   231.5 ps
    extracted        227.9 ps   231.0 ps

The register port's tree is mostly delay cells, whose delay the estimates
get right, so on estimated wires ``reg_clk`` looked 15 to 28 ps early against
``clk`` while it was in fact 3 ps late. Every path from a ``reg_clk`` register
into the core then seemed to need padding. Repeating the route stage of rel2
with a report of the ends under the margin showed it: after the global route
602 ends lay between 0 and 10 ps, 295 of them from ``reg_clk`` into ``clk``
and 262 scan hops, and the repair put 1,664 buffers on them. No end failed
hold at 0 ps at that point.

The scan chains were stitched by place after global placement, before the
tree. The tree's clusters do not follow that order, so a shift hop, which is
one wire from an output to the next scan input, often crossed from one clock
leaf to another. Such a hop loses the common-path credit below the branch
point, and at FF the 5% derates on a non-common path of 100 ps cost 10 ps.

By class
--------

Buffers of the final layouts by the class of the worst path through them,
and that path's slack without them (worst and median, ps)::

    top, rel2                             trees buffers    worst   median
    scan hop between registers              886    1227    -34.3     11.4
    between clk and reg_clk                 227     898    -12.0     21.5
    input port                              151     385    -34.8    -21.3
    stream hop to or from a partition       128     187     25.4     41.7
    to or from a macro                       63      93      9.6     27.2
    functional between registers             52      57      6.4     40.3
    scan input port                           6      13    -23.1      4.1

    partition, rel2
    scan hop between registers              374     384     -4.1      9.6
    to or from a macro                      229     236     -3.7     15.7
    input port                               85     123    -20.2     -2.3
    functional between registers             60      63      8.0     15.7
    scan input port                           4       9    -21.2    -17.4

Most trees in the top served paths that met hold without them. The stream
hops between the top and the partitions had 25 ps and more in hand.

Fixes
-----

- The flow repairs hold only once, on the extracted wires after the
  detailed route, then places the new cells and routes them incrementally
  (``flow/lib/route.tcl``). The setup repair on the global routes, whose
  own hold protection had added 641 buffers in the top on the same estimates, is left
  out; setup is met there by 28 ps (partition) and 60 ps (top) and is judged
  on the extracted wires. The margin is 5 ps at the top and 8 ps in the
  partition, since flat timing reads hold inside the partition a few ps worse
  than alone.
- Once the tree stands, each chain is ordered again by clock leaf
  (``flow/lib/scan_leaves.tcl``): it keeps its flops, its start and its end,
  and takes the flops of one leaf one after another. In the top 3,927 of
  4,461 hops now stay inside one leaf, in the partition 3,681 of 4,014.
- Delay cells, which the platform bars for their weak drive, are allowed for
  this repair alone. An input port that needs 30 ps gets one cell in place of
  three or four buffers.

Results
-------

Run rec1 built both levels from a clean checkout at ace5754 and gave SIGNOFF
PASS at both; the release run rel3 repeated it. Hold buffers are counted by
``make hold-classes`` on the final layouts, cells and utilization from the
final netlists and databases, power from sign-off (each level alone) and
from ``check-power`` (the idle share)::

                                       rel2      rec1
    hold buffers, top                 2,860       481
    hold buffers, partition             815       522
    cells, top                       18,111    15,720
    cells, partition                 17,696    17,429
    utilization, top                  75.2%     74.9%
    utilization, partition            57.4%     57.1%
    top setup / hold (ps)        +107.2 / +7.7    +54.9 / +8.4
    partition setup / hold (ps)   +24.4 / +9.2    +32.0 / +9.7
    flat setup at SS (ps)            +24.06    +31.82
    flat hold at FF (ps)              +7.08     +5.51
    flat skew at SS, related (ps)      37.9      27.7
    power, top (mW)                  251.03    251.18
    power, partition (mW)             51.28     51.35
    idle, share of full load          2.58%     3.00%

The top's setup slack fell from +107.2 to +54.9 ps, mostly because the
setup repair on the global routes is gone. It is still the larger of the two
levels' figures, and flat setup, which the partition's paths decide, rose by
7.8 ps. Flat hold fell by 1.6 ps to +5.51 ps at FF, on an input port of the
core clock that the ECO leaves with more than 20 ps at the level.

Idle cell power rose from 1.45 to 1.69 mW, all of it in the top's clock
tree (1.13 to 1.38 mW in the power report of each run). The cells outside
the tree draw the same 0.31 mW. The top's tree has 362 clock gates against
301 in rel2 (counted on a rebuild of rel2's commit through the top's final
stage), since the tree builder made 252 copies of gates against 191. The
top's placement changed with the partition's new abstract and timing views,
and the copies follow the placement's clusters. Each copy is clocked whether
it is enabled or not, so the 61 more of them, most at SLVT, are the likely
cause of the rise. Their power was not separated in the report. The idle
share of 3.00% stays far under the specification's 15%.

By class in rec1 (worst and median slack without the buffers, ps)::

    top, rec1                             trees buffers    worst   median
    input port                              123     164    -30.6     -6.5
    between clk and reg_clk                 103     142     -9.7     13.5
    scan hop between registers               67      91    -19.2     12.4
    functional between registers             37      67     -9.6      4.9
    scan input port                           5       9      0.1     10.9
    stream hop to or from a partition         7       7     28.3     31.1
    output port                               1       1     32.3     32.3

    partition, rec1
    to or from a macro                      252     254     -3.4     16.1
    input port                               82      96    -19.8     -1.2
    functional between registers             95      96      8.1     16.0
    scan hop between registers               71      72      4.0     12.9
    scan input port                           4       4    -20.5    -14.2

The slack without the buffers is timed on placement estimates, so a tree
whose path shows more than the margin here was placed either for a shortfall
on the extracted wires or for another end of the same net. The classing does
not separate the two.

What remains
------------

Before the repair, on the extracted wires of the trial run h1, the ends under
the margin were almost all input ports::

    top:        94 input ports (worst -33.2 ps at FF, -45.6 ps at SS),
                5 scan inputs, 10 scan hops, 6 functional
    partition:  82 input ports (worst -17.5 ps at FF), 4 scan inputs,
                36 macro inputs (worst +0.3 ps), 8 scan hops

An input port's minimum delay is 0 at the mean clock arrival. Its launch
counts from the reference register's early arrival and its capture from the
receiving register's late arrival, with no common-path credit, so the 5%
derates on an insertion delay of 350 ps at SS cost 35 ps, to which come the
8 ps of uncertainty and the flop's hold time. Only a lower insertion delay
would shrink that, by 1 ps for each 10 ps. The line buffers' inputs need
50 ps of hold at every corner, and their clock is already led 37 ps ahead of
the partition's registers. These classes are left to the repair.

A first version of the ordering moved a chain's end onto the input of a
buffer that also drove logic, and changed 14 candidate registers of the
detector. The whole sign-off of the top on trial run h1 caught it in its
equivalence, RTL and gate-level checks; the landing gate checks the placed
netlist only, before the tree. The ordering now moves only buffers that
drive the chain alone, and the three checks pass.

Excerpts: ``runs/excerpts/make_signoff_rel3.txt`` (step results, sign-off
verdicts, flat timing, hold classes, power and drop of the release run) and
``runs/excerpts/mutants_1b3bd5a.txt``.
