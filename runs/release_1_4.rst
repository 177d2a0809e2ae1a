Release 1.4: CRC-fail interrupt as a functional ECO
===================================================

Firmware learned of a failed decode only by polling ``VERDICTS.FAILS``.
Release 1.4 adds ``IRQ_STATUS[4]`` CRC_FAIL and ``IRQ_ENABLE[4]``
("Llanfyllin-SSBS interface", section "Registers") to the routed release 1.3
database by script. The release 1.3 RTL, bench, model, constraints and stage
scripts are unchanged, and the same ``make signoff`` rebuilds and signs off
release 1.3 with ``signoff/ssbs.toml`` before the ECO runs on its
``recover.odb``.

The change
----------

The pclk side receives records that carry the window's counters and four
event bits. It could set CRC_FAIL whenever the FAILS count of a record
differs from the one it holds, but after an APB reset alone it holds 0 while
the core's count goes on. The first record after such a reset would then set
CRC_FAIL for a window that had failed before the reset, even when the record
carries a pass, and a baseline taken from that record would miss a fail that
it carries. So the record gains one event bit, 105, loaded from a new event
flop in the core that is set and cleared exactly as the CRC_PASS event is. The
record crossing is declared as before ("qualified", from
``u_search_control.record_data``), and the new bit is part of it.

The patch (``eco/crc_fail_irq.patch``) changes three RTL files, the bench,
``design.json`` and the model. ``make`` applies it to a copy under
``build/eco`` (``eco/source.sh``), and synthesizes the patched RTL with the
release flow's settings only as the reference for equivalence. The model
gives each window's count of CRC fails, which the case generator writes
into the window descriptor, and the bench checks ``VERDICTS.FAILS`` and
CRC_FAIL against it where every stream gets a verdict. Three bench runs are
new: ``crc_fail``, ``crc_resets`` and ``crc_reset_sweep``. Each fails on the
release 1.3 RTL and passes on the patched RTL (runs/crc_irq_tests_on_base.rst,
``make eco-tests-on-base``).

The ECO stage
-------------

``flow/irq_eco.tcl`` finds every net it joins from the cones of the bits
that exist already and adds 21 cells under the names of the RTL's
hierarchy, all RVT:

- four SDFHx1 scan flops: ``u_search_control/event_crc_fail``,
  ``u_search_control/record_data[105]``, ``u_apb_registers/irq_status[4]``
  and ``u_apb_registers/irq_enable[4]``, with the yosys suffixes of the
  resynthesized netlist, so that equivalence pairs them by name;
- 17 gates: OAI21 and AND2 for the event, INV, NAND2 and OA21 for the record
  bit, INV, OA21, AO21 and AND2 for IRQ_STATUS, INV, NAND2 and OA211 for
  IRQ_ENABLE (no inverter of ``access_data[4]`` existed), NOR2 and OR2 ahead
  of the ``irq`` register's reset gate, and AO22, NOR2 and OR2 for read data
  bit 4, which take the address decode that the IRQ_STATUS and IRQ_ENABLE
  write logic share.

