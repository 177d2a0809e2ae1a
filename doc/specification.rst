Llanfyllin-SSBS specification
=============================

Design
------

Llanfyllin-SSBS searches the SS/PBCH block candidates of an NR-U discovery
window. The modem has one instance. The receiver buffers the samples of a
window, and the FFT passes the PBCH and PBCH DMRS resource elements (REs) of
every candidate position to the block at up to two REs per cycle. This is
faster than real time, so the receiver can return to sleep early.

For each candidate the block correlates the DMRS with the sequences of the
eight i_SSB hypotheses of the configured cell, which are the eight values of
the three LSBs of the candidate index. It picks the hypothesis with the
largest metric and compares that metric with a programmable threshold. A
detected candidate is equalized into LLRs, with the correlation sums of the
winning hypothesis as channel estimates. The LLRs of each occasion are
descrambled and added into the entry of its QCL index, together with the
earlier occasions of the window that carry the same PBCH payload, and the
updated entry is streamed to the polar decoder. The decoder returns a CRC
verdict for each stream, and a pass can end the window.

Software configures a window over APB, starts it, and then reads one result
for each candidate decision, the counters of the window and the reason it
ended. The ports, registers and results are specified in the document
"Llanfyllin-SSBS interface". The chapter "Signal processing" below defines
every number that the block produces.

The block is hardened as one flat ASAP7 macro. Its top module, block and
sign-off level are all named ``ssbs``. The core clock ``clk`` runs at
1.2288 GHz (813.8 ps), ten times the 122.88 Msps sample rate, and the APB
clock ``pclk`` at 250 MHz, asynchronous to ``clk``. The block is planned at
about 50,000 placed standard cells beside six SRAM macros.

Units and pipeline
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance (module)
     - Work per cycle
   * - Ingest
     - ``u_ingest`` (``ssbs_ingest``)
     - one input beat, registered at the port, with DMRS beats passed to
       the lanes and data REs packed four to a buffer word
   * - DMRS generator
     - ``u_dmrs`` (``ssbs_dmrs_generator``)
     - four DMRS sequence bits of each of the eight hypotheses
   * - Correlator lanes
     - ``u_correlator/u_lane[0..7]`` (``ssbs_correlator_lane``)
     - two DMRS REs against the sequence of one hypothesis each
   * - Accumulator file
     - ``u_correlator/u_accumulator_file`` (``ssbs_accumulator_file``)
     - four reads and two writes of 40-bit entries, 16 entries in standard
       cells
   * - Metric
     - ``u_correlator/u_metric`` (``ssbs_metric``)
     - energies of the entries of one read (two entries), running argmax,
       threshold compare
   * - RE buffer
     - ``u_re_buffer`` (``ssbs_re_buffer``)
     - one 128-bit access in each of two halves
   * - Equalizer
     - ``u_equalizer`` (``ssbs_equalizer``)
     - one data RE (two LLRs), one buffer word every four cycles
   * - Combiner
     - ``u_combiner`` (``ssbs_combiner``)
     - two LLRs descrambled and added, one read-modify-write of a 64-bit
       word every four cycles
   * - LLR output
     - ``u_llr_output`` (``ssbs_llr_output``)
     - one 64-bit stream beat and one CRC verdict
   * - Search control
     - ``u_search_control`` (``ssbs_search_control``)
     - window, candidate and half state, occasion start, result records,
       status outputs
   * - APB registers
     - ``u_apb_registers`` (``ssbs_apb_registers``)
     - one APB access, in ``pclk``

The correlator module holds the lanes, the accumulator file, the metric and
a schedule (``u_correlator/u_schedule``) that issues the preloads,
write-backs and metric reads. The file keeps its own instance through
synthesis, so that the floorplan can fence it and its area and slack can be
reported.

Every kit cell and macro sits behind a wrapper. ``ssbs_sram_256x128`` and
``ssbs_sram_256x64`` hold the SRAM macros, ``ssbs_clock_gate`` holds
``ICGx1_ASAP7_75t_L`` with ``scan_en`` on its test enable,
``ssbs_synchronizer`` is two flops per bit, and ``ssbs_reset_synchronizer``
is two flops. Every unit has its own clock gate. Its enable comes straight
from flops and is held high while the unit is in reset, so that the
synchronous reset reaches every flop.

Data flow of a candidate
~~~~~~~~~~~~~~~~~~~~~~~~

A candidate arrives as 288 beats of two REs, the 72 DMRS beats first. The
ingest registers each beat at the port and passes each DMRS beat to the eight
lanes. In the same cycle the generator supplies four sequence bits of every
hypothesis. It restarts from its start states at the first beat of each
candidate, and a candidate that was cut short therefore cannot shift the
sequence of the next one. The start states of the eight DMRS sequences and of
the eight scrambling offsets are computed once after START, and beats are
accepted only once they are ready.

A lane multiplies both REs by the conjugate of its hypothesis's DMRS symbol,
which takes only a sign selection and an addition, and adds the result to a
running 20-bit I and Q sum for the current frequency segment. When the DMRS
leave a segment, the lane writes its sum back to the accumulator file. Before
it re-enters a segment that an earlier OFDM symbol started, it preloads that
entry through a read port. The file needs no clearing, because the first
visit of a candidate overwrites an entry. At 2 segments every beat lies in a
single segment. The lane can also split a beat between two sums, which is
needed only at 4 segments, where a beat in symbol 1 or 3 can hold REs of two
segments. With eight lanes on two write ports, a segment change costs four
write cycles.

The 216 data beats follow. The ingest packs four data REs and their segment
numbers into one 128-bit word and writes a word to the candidate's half of
the RE buffer every second beat, 108 words in all.

After the last DMRS beat the metric reads the file in hypothesis order, the
two entries of one hypothesis per cycle through two of the four read ports.
It forms I² + Q² for each entry, sums the segments of each hypothesis and
keeps the largest sum, the lowest hypothesis winning a tie. The winner's
metric is then compared with the threshold. Search control drives
``status_decision`` and sends a result record to the APB side. The winner's
two entries are read once more in a single cycle, registered at the edge of
the file, scaled by K_s of the chapter "Signal processing" and written into
the two estimate registers that the equalizer keeps for the candidate's
half. From then on the next candidate may overwrite the file. An undetected
candidate frees its half at once and produces no LLRs.

A detected candidate that has ended well formed becomes an occasion. Search
control forms its candidate index, QCL entry and payload group, and starts
the equalizer and the combiner on it together once both are free. The
equalizer reads one buffer word every four cycles and delivers the two LLRs
of one RE per cycle. The combiner descrambles them with the scrambling
sequence of the occasion's own hypothesis and adds them, eight at a time,
into a word of the QCL entry by read-modify-write, or restarts the entry.
When the occasion is complete, the LLR output streams the entry to the
decoder as 108 beats and counts the stream as unanswered until its verdict
returns.

Decision tail
~~~~~~~~~~~~~

