Irkutskel-DPP specification
===========================

Irkutskel-DPP is the pulse processor and event positioner of a PET detector
module. It takes sixteen channels of 12-bit SiPM samples from the ADC block on
its west edge, finds each gamma event, positions it in a 16 x 16 crystal array
with four depth bins, and sends one 64-bit event word east to the coincidence
unit. The block is built in IHP SG13G2 and runs at 150 MHz. It holds 21 SRAM
macros, scan, memory BIST and a 1149.1 TAP.

This document is the plan of the block. It defines the arithmetic of every
unit exactly, so that the reference model (``model/``) and the RTL give the
same event words bit for bit. What is seen at the ports and registers is in
the document *Irkutskel-DPP interface*.

Data flow
---------

The datapath is a single pipeline in the ``clk`` domain.

.. code-block:: text

   adc_data -> adc_rx -> chan_fe x16 -> evt_build -> pos_seq -> tab_bin x4 -> lk_engine x4
                                                       ^  |                                 |
                                                       |  +---- best of four <--------------+
                                                       v
                                                     evt_fmt (256x32 calibration) -> evt_data

The units and their estimated sizes are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Estimated cells
   * - adc_rx
     - input registers for the 192-bit bus and its valid
     - 1,000
   * - chan_fe x16
     - baseline, integration with tail subtraction, leading-edge fine time
     - 16 x 1,800
   * - evt_build
     - common trigger and window, energy, reciprocal, normalization, centroid, four-entry event queue
     - 4,000
   * - pos_seq
     - three-step search, address fan-out, best of four, table arbiter
     - 1,500
   * - lk_engine x4
     - likelihood score of one depth bin, running minimum
     - 4 x 16,500
   * - tab_bin x4
     - five SRAM wrappers, 272 read capture registers, MBIST comparators
     - 4 x 1,500
   * - evt_fmt
     - calibration read, gain and time correction, packing
     - 1,500
   * - reg_port, reg_bridge, csr
     - four-phase register port and staging (``clk_reg``), bridge, settings
     - 1,500
   * - jtag_tap, mbist_ctrl
     - 1149.1 TAP and March controller
     - 1,500

The number of likelihood engines is the top-level parameter ``ENGINES``. It is
4. With 2 or 1 engines each engine scores several depth bins in successive
cycles, and the latency and throughput targets are then missed. No setting
above 4 exists.

Number formats
--------------

All quantities are unsigned integers unless marked signed. ``>>`` is a shift
toward zero for unsigned values and an arithmetic shift for signed ones.
``clamp(v, lo, hi)`` limits ``v`` to the range. ``sat(v, N)`` is
``min(v, 2**N - 1)``. Products are exact before any shift.

========================= ====== ====================================================
Quantity                  Bits   Format
========================= ====== ====================================================
ADC sample ``x``          12     ADC code, 0 to 4095
baseline ``B``            16     ADC code times 16
signal ``s``              13     signed, ``x - (B >> 4)``
integral ``ACC``          20     signed, sum of ``s`` over the window
tail ``T``                24     ADC code times 256
tail sum ``TS``           30     sum of ``T`` over the window
channel energy ``E_c``    18     ``clamp(ACC - (TS >> 8), 0, 2**18 - 1)``
event energy ``E``        22     sum of the sixteen ``E_c``
normalized signal ``n_c`` 8      ``E_c / E`` times 256, limited to 255
mean ``mu``               8      same scale as ``n_c``
inverse variance ``w``    8      weight, larger for a sharper distribution
log term ``LV``           16     log-variance term of one crystal and depth
score ``L``               24     ``LV + sum of w min(|n - mu|, 63)**2``, carried in 29 bits
time ``t``                24     ADC samples times 16 (1/16 sample units), wraps
========================= ====== ====================================================

Channel front end
-----------------

Samples arrive with ``adc_valid`` at 75 MS/s, so ``adc_valid`` is high in at
most one of any two consecutive ``clk`` cycles. ``adc_rx`` registers the bus
and the strobe. Every step below happens once for each valid sample ``n`` of
channel ``c``. The window state ``open(n)`` and the trigger come from the
event builder and are common to all channels.

