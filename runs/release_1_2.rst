Release 1.2: clock-to-output tables and pin limits of the timing models
=======================================================================

Release 1.1 compared each model with the block at the model SDC's output load
of 10 fF only. Compared afterwards at the other points of their tables, its
models' maximum clock-to-output delays were short, and the models carried no
load or transition limits. Release 1.2 changes only how the models' output
tables and pin limits are written and how they are checked. No stage before
the views changes.

What release 1.1 missed
-----------------------

The comparison of release 1.1 (``scripts/model_arcs.tcl``) was run again on
the release 1.1 views with every output load set to 1.44, 23.04, 46.08 and
92.16 fF in turn, each in a session of its own. At 1.44 and 23.04 fF every
arc passed. At 46.08 fF, which is within the port buffers' load limit at
both corners, the maximum clock-to-output was short in every port group:

.. list-table::
   :header-rows: 1

   * - Ports
     - func SS
     - func FF
   * - RE input
     - +1.4
     - +1.8
   * - decoder
     - +3.5
     - +3.9
   * - status
     - +4.1
     - +4.3
   * - interrupt
     - +4.1
     - +4.1
   * - APB
     - +5.8
     - +5.4

(worst optimism in ps at 46.08 fF). One arc failed at SS (``irq``) in each
mode, and 138 arcs of the func model and 160 of the shift model at FF. At
92.16 fF the maximum delays were up to 13.1 ps short (``apb_prdata[7]``, SS),
and the minimum delays up to 8.1 ps short, which is pessimistic.

Cause
-----

``write_timing_model`` sets a load on each output at each of its table's
points in the session that it writes from, and OpenSTA 3.1 drops an output
net's SPEF parasitics when ``set_load`` changes the load after timing has
run. ``scripts/set_load_probe.tcl`` shows it on the release 1.1 views
(SS, func, ``status_hypothesis[0]``, maximum delay, rising):

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - One session, loads in this order
     - Port buffer load, wire delay
     - Session started at the load
     - Port buffer load, wire delay
   * - 10
     - 491.667
     - 10.162 fF, 1.256 ps
     - 491.667
     - 10.162 fF, 1.256 ps
   * - 92.16
     - 709.634
     - 92.160 fF, 0 ps
     - 718.991
     - 92.322 fF, 11.453 ps
   * - 1.44
     - 491.667
     - 10.162 fF, 1.256 ps
     - 467.020
     - 1.602 fF, 0.193 ps
   * - 46.08
     - 586.658
     - 46.080 fF, 0 ps
     - 591.539
     - 46.242 fF, 5.734 ps

After the first change the net has no wire: no wire capacitance and no wire
delay to the pin. A later change back below the first load brings back the
parasitics reduced for that first load, so the 1.44 fF point is timed at
10 fF. Reading a SPEF of the port nets alone again after each change
(``PROBE_REREAD=1``) gives the figures of the sessions started at each load,
to the thousandth of a picosecond, and left the slack of an input path
(+294.991 ps, from ``s_axis_re_tdata[0]``) as it was. Read with ``-max`` or
``-min``, as the model session reads its derated copies, the same file
replaced every other net's parasitics too: the delay to ``status_busy`` fell
from 603.37 to 469.33 ps with no wire delay left on the path. The model
session therefore cannot time the tables itself.

Fix
---

- A second session for each model (``model_tables`` in ``flow/views.tcl``)
  reads the kit's Liberty as delivered, the SPEF and the model SDC with the
  derates, like the block session of the comparison. For each point of the
  tables it sets each output's load to the point less the model pin's own
  capacitance, which a chip adds when it looks the table up, reads the port
  nets' SPEF again (``scripts/port_spef.py``), and times the maximum and
  minimum delay and transition at every output. It writes the maximum into
  ``ssbs_<mode>_<corner>.lib`` and the minimum into
  ``ssbs_<mode>_<corner>_min.lib``. The tool's setup, hold and clock tree
  figures stay as written. For the scan outputs in the func mode, which the
  block bounds with ``set_max_delay -ignore_clock_latency``, the maximum is
  the arrival at the pin from the clock pin.
- The same session finds each pin's limits (``scripts/port_limits.tcl``) and
  writes them into both files: ``max_capacitance`` on each output, the
  largest load before its net breaks the kit's ``max_transition`` or
  ``max_capacitance``, plus the pin's own capacitance; ``max_transition`` on
  each input that the logic reads. The search bisects over all ports at once
  and reads the violators of ``report_check_types``. That check let a port
  buffer with ``max_capacitance`` 92.16 fF pass at 93.1 fF, and a model pin
  with 50.67 fF pass at 51.16 fF, so slews alone decide the bisection and the
  capacitance limit is computed from the limit and load in the report.