The decision tail runs from the handshake of a candidate's last DMRS beat
(beat 72) at the input port to ``status_decision``. It is counted in clock
edges after the handshake edge, up to and including the edge that sets
``status_decision``. It must be at most 26 cycles without contention. At
2 segments it takes 18.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Register loaded
   * - 0
     - ingest
     - port register with beat 72 (the handshake edge)
   * - 1
     - ingest
     - DMRS bus register (REs, beat number, half)
   * - 2
     - lanes, schedule
     - sign-selected terms of the beat, segment controls of the beat
   * - 3
     - lanes
     - write-back register with the sum of the last segment, saturated to
       20 bits
   * - 4 to 7
     - lanes, file
     - entries of the last segment, lanes 2p and 2p + 1 in cycle 4 + p
   * - 4
     - metric
     - read addresses of hypothesis 0
   * - 5 to 12
     - file
     - two entries of hypothesis h in cycle 5 + h, at the fence edge
   * - 6 to 13
     - metric
     - squares of I and Q, reduced to four rows
   * - 7 to 14
     - metric
     - I² + Q² of each entry
   * - 8 to 15
     - metric
     - sums of entry pairs
   * - 9 to 16
     - metric
     - sum over the segments of hypothesis h
   * - 10 to 17
     - metric
     - running maximum, its hypothesis and the threshold compare
   * - 18
     - search control
     - ``status_decision``, ``status_detected``, ``status_hypothesis``

Hypothesis h is written in cycle 4 + floor(h / 2) and read in cycle 5 + h,
and every read follows the last write of its entries. Only the first
write-back cycle adds to the tail. The metric takes one hypothesis per
cycle, and the decision of hypothesis 7 is registered in cycle 17. The 18
cycles leave 8 cycles of the budget, and the workload run of the testbench
measures 18. The chapter "Sizing" gives the tail at other segment counts.

Throughput
~~~~~~~~~~

In sustained traffic of detected candidates the equalizer binds. It delivers
one data RE per cycle, which makes 432 cycles for the data REs of a candidate,
and its pipeline (buffer read, read register, two multiplier stages, sum, shift
and round, saturation) adds about 8 cycles of fill. A candidate may take at
most 450 cycles, which leaves 18 cycles for that fill and for the hand-over
between occasions, in which the combiner writes its last word, passes the entry
to the LLR output and takes the next occasion. The workload run of the
testbench measures 445 cycles per candidate.

The input side needs only 288 cycles per candidate at one beat per cycle.
While candidate n is equalized from one half of the RE buffer, candidate n + 1
is written into the other half, correlated during its first 72 beats and
decided 18 cycles after its last DMRS beat, well inside its 216 data beats.
The candidate after that needs the half that candidate n holds until its
equalization ends, and the ingest holds ``s_axis_re_tready`` low for about 160
cycles per candidate while it waits. The 108-beat stream of occasion n runs
beside the combining of occasion n + 1 when the decoder takes one beat per
cycle. A decoder that stalls the stream delays the next occasion and lowers
the throughput. A window of undetected candidates produces no LLRs and is
bound by the input at 288 cycles per candidate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size
     - Use
     - Words used
     - Read latency
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0 µm
     - RE buffer, one half each
     - 108 of 256
     - 1 cycle
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0 µm
     - LLR banks of the eight QCL entries
     - 216 of 256
     - 1 cycle

The six macros cover 5,618 µm². Each is a single-port SRAM with one access per
cycle. Read data appear at the macro output in the cycle after an enabled read,
218 ps after the clock edge, and only for that cycle. They are registered there
before any logic, and a unit sees the read data two edges after it issues the
read. Every macro input has 50 ps of setup and 50 ps of hold.

A half of the RE buffer holds one candidate. Word w (0 to 107) at address w
holds data REs 4w to 4w + 3, RE r of the word in bits [24r+23:24r] as
{Q, I}, and the segment of RE r in bits [96+3r+2:96+3r]. Bits above 107 are
zero. The ingest writes one half while the equalizer reads the other, and
search control never lets a write and a read reach the same half in one
cycle.

A QCL entry holds 108 words of eight LLRs. Word w of entry q lies in bank
w mod 4 at address 27q + floor(w / 4). The eight entries use addresses 0 to
215 of each bank. The combiner takes one word every four cycles, and
consecutive words lie in consecutive banks, which gives each bank one read
and one write in 16 cycles. The combiner has priority at a bank, and the
stream reads its words in the free cycles.

The kit provides the SRAM Liberty as a single typical view. It is used
unchanged at the SS and FF corners, with a 10% derate in sign-off. Every slack
on a path to or from a macro pin is therefore an estimate. The IR analysis adds
4 mW for each ``fakeram_256x128`` and 2.5 mW for each ``fakeram_256x64`` to the
power of the view, and its figures are estimates as well. The block's GDS holds
the macros as empty cells, because the kit has no layout for them. The kit's
simulation model ORs the write data into the stored word, unlike an SRAM, and
the testbench uses models of the macros that overwrite it.

Clocking and resets
-------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Units
   * - ``clk``
     - 813.8 ps (1.2288 GHz)
     -
     - every unit but the APB registers
   * - ``pclk``
     - 4.0 ns (250 MHz)
     - asynchronous to ``clk``
     - APB registers

Setup uncertainty is 25 ps on ``clk`` and 100 ps on ``pclk``, and hold
uncertainty is 8 ps on both. Timing uses 5% OCV on cells and nets.

The ``clk`` tree is built from its pin on the north edge. Clock wires are
estimated on M5, and the tree uses buffers of one threshold voltage. The port
registers of an interface must receive the clock within 40.7 ps of their mean
arrival, which is the larger of 5% of the period and 30 ps.

Every unit has its own clock gate, and the tree builder balances the
subtrees behind the 23 gates against each other and against the tree of the
ungated registers by delay buffers ahead of each. It does so before a
subtree's own depth is known, and in the build of commit 5a29758 the mean
arrivals of the subtrees spread from 290 to 368 ps at SS, while the
registers of one subtree lay within 35 ps of each other. That spread made
up most of the 96.6 ps of skew. Two subtrees came out late for a reason of
their own: the tree buffers of the accumulator file lie inside its fence,
and the legalizer pushed them to the fence edge because they belonged to no
group, which added about 50 ps. The flow therefore puts every tree buffer
inside the fence into the fence's group, and then moves each subtree to the
register-weighted mean arrival, either by taking the clock gate's input to a
net higher up the tree or by up to a few buffers of about 25 ps at that
input, until every subtree lies within 12.5 ps of the mean.

The tree of the ungated registers reaches the port registers on three edges
and came out with a spread of 108 ps of its own, its west branch through a
long-wire buffer to the RE input flops being the latest. It is therefore
split two buffer levels below its root, and each of its four parts is
balanced like a clock gate's subtree. A leaf buffer that drives registers
only and then lies more than 12.5 ps ahead of the mean gets delay at its
input. The first stage of the core reset synchronizer hangs on a branch net
of its own and stays about 90 ps ahead, which is harmless for a flop whose
data input is asynchronous.

