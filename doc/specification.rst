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
4, one for each depth bin, and 4 is the only value that the RTL accepts: the
search sequencer stops elaboration for any other.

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
   the first sample after reset counts as 0. The search reads one entry in each
   of the second to fifth cycles after the edge that takes the window's first
   sample, so a ``REF_EDGE`` write that lands in those cycles gives that event
   the phase of either the old or the new table.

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
   A 20-bit counter counts every valid sample from the release of ``rst_n``,
   whether or not a self-test runs, so the first sample after reset has count
   0 and a self-test leaves the module's time base where it would have been
   without one. Samples during a test are counted but open no window. The
   event time is ``t = (16 * count(n0) - f) mod 2**24``.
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
acknowledge, so from the third ``clk_reg`` edge of the reset no acknowledge
rises. An acknowledge that rose before that, for an access finished before the
reset, stays high with its data until ``reg_req`` falls. An access
pending in ``clk_reg`` is issued again after release and performed then. The
copy reaches ``clk_reg`` through two stages on both edges, so ``rst_n`` must
stay low for 4 ``clk_reg`` cycles to be seen there. A self-test in progress is
cut short and reported as aborted. ``rst_n`` never starts a self-test. The
MBIST result is kept, but ``done`` reads 0 after ``rst_n``.

``rst_reg_n`` alone clears the port's handshake, the page register and the
staged words. After release the ``clk_reg`` side holds its request low for 16
``clk_reg`` cycles, longer than any access in flight in ``clk`` can take, and
then waits for the acknowledge level to be low before it raises a new request.
An access in flight when ``rst_reg_n`` was asserted may or may not have been
performed, so the host repeats the whole row operation (both words of a write,
low word first, or a read from the low word).

``trst_n`` alone resets the TAP to Test-Logic-Reset with IDCODE selected and
clears the MBIST run level. It does not stop a running self-test, because only
a rise of the run level starts one, and it leaves the MBIST result as it was.

``rst_n`` and ``trst_n`` low together, as at power-on, also clear the MBIST
result. The controller sees ``rst_n`` through two ``clk`` stages and ``trst_n``
through a reset synchronizer of its own, so they must overlap for three ``clk``
cycles.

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
tck      clk     MBIST result hold level                      two-stage synchronizer
rst_n    clk     MBIST run flags and rst_n, for the result    two-stage synchronizer without reset
trst_n   clk     TAP reset, for the power-on clear            asynchronous assert, two-stage release
clk      tck     MBIST result                                 held while the hold level is high
======== ======= ============================================ ====================

The payload registers of the bridge have no reset and load only for a new
request. The MBIST run synchronizer and its edge detector reset to 1, so that
only a later rise of the run level starts a test.

The MBIST result lives in ``clk`` and changes only when a test starts, ends or
is cut short, or at the power-on clear. The TAP raises its hold level on
entering Capture-DR with MBIST_STATUS selected, and the result holds from the
third ``clk`` cycle after that until the level falls. The capture edge comes one
``tck`` period after entry, and the path from the result to the capture stage is
bounded by one ``clk`` period, so the capture is whole while a ``tck`` period
lasts at least four ``clk`` periods. The controller reads its run flags and
``rst_n`` through a two-stage synchronizer without reset, because ``rst_n``
clears the flags at any time, and the fail bits that it copies have no reset.
Whether a test finished is decided when its end is seen, not when a held result
is next updated, so a test that ends while the result is held and is followed
by ``rst_n`` still reads as finished, with its fail bits and ``done`` 0.

Memory BIST
-----------

MBIST runs March C- on a solid background (10 operations per address) and a
six-operation pass on a checkerboard, on two groups of macros in turn: bins 0
and 1 with the 256x32, then bins 2 and 3. That is ``2 x 16 x 256 = 8,192``
``clk`` cycles plus a few cycles of guard, within the 10,000 allowed. The
clocks of the front ends, the event builder and the engines are gated off
while it runs, all but the sample count's. Running all 21 macros at once would make MBIST the power peak,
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
nothing of the old window is left when they run again: the first sample after
a test sees ``open(n-1)`` = 0, whether a window was open at the start or not. MBIST drops and counts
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
   page and the first failing page and address, and copies them into the
   result when the test ends.

TAP
---

The TAP follows 1149.1 with a 4-bit instruction register. ``tdo`` and its
enable ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high
only in Shift-IR and Shift-DR. Instructions and data registers are in the
document *Irkutskel-DPP interface*. The run level of MBIST_CTRL is updated on
the falling edge of ``tck`` in Update-DR, as 1149.1 asks of a data register's
update stage.

Test
----

Scan flip-flops replace every register after the floorplan, and sixteen chains
are stitched by placement, equal in length within 1%. Chains 0 and 1 also carry
the ``tck`` and ``clk_reg`` registers, with a lockup latch wherever a chain
changes clock. The falling-edge ``tdo``, ``tdo_en`` and MBIST run-level stages are kept
out of the chains, because the kit has no falling-edge scan flip-flop. Clock gates take their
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

Floorplan
---------

The floorplan follows the data flow from west to east. Samples enter on the
west edge and are processed in a region along the west side, the search runs
in a field of macros in the middle of the die, and event words leave on the
east edge. Clocks, resets, the register port and the test pins enter on the
north edge, over the west region and the west end of the field. The south
edge carries supply taps only.

.. code-block:: text

    north: clocks, resets, register port, TAP, test_mode, scan_en, scan_in, scan_out
   +----------------+------------------------------------------------------------+------+
   |                | [256x64 R0]     :   [256x64 R0]     :   [256x16 R0]   bin 3 |      |
   |                |                  engine channel 3                          |      |
   |                | [256x64 MX]     :   [256x64 MX]     :                       |      |
   | west region    | [256x64 R0]     :   [256x64 R0]     :   [256x16 R0]   bin 2 |      |
   | adc_rx         |                  engine channel 2                          | east |
   | chan_fe x16    | [256x64 MX]     :   [256x64 MX]     :  [256x32 MX]          |      |
   | settings       |                                                            |      |
   |                |   bins 1 and 0 alike, bin 0's lower row on the south edge  |      |
   +----------------+------------------------------------------------------------+------+
    south: supply taps only                       ':' spines between the macro columns

