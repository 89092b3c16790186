ECO patches
===========

The RTL is frozen, so each functional change after the netlist freeze is kept here as a patch that is applied to a copy of ``rtl/``. ECO A is cut on the frozen RTL, ECO B on the result of ECO A and ECO C on the result of ECO B. All three follow the specification (ECO provisions).

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``a/rtl.patch``
     - An FP32 overflow at a conversion or a bank addition gives the largest finite value of its sign (0x7F7FFFFF or 0xFF7FFFFF) instead of infinity, in all four lanes. Register 0x04 (``OVERFLOW``) bit 0 is a sticky flag that you read and then clear by writing 1. The write clears it only if the flag was read since its last set, and a set in the same cycle as the clear wins.
   * - ``b/rtl.patch``
     - A continue marker (code 2) of the open run's offset is passed over without a flush, so a run split across pair-list buffers is rounded once. Any other continue acts as offset start and sets ``ERROR`` bit 2 (``CONTINUE_MISMATCH``). The rulebook reader does not write a buffer's first beat continue of the open run when a pair entry follows it in that beat and the beat does not close the buffer, and takes that beat in one cycle, so such a run keeps one pair a cycle across buffers.
   * - ``c/rtl.patch``
     - An empty run, one in which the gather issued no pair, closes without a drain. It sends no close marker to the array, starts no drain block and raises no pending close. The register file still counts it in ``PERF_RUNS``, and its close is a stall boundary. Bank contents and the gradient stream are those of ECO B.

Running
-------

From the repository root::

    make -f eco/Makefile ECO_DIR=/path/to/build/eco

You can also give one target:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco-copy``
     - Copies ``rtl/`` to ``base/``, applies ECO A in ``a/``, ECO B in ``b/`` and ECO C in ``c/`` with ``patch -p1``.
   * - ``eco-lint``
     - Lints each copy with Verilator ``-Wall`` (waivers in ``lint.vlt``). Any warning fails.
   * - ``eco-bench``
     - Runs the top-level testbench in the simulator on each patched copy, with the runs that the patch leaves unchanged (``ECO_BENCH_A``, ``ECO_BENCH_B``, ``ECO_BENCH_C``).
   * - ``eco-estimate``
     - Synthesizes every changed module alone, before and after its ECO, with the block's synthesis settings and ``unit.sdc``, and writes the cell count by type to ``cells_a.md``, ``cells_a_lanes.md`` and ``cells_b.md`` with ``cell_diff.py``.
   * - ``eco-synth``
     - Synthesizes the whole block from each patched copy with the block's constraints.
   * - ``eco-model``
     - Builds a tree for each ECO (below), runs its model self-test and writes its vectors.
   * - ``eco-testbench``
     - Runs the ECO bench of each tree in the simulator, with the runs of its ``design.json`` and the two base runs that it leaves out (``ECO_BENCH_EXTRA``).
   * - ``eco-verilator``
     - Builds the ECO bench of each tree in Verilator and runs its ``design.json`` runs as sign-off does. It fails on a run that does not end with ``BENCH PASS``, on more than 12 runs, or at 40 s or more together.
   * - ``eco-bad-input``
     - Runs the ECO A bench on the base RTL, the ECO B bench on the ECO A RTL and the ECO C bench on the ECO B RTL. All three must fail.
   * - ``eco-unit``
     - Runs the unit tests of ``tests/unit`` on every copy, each with the unit patches up to its ECO, and their bad inputs (section Unit tests of the copies). It ends with ``ECO UNIT PASS``.
   * - ``eco-verify``
     - The four above ``eco-unit``, and ``eco-unit``. It ends with ``ECO VERIFY PASS``.

The command lines of the synthesis and the simulator are in ``tools/``.

Expected differences
--------------------

The vectors in ``tb/vectors`` still describe the frozen RTL. On the ECO A copy the directed, scales and ring_reset runs fail where an overflow now saturates, and the base unit tests of the converter, the adder and the flush fail on their overflow vectors, which the ECO A unit patch revises. On the ECO B copy the workload, mixed and counters runs fail as well, and the directed and scales sets show more differences, because their rulebooks hold continue markers and a continued run is rounded once. On the ECO C copy the same runs fail as on the ECO B copy, because ECO C changes no readout. These runs are left out of ``eco-bench``. ``eco-testbench`` runs them against the patched model and vectors (below).

Reference model and testbench
-----------------------------

Each ECO has its own reference model, vectors and bench, kept as patches on the base files:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``a/model.patch``
     - The model saturates an overflow at the conversion and at the bank addition, and keeps the flag from reset. The generator writes the flag into word 14 of each meta file, revises the six hand values of the rounding case that saturation changes, each with its reason, and adds the overflow sets.
   * - ``a/tb.patch``
     - The bench reads its vectors from the folder that ``+vectors`` gives (``tb/vectors`` without it), checks ``OVERFLOW`` after every set, and adds the ``overflow`` and ``overflow_flag`` tests.
   * - ``b/model.patch``
     - The model skips a continue of the open run's offset and takes any other continue as offset start with ``ERROR`` bit 2. The generator revises the ERROR value of the marker case (3 to 7), sets bit 2 in the ``errors`` set, and adds the continue sets.
   * - ``b/tb.patch``
     - The bench clears each ERROR bit on its own in ``test=registers`` and adds the ``continue`` test.
   * - ``c/model.patch``
     - The model marks a run filled at its first pair and adds nothing at the close of an empty run. It counts the filled runs and the filled runs closed right after another filled run, and the generator writes both into words 15 and 16 of each meta file. The generator adds the empty-run sets, and the self-test the empty-run checks.
   * - ``c/tb.patch``
     - The bench takes the lower bounds of ``PERF_BUSY`` and ``PERF_STALL_MAX`` from the filled runs in the workload and counters runs, moves the centre of the ``overflow_flag`` aim to delay 45, and adds the ``empty_runs``, ``empty_core_reset`` and ``empty_ring_reset`` tests.
   * - ``a/design.json``, ``b/design.json``, ``c/design.json``
     - The configuration of each ECO revision's sign-off. It names the RTL copy, the patched bench and model and the vectors of the ECO's tree in the default ``ECO_DIR`` (``build/eco``), and the bench runs with ``+vectors`` set to that tree's vectors. The rest equals the base ``design.json``.

