Segment count from the first synthesis
======================================

The first synthesis of the full RTL was run at the planned 4 segments, with
the flow's synthesis settings (LVT then SLVT, hierarchy kept, no stock adder
map) and carried through detailed placement and repair. It gave 87,341 cells
against the planned estimate of about 50,000. The largest units were the
accumulator file, the eight lanes and the metric:

.. code-block:: text

   87341 1.61E+04 ssbs
   15287  1745.94   ssbs_accumulator_file$ssbs.u_correlator.u_accumulator_file
    2876  337.819   ssbs_correlator_lane$ssbs.u_correlator.u_lane[0]   (x 8)
   10265  1325.42 ssbs_equalizer$ssbs.u_equalizer

The specification allows 2 to 6 segments, set to the count nearest 50,000
after trial synthesis. A trial at 2 segments, with nothing else changed,
halved the file (16 entries) and the metric's segment sums:

.. code-block:: text

   69426  1.4E+04 ssbs
    7802  923.381   ssbs_accumulator_file$ssbs.u_correlator.u_accumulator_file
    7408  943.268   ssbs_metric$ssbs.u_correlator.u_metric

SEGMENTS was set to 2 in the package and in the model, the vectors were
regenerated, and every bench run passed bit for bit at the new setting. The
lanes and the equalizer do not scale with the segment count, so no setting
reaches 50,000; the placed count stays listed against the estimate.

.. list-table::
   :header-rows: 1

   * - Setting
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - Core (um)
     - WNS func SS (ps)
     - Hold FF (ps)
   * - 4 segments
     - 87,341
     - 85,494
     - 11,312
     - 221.94 x 147.96
     - -6.6
     - 9.8
   * - 2 segments
     - 69,426
     - 67,892
     - 8,995
     - 206.55 x 137.70
     - -25.5
     - 9.4

Placed figures are from the detailed placement and repair stage with
placement parasitics, scan flops, clock gates, 5% derates and 25 ps setup
uncertainty, before the clock tree. At 2 segments the estimate scales are
256 for both segments, so the scaling path from the file to the estimate
registers, the worst at 4 segments, is a plain copy. Not checked in these
runs: clock tree, routing, extraction and every sign-off check after
placement.
