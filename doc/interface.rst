Irkutskel-DPP interface
=======================

This document gives what is seen at the ports and registers of
``irkutskel_dpp``, fully enough to verify the block from. The arithmetic of the
event word is in the document *Irkutskel-DPP specification*.

Ports
-----

============== ===== ====== ======== ==============================================
Port           Dir   Width  Clock    Function
============== ===== ====== ======== ==============================================
clk            in    1               main clock, 150 MHz
rst_n          in    1               core reset, active low
clk_reg        in    1               register port clock, 25 MHz
rst_reg_n      in    1               register port reset, active low
tck            in    1               TAP clock, 20 MHz
trst_n         in    1               TAP reset, active low
adc_data       in    192    clk      channel ``c`` in bits ``12c + 11 .. 12c``
adc_valid      in    1      clk      a sample is on ``adc_data``
evt_data       out   64     clk      event word
evt_valid      out   1      clk      ``evt_data`` holds a new word
reg_req        in    1      clk_reg  four-phase request
reg_we         in    1      clk_reg  1 for a write
reg_addr       in    12     clk_reg  word address
reg_wdata      in    32     clk_reg  write data
reg_ack        out   1      clk_reg  four-phase acknowledge
reg_rdata      out   32     clk_reg  read data, valid while ``reg_ack`` is high
tms            in    1      tck      TAP mode select
tdi            in    1      tck      TAP data in
tdo            out   1      tck      TAP data out, changes on the falling edge
tdo_en         out   1      tck      high while ``tdo`` is driven, changes with ``tdo``
test_mode      in    1               0 in use; 1 on the tester
scan_en        in    1               scan shift enable
scan_in        in    16     all      scan chain inputs
scan_out       out   16     all      scan chain outputs
============== ===== ====== ======== ==============================================

``test_mode`` and ``scan_en`` must be 0 in use. ``adc_valid`` may be high in at
most one of any two consecutive ``clk`` cycles. ``clk_reg`` and ``tck`` may run
at any rate up to 25 and 20 MHz, and ``tck`` may stop at 0, as 1149.1 allows.

ADC bus
   ``adc_data`` is sampled on the rising edge of ``clk`` at which ``adc_valid``
   is high. Samples are 12-bit ADC codes. While ``CTRL.run`` is 0, samples
   still update the baselines but open no window. While ``rst_n`` is asserted
   ``adc_valid`` is ignored. The release of ``rst_n`` is synchronized in two
   stages, so the first sample is taken at the third rising ``clk`` edge after
   ``rst_n`` rises (the fourth when ``rst_n`` rises within a setup time of the
   first), and that sample has count 0.

Event bus
   ``evt_valid`` is high for exactly one cycle with each event word, and
   ``evt_data`` keeps the last word until the next. There is no backpressure.
   Words leave in the order of their windows.

Register port
-------------

A transfer is a four-phase handshake in the ``clk_reg`` domain:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may then start the next transfer.

The inputs are sampled on the rising edge of ``clk_reg``. A table access waits
for the table slot of the search sequencer, at most one search. At the rated
clocks, counted in ``clk_reg`` cycles from the edge that launches ``reg_req`` on
an idle port to the first edge that samples ``reg_ack`` high, an access takes:

======================================================== ==========
Access                                                   Cycles
======================================================== ==========
``PAGE``, a ``ROW_LOW`` write, a ``ROW_HIGH`` read       2
a register in the ``clk`` domain                         5
a table access that waits one search for its slot        at most 15
======================================================== ==========

The port takes a request only after it has seen the core's reset released,
through two ``clk_reg`` stages. An access launched in the first two ``clk_reg``
cycles after ``rst_n`` rises therefore takes up to two cycles more: up to 4 for
``PAGE``, a ``ROW_LOW`` write and a ``ROW_HIGH`` read, and up to 7 for a
register in the ``clk`` domain. A table access stays within its 15.

No write has an effect that depends on how often it is
done, and no read has a side effect, so any transfer can be repeated.

Register map
------------

Addresses are word addresses. Unlisted addresses, and window addresses above
0x9FF, read 0 and ignore writes. Every field not listed reads 0. A staged low
word is kept whatever row it was written at, and the held high word comes from
the last ``ROW_LOW`` read of any row or page.

========= ============== ====== ============ ==========================================
Address   Name           Access Reset        Fields
========= ============== ====== ============ ==========================================
0x000     ID             RO     0x49445050   block identifier
0x001     CTRL           RW     0            bit 0 ``run``: the datapath opens windows
0x002     STATUS         RO/W1C 0            bit 0 ``table_busy`` (W1C): a table access
                                             came while MBIST ran; bit 1
                                             ``mbist_active``; bits 4..2 queue level
0x003     WINDOW         RW     32           bits 5..0: window length in samples; a
                                             value below 4 is stored as 4