``eco-model`` builds the tree of each ECO in ``$(ECO_DIR)/tree``. The tree of ECO A holds the SRAM models, the model, the bench and the case files, with ``a/model.patch`` and ``a/tb.patch`` applied. The tree of ECO B takes the patched model and bench of ECO A and applies the ECO B patches on top, and the tree of ECO C does the same with the ECO C patches on the tree of ECO B. The patched generator writes the vectors into ``tb/vectors`` of its tree. They are generated files and are not committed. The RTL stays in ``$(ECO_DIR)/a/rtl``, ``$(ECO_DIR)/b/rtl`` and ``$(ECO_DIR)/c/rtl``, which ``eco-copy`` makes.

Because each ECO's ``design.json`` names files in ``build/eco``, run ``make -f eco/Makefile eco-model`` with the default ``ECO_DIR`` before the ECO revision's sign-off, which runs from the project's root like the base one. The make targets read the same ``design.json`` with ``build/eco`` replaced by ``ECO_DIR``, and ``eco-verilator`` fails if a file that it names is missing there.

Each ECO revision runs 12 bench runs. All three keep every base test, and each new test starts with the test that its seed ran before, so the directed and mixed sets still run at both their timings. The two base runs that an ECO revision leaves out run in the simulator only.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO A
     - ECO B
     - ECO C
   * - ``+test=directed +seed=2``
     - The directed set
     - Replaced by ``+test=continue +seed=2``: the directed set, then the continue sets
     - Replaced by ``+test=empty_runs +seed=2``: the continue test of ECO B, then the empty-run sets
   * - ``+test=directed +seed=3``
     - Replaced by ``+test=overflow +seed=3``: the directed set, then the overflow sets
     - As for ECO A
     - As for ECO A
   * - ``+test=mixed +seed=9``
     - Replaced by ``+test=overflow_flag +seed=9``: the mixed set, then the flag tests
     - As for ECO A
     - As for ECO A, with the aim centred at delay 45
   * - ``+test=access_core_reset +seed=11``
     - As in the base ``design.json``
     - As in the base ``design.json``
     - Replaced by ``+test=empty_core_reset +seed=11``: the seven aimed core resets, then two with an empty run open
   * - ``+test=access_ring_reset +seed=12``
     - As in the base ``design.json``
     - As in the base ``design.json``
     - Replaced by ``+test=empty_ring_reset +seed=12``: the four aimed ring resets, then two with an empty run open
   * - Every other run
     - As in the base ``design.json``
     - As in the base ``design.json``
     - As in the base ``design.json``, with the ECO C bounds in the workload and counters runs

Overflow tests
~~~~~~~~~~~~~~

``test=overflow`` runs 22 sets of its own, each from cleared counters and a clear flag. After each set it checks the readout, ERROR, the counters and the flag, then reads the flag and clears it by writing 1. Rows 0 to 3 overflow in column 7, which drains first, and rows 4 to 7 in column 0, which drains last, so every lane overflows alone in both halves, with both signs.

.. list-table::
   :header-rows: 1

   * - Sets
     - Content
     - Flag
   * - ``overflow_convert_edge``
     - 2^26 - 4 and 2^26 - 3 units at scale 127 in every row, both signs, the largest finite value at the conversion
     - 0
   * - ``overflow_convert_row0`` to ``row7``
     - One row past it: 1.0 x 2.0 at scale 127 (rows 0 to 3) or 2^26 - 2 units (rows 4 to 7)
     - 1
   * - ``overflow_add_edge``
     - 2^127 plus 2^127 - 2^104 in every row, both signs, the largest finite value at the addition
     - 0
   * - ``overflow_add_row0`` to ``row7``
     - One row past it: 1.5 x 1.0 at scale 127 in each of two tiles (rows 0 to 3) or 2^127 plus 2^127 - 2^103, a tie (rows 4 to 7)
     - 1
   * - ``overflow_bank_max``
     - A bank word at the largest finite value, plus or less a quarter unit in the last place
     - 0
   * - ``overflow_bank_tie``
     - The same word plus half a unit, a tie that rounds past it
     - 1
   * - ``overflow_infinity``
     - E5M2 infinities and NaN at scale 127, an infinity in a bank word plus a finite addend, the largest finite word plus infinity, and infinity or NaN with an accumulator past the largest finite value
     - 0
   * - ``overflow_scale_change``
     - Two runs at scale 127 that leave 2^105 in a bank word, then a tile at scale 0 with large sums at once
     - 0

In ``overflow_scale_change`` the flush keeps running for the last run at scale 127 while the next run accumulates, so the lanes round the new sums at the old scale and add them to the last bank word read. None of these is a drained value, and a flag that they set is false.

``test=overflow_flag`` times overflows against register accesses with the ``overflow_aim`` set. Each attempt is a pair-list buffer of two beats whose run saturates one element. The bench queues a frame at a ring edge and lets the buffer's second beat go a chosen number of core cycles later, so the overflow moves against the access one core cycle at a time. A read returns the flag before its cycle's update, so reads aimed at delays 23 to 35 return 1 up to delay 28 and 0 from delay 29 on, and delay 29 is the one at which the overflow meets the access. The bench finds that delay itself and fails unless the reads step once from 1 to 0 within the window. These delays are those at 1.25 ns: the bench derives the centre from the two clock periods, the overflow's latency and the ring's crossing (Testbench, Aims at any core period). Clears aimed at delays 28, 29 and 30 must then leave the flag set. The test goes on with an overflow between the read and the clear, a clear with no read since the overflow, a read whose reply a ring reset drops, a core reset and a ring reset with the flag set, and an overflow during a ring reset.