The SRAM clock pins are left out while the tree is built, because the
builder would give them a tree of their own clocked well ahead of the
registers. Each SRAM then gets a buffer of its own on an ungated tree net,
chosen so that its clock arrives about 80 ps ahead of the register mean at
SS. With its pins on the register tree's leaves the SRAM clock came late,
and every address, data and enable pin needed about five hold buffers to
cover the 55 ps of hold after derate and the hold uncertainty. The lead
comes out of the SRAM input setup slack, which was at least 286 ps at SS,
and the read path from the SRAM outputs gains as much.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - START and configuration
     - ``pclk`` to ``clk``
     - four-phase request and acknowledge, each through a two-flop
       synchronizer, with the configuration held static while the request
       is high
   * - Records (results, counters, events)
     - ``clk`` to ``pclk``
     - four-phase request and acknowledge, each through a two-flop
       synchronizer, with the record (105 bits in release 1.3, 106 from
       release 1.4) held while the request is high
   * - Window active (``core_busy``)
     - ``clk`` to ``pclk``
     - level through a two-flop synchronizer
   * - Core in reset (``core_reset``)
     - ``clk`` to ``pclk``
     - level through a two-flop synchronizer
   * - APB in reset (``apb_reset``)
     - ``pclk`` to ``clk``
     - level through a two-flop synchronizer

Every path between the two clocks has a maximum delay of one core period
(813.8 ps) and no hold check. The data of a handshake is sampled at least
two destination cycles after its request, and this bound keeps every bit of
the data settled by then. The clocks are otherwise asynchronous.

The configuration lives in ``pclk`` and is written only while no window runs.
The core defers a START while a record is waiting or crossing and while an
accepted verdict is still being judged. A verdict accepted before the START is
therefore recorded in the old window, and every record of that window reaches
``pclk`` before the START ends. The core holds a new record, and
``crc_ready``, until the previous record has been acknowledged, which keeps
events that come close together from being lost or counted twice. The record
data registers have no reset and are loaded only while the request and the
synchronized acknowledge are both low. A core reset in the middle of a
handshake therefore cannot change data that ``pclk`` is capturing. While one
domain is in reset, the other treats the crossing as idle and clears its own
handshake state. The ``pclk`` copies of the window-active and core-reset flags
come out of an APB reset set, so the first access after it cannot start a busy
core.

A record carries the events DECISION, WINDOW_DONE, CRC_PASS and ERROR in bits
3 to 0, the decision, the window's counters, its end reason and its latest
pass in bits 104 to 4, and from release 1.4 the CRC_FAIL event in bit 105.
Each event bit tells of an event since the previous record was loaded, and
the ``pclk`` side sets ``IRQ_STATUS`` from these bits alone. A fail could not
be told from the counters, because after an APB reset alone the ``pclk``
side holds no earlier count to compare the next record with. A fail judged
while the APB side is in reset is dropped with its event and is counted in
``VERDICTS.FAILS`` by the next record.

Resets
~~~~~~

Both resets are active low and asserted asynchronously from outside.
``rst_n`` passes the reset synchronizer ``u_core_reset_sync`` in ``clk`` and
``presetn`` passes ``u_apb_reset_sync`` in ``pclk``. Each gives an
active-high reset that every flop of its domain takes synchronously. No flop
has an asynchronous reset pin. The synchronized reset is high from the second
edge after the pin falls and ends two edges after the pin rises. Every flop,
including those behind clock gates, takes its reset value at the third edge.

A core reset alone ends any window at once and cuts a stream in progress
without its last beat. It clears the valid bits of the QCL entries, the count
of unanswered streams and the stream tag, and drops records that have not yet
crossed. While it lasts, no port of the core accepts a transfer and the status
outputs are low. The APB side keeps its configuration, results and counters,
reports the core in reset, and ends a START that waits for the core with an
error.

An APB reset alone returns the registers to their reset values, holds ``irq``
low, and reports the core as busy and in reset until the core's state has
crossed. The core finishes its window with the configuration it sampled. It
drops its records while the APB side is in reset and keeps ``crc_ready``
high for verdicts as if the records had been taken.

The outcome of each reset at the ports is specified in "Llanfyllin-SSBS
interface", section "Resets".

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Port delays
   * - ``func``
     - ``clk`` 813.8 ps, ``pclk`` 4.0 ns, asynchronous
     - ``scan_en`` = 0
     - as in the chapter "Timing budget"
   * - ``shift``
     - ``clk`` and ``pclk`` both 10 ns from the tester, timed as one clock
     - ``scan_en`` = 1
     - 4.0 ns in and out on every port

Both modes are closed for setup at SS (0.63 V, 100 °C) and for hold at SS
and FF. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.
In shift the clock gates are held open through their test enable, and chains
that pass between ``pclk`` and ``clk`` flops do so through lockup latches.

The flow times one merged constraint set in which ``scan_en`` is left free,
so that hold on the shift paths behind the clock gates is repaired together
with the functional paths. Sign-off fixes ``scan_en`` by case analysis in
each mode.

Floorplan
---------

Outline
~~~~~~~

The outline was derived once, at RTL freeze, from the synthesized netlist.
At 2 segments the standard cells covered 9,010 µm² once every flop is a scan
flop, the taps 116 µm² and the six macros 5,618 µm², 14,744 µm² in all. At
52% utilization the core needed 28,354 µm², which at a width to height of
1.5:1 is 206.2 x 137.5 µm. Snapped to the site grid of 0.054 x 0.270 µm the
core is 206.55 x 137.70 µm (28,442 µm², 51.8%). The die adds a margin of
2.16 µm (eight rows) on every side for the pins, 210.87 x 142.02 µm
(29,948 µm²). The plan estimated 7,000 µm² of cells and a core of about
192 x 128 µm, and the larger count of the built RTL moved the outline by the
same ratio.

From freeze on these figures are fixed. The floorplan takes the core and die
as given, so a later netlist changes only the utilization, which the
floorplan report gives against the fixed outline.

Data enter in the west and leave in the east, in two bands. The south band
holds the LLR path from the RE buffer through the equalizer to the LLR banks.
The band above it holds the correlator from the lanes through the file to the
metric, with the LLR output at its east end. The ingest, the DMRS generator,
search control and the APB registers lie along the north edge.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (µm)
     - y (µm)
     - Contents
   * - RE buffer
     - 0 to 48
     - 0 to 84
     - both halves and their address, write and read registers
   * - Ingest
     - 0 to 50
     - 86 to 128
     - beside the RE input pins, above the RE buffer
   * - Equalizer
     - 50 to 90
     - 0 to 44
     - between the RE buffer and the LLR banks
   * - Lanes
     - 50 to 88
     - 46 to 108
     - two columns of four
   * - DMRS generator
     - 50 to 88
     - 108 to 128
     - above the lanes
   * - Accumulator file
     - 88 to 133
     - 46 to 108
     - inclusive fence
   * - Metric
     - 133 to 165
     - 46 to 110
     - fed from the read registers at the fence edge
   * - Search control
     - 88 to 133
     - 108 to 128
     - beside the status pins
   * - LLR banks and combiner
     - 91 to 192
     - 0 to 44
     - two facing pairs of banks, combiner logic in their channels
   * - LLR output
     - 165 to 192
     - 46 to 110
     - port flops at the east pins
   * - APB registers
     - 133 to 192
     - 110 to 128
     - beside the APB pins