Die size
   The outline is fixed from the measured area of the clock-gated design,
   3,818,000 um2 of cells and macros, and the spare cells, about 28,000 um2
   (see Spare cells): 3,846,000 um2 in all. The first layout of the gated
   design, ``g1``, on release 1.1's outline, held 3,828,899 um2 at 60.69%, with
   a repair on the global routes that resized every cell together; the repair
   on failing paths alone changes about 26,000 cells fewer. At 62% utilization
   the core needs 3,846,000 / 0.62 = 6,203,226 um2. The die is 1.6 times as
   wide as tall, and its margins around the core are 21 sites (10.08 um) on
   the west and east sides and 3 rows (11.34 um) on the south and north. That
   gives a die about 1986.66 um high, which is rounded to whole rows and sites
   as follows.

   ============================= ============== ===============================================
   Quantity                      Value          Derivation
   ============================= ============== ===============================================
   rows                          520            (1986.66 - 2 x 11.34) / 3.78 = 519.57, rounded up
   core height                   1965.60 um     520 x 3.78
   die height                    1988.28 um     1965.60 + 2 x 11.34
   sites per row                 6,586          (1.6 x 1988.28 - 2 x 10.08) / 0.48, rounded up
   core width                    3161.28 um     6,586 x 0.48
   die width                     3181.44 um     3161.28 + 2 x 10.08
   die area                      6,325,594 um2  under the goal of 6,625,000 um2
   utilization at sized area     61.89%         3,846,000 / (3161.28 x 1965.60)
   ============================= ============== ===============================================

   The rows are rounded up, so that the sized area lands at or just under 62%.
   The base layout ``g3`` and release 1.4 hold the utilization that the
   README gives, by the project's own check, which fails a layout outside 61.5% to
   62.5%; decap and fill cells do not count. Release 1.1 (layout ``b5``) had
   a die of 3205.44 x 2003.40 um, sized from 3,905,000 um2 before the clock
   gating removed the feedback multiplexers.

Regions
   The core is cut into three regions from west to east. The x positions
   below are in die coordinates.

   ============ ====================== ========== ====================================================
   Region       x (um)                 Width (um) Contents
   ============ ====================== ========== ====================================================
   west         10.08 to 760.08        750        ``adc_rx``, the channel front ends and the
                                                  settings
   macro field  760.08 to 3021.36      2261.28    the 21 macros in four bands, the engines, the spines
   east         3021.36 to 3171.36     150.00     what remains, between the field and the event pins
   ============ ====================== ========== ====================================================

   The flow keeps at least 150 um for the east region (``EAST_REGION``), which
   ends the field at 3021.36 um on this core. It then moves the field's east
   edge west of any TopMetal1 strap that its edge and halo would stand under,
   with 2 um to spare: there the via cuts of the macro grid and of the core
   grid met and broke the kit's cut rules (19 router violations on layout
   ``b3``, 2 on ``b2``). On this core the nearest straps stand at 3009.88 and
   3047.68 um, clear of the edge and its halo, so the edge stays.

Macro columns and spines
   The field holds three columns of macros with two north-south spines between
   them. The 256x64 is 784.48 x 118.78 um, the 256x16 is 236.8 x 118.78 um and
   the 256x32 is 416.64 x 118.78 um. Each spine takes half of what the macros
   leave of the field, (2261.28 - 2 x 784.48 - 236.8) / 2 = 227.76 um. The spines
   let wires and cells cross the field from north to south, because a macro
   blocks Metal1 to Metal4 and only Metal5 crosses it.

   ========== ====================== ==========================================================
   Column     x (um)                 Contents
   ========== ====================== ==========================================================
   A          760.08 to 1544.56      a 256x64 in both rows of every band
   spine 1    1544.56 to 1772.32     cells and north-south wires
   B          1772.32 to 2556.80     a 256x64 in both rows of every band
   spine 2    2556.80 to 2784.56     cells and north-south wires
   C          2784.56 to 3021.36     the bin's 256x16 in the upper row of every band
   ========== ====================== ==========================================================

   The 256x32 closes the lower row of bin 2 at the east end of the field
   (x 2604.72 to 3021.36 um), near the middle of the east edge, where the
   formatter sends the event word out.

Bin bands
   Each depth bin has one band, and the bands follow each other from bin 0 in
   the south to bin 3 in the north. A band is a lower row of macros, the
   engine channel and an upper row. The SRAM pins are on the bottom edge of the
   macro, so the upper row is placed as R0 and the lower row as MX, and both
   rows face the engine channel between them. The read capture registers stand
   along the pin edges. Placement puts each engine's squares, partial sums,
   log term and minimum in the eastern half of its channel (x 1,890 to
   3,070 um in layouts ``route_11`` and ``route_13``), between the capture registers of
   column B and the log-likelihood table in column C.

   Neighbouring bands meet back to back with a gap of 2.0 um. The kit's SRAM
   layouts carry Metal2 to within 0.025 um of their edges, so two macros must
   never touch, and the floorplan check requires at least 1 um between them.
   The channel takes the rest of the core height,
   (1965.60 - 8 x 118.78 - 3 x 2.0) / 4 = 252.34 um, rounded down to the
   0.42 um pitch of the horizontal tracks, which gives 252.00 um. The band
   pitch is 2 x 118.78 + 252.00 + 2.0 = 491.56 um.

   ===== ==================== ==================== ====================
   Bin   Lower row y (um)     Channel y (um)       Upper row y (um)
   ===== ==================== ==================== ====================
   0     11.34 to 130.12      130.12 to 382.12     382.12 to 500.90
   1     502.90 to 621.68     621.68 to 873.68     873.68 to 992.46
   2     994.46 to 1113.24    1113.24 to 1365.24   1365.24 to 1484.02
   3     1486.02 to 1604.80   1604.80 to 1856.80   1856.80 to 1975.58
   ===== ==================== ==================== ====================

   Bin 3's upper row ends 1.36 um below the core's north edge.

Control units
   The search sequencer, the MBIST controller and the TAP are not fenced.
   Placement puts them east of the middle of the field, among the engines and
   next to the formatter (median x of their cells about 2,910, 2,810 and
   2,690 um in layout ``route_11``), and the register port and bridge near
   the middle (x about 1,410 um). The sequencer is not moved to the west edge
   of the field, because its paths show no gain there. The search loop is
   bound by logic: from the engines' minimum registers to the sequencer's best
   score the path has 0.53 ns of slack at the slow corner and under 0.3 ns of
   its 5.5 ns is wire, and from the sequencer to the table enables 0.70 ns
   (layout ``route_10``). At the west edge the sequencer would stand 1.9 mm
   from the engines' minimum registers and from column C, whose log-likelihood
   reads and table enables it drives. The longest wires of the search are the
   table read-back paths, from the read capture registers of every column to
   the sequencer's read-back register and the bridge. Their data cross the
   field from whichever column is read, so no place of the sequencer shortens
   all of them; they had 0.14 to 0.18 ns of slack at slow in ``route_11`` and
   left the ten worst paths once their drivers were sized for slews of at
   most 1.0 ns (``route_13``). The TAP stays beside the MBIST controller,
   whose status it captures; its ``tdo`` and ``tdo_en`` paths to the north
   pins keep 1.6 ns of slack.

Keep-outs
   Every macro has a halo of 5 um on each side. The halo is a placement
   blockage, and the rows under each macro and its halo are removed, so no
   cell stands within 5 um of a macro and the 2 um gap between bands holds no
   cell. No tap cells are placed, because the kit's cells carry their own well
   ties. Global placement spreads the cells to a target density of 58%, and the
   floorplan check limits the local density in the engine channels (cells over
   free area, in bins of 100 um) to 65%.

   The read path leaves about 0.8 ns of the clock period for the wire from
   ``A_DOUT`` to its capture register and for clock variation, because the
   SRAM's clock to ``A_DOUT`` is 5.22 ns at the slow corner. Each capture
   register is therefore held beside its pin during global placement, in two
   rows just outside the halo (the pins stand 11.24 um apart and a scan
   flip-flop is 16.8 um wide), and then legalized.

