Interface
=========

Bromoform-WGE (level ``wge``) takes tiles of 256 points and a rulebook of point pairs, and returns an 8x8 FP32 weight-gradient partial for each of the 27 kernel offsets. You fill tiles over the fill stream, send the rulebook over the rulebook stream, and collect the partials from the gradient stream when a readout marker asks for them. Registers are reached over an 8-bit ring on its own clock. This document gives everything that is seen at the ports and registers, so that you can drive and check the block from it. The arithmetic is in the specification, section Arithmetic.

Ports
-----

Every stream follows AXI4-Stream: a beat is transferred at a rising edge of ``core_clk`` at which ``tvalid`` and ``tready`` are both high, and a source must hold its beat until it is transferred.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``fill_tvalid``
     - in
     - 1
     - core_clk
     - Fill beat valid
   * - ``fill_tready``
     - out
     - 1
     - core_clk
     - Fill beat accepted; from a flip-flop
   * - ``fill_tdata``
     - in
     - 256
     - core_clk
     - Two points (see Tile fill)
   * - ``fill_tlast``
     - in
     - 1
     - core_clk
     - Last beat of a tile
   * - ``fill_tuser``
     - in
     - 8
     - core_clk
     - Tile scale, signed power of two, taken from the last beat
   * - ``rb_tvalid``
     - in
     - 1
     - core_clk
     - Rulebook beat valid
   * - ``rb_tready``
     - out
     - 1
     - core_clk
     - Rulebook beat accepted; from a flip-flop
   * - ``rb_tdata``
     - in
     - 64
     - core_clk
     - Two pair-list entries
   * - ``rb_tuser``
     - in
     - 4
     - core_clk
     - Valid bits of the two entries
   * - ``rb_tlast``
     - in
     - 1
     - core_clk
     - Closes the pair-list buffer
   * - ``grad_tvalid``
     - out
     - 1
     - core_clk
     - Gradient beat valid; from a flip-flop
   * - ``grad_tready``
     - in
     - 1
     - core_clk
     - Gradient beat accepted
   * - ``grad_tdata``
     - out
     - 256
     - core_clk
     - One bank word, eight FP32 values; from flip-flops
   * - ``grad_tlast``
     - out
     - 1
     - core_clk
     - Last beat of a readout; from a flip-flop
   * - ``ring_rx_data``
     - in
     - 8
     - ring_clk
     - Ring byte from the upstream node
   * - ``ring_rx_valid``
     - in
     - 1
     - ring_clk
     - Ring byte valid
   * - ``ring_tx_data``
     - out
     - 8
     - ring_clk
     - Ring byte to the downstream node; from flip-flops
   * - ``ring_tx_valid``
     - out
     - 1
     - ring_clk
     - Ring byte valid; from a flip-flop
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - both
     - Scan test mode, bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - both
     - Chain inputs: 0 to 7 core, 8 ring
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs: 0 to 7 core, 8 ring

Tile fill
---------

A tile is 256 points. Each point has 8 feature channels in FP8 E4M3 and 8 gradient channels in FP8 E5M2. A fill beat carries two points, so a tile is 128 beats, the last with ``fill_tlast`` high.

.. list-table:: Fill beat, beat n of a tile (points 2n and 2n+1)
   :header-rows: 1

   * - Bits
     - Content
   * - ``[63:0]``
     - Features of point 2n, channel r in bits ``[8r+7:8r]``
   * - ``[127:64]``
     - Gradients of point 2n, channel c in bits ``[64+8c+7:64+8c]``
   * - ``[191:128]``
     - Features of point 2n+1
   * - ``[255:192]``
     - Gradients of point 2n+1

``fill_tuser`` is the tile's scale s, a signed 8-bit integer. Every value that the tile contributes is multiplied by 2^s. The block takes it from the beat that closes the tile. A tile is closed by the beat that carries ``fill_tlast``, or by its 128th beat, whichever comes first. A tile closed early leaves its later points as they were, and the rulebook must not name them. A beat after the 128th without ``fill_tlast`` starts the next tile.

