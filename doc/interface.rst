Llanfyllin-SSBS interface
=========================

The block has two clocks. The core clock ``clk`` (813.8 ps) runs every unit
except the APB slave, which runs on ``pclk`` (4 ns, asynchronous to ``clk``).
Every port below belongs to one of the two clocks, or to the tester's scan
clock in the shift mode. Signal processing and its number formats are given
in the specification, chapter "Signal processing"; this document gives what
is seen at the ports and in the registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2288 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, held low for at least 16 ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 250 MHz
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, held low for at least 4 ``pclk`` cycles
   * - ``s_axis_re_tdata``
     - in
     - 48
     - clk
     - two resource elements, see "RE input"
   * - ``s_axis_re_tuser``
     - in
     - 6
     - clk
     - [4:0] candidate index as timed by the receiver (0 to 19), [5] window mark
   * - ``s_axis_re_tlast``
     - in
     - 1
     - clk
     - last beat of a candidate (beat 288)
   * - ``s_axis_re_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``s_axis_re_tready``
     - out
     - 1
     - clk
     - beat accepted when high together with ``s_axis_re_tvalid``
   * - ``m_axis_llr_tdata``
     - out
     - 64
     - clk
     - eight LLRs, see "LLR output"
   * - ``m_axis_llr_tuser``
     - out
     - 8
     - clk
     - [2:0] QCL entry, [7:3] stream tag
   * - ``m_axis_llr_tlast``
     - out
     - 1
     - clk
     - last beat (beat 108) of a stream
   * - ``m_axis_llr_tvalid``
     - out
     - 1
     - clk
     - beat valid
   * - ``m_axis_llr_tready``
     - in
     - 1
     - clk
     - decoder takes the beat
   * - ``crc_data``
     - in
     - 16
     - clk
     - [0] CRC pass, [12:8] tag of the stream answered, other bits ignored
   * - ``crc_valid``
     - in
     - 1
     - clk
     - verdict valid
   * - ``crc_ready``
     - out
     - 1
     - clk
     - verdict accepted when high together with ``crc_valid``
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero on writes and on errors
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer ends with an error, valid with ``apb_pready``
   * - ``status_busy``
     - out
     - 1
     - clk
     - a window is active in the core
   * - ``status_decision``
     - out
     - 1
     - clk
     - one-cycle pulse for each hypothesis decision
   * - ``status_detected``
     - out
     - 1
     - clk
     - the decision found a candidate; held until the next decision
   * - ``status_hypothesis``
     - out
     - 3
     - clk
     - winning hypothesis; held until the next decision
   * - ``irq``
     - out
     - 1
     - pclk
     - level interrupt, OR of the enabled bits of ``IRQ_STATUS``
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable; held low in functional operation
   * - ``scan_in``
     - in
     - 12
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan
     - chain outputs

