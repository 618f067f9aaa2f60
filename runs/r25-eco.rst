Run r25: transform skip as an ECO on release 1.2
===============================================

Run r25 is the series of ECO layouts that brought transform skip (TS) into the routed database of release 1.2, on a build of the release commit ``76cbce8`` whose base stages equal run r24's.
The last of them is an ECO at commit ``cca79d7`` (scripts) on that base: proved equal to the patched RTL, with no cell of the base moved and the clock tree, ports, pins and outline unchanged, but it misses setup at SS by 55.1 ps.
Release 1.3 is therefore not released, release 1.2 stays the release, and the miss stands in ``signoff/pending``.
No ``make signoff`` of both configurations was run.

Review and patch
----------------

The specification's change was reviewed before the RTL patch, by a reviewer who had only the requirements and the changed specification and interface.
Its eight findings (E1 to E8 in ``doc/design_review.rst``) changed only the documents: which configuration runs TS, the core-reset window of the AXI slave, how the descriptor is found after a framing error, the LFNST condition, reserved codes, which tables a TU uses, and throughput runs for TS.
E10 and E9 came from the ECO's own layouts and changed the patch (below).

Before the first ECO layout, the registers to change were read from the RTL: the dequantizer's shape, beat count, first group, ``tu_dep_quant``, ``tu_shift`` and ``st2_scale``; the tile's bank settings and read marks; the transpose's slot settings, write counters and read marks.
No register is added.
The patch generator of the last run found 193 changed endpoints (12 in the tile, 29 in the dequantizer, 32 in the transpose, and 120 in pass 2, which it rewired at two entering signals instead of copying), and wrote 276 new cells (31 of them buffers) and 146 cells to remove.
The goals of ``signoff/iqit_ts.toml`` (at most 500 cells added, 160 removed and 1,400 nets routed again, and no cell moved) were set from that count and the repair of the earlier runs, so they are an estimate made after trial runs, not before the first.

Trials
------

