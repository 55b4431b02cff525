Design review
=============

The plan's review worked concrete cases through the architecture before any
design work, and found the twelve failing cases below. The cases marked R2
came from a second pass over the interface. Each row gives the
failing case, how serious it was, what the plan now does about it, and the
test or run that covers it. Bench runs are named by their plusargs, and
layout runs as in *Broadcloth-AOA physical design*.

Rows 7 to 9 assumed the first floorplan, with the covariance banks in two
columns in the west region. The layout has since moved the banks to a row
along the north edge, so those rows now say what changed, why, and which run
covers the arrangement that is built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A DSP cluster with one matrix buffer holds dsp_cov_tready low in the
       middle of the pull of context 1 until the inverse of context 0 has
       left. With the banks held by the pull, the return could not be
       written, neither stream moved and SRS stopped for good.
     - serious
     - Read and write ports are granted separately, cycle by cycle. A pull
       uses read ports only and a return write ports only, and a stalled pull
       gives up its read ports between beats.
     - bench run test=capon_deadlock
   * - 2
     - With the element select and row counters held by the registered stall,
       a normalizer write at row 10 moved the element to a_11 one cycle ahead
       of the address, so R[10] met a_11 and lane 10 copied a_11.
     - serious
     - Stage A (address, counters, element select, prefetch swap) holds on
       the stall cause itself, and C1 onward on the registered stall.
     - bench run test=backpressure_norm_stall, the row assertion at C5
   * - 3
     - A result that arrived while res held the previous one was lost,
       because the registered stall acts one edge late, and holding the output
       register with the stall kept it full for good.
     - serious
     - The result buffer has two places and is outside the stall; the cause
       is raised while both are full. A UE gives one result after at least
       25 points, so no second result can arrive before the hold.
     - bench run test=backpressure_norm_stall
   * - 4
     - One snapshot with x0 = 2047+56j and x1 = j x0 gives Im R01 = -2047.53
       after scaling, which rounds to -2048. Its conjugate +2048 wrapped to
       -2048, the matrix was no longer Hermitian and the spectrum went flat.
     - serious
     - The normalizer and the model clamp symmetrically to +-2047.
     - bench run test=minus2048, model test of the same case
   * - 5
     - Framing rested on counts alone. A return with tlast on beat 100 hung
       the banks or left a half-inverted matrix, a two-beat SRS snapshot
       shifted every later UE by a beat, and results could not be told
       apart.
     - serious
     - The ingest resynchronizes on tlast and drops a malformed group, a new
       tag closes a UE early with the error flag, a return must match the
       oldest pull and end on beat 128, and results carry the tag.
     - bench run test=framing
   * - 6
     - Mode, bounds and snapshot count were read live, so a write during a
       scan switched the search from maximum to minimum in mid-pass, emptied a
       fine window, or left a context that never closed.
     - serious
     - The settings and tag are latched at a UE's first group and travel
       with its context and slot.
     - bench run test=registers
   * - 7
     - Two facing columns of four covariance macros put 1,680 signal pins into
       one channel with a 15 um mouth, and the accumulator beyond it could
       cross only on M6.
     - serious
     - The first fix widened the channel to about 25 um for the eight
       datapaths. On a netlist of 74,454 cells that floorplan overflowed in
       global routing, with 2,264 nets to take out of the area west of
       x = 51.3 um across 2,476 tracks, and setup after repair on the global
       routes was -498 ps. The banks now stand in one row along the
       west half of the north edge, in four pairs whose pins face channels of
       23.28 um, so that no traffic has to cross them. On the same netlist
       that routed without overflow at -94 ps. Only the layout changed, not
       the RTL.
     - route-1: global route without overflow, setup +2.1 ps at SS after
       repair on the extracted routes. The three arrangements are compared
       in *Broadcloth-AOA physical design*, section *Covariance row*. Not
       covered: in route-1 the median register positions of the datapaths
       of banks 1, 3, 5 and 7 lie 31 to 153 um east of their channel
       centres.
   * - 8
     - The large-macro channels were sized for 256 signals where a facing
       pair brings 534, plus three to five hold buffers on each of 276
       inputs, and the row no longer fitted in 300 um.
     - serious
     - rd_out and wd_in climb to M5 at the pins and leave over the macro
       bodies, a channel holds only capture registers and hold buffers, and
       power via stacks keep off those tracks.
     - route-1: channels of 7.88 um, global route without overflow, hold
       +9.8 ps at FF after repair on the extracted routes
   * - 9
     - Sixteen lanes need about 5,400 flops and 64 small multipliers, about
       3,200 um2 before the clock tree and repair, against 4,000 um2 north
       of the three scan banks.
     - serious
     - The block is built with 8 lanes, about half that area. The
       covariance row now stands along the north edge above the scan banks,
       so the lanes have the strip between the two macro rows (y = 86.2 to
       118.7 um) and the west region.
     - route-1: the lane registers were placed in the west region (10% to
       90% of them within x = 22 to 71 um and y = 13 to 64 um), and setup
       was met (+2.1 ps at SS). No density map of the lane region was made.
   * - 10
     - The sustained rate depends on the settings: the fixed overhead of
       about 94 cycles a UE needs at least 47 points, and above about 140
       snapshots the fold paces the array.
     - minor
     - The workload runs the full grid with 64 snapshots in both modes, and
       the interface gives the rate for other settings.
     - bench run test=workload (FIGURE cycles_per_point)
   * - 11
     - The latency was seven cycles, not six, because the macro's own read
       takes an edge.
     - minor
     - The stage table counts the macro stage and resolves the complex
       product in two stages, six cycles against the limit of eight.
     - latency assertion in the lane array
   * - 12
     - rd_out of an unmirrored macro flush with the south edge sits at its
       south end, so the scan word travelled the whole macro height.
     - minor
     - The scan banks are mirrored about the x axis so that rd_out faces the
       lanes.
     - floorplan script and the floorplan check in CI
   * - R2.1
     - After a core reset alone, a DSP still inverting a matrix of before the
       reset returns it. It mismatched the oldest new pull, which was retired
       as failed, and every later Capon UE then failed one behind; with an
       equal tag the stale inverse was taken for the wrong matrix.
     - serious
     - A return with the wrong tag is discarded without retiring the oldest
       pull, and the interface requires the DSP cluster to be reset with the
       core. An equal tag from a DSP that was not reset cannot be detected.
     - bench run test=framing (mis-tagged return, rst_n during a return)
   * - R2.2
     - A dropped group left its UE one snapshot short, so the UE closed only
       in the next occasion with two occasions mixed, and every later UE was
       shifted.
     - serious
     - A dropped group counts towards its UE as its beats divided by three,
       rounded up, and sets the UE's error flag.
     - bench run test=framing, model tests
   * - R2.3
     - Bounds and mode in separate registers could be latched half written,
       giving an empty grid that never produced a result, or a window larger
       than either setting.
     - serious
     - Mode, the four bounds and the count share the single CONFIG register.
       Inverted bounds give an error result with no scan.
     - bench run test=registers
   * - R2.4
     - The position of each matrix entry in the covariance words and DSP
       beats was not defined, so a DSP cluster could read by columns what the
       block sent by rows and return a wrong inverse with a matching tag.
     - serious
     - The interface gives the placement of every entry and diagonal pair by
       bank, address and bits, and the beat order. The placement also lets
       the normalizer read any half row as two words from each bank.
     - model tests of the placement, bench check of the dsp_cov beats

