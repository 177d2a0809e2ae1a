Release 1.3: leakage recovery by threshold-voltage swaps
========================================================

Release 1.2 used LVT and SLVT only, and nothing traded the setup slack of
paths off the critical ones for leakage. Release 1.3 adds a recovery stage
after the ECO stage. It exchanges cells for their twins of the next higher
threshold voltage on the routed database wherever every path through the
cell keeps 16 ps of setup slack at SS ("Llanfyllin-SSBS specification",
section "Threshold voltages"). No wire, cell position, RTL, bench or vector
changes, and every stage up to the ECO is that of release 1.2.

Release 1.2 measured first
--------------------------

``scripts/leakage_report.tcl`` times the database with the workload's
activity from the sign-off power check and adds up each instance's leakage
by flavour and class. On the release 1.2 database (``eco.odb``) its
standard-cell leakage at TT equals the sum of the sign-off power check's
instance table to the last digit (LVT 0.075993 mW, SLVT 0.121366 mW).
Leakage in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - LVT, TT
     - SLVT, TT
     - TT
     - SS
   * - clock tree (733 of them dummy loads)
     - 1,793
     - 0.0056
     - 0.0032
     - 0.0088
     - 0.0756
   * - registers
     - 7,794
     - 0.0219
     - 0.0003
     - 0.0222
     - 0.2052
   * - hold buffers
     - 1,565
     - 0.0014
     - 0
     - 0.0014
     - 0.0134
   * - other logic
     - 59,218
     - 0.0471
     - 0.1179
     - 0.1650
     - 1.1853
   * - standard cells
     - 70,379
     - 0.0760
     - 0.1214
     - 0.1974
     - 1.4796
   * - SRAM macros (typical view, estimate)
     - 6
     -
     -
     - 0.7734
     - 0.7734

The 10,814 SLVT cells (15.4%) leaked more than the 59,565 LVT cells. Leakage
at SS (0.63 V, 100 C) is 7.5 times that at TT. The sign-off power check gave
``power_mw`` 53.08 mW and ``leakage_power_mw`` 0.971 mW at TT.
``scripts/slack_report.tcl`` counted 3, 22, 80 and 417 func setup endpoints
within 5, 10, 20 and 50 ps of failing at SS, with a worst slack of +3.14 ps;
hold was +4.82 ps at SS and +1.33 ps at FF, as in sign-off.

Recovery stage
--------------

``flow/recover.tcl`` reads the ECO database with the RVT LEF and Liberty
added at both flow corners (``flow/rvt.tcl``), the extracted SPEF, and then
the merged flow constraints, which time the scan paths into SI within the
core period as well. It takes SLVT cells to LVT first and then LVT cells to
RVT, each in batches from the most slack down, and undoes every swap of a
batch that leaves a path through its cell under the guard. Smaller batches
retry the cells that a larger one gave back. Clock tree cells, macros, tap
and fill cells keep their flavour. ``flow/recover_apply.tcl`` makes the
chosen swaps on a fresh copy of ``eco.odb``, and
``scripts/def_master_diff.py`` compares the two DEF files line by line.
``flow/recover_check.tcl`` then checks every swap in a fresh session of
each of the func, shift and merged constraints.

Four things met on the way shaped the stage:

- After a few batches ``sta::worst_slack`` gave -779.58 ps, while
  ``find_timing_paths`` found no failing path. The worst vertex it kept was
  the output of a dummy clock load (``clkload294/Y``), whose own slack is
  infinite. The stage takes its worst slack from the path ends.
- A fresh session of the recovered database read eight swapped cells of
  ``u_llr_output`` at 14.78 to 15.89 ps, all on input paths from
  ``m_axis_llr_tready``, which the choosing session had kept at 16 ps or
  more. There the input budget starts at another register near the new mean
  clock arrival (+0.16 ps), the capturing leaf carries flops of the other
  flavour (-0.37 ps), and a side input's slower slew reaches the path. The
  choice now keeps 18 ps, and the check of the made swaps holds 16 ps.
- The first version found the clock tree by buffer, inverter and clock gate
  names and took the 85 ``CKINVDC`` dummy loads for logic, which it sent to
  RVT. Every cell on a clock net other than a register, latch or SRAM now
  belongs to the tree, and the apply step refuses a swap there.
- A development build of that version passed sign-off, but its timing
  models gave every output a load limit of about 41.1 fF against 50.8 fF in
  release 1.2, because the output buffers had gone to RVT, and the bad-input
  case on the models' 46.08 fF table point no longer applied. Every cell on
  the net of a block pin now keeps its flavour, so that the pins' drive,
  load limits and model arcs stay as they were.

