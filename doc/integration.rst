Llanfyllin-SSBS integration notes
=================================

Llanfyllin-SSBS (``ssbs``) is one flat hard macro in ASAP7. It sits between
the FFT, which feeds it on the west edge, and the polar decoder, which takes
its LLR streams and returns CRC verdicts on the east edge. APB, status,
interrupt, clocks and resets enter on the north edge, and the scan ports on
the south edge. Its function, ports and registers are specified in
"Llanfyllin-SSBS specification" and "Llanfyllin-SSBS interface". These notes
give what the chip must provide around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 1.2288 GHz
     - the baseband clock at ten times the 122.88 Msps sample rate, the
       same clock as the FFT output and the decoder interface
   * - ``pclk``
     - 250 MHz at most
     - the APB clock of the control subsystem, with any phase and frequency
       relation to ``clk``

The RE input, the decoder interface and the status outputs belong to
``clk`` and have no crossing inside the block, so the FFT and the decoder
must run on ``clk``. Only ``irq`` and the APB ports belong to ``pclk``. A
consumer of the status outputs in another clock must synchronize them, and
note that ``status_decision`` is a single ``clk`` cycle wide.

In the shift mode both ``clk`` and ``pclk`` are driven from the tester's
scan clock at 100 MHz, from the same source.

Either clock may be stopped only while no window runs (``STATUS.BUSY``
clear) and no APB access is in progress, because a START and every result
record need both clocks to complete.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active
low and may be asserted asynchronously. ``rst_n`` must be held low for at
least 16 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, each
with its clock running. The longer core reset lets the APB side see it
through its synchronizer, so a START cannot complete across a core reset. Both clocks should run
while either reset is low, because each domain learns of the other's reset
through a synchronizer in its own clock.

The two resets need no order. At power-up both are asserted together and
may be released in either order. The core leaves reset two ``clk`` edges
after ``rst_n`` rises. After either reset, ``STATUS`` reads BUSY and
CORE_RESET until the core's state has crossed to ``pclk``, so software waits
for both to clear before the first START.

Each reset may also be used alone. A core reset ends a window at once and
cuts a stream, and an APB reset leaves a running window to finish. The
outcome of each is given in "Llanfyllin-SSBS interface", section "Resets".

FFT
---

The FFT sends each candidate as specified in "Llanfyllin-SSBS interface",
section "RE input", with the receiver's candidate index in
``s_axis_re_tuser[4:0]`` on every beat and ``s_axis_re_tlast`` on beat 288.

The FFT must set ``s_axis_re_tuser[5]`` on the first beat of every window.
After START the block accepts and discards beats until that beat arrives.
``s_axis_re_tready`` stays low between windows, so the FFT must hold any
beat that it offers there until the next window takes it. A window that ends
on a pass or an input timeout can leave the rest of its candidates at the
FFT. The FFT may flush them itself, or leave them for the next window to
discard, which costs input time.

With ``INPUT_TIMEOUT`` set, a window ends when the input stays idle for that
many ``clk`` cycles while the block is ready, including the wait for the
window's first beat after START. The timeout must therefore exceed the
longest pause of the FFT inside a window and its start latency.

Decoder
-------

The decoder takes the LLR streams as specified in "Llanfyllin-SSBS
interface", sections "LLR output" and "CRC verdicts". It must answer each
stream once, in stream order, with the stream's tag
(``m_axis_llr_tuser[7:3]``) echoed in ``crc_data[12:8]`` and the pass in
``crc_data[0]``. A verdict without the expected tag is counted as unasked and
ignored.

The decoder's stream and verdict logic must be reset with ``rst_n``. A core
reset cuts a stream without ``m_axis_llr_tlast`` and restarts the tags at 0,
so a decoder that kept the partial stream would join it to the next one, and
a verdict held across the reset would be ignored.

``m_axis_llr_tready`` enters the block without a port flop and selects
between holding and loading at the output flops of the stream. It should
come from a flop in the decoder, and its path to the block must fit the
external delay of the decoder interface. ``crc_ready`` falls after every
accepted verdict until the verdict's record has crossed to ``pclk``.

The throughput of the block assumes a decoder that takes one beat per cycle.
``VERDICT_TIMEOUT`` should exceed the decoder's longest time from the last
beat of a stream to its verdict, or verdicts are counted as missing.

Software sequence
-----------------

