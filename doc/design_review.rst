..
   ----------------------------------------------------------------------
   design_review.rst
   Review findings, fixes and their coverage
   ----------------------------------------------------------------------

========================
Nabeul-FEM design review
========================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults only with a failing case
worked through it. A second review of the record and window protocol added
the cases C1 to C4, and the implementation added I1 and I2. Each finding, its
fix and the test or run that covers it are listed in the following table.
Bench runs are named by their test argument. Severity is serious where
the block would give wrong results, hang or miss a target, and minor
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A capture soft reset passed through the clk_fast synchronizer, which
       also clears the divider. clk_half and clk_quarter stopped, the packet
       decoder froze with them, and cfg_ready stayed low until rst_n.
     - serious
     - Soft resets are synchronous qualifiers in their own domain. The
       counter, synchronizers, stream registers, stream buffers, decoder and
       registers take rst_n alone.
     - bench runs test=reset_capture, test=reset_transform and
       test=reset_fit (each soft reset alone in mid-traffic, with packets
       during and after it)
   * - R2
     - With a short window, the next window reused the set that the fit
       engine was still reading (about 400 clk_quarter cycles for a
       calibration fit), and its first records overwrote unread bins. Report
       back-pressure made it worse.
     - serious
     - The fit engine owns its set until the report is taken, the next
       window opens in the other set, and its last record waits, with tap_hold
       high once the buffers fill. The specification gives the fit's cycle
       count (about 2,200 clk_quarter cycles for a calibration window on the
       RTL) and the shortest gap-free window.
     - bench run test=windows (three-record windows back to back with
       rpt_ready low), assertions open_set_not_owned and last_waits_for_fit
       in scheduler_transform and fit_reads_idle_set in cross_power
   * - R3
     - The four partitions are one netlist with the same inputs, so a
       partition could not tell which records count for its power or where a
       window starts and ends. Powers and correlation covered different
       records, and sin theta read half its value.
     - serious
     - record_go carries set, first and last, and the scheduler drives
       record_power per partition. Bins return with their slot, set, first
       and last.
     - bench run test=windows (model compare on windows of 3, 5, 7, 4 and 6
       records back to back)
   * - R4
     - Entering or leaving shift switched the divided muxes between a running
       divider and scan_clk, which gave a spurious rising edge on divided
       registers while scan_en was still spreading. The divider's phase after
       shift was unknown.
     - serious
     - The counter is held where both divided clocks are low while scan_en is
       high, and the clocks are stopped low while scan_en changes.
     - scan shift simulation ``make scan-shift`` through all 40 chains of
       the placed top, with the divider's held state and no divided edge at
       the mode change checked; a planted divider fault fails it
   * - R5
     - A fit reset while rpt_ready was low either cut a report short, so the
       framing of every later report was lost, or withdrew a word already
       offered on rpt_data.
     - serious
     - The report builder takes the fit reset only between packets. A report
       in flight ends with an abort status word. The stream registers take
       rst_n only.
     - bench run test=reset_fit (fit reset under back-pressure, with the
       stream checker on framing and valid/ready rules)
   * - R6
     - rho was built from bank words shifted by the product shift while the
       powers were not, so with shift 2 a true 3.0 degree quadrature error
       read 0.75 degree. Truncating the shift also biased rho.
     - serious
     - rho is scaled back by 2^shift, and the product shift rounds to
       nearest.
     - bench run test=arithmetic (product shifts up to 15)
   * - R7
     - Bin 32 is always real, so its phase is 0 where the line expects
       pi times the skew, which pulled a 0.25-sample skew 13 to 16% low.
       Unwrapping through empty bins between calibration tones added random
       turns (-6.4 to +9.6 samples for a true 0.5).
     - serious
     - Bin 32 is left out of the line and kept in rho. Bins below a
       programmable fraction of the peak get no weight and are skipped by the
       unwrap.
     - bench run test=arithmetic (calibration signals, one with tones on
       every fourth bin)
   * - R8
     - At P = 2 one bin comes a cycle, and a 4-bit bin_index could not name
       32 bins or the bank parity.
     - minor
     - bin_index is 5 bits and defined for both values of P.
     - not yet covered by a committed run. P = 2 elaborates and was
       bit-exact in a unit run. Open.
   * - R9
     - All 1,024 record store flops of a partition launched the fast-to-half
       crossing. Delaying them to meet 100 ps of crossing skew moved the
       clk_fast mean out of its window, and leaf buffers cannot advance the
       divided registers. With the counter clocked ahead of the padding, OCV
       on the non-common path added about 67 ps.
     - serious
     - A 32-bit read register launches the crossing. It loads one clk_fast
       cycle before the clk_half edge and holds across it (I1). The few
       crossing registers are delayed, the divided ones use an early tap, and
       the counter is clocked after the padding.
     - assertion read_data_stable in record_buffer, the crossing report and
       the flat insertion and skew script (``make reports``). The crossing
       arrival differences and the insertion targets are still missed at the
       top, and stand in the pending list.
   * - R10
     - Synchronous resets entering on partition pins put every partition
       register on a port path, so the whole partition tree, clock gates and
       skewed registers fell under the port-register rule.
     - serious
     - Every partition input is registered at the boundary and every output
       comes from a register. Each reset enters through one register per
       domain.
     - the partition's whole sign-off run (run 014), whose clocks check
       holds the port registers within its window. A rule check that lists
       the boundary registers is open.
   * - R11
     - The top's free area is mostly channels, so 58% over the whole free
       core could never be met (about 15%).
     - minor
     - The top's logic is planned at 58% of the regions it is placed in, the
       east strip and the south band.
     - floorplan and scan rule check (utilization of the east strip and south
       band), run 002 (38.9%, see I2)
   * - R12
     - 102 x 51 um gave 58% before scan, tree and repair growth, and the
       routed partition would have landed at 66 to 76%.
     - minor
     - The partition is sized as scan area x 1.15 / 0.58, and the south band
       is planned from the start.
     - floorplan and scan rule check on the placed partition, run 001
       (126.90 x 63.45 um at 52.1%)
   * - C1
     - While window n was being fitted, the last record of window n+1 copied
       its moments into the partitions' holding registers, so window n
       reported the DC and powers of n+1.
     - serious
     - The fit engine copies the moments and window values when it takes the
       window. The last record of a window is started only when no earlier
       window is closing, waiting for the fit engine or owned by it.
     - bench run test=windows (three-record windows back to back with
       rpt_ready low, then windows of 3, 5, 7, 4 and 6 records), assertion
       last_waits_for_fit in scheduler_transform
   * - C2
     - A path reset cleared one side of a buffer or set hand-over while the
       other side still held it, so a buffer or set stayed taken and the block
       stalled until rst_n.
     - serious
     - Buffers and sets pass by level handshakes (full and busy, close
       request and fit ownership), and each path reset clears only its own
       side, which the other side then sees.
     - bench runs test=reset_capture, test=reset_transform and test=reset_fit
       (each path reset alone in mid-traffic)
   * - C3
     - The window closed when its last record was started, and the fit engine
       read the set before that record's bins had reached the banks.
     - serious
     - The window closes on cross_power's done pulse after the final write of
       the record with bin_last, and the moments are copied by then.
     - bench runs test=windows and test=reset_port (each with a window of
       4 records)
   * - C4
     - After rst_n the clk_fast side left reset while the divided clocks had
       not yet run, and loaded busy flags and fit ownership that had never
       been reset.
     - serious
     - The synchronizers release in the order fast early, half (two chained
       synchronizers), quarter, fast late, so every divided register sees two
       edges in reset first.
     - bench run test=reset_port (rst_n with a report in flight and a record
       in capture, then a junk record-start and a packet in the first cycle
       after)
   * - I1
     - Zero-delay simulation, at RTL and gate level alike, samples a clk_fast
       register that changes on an edge shared with clk_half or clk_quarter
       at its new value, and silicon samples its old value. The read register
       of R9, the stream crossing registers, the dropped count and the
       scheduler's full flags changed on the divided edge, so the simulated
       block and the built one took different words.
     - serious
     - Every clk_fast register that divided logic reads loads one clk_fast
       cycle earlier, under half_early or quarter_early from clock_reset, and
       holds across the divided edge. Every crossing is timed as one cycle of
       the faster clock, and the constraints hold no exception.
     - assertions read_data_stable in record_buffer, half_early_leads,
       quarter_early_leads and half_early_alternates in clock_reset,
       sample_early in packet_port, launch_early and returned_early in its
       stream modules, full_copy_early and full_copy_follows in
       scheduler_capture, and all eight bench runs, which failed before the
       fix
   * - I2
     - The top's own logic fills 38.9% of the east strip and south band,
       against the 58% planned.
     - minor
     - Replaced by F3. The south band is gone and the strip is sized from
       the routed cell area.
     - run 002, then runs 020 and 028
   * - R13
     - The top's divided registers had no tree of their own in the budget and
       landed at about 465 ps, so clk_quarter missed its window by 210 ps and
       clk_half had 245 ps of skew between the top and the partitions.
     - serious
     - The top's clk_half and clk_quarter registers have trees of their own,
       one for the west channel and one for the strip, and each clock gate a
       root of its own, each behind a chain to the budget.
     - clock insertion report, run 028: clk_half 709.1 ps with 91.2 ps of
       skew, clk_quarter 683.6 ps with 91.8 ps
   * - R14
     - Early taps went only to divided registers that capture from clk_fast,
       so a divided launcher into a clk_fast register was 98 ps apart as
       timed, and 150 ps into a port register.
     - serious
     - Every register on a path between two clocks, launching or capturing,
       banks and partitions included, gets a target midway between its
       partners, and the budgeted port registers are held at the mean.
     - crossing report, runs 024 to 028 (see F1)
   * - R15
     - The phase registers, loaded from the divider clocked near the root,
       saw about 350 ps of clock skew and needed about 200 ps of hold delay
       on every phase path.
     - serious
     - The phase registers load from a copy of the count on the balanced
       clk_fast tree. The divider flops drive clocks only and are left out
       of the skew by name.
     - assertions divider_held_in_reset, phases_at_release and
       count_matches_divider in clock_reset, each seen failing on a mutant,
       and all eight bench runs; flat hold at FF, run 028 (8.1 ps worst)
   * - R16
     - The offset leaves stayed in shift, so a chain hop between taps 80 ps
       apart needed about 55 ps of hold at FF.
     - serious
     - Chains are stitched by clock branch, with crossing registers on
       branches of their own behind lockup latches, and shift hold is
       repaired at FF on the extracted wires.
     - flat timing in shift at SS, TT and FF, run 028 (hold 11.5 ps worst at
       FF); the scan shift simulation of every chain

