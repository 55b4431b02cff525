Pin order and abstract checks
=============================

The block's pin order is now a source table, ``flow/pin_order.csv``. It has
one row for each of the 979 port bits, with its interface, edge, layer and
place along the edge. Before, the pin script derived all of that from the
port names, so the top level could only learn the order from a built
layout. The table was written once by ``flow/pin_order.py from-def`` from
``2_3_pins.def`` of the signed-off build (commit 1238bc9), and the pin
script now takes the edge, layer and order from it. The spreading over each
edge is unchanged.

The layout did not move. The pin stage rerun on 2 threads with the table
wrote ``pins.tcl``, ``2_3_pins.def`` and ``2_3_pins.odb`` identical byte for
byte to those of the signed-off build (DEF sha256 ee6e7c7b...). The power
grid stage therefore saw the same input hash, and no later stage reran. The
whole flow was not rerun. The pin script with the table also gave the same
``pins.tcl`` from the netlist and floorplan of a later build of the block
as that build holds.

Pin order check
---------------

``make check`` now also holds the placed DEF to the table. Every pin of the
table must exist, no other pin may exist, and each must touch its edge of the
outline, lie on its layer and hold its place when the pins of the edge are
sorted south to north or west to east. On ``3_3_detail_place.def`` of the
signed-off build it passed, with the 20 earlier checks.

::

  PASS  pins on the edge, layer and place of the pin order: 979 pins as ordered
  21 passed, 0 failed

The hand-off runs the same comparison on the final DEF before it writes
``aoa_pins.csv``. That file holds the table with each pin's centre, width and
height from the routed layout.

::

  port,interface,edge,layer,order,x,y,width,height
  srs_tdata[0],srs,west,M4,1,0.0420,3.1800,0.084,0.024
  clk,clock,north,M5,78,93.5160,154.3980,0.024,0.084

Abstract check
--------------

