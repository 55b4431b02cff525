Broadcloth-AOA physical design
==============================

The block is one flat ASAP7 macro, 308.88 um wide and 154.44 um high, with
its eleven 256 x 128 SRAMs in one row along the south edge and the eight
covariance register files in a row along the west half of the north edge.
Everything else is logic. The floorplan is computed from the synthesized
netlist by ``flow/floorplan.py`` and ``flow/pins.py``, so the sizes below
follow the netlist when it changes. Most figures in this document come from
run route-1, the first run of the whole flow to a GDS (71,162 cells after
synthesis, 17,065 of them registers); the section *Results of
the releases* gives those of release 1.0 (commit 9d4ee54) and release 1.1
(commit f008d38), and the record *Clock spread, hold buffers and the
routed closure after them* the layouts between.

Outline
-------

The outline is a 2:1 rectangle at 63% utilization of the synthesized cells
plus the SRAMs. The SRAM area is fixed:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 11
     - 15,449
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 8
     - 2,247

With 11,153 um2 of standard cells in route-1 the core needs
(11,153 + 17,696) / 0.63 = 45,792 um2. The core sits 2.16 um (eight rows)
inside the die on every side, so a die of width 2H has a core of
(2H - 4.32) x (H - 4.32). Solving for the core area and rounding the core
height to whole pairs of rows gives a core of 304.56 x 150.12 um (556 rows)
and a die of 308.88 x 154.44 um. The core is then 63.1% utilized. Scan flops,
taps, port buffers and repair buffers bring this to 67.8% after placement,
and the clock trees and the hold buffers to 70% at the end.

SRAM row
--------

All eleven fakeram_256x128 stand flush with the south edge. Their pins are on
one edge (M4), so they pair up with the pin edges facing a shared channel and
the backs of neighbouring pairs abutting. Scan bank 0 stands alone at the west
end of the row with its pins facing west, into the open west region. The
scan banks are mirrored about the x axis (MX or R180) so
that rd_out is at their north end, next to the lane array. No macro is turned
by 90 degrees.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - orientation
     - pins face
   * - u_scan_bank[0]
     - 82.620
     - MX
     - west
   * - u_scan_bank[1]
     - 99.414
     - R180
     - east (channel)
   * - u_scan_bank[2]
     - 124.092
     - MX
     - west (channel)
   * - u_mfd.u_mfd_bank[0]
     - 140.886
     - MY
     - east (channel)
   * - u_mfd.u_mfd_bank[1]
     - 165.564
     - R0
     - west (channel)
   * - u_mfd.u_mfd_bank[2] to [7]
     - 182.358 to 289.980
     - MY, R0 in turn
     - channels as above

Macros step by 16.794 um, the width plus the 72 nm that wide M4 needs to
its neighbour, rounded up to whole sites. Macros that stand back to back
keep that gap: with 20 nm between them, as a step of whole sites alone gave,
the router flagged M4 spacing between the obstructions of every such pair.
The pitch of a pair, two macros and one channel, is a whole number of M7
band periods (see below), so the channel width follows from the core width:
the largest pair pitch on a 0.576 um grid that fits is 41.47 um, which leaves
channels of 41.47 - 2 x 16.794 = 7.88 um. The row ends flush with the east
edge of the core, because a sliver of rows there would fall under a band and
get no supply strap. What the rounding frees goes to the west region, which
is 80.5 um wide.

A channel holds the capture registers of rd_out and the hold buffers of the
inputs. The read and write buses climb to M5 at the pins and leave over the
macro bodies, which block M1 to M4 only.

Covariance row
--------------

The eight fakeregfile_128x64 stand in a row along the north edge, from its
west end, in four pairs whose pins face a channel, as the SRAMs do in the
south. The pair pitch is three band periods (41.47 um), so that every pair
sees the same straps overhead. Each bank needs both supply nets overhead
outside its pin strip and outside a halo at its back, where the bank of the
next pair stands 1.47 um away, and the rows of each channel need both nets
too. The first bank moves east and the second west by the fewest sites that
give all of that, which puts the pairs at x = 3.402 um (MY, pins east) and
35.046 um (R0, pins west), and channels of 23.28 um. The banks stand flush
with the north edge of the core, and the row ends at x = 167.8 um. Each
channel holds the read-modify-write datapaths of its two banks.

The banks first stood in two columns of four in the west region, facing a
channel of 25 um, with the SRS ingest in a 12 um strip west of them. That
region could not hold the accumulator, and the placer put the datapaths of
banks 4 to 7 east of their column. The column then had to be crossed by their
pin nets, by the read data on its way to the normalizer and the DSP port and
by the returns, over M5 and M6 alone. On the netlist of that day (74,454
cells), with the router's own layer capacities, global routing ended with
overflow: 2,264 nets had to leave the area west of x = 51.3 um across 2,476
tracks. With a quarter of the tracks held back the route finished, but with
long detours, and setup after repair on the global routes was far off. The
same netlist with the banks placed three ways:

.. list-table::
   :header-rows: 1

   * - covariance banks
     - global route, own capacities
     - setup WNS after repair on the global routes
   * - two columns facing a channel
     - overflow on 18 gcell edges
     - -498 ps
   * - two columns, the east one turned to face east
     - no overflow
     - -166 ps
   * - one row along the north edge
     - no overflow
     - -94 ps

The row takes the banks out of the way of the traffic between the west
region and the rest, since nothing has to cross them but the register port
and scan pins above them, which reach the logic over them on M5.

Keep-outs
---------

Rows stop 1.08 um (four rows, twenty sites) short of every macro.

