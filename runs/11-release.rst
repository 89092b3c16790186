Release 1.1
===========

The release run: ``make release`` (``make signoff SIGNOFF_ARGS=--release``) on a clean clone of commit cd59748, with ``build`` a link to an empty folder. It took 4 h 5 min on this machine (07:38 to 11:44), with the layout stages at 8 threads. make rebuilt everything from the committed files, in this order:

- the base: synthesis, floorplan, placement, clock tree, routing, GDS, the routed reports and pictures, equivalence of the routed netlist, and the own checks (flow messages, insertion delay of every core clock sink, SLVT share, floorplan);
- the four-state reset check of the RTL and of the routed netlist, and the scan shift simulation through every chain, each with its bad inputs;
- the hand-off views of the base (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the stand-alone SDC of each mode and corner) and the check of those constraints against the project's, with its three bad inputs;
- ECO A on the routed base and ECO B on ECO A, each with GDS, equivalence with its patched RTL, scan shift, the four-state checks of its patched RTL and routed netlist, and the insertion delay and SLVT checks on its routed report;
- the hand-off views of the revision with both ECOs and the check of their constraints;
- ECO C in metal alone on the revision with both ECOs, with the same checks, the four-state checks watching its new register, and the picture of its spares and wires;
- the hand-off views of revision C and the check of their constraints, and the ECO benches' patched trees;

and then ran ``signoff run CONFIG --release`` on each of the four configurations. All four ended in SIGNOFF PASS, with the release bars, no pending row and every recorded figure within the record::

  wge: SIGNOFF PASS wge: 31 passed; not applicable: frozen, antenna, levels
  wge_eco_a: SIGNOFF PASS wge-eco-a: 31 passed; not applicable: antenna, rebuilt, levels
  wge_eco_b: SIGNOFF PASS wge-eco-b: 32 passed; not applicable: antenna, levels
  wge_eco_c: SIGNOFF PASS wge-eco-c: 32 passed; not applicable: antenna, levels

Each ``report.json`` has ``release`` true and no check left unrun. The four sign-off runs took from 09:40 to 11:44; the rest, of which the hand-off constraints and their checks took about 20 minutes a revision, from 07:38 to 09:40.

The routed DEFs of the four revisions, and revision C's LEF abstract and Liberty views, are byte-identical to those of the working build, so the pictures of the closure, ECO and ECO C records are the pictures of this run.

.. image:: 10-eco-c.png
   :width: 600

Own checks
----------

Lines of the make log::

  check_clock: core_clk, 9133 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (base)
  check_clock: core_clk, 9136 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (ECO A)
  check_clock: core_clk, 9137 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (ECO B, ECO C)
  check_slvt: SLVT share 4.2%, limit 35%                                                  (each)
  XCHECK PASS: both starts clean, and the bad input fails on fill_tready                  (RTL: base, ECO A, ECO B)
  XCHECK PASS: both starts clean with u_gather.run_filled known, and the bad inputs fail on fill_tready and on u_gather.run_filled
  XCHECK NETLIST PASS: both starts clean on build/layout/route/final.v, and the bad input fails on fill_tready
  XCHECK NETLIST PASS: both starts clean on build/eco_a/final.v, and the bad input fails on fill_tready
  XCHECK NETLIST PASS: both starts clean on build/eco_b/final.v, and the bad input fails on fill_tready
  XCHECK NETLIST PASS: both starts clean on build/eco_c/final.v with spare_drain_12 known, and the bad inputs fail on fill_tready and on spare_drain_12
  SCAN SHIFT PASS: 9 chains, 9232 flops, 4824 shifts each                                 (base)
  SCAN SHIFT PASS: 9 chains, 9235 flops, 4828 shifts each                                 (ECO A)
  SCAN SHIFT PASS: 9 chains, 9236 flops, 4828 shifts each                                 (ECO B, ECO C)
  HANDOFF SDC CHECK PASS: base, 6 hand-off files agree with the project's constraints and 3 bad inputs fail
  HANDOFF SDC CHECK PASS: eco_b, 6 hand-off files agree with the project's constraints and 3 bad inputs fail
  HANDOFF SDC CHECK PASS: eco_c, 6 hand-off files agree with the project's constraints and 3 bad inputs fail

The equivalence proofs of the four revisions each ended with exit status 0, which the make rule takes as equivalent. In the shift mode the hand-off constraints check requires the same ``check_setup`` findings with the hand-off file as with the project's constraints, and both sessions report the registers behind the clock gates as unconstrained (Integration, section Hand-off constraints).

``make -f eco/Makefile eco-verify`` (not part of ``make signoff``) ran on commit cd59748 in the working checkout with a separate ECO folder and ended with ``ECO VERIFY PASS`` and ``ECO UNIT PASS`` in 26 min 10 s, and CI (``.ci/run`` with an empty home folder) passed on a clean clone of cd59748: 13 passed, 0 failed, in 14 min.

Sign-off figures
----------------

From the four runs' reports. Slack in ps; setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO A
     - Both ECOs
     - Revision C
   * - Setup, func and shift
     - +54.6, +253.0
     - +54.7, +241.3
     - +42.5, +205.5
     - +42.8, +197.6
   * - Hold, func and shift
     - +12.0, +12.0
     - +12.0, +12.0
     - +12.0, +12.0
     - +12.0, +12.0
   * - Workload: busy cycles, busy less pairs and 24 per offset
     - 11,231, -1,605
     - 11,231, -1,605
     - 10,993, -1,507
     - 10,529, -1,971

The record check of each run found every recorded figure within 2% of its row in runs/signoff.csv. The figures above were compared with those rows and with the tables of the closure, ECO and ECO C records and are the same; the others were not compared one by one, but the routed DEFs are byte-identical to those that the records come from.
