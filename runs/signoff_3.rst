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

RELEASE_RUN
