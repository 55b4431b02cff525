Release 1.3 sign-off run
========================

Release 1.3 is release 1.2's RTL and layout with the ECO ``spare_cells`` on
its routed database: 147 spare cells with a tie cell each and a buffer at
reg_wdata[2] (*Broadcloth-AOA physical design*, section *Release 1.3*). Its
bench applies the resets at release 1.3's minimum lengths (rst_n low for 8
reg_clk cycles and 16 clk cycles), which the design description that make
writes for it passes as RST_N_MIN_REG_CLK=8.

How the run was made
--------------------

We cloned ad39194 into an empty folder beside the project's other
checkouts, linked ``build`` to an empty folder and ran ``make signoff`` with
an empty HOME and its default settings (8 threads for the layout and the
sign-off command, 4 for the own checks), as one command, at 06:37:50 UTC.
It built release 1.1, release 1.2 and release 1.3 in turn and then ran the
sign-off command on release 1.3, with the own checks one at a time beside
it. When it had ended, ``make signoff_earlier NUM_THREADS=14`` ran the
configurations of releases 1.1 and 1.2 on the same build, one after the
other, from 08:34 to 09:45. The target had not built release 1.2's
synthesized netlist, which that configuration names, so its size, equiv and
record checks and the synthesized netlist's gate-level runs failed on the
missing file (fixed in d62b7c9). We then ran ``make ECO=register_reset
synth`` in the same clone and build, which gave the netlist of the earlier
builds bit for bit, and ``signoff run signoff/aoa_register_reset.toml -j
14`` again, from 09:46 to 10:23. CI ran on another clean clone of the same commit during the whole
run, so the two shared the machine's 15 cores. A script beside the run read
the memory in use every 5 s.

The layout of all three releases took 69 minutes (release 1.1 to 07:41,
then release 1.2's ECO and release 1.3's, with synthesis of the patched RTL
for each). The sign-off command on release 1.3 then ran from 07:47 to
08:34 (47 minutes), and the 21 own checks beside it from 07:47 to 08:10.
The memory in use peaked at 30.5 GB of 47, at 07:53, while the sign-off
command, an own check and CI's layout ran together, and at 33.7 GB during
the earlier releases' runs on 14 threads.

The target then exited with an error although nothing had failed: its list
of failed own checks held " none" with a leading blank, which the last
comparison took for a failure. The command's last line was SIGNOFF PASS and
the list named no check. The comparison is fixed in 9f72cab, after the run;
no stage or check changed with it.

Verdicts
--------

::

   sign-off of aoa_spare_cells: SIGNOFF PASS aoa_spare_cells: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks that failed:  none (logs in build/aoa_spare_cells/logs/9_2_*.log)
   sign-off of aoa: SIGNOFF OPEN aoa (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   first run of aoa_register_reset: SIGNOFF FAIL (not signed off): 23 passed; failed: gatesim, size, equiv, record; open: bench, coverage, mutants
   aoa_register_reset, again with its netlist: SIGNOFF OPEN aoa_register_reset (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Release 1.3's goals, set before the run from what the stage changes, were
all met: 295 cells added (at most 295), none moved, removed or resized (at most 0 each), 149 nets rerouted (at most 149), 64.17 cycles a point at 16 lanes (at most 66) and a die of 47,703 um2 (at most 47,704). The frozen check kept ports, pins, pin order, outline,
placement and the clock trees, with the 14 spare flops excepted as new
registers on no tree.

The earlier releases are open on exactly their rows of
``signoff/pending``. Release 1.2 fails the reset start run at its own
minimum lengths (108 of 392 cases) and so cannot measure coverage or
mutants, and its netlists fail that run from every start state. Release 1.1
fails the reset start run (34 of 392) and the release sweep, with the same
consequences.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - release 1.2 (closing run of 565dc94)
     - release 1.3
   * - setup at SS, TT, FF, functional mode
     - +8.3, +91.1, +133.6 ps
     - +7.4, +91.9, +133.2 ps
   * - hold at FF, TT, SS
     - +5.3, +15.0, +20.9 ps
     - +5.3, +15.0, +20.9 ps
   * - setup and hold at SS and FF by the flow's final report
     - +7.9 and +7.8 ps
     - +7.2 and +7.6 ps
   * - worst slew
     - 0.3125 ns at hold14182/A (at most 0.32)
     - 0.3125 ns at hold14182/A
   * - clock-pin slew at TT, port skew at FF
     - 34.3 ps, 15.8 ps
     - 34.3 ps, 15.8 ps
   * - clk spread at the flops and SRAMs, SS, FF, TT (clock report)
     - 28.4, 28.5, 26.6 ps
     - 28.4, 28.5, 26.6 ps
   * - power at TT on the workload, leakage
     - 163.9 mW, 2.50 mW
     - 163.9 mW, 2.50 mW
   * - static IR drop
     - 2.24%
     - 2.24% (15.6 mV)
   * - cells placed, cell area
     - 86,680 logic cells (design mix), 13,847 um2
     - 86,975 logic cells (design mix), 13,872 um2
   * - DRC, LVS
     - pass, pass
     - pass (0 violations in the judged rules), pass
   * - bench, coverage, mutants
     - 16 items, lines 99.8% branches 99.8%, 28 of 30 and 19 of 20
     - 16 items, lines 99.8% (1,210 of 1,212) branches 99.8% (509 of
       510), 28 of 30 and 19 of 20 (survivors 3, 15 and 99)
   * - gate-level runs
     - 24 items
     - 24 items, each run from three random starts and from all ones on
       both netlists
   * - timing models against flat timing (model check)
     - 12 comparisons, 0 failures, reg_wdata[2] open at 2.14 ps
     - 12 comparisons, 0 failures, no open item

The setup figure at SS moved by 0.9 ps on a path whose budget counts from
the mean clock arrival (*Broadcloth-AOA physical design*, section *Release
1.3*); hold, slew, skew, power and drop did not move.

Spare cells and held wires
--------------------------

The stage placed 147 spares and 147 tie cells in seven clusters and a
BUFx2 2.7 um from the pin of reg_wdata[2] (``reports/eco_spare_cells.rpt``
of the build). Its route in the copy with every other net held reported::

   eco route: 94223 nets held with 2133717 shapes, 149 nets to route
   [INFO GRT-0018] Total wirelength: 168 um
   [INFO DRT-0199]   Number of violations = 0.

The sign-off command's frozen check found no change to ports, pins, pin
order, outline, placement or the clock trees, with the 14 spare flops
excepted, and counted 149 nets rerouted, the stage's own.

What was not checked
--------------------

The reset synchronizers are not jittered in ``make sync_jitter``, and
random start states with jittered synchronizers are left out of ``make
reg_units`` (README, open items). DRC ran on the sign-off command's sample
of windows, the kit has no antenna rules and no LVS deck, and the SRAMs'
timing, power and drop are estimates from typical views.
