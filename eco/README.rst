ECO patches
===========

The RTL is frozen, so each functional change after the netlist freeze is kept here as a patch that is applied to a copy of ``rtl/``. ECO A is cut on the frozen RTL and ECO B on the result of ECO A. Both follow the specification (ECO provisions).

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``a/rtl.patch``
     - An FP32 overflow at a conversion or a bank addition gives the largest finite value of its sign (0x7F7FFFFF or 0xFF7FFFFF) instead of infinity, in all four lanes. Register 0x04 (``OVERFLOW``) bit 0 is a sticky flag that you read and then clear by writing 1. The write clears it only if the flag was read since its last set, and a set in the same cycle as the clear wins.
   * - ``b/rtl.patch``
     - A continue marker (code 2) of the open run's offset is passed over without a flush, so a run split across pair-list buffers is rounded once. Any other continue acts as offset start and sets ``ERROR`` bit 2 (``CONTINUE_MISMATCH``).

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
     - Copies ``rtl/`` to ``base/``, applies ECO A in ``a/`` and then ECO B in ``b/`` with ``patch -p1``.
   * - ``eco-lint``
     - Lints each copy with Verilator ``-Wall`` (waivers in ``lint.vlt``). Any warning fails.
   * - ``eco-bench``
     - Runs the top-level testbench in the simulator on each patched copy, with the runs that the patch leaves unchanged (``ECO_BENCH_A``, ``ECO_BENCH_B``).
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
     - Runs the ECO A bench on the base RTL and the ECO B bench on the ECO A RTL. Both must fail.
   * - ``eco-verify``
     - All four above. It ends with ``ECO VERIFY PASS``.

The command lines of the synthesis and the simulator are in ``tools/``.

Expected differences
--------------------

The vectors in ``tb/vectors`` still describe the frozen RTL. On the ECO A copy the directed, scales and ring_reset runs fail where an overflow now saturates, and the unit tests of the converter, the adder and the flush fail on their overflow vectors. On the ECO B copy the workload, mixed and counters runs fail as well, and the directed and scales sets show more differences, because their rulebooks hold continue markers and a continued run is rounded once. These runs are left out of ``eco-bench``. ``eco-testbench`` runs them against the patched model and vectors (below).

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
   * - ``a/design.json``, ``b/design.json``
     - The configuration of each ECO revision's sign-off. It names the RTL copy, the patched bench and model and the vectors of the ECO's tree in the default ``ECO_DIR`` (``build/eco``), and the bench runs with ``+vectors`` set to that tree's vectors. The rest equals the base ``design.json``.

``eco-model`` builds the tree of each ECO in ``$(ECO_DIR)/tree``. The tree of ECO A holds the SRAM models, the model, the bench and the case files, with ``a/model.patch`` and ``a/tb.patch`` applied. The tree of ECO B takes the patched model and bench of ECO A and applies the ECO B patches on top. The patched generator writes the vectors into ``tb/vectors`` of its tree. They are generated files and are not committed. The RTL stays in ``$(ECO_DIR)/a/rtl`` and ``$(ECO_DIR)/b/rtl``, which ``eco-copy`` makes.

Because each ECO's ``design.json`` names files in ``build/eco``, run ``make -f eco/Makefile eco-model`` with the default ``ECO_DIR`` before the ECO revision's sign-off, which runs from the project's root like the base one. The make targets read the same ``design.json`` with ``build/eco`` replaced by ``ECO_DIR``, and ``eco-verilator`` fails if a file that it names is missing there.

Each ECO revision runs 12 bench runs. Both keep every base test, and each new test starts with the base set that its seed ran before, so the directed and mixed sets still run at both their timings. The two base runs that an ECO revision leaves out run in the simulator only.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO A
     - ECO B
   * - ``+test=directed +seed=2``
     - The directed set
     - Replaced by ``+test=continue +seed=2``: the directed set, then the continue sets
   * - ``+test=directed +seed=3``
     - Replaced by ``+test=overflow +seed=3``: the directed set, then the overflow sets
     - As for ECO A
   * - ``+test=mixed +seed=9``
     - Replaced by ``+test=overflow_flag +seed=9``: the mixed set, then the flag tests
     - As for ECO A
   * - Every other run
     - As in the base ``design.json``
     - As in the base ``design.json``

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

``test=overflow_flag`` times overflows against register accesses with the ``overflow_aim`` set. Each attempt is a pair-list buffer of two beats whose run saturates one element. The bench queues a frame at a ring edge and lets the buffer's second beat go a chosen number of core cycles later, so the overflow moves against the access one core cycle at a time. A read returns the flag before its cycle's update, so reads aimed at delays 23 to 35 return 1 up to delay 28 and 0 from delay 29 on, and delay 29 is the one at which the overflow meets the access. The bench finds that delay itself and fails unless the reads step once from 1 to 0 within the window. Clears aimed at delays 28, 29 and 30 must then leave the flag set. The test goes on with an overflow between the read and the clear, a clear with no read since the overflow, a read whose reply a ring reset drops, a core reset and a ring reset with the flag set, and an overflow during a ring reset.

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

Not covered
~~~~~~~~~~~

- A set of ``ERROR`` bit 2 in the cycle of its clear is not aimed, as for bits 0 and 1 (Testbench, section Not covered).
- A core reset that cuts an access to ``OVERFLOW`` is not tried. The aimed core resets of ``test=access_core_reset`` still cut SCRATCH accesses.
- The tables above are from runs on the benches alone. The whole sign-off runs of both ECOs (runs/, ECO record) also ran the sign-off command's mutant and coverage checks on the patched copies: both passed, and the mutant check's survivors are the base's three (the FP32 adder's bit 27, the ring reset at the acknowledge synchronizer, the stall counter's bit 13; Testbench, section Mutant checks).
- The unit tests in ``tests/unit`` are not patched, so their overflow vectors still fail on the ECO A copy (see Expected differences).