Baseline
   ``s(n) = x(n) - (B >> 4)``, using the baseline before this sample's update.
   ``B`` then takes ``B + ((16 x(n) - B) >> BL_SHIFT)`` (a signed 17-bit
   difference), but only when ``open(n-1)`` is 0 and ``s(n) <= THRESH_c``.
   ``B`` resets to 0.

Integration
   While ``open(n)`` is 1, ``ACC += s(n)`` and ``TS += T(n)``. Both are cleared
   at the first sample of each window.

Tail model
   After its use in ``TS``, the tail decays every sample:
   ``T(n+1) = (T(n) * TAIL_DECAY_c) >> 16``. At the last sample of a window,
   once ``E_c`` is known, the pulse's own tail is added:
   ``T = sat(T(n+1) + ((E_c * TAIL_GAIN_c) >> 8), 24)``. The tail of every
   earlier pulse is therefore subtracted from each window, at the cost of one
   running sum. ``T`` resets to 0.

Leading-edge fit
   At the first sample of a window (``n0``) the trigger channel's signals
   ``a = clamp(s(n0-1), 0, 4095)`` and ``b = clamp(s(n0), 0, 4095)`` go
   through a binary search against the reference edge table ``REF_EDGE[0..14]`` (12-bit,
   rising)::

      f = 0
      for step in 8, 4, 2, 1:
          if REF_EDGE[f + step - 1] * b <= a * 4096:
              f = f + step

   The fine phase ``f`` (0 to 15) is ready before the window closes, because a
   window is at least 4 samples long. Only the trigger channel's phase is used,
   so the event builder runs this one search for the event. The signal before
   the first sample after reset counts as 0.

Channel energy
   At the last sample of a window,
   ``E_c = clamp(ACC - (TS >> 8), 0, 2**18 - 1)``.

Event builder
-------------

Trigger and window
   Channel ``c`` triggers on sample ``n`` when ``s(n) > THRESH_c`` (a signed
   compare). With ``CTRL.run`` set and no window open, a trigger on any channel
   opens a window at that sample: ``n0 = n``. The window covers ``WINDOW``
   samples (4 to 63), so it closes after sample ``n0 + WINDOW - 1``. A new
   window can open on the next sample. The trigger channel is the
   lowest-numbered channel that triggered on ``n0``.

Time
   A 20-bit counter counts valid samples from reset, so the first sample after
   reset has count 0. The event time is ``t = (16 * count(n0) - f) mod 2**24``.
   ``WINDOW`` is taken when a window opens. Clearing ``CTRL.run`` ends no open
   window.

Energy
   ``E = sum of E_c``. An event with ``E < max(EMIN, 1)`` is discarded and
   counted in ``LOWE_COUNT``.

Reciprocal
   ``k`` is the position of the leading one of ``E`` (0 to 21), and
   ``m = ((E << 21) >> k) >> 6`` is its 16-bit mantissa (0x8000 to 0xFFFF). A
   64-entry seed table, ``SEED[i] = min(0xFFFF, floor(2**31 / (0x8000 + 512 i
   + 256)))``, is indexed by ``m[14:9]``, and one Newton step follows::

      y0 = SEED[m[14:9]]
      d  = 2**32 - m * y0
      R  = min(0xFFFF, (y0 * d) >> 31)

Normalization
   ``n_c = min(255, (((E_c << 10) >> k) * (R >> 7)) >> 11)``. This is
   ``256 E_c / E`` from the upper 11 bits of the channel energy and the upper
   9 bits of the reciprocal, which is as fine as an 8-bit result needs.

Centroid
   SiPM channel ``c`` sits in column ``c mod 4`` and row ``c div 4`` of a 4 x 4
   grid, each over 4 x 4 crystals. The start crystal is::

      col0 = min(15, (sum of n_c * (8 * (c mod 4) + 3)) >> 9)
      row0 = min(15, (sum of n_c * (8 * (c div 4) + 3)) >> 9)

   Crystal addresses are ``16 row + col`` throughout.

Queue
   A finished event (``n_c``, ``E``, ``t``, start crystal) enters a four-entry
   queue. An event that finds four entries waiting is dropped and counted in
   ``DROP_COUNT``. An event that the search sequencer does not take in the
   cycle it becomes ready carries the queued flag in its word.

