Specification
=============

Bromoform-WGE (level ``wge``) computes the weight gradient of a sparse 3D convolution. For each of the 27 kernel offsets, it sums the outer product of an input point's 8 feature channels (FP8 E4M3) and an output point's 8 gradient channels (FP8 E5M2) over every (input, output) pair that the rulebook lists for that offset. The result is an 8x8 FP32 partial for each offset, summed over all tiles since the last readout and bit-exact to the reference model for any pair count. The block is one flat level in ASAP7 with 10 SRAM macros, and runs at 800 MHz at the slow corner (SS, 0.63 V, 100 C). Everything seen at the ports and registers is defined in the interface document. This document gives the design behind it.

Data flow
---------

You load a tile of 256 points over the fill stream into one of two tile buffers while the gather works on the other. The rulebook stream writes pairs and marker entries into one of two pair-list buffers. The gather reads a closed pair-list buffer and issues one pair per cycle. Each pair reads the input point's features and the output point's gradients from the active tile buffer, and the 8x8 array multiplies the two vectors and adds every one of the 64 products into its own fixed-point accumulator.

A marker entry ends an offset's run. The marker follows the last pair down the pipeline, and when it reaches the accumulators the array drains east into the flush. The flush converts each sum to FP32 with the tile's scale and adds it into the partial-gradient banks by read-modify-write. A readout marker streams the banks out on the gradient port and clears them. Registers and performance counters are reached over an 8-bit ring on its own clock.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Rulebook reader
     - ``wge_rulebook``
     - Takes rulebook beats and writes their two entries into the free pair-list buffer, one entry a cycle.
   * - Tile fill
     - ``wge_fill``
     - Takes fill beats and writes the free feature and gradient buffers, one point a cycle. Holds a scale register for each tile buffer.
   * - Gather
     - ``wge_gather``
     - Reads the closed pair-list buffer, issues one pair a cycle to the tile buffers and turns marker entries into run boundaries, tile releases and readouts.
   * - Array
     - ``wge_array``, ``wge_mac``
     - 8 rows (feature channel) by ``ARRAY_COLUMNS`` columns (gradient channel) of multiply-accumulate elements, drained east as a shift chain.
   * - Flush
     - ``wge_flush``, ``wge_fix2fp``, ``wge_fp32_add``
     - Four lanes of fixed-point to FP32 conversion and FP32 addition, with the bank read-modify-write.
   * - Readout
     - ``wge_readout``
     - Streams the bank words out in order and clears each one. Clears all banks after a core reset.
   * - Register ring
     - ``wge_ring``, ``wge_regs``
     - Ring node on ``ring_clk``, the crossing to the core, the register file and the performance counters.
   * - Wrappers
     - ``wge_pairlist_ram``, ``wge_tile_ram``, ``wge_bank_ram``, ``wge_clock_gate``, ``wge_sync``, ``wge_reset_sync``
     - The only way that an SRAM, clock gate or synchronizer enters the design.

Core pipeline
-------------

The core pipeline has six stages, each one ``core_clk`` cycle:

1. Pair-list read. The gather reads one entry (two pairs) from the closed pair-list buffer.
2. Pair unpack and tile address. A prefetch queue of five entries holds entries read ahead, so that an entry with one valid pair or a marker costs no extra cycle where it can be avoided. An entry takes three cycles from its read to the queue, and the read enable counts the entries that the cycle pops, so the reads keep pace with a cycle that pops an offset start or continue together with the one-pair entry behind it. Two such cycles in a run pass without a lost cycle once the queue has filled, and a run opens with one of them only after a drain or a wait, in which the queue fills. With ECO B a continue of the open run that begins a pair-list buffer, with a pair entry behind it in the same beat, is neither written nor read (section ECO provisions), so a run of one-pair entries keeps one pair a cycle across any number of buffers. Any other continue of the open run takes an entry of the read like an unused entry, and delays the next pair by at most one cycle. The selected pair gives the feature address (input point) and the gradient address (output point).
3. Tile read. Both SRAMs of the active tile buffer are read in the same cycle.
4. Operand decode and distribution. The read data of the active buffer is selected by a 2:1 mux, decoded into sign, significand, exponent and special flags, and registered. Features are sent along the rows and gradients up the columns.
5. Multiply. Each element forms the 7-bit significand product, the shift amount, the product sign and the special flags.
6. Shift and accumulate. The product is aligned and added into the 64-bit accumulator in the same cycle.

The shift is feed-forward into the adder, so the only one-cycle loop is from the accumulator through the adder back to the accumulator. A pair arrives every cycle, so this loop cannot be pipelined. A separate alignment-shift stage would cost about 3,400 flip-flops that timing does not need.

Markers travel down the same stages as bubbles. A run therefore ends in the array exactly after its last pair. A closing marker carries the run's offset and the scale of the tile that the run belongs to, and the flush latches both when the drain starts. After the gather issues a closing marker, it issues no pair and no other closing marker for ``2 * ARRAY_COLUMNS`` cycles (the drain), so the array needs no back-pressure.

Marker entries are decoded as the interface document gives them (section Rulebook, table Marker codes). An entry with code 0 is an unused entry. It is skipped without a flush, a tile change or a readout, and its only use is to fill the second entry of a beat when a list has an odd count. Reserved codes 5 to 7 are skipped in the same way and set ``ERROR.RESERVED_CODE``.

A tile buffer is released when its end-of-tile marker has passed the tile read, and its scale register is released with it. The fill writes only a free buffer, so a tile is never overwritten before its last pair has been read.

Arithmetic
----------

Operand decode
~~~~~~~~~~~~~~

Both formats decode to an integer significand and an effective exponent. A subnormal (exponent field 0) takes the effective exponent 1 and no hidden bit.

.. list-table::
   :header-rows: 1

   * - Format
     - Significand
     - Exponent
     - Value
     - Special codes
   * - E4M3 (features)
     - Sf = m for e = 0, else 8 + m
     - ef = 1 for e = 0, else e
     - Sf x 2^(ef - 10)
     - S.1111.111 is NaN. There is no infinity.
   * - E5M2 (gradients)
     - Sg = m for e = 0, else 4 + m
     - eg = 1 for e = 0, else e
     - Sg x 2^(eg - 17)
     - Exponent 31 is infinity for m = 0 and NaN otherwise.

Products
~~~~~~~~

A product is Sf x Sg x 2^(ef + eg - 27). The significand product has 7 bits (at most 15 x 7 = 105 < 128). The smallest non-zero product is 2^-9 x 2^-16 = 2^-25, and the shift amount ef + eg - 2 runs from 0 to 43. Every finite product is therefore an integer number of units of 2^-25, held in a 50-bit magnitude field (7 bits shifted by at most 43) and negated when the signs differ. A zero product adds 0.

The largest product comes from the largest finite E4M3 value (Sf = 14, ef = 15) and the largest finite E5M2 value (Sg = 7, eg = 30). It is 14 x 7 x 2^43 = 98 x 2^43 units, which is 98 x 2^18 and below 2^25 in value.

