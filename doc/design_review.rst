========================
Nabeul-FEM design review
========================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults only with a failing case
worked through it. A second review of the record and window protocol added
the cases C1 to C4. Each finding, its fix in the plan and the test or run
that covers it are listed in the following table. Severity is serious where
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
     - bench run test=resets (each soft reset alone in mid-traffic, then a
       packet in the first cycle after it ends)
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
     - bench run test=windows (shortest window back to back, rpt_ready held
       low), assertion in cross_power (no write to an owned set)
   * - R3
     - The four partitions are one netlist with the same inputs, so a
       partition could not tell which records count for its power or where a
       window starts and ends. Powers and correlation covered different
       records, and sin theta read half its value.
     - serious
     - record_go carries set, first and last, and the scheduler drives
       record_power per partition. Bins return with their slot, set, first
       and last.
     - bench run test=review (model compare on windows of several lengths,
       back to back)
   * - R4
     - Entering or leaving shift switched the divided muxes between a running
       divider and scan_clk, which gave a spurious rising edge on divided
       registers while scan_en was still spreading. The divider's phase after
       shift was unknown.
     - serious
     - The counter is held where both divided clocks are low while scan_en is
       high, and the clocks are stopped low while scan_en changes.
     - scan shift simulation (divider state and no divided edge at the mode
       change)
   * - R5
     - A fit reset while rpt_ready was low either cut a report short, so the
       framing of every later report was lost, or withdrew a word already
       offered on rpt_data.
     - serious
     - The report builder takes the fit reset only between packets. A report
       in flight ends with an abort status word. The stream registers take
       rst_n only.
     - bench run test=resets (fit reset under back-pressure, with the stream
       checker on framing and valid/ready rules)
   * - R6
     - rho was built from bank words shifted by the product shift while the
       powers were not, so with shift 2 a true 3.0 degree quadrature error
       read 0.75 degree. Truncating the shift also biased rho.
     - serious
     - rho is scaled back by 2^shift, and the product shift rounds to
       nearest.
     - bench run test=review (nonzero product shift)
   * - R7
     - Bin 32 is always real, so its phase is 0 where the line expects
       pi times the skew, which pulled a 0.25-sample skew 13 to 16% low.
       Unwrapping through empty bins between calibration tones added random
       turns (-6.4 to +9.6 samples for a true 0.5).
     - serious
     - Bin 32 is left out of the line and kept in rho. Bins below a
       programmable fraction of the peak get no weight and are skipped by the
       unwrap.
     - bench run test=review (flat calibration signal, tones on every fourth
       bin)
   * - R8
     - At P = 2 one bin comes a cycle, and a 4-bit bin_index could not name
       32 bins or the bank parity.
     - minor
     - bin_index is 5 bits and defined for both values of P.
     - bench run test=lanes2 (FFT_LANES = 2)
   * - R9
     - All 1,024 record store flops of a partition launched the fast-to-half
       crossing. Delaying them to meet 100 ps of crossing skew moved the
       clk_fast mean out of its window, and leaf buffers cannot advance the
       divided registers. With the counter clocked ahead of the padding, OCV
       on the non-common path added about 67 ps.
     - serious
     - A 32-bit read register loaded under half_phase launches the crossing
       (setup 2, hold 1). The few crossing registers are delayed, the divided
       ones use an early tap, and the counter is clocked after the padding.
     - crossing report, flat insertion and skew script, assertion in
       record_buffer (half_phase load)
   * - R10
     - Synchronous resets entering on partition pins put every partition
       register on a port path, so the whole partition tree, clock gates and
       skewed registers fell under the port-register rule.
     - serious
     - Every partition input is registered at the boundary and every output
       comes from a register. Each reset enters through one register per
       domain.
     - partition sign-off clock checks, floorplan rule check (partition port
       registers)
   * - R11
     - The top's free area is mostly channels, so 58% over the whole free
       core could never be met (about 15%).
     - minor
     - The top's logic is planned at 58% of the regions it is placed in, the
       east strip and the south band.
     - utilization script
   * - R12
     - 102 x 51 um gave 58% before scan, tree and repair growth, and the
       routed partition would have landed at 66 to 76%.
     - minor
     - The partition is sized as scan area x 1.15 / 0.58, about 112 x 56 um,
       and the south band is planned from the start.
     - utilization script on the first placed partition
   * - C1
     - While window n was being fitted, the last record of window n+1 copied
       its moments into the partitions' holding registers, so window n
       reported the DC and powers of n+1.
     - serious
     - The fit engine copies the moments and window values when it takes the
       window. The last record of a window is started only when no earlier
       window is closing, waiting for the fit engine or owned by it.
     - bench run test=windows, bench run test=review (back-to-back windows
       against the model)
   * - C2
     - A path reset cleared one side of a buffer or set hand-over while the
       other side still held it, so a buffer or set stayed taken and the block
       stalled until rst_n.
     - serious
     - Buffers and sets pass by level handshakes (full and busy, close
       request and fit ownership), and each path reset clears only its own
       side, which the other side then sees.
     - bench run test=resets (each reset alone in mid-traffic, an access in
       the first cycle after it)
   * - C3
     - The window closed when its last record was started, and the fit engine
       read the set before that record's bins had reached the banks.
     - serious
     - The window closes on cross_power's done pulse after the final write of
       the record with bin_last, and the moments are copied by then.
     - assertion in cross_power (no fit read before window done), bench run
       test=review (windows of 3 records)
   * - C4
     - After rst_n the clk_fast side left reset while the divided clocks had
       not yet run, and loaded busy flags and fit ownership that had never
       been reset.
     - serious
     - The synchronizers release in the order fast early, half, quarter, fast
       late, so every divided register sees two edges in reset first.
     - four-state simulation, bench run test=resets (access in the first
       cycle after rst_n)