The block has two tile buffers, each a feature memory, a gradient memory and a scale register. The fill writes a free buffer while the gather reads the other. A closed tile is loaded. The gather takes loaded tiles in the order in which they were filled and releases a tile when its end-of-tile marker has passed the tile read, so a buffer is refilled only after its last pair has been read. ``fill_tready`` is low while no buffer is free. A beat takes two cycles to write, so ``fill_tready`` is low in the cycle after each transfer.

Rulebook
--------

The rulebook is a list of 34-bit pair-list entries. An entry holds two pairs and a valid bit for each. A pair names an input point, whose features are used, and an output point, whose gradients are used, both in the current tile.

.. list-table:: Rulebook beat
   :header-rows: 1

   * - Bits
     - Content
   * - ``rb_tdata[31:0]``
     - Entry 0 payload (first in the list)
   * - ``rb_tdata[63:32]``
     - Entry 1 payload
   * - ``rb_tuser[1:0]``
     - Entry 0 valid bits: bit 0 for pair 0, bit 1 for pair 1
   * - ``rb_tuser[3:2]``
     - Entry 1 valid bits

.. list-table:: Entry payload with at least one valid bit
   :header-rows: 1

   * - Bits
     - Content
   * - ``[7:0]``
     - Pair 0 input point
   * - ``[15:8]``
     - Pair 0 output point
   * - ``[23:16]``
     - Pair 1 input point
   * - ``[31:24]``
     - Pair 1 output point

An entry whose two valid bits are both clear is a marker. Its payload holds a code in bits ``[2:0]`` and a kernel offset in bits ``[12:8]``. Other bits are ignored.

.. list-table:: Marker codes
   :header-rows: 1

   * - Code
     - Name
     - Action
   * - 0
     - Unused
     - Skipped. Fills the second entry of a beat when a list has an odd count.
   * - 1
     - Offset start
     - Closes the open run, then opens a run for the offset.
   * - 2
     - Continue
     - Reserved for a run split across pair-list buffers. In this revision it acts exactly as offset start.
   * - 3
     - End of tile
     - Closes the open run, then releases the current tile.
   * - 4
     - Readout
     - Closes the open run, waits until every flush has been written back, streams the banks out and clears them.
   * - 5 to 7
     - Reserved
     - Skipped, and ``ERROR.RESERVED_CODE`` is set.

Closing a run drains the array and adds the run's sums into the bank words of its offset. A marker that finds no open run closes nothing. An empty run, opened and closed with no pair between, adds +0.0 into its words. With ECO C it closes without a drain and adds nothing, which leaves the same words. Offsets 27 to 31 are accepted and flush into bank words that no readout sends or clears. Pairs that arrive with no open run are dropped, and ``ERROR.PAIR_OUTSIDE_RUN`` is set.

A pair-list buffer holds 256 entries. ``rb_tlast`` closes it, and so does its 128th beat. The next beat starts the other buffer. Every buffer must start with a marker of any code. A run goes on in the next buffer only after a continue or offset-start marker of its offset, which then comes first, and this revision converts and adds such a run once for each part. The block has two buffers. The reader writes one while the gather reads the other, and a buffer is free again once the gather has read its last entry. ``rb_tready`` is low while no buffer is free. A beat takes two cycles to write, so ``rb_tready`` is low in the cycle after each transfer. With ECO B, a buffer's first beat that holds a continue of the run that the entries before it leave open, with a pair entry behind the continue, and that does not close the buffer, is written in one cycle, so ``rb_tready`` stays high after it. Only its pair entry is kept.

The gather reads a closed buffer entry by entry and issues one pair per cycle. It waits for a loaded tile before it processes a pair or an offset-start, continue or end-of-tile marker. Unused markers, reserved codes and readout markers need no tile. The gather starts no new run and no readout while a drain or a readout is in progress.

