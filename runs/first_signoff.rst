First whole sign-off run
========================

``signoff run signoff/ssbs.toml`` was run once on the first routed database
(commit ad3c2af stages, RTL of commit 2b21b55), with every check in both
modes at SS, TT and FF. It took 16 minutes at 8 jobs and ended:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 305 s
         fail slew/func/FF: 20 pins over; worst u_correlator/u_accumulator_file/_11794_/D 0.3454 ns (at most 0.32)
         fail port_buffers: 44 ports meet logic with no buffer or pad between: apb_prdata[0], ...
   FAIL  slack        33 of 36 items passed, 307 s
         fail hold/shift/FF: -0.016242 ns (at least 0), u_apb_registers/config_input_timeout[11]$_SDFFE_PP0P_/QN
              to u_search_control/input_timeout[11]$_DFFE_PP_/D; 41 of 15933 endpoints miss, by 0.2653 ns in all
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ssbs (not signed off): 26 passed; failed: slack, electrical, record

Every other check passed: lock, size, structure, design, crossings, bench,
coverage, mutants, gatesim, equiv, rtl, placement, macros, grid, routing,
drc, lvs, corners, parasitics, clocks, constrained, exceptions, sdc, power,
ir and goals. Antenna, frozen, rebuilt, levels and faults had nothing to
judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack at SS / TT / FF (ps)
     - +1.5 / +49.5 / +72.7
     - +620.5 / +675.9 / +704.7
   * - hold slack at SS / TT / FF (ps)
     - +20.1 / +10.7 / +0.9
     - -7.1 / -13.4 / -16.2

Other figures: clock skew 96 ps, clock slew 40.5 ps, port skew 35.4 ps,
253 ps of clk latency at TT; 74,294 placed cells, 9,725 um2 of cells, 54.35%
utilization; 360 mm of signal wire; no router or DRC violations; power
53.1 mW at TT on the workload, of which 38.7 mW is the macro power assumed
for IR; static IR drop 2.32% (16.3 mV); coverage 99.8% of lines and 99.0% of
branches; mutants 96.7% and 90.0% in control logic. The power and IR figures
rest on the typical-only fakeram views and the assumed macro power, so they
are estimates.

The shift-mode hold misses sit between the APB configuration registers and
the core's sampled copy. In the func mode these paths are crossings with
their hold cut. In the shift mode both clocks come from the tester and are
timed together, so their hold is checked, but the flow times one merged SDC
in which the crossings' hold is cut, and no stage repaired them. The fix is
hold repair on these endpoints in the shift mode, as an ECO on the routed
database. The slew misses are 16 to 20 pins inside the accumulator file,
up to 25 ps over the limit. The port-buffer misses are outputs, among them
the APB read data, that are driven by logic with no buffer at the port.
The record check needs runs/signoff.csv, which a run with --record writes.

A second run with --record, after the three misses were listed in
signoff/pending, wrote runs/signoff.csv and ended
``SIGNOFF OPEN ssbs (not signed off): 26 passed; open: slack, electrical``.
