Trial synthesis
===============

The first synthesis of the whole RTL at full size, with ``ARRAY_COLUMNS`` = 8, against the functional constraints at 1.25 ns (SS). It was made at commit 8b6a08e with ``make synth`` and counted by unit with ``scripts/unit_counts.py``. Areas are Liberty areas before the scan flip-flops are swapped in.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - u_array
     - 49,103
     - 5,567
     - 5,935.3
   * - u_flush
     - 9,711
     - 2,068
     - 1,424.3
   * - u_readout
     - 2,029
     - 579
     - 334.0
   * - u_regs
     - 1,155
     - 247
     - 157.9
   * - u_fill
     - 948
     - 321
     - 162.6
   * - u_gather
     - 615
     - 196
     - 92.3
   * - u_rulebook
     - 401
     - 128
     - 64.9
   * - u_ring
     - 427
     - 106
     - 61.4
   * - bank wrappers (four)
     - 1,074
     - 0
     - 95.2
   * - top level, other wrappers and reset synchronizers
     - 844
     - 6
     - 44.0
   * - Total
     - 66,307
     - 9,218
     - 8,372.6

The ten macros add 9,783.5 um2 (LEF outlines).

The count is 28% above the customer's estimate of 52,000 cells and about 10% above the plan's count by unit of 58,000 to 60,000. The array alone is 49,103 cells, about 770 per element, against the plan's 5,700 per column. The specification's sizing section takes 66,307 as the design's size, and the array keeps its 8 columns, because 6 columns would halve the pair rate that the throughput requirement needs. The sign-off ceiling of 104,000 placed cells, with 1.5 times that for the synthesized netlist, leaves room.

The synthesis estimate of slack before placement, with ideal clocks and wires by fan-out, was -170 ps. It is not used for any decision. Placement with timing repair on the same netlist is in the trial placement record.
