Runs
====

Each row is a flow run of the full design from a clean build folder. Timing
is the func mode at SS (setup) and FF (hold) with 5% derates and 25 ps setup
uncertainty; before the clock tree the parasitics are the placer's estimates.
Overflow and DRC count are given once the design is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - 4 segments
     - 56a7dfd
     - detailed placement
     - -6.6
     - -17.6
     - 9.8
     - not routed
     - not routed
     - 11,312
     - 85,494
     - segments.rst
   * - 2 segments
     - 71fe4ff
     - detailed placement
     - -25.5
     - -74.5
     - 9.4
     - not routed
     - not routed
     - 8,995
     - 67,892
     - segments.rst, beat_zero_flag.rst
   * - beat-0 flag
     - 2b21b55
     - detailed placement
     - 2.1
     - 0.0
     - 9.8
     - not routed
     - not routed
     - 9,136
     - 68,552
     - beat_zero_flag.rst
   * - first route
     - ad3c2af
     - detailed route, fill, GDS
     - -15.4 (global route)
     - -199 (global route)
     - 6.1 (global route)
     - 0
     - 0 router violations
     - 9,718
     - 74,294
     - first_route.rst
   * - first sign-off
     - ad3c2af
     - whole sign-off run
     - +1.5 (extracted)
     - 0
     - +0.9 func, -16.2 shift
     - 0
     - 0
     - 9,725
     - 74,294
     - first_signoff.rst
   * - crossing hold, port buffers
     - 8610e80
     - detailed route, fill, GDS
     - -1.8 (extracted, flow SDC)
     - -1.8
     - 2.8
     - 0
     - 0 router violations
     - 9,771
     - 74,904
     - eco_signoff.rst
   * - ECO round 1
     - ceda9fe
     - ECO, whole sign-off run
     - -1.8 (sign-off)
     - -1.8
     - +4.4 func and shift
     - 0
     - 0
     - 9,772
     - 74,917
     - eco_signoff.rst
   * - ECO round 2
     - 5a29758
     - ECO, whole sign-off run, PASS
     - +3.2 (sign-off)
     - 0
     - +4.4 func and shift
     - 0
     - 0
     - 9,772
     - 74,917
     - eco_signoff.rst
   * - lane controls, clock tree, fixed outline
     - e4e935d
     - detailed route, fill; ECO stopped (DRT-1231)
     - -12.6 (extracted, flow SDC)
     - -89.2
     - -0.1
     - 0
     - 0 router violations
     - 9,495
     - 70,379
     - release_1_0.rst
   * - ECO by swaps
     - a92f328 (stages before the ECO from e4e935d)
     - ECO by threshold-voltage swaps, whole sign-off run, PASS
     - +3.1 (sign-off)
     - 0
     - +1.3 func and shift
     - 0
     - 0
     - 9,495
     - 70,379
     - release_1_0.rst
   * - release 1.0
     - a92f328, clean clone
     - every stage, views, whole sign-off run, own checks, PASS
     - +3.1 (sign-off)
     - 0
     - +1.3 func and shift
     - 0
     - 0
     - 9,495
     - 70,379
     - release_1_0.rst
   * - release 1.1, first build
     - a3397ab, clean clone
     - every stage, views, whole sign-off run, own checks, PASS; its minimum
       clock-to-output arcs were found unused by OpenSTA afterwards
     - +3.1 (sign-off)
     - 0
     - +1.3 func and shift
     - 0
     - 0
     - 9,495
     - 70,379
     - release_1_1.rst
   * - release 1.1
     - 1d972a4, clean clone
     - every stage, views with four timing models and their comparison, whole
       sign-off run, own checks, PASS
     - +3.1 (sign-off)
     - 0
     - +1.3 func and shift
     - 0
     - 0
     - 9,495
     - 70,379
     - release_1_1.rst
   * - release 1.2
     - c426708, clean clone
     - every stage, views with four timing models, their pin limits and
       their comparison at eleven loads, whole sign-off run, own checks,
       PASS
     - +3.1 (sign-off)
     - 0
     - +1.3 func and shift
     - 0
     - 0
     - 9,495
     - 70,379
     - release_1_2.rst
   * - release 1.3
     - 615a738, clean clone
     - every stage, leakage recovery, views, whole sign-off run, own checks,
       PASS
     - +7.5 (sign-off)
     - 0
     - +5.7 func and shift
     - 0
     - 0
     - 9,495
     - 70,379
     - release_1_3.rst
   * - release 1.4
     - 8b1860f, clean clone
     - release 1.3 rebuilt and signed off, ECO of the CRC-fail interrupt,
       views of both, both sign-off runs, own checks, PASS
     - +7.9 (sign-off)
     - 0
     - +5.7 func and shift
     - 0
     - 0
     - 9,498
     - 70,400
     - release_1_4.rst
   * - compact derivative
     - edace1c
     - sign-off (FAIL on func setup at SS)
     - -0.56
     - -2.8
     - 3.3
     - 0
     - 0
     - 9,104
     - 66,855
     - release_1_5.rst
   * - release 1.5, first build
     - ec81e28, clean clone
     - both outlines signed off; release outline FAIL on hold (a scan input, -3.4 ps at FF) and record
     - +0.16 (sign-off)
     - 0
     - -3.4
     - 0
     - 0
     - 9,344
     - 69,082
     - release_1_5.rst
   * - release 1.5
     - 7e8b0b5, clean clone
     - both outlines signed off; release outline PASS after the record renewal, compact derivative FAIL on IR (VSS 3.0024%)
     - +0.16 (sign-off)
     - 0
     - +3.7 func and shift
     - 0
     - 0
     - 9,344
     - 69,082
     - release_1_5.rst
   * - release 1.6
     - 721772f, clean clone
     - both outlines signed off, both PASS; the compact derivative's SRAM grid with M7 straps over each macro (IR VSS 2.28%)
     - +0.16 (release outline), +5.36 (compact derivative)
     - 0
     - +3.7 (release outline); +3.2 func, +0.66 shift (compact derivative)
     - 0
     - 0
     - 9,344 / 9,027
     - 69,082 / 66,999
     - release_1_6.rst