Continue tests
~~~~~~~~~~~~~~

``test=continue`` runs 7 sets of its own in the same way, and clears ERROR bit 2 on its own after each. ``PERF_RUNS`` must count a continued run once.

.. list-table::
   :header-rows: 1

   * - Sets
     - Content
     - ERROR
   * - ``continue_split_once``
     - A run split across two buffers in each of two tiles. At scale -128 each part of 8 units rounds to +0.0 and the whole run gives 0x00000001.
     - 0
   * - ``continue_split_many``
     - Runs split over four and more buffers, with empty parts, a buffer that holds one continue, and a run of 700 pairs continued at each buffer start
     - 0
   * - ``continue_positions``
     - A continue at entries 0 to 7, 100, 101, 128 and 253 to 255 of a buffer, followed by a pair entry, an entry with pair 0 or pair 1 alone, another continue, an unused entry, an offset start, an end of tile or a readout
     - 0
   * - ``continue_other_offset``
     - A continue of another offset while a run is open
     - 4
   * - ``continue_no_run``
     - A continue at the start of the stream, with no run open
     - 4
   * - ``continue_after_readout``, ``continue_after_end``
     - A continue of the last run's offset after a readout, and after an end of tile
     - 4
   * - ``continue_open``, ``continue_after_reset``
     - A run left open at a core reset, then a continue of its offset after the reset
     - 4

The workload set has 14 runs continued at buffer starts. With ECO B the workload run prints ``offsets`` 216 and ``busy_cycles`` 10,993, against 230 and 11,231 with ECO A, which gives the base figures. ``pairs`` (7,316) and ``offset_stall_max`` (20) are the same for both.

Empty-run tests
~~~~~~~~~~~~~~~

ECO C changes only timing and the busy and stall counts, so most of its tests read the counters. Each set of ``test=empty_runs`` runs from cleared counters with the sources never idle and ``grad_tready`` always high. After each set the bench checks the readout, ERROR and the counters as before, and then the throughput counters against the stimulus: ``PERF_PAIRS`` and ``PERF_RUNS`` exactly, ``PERF_BUSY`` from pairs + 16 x filled runs to pairs + 24 x runs, and ``PERF_STALL_MAX`` at most 24 and at least 16 where two filled runs follow each other. A drain of every run would give at least pairs + 16 x runs busy cycles, and the bench requires less than that of every set with empty runs. The port timing check of the workload applies to the sets of one tile, because the gather of the others waits for tile fills that the ports do not show.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Set
     - Content
     - Other checks
   * - ``empty_next_cycle``
     - One-pair runs, each closed in the cycle after its pair by an offset start, a continue of another offset, an end of tile and a readout. In the first pass each pair issues as the drain block of the run before ends. In the second each run opens after a readout, and its offset start issues the pair in its own cycle.
     -
   * - ``empty_split_parts``
     - Runs split across buffers with an empty first, middle or last part, the last closed by an offset start and by an end of tile
     -
   * - ``empty_split_all``
     - A run split across three buffers and empty in every part, between two filled runs
     -
   * - ``empty_readout``
     - An offset start 0 and a readout on a loaded tile, which must complete, then a readout behind an empty run while the drain of a filled run of offset 0 is in flight
     -
   * - ``empty_end``
     - An end of tile behind an empty run while the drain of the filled run before it is in flight, then a run on the next tile at another scale, and an empty run there closed by a continue of another offset
     -
   * - ``empty_offsets``
     - One tile with one pair in offset 0 and the 26 other offsets empty (``PERF_RUNS`` 27)
     -
   * - ``empty_after_filled``
     - Every filled run followed by an empty one, in one pair-list buffer and one tile
     - ``PERF_STALL_MAX`` is 14 (specification, ECO C)
   * - ``flush_busy_aim``
     - 16 empty closes with nothing pending, each an end of tile that the bench times against a read of STATUS, as in ``test=overflow_flag``. The reads are aimed at delays 60 to 75 at 1.25 ns, derived from the clock periods as the overflow's aims are. ``RUN_OPEN`` is low in the one cycle between the end of tile and the offset start behind it, which the bench finds at delay 67.
     - ``FLUSH_BUSY`` low at every delay

``test=empty_core_reset`` and ``test=empty_ring_reset`` stream the ``empty_traffic`` set, whose pair-list buffers each end in an empty run. The bench holds the rulebook inside a buffer, so the gather waits with an empty run open while the fill goes on, and then cuts a SCRATCH access with the reset, as the aimed resets do (Testbench, section Aimed resets). The core resets are aimed at the acknowledge pending (a write) and the request taken (a read), and restart the set, which is then held again. The ring resets are aimed at the request raised and the acknowledge seen, both writes. After each, a register access starts in the first ``ring_clk`` cycle after the release (core) or in the fourth (ring), and the set is checked after the last one, ``PERF_RUNS`` included. A scratch copy of the bench with a probe that reads inside the block, which is not kept in the project, showed that at each of the four resets a run was open and had issued no pair.

In ``test=overflow_flag`` the offset start of each attempt closes the empty run of offset 31. That close no longer drains, so the attempt's pair issues 16 cycles earlier and the overflow meets the read at delay 45 instead of 29. The ECO C bench centres the aim there.