- The comparison times the outputs at eleven loads (the seven points of the
  tables, the SDC's 10 fF, and 17.28, 34.56 and 69.12 fF), reads the port
  nets' SPEF again after each change in the block session, and times the
  first load again at the end, which must give the same figures. It judges
  the clock-to-output arcs up to the block's own load limit of each output,
  and compares the limits, found on the block by the same bisection and read
  from the model's files. ``make check-bad-inputs`` has two more cases on the
  model: a maximum delay 8 ps short at the 46.08 fF point of
  ``m_axis_llr_tdata[0]`` (``views_model_table_point``) and ``irq`` allowed
  10 fF more load (``views_model_load_limit``). Each fails on that arc alone.

Result
------

``make views`` of the release build compared the four models with the
block. Every model passed (``MODEL COMPARISON PASS`` for ``ssbs_func_ss``,
``ssbs_func_ff``, ``ssbs_shift_ss`` and ``ssbs_shift_ff``):

.. list-table::
   :header-rows: 1

   * - Model
     - Arcs compared
     - Failing
     - Not judged (above the load limit)
   * - func SS
     - 5,175
     - 0
     - 984
   * - func FF
     - 5,667
     - 0
     - 492
   * - shift SS
     - 5,415
     - 0
     - 1,032
   * - shift FF
     - 5,931
     - 0
     - 516

The worst optimism of any arc is +2.19 ps at SS (maximum clock-to-output of
``m_axis_llr_tdata[20]`` at 46.08 fF, 530.43 against 532.62 ps, inside 1%)
and +2.17 ps at FF. The table of doc/integration.rst, "Liberty model
accuracy", is the output of ``python3 scripts/model_table.py
build/ssbs/views`` on this build; it equals the table that a development
run of the same view scripts on the release 1.1 database gave. The hold
times quoted under "Port timing" were read from this build's max files:
224.7 ps at SS (``m_axis_llr_tready``) and 142.8 ps at FF (``crc_valid``) on
the ``clk`` inputs, 137.3 and 92.6 ps on the APB inputs
(``apb_pwdata[19]``), and 242.1 and 146.4 ps at ``scan_in[5]`` in the shift
models, as in release 1.1; the tables re-timed in release 1.2 hold only
clock-to-output arcs.

The bad-input cases on the models read::

      edit: s_axis_re_tdata[0] setup_rising rise_constraint value 0: -139.28 to -144.28 ps
    FAILS AS EXPECTED views_model_optimistic: FAIL s_axis_re_tdata[0] setup clk rise: model -144.28, block -139.54, optimism 4.74
      edit: m_axis_llr_tdata[0] rising_edge cell_rise value 5: 549.77 to 541.77 ps
    FAILS AS EXPECTED views_model_table_point: FAIL m_axis_llr_tdata[0] max_clock_to_output clk rise 46.08fF: model 542.27, block 550.24, optimism 7.97
      edit: irq max_capacitance: 50.84 to 60.84
    FAILS AS EXPECTED views_model_load_limit: FAIL irq max_capacitance - -: model 60.68, block 50.68, optimism 10.00

Release run
-----------

Release 1.2 is a clean clone of commit c426708 with an empty ``build/``,
which ran ``make signoff NUM_CORES=8`` from 12:41:49 to 14:16:19 (1 h 35 min).
A reference build of release 1.1 (commit 1d972a4, ``make views``) ran on the
same machine, partly at the same time; its detailed routing was stopped by
the kernel for lack of memory while both routed, and it was started again
once the release build had passed routing. The release build's routing took
longer than in release 1.1 (41 against 34 minutes) while the two routed side
by side.

Every stage hash of the release build (``build/ssbs/hash``, synthesis to the
GDS) equals that of the reference build of release 1.1, as the release 1.1
hashes equal those of release 1.0 (runs/release_1_1.rst). The routed DEF
(``route.def``), the final DEF (``eco.def``), the 13 ECO swaps
(``eco_swaps.txt``), the scan DEF, the routed and final netlists, and the
views ``ssbs.lef``, ``ssbs.v``, ``ssbs_physical.v``, ``ssbs_func.sdc``,
``ssbs_shift.sdc`` and the model SDCs are byte for byte those of the
reference build; the two SPEF views differ only in their ``*DATE`` line. The
reference build stopped at ``make views`` for want of the GDS, which it was
not asked to write, after writing those files.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - synthesis, floorplan, grid, scan swap
     - 3 min
     - as release 1.0
   * - global and detailed placement, repair
     - 8 min
     - as release 1.0
   * - clock tree and repair
     - 5 min
     - as release 1.0
   * - global and detailed routing, fill
     - 41 min
     - ``route.def`` identical to release 1.1
   * - ECO
     - 3 min
     - ``eco.def`` and the 13 swaps identical to release 1.1
   * - GDS, picture
     - under 1 min
     - as release 1.0
   * - views, read-back, model comparison
     - 13 min
     - every view read back; ``MODEL COMPARISON PASS`` for all four models
   * - ``signoff run signoff/ssbs.toml``
     - 8 min
     - ``SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - own checks
     - 12 min
     - targets, clocks, four-state, scan shift (12 of 12 chains) and bad
       inputs (every case fails as expected, the three model cases among
       them) pass; ``6 passed, 0 failed``

In the same clone, on that build, ``signoff run signoff/ssbs.toml
--release`` ended at 14:27:13 with::

    figures: bench_candidate_cycles=445 bench_decision_cycles=18 synth_cells=68218 die_area_um2=29948 core_area_um2=28442 cell_area_um2=9495.1 wire_length_um=3.536e+05 power_mw=53.084 period_ns=0.8138 setup_slack_ns=0.003141 hold_slack_ns=0.00133 timed_endpoints=32410 exceptions=14 excepted_endpoints=1656 max_delays_ns=0.8138
    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are the figures of releases 1.0 and 1.1 (runs/signoff.csv).

The hand-off views of the release run, as listed by ``make views``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ssbs.gds``
     - 126,995,636
   * - ``ssbs.lef``
     - 46,310
   * - ``ssbs.scandef``
     - 536,477
   * - ``ssbs.v``
     - 15,151,636
   * - ``ssbs_physical.v``
     - 44,378,813
   * - ``ssbs_ss.spef``, ``ssbs_ff.spef``
     - 119,239,202 each
   * - ``ssbs_func.sdc``, ``ssbs_shift.sdc``
     - 2,206,373 and 122,246
   * - ``ssbs_func_ss.lib``, ``ssbs_func_ss_min.lib``
     - 224,856 and 224,449
   * - ``ssbs_func_ff.lib``, ``ssbs_func_ff_min.lib``
     - 223,952 and 223,615
   * - ``ssbs_shift_ss.lib``, ``ssbs_shift_ss_min.lib``
     - 227,720 and 227,649
   * - ``ssbs_shift_ff.lib``, ``ssbs_shift_ff_min.lib``
     - 226,816 and 226,815
   * - ``ssbs_func_ss_model.sdc``, ``ssbs_func_ff_model.sdc``
     - 2,225,240 and 2,224,698
   * - ``ssbs_shift_ss_model.sdc``, ``ssbs_shift_ff_model.sdc``
     - 143,211 and 142,669
   * - ``ssbs_func_ss_model_check.rpt``, ``ssbs_func_ff_model_check.rpt``
     - 636,523 and 635,539
   * - ``ssbs_shift_ss_model_check.rpt``, ``ssbs_shift_ff_model_check.rpt``
     - 665,654 and 664,621

The model files grew by about 8 kB each over release 1.1 with the pin
limits and the re-timed tables; the comparison reports list every arc at
eleven loads.

Not checked
-----------

- Setup and hold are single values at the specification's input slews. The
  inputs' ``max_transition`` allows up to 319.7 ps, where the block's first
  stage is slower than at the specification's 5.2 to 39.5 ps; the models do
  not show it.
- The tables keep the tool's seven points. Between them the chip
  interpolates linearly; the comparison's points between the table points
  bound the error at 1.1 ps for the minimum (34.56 fF) and 2.2 ps for the
  maximum (46.08 fF, where the block's own delay steps up).
- The model's input pin capacitance is the tool's and is not compared.
- OpenSTA's capacitance check gives a chip about 1 fF of leeway over each
  output's ``max_capacitance``.
- The models carry no power.
- The flow's shift-mode report of the detail stage (``flow/report_timing.tcl``
  with the shift SDC in OpenSTA) was examined on this build's detail
  database with ``scripts/unconstrained_probe.tcl``: it leaves 12,864
  endpoints unconstrained, 7,284 of them among the 7,771 scan inputs (SI),
  against 14 endpoints (12 SI) in the func mode. OpenSTA passes no clock
  edge through a clock gate whose SE pin is held at 1, so that report times
  the ungated registers' shift paths only. The flow's repair uses its own
  SDC, which leaves ``scan_en`` free, and the sign-off run times the shift
  mode in full. The report is left as it is, since changing it changes no
  stage's result.
