r01: first synthesis at full size
=================================

The first synthesis of the whole block at ``LANES`` = 16 gave 92,515 cells, from the RTL as it was first put together.
The same run at commit ``cf1af2e``, with the finished dequantizer and LFNST and the shorter pass, gives the figures below.
Synthesis keeps registers by name, so the count includes registers that a default run would merge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_pass1``
     - 27,471
   * - ``u_pass2``
     - 26,956
   * - ``u_dequant``
     - 13,206
   * - ``u_lfnst``
     - 9,871
   * - ``u_coef_tile``
     - 6,507
   * - ``u_transpose``
     - 3,750
   * - ``u_reorder``
     - 2,960
   * - ``u_table_load``
     - 2,445
   * - ``u_axi_lite``
     - 1,460
   * - ``u_coef_in``
     - 804
   * - ``u_resid_out``
     - 508
   * - ``u_clk_rst``
     - 58
   * - ``u_ctrl``, top and clock gates
     - 44
   * - Total
     - 96,040

The netlist has 19,994 registers and 34,697 um2 of area, of which 21,192 um2 are the 41 macros, so the standard cells take about 13,500 um2.

``LANES`` stays at 16.
The count is above the 80,000 of the plan but below the 100,000 at which the plan lowers ``LANES``, and the sign-off ceiling of the limits (1.5 times 160,000) is far away.
At 8 lanes the unit trial syntheses give about 22,000 cells for each pass instead of 27,000, which would bring the block near 80,000, but 32-point DCT-II then takes two cycles an input and the sustained workload falls to about 510 residuals per 1,000 cycles, below the 534 that the limits require.
The two passes are 57% of the cells.
About 10,000 of their cells are enable multiplexers on registers that hold while the pipeline stalls.
