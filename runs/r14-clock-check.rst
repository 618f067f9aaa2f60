r14: clock targets as a pass or fail check
==========================================

Up to run r13 the clock report printed insertion and skew for each branch but judged nothing, so a missed clock target stopped neither ``make clock-report`` nor ``make signoff``.
``scripts/clock_report.tcl`` now compares the report with the clock targets when ``make clock-report`` runs it: the skew over the core domain's flops and SRAM clock pins against ``CLOCK_MAX_SKEW`` (60 ps), the latest ``clk`` arrival against ``CLOCK_MAX_INSERTION`` (380 ps) and the latest ``clk_axi`` arrival against ``CLOCK_MAX_INSERTION_AXI`` (450 ps), all at the slow corner on extracted wires.
Each target gets a ``pass`` or ``FAIL`` line with its figure and bound, and the report ends in ``CLOCK CHECKS PASS`` or ``CLOCK CHECKS FAIL``.
A bound that is missing or not a number, a group with an untimed sink or no sink, a flop or SRAM clock pin that the tree walk does not reach, a run on placement estimates and a run without the slow corner all fail, and the make target fails when the report has no verdict.
The stage builds (``cts``, ``route``, ``repair``) write the same report without judging it, since ``cts`` and ``route`` come before the branches are balanced.

``make own-checks`` now runs the check on the repaired database (``clock-check``), which is the database that ``make signoff`` used for its clock report, and ``make signoff`` no longer runs the report separately.
The table gains a column of untimed sinks, a count of sinks outside the clock trees and the insertion at the ``clk`` pin that the SoC's tree balances the block to (the mean over the core domain).

The check ran on the routed build of commit ``676625c``, the layout of run r13, with 2 threads (about 35 s a run): ``make clock-check``, then ``make clock-check CLOCK_MAX_SKEW=45`` as the bad input.

.. code-block:: text

   Clock tree at the slow corner (extraction parasitics, the SDC's derates), late arrival in ps
   branch                flops   SRAM untimed    min   mean    max   skew  flops   slew
   clk core domain       20214     73       0  304.1  338.1  354.9   50.8   49.6   56.0
   clk_axi                 422      0       0  302.5  308.0  312.6   10.0   10.0   33.6
   sinks outside the clock trees: 0 flops, 0 SRAM clock pins
   clk pin insertion for the top's tree: mean 338.1 ps over the core domain (304.1 to 354.9)
   Targets at the slow corner
     clk skew           pass  50.8 ps over 20214 core-domain flops and 73 SRAM clock pins, at most 60.0 ps
     clk insertion      pass  354.9 ps at the latest core-domain sink, at most 380.0 ps
     clk_axi insertion  pass  312.6 ps at the latest clk_axi flop, at most 450.0 ps
   CLOCK CHECKS PASS

With the skew bound set under the measured skew the target fails, and so does make:

.. code-block:: text

   Targets at the slow corner
     clk skew           FAIL  50.8 ps over 20214 core-domain flops and 73 SRAM clock pins, at most 45.0 ps
     clk insertion      pass  354.9 ps at the latest core-domain sink, at most 380.0 ps
     clk_axi insertion  pass  312.6 ps at the latest clk_axi flop, at most 450.0 ps
   CLOCK CHECKS FAIL 1 of 3
   make[1]: *** [tools/tools.mk:193: clock-report] Error 1
   make: *** [tools/checks.mk:42: clock-check] Error 2

Two more bad inputs failed as well.
An empty ``CLOCK_MAX_INSERTION_AXI`` gave ``clk_axi insertion FAIL no bound in CLOCK_MAX_INSERTION_AXI``.
``make clock-report CLOCK_STAGE=cts`` failed on its placement estimates and on 78.3 ps of skew, the tree before the branches are balanced.
On the final database (``CLOCK_STAGE=final``) the check passed with the same domain figures, and no branch figure moved by more than 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 clock report
     - r14 clock check
   * - Core-domain skew
     - 50.8 ps
     - 50.8 ps, pass (at most 60)
   * - ``clk`` insertion
     - 354.9 ps
     - 354.9 ps, pass (at most 380)
   * - ``clk_axi`` insertion
     - 312.6 ps
     - 312.6 ps, pass (at most 450)
   * - Insertion at the ``clk`` pin, mean
     - not reported
     - 338.1 ps
   * - Verdict
     - none
     - ``CLOCK CHECKS PASS``

On the same build the cell checks, which now take the platform folder from ``PLATFORM_DIR`` as the other scripts do, gave the figures of run r13: 14.6% SLVT, 2.71% hold cells (2.63% when only the ``holdN`` cells are counted, as in r13) and 62.7% utilization.
``make picture`` drew the units of the final DEF, copied to ``runs/r13-units.png`` for the README, and a routed view identical to ``runs/r13-final.png``.

Not run: the other own checks (scan flush, four-state reset, idle power), the sign-off command and CI.
In a full ``make signoff`` the repair stage still writes its unjudged report before the own checks judge the same database, so the tree walk runs twice on it there.
