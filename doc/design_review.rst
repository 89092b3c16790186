Design review
=============

The first review (R1 to R10) was carried out on the plan before any design work, by reviewers who had no part in the plan and read only the customer's requirements and the plan. They worked concrete cases through it in three directions: ordinary operation, limits and mode changes, and the budgets. The second set (S1 to S5) holds cases found later by reading the plan and the requirements. The third set (E1 to E6) holds the ECO provisions, reviewed again before the ECOs were built, and each is covered by a run of the ECO revision's own testbench or sign-off. The fourth set (C1 to C6) holds the findings on the plan of ECO C, the metal-only change that closes an empty run without a drain, and each is covered by a run of the ECO C testbench or by its run record. The fifth set (G1 to G5) holds the findings on the plan of the 1 GHz grade, each with the run that covers it and its result, and G6 a fault of the bench that the grade's sign-off found. The sixth set (D1 to D5) holds the findings on the first plan of revision D, the area recovery of revision C in a smaller outline, and D6 onward those of the review of revision D's plan of changes, which read only the requirements, the plan and the measurement that it rests on. Nothing was run in the reviews. Every case below was worked by hand, and each fix is now part of the specification.

The covering tests are runs of the top-level testbench, selected by ``+test=NAME``, and run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The kit's models of the tile and pair-list macros OR new data into the old word and drive X in any cycle without a read, and the bank macro has only a stub. A tile written over an older one reads back mixed bits, and a marker written over a pair entry reads back as a pair, so run boundaries vanish.
     - high
     - The project keeps its own model of each of the three macros, with overwrite on write and a registered read, and the sign-off configuration names them. The design uses read data only in the cycle after the read.
     - ``test=scales`` (every tile and pair-list buffer filled five times) and ``test=workload`` (eight tiles)
   * - R2
     - Three tiles with scales 0, +1 and +5, the last run of tile 0 being one pair of 1.0 x 1.0. The next fill reuses the buffer before that run is converted, which then adds 2.0 or 32.0 instead of 1.0.
     - high
     - One scale register per tile buffer, released only with the buffer. Each closing marker carries its tile's scale, and the flush latches it when the drain starts.
     - ``test=scales``
   * - R3
     - Rounding to 24 bits and then scaling rounds twice when the result is subnormal. At scale -127 a sum of 2^25 + 5 units gives 0x00400000 instead of 0x00400001.
     - medium
     - One rounding of acc x 2^(scale - 25), with the exponent formed before the rounding position is chosen and overflow tested after the rounding.
     - Rounding cases at scales -127 and -128 in tests/cases, run by ``test=directed``, and the model self-test
   * - R4
     - Busy cycles counted per run leave out the restart between runs. A gather that restarts 20 cycles late stalls about 44 cycles per offset and still reports 17.
     - medium
     - The offset stall counts every busy cycle between boundaries, less only the cycles in which the gather is starved. The testbench checks the counters against its own timing at the ports.
     - ``FIGURE`` lines of ``test=workload`` against the sign-off throughput goals, and a planted fault that restarts the gather 10 cycles late, which the workload run must fail
   * - R5
     - A core reset edge arrives while ``fill_tvalid`` and ``fill_tready`` are both high. The beat completes at the edge that resets the logic behind it and is lost, a readout ends without ``grad_tlast``, and an unsynchronized reset edge can make a port flip-flop metastable.
     - high
     - Both the assertion and the release of each reset are synchronized. The port handshake flip-flops reset one cycle before the rest of the domain.
     - ``test=core_reset``, ``test=ring_reset``
   * - R6
     - Clock gates whose enables reset to 0 keep the accumulators and flags behind them from seeing the synchronous reset. A NaN taken before a reset drains into the first run after it.
     - high
     - Every clock-gate enable is ORed with its domain's reset.
     - ``test=core_reset`` (a run open with partial sums at the reset), and the array and flush unit test (NaN flags and sums through a reset)
   * - R7
     - The core resets between the ring side's sample of the acknowledge and its capture of the read data, and the ring captures 0 or a mix of bits.
     - medium
     - The crossing's hold registers have no reset. Each domain's reset is synchronized into the other side, which closes an open access with a defined reply.
     - ``test=core_reset`` and ``test=ring_reset`` (an access across each reset), and ``test=access_core_reset`` and ``test=access_ring_reset``, which aim each reset at one phase of a register access (request raised, request crossing, acknowledge pending, reply being sent) and access the block in the first ring cycle after it ends. ``make access-probe`` shows that every reset lands in its phase.
   * - R8
     - With ECO A as read-and-clear, a ring reset that drops the reply loses the overflow, and a set in the clearing cycle is lost as well.
     - medium
     - The flag is read and then cleared by writing one to it at the same address, and a set wins over a clear in the same cycle. The flag sits on a clock leaf that runs during reset and ring accesses.
     - ECO A's testbench, ``test=overflow_flag`` (see E4)
   * - R9
     - An outline sized for 7,000 um2 of cells has too little room for about 12,000 scan flip-flops and the logic. It starts at 50 to 53% utilization, and the array strip at about 54%.
     - high
     - The outline is derived from a count by unit priced with Liberty areas, and the array strip is sized to 46% on its own.
     - Trial placement record in runs/ (utilization of the core and of the array strip)
   * - R10
     - The planned units come to about 63,000 cells at 8 columns. 6 columns lands near 52,000 but halves the pair rate, and a separate alignment-shift stage adds about 3,400 flip-flops that timing does not need.
     - medium
     - 8 columns are kept, with shift and accumulate in one cycle and SRAM hold met by early macro clocking. The size estimate is corrected to the count measured at trial synthesis.
     - Trial synthesis record in runs/ (cells by unit)
   * - S1
     - The last run before a readout is usually offset 0, and its column 0 is written back more than 20 cycles after its drain starts. A readout that starts on the drain alone sends and clears that word first, and the write-back then puts the run's sum into the cleared word.
     - high
     - The readout issues its first bank read only after the write-back of every run closed ahead of it. The flush gives it an idle signal for this.
     - ``test=directed`` (a readout right after a run of offset 0, in the marker case)
   * - S2
     - A rulebook beat always carries two entries, so a list with an odd count needs a filler. An entry with both valid bits clear is a marker, and a filler taken as an offset marker would split the open run.
     - medium
     - Marker code 0 is an unused entry, skipped with no flush, tile change or readout.
     - ``test=directed`` (unused entries)
   * - S3
     - The ring has no flow control, so a reply sent by a node can collide with a frame passing through it.
     - medium
     - Only one access may be outstanding on the whole ring, and the host waits for the reply. A node that has an access open or is sending its reply discards the bytes that reach it.
     - ``test=registers`` (early second frame)
   * - S4
     - A core reset counted in core cycles can end before the ring side has seen it. An open access is then neither closed nor answered, or a request raised before the reset is performed again after it.
     - high
     - The minimum core reset is stated in ``ring_clk`` cycles (at least 4, and at least 16 ``core_clk`` cycles, with both clocks running). After its reset the core ignores a request raised before the reset until the ring side has withdrawn it.
     - ``test=core_reset`` and ``test=ring_reset``, with resets of the stated minimum length. A shorter core reset is outside the interface and is not tested.
   * - S5
     - When an offset is empty, a stall measured from one run's last pair to the next run's first pair spans two drains, so a correct design fails the 24-cycle goal.
     - medium
     - A stall runs between boundaries, a boundary being a pair entering the array or the start of an empty run's drain.
     - ``test=workload`` (empty offsets)
   * - E1
     - Each flush lane rounds twice, at the conversion of the accumulator and at the bank addition. A saturation tested at the conversion alone lets two finite conversions (1.5 x 2^127 from each of two tiles at scale 127) reach the bank as infinity, and a lane whose saturation is left out of the flag sets nothing.
     - high
     - All eight rounding points (four lanes, two points each) give the largest finite value of the result's sign, 0x7F7FFFFF or 0xFF7FFFFF, and set ``OVERFLOW``. An infinity or NaN that comes from the inputs keeps its IEEE result and sets nothing.
     - ``test=overflow``: the largest finite sum and the first sum past it at each point, both signs, one row a set so that every lane overflows alone in each half, a bank word at the largest finite value a quarter unit off and a half unit off, and E5M2 infinities and NaN, with the flag read after each set. ``test=directed`` (the revised hand values of the rounding case) and the model self-test
   * - E2
     - The lanes keep rounding stale operands while the flush clock runs. After a run at scale 127, the next run's sums reach the converter at the old scale before their own drain, and the adder adds them to the last bank word read. An infinity in a bank word also gives the adder an exponent past the limit. An event that is not qualified sets a false flag.
     - medium
     - An overflow counts only from a finite rounding, in a cycle in which its flush stage holds a drained value.
     - ``test=overflow``: two runs at scale 127 that leave 2^105 in a bank word, followed at once by a tile at scale 0 with large sums, and an infinity in a bank word plus a finite addend, each with the flag clear afterwards
   * - E3
     - A flag that a ring reset clears loses an overflow that the host has not read, and a flag on a gated clock misses a set while its gate is closed.
     - medium
     - The flag is a ``core_clk`` register on the ungated clock. A core reset clears it and a ring reset does not.
     - ``test=overflow_flag``: the flag across a core reset alone (0 in the first access after it) and a ring reset alone (1 in the first frame after it), and an overflow during a ring reset, read after it
   * - E4
     - With the flag cleared by a write of one (R8), a set in the cycle of the clear is lost, and a clear written after an overflow that came between the host's read and its write drops an overflow that the host never saw.
     - medium
     - A set wins over a clear in the same cycle. A write of one clears the flag only if the register was read since the flag was last set. A read never clears it.
     - ``test=overflow_flag``: reads aimed at 13 delays find the delay at which the overflow meets the access's cycle, then clears aimed one cycle before it, in it and one cycle after it must leave the flag set. Also an overflow between the read and the clear, a clear with no read since the overflow, and a read whose reply a ring reset drops, followed by a read that returns 1
   * - E5
     - A run split across pair-list buffers is converted and added once for each part, so its sum is rounded once per part and ``PERF_RUNS`` counts each part. At scale -128, two parts of 8 units each round to +0.0, where the whole run gives 0x00000001.
     - medium
     - A continue marker (code 2) of the open run's offset is skipped with no flush, so the run is rounded once and counted once. A continue with no open run or of another offset acts as offset start and sets ``ERROR`` bit 2 (``CONTINUE_MISMATCH``), which is sticky and cleared by writing 1. An end of tile still closes the open run.
     - ``test=continue``: a run split once and over several buffers with empty parts, a continue at each position of a buffer and before each kind of entry, a continue of another offset, one with no run open, one after a readout, one after an end of tile and one after a core reset, with ``ERROR`` and ``PERF_RUNS`` read after each set. ``test=workload`` (14 split runs, 216 runs counted) and ``test=registers`` (``ERROR`` bit 2 cleared on its own)
   * - E6
     - The frozen comparison of an ECO revision against its start database finds flip-flops that the start lacks and start cells that were removed or moved. ECO A adds three flip-flops (the overflow event in the flush, on the flush's gated clock, and the flag and its read mark in the register file, on ``core_clk``), and ECO B adds one (``ERROR`` bit 2).
     - medium
     - Each new flip-flop sits on an existing clock leaf and scan chain and is listed in the comparison as added, with its reason. Fillers removed for new cells, spares that an ECO takes and any start cell that it moves are listed with their reasons.
     - The ECO revision's own sign-off (frozen comparison, clocks and scan shift)
   * - C1
     - An empty close that sends no close marker to the array but still raises a pending close leaves a readout behind it waiting for a drain start that never comes, so an offset start 0 followed by a readout on a loaded tile hangs. ``FLUSH_BUSY`` then reads 1 after an empty close with nothing pending. An end of tile or a readout behind an empty run must still wait for the drain of an earlier filled run, or word (0, 0) is sent and cleared before its sum arrives (S1).
     - high
     - An empty close sends no close marker to the array, starts no drain block and raises no pending close. Every closing marker still waits for the drain block of an earlier drained close, and the readout still waits for every pending close, the drain and the flush's idle signal.
     - ``test=empty_runs``: ``empty_readout`` (offset start 0 and a readout, then a readout behind an empty run with the drain of offset 0 in flight), ``empty_end`` (an end of tile behind an empty run with a drain in flight) and ``flush_busy_aim`` (16 STATUS reads aimed around an empty close with nothing pending, ``FLUSH_BUSY`` 0 in each)
   * - C2
     - The empty close is a new term from the gather's close stage into the register file, and the filled state enters the gather's close decision, which drives the drain counter, the pending close and the close marker to the array. Either can lengthen a path of the marker decode, whose worst setup path in the revision with both ECOs (+42.5 ps) starts at the gather's queue head.
     - medium
     - The empty close is formed from two flip-flops, the close stage and the filled state, and reaches the register file through its existing drain start event flip-flop, so it is counted two cycles after its closing marker acts, as every other event one cycle after it is seen. The filled state gates issue_close once, on its way to the drain counter and the pending close, and nothing else is added to the decode. The decode paths were timed on the revision with both ECOs before the change was cut, and again after it.
     - Run record ECO C, section Marker decode timing: into the drain counter +427.0 ps before and +356.1 ps after, through issue_close to the pending close and the close stage +335.4 and +329.0 ps, worst from the queue head +17.2 and +16.8 ps (the ECO script's extraction); sign-off setup slack at SS +42.8 ps
   * - C3
     - One tile with one pair in offset 0 and 26 empty offsets reads ``PERF_RUNS`` 27 but well under 27 drains of busy cycles, so the lower bound pairs + 16 x runs and the 16-cycle floor on ``PERF_STALL_MAX`` fail on a correct design.
     - medium
     - ``PERF_RUNS`` counts every closed run, empty ones included. ``PERF_BUSY`` is bounded below by pairs + 16 x filled runs, and the 16-cycle floor holds only where two filled runs follow each other (specification, ECO provisions, ECO C).
     - ``test=empty_runs``: ``empty_offsets`` with every throughput check of the workload (``PERF_RUNS`` 27, ``PERF_BUSY`` 40), and the workload and counters runs with the new bounds
   * - C4
     - When every filled run is followed by an empty one, the stall of each filled run ends at the empty close, 14 cycles after its last pair within one buffer, so the 16-cycle floor fails on a correct design, and a missing boundary at the empty close stretches the stall past 16 unseen.
     - medium
     - A stall boundary is a cycle in which a pair enters the array or the register file sees an empty run's close. Within one buffer a filled run followed by an empty run stalls 14 cycles, and an empty run followed by a filled run 3 (specification, ECO provisions, ECO C).
     - ``test=empty_runs``: ``empty_after_filled``, 13 filled runs each followed by an empty one in one buffer, ``PERF_STALL_MAX`` exactly 14
   * - C5
     - The close decision must see a pair issued in the cycle before the closing marker acts. A filled state that is cleared in the close's own cycle, or set a cycle late, turns a one-pair run closed in the next cycle into an empty one and loses its sum. A continue of the open run's offset that clears the filled state loses the sum of a split run whose last part is empty.
     - high
     - The filled state is set by a pair issue and cleared in the cycle after a close, so the stage behind the close still sees it and a pair issued in that cycle counts for the next run. A continue of the open run's offset leaves it as it is, so a split run is empty only when every part is.
     - ``test=empty_runs``: ``empty_next_cycle`` (one-pair runs closed in the next cycle by an offset start, a continue of another offset, an end of tile and a readout, with the pair issued both as a drain block ends and in the offset start's own cycle), ``empty_split_parts`` (an empty first, middle or last part) and ``empty_split_all`` (empty in every part, between two filled runs)
   * - C6
     - ECO A and ECO B took 28 of the 200 spares, 19 of them from the gather's group, which has no inverter, NAND2 or AND2 left. Spares taken now leave less for a later metal-only repair in the same groups.
     - low
     - The spares left in each group by type are written before the change is mapped and after it, and committed with the run record. The change takes eight: six from the drain group beside the close stage, one OR2 from the gather's and one AO21 from the register file's.
     - Run record ECO C, section Spares, with the lists runs/10-eco-c-spares-before.tsv and runs/10-eco-c-spares-after.tsv: 172 left before, 164 after
   * - G1
     - The first limits of the 1 GHz grade scaled the port budgets to 400, 448 and 496 ps. The requirement gives 500, 560 and 620 ps, because a neighbour at 1 GHz keeps its clock-to-output and the wire between the blocks, so the scaled budgets relax a target. At 500 ps the fill path has 460 ps inside against about 474 ps used at 800 MHz, the rulebook inputs fall from 650 to 400 ps inside and the outputs from 590 to 340 ps.
     - high
     - The grade's limits and constraints keep the requirement's budgets of 500, 560 and 620 ps. The fix also planned to move the first fill registers next to the west pins and register the rulebook inputs and every output at the pins, in case the ports fell short. The trial placement met every port budget with revision C's RTL (runs/, 1 GHz grade trial), so no register was moved and the grade's RTL is revision C's.
     - Port slacks of the grade, routed, SS (runs/, 1 GHz grade closure): fill inputs +173.2 ps, rulebook inputs +102.6 ps, ``grad_tready`` +67.3 ps, ``rb_tready`` +63.5 ps in the flow's report, and +80.8 ps on the worst output path (``rb_tready``) in sign-off at SS
   * - G2
     - The plan kept the 800 MHz outline and let the array strip rise to 52 to 55%, though a starting utilization of 46% is a target that the grade keeps. A full 64-bit prefix carry costs about 300 cells an element, about 19,000 in all, which would put the strip at 60 to 65% and the core near 49%.
     - high
     - The outline follows from 46% at the grade's first synthesis, and is fixed at its RTL freeze. The 800 MHz outline is kept only if the cells fit it at 46%. An adder for the accumulate, chosen for few cells, is added only if a path calls for it, after one element has been synthesized on its own.
     - One element synthesized alone (``make grade-element``): 539 cells at 1.25 ns and 536 at 1.0 ns, so the period chose no carry structure. The grade's first synthesis: 68,923 cells, core 45.9% and strip 47.1% at the start, so the 800 MHz outline is kept (runs/, 1 GHz grade trial); the specification states the RTL freeze
   * - G3
     - The plan locked the testbench and the model with the patches of ECO A and ECO B only, so the grade's function check, revision C's bench (PERF_BUSY about 16 lower for each empty run, a stall of about 13 before an empty run), could change while the speed is pushed.
     - high
     - The patches of ECO C to the bench and the model are locked too. While the grade was closed the lock held the bench, the model and the patches of all three ECOs. For the correction in G6 the bench and its patches left the lock, and the model, its patches of all three ECOs and the vectors stay in it.
     - The lock check of sign-off and CI: it passes on the grade (3 of 3 items) with the model and vectors unchanged. The bench's change at 1.25 ns is shown by ``make bench-compare`` (G6)
   * - G4
     - A flush stage added for the leading-zero count would move the write-back of the last column one cycle later and every gradient beat after it, against the plan's claim of unchanged cycle behaviour. ECO A's overflow event of the bank addition would move into the new stage, and if it kept the old stage's valid qualifier, the last value's overflow of a drain would be lost and a stale sum would set the flag at the next drain.
     - medium
     - The flush keeps its depth where leading-zero anticipation allows. A stage added all the same is stated in the specification, the bench must pass with it, and the overflow event keeps its valid qualifier in the new stage.
     - The grade's flush is revision C's, with its depth: no path of the trial called for a stage (runs/, 1 GHz grade trial). Revision C's bench passes on the grade at 1.0 ns, ``test=overflow`` (overflows at each row of the last column of a drain) and ``test=workload`` among its runs, in the grade's sign-off (runs/, 1 GHz grade closure)
   * - G5
     - The budget of about 850 ps of logic counted 30 ps of on-chip variation. 5% of the data path alone is about 45 ps, and the unshared clock adds up to 10 ps, which leaves about 825 ps. Every register path loses exactly 250 ps against 800 MHz, so the three closest paths are not the whole work.
     - medium
     - The stages are sized against about 825 ps, and the work list is every path with less than 250 ps of slack in routed revision C.
     - The grade's trial (runs/, 1 GHz grade trial), revision C's RTL placed at 1.0 ns: 0, 569 and 4,484 of 20,210 endpoints under 0, 100 and 250 ps, against 2,065 under 250 ps in routed revision C at 1.25 ns, and no path needing an RTL change. Routed, sign-off gives +47.5 ps of setup slack at SS
   * - G6
     - Found at the grade's sign-off, not by a review. Three bench runs (``empty_runs``, ``overflow_flag``, ``empty_core_reset``) aimed register reads and core resets at constant core-cycle delays from a ring edge, which hold only at 8 core cycles a ring cycle (1.25 ns). At 1.0 ns they failed on revision C's unchanged RTL, and coverage and mutants could not run.
     - high
     - Every such aim is derived from the two clock periods, the ring's part in ring edges and the core's in core edges, with the same stimulus at 1.25 ns (Testbench, Aims at any core period). A ring edge within 10 ps of a core edge stops the bench with the reason. Two phase probes judge each aim.
     - ``make bench-compare``: at 1.25 ns, 48 of 48 runs of the base, ECO A, eco_b and revision C give the same log as before, but for the new lines that print a derivation. ``make grade-access-probe``: 59 aims, each in its phase, at 1.25, 1.1 and 1.0 ns on revision C's RTL, and all 12 runs of the grade's bench pass at each period (runs/, Aims at any core period)
   * - D1
     - The area plan kept the channels at revision C's widths and let the strip take the whole cut. A core of about 41,300 um2 at aspect 1.3 is about 6 um narrower and 5 um lower than revision C's. If the saving came from the flush, the strip would keep its cells in about 1,500 um2 less and start near 51% against its own 46% target.
     - medium
     - Every region is sized by its own cells as in revision C: the strip to 46% by the array's cells, and each channel by the units that live in it. The lost height comes out of the gaps between stacked macros. The east gap, which holds the adders, the readout and 259 gradient pins, is judged at global route.
     - Revision D's outline from the synthesis of changes 1 and 2 (runs/, revision D measurement): core 230.256 x 177.120 um, 2.16 um lower, strip 79.346 um at 46.1%, channels 10.496, 26.062 and 40.460 um, each sized by its own units. The global route's log, read after the routed run, shows no congested gcell edge at the array centre, and in the east gap one edge over by one track at the first route and two by two at the end, with free tracks beside them (runs/, revision D first layout)
   * - D2
     - A register R between logic cones A and B is removed. With R cut on both sides of the proof, both B cones see one free input and compare equal, so a revision in which B gets A's value a cycle early passes. Cut on one side only, a correct revision fails.
     - medium
     - Two registers are merged only where the proof shows them equal (next state, enable, clock gate, reset). A removed or retimed register needs a sequential proof from reset with no free cut, or the change is not made.
     - Change 2 (alignment) proved with every register paired (``make revd-equiv-rtl``, exit 0). Change 3 (accumulators without reset) failed its sequential proof from reset and was taken out. Change 1 (flags from shared registers), which moves registers, is proved on the array, the only unit that the patch changes, by a sequential proof from the array's reset with no register paired (``make revd-equiv-array``, exit 0), whose bad copy with a flag register loaded one cycle early is found different. The same proof on the whole block ran out of its budget twice (runs/, revision D measurement). The replace-mode proof, which pairs registers, gave no answer on change 1, as it must for a moved register
   * - D3
     - A new structure, such as an up/down counter over the upper bits of a sum, has mutants that only a run crossing 2^29 kills, which the locked vectors may not hold. With the testbench locked, a survivor cannot get a better test there, and the sign-off's mutant or coverage figure fails.
     - medium
     - New structure that the testbench does not reach gets unit tests that reach it, with results from the model's arithmetic. Revision D's coverage and mutant figures are given beside revision C's, and any shortfall is listed with its reason.
     - Sign-off on revision D's RTL: lines 100%, branches 99.1%, mutants 93.3% of all and 95.0% of control, as revision C; eight mutants fell on the changed lines and were caught (runs/, revision D first layout). The two changes add no structure that the bench does not reach, so no unit test was added
   * - D4
     - The rule that every port behaves as in revision C in every cycle fails at ``scan_out`` in the shift mode as soon as one flip-flop is removed, because the chain is shorter.
     - low
     - Cycle-exact behaviour is required in the functional mode. The chains are stitched from revision D's own flip-flops, and their lengths are stated.
     - Revision D's scan shift through every chain of its routed netlist: eight core chains of 1,121 flip-flops and a ring chain of 109, 9,077 in all, each shifting as its chain file says (runs/, revision D first layout)
   * - D5
     - One element synthesized alone gives 539 cells, against 767 an element in the array, so about 14,600 cells were thought to exist only when the array is synthesized whole (operand buses, drain chain, enables). A change judged on one element can save there and cost in the array.
     - low
     - An element or a unit alone screens a change, and the array and the block synthesized whole decide it. The measurement placed the 228 cells inside the element: the element alone had its accumulate loop untimed, and only 656 cells of the array lie outside the 64 elements.
     - Revision D measurement (runs/): the element by function alone and in the block, and the array alone. Each kept change with its whole-block saving: 119.6 um2 (change 2) and 83.0 um2 (change 1) (specification, Revision D)
   * - D6
     - 10% of 9,081.2 um2 is 908 um2. Changes 1, 3, 4 and 5 of the plan at their expected figures give 50 + 70 + 300 + 55 = 475 um2, so the add's change must give 433 um2, 97% of its ceiling of 7.0 um2 an element. That ceiling is the add of the element timed alone, which already misses its estimate by 42 ps, and change 4 takes about 173 ps more from the loop and change 3 about 27 ps, against +54 ps of routed slack in revision C.
     - high
     - The add's change counts at its measured whole-block saving only, and the plan states that its changes are expected to give about 5%, not 10%. Change 3's loss of estimated slack is added to the loop's budget. Where the saving comes short of 10%, the best figure stands with what limits it.
     - Changes measured whole (runs/, revision D measurement): the two-step alignment 119.6 um2 and the shared flag terms 83.0 um2 more, 202.6 um2 (2.2%) in all
   * - D7
     - Changes 2 and 4 are decided by placement, but the only outline is drawn after the last RTL change. Placed in revision C's outline, revision D's cells would fill it to about 41%, not 46%, so the loop would be shown to close in a looser placement than the frozen one, and a failure after the freeze would change the area after the outline is fixed.
     - medium
     - Each candidate set gets a provisional outline at 46% from its own synthesis, drawn by the same scripts, and changes 2 and 4 are decided on placed slack there before the freeze. A loop that fails after the freeze reopens the freeze.
     - The outline of changes 1 and 2, placed: setup WNS +18.8 ps with ideal clocks (runs/, revision D measurement), and routed: +53.1 ps at SS in sign-off (runs/, revision D first layout). Change 4 was not placed, since its estimate alone was about 170 ps on the loop. The RTL and the outline are frozen at changes 1 and 2 (specification, Revision D, RTL freeze)
   * - D8
     - The add's change is claimed to need only a combinational proof. The 6-bit position register has 64 codes for 44 positions, and at a combinational cut codes 44 to 63 are free. A window logic written for 44 positions differs from revision C's at a code that is never reached, and the proof fails.
     - medium
     - The two-step alignment places the window at all eight byte positions, so that it gives revision C's addend for every one of the 64 codes, and its saving is measured with that logic.
     - ``make revd-equiv-rtl``: revision D's synthesized netlist equal to revision C's RTL (exit 0) with the eight byte positions
   * - D9
     - Change 5 removes 128 flip-flops, so it needs a sequential proof from reset. With the bank macro as a box its read data is a free input in every cycle, and the proof cannot show that the second read returns what the held upper half held, which is a free cut.
     - medium
     - Change 5 is proved with a behavioural model of the bank macro in both designs (64 words, registered read, no write mask), or it is not made.
     - Change 5 was not written (specification, Revision D, RTL freeze), so no proof was needed
   * - D10
     - Without their reset the accumulators are unknown after a core reset in a four-state simulation. If the post-reset drain is discarded only at the bank write, the converters and adders work on unknown values, and ECO A's overflow event sets the sticky ``OVERFLOW`` flag to unknown, which the four-state check fails and which differs from revision C.
     - medium
     - The post-reset drain runs with the lane valid held low from the drain lanes onward, so that no converter, adder, flag or counter takes it. A four-state case and a ring read of ``OVERFLOW`` in the first cycle after the bank clear cover it.
     - Change 3 was written as a shift of zeros during the core reset with the drain valid low, and then taken out: the sequential proof from reset found the bank macros' write-data pins different in cycles without a write, because the flush's data registers take the unknown accumulators from the drain lanes (specification, Revision D)
   * - D11
     - The measurement said that the 228 cells between the element in the block and alone are all in the add. The add grows by 241 cells, and the other functions shrink by a net 13 (the output inverters by 20).
     - low
     - The specification and the record give both figures.
     - Revision D measurement (runs/)

Budgets
-------

The first review also recomputed the budgets by hand and found these within their limits: the accumulate loop (about 665 ps of 1,250 ps with margins), SRAM to array (about 615 to 670 ps), the FP32 adder within the bound from bank read to write-back, the port budgets, the pin counts per edge and the static IR drop (about 7 mV against the 3% limit). Clock insertion came out at 330 to 350 ps. That is marginal and holds only with LVT clock buffers and the clock gates above the leaf level, which the specification now requires. None of these figures has been measured yet.