Gradient stream
---------------

A readout sends 216 beats, one bank word each, for offset k from 0 to 26 and, within it, column c from 0 to 7. The last beat carries ``grad_tlast``. Beat (k, c) holds the eight values of gradient channel c, row r (feature channel r) in bits ``[32r+31:32r]`` as IEEE 754 binary32. The value is the sum, over every run of offset k since the previous readout (or reset), of that run's converted sum. Each word is cleared to +0.0 as it is sent. ``grad_tready`` may stall the stream at any beat. ``grad_tdata`` and ``grad_tlast`` stay stable while ``grad_tvalid`` is high and the beat is not taken.

Throughput
----------

Within a run, one pair enters the array every cycle. Closing a run costs a 16-cycle drain and the pairs in flight, and an offset's stall is at most 24 cycles.

A cycle is counted as busy once the first pair after a counter clear has entered the array, unless the array neither accumulates nor drains and the gather is starved. The gather is starved while it has no closed pair-list buffer to read, while it waits for a tile to be loaded, and from the cycle a readout marker is taken until the last readout beat is transferred.

An offset's stall counts the busy cycles between two boundaries. A boundary is a cycle in which a pair enters the array, or in which the drain of an empty run starts. So a run's stall starts after its last pair and ends when the next run's first pair enters or, if the next run is empty, when that empty run's drain starts. An empty run's stall starts at its own drain.

A stall after the last boundary of a workload is counted once the next boundary comes.

With ECO C an empty run closes without a drain, and its boundary is the cycle in which the register file sees its close, two cycles after its closing marker acts. Within one pair-list buffer a non-empty run followed by an empty run then stalls 14 cycles, so the 16-cycle minimum holds only between two non-empty runs. ``PERF_BUSY`` lies between pairs + 16 x non-empty runs and pairs + 24 x runs. The specification derives both figures (section ECO provisions, ECO C).

.. list-table:: Latencies in ``core_clk`` cycles, counted from the rising edge that transfers the beat named to the rising edge that begins the event's cycle (for ``grad_tvalid``, the edge at which it rises)
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycles
   * - Last beat of a pair-list buffer, with a tile already loaded, to its first pair entering the array
     - 9
   * - Last beat of a pair-list buffer whose first beat is skipped (ECO B, section Rulebook), with a tile loaded, to its first pair entering the array
     - 8
   * - Last beat of a tile, with a closed pair-list buffer waiting, to its first pair entering the array
     - 5
   * - Offset stall between two non-empty runs in one buffer
     - 17
   * - Offset stall of a non-empty run followed by an empty run, and of that empty run, in one buffer (without ECO C)
     - 17 and 16
   * - Offset stall of a non-empty run followed by an empty run in one buffer (ECO C)
     - 14
   * - Offset stall of an empty run followed by a non-empty run in one buffer (ECO C)
     - 3
   * - Last drain cycle before a readout to the first ``grad_tvalid``
     - 13
   * - Last readout beat to the next pair entering the array
     - 4
   * - ``core_rst_n`` rising to the first ``fill_tready`` or ``rb_tready``
     - 68 or 69

When a readout marker is taken before the first pair of the run ahead of it has entered the array, the cycles in which the array waits for that pair are not busy, so the stall before that run reads one to three cycles less.

A pair enters the array in the cycle in which it is multiplied, and is accumulated in the next. Unused and reserved entries are read at one entry a cycle and count as busy cycles like any other wait of the gather, so each delays the next pair by at most one cycle. With ECO B the same holds for a continue of the open run that is not the skipped first beat of its buffer (section Rulebook). A readout sends at most two beats in three cycles. A ring reply starts in the sixth ``ring_clk`` cycle after the last byte of its request.

The block counts these in the performance counters below. The testbench figures ``busy_cycles``, ``pairs``, ``offsets`` and ``offset_stall_max`` are read from those counters.

