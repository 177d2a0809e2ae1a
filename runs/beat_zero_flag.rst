Beat-0 flag of the sequence generator
=====================================

At 2 segments the first placement closed at -25.5 ps of setup slack in the
func mode at SS, with placement parasitics. All six failing endpoints were
lane product registers, reached from the ingest's DMRS beat index:

.. code-block:: text

    slack  levels  startpoint                                endpoint
    -25.5      23  u_ingest/dmrs_beat[1]$_DFFE_PP_/QN        u_correlator/u_lane[2]/term_i[24]$_DFF_P_/D
    -20.4      23  u_ingest/dmrs_beat[1]$_DFFE_PP_/QN        u_correlator/u_lane[4]/term_i[24]$_DFF_P_/D
    -11.6      23  u_ingest/dmrs_beat[1]$_DFFE_PP_/QN        u_correlator/u_lane[2]/term_q[25]$_DFF_P_/D

The sequence generator compared the beat index with zero to choose between
its start states and its running states. That choice sets the sign of every
sample in all eight lanes, so the compare sat in front of a fan-out to 96
sign selects and a three-input add. The ingest now registers a beat-0 flag
beside the beat index, and the generator uses it directly. The bench passed
unchanged, and the stages from synthesis on were rerun.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - SLVT
     - WNS func SS (ps)
     - TNS func SS (ps)
     - Hold FF (ps)
   * - before
     - 67,892
     - 51.78%
     - 15.8%
     - -25.5
     - -74.5
     - 9.4
   * - after
     - 68,552
     - 52.28%
     - 14.7%
     - 2.1
     - 0.0
     - 9.8

The worst path after the change starts at the sampled LLR shift and ends in
the equalizer's shifter (16 levels, 2.1 ps). The shift is static while a
window runs, but no multicycle path is set on it, since none is proved. The
shift mode has 566 ps of setup slack before the change and similar after,
and hold is met in both modes at FF with placement parasitics. Not checked:
clock tree, routing and extraction.
