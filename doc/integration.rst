Broadcloth-AOA integration notes
================================

aoa is a 32-antenna angle-of-arrival estimator. It folds SRS channel
estimates into the 32 x 32 spatial covariance of one UE at a time, sends
Capon matrices to a DSP cluster for inversion, scans the Bartlett or Capon
spectrum over a 32 x 16 manifold that software loads through the register
port, and returns one 64-bit result word per UE.
It is one flat ASAP7 hard macro of 308.88 x 154.44 um with 19 SRAMs, on two
asynchronous clocks, clk at 1.41 GHz and reg_clk at 200 MHz. Release 1.4
is the one to integrate. It keeps release 1.3's layout and changes STATUS
bit 0 by metal alone, with three of release 1.3's spare gates (section
*Changes from release 1.3*; run record *Release 1.4 sign-off run*). Its RTL
is release 1.2's (frozen at 86ec054, with the patch
``eco/register_reset.patch``) with the patch ``eco/status_busy.patch``.
Release 1.3 (commit ad39194) shows STATUS bit 0 low while a UE is still
normalized or scanned, so software that writes the manifold once bit 0 is
low can change the points of a scan in progress. Release 1.2 (commit
565dc94) can write CONFIG after a power-up or scan reset at its own minimum
lengths, and release 1.1 (commit f008d38) also answers accesses across a
short core release as stale. None of these should be integrated. Release
1.0 (commit 9d4ee54) missed setup at SS by 7.4 ps and the slew limit at two
pins (*Release 1.0 sign-off run*).

Every figure names the run that made it. "release" is the layout of release
1.1 and its sign-off run, and handoff_models the comparison of its timing
models with flat timing (``make model_check`` in the release build). route-1
is the first layout to a GDS (*Broadcloth-AOA physical design*, section
*Results of route-1*); figures that still come from route-1 are marked so.

Hand-off views
--------------

``make handoff`` writes the views below to
``build/aoa_status_busy/handoff/`` from release 1.4's final database (``make
ECO=spare_cells handoff`` writes release 1.3's to
``build/aoa_spare_cells/handoff/``, and so on down to ``make ECO= handoff``
for release 1.1's in ``build/aoa/handoff/``), one session of the router for each
corner and view, and
reads each one back in fresh sessions. It also compares the abstract with
the final layout: the outline, every pin's layer and shapes, the supply
pins, each signal pin and its way to the edge free of obstructions, the
obstructions over every other shape of the layout on M1 to M9, and the M7
bands free of them. A top level of its own then routes a net from every
signal pin of the abstract to a port. ``make model_check`` then compares the timing models
with flat timing of the netlist.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
     - how it is read back
   * - aoa.lef
     - abstract for placement and routing
     - written from the final database, with the M7 band blockages taken out
       of the session's copy, and each signal pin then cut out of the
       obstructions with a channel to the edge
     - class BLOCK and outline, every signal pin on M4, M5 or M6 at the edge,
       supply pins on M9 only, no obstruction inside an M7 band
   * - aoa_slow.lib, aoa_typical.lib, aoa_fast.lib
     - timing models at SS, TT and FF
     - one session a corner, on parasitics extracted in that session, from
       the functional SDC without set_driving_cell
     - every pin of the abstract present, and every arc compared with flat
       timing (below)
   * - aoa_slow.spef, aoa_typical.spef, aoa_fast.spef
     - parasitics of the routed block
     - extracted in the session of each corner
     - read onto the netlist, every driver with loads annotated
   * - aoa.v, aoa_pg.v
     - final netlist, without and with supply pins
     - written from the final database
     - linked against the kit's cells and the SRAM views
   * - aoa_func_slow.sdc and the five other mode and corner files
     - the block's constraints in the functional and the shift mode
     - written after the clock tree at each corner, since each port budget
       counts from the register nearest the mean clock arrival
     - each read as a mode of its own, without a warning
   * - aoa.gds
     - layout
     - the final GDS, copied
     - judged by the sign-off run (DRC on a sample of windows)
   * - aoa_pins.csv
     - pin order with the routed pins: each port bit's interface, edge,
       layer and place along the edge, and the centre and size of its pin
     - ``flow/pin_order.csv``, a project source, with the coordinates of the
       final layout added
     - the final layout held to the pin order, and the abstract to the
       layout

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
     - floorplan (route-1)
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