Accumulator
~~~~~~~~~~~

Each element keeps a 64-bit two's complement accumulator with its least significant bit at 2^-25. A run of 8,192 pairs adds at most 8,192 x 98 x 2^43 = 98 x 2^56 units in magnitude. This is below 2^63 because 98 < 128, so any run of up to 8,192 pairs is exact. (The worst-case bound is in fact 2^63 / (98 x 2^43), about 10,699 pairs, and 8,192 is the figure that the specification guarantees.)

Past that point, the accumulator wraps modulo 2^64 and the wrapped value is converted. The reference model does the same, so the result stays bit-exact to the model for any pair count, but it is the true sum only while the sum fits. A run from one tile holds at most 256 pairs for an offset in a normal rulebook, far inside the bound.

Infinity and NaN
~~~~~~~~~~~~~~~~

Infinity and NaN cannot be held in fixed point, so each element keeps three sticky flags beside its accumulator:

- NaN, set by a NaN operand or by infinity times zero.
- +infinity and -infinity, set by infinity times a finite non-zero value, by the sign of the product.

The flags are cleared with the accumulator by the drain. At the drain, each element's flags are resolved before conversion:

.. list-table::
   :header-rows: 1

   * - Flags
     - Result
   * - NaN, or both +infinity and -infinity
     - 0x7FC00000
   * - +infinity only
     - 0x7F800000
   * - -infinity only
     - 0xFF800000
   * - None
     - The converted accumulator

Conversion
~~~~~~~~~~

The converted value is acc x 2^(scale - 25), with acc the signed accumulator and scale the run's tile scale (signed, -128 to 127). It is rounded once to IEEE 754 binary32, to nearest even, with gradual underflow. The converter forms the exponent from the leading one, the scale and the bias first, and only then chooses the rounding position from that exponent. A result in the subnormal range is thereby rounded once, at its own precision. Rounding twice gives a different answer: at scale -127, an accumulator of 2^25 + 5 must give 0x00400001, and rounding to 24 bits before the subnormal shift would give 0x00400000.

Overflow is tested after the rounding, and a result that rounds past the largest finite value becomes infinity of its sign. An accumulator of 0 gives +0.0 (0x00000000). A negative value that rounds to zero gives -0.0 (0x80000000), and a positive one +0.0.

Bank addition
~~~~~~~~~~~~~

The converted value is added into its bank word by IEEE 754 binary32 addition, round to nearest even, with subnormal inputs and results (no flush to zero). Overflow gives infinity. The special cases are:

- Any NaN input gives 0x7FC00000, and so does +infinity plus -infinity.
- An exact cancellation x + (-x) gives +0.0.
- -0.0 plus -0.0 gives -0.0, and +0.0 plus -0.0 gives +0.0.

The order is fixed: one conversion per element per run, then one addition per run into the bank word. Bank words hold +0.0 after a core reset and after each readout. An empty run adds +0.0. Because every word starts at +0.0 and +0.0 plus -0.0 gives +0.0, a bank word never holds -0.0, and the sign of a conversion that rounds to -0.0 is not seen at the gradient port.

Flush and banks
---------------

Drain
~~~~~

When a closing marker reaches the accumulators, the array drains east as a shift chain and shifts zeros and clear flags in behind, which clears it for the next run. Rows 0 to 3 shift on even drain cycles and rows 4 to 7 on odd ones. Every drain cycle therefore delivers four values of one column (one half column) to the four flush lanes, and each column leaves in two consecutive cycles, column 7 first and column 0 last. A drain takes ``2 * ARRAY_COLUMNS`` cycles, 16 at 8 columns. A drain can follow the previous one back to back, so the flush takes one half column every cycle without stalling.

Bank mapping
~~~~~~~~~~~~

Bank word (k, c) holds column c of offset k, eight FP32 values with row r in bits ``[32r+31:32r]``. It is stored in bank c mod 4 at address 2k + c div 4. Offsets 0 to 26 use addresses 0 to 53. Offsets 27 to 31 fall on addresses 54 to 63, which no readout sends or clears. Only the bank clear after a core reset clears them.

Read-modify-write
~~~~~~~~~~~~~~~~~

The flush reads word (k, c) one cycle before the first four values of column c reach the adders, because the bank's read data is registered in the macro and valid only in the following cycle. The flush captures the read data in that cycle and never relies on it being held. The half-0 values are added into elements 0 to 3 and the half-1 values into elements 4 to 7, and the whole word is written back at most 7 cycles after its read.

Consecutive columns go to different banks. Column c leaves in drain cycles 2(7 - c) and 2(7 - c) + 1, so bank b is read for column b + 4 and then for column b exactly 8 cycles later, and for the next drain 8 cycles after that. A bank is therefore read at most once in every 8 cycles. With write-back at most 7 cycles after the read, the write-back always lands before the next read of that bank and never in the same cycle. The single port is never asked for two accesses at once, and a read never overtakes the write-back of the same word (which matters when two runs of one offset follow each other).

The argument is worked for 8 columns, the built size. At 6 or 7 columns a back-to-back drain brings a bank back after as few as 4 or 6 cycles, and the bank schedule must be worked out again before such a build.

Both bounds are architectural. The 8-cycle revisit interval follows from four banks and two cycles per column, and changing it means changing the bank count or the drain rate. The 7-cycle write-back bound is what the revisit interval leaves for the adder pipeline and the write. A deeper adder or a slower write-back would break the argument above, and the fault would show only with back-to-back drains.

Readout
~~~~~~~

A readout marker first closes the open run, if there is one. The readout then waits until every closing marker issued ahead of it has reached the accumulators and started its drain, and until the flush reports idle, which means that no value is in flight and every write-back is done. Only then does it issue its first bank read. Note that the closing marker may be an earlier one (an end-of-tile marker just ahead of the readout, for example), still in the pipeline when the readout marker is taken, and the flush is idle until it arrives. The readout must not rely on the drain order alone. When the last run before a readout is of offset 0, its column 0 leaves last and is written back more than 20 cycles after the drain starts, while word (0, 0) is the readout's first beat. An early read would send and clear that word before the run's sum reaches it. The flush therefore drives ``idle`` low from the start of a drain until the last write-back of that drain.

The readout sends the 216 words in the order of the interface document (section Gradient stream), reads each word and then writes +0.0 to it. The readout order moves to a new bank on every beat, so the read and the clear of a word fit between visits to its bank. No run closes during a readout, because the gather waits for the readout's last beat before it goes on.

After a core reset, the readout clears all 64 words of the four banks in parallel, which takes 64 cycles. The clear runs alone, and the streams accept nothing until it ends.

Memories
--------