Positioner
----------

The search runs three steps around a centre crystal, at strides 4, 2 and 1.
In each step the candidates are taken in this order, for ``k`` from 0 to 8::

   dr = k div 3 - 1,  dc = k mod 3 - 1
   row = clamp(centre_row + stride * dr, 0, 15)
   col = clamp(centre_col + stride * dc, 0, 15)

The first step reads all nine, starting from the centroid's crystal. The second
and third steps skip ``k = 4``, because the centre's score is known from the
step before. A candidate clamped at an edge can repeat another; it is scored
again.

Every read fetches one row from all 20 search macros at the candidate's
address. Bin ``d`` macro ``m`` (``m`` 0 to 3) holds channels ``4m`` to
``4m + 3``; channel ``4m + j`` has its mean in bits ``16j + 7 .. 16j`` and its
inverse variance in bits ``16j + 15 .. 16j + 8``. The 256x16 of bin ``d``
holds ``LV``. Engine ``d`` computes::

   L_d = LV_d + sum over c of w_cd * min(|n_c - mu_cd|, 63)**2

The error is limited to 63 before it is squared, so the square fits 12 bits
and keeps its full resolution near the best candidates, where the ranking is
decided. A channel that misses by more than 63 adds the same penalty however
far it misses. ``L`` is at most ``65535 + 16 x 255 x 3969``, which fits 24
bits.

The best candidate of a step has the lowest ``L``; among equal scores the
lower depth bin wins, then the lower ``k``. In the second and third steps the
centre keeps its place unless a candidate scores strictly lower. The best of
each step becomes the next centre. After the third step the best crystal
``a``, its depth bin ``d`` and its score ``S`` go to the formatter.

Formatter
---------

``evt_fmt`` reads the 256x32 calibration macro at ``a`` in a fixed cycle of
every event. Bits 15..0 are the energy gain ``G`` (0x8000 is 1.0) and bits
31..16 the signed time offset ``O`` in 1/16 samples. The word is:

======= ======= ===========================================
Bits    Field   Value
======= ======= ===========================================
63      queued  the event waited in the queue
62:61   depth   ``d``
60:53   crystal ``a``
52:37   energy  ``sat((E * G) >> 21, 16)``
36:13   time    ``(t + O) mod 2**24``
12:0    score   ``sat(S >> 8, 13)``
======= ======= ===========================================

``evt_valid`` is high for one cycle with each word. The event bus has no
backpressure.

Latency and throughput
----------------------

Latency counts the ``clk`` edges from the edge that takes the sample that
closes the window into ``adc_rx`` to the edge at which ``evt_valid`` rises, for
an event that finds the sequencer idle and the queue empty. It is the same for
every such event, because the coincidence unit sorts without a reorder buffer.

============================================================ ====== =====
Stage                                                        Cycles Total
============================================================ ====== =====
last accumulate with the tail subtracted, integral register  4      4
energy sum over 16 channels                                  2      6
reciprocal (seed and one Newton step)                        4      10
normalization, centroid, start crystal                       3      13
table access slot, taken whether or not an access is pending 1      14
search: 9 + 8 + 8 reads, 10-cycle loop after each step       53     67
calibration read, gain multiply, time offset, packing        6      73
output register                                              1      74
============================================================ ====== =====

The limit is 80 cycles. The search loop is ten cycles: sequencer address
register, field register beside the macros, SRAM access and read capture,
squared error, weighting, partial sums beside each macro, tree and log term at
the channel's west end, per-engine minimum, best of four, next address. The
next address of one step is the first read of the next, so the three steps
take ``9 + 8 + 8 + 3 x 10 - 2 = 53`` cycles.

The sequencer takes 54 cycles for each event, the slot included. It therefore
sustains one event per 54 cycles, within the 64-cycle target (2.34 M events/s
at one per 64). A table access on the register port waits at most one search,
55 cycles, and then takes 5 more.

Tables and their owners
-----------------------