``flow/check_abstract.py`` runs in ``make handoff`` after the views are
written. It reads the final DEF with the cells' and SRAMs' LEF views in
KLayout, and the abstract with a reader of its own that stops on any LEF
statement it does not know. It compares the following.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - outline
     - macro name, class BLOCK, size equal to the DEF's die area, origin 0
   * - signal pins
     - the same names as the DEF, and for each the same layer and shapes,
       placed
   * - supply pins
     - VDD and VSS with the same shapes as the DEF's supply pins (44 M9
       straps each)
   * - signal pins open
     - no obstruction overlaps a signal pin on its layer, none comes within
       the layer's minimum spacing of the pin and its channel to the nearest
       edge, and none without a design rule width at the layer's minimum
       comes within the wide spacing (72 nm on M4 to M7)
   * - M1 to M9 covered
     - every shape of the layout on the layer (wires, vias, the cells' and
       SRAMs' pins and obstructions) lies under an obstruction or pin of the
       abstract or inside a pin's cut-out, and no obstruction leaves the
       outline
   * - M7 bands held
     - the DEF's M7 routing blockages are exactly the floorplan's 23 bands
   * - M7 bands free
     - no obstruction of the abstract and no layout shape inside a band

On the final layout of the build of commit 1238bc9 the first 15 checks
passed in about 85 s. The full hand-off, rerun from its views, took 3.5
minutes on 2 threads and wrote an abstract identical to that build's. The
check of the pins' access came later (below), and these lines are from
before it.

::

  PASS  signal pins: names, layers, shapes and places: 979 in the DEF, 0 missing from the abstract [], 0 extra [], 0 differing []
  PASS  supply pin VDD: 44 shapes on M9 in the DEF, 44 in the abstract, equal
  PASS  M3 covered: 919143 layout shapes, 0.0000 um2 of them uncovered ; 4346 obstructions, 0.0000 um2 outside the outline
  PASS  M7 bands free in the abstract: 0.0000 um2 of obstructions, 0.0000 um2 of layout shapes inside them
  NOTE  979 of 979 signal pins lie wholly under an obstruction of their own layer
  15 passed, 0 failed

Pin access in the abstract
--------------------------

The abstract writer covers the wire that leaves each signal pin inside the
block with an obstruction of the pin's layer, so every pin lay under one. On
the east edge a single M6 obstruction 0.107 um deep ran from y = 3.136 to
151.008 um, over all 418 M6 pins and the gaps between them. The check now
fails on a pin that an obstruction of its layer overlaps, and on one whose
channel to the edge an obstruction comes too close to. On the abstract that
the writer gives for the final layout of release 1.1 (the build of commit
f008d38) it failed once, in 145 s.

::

  FAIL  signal pins open to the edge on their layer: 979 pins, 979 under an obstruction ['clk', 'dsp_cov_tdata[0]', 'dsp_cov_tdata[100]'], 925 with the channel to the edge blocked ['clk', 'dsp_cov_tdata[0]', 'dsp_cov_tdata[100]'], layers without spacing rules []
  15 passed, 1 failed

The hand-off now runs ``flow/abstract_access.py`` on the writer's file. For
each signal pin it cuts the pin, its channel to the nearest edge and the
layer's minimum spacing around both out of the obstructions of the pin's
layer. Our pins all touch the edge, so the channel has no length, and each
cut-out is the pin grown by 24 nm on M4 and M5 and by 32 nm on M6.

That alone did not satisfy the router. In a first try with only the
cut-outs, its pin access found no point on 317 of the 979 pins and stopped.
The router takes an obstruction as metal of its drawn width, and the
writer's merged obstructions are wider than 25 nm (33 nm on M6), which asks
for 72 nm from a wire instead of the minimum spacing. The step therefore
also writes the part of every obstruction within 72 nm of a pin and its
channel again, under a design rule width of the layer's minimum width, so
that the router keeps only the minimum spacing from it. This lets the top's wires no closer
to real metal than the pin itself is. They can only reach the pin and its
channel, and the block's own layout already keeps any wide metal 72 nm from
the pin. The check holds the abstract to the same rule. Within 72 nm of a
pin and its channel, only obstructions with a design rule width at the
minimum may stand, and those no closer than the minimum spacing.

The hand-off of release 1.1's final layout with the new step, run with the
flow of commit a9512bd, took 6.5 minutes on 4 threads on a busy machine. The
writer's file was identical to that build's ``aoa.lef``, and the step's line
was the following.

::

  abstract access: 979 signal pin shapes opened (M4 219, M5 178, M6 582); 355 obstructions rewritten, 3138 pieces of them at the minimum width

The abstract grew from 3.9 to 4.1 MB, and all 16 checks passed in 4.3
minutes.

::

  PASS  signal pins open to the edge on their layer: 979 pins, 0 under an obstruction [], 0 with the channel to the edge blocked [], layers without spacing rules []
  PASS  M4 covered: 404135 layout shapes, 0.0000 um2 of them uncovered ; 0.0485 um2 open in pin access; 3507 obstructions, 0.0000 um2 outside the outline
  PASS  M5 covered: 343539 layout shapes, 0.0000 um2 of them uncovered ; 0.0501 um2 open in pin access; 7349 obstructions, 0.0000 um2 outside the outline
  PASS  M6 covered: 229358 layout shapes, 0.0000 um2 of them uncovered ; 0.5115 um2 open in pin access; 5492 obstructions, 0.0000 um2 outside the outline
  16 passed, 0 failed

The area "open in pin access" is layout that the cut-outs leave uncovered,
the start of the wire that leaves each pin.

The final database rebuilt at commit 08d5820 is identical byte for byte to
that of f008d38. Its hand-off took 6.7 minutes on 4 threads and wrote the
same writer's file and the same abstract, with the same step, check and
access lines.

The router's access from a top level
------------------------------------

``make abstract_access``, which ``make handoff`` also runs, places the
abstract 17.28 um inside a die of 343.44 x 189 um. That margin is a multiple
of every routing layer's track pitch, so the top's tracks meet the pins as
the block's own did. Each of the 979 signal pins gets a net to a port of the
same layer and size on the die edge facing it. The router's pin access must
find a point on every block pin, and the global and detailed route of the
979 nets must leave no net without wires and no violation. On the abstract
of the hand-off above it passed in 5 s, with 0.6 s of pin access and 2.3 s
of detailed routing.

::

  make handoff BUILD_DIR=<copy of the release build> NUM_THREADS=4 -o <copy>/final/aoa.odb -o <copy>/final/aoa.gds
  PASS  block pins with an access point: 979 of 979
  PASS  nets routed from the block to the top: 979 of 979, 0 violations

The ``-o`` options keep make from rebuilding the final database. The stage
stamps hash the file paths with their contents, so in another build folder
every stage would otherwise run again.

The writer's own abstract surprised us. The router's pin access reached all
979 pins under their obstructions as well, and all 979 nets were routed, but
detailed routing took 72 s and left one violation. It is an M5 spacing fault
between the top's wire to reg_rdata[13] and the block's obstruction that
covers that pin, at x = 64.008 to 64.032 um on the north edge. Another
router may refuse such pins outright, which is what the check now guards
against.

.. list-table::
   :header-rows: 1

   * - abstract of release 1.1
     - abstract check
     - block pins with an access point
     - nets routed, violations
   * - as the writer gives it
     - fails, 979 pins under an obstruction, 925 channels blocked
     - 979 of 979
     - 979 of 979, 1
   * - cut-outs at the minimum spacing only (first try)
     - fails, 0 under an obstruction, 925 channels blocked
     - pin access stopped, 317 pins without a point
     - not run
   * - cut-outs and design rule widths (hand-off)
     - passes 16 of 16
     - 979 of 979
     - 979 of 979, 0

The check counts more blocked channels in the first try than the router
found, since it takes every obstruction without a design rule width as
wide, while the router measures each one. The narrow pieces that the
cut-outs leave, such as the 5 nm of the east edge's M6 obstruction in front
of each pin, are wide to the check only.

Failing inputs
--------------

Each check was run once on an input with one fault.

.. list-table::
   :header-rows: 1

   * - input
     - fault
     - result
   * - placed DEF
     - clk and rst_n swapped
     - floorplan check fails 1 of 21: places 78 and 79 of the north edge
       hold rst_n and clk
   * - placed DEF
     - res_tdata[5] and [6] swapped
     - fails 2 of 21: the bus order and the pin order
   * - placed DEF
     - dsp_inv_tvalid moved to x = 300 um
     - fails 2 of 21: off its edge, in both pin checks
   * - final DEF
     - clk and rst_n swapped
     - the pin table stops: the DEF differs from the order in 2 places
   * - pin order
     - row of res_tdata[7] deleted
     - the pin script stops: the north edge is not numbered 1 to 177
   * - pin order
     - clk on M4
     - the pin script stops: the north edge takes M5 only
   * - pin order
     - dsp_cov_tdata[0] on M4
     - the pin script stops: M4 where an SRAM lines the east edge
   * - abstract
     - clk's shape moved by 48 nm
     - abstract check fails 1 of 15: clk differs
   * - abstract
     - M7 obstruction of 0.5 um2 at x = 2 um, inside the first band
     - fails 1 of 15: M7 bands free
   * - abstract
     - the largest M3 obstruction removed
     - fails 1 of 15: 559.99 um2 of M3 uncovered
   * - abstract
     - one VDD strap removed from the pin
     - fails 1 of 15: supply pin VDD, 43 shapes against 44
   * - abstract
     - height 154.224 um in SIZE
     - fails 1 of 15: outline
   * - abstract
     - as the writer gives it for release 1.1, each pin under an
       obstruction of its layer
     - fails 1 of 16: signal pins open, 979 under an obstruction and 925
       with the channel blocked
   * - abstract
     - the pins cut out at the minimum spacing, without design rule widths
     - fails 1 of 16: signal pins open, 925 with the channel blocked

Open points
-----------

* The cut-outs leave the layout's shapes inside them uncovered, and the
  check lets anything stand there without looking at its net. A shape of
  another net inside a cut-out would sit within about the minimum spacing
  of the pin, which the block's own router check would have found, but the
  abstract check does not prove it.
* The design rule width near the pins rests on the block's layout keeping
  wide metal 72 nm from each pin. Only the router's check of the final
  layout covers that.
* The access test ran our router only. A top whose router ignores design
  rule widths would see the wide spacing again at up to 317 pins.
* The abstract has no obstructions on via layers, and the check does not
  compare the layout's cuts with anything.
* The layout side of the check uses the cells' LEF views, as the abstract
  does, and not their GDS.
