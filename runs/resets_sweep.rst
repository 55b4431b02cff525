Reset window sweep
==================

The bench's resets run passed in two states but failed in the four-state
simulator, and the register side was thought to answer some requests that
start just before rst_n falls as stale. This record covers both, on the RTL
frozen at 86ec054 and the bench of 19ef9ad onwards. Every run used seed 1
and the clock periods of the sign-off bench check.

Assertions before the first reset
---------------------------------

In four states the resets run failed 205 assertions and exited 1, although
its own last line was ``BENCH PASS``:

::

  ERROR: rtl/qf_array.sv:217: [ProcAssertFail] concurrent assertion failed
         Time: 2482  Scope: aoa_tb.dut.u_qfa.lanes_in_step
  ERROR: rtl/scan_sequencer.sv:480: [ProcAssertFail] immediate assertion failed
         Time: 3191  Scope: aoa_tb.dut.u_seq.claim_of_busy_slot

Each of the four slot checks of ``scan_sequencer`` (lines 480 to 483) and
``lanes_in_step`` of ``qf_array`` failed 41 times, from 2.5 ns to 31.6 ns.
That is the start of the run, in which the block runs for 40 clk cycles on
random inputs before its first reset, up to the moment that reset reaches
the units. The reset synchronizer releases the units' reset after four
cycles although no reset was ever applied, so the assertions judge a state
that was never reset. In four states that state is unknown. A two-state
start from random values in the same simulator failed assertions as well (7
to 25 for three seeds, also in ``qf_lane``, ``cov_accumulator``,
``manifold_store`` and ``peak_tracker``), so the failures come from the
missing reset and not from X alone. No assertion failed after the first
reset, over 152 core resets. The design is therefore not at fault, and the
assertions are correct for a state that has been reset.

The sign-off bench check passed because its Verilator build starts every
register at 0 and checks immediate and concurrent assertions alike, which a
small module built with the same options showed. The zero state meets the
assertions. Under that check the run's random start state is therefore
random only in its inputs.

