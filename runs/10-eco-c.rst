ECO C
=====

ECO C closes an empty run without a drain (Specification, section ECO C). It is cut in metal alone on the routed revision with both ECOs, whose base layers are released, by ``make eco-c`` (``flow/eco_metal.tcl``). The script finds the points that the change ties into from the registers around them, takes eight spare cells of the base by function and distance, rewires them, routes the touched nets again in an incremental session and writes the database, the netlist and the GDS. No cell is added, moved or resized, and the fill stays.

.. image:: 10-eco-c.png
   :width: 600

The picture (``scripts/eco_map.py``) shows the routed revision C: the eight spares taken in red, the spares left in green and the wires of the change in yellow. Six of the spares are in the drain group beside the close stage, one OR2 is in the gather's group (left) and one AO21 is in the register file's group (top).

The change
----------

The RTL patch adds one register to the gather, ``run_filled``, set by a pair issued and cleared in the cycle after a close. A close drains only if the run is filled (``drain_close = issue_close & run_filled``), the close marker into the array is ``stage_close & run_filled``, and the empty close, ``stage_close & ~run_filled``, is taken into the register file's drain start event register, which counts runs and marks stall boundaries. In the netlist that is:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Spare
     - Function
     - Use
   * - ``spare_drain_12``
     - SDFHx1
     - ``run_filled``, on its clock leaf and in its scan chain as placed; only its D pin left the tie
   * - ``spare_drain_0``
     - INVx1
     - ``run_filled`` from the flop's QN, to the pending close's product term
   * - ``spare_gather_19``
     - OR2x2
     - not ``drain_close``: not ``issue_close`` or not ``run_filled``, into the drain counter's top bit
   * - ``spare_drain_8``
     - OR2x2
     - the close marker's gate takes not ``stage_close`` or not ``run_filled``
   * - ``spare_drain_5``
     - NOR2x1
     - ``empty_close``
   * - ``spare_drain_6``
     - AND2x2
     - ``run_filled`` kept while no close is in the stage
   * - ``spare_drain_10``
     - AO21x1
     - next ``run_filled``: kept or a pair issued, outside reset
   * - ``spare_registers_18``
     - AO21x1
     - the drain start event takes the drain start or the empty close

Nineteen nets changed: the seven new ones, the six whose loads moved to them or which gained a load, the flop's output, and the five tie nets that lost the spares' inputs. A comparison of the two DEF files' wiring finds no other net changed, so the router moved no neighbour. The new wires lie on M1 to M7, with vias V1 to V6.

Marker decode timing
--------------------

Before the change was cut, the paths from the gather's marker decode were timed on the revision with both ECOs, on its own parasitics, in the ECO script's session (``build/eco_c/decode_before.rpt``), and again after routing on the new extraction (``decode_after.rpt``). Slack in ps, setup at SS and hold at FF, functional mode:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``issue_close`` (worst path through it: ``u_gather.tile_buffer`` to ``u_gather.close_pending``)
     - +335.4
     - +329.0
     - +123.4
     - +137.0
   * - D of ``u_gather.drain_count[4]``
     - +427.0
     - +356.1
     - +58.6
     - +58.6
   * - D of ``u_gather.close_pending`` and of ``u_gather.stage_close``
     - +335.4
     - +329.0
     - +63.6, +125.6
     - +63.7, +137.0
   * - D of ``u_gather.in_close``
     - +813.9
     - +802.4
     - +25.9
     - +60.2
   * - D of ``u_regs.drain_start_event``
     - +422.2
     - +413.1
     - +158.1
     - +100.9
   * - Worst path from ``u_gather.queue_head``
     - +17.2
     - +16.8
     -
     -

