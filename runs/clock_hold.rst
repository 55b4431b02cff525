Clock spread, hold buffers and the routed closure after them
=============================================================

On the route_2 layout (commit 1238bc9) the arrival of clk at the flops
spread over 64.9 ps at SS, against the flow's CTS_MAX_SKEW of 30 ps, and
hold repair inserted 8,071 buffers (665 um2), about a tenth of the cells.
This record traces both to their causes, and follows the layouts that the
fixes took (route_3 to route_7, the first release build release_a, and the
release). The figures of a
layout come from its own reports, from sessions that read its databases
(those scripts are not committed, except the hold buffer count of
``flow/hold_cells.py``), or from the sign-off run where named.

Clock spread
------------

The flow took the SRAM clock pins off the tree before it was built and hung
each SRAM behind a BUFx12f on a net of the built tree near its nearest flop.
The tree itself came out of the builder with a spread of 20.2 ps. Reading
every sink of the route_2 tree with its path to the port showed that all
the late groups of flops sat under the nets where an SRAM buffer had been
hung, and that these nets are driven by BUFx2 and BUFx3 cells of the tree's
middle levels:

.. list-table::
   :header-rows: 1

   * - net the SRAM buffers hang on
     - driver
     - SRAMs
     - flops below it, mean arrival at SS (ps)
   * - clknet_6_14__f_clk
     - BUFx2
     - mfd 0, 1
     - 6, 311.2
   * - clknet_6_17__f_clk
     - BUFx2
     - mfd 2, 3
     - 12, 300.1
   * - clknet_6_7__f_clk
     - BUFx2
     - scan 0, 1, 2
     - 3, 298.1
   * - clknet_6_66__f_clk
     - BUFx2
     - mfd 6, 7
     - 10, 295.2
   * - clknet_4_4_0_clk
     - BUFx3
     - cov 2
     - 45, 295.0

The median flop arrived at 266.7 ps. The earliest flop
(``u_mfd.element[4]``, 246.4 ps) sits on a lightly loaded BUFx2 branch, and
the latest (``u_acc.stage_count[0][4]``, 311.2 ps) under
``clknet_6_14__f_clk``. The same spread was already there after the tree
stage on placement parasitics (64.3 ps), so routing did not cause it, and
the via arrays of route_2 only changed which nets the buffers landed on.

The tree builder of this flow balances the SRAM clock pins with the flops
when they stay on the tree: on the same placement, the tree stage without
the hanging gave a flop spread of 18.9 ps, with every SRAM clock pin inside
the flops' range (266.8 to 285.2 ps against 266.5 to 285.4 ps). Evening out
the hung tree with the router's own tree repair (``-no_timing -max_skew
30``) left 59.0 ps. The SRAMs now stay on the tree.

Hold endpoints by class
-----------------------