Coordinates are in the core. The accumulator file's fence is sized from the
cell area of the file, so that the file's cells fill at most 60% of it at the
start, and it is never smaller than its region above, 45 x 62 µm (2,790 µm²).
At 2 segments the file's 16 entries are estimated at about 840 µm², half the
1,680 µm² of 32 entries at 4 segments. The fence then keeps its 2,790 µm² and
starts about 30% full, and the usual growth of 8 to 24% through repair and
clock tree takes the file to 33 to 37%. The fence is inclusive. The file's
cells must lie inside it, and other cells may use its free room, so the repair
and clock buffers of the file's nets can be placed beside the cells they
drive.

Macros
~~~~~~

Macros are placed by a script that finds them by instance query. They sit
flush with the core edge, on the manufacturing grid, with a halo of 2 µm,
and are never rotated (R0 or MY). The SRAM pins lie on M4 along the left
edge of the macro in R0, and a mirrored macro has them on its right edge.

The two RE buffer halves face each other across a 14 µm channel. Half 0 (MY)
lies at x 0 to 16.72 µm against the west edge and half 1 (R0) at x 30.72 to
47.44 µm, both at y 0 to 84 µm, with their address, write and read
registers in the channel. The four LLR banks form two facing pairs (MY, R0)
along the south edge between x 91 µm and the east edge, each pair around a
12 µm channel that holds the combiner logic for its banks. Soft blockages
keep the placer out of the mouths of the channels, and each SRAM input
keeps room for about five hold buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Place
     - Layer
   * - RE input (``s_axis_re_*``)
     - 57
     - west
     - y 86 to 128 µm
     - M4
   * - Decoder (``m_axis_llr_*``, ``crc_*``)
     - 93
     - east
     - y 46 to 110 µm
     - M4
   * - APB (``apb_*``) and ``irq``
     - 89
     - north
     - above the APB registers
     - M5
   * - Status (``status_*``)
     - 6
     - north
     - above search control
     - M5
   * - Clocks and resets
     - 4
     - north
     - ``clk`` and ``rst_n`` beside the status pins, ``pclk`` and
       ``presetn`` beside the APB pins
     - M5
   * - Scan (``scan_*``)
     - 25
     - south
     - between the RE buffer and the LLR banks
     - M5

Pins are placed by prefix, grouped by interface and in bit order. Pins on
the west and east edges use the horizontal layer M4 and pins on the north
and south edges the vertical layer M5.

Power grid
~~~~~~~~~~

The standard cell rows have M1 and M2 rails. Straps on M5, M6 and M7 at a
coarse pitch connect them upwards, with via cut pitches that meet the V6 and
V8 spacing rules. Straps on M8 and M9 carry the supply across the block and
form its power pins. The SRAM grids join their M4 rails from M5. Tap cells
stand every 25 µm or less, in the short rows beside the macros as well.
Signals route on M1 to M7.

Static IR drop may reach 3% of the supply on each rail (VDD and VSS),
measured from the block's M8 and M9 pins. The macros are assumed to draw
2.5 mW for each ``fakeram_256x64`` and 4 mW for each ``fakeram_256x128``,
18 mW in all, on top of the power in their Liberty view, which is stricter
than the assumption alone. The standard cells draw the power of the
workload's activity. The block is flat, so its own grid takes the whole 3%.
The drop of the chip grid above the pins adds to it and is budgeted at the
chip level, as the integration notes describe.

Timing budget
-------------

Logic per stage
~~~~~~~~~~~~~~~

A scan flop ``SDFHx1`` (LVT, SS) has 73 ps from clock to output and 25 ps of
setup. With 5% OCV on the data path and 25 ps of setup uncertainty, a stage
with 600 ps of logic and wire uses

   1.05 x (73 + 600) + 25 + 25 = 757 ps

of the 813.8 ps period. The remaining 57 ps cover the clock-path derate,
about 10 ps where launch and capture clocks split 100 ps above the leaves,
and the skew between launching and capturing flops. At 650 ps of logic the
same sum reaches 809 ps and leaves nothing for the clock. Every stage is
therefore limited to 600 ps of logic and wire at SS before derates, and
multipliers and squarers take two or three stages. SLVT cells may make up
at most 28% of the cells.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
     - Left in the block
   * - RE input
     - ``clk``
     - 325 ps in and out
     - 489 ps
   * - Decoder
     - ``clk``
     - 530 ps in and out
     - 284 ps
   * - Status
     - ``clk``
     - 400 ps out
     - 414 ps
   * - ``irq``
     - ``pclk``
     - 400 ps out
     - 3.6 ns
   * - APB
     - ``pclk``
     - 1.8 ns in and out
     - 2.2 ns

On an input, setup and uncertainty come off the time left in the block,
which leaves 439 ps at the RE input and 234 ps at the decoder for the input
buffer and the wire to the port flop. On an output, the clock insertion
delay of the port flop, its clock to output and the wire to the pin share
the time left less the uncertainty, which is 259 ps at the decoder. Each
decoder port therefore has one flop and one buffer between its pin and any
logic, and its flops sit at the east pins. ``m_axis_llr_tready`` is the one
input without a port flop. It selects between holding and loading at the
74 output flops of the stream, and its 234 ps cover a small buffer tree and
the select of each flop. APB accesses leave 2.1 ns after uncertainty for
the address decode and the read multiplexer.

Memories and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the 10% derate the SRAM clock to output becomes 240 ps and setup and
hold become 55 ps. The register behind a macro output then has about 520 ps
for the wire, and the hold buffers at a macro input must supply 55 ps plus the
hold uncertainty at FF.

The accumulator file is the likely home of the critical paths and of
congestion. Four 16:1 read multiplexers of 40 bits and the write data of
eight lanes meet beside it. A read is one stage from an entry flop through
its multiplexer to the read register at the fence edge. A write is one stage
from the lane's output register through the write port's selection to the
entry flop. The cell area of the file and its worst read and write slack
are reported from the routed database.

Threshold voltages
------------------

Three flavours of the kit's cells are used. They share footprints and pins
and differ only in their implant layers, so a cell can be exchanged for its
twin of another flavour in the routed database without touching a wire.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Suffix
     - Use
     - ``BUFx2`` leakage, TT
     - ``BUFx2`` leakage, SS
   * - RVT
     - ``_R``
     - leakage recovery, and hold repair in the timing ECO
     - 0.14 nW
     - 1.5 nW
   * - LVT
     - ``_L``
     - synthesis, clock tree, repair
     - 1.4 nW
     - 11.1 nW
   * - SLVT
     - ``_SL``
     - setup repair
     - 13.7 nW
     - 71.3 nW

SLVT cells may make up at most 28% of the cells. RVT and LVT have no cap.

Synthesis and every repair up to the ECO stage use LVT and SLVT. In the ECO
stage a hold path on which no SLVT cell is left to slow takes the RVT twins
of its LVT cells, the launching register among them, where setup at SS does
not get worse; a scan input wired straight from the register before it has
no other cell to slow. After the
ECO stage, the recovery stage exchanges cells for their twins of the next
higher threshold voltage wherever setup slack allows. SLVT cells go to LVT
first, because each step cuts a cell's leakage about tenfold and an SLVT
cell therefore saves ten times as much as an LVT one for the same slack.
LVT cells, including those just taken from SLVT, then go to RVT. Cells are
tried in batches from the most slack down, and smaller batches retry the
cells that a larger one gave back.