Batches of 20 for LVT to RVT took 13 minutes for 1,024 more RVT cells, about
0.5% of the standard-cell leakage, so LVT stops at batches of 200; SLVT,
ten times the saving for each cell, keeps its batches of 20.

Result
------

``make recovery-report`` of the release build times the ECO and the
recovered database side by side, with the same SPEF for each and the
workload's activity of the release build's sign-off run
(``build/ssbs/reports/recovery.rpt``, written by
``scripts/recovery_table.py``)::

                                                          ECO    recovered    change

    leakage at TT, mW
    standard cells                                    0.19736      0.04226    -78.6%
      RVT                                             0.00000      0.00681          
      LVT                                             0.07599      0.02107    -72.3%
      SLVT                                            0.12137      0.01437    -88.2%
      clock tree                                      0.00877      0.00877     +0.0%
      registers                                       0.02216      0.00699    -68.5%
      hold buffers                                    0.00143      0.00024    -83.0%
      other logic                                     0.16501      0.02626    -84.1%
    SRAM macros (typical view, estimate)              0.77340      0.77340     +0.0%
    power without assumed macro power, mW              35.069       34.332     -2.1%

    leakage at SS, mW
    standard cells                                    1.47959      0.38670    -73.9%
      RVT                                             0.00000      0.09329          
      LVT                                             0.74546      0.21113    -71.7%
      SLVT                                            0.73413      0.08229    -88.8%
      clock tree                                      0.07562      0.07562     +0.0%
      registers                                       0.20522      0.07119    -65.3%
      hold buffers                                    0.01344      0.00291    -78.3%
      other logic                                     1.18532      0.23698    -80.0%
    SRAM macros (typical view, estimate)              0.77340      0.77340     +0.0%

    slack, ps, and setup endpoints within 5, 10, 20 and 50 ps
    func SS setup WNS                                    3.14         7.53     +4.39
    func SS hold WNS                                     4.82        20.67    +15.85
    func SS setup endpoints within 5 ps                     3            0        -3
    func SS setup endpoints within 10 ps                   22           14        -8
    func SS setup endpoints within 20 ps                   80          255      +175
    func SS setup endpoints within 50 ps                  417         2637     +2220
    func TT setup WNS                                   64.04        62.22     -1.82
    func TT hold WNS                                     3.67        12.43     +8.76
    func FF setup WNS                                   87.54        87.53     -0.01
    func FF hold WNS                                     1.33         5.75     +4.42
    shift SS setup WNS                                 538.25       451.09    -87.16
    shift SS hold WNS                                   24.60        39.01    +14.41
    shift SS setup endpoints within 5 ps                    0            0        +0
    shift SS setup endpoints within 10 ps                   0            0        +0
    shift SS setup endpoints within 20 ps                   0            0        +0
    shift SS setup endpoints within 50 ps                   0            0        +0
    shift TT setup WNS                                 615.69       566.61    -49.08
    shift TT hold WNS                                   11.75        19.38     +7.63
    shift FF setup WNS                                 656.70       632.61    -24.09
    shift FF hold WNS                                    4.42        10.80     +6.39

    swaps
    SLVT to LVT                                          4022
    SLVT to RVT                                          5729
    LVT to RVT                                          50400
    candidates left SLVT by the guard                     920
    candidates left LVT by the guard                    11271
    clock tree cells, flavour kept                       1793
    cells on the nets of the pins, flavour kept           261

    threshold-voltage mix of the recovered database
    RVT    56129 cells  79.8%
    LVT    13178 cells  18.7%
    SLVT    1063 cells   1.5%

The standard-cell leakage fell by 78.6% at TT and 73.9% at SS, more than
halved at both, and the clock tree's 0.076 mW, which keeps its flavour, is
now a fifth of what is left at SS. The SLVT share fell from 15.4% to 1.5%;
79.8% of the cells are RVT. The guard left 920 SLVT candidates and 11,271
LVT candidates at their flavour, 4,022 of the latter taken from SLVT.

