1.2 GHz grade: where the cell power goes
=========================================

Release 2.0 draws 61.34 mW of standard-cell power at full load and 1.64 mW
idle (run go2). Run gb1 breaks both figures down by class, for the partition
(its four instances together), the top's own cells and the whole block. It
took ``make GRADE=1200 THREADS=2 power-breakdown`` at commit d22bd98 on the
final databases of gv2 and the workload and idle runs of go2, and passed in
11 minutes 11 seconds from an empty folder. The two timing sessions took 335
and 331 s, and the classes and the sums a few seconds.

The target classes every cell from its level's routed database. Clock gates,
buffers and inverters are on the clock tree when a clock port reaches them
through a gate's clock pin or a buffer's input. Hold buffers are found by
the names that the repair gives them, as the hold stages check does.
Registers and the remaining logic complete the classes. The power comes from one timing
session per run that repeats the power check's analysis on the run's
activity and extracted wires. A register's clock pin share is its internal
power again, with every other pin held still at its own duty. The rest of its
internal power and its output switching count as data path. Leakage is taken
out of every class and counted by the threshold of the cell's master. The
classes must cover every cell in the report, agree with the report's own
grouping of each cell, and add up to each run's report within 0.1%, both for
the block's cells and for each partition instance. They add up to 61.336 and
1.640 mW, equal to the reports::

    PASS power breakdown: classes add up to the reports within 0.1% (full 61.336 mW against 61.336 mW;
      idle 1.640 mW against 1.640 mW), see build/g1200/power_breakdown

Full load, mW and share of each scope's cell power (gb1):

.. list-table::
   :header-rows: 1

   * - class
     - partition x4
     - top
     - block
     - cells
   * - clock gates
     - 6.961 (12.9%)
     - 0.781 (10.4%)
     - 7.742 (12.6%)
     - 1,256
   * - clock tree buffers and inverters
     - 3.675 (6.8%)
     - 2.442 (32.6%)
     - 6.117 (10.0%)
     - 411
   * - register clock pins
     - 19.658 (36.5%)
     - 2.268 (30.3%)
     - 21.926 (35.7%)
     - 20,555
   * - hold buffers
     - 0.185 (0.3%)
     - 0.008 (0.1%)
     - 0.193 (0.3%)
     - 2,906
   * - data path, logic
     - 14.685 (27.3%)
     - 1.339 (17.9%)
     - 16.024 (26.1%)
     - 64,881
   * - data path, registers
     - 8.559 (15.9%)
     - 0.608 (8.1%)
     - 9.167 (14.9%)
     -
   * - leakage, SLVT
     - 0.107 (0.2%)
     - 0.030 (0.4%)
     - 0.137 (0.2%)
     - 9,829
   * - leakage, LVT
     - 0.020 (0.0%)
     - 0.003 (0.0%)
     - 0.023 (0.0%)
     - 21,375
   * - leakage, RVT
     - 0.006 (0.0%)
     - 0.002 (0.0%)
     - 0.008 (0.0%)
     - 58,805
   * - total
     - 53.856
     - 7.480
     - 61.336
     - 90,009

The four partition instances draw 12.51, 13.69, 13.91 and 13.75 mW
(``u_diffusion0`` to ``u_diffusion3``). Cell counts are over the block, so
each partition cell counts four times.

Idle, mW and share of each scope's cell power (gb1):

.. list-table::
   :header-rows: 1

   * - class
     - partition x4
     - top
     - block
   * - clock gates
     - 0.000
     - 0.128 (8.8%)
     - 0.128 (7.8%)
   * - clock tree buffers and inverters
     - 0.000
     - 1.131 (77.7%)
     - 1.131 (69.0%)
   * - register clock pins
     - 0.000
     - 0.136 (9.4%)
     - 0.136 (8.3%)
   * - hold buffers
     - 0.000
     - 0.000
     - 0.000
   * - data path, logic
     - 0.000
     - 0.012 (0.8%)
     - 0.012 (0.7%)
   * - data path, registers
     - 0.000
     - 0.004 (0.3%)
     - 0.004 (0.2%)
   * - leakage, SLVT
     - 0.144 (78.1%)
     - 0.039 (2.7%)
     - 0.183 (11.2%)
   * - leakage, LVT
     - 0.033 (17.7%)
     - 0.003 (0.2%)
     - 0.035 (2.2%)
   * - leakage, RVT
     - 0.008 (4.2%)
     - 0.002 (0.2%)
     - 0.010 (0.6%)
   * - total
     - 0.185
     - 1.456
     - 1.640

At full load the clock network takes 35.79 mW (58.3%) and the data path
25.19 mW (41.1%). Hold buffers take 0.19 mW (0.3%), and leakage at the
typical corner 0.17 mW (0.3%). Idle, the partitions' root gates are closed
and the partitions draw only leakage, while the top's clock tree up to those
gates takes 1.13 mW of the 1.64 mW. SLVT cells are 11% of the cells and give
82% of the leakage at full load and 80% idle.

The threshold also sets dynamic power. In gb1 an ``SDFHx1`` clock pin draws
1.01 uW on RVT, 1.30 uW on LVT and 1.29 uW on SLVT at full load, averaged
over 16,451, 1,479 and 786 registers. The 2,265 registers of that size on
LVT and SLVT draw 2.94 mW at their clock pins, and the 1,833 registers of
sizes 2 to 4 draw 2.37 mW.

The order of the recovery follows from this. Removing hold buffers recovers
area and almost no power, at most 0.19 mW at full load. The cells whose power
the ECO may change are the data path's logic and registers, 25.2 mW, and
the registers' clock pins, 21.9 mW, which depend on each register's
threshold and size. The threshold and size step therefore comes first,
registers included, since a higher threshold lowers both internal energy and
leakage. The clock gates and the clock tree, 13.9 mW, stay as built.

``make GRADE=1200 power-breakdown-bad`` shows each check failing::

    bad input: FAIL power breakdown: u_diffusion0/reset$_DFF_P_ (SDFHx1_ASAP7_75t_R) in
      build/g1200/power_breakdown/workload/units.txt is not in the database of its level, so it has no class
    bad input: FAIL power breakdown: missing build/g1200/power_breakdown/bad/units.txt
    bad input: FAIL power breakdown: full: the classes add up to 61.3364 mW,
      build/g1200/power_final/idle/power.txt.json gives 1.6404 mW of cells
    bad input: FAIL power classes nlss_diffusion: missing database 'build/g1200/power_breakdown/bad/no_such.odb'

The libraries give some data pins negative internal energy, so 533
registers' clock pin share exceeds their whole internal power, by 0.09 uW
over the block. Leakage is at the typical corner alone, as the power check
takes it. The bypass run was not broken down, and ``BREAKDOWN_RUNS`` can add
it. Release 2.1's ECO levels reuse the target with ``BREAKDOWN``,
``BREAKDOWN_POWER`` and ``BREAKDOWN_DB_nlss_diffusion`` and
``BREAKDOWN_DB_nlss_top`` set to their own folders and databases.
