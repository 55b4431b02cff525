Design mix and the picture by unit
==================================

The routed layout of route_2 (commit 1238bc9) has no SLVT cells, all 17,065
flops on the 16 scan chains, and 93.8% of its flops behind a clock gate.
These figures come from ``make design_mix``, run on one thread on a copy of
that build's final netlist, DEF and scan chain file. The target writes
``reports/design_mix.rpt`` and fails where the SLVT share of the logic cells
exceeds ``SLVT_MAX_SHARE`` (25%), where a chain does not trace as stitched,
or where a flop's clock does not lead back to ``clk`` or ``reg_clk``.
``make all``, and with it ``make signoff``, runs it.

What is counted
---------------

The Vt comes from the suffix of the cell name (_SL, _L, _R). Fill, decap and
tap cells are counted apart from the logic cells, because they take up
whatever area routing leaves and would dilute the share. The limit applies
to the logic cells. Tie cells and clock buffers count as logic.

A flop is an SDF* cell (scan flop) or a DFF* cell (plain flop, with or
without asynchronous set and reset). Latches (DHL*, DLL*, where a lockup
latch would show) and clock gates (ICG*) are listed but are not flops. A
flop is on a scan chain when the trace from ``scan_in[n]``, through buffers
and inverters from each QN to the next SI pin, reaches it before
``scan_out[n]``. Each chain must match the length and the first and last flop
that the stitch wrote into ``3_2_scan_chains.chains``, and no flop may sit on
two chains.

A flop is behind a clock gate when the walk back from its CLK pin, through
buffers and inverters, passes the GCLK output of an ICG cell before it
reaches a clock port.

Figures on route_2
------------------

.. code-block:: text

   Vt        logic   share  with fill   share
   SLVT          0    0.0%          0    0.0%
   LVT       22582   25.7%      59536   31.5%
   RVT       65395   74.3%     129503   68.5%
   PASS  SLVT share of logic cells: 0.0% of 87977 cells, limit 25%
   INFO  die: 308.88 x 154.44 um, 47,703.4 um2, 19 SRAMs, 189058 instances
   PASS  scan chains traced as stitched: 16 chains, 17065 flops
   INFO  flops on scan chains: 17065 of 17065, 100.00%
   clock      flops   gated   share  two gates
   clk        16984   15972   94.0%          0
   reg_clk       81      41   50.6%          0
   total      17065   16013   93.8%
   INFO  clock gates ahead of a flop: 176 of 176

There are no plain flops and no latches, so no chain needs a lockup latch.
The ungated clk flops sit mostly in u_peak (353), u_acc (239) and u_seq
(153), with 17 reset flops.

Failing inputs
--------------

Each check was run through ``make design_mix`` on copies of the final
netlist changed by hand, in scratch build folders.

.. list-table::
   :header-rows: 1

   * - input
     - limit
     - result
   * - route_2 netlist
     - 25%, then 1%
     - pass, SLVT 0.0%
   * - AO32x1, FAx1 and XOR2x2 RVT cells renamed to SLVT (with the SLVT LEF)
     - 25%
     - pass, SLVT 13.6%
   * - the same netlist
     - 1%
     - FAIL, 13.6% of 87977 cells, limit 1%
   * - every RVT cell renamed to SLVT (with the SLVT LEF)
     - 25%
     - FAIL, 74.3% of 87977 cells
   * - the same netlist without the SLVT LEF, as the flow reads it
     - 25%
     - FAIL, no LEF view of DECAPx10_ASAP7_75t_SL
   * - the last flop of chain 0 fed from its own QN
     - 25%
     - FAIL, chain 0 stage 1132 reaches 0 scan inputs or outputs
   * - one flop's CLK moved onto a data net
     - 25%
     - FAIL, u_srs.head[294] traced to no clock port
   * - an ``assign`` line added to the netlist
     - 25%
     - FAIL, unexpected character '='
   * - no scan chain file
     - 25%
     - FAIL, no such file

The limit of 1% does not fail the route_2 netlist, which has no SLVT cell at
all. The renamed netlists are not layouts. They only show that the share is
counted and held to the limit. A failing run leaves its report as
``design_mix.rpt.tmp`` and removes the old report. The target runs every
time, since a stamp of its inputs would not see a limit given on the command
line.

Picture by unit
---------------

.. image:: aoa_units.png
   :width: 600

``aoa_units.png`` is generated. ``make units_picture`` draws it from the
final netlist and DEF into ``aoa_units.png`` of the build folder, with
KLayout's Python module; the copy here is that of the release (commit
9d4ee54). Supply
straps, wires and fill are left out, the SRAMs are outlined and named (cov,
scan and mfd banks) and each placed logic cell is coloured by its RTL unit.

Synthesis names only the registers and clock gates after their unit. Of the
87,977 logic cells 18,497 carry a unit name or lie on the clock tree. The
script gives each other cell the unit of the nearest named cells it drives,
by majority (62,970 cells, among them the hold buffers ahead of each flop),
and failing that the unit of the named cells that drive it (5,015). The
scan enable and clock pins are left out of that walk. The remaining 1,495
cells (the scan enable tree and the SRAMs' tie cells)
are grey. A cell whose fanout reaches several units goes to the one with the
most cells at the shortest distance, so the borders between units in the
picture are approximate.

Not checked
-----------

- The scan trace follows the same rule as the final stage of the flow, which
  already checks the chain lengths, so the two are not independent.
- The clock gate share counts gates by structure. How often their enables
  are low was not measured.
- The unit of an unnamed cell is inferred from its connections and was not
  compared with a hierarchical netlist.
- The runs used a copy of the route_2 build, not a fresh ``make all``.