Source: final layout of route-1, PINS. The clock and reset pins stand at
the same places in the release. The south edge has no pins. The pin order is a
project source, ``flow/pin_order.csv``: one row for each port, in the order
of its edge, and ``make handoff`` ships it with the coordinates of the final
layout beside the abstract. The port list and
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
The sign-off run signoff_2 measured a static drop of 2.42% (17.0 mV) on
VDD and on VSS, at 163.5 mW at TT on the workload run, 150.0 mW of it in the
SRAMs. The drop was fed over the 44 M9 strap pins of each rail as ideal
supplies, so the top's own drop to those pins adds to it, and the SRAMs'
power is an estimate from their Liberty and the specification's figures.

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
     - floorplan and final layout blockages (route-1)
   * - band width
     - 4.608 um, 72 tracks of 64 nm
     - floorplan (route-1)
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

Source: the functional and shift constraints, pins from the final layout
(release). The two clocks are unrelated. Their crossings inside the block are
bounded to one core period and carry no hold check.

The insertion delays below run from the clock pin to the flops and SRAM
clock pins, earliest with the early derate and latest with the late one,
with the mean of all sinks.

.. list-table::
   :header-rows: 1

   * - corner
     - clk, earliest / mean / latest
     - reg_clk, earliest / mean / latest
   * - SS
     - 300.6 / 336.1 / 380.9 ps
     - 185.6 / 207.0 / 227.2 ps
   * - TT
     - 225.2 / 252.0 / 289.6 ps
     - 140.6 / 157.8 / 174.2 ps
   * - FF
     - 180.0 / 204.6 / 238.6 ps
     - 114.7 / 129.8 / 144.6 ps

Source: the clock report of the release, functional mode, one
session a corner. A top that balances its tree against these figures
should allow for the block's 5% derate on top of them, about 18 ps at SS.
The clk sinks of the release spread over 28.3 ps at SS, 26.6 ps at TT and
28.5 ps at FF (the flow allows 30 ps). The clock reaches the clock gates
ahead of their registers, on release 1.0 by 74 ps on average and by up to
167 ps for the gates of the stream ports' registers. These gaps and the
tree delays in the timing models (on release 1.0 clk 284.3 to 336.9 ps at
SS and 177.2 to 216.8 ps at FF without derates) were not read again on
release 1.1.

Resets
------

Both resets are active low and asynchronous at the port, and each is
synchronized to its own clock inside the block. Both clocks must run while
either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - pin (north edge, M5)
   * - rst_n
     - clk
     - 8 reg_clk cycles and 16 clk cycles, whichever is longer (40 ns)
     - x = 95.484 um
   * - reg_rst_n
     - reg_clk
     - 8 reg_clk cycles
     - x = 9.228 um

Source: *Broadcloth-AOA interface*, section *Clocks and resets*, which also
gives the edges at which the ports react to each reset, what each reset does
to a register access and the recommended reset sequence. Pins from the final layout. In timing both
resets are bounded to one core period (709.2 ps) from the port, with no hold
check.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes no port, pin, timing budget or reset length. STATUS bit
0 is high from the end of a UE's first group until its result has entered
the result buffer, where release 1.3 dropped it once the normalizer had read
the UE's matrix, before the scan, and showed neither bit 0 nor bit 2 for a
few cycles at the hand-over. Software that stops the SRS source and waits
for bit 0 to read low before it writes the manifold now never changes the
points of a scan in progress. The RTL's assertions are off in shift mode
and until the next core reset, which changes no gate.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the RTL of release 1.2 and lengthens the minimum low time
of rst_n, so that a core reset lasts until the register side's withdrawn
request has reached the core (*Broadcloth-AOA specification*, section
*Clocks, resets and modes*). For the top this changes the following.

