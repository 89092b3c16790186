Integration
===========

Bromoform-WGE (level ``wge``) is placed in the accelerator as a hard block, one copy for each of the 64 engines. It is one flat ASAP7 level of 237.384 x 183.600 um with ten SRAM macros inside, and it runs ``core_clk`` at 800 MHz at the slow corner. This guide gives what you need to place, clock, reset, power and time the block at the top. What the block does at its ports and registers is given in the Interface document, and the design behind it in the Specification. Its figures come from the layouts and sign-off runs that carry the gather and request change (runs/, gather and request change record), except where a figure names another layout.

Views
-----

``make handoff`` writes the views of a routed revision into ``build/handoff/NAME/``. The base is built by default. A later revision gives its own database, netlist and name, for example ``make handoff HANDOFF_NAME=eco_b HANDOFF_ODB=build/eco_b/final.odb HANDOFF_NETLIST=build/eco_b/final.v``. The LEF abstract and the three Liberty files of the base are also kept in ``handoff/base/``, and sign-off holds those copies equal to a fresh build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``wge.gds``
     - Layout of the routed block. The SRAMs stand as abstracts, because the kit has no layout for them.
   * - ``wge.lef``
     - Abstract: outline, signal pins, the VDD and VSS straps on M9, and an obstruction on every metal layer over the whole outline
   * - ``wge.v``
     - Routed netlist, with scan stitched
   * - ``wge_SS.lib``, ``wge_TT.lib``, ``wge_FF.lib``
     - Timing model of the block, one cell ``wge`` at each corner
   * - ``wge_SS.spef``, ``wge_TT.spef``, ``wge_FF.spef``
     - Parasitics of the routed block, extracted in each corner's own session
   * - ``wge_func_SS.sdc`` to ``wge_shift_FF.sdc``
     - The block's constraints of the functional and the scan shift mode, one file for each mode and corner, standing alone (Hand-off constraints)
   * - ``pin_table.rst``
     - The pin table at the end of this guide

.. list-table:: Corners of the timing views
   :header-rows: 1

   * - View
     - Cells
     - Supply and temperature
   * - ``wge_SS.lib``
     - SS
     - 0.63 V, 100 C
   * - ``wge_TT.lib``
     - TT
     - 0.70 V, 25 C
   * - ``wge_FF.lib``
     - FF
     - 0.77 V, 0 C

Each view was written in a session that loaded its own corner alone, because with several corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top. The views are timed from the functional constraints without their ``set_driving_cell`` line. A driving cell on the ports would be counted into every arc, and your own drivers would then be counted twice. The SRAMs have a typical view only, so every corner's view times them with that view. The project's constraint files source the sign-off command's helper for ``at_mean_arrival``, which picks the port registers' reference pin. The hand-off constraints hold its result as numbers, so you need neither the helper nor the project's files.

Note the following before you time the block with these views:

