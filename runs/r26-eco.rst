Run r26: the transform skip ECO rebuilt from the layout's own cones
===================================================================

Run r26 is the series of ECO layouts that closed the setup miss of run r25 on the same base, the routed database of release 1.2 (run r24), with the same RTL and testbench patches.
The last of them, at commit ``0b0ba79`` (scripts) with ``76fe49f`` (make), meets setup at SS by 8.8 ps and hold at FF by 8.6 ps in the sign-off command's slack check, adds 391 cells, removes 135, swaps 16 to another threshold voltage in place, moves none and routes 1,047 nets again.
Both proofs pass, and the pending row of r25's miss is removed.
All figures of this record were read on the working build of the project's checkout, which holds r24's base stages.

Cause
-----

In r25 the patch generator copied each changed cone from the synthesized netlist of the patched RTL.
That netlist was mapped with the rest of its unit, where these cones were not the slowest paths, and without the layout's arrivals.
Two cases set the miss:

- Pass 2's first mark (``out_first`` of the transpose) is a multiplexer behind the transpose's forward select, which arrives 715 ps after the clock edge in r24. In the layout it is one cell (``u_transpose/_6139_``, ``AO331x2``). The copied cone put two new cells after the select (``AO32x1``, ``AOI22x1``, 92 ps), although only the column mark ``read_k == 0`` changes, and that arrives at about 430 ps.
- The dequantizer's beat count and shape registers (``beats_left``, ``tu_shape``, ``group_x``, ``group_y``) read the descriptor through ``u_coef_in``'s multiplexer at about 680 ps. The copied cones stood up to 13 cells deep behind it.

Fixes
-----

- ``flow/eco_arrivals.tcl`` writes the latest arrival at the slow corner of every net of the base's final layout (``make eco-patch`` runs it first, into ``build/iqit/eco/arrivals``).
- The patch generator rebuilds a late new cone from the layout's own: it looks in the old cone, up to eight cells back, for a net that a new net can replace so that the old cone carries the new signal, copies the old cells from that net on, and places each copy first where its original stands. An option must give the new values on the random patterns wherever the replaced net reaches the endpoint, and must read every leaf that the replaced net reads; ABC then proves or refutes up to 20 options of each signal in one miter, and the generator takes the best proved one and proves the chosen set again. The option's arrival is estimated from the layout's own cell delays after the replaced net and 40 ps for each new cell before it.
- The dequantizer's new cells are mapped once more by ABC for delay alone (``dch -f; map``, sizing after), with the synthesis's own list of barred cells, and the new map is proved equal to the cells it replaces.
- The ECO stage first swaps the cells of paths that fail setup by the stage's 5 ps margin to the fastest threshold voltage in place (``swap_threshold`` in ``flow/eco.tcl``). The variants share their footprint and pin shapes, so no cell moves and no net is routed again for it; registers and the clock tree keep theirs.
- Hold repair on the ECO's layout mends real misses only (``ECO_HOLD_MARGIN`` -0.01 ps in ``flow/eco_config.mk``). At a margin of 0 or more the repair also pads every endpoint that meets hold narrowly, which had added 165 hold buffers while the worst hold slack stayed at 9.5 ps in the flow.

Trials
------

Each row is one ECO layout from the same base.
Setup is the flow's slow-corner WNS after the ECO stage unless the row says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - Change
     - Setup SS (ps)
     - TNS (ps)
     - Result
   * - r25's last ECO
     - -53.3
     - -3,161.6
     - pass 2's marks and the dequantizer
   * - r25's patched layout with every cell of a failing path swapped to SLVT (a trial session, not an ECO stage)
     - -51.1
     - -1,644.6
     - 218 cells swapped; the failing pass 2 paths were SLVT already
   * - cones rebuilt from the layout's, options taken by their distance on the patterns
     - -53.3
     - -3,197.3
     - eight dequantizer and transpose signals rebuilt; the first mark not found, because no random pattern shows its old net at the mark
   * - options that read every leaf of the replaced net, 20 of each proved by ABC
     - -46.8
     - -407.6
     - both marks rebuilt (``read_k == 0`` replaced in the old ``AO331x2``); 14 dequantizer endpoints left
   * - the dequantizer's new cells mapped again for delay
     - +13.5 (sign-off)
     - 0
     - met, but setup repair inserted 500 buffers and hold repair 165: 1,056 cells added and 2,183 nets routed again, over the goals of 500 and 1,400
   * - threshold swap in place before setup repair, hold repair of real misses only
     - +8.8 (sign-off)
     - 0
     - met: 16 cells swapped, no repair buffer; adopted