0x004     BL_SHIFT       RW     4            bits 2..0: baseline filter shift
0x005     EMIN           RW     0            bits 21..0: lowest event energy kept
0x008     EVENT_COUNT    RO     0            events sent
0x009     DROP_COUNT     RO     0            events dropped with the queue full
0x00A     LOWE_COUNT     RO     0            events discarded below ``EMIN``
0x00B     MBIST_DROPS    RO     0            events flushed or dropped by MBIST
0x00C     COUNT_CLEAR    WO                  any write clears the four counters
0x010+c   THRESH_c       RW     64           bits 11..0: trigger threshold of
                                             channel ``c``
0x020+c   TAIL_DECAY_c   RW     0            bits 15..0: tail decay per sample
                                             (0x10000 would be 1.0)
0x030+c   TAIL_GAIN_c    RW     0            bits 15..0: tail amplitude per unit of
                                             energy, in 1/65536
0x040+k   REF_EDGE_k     RW     256k + 255   bits 11..0: reference leading edge
                                             at phase ``k`` (0 to 14); 0x04F is
                                             unlisted, because the fit never
                                             reads a sixteenth phase
0x0FF     PAGE           RW     0            bits 4..0: macro shown in the window
0x800+2r  ROW_LOW_r      RW                  bits 31..0 of row ``r`` of the page
0x801+2r  ROW_HIGH_r     RW                  bits 63..32 of row ``r`` of the page
========= ============== ====== ============ ==========================================

``STATUS.mbist_active`` reads 0 while a start waits for the sequencer and the
formatter, and 1 from the start to the end of the test. The queue level counts
an event from its arrival cycle to the cycle in which the sequencer takes it,
both included, so an event that is taken on arrival reads 1 for that one cycle.
Events that a starting test flushes are counted up to its first cycle,
included, so that cycle can read ``mbist_active`` 1 with the old level.

Counters are 32 bits and stop at their maximum. Each counts in one cycle, and a
``COUNT_CLEAR`` write that lands in that cycle wins. ``EVENT_COUNT`` counts in
the cycle of ``evt_valid``, ``DROP_COUNT`` in the dropped event's arrival cycle,
and ``LOWE_COUNT`` seven cycles after the edge that takes the window's last
sample. ``PAGE``, the staged low word and the held high word live in the
``clk_reg`` domain.

Table window
------------

The window shows row ``r`` of the macro that ``PAGE`` selects: pages 0 to 15
are the 256x64 macros (bin ``d``, macro ``m`` at page ``4d + m``), pages 16 to
19 the 256x16 of each bin and page 20 the 256x32 calibration macro. Pages 21
to 31 hold nothing: their rows read 0 and ignore writes.

Write
   Write ``ROW_LOW_r`` first. It is staged in the ``clk_reg`` domain and
   performs no table access. The write of ``ROW_HIGH_r`` then sends the whole
   row ``{high, staged low}``, with the page and ``r``, as one transfer. A
   narrower macro keeps the low bits of the row.

Read
   A read of ``ROW_LOW_r`` fetches the whole row of the page, returns bits
   31..0 and holds bits 63..32. A later read of any ``ROW_HIGH`` address
   returns the held word. Bits beyond a macro's width read 0.

While MBIST runs a table transfer is acknowledged without effect, reads 0 and
sets ``STATUS.table_busy``, for pages 21 to 31 too. A ``ROW_LOW`` read then also holds a high word of 0.
``PAGE``, the staged low word and the held high word keep their values across
``rst_n`` alone.

Requests that meet on one resource
----------------------------------

============================================ ==========================================
Case                                         Outcome
============================================ ==========================================
table access while the sequencer searches    performed in the slot before the next
                                             search, or at once when idle
table write to the row of a calibration      performed after the read; the event
read, in the cycle of that read              gets the old value
table access while MBIST runs                acknowledged, no effect, reads 0,
                                             ``STATUS.table_busy`` set
MBIST start while an event is searched       MBIST waits until the sequencer and the
or formatted                                 formatter are idle
event finished while MBIST runs              dropped and counted in ``MBIST_DROPS``
events in the queue when MBIST starts        flushed and counted in ``MBIST_DROPS``
window open when MBIST starts, including     the window is abandoned; no event
one whose last sample is taken in the
cycle before the test's first cycle
window below ``max(EMIN, 1)`` whose event    counted in ``MBIST_DROPS`` when the
is still in the event builder when MBIST     test's first cycle comes at or before
starts                                       the sixth cycle after the edge that
                                             takes the window's last sample, in
                                             which its energy is compared with
                                             ``EMIN``; otherwise in ``LOWE_COUNT``
samples while MBIST runs                     ignored, and the front ends and
                                             baselines stop until the test ends; the
                                             sample count behind the event time
                                             counts them, so ``count(n0)`` is the
                                             number of valid samples since
                                             ``rst_n`` with or without a test
