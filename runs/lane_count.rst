Lane count from the first synthesis
===================================

The lane count is the block's sizing parameter. We synthesized the whole
block at the slow corner with the flow's synthesis script at 709.2 ps, once
with LANES = 16 and once with LANES = 8, on the RTL of commit 225135c (only
the package parameter changed).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, with macros)
     - estimated slack
   * - 16
     - 90,501
     - 19,098
     - 30,896
     - -21 ps
   * - 8
     - 74,225
     - 16,583
     - 28,625
     - -18 ps

The placement of the 16-lane netlist (same commit) held 96,328 standard cells
without taps, 6.4% over the synthesized count. At that ratio 8 lanes place
to about 79,000 cells and 16 lanes to about 96,000, so 8 lanes come nearest
the estimate of 80,000 placed cells, and the block is built with 8. A point
then takes four passes of 32 rows, 128 cycles, against the specification's
132 at 8 lanes. The testbench's workload measured 128.34 cycles a point at 8
lanes on the same RTL (64.17 when scaled to 16 lanes, against 66).

The 16-lane netlist is the one the first placement record describes. The
figures above are from synthesis estimates and one placement, not from a
routed layout.
