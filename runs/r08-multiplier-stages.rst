r08: multiplier stages tried and dropped
========================================

Run r07 placed at -89.2 ps, all on multiply paths in ``u_pass2``, ``u_dequant`` and ``u_lfnst``.
Five placements of the RTL of commit ``9c64dbf`` with changed multipliers were made to bring the placed figure within 36 ps.
None did, and the RTL stays as in r07.

.. list-table::
   :header-rows: 1

   * - Variant
     - Placed WNS at SS
     - Synthesized cells
     - Outcome
   * - none (r07)
     - -89.2 ps
     - 98,792
     - kept
   * - a register stage in the pass and LFNST products and in the dequantizer
     - -184 and -150 ps
     - about +9.5%
     - dropped, over the cell budget, and the accumulator loop became the worst path (-136.5 ps)
   * - carry-save tree and a written-out prefix adder in the pass and LFNST, two stages in the dequantizer
     - -95.0 ps
     - 102,669 (+3.9%)
     - dropped: multiply paths improved by 36 to 42 ps, but the transpose (-95.0 ps), the table loader (-87.1 ps) and the tile-to-pass enables (-66.6 ps) took their place
   * - as above with a coefficient copy for each lane
     - -149.2 ps
     - +315 cells
     - dropped

Synthesis builds every adder as a ripple-carry chain, and the placement stage repairs only slew and capacitance, so a 24-bit add alone takes 550 to 600 ps and the placed figure moves by 60 to 150 ps with any change of the netlist.
The repair after the clock tree closes these paths (r07: +4.2 ps after routing, and sign-off's slack check passes on the layout of commit ``9c64dbf``: 48 of 48 items).
The next attempt is in the flow rather than the RTL: a setup repair at the placement stage, or a faster adder architecture chosen in synthesis.