register write and event on one counter      the clear wins; the event is not counted
in one cycle
============================================ ==========================================

Resets seen from the ports
--------------------------

============== ============================================================================
Reset          What the ports show
============== ============================================================================
rst_n          ``evt_valid`` low and ``adc_valid`` ignored until release. From the
               third ``clk_reg`` edge of the reset no acknowledge rises; a pending
               request is performed after release and then acknowledged once. An
               access that the core finished just before the reset can still be
               acknowledged, with correct data, within the first two ``clk_reg``
               cycles of the reset, because the copy of the reset is synchronized.
               That acknowledge stays high until ``reg_req`` falls. Settings and
               counters return to their reset values; tables keep their rows. A
               running self-test ends as aborted. The MBIST result is kept, but
               its ``done`` reads 0.
rst_reg_n      ``reg_ack`` low. ``PAGE``, the staged low word and the held high word
               clear. After release no request is taken for 16 ``clk_reg`` cycles.
               The host writes ``PAGE`` again and repeats the whole row operation
               that was in flight.
trst_n         TAP in Test-Logic-Reset with IDCODE; MBIST keeps running, and its result
               is kept.
both           ``rst_n`` and ``trst_n`` low together for at least three ``clk`` cycles,
               as at power-on, also clear the MBIST result.
============== ============================================================================

The minimum lengths are 160 ns for ``rst_n``, 80 ns for ``rst_reg_n`` and
100 ns for ``trst_n`` at the rated clocks. With ``clk_reg`` or ``tck`` slower,
they hold in the cycles that the document *Irkutskel-DPP specification* gives
(section Clocks and resets).

TAP
---

The instruction register is 4 bits and captures 0b0001. After Test-Logic-Reset
it holds IDCODE. ``tdo_en`` is high only in the Shift-IR and Shift-DR states,
and ``tdo`` is 0 whenever ``tdo_en`` is low. Both change on the falling edge of
``tck`` and ``trst_n`` clears both. Connect ``tdo_en`` to the enable of the
chip's TDO driver, which must be high impedance outside the shift states.

The run level of MBIST_CTRL is updated on the falling edge of ``tck`` in
Update-DR. ``trst_n`` also clears it, and Test-Logic-Reset reached through
``tms`` keeps it. The level must stay 1 until the test starts, and a fall while the
start waits cancels it. A running self-test ignores a fall of the level, and
the next write of 1 through MBIST_CTRL after the test has ended starts a new
test. A rise of the run level while a test runs is ignored.

============ ====== ====== ==================================================
Instruction  Code   Length Data register
============ ====== ====== ==================================================
IDCODE       0b0001 32     0x1D9D0001 (version 1, part 0xD9D0, maker field 0)
MBIST_CTRL   0b0100 1      run level, captured and updated; a rise starts a self-test
MBIST_STATUS 0b0101 40     captured status, below
BYPASS       0b1111 1      bypass; every other code selects it too
============ ====== ====== ==================================================

The maker field of IDCODE is 0. It is a constant of the TAP, so a chip that
needs its own code takes a new build of the block.

MBIST_STATUS, shifted out least significant bit first:

======= ==============================================================
Bits    Field
======= ==============================================================
0       ``busy``: a self-test is running
1       ``done``: the last self-test finished
2       ``fail``: the last self-test found a fault
3       ``aborted``: the last self-test was cut short by ``rst_n``
24..4   fail bit of each page (page ``p`` in bit ``4 + p``)
29..25  first failing page
37..30  first failing address
39..38  0
======= ==============================================================

The result is kept in the ``clk`` domain. ``fail``, the fail bits and the first
failure are kept from the end of a test until the next test starts, across
``rst_n`` alone and ``trst_n`` alone. ``done`` reads 0 after ``rst_n``. A test
that ``rst_n`` cuts short reads ``aborted`` with ``done``, ``fail``, the fail
bits and the first failure 0. While a test runs, every field but ``busy`` reads
0. Bits 29..25 and 37..30 read 0 when no page failed. After ``rst_n`` and
``trst_n`` low together every field reads 0 until a test starts.

The block holds the result from the third ``clk`` cycle after the TAP enters
Capture-DR with MBIST_STATUS selected until it leaves that state, so every bit
of a capture comes from one result, with ``tck`` running or stopped between
operations, as long as a ``tck`` period lasts at least four ``clk`` periods.
If ``tck`` stops in Capture-DR, the capture on its next rising edge reads the
result as it stood at the entry, so a test that was running then reads
``busy``. A test that ended in the meantime is reported by the next capture as
finished or cut short, as it ended, with ``done`` 0 if ``rst_n`` came after
its end. A test is started by writing 1 to MBIST_CTRL after it was 0. It
takes about 8,200 ``clk`` cycles.
