Azuma-IQIT integration notes
============================

Azuma-IQIT is the dequantizer and inverse transform of one VVC decoder pipe, a flat hard block in ASAP7 at 1.4 GHz with 41 SRAM macros, and each of the decoder's two pipes takes one instance.
It takes coefficient levels from the entropy decoder on its west edge and sends residuals to reconstruction on its east edge, and software loads its tables over an AXI4-Lite port on the north edge.
The ports and registers are specified in the *Azuma-IQIT interface*, and the design with its floorplan and budgets in the *Azuma-IQIT specification*.

Transform skip
--------------

You send a transform skip (TS) TU with ``TR_H`` and ``TR_V`` both at 3 (*Azuma-IQIT interface*, *TU descriptor*).
Its levels arrive in the same order and beats as those of any other TU of its size, and its residuals leave in the same order and framing.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/iqit/views/``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Contents
   * - Abstract
     - ``iqit.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` pins on the M9 straps that the bump pads cover, M1 to M8 blocked over the whole outline and M9 blocked between the supply pins
   * - Timing
     - ``iqit_slow.lib``, ``iqit_typical.lib``, ``iqit_fast.lib``; ``iqit_shift_slow.lib``, ``iqit_shift_typical.lib``, ``iqit_shift_fast.lib``
     - port arcs in ``func`` and in ``shift`` at SS, TT and FF from the extracted layout, each mode and corner written in a session of its own with its own libraries alone; only the ``shift`` views time ``scan_en``, which ``func`` holds at 0
   * - Constraints
     - ``iqit_func.sdc``, ``iqit_shift.sdc``
     - the block's constraints of each mode as the timer holds them on the final layout, with the port budgets as plain delays from the clock pin of one port register (``-reference_pin``) and the reason for each exception in a comment beside it
   * - Arrival tables
     - ``iqit_func_reference.tsv``, ``iqit_shift_reference.tsv``
     - the early and late clock arrival at each reference pin, and at the endpoint of each reset bound, at SS, TT and FF
   * - Netlist
     - ``iqit.v``
     - Verilog of the final layout, scan chains included
   * - Parasitics
     - ``iqit.spef``
     - extracted from the final layout, one file for every corner because the kit has one extraction model
   * - Layout
     - ``iqit.gds``
     - the final layout with its standard cells merged and the macros referred to by name
   * - Bump plan
     - ``iqit.bumps.toml``
     - the bump feed points that the IR-drop check assumed
   * - Clock report
     - ``clock.rpt``
     - insertion and skew at SS for each gated branch, the ``clk`` domain with its SRAM clock pins, and ``clk_axi``, each against its target, and the insertion at the ``clk`` pin

The SDCs read with the netlist and SPEF alone.
A top that times the block from its Liberty abstract has no reference pin, so it takes the pin's arrival at its corner from the arrival table.
Add it to an input delay (the late arrival to ``-max``, the early one to ``-min``) and subtract it from an output delay (the early arrival from ``-max``, the late one from ``-min``).
Take the early arrival at a reset bound's endpoint off the ``-ignore_clock_latency`` bound, and keep your global derates on the block's instance.

``make views-check`` reads the views back as your top will.
It builds a small top with one instance of the block, read from the LEF, the Liberty views of one mode at one corner and that mode's hand-off SDC, and compares the slack of every port with the block's own on its netlist and SPEF at the same corner: ``func`` and ``shift``, each at the slow, typical and fast corners (six pairs since release 1.1; the slow and fast ``func`` pairs since run r15).
It fails when a timed port has no path through the views, or when a port's slack through the views differs from the block's own (without the block's clock reconvergence credit, which a model cannot make) by more than 8 ps for the better or 10 ps for the worse, 50 ps at a reset.
Run it on the views you receive before you place the block.

Every data port's register stands within 10 um of its pin since release 1.2, so the port nets are short and the Liberty views give the ``coef_`` inputs 0.48 fF of pin capacitance at the median and 1.04 fF at most (``coef_data[3]``), against up to 22.1 fF in release 1.1 (review finding D12).
Through the views every data port reads within 0.6 ps of the block at each corner, in both modes (run r28).
The reset ports read 19.9 ps worse through the views than on the block at every corner, in both modes, against the check's bound of 50 ps at a reset, so the views are pessimistic there.

Placing the block
-----------------

The outline is 315.58 x 198.18 um (62,541 um2), and the core sits 1.08 um inside it on every side (313.42 x 196.02 um).
The floorplan sizes the core from the standard-cell area of run r13's routed design (17,513 um2) and the 21,192 um2 of macros at 63% utilization and 1.6:1.
Runs r16 to r28 were laid out on this outline, and run r13 on a core of 314.06 x 196.56 um.
The LEF of run r28, the release run of 1.4, is the reference.
It has the outline of every release since 1.0, and each interface stands in the band of its edge that release 1.2 gave it, beside its port registers.

Place the block unrotated, with the pipe running west to east, so that the streams face their neighbours and the M9 straps run north to south under your bumps.

.. list-table:: Pins by side (run r28, um from the die's south or west edge)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Side
     - Ports
     - Pins
     - Layer
     - Where
   * - west
     - ``coef_valid``, ``coef_ready``, ``coef_data[63:0]``, ``coef_first``, ``coef_last``, ``coef_desc[33:0]``
     - 102
     - M4
     - y 88.3 to 129.5, in a band of 68.5 to 129.7
   * - east
     - ``resid_valid``, ``resid_ready``, ``resid_data[63:0]``, ``resid_first``, ``resid_last``
     - 68
     - M4
     - y 83.7 to 119.3, in a band of 78.7 to 119.5
   * - north
     - ``s_axi_*`` (115, with ``s_axi_aresetn``) and ``axi_phase``
     - 116
     - M5
     - x 12.6 to 82.0, in a band of 12.5 to 82.1 (``axi_phase`` at 66.7)
   * - north
     - ``clk``, ``rst_n``
     - 2
     - M5
     - ``clk`` at x 155.8, within 2 um of the middle of the edge, and ``rst_n`` at x 70.7
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - M5
     - spread along the edge

The bands are fixed by the floorplan scripts, so a later release keeps each interface within its band, while the pins' order and places within the band follow the port registers and can change between layouts.
Take the pin places from the LEF that comes with each release.

The block uses every metal layer up to M9.
Signals route on M2 to M7, and clocks on M4 to M7.
The supply grid has M1 and M2 rails, M7 straps running north to south (0.544 um wide), M8 straps running west to east across the core (1.6 um) and M9 straps running north to south (1.944 um), all on a pitch of 6.48 um for each rail.
M8 and M9 carry nothing but the grid.
The abstract blocks M1 to M8 over the whole outline and M9 everywhere outside the supply pins, so your top routes no signal and no grid across the block.
Route around it, and feed it only through bumps on its M9 pins.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps that lie under the SoC's bump pads, 18 straps of ``VDD`` and 14 of ``VSS`` on the present outline.
The block's static IR drop was checked with the bumps as the only feed points, in the plan below.
Coordinates are from the south-west corner of the outline.

.. list-table:: Bump plan of the IR-drop check
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``VDD``
     - ``VSS``
   * - Pad and pitch
     - 16 um pads on a 50 um pitch
     - 16 um pads on a 50 um pitch
   * - Grid
     - centred on the outline
     - offset by 25 um in x and y
   * - Bumps
     - 21 (7 columns of 3)
     - 24 (6 columns of 4)
   * - Bump centres (um)
     - x from 7.79 to 307.79, y from 49.09 to 149.09
     - x from 32.79 to 282.79, y from 24.09 to 174.09
   * - Feed points
     - 162
     - 168

A pad feeds every M9 strap of its rail whose centre line lies under it, at three points 6 um apart along the strap.
These are the feed points of the committed bump plan for the present outline.
Run r13, on its slightly larger outline, had 153 on ``VDD`` and 168 on ``VSS``.
If your bumps lie elsewhere, the block's IR drop must be checked again with your feed points.

The limit is 2.5% of the supply on each rail (17.5 mV of 0.70 V at the typical corner of the check), counted from the bump feed points down to the cells.
It is the block's share only.
The drops of the levels add, so the SoC's budget must hold the package, the bumps and any grid of yours on top of these 2.5%.
The worst ``VSS`` point of run r13, 1.3 mV under the limit, was a clock buffer at the end of a rail stub.
The flow now moves such buffers next to a rail stack, and run r28 drops 1.72% on ``VDD`` (12.1 mV, at x 184.7, y 177.9 um) and 1.41% on ``VSS`` (9.84 mV, at x 204.4, y 43.7 um).

Clocks
------

``clk`` is the only clock input, 1.4 GHz (714 ps) in functional mode and 200 MHz (5 ns) in shift.
Balance your tree to the block's insertion at the ``clk`` pin, which is the mean clock arrival over the core domain's flops and SRAM clock pins.
It is 331.2 ps at SS with 5% OCV, with arrivals from 291.0 to 347.7 ps (run r28's clock check; 337.4 ps in release 1.2).
The port budgets count from that mean arrival, so with your tree balanced to it they apply at the pins.

The block divides ``clk`` by two for its AXI domain (``clk_axi``, 700 MHz), which has no port.
Its flops see ``clk_axi`` from 278.5 to 282.1 ps after the ``clk`` pin (same run).
Because ``clk_axi`` has no port, the Liberty views give the AXI ports' arcs against ``clk``.
Time them in your top against ``clk`` over two cycles (a multicycle path of 2 for setup and 1 for hold).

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
Each asserts asynchronously at any time and is released through a synchronizer inside the block.
A pulse of any width gives a full reset of its domain, so drive both pins glitch-free from the SoC's reset controller.
Inside the block each pin reaches its synchronizer within one core period, and no hold check applies to it.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - While it is asserted
     - After it is released
   * - ``rst_n`` alone
     - Every TU in flight is dropped, and ``coef_ready`` and ``resid_valid`` are 0 from the assertion. ``STATUS.CORE_RESET`` reads 1 within 3 ``clk`` cycles. Core registers and tables answer SLVERR, while ``ID``, ``STATUS`` and ``SCRATCH`` answer as usual. The tables keep their contents, and ``axi_phase`` keeps running.
     - ``coef_ready`` rises within 16 ``clk`` cycles, and a beat offered in that cycle is taken.
   * - ``s_axi_aresetn`` alone
     - The AXI transfer in flight is dropped with no response, and every AXI valid and ready output is 0 from the assertion. ``SCRATCH`` and the table word buffer are cleared. TUs keep flowing, and ``axi_phase`` keeps running.
     - The AXI port takes a transfer within 8 AXI cycles.
   * - both
     - ``clk_axi`` stops and ``axi_phase`` is 0.
     - The divider restarts in a new phase.

After power-up:

#. Start ``clk`` with both resets asserted.
#. Release both resets, in either order.
#. Wait for ``axi_phase`` to toggle and align the fabric to it.
#. Wait until ``STATUS.CORE_RESET`` reads 0 before the first table access.

The *Azuma-IQIT interface* (section *Resets*) gives the full behaviour.

Port budgets
------------

The budgets below are what the logic outside the block may use, counted from the mean clock arrival at the block's port registers.
Every port has a register next to its pin.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load, with 20 ps of setup and 10 ps of hold uncertainty and 5% OCV.
A minimum of 0 ps means that the hold check counts no delay outside the block.

.. list-table:: Port budgets by interface and mode (ps, maximum and minimum)
   :header-rows: 1
   :widths: 16 36 14 14 10 10

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Clock
     - Mode
   * - Coefficients
     - ``coef_valid``, ``coef_data``, ``coef_first``, ``coef_last``, ``coef_desc`` in, ``coef_ready`` out
     - 285, 0
     - 320, 0
     - ``clk``
     - ``func``
   * - Residuals
     - ``resid_ready`` in, ``resid_valid``, ``resid_data``, ``resid_first``, ``resid_last`` out
     - 285, 0
     - 320, 0
     - ``clk``
     - ``func``
   * - AXI phase
     - ``axi_phase``
     -
     - 320, 0
     - ``clk``
     - ``func``
   * - AXI4-Lite
     - every ``s_axi_`` port but ``s_axi_aresetn``
     - 785, 0
     - 785, 0
     - ``clk_axi``
     - ``func``
   * - Scan
     - ``scan_in`` in, ``scan_out`` out
     - 285, 0
     - 320, 0
     - ``clk``
     - ``func``
   * - Test
     - ``test_mode``, ``scan_en``
     - held at 0
     -
     -
     - ``func``
   * - Resets
     - ``rst_n``, ``s_axi_aresetn``
     - asynchronous
     -
     - ``clk``, ``clk_axi``
     - both
   * - Every data input
     - streams, AXI4-Lite, ``scan_in``, ``scan_en``
     - 2,000, 0
     -
     - ``clk``
     - ``shift``
   * - Every output
     - streams, AXI4-Lite, ``axi_phase``, ``scan_out``
     -
     - 2,000, 0
     - ``clk``
     - ``shift``
   * - Test
     - ``test_mode``
     - held at 1
     -
     -
     - ``shift``

The 285 ps and 320 ps budgets assume that the entropy decoder and reconstruction sit against the west and east edges.
The 785 ps AXI budgets allow a route across the fabric.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched after placement.
The stitch cuts the core into 16 stripes from west to east that hold equal numbers of scan flops, so no two chains differ by more than one flop.
Each chain runs north through the west half of its stripe and back south through its east half, so both of its ends lie near the south edge.
Run r28 has 16 chains, nine of 1,292 flops and seven of 1,291 (20,665 in all), and its scan flush passed a pattern through every one of them.
The length and flop order of each chain come from the build's chain list (``build/iqit/place/scan_chains.txt``), and the netlist holds the same order.

Hold ``test_mode`` at 1 for the whole scan test, and ``scan_en`` at 1 while shifting and 0 for capture.
``test_mode`` opens every clock gate and clocks the AXI domain from ``clk``, so all chains shift on ``clk`` at up to 200 MHz, and a load of 1,292 bits takes about 6.5 us.
In ``test_mode`` the reset synchronizers are bypassed and ``rst_n`` clears both domains, so hold ``rst_n`` high while shifting and use it as the reset of the scan test.
The reset synchronizers, the clock divider and the asynchronously cleared handshake flops are not on the chains.

Loading the tables
------------------

The SRAM tables are undefined after power-up, so software must load every table it uses before the first TU.
Load them while no TU is in flight (``STATUS.BUSY`` at 0), because a TU that runs during a write to its table gets undefined residuals.
The addresses, the word layout and the order of lane writes are given in the *Azuma-IQIT interface*, section *AXI4-Lite registers and tables*.
In short, you write the lanes of each word in order, and the write to the last lane answers once the word is in the RAM.
Both passes take the same DCT-II, DST-VII and DCT-VIII matrices.
A full load is about 1,500 writes for each pass, 2,048 for the LFNST kernels and 500 for the scaling lists.
A core reset alone keeps the tables, and an AXI reset alone clears the word buffer, so a word that was being written must then be written again from lane 0.

What rests on estimates
-----------------------

The kit's SRAM macros have a typical-only Liberty model and no layout.
The block is timed with that model at every corner, and the constraints derate the macros' own delays by 10% both ways.
The Liberty views were written with the same model, so every figure that runs through a macro or its clock pin is an estimate, in the block's own sign-off as much as in the views.
The GDS refers to the macros by name only, so the SoC's merge must supply their layout.

The macros' power in the IR-drop check is their Liberty power with the requirements' estimates added (0.5 mW for each 64x64, 1.0 mW for each 64x256 and 1.2 mW for each 256x128 macro).
Of the 233.4 mW that the check counted in the sustained workload, 193.3 mW is in the macros (run r28), so the drop figures are estimates as well.

Sign-off status
---------------

Release 1.4 is commit ``217a6e6``, signed off by run r28.
Run r28 built it from a clean clone to GDS and the views, and the whole sign-off run ended in SIGNOFF PASS with an empty pending list.
Release 1.4 has a new layout of its RTL, which holds transform skip and the mends of release 1.4, on the outline and pin bands of release 1.2.
The views you receive come from that run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 32 22

   * - Check
     - Limit
     - Result
     - Run
   * - Setup at SS, both modes
     - 0 ps
     - +11.1 ps (``func``; ``shift`` +98.0 ps)
     - r28
   * - Hold at TT and FF, both modes
     - 0 ps
     - +5.0 ps (``func`` at FF; ``shift`` +10.9 ps)
     - r28
   * - Static IR drop
     - 2.5% per rail
     - 1.72% ``VDD``, 1.41% ``VSS``
     - r28
   * - DRC
     - no judged marker
     - none judged, on a draw of 128 of the 640 windows
     - r28
   * - ``clk`` skew at SS
     - 60 ps
     - 56.7 ps
     - r28 clock check
   * - ``clk`` insertion at SS
     - 380 ps
     - 347.7 ps
     - r28 clock check
   * - ``clk_axi`` insertion at SS
     - 450 ps
     - 282.1 ps
     - r28 clock check
   * - Scan flush
     - every chain
     - pass, 16 chains of 1,291 or 1,292 flops
     - r28
   * - Four-state reset
     - no control output unknown
     - pass on the RTL and the synthesized netlist, resets of 32 and 4 cycles
     - r28
   * - Equivalence
     - proof
     - synthesized netlist equal to the RTL, layout netlist equal to the synthesized one
     - r28
   * - Views read back in a top
     - every timed port
     - pass, ``func`` and ``shift`` at the slow, typical and fast corners
     - r28

A proof of the layout netlist straight against the RTL stayed undecided (run r16 layout), so the layout netlist is proved against the synthesized netlist and that one against the RTL.

These were not run:

- dynamic IR drop, since the check is static,
- DRC over the whole die of the full layout, since the sign-off deck judges a draw of 128 of the die's 640 windows (the grid alone was checked over the whole die in run r13),
- DRC and LVS inside the macros, which have no layout,
- a full proof in the sign-off's own RTL comparison, which rests 1,154 of its 68,901 compare points on random simulation (run r28).

Outside the block
-----------------

The block takes the levels of TUs coded with a transform and returns their residuals.
These VVC tools are done elsewhere in the decoder:

- BDPCM, with its own dequantization and residual path,
- sign data hiding and the parsing of levels, which the entropy decoder resolves before the levels arrive,
- the choice of transform types (implicit and explicit MTS, SBT) and of the LFNST set and transpose flag, which arrive in the descriptor,
- the split of a CU into TUs (ISP, SBT positions, maximum transform size),
- joint Cb-Cr residual derivation, chroma residual scaling of LMCS and the adaptive colour transform,
- prediction, reconstruction and its clipping.