- rst_n must be low for at least 8 reg_clk cycles as well as 16 clk cycles,
  40 ns at the specification's clocks instead of 11.3 ns, the same 8 reg_clk
  cycles as reg_rst_n.
- reg_clk must run while rst_n is low, and clk while reg_rst_n is low.
  Release 1.2 asked each clock to run only during its own reset.
- The outcome of both resets together is now fully defined. No access that
  reg_rst_n abandoned takes effect after the core leaves reset, and every
  register holds its reset value once both domains are out of reset.
- The exception for rst_n low for fewer than 20 clk cycles is gone. A write
  that is acknowledged from an execution just before a reset is always
  cleared by that reset, and the core never carries it out again.
- The window of rst_n, in which an access may have any of the neighbouring
  outcomes, now opens three reg_clk cycles before rst_n falls instead of
  one, because each synchronizer of the handshake may resolve a cycle early
  or late. The block behaves as before; release 1.2's interface stated the
  window too narrow.

Holding rst_n low for its minimum after reg_rst_n has fallen, with both
clocks running, also clears the state that power-up or scan shift can leave
in the register handshake.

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

The release's sign-off run read +10.0 ps of setup at SS (on the enable
of the head register's clock gate in ``u_dsp``, which ``dsp_inv_tvalid``
drives) and +5.4 ps of hold at FF over both modes, and 16.0 ps of skew
at the port registers; release 1.0 read -7.4 ps, +5.4 ps and 21.1 ps, and
route-2 (signoff_2) +7.6 ps, +8.1 ps and 18.5 ps.

The timing models give the arcs below, at zero input slew and a 10 fF load,
with the clock at the block's pin. A setup arc is the time before that edge
by which the input must be stable (negative: it may come after the edge),
a hold arc the time after it for which the input must stay. The
clock-to-output times include the block's 5% derate, which the models leave
to the reader (see below). The last column is the worst difference from flat
timing of the netlist on the same parasitics, over both modes and every
port of the group, with ideal ports (handoff_models).

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps), SS / FF
     - hold (ps), SS / FF
     - clock to output (ps), SS / FF
     - model against flat
   * - srs\_
     - -75.4 to 77.8 / -70.5 to 38.4
     - 122.8 to 187.6 / 75.0 to 129.5
     - 409.6 to 494.6 / 235.8 to 277.2
     - 0.18 ps
   * - dsp_cov\_
     - -32.0 / -31.8
     - 192.8 / 123.3
     - 370.0 to 500.3 / 219.3 to 284.0
     - 0.49 ps
   * - dsp_inv\_
     - -81.6 to -6.3 / -69.5 to -29.6
     - 136.4 to 181.1 / 108.8 to 125.5
     - 378.1 to 460.0 / 223.4 to 261.2
     - 0.34 ps
   * - res\_
     - 40.1 / 3.4
     - 190.5 / 128.6
     - 376.9 to 507.6 / 213.4 to 275.8
     - 0.47 ps
   * - reg\_
     - -43.0 to 289.6 / -38.8 to 122.4
     - -70.6 to 129.5 / -19.3 to 82.7
     - 425.2 to 654.1 / 242.4 to 331.8
     - 0.76 ps
   * - scan\_
     - -85.6 to -26.9 / -77.1 to -47.8
     - 123.9 to 191.5 / 86.6 to 128.0
     - 358.3 to 515.1 / 192.7 to 297.9
     - 0.50 ps
   * - rst_n, reg_rst_n
     - -187.8 to -103.1 / -115.9 to -79.2
     - none
     - none
     - 0.00 ps