Endpoints under 10 ps of hold slack after the tree stage, before repair, on
placement parasitics (the flow's own session, scan_en free, so the shift
paths into SI are timed too; the functional and shift SDCs gave the same
counts, because the scan flops' SI arcs carry no condition on SE):

.. list-table::
   :header-rows: 1

   * - class
     - route_2 tree, FF
     - SRAMs on the tree, FF
     - chains by leaf net, FF
     - chains by leaf net, SS
   * - flop to flop SI (scan shift)
     - 1,215 (worst -17.2)
     - 1,369 (-14.7)
     - 88 (-2.5)
     - 2 (0.0)
   * - input port to flop D
     - 1,023 (-28.7)
     - 1,016 (-34.0)
     - 1,016 (-34.0)
     - 856 (-42.2)
   * - flop to SRAM pin
     - 628 (-39.8)
     - 481 (-25.9)
     - 455 (-25.9)
     - 0
   * - input port to flop SI
     - 12 (-34.5)
     - 12 (-27.5)
     - 12 (-27.5)
     - 11 (-40.8)
   * - flop to flop D
     - 10 (0.0)
     - 40 (0.0)
     - 11 (0.0)
     - 0

Every one of the 1,369 scan-shift endpoints joined two flops on different
leaf nets of the tree, and none joined two flops of one leaf net. The
chains were stitched after global placement, before the tree exists, so a
chain stepped between leaf nets 6,854 times. After the tree, the chains are
now restitched leaf net by leaf net (``flow/scan_order.tcl``): each chain
keeps its flops and its head stages, and takes the rest leaf net by leaf
net in the order in which the stitch by location reached them. Steps
between leaf nets fell to 1,041, and the chains' wire grew from 25.5 to
40.5 mm (about 4% of the block's wire).

That restitch had a fault, found only when the sign-off command ran on the
first release build (commit 5d98b2e): to hand a chain's scan output to its
new last flop it moved the input of the first buffer on the way from the
old last flop, and where that buffer also drove logic, the logic moved with
it. The command's equiv and rtl checks failed on two points, the write
enable of ``u_cov_bank[1]`` and the next state of
``u_acc.g_bank[3].pair_high[5]``, both now fed from another flop, and the
project's own equivalence check read NOT-EQUIVALENT on the databases after
the tree's repair (4_2) and after routing (5_3). Route_3 to route_7 share
the fault; none of them went through an equivalence check. The restitch now
takes the way to the scan output only from the cells that serve it alone,
and adds an inverter where the cells left behind inverted (none did on the
release). The tree stage's database is EQUIVALENT to the RTL again (commit
1c9a29f).

The input ports are held against the clock arrival of one register near the
mean, with no common clock path between that register and the capturing
flop, so the 5% derate on both clock paths (about 26 ps at SS), the 8 ps of
uncertainty and the flop's hold time of 12 ps all count. The SDC's minimum
input delay of 0 is kept, since it is what a top level can rely on without
knowing the block's tree, and these buffers stay. The SRAM inputs need 40 to
50 ps of hold in the SRAM views at every corner.

HOLD_SLACK_MARGIN was 10 ps on top of the SDC's 8 ps. On route_2 the flow's
final hold at FF (+8.1 ps) equalled the sign-off's, since the last repair
runs on extracted parasitics, so no margin is needed for the extraction.
What remains is the 4 to 6 ps that flat timing of a top level adds inside a
block, so the margin is 6 ps.

The hold buffers of each final layout, by the start and end of the path
they sit on ("logic" is a cell between them):

.. list-table::
   :header-rows: 1

   * - class
     - route_2
     - route_4
   * - scan shift (into SI)
     - 2,539
     - 313
   * - input ports (into D and logic)
     - 1,531
     - 1,862
   * - SRAM pins
     - 1,060
     - 414
   * - functional flop to flop
     - 2,941
     - 3,005
   * - all hold buffers (count, area)
     - 8,071, 665.0 um2
     - 5,594, 469.3 um2

Routed closure
--------------

Route_3 built the tree with the SRAMs on it and the chains by leaf net. Its
clock spread at SS fell to 24.5 ps and its hold buffers to 5,358, but setup
at SS missed by 23.1 ps (TNS -137 ps) and 26 router violations stayed over
the pins of cov_bank 7. Setup fell from -1.7 ps at the global route to
-45.2 ps after detailed routing, against -0.2 to -13.4 ps on route_2, most
of it in the routed clock tree (the router's tree repair recovered 17 ps).
The worst path, in ``u_acc.g_bank[6]``, launched from an SDFHx2 driving
21.7 fF, which route_2's repair had made an SDFHx4. The repairs before
detailed routing now aim 25 ps above zero (PREROUTE_SETUP_MARGIN), and the
last detailed route of the repair stage runs on until the route is clean
rather than only checking it.

Route_4 met everything but one endpoint: setup at SS -6.0 ps on
``u_dsp.u_head_gate.u_icg/ENA``, from the port ``dsp_inv_tvalid`` through
two gates. The gate's clock pin arrives 130 ps ahead of the mean flop, and
the tree had sized the gate to an ICGx8DC, whose enable setup at SS is 83 ps.
On the same routes, the plain ICGx5 and ICGx4 gave +25 and +25.5 ps, and
the DC sizes -6.0 to -2.6 ps. The tree had chosen DC gates for 130 of the
176 clock gates, so they are now left out of the cells that the flow may
use (DONT_USE_CELLS).

Route_5 (commit e6690d9) kept the port buffers in place through the
repairs as well (run "Hand-off timing models against flat timing"), since
the repairs had moved 48 of them up to 75 um from their pins. Its clock
spread stayed inside the flow's setting at every corner, but setup at SS
missed by 14.5 ps (TNS -105.8 ps, 38 endpoints) in two classes, read from
its final database on extracted parasitics:

* Clock gates enabled by an input port in the same cycle. The worst path
  ran from ``dsp_cov_tready`` through its port buffer and three gates to
  ``u_dsp.u_out_gate.u_icg/ENA`` (-14.5 ps), and the next from
  ``srs_tvalid`` to ``u_srs.u_skid_gate.u_icg/ENA`` (-11.5 ps); the head
  gates of both ports missed by 2.3 and 1.4 ps. Each of these gates clocks
  256 to 297 registers, and the tree clocks it ahead of them by the depth
  of its own branch: 130 ps for the output gate (clock pin at 227 ps, its
  registers at 357 to 363 ps) and 180 ps for the SRS skid gate. The port's
  budget counts from the registers' mean arrival, so the enable loses that
  depth as well as the gate's setup of 51 ps (68 ps for an RVT gate). Route_4
  missed on the same class, and route_2 met it by 6 ps.
* Hold buffers that setup could not afford. The 36 other misses (up to
  -6.7 ps) ran from ``dsp_inv_tdata`` into ``u_dsp.head``, each through up to
  four hold buffers (about 130 ps at SS). At FF the same paths had 40 ps of
  hold slack: the buffers went in against the clock arrivals of earlier
  stages, the router's tree repair then moved the arrivals (it changed
  1,903 clock cells and connections), and the setup repair on the extracted
  routes takes no hold buffer out.

Two changes to the tree were tried and not taken, each built to the global
route from the same RTL: copies of the clock gates (the tree builder's
``-clone_clock_gates``, 851 copies) left the output gate's clock pin at
191 ps and the worst setup at -60.9 ps after the tree and -40.5 ps at the
global route, against -39.1 and -31.7 ps on route_5; every gate in LVT gave
-88.2 and -74.7 ps.

Two changes to the RTL were tried and not taken either. Route_6 (commit
7b92682) gave the head, skid and output registers of both stream ports load
enables in place of their gates: the enables then fanned out to 256 to 297
register selects through about 100 ps of buffers, and setup at SS missed
by 36.9 ps on ``u_dsp.dsp_cov_tdata`` with 850 endpoints short. One gate for
each slice of 34 registers, built to the detailed route from the working
tree, gave -39.8 ps: the enables then reached 16 to 18 gates, which the tree
sized as ICGx1 RVT. The RTL stays that of 86ec054.

What was taken:

* The port buffers are free again (the hold on them, e6690d9, had not
  brought the driven ports' models within their bar), which gives the
  repairs their sizing back. Route_7 (commit 5d98b2e less its ECO stage's
  clock step) then missed setup at SS by 7.7 ps on ``u_dsp.u_out_gate`` and
  1.8 ps on ``u_srs.u_head_gate`` only.
* A scripted ECO stage on the routed database (``flow/eco.tcl``). It gives
  a clock gate whose enable misses setup its LVT twin; makes the clock
  buffer in front of such gates smaller, where the registers' arrivals still
  spread over no more than CTS_MAX_SKEW, so that the gates are clocked
  later; takes a hold buffer off a path that misses setup at SS where every
  hold path through it keeps the hold margin at each corner without it,
  counting the buffer's delay high (45, 30 and 20 ps at SS, TT and FF); and
  routes the changed nets again. On route_5's routed database its hold
  step took off 40 buffers, and the paths into ``u_dsp.head`` all met
  setup with hold at +7.2 ps at FF. On route_7's it made the buffer before
  the three gates of ``u_dsp`` a BUFx5 (from a BUFx12f) and the one before
  ``u_srs.u_head_gate`` a BUFx10, which its own session read as closing
  both enables; a fresh session on the same database, with the mode's
  constants, read the output gate's enable at -5.9 ps and the SRS head
  gate's at -0.7 ps, as the first release run then did: the port budgets'
  reference register, which the SDC picks at the mean arrival when it is
  read, had moved 6 ps later.

The release (commit 9d4ee54, whose layout stages are those of 1c9a29f,
with the restitch fixed) came out of the router's tree repair with a spread
of 36.4 ps at SS, over the setting before the ECO stage began, so the
stage's clock step changed nothing; its routed repair left setup at -5.3 ps
on four endpoints: three paths of the accumulator's add into
``u_acc.g_bank[1].write_data`` and ``u_acc.g_bank[5].write_data`` and the
output gate's enable. The sign-off command read -7.4 ps on the gate enable.

.. list-table::
   :header-rows: 1

   * - figure
     - route_2
     - route_3
     - route_4
     - route_5
     - route_7
     - release_a
     - release
   * - clk spread at SS, TT, FF (ps)
     - 64.9, 49.3, 44.7
     - 24.5, 20.0, 19.2
     - 27.4, 19.7 (FF)
     - 29.9, 25.6, 27.5
     - 24.5, 23.9, 27.6
     - 31.2, 29.2, 31.6
     - 36.4, 30.5, 31.4
   * - clk insertion at SS, early to late derate (ps)
     - 227.9 to 333.8
     - 235.4 to 300.9
     - not read (database not kept)
     - 310.4 to 391.5
     - 309.7 to 386.1
     - 315.3 to 396.5
     - 290.0 to 378.4
   * - routed setup at SS (ps)
     - +6.4
     - -23.1
     - -6.0
     - -14.5
     - -7.7
     - -5.9
     - -5.3
   * - routed hold at FF (ps)
     - +8.1
     - +6.6
     - +6.1
     - +7.3
     - +7.1
     - +7.5
     - +6.7
   * - hold buffers
     - 8,071
     - 5,358
     - 5,594
     - 7,069 (593.7 um2)
     - 6,653 (555.0 um2)
     - 6,654 (555.1 um2)
     - 6,841 (571.0 um2)
   * - global route overflow, final
     - not read
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - router violations after repair
     - 0
     - 26
     - 0
     - 0
     - 0
     - 0
     - 0

Route_5, route_7, release_a (the layout of 5d98b2e) and the release count their hold buffers with
``flow/hold_cells.py`` (instances named hold<N>), by the start and end of the
path they sit on, in this order: every end a scan input (scan shift), start
at an input port, start or end at an SRAM, and the rest (flop to flop):

.. list-table::
   :header-rows: 1

   * - class
     - route_5
     - release_a
     - release
   * - scan shift
     - 515
     - 475
     - 488
   * - input ports
     - 424
     - 354
     - 388
   * - SRAM pins
     - 762
     - 707
     - 755
   * - flop to flop
     - 5,368
     - 5,118
     - 5,210
   * - all (area)
     - 7,069 (593.7 um2)
     - 6,654 (555.1 um2)
     - 6,841 (571.0 um2)

The route_2 and route_4 figures in the first class table came from a script
that was not kept, with its own rule of classes, so the two tables do not
compare class by class.

The spread of release_a is over the flow's 30 ps at SS and FF, and the
clock report fails there. The ECO's clock buffer step read the spread as
29.2 ps after its change, from the registers' late arrivals scaled back by
the 5% derate, and a routed repair ran after it; the clock report, on
nominal arrivals of flops and SRAMs, reads 31.2 ps at SS, from an SRAM at
339.6 ps (``u_cov_bank[6].u_bank.u_mem/wclk``) to a flop at 370.8 ps.
Which of the two differences made the 2 ps was not traced. The step gained
1.8 ps on the output gate's enable.

The clock report now fails where the spread of a clock's flops and SRAMs
exceeds CTS_MAX_SKEW, at any corner in either mode. Run on the route_2
layout it fails, as it should::

  FAIL clk slow func: spread of the flops and SRAMs 64.9 ps, limit 30 ps
  FAIL clk fast func: spread of the flops and SRAMs 44.7 ps, limit 30 ps
  FAIL clk typical func: spread of the flops and SRAMs 49.3 ps, limit 30 ps

Not checked: the power of the hold buffers alone was not separated; the
sign-off runs give the block's power before and after.

Closure on the routed database
------------------------------

We took the remaining misses of the release to the ECO stage, which works
on the routed database of the routed repair (5_3) and changes no wire
where it need not. All runs below start from that database, which a clean
build of 3c754d2 reproduced bit for bit (its DEF equals the release's).

The spread of 36.4 ps at SS came from a few branches at either end: the
latest sinks sat in ``u_acc`` behind five levels of a late branch, the
earliest under the head gate of ``u_srs``. A first version resized clock
buffers one step on the way to the extreme sinks and routed their nets
again (eco1). Its sizing alone reached 33.9 ps and then stalled, since two
late branches tied for the last sink, and after the routes the spread was
37.9 ps at SS and 34.4 ps at FF, wider than before. The stage now gives
clock buffers on the early branches their RVT twins, which share footprint
and pins, and weighs each round by the squared arrivals outside a window of
28 ps below the latest sink, so that ties are worked off one after the
other. On the release's database 13 twins took the spread from 36.4, 31.4
and 30.5 ps (SS, FF, TT) to 27.8, 28.2 and 26.1 ps, with no wire changed.

The output gate's enable from ``dsp_cov_tready`` ran through an inverter
next to the gate and then two gates that stood 25 um away, near the
drivers of their side inputs, and back: 91.7 um of path wire where 2.1 um
serve. The straightening step moved the two gates next to the gate. Their
side inputs had 110 and 319 ps of slack. The same step also pulls short
runs of hold buffers together on near misses, which takes some of their
delay away; the routed repair after it keeps hold at its margin.

The RVT twins move the mean clock arrival later, and the SDC picks the
register at the mean as the port budgets' reference when it is read. Our
stage at first kept the reference of its start, and its own session read
+5.8 ps of setup where the sign-off command read +0.4 ps on ``res_tready``
(eco3). Reading the SDC again after the spread step turned the stage's
worst setup from -5.8 to -11.9 ps. Eleven twins up the clock branches of
endpoints that missed the stage's aim of 6 ps, two for the output gate and
the others for registers in ``u_dsp``, ``u_acc``, ``u_norm`` and
``u_peak``, then brought it to -0.1 ps within the spread, and the routed
repair to +7.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - eco1
     - eco3
     - release 1.1
   * - clk spread at SS, FF, TT (ps)
     - 36.4, 31.4, 30.5
     - 37.9, 34.4, 34.4 (stage's reading)
     - 28.1, 28.2, 26.1
     - 28.3, 28.5, 26.6
   * - setup at SS, flow's report (ps)
     - -5.3
     - -10.3 (stage's reading)
     - +2.6
     - +6.7
   * - setup at SS, sign-off command (ps)
     - -7.4
     - not run
     - +0.4
     - +10.0
   * - pins over the slew limit at SS, sign-off command
     - 2
     - not run
     - 2 (hold17909/A 0.370 ns)
     - 0 (worst 0.286 ns)
   * - hold at FF, sign-off command (ps)
     - +5.4
     - not run
     - +5.4
     - +5.4

Eco1 is the stage of 096881c run by hand on the release's 5_3 database,
eco3 the stage of 0b087b0 in the clean build, and release 1.1 the stage of
60f6207 there. Eco3's routed repair ran out of its two rounds with two pins
over the slew limit, so the repair now has four.
