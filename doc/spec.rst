Azuma-IQIT specification
========================

Azuma-IQIT is the dequantizer and inverse transform of one VVC decoder pipe.
It takes the coefficient levels of one transform unit (TU) at a time from the entropy decoder, dequantizes them, applies the inverse LFNST to the intra TUs that use it, runs two separable inverse transform passes and sends residuals to reconstruction in 4x4 order.
Each of the decoder's two pipes holds one copy, and each copy sustains 4K60 4:2:0 on its own.
The block is one flat level, ``iqit``, in ASAP7 at 1.4 GHz, with 41 SRAM macros and about 97,000 standard cells after synthesis (see `Size and LANES`_).

What you see at the ports and registers is given in the *Azuma-IQIT interface*, and the streams between units in *Unit interfaces*.
This document gives the design behind them, its floorplan and clocking, and the sizes and margins that the implementation must meet.

Data flow
---------

A TU enters on ``coef_`` as beats of four 16-bit levels, in reverse coding order, with its descriptor on the first beat.
``iqit_coef_in`` registers each beat next to its pins and holds a skid buffer and the descriptor queue.

``iqit_dequant`` has four lanes, one for each level of a beat.
Dependent quantization runs one state through the TU in the order the levels are sent, so the four levels of a beat go through four chained lookups of a single state register in one cycle.
The lanes then apply the scaling factor (16, or an unsigned entry of 1 to 255 from the scaling list macro), the level scale with its power of two, rounding, the shift and the 16-bit clip.
The scaling list words that a TU needs (its two words, and word 0 for a DC value) are read while its first beats pass, so later beats wait on no macro read.

``iqit_coef_tile`` holds two banks of four two-port 64x64 macros.
The dequantizer fills one bank with masked 16-bit writes while the other feeds the LFNST and pass 1.
For an intra TU with a secondary transform, ``iqit_lfnst`` reads up to 16 coefficients from the bank, multiplies them by the 8-bit kernel of the TU's set and index, and writes 16 or 48 results back into the same bank, placed by the transpose flag.
Kernel rows are read two at a time, one from each kernel macro.

The two passes are one module, ``iqit_pass``, used as ``u_pass1`` (columns) and ``u_pass2`` (rows).
They follow the HEVC design of "VLSI Design of 2D IDCT Architecture for HEVC" (Chen, Hong, He and Mao).
As in its section 3.1, a pass takes one input coefficient per cycle, and every output of a vector is built from the same inputs, so each output keeps its own accumulator while the inputs stream past.
As in its section 3.2, outputs ``n`` and ``N - 1 - n`` of DCT-II share the magnitude of every product, so each output pair has an even and an odd accumulator, and one butterfly gives both outputs.
One of the two waits a cycle in a register, so that outputs leave one a cycle.
Unlike the reference, the products come from multipliers fed by the matrix macros rather than from shift-and-add constants, because the tables are loaded by software.
DST-VII and DCT-VIII have no such symmetry and use one accumulator for each output.
Pass 1 clips to 16 bits after its rounding, and pass 2 applies the final shift and clip.
A transform skip (TS) TU passes both passes untransformed, as described in `Transform skip`_.

``iqit_transpose`` holds four quarters of 1,024 samples in 16 macros.
A TU takes as many quarters as its pass-1 output needs (``Wc * H`` samples), so pass 1 can run up to three TUs ahead of pass 2, as with a 32x32 luma TU followed by its two 16x16 chroma TUs.
``iqit_reorder`` turns the rows of pass 2 into 4x4 blocks in the order of the interface, and ``iqit_resid_out`` holds the registers of the ``resid_`` port.

``iqit_ctrl`` schedules TUs and owns the buffer handoffs between units.
``iqit_table_load`` serves table reads and writes in the core domain over a registered bus to the nine table macros, and ``iqit_axi_lite`` is the AXI4-Lite slave on ``clk_axi``.
``iqit_clk_rst`` holds the clock divider, the test clock mux, the reset synchronizers and ``axi_phase``.

Units
-----

The units of the data path are listed west to east in the order of the data flow, which is also the order of the macro columns.
The control units follow, and sit along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 46 22 8

   * - Unit
     - Function
     - Macros
     - Gate
   * - ``iqit_coef_in``
     - input register, skid buffer, descriptor queue
     -
     - no
   * - ``iqit_dequant``
     - dependent quantization state, QP scaling, scaling list, rounding, 16-bit clip, four levels a cycle
     - 1 x ``fakeram7_64x256``
     - yes
   * - ``iqit_coef_tile``
     - coefficient tile, two banks of four, masked 16-bit writes
     - 8 x ``fakeregfile_64x64``
     - yes
   * - ``iqit_lfnst``
     - inverse LFNST, up to 16 inputs to 16 or 48 outputs, written back to the tile
     - 2 x ``fakeram_256x128``
     - yes
   * - ``iqit_pass`` (``u_pass1``)
     - column pass, even and odd accumulators, shift and clip to 16 bits
     - 3 x ``fakeram7_64x256``
     - yes
   * - ``iqit_transpose``
     - transpose buffer in four quarters allocated by TU size
     - 16 x ``fakeregfile_64x64``
     - yes
   * - ``iqit_pass`` (``u_pass2``)
     - row pass, final shift and clip
     - 3 x ``fakeram7_64x256``
     - yes
   * - ``iqit_reorder``
     - output reorder into 4x4 blocks
     - 8 x ``fakeregfile_64x64``
     - yes
   * - ``iqit_resid_out``
     - output registers
     -
     - no
   * - ``iqit_ctrl``
     - TU scheduler, buffer ownership, clock gate enables
     -
     - no
   * - ``iqit_table_load``
     - table accesses in the core domain
     -
     - yes
   * - ``iqit_axi_lite``
     - AXI4-Lite slave, registers, table word assembly
     -
     - no (``clk_axi``)
   * - ``iqit_clk_rst``
     - divider, test clock mux, reset synchronizers and stages, ``axi_phase``
     -
     - no