The worst func setup path at SS of release 1.2, from
``u_correlator/u_schedule/write_select[0]`` to
``u_correlator/u_accumulator_file/entry[275]`` (+3.141 ps), kept every cell,
since it lies under the guard. Its slack rose to +10.449 ps, because the
buffers along it drive side loads that are now RVT with smaller input pins:
``u_correlator/place4719`` went from 47.59 to 46.41 fF and
``u_correlator/u_accumulator_file/place3828`` from 55.05 to 53.20 fF, and the data arrive
7.4 ps earlier (``scripts/slack_report.tcl`` with ``REPORT_PATHS_TO`` naming
the two endpoints, run on both databases of the release build after the
release run; it stops on a name that is no pin, as tried once). The worst path of release
1.3 runs from the input ``m_axis_llr_tready`` to
``u_llr_output/m_axis_llr_tdata[8]``, whose cells also kept their flavour:
its slack moved from +8.038 to +7.534 ps (-0.504 ps), because the input budget
now starts at the clock pin of another register near the mean arrival
(``u_dmrs/scramble_x2[122]`` in place of ``u_combiner/write_data[3]``,
+0.26 ps), the capturing flop's clock came 0.14 ps earlier, its setup
time rose by 0.06 ps and the data path took 0.05 ps longer. So the worst slack at SS rose from +3.14 to +7.53 ps.
Read as the worst slack, the target that the worst setup path at SS keep its
slack within 0.5 ps is met, since the slack only rose. Read path by path, the
path that sets the worst slack now lost 0.504 ps, 0.004 ps beyond the half
picosecond; its cells were not swapped, and the
loss comes from the clock arrivals that the swaps of registers elsewhere
moved. More endpoints now lie within 20 and 50 ps of failing (255 and 2,637 against 80 and 417), as the recovery
spent slack down to the guard; none lies within 5 ps, and 14 within 10 ps
against 22.

Hold only gained, at every corner and in both modes. Shift setup at SS lost
87.2 ps of its margin and keeps +451.1 ps. The OpenSTA shift figures above
cover the registers that OpenSTA clocks in shift: it passes no edge through
a clock gate whose SE pin is held at 1, so the gated registers are untimed
there. Sign-off times the shift mode in full; its shift setup at SS equals
the figure above, and its shift hold equals its func hold (below).

``scripts/def_master_diff.py`` compared ``eco.def`` and ``recover.def``
line by line::

    L to R    50400
    SL to L    4022
    SL to R    5729
    2020352 lines compared, 60151 masters exchanged, nothing else differs

and ``flow/recover_check.tcl`` read every swap again in fresh sessions::

    mode func, swapped cells 60151, on no timed path 1291, under the 16.0 ps guard 0
    mode shift, swapped cells 60151, on no timed path 56531, under the 16.0 ps guard 0
    mode flow, swapped cells 60151, on no timed path 1327, under the 16.0 ps guard 0

A swapped cell on no timed path in a mode has no constrained path there
through any of its pins. In shift mode that is most of them, for the reason
above. The swapped cells on no timed path in func mode or in the merged
constraints were counted and not examined one by one. Sign-off times both
modes over the whole design.

Sign-off before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Verdict of ``signoff run``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``power_mw``, TT, workload (estimate)
     - 53.08
     - 52.35
   * - ``leakage_power_mw``, TT (estimate)
     - 0.971
     - 0.816 (goal at most 0.817)
   * - Setup, func, SS / TT / FF (ps)
     - +3.1 / +64.0 / +87.5
     - +7.5 / +62.2 / +87.5
   * - Hold, func, SS / FF (ps)
     - +4.8 / +1.3
     - +20.7 / +5.7
   * - Setup, shift, SS (ps)
     - +538.3
     - +451.1
   * - Clock skew / port registers / clock-pin slew (ps)
     - 106.2 / 30.9 / 40.9
     - 106.1 / 30.8 / 40.8
   * - IR drop, VDD / VSS (estimate)
     - 2.32% / 2.40%
     - 2.31% / 2.35%
   * - Placed cells, cell area, wire length
     - 70,379, 9,495.1 um2, 354 mm
     - 70,379, 9,495.1 um2, 354 mm

The release 1.2 figures are those of its release run (runs/release_1_2.rst
and the README of release 1.2). The hold at SS and FF and the shift setup
of the sign-off run equal the OpenSTA figures of ``make recovery-report``
above; shift hold in sign-off equals func hold.

Release run
-----------

