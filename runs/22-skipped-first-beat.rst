Skipped first beat of a continued buffer
========================================

A run of one-pair entries split over many pair-list buffers still lost cycles in every revision with ECO B. ECO B's rulebook reader now neither writes nor reads a buffer's opening continue of the open run, the revision with both ECOs and revision C are cut again on the routed ECO A, the grade and revision D are laid out again, and each passes sign-off with ``--record``. The base and ECO A do not change: without ECO B a continue closes the run, and each part opens after a drain in which the prefetch queue fills.

Cause and fix
-------------

The pair-list read supplies one entry a cycle. A cycle that pops a continue of the open run together with the one-pair entry behind it uses up one queued entry for the rest of the run, and the five-entry queue covers two such cycles after a wait. The port had the same limit one step earlier: a full buffer of 128 beats takes 256 cycles to write and holds only 255 pairs behind its continue, so a deeper queue would only have moved the point at which the cycles are lost.

The rulebook reader now follows the run that the entries written so far leave open. A buffer's first beat that holds a continue of that run's offset and then a pair entry, and that does not close the buffer, is a skipped beat. Only its pair entry is written, at the buffer's second address, in the cycle after the transfer and from the entry held for the second write, and ``rb_tready`` stays high, so the next beat follows at once. The reader starts that buffer at its second entry, when it moves on from the buffer before or at once if it already waits on it. The gather never sees the continue. A full continued buffer of one-pair entries now takes 255 cycles to write and 255 to read (commit ab47090).

A first form loaded the pair entry into the write register through a third input of its multiplexer. The cut of that form on the routed ECO A needed 531 new cells against ECO B's 500-cell bound, and its read-side skip lengthened the head decode into ``rb_tready``. The committed form puts the multiplexer at the SRAMs' write data and starts the reader at entry 1 without touching its last-entry test, and the cut needs 474 cells by its cones, 471 in the layout.

The grade's first placement with the new RTL stopped in scan stitching: the ring chain ended on reset synchronizer stages behind ``u_ring.u_core_reset_to_ring``'s two stages, and the move of the last other flop to the chain's tail took its ``sync_out`` away from its first stage. The tail move now passes over a next stage that follows its own first stage (commit d612e09). The base laid out again with the new rule gives the same DEF (sha256 74f9bb3e0089ed93), so the base and ECO A keep their layouts and sign-off records.

Tests before and after
----------------------

Each test was run on the RTL of commit 86a197c, before the change, and on the changed RTL. Copy c stands for the grade and revision D, whose RTL differs from it only in the array.

.. list-table::
   :header-rows: 1

   * - Test
     - Before (86a197c)
     - After
   * - Port case D, three buffers, 280 one-pair pairs (b, c): tile's last beat to the first ``grad_tvalid``, pairs, ``PERF_BUSY``
     - 314 cycles, 280 pairs in 281 cycles, 298
     - 313 cycles, 280 in 280, 297
   * - Port case E, four buffers, two-pair then one-pair entries, 536 pairs (b, c)
     - 570, 536 in 537, 554
     - 569, 536 in 536, 553
   * - Port case F, twelve buffers, 2,575 one-pair pairs (b, c)
     - 2,618, 2,575 in 2,585, 2,602 (above pairs + 24)
     - 2,608, 2,575 in 2,575, 2,592
   * - Port case G, last beat to the first pair, of a buffer that opens its run and of one whose first beat continues it (b, c)
     - 9 and 9
     - 9 and 8
   * - ECO B stream unit test, runs over three, four and twelve buffers (b, c)
     - 1, 1 and 10 cycles lost, 15 of 32,692 checks fail
     - no cycle lost, 32,675 checks (b) and 33,227 (c) pass
   * - ``make eco-unit``, ``make eco-mutant-answers``
     -
     - ``ECO UNIT PASS``, ``ECO MUTANT ANSWERS PASS``

