1 GHz grade closure
===================

The grade of the trial record, taken on to GDS by ``make grade`` (commit bbe1d56; no layout input changed after it) and signed off by ``signoff run signoff/wge_1ghz.toml --record``. Its RTL is revision C's, unchanged, and the layout needed no repair beyond the flow's own: the clock tree, timing and hold repair, routing, the routed repair and the fill ran as for the base, with the 800 MHz outline, macros and pins kept.

.. image:: 13-grade-closure.png
   :width: 600

The picture is the routed grade. It cannot be told from the routed base at this scale: the same macros, the array in the strip between the tile and bank columns, the flush and readout between the east banks.

Before and after
----------------

Setup at SS and hold at FF in the functional mode, in ps. The placement figures use ideal clocks and placement parasitics; the routed figures are the flow's own report on extracted parasitics; sign-off extracts its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement
     - Routed (flow)
     - Sign-off
   * - Setup WNS at SS
     - +51.0
     - +38.6
     - +47.5
   * - Setup TNS at SS
     - 0
     - 0
     - 0
   * - Hold WNS at FF
     - -12.5 (before the tree and hold repair)
     - +12.3
     - +12.0
   * - Shift-mode setup WNS at SS
     - +145.6
     - +118.0
     - +122.0
   * - Endpoints under 0, 100 and 250 ps of setup slack
     - 0, 569, 4,484
     - 0, 944, 4,769
     - not counted
   * - Cells (without taps and fillers)
     - 71,983
     - 73,622
     -
   * - Cell area (um2)
     - 9,495.6
     - 9,679.9
     - 9,679.9
   * - SLVT share of cells
     - 10.2%
     - 11.2%
     -
   * - Global route overflow, router DRC markers
     - not judged
     - 0, 0
     - DRC 0

Sign-off figures by mode and corner (worst slack over register and port paths, ps; TNS is 0 everywhere, since no slack item is negative):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - Functional
     - +47.5
     - +158.2
     - +197.9
     - +35.2
     - +20.8
     - +12.0
   * - Shift
     - +122.0
     - +219.8
     - +270.3
     - +35.2
     - +20.8
     - +12.0

The worst functional path at SS is still the accumulate loop (``g_row[6].g_column[3].u_mac.position[2]`` to ``sum[39]``), and the worst hold at FF a scan input in the rulebook. In the flow's report on the routed design (``build/grade/layout/route/slack_by_unit.tsv``), the port paths keep +173.2 ps (fill inputs), +102.6 ps (rulebook inputs), +67.3 ps (``grad_tready``) and +63.5 ps (``rb_tready``, the worst output), with the requirement's budgets. Sign-off gives the worst output +80.8 ps at SS.

Other results of the sign-off run:

- Clock: insertion delay 199.4 to 229.4 ps over every core sink (own check, limit 350), register skew 21.5 ps, the SRAMs 12.0 to 20.8 ps before the register mean. Sign-off's clocks check passed (latency 203.7 ps at SS, port skew 11.4 ps).
- Power at TT on the bench's workload: 94.2 mW, of which the SRAMs 72.0 mW (the specification's figures times 1.25, an estimate) and leakage 1.4 mW. Static IR drop 2.08% on VDD and 2.14% on VSS (limit 3%).
- Equivalence: the routed netlist is proved equal to the grade's RTL by the flow's proof, and sign-off's rtl and equiv checks proved 9,233 registers' next states and 269 outputs.
- Frozen against routed revision C: 0 changes of ports, pins, pin order and outline. The LEF abstract is revision C's, line for line.
- Workload: 10,529 busy cycles for 7,316 pairs and 216 offsets (1,971 under the bound), largest offset stall 20 cycles, as in revision C.
- The planted fault of the gather restarting late fails the workload run (``PERF_STALL_MAX`` 27).
- Own checks (``make grade-checks``): four-state reset checks of the RTL and routed netlist, with ``u_gather.run_filled`` watched, and the scan shift through all nine chains (9,237 flops) passed, each with its bad inputs failing.
- Hand-off constraints (``make grade-handoff-sdc-check``): passed, with its nine bad inputs failing. The grade's own shift constraints already set the case value on the flip-flops' scan enables, so ``check_setup`` finds nothing with them or with the hand-off shift files, and no clock gate loses its CLK to GCLK arc. The hand-off shift files' worst slacks lie within 1.4 ps (setup) and 0.3 ps (hold) of sign-off's at every corner (SS setup 122.5 against 122.0 ps, FF hold 12.3 against 12.0 ps).

Open
----

Sign-off ended in SIGNOFF FAIL on bench, coverage, mutants and gatesim, all from three bench runs that fail at 1.0 ns: ``empty_runs`` (seed 2), ``overflow_flag`` (seed 9) and ``empty_core_reset`` (seed 11). The other nine runs pass, the workload among them. Each of the three aims a register access or a reset at a core-cycle delay from a ring edge, counted for 8 core cycles a ring cycle. At 1.0 ns a ring cycle is 10 core cycles, so the aims land in another phase of the crossing. ``make grade-access-probe`` shows it for the core resets of ``access_core_reset``: on the grade's RTL with revision C's bench all seven aims are in their phase at 1.25 ns and the bench passes, and at 1.0 ns the reset aimed at the ring's sampling of the acknowledge comes before the ring side has sampled it (ring side 00), so the reply's status 1 is the right one for that phase. The overflow and empty-run windows were read in the bench's code, not probed. Run alone in the simulator on the grade's RTL and revision C's bench, each of the three runs passes with ``+period_ns=1.25`` and fails with ``+period_ns=1`` with the same first error as in sign-off. The bench is locked for this work, and the failing runs are listed in tb/pending with these reasons. Coverage and mutants cannot run while a run fails, so they have no figures at 1.0 ns. The grade's RTL is revision C's, on which both passed at 1.25 ns in release 1.1.

The record (``--record``) wrote the run's 18 main figures to runs/signoff.csv.
