r11: power straps, placement repair, branch balancing and the whole sign-off run
================================================================================

Run r11 is ``make signoff`` on a clean clone of commit ``c2487ec``, built from nothing with 4 threads, with ``--record`` given to the sign-off command.
It changes four things against run r10.

- The M8 straps over the macros are 0.544 um wide instead of 1.6 um, with one column of cuts down to M5.
  The stack from M5 to M8 left an M6 landing as tall as the M8 strap is wide, and the deck allows 640 nm, which gave the 329 M6.W.2 markers of run r09.
  Two columns of V7 cuts in a 0.12 um M7 landing sat 5 nm from its sides, which gave the 89 V7.M7.EN.1 markers.
- Setup is repaired once placement is legal (``flow/place_repair.tcl``), so that the placed design meets the placement goal of -36 ps.
- The repair after routing balances the clock branches on extracted wires (``flow/clock_balance.tcl``).
  The tree builder had hung the eight clock gates at depths of two to five buffers on the root tree, and the routed trunks were faster than their estimate, so the branches had drifted apart by up to 40 ps.
  Each early branch now gets a chain of small buffers in front of its clock gate, until its latest sink comes nearest the domain's latest sink without passing it, and early macro clocks are brought within 50 ps of that sink.
- The IR check is fed only at the bumps (``signoff/iqit.bumps.toml``, written by ``scripts/bump_sources.py`` from the final DEF): 21 VDD and 24 VSS pads of 16 um on a 50 um pitch for each rail, each feeding the M9 straps of its net under it at three points.
  The generator stops on a DEF with no units, die area or M9 straps of a net (seen with an empty file).

A first try aligned the branches' mean flop arrivals instead.
It met the skew (55.4 ps) but pushed the pass-1 branch, whose own flops spread over 26 ps, to 387.6 ps of insertion, over the 380 ps limit, so the branches are now aligned on their latest sinks.

.. image:: r11-final.png
   :width: 480

.. list-table:: Flow, clean build
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Utilization
   * - place, before its repair
     - -128.4 (TNS -3,161)
     - 
     - 
   * - place
     - +20.4
     - -13.3, ideal clocks
     - 61.7%
   * - cts
     - +3.6
     - +10.0
     - 62.2%
   * - route
     - +4.1
     - +4.6
     - 62.5%
   * - repair
     - +3.9
     - +10.1
     - 62.7%

.. list-table:: Clock report after repair, late arrival at SS (ps)
   :header-rows: 1

   * - Group
     - Min
     - Max
     - Skew
   * - ``clk`` core domain, 20,214 flops and 73 SRAM clock pins
     - 319.1
     - 370.4
     - 51.4
   * - ``clk`` core domain before balancing (route stage)
     - 294.2
     - 368.6
     - 74.3
   * - ``clk_axi``, 422 flops
     - 307.8
     - 323.2
     - 15.4

The project's own checks on the final layout:

.. code-block:: text

   SLVT share     pass  14.0% of 113949 standard cells (15927; 9.1% of their area), at most 25%
   hold buffers   pass  2.73% of 17519 um2 cell area (7380 cells, 478.1 um2), under 7%
   utilization    pass  62.7% (17519 um2 cells and taps, 21192 um2 macros, core 61732 um2)
   idle power     pass  7.4% of the workload's standard-cell power (4.076 against 55.268 mW)
   SCAN FLUSH PASS      16 chains of 1,288 to 1,289 flops
   RESET XCHECK PASS

The whole sign-off run took 73 minutes with 6 jobs.

.. code-block:: text

   SIGNOFF FAIL iqit (not signed off): 25 passed; failed: ir, drc, slack, record
   FAIL  ir      drop/VDD: 16.458 % (at most 2.5), 115 mV at u_coef_tile/g_macro[5].u_sram/u_mem
                 drop/VSS: 15.361 % (at most 2.5), 108 mV at u_reorder/g_macro[5].u_sram/u_mem
   FAIL  drc     nothing fails under the pending rows iqit:drc:rule/M6.W.2 and rule/V7.M7.EN.1: remove the rows
   FAIL  slack   hold/shift/FF: -0.001224 ns, u_pass1/drain_value[1][5][2]$_DFFE_PP_/QN to
                 u_axi_lite/w_data[2]$_DFFE_PP_/SI; 1 of 68547 endpoints
   FAIL  record  nothing fails under the pending row iqit:record: remove the row
                 (19 figures were written to runs/signoff.csv)
   PASS  lock, size, placement, design, structure, grid, crossings, bench, coverage, lvs, equiv,
         electrical, parasitics, corners, macros, exceptions, constrained, clocks, sdc, rtl, power,
         gatesim, routing, mutants, goals

The narrower straps cleared both DRC rules of run r09, on the 128 of 640 windows that the deck sampled.

The IR drop is far over the limit once the bumps are the only feed points (run r09 read 1.34% with every M9 strap fed).
The voltage map shows the cell rails as low as the macros (0.60 V against 0.70 V at the edge rows beside the reorder column), so the loss is in the grid, not in the macro straps.
The core rows have no strap between the M2 rails and M9, so current reaches the M9 straps that no pad covers only along the cell rails.
The plan's M8 straps across the core are the fix, with the M2 stacks of the other rail stopping short of them; they change the floorplan stage, so they are left to the next pass.

The hold miss is a scan hop from the core domain into the AXI domain, which the flow's functional constraints never time at one clock; run r12 mends it.
