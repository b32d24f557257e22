Irkutskel-DPP design review
===========================

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases through the plan and recomputed its budgets.
A second reading of the plan added the cases DR-14 to DR-19, a review of
the changes made during implementation added DR-20 to DR-26, and a review of
the closure changes (the outline at 62%, power over the full-rate window and
the TDO enable) added DR-27 to DR-30. DR-31 was found by the four-state
simulation of the workload. DR-32 to DR-37 close the weaknesses that the
testbench listed of its own at release 1.1. DR-38 is the clock gating of
release 1.3, and DR-39 to DR-50 come from the review of its plan. DR-51 to
DR-62 come from the review of the plan of release 1.4: the sample count on
the free clock, the spare cells and the metal-only ECO. DR-63 to DR-78 come
from the review of the power-integrity plan of release 1.5, and their figures
were recomputed from release 1.4's layout and sign-off reports. Of these,
release 1.5 carries out DR-63 in part (every cycle of a window is judged, the
cycle of most charge is marked in every scenario, and the pulse widths are
stated; the runs at half and double the width were not made), DR-67 (the
first read is marked in the search start's window), DR-68 (the reachable
capacitance is stated, the swap tries both offsets and two ``decap_4`` in a
blocked ``fill_8``), DR-69 (0.22 um kept everywhere), DR-70 (timing signed
off again), DR-71 (the swapped cells are named ``decap_swap_*``), DR-72
(``netlist`` kept, the base layers change), DR-73 (the bad inputs in ``make
dynamic-tests``), DR-74 in part (20% tolerance, full-rate window only), DR-76
in part (regions by band, channel and unit; no east region and no SRAM
pins) and DR-78. DR-64, DR-65, DR-66 (the mean over the window, not the
cycle), DR-75 (scan shift) and DR-77 are not carried out, and the droop stays
open. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 40 7 30 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - The tail correction took only the previous pulse. Three equal pulses one
       window apart with the tail constant equal to the window left the first
       pulse's tail in the third integral, 13.5% too much energy.
     - high
     - One running tail per channel, decayed every sample, with each pulse's
       modeled amplitude added at window close.
     - ``pileup`` run; model test of the three-pulse train
   * - DR-02
     - The 256x32 had no owner, so a bridge write in the calibration cycle gave
       the event a wrong gain or moved its read and its latency.
     - medium
     - ``evt_fmt`` owns the 256x32 in its fixed cycle. A bridge access there
       is performed in the next cycle, so the event gets the old value.
     - ``calib`` run: page-20 accesses swept over every cycle around a
       calibration read
   * - DR-03
     - With the queue full, back-to-back searches starved the bridge (about
       245 cycles for five searches).
     - medium
     - A table slot cycle precedes every search.
     - ``workload`` run: table reads throughout, longest wait printed as
       ``table_wait_cycles`` and held under one search
   * - DR-04
     - The bridge under ``rst_n`` alone deadlocked, could raise a runt
       acknowledge during the core reset, and replayed a high-word write with
       a cleared low word.
     - high
     - The ``clk_reg`` side keeps a synchronized copy of ``rst_n`` that holds
       the request low and clears the acknowledge synchronizer. Window staging
       lives in ``clk_reg``, so every transfer is a whole row or register.
     - ``reset_lengths`` run: ``rst_n`` at its minimum length in every cycle of
       a window write and read
   * - DR-05
     - A search in flight when MBIST started read nothing and sent a wrong
       event, and after MBIST the datapath ran on the test pattern.
     - medium
     - MBIST is the first owner of the tables, starts only with the sequencer
       and formatter idle, flushes and counts the queue, and clears
       ``CTRL.run`` at the end. Table accesses during MBIST read 0 and set
       ``STATUS.table_busy``.
     - ``mbist_traffic`` run
   * - DR-06
     - MBIST on all 21 macros at once drew about 150 mW in the SRAMs, above the
       1.25 times full-rate peak.
     - high
     - Two groups of macros, datapath clocks gated off during MBIST.
     - MBIST power from the MBIST simulation on the final netlist (not run
       yet, listed in the pending list)
   * - DR-07
     - Clock groups between the asynchronous clocks removed the bound that
       every crossing needs, and hid cross-domain hold in capture mode.
     - high
     - No clock groups. Each crossing has ``set_max_delay
       -ignore_clock_latency`` and ``set_false_path -hold``. Scan clocks are
       related and timed.
     - sign-off early run (constrained item in every mode)
   * - DR-08
     - The falling-edge ``tdo`` stage inside a chain ordered by placement lost
       a bit.
     - medium
     - The ``tdo`` stage stays out of the chains.
     - scan shift simulation on the final netlist (not run yet)
   * - DR-09
     - With two engines the latency is about 95 cycles and the interval 74.
     - medium
     - Four engines. A lower setting would leave both targets open.
     - ``workload`` run figures
   * - DR-10
     - The engine channels between the macro rows were too dense (76% to 88%).
     - high
     - Macro columns spread over about 2.3 mm with spines, the west region
       narrowed, each engine's last stages placed at the channel's west end.
     - floorplan check in CI, local density per region at placement
   * - DR-11
     - The core was sized for 62% at first synthesis, so scan and repairs
       would push utilization to 72%.
     - high
     - The core is sized from the first-synthesis area times 1.3.
     - floorplan check in CI
   * - DR-12
     - Touching macros break Metal1 and Metal2 spacing.
     - high
     - No two macros touch. At least 1 um between back-to-back rows.
     - floorplan check in CI, sign-off DRC (not run yet)
   * - DR-13
     - The latency table counted an 8-cycle loop, where the field register
       and the return of the scores make it 10.
     - medium
     - The table counts a 10-cycle loop. The next step's first read shares the
       cycle that chooses its centre, so the total is 74 cycles.
     - ``workload`` run latency figure
   * - DR-14
     - A table access pending when an event arrived delayed that event's
       search by one cycle, so latency was 76 or 77 depending on the host.
     - high
     - The slot cycle is taken before every search, pending or not. Latency is
       always 74 cycles and the sequencer takes 54 cycles an event.
     - ``calib`` and ``workload`` runs: latency constant with table traffic
   * - DR-15
     - A table write replayed after ``rst_n`` went to the page of the reset
       value, because the page lived in the ``clk`` domain.
     - high
     - ``PAGE`` lives in ``clk_reg`` and every table transfer carries its
       page.
     - ``reset_lengths`` run: window writes to page 11 with ``rst_n`` in every
       cycle of the transfer
   * - DR-16
     - After ``rst_reg_n`` a low acknowledge did not show that the old access
       had finished, so a new request could take the old access's
       acknowledge.
     - high
     - After ``rst_reg_n`` the request stays low for 16 ``clk_reg`` cycles,
       then waits for a low acknowledge. Payload registers have no reset and
       load only for a new request.
     - ``resets`` run: ``rst_reg_n`` during a pending table write
   * - DR-17
     - A run level left high in the TAP restarted MBIST after ``rst_n``, which
       overwrote the tables being loaded.
     - medium
     - The run synchronizer and its edge detector reset to 1. A test cut short
       by ``rst_n`` is reported as aborted.
     - ``mbist`` run: ``rst_n`` after a finished test and during a test
   * - DR-18
     - The asynchronous assertion of the core reset copy in ``clk_reg`` could
       change registers of the running port within their setup window.
     - medium
     - The copy is synchronized on both edges and used as a synchronous clear.
       ``rst_n`` must stay low 4 ``clk_reg`` cycles.
     - crossings check at sign-off (not run yet); ``reset_lengths`` run at the
       minimum length
   * - DR-19
     - A high-word write repeated after ``rst_reg_n`` sent a row with a cleared
       low word.
     - medium
     - After ``rst_reg_n`` the host repeats the whole row operation, low word
       first. The interface document states it.
     - ``resets`` run: the row repeated after ``rst_reg_n`` in each of 24
       ``clk_reg`` cycles of a row write
   * - DR-20
     - The score kept the upper 12 bits of the square, so every error up to 3
       scored 0. With weights of 200, a bin off by 3 in all channels (exact
       29,800) beat a bin that matched (1,200).
     - medium
     - The error is limited to 63 and squared exactly. Over 600 clean events
       the model finds the generating crystal in 558, against 544 with the
       shifted square and 561 with the exact one.
     - model test of positions; ``cases`` run against the regenerated cases
   * - DR-21
     - With the datapath clocks gated during MBIST, an event inside the event
       builder's pipeline could freeze and leave after the test, searched
       against the test pattern.
     - medium
     - None needed in the design: the flush in the first cycle of the test
       drops the open window and every event in the pipeline and counts them,
       two cycles before the clocks stop. The specification now says so.
     - ``mbist_sweep`` run: windows closing around the start never give a word
   * - DR-22
     - ``rst_n`` after a failed self-test lost the promised result.
     - medium
     - The TAP holds the result; ``done`` follows the core and reads 0 after
       ``rst_n``. The interface states it.
     - ``mbist`` run checks ``aborted`` after ``rst_n``; the held fields after
       ``rst_n`` are not checked by a test
   * - DR-23
     - An acknowledge raised just before ``rst_n`` could look like a runt, and
       the specification still said ``reg_ack`` stays low during the reset.
     - low
     - An acknowledge once high stays high with its data until ``reg_req``
       falls. The specification and the interface agree.
     - register port unit bench: ``rst_n`` in every clk cycle of a transfer
   * - DR-24
     - The state of ``PAGE`` after ``rst_n`` alone was not stated, so a
       replayed row could land in either of two pages.
     - low
     - ``PAGE``, the staged low word and the held high word keep their values
       across ``rst_n``. The interface states it.
     - ``reset_lengths`` run: page 11 kept across ``rst_n``
   * - DR-25
     - ``tdo`` has no enable output, where 1149.1 asks for high impedance
       outside the shift states, so the block cannot share the chip's TDO
       driver.
     - low
     - ``tdo_en`` is added beside ``tdo``, high only in Shift-IR and
       Shift-DR, from a falling-edge stage that changes with ``tdo`` and
       stays out of the chains.
     - ``tap`` run checks ``tdo_en`` in every TAP state and cycle; four-state
       reset check
   * - DR-26
     - The fine-phase search never reads ``REF_EDGE_15``, so its register
       served no function.
     - low
     - The table has 15 entries; 0x04F is unlisted and reads 0.
     - ``regs`` run and the register port unit bench
   * - DR-27
     - Sign-off's power moved from the whole-run average (127 mW) to the
       full-rate window (about 164 mW). The grid of the first full pass then
       gives about 1.68% drop on VDD and 1.73% on VSS against 1.6%, and denser
       Metal5 straps would cost the only signal layer over the macros.
     - high
     - The TopMetal1 straps are 8 um wide instead of 4 um, with the via stacks
       below them kept 10 cuts wide. The drop estimate on the placed layout
       gives 0.70 times the drop of 4 um straps.
     - sign-off's power and ir checks over the full-rate window on the final
       layout; run record of the grid
   * - DR-28
     - MBIST draws about 75 mW in the group 1 SRAMs of the southern bins, so
       the three south taps carry more than their share, and the drop there
       can reach about 2.2% at 1.25 times full-rate power while the
       functional current map passes.
     - medium
     - The grid keeps margin (DR-27), and sign-off's power and ir checks run
       once on the MBIST run of the final netlist, with the drop scaled to
       1.25 times full-rate power held to 2%.
     - sign-off's power and ir checks on the MBIST run, recorded with its
       figure
   * - DR-29
     - The power sources were typed in at y = 2038.7 um, outside a die sized
       to the new outline, so the ir check would stop with an error.
     - low
     - Each rail is fed at its block pins, the six TopMetal1 taps that the
       grid stage places on the straps.
     - sign-off's ir check on the re-sized layout
   * - DR-30
     - ``tdo_en`` must stay out of the location-ordered chains like the
       ``tdo`` stage, meet the 45% budget in every mode and be known after
       reset, and the four-state reset check did not watch it.
     - low
     - The falling-edge stage is left out of the chains and listed in the
       scan description. The reset check watches ``tdo_en``.
     - ``tap`` run; four-state reset check; scan-shift simulation; scan
       description
   * - DR-31
     - The MBIST run level in the TAP had no reset, so in four-state
       simulation the start request, the sequencer's take and the STATUS
       queue level were unknown from the first event until the TAP first
       wrote the level.
     - medium
     - ``trst_n`` clears the run level. A running self-test ignores the fall,
       because only a rise starts one.
     - four-state run of the workload; ``mbist`` run
   * - DR-32
     - No run issued a host request while the clk side was in reset or in the
       first cycle the handshake allows after an acknowledge, so the
       ``core_ready && !ack_seen`` term of the register port's ``ready``
       could be lost unseen (mutant 97 of the ``control`` draw).
     - medium
     - None needed in the design. The bench's host now issues requests in
       each ``clk_reg`` cycle of ``rst_n`` and back to back, at 40 ns and at
       8 ns.
     - ``reg_resets`` run; the ``control`` draw catches 97
   * - DR-33
     - The interface let ``reg_ack`` stay low from the third ``clk_reg`` edge
       of ``rst_n``, where the specification holds an earlier acknowledge
       until ``reg_req`` falls, and the bench's monitor followed the
       interface.
     - low
     - The interface states the held acknowledge; the monitor fails only a
       rise from that edge, or a high acknowledge with ``reg_req`` low.
     - ``reg_resets`` run: early acknowledges held past the third edge
   * - DR-34
     - No test reached the counters' stop at their maximum or the high bits
       of their increment (mutant 108 of the ``control`` draw), since the
       bench cannot count 131,072 events.
     - medium
     - None needed in the design. A proof of the four counters, bound to
       ``csr``, covers every bit of the increment, the stop at all ones and
       the clear against an event. 108 stays a survivor of the bench.
     - ``make counter-proof``: k-induction with z3; bad copies without the
       stop and with bit 17 of the increment held at 0 both fail
   * - DR-35
     - The memory self-test's fail paths were checked with one stuck bit, so
       a March test's other fault kinds and the reported address of each
       were never seen.
     - medium
     - None needed in the design. Stuck-at 0 and 1, both transition faults
       and aliased rows are planted on a macro of each size, at rows 0, 255
       and between, each with its page and first failing address read
       through the TAP.
     - ``make sim-mbist`` on the final netlist (15 fault runs) and the MBIST
       unit bench
   * - DR-36
     - ``calib_sweep`` failed in four-state simulation, because it left most
       tables unloaded, and only the workload ran in four states.
     - low
     - ``calib_sweep`` loads the tables of the ``calib`` case. Every bench
       run runs in four states.
     - ``make sim-bench`` in CI and in ``make signoff``
   * - DR-37
     - The rule that a rise of the MBIST run level during a test is ignored
       was never exercised.
     - medium
     - None needed in the design. The bench raises the level 75 cycles into
       a test, in its middle and 34 cycles before its end.
     - ``mbist`` run: each test keeps its length and passes, and no second
       test starts
   * - DR-38
     - Three quarters of the 163.0 mW of release 1.2 went to flip-flops and
       the clock tree: 7,477 flip-flops with an enable held their value
       through a feedback multiplexer, and 4,764 engine and table registers
       loaded in every cycle.
     - high
     - Clock gating by the enables the design has (specification, Clocks and
       power, Clock gating): 225 gates over 10,317 flip-flops, the feedback
       multiplexers removed. The function at the ports is unchanged.
     - every bench run, in two and four states; the unit benches; the
       counter proof; equivalence of the routed netlist; sign-off power
   * - DR-39
     - A gate on a depth-bin table would take its enable from the table
       command path, which the plan's own slack (0.70 ns) cannot give a gate
       clocked up to 1.4 ns early.
     - high
     - The tables keep the free clock. Each engine's enable is a register in
       its bin, loaded from the read strobe, so no enable comes from the
       search loop's compare.
     - sign-off setup in every mode at both corners, gating checks included;
       the worst enable paths in the run record
   * - DR-40
     - One gate on a table would clock its macros too, taking away their
       lead over the field and capture registers or needing an SRAM branch
       under every gate; its enable as written could not load the first
       command, missed the last compare of a self-test group, and would clock
       the macros with random commands in scan shift.
     - high
     - The tables and their SRAMs keep the free clock and the SRAM branch.
       The calibration table's own field, capture and self-test registers in
       the formatter get gates whose enables include the bridge command and
       the self-test.
     - ``regs``, ``mbist``, ``mbist_traffic``, ``mbist_sweep``; the fault runs
       of ``make sim-mbist`` on the final netlist, the 256x32 included
   * - DR-41
     - The datapath gate spans the die when the engines hang below it, and
       every engine register would pay two gate delays.
     - medium
     - The engines' gates stand on ``clk``. The datapath gate clocks only the
       front ends and the builder in the west region.
     - the own clock check on the routed layout, skew and insertion at both
       corners
   * - DR-42
     - The plan gave no enable budget and did not say whether ``adc_rx`` is
       gated.
     - low
     - ``adc_rx`` keeps the free clock, because its enable would be a port.
       Every gate's enable is timed by the gating check in every mode.
     - sign-off setup and hold in every mode; the worst gating checks in the
       run record
   * - DR-43
     - The time base and the front ends stop while the self-test runs, so
       event times after a test run late, and the interface did not say so.
     - low
     - Unchanged behaviour of release 1.2, now stated in the interface. A
       window open at the start is abandoned and samples are ignored from
       the first cycle of the test, before the datapath clock stops.
     - ``mbist_traffic``: no event leaves after a test and the drops are
       counted
   * - DR-44
     - An unreset register in a gate's enable cone could give an unknown
       gated clock in a netlist simulation.
     - medium
     - None in the design: every enable is built from registers with a reset
       or qualified by one.
     - the four-state netlist simulations of reset, scan shift and the
       self-test on the final netlist
   * - DR-45
     - The decap sizing took one rail's static drop, the engines' step
       alone, and a cycle without the chip's grid, which no run checks.
     - medium
     - The budget subtracts both rails (36 mV). The step adds the search
       macros' reads. The model is one edge's charge within the grid's time
       constant; the droop that lasts longer than a cycle is the chip's.
     - the decap figure of the run record; no dynamic drop run exists, which
       the README lists
   * - DR-46
     - Gating lowers the full-rate power more than the self-test's, so 1.25
       times full-rate power may no longer be the peak.
     - medium
     - The specification names the self-test as the peak mode. Its static
       drop is measured at its own power by sign-off's drop analysis of the
       bench's MBIST window, held to 1.6%.
     - ``make peak-drop`` in ``make signoff``; the own MBIST power check
       reports the ratio
   * - DR-47
     - A gate that drives its registers directly leaves the skew ECO no leaf
       buffer to upsize, and skew was judged at the slow corner only.
     - medium
     - The own clock check reports skew at both corners. The skew ECO
       reports a late register whose driver it cannot resize, and the routed
       ECO gives a register clock pin over 0.18 ns of slew at slow a buffer
       of its own before the skew ECO runs.
     - the own clock check and sign-off's clock slew items on the released
       layout
   * - DR-48
     - The smallest group of 8 flip-flops ignored how often the gate is
       open.
     - low
     - A group gets a gate with 8 or more flip-flops and an expected open
       share of at most 75%; the gated groups measure 0 to 59.6%.
     - the open shares of the specification's gate table, counted in the
       workload
   * - DR-49
     - With a case analysis on the datapath gate's enable, the self-test
       mode would leave the registers below it without a clock.
     - low
     - None needed: the mode sets ``mbist_active``, which reaches the gate
       only through the two registers of its delay, so the enable stays free.
     - sign-off's unconstrained-endpoint items in the bist mode
   * - DR-50
     - The engine enables are written for four engines only.
     - low
     - None needed: the sequencer stops elaboration for any other count.
     - elaboration of ``pos_seq``
   * - DR-51
     - The spares' reach of 250 um was derived from a ``nand2_1`` falling, but
       an ``o21ai_1`` rising costs 10.6 ps per fF and reaches only 160 um in
       the same 0.33 ns, and rises in 0.83 ns at 250 um.
     - medium
     - The reach is given by kind; a fix that drives a longer wire from a
       weak kind puts the group's ``buf_2`` behind it, and the ECO's own long
       wire runs through spare buffers in segments of at most 700 um.
     - the ECO stage's log of the spares it takes; sign-off's slew items on
       the released layout
   * - DR-52
     - A grid point moved off a macro landed on the two rows beside the halo,
       where the read capture registers stand at the SRAM pins with about
       0.8 ns left for wire and clock.
     - medium
     - Groups keep off those two rows as well as the macros and halos.
     - the base layout's flow gate and sign-off, read paths included
   * - DR-53
     - The outline was sized without the spares: at the area of ``g1`` the
       base would have read 62.56%, over the utilization bound.
     - medium
     - The outline is sized from 3,846,000 um2 with the spares (520 rows of
       6,586 sites), and the pin table is written again.
     - the own utilization check on the base and on release 1.4
   * - DR-54
     - The gate's new clock net was chosen at the slow corner alone, with no
       bound on how far it may miss the old arrival, and without the new
       stub's load.
     - medium
     - The stage reads the old arrival on the base's extraction and adds a
       branch to a free trunk whose wiring stays, at the point near the gate
       whose arrival is closest to the old one; the gate
       keeps its own tree, the final extraction includes the branch, and the
       own clock check measures the skew with the moved registers. The
       first such branch (0.14 ns after the old arrival) missed hold by
       0.030 ns at fast on 11 scan inputs of the count; release 1.4 takes the
       tap nearest the old arrival within 400 um (Metal-only ECO, Clock
       arrival), and closes in metal.
     - the ECO stage's log; the own clock check and sign-off's hold items at
       the fast corner on release 1.4
   * - DR-55
     - Nothing showed that the rebuilt base is the base of the ECO, or that
       the ECO kept the base layers.
     - medium
     - The make of the base fails when its final DEF differs from the
       recorded checksum of ``g3``; sign-off's frozen check holds the final
       layout to the base's cells, places, fill, pins and outline and names
       the changed layers.
     - the base rebuild in the release's sign-off run; sign-off's frozen
       items
   * - DR-56
     - A rerouted ECO wire of up to 700 um that reaches a spare's input on a
       lower layer first can break the antenna rule, and a diode is a
       base-layer cell.
     - medium
     - The stage fails on any antenna fault of the final layout.
     - the ECO stage's antenna check; sign-off's antenna items
   * - DR-57
     - The plan named neither the proof of synthesis against the RTL, nor
       what becomes of the old enable's driver, nor the new test patterns and
       hand-off views.
     - medium
     - The ECO section names the two equivalence steps, the old register's
       remaining loads, the capture-mode change for the chip's patterns and
       the views written again.
     - make equiv on release 1.4; make handoff
   * - DR-58
     - The interface row said event times after a test are those of a run
       without one, while baselines stop and ``CTRL.run`` is cleared, so only
       the count is kept.
     - low
     - The row now says that ``count(n0)`` is the number of valid samples
       since ``rst_n``, with or without a test.
     - ``mbist_time`` (times from the bench's own count after self-tests at
       both sample phases, in and out of a window, and across ``rst_n``);
       the unit bench ``event_time`` across a wrap
   * - DR-59
     - Which samples at the start and end of a test still update the
       baselines is not given cycle by cycle.
     - low
     - None needed for this change: the front ends keep the datapath gate's
       timing of release 1.3, two cycles after the start, which the change
       leaves as it was.
     - ``mbist_traffic`` and ``mbist_sweep``, unchanged
   * - DR-60
     - Several sentences had gone stale: the builder gates all under the
       datapath gate, the spares driving no timed path, the flip-flop count,
       the rows' spacing at the ends.
     - low
     - Each is corrected in the specification.
     - none needed
   * - DR-61
     - The groups hold only low ties, so a fix that needs a constant 1 uses
       an inverter.
     - low
     - None: the flip-flop's reset takes a ``tiehi`` of its own, which a fix
       can share, and each group has two inverters.
     - none needed
   * - DR-62
     - The interface's ADC paragraph said samples update the baselines while
       ``rst_n`` is asserted, against the rule that ``adc_valid`` is ignored
       until release and the baselines reset to 0.
     - low
     - The paragraph now says that ``adc_valid`` is ignored in reset.
     - ``resets`` and ``reset_lengths``, unchanged
   * - DR-63
     - The grid recovers within each cycle, so the worst dip comes from the
       edge that draws the most charge, not from a step. With ideal taps the
       loop resistance of 0.20 ohm and 3.1 to 4.2 nF give a time constant of
       0.63 to 0.84 ns, an eighth of the 6.67 ns cycle. A full-rate cycle
       draws 603 pC (108.5 mW), which gives a dip of 50 to 94 mV below the
       mean at 4.2 nF for pulses of 2 to 0.5 ns, and 25 to 47 mV if only half
       of the charge falls in the edge's pulse. The two "none: steady"
       scenarios are therefore probably the worst, and the selector by the
       largest rise from one cycle to the next cannot find such an edge. The
       pulse width is not stated, and the dip changes by a factor of two
       between 0.5 and 2 ns.
     - high
     - Select each window by the largest charge drawn within one pulse of an
       edge, per region, over the whole workload and MBIST runs. State the
       pulse base of a cell (its Liberty output transition) and of an SRAM
       (its typical clock-to-``A_DOUT``), and run once at half and once at
       double the width. The lumped model either includes the grid's refill
       or is given as an upper bound, not the decap target.
     - ``make dynamic-drop`` scenario list with the edge charge of each
       window; the same run with ``--pulse-scale 0.5`` and ``2``
   * - DR-64
     - Self-test start from an idle block. The first group starts with a
       write on 11 macros (8 x 63.4 + 2 x 18.5 + 33.4 = 578 pJ), which is
       481 pC at one edge, 2.2 times the engines' 223 pC. By the plan's own
       rule that needs 481 pC / 36 mV = 13.4 nF, against at most 5.6 nF after
       the swap (DR-68). The single-node estimate is 40 to 59 mV at 4.2 nF.
       The plan leaves this step to the dynamic analysis and gives no remedy
       if decap falls short. Every later cycle of the test draws the same
       charge, so it is not a one-time step.
     - high
     - Add the self-test edge to ``make decap-model``. Plan a remedy that
       does not depend on decap before the swap starts: split
       ``sram_clock_root`` into two or three branches whose arrivals differ
       by about 1 ns within the SRAM hold and read margins, or derate the
       ``bist`` mode's timing by the measured dip. More groups are not
       possible, because three groups need 12,288 cycles, which exceeds the
       10,000-cycle limit.
     - ``make dynamic-drop`` self-test start and group change;
       ``make decap-model`` with the self-test edge
   * - DR-65
     - The group change at the half is a restart, not a handover. MBIST
       holds every enable low for one cycle on each side of the
       ``A_BIST_EN`` change, and with a 0.7 ns time constant the second
       group's first write (454 pC, in bins 2 and 3) is a separate event. The
       self-test start is judged "from an idle block", although a test can
       start while ``adc_valid`` streams. The front ends then run for two
       more cycles together with the first writes.
     - medium
     - Take the start from the ``mbist_traffic`` run, with samples arriving
       in the first cycles. Judge the group change as the second group's
       first write, with the datapath already stopped.
     - ``make dynamic-drop`` on the ``mbist_traffic`` window
   * - DR-66
     - The dip is measured below "the cell's own mean over the window".
       Across a step, that mean depends on how many cycles before and after
       the step the window holds. For the self-test start the static level
       moves by 13 mV (group 1 at 77 mW from the Liberty) to 24 mV
       (sign-off's 141 mW in the SRAMs), so the same layout passes or fails
       depending on the window.
     - medium
     - Measure the dip against the static solve of the current averaged over
       the same cycle. The lowest supply bound stays as it is.
     - ``make dynamic-drop`` self-test start with two window lengths, equal
       within 1 mV
   * - DR-67
     - Search start while the front ends are busy. The first read of the 20
       macros (16 x 49.6 + 4 x 14.2 = 851 pJ, 709 pC) is the largest
       functional edge, 3.2 times the engines' step. It comes four cycles
       (about 30 time constants) before the engines' gates open, so it is an
       event of its own. The lumped model assumes that the macros already
       draw their current. The window is taken around any search start, so
       a close of all 16 channels (1,088 close-time registers) in that cycle
       is not sought.
     - high
     - Cover the first read and the engine step each in ``make
       decap-model``. Take the search start with the largest edge charge in
       the workload, and add a bench case in which the next event closes in
       all 16 channels in the search's first read cycle.
     - ``make dynamic-drop`` search start from the workload scan; the new
       bench case's window
   * - DR-68
     - The swap cannot reach the lumped model's 6.2 nF. Checked against the
       routed Metal1 wires, patches and Via1 pads of release 1.4 at 0.22 um
       (conservative),
       only 61,804 of 89,688 ``fill_8`` (69%) and 15,198 of 31,006 ``fill_4``
       (49%) can take a decap, which adds 2.47 nF, not 3.74 nF. With the
       quiescent nodes at half, as the analysis counts them, the total is
       3.13 + 2.47 = 5.60 nF and the droop is 39.9 mV, over the 36 mV
       budget. The second offset and the mirror of the ``decap_8`` in a
       ``fill_8`` gain only 1,042 cells. ``make decap-model`` has no stated
       pass or fail.
     - high
     - State the reachable capacitance in the plan. Make ``make
       decap-model`` fail over 36 mV. Decide now which remedy of DR-64
       (clock spread or re-layout) is taken when decap falls short. The swap
       tries both offsets and the mirror, and applies the row's orientation
       (``FS`` flips the cell's shapes).
     - ``make decap-model`` on the swapped layout
   * - DR-69
     - A fill site under a routed Metal1 wire or beside a pin-access patch.
       The ``decap_8`` VDD finger is 0.935 um wide and 2.5 um long, so a
       wire that runs along its side for more than 1 um needs 0.22 um, not
       the 0.18 um of a narrow wire. The plan says only "the kit's Metal1
       spacing".
     - medium
     - Use the spacing table by width and parallel run length. Leave the
       site as fill when any shape fails.
     - the decap swap's blocked-site case (a wire over the site, and a
       wire 0.20 um beside the wide finger, both left as fill); sign-off DRC
   * - DR-70
     - The swap claims that timing stays that of release 1.4. The decap
       cells cover 46% of their area with Metal1, against 12% for fill, so
       every Metal2 wire over a swapped site gains capacitance to the rails
       and the extraction changes. The read paths held only 0.14 to 0.18 ns
       of slack in ``route_11``.
     - medium
     - Extract the swapped layout again and sign off timing in every mode at
       both corners. Only equivalence and the ECO's netlist figures carry
       over.
     - sign-off timing of release 1.5, with a before-and-after table of WNS
       and hold
   * - DR-71
     - The routed repair and a later ECO that need free sites. The fallback
       ``ECO_LAYERS=all`` removes fill cells before its repair (1,385 hold
       buffers in ``eco_all2``), but not the swapped decap. The swap has no
       rule to keep the last 8 sites of a gap, so after it most gaps keep
       only ``fill_1`` and ``fill_2``. Decap cannot be removed in a
       metal-only change, which still works on spares alone.
     - medium
     - Name the swapped decap cells with their own prefix. The fallback and
       any ECO that places cells remove them together with the fill, run the
       swap again after the repair, and run ``make dynamic-drop`` again.
     - ``ECO_LAYERS=all`` on the release 1.5 layout with the ``eco_e``
       change
   * - DR-72
     - The frozen check lets a change through. ``logic`` allows resized
       cells, added buffers and inverter pairs, ``placement`` detects only
       start cells that move or disappear, and no layer list holds the
       signal wiring. A buffer placed in a former fill site therefore passes.
       The exception for fill is safe by name, because no logic instance is
       named ``FILLER_*`` or ``decap_*`` (0 of 152,820). The present
       ``[frozen]`` table (start ``g3``, ``base_layers``) fails on the
       swapped layout, because a fill-to-decap swap changes the base layers.
       Release 1.5 therefore needs a full mask set, which the plan does not
       say.
     - high
     - Give release 1.5 its own configuration: start from release 1.4's
       final DEF, keep ``netlist``, ``clock_tree``, ``placement``, ``pins``,
       ``pin_order`` and ``outline``, with ``except = ["FILLER_*"]`` and its
       reason, and no routing layer allowed to change. If ``netlist`` counts
       the added decap cells, keep ``logic`` and hold the figures instead. Expect
       ``cells_resized``, ``cells_moved`` and ``nets_rerouted`` to be 0 and
       ``cells_removed`` to equal the swapped fill. Keep release 1.4's
       metal-only check on the ECO's layout before the swap. State that
       release 1.5 changes every layer.
     - sign-off frozen check of release 1.5; a scratch copy with one buffer
       added in a fill site and one logic cell moved by a site, which must
       fail
   * - DR-73
     - Missing activity, a grid without taps, a layout without decap. Only
       the missing input is specified. The plan does not say where the taps
       come from, or what a rail with fewer than six taps, a node with no
       path to a tap, a window without its step or a missing window marker
       does. A solve with no source can return a flat answer.
     - medium
     - Read the taps from the DEF's ``VDD`` and ``VSS`` pins, require three
       north and three south per rail, and fail on a floating node, a
       missing marker or a scenario whose step is not found. Name the runs
       that must fail.
     - ``make dynamic-drop`` with ``--drop-taps north`` (the north half's
       drop rises and is reported), with no taps (fails), with the decap
       removed in a scratch copy (fails the bound) and with the activity
       file removed (fails)
   * - DR-74
     - The calibration has no tolerance and uses the full-rate window only.
       In sign-off's MBIST window each 256x64 draws 8.07 mW while its group
       enable is high half the time, which is 108 pJ per access. That is 1.5
       to 2.2 times the Liberty's BIST access energies (49.6 pJ read, 63.4
       write, 72.6 both). Both clock pins of a macro are on one net, so both
       are probably charged. The self-test scenarios then rest on a figure
       that is off by up to a factor of two.
     - medium
     - State the tolerances: mean current within 5% of sign-off's power per
       region, and static drop per instance within 1 mV on each rail.
       Calibrate the self-test windows against ``make peak-drop`` as well.
       Settle which per-access energy is right before the self-test is
       judged, and give the result in the run record.
     - ``make dynamic-drop`` calibration on both windows; one run with
       sign-off's power scaled by 1.1, which must fail
   * - DR-75
     - Scan shift and capture are not scenarios, although every mode is
       closed. In shift every flip-flop is clocked and every gate is open
       through ``scan_en``. Release 1.2 had no gating, and its 122.6 mW in
       flip-flops and clock tree is 681 pC per edge, before the higher data
       activity of random patterns. That is three times the engine step and
       about as much as the first search read. The three clock trees edge
       together in shift.
     - medium
     - Add a shift scenario and a capture scenario from ``make sim-scan``,
       judged against the same bounds.
     - ``make dynamic-drop`` on the scan-shift window
   * - DR-76
     - The region list misses where the drop is. The centre cell and the
       west corner are handled by the grid solve: sign-off gives 7.7 mV at
       the centre and 6.5 mV in the south-west corner beside the ADC pins,
       and the west region holds 38% of the decap (0.48 of 1.255 nF). The
       worst static drops are in the east instead: ``VSS`` 8.36 mV at
       ``u_pos_seq.centre_score[27]`` (x 3136 um) and ``VDD`` 9.13 mV at
       x 2575 um, y 1475 um. The list has no spines, no east region and no
       place for the sequencer, bridge and TAP, which are not fenced, so
       "test logic" has no place either. The SRAMs' supply pins are not
       cells, so no bound applies to them.
     - low
     - Report by the floorplan's regions (west, each channel, each macro
       row, the spines, east) and by unit. Apply the two bounds at the SRAM
       supply pins.
     - ``make dynamic-drop`` output, compared with sign-off's static map
   * - DR-77
     - A macro's edge current against the capacitance within its reach. A
       256x64 write draws 52.9 pC at its Metal4 pins. The SRAMs' internal
       capacitance is left out, although their n-well (0.325 nF, about
       18 pF a 256x64) is counted. The lumped model spreads the charge over
       4.169 nF of the whole die, although the west region's share (0.48 nF
       of decap and most front-end nodes) is 1.1 to 2.3 mm from the macros'
       east halves. Only Metal5 straps join it east-west, at about 0.5 ohm a
       rail, an estimate that gives a time constant near 1 ns, longer than
       the pulse.
     - medium
     - Count for the search and self-test edges only the macro field's
       capacitance (0.77 nF of decap now) in ``make decap-model``. Take the
       SRAM capacitance from the kit's data, or set it to zero and mark the
       results near the macros as an upper bound.
     - ``make decap-model`` by region; ``make dynamic-drop`` map near
       column B
   * - DR-78
     - The chip's 3% share of the supply tolerance has no source, and the
       block's result depends on it. The drops of the block and the chip
       add.
     - low
     - Give 1.164 V at the taps (1.2 V less 3%), including the chip's
       TopMetal2 drop and the package droop, as a requirement on the chip in
       the integration notes.
     - none needed, a document change
