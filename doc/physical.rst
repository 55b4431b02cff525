Broadcloth-AOA physical design
==============================

The block is one flat ASAP7 macro, 321.84 um wide and 160.92 um high, with
its eleven 256 x 128 SRAMs in one row along the south edge and the eight
covariance register files in two columns at the west end. Everything north of
the SRAM row is logic. The floorplan is computed from the synthesized netlist
by ``flow/floorplan.py`` and ``flow/pins.py``, so the sizes below follow the
netlist when it changes. The figures in this document come from run place-1,
the first placement of the full RTL (90,501 cells after synthesis).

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

With 13,559 um2 of standard cells in place-1 the core needs
(13,559 + 17,696) / 0.63 = 49,611 um2. The core sits 2.16 um (eight rows)
inside the die on every side, so a die of width 2H has a core of
(2H - 4.32) x (H - 4.32). Solving for the core area and rounding the core
height to whole pairs of rows gives a core of 317.52 x 156.60 um (580 rows)
and a die of 321.84 x 160.92 um. The core is then 62.9% utilized. Scan flops,
taps and repair buffers bring this to 67.4% after placement.

SRAM row
--------

All eleven fakeram_256x128 stand flush with the south edge. Their pins are on
one edge (M4), so they pair up with the pin edges facing a shared channel and
the backs of neighbouring pairs abutting. Scan bank 0 stands alone at the west
end of the row with its pins facing west, into the open area where the
normalizer sits. The scan banks are mirrored about the x axis (MX or R180) so
that rd_out is at their north end, next to the lane array. No macro is turned
by 90 degrees.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - orientation
     - pins face
   * - u_scan_bank[0]
     - 86.940
     - MX
     - west
   * - u_scan_bank[1]
     - 103.680
     - R180
     - east (channel)
   * - u_scan_bank[2]
     - 130.140
     - MX
     - west (channel)
   * - u_mfd.u_mfd_bank[0]
     - 146.880
     - MY
     - east (channel)
   * - u_mfd.u_mfd_bank[1]
     - 173.340
     - R0
     - west (channel)
   * - u_mfd.u_mfd_bank[2] to [7]
     - 190.080 to 302.940
     - MY, R0 in turn
     - channels as above

Macros step by 16.74 um (the width rounded up to whole sites). The pitch of a
pair, two macros and one channel, is a whole number of M7 band periods (see
below), so the channel width follows from the core width: the largest pair
pitch on a 0.576 um grid that fits is 43.2 um, which leaves channels of
43.2 - 2 x 16.74 = 9.72 um. The row ends flush with the east edge of the core,
because a sliver of rows there would fall under a band and get no supply
strap. What the rounding frees, 4.8 um, goes to the west region, which is
84.8 um wide.

A channel holds the capture registers of rd_out and the hold buffers of the
inputs. The read and write buses climb to M5 at the pins and leave over the
macro bodies, which block M1 to M4 only.

Covariance columns
------------------

The eight fakeregfile_128x64 stand in two columns of four in the west region,
banks 0 to 3 at x = 14.202 um (MY, pins east) and banks 4 to 7 at
x = 46.440 um (R0, pins west). The channel between their pin edges is
23.88 um wide and holds the accumulator's eight read-modify-write
datapaths. The columns are 134.4 um tall and centred, with mouths of about
11.1 um at the south and north ends for the normalizer and DSP read data.
The 12 um strip between the west edge of the core and the first column holds
the SRS ingest. The column
positions are the nearest to a 12 um strip and a 25 um channel at which each
column has a VDD and a VSS strap overhead (see Power grid).

Keep-outs
---------

Rows stop 1.08 um (four rows, twenty sites) short of every macro. During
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
a third of the SRAM pair pitch (14.4 um, 225 tracks) and a band is a third of
a period (4.8 um, 75 tracks), so every SRAM channel sits in the middle of a
free stretch of 9.6 um. Place-1 has 23 bands, the first starting at
x = 0.496 um. Nothing of the power grid touches M7 inside a band.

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
     - four straps per free stretch, 2.4 um apart, VDD and VSS in turn

The M8 straps run between rails and are narrow, because a strap over a rail
of the other net would shadow every stack to that rail across the full width
of the block. Stacks run from M2 to M9 wherever an M9 strap crosses a rail of
its net, and from the SRAMs' M4 supply pins to M9 wherever a strap crosses a
macro. Every stack uses a cut pitch of 0.114 um, because the default leaves
V6 cuts 34 nm apart, under the 45 nm rule. Since the M9 straps keep out of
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
     - M4 and M6 in turn, above the SRAM row (y = 88.4 to 157.8 um)
   * - north
     - reg_*, scan_*, clk, rst_n, res_*
     - 178
     - M5

Buses are in bit order, south to north on the side edges and west to east on
the north edge. On the north edge the register port takes 2% to 26% of the
core width (over the register interface), scan ports, clock and reset 30% to
52%, and the result stream 58% to 96% (over the final stage and peak
tracker). The DSP pins keep to the stretch above the SRAM row because the
DSP port stands there. On an earlier netlist, moving them there from the
whole edge cut the placed TNS from -3.55 ns to -2.29 ns.

Scan flops
----------

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the same
size and Vt. Both have only QN, so the data path keeps its polarity and the
chains will invert at every stage. SE joins scan_en, and SI stays open until
the chains are stitched by location after a first global placement.
Synthesis never uses DFFHQx4, which has no scan twin. In place-1 19,098 flops
were swapped, and no plain flop is left.

Placement
---------

Global placement is timing and routing driven at a target density of 0.70.
Electrical repair and legalization follow. In place-1 the legalizer moved
cells by 0.2 um on average and 19.5 um at most. No setup repair runs before
the clock tree.

Results of place-1
------------------

Timing is at the slow corner with the functional constraints, ideal clocks
and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 90,501 (19,098 registers, 19 SRAMs)
   * - standard cells after placement
     - 96,328 without taps (29,339 LVT, 66,989 RVT, no SLVT)
   * - utilization
     - 62.9% synthesized, 67.4% placed
   * - setup WNS, TNS
     - -92.4 ps, -3.43 ns (136 endpoints)
   * - hold WNS (slow corner, ideal clocks)
     - -4.0 ps (153 endpoints)

.. list-table:: Worst setup paths
   :header-rows: 1

   * - start
     - end
     - logic cells
     - slack (ps)
   * - dsp_cov_tready (input, 390.1 ps budget)
     - u_dsp.issue_addr[4]
     - 14
     - -92.4
   * - u_fin.operand_a_q[10]
     - u_fin.product_low_q[29]
     - 18
     - -60.9
   * - u_qfa.u_lane[4].lane.c2_element_q[9]
     - u_qfa.u_lane[4].lane.c3_im_low_q[16]
     - 20
     - -52.1

The dsp_cov_tready paths have 298 ps left after the port budget and pass
fourteen cells to the address registers of the covariance reads, which are
placed near the banks in the west half. The u_fin and lane paths are logic
depth (multiplier partial products and their sums) with little wire. A trial
setup repair outside the flow, on the placement of an earlier netlist, left
the u_fin path at about -59 ps.

What is not done
----------------

The chains are not stitched, so 19,098 SI pins are open and unconstrained.
The fast corner is not loaded in these stages, and neither clock tree,
routing, IR drop nor DRC of the grid has been run. The grid passes the
connectivity check of every supply shape, and the cut pitch is chosen from
the rules, not from a DRC run.
