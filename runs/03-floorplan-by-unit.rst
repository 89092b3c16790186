Floorplan by unit
=================

The trial placement left the array strip at 34.6%, because the strip had been sized for every standard cell while a quarter of them settle in the macro channels. This run sized each area by the units that live there and judged the result at placement. The figures below come from the layout notes of the runs that led to commit f18b145, with timing at SS and ideal clocks, hold at FF before the clock tree.

.. image:: 03-floorplan-by-unit.png
   :width: 600

The picture shows the placed cells of commit be0f4a7 by unit: the array in blue inside its strip (green outline), the flush in red between the bank pairs, the readout in orange beside the gradient port, and the register file and ring node in the north band.

Cause and fix
-------------

1. The strip was sized by the array's own cells (``u_array``, 6,341.1 um2 with scan twins) plus a 6.75 um north band for the register file and ring node, which gave a strip 80.534 um wide. The channels got the area of their units: the bank channel 41.864 um for the flush and readout (1,951 um2), the west channels 10.712 um and 26.278 um for fill, rulebook and gather (367 um2). Soft blockages keep 1.4 to 4.5 um of hold-buffer room free in front of each SRAM pin edge. Placed without guidance, the strip came out at 35.6%: a fifth of the array area sat between the bank pairs and pushed the flush against the east edge.
2. The array was held to its strip by a region during global placement. The strip rose to 44.8%, with nothing outside it, but WNS fell to -6.3 ps: the register file and ring node now sat in the west channel, 60 um from their ports on the north edge.
3. The register file and ring node were held to the north band as well. The flush and readout sit between the bank pairs, as the plan has them.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip (array cells)
     - Array area outside strip
     - WNS (ps)
     - Hold at FF (ps)
     - Cells
   * - Trial placement, strip sized by all cells
     - 34.6% (all cells)
     - about 23% of all cell area
     - +28.9
     - -13.1
     - 67,492
   * - 1, strip by unit, no guidance
     - 35.6%
     - 20.4%
     - +30.8
     - -14.4
     - 67,575
   * - 2, array region
     - 44.8%
     - 0
     - -6.3
     - -12.7
     - 67,781
   * - 3, array and north band regions
     - 44.4%
     - 0
     - +18.4
     - -13.8
     - 67,781

The regions are removed after global placement, because clock-tree leaf buffers that were legalized outside a region landed up to 40 um from their sinks, with a clock slew of up to 184 ps (see the routed design record). The core stays at 233.064 x 179.280 um, with a measured start utilization of 45.4%.