All ten macros are single-port, and each is instantiated only through its wrapper. The kit's simulation models do not serve: fakeram7_64x256 ships only a stub, and the models of the other two OR new data into the old word and drive X on the read data of any cycle without a read. The project keeps its own model of each of the three, with overwrite on write and a registered read, and the sign-off configuration names them. The design takes read data only in the cycle after the read.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 22 28

   * - Instances
     - Macro
     - Size (um)
     - Use
     - Port schedule
   * - ``u_pairlist_0``, ``u_pairlist_1``
     - fakeram7_256x34
     - 8.93 x 42
     - Pair list. An entry is two 16-bit pairs and two valid bits.
     - The reader writes the free buffer, one entry a cycle. The gather reads the closed one, at most one entry a cycle.
   * - ``u_feature_0``, ``u_feature_1``
     - fakeram_256x64
     - 16.72 x 42
     - Feature tile, one 64-bit word a point.
     - The fill writes the free buffer, one point a cycle. The gather reads the loaded one, one point a cycle.
   * - ``u_gradient_0``, ``u_gradient_1``
     - fakeram_256x64
     - 16.72 x 42
     - Gradient tile, one 64-bit word a point.
     - As the feature tile, in the same cycles.
   * - ``u_bank_0`` to ``u_bank_3``
     - fakeram7_64x256
     - 33.25 x 46.8
     - Partial-gradient banks, one 8 x FP32 word per column and offset.
     - Flush read and write-back, readout read and clear, bank clear after reset. Never two in one cycle, as shown under Flush and banks.

Macro timing in the kit is a typical-only view (0.7 V, 25 C). Every figure in this document that rests on it is an estimate and is derated by 10%. For example, the read clock-to-output of all three macros is 218 ps in the view, taken as 240 ps, and their input hold of 50 ps is taken as 55 ps.

Throughput
----------

Within a run, one pair (64 multiply-accumulates) enters the array every cycle. At 800 MHz that is 51.2 G multiply-accumulates per second while a run is streaming. Closing a run costs its drain and the pairs in flight, and the customer's requirements (Throughput) allow at most 24 stall cycles per offset.

The stall is counted between boundaries, as the interface document defines it (section Throughput). A boundary is a cycle in which a pair enters the array or in which the drain of an empty run starts. An empty offset is thereby charged one stall, from its own drain start to the next boundary, and the drain of one offset is never charged twice. Cycles in which the gather is starved (no closed pair-list buffer, no loaded tile, or a readout in progress) are not counted.

The budget of 24 cycles divides as follows:

- 16 cycles of drain (``2 * ARRAY_COLUMNS``). The closing marker's own slot is the first drain cycle, so it costs nothing extra. This is the smallest stall that the design can reach.
- Up to 8 cycles for the gather's restart: reading the next entries into the prefetch queue and moving the first pair of the next run through the pipeline in time to enter the array in the cycle after the drain ends.

The gather is expected to restart within one or two cycles of the drain's end, for a stall of about 17 cycles. The restart allowance is the margin. A run of 256 pairs then streams at 256 / (256 + 24) = 91% of the peak rate at the limit.

The workload run of the testbench measures this. It reads the performance counters over the ring and prints ``FIGURE busy_cycles``, ``FIGURE pairs``, ``FIGURE offsets`` and ``FIGURE offset_stall_max``. The testbench derives the same figures from its own timing at the rulebook and gradient ports, in a workload whose sources never starve, and fails when the two disagree. The sign-off limits hold the workload to at most 24 stall cycles for every offset and to no more busy cycles than pairs plus 24 per offset.

Register ring
-------------

The ring node forwards frames, takes requests addressed to it and sends replies as the interface document gives them (section Register ring). The ring has no flow control, so a reply could collide with a frame passing through. To avoid this, only one access may be outstanding on the whole ring. The host sends its next request only after it has received the reply to the previous one. A node that has an access open, or that is sending its reply, discards every byte that reaches it, so an early second frame is lost and is not forwarded.

A request taken by the node crosses to ``core_clk`` by a request and acknowledge handshake. The ring side holds the address, command and write data in registers without reset and then raises the request. The core side synchronizes the request, performs the access, holds the read data and status in registers without reset, and raises the acknowledge. The ring side synchronizes the acknowledge, takes the read data, sends the reply and drops the request, and the core drops the acknowledge when it sees the request low.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - Everything except the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns
     - The ring node and its side of the crossing

The two clocks never share a path except through the crossing. Every signal that crosses (the request, the acknowledge, the held address, command, write data, read data and status, and each reset into the other domain) passes through ``wge_sync`` or is held stable while ``wge_sync`` carries its qualifier. Every crossing path gets a ``set_max_delay`` of 1.25 ns, with clock latency ignored, and its hold check is removed because the two clocks have no phase relation that a hold check could use. The held data is launched no later than the request that qualifies it and is used at least two destination clock edges after the request was launched. A bound of one core period on every crossing path, data and request alike, therefore lets the data settle before it is used, in both directions. The asynchronous reset inputs get the same bound to the first stage of their synchronizers.

Resets
------

Each reset port is asynchronous, and ``wge_reset_sync`` synchronizes both its assertion and its release in its own domain. Every flip-flop resets synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset. A reset therefore acts only while its clock runs.

Reset timing
~~~~~~~~~~~~

The minimum core reset is stated in ``ring_clk`` cycles, because the ring side must see every core reset to close an open access. Hold ``core_rst_n`` low for at least 4 ``ring_clk`` cycles and 16 ``core_clk`` cycles, with both clocks running. Counted in core cycles alone, a reset could end before the ring side has seen it. Hold ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles. These are the interface document's figures (section Clocks and resets).

Port handshake
~~~~~~~~~~~~~~

The reset synchronizer gives the port handshake flip-flops (``fill_tready``, ``rb_tready`` and ``grad_tvalid``) their reset one cycle before the rest of the core. At the edge where the logic behind a port enters reset, the port is already closed, so no transfer completes into logic that is being reset. The three stay low through the reset and through the 64-cycle bank clear after it. A readout cut by a core reset ends without ``grad_tlast``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain's reset is synchronized into the other side of the crossing, so the side that stays up can close an open access.

A core reset alone clears the tile buffers' state, both pair-list buffers, every run, the registers, the counters and the ERROR bits, and then clears the banks. The ring keeps running and forwards frames as before. A request to this node while the core is in reset gets a reply with status 1. An access that is open when a core reset starts gets status 0, with the value read before the reset, if the core took it before the reset, and status 1 otherwise; which of the two is free. A write answered with status 1 has no effect after the reset. After its reset the core ignores a request that was raised before the reset until the ring side has withdrawn it, so no access is performed twice.

A ring reset alone clears the ring node and drops every frame in flight, including an open access, whose reply is never sent. The core keeps running and its registers keep their values. The core side sees the ring reset through its synchronizer and closes the open access. A write of that access may or may not have been performed. ``ring_tx_valid`` stays low until the ring node leaves reset.

The crossing's hold registers (address, command, write data, read data and status) have no reset, so their contents stay stable while the other side samples them, even if their own domain is reset at that moment. Only the request, the acknowledge and their synchronizers are reset.