The workload run gives these figures (``+test=workload +seed=1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO B
     - ECO C
   * - ``busy_cycles``
     - 10,993
     - 10,529 (port timing gives 10,571, allowance 88)
   * - ``pairs``
     - 7,316
     - 7,316
   * - ``offsets``
     - 216
     - 216 (187 filled)
   * - ``offset_stall_max``
     - 20
     - 20

The ECO B bench, run on the ECO C RTL, fails the workload and counters runs on its busy lower bound pairs + 16 x runs (10,772 for the workload), which ECO C breaks by design. The ECO C bench uses pairs + 16 x filled runs (10,308).

Results
~~~~~~~

``make -f eco/Makefile eco-verify`` passed every run on both copies and ended with ``ECO VERIFY PASS``. It took 13 min 57 s, most of it for the two Verilator builds.

.. list-table:: Wall time of each run in seconds, from ``make -f eco/Makefile eco-verify`` (simulator times include its build)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - A, simulator
     - A, Verilator
     - B, simulator
     - B, Verilator
   * - ``+test=workload +seed=1``
     - 1.32
     - 0.12
     - 1.07
     - 0.12
   * - ``+test=directed +seed=2`` (A), ``+test=continue +seed=2`` (B)
     - 0.53
     - 0.06
     - 0.75
     - 0.23
   * - ``+test=overflow +seed=3``
     - 1.66
     - 0.37
     - 1.04
     - 0.36
   * - ``+test=scales +seed=4``
     - 0.69
     - 0.09
     - 0.82
     - 0.08
   * - ``+test=mixed +seed=5``
     - 0.53
     - 0.04
     - 0.47
     - 0.05
   * - ``+test=overflow_flag +seed=9``
     - 0.93
     - 0.18
     - 0.76
     - 0.11
   * - ``+test=registers +seed=6``
     - 0.55
     - 0.08
     - 0.58
     - 0.07
   * - ``+test=core_reset +seed=7``
     - 0.81
     - 0.15
     - 0.83
     - 0.13
   * - ``+test=ring_reset +seed=8``
     - 0.61
     - 0.08
     - 0.60
     - 0.09
   * - ``+test=counters +seed=10``
     - 2.47
     - 1.52
     - 2.37
     - 1.70
   * - ``+test=access_core_reset +seed=11``
     - 0.74
     - 0.20
     - 1.03
     - 0.17
   * - ``+test=access_ring_reset +seed=12``
     - 0.75
     - 0.08
     - 0.73
     - 0.09
   * - ``+test=directed +seed=3``
     - 0.57
     - not in the list
     - 0.60
     - not in the list
   * - ``+test=mixed +seed=9``
     - 0.49
     - not in the list
     - 0.58
     - not in the list
   * - Verilator, 12 runs together
     -
     - 2.98
     -
     - 3.20

The sign-off command was then run by hand from the project's root on the trees of that build. Its configuration, in the build folder, named a copy of each ECO's ``design.json`` with ``build/eco`` replaced by that build's folder:

.. list-table::
   :header-rows: 1

   * - ECO
     - Checks
     - Result
   * - A
     - ``--only design,bench``
     - Both pass, bench 16 of 16 items, ``rtl_simulation_s`` 3.093
   * - B
     - ``--only design,bench,coverage``
     - All pass, bench 16 of 16 items, ``rtl_simulation_s`` 2.891, lines 755 of 755, branches 347 of 351 (98.86%)

The four branches that ECO B's runs miss are the base design's (a readout marker that waits for a drain with a run open, the two scan-mode arms of the reset synchronizer, and one arm of the ring node).

``eco-bad-input`` ended with these lines::

  BENCH FAIL: 42 errors, first: set directed readout 0 offset 2 column 1 row 0: got 7f800000, want 7f7fffff
  BENCH FAIL: 308 errors, first: set directed readout 3 offset 9 column 0 row 2: got 49e0abb6, want 49e0abb7

The checks of ``eco-testbench`` and ``eco-verilator`` were seen to fail on bad input: ``ECO_BENCH_EXTRA="nosuch:1"``, a 13th run ``+test=nosuch +seed=1`` added to ``a/design.json`` with ``ECO_TIME_LIMIT_S=2``, and a model path in ``a/design.json`` that does not exist. They ended with::

  eco testbench: a +test=nosuch +seed=1 FAIL (153 ms), log in .../tree/a/runs/nosuch_1.log
  eco verilator: a +test=nosuch +seed=1 FAIL (9 ms), log in .../tree/a/verilator/run_13.log: BENCH FAIL: 1 errors, first: unknown test nosuch
  eco verilator: a has 13 runs, more than 12
  eco verilator: a runs take 2 s or more
  eco verilator: a design.json names missing files: .../tree/a/model/no_model.py

Faults were also planted by hand in copies of the ECO RTL. The edits are not kept in the project, and no make target repeats them. Each of the 21 below failed the run named, in the simulator, with the benches of that build. Three changes to the sets came from them. ``overflow_infinity`` gained the infinities and NaN with an accumulator past the largest finite value, without which fault 12 survived. ``overflow_scale_change`` gained its second run at scale 127, without which fault 7 failed only where the simulator read an unknown bank word. A set of continues of both kinds was split into ``continue_other_offset`` and ``continue_no_run``, without which fault 18 survived.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Fault
     - Change
     - Failing run and check
   * - 1
     - Register file: a clear wins over a set in the same cycle
     - ``overflow_flag``: the clear aimed at the overflow's cycle
   * - 2
     - Register file: a write of one clears with no read since the set
     - ``overflow_flag``: the clear aimed one cycle after the overflow
   * - 3
     - Register file: a set leaves the read mark in place
     - ``overflow_flag``: the clear aimed one cycle after the overflow
   * - 4
     - Register file: a ring reset clears the flag
     - ``overflow_flag``: the first frame after the ring reset
   * - 5
     - Register file: a core reset leaves the flag
     - ``overflow_flag``: the flag after the mixed set, unknown in the simulator's four states
   * - 6
     - Flush: neither event waits for a drained value
     - ``overflow``: ``overflow_scale_change``
   * - 7
     - Flush: the addition's event does not wait for a drained value
     - ``overflow``: ``overflow_scale_change``
   * - 8
     - Flush: the conversion's event does not wait for a drained value
     - ``overflow``: ``overflow_scale_change``
   * - 9
     - Flush: lane 3 left out of the conversion's event
     - ``overflow``: ``overflow_convert_row3``
   * - 10
     - Flush: lane 2 left out of the addition's event
     - ``overflow``: ``overflow_add_row2``
   * - 11
     - Adder: infinity and NaN inputs saturate
     - ``overflow``: ``overflow_infinity``
   * - 12
     - Converter: infinity and NaN flags saturate
     - ``overflow``: ``overflow_infinity``
   * - 13
     - Flush: the conversion's event taken one stage early
     - ``overflow``: ``overflow_convert_row4``
   * - 14
     - Flush: the addition's event taken one stage late
     - ``overflow``: ``overflow_add_row0``
   * - 15
     - Flush: the addition's event taken one stage early
     - ``overflow``: ``overflow_add_row4``
   * - 16
     - Gather: a continue of any offset stays in the open run
     - ``continue``: the readout of ``continue_other_offset``
   * - 17
     - Gather: no ``CONTINUE_MISMATCH`` for a continue with no open run
     - ``continue`` and ``registers``: ERROR
   * - 18
     - Gather: no ``CONTINUE_MISMATCH`` for a continue of another offset
     - ``continue``: ERROR after ``continue_other_offset``
   * - 19
     - Register file: a write of bit 1 clears bit 2
     - ``continue`` and ``registers``: ERROR
   * - 20
     - Register file: ERROR reads without bit 2
     - ``continue`` and ``registers``: ERROR
   * - 21
     - Gather: a continue of the open run's offset acts as offset start
     - ``continue``: the directed set's split run of offset 9, and ``workload``

ECO C results
~~~~~~~~~~~~~

``make -f eco/Makefile eco-verify`` passed every run on the three copies and ended with ``ECO VERIFY PASS``, and ``eco-lint`` and ``eco-bench`` passed on the ECO C copy (``registers`` and ``core_reset``). The last run of ``eco-verify`` came after a final change to the ``empty_end`` set, so it rebuilt only the ECO C tree and its Verilator bench, and took 16 min 9 s. The run before it, with all three builds, took 27 min 44 s. The model self-test passed 116 checks, and the generator wrote 49 vector sets.

.. list-table:: Wall time of each ECO C run in seconds, from the last ``eco-verify`` (simulator times include its build)
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Simulator
     - Verilator
   * - ``+test=workload +seed=1``
     - 0.46
     - 0.12
   * - ``+test=empty_runs +seed=2``
     - 0.66
     - 0.47
   * - ``+test=overflow +seed=3``
     - 0.53
     - 0.46
   * - ``+test=scales +seed=4``
     - 0.60
     - 0.09
   * - ``+test=mixed +seed=5``
     - 0.30
     - 0.05
   * - ``+test=overflow_flag +seed=9``
     - 0.68
     - 0.19
   * - ``+test=registers +seed=6``
     - 0.33
     - 0.08
   * - ``+test=core_reset +seed=7``
     - 0.48
     - 0.15
   * - ``+test=ring_reset +seed=8``
     - 0.49
     - 0.08
   * - ``+test=counters +seed=10``
     - 1.35
     - 1.42
   * - ``+test=empty_core_reset +seed=11``
     - 0.67
     - 0.24
   * - ``+test=empty_ring_reset +seed=12``
     - 0.48
     - 0.09
   * - ``+test=directed +seed=3``
     - 0.34
     - not in the list
   * - ``+test=mixed +seed=9``
     - 0.38
     - not in the list
   * - Verilator, 12 runs together
     -
     - 3.42

The throughput counters of the empty-run sets, read by the ECO C bench on the ECO C RTL and on the ECO B RTL:

.. list-table::
   :header-rows: 1

   * - Set
     - Runs (filled)
     - ``PERF_BUSY``, ECO B
     - ``PERF_BUSY``, ECO C
     - ``PERF_STALL_MAX``, ECO B
     - ``PERF_STALL_MAX``, ECO C
   * - ``empty_next_cycle``
     - 11 (9)
     - 231
     - 197
     - 20
     - 20
   * - ``empty_split_parts``
     - 4 (4)
     - 133
     - 133
     - 17
     - 17
   * - ``empty_split_all``
     - 3 (2)
     - 114
     - 98
     - 21
     - 18
   * - ``empty_readout``
     - 3 (1)
     - 74
     - 57
     - 17
     - 14
   * - ``empty_end``
     - 5 (3)
     - 177
     - 144
     - 19
     - 14
   * - ``empty_offsets``
     - 27 (1)
     - 459
     - 40
     - 17
     - 14
   * - ``empty_after_filled``
     - 27 (13)
     - 695
     - 469
     - 17
     - 14

The bad input of ECO C, its bench on the ECO B RTL, ended with::

  BENCH FAIL: 14 errors, first: PERF_BUSY 231 after set empty_next_cycle is not below pairs + runs x 16 (214): an empty run drains

Its other errors are the same bound in ``empty_split_all``, ``empty_end``, ``empty_offsets`` and ``empty_after_filled``, ``PERF_STALL_MAX`` 17 against 14 in ``empty_after_filled``, and ``FLUSH_BUSY`` high in the aimed reads.

Faults were planted by hand in copies of the ECO C RTL in the same way, and each copy ran every bench run of the ECO C tree in the simulator. The edits are not kept in the project. Faults 1 to 8 each failed the runs named, and the new test named first fails in each. Fault 9 fails no bench run (section Not covered). The unit test ``gather_reset`` of the ECO C copy catches it, and ``eco-unit`` repeats that as a bad input (section Unit tests of the copies).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Fault
     - Change
     - Failing runs and checks
   * - 1
     - Gather: an empty close drains as in ECO B, with a close marker, a drain block and a pending close
     - ``empty_runs``: ``PERF_BUSY`` of the five sets with empty runs, ``PERF_STALL_MAX`` 17 of ``empty_after_filled`` and ``FLUSH_BUSY`` in 8 of the 16 aimed reads. ``overflow_flag``: no step inside the window.
   * - 2
     - Gather: an empty close starts the drain block, with no close marker and no pending close
     - ``empty_runs``: ``PERF_BUSY`` of ``empty_split_all``, ``empty_offsets`` and ``empty_after_filled``, ``PERF_STALL_MAX`` 19 of ``empty_after_filled``. ``overflow_flag``: no step inside the window.
   * - 3
     - Gather: an empty close raises a pending close
     - ``empty_runs`` (``empty_next_cycle`` stalls at its readout behind an empty run), ``directed``, ``overflow``, ``overflow_flag``, ``empty_core_reset`` and ``empty_ring_reset``: a set stalls
   * - 4
     - Register file: an empty close is not counted in ``PERF_RUNS``
     - ``empty_runs``, ``workload``, ``registers``, ``counters``, ``directed``, ``overflow``, ``overflow_flag``, ``empty_core_reset`` and ``empty_ring_reset``: ``PERF_RUNS``
   * - 5
     - Gather: the filled state cleared in the close's own cycle instead of the cycle after, so the stage behind the close no longer sees it
     - All 14 runs: a set stalls, because no filled close reaches the array
   * - 6
     - Gather: the filled state set a cycle late, from the tile-read stage
     - ``empty_runs`` (``empty_next_cycle``: the sums of the one-pair runs), ``directed``, ``mixed`` (both seeds), ``overflow``, ``overflow_flag`` and ``core_reset``: readout
   * - 7
     - Gather: a continue of the open run's offset clears the filled state
     - ``empty_runs``: readout of ``continue_split_many`` and, in a copy of the test without the continue sets, of ``empty_split_parts`` (offset 13, whose last part is empty)
   * - 8
     - Register file: no stall boundary at an empty close
     - ``empty_runs``: ``PERF_STALL_MAX`` 18 of ``empty_after_filled``, want 14
   * - 9
     - Gather: the filled state kept through a core reset
     - No bench run. Unit test ``gather_reset``: after each of its three resets the empty run drains, with a pending close and a close marker into the array

Not covered
~~~~~~~~~~~

- A set of ``ERROR`` bit 2 in the cycle of its clear is not aimed, as for bits 0 and 1 (Testbench, section Not covered).
- A core reset that cuts an access to ``OVERFLOW`` is not tried. The aimed core resets of ``test=access_core_reset`` still cut SCRATCH accesses.
- The tables above are from runs on the benches alone. The whole sign-off runs of the three ECO revisions (runs/, ECO record and ECO C record) also ran the sign-off command's mutant and coverage checks on the patched copies: all passed, and the mutant check's survivors are the base's three (the FP32 adder's bit 27, the ring reset at the acknowledge synchronizer, the stall counter's bit 13; Testbench, section Mutant checks). On the ECO C copy the bench, coverage, mutant and netlist simulation checks passed with lines 100%, branches 99.1%, and mutants 93.3% of all and 95.0% of the control logic caught.
- The base unit tests in ``tests/unit`` still fail on the ECO A copy, on their overflow vectors. Each ECO now has a unit patch, and ``eco-unit`` runs the patched tests on every copy (section Unit tests of the copies).
- The ECO C bench does not catch a filled state kept through a core reset (fault 9). In its runs the fault shows only through the unknown value at power-up in the simulator's four states, where the ``registers`` run fails on ``PERF_RUNS``. After a reset the fault makes a first run that is empty drain, before the first pair, where no counter counts, and the bench does not time that drain. The unit test ``gather_reset`` fails on it (section Unit tests of the copies), and the four-state check of revision C's RTL watches the register and fails when its reset is taken away (run record ECO C, section Own checks). The routed netlist's four-state check does not watch it by name, because ECO C is cut from its cones and the register is an ordinary flip-flop with a reset.
- The bench cannot see from the ports whether a run is filled, so it cannot tell that each aimed reset of ``empty_core_reset`` and ``empty_ring_reset`` met an empty run. A scratch probe showed it for the four resets of this build. A change of latency that moves the gather can move them off, and no check would say so.
- The 14-cycle stall of a filled run followed by an empty run holds within one pair-list buffer. Across buffers the bench checks only the general bounds, and ``empty_split_all`` reads 18.
- A fault in which an empty close clears the pending close of an earlier filled run was not planted. By the pipeline timing the earlier run's drain starts before the empty close can act, so the pending close is already clear.
- ``FLUSH_BUSY`` is aimed only around an end of tile that closes an empty run. An offset start or a readout that closes one is seen only through the counters and the readout.

Unit tests of the copies
------------------------

``make -f eco/Makefile eco-unit`` runs the unit tests (Unit tests, sections Arithmetic tests and Control tests) on every copy, and ``eco-verify`` runs it as well. For each of ``base``, ``a``, ``b`` and ``c`` it copies ``tests/unit`` and the SRAM models into ``unit/COPY/tree`` of ``ECO_DIR``, applies the unit patches up to that copy's ECO in turn with ``patch -p1``, and runs ``arith_run.py`` and ``ctrl_run.py`` with ``--rtl`` set to the copy that ``eco-copy`` made. The simulator command lines come from ``tools/``, as for ``make unit``. A copy passes when the arithmetic runner reports 6 passed tests (lint included) and the control runner 3, or 4 on copy ``c``, with none failed. All four copies run even when one fails, and the target ends with ``ECO UNIT PASS``.

The base copy runs the tests of ``tests/unit`` as they are (arithmetic 6 of 6, and 563, 7,399 and 2,465 checks in the register, stream and readout tests). ``ctrl_run.py`` takes the ``--rtl`` option for the copies and defaults to ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Patch
     - Tests
     - Change
   * - ``a/unit.patch``
     - Converter, adder
     - The references saturate a finite result that rounds past the largest finite value to 0x7F7FFFFF or 0xFF7FFFFF, and keep the codes of infinity and NaN inputs and flags. Both second opinions (NumPy and exact fractions) saturate in the same way. The benches record the new ``saturate`` output with each result, and the tests compare it with the reference. It comes from the rounding stage, one cycle ahead of its result. The converter test adds 20 vectors of infinity and NaN flags beside accumulators past the largest value, and the adder test 7 pairs at the largest value of both signs.
   * -
     - Flush
     - The reference adds with the saturating adder. The test expects the flush's ``overflow`` output high exactly 3 cycles after each drain beat whose conversion saturates in any lane and 8 cycles after each whose addition does, when those values leave the converters and the adders, and low in every other cycle. 32 runs at scale 127 are added: each element alone past the largest value at the conversion, with both signs, then on offsets 20 and 21, filled with the largest value of each sign, a tie at the addition in each element, a quarter unit that stays finite and an infinity.
   * -
     - Reset
     - ``overflow`` must be 0 in every checked cycle of the four-state test, through the run with unknown operands and bank data.
   * -
     - Register
     - Drives the ``overflow`` input and tests ``OVERFLOW``: sticky, kept by reads and by a write of 0, cleared by a write of 1 after a read, kept by a clear with no read since its set and by a set between the read and the clear. A set in the cycle of the clear wins, and a read in the cycle of a set returns 0 and does not count as a read. The bench aims both at the register file's take signal. The flag is kept by a ring reset and cleared by a core reset.
   * - ``b/unit.patch``
     - Register
     - Connects ``continue_mismatch`` and tests ``ERROR`` bit 2: sticky, kept by a write of 3, cleared alone by a write of 4, set with bits 0 and 1, and a set in the cycle of its clear wins.
   * -
     - Stream
     - The model passes over a continue of the open run's offset and takes any other continue as offset start with a mismatch. The test counts the gather's mismatch pulses against the model. The random traffic adds continues of each run's own offset inside the run, which the buffer cut can put at a buffer start. A new phase 3 over two tiles has a continue with no run open, the open run's offset several times, another offset, a run split at a buffer start, another offset at a buffer start, and continues after a readout and after an end of tile (5 mismatches). Two runs are added to the one-pair runs of the base test, each split over two buffers that are closed before the tile is loaded: eight two-pair entries and then a continue with eight one-pair entries, and one-pair entries on both sides of the continue. Their pairs must issue on consecutive cycles through the continue as well. Three longer runs follow, with the lists sent while the tile is read: over three buffers of one-pair entries, over four buffers with two-pair entries and then one-pair entries after each continue, and over twelve buffers of one-pair entries. No cycle may be lost between their pairs. Two buffers keep their continue: one whose first beat, a continue and a pair, closes it (no cycle lost), and one that begins with two continues of the open run (one cycle lost, since the first continue pops alone). The check that beats come at most every second cycle allows a beat in the cycle after a skipped first beat, which the bench works out from what it has sent.
   * - ``c/unit.patch``
     - Stream
     - The model expects no close at the array for an empty run and counts the gather's ``empty_close`` pulses against it. A new phase 4 with the tile loaded has empty runs in a row, an empty run before a filled run and before a readout, an empty run with a continue, and a run whose only pair issues in its opening cycle and which the next marker closes, so it must drain. Each of the 6 empty closes must be followed by the next issue or readout start in fewer than 16 cycles.
   * -
     - Register
     - Connects ``empty_close`` and counts two drained runs with two empty closes between them: ``PERF_PAIRS`` 7, ``PERF_RUNS`` 4, ``PERF_BUSY`` 59 and ``PERF_STALL_MAX`` 25, the stall that ends at the first empty close. Counted without the empty closes, as up to ECO B, the figures would be 2 runs and a stall of 35.
   * -
     - Gather reset
     - Adds the test ``gather_reset`` (``ctrl_tb_gather_reset.sv``) to ``ctrl_run.py``. It runs the gather alone, with stand-ins for the rulebook's entry reads, the array and flush, and the readout. A core reset of three cycles is applied while ``u_gather.run_filled`` is set, which the bench reads by name: with a filled run open, one cycle after a run's first pair issued, and with a filled run's close in the tile read. After each reset an empty run is closed by an offset start, an end of tile or a readout, and a filled run follows. Up to the first pair or readout after the reset there must be no close marker into the array, no pending close and no drain. Each of the three must give one empty close, one close marker with the filled run's offset, and the next issue or readout start fewer than 16 cycles after the empty close.

No patch is empty. ECO B and ECO C change the gather and the register file, which the stream and register tests reach, and the arithmetic tests of ``b`` and ``c`` are those of ECO A. With these patches the converter, adder and flush tests pass on every ECO copy.

Results of the unit tests
~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f eco/Makefile ECO_DIR=... eco-unit`` passed on all four copies with seed 1 and ended with ``ECO UNIT PASS``. The copies took the times below, and the whole target, with its bad inputs, took under a minute.

.. list-table:: Checks of each test and wall time of each copy, from that run
   :header-rows: 1

   * - Copy
     - Patches
     - Arithmetic
     - Register
     - Stream
     - Readout
     - Time (s)
   * - ``base``
     - none
     - 6 of 6
     - 563
     - 7,399
     - 2,465
     - 5.7
   * - ``a``
     - A
     - 6 of 6
     - 852
     - 7,399
     - 2,465
     - 8.2
   * - ``b``
     - A, B
     - 6 of 6
     - 974
     - 30,186
     - 2,465
     - 7.9
   * - ``c``
     - A, B, C
     - 6 of 6
     - 1,027
     - 30,778
     - 2,465
     - 7.0

On the ECO copies the converter test compares 35,364 results, 6,136 of them saturated, and the adder test 30,421, 108 saturated. The flush test runs 85 runs and sees overflow events of 72 beats at the conversion and 16 at the addition (88 cycles) at 8 columns, and of 68 and 16 (84 cycles) at 6 columns. The stream test of ``c`` closes 14 empty runs without a drain, and its phase 4 measured 2, 1, 2, 1, 9 and 2 cycles from each empty close to the next issue. The control tests of ``b`` and ``c`` also passed with seeds 2 and 3, run by hand.

Bad inputs of the unit tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco-unit`` also runs five bad inputs, each of which must fail with the text given:

.. list-table::
   :header-rows: 1

   * - Run
     - Tests and RTL
     - Text
     - Result
   * - ``base_on_a``
     - Base arithmetic tests on the ECO A copy
     - ``got 7f7fffff`` or ``got ff7fffff``
     - 4 of 6 fail: converter 6,136 checks, adder 107, flush 32 at each width
   * - ``b_stream_on_a``
     - ECO B stream test on the ECO A copy
     - ``MISMATCH unexpected close``
     - 67 of 31,763 checks fail
   * - ``b_stream_before_skip``
     - ECO B stream test on the ECO B RTL of commit 86a197c, before the skipped first beat, built from that commit's ``rtl/`` and ECO patches
     - ``over .* buffers: cycles lost between pairs``
     - 15 of 30,203 checks fail: the runs over three, four and twelve buffers lose 1, 1 and 10 cycles
   * - ``c_stream_on_b``
     - ECO C stream test on the ECO B copy
     - ``MISMATCH unexpected close``
     - 17 of 31,158 checks fail
   * - ``c_gather_reset_on_fault``
     - ECO C gather reset test on a copy of the ECO C RTL whose ``run_filled`` is left out of the gather's reset (``tests/cases/xcheck_bad/run_filled_no_reset.patch``, fault 9 of the ECO C results)
     - ``MISMATCH no pending close``
     - 76 of 291 checks fail. After each of the three resets the empty run drains, with close markers for offsets 7 and 9, 14 and 15, and 22 and 23.

They began with these lines::

  [fix2fp] vector 8: value -9223372036854775808 scale 127 flags (0, 0, 0): expected ff800000, got ff7fffff
  [tb] MISMATCH unexpected close at cycle 2213: got 0000000000000001, expected 0000000000000000
  [tb] MISMATCH run over three buffers: cycles lost between pairs at cycle 3974: got 0000000000000001, expected 0000000000000000
  [tb] MISMATCH unexpected close at cycle 10094: got 0000000000000001, expected 0000000000000000
  [tb] MISMATCH no pending close for the empty run at cycle 32: got 0000000000000001, expected 0000000000000000

The ECO A tests on the base copy were run by hand. They fail before any vector, because the benches connect ports that the base lacks: the five simulated arithmetic tests and the register test stop at elaboration (``wge_fix2fp has no port saturate``, ``wge_flush has no port overflow``, ``wge_regs has no port overflow``), and lint, stream and readout pass. The register tests of ECO B and ECO C stop in the same way on the copy before theirs, so only the stream tests serve as bad inputs there. The gather reset test stops at elaboration on the ECO B copy as well (``run_filled is not declared in the scope that the path reaches``), so its bad input is the ECO C copy with fault 9.

The checks of ``eco-unit`` were also seen to fail on bad input. Given the base tests on the base copy, the must-fail step ended with ``eco unit bad input: base_on_base did not fail as it must``. With ``ECO_UNIT_PATCHES_a`` set empty in a separate ``ECO_DIR``, copy ``a`` reported ``arithmetic 2 passed, 4 failed`` and ``eco unit: a FAIL``, and the target failed. Every simulated test of the ``c`` tree failed with ``--break-expectation`` on copy ``c``, the flush test at both widths. The gather reset test, added later, was run alone in the same way and failed on ``the close marker is the filled run's``.

Faults were planted by hand in copies of the ECO RTL, one at a time. The edits are not kept and no make target repeats them. Each failed the test named:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing test and check
   * - Flush: lane 2 left out of the addition's event
     - Flush, 8 columns: ``no overflow event in cycle``
   * - Flush: the conversion's event taken one stage early
     - Flush, 8 columns: ``overflow event in cycle 1700, none expected``
   * - Register file: a clear wins over a set in the same cycle
     - Register: ``OVERFLOW set in the cycle of its clear``
   * - Register file: a write of 1 clears with no read since the set
     - Register: three ``OVERFLOW kept`` checks
   * - Register file: a set leaves the read mark in place
     - Register: three ``OVERFLOW kept`` checks
   * - Register file: a ring reset clears the flag
     - Register: ``OVERFLOW kept by a ring reset``
   * - Register file: a core reset leaves the flag
     - Register: ``OVERFLOW cleared by a core reset`` and the reads from the random start
   * - Gather: a continue of any offset stays in the open run
     - Stream: ``unexpected pair``
   * - Gather: no mismatch for a continue with no open run
     - Stream: ``continue mismatches reported``, 7 against 10
   * - Gather: no mismatch for a continue of another offset
     - Stream: ``continue mismatches reported``, 3 against 10
   * - Register file: a write of bit 1 clears bit 2
     - Register: ``ERROR bit 2 kept by a clear of bits 0 and 1``
   * - Gather: a pair issued with the offset start leaves the run empty
     - Stream: ``unexpected pair`` and ``close offset``
   * - Gather: an empty close still starts the drain block
     - Stream: ``empty close to the next issue, no drain between``

Not covered by the unit tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The event cycles of the flush (3 and 8 after the drain beat) are the flush's own pipeline depths. The specification gives only the flag at the register file, so the unit test holds the flush to its present timing.
- The arithmetic runner has no ``--seed`` option, so ``eco-unit`` runs the arithmetic tests with seed 1 only.
- A core reset that cuts an access to ``OVERFLOW``, and an overflow during a ring reset, are not tried in the register test.
- The register test ties ``flush_busy`` high, so ``STATUS.FLUSH_BUSY`` for an empty run is not checked. The stream test's array is a stand-in, so the stalls of 14 and 3 cycles that ECO C gives (specification, ECO provisions, section ECO C) are not measured here.
- The random traffic of the ECO B stream test does not count how many of its continues land at a buffer start. Phase 3 has one such split run.
- The gather reset test aims its resets at three points only, each held for three cycles. It reads ``u_gather.run_filled`` by name to make sure the register is set at each reset, so it runs on the ECO C copy alone, and a change that renames the register stops it at elaboration. It does not check the pair data, which the stream test does.