The bench now turns the block's assertions off at the start of the resets
run and on again once the first core reset has reached every unit (two clk
cycles after the bench's own reaction delay). The other runs start in
reset and are unchanged, and the RTL is unchanged. ``make
four_state_bench`` runs all twelve bench runs in four states, and CI runs
it after the sign-off function checks.

Register accesses under reset
-----------------------------

The sweep replaces the two loops of the resets run that put a reset in
each cycle of an access. Each case is a CONFIG access with a reset falling
a chosen time after the request starts, from 16 ns before it to 32.2 ns
after it, in 68 steps of one clk cycle, each with a random fraction of a
cycle. That range runs from a request that starts as the core leaves a
minimum reset, through the request's synchronizer (2 to 3 clk cycles), the
core's answer, the acknowledge's synchronizer and reg_ack (up to about 15
ns), to the end of the four-phase return (about 27 ns). Every step has four
kinds of reset, each with a read and a write, so the sweep makes 544
accesses.

.. list-table::
   :header-rows: 1

   * - reset
     - length
     - accesses
     - acknowledged after the core reset
     - abandoned
     - writes in effect afterwards
   * - rst_n alone
     - 16 clk cycles (minimum)
     - 136
     - 51
     - 0
     - 21
   * - rst_n alone
     - 48 clk cycles
     - 136
     - 52
     - 0
     - 20
   * - reg_rst_n alone
     - 8 reg_clk cycles (minimum)
     - 136
     - 0
     - 59
     - 60
   * - both together
     - 16 clk and 8 reg_clk cycles
     - 136
     - 0
     - 60
     - 4

The figures are those of the two-state run. The four-state run differs by
one case in the first row (52 and 20), and the cause of that difference was
not traced. The long core reset makes
the check against an acknowledge inside the reset bite, which the minimum
reset cannot, because its rise comes before the latest allowed early
acknowledge. Between cases the host writes new random CONFIG values and
waits 0 to 3 reg_clk cycles. Only the start of the run is a random state.
Each case starts from the state that the one before it left.

Under the interface as it stood, where the window of free outcomes opened
at the fall of rst_n, the sweep failed 13 of its cases, all with rst_n
alone and a request that started 0.22 to 2.43 ns (up to 3.4 clk cycles)
before the fall:

::

  ERROR at 61961.268 ns: read of CONFIG starting at 61931.268 ns, rst_n falling
  at 61931.773 ns: acknowledged at 61956.268 ns with 00000000, after the core
  left reset, not by 61954.610 ns

The RTL explains it. The core's acknowledge and its reset state reach the
register side through equal two-flop synchronizers, and the register side
takes no acknowledge while it sees the core in reset. The core carries out
an access at most 3 clk cycles after the request starts and enters reset
more than 3 clk cycles after rst_n falls. When the two events fall between
the same two reg_clk edges, both are seen together, the acknowledge is held
back, and the core answers the still-raised request as stale once it leaves
reset. This can happen only for a request that starts later than one
reg_clk cycle minus 3 clk cycles (2.87 ns) before the fall, so the earlier
estimate of six clk cycles was too wide. A write is then lost to the reset
in any case, and a read returns 0 after the reset instead of its value,
which is the outcome the interface already gave an access in flight.

The interface therefore opens the window one reg_clk cycle before rst_n
falls and states the reason. It also states the outcome when both resets
fall together, which the sweep showed: the register port abandons an access
it has not acknowledged, and a write that starts in the window or later
may still take effect after the core leaves reset (4 such writes). The bench
checks exactly these rules: before the window the access is acknowledged
by 4 reg_clk cycles after the core's reaction delay and a read returns the
old value, in it any of the three outcomes, after it the access waits and
is carried out after the core leaves reset. No acknowledge may fall inside
the core reset, none may come after the register port has entered reset,
and the CONFIG value read afterwards must be one that the rule allows.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - simulator
     - result
   * - resets run, before
     - 19ef9ad
     - four-state
     - 205 assertion failures, exit 1
   * - resets run, before
     - 19ef9ad
     - two-state (sign-off bench check)
     - pass, 0.94 s, all twelve runs 16.4 s
   * - resets run, after
     - this change
     - four-state
     - pass, 0 errors, 2.5 s
   * - resets run, after
     - this change
     - two-state (sign-off bench check)
     - pass, 16 of 16 items, 1.77 s, all twelve runs 18.5 s
   * - ``make four_state_bench``, after
     - this change
     - four-state
     - 12 of 12 runs pass, 25 s
   * - coverage and mutants, after
     - this change
     - two-state (sign-off checks)
     - lines 99.83%, branches 99.80%, mutants 28 of 30 and 19 of 20,
       the same as at sign-off

Checks seen to fail
-------------------

Each fault was made in a scratch copy and none was committed.

.. list-table::
   :header-rows: 1

   * - fault
     - simulator
     - result
   * - bench of 19ef9ad, under ``make four_state_bench``
     - four-state
     - resets run FAIL, the other eleven pass, target exits 2
   * - reset of ``slot_state_q`` in ``scan_sequencer`` removed
     - four-state
     - 18 assertion failures and 20 bench errors, first an unknown
       ``reg_rdata`` at 191 ns
   * - the same
     - two-state (sign-off bench check)
     - resets run FAIL, STATUS reads 4 with the block idle, then the
       traffic does not finish
   * - window opening at the fall of rst_n (the interface before)
     - four-state
     - 13 errors, requests 0.22 to 2.43 ns before the fall answered as
       stale
   * - acknowledge through a third flop in ``reg_interface``
     - four-state
     - 14 errors, requests 5.23 to 7.69 ns before the fall answered as
       stale
   * - the same
     - two-state (sign-off bench check)
     - resets run FAIL on the same kind of case

Not checked
-----------

The sweep accesses CONFIG only, so the other registers, a manifold word
waiting in the staging registers and a clear of ERRORS under reset are not
swept. The synchronizers resolve at once in both simulators, so a late
resolution, which can move a crossing by one reg_clk cycle, is covered only
by reading. Gate-level runs of the new sweep, which the sign-off command's
gatesim check makes, were not run. Each run used one seed.
