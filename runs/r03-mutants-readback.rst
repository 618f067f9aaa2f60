r03: mutants stopped on table read-back
=======================================

The first mutation run stopped before drawing any mutant, because the testbench did not pass on the RTL as the mutation flow reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 71 s
   error run: with no mutant on, run test=transforms of iqit_tb does not pass on the RTL as Yosys reads it
   check failed: read 0x1000 (word at 0x1000 lane 0) read-back with the pipe idle: 0x00000000, expected 0x18c8cf00
   read-back with the pipe idle: 5632 table lanes read back in 67584 cycles, 4936 wrong

Only byte 0 of lane 0 of each word came back.
The word buffer of the AXI slave was written with ``buffer[32*table_lane + 8*b +: 8]``, where ``table_lane`` has 3 bits, and that reading sized the product to the narrow operand, so every byte landed in bits 7:0.
The same form chose the read lane in the table loader.
Both now loop over constant lane numbers and compare, which every reading sizes alike.

After the fix at commit ``cf1af2e`` the bench passes in both readings, and the mutation run passes (349 s on 8 cores) with these survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
   * - ``u_lfnst.ram_ce``: ``rows_next != 0`` stuck at 1 (two draws)
     - the kernel macros read while idle
   * - ``u_reorder.read_enable``: stuck at 1
     - every reorder macro reads when one does
   * - ``u_pass2.side_read`` stuck at 1
     - a side read of the pass-2 matrix macros while idle
   * - ``u_ctrl.transpose_enable``: reset window inverted
     - the transpose gate is open while idle and closed in reset unless a neighbour is busy

The first four change only macro reads whose data no output uses, so they cost power and nothing that a port shows.
No test at the ports can catch them, and they are listed here as known weaknesses of the bench.
The fifth leaves the transpose without a clock during a reset in which neither it nor pass 1 is busy, which happens only when it holds no TU, so it has nothing to clear.
It too is listed as a weakness.
