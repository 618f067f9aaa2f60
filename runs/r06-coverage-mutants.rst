r06: coverage and mutants
=========================

Coverage was first measured on the bench of commit ``9845029`` at 99.34% of lines (2,120 of 2,134) and 98.30% of branches (927 of 943), above the 90% bar with no exclusion.
Commit ``36c70e9`` adds a test-mode run and more register-run stimulus, which gives 99.53% of lines and 98.62% of branches, still with no exclusion.

The mutation run on that bench caught 28 of 30 drawn mutants and 19 of 20 in control logic (one proved equivalent).
The test-mode run catches the mutant that held ``test_mode`` at 0 in the reset source of ``iqit_clk_rst``: ``coef_ready`` then rises 8 cycles after ``rst_n`` instead of at most 6.
Two survivors remain, and neither changes any output:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``iqit_reorder``: ``read_enable`` stuck at 1
     - every reorder macro reads the same registered address, and only the macro recorded with the request is captured
   * - ``iqit_lfnst``: ``q_move`` stuck at 1 on ``s_total``
     - at 16 lanes a kernel row is never split, and the tile takes an LFNST output whenever one is owed, so ``s_total`` never has to hold

Earlier draws left three more that no port shows: the kernel macros' chip enable stuck at 1, the pass-2 side read stuck at 1, and the reset term of the transpose clock-gate enable inverted.
The last removes the reset of a transpose that is idle when the reset comes, whose only state is where its ring pointers point.
All five are listed as weaknesses of the bench.

The branch ``else if (lfnst_need[read_bank])`` of ``iqit_coef_tile`` is not reached by any run.
It needs the bank that pass 1 reads next to wait for an LFNST that has not started while the tile is not starting the filling bank early, which the order of TUs appears to prevent, but that argument rests on the timing of several units and is not proved.