Before the swap, the worst path of the last layout ran through base cells of the dequantizer only (``u_coef_in/_0744_`` to ``u_dequant/tu_shape[10]``, -22.4 ps after routing), slowed by the patch's new load on the descriptor multiplexer.

Last ECO
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - r25
     - r26
   * - Setup ``func`` SS / TT / FF (ps)
     - +17.6 / +141.9 / +199.9
     - -55.1 / +141.9 / +199.3
     - +8.8 / +141.9 / +200.1
   * - Setup ``shift`` SS (ps)
     - +136.6
     - +134.8
     - +137.3
   * - Hold ``func`` FF / TT / SS (ps)
     - +8.6 / +20.4 / not in its record
     - +10.3 / +20.4 / +32.1
     - +8.6 / +20.4 / +32.0
   * - Cells added, removed, resized, moved ([frozen])
     - (start)
     - 477, 146, 0, 0
     - 391, 135, 16, 0
   * - Nets routed again ([frozen])
     - (start)
     - 1,343
     - 1,047
   * - Patch: changed endpoints, new cells, buffers, removed cells
     -
     - 193, 276, 31, 146
     - 193, 391, 40, 135
   * - Router DRC, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Filler cells kept in place
     - 147,685
     - 147,117
     - 147,310

The generator's lines of the last ECO::

   eco_patch: 193 of 48177 endpoints changed
   eco_patch: u_pass2: 2 entering signals rewired in place of 120 changed endpoints
   eco_patch: ABC proved 17 of 333 options, for 14 of 29 signals
   eco_patch: u_transpose/eco_net_14_Y (estimate 795 ps) rebuilt from the layout's cone of _1886_, 1 cells copied, estimate 741 ps: u_transpose/eco_net_9_Y for u_transpose/_3409_
   eco_patch: 120 new cells of u_dequant mapped again for delay into 219 (219 gates, 159.21 ps in ABC's own estimate), 26 outputs proved equal
   eco_patch: all 48177 endpoints of the patched layout agree on the patterns

Both proofs passed: the patched netlist against the patched RTL in 64 s, and the ECO's final netlist against the patched netlist in 40 s.
The ECO stage, run again after a comment changed, wrote a final database byte for byte equal to the first.

The new checks were seen to fail on bad input.
ABC refuted 316 of the 333 options that agreed with the patched netlist on every pattern, so the patterns alone would have taken wrong nets, as in r25's third trial.
With one mapped ``NAND2x1`` of the second map turned into an ``AND2x2``, the generator stopped with "the mapped network differs on the patterns at ['u_dequant/eco_net_106_Y', ...]".

Views and own checks
--------------------

``make eco-own-checks`` built the ECO's views from its final stage and read them back: all 70 items of the views' check passed in both modes at the three corners, and ``s_axi_aresetn`` and ``rst_n`` read 19.9 ps worse through the views than on the block, as on r24's layout with the view writer's fix of r25.
The clock report of the ECO's layout gives 49.6 ps of skew over 20,205 core-domain flops and 73 SRAM clock pins, 350.2 ps of insertion in the core domain and 270.0 ps for the divided clock.
The reset X check, the scan flush of the 16 chains and the cell checks passed, and idle power is 7.4% of the workload's standard-cell power (4.087 against 55.342 mW, at most 15%).

``r26-eco-units.png`` shows the units of the ECO's final layout with the ECO's new cells in black (``make picture PICTURE_MARK=/eco_`` on its DEF): the dequantizer's second map stands between ``u_coef_in``'s descriptor multiplexer and the dequantizer's shape registers, and the rebuilt marks beside the transpose's output.
``r26-eco-final.png`` is the routed view.

Sign-off run on the working build
---------------------------------

A whole run of ``signoff/iqit_ts.toml`` on the working build passed every check that it reached: lock, placement, size, structure, grid, design, frozen, crossings, lvs, equiv, coverage, electrical, parasitics, slack (48 of 48), corners, power, ir, macros, bench, rtl, routing, exceptions, constrained, clocks, sdc and gatesim (24 of 24).
It was stopped during mutants and drc, so that the release run (r27, ``make signoff`` on a clean clone) had the machine's memory; those checks, goals, levels, faults and record are left to that run.
A partial run of frozen, goals and slack before it passed the four goals on the [frozen] figures.
