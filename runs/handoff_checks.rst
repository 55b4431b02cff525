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
   * - M1 to M9 covered
     - every shape of the layout on the layer (wires, vias, the cells' and
       SRAMs' pins and obstructions) lies under an obstruction or pin of the
       abstract, and no obstruction leaves the outline
   * - M7 bands held
     - the DEF's M7 routing blockages are exactly the floorplan's 23 bands
   * - M7 bands free
     - no obstruction of the abstract and no layout shape inside a band

On the final layout of the signed-off build all 15 checks passed in about
85 s. The full hand-off, rerun from its views, took 3.5 minutes on 2 threads
and wrote an abstract identical to the signed-off build's.

::

  PASS  signal pins: names, layers, shapes and places: 979 in the DEF, 0 missing from the abstract [], 0 extra [], 0 differing []
  PASS  supply pin VDD: 44 shapes on M9 in the DEF, 44 in the abstract, equal
  PASS  M3 covered: 919143 layout shapes, 0.0000 um2 of them uncovered ; 4346 obstructions, 0.0000 um2 outside the outline
  PASS  M7 bands free in the abstract: 0.0000 um2 of obstructions, 0.0000 um2 of layout shapes inside them
  NOTE  979 of 979 signal pins lie wholly under an obstruction of their own layer
  15 passed, 0 failed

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

Open points
-----------

* Every signal pin of the abstract lies wholly under an obstruction of its
  own layer, because the wire that leaves the pin inside the block is
  written as an obstruction. On the east edge a single M6 obstruction
  0.107 um deep runs from y = 3.136 to 151.008 um, over every M6 pin and the
  gaps between them. Whether the top's router reaches pins under such
  obstructions has not been tried. The check counts them and does not fail.
* The abstract has no obstructions on via layers, and the check does not
  compare the layout's cuts with anything.
* The layout side of the check uses the cells' LEF views, as the abstract
  does, and not their GDS.
