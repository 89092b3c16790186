Closure of the base revision
============================

The base that both ECOs are cut on. Against the signed-off design of commit 2202a5d, four things changed in the flow: the M5 strap offset of the power grid, 200 ECO spare cells, the scan chains reordered by clock leaf after the tree, and a routed hold margin of 10 ps in place of 5. The RTL is unchanged (commit 66f2c92). The layout figures below come from ``make layout`` at commit bab561c, which commit a975e08 repeated with only the spare tie nets renamed, and the sign-off figures from the whole sign-off run at a975e08 given at the end.

.. image:: 07-closure.png
   :width: 600

Power grid at the west SRAMs
----------------------------

With the M5 straps at an offset of 0.3 um, pdngen reported 110 failed M4 to M5 vias, 55 on each of the two mirrored 256x64 SRAMs at x = 2.16 um (``u_feature_0`` and ``u_gradient_0``), all at x = 18.792 to 18.832 um::

  violation type: Build - sram - u_feature_0.u_sram - M4 -> M5
        srcs: net:VSS
        bbox = (18.7920, 138.2400) - (18.8320, 138.3360) on Layer -

The macro's M4 supply bars end 0.048 um inside its edge, at x = 18.832 um, and a VSS strap ran from 18.792 to 18.912 um, so it overlapped each bar by only 40 nm, too little for a via. Mirroring does not move the bars, which are symmetric in the macro. The cause is the strap pitch against the macro's edge. Offsets from 1.31 to 2.59 um put no strap of either net across a bar end of any of the 10 SRAMs, and the grid now uses 1.95 um.

The floorplan stage now fails on any failed via, and checks by query on the database that every supply shape of every SRAM holds a via of its own net from its own layer (``flow/grid_check.tcl``, report ``grid_macros.rpt``). The check was run on the old floorplan database first and failed there on the 110 vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 offset 0.3 um
     - M5 offset 1.95 um
   * - Failed vias
     - 110
     - 0
   * - SRAM supply shapes reached by a via of their own net
     - 1148 of 1148
     - 1148 of 1148

Hold
----

The hold report of the routed design (``flow/hold_report.tcl``) groups the hold buffers by the worst hold path through each one, in the functional mode, or in the shift mode where a buffer has no functional path. Before the change, 3,248 buffers were inserted. The first two columns were counted by an earlier form of the report, which timed the shift mode without its wires and so found no shift path for the last row's buffers; the closure column is from the report as committed, which gives those three buffers to the ports.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (2202a5d)
     - Scan by leaf, margin 5 ps (trial)
     - Closure (bab561c)
   * - Scan links (QN to SI)
     - 1,991
     - 253
     - 592
   * - Ports (input or output port at an end)
     - 638
     - 637
     - 761
   * - SRAM inputs
     - 537
     - 577
     - 617
   * - Other register paths
     - 79
     - 67
     - 146
   * - Crossings between the clocks
     - 1
     - 0
     - 2
   * - No functional hold path, and none found in shift mode
     - 2
     - 1
     - 0
   * - All
     - 3,248
     - 1,535
     - 2,118
   * - Hold WNS at FF in the layout's report
     - +7.8 ps
     - +7.7 ps
     - +12.3 ps

The worst path before the change was a scan link, ``u_array.gradient_significand[20]`` to the SI of ``u_array.g_row[2].g_column[6].u_mac.sum[22]``, with the launch clocked at 114.2 ps and the capture at 128.9 ps. A link has no logic between QN and SI, so its slack is the flop's clock-to-output (31 ps at FF) less the hold time (7 ps) and the 10 ps hold uncertainty, about 14 ps, less the skew between the two flops. On the tree before repair, none of the 6,500 links whose two flops shared a leaf was under 10 ps, while 1,336 of the 2,708 links between leaves were, and 187 were negative. The chains were stitched by place before the tree existed. Once the tree is built, ``flow/scan_restitch.tcl`` now puts each chain's inner flops in order leaf by leaf, keeping each chain's flops, head and tail and the synchronizer pairs. Links between leaves fell from 2,670 to 455.

With the scan links mended, the routed repair margin went from 5 to 10 ps. The remaining weakest hold paths are same-leaf scan links at their intrinsic slack of about 12 ps, so the margin no longer decides the worst path. The margin costs about 580 buffers against the trial at 5 ps.