Pins
   Signal pins stand on the routing tracks at the die edge, 0.2 um wide and
   1 um deep. The positions of every pin are in the document
   *Irkutskel-DPP pin table*.

   ====== ======== ============================================ ==================================================
   Side   Layer    Pins, in order                               Span
   ====== ======== ============================================ ==================================================
   west   Metal3   ``adc_data[0]`` to ``adc_data[95]``,         the full core height, 193 pins at 10.15 um,
                   ``adc_valid``, ``adc_data[96]`` to           channel 0 at the south end
                   ``adc_data[191]``, from the south
   east   Metal3   ``evt_data[0]`` to ``evt_data[63]``,         the middle half of the core height
                   ``evt_valid``, from the south                (y 508.20 to 1472.52 um), 65 pins at 15.07 um
   north  Metal2   ``clk``, ``rst_n``, ``clk_reg``,             from 20 um to 1300 um east of the core's west
                   ``rst_reg_n``, ``reg_req``, ``reg_we``,      edge, 123 pins at 10.41 um, over the west region
                   ``reg_addr``, ``reg_wdata``, ``reg_ack``,    and the west part of column A
                   ``reg_rdata``, ``tck``, ``trst_n``, ``tms``,
                   ``tdi``, ``tdo``, ``tdo_en``, ``test_mode``,
                   ``scan_en``, ``scan_in``, ``scan_out``,
                   from the west
   south           supply taps only
   ====== ======== ============================================ ==================================================

   Every bus starts with bit 0 at its south or west end. ``tdo_en`` stands beside ``tdo``, so that the
   chip's TDO driver can take both from one place. Placement puts a buffer on
   every port except the clocks.

Clocks and power
----------------

Signals route on Metal1 to Metal5. The power grid uses Metal1, Metal5 and
TopMetal1, and TopMetal2 belongs to the chip.

Power grid
   The block has one supply, ``VDD``, and its ground ``VSS``. The macros'
   ``VDD!`` and ``VDDARRAY!`` pins are on ``VDD`` and ``VSS!`` is on ``VSS``.

   ============================ =========== ========= ============== =================================================
   Layer                        Direction   Width     Pitch per rail Placement
   ============================ =========== ========= ============== =================================================
   Metal1 rails                 east-west   0.44 um   one row        along every row
   TopMetal1 straps             north-south 8.0 um    75.6 um        42 of VSS and 41 of VDD from the south edge of the die to the
                                                                     north edge, the first (VSS) centred 13.6 um east
                                                                     of the core's west edge, VDD 37.8 um east of VSS
   Metal5 straps of the core    east-west   2.6 um    30.24 um       midway between two rails (1.89 um off both),
                                                                     VDD and VSS 15.12 um apart, joined to every
                                                                     TopMetal1 strap of their net
   Metal5 straps of the macros  across the  2.0 um    12 um          over every macro, joined to its Metal4 supply
                                macro pins                           pins and to TopMetal1
   ============================ =========== ========= ============== =================================================

   The TopMetal1 pitch is 20 rows and the core's Metal5 pitch 8 rows. A Metal5
   strap over a rail would keep that rail's via stacks from reaching TopMetal1,
   which is why the core's Metal5 straps stand between the rails. The core's
   Metal5 straps spread the current of each tap over every TopMetal1 strap of
   its net, and stop at the macro grids. The via stacks from Metal1 to
   TopMetal1 are at most 10 cuts wide, as under a 4 um strap, so that the wider
   straps take no more tracks from Metal2 to Metal4.

   Static drop must stay at or under 1.6% of the supply on each rail at
   full-rate power, which is 2% at 1.25 times that power, the peak. Full-rate
   power is taken over the full-rate window of the workload (the sustained
   stream at one event per 64 cycles on average, from its first sample to its
   last event), never averaged over the table load or idle time. That power is
   108.7 mW at the typical corner with the clocks gated (163.0 mW in release
   1.2). The memory self-test then draws more than 1.25 times that power
   (178.9 mW by the own check of the MBIST window, 1.62 times its 110.2 mW
   for the workload), because its SRAM accesses run in every cycle and gating
   saved it less. The self-test
   is therefore the peak. Its static drop is measured at its own power by
   sign-off's drop analysis of the bench's MBIST window (``make peak-drop``)
   and held to the 1.6% of the full-rate limit, tighter than the 2% that the
   requirements allow at the peak.

   The strap width is set from that limit. With 4 um TopMetal1 straps and the
   Metal5 straps, sign-off measured 1.30% on ``VDD`` and 1.34% on ``VSS``
   (layout ``route_7``) at 127 mW, the power averaged over the whole run.
   Scaled to the full-rate window (1.29 times), that is about 1.68% and 1.73%,
   over the limit. Metal5 was not made denser, because it is the only signal
   layer over the macros. The TopMetal1 straps were widened instead, and the
   drop estimate of the flow (placed layout after the clock tree, 10% activity,
   slow corner, fed at the taps) compared the two grids:

   ======== ============== ============== =========== =========================
   Rail     4 um straps    8 um straps    Ratio       Full-rate drop, 8 um
   ======== ============== ============== =========== =========================
   VDD      3.69%          2.64%          0.72        about 1.20%
   VSS      3.64%          2.63%          0.72        about 1.25%
   ======== ============== ============== =========== =========================

   The estimate assumes 10% activity on every net and reads higher than
   sign-off, so only the ratio between the two grids is used. Sign-off measures the static drop of the
   routed layout at the full-rate power, and the README gives that figure.

   Each rail enters at six TopMetal1 taps, which are its only block pins and
   the power sources of sign-off. Three taps stand on the north edge and three
   on the south, each at the end of the strap of its rail nearest to 1/6, 1/2
   and 5/6 of the die width. A tap has the strap's width of 8.0 um and
   reaches 5 um into the die. Sign-off takes the taps from the DEF, because
   typed-in points would be wrong as soon as the outline moved.

