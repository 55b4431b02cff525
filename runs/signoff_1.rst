First full sign-off run
=======================

The whole sign-off command ran on the routed layout that ``make`` built from
commit 8b1bc22, with the crossing entries of commit 38d3d7b added to the
configuration (``signoff run signoff/aoa.toml -j 4``, 46 minutes, about
36 GB at its peak). The verdict was SIGNOFF FAIL: 24 checks passed, five
failed and five had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack
     - pass, 36 of 36
     - setup +8.3 ps at SS (dsp_inv_tdata[203] to u_dsp.head), hold +7.0 ps at FF
   * - clocks
     - pass, 16 of 16
     - port skew 16.0 ps of 35.5 at SS, clock-pin slew 51.9 ps of 60 at TT
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - 73,250 timed endpoints, 14 exceptions
   * - equiv, rtl, structure, size, crossings
     - pass
     - 70,893 logic cells of 160,000, 978 crossings all listed
   * - placement, macros, grid, routing, lvs
     - pass
     - 0 router violations, 0 opens of 96,446 nets
   * - bench, coverage, mutants
     - pass
     - lines 99.8%, branches 99.8%, mutants 26 of 30 and 18 of 20
   * - gatesim
     - fail, 12 of 24
     - every run on the final netlist stops at scan_out
   * - power, ir
     - error
     - the workload stops at scan_out on the final netlist
   * - drc
     - fail
     - 9,430 M5.W.3 markers
   * - record
     - error
     - no row in runs/signoff.csv yet

Lines from the report:

::

  PASS  slack        36 of 36 items passed, 625 s
  PASS  clocks       16 of 16 items passed, 1981 s
  FAIL  gatesim      12 of 24 items passed, 1838 s
        fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
        BENCH FAIL, after: ERROR at 3.901 ns: scan_out is ffef, not tied low
  FAIL  drc          3 of 4 items passed, 2571 s
        fail rule/M5.W.3: 9430 of 'M5 horizontal width may not be an even
        integer multiple of its minimum width' at (68.34, 95.01) ...
  SIGNOFF FAIL aoa (not signed off): 24 passed; failed: gatesim, power, ir,
  drc, record

Causes and fixes
----------------

The testbench required scan_out to read 0 in functional operation. That
holds for the RTL, which ties the outputs low, but on the final netlist each
scan_out is driven by the last flop of its chain. The interface leaves
scan_out unspecified while scan_en is low, so the check goes from the
testbench. The synthesized netlist, which has no chains yet, passed all
twelve runs.

The M5.W.3 markers sit on the M5 pads of the power grid's via stacks under
the M9 straps. Five cuts at 0.114 um make a 480 nm pad, ten times the M5
minimum width, which the deck forbids. Arrays of four cuts give 366 nm on M5
and 374 nm on M7, which we checked in a power-grid run of the new script.

The deck ran on 100 of the die's 496 windows, as the command draws them, so
a clean DRC result stands for that sample only.
