Trial placement
===============

The trial netlist of commit 8b6a08e, taken through ``make place report picture``: floorplan from the measured area, scan flip-flops swapped in, taps, pins, power grid, global placement with timing repair and detailed placement. Timing is at SS with 5% derates (10% on the SRAMs, whose view is typical only), 40 ps setup uncertainty and ideal clocks. Hold is at FF, before the clock tree and before hold repair.

.. image:: 02-trial-placement.png
   :width: 600

Outline and utilization
-----------------------

The core was sized from 9,044.6 um2 of cells (flip-flops priced as their scan twins), 9,783.5 um2 of macros and about 166 um2 of taps, at 46% and an aspect of 1.3. That gave a core of 233.064 x 179.280 um and a die of 237.384 x 183.600 um, against the plan's estimate of 228 x 176 um. The array strip between the macro columns, x = 41.6 to 152.2 um, was sized so that all standard cells would fill it to 46%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core utilization at start, measured (cells, taps, macros)
     - 45.4%
   * - Array strip utilization after placement
     - 34.6%
   * - Cells after repair
     - 67,492
   * - Cell area
     - 9,170.3 um2
   * - Scan flip-flops
     - 9,218
   * - SLVT share
     - 4.1%

After placement the strip holds only 34.6%, because about 23% of the cell area settles outside it: the flush and readout between the east bank pairs, the fill, rulebook and gather in the west channels. The strip was sized on the assumption that the macro columns stay nearly empty, which the placement does not bear out. The next floorplan sizes the strip by the array's own cells and gives the channels the area of the units that live there.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup WNS at SS, core_clk
     - +28.9 ps (accumulate loop of ``u_array.g_row[7].g_column[7].u_mac``)
   * - Setup TNS at SS
     - 0
   * - Crossing bounds (1.25 ns)
     - +392.8 ps
   * - ring_clk
     - +4,862 ps
   * - Hold WNS at FF, before repair
     - -13.1 ps, TNS -1,516 ps, all into SRAM input pins

The target for this stage was a WNS no worse than -62 ps, which is met with margin. The global-route estimate showed 17 gcell edges over their adjusted capacity, all with free tracks nearby.

What was not run: the clock tree, routing, extraction, IR drop and every sign-off check but the early constraint check. The hold misses into the SRAMs are left to the clock tree, which clocks the macros early, and to hold repair.
