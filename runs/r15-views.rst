r15: hand-off views and the integrator's check
==============================================

Until this run the hand-off SDCs were copies of the constraints, which source the sign-off command's helper for the port budgets and so could not be read where that file is absent.
The abstract's supply pins were every M8 and M9 strap, whatever the bumps fed.
Now ``make views`` reads the constraints of each mode on the final database at SS, TT and FF, and lets the timer write them out again: every port budget then stands as a plain delay against its clock, counted from the clock pin of one port register (``-reference_pin``).
``scripts/sdc_reasons.py`` puts the reason of each exception beside it, taken from the comment above it in the constraints, and fails when one has none.
The abstract's ``VDD`` and ``VSS`` pins are the M9 straps under the bump pads of the IR check, with M9 blocked between them.

``make views-check`` times the views as an integrator reads them.
It places the block in a top whose ports go straight to top ports, reads the technology LEF, the abstract, the slow or fast Liberty and the ``func`` SDC, and reports the worst setup and hold slack at each port.
The top has no reference pin, so its port delays take the pin's arrival from the arrival table (``iqit_func_reference.tsv``), and the AXI ports are timed against ``clk`` with a multicycle of 2.
The block's own figures come from its netlist, SPEF and the same SDC, once as usual and once without clock reconvergence pessimism removal (CRPR), which a model cannot make.
Each port must agree with the second figure within 8 ps where the model reads better and 10 ps where it reads worse (50 ps at a reset).

Run r15 used a copy of the final build of commit ``3795f81`` (4 threads), with ``make views NUM_CORES=4`` (1 min 43 s) and ``make views-check NUM_CORES=4`` (14 s).
Both passed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - Abstract
     - ``iqit.lef``, 315.576 x 198.18 um, 322 signal pins, ``VDD`` on 18 of 48 M9 straps, ``VSS`` on 14 of 49
     - 54,504
   * - Bump feed points
     - ``iqit.bumps.toml``
     - 8,252
   * - Liberty
     - ``iqit_slow.lib``, ``iqit_typical.lib``, ``iqit_fast.lib``
     - 872,557, 877,750, 875,065
   * - SDC
     - ``iqit_func.sdc`` (12 exceptions), ``iqit_shift.sdc`` (10)
     - 142,273, 141,545
   * - Arrival tables
     - ``iqit_func_reference.tsv``, ``iqit_shift_reference.tsv``
     - 997, 775
   * - Netlist, SPEF, GDS
     - of the final stage
     - 19,795,509, 208,559,718, 195,195,322

The reference pins are ``u_transpose/read_p[6]`` for ``clk`` (286.95 to 335.40 ps at SS) and ``u_axi_lite/buffer[22]`` for ``clk_axi`` (239.52 to 284.99 ps).

Port slack
----------

Worst slack of each interface in ps, through the model and on the block (netlist and SPEF), with the block's CRPR credit.
The model's figure is set against the block's less that credit.

.. list-table:: Slow corner (SS)
   :header-rows: 1

   * - Ports
     - Setup, model
     - Setup, block
     - CRPR
     - Hold, model
     - Hold, block
     - CRPR
   * - ``coef_`` inputs
     - 115.6
     - 120.6
     - 0.0
     - 41.0
     - 39.9
     - 0.0
   * - ``coef_ready``
     - 89.1
     - 99.4
     - 9.9
     - 138.1
     - 148.2
     - 9.9
   * - ``resid_ready``
     - 84.6
     - 84.4
     - 0.0
     - 49.6
     - 49.9
     - 0.0
   * - ``resid_`` outputs
     - 91.2
     - 108.6
     - 16.8
     - 72.2
     - 89.0
     - 16.9
   * - ``s_axi_`` inputs
     - 261.6
     - 261.5
     - 0.0
     - 57.2
     - 57.3
     - 0.0
   * - ``s_axi_`` outputs
     - 321.1
     - 358.8
     - 37.2
     - 76.0
     - 113.2
     - 37.2
   * - ``axi_phase``
     - 113.0
     - 123.4
     - 9.9
     - 118.9
     - 128.6
     - 9.9
   * - ``rst_n``, ``s_axi_aresetn``
     - 83.7
     - 103.5
     - 0.0
     - no check
     - no check
     - 
   * - ``scan_in``
     - 42.6
     - 42.6
     - 0.0
     - 46.4
     - 45.5
     - 0.0
   * - ``scan_out``
     - 85.9
     - 92.4
     - 5.8
     - 80.6
     - 86.4
     - 5.8

