Llanfyllin-SSBS design review
=============================

The plan of the block was reviewed against its requirements before design
work began. The review worked concrete cases through the plan step by step:
ordinary operation, limits, errors and mode changes, area and pin counts
against the floorplan, timing budgets across boundaries and corners, and the
clock and power plans. It recomputed the plan's budgets and kept only faults
that a failing case shows. Findings DR1 to DR11 come from that review. The
plan as fixed was reviewed again for the streams, verdicts, window
boundaries and resets, which gave DR12 to DR17. Lesser points were corrected
in the plan and have no row.

The last column names the testbench run by its plusargs, or the flow or
sign-off run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A candidate at index 5 is detected with hypothesis 5 while a
       per-window register gives a scrambling offset of 0. About half of
       its LLRs keep the wrong sign and the CRC fails. With Q = 1, seven of
       eight combined occasions add noise.
     - high
     - The offset is 864 times the detected hypothesis, from eight
       scrambling start states computed at START. The per-window offset is
       removed.
     - ``test=combining`` (occasions of different hypotheses in one entry
       at Q = 1), ``test=workload`` (all eight hypotheses against the model)
   * - DR2
     - With Q = 1 a window ends with entry 0 in payload group 0 and no
       pass. The first group-0 occasion of the next window is added to it.
       After a core reset a stale group matches and LLRs are added to
       undefined SRAM contents.
     - high
     - Every entry has a valid bit, cleared at START and by a core reset.
       An invalid entry or one of another group is restarted.
     - ``test=combining`` (two windows in a row at Q = 1), ``test=resets``
       (the first stream after a core reset equals its occasion's own LLRs)
   * - DR3
     - A START ends with OKAY a few ns after ``rst_n`` falls, because
       ``pclk`` has not yet seen the reset, and is lost. A ``presetn``
       pulse during a window resets the ``pclk`` copy of BUSY to 0, and a
       configuration write is accepted while the core is busy.
     - high
     - The ``pclk`` copies of BUSY and CORE_RESET reset to 1. A START holds
       ``apb_pready`` low until the core takes it and ends with an error if
       the core enters reset first.
     - ``test=resets`` (core reset in mid-stream, core reset during a
       START, APB reset in mid-window with an access in the first cycle
       after it), ``test=registers`` (first access after an APB reset,
       configuration write while busy)
   * - DR4
     - A late pass of the previous window, arriving before any stream of
       the new one, ends the new window. A decoder that never answers keeps
       the block busy until reset. A verdict pending across a core reset is
       accepted in the first cycle after it.
     - high
     - The core counts unanswered streams, clears the count at START and
       by a core reset, and records a verdict only while the count is above
       zero. Other verdicts are counted as unasked. A verdict timeout ends
       the wait. The decoder must reset with ``rst_n``.
     - ``test=decoder`` (unasked verdict, missing verdict ended by the
       timeout), ``test=resets`` (verdict held through the core reset and
       offered in the first cycle after it), ``test=verdict_start`` (pass
       for the last window's stream offered around START)
   * - DR5
     - ``SDFHx1`` (LVT, SS) has 73 ps from clock to output and 25 ps of
       setup. A stage of 650 ps of logic needs 1.05 x (73 + 650) + 25 + 25
       = 809 ps of the 813.8 ps period, before any clock-path derate.
     - high
     - At most 600 ps of logic and wire per stage, which leaves 57 ps for
       clock-path derate and skew.
     - placed timing at SS in the flow through global placement (CI), setup
       and hold in the sign-off run
   * - DR6
     - Two CRC verdicts three ``clk`` cycles apart toggle an event line
       twice within one ``pclk`` period. Both are lost, a pass among them,
       or one is recorded twice.
     - medium
     - Every record crosses by request and acknowledge. The next record and
       ``crc_ready`` wait for the acknowledge. A verdict accepted in the
       cycle after another takes effect in the core in the next cycle, like
       one taken alone, and joins the pending record.
     - ``test=decoder`` (verdicts in consecutive cycles, every record and
       interrupt checked on the APB side), ``test=verdict_pairs``,
       ``test=verdict_pair_order``, ``test=verdict_pair_stop``
   * - DR7
     - At 6 segments symbol 2 has one-beat runs, so 16 write cycles fall
       due in 12 beats. Reading one hypothesis per cycle gives a 29-cycle
       tail, and six winner entries cannot be copied in one cycle through
       four read ports.
     - medium
     - The metric reads four entries per cycle in hypothesis order, the
       copy takes one cycle per four entries, and each lane has a
       write-back queue of three sums, with the ingest stalled while one is
       full. At the built setting of 2 segments the runs are at least 6
       beats and the metric reads one hypothesis per cycle, so neither the
       queue nor the four-entry reads are generated, and ``test=workload``
       checks the 18-cycle tail of that schedule only.
     - ``test=workload`` (decision cycles at the chosen SEGMENTS, results
       against the model)
   * - DR8
     - 1,680 µm² of file cells in an exclusive fence of 2,400 µm² start at
       70% and reach 76 to 87% after the usual growth of 8 to 24%, while
       the repair and clock buffers of the file's nets must stay outside.
     - medium
     - An inclusive fence of about 2,790 µm², at most 60% full at the
       start.
     - fence and area report on the routed database in the sign-off run
       (file cells inside the region, area, worst read and write slack)
   * - DR9
     - The lanes region covers 368 µm² of RE buffer half 1 and its halo,
       the combiner logic covers 850 µm² of the file's fence, and the LLR
       output and APB regions share 486 µm².
     - low
     - The region table is redrawn without overlaps.
     - floorplan check in CI (regions, keep-outs, pin sides, macro
       orientation)
   * - DR10
     - On a flat channel segments 0 and 3 sum 42 DMRS and segments 1 and 2
       sum 30. The LLRs of 252 data REs come out 1.4 times those of the
       other 180 and saturate first.
     - low
     - The estimate copy scales each segment by K_s, which evens out the
       DMRS counts, with round half up. At the built setting of 2 segments
       both segments sum 72 DMRS and both scales are 256, so the copy is
       exact and ``test=combining`` checks the identity scaling rather than
       the uneven case.
     - ``test=combining`` (flat channel, results against the model)
   * - DR11
     - The locked ceiling of 100,000 cells is read as a relaxed target,
       twice the estimate of 50,000 placed cells.
     - none
     - No change. 50,000 is an estimate of placed cells, and SEGMENTS sets
       the size. The ceiling only stops a synthesis that runs away, and
       synthesis settings alone move the count by half.
     - placed cell count against 50,000 in the targets table of the README
   * - DR12
     - A late verdict of the previous window arrives after the first
       stream of the new window has ended. It is credited to that stream,
       so its pass or fail is recorded for the wrong occasion.
     - high
     - Every stream carries a tag in ``m_axis_llr_tuser[7:3]`` that counts
       streams modulo 32 across windows. The decoder echoes it in
       ``crc_data[12:8]``, and a verdict is recorded only when its tag is
       that of the oldest unanswered stream.
     - ``test=decoder`` (verdict with an earlier window's tag after START)
   * - DR13
     - The candidate index joins ``s_axis_re_tuser[4:3]`` to the detected
       hypothesis. The receiver times candidate 8 as 7, the search detects
       hypothesis 0, and the index becomes 0. The occasion goes to the
       wrong payload group and QCL entry.
     - high
     - The index is the value with the detected three LSBs that lies
       nearest to the receiver's index, the lower one on a tie.
     - ``test=registers`` (receiver index one off around multiples of
       eight)
   * - DR14
     - ``m_axis_llr_tready`` passes a port flop, so the output flops learn
       of a transfer one cycle after it. With no logic between those flops
       and the pins, they cannot both hold a beat while the decoder stalls
       and present the next beat right after a transfer. Beats are repeated
       or lost, and no correct AXI4-Stream source can be built.
     - high
     - ``m_axis_llr_tready`` drives the hold or load select of the output
       flops directly, without a port flop.
     - ``test=decoder`` (random ``m_axis_llr_tready``, protocol checks on
       every beat), decoder port timing in the sign-off run
   * - DR15
     - A window that ends on a pass leaves the rest of its candidates
       waiting at the FFT. The next window takes those beats as its own
       first candidates and combines them.
     - high
     - After START the ingest accepts and discards beats until one arrives
       with ``s_axis_re_tuser[5]`` high, which is the first beat of the
       window. The FFT must mark the first beat of every window.
     - ``test=registers`` (beats left over after a stop on pass are
       discarded until the next window's mark)
   * - DR16
     - A candidate whose TLAST never comes, with no beat after it, leaves
       the ingest waiting and the window busy until a core reset.
     - high
     - An input timer counts the cycles with ``s_axis_re_tready`` high and
       ``s_axis_re_tvalid`` low, restarts at every accepted beat, and ends
       the window with reason INPUT_TIMEOUT when it reaches
       ``INPUT_TIMEOUT``.
     - ``test=malformed``
   * - DR17
     - A core reset in the middle of a record handshake clears the record
       data registers while ``pclk`` captures them. The APB side can store
       a mix of old and reset values.
     - medium
     - The record data registers have no reset and are loaded only while
       the crossing is idle on both sides (request and synchronized
       acknowledge low).
     - ``test=resets`` (core resets swept across a decision's record
       handshake), clock-domain
       crossing check in the sign-off run

Port faults of the release 1.3 RTL
----------------------------------

These faults passed the plan's review and the bench up to release 1.4. Each
is repaired in the RTL of both outlines, and each test below fails on the
RTL before the repair (``make check-port-faults``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PF1
     - A START waits in the core behind 20 unasked verdicts, and ``presetn``
       falls. The APB side resets the request and the configuration while
       the core still sees the request, so the core can take the START on
       the reset values: a window with CELL_ID 0, 20 candidates and no input
       timeout, which never ends without beats.
     - high
     - The core takes no START while the synchronized APB reset is high.
       It arrives in the core at least two ``clk`` cycles before the
       configuration changes, so a START is either taken on the written
       configuration or dropped with the reset.
     - ``test=apb_reset_start``, ``test=apb_reset_start_late`` (resets
       swept over 90 ``pclk`` cycles at two clock phases)
   * - PF2
     - Two verdicts are accepted in consecutive cycles. The second waits in
       the LLR output until the first one's record has crossed, while later
       events and the window's end are recorded ahead of it. At WINDOW_DONE
       the pass fields and counters are stale, and a pass with STOP_ON_PASS
       stops the input up to 48 cycles late.
     - high
     - Every judged verdict takes effect in the next cycle, whatever
       records wait. A DONE end that meets a recorded pass with
       STOP_ON_PASS gives PASS.
     - ``test=verdict_pairs``, ``test=verdict_pair_order``,
       ``test=verdict_pair_stop``
   * - PF3
     - The last candidate ends malformed after beat 288. The beat after its
       end is accepted before the end is seen and waits as a first beat
       that cannot start, and the free skid-buffer slot raises
       ``s_axis_re_tready`` for a second beat.
     - low
     - ``s_axis_re_tready`` stays low while a first beat waits that cannot
       start.
     - ``test=malformed_last``

Mutants without an effect at the ports
--------------------------------------

The sign-off run draws mutants of the RTL, and each survivor gets a test or
the reason below. The reason holds at the built setting of 2 segments only.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Mutant
     - Reason no port differs
     - Covered by
   * - The write-back count (``queue_count``) of correlator lane 5 stuck
       at zero
     - At 2 segments each lane queues one sum, and runs close at DMRS beats
       15, 30, 36, 42, 57 and 71, at least 6 beats apart. The write grant
       passes lane pairs 0 to 3 in the four cycles after a push, so lane 5
       holds its sum for three cycles and is empty before its next push. Its
       preload lookup comes two cycles after a trigger that lies at least 3
       beats after the close of the same segment, so it never finds the sum
       still queued. The count therefore decides no store, no lookup and no
       write. It also holds the lane's clock gate open during those three
       cycles, and the stuck count lets the gate close when no beat is in
       flight. The lane's term registers then keep older values, but they
       are loaded again in the cycle before any cycle that reads them. The
       count and those registers differ from the design, and no port does.
     - No test. The same mutant in lane 6 or 7 is caught, since only
       those lanes find a queued sum at their lookup.
   * - A lane's clock-gate enable held high
     - The gate only passes more clock edges, and every register behind it
       loads the same values as with the enable, so no port differs.
     - ``make check-clock-gates``, which watches every clock-gate cell and
       fails when a gate pulses while the block is idle. It looks inside
       the design, so it runs beside the sign-off benches, and the mutant
       stays a survivor in the sign-off figures.

Compact derivative plan
-----------------------

The plan for the derivative in a square slot of at most 160 x 160 µm was
read against the requirements, the release 1.4 records and the flow before
work on it began. Its outline arithmetic holds: the snapped core of
about 155.6 x 155.5 µm gives about 61% utilization at the floorplan and 63%
routed against the release netlist's area, and static IR rises by about the
density ratio. Rows CD1 to CD5 are its findings, and the rows after them the
derivative's other risks.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CD1
     - The release targets of 52% utilization at the start and about 1.5:1
       cannot hold in the slot, and the floorplan check, run with the
       release values, fails on the derivative's utilization, shape and
       macro arrangement.
     - high
     - The slot replaces those two targets for the derivative. The floorplan
       check takes its targets from the configuration's plan file, and the
       release keeps its values.
     - ``make check-floorplan`` on both outlines (``make compact-early`` in
       CI), and the bad-input cases ``floorplan_core_lower``,
       ``floorplan_core_shape`` and ``floorplan_die_over_slot``
   * - CD2
     - The release flow and ECO took 2 h 29 min at 8 threads. A second flow
       beside them, with the views and the recovery report fanning out to
       several OpenROAD processes each, asks for about twice the cores, and
       a development run followed by a clean build with its release runs no
       longer fits in six hours.
     - medium
     - The derivative is signed off on a development build first, and the
       clean release build runs on its own afterwards, with a thread plan
       that keeps the threads in use within ``nproc``.
     - The thread plan in the README and the part times of the release
       record
   * - CD3
     - The ECO's DEF comparison passes against the rerouted list, which
       holds the six nets that the router moved. Against the ECO's touched
       nets it fails, and the recipe that runs it stops before the ECO's
       GDS, views and sign-off.
     - medium
     - The comparison against the 46 touched nets runs as a check of its
       own after the stage (``make eco-def-touched``), counted with the
       ECO's checks. It fails on the six nets, which stay on the pending
       list as release 1.4's miss.
     - ``make eco-def-touched`` at commit cb014f2, where the ECO is still built
   * - CD4
     - The leakage goal of 0.817 mW leaves 1.3 µW over release 1.3's
       0.8157 mW, of which 0.773 mW is SRAM, so about 100 more SLVT cells
       or a slightly larger clock tree in a new layout would fail it.
     - medium
     - The derivative's goal is set at its own figure after recovery, with
       release 1.3's beside it and the cause of any rise by part.
     - The leakage table of the release record
   * - CD5
     - Most of the tie-held cells lie behind the accumulator file's ports,
       so removing them needs constant propagation across its boundary, and
       flattening the file loses the group that the fence, the floorplan
       check and the target report find by hierarchy.
     - medium
     - No module is flattened. Constants are carried across the kept
       boundaries in the coarse pass (``SYNTH_OPT_HIER``) and again after
       the fine pass (``flow/synth_hier.tcl``), and the floorplan removes
       the port buffers left on outputs that no parent reads. The last
       rounds keep internal wire names, because a purge renamed the merged
       start register after its port and the crossings lost its name.
     - ``scripts/module_area.py`` on the three netlists (release record,
       "Area"), the ``sdc`` and ``crossings`` checks of the sign-off run,
       and the file's fence and area in ``make targets``, on the derivative
   * - CD6
     - Congestion: 14.5% less area with the same netlist raises the routing
       demand. The accumulator file's fence, with four read ports and two
       write ports, and the channels between facing macros are where it
       shows first.
     - medium
     - The floorplan is judged at global placement and global route before
       any detailed route: the worst paths at SS, the congestion map and
       the layout picture.
     - ``scripts/global_route_probe.tcl`` and ``scripts/congestion_map.py``
       on the derivative's clock tree database, and the router's overflow
       and violations in the route stage
   * - CD7
     - IR: the same grid feeds 14.5% more power per area.
     - medium
     - The release's core grid is kept, with its M8 and M9 pitch of 27 µm.
       The SRAM grid adds two pairs of M7 straps over each macro
       (specification, "Compact derivative", "Power grid"), since the core
       M7 pitch of 21.6 µm leaves a macro's current to run along the M6
       straps.
     - The ``ir`` check of the derivative's sign-off run: in the release
       1.6 build 2.28% on ``VSS`` and 2.19% on ``VDD``, both at standard
       cells, against 3%
   * - CD8
     - Scan pins: the south edge between the RE buffer and the south-east
       LLR pair is 57 µm long, against the release's 44 µm between the RE
       buffer and the first bank.
     - low
     - The 25 scan pins take that span on M5, each chain's ends near its
       strip of the core.
     - The floorplan check's pin items and the scan shift simulation of the
       derivative's netlist
   * - CD9
     - Port registers: in the square the decoder pins lie between the two
       LLR pairs and the APB pins west of the north-east pair, so some port
       registers sit farther from the tree's mean than in the release.
     - medium
     - The tree builder's branch balancing and the port-register report of
       ``make clocks`` hold each port register within the specification's
       bound of the mean ``clk`` arrival.
     - ``make clocks`` on the derivative and the ``clocks`` and ``slack``
       checks of its sign-off run
   * - CD10
     - The timing ECO reads the SDC ahead of the extracted parasitics. The
       interface budgets then refer to the register nearest the mean clock
       arrival on ideal wires, which in the first compact build lay 11.7 ps
       ahead of the extracted mean, so the ECO saw +9.6 ps where sign-off
       found -2.4 ps at ``m_axis_llr_tready``.
     - high
     - The compact plan reads the SPEF first (``plan(spef_before_sdc)``).
       Release 1.3 keeps its order and its figures; its sign-off met the
       budgets.
     - The ``slack`` check of the derivative's sign-off run
   * - CD11
     - The timing models' clock-to-output tables double their load from
       point to point. In the first compact build the minimum delay of
       ``apb_prdata[29]`` at FF, interpolated at 69 fF, was 3 ps longer
       than the block's, beyond the comparison's 1%.
     - medium
     - The derivative's models get a point between each two of the tool's
       (``MODEL_MIDPOINTS``), timed like the others. The release's models
       keep their points.
     - The model comparison of ``make views`` on the derivative
