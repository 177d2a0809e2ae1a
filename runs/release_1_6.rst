Release 1.6: the compact derivative's SRAM grid
================================================

Release 1.6 gives the SRAM grid of the compact derivative
(``make CONFIG=compact``, ``signoff/ssbs_compact.toml``) M7 straps of its
own over each macro, so that the derivative meets the static IR limit of 3%
per rail, and signs off both outlines from one clean build. The RTL, the
constraints, the stage scripts other than ``flow/power_grid.tcl``, the
release outline's plan values and the bench are those of release 1.5.

The change
----------

``flow/power_grid.tcl`` reads ``plan(sram_m7_straps)`` from the
configuration's plan file. Where it is set, the SRAM grid adds M7 straps
over each macro, 0.544 µm wide, ``VSS`` and ``VDD`` 0.096 µm apart, with
its connections from M6 and to M8. ``flow/plans/compact.tcl`` sets a pair
every 10.8 µm from 1.0 µm inside the macro's west edge, two pairs over each
16.72 µm wide macro. ``flow/plans/release.tcl`` sets none, and the release
outline's grid database is byte for byte the one that the grid stage of
release 1.5 writes from the same floorplan (both written from the release
floorplan of this commit and compared).

The cause lies in the path of a macro's current. The SRAM grid's M5 straps
bring it from the macro's M4 rails to the core grid's M6 straps, and the
core M7 straps repeat every 21.6 µm, more than the macro's width. The
north-east LLR SRAM lay under one core ``VSS`` strap at its east edge, with
the next 6.3 µm beyond its west edge, and its current ran along the M6
straps. The release 1.5 build failed the derivative's ``ir`` check there
with 3.0024% on ``VSS``.

Before the build, OpenROAD's grid analysis (``analyze_power_grid
-source_type FULL`` at SS, placement parasitics) compared grids on a placed
database of the derivative whose placement is that of this commit, with the macros' assumed power added to each SRAM and one
activity at every input. Its figures are a comparison between grids, not
sign-off figures; its drop at standard cells is several times sign-off's.
``scripts/sram_grid_probe.tcl`` rebuilds the grid of the placed database
(``make CONFIG=compact place``) with each variant and writes the voltage at
every supply pin, and ``scripts/sram_drop.py`` takes the worst drop at each
SRAM (``PROBE_TOP`` 6.0 or 9.0, ``PROBE_SRAM_M7`` empty, ``10.8 1.0`` or
``5.4 1.0``; supply 0.63 V at SS). Worst drop at an SRAM, in mV:

.. list-table::
   :header-rows: 1

   * - Grid
     - LLR SRAMs, ``VSS``
     - LLR SRAMs, ``VDD``
     - RE buffer, ``VSS``
   * - release grid
     - 22.8
     - 23.0
     - 15.4
   * - M8 and M9 straps 3 µm further north and east
     - 22.5
     - 22.6
     - 16.1
   * - SRAM M7 straps every 10.8 µm
     - 12.5
     - 12.6
     - 9.7
   * - SRAM M7 straps every 5.4 µm
     - 9.2
     - 9.3
     - 7.2

Shifting the top straps, which the release 1.5 record had named as the
next step, moves the drop from one SRAM to another. The straps every
10.8 µm halve it and leave more M7 tracks over the macros than those every
5.4 µm. The straps lie above the cells, and the derivative's placement is
the same with and without them: the COMPONENTS sections of the two placed
databases' DEF are equal.

Release build
-------------

The release build is a clean clone of commit 721772f with an empty
``build/``, which ran ``make signoff`` from 08:56 UTC, the release outline
at 8 threads beside the compact derivative at 6. The local CI run of the
same commit shared the machine from 08:57 to 09:31 and passed (9 passed,
0 failed).

.. list-table::
   :header-rows: 1

   * - Part
     - Release outline
     - Compact derivative
   * - synthesis
     - 08:58
     - 08:59
   * - through detailed placement
     - 09:09
     - 09:09
   * - clock tree
     - 09:17
     - 09:18
   * - routing and extraction
     - 10:04
     - 10:14
   * - timing ECO
     - 10:08
     - 10:18
   * - leakage recovery
     - 10:25
     - 10:35
   * - GDS
     - 10:32
     - 10:42
   * - sign-off verdict
     - 11:05
     - 11:18

``make signoff`` ended at 11:55 after 2 h 59 min with ``18 passed, 0
failed``: for each outline the views, the sign-off run and seven own checks
(``RELEASE: 9 passed, 0 failed`` and ``COMPACT: 9 passed, 0 failed``). The
sign-off runs ended::

    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssbs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed for both, so runs/signoff.csv stays as release 1.5
left it. ``signoff run --release`` of each configuration on the clone, from
11:59 to 12:23, ended::

    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssbs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release outline is release 1.5's: its layout picture, drawn from the
final DEF, is byte for byte ``doc/layout.png`` of the release 1.5 build,
and its sign-off figures are release 1.5's (69,082 placed cells, func setup
+0.16 ps at SS, hold +3.7 ps at FF, skew 83.6 ps, IR drop 2.31% on
``VDD`` and 2.37% on ``VSS``, leakage 0.811 mW).

.. list-table:: Compact derivative, release 1.5 build beside release 1.6
   :header-rows: 1

   * - Figure
     - 7e8b0b5 (release 1.5)
     - 721772f (release 1.6)
   * - placed cells
     - 67,002
     - 66,999
   * - cell area (µm²), utilization
     - 9,027, 60.94%
     - 9,027, 60.93%
   * - wire length (mm)
     - 337.5
     - 337.6
   * - func setup SS / TT / FF (ps)
     - +0.96 / +47.1 / +66.9
     - +5.36 / +54.4 / +73.2
   * - func hold SS / TT / FF (ps)
     - +20.5 / +11.1 / +3.5
     - +20.5 / +10.9 / +3.2
   * - shift setup SS (ps), hold SS / TT / FF (ps)
     - +427.7, +11.5 / +5.5 / +1.0
     - +428.9, +11.3 / +5.3 / +0.66
   * - clock skew, port registers (ps)
     - 44.9, 21.9
     - 44.4, 22.3
   * - power, leakage at TT (mW, estimate)
     - 52.01, 0.8085
     - 52.01, 0.8088
   * - IR drop VDD / VSS (estimate)
     - 2.85% / 3.0024%
     - 2.19% / 2.28%
   * - worst drop at
     - ``u_combiner/u_bank3/u_ram`` (VSS)
     - ``u_equalizer/fifo[5][11]`` (VSS), ``branch_delay_1`` (VDD)
   * - SLVT share
     - 1.1%
     - 1.1% (730 cells)

The leakage goal of the derivative, at most 0.809 mW, holds at 0.8088 mW;
the recovery's swaps differ a little, since the routes over the macros
changed. The derivative's own checks in ``make signoff`` (``make
targets``, ``make clocks``, the floorplan check, the recovery and untimed
reports, the scan shift through all 12 chains of the hand-off netlist and
the bad inputs) and its four model comparisons passed.

What was not run
----------------

The release LEF of the derivative was not compared with release 1.5's; the
M7 straps lie under its obstruction of M1 to M7, and its pins come from the
same floorplan.
