r16: closure run on the smaller outline
=======================================

Run r16 is ``make signoff`` on a clean clone of commit ``466dce3``, built from nothing with 4 threads, with ``--record`` given to the sign-off command.
It is the first whole run after the changes of design review findings D1 to D9: the RTL without its unread registers, the outline set by the die-area goal, clock buffers moved off rail stubs, the LFNST assertion, the macro enable rules in the testbench and the clock check in the project's own checks.
It took 143 minutes, 47 of them for the flow and the project's own checks and 96 for the sign-off command at 4 jobs.

The run ended in SIGNOFF FAIL, on hold in shift mode alone.
Every other check passed, the ``die_area_um2`` goal among them (62,541 um2, within 62,050 to 63,050), and so did every own check.

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 1145 s
           fail hold/shift/TT: -0.002333 ns (at least 0), u_table_load/tbl_wdata[208]$_DFFE_PP_/QN to u_axi_lite/buffer[208]$_SDFFE_PP0P_/SI; 2 of 68523 endpoints miss, by 0.004222 ns in all
           fail hold/shift/FF: -0.005503 ns (at least 0), u_lfnst/queue_row[1][43]$_DFFE_PP_/QN to u_axi_lite/buffer[160]$_SDFFE_PP0P_/SI; 11 of 68523 endpoints miss, by 0.03463 ns in all
   PASS  goals        4 of 4 items passed, 0 s
   PASS  ir           2 of 2 items passed, 3840 s
   PASS  mutants      2 of 2 items passed, 5850 s
   SIGNOFF FAIL iqit (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Cause and fix
-------------

Every failing endpoint is the scan input of an AXI-domain flop whose chain comes from the core domain.
In shift mode the AXI flops get ``clk`` through the test mux and a tree of their own, which reached them at 214 ps at FF, against 167 ps at the LFNST's gated branch.
The flow put one ``HB1xp67`` (about 17 ps at FF) in front of each such scan input, and that left hold 5.5 ps short.
Two endpoints at TT and three at FF had no delay cell at all: their chain runs through a pair of inverters that timing repair had put on the flop's output, and the search for a hop's driving flop followed only buffers and delay cells.

``flow/scan_hold.tcl`` now puts two delay cells in front of a hop into the AXI domain (one stays on a hop out of it), and follows inverters when it looks for the driving flop.
On the same build from the repair stage on, the flow delays 295 hops by 443 cells, against 248 hops by 248 cells.
The sign-off slack check on that layout is recorded in the release run, which starts from a clean clone with this change.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Cells after synthesis (sign-off count)
     - 98,751
     - 94,793
   * - Registers after synthesis
     - 21,439
     - 20,628
   * - Die area
     - 62,840 um2
     - 62,541 um2 (goal 62,050 to 63,050)
   * - Utilization, own check
     - 62.7%
     - 63.1%
   * - Setup at SS, both modes, sign-off
     - +14.5 ps
     - +13.8 ps
   * - Hold in ``func`` at FF, sign-off
     - +10.5 ps
     - +10.2 ps
   * - Hold in ``shift``, sign-off
     - +10.5 ps at FF
     - -5.5 ps at FF, -2.3 ps at TT (fail)
   * - Static IR drop, ``VDD``
     - 1.93%
     - 1.70% (11.9 mV at ``clkbuf_macro_20``)
   * - Static IR drop, ``VSS``
     - 2.32% (16.2 mV at ``clkbuf_3_0_0_clk``)
     - 1.38% (9.7 mV at a pass-2 flop)
   * - Core-domain skew, clock check
     - 50.8 ps
     - 47.4 ps
   * - ``clk`` insertion, clock check
     - 354.9 ps
     - 350.4 ps
   * - ``clk_axi`` insertion, clock check
     - 312.6 ps
     - 286.8 ps
   * - Hold cells, own check
     - 2.71%
     - 2.81%
   * - SLVT share, own check
     - 14.6%
     - 13.1%
   * - Idle standard-cell power, own check
     - 7.4%
     - 7.3% (4.05 against 55.48 mW)
   * - Power in the workload, sign-off
     - 233.2 mW
     - 233.7 mW
   * - Mutants, sign-off
     - 96.7%, two survivors
     - 30 of 30 and 19 of 20 (control), one survivor
   * - Unused instances removed by the floorplan stage
     - 2,556
     - 0

The IR figures confirm the clock-rail change of finding D9.
The worst ``VSS`` point is no longer a clock buffer, and the worst ``VDD`` point is a macro clock buffer near the north edge.

Equivalence was proved in two steps, the synthesized netlist against the RTL (80 s) and the layout netlist against the synthesized one (80 s), both with ``scan_en`` at 0.
The sign-off command's own RTL comparison again rests 1,142 of 68,742 compare points on random simulation.

Not checked
-----------

- The hand-off views were written, but the integrator's check (``make views-check``) was added to ``make signoff`` after this commit and did not run here.
- Sign-off's DRC deck judges a draw of the die's windows, as in run r13.
- Because the run failed, its ``runs/signoff.csv`` was not committed.
