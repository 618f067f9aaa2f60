r24: release 1.2
================

Run r24 is the release run of 1.2: ``make signoff`` on a clean clone of commit ``76cbce8`` with ``build/`` empty, built from nothing with 4 threads, with ``--record`` given to the sign-off command.
``make signoff`` builds the hand-off views and reads them back with ``make views-check`` before the sign-off run.
It took 76 minutes (4,565 s), with nothing else running on the machine.

Release 1.2 brings the layout back to the specification's plan in two places: every data port's register now stands next to its pin, and the channel widths give the two passes more room beside their matrices.
The RTL and the testbench are those of 1.1.
Run r22 is the set of trial placements that judged the floorplan ideas, each built to global route on the netlist of 1.1 (``runs/r22/trial.sh``).

Run r24 ended in SIGNOFF PASS with an empty pending list.
The ``die_area_um2`` goal passed (62,541 um2, within 62,050 to 63,050), the views' check passed both modes at the three corners, every own check of ``make signoff`` passed, and the floorplan check on the placed design passed every item, the new port-register item included, with no listed miss.
Every figure that the sign-off command records is the same as in r21 or better (``runs/signoff.csv``, which r24 wrote): setup +17.6 ps against +13.8 ps, hold +8.6 ps against +4.9 ps, 1.1994 m of wire against 1.2667 m, 233.5 mW against 233.7 mW, 17,169 um2 of cells against 17,237 um2.

