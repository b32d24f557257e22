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
the free clock, the spare cells and the metal-only ECO. Each row gives the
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