The pins of both SRAM kinds are 24 nm squares on M4 at the very edge of the
macro, with the macro's own M4 supply shapes 48 nm inside. A via that the
router drops onto such a pin from M5 brings an M4 enclosure that breaks the
end-of-line rule to those shapes. The first detailed route left 2,139
violations, nearly all at the pin edges of the banks whose pins a M5 track
happened to cross. M5 is therefore closed over the outer 0.1 um of every pin
edge (``SRAM_PIN_STRIP``), so that the router enters each pin along M4. The
next route left only the five markers between SRAMs standing back to back
(see SRAM row), and the one after that closed.

During
global placement each SRAM channel carries a partial placement blockage of
50% over its rows, between the end caps, so that the placer does not fill the
channels with unrelated logic. The legalizer treats every placement blockage
as full, so the detailed placement stage turns these blockages soft before
legalizing. They stay in the database as soft blockages for the later
stages.

M7 bands for the top level
--------------------------

A third of the M7 tracks is reserved for the top level as vertical bands,
held by routing blockages over the whole height of the die. A band period is
a third of the SRAM pair pitch (13.824 um, 216 tracks) and a band is a third
of a period (4.608 um, 72 tracks), so every SRAM channel sits in the middle
of a free stretch of 9.216 um. Route-1 has 23 bands, the first starting at
x = 0.368 um. Nothing of the power grid touches M7 inside a band.

Power grid
----------

The mesh is on M8 and M9 and reaches the rails by via stacks.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row boundary (0.54 um pitch per net)
   * - M8
     - horizontal
     - 0.08
     - one strap per net every 10.8 um, midway between two rails
   * - M9
     - vertical
     - 0.6
     - four straps per free stretch, 2.304 um apart, VDD and VSS in turn

The M8 straps run between rails and are narrow, because a strap over a rail
of the other net would shadow every stack to that rail across the full width
of the block. Stacks run from M2 to M9 wherever an M9 strap crosses a rail of
its net, and from the SRAMs' M4 supply pins to M9 wherever a strap crosses a
macro. Every stack uses a cut pitch of 0.114 um, because the default leaves
V6 cuts 34 nm apart, under the 45 nm rule. The arrays stop at four cuts
across a strap, since five make 480 nm pads on M5, an even multiple of the
M5 width, which the deck forbids (M5.W.3). Since the M9 straps keep out of
the bands, so do their stacks.

Over each SRAM the stacks keep 3 um away from the pin edge, where the buses
climb to M5. The floorplan script checks that every SRAM has a strap of each
net outside that strip and that the rows of every channel have one of each
net. With VSS last before a band and VDD first after it, any window that
covers half a free stretch holds both nets. The M9 straps are the block's
supply pins for the top level.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - srs_*
     - 267
     - M4 and M6 in turn, along the whole edge
   * - east
     - dsp_cov_*, dsp_inv_*
     - 534
     - M4 and M6 in turn along the whole edge (y = 3.15 to 151.26 um), M6
       alone beside the SRAMs
   * - north
     - reg_*, scan_*, clk, rst_n, res_*
     - 178
     - M5

Buses are in bit order, south to north on the side edges and west to east on
the north edge. On the north edge the register port takes 2% to 26% of the
core width (over the register interface), scan ports, clock and reset 30% to
52%, and the result stream 58% to 96% (over the final stage and peak
tracker). The register port, the scan ports, the clock and the resets stand
above the covariance row. The DSP pins keep to the stretch above the SRAM row because the
DSP port stands there. On an earlier netlist, moving them there from the
whole edge cut the placed TNS from -3.55 ns to -2.29 ns.

The order is a table in the repository, ``flow/pin_order.csv``, with each
port bit's interface, edge, layer and place along the edge. It was written
once from the pins of the signed-off layout. The pin script takes edge,
layer and order from it and spreads each edge's pins evenly over the
stretches above. It stops when the table misses a port of the netlist, puts
a pin on a layer that its edge does not take, puts M4 beside an SRAM, or
mixes the groups of the north edge. The floorplan check holds the placed pins
to the table.

Scan flops
----------

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the same
size and Vt. Both have only QN, so the data path keeps its polarity and the
chains invert at every stage. SE joins scan_en, and SI stays open until the
chains are stitched. Synthesis never uses DFFHQx4, which has no scan twin. In
route-1 17,065 flops were swapped, and no plain flop is left.

Placement
---------

Global placement is timing and routing driven at a target density of 0.70.
A buffer then goes on every port that switches, as the sign-off rules ask,
and electrical repair and legalization follow. No setup repair runs before
the clock tree.

Each mode's SDC holds scan_en at a constant, and the repairs see no slew at
all on a constant net, while the sign-off timer still checks it. With the
constant kept, a layout ended with 118 SE pins over the slew limit of
320 ps at the slow corner. The layout stages therefore take scan_en as free
and false (``set_false_path -from scan_en``), so that its buffer tree gets
slew repair and no path from it is timed. The reports of the final layout
keep each mode's constant. Freeing scan_en without the false path is no
choice: the functional budget of scan_en (354.6 ps) and the tree behind it
left 15,000 SE pins short of setup.

Scan chains
-----------

The chains are stitched by ``flow/scan_chains.tcl`` right after global
placement, so that legalization and repair see their nets. Each flop is
traced back to its clock port through clock gates, buffers and inverters.
Chain 15 takes the 81 flops of reg_clk (u_rif and u_reg_rst_sync), and
chains 0 to 14 share the flops of clk, 1,132 or 1,133 each. The clk flops are
sorted by x into fifteen strips of equal count, one for each chain. A chain
runs south through the west half of its strip and back north through the
east half, in bands 2.16 um high that it crosses west and east in turn, so
it starts and ends near the north edge where its scan ports are.

