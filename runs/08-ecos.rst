ECO A and ECO B
===============

Both functional ECOs were cut on the routed databases, ECO A on the closed base and ECO B on ECO A, by ``make eco-a eco-b`` at commit 4cf1872 with the patches of commit 40911ef. Each is a script on the previous revision's routed database (``flow/eco.tcl``): the changed registers' fan-in cones are copied from the resynthesized patched RTL, each reused net and rewired register proved by ``scripts/eco_cones.py``, the old cones swept, the new cells put on spares of their type within 8 um or on free sites, the new flip-flops hung on their neighbours' clock leaves and stitched into their neighbours' chains, then incremental routing, repair, fill and GDS. Macros, the power grid and the clock tree are as they were.

.. image:: 08-ecos.png
   :width: 600

The picture is the routed revision with both ECOs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO A (base to ECO A)
     - ECO B (ECO A to ECO B)
   * - Registers whose cone changed
     - 193 (the 192 result bits of the eight rounding points and ``u_regs.access_read_data[0]``)
     - 45
   * - New flip-flops
     - 3 (``u_flush.overflow``, ``u_regs.overflow_flag``, ``u_regs.overflow_read``)
     - 1 (``u_regs.error[2]``)
   * - Cells added, moved, resized, removed
     - 266, 0, 0, 8
     - 220, 0, 0, 188
   * - Spare cells taken
     - 8
     - 20
   * - Setup WNS at SS, func and shift (ECO script's extraction)
     - +48.0 ps, +238.5 ps
     - +17.2 ps, +204.1 ps
   * - Hold WNS at FF, both modes (ECO script's extraction)
     - +8.7 ps
     - +12.3 ps
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Equivalence of the routed netlist with the patched RTL (``make``)
     - equivalent
     - equivalent
   * - Scan shift through all nine chains, with the three bad inputs
     - pass, 9,235 flops
     - pass, 9,236 flops
   * - Four-state reset check of the patched RTL and of the routed netlist, both starts, with a bad input each (added at commit b113ab4)
     - pass; both bad inputs fail on ``fill_tready``
     - pass; both bad inputs fail on ``fill_tready``

Copying each cone whole gave ECO A 498 new cells. The script instead shares one saturation term for each rounding point and adds one gate for each result bit, which kept it at 266. ECO B's old cones of the fill addresses, the gather's queue and the register file's read bit 2 were removed whole, 188 cells with the repair buffers on them. None of the new flip-flops took a spare flip-flop: each went next to the flop whose chain and leaf it joins. ECO B's worst setup path is in its new gather-to-fill-address logic.

Sign-off of ECO A
-----------------

``signoff run signoff/wge_eco_a.toml`` at commit 1faeef8 passed 29 checks and failed two::

  PASS  frozen       7 of 7 items passed, 591 s
  PASS  equiv        6 of 6 items passed, 401 s
  PASS  bench        16 of 16 items passed, 146 s
  PASS  slack        36 of 36 items passed, 868 s
  PASS  drc          3 of 3 items passed, 1559 s
  PASS  ir           2 of 2 items passed, 1665 s
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  faults       0 of 1 items passed, 281 s
          fail gather_restart_late: no item of bench went from pass to fail
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for wge-eco-a: run once with --record, and commit it
  SIGNOFF FAIL wge-eco-a (not signed off): 29 passed; failed: faults, record

The planted gather fault patches ``rtl/``, but the ECO bench reads the patched copies in ``build/eco``, so the fault never reached it. The fault entry now remakes the copies from the faulty RTL (commit 01b90ad), and ``signoff run signoff/wge_eco_a.toml --only faults`` then passed (1 of 1, 290 s).

``signoff run signoff/wge_eco_a.toml --record`` at commit a04c4e5, on ECO A rebuilt by ``make eco-a`` from that commit, ended in SIGNOFF PASS and wrote ECO A's 19 figures into runs/signoff.csv (commit 2872c3d)::

  PASS  mutants      2 of 2 items passed, 457 s
  PASS  coverage     3 of 3 items passed, 479 s
  PASS  equiv        6 of 6 items passed, 502 s
  PASS  frozen       7 of 7 items passed, 901 s
          note: clock_tree: frozen.except allows 3 changes
          note: placement: frozen.except allows 8 changes
  PASS  slack        36 of 36 items passed, 1173 s
  PASS  drc          3 of 3 items passed, 1962 s
  PASS  ir           2 of 2 items passed, 2373 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 251 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wge-eco-a: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures equal those of the run at 1faeef8 in the table below, apart from the mutant and coverage figures, which that table did not give: mutants 93.3% of all and 95.0% of the control logic caught, with the base's three survivors; lines 99.6%, branches 98.3%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of ECO A at 1faeef8; the same at a04c4e5)
     - Value
   * - Frozen against the base: ports, pins, pin order, outline, clock tree, placement
     - 0 changes each; every listed exception matched
   * - Cells added plus moved (goal at most 500)
     - 266
   * - Nets rerouted
     - 596
   * - Equivalence with the resynthesized patched RTL
     - 269 of 269 outputs, 9,230 of 9,230 registers, 1,450 of 1,450 macro inputs
   * - Setup slack, func at SS, TT, FF
     - +54.7, +388.5, +469.0 ps
   * - Setup slack, shift at SS
     - +241.3 ps
   * - Hold slack, both modes at SS, TT, FF
     - +35.1, +20.5, +12.0 ps
   * - Static drop, VDD and VSS
     - 1.67%, 1.72%
   * - Workload figures
     - 11,231 busy cycles, 230 offsets, largest stall 20 (as the base)

The ECO script's own extraction read hold at +8.7 ps on the new ring-to-core read path into ``u_regs.overflow_flag``. Sign-off, with full extraction, found +12.0 ps, on the base's own worst path.

Sign-off of the revision with both ECOs
---------------------------------------

``signoff run signoff/wge_eco_b.toml --record`` at commit 01b90ad ended in SIGNOFF PASS, and wrote the revision's 19 figures into runs/signoff.csv::

  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  frozen       7 of 7 items passed, 629 s
  PASS  slack        36 of 36 items passed, 819 s
  PASS  drc          3 of 3 items passed, 1467 s
  PASS  ir           2 of 2 items passed, 1688 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 244 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wge-eco-b: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of ECO B on ECO A)
     - Value
   * - Frozen against ECO A: ports, pins, pin order, outline, clock tree, placement
     - 0 changes each; every listed exception matched
   * - Cells added, removed, moved; nets rerouted
     - 220, 188, 0; 754
   * - Equivalence with the resynthesized patched RTL
     - 269 of 269 outputs, 9,231 of 9,231 registers, 1,450 of 1,450 macro inputs
   * - Setup slack, func at SS and FF; shift at SS
     - +42.5 ps (``u_gather.queue_head[0]`` to ``u_fill.gradient_address[11]``), +469.1 ps; +205.5 ps
   * - Hold slack at FF, both modes
     - +12.0 ps
   * - Static drop, VDD and VSS
     - 1.67%, 1.72%
   * - Workload figures
     - 10,993 busy cycles, 216 offsets (the 14 split runs counted once), largest stall 20
   * - Hand-off views committed in handoff/eco_b, against a fresh build
     - 4 of 4 equal