The largest class is now the ports. Their minimum input delay is 0 at the mean register arrival (the interface's budgets), and a capture register on a leaf later than the mean needs its hold time and the 10 ps uncertainty from the port buffer alone, so most data inputs of ``fill_tdata`` and ``rb_tdata`` take one buffer. That cost belongs to the budget and is left as it is.

The SRAM clock pins sit on leaves of their own and are clocked 10.2 to 20.2 ps before the mean register arrival (226.5 ps), against the 20 to 30 ps that the specification planned. A trial moved each SRAM clock pin one level up the tree (onto the net that drives its leaf buffer). Once routed, the SRAMs came 0.5 to 45 ps early, the other registers 9 ps later on average (mean 229.9 ps), and the hold buffers on SRAM inputs rose from 577 to 931, most of them on the bank SRAMs, whose pins had slowed the upper level. The trial was dropped, and the specification (Floorplan) now gives the lead as the tree sets it, with this reason. Setup into the SRAMs has over 500 ps to spare at SS, so the lead is not bounded by setup.

Worst paths
-----------

The ten worst hold paths at FF are the same in both modes, and so are the functional setup paths at SS (``worst_paths.tsv``, each mode timed by its own scenes):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - What limits it
   * - setup
     - +47.9, +50.3, +53.3, +55.4
     - ``u_flush.g_add[3].u_add.aligned[0]``
     - ``u_flush.g_add[3].u_add.leading_zeros[1]``, ``[4]``, ``[2]``, ``[3]``
     - the FP32 adder's leading-zero count over the aligned sum, in one stage
   * - setup
     - +54.1, +56.7, +57.4
     - ``u_flush.g_add[1].u_add.subtract_2``
     - ``u_flush.g_add[1].u_add.leading_zeros[2]``, ``[3]``, ``[4]``
     - the same stage in lane 1, from the subtract flag
   * - setup
     - +54.1, +56.5, +56.6
     - ``u_array.g_row[4].g_column[5].u_mac.position[2]``, ``g_row[3]`` and ``g_row[1]`` ``position[0]``
     - ``sum[62]`` of the same elements
     - the accumulate loop: alignment shift and 64-bit add in one cycle
   * - hold
     - +12.3 to +12.5
     - ``u_mac.product[0]``, ``sum[41]``, ``product[6]``, ``product[3]``, ``sum[9]``, ``sum[45]``, ``sum[21]`` of seven elements, ``u_fill.tile_enable[1]``, ``u_readout.skid_data[183]``
     - the SI of the next flop in the chain, on the same leaf
     - a direct QN to SI link: clock-to-output against hold time and uncertainty
   * - setup, shift mode
     - +251.4
     - ``core_rst_n``
     - ``u_ring.u_core_reset_to_ring.first_stage``
     - the reset port's data budget in shift mode, which must reach the other domain's synchronizer within 1.25 ns
   * - setup, shift mode
     - +508.1 to +564.2 (nine paths)
     - ``u_ring.access_address[6]``
     - ``u_regs.access_read_data[24]``, ``[3]``, ``[8]``, ``[14]``, ``[27]``, ``[31]``, ``[0]``, ``[21]``, and ``ring_rst_n`` to ``u_regs.u_ring_reset_to_core.first_stage`` (+522.0)
     - the register read mux from the ring's held address, timed as a single-cycle path when both clocks run at 10 ns in shift

ECO spares
----------

``flow/spares.tcl`` places 200 spare cells (186 logic cells and 14 flip-flops) after global placement, each group at the centre of the cells that its ECO changes, found by name. The sizes are derived in the specification (ECO provisions). Inputs are tied low through TIELO cells, eight inputs a tie, outputs are open, and the logic cells and ties are marked dont_touch, so repair keeps them. The flip-flops are left free: each is clocked from the clock net of its group's registers (the flush's gated clock for the lanes, ``core_clk`` for the others), the tree puts it on a leaf, and the stitching takes it into a chain. Every spare keeps two free sites on each side through every legalization.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Cells (flip-flops)
     - Box (um)
     - Free sites in the box, after fill
   * - ``flush_lane_0``
     - 155.9, 67.9
     - 32 (2)
     - 150.95, 63.42 to 161.27, 71.85
     - 4,705 of 5,921
   * - ``flush_lane_1``
     - 161.3, 86.1
     - 32 (2)
     - 156.46, 81.78 to 166.84, 90.21
     - 3,016 of 5,952
   * - ``flush_lane_2``
     - 131.3, 83.5
     - 32 (2)
     - 126.49, 79.08 to 136.81, 87.51
     - 3,740 of 5,921
   * - ``flush_lane_3``
     - 163.5, 108.8
     - 32 (2)
     - 158.68, 104.19 to 169.05, 112.62
     - 3,059 of 5,952
   * - ``registers``
     - 85.5, 177.8
     - 28 (4)
     - 80.48, 172.77 to 90.21, 181.74
     - 2,948 of 5,760
   * - ``gather``
     - 32.5, 97.7
     - 31 (1)
     - 27.62, 93.12 to 37.61, 101.55
     - 2,219 of 4,960
   * - ``drain``
     - 120.2, 103.8
     - 13 (1)
     - 115.37, 99.60 to 125.80, 106.68
     - 2,865 of 5,018