The following cells keep their flavour:

- every buffer, inverter and clock gate of the ``clk`` and ``pclk`` trees,
  dummy loads included, because a swap there moves insertion delay and
  skew;
- every cell on the net of a block pin, among them the port buffers, so
  that the drive of the outputs, the load limits and the arcs of the timing
  models stay as they were;
- the SRAM macros, tap and fill cells;
- any cell on a path whose setup slack at SS would fall under the guard.

A swap is undone where it leaves a cell with less than 3 ps of hold slack at
FF and less than it had before, where a pin of the net that the cell drives
passes 90% of the 320 ps slew limit, or where any path through the cell ends
under the guard. The swaps are chosen in one session of the flow's merged
constraints, which time the scan paths into SI within the core period as
well, and made on a fresh copy of the ECO database. The choosing session
keeps 18 ps rather than 16, because a fresh session after the swaps read
some paths up to 1.2 ps lower. There the port budgets start at another
register near the new mean clock arrival, and the clock leaves carry flops
of the other flavour. The recovered database
is then checked swap by swap in the func and shift modes and in the merged
constraints, and its DEF is compared with the ECO stage's, which it may
differ from only in master names.

Guard
~~~~~

Every path through a swapped cell must keep at least 16 ps of setup slack
at SS, 2% of the core period, in both modes and at the ports. The guard is
the sum of three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
     - Reason
   * - ECO setup margin
     - 3
     - A recovered path ends no closer to failing than a path that the ECO
       stage repaired.
   * - Later metal change
     - 5
     - Hold at FF moved by 5.3 ps between global route and extraction.
       Rerouting beside a recovered path in a later metal-only change can
       move its coupling by as much in the slow direction.
   * - Higher threshold voltage
     - 8
     - The 5% derate was set for LVT and SLVT. At the 0.63 V of SS a cell of
       higher threshold voltage has less overdrive, so its delay varies more
       with threshold voltage and with supply drop (up to 3% of the supply).
       One more percent on a path of a full period is 8 ps.

Hold only gains from slower data paths, but a register's own hold time and
clock pin load differ between flavours, which the hold rule above covers.

Scan
----

Every flop except the synchronizer and reset synchronizer flops is a scan
flop (``SDFH``). The functional flops are exchanged for scan flops in the
database after floorplanning. The flops form 12 chains, each within 5% of
the mean length (641 flops at 2 segments), stitched by location after global
placement from ``scan_in[i]`` to ``scan_out[i]``. The scan ports sit on the
south edge. The RTL ties ``scan_out`` low, and stitching connects it.

Where a chain passes between ``pclk`` and ``clk`` flops, a ``DLLx1`` lockup
latch follows the last flop of the launching domain. It is clocked by that
domain's clock and is transparent while the clock is low, so the first flop
of the other domain sees the data for half a cycle longer and the skew
between the two trees cannot break hold in shift.

``scan_en`` drives the scan enable of every flop and the test enable of
every clock gate, which keeps the gated clocks running during shift. It is
buffered so that it meets the Liberty slew limit at 100 MHz.

The chain order is written as a scan DEF. The flops between two domain
changes form a segment that placement may reorder, and each lockup latch
keeps its place between its two segments.

In the shift mode the hold checks into the first stage of every two-flop
synchronizer are cut, as in the func mode. This is safe because those flops
lie on no chain: while ``scan_en`` is high every chain flop loads its scan
input, so no shifted bit depends on a synchronizer's value, and a hold miss
at a first stage can change only that stage's own content, which shift
never reads. The scan shift simulation of the hand-off netlist
(``make check-scan-shift``) holds the output of every first stage unknown
for the whole shift and requires every chain to deliver its pattern with no
unknown bit, so a chain that read a first stage would fail it.

Every other path between the two clocks keeps its hold check in the shift
mode, because both clocks then come from the tester with aligned edges. The
flow's merged constraints check hold on these paths in the same way, so the
hold repair of every stage covers them. Without it the configuration
registers missed hold into the core's sampled copy by up to 16 ps at FF.

Functional ECO of release 1.4
-----------------------------

Release 1.4 added the CRC-fail interrupt to the routed release 1.3 database
without rebuilding it. The change is a patch (``eco/crc_fail_irq.patch``)
that ``make`` applies to a copy of the RTL, bench and model under
``build/eco``, since the RTL in ``rtl/`` keeps the function of release 1.3.
From release 1.5 both outlines are laid out anew from that patched copy, and
the ECO stage below is no longer part of the build. Its scripts stay in the
tree (``flow/irq_eco*.tcl``, ``scripts/def_nets.py``,
``tests/bad_inputs/eco.sh``) and run from commit cb014f2, where ``make
eco-signoff`` builds and signs off release 1.4.

The ECO stage (``flow/irq_eco.tcl``) reads ``recover.odb`` and finds every
net it joins from the cones of the bits that already exist: IRQ_STATUS and
IRQ_ENABLE bit 3, the CRC_PASS event and record bit, the write decode of
both registers, the word select of the read data, and the ``irq`` register.
It adds four scan flops and their gates under the names of the RTL's
hierarchy.

.. list-table::
   :header-rows: 1

   * - Logic
     - Cells
     - Next to
   * - CRC_FAIL event in ``clk``
     - ``event_crc_fail`` flop, OAI21, AND2
     - the CRC_PASS event (``events[2]``)
   * - record bit 105
     - ``record_data[105]`` flop, NAND2, OA21, INV
     - record bit 3
   * - IRQ_STATUS bit 4
     - flop, INV, OA21, AO21, AND2
     - IRQ_STATUS bit 3
   * - IRQ_ENABLE bit 4
     - flop, INV, NAND2, OA211
     - IRQ_ENABLE bit 3
   * - ``irq``
     - NOR2, OR2 ahead of the reset gate
     - the ``irq`` register's input gate
   * - read data bit 4
     - AO22, NOR2, OR2
     - the gate of ``apb_prdata[4]``

Each flop takes the clock net, scan enable and chain place of its neighbour,
so the tree gains four sinks and no cell, and each chain keeps its domains
and length within one flop. Every new cell is RVT, the highest threshold
voltage, and is checked against the 16 ps guard of "Guard" above in the func,
shift and merged constraints.

Each new cell goes into the nearest span of fill next to its counterpart.
Only the fill in that span is removed and no other cell moves. A span in
which the cell would sit on the M1 shapes or M1 vias of another net, or put
its own M2 under another net's M2, is not taken, since it would short. A
span whose pins would lie under the M2 wires of other nets counts 5 µm
further away per wire, because those wires stay and can leave a pin with no
access.

Only the touched nets lose their wires. A scratch session reads the edited
DEF. Routed nets with wires within 2 µm of the pins of a touched net stay as
they are, and every other routed net becomes special wiring of its own
shapes, which the detailed router cannot move. The router then routes the
touched nets and may move a nearby net that is in its way. The wiring of the
touched nets, and of the nearby nets that moved, is written into the edited
database with the wire encoder, so every other net keeps its wires exactly.
A database read back from the routed DEF instead timed differently, with the
wire delays of many nets at zero. The router's own checker then runs over
the routed area of that database. A net that a violation joins to a changed
net is released, and the route runs again with it, for at most four rounds.
``scripts/def_nets.py compare`` lists every net whose wiring differs from
release 1.3 and fails on a net that the stage did not route.

