Revision D: revision C's area, measured
========================================

Revision C's RTL (the frozen RTL with the patches of ECO A, ECO B and ECO C) was synthesized whole with the base's synthesis script, constraints and settings at 1.25 ns, by ``make revd-measure`` at commit b3260ee (build folder ``build/revd/measure``). The same target synthesizes one element and the array alone and counts the cells. Every area below is a Liberty area at SS with each flip-flop priced as its scan twin (SDFHx1 for DFFHQNx1), as the outline script counts it. Spare cells are not in these figures, because they are placed by the floorplan. Revision D carries the same 200 spares, so they add the same area to both sides.

Nothing was placed or routed, and no timing figure below is more than synthesis's own estimate with ideal clocks and wires by fan-out.

Revision C by unit
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - u_array
     - 49,744
     - 5,567
     - 6,369.1
     - 70.1%
   * - u_flush
     - 9,826
     - 2,069
     - 1,580.5
     - 17.4%
   * - u_readout
     - 2,027
     - 579
     - 376.1
     - 4.1%
   * - u_fill
     - 953
     - 321
     - 186.3
     - 2.1%
   * - u_regs
     - 1,175
     - 250
     - 178.0
     - 2.0%
   * - wrappers, reset synchronizers, top
     - 1,952
     - 6
     - 142.4
     - 1.6%
   * - u_gather
     - 597
     - 197
     - 106.2
     - 1.2%
   * - u_rulebook
     - 402
     - 128
     - 74.0
     - 0.8%
   * - u_ring
     - 422
     - 106
     - 68.8
     - 0.8%
   * - Total
     - 67,098
     - 9,223
     - 9,081.2
     -

The 9,223 flip-flops hold 3,362 um2, 37% of the cell area. By region, the strip holds 6,369.1 um2 (the array), the east channel 1,956.6 um2 (flush and readout), the west channels 366.4 um2 (fill, rulebook, gather) and the north band 246.7 um2 (register file, ring node). A saving of 10% is about 910 um2. The array is the only unit large enough to give most of it.

The array and the flush by part:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (um2)
   * - Array: 64 elements
     - 49,088
     - 5,376
     - 6,259.4
   * - Array: operand decode and registers, control, 16 clock gates, drain lanes
     - 656
     - 191
     - 109.8
   * - Flush: lane 0, converter and FP32 adder
     - 2,195
     - 424
     - 343.4
   * - Flush: lane 1
     - 2,188
     - 424
     - 343.2
   * - Flush: lane 2
     - 2,182
     - 424
     - 342.7
   * - Flush: lane 3
     - 2,173
     - 424
     - 342.7
   * - Flush: shared (lane steering, bank read-modify-write, control)
     - 1,088
     - 373
     - 208.5

In each lane the converter holds 987 to 1,007 cells (145.8 to 147.1 um2, 154 flip-flops) and the FP32 adder 1,184 to 1,188 cells (196.3 to 196.9 um2, 270 flip-flops). The shared part holds the upper half of the bank word read (128 flip-flops) and the added lower half (128) until the 256-bit write-back, because the bank macro has no write mask.

The array whole against one element alone
-----------------------------------------