- The block's derates of 5% on cells and wires (10% on the SRAM cells) are in the setup and hold arcs of the inputs and in the period and pulse-width checks of the clock pins, but not in the clock-to-output arcs or the clock-tree arcs. A TT view written without the derates differed from the hand-off view in the first group only. Derate the output and clock-tree arcs with your own figures, and do not derate the input checks again.
- The views leave out the constraints' path exceptions, so each reset port carries ordinary setup and hold arcs to its own clock. Constrain the resets as given under Resets.
- The views are written in the functional mode, so ``scan_en`` and ``scan_mode`` have no arcs. Time the shift mode at the top with the netlist, the parasitics and the shift-mode constraints.
- The views hold no power data.
- The kit's extraction rules hold a single RC model, so the three parasitics files come from the same model. Of the 2.94 million lines of the base's files, the TT file differs from the SS file in 230 and the FF file in 241, all on the same 32 nets. Most of these differ in the fifth or sixth digit of a value, a few small values by up to 9%, and two nets in the numbering of their nodes.
- The views' own sessions report slacks that differ from sign-off's, for two causes. ``make handoff-views-check`` runs the views' session of one corner again on sign-off's parasitics, and on the views' parasitics with the constraints' driving cell put back, and reports the worst path of each.

  - Parasitics. The views' SPEF comes from the router's own extraction, and sign-off extracts the routed DEF with OpenROAD's extractor and the same rules file. The router's capacitances are a few percent higher on the gather's nets, so the views' session times the head decode of the revision with both ECOs and of revision C (``u_gather.queue_head`` through ECO B's logic to ``u_rulebook.rb_tready``) slower than sign-off does. Functional setup at SS in the views' session is +16.7 and +2.9 ps. With sign-off's parasitics loaded, the same session gives +31.0 and +28.2 ps. Sign-off itself gives +17.4 and +17.0 ps, on a different path, from ``rb_tdata`` into the rulebook reader (Port budgets), which the views' session times with an ideal input transition. The clock latencies, derates and constraints agree. The views are right for what they are, the router's extraction, but at SS they time the head decode up to 25 ps slower than sign-off does.
  - Driving cell. The views' constraints leave out ``set_driving_cell``, so in the views' session every input switches in zero time. On the grade at FF, the worst hold path is then ``fill_tdata[142]`` into ``u_fill.hold_feature[14]`` at +11.3 ps, against +12.0 ps in sign-off. With the driving cell put back, the same session gives +12.4 ps on a scan path in the array. On sign-off's parasitics it then gives +12.0 ps on ``u_array.g_row[7].g_column[7].u_mac.pos_inf`` to ``neg_inf``, the path and slack of sign-off. The views are right: their input arcs take your driver's transition. Time hold at the top with your real drivers, and not with ideal transitions at the block's inputs.

Placement and pins
------------------

The abstract's outline is the die of the block, 237.384 x 183.600 um, with its origin at the lower left corner. Every signal pin is a shape 0.024 um wide and 0.084 um deep at the die edge, on M4 on the left and right edges and on M5 on the top and bottom edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - Left
     - M4
     - Fill stream and rulebook stream, beside the tile and pair-list SRAMs
   * - Right
     - M4
     - Gradient stream, between the bank SRAMs
   * - Top
     - M5
     - Ring clock, reset and bytes, over the middle of the array
   * - Bottom
     - M5
     - Core clock, core reset, scan enable, scan mode and the nine scan chains

Every pin's edge, layer and position are listed in the pin table at the end of this guide. ``make pin-check`` compares that table with the floorplan's pin placement and fails on any difference.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - Everything except the ring node
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns
     - The ring node and its side of the crossing

The block's port budgets count from the mean clock arrival at its port registers, not from the clock pin. To balance the block at the top, make the clock reach the top registers that face a stream port at the same time as it reaches the block's port registers, that is, one core insertion delay after it reaches the ``core_clk`` pin. A tree builder that reads the clock-tree arcs of the views does this by itself.

The routed base, timed at SS on extracted wires with the reference driver (BUFx4_ASAP7_75t_L) at the pin, gives the insertion delays below (route stage latency report of the base from which these views were written).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion delay at SS
   * - ``core_clk``, every register (9,159)
     - 224.1 to 244.2 ps, mean 234.8 ps
   * - ``core_clk``, port registers (931)
     - 227.1 to 240.2 ps, mean 235.6 ps
   * - ``core_clk``, SRAM clock pins (10)
     - 206.6 to 225.4 ps
   * - ``ring_clk``, every register (109)
     - 97.3 to 106.3 ps, mean 103.6 ps

The core tree stays 105.8 ps under the cap of 350 ps at every sink (Specification, section Targets), so your tree does not need to make up for the block. The views count from the pin itself, without the reference driver, and give the earliest and latest register clock arrival as clock-tree arcs. At a rising input transition of 20 ps they read as follows (hand-off views of the base).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, earliest and latest
     - ``ring_clk``, earliest and latest
   * - SS
     - 168.3, 211.0 ps
     - 65.1, 77.8 ps
   * - TT
     - 128.9, 158.9 ps
     - 50.7, 58.5 ps
   * - FF
     - 105.5, 131.0 ps
     - 41.5, 47.5 ps

The ring clock has no insertion target, because its ports have 4.5 ns each way. ``core_clk`` and ``ring_clk`` have no phase relation, and the block needs none. Every path between them inside the block goes through a synchronizer or is held stable while one carries its qualifier.

Resets
------

Both resets are active low and asynchronous at their ports. Each is synchronized in its own domain at assertion and at release, so it acts only while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Hold low for at least
     - After release
   * - ``core_rst_n``
     - 4 ``ring_clk`` cycles and 16 ``core_clk`` cycles, with both clocks running
     - ``fill_tready`` or ``rb_tready`` rises after 68 or 69 ``core_clk`` cycles, once the bank clear is done
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The first byte of a frame may be sampled at the fifth rising edge of ``ring_clk`` after release, or later

The core reset is counted in ring cycles too, because the ring side must see every core reset to close an open access (Interface, section Clocks and resets). In the functional mode, give each reset port a delay bound of 1.25 ns to its synchronizer and no hold check, as the block's constraints do. In the shift mode ``scan_mode`` bypasses the synchronizers, and the tester drives both resets like scan inputs, with at most 500 ps from the clock edge.

Port budgets
------------

The budgets below are the delays outside the block, counted from the mean clock arrival at the block's port registers. Every minimum is 0 ps, so an input must not change before that arrival and an output may change from it on. The block was signed off with BUFx4_ASAP7_75t_L driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 15 15

   * - Ports
     - Direction
     - Clock
     - Functional mode
     - Shift mode
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tlast``, ``fill_tuser``
     - in
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``rb_tvalid``, ``rb_tdata``, ``rb_tuser``, ``rb_tlast``
     - in
     - ``core_clk``
     - 560 ps
     - 560 ps
   * - ``grad_tready``
     - in
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``fill_tready``, ``rb_tready``
     - out
     - ``core_clk``
     - 620 ps
     - 620 ps
   * - ``grad_tvalid``, ``grad_tdata``, ``grad_tlast``
     - out
     - ``core_clk``
     - 620 ps
     - 620 ps
   * - ``ring_rx_valid``, ``ring_rx_data``
     - in
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``ring_tx_valid``, ``ring_tx_data``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[7:0]``
     - in
     - ``core_clk``
     - 500 ps
     - 2.5 ns
   * - ``scan_out[7:0]``
     - out
     - ``core_clk``
     - 620 ps
     - 2.5 ns
   * - ``scan_in[8]``
     - in
     - ``ring_clk``
     - 4.5 ns
     - 2.5 ns
   * - ``scan_out[8]``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 2.5 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - own clock
     - asynchronous
     - 500 ps
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - held at 0
     - held at 1

Stream outputs come straight from flip-flops (Interface, section Ports). Clock uncertainty in the block is 40 ps for setup and 10 ps for hold.

In the revisions with ECO B the rulebook inputs also feed the reader's decode of a skipped first beat, which compares the beat's first entry with the open run and steers the reader. That path has the least setup slack of the revision with both ECOs and of revision C at SS in sign-off: +17.4 and +17.0 ps from ``rb_tdata[8]`` into ``u_rulebook.read_index[0]``, with the 560 ps budget and the driving cell above. Keep the rulebook inputs within their budget in those revisions.

Hand-off constraints
--------------------

The views come with the block's constraints, one file for each mode and corner: ``wge_func_SS.sdc``, ``wge_func_TT.sdc`` and ``wge_func_FF.sdc`` for the functional mode, and the same three of ``wge_shift`` for the scan shift mode. Each file stands alone. It sources nothing, defines no procedure, sets no variable and names every port, pin, cell and library cell literally, so any SDC timer can read it. It holds every constraint that the project's file of its mode sets (clocks, uncertainty, case analysis, derates, drive and load, port delays, and the crossing bounds with their hold exceptions), each under the reason that the project's file gives for it. The shift files hold ``scan_en`` in another way, as described below. Time the block at a corner with that corner's file, the netlist ``wge.v``, the corner's parasitics and the corner's cells, for example ``wge_func_SS.sdc`` with ``wge_SS.spef`` and the SS cells.

The port budgets count from the mean clock arrival at the registers (Port budgets). The project's constraints take that arrival at the register nearest the mean, which the sign-off helper picks and passes to the timer as ``-reference_pin``, so the timer adds the clock arrival at that register at each corner. The hand-off files hold that arrival as a number instead:

- A ``-max`` input delay is the budget plus the late arrival at the reference register.
- A ``-min`` input delay is the budget plus the early arrival.
- An output delay is the budget minus the same arrival, so ``-max`` takes the late one and ``-min`` the early one.

The arrival follows the corner, so each corner has its own file, and the header of each names the two reference registers and their arrivals. In the functional file of the base, ``core_clk`` reaches its reference register at 200.1 ps early and 234.5 ps late at SS, and at 119.1 and 139.3 ps at FF. Each file also sets both clocks propagated, because its numbers count from the routed tree. A file holds only for the revision that its header names, and a new layout needs new files.

``make handoff`` writes the files with ``flow/handoff_sdc.tcl``, in an openroad session of its own for each mode and corner, as sign-off times them. The session reads the hand-off netlist, the parasitics that the views extracted from the routed database at that corner, the corner's cells and the SRAMs' typical views. It then reads the project's constraints with the built tree and writes every constraint that they set again, with literal names and the arrivals resolved. The header gives the constraints file, the revision, the hashes of both, and the rule that the file must not be edited.

In the shift mode every scan flip-flop must take its scan input, so ``scan_en`` is 1. The project's shift constraints set that case value on the port, which also drives the SE pins of the 19 clock gates (ICGx2). With SE constant, OpenSTA disables the gate's rising arc from CLK to GCLK, the one arc of the cell without a ``when`` condition (``report_disabled_edges`` lists it as ``CLK GCLK constant SE=1``). The registers behind the gates then see only the falling edge, nothing is launched or captured there, and a plain session with the project's shift constraints leaves 8,556 endpoints of the base unconstrained. The hand-off shift files therefore set the case value on the scan enables of the flip-flops (9,268 SE pins on the base, 9,271 on ECO A, 9,272 on the revision with both ECOs and 9,273 on revision C) and not on ``scan_en``, with the reason in a comment above it. ``scan_en`` itself gets the input delays of the scan inputs (2.5 ns at the tester), so the gates' SE pins are timed from it like any other scan path. The generator moves the case value while it reads the project's constraints, so the reference registers of the port budgets are picked with every register clocked, as sign-off picks them. A source that already holds the flip-flops' scan enables, such as the 1 GHz grade's shift constraints, is written as it stands. The generator stops with an error if a case value closes a clock gate and is not on ``scan_en``, or if ``scan_en`` reaches a pin that is not the SE pin of a flip-flop or a clock gate.

The project's own shift constraints are left as they are. The released layouts were routed with them, and the route stage and the ECO stages count the constraint files among their inputs, so a changed file would route every released revision again.

``make handoff-sdc-check`` checks the files of the base, and ``make handoff-sdc-check-eco-a``, ``make handoff-sdc-check-eco-b`` and ``make handoff-sdc-check-eco-c`` those of ECO A, the revision with both ECOs and revision C. Each mode and corner is timed in two fresh openroad sessions on the hand-off netlist and parasitics, one with the project's constraints and one with the hand-off file alone. In the functional mode the hand-off session fails on any of the following:

- a line that the timer prints while it reads the file, such as the warning STA-0366 for a name that matches nothing
- a command that is not a plain constraint, a variable, or an object query other than ``get_ports``, ``get_pins``, ``get_cells``, ``get_clocks`` and ``get_lib_cells``
- a finding of ``check_setup`` (unconstrained endpoints, registers without a clock, ports without a delay, multiple clocks, generated clocks, loops) that the project's session does not give, or one of the project's session that it does not give
- an input with a minimum arrival and no maximum, or the reverse, and an output with a hold check and no setup check, or the reverse
- a difference of more than 1 ps from the project's session in a worst slack (setup and hold, overall, from the inputs and to the outputs), in the arrival at any input or in the slack at any port

In the shift mode the project's session is no reference, because it leaves the registers behind the clock gates untimed. The hand-off session of a shift file fails on the first, second and fourth faults above and on any of the following:

- any finding of ``check_setup``
- a clock gate whose CLK to GCLK arc without a ``when`` condition is disabled
- a worst setup slack that differs from sign-off's shift mode at that corner by more than 10 ps, or a worst hold slack that differs by more than 1 ps
- sign-off figures that are missing or unparsed, or that belong to another routed netlist or other shift constraints than the file

Sign-off extracts its own parasitics from the routed DEF and picks its own reference registers, so its slacks differ a little from those of the hand-off session. The worst shift setup path of every revision runs from ``core_rst_n`` across the block to the ring side's reset synchronizer, and there the two differ by up to 2.0 ps. The worst hold paths are short scan paths, where they differ by under 0.4 ps. The tolerances of 10 ps and 1 ps leave room for that, while a reference arrival left out of the port budgets moves a port path by about 235 ps at SS.

Sign-off's figures are kept in ``handoff/shift_signoff.tsv``, a committed table of the worst shift setup and hold slack of each revision and corner. ``make handoff-signoff-table`` writes it with ``scripts/shift_signoff_table.py`` from the ``report.json`` of one sign-off run with ``--only slack`` for each revision, and each row gives the hashes of the routed netlist and of the shift constraints that the run read. After a new layout, you must run sign-off on each revision and write the table again.

Then edited copies must fail. Three are copies of the functional SS file: one without the ``-max`` input delay of ``core_rst_n``, one without the ``-max`` input delay of the ring inputs, and one with a port name that matches nothing. ``check_setup`` passes the first two, because every endpoint that those inputs reach keeps other constrained paths, so the arrival at each input is checked as well. Six edit the shift SS file or a copy of sign-off's table:

.. list-table:: Bad inputs of the shift check
   :header-rows: 1

   * - Edit
     - Fails on
   * - The case value back on ``scan_en``, without its input delays
     - 8,556 unconstrained endpoints on the base (8,557 on the ECO revisions), and 19 clock gates with CLK to GCLK disabled
   * - No input delay on ``scan_en``
     - ``scan_en`` without an input delay, and the 19 gates' SE pins unconstrained
   * - No sign-off row at SS
     - No sign-off figures of the revision at SS
   * - A setup figure that is not a number
     - An unparsed line of the table, and no sign-off figures at SS
   * - A setup figure of 100 ps
     - The worst setup slack differs from sign-off's
   * - Another netlist hash
     - Sign-off figures of another netlist

The tables below are of the layouts before ECO B's skipped first beat (runs/, gather and request change). On the layouts with it, the checks of the grade and of the revision with both ECOs passed, and so did revision D's (runs/, skipped first beat of a continued buffer), and the release run passed the checks of all six revisions on views built from a clean checkout, revision C's among them (runs/, release 1.4). On the earlier layouts, the check passed on all four revisions, and every bad input failed as listed on each. The shift files were compared with sign-off 1.6d's figures from the base's sign-off run and from runs with ``--only slack`` on the other three layouts. In the functional mode, at every corner, the hand-off file and the project's constraints agree within 0.001 ps on all 996 port reports and on the worst slacks.

.. list-table:: Worst functional slacks with the hand-off constraints (ps)
   :header-rows: 1

   * - Corner
     - Base, setup and hold
     - ECO A
     - Both ECOs
     - Revision C
   * - SS
     - 41.973, 35.926
     - 40.226, 35.926
     - 11.721, 35.926
     - 3.861, 35.926
   * - TT
     - 317.899, 21.117
     - 318.437, 21.117
     - 317.624, 21.117
     - 317.910, 21.117
   * - FF
     - 382.891, 12.384
     - 382.523, 12.384
     - 381.978, 12.415
     - 382.411, 12.415

.. list-table:: Worst shift slacks, hand-off constraints against sign-off (ps)
   :header-rows: 1

   * - Corner
     - Base, setup
     - ECO A, setup
     - Both ECOs, setup
     - Revision C, setup
     - Every revision, hold
   * - SS
     - 289.874, 289.965
     - 285.740, 283.980
     - 271.759, 272.679
     - 265.737, 264.829
     - 35.926, 35.744
   * - TT
     - 413.064, 412.231
     - 409.337, 408.952
     - 399.228, 399.687
     - 393.694, 392.928
     - 21.117, 20.868
   * - FF
     - 478.945, 478.215
     - 476.446, 474.525
     - 468.472, 466.621
     - 462.812, 460.815
     - 12.384 (12.415 with both ECOs and revision C), 12.051

The unconstrained endpoints below were counted by ``check_setup -unconstrained_endpoints`` in the same sessions. The column of the previous hand-off shift files, which kept the case value on ``scan_en``, is of release 1.1's layouts. Those files were written from release 1.1's builds by the generator of commit 8d8d619 and counted in a session of their own at SS.

.. list-table:: Unconstrained endpoints in the shift mode
   :header-rows: 1

   * - Revision
     - Project's shift constraints, SS, TT and FF
     - Previous hand-off file, SS (release 1.1)
     - Hand-off file, SS, TT and FF
   * - Base
     - 8,556 (6,950 SI, 1,342 D, 264 ports)
     - 8,556 (6,951 SI, 1,342 D, 263 ports)
     - 0
   * - ECO A, both ECOs, revision C
     - 8,557 (6,951 SI, 1,342 D, 264 ports)
     - 8,557 (6,952 SI, 1,342 D, 263 ports)
     - 0

With the project's constraints and with the previous files, all 19 clock gates have their CLK to GCLK arc disabled, and with the hand-off files none. The comparison with sign-off covers the worst slacks only, which lie outside the gated registers. That the gated registers are timed is shown by ``check_setup``, not by a comparison of their slacks.

Register ring
-------------

The ring is a daisy chain of the engines on ``ring_clk``, without flow control. Only one access may be outstanding on the whole ring. Your host must send its next request only after it has received the reply to the previous one. A node that has an access open, or is sending its reply, discards every byte that reaches it, so a second frame sent early is lost and is not forwarded. Each node forwards a frame one ``ring_clk`` cycle later, and a reply starts in the sixth ``ring_clk`` cycle after the last byte of its request (Interface, section Register ring).

Supply
------

The block has one supply pair, VDD and VSS. Its pins are the straps of its M9 mesh, and the top connects to these straps alone.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps, vertical, 1.6 um wide
     - Extent
   * - VDD
     - 39, left edges at x = 2.36 + 6k um (k = 0 to 38)
     - y = 2.151 to 181.449 um
   * - VSS
     - 39, left edges at x = 5.36 + 6k um (k = 0 to 38)
     - y = 2.151 to 181.449 um

Below the M9 straps, horizontal M8 straps of the same width and pitch, M7 straps every 25 um, M5 and M6 straps every 5.4 um and the M1 and M2 rails carry the supply down to the cells. The SRAMs are joined by the M5 straps across their M4 supply pins.

The block's drop was analysed with bumps placed over it as follows, and you must feed it the same way. Twenty bumps with 16 um pads stand on a 50 um pitch, five across and four up, with centres at x = 18.692 + 50i um and y = 16.8 + 50j um (i = 0 to 4, j = 0 to 3). A bump is VDD where i + j is even and VSS where it is odd. Each bump feeds the M9 straps of its own net under its pad. Feed it no more sparsely. A first grid of the block, with a sparse M8 and M9 mesh fed at a single point under each of 4 x 3 bumps, dropped 21.1% on VDD (Specification, section Static IR drop).

With those bumps as ideal sources, the base drops 1.67% (11.7 mV) on VDD and 1.72% (12.0 mV) on VSS at the typical corner (0.7 V, 75.3 mW with the workload's activity), worst at the west SRAMs (sign-off of the base). That leaves at least 1.28% of the 3% budget to the package and the top's own grid down to the bumps. The figures rest on the SRAMs' stated powers, so they are estimates.

Layers above the block
----------------------

No metal layer is free over the block. Signals and the clock use M1 to M7, and the supply uses M1, M2 and M5 to M9, with the M8 and M9 mesh covering the whole outline. The abstract therefore obstructs M1 to M9 over the whole outline, and only the pins and the M9 straps are open. Route your signals around the block. The bump layer above M9 holds the bumps that feed the block.

Base and ECO revision
---------------------

Two functional ECOs follow the netlist freeze (Specification, section ECO provisions). They change no port of the block, and they leave the macros, the power grid and the clock tree as they are.

- ECO A saturates an FP32 overflow at the flush to the largest finite value of its sign instead of infinity, and sets a sticky flag in bit 0 of register 0x04 (``OVERFLOW``), which you read and then clear by writing 1. The register reads as 0 in the base.
- ECO B takes a continue marker (code 2) of the open run's offset without a flush, so a run split across pair-list buffers is rounded once. Any other continue marker acts as offset start and sets bit 2 of ``ERROR`` (``CONTINUE_MISMATCH``). A buffer's first beat that holds such a continue and then a pair entry, and does not close the buffer, is taken in one cycle, so ``rb_tready`` stays high after it, and a run of one-pair entries keeps one pair a cycle across any number of buffers.

The revision with both ECOs is routed, and its views are built by the same target into ``build/handoff/eco_b/`` (``make handoff-eco-b``), with the LEF abstract and the Liberty files kept in ``handoff/eco_b/``. Its LEF abstract is the base's, line for line, so the pins, the outline, the obstructions and the supply straps are unchanged, and the ECOs left the clock tree and the grid as they were. ECO A adds 264 cells and removes 7, and ECO B adds 471 and removes 317, all inside the block. Its internal setup slack at SS is lower (+16.7 ps in the views' own session, against +41.9 ps for the base), on ECO B's logic from the gather's queue to ``rb_tready``, and hold at FF is +12.0 ps (base +12.4 ps). The port arcs of the two Liberty sets were not compared one by one, so take the revision's own views for the revision.

Revision C
----------

ECO C is cut on the routed revision with both ECOs by the same cone flow as ECO A and ECO B (Specification, section ECO C). It closes an empty run without a drain. Revision C is the revision to integrate from release 1.1 on, and its views are built by ``make handoff-eco-c`` into ``build/handoff/eco_c/``, with the LEF abstract and the Liberty files kept in ``handoff/eco_c/``.

What differs from the revision with both ECOs:

- Masks. ECO C adds 14 cells and removes 5. One of the added cells is a flip-flop (``u_gather.run_filled``), which is placed on an existing clock leaf and in an existing scan chain. The new cells are placed on free sites and the fillers around them are placed again, so the base layers change. No other cell is moved, and no spare cell is used. The 41 nets whose pins changed are routed again on M1 to M7, with vias V1 to V6. M8, M9, V7 and V8 are unchanged, as are the pins, the outline and the supply straps. The LEF abstract is that of the revision with both ECOs, line for line.
- Registers and counters. ``PERF_RUNS`` counts an empty run as before, two core cycles after its closing marker. ``PERF_BUSY`` no longer holds the 16 drain cycles of an empty run, and its lower bound is pairs plus 16 for each filled run. ``PERF_STALL_MAX`` can read below 16 where a filled run is followed by an empty one. ``STATUS.FLUSH_BUSY`` does not rise for an empty run. Bank contents, the gradient stream, ``ERROR`` and ``OVERFLOW`` are as in the revision with both ECOs.
- Throughput. On the testbench's workload, busy cycles fall from 10,993 to 10,529 (7,316 pairs, 216 offsets, 29 of them empty), and the largest offset stall stays at 20 cycles.
- Timing. In the views' own sessions, internal setup slack at SS is +2.9 ps (+16.7 ps for the revision with both ECOs) and hold at FF is +12.0 ps for both. The port arcs of the two Liberty sets were not compared one by one, so take revision C's own views for revision C.

The 1 GHz grade
---------------

The grade (level ``wge_1ghz``) is the block for the accelerator's faster grade, which runs ``core_clk`` at 1 GHz at the slow corner. It carries the function of revision C: its RTL is revision C's, synthesized and laid out again at 1.0 ns (runs/, 1 GHz grade trial and closure). Its views are built by ``make grade-handoff`` into ``build/grade/handoff/wge_1ghz/``, and the LEF abstract and the Liberty files are kept in ``handoff/wge_1ghz/``.

What differs from revision C:

- Pins and outline. None. The grade keeps the die of 237.384 x 183.600 um, every macro's place and the base's pin placement, and its LEF abstract is revision C's, line for line, so it drops into revision C's slot. Sign-off found no change of ports, pins, pin order or outline against routed revision C. The masks differ on every layer, since the cells are placed and routed anew.
- Clocks. ``core_clk`` has a period of 1.0 ns, and the bounds of the paths between ``core_clk`` and ``ring_clk`` are 1.0 ns. ``ring_clk`` and the scan shift stay at 100 MHz. Insertion delay at SS is 204.0 to 247.5 ps over every core sink (revision C 206.9 to 244.2 ps), with the SRAMs 19.4 to 33.0 ps before the register mean.
- Port budgets. They are unchanged, 500 ps into the fill inputs and ``grad_tready``, 560 ps into the rulebook inputs and 620 ps out of every output, because your neighbours' clock-to-output and the wires between the blocks do not shrink with the period. Inside the block that leaves less room than at 800 MHz: at SS, on sign-off's parasitics and with the grade's constraints in the layout program's timer, the worst port paths keep +42.5 ps (fill inputs), +32.9 ps (rulebook inputs, through the reader's skip decode), +109.6 ps (``grad_tready``), +67.2 ps (``rb_tready``), +116.3 ps (``fill_tready``) and +127.6 ps (gradient outputs). Sign-off's own worst setup path is the rulebook input path, at +35.7 ps.
- Timing. Sign-off gives setup slack of +35.7 ps at SS, +144.8 ps at TT and +201.9 ps at FF in the functional mode, and hold slack of +11.8 ps at FF. In the views' own sessions the worst setup slack at SS is +29.7 ps and the worst hold slack at FF +12.3 ps. The setup figure differs because the views' session times the inputs with an ideal transition and the router's parasitics (Views).
- Power. 94.6 mW at TT on the testbench's workload, of which the SRAMs take 72.0 mW (the specification's figures times 1.25, an estimate). Static IR drop is 2.15% of the supply (limit 3%), with the grid of the 800 MHz revisions.
- Function and throughput. Ports, registers and counters behave as in revision C, cycle for cycle in ``core_clk``. On the workload the block is busy for 10,529 core cycles and the largest offset stall is 20 cycles, as in revision C. Register accesses take the same number of ``ring_clk`` cycles as before, and so more ``core_clk`` cycles. Revision C's testbench passes at 1.0 ns, with its aims at register accesses derived from the two clock periods, and so do coverage (lines 100%, branches 99.2%) and the mutant check (90.0% of all, 90.0% of control), as on revision C at 1.25 ns (runs/, Aims at any core period, and skipped first beat of a continued buffer).

What you time differently: use the grade's own Liberty and hand-off constraints, at a 1.0 ns ``core_clk``. Do not scale revision C's views. The grade's shift-mode constraints hold the flip-flops' scan enables, not ``scan_en``, at 1 (Hand-off constraints).

Revision D
----------

Revision D (level ``wge_d``) is revision C with less cell area in a smaller outline, at 800 MHz. It is signed off (SIGNOFF PASS with ``--record``), and the figures below are from that run (runs/, skipped first beat of a continued buffer). Its views are built by ``make revd-handoff`` into ``build/revd/handoff/wge_d/``, the LEF abstract and the Liberty files are kept in ``handoff/wge_d/``, and its pins are listed at the end of this page (Pin table of revision D).

What differs from revision C:

- Outline and pins. The die is 234.576 x 181.440 um (42,561.5 um2), 2.808 um narrower and 2.160 um lower than revision C's. The pins keep revision C's edges and order, and their positions move with the edges, so revision D needs its own slot and its own pin table. Sign-off's frozen comparison with routed revision C finds 0 changes of ports and of pin order.
- Clocks. Insertion delay at SS is 216.2 to 246.7 ps over every core sink (revision C 206.9 to 244.2 ps), with the SRAMs 15.4 to 21.7 ps before the register mean.
- Port budgets. They are unchanged. At SS, on sign-off's parasitics and with the project's constraints, the worst port paths keep +232.7 ps (fill inputs), +257.6 ps (rulebook inputs), +209.2 ps (``grad_tready``), +219.8 ps (``rb_tready``), +315.7 ps (``fill_tready``) and +309.4 ps (gradient outputs). Revision C's rulebook inputs keep +16.9 ps by the same measure (Port budgets).
- Timing. Sign-off gives setup slack of +49.8 ps at SS in the functional mode, on the array's accumulate loop (revision C +17.0 ps), and hold slack of +11.9 ps at FF. In the views' own sessions the worst setup slack at SS is +39.6 ps and the worst hold slack at FF +12.3 ps. The setup figure is lower because the views' parasitics come from the router's extraction, and the hold figure differs because the views' session has no driving cell on the inputs (Views).
- Power. 74.9 mW at TT on the testbench's workload (revision C 75.3 mW), of which the SRAMs take 57.9 mW (the specification's figures, an estimate). The static drop is 1.63% on VDD and 1.63% on VSS (limit 3%), on revision D's own bump feed points, with the grid of the 800 MHz revisions.
- Function. Revision C's testbench passes on revision D's RTL in every one of its 12 runs, and the busy and stall figures are revision C's (10,529 cycles, 20 cycles).

Open items
----------

- Nothing is open in sign-off: the base, ECO A, the revision with both ECOs, revision C, the 1 GHz grade and revision D each passed sign-off on these layouts (SIGNOFF PASS with ``--record``). Revision D's area stays 2.3% below revision C's against the 10% aimed at. The items below are limits of the views and of what was run, not failures.
- The project's own shift constraints still hold ``scan_en`` at 1 on the port, so in a plain OpenSTA session they leave the registers behind the clock gates unconstrained. Time the shift mode with the hand-off shift files, which hold the flip-flops' scan enables instead (Hand-off constraints).
- The views carry no reset exception, and their output and clock-tree arcs carry no derate. Both must come from your constraints (Views).
- The block has not been timed flat inside a top. Hold at FF has 12.1 ps to spare in the routed base (sign-off of the base), so check hold flat with the netlist and parasitics once the top exists.

Pin table
---------

.. include:: pin_table.rst

Pin table of revision D
-----------------------

.. include:: pin_table_wge_d.rst
