Release 1.4
===========

The release run of the six configurations with the gather and request change and ECO B's skipped first beat: ``make -j6 release SIGNOFF_JOBS=14`` (``make signoff SIGNOFF_ARGS=--release``) on a clean clone of commit 78a25d9, with ``build`` a link to an empty folder. It took 3 h 57 min on this machine (21:34 to 01:32), and every configuration ended in SIGNOFF PASS. Releases 1.1 to 1.3 were made from the RTL before both changes; this is the first release of the layouts of runs/21-gather-request-change.rst and runs/22-skipped-first-beat.rst.

The builds took 36 min (21:34 to 22:10): the base's layout and checks, the ECO chain, the grade and revision D, each with its views and the check of their hand-off constraints. Then ``signoff run CONFIG -j 14 --release`` ran on each configuration in turn. Nothing else ran on the machine beside it.

::

  SIGNOFF PASS wge: 30 passed; not applicable: lock, frozen, antenna, levels              (14 min 24 s)
  SIGNOFF PASS wge-eco-a: 30 passed; not applicable: lock, antenna, rebuilt, levels       (22 min 0 s)
  SIGNOFF PASS wge-eco-b: 31 passed; not applicable: lock, antenna, levels                (23 min 23 s)
  SIGNOFF PASS wge-eco-c: 31 passed; not applicable: lock, antenna, levels                (48 min 23 s)
  SIGNOFF PASS wge-1ghz: 31 passed; not applicable: lock, antenna, levels                 (46 min 23 s)
  SIGNOFF PASS wge-d: 31 passed; not applicable: lock, antenna, levels                    (47 min 14 s)

The sign-off runs took 3 h 22 min (22:10 to 01:32). Each passed with the release bars, no sign-off pending row (the project's own row ``revd_cell_area`` in tb/pending, which names no check, stands) and every recorded figure within the record (the record check of each run: 0 figures not in runs/signoff.csv, 0 recorded figures not measured). The ``rebuilt`` check of each run but ECO A's, which has none, found the views built in the clone equal to the committed ones.

Hand-off constraints
--------------------

The build checked the hand-off constraints of all six revisions on their views built in the clone. Each ended in PASS, for example::

  HANDOFF SDC CHECK PASS: eco_c, 6 hand-off files agree with the project's constraints or sign-off, and 10 bad inputs fail

Revision C's check had not been run on its layout with the skipped first beat before (runs/22-skipped-first-beat.rst); it is run here for the first time, with the hand-off shift table of commit f37f0b0. Its shift setup at FF reads 459.9 ps in the hand-off file against sign-off's 457.6 ps, and its shift hold at FF 12.0 against 11.8 ps.

Routed DEFs
-----------

sha256 of the routed DEFs, first 16 digits. The references are the sign-off runs of runs/21-gather-request-change.rst for the base and ECO A, and of runs/22-skipped-first-beat.rst for the other four.

.. list-table::
   :header-rows: 1

   * - Revision
     - Reference
     - This run
   * - Base
     - 74f9bb3e0089ed93
     - 74f9bb3e0089ed93
   * - ECO A
     - 0d0858c40f69f920
     - 0d0858c40f69f920
   * - Both ECOs
     - 95116a4b3ce720a2
     - 95116a4b3ce720a2
   * - Revision C
     - e58c0d37a0033e1d
     - e58c0d37a0033e1d
   * - 1 GHz grade
     - f76c84cf2f9db1a5
     - f76c84cf2f9db1a5
   * - Revision D
     - c9c9684f191781b9
     - c9c9684f191781b9

All six are byte-identical to their references, so the layouts released are those that were signed off with ``--record``.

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
     - +47.5, +290.0
     - +12.1
     - 99.6%, 98.6%
     - 93.3%, 95.0%
     - 11,231, 20
     - 75.3, 1.72%
   * - ECO A
     - +47.5, +284.0
     - +12.1
     - 99.6%, 98.6%
     - 93.3%, 95.0%
     - 11,231, 20
     - 75.2, 1.72%
   * - Both ECOs
     - +17.4, +267.9
     - +11.8
     - 100.0%, 98.9%
     - 90.0%, 90.0%
     - 10,993, 20
     - 75.2, 1.72%
   * - Revision C
     - +17.0, +261.2
     - +11.8
     - 100.0%, 99.2%
     - 90.0%, 90.0%
     - 10,529, 20
     - 75.3, 1.72%
   * - 1 GHz grade, at 1.0 ns
     - +35.7, +54.1
     - +11.8
     - 100.0%, 99.2%
     - 90.0%, 90.0%
     - 10,529, 20
     - 94.6, 2.15%
   * - Revision D
     - +49.8, +282.4
     - +11.9
     - 100.0%, 99.2%
     - 90.0%, 90.0%
     - 10,529, 20
     - 74.9, 1.63%

Cell area (um2): 9,482.4, 9,506.1, 9,521.1, 9,522.2, 9,755.3 and 9,328.6 in the same order. Router and DRC violations are 0 in all six. The routers' congestion reports (``congestion.rpt`` of each layout or cut) list 1, 10, 15, 15, 2 and 3 gcells at congestion 1, the same layouts as signed off; they were counted, not read gcell by gcell.

Lines of the sign-off reports in this run (report.json, checks slack and ir)::

  wge-eco-c setup/func/SS | 0.017005 ns (at least 0), rb_tdata[8] to u_rulebook.read_index[0]$_DFFE_PP_/D
  wge-eco-c hold/func/FF  | 0.011761 ns (at least 0), u_rulebook.list_address[15]$_DFFE_PP_/QN to u_rulebook.last_beat[4]$_DFFE_PP_/SI
  wge-1ghz  setup/func/SS | 0.035663 ns (at least 0), rb_tdata[8] to u_rulebook.read_index[0]$_DFFE_PP_/D
  wge-1ghz  drop/VDD | 2.0819 % (at most 3), 14.6 mV at u_feature_0.u_sram (10.52, 159.408)
  wge-1ghz  drop/VSS | 2.147 % (at most 3), 15 mV at u_gradient_0.u_sram (10.52, 22.944)
  wge-d     setup/func/SS | 0.049819 ns (at least 0), u_array.g_row[5].g_column[4].u_mac.position[0]$_DFF_P_/QN to u_array.g_row[5].g_column[4].u_mac.sum[49]$_SDFF_PP0_/D
  wge-d     output_setup/func/SS | 0.24527 ns (at least 0), u_rulebook.rb_tready$_DFF_P_/QN to rb_tready
  wge-d     hold/func/FF  | 0.011908 ns (at least 0), u_flush.g_add[0].u_add.a_over_b[0]$_DFF_P_/QN to u_flush.g_add[0].u_add.b_over_a[0]$_DFF_P_/SI
  wge-d     drop/VDD | 1.6334 % (at most 3), 11.4 mV at u_feature_0.u_sram (10.52, 157.248)

.. image:: 22-revision-d-routed.png
   :width: 600

The picture is revision D's routed layout from its sign-off record (runs/22-skipped-first-beat.rst); this run's DEF of revision D is byte-identical to the one drawn there, so no new picture was made.

CI and what stays out
---------------------

- CI (``.ci/run``) was not run beside this release. It ran after it, on a clean clone of commit e660f49 (this record's commit, whose only changes after 78a25d9 are documents and records) with an empty home folder, 01:34 to 02:00 (25 min 56 s): 25 passed, 0 failed.
- The clone's logs and reports stay in its build folder, which is not committed; the lines above are copied from them.
