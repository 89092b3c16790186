Release 1.0
===========

The release run: ``make signoff SIGNOFF_ARGS=--release`` (the target ``make release``) on a clean clone of commit 223190c, with ``build`` a link to an empty folder. It took 1 h 54 min on this machine (02:02 to 03:56), with the layout stages at 8 threads. make rebuilt everything from the committed files, in this order:

- the base: synthesis, floorplan, placement, clock tree, routing, GDS, the routed reports and pictures, equivalence of the routed netlist, and the own checks (flow messages, insertion delay of every core clock sink, SLVT share, floorplan);
- the four-state reset check of the RTL and of the routed netlist, and the scan shift simulation through every chain, each with its bad inputs;
- the hand-off views of the base (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode);
- ECO A on the routed base and ECO B on ECO A, each with GDS, equivalence with its patched RTL, scan shift, the four-state checks of its patched RTL and routed netlist, and the insertion delay and SLVT checks on its routed report;
- the hand-off views of the revision with both ECOs, and the ECO benches' patched trees;

and then ran ``signoff run CONFIG --release`` on each of the three configurations. All three ended in SIGNOFF PASS, with the release bars, no pending row and every recorded figure within the record::

  wge: SIGNOFF PASS wge: 31 passed; not applicable: frozen, antenna, levels
  wge_eco_a: SIGNOFF PASS wge-eco-a: 31 passed; not applicable: antenna, rebuilt, levels
  wge_eco_b: SIGNOFF PASS wge-eco-b: 32 passed; not applicable: antenna, levels

Each ``report.json`` has ``release`` true and no check left unrun. The routed DEFs of the three revisions are byte-identical to those of the working build, so the pictures of the closure record (the base) and of the ECO record (the revision with both ECOs, runs/08-ecos.png) are the pictures of this run; the picture of the revision with both ECOs, drawn again from this run's DEF, is byte-identical to the committed one.

.. image:: 08-ecos.png
   :width: 600

Commits 0fc2699 and 99cd6f5 followed this run. They give the scan shift check and the netlist reset check one helper for the cell models, and the base and ECO clock and SLVT checks one make macro. ``make scan-shift``, ``make xcheck-netlist``, ``make layout`` and ``make eco-a eco-b`` were rerun on them and passed, with byte-identical file lists, cell shells, bad netlist and ECO check logs; the whole ``make signoff`` was not run again.

Own checks
----------

Lines of the make log::

  check_clock: core_clk, 9133 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (base)
  check_clock: core_clk, 9136 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (ECO A)
  check_clock: core_clk, 9137 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (ECO B)
  check_slvt: SLVT share 4.2%, limit 35%                                                  (each)
  XCHECK PASS: both starts clean, and the bad input fails on fill_tready                  (RTL: base, ECO A, ECO B)
  XCHECK NETLIST PASS: both starts clean on build/layout/route/final.v, and the bad input fails on fill_tready
  XCHECK NETLIST PASS: both starts clean on build/eco_a/final.v, and the bad input fails on fill_tready
  XCHECK NETLIST PASS: both starts clean on build/eco_b/final.v, and the bad input fails on fill_tready
  SCAN SHIFT PASS: 9 chains, 9232 flops, 4824 shifts each                                 (base)
  SCAN SHIFT PASS: 9 chains, 9235 flops, 4828 shifts each                                 (ECO A)
  SCAN SHIFT PASS: 9 chains, 9236 flops, 4828 shifts each                                 (ECO B)

The equivalence proofs of the base, ECO A and ECO B (``make equiv-final``, ``make eco-a``, ``make eco-b``) each ended with exit status 0, which the make rule takes as equivalent; the proof tool's own log lines stand in tools/ (tools/README.rst).

Sign-off figures
----------------

From the three runs' reports. Slack in ps; setup at SS, hold at FF unless named.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO A
     - Both ECOs
   * - Setup, func at SS (worst path)
     - +54.6 (FP32 adder, leading-zero stage)
     - +54.7 (the same path)
     - +42.5 (``u_gather.queue_head[0]`` to ``u_fill.gradient_address[11]``)
   * - Setup, shift at SS
     - +253.0
     - +241.3
     - +205.5
   * - Setup, func at FF (register paths)
     - +470.1
     - +469.0
     - +469.1
   * - Hold, func and shift at FF; at SS
     - +12.0; +35.1
     - +12.0; +35.1
     - +12.0; +35.1
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - Cells added, moved, resized, removed; nets rerouted
     - (the start)
     - 266, 0, 0, 8; 596
     - 220, 0, 0, 188; 754 (against ECO A)
   * - Frozen: ports, pins, pin order, outline, clock tree, placement
     - (nothing frozen)
     - 0 changes each against the base; no unmatched exception
     - 0 changes each against ECO A; no unmatched exception
   * - Equivalence with the RTL: outputs, registers, macro inputs
     - 269, 9,227, 1,450 of as many
     - 269, 9,230, 1,450 of as many
     - 269, 9,231, 1,450 of as many
   * - Static drop, VDD and VSS
     - 1.67%, 1.72%
     - 1.67%, 1.72%
     - 1.67%, 1.72%
   * - DRC (judged), LVS opens, router violations
     - 0, 0 of 76,037 nets, 0
     - 0, 0 of 76,303 nets, 0
     - 0, 0 of 76,357 nets, 0
   * - Synthesized cells; placed cells; cell area
     - 66,307; 71,046; 9,493.4 um2
     - 66,426; 71,304; 9,517.3 um2
     - 66,416; 71,336; 9,521.2 um2
   * - Power (workload, TT)
     - 75.24 mW
     - 75.11 mW
     - 75.11 mW
   * - Coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.3%
     - 100.0%, 98.9%
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - Workload: busy cycles, offsets, largest stall, busy less pairs and 24 per offset
     - 11,231, 230, 20, -1,605
     - 11,231, 230, 20, -1,605
     - 10,993, 216, 20, -1,507
   * - Hand-off views against a fresh build
     - 4 of 4 equal
     - (none kept)
     - 4 of 4 equal

The drc check ran the deck on 92 of the die's 456 windows of 10 um, as the sign-off command does for a die of this size, and judged none of the markers that stock blocks also break; the lvs check traced the GDS's metal to the cells' pins, since the kit has no LVS deck, with the SRAMs as black boxes. Paths through the SRAMs are estimates, since their timing views are typical only. The worst slew in the revision with both ECOs is 311 ps at ``eco_a_cell_491/C2`` against the 320 ps limit.
