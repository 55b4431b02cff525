Mutant survivors at RTL freeze
==============================

The sign-off command's mutants check, run alone on the frozen RTL and the
testbench of 19ef9ad (``signoff run signoff/aoa.toml --only mutants -j 4``,
326 s), left the same three survivors as the sign-off run, at 28 of 30
mutants caught over all modules and 19 of 20 in control logic. The resets
test now catches mutant 15. Mutants 3 and 99 stay open, and the design is
unchanged.

.. list-table::
   :header-rows: 1

   * - number
     - mutant, as the check gives it
     - before
     - after
   * - 3
     - ``rtl/normalizer.sv:342: u_norm.p1_diagonal[2] stuck at 0``
     - survived
     - survived
   * - 15
     - ``rtl/sync_cell.sv:11: u_rif.u_core_rst_sync.second_stage stuck at 0``
     - survived
     - caught by ``test=resets,seed=1``
   * - 99
     - ``rtl/cov_accumulator.sv:385: 'stage_valid[6] & (bank_wr_addr[6] ==
       1'(c))' stuck at 0, in the logic of u_acc.ctx_in_fold``
     - survived
     - survived

The runs below are ``signoff run signoff/aoa.toml --only
bench,coverage,mutants -j 4``, each into an output folder of its own, on
096881c, on 83e5078, which adds the test, and on 5af5810, which adds this
record.

.. list-table::
   :header-rows: 1

   * - figure
     - 096881c
     - 83e5078
     - 5af5810
   * - bench
     - 16 of 16 items, 150 s
     - 16 of 16 items, 170 s
     - 16 of 16 items, 190 s
   * - coverage, lines and branches
     - 1199 of 1201, 503 of 504
     - 1199 of 1201, 503 of 504
     - 1199 of 1201, 503 of 504
   * - mutants over all modules
     - 28 of 30 caught (2 proved equivalent)
     - 29 of 30 caught (1 proved equivalent, 1 set aside)
     - 29 of 30 caught (2 proved equivalent)
   * - mutants in control logic
     - 19 of 20 caught (1 proved equivalent)
     - 19 of 20 caught (1 proved equivalent)
     - 19 of 20 caught (1 proved equivalent)
   * - survivors
     - 3, 15, 99
     - 3, 99
     - 3, 99

Mutant 15
---------

With the second stage stuck, the register side never sees the core in
reset. It forwards a request that starts during a core reset at once, and
it takes an acknowledge that arrives together with the core's reset. In a
single core reset both only move the acknowledge within what the interface
leaves free (*Broadcloth-AOA interface*, section *Clocks and resets*).

Two core resets with a short release between them tell the mutant apart.
A read that starts while the core is in reset must be carried out normally,
and it also starts well before the second fall, where the interface again
asks for a normal answer. With the mutant the request is already up on the
core side, so the core carries the read out in the first cycle of the
release. Its acknowledge lasts only as long as the release and is lost in
the second reset when no reg_clk edge samples it. The core then takes the
request as stale and answers 0.

We added ``read_across_short_release`` to the resets test. It reads ID
across a release of 1.5, 2.5 and 3.5 clk cycles, each started in every
clk cycle of a reg_clk period, 21 reads in all, and checks that each is
acknowledged with the ID value. The design passes all 21. With the mutant,
15 of them returned 0, in a copy of the RTL with the mutant made by hand and
in the mutants check's own run of mutant 15 alike::

   ERROR at 117966.268 ns: read of ID starting at 117906.268 ns in a core reset, rst_n high for 1.5 cycles from 117926.268 ns: returns 00000000, expected a0a00008
   NOTE at 119996.268 ns: reads across a short core release: 21, 3 of them acknowledged during the second reset
   SUMMARY test resets seed 1: 15 UEs opened, 7 results checked, 454 core resets, 15 errors
   BENCH FAIL

The mutants check on 83e5078 and on 5af5810 gives mutant 15 as caught by
the run ``test=resets,seed=1``. The test adds about 2 us to the 1,265 us
that the twelve runs simulate. The bench reported 43 s and 48 s for all
runs, over its budget of 40 s, against 35 s on 096881c. That comes from the
load of the machine, since the workload run, which did not change, took
10.1 s, 12.8 s and 15.0 s in the three runs, and the resets run took 3.1 s,
4.2 s and 4.1 s.

Mutant 15 on releases 1.2 and 1.3
---------------------------------

Release 1.2's core marks a request that it first sees in a reset's later
cycles (renewed), so a request that the mutant's register side forwards
into a core reset is carried out after the reset, as one that waited on the
register side is. The test above then passes with the mutant, and mutant
15 survives again. We looked for a test at the ports under release 1.3's
rules, with the mutant made by hand in a copy of the patched RTL (a
sync_cell for u_rif.u_core_rst_sync with second_stage tied to 0) and the
bench at release 1.3's lengths. All twelve runs pass with it: the reset
start run (392 cases), the release sweep (609 cases, 109 back-to-back reads,
203 reads that reach the core in a reset, 63 cases of both resets and 42
commits) and the resets run with its reset sweep and held requests. The
mutants check also gives it as a survivor.

