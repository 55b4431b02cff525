Sign-off run at RTL freeze
==========================

The whole sign-off command ran on route-2, the layout that ``make`` built
from commit 1238bc9, with the testbench of commit 19ef9ad
(``signoff run signoff/aoa.toml -j 4 --record``, 57 minutes). The verdict
was SIGNOFF PASS: 28 checks passed and six had nothing to judge (frozen,
antenna, rebuilt, levels, faults, and record, whose row this run wrote to
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, 36 of 36
     - setup +7.6 ps at SS, hold +8.1 ps at FF, both modes at SS, TT and FF
   * - clocks, 16 of 16
     - port skew 18.5 ps (bar 35.5 ps), clock-pin slew 42.5 ps at TT (bar 60)
   * - power
     - 163.5 mW at TT on the workload run, 150.0 mW of it in the SRAMs
   * - ir
     - VDD 2.42%, VSS 2.42% (bar 3%), 17.0 mV
   * - drc
     - no marker in a judged rule, on 100 of the die's 496 windows
   * - lvs, routing, grid, macros, placement
     - 0 opens, 0 shorts, 0 router violations
   * - gatesim, 24 of 24
     - every bench run passes on the synthesized and the final netlist
   * - coverage
     - lines 99.8%, branches 99.8%
   * - mutants
     - 28 of 30 caught, 19 of 20 in control logic
   * - equiv, rtl, crossings, structure, size
     - 70,893 logic cells, 17,065 registers, 978 crossings listed

Lines from the report:

::

  PASS  slack        36 of 36 items passed, 903 s
  PASS  power        4 of 4 items passed, 1048 s
  PASS  ir           2 of 2 items passed, 1458 s
  PASS  gatesim      24 of 24 items passed, 3070 s
  PASS  drc          3 of 3 items passed, 3202 s
        note: the deck ran on 100 of the die's 496 windows; --seed draws others
        note: 102674 markers lie in 17 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3400 s
  SIGNOFF PASS aoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the verdict leaves out
---------------------------

The command's own notes, in short: the SRAMs have typical timing views only,
so paths that touch them are estimates and carry a 10% derate in our
constraints. Their power and the drop are estimates from Liberty and the
specification's macro figures. The drop is static, fed over the 44 M9 pin
shapes of each rail as ideal supplies. DRC ran on a sample of windows, and
the kit has no antenna rules and no LVS deck. Equivalence compares only with
scan_en at 0, and the scan path is covered by our own shift simulation.

Three mutants survive: a diagonal element's imaginary part stuck at 0 in the
normalizer (its metric term cancels exactly), the second stage of the
register side's copy of the core reset stuck at 0 (only the acknowledge
latency changes, which the interface does not bound), and one term of the
accumulator's context-in-fold flag (a closed context leaves one cycle
earlier, before any reader can see the difference). Each was run by hand
against the bench without a failure; none of the three is proved harmless.
