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
