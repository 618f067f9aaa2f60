r13: a power mesh from the rails to M9
======================================

Runs r11 and r12 missed only the static IR drop with the bumps as the feed points: 16.5% on VDD and 15.4% on VSS against 2.5%.
Their grid joined the M1 and M2 rails straight to the M9 straps by via stacks, and had M8 straps only over the macros.
A pad covers two or three M9 straps of its rail, and the other straps of a 50 um bump cell reached a bump only through the cell rails.
M8 straps across the rows could not be added to that grid, because a stack of one rail would then pass an M8 strap of the other.

The grid of this run (``flow/pdn.tcl``) stops the rail stacks at M7 straps, 0.544 um wide, that run north to south at the M9 straps' places.
M8 straps, 1.6 um wide, cross the whole core from west to east on a pitch of 6.48 um for each rail, and the M9 straps are 1.944 um wide.
Over the macros, M5 and M6 straps join the M4 supply pins to the M7 straps.
The stacks from M2 now stop at 0.544 um wide M7 straps, not at 1.08 um M9 straps, so their landings on M3 to M6 are narrower, and detailed routing took 181 s against 243 s in run r11.
A bump now feeds only the M9 straps whose centre line lies under its 16 um pad (``scripts/bump_sources.py``).

Before the flow ran, the new grid was laid on run r12's final layout with its signal wiring removed, and sign-off's IR script was run on it with the same cell powers: 1.92% on both rails.
The rules that sign-off judges were run by the flow's KLayout deck on the grid alone, over the whole die: no marker outside the rule classes that stock blocks break.

Run r13 is ``make signoff`` on a clean clone of commit ``676625c``, built from nothing with 4 threads, with ``--record`` given to the sign-off command.
Its final DEF is the same file as that of a build in the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Static IR drop, VDD, sign-off
     - 16.46%
     - 1.93%
   * - Static IR drop, VSS, sign-off
     - 15.36%
     - 2.32%
   * - Setup in both modes at SS, sign-off
     - +9.5 ps
     - +14.5 ps
   * - Hold in both modes at FF, sign-off
     - +2.1 ps
     - +10.5 ps
   * - Setup at SS after placement, flow
     - +20.4 ps
     - +22.5 ps
   * - Setup at SS after repair, flow
     - +3.9 ps
     - +6.3 ps
   * - Core-domain skew, clock report
     - 51.4 ps
     - 50.8 ps
   * - ``clk`` insertion, clock report
     - 370.4 ps
     - 354.9 ps
   * - ``clk_axi`` insertion, clock report
     - 323.0 ps
     - 312.6 ps
   * - Hold cells, own check
     - 2.72%
     - 2.63% (2.71% with the scan-hop delay cells, script of commit ``30a1fe3``)
   * - SLVT share, own check
     - 14.0%
     - 14.6%
   * - Utilization, own check
     - 62.7%
     - 62.7%
   * - Idle power, own check
     - 7.4%
     - 7.4% (4.055 against 55.095 mW)

The worst VSS point is at a clock buffer of the tree's third level (``clkbuf_3_0_0_clk``), 16.2 mV against about 8 mV around it, so the VSS margin is 1.3 mV; the worst VDD point is 13.5 mV.
The power check counts 233 mW in the workload, of which 193 mW is in the macros (their Liberty power, with the estimates of ``[power.macro_mw]`` added), and the ir check takes that power on each rail.

The whole sign-off run took 117 minutes from the clean clone, flow and own checks included (6 jobs), and wrote ``runs/signoff.csv``.
The pending list of the commit was empty.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 153 points of power.sources; VSS at the 168 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
           note: 170520 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1144 of 68769 compare points rest on 20000 random cycles (u_dequant.st4_weight[0][10], ...)
   PASS  mutants      2 of 2 items passed
           note: survivor 27 (all): rtl/iqit_reorder.sv:271: 'read_enable[m] <= ...' stuck at 1
           note: survivor 91 (control): rtl/iqit_lfnst.sv:505: u_lfnst.q_move stuck at 1
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.014526 hold_slack_ns=0.010468 ir_drop_pct=2.316 ir_drop_mv=16.215 drc_violations=0
   SIGNOFF PASS iqit: 29 passed; not applicable: frozen, antenna, levels, faults, record

What the run leaves out, as its notes say: the DRC deck judged 128 of the 640 windows of the die (the grid alone was run over the whole die before, see above); the sign-off rtl check rests 1,144 of 68,769 compare points on random simulation, while the project's equivalence run proves the layout netlist against the synthesized one and that against the RTL; the macros are black boxes with typical-only timing views; the IR drop is static.

After the whole run, ``signoff run --only drc --seed 2`` on the same build drew another 128 windows and passed too (3 of 3 items, no judged marker; 169,602 markers in 14 stock rules).
