Gather and request change in every revision
===========================================

Two faults of the frozen RTL were carried into every revision: a run of one-pair entries lost a cycle behind a cycle in which the gather popped two entries, and the core took a ring request that was already high when its reset ended. Both are mended in ``rtl/`` (commits 58b705e and b589582), every revision is laid out again or cut again from it, and each passes sign-off with ``--record``.

Faults and fixes
----------------

The gather's prefetch queue held four entries, and an entry takes three cycles from its read to the queue, which covers one pop a cycle. An offset start that opens a run, and with ECO B a continue of the open run, pops itself and the one-pair entry behind it in one cycle, so three cycles later the queue was empty for a cycle. The queue now holds five entries, and the read enable counts the entries that the cycle pops. Two such cycles in one run pass without a gap once the queue has filled, a third does not (listed below).

The core reset cleared the request synchronizer, so the request read low in the first cycle after the reset and the guard that waits for a low request armed at once. The synchronizer now leaves reset reading high.

A first proof of the routed base against the changed RTL ended INCONCLUSIVE after 9 min 50 s, with no relation found between the registers and the first differences at the pair-list SRAMs' enables. The queue was indexed by its three-bit pointers, and an index past the fifth entry, which never occurs, left the RTL's read and write undefined. The selects now compare the pointer with each entry's index (b589582), and the proofs of every revision pass in under a minute.

Tests before and after
----------------------

The unit tests gained the faults' cases (tests/unit/README.rst, eco/README.rst), and ``make throughput-cases`` counts the same cases at the block's ports (tests/throughput/README.rst). Each was run on the RTL of commit f2c7ba2, before the change, and on the changed RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - Before (f2c7ba2)
     - After
   * - Register test, request held across a 100 ns core reset and a write cut by a short core reset (base, a, b, c)
     - 6 mismatches on every copy: the write taken after the reset, SCRATCH 0xDEADBEEF
     - pass, 563 checks (base), 852, 974, 1,027 (a, b, c)
   * - Stream test, one-pair runs behind a tile wait and behind readouts (base, a, b, c)
     - 3 runs with pairs in cycles 0, 1, 2, 4, ... on every copy
     - pass, 7,399 checks (base, a), 10,210 and 11,203 (b, c)
   * - ECO B stream cases, a continue with two-pair and with one-pair entries ahead (b, c)
     - 2 runs with a lost cycle, the second with two
     - pass
   * - Port count of case A, tile's last beat to the first ``grad_tvalid``, eight one-pair entries (base, a, b, c)
     - 42 cycles
     - 41 cycles, as four two-pair entries give
   * - Port count of case B, 24 pairs across an ECO B continue (b, c)
     - 58 cycles
     - 57 cycles
   * - Port count of case C, from a readout's last beat and from a tile's last beat (base, a, b, c)
     - 39 and 40 cycles
     - 38 and 39 cycles

The grade's RTL is copy c, and revision D's differs from it only in the array, so copy c stands for both. The port counts follow the latency table of the interface document, which counts to the edge at which ``grad_tvalid`` rises. Counted to the edge after it, case A reads 43 before and 42 after, and case B 59 and 58.

Layout
------

Every delivered floorplan is kept: the settings hold the core and both outer channels of the 800 MHz outline and of revision D, and the pins are placed from the committed pin tables (commit ef93992). Without that, the new synthesis had moved the channels and ``place_pins`` had moved 489 of the 639 pins. Every LEF abstract of the new layouts is the committed one, line for line.

- The base is laid out again from the changed RTL. ECO A and ECO B are cut again on it by their cone flow.
- ECO C was cut in metal alone by a script that finds the points it ties into from the gather's netlist. On the revision with both ECOs cut again, ECO B's new cone drives the close stage, and the script stopped at its first search (``not issue_close matches 2 nets``). ECO C now goes through the cone flow of ECO A and ECO B (commit e741eba): 19 cells added, 5 removed, one flip-flop (``u_gather.run_filled``), no cell moved. Its sign-off configuration keeps the frozen ports, pins, outline, clock tree and placement with the ECO's exceptions, and the 500-cell bound of the ECO provisions in place of the metal-only bound. The metal-only script (``flow/eco_metal.tcl``) and its picture script (``scripts/eco_map.py``) stay in the tree, unused. They run at commit f2c7ba2 (``make eco-c``).
- The grade and revision D are laid out again from their RTL in their kept outlines.
- Revision D's first sign-off failed electrical with 28 pins over the 320 ps slew limit at SS. The worst were on the ``scan_mode`` net behind a repair inverter (``u_ring._718_/A2``, 520 ps) and the scan enables of the array's last row (362 ps). Both nets are constant in both modes, so the layout program's repair passed them by. Revision D's settings now give a slew limit of 290 ps, and its route stage lifts the scan ports' case values for one ``repair_design`` on the global routes (69 buffers in 66 nets, 45 cells resized) and keeps the limit for the routed repair (commits 9a63cf9 and 689256c). ``signoff run --only electrical`` then passed on revision D, and on the revision with both ECOs and revision C before their whole runs.

Sign-off
--------

Each configuration ran ``signoff run signoff/CONFIG.toml -j 14 --record`` in the working checkout, one at a time, with its figures written to runs/signoff.csv:

