Llanfyllin-SSBS integration notes
=================================

Llanfyllin-SSBS (``ssbs``) is one flat hard macro in ASAP7 with a single
supply (``VDD``, ``VSS``). The FFT feeds it on the west edge, and the polar
decoder takes its LLR streams and returns CRC verdicts on the east edge. APB,
status, interrupt, clocks and resets enter on the north edge, and the scan
ports on the south edge. Its function, ports and registers are specified in
"Llanfyllin-SSBS specification" and "Llanfyllin-SSBS interface". These notes
give what the chip must provide around the block and what the hand-off views
contain.

Limits quoted here are the specification's. Release 1.5 lays the release
outline out anew from the RTL with the CRC-fail interrupt (see "Views of
release 1.5"). Its outline, pin places and straps come from the same plan
as those of releases 1.0 to 1.4, and the stage scripts are those of release
1.3. The figures of these notes that describe pins, straps and outline are
therefore those of the release 1.0 build, a clean build of commit a92f328.
Other measured figures name the build that they were measured on, and each
names the report or run that gave it. The sign-off figures of release 1.5
are in "Views of release 1.5" and runs/release_1_5.rst.

Outline
-------

The outline is fixed at RTL freeze ("Llanfyllin-SSBS specification", section
"Outline"). In the release 1.0 build it is:

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (µm)
     - Upper right (µm)
     - Size (µm)
     - Area (µm²)
   * - Die
     - 0, 0
     - 210.87, 142.02
     - 210.87 x 142.02
     - 29,947.8
   * - Core
     - 2.16, 2.16
     - 208.71, 139.86
     - 206.55 x 137.70
     - 28,441.9

All coordinates in these notes are in µm from the lower-left corner of the
die. The block routes its signals on M1 to M7, which the LEF obstructs over
the whole die. On M8 and M9 the LEF holds only the supply pins, so chip
routes on those layers must keep clear of the straps.

Pins
----

Signal pins lie on the die edge, 0.024 µm wide and 0.192 µm deep. Pins on
the west and east edges are on M4, and pins on the north and south edges on
M5. Each bus is placed in bit order, bit 0 at the lowest coordinate.
Positions below are pin centres, along y on the west and east edges and along
x on the north and south edges, as read from the final database of the
release 1.0 build (``eco.odb``). The LEF of that build holds the same
shapes and the same outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (µm)
     - Pitch (µm)
   * - West (x = 0)
     - M4
     - 57
     - y 95.052 to 139.452
     - 0.768 to 0.816
   * - East (x = 210.87)
     - M4
     - 93
     - y 51.996 to 120.108
     - 0.720 to 0.768
   * - North (y = 142.02)
     - M5
     - 99
     - x 100.572 to 206.220
     - 0.624 to 0.672 among the APB pins
   * - South (y = 0)
     - M5
     - 25
     - x 53.484 to 96.156
     - 1.776 to 1.824

West edge, RE input from the FFT:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - y (µm)
   * - ``s_axis_re_tdata[47:0]``
     - in
     - ``clk``
     - 95.052 to 132.348
   * - ``s_axis_re_tlast``
     - in
     - ``clk``
     - 133.116
   * - ``s_axis_re_tready``
     - out
     - ``clk``
     - 133.932
   * - ``s_axis_re_tuser[5:0]``
     - in
     - ``clk``
     - 134.700 to 138.684
   * - ``s_axis_re_tvalid``
     - in
     - ``clk``
     - 139.452

East edge, decoder interface:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - y (µm)
   * - ``m_axis_llr_tdata[63:0]``
     - out
     - ``clk``
     - 51.996 to 98.652
   * - ``m_axis_llr_tlast``
     - out
     - ``clk``
     - 99.420
   * - ``m_axis_llr_tready``
     - in
     - ``clk``
     - 100.140
   * - ``m_axis_llr_tuser[7:0]``
     - out
     - ``clk``
     - 100.860 to 106.044
   * - ``m_axis_llr_tvalid``
     - out
     - ``clk``
     - 106.812
   * - ``crc_data[15:0]``
     - in
     - ``clk``
     - 107.532 to 118.668
   * - ``crc_ready``
     - out
     - ``clk``
     - 119.388
   * - ``crc_valid``
     - in
     - ``clk``
     - 120.108

North edge, clocks, resets, status, interrupt and APB:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - x (µm)
   * - ``clk``
     - in
     -
     - 100.572
   * - ``rst_n``
     - in
     - asynchronous
     - 103.836
   * - ``status_busy``
     - out
     - ``clk``
     - 112.428
   * - ``status_decision``
     - out
     - ``clk``
     - 117.804
   * - ``status_detected``
     - out
     - ``clk``
     - 123.180
   * - ``status_hypothesis[2:0]``
     - out
     - ``clk``
     - 128.556 to 139.308
   * - ``irq``
     - out
     - ``pclk``
     - 146.652
   * - ``pclk``
     - in
     -
     - 147.324
   * - ``presetn``
     - in
     - asynchronous
     - 147.948
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - 148.620 to 155.916
   * - ``apb_penable``
     - in
     - ``pclk``
     - 156.588
   * - ``apb_pprot[2:0]``
     - in
     - ``pclk``
     - 157.260 to 158.556
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - 159.228 to 179.724
   * - ``apb_pready``
     - out
     - ``pclk``
     - 180.396
   * - ``apb_psel``
     - in
     - ``pclk``
     - 181.068
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - 181.740
   * - ``apb_pstrb[3:0]``
     - in
     - ``pclk``
     - 182.412 to 184.380
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - 185.052 to 205.548
   * - ``apb_pwrite``
     - in
     - ``pclk``
     - 206.220

South edge, scan:

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - x (µm)
   * - ``scan_en``
     - in
     - tester
     - 53.484
   * - ``scan_in[11:0]``
     - in
     - tester
     - 55.260 to 74.844
   * - ``scan_out[11:0]``
     - out
     - tester
     - 76.620 to 96.156

In the release 1.0 build every output, and every input that the logic
reads, has one buffer between its pin and the block's logic. ``clk`` and
``pclk`` each drive the two root buffers of their tree. The 15 inputs that
the logic does not read (``apb_paddr[1:0]``, ``apb_pprot[2:0]``,
``crc_data[15:13]`` and ``crc_data[7:1]``) connect to nothing inside the
block.

Supply
------

``VDD`` and ``VSS`` are pins made of the block's top straps, on M8 and M9.
Every strap is 1.6 µm wide, the ``VSS`` and ``VDD`` straps of a pair are
1.0 µm apart, and the pairs repeat at a pitch of 27.0 µm. In the final
database of the release 1.0 build the straps lie at:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Centres (µm)
     - Length (µm)
   * - ``VSS``
     - M8
     - horizontal
     - 5
     - y = 8.16 + 27k, k = 0 to 4 (8.16 to 116.16)
     - x 2.16 to 208.71
   * - ``VDD``
     - M8
     - horizontal
     - 5
     - y = 10.76 + 27k, k = 0 to 4 (10.76 to 118.76)
     - x 2.16 to 208.71
   * - ``VSS``
     - M9
     - vertical
     - 8
     - x = 8.16 + 27k, k = 0 to 7 (8.16 to 197.16)
     - y 2.151 to 139.869
   * - ``VDD``
     - M9
     - vertical
     - 8
     - x = 10.76 + 27k, k = 0 to 7 (10.76 to 199.76)
     - y 2.151 to 139.869

The straps stop inside the core, so the top 20.3 µm of the core has no M8
strap and the east 8.15 µm no M9 strap. Below them the block has its own
grid, with M1 and M2 rails, straps of 0.120 µm on M5 and 0.288 µm on M6 at
10.8 µm, and straps of 0.544 µm on M7 at 21.6 µm. The SRAM macros take their
supply on M4 through separate straps on M5.

The block expects its supply on the eight M9 straps of each net, over their
whole length. The sign-off IR analysis held those straps, and only those, at
the supply voltage and did not count on the M8 pins. The chip grid must
therefore join all M9 straps of both nets, for example with chip straps at the
same x positions and pitch. The M8 pins may be joined as well.

IR drop
-------

Static IR drop may reach 3% of the supply on each rail, measured from the
block's M8 and M9 pins ("Llanfyllin-SSBS specification", section "Power
grid"). The block is flat, and its grid was signed off against the whole 3%
per rail. The drop of the chip grid, from the chip's supply to the
block's M9 straps, therefore comes on top of the block's 3% and must be
budgeted at the chip level. A chip that holds the whole path from its supply
to the cell rails to one limit can give the chip grid only that limit less
3%. A larger chip share needs the block's grid to be analysed again against
a smaller one.

The sign-off run of the release 1.0 build measured, at 0.70 V with ideal
supplies on the M9 straps:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place (µm)
     - Limit
   * - ``VDD``
     - 2.32% (16.2 mV)
     - 171.63, 23.33
     - 3%
   * - ``VSS``
     - 2.40% (16.8 mV)
     - 97.47, 38.88
     - 3%

The analysis used the power of the workload test at TT, 53.1 mW, of which
38.7 mW is the six SRAM macros. That includes the assumed 2.5 mW for each
``fakeram_256x64`` and 4 mW for each ``fakeram_256x128`` on top of the power
in the macros' Liberty view. Both the power and the drop are estimates. Only
static drop was analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Units
   * - ``clk``
     - 813.8 ps (1.2288 GHz)
     - 25 ps
     - 8 ps
     - every unit but the APB registers
   * - ``pclk``
     - 4.0 ns (250 MHz)
     - 100 ps
     - 8 ps
     - APB registers

The two clocks are asynchronous. The crossings between them go through
two-flop synchronizers, with data held static under a four-phase handshake
("Llanfyllin-SSBS specification", section "Crossings"). Paths between the
two clocks are bounded to one core period and have no hold check in the
functional mode, so the chip may take the clocks from unrelated sources.

In the functional mode the crossings support any ``clk`` up to 1.2288 GHz and
``pclk`` up to 250 MHz for which ``clk`` runs more than three and less than
sixteen times as fast as ``pclk``, against 4.9 times at the rated clocks. With
``clk`` at 1.2288 GHz, ``pclk`` may thus run above 76.8 MHz, and with ``pclk``
at 250 MHz, ``clk`` above 750 MHz. A two-flop synchronizer passes a change
within three cycles of its destination clock, a crossing path of up to 813.8 ps
included. The lower limit lets the core see an APB reset before the
configuration registers take their reset values, one ``pclk`` cycle after the
synchronized reset, so that the core never takes a START with a configuration
that the reset is changing. The upper limit lets the APB side see a core reset
of the minimum 16 ``clk`` cycles. A record that waits for the one before it
needs three synchronizer passes into ``pclk`` and two into ``clk``, each
followed by one cycle of handshake logic. It is therefore visible to a read at
most 12 ``pclk`` cycles plus 8 ``clk`` cycles after its event in the core,
which is 13.6 ``pclk`` cycles at the rated clocks and stays within the 16
``pclk`` cycles of "Llanfyllin-SSBS interface", section "Registers", over the
whole range.

The RE input, the decoder interface and the status outputs belong to
``clk``, with no crossing inside the block, so the FFT and the decoder must
run on ``clk``. A consumer of the status outputs in another clock must
synchronize them, and note that ``status_decision`` is one ``clk`` cycle
wide. A START and each result record need both clocks to complete, so
neither clock should be stopped while a window runs (``STATUS.BUSY`` set) or
an APB access is in progress.

Each clock has a tree of its own, built from its pin on the north edge. The
arrivals below come from the sign-off run of the release 1.0 build, and the
Liberty figures from the func models of the release 1.1 build,
``ssbs_func_ss.lib`` and ``ssbs_func_ff.lib``. The shift models give the same
clock tree paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``pclk``
   * - Mean clock arrival at the registers, SS / TT / FF
     - 299.2 / 221.3 / 176.9 ps
     - 197.3 / 146.7 / 118.5 ps
   * - Clock tree path in the SS Liberty model, min / max (rising edge)
     - 184.7 / 333.3 ps
     - 154.6 / 208.8 ps
   * - Clock tree path in the FF Liberty model, min / max (rising edge)
     - 112.3 / 198.6 ps
     - 98.0 / 128.5 ps
   * - Pin capacitance, SS / FF model
     - 9.62 / 10.08 fF
     - 8.43 / 8.89 fF

In the same run the clock skew was 106.2 ps and the worst clock-pin slew
40.9 ps at TT. The skew is set by the first stage of the core reset
synchronizer (``u_core_reset_sync/first_stage$_DFF_P_``), which hangs on an
upper branch of the ``clk`` tree and is reached 82.8 ps ahead of the mean at
SS. The port registers of ``clk`` lie within 30.9 ps of the mean arrival
at SS, against the specification's 40.7 ps. The clock pins of the six SRAM
macros are also reached early, at a mean of 216.3 ps at SS, about 83 ps ahead
of the register mean (clock report of the ECO stage). That figure is an
estimate, because the load of the SRAM clock pins comes from the typical
SRAM Liberty.

In the shift mode both ``clk`` and ``pclk`` are driven from the tester's
clock (see "Scan"). They must come from the same source with aligned
edges at the two pins, because the shift mode times the paths between the
two domains for hold as if they were one clock ("Llanfyllin-SSBS
specification", section "Scan").

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active
low and asserted asynchronously. Each passes a two-flop reset synchronizer
in its clock, and all flops take the synchronized reset synchronously,
so the clock of a domain must run while its reset is low. Because each
domain learns of the other's reset through a synchronizer in its clock,
both clocks should run while either reset is low. Only the wire from each
reset pin to its first synchronizer stage is timed (see "Port timing"), so
the chip needs no timing relation between a reset and either clock.

The sequence at power-up is:

1. Start both clocks and assert ``rst_n`` and ``presetn``, in any order.
2. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``presetn`` for at
   least 4 ``pclk`` cycles ("Llanfyllin-SSBS interface", section "Ports").
3. Release the two resets, in either order. The synchronized reset ends two
   edges after the pin rises, and all flops have taken their reset values by
   the third edge after the pin fell ("Llanfyllin-SSBS specification",
   section "Resets"). An APB access in the first ``pclk`` cycle after
   ``presetn`` rises waits with ``apb_pready`` low for up to two cycles.
4. Poll ``STATUS`` until BUSY and CORE_RESET both read 0 before the first
   START. After either reset they stay set until the core's state has
   crossed to ``pclk``.

Each reset can also be used alone ("Llanfyllin-SSBS specification", section
"Resets", and "Llanfyllin-SSBS interface", section "Resets"):

.. list-table::
   :header-rows: 1

   * - Reset
     - Core
     - APB side and ports
   * - ``rst_n`` alone
     - Ends any window at once and cuts a stream in progress without
       ``m_axis_llr_tlast``. Clears the valid bits of the QCL entries, the
       count of unanswered streams and the stream tag, and drops records
       that have not yet crossed.
     - From the third or fourth ``clk`` edge after ``rst_n`` falls until
       the core leaves reset, ``s_axis_re_tready``, ``m_axis_llr_tvalid``,
       ``crc_ready`` and the ``status_*`` outputs are low. The APB side
       keeps its configuration, results and counters, sets
       ``STATUS.CORE_RESET`` and ends a START that waits for the core with
       an error.
   * - ``presetn`` alone
     - Finishes its window with the configuration it sampled. Drops its
       records while the APB side is in reset and keeps ``crc_ready`` high
       for verdicts as if the records had been taken.
     - The registers return to their reset values, ``irq`` and
       ``apb_pready`` are held low, and ``STATUS`` reads BUSY and
       CORE_RESET until the core's state has crossed.

The decoder's stream and verdict logic must be reset with ``rst_n``. A core
reset cuts a stream without its last beat and restarts the tags at 0, so a
decoder that kept the partial stream would join it to the next one.

Port timing
-----------

The port budgets are those of "Llanfyllin-SSBS specification", section
"Ports". Each external delay is the time the chip takes outside the block,
from the launching edge to an input pin or from an output pin to the
capturing edge. Minimum delays are 0 on all ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Left in the block
   * - RE input
     - ``s_axis_re_*``
     - ``clk``
     - 325 ps
     - 325 ps
     - 489 ps
   * - Decoder
     - ``m_axis_llr_*``, ``crc_*``
     - ``clk``
     - 530 ps
     - 530 ps
     - 284 ps
   * - Status
     - ``status_*``
     - ``clk``
     -
     - 400 ps
     - 414 ps
   * - Interrupt
     - ``irq``
     - ``pclk``
     -
     - 400 ps
     - 3.6 ns
   * - APB
     - ``apb_*``
     - ``pclk``
     - 1.8 ns
     - 1.8 ns
     - 2.2 ns

Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output loaded with
10 fF. Cells and nets carry 5% OCV, and the SRAM cells 10% (see
"Estimates"). ``rst_n`` and ``presetn`` are bounded to 813.8 ps from the pin
to the first stage of their synchronizer with no hold check. In the
functional mode the scan ports are bounded to 813.8 ps with no hold check,
and in the shift mode all ports have 4.0 ns in and out against their
clock.

The block's SDC gives each budget against the clock as it arrives at the
block's registers, not at the clock pin. The interface constraints call
``at_mean_arrival`` of the sign-off tool's SDC library, which returns the
clock together with ``-reference_pin`` of the register clock pin nearest the
mean arrival at every corner. Before the tree is built the budgets refer to
the ideal clock. The hand-off SDC files of the release 1.0 build carry the
chosen pins as follows, and the model constraints use those of their mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
   * - ``func``
     - ``clk``
     - ``u_correlator/u_lane[4]/term_i[4]$_DFF_P_/CLK``
   * - ``func``
     - ``pclk``
     - ``u_apb_registers/result_data[5][12]$_DFFE_PP_/CLK``
   * - ``shift``
     - ``clk``
     - ``u_llr_output/queue[0][12]$_DFFE_PP_/CLK``
   * - ``shift``
     - ``pclk``
     - ``u_apb_registers/window[9]$_SDFFE_PP0P_/CLK``

The budgets therefore assume that the FFT, decoder and APB flops see the
same clock edge as the block's registers. The chip's clock tree must balance
them against the block's insertion delay, which the Liberty models give as
their clock tree paths. Any imbalance comes out of the external budget for
setup and out of the hold margin for hold. Measured from the clock pin, the
func models of the release 1.3 build ask for hold times of up to 214.7 ps at
SS (``m_axis_llr_tready``) and 134.2 ps at FF (``crc_valid``) on the ``clk``
inputs, and up to 123.7 ps at SS and 86.1 ps at FF on the APB inputs
(``apb_pwdata[19]``). In the shift models ``scan_in`` asks for up to 231.1 ps
at SS and 143.2 ps at FF (``scan_in[5]``). These are the largest values of
the ``hold_rising`` tables in the models' max files, as
``scripts/model_holds.py`` prints them. The integration notes of releases 1.1
and 1.2 gave 224.7, 142.8, 137.3, 92.6, 242.1 and 146.4 ps. The recovery put
slower cells on the input paths, which lowers the hold that they need. The models carry the block's 5% derates (see
"Liberty model accuracy"), so chip timing must not derate the block's arcs
again.

In the sign-off run of the release 1.0 build the worst output setup slack
was +78.2 ps (``crc_ready``, func, SS) and the worst output hold slack
+47.6 ps (``m_axis_llr_tuser[0]``, func, FF). At TT and FF the block's worst
setup path (+64.0 ps and +87.5 ps, to ``m_axis_llr_tdata[8]``) starts at
``m_axis_llr_tready``, which enters without a port flop and selects between
holding and loading at the output flops of the stream ("Llanfyllin-SSBS
interface", section "LLR output"). It should come from a flop in the
decoder.

Neighbours
----------

The FFT sends each candidate as specified in "Llanfyllin-SSBS interface",
section "RE input", and must set ``s_axis_re_tuser[5]`` on the first beat of
every window. After START the block accepts and discards beats until that
beat arrives. ``s_axis_re_tready`` stays low between windows, so the FFT
must hold any beat that it offers there until the next window takes it.
With ``INPUT_TIMEOUT`` set, the timeout must exceed the FFT's longest pause
inside a window and its latency from START to the first beat.

The decoder must answer each stream once, in stream order, with the stream's
tag (``m_axis_llr_tuser[7:3]``) in ``crc_data[12:8]`` and the pass in
``crc_data[0]`` ("Llanfyllin-SSBS interface", section "CRC verdicts").
``crc_ready`` falls after each accepted verdict until its record has
crossed to ``pclk``. The block's throughput assumes a decoder that takes one
beat per cycle. ``VERDICT_TIMEOUT`` should exceed the decoder's longest time
from the last beat of a stream to its verdict.

Software
--------

Software starts once ``STATUS`` has cleared after reset (see "Resets").

1. Write ``CELL_ID``, ``SEARCH``, ``THRESHOLD``, ``LLR_SHIFT``,
   ``VERDICT_TIMEOUT`` and ``INPUT_TIMEOUT``.
2. Clear ``IRQ_STATUS`` by writing 1 to its bits, and enable in
   ``IRQ_ENABLE`` the events that should raise ``irq`` (at least
   WINDOW_DONE and ERROR, and from release 1.4 CRC_FAIL where each failed
   decode should interrupt).
3. Write 1 to ``CONTROL.START``. The write completes when the core has
   taken the start, and PSLVERR means that the core was busy or in reset
   and nothing started.
4. Wait for ``irq`` or poll ``IRQ_STATUS.WINDOW_DONE``.
5. Read ``WINDOW`` for the end reason, the passing entry and tag and the
   number of decisions, then ``COUNTS``, ``VERDICTS`` and ``RESULT[0]`` to
   ``RESULT[DECISIONS - 1]``.
6. Clear ``IRQ_STATUS`` and continue with step 1, or with step 3 when the
   configuration stays.

The configuration is kept across windows and across a core reset.

Scan
----

The block has 12 chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en``
high selects shift, in which ``clk`` and ``pclk`` both run at 100 MHz (10 ns)
from the tester. ``scan_en`` must be held low in functional operation, because
it also opens the clock gates. It is fixed by case analysis in both modes, so
its transitions are not timed, and no capture mode was signed off. Paths
between ``clk`` and ``pclk`` flops have no hold check in the functional mode,
so capture patterns must not rely on a capture from one domain into the other.

All flops are on a chain except the 18 flops of the synchronizers and reset
synchronizers. Five chains start with ``pclk`` flops and continue with
``clk`` flops. Each of them has a ``DLLx1_ASAP7_75t_L`` lockup latch
(``scan_lockup_<chain>``) after its last ``pclk`` flop, clocked by ``pclk``
and transparent while ``pclk`` is low. Each flop shifts from ``SI`` to its
inverting output ``QN``, and the latches do not invert. The scan chain
report of the placement stage of the release 1.0 build gives the chains as:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - ``pclk`` flops
     - ``clk`` flops
     - Lockup latch
   * - 0 to 6
     - 648 each
     - 0
     - 648
     -
   * - 7
     - 647
     - 133
     - 514
     - ``scan_lockup_7``
   * - 8
     - 647
     - 194
     - 453
     - ``scan_lockup_8``
   * - 9
     - 647
     - 206
     - 441
     - ``scan_lockup_9``
   * - 10
     - 647
     - 203
     - 444
     - ``scan_lockup_10``
   * - 11
     - 647
     - 99
     - 548
     - ``scan_lockup_11``

The chains hold 7,771 flops, a mean of 647.6, and no chain lies more than
0.09% from the mean. The flops left off the chains are the two stages of
the core and APB reset synchronizers, of ``u_apb_registers/u_record_sync``
(one bit), and of ``u_apb_registers/u_state_sync`` and
``u_search_control/u_synchronizer`` (three bits each), as listed by the
scan swap report of the scan stage. The scan shift simulation of the
hand-off netlist in the release 1.0 build passed a pattern through all 12
chains in 1,295 shift cycles, with each chain's length taken from the scan
DEF as its flop count. That simulation has no delays.

In the release 1.0 build the shift mode closed with +538.2 ps of setup slack
at SS and +4.8 ps of hold slack at SS and +1.3 ps at FF (sign-off run). In
the release 1.3 build, after the leakage recovery, it closed with +451.1 ps
of setup slack at SS and +20.7 ps of hold slack at SS and +5.7 ps at FF, and
the scan shift simulation again passed all 12 chains in 1,295 shift cycles.

The scan DEF (``ssbs.scandef``) lists 17 segments. Chains 0 to 6 are one
segment each (``chain_<n>_clk``). Chains 7 to 11 are two segments each,
``chain_<n>_pclk`` from ``scan_in[n]`` to the D pin of the lockup latch and
``chain_<n>_clk`` from its Q pin to ``scan_out[n]``. Each segment is
FLOATING, in a PARTITION named after its clock with its length as MAXBITS.
A chip-level reorder may move flops only within a segment, or between
segments of one partition, and must keep each lockup latch between its two
segments.

Power and leakage
-----------------

Release 1.3 exchanges cells off the critical paths for twins of a higher
threshold voltage ("Llanfyllin-SSBS specification", section "Threshold
voltages"). The block then holds 79.8% RVT, 18.7% LVT and 1.5% SLVT cells.
The figures below come from the release 1.3 build. The sign-off power check
runs at TT on the workload test, and ``make recovery-report`` gives the
leakage at TT and SS from the same activity (runs/release_1_3.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power at TT, sign-off (estimate)
     - 53.08 mW
     - 52.35 mW
   * - Leakage at TT, sign-off (estimate)
     - 0.971 mW
     - 0.816 mW
   * - Standard-cell leakage at TT
     - 0.197 mW
     - 0.042 mW
   * - Standard-cell leakage at SS
     - 1.480 mW
     - 0.387 mW
   * - SRAM leakage, typical view at every corner (estimate)
     - 0.773 mW
     - 0.773 mW

Of the standard-cell leakage at SS, 0.076 mW is the clock tree, which keeps
its flavour, 0.071 mW the registers, 0.003 mW the hold buffers and 0.237 mW
the other logic. The sign-off power includes the assumed macro power,
2.5 mW for each
``fakeram_256x64`` and 4 mW for each ``fakeram_256x128``, and the SRAM
leakage of their Liberty view, so the power, the leakage at TT and the SRAM
leakage are estimates. The standard-cell figures rest on the kit's Liberty
alone. The project's sign-off configuration holds the leakage at TT to at
most 0.817 mW.

Estimates
---------

The kit provides the SRAM Liberty as a single typical view, and the power of
the macros is partly assumed ("Llanfyllin-SSBS specification", section
"Memories"). The following rest on one or both and are estimates:

.. list-table::
   :header-rows: 1

   * - View or figure
     - Rests on
   * - Liberty models ``ssbs_func_ss.lib``, ``ssbs_func_ff.lib``,
       ``ssbs_shift_ss.lib`` and ``ssbs_shift_ff.lib`` and their
       ``_min.lib`` files
     - the typical SRAM Liberty, used at SS and FF with its derate
   * - Constraints ``ssbs_func.sdc``, ``ssbs_shift.sdc`` and the four model
       constraints
     - the derate on the ``fakeram_*`` cells, which belongs to the typical
       view and must go when corner views of the real memories replace it
   * - Sign-off slack on any path to or from an SRAM pin
     - the typical SRAM Liberty
   * - Power and IR drop (see "IR drop")
     - the assumed macro power and the power in the SRAM Liberty

The LEF, the netlists, the SPEF files and the scan DEF do not depend on the
SRAM Liberty or the macro power. The GDS holds the SRAM macros as empty
cells, since the kit has no layout for them. Before chip sign-off the SRAM
views must be replaced with corner views of the real memories, the block
timed again, and the memory layouts merged into the GDS.

Hand-off views
--------------

``make views`` writes the views to ``build/ssbs/views`` from the final
database (``build/ssbs/eco.odb`` unless ``VIEW_DB`` names another) and copies
the GDS there, which must be newer than that database. It then reads the
views back (the GDS in KLayout, the LEF in OpenROAD, the netlist with the
SPEF, SDC and Liberty files in OpenSTA) and fails on any warning. It also
compares every arc of the four Liberty models with the block's own timing and
fails on an optimistic one (see "Liberty model accuracy").

``make signoff`` builds all stages to the GDS (``make final``), runs
``make views``, and then runs ``signoff run signoff/ssbs.toml`` and the
project's own checks of the final database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Content
   * - LEF
     - ``views/ssbs.lef``
     - ``make views``
     - outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` on M8 and
       M9, obstruction of M1 to M7 over the whole die
   * - Netlist
     - ``views/ssbs.v``
     - ``make views``
     - final netlist with scan chains, lockup latches, clock trees and
       repair buffers, without tap and filler cells
   * - Physical netlist
     - ``views/ssbs_physical.v``
     - ``make views``
     - the same with all cells and the supply connections
   * - SPEF
     - ``views/ssbs_ss.spef``, ``views/ssbs_ff.spef``
     - ``make views``
     - extracted parasitics of the routed block
   * - SDC
     - ``views/ssbs_func.sdc``, ``views/ssbs_shift.sdc``
     - ``make views``
     - constraints of the two modes, with propagated clocks and the
       reference pins written out
   * - Liberty
     - ``views/ssbs_func_ss.lib``, ``views/ssbs_func_ff.lib``,
       ``views/ssbs_shift_ss.lib``, ``views/ssbs_shift_ff.lib``, each with
       its ``_min.lib``
     - ``make views``
     - timing models of the ``func`` and ``shift`` modes at SS (0.63 V,
       100 °C) and FF (0.77 V, 0 °C), for max analysis and, in the
       ``_min.lib`` files, min analysis; library names as the file names;
       ``max_capacitance`` on each output pin and ``max_transition`` on each
       input pin that the logic reads
   * - Model SDC
     - ``views/ssbs_<mode>_<corner>_model.sdc``
     - ``make views``
     - the mode's constraints with each driving cell replaced by its
       transition, from which the model of that mode and corner is written
   * - Model comparison
     - ``views/ssbs_<mode>_<corner>_model_check.rpt``
     - ``make views``
     - every arc of the model against the block's own timing
   * - Scan DEF
     - ``views/ssbs.scandef``
     - ``make place``, copied by ``make views``
     - order of the 12 chains in segments
   * - DEF
     - ``eco.def``
     - ``make eco``
     - placed and routed block
   * - GDS
     - ``views/ssbs.gds``
     - ``make final``, copied by ``make views``
     - layout with the SRAM macros as empty cells

Files are under ``build/ssbs``. Both SPEF files come from one extraction with
the kit's rules, and they differ only in their date. The chip closes its
functional paths against the func models and its scan paths against the
shift models, or times the block flat with the netlist, the SPEF and the
mode's SDC. The sign-off run
writes separate exports of the final database under ``build/signoff/ssbs``,
which it analyses. The hand-off set is the one in ``build/ssbs/views``.

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a new layout of the release outline, with the CRC-fail
interrupt synthesized with the rest of the RTL and the port repairs of the
release, and its views are written by ``make views`` to
``build/ssbs/views`` from ``build/ssbs/recover.odb``. A chip that placed
release 1.4 must take every view again: the GDS, both netlists, both SPEF
files, the scan DEF, the SDC files (their register lists) and the four
Liberty models come from the new layout. The LEF is written from the same
outline, pin places and straps; it was not compared byte for byte with
release 1.4's. The four models pass the comparison with the block (MODEL
COMPARISON PASS for func and shift at SS and FF). The release 1.5 build
(clean build of commit 7e8b0b5) signed off with func setup +0.16 ps at SS,
hold +3.7 ps at FF in both modes, a clock skew of 83.6 ps, port registers
within 22.7 ps of the mean ``clk`` arrival, static IR drop of 2.31% on
``VDD`` and 2.37% on ``VSS``, 52.1 mW at TT on the workload and 0.811 mW of
leakage (power, leakage and drop are estimates).

Liberty model accuracy
~~~~~~~~~~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, from the final database, the SPEF of its corner and its model SDC. The
model SDC is the mode's own with each input's driving cell replaced by the
transition that the cell gives at the pin, because ``write_timing_model``
counts a driving cell's delay into every arc. The models therefore assume the
specification's drivers for their input slews and count every delay from the
block's pins. Setup and hold are single values, so a chip whose drivers give
other slews sees the block's first stage a little faster or slower than the
model says.

``write_timing_model`` sets the SDC's derates aside while it writes. With
the model constraints of release 1.0, a late derate of 1.05, one of 2.0 and
no derate at all gave identical models, while in the same session the slack
of one input path moved from +302.5 ps to -116.5 ps (runs/release_1_1.rst).
The release 1.0 models were therefore about 5% optimistic. Because the tool
does not carry the derates, each model is written from derated copies of its
corner's views, which ``make views`` writes under ``build/ssbs/views_derated``:
every ``cell_rise`` and ``cell_fall`` table of the kit and SRAM Liberty scaled
by the late derate (1.05, SRAMs 1.10) for max analysis and by the early one
(0.95, SRAMs 0.90) for min analysis, and every resistance of the SPEF scaled by
1.05 and 0.95 in place of the net derate. The model session reads the late
copies with ``-max`` and the early ones with ``-min`` and removes the derates
from the SDC. Scaling the resistance also slows the slew at the far end of a
net a little, which a net derate does not do.

``write_timing_model`` gives each output one ``rising_edge`` arc with the
maximum delay, which a chip would also take for the minimum. A second
``rising_edge`` arc with the minimum, in the same file, did not help: OpenSTA
took the first arc for min analysis too (runs/release_1_1.rst). Each model is
therefore a pair of files:
``ssbs_<mode>_<corner>.lib`` for max analysis and
``ssbs_<mode>_<corner>_min.lib`` for min analysis. The two differ only in
their clock-to-output delays and transitions. A chip reads the pair with
``read_liberty -max`` and ``read_liberty -min`` in the model's corner. A tool
that takes only one file should be given the first, which overstates the
minimum clock-to-output. The scan outputs have no hold check in the ``func``
mode, so their minimum in the func models is 0 ps.

``write_timing_model`` sets a load on each output at each of its table's
seven points, from 1.44 to 92.16 fF, in the session that it writes from, and
OpenSTA 3.1 drops an output net's SPEF parasitics when ``set_load`` changes
the load after timing has run. On the release 1.1 netlist and SS SPEF, the
maximum delay to ``status_hypothesis[0]`` in one session that set 10, 92.16,
1.44 and 46.08 fF in turn was 491.67, 709.63, 491.67 and 586.66 ps, against
491.67, 718.99, 467.02 and 591.54 ps in sessions started at each load: at
92.16 fF the path had no wire from the port buffer to the pin, and at
1.44 fF it kept the figures of 10 fF (runs/release_1_2.rst). The tool's
tables were therefore right only near the SDC's load of 10 fF. Since release
1.2 a second session for each model, ``model_tables`` in ``flow/views.tcl``,
times every point of every clock-to-output table again, from the kit's
Liberty as delivered, the SPEF and the model SDC with the derates, and after
each change of the loads reads a SPEF of the port nets alone again
(``scripts/port_spef.py``), which gives the figures of a session started at
that load and leaves every other net as it was. It writes the maximum delays
and transitions into the first file and the minimum ones into the second.
A chip looks a table up at the total capacitance on the output's net, which
includes the model pin's own capacitance (0.16 to 0.27 fF, the block's wire
to the pin), so each point is timed with the table's load less that
capacitance. For the scan outputs in the ``func`` mode, which the block
bounds with ``set_max_delay -ignore_clock_latency``, the maximum is the
arrival at the pin from the clock pin. The models keep the tool's setup,
hold and clock tree figures.

Since release 1.2 each model's pins also carry the block's design-rule
limits, found in the same session (``scripts/port_limits.tcl``): on each
output, ``max_capacitance``, the largest load before the port buffer breaks
the kit's ``max_transition`` or ``max_capacitance``, plus the pin's own
capacitance, which the limit includes; on each input that the logic reads,
``max_transition``, the slowest transition at the pin before a cell on the
pin's net breaks the kit's ``max_transition``. Each limit is found by
bisection over all ports at once, reading the violators of
``report_check_types``. OpenSTA's capacitance check lets a pin pass up to
about 1 fF over its limit (a port buffer with ``max_capacitance`` 92.16 fF
passed at 93.1 fF), so the bisection judges slews only and the capacitance
limit is computed from the limit and the load that the report gives. A chip
that checks the model in OpenSTA has the same 1 fF of leeway. The limits
come out at 50.1 to 51.8 fF of load on the outputs at SS, where the port
buffers' slew binds, and 91.9 to 92.0 fF at FF, where their
``max_capacitance`` binds. Inputs may take 319.7 to 319.9 ps, ``clk``
303.9 ps at SS and 303.1 ps at FF, and ``pclk`` 306.3 and 305.4 ps. The specification's load of 10 fF and its
drivers' transitions of 5.2 to 39.5 ps lie well inside them.

In the ``shift`` mode OpenSTA passes no rising edge through a clock gate
whose SE pin is held at 1, which leaves every gated register unclocked. The
shift model SDC holds the SE pins of the 23 clock gates at 0 against the
propagated 1 of ``scan_en`` and removes the checks at their ENA pins, so that
every gate passes the clock as it does in shift.

``make views`` times each model as a chip would and compares every arc with
the block's own timing in the same mode and corner. The block is timed in an
OpenSTA session of its own on the hand-off netlist, the SPEF and the model
SDC, with the kit's Liberty as delivered and the specification's derates.
The model is timed as the only instance of a wrapper whose ports are the
block's pins, with its pair of files read for max and min analysis and the
model SDC's clocks, port delays, transitions, loads and port exceptions,
without the derates. The arcs are setup and hold at every input; the maximum
and minimum clock-to-output at every output at eleven loads: the tables'
seven points, the SDC's 10 fF, and 17.28, 34.56 and 69.12 fF between points;
the minimum and maximum clock tree path, over every register and SRAM clock
pin in the block and as the internal clock latency of the model; and the
load and transition limits, found on the block by the same bisection and
read from the model's files, the larger of the two. The block session reads
the port nets' SPEF again after each change of the loads, and times the
outputs at the first load once more at the end, which must give the same
figures as at the start. An arc fails when the model is optimistic by more
than 1 ps or 1% of the block's value, whichever is larger (1% for a load
limit), that is when it asks for less setup or hold, gives a shorter maximum
or a longer minimum delay, or allows a larger load or a slower transition.
A clock-to-output arc at a load above the block's own load limit for that
output is listed in the report and not judged, since the model forbids that
load. ``make views`` then fails on any failing arc. The reports are
``views/ssbs_<mode>_<corner>_model_check.rpt``.

In the release 1.3 build all four models pass (5,175 arcs in func SS, 5,667
in func FF, 5,415 in shift SS and 5,931 in shift FF; at SS 984 and 1,032
clock-to-output arcs lie above the load limit and are not judged, at FF 492
and 516; runs/release_1_3.rst). The table gives the worst optimism of each
kind of arc by port group, in ps (fF for the output load limit). A negative
value means that the model is pessimistic at every arc of the row. It is
generated: ``python3 scripts/model_table.py build/ssbs/views`` prints it from
the four reports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - RE input
     - setup
     - -0.25
     - -0.10
     - -0.25
     - -0.10
   * - RE input
     - hold
     - -0.37
     - -0.16
     - -0.37
     - -0.16
   * - RE input
     - max clock to output
     - +0.03
     - +1.12
     - +0.03
     - +1.12
   * - RE input
     - min clock to output
     - +0.03
     - +0.02
     - +0.03
     - +0.02
   * - RE input
     - output load limit
     - -0.01
     - 0.00
     - -0.01
     - 0.00
   * - RE input
     - input transition limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - decoder
     - setup
     - -0.48
     - -0.30
     - -0.48
     - -0.30
   * - decoder
     - hold
     - -0.45
     - -0.25
     - -0.45
     - -0.25
   * - decoder
     - max clock to output
     - +2.18
     - +2.17
     - +2.18
     - +2.17
   * - decoder
     - min clock to output
     - +1.00
     - +1.00
     - +1.00
     - +1.00
   * - decoder
     - output load limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - decoder
     - input transition limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - status
     - max clock to output
     - +0.55
     - +0.56
     - +0.55
     - +0.56
   * - status
     - min clock to output
     - +1.04
     - +1.02
     - +1.04
     - +1.02
   * - status
     - output load limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - interrupt
     - max clock to output
     - +0.56
     - +0.56
     - +0.56
     - +0.56
   * - interrupt
     - min clock to output
     - +0.01
     - +0.01
     - +0.01
     - +0.01
   * - interrupt
     - output load limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - APB
     - setup
     - -0.18
     - -0.14
     - -0.18
     - -0.14
   * - APB
     - hold
     - -0.11
     - -0.19
     - -0.11
     - -0.19
   * - APB
     - max clock to output
     - +0.57
     - +1.57
     - +0.57
     - +1.57
   * - APB
     - min clock to output
     - +1.09
     - +1.08
     - +1.09
     - +1.08
   * - APB
     - output load limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - APB
     - input transition limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - scan
     - setup
     - -0.07
     - -0.10
     - -0.07
     - -0.10
   * - scan
     - hold
     -
     -
     - -0.20
     - -0.17
   * - scan
     - max clock to output
     - -276.42
     - -165.90
     - +0.52
     - +0.53
   * - scan
     - min clock to output
     -
     -
     - +1.16
     - +1.14
   * - scan
     - output load limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - scan
     - input transition limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - resets
     - setup
     - -0.06
     - -0.04
     - -0.06
     - -0.04
   * - resets
     - input transition limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - clocks
     - max clock tree
     - -0.16
     - -0.25
     - -0.16
     - -0.25
   * - clocks
     - min clock tree
     - +0.11
     - -0.03
     - +0.11
     - -0.03
   * - clocks
     - input transition limit
     - 0.00
     - 0.00
     - 0.00
     - 0.00

The largest clock-to-output optimism lies at 46.08 fF: 2.18 ps on
``m_axis_llr_tdata[55]`` at SS and 2.17 ps on ``m_axis_llr_tdata[20]`` at
FF. On ``m_axis_llr_tdata[20]`` it was read in the release 1.2 build as a
step in the block's own timing: its port buffer's delay rises by 2.4 ps
between 45.91 and 46.00 fF of load, where the buffer's total load passes the
kit table's point of 46.08 fF, and the model's table interpolates across it.
``m_axis_llr_tdata[55]`` was not examined in the same way. The minimum
delays at 34.56 fF are up to 1.2 ps long because the table interpolates
linearly between 23.04 and 46.08 fF. The func models give the scan outputs the delay from the clock
pin, while the block bounds those outputs with ``set_max_delay
-ignore_clock_latency`` and measures them from the flop, so those rows are
pessimistic by the clock tree path. ``rst_n``, ``presetn`` and, in the func
mode, ``scan_in`` have no hold check in the block and no hold arc in the
models. The ten ``crc_data`` bits and the five APB inputs that the logic
does not read have no check and no limit in either.

The release 1.1 models were compared at 10 fF only, where they passed
within 2.1 ps. Compared at other loads afterwards, their maximum
clock-to-output was up to 5.8 ps short at 46.08 fF at SS and up to 5.4 ps
at FF, where 138 arcs of the func model and 160 of the shift model failed,
and up to 13.1 ps short at 92.16 fF; they carried no load or transition
limits. The release 1.0 models (``func`` only) were optimistic in every kind
of arc but the minimum clock tree path at SS. At SS they asked for up to
15.2 ps less setup and 29.7 ps less hold, gave maximum delays up to 56.8 ps
short, and gave ``apb_prdata`` a minimum delay 563 ps long, because its
single arc held the maximum delay for the minimum too. runs/release_1_1.rst
and runs/release_1_2.rst compare them row by row.

Compact derivative
------------------

Release 1.5 adds a derivative of the block for a square slot of at most
160.0 x 160.0 µm ("Llanfyllin-SSBS specification", section "Compact
derivative"). It has the function, ports, registers, clocks, modes and
budgets of release 1.4, and everything above holds for it unless this
section says otherwise. Its views are written by ``make CONFIG=compact
views`` to ``build/ssbs_compact/views`` with the same names as the
release's, from ``build/ssbs_compact/recover.odb``. The derivative is
signed off from release 1.6 on. The figures of this section come from the
release 1.6 build, a clean build of commit 721772f (runs/release_1_6.rst).

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (µm)
     - Upper right (µm)
     - Size (µm)
     - Area (µm²)
   * - Die
     - 0, 0
     - 159.948, 159.840
     - 159.948 x 159.840
     - 25,566.1
   * - Core
     - 2.16, 2.16
     - 157.788, 157.680
     - 155.628 x 155.520
     - 24,203.3

The interfaces keep their edges, layers and bit order, and the pins their
size. Pin centres in die coordinates:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interface
     - Span (µm)
   * - West (x = 0)
     - M4
     - 57
     - ``s_axis_re_tdata[47:0]``, ``tlast``, ``tready``, ``tuser[5:0]``,
       ``tvalid``
     - y 90.732 to 153.612
   * - East (x = 159.948)
     - M4
     - 93
     - ``m_axis_llr_tdata[63:0]``, ``tlast``, ``tready``, ``tuser[7:0]``,
       ``tvalid``, then ``crc_data[15:0]``, ``crc_ready``, ``crc_valid``
     - y 48.492 to 111.804
   * - North (y = 159.840)
     - M5
     - 8
     - ``clk`` (47.148), ``rst_n`` (49.164), ``status_busy``,
       ``status_decision``, ``status_detected``, ``status_hypothesis[2:0]``
     - x 47.148 to 57.660
   * - North (y = 159.840)
     - M5
     - 91
     - ``irq`` (62.412), ``pclk`` (62.940), ``presetn`` (63.420), then
       ``apb_paddr[11:0]`` to ``apb_pwrite`` in name order
     - x 62.412 to 107.916
   * - South (y = 0)
     - M5
     - 25
     - ``scan_en`` (53.724), ``scan_in[11:0]``, ``scan_out[11:0]``
     - x 53.724 to 108.204

The LLR and CRC pins lie between the two LLR SRAM pairs at the east edge,
and the APB pins west of the north-east pair, so the decoder sits east of
the block and the APB bridge north of its west half.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The core grid and its M8 and M9 supply pins have the release's layers,
widths, 27 µm pitch and offsets, six straps of each net on each layer. The
SRAM grid adds two pairs of M7 straps over each macro, which join the core
M6 and M8 straps and lie under the block's obstruction of M1 to M7, so
they change nothing at the chip level. Static IR drop in the sign-off run
was 2.28% on ``VSS`` and 2.19% on ``VDD`` (estimate), at standard cells of
the equalizer and a clock tree delay buffer, against the block's 3%. The chip
share of the drop budget is as for the release.

Clocks and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` reaches its registers at a mean of 299 ps at SS, between 285.4 and
325.8 ps (``make clocks``), and the sign-off skew is 44.4 ps. The port
registers lie within 22.3 ps of the mean (sign-off), against the bound of
40.7 ps.

Views that differ from the release outline's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every view of the derivative is its own: the GDS, LEF, both netlists, both
SPEF files, the scan DEF and the SDC files come from a new layout, and a
chip that placed the release outline takes none of them over. The LEF has the new
outline and pin places and the same layers. The netlist has the same ports
and RTL names, but its cells differ. The SDC files carry other reference
pins. The four Liberty models have the same pins and arcs as the release outline's,
and their clock-to-output tables have 13 loads where the release outline's have 7
(a point between each two), so a chip tool interpolates over half the
span.