Register accesses across a short core release
---------------------------------------------

Release 1.2 changes the register handshake by an ECO (patch
``eco/register_reset.patch``, *Broadcloth-AOA physical design*, section
*Release 1.2*). rst_n has no minimum high time, and on release 1.1 an
access that the host started while the core was in reset was answered as
stale when a short release ended before its acknowledge had crossed back.
The register side now marks an access that had to wait for the core
(waited, held as rif_waited with the other request fields), and the core
carries such a request out again after a later reset instead of answering
it as stale.

The change was reviewed twice, each time with only the requirements, the
interface and the change at hand, by working the cases through the RTL and
a small simulation of the two register-port units. The first pass found
that a request which reaches the core during a reset without the mark
still failed, so the core side gained its own mark (renewed), and the
interface was rewritten where the pass found it loose. The second pass
reviewed the change as built. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E1.1
     - rst_n and reg_rst_n fall together while a write that waited for the
       core is between its first execution and its acknowledge. The core
       leaves its 16-cycle reset before the dropped request reaches it, and
       with the mark it carries the write out again, although the interface
       promised that such an abandoned write has no effect.
     - minor
     - The interface now says that an abandoned write which is new to the
       core may take effect after the core leaves reset. Narrowing it would
       need a longer minimum low time for rst_n, which release 1.3 gives
       (8 reg_clk cycles), and its interface drops the rule.
     - bench run test=release_sweep (both resets together after releases
       of 19 to 27 cycles, 63 cases: the written value remained 17 times
       on release 1.2 and twice on release 1.1, which the rule allows)
   * - E1.2
     - An access that reaches the core during a reset without the mark,
       such as a request held behind the previous acknowledge for up to
       3 reg_clk cycles, was still answered with 0 after a short second
       reset. For such back-to-back accesses the window of the interface
       was also wrong.
     - serious
     - The core marks a request that it first sees in a reset's later
       cycles (renewed) and treats it as it treats rif_waited. The
       interface says when a request counts as started.
     - bench run test=release_sweep (back-to-back reads of ID across one
       and two resets, 109 cases). The bench accepts every outcome that the
       interface allows for each edge at which the second read may be
       taken, and at every delay tried one of them falls in the window, so
       release 1.1 passes it as well. The run also holds single reads of ID
       that the register port takes after the core has entered reset and
       before it sees the reset, so the request reaches the core in the
       reset: release 1.1 answers 28 of 203 with 0, release 1.2 none.
   * - E1.3
     - A waited write that is acknowledged from its first execution is
       cleared by the new reset, which the interface did not say. At the
       minimum rst_n low time of 16 cycles the request falls at the core
       on the cycle that ends the reset, so a reset synchronizer that
       resolves one cycle early lets the core carry the write out again
       after the host has its reg_ack.
     - minor
     - The interface states the rule and the exception below 20 clk cycles
       of rst_n low time. The RTL is unchanged for it.
     - the release sweep checks the cleared write; the early and late
       synchronizer is simulated by ``make sync_jitter`` (the reset runs
       with synchronizers of random latency), which did not show this case
       at 16 cycles; release 1.3's minimum of 8 reg_clk cycles removes the
       exception
   * - E1.4
     - An access that waited for the core was not defined at the ports,
       and the new rule contradicted the rule that an access in flight at
       a reset reads 0.
     - minor
     - The interface defines an access that is new to the core and says
       that the rule for later resets applies to it.
     - bench run test=release_sweep
   * - E1.5
     - Release lengths from under one clk cycle to about 70 cycles, reads
       and writes: no read returned 0 and no write was lost; the latest
       acknowledge from a first execution came 2.9 reg_clk cycles after
       the core entered the new reset, within the stated 4.
     - none
     - none
     - bench run test=release_sweep (1.5 to 29.5 cycles, 609 cases)
   * - E1.6
     - A repeated write gives the same result for CONFIG, ERRORS, the
       manifold address and data words and MFD_COMMIT, but "twice" was
       wrong for three or more resets.
     - none
     - The interface says "after each later reset that catches it".
     - bench run test=release_sweep (MFD_COMMIT across releases of 20 to
       25 cycles, 42 cases; release 1.1 fails 29 of them)
   * - E1.7
     - reg_rst_n during a waiting access fits "may or may not take effect";
       the case where it falls while the core is already in reset was not
       named.
     - none
     - The interface names it.
     - bench run test=resets (reset sweep)
   * - E1.8
     - Normal accesses are unchanged, rif_waited crosses like rif_addr,
       the marks cannot pass to a later access, and reset and scan are
       unaffected. The crossing lists must name rif_waited.
     - none
     - rif_waited is listed with the held request fields in the ECO's
       sign-off configuration.
     - the sign-off command's crossings check; bench runs test=registers
       and test=resets
   * - E2.1
     - Two resets with an access started in the first: across 1,404 cases
       (releases up to 32 ns, second resets of 16, 22 and 40 cycles) the
       change gave no read of 0 and no lost write, against 187 failures of
       the unchanged core side; back-to-back accesses went from 43 failures
       to none.
     - none
     - none
     - bench run test=release_sweep
   * - E2.2
     - Every failure of release 1.1 had its request taken within the window
       of the second fall, where the rule for rst_n alone allowed any
       outcome, so the text allowed the fault that the change removes.
     - minor
     - The interface says that the rule for later resets takes precedence
       over the window.
     - bench run test=release_sweep, which checks the later rule and fails
       on release 1.1
   * - E2.3
     - Whether an access started while the core was in reset cannot be told
       exactly at the ports, since the register side sees the core's reset
       about 10 ns late at either edge.
     - minor
     - The interface leaves requests near either edge to the window rules.
     - bench runs test=resets and test=release_sweep (requests placed after
       the window)
   * - E2.4
     - Both resets at their minimum lengths, from a start state with a
       request, rif_waited or renewed set and the holding registers full,
       as scan shift or power-up can leave them: the core leaves its
       16-cycle reset while it still sees the request, and carries it out,
       so CONFIG took the holding register's value in 17 of 20 phases of a
       simulation of the two units. Release 1.1 answered such a request as
       stale. The state was forced, not shifted in.
     - serious
     - Not fixed in release 1.2. Release 1.3 gives rst_n a minimum of
       8 reg_clk cycles, which outlasts the register side's withdrawal of
       the request, with no change to the RTL.
     - bench run test=reset_start (the state built at the ports, both
       resets at their minimum lengths, 392 cases): release 1.2 fails 108
       and release 1.1 34 at their lengths, release 1.3 none
   * - E2.5
     - "Together" was not defined for both resets.
     - minor
     - The interface defines it as within one reg_clk cycle.
     - bench run test=release_sweep (both resets together)
   * - E2.6
     - A commit that a core reset catches may already have written its
       word, and one carried out after a reset writes a zero word to
       manifold word 0; the text said the reset clears it.
     - minor
     - The interface states both, and that the host must stage again.
     - bench run test=release_sweep (MFD_COMMIT across a release checks
       MFD_ADDR and STATUS; the manifold contents are not read back)
   * - E2.7
     - A request held through reg_rst_n comes back unmarked and may then
       be answered as in flight by a later reset.
     - minor
     - The interface says that it counts as a new request, started when
       the register port takes it.
     - bench run test=resets (requests held through reg_rst_n, with the
       core running and in reset)
   * - E2.8
     - Normal accesses, the crossing of rif_waited, the marks' reach and
       scan are unchanged or safe, and the bounds of 4 reg_clk cycles and
       20 clk cycles in the text hold.
     - none
     - none
     - bench runs test=registers, test=resets and test=release_sweep