The port counts are those of the latency table's counting, which ends at the edge at which ``grad_tvalid`` rises. Counted to the edge after it, cases D, E and F read 315, 571 and 2,619 before and 314, 570 and 2,609 after. The earlier port cases A, B and C read as before (41, 57, and 38 and 39).

The first pair of a continued buffer that the gather waited for now enters 8 cycles after the buffer's last beat, one cycle sooner than the first pair of a buffer that opens its run, because the continue no longer pops alone (interface document, latency table).

Sign-off's mutant check on each of the four revisions left three survivors in the new reader logic (21, 97 and 108). Each is a patch in ``tests/mutants`` that a test outside the locked bench fails: case G (21), and the ECO B stream unit test (97, and 108 in a case that breaks the rulebook's first-entry rule on purpose). ``make eco-mutant-answers`` runs them, and CI runs it (ECO patches, section Mutants of the rulebook reader).

Layout
------

ECO B is cut again on the routed ECO A by the cone flow: 471 cells added, 0 moved, 317 removed, 20 spares used, nine flip-flops added (``u_regs.error[2]`` as before, and eight in the rulebook reader), 1,039 nets routed again. ECO C is cut on it: 14 cells added, 0 moved, 5 removed. The grade and revision D are laid out again from synthesis in their kept outlines and with their pins. All four LEF abstracts equal the committed ones, and the Liberty views are new (commit ed63eb6).

.. image:: 22-grade-routed.png
   :width: 600

The routed grade. Revision D's routed picture is ``22-revision-d-routed.png``.

Sign-off
--------

Each configuration ran ``signoff run signoff/CONFIG.toml -j 14 --record`` in the working checkout, one at a time:

::

  SIGNOFF PASS wge-eco-b: 31 passed; not applicable: antenna, levels, record                 (at ace28a0, 24 min 38 s)
  SIGNOFF PASS wge-eco-c: 31 passed; not applicable: antenna, levels, record                 (at 687b411, 52 min 47 s)
  SIGNOFF PASS wge-1ghz: 31 passed; not applicable: antenna, levels, record                  (at d51cc0e, 44 min 12 s)
  SIGNOFF PASS wge-d: 31 passed; not applicable: antenna, levels, record                     (at 5a299ca, 45 min 32 s)

The first run of the revision with both ECOs, started at 04a93e7, failed only its ``rebuilt`` check: its Liberty views were committed (ed63eb6) after that run had read them. Its other checks passed, with setup +17.4 ps at SS and hold +11.8 ps at FF, and it ran again at the end.

The grade's first run, started at e80dbe5, failed only its electrical check: ``port_buffers`` found ``scan_en`` meeting four flip-flops' SE pins with no buffer between (setup +31.8 ps at SS and hold +11.8 ps at FF otherwise passed). Placement's ``buffer_ports`` passes by inputs under case analysis, and the grade's repairs had rebuffered part of the net and left those loads on the port. The route stage now inserts a buffer after each port that the settings list, and the grade's own settings list ``scan_en`` (commit e7f0cfc). The grade was laid out again, and its second run passed. The base and revision D list no port, and laid out again in scratch folders with the new route stage and scan stitching they give the same DEFs (74f9bb3e0089ed93 and c9c9684f191781b9).

.. list-table:: Figures before (runs/signoff.csv at commit 45b423d) and after
   :header-rows: 1

   * - Revision
     - Setup at SS, func (ps)
     - Hold at FF (ps)
     - Busy cycles, largest stall
     - Synthesized cells
     - Worst setup path after
   * - Both ECOs
     - +30.4 to +17.4
     - +12.1 to +11.8
     - 10,993, 20 to 10,993, 20
     - 67,285 to 67,389
     - ``rb_tdata[8]`` to ``u_rulebook.read_index[0]``
   * - Revision C
     - +24.8 to +17.0
     - +12.1 to +11.8
     - 10,529, 20 to 10,529, 20
     - 67,382 to 67,405
     - ``rb_tdata[8]`` to ``u_rulebook.read_index[0]``
   * - 1 GHz grade (1.0 ns)
     - +35.1 to +35.7
     - +12.0 to +11.8
     - 10,529, 20 to 10,529, 20
     - 68,612 to 68,651
     - ``rb_tdata[8]`` to ``u_rulebook.read_index[0]``
   * - Revision D
     - +62.6 to +49.8
     - +11.6 to +11.9
     - 10,529, 20 to 10,529, 20
     - 64,455 to 64,555
     - the accumulate loop of an array element

