Azuma-IQIT integration notes
============================

Azuma-IQIT is the dequantizer and inverse transform of one VVC decoder pipe, a flat hard block in ASAP7 at 1.4 GHz with 41 SRAM macros.
Each of the decoder's two pipes takes one instance.
The block sits between the entropy decoder (west) and reconstruction (east), with its AXI4-Lite table port, clock and resets on the north edge and scan on the south edge.
The ports, registers and tables are specified in the *Azuma-IQIT interface*, and the design, floorplan and budgets in the *Azuma-IQIT specification*.

Views
-----

The Makefile builds every view from the repository's own checkout.
``make final`` writes the GDS, DEF, netlist and SPEF into ``build/iqit/final/``, ``make views`` collects them with the abstract LEF, the Liberty views and the SDCs in ``build/iqit/views/``, and ``make clock-report`` writes the clock report of the repaired layout into ``build/iqit/repair/clock.rpt``.
The clock report fails when the skew or an insertion misses its target.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - the routed block with its standard cells merged
   * - LEF
     - abstract with the outline, pins, M1 to M7 blocked over the core, and the M8 and M9 straps as ``VDD`` and ``VSS`` pins
   * - Liberty
     - abstract of the port timing at SS, TT and FF, in ``func``, each written in a session with that corner alone
   * - Netlist
     - Verilog of the routed block, scan chains included
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``; both source the sign-off command's ``sdc.tcl`` for the port budgets, so a resolved copy is needed where that file is absent
   * - Clock report
     - insertion (least, mean and latest arrival) and skew at SS for each gated branch, the whole ``clk`` domain with its SRAM clock pins, and ``clk_axi``, with a pass or fail against each clock target

The kit's SRAM macros are abstracts with a typical-only Liberty and no layout.
The GDS refers to them by name, and every timing figure that runs through them, the Liberty abstract's included, is an estimate.

Clocks
------

``clk`` is the only clock input, 1.4 GHz (714 ps), at the middle of the north edge.
The block divides it by two for its AXI domain (``clk_axi``, 700 MHz), which has no port.
Insertion inside the block is at most 380 ps for ``clk`` and 450 ps for ``clk_axi``, given in the clock report.
The clock report also gives the insertion at the ``clk`` pin that the SoC's tree balances the block to, the mean arrival over the core domain's flops and SRAM clock pins: 338.1 ps at SS with 5% OCV (304.1 to 354.9 ps) on the layout of run r13.

``axi_phase`` is 1 in the ``clk`` cycle that ends on a rising edge of ``clk_axi``.
The fabric clocks its side of the AXI4-Lite port at 700 MHz in phase with ``clk_axi``.
It can run that side on ``clk`` with ``axi_phase`` as its clock enable, or keep its own 700 MHz clock and align its divider to ``axi_phase``.
Either way, an AXI input is sampled, and an AXI output changes, only on a rising edge of ``clk`` that follows a cycle with ``axi_phase`` at 1.

``axi_phase`` keeps running through a reset of either domain alone.
With both resets asserted the AXI clock stops and ``axi_phase`` is 0.
The divider restarts in a new phase when either reset is released, so the fabric must align again after both resets have been asserted together.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain, both active low.
Each may assert at any time and is synchronized inside the block on release.
The pins are bounded to one core period from the pin to the synchronizers, with no hold check, so drive them glitch-free from the SoC's reset controller.

After power-up:

#. Start ``clk`` with both resets asserted.
#. Release both resets, in either order.
#. Wait for ``axi_phase`` to toggle and align the fabric to it.
#. The AXI port takes a transfer no later than 8 AXI cycles after ``s_axi_aresetn`` rises, and ``coef_ready`` rises no later than 16 ``clk`` cycles after ``rst_n`` rises.

A core reset alone drops every TU in flight and holds ``coef_ready`` and ``resid_valid`` at 0 from its assertion, and the tables keep their contents.
An AXI reset alone drops the AXI transfer in flight without a response and holds every AXI valid and ready output at 0, while TUs keep flowing.
The interface gives the full behaviour of each.

Ports and pins
--------------

