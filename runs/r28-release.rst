r28: release 1.4
================

Run r28 is the release run of 1.4: ``make signoff`` with ``--record`` given to the sign-off command, in a clone beside the project's checkout (where the lock check applies), built with 4 threads from an empty ``build/`` at commit ``217a6e6``.
It took 60 minutes (3,617 s) with nothing else running, 39 of them in the sign-off command.
Release 1.4 mends two faults of release 1.3, carries transform skip in its RTL, and is laid out anew from that RTL.

Table accesses behind a held pass
---------------------------------

A table access to a pass took the matrix macro's port either when the pass advanced with a free issue slot, or in a stall cycle in which no stalled fetch or word slot used that macro, because the access overwrote the macro's output and the capture register that those slots still needed.
A pass held by the stage after it, pass 2 by the reorder and the output or pass 1 by a full transpose, with reads of that macro in its fetch and word stages met neither condition for as long as it was held.
With ``resid_ready`` held at 0 behind eight 8x8 DCT-II TUs, a read of 0x6020 got no response at all, and ``iqit_axi_lite`` held every later core access behind it, also across an AXI reset.
The testbench had timed these accesses against 2,000 cycles and only with ``resid_ready`` high.

Commit ``a770e61`` takes the port whatever the pipeline does.
A table access stalls its pass for two cycles.
In the first it takes the macro's port, and in the second the port reads again the word of a matrix read that waits in the fetch stage, whose macro output the access has overwritten.
The addressed 32-bit lane of a read goes to a register of its own (``table_word``), so the word stage's capture registers are never touched, and ``iqit_table_load`` takes that lane from the pass instead of a whole word.
The pass answers 4 cycles after the request, the scaling list and the LFNST 3, and at the AXI port the response of every table access can be taken 10 ``clk`` cycles after acceptance.
The specification states that bound, and the testbench now holds every table access to it in every run, counted from the later of acceptance and the taking of the response ahead (commits ``d7cf8b9`` and ``ddf1eab``).
Bench run ``table_stall`` holds ``resid_ready`` at 0 and reads 0x6020 behind eight 8x8 TUs, reads 0x4064 and rewrites a pass-1 and a pass-2 word while three 64x64 TUs hold pass 1 on a full transpose, puts an AXI reset on a pass-1 read in the core and then reads 0x10E8, and checks every residual and table word afterwards.

On the pass RTL of commit ``c960656`` with the new testbench (a scratch copy, not committed):

.. code-block:: text

   transforms+table_stall: table read 0x6020 ... taken at cycle 156333 has no response 10 cycles after cycle 156333
   transforms+table_stall: BENCH FAIL AXI read 1 of 1 (0x6020) got no handshake for 401 AXI cycles
   transforms (the part before): the read of 0x5140 answers in 12 cycles at cycle 133938
   backpressure: fails at cycle 151392, longest table response 76 cycles
   ts: fails at cycle 126012, longest table response 952 cycles

With the earlier parts left out, the read of 0x4064 and then the scaling-list read after the AXI reset got no answer either, also at ``LANES`` 8.
At commit ``217a6e6`` every run passes, and the longest table response is 10 cycles in every run that has table accesses (9 in ``test_mode``).
A scratch copy at ``LANES`` 8 passes the whole bench, with every table response at 10 cycles.

Reset-stretch counters
----------------------

``iqit_clk_rst`` cleared ``core_age`` and ``axi_age`` only while their stage flop was 0, and the stage is 1 all through a reset.
In a four-state simulation of the synthesized netlist from an unknown start the counters kept their unknown value, and ``coef_ready`` and the AXI ready outputs stayed unknown after the reset.
The RTL check passed only because an ``if`` on an unknown condition takes its ``else`` branch.
Commit ``6dcf73c`` clears each counter while its first filter flop is asserted, so the stretch now counts from that flop's release.
A long ``rst_n`` pulse then releases the core 7 cycles later than before (``coef_ready`` 15 cycles after ``rst_n`` in the bench, 13 in test mode, whose bench bound was 6 and is now 13).
With 3 AXI cycles the AXI port took its first transfer 8 AXI cycles after ``s_axi_aresetn`` rose, 9 with a late synchronizer, over the interface's 8, so commit ``084c080`` holds the AXI stage 2 AXI cycles after its first filter flop releases, and the bench now measures 7.

The four-state reset check now also runs on the synthesized netlist with the kit's cell models and every flop unknown at the start, with a 4-cycle reset besides the 32-cycle one (commits ``e01bf19`` and ``40592b4``), and CI runs it.
On the netlist synthesized from the counters of commit ``a770e61`` (scratch copy):

.. code-block:: text

   RESET XCHECK FAIL on the netlist, unknown after the 32- and 4-cycle resets: coef_ready s_axi_awready s_axi_wready s_axi_arready

At commit ``217a6e6`` both the RTL and the netlist pass (``RESET XCHECK PASS on the netlist, resets of 32 and 4 cycles``).
``resid_valid`` and the AXI valid outputs stayed known even before the mend, because with no traffic their flops hold 0.

Transform skip in the RTL
-------------------------

The changes of ``eco/rtl.patch`` and ``eco/tb.patch`` went into ``rtl/`` and ``tb/`` (commit ``c960656``), and run ``ts`` joined the bench.
The ECO's patches, scripts and configuration stay in the tree and run at commit ``c9dac4e``.
The testbench's macro rules now also hold that a TS TU of at most 32x32 with ``SCALING_LIST`` 0 enables no 256-bit macro, and run ``ts`` sends such TUs alone with ``resid_ready`` at 25%.
A scratch copy whose passes enable the matrix macro for every offered input fails that rule at the first TS TU and passed the earlier rule.