2 Review of the first full layout
=================================

The first layout of both levels was reviewed against the closure targets.
The findings and the runs that cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The trees were stock with padding added until the clocks met, so every
       insertion was 100 to 200 ps over and the crossings missed.
     - serious
     - Trees built to the budget of the plan, section 7: a clock point beside
       the clk_fast pin, trees by area, chains to the budget retuned at the
       tree stage and again at global route on estimates that follow the
       extraction rules, and crossing taps at solved targets.
     - clock insertion report, run 028: every target met. Crossing report,
       run 030: four of six pairs at SS remain 112.8 to 130.3 ps apart, an
       open item with three attempts
   * - F2
     - About 10,000 of the top's 28,046 routed cells were repair buffers.
     - serious
     - The router's crosstalk cures, which sign-off does not time, are off at
       the top (3,400 buffers), and hold repair may use the kit's hold
       buffers. The remaining hold buffers serve the bank inputs and the
       crossing and port paths, as the record of runs 022 to 028 gives.
     - repair report of run 028 (23,541 routed cells)
   * - F3
     - The partition filled 54.2% and the top's own logic 26.2% of their
       outlines.
     - serious
     - The partition is sized from its routed cell area, and the top has no
       south band and a strip sized at 58% of its routed logic.
     - floorplan check and utilization report: partition 58.8% routed (run
       020), the top's strip 56.9% (run 028); dies of 7,447 and 44,610 um2
   * - F4
     - The layout picture showed the M8 and M9 mesh over everything.
     - minor
     - The pictures are drawn from the routed DEF with the supply and wires
       left out, and one picture shows the top's clock nets.
     - doc/layout_nabeul_fem.png, doc/layout_tributary.png and
       doc/clock_tree_nabeul_fem.png, run 028
   * - F5
     - make signoff had never run from a clean checkout.
     - serious
     - One run from a clean checkout with an empty build folder, whose
       verdict is given in the README.
     - run 030