Each row is one ECO layout from the same base; setup is the flow's slow-corner WNS after the ECO stage, and the base reads +5.5 ps there (+17.6 ps at sign-off).

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 42

   * - Change
     - Setup SS (ps)
     - New cells
     - Result
   * - copies of the changed cones, placed at the mean of all connections
     - -519.5
     - 282
     - cells spread over high-fanout nets; not proved (see row 3)
   * - placed at the mean of their loads
     - -120.6
     - 282
     - the quarter allocation of the transpose became critical
   * - a field of 3 on a side of 64 read as in 1.2 (E9)
     - +10.2
     - 148
     - met, but not an ECO: the generator had taken old nets whose values agreed with the new ones on every pattern, and the proof of the final netlist failed at ``u_dequant/tu_shift[0]``
   * - a net of the layout taken only where ABC proves it
     - -259.8
     - 1,001
     - proved equal; pass 1 reached by the tile's forwarded marks
   * - the tile's forwarded entries keep the column marks (E10)
     - -138.5
     - 635
     - proved equal
   * - a buffer for a layout net with new loads, new cells in SLVT
     - -85.8
     - 635
     - proved equal; 120 pass-2 cones copied
   * - pass 2's loads of the two old marks moved to the new marks
     - -53.3
     - 276
     - proved equal (after a first version that missed two inverters of the layout's repair and failed the proof)
   * - the transpose marks one-point samples at its output instead
     - -106.6
     - 617
     - the generator found no old mark to rewire, and pass 2 was copied again
   * - the repair's last step allowed; new drivers of the marks placed at the old drivers
     - -53.3, -54.3
     - 276
     - no gain; both left out

The stage keeps every base cell locked, and its repair runs in rounds (three at most) on extracted wires; setup stopped improving after the first round in every trial.

Last ECO
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - ECO
   * - Setup ``func`` SS / TT / FF (ps)
     - +17.6 / +141.9 / +199.9
     - -55.1 / +141.9 / +199.3
   * - Setup ``shift`` SS (ps)
     - +136.6
     - +134.8
   * - Hold ``func`` FF / TT / SS (ps)
     - +8.6 / +20.4 / not in its record
     - +10.3 / +20.4 / +32.1
   * - Cells added, removed, resized, moved ([frozen])
     - (start)
     - 477, 146, 0, 0
   * - Nets routed again ([frozen])
     - (start)
     - 1,343
   * - Router DRC, antenna violations
     - 0, 0
     - 0, 0
   * - Filler cells kept in place
     - 147,685
     - 147,117 of 147,685

The sign-off command's slack check on the ECO's layout::

   fail setup/func/SS: -0.055114 ns (at least 0), u_pass1/queue_tag[0][1]$_DFFE_PP_/QN to u_pass2/issue_valid$_SDFFE_PP0P_/D; 115 of 47916 endpoints miss, by 3.045 ns in all

The worst path runs from pass 1's output queue through the transpose's forward select (``u_transpose/_5879_``, 34 loads) into the two new cells of the first mark (``eco_11``, ``eco_14``, 92 ps together) and on through pass 2's own accept logic.
The other misses are pass 2's endpoints behind the same marks and 12 of the dequantizer's shape registers, whose copied cones add up to ten cells behind the descriptor multiplexer of ``iqit_coef_in``.
The stage's own count gives 1,080 cells added (filler cells in the gaps included), 511 removed and 203 of the base resized; the [frozen] check counts 477, 146 and 0, and the difference in resized cells was not traced.

Both proofs passed: the patched netlist against the patched RTL in 64 s, and the ECO's final netlist against the patched netlist in 33 s.
The patch generator's own check was seen to fail on a bad input: with one NAND2 of ``u_lfnst`` turned into an AND2 in the layout's netlist, it stopped with "the patched layout differs from the patched netlist at 9 endpoints".

A whole sign-off run of ``signoff/iqit_ts.toml`` was started on this layout and killed by the machine when memory ran out beside a CI run.
Before that it passed lock, placement, size, structure, grid, design, crossings, frozen, equiv, lvs, electrical and corners; bench, coverage, mutants, gatesim, rtl, power, ir, drc, parasitics, clocks, sdc, constrained, exceptions and goals were not run on the ECO's layout, nor were the ECO's views, their check or the own checks.

Patched RTL and testbench
-------------------------

On the last patch the twelve runs of the patched testbench pass (``make eco-bench``), with ``FIGURE ts_cycles_32x32 2014`` (a 32x32 TS TU alone, last level beat to last residual beat) and ``FIGURE ts_latency_4x4_cycles 52``.
CI on a clean clone of ``ad0a599`` measured the mutants of the patched RTL at 30 of 30, and 19 of 20 in control logic (the survivor is the equivalent ``u_lfnst.q_move`` stuck at 1), and coverage at 99.63% of lines and 99.15% of branches.
The same CI run built the ECO from an empty build folder and read the same figures (flow -53.3 ps, sign-off -55.1 ps at 115 endpoints), with both proofs passing; it passed, 7 checks of 7, in 1,136 s.

Reset input through the views
-----------------------------

``s_axi_aresetn`` read 49.2 ps worse in setup through the views than on the block at SS in r24.
On the block its bound ends at ``u_clk_rst/u_hold_sync/stage[0]`` (slack 371.64 ps), but the view writer takes each register's insertion out of its check and keeps the largest margin, and ``u_clk_rst/u_axi_sync/stage[1]``, on the divided clock with about 79 ps less insertion, set the view's check (-196.67 ps at zero slew); the top then took ``u_hold_sync``'s insertion off the bound.
The view writer now keeps the check at the register that the arrival table names and cuts the others for the model alone.
Rebuilt on r24's final layout, the gap is 19.85 ps at SS (19.88 at TT, 19.91 at FF), as for ``rst_n``, every other figure of the 24 tables is unchanged, and all 70 items of the views' check pass.
It was not measured on the ECO's views, which were not built.