Clock gates and reset
~~~~~~~~~~~~~~~~~~~~~

Every clock-gate enable is ORed with its domain's reset. A gate that is closed at reset would otherwise keep the flip-flops behind it from seeing the synchronous reset, and an accumulator or NaN flag from before the reset would drain into the first run after it.

Scan
----

Scan is full. There are eight chains in the core domain (``scan_in[7:0]``, ``scan_out[7:0]``) and one in the ring domain (``scan_in[8]``, ``scan_out[8]``). No chain crosses a domain, so no lockup latch is needed. The chains are built in the layout. Every flip-flop is replaced by its scan equivalent after the floorplan and stitched in placement order, so the RTL leaves ``scan_out`` at 0 and ``scan_in`` unconnected. Once the clock tree is built, the inner flip-flops of each chain are put in order leaf by leaf, because a link has no logic between QN and SI and sees the whole skew between two leaves. This cut the links between leaves from about 2,700 to about 450 and the hold buffers on scan links from 1,991 to about 600 (runs/, closure record).

With about 11,700 core flip-flops (estimate), each core chain is about 1,460 flip-flops long, and one load takes about 14.6 us at the 100 MHz shift clock. The ring chain holds the flip-flops of the ring domain, about 150 (estimate). The chains are balanced in length within each domain.

``scan_en`` drives the SE pin of every clock gate, so every gated flip-flop is clocked during shift. ``scan_mode`` bypasses the reset synchronizers so that both resets are controlled from their ports during test. The modes are ``func`` (``scan_en`` and ``scan_mode`` at 0) and ``shift`` (both at 1, both clocks at 10 ns).

Clock gating
------------

Every clock gate is a ``wge_clock_gate`` instance.

.. list-table::
   :header-rows: 1

   * - Gated logic
     - Gates
     - Enable (each ORed with reset)
   * - Accumulators and flags of a half column (4 elements)
     - 16 at 8 columns
     - An accumulate into that half column, or a drain shift of that half
   * - Flush
     - 1
     - A drain, or values in flight
   * - Readout
     - 1
     - A readout or the bank clear in progress
   * - Ring node
     - 1
     - A frame being received, forwarded or sent

The half-column gates sit above the leaf level of the clock tree, so each drives one leaf group.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall. The macros are placed in facing pairs, each pair mirrored so that both pin edges (all pins of these macros are on one vertical edge, on M4) face a common channel, and the channel holds the logic that drives them.

- West column: the feature pair in the northwest, the pair-list pair in the middle and the gradient pair in the southwest. The fill and rulebook logic sits in the west channel, beside its ports on the west edge.
- Centre: the array strip, rows running east. Features enter its west edge from the feature pair, and gradients enter its south edge and run north along the columns.
- East column: one bank pair in the northeast and one in the southeast. The converters sit at the array's east edge, the adders and the readout between the two pairs, and the gradient port on the east edge between the pairs.
- North: the ring node and the register file, beside the ring ports.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - Fill stream, rulebook stream
     - 338
   * - East
     - Gradient stream
     - 259
   * - North
     - Ring ports, ``ring_clk``, ``ring_rst_n``
     - 20
   * - South
     - ``core_clk``, ``core_rst_n``, scan ports
     - 22

At about 179 um of height, the west edge needs a pin every 0.53 um, and the east edge, with about 80 um between the bank pairs, one every 0.31 um. Both fit on the horizontal layers M4 and M6 (pitch 0.048 um and 0.064 um).

Signals route on M1 to M7. The power grid uses M1 and M2 rails along the rows, M5 and M6 straps over logic and macros, and an M8 and M9 mesh. Each macro is joined by M5 straps across its M4 supply pins. The M5 straps start 1.95 um into the core, so that no strap lies across the end of a macro's supply bar, where the overlap is too narrow for a via. The grid is fed at bump points on a 50 um pitch, VDD and VSS alternating like a checkerboard, 5 x 4 bumps that fill the die with each 16 um pad inside it. M8 and M9 carry no signals, so they form a dense mesh of 1.6 um straps with a VDD and VSS pair every 6 um, and each bump feeds the straps of its own net under its pad.

The clock tree enters on the south edge and drives all flip-flops and the 10 SRAM clock pins. It uses LVT buffers, with the half-column clock gates above the leaf level, and its insertion delay is at most 350 ps to every sink. The tree builder gives the SRAM clock pins leaves of their own and clocks them 9 to 28 ps before the mean register arrival in the base (runs/, gather and request change record). The plan asked for 20 to 30 ps, which only some of them reach, for the reason below. Their inputs need about 55 ps of hold after derating. The early clock meets part of it, and hold repair covers the rest with about 600 buffers on SRAM inputs, most of them on the write data of the tile and pair-list macros (runs/, closure record). The only coarser step, each SRAM clock pin moved one level up the tree, clocked the SRAMs 0.5 to 45 ps early once routed, delayed the other registers by 9 ps on average, and raised the hold buffers on the bank inputs from 577 to 931, because the extra 25 fF pin loads slowed the upper level. The setup slack of the paths into the macros (over 500 ps at SS) would allow an earlier clock, but the tree gives no finer step, so the lead stays as the tree builder sets it.

Sizes and margins
-----------------

The sizes below are derived from the kit's views. The estimates by unit came first, and the measured figures of the trial synthesis and the floorplan now stand beside them, each with its run.

Macro area
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Area (um2)
   * - 4 x fakeram_256x64, 16.72 x 42
     - 2,808.96
   * - 2 x fakeram7_256x34, 8.93 x 42
     - 750.12
   * - 4 x fakeram7_64x256, 33.25 x 46.8
     - 6,224.40
   * - Total
     - 9,783.48

Cells by unit
~~~~~~~~~~~~~