Every flop is clocked on the rising edge, so no chain changes edge and none
needs a lockup latch. The stitch would put any falling-edge flop at the head
of its chain, where the step to the rising-edge flops behind it takes half a
cycle. The first stages of the synchronizers (``*first_stage*``) and the
stages of the reset synchronizers (``*_rst_sync.stages*``) go to the head of
their chain as well, so that no chain ends on a flop that samples an
asynchronous signal.

Once the tree is built, ``flow/scan_order.tcl`` stitches each chain again
along the tree's leaf nets: a chain keeps its flops and its head stages, and
takes the rest leaf net by leaf net in the order in which the stitch by
location reached them. A scan link between flops of one leaf net needs no
hold buffer, and the links between leaf nets fell from 6,854 to 1,041 for
about 15 mm more of chain wire (run record *Clock spread, hold buffers and
the routed closure after them*). The new order is written to
``4_1_cts.chains``, which the final stage, the shift simulation and the
design mix report read.

scan_in[n] drives the SI of the first flop. The RTL ties every scan output
low through a buffer, and the stitch moves that buffer's input from the tie
cell to the QN of the last flop. The stitch records each chain's length in
``3_2_scan_chains.chains``. The final stage traces the chains of
``4_1_cts.chains`` again through
buffers and inverters, and stops if a length differs or if an odd number of
inverters has come in.

Neither SDC leaves anything unconstrained after stitching. In the
functional mode the SI pins keep the library's unconditional setup and hold
checks, so the shift paths are timed at 709.2 ps and get hold repair with
the rest. In the shift mode scan_en is 1 and the chains are timed at 10 ns.
``check_setup -unconstrained_endpoints`` reports nothing in either mode at
any corner.

``make scan_sim`` shifts 256 random bits through every chain of the final
netlist with scan_en high, both clocks together, and compares what comes out
with what went in after exactly the chain's length, inverted once per flop.
Bits that leave before a chain is flushed are not compared. In route-1 all
sixteen chains passed. To see that the bench can fail, the SI of one flop of
chain 3 was tied to 0 in a copy of a netlist: chain 3 then failed from its
second bit on and the run exited with 1.

Clock trees
-----------

The SRAM clock pins stay on the tree, and the tree builder balances them
with the flops: their arrivals fall inside the flops' range. Earlier layouts
took the SRAM clock pins off before the tree was built and hung each behind
a BUFx12f on a net of the built tree; those buffers loaded BUFx2 and BUFx3
cells of the tree's middle levels, and the flops under them arrived late,
which spread the flops' arrivals from 20 to 65 ps (run record *Clock spread,
hold buffers and the routed closure after them*).

Both trees are built in one call, with the skew bounded to 30 ps
(``-max_skew``) and a slew aim of 50 ps at the register clock pins at the
slow corner, so that the typical corner stays well inside the 60 ps of the
sign-off rules. Branches behind clock gates are balanced with the rest.
Clock wires are estimated as M5 wire, which has 19 ohm/um against the
platform's 51 ohm/um for clocks. Trunks that reach no register may use M4 to
M7.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - clk
     - reg_clk
   * - registers
     - 16,984 and 19 SRAMs
     - 81
   * - clock buffers
     - 849 and 19 at the SRAMs
     - 17
   * - insertion delay, tree builder's estimate
     - 267 to 287 ps
     - 232 to 236 ps
   * - skew, tree builder's estimate
     - 20 ps
     - 4 ps
   * - clock arrival at the registers, extracted, end of the flow
     - 251 to 287 ps, mean 264 ps
     - not measured
   * - clock arrival at the SRAMs, extracted, end of the flow
     - 259 to 291 ps
     - none

Setup and hold repair
---------------------

From the tree on, every stage loads the SS and the FF Liberty of the LVT and
RVT cells as two corners, slow and fast, with the single view of each SRAM
in both. Setup is repaired at the slow corner, hold at the fast one, and
each repair keeps an eye on the other corner. The port budgets of the SDC
count from the mean clock arrival at the registers, which the helper of the
sign-off command finds only once the tree is built. The stages after the
tree therefore set ``clock_tree_built``, estimate or extract the parasitics
first and only then read the SDC. Hold is repaired with a margin of 6 ps
(``HOLD_SLACK_MARGIN``), the 4 to 6 ps by which flat timing of a top level
reads hold inside a block worse than the block alone; the last repair runs
on extracted parasitics, so no margin is kept for extraction. The repairs
before detailed routing aim 25 ps above zero in setup
(``PREROUTE_SETUP_MARGIN``), which the routed clock tree and wires take back,
and the last one aims at zero.

Repair runs three times: on placement estimates right after the tree, on
the global routes, and on the extracted detailed routes with
``repair_routed_timing``, which routes again after each round. The last one
is needed because the routes differ from their estimates: in route-1 the
extracted routes started it at -40 ps of setup and +3.2 ps of hold, and it
left them at +2.1 and +10.0 ps. The three repairs added 5,088, 3,331 and 100
hold buffers.

On the extracted routes the registers' clock arrivals first spread over
about 65 ps, twice the tree builder's estimate, and on an earlier layout
three registers on port paths ended up to 44 ps from the mean arrival,
where the sign-off rules allow 35.5 ps (5% of the period). The last stage
therefore evens out the routed trees with ``repair_clock_tree`` and the
same 30 ps bound before its timing repair. In route-1 the registers of clk
then spread over 35 ps at the slow corner. Most of them
sit on inputs, whose minimum delay of 0 counts from the mean arrival, and on
scan links between flops of different branches.

An ECO stage on the routed database follows (``flow/eco.tcl``). Its edits
change no wire unless they must, since a route that changes moves the clock
arrivals and slacks that the edit was chosen by.