Register ring
-------------

The ring is a daisy chain of engines on ``ring_clk``. Each byte is valid when ``ring_rx_valid`` is high, and a frame is seven valid bytes. Idle cycles may fall between the bytes of a frame. The node counts frames from its reset, so every frame must be whole. A node that receives a request addressed to another node forwards it with the hop count lowered by one, one ``ring_clk`` cycle later. Replies pass every node unchanged, one cycle later. A request whose hop count is 0 is taken by this node and not forwarded.

.. list-table:: Request frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Bit 7 is 0. Bits ``[6:0]`` are the hop count: the number of nodes still to pass.
   * - 1
     - Command: bit 0 set for a write. Other bits are 0.
   * - 2
     - Register address
   * - 3 to 6
     - Write data, least significant byte first. Ignored by a read.

.. list-table:: Reply frame
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Bit 7 is 1. Bits ``[1:0]`` are the status: 0 done, 1 core in reset, 2 no such register. Bits ``[6:2]`` are 0.
   * - 1
     - Command, as requested
   * - 2
     - Register address, as requested
   * - 3 to 6
     - Read data, least significant byte first. A write returns the data written, whatever the status. A read with status 1 or 2 returns 0.

The taken request crosses to ``core_clk`` by a request and acknowledge handshake, with the address and data held stable. The node sends its reply as soon as the core has acknowledged, on seven consecutive ``ring_clk`` cycles. Only one access may be outstanding on the whole ring: the host sends its next request after it has received the reply to the previous one. A node that has an access open or is sending a reply discards every byte that it receives, so a second frame sent early is lost and is not forwarded.

Registers
---------

Registers are 32 bits wide and live in the core domain. A read returns the value in the cycle in which the core takes the request. Unlisted addresses answer with status 2 and change nothing. A write to a read-only register changes nothing and answers with status 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x57474501
   * - 0x01
     - ``CONTROL``
     - WO
     - Bit 0 ``COUNTER_CLEAR``: writing 1 clears the four performance counters. Reads as 0.
   * - 0x02
     - ``STATUS``
     - RO
     - Bit 0 ``CLEARING``: the bank clear after reset is running. Bit 1 ``TILE_LOADED``: the gather holds a loaded tile. Bit 2 ``RUN_OPEN``. Bit 3 ``FLUSH_BUSY``: a drain or write-back is in progress. The close of a run sets it from the cycle after its closing marker acts. With ECO C the close of an empty run does not. Bit 4 ``READOUT_ACTIVE``. Bit 5 ``LIST_WAITING``: a closed pair-list buffer is not yet free (see Rulebook).
   * - 0x03
     - ``ERROR``
     - RW1C
     - Bit 0 ``PAIR_OUTSIDE_RUN``, bit 1 ``RESERVED_CODE``. Each bit is sticky and is cleared by writing 1 to it. A set in the same cycle as the clear wins.
   * - 0x04
     - ``OVERFLOW``
     - RO
     - Reserved for the FP32 overflow flag. Reads as 0 in this revision.
   * - 0x05
     - ``SCRATCH``
     - RW
     - Free for software. Reset to 0.
   * - 0x08
     - ``PERF_PAIRS``
     - RO
     - Pairs that entered the array
   * - 0x09
     - ``PERF_RUNS``
     - RO
     - Drains started, one for each closed run, empty runs included. With ECO C an empty run starts no drain and is counted two cycles after its closing marker acts.
   * - 0x0A
     - ``PERF_BUSY``
     - RO
     - Busy cycles, as defined under Throughput
   * - 0x0B
     - ``PERF_STALL_MAX``
     - RO
     - Largest offset stall, as defined under Throughput. With ECO C the close of an empty run is a boundary in place of its drain start.