Port budgets count from the mean clock arrival at the block's port registers.
Each port has a register next to its pin, so the SoC sees the budget at the pin.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Side
     - Ports
     - Clock
     - Budget outside the block
   * - west
     - ``coef_`` (valid, ready, data, first, last, desc)
     - ``clk``
     - 285 ps input, 320 ps output
   * - east
     - ``resid_`` (valid, ready, data, first, last)
     - ``clk``
     - 285 ps input, 320 ps output
   * - north
     - ``s_axi_`` (AXI4-Lite, 32-bit data, 16-bit address)
     - ``clk_axi``
     - 785 ps each way
   * - north
     - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``axi_phase``
     - ``clk``
     - ``axi_phase`` 320 ps output
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 2.0 ns each way in ``shift``

The 285 ps and 320 ps budgets assume the entropy decoder and reconstruction sit next to the west and east edges.
The 785 ps AXI budgets allow a route across the fabric.

Power
-----

The block's grid has straps on M7 and M9 (north to south) and M8 (east to west), and signals use only M1 to M7; M8 and M9 carry only the grid.
The M9 straps are 1.944 um wide on a pitch of 6.48 um for each rail.
The SoC's bumps land on the block's M9 straps, 16 um pads on a 50 um pitch for each rail.
The block's IR drop is analysed with each bump fed at every M9 strap of its rail whose centre line lies under its pad, 21 bumps on VDD and 24 on VSS.
If the SoC places bumps differently, the block's IR drop must be checked again.

The block's share of static IR drop is 2.5% of the supply on each rail, counted from the bump feed points.
The package and bump drop of the SoC come on top of it.
The macro powers in the block's analysis are estimates (0.5 mW for each 64x64, 1.0 mW for each 64x256 and 1.2 mW for each 256x128 macro).

Scan
----

The block has 16 scan chains, balanced to within one flop, about 940 flops each, stitched after placement.
The chain order is in the hand-off netlist.
Hold ``test_mode`` at 1 for the whole scan test, and ``scan_en`` at 1 while shifting and 0 for capture.
``test_mode`` opens every clock gate and clocks the AXI domain from ``clk``, so all chains shift on ``clk`` at up to 200 MHz.
In ``test_mode`` the reset synchronizers are bypassed and ``rst_n`` clears both domains, so hold ``rst_n`` high while shifting and use it as the reset of the scan test.
The reset synchronizers, the clock divider and the asynchronously cleared handshake flops are not on the chains.

Loading the tables
------------------

The SRAM tables are undefined after power-up, and software must load every table it uses before the first TU.
Load them while no TU is in flight (``STATUS.BUSY`` at 0), because a TU that runs during a write to its table gets undefined residuals.

#. Release both resets and wait until ``STATUS.CORE_RESET`` reads 0.
#. Check that ``ID`` reads 0x4951_0100.
#. For each word of a table, write its lanes in order, 0 to 7 (0 to 3 for LFNST), each a 32-bit aligned write.
   The write to the last lane answers only once the word is in the RAM.
#. Load the DCT-II, DST-VII and DCT-VIII matrices into both passes, with the same contents.
#. Load both LFNST RAMs, and the scaling lists if any TU uses them.
#. Optionally read words back, which returns the RAM's contents.

A full load is about 1,500 writes for each pass, 2,048 for LFNST and 500 for the scaling lists.
A core reset alone keeps the tables, so they need no reload after it.
An AXI reset alone clears the word buffer, so a word that was being written must be written again from lane 0.

Outside the block
-----------------

The block takes the levels of TUs coded with a transform and returns their residuals.
These VVC tools are done elsewhere in the decoder:

- transform skip and BDPCM, with their own dequantization and residual paths,
- sign data hiding and the parsing of levels, which the entropy decoder resolves before the levels arrive,
- the choice of transform types (implicit and explicit MTS, SBT) and of the LFNST set and transpose flag, which arrive in the descriptor,
- the split of a CU into TUs (ISP, SBT positions, maximum transform size),
- joint Cb-Cr residual derivation, chroma residual scaling of LMCS and the adaptive colour transform,
- lossless coding with the transform bypassed,
- prediction, reconstruction and its clipping.
