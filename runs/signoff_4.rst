Release 1.1 sign-off run
========================

Release 1.1 is commit f008d38. Its layout differs from release 1.0 only by
the ECO stage on the routed database (record *Clock spread, hold buffers
and the routed closure after them*, section *Closure on the routed
database*), and its bench by one case in the resets test.

How the build was made
----------------------

We cloned 3c754d2 into an empty folder, linked ``build`` to an empty folder
and ran ``make build/aoa/5_3_repair_routed.odb NUM_THREADS=8`` (09:38 to
10:43 UTC). The routed repair's database equalled that of release 1.0, DEF
for DEF. While the ECO stage was being written, the clone was brought
forward with ``git pull`` four times and ``make final NUM_THREADS=8`` ran
again each time; each run redid the ECO stage and everything after it,
since only ``flow/eco.tcl`` among the stages' inputs had changed. The runs at
096881c and 9c6a627 were stopped in the ECO stage, the run at 0b087b0 gave
eco3, and the run at 60f6207 (12:23 to 13:07 UTC) gave the layout of
release 1.1. Stages rerun when the hash of their inputs changes, so this
build equals one of f008d38 from an empty folder.

On that layout the sign-off command ran the slack, electrical and routing
checks alone with ``--record`` (``signoff run signoff/aoa.toml --only
slack,electrical,routing --record -j 6``, 908 s). It failed only on the
rows of ``signoff/pending`` under which nothing failed any more, and wrote
the new setup and hold slack and wire length to ``runs/signoff.csv``.
Commit f008d38 took that file and the shorter list of open items, the clone
was brought to it, and at 13:28 UTC we ran::

  make signoff NUM_THREADS=8

which found every stage up to date, ran the sign-off command and then every
own check.

The verdict
-----------

The sign-off command ran from 13:29 to 14:19 UTC and the own checks until
14:22 UTC; ``make signoff`` took 3,239 s in all and exited with 0. The
command's lines, from ``build/aoa/logs/9_1_signoff.log``, less the lock
check's, which is N/A in such a clone (below)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 51 s
  PASS  placement    4 of 4 items passed, 71 s
  PASS  structure    6 of 6 items passed, 88 s
  PASS  design       14 of 14 items passed, 102 s
  PASS  grid         7 of 7 items passed, 109 s
  PASS  bench        16 of 16 items passed, 127 s
  PASS  crossings    9 of 9 items passed, 277 s
  PASS  equiv        6 of 6 items passed, 383 s
  PASS  parasitics   3 of 3 items passed, 603 s
  PASS  electrical   13 of 13 items passed, 603 s
  PASS  slack        36 of 36 items passed, 614 s
  PASS  corners      11 of 11 items passed, 615 s
  PASS  coverage     3 of 3 items passed, 621 s
  PASS  lvs          7 of 7 items passed, 678 s
  PASS  macros       11 of 11 items passed, 886 s
  PASS  rtl          6 of 6 items passed, 895 s
  PASS  power        4 of 4 items passed, 2292 s
  PASS  exceptions   3 of 3 items passed, 2509 s
  PASS  constrained  19 of 19 items passed, 2509 s
  PASS  clocks       16 of 16 items passed, 2509 s
  PASS  sdc          23 of 23 items passed, 2510 s
  PASS  ir           2 of 2 items passed, 2536 s
  PASS  routing      6 of 6 items passed, 2591 s
  PASS  gatesim      24 of 24 items passed, 2712 s
  PASS  drc          3 of 3 items passed, 2828 s
  PASS  mutants      2 of 2 items passed, 3006 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures line gives setup slack 0.009976 ns, hold slack 0.005392 ns,
938,515 um of wire and 163.94 mW. The lock check has nothing to compare in
a clone that stands outside the repository's own folder; run in the
repository (``signoff run signoff/aoa.toml --only lock``), it passed 2 of 2
items on the same commit. The worst setup path at SS runs from
``dsp_inv_tvalid`` to the enable of ``u_dsp.u_head_gate`` (+10.0 ps), the
next from ``srs_tvalid`` to the head gate of ``u_srs`` (+10.9 ps). The
release 1.0 misses, the output gate's enable and the accumulator's adds,
now have more slack than these.

Figures against the earlier runs
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_2 (signoff_2)
     - release 1.0
     - release 1.1
   * - setup at SS (ps)
     - +7.6
     - -7.4
     - +10.0
   * - hold at FF (ps)
     - +8.1
     - +5.4
     - +5.4
   * - pins over a slew or load limit
     - 0
     - 2
     - 0
   * - clk spread at SS, clock report (ps)
     - 64.9
     - 36.4
     - 28.3
   * - skew at the port registers (ps)
     - 18.5
     - 21.1
     - 16.0
   * - clock-pin slew at TT (ps)
     - 42.5
     - 34.3
     - 34.3
   * - power at TT (mW)
     - 163.5
     - 164.0
     - 163.9
   * - IR drop per rail
     - 2.42%
     - 2.23%
     - 2.23%
   * - wire length (um)
     - 968,350
     - 938,108
     - 938,515
   * - hold buffers (count, um2)
     - 8,071, 665.0
     - 6,841, 571.0
     - 6,842, 571.1
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Own checks
----------

Every own check passed. The clock report, the hand-off views, the hold
buffer count, both pictures and the scan shift simulation had already run
in the clone at 13:12 UTC on the same layout, and ``make`` found them up to
date. The floorplan check (21 passed), the design mix, the timing model
comparison (12 comparisons, 0 failures, the 13 listed driven register
ports), the routed-design gate (8 items passed, 0 pending), its own test,
the four-state reset check and the equivalence check (EQUIVALENT) ran again
within ``make signoff``. The clock report reads a clk spread of 28.3 ps at
SS, 26.6 ps at TT and 28.5 ps at FF in both modes::

  PASS clk slow func: spread of the flops and SRAMs 28.3 ps, limit 30 ps
  PASS clk fast func: spread of the flops and SRAMs 28.5 ps, limit 30 ps
  PASS clk typical func: spread of the flops and SRAMs 26.6 ps, limit 30 ps

What was not checked
--------------------

``.ci/run`` itself was not run on these commits. Of its steps, the model's
tests, the four-state bench, the equivalence check's fault demonstration
and the planted-fault checks ran in the clone after the layout was built
(98 model tests passed, the four-state bench 12 of 12, the planted
fault at reg_ack found, and the three planted-fault checks failed as they
must), and the rest ran within ``make signoff``, except the early
sign-off checks of the placed design, whose inputs have not changed since
release 1.0.