3 Review of the revision after release 1.0
==========================================

The divider copies of the plan's revision after release 1.0 were reviewed
once, by a reader who had the requirements, the plan and the design as
released, and who hunted faults in operation, at mode changes and against
the budgets. The findings and the runs that cover them are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - fit_engine took the moments (260 bits, over half of the clk_half to
       clk_quarter endpoints) on clk_quarter from the partitions' pins. With
       the partitions on one divider and fit_engine on the other, the pair
       would share only the trunk ahead of the west divider and stay near
       120 ps.
     - serious
     - moment_capture takes the moments on the strip's clk_half while the
       window closes, its last load at the edge that raises close_req, and
       fit_engine takes them from there, so the crossing lies in the strip.
       The assertion moments_settled_at_close checks that the partitions'
       moments are two cycles old at that edge.
     - crossing report, run 045: clk_half to clk_quarter within 97.5 ps at
       SS (the moments within 93.5 ps), 482 register endpoints strip to
       strip and one west to west (the reset synchronizers, 86.7 ps); all
       nine bench runs, back-to-back windows included (test=windows)
   * - R18
     - scheduler_transform stands in the strip, so with the scheduler's
       clk_half side on the west divider about 23 clk_quarter inputs and 25
       outputs would pair registers of two dividers.
     - serious
     - scheduler_transform takes the strip's copy. Its handshake with
       scheduler_capture crosses in the strip (scheduler_carry): full
       travels east in clk_fast and is loaded under half_early, busy and the
       read pointer are sampled into the strip's clk_fast and travel west.
     - crossing report, run 045: clk_quarter to clk_half 89.7 ps, the
       handshake's clk_half to clk_fast 64.1 ps and clk_fast to clk_half
       73.7 ps at SS, every endpoint inside one region; bench runs of stalls,
       gaps and path resets (test=ports, test=gaps, test=reset_capture,
       test=reset_transform)
   * - R19
     - A copy inside the partition would leave bins, moments, records and
       rst_half_n untimed at the top, since the partition's views carry arcs
       only for clocks on its pins.
     - serious
     - Every copy stays in the top. The west divider serves the partitions,
       and no partition copy was needed (the partition pairs stay within
       75.6 ps at SS).
     - the partition's layout and views are those of release 1.0 (same DEF,
       SPEF, LEF and Liberty, run 045); clock insertion report, run 045
   * - R20
     - An assertion that each copy equals the balanced count cannot fail in
       zero-delay RTL simulation.
     - minor
     - The paths from the early reset and the count to each copy are timed
       as single clk_fast cycles with no exception, named in the
       constraints. The gate-level run of the divider copies checks both
       copies against the count from X and four random starts, through
       reset and shift.
     - make divider-copies on the placed netlist, run 045; a copy flop fed
       from its own output and one without clear or hold each fail it
       (check-sim-faults); flat timing, run 045
   * - R21
     - The plan compared a derate-only 25 ps with a measured 90 ps, and put
       the strip's copy at 400 ps.
     - minor
     - Like for like: on the routed top the derates and slew on the trees
       below the copy take about 63 ps, of which the reconvergence credit
       returns 33 ps. The copy stands at 250 ps from the measured stages
       (plan, section 7.2), and a clock ECO closes the last pairs (record
       015).
     - crossing report, run 045: the largest difference of each pair in the
       strip 64.1 to 97.5 ps at SS, with a reconvergence credit of 32.5 ps
   * - R22
     - The clk_quarter reset synchronizer and the fit soft reset stand in the
       west channel, so not every clk_quarter register is in the strip.
     - minor
     - They stay on the west divider with the clk_half synchronizers. The
       transform soft reset reaches the west clk_half register through a
       clk_fast copy loaded under half_early, and run and the capture and
       transform soft resets reach the west channel in clk_fast through the
       strip's control carry.
     - crossing report, run 045: the west channel's pairs (clk_fast to
       clk_half 89.6 ps, clk_half to clk_quarter 86.7 ps, clk_quarter to
       clk_fast 65.1 ps at SS) are west to west

