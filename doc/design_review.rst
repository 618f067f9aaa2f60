Azuma-IQIT design review
========================

The plan was reviewed for faults before design work, and its specification again once written.
Findings R1 to R10 concern operation, limits and mode changes, B1 to B5 the budgets, and C1 to C6 come from the second review.
D1 to D9 come from a review of the design that run r13 signed off, D10 from the sign-off run that followed it, D11 from CI on release 1.0, D12 from reading the views' check of release 1.0 for release 1.1, D13 from reading the placement of release 1.1, and D14 from a sign-off of a candidate layout for release 1.2.
E1 to E8 come from the review of the specification's change for transform skip (release 1.3), before its RTL patch, and E9 and E10 from the ECO's first layouts.
From release 1.4 transform skip is in the RTL, and covers that name the ECO's layout or proofs hold for release 1.3.
Each row gives the failing case, its severity, the fix made to the plan or specification, and the test or run that covers it.
A cover marked "not yet run" has no result yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - 8x8 intra TUs in modes 18 and 50 share LFNST set 2, but mode 50 needs its 48 outputs placed transposed. With only index and set in the descriptor, one of them is placed wrongly.
     - high
     - ``coef_desc`` carries ``LFNST_TR``.
     - bench run ``lfnst``, both orientations in every set
   * - R2
     - 1x16 and 2x8 ISP TUs and 2x4 chroma TUs had no 2-point DCT-II, a 1-point side run through two passes halved the result (DC 1000 gave 31, not 63, at 10 bits), and a 2x8 TU never fills a 4x4 block.
     - high
     - 2-point DCT-II at stride 32 of RAM 0, one pass with the single-pass shift for a 1-point side, raster output order for sides of 1 or 2.
     - bench run ``transforms``, 1xN, Nx1, 2xN and Nx2
   * - R3
     - With two transpose banks, a 32x32 luma TU and its two 16x16 chroma TUs take 2,304 cycles for 1,536 samples, about 510 residuals per 1,000 cycles at 8 lanes, under 534.
     - medium
     - Transpose allocated in quarters of 1,024 samples by TU size.
     - bench run ``workload``, figure ``residuals_per_kcycle``
   * - R4
     - A scaling list entry of 200 read as signed is -56 and flips the coefficient's sign.
     - medium
     - Entries are unsigned, 1 to 255, and the multiplier takes them so.
     - bench run ``quant``, entries of 128 and above
   * - R5
     - Levels 1, 1, 0, 2 in one beat use states 0, 2, 3, 3 and give 2, 1, 0, 3. Four lanes each starting at state 0 give 2, 2, 0, 4.
     - medium
     - One state register advanced through four chained lookups a beat.
     - bench run ``quant``, beats that change state inside the beat
   * - R6
     - With the divider held by the AXI reset, ``clk_axi`` stopped, the slave's synchronous resets saw no edge, and ``s_axi_bvalid`` and ``s_axi_awready`` stayed high through the reset.
     - high
     - Divider held only while both resets are asserted. AXI valid and ready flops cleared asynchronously by the AXI reset, out of scan.
     - bench run ``axi_reset``, every handshake output during and after the reset
   * - R7
     - The locked 160,000 cells let 240,000 pass the size check, far past the 110,000 that flat sign-off fits here.
     - medium
     - Ceiling kept. ``LANES`` is lowered when a trial synthesis exceeds 100,000 cells.
     - run r01: 96,040 cells at 16 lanes, ``LANES`` kept at 16
   * - R8
     - After power-up with no TU every gate enable is 0, so gated flops never take their reset, and a matrix write to a closed branch is lost while AXI answers OKAY.
     - medium
     - A gate is open during its unit's reset and the cycles its reset stages need, and while a table access is pending for its macros.
     - bench run ``transforms`` (table load and read-back with the pipe idle), four-state reset check
   * - R9
     - Five of eight lane writes of a matrix word are held in the core, ``rst_n`` pulses, and the last three complete a word with five lanes at zero after eight OKAY responses.
     - medium
     - Words gathered in the AXI domain, cleared only by the AXI reset. The core takes only complete words.
     - bench run ``core_reset``, core reset during a table load, then read-back
   * - R10
     - With ``resid_ready`` registered before it acts, the output stage holds beat A a cycle late, so a beat is lost or sent twice.
     - medium
     - A ready input drives its output register's hold enable directly, through a buffered fanout inside its 285 ps budget.
     - bench run ``backpressure``, random stalls on both streams and on the AXI response channels
   * - B1
     - 6,700 macro input pins need 60 ps of hold against 31 ps of flop clock to output at FF. Four hold cells a pin make 9.6% of cell area, over 7%.
     - high
     - Each macro clocked from its write-side flops' leaf net about 30 ps early, inside the 60 ps skew. HB cells serve the rest and count in the estimate.
     - hold-buffer area script, run r11: 2.73% of cell area on the final layout
   * - B2
     - Over the transpose columns (about 1.9 W/mm2), one feed point per bump at a 50 um pitch gives about 3.2% IR drop, over 2.5%.
     - high
     - Bumps are 16 um pads, fed at every M9 strap under the pad, about 1.9%.
     - sign-off ``ir`` check with the bump feed points, run r13: 1.93% on VDD and 2.32% on VSS, under 2.5%. Run r11 read 16.5% and 15.4% on a grid with no strap across the core rows below M9; the rails now stop at M7 straps, and M8 straps cross the whole core to spread each bump's current.
   * - B3
     - Same case as R7, with 112,000 cells passing the size check and hold cells adding more.
     - medium
     - As R7.
     - run r01: 96,040 cells at 16 lanes, ``LANES`` kept at 16
   * - B4
     - With the divider balanced among the core flops, its clock arrives at about 275 ps, and ``clk_axi`` reaches its flops at about 480 ps, over 450.
     - medium
     - Divider clocked from the root ahead of the unit gates, outside the core skew group.
     - clock report, run r11: ``clk_axi`` insertion 323.2 ps at SS
   * - B5
     - A core sized from 13,000 um2 of synthesized cells ends at 66 to 70% once scan, tree, repair and hold cells are added.
     - medium
     - Estimate allows 20% growth, first outline 311 x 195 um, outline set at RTL freeze from the first routed pass.
     - utilization script, run r11: 62.7% on the final layout, on a core of 314.06 x 196.56 um
   * - C1
     - A matrix write arrives while pass 1 reads its matrix macro every cycle for a long run of TUs. Waiting for an idle port cycle holds the AXI write, and ``s_axi_bvalid`` never rises while traffic lasts.
     - high
     - A table access takes the single port whatever the traffic and answers at most 10 ``clk`` cycles after acceptance. A pass stalls for two cycles, one for the access and one to read again the word of a waiting matrix read, so an access no longer waits while the output or a full transpose holds the pass. TUs in flight during a write get undefined residuals.
     - bench run ``table_stall`` (run with ``transforms``): pass-2 and pass-1 table accesses while ``resid_ready`` is held at 0 and the pipe is full, and an access after an AXI reset in that state, each answered within 10 cycles, then every residual exact; runs ``backpressure`` and ``transforms``: table reads and same-contents rewrites of all nine tables while TUs stream, each answered within 10 cycles
   * - C2
     - A table write is accepted and handed to the core, then ``rst_n`` asserts before the core acknowledges. The AXI side waits for an acknowledge that never comes.
     - high
     - An accepted core access not done at the core reset answers SLVERR. The word is written at one edge, whole or not at all.
     - bench run ``core_reset``
   * - C3
     - A synchronous-reset flop fed straight from a synchronizer sees its output fall at any point of a cycle, and may go metastable or reset a cycle apart from its neighbours.
     - medium
     - Two more flops after each synchronizer drive every synchronous reset.
     - no simulation shows metastability; the reset unit's structure, and sign-off's ``crossings`` check, which passes on the final layout of run r11 with the reset crossings listed
   * - C4
     - With ``coef_ready`` and ``resid_valid`` reset through the staged reset, both stay high for several cycles after ``rst_n`` asserts, so beats move into or out of a core that is being reset.
     - high
     - Both clear asynchronously from a release flop that the core synchronizer clears at once and that is set only when the last reset stage releases, and stay out of scan. Short pulses are stretched to a full reset.
     - bench run ``core_reset``, resets of 1, 2 and 40 cycles with a beat offered throughout
   * - C5
     - A shift-mode constraint with ``scan_en`` set to 1 times only the shift paths, so the capture cycle, with every gate open and the AXI domain on ``clk``, is not timed in any mode.
     - medium
     - The shift-mode constraints set only ``test_mode`` = 1 and leave ``scan_en`` free, so shift and capture paths are both timed at 5 ns.
     - shift-mode constraints; sign-off's slack check found a scan hop between the clock domains 1.2 ps short of hold in shift mode at FF (run r11), and passes in both modes once such hops have a delay cell (run r12, shift hold +2.1 ps at FF)
   * - C6
     - With ``axi_phase`` reset by the core reset, it reads 0 while ``clk_axi`` keeps running, and the fabric loses its alignment while the AXI registers still answer.
     - medium
     - ``axi_phase`` follows the divider, is not reset by the core reset, and is 0 only while both resets hold the divider.
     - bench run ``core_reset``, ``axi_phase`` keeps running
   * - D1
     - Synthesis keeps 802 register bits by name that nothing reads (unused TU fields carried down the pipeline, flags and indices of the passes, the upper half of the LFNST table read port, AXI address bits 1:0). The floorplan stage then removes 2,556 instances, so not every synthesized cell serves the function, and the layout netlist can only be proved against the synthesized one.
     - medium
     - Each unit carries only the TU fields and flags that it reads (an RTL change after freeze for this finding). Synthesis gives 94,793 standard cells and 20,628 registers besides the 41 macros, against 98,751 and 21,439.
     - run r16: the floorplan stage removes no unused instance, and bench, coverage and mutants pass. The layout netlist is proved against the synthesized one, because a proof straight against the RTL stayed undecided after 805 s.
   * - D2
     - The LFNST's total register loads whenever the sum stage moves. A mutant that loads it in every cycle survives, because no test makes the LFNST hold a total.
     - low
     - The specification (*Inverse LFNST*) shows that no port sequence reaches such a hold, and an assertion in ``iqit_lfnst`` stops the simulation if a total is ever held. The mutant is listed as equivalent.
     - every bench run on the RTL; the assertion fired in every run of a copy whose tile stalled the LFNST output
   * - D3
     - With the reorder's read enables stuck at 1, every reorder macro is read in every cycle with no change at the ports, and the mutant survives. The idle power figure assumes that no macro is enabled while idle.
     - medium
     - The specification (*Macro enables*) states when each kind of macro may be enabled, and the macro models report every enable that breaks it.
     - every bench run; the core_reset run catches the mutant (``ren_in`` high in core reset)
   * - D4
     - The clock report prints skew and insertion but fails on nothing, and the sign-off command does not measure these clock targets.
     - medium
     - The clock report judges skew (60 ps) and insertion (380 ps, 450 ps for ``clk_axi``) and fails on a miss or a figure it cannot measure. ``make own-checks`` runs it.
     - run r14 (fails with a skew bound of 45 ps); run r16 passes with 47.4 ps of skew, 350.4 ps of ``clk`` insertion and 286.8 ps of ``clk_axi`` insertion
   * - D5
     - CI took 87 minutes, against an aim of about 30, because the checks on the sources and the flow ran one after another.
     - low
     - ``.ci/run`` starts bench, coverage, mutants and the flow side by side, each in its own sign-off folder. The checks on the sources keep one job each while the "Text file busy" failure stands.
     - CI on a clean clone, whose time the README records
   * - D6
     - The specification planned about 80,000 standard cells, where synthesis at 16 lanes gives about 99,000.
     - low
     - The specification gives the measured count and why 8 and 12 lanes fall behind the sustained workload on large TUs.
     - synthesis in run r16, 94,793 standard cells besides the 41 macros
   * - D7
     - Two cell scripts fixed the platform folder in the code, where the netlist script took it from the environment.
     - low
     - Every script takes ``PLATFORM_DIR`` from the environment, with the installed folder as the default.
     - own checks of run r16
   * - D8
     - The README picture was a routed view in which macros and units cannot be told apart.
     - low
     - ``make picture`` draws the die with the macros labelled by unit, the standard cells coloured by unit and the pins, without signal wiring, beside a routed view.
     - picture of run r16
   * - D9
     - Static IR drop on ``VSS`` was 2.32% against 2.5% (1.3 mV of margin), at a third-level clock buffer at the end of a rail stub that a macro cuts short. Such a stub is fed from one side only, and a clock buffer draws about ten times a flop.
     - medium
     - The clock tree stage moves every clock buffer on a rail stub to within 1.62 um of the stub's last via stack, the worst distance inside a row.
     - run r16 sign-off ir check: 1.38% on ``VSS`` (9.7 mV) and 1.70% on ``VDD`` (11.9 mV), against 2.32% and 1.93% in run r13
   * - D10
     - In shift mode, scan hops from core-domain flops into the AXI domain missed hold by up to 5.5 ps at FF and 2.3 ps at TT (run r16). The AXI flops get ``clk`` through the test mux, up to 47 ps after the earliest gated core branch at FF, and one delay cell a hop was too little. 47 hops whose chain runs through the inverter pairs of timing repair got no delay cell at all.
     - high
     - A hop into the AXI domain gets two delay cells, and the search for a hop's driving flop follows inverters as well as buffers.
     - sign-off slack check on the rebuilt layout, and release run r19 (hold in ``shift`` +4.9 ps at FF, +17.9 ps at TT)
   * - D11
     - The floorplan check on the placed design finds the four macros of the second transpose column (``g_macro[4]`` to ``[7]``) facing west while 75% of their users lie east (830 of 1,110 user pins at ``g_macro[4]``, 832 of 1,101 at ``g_macro[5]``), against the rule that a column's pin edge faces its users.
     - medium
     - The cause was the check's rule: before the clock tree, each transpose macro's clock pins sit on the unit's gated clock net, which joins all 1,005 of the unit's registers, and those made up about 990 of the counted users, 794 of them east. On its signal nets the column's users lie 66% to 70% west, on its pin side, with all 64 read-data users in the channel it faces. The rule now leaves out the nets of a macro's clock pins (``clock : true`` in its Liberty view), which serve registers on both sides of every column; the floorplan is unchanged and the list of known misses is empty.
     - release run r21: the floorplan check passes on the placed design with no listed miss; ``make check-floorplan-mirrored`` (in CI) shows the corrected check failing on the first transpose column mirrored the wrong way (109 of 110 user pins east, pins west)
   * - D12
     - The ``coef_`` port registers' input buffers stand up to 107 um from their pins (the pins spread over the west edge, the port registers of ``u_coef_in`` sit in a band of it), where the specification plans a flop next to every port's pin. The port nets carry up to 22.1 fF, which the Liberty views give as the pins' capacitance, and a top's driver takes it as one lumped load where the block's timer sees the shielded RC wire: through the views ``coef_data[45]`` reads 8.8 ps worse in setup and 7.2 ps better in hold than on the block at SS.
     - low
     - Fixed in release 1.2. The pins had been placed against the first placement, which has no timing aim, and the timed placement started again and pulled ``u_coef_in`` towards its loads. Each data interface now has a band of its edge; its port registers, found by query, stand in a 3 um fence along the band, and the pins are placed again after the timed placement, against their registers. The specification bounds the distance at 10 um and the floorplan check judges it.
     - release run r24: on the placed design the farthest port register is 4.0 um from its pin (``coef_``), 4.2 um (``resid_``) and 5.2 um (``s_axi_``); the ``coef_`` pins carry 1.16 fF at most, and through the views the ``coef_`` inputs read within 0.1 ps of the block; ``make check-floorplan-moved`` (in CI) fails the check on a register moved 40 um
   * - D13
     - Each pass's logic runs along a full-width strip of the core instead of standing beside its matrices: on release 1.1's placement 49% of pass 1's cell area and 58% of pass 2's lie outside the span from their neighbouring columns to the middle of the transpose, pass 1 takes part of pass 2's pin channel and pass 2 of pass 1's, and the nets that touch those cells carry 26% of the block's HPWL. The channel sizing left both pass channels 95% full of their pass's area, against a placement density of 0.60.
     - medium
     - Partly fixed in release 1.2. The edge channels behind a column face no pin edge and are held to 4.32 um instead of 10.8 um, which widens the pass channels from 24.4 to 29.0 um and cures an overflow in front of the pass-1 matrices. Placement regions for the passes, a higher placement density and columns on the south side were tried and not taken (run r22): regions act as fences for every other cell and cost 81 to 310 ps of placed setup, and the south columns missed the clock insertion target.
     - trial runs r22 (three draws each of 1.1 and the fix) and release run r24: 51% of pass 1's area and 48% of pass 2's still lie outside their spans, with 23.7% of the block's HPWL on the nets that touch them; signal HPWL 1,055.5 mm against 1,110.4 mm in r21
   * - D14
     - Hold repair in the clock-tree stage hung an ``HB1xp67`` delay cell on the table write bus, driving an LFNST and a pass-1 macro pin 50 um apart at 471 ps of slew at SS against the 320 ps limit, and the sign-off electrical check failed a candidate layout of release 1.2.
     - high
     - After hold repair in the clock-tree and repair stages, each hold cell that breaks its slew limit gets a ``BUFx4_ASAP7_75t_R`` after it, which keeps its delay for hold. A general ``repair_design`` pass there was tried and made the ``rst_n`` recovery path to ``resid_valid`` miss by 144.8 ps.
     - release run r24: 7 hold cells buffered after the tree, none after routing, and sign-off's electrical check passes
   * - E1
     - A testbench built from the interface treats a TS TU as valid, so a lossless 4x4 TS TU at ``QP`` 4 (16 residuals equal to the levels) fails on release 1.2's RTL, while a testbench that skips TS checks nothing of it. The specification named no configuration that runs TS.
     - medium
     - The sign-off configuration runs the testbench's run ``ts`` with every TS case (in release 1.3 the ECO's configuration on the patched RTL, while release 1.2's sent no TS TU).
     - bench run ``ts``; the same run with the TS shift set to 9 failed it in release 1.3 (487 failed checks)
   * - E2
     - After a 1-cycle ``rst_n`` pulse in the middle of a 32x32 TS TU the units leave reset at edge 12, and the specification let the AXI slave take the core's reset state from "a registered stage after the core synchronizer", which is released at edge 3, so a table write could reach ``iqit_table_load`` in reset.
     - medium
     - No fault of the design: the slave takes the core's reset state from the window flop of ``iqit_clk_rst``, which stays set while any reset stage or copy is asserted and for two cycles after the copies release. The specification now says so.
     - bench runs ``core_reset`` (an access in the first cycle after the reset ends) and ``ts`` (``rst_n`` alone in TS traffic, an access offered as it rises)
   * - E3
     - A 4x4 TS TU sent as five beats: the interface read the descriptor "on the beat with ``coef_first`` at 1", which conflicts with the block's count, so the beats and residuals after a framing error could not be predicted.
     - medium
     - The interface says that the descriptor is read on the first beat by the block's count, that the flags only set ``STATUS.FRAMING``, and that a TU with a wrong number of beats shifts the framing of the TUs after it until a core reset.
     - bench run ``registers``: a TU whose last beat lacks its flag sets ``FRAMING`` and is taken by its count. No run sends a TS TU with a wrong beat count.
   * - E4
     - A 4x4 intra TS TU with ``LFNST_IDX`` 1: the interface ran the LFNST wherever ``INTRA`` is 1 and ``LFNST_IDX`` is not 0, and the specification skipped it for TS.
     - low
     - The interface's LFNST condition now also needs both sides at least 4 and both transform fields 0.
     - bench run ``ts``: TS descriptors with ``LFNST_IDX`` 1 and 2, ``INTRA`` 0 and 1, each followed by valid TUs checked exactly
   * - E5
     - A 1x2 TS TU meets "sides of 1 to 32" but has fewer than four samples, and reserved codes (``CIDX`` 3, ``BD_MINUS8`` 5 to 7, ``LFNST_IDX`` 3) were listed nowhere as invalid, so the beat count after them was undefined.
     - low
     - The interface lists every reserved code as invalid, adds ``W * H`` of at least 4 to the TS rule, and says that a TU of fewer than four samples is taken as one beat and sent as one beat.
     - not covered: no run sends a TU of fewer than four samples
   * - E6
     - "A table that it uses" was defined only for TS, so a testbench could not tell which residuals a table write leaves exact (a DCT-II TU during a DST-VII write, a lane 0 to 6 write).
     - low
     - The interface defines the tables that a TU uses and says that a write to lanes 0 to 6 reaches only the word buffer.
     - bench run ``ts``: 576 matrix writes during TS TUs with every TS residual exact, and a scaling-list write during a TS TU that uses it
   * - E7
     - ``ID`` reads 0x4951_0100 in both releases, so software cannot tell a block with TS from one without.
     - low
     - No fix: ``ID`` gives the version of the register map, which the ECO leaves unchanged, and the SoC's software is built for one release of the block.
     - none
   * - E8
     - The throughput rows "32x32 TS" (1,024 cycles) and "4x4 TS" (16) were checked by no run, since the sustained workload has no TS TU.
     - low
     - The run ``ts`` measures back-to-back TS TUs.
     - bench run ``ts``: a 32x32 TS TU leaves every 1,024 cycles and a 4x4 TS TU every 16 back to back, and the run fails above 1,028 and 20
   * - E9
     - On the ECO's first layout, setup missed by 120 ps at SS on the path from pass 1's output queue through the transpose's quarter allocation to ``quarters_free``, because a field of 3 on a TU 32 wide and 64 high took two quarters where release 1.2 gave it one, which changed the allocation logic.
     - high
     - A field of 3 skips the transform only on a TU of at most 32x32, and on a TU with a side of 64 it is read as release 1.2 reads it (a DCT-II with a coded region of 16), so no TU with a field of 3 takes two quarters and the allocation logic is unchanged.
     - bench run ``ts`` (invalid TS descriptors with a side of 64, beat counts and framing); the ECO's layout, where ``quarters_free`` is no changed register
   * - E10
     - On the ECO's layout the pass-1 registers that the feed's first and last marks reach (130 of them) changed, because the tile's forwarded LFNST outputs took the one-point marks, and their copied cones missed setup by up to 260 ps at SS.
     - medium
     - The tile forwards only LFNST outputs, which never belong to a TS TU, so a forwarded entry keeps the marks of a column, and pass 1 is unchanged.
     - bench runs ``lfnst`` and ``ts``; the ECO's equivalence proofs
