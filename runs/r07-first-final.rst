r07: first complete pass to GDS
===============================

Commit ``9c64dbf`` runs through every stage of the flow to a merged GDS: placement, clock tree, global route, detailed route, repair on extracted wires and the final stage.
Two faults of the earlier flow were found on the way.
The route-stage reports extracted parasitics but never read them back, so the figures of run r04 had no wires in them (re-timed from its own SPEF, r04 had -9.8 ps of setup and 93.7 ps of skew).
The route stage also failed on a clean route, because the router prints its count as ``0.``.
The global-route hotspot of r04 was the pass-1 channel, at 129% of its area while the edge channels stood under 10%, so the channels are now sized to one cell density, with soft blockages in front of the 64x256 pin edges.

.. image:: r07-final.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold cells
     - Utilization
     - Time on 4 threads
   * - place
     - -89.2 (TNS -2,292)
     - -13.8, ideal clocks
     - 0
     - 61.5%
     - about 3 min
   * - cts
     - +13.8
     - +10.0
     - 2,506, 1.04%
     - 62.2%
     - 217 s
   * - groute
     - +8.3
     - +9.9
     - 4,517, 1.73%
     - 62.3%
     - 81 s, overflow 0
   * - route
     - +4.2
     - +8.9
     - 4,517, 1.73%
     - 62.3%
     - 113 s, router DRC 0
   * - repair
     - +4.2
     - +12.3
     - 6,859, 2.50%
     - 62.5%
     - 76 s, router DRC 0
   * - final
     -
     -
     -
     -
     - 63 s

Clock report after repair, at SS with extracted parasitics (``scripts/clock_report.tcl``):

.. code-block:: text

   branch                flops macros    min   mean    max   skew  flops   slew
   u_icg_coef_tile        1467     16  273.1  314.4  324.8   51.7    8.1   51.2
   u_icg_dequant          2152      1  275.9  298.3  307.1   31.2   14.6   44.4
   u_icg_lfnst            1720      2  261.6  306.6  310.6   49.1    6.6   35.9
   u_icg_pass1            6109      3  278.8  315.7  322.8   44.0   17.8   56.6
   u_icg_pass2            6049      3  286.3  311.9  317.2   30.9   12.0   42.9
   u_icg_reorder           815     16  283.3  321.4  332.3   49.1    5.1   51.4
   u_icg_table_load        442      0  306.8  312.7  323.3   16.5   16.5   32.3
   u_icg_transpose         989     32  281.5  332.1  335.7   54.2    5.7   50.5
   (ungated)               471      0  302.8  307.2  311.0    8.2    8.2   37.4
   clk core domain       20214     73  261.6  312.6  335.7   74.1   43.2   56.6
   clk_axi                 422      0  293.7  299.8  302.6    8.9    8.9   33.6
   macro clock ahead of its input flops: min -12.1, mean 23.8, max 50.5 ps over 41 macros

Insertion is within 380 ps (336 ps) and ``clk_axi`` within 450 ps (303 ps), and hold cells are 2.5% of cell area against 7%.
The skew over the core domain is 74.1 ps against 60 ps.
The flops alone spread by 43.2 ps, and the branches with long trunks (``dequant``, ``lfnst``) arrive 25 to 40 ps ahead of the centre branches, which the macro leads widen.
Balancing the branches by their routed arrivals is the next step.

The placed slack is worse than in run r05 (-22.3 ps), because the wider pass channels move the multiplier lanes apart, and the placed figure of the multiplier stages swings by 60 to 100 ps with such changes.
The repair after the tree closes it, but the margin at placement is not held.

The project's own checks on the final layout of this run:

.. code-block:: text

   SLVT share     pass  14.1% of 112821 standard cells (15865; 9.2% of their area), at most 25%
   hold buffers   pass  2.50% of 17419 um2 cell area (6859 cells, 435.5 um2), under 7%
   utilization    pass  62.5% (17419 um2 cells and taps, 21192 um2 macros, core 61732 um2)
   SCAN FLUSH PASS      16 chains of 1,288 to 1,289 flops, 258 bits checked at each output
   RESET XCHECK PASS    every control output known after reset
   idle power     pass  7.3% of the workload's standard-cell power (4.007 against 54.724 mW), at most 15%, extracted parasitics

The idle-power figure replaces the 18.6% that a placement of the working tree had given with estimated parasitics and no clock tree.
