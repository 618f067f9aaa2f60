r02: first placement at full size
=================================

The block was placed on the designed floorplan with all 41 macros, the scan swap and 16 stitched chains, at the slow corner with OCV and uncertainty, before any clock tree.

.. image:: r02-place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 311.42 x 194.67 um (1.6:1), 60,624 um2
   * - Cells after placement
     - 112,519 including taps, 15,809 um2
   * - Utilization
     - 61.0%
   * - Setup WNS at SS
     - -186.7 ps
   * - Setup TNS at SS
     - -34,869 ps
   * - Hold WNS at FF (ideal clocks)
     - -16.0 ps
   * - Scan
     - 16 chains of 1,199 to 1,200 flops
   * - Floorplan check
     - all 23 checks pass
   * - ``signoff run --early`` on the placed DEF
     - lock, placement, exceptions, constrained and sdc pass

Every failing path lies inside ``iqit_pass``.
The worst start at the Booth-encoded operand registers and end at the product registers (``u_pass1/operand_two[6][3]`` to ``u_pass1/product_value[6][22]``, -187 ps).
One operand register feeds all 16 lane multipliers, so its buffer tree takes about 260 ps before the 16x8 multiply and the enable multiplexer, which take about 530 ps.
The next group runs from the drain slot select to the butterfly sum (``u_pass2/drain_slot[3]`` to ``u_pass2/total_value[15]``, -152 ps).
The reset, AXI and port paths have at least 64 ps to spare.

The fix goes into the RTL while it is cheap: a copy of the operand register for each group of lanes, the enable multiplexer taken off the multiplier path, and a shallower drain select.
This run was made from the RTL at commit ``a114b82`` with the working copy of the pass at the time.
