1 GHz grade trial
=================

Revision C's RTL, unchanged, synthesized at a core period of 1.0 ns with the grade's constraints and placed in the floorplan of the 800 MHz revisions, by ``make grade`` at commit bbe1d56 (build folder ``build/grade``). The constraints are those of revision C with the core period and the crossing bounds at 1.0 ns. Uncertainty (40 ps setup, 10 ps hold), the 5% derates (10% on the SRAMs), the port budgets of 500, 560 and 620 ps and the drive and load of every port are unchanged. The floorplan keeps the core, both channels and every macro of the 800 MHz outline (``flow/settings_1ghz.tcl``) and takes the base's pin placement, so the pins keep revision C's order and edges. Scan flip-flops, the 19 clock gates and the 200 spares in the base's groups are in. Timing below is at SS with ideal clocks on placement parasitics, hold at FF before the clock tree.

.. image:: 12-grade-trial.png
   :width: 600

The picture shows the placement by unit: the array (blue) fills the strip between the macro columns, the flush and readout (red and orange) lie between the east bank pairs, and the fill, rulebook and gather sit in the west channel, as in the 800 MHz revisions.

Cells and outline
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, frozen RTL at 1.25 ns
     - Revision C's RTL at 1.25 ns
     - Revision C's RTL at 1.0 ns
   * - Standard cells after synthesis
     - 66,307
     - 67,098
     - 68,923
   * - Cell area, flip-flops as scan twins (um2)
     - 9,044.6
     - not computed
     - 9,233.3
   * - Core utilization at start (cells, taps, macros)
     - 45.4%
     - not placed
     - 45.9%
   * - Array strip utilization at start
     - 46.0%
     - not placed
     - 47.1%
   * - Cells after placement
     - 68,676
     - not placed
     - 71,983
   * - SLVT share after placement
     - 4.5%
     - not placed
     - 10.2%

The base's netlist sized the 800 MHz outline. Revision C's RTL, synthesized whole for the ECOs, has 791 more cells at 1.25 ns, and the period of 1.0 ns adds 1,825: 2,616 cells and 188.7 um2 over the base, within the room of about 230 um2 (about 2,000 small cells) that the outline has below 46%. The plan's estimate was about 2,000 cells for a cheaper accumulate carry, against about 19,000 for a full prefix carry. The core starts at 45.9%, so the cells fit the 800 MHz outline at its target, and the grade keeps it: die 237.384 x 183.600 um. The array strip starts 1.1 points above its own 46%, within the floorplan check's band of 2 points. The base's placement figures are from ``make report`` on the base of the same commit.

Slack by unit
-------------

Every register path loses 250 ps against 800 MHz, because the delays and derates do not change with the period. The work list is therefore every endpoint under 250 ps in routed revision C, which has 2,065 of them (``make slack-by-unit`` on the routed revision C at 1.25 ns, release 1.1's layout). The trial counts (``build/grade/layout/place/slack_by_unit.tsv``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Under 0
     - Under 100 ps
     - Under 250 ps
     - Worst (ps)
   * - ``u_array``
     - 11,150
     - 0
     - 510
     - 2,915
     - +51.0
   * - ``u_flush``
     - 4,150
     - 0
     - 57
     - 632
     - +55.8
   * - ``u_readout``
     - 1,159
     - 0
     - 0
     - 558
     - +136.9
   * - ports
     - 278
     - 0
     - 2
     - 268
     - +79.0
   * - ``u_regs``
     - 500
     - 0
     - 0
     - 49
     - +165.6
   * - ``u_fill``
     - 642
     - 0
     - 0
     - 48
     - +124.5
   * - ``u_gather``
     - 396
     - 0
     - 0
     - 9
     - +156.6
   * - ``u_rulebook``
     - 256
     - 0
     - 0
     - 5
     - +172.2
   * - all others
     - 1,679
     - 0
     - 0
     - 0
     - +406.1
   * - All
     - 20,210
     - 0
     - 569
     - 4,484
     - +51.0

The worst path of each class, against the same class in routed revision C at 1.25 ns (slack in ps; revision C's figures lose 250 ps at 1.0 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Revision C at 1.25 ns, routed
     - Trial at 1.0 ns, placed
     - Trial endpoint
   * - Accumulate loop, ``u_mac.position`` to ``u_mac.sum``
     - +54.2
     - +51.0
     - ``g_row[4].g_column[1].u_mac.sum[55]``
   * - FP32 adder, to ``leading_zeros``
     - +48.0
     - +73.8
     - ``g_add[2].u_add.leading_zeros[0]``
   * - Gather head to the fill addresses
     - +16.8
     - +124.5
     - ``u_fill.feature_address[4]``
   * - Converters (``u_fix2fp``)
     - +78.4
     - +55.8
     - ``g_convert[1].u_fix2fp.leading_zeros[0]``
   * - Bank data into the adders
     - +194.1
     - +85.3
     - ``g_add[2].u_add.a_larger``
   * - Fill inputs
     - +331.8
     - +203.5
     - ``u_fill.tile_scale[7]``
   * - Rulebook inputs
     - +294.7
     - +172.2
     - ``u_rulebook.list_enable[1]``
   * - ``grad_tready``
     - +235.0
     - +136.9
     - ``u_readout.read_column[1]``
   * - Stream outputs
     - +287.4
     - +79.0
     - ``rb_tready``
   * - SRAM to array
     - +678.5
     - +365.3
     - ``u_array.feature_exponent[20]``

Diagnosis
---------

No endpoint of the trial is under 0. Revision C's netlist would leave the plan's three long paths at -196, -202 and -233 ps at 1.0 ns, and the trial has them at +51.0, +73.8 and +124.5 ps. The loss of 250 ps on every path holds for one netlist timed at both periods. A synthesis at 1.0 ns builds faster logic on the long paths instead, with 2,616 more cells and more SLVT (10.2% of cells against the base's 4.5%). The port paths keep 79 ps or more with the requirement's budgets, so the first fill registers, the rulebook inputs and the outputs need not move to their pins.

One array element (``wge_mac``) was also synthesized alone with the unit constraints of the ECO estimates, at 1.25 ns and at 1.0 ns (``make grade-element``): 539 and 536 cells, 84 registers, and synthesis's own estimate left 796 and 555 ps to spare. Alone, the element shows no cost of the accumulate carry at the new period, and its worst path is not the accumulate loop. Inside the block the loop is the worst path (above), with the element's neighbours, the array's gated clock and the wires of the strip, and it still meets 1.0 ns. A carry of about 30 cells more an element would cost about 1,900 cells in the array for a path that does not fail, so the synthesized carry stays.

Decision: the grade's RTL is revision C's, unchanged. An RTL change of the accumulate carry, the leading-zero count or the gather head would have no failing path behind it, and a moved register would change the cycle behaviour that the bench checks. The grade's sources are the copy of revision C's RTL that ``make`` builds from the frozen RTL and the three ECO patches, so there is one source for both, and the grade's routed netlist is proved against that same copy. No other carry structure was synthesized, because the mapped one meets the period.

What was not run at this stage: the clock tree, routing and every sign-off check. The closure record gives the routed figures.