Release 1.3 reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the RTL of release 1.2 and holds rst_n low for at least
8 reg_clk cycles as well as 16 clk cycles (40 ns in mode func), so that the
request that the register side withdraws in a reset reaches the core before
the core leaves it. We worked the cases below through the RTL, the bench and
a unit simulation of the two register-port units, in which the start state
was forced and both resets were placed at fine offsets. The unit simulation
is not committed. Unless a row says otherwise, every run used both minimum
lengths of release 1.3, and the bench was built with RST_N_MIN_REG_CLK=8.
"Jitter models" means that the two-flop synchronizers were replaced by
models whose latency is drawn from one to three cycles at every change, so
that each can resolve one cycle early or late.

In the unit simulation the cases of E3.1 to E3.3 first passed at a core
reset of 20 ns with nominal synchronizers and at 25 ns with the jitter
models, and failed at 17.5 ns and 22.5 ns. The 40 ns minimum therefore leaves at least
15 ns beyond what the RTL needs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - E3.1
     - E2.4 again. Both resets at their minimum lengths from a forced start
       state with the request up, rif_waited or renewed set, a write of
       CONFIG in the holding registers and the acknowledge either up or
       not. rst_n fell at 15 points across a reg_clk period and reg_rst_n
       from one reg_clk cycle before to one after (540 cases). CONFIG held
       its reset value every time. After 3,000 random start states of both
       units and the reset synchronizers, CONFIG, ERRORS and the manifold
       staging held their reset values. At 16 clk cycles the forced cases
       fail.
     - none
     - E2.4 is fixed by the new minimum.
     - bench run test=reset_start (392 cases pass at seeds 1 to 4; 108
       fail at release 1.2's lengths); ``make reg_units`` (540 forced and
       3,000 random start states pass at 40 ns; 516 and 121 fail at
       11.35 ns, ``make reg_units_fault``)
   * - E3.2
     - Both resets together at 9 offsets within one reg_clk cycle, either
       first, and rst_n falling from 0 to 21 ns after a write of CONFIG was
       posted. That covers the request not yet taken, up but not carried
       out, carried out but not acknowledged, and the acknowledge crossing
       back. The same for a waited write after 60 release lengths,
       and for a manifold write held up by a pending word. No abandoned
       access was carried out after the core left reset, and every register
       held its reset value (1,226 cases, nominal and jitter models).
     - none
     - none
     - bench runs test=reset_start and test=release_sweep (both resets
       during a waited write, 63 cases, reset value every time)
   * - E3.3
     - A waited write across a release of rst_n from 0.05 to 28 ns, then
       a core reset of the minimum length (320 cases). The host always got
       exactly one reg_ack. After an acknowledge from the execution before
       the second reset CONFIG held the reset value, and after a later one
       the written value. The core never carried the write out after the
       reg_ack, so the old exception below 20 clk cycles is indeed gone.
     - none
     - none
     - bench run test=release_sweep (609, 109, 203 and 42 cases pass at
       seeds 1 to 4, and at seeds 1 to 8 with the jitter models)
   * - E3.4
     - E1.3 at the new lengths. With the jitter models in every
       synchronizer, the forced start states and the cases of E3.2 and E3.3
       pass at seeds 1 to 4, and they keep passing down to a core reset of
       25 ns.
     - none
     - E1.3 is closed.
     - bench runs test=reset_start and test=release_sweep with the jitter
       models in the sync_cell instances (seeds 1 to 8)
   * - E3.5
     - The window of rst_n opens one reg_clk cycle before the fall. That
       holds for synchronizers that resolve late only for a change within
       a flop's aperture of the edge. With the jitter models, reads and
       writes whose request started 5.0 to 12.5 ns before rst_n fell had
       their acknowledge held back and were answered as stale after the
       core left reset. A read then returns 0 and a write is not carried
       out, although the interface promises a normal acknowledge. The plan
       itself counts a late first stage in its derivation.
     - minor
     - Fixed in the interface. The window opens three reg_clk cycles
       (15 ns) before the fall, over the 12.5 ns seen.
     - ``make sync_jitter`` (the runs test=resets, test=release_sweep and
       test=reset_start with the sync_cell instances jittered, 16 seeds
       each): all pass with release 1.3's settings, and test=resets and
       test=reset_start fail on all 16 seeds with release 1.2's
   * - E3.6
     - A request that the host holds through reg_rst_n is carried out
       twice when the port sent it to the core before entering reset. The
       abandoned copy is carried out first and the new request after the
       reset, with the core running and after an access that waited for
       the core alike. For MFD_COMMIT this writes
       the staging to two manifold words for one reg_ack. It happened in
       29 of 48 held commits with reg_rst_n falling up to 10 ns after the
       request, and in 12 of 81 waiting commits with reg_rst_n falling 5 to
       19 ns after rst_n rose. The rows of the interface allow it only when
       read together.
     - minor
     - Fixed in the interface. The row for a held request says that the
       write can take effect twice, and that a held MFD_COMMIT can write
       two manifold words.
     - ``make reg_units`` counts the held requests carried out twice
   * - E3.7
     - reg_rst_n during an access that waits for the core, the host
       dropping its request, with rst_n released from 25 ns before the
       fall of reg_rst_n to 75 ns after it (81 cases, nominal and jitter
       models). No reg_ack came after the reaction delay, and no write was
       carried out after the register port left reset.
     - none
     - none
     - bench run test=resets (reset sweep, reg_rst_n)
   * - E3.8
     - The interface says that the core no longer sees a request that the
       register side withdrew during the reset. With reg_rst_n falling
       29.8 ns or more after rst_n, which is not together, a waited write
       was carried out after the core left reset (18 of 40 cases). The row
       for reg_rst_n alone allows that, but the general sentence does not.
     - minor
     - Fixed in the interface, whose sentence is now limited to a
       withdrawal within 4 reg_clk cycles after rst_n falls.
     - ``make reg_units`` counts the waited writes carried out after the
       core left reset
   * - E3.9
     - The reset sequence lets reg_rst_n fall first by any amount and
       counts rst_n from that fall, so rst_n may fall after reg_rst_n has
       risen. A host access posted as soon as reg_rst_n is high then does
       not wait for the core, and may be answered before the reset and
       cleared by it. The row for both resets also says that every
       register holds its reset value afterwards, which an access posted
       in step 4 changes.
     - minor
     - Fixed in the interface. Step 2 asks for rst_n to fall before
       reg_rst_n rises, and the row says "until the first access".
     - not covered by a simulation
   * - E3.10
     - The derivation's figures match the RTL (reaction delays of 4 clk
       and 3 reg_clk cycles, crossings within 3 cycles or 4 with a late
       first stage, and the sums). Term reg_rst_n 2 leaves out that the
       register port's own reset can be one reg_clk cycle shorter than
       reg_rst_n's low time, as the core's is up to 2 clk cycles shorter.
       With it the term is 5 Tr + 5 Tc (28.5 ns), the margin 11.5 ns
       rather than 16.5 ns, and 8 reg_clk cycles cover it for Tc up to
       0.6 Tr. With a reset synchronizer that resolves early at one edge
       and late at the other, the core's reset is up to 3 clk cycles short.
       Terms 3 and 4 are conservative, as the measured thresholds above
       show.
     - minor
     - Fixed in the specification. Its table carries the corrected terms
       (3 Tc short for the core's reset, 5 Tr + 5 Tc for reg_rst_n 2) and
       margins of 10.0 and 11.5 ns. The minimum stands.
     - ``make reg_units`` (the unit simulation of the two units)
   * - E3.11
     - The bench's reset lengths default to release 1.2's, and the
       design description passes no macros, so the sign-off runs check
       release 1.2's looser rules for both resets. Only a bench built
       with RST_N_MIN_REG_CLK=8 checks that CONFIG holds its reset value.
     - minor
     - Not a fault. Release 1.3's sign-off configuration reads the design
       description that make writes for it, which sets
       RST_N_MIN_REG_CLK=8. The defaults are the lengths of releases 1.1
       and 1.2, so that their configurations check their own rules.
     - the sign-off bench of release 1.3 (every run, RST_N_MIN_REG_CLK=8)
   * - E3.12
     - Bench run test=resets fails at seeds 3, 5, 6 and 8, on release
       1.2's bench as well. rst_n falls in the same time step as a rising
       edge of clk, the synchronizer takes it one edge later, and the check
       that the stream ports are quiet 5 clk cycles after the fall fires
       at exactly 5 cycles. The RTL is not at fault.
     - minor
     - Fixed in the bench, which now counts an edge at exactly the end of
       the reaction delay as before it; the time sum's rounding had
       decided it.
     - bench run test=resets at +seed=3, 5, 6 and 8 in the simulator: all
       pass with release 1.3's settings
   * - E3.13
     - With the jitter models also in the reset synchronizers, every bench
       reset run fails on the same quiet-port check, because a late first
       stage makes the reaction delay 5 clk cycles instead of 4. The few
       register errors in those runs come from the same shift at the ports,
       such as a read that reaches the core just before its reset and is
       then answered as stale, or a held request acknowledged 3 reg_clk
       cycles after reg_rst_n fell.
     - minor
     - Fixed in the interface. Its reset table gives, for each reset, the
       last edge at which the ports move after the fall and the first after
       the rise, each one edge later when the first stage of the
       synchronizer resolves late. The bench still leaves the late edge
       out. The register cases were run with those models in the unit
       simulation.
     - ``make sync_jitter SYNC_JITTER_MODELS="sync_cell reset_sync"``
       fails (open)
