First clock tree and route
==========================

The placed design at 2 segments (detailed placement at +2.1 ps) was
carried through the clock tree, global and detailed routing,
fill and GDS with the stages in flow/cts.tcl and flow/route.tcl of commit
ad3c2af, at 8 threads.

The first tree put each SRAM clock pin straight on the register tree. The
long wire to the SRAMs made the registers on that branch late, and one
port register sat 165 ps from the mean arrival against a window of 40.7 ps:

.. code-block:: text

   clock  corner registers insertion   minimum maximum   port_regs  worst_port   limit
   clk    slow       6869     323.6     283.8   510.9         171       165.0    40.7

Each SRAM now gets its own LVT buffer from the nearest branch of the ungated
register tree, and one balancing buffer that left the ungated registers
14 ps late is removed. The worst port register then lies 29.3 ps from the
mean at SS and 28.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
   * - detailed placement
     - 2.1 / 0
     - 9.8
     - 68,552
     - 52.3%
   * - tree built, before repair
     - -49.3 / -5,042
     - -77.1
     - 70,300
     -
   * - after repair at the tree
     - 1.9 / 0
     - 4.4
     - 74,249
     - 54.3%
   * - global route
     - -38.0 / -2,903
     - 6.0
     - 74,249
     - 54.3%
   * - after repair at global route
     - -15.4 / -199
     - 6.1
     - 74,294
     - 54.4%

Global routing ended with no overflow on any layer (M2 at 38%, M3 at 27%,
467 mm). Detailed routing took five iterations (20,806, 2,386, 1,424, 45 and
0 violations) and 40 minutes at a peak of 25 GB. The first attempt stopped
at fill because no SLVT filler was listed (DPL-0050); both flavours are now
given. Hold repair added about 4,000 buffers, most of them at the SRAM
inputs, which need 50 ps of hold.

The route stage's own report repeats the global-route parasitics, since the
extraction is not read back into the flow's timing. Setup and hold on the
routed design come from the sign-off run, whose timing checks had not
finished when this record was written. Figures that rest on the fakeram
Liberty are estimates.
