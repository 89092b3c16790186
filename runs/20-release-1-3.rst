Release 1.3
===========

The release run of the six configurations, revision D added: ``make -j6 release SIGNOFF_JOBS=14`` (``make signoff SIGNOFF_ARGS=--release``) on a clean clone of commit f4d5092, with ``build`` a link to an empty folder. It took 5 h 5 min on this machine (19:19 to 00:24), and every configuration ended in SIGNOFF PASS.

The machine has 15 cores and 47 GB. Release 1.2's builds at ``make -j5`` kept the load near 7.5 and left room, and revision D adds a line of builds (layout, checks, views and their constraints check) that starts after the grade's, so this run took ``-j6``: at most two layout runs of eight threads at once, or one with hand-off sessions of two threads each. Memory in use was 13 GB when read at 19:29, during the hand-off sessions. The sign-off runs come one at a time after every build, each with 14 of the 15 cores.

The builds took 50 min 40 s (19:19 to 20:10). Then ``signoff run CONFIG -j 14 --release`` ran on each configuration in turn. CI ran on a second clean clone of the same commit beside the first two sign-off runs (below), which slowed them.

::

  SIGNOFF PASS wge: 30 passed; not applicable: lock, frozen, antenna, levels              (20 min 3 s)
  SIGNOFF PASS wge-eco-a: 30 passed; not applicable: lock, antenna, rebuilt, levels       (28 min 4 s)
  SIGNOFF PASS wge-eco-b: 31 passed; not applicable: lock, antenna, levels                (31 min 28 s)
  SIGNOFF PASS wge-eco-c: 31 passed; not applicable: lock, antenna, levels                (65 min 9 s)
  SIGNOFF PASS wge-1ghz: 31 passed; not applicable: lock, antenna, levels                 (55 min 13 s)
  SIGNOFF PASS wge-d: 31 passed; not applicable: lock, antenna, levels                    (54 min 19 s)

The sign-off runs took 4 h 14 min (20:10 to 00:24), against 2 h 44 min for five in release 1.2; revision C's and the grade's ran about 18 and 9 minutes longer than in that run. Each passed with the release bars, no sign-off pending row (the project's own row ``revd_cell_area`` in tb/pending, which names no check, stands) and every recorded figure within the record (the record check: 0 figures missing from runs/signoff.csv, 0 recorded figures not measured), revision D's against the record that its sign-off run wrote at commit 512a428. The lock check is not applicable in a clone, which has no locked copy beside it; it passed in the working checkout in revision D's run with ``--record``.

Routed DEFs
-----------

sha256 of the routed DEFs, first 16 digits. The references are release 1.2's (runs/16-release-1-2.rst) for the five earlier configurations, and revision D's sign-off run for revision D (runs/19-revision-d-signoff.rst).

.. list-table::
   :header-rows: 1

   * - Revision
     - Reference
     - This run
   * - Base
     - 85b387c74cecb85c (release 1.2)
     - 85b387c74cecb85c
   * - ECO A
     - 1f3c6b9b33f3c82c (release 1.2)
     - 1f3c6b9b33f3c82c
   * - Both ECOs
     - 75769fc017c58822 (release 1.2)
     - 75769fc017c58822
   * - Revision C
     - f62d9107b5fac3d6 (release 1.2)
     - f62d9107b5fac3d6
   * - 1 GHz grade
     - d986001389d1b4d6 (release 1.2)
     - d986001389d1b4d6
   * - Revision D
     - 4136c2cc5c7655a3 (sign-off run)
     - 4136c2cc5c7655a3

All six are byte-identical to their references, so the five earlier DEFs are release 1.2's.

Figures of the sign-off runs
----------------------------

From each run's report.json:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS, func and shift (ps)
     - Hold at FF (ps)
     - Lines, branches
     - Mutants (all, control)
     - Busy cycles, offset stall max
     - Power at TT (mW), IR drop (worse of VDD and VSS)
   * - Base
     - +54.6, +253.0
     - +12.0
     - 99.6%, 98.3%
     - 93.3%, 95.0%
     - 11,231, 20
     - 75.2, 1.72%
   * - ECO A
     - +54.7, +241.3
     - +12.0
     - 99.6%, 98.3%
     - 93.3%, 95.0%
     - 11,231, 20
     - 75.1, 1.72%
   * - Both ECOs
     - +42.5, +205.5
     - +12.0
     - 100.0%, 98.9%
     - 93.3%, 95.0%
     - 10,993, 20
     - 75.1, 1.72%
   * - Revision C
     - +42.8, +197.6
     - +12.0
     - 100.0%, 99.1%
     - 93.3%, 95.0%
     - 10,529, 20
     - 75.2, 1.72%
   * - 1 GHz grade, at 1.0 ns
     - +47.5, +122.0
     - +12.0
     - 100.0%, 99.1%
     - 93.3%, 95.0%
     - 10,529, 20
     - 94.2, 2.14%
   * - Revision D
     - +53.1, +293.5
     - +12.2
     - 100.0%, 99.1%
     - 93.3%, 95.0%
     - 10,529, 20
     - 75.0, 1.64%

Lines of revision D's and the grade's sign-off reports in this run (report.json, checks slack, coverage, mutants and ir)::

  wge-d    setup/func/SS  | 0.053104 ns (at least 0), u_array.g_row[2].g_column[7].u_mac.position[0]$_DFF_P_/QN to u_array.g_row[2].g_column[7].u_mac.sum[35]$_SDFF_PP0_/D
  wge-d    output_setup/func/SS | 0.25508 ns (at least 0), u_rulebook.rb_tready$_DFF_P_/QN to rb_tready
  wge-d    hold/func/FF   | 0.012154 ns (at least 0), spare_registers_26/QN to spare_registers_24/SI
  wge-d    setup/shift/SS | 0.29351 ns (at least 0), core_rst_n to u_ring.u_core_reset_to_ring.first_stage$_DFF_P_/D
  wge-d    lines | 100 % (at least 90), 764 of 764 covered;  branches | 99.145 % (at least 90), 348 of 351 covered
  wge-d    mutants all | 93.333 % (at least 85), 28 of 30 caught;  control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  wge-d    drop/VDD | 1.6336 % (at most 3), 11.4 mV;  drop/VSS | 1.637 % (at most 3), 11.5 mV
  wge-1ghz setup/func/SS  | 0.047476 ns (at least 0), u_array.g_row[6].g_column[3].u_mac.position[2]$_DFF_P_/QN to u_array.g_row[6].g_column[3].u_mac.sum[39]$_SDFF_PP0_/D
  wge-1ghz hold/func/FF   | 0.011976 ns (at least 0), u_rulebook.list_write_data[18]$_DFFE_PP_/QN to u_rulebook.hold_entry[15]$_DFFE_PP_/SI
  wge-1ghz drop/VDD | 2.0779 % (at most 3), 14.5 mV;  drop/VSS | 2.144 % (at most 3), 15 mV

.. image:: 18-revision-d-routed.png
   :width: 600

The picture is revision D's routed layout from its first layout record; this run's DEF of revision D is byte-identical to its sign-off run's, whose small picture equals that one byte for byte (runs/19-revision-d-signoff.rst).

CI
--

``.ci/run`` with an empty home folder passed on a clean clone of commit f4d5092 (20:12 to 20:46, 33 min 32 s): 22 steps passed and none failed, revision D's array proof among them.
