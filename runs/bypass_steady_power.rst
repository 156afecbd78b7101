Bypass power at steady state
============================

Release 1.0 gave the pass with two partitions bypassed 43.1% of the full
load (run rel3). That figure came from the first pass of the bench's short
bypass case, a 40x16 frame of about 1,000 cycles from its first input beat
to its last output beat. Each active partition trails its input by at most
four rows plus 32 cycles, so ``u_diffusion0`` and ``u_diffusion3`` together
need about eight rows to fill and as long to drain, which is a third of that
window. In run tb7, on the same case, the active partitions' standard cells
drew 9.6 and 10.6 mW in it, against 11.5 to 12.7 mW at full load.

Since de2cb90 the power check's bypass run takes the case ``bypass_wide``, a
whole 512x384 frame on the workload's image and settings with
``u_diffusion1``, ``u_diffusion2`` and the detector idle, and measures a
steady window of it. The bench marks the window with the figures
``bypass_steady_*``. It starts at the first input row that begins after the
first output beat, which leaves ``u_diffusion3`` only once both active
partitions have filled, and ends one cycle after the last input beat, after
which they drain. The window holds whole input rows 9 to 383, 375 of the
frame's 384 rows, and 192,000 cycles with one input beat each. The short
case stays in the bench's function runs, and the old figures
``bypass_from_ns`` and ``bypass_to_ns`` are still printed. The workload and
idle runs are unchanged.

Run pw1 took ``make CHECK_STAGE=final POWER=build/power_final check-power``
on rel3's final netlists and extracted wires, with the files of de2cb90 and
the check's wording of bdadcae, three runs side by side with one thread each.
It passed every item in 66 minutes. The full load and the idle run equal
rel3's to the last digit::

    power full load: standard cells 56.36 mW, macros 99.55 mW (29 of 30 enabled), total 155.91 mW
    power bypass standard cells by partition, mW: u_diffusion0 11.87, u_diffusion1 0.09, u_diffusion2 0.09, u_diffusion3 12.98
    PASS power idle: standard cells 1.691 mW, 3.00% of the full load's 56.36 mW, at most 15%
    PASS power bypass: total 72.28 mW (standard cells 27.93, macros 44.35 with 13 of 30 enabled), 46.4% of the
      full load's 155.91 mW, at most 60%; idle units u_diffusion1, u_diffusion2, u_detector; pass 0 of
      tests/cases/bypass_wide, a 512x384 frame, its input rows 9 to 383 (375 of 384) in the window;
      activity build/power_final/bypass/activity.txt, 4192.692 to 174689.136 ns
    PASS power bypass macros: none of the 16 macros of u_diffusion1, u_diffusion2, u_detector enabled

.. list-table::
   :header-rows: 1

   * - bypass run
     - window
     - standard cells
     - macros
     - total
     - share of the full load
   * - rel3, case ``bypass``
     - 40x16 frame, first input to last output, 129.2 to 1,026.1 ns
     - 22.90 mW
     - 44.35 mW, 13 of 30 enabled
     - 67.25 mW
     - 43.1% of 155.91 mW
   * - trial, a 512x64 frame
     - rows 9 to 63, 4,192.7 to 29,198.8 ns
     - 26.90 mW
     - 44.35 mW, 13 of 30 enabled
     - 71.25 mW
     - 45.7% of rel3's 155.91 mW
   * - pw1, case ``bypass_wide``
     - rows 9 to 383 of 512x384, 4,192.7 to 174,688.7 ns
     - 27.93 mW
     - 44.35 mW, 13 of 30 enabled
     - 72.28 mW
     - 46.4% of 155.91 mW

The active partitions' standard cells draw 11.87 and 12.98 mW in the steady
window, about as at full load (11.53 and 12.66 mW in pw1's workload run), and
the idle ones 0.09 mW each. The macro figure is
the specification's and does not change, since the same 13 macros are
enabled in every window. The trial frame of 64 rows, run once before the
whole frame, came within 1.0 mW of it.

Each simulation's time in pw1, one thread each, on the shared machine:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - plain bench
     - traced bench
     - power analysis
   * - workload
     - 204,897 in the window
     - 680 s
     - 3,128 s
     - 130 s
   * - idle
     - 20,000
     - 5 s
     - 19 s
     - 135 s
   * - bypass, 512x384
     - 192,000 in the window, about 201,000 in all
     - 251 s
     - 1,500 s
     - 144 s

The traced bench runs the whole case, not only its window, at about a fifth
to a sixth of the plain bench's speed. The bypass figure rose from 43.1% to
46.4% of the full load, by 5.0 mW, all of it in the standard cells, and
stays inside the 60% limit with 21.3 mW to spare.

The power report generator, run by hand on pw1's outputs and the units of
each run (``make build/reports/RUN/units.txt``), names the same frame and
rows in its partial-load section and its excerpt, and fails on a window that
the bench did not print::

    Partial load, two partitions bypassed, bench run bypass, window 4192.692 to 174689.136 ns, idle units
      u_diffusion1, u_diffusion2, u_detector, pass 0 of tests/cases/bypass_wide, a 512x384 frame, its input
      rows 9 to 383 (375 of 384) in the window, mW
    FAIL report power: no rows of the window no_such_window in build/power_final/bypass/bench.log

Not checked: the power of the whole frame with its fill and drain, which the
steady window leaves out, and ``make reports`` itself, which follows
``make handoff`` and the whole sign-off runs. The check's new branch, which fails where the bench printed no rows for
the window, was seen to fail once on a copy of the bypass run's log without
those figures::

    FAIL power bypass: no FIGURE bypass_steady_first_row and bypass_steady_rows in build/power_bad/bypass/bench.log
