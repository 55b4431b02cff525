Routed layout at RTL freeze
===========================

``make`` rebuilt the block on 8 threads from commit 1238bc9 in about
14 minutes: the frozen RTL, the outline fixed at 308.88 x 154.44 um and the
power grid's via arrays cut to four. The layout before it (route-1, commit
8b1bc22) had the same RTL and five-cut arrays. The change of the grid alone
moved placement, since the placer sees the stacks, so every later figure
moved with it.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (8b1bc22)
     - route-2 (1238bc9)
   * - placed setup WNS at SS, ideal clocks, before repair
     - -38.8 ps
     - -36.4 ps (TNS -0.35 ns)
   * - routed setup at SS, TT, FF
     - +2.1, +99.8, +144.1 ps
     - +6.4, +102.2, +137.4 ps
   * - routed hold at SS, TT, FF
     - +20.5, +16.0, +9.8 ps
     - +27.9, +17.5, +8.1 ps
   * - shift mode setup at SS
     - +72.8 ps
     - +78.9 ps
   * - router DRC, opens
     - 0, 0
     - 0, 0
   * - wire length (M2 to M7)
     - 972,966 um
     - 969,638 um
   * - cells, taps and SRAMs over the core
     - 70%
     - 69.6%
   * - clk flop arrival at SS, spread
     - 251.5 to 286.7 ps, 35.3 ps
     - 246.4 to 311.2 ps, 64.9 ps
   * - clk insertion delay at SS, early to late derate
     - 229.3 to 314.3 ps
     - 227.9 to 333.8 ps
   * - reg_clk flop arrival at SS, spread
     - 220.0 to 232.0 ps, 12.0 ps
     - 193.4 to 200.2 ps, 6.8 ps

The slacks come from the final reports on extracted parasitics, one corner a
session (``reports/func_summary.rpt``, ``shift_summary.rpt``), and the
clock figures from the project's own clock report
(``reports/clock_report.rpt``). The routed-design gate passed all eight
items on route-2:

::

  PASS  route_setup: worst setup slack +6.4 ps (func slow), 6 modes and corners
  PASS  route_hold: worst hold slack +8.1 ps (func fast), 6 modes and corners
  PASS  route_unconstrained: no unconstrained endpoint in 6 modes and corners
  PASS  route_sdc: no timer warning in the 6 sessions that read the constraints
  PASS  route_placement: 0 placement faults
  PASS  route_supply: 378116 supply pins on their nets, grids of VDD, VSS connected
  PASS  route_unrouted: 95523 signal nets routed, 0 opens (0 wiring faults of any kind)
  PASS  route_drc: 0 router DRC violations

The scan shift simulation passed all 16 chains. The flops' arrival spread
grew from 35 to 65 ps. We have not traced the cause, which lies in the tree
or in its repair. Setup and hold still met at every corner, and the port
registers' skew is judged by the sign-off run. Hold repair inserted 4,510 buffers after the
tree, 3,030 on the global routes and 22 on the extracted routes. The global
route log reports an overflow of 863 on four nets after the incremental
reroute of the hold buffers and no figure after its reroute passes. The
detailed route then finished with no violation and no open, which the gate
checks, but the final overflow figure was not read.