The counts below are estimates from the planned registers and datapaths, priced at 0.3645 um2 for each scan flip-flop (the kit's SDFHx1) and about 0.1 um2 for each other cell. They stand until the trial synthesis measures the real figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
     - Flip-flops (estimate)
     - Main contents
   * - Array
     - 45,600
     - 6,800
     - 64 elements with 64-bit accumulator, three flags and product register, and the decoded operands in copies along the rows and columns
   * - Flush
     - 7,800
     - 3,200
     - Four converter and adder lanes, bank read and write-back registers
   * - Readout
     - 1,300
     - 600
     - Registered output with a skid buffer, the clear sequence
   * - Gather, fill, rulebook
     - 1,800
     - 700
     - Prefetch queue, beat registers, scale registers, addresses
   * - Register ring
     - 1,200
     - 450
     - Ring node, crossing, registers and four 32-bit counters
   * - Bank ports and top
     - 1,100
     - 50
     - Bank port multiplexers
   * - Clock gates, synchronizers
     - 100
     - 40
     -
   * - Total
     - 58,900
     - 11,840
     -

The estimated cell area is therefore A_cells = 11,840 x 0.3645 + 47,060 x 0.1, about 9,020 um2.

The trial synthesis (runs/, trial synthesis record) measured 66,307 cells and 9,218 flip-flops, of which the array holds 49,103 cells and 5,567 flip-flops and the flush 9,711 cells and 2,068 flip-flops. With every flip-flop priced as its scan twin, the cells take 9,044.6 um2. The array is larger than estimated (about 770 cells an element against about 710), and the flush has fewer flip-flops than estimated because its adders need fewer stages than the 7-cycle bound allows.

Outline
~~~~~~~

The core is sized so that cells, macros and tap cells fill 46% of it at the start of placement::

  A_core = (A_cells + 9,783 + A_taps) / 0.46
  height = sqrt(A_core / 1.3)
  width  = 1.3 x height

A_taps is an allowance of 265 um2 (about 9,000 tap cells of 0.029 um2) until the floorplan's tap insertion gives the real count. With the estimated 9,020 um2 of cells, A_core is about 41,450 um2 and the core about 232 x 179 um (estimate). The height is rounded up to whole 0.27 um rows. With the measured 9,044.6 um2 of cells and 166 um2 of taps (estimate), A_core is about 41,290 um2. The floorplan stage computes the outline from the synthesized netlist and rounds it up to the placement grid, which gives a core of 233.064 x 179.280 um and a die of 237.384 x 183.600 um, and a measured start utilization of 45.4% with the 4,992 taps that it places. This outline is fixed at RTL freeze. The layout settings hold this core and the two outer channels, so a later synthesis moves no macro, and the floorplan places the pins from the committed pin table of the hand-off views, so every 800 MHz revision and the grade keep the pins that were delivered.

The array strip is sized to 46% on its own, so that a whole-core figure does not hide a crowded centre. The trial placement showed that the macro columns do not stay empty: the flush and readout settle between the bank pairs and the fill, rulebook and gather in the west channels. The strip is therefore sized by the array's own cells, 6,341.1 um2 with scan twins, which gives a strip 80.534 um wide beside a north band of 6.75 um for the register file and ring node. The channels get the area of the units that live there: the bank channel 41.864 um for 1,951 um2 of flush and readout, and the west channels 10.712 um (tile) and 26.278 um (pair list) for 367 um2 of fill, rulebook and gather. The array held to its strip fills it to 44.7% after placement (runs/, routed design record).

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 0.63 V, 18.9 mV on each rail. The block is one flat level, so the whole of that limit belongs to it. The macros draw 4 x 3 + 4 x 5 + 2 x 1.5 = 35 mW, which is 55.6 mA at 0.63 V. If all of it flowed through one common path from the bumps, that path could have at most 18.9 / 55.6 = 0.34 ohm. The bumps alternate VDD and VSS on a 50 um pitch, so no point of the core is farther than about 50 um from a bump of each rail. A single bank macro (5 mW, 7.9 mA) fed mainly from its nearest bump may see up to 18.9 / 7.9 = 2.4 ohm on that path. Cell current is not in the customer's figures and is taken from the workload run's activity when the drop is checked at sign-off.

The sign-off command checks the drop at the typical corner (0.7 V), with the workload's activity and the macro powers above, and takes 3% of that supply as the limit. The first mesh, with one M9 strap pair under each bump column, M8 straps every 25 um and 4 x 3 bumps each feeding one point, dropped 21.1% on VDD and 9.9% on VSS, worst at the southwest tile SRAM. The spreading from a single feed point through a sparse top mesh set most of that, and the die corners lay 40 to 60 um from a bump of one net. With the dense mesh and the full bump array the drop is 1.63% on VDD and 1.96% on VSS at 75.2 mW (runs/, first sign-off record). Both figures rest on the macros' stated powers, so they are estimates.

Timing budgets
~~~~~~~~~~~~~~

All budgets are at SS with 5% OCV and 40 ps setup uncertainty, against the 1,250 ps period. The path figures are estimates, and those through a macro rest on the typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Make-up (estimate)
     - Total (estimate)
   * - Accumulate loop
     - Clock-to-Q 55, alignment shift 150, conditional invert 25, 64-bit add with carry-in 340, setup 25, OCV 30, uncertainty 40
     - About 665 ps of 1,250
   * - SRAM to array
     - Macro clock-to-output 240 (derated), route to the array edge 100 to 150, buffer mux and decode 170 to 190, setup 25, OCV 30, uncertainty 40, less 20 to 30 of early macro clock
     - About 580 to 650 ps of 1,250
   * - Flush read to write-back
     - Converter and adder split into stages of about 700 ps of logic, within the 7-cycle bound
     - Set by the pipeline depth

The port budgets count from the mean clock arrival at the port registers, so insertion delay does not eat them but skew between the port registers does. Every port is driven by BUFx4_ASAP7_75t_L and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Left inside, after 40 ps uncertainty
   * - Fill stream inputs, ``grad_tready``
     - 500 ps
     - 710 ps to the first register
   * - Rulebook stream inputs
     - 560 ps
     - 650 ps to the first register
   * - Outputs of the three streams
     - 620 ps
     - 590 ps from the register, which drives the port directly
   * - Ring inputs and outputs
     - 4.5 ns each way
     - 5.46 ns

Targets
~~~~~~~

These are the targets of the customer's requirements (Targets). They apply at SS with extracted parasitics and 5% OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup uncertainty
     - 40 ps
   * - Hold uncertainty
     - 10 ps
   * - Input delay, fill stream and ``grad_tready``
     - 500 ps
   * - Input delay, rulebook stream
     - 560 ps
   * - Output delay, every stream output
     - 620 ps
   * - Ring, each way
     - 4.5 ns
   * - Core insertion delay
     - At most 350 ps, at every sink including the 10 macros
   * - SLVT cells
     - At most 35% of cells, LVT unrestricted
   * - Starting utilization
     - 46%, of the whole core and of the array strip
   * - Static IR drop
     - At most 3% per rail
   * - Routing layers
     - M1 to M7

The insertion delay is the tightest of these. The hand estimate in the design review record (section Budgets) puts the tree at 330 to 350 ps with LVT buffers and the gates above the leaf level, so there is little margin, and the tree must not add a level.

Sizing
------

``ARRAY_COLUMNS`` may be 6 to 8, and the block is built at 8. The throughput requirement needs 64 multiply-accumulates a cycle, and only 8 columns give that. With 6 or 7 columns each pair would need two passes for its 8 gradient channels, which halves the pair rate, so removing about 5,700 cells a column cannot close a gap in size without breaking the throughput requirement.

The customer's estimate of 52,000 cells is therefore corrected to the count measured at trial synthesis, not met by shrinking the array. The trial synthesis run recorded in runs/ measured 66,307 cells at 8 columns, and that count replaces the estimate as this specification's size. The routed design holds about 72,000 cells once scan, clock-tree, port and repair buffers are in.

RTL freeze
----------

The RTL (rtl/ and the SRAM models in models/) is frozen at commit b589582, its last change, and the freeze was first declared after the first pass to GDS and sign-off. The changes at 58b705e and b589582 (the gather's prefetch queue and the reset value of the core's request synchronizer) are carried into every revision by laying out the base again in its outline and cutting the ECOs again on it. The outline is fixed with it: a die of 237.384 x 183.600 um and a core of 233.064 x 179.280 um, 2.16 um inside the die. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

The 1 GHz grade's RTL is frozen as revision C's: the frozen RTL with the patches of ECO A, ECO B and ECO C, which ``make`` applies to a copy, with no change of its own. Revision C's RTL, synthesized at 1.0 ns in the grade's first synthesis, gave 68,923 cells and 9,233.3 um2 of cell area (flip-flops as their scan twins). That fits the outline above at 45.9% of the core (target 46%), with the array strip at 47.1%, so the grade keeps the outline, the macros' places and the pins. No path of the trial placement called for an RTL change (runs/, 1 GHz grade trial). The core pipeline, the cycle behaviour at every port and register, and the flush depth are revision C's.

ECO provisions
--------------

Three functional changes follow the netlist freeze. ECO A and ECO B are the two that the customer's requirements provide for (ECOs after netlist freeze), and ECO C is a third (section ECO C). Each adds or moves at most 500 instances, leaves the macros, the power grid and the clock tree as they are, and puts its new flip-flops on existing clock leaves and scan chains. The base design keeps room for ECO A and ECO B:

- Register address 0x04 (``OVERFLOW``) is reserved for the FP32 overflow flag and reads as 0.
- Marker code 2 (continue) is reserved and acts as offset start, so a run split across pair-list buffers is converted and added once for each part.
- Spare cells and free sites are left near the flush and near the gather.

Spare cells
~~~~~~~~~~~

The changed units of ECO A and ECO B were synthesized alone, before and after each change, with the block's synthesis settings (runs/, closure record). ECO A changes about 225 cells by a count of its cones (eight saturating rounding points of about 26 cells, the overflow event and the flag's register logic), and the per-type increases of the resynthesized units, an upper bound, sum to 480. It adds three flip-flops, one in the flush and two in the register file. ECO B changes about 26 cells (upper bound 61) in the gather and the register file and adds one flip-flop. An ECO places most new cells on free sites next to the change. The spares serve a metal-only repair and the new flip-flops, and are sized with this margin:

