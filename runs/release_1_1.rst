Release 1.1: timing models
==========================

Release 1.0 handed off two Liberty models of the func mode, ``ssbs_ss.lib``
and ``ssbs_ff.lib``. Their port check in ``make views`` compared the SS model
at setup and maximum clock-to-output only, and found it 12.6 to 46.0 ps
optimistic, about 5% of each path, without a cause. Release 1.1 changes only
how the models are written and checked. No stage before the views changes.

Cause
-----

``write_timing_model`` does not apply ``set_timing_derate``. The model SDC of
release 1.0 was read into three OpenSTA sessions on the release 1.0 netlist
and SS SPEF: as written (late derate 1.05), with the late derate set to 2.0,
and with every ``set_timing_derate`` removed. The three models that
``write_timing_model`` wrote had the same MD5 sum
(``e861bce6ed73377ebda3925a0b9dd336``), while ``report_checks`` from
``s_axis_re_tdata[24]`` in the same sessions gave::

    derates removed   u_ingest/port_data[24]$_DFF_P_/D  1033.35   730.84   302.51 (MET)
    late 1.05         u_ingest/port_data[24]$_DFF_P_/D  1020.23   751.14   269.10 (MET)
    late 2.0          u_ingest/port_data[24]$_DFF_P_/D  1020.23  1136.69  -116.45 (VIOLATED)

The model session did read the derates, since the model SDC holds all ten
``set_timing_derate`` lines of the mode. The tool sets them aside while it
writes, so every arc missed the specification's 5% (10% on the SRAMs).

Reading the 1.0 models arc by arc showed three more faults:

- Every output had one ``rising_edge`` arc with the maximum delay, so a chip
  took the maximum delay as the minimum in its hold analysis.
- The models were written without a driving cell, so every input, the clocks
  included, had a transition of 0 ps, against 9.5 to 39.5 ps at SS and 5.2 to
  20.4 ps at FF from the specification's driver. The first buffer after each
  pin was faster than in the block's own timing.
- There was no model of the shift mode. Written from the shift mode's own
  constraints, it has no clock-to-output arc on 86 of the 129 outputs:
  ``scan_en`` holds the SE pins of the clock gates at 1, and OpenSTA then
  passes no rising edge through an ICG cell, so every gated register is
  unclocked.

Fix
---

``make views`` writes four models, ``ssbs_<mode>_<corner>.lib`` for the func
and shift modes at SS and FF, each in a session of its own from its corner's
SPEF (``flow/views.tcl``).

- Model constraints, one per mode and corner: the mode's SDC with each
  driving cell replaced by the transitions it gives at the pin in that corner.
  In the shift mode they also hold the clock gates' SE pins at 0 and remove
  the checks at their ENA pins.
- Derated copies: every ``cell_rise`` and ``cell_fall`` table of the corner's
  kit and SRAM Liberty and every SPEF resistance scaled by the late derates
  and by the early ones (``flow/derate_views.py``). The factors are read from
  the boundary constraints. The model session loads the late copies for max
  and the early ones for min and removes the SDC's derates.
- Minimum clock-to-output: a second file for each model,
  ``ssbs_<mode>_<corner>_min.lib``, with every clock-to-output delay and
  transition replaced by the minimum at each load of the model's table, for
  ``read_liberty -min``. The func models give the scan outputs, which have no
  hold check in that mode, a minimum of 0 ps.

The first version put the minimum into a second ``rising_edge`` arc of the
same file, and its comparison read the arcs from the Liberty text. A wrapper
with one instance of the model, timed in OpenSTA with propagated clocks,
showed that OpenSTA used the first arc for min analysis too::

    max  u_block/m_axis_llr_tdata[0] (ssbs)  424.133   (first arc, rise)
    min  u_block/m_axis_llr_tdata[0] (ssbs)  422.521   (first arc, fall; the second arc held 363.0)

So the minimum went into a file of its own, and the comparison now times
each model in such a wrapper, as a chip would, instead of reading its text.

