Runs
====

One row for each run of the layout flow that decided something. Times are
setup at the slow corner unless stated; "ideal" means before the clock tree.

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
