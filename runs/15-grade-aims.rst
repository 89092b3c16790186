Aims at any core period
=======================

The bench's aims at register accesses, counted until now in core cycles from a ring edge, are derived from the two clock periods (Testbench, Aims at any core period). This record gives the two checks of that change, run in the working build at commit be235c4 and again at commit 6660347, with the same results: the same logs as before at 1.25 ns, and every aim in its phase at 1.25, 1.1 and 1.0 ns. No RTL, constraint or layout of any revision changed.

The same stimulus at 1.25 ns
----------------------------

``make bench-compare`` builds the bench as it was at commit 34adc56, before the change, with the ECO benches' patches of that commit, and runs it and the bench now on the RTL of each revision. Every run that the revision's design.json lists is run at ``+period_ns=1.25`` with both benches, and the logs are compared line for line. The new lines that start with ``AIM``, each of which prints one derivation, are set aside in the later log. Each log must also end in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs compared
     - Runs equal
     - Derivation lines set aside
     - Runs that print them
   * - Base
     - 12
     - 12
     - 6
     - ``access_core_reset``
   * - ECO A
     - 12
     - 12
     - 28
     - ``access_core_reset``, ``overflow_flag``
   * - eco_b (both ECOs)
     - 12
     - 12
     - 28
     - ``access_core_reset``, ``overflow_flag``
   * - Revision C
     - 12
     - 12
     - 46
     - ``empty_core_reset``, ``empty_runs``, ``overflow_flag``

The derivation lines are of three kinds: ``AIM <label>: request rises at ...`` for each aimed core reset of ``access_core_cut``, ``AIM attempt N: ring edge at ...`` for each timed attempt, and ``AIM overflow read after a core reset: ...``. No aim of the bench before the change was out of its phase at 1.25 ns, so every derived aim equals the constant it replaces, and no aim is listed as differing.

The comparison script first runs on its bad inputs (``tests/cases/bench_compare_bad``), which must fail: an extra line, a changed line, a set-aside prefix in the earlier log, a failing bench, a missing log and an unparsed list line. It failed on each of them, and passed the one equal pair among them.

Every aim in its phase
----------------------

``make grade-access-probe`` runs the two phase probes on revision C's RTL, which is the grade's, with revision C's bench. ``tb/access_phase_probe.sv`` judges the aimed resets of ``access_core_reset``, ``empty_core_reset``, ``access_ring_reset`` and ``empty_ring_reset``. ``tb/aim_phase_probe.sv`` judges the aimed reads and clears of ``overflow_flag`` and the aimed STATUS reads of ``empty_runs``, each against the edge of the overflow or of the empty close that it aims at. At 1.1 ns a ring cycle holds 9.09 core cycles, so the phase of the ring's edges against the core's changes from one ring cycle to the next.

.. list-table::
   :header-rows: 1

   * - Test (seed)
     - Aims
     - In phase at 1.25 ns
     - In phase at 1.1 ns
     - In phase at 1.0 ns
   * - ``access_core_reset`` (11)
     - 7
     - 7
     - 7
     - 7
   * - ``empty_core_reset`` (11)
     - 9
     - 9
     - 9
     - 9
   * - ``access_ring_reset`` (12)
     - 4
     - 4
     - 4
     - 4
   * - ``empty_ring_reset`` (12)
     - 6
     - 6
     - 6
     - 6
   * - ``overflow_flag`` (9)
     - 17
     - 17
     - 17
     - 17
   * - ``empty_runs`` (2)
     - 16
     - 16
     - 16
     - 16

Each of these runs passed the bench. The same target then ran all twelve runs of the grade's design.json at each period, and all 36 passed. As bad inputs, the aims one core period late at 1.25 ns (``+aim_shift_ns=1.25``) must miss: 4 of 7 resets missed on ``access_core_reset`` and 16 of 17 accesses on ``overflow_flag`` (the read after a core reset is not shifted).

The derived aims on revision C's RTL:

.. list-table::
   :header-rows: 1

   * - Aim
     - 1.25 ns
     - 1.1 ns
     - 1.0 ns
   * - Acknowledge sampled with the reset, core edge
     - 9
     - 10
     - 11
   * - Acknowledge sampled before the reset, core edge
     - 12
     - 14
     - 15
   * - Overflow centre, delay
     - 45
     - 54 or 55
     - 63
   * - First aimed STATUS read, delay
     - 60
     - 69 or 70
     - 78
   * - OVERFLOW read after a core reset, core edges after the release's first edge
     - 73, no hold
     - 82, no hold
     - 90, rulebook held until the read is taken

In the sign-off's simulator
---------------------------

The two targets above run in the project's simulator. The sign-off command builds the bench in another one, and the first sign-off run of the grade with this bench (commit 7817d0f) stopped in its coverage check: ``empty_runs`` failed on the bench's own check of a core reset's release, which came a ring cycle after the time the bench had foreseen. That simulator takes ``$realtime`` as whole nanoseconds inside an expression, so the bench's clock arithmetic read the time up to a nanosecond early. The bench now reads ``$realtime`` into a real variable first, and the timed attempts number their taken beat from the same arithmetic as their ring edge (commit 6660347). The project's simulator gave the same results before and after that change: ``make bench-compare`` 48 of 48 runs equal, ``make grade-access-probe`` every aim in phase.

The grade's bench was then built in the sign-off's simulator by hand (``verilator --binary --timing --timescale 1ns/1ps``, with the grade's RTL, the SRAM and clock-gate models and revision C's bench), and all twelve runs of the grade's design.json passed at 1.0, 1.1 and 1.25 ns. At 1.25 ns each of the twelve logs equals the log of the same run in release 1.2's sign-off of revision C (runs/14-release-1-2.rst, the bench before the change), once the ``AIM`` lines and the sign-off command's own lines after ``BENCH PASS`` are set aside. The probes were not run in that simulator.

Design findings
---------------

None. With every aim in its phase, every run of the grade's bench passed at 1.25, 1.1 and 1.0 ns on revision C's RTL. The three runs that failed at 1.0 ns before the change (``empty_runs`` seed 2, ``overflow_flag`` seed 9, ``empty_core_reset`` seed 11, runs/, 1 GHz grade closure) failed for their aims alone.

Weaknesses seen
---------------

- The design latencies that the ECO aims add up (``OVERFLOW_LATENCY`` 28 on revision C, ``CLOSE_LATENCY`` 6, ``ROW0_OVERFLOW_EDGES`` 84) are the design's own, read from the probe's edges at 1.25 ns. A change of the pipeline would move them, and the probe, not the bench, would show it. The bench still finds the overflow's delay and the close itself within their windows and fails if they are not there.
- At 1.1 ns the OVERFLOW read after a core reset is taken two core edges before the new set's overflow, with no hold. The margin follows from the derivation, and the probe shows the read in its phase, but it is small.
- The sign-off command runs neither probe, so the phases are shown only by ``make grade-access-probe``.