Release 1.3 is a clean clone of commit 615a738 with an empty ``build/``,
which ran ``make signoff NUM_CORES=8`` from 21:14:21 to 23:13:32 UTC
(1 h 59 min), with no other run on the machine. No build of release 1.2 was
at hand to compare stage hashes with. The files that the stages up to the
ECO read (RTL, constraints, ``flow/config.mk`` and the stage scripts) are
those of release 1.2 (``git diff c426708 615a738``), and the ECO stage gave
the figures of release 1.2: 13 swaps and func setup at SS of +3.141 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - synthesis, floorplan, grid, scan swap
     - 3 min
     - as release 1.2
   * - global and detailed placement, repair
     - 10 min
     - as release 1.2
   * - clock tree and repair
     - 6 min
     - as release 1.2
   * - global and detailed routing, fill
     - 37 min
     - 0 overflow, 0 violations
   * - ECO
     - 3 min
     - 13 swaps, setup at SS +3.141 ps, as release 1.2
   * - leakage recovery: choice, apply, DEF comparison, checks
     - 17 min
     - 60,151 swaps; only master names differ; no swap under the guard
       in func, shift or the merged constraints
   * - GDS, picture
     - under 1 min
     - drawn with a colour for each flavour
   * - views, read-back, model comparison
     - 14 min
     - every view read back; ``MODEL COMPARISON PASS`` for all four models
   * - ``signoff run signoff/ssbs.toml``
     - 8 min
     - ``SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - own checks
     - 19 min
     - targets, clocks, recovery report, four-state, scan shift (12 of 12
       chains) and bad inputs (every case fails as expected, the two
       recovery cases among them) pass; ``7 passed, 0 failed``

In the same clone, on that build, ``signoff run signoff/ssbs.toml
--release`` ended at 23:22:17 with::

    figures: bench_candidate_cycles=445 bench_decision_cycles=18 synth_cells=68218 die_area_um2=29948 core_area_um2=28442 cell_area_um2=9495.1 wire_length_um=3.536e+05 power_mw=52.346 period_ns=0.8138 setup_slack_ns=0.007534 hold_slack_ns=0.005747 timed_endpoints=32410 exceptions=14 excepted_endpoints=1656 max_delays_ns=0.8138
    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``goals`` check read ``leakage_power_mw`` 0.81566 mW against the goal
of at most 0.817 mW. A further run on the same build with ``--record`` and
an output folder of its own wrote runs/signoff.csv, whose hold, power and
setup figures change against release 1.2 (0.00133 to 0.005747 ns, 53.0836
to 52.3464 mW, 0.003141 to 0.007534 ns). It ended ``SIGNOFF PASS ssbs: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
the record check not being applicable in a run that writes the record.

The bad-input cases of the recovery: ``recover_def_moved`` moves one cell
in a copy of ``recover.def``, and ``def_master_diff.py`` stops at that line;
``recover_guard_breach`` swaps ``u_llr_output/_4460_``, on the worst
path through the input ``m_axis_llr_tready`` (8.4 ps of slack), from SLVT
to RVT in a copy of the recovered database, and ``recover_check.tcl`` fails
on it at -14.36 ps.

The port hold times quoted in doc/integration.rst come from
``scripts/model_holds.py`` on the release build's views; on a copy of
``ssbs_func_ss.lib`` cut short at 200,000 bytes it stopped with "2 groups
left open", as it should.

The hand-off views of the release run, as listed by ``make views``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ssbs.gds``
     - 127,537,292
   * - ``ssbs.lef``
     - 46,310
   * - ``ssbs.scandef``
     - 536,477
   * - ``ssbs.v``
     - 15,141,885
   * - ``ssbs_ff.spef``
     - 119,198,494
   * - ``ssbs_func.sdc``
     - 2,206,373
   * - ``ssbs_func_ff.lib``
     - 223,964
   * - ``ssbs_func_ff_min.lib``
     - 223,625
   * - ``ssbs_func_ff_model.sdc``
     - 2,224,698
   * - ``ssbs_func_ff_model_check.rpt``
     - 635,539
   * - ``ssbs_func_ss.lib``
     - 225,112
   * - ``ssbs_func_ss_min.lib``
     - 224,313
   * - ``ssbs_func_ss_model.sdc``
     - 2,225,240
   * - ``ssbs_func_ss_model_check.rpt``
     - 636,523
   * - ``ssbs_physical.v``
     - 44,369,062
   * - ``ssbs_shift.sdc``
     - 122,246
   * - ``ssbs_shift_ff.lib``
     - 226,828
   * - ``ssbs_shift_ff_min.lib``
     - 226,825
   * - ``ssbs_shift_ff_model.sdc``
     - 142,669
   * - ``ssbs_shift_ff_model_check.rpt``
     - 664,621
   * - ``ssbs_shift_ss.lib``
     - 227,976
   * - ``ssbs_shift_ss_min.lib``
     - 227,513
   * - ``ssbs_shift_ss_model.sdc``
     - 143,211
   * - ``ssbs_shift_ss_model_check.rpt``
     - 665,654
   * - ``ssbs_ss.spef``
     - 119,198,494
