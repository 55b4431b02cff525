Release 1.4 sign-off run
========================

Release 1.4 is release 1.3's layout with the ECO ``status_busy`` on its
routed database: three spare gates joined by metal into the read
multiplexer of STATUS bit 0, which is now high from the end of a UE's first
group until its result has entered the result buffer (*Broadcloth-AOA
physical design*, section *Release 1.4*). Its RTL is release 1.3's with the
patch ``eco/status_busy.patch``, which also turns the RTL's assertions off
in shift mode until the next core reset.

The fault
---------

Release 1.3 read STATUS bit 0 from front_busy alone. The normalizer frees
its context when it requests the last read of its scale pass, a few cycles
before its last write to the scan slot, and scan_busy rises only with that
write, so bit 0 fell at the start of the normalizer's drain and stayed low
through the scan, and for those few cycles neither bit 0 nor bit 2 was set.
Software that waits for bit 0 to read low before it writes the manifold
could therefore change the points of a scan in progress. In shift mode,
scan_en opens every clock gate, so stages that the stall holds run on, while
every assertion of the RTL was disabled by the reset alone.

The bench now fails every STATUS read that misses bit 0 while a UE is in
process, polls STATUS through scans and across the hand-over, and rewrites
the manifold once bit 0 reads low (run test=registers), and raises scan_en
in the middle of traffic before the reset sequence (run test=resets, 48
rounds in the four-state run). On the RTL:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - test=registers, STATUS as results leave
     - 77 reads without bit 0
     - 0
   * - test=registers, reads back to back through two scans
     - 137 of 160 reads without bit 0
     - 0
   * - test=registers, reads at the hand-over (24 UEs)
     - 291 of 443 reads without bit 0
     - 0
   * - test=registers, manifold rewritten once bit 0 reads low
     - 3 of 3 results from a mix of old and new points
     - 3 of 3 results of the old manifold
   * - four-state test=resets, 48 rounds of scan shift in traffic
     - 5 assertion failures in 3 rounds (qf_array accumulate_latency,
       cov_accumulator norm_rd_req)
     - none

Releases 1.1 and 1.2 fail test=registers as release 1.3 does (sign-off
command, ``--only design,bench``), and their rows and release 1.3's are in
``signoff/pending``.

How the run was made
--------------------

We cloned 48ce592 into an empty folder beside the project's other
checkouts, linked ``build`` to an empty folder and ran ``make signoff`` with
an empty HOME and its default settings (8 threads for the layout and the
sign-off command, 4 for the own checks), as one command, at 00:45:39 UTC.
It built releases 1.1 to 1.4 in turn (to 01:38; slower than alone, since
the first clean run below was in its sign-off for the first 30 minutes) and
then ran the sign-off command on release 1.4 from 01:38 to 02:26, with the
21 own checks one at a time beside it until 02:01. A script beside the run
read the memory in use every 5 s, which peaked at 24.2 GB of 47.

The first clean run, of 0b384bb, had been made the same way at 23:36:38
from a clone outside the project's folder, while CI ran on another clean
clone for its first half hour. It gave SIGNOFF PASS with 29 checks passed
and five with nothing to judge, the lock check among them, because that
clone has no locked copy of the limits beside it. The own checks all passed
and the target ended with exit 0 at 01:15, so the last comparison of
``make signoff``, fixed in 9f72cab after release 1.3's closing run, has now
run end to end. Its layouts took 50 minutes with CI beside them, the
sign-off command 48 minutes and the own checks 23, and the memory in use
peaked at 27.7 GB. The run above was made again beside the checkouts so
that the lock check compares. Both runs and the development build gave the
same final DEF of release 1.4 bit for bit, and the same figures.

Verdicts
--------

::

   sign-off of aoa_status_busy: SIGNOFF PASS aoa_status_busy: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks that failed: none (logs in build/aoa_status_busy/logs/9_2_*.log)
   first clean run (0b384bb): SIGNOFF PASS aoa_status_busy: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.4's goals, set before the run from what the stage changes, were