The counters are 32 bits and wrap. They are cleared by a core reset and by ``CONTROL.COUNTER_CLEAR``. A clear in the same cycle as an increment wins, so the counter reads 0 afterwards.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` are asynchronous to each other. Each reset is asynchronous at its port and is synchronized in its own domain, both at assertion and at release, so it acts only while its clock runs. Hold ``core_rst_n`` low for at least 4 ``ring_clk`` cycles and 16 ``core_clk`` cycles, with both clocks running, so that the ring side sees every core reset. Hold ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles. Either clock may run slower than its rated frequency. The ring reply's six cycles hold at the rated frequencies.

A core reset clears the tile buffers' state, both pair-list buffers, every run, the registers and counters, and the ERROR bits, and then clears all 64 words of the four banks, which takes 64 cycles. ``fill_tready``, ``rb_tready`` and ``grad_tvalid`` go low at the third rising edge of ``core_clk`` after ``core_rst_n`` falls, one cycle before the rest of the core enters reset, and stay low until the bank clear is done. A beat transferred before that edge is taken, and its data is then lost with the reset. A readout cut by a core reset ends without ``grad_tlast``, so the receiver must drop a partial readout when the core is reset. The ring keeps running: it forwards frames as before, and a request to this node while the core is in reset gets a reply with status 1. An access that is open when a core reset starts gets status 0, with the value read before the reset, if the core took it before the reset, and status 1 otherwise; which of the two is free. A write answered with status 1 has no effect after the reset. After the core leaves reset it ignores a request that was raised before the reset until the ring side has withdrawn it, so no access is performed twice.

A ring reset clears the ring node and drops any frame in flight, including an open access. Its reply is never sent. A write of that access may or may not have been performed, so read the register back. The core keeps running, its registers keep their values, and ``ring_tx_valid`` is low from the third rising edge of ``ring_clk`` after ``ring_rst_n`` falls until the ring node leaves reset. The first byte of a frame may be sampled at the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later. Bytes sampled at the first three edges are discarded, and one at the fourth may be taken, so send none before the fifth.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Flush and readout on a bank
     - A readout issues its first bank read only after every run closed ahead of it has been written back. No run closes during a readout, because the gather waits for the readout to end.
   * - Bank clear after reset, flush and readout
     - The clear runs alone. The streams accept nothing until it ends.
   * - Fill and gather on a tile buffer
     - The fill writes only a free buffer. The gather reads only a loaded one. A buffer becomes free when its end-of-tile marker has passed the tile read.
   * - Reader and gather on a pair-list buffer
     - The reader writes only a free buffer. The gather reads only a closed one. A buffer becomes free when the gather has read its last entry.
   * - Ring access and core update of one register
     - A read returns the value before that cycle's update. ``COUNTER_CLEAR`` against an increment, and an ERROR clear against a set, are given above.
   * - Two accesses on the ring
     - Only one may be outstanding. A second frame that reaches the node early is discarded.
   * - A transfer at a core reset edge
     - Given under Clocks and resets.

Scan
----

Scan is full, with eight chains in the core domain and one in the ring domain. Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation. In shift mode both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` bypasses the reset synchronizers so that the resets are controlled from their ports. In shift mode you drive ``core_rst_n`` and ``ring_rst_n`` like the scan inputs, with at most 500 ps from the clock edge, because each reaches the other domain's reset synchronizer within 1.25 ns. The chains are stitched by location, so their order and lengths are those of the layout's chain record, and every flip-flop inverts the shifted bit. In the base's layout, chains 0 to 7 hold 1,144 or 1,145 flip-flops each and chain 8 holds 109. ECO A puts its three flip-flops into chains 1, 2 and 5, ECO B eight of its nine into chain 0 and one into chain 1, and ECO C its one into chain 2, so chains 0 to 7 of revision C hold 1,145 to 1,152. In the 1 GHz grade they hold 1,145 to 1,148 and in revision D 1,126 or 1,127, and chain 8 holds 109 in every revision.
