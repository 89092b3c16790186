Revision D: sign-off
====================

Revision D's RTL was frozen at changes 1 and 2 (specification, Revision D, RTL freeze; commit 6d894f9), after its second change was proved on the array. Its layout, checks and views were then built again in an empty build folder, and the sign-off command ran on it in full with ``--record``.

What was run
------------

In the working checkout at commit 512a428, with ``build`` a link to an empty folder:

- ``make build/eco_c/final.odb`` (the base and the three ECOs, 4 min 9 s), for the frozen comparison with routed revision C;
- ``make revd-equiv-array`` (2 min 33 s): revision D's array against revision C's by a sequential proof from the array's own reset, with no register paired, EQUIVALENT; its bad copy, a row's NaN term loaded one cycle early, NOT-EQUIVALENT at ``drain_flags[8]``. The patch changes only ``wge_array.sv`` and ``wge_mac.sv``, inside the array's sources, which the target checks first;
- ``make revd-layout`` (4 min 3 s, eight layout threads), then ``make -j6 revd-handoff-sdc-check revd-checks`` (8 min 23 s);
- ``make grade`` (4 min 1 s), to see that the grade's DEF is unchanged;
- ``make eco-trees``, then ``signoff run signoff/wge_d.toml -j 14 --record`` (55 min 58 s, 18:03 to 18:59).

A first sign-off run, started before ``make eco-trees`` had built revision C's bench tree, stopped in the bench, coverage, mutants, gatesim, power and fault checks on the missing bench files (``SIGNOFF FAIL``). The figures that it wrote to runs/signoff.csv were taken back before the second run, and ``make signoff`` and ``make release`` now build the tree before revision D's sign-off, as for the other configurations.

Verdict::

  SIGNOFF PASS wge-d: 31 passed; not applicable: antenna, levels, record

The record check is not applicable in a run that writes the record: it wrote 18 figures for ``wge-d`` to runs/signoff.csv.

Same layout as the first one
----------------------------

The rebuilt layout is the one of the first layout record (runs/18-revision-d-layout.rst): sign-off's ``rebuilt`` check found the committed LEF and the three Liberty views of ``handoff/wge_d``, which were written from that layout, equal to the ones built from this run's (0 entries differ), the flow's figures are the same (setup +42.9 ps, hold +12.3 ps, 68,640 cells, 9,330.6 um2), and the small picture below is byte for byte that record's. The routed DEF's sha256 begins 4136c2cc5c7655a3.

.. image:: 18-revision-d-routed.png
   :width: 600

The earlier revisions' routed DEFs, built in the same folder after the outline script's change (commit fcf0dda), are byte-identical to release 1.2's: base 85b387c74cecb85c, ECO A 1f3c6b9b33f3c82c, both ECOs 75769fc017c58822, revision C f62d9107b5fac3d6 and the grade d986001389d1b4d6.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (release 1.1 and 1.2)
     - Revision D, this run
   * - Cells and cell area synthesized (flip-flops as scan twins, make revd-area)
     - 67,098, 9,081.2 um2
     - 64,396, 8,878.7 um2 (-2.2%)
   * - Flip-flops synthesized
     - 9,223
     - 9,063
   * - Die, core (um)
     - 237.384 x 183.600, 233.064 x 179.280
     - 234.576 x 181.440 (42,561.5 um2, -2.3%), 230.256 x 177.120
   * - Placed cells, routed cell area
     - 71,336, 9,521.2 um2
     - 68,640, 9,330.6 um2 (-2.0%)
   * - Utilization (sign-off: cells, taps and macros over the core)
     - 
     - 47.2%
   * - Setup slack at SS, func and shift
     - +42.8 ps, +197.6 ps
     - +53.1 ps, +293.5 ps
   * - Hold slack at FF, func and shift
     - +12.0 ps, +12.0 ps
     - +12.2 ps, +12.2 ps
   * - Setup slack at FF and TT, func
     - 
     - +434.6 ps, +369.9 ps
   * - Hold slack at SS and TT, func
     - 
     - +36.2 ps, +20.0 ps
   * - Insertion delay, every core sink (own check)
     - 206.4 to 238.4 ps
     - 214.2 to 246.7 ps (registers 225.8 to 246.7, skew 20.9 ps; SRAMs 12.5 to 22.2 ps before the register mean)
   * - SLVT share (own check)
     - 4.2%
     - 4.9% (3,370 of 68,640)
   * - Static IR drop, VDD and VSS
     - 1.67%, 1.72%
     - 1.63%, 1.64% (11.4 and 11.5 mV, at the feature and gradient SRAMs)
   * - Power at TT on the workload
     - 75.2 mW
     - 75.0 mW (SRAMs 57.9, internal 31.6, switching 7.0, leakage 1.35, clock 3.0)
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - Frozen against routed revision C: ports, pin order
     - 
     - 0 changes each
   * - Bench: runs, busy cycles, largest offset stall
     - 12 of 12, 10,529, 20
     - 16 of 16 items, 10,529, 20 (7,316 pairs, 216 offsets)
   * - Gate-level simulation, synthesized and routed netlists
     - pass
     - 24 of 24 runs, each from three random starts and all ones
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100% (764 of 764), 99.1% (348 of 351)
   * - Mutants, all and control
     - 93.3%, 95.0%
     - 93.3% (28 of 30), 95.0% (19 of 20)
   * - Planted fault (gather restart late)
     - caught
     - caught by the workload run (``PERF_STALL_MAX 27 is outside 16 to 24``)

