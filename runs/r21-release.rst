r21: release 1.1
================

Run r21 is the release run of 1.1: ``make signoff`` on a clean clone of commit ``8694681`` with ``build/`` empty, built from nothing with 4 threads, with ``--record`` given to the sign-off command.
``make signoff`` builds the hand-off views and reads them back with ``make views-check`` before the sign-off run.
It took 76 minutes (4,532 s).

Run r20 came first: the release 1.0 commit ``838c1d8`` built again on a clean clone to the final stage and its views, on this machine after it was reset, to read finding D11 on the placement of 1.0 before any change.
Its placed, globally routed, routed and final DEF files are byte for byte those of r21, because 1.1 changes no input of the layout.

Run r21 ended in SIGNOFF PASS with an empty pending list.
The ``die_area_um2`` goal passed (62,541 um2, within 62,050 to 63,050), every own check of ``make signoff`` passed, and the floorplan check on the placed design passed every item with no listed miss.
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
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  crossings    7 of 7 items passed, 446 s
   PASS  macros       15 of 15 items passed, 795 s
   PASS  bench        14 of 14 items passed, 888 s
   PASS  electrical   13 of 13 items passed, 988 s
   PASS  parasitics   3 of 3 items passed, 994 s
   PASS  slack        48 of 48 items passed, 999 s
   PASS  corners      11 of 11 items passed, 999 s
   PASS  coverage     3 of 3 items passed, 1032 s
   PASS  power        3 of 3 items passed, 1094 s
   PASS  exceptions   3 of 3 items passed, 1795 s
   PASS  constrained  19 of 19 items passed, 1796 s
   PASS  clocks       13 of 13 items passed, 1796 s
   PASS  sdc          22 of 22 items passed, 1796 s
   PASS  rtl          7 of 7 items passed, 1937 s
   PASS  ir           2 of 2 items passed, 2018 s
   PASS  routing      5 of 5 items passed, 2382 s
   PASS  gatesim      22 of 22 items passed, 2617 s
   PASS  drc          3 of 3 items passed, 3087 s
   PASS  mutants      2 of 2 items passed, 3108 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_residuals_per_kcycle=726.2 bench_workload_start_ns=28281 bench_workload_end_ns=68583 bench_latency_4x4_lfnst_cycles=66 bench_idle_start_ns=30014 bench_idle_end_ns=32155 synth_cells=94793 die_area_um2=62541 core_area_um2=61436 cell_area_um2=17237 wire_length_um=1.2667e+06 power_mw=233.68 period_ns=0.714 setup_slack_ns=0.013795 hold_slack_ns=0.004905 timed_endpoints=1.1672e+05 exceptions=9 excepted_endpoints=62 max_delays_ns=0.714
   SIGNOFF PASS iqit: 29 passed; not applicable: frozen, antenna, levels, faults, record

D11: the transpose macros' users
--------------------------------

Release 1.0's floorplan check listed one miss: the four macros of the second transpose column (``g_macro[4]`` to ``g_macro[7]``, pin edge west) had about 75% of their user pins east of their centre, 830 of 1,110 at ``g_macro[4]`` and 832 of 1,101 at ``g_macro[5]``.
``scripts/macro_users.py`` splits those users on run r20's placed DEF by the macro's pin group, by unit and by channel.
The transpose columns stand, from west to east, as column 5 (``g_macro[0]`` to ``[3]``, pins east), channel 6, column 6 (``[4]`` to ``[7]``, pins west), column 7 (``[8]`` to ``[11]``, pins east, back to back with column 6), channel 8 and column 8 (``[12]`` to ``[15]``, pins west); the macros go to the columns in name order, four to a column.

What it showed:

- Every user pin that the check counted was on one of two kinds of net: the macro's signal nets (write data and mask, write address and enable, read address and enable, read data), with 102 to 165 user pins for each transpose macro, and the net of its two clock pins, ``wclk`` and ``rclk``.
- Before the clock tree, the clock net of every transpose macro is the transpose unit's gated clock, one net that joins the unit's clock gate, all 1,005 of its registers and the 16 macros.
  It gave each transpose macro about 990 user pins, about 90% of the count, the same for every macro of a column.
  794 of them lie east of column 6's centre, because the unit's registers stand mostly in channel 8 and the capture registers of the second half there too.
- On the signal nets alone, the users of column 6 lie 66% to 70% west, on its pin side: all 64 read-data users (the capture multiplexers of ``capture[2]`` and ``capture[3]``) are in channel 6, west.
  The write and read address and enable users (about 7 a macro) are the shared drivers in channel 8; the write data and mask users are the repair buffers of the shared write bus, split between channels 6 and 8.
