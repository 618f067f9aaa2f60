r10: the first commits, built again
===================================

Commit ``ca7160f`` holds the files as they stood after run r09.
The full flow was run on it again from synthesis, and CI ran on a clean clone of it with an empty home folder.
The flow is deterministic at a fixed thread count, so every stage gave the figures of run r07 again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Utilization
   * - place
     - -89.2 (TNS -2,292)
     - -13.8, ideal clocks
     - 61.5%
   * - cts
     - +13.8
     - +10.0
     - 62.2%
   * - route
     - +4.2
     - +8.9
     - 62.3%
   * - repair
     - +4.2
     - +12.3
     - 62.5%

The clock report after repair gave the same 74.1 ps of skew over the core domain, with the dequant, LFNST and pass branches 20 to 40 ps ahead of the transpose branch.

CI passed in 46 minutes on 4 threads:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        14 of 14 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  slack        48 of 48 items passed, 970 s
   PASS  routing      5 of 5 items passed, 1172 s
   3 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Sustained workload
     - 726.2 residuals per 1,000 cycles
   * - 4x4 TU with LFNST
     - 66 cycles
   * - Coverage
     - 99.6% of lines, 99.2% of branches
   * - Mutants killed
     - 96.7% (95.0% of control mutants)
   * - Setup slack, func at SS
     - +13.2 ps
   * - Hold slack, shift at FF
     - +2.9 ps

The mutants and coverage figures differ slightly from run r06 because the sign-off command is a later version (1.6d).
