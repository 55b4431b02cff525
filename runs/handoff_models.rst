Hand-off timing models against flat timing
==========================================

The Liberty models of route-2 (``aoa_slow.lib``, ``aoa_typical.lib``,
``aoa_fast.lib``) were compared port by port with flat timing of the hand-off
netlist on the extracted SPEF of the same corner, in the functional and the
shift mode. ``make model_check`` runs the comparison after ``make handoff``,
and ``make signoff`` runs it too. The run here (handoff_models) was
``make BUILD_DIR=<scratch copy of route-2> NUM_THREADS=2 handoff``, then
``model_check`` with the same settings, on route-2's final database. The
comparison took 53 seconds, the views 17 minutes.

Method
------

Each corner and mode gets two sessions of the router. One reads the
hand-off netlist, links it and reads the SPEF. The other reads the abstract
and the model and links a wrapper that instantiates the model once, with a
port for each pin. Both read the same boundary constraints, made from the
mode's SDC: every port budget counts from the clock at the block's own pin
(the model's arcs start there, while the block's SDC counts from the register
nearest the mean arrival), the clock uncertainties are left out so that the
required time at a port is the arc itself, and the resets are timed as plain
inputs of their clock. Each session prints, for every port, the setup arc
(period less the required time) and the hold arc (early required time) at an
input, the late and early clock-to-output times at an output, and the clock
insertion delay with the derates removed.

A difference is over the bar when it exceeds 2 ps or 2% of the flat value,
whichever is larger. A port that has a path on one side only, a port
missing from one side, a group with nothing compared or an unreadable line
fails as well. The comparison runs twice for each corner and mode: with
ideal ports, as the models were written, and with the SDC's BUFx2 driving
every input.

Results
-------

