Release 1.0 sign-off run
========================

Both runs below cloned the commit into an empty folder, with ``build`` a
link to an empty folder, and built it with one command::

  make signoff NUM_THREADS=8

which builds the layout, runs the sign-off command on it and then every own
check, and fails if the verdict is not SIGNOFF PASS or an own check fails.

First attempt: commit 5d98b2e
-----------------------------

It started at 03:42 UTC. The layout stages took about 40 minutes, most of
them in the routed repair's detailed routes. The sign-off command was
stopped after 1,100 s, once it had shown the fault below; the own checks
did not run in that build (those named in the record *Clock spread, hold
buffers and the routed closure after them* ran on a copy of it). Lines from
its log::

  FAIL  slack        35 of 36 items passed, 713 s
          fail setup/func/SS: -0.007412 ns (at least 0), dsp_cov_tready to
          u_dsp.u_out_gate.u_icg/ENA; 2 of 36243 endpoints miss, by 0.009675 ns in all
  FAIL  equiv        4 of 6 items passed, 785 s
          fail registers: 1 of 17065 registers' next states differ from the
          synthesised netlist: u_acc.g_bank[3].pair_high[5]
          fail macros: 1 of 2697 macro inputs differ from the synthesised
          netlist: u_cov_bank[1].u_bank.u_mem/wen_in
  PASS  lvs          7 of 7 items passed, 830 s
  FAIL  rtl          4 of 6 items passed, 1100 s

Size, placement, design, structure, grid, bench (16 of 16), coverage,
crossings, macros, parasitics, electrical and corners had passed. The
sign-off command read the worst setup 1.5 ps worse than the flow's own
report (-5.9 ps).

The equiv and rtl failures came from the scan chains' restitch along the
clock tree, which had moved a buffer that also drove logic (record *Clock
spread, hold buffers and the routed closure after them*, section *Hold
endpoints by class*). Commit 1c9a29f fixes it, and the release is built
from that commit.

Second attempt: commit 1c9a29f (release 1.0)
---------------------------------------------

It started at 04:39 UTC from a clean clone of 1c9a29f. The layout stages
took 85 minutes, 60 of them in the routed repair and the ECO stage's
detailed routes, and the final stage then stopped: its trace of the scan
chains knew only INV cells as inverters, and the repair at the global route
had put a CKINVDCx20 on a net that also carries a scan link. Commit 9d4ee54
counts clock inverters as inverters in that trace and in the design mix
report and changes nothing else. The clone was brought to 9d4ee54 and the
same command resumed at 06:23 UTC; every stage before the final one was
kept, since its inputs had not changed. The sign-off command ran from
06:30 to 07:29 UTC, and the own checks after it.

The verdict
-----------

::

  PASS  equiv        6 of 6 items passed, 520 s
  FAIL  electrical   11 of 13 items passed, 800 s
          fail slew/func/SS: 2 pins over; worst _086788_/A 0.3263 ns (at most 0.32),
          hold14189/A 0.3243 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; (the same two)
  FAIL  slack        35 of 36 items passed, 818 s
          fail setup/func/SS: -0.007423 ns (at least 0), dsp_cov_tready to
          u_dsp.u_out_gate.u_icg/ENA; 3 of 36243 endpoints miss, by 0.008062 ns in all
  PASS  rtl          6 of 6 items passed, 847 s
  PASS  clocks       16 of 16 items passed, 3079 s
  PASS  power        4 of 4 items passed, 3107 s
  PASS  gatesim      24 of 24 items passed, 3321 s
  PASS  ir           2 of 2 items passed, 3375 s
  PASS  drc          3 of 3 items passed, 3479 s
          note: the deck ran on 100 of the die's 496 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 3605 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       16 of 18 items passed, 0 s
          fail setup_slack_ns: -0.007423, recorded as 0.00758 (within 0.0142)
          fail wire_length_um: 9.3811e+05, recorded as 9.6835e+05 (within 1.94e+04)
  SIGNOFF FAIL aoa (not signed off): 25 passed; failed: slack, electrical, record;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable because the clone has no locked copy beside it to
compare; ``signoff/aoa.limits.toml`` is that copy, unchanged.

Figures against route_2
-----------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - route_2 (signoff_2)
     - release
   * - setup at SS, worst
     - +7.6 ps
     - -7.4 ps (3 endpoints)
   * - hold at FF, worst
     - +8.1 ps
     - +5.4 ps
   * - skew at the port registers (bar 35.5 ps)
     - 18.5 ps
     - 21.1 ps
   * - clock-pin slew at TT (bar 60 ps)
     - 42.5 ps
     - 34.3 ps
   * - power at TT on the workload
     - 163.5 mW (150.0 in the SRAMs)
     - 164.0 mW (150.0 in the SRAMs)
   * - IR drop (bar 3%)
     - 2.42%, 17.0 mV
     - 2.23%, 15.6 mV
   * - signal wire
     - 968,350 um
     - 938,108 um
   * - cell area, placed cells
     - 31,826 um2 with the SRAMs
     - 13,843 um2 of cells and 17,696 um2 of SRAMs; 86,645 cells
   * - DRC, LVS, routing
     - pass
     - pass
   * - gate-level runs, coverage, mutants
     - 24 of 24; 99.8%; 28 of 30 and 19 of 20
     - 24 of 24; 99.8%; 28 of 30 and 19 of 20
   * - equivalence with the netlist and the RTL
     - proved
     - proved

The hold buffers fell from 8,071 (665.0 um2) to 6,841 (571.0 um2), and the
power at TT with them stayed within 0.5 mW, since the SRAMs take 150 mW of
it; leakage was 2.50 mW on the release.

The own checks
--------------

The target ran every own check after the command, each in a log of its
own, and ended at 07:34 UTC with::

  sign-off: SIGNOFF FAIL aoa (not signed off): 25 passed; failed: slack, electrical, record; ...
  own checks that failed: model_check clock_report route_check

.. list-table::
   :header-rows: 1

   * - own check
     - result on the release build
   * - floorplan check (``check``)
     - 21 passed, 0 failed
   * - scan shift simulation
     - all 16 chains, 0 of 256 bits wrong in each
   * - hand-off views and abstract
     - views read back; abstract 15 passed, 0 failed
   * - timing models against flat timing
     - failed at 9d4ee54: 13 driven register port bits over the bar (up to
       7.2 ps) against rows written for release_a. With the rows of the
       release in ``signoff/pending`` (commit 2a266de) the same comparison
       passes: 12 comparisons, 0 failures, 13 open items listed
   * - four-state reset check
     - control outputs known after reset
   * - clock report
     - **fails**: clk spread 36.4 ps at SS, 30.5 ps at TT, 31.4 ps at FF,
       against CTS_MAX_SKEW of 30 ps
   * - units picture, design mix, hold buffers
     - drawn; passed (SLVT 0%); 6,841 buffers
   * - routed-design gate and its own test
     - test 11 passed; the gate failed at 9d4ee54 on route_setup (-5.3 ps,
       not yet listed); with ``signoff/pending`` of 2a266de it reads 7
       passed, 0 failed, 1 pending
   * - equivalence of the final netlist with the RTL
     - EQUIVALENT

So the release is not signed off, and of the project's own checks the clock
report fails on it; the two failures of the models and the routed-design
gate were open items not yet listed when the build ran, and pass with the
list that the README gives.