Fillers count as free, because an ECO removes them first. The equivalence proof of the routed netlist passes with the spares in (``make equiv-final``), and the scan shift simulation passes through all nine chains with the 14 spare flip-flops in them (9,232 flops).

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2202a5d
     - bab561c
   * - Setup WNS at SS, func (layout report)
     - +43.0 ps
     - +47.9 ps
   * - Hold WNS at FF, both modes (layout report)
     - +7.8 ps
     - +12.3 ps
   * - Hold buffers
     - 3,248
     - 2,118
   * - Cells, without taps and fillers
     - 71,965
     - 71,046
   * - Cell area
     - 9,569.8 um2
     - 9,493.4 um2
   * - Scan flops
     - 9,218
     - 9,232
   * - Core insertion delay, every sink (own check)
     - 199.9 to 234.0 ps
     - 206.4 to 238.4 ps
   * - SLVT share
     - 3.9%
     - 4.2%

Rebuild by content
------------------

The stage stamps used to hash the RTL list with absolute paths, which a stage's own target-specific variables leaked into, and several targets depended on script dates. The stamps now hash file contents and settings only, and every target that reads a script or a constraint file depends on a content stamp of it. A second checkout at another path, with its build folder linked to the same folder, ran ``make layout`` and reran no stage (see the end of this record). The same property let the closure run start from a copy of the trial's build folder: after a comment changed in ``flow/cts.tcl``, the tree stage reran and gave the same database, and the routing stage, whose inputs had the same content, did not rerun.

A clone of commit a975e08 at /work/other, with ``build`` linked to the same folder as this checkout's, ran ``make layout``. Make started no stage: the first command it ran was the layout target's own check script, and the log holds no line of synthesis, the floorplan, placement, the tree, routing, the GDS merge, the pictures, the reports or the equivalence proof::

  python3 scripts/check_flow.py --summary build/layout/route/final.summary ...
  check_flow: setup WNS 47.9 ps (stage target -62), TNS 0.0 ps; hold WNS 12.3 ps at the fast corner
  ...
  check_floorplan: PASS

Sign-off
--------

``make signoff`` at commit a975e08 rebuilt the layout from placement on (the synthesis and floorplan stages had the same inputs as the trial before it and were kept), ran the four-state check and the scan shift through all nine chains with their bad inputs, and then ``signoff run signoff/wge.toml --record``, which renewed runs/signoff.csv. The run was in the working checkout, not a clean clone. It ended in SIGNOFF PASS::

  PASS  bench        16 of 16 items passed, 121 s
  PASS  crossings    9 of 9 items passed, 274 s
  PASS  equiv        6 of 6 items passed, 341 s
  PASS  mutants      2 of 2 items passed, 390 s
  PASS  gatesim      24 of 24 items passed, 615 s
  PASS  lvs          7 of 7 items passed, 768 s
  PASS  slack        36 of 36 items passed, 994 s
  PASS  drc          3 of 3 items passed, 1358 s
          note: 50506 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1615 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2202a5d (sign-off pass)
     - a975e08
   * - Setup slack, func at SS, TT, FF
     - +46.4, +342.8, +406.8 ps
     - +54.6, +388.5, +470.1 ps
   * - Setup slack, shift at SS, TT, FF
     - +283.2, +408.9, +474.7 ps
     - +253.0, +387.5, +463.3 ps
   * - Hold slack, func and shift at SS, TT, FF
     - +20.2, +13.1, +7.6 ps
     - +35.1, +20.5, +12.0 ps
   * - Static drop, VDD and VSS (typical, 75.2 mW)
     - 1.63%, 1.96%
     - 1.67% (11.7 mV), 1.72% (12.1 mV)
   * - Port register skew at SS, core_clk
     - 12.1 ps
     - 8.9 ps
   * - Die area (goal 43,500 to 43,600 um2)
     - 43,583.7 um2
     - 43,583.7 um2
   * - DRC markers judged, LVS opens and shorts, router violations
     - 0, 0 and 0, 0
     - 0, 0 of 76,037 and 0, 0

The worst hold path at FF in sign-off is a scan link in the lane-3 adder, ``u_flush.g_add[3].u_add.a_over_b[5]`` to the SI of ``a_over_b[6]`` (+12.0 ps), and the mutants check still counts the three survivors, since it runs only the testbench: their answers (two proofs and a carry test) are in tb/README.rst.

Repeat from a clean checkout
----------------------------

A clone of commit 2f406b0 into an empty folder, with an empty build folder, ran ``make signoff``: synthesis, the layout to GDS with its own checks, the four-state check and the scan shift with their bad inputs, then ``signoff run signoff/wge.toml``. Every stage came out as above (route stage: setup WNS 39.1 ps and hold WNS 9.8 ps at global routing, as in the run before), and the run ended in SIGNOFF PASS with all 20 recorded figures equal::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
