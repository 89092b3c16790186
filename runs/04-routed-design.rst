Routed design
=============

The first pass from RTL to GDS: scan chains stitched by location, the clock tree, repair in both modes at both corners, global and detailed routing, a second repair on extracted wires, fillers and the GDS merge. The final figures are those of commit be0f4a7 (``make layout``), with timing on extracted parasitics, propagated clocks, 5% OCV, 10% on the SRAMs and 40 ps setup uncertainty.

.. image:: 04-routed-design.png
   :width: 600

Decisions along the way
-----------------------

Scan stitching first sorted the flip-flops by x before their band, which gave links of 46 to 60 um and 1,605 repair buffers. With the sort mended, the nine chains have links of about 2 um. Chains 0 to 7 hold 1,138 or 1,139 flip-flops, chain 8 (ring) holds 109, no chain ends on a synchronizer's first stage, and the nine tie buffers on ``scan_out`` were removed.

The first clock tree kept the placement regions in the database, and its leaf buffers were legalized outside them. Register clock slew reached 143 to 184 ps at SS and latency 369 ps. With the regions dropped after global placement, latency was 219 to 232 ps and skew 12 ps.

The plan hangs the SRAM clock pins on the register tree after it is built. Three ways of doing that were tried. On the nearest leaf net each 25 fF pin slowed its leaf, so the SRAMs came 22 to 129 ps after the registers, hold fell to -91.7 ps and repair added 5,241 buffers. An own leaf buffer, and then a direct tap chosen by measured arrival, gave leads of -60 to +34 ps and -82 to +60 ps and did not converge, so they were stopped. Left on the tree, with the tree builder's skew and slew limits, the SRAMs are clocked 12 to 20 ps before the registers and hold repair needs about 2,600 buffers. That method is kept. The leads are below the planned 20 to 30 ps, and hold is met.

A hold margin of 20 ps in place of 10 ps took 8,390 hold buffers instead of 2,615 and left the worst hold path unchanged, so it was taken back to 10 ps.

In shift mode each reset port reaches the other domain's reset synchronizer through the bypass (hold -9.8 ps on ``ring_rst_n`` into ``u_regs.u_ring_reset_to_core``). That path got the 1.25 ns crossing bound, which the 2.5 ns tester budget could not meet (-1,770.6 ps), so the shift-mode reset budget is 500 ps, as the interface document now states.

Hold on the ``scan_in`` paths was 12 ps worse on extracted wires than on the global-route estimate (-2.6 ps), so a second repair now runs on extracted wires after the detailed route. A first sign-off timing run found 270 ports that met logic with no buffer. Ports are now buffered after stitching (357 input and 278 output buffers).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS, functional
     - +43.2 ps, 0
   * - Hold WNS at FF, functional
     - +6.2 ps
   * - Setup, hold in shift mode
     - +292.6 ps, +6.2 ps
   * - Global-route overflow
     - 0 (4 gcell edges over the adjusted capacity, with free tracks)
   * - Router DRC markers
     - 0
   * - Wire length
     - 485,533 um
   * - Cells (no taps or fillers), area
     - 71,973, 9,569.7 um2
   * - Utilization of the core
     - 46.7%
   * - SLVT share
     - 3.9%
   * - Core insertion delay, every sink with the SRAMs
     - 194.7 to 228.3 ps
   * - Register clock skew
     - 25.0 ps
   * - Equivalence of the routed netlist with the RTL
     - proved

The hold margin of about 6 ps is thin. The whole sign-off run on this design is in its own record.