The mutant changes what happens at the ports, but only within what the
interface leaves free. It acknowledges far more accesses before a second
reset (555 of the release sweep's 609, against 110, and 375 of the reset
start run's 392, against 36), and it hands requests to a core in reset,
which the core marks as renewed and carries out after the reset. Both are
outcomes that the window of rst_n and the rule for accesses new to the core
allow.

No behaviour that the interface allows depends on the register side's view
of the core reset, and the logic stays, for what it still does. It keeps
the register side from starting an access into a core that is in reset, so
that a new request reaches the core only once it runs, and it is what sets
waited and rif_waited, the
mark that the core needs for an access that started while it was in reset
and reached it after the release. renewed gives the same mark at the ports,
so the two are redundant there, but removing either is a design change that
no finding asks for, and the design and the mutant draw stay as they are.
At release 1.2's minimum of 16 clk cycles the view even helps the fault of
finding E2.4 along: the mutant fails 5 cases of the reset start run there,
against 108 for the design itself.

Mutant 99
---------

A closed context leaves the closed state in the cycle of its last fold
write instead of the cycle after. The write lands at the end of that cycle,
and the saturation flag is set at the same edge. The first read of the
normalizer or a pull reaches the bank at least three edges later, because
the request, the registered address and the macro's read each take one.
No reader sees the difference. The earlier hand-off moves the later
arbitration of the banks' ports, so results and dsp_cov beats leave a few
cycles earlier or later. The interface sets no latency for either, and no
unit document fixes when a context becomes ready, so we added no test. The
mutated unit is not equal to the original at its ports either, because its
norm_valid and pull_valid rise a cycle sooner, so no proof applies.

Mutant 3
--------

The normalizer zeroes the imaginary part of each diagonal entry. With the
mutant, the eight diagonal entries that bank 2 holds (rows r with r mod 8
equal to 1 or 5) take a real value D, rounded from the high half of their
word and clamped to 12 bits, as their imaginary part. That adds
j D conj(a_r) to z_r, so Re z_r gains D Q(a_r) and Im z_r gains D I(a_r).
The metric term
Re z_r I(a_r) - Im z_r Q(a_r) then gains D Q I - D I Q, which is 0. D lies
within the 12-bit range, so no lane sum leaves the bound of the plan
(*Broadcloth-AOA specification*, section *Quadratic form*), and every
metric is the same bit for bit. The scan words reach no port, so no test
can tell the mutant apart.

The normalizer itself is not equal at its ports, since it writes different
scan words. A proof at the block's ports needs the scan banks as memories
and the arithmetic above. The equivalence check compares the SRAMs at
their pins, where the words differ, and the run at the block's ports
from reset at freeze gave no answer at its 300 s budget, so no proof was
had.

Earlier examination
-------------------

At freeze a monitor printed every beat that moved on res, every last beat
on dsp_cov and every reg_ack, with time and data, for all twelve runs with
no mutant and with each survivor. With mutant 3 every event was the same.
With mutants 15 and 99 the times differed in three and nine runs, and data
differed where the bench's DSP source and host follow the block's timing.
The equivalence check from both resets held for 24 ticks found mutant 15
not equivalent through a core reset of a single tick, which the interface
does not allow, and gave no answer for mutant 99 within 290 s. The monitor
and the mutated copies were scratch work and are not committed.

What stays open
---------------

Mutants 3 and 99 survive. Mutant 3 equals the design at the block's ports
by the argument above, which is not proved. Mutant 99 changes only when
things happen at the ports, which the interface leaves free.

A copy of the new test with twelve release lengths from 1.5 to 29.5 clk
cycles, run once on the design and not committed, found the design itself
answering such a read with 0 in 10 of the 21 cases with releases of 17.5,
19.5 and 23.5 cycles, and in none with 15.5 cycles or less or with 29.5.
From the RTL, the register side there sees the core leave reset and raises
the request, and the core carries it out less than a reg_clk cycle before
the second reset, so the acknowledge is held back and the read is answered
as stale. The interface gives rst_n no minimum high time and
promises a normal answer in that case. The committed test keeps to releases
below a reg_clk cycle, where the design keeps that promise. Either the
interface needs a minimum high time for rst_n or the design needs a change.

The sweep is now the bench run test=release_sweep (every release from 1.5
to 29.5 clk cycles, each started in every clk cycle of a reg_clk period,
reads of ID and CONFIG and writes of CONFIG, 609 cases, and 42 commits of
the manifold). On the frozen RTL it fails 127 cases, at releases of 15.5 to
27.5 cycles, and 29 commits, which ``signoff/pending`` lists. Release 1.2
changes the design by an ECO and passes every case.

Mutant 12 (``u_qfa.u_lane[0].lane.u_a_pending_gate.test_enable inverted at
pin SE``) was proved equivalent in the first and third runs and set aside
by rule in the second. Its verdict comes from the check's own analysis and
not from a bench run, so the change does not come from the new test.

The gate-level runs of the new test passed before it was merged: the
sign-off command's gatesim check alone (``signoff run signoff/aoa.toml
--only gatesim -j 4``, 1,973 s) on the bench of c6fb1dd with the netlists of
release 1.0 passed 24 of 24 items, the resets run among them from all four
start states on the synthesized and the final netlist.
