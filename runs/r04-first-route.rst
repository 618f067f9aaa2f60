r04: first clock tree and routing
=================================

The clock tree, global route and detailed route were first run on the netlist of the working tree at 08:20, between commits ``95367bd`` and ``9845029``, whose placement had a setup WNS of about -96 ps at SS.
The global-route stage stopped on overflow, so detailed routing and the final steps were run by hand on that global route to see what lay behind it.

.. image:: r04-route.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Other figures
   * - Clock tree and repair
     - +10.2 / 0
     - +10.0 / 0
     - 2,844 hold cells, 1.17% of cell area
   * - Global route and repair
     - +0.85
     - +10.0
     - 7 tracks of overflow on 7 edges, 4,814 hold cells (1.85%)
   * - Detailed route, extracted
     - +37.8 / 0
     - -27.5 / -1,177.5
     - 0 router DRC violations, utilization 63.4%

Clock figures at SS after routing, in ps:

.. list-table::
   :header-rows: 1

   * - Branch
     - Insertion min / max
     - Skew
   * - core domain, flops and SRAM clock pins
     - 179.5 / 243.2
     - 63.7 (limit 60)
   * - ``clk_axi``
     - 217.3 / 224.2
     - 6.8

The overflow is a pin-access hotspot at 118% near (158, 73) um, at the pin edge of the first transpose column.
The failing hold paths all run from ``coef_data`` ports to the input registers of ``iqit_coef_in``, whose hold was repaired before routing and lost margin to the extracted wires, and the flow had no repair after routing.
The skew comes from the macro clock leads, which spread from 0 to 59 ps because the wires into the per-macro clock buffers differ in length.

The next runs widen the channel at the hotspot, add a repair stage after detailed routing, and choose each macro's clock feed by its measured arrival.