The decode's worst path, from the queue head to the fill addresses, does not pass the change and moved by 0.4 ps. The drain counter's top bit lost 71 ps to the OR2 in the gather's group, 50 um from the counter. Through the new wiring the worst setup slack is +247.7 ps (into ``run_filled``) and the worst hold slack +44.1 ps (``build/eco_c/eco_paths.rpt``). The reset net ``_3175_``, which the next-state gate of ``run_filled`` also takes, carries one more load, and the shift mode's reset path through it lost 9.5 ps (+204.1 to +194.6 ps in the script's extraction).

No violation came up, so no spare buffer or inverter was needed for timing.

Spares
------

The lists of free spares by group and type, before the change was mapped and after it, are ``runs/10-eco-c-spares-before.tsv`` and ``runs/10-eco-c-spares-after.tsv`` (copies of the files that ``flow/eco_metal.tcl`` writes). ECO A and ECO B had taken 28 of the 200 spares, and ECO C takes 8:

.. list-table::
   :header-rows: 1

   * - Group
     - Free before ECO C
     - Taken by ECO C
     - Free after
   * - drain
     - 13
     - 6 (SDFHx1, INVx1, OR2x2, NOR2x1, AND2x2, AO21x1)
     - 7
   * - gather
     - 12
     - 1 (OR2x2)
     - 11
   * - registers
     - 25
     - 1 (AO21x1)
     - 24
   * - flush_lane_0 to flush_lane_3
     - 30, 30, 32, 30
     - 0
     - 30, 30, 32, 30
   * - All
     - 172
     - 8
     - 164

The gather's group had no inverter, NAND2, AND2 or AO21 left after ECO B, and its only spare flip-flop stays free. The drain group has one spare flip-flop fewer, none left.

Own checks
----------

Lines of ``make eco-c``::

  eco: cells_added 0
  eco: cells_moved 0
  eco: cells_resized 0
  eco: cells_removed 0
  eco: nets_rerouted 19
  eco: 0 antenna violations
  check_clock: core_clk, 9137 sinks, insertion delay 206.4 to 238.4 ps (limit 350)
  check_slvt: SLVT share 4.2%, limit 35%
  SCAN SHIFT PASS: 9 chains, 9236 flops, 4828 shifts each
  XCHECK PASS: both starts clean with u_gather.run_filled known, and the bad inputs fail on fill_tready and on u_gather.run_filled
  XCHECK NETLIST PASS: both starts clean on build/eco_c/final.v with spare_drain_12 known, and the bad inputs fail on fill_tready and on spare_drain_12

The spare flip-flop has no reset pin, so the four-state checks watch it by name: the RTL check watches ``u_gather.run_filled``, and the netlist check the spare's QN. Their bad inputs are the ECO C copy of the gather without the register's reset and a copy of the netlist whose spare flip-flop takes its own output, and both failed with ``the watched register is x``.

The equivalence proof of the routed netlist with the ECO C RTL first ended with no answer after 14 minutes, with ``spare_drain_12`` and the RTL's register left without a partner. The proof's copy of the netlist now gives the spare the name of the register that it holds (``scripts/drop_ports.py --rename``, which fails on a name that matches no instance), and the proof then passed in 30 s.

Sign-off
--------

``signoff run signoff/wge_eco_c.toml --record``, on the working tree whose design, bench, layout and configuration files are those of commit cd59748, ended in SIGNOFF PASS in 35 minutes and wrote revision C's 19 figures into runs/signoff.csv::

  PASS  rebuilt      4 of 4 items passed, 4 s
  PASS  bench        16 of 16 items passed, 240 s
  PASS  coverage     3 of 3 items passed, 382 s
  PASS  equiv        6 of 6 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 543 s
  PASS  frozen       7 of 7 items passed, 749 s
  PASS  gatesim      24 of 24 items passed, 860 s
  PASS  slack        36 of 36 items passed, 1032 s
  PASS  drc          3 of 3 items passed, 1532 s
  PASS  ir           2 of 2 items passed, 1753 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 242 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wge-eco-c: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of revision C)
     - Value
   * - Frozen against the revision with both ECOs: ports, pins, pin order, outline, clock tree, placement, base layers
     - 0 changes each, with no exception
   * - Cells added, moved, resized, removed (goal: added, moved and resized 0)
     - 0, 0, 0, 0
   * - Nets rerouted
     - 19
   * - Equivalence with the resynthesized ECO C RTL
     - 269 of 269 outputs, 9,231 of 9,231 registers, 1,450 of 1,450 macro inputs
   * - Setup slack, func at SS, TT, FF
     - +42.8, +389.1, +434.4 ps
   * - Setup slack, shift at SS, TT, FF
     - +197.6, +349.2, +433.8 ps
   * - Hold slack, both modes at SS, TT, FF
     - +35.1, +20.5, +12.0 ps
   * - Worst slew, capacitance
     - 311.2 ps at ``eco_a_cell_491/C2`` (limit 320), 4.6 fF
   * - Static drop, VDD and VSS
     - 1.72% at most
   * - Coverage, lines and branches
     - 100%, 99.1%
   * - Mutants caught, all and control
     - 93.3%, 95.0%, with the base's three survivors
   * - Workload: busy cycles, pairs, offsets, largest stall
     - 10,529, 7,316, 216, 20 (both ECOs: 10,993, 7,316, 216, 20)

The worst setup path is the one of the revision with both ECOs, from the gather's queue head to the fill addresses, 0.3 ps better after the new extraction. Hold at FF is the base's worst path. The mutant check drew 11 of its 50 mutants in the two changed units, the gather and the register file, and caught all of them but the base's stall counter survivor. None fell on the lines that ECO C adds. On those lines, eight of the nine faults planted by hand in copies of the ECO C RTL each failed a run of the ECO C bench, and the ninth, a record kept through a core reset, is listed as not covered (ECO patches, section ECO C results).

The workload's busy cycles fall by 464, which is 16 for each of its 29 empty runs, and its largest stall stays at 20 cycles, between two filled runs.

Not run or not covered
----------------------

- The new wires were not checked by the kit's DRC deck beyond the windows that the sign-off command samples, as for every revision.
- The stall of 14 cycles for a filled run followed by an empty one holds within one pair-list buffer, and across buffers the bench checks only the general bounds (ECO patches, section Not covered).