Source: the models of route-2 against its flat timing (record *Hand-off
timing models against flat timing*), functional model of each corner. One
functional model serves both modes: in the shift mode it matched flat timing
as closely. With a BUFx2 driving every input, some register port inputs
differ from flat timing by more than the bar, because their port wires
enter the model as pin capacitance: six reg_wdata bits and rst_n by up to
7.1 ps on route-2, and reg_addr[7] and twelve reg_wdata bits by up to 7.2 ps
on release 1.0 and 7.2 ps on release 1.1. Those are open items of release
1.1 in ``signoff/pending``. Release 1.2 puts a BUFx2 at the pins of those
13 inputs, and only reg_wdata[2], whose first cell stands 55 um from its pin,
differs by more than the bar, by 0.14 ps at TT and FF
(``eco/register_reset.pending``; ``make model_check`` on the ECO's layout of
commit 2958b94: 12 comparisons, 0 failures, 1 open item). Release 1.3
adds a BUFx2 at the pin of reg_wdata[2] with every other wire held, and its
model then agrees with flat timing within 0.1 ps (``make model_check`` on
release 1.3's layout: 12 comparisons, 0 failures, no open item). Release
1.4 changes no port path, and its models pass the same comparison (12
comparisons, 0 failures, no open item, on the build of commit 64bbc3d). On release 1.1,
with ideal ports, the models agree with flat timing within 0.8 ps in every
group, arc, mode and corner (handoff_models: 12 comparisons, 0 failures,
13 open items listed); the arcs in the table are those of route-2, and the
release's own stand in the hand-off folder of a build.

Reading the models
------------------

- The setup and hold arcs carry the block's on-chip derates. The
  clock-to-output and clock tree arcs do not, so the top must derate the
  model's delays by 0.95 early and 1.05 late, as the block's constraints do,
  and must not derate its checks.
- The block bounds rst_n and reg_rst_n by one core period from the port,
  ignoring the clock latency. A Liberty arc cannot say that, so the models
  give each reset a setup arc to its clock at the block's pin, latency
  included. Time the resets into the block against that arc, not with the
  block's own bound, which read rst_n 255 ps better than flat timing at SS.
- The model writer leaves out the exceptions that name a target clock (the
  crossing bounds and their hold false paths), so the models can be tighter
  than the block there. No port showed a difference.
- Each model was written in a session of its own corner, from the functional
  SDC without set_driving_cell, and ``make handoff`` refuses an SDC with one.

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

Source: final layout of route-1, chain lengths. The shift simulation of
the final netlist passed through all 16 chains on route-2 (``make
scan_sim``). No test patterns have been generated, so fault coverage is not
known.

What the top must provide
-------------------------

- clk and reg_clk, both running while either reset is low, and resets of
  at least the minimum lengths above.
- A reset of the DSP cluster together with rst_n, because the block cannot
  tell an inverse of a matrix from before the reset from a valid one when
  its tag matches (*Broadcloth-AOA interface*, section *Clocks and resets*).
- SRS and DSP traffic that starts again from a snapshot and a matrix
  boundary after a core reset (same section).
- scan_en held low in functional operation.
- A manifold loaded through the register port after power-up and after
  scan shift. Neither reset clears the SRAMs, while scan shift can write
  them. Software holds the SRS source and writes the manifold
  once STATUS bit 0 reads low (*Broadcloth-AOA interface*, sections
  *Clocks and resets* and *Concurrent requests*).
- The fronthaul bus on M7 inside the bands only, and the supply on the M9
  straps.

What was not checked
--------------------

- The SRAMs have typical timing views only, which every corner uses with a
  10% derate, and their power and the drop are estimates.
- DRC ran on 100 of the die's 496 windows (signoff_2). The kit has no
  antenna rules and no LVS deck.
- Equivalence of the final netlist with the RTL holds scan_en at 0. The scan
  path rests on the shift simulation, which is no fault test.
- The timing models were compared with flat timing at one point of their
  tables (zero slew, 10 fF) and at a BUFx2 drive. Their minimum period,
  pulse widths and pin capacitances were not compared.
- The drop of 2.42% was fed over the block's M9 pins as ideal supplies.
- Each signal pin of the abstract is free on its layer out to the edge,
  with the layer's minimum spacing around it. The obstructions within
  72 nm of a pin carry a design rule width of the layer's minimum width,
  which the top's router must honour. Our router reached all 979 pins and
  routed a net from each without a violation (*Pin order and abstract
  checks*, section *The router's access from a top level*).