- The routed repair evens out the trees by the router's own measure of
  skew, which keeps the early and late derates apart, and the clock report
  still found the release's sinks spread over 36.4 ps at SS against the
  30 ps of CTS_MAX_SKEW. The stage gives clock buffers on the early
  branches their RVT twins, which have the same footprint and pins, until
  the spread at SS, TT and FF is at most 28 ps, measured as the clock report
  does. Each round keeps the one twin that most reduces the squared
  arrivals outside that window, provided that no corner spreads wider and
  setup loses nothing. Resizing the same buffers and routing their nets
  again had left the spread 4 ps wider than the sizing itself.
- A clock gate whose enable misses setup takes its LVT twin, which has
  about 17 ps less enable setup at SS.
- A clock gate is clocked ahead of its registers by the depth of its own
  branch of the tree, 130 to 180 ps for the gates of the stream ports'
  registers, and a path from an input port to its enable loses that depth.
  Where such an enable, or a register's input, misses the stage's aim, the
  clock buffers on the way to it take their RVT twins, from the end up, so
  that it is clocked later, as long as the spread stays within the aim, the
  endpoint gains and no other path loses setup.
- The hold buffers went in against the clock arrivals of their own stage,
  and the routed tree's repair moves those arrivals again, so a path can
  keep padding that its hold no longer needs while it misses setup. The
  stage takes a hold buffer off a path that misses setup at SS where every
  hold path through the buffer keeps the hold margin at each corner without
  it, counting the buffer's delay high (45, 30 and 20 ps at SS, TT and FF).
- A run of gates on a path that misses the aim or meets it by less than
  10 ps more, each with one load and 40 ps to spare on its other inputs, moves onto the straight line between the
  cells or ports at the ends of the run. On the release the output gate's
  enable went 25 um out to its side inputs' drivers and back, 92 um of wire
  where 2 um serve.
- Slew and load are repaired with 10% of each limit in hand, since the
  routed repair had taken back its last rounds for router violations and
  left pins a few percent over.

The changed nets are then routed and extracted. What still misses the
stage's aim of 6 ps above the setup margin goes to the routed repair once
more, and the spread step runs again on the final wires. The aim covers the
sign-off command's own choice of the register at the mean clock arrival,
which on the release read the port paths 2 to 5 ps worse than the flow's
final session. The stage writes what it changed and the slacks and spreads
before and after to ``reports/eco.rpt``.

Routing
-------

Global routing uses M2 to M7 with the router's own layer capacities, around
the reserved M7 bands and the closed M5 strips at the SRAM pins. It ends
without overflow, or the router stops the stage. The antenna check runs on
the global routes and again after detailed routing. The kit's technology LEF
states no antenna rules, so it finds nothing, and no diode cell exists.

Detailed routing takes about nine minutes on 8 threads. Fill follows the
routing: decaps from DECAPx10 down to DECAPx1 first, then fillers in the gaps
that no decap fits, in both Vt flavours. The final stage joins every supply
pin to VDD or VSS and writes the database, the DEF and the netlist to
``final/``, and ``flow/gds.py`` merges the DEF with the platform's GDS of the
cells in KLayout. The SRAMs have no layout in the platform and stay empty
cells in the GDS, which the merge allows for them alone
(``GDS_ALLOW_EMPTY``). The merge reads the DEF through a copy of the
platform's KLayout technology with absolute LEF paths.

Timing reports
--------------

The final timing is taken on parasitics extracted from the routed wires
with the platform's rules, at each corner in a session of its own, since
several corners in one session mix their clock latencies. Extraction drops
the router's patches, so it runs only in the report stage, on the database
saved before. On a first routed layout these reports agreed with the
sign-off command's within 3 ps of setup and hold slack at the slow corner.

Hand-off views
--------------

``make handoff`` writes the views of the final layout for the top level to
``handoff/`` in the build folder, and then reads each of them back in a fresh
session. Every corner has sessions of its own with only that corner's
Liberty loaded, since with several corners in one session the fast model
takes the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - size
   * - aoa.lef
     - abstract of the block
     - 3.7 MB
   * - aoa_slow.lib, aoa_typical.lib, aoa_fast.lib
     - timing model at SS, TT and FF, functional mode
     - 2.5 to 2.6 MB
   * - aoa_slow.spef, aoa_typical.spef, aoa_fast.spef
     - parasitics extracted with the platform's rules
     - 81 MB each
   * - aoa.v, aoa_pg.v
     - final netlist, and the same with the supply pins of every cell
     - 15.5 and 20.6 MB
   * - aoa_func_slow.sdc to aoa_shift_fast.sdc
     - constraints of each mode at each corner
     - 0.4 MB each
   * - aoa.gds
     - copy of the final GDS
     - 147 MB

The abstract has the 979 signal pins on M4, M5 and M6 at the edges, and VDD
and VSS as pins on their 44 M9 straps each. The M8 straps and everything
below are obstructions. The M7 bands must stay free for the top level, but
the routing blockages that keep the block's own router out of them would be
written as obstructions over each whole band. The session therefore removes
them from its copy of the database before it writes the abstract, and the
check confirms that no M7 obstruction falls inside any of the 23 bands.

The writer covers the wire that leaves each signal pin with an obstruction
of the pin's layer, which would leave every pin under it. A step after the
writer cuts each pin, its channel to the edge and the layer's minimum
spacing around them out of the obstructions. It also gives the obstructions
within 72 nm of a pin a design rule width of the layer's minimum width,
since the router would otherwise keep the wide spacing from them and find
no access to about a third of the pins. ``make abstract_access`` places the
abstract in a top level of its own and routes a net from every signal pin
to a port of the top.

The timing models are written from a copy of the functional SDC without
``set_driving_cell``. With the driving cell in place, its delay on the clock
port enters every arc of the model and makes hold at the top look better
than it is. The models leave out the exceptions that have ``-to`` (the
crossings between clk and reg_clk), which only concern paths inside the
block.