4 Review of release 1.0
=======================

Release 1.0 was reviewed once against its records and the sign-off's
reports. The findings and the runs that cover them are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F6
     - The README and the integration notes called six partition and two top
       mutant survivors unobservable at the ports, with no run behind it.
     - serious
     - Each survivor is traced to what it changes and listed with its
       verdict (record 012). No bench run at the ports catches any, the new
       run test=gaps included; the proofs at the top's ports ended without
       an answer, so all stay survivors with what the bench lacks. The top's
       new register soft_transform_early adds survivor 26, whose proof with
       the partitions as boxes found a difference on their rst_half_n pins
       that was not replayed. Four gate survivors fail the clock gate
       simulation.
     - record 012 (run 037) and the mutant items of sign-off, run 045;
       make mutant-equiv
   * - F7
     - No test showed that the clock gates of real_fft, moment_accumulator,
       cross_power and fit_engine close when idle, or that no data is lost
       when they open.
     - serious
     - A project simulation outside the sign-off bench counts each gate's
       closed cycles in idle, workload and gaps runs and asserts the gate
       open in every cycle that loads its registers; a fit gate enable
       without its take term fails it.
     - make gate-activity (record 013, run 038; in make signoff, run 045):
       idle runs closed in all but one cycle, 0 loads while closed
   * - F8
     - The top's equivalence job treated the reference's x as any value,
       because the packet port read past the ends of arrays.
     - minor
     - The packet port reads its buffers and the window report by entry
       number, and an index outside an array reads zero, which changes no
       legal access. The job proves both levels with x left free.
     - make equiv-nabeul_fem: equivalent in 10 s; the equivalence item of
       sign-off, run 045; all eight bench runs
   * - F9
     - In the partition's shift mode one hand-off reference register sat 9.7
       to 15.6 ps off the mean clock arrival.
     - minor
     - The hand-off writer ranks every register with an arrival at all three
       corners and keeps the one nearest the mean; func references now lie
       within 0.2 ps. In shift scan_clk reaches the partition's registers in
       two groups, near 147 and 288 ps at SS, with none near the 255.5 ps
       mean, so the shift offset stays and the integration notes state it
       (section 7).
     - make handoff and make check-handoff, run 045
   * - F10
     - The hand-off check parsed two of the timer's warning texts in a
       project script.
     - minor
     - The patterns stand in tools/, and the check reads them from the file
       that tools/ names and refuses to run without them.
     - make check-handoff: a misspelt pin and a dropped clock are refused,
       and a wrong pattern fails the good views

5 Review of release 1.1
=======================