all met: no cell added, moved, removed or resized (at most 0 each), 11 nets
changed (at most 11), 64.17 cycles a point at 16 lanes (at most 66) and a
die of 47,703 um2 (at most 47,704). The frozen check found ports, pins, pin
order, outline, placement and the clock trees unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off command unless named)
     - release 1.3 (closing run of ad39194)
     - release 1.4
   * - setup at SS, TT, FF, functional mode
     - +7.4, +91.9, +133.2 ps
     - +7.8, +91.9, +133.2 ps
   * - hold at FF, TT, SS
     - +5.3, +15.0, +20.9 ps
     - +5.3, +15.0, +20.9 ps
   * - setup and hold at SS and FF by the flow's final report
     - +7.2 and +7.6 ps
     - +7.6 and +7.3 ps (release 1.3 rebuilt here: +7.7 and +7.3 ps)
   * - worst slew
     - 0.3125 ns at hold14182/A (at most 0.32)
     - 0.3125 ns at hold14182/A
   * - clock-pin slew at TT, port skew at FF
     - 34.3 ps, 15.8 ps
     - 34.3 ps, 15.8 ps
   * - clk spread at the flops and SRAMs, SS, FF (clock report)
     - 28.4, 28.5 ps
     - 28.4, 28.5 ps
   * - power at TT on the workload, leakage
     - 163.9 mW, 2.50 mW
     - 163.9 mW, 2.50 mW
   * - static IR drop
     - 2.24% (15.6 mV)
     - 2.24% (15.6 mV)
   * - cells placed, cell area
     - 86,975 logic cells (design mix), 13,872 um2
     - 86,975, 13,872 um2
   * - DRC, LVS
     - pass, pass
     - pass (0 violations in the judged rules), pass
   * - bench, coverage, mutants
     - 16 items, lines 99.8% branches 99.8%, 28 of 30 and 19 of 20
     - 16 items (runs 24.4 s together), lines 99.8% (1,226 of 1,228)
       branches 99.8% (509 of 510), 28 of 30 and 19 of 20 (survivors 3, 15
       and 99)
   * - gate-level runs
     - 24 items
     - 24 items, each run from three random starts and from all ones on
       both netlists
   * - timing models against flat timing (model check)
     - 12 comparisons, 0 failures, no open item
     - 12 comparisons, 0 failures, no open item

Setup at SS reads 0.4 ps better than in release 1.3's closing run, on the
same path, the input dsp_inv_tvalid to the DSP head clock gate, whose
budget counts from the mean clock arrival. That difference comes from the
machine: release 1.3 rebuilt here reads +7.7 ps in the flow's report and
release 1.4 +7.6 ps, so the ECO itself cost 0.1 ps. The path through the
new gates has +144.9 ps of setup at SS in the flow's report.

The ECO
-------

The stage joined the normalizer cluster's NAND3x1 and the register port
cluster's NAND2x1 and NOR2x1 (``reports/eco_status_busy.rpt`` of the
build)::

   reader of front_busy: _105613_/B3
   reader of front_busy: _105613_/B2
   spare_normalizer_nand3x1_0 (NAND3x1_ASAP7_75t_L) at 194.346 99.360: _016815_, _016816_, _016817_ -> u_regs.eco_norm_busy
   spare_register_port_nand2x1_0 (NAND2x1_ASAP7_75t_R) at 214.218 97.740: _016832_, _016834_ -> u_regs.eco_front_scan_busy
   spare_register_port_nor2x1_1 (NOR2x1_ASAP7_75t_R) at 211.356 102.060: u_regs.eco_norm_busy, u_regs.eco_front_scan_busy -> u_regs.eco_ue_idle
   nets to route: 8
   tie nets left without a wire: 3

The route of those eight nets with every other net held ended with no
violation, and the flow's timing report of the result reads (
``reports/eco_status_busy_timing.rpt``)::

   after: worst setup at slow 7.6 ps to u_dsp.u_head_gate.u_icg/ENA
   after: worst hold at fast 7.3 ps to u_srs.skid[41]$_DFF_P_/D
   after: u_regs.eco_front_scan_busy max slack at slow 144.9 ps to u_regs.regs_rdata[0]$_DFF_P_/D
   after: u_regs.eco_front_scan_busy min slack at fast 109.4 ps to u_regs.regs_rdata[0]$_DFF_P_/D

What was not checked
--------------------

The configurations of releases 1.1 to 1.3 were not run whole on this
commit (``make signoff_earlier``); their bench checks were. The scan shift
fault shows only in the four-state run, which evaluates the RTL's
assertions, and at 8 lanes only in some rounds. DRC ran on the sign-off
command's sample of windows, the kit has no antenna rules and no LVS deck,
and the SRAMs' timing, power and drop are estimates from typical views.
