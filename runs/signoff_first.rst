First whole sign-off run
========================

The first whole run of the sign-off command (run signoff-1) judged the routed layout of run route-19
from a clean checkout of commit e656334, whose RTL is the frozen RTL. It gave SIGNOFF FAIL with
28 checks passed and one failed:

::

  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for langur_d2h: run once with --record, and commit it
  SIGNOFF FAIL langur_d2h (not signed off): 28 passed; failed: record

The only failure is the record of the figures, which a run writes with ``--record``. The next run does
so through ``make signoff``, which rebuilds every stage from the committed files first.

The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +150.5 / +228.3 / +258.7 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +17.6 / +11.0 / +5.8 ps
   * - Setup slack, shift, SS
     - +1,058.8 ps
   * - Clock skew, port register skew, clock slew
     - 19.5 ps, 11.2 ps, 27.4 ps
   * - Power on the sustained workload
     - 46.3 mW, of which 36.1 mW in the macros (16 x 2.0 mW and 4 x 1.0 mW plus their pins' switching)
   * - Static IR drop, VDD / VSS
     - 1.20% (8.4 mV) / 1.09%
   * - Lines and branches covered, mutants caught
     - 99.5%, 98.4%, 30 of 30 and 20 of 20
   * - Die, core, utilization
     - 24,497 um2, 23,145 um2, 56.6% (cells, taps and macros)
   * - Cells placed, logic cells synthesized
     - 65,038, 48,770

The power and IR figures rest on the macros' specified power (the Liberty's placeholder power is removed
in a run-time copy) and on a zero-delay activity, so they are estimates. DRC ran on 54 of the die's 266
windows, as the command samples large dies, and 38,710 markers in 12 rules that stock blocks also break
were not judged. The macros have no layout, so LVS took them as their LEF pins. Slack on paths through
the macros rests on their typical-only Liberty.

Recorded run
------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` at commit 9ef0f29 (run signoff-2) rebuilt every layout
stage from the committed files, since the outline had been fixed in the settings, ran the project's own
scan flush, four-state reset and SLVT checks on the final netlist (all pass), and ran the whole
sign-off with the figures recorded in ``runs/signoff.csv``:

::

  PASS  bench        15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS langur_d2h: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rebuilt layout gave the same figures as signoff-1.