Each flop takes its neighbour's clock net, scan enable and place in the
chain. Each cell goes into the nearest span of fill next to its counterpart
that puts no pin under another net's M1 or M1 vias and no M2 of its own
under another net's M2; 110 fill cells were taken out and the gaps filled
again. No cell moved. The SDFH flops need 25 free sites, so they lie 9.6 to 24.2 µm from their
neighbours; the gates lie within 3.6 µm of theirs.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (µm)
     - From its counterpart (µm)
     - Counterpart
   * - ``u_search_control/event_crc_fail$_SDFF_PP0_``
     - SDFHx1_ASAP7_75t_R
     - 147.474, 111.240
     - 19.66
     - events[2]
   * - ``u_search_control/crc_fail_event_hold``
     - OAI21x1_ASAP7_75t_R
     - 169.614, 111.780
     - 3.02
     - events[2] hold gate
   * - ``u_search_control/crc_fail_event_reset``
     - AND2x2_ASAP7_75t_R
     - 166.698, 109.620
     - 1.67
     - events[2] reset gate
   * - ``u_search_control/record_data\[105\]$_DFFE_PP_``
     - SDFHx1_ASAP7_75t_R
     - 153.522, 121.500
     - 18.74
     - record_data[3]
   * - ``u_search_control/crc_fail_record_out``
     - INVx1_ASAP7_75t_R
     - 165.618, 114.480
     - 0.16
     - record_data[3] output inverter
   * - ``u_search_control/crc_fail_record_load``
     - NAND2x1_ASAP7_75t_R
     - 165.078, 109.080
     - 0.81
     - record_data[3] load gate
   * - ``u_search_control/crc_fail_record_hold``
     - OA21x2_ASAP7_75t_R
     - 164.322, 114.750
     - 1.19
     - record_data[3] hold gate
   * - ``u_apb_registers/irq_status\[4\]$_SDFF_PP0_``
     - SDFHx1_ASAP7_75t_R
     - 160.434, 112.860
     - 9.61
     - irq_status[3]
   * - ``u_apb_registers/crc_fail_status_q``
     - INVx1_ASAP7_75t_R
     - 167.670, 116.370
     - 1.40
     - irq_status[3] inverter
   * - ``u_apb_registers/crc_fail_status_keep``
     - OA21x2_ASAP7_75t_R
     - 163.512, 117.180
     - 3.02
     - irq_status[3] clear gate
   * - ``u_apb_registers/crc_fail_status_event``
     - AO21x1_ASAP7_75t_R
     - 164.052, 115.830
     - 2.70
     - irq_status[3] event gate
   * - ``u_apb_registers/crc_fail_status_reset``
     - AND2x2_ASAP7_75t_R
     - 163.458, 117.720
     - 3.29
     - irq_status[3] reset gate
   * - ``u_apb_registers/irq_enable\[4\]$_SDFFE_PP0P_``
     - SDFHx1_ASAP7_75t_R
     - 149.904, 126.090
     - 24.19
     - irq_enable[3]
   * - ``u_apb_registers/crc_fail_enable_data``
     - INVx1_ASAP7_75t_R
     - 165.834, 120.150
     - 2.24
     - irq_enable[3] next-state gate
   * - ``u_apb_registers/crc_fail_enable_hold``
     - NAND2x1_ASAP7_75t_R
     - 165.672, 117.990
     - 0.86
     - irq_enable[3] hold gate
   * - ``u_apb_registers/crc_fail_enable_next``
     - OA211x2_ASAP7_75t_R
     - 163.026, 117.720
     - 3.56
     - irq_enable[3] next-state gate
   * - ``u_apb_registers/crc_fail_irq_both``
     - NOR2x1_ASAP7_75t_R
     - 162.540, 117.450
     - 1.54
     - irq input gate
   * - ``u_apb_registers/crc_fail_irq_any``
     - OR2x2_ASAP7_75t_R
     - 162.594, 118.260
     - 1.75
     - irq input gate
   * - ``u_apb_registers/crc_fail_read_word``
     - AO22x1_ASAP7_75t_R
     - 161.946, 128.520
     - 0.70
     - apb_prdata[4] gate
   * - ``u_apb_registers/crc_fail_read_select``
     - NOR2x1_ASAP7_75t_R
     - 161.946, 128.250
     - 0.35
     - apb_prdata[4] gate
   * - ``u_apb_registers/crc_fail_read_any``
     - OR2x2_ASAP7_75t_R
     - 162.324, 127.440
     - 1.54
     - apb_prdata[4] gate

Routing
-------

The first attempts read as follows.

- The routed DEF read into a fresh database timed differently from
  ``recover.odb`` on the same wires: func setup +32.3 ps and hold -13.5 ps
  at FF in the merged constraints, with the clock pins' and many nets' wire
  delays at zero, while the SPEF held their parasitics. The wiring of the
  routed nets is therefore written into the edited database itself with the
  wire encoder, and that database timed as ``recover.odb`` did (+8.4 ps
  setup, +5.7 ps hold in the merged constraints, before and after).
- With every other routed net held as special wiring of its own shapes, the
  detailed router routed the 46 touched nets clean in 3 minutes, but sign-off
  found 20 corner-spacing violations on M3 and M4 and two shorts, one into
  the inside of the new ``irq_status[4]`` flop from an M2 wire over its M2
  pin. The router checks shorts against special wiring but not every spacing
  rule, and the placement had looked only at M1 pins.
- An incremental detailed route of the whole database ran more than 20
  minutes in its first iteration, with global guides for all 70,000 nets,
  and was stopped.

The stage now holds every routed net as special wiring except those that an
earlier round found in the way. After each route, the router's own checker
(``drt::check_drc``) runs over the routed area of the joined database, and
each net that a violation joins to a routed one is kept as it is in the next
round, so that the router sees it under every rule and may move it. A first
version passed the checker's report through Tcl's list parser, which dropped
the backslashes of escaped names and so missed three of those nets; sign-off
found their three corner-spacing violations. The checker also reports
violations between untouched nets, 103 in a 40 x 40 µm box of the release 1.3
database, which sign-off passes; those are counted and left.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets kept as they are
     - Violations of routed nets
     - Nets found in the way
   * - 1
     - 0
     - 30
     - 22
   * - 2
     - 22
     - 7
     - 3
   * - 3
     - 25
     - 4, all on ``net388`` alone (end-of-line keep-out and spacing)
     - 0