- each flush lane holds 30 logic cells, about half of that lane's share of ECO A's cones, and two flip-flops against the one that ECO A adds in the flush
- the register file holds 24 logic cells, 1.5 times the 16 cells that both ECOs add there, and four flip-flops against the three that they add
- the gather holds 30 logic cells, 1.5 times ECO B's cones there, and one flip-flop
- the array's drain and stall control holds 12 logic cells and one flip-flop

.. list-table::
   :header-rows: 1

   * - Group
     - Placed at the centre of
     - Logic cells (RVT)
     - Flip-flops
   * - ``flush_lane_0`` to ``flush_lane_3``
     - the lane's converter and adder (``u_flush.g_convert[N]``, ``u_flush.g_add[N]``)
     - INVx1 5, NAND2x1 4, NOR2x1 3, AND2x2 3, OR2x2 3, AO21x1 2, OA21x2 2, AO22x1 2, AO331x1 2, OA331x1 2, XOR2x1 1, BUFx2 1
     - 2 SDFHx1 (LVT), on the flush's gated clock
   * - ``registers``
     - the register file (``u_regs``)
     - INVx1 4, NAND2x1 4, NOR2x1 3, AND2x2 3, OR2x2 3, AO21x1 2, OAI21x1 2, AO22x1 2, BUFx2 1
     - 4 SDFHx1 (LVT), on ``core_clk``
   * - ``gather``
     - the gather and its marker decode (``u_gather``)
     - INVx1 4, NAND2x1 4, NOR2x1 4, AND2x2 4, OR2x2 4, AO21x1 2, OA21x2 2, OR3x1 2, XOR2x1 3, BUFx2 1
     - 1 SDFHx1 (LVT), on ``core_clk``
   * - ``drain``
     - the array's drain and stall control (``u_array.drain_*``, ``decoded_*``, ``product_valid``, ``shift_half``)
     - INVx1 2, NAND2x1 2, NOR2x1 2, AND2x2 2, OR2x2 2, AO21x1 1, XOR2x1 1
     - 1 SDFHx1 (LVT), on ``core_clk``

That is 186 logic cells and 14 flip-flops, named ``spare_GROUP_N``. Their inputs are tied low and their outputs are open. The flip-flops sit on leaves of the clock tree and in the scan chains, so a new register of an ECO can take one with no new clock buffer. Every spare keeps two free sites on each side, and the box 3 um around each group had 2,219 to 4,705 free sites after fill in the closure run (runs/, closure record).

ECO A saturates an FP32 overflow at the flush to the largest finite value instead of infinity, and sets a sticky flag. You read the flag and then clear it by writing one to it at the same address, and a set in the same cycle as the clear wins, so an overflow is never lost with a dropped reply. The flag sits on a clock leaf that runs during reset and during ring accesses. ECO B decodes the continue code in the gather and holds the flush trigger, so a split run accumulates once. It changes the array's stall term, because a continue marker no longer costs a drain. The rulebook reader follows the run that the entries written so far leave open. When a buffer's first beat holds a continue of that run's offset and then a pair entry, and does not close the buffer, only the pair entry is written, in one cycle, and the gather reads the buffer from that entry. The port then carries 255 pairs of a full buffer of one-pair entries in 255 cycles, and the gather never pops the continue, so a run split across any number of buffers loses no cycle at its continues.

At the estimated sizes, ECO A needs about 200 instances (one flag flip-flop, a saturating result in each of the four lanes, and the read and clear path) and ECO B about 60 (the decode and the held trigger), both well inside the limit of 500 (estimates).

ECO C
~~~~~

ECO C is a third functional change, cut on the result of ECO B, beyond the two that the provisions above were made for. The rulebook carries a marker for each of the 27 offsets of a tile, and about one run in eight of the workload is empty. Up to ECO B an empty run drains the array for 16 cycles and adds +0.0 into its eight bank words, which leaves them as they were. ECO C closes an empty run without a drain. The bank contents and the gradient stream stay bit-exact with ECO B for every rulebook, and only the busy and stall counts and the timing of the streams change.

A run is filled once the gather has issued one of its pairs to the tile read, and empty otherwise. A continue marker of the open run's offset, which ECO B passes over, leaves the run open and its filled state as it is, so a run split across pair-list buffers is empty only when every part is empty. The close decision sees a pair issued in the cycle before the closing marker acts, because an offset start can issue its first pair in its opening cycle and the next marker can close the run one cycle later. A pair issued in the cycle after a close belongs to the next run.