- So ``g_macro[4]`` and ``g_macro[5]`` did not differ from ``g_macro[6]`` and ``g_macro[7]``: all four read about 75% east, and the check printed only the first two.
  Neither the columns' assignment by name nor the back-to-back pair put column 6's logic in the wrong channel.

The cause was the check's rule, which counted the users of a clock net that serves every register of the unit, on both sides of every column, and says nothing about where a macro's data and control come from.
The rule now leaves out the nets of a macro's clock pins, which it finds by ``clock : true`` in the macro's Liberty view (commit ``af23863``), and the list of known misses is empty.
The floorplan was not changed.
``make check-floorplan-mirrored``, which CI runs on the placed design, mirrors the first transpose column the wrong way in a copy of the placed DEF and passes only if the check then fails on "macro pins face their users", naming ``g_macro[0]``, and on nothing else; it did (109 of 110 user pins east, pins west), on r20's placed design and in CI on the release commit.

User pins of each transpose macro on the same placement (r20 and r21), as the check counts them east and west of the macro's centre; "before" is release 1.0's rule, with the clock net, "after" the rule of 1.1, signal nets only:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pins
     - Before: east of all
     - After: west, east
     - After: share, verdict
   * - ``g_macro[0]`` to ``[3]``
     - east
     - 1,098 of 1,100; 1,093 of 1,094; 1,091 of 1,092; 1,095 of 1,096
     - 1, 109; 0, 104; 0, 102; 0, 106
     - 99% to 100% east, faces its users
   * - ``g_macro[4]``
     - west
     - 830 of 1,110 (miss)
     - 84, 36
     - 70% west, faces its users
   * - ``g_macro[5]``
     - west
     - 832 of 1,101 (miss)
     - 73, 38
     - 66% west, users on both sides
   * - ``g_macro[6]``
     - west
     - 829 of 1,101 (miss)
     - 76, 35
     - 68% west, users on both sides
   * - ``g_macro[7]``
     - west
     - 828 of 1,100 (miss)
     - 76, 34
     - 69% west, users on both sides
   * - ``g_macro[8]`` to ``[11]``
     - east
     - 845 of 1,118; 856 of 1,131; 870 of 1,141; 841 of 1,119 (75% to 76%)
     - 4, 124; 6, 135; 2, 149; 9, 120
     - 93% to 99% east, faces its users
   * - ``g_macro[12]`` to ``[15]``
     - west
     - 396 or 397 of 1,105 to 1,155 (64% to 66% west)
     - 115, 0; 143, 0; 164, 1; 117, 1
     - 99% to 100% west, faces its users

Over the whole block the check now finds 38 macros with at least 70% of their users on one side, all facing them, and 3 (``g_macro[5]`` to ``[7]``) with users on both sides; it found 29 and 12 before, with the four of column 6 wrong.
Placed setup at SS (+15.0 ps after placement repair), wire length and global routing (no overflow) are those of 1.0, since the layout is the same.

The ``coef_`` inputs in the views' check
----------------------------------------

Runs r15 and r19 found the ``coef_`` inputs within 1.2 ps of the views' check's tolerance.
Run r21 shows the same figures, port by port: ``coef_data[45]`` reads 8.8 ps worse in setup through the views than on the block (the bound is 10 ps) and 7.2 ps better in hold (the bound is 8 ps) at the slow corner, 7.2 and 6.6 ps at the typical one, 5.5 and 5.2 ps at the fast one, in ``func`` and ``shift`` alike.

The cause is in the layout, not in the views.
The ``coef_`` pins spread over the whole west edge, while the input buffers ahead of the port registers of ``u_coef_in`` stand in a band of the west channel: ``coef_data[45]`` enters at y 160.4 um and its buffer stands at y 75.1 um, and the longest such wire (``coef_data[39]``) runs 107 um.
The port's net then carries up to 22.1 fF (``coef_data[41]``; 17.6 fF at ``coef_data[45]``), where a short one carries under 1 fF.
The Liberty view gives that whole capacitance as the pin's, which is the load that the top's driver sees, and the top's driving cell (``BUFx4_ASAP7_75t_R``, as the constraints set it) takes it as one lumped load.
On the block, the timer reads the same net as an RC network and drives an effective capacitance that the wire's resistance shields: the driver's delay at ``coef_data[45]`` is 23.8 ps (rise, setup) and 17.9 ps (fall, hold) there, and 33.9 and 26.7 ps through the views, about 10 ps longer, of which the views' arcs inside the block give back 1 to 2 ps.
Over the 102 ``coef_`` ports the gap follows the pin capacitance closely (correlation -0.81 in setup and +0.83 in hold at SS), and the 10 ports under 5 fF stay within 0.7 ps.
A Liberty pin has no resistance, so the views cannot carry the shielding; they were not changed.
The gap makes the views pessimistic for setup and optimistic for hold at these ports, and the check's bounds hold it.
What would remove it is a port register, or its buffer, next to each pin, as the specification plans for every port; that is a change of the layout, listed as finding D12.