Compact derivative
------------------

Release 1.5 adds a derivative for a second chip, whose slot for the block is
a square of at most 160.0 x 160.0 µm, 14.5% less area than the 210.87 x
142.02 µm of the release outline. It has the function of release 1.4, with
IRQ_STATUS and IRQ_ENABLE bit 4, and is a new layout, synthesized from the
patched RTL of ``build/eco`` and taken through every stage of the flow. The
clocks, modes, corners, uncertainties, derates, port budgets, threshold
voltage rules, IR limit, routing layers, scan chains and bench figures are
those of the release. The slot takes the place of the release outline's two
targets, 52% utilization at the start and 1.5:1, so the derivative's outline
is square and its utilization is what the slot gives.

``make CONFIG=compact`` runs the release's stage scripts in
``build/ssbs_compact``. The plan file ``flow/plans/compact.tcl`` holds what
differs: the outline, the macro places, the fence, the pin places, the
floorplan check's targets, the SRAM grid's M7 straps and one setting of the
clock tree. The release's
plan, ``flow/plans/release.tcl``, holds the values of releases 1.0 to 1.4,
and its floorplan is the same database as before. The derivative is signed
off by ``signoff/ssbs_compact.toml``, whose limits are the release's with the
die width and height at most 160.0 µm in place of the die area.

Synthesis
~~~~~~~~~

The release synthesis keeps every module as a boundary (``SYNTH_HIERARCHICAL``
with no minimum size), so that the accumulator file can be fenced and
reported by name. Yosys then neither carries a constant on a module's input
into the module nor removes the logic behind an output that no parent reads.
In the release netlist such logic is held by tie cells, for example the
unused half of the accumulator file's third read multiplexer, or drives
nothing. The derivative's synthesis removes it in three steps, and every
module and instance keeps its name:

* ``SYNTH_OPT_HIER`` makes the coarse pass of ``synth`` optimize across the
  kept boundaries. Constants that are constants in the RTL reach the module
  that reads them, for example the unused ``scramble_x1`` input of the
  combiner and six lane inputs that the schedule holds at zero.
* ``flow/synth_hier.tcl`` runs the ORFS synthesis script with two more rounds
  of ``opt -hier`` after the fine pass. Constants that appear only once adders
  and ROMs are mapped to gates, such as bit 9 of the file's read address,
  come after the coarse pass, so without these rounds the logic behind them
  stays.
* The floorplan stage removes cells that drive nothing
  (``eliminate_dead_logic``). Synthesis keeps the ports of every module, so
  an output that no parent reads is still driven, mostly by a tie cell
  through a port buffer.

.. list-table::
   :header-rows: 1

   * - Netlist of the patched RTL
     - Cells
     - Standard-cell area (µm²)
     - Accumulator file cells
   * - Release settings
     - 68,226
     - 8,489.1
     - 7,804
   * - ``SYNTH_OPT_HIER``
     - 67,319
     - 8,375.6
     - 7,804
   * - ``SYNTH_OPT_HIER`` and ``flow/synth_hier.tcl``
     - 64,995
     - 8,146.9
     - 6,384
   * - the same, after the floorplan removes 599 unloaded cells
     - 64,396
     - 8,103.2
     - 6,384

Areas are Liberty areas without the SRAMs, from ``scripts/module_area.py``
and the floorplan log of the development build. The record of release 1.5
gives them by unit.

Outline
~~~~~~~

Less the pin margin of 2.16 µm (eight rows) on every side, the core may be
155.68 µm on a side. Snapped down to the site grid of 0.054 x 0.270 µm it is
2,882 sites by 576 rows, 155.628 x 155.520 µm (24,203 µm²), and the die is
159.948 x 159.840 µm (25,566 µm²). The derivative's netlist covers 8,666 µm²
of cells once every flop is a scan flop, the taps 103 µm² and the six macros
5,618 µm², 14,386 µm² in all, so the floorplan starts at 59.4%. The release
netlist's 9,052 µm² of scan cells would start at 61.1%.

The release floorplan does not fit the square. Along the south edge the RE
buffer with its channel takes 47.4 µm and the four LLR banks in two facing
pairs about 91 µm, 138 of the core's 155.6 µm, which would leave about 13 µm
for the scan pins and the equalizer's path between them. The derivative
keeps the RE buffer in the south-west corner and stands the two LLR pairs at
the east edge, one in the south-east and one in the north-east corner, with
the decoder pins between them. Data still enter in the west and leave in the
east. The equalizer lies along the south edge between the RE buffer and the
south-east pair, the correlator in the middle band from the lanes through
the file to the metric, the LLR output between the two pairs at the decoder
pins, and the DMRS generator, search control and APB registers along the
north edge west of the north-east pair.

Regions
~~~~~~~

Only the accumulator file is fenced. The other units are placed freely, and
the table gives where global placement put 80% of each unit's cells (10th to
90th percentile) in the development build.

.. list-table::
   :header-rows: 1

   * - Unit
     - x (µm)
     - y (µm)
     - Lies
   * - RE buffer
     - 0 to 47
     - 0 to 84
     - both halves, registers in their channel
   * - Ingest
     - 2 to 24
     - 49 to 126
     - beside the RE input pins, above the RE buffer
   * - Equalizer
     - 28 to 103
     - 4 to 36
     - along the south edge, into the RE buffer's channel
   * - Lanes
     - 17 to 71
     - 38 to 126
     - west of the file
   * - Accumulator file
     - 75.5 to 120.5
     - 47 to 109
     - inclusive fence
   * - Metric
     - 72 to 135
     - 62 to 128
     - north and east of the file
   * - DMRS generator
     - 7 to 134
     - 103 to 152
     - along the north edge, most of it in the north-west
   * - Search control
     - 77 to 106
     - 128 to 152
     - beside the status pins
   * - APB registers
     - 42 to 92
     - 138 to 153
     - under the APB pins
   * - Combiner
     - 125 to 140
     - 20 to 107
     - in the channels of both LLR pairs and between them
   * - LLR output
     - 130 to 154
     - 50 to 109
     - port flops at the east pins

Coordinates are in the core. The fence has the release's size and shape,
2,793 µm² (44.98 x 62.10 µm), and is centred at (98, 78) µm, between the
lanes to its west and the metric and LLR output to its east and clear of the
halos of both LLR pairs. The file's cells fill 35.3% of it at the start.

Macros
~~~~~~

The macros keep the release's rules: placed by instance query, flush with the
core edge, on the manufacturing grid, with a halo of 2 µm, never rotated, and
facing pairs whose pins share one channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (µm)
     - y (µm)
   * - ``u_re_buffer/u_half0/u_ram``
     - MY
     - 0 to 16.72
     - 0 to 84
   * - ``u_re_buffer/u_half1/u_ram``
     - R0
     - 30.72 to 47.44
     - 0 to 84
   * - ``u_combiner/u_bank0/u_ram``
     - MY
     - 110.188 to 126.908
     - 0 to 42
   * - ``u_combiner/u_bank1/u_ram``
     - R0
     - 138.908 to 155.628
     - 0 to 42
   * - ``u_combiner/u_bank2/u_ram``
     - MY
     - 110.188 to 126.908
     - 113.52 to 155.52
   * - ``u_combiner/u_bank3/u_ram``
     - R0
     - 138.908 to 155.628
     - 113.52 to 155.52