======================================== ===== =========================================
Macro                                    Count Page and contents
======================================== ===== =========================================
``RM_IHPSG13_1P_256x64_c2_bm_bist``      16    page ``4d + m``: mean and weight, 4 channels
``RM_IHPSG13_1P_256x16_c2_bm_bist``      4     page ``16 + d``: log term ``LV``
``RM_IHPSG13_1P_256x32_c2_bm_bist``      1     page 20: gain and time offset
======================================== ===== =========================================

Writes are whole words, so the bit masks and ``A_DLY`` are tied high.
``A_BIST_CLK`` shares the clock net of ``A_CLK``. ``A_DOUT`` drives only its
capture register.

The 20 search macros share one address. In each cycle they belong, in order of
priority, to MBIST while it runs, to the search while it reads, and otherwise
to the register bridge. The sequencer gives every search a slot cycle before
its first read, and a pending table access is performed in that slot. The
256x32 belongs to ``evt_fmt`` in its calibration cycle, to MBIST while it runs,
and otherwise to the bridge. A bridge access that meets the calibration cycle
is performed in the next cycle, so a write to the row being read lands after
the read and the event gets the old value.

Clocks and resets
-----------------

======= =========== ======== ============================================
Clock   Port        Period   Logic
======= =========== ======== ============================================
clk     ``clk``     6.666 ns datapath, tables, MBIST, settings registers
clk_reg ``clk_reg`` 40 ns    register port handshake and window staging
tck     ``tck``     50 ns    TAP controller and its data registers
======= =========== ======== ============================================

The three clocks are asynchronous to each other. No clock is divided or
generated inside the block. In scan shift and capture the tester drives all
three clock ports from one 50 MHz source.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Scheme
     - Minimum length
   * - rst_n
     - clk
     - asynchronous assert, two-stage synchronized release; its copy in
       clk_reg is synchronized on both edges and used as a synchronous clear
     - 160 ns (24 clk and 4 clk_reg cycles)
   * - rst_reg_n
     - clk_reg
     - asynchronous assert, two-stage synchronized release
     - 80 ns (2 clk_reg cycles)
   * - trst_n
     - tck
     - asynchronous
     - 100 ns (2 tck cycles)

With ``test_mode`` high every reset synchronizer is bypassed, so the tester
drives the resets directly.

``rst_n`` alone clears the datapath, the queue, the settings and counters, the
table arbiter and MBIST. The tables keep their contents, and so do ``PAGE``,
the staged low word and the held high word, which live in ``clk_reg``. Its
copy in the ``clk_reg`` domain holds the bridge request low and blocks the
acknowledge, so from the third ``clk_reg`` edge of the reset ``reg_ack`` stays
low. An acknowledge that rose before that, for an access finished before the
reset, stays high with its data until ``reg_req`` falls. An access
pending in ``clk_reg`` is issued again after release and performed then. The
copy reaches ``clk_reg`` through two stages on both edges, so ``rst_n`` must
stay low for 4 ``clk_reg`` cycles to be seen there. A self-test in progress is
cut short and reported as aborted. ``rst_n`` never starts a self-test. The
TAP keeps its copy of the last result, but ``done`` reads 0 after ``rst_n``.

``rst_reg_n`` alone clears the port's handshake, the page register and the
staged words. After release the ``clk_reg`` side holds its request low for 16
``clk_reg`` cycles, longer than any access in flight in ``clk`` can take, and
then waits for the acknowledge level to be low before it raises a new request.
An access in flight when ``rst_reg_n`` was asserted may or may not have been
performed, so the host repeats the whole row operation (both words of a write,
low word first, or a read from the low word).

``trst_n`` alone resets the TAP to Test-Logic-Reset with IDCODE selected and
clears the MBIST run level. It does not stop a running self-test, because only
a rise of the run level starts one.

While a domain is in reset its ports accept nothing: no new request is
acknowledged, ``adc_valid`` is ignored and ``evt_valid`` stays low.

Crossings
---------

======== ======= ============================================ ====================
From     To      Signal                                       Scheme
======== ======= ============================================ ====================
clk_reg  clk     bridge request level                         two-stage synchronizer
clk_reg  clk     address, write data, page, write flag        held stable while the request is high
clk      clk_reg bridge acknowledge level                     two-stage synchronizer
clk      clk_reg read data                                    held stable while the acknowledge is high
rst_n    clk_reg core reset copy                              two-stage synchronizer, both edges
tck      clk     MBIST run level                              two-stage synchronizer
clk      tck     MBIST busy and done levels                   two-stage synchronizer
clk      tck     pass/fail, fail mask, first failing address  held stable while done is high
======== ======= ============================================ ====================