Release 1.1 was reviewed once against its records and the sign-off's
reports, and the plan's revision for power recovery (plan, section 7.5) was
reviewed before the RTL changed. The findings and the runs or tests that
cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R23
     - The record store's word gates were enabled from the tap pins, while
       the store loads the registered tap_data_q. Word 0's gate opened on
       the edge that loads tap_write_q, so every record was stored one word
       late, word 7 never, and the transform reset term was lost.
     - serious
     - Each word's enable is decoded from the registered write state that
       the store takes (tap_write_q with rst_fast_q, tap_buffer_q and
       tap_word_q), a path of nearly a whole clk_fast cycle to the gate.
     - every bench run at both levels, every record compared (sign-off
       bench and gatesim items, run 064); make gate-activity (record 020)
   * - R24
     - A bank gate under a unit gate would put a second gate on the latest
       sinks of clk_half and clk_quarter.
     - serious
     - No register passes two gates: synthesis leaves every register behind
       a gate of the RTL on its multiplexer. In the partition the unit gates
       of real_fft and moment_accumulator are folded into activity enables,
       and their bank gates stand on the unit's root. At the top
       cross_power and fit_engine keep their unit gates, since synthesis
       takes no enable on the divided clocks and 1,127 of fit_engine's
       registers capture from clk_half (record 019).
     - make gated-banks (54 gates in the partition, 4 at the top, none
       behind another); clock insertion report, run 064: skew 67.3, 83.1
       and 95.6 ps; crossing report at SS, TT and FF, run 064
   * - R25
     - Registers were exempted from gating by tap, not by crossing, and the
       95 ps aim had no means.
     - serious
     - Synthesis leaves every register on a path between two clocks, at a
       port or behind a gate of the RTL ungated (281 registers in the
       partition, 3,097 at the top), and no new gate has an enable from
       another clock. The ECO aims 89 ps on the flow's extraction (F11).
     - make gated-banks: every new gate's enable on its own clock; crossing
       report at SS on the sign-off's extraction, run 064: 74.2 to 91.6 ps
   * - R26
     - Equivalence of a gated netlist to release 1.1's RTL cannot be shown
       register by register.
     - minor
     - Each level's gated netlist is proved against its new RTL with
       synthesis's hints, and the new RTL against release 1.1's where the
       tool decides it; else the locked bench stands for it.
     - make equiv-LEVEL: both levels equal in 14 and 10 s. make
       equiv-release passed once on an earlier RTL (545 of 600 s, record
       020) and ended without an answer on the release RTL at 600 and
       1,800 s, so the locked bench at both levels and make gate-activity
       stand for it (record 021)
   * - F11
     - The crossing pairs had 2.5 ps left at SS on the sign-off's
       extraction, and the clock ECO judged them on the flow's, which read
       about 6 ps lower.
     - serious
     - Both extractions were compared pair by pair on one layout: the
       offset lies within +/- 5 ps, so the ECO aims 6 ps below the 95 ps
       aim, takes the bank pairs too, and may slow an early leaf. The trees
       below the strip's copy were left as they are: with the ECO every
       pair met the aim, and a later copy was not tried.
     - record 019, section 4; crossing report at SS on the sign-off's
       extraction, run 064: every pair within 91.6 ps
   * - F12
     - The partition's bench list lacked the top modules of release 1.1.
     - minor
     - designs/tributary.json lists clock_copy, control_carry,
       moment_capture and scheduler_carry.
     - the design and bench items of the partition's sign-off, run 064
   * - F13
     - The top's clock picture drew the partitions' clock nets to their
       centres.
     - minor
     - The picture draws each clock net from its driver's pin to each
       load's pin, from the pin shapes of the LEFs, and refuses a
       connection without one.
     - doc/clock_tree_nabeul_fem.png and doc/clock_tree_tributary.png,
       run 064
   * - F14
     - Survivor 26's boxed counterexample was not replayed.
     - minor
     - The counterexample was replayed on the top with the partitions as
       RTL. No top output changes in zero-delay order; with the crossing
       from soft_transform_early in the order that hold timing gives it,
       the mutant holds the partitions in reset and the bench fails every
       case. The bench gap (zero-delay order only) is listed for a later
       release.
     - make survivor-replay, record 018 (run 054)

6 Review of release 1.2
=======================

