Own checks on planted faults
============================

The floorplan check, the scan shift simulation and the four-state reset
check had only been seen to pass. Each was run once more on a copy of its
input with one fault planted in it, and once on the input as built. The good
inputs are those of route-2 (commit 1238bc9), copied from the build into a
scratch build folder. ``tests/own_checks/bad_inputs.py`` writes the faulty
copies, and ``make bad_inputs`` repeats all three runs in
``$(BUILD_DIR)/bad_inputs``. It passes only when each check fails and prints
the line that names the planted fault, and it took 7 s. The two flops whose
scan inputs it swaps head chains 2 and 3 on route-2. Later layouts order the
chains after the clock tree, so the target accepts a failure of any chain.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - good input
     - faulty copy
   * - floorplan (``make check``)
     - pin ``srs_tdata[0]`` moved from the west edge to the east edge, same
       layer and height, in the placed DEF
     - 20 passed, 0 failed
     - 19 passed, 1 failed, exit 1
   * - scan shift (``make scan_sim``)
     - scan inputs of the first flops of chains 2 and 3
       (``u_acc.bank_wr_en[0]``, ``u_srs.ready_q``) swapped in the final
       netlist, as a crossed pair of scan_in wires would be
     - 16 chains, 0 of 256 bits wrong in each
     - chains 2 and 3 with 107 of 256 bits wrong, exit 1
   * - four-state reset (``make xcheck``)
     - D pin of the ``res_tvalid`` register taken from its next-state logic
       to its own QN in the synthesized netlist, so that no reset reaches it
     - no control output unknown in 492 clk and 64 reg_clk samples
     - res_tvalid unknown in all 492 samples, exit 1

Commands
--------

With the good inputs in ``BUILD_DIR``, and ``-o`` so that make does not try
to rebuild the stage databases that the scratch folder lacks::

  make check BUILD_DIR=$B -o $B/3_3_detail_place.odb
  make scan_sim BUILD_DIR=$B -o $B/final/aoa.odb
  make xcheck BUILD_DIR=$B -o $B/synth/aoa.v XCHECK_THREADS=2
  make bad_inputs BUILD_DIR=$B XCHECK_THREADS=2 NUM_THREADS=2

Failing lines
-------------

Floorplan check::

  pin srs_tdata[0] moved from x 42 to x 308838 (FN)
  FAIL  pins on their edges and layers: srs_tdata[0] (M4 at 308.84, 3.18)
  19 passed, 1 failed

Scan shift simulation::

  scan inputs net18869 and net19044 swapped
  chain 2: bit 6 came out as 1 after 1137 clocks, expected 0
  chain 3: bit 6 came out as 1 after 1138 clocks, expected 0
  chain 2: 1132 flops, 107 of 256 bits wrong, 135 ones
  ERROR: tests/scan_shift/scan_shift_tb.sv:132: chain 2 fails the shift
  chain 3: 1133 flops, 107 of 256 bits wrong, 130 ones
  ERROR: tests/scan_shift/scan_shift_tb.sv:132: chain 3 fails the shift

Four-state reset check::

  D of u_peak.res_tvalid$_DFFE_PP_ taken from _063772_ to its own QN _016838_
     24.850 ns: res_tvalid is x
  control output res_tvalid: unknown in 492 samples
  ERROR: tests/xcheck_tb.sv:146: 492 samples of control outputs unknown after reset

What these runs leave unchecked
-------------------------------

Each check was seen to fail on one fault of one kind. The floorplan check
was not given a wrong outline, SRAM placement or M7 band. The scan shift
simulation checks each chain's length and the number of inversions along it,
so two neighbouring flops that trade places within a chain keep both and
would pass it. Such a change was not planted. The four-state check samples
only the idle block after reset, so an unknown that needs traffic to reach an
output is outside its reach, as the README's open items already state.

The equivalence check's own fault demonstration is recorded in the tools
document (*Tools*, section *Equivalence check*).