::

  SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, levels, record               (at d68b2df, 22 min 34 s)
  SIGNOFF PASS wge-eco-a: 30 passed; not applicable: antenna, rebuilt, levels, record        (at 6eb05c5, 26 min 47 s)
  SIGNOFF PASS wge-eco-b: 31 passed; not applicable: antenna, levels, record                 (at 45cf68e, 29 min 20 s)
  SIGNOFF PASS wge-eco-c: 31 passed; not applicable: antenna, levels, record                 (at 533e44d, 56 min 12 s)
  SIGNOFF PASS wge-1ghz: 31 passed; not applicable: antenna, levels, record                  (at 1263948, 57 min 26 s)
  SIGNOFF PASS wge-d: 31 passed; not applicable: antenna, levels, record                     (at 25ce420, 52 min 2 s)

Before each whole run, ``signoff run --only electrical`` (revision D, the revision with both ECOs and revision C) and ``--only slack`` (ECO A, the revision with both ECOs, revision C, revision D and the grade) ran with their own ``--out`` folders. The slack runs and the base's whole run give the rows of the hand-off shift table (``make handoff-signoff-table``, commit 45cf68e). With that table the hand-off constraints check passed on all six revisions (``make handoff-sdc-check`` and its ECO, grade and revision D targets: ``HANDOFF SDC CHECK PASS``, 6 hand-off files agreeing with the project's constraints or sign-off and 10 bad inputs failing on each). The grade's views, built again after its route stage ran again, equal the committed ones byte for byte.

.. list-table:: Figures before (release 1.3, runs/signoff.csv at commit ca258e4) and after
   :header-rows: 1

   * - Revision
     - Setup at SS, func (ps)
     - Hold at FF (ps)
     - Busy cycles, largest stall
     - Synthesized cells
   * - Base
     - +54.6 to +47.5
     - +12.0 to +12.1
     - 11,231, 20 to 11,231, 20
     - 66,307 to 66,498
   * - ECO A
     - +54.7 to +47.5
     - +12.0 to +12.1
     - 11,231, 20 to 11,231, 20
     - 66,426 to 67,203
   * - Both ECOs
     - +42.5 to +30.4
     - +12.0 to +12.1
     - 10,993, 20 to 10,993, 20
     - 66,416 to 67,285
   * - Revision C
     - +42.8 to +24.8
     - +12.0 to +12.1
     - 10,529, 20 to 10,529, 20
     - 67,098 to 67,382
   * - 1 GHz grade (1.0 ns)
     - +47.5 to +35.1
     - +12.0 to +12.0
     - 10,529, 20 to 10,529, 20
     - 68,923 to 68,612
   * - Revision D
     - +53.1 to +62.6
     - +12.2 to +11.6
     - 10,529, 20 to 10,529, 20
     - 64,396 to 64,455

The workload of the testbench (``+test=workload``) holds no run of one-pair entries that lost a cycle before the change, so its busy cycles and largest stall are those of release 1.3 in every revision. The unit tests and the port counts above show the change.

The worst setup path of revision C and of the revision with both ECOs now runs from the gather's queue head through the read enable, which counts the cycle's pops, into the pair-list reader's ``rb_tready`` register (+24.8 ps on revision C). The base, ECO A, revision D and the grade keep their worst path in the flush's FP32 adders.

.. image:: 21-base-routed.png
   :width: 600

The routed base, laid out again: tile and pair-list SRAMs in the west, banks in the east, the array between them, as before. Revision D's routed picture is ``21-revision-d-routed.png``.

What failed or went unchecked
-----------------------------

- Revision D's first whole sign-off, at commit ecae972, was stopped after its electrical check failed (above). Its figures were not written.
- The first proof of the base and the grade against the changed RTL was INCONCLUSIVE (above), and the layout of that first RTL was dropped.
- The base was laid out twice before the floorplan was kept: the first layout moved its channels and pins, and was dropped.
- The workload of the testbench reads the same busy cycles and largest stall as before in every revision, so the bench does not show the change. The bench is locked and was not changed.
- The gather keeps one pair a cycle through two cycles that pop two entries once its queue has filled. A third in the same run, with no cycle of slack between, still loses one cycle. It takes a run spread over three pair-list buffers with one-pair entries behind both continues, and no test holds it.
- A core reset shorter than one ``ring_clk`` cycle, below the interface's minimum, can leave an open access with no reply, because the ring never sees the reset while the core waits for the request to fall. One unit-test run outside the tests showed it (Unit tests, Known gaps).
- The base's coverage is 99.6% of lines and 98.6% of branches. The lines of an end-of-tile marker with no open run are not reached by the base's bench, as before the change.
- Revision C is no longer a metal-only change of the revision with both ECOs: its base layers differ. The grade's phase probes at three periods ran in CI.
- No release run (``make release`` from a clean clone) was made. The routed DEFs of these runs begin, by sha256: base 74f9bb3e0089ed93, ECO A 0d0858c40f69f920, both ECOs d237bb985d37147d, revision C 07154f0d1425b313, grade da9dc39f4f351bba, revision D 3cef0f68b8cad84f. The base and the grade, routed again after the route stage changed, gave the same DEFs.
