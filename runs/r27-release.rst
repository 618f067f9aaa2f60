r27: release 1.3
================

Run r27 is the release run of 1.3: ``make signoff`` with ``--record`` given to the sign-off command, in a clone beside the project's checkout (where the lock check applies), built with 4 threads from an empty ``build/``.
It started on commit ``76fe49f`` and stopped at the ECO's clock report, because the ECO's views build had no results folder for the flow when it started empty.
Commit ``c9dac4e`` makes that folder in the clock report, and ``make signoff`` was run again in the same clone at that commit: the stages and views before the stop were taken as built (their stamps were unchanged), and the own checks of the base, which have no stamps, ran again.
The second part took 92 minutes, with CI running beside it for the first 40 of them.

Release 1.3 is release 1.2 with transform skip, added as the functional ECO of run r26 on 1.2's routed database.
Both configurations ended in SIGNOFF PASS with an empty pending list: ``signoff/iqit.toml`` (release 1.2's layout, every figure as in r24) and ``signoff/iqit_ts.toml`` (the ECO), whose eight goals passed, the four [frozen] goals among them.
The views' check passed both modes at the three corners on the views of each layout, and every own check of ``make signoff`` passed on each.
The sign-off command wrote the figures of both runs to ``runs/signoff.csv``, 19 for ``iqit`` (the same as r24's) and 21 for ``iqit_ts``.

The ECO's sign-off summary, without its notes (paths shortened to ``build/``):

.. code-block:: text

   signoff run signoff/iqit_ts.toml --out build/signoff/iqit_ts -j 4 --record
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  crossings    7 of 7 items passed, 333 s
   PASS  frozen       5 of 5 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  equiv        6 of 6 items passed, 743 s
   PASS  coverage     3 of 3 items passed, 824 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  electrical   13 of 13 items passed, 868 s
   PASS  slack        48 of 48 items passed, 875 s
   PASS  corners      11 of 11 items passed, 875 s
   PASS  bench        15 of 15 items passed, 1069 s
   PASS  macros       15 of 15 items passed, 1499 s
   PASS  rtl          7 of 7 items passed, 1674 s
   PASS  exceptions   3 of 3 items passed, 2169 s
   PASS  constrained  19 of 19 items passed, 2170 s
   PASS  clocks       13 of 13 items passed, 2170 s
   PASS  sdc          22 of 22 items passed, 2170 s
   PASS  power        3 of 3 items passed, 2259 s
   PASS  ir           2 of 2 items passed, 2791 s
   PASS  routing      5 of 5 items passed, 2894 s
   PASS  gatesim      24 of 24 items passed, 3312 s
   PASS  drc          3 of 3 items passed, 3689 s
   PASS  mutants      2 of 2 items passed, 3773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_residuals_per_kcycle=726.2 bench_workload_start_ns=28281 bench_workload_end_ns=68583 bench_latency_4x4_lfnst_cycles=66 bench_idle_start_ns=30014 bench_idle_end_ns=32155 bench_ts_cycles_32x32=2014 bench_ts_latency_4x4_cycles=52 synth_cells=95101 die_area_um2=62541 core_area_um2=61436 cell_area_um2=17195 wire_length_um=1.2027e+06 power_mw=233.56 period_ns=0.714 setup_slack_ns=0.008818 hold_slack_ns=0.008623 timed_endpoints=1.1672e+05 exceptions=9 excepted_endpoints=62 max_delays_ns=0.714
   SIGNOFF PASS iqit_ts: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - Release 1.3 (r27)
   * - Setup at SS, ``func`` (ps)
     - +17.6
     - +8.8
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +8.6
     - +8.6
   * - Sustained workload (residuals per 1,000 cycles)
     - 726.2
     - 726.2
   * - 4x4 TU with LFNST (cycles)
     - 66
     - 66
   * - 32x32 TS TU alone, last level beat to last residual beat (cycles)
     - (no TS)
     - 2,014
   * - 4x4 TS TU, latency (cycles)
     - (no TS)
     - 52
   * - Cell area (um2), routed wire (m), power (mW)
     - 17,169; 1.1994; 233.54
     - 17,195; 1.2027; 233.56
   * - Standard cells after synthesis
     - 94,793
     - 95,101 (the patched RTL)
   * - Cells added, removed, resized, moved; nets routed again ([frozen])
     - (start)
     - 391, 135, 16, 0; 1,047
   * - Clock skew, insertion ``clk`` and ``clk_axi`` (ps)
     - 49.7; 350.2, 270.0
     - 49.6; 350.2, 270.0
   * - Idle standard-cell power
     - 7.3% (4.05 against 55.29 mW)
     - 7.4% (4.087 against 55.342 mW)
   * - Mutants, all and in control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (the survivor is ``u_lfnst.q_move`` stuck at 1, as in 1.2)

Not run or not judged, as in r24: the deck judges 128 of the die's 640 windows, antenna rules (the kit has none), and the SRAM timing views are typical only, so paths through them are estimates.
