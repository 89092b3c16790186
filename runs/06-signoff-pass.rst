Sign-off pass
=============

Commit 2202a5d, cloned into an empty folder and rebuilt with ``make layout xcheck scan-shift`` (layout to GDS, the four-state reset check and the scan shift through all nine chains, each with its bad inputs failing), then ``signoff run signoff/wge.toml --record``. The run ended in SIGNOFF PASS: 29 checks passed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge (``record`` wrote runs/signoff.csv in this run). The design is one flat level, so no flat-timing script is needed.

.. image:: 06-signoff-pass.png
   :width: 600

::

  PASS  slack        36 of 36 items passed, 344 s
  PASS  ir           2 of 2 items passed, 752 s
  PASS  drc          3 of 3 items passed, 530 s
  PASS  lvs          7 of 7 items passed, 334 s
  PASS  gatesim      20 of 20 items passed, 292 s
  PASS  faults       1 of 1 items passed, 43 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func and shift
     - +46.4 ps, +283.2 ps
   * - Hold slack at FF, func and shift
     - +7.6 ps, +7.6 ps
   * - Static drop, VDD and VSS (typical corner, 75.2 mW)
     - 1.63% (11.4 mV), 1.96% (13.7 mV)
   * - Clock latency and skew (sign-off's figures)
     - 206.5 ps, 22.4 ps
   * - Core insertion delay, every sink with the SRAMs (own check)
     - 199.9 to 234.0 ps
   * - Port register skew
     - 12.1 ps
   * - Clock slew at the registers (typical)
     - 42.1 ps
   * - DRC markers beyond the stock rules, router violations
     - 0, 0
   * - Placed cells, synthesized cells
     - 71,965, 66,307
   * - SLVT share
     - 3.9%

The hold margin of 7.6 ps is thin and the SRAM clock leads (12 to 20 ps) are below the planned 20 to 30 ps. The power and drop rest on the SRAMs' stated powers and their typical-only views, so they are estimates. The ECOs, spare cells and hand-off views are not built yet.

Repeat on a new machine
-----------------------

On 2026-12-22 the machine was replaced and ``build`` started empty. ``make signoff`` at commit 4464acd (whose design files are those of 2202a5d) rebuilt synthesis, the layout to GDS, the equivalence proof, the four-state check and the scan shift, then ran the whole sign-off. It ended in SIGNOFF PASS with 30 checks passed; ``record`` compared the 20 figures of runs/signoff.csv and all matched, so the layout repeats exactly with the pinned thread counts. ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` had nothing to judge. A clean clone then ran ``.ci/run`` with an empty HOME: 9 passed, 0 failed.

::

  check_clock: core_clk, 9119 sinks, insertion delay 199.9 to 234.0 ps (limit 350)
  check_slvt: SLVT share 3.9%, limit 35%
  SCAN SHIFT PASS: 9 chains, 9218 flops, 4812 shifts each
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS wge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