The comparison (``scripts/model_arcs.tcl``, ``scripts/compare_model.py``)
times the block in an OpenSTA session of its own with the kit's Liberty as
delivered, the SPEF and the model constraints with the derates, and the model
in its wrapper with the pair of files read for max and min analysis and the
model constraints' clocks, port delays, transitions, loads and port
exceptions without the derates. It takes setup and hold at every input, the
maximum and minimum clock-to-output at every output at 10 fF, and the minimum
and maximum clock tree path (over the register and SRAM clock pins of the
block, and as the model's internal clock latency), and fails ``make views``
on any arc that is optimistic by more than 1 ps or 1%. ``make
check-bad-inputs`` makes the setup arc of ``s_axis_re_tdata[0]`` in
``ssbs_func_ss.lib`` 5 ps optimistic, times the edited model in its wrapper
and expects that arc, and only that one, to fail. An edit of a hold arc in
that file is not seen, because a chip takes hold from the ``_min.lib``.

Scaling the tables instead, after the tool has written them, cannot give the
setup and hold arcs right, since their data and clock parts take opposite
derates. Scaling the resistance stands in for the net derate and also slows
the slew at the end of each net a little, which a net derate does not do.

Before and after
----------------

Worst optimism of each kind of arc by port group, in ps, against the block's
own timing in the same corner. A positive value is optimistic, a negative one
pessimistic at every arc of the row. The 1.0 columns are the release 1.0
models (build of a92f328), each read for both max and min analysis, compared
with the same block arcs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Arcs
     - 1.0 SS
     - 1.1 SS
     - 1.0 FF
     - 1.1 FF
   * - RE input
     - setup
     - 112
     - +13.6
     - -0.3
     - +9.8
     - -0.1
   * - RE input
     - hold
     - 112
     - +29.7
     - -0.4
     - +15.8
     - -0.2
   * - RE input
     - max clock to output
     - 2
     - +37.1
     - -0.2
     - +19.5
     - +0.1
   * - RE input
     - min clock to output
     - 2
     - +33.7
     - -1.0
     - +20.6
     - -0.9
   * - decoder
     - setup
     - 16
     - +15.2
     - -0.5
     - +12.4
     - -0.3
   * - decoder
     - hold
     - 16
     - +29.2
     - -0.4
     - +15.5
     - -0.2
   * - decoder
     - max clock to output
     - 150
     - +35.5
     - -0.1
     - +18.5
     - +0.3
   * - decoder
     - min clock to output
     - 150
     - +31.5
     - -0.8
     - +18.5
     - -0.6
   * - status
     - max clock to output
     - 12
     - +37.9
     - +0.3
     - +19.8
     - +0.4
   * - status
     - min clock to output
     - 12
     - +35.8
     - -0.7
     - +21.5
     - -0.6
   * - interrupt
     - max clock to output
     - 2
     - +26.4
     - +0.2
     - +13.4
     - +0.2
   * - interrupt
     - min clock to output
     - 2
     - +15.1
     - -0.7
     - +9.7
     - -0.6
   * - APB
     - setup
     - 98
     - +6.8
     - -0.1
     - +5.6
     - -0.1
   * - APB
     - hold
     - 98
     - +20.7
     - -0.1
     - +10.6
     - -0.2
   * - APB
     - max clock to output
     - 68
     - +56.8
     - +2.1
     - +31.8
     - +1.7
   * - APB
     - min clock to output
     - 68
     - +563.5
     - -0.5
     - +344.4
     - -0.4
   * - scan
     - setup
     - 24
     - +12.7
     - -0.1
     - +9.3
     - 0.0
   * - scan
     - max clock to output
     - 24
     - -244.1
     - -276.2
     - -149.5
     - -165.3
   * - resets
     - setup
     - 4
     - +3.4
     - -0.1
     - +3.8
     - 0.0
   * - clocks
     - max clock tree
     - 4
     - +27.6
     - -0.2
     - +14.7
     - -0.3
   * - clocks
     - min clock tree
     - 4
     - +0.3
     - +0.1
     - +2.2
     - 0.0

The scan outputs' maximum delay in the func mode is pessimistic by about the
clock tree path, because the block bounds those outputs with
``set_max_delay -ignore_clock_latency``. The shift models of release 1.1
agree with the block as closely as the func models (doc/integration.rst,
"Liberty model accuracy").

Release run
-----------

A first release build, a clean clone of commit a3397ab, passed
``make signoff`` and ``signoff run --release`` (``SIGNOFF PASS ssbs: 29
passed``), with the minimum clock-to-output as a second arc in each model.
The wrapper test above then showed that arc unused, so release 1.1 was built
again from commit 1d972a4.

Release 1.1 is a clean clone of commit 1d972a4 with an empty ``build/``,
which ran ``make signoff NUM_CORES=8`` from 03:52:12 to 05:01:50 (1 h 10 min).
Every stage hash before the views (synthesis to the GDS) equals that of the
release 1.0 build, and the routed DEF (``route.def``), the final DEF
(``eco.def``), the ECO swaps (``eco_swaps.txt``) and the scan DEF are
identical to that build's. The synthesized netlist differs only in the
source paths of its ``src`` attributes. The eight model files and the four
comparison reports, but for the reports' two header lines, are identical to
those of a development run of the same view scripts on the database of the
release 1.0 build, from which the figures in doc/integration.rst were taken.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - synthesis, floorplan, grid, scan swap
     - 3 min
     - as release 1.0
   * - global and detailed placement, repair
     - 6 min
     - as release 1.0
   * - clock tree and repair
     - 4 min
     - as release 1.0
   * - global and detailed routing, fill
     - 34 min
     - ``route.def`` identical to release 1.0
   * - ECO
     - 2 min
     - ``eco.def`` and the 13 swaps identical to release 1.0
   * - GDS, picture
     - 1 min
     - as release 1.0
   * - views, read-back, model comparison
     - 5 min
     - every view read back; ``MODEL COMPARISON PASS`` for ``ssbs_func_ss``,
       ``ssbs_func_ff``, ``ssbs_shift_ss`` and ``ssbs_shift_ff``
   * - ``signoff run signoff/ssbs.toml``
     - 8 min
     - ``SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - own checks
     - 8 min
     - targets, clocks, four-state, scan shift (12 of 12 chains) and bad
       inputs (every case fails as expected, ``views_model_optimistic``
       among them) pass; ``6 passed, 0 failed``

In the same clone, on that build, ``signoff run signoff/ssbs.toml
--release`` ended at 05:09:06 with::

    figures: bench_candidate_cycles=445 bench_decision_cycles=18 synth_cells=68218 die_area_um2=29948 core_area_um2=28442 cell_area_um2=9495.1 wire_length_um=3.536e+05 power_mw=53.084 period_ns=0.8138 setup_slack_ns=0.003141 hold_slack_ns=0.00133 timed_endpoints=32410 exceptions=14 excepted_endpoints=1656 max_delays_ns=0.8138
    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are the figures of release 1.0 (runs/signoff.csv).

The bad-input case on the model reads::

      edit: s_axis_re_tdata[0] setup_rising rise_constraint: -139.28 to -144.28 ps
    FAILS AS EXPECTED views_model_optimistic: FAIL s_axis_re_tdata[0] setup clk rise: model -144.28, block -139.54, optimism 4.74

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
     - 216,699 and 215,620
   * - ``ssbs_func_ff.lib``, ``ssbs_func_ff_min.lib``
     - 215,895 and 214,886
   * - ``ssbs_shift_ss.lib``, ``ssbs_shift_ss_min.lib``
     - 219,563 and 219,492
   * - ``ssbs_shift_ff.lib``, ``ssbs_shift_ff_min.lib``
     - 218,759 and 218,758
   * - ``ssbs_func_ss_model.sdc``, ``ssbs_func_ff_model.sdc``
     - 2,225,240 and 2,224,698
   * - ``ssbs_shift_ss_model.sdc``, ``ssbs_shift_ff_model.sdc``
     - 143,211 and 142,669
   * - ``ssbs_func_ss_model_check.rpt``, ``ssbs_func_ff_model_check.rpt``
     - 91,323 each
   * - ``ssbs_shift_ss_model_check.rpt``, ``ssbs_shift_ff_model_check.rpt``
     - 95,242 each

Not checked
-----------

- The comparison covers each output at the SDC's load of 10 fF and each
  input at the specification's slews. The other loads of the output tables
  are measured in the model session and not compared.
- A chip reads the setup arcs of the max file and the hold arcs of the min
  file, so the comparison does not see the hold arcs of the max file or the
  setup arcs of the min file. The two files differ only in their
  clock-to-output tables.
- The models carry no ``max_capacitance``, ``max_transition`` or power.
- There is no shift model of release 1.0 to compare with.
- On the routed netlist with the shift mode's own SDC, OpenSTA found no path
  to ``m_axis_llr_tdata[0]``. The flow's shift-mode report of the detail
  stage reads the same SDC in OpenSTA, so it likely misses the gated
  registers too. It was not examined. The sign-off run times the shift mode.

After the release
-----------------

The comparison above times the outputs at the model SDC's load of 10 fF
only. Run afterwards at the other points of the tables, it found the
maximum clock-to-output of the release 1.1 models up to 5.8 ps short at
46.08 fF and 13.1 ps at 92.16 fF, because OpenSTA drops an output net's SPEF
parasitics when ``write_timing_model`` changes the load, and the models
carried no load or transition limits. Release 1.2 corrects both
(runs/release_1_2.rst).