Every cell that a unit must not leave to synthesis stands in a wrapper: ``iqit_sram_2p64x64``, ``iqit_sram_1p64x256``, ``iqit_sram_1p256x128``, ``iqit_icg``, ``iqit_clk_mux`` and ``iqit_sync``.
A two-port tile, transpose or reorder macro is clocked on both ports by the branch of the unit that owns it, because its Liberty times writes to ``wclk`` and reads to ``rclk``.

Size and LANES
--------------

The top's parameter ``LANES`` sets the multiplier lanes of each pass and of the LFNST.
It is 16, which gives 96,827 standard cells, 20,681 of them flops, and 13,666 um2 of standard cells after synthesis, besides the 41 SRAM macros (run r28; the count is the sign-off command's ``synth_cells``).
The plan estimated about 80,000 standard cells, and the two passes alone now hold 55,590.
You can set it from 8 to 16, but below 16 the block does not sustain 534 residuals per 1,000 cycles, so two pipes then share one 4K60 stream, as the requirements accept.
A 32-point DCT-II input adds a product to each of 16 output pairs, so at 12 lanes, as at 8, it takes two cycles, and a 64-point input takes three or four.
The workload run measures 726.2 residuals per 1,000 cycles at 16 lanes and 502.0 at 8 (run r28).
Flat sign-off on this machine fits about 110,000 cells, so a trial synthesis above 100,000 cells lowers ``LANES``, below 8 if need be.
The locked ceiling of 160,000 cells is twice the estimate and does not replace this rule.

Inverse LFNST
-------------

``iqit_lfnst`` takes the ``nIn`` inputs of a TU from the tile and reads the kernel rows in output order, up to three ahead, from the two kernel macros in turn.
Each row then passes four registered stages: the products, the sums of four, the total (started at 64 for the rounding) and the shift and clip into the output register.
Below 16 lanes a 16-input row takes two cycles, and its second half adds to the total of the first.

The output register never holds an output for a second cycle.
The tile counts the LFNST TUs it has started, counting each one before its first input leaves and releasing it with its last output, and it takes an output in every cycle in which that count is not 0.
No stage behind the output register ever waits, therefore, and the second half of a split row always follows the first in the next cycle.
Each total leaves the total register at the next edge, into the output register or, for a first half, into the total of its second half.
In a cycle in which no new sum arrives, the total register holds nothing that is read again, so whether it loads at that edge cannot be seen at the ports.
No port sequence, table access or stall of either stream reaches a hold, at any ``LANES``.
An assertion in ``iqit_lfnst`` stops the simulation at any edge where a total is held, so every testbench run on the RTL checks this rule.
The testbench itself reads only the ports and the macro pins, because the sign-off command fails a testbench that reaches inside the design.
The mutant that loads the total register in every cycle (``q_move`` stuck at 1 at that load) is therefore equivalent, and it stays a listed survivor of the mutants check.

Transform skip
--------------

On a TU of at most 32x32 samples, each pass treats a direction whose transform field is 3 as a one-point transform.
Each input is then a vector of its own, with a weight of 1 and no output shift, which is the path that pass 1 already takes for a TU one sample high.
The tile marks every TS input as the first and last of its vector, and so does the transpose for pass 2.
Pass 1 therefore writes its input unchanged into the transpose, in the same order and count (``Wc * H``) as a column pass, and pass 2 sends it on unchanged to the reorder.
No pass reads its matrix tables for a TS TU, and no new weight source or register is needed.
The coded region of such a direction is its whole side, in the dequantizer, the tile and the transpose alike.
On a TU with a side of 64, a field of 3 is read as a DCT-II with a coded region of 16 in that direction.
No TU with a field of 3 therefore takes more transpose quarters than a DCT-II TU of its size.

The dequantizer applies the TS scaling (``rect`` 0, shift 10, no dependent quantization) where both fields are 3.
It keeps its position generator, so TS levels arrive in the same order as the levels of other TUs.

Each unit decides by its own direction, so an invalid TS descriptor still gives every unit the same sample counts, and the block goes on.

- A 3 in only one field passes that direction untransformed and transforms the other, with the scaling of a transformed TU.
- TS with a side of 64 runs a DCT-II in each direction with a field of 3, with a coded region of 16 there.
- TS with an ``LFNST_IDX`` other than 0 skips the LFNST, which runs only with DCT-II in both directions.

Dependent quantization is off for a TS TU, so the order of its levels matters only for their positions.
A TS TU costs one cycle a sample in each pass, as a DCT-II TU of its size does (see `Throughput`_).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Name
     - Kind
     - Value
   * - ``clk``
     - clock on port ``clk``
     - 714 ps in ``func``, 5 ns in ``shift``
   * - ``clk_axi``
     - generated clock, ``clk`` divided by two
     - 1,428 ps, ``func`` only
   * - ``func``
     - mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``test_mode`` = 1, ``scan_en`` free

The divider is a flop in ``iqit_clk_rst``, clocked from the root of ``clk`` ahead of the unit gates and outside the core skew group.
``clk_axi`` is defined on the output of the test clock mux that follows it (``u_clk_rst/u_clk_mux/u_mux/Y``), never on the flop.
In ``test_mode`` the mux passes ``clk`` to the AXI domain, so every chain shifts on one clock.
``clk_axi`` is generated from ``clk``, so paths between the domains are synchronous, are timed at the nearest edge pair (714 ps) and need no synchronizer.

``axi_phase`` is a core-domain flop that is 1 in the ``clk`` cycle that ends on a rising edge of ``clk_axi``.
It follows the divider and is not reset by the core reset.
It is 0 only while the divider is held, which happens only while both resets are asserted.
The fabric uses it to align its 700 MHz side to the block (see *Azuma-IQIT integration notes*).

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain.
Each asserts asynchronously and is released through a two-flop synchronizer (``iqit_sync``) in its own domain.
ASAP7's scan flops have no asynchronous reset, so every other flop resets synchronously.

Distribution
~~~~~~~~~~~~

After each synchronizer two more flops drive every synchronous reset.
A synchronizer's output falls at any point of a cycle when its reset asserts, so a synchronous-reset flop fed from it directly could go metastable, or take its reset a cycle apart from its neighbour.
The two flops give the assertion a full cycle to settle before any synchronous reset sees it.
The second filter flop stays asserted until 8 cycles after the first filter flop releases in the core domain, and 2 AXI cycles after it in the AXI domain, so a pulse of any width on ``rst_n`` or ``s_axi_aresetn``, down to a glitch that the asynchronous clear catches, gives a full reset.
The first filter flop clears that count, so the count is known after any reset, also in a netlist simulation that starts with every flop unknown.
In the core domain two registered stages then carry the reset about 15,000 flops wide: one trunk flop in ``iqit_clk_rst``, and replicated copies placed with the units, each driving a few hundred flops through a buffer tree within one cycle.
The AXI domain has few flops, and its second flop drives them directly.
The filter and distribution flops are scan flops.
In ``test_mode`` the synchronizers are bypassed and ``rst_n`` clears both domains, so the tester controls every reset.

The divider is held through a synchronizer of its own on ``clk``, cleared while ``rst_n`` and ``s_axi_aresetn`` are both low.

.. list-table:: Core reset timing in ``clk`` edges
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - pin
     - synchronizer output low at once, release flop cleared, ``coef_ready`` and ``resid_valid`` cleared at once
     - synchronizer released
   * - 1
     - first filter flop asserted
     - synchronizer first flop high
   * - 2
     - second filter flop asserted, unit gates open
     - synchronizer output high
   * - 3
     - trunk asserted
     - first filter flop released
   * - 4
     - copies asserted
     -
   * - 5
     - every unit flop takes its reset
     -
   * - 11
     -
     - second filter flop released
   * - 12
     -
     - trunk released
   * - 13
     -
     - copies released, units leave reset
   * - 14
     -
     - release flop set, ``coef_ready`` set, a beat offered in the next cycle is taken

A synchronizer may resolve a cycle late, so ``coef_ready`` rises 14 or 15 edges after ``rst_n`` rises, whatever the width of the pulse, within the 16 cycles that the interface allows.
The AXI slave leaves reset 6 or 7 AXI cycles after ``s_axi_aresetn`` rises and takes a transfer in the next, within the 8 allowed.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone drops every TU in flight and keeps the tables.
``coef_ready`` and ``resid_valid`` are cleared asynchronously by a release flop, which the core synchronizer clears at once and which is set only at the edge where the last reset stage releases, so no beat moves from the assertion until the units are out of reset.
These flops are left out of the scan chains.
``clk_axi`` and ``axi_phase`` keep running, and the AXI slave keeps answering ``ID``, ``STATUS`` and ``SCRATCH``.
Any other access answers SLVERR.

A core reset never hangs an AXI access that the slave has already accepted.
The slave takes the core's reset state from a window flop in ``iqit_clk_rst``, which is set while any stage of the core reset or any copy is asserted and for two cycles after the copies release (edge 15 in the table above), and it answers SLVERR for an access that the core has not acknowledged.
So no core access reaches ``iqit_table_load`` or the core registers while a unit is still in reset.
A table word reaches ``iqit_table_load`` whole from the AXI word buffer, and the macro takes all its bits at one clock edge, so the word is written whole or not at all.

An AXI reset alone resets the slave and drops its transfer in flight without a response.
The flops that drive the AXI valid and ready outputs are cleared asynchronously by the AXI release flop, which the AXI synchronizer clears at once, and are left out of the scan chains, so no handshake output is high during the reset.
The word buffer is cleared, TUs keep flowing, and a core access already handed to the core completes there.
``clk_axi`` keeps running, because the divider is held only while both resets are asserted.
Otherwise the slave's synchronous resets would see no edge.

With both resets asserted, ``clk_axi`` stops and ``axi_phase`` is 0.
Both restart when either reset is released.

Table accesses
--------------

A table access never waits for the traffic.
Its response can be taken at most 10 ``clk`` cycles after the AXI port accepts it, or after the response of the access ahead of it is taken, whichever is later, whatever the TUs and both streams do.
The scaling list and LFNST units give the table bus their macro's port in the cycle after the request and hold their own read for that cycle.
A pass stalls for two cycles instead.
In the first the access takes the matrix macro's port, and in the second the port reads again the word of a matrix read that waits in the fetch stage, whose macro output the access has overwritten.
A table read keeps the addressed lane in a register of its own, so no stalled stage of the pass loses its data.
Waiting for a free port instead would hang the AXI access for as long as the output or a full transpose holds the pass.
A TU in flight during a write to a table that it uses gets undefined residuals, and the block goes on.
A read never changes residuals.

The scaling list and LFNST macros have no write mask, so 32-bit writes are gathered into a full word in the AXI domain before the core writes it.
The word buffer is cleared only by the AXI reset.

Clock gating
------------

Each gated unit has its own ``iqit_icg`` near the root of ``clk``, ahead of its flops and macros.
A gate is open while any of these holds:

- its unit is busy, or the unit upstream of it is busy, so the unit is clocked before data reach it,
- its unit is in reset, from the second filter flop on, and for two cycles after the copies release, so every stage inside the unit is clocked,
- a table access is pending for one of its macros.

A gate closed at power-up would keep its unit in its power-up state, and a table write to a closed branch would be lost.
Each enable is an OR of busy and pending terms of its units, some of them combinational, and the table load's enable includes the request from the AXI domain.
The gates sit at the root, so their clock arrives about 250 ps ahead of the flops' clock, and an enable path loses that much of the cycle.
In ``test_mode`` every gate is open through its test enable.

With every gate closed, only the ungated units, the reset stages and the tree up to the gates keep switching.
They hold about 1,100 of the 15,000 flops, so idle standard-cell power is estimated at about 10% of the workload's, against the 15% limit.

Macro enables
~~~~~~~~~~~~~

A macro is enabled at a rising edge of its clock pin where its chip enable (``ce_in``) is high, or on a register file its write or read enable (``wen_in``, ``ren_in``).
With no TU in flight and no table access open, no macro is enabled.
The idle power figure relies on this rule, because a macro is clocked from its unit's branch, and an access in an idle cycle means that the branch is running.
Each kind of macro may be enabled only as the table gives.

.. list-table:: When a macro may be enabled
   :header-rows: 1
   :widths: 36 64

   * - Macros
     - Enabled only while
   * - Tile, transpose and reorder register files (``fakeregfile_64x64``)
     - a TU is in flight
   * - Scaling list and matrix macros (``fakeram7_64x256``)
     - a TU that reads them is in flight (a TS TU of at most 32x32 with ``SCALING_LIST`` 0 reads none), or an access to a 256-bit table is open
   * - LFNST kernels (``fakeram_256x128``)
     - a TU with ``INTRA`` 1 and ``LFNST_IDX`` not 0 is in flight, or an access to the LFNST tables is open

A TU is in flight from the cycle its first level beat is accepted to the cycle its last residual beat is accepted.
A table access is open from the cycle its address is accepted to the cycle its response is accepted, and from the assertion of ``s_axi_aresetn`` until the AXI port leaves that reset, because an access already handed to the core completes during an AXI reset.
A core reset stops every macro.
The units finish the accesses under way up to the fifth edge after ``rst_n`` falls, where every unit flop takes its reset, and from the sixth edge until ``coef_ready`` rises no macro is enabled.
The testbench checks these rules in every run at the enable pins of every macro model, and fails the run at any edge that breaks them, naming the macro.

Core path
---------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV on data and clock.
Flops are scan flops (``SDFHx1_ASAP7_75t_L``, LVT).
Their SS figures below are taken at 40 ps clock slew and 2.9 fF load.

.. list-table:: Register to register at SS
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Clock period
     - 714
   * - Setup uncertainty
     - -20
   * - OCV on the uncommon clock path
     - -25
   * - Setup of ``SDFHx1`` (D, 20 to 40 ps slews)
     - -25
   * - Left for the data path, before its 5% derate
     - 644
   * - Data path after the 5% derate (644 / 1.05)
     - 613
   * - Clock to output of ``SDFHx1`` (77.5 rise, 77.0 fall)
     - -77
   * - Logic and wire
     - about 536

Every stage must therefore fit in about 540 ps of logic and wire.
A plain ``DFFHQNx1`` gives 76 ps clock to output and 15 ps setup under the same conditions, so the scan mux costs about 10 ps a stage.

SRAM access
-----------

The macro models are typical only, so their own delays take a 10% derate in both modes, and the figures in this section are estimates.
A read takes 218 ps in the model and 240 ps with the derate.

.. list-table:: Macro paths at SS
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Read (ps)
     - Write (ps)
   * - Clock period
     - 714
     - 714
   * - Uncertainty and clock OCV
     - -45
     - -45
   * - Capture setup (flop, or macro input)
     - -25
     - -50
   * - Macro clock 30 ps early (see `Hold into macro pins`_)
     - +30
     - -30
   * - Launch (macro read with derate, or flop clock to output)
     - -240
     - -77
   * - Left for wire and logic, after the 5% derate
     - about 410
     - about 485

The read leaves room for more than a 2:1 mux, but every macro output is captured by a flop with at most a 2:1 mux in front, and every macro input is driven straight from a flop.
This keeps the macro paths independent of the model's accuracy and of where the macro is placed.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers.
Every port has a flop next to its pin with no logic between, except a ready input, which drives the hold enable of its interface's output register through a buffered fanout.
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.

"Next to its pin" is 10 um, Manhattan, from the pin to the port register and to each buffer, inverter or hold-enable gate between them, for every ``coef_``, ``resid_`` and ``s_axi_`` port and ``axi_phase``.
The bound comes from the port net's load, which the Liberty views give as the pin's capacitance and a top's driver takes as one lump.
Routed port nets carry about 0.2 fF per um (22.1 fF at the 107 um of ``coef_data[41]`` in run r21), so at 10 um a net stays near 3 fF with its input pin, where the views' check reads the lumped load within about 1 ps of the block's own RC timing (0.4 ps per fF on the ``coef_`` ports of run r21).
A register in a 3 um fence whose pin is placed against it stands 3 to 6 um away, and the rest of the 10 um is room for legalization.
``clk``, the resets (``rst_n``, ``s_axi_aresetn``) and the test ports (``scan_``, ``test_mode``) are left out: the clock pin feeds the tree, each reset enters a synchronizer and is timed to its own bound, ``test_mode`` is static in every mode, and the scan ports shift at 5 ns with 2.0 ns outside the block.

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1
   :widths: 28 10 10 10 12 10 20

   * - Ports
     - Period
     - Outside
     - Inside
     - Clock and flop
     - Left
     - Used for
   * - ``coef_`` inputs, ``resid_ready``
     - 714
     - 285
     - 429
     - 70
     - 340
     - input buffer and wire, ``resid_ready`` fanout to 67 hold enables (about 180)
   * - ``coef_ready``, ``resid_`` outputs, ``axi_phase``
     - 714
     - 320
     - 394
     - 122
     - 255
     - output buffer and wire
   * - ``s_axi_`` inputs, ``s_axi_bready``, ``s_axi_rready``
     - 1,428
     - 785
     - 643
     - 70
     - 545
     - wire from the north edge, hold enables
   * - ``s_axi_`` outputs
     - 1,428
     - 785
     - 643
     - 122
     - 490
     - output buffer and wire

"Clock and flop" is 20 ps of uncertainty, 25 ps of clock OCV, and the 25 ps setup or 77 ps clock to output of the port flop.
"Left" is after the 5% derate.
In ``shift`` every data port has 2.0 ns outside of 5 ns.

Hold into macro pins
--------------------

The macros' inputs need 50 ps of hold in their typical-only model, which is also used at FF.
The 41 macros have 6,668 input pins (142 on each register file, 264 on each 64x256 and 138 on each 256x128 macro).
The figures below are estimates until the first routed pass.

.. list-table:: Hold at a macro input at FF
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Macro hold
     - 50
   * - Hold uncertainty
     - 10
   * - OCV on the uncommon clock path
     - about 5
   * - Required after the macro's clock edge
     - 65
   * - ``SDFHx1`` clock to output at FF (20 ps slew, light load)
     - 31
   * - Short with a balanced clock
     - 34
   * - Macro clock 30 ps early at SS, about 17 ps at FF
     - -17
   * - Short with the early clock
     - about 17

With a balanced clock each pin would need two to four delay cells, which takes the hold cells past the 7% budget.
Each macro's clock pin is therefore taken from the leaf net of its write-side flops, about 30 ps ahead of them at SS and inside the 60 ps skew.
The remaining 17 ps is about one ``HB1xp67`` (15 to 18 ps at FF, 0.058 um2) a pin, or 390 um2.
With the hold cells of flop-to-flop paths, the estimate is about 600 um2, against 7% of 15,600 um2 (1,090 um2).
The early clock costs 30 ps on the write side and gives 30 ps to the read side, both covered in `SRAM access`_.

Throughput
----------

4K60 4:2:0 is 3,840 x 2,160 x 1.5 x 60 = 746.5 million samples a second.
At 1.4 GHz this is 746.5 / 1,400 = 533.2 residuals per 1,000 cycles, which the limits round up to a goal of 534.

At 16 lanes a pass takes one input per cycle for DCT-II up to 32 points, because an input adds one product to each of at most 16 output pairs.
A 64-point DCT-II input needs 32 products and takes two cycles, and so does a 32-point DST-VII or DCT-VIII input.
The coded region stops at 32 (or 16) inputs, so these vectors still give one output a cycle.
A vector of ``N`` outputs gives them one a cycle while the next vector accumulates, so a pass over ``V`` vectors of ``k`` inputs takes ``V * max(k * c, N)`` cycles, with ``c`` the cycles an input.
In a stream of one TU kind the passes overlap through the transpose quarters, so a TU costs the longer of its two passes, as the table gives.

.. list-table:: Cycles a TU at 16 lanes
   :header-rows: 1
   :widths: 26 14 16 16 14 14

   * - TU
     - Samples
     - Pass 1 (vectors x cycles)
     - Pass 2 (vectors x cycles)
     - Cycles
     - Cycles a sample
   * - 64x64 DCT-II
     - 4,096
     - 32 x 64
     - 64 x 64
     - 4,096
     - 1.0
   * - 32x32 DCT-II
     - 1,024
     - 32 x 32
     - 32 x 32
     - 1,024
     - 1.0
   * - 32x32 DST-VII
     - 1,024
     - 16 x 32
     - 32 x 32
     - 1,024
     - 1.0
   * - 16x16
     - 256
     - 16 x 16
     - 16 x 16
     - 256
     - 1.0
   * - 8x8, LFNST or not
     - 64
     - 8 x 8
     - 8 x 8
     - 64
     - 1.0
   * - 4x4
     - 16
     - 4 x 4
     - 4 x 4
     - 16
     - 1.0
   * - 4x4 with LFNST
     - 16
     - 4 x 4
     - 4 x 4
     - 24
     - 1.5
   * - 32x32 TS
     - 1,024
     - 1,024 x 1
     - 1,024 x 1
     - 1,024
     - 1.0
   * - 4x4 TS
     - 16
     - 16 x 1
     - 16 x 1
     - 16
     - 1.0

The LFNST takes one input and gives one output a cycle, so it needs ``nIn + nOut`` cycles a TU.
It works on one tile bank while the passes work from the other, and limits the rate only for 4x4 TUs (8 + 16 = 24 cycles).
An 8x8 TU takes 56 cycles and a 16x16 TU 64, both under their passes.

The sustained workload has, by samples, 10% 64x64, 25% 32x32, 25% 16x16, 20% 8x8 and 20% 4x4 TUs, half of them intra, with LFNST on a third of the intra TUs that allow it.
4x4 TUs with LFNST are at most 20% x 1/2 x 1/3 = 3.3% of the samples, which adds 1.7% to the cycles.
On average 1,000 samples are 16.9 TUs, whose figures in the table add up to 1,017 cycles.
A mixed stream takes longer than that sum, because a TU waits for the passes and quarters of neighbours of other sizes.
The workload case sends each luma TU, or four 4x4 luma TUs, followed by its two chroma TUs of half the size, and the workload run (``FIGURE residuals_per_kcycle``) measures 726.2 residuals per 1,000 cycles at 16 lanes, 1.36 times the goal, in 1.35 times the cycles that the table gives, and 502.0 at 8 lanes, below the goal (run r28).

Latency of a 4x4 TU with LFNST
------------------------------

A 4x4 TU with LFNST must leave within 74 cycles, counted from the cycle its last coefficient beat is accepted to the cycle its last residual beat is accepted, with ``resid_ready`` high and no other TU in flight.
The latency run measures 66 cycles at commit ``ca7160f``.
The table follows that run.
Cycle 0 accepts the last coefficient beat, and cycle ``n`` is the handshake at the edge that ends cycle ``n``.

Two hand-offs keep the figure low.
The LFNST sends its outputs column by column, and the tile forwards each output to pass 1 in the cycle it appears, so pass 1 works on column 0 while the LFNST computes column 1.
The transpose hands a row to pass 2 as soon as its last sample is written.

.. list-table:: Latency of a 4x4 TU with LFNST (latency run, commit ``ca7160f``)
   :header-rows: 1
   :widths: 14 22 64

   * - Cycle
     - Unit
     - Event
   * - 0
     - ``iqit_coef_in``
     - last beat accepted
   * - 1 to 7
     - ``iqit_dequant``
     - stage 1 to the output register
   * - 8
     - ``iqit_coef_tile``
     - last beat accepted, LFNST started with ``u[0]`` taken from the beat
   * - 9 to 15
     - ``iqit_coef_tile``
     - ``u[1]`` to ``u[3]`` from flops, ``u[4]`` to ``u[7]`` from macro reads issued at cycles 9 to 12
   * - 16 to 19
     - ``iqit_lfnst``
     - products, sums of four, total, shift and clip into the output register (kernel rows read ahead)
   * - 20
     - ``iqit_coef_tile``
     - output (0, 0) forwarded to pass 1, column 0 starts
   * - 23, 27, 31, 35
     - ``u_pass1``
     - columns 0 to 3 complete, the last with the last LFNST output
   * - 40 to 43
     - ``u_pass1``
     - outputs of column 3
   * - 32 to 44
     - ``u_pass2``
     - row 0, first to last input
   * - 46 to 57
     - ``u_pass2``
     - rows 1 to 3
   * - 62 to 65
     - ``u_pass2``, ``iqit_reorder``
     - outputs of row 3, last beat out of the reorder buffer
   * - 66
     - ``iqit_resid_out``
     - last residual beat accepted

The 8 cycles of margin are held against later timing fixes, each of which may add a stage.

Floorplan
---------

The die is a rectangle of 1.6:1 with the pipe running west to east.
Utilization is the area of standard cells (taps, scan, clock and repair buffers included, fill and decap excluded) plus macros, over the core.

.. list-table:: Macro area from the LEF sizes
   :header-rows: 1
   :widths: 30 20 10 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 32
     - 7,491
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 7
     - 10,893
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809
   * - Total
     -
     - 41
     - 21,192

.. list-table:: Standard cell area (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - um2
   * - Synthesized cells at ``LANES`` = 16
     - 13,000
   * - Scan flops (15,000 x 0.073 over ``DFFHQNx1``)
     - 1,090
   * - Clock tree
     - 260
   * - Repair buffers and sizing
     - 650
   * - Hold cells (see `Hold into macro pins`_)
     - 600
   * - Placed cells, about 20% over synthesis
     - 15,600

At 63%, (21,192 + 15,600) / 0.63 = 58,400 um2, or 306 x 191 um at 1.6:1.
The first outline is 311 x 195 um (60,645 um2), which puts the estimate at 60.7% and leaves room for cells up to 17,000 um2 (31% over synthesis) before 63%.
The outline is set at RTL freeze from the cell area of the first routed pass.
The first routed passes (runs r04 and r07) needed about 17,700 um2 of cells after the tree, hold and repair buffers, so the core was 314.06 x 196.56 um (61,731 um2) through run r13, at 62.7% on its final layout.
Since the RTL change for finding D1 the core is sized from run r13's routed cell area (17,513 um2), which gives 313.42 x 196.02 um (61,436 um2) and 63.1% on the final layout of run r16 (see `RTL freeze`_).

Macros stand in columns in unit order, from west to east: scaling list, tile, LFNST kernels, pass-1 matrices, transpose, pass-2 matrices, reorder.
Every macro has its pins on M4 along its west edge.
A column is flipped (MY) where its users lie to the east, and no macro is turned by 90 degrees.
Eight register files stacked are 224 um, taller than the core, so a set of eight stands as two stacks of four (112 um) that face each other across a channel: the west stack is flipped so that its pins face east, and the east stack keeps its pins west.
The transpose is two such pairs, one quarter to a stack.
Each column stands in the middle of the core's height, with even gaps between its macros.

.. list-table:: Columns, west to east
   :header-rows: 1
   :widths: 22 22 16 40

   * - Column
     - Macros
     - Width (um)
     - Orientation and users
   * - scaling list
     - 1 x 64x256
     - 33.25
     - MY, dequantizer logic in channel 1 to the east
   * - tile
     - 2 stacks of 4 register files
     - 2 x 8.36
     - MY west stack and R0 east stack, tile logic in channel 2 between them
   * - LFNST kernels
     - 2 x 256x128, 168 um stacked
     - 16.72
     - R0, LFNST logic in channel 3 to the west
   * - pass-1 matrices
     - 3 x 64x256, 140 um stacked
     - 33.25
     - MY, back to back with the LFNST kernels, pass-1 logic in channel 4 to the east
   * - transpose
     - 2 pairs of stacks of 4
     - 4 x 8.36
     - MY and R0 in each pair, transpose logic in channels 5 and 6; the pairs stand back to back
   * - pass-2 matrices
     - 3 x 64x256
     - 33.25
     - R0, pass-2 logic in channel 7 to the west
   * - reorder
     - 2 stacks of 4
     - 2 x 8.36
     - MY west stack, back to back with the pass-2 matrices, and R0 east stack, reorder logic in channel 8 between them

The columns take 183.4 um of the 313.4 um core width and 6 um of snap (0.5 um beside each), and the ten channels the other 124 um.
A channel in front of a pin edge is at least 8.64 um wide between columns and 10.8 um at the die's edge, which leaves room for pin access and the hold buffers at the macro inputs.
The channels at the die's edge behind the scaling list and the last reorder stack face no pin edge, so they are held to 4.32 um, enough for the port fences (see `Pins and port registers`_).
The rest of the width is shared so that the dequantizer, LFNST and pass channels hold their units' cells at one density.

.. list-table:: Channel widths (run r24)
   :header-rows: 1
   :widths: 12 30 16 16

   * - Channel
     - Logic
     - Width (um)
     - Cells (um2)
   * - 0
     - coefficient input, west edge
     - 4.32
     - 171
   * - 1
     - dequantizer
     - 12.43
     - 1,951
   * - 2
     - tile
     - 8.64
     - 968
   * - 3
     - LFNST
     - 10.61
     - 1,664
   * - 4
     - pass 1
     - 29.04
     - 4,556
   * - 5, 6
     - transpose
     - 8.64 each
     - 296 each
   * - 7
     - pass 2
     - 28.79
     - 4,517
   * - 8
     - reorder
     - 8.64
     - 527
   * - 9
     - residual output, east edge
     - 4.32
     - 87

The cell areas are those of the netlist at the floorplan, before scan, tree and repair cells.
Each pass channel is about 5,700 um2, so at the placement density of 0.60 it takes at most 3,400 um2 of its pass's 4,500 um2 and the rest of the pass spreads into the strips north and south of the columns, 11 to 17 um tall.
Run r22 tried to hold each pass to its own side of the transpose by placement regions, and to stand the columns on the south side of the core; the record of run r24 gives why neither was taken.
The AXI slave and the clock and reset unit stand in the north-west, beside the AXI pins.
Macros are placed by script from queries of the netlist, by unit and macro name.

Pins and port registers
-----------------------

.. list-table:: Pins by side
   :header-rows: 1
   :widths: 12 50 10 28

   * - Side
     - Ports
     - Pins
     - Band (um from the die's south or west edge)
   * - west
     - ``coef_valid``, ``coef_ready``, ``coef_data[63:0]``, ``coef_first``, ``coef_last``, ``coef_desc[33:0]``
     - 102
     - 68.5 to 129.7
   * - east
     - ``resid_valid``, ``resid_ready``, ``resid_data[63:0]``, ``resid_first``, ``resid_last``
     - 68
     - 78.7 to 119.5
   * - north
     - ``s_axi_*`` (115, with ``s_axi_aresetn``) and ``axi_phase``
     - 116
     - 12.5 to 82.1
   * - north
     - ``clk``, ``rst_n``
     - 2
     - ``clk`` at 155.8 to 159.8, ``rst_n`` anywhere
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - anywhere
   
Pins on the west and east edges are on M4, and on the north and south edges on M5.
Each band is 0.6 um long for each of its pins, and within it the pins stand next to their registers.
The coefficient and residual bands are centred on their edges, and the AXI band is centred at 15% of the north edge, clear of ``clk`` at the middle.

Every port register of a band, with the buffer, inverter or hold-enable gate between it and its pin, stands in a fence 3 um deep along the band.
The pins are placed once against the first placement and again after the timed global placement, with the cells between each port and its register put on the register first, so that each pin faces its register.
The floorplan check holds each such register within 10 um of its pin (see `Port budgets`_).

Power grid
----------

Signals route on M1 to M7; power has M7 straps and all of M8 and M9.
The M1 and M2 rails follow the cell rows and are joined to M7 straps, which run north to south, 0.544 um wide on a pitch of 6.48 um for each rail, by via stacks of two cuts a level, so that the stacks block few signal tracks on M3 to M6.
M8 straps run east to west across the whole core, 1.6 um wide on a pitch of 6.48 um for each rail, and M9 straps run north to south, 1.944 um wide on a pitch of 6.48 um for each rail, so that at least two pass under every bump pad.
The rail stacks stop at M7, so that no stack of one rail has to pass an M8 strap of the other.
The M8 straps spread each bump's current sideways to the M9 straps that no pad covers.
Over the macros, M5 straps reach the M4 supply pins and M6 straps, 0.544 um wide, join them to the M7 straps; M6 may be at most 640 nm across its direction.

The SoC's bumps are 16 um pads on a 50 um pitch for each rail and land on M9.
The feed points of a bump are the M9 straps of its rail that pass under its pad.

.. list-table:: Static IR drop (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Value
   * - Limit, 2.5% of 0.70 V at the typical corner of the IR check
     - 17.5 mV
   * - Macros, 32 x 0.5 + 7 x 1.0 + 2 x 1.2 mW
     - 25.4 mW
   * - Standard cells in the sustained workload
     - about 45 mW
   * - Current on each rail
     - about 100 mA
   * - Bumps on each rail over 311 x 195 um
     - about 24
   * - Transpose columns
     - about 1.9 W/mm2
   * - Drop with one feed point a bump
     - about 3.2%
   * - Drop with every M9 strap under the pad fed
     - about 1.9%

The macro powers are the requirements' estimates, and the table is an estimate made before sign-off's IR check ran on a routed pass.
That check, fed at the bumps (``signoff/iqit.bumps.toml``), read 16.5% on VDD and 15.4% on VSS on the grid of run r11, which had M8 straps only over the macros: the M9 straps that no pad covered reached the bumps only through the cell rails.
On the grid above it reads 1.93% on VDD and 2.32% on VSS (run r13).
The check counts 233 mW in the workload, of which 193 mW is in the macros: their Liberty power, with the requirements' estimates of the table added to it.
The worst VSS point, 16.2 mV, is at a clock buffer of the tree's third level, against about 8 mV around it, so the VSS margin is 1.3 mV.
The 2.5% is the block's share from the bump feed points down.
The SoC's package and bump drop comes on top.

Clock tree
----------

``clk`` enters at the middle of the north edge.
Close to the root sit the divider, the bank of unit clock gates and the ungated branch.
Each gated branch clocks its unit's flops and macros, and the clock report gives insertion and skew for each branch and fails when a clock target is missed.

.. list-table:: Insertion at SS (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Port to the gate bank, one buffer
     - 45
   * - Unit clock gate (``ICGx4``)
     - 40
   * - Trunk to the unit's columns, up to 250 um in three stages
     - 115
   * - Local tree, two levels
     - 70
   * - Insertion of ``clk``
     - about 270, limit 380
   * - ``clk_axi``: buffer, divider clock to output, mux, tree to the north strip
     - about 250, limit 450

The skew over every core-domain flop and SRAM clock pin must stay within 60 ps.
The flops of all branches are balanced to within 30 ps, and the macro clock pins are taken about 30 ps ahead of their write-side flops.

The tree builder balances each gated branch on its own and hangs the clock gates at different depths of the root tree.
Routing on the upper layers also speeds the long trunks more than the estimate before routing assumes, so the branches drift apart by up to 40 ps once routed.
The repair after routing therefore balances them again on extracted wires.
It puts a chain of small buffers (``BUFx2``) in front of each early clock gate, and in front of each root-tree buffer that feeds only ungated flops, until the branch's mean flop arrival comes nearest the latest branch's.
A macro clock that still leads the latest sink by more than 55 ps gets the same kind of chain in front of its own buffer.
Each buffer adds about 24 ps at SS, so the branch means stay within about 12 ps of each other.
Flops are LVT.
SLVT is used only where repair needs it, at most 25% of cells.

Scan
----

Scan replaces every flop except the reset synchronizers, the two release flops, the divider and the asynchronously cleared handshake flops (``coef_ready``, ``resid_valid`` and the AXI valid and ready outputs).
The chains are stitched by placement into 16 chains balanced to within one flop, 1,291 or 1,292 flops each (20,665 in all, run r28), so a load takes about 6.5 us at 200 MHz.
In shift mode the AXI flops get ``clk`` through the test mux, up to 50 ps after the earliest gated core branch at FF, so a scan hop from the core domain into the AXI domain has two delay cells in front of its scan input, and a hop the other way has one.
``test_mode`` is held at 1 for the whole test.
It opens every clock gate and passes ``clk`` to the AXI domain.
``scan_en`` is 1 while shifting.
``rst_n`` must be held high while shifting.

The shift-mode constraints set only ``test_mode`` = 1 and leave ``scan_en`` free.
Shift and capture paths are then both timed at 5 ns, and the capture cycle with every gate open and the AXI domain on ``clk`` is not left untimed.

Sign-off
--------

The design is signed off by the machine's sign-off command, ``signoff run signoff/iqit.toml``, whose configuration includes the locked limits.
CI runs ``signoff run --only lock,design,bench,coverage,mutants`` and ``--early`` on every landing, and the flow through detailed routing, equivalence and ``--only lock,routing,slack`` on the final layout.
The goals are at least 534 residuals per 1,000 cycles and at most 74 cycles of 4x4 LFNST latency.

Two mutants of the mutants check survive, and both are equivalent.
One is ``q_move`` in ``iqit_lfnst`` (see `Inverse LFNST`_).
The other holds ``accept`` at 0 at the load of ``issue_fetch`` in ``u_pass1``, so the flag keeps the value that the simulation starts it with.
Where that value is 1, a one-point input (a TS input, or a column of a TU one sample high) marks a matrix read in the issue stage that it never uses, and under a stall the read is issued again.
Such an input takes the shortcut past the issue stage unless an input of an earlier TU is still ahead of it, and that TU reads the matrix and is in flight, so the extra reads fall where the macro enable rules allow them, and the residuals do not change.

The project's own scripts measure what the command does not:

- utilization of the placed design against 63%,
- insertion and skew for each gated branch and each clock domain, against the clock targets,
- the SLVT share of cells,
- the area of hold cells against 7% of cell area,
- standard-cell power with the clock running and no TU in flight, against 15% of the workload's, from the final netlist with extracted parasitics,
- a scan shift simulation that flushes a pattern through every chain,
- a short four-state simulation in which no control output is unknown after reset.

A miss stands in the pending list with its figure until it is fixed.

RTL freeze
----------

The RTL was frozen at commit ``033b74c``.
After freeze, an RTL change needs a reason from a report, a review finding or a failing test, and its commit message names that reason.
Two changes were made after freeze for findings of the *Azuma-IQIT design review*.
For finding D1 the units carry only the TU fields and flags that they read, which removes 802 register bits that nothing read (commit ``3893b30``).
For finding D2 the LFNST holds an assertion that changes no logic, and synthesis gives the same netlist with it.
Release 1.3 added transform skip, first as an ECO and from release 1.4 on in the RTL.
Release 1.4 mends two faults that tests found: table accesses that waited for a held pass (commit ``a770e61``), and reset-stretch counters that started unknown in a netlist simulation (commits ``6dcf73c`` and ``084c080``).

The outline is fixed at freeze as a goal on die area of 62,050 to 63,050 um2.
That is 63% utilization, within 62.5% to 63.5%, of the 38,711 um2 of standard cells (taps included) and macros measured at freeze, at 1.6:1 with the 1.08 um die margin.
The floorplan sizes the core from the cell area of the last routed pass, 17,513 um2 in run r13, which gives a core of 313.42 x 196.02 um and a die of 62,541 um2.