Run r23 came first: the same commit, built the same way on a clean clone in the build cache.
Its flow, views, views' check and own checks passed, but its sign-off run failed the ``mutants`` and ``drc`` checks while the machine's disk filled up, and the lock check did not apply in that folder.
The machine was reset before the logs of those two checks were read, so what failed them is not known; r24 repeats the run from nothing in a clone beside the project's checkout, where the lock check applies, and both checks passed there.
Every layout figure in this record was read on r24's build; the same figures read on r23's build before the reset (port distances, pin capacitance, views' gaps, pass spread, channel widths, pin places, hold cells buffered) were equal, and the pictures are byte for byte those of r23.

The sign-off summary of the run, without its notes (paths shortened to ``build/``):

.. code-block:: text

   signoff run signoff/iqit.toml --out build/signoff/iqit -j 4 --record
   signoff 1.6d: iqit (block, asap7); logs in build/signoff/iqit
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  macros       15 of 15 items passed, 514 s
   PASS  bench        14 of 14 items passed, 706 s
   PASS  crossings    7 of 7 items passed, 808 s
   PASS  electrical   13 of 13 items passed, 897 s
   PASS  parasitics   3 of 3 items passed, 899 s
   PASS  slack        48 of 48 items passed, 903 s
   PASS  corners      11 of 11 items passed, 903 s
   PASS  power        3 of 3 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  rtl          7 of 7 items passed, 1599 s
   PASS  exceptions   3 of 3 items passed, 1931 s
   PASS  constrained  19 of 19 items passed, 1932 s
   PASS  clocks       13 of 13 items passed, 1932 s
   PASS  sdc          22 of 22 items passed, 1932 s
   PASS  routing      5 of 5 items passed, 2130 s
   PASS  gatesim      22 of 22 items passed, 2480 s
   PASS  drc          3 of 3 items passed, 3152 s
   PASS  mutants      2 of 2 items passed, 3190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_residuals_per_kcycle=726.2 bench_workload_start_ns=28281 bench_workload_end_ns=68583 bench_latency_4x4_lfnst_cycles=66 bench_idle_start_ns=30014 bench_idle_end_ns=32155 synth_cells=94793 die_area_um2=62541 core_area_um2=61436 cell_area_um2=17169 wire_length_um=1.1994e+06 power_mw=233.54 period_ns=0.714 setup_slack_ns=0.017583 hold_slack_ns=0.00862 timed_endpoints=1.1672e+05 exceptions=9 excepted_endpoints=62 max_delays_ns=0.714
   SIGNOFF PASS iqit: 29 passed; not applicable: frozen, antenna, levels, faults, record

D12: port registers and their pins
----------------------------------

On release 1.1's placement (run r21) the ``coef_`` pins stood between y 112 and 186 um on the west edge, while the 829 cells of ``u_coef_in`` stood between y 17 and 128 um (5th to 95th percentile), and a port's pin was 54 um from the farthest cell on its net at the median and 107 um at most.
The flow places the cells three times.
The first global placement leaves the ports out and has no timing or routability aim, the pins are placed against it, and the timed, routability-driven global placement then starts every cell again from the middle of the core.
Read on r21's databases of those steps:

.. list-table::
   :header-rows: 1

   * - Step (r21)
     - ``u_coef_in`` cells, y (um)
     - ``coef_`` pins, y (um)
     - Pin to the farthest cell on its net, median and farthest
   * - First placement, without ports
     - 114 to 183
     - not placed
     -
   * - Pin placement
     - 114 to 183
     - 112 to 186
     - 1 um, 45 um
   * - Timed global placement
     - 17 to 128
     - 112 to 186
     - 53 um, 107 um
   * - After setup repair (the placed design)
     - 17 to 129
     - 112 to 186
     - 54 um, 107 um

So the pins were placed against a placement that the next step threw away.
The timed placement pulled ``u_coef_in`` south towards the dequantizer and its scaling list, which load the unit's outputs, and one two-pin net to each pin did not hold a register back.
The ``resid_`` and ``s_axi_`` registers drifted less (12 and 34 um at most) because their loads lie nearer their edges.

The fix holds both ends (commits ``04a397e``, ``5c26ae2``, ``3a756cb``).
``flow/port_bands.tcl`` gives each interface a band of its edge, 0.6 um long for each pin: ``coef_`` centred on the west edge (68.5 to 129.7 um), ``resid_`` centred on the east edge (78.7 to 119.5 um), and ``s_axi_`` with ``axi_phase`` centred at 15% of the north edge (12.5 to 82.1 um), clear of ``clk``.
Before the first placement ``flow/port_fences.tcl`` finds each port's register by query, through buffers and inverters and, for an input, one hold-enable gate that loads at most two registers, and puts it with the cells between into a fence 3 um deep along the band.
After the timed placement ``flow/pins_placed.tcl`` puts the port buffers and those cells on their register and places the pins again, so each pin faces its register.
The floorplan check has a new item, each port register and the cells between it and its pin within 10 um of the pin, a bound that the specification derives in *Port budgets* from the port net's load.
``make check-floorplan-moved``, in CI's placed branch, moves ``coef_data[0]``'s register 40 um along the edge in a copy of the placed DEF and passes only if the check then fails that item on that port and nothing else; it did on r24's placed design (``coef_data[0]`` at 42.6 um, every other item passing).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (1.1)
     - r24 (1.2)
   * - Pin to the farthest cell on its net, placed: ``coef_``
     - median 54 um, farthest 107 um
     - median 1.9 um, farthest 3.6 um
   * - Same, ``resid_`` and ``s_axi_``
     - 4 and 12 um, 21 and 34 um
     - 2.5 and 3.9 um, 2.9 and 5.2 um
   * - Pin to its port register, placed (the check's item): ``coef_``, ``resid_``, ``s_axi_``, ``axi_phase``
     - 75.4 and 174.7 um, 9.2 and 26.7 um, 26.5 and 44.3 um, 26.8 um (median and farthest)
     - 3.0 and 4.0 um, 3.6 and 4.2 um, 3.6 and 5.2 um, 4.6 um
   * - Same on the final layout
     - not measured
     - farthest 9.4 um (``coef_data[39]``, through hold cells), 4.3 um, 5.9 um, 6.3 um
   * - ``coef_`` input pin capacitance in the slow ``func`` view
     - median 9.59 fF, largest 22.14 fF (``coef_data[41]``)
     - median 0.53 fF, largest 1.16 fF (``coef_data[39]``)
   * - Views against the block, ``coef_`` inputs, ``func`` at SS (setup worse, hold better)
     - 8.8 ps, 7.2 ps (``coef_data[45]``)
     - within 0.1 ps either way (``coef_ready``, the output, 0.4 ps worse in setup)
   * - Same, ``resid_`` and ``s_axi_`` ports
     - 0.7 and 0.2 ps, 0.8 and 0.7 ps
     - 0.6 and 0.1 ps, 0.6 and 0.0 ps

The first two rows come from the port-net table of ``scripts/unit_spread.py`` (added after the release commit, in ``36e7826``; the release's layout does not depend on it), read on r24's placed DEF, and r21's by the same measure on r21's build before the machine was reset; the other rows come from ``scripts/check_floorplan.py`` and ``scripts/port_loads.py`` on each run's build.
The ``coef_`` gap in the views' check has fallen to that of the other ports at every corner and in both modes (at most 0.6 ps for a data port).
On the final layout the farthest ``coef_`` register is 9.4 um from its pin, because the hold cells of the tree and routing stages join the path; the bound is judged on the placed design, and the margin at the final layout is thin.

The pass logic and its matrices
-------------------------------

``scripts/unit_spread.py`` splits a placed or routed DEF by unit: each unit's spread, the HPWL of nets inside units and between them, each pass's cells outside its home box (from the LFNST column's west edge to the middle of the transpose for pass 1, from there to the pass-2 column's east edge for pass 2, both found from the macros), and the pass registers by pipeline group.
On r21's placement each pass ran along the whole width of the core, pass 1 through the north half (x 87.6 to 287.8 um, 5th to 95th percentile) and pass 2 through the south half (x 89.5 to 299.7 um), and the two passes together carried 55% of the block's 1,110 mm of signal HPWL.
49% of pass 1's cell area and 58% of pass 2's lay outside their home boxes, and the nets that touch those cells carried 128.5 mm and 158.8 mm.
Pass 1 took the whole strip north of the columns (39% of its area) and 18% of pass 2's pin channel, and pass 2 took the south strip (40%) and 14% of pass 1's channel.
The front of each pass (issue, macro address, read capture) stood within about 20 um of its matrix pins.
From the multipliers on, the pass spread: its 3,800 accumulator and drain registers had a median of 53 to 67 um from the pin edge and a 90th percentile of 106 to 140 um, and the product registers carried the longest nets per flop, about 40 um each.
Pass 1's clipped output queue, which writes the transpose, stood in channel 7, east of the whole transpose.

The worst setup paths at placement stayed within one unit and 33 um (+15.0 ps), seven of the twenty in pass multipliers that stood where the passes had drifted (pass 2's at x 175 between the transpose stacks).
At global route the worst path, -32.3 ps, ran 115 um from the AXI slave's address register to the table loader's read-back register beside pass 1's channel, and the next pass path (+2.9 ps) ran 178 um along its wires for a 55 um span, from pass 2's credit register beside the reorder through the south strip to channel 7.

The cause is the channel sizing.
``flow/macro_place.tcl`` shares the free width so that every channel above its least width holds its cells at one density, and in r21 six small channels held at their least width (10.8 um at the die's edges, 8.64 um between columns) took 56 um of the 124 um.
The two pass channels were left at 24.4 um, 95% full of their pass's cell area over the core's height, while the placer aims at a density of 0.60, so at most two thirds of each pass fit there and nothing bounded where the rest went.
Neither edge channel faces a pin edge (the scaling list faces east, the last reorder stack west), so their 10.8 um only kept room that no pin or hold buffer uses.

Ideas judged at placement and global route
------------------------------------------

Each idea was built from a clean clone to global route at 4 threads by ``runs/r22/trial.sh``, on the netlist of 1.1, and compared with 1.1 at the same stages.
Draws of the placer (``-random_seed``) move placed setup by a few ps and HPWL by a few percent, so release 1.1, the port fences alone and the adopted channel sizing were each built with seeds 1, 2 and 3.
"Placed setup" is the worst slack at SS after the placement's setup repair with ideal clocks, "placed hold" the worst at FF before hold repair, and "HPWL" the signal-net half-perimeter wire length of the placed design; "wire" and "overflow" come from the global router and "routed" from the timer on global-route parasitics after the tree.
Every idea after the first three rows is on commit ``3a756cb`` (port fences and channel sizing) at seed 1 unless marked.

.. list-table::
   :header-rows: 1

   * - Idea (run r22)
     - Pass 1 and pass 2, x 5th to 95th percentile (um)
     - HPWL (mm)
     - Placed setup, hold (ps)
     - Wire (m), overflow
     - Routed setup, hold (ps)
   * - Release 1.1 (``9515383``), seeds 1, 2, 3
     - 87.6-287.8, 89.5-299.7; 88.1-290.1, 95.7-304.6; 102.2-289.9, 79.4-300.6
     - 1,110.4; 1,109.1; 1,071.3
     - +15.0, +15.3, +16.4; -12.6, -14.0, -14.2
     - 1.533, 1.536, 1.485; 0
     - -32.3, -40.0, +6.3; +10.0, +9.9, +10.0
   * - Port fences alone (``3a756cb`` with the edge channels at 10.8 um), seeds 1, 2, 3
     - 84.5-290.6, 138.3-300.1; 93.9-289.3, 85.2-302.6; 91.5-288.4, 89.4-305.2
     - 1,060.9; 1,057.1; 1,059.4
     - +14.4, +3.4, +15.2; -13.8, -13.9, -14.1
     - 1.469, 1.470, 1.479; 1 at seed 1 (stage fails), 0, 0
     - stopped, +8.0, -17.3; stopped, +9.9, +9.8
   * - Adopted: edge channels behind a column at 4.32 um, pass channels 29.0 um (``3a756cb``), seeds 1, 2, 3
     - 91.6-287.1, 124.4-292.3; 90.0-273.3, 121.6-295.1; 131.1-272.7, 90.9-295.2
     - 1,055.5; 1,061.6; 1,060.8
     - +12.7, +16.2, +15.4; -16.8, -13.9, -13.6
     - 1.463, 1.463, 1.483; 0, 0, 0
     - +5.5, -17.3, -17.2; +10.0, +10.0, +10.0
   * - Each pass fenced over the core's height on its side of the transpose (``INCLUSIVE``, ``SUGGESTED``, ``EXCLUSIVE`` regions)
     - 107.1-187.0, 200.3-267.2 (all three)
     - 1,595.3; 1,595.3; 1,593.6
     - -310.2, -310.2, -274.1; -16.5, -16.5, -18.3
     - global route stopped (GRT-0116)
     - not reached
   * - Each pass fenced in its pin channel and the strips north and south of the columns on its side of the transpose
     - 104.3-183.4, 203.9-270.3
     - 1,167.6
     - -81.3; -13.6
     - 1.615; 0
     - -10.0; +6.9
   * - Each pass fenced in its pin channel and one strip, pass 1 north and pass 2 south of every column
     - 123.2-253.9, 121.0-253.3
     - 1,222.0
     - -87.3; -13.9
     - 1.671; 0
     - +7.0; +9.8
   * - Placement density 0.70 instead of 0.60
     - 126.8-244.6, 146.1-273.0
     - 1,080.9
     - +17.0; -14.0
     - 1.509; 0
     - +4.6; +10.0
   * - Columns on the south side of the core, 8.64 um between the macros of a column (``runs/r22/columns-south.patch``), seeds 1, 2, 3
     - 112.8-273.3, 111.9-266.2; 121.8-286.1, 99.7-288.2; 118.8-277.9, 99.4-272.1
     - 1,047.4; 1,040.9; 1,048.3
     - +1.3, +16.5, +15.9; -14.3, -13.6, -14.2
     - 1.464, 1.442, 1.460; 0
     - +5.3, +9.7, +4.4; +10.0, +10.0, +10.0

The port fences took 3.4% off HPWL and 3.0% off global-route wire on the mean of three draws, and left placed setup within the draws' spread (+11.0 ps mean, one draw at +3.4 ps, against +15.6 ps).
Alone they left channel 4 one track short at seed 1, at (145.4, 75.2) and (148.8, 75.2) um in front of the pass-1 matrices, where the table bus crosses pass 1's logic, and the global-route stage fails on any overflow.
Widening the pass channels from 24.4 to 29.0 um (commit ``80c33f3``) routed every draw without overflow, kept wire at the level of the fences (1.470 m mean against 1.473 m) and placed setup at +14.8 ps mean (+15.6 ps for 1.1), and the routed setup after the tree came out between those of 1.1 and the fences, so it was adopted.
The two passes still run along a full-width strip each: with 29 um the pass channel holds at most about 3,400 um2 of its pass's 4,500 um2 at the placer's density, and r24's placed design has 51% of pass 1's area and 48% of pass 2's outside their home boxes (49% and 58% in r21), with 136.7 and 112.9 mm of HPWL on the nets that touch them (128.5 and 158.8 mm in r21).

The ideas that were not adopted, and why:

- Placement regions for each pass, over the core's height on its side of the transpose: the placer treats every region as a fence for the cells outside its group, whatever its type, so the LFNST and transpose logic were pushed out of the boxes, HPWL rose by half and placed setup fell to -274 to -310 ps; global routing stopped.
- Regions for each pass in its pin channel and the strips on its side (its cells fill 57% of the boxes), or in its channel and one strip north or south (62%): placed setup -81 and -87 ps, and HPWL up by 10% and 16% over the adopted floorplan, because a pass squeezed into strips 10 to 15 um tall runs longer and thinner than one spread over a full-width strip.
- A placement density of 0.70: HPWL and wire rose (1,080.9 mm, 1.509 m) over the adopted floorplan on the same draw.
- The columns on the south side, as the specification first planned, with a tall strip along the north edge: HPWL fell another 1.3% and wire 1.0% over three draws, but one draw placed at +1.3 ps, and on the one draw built to the end the clock tree's latest sink arrived at 382.1 ps at SS after routing repair, over the 380 ps target, with the macros moved south, away from ``clk`` on the north edge, by up to 63 um (the scaling list); the cause was not traced further.

Hold cells over their slew limit
--------------------------------

The first build of the release candidate, on commit ``3a756cb`` with 3 threads from the clock tree on, failed sign-off's electrical check at SS: ``hold26470``, an ``HB1xp67`` delay cell that hold repair in the clock-tree stage had put on the table write bus, drove an LFNST and a pass-1 macro pin 50 um apart at 471 ps of slew against 320 ps.
The flow's own electrical report had shown it from the tree on (610 ps at global route).
A ``repair_design`` after hold repair cured it, but buffered the ``rst_n`` recovery path to ``resid_valid`` until it missed by 144.8 ps at SS after the tree.
The fix buffers only the hold cells that break their slew limit, with a ``BUFx4_ASAP7_75t_R`` after each, which keeps the cell's delay for hold (``flow/hold_slew.tcl``, commit ``b9c814c``).
In r24 it buffered 7 hold cells after the tree and none after routing; sign-off's electrical check passed, and the flow's electrical reports are empty.

Before and after, against r21
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (1.1)
     - r24 (1.2)
   * - Setup at SS, both modes, sign-off
     - +13.8 ps (``func``; ``shift`` +102.1 ps)
     - +17.6 ps (``func``, ``u_table_load`` inside the unit; ``shift`` +136.6 ps)
   * - Setup in ``func`` at TT and FF, sign-off (no target)
     - +169.8 ps, +224.8 ps
     - +141.9 ps, +199.9 ps (``resid_ready`` to the output registers of ``u_resid_out``)
   * - Hold, both modes, sign-off
     - +4.9 ps (``shift`` at FF; +17.9 ps at TT)
     - +8.6 ps (``func`` and ``shift`` at FF; +20.4 ps at TT)
   * - Hold in ``func``, sign-off
     - +9.9 ps at FF, +20.2 ps at TT
     - +8.6 ps at FF (table write bus into a pass-1 matrix), +20.4 ps at TT
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.70% (11.9 mV at ``clkbuf_macro_20``), 1.38% (9.67 mV at a ``u_pass2`` flop)
     - 1.78% (12.4 mV at ``clkbuf_macro_27``, (208.7, 177.9) um), 1.32% (9.23 mV at a ``u_pass2`` cell)
   * - Core-domain skew, clock check
     - 47.4 ps
     - 49.7 ps
   * - ``clk`` and ``clk_axi`` insertion, clock check
     - 350.5 ps, 286.7 ps
     - 350.2 ps, 270.0 ps
   * - Hold cells, own check
     - 2.88% (7,984 cells, 505.5 um2)
     - 2.89% (7,905 cells, 505.3 um2)
   * - SLVT share, own check
     - 13.0%
     - 13.3% (15,105 of 113,672 cells)
   * - Utilization, own check
     - 63.1%
     - 63.0%
   * - Standard-cell area, sign-off record
     - 17,237 um2
     - 17,169 um2
   * - Wire length, sign-off record
     - 1.2667 m
     - 1.1994 m (-5.3%)
   * - Power on the workload at TT, sign-off
     - 233.7 mW
     - 233.5 mW: 193.2 mW in the macros, 22.4 mW sequential, 10.9 mW clock, 7.1 mW combinational; 5.5 mW of leakage
   * - Idle standard-cell power, own check
     - 7.3% (4.05 against 55.49 mW)
     - 7.3% (4.05 against 55.29 mW)
   * - Bench goals, sign-off
     - 726.2 residuals per 1,000 cycles, 66 cycles
     - 726.2, 66
   * - Coverage and mutants, sign-off
     - 99.6% and 99.1%; 30 of 30, 19 of 20
     - 99.6% and 99.1%; 30 of 30, 19 of 20 (the same survivor, ``u_lfnst.q_move`` stuck at 1)
   * - Sign-off's RTL comparison, points resting on random simulation
     - 1,142 of 68,742
     - 1,145 of 68,742
   * - DRC, sign-off
     - no judged marker, 258 rules on 128 of 640 windows
     - no judged marker, 258 rules on 128 of 640 windows
   * - Floorplan check on the placed design
     - every item passes, no listed miss
     - every item passes, the port-register item among them, no listed miss
   * - Views read back in a top
     - ``func`` and ``shift``, each at the slow, typical and fast corners
     - the same, every data port within 0.6 ps of the block

The r24 column is read from the run's sign-off report, its own-check output and its build; the r21 column from r21's record and sign-off figures.
``make picture`` on r24's final layout drew ``r24-units.png`` (units, macros and pins) and ``r24-final.png`` (the routed view).
The power breakdown of r21 was not recorded, so the parts cannot be compared; the total fell by 0.1 mW.

Every target of the specification holds in 1.2, and each figure that the targets judge is the same or better, except three that moved within their limits:

- Hold in ``func`` at FF fell from +9.9 to +8.6 ps, while the worst hold over both modes rose from +4.9 to +8.6 ps. The worst ``func`` hold path at FF is now on the table write bus, from ``u_table_load`` into a pass-1 matrix (``u_pass1/u_ram2``).
- ``VDD`` drop rose from 1.70% to 1.78% of the 2.5% limit, at a macro clock buffer north of the transpose.
- Core-domain skew rose from 47.4 to 49.7 ps of the 60 ps limit.

Setup in ``func`` at TT and FF fell by 28 and 25 ps; no target judges it there, and setup at SS, which the target judges, rose by 3.8 ps.
At TT and FF the worst path is now ``resid_ready``'s input to ``u_resid_out``'s output registers: from the pin through its input buffer, an ``OR2x2``, two ``HB1xp67`` hold cells that hold repair added, an inverter, a buffer with 36 loads and two ``AO32x1`` gates to the register's D pin.
At SS the same port reads +29.1 ps in the views' check.
Why hold repair put two cells on it in 1.2, with its registers now beside its pin, was not traced.

The two small items
-------------------

The clock-tree walk is one procedure in ``flow/clock_walk.tcl`` (commit ``39abfd6``), which the branch balancing, the scan-hop delays and the clock report source.
It follows buffers and inverters, as the clock report's copy did, where the other two copies followed buffers only; the tree is built without inverters, and release 1.1's routed database has none on its clock nets.
On r21's databases the repair stage printed the same figures and wrote the same database, DEF and SPEF, byte for byte, and the clock reports of the ``cts``, ``route`` and ``repair`` databases were byte for byte those of the three copies.
``scripts/macro_users.py`` and ``tests/floorplan/mirror_column.py`` open with a title line (commit ``c550928``), and give the same output as before on r21's placed DEF.

Not checked, or missed
----------------------

- Finding D13 is fixed only in part: each pass still runs along a full-width strip, with 51% of pass 1's cell area and 48% of pass 2's outside their home boxes (23.7% of the block's HPWL on the nets that touch them).
- ``s_axi_aresetn`` reads 49.2 ps worse in setup through the views than on the block at SS (48.2 at TT, 49.1 at FF), against the views' check's bound of 50 ps at a reset; ``rst_n`` reads 19.9 ps worse. r21's figures for the reset ports were not recorded, and the cause of the gap was not traced.
- On the final layout the farthest ``coef_`` register is 9.4 um from its pin (``coef_data[39]``), 0.6 um inside the specification's 10 um; the floorplan check judges the bound on the placed design only.
- Hold in ``func`` at FF is +8.6 ps, 1.3 ps less than in r21, and setup at TT and FF fell by 28 and 25 ps on ``resid_ready``'s fanout (see above).
- Run r23's ``mutants`` and ``drc`` failures were not read before the machine was reset, so their cause is not known; the same checks passed in r24 on the same commit.
- Sign-off's own RTL comparison rests 1,145 of 68,742 compare points on random simulation.
- Sign-off's DRC deck judges a draw of 128 of the die's 640 windows.
- Dynamic IR drop was not run.
