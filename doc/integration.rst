Broadcloth-AOA integration notes
================================

aoa is a 32-antenna angle-of-arrival estimator. It folds SRS channel
estimates into the 32 x 32 spatial covariance of one UE at a time, sends
Capon matrices to a DSP cluster for inversion, scans the Bartlett or Capon
spectrum over a 32 x 16 manifold that software loads through the register
port, and returns one 64-bit result word per UE.
It is one flat ASAP7 hard macro of 308.88 x 154.44 um with 19 SRAMs, on two
asynchronous clocks, clk at 1.41 GHz and reg_clk at 200 MHz. The block is
not signed off yet, and what is still open is listed at the end.

Every figure names its source. route-1 is the first run of the whole flow to
a GDS, recorded in *Broadcloth-AOA physical design*, section *Results of
route-1*. Figures marked *final layout* or *final timing* were read from
``build/aoa/final/aoa.def`` and from the timing reports in
``build/aoa/reports/`` of a build with route-1's netlist (71,162 cells) and
route-1's slacks.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/aoa/handoff/`` and reads
each one back (the abstract, every timing model, the parasitics on the
netlist and every SDC). It also compares the abstract with the final layout:
the outline, every pin's layer and shapes, the supply pins, the obstructions
over every shape of the layout on M1 to M9, and the M7 bands free of them.
The timing models have not been compared with flat timing of the block, so
the figures in these notes come from the layout and the block's own timing
reports.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - aoa.lef
     - abstract of the block for placement and routing
   * - aoa_slow.lib, aoa_typical.lib, aoa_fast.lib
     - timing models at the SS, TT and FF corners
   * - aoa_slow.spef, aoa_typical.spef, aoa_fast.spef
     - parasitics of the routed block at the same three corners
   * - aoa.v, aoa_pg.v
     - final netlist, without and with supply pins
   * - aoa_func_slow.sdc, aoa_func_typical.sdc, aoa_func_fast.sdc,
       aoa_shift_slow.sdc, aoa_shift_typical.sdc, aoa_shift_fast.sdc
     - the block's constraints in the functional and the scan shift mode,
       written after the clock tree at each corner, since each port delay
       already names the register whose clock arrival it follows
   * - aoa.gds
     - layout
   * - aoa_pins.csv
     - pin order with the routed pins: each port bit's interface, edge,
       layer and place along the edge, and the centre and size of its pin

The SRAMs are the platform's fakeram_256x128 and fakeregfile_128x64. The
platform gives them no layout, so they are empty cells in aoa.gds, and they
have a single timing view, which every corner uses. In the block's own
timing their arcs carry a derate of 10% instead of 5% for that reason.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - outline
     - 308.88 x 154.44 um, origin at the south-west corner
     - final layout, DIEAREA
   * - core
     - (2.16, 2.16) to (306.72, 152.28) um
     - floorplan of route-1
   * - signal layers
     - M1 to M7
     - the specification
   * - supply layers
     - M8 and M9
     - the specification

Every port has one pin on the outline. Buses run in bit order, south to
north on the side edges and west to east on the north edge. The order is
kept as a table in the repository (``flow/pin_order.csv``), from which the
layout places its pins, and aoa_pins.csv adds the coordinates of the routed
pins to it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer and shape
     - span (um)
   * - west
     - srs_*
     - 267
     - M4 (84 x 24 nm) and M6 (70 x 32 nm) in turn, M6 alone above
       y = 117.6
     - y = 3.18 to 151.31
   * - east
     - dsp_cov_*, dsp_inv_*
     - 534
     - M6 alone below y = 87.2, M4 and M6 in turn above
     - y = 3.15 to 151.26
   * - north
     - reg_clk, reg_rst_n, reg_*
     - 77
     - M5 (24 x 84 nm)
     - x = 8.27 to 81.32
   * - north
     - clk, rst_n, scan_en, scan_in, scan_out
     - 35
     - M5
     - x = 93.52 to 160.52
   * - north
     - res_*
     - 66
     - M5
     - x = 178.81 to 294.54

