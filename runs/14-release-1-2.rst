Release 1.2 run
===============

The release run of the five configurations: ``make -j3 release`` (``make signoff SIGNOFF_ARGS=--release``) on a clean clone of commit 67eef2f, with ``build`` a link to an empty folder. It took 2 h 57 min on this machine (23:06 to 02:04). make rebuilt everything from the committed files in four lines side by side, each program at its pinned thread count (layout and synthesis 8, hand-off constraint sessions 2, simulation 2):

- the base: synthesis, floorplan, placement, clock tree, routing, GDS, reports and pictures, equivalence of the routed netlist, the own checks, then the four-state checks of the RTL and the routed netlist, the scan shift through every chain, and the hand-off views with the check of their constraints;
- the ECO chain: ECO A on the routed base, ECO B on ECO A and ECO C in metal alone on ECO B, each with GDS, equivalence, scan shift and four-state checks, and the hand-off views of each with the check of their constraints;
- the 1 GHz grade: revision C's RTL synthesized and laid out at 1.0 ns in the 800 MHz outline with the base's pins, to GDS, with equivalence, the own checks, the slack-by-unit report, the four-state checks, the scan shift and its hand-off views with the check of their constraints;
- the ECO benches' patched trees.

The builds took 1 h 9 min (23:06 to 00:15), of which the hand-off constraints and their checks took most: six timing sessions for each revision and corner plus nine bad inputs, at two threads each, with at most three make jobs at a time. Then ``signoff run CONFIG -j 8 --release`` ran on each configuration in turn:

::

  wge: SIGNOFF PASS wge: 30 passed; not applicable: lock, frozen, antenna, levels                       (21 min 33 s)
  wge_eco_a: SIGNOFF PASS wge-eco-a: 30 passed; not applicable: lock, antenna, rebuilt, levels        (22 min 34 s)
  wge_eco_b: SIGNOFF PASS wge-eco-b: 31 passed; not applicable: lock, antenna, levels                 (21 min 26 s)
  wge_eco_c: SIGNOFF PASS wge-eco-c: 31 passed; not applicable: lock, antenna, levels                 (22 min 24 s)
  wge_1ghz: SIGNOFF FAIL wge-1ghz (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, antenna, levels   (20 min 39 s)

The four 800 MHz revisions passed with the release bars, no pending row and every recorded figure within the record. The lock check is not applicable in a clone, which has no locked copy beside it; it passes in the working checkout. The sign-off runs took 1 h 49 min (00:15 to 02:04), against 2 h 4 min for four in release 1.1, and the builds 1 h 9 min against 2 h 2 min.

Routed DEFs
-----------

The build folder of release 1.1's own run was not kept, so release 1.1's commit 8d8d619 was built again, to the four routed DEFs, in a separate folder on this machine. sha256 of the routed DEFs, first 16 digits:

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.1's commit, built again
     - This run
   * - Base
     - 85b387c74cecb85c
     - 85b387c74cecb85c
   * - ECO A
     - 1f3c6b9b33f3c82c
     - 1f3c6b9b33f3c82c
   * - Both ECOs
     - 75769fc017c58822
     - 75769fc017c58822
   * - Revision C
     - f62d9107b5fac3d6
     - f62d9107b5fac3d6
   * - 1 GHz grade
     - (new)
     - d986001389d1b4d6

The four 800 MHz DEFs are byte-identical to release 1.1's. The grade's DEF, LEF abstract and Liberty views are byte-identical to those of the working build that the grade's closure record comes from, and the committed LEF and Liberty equal the rebuilt ones.

.. image:: 13-grade-closure.png
   :width: 600

The picture is the grade's routed layout from its closure record, which this run rebuilt byte for byte. The 800 MHz revisions are those of the closure, ECO and ECO C records.

Own checks
----------

Lines of the make log::

  check_clock: core_clk, 9133 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (base)
  check_clock: core_clk, 9136 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (ECO A)
  check_clock: core_clk, 9137 sinks, insertion delay 206.4 to 238.4 ps (limit 350)        (ECO B, ECO C)
  check_clock: core_clk, 9138 sinks, insertion delay 199.4 to 229.4 ps (limit 350)        (1 GHz grade)
  check_slvt: SLVT share 4.2%, limit 35%                                                  (each 800 MHz revision)
  check_slvt: SLVT share 11.2%, limit 35%                                                 (1 GHz grade)
  XCHECK NETLIST PASS: both starts clean on build/grade/layout/route/final.v, and the bad input fails on fill_tready
  SCAN SHIFT PASS: 9 chains, 9232 flops, 4824 shifts each                                 (base)
  SCAN SHIFT PASS: 9 chains, 9237 flops, 4824 shifts each                                 (1 GHz grade)
  HANDOFF SDC CHECK PASS: base, 6 hand-off files agree with the project's constraints or sign-off, and 9 bad inputs fail
  HANDOFF SDC CHECK PASS: eco_a, 6 hand-off files agree with the project's constraints or sign-off, and 9 bad inputs fail
  HANDOFF SDC CHECK PASS: eco_b, 6 hand-off files agree with the project's constraints or sign-off, and 9 bad inputs fail
  HANDOFF SDC CHECK PASS: eco_c, 6 hand-off files agree with the project's constraints or sign-off, and 9 bad inputs fail
  HANDOFF SDC CHECK PASS: wge_1ghz, 6 hand-off files agree with the project's constraints or sign-off, and 9 bad inputs fail

The five equivalence proofs of the routed netlists ended with exit status 0. The other four-state and scan shift checks of the ECO revisions passed as in release 1.1.

CI
--

``.ci/run`` with an empty home folder passed on a clean clone of commit 8d25924, 17 steps passed and none failed, in about 16 minutes (22:57 to 23:13), beside the builds of this run. The commits after it change the order of the release builds, documents and the grade's element synthesis, which CI does not run.

What is open
------------

Release 1.2 is not made. The grade failed under the release bars, under which a pending row counts as a failure, on the three runs of the locked testbench that fail at 1.0 ns (``empty_runs``, ``overflow_flag`` and ``empty_core_reset``) and on coverage and mutants, which cannot run past them (runs/, 1 GHz grade closure). Every other check of the grade passed, with the same figures as its closure run. The testbench is locked for the grade, so these items stay open until its aims are counted for the grade's period. ``make -j3`` kept the make jobs to three, so the hand-off constraint sessions, at two threads each, left cores idle for most of the builds.