Each round held about 70,130 nets as special wiring (1.28 million shapes)
and took 5 to 6 minutes at 4 threads, 3 of them in the detailed router.
Sign-off's routing, DRC and LVS checks pass on the result; the 4
violations that the router's checker still reports on ``net388`` are of the
kinds it reports on release 1.3 as well.

The DEF comparison (``scripts/def_nets.py compare``, release 1.3
``recover.def`` against the ECO's ``irq.def``):

::

    nets before 70303, after 70324, routed before 70183
    wires differ 31, nets added 21, nets removed 0
    DEF NETS PASS: only touched nets differ

The 31 nets whose wires differ and the 21 new ones, by class
(``scripts/def_nets.py classes`` on ``irq.def``):

.. list-table::
   :header-rows: 1

   * - Class
     - Touched by the ECO
     - Moved by the router
     - New
   * - clock (leaf nets of ``config_clk``, ``record_clk``, ``pclk_regs``
       and ``clk_regs`` that gained a sink)
     - 4
     - 0
     - 0
   * - scan enable (buffer outputs that gained an SE pin)
     - 4
     - 0
     - 0
   * - scan stitch and data (register outputs that also feed a scan input)
     - 6
     - 2
     - 4
   * - data
     - 11
     - 4
     - 17
   * - all
     - 25
     - 6
     - 21

The six nets that the ECO did not touch and the router moved out of the way
are ``u_search_control/_0013_``, ``u_search_control/_0265_`` (register
outputs with a scan input), ``u_search_control/_0606_``,
``u_apb_registers/net3854``, ``u_apb_registers/net4967`` and
``u_apb_registers/net5275``. The change asked that no untouched net be
routed again; these six are the miss, and sign-off's ``nets_rerouted`` of
52 counts them.

Sign-off
--------

Both configurations ran on the release build. ``signoff/ssbs.toml``
judges the release 1.3 database and ``signoff/ssbs_eco.toml`` the ECO's,
with the same locked limits through ``signoff/ssbs.common.toml``. The ECO's
``equiv`` compares its netlist with the resynthesized patched RTL and
passed, as did ``frozen`` against the rebuilt ``recover.odb`` (ports, pins,
pin order, outline, placement and clock tree, with the four new sinks
excepted), and its goals:

::

    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssbs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``ssbs``)
     - Release 1.4 (``ssbs-eco``)
     - Goal
   * - cells_added / cells_removed / cells_moved / cells_resized
     -
     - 21 / 0 / 0 / 0
     - at most 21 / 0 / 0
   * - nets_rerouted
     -
     - 52 (25 touched, 6 moved, 21 new)
     - at most 60
   * - cell_area_um2
     - 9,495.06
     - 9,498.01
     -
   * - setup_slack_ns / hold_slack_ns
     - 0.007534 / 0.005747
     - 0.007924 / 0.005747
     -
   * - power_mw (TT, workload, estimate)
     - 52.346
     - 52.350
     -
   * - leakage_power_mw (TT, estimate)
     - 0.815657
     - 0.815659
     - at most 0.817
   * - ir_drop_pct (estimate)
     - 2.349
     - 2.349
     - at most 3

The goal on ``nets_rerouted`` was set at 60 before the release run, above the
52 of the development build, because the final rounds of the stage had not
yet run there; the release build reached 52 as well.

Timing before and after
-----------------------

``scripts/slack_report.tcl`` at every corner and in both modes, on the
release 1.3 database (from runs/release_1_3.rst) and on the ECO's (the
development build's ``irq.odb``, whose DEF equals the release build's line
for line apart from its date), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - func SS setup / hold
     - +7.53 / +20.67
     - +7.92 / +20.67
   * - func TT setup / hold
     - +62.22 / +12.43
     - +62.25 / +12.43
   * - func FF setup / hold
     - +87.53 / +5.75
     - +87.51 / +5.75
   * - shift SS setup / hold
     - +451.09 / +39.01
     - +451.44 / +38.94
   * - shift TT setup / hold
     - +566.61 / +19.38
     - +566.80 / +19.72
   * - shift FF setup / hold
     - +632.61 / +10.80
     - +632.90 / +10.78