Before and after, against r19
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (1.0)
     - r21 (1.1)
   * - Setup at SS, both modes, sign-off
     - +13.8 ps (``func``; ``shift`` +102.1 ps)
     - +13.8 ps (``func``; ``shift`` +102.1 ps)
   * - Hold, both modes, sign-off
     - +4.9 ps (``shift`` at FF; +17.9 ps at TT)
     - +4.9 ps (``shift`` at FF; +17.9 ps at TT)
   * - Hold in ``func``, sign-off
     - +9.9 ps at FF, +20.2 ps at TT
     - +9.9 ps at FF, +20.2 ps at TT
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.70% (11.9 mV), 1.38% (9.67 mV)
     - 1.70% (11.9 mV at ``clkbuf_macro_20``), 1.38% (9.67 mV at a ``u_pass2`` flop)
   * - Core-domain skew, clock check
     - 47.4 ps
     - 47.4 ps
   * - ``clk`` and ``clk_axi`` insertion, clock check
     - 350.5 ps, 286.7 ps
     - 350.5 ps, 286.7 ps
   * - Hold cells, own check
     - 2.88% (7,984 cells, 505.5 um2)
     - 2.88% (7,984 cells, 505.5 um2)
   * - Utilization, own check
     - 63.1%
     - 63.1%
   * - Wire length, sign-off record
     - 1.2667 m
     - 1.2667 m
   * - DRC, sign-off
     - no judged marker, 258 rules on 128 of 640 windows
     - no judged marker, 258 rules on 128 of 640 windows
   * - Floorplan check on the placed design
     - one listed miss (D11)
     - every item passes, no listed miss
   * - Views read back in a top
     - ``func`` at the slow and fast corners
     - ``func`` and ``shift``, each at the slow, typical and fast corners

The r21 column is read from the run's sign-off report, its own-check output and its build; the r19 column from r19's record.
``make picture`` on r21's final layout drew the unit picture and the routed view byte for byte as r19 did (``r19-units.png``, ``r19-final.png``), so they are not committed again.

Views
-----

Release 1.1 adds the timing views of the ``shift`` mode at the three corners (``iqit_shift_slow.lib``, ``iqit_shift_typical.lib``, ``iqit_shift_fast.lib``), each written in a session of its own from the hand-off ``shift`` SDC without the driving cell, like the ``func`` views.
The ``func`` views alone cannot serve ``shift``: they give ``scan_en`` no arc, since ``func`` holds it at 0, and they time the AXI ports against the divided clock's insertion, where ``shift`` runs them on ``clk``.
``make views-check`` now reads both modes at the slow, typical and fast corners through the one-instance top, and compares each with the block at SS, TT and FF; all six pairs passed in r21.
The check was seen to fail on a copy of r20's views with the ``shift`` fast view replaced by the slow one (157 ports better and 145 worse in setup, 128 and 185 in hold, beyond the bounds) and on a copy with the typical ``func`` view replaced by the fast one (141 and 78 in setup, 176 and 126 in hold).

Own checks at placement
-----------------------

``make own-checks CHECK_STAGE=place`` on r21's placed database passed: reset, scan flush and cell checks ran and passed; the clock check and the idle-power check were not run, and the output says why (no clock tree before the ``cts`` stage; the idle target counts the tree's power).
Run r20 had run the idle-power check at place before that change: 20.4% (3.143 against 15.410 mW), failing, from a workload figure without the clock tree's buffers (55.485 mW on the final layout).
``make clock-check`` still fails, with a message, when the repaired database is missing.

Not checked, or missed
----------------------

- The ``coef_`` port registers stand up to 107 um from their pins (D12), against the specification's plan of a flop next to every port's pin.
- Sign-off's own RTL comparison rests 1,142 of 68,742 compare points on random simulation.
- Sign-off's DRC deck judges a draw of 128 of the die's 640 windows.
- Dynamic IR drop was not run.