.. list-table:: Fast corner (FF)
   :header-rows: 1

   * - Ports
     - Setup, model
     - Setup, block
     - CRPR
     - Hold, model
     - Hold, block
     - CRPR
   * - ``coef_`` inputs
     - 258.9
     - 263.2
     - 0.0
     - 11.4
     - 10.2
     - 0.0
   * - ``coef_ready``
     - 214.0
     - 219.3
     - 5.1
     - 80.0
     - 85.1
     - 5.1
   * - ``resid_ready``
     - 225.8
     - 225.7
     - 0.0
     - 18.6
     - 18.8
     - 0.0
   * - ``resid_`` outputs
     - 234.0
     - 243.4
     - 9.1
     - 27.5
     - 36.5
     - 9.1
   * - ``s_axi_`` inputs
     - 443.6
     - 443.5
     - 0.0
     - 16.1
     - 16.2
     - 0.0
   * - ``s_axi_`` outputs
     - 477.9
     - 496.8
     - 18.8
     - 32.8
     - 51.5
     - 18.8
   * - ``axi_phase``
     - 241.1
     - 246.6
     - 5.1
     - 53.8
     - 58.8
     - 5.1
   * - ``rst_n``, ``s_axi_aresetn``
     - 332.6
     - 352.5
     - 0.0
     - no check
     - no check
     - 
   * - ``scan_in``
     - 223.3
     - 223.7
     - 0.0
     - 17.2
     - 16.4
     - 0.0
   * - ``scan_out``
     - 209.6
     - 212.8
     - 2.9
     - 32.7
     - 35.7
     - 2.9

Differences that the abstract causes
------------------------------------

Outputs read worse through the model by the block's CRPR credit, up to 37.2 ps on the AXI outputs at SS.
On the block, an output's launching register and the reference pin share the top of the tree, and the timer removes the early and late spread of that shared part.
The model holds no reference pin, so its clock-to-output arc keeps the whole spread.
Without the credit, every output agrees within 1 ps at both corners.

The ``coef_`` inputs read worse in setup and better in hold through the model, most at ``coef_data[45]``: 8.8 ps worse and 7.2 ps better at SS, 5.5 and 5.2 ps at FF.
The data seems to reach the register about 8 ps later through the model in both analyses, but the cause was not found.
Both figures lie within 1.2 ps of the check's bounds.
Every other input agrees within 0.3 ps.

The reset bounds ignore the clock latency on the block, but the model's recovery check holds the insertion at the synchronizer.
The top therefore takes the early arrival at each bound's endpoint, which the arrival table also gives, off the bound.
That leaves ``rst_n`` 19.8 ps worse through the model at both corners, and ``s_axi_aresetn`` 27.8 ps worse at SS and 41.1 ps worse at FF.

The top keeps the global derates of the SDC.
The model's arcs take them there as the block's cells do, and in a trial on the clock-tree database of the same build (placement parasitics), a top without them read some outputs up to 17 ps better than the block.

The Liberty abstract gives the ``clk`` pin a maximum insertion of 319.2 ps at SS and zero input slew, but a minimum of 0.11 ps, taken at a pin right behind the clock port.
Balance a top's tree to the mean arrival in the clock report, not to that minimum.

The failing case
----------------

A copy of the views (``build/iqit/views_bad``) had the late clock-to-output arc of ``resid_valid`` in ``iqit_slow.lib`` lowered by 40 ps in every table entry, and ``make views-check VIEWS_CHECK_DIR=build/iqit/views_bad VIEWS_CHECK_OUT=build/iqit/views_check_bad`` failed.
The altered arc fell below the early one, so the timer took the early arc for setup and the altered one for hold:

.. code-block:: text

   FAIL  setup slow against SS: 1 ports better through the model by more than 8.0 ps, 0 worse by more than 10.0 ps (50.0 ps at a reset) resid_valid +18.8
   FAIL  hold slow against SS: 0 ports better through the model by more than 8.0 ps, 1 worse by more than 10.0 ps (50.0 ps at a reset) resid_valid -20.3
   views_check: FAIL  2 checks failed
   make: *** [tools/views.mk:206: views-check] Error 1

The worst ``resid_`` output at SS still read 0.0 ps in hold, so a comparison by interface alone would have missed it.
A second copy with the ``-max`` input delay of ``coef_valid`` lowered from 285 to 185 ps in ``iqit_func.sdc`` failed at both corners (``coef_valid +98.8`` at SS, ``+99.0`` at FF).

With the comment of the reset paragraph taken out of a copy of the constraints, ``scripts/sdc_reasons.py`` stopped with ``no reason ... for: set_max_delay -ignore_clock_latency`` and the same for ``set_false_path -hold``.
On views of the placed database, which have no SPEF or GDS, the check stopped at ``FAIL  views: 10 of 12 files``.

Not checked
-----------

- The typical Liberty is written and parsed, but no top is timed with it.
- The ``shift`` SDC was read with the netlist and SPEF alone and timed at SS without an error, but it is not compared through a model, since the Liberty abstracts are of ``func`` only.
- The abstract was not placed and routed in a real top, and its pins were not compared with the GDS.
- Like every abstract written by the router, the LEF has no antenna values on its pins.
- The tolerances were set on this run's figures, and the ``coef_`` inputs come close to both. The cause of their gap is not known.
- The sign-off command was not run on the views.