Worst difference, model minus netlist in ps, over both modes, with ideal
ports (the models' own boundary). The spread follows in brackets. Both modes
gave the same worst values to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - group
     - arc
     - ports
     - SS
     - FF
   * - clocks and resets
     - insertion delay, late and early
     - 2
     - +0.00
     - +0.00
   * - clocks and resets
     - setup of rst_n, reg_rst_n
     - 2
     - +0.00
     - +0.00
   * - srs\_
     - setup, hold
     - 266
     - -0.01 (-0.01 to +0.01)
     - +0.01 (-0.01 to +0.01)
   * - srs\_
     - clock to output, late and early
     - 1
     - -0.18
     - +0.10
   * - dsp_cov\_
     - setup, hold
     - 1
     - +0.00
     - +0.00
   * - dsp_cov\_
     - clock to output, late and early
     - 266
     - -0.49 (-0.49 to +0.39)
     - +0.31 (-0.24 to +0.31)
   * - dsp_inv\_
     - setup, hold
     - 266
     - +0.34 (-0.01 to +0.34)
     - +0.01 (-0.01 to +0.01)
   * - dsp_inv\_
     - clock to output, late and early
     - 1
     - -0.33
     - +0.25
   * - res\_
     - setup, hold
     - 1
     - +0.01
     - +0.00
   * - res\_
     - clock to output, late and early
     - 65
     - -0.47 (-0.47 to +0.41)
     - +0.27 (-0.21 to +0.27)
   * - reg\_
     - setup, hold
     - 42
     - -0.01 (-0.01 to +0.01)
     - -0.01 (-0.01 to +0.01)
   * - reg\_
     - clock to output, late and early
     - 33
     - +0.76 (-0.49 to +0.76)
     - +0.35 (-0.23 to +0.35)
   * - scan\_
     - setup, hold
     - 16
     - +0.00
     - +0.00
   * - scan\_
     - clock to output, late and early
     - 16
     - +0.50 (-0.45 to +0.50)
     - +0.34 (-0.23 to +0.34)

TT is within 0.37 ps. scan_en has no arc in either view, since each mode
holds it constant. The hold arcs of the resets are false paths on both sides.

With a BUFx2 driving every input, all groups stay within 0.6 ps except seven
ports. reg_wdata[8], [18], [26], [27], [28], [30] and rst_n have a port wire
of 13 to 15 fF between the pin and their first buffer, which the model
counts as pin capacitance and flat timing as an RC tree. They differ by up
to 7.06 ps at SS (reg_wdata[18] hold), 6.32 ps at FF and 6.88 ps at TT, and
they stand as open items in ``signoff/pending``. Lines from
``reports/handoff_models.rpt``:

::

  PASS  mode func, corner slow, drive ideal: model minus netlist, bar 2 ps or 2%
  PENDING  mode func, corner slow, drive driven: model minus netlist, bar 2 ps or 2%
    pending: reg_wdata[18] hold: model -23.17, netlist -16.11 ps, difference -7.06 over the bar of 2.00 ps
    pending: rst_n setup: model -114.88, netlist -117.87 ps, difference +2.99 over the bar of 2.36 ps
  PASS  12 comparisons, 0 failures, 7 open items listed

Before and after
----------------

The present flow already writes each corner's model in a session of its own
and from the functional SDC without set_driving_cell. The hand-off now also
refuses to write a model from an SDC that sets a driving cell. Both known
traps were tried on scratch copies of the SS and FF models, to see what they
would have cost.

.. list-table::
   :header-rows: 1

   * - model
     - worst difference, ideal ports
     - verdict
   * - route-2 hand-off models, before (as ``make handoff`` wrote them)
     - 0.76 ps (SS, reg_rdata[16])
     - pass
   * - after the changes (rewritten by ``make handoff``)
     - 0.76 ps, byte for byte the same files
     - pass
   * - SS written from the SDC with set_driving_cell
     - the same file as without it
     - pass
   * - FF written with SS and FF loaded in one session (-corner fast)
     - 0.31 ps; only minimum_period differs, 702.84 against 571.78 ps
     - pass
   * - SS with one setup arc edited by +5 ps
     - +5.00 ps on dsp_cov_tready setup
     - fail

So the router's model writer of this version neither counts the driving cell
nor mixes the corners' port arcs. The mixed session still gives the fast view
the slow minimum period, which this comparison does not judge. The flow keeps
one corner a session.

The check fails on a bad input. A copy of aoa_slow.lib whose setup arc of
dsp_cov_tready was moved from -32.02 to -27.02 ps at zero slews gave::

  FAIL  mode func, corner slow, drive ideal: model minus netlist, bar 2 ps or 2%
    over: dsp_cov_tready setup: model -27.02, netlist -32.02 ps, difference +5.00 over the bar of 2.00 ps
  FAIL  1 comparisons, 1 failures, 0 open items listed

with exit status 1. Before the pending rows were written, the driven runs
failed the same way on the seven ports above.

What the models assume
----------------------

The setup and hold arcs carry the block's on-chip derates (0.95 and 1.05,
with 0.90 and 1.10 on the SRAMs). The clock-to-output arcs and the clock tree
arcs do not. The flat and the wrapper sessions agree only with the block's
SDC derates applied to the model cell's delays, as the top's own derate of
the same values does. The insertion delays read by the top's
``report_clock_latency -include_internal_latency`` are nominal (230.45 to
307.26 ps at SS for clk), while flat timing with derates reads 218.93 to
322.63 ps.

The block bounds its raw resets by a delay that ignores the clock latency.
A Liberty arc can't say that, so the models give rst_n and reg_rst_n a setup
arc to the clock pin, latency included (-187.82 and -103.10 ps at SS). With
the block's own bound at the top, the model read rst_n 255 ps better than
flat timing did.

The writer warns that it leaves out exceptions with -to (the clock crossing
bounds and hold false paths): the models may be tighter than the block there.
No port showed it.

Not checked
-----------

Only the first entry of each table was compared with ideal ports, and one
point of the slew and load axes with the BUFx2 and 10 fF. One functional
model serves both modes, and it matched flat timing in the shift mode too.
The minimum_period, min_pulse_width and pin capacitance entries were not
compared. The SRAMs have typical views at every corner, in both sessions.