ASAP7 has a single set of extraction rules, so the three SPEF files come from
the same extraction and differ only in the node order and the last digits of
a few hundred lines. Of the drivers, 337 carry no parasitics when the SPEF
is read back. All of them are unused CON outputs of adder cells, and the
check fails if any driver with a load lacks parasitics.

The constraints are written with ``write_sdc`` after the tree, rather than
handed over as the files in ``constraints/``. Those files source the sign-off
command's helper to find the mean clock arrival, which a user of the views
may not have, while the written files hold every port delay with its
reference pin already chosen. That pin depends on the corner (at SS it is a
register of lane 7, at FF one of the manifold capture registers), hence one
file for each mode and corner. The written files lose the comments and the
reasons for the exceptions, so ``constraints/`` stays the source.

The read-back fails on a pin that is off the edge or off M4 to M6, on a
supply net without an M9 pin, on an obstruction inside a band, on a model
that lacks a pin of the abstract, and on any warning while an SDC is read
on the netlist. Its results are in ``reports/handoff_check.rpt``.

A second check compares the abstract with the final DEF, read with the
cells' and SRAMs' LEF views. It fails when the outline differs, when a pin
of either side is missing or has other shapes, when an obstruction
overlaps a signal pin or comes too close to its channel to the edge, when a
shape of the layout on M1 to M9 lies outside every obstruction, pin and
pin cut-out of its layer, when an obstruction leaves the outline, and when
the DEF's M7 blockages differ from the floorplan's bands or anything of the
abstract lies inside them. Its
results are in ``reports/abstract_check.rpt``. The hand-off's pin table is
written only when the final DEF's pins agree with the pin order.

Clock report
------------

``make clock_report`` writes ``reports/clock_report.rpt`` from the final
database, with one session for each corner in the functional mode on
extracted parasitics. It counts the sinks itself: the clock pin of every
flop, every clock pin of the SRAMs (the register files have two, wclk and
rclk, so there are 27 pins on 19 macros) and the clock pin of every clock
gate. An arrival is taken midway between its early and its late value,
which takes the 5% derates back out, and the spread is the latest arrival
less the earliest. The insertion delay is given from the earliest early to
the latest late arrival, derates included, so that it can be compared with
the timer's own latency report. The clock-pin slew is the largest rise or
fall at any sink of the group.

.. list-table:: Clock arrival at SS on the current final database
   :header-rows: 1

   * - clock, sinks
     - count
     - arrival (ps)
     - spread (ps)
     - largest slew (ps)
   * - clk, flops
     - 16,984
     - 251.5 to 286.7, mean 264.2
     - 35.3
     - 55.3
   * - clk, SRAM clock pins
     - 27
     - 259.3 to 291.4, mean 280.5
     - 32.0
     - 48.0
   * - clk, clock gates
     - 175
     - 106.2 to 243.1
     - 136.9
     - 65.1
   * - reg_clk, flops
     - 81
     - 220.0 to 232.0, mean 224.7
     - 12.0
     - 34.6

Taken together, the flops and SRAMs of clk spread over 39.9 ps at SS, 31.8 ps
at TT and 30.3 ps at FF, and their largest clock-pin slew at TT is 41.7 ps.
The insertion delay of clk at SS runs from 229.3 ps (early) to 314.3 ps
(late), which matches the timer's latency report.

The report computes the utilization too, because the sign-off command's
figure counts other things. The core is 45,720 um2, of which the 19 macros
take 17,696 um2 and the macros with their row halos of 1.08 um take
19,542 um2. The rest, 26,179 um2, is where rows are, and it is what the
cell figures are taken against.

.. list-table:: Utilization of the current final database
   :header-rows: 1

   * - cells counted
     - area (um2)
     - share
   * - cells without fill and taps (88,571)
     - 13,987
     - 53.4% of the free core
   * - cells and taps (6,782 taps)
     - 14,185
     - 54.2% of the free core
   * - cells, taps, fillers and decaps
     - 26,107
     - 99.7% of the free core
   * - cells, taps and macros
     - 31,882
     - 69.7% of the whole core

Release 1.2: an ECO on the routed database
------------------------------------------

Release 1.2 changes the register handshake (*Broadcloth-AOA interface*,
section *Clocks and resets*) without a new layout. ``make`` builds the
frozen design of release 1.1 in ``build/aoa`` as before, applies
``eco/register_reset.patch`` to a copy of the RTL and the bench in
``build/aoa_register_reset/src``, synthesizes that copy for the equivalence
checks, and runs ``flow/eco_register_reset.tcl`` on the frozen design's
final database. ``make ECO=`` builds the frozen design alone.

The stage finds every net that it joins through the pins of the frozen
netlist's registers and gates, whose names come from synthesis and do not
change, and stops if one is missing. It adds 30 cells:

* on the register side, the flag waited (a scan flop and five gates) and the
  held copy rif_waited (a scan flop on the holding registers' gated clock,
  with an inverter at its input), next to rif_req near the north edge and
  next to rif_we. Both store the RTL's value, as synthesis maps them, since
  the equivalence checks compare each register by name;
* on the core side, the flag renewed (a scan flop and five gates) and three
  gates that give stale its new next state, next to stale;
* a BUFx2 at the pin of each of the 13 register port inputs whose timing
  models differed from flat timing by more than the bar on release 1.1.

The kit's design has no spare cells, so the change cannot be metal-only.
Fill comes out, every cell of the start is locked, and the detailed placer
moves only the new cells to the nearest free sites (the port buffers end
2.4 to 12.6 um from their pins), after which fill goes back into the gaps.
The wires of the 59 nets that changed are removed, and global and detailed
routing run on them alone. The new flops join the scan chains next to their
neighbours, so chain 15 (register clock) has 83 flops and chain 10 has 1,133.