Every element in the block synthesizes to the same 767 cells and 97.8 um2, so the 64 elements hold 49,088 cells, and only 656 cells of the array lie outside them. The 228 cells an element between the array (767) and one element alone (539) are therefore inside the element, not in the operand buses or the drain lanes.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Slack estimate (ps)
   * - One element alone, unit constraints of the ECO estimates (``clk`` only)
     - 539
     - 79.7
     - +796
   * - One element alone, both of its clocks at 1.25 ns
     - 668
     - 91.4
     - -42
   * - The array alone, at 1.25 ns
     - 47,203
     - 6,181.0 (96.6 an element)
     - -57
   * - One element inside the whole block
     - 767
     - 97.8
     - -164 (the block's worst)

The unit constraints of the ECO estimates clock only ``clk``. The accumulators run on ``accumulate_clk``, the array's gated copy of the core clock, which is a port of the element and gets no clock there, so the accumulate loop is untimed alone and its add maps to a plain carry chain. That is where the 230 cells lie, as the breakdown by function shows:

.. list-table:: One element by function
   :header-rows: 1

   * - Function
     - Alone, ``clk`` only
     - Alone, both clocks
     - In the block
     - Area in the block (um2)
   * - Product stage registers (product, position, sign, three flags)
     - 17
     - 17
     - 17
     - 6.23
   * - Product stage logic (4x3 multiply, exponent add, special values)
     - 57
     - 56
     - 55
     - 5.69
   * - Alignment of the 7-bit product over 44 positions, and its inversion
     - 162
     - 173
     - 169
     - 18.20
   * - Add, lower 50 bits
     - 100
     - 197
     - 307
     - 28.02
   * - Add, upper 14 bits (sign extension)
     - 28
     - 43
     - 62
     - 5.92
   * - Drain multiplexer of the shift chain and synchronous reset
     - 67
     - 70
     - 69
     - 7.90
   * - Accumulator registers
     - 64
     - 64
     - 64
     - 23.33
   * - Flags (registers and their logic)
     - 9
     - 9
     - 9
     - 1.71
   * - Outputs to the next element (inverters after the QN pins)
     - 35
     - 39
     - 15
     - 0.82
   * - Total
     - 539
     - 668
     - 767
     - 97.80

The add grows from 128 cells with the loop untimed to 240 with it timed alone and to 369 inside the block, 241 cells in all, and the other functions shrink by a net 13 (the output inverters by 20). Inside the block the accumulate loop carries the block's worst estimated path (``u_mac.position`` to ``u_mac.sum[47]``, -164 ps), so the add is built for speed there, and it costs 33.9 um2 an element against 26.9 um2 timed alone and 15.9 um2 untimed. The function is attributed by ``scripts/element_functions.py`` from the netlist's connections: a cell belongs to the product stage when it reaches only the product registers, to the alignment when it reaches the accumulators and is fed by the product registers alone, to the drain multiplexer when it is fed by the west neighbour, the shift enable or the reset, and to the add otherwise, split by the accumulator bits that it reaches. A cell that reaches none of these groups stops the script.

Candidate changes, screened
---------------------------

Five candidates were screened on hand-edited copies of the element and the array in the build folder, which are not committed and not functionally complete (the valid and enable timing was not moved with the registers). They give area and a slack estimate only, and no candidate is kept on a screen.

.. list-table::
   :header-rows: 1

   * - Screen
     - Array alone (um2)
     - Against revision C
     - Slack estimate (ps)
   * - Revision C
     - 6,181.0
     -
     - -57
   * - Accumulator and flag registers without their synchronous reset
     - 6,110.1
     - -70.9
     - -84
   * - Product stage moved to a second stage of the row and column operand registers (17 registers an element out, 168 shared in)
     - 5,813.0
     - -368.0
     - -230
   * - The same, with the position register kept in each element
     - 6,012.2
     - -168.8
     - -234
   * - Product shifted by the two low position bits in the product stage (10-bit product, 4-bit position)
     - 6,226.7
     - +45.7
     - -54
   * - Alignment in two steps: the product shifted by the three low position bits into a 14-bit window, and the window placed at one of six byte positions by a decoded select (registers unchanged)
     - 6,109.2
     - -71.8
     - -107

Moving the product stage to shared registers saves the most, because 920 flip-flops go, but it puts the 4x3 multiply and the exponent add into the accumulate cycle, and the slack estimate falls by about 170 ps on a loop that meets timing by +54 ps after routing in revision C. Splitting the alignment across the product stage costs more than it saves. The two-step alignment saves 71.8 um2 on the array alone (one element alone: 90.4 against 91.4 um2), and its slack estimate falls by 50 ps, so it is a candidate for the add's change, to be judged with the block synthesized whole. The plan that follows from these figures is in the specification (Revision D, Plan of changes).

First change, measured whole
----------------------------

The two-step alignment was then written as revision D's first patch (``revd/rtl.patch``), with the window placed at all eight byte positions so that every code of the position register gives revision C's addend, and the block was synthesized whole with it by ``make revd-area`` at commit 7dd2ad3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
     - Revision D, first change
   * - Cells
     - 67,098
     - 64,819
   * - Cell area, flip-flops as scan twins (um2)
     - 9,081.2
     - 8,961.6 (-119.6, -1.3%)
   * - Array (um2)
     - 6,369.1
     - 6,250.1 (-119.0)
   * - One element in the block: cells, area (um2)
     - 767, 97.80
     - 732, 95.94
   * - Alignment, add (cells)
     - 169, 369
     - 164, 346
   * - Block's worst slack estimate (ps)
     - -164
     - -162

Inside the block the change saves 1.86 um2 an element against 0.96 um2 on the element alone and 1.12 um2 on the array alone, so the screen understated it. ``make revd-equiv-rtl`` proved the synthesized netlist of revision D equal to revision C's RTL, with ``scan_en`` held at 0 and the ten macros compared at their pins (the verdict's line is among the log excerpts of tools/README.rst).