Clock trees
   The register trees of ``clk``, ``clk_reg`` and ``tck`` are built with leaves
   of at most 8 sinks, the fanout limit of the kit's Liberty, from a root
   buffer ``sg13g2_buf_16`` and with a skew bound of 0.15 ns. The project's
   own check fails a tree with more than 0.3 ns of skew among its registers or
   more than 3.0 ns of insertion delay at the slow corner. An insertion delay
   of 3.0 ns costs at most 0.3 ns of the period under the 5% derates of the
   clock paths.

   The clock pins of the 21 SRAMs (``A_CLK`` and ``A_BIST_CLK``, on one net)
   are taken off the register tree of ``clk`` and hung on a branch of their own
   from the ``clk`` port (``sram_clock_root``). The branch is shorter than the
   register tree, so every SRAM is clocked ahead of the registers, by about
   0.6 ns at the slow corner. The field registers that drive the SRAM inputs
   are clocked after the SRAM, so the lead counts toward the SRAM's input hold
   time (about 0.85 ns on ``A_ADDR`` and 1.0 ns on ``A_DIN`` at the slow
   corner) and saves hold buffers. The read path to the capture registers
   gains the same lead. The own check fails if any SRAM clock pin arrives after
   the mean of the register clock pins.

   ``clk_reg`` and ``tck`` have short trees, since they clock few registers.
   Each is delayed at its root by a chain of ``sg13g2_buf_2`` cells until its
   mean arrival at the slow corner is within 0.05 ns of that of ``clk``. In
   shift and capture one tester clock drives all three ports, and a tree
   1.3 ns shorter than that of ``clk`` would need that much hold delay on every
   path between the clocks, which the functional paths of ``clk`` would then
   pay in setup.

   Every stage estimates its wires with the extraction rules that the
   extraction of the routed layout uses. On the platform's layer values alone
   the ``clk`` tree had been balanced to 0.07 ns at the slow corner and came
   out 0.34 ns wide once extracted, because those values overstate the long
   trunks in the west. With the extraction rules the extracted ``clk`` tree of
   layout ``route_13`` had 0.195 ns of skew at the slow corner, with insertion
   delays from 2.23 to 2.43 ns. On the smaller die the tree was balanced to
   0.093 ns and came out 0.308 ns wide once routed, with the late end in one
   branch of the datapath clock gate. The ECO on the routed layout therefore
   measures the registers' arrival on its own extraction and gives each leaf
   buffer of a register later than the earliest plus 0.26 ns the next larger
   size: in layout ``b5`` three leaves, for 0.266 ns of skew at the slow
   corner and insertion delays from 2.09 to 2.36 ns.

   After the tree is built the constraints are read again with the tree marked
   as built, so that every port budget counts from the mean arrival of its
   clock at the block's registers, and the clocks are propagated from then on.

Clock gating
   The sign-off power report of release 1.2 (layout ``b5``, 163.0 mW over the
   full-rate window) puts 80.6 mW in the 13,070 scan flip-flops and 42.0 mW in
   the clock tree, against 19.9 mW in the SRAMs, 11.5 mW in the other logic
   and 9.0 mW in the tie, fill and antenna cells and the macros' leakage. Of
   those flip-flops, 7,477 had a load enable and held their value through a
   feedback multiplexer, and the 4,764 pipeline and capture registers of the
   engines and tables loaded in every cycle. Clock gating stops the clock of a
   register group in the cycles where it would hold its value.

   Every gate is an instance of the wrapper ``clk_gate`` (the kit's
   ``sg13g2_slgcp_1``, whose model is a latch open while the clock is low and
   an AND of the clock with the latch). A register behind a gate loads exactly
   at the edges where the enable was high in the cycle before, as ``if
   (enable) q <= d`` does, and its feedback multiplexer is removed. A register
   that chooses among several sources keeps the choice, with the OR of the
   conditions as its enable.

   A gate serves one register group, the registers that load under the same
   condition. The gate costs about as much clock power as two flip-flops, so it
   pays where ``N x (1 - a) > 2``, with ``N`` flip-flops open a share ``a`` of
   the cycles. A group therefore gets a gate only with 8 or more flip-flops
   and an expected share of at most 75%. The small control registers (``run``,
   ``window``, ``bl_shift``, the window and stage bits, the queue's valid
   bits) keep their enable multiplexers.

   ==================== ===== ===== ===================================================== =========== ================
   Group                Gates Flops Enable                                                Open        Gate's clock
   ==================== ===== ===== ===================================================== =========== ================
   front-end samples    16    704   sample strobe                                         50.0%       ``datapath_clk``
   front-end baselines  16    256   baseline update                                       7.4%        ``datapath_clk``
   integrals            16    320   window step inside a window                           42.6%       ``datapath_clk``
   tail sums            16    480   tail step inside a window                             42.6%       ``datapath_clk``
   tail coefficients    16    256   cycle before a product is read                        55.3%       ``datapath_clk``
   tails                16    384   tail step or close stage                              55.3%       ``datapath_clk``
   close-time registers 32    1,088 close stages 0 and 1                                  2.7%        ``datapath_clk``
   event builder        11    720   the builder's stage strobes                           1.8 to 50%  ``datapath_clk``
   sample count         1     20    valid sample, self-test or not                        50.0%       ``clk``
   event queue          4     728   push into the entry, or a take                        0.7 to 1.9% ``datapath_clk``
   settings words       63    884   register write of the word                            0           ``clk``
   ``EMIN``             1     22    register write                                        0           ``clk``
   event counters       4     128   the counter's event or the clear                      0 to 1.5%   ``clk``
   register bridge      2     143   access and read-data strobes                          1.4%        ``clk``
   likelihood engines   4     3,864 4 to 8 cycles after a read, or the event load         59.6%       ``clk``
   formatter            7     320   result, command, capture and stage strobes, self-test 0 to 1.6%   ``clk``
   ==================== ===== ===== ===================================================== =========== ================

   The open share is the share of ``clk`` cycles of the full-rate window in
   which the enable is high, counted in the workload run of release 1.3, when
   the event builder's range still took in the sample count. In all, 225 gates
   clock 10,317 of the 13,103 flip-flops of the logic, ``sample_seen``
   included. The sample count's gate
   stands on ``clk`` from release 1.4 on, with the register that takes each
   valid sample for it, so that the count goes on while the datapath gate is
   closed.

   The depth-bin tables keep the free clock. Their clock also clocks their
   SRAMs, which hang on a branch of their own that leads the registers (see
   Clock trees), and a gate there would either take that lead away or need an
   SRAM branch under every gate. The input register of the ADC bus
   (``adc_rx``) keeps the free clock too, because its enable would be the
   ``adc_valid`` port. The engines, tables and search sequencer keep their
   ports and a single clock, so that each can still be tested alone, and the
   engines' gates stand in the top level. Each engine's enable is a register
   beside its gate, loaded from the search's read strobe delayed in the bin,
   and the OR with the event load.

   Every enable is a register or a short decode of registers, because the
   gate's clock arrives earlier than its registers' clock by the tree below
   it. The settings and counter gates also open while ``rst_n`` is low, so
   that a register with a reset value other than zero takes it in a
   simulation whose reset never falls. The gating check of the timer (the
   enable's setup and hold at the gate's clock pin) is timed in every mode at
   both corners, and no gate is left without it.

   The front-end and builder gates nest under ``u_datapath_gate``, which
   clocks only the west region, except the sample count's gate, which stands
   on ``clk``. While it is closed the clock at an inner gate
   stays low, so the inner latch follows its enable and holds no stale value
   when the datapath gate opens again. The engines' gates stand on ``clk``,
   because no search runs while the self-test stops the datapath. Every gate
   takes its test enable from ``scan_en``.

   ======== ======================================================================
   Mode     Gates
   ======== ======================================================================
   func     open on their functional enables
   shift    open in every cycle through the test enable, so every chain shifts
   capture  the functional enables, which the scan flip-flops set
   bist     the datapath gate closed, so the front ends and builder stop but
            the sample count goes on; the
            engines' gates stay closed, since no search runs; the formatter's
            self-test registers open while the test runs
   tap      as func
   ======== ======================================================================

   The placer puts each gate among its registers, because the gate drives
   their clock pins. The tree builder builds the tree of each gated clock
   below its gate and balances the gated branches against the free ones under
   the same skew bound, so the own check's limit of 0.3 ns holds for every
   register, gated or not.