The mutants check's draw changed with the RTL, and a second control mutant survives: ``u_pass1.accept`` held at 0 at the load of ``issue_fetch``.
A scratch copy of it with the flag started at 1 passes run ``ts``, also with the new rule.
It is equivalent, as the specification's *Sign-off* section explains, and no test was changed for it.

Layout
------

The layout was first built in the working checkout at commit ``084c080`` (the same synthesized netlist as ``217a6e6``, byte for byte): the flow from synthesis to GDS took 4 minutes 17 s at 4 threads.
Sign-off's slack and electrical checks on it passed, with +11.1 ps of setup and +5.0 ps of hold, and no stage was changed for it.
The release run built the same layout again.
The flow's own timer reads -2.0 ps on one path at SS after the repair stage, where sign-off's reads +11.1 ps, and its router left no DRC violation; global routing had no overflow.

The sign-off summary, without its notes (paths shortened to ``build/``):

.. code-block:: text

   signoff run signoff/iqit.toml --out build/signoff/iqit -j 4 --record
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 294 s
   PASS  grid         7 of 7 items passed, 557 s
   PASS  crossings    7 of 7 items passed, 680 s
   PASS  electrical   13 of 13 items passed, 752 s
   PASS  parasitics   3 of 3 items passed, 753 s
   PASS  slack        48 of 48 items passed, 758 s
   PASS  corners      11 of 11 items passed, 758 s
   PASS  bench        15 of 15 items passed, 850 s
   PASS  coverage     3 of 3 items passed, 962 s
   PASS  macros       15 of 15 items passed, 1044 s
   PASS  exceptions   3 of 3 items passed, 1348 s
   PASS  constrained  19 of 19 items passed, 1349 s
   PASS  clocks       13 of 13 items passed, 1350 s
   PASS  sdc          22 of 22 items passed, 1350 s
   PASS  power        3 of 3 items passed, 1454 s
   PASS  routing      5 of 5 items passed, 1564 s
   PASS  rtl          7 of 7 items passed, 1635 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  gatesim      24 of 24 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_residuals_per_kcycle=726.2 bench_workload_start_ns=28282 bench_workload_end_ns=68584 bench_latency_4x4_lfnst_cycles=66 bench_idle_start_ns=30015 bench_idle_end_ns=32156 bench_ts_cycles_32x32=2014 bench_ts_latency_4x4_cycles=52 synth_cells=96827 die_area_um2=62541 core_area_um2=61436 cell_area_um2=17149 wire_length_um=1.1393e+06 power_mw=233.35 period_ns=0.714 setup_slack_ns=0.011069 hold_slack_ns=0.004963 timed_endpoints=1.1699e+05 exceptions=9 excepted_endpoints=62 max_delays_ns=0.714
   SIGNOFF PASS iqit: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (r27, ECO)
     - Release 1.4 (r28)
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +8.8, +137.3
     - +11.1, +98.0
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +8.6, +8.6
     - +5.0, +10.9
   * - Sustained workload (residuals per 1,000 cycles)
     - 726.2
     - 726.2
   * - 4x4 TU with LFNST; 32x32 and 4x4 TS TUs (cycles)
     - 66; 2,014 and 52
     - 66; 2,014 and 52
   * - Longest table response in the bench (``clk`` cycles)
     - none with ``resid_ready`` held at 0
     - 10
   * - ``coef_ready`` after ``rst_n`` rises; first AXI transfer after ``s_axi_aresetn`` rises (bench, release 1.3's RTL in a scratch copy)
     - 8 cycles; 6 AXI cycles (7 at power-up)
     - 15 cycles; 7 AXI cycles (7 at power-up)
   * - Cell area (um2), routed wire (m), power (mW)
     - 17,195; 1.2027; 233.56
     - 17,149; 1.1393; 233.35
   * - Standard cells after synthesis
     - 95,101 (the patched RTL)
     - 96,827
   * - Clock skew, insertion ``clk`` and ``clk_axi`` (ps)
     - 49.6; 350.2, 270.0
     - 56.7; 347.7, 282.1
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.78%, 1.32% (r24's layout)
     - 1.72%, 1.41%
   * - Idle standard-cell power
     - 7.4% (4.087 against 55.342 mW)
     - 7.6% (4.166 against 55.025 mW)
   * - SLVT share, hold cells, utilization
     - 13.3%, 2.89%, 63.0% (r24's layout)
     - 15.3%, 2.74%, 63.0%
   * - Mutants, all and in control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20

Throughput at 8 lanes
---------------------

Bench run ``workload`` in scratch copies of the RTL of commit ``084c080`` with ``LANES`` at 8 and at 16, on the simulator directly, measures 502.0 and 726.2 residuals per 1,000 cycles.
The 8-lane figure is below the goal of 534, and the specification now says so in place of its estimate of about 540.

Not checked
-----------

- The RTL of the mend is checked at 16 lanes by every sign-off item and at 8 lanes by the bench alone (scratch copy).
- A one-cycle AXI reset with a pass-table read already in the core lets the core finish the read after ``s_axi_aresetn`` has risen, which the testbench's macro enable rule does not allow; found by a probe that is not committed, and left as it is.
- The four-state check was not run on the layout netlist, where ``scan_out`` stays unknown outside test mode.
