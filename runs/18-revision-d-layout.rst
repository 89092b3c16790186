Revision D: first layout
========================

Revision D with its two changes (``revd/rtl.patch`` at commit cd25746) was laid out through routing in the outline drawn from its own synthesis, by ``make revd-layout`` with eight layout threads (build folder ``build/revd``), to see whether the smaller core closes before more RTL changes are tried. The RTL is not frozen, and the outline is not fixed, because the area falls short of its aim (runs/, revision D measurement). Figures from the flow are on the router's own extraction. The run went from the clock tree through detailed routing in one make call, so the global route's congestion was read from its log afterwards, not judged before the detailed route began.

.. image:: 18-revision-d-routed.png
   :width: 600

The picture shows the routed block: tile and pair-list SRAMs in the west, the four banks in the east, the array between them, and the flush and readout wiring between the bank pairs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (release 1.1)
     - Revision D, this run
   * - Core (um)
     - 233.064 x 179.280
     - 230.256 x 177.120
   * - Setup WNS at SS, func and shift (ps)
     - +42.8, +197.6 (sign-off)
     - +42.9, +297.2 (flow)
   * - Hold WNS at FF, func and shift (ps)
     - +12.0, +12.0 (sign-off)
     - +12.3, +12.3 (flow)
   * - TNS, setup and hold
     - 0
     - 0
   * - Core insertion delay (ps), own check
     - 206.4 to 238.4
     - 214.2 to 246.7 (registers 225.8 to 246.7, skew 20.9; SRAMs 12.5 to 22.2 before the register mean)
   * - SLVT share, own check
     - 4.2%
     - 4.9% (3,370 of 68,640 cells)
   * - Routed cell area (um2)
     - 9,521.2 (runs table, release 1.2)
     - 9,330.6 (2.0% less), 68,640 cells
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Global route
     - 1 gcell edge over by 1 track, free tracks
     - 1 gcell edge over by 1 track at the first route, 4 by 4 after repair, 2 by 2 at the end, all with free tracks
   * - Equivalence of the routed netlist with revision D's RTL
     - equivalent
     - equivalent

The worst setup path is still the accumulate loop (``u_mac.position[4]`` to ``u_mac.sum[35]``, +42.9 ps), and 382 of the array's 10,908 endpoints lie within 100 ps, against the flush's 7 (slack by unit, ``build/revd/layout/route/slack_by_unit.tsv``). The congested gcell edges lie at x = 193 um, y = 86 to 97 um, in the east gap between the bank pairs, on flush and readout nets, where the review of the plan expected them. The array centre shows none.

Function
--------

Revision C's testbench was run on revision D's RTL in two ways. ``make revd-bench-compare`` ran every one of the 12 runs of revision D's design description in the four-state simulator on revision C's RTL and on revision D's, and all 12 logs are equal line for line (``bench compare: revd: 12 of 12 runs equal, 0 derivation lines set aside``). Sign-off's bench check (``signoff run signoff/wge_d.toml --only lock,design,bench``) passed 16 of 16 items in 703 s, with ``bench_busy_cycles=10529``, ``bench_offset_stall_max=20``, 7,316 pairs and 216 offsets, as revision C. The bench's own check at the rulebook and gradient ports agrees with the counters read over the ring in the workload run, as it must to pass.

Sign-off's coverage and mutant checks (``--only coverage,mutants``) passed on revision D's RTL with the same figures as revision C's in release 1.1: lines 100% (764 of 764), branches 99.1% (348 of 351), 93.3% of all mutants (28 of 30) and 95.0% of control mutants (19 of 20). Eight of the drawn mutants fell on the lines that revision D changes (the product-stage registers, the new flag terms, the addend, the drain count), and the bench caught each of them. The three survivors lie in units that revision D does not change (``wge_fp32_add`` bit 27 of the aligned difference, the ring's reset synchronizer output, bit 13 of the upper stall counter), and are the three that revision C's answers cover (``make grade-mutant-answers``: two proved equal, one killed by the carry test), on RTL that is byte for byte revision C's in those units. Those answers were not run again on revision D's tree.

The project's own checks on the routed netlist (``make revd-checks``) passed: the four-state check from a defined and from an unknown start, with its bad input failing on ``fill_tready``, and the scan shift through every chain, with its three bad inputs failing. Revision D's chains are stitched from its own flip-flops: eight core chains of 1,121 flip-flops and a ring chain of 109, 9,077 in all (``SCAN SHIFT PASS: 9 chains, 9077 flops, 4740 shifts each``).

Not run in this record: the sign-off checks of gate-level simulation, faults, the frozen comparison with routed revision C (whose database was not rebuilt in this build folder), and the record. Sign-off's physical and timing checks follow below.

Sign-off checks
---------------

``signoff run signoff/wge_d.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` on this layout ended in ``SIGNOFF PARTIAL wge-d (not signed off): 21 passed; not applicable: antenna``, with every check that it ran passing::

  PASS  slack        36 of 36 items passed, 450 s
  PASS  drc          3 of 3 items passed, 844 s
  PASS  lvs          7 of 7 items passed, 368 s
  PASS  routing      5 of 5 items passed, 882 s
  PASS  clocks       16 of 16 items passed, 890 s
  PASS  ir           2 of 2 items passed, 1282 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision C (release 1.1)
     - Revision D
   * - Setup slack at SS, func and shift (ps)
     - +42.8, +197.6
     - +53.1, +293.5
   * - Hold slack at FF, func and shift (ps)
     - +12.0, +12.0
     - +12.2, +12.2
   * - Power at TT on the workload (mW)
     - 75.2
     - 75.0 (57.9 of it in the SRAMs, an estimate from the stated macro powers)
   * - Die area (um2), placed utilization
     - 43,583.7
     - 42,561.5, 47.2%

The worst setup endpoint at SS is ``u_mac.sum[35]`` of element (2, 7), the accumulate loop. The worst hold endpoint at FF is the scan input of a spare flip-flop (``spare_registers_24/SI``).

The run's static drop used the power sources of the base's floorplan, which do not belong to revision D's smaller die (1.69% on VDD and 1.73% on VSS, not valid). Revision D now has its own sources from its floorplan (``signoff/wge_d.power.toml``, made by ``scripts/power_sources.py``: 220 VDD and 280 VSS feed points under the 20 bumps), and ``--only power,ir`` with them gave ``PASS  ir  2 of 2 items passed``: 1.63% (11.4 mV, at ``u_feature_0``) on VDD and 1.64% (11.5 mV, at ``u_gradient_0``) on VSS, against 1.67% and 1.72% for revision C. Both rest on the stated SRAM powers and are estimates.

Hand-off views
--------------

``make revd-handoff-sdc-check`` built revision D's views (LEF abstract, Liberty, SPEF and stand-alone constraints at SS, TT and FF, netlist, GDS, pin table) and timed the hand-off constraints against the project's: ``HANDOFF SDC CHECK PASS: wge_d, 6 hand-off files agree with the project's constraints or sign-off, and 10 bad inputs fail``. In the functional mode 996 port reports agree within 0.001 ps. The shift mode was compared with the three rows of this layout's sign-off run, added to ``handoff/shift_signoff.tsv`` by ``scripts/shift_signoff_table.py``; the first attempt failed for want of those rows. The views' own sessions give +42.8 ps of setup slack at SS and +12.3 ps of hold slack at FF, against +53.1 ps and +12.2 ps in sign-off, the setup difference coming from the router's extraction, as for the earlier revisions. The LEF abstract and the Liberty files are committed in ``handoff/wge_d``.
