Third attempt at the placed setup bar
=====================================

The placed design of commit 8b1bc22 missed the specification's bar for
placed setup (WNS no worse than -35 ps at SS, ideal clocks, before repair)
by 3.8 ps, on two endpoints:

::

  -38.8 ps  u_fin.term_q[10] -> u_fin.metric[39]    40-bit metric accumulate
  -37.9 ps  u_srs.beat_count[0] -> u_srs.head_valid   group start and pop logic

This attempt rewrote both paths in the RTL of the final stage and of the SRS
ingest, in a scratch build. The final stage kept its running sum in
carry-save form, so the accumulate became two levels of full adders and the
metric a plain add of two registers, with the same latency. The ingest
registered the group's tag and configuration when the group's first beat
enters the head, so the head's next state no longer waits for the tag
select. Every bench run passed, and the traces of every block output in all
twelve runs were identical to those of the old RTL, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ns)
     - u_fin worst (ps)
     - u_srs worst (ps)
   * - RTL of 8b1bc22, scratch build
     - -38.8
     - -0.42
     - -38.8
     - -37.9
   * - both rewrites
     - -46.7
     - -0.75
     - +8.0
     - +115.4
   * - both rewrites, one comment reworded
     - -58.0
     - -0.60
     - +13.4
     - +117.7
   * - ingest rewrite alone
     - -109.3
     -
     -
     -
   * - final-stage rewrite alone
     - -146.8
     -
     -
     -

The two paths got 70 to 200 ps of margin, but new worst paths appeared
elsewhere: u_acc.stage_count (-58.0 ps, +50.9 before) and the
dsp_cov_tdata output registers (-51.8 ps, +80 before), whose flops were
placed far from their ports. A reworded comment alone moved WNS by 11 ps,
so the placement of this netlist varies by tens of picoseconds between
equivalent inputs, and the bar cannot judge a small RTL change. The changes
were not taken: the routed design of 8b1bc22 meets setup at every corner
(+2.1 ps at SS), and no rerun of the whole flow fitted before the RTL
freeze.

The placed miss stays open in the list of open items with its best figure
(-38.8 ps), after three attempts: the first RTL fixes (-92.4 to -76.4 ps),
the second (-76.4 to -38.8 ps) and this one. Not checked here: clock tree,
routing and equivalence of the rewritten RTL.
