Mutant survivors at RTL freeze
==============================

The sign-off command's mutants check, run alone on the frozen RTL and the
testbench of 19ef9ad (``signoff run signoff/aoa.toml --only mutants -j 4``,
326 s), leaves the same three survivors as the sign-off run. The draw is
unchanged, so the figures stay at 28 of 30 mutants caught over all modules
and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - number
     - mutant, as the check gives it
   * - 3
     - ``rtl/normalizer.sv:342: u_norm.p1_diagonal[2] stuck at 0``
   * - 15
     - ``rtl/sync_cell.sv:11: u_rif.u_core_rst_sync.second_stage stuck at 0``
   * - 99
     - ``rtl/cov_accumulator.sv:385: 'stage_valid[6] & (bank_wr_addr[6] ==
       1'(c))' stuck at 0, in the logic of u_acc.ctx_in_fold``

No test and no proof was added for any of them, and the design and the
bench are unchanged. Mutant 3 is equal at the block's ports, but the
equivalence check gave no answer for it. Mutants 15 and 99 change only when
things happen at the ports, and the interface leaves those times free, so a
test written from the interface cannot tell them from the design.

How they were examined
----------------------

Each was compared with the frozen RTL in two ways, in a scratch folder.

* A monitor around the bench printed every beat that moved on res, every
  last beat on dsp_cov and every reg_ack, with its time and data. The bench
  was built from the mutants check's own mutated RTL and ran all twelve
  runs with no mutant and with each survivor on. Events before 10 ns, while
  the reset has not yet acted, were left out. With mutant 15 the random
  start state differs and gave a reg_ack at 6 ns in every run, before the
  register reset had taken effect.
* The equivalence check compared the final netlist with the mutated RTL,
  from both resets held for 24 ticks of each clock. The same job with the
  frozen RTL proved the two equal in 31 s, so a difference or a missing
  answer comes from the mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - port events in the twelve runs
     - equivalence from reset (2 threads)
   * - 3
     - identical in all twelve, times and data
     - no answer at the 300 s budget
   * - 15
     - times differ in three (cases, framing, resets), data differ in
       framing and resets
     - not equivalent, trace of 59 ticks (101 s)
   * - 99
     - times differ in nine, data differ in framing
     - no answer at the 290 s of its budget

Where data differ, the bench's own DSP source and host follow the block's
timing, so the two designs received different stimulus from that point on.
Every run passed with each survivor on.

Mutant 3
--------

The normalizer zeroes the imaginary part of each diagonal entry. With the
mutant, the eight diagonal entries that bank 2 holds (rows r with r mod 8
equal to 1 or 5) keep a rounded diagonal value D as their imaginary part.
That adds j D conj(a_r) to z_r, so Re z_r gains D Q(a_r) and Im z_r gains
D I(a_r). The metric term Re z_r I(a_r) - Im z_r Q(a_r) then gains
D Q I - D I Q, which is 0. D lies within the 12-bit range, so each lane sum
stays below 2^24 as the plan requires, no lane wraps, and the final stage is
exact. Every metric is therefore the same bit for bit, and the scan words are
read only by the lanes.

This argument is not proved. The equivalence check compares the scan SRAMs
at their pins, where the mutant writes different data, so a proof at the
block's ports needs the banks as memories and the arithmetic above, which
the check did not reach within its budget.

Mutant 15
---------

With the second stage stuck, u_rif never sees the core in reset. It then
raises a request during a core reset, and the core carries it out as a new
request in its first cycle out of reset, instead of after u_rif has seen the
reset end. The acknowledge came one or two reg_clk cycles (5 or 10 ns)
sooner in the runs. The
interface says only that such an access waits and is carried out normally
after the core leaves reset, and gives no latency.

The mutant also takes an acknowledge that arrives together with the core's
reset, which the design refuses and later answers as stale. From reading the
RTL this matters only for a request that starts a few clk cycles before
rst_n falls, the window named among the README's open items. There the
mutant gives the normal answer and the design the stale one. This was not
simulated.

The equivalence check's trace for this mutant drives rst_n low for a single
tick, far below the 16 cycles that the interface requires, and the two
differ at the write data of manifold bank 0. It shows that the mutant is not
equivalent, so no proof can be had, but it is not a legal sequence of
inputs.

Mutant 99
---------

A closed context leaves the closed state in the cycle of its last fold
write instead of the cycle after. The write lands at the end of that cycle,
the saturation flag is set at the same edge, and the normalizer's first
read or a pull's first read comes at least two cycles later, so no reader
sees the difference. The earlier hand-off moves the later arbitration of
the banks' ports, and results and dsp_cov beats leave a few cycles earlier
or later. The interface sets no latency for either.

What stays open
---------------

None of the three is proved equal at the ports, and no run distinguishes
them from the design on a point that the interface fixes. Mutant 3 could be
proved at the quadratic form's inputs, with the scan banks as memories,
which was not attempted. The monitor and the mutated copies were scratch
work and are not committed.