The RE buffer's channel is 14 µm and each LLR pair's 12 µm, as in the
release. The south pairs' channels open north and the north-east pair's
opens south, each mouth under a soft blockage. The north-east pair's origin
lies on the M4 track grid like the others, so the SRAM pins are on track.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Place (µm, core)
     - Layer
   * - RE input (``s_axis_re_*``)
     - 57
     - west
     - y 88 to 152
     - M4
   * - Decoder (``m_axis_llr_*``, ``crc_*``)
     - 93
     - east
     - y 46 to 110, between the LLR pairs
     - M4
   * - Clocks and resets ``clk``, ``rst_n``
     - 2
     - north
     - x 44 to 48
     - M5
   * - Status (``status_*``)
     - 6
     - north
     - x 50 to 56
     - M5
   * - APB (``apb_*``), ``irq``, ``pclk``, ``presetn``
     - 92
     - north
     - x 60 to 106, west of the north-east LLR pair
     - M5
   * - Scan (``scan_*``)
     - 25
     - south
     - x 50.4 to 107.2, between the RE buffer and the south-east pair
     - M5

Power grid
~~~~~~~~~~

The core grid has the release's layers, widths, pitches and offsets, so the
M8 and M9 supply pins lie on the same 27 µm pitch and the straps cross the
square in the same way. The SRAM grid adds M7 straps over each macro: a
``VSS`` and ``VDD`` pair every 10.8 µm, 0.544 µm wide and 0.096 µm apart,
the first ``VSS`` strap 1.0 µm from the macro's west edge, so each macro of
16.72 µm width has two pairs of its own. They join the core grid's M6 straps
below and its M8 straps above, and take the place of the core M7 straps over
the macros. The plan file sets them (``plan(sram_m7_straps)``); the release
outline has none.

The straps follow the path of a macro's current. The SRAM grid's M5 straps
bring it from the macro's M4 rails to the core grid's M6 straps. The core M7
straps repeat every 21.6 µm, more than a macro's width, so without the SRAM
grid's own a macro lies under at most one core M7 strap of each net: the
north-east LLR SRAM would have its ``VSS`` strap at its east edge and the
next one 6.3 µm beyond its west edge, and its current would run along the
thin M6 straps. At the derivative's power density that path takes the drop
at the LLR SRAMs to the 3% limit. OpenROAD's grid analysis on the
derivative's placed database, with the macros' assumed power added and one
activity at every input (a probe for comparison, not a sign-off figure),
puts the LLR SRAMs' worst drop at 22.8 mV without the straps and 12.5 mV
with them; shifting the M8 and M9 straps by 3 µm instead changes it by less
than 2 mV either way. The straps lie above the cells, and the placement is
the same with and without them. In the sign-off run of the release 1.6
build the worst static drop is 2.28% on ``VSS`` and 2.19% on ``VDD``
(estimate), both at standard cells, against the limit of 3%
(runs/release_1_6.rst).

Clock tree
~~~~~~~~~~

In the release tree the first stage of the core reset synchronizer hangs on
an upper branch of the register tree, a net that also drives tree buffers,
83 ps ahead of the mean, and sets the sign-off skew of 106.1 ps. The tree
stage gives delay only to leaf buffers, whose nets drive registers alone,
so such a register keeps its early arrival. In the derivative's tree the
registers of an upper branch that come more than half a step (12.5 ps)
ahead of the register mean move to a leaf buffer of their own on that net,
with delay buffers ahead of it for the rest of the difference. The release
tree keeps its build, so release 1.3's figures stay as they are.
``make clocks`` fails on the derivative where a reset synchronizer is the
earliest or the latest ``clk`` register (``SKEW_EXCLUDED``), so the skew is
set by functional registers.

Timing ECO and models
~~~~~~~~~~~~~~~~~~~~~

The interface budgets refer to the register nearest the mean clock arrival
(``at_mean_arrival``), which is chosen when the SDC is read. The
derivative's timing ECO reads the extracted parasitics first, so that the
register is the one that sign-off chooses. Its timing models carry a
clock-to-output point between each two of the tool's, 13 loads from 1.44
to 92.16 fF, timed like the others.

Sizing
------

SEGMENTS, the number of frequency segments per hypothesis, sets the size of
the correlator. Any value from 2 to 6 is allowed, and the one whose cell
count lies nearest the estimate of 50,000 placed cells is used. It is set
once, after the first synthesis and before RTL freeze, because the outline is
fixed at freeze.

The first synthesis at 4 segments gave 87,341 cells (10,482 µm² of cells
beside 5,618 µm² of macros), and a trial at 2 segments gave 69,426 cells
(about 8,400 µm² of cells). SEGMENTS is therefore 2.

The requirements estimate about 50,000 placed cells. No setting reaches it,
because the lanes and the equalizer do not scale with SEGMENTS. The
synthesis of the frozen RTL at 2 segments gives 68,224 cells, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Scales with SEGMENTS
   * - Eight correlator lanes
     - 22,072
     - no
   * - Equalizer
     - 8,690
     - no
   * - Accumulator file
     - 7,802
     - yes
   * - Metric
     - 7,408
     - partly
   * - DMRS generator
     - 4,784
     - no
   * - Combiner
     - 4,630
     - no
   * - APB registers
     - 4,429
     - no
   * - LLR output
     - 3,586
     - no
   * - Ingest
     - 1,930
     - no
   * - Search control
     - 1,809
     - no
   * - RE buffer
     - 585
     - no
   * - Correlator glue, schedule, synchronizers, clock gates
     - 499
     - no

The lanes alone hold a third of the cells, and the equalizer, DMRS
generator and combiner together another quarter, so even a file and metric
of no size would leave about 53,000 cells. The flow then adds cells by
design. Placement repair takes out about 1,560 of the synthesis buffers and
adds 257 port buffers (66,667 cells after detailed placement), the clock
tree adds about 1,760 buffers, and hold repair about 1,800 buffers once the
SRAM clocks lead the registers. Routing repair adds about 130, and the ECO
swaps cells without adding any.
The corrected estimate of placed cells at 2 segments is therefore 70,000,
and the project's own placed-cell target holds the placed count to it within
+10%. The figures come from the detail and clock-tree stages of the build
that preceded the release run, and the release build reproduced them
exactly.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - File entries
     - Read multiplexer
     - DMRS counts N_s
     - Shortest run (beats)
     - Decision tail (cycles)
     - Estimate copy (cycles)
   * - 2
     - 16
     - 16:1
     - 72, 72
     - 6
     - 18
     - 1
   * - 3
     - 24
     - 24:1
     - 52, 40, 52
     - 6
     - 18
     - 1
   * - 4
     - 32
     - 32:1
     - 42, 30, 30, 42
     - 6
     - 18
     - 1
   * - 5
     - 40
     - 40:1
     - 36, 24, 24, 24, 36
     - 6
     - 21
     - 2
   * - 6
     - 48
     - 48:1
     - 30, 22, 20, 20, 22, 30
     - 1
     - 23
     - 2

