Runs
====

Each run that decided something has a record beside this table.
Runs r01 to r09 were made in a working history that was not kept: the commit names in their records are of that history, and the files as they stood after run r09 make up the first commits of this repository.
Run r10 repeats the full flow at a commit of this repository.
Runs r17 and r18, whole runs on the release's layout at earlier commits, are recorded in the record of run r19 (``r19-release.rst``).
Run r20, release 1.0 built again after the machine was reset, to read finding D11 on its placement, is recorded in the record of run r21 (``r21-release.rst``).
Run r25, the ECO layouts of transform skip on release 1.2, is recorded in ``r25-eco.rst`` with all its trials, and run r26, which closed the ECO's setup miss, in ``r26-eco.rst``; the rows below are their last ECOs.
Run r22, the trial placements for release 1.2, and run r23, a first build of the release commit whose sign-off run failed while the disk was full, are recorded in the record of run r24 (``r24-release.rst``).
``signoff.csv`` is written by the sign-off command's ``--record`` in a whole run that passes (now run r28 for ``iqit``, while the rows of ``iqit_ts``, the ECO of release 1.3, are run r27's; r21 wrote the same figures as r19), and later whole runs are compared with it.
Figures are at the slow corner (SS) for setup and the fast corner (FF) for hold, with ideal clocks before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - ``cf1af2e``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 34,697 with macros
   * - r02
     - ``a114b82``
     - placement
     - -186.7
     - -34,869
     - -16.0
     - not routed
     - not routed
     - 15,809 cells, 21,192 macros
   * - r04
     - working tree at 08:20
     - detailed route (by hand past global route)
     - +37.8
     - 0
     - -27.5
     - 7 tracks
     - 0
     - 17,240 cells, 21,192 macros
   * - r05
     - ``524506a``
     - placement
     - -22.3
     - -664
     - -13.7
     - not routed
     - not routed
     - 16,793 cells, 21,192 macros
   * - r07
     - ``9c64dbf``
     - final, GDS
     - +4.2
     - 0
     - +12.3
     - 0
     - 0
     - 62.5% of 61,731 um2 core
   * - r08
     - RTL trials on ``9c64dbf``
     - placement
     - -95.0 best
     - -6,422
     - 
     - not routed
     - not routed
     - dropped
   * - r09
     - ``9c64dbf``
     - whole sign-off run
     - +13.2
     - 0
     - +2.9 (shift), +12.1 (func)
     - 0
     - 418 deck markers
     - 17,083 cells
   * - r10
     - ``ca7160f``
     - final, GDS, and CI on a clean clone
     - +4.2
     - 0
     - +12.3
     - 0
     - 0
     - 62.5% of 61,731 um2 core
   * - r11
     - ``c2487ec``
     - ``make signoff`` on a clean clone
     - +3.9 (flow), -1.2 hold in shift at FF (sign-off)
     - 0
     - +10.1
     - 0
     - see r11
     - 62.7%
   * - r12
     - ``706d668``
     - ``make signoff`` on a clean clone
     - +9.5 (sign-off)
     - 0
     - +2.1 (sign-off, shift at FF)
     - 0
     - see r12
     - 62.7%
   * - r13
     - ``676625c``
     - ``make signoff`` on a clean clone, SIGNOFF PASS
     - +14.5 (sign-off)
     - 0
     - +10.5 (sign-off, FF)
     - 0
     - 0 judged markers
     - 62.7%
   * - r14
     - ``d881470``
     - clock check on the layout of r13
     - 
     - 
     - 
     - 
     - 
     - 
   * - r15
     - ``3795f81``
     - views and the integrator's check on a build in the working tree
     - 
     - 
     - 
     - 
     - 
     - 
   * - r16
     - ``466dce3``
     - ``make signoff`` on a clean clone, SIGNOFF FAIL on hold in shift mode
     - +13.8 (sign-off)
     - 0
     - -5.5 (sign-off, shift at FF)
     - 0
     - 0 judged markers
     - 63.1%
   * - r17
     - ``3f6d055``
     - ``make signoff`` on a clean clone, SIGNOFF PASS (report lost, see r19)
     - +13.8 (sign-off)
     - 0
     - +4.9 (sign-off, shift at FF)
     - 0
     - 0 judged markers
     - 63.1%
   * - r18
     - ``2356887``
     - ``make signoff`` on a clean clone, SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +4.9 (sign-off, shift at FF)
     - 0
     - 0 judged markers
     - 63.1%
   * - r19
     - ``838c1d8``
     - release 1.0: ``make signoff`` on a clean clone, SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +4.9 (sign-off, shift at FF)
     - 0
     - 0 judged markers
     - 63.1%
   * - r20
     - ``838c1d8``
     - release 1.0 built again on a clean clone to the final stage, views and their check; own checks at place
     - +8.5 (flow, repaired)
     - 0
     - +11.6 (flow, repaired)
     - 0
     - 0 (router)
     - 63.1%
   * - r21
     - ``8694681``
     - release 1.1: ``make signoff`` on a clean clone, SIGNOFF PASS
     - +13.8 (sign-off)
     - 0
     - +4.9 (sign-off, shift at FF)
     - 0
     - 0 judged markers
     - 63.1%
   * - r22
     - ``9515383``, ``3a756cb`` and trials on it
     - floorplan trials to global route, three draws of the placer for 1.1 and the adopted floorplan (figures in the record of r24)
     - +12.7 (flow, placed, adopted floorplan at seed 1)
     - 
     - -16.8 (flow, placed, before hold repair)
     - 0
     - not routed
     - 
   * - r23
     - ``76cbce8``
     - release 1.2 candidate: ``make signoff`` on a clean clone; flow, views and own checks passed, sign-off FAIL on ``mutants`` and ``drc`` while the disk was full (logs lost)
     - 
     - 
     - 
     - 0
     - 
     - 63.0%
   * - r24
     - ``76cbce8``
     - release 1.2: ``make signoff`` on a clean clone, SIGNOFF PASS
     - +17.6 (sign-off)
     - 0
     - +8.6 (sign-off, func and shift at FF)
     - 0
     - 0 judged markers
     - 63.0%
   * - r25
     - ``cca79d7``
     - ECO on r24's routed database, proved; sign-off run cut short
     - -55.1 (sign-off)
     - -3,045
     - +10.3 (sign-off, ``func`` at FF)
     - 0
     - 0
     - not measured (477 cells added and 146 removed by the ECO)
   * - r26
     - ``0b0ba79``
     - ECO on r24's routed database, rebuilt from the layout's cones, proved; sign-off run on the working build stopped before mutants and drc
     - +8.8 (sign-off)
     - 0
     - +8.6 (sign-off, ``func`` at FF)
     - 0
     - 0
     - not measured (391 cells added, 135 removed and 16 swapped in place by the ECO)
   * - r27
     - ``c9dac4e``
     - release 1.3: ``make signoff`` in a clone from an empty build, resumed once after a fix; SIGNOFF PASS for both configurations
     - +17.6 (1.2), +8.8 (1.3)
     - 0
     - +8.6 (sign-off, both)
     - 0
     - 0 judged markers
     - 63.0%
   * - r28
     - ``217a6e6``
     - release 1.4: the new layout of the RTL with transform skip and both mends, ``make signoff`` in a clone from an empty build; SIGNOFF PASS
     - +11.1 (sign-off)
     - 0
     - +5.0 (sign-off, func at FF)
     - 0
     - 0 judged markers
     - 63.0%