1. After a reset, poll ``STATUS`` until BUSY and CORE_RESET are both 0.
2. Write ``CELL_ID``, ``SEARCH``, ``THRESHOLD``, ``LLR_SHIFT``,
   ``VERDICT_TIMEOUT`` and ``INPUT_TIMEOUT``. A configuration write while a
   window runs ends with PSLVERR and changes nothing.
3. Clear ``IRQ_STATUS`` by writing 1 to its bits, and set the bits of
   ``IRQ_ENABLE`` that should raise ``irq`` (WINDOW_DONE and ERROR at
   least).
4. Write 1 to ``CONTROL.START``. The write completes when the core has
   taken the start. PSLVERR means that the core was busy or in reset and
   nothing started. The FFT may offer the window's beats before or after
   the START.
5. Wait for ``irq`` or poll ``IRQ_STATUS.WINDOW_DONE``. ``STATUS.BUSY`` can
   fall a few ``pclk`` cycles before the window's last record has reached
   the registers, so the results are read after WINDOW_DONE and not after
   BUSY.
6. Read ``WINDOW`` for the end reason, the passing entry and tag and the
   number of decisions, then ``COUNTS``, ``VERDICTS`` and ``RESULT[0]`` to
   ``RESULT[DECISIONS - 1]``.
7. Clear ``IRQ_STATUS`` and continue with step 2 or 4 for the next window.

The configuration stays in place across windows and across a core reset, so
a window with the same configuration needs only steps 3 to 7.

Physical integration
--------------------

The LEF gives the outline, 210.87 x 142.02 µm, and the pins. The
neighbours should be placed to match the pin edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pin layer
   * - west
     - RE input (``s_axis_re_*``), in its upper 42 µm
     - M4
   * - east
     - decoder (``m_axis_llr_*``, ``crc_*``)
     - M4
   * - north
     - APB (``apb_*``), ``irq``, ``status_*``, ``clk``, ``rst_n``,
       ``pclk``, ``presetn``
     - M5
   * - south
     - scan (``scan_*``)
     - M5

The block routes its signals on M1 to M7 and obstructs those layers over its
whole area, so chip signals must not cross it below M8. Its supply pins
``VDD`` and ``VSS`` are straps on M8 and M9, which the chip grid must join.

The block's grid is designed for a static IR drop of at most 3% of the
supply on each rail, measured from its M8 and M9 pins. Its analysis assumes 2.5 mW for each
``fakeram_256x64`` and 4 mW for each ``fakeram_256x128`` (18 mW in all) on
top of the macros' own Liberty power, and the cell power of sustained
traffic. The drop in the chip grid above those pins adds to the block's own.
Where the chip holds the whole path from its bumps to the cell rails to one
limit, the chip grid's share is that limit less the block's 3%, or the
block's grid must be analysed again against a smaller share.

Scan
----

The block has 12 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
within 5% of the mean length. ``scan_en`` high selects shift at up to 100
MHz, with ``clk`` and ``pclk`` both from the tester clock. ``scan_en`` must
be held low in functional operation, because it also opens every clock
gate. Chains pass between the ``clk`` and ``pclk`` flops through lockup
latches, and the synchronizer flops are not on any chain.

Paths between ``clk`` and ``pclk`` flops are not timed for capture, so test
patterns must not rely on a capture across the two domains. The scan DEF
gives the order of every chain in segments. A chip-level stitch may reorder
the flops within a segment but must keep each lockup latch between its two
segments.

Hand-off views
--------------

``make signoff`` writes the views to ``build/ssbs/views`` from the final
database, ahead of the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block, with the SRAM macros as empty cells to be
       replaced by the memory layouts
   * - LEF
     - outline, signal pins on M4 and M5, supply straps on M8 and M9,
       obstructions on M1 to M7
   * - Netlist
     - final Verilog netlist with scan chains, lockup latches, clock tree
       and repair buffers
   * - Liberty, SS and FF
     - timing models of the routed block, one per corner, built without
       driving cells on the inputs so that the chip's own drivers apply
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - Scan DEF
     - order of the 12 chains

The kit provides only a typical Liberty view of the SRAM macros, which the
block's timing uses at both corners with a 10% derate. Every figure in these
views on a path to or from an SRAM pin, and the IR drop, is therefore an
estimate. The chip team should replace the SRAM views with the memory's own
corner views and time the block again before chip sign-off.