The worst func setup at SS rose by 0.39 ps and stays within half a
picosecond of release 1.3's. No new path sets it. The worst path through a
new cell has +243.9 ps at SS in func mode: the core reset from
``u_core_reset_sync/second_stage`` through ``crc_fail_event_reset`` into
``event_crc_fail``. The path from the new record bit into
``irq_status[4]`` has +544.5 ps under the one-period bound of the
crossing. Every new cell keeps the 16 ps guard in func, shift and the
merged constraints (``reports/irq_check_*.rpt``), so all 21 stay RVT.

Scan
----

The four new flops all joined chain 8, the two ``pclk`` flops inside its
``pclk`` segment and the two ``clk`` flops inside its ``clk`` segment, so no
lockup latch was added. The scan DEF is written again with each new flop
after its neighbour and each segment's MAXBITS counted again:

::

    chain  flops  deviation_pct
        0    648           0.01
      ...
        7    647          -0.14
        8    651           0.48
        9    647          -0.14
    mean 647.9, largest deviation 0.48%

Release 1.3 had 647 flops in chain 8 and a mean of 647.6. The shift
simulation of the ECO's hand-off netlist and scan DEF (``make
eco-scan-shift``) ended ``12 of 12 chains pass, 1301 shift cycles`` and
``SCAN SHIFT PASS``.

Swapped cells on no timed path
------------------------------

The recovery check of release 1.3 counted 1,291 swapped cells on no timed
path in func mode. ``scripts/untimed_swaps.tcl`` (``make untimed-report``)
classifies each by what its output reaches through buffers and inverters,
and by whether tie cells hold one of its inputs, or an input of a cell it
drives, constant:

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - shift
   * - scan enable tree
     - 289
     - 289
   * - scan stitch
     - 0
     - 968
   * - scan outputs
     - 0
     - 7
   * - held constant by tie cells
     - 898
     - 2,219
   * - output drives nothing
     - 104
     - 104
   * - other
     - 0
     - 52,944
   * - all
     - 1,291
     - 56,531

In func mode every cell is accounted for: the scan enable tree is constant
there, tie cells hold the inputs of the others (for example the unused
segment selects of the accumulator file's read multiplexers), or their
output drives nothing (104 cells, among them 20 inverters in
``u_re_buffer``). No functional logic lies on a path that the
func constraints leave out, so no constraint fault was found. In shift mode
the other 52,944 are the logic behind the clock gates, which OpenSTA leaves
untimed with their SE pins held at 1 and which sign-off times. These counts
come from the script as it stands after the release run, which follows
constants through any logic and counts unloaded cells, on the release 1.3
database of the development build (the release run rebuilt the same
``recover.odb``). The release commit's version followed tie cells only
through buffers and inverters and left 376 cells as other, 355 of them in
the accumulator file, which a path trace showed to be held by tie cells two
gates back.

Release run
-----------

Release 1.4 is a clean clone of commit 8b1860f with an empty ``build/``,
which ran ``make signoff NUM_CORES=8`` from 04:33:42 to 07:02:22 (2 h 29
min). Its last lines:

::

    ECO: 5 passed, 0 failed
    LEF of the ECO equals release 1.3's
    15 passed, 0 failed

In the same clone, on that build, ``signoff run signoff/ssbs.toml
--release`` ended ``SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and ``signoff run
signoff/ssbs_eco.toml --release`` ended ``SIGNOFF PASS ssbs-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

How long each part took:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
   * - synthesis, floorplan, grid, scan swap
     - 4
   * - placement and detailed placement
     - 9
   * - clock tree
     - 6
   * - routing
     - 40
   * - timing ECO and leakage recovery with their checks
     - 25
   * - release 1.3 GDS, views, sign-off, own checks
     - 17, 10, 28
   * - ECO synthesis (beside the views)
     - 2
   * - ECO stage: edit, three routing rounds, comparison, guard checks
     - 28
   * - ECO GDS, views, sign-off, own checks
     - 1, 17, 11, 7

The ECO's parts ran beside the views, sign-off and checks of release 1.3,
the ECO stage at 4 threads. The own checks of release 1.4 are targets,
clocks, recovery-report, untimed-report, four-state, scan shift and bad
inputs of release 1.3, the ECO's scan shift through all 12 chains of its
netlist, the new tests on the release 1.3 RTL, the ECO's bad inputs and
the LEF comparison, and the views of both. The ``ssbs-eco`` rows of
runs/signoff.csv were recorded by a ``--record`` run on the development
build before the release commit, and the release build's figures lay within
2% of them (``record``, 17 of 17).

What was not run: the ECO's early check (CI runs ``--early`` on the release
1.3 placement only), and a flat timing of the new logic at a chip level.
