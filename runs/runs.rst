Runs
====

One row for each run of the layout flow that decided something. Times are
setup at the slow corner unless stated; "ideal" means before the clock tree.

``signoff.csv`` is generated: the sign-off command wrote it with
``signoff run signoff/aoa.toml --record`` in the run of ``signoff_2.rst``,
and its record check compares later runs with it.

``aoa_units.png`` is generated as well: ``make units_picture`` drew it from
the route_2 layout, and the record "Design mix and the picture by unit"
(section "Picture by unit") tells how its cells were coloured.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - place_1
     - 225135c (16 lanes)
     - detailed placement
     - -92.4 (ideal)
     - -3.43
     - -4.0 (SS, ideal)
     - not routed
     - not routed
     - 32,875 with macros
     - First placement at 709.2 ps
   * - place_2
     - 5367f9b (8 lanes)
     - detailed placement, scan chains stitched
     - -76.4 (ideal)
     - -1.73
     - -3.6 (SS, ideal)
     - not routed
     - not routed
     - 78,336 standard cells
     - CI run of commit 04988ff
   * - place_3
     - scratch build on 8b1bc22 with two RTL rewrites
     - detailed placement
     - -46.7 and -58.0 (ideal)
     - -0.75 and -0.60
     - not timed
     - not routed
     - not routed
     - 30,959 with macros
     - Third attempt at the placed setup bar, not taken
   * - route_1
     - 8b1bc22
     - GDS
     - +2.1 routed (-38.8 ideal placed)
     - 0
     - +9.8 (FF)
     - none reported
     - 0
     - 31,882 with macros
     - First full sign-off run (on this layout)
   * - route_2
     - 1238bc9 (RTL frozen at 86ec054)
     - GDS
     - +6.4 routed (-36.4 ideal placed)
     - 0
     - +8.1 (FF)
     - 863 on four nets before the last reroute passes, final not read
     - 0
     - 31,826 with macros
     - Routed layout at RTL freeze
