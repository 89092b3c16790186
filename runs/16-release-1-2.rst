Release 1.2
===========

The release run of the five configurations, after the bench's aims were derived from the clock periods (runs/, Aims at any core period): ``make -j5 release SIGNOFF_JOBS=14`` (``make signoff SIGNOFF_ARGS=--release``) on a clean clone of commit 95a7840, with ``build`` a link to an empty folder. It took 3 h 31 min on this machine (05:24 to 08:55), and every configuration ended in SIGNOFF PASS.

The machine has 15 cores and 47 GB. The builds run each program at its pinned thread count (layout and synthesis 8, hand-off constraint sessions 2, simulation 2), and the make graph lets at most two layout runs go at once, the base's chain and the grade. Five make jobs keep up to about 16 threads busy: a layout run and four hand-off sessions. The last release run, at ``make -j3``, left cores idle during the hand-off sessions, which took most of its builds. The sign-off runs come one at a time after every build, so each took 14 of the 15 cores. The load average stayed near 7.5 through the builds, so a higher ``-j`` would still have had room.

The builds took 46 min 45 s (05:24 to 06:11), against 1 h 9 min in the last run. Then ``signoff run CONFIG -j 14 --release`` ran on each configuration in turn:

::

  SIGNOFF PASS wge: 30 passed; not applicable: lock, frozen, antenna, levels              (17 min 32 s)
  SIGNOFF PASS wge-eco-a: 30 passed; not applicable: lock, antenna, rebuilt, levels       (28 min 9 s)
  SIGNOFF PASS wge-eco-b: 31 passed; not applicable: lock, antenna, levels                (25 min 12 s)
  SIGNOFF PASS wge-eco-c: 31 passed; not applicable: lock, antenna, levels                (47 min 1 s)
  SIGNOFF PASS wge-1ghz: 31 passed; not applicable: lock, antenna, levels                 (46 min 30 s)

The sign-off runs took 2 h 44 min (06:11 to 08:55). Each passed with the release bars, no pending row and every recorded figure within the record. The lock check is not applicable in a clone, which has no locked copy beside it; it passed in the working checkout in the grade's run with ``--record`` (below). Most of each sign-off's time went to single-threaded builds of the bench in its simulator (its faults and gate-level checks), during which the load fell to about 1.5.

Lines of the grade's sign-off report in this run (report.json, checks slack, coverage and mutants)::

  setup/func/SS | 0.047476 ns (at least 0), u_array.g_row[6].g_column[3].u_mac.position[2]$_DFF_P_/QN to u_array.g_row[6].g_column[3].u_mac.sum[39]$_SDFF_PP0_/D
  output_setup/func/SS | 0.080809 ns (at least 0), u_rulebook.rb_tready$_DFF_P_/QN to rb_tready
  hold/func/FF | 0.011976 ns (at least 0), u_rulebook.list_write_data[18]$_DFFE_PP_/QN to u_rulebook.hold_entry[15]$_DFFE_PP_/SI
  setup/shift/SS | 0.12204 ns (at least 0), core_rst_n to u_ring.u_core_reset_to_ring.first_stage$_DFF_P_/D
  coverage: 100 % (at least 90), 757 of 757 covered
  mutants: 93.333 % (at least 85), 28 of 30 caught; 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Routed DEFs
-----------

sha256 of the routed DEFs, first 16 digits. Release 1.1's column is its commit 8d8d619 built again on this machine (runs/14-release-1-2.rst), and the grade's is the working build from which its closure record comes.

.. list-table::
   :header-rows: 1

   * - Revision
     - Reference
     - This run
   * - Base
     - 85b387c74cecb85c (release 1.1)
     - 85b387c74cecb85c
   * - ECO A
     - 1f3c6b9b33f3c82c (release 1.1)
     - 1f3c6b9b33f3c82c
   * - Both ECOs
     - 75769fc017c58822 (release 1.1)
     - 75769fc017c58822
   * - Revision C
     - f62d9107b5fac3d6 (release 1.1)
     - f62d9107b5fac3d6
   * - 1 GHz grade
     - d986001389d1b4d6 (closure run)
     - d986001389d1b4d6

All five are byte-identical to their references. The committed LEF and Liberty views of the base, revision C and the grade equal the rebuilt ones.

.. image:: 13-grade-closure.png
   :width: 600

The picture is the grade's routed layout from its closure record, which this run rebuilt byte for byte.

Bench, coverage and mutants
---------------------------

The 800 MHz revisions run the corrected bench at 1.25 ns, where each derived aim equals the constant it replaced. Their figures equal those of the last release run (runs/14-release-1-2.rst), which ran release 1.1's bench on release 1.1's layouts. The sign-off's bench logs equal that run's too, run for run, once the ``AIM`` lines and the simulator's own lines that start with ``-`` are set aside: 12 of 12 runs on each of the four revisions. That comparison was made by hand with scripts/bench_compare.py on the two runs' bench folders.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench runs
     - Lines
     - Branches
     - Mutants (all, control)
     - Busy cycles, offset stall max
   * - Base
     - 12 of 12
     - 99.6%
     - 98.3%
     - 93.3%, 95.0%
     - 11,231, 20
   * - ECO A
     - 12 of 12
     - 99.6%
     - 98.3%
     - 93.3%, 95.0%
     - 11,231, 20
   * - Both ECOs
     - 12 of 12
     - 100%
     - 98.9%
     - 93.3%, 95.0%
     - 10,993, 20
   * - Revision C
     - 12 of 12
     - 100%
     - 99.1%
     - 93.3%, 95.0%
     - 10,529, 20
   * - 1 GHz grade, at 1.0 ns
     - 12 of 12
     - 100%
     - 99.1%
     - 93.3%, 95.0%
     - 10,529, 20

Release 1.1's figures are the same for the four 800 MHz revisions (README at release 1.1: mutants 93.3% and 95.0% on each; the base's coverage 99.6% of lines and 98.3% of branches in Testbench, Mutant checks). The grade's figures at 1.0 ns equal revision C's at 1.25 ns. Its mutant check leaves the same three mutants alive as in every revision, and ``make grade-mutant-answers`` answers them on the grade's RTL (Testbench, Mutant checks).

The grade's sign-off with ``--record``, run in the working checkout at commit 6660347 before this run (``signoff run signoff/wge_1ghz.toml -j 10 --record``, 61 min), ended with::

  SIGNOFF PASS wge-1ghz: 31 passed; not applicable: antenna, levels, record

and wrote the same 18 figures to runs/signoff.csv as the closure run had, so the record did not change. An earlier run of it at commit 7817d0f stopped in its coverage check on a fault of the bench in the sign-off's simulator, which commit 6660347 mended (runs/, Aims at any core period).

Own checks
----------

The hand-off constraint check passed on each of the five revisions, with 10 bad inputs failing on each (HANDOFF SDC CHECK PASS), the new one among them: a shift file whose setup paths are all cut, on which the comparison with sign-off failed with ``no setup_wns of this session to compare with sign-off's`` on all five.

CI
--

``.ci/run`` with an empty home folder passed on a clean clone of commit 95a7840, the release commit, beside the sign-off runs (07:59 to 08:21): 18 steps passed and none failed, the phase probes of the grade's aims among them.
