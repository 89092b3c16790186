First whole sign-off
====================

The sign-off command ran with every check on the routed design of commit be0f4a7, after ``make signoff`` had rebuilt it from a clean checkout (layout to GDS in about 3 minutes, then the four-state and scan shift checks). It took about 14 minutes and ended in SIGNOFF FAIL: 28 checks passed, and ``ir`` and ``record`` failed. ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` have nothing to judge in this design.

Report lines
------------

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    9 of 9 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 21.149 % (at most 3), 148 mV at u_gradient_0.u_sram (10.52, 23.328)
          fail drop/VSS: 9.9383 % (at most 3), 69.6 mV at u_gradient_0.u_sram (10.52, 22.944)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for wge: run once with --record, and commit it

.. list-table:: Timing by mode and corner (ns), from the run's figures
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.046
     - +0.345
     - +0.408
     - +0.017
     - +0.011
     - +0.007
   * - shift
     - +0.289
     - +0.414
     - +0.480
     - +0.017
     - +0.011
     - +0.007

No slack is negative, so the total negative slack is 0 in every mode and corner. The DRC deck found no marker beyond the 14 rules that stock blocks also break (40,672 such markers, in the 92 windows checked), LVS passed with the SRAMs as black boxes, and the router's checker found no violation. ASAP7 has no antenna rules. Power on the workload was 75.2 mW at the typical corner, 57.9 mW of it in the macros (their stated powers).

Static drop
-----------

The drop map showed every cell 80 to 150 mV below the supply, worst in the south row and at the southwest tile SRAM, and best at the centre. That pointed at the top of the grid, not at the rails or the macro straps. Each of the 4 x 3 bumps fed one 1.6 um point of its net's M9 strap, M9 had one strap pair under each bump column (50 um apart) and M8 a pair every 25 um, so the current of a sixth of the block spread from one point through a sheet of about 4 ohms a square. The corners of the die also lay 40 to 60 um from a bump of one net.

M8 and M9 carry no signals, so the fix was to fill them: 1.6 um straps with a VDD and VSS pair every 6 um on both layers, each bump feeding its own net's straps under its 16 um pad, and a 5 x 4 bump array that fills the die. Timing, cells and routing below M8 did not change.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - be0f4a7, sparse mesh, 12 bumps, one point each
     - 21.15% (148 mV)
     - 9.94% (69.6 mV)
   * - Dense mesh, 12 bumps, pad feed
     - passed
     - 3.02% (21.1 mV)
   * - 2202a5d, dense mesh, 20 bumps, pad feed
     - 1.63% (11.4 mV)
     - 1.96% (13.7 mV)

The middle row is a check of the drop alone (``--only power,ir``) on a layout that had the dense mesh and the old bump array. The worst point of both later runs stays at the west SRAMs, which are fed through M5 straps from the edge of the die. The record of figures was written by the next whole run, with ``--record``.

The next whole run, on commit 2202a5d rebuilt from a clean checkout, is in the sign-off pass record.