A marker that closes a run still waits, as in ECO B, until the 16-cycle drain block of an earlier drained close has ended. The closing markers are an offset start or a continue acting as offset start while a run is open, an end of tile and a readout. For a filled run nothing else changes. For an empty run the gather sends no close marker to the array, starts no drain block and raises no pending close. A readout behind an empty run therefore waits only for the drains of earlier filled runs, ``STATUS.FLUSH_BUSY`` does not rise for the empty run, and the pairs of the next run may issue in the cycle after the empty close.

``PERF_RUNS`` still counts every closed run, empty ones included. The register file counts an empty run two core cycles after its closing marker acts, through a flip-flop, and a filled run at its drain start as before. The offsets figure and its 24-cycle allowance therefore stay per offset.

A stall boundary is a cycle in which a pair enters the array, or in which the register file sees an empty run's close. This replaces the start of an empty run's drain. The stalls within one pair-list buffer, with the tile loaded and the entries waiting in the gather, follow from the pipeline. The register file sees a pair five cycles after the gather issues it (four pipeline stages and its own event register), and an empty close two cycles after the closing marker acts. Let the last pair of run A issue in cycle t, so that the register file sees it in cycle t + 5:

- If the next run B is filled, its offset start acts in cycle t + 1 and starts the drain block, which holds the gather in cycles t + 2 to t + 17. The first pair of B issues in cycle t + 18 and is seen in cycle t + 23, so A's stall is 17 cycles, as in ECO B.
- If the next run E is empty, its offset start acts in cycle t + 1 as above. The marker that closes E waits for the drain block, acts in cycle t + 18 and is seen in cycle t + 20, so A's stall is 14 cycles (t + 6 to t + 19).
- If a filled run B follows E, the offset start of B is the marker that closes E and issues no pair in its own cycle. The first pair of B issues in cycle t + 19 and is seen in cycle t + 24, so E's stall is 3 cycles.

In a rulebook where every filled run is followed by an empty one, within one buffer, ``PERF_STALL_MAX`` is therefore 14. The lower bound of 16 on ``PERF_STALL_MAX`` holds only where two filled runs follow each other. Across a buffer boundary the switch between buffers adds a few cycles, and a filled run followed by an empty run split over three buffers stalled 18 cycles in the ECO C testbench (set ``empty_split_all`` of ``+test=empty_runs +seed=2``).

``PERF_BUSY`` no longer holds the 16 drain cycles of each empty run. Every pair that enters the array is one busy cycle. After a drained close the gather issues no pair for 16 cycles, so 16 cycles follow in which no pair enters the array while the array still accumulates the run's last pair or drains it, and each of them is busy. The next close acts only after the drain block has ended, so these windows of two filled runs never overlap, and none of them holds a pair. This gives the lower bound::

  PERF_BUSY >= pairs + 16 x filled runs

The upper bound stays pairs + 24 x runs, because every closed run keeps its 24-cycle allowance. On the workload the change removes the 16 drain cycles of each of its 29 empty runs, and ECO patches (section Empty-run tests) gives the figures before and after.

Nothing else changes: the ``ERROR`` bits, ``OVERFLOW``, the readout, the order of tile releases, the resets and the ring behave as in ECO B.

Revision D
~~~~~~~~~~

Revision D is revision C with less standard-cell area in a smaller outline, at 800 MHz, to every target of this specification. The level is ``wge_d``, with the configuration ``signoff/wge_d.toml`` and the limits ``signoff/wge_d.limits.toml``. It keeps revision C's function bit for bit, its register map and counters, and in the functional mode every port and every ring-visible register behaves as in revision C in every cycle. Revision C's testbench, phase probes, model and vectors are used unchanged. Revision D's RTL changes are patches on revision C's RTL that make applies to a copy. The released revisions and the 1 GHz grade are not edited for it.

The aim is a standard-cell area at least 10% below revision C's, counted as the outline counts it (Liberty areas, every flip-flop priced as its scan twin), at revision C's synthesis settings and with the same 200 spares. Revision C synthesizes to 67,098 cells and 9,081.2 um2, so 10% is about 910 um2 (runs/, revision D measurement). The array holds 70% of it, the flush 17% and the readout 4%.

Measurement
^^^^^^^^^^^

One element of the array synthesizes to 767 cells inside the block and to 539 alone with the unit constraints of the ECO estimates. Between them lie 228 cells. The element's 64-bit add grows by 241 cells and the other functions shrink by a net 13: those constraints clock only ``clk``, and the accumulators run on the gated ``accumulate_clk``, so alone the accumulate loop is untimed and the add is a plain carry chain (128 cells). Timed alone with both clocks it takes 240 cells, and inside the block, where the loop carries the worst estimated path, 369. Outside the 64 elements the array holds only 656 cells. An element in the block holds 97.8 um2: 29.6 um2 of registers (64 accumulator and 17 product-stage flip-flops), 33.9 um2 of add, 18.2 um2 of alignment, 7.9 um2 of drain multiplexer and reset, 5.7 um2 of product logic and 2.5 um2 of flags and output inverters.

Plan of changes
^^^^^^^^^^^^^^^

Each change is screened on one element or the array alone, and kept only on its saving when the block is synthesized whole. The savings below are expectations from the screens and from cell counts, not results.

.. list-table::
   :header-rows: 1

   * - Change
     - Expected saving (um2)
     - What it costs or risks
   * - 1. Special-value flags from shared registers. The three flags of each element's product stage (NaN, +infinity, -infinity) go, and each element forms them from a second stage of the row and column operand registers (48 flip-flops for the whole array). The flags feed only the sticky flag registers, not the accumulate loop.
     - about 50 (192 flip-flops out, 48 in)
     - A retimed register: a sequential proof from reset.
   * - 2. Accumulate add built for the form of its addend. The addend is a 7-bit window at one of 44 positions, with a sign fill above it. The add is written as a window add and an increment or decrement of the bits above it selected by the window's carry, in place of a generic 64-bit add, so that the loop meets 1.25 ns with fewer cells than the block's synthesis gives (369 cells, 33.9 um2).
     - 0 to 450 (up to the 7.0 um2 an element between the block and the element timed alone)
     - Only the block's synthesis and placement show it. Registers unchanged: a combinational proof, so the logic must give revision C's addend for all 64 codes of the position register, not only the 44 that occur.
   * - 3. Accumulators without a synchronous reset. After a core reset the array runs one drain of zeros inside the 64-cycle bank clear, during which the streams are held off already, and the flush discards that drain.
     - about 70 (screened: 70.9 on the array alone)
     - The accumulators differ from revision C's during the bank clear: a sequential proof from reset. The four-state check after reset must still pass.
   * - 4. Whole product stage from shared registers. The product, position and sign registers of every element also go, and each element computes its product from the second stage of operand registers in the accumulate cycle.
     - about 300 beyond change 1 (screened: 368.0 on the array alone, with change 1 in it)
     - The 4x3 multiply and the 6-bit exponent add enter the accumulate loop, about 170 ps by the estimate, against +54 ps of routed slack in revision C. Kept only if the loop still closes with change 2 and without more cells than it saves.
   * - 5. One more read of the bank word in place of the held upper half. The flush reads each word again in the cycle after its first read, so the 128 flip-flops that hold the upper half and their multiplexer go.
     - about 55
     - Three bank accesses in 8 cycles in place of two, with the write-back still within 7 cycles of the first read and no read of the word after its write-back. More bank read power.