The payload registers of the bridge have no reset and load only for a new
request. The MBIST run synchronizer and its edge detector reset to 1, so that
only a later rise of the run level starts a test.

Memory BIST
-----------

MBIST runs March C- on a solid background (10 operations per address) and a
six-operation pass on a checkerboard, on two groups of macros in turn: bins 0
and 1 with the 256x32, then bins 2 and 3. That is ``2 x 16 x 256 = 8,192``
``clk`` cycles plus a few cycles of guard, within the 10,000 allowed. The
clocks of the front ends, the event builder and the engines are gated off
while it runs. Running all 21 macros at once would make MBIST the power peak,
so it runs in groups.

The March elements on the solid background, with ``p`` the background bit::

   up (w p); up (r p, w ~p); up (r ~p, w p); down (r p, w ~p); down (r ~p, w p); up (r p)

The checkerboard pass writes and reads back the pattern and its inverse, so
that every write is read once::

   up (w q); up (r q, w ~q); down (r ~q, w q); up (r q)

Bit ``i`` of a word at address ``A`` holds ``p`` on the solid background and
``p ^ i[0] ^ A[0]`` on the checkerboard. A run starts on a rise of the TAP's
MBIST run level, only while the search sequencer and the formatter are idle.
A rise that comes while a test runs is ignored.
While a start waits, the sequencer takes no new event. In the first cycle of
the test the event builder abandons its open window and drops every event in
its pipeline and queue, counting them in ``MBIST_DROPS``. The clocks of the
front ends, the event builder and the engines stop two cycles later, so
nothing of the old window is left when they run again. MBIST drops and counts
events while it runs, and clears ``CTRL.run`` when it ends, because the
pattern is left in every table. MBIST holds both the functional and the BIST
enables of a macro low for one cycle on each side of every change of
``A_BIST_EN``.

MBIST bus
   ``mbist_ctrl`` drives one registered command bus to every tab_bin and to
   ``evt_fmt``: ``mb_group_en[1:0]``, ``mb_men``, ``mb_wen``, ``mb_ren``,
   ``mb_addr[7:0]``, ``mb_data`` (the pattern bit ``p``), ``mb_checker`` and
   ``mb_cmp``. Each receiver registers the bus once beside its macros (the
   field register), drives the BIST pins of the macros of its group, captures
   ``A_DOUT`` in the cycle after a read and compares the capture register with
   the expected word in the next cycle. It returns one registered fail bit per
   macro, by page number, exactly four cycles after ``mbist_ctrl`` issued the
   read with ``mb_cmp`` set. ``mbist_ctrl`` keeps a sticky fail bit for each
   page and the first failing page and address.

TAP
---

The TAP follows 1149.1 with a 4-bit instruction register. ``tdo`` and its
enable ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high
only in Shift-IR and Shift-DR. Instructions and data registers are in the
document *Irkutskel-DPP interface*.

Test
----

Scan flip-flops replace every register after the floorplan, and sixteen chains
are stitched by placement, equal in length within 1%. Chains 0 and 1 also carry
the ``tck`` and ``clk_reg`` registers, with a lockup latch wherever a chain
changes clock. The falling-edge ``tdo`` and ``tdo_en`` stages are kept out of the chains,
because the kit has no falling-edge scan flip-flop. Clock gates take their
test enable from ``scan_en``. The scan ports stand in the RTL with
``scan_out`` tied low until the chains are stitched.

Modes
-----

======== ========= ======= ============= ========================================
Mode     test_mode scan_en MBIST         Clocks
======== ========= ======= ============= ========================================
func     0         0       idle          6.666, 40 and 50 ns, asynchronous
shift    1         1       idle          all three 20 ns, in phase
capture  1         0       idle          all three 20 ns, related
bist     0         0       running       as func
tap      1         0       free          as func, with the resets driven directly
======== ========= ======= ============= ========================================