The workload of the testbench holds no run that lost a cycle before the change, so its busy cycles and largest stall are as before in every revision. The worst setup path of the revisions with ECO B's cut now starts at the rulebook inputs, whose 560 ps budget the reader's skip decode shares with the offset compare: +17.4 and +17.0 ps in sign-off, and +35.7 ps in the grade at 1.0 ns. The shift mode's setup slack at SS is +267.9 ps (both ECOs), +261.2 ps (revision C), +54.1 ps (grade) and +282.4 ps (revision D). Sign-off's mutant check reads 90.0% of all and of control mutants in all four, against 93.3% and 95.0% before, because three of the draws now fall on the new reader logic (section Tests before and after). ECO B's cut uses 471 of its 500 cells. Revision D's cell area is 8,912.7 against revision C's 9,120.2 um2 (``make revd-area``, 2.3% less), revision C's bench gives revision C's log on revision D's RTL in all 12 runs (``make revd-bench-compare``), and revision D's SLVT share is 5.2%.

CI (``make ci``, 25 steps) passed on a clean clone of commit e80dbe5 with an empty home folder in 29 min 23 s.

Hand-off constraints
--------------------

The hand-off shift table (``handoff/shift_signoff.tsv``) was generated again from ``signoff run --only slack`` runs of the four revisions, each with its own ``--out``, and the base's and ECO A's earlier runs, whose rows keep their figures (commit f37f0b0). The views of the revision with both ECOs and of revision D, built again by make after the route stage's change, equal the committed ones byte for byte. ``make grade-handoff-sdc-check`` ended with ``HANDOFF SDC CHECK PASS: wge_1ghz, 6 hand-off files agree with the project's constraints or sign-off, and 10 bad inputs fail``. ``make handoff-sdc-check-eco-b`` ended with ``HANDOFF SDC CHECK PASS: eco_b, 6 hand-off files agree with the project's constraints or sign-off, and 10 bad inputs fail`` (shift setup at SS +268.1 against sign-off's +267.9 ps). ``make revd-handoff-sdc-check`` ended with ``HANDOFF SDC CHECK PASS: wge_d, 6 hand-off files agree with the project's constraints or sign-off, and 10 bad inputs fail``. Revision C's check did not run: its views were queued to be built again after the route stage's change. The previous checks of all six revisions passed with the table before (runs/21-gather-request-change.rst), and revision C's committed views are those built from the DEF that was signed off.

What failed or went unchecked
-----------------------------

- No release run (``make release`` from a clean clone) was made.
- The first runs of the revision with both ECOs and of the grade failed, as above. Their figures were written to runs/signoff.csv and taken back out, and the second runs' figures replace them.
- The mutant that drops the continue test of a buffer's first entry (survivor 108) differs only on a buffer that begins with a pair entry, which the rulebook's rule forbids. The test that fails on it sends such a buffer on purpose and records what the block does with it. No proof shows the mutant equal on legal rulebooks.
- The stream unit test's random traffic never skips a first beat while the reader already waits on its buffer. Port case G covers that case, on one stimulus.
- A continue of the open run that is not a skipped first beat (a first beat that closes its buffer, a continue followed by a marker, or a continue inside a buffer) still takes an entry of the read and can cost one cycle, as an unused entry does. The unit test holds the first two, and no test holds a continue inside a buffer at the ports.
- The rulebook inputs keep 17 ps of setup slack at SS in the revision with both ECOs and in revision C. No timing ECO was made, since the slack is positive in sign-off.
- Revision C's hand-off constraints check was not run on the new layout (section above).
