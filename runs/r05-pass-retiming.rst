r05: pass retimed for placement
===============================

Run r02 and the runs after it showed every failing placed path inside ``iqit_pass``: the Booth operand register fanned out to all 16 lane multipliers, and the drain chose its slot through a 32:1 multiplexer ahead of the butterfly adder.
Commit ``524506a`` registers the Booth digits as one-hot selects, keeps a copy of the coefficient and of the rounding seed for each pair of lanes, and gathers the next even and odd pair a step ahead from one-hot slot registers.
The design is cycle-identical, so the bench figures do not move.

.. image:: r05-place.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (pass of ``f66c0b7``, same flow)
     - After (commit ``524506a``)
   * - Setup WNS / TNS at SS
     - -119.8 / -22,509 ps
     - -22.3 / -664 ps
   * - Violating endpoints
     - 662
     - 70
   * - Hold WNS at FF, before the tree
     - -19.7 ps
     - -13.7 ps
   * - Synthesized cells
     - 
     - 98,792
   * - Placed cells, utilization
     - 115,353, 62.0%
     - 116,859, 62.7%
   * - Cells of each pass
     - 26,123 and 26,007
     - 26,885 and 26,605

The worst placed paths now lie outside the passes:

.. code-block:: text

   u_dequant/st5_low[2][11]   -> u_dequant/st6_upper_zero[2]   -22.27
   u_coef_tile/lfnst_rptr[1]  -> u_lfnst/u[5][13]             -21.66
   u_pass2/table_sel[1]       -> u_pass2/small_row[3][3]       -18.24
   u_lfnst/a_row[1]           -> u_lfnst/p_product[0][22]      -17.68

The placed slack is within the 36 ps (5% of the period) that the placement stage allows, and the repair after the clock tree closed a netlist 96 ps short in run r04.
Placements of near-identical netlists moved by 60 to 100 ps, because x1 cells drive long wires that nothing upsizes before the tree, so this margin is not robust.
Several variants were placed and dropped: a carry-save product with the add in the accumulator (-130.9 ps), a copy per lane (-187.9 ps), a carry-select accumulator (-215.9 ps) and a copy per four lanes (-96.2 ps).
