r19: release 1.0
================

Run r19 is the release run: ``make signoff`` on a clean clone of commit ``838c1d8`` with ``build/`` empty, built from nothing with 4 threads, with ``--record`` given to the sign-off command.
``make signoff`` builds the hand-off views and reads them back with ``make views-check`` before the sign-off run, so the views were built once, in this run.
It took 75 (4,506 s) minutes.

The run ended in SIGNOFF PASS with an empty pending list.
The ``die_area_um2`` goal passed (62,541 um2, within 62,050 to 63,050), and every own check of ``make signoff`` passed, the clock check among them.
The goal items of the report read:

.. code-block:: text

   bench_residuals_per_kcycle      726.2 (at least 534)
   bench_latency_4x4_lfnst_cycles  66 (at most 74)
   die_area_um2/min                62541 (at least 62050)
   die_area_um2/max                62541 (at most 63050)

The sign-off summary of the run, without its notes (paths shortened to ``build/``):

.. code-block:: text

   signoff run signoff/iqit.toml --out build/signoff/iqit -j 4 --record
   signoff 1.6d: iqit (block, asap7); logs in build/signoff/iqit
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  lvs          7 of 7 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 634 s
   PASS  macros       15 of 15 items passed, 938 s
   PASS  electrical   13 of 13 items passed, 962 s
   PASS  parasitics   3 of 3 items passed, 962 s
   PASS  slack        48 of 48 items passed, 966 s
   PASS  corners      11 of 11 items passed, 966 s
   PASS  power        3 of 3 items passed, 1000 s
   PASS  bench        14 of 14 items passed, 1116 s
   PASS  routing      5 of 5 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  rtl          7 of 7 items passed, 1782 s
   PASS  exceptions   3 of 3 items passed, 1980 s
   PASS  constrained  19 of 19 items passed, 1980 s
   PASS  clocks       13 of 13 items passed, 1981 s
   PASS  sdc          22 of 22 items passed, 1981 s
   PASS  gatesim      22 of 22 items passed, 2313 s
   PASS  drc          3 of 3 items passed, 2888 s
   PASS  mutants      2 of 2 items passed, 2892 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iqit: 29 passed; not applicable: frozen, antenna, levels, faults, record

Runs r17 and r18
----------------

Two whole runs came before it on the same layout, each on a clean clone with ``build/`` empty and ``--record``:

- Run r17, on commit ``3f6d055``, ended in SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record) after 157 minutes, with every own check passing. Its build and report were lost when the machine was reset before its record was written; what is kept is its summary line, its own checks' figures (skew 47.4 ps, insertion 350.5 and 286.7 ps, SLVT 13.0%, hold cells 2.88%, idle power 7.3%) and the figures that ``--record`` wrote (setup +13.8 ps, hold +4.9 ps, 233.677 mW, die 62,540.9 um2, 94,793 cells after synthesis, 1.2667 m of wire). CI on that commit failed, because a stage's SDC had no make rule under a parallel make.
- Run r18, on commit ``2356887``, ended in SIGNOFF PASS with the same 29 checks after 70 minutes, and its report gave every figure of the table below that r19 gives. CI on that commit failed in its flow branch: under CI's parallel make, the flow's own make copied the final stage's database before the filler cells were written ("cannot stat 5_3_fillcell.odb").

Commit ``838c1d8`` runs the flow's make at one job, which ``make signoff`` did in effect already, so the release run builds the same layout: its final DEF is byte for byte that of r18, and every sign-off figure and item of its report is that of r18 but the RTL simulation's run time. The two GDS files have the same size and differ in 1,878 bytes, beginning at the library's date stamp; they were not compared shape by shape.

Against run r16 and the README
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r19
   * - Setup at SS, both modes, sign-off
     - +13.8 ps
     - +13.8 ps (``func``; ``shift`` +102.1 ps)
   * - Hold, both modes, sign-off
     - -5.5 ps (``shift`` at FF)
     - +4.9 ps (``shift`` at FF; +17.9 ps at TT)
   * - Hold in ``func``, sign-off
     - +10.2 ps at FF
     - +9.9 ps at FF, +20.2 ps at TT
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.70%, 1.38%
     - 1.70% (11.9 mV at ``clkbuf_macro_20``), 1.38% (9.67 mV at a ``u_pass2`` flop)
   * - Power in the workload at TT, sign-off
     - 233.7 mW
     - 233.7 mW, 193.2 mW of it in the macros
   * - DRC, sign-off
     - no judged marker
     - no judged marker, 258 rules on a draw of 128 of the 640 windows
   * - Core-domain skew, clock check
     - 47.4 ps
     - 47.4 ps
   * - ``clk`` and ``clk_axi`` insertion, clock check
     - 350.4 ps, 286.8 ps
     - 350.5 ps, 286.7 ps
   * - Hold cells, own check
     - 2.81%
     - 2.88% (7,984 cells, 505.5 um2)
   * - SLVT share, own check
     - 13.1%
     - 13.0%
   * - Idle standard-cell power, own check
     - 7.3%
     - 7.3% (4.050 against 55.485 mW)
   * - Utilization, own check
     - 63.1%
     - 63.1%
   * - Mutants, sign-off
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor ``u_lfnst.q_move`` stuck at 1)
   * - Coverage, sign-off
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - RTL compare points on random simulation, sign-off
     - 1,142 of 68,742
     - 1,142 of 68,742

The README's targets table took run r16's figures before the release; it now gives run r19's, and the hold figure is the one that changed.
The r19 column is read from the run's sign-off report and own-check output.

Views
-----

Every view was written from the final stage: the LEF (315.576 x 198.18 um, 322 signal pins, ``VDD`` and ``VSS`` on the bumped M9 straps), Liberty at SS, TT and FF, the ``func`` and ``shift`` SDCs with their arrival tables, the netlist, SPEF and GDS, the bump feed points and the judged clock report.
The integrator's check passed at the slow and fast corners: every timed port has its paths through the views, within 8 ps for the better and 10 ps for the worse of the block's own slack without its clock reconvergence credit, 50 ps at a reset.

Not checked, or missed
----------------------

- The floorplan check, which CI runs on the placed design and ``make signoff`` does not, fails one item: two macros of the second transpose column face west while 75% of their users lie east (830 of 1,110 and 832 of 1,101 user pins, finding D11). It is a listed miss, and release 1.0 is not signed off on it.
- Sign-off's own RTL comparison rests 1,142 of 68,742 compare points on random simulation.
- Sign-off's DRC deck judges a draw of 128 of the die's 640 windows.
- The typical Liberty and the ``shift`` SDC were not read through a model in a top.