Source: final layout, PINS. The south edge has no pins. The port list and
the meaning of each port are in *Broadcloth-AOA interface*, section *Ports*.

Power
-----

The block has one supply, VDD and VSS, which the standard cells and the
SRAMs share. Its supply pins are the M9 straps, and the top connects to
them. There are 88 straps, 0.6 um wide, running north to south over the
height of the core (y = 2.15 to 152.29 um), in 22 groups of four at a pitch
of 13.824 um. Each group sits between two M7 bands.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres (um), k = 0 to 21
     - source
   * - VDD
     - x = 6.128 + 13.824 k and 10.736 + 13.824 k
     - final layout, PINS
   * - VSS
     - x = 8.432 + 13.824 k and 13.040 + 13.824 k
     - final layout, PINS

Inside the block the M9 straps feed M8 straps (0.08 um wide, one of each net
every 10.8 um) and, through stacks, the M1 and M2 rails of every row. Over
the SRAMs M8 is cut, and the SRAMs take their supply from the M9 straps
through stacks to their M4 pins. The grid is described in *Broadcloth-AOA
specification*, section *Floorplan*.

The specification allows a static drop of 3% on each rail inside the block.
IR drop has not been analysed, and no power figure of the block has been
measured.

M7 bands for the fronthaul bus
------------------------------

A third of M7 is kept free over the whole block for the top's fronthaul bus.
The bands are vertical and run over the full height of the outline, and the
block routes nothing in them, not even power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - bands
     - 23, at x = 0.368 + 13.824 k to 4.976 + 13.824 k um, the last cut by
       the east edge at 308.88 um
     - floorplan of route-1, final layout blockages
   * - band width
     - 4.608 um, 72 tracks of 64 nm
     - floorplan of route-1
   * - tracks in the bands
     - 1,652 of the block's 4,826 vertical M7 tracks
     - counted from the final layout's M7 tracks and the bands

Outside the bands the block uses M7 for its own wiring (7% of its signal
wire length in route-1), so the top must keep its M7 inside the bands over
the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin (north edge, M5)
     - func period
     - func uncertainty, setup / hold
     - shift period
     - shift uncertainty, setup / hold
   * - clk
     - x = 93.516 um
     - 709.2 ps
     - 21.3 / 8 ps
     - 10 ns
     - 300 / 8 ps
   * - reg_clk
     - x = 8.268 um
     - 5 ns
     - 150 / 8 ps
     - 10 ns
     - 300 / 8 ps

Source: the functional and shift constraints (``constraints/func.sdc``,
``constraints/shift.sdc``), pins from the final layout. The two clocks are
unrelated. Their crossings inside the block are bounded to one core period
and carry no hold check.

The insertion delays below are the network latency from the clock pin to
the registers and SRAM clock pins, early and late derates included.

.. list-table::
   :header-rows: 1

   * - corner
     - clk
     - reg_clk
   * - SS
     - 229.3 to 314.4 ps
     - 203.2 to 246.2 ps
   * - TT
     - 166.4 to 231.3 ps
     - 149.5 to 190.7 ps
   * - FF
     - 131.2 to 184.8 ps
     - 118.7 to 156.8 ps

Source: final timing, functional mode, clock reports of each corner. The
latest clk pins are those of the SRAMs. For the clk registers alone,
route-1 gives an arrival of 251 to 287 ps (mean 264 ps) at SS
(*Broadcloth-AOA physical design*, section *Clock trees*).

Resets
------

Both resets are active low and asynchronous at the port, and each is
synchronized to its own clock inside the block. Each clock must run while
its reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - pin (north edge, M5)
   * - rst_n
     - clk
     - 16 clk cycles
     - x = 95.484 um
   * - reg_rst_n
     - reg_clk
     - 8 reg_clk cycles
     - x = 9.228 um

Source: *Broadcloth-AOA interface*, section *Clocks and resets*, which also
gives the reaction delays and what a reset of one domain alone does to a
register access. Pins from the final layout. In timing both resets are
bounded to one core period (709.2 ps) from the port, with no hold check.

