r09: first whole sign-off run
=============================

``signoff run signoff/iqit.toml`` ran whole on the final layout of run r07 (commit ``9c64dbf``, with the documents of ``41b8c94``), in a checkout without the locked copy beside it, so lock was not judged.
It took 67 minutes on 6 cores.

.. code-block:: text

   SIGNOFF FAIL iqit (not signed off): 24 passed; failed: structure, crossings, drc, record
   FAIL  structure    unread inputs: s_axi_araddr[1:0], s_axi_awaddr[1:0]
   FAIL  crossings    15 crossings in func and 17 in shift with no [[crossing]] entry (rst_n, s_axi_aresetn)
   FAIL  drc          rule/M6.W.2: 329 of 'Max. vertical width of M6 : 640nm' at (60.04, 89.13) and 326 more
                      rule/V7.M7.EN.1: 89 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ERROR record       runs/signoff.csv has no row for iqit
   PASS  size, design, placement, coverage, grid, bench, equiv, lvs, electrical, parasitics, slack,
         corners, macros, clocks, sdc, power, routing, gatesim, ir, mutants, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +13.2 ps
   * - Hold slack, func at FF / shift at FF
     - +12.1 ps / +2.9 ps
   * - Port skew
     - 20.0 ps
   * - Power on the workload
     - 233.0 mW, of which 193.1 mW macros (estimate from the typical-only macro views)
   * - IR drop
     - 1.34% (9.4 mV), fed over every M9 pin shape, not yet over the bumps alone
   * - Synthesized cells
     - 98,751

The two unread address bits and the reset crossings are listed in the sign-off configuration at commit ``624ec51``, with their reasons, and structure and crossings then pass on the same layout.
The DRC markers lie on the power grid's M6 straps over the macros, which are wider than the 640 nm that a vertical M6 shape may have, and on their V7 vias; the grid needs narrower M6 straps.
The IR figure must be judged again with the bumps as the only feed points, as the review's finding B2 asks.