Release 1.2 was reviewed once against its records and the sign-off's
reports, at the state that ended with run 072. The findings and the runs or
tests that cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F15
     - The partition's hold buffers rose from 1,382 to 3,508 and their
       paths were not traced.
     - moderate
     - Traced, not changed in this layout. 3,276 of the 3,508 buffers
       serve a scan link, and 2,767 of those join registers under two
       different gates (2,163 in the reorder store's 32 inferred gates, 604
       between record store words). Such a pair shares its clock only above
       the gates, so it gets 6 to 10 ps of common-path credit against 17 to
       24 ps, and falls under the 20 ps hold margin. The tree is balanced:
       gated and free registers arrive within 1.5 ps at FF. The change that
       would remove it is in the scan stitch, not the tree or the gates'
       placement: keep each gate's registers together in one chain. A
       trial with each gate its own branch left 993 buffers but raised
       clk_fast's insertion by 20.8 ps and is set aside.
     - record 023
   * - F16
     - Two clean builds with equal DEF and SPEF streamed GDS files that
       differ in their bytes.
     - minor
     - The difference lay only in the library and structure dates of the
       stream (1,448 bytes of the partition's file). The stream now writes
       them as zero, and two streams of one DEF are equal byte for byte.
     - flow/gds.py; the GDS of clean builds 086 and 087 equal byte for
       byte
   * - F17
     - Some scripts matched a generic "error" in tool logs.
     - minor
     - The simulator's and the timer's own message formats are kept in
       tools/. Every script that reads a tool log passes a run only on a
       zero exit, no line of the tool's error patterns and the closing line
       of its own harness or session, and fails on a log it can't read.
       Each judging function was run on saved good and bad logs: 13 pass
       and 30 are refused.
     - make check-log-faults, record 025
   * - F18
     - The partition's TT and FF views were written with no bank view.
     - note
     - The partition holds no bank, so none is needed. The integration
       notes, section 7, say so. Closed.
     - integration notes, section 7
   * - F19
     - The gating rules were to be checked in the sign-off's testbench by
       a bound checker, but the sign-off refuses a testbench that binds or
       otherwise reaches inside the design (bench/inside), and the locked
       testbench top has no place for a new instance.
     - moderate
     - The rules are stated in the interface specification, section 6.6,
       and checked by ``make activity-rules`` with the same testbench and
       cases, on the RTL, on both levels' synthesized and routed netlists
       and on twenty faults. Survivor 14 is caught there, and on the
       sign-off's own mutated design, but not by the sign-off's draw, which
       stayed at 25 of 30. Answered at the release 1.2 sign-off: the
       partition has a testbench of its own, which instantiates the
       partition rules on its port nets, and the draw catches survivor 14
       (26 of 30).
     - make activity-rules, record 022 (runs 083 to 086); the partition's
       testbench, record 027 (runs 091 to 095)

7 Review of the release 1.2 sign-off
====================================

The plan's revision for the partition's own testbench (plan, section 14)
was reviewed before the testbench was written, main was reviewed once more
at the state of run 089, and the testbench was probed once it ran. The findings and the runs or tests that cover
them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R27
     - The sign-off's gate simulation ran the locked testbench, nine runs
       from four starts, on the partition's netlists. With the partition's
       own testbench the top simulates the partition as RTL, so no sign-off
       item would run those stimuli on a partition netlist.
     - serious
     - The partition's testbench replays every run of the locked testbench
       on all four copies and draws idle tap words with ``$urandom``, so
       its gate simulation carries what the locked testbench gave the
       netlists. The record of the proof's stand-in names it.
     - the partition's gatesim items: 12 runs on files.synth and the final
       netlist from three random starts and all ones (runs 092, 101 and
       105)
   * - R28
     - The top drives both partition resets together and keeps record_go
       16 cycles away from the reset's end, so a replay never tests either
       reset alone or an access in the first cycle after it. The
       partition's RTL was built to take record_go in that cycle, while the
       scheduler's comment said it would miss it.
     - serious
     - The interface specification, section 6.5, states what each reset
       does alone and what the first record_go and tap_write after it do.
       Own runs test rst_fast_n alone during a write, rst_half_n alone
       during a transform and both first-cycle accesses. They pass on the
       released design, so the scheduler's comment was corrected.
     - test=own_resets and test=own_first (runs 094, 100 and 105); three
       planted reset faults each fail them (record 027)
   * - R29
     - The power run's pin activity could not equal the top's cycle for
       cycle: idle tap words are random, and a committed capture goes stale
       when the top or a case changes. No level sets a power window.
     - minor
     - The replay is captured from the top's RTL runs and captured again by
       make before the partition's sign-off, which fails on a difference.
       The workload run replays XI from time 0 for the top's whole run, and
       the whole run is the window. Both figures are given on one build.
     - make partition-replay (record 026); the partition's power beside the
       top-context figure (record 032)
   * - R30
     - Checking every output pin would fail gate simulation of the routed
       netlist, where scan_out is the last register of a chain.
     - minor
     - scan_en and scan_in are held at 0, and scan_out is not checked. The
       scan shift simulation covers the chains.
     - the partition's gatesim items; make scan-shift
   * - F20
     - ``make survivor-replay`` stopped at seed 2, because the clock phase
       assertions of clock_reset judged a random start at time 0, before
       any reset.
     - minor
     - The phase checks are disabled until a clk_fast edge has seen the
       early reset low, by a flag that only the assertions read. Both
       levels' synthesized netlists are equal byte for byte to release
       1.2's. The replay now runs all four starts and gives record 018's
       result (survivor 26 seen in hold-timed order, exit 1).
     - record 028 (run 096); the clean build of the release
   * - F21
     - The simulator notes a known fault of its own at fit_engine.sv:258,
       under which values may differ from run to run.
     - note
     - The block that picks the accumulator adder's operands reads
       registers clocked through the clock gate's table model, so the
       order of events within one time step is open. With the setting that
       the note names, the testbench's nine runs and the activity rules'
       189 runs gave equal logs, so fit_engine is unchanged in this
       release.
     - record 029 (run 097)
   * - F22
     - ``make survivor-replay`` printed the proof's verdict but required
       none.
     - minor
     - The replay refuses any verdict but the difference that the record
       states before it reads the trace, and a saved report of a proof out
       of its budget must be refused first.
     - make check-survivor-verdict, record 030 (run 098)
   * - F23
     - The Makefile printed lines of the synthesis and layout logs by the
       tools' own message codes.
     - minor
     - The codes moved to a script in ``tools/``, which prints the same
       lines on run 087's logs and still fails a stage whose log lacks
       them.
     - record 031 (run 099)
   * - F24
     - The interface specification said that rst_half_n clears the window
       sums. The moments' sums take no reset, and only record_first
       restarts them. A scratch simulation of the partition's RTL (run 108), made
       while section 6.5 was written, showed a record without
       record_first after a reset adding to the sums from before it.
     - minor
     - The specification was corrected: the sums are left as they are, and
       the first record after a reset must carry record_first, as the
       top's scheduler does after every transform reset. The expected-file
       generator refuses stimulus that breaks this rule. The design is
       unchanged.
     - interface specification, section 6.5; scripts/partition_expect.py
       (record 027)
   * - F25
     - A probe of the partition's testbench found designs that passed all
       twelve runs: no stimulus sent record_go during rst_half_n, and the
       command pins held between records, so a partition that let record_go
       override the reset, or sampled the command a cycle late, passed.
       Most of the testbench's comparisons and four of the six partition
       rules had never been seen to fail, no reset was as short as the
       specification allows, and the join of two copies of different
       clk_half parity never ran.
     - serious
     - The own runs send record_go inside resets and just before one, drive
       other values on the command pins in every cycle without record_go,
       apply four-cycle resets and join copies of either parity. The
       replayed runs other than the workload draw the command pins at
       random. Every comparison, rule and refusal of the expected-file
       generator was seen to fail on a planted fault or a bad input, and
       the four probe designs now fail. The draw is unchanged at 26 of 30.
     - record 027, section 6 (runs 100 to 102); make
       check-partition-bench-faults and check-partition-expect-faults

8 Review before the partition testbench's lock
==============================================

The partition's testbench and its data are locked before the next release,
so they were put in their final form first, and the testbench was probed
once more for designs that it would let pass. The findings and the runs or
tests that cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F26
     - The partition testbench's replay, own and expected files lay in
       ``tests/partition``, outside ``tests/cases``, where the project keeps
       the test inputs that it writes itself.
     - minor
     - The files moved to ``tests/cases/partition`` with their layout. The
       testbench's folder, the bench data, the Makefile and the generators
       follow, and the expected files' header lines were written again by
       their generator. Every data word is unchanged.
     - make partition-replay and check-partition-expect (run 112); the
       partition's bench items with run 105's figures (run 111)
   * - F27
     - The README gave the top's synthesized cells as 18,819, the
       sign-off's synth_cells, and the synthesis log gives 18,827, which
       counts the four partitions and four banks as instances too.
     - minor
     - The README gives one count per level, the one that the sign-off's
       size check judges against the limit: standard cells of the
       synthesized netlist, buffers and ties aside (18,265 for the
       partition and 18,805 for the top, run 105).
     - README, section 1 (runs 105 and 115)
   * - F28
     - The stage summary printed the router's antenna counts, but not its
       last violation count, which shows whether detailed routing
       converged. After global route it printed only the congestion
       report's heading.
     - minor
     - The summary prints the router's last violation count and the total
       row of the last congestion report, and fails a stage whose log
       lacks either or leaves violations or overflow. Saved logs of run 105
       and their edited copies are judged by ``make check-stage-messages``,
       which the previous summary fails.
     - make check-stage-messages (run 113)
   * - F29
     - A probe of the testbench found that no run came near the datapath's
       widths or met exact rounding ties: moment_dc used 16 of its 26 bits,
       moment_power 32 of 39 and the bins' imaginary parts 12 of 14
       (run 114). A
       partition with narrower moment sums or FFT stages, or with a tie
       rounded the other way, passed all twelve runs (seven planted
       faults).
     - serious
     - The own runs go on to 264 records at full scale and with exact ties
       in the twiddle and split rounding, and to one window of 4,095
       records, which takes moment_dc to bit 25 and moment_power to bit 37.
       The ten width and rounding faults fail, among 57 that the testbench
       must refuse. The draw and coverage are unchanged.
     - make check-partition-bench-faults; record 033 (runs 111 to 115)
   * - F30
     - A run without ``+test`` ran the workload, so a misspelt plusarg in
       the bench's run list would have passed as a second workload run.
     - minor
     - The testbench refuses a run without ``+test``.
     - make check-partition-bench-faults (the missing ``+test``); record 033

9 Review of the plan's revision for release 1.3
===============================================

The findings on section 15 of the plan (scan chains that follow the clock
gates, derived hold margins and the outlines), their fixes and the runs or
checks that cover them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R31
     - About 2,100 buffers leave each partition and about 1,650 the top's
       strip, so at unchanged outlines the partition falls to about 56%
       and the strip to about 55%, and the recovery gives back no silicon.
     - serious
     - Each level's core is derived from its routed cell area over 0.58
       once the stitch and margins are settled; each level lands within one
       point of 58%, and the die areas are given against release 1.2's.
     - the utilization check on the routed layouts and the utilization
       report (plan, section 15.4; record 038)
   * - R32
     - Margins read from a stage's slack against the sign-off's on a
       netlist that gained buffers later read a padded end's loss as a
       gain, and lowering the partition's 20 ps removes padding that its
       pin paths may lean on, which neither level's sign-off times whole.
     - serious
     - Each stage's drop is measured end by end on one netlist, by class,
       and the margin is the worst drop of an end left within 30 ps; the
       partition's pin paths keep 20 ps, and its crossing registers take
       40 ps once the flat check showed that they lean on it too.
     - the margin table (plan, section 15.2; record 036); flat hold at FF
       and SS in both modes; sign-off hold at both levels
   * - R33
     - A cap of 1,400 hold buffers a partition is four times the
       diagnosis's 400, and the top's estimate left out release 1.1's run
       051.
     - serious
     - Partition cap 800, top cap 1,650, and a structural cap on the
       stitch: links between two gates at most the gates plus the chains
       at each level.
     - the floorplan and scan check's gate links (record 035); make
       hold-buffers-LEVEL (records 038 and 040)
   * - R34
     - A stitch that hands out gates with a centroid tour that ignores
       clocks gives every chain a piece of the clk_fast record store and a
       latch at each clk_half gate among its words; the top has no latch
       cap, and chains may differ by 64 registers for no reason.
     - minor
     - Branches grouped by clock and offset tap, one run of each group in a
       chain, latches only at a group change, the record store's words on
       as few chains as the length allows, and the top's latches capped at
       release 1.2's seven.
     - the floorplan and scan check's runs, latch counts and lengths, and
       make check-scan-faults (record 035); the scan shift simulation at
       both levels

10 Findings of the release 1.3 runs
===================================

The findings that release 1.3's runs and builds gave, and the checks that
cover them, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F31
     - Make compared dates alone. On a new checkout beside a kept
       ``build/`` every source file was newer than the outputs, so every
       stage of both levels ran again, and a setting given on make's
       command line, such as a margin, ran nothing again.
     - minor
     - Each stage depends on a stamp that holds the hash of every source
       file it reads and the value of every setting, thread counts aside,
       and on the earlier stages' outputs. The stamp is written only when
       it changes.
     - make check-stamps; record 034 (runs 118 to 120)
   * - F32
     - The plan takes 64 registers for the largest gate. Three gates hold
       more than a chain: real_fft's in the partition (1,769), fit_engine's
       (878 on its tree) and cross_power's (740) at the top, so they cannot
       be whole on one chain.
     - minor
     - A gate larger than a chain spans chains with one run in each; every
       other gate is whole on one chain. The check names such gates.
     - the floorplan and scan check (record 035)
   * - F33
     - With clk_fast as the partition's tail group, every chain ended on
       the tap registers of the west edge, which the placer drew to the
       east scan pins; their port skew reached 62 ps at SS.
     - serious
     - The chains begin and end on the clk_half free tree beside the east
       pins, as the plan has it, and the scan ports are timed on clk_half
       in func mode.
     - the sign-off's clocks check, run 124 on (record 035)
   * - F34
     - Margins taken over every end follow ends far above any margin and
       gave the top 2,745 hold buffers, 1,116 of them on scan links whose
       drops stay under 9 ps.
     - serious
     - Each margin is the worst drop of an end left within 30 ps, and the
       derivation prints the least slack that the ends above keep, which
       must stay positive.
     - scripts/hold_margins.py on each final layout (record 036)
   * - F35
     - A partition's crossings hang on two clock pins whose skew the top
       sets; timed alone, its clk_half registers land 85 ps after its
       clk_fast ones at SS, in the block together. A crossing repaired to
       20 ps alone fell to -17.6 ps in the flat shift check.
     - serious
     - The partition's crossing registers and lockup latches take 40 ps;
       the top's ports and block pins take their own margins.
     - flat timing in both modes at SS, TT and FF (record 036)
   * - F36
     - The timer counts the partitions and banks among the registers, so a
       pass that set register paths aside left their pins out: a
       partition's bin output into cross_power missed hold by 6.6 ps at FF.
     - minor
     - The pin passes name the blocks' pins explicitly.
     - the top's sign-off hold (record 036)
   * - F37
     - Global route left one gcell edge over its adjusted capacity at low
       usage (the partition's M4 at 37%, the top's M2 at 6%).
     - minor
     - The capacity cuts fall to 0.15 (partition, M2 to M5) and 0.1 (top,
       M2), and each stage still requires no overflow.
     - the stage summary of every run (record 038)
   * - F38
     - The top's clock chains and tap groups were built to their targets on
       the placement estimate, and the routed wires moved them by up to
       20 ps, where a chain's stage is 40 to 49 ps: four strip crossing
       pairs reached 107.9 to 116.5 ps at SS. Chains of the low threshold
       flavour, tried so that they could be moved either way, arrive later
       at FF against regular trees when balanced at SS, which broke flat
       hold inside a partition and at the stream input (runs 152 and 153).
     - serious
     - The final stage lands every chain and tap group on the routed
       wires by flavour swaps before the pair ECO. The divided clocks'
       chains are built low, tap groups take low last cells, and the
       clk_fast chains, the partitions' pin chains and the common trunk
       stay regular.
     - the crossing report and flat timing (record 039, runs 151 to 156)
   * - F39
     - The top's hold buffers stayed above the cap of 1,650 after three
       sets of margins: the tree and global route stages' buffers left
       paths well above the last repair's margins, and 1,719 buffers stood
       in 1,480 chains.
     - moderate
     - After the repair on the extracted wires, repair buffers whose paths
       all keep the last repair's class margins without them are taken
       out, and chains are replaced by fewer cells on the same rule.
     - make hold-buffers-nabeul_fem, the sign-off's hold and flat timing
       (record 040, runs 157 and 158)