Revision C's figures are those of its release record (runs/11-release.rst), which release 1.2 rebuilt byte for byte. The three uncovered branches are the two reset synchronizer branches and the ring's else branch that revision C leaves uncovered, in units that revision D does not change.

Lines of the sign-off report (report.json, checks slack, ir, frozen and mutants)::

  setup/func/SS  | 0.053104 ns (at least 0), u_array.g_row[2].g_column[7].u_mac.position[0]$_DFF_P_/QN to u_array.g_row[2].g_column[7].u_mac.sum[35]$_SDFF_PP0_/D
  output_setup/func/SS | 0.25508 ns (at least 0), u_rulebook.rb_tready$_DFF_P_/QN to rb_tready
  hold/func/FF   | 0.012154 ns (at least 0), spare_registers_26/QN to spare_registers_24/SI
  setup/shift/SS | 0.29351 ns (at least 0), core_rst_n to u_ring.u_core_reset_to_ring.first_stage$_DFF_P_/D
  hold/shift/FF  | 0.012154 ns (at least 0), spare_registers_26/QN to spare_registers_24/SI
  drop/VDD | 1.6336 % (at most 3), 11.4 mV at u_feature_0.u_sram (10.52, 157.248)
  drop/VSS | 1.637 % (at most 3), 11.5 mV at u_gradient_0.u_sram (10.52, 22.944)
  frozen ports | 0 changes;  pin_order | 0 changes
  mutants all | 93.333 % (at least 85), 28 of 30 caught; control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Area by unit
------------

``make revd-area`` at commit 512a428, both sides synthesized whole at revision C's settings:

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision C: cells, area (um2)
     - Revision D: cells, area (um2)
     - Change (um2)
   * - u_array
     - 49,744, 6,369.1
     - 47,133, 6,168.8
     - -200.3 (-3.1%)
   * - u_flush
     - 9,826, 1,580.5
     - 9,744, 1,578.1
     - -2.4
   * - u_readout
     - 2,027, 376.1
     - 2,025, 375.8
     - -0.3
   * - u_fill
     - 953, 186.3
     - 960, 186.8
     - +0.6
   * - u_regs
     - 1,175, 178.0
     - 1,169, 177.7
     - -0.2
   * - wrappers, reset synchronizers, top
     - 1,952, 142.4
     - 1,935, 141.6
     - -0.8
   * - u_gather
     - 597, 106.2
     - 604, 106.7
     - +0.6
   * - u_rulebook
     - 402, 74.0
     - 404, 74.4
     - +0.4
   * - u_ring
     - 422, 68.8
     - 422, 68.7
     - -0.1
   * - Total
     - 67,098, 9,081.2
     - 64,396, 8,878.7
     - -202.6 (-2.2%)

An element in the block falls from 767 cells and 97.80 um2 to 725 cells and 94.45 um2. Outside the array the units differ by synthesis alone, within 0.6 um2 each, since their RTL is revision C's.

Own checks
----------

- Floorplan check: core 230.256 x 177.120 um at aspect 1.300, placed at 46.6% of the core; the array strip at 46.1% at start and 44.1% placed by the array's cells, none outside it; 500 bump feed points; 9,077 scan flip-flops (``check_floorplan: PASS``).
- Insertion delay (``check_clock: PASS``) and SLVT share (``check_slvt: PASS``), figures above; the flow check ``check_flow: PASS``.
- Four-state checks of the RTL and of the routed netlist, from a defined and an unknown start, each with its bad input failing on ``fill_tready`` (``XCHECK NETLIST PASS``).
- Scan shift through every chain of the routed netlist: eight core chains of 1,121 flip-flops and a ring chain of 109, 9,077 in all, 4,740 shifts each, and the three bad inputs fail (``SCAN SHIFT PASS``).
- Hand-off constraints check: the six hand-off constraint files agree with the project's constraints or with sign-off, and 10 bad inputs fail (``HANDOFF SDC CHECK PASS``).

Not run here: ``make revd-bench-compare`` (revision C's bench on revision C's and revision D's RTL, log for log), which passed 12 of 12 at the same patch in the first layout record and was not run again; the release run.