The routed repairs of release 1.1 had taken the port buffers of most
register port inputs in towards the holding registers, 50 to 77 um from
their pins, so that a top-level timing model saw the long port wire as a
pin load. In trials on an earlier routed database of the same netlist, the
first version of the stage buffered every register port input whose first
cell was more than 15 um from its pin (36 of them). The router then
rerouted about 300 other nets to make room, one of them on a long detour
that doubled its load to 26.9 fF and gave a slew of 345 ps, and setup at SS
lost 4.5 ps. With the 13 inputs alone setup stayed where it was. A 14th
buffer on reg_wdata[2], whose model then differed from flat timing by
0.14 ps over the bar, cost 35 ps of setup at SS on release 1.1's database
through a detour of a core net, so that port stays as it was and is listed
in ``eco/register_reset.pending``.

.. list-table::
   :header-rows: 1

   * - figure (flow's reports, extracted)
     - release 1.1 (start)
     - after the ECO stage
   * - setup at SS, functional mode
     - +7.6 ps
     - +7.7 ps
   * - hold at FF, TT, SS
     - +7.3, +14.7, +20.6 ps
     - +7.3, +14.8, +20.5 ps
   * - new registers, worst hold at FF
     - none
     - waited +31.6 ps, rif_waited +50.0 ps, renewed +23.3 ps (each at its
       scan input)
   * - router violations
     - 0
     - 0
   * - slew and load violators
     - none
     - none

Source: ``reports/eco_register_reset.rpt`` of the release 1.2 build (run
record *Release 1.2 sign-off run*), which the stage writes before and after
its edits. The flow's final report of that build reads +7.9 ps of setup at
SS and +7.8 ps of hold at FF, against +6.7 and +7.6 ps on release 1.1.

Release 1.3: spare cells and wires held
--------------------------------------

Release 1.3 keeps release 1.2's netlist and adds a set of spare cells, so
that a later fix can be made in the metal layers alone, and a buffer at the
pin of reg_wdata[2]. ``flow/eco_spare_cells.tcl`` starts from release 1.2's
final database as ``make ECO=register_reset`` rebuilds it, and ``make``
builds release 1.1, release 1.2 and release 1.3 in turn, in ``build/aoa``,
``build/aoa_register_reset`` and ``build/aoa_spare_cells``.

Spare cells
~~~~~~~~~~~

Fixes so far have come in the register port (releases 1.2 and 1.3), and the
control of the scan (sequencer and peak tracker), the normalizer, the
accumulator and the lane array are the other places where a late change is
likely. Release 1.2's fix needed 17 gates and three flops in two units, so
a cluster holds one such fix for one unit: three INVx2, three BUFx2, three
NAND2x1, three NOR2x1, one NAND3x1, one NOR3x1, two AOI22x1, two OAI22x1,
one AO22x1 and two SDFHx1 scan flops. The library has no 2:1 mux cell, so
the AO22 with a spare inverter on the select serves as one. The core's
clusters use LVT cells, since a fix there must meet 709 ps, and the
register port's cluster RVT.

Each spare has a TIELOx1 of its own on its left, which ties every input
low, the flops' clock and scan pins included, so that a fix cuts one short
net and leaves the other spares as they are. A first version had one tie
cell for each cluster. Its tie nets ran up to 30 um, on M4 to M7 beside the
clock wires, and moved the latest clock arrival at SS from 353.6 to
354.8 ps (a spread of 29.6 ps against the limit of 30) and the worst setup
at SS from +7.9 to +6.7 ps. With a tie cell beside each spare the tie nets
stay on M1 to M3 (168 um of global route for all 149 nets), the spread
stays at 28.4 ps and setup reads +7.2 ps. The flops stay off the clock
trees and the scan chains until a fix joins them, and every spare and tie
cell is marked dont_touch so that a repair leaves it alone.

.. list-table::
   :header-rows: 1

   * - cluster
     - anchor (um)
     - units it serves
     - spread from the anchor (median, largest)
   * - register_port
     - 216.1, 101.0
     - u_rif, u_regs
     - 6.0, 11.9 um
   * - sequencer
     - 256.6, 123.9
     - u_seq, u_peak
     - 4.8, 8.5 um
   * - normalizer
     - 186.7, 104.2
     - u_norm
     - 10.9, 33.9 um
   * - accumulator_west
     - 64.0, 111.5
     - u_acc, west half
     - 18.5, 29.1 um
   * - accumulator_east
     - 163.4, 123.7
     - u_acc, east half
     - 29.5, 38.5 um
   * - lanes_south
     - 47.1, 25.1
     - u_qfa, south half
     - 3.1, 6.4 um
   * - lanes_north
     - 56.6, 60.8
     - u_qfa, north half
     - 2.6, 5.9 um

A cluster's anchor is the median place of its units' cells, or of the
named half of them. The 147 spares take 18.8 um2 and their 147 tie cells
6.4 um2, together 0.18% of the cell area. Each spare and its tie cell go to
the nearest stretch of fill whose area no M1 or M2 wire and no V1 via
crosses, with 60 nm of clearance, so that the router reaches their pins
without moving another net and a later fix can reach them by metal alone.
In the accumulator such stretches are scarce, so its clusters spread over
up to 38 um. The spares are drawn in red, 3 um larger than they are, in the
units picture (``make units_picture``).

Routing with the other wires held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires of the nets that it routes, which on
release 1.2 changed 673 nets for the 59 that the stage touched. Release
1.3's stage therefore writes the placed DEF and routes in a copy of it:
``flow/eco_route_held.tcl`` reads the DEF in a session of its own, turns the
wire of every net that the stage did not touch into special shapes (94,223
nets, 2.13 million shapes) and marks the net special, so that the router
sees fixed metal there, and routes the 149 nets of the stage (a tie net for
each spare and the two halves of reg_wdata[2]) with no violation.
``flow/def_splice.py`` copies the wiring of those nets into the placed DEF,
and ``flow/def_to_db.tcl`` reads the result into a database and joins the
supply pins again, whose rules the DEF does not carry. Only the stage's
nets differ from release 1.2 in the final DEF, and the components, pins
and special nets differ only by the new cells and the fill.

The buffer at reg_wdata[2] stands 2.7 um from the pin. On release 1.2 a
buffer there made the router detour a core net and lose 35 ps of setup;
with the other wires held the port's two nets take what room is left and
nothing else moves. Its timing model now agrees with flat timing within
0.1 ps (hold at TT, -0.19 ps in the model against -0.25 ps flat), where
release 1.2 missed the 2 ps bar by 0.14 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow's final reports, extracted)
     - release 1.2 (start)
     - release 1.3
   * - setup at SS, functional mode
     - +7.9 ps
     - +7.2 ps
   * - hold at FF, TT, SS
     - +7.8, +14.8, +20.5 ps
     - +7.6, +14.8, +20.5 ps
   * - clk spread at SS (clock report)
     - 28.4 ps
     - 28.4 ps
   * - reg_wdata[2], setup at SS and hold at FF
     - not reported
     - +1,984.9 ps and +104.9 ps
   * - router violations
     - 0
     - 0

The worst setup path in both is the input dsp_inv_tvalid to the DSP head
clock gate, whose budget counts from the mean clock arrival at the core's
registers (*Broadcloth-AOA integration*, section *Port timing*), so it
moves with any change of clock arrival across the block.

Release 1.4: STATUS bit 0 by metal
----------------------------------

Release 1.4 changes STATUS bit 0 (*Broadcloth-AOA interface*, section
*Register port*) to the OR of front_busy, the normalizer's busy state and
scan_busy, and makes this change with three of release 1.3's spare gates,
in the metal layers alone. ``flow/eco_status_busy.tcl`` starts from release
1.3's final database, and ``make`` builds releases 1.1 to 1.4 in turn, the
last in ``build/aoa_status_busy``.

The three flags are registers whose QN pins give them inverted, and the
normalizer is idle where its three state bits are all low, so bit 0 is
inverted at its reader, as front_busy was:

- the normalizer cluster's NAND3x1 (LVT) takes the three state bits' QN and
  gives norm_busy, 25 um (x plus y) from the state registers;
- the register port cluster's NAND2x1 (RVT) takes the QN of front_busy and
  scan_busy;
- its NOR2x1 (RVT) joins the two and drives the two pins of the OA332 gate
  that front_busy fed in the read multiplexer of regs_rdata[0].

front_busy's third load, the scan input of the next flop in its chain,
stays on the register's own output, so no chain changes. Each spare's
inputs leave its tie net, whose wire goes, and the tie cell stays with a
net of one pin. The stage routes eight nets with every other wire held, as
release 1.3 does: the five flag and state nets that gain an input, the two
between the spares, and the net into the multiplexer. The router finished
with no violation, and only these nets and the three tie nets differ from
release 1.3 in the final DEF.

.. list-table::
   :header-rows: 1

   * - figure (flow's final reports, extracted)
     - release 1.3 (start, same build)
     - release 1.4
   * - setup at SS, functional mode
     - +7.7 ps
     - +7.6 ps
   * - hold at FF, TT, SS
     - +7.3, +14.8, +20.5 ps
     - +7.3, +14.8, +20.5 ps
   * - STATUS bit 0, setup at SS and hold at FF through the new gates
     - not present
     - +144.9 ps and +109.4 ps
   * - router violations
     - 0
     - 0

The NAND2 stands 11 um from front_busy's register and 47 um from
scan_busy's, and the path through it is the slower of the two. Release
1.3's closing build read +7.2 ps of setup in the same report, where the
build above (commit bd40728, on another machine) reads +7.7 ps for release
1.3, so layouts built on different machines differ slightly. On this
machine, three builds of release 1.4 from empty folders gave the same final
DEF bit for bit.

Results of the releases
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - global route overflow, after the full route and after repair
     - 0 and 0
     - 0 and 0
   * - router violations at the end of the routed repair and of the ECO
     - 31 and 0
     - 31 and 0
   * - ECO stage
     - no gate swapped, no clock buffer resized (the spread was over the
       setting already), no hold buffer removed; one more routed repair
     - 13 clock buffers to RVT for the spread, 11 on the branches of late
       endpoints, 23 cells straightened, limits repaired, one more routed
       repair
   * - setup at SS, functional mode, extracted
     - -5.3 ps, TNS -14.4 ps; the sign-off command read -7.4 ps
     - +6.7 ps; the sign-off command read +10.0 ps
   * - setup at TT and FF; shift mode at SS
     - +82.0 and +101.8 ps; +105.8 ps
     - +91.0 and +105.2 ps; +105.9 ps
   * - hold at FF, TT, SS
     - +6.7, +15.4, +23.7 ps
     - +7.6, +14.7, +20.6 ps
   * - clk arrival at flops and SRAMs, SS
     - 316.6 to 353.0 ps, mean 330.7 ps, spread 36.4 ps (30.5 at TT, 31.4
       at FF)
     - 325.1 to 353.4 ps, mean 336.1 ps, spread 28.3 ps (26.6 at TT, 28.5
       at FF)
   * - hold buffers
     - 6,841 (571.0 um2)
     - 6,842 (571.1 um2)
   * - cells without fill and taps
     - 86,645, 13,843 um2, 52.9% of the free core; 69.4% of the core with
       taps and SRAMs
     - 86,650, 13,843 um2, 52.9% of the free core; 69.4% of the core with
       taps and SRAMs
   * - Vt of the logic cells
     - LVT 31.7%, RVT 68.3%, no SLVT
     - LVT 31.7%, RVT 68.3%, no SLVT

Source: the reports of each release's build (``make signoff`` from a clean
checkout, run records *Release 1.0 sign-off run* and *Release 1.1 sign-off
run*), ``reports/eco.rpt``, ``reports/clock_report.rpt``,
``reports/design_mix.rpt`` and ``reports/hold_cells.rpt``. The first
release build (release_a, commit 5d98b2e) had missed by 5.9 ps, with a
spread of 31.2 ps, and its netlist differed from the RTL on two points that
the scan restitch had moved.

Results of route-1
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - synthesis
     - cells, registers
     - 71,162, 17,065
   * - placement
     - utilization
     - 67.8%
   * - placement
     - setup WNS, TNS (slow, ideal clocks)
     - -38.8 ps, -0.42 ns
   * - clock trees
     - setup WNS, TNS before repair (slow)
     - -335.7 ps, -6.34 ns
   * - clock trees
     - largest clock pin slew, typical corner, end of the flow
     - 41.7 ps (clk), 26.6 ps (reg_clk)
   * - global route
     - overflow
     - none
   * - global route
     - setup WNS, TNS after its repair (slow)
     - -54.0 ps, -0.86 ns
   * - detailed route
     - router violations
     - 15,716 after the first pass, 0 at the end
   * - final
     - utilization (cells and SRAMs over the core)
     - 70%
   * - final
     - signal wire length
     - 972,966 um (M2 12%, M3 20%, M4 20%, M5 18%, M6 20%, M7 7%)
   * - final, extracted
     - setup WNS, TNS at SS, functional mode
     - +2.1 ps, 0
   * - final, extracted
     - hold WNS, TNS at FF, functional mode
     - +9.8 ps, 0
   * - final, extracted
     - hold WNS at SS and TT
     - +20.5 ps, +16.0 ps
   * - final, extracted
     - setup WNS at SS, shift mode
     - +72.8 ps
   * - scan shift simulation
     - chains passed
     - 16 of 16

.. list-table:: Run time of each stage on 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis to placement
     - 40
   * - clock trees and repair
     - 55
   * - global route and repair
     - 20
   * - detailed route
     - 526
   * - repair on the extracted routes
     - 71
   * - fill, final database, GDS
     - 17
   * - timing reports, picture, scan shift simulation
     - 36

The whole flow took 13 minutes from synthesis to the scan shift simulation.
The worst setup paths at the end run inside the accumulator's datapaths,
from the capture registers of the covariance read to the write data
(``u_acc.g_bank[1]``) and from the row pairs to the pair registers
(``u_acc.g_bank[6]``), with 2.1 to 4.5 ps to spare. The worst hold ends have
9.8 to 10.1 ps at FF, at the limit that the hold margin leaves.

The sign-off command's slack, clocks, electrical, constrained and routing
checks passed on route-1. It read setup slack of +8.3 ps, hold slack of
+7.0 ps and a signal wire length of 971,640 um. The layout of the run
before, without the last evening of the trees, passed them too, with +7.9 ps
of setup and hold slack.

What is not done
----------------

- The release 1.2 ECO relied on the router for the changed nets, and the
  router also rerouted neighbours (673 nets changed by the sign-off
  command's count on release 1.2). Release 1.3's stage routes its nets with
  every other wire held, which release 1.2's stage, a script of a signed-off
  release, does not.
- A spare flop has its clock pin tied low, so a fix that uses one must also
  reach a clock leaf net and a scan chain by metal, and the clock tree and
  the chain lengths then change.
- Release 1.1's ECO stage (``flow/eco.tcl``) opens with a numbered summary
  and carries fifteen procedures. It belongs to the frozen design and stays
  as it is, so that ``make`` rebuilds release 1.1's database; the release
  1.2 stage keeps to plain commands with three procedures for the repeated
  net and cell edits.
- The ECO stage's straightening also pulls together short runs of hold
  buffers on paths near the aim, which takes part of their delay; the routed
  repair after it keeps hold at its margin, but the step should leave hold
  buffers where they stand. It also moved one input port's buffer that
  stands behind a hold buffer (``input9049``, by 6 um), since it keeps only
  buffers whose input is the port's own net in place.
- The port budgets' reference register moves with every change to the
  clock tree, so the stage reads its SDC again after its clock edits; the
  routed repair after it runs against the last reading.
- The tree is not locked after the clock stage, and the later repairs may
  change it for timing.
- The fast corner's Liberty of the RVT SIMPLE cells in the platform is a
  newer release under the old name, and the timer passes by its XOR and XNOR
  arcs that the slow corner has and it lacks (STA-1122), so hold through
  those cells at FF rests on the other arcs.

The list below was written for route-1; the full sign-off runs, the IR drop
and the order of the chains along the tree have been done since.


- The full sign-off run has not been made. Of its checks only slack, clocks,
  electrical, constrained and routing were run, not drc, lvs, power or IR
  drop.
- The tree is not locked after the clock stage, and the later repairs may
  change it for timing.
- The clock reaches the clock gates up to 171 ps before the last register
  behind them, so a path to a gate's enable has that much less time than its
  neighbours. In route-1 they met.
- Hold buffers (8,530 in all, 705 um2) take 1.5% of the core and 5.0% of the
  cell area.
- The scan chains are ordered by placement, not by the clock tree, so
  neighbouring flops of a chain often sit on different branches and need hold
  buffers.
- The fast corner's Liberty of the RVT SIMPLE cells in the platform is a
  newer release under the old name, and the timer passes by its XOR and XNOR
  arcs that the slow corner has and it lacks (STA-1122), so hold through
  those cells at FF rests on the other arcs.
- IR drop and the grid's DRC have not been run.
