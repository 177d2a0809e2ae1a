Closure and release 1.0
=======================

The build of commit 5a29758 passed the whole sign-off run, with the project's
own cell-count target open. This record covers the changes that followed it:
the lane controls in the RTL, the fixed outline, a new clock tree structure,
hold margins, an ECO stage that swaps threshold voltages only, and the run
that signs off release 1.0. Every stage ran at 8 threads.

Causes and fixes
----------------

Worst setup path. At SS the worst func path (+3.2 ps after two ECO rounds)
was ``term_high``, one schedule flop driving all eight lanes through a BUFx10
with a fanout of 80. ``term_low``, ``term_revisit`` and the other lane
controls made up most of the 400 worst endpoints. Each lane now registers its
own copy of the lane controls from the schedule's table lookups. After
detailed placement no lane control path is among the worst. The worst placed
path is then the static ``llr_shift`` into the equalizer (+2.2 ps), which is
left as it is, because a copy of a configuration register needs a proof that
it never changes while the equalizer reads it.

Hold buffers at the SRAMs and clock skew. The build of 5a29758 held 2,427
hold buffers, most of them at the SRAM inputs, whose clock pins hung on the
leaves of the register tree and so came late. Its 96.6 ps of skew lay
between the subtrees of the 23 clock gates (means of 290 to 368 ps at SS),
not inside them. The two subtrees of the accumulator file were late because
the legalizer pushed their tree buffers, which belong to no group, out of
the file's fence. The tree stage now puts those buffers into the fence's
group, moves every clock gate's subtree and each of the four parts of the
ungated register tree to the register-weighted mean (within 12.5 ps), gives
early leaves of the register tree delay, and clocks each SRAM through a
buffer of its own about 80 ps ahead of the register mean. The details are in
the specification's clocking section.

Hold margins. Hold at FF read 5.3 ps worse once extracted than on
global-route parasitics in the build of 5a29758, so the route stage repairs
hold with 6 ps to spare in place of 10, and the tree stage with 5.

Outline. The floorplan sized the core from each netlist. It now takes the
frozen core and die as fixed figures.

Cell estimate. The specification's Sizing section derives a corrected
estimate of 70,000 placed cells at 2 segments from the per-unit synthesis
counts and the cells that the flow adds by design. The project's own target
holds the placed count to it at +10%, and the ``placed_cells`` row has left
signoff/pending.

ECO stage. The first release build (clean clone of e4e935d) stopped in the
ECO's detailed route with the router's own line::

    [ERROR DRT-1231] Pin u_dmrs/scramble_x2\[225\]$_DFFE_PP_/SE does not have access point

on a net that no repair had touched, after 20 minutes of a full routing pass
for 30 changed nets. The router takes no area, so a small ECO costs a whole
pass. Its setup repair had also reported no violation while the extracted
WNS was -12.6 ps, because ``repair_design`` had buffered seven nets on that
path whose new wires had no parasitics. The ECO now only swaps cells for
their twins of the other threshold voltage, which share footprint and pins.
A first version made the swaps in the session that chose them, and the
sign-off run found 23 open nets: ``repair_timing`` updates parasitics through
the incremental global router, which routes the nets of every tried cell
again globally and drops their detailed wires. ``eco.tcl`` now only chooses
the swaps, and ``eco_apply.tcl`` makes them on a fresh copy of the routed
database and fails if any net loses its wire. One scan input kept -0.06 ps
of hold at FF with no SLVT cell on its path; as a last step the leaf buffer
that clocks its capturing flop goes to SLVT.

Runs
----

Release 1.0 is a clean clone of commit a92f328 with an empty ``build/``,
which ran ``make signoff NUM_CORES=8`` from 21:39:43 to 23:30:50 beside
other runs on the same machine. Before its sign-off step the clone took the
commits up to 0dfb3bc, which change only documents, runs/signoff.csv and
signoff/pending. Its routed DEF and its ECO swaps are identical to those of
the earlier build below.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - synthesis, floorplan, grid, scan swap
     - 3 min
     - 68,218 cells, utilization 51.98% against the fixed outline
   * - global and detailed placement, repair
     - 10 min
     - 66,667 cells, setup +2.2 ps, hold +9.2 ps (placement parasitics)
   * - clock tree and repair
     - 6 min
     - 70,253 cells, setup +2.8 ps, hold +2.4 ps
   * - global and detailed routing, fill
     - 59 min
     - 0 overflow, 0 violations; extracted setup -12.6 ps (TNS -89.2), hold
       -0.1 ps
   * - ECO
     - 4 min
     - 13 swaps, setup +3.1 ps, hold +1.3 ps (extracted)
   * - GDS, picture, views with read-back
     - 7 min
     - every view read back
   * - ``signoff run signoff/ssbs.toml``
     - 10 min
     - ``SIGNOFF PASS ssbs: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
   * - own checks
     - 12 min
     - targets, clocks, four-state, scan shift (12 of 12 chains) and bad
       inputs (every case fails as expected) pass; ``6 passed, 0 failed``

In the project's checkout, on that build, ``signoff run signoff/ssbs.toml
--release`` ended::

    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build before it
~~~~~~~~~~~~~~~~~~~


