First placement at 709.2 ps
===========================

The first full-size placement ran the flow's synthesis, floorplan, scan swap,
pins, power grid and placement on the 16-lane RTL of commit 225135c, at the
slow corner with ideal clocks, 21.3 ps of setup uncertainty, 5% derate and
wires estimated from placement. No timing repair runs before the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 90,501 (19,098 registers, 222 clock gates, 19 SRAMs)
   * - standard cells after placement
     - 96,328 (29,339 LVT, 66,989 RVT, no SLVT)
   * - die
     - 321.84 x 160.92 um
   * - utilization
     - 62.9% of the synthesized netlist, 67.4% after placement
   * - setup WNS / TNS
     - -92.4 ps / -3.43 ns, 136 endpoints
   * - hold WNS (slow corner)
     - -4.0 ps

The failing endpoints fall into three groups:

::

  -92.4 ps   7  u_dsp.issue_addr           from dsp_cov_tready, 14 gates
  -72.5 ps   7  u_dsp.expect_addr
  -66.0 ps   1  u_dsp.hold_valid
  -60.9 ps  18  u_fin.product_low_q         from u_fin.operand_a_q, 18 gates
  -52.1 ps  52  u_qfa.u_lane[k].lane.c3_im_low_q   from c2_element_q, 20 gates
  -37.0 ps  10  u_fin.product_high_q
  -30.2 ps  32  u_qfa.u_lane[k].lane.c3_re_low_q

The input dsp_cov_tready arrives at 390 ps (55% of the period) and then runs
through the pull logic to the covariance read addresses in the west half of
the die. The final stage's product and the lanes' partial products are too
deep for one stage. All three are RTL fixes: the ready is to be registered
into the pull logic and drive only the output register's clock-gate enable,
and the two multipliers are to be rebalanced across their stages. The
early sign-off run (--early on the placed DEF) gave PARTIAL with lock,
placement taps, constrained, exceptions and sdc passing. The 19,098 scan
inputs are open until the chains are stitched, so check_setup reports them
as unconstrained.
