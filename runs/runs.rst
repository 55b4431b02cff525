Runs
====

One row for each run of the layout flow that decided something. Times are
setup at the slow corner unless stated; "ideal" means before the clock tree.

``signoff.csv`` is generated: the sign-off command wrote it with
``signoff run signoff/aoa.toml --record`` in the run of ``signoff_2.rst``,
and renewed its setup and hold slack and wire length with ``--only
slack,electrical,routing --record`` on the layout of release 1.1 (record
"Release 1.1 sign-off run"). Its record check compares later runs with it.

``signoff.csv``'s rows for aoa_register_reset and aoa_spare_cells were
written the same way, by ``--record`` runs on trial builds of releases 1.2
and 1.3 (release 1.3's by ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen,structure,clocks
--record`` on the build of 01964d5's stage, whose layout the closing run
rebuilt bit for bit). Its rows for aoa_status_busy come from a whole
``signoff run signoff/aoa_status_busy.toml --record`` on the development
build of 64bbc3d (row status_trial).

``aoa_units.png``, ``aoa_route.png`` and ``aoa_place.png`` are generated as
well. ``make units_picture`` drew the first (the record "Design mix and the
picture by unit", section "Picture by unit", tells how its cells were
coloured; the spare cells are drawn in red and 3 um larger than they are)
and ``make final`` the second, in the closing build of release 1.4, where
the first came out bit for bit as in release 1.3's. ``make picture`` drew
the third in the closing build of release 1.3: release 1.4 moves no cell,
and its placed database is the finished layout of release 1.3, wires
included.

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
   * - route_3
     - af4758d without its pre-route setup margin
     - GDS
     - -23.1 routed
     - -0.14
     - +6.6 (FF)
     - 0 after the full route and after repair
     - 26
     - not read
     - "Clock spread, hold buffers and the routed closure after them"
   * - route_4
     - af4758d
     - GDS
     - -6.0 routed (one clock gate enable)
     - -0.006
     - +6.1 (FF)
     - 0 after the full route and after repair
     - 0
     - not read
     - the same record
   * - route_5
     - e6690d9
     - GDS
     - -14.5 routed
     - -0.11
     - +7.3 (FF)
     - 0 after the full route and after repair
     - 0
     - 13,845 (standard cells without fill and taps)
     - the same record
   * - route_6
     - 7b92682 (load enables in place of the ports' clock gates)
     - GDS
     - -36.9 routed
     - -12.66
     - +4.4 (FF)
     - 0 after the full route and after repair
     - 0
     - not read
     - "Clock spread, hold buffers and the routed closure after them"
   * - route_7
     - 5d98b2e without the ECO stage's clock buffer step and second routed repair
     - GDS
     - -7.7 routed
     - -0.01
     - +7.1 (FF)
     - 0 after the full route and after repair
     - 0
     - not read
     - the same record
   * - release_a
     - 5d98b2e (first release build)
     - GDS, sign-off run stopped after 1,100 s
     - -5.9 routed
     - -0.007
     - +7.5 (FF)
     - 0 after the full route and after repair
     - 0
     - 13,786 (standard cells without fill and taps)
     - "Release 1.0 sign-off run"
   * - release
     - 9d4ee54 (release 1.0; layout stages of 1c9a29f)
     - GDS, sign-off run
     - -5.3 routed (-7.4 by the sign-off command)
     - -0.014
     - +6.7 (FF)
     - 0 after the full route and after repair
     - 0
     - 13,843 (standard cells without fill and taps)
     - "Release 1.0 sign-off run"
   * - eco1
     - 096881c (ECO stage by hand on the release's 5_3 database)
     - ECO stage
     - -10.3 routed (stage's own reading)
     - not read
     - +8.0 (FF)
     - 0
     - 0
     - not read
     - "Clock spread, hold buffers and the routed closure after them"
   * - eco3
     - 0b087b0 (clean build, 5_3 as the release's)
     - GDS, sign-off slack and electrical checks
     - +2.6 routed (+0.4 by the sign-off command)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - not read
     - the same record
   * - release_1.1
     - f008d38 (release 1.1; layout stages of 60f6207)
     - GDS, sign-off run
     - +6.7 routed (+10.0 by the sign-off command)
     - 0.0
     - +7.6 (FF)
     - 0 after the full route and after repair
     - 0
     - 13,843 (standard cells without fill and taps)
     - "Release 1.1 sign-off run"
   * - eco_try
     - the release 1.2 stage with a 14th port buffer on reg_wdata[2] (not
       committed), on release 1.1's final database
     - ECO stage, hand-off models
     - -28.1 routed (stage's own reading; +7.7 without the 14th buffer)
     - not read
     - +7.2 (FF)
     - 0
     - 0
     - not read
     - *Broadcloth-AOA physical design*, section *Release 1.2*
   * - release_1.2
     - d5378a3 (release 1.2: release 1.1's layout with the ECO
       register_reset; stage script of 2958b94)
     - GDS, sign-off runs of both configurations
     - +7.9 routed (+8.3 by the sign-off command)
     - 0.0 (release 1.1's build)
     - +7.8 (FF)
     - 0
     - 0
     - 13,847 (standard cells without fill and taps)
     - "Release 1.2 sign-off run"
   * - spare_trial
     - the release 1.3 stage of 1b254b2, with one tie cell for each
       cluster, on release 1.2's final database
     - ECO stage, own checks, sign-off run
     - +6.7 routed (+8.0 by the sign-off command)
     - 0.0
     - +7.0 (FF)
     - 0
     - 0
     - 13,866 (cells with the sign-off command's count)
     - *Broadcloth-AOA physical design*, section *Release 1.3*
   * - release_1.3
     - ad39194 (release 1.3: release 1.2's layout with the ECO spare_cells)
     - GDS, sign-off runs of all three configurations
     - +7.2 routed (+7.4 by the sign-off command)
     - 0.0
     - +7.6 (FF)
     - 0
     - 0
     - 13,872 (cells with the sign-off command's count)
     - "Release 1.3 sign-off run"
   * - status_trial
     - 64bbc3d (release 1.4's stage on this machine's rebuild of releases
       1.1 to 1.3)
     - ECO stage, own checks, sign-off run with --record
     - +7.6 routed (+7.8 by the sign-off command)
     - 0.0
     - +7.3 (FF)
     - 0
     - 0
     - 13,872 (cells with the sign-off command's count)
     - *Broadcloth-AOA physical design*, section *Release 1.4*
   * - release_1.4
     - 48ce592 (release 1.4: release 1.3's layout with the ECO status_busy)
     - GDS, sign-off run
     - +7.6 routed (+7.8 by the sign-off command)
     - 0.0
     - +7.3 (FF)
     - 0
     - 0
     - 13,872 (cells with the sign-off command's count)
     - "Release 1.4 sign-off run"