Port timing
-----------

Each budget is the share of its clock period that the top may use outside
the block. It counts from the clock edge as it arrives at the block's
registers (the register nearest the mean arrival), not from the clock pin.
The minimum delay is 0 for every port, so the block's hold checks assume an
input that changes at that edge, and its outputs change no earlier than the
edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func budget, in and out
     - shift budget (50% of 10 ns)
   * - srs_*
     - clk
     - 283.7 ps (40%)
     - 5,000 ps
   * - dsp_cov_*, dsp_inv_*
     - clk
     - 390.1 ps (55%)
     - 5,000 ps
   * - res_*
     - clk
     - 319.2 ps (45%)
     - 5,000 ps
   * - scan_en, scan_in[14:0], scan_out[14:0]
     - clk
     - 354.6 ps (50%)
     - 5,000 ps
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 2,500 ps (50%)
     - 5,000 ps
   * - scan_in[15], scan_out[15]
     - reg_clk
     - 2,500 ps (50%)
     - 5,000 ps

Source: ``constraints/func.sdc`` and ``constraints/shift.sdc``. Both assume
that a BUFx2_ASAP7_75t_R drives every input and that every output sees
10 fF. Every output comes from a register and every input goes to a register
through a few gates, so no path runs from an input to an output
(*Broadcloth-AOA interface*, section *Ports*).

In route-1 the functional mode met setup with +2.1 ps at SS and hold with
+9.8 ps at FF, and the shift mode met setup with +72.8 ps at SS, all on the
extracted routes. In route-2, the layout at RTL freeze, the sign-off run
read +7.6 ps of setup at SS and +8.1 ps of hold at FF over both modes, and
18.5 ps of skew at the port registers.

Modes and scan
--------------

The block has two modes. In the functional mode scan_en is held low. In the
shift mode scan_en is high and both clocks run at 10 ns.

There are 16 scan chains, from scan_in[n] to scan_out[n]. Chains 0 to 14
are on clk and chain 15 is on reg_clk. Every flop is clocked on the rising
edge, and no chain changes clock, so no chain needs a lockup latch. The scan
flops have only an inverted output, so every stage inverts and a chain of odd
length delivers its bits inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - clk
     - 1,132 each
   * - 3, 7, 11, 14
     - clk
     - 1,133 each
   * - 15
     - reg_clk
     - 81

Source: final layout, chain lengths. A shift simulation of the final
netlist passed 256 random bits through every chain in route-1 (16 of 16
chains). No test patterns have been generated, so fault coverage is not
known.

What the top must provide
-------------------------

- clk and reg_clk, running while their resets are low, and resets of at
  least the minimum lengths above.
- A reset of the DSP cluster together with rst_n, because the block cannot
  tell an inverse of a matrix from before the reset from a valid one when
  its tag matches (*Broadcloth-AOA interface*, section *Clocks and resets*).
- SRS and DSP traffic that starts again from a snapshot and a matrix
  boundary after a core reset (same section).
- scan_en held low in functional operation.
- A manifold loaded through the register port after power-up. Neither reset
  clears the SRAMs, and software writes the manifold while STATUS bit 0 is
  low (*Broadcloth-AOA interface*, sections *Clocks and resets* and
  *Concurrent requests*).
- The fronthaul bus on M7 inside the bands only, and the supply on the M9
  straps.

Open items
----------

- ``make handoff`` reads every view back and compares the abstract with
  the final layout, but the timing models have not been compared with flat
  timing of the block.
- Every signal pin of the abstract lies wholly under an obstruction of its
  own layer, the wire that leaves it inside the block. Whether the top's
  router reaches pins under such obstructions has not been tried.
- The sign-off run of route-2 passed. Its IR drop (2.42% on each rail) was
  fed over the block's M9 pins as ideal supplies, so the top's own drop adds
  to it, and the SRAMs' power and timing are estimates from their typical
  views.