Power integrity
---------------

The supply at a cell is the 1.2 V at the block's taps, less the static drop
of both rails and less the dip that a current step causes before the grid
and the capacitance between the rails recover. The static drop is signed off
(see Power grid). The dip is measured by the own dynamic drop analysis of
the routed layout, and decap cells are added until every scenario below
meets its budget.

Droop budget
   The slow corner's 1.08 V lies 10% under the supply. The static drop takes
   up to 2% on each rail at the peak, 4% between them, and the chip's supply
   tolerance is taken as 3%, which leaves 3% (36 mV) for a step inside the
   block. In a transient this gives two bounds, and each cell must meet both
   in every scenario:

   ================================ ==================== ==================================================
   Quantity                         Bound                Meaning
   ================================ ==================== ==================================================
   dip                              at most 36 mV        the cell's ``VDD`` - ``VSS`` below its own mean
                                                         over the solved window
   lowest supply                    at least 1.116 V     the cell's instantaneous ``VDD`` - ``VSS``, against
                                                         1.2 V x (1 - 0.04 - 0.03)
   ================================ ==================== ==================================================

   The first bounds the step alone, the second the static drop and the step
   together. The grid and the capacitance between the rails settle in under
   a nanosecond (the rails' resistance to the taps, about 0.1 ohm each, with
   3 to 6 nF), so a cycle's mean is the static level of that cycle's current.
   The analysis takes the mean over its solved window of seven cycles, which
   across a step lies between the static levels before and after it. At the
   largest rise of current from one cycle to the next (127 mA, on the two
   rails' 0.2 ohm) those levels differ by about 25 mV, so a dip read against
   the cycle's own mean could differ by about half that. The
   droop that lasts longer than a few cycles is set by the package and the
   chip's own decoupling, which belong to the chip, so the analysis holds the
   taps at 1.2 V and 0 V. The chip must deliver 1.164 V (1.2 V less its 3%)
   at the taps, including its own TopMetal2 drop and the package's droop
   (integration notes, Supply).

Scenarios
   Each scenario is a window of clock cycles from a gate-level simulation of
   the final netlist.

   ===================== ======================================================= ====================================
   Scenario              Cycles                                                  Step
   ===================== ======================================================= ====================================
   search start          the workload's full-rate window, around a search start  the first read of the 20 search
                         while the front ends take samples                       macros, and four cycles later the
                                                                                 four engines' gates open at one edge
   full rate             the same window, the cycles before the search start     none: the steady mean
   self-test start       the memory self-test started through the TAP from an    the first group of eleven macros
                         idle block                                              goes from idle to an access in
                                                                                 every cycle
   group change          the self-test's change of macro group at its half       the second group takes over
   self-test steady      a stretch of the self-test between the two              none: the block's power peak
   ===================== ======================================================= ====================================

   With the grid settled in each cycle, the worst dip comes from the edge
   that draws the most charge, not only from a rise between cycles. The
   analysis therefore reports, for each window, the charge of every cycle
   and the largest rise from one cycle to the next, and judges every cycle
   of the window. A larger edge found elsewhere becomes a scenario of its
   own. Scan shift, with every flip-flop clocked and every gate open through
   ``scan_en``, draws about as much at an edge as the first search read, but
   at the tester's shift rate. The self-test's netlist bench starts from an
   idle block, and a start while samples stream adds the front ends' two
   last cycles to the first writes.

Dynamic drop analysis
   ``make dynamic-drop`` runs the analysis on the final layout, and ``make
   signoff`` runs it after sign-off's power and drop analysis, whose figures
   it is calibrated against. It is the project's own check, not part of
   sign-off. It fails when a bound above is missed, when the calibration
   falls outside its tolerance, and when an input is missing.

   Grid
      Each rail's supply wiring and vias from the routed DEF, with the kit's
      sheet and via resistances, fed at the six TopMetal1 taps of the rail.
      A node stands every 5 um on Metal1 and every 20 um above, and at every
      via, joint and tap (449,301 in all). Cells attach to the rails of their
      row and macros to the grid at the vias on their supply pins.

   Capacitance
      The terms of the lumped model below, placed where they stand: the decap
      cells, the quiescent nodes at the cell that drives them, the n-well of
      every cell and SRAM, and the grid.

   Current
      For every toggle in the simulation, the driving cell's internal energy
      from the typical Liberty and, for a rising output, the charge of its
      net's load from the extraction, and the internal energy of every clock
      pin that toggles. An SRAM draws its read or write energy at its clock
      edge, from the Liberty group that ``A_BIST_EN`` selects. The netlist
      simulation has no delays, so each charge is placed in its cycle at its
      net's arrival, propagated from the clock ports through the cells'
      typical delays (register clock pins at 0 to 2.29 ns, SRAM clock pins at
      about 0.8 ns), and drawn as a triangular pulse 0.1 ns wide for a cell
      and 1.0 ns for an SRAM. Leakage is a constant current.

   Solve
      A transient solve of both rails together by backward Euler at 20 ps
      (a cycle is 333 steps), over 2 cycles before each mark and 6 from it,
      from the steady state of the window's mean current. The cycle that
      draws the most charge is marked in every scenario.

   Calibration
      A static solve of the same grid with sign-off's power per instance is
      set beside sign-off's static drop of the full-rate window, and the mean
      current of the activity beside sign-off's power. The analysis fails if
      either differs by more than 20%. Sign-off's power adds a clock pin's
      energy table without a condition to its conditional ones, so the mean
      is weighed the same way for the comparison. The charge model's own sum
      is about 16% lower, all of it in the flip-flops' clock pins, and the
      transient uses the model's own charges.

   Output
      The worst dip and the lowest supply for each scenario, in each region
      (each depth-bin band, the engine channels, the front ends, the event
      builder, the formatter and the test logic), the worst
      cells with their place and time, and a map of the worst dip. The test
      logic (the TAP, the self-test controller and the register bridge) is
      not fenced, so it is found by instance name.

   Limits
      The grid has no inductance and the taps are ideal. The cells' currents
      are pulses of a stated shape, not their waveforms. The quiescent nodes
      count with half their capacitance, as in the lumped model, and the
      SRAMs' internal capacitance beyond their pins and n-well is left out.
      The typical corner gives the energies. Each of these is stated with the
      figures, and the first two belong to the chip's analysis of its
      package.

Decap
   Release 1.4 holds 46,665 decap cells, 1.255 nF, placed before detailed
   routing: the engine channels first, then the front ends and the clock
   tree's first two levels, at most 35% of each gap of free sites and never
   its last 8 sites, so that the routed repair keeps room for its buffers.
   More decap goes into the rows of the routed layout in place of fill. An ``sg13g2_fill_8`` becomes an ``sg13g2_decap_8`` and an
   ``sg13g2_fill_1``, and an ``sg13g2_fill_4`` an ``sg13g2_decap_4``, where
   every Metal1 shape of the decap cell keeps the kit's Metal1 spacing to
   every routed wire, via and pin shape of another net. Fill cells carry only
   the rails on Metal1, and the router used the space above them, so a
   decap cell placed after routing can short a wire or break its spacing.
   The engine channels and the macro field take decap first, then the west
   region, then the rest.

   A decap cell is placed only where its Metal1 keeps 0.22 um to every shape
   of another net, the kit's spacing for Metal1 wider than 0.3 um with a
   parallel run over 1 um, since a decap cell's fingers are 0.3 to 0.9 um
   wide and up to 2.6 um long. On release 1.4 that takes 69% of the
   ``sg13g2_fill_8`` and 49% of the ``sg13g2_fill_4`` cells: 61,804
   ``sg13g2_decap_8`` and 15,398 ``sg13g2_decap_4``, 2.47 nF, which brings
   the decap cells to 3.72 nF. The rest lie under a Metal1 wire or a via.

   The swap is a stage of its own after the timing and skew ECO on the
   routed layout. It keeps the logic cells, their places, the clock tree, the
   spares and the signal wiring of that stage, so equivalence is that of the
   ECO's netlist. The decap cells' Metal1 lies under the signal wires, so the
   layout is extracted again and timing is signed off on the swapped layout.
   Decap cells hold active area, poly and contacts where fill had none. An ``sg13g2_decap_8`` holds 35.5 fF and leaks
   0.79 nW and an ``sg13g2_decap_4`` 17.9 fF and 0.57 nW at the typical
   corner, so even every fill site in decap leaks about 0.1 mW.

   Decap has no signal pin, so a later ECO that needs sites for a buffer or
   a spare takes out the decap cells where it places, as it would fill, and
   runs the dynamic analysis again. The swapped cells are named
   ``decap_swap_*`` for that reason. A metal-only change cannot remove them
   and still works on the spares alone. The spare groups stay as they are. If
   decap alone cannot meet a scenario, the clock arrival of the switching
   registers can be spread within their timing margins, which changes the
   clock tree and its wiring, or the grid can be made denser.

Results
   Decap in place of fill (``make route``, report ``reports/decap_swap.txt``)
   took 83,452 of the 120,694 ``sg13g2_fill_8`` and ``sg13g2_fill_4``
   cells: 61,804 ``sg13g2_decap_8`` and 21,648 ``sg13g2_decap_4``, 2.58 nF
   and 0.057 mW of leakage at the typical corner. The others lie under a
   Metal1 wire (37,242) or a via (23,948). The block now holds 130,117 decap
   cells and 3.84 nF.

   The dynamic analysis (runs ``dyn_14`` and ``dyn_15``), with each layout's
   own activity and sign-off's figures of the same layout:

   =================== ============ ================== ============ ================== ================
   Scenario            Release 1.4  Release 1.4        Release 1.5  Release 1.5        Bound
                       worst dip    lowest supply      worst dip    lowest supply
   =================== ============ ================== ============ ================== ================
   search start        332.0 mV     0.837 V            298.1 mV     0.871 V            36 mV, 1.116 V
   self-test start     195.1 mV     0.984 V            169.8 mV     1.009 V            36 mV, 1.116 V
   group change        220.9 mV     0.956 V            218.7 mV     0.958 V            36 mV, 1.116 V
   self-test steady    190.9 mV     0.984 V            165.7 mV     1.009 V            36 mV, 1.116 V
   =================== ============ ================== ============ ================== ================

   The full-rate window's scenario holds the search start, the first read
   of the 20 search macros two cycles before it (the largest rise, 845 pC
   from one cycle to the next) and its steady cycles. Across the die the
   99th percentile of the dip is 139 mV at the search start and 110 to
   135 mV in the self-test. The worst cells are large clock and repair
   buffers (``sg13g2_buf_16`` and ``sg13g2_buf_4``) in the burst 1.3 to
   2.3 ns after the edge. A study with every decap cell at three times its
   capacitance (``--decap-scale 3``, 11.5 nF of decap and 13.7 nF in all)
   still gives 257.6 mV at the search start and 136 to 201 mV in the
   self-test, so more decap in the same places cannot meet the bounds
   either. The burst lasts about 2 ns, and the rails reach the
   straps only through the via stacks under the TopMetal1 straps, 75.6 um
   apart on each rail, so the capacitance refills within about 0.4 ns and
   carries little of the burst. The bounds are missed in every scenario and
   stay open (README). Meeting them needs a denser grid, Metal2 straps over
   the rails or via stacks at every Metal5 strap, or a spread of the clock
   arrivals, both a new layout.

   The calibration passes: sign-off's power over the full-rate window, at
   the grid's own static solve, gives 10.07 mV on ``VDD`` and 9.91 mV on
   ``VSS`` against sign-off's 9.66 and 8.42 mV (1.04 and 1.18), and the
   activity's mean, weighed as sign-off weighs it, is 107.5 mW against
   109.8 mW (0.98).

Lumped model
   ``make decap-model`` bounds the droop of the engines' step by a charge
   balance on the whole die, as a cross-check of the dynamic analysis. The
   step's charge, ``Q = P / (1.2 V x 150 MHz)``, is 223 pC for the 40.2 mW
   that the engines' flip-flops and gated clock trees draw while they run.
   The capacitance between the rails is that of the decap cells, of every
   node that does not switch at the step (held at one rail through a
   transistor that is on), of the n-well junction of every cell and SRAM to
   the substrate, and of the grid where a strap crosses a wire of the other
   rail. A quiescent node counts in full or with half its capacitance, since
   it carries charge only against the rail that it is not held at. On
   release 1.4 (run ``decap_14``):

   ================================ ======== =========================================================
   Term                             Value    Taken from
   ================================ ======== =========================================================
   decap cells                      1.255 nF the cell counts of the layout
   quiescent nodes, pins            0.841 nF the input pin capacitance of the typical Liberty
   quiescent nodes, wires           1.232 nF the extraction: ground capacitance, and the coupling
                                             between two quiescent nets once
   n-well junction, cells           0.508 nF 2.35 mm2 and 1,193 mm of well edge
   n-well junction, SRAMs           0.325 nF 0.77 mm2 and 845 mm of well edge
   grid                             0.008 nF TopMetal1 straps over Metal5 straps and Metal1 rails
                                             of the other rail
   total                            4.169 nF
   ================================ ======== =========================================================

   That gives a droop of 53.6 mV with every quiescent node in full and
   71.3 mV with half of each, so the budget needs ``C = Q / 36 mV = 6.2 nF``.
   On release 1.5 (run ``decap_15``) the decap cells hold 3.837 nF and the
   block 5.717 to 6.756 nF in all, a droop of 39.1 mV with the quiescent
   nodes at half and 33.1 mV with them in full. The first read of the search macros draws
   about 709 pC at one edge and the self-test's first writes about 481 pC,
   from the macros' Liberty, so on this model decap alone cannot meet the
   budget for those edges. The model is an upper bound, since it leaves out
   the grid's refill.
   The n-well junction follows the kit's outer diode of an isolation box
   (``ddnwpsub``) at 1.2 V of reverse bias, 38.9 aF/um2 and 349 aF/um, since
   the kit has no model of a plain n-well. The model sums capacitance over
   the whole die however far it stands from the switching cells, counts one
   step, and leaves out the grid's refill during the edge. It also takes the
   macros' current as drawn before the step, which does not hold at the
   self-test's start. The dynamic analysis covers each of these.

Spare cells
-----------

The layout carries groups of spare cells, so that a fix found after the base
layers are made can go into the metal layers alone. A spare takes over a cell
of the fix, keeps its place, and is wired to the fix's nets on Metal1 to
Metal5.

Kinds
   Every group holds the same 14 cells and the tie cells for their inputs.

   ======================== ===== ================================================
   Cell                     Count Use in a fix
   ======================== ===== ================================================
   ``sg13g2_inv_1``         2     inversion, a polarity fix
   ``sg13g2_nand2_1``       2     a missing term of a condition
   ``sg13g2_nor2_1``        2     the same, in the other polarity
   ``sg13g2_a21oi_1``       1     an added term with an enable
   ``sg13g2_o21ai_1``       1     the same, in the other polarity
   ``sg13g2_mux2_1``        1     a choice between two sources
   ``sg13g2_xor2_1``        1     a compare or an increment bit
   ``sg13g2_buf_2``         1     a long wire, or a load taken off a net
   ``sg13g2_dlygate4sd3_1`` 1     hold delay
   ``sg13g2_slgcp_1``       1     a clock gate
   ``sg13g2_sdfrbpq_1``     1     a register, with reset and scan
   ``sg13g2_tielo``         4     the tied inputs, at most 8 a cell
   ``sg13g2_tiehi``         1     the flip-flop's reset
   ======================== ===== ================================================

Spacing
   An ECO net runs from a spare to the cells of the fix, so its length is the
   distance from the changed logic to the nearest group. The weakest spare
   driver is a ``nand2_1`` falling at the slow corner: its delay grows by
   6.8 ps per fF (0.174 ns input slew), and a signal wire holds 0.194 fF/um
   there (the platform's 0.173 fF/um average times 1.12), so every um of ECO
   wire costs 1.3 ps. A fix may spend a third of a nanosecond (5% of the
   period) on such a wire, which gives 250 um. The net then holds about
   53 fF with its pins and falls in about 0.50 ns, well within the 1.0 ns that
   the routed repair keeps. The and-or gates and the ``nor2_1`` rise slower
   (9.1 ps per fF, 10.6 for ``o21ai_1``), and reach 185 um and 160 um in the
   same budget, so a fix that drives a longer wire from one of them puts the
   group's ``buf_2`` behind it. The reach is a half perimeter; a route that
   detours takes the difference out of the fix's slack, which the flow's gate
   and sign-off then time.

   Every logic cell must therefore have a group within 250 um (half
   perimeter). The groups stand on a grid whose columns are 250 um apart, from
   125 um east of the core's west edge, and whose rows run along the middle of
   every engine channel and of every stack of macros: nine rows about 245 um
   apart, and 185 um at the two ends. Within a column, the farthest cell is
   125 um from a column and about 122 um from a row. A grid point that falls
   on a macro, its halo or the two rows beside the halo, where the read
   capture registers stand at the SRAM pins, moves north or south to the
   nearest free rows. That puts more groups along the channels. That gives
   117 groups:

   ================== ====== ==================================================
   Region             Groups Units served
   ================== ====== ==================================================
   west               27     ``adc_rx``, the front ends, the settings
   macro field        81     engines, tables, sequencer, bridge, MBIST, the
                             event builder's east part and the formatter
   east               9      formatter and event output
   ================== ====== ==================================================

   The own spare check reads the routed DEF and fails when a logic cell
   stands more than 250 um from the nearest group's centre, or when a group
   lacks a kind. The grid leaves about 3 um of margin, and a group moved off
   a macro or shifted by legalization can use it up: release 1.6 has four
   cells of bin 1's channel 250.3 to 251.0 um from the nearest centre, which
   ``signoff/pending`` lists as ``spare_reach`` and the check reports as
   open.

Area
   A group holds 246.8 um2 (65.3 um of row), and the 117 groups 28,871 um2,
   0.46% of the core. The outline is sized with them (see Die size), so the
   utilization stays near 62%.

Ties and repair
   Each spare's inputs are tied low, at most eight to a ``sg13g2_tielo``, the
   kit's fanout limit. The gates, the tie cells and the tie nets are marked
   dont_touch, so no repair sizes, removes or buffers them and the tie
   sharing of placement leaves them alone. The flip-flops are not marked,
   because the tree builder stops on a dont_touch sink (ODB-0370). Their only
   timed path is the scan path to the next flip-flop of the chain, which the
   hold repair of the shift mode treats like any other. A tied gate's output
   floats and switches never.

Clock, reset and scan
   Each spare flip-flop is clocked by ``clk`` and is a sink of its free
   register tree, so that it is balanced like every register. Its reset pin
   is tied high by a ``sg13g2_tiehi`` of its own, and a fix joins it to a
   nearby net of the core reset. On the core reset the 117 flip-flops had
   lengthened its tree so far that the reset paths of the TAP mode missed by
   1.4 ns at global route, and the repair that followed resized 13,000 cells
   (a trial of layout ``g3``). The enable takes ``scan_en``, and scan stitching
   puts each spare flip-flop into a chain by place, like any flip-flop of
   ``clk``. Its D input is tied low, so it captures 0 in the capture mode and
   shifts like any other bit. A fix that uses it for a register of ``clk``
   changes only its D, Q and reset wiring, and the chains keep their order and
   length.

Power
   No spare switches except the flip-flops' clocks. The 117 flip-flops load
   the free tree like 117 ungated registers, 0.9% of the block's flip-flops.
   Sign-off's power of the base (108.5 mW, ``signoff_base3``) is 0.2 mW
   under release 1.3's 108.7 mW on a layout with them; their own share was
   not separated.

Metal-only ECO
--------------

The spares allow a change that keeps the base layers: the same cells in the
same places, the same pins and outline, with only wires and vias on Metal1
to Metal5 changed. Release 1.4 is such a change of its base layout ``g3``.

Base
   The base is built from the RTL of release 1.3 and the flow with the spare
   cells, both as they stand at the base commit that the README names. The
   build takes that commit from the repository's history, so later changes of
   the flow do not move the ECO's start.

Change
   The sample count moves to the free clock, with a new register
   ``sample_seen`` that takes each valid sample for it (see Event builder and
   Clock gating). In the base netlist that is one register added, two pins of
   the count's gate moved, and buffers for the long wire:

   ============================================ ======= ==============================================
   Cell                                         Pin     Base net, then ECO net
   ============================================ ======= ==============================================
   spare flip-flop nearest the gate             D       its tie net, then the valid-sample net or the
                                                        last spare buffer's output
   spare flip-flop                              Q       its scan net, which also feeds the gate
   spare flip-flop                              RESET_B its tie net, then a net of the core reset
   ``u_evt_build.u_sample_count_gate.u_cell``   GATE    the ``sample_taken`` net, then the spare's Q
   ``u_evt_build.u_sample_count_gate.u_cell``   CLK     its ``datapath_clk`` leaf, then a branch of a
                                                        ``clk`` trunk (see Clock arrival)
   spare ``buf_2`` cells, where needed          A, X    their tie nets, then the chain from the
                                                        valid-sample net to the spare's D
   ============================================ ======= ==============================================

   The spare's reset pin leaves its tie net for the net of the core reset
   tree nearest to it with room under the fanout limit (the tree of the old
   ``sample_taken`` register's reset, through its buffers).

   The ECO stage finds the spares by query. The flip-flop is the spare nearest
   the gate's ``GATE`` pin, so that the gate's enable wire is short. The
   valid-sample net is the output of ``u_adc_rx``'s ``smp_valid`` register and
   any net behind its buffers, never behind an inverter, with room under the
   fanout limit of 8. Where its nearest pin lies farther from the flip-flop
   than a spare's reach (250 um), a spare ``buf_2`` beside that pin drives the
   wire, and further spare buffers carry it on, each segment within 700 um, so
   that no net of the change falls slower than about 0.6 ns at the slow
   corner. The path has a whole cycle, so the wire costs no slack that
   matters. The flip-flop's clock and reset are already those of
   ``sample_seen``, and its scan place stays.

Layers
   In a metal-only change Metal1 to Metal5 and Via1 to Via4 may change.
   Activ, GatPoly, the contacts, TopVia1, TopMetal1 and above, the pins and
   the outline stay, and so does every cell's place and orientation, fill
   included; release 1.4 is such a change. The fallback (see Clock arrival)
   keeps every base cell's place and orientation, the pins and the outline,
   and adds cells.

Routing
   The nets whose pins change lose their wires: the valid-sample net, the
   spares' tie nets, the spare flip-flop's Q net, the new nets of the buffer
   chain, the ``sample_taken`` net and the gate's old clock net. They are
   routed again with every other wire held: in a scratch copy of the base DEF
   every other net becomes a special net whose wires stand as fixed
   rectangles and vias, and the router routes the changed nets alone. Their
   new wiring is then copied into the base DEF, where every other net keeps
   its own. The gate's new clock net keeps its wiring and gains a branch
   (see Clock arrival): in the scratch copy its wire is cut for 1.8 um at the
   tap, a block pin of a branch net stands in the cut (0.8 um long, the
   wire's width, 0.5 um from each cut end), and the router wires the gate's
   clock pin to that pin; the branch's wires are then added to the trunk's
   own, and the router's markers between the branch and its own trunk, one
   net in the layout, are set aside. A marker of the router that pairs a changed net with a held one
   adds the held net to the changed ones, and the round is repeated, at most
   three times. A marker between two changed nets leaves the spare buffer
   beside it out, and the stage maps the change again, at most three times;
   a marker that remains after that fails the stage. A fix of hold or slew would use a spare buffer or delay cell
   of a nearby group in the same way.

Clock arrival
   The gate's 20 registers must keep about the arrival that they had below
   the datapath gate, so that they stay in the skew window and hold stays
   closed. The gate's old clock arrives at 2.07 ns at slow, a level above the
   registers' leaves, and every free net that arrives that early near it is a
   trunk of the ``clk`` tree. Routed again with a new pin, such a trunk moves
   its whole subtree (the record of release 1.4 gives three such attempts,
   with the registers 0.27 to 0.37 ns late). The stage therefore keeps the
   trunk's wiring and adds a branch to the gate, and the gate keeps its own
   tree. It reads the old arrival on the base's extraction, finds the point
   of each free net's wiring nearest the gate, at least 2 um from the ends of
   its segment, from the net's vias and from its other wires, takes the
   arrival at the net's pin nearest that point, and chooses the point within
   400 um of the gate whose arrival is closest to the old one, among the nets
   with room under the fanout limit, leaving out the SRAMs' branch.

   The branch hangs on a buffer of the tree, not on a spare. The tree's
   buffers are ``buf_8`` and ``buf_16``, whose delay at the slow corner grows
   by 0.55 and 0.27 ps per fF; 400 um of branch holds about 78 fF (0.194 fF
   per um), which makes the trunk's other loads 21 to 43 ps later and adds a
   few picoseconds of wire delay to the gate. A spare's reach (250 um) comes
   from its much weaker driver and does not bound the branch. The flow's gate
   and sign-off then time the paths that cross the two branches, from the
   count to the window-start register (``open_count``), from ``sample_seen``
   to the gate, and the scan paths into the count's registers, at both
   corners in every mode, and the own clock check measures the skew with the
   moved registers in it.

   Two branches came first. From ``clknet_7_11_0_clk``, 216 um away and
   0.14 ns after the old arrival (``eco_e``, with the reach then at 300 um),
   the registers arrived 0.173 ns later at slow and 0.080 ns later at fast,
   and 11 of their scan inputs, whose chain neighbours stay below the
   datapath gate, missed hold by up to 0.030 ns at fast: besides the later
   capture clock, the two branches now part at ``clknet_leaf_0_clk``, the
   datapath gate's input, so that the common path credits 0.052 ns of
   pessimism where it credited about 0.1 ns in the base. From
   ``clknet_7_8_0_clk``, 334 um north (``eco_f``), the branch found no free
   column and ran about 800 um, and broke an antenna rule.

   Release 1.4 branches from ``clknet_leaf_12_clk`` (driven by a ``buf_16``)
   on Metal3 at (2332.88, 855.96) um, 389 um east of the gate, where the
   clock arrives at 2.038 ns at slow, and the branch runs along Metal5. The
   figures of the flow's gate and of sign-off are in the README and the
   record of release 1.4.

   The fallback, ``ECO_LAYERS=all``, stays in the flow for a change that
   metal cannot close: every cell of the base stays in its place, the fill
   cells are removed, the repair adds and sizes cells on extracted wires as
   the flow's routed repair does, and the fill is laid again. On ``eco_e`` it
   closed with setup +0.067 ns and hold +0.071 ns and 1,385 hold buffers
   (``eco_all2``).

Checks
   The stage fails when the router leaves a marker on a changed net after its
   third round, when a wire is open or left dangling, or when an antenna rule
   is broken, because a diode is a base-layer cell and cannot be added. It
   also fails when the rebuilt base's final DEF differs from the recorded
   checksum of ``g3``. Sign-off's frozen check then compares the final layout
   with the base: for a metal-only change the same cells in the same places,
   fill included, and which layers changed; for the fallback every base cell
   in its place, fill aside; and in both the same pins and outline.

   The old ``sample_taken`` register keeps its other loads, so nothing is
   left undriven or unread except the spares' tie cells that lose their
   last load. In the capture mode the spare now captures the valid-sample
   input and the 20 count registers take the free clock, so the chip's test
   patterns must be generated again from the final netlist. The hand-off's
   netlist, SPEF and timing views are written again from the final layout;
   its LEF does not change.

Equivalence
   The ECO netlist is written from the final DEF and proved equal to the
   synthesis of the new RTL, which is proved equal to the RTL, the same two
   steps as for a layout of the whole flow. The spare flip-flop keeps its instance name, so
   ``sample_seen`` is matched to it as a renamed register, and the other
   spares drive no compared point.