Every output is driven from a flop, except ``scan_out`` and the APB
outputs ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, which are
selected from flops in the access phase. Every input is
registered before any logic, except ``m_axis_llr_tready``, which selects
directly between holding and loading the LLR output flops (see "LLR
output"), ``scan_en`` and the two resets.

RE input
--------

One candidate is 288 beats. Each beat holds two resource elements (REs) in
mapping order, RE 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - RE 0, in-phase, two's complement
   * - [23:12]
     - RE 0, quadrature
   * - [35:24]
     - RE 1, in-phase
   * - [47:36]
     - RE 1, quadrature

Beats 1 to 72 carry the 144 PBCH DMRS REs in the order of r(m), m = 0 to
143: subcarrier k rising within OFDM symbol 1 of the SS/PBCH block, then
symbol 2 (k below 48, then k from 192), then symbol 3. Beats 73 to 288
carry the 432 PBCH data REs in the same order with the DMRS positions
skipped. ``s_axis_re_tlast`` is high on beat 288 and on no other beat.
``s_axis_re_tuser[4:0]`` holds the candidate index as timed by the receiver
on every beat of the candidate; it is read on the first beat.

Acceptance:

- ``s_axis_re_tready`` is low while no window is active, after START until
  the sequence start states for ``CELL_ID`` are loaded, while the core is in
  reset, while both RE buffer halves are taken at the first beat of a
  candidate, and while the previous candidate's decision or estimate copy is
  still in progress at its first beat. It also falls inside a candidate in
  the two cases given below.
- After START, beats are accepted and discarded until a beat with
  ``s_axis_re_tuser[5]`` high arrives. That beat is beat 1 of the window's
  first candidate. Later beats ignore ``s_axis_re_tuser[5]``.
- A candidate whose ``s_axis_re_tlast`` comes before beat 288 ends there. One
  with no ``s_axis_re_tlast`` on beat 288 ends at the next beat with
  ``s_axis_re_tlast``. Either is malformed: it is counted in
  ``COUNTS.MALFORMED`` and produces no LLRs, even when its decision has
  already been announced. Every candidate end, malformed or not, counts
  towards ``SEARCH.CANDIDATES``. A candidate that ends before beat 72 has no
  decision.
- While the next candidate cannot start, ``s_axis_re_tready`` is low in
  every second cycle from the second cycle after the handshake of beat 287
  until beat 288 is accepted, and in the cycle after the handshake of
  beat 288. A beat 288 that follows beat 287 at once is accepted without a
  wait, a later one can wait one cycle, and beat 289 after a beat 288
  without ``s_axis_re_tlast`` waits one cycle. While the FFT pauses ahead of
  beat 288, the input timer therefore counts every other cycle.
- The ingest sees the end of a candidate only in its port register, one
  cycle after the handshake of the end beat. After a malformed end, a beat
  that follows at once is therefore accepted before the end is seen, as
  beat 1 of the next candidate. ``s_axis_re_tready`` is then low at least
  in the second to fourth cycles after the handshake of that beat, and a
  hold for the next candidate (both halves taken, or the previous decision
  or estimate copy in progress) starts at its beat 2 instead of its first
  beat. When the malformed end is on beat 72 or 73 and only the decision and
  estimate copy of the candidate that ended hold the next one, the hold
  starts at its beat 3.
- The window accepts no beat after its last candidate end, except that
  one more beat can be accepted and discarded when that end is malformed.

LLR output
----------

Each detected, well-formed candidate (an occasion) is added into a QCL
entry, and the entry is then sent as one stream of 108 beats. Beat w (0 to
107) holds LLRs 8w to 8w + 7 of the entry, LLR 8w + j in
``m_axis_llr_tdata[8j+7:8j]`` as a two's complement value from -127 to 127.
LLR 2n is the in-phase and LLR 2n + 1 the quadrature LLR of data RE n. A
positive LLR favours bit 0. ``m_axis_llr_tuser`` is constant over a stream:
[2:0] is the QCL entry and [7:3] the stream tag. Tags count streams modulo
32, from 0 after a core reset, and do not restart with a window.

The output flops hold a beat while ``m_axis_llr_tvalid`` is high and
``m_axis_llr_tready`` is low. ``m_axis_llr_tready`` selects directly between
holding and loading at those flops, so the block needs no cycle of notice.
``m_axis_llr_tvalid`` never falls before its beat is taken. A core reset
cuts a stream without ``m_axis_llr_tlast``, so the decoder's stream and
verdict logic must be reset with ``rst_n``.

CRC verdicts
------------

The decoder answers each stream once, in stream order, with the stream's tag
in ``crc_data[12:8]``. The core counts unanswered streams of the current
window. A stream becomes unanswered at the handshake of its last beat. A
verdict is recorded when the count is above zero and its tag equals the tag
of the oldest unanswered stream, before any stream that ends in the same
cycle is counted; the count then falls by one. Any other verdict is counted
in ``COUNTS.UNASKED`` and otherwise ignored. The count is cleared at START
and by a core reset, so a late verdict of an earlier window never matches.

``crc_ready`` is high only when the core can hold the verdict's record: it
falls in the second cycle after each accepted verdict, so one more verdict
can be accepted in the cycle after it, and stays low until the record has
crossed to ``pclk``. ``crc_ready`` is low while the core is in reset.

While the count is above zero, the verdict timer counts ``clk`` cycles. It
starts from zero when the count becomes non-zero and restarts at each
recorded verdict. When it reaches ``VERDICT_TIMEOUT`` (not zero), every
unanswered stream is counted in ``VERDICTS.MISSING`` and the count is
cleared. A recorded pass sets ``IRQ_STATUS.CRC_PASS`` and ends the
window when ``SEARCH.STOP_ON_PASS`` is set. A recorded fail sets
``IRQ_STATUS.CRC_FAIL`` (release 1.4).

Window
------

A window starts with a write of 1 to ``CONTROL.START`` and runs with the
configuration sampled then. START clears the counters, the results table,
the count of unanswered streams, the input timer and every QCL entry's valid
bit, and loads the sequence start states for ``CELL_ID``. The window ends,
with the reason in ``WINDOW.REASON``, when the first of these holds:

1. ``SEARCH.CANDIDATES`` candidates have ended, every decision has been
   made, every occasion has been combined and streamed, and no stream is
   unanswered (reason DONE);
2. a recorded pass with ``SEARCH.STOP_ON_PASS`` set (reason PASS);
3. the input timer reaches ``INPUT_TIMEOUT`` (not zero) (reason INPUT_TIMEOUT).

When conditions 1 and 2 hold in one cycle, the reason is PASS.

The input timer counts ``clk`` cycles in which ``s_axis_re_tready`` is high
and ``s_axis_re_tvalid`` is low, and restarts at every accepted beat. At an
end by PASS or INPUT_TIMEOUT, a stream in progress finishes with its last
beat, no new stream starts, and candidates not yet streamed are discarded.
A candidate cut off by such an end is not counted in MALFORMED, is counted
in DETECTED only if its decision came before the end, and a decision that falls after the end is neither recorded nor
pulsed on ``status_decision``. An end by PASS takes effect at the third
``clk`` edge after the handshake of its verdict. Beats accepted and
candidate ends counted in MALFORMED before that edge, and streams started at
that edge or before it, belong to the window, and beats accepted at that
edge and the next are discarded. A stream starts at the ``clk`` edge at
which the core takes it, and its first beat is presented 6 ``clk`` cycles
later: ``m_axis_llr_tvalid`` is high at the sixth edge after the start and
the beat can be taken there. The first beat of a stream that belongs to the
window can therefore come up to 9 cycles after the handshake of the verdict.
PASS_ENTRY and PASS_TAG hold the latest recorded pass.

``status_busy`` falls when the record of the window's end has crossed to
``pclk``, at most 16 ``pclk`` cycles after the core takes the end into a
record. The core does so 4 ``clk`` cycles after the DONE condition holds,
which is 5 cycles after the handshake of a verdict that completes it. At an
end by PASS or INPUT_TIMEOUT it does so 4 cycles after the last of these:
the end takes effect, the occasion in the equalizer has finished, and the
stream in progress has sent its last beat, which counts from the cycle after
the handshake of that beat. At such an end ``status_busy`` therefore falls
only after the stream in progress and the occasion in the equalizer have
finished. ``STATUS.BUSY`` is ``status_busy`` passed through a two-flop
synchronizer and is also set while a START waits and while the core is in
reset, so at a window's end it falls two ``pclk`` edges after
``status_busy``.

Registers
---------

The APB slave decodes ``apb_paddr[11:2]``. Every access ends in one
``pclk`` cycle after the setup phase (``apb_pready`` high in the access
phase), except a START, which keeps ``apb_pready`` low until the core has
taken the start. Writes honour ``apb_pstrb``, and the range checks of
CELL_ID and SEARCH.CANDIDATES apply to the value after the strobes. Reads
return 0 in unimplemented bits. An access to an address not listed, a write
to a read-only register, a configuration write while ``STATUS.BUSY`` is set,
and a START while ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` is set end with
``apb_pslverr`` high and change nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5353_4201
     - block identifier
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] START, write 1 to start a window; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x3
     - [0] BUSY, [1] CORE_RESET
   * - 0x010
     - CELL_ID
     - RW, config
     - 0
     - [9:0] N_ID; values above 1007 end with an error
   * - 0x014
     - SEARCH
     - RW, config
     - 0x0000_0014
     - [4:0] CANDIDATES (1 to 20, others end with an error), [9:8] QCL_SELECT
       (Q = 1, 2, 4, 8), [12] STOP_ON_PASS
   * - 0x018
     - THRESHOLD
     - RW, config
     - 0
     - [31:0] detection threshold, compared with metric / 256
   * - 0x01C
     - LLR_SHIFT
     - RW, config
     - 0x0E
     - [4:0] right shift of the equalizer output
   * - 0x020
     - VERDICT_TIMEOUT
     - RW, config
     - 0
     - [23:0] clk cycles, 0 disables
   * - 0x024
     - INPUT_TIMEOUT
     - RW, config
     - 0
     - [23:0] clk cycles, 0 disables
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DECISION, [1] WINDOW_DONE, [2] CRC_PASS, [3] ERROR, [4] CRC_FAIL
       (release 1.4 and later)
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x040
     - WINDOW
     - RO
     - 0
     - [1:0] REASON (0 running or never run, 1 DONE, 2 PASS, 3
       INPUT_TIMEOUT), [4:2] PASS_ENTRY, [9:5] PASS_TAG, [20:16] DECISIONS
   * - 0x044
     - COUNTS
     - RO
     - 0
     - [7:0] DETECTED, [15:8] MALFORMED, [23:16] STREAMS, [31:24] UNASKED.
       DETECTED counts decisions that found a candidate, whether or not the
       candidate later ends malformed. STREAMS counts streams at the
       handshake of their last beat.
   * - 0x048
     - VERDICTS
     - RO
     - 0
     - [7:0] PASSES, [15:8] FAILS, [23:16] MISSING
   * - 0x100 + 4k
     - RESULT[k], k = 0 to 19
     - RO
     - 0
     - [31] VALID, [30] DETECTED, [29:27] HYPOTHESIS, [26:22] INDEX,
       [19:0] METRIC (metric bits [39:20])

Configuration registers are CELL_ID, SEARCH, THRESHOLD, LLR_SHIFT,
VERDICT_TIMEOUT and INPUT_TIMEOUT. The core samples them at START and never
reads them while a window runs. Counters saturate at their field's maximum.
RESULT[k] is the k-th decision of the window in decision order, with the
candidate index formed as in the specification.

``IRQ_STATUS`` bits are set by events: DECISION at each decision,
WINDOW_DONE at every end of a window that the core completes, CRC_PASS at
each recorded pass, CRC_FAIL at each recorded fail, and ERROR at an
INPUT_TIMEOUT end, a malformed candidate and a verdict timeout. A recorded
fail is a verdict that ``VERDICTS.FAILS`` counts. A missing or unasked
verdict sets neither CRC_PASS nor CRC_FAIL.
When an event and a write of 1 to the same bit fall in one ``pclk`` cycle,
the bit stays set. ``irq`` is the OR of the ``IRQ_STATUS`` bits, each masked
by its bit in ``IRQ_ENABLE``, and is registered in ``pclk``.

CRC_FAIL and its enable exist from release 1.4. In release 1.3, bit 4 of both
registers reads 0 and ignores writes, and firmware learns of a failed
decode only from ``VERDICTS.FAILS``.

Results, counters and events reach the registers as records that cross from
``clk`` to ``pclk`` one at a time. A record is visible to a read at most 16
``pclk`` cycles after the core event, and the ``pclk`` side applies records
in the order of their events. The core takes an event into the pending
record 2 ``clk`` cycles after the handshake of a stream's last beat or of a
beat with a malformed ``s_axis_re_tlast``, 3 cycles after the handshake of a
verdict, and for a decision at the edge that raises ``status_decision``, 18
cycles after the handshake of the candidate's beat 72. A malformed end on
one of the first two beats after another malformed end can be taken later,
because those beats can wait in the ingest until their candidate starts.
The core takes a START only when no record is
waiting or crossing and no accepted verdict is still to be judged, and ``STATUS.BUSY`` falls only after the record of the
window's end has been applied, so every record of a window lands before the
next START ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of a register and a record update of the same register
     - Configuration registers are written only by APB and result
       registers only by records. In IRQ_STATUS the event wins.
   * - Fail record and a write of 1 to ``IRQ_STATUS.CRC_FAIL`` in one
       ``pclk`` cycle
     - CRC_FAIL stays set, as do the other ``IRQ_STATUS`` bits.
   * - Recorded fail and an APB reset
     - A fail judged while the APB side is in reset is dropped with its
       record. CRC_FAIL stays 0 after the reset, although the next record
       brings the fail into ``VERDICTS.FAILS``.
   * - Recorded fail and a core reset
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep every bit, CRC_FAIL included.
       A fail whose record has not yet crossed is dropped with it.
   * - START and a window end in the same ``pclk`` cycle
     - START ends with an error if BUSY is still set in that cycle;
       otherwise the new window starts.
   * - Stream read and combiner access at one LLR bank
     - The combiner has the bank; the stream waits for a free cycle.
   * - Stream and combiner on one QCL entry
     - The combiner writes word w of an entry only after the stream that
       is sending that entry has read word w, so every beat of a stream is
       the entry as it stood before the next occasion.
   * - Lane write-back and metric read of one accumulator entry
     - The metric reads an entry only after its last write-back of the
       candidate; a read in the cycle of a write returns the old value.
   * - Both write ports on one accumulator entry in one cycle
     - Does not occur, since each lane writes only its own hypothesis's
       entries and one lane uses one port in a cycle; port 1's data would
       be stored.
   * - Verdict and the end of a stream in one cycle
     - The verdict is matched against the streams unanswered before the
       cycle.
   * - Verdict and the verdict timeout in one cycle
     - A verdict for the oldest unanswered stream that is accepted in the
       cycle in which the verdict timer reaches ``VERDICT_TIMEOUT`` is
       recorded. The timer then restarts, and a later timeout counts only
       the streams still unanswered. The verdict for the stream that made
       the count non-zero is therefore still recorded when it is accepted
       ``VERDICT_TIMEOUT`` + 1 cycles after the handshake of that stream's
       last beat, and is unasked when accepted one cycle later.
   * - End of a stream and the verdict timeout in one cycle
     - A stream whose last beat is taken in the cycle in which the verdict
       timer reaches ``VERDICT_TIMEOUT`` stays unanswered and is not counted
       missing, and the timer starts from zero for it.
   * - Verdict and START
     - A verdict accepted at the port before the core takes the START is
       judged and recorded in the old window, and the START waits for it.
       A verdict accepted in the cycle in which the core takes the START
       is judged after the count is cleared, so it is unasked. Verdicts
       that the decoder offers while a START waits are accepted first, and
       each delays the START by up to one record crossing.
   * - Decision of a candidate and its later malformed end
     - The decision, its record and ``status_decision`` stand; the
       candidate produces no LLRs.

Resets
------

Each domain has its own reset and sees the other's through a synchronizer.

A core reset (``rst_n`` low) alone ends any window at once, cuts a stream in
progress without ``m_axis_llr_tlast``, clears every QCL entry's valid bit, the
count of unanswered streams and the stream tag, and drops records not yet
crossed. A window ended by a core reset gets no record, so WINDOW_DONE is
not set and ``WINDOW.REASON`` keeps its value. Software sees the reset in
``STATUS.CORE_RESET`` while it lasts. From the third or fourth ``clk`` edge
after ``rst_n`` falls until the core leaves reset, ``s_axis_re_tready``,
``m_axis_llr_tvalid``, ``crc_ready`` and every ``status_*`` output are low.
The APB side sets ``STATUS.CORE_RESET``,
clears ``STATUS.BUSY`` once the core is out of reset and idle, ends a START
waiting for the core with an error, and keeps its configuration, results,
counters, ``IRQ_STATUS`` and ``IRQ_ENABLE``.

An APB reset (``presetn`` low) alone sets every register to its reset value
and holds ``irq`` and ``apb_pready`` low. ``STATUS`` resets to BUSY and
CORE_RESET set, so no START can be accepted until the core's state has
crossed. The core finishes its window with the configuration it sampled and
drops records while the APB side is in reset, and ``crc_ready`` stays high
for verdicts as if records were taken.

The first access after either reset ends is handled as in normal
operation. ``presetn`` passes a two-stage synchronizer, so an APB access in
the first ``pclk`` cycle after ``presetn`` rises waits with ``apb_pready``
low for up to two cycles and then sees the reset values, and a beat offered in the first ``clk`` cycle
after the core leaves reset is not accepted, since no window is active.