Second change and a third one taken out
---------------------------------------

The second patch forms each element's three special-value flags from registers kept once per row (NaN, zero) and per column (infinity, NaN), in place of three flip-flops in every element (192 out, 32 in). The third removed the synchronous reset of the accumulators and their flags, and shifted zeros through the array during the core reset instead. Both were measured by ``make revd-area``:

.. list-table::
   :header-rows: 1

   * - Changes
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Against revision C
   * - Alignment in two steps
     - 64,819
     - 9,223
     - 8,961.6
     - -119.6 (-1.3%)
   * - and the shared flag terms
     - 64,406
     - 9,063
     - 8,878.7
     - -202.6 (-2.2%)
   * - and the accumulators without reset
     - 63,178
     - 9,063
     - 8,814.8
     - -266.5 (-2.9%); the array 283.2 less, the flush 16.7 more

The second change moves registers, so it needs a sequential proof. With every register paired (``make revd-equiv-rtl``) the proof gave no answer, naming the 192 element flags as registers without a partner, which is what a moved register must give. From a reset of both domains with none paired (``make revd-equiv-reset``, reset held 32 ticks) it ran out of its budget at about 2,370 s, first with the registers that no reset sets held at their power-up values and then with them chosen after the reset, and a proof in the settled mode ended at once without a relation between the registers. None of the three found a difference, and none is a proof, so the second change is open (specification, Revision D). The tools' log excerpts give the verdicts.

The third change was taken out. Its sequential proof from a reset of both domains (``make revd-equiv-reset``) ended NOT-EQUIVALENT within 25 time steps of reset, at the write-data pins of the bank macros, with the array's shift enables and the first column's accumulators among the suspects. The trace shows the reset still held: the flush's data registers load every cycle from the drain lanes, which carry the accumulators' power-up values until the shift has cleared them, so the macros' write data differ from revision C's in cycles in which nothing is written. The change is not made without a proof (specification, Revision D). The four-state check of that version passed, with the east column's accumulator watched, and failed as it should with the shift during reset taken out.

Outline and placement
---------------------

The floorplan of revision D's synthesis (changes 1 and 2) by ``make revd-place`` first failed twice, and the outline script was changed for both causes:

- With the core height always rounded up to the 2.16 um macro grid, revision D's 8,878.7 um2 gave the same core as revision C and a start at 45.0%, which the floorplan check fails (target 46% within one point). The height is now rounded to the nearest step.
- With the channels resized, the east pair-list macro's west halo edge fell on a VSS strap of M5 (and with the reset change also a bank's), and 260 rail vias failed (``grid: 260 vias failed``). Each macro column is now moved by whole placement sites until no strap stands within 0.04 um of a halo edge on the rails' side, since a strap 0.05 um from one got every via in the base and one 0.012 um from one got none.

Neither rule moves anything in the base: its floorplan DEF built with and without the change is byte-identical. The grade and the ECO revisions take the base's macro places and core, so they are not changed either, but their floorplans were not rebuilt here.

.. image:: 17-revision-d-placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
     - Revision D
   * - Core (um)
     - 233.064 x 179.280
     - 230.256 x 177.120
   * - Die (um2)
     - 43,583.7 (237.384 x 183.600)
     - 42,561.5 (234.576 x 181.440), 2.3% less
   * - Core utilization at start
     - 45.4% (the base's floorplan)
     - 46.1%
   * - Array strip: width (um), utilization at start
     - 80.534, 46.0%
     - 79.346, 46.1%
   * - Channels (um): tile, pair list, bank
     - 10.712, 26.278, 41.864
     - 10.496, 26.062, 40.460
   * - Placed, ideal clocks: setup WNS func and shift (ps), hold WNS at FF before the tree (ps)
     - (not rebuilt)
     - +18.8, +359.6, -14.0
   * - Placed cells, area (um2), SLVT share
     - (not rebuilt)
     - 66,151, 9,080.6, 3.7%

The height comes out of the gaps between the stacked macros, as planned. The array placed at 44.1% of its strip by its own cells, with none of them outside it. Congestion was not judged: no global route was run.

Figures not measured here
-------------------------

- Timing after placement of any candidate, the first change included.
- The flush's candidate (a second read of the bank word in place of the held upper half) was not screened.
