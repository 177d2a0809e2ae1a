CRC fail interrupt tests on the release 1.3 RTL
===============================================

The three bench runs that the CRC fail interrupt adds, ``test=crc_fail``,
``test=crc_resets`` and ``test=crc_reset_sweep``, were run on the release
1.3 RTL to show that each of them fails without the change.
``eco/tests_on_base.sh`` applies ``eco/crc_fail_irq.patch`` to a copy of the
sources, builds the patched testbench twice with Verilator (``--binary
--timing``, from the project root), once on the base RTL and once on the
patched RTL, and runs each new plusargs entry on both builds. It exits with
an error unless every new run fails on the first build and passes on the
second. The runs read the release 1.3 case files in ``tests/cases``.

The script copies ``design.json``, ``rtl`` and ``tb`` before it patches
them, but the patch now also changes ``model/``, so
``sh eco/tests_on_base.sh build/eco_model/on_base`` stops with
``eco/crc_fail_irq.patch does not apply cleanly``. The results below were
taken with the same script in a copy of the project root in which that
line also copies ``model``. Nothing else was changed.

.. code-block:: text

   run                      base RTL     patched RTL  verdict
   +test=crc_fail           fail         pass         fails on base only
       base: ERROR at 2221.4 ns, clk cycle 2729: IRQ_STATUS after a fail: expected 0000000000000010, seen 0000000000000000
       base: ERROR at 2221.4 ns, clk cycle 2729: irq after a fail: expected 0000000000000001, seen 0000000000000000
       base: ERROR at 2229.4 ns, clk cycle 2739: CRC_FAIL disabled: irq at the write's edge: expected 0000000000000001, seen 0000000000000000
   +test=crc_resets         fail         pass         fails on base only
       base: ERROR at 1061.4 ns, clk cycle 1304: CRC_FAIL ahead of the core reset: expected 0000000000000001, seen 0000000000000000
       base: ERROR at 2041.4 ns, clk cycle 2508: CRC_FAIL in the first access after the core reset: expected 0000000000000001, seen 0000000000000000
       base: ERROR at 3733.4 ns, clk cycle 4586: IRQ_ENABLE in the first access after the core reset: expected 000000000000001f, seen 000000000000000f
   +test=crc_reset_sweep    fail         pass         fails on base only
       base: ERROR at 5705.4 ns, clk cycle 7009: no fail ahead of the APB reset raised irq before it
   TESTS ON BASE PASS: every new run fails on design.json and passes on the patched RTL

Fail verdicts near an APB reset
-------------------------------

A fail verdict that is judged while its record cannot be loaded any more,
because the core sees the APB reset at the next clk edge, must lose its
CRC_FAIL event and stay in the count. The event flop
``u_search_control.event_crc_fail`` is cleared by ``reset | apb_in_reset``
for that reason. With that clear removed, the flop keeps the event over the
reset and the first record behind it sets CRC_FAIL. Both earlier runs
passed on such a copy of the patched RTL, because no run judged a fail in
that clk cycle.

``test=crc_reset_sweep`` closes the gap. In the workload window, with the
decoder held, a fail for the oldest unanswered stream is placed at 40, 10,
8, 6, 5, 4, 3, 2, 1, 0, -1, -2 and -4 clk edges ahead of the edge after
which the core sees the APB reset. The testbench finds that edge from the
time of the second rising pclk edge after presetn falls and checks the
distance it reached in every trial. In each trial, the first record behind
the reset must carry the fail in VERDICTS.FAILS and leave CRC_FAIL clear.
As a control, the fail 40 edges ahead must raise irq before the reset, and
no fail nearer the reset may raise it where a farther one did not. On the
patched RTL, only the fail 40 edges ahead raised irq. A trial sweep from 40
down to 14 edges ahead raised irq down to 20 edges ahead.

The sweep was seen to catch the altered RTL. The same script was given a
design file whose RTL is the patched RTL without the line
``event_crc_fail <= 1'b0;`` in the reset branch of
``ssbs_search_control.sv``, and it exited with status 1:

.. code-block:: text

   run                      base RTL     patched RTL  verdict
   +test=crc_fail           pass         pass         MISS
   +test=crc_resets         pass         pass         MISS
   +test=crc_reset_sweep    fail         pass         fails on base only
       base: ERROR at 3537.4 ns, clk cycle 4346: CRC_FAIL behind a fail 3 clk edges ahead of the APB reset: expected 0000000000000000, seen 0000000000000001
   TESTS ON BASE FAIL: 2 new run(s) do not fail on kept_event.json and pass on the patched RTL

Only the fail 3 edges ahead falls in the cycle that matters, so a sweep
with coarser steps can miss the fault.

Window fail counts from the model
---------------------------------

The reference model gives each stream's CRC verdict (``crc_passes`` in
``model/ssbs_model.py``) and each window's count of streams whose CRC
fails, which ``model/make_cases.py`` writes into the last word of the window
descriptor. At a window end, the testbench takes that count as VERDICTS.FAILS
and expects CRC_FAIL exactly when it is above zero, provided that the window
ran to its last candidate and every stream received the model's verdict.
Other windows keep the testbench's own count. With the regenerated case
files, 26 window checks used the model count. In five of them the count
was 0, in window 27 because all three streams pass and in windows 22, 29,
30 and 31 because they have no stream. The same testbench given the release 1.3 case files, in which
that word is 0, fails ``test=workload`` on the patched RTL:

.. code-block:: text

   ERROR at 7977.4 ns, clk cycle 9800: window 0 VERDICTS: expected 0000000000000002, seen 0000000000001202
   ERROR at 8153.4 ns, clk cycle 10016: window 0 IRQ_STATUS: expected 0000000000000007, seen 0000000000000017

Every new run passes with either set of case files, because none of them
ends a window with the model's verdict on every stream.

Updated runs
------------

The updated runs fail on the release 1.3 RTL as well, because they expect
CRC_FAIL where windows end with failing verdicts. These runs were not part
of the check. The figures below are from the base build above, with the
regenerated case files.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 RTL
     - First error
   * - ``test=workload``
     - fail, 3 errors
     - window 0 IRQ_STATUS: expected 17, seen 7
   * - ``test=combining``
     - fail, 5 errors
     - window 3 IRQ_STATUS: expected 13, seen 3
   * - ``test=decoder``
     - fail, 6 errors
     - window 8 IRQ_STATUS: expected 17, seen 7
   * - ``test=malformed``
     - fail, 4 errors
     - window 17 IRQ_STATUS: expected 1b, seen b
   * - ``test=registers``
     - fail, 9 errors
     - IRQ_ENABLE: expected 1f, seen f
   * - ``test=resets``
     - fail, 1 error
     - window 14 IRQ_STATUS: expected 13, seen 3
   * - ``test=races``
     - pass
     -
   * - ``test=verdict_start``
     - pass
     -

The check itself was seen to fail on a bad input. Given the patched RTL as
the base, it exited with status 1:

.. code-block:: text

   run                      base RTL     patched RTL  verdict
   +test=crc_fail           pass         pass         MISS
   +test=crc_resets         pass         pass         MISS
   +test=crc_reset_sweep    pass         pass         MISS
   TESTS ON BASE FAIL: 3 new run(s) do not fail on patched_base.json and pass on the patched RTL

Not checked: the sweep does not arrange for a decision record to be
crossing when the fail is judged. In that case ``event_crc_fail`` stays set
until the crossing is free, so it can meet the reset from further ahead.
Such trials occur only by chance.