The file holds eight entries of 40 bits per segment. Its area grows with
SEGMENTS, from about 840 µm² at 2 to about 1,680 µm² at 4 and 2,520 µm² at 6.
The fence is sized so that the file fills at most 60% of it at the start, and
never below the 2,790 µm² of its region. It keeps that size at 2 and 3
segments and grows to about 4,200 µm² at 6.

Up to 4 segments the metric reads the entries of one hypothesis per cycle,
through SEGMENTS of its four read ports. It needs eight read cycles, and the
tail is 18 cycles. Above 4 segments it reads four entries per cycle in entry
order and needs 2 x SEGMENTS read cycles. The entries of a hypothesis can
then span two reads, and a further register stage joins the two partial
sums, which makes the tail 11 + 2 x SEGMENTS cycles. The estimate copy takes
one cycle for every four entries of the winner, and the equalizer keeps
SEGMENTS estimates for each half.

The lanes are the same at every setting, except for their write-back. A run
of at least 6 beats in one segment covers the four write cycles of a segment
change. At 6 segments symbol 2 has runs of a single beat (subcarrier groups
10 and 11, and 48 and 49), so write-backs fall due faster than the two ports
take them. Above 4 segments each lane therefore has a write-back queue of
three sums, and the ingest stalls while a queue is full. Up to 4 segments a
lane holds one sum for write-back. Only at 4 segments does a beat hold REs
of two segments, because a segment holds an odd number (15) of subcarrier
groups.

Signal processing
-----------------

This chapter defines every number that the block produces. The reference
model (``model/``) implements it, and the RTL matches the model bit for bit.
All values are two's complement integers. ``sat(x, b)`` limits x to the range
of a b-bit signed value, and ``sat127(x)`` limits x to -127 to 127. A right
shift by s with round half up is ``(x + 2^(s-1)) >> s`` for s > 0 and x
itself for s = 0, where ``>>`` is an arithmetic shift (floor division by
2^s).

Sequences
~~~~~~~~~

The Gold sequence c(n) of 38.211 clause 5.2.1 is used throughout:
c(n) = x1(n + 1600) XOR x2(n + 1600), with x1(n + 31) = x1(n + 3) XOR x1(n),
x1(0) = 1, x1(1) to x1(30) = 0, x2(n + 31) = x2(n + 3) XOR x2(n + 2) XOR
x2(n + 1) XOR x2(n), and x2(0) to x2(30) the bits of c_init, LSB first.

The DMRS sequence of hypothesis i (0 to 7) uses
c_init = 2^11 (i + 1) (floor(N_ID / 4) + 1) + 2^6 (i + 1) + (N_ID mod 4).
DMRS RE m (0 to 143) carries the QPSK symbol of bits c(2m) and c(2m + 1).

The PBCH scrambling sequence uses c_init = N_ID. An occasion detected with
hypothesis h descrambles LLR i (0 to 863) with c(i + 864 h).

Resource elements and segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Subcarrier k (0 to 239) belongs to group g = floor(k / 4), and group g to
segment floor(g * SEGMENTS / 60). SEGMENTS is 2, and groups 0 to 29 form
segment 0 and groups 30 to 59 segment 1. Since every segment boundary
falls on a group boundary, the segment of an RE does not depend on the DMRS
offset v = N_ID mod 4.

DMRS RE m lies in group m for m below 60 (symbol 1), m - 60 for m from 60 to
71 and m - 72 + 48 for m from 72 to 83 (symbol 2), and m - 84 from 84
(symbol 3). Data RE n lies in group floor(n / 3) for n below 180 (symbol 1),
floor((n - 180) / 3) for n from 180 to 215 and floor((n - 216) / 3) + 48 for
n from 216 to 251 (symbol 2), and floor((n - 252) / 3) from 252 (symbol 3).

At 2 segments each segment holds 90 data REs of symbol 1, 36 of symbol 2 and
90 of symbol 3, or 216 in all. Its DMRS REs are 30 in symbol 1, 12 in symbol 2
and 30 in symbol 3, which gives DMRS counts N_s of 72 and 72.

Correlation
~~~~~~~~~~~

For DMRS RE m with samples (yI, yQ) and s0 = 1 - 2 c(2m), s1 = 1 - 2 c(2m + 1),
the product with the conjugate of the unscaled DMRS symbol is

- tI = s0 yI + s1 yQ
- tQ = s0 yQ - s1 yI

For each hypothesis h and segment s, the sums A_I(h, s) and A_Q(h, s) add tI
and tQ over the DMRS REs of segment s in beat order. Each beat's terms of one
segment are added first, and the result is added to the running sum with
``sat(., 20)``. With 12-bit samples the largest magnitude is 72 * 4096 =
294,912 at 2 segments, so the saturation is never reached at 2 to 6 segments.

Decision
~~~~~~~~

E(h, s) = A_I(h, s)^2 + A_Q(h, s)^2, and the metric of hypothesis h is
M(h) = sum over s of E(h, s), exact (below 2^40). The winner h* is the
hypothesis with the largest metric, the lowest one on a tie. The candidate
is detected when floor(M(h*) / 256) >= THRESHOLD. The result field METRIC is
bits [39:20] of M(h*).

Candidate index, QCL entry and payload group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver's index t is ``s_axis_re_tuser[4:0]`` of the candidate's first
beat. The candidate index x is the value among h*, h* + 8 and h* + 16 that is
at most 19 and nearest to t, the lower one when two are equally near. The
payload group is floor(x / 8), and the QCL entry is x mod Q.

Channel estimates
~~~~~~~~~~~~~~~~~

With N_min the smallest DMRS count of any segment, the scale of segment s is
K_s = floor(256 N_min / N_s + 1/2). The estimate of segment s is
h_I(s) = (A_I(h*, s) K_s + 128) >> 8, and h_Q(s) alike.

At 2 segments both counts are 72, both scales are 256, and the estimate
equals the correlation sum exactly. The scale matters where the counts
differ. At 4 segments, with counts of 42, 30, 30 and 42, it is 183, 256, 256
and 183, which brings the estimates of the outer segments down to the level
of the inner ones.

Equalizer
~~~~~~~~~

For data RE n with samples (yI, yQ) in segment s,

- zI = yI h_I(s) + yQ h_Q(s)
- zQ = yQ h_I(s) - yI h_Q(s)

and with the shift L = ``LLR_SHIFT``, LLR 2n = sat127(zI shifted right by L
with round half up) and LLR 2n + 1 the same of zQ.

Combining
~~~~~~~~~

The descrambled LLR is D_i = -LLR_i where c(i + 864 h*) is 1, else LLR_i.
QCL entry q holds 864 LLRs, a valid bit and a payload group. If the entry is
not valid or holds another group, the occasion restarts it: the entry takes
D, becomes valid and takes the occasion's group. Otherwise each LLR of the
entry becomes sat127(entry_i + D_i). The entry is then streamed. START and a
core reset clear every valid bit.