A clean clone of commit e4e935d, with ``build/`` a new empty folder, ran
``make signoff NUM_CORES=8``. It built every stage through detailed routing
and stopped in the ECO stage on DRT-1231. The ECO was then rewritten twice
(commits 5093dae and a92f328). A run of ``make signoff`` at 5093dae in the
same clone ended with the 23 opens above. ``make signoff`` at a92f328 in the
same clone found every stage before the ECO unchanged by the content of its
inputs, and redid the ECO, GDS, views, the sign-off run and the own checks.
No commit after e4e935d changes an input of a stage before the ECO.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time
     - Result
   * - synthesis, floorplan, grid, scan swap
     - e4e935d
     - 4 min
     - 68,218 cells, utilization 51.98% against the fixed outline
   * - global and detailed placement, repair
     - e4e935d
     - 10 min
     - 66,667 cells, setup +2.2 ps, hold +9.2 ps (placement parasitics)
   * - clock tree and repair
     - e4e935d
     - 5 min
     - 70,253 cells, setup +2.8 ps, hold +2.4 ps
   * - global and detailed routing, fill
     - e4e935d
     - 44 min
     - 0 overflow, 0 violations; extracted setup -12.6 ps (TNS -89.2), hold -0.1 ps
   * - ECO
     - a92f328
     - 3 min
     - 13 swaps, setup +3.1 ps, hold +1.3 ps (extracted)
   * - GDS, picture, views with read-back
     - a92f328
     - 5 min
     - every view read back
   * - ``signoff run signoff/ssbs.toml``
     - a92f328
     - 10 min
     - 27 passed, record failed (the record held the figures of 5a29758)
   * - own checks
     - a92f328
     - 19 min
     - targets, clocks, four-state, scan shift (12 of 12 chains) and bad
       inputs (every case fails as expected) pass

In the project's checkout, on the same build, ``signoff run
signoff/ssbs.toml --record`` renewed runs/signoff.csv::

    SIGNOFF PASS ssbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/ssbs.toml --release`` ended::

    SIGNOFF PASS ssbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 5a29758
     - Release 1.0
   * - Placed cells
     - 74,917
     - 70,379
   * - Hold buffers inserted by the stages
     - 4,983
     - 2,545
   * - Hold buffers in the final database
     - 2,427
     - 1,565
   * - Worst setup, func, SS (sign-off)
     - +3.2 ps
     - +3.1 ps
   * - Worst hold, FF (sign-off)
     - +4.4 ps
     - +1.3 ps
   * - Clock skew (sign-off)
     - 96.6 ps
     - 106.2 ps
   * - Spread of gated registers, clk, SS
     - 106.8 ps (tree stage)
     - 56.0 ps (extracted)
   * - Port registers against the mean (sign-off)
     - 35.4 ps
     - 30.9 ps
   * - SRAM clock against the register mean, SS
     - later than the leaves it hung on
     - 83 ps ahead
   * - Power at TT (estimate)
     - 53.1 mW
     - 53.1 mW
   * - IR drop VDD / VSS (estimate)
     - 2.33% / 2.25%
     - 2.32% / 2.40%
   * - SLVT share
     - 14.1%
     - 15.4%
   * - Utilization, routed
     - 54.5%
     - 53.54%

The clock report of the ECO database (``make clocks``, extracted
parasitics) gives by branch class at SS: ungated registers 216.4 to
306.0 ps, gated registers 266.6 to 322.6 ps, port registers 288.1 to
303.4 ps, SRAM clock pins 208.6 to 228.8 ps, against a register mean of
299.2 ps. The sign-off skew of 106.2 ps is the distance from the first
stage of the core reset synchronizer (216.4 ps), which hangs on an upper
branch of the register tree, to the latest gated register. It is harmless
for a flop whose data input is asynchronous, and it is left.

Sign-off
--------

Func setup at SS, TT and FF: +3.1, +64.0 and +87.5 ps; hold at SS, TT
and FF: +4.8, +3.7 and +1.3 ps. Shift setup +538 ps at SS and hold +1.3 ps
at FF. Clock-pin slew 40.9 ps, insertion 299 ps at SS. 0 router violations,
0 DRC violations, LVS passes, 354 mm of wire. Coverage 99.8% of lines and
99.0% of branches, mutants 96.7% in all and 95.0% in control logic
(survivors 28 and 91). Bench 445 cycles per candidate and an 18-cycle
decision tail. The accumulator file holds 931.7 µm² in 7,055 cells, all
inside its 2,793 µm² fence, with a worst read slack of +449.5 ps and a worst
write slack of +3.1 ps (func, SS, extracted, ``make targets``). The write
path is the one that the ECO repaired: the schedule's ``write_select`` into
the file's entries.

Not run or not checked
----------------------

The Liberty models of the block are 16 to 48 ps optimistic against the
block's own timing at its ports at SS, by the comparison that ``make views``
writes, and the cause was not found. No capture mode was signed off, and
``scan_en`` transitions are not timed. The clock-gate monitor
(``make check-clock-gates``) ran in CI and as a bad-input case, not inside
``make signoff``. Power and IR drop rest on the typical-only SRAM views and
the assumed macro power, and the paths through the SRAMs rest on their
typical-only timing, so these figures are estimates.