With changes 1, 3, 4 and 5 at their expected figures the saving is about 475 um2 (5.2%). Change 2 would have to give almost all of its ceiling for 10%, on a loop that change 4 and change 3 slow by about 170 and 30 ps by the estimate, so it counts only at its measured whole-block saving, and the plan as it stands is expected to give about 5 to 7%, not 10%. Where the saving comes short of 10%, the best figure stands with what limits it.

Changes 2 and 4 are decided on placed slack. Each candidate set gets a provisional outline at 46% from its own synthesis, drawn by the same scripts, and is placed there before the freeze. A loop that fails after the freeze reopens it. Change 3 holds the lane valid low from the drain lanes onward during the post-reset drain, so that no converter, adder, flag or counter takes the unknown accumulators. Change 5 is proved with a behavioural model of the bank macro in both designs, or it is not made. Two changes were considered and left out: splitting the alignment across the product stage costs 45.7 um2 more than it saves (screened), and the readout's skid buffer and output register are the two slots that keep the bank's two-cycle read at full rate with ``grad_tready`` from a flip-flop, so removing one changes the gradient stream's timing.

Nothing of the function is cut. The array keeps 8 columns, every element a one-cycle accumulate and an exact 64-bit sum, the flush its depth and its bound of 7 cycles from bank read to write-back, and the scan and clock gating stay full. A register is merged with another only where the equivalence proof shows the two equal (next state, enable, clock gate, reset). A register that is removed or retimed needs a sequential proof from reset with no free cut, or the change is not made. New structure that the testbench does not reach gets unit tests that reach it, with results from the model's arithmetic.

The floorplan is drawn by the same scripts from revision D's first synthesis after its last RTL change: aspect 1.3, the whole core at 46%, the array strip at 46% by the array's own cells, and each channel sized by the cells of the units that live in it. Revision D's RTL freeze is declared here when that outline is fixed.

Changes made
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Change
     - Whole-block saving (um2)
     - Proof
   * - 2, first form: the alignment in two steps. The three low position bits shift the product into a 14-bit window, and a select decoded from the three high bits places the window at one of eight byte positions, so each aligned bit has at most two sources.
     - 119.6 (1.3%), from 9,081.2 to 8,961.6; 64,819 cells against 67,098
     - Revision D's synthesized netlist equal to revision C's RTL, every register kept (``make revd-equiv-rtl``, run with this change alone). With change 1 in, the array proof of change 1 covers it too.
   * - 1: the special-value flags from shared registers. Each row keeps its NaN and zero terms and each column its infinity and NaN terms in a register of the product stage (32 flip-flops), and each element forms its three flags from them and its own sign register, in place of three flip-flops.
     - 83.0 more (202.6 in all, 2.2%); 9,063 flip-flops against 9,223
     - Revision D's array equal to revision C's by a sequential proof from the array's own reset (4 ticks), with no register paired, registers without a reset chosen after the reset and scan held off: revision C's RTL of the array against a netlist of revision D's (``make revd-equiv-array``, EQUIVALENT, with the Lean checker's acceptance of the certificate; 2 min 33 s with its bad copy, a row's NaN term loaded one cycle early, found different at ``drain_flags``). The patch changes only the array's sources, which the target checks first, so the rest of the block is revision C's text. The same proof on the whole block from a reset of both domains (``make revd-equiv-reset``) ran out of its budget twice, at about 2,370 s each, and found no difference.

Change 3 was written and then taken out. Without their reset, the accumulators hold their power-up values until the shift during the core reset clears them, and in the meantime the drain lanes carry those values into the flush, whose data registers load every cycle. The sequential proof from reset then found the bank macros' write-data pins different from revision C's in cycles without a write, during the reset and after it. No written word and no port differs, but the proof compares the macros at their pins in every cycle, and the change is not made without a proof. A form that holds the drain lanes at zero while the array is not draining would add about 256 gates and was not tried. Its whole-block figure was 63.9 um2 (8,814.8 um2 with changes 1 and 2).

Outline and scan
^^^^^^^^^^^^^^^^

The outline script draws revision D's outline from the synthesis of changes 1 and 2: 8,878.7 um2 of cells, 9,783.5 um2 of macros and about 165 um2 of taps, at 46% and aspect 1.3, give a core of 230.256 x 177.120 um and a die of 234.576 x 181.440 um. The core's height is rounded to the nearest step of the 2.16 um macro grid, not up, since rounding up left revision D's start at 45.0%. The lost height comes out of the gaps between the stacked macros. The strip is 79.346 um wide and starts at 46.1% by the array's own cells. The channels are 10.496 um (tile), 26.062 um (pair list) and 40.460 um (bank), each sized by the units that live in it. Revision D's layout settings hold this core and the tile and bank channels, and its pins are placed from its own pin table, so a later synthesis moves neither macros nor pins. The outline also keeps every macro's halo edge at least 0.04 um from an M5 strap on the rails' side, which moved the east pair-list macro by one placement site. The base's outline is unchanged by both rules.

Scan chains are stitched from revision D's own flip-flops: eight core chains of 1,126 or 1,127 flip-flops and one ring chain of 109, 9,121 in all with the spares.

RTL freeze
^^^^^^^^^^

Revision D's RTL is frozen at ``revd/rtl.patch`` as commit cd25746 left it, with changes 1 and 2, and its outline is fixed as drawn above from the synthesis of that patch. The freeze is declared at the commit that adds this section. A change to the patch after it reopens the outline and every figure of revision D.

The area stands at 8,897.0 um2, 2.3% below revision C's 9,109.9 um2, against the aim of 10% (pending row ``revd_cell_area``). Both figures are of the RTL with the gather and request change (section RTL freeze), which adds 18.3 um2 to revision D and 28.7 um2 to revision C in synthesis; the figures of the changes below were measured before it. Three sets of changes were measured in the whole block or screened on the array, and each misses 10%:

- changes 1 and 2: 202.6 um2 (2.2%), kept;
- changes 1, 2 and 3: 266.5 um2 (2.9%), taken out, because the sequential proof from reset found the bank macros' write-data pins different;
- changes 1 and 4, screened on the array alone: 368.0 um2 less (4.1% of revision C's block area), not made, because the product stage in the accumulate loop costs about 170 ps by the estimate, against +53.1 ps of revision D's routed slack at SS (runs/, revision D first layout).

Change 5 was not written: its expected 55 um2 (0.6%) could not bring any of the three sets to 10%. What limits the area is the element itself: 64 accumulators of 64 bits, their exact add in one cycle at 1.25 ns, and a scan flip-flop for each register bit, which together hold about 64 of the element's 97.8 um2 and which the specification keeps.
