Crossing hold, port buffers and the ECO stage
=============================================

The first whole sign-off run (first_signoff.rst) missed three items. This
record covers the fixes, one flow run from a clean clone of commit 8610e80
through routing, and two rounds of the new ECO stage, each followed by
``make signoff``. Every stage ran at 8 threads.

Causes and fixes
----------------

Shift-mode hold on 41 endpoints, at most -16.2 ps at FF, lay between the
pclk configuration registers and the core's sampled copy. In the shift mode
both clocks come from the tester with aligned edges, so these paths are
timed for hold. The flow's merged SDC had taken the crossings from the func
mode, where their hold is cut, so no stage repaired them. The flow SDC now
keeps the bound of one core period on the crossings and checks their hold,
as the shift mode does. Only the synchronizers' first stages stay cut.

Twenty pins of the accumulator file's address decode had slews up to
345 ps at FF against the Liberty limit of 320 ps. A BUFx10 drove 72 OR5
inputs, and the placement estimate put its slew under the limit.
``repair_design`` now keeps a slew margin of 20% in the detail and route
stages.

Forty-four ports, among them ``apb_prdata``, met logic with no buffer.
The detail stage now runs ``buffer_ports`` on every input and output before
electrical repair.

Run through routing
-------------------

.. list-table::
   :header-rows: 1

   * - Stage (flow SDC)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - detailed placement
     - 2.1 / 0
     - 9.8
     - 68,702
   * - after repair at the tree
     - 1.9 / 0
     - 4.4
     - 74,751
   * - global route, after repair
     - -20.5 / -220
     - 8.1
     - 74,904
   * - detailed route, extracted
     - -1.8 / -1.8
     - 2.8
     - 74,904

The detail stage's shift-mode report gave +9.9 ps of hold at FF with
placement parasitics, where the first run had carried the crossing misses.
Global routing ended with no overflow (M2 at 38.9%, M3 at 27.0%,
468 mm). Detailed routing took five iterations (21,248, 2,421, 1,472, 26
and 0 violations), and antenna checking found no violation. The route
stage now reads its extracted SPEF back for each corner, so its last line
is the extracted slack. Its utilization line counts the fill cells and
reads 95.23%. The sign-off figure is 54.5%.

First ECO round
---------------

flow/eco.tcl reads the routed database and the route stage's SPEF at both
corners, repairs slew, setup and hold, legalizes only new and resized cells,
and routes again the nets whose pins changed. Its first round (commit
ceda9fe) fixed 3 slew nets, 2 setup endpoints and 10 hold endpoints with
20 cells, and rerouted 35 nets. ``make signoff`` then gave:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 249 s
         fail pending/slew/*: nothing fails under the pending row ssbs:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row ssbs:electrical:port_buffers: remove the row
   FAIL  slack        35 of 37 items passed, 256 s
         fail setup/func/SS: -0.001792 ns (at least 0), u_correlator/u_schedule/term_high[0]$_DFF_P_/QN
              to u_correlator/u_lane[3]/sum_i[1]$_DFFE_PP_/D; 1 of 15942 endpoints miss, by 0.001792 ns in all
         fail pending/hold/shift/*: nothing fails under the pending row ssbs:slack:hold/shift/*: remove the row
   SIGNOFF FAIL ssbs (not signed off): 25 passed; failed: slack, electrical

The three misses were gone, and their rows were removed from
signoff/pending. Hold came to +4.4 ps at FF in both modes. One func
endpoint missed setup by 1.8 ps, on the broadcast of ``term_high`` from the
schedule to the eight lanes. The ECO had put it at +2.0 ps with pin swaps
and a threshold-voltage swap. A swapped net has no parasitics until it is
extracted again (EST-0027, wire load models), so the gain was not real, and
the extracted slack after the reroute was the same -1.8 ps. The ECO now
repairs setup by threshold voltage and size only, which keep the extracted
nets, with a margin of 3 ps.

Second ECO round
----------------

The second round (commit 5a29758) found 5 endpoints within the margin and
resized 3 cells (2 up, 1 to SLVT), which put the worst at +3.0 ps on its
own extracted timing. It added 10 hold buffers and rerouted 33 nets.

After the reroute the extracted slack was +3.1 ps at SS and hold +4.4 ps at
FF on the flow's constraints. ``make signoff`` then ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 299 s
   PASS  slack        36 of 36 items passed, 303 s
   PASS  ir           2 of 2 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 530 s
   PASS  drc          3 of 3 items passed, 558 s
   PASS  routing      6 of 6 items passed, 594 s
   SIGNOFF PASS ssbs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - func
     - shift
   * - setup at SS / TT / FF
     - +3.2 / +79.6 / +107.2
     - +618.0 / +673.6 / +702.6
   * - hold at SS / TT / FF
     - +19.7 / +10.3 / +4.4
     - +19.7 / +10.3 / +4.4

TNS is zero in both modes. The worst setup path is still the ``term_high``
broadcast into lane 3, and the worst hold path at FF runs from the metric
unit into the search control's pending decision. Other figures: clock skew
96.6 ps, clock-pin slew 39.0 ps, port registers within 35.4 ps of the mean
(limit 40.7 ps), 74,917 placed cells, 9,772 um2 of cells, 54.5%
utilization, 361 mm of signal wire, no router or DRC violation, IR drop
2.33% on VDD and 2.25% on VSS, and 53.1 mW at TT on the workload. Power and
IR drop rest on the typical-only fakeram views and the assumed macro power,
so they are estimates.

The clone lay outside the project's usual place, so the lock had nothing to
compare there. The whole run was repeated with ``--record`` in the project's
checkout on the same build folder, where the lock was compared too. It ended
``SIGNOFF PASS ssbs: 28 passed`` with the same figures and wrote
runs/signoff.csv. A last run with ``--release``, which allows no open sign-off item
and compares the figures with that file, ended
``SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. The own checks of ``make signoff`` ended ``5 passed, 1
failed``. ``make targets`` failed on the project's cell-count bar only:

.. code-block:: text

   FAIL  placed_cells       74917 cells, +49.8% against the estimate of 50000, at most +10%
   PASS  slvt_share         14.1% SLVT (10575 cells), at most 28%
   PASS  file_fence         7055 cells inside
   PASS  file_area          930.9 um2 in 7055 cells, 33.3% of the 2793 um2 fence, at most 60%

The clock report in both modes, the four-state check, the scan shift
simulation (12 of 12 chains) and every bad-input case passed. The rebuild
from the clean clone took about 75 minutes to the routed database at
8 threads, each ECO round about 35 minutes, and views, sign-off and the own
checks about 40 minutes.

ECO trial on the first routed database
--------------------------------------

Before this run the ECO script was tried on the first routed database with
the new flow SDC. It fixed the 41 shift-mode hold misses with 149 hold
buffers and the func setup with 30 threshold-voltage swaps on its own
numbers, and started to reroute 407 nets. Its detailed routing needed
25 GB, and it was stopped in the first iteration to leave room for this
run's routing. Its result was not signed off.
