..
   ----------------------------------------------------------------------
   interface.rst
   Ports, registers, packets and arithmetic
   ----------------------------------------------------------------------

==========================================
Nabeul-FEM ports, registers and arithmetic
==========================================

1 Design
========

Nabeul-FEM is the front-end monitor of the coherent DSP. It captures aligned
64-sample records of the four ADC tributaries XI, XQ, YI and YQ, transforms
every record with a 64-point real FFT, and accumulates moments and
cross-power spectra over a window of records. When a window closes, the block
reports the DC of each tributary, the amplitude imbalance and quadrature error
of each polarization and, for a window taken on the calibration signal, the
skew of XQ against XI, YQ against YI and YI against XI. Firmware configures
the block and receives its reports as packets on two 32-bit streams.

The block has two levels. The partition ``tributary`` is placed four times
(``u_tributary_xi``, ``u_tributary_xq``, ``u_tributary_yi`` and
``u_tributary_yq``), and each copy holds the double record buffer, the moment
accumulators and the FFT of one tributary. The top ``nabeul_fem`` holds tap
capture and record scheduling, the cross-power unit with its four bank SRAMs,
the fit engine, the packet port, and the clock and reset logic.

What is seen at the ports and registers of both levels is specified below,
with the arithmetic given bit-exactly. A reference model written from
sections 7 to 10 must give the same words as the block.

2 Clocks
========

The block receives clk_fast and divides it for its slower logic. The clocks
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 12 34

   * - Clock
     - Source
     - Frequency
     - Period
     - Used by
   * - clk_fast
     - port clk_fast
     - 1,125 MHz
     - 888.9 ps
     - tap, streams, record stores, scheduler capture side
   * - clk_half
     - clk_fast divided by 2
     - 562.5 MHz
     - 1,777.8 ps
     - FFT, moments, scheduler transform side, cross_power, banks
   * - clk_quarter
     - clk_fast divided by 4
     - 281.25 MHz
     - 3,555.6 ps
     - fit engine, packet decoder, registers, report builder
   * - scan_clk
     - port scan_clk
     - 250 MHz
     - 4,000 ps
     - every register in shift mode

Every rising edge of clk_quarter coincides with a rising edge of clk_half,
and every rising edge of clk_half with one of clk_fast. Every functional port
is synchronous to clk_fast, so the divided clocks are seen at the ports only
through cycle counts. The divided clocks stop while rst_n is low and start in
a fixed phase after its release.

3 Top ports
===========

The ports of ``nabeul_fem`` are listed in the following table. Every input
and output other than the clocks, rst_n and the scan pins is registered at the
port, so an input is taken at the clk_fast edge that samples it and an output
changes only on a clk_fast edge.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_fast
     - in
     - 1
     -
     - west
     - functional clock
   * - rst_n
     - in
     - 1
     - asynchronous
     - west
     - reset, active low, asserted asynchronously
   * - tap_xi, tap_xq, tap_yi, tap_yq
     - in
     - 64 each
     - clk_fast
     - west
     - tap words of the four tributaries, each bus facing its partition
   * - tap_record_start
     - in
     - 1
     - clk_fast
     - west
     - marks word 0 of a record
   * - tap_hold
     - out
     - 1
     - clk_fast
     - west
     - record-starts are not accepted while high
   * - cfg_valid
     - in
     - 1
     - clk_fast
     - south
     - configuration stream, word valid
   * - cfg_data
     - in
     - 32
     - clk_fast
     - south
     - configuration stream, word
   * - cfg_ready
     - out
     - 1
     - clk_fast
     - south
     - configuration stream, word taken
   * - rpt_valid
     - out
     - 1
     - clk_fast
     - south
     - report stream, word valid
   * - rpt_data
     - out
     - 32
     - clk_fast
     - south
     - report stream, word
   * - rpt_ready
     - in
     - 1
     - clk_fast
     - south
     - report stream, word taken
   * - scan_clk
     - in
     - 1
     -
     - north
     - shift clock
   * - scan_en
     - in
     - 1
     -
     - north
     - shift enable, also test enable of the clock gates
   * - scan_mode
     - in
     - 1
     -
     - north
     - test mode
   * - scan_in
     - in
     - 40
     - scan_clk
     - north
     - chain inputs
   * - scan_out
     - out
     - 40
     - scan_clk
     - north
     - chain outputs

The scan chains are assigned to the scan bits as shown in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Chains
   * - [7:0]
     - the top's own chains
   * - [15:8]
     - u_tributary_xi
   * - [23:16]
     - u_tributary_xq
   * - [31:24]
     - u_tributary_yi
   * - [39:32]
     - u_tributary_yq

The two modes are func (scan_mode 0, scan_en 0) and shift (scan_mode 1,
scan_en 1). Port timing budgets are given in Nabeul-FEM specification,
floorplan and clocks, section 6.

4 Tap interface
===============

4.1 Records
-----------

A record is 64 consecutive samples of each of the four tributaries, carried as
eight tap words in eight consecutive clk_fast cycles. Word 0 comes in the cycle
in which tap_record_start is high. Bits [8i+7:8i] of word w hold sample
x[8w+i] of the record, so sample 0 is first in time. Samples are signed 8-bit
two's complement. The four buses are sampled in the same cycles, and the four
records of one record-start are aligned sample for sample.

Every clk_fast cycle in which tap_record_start is high is one record-start. An
accepted record-start captures the eight words of the four buses from that
cycle on into a free buffer of each partition. The words are taken whatever
tap_record_start does in the following seven cycles.

4.2 Acceptance and tap_hold
---------------------------

tap_hold is the block's answer to the DSP. It is high while any of the
following holds:

* rst_n is low, or the capture or transform path is in reset,
* CONTROL.run is 0,
* a capture is in progress,
* no record buffer is free.

A record-start in cycle c is accepted exactly when tap_hold is low in cycle c
and no record-start was accepted in cycle c-1 or c-2. Every other record-start
is ignored and counts in STATUS.dropped. Record-starts before cfg_ready first
rises after rst_n may go uncounted. A record-start while tap_hold is high,
or inside the three-cycle answer to an accepted record-start, is therefore
ignored and counted.

When a record-start in cycle c is accepted, tap_hold is high in cycle c+3 at
the latest and stays high at least through cycle c+7, which carries the last
word of the record. It falls in cycle c + 11 at the earliest, three cycles
after the capture, once a buffer is free, and it rises again in the same way
after the record-start that takes the last free buffer. A DSP that starts
records only while tap_hold is low never loses a record.

A CONTROL write that clears run or applies a capture or transform reset takes
effect at a cycle that the DSP cannot see in advance: tap_hold is high within
23 clk_fast cycles after the WRITE's last word is taken, or after the last word
of an earlier READ's answer, whichever is later. A record-start in the
three cycles before tap_hold rises for one of these reasons is either accepted
or ignored and counted. An accepted one is captured whole after a run change,
and it is treated as a record in capture by a reset (section 13).

5 Records and windows
=====================

5.1 Transform order and rate
----------------------------

Captured records are transformed in the order of their record-starts, in all
four partitions at once. The FFT takes one record every 16 clk_half cycles
(64/P with P = 4 samples a cycle), which is one record every 32 clk_fast
cycles. The two buffers let the DSP start a second record 11 cycles after the
first, after which tap_hold follows the FFT rate.

5.2 Pair slots
--------------

Record i of a window (i = 0 to N-1) takes the pair slot i mod 3. The slot
selects the tributary pair that cross_power multiplies and the partitions that
add the record to their power sums, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - Slot
     - Pair (a, b)
     - record_power high in
     - Used for
   * - 0
     - XI, XQ
     - u_tributary_xi, u_tributary_xq
     - alpha_x, sin_theta_x, skew_xq_xi
   * - 1
     - YI, YQ
     - u_tributary_yi, u_tributary_yq
     - alpha_y, sin_theta_y, skew_yq_yi
   * - 2
     - XI, YI
     - none
     - skew_yi_xi

Every window has at least three records, so every slot is written in every
window. The powers of a polarization and its correlation therefore come from
the same records.

5.3 Windows
-----------

A window is N consecutive transformed records, where N is WINDOW.records and
values below 3 act as 3. A window opens when its first record is
transformed. The window
parameters (N, product shift, threshold shift and CONTROL.calibration) are
sampled when the window opens and hold for the whole window. A write to them
while a window is open applies from the next window.

The block accumulates into one of two bank sets while the fit engine reads
the other. Windows take the sets in turn from set 0 after rst_n, and a window
never opens in the set that the fit engine owns.

A window closes when the last of its records has been written to the banks
and the partitions have copied its moments. The fit engine then takes the
closed window, copies its moments and parameters into its own registers and
owns its set until the window report has been passed to the report stream.

The record that ends a window is started only when no earlier window is still
closing, waiting for the fit engine or owned by it. The records after it
wait with it, so the buffers fill and tap_hold rises. A window
therefore never closes while the fit engine is busy, and the moments and bank
words of a window are never overwritten before they have been fitted.

The window reports carry consecutive tags (section 11.5). A window that a
reset discards takes no tag.

5.4 Run
-------

While CONTROL.run is 0 no record-start is accepted. Records already captured
are still transformed, and the open window stays open until run returns to 1
and its remaining records arrive.

5.5 Throughput and gap-free windows
-----------------------------------

At the FFT rate a window of N records spans 16 N clk_half cycles, and the
last record of window n+1 is due 16 N cycles after the last record of window
n. By then the fit engine must have taken window n, fitted it and released
its set, or that record waits and tap_hold rises. A sequence of windows
therefore runs without a gap when::

   L + 2 F + 36 <= 16 N      (clk_half cycles)

where F is the fit cycle count in clk_quarter cycles (section 14) and L is the
latency from the last record_go of a window to its close request. L is
68 clk_half cycles, made of the partition's 47 cycles to the first bin,
15 more to the last bin and 6 through cross_power's pipeline, its final bank
write and the close request. The 36 cycles cover the release of the set after
the result (section 14) and the hand-overs between the scheduler and the fit
engine.

Computed from the RTL's cycle counts, the shortest gap-free window is about
280 records for calibration windows (277 to 284 over the range of F) and
about 50 for plain windows (50 to 54). Shorter windows give the same results,
and the block holds tap_hold high while the fit engine is busy.

6 Partition ports
=================

The ports of ``tributary`` are listed in the following table. No parameter is
overridden where the four copies are placed. Every input enters a boundary
register and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 22 8 31

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - clk_fast, clk_half
     - in
     - 1 each
     -
     - west
     - clocks
   * - rst_fast_n
     - in
     - 1
     - clk_fast, synchronous
     - east
     - reset of the clk_fast logic, active low
   * - rst_half_n
     - in
     - 1
     - clk_half, synchronous
     - east
     - reset of the clk_half logic, active low
   * - tap_data
     - in
     - 64
     - clk_fast
     - west
     - tap word
   * - tap_write
     - in
     - 1
     - clk_fast
     - west
     - write tap_data into the record store
   * - tap_buffer
     - in
     - 1
     - clk_fast
     - west
     - buffer written
   * - tap_word
     - in
     - 3
     - clk_fast
     - west
     - word index in the record
   * - half_phase
     - in
     - 1
     - clk_fast
     - west
     - clk_half phase, see section 6.1
   * - record_go
     - in
     - 1
     - clk_half
     - east
     - start a record's transform
   * - record_buffer
     - in
     - 1
     - clk_half
     - east
     - buffer to read
   * - record_slot
     - in
     - 2
     - clk_half
     - east
     - pair slot of the record
   * - record_set
     - in
     - 1
     - clk_half
     - east
     - bank set of the window
   * - record_first, record_last
     - in
     - 1 each
     - clk_half
     - east
     - first and last record of the window
   * - record_power
     - in
     - 1
     - clk_half
     - east
     - add the record to the power sum
   * - bin_valid
     - out
     - 1
     - clk_half
     - east
     - bins on bin_data
   * - bin_index
     - out
     - 5
     - clk_half
     - east
     - index of the first bin on bin_data, minus 1
   * - bin_data
     - out
     - 56
     - clk_half
     - east
     - bins, section 7.2
   * - bin_slot
     - out
     - 2
     - clk_half
     - east
     - record_slot of the record
   * - bin_set, bin_first, bin_last
     - out
     - 1 each
     - clk_half
     - east
     - record_set, record_first and record_last of the record
   * - moment_dc
     - out
     - 26, signed
     - clk_half
     - east
     - DC sum of the last window
   * - moment_power
     - out
     - 39, unsigned
     - clk_half
     - east
     - AC power sum of the last window
   * - scan_en
     - in
     - 1
     -
     - east
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     - east
     - chains

6.1 Record store
----------------

A record is written as eight tap words in eight consecutive clk_fast cycles,
with tap_write high, tap_word counting 0 to 7 and tap_buffer constant. The top
writes the same words in the same cycles into all four partitions. A buffer is
never written between its record_go and the end of its read.

half_phase is high in the clk_fast cycle before the one that ends on a rising
edge of clk_half. After the partition's boundary register it is high in the
cycle that ends on that edge. The record store's read register is loaded
while the registered half_phase is low, which is one clk_fast cycle before
the clk_half edge, and holds across that edge, where the FFT samples it.

6.2 Record commands
-------------------

record_go is high for one clk_half cycle, at most once every 64/P clk_half
cycles (16 at four lanes, 32 at two; counting one that a reset makes the
partition ignore), and only for
a buffer whose eight words have been written. It carries
record_buffer, record_slot, record_set, record_first, record_last and
record_power in the same cycle, and these pins are read in no other cycle.
Counting clk_half cycles from cycle 0, in which record_go is high, the buffer
is read in cycles 2 to 17 at both lane counts. It is not written in cycles 0
to 17, and may be written again from the first clk_fast cycle of cycle 18 on. The partition returns nothing about buffers.

6.3 Bins and moments
--------------------

A record's bins appear in 16 consecutive clk_half cycles with bin_valid high,
at a fixed latency from its record_go (section 14). The latency is the same
in the four partitions, so they deliver a record's bins in the same cycle.
In cycle j (j = 0 to 15) bin_index is 2j and bin_data holds bins 2j+1 and
2j+2 (section 7.2). bin_slot, bin_set, bin_first and bin_last repeat the
record's command on every bin cycle.

moment_dc and moment_power hold the sums of the last window that ended in this
partition (section 8). They change no later than the cycle in which the last
bin (j = 15) of the window's last record is on the bin outputs, and they hold
until the next window ends. Reset clears them to 0.

6.4 Two lanes
-------------

The block can be built with two FFT lanes by setting the parameter FFT_LANES
of ``nabeul_fem`` to 2, with the partitions built alike; 2 and 4 are the only
values built, and any other stops elaboration. A record then takes 32
clk_half cycles. Bin k comes in its own cycle with bin_index = k-1,
bin_data[27:0] holding bin k as in section 7.2 and bin_data[55:28] at 0. The
top feeds each bin to both product lanes of cross_power and steers the bank
reads and writes by the bin's parity, so the window reports are the same as
at four lanes. The layout is built at four lanes only.

6.5 Partition resets
--------------------

rst_fast_n and rst_half_n are registered at the boundary, each by its own
clock, and each acts alone. The top drives both from the transform path
together, but the partition needs no order between them. A reset at the pins
lasts at least four cycles of its clock. The effects of each reset are listed
in the following table, where cycle c is the first cycle of that reset's clock
in which it is low at the pins.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While low at the pins
     - After it rises
   * - rst_fast_n
     - tap_write is ignored, so no word of the record store is written, and
       the words already written keep their values. Nothing else depends on
       rst_fast_n: record_go, the reads of the store, the bins and the
       moments go on as if it were high.
     - A tap_write in the first clk_fast cycle in which rst_fast_n is high at
       the pins is written like any other.
   * - rst_half_n
     - record_go and its command pins are ignored. From cycle c + 3 on, bin_valid, moment_dc and
       moment_power are 0, and a record taken before cycle c gives no further
       bins and no moment copy. Bins and a moment copy that fall due in
       cycles c to c + 2 may still appear. The window sums are left as they
       are. The
       record store and its writes are not affected, so a record written
       before or during the reset can be transformed after it.
     - A record_go in the first clk_half cycle in which rst_half_n is high at
       the pins is taken like any other, with its bins and moment copy at the
       latencies of section 14. The first record taken after a reset must
       carry record_first, which restarts the window sums (section 8), as
       the top's scheduler does after every transform reset.

bin_index and bin_data are not cleared by the reset. They follow the rules
of section 6.6.

6.6 Activity and clock gates
----------------------------

Each unit loads its registers only while it has work, under the enables and
clock gates in the following table. Partition cycles are clk_half cycles,
counted from cycle 0, in which record_go is high at the partition's pins
while rst_half_n is high. A register behind a closed enable or gate holds
its value. The block's power figures (integration notes, section 6.3) are
measured with these cycles, and a gate that opens in more of them draws more
power with no change at any output.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Unit
     - Enable or gate
     - Open in
   * - Record store, word w of buffer b
     - own clock_gate, clk_fast
     - The clk_fast cycle after the one in which the pins carry tap_write
       high, tap_buffer = b and tap_word = w with rst_fast_n high. The word
       loads that cycle's tap_data at the end of it, and in no other cycle.
   * - Record command (record_tag and the moments' flags_go)
     - one inferred gate, clk_half
     - Cycle 1, the one after record_go.
   * - FFT (real_fft)
     - activity enable, one gate for the pipeline and 32 for the reorder store
     - Cycles 2 to 70 after each record_go (2 to 86 at two lanes), and from
       the second cycle after rst_half_n falls to the second after it rises.
   * - Moments (moment_accumulator)
     - activity enable, four bank gates
     - Cycles 2 to 33 after each record_go, and in reset as for the FFT.
       moment_dc and moment_power load only on their own copy strobe,
       inside this window.
   * - cross_power (top)
     - unit clock_gate, clk_half
     - While a bin is valid at its input or in one of its four stages, in the
       cycle that ends a window, and in the transform reset.
   * - fit_engine (top)
     - unit clock_gate, clk_quarter
     - While the fit is not idle, in the cycle that takes a request, in the
       cycle that hands over its report, and in reset.
   * - packet_port stream input (top)
     - two inferred bank gates, clk_fast
     - In the cycles that load a landing entry.

At records every 16 cycles the FFT and moments never close. The FFT's
enable stays open eight cycles past the last bin, so that its pipeline has
settled when it closes.

The partition's outputs follow from these enables. They are fixed as below
outside the reset sequence and the four cycles after rst_half_n rises.

- bin_valid is high exactly in cycles 47 to 62 of each record taken (47 to
  78 at two lanes), unless a reset comes between, and low otherwise.
- In bin cycle j, bin_index is 2j (j at two lanes), and bin_slot, bin_set,
  bin_first and bin_last carry the command of the record's record_go.
- bin_index and bin_data change only in bin cycles and in the cycle after a
  record's last bin. After a reset they may also change between the next
  record_go and its first bin, because a reset shorter than the FFT's
  pipeline leaves it unsettled.
- bin_slot, bin_set, bin_first and bin_last change only in a record's first
  bin cycle.
- moment_dc and moment_power change only in cycle 23 after the record_go
  of a window's last record (record_last high), and in reset, which clears
  them.

The design meets every rule of this section. The rules at the partition's
pins are checked by the partition's own testbench, and the units' enables
by separate runs of the top's testbench (integration notes, sections 10
and 11).

7 FFT arithmetic
================

7.1 Transform
-------------

The FFT computes bins 1 to 32 of the 64-point DFT of a record
x[0..63] of 8-bit signed samples. Every step below is bit-exact. Sums and
products are exact integers, and the only roundings are the ones written.

Twiddles and the rounded product::

   round(v)       nearest integer, ties away from zero
   Q(a)           = (C, S) with C = round(16384 cos a), S = round(16384 sin a)
                  the twiddle value is C - jS, that is exp(-ja)
   v (a + jb) times twiddle (C, S), rounded:
     re = floor((a*C + b*S + 8192) / 16384)
     im = floor((b*C - a*S + 8192) / 16384)
   (exact integer sums, arithmetic shift right by 14)

32-point radix-2^2 decimation in frequency on z[n] = x[2n] + j x[2n+1],
n = 0..31, with n = 16 n1 + 8 n2 + n3 and k = k1 + 2 k2 + 4 k3
(k1, k2, n1 and n2 in {0, 1}, k3 and n3 in 0..7)::

   A[k1][n2][n3] = z[8 n2 + n3] + (-1)^k1 z[16 + 8 n2 + n3]                  exact
   B[k1][k2][n3] = A[k1][0][n3] + (-j)^k1 (-1)^k2 A[k1][1][n3]                exact
   C[k1][k2][n3] = B[k1][k2][n3] times Q(2 pi n3 (k1 + 2 k2) / 32), rounded

   8-point transform over n3 for each (k1, k2), n3 = 4 m1 + 2 m2 + m3,
   k3 = q1 + 2 q2 + 4 q3, C[n3] short for C[k1][k2][n3]:
   D[q1][m2][m3] = C[2 m2 + m3] + (-1)^q1 C[4 + 2 m2 + m3]                    exact
   E[q1][q2][m3] = D[q1][0][m3] + (-j)^q1 (-1)^q2 D[q1][1][m3]                exact
   F[q1][q2][m3] = E[q1][q2][m3] times Q(2 pi m3 (q1 + 2 q2) / 8), rounded
   Z[k1 + 2 k2 + 4 (q1 + 2 q2 + 4 q3)] = F[q1][q2][0] + (-1)^q3 F[q1][q2][1]  exact

The product by Q(0) is exact and can be left out. In the 8-point stage only
the exponents 1 and 3 round.

Split stage, for k = 1 to 32, with Z[32] meaning Z[0] and conj the complex
conjugate::

   E_k  = Z[k] + conj(Z[32 - k])                                             exact
   O_k  = Z[k] - conj(Z[32 - k])                                             exact
   V_k  = round(-16384 sin(2 pi k / 64)) + j round(-16384 cos(2 pi k / 64))
   P_k  = O_k V_k                                                            exact
   X[k] = floor((16384 E_k + P_k + 16384) / 32768)   real and imaginary parts apart

The real and imaginary parts of X[k] fit 14 bits signed, and no intermediate
value overflows. X[k] is within a few units of the exact DFT bin
sum x[n] exp(-j 2 pi k n / 64).

7.2 Bin words
-------------

At P = 4 the bins leave in 16 cycles, two a cycle, packed as shown in the
following table for cycle j.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bin_data bits
     - Value
   * - [13:0]
     - Re X[2j+1]
   * - [27:14]
     - Im X[2j+1]
   * - [41:28]
     - Re X[2j+2]
   * - [55:42]
     - Im X[2j+2]

8 Moments
=========

Each partition forms the following sums, bit-exactly, for its tributary::

   per record:  s1 = sum x[n]                       14 bits signed
                s2 = sum x[n]^2                     21 bits unsigned
                ac = 64 s2 - s1 s1                  27 bits unsigned, never negative
   per window:  dc_sum    = sum of s1 over every record         26 bits signed
                power_sum = sum of ac over the records
                            that came with record_power = 1     39 bits unsigned

The record with record_first restarts both sums with its own values. After the
record with record_last, dc_sum is copied to moment_dc and power_sum to
moment_power (section 6.3). The widths hold the longest window (4,095 records)
without overflow.

9 Cross-power and bank words
============================

9.1 Products
------------

cross_power takes the command fields (slot, set, first, last, index, valid)
from u_tributary_xi and the bin words of all four partitions. For each bin of a
record it multiplies the slot's pair (a, b) from section 5.2::

   S  = Xa conj(Xb)
   re = ar br + ai bi        exact, 29 bits signed
   im = ai br - ar bi        exact, 29 bits signed

Each part p is then shifted by the window's product shift sh (0 to 15) with
rounding::

   t = p                                  if sh = 0
   t = floor((p + 2^(sh-1)) / 2^sh)       otherwise

9.2 Accumulation
----------------

The banks are u_bank_S_P, where S is the bank set (0 or 1) and P the bin
parity (1 odd, 0 even). Bin 2j+1 of a record goes to parity bank 1 and bin 2j+2
to parity bank 0, both at address slot x 16 + j in the set of the record's
window. The bank word layout is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word bits
     - Value
   * - [31:0]
     - real part, 32 bits signed
   * - [63:32]
     - imaginary part, 32 bits signed

The first record of each slot in a window (records 0, 1 and 2) writes sat32(t)
without reading the bank. Every later record writes sat32(old + t), where old
is the word read from the same address. sat32 limits each part to
[-2^31, 2^31 - 1]. A part that saturates sets the window's overflow flag,
which the window's first record clears and which reaches the report's status
word. Addresses 48 to 63 are never used.

9.3 Bank access
---------------

Each bank has one read port and one write port on clk_half. A read and a write
of one address in the same cycle return the old word. cross_power's
read-modify-write of an address takes fewer than 16 clk_half cycles and every
address is written once a record, so a read never meets a pending write to its
address and no forwarding is needed. A testbench assertion checks this. The
fit engine reads only the set that it owns, which cross_power never writes.
The banks are not cleared by any reset.

10 Fit arithmetic
=================

The fit engine works on exact integers. A division or square root takes the
floor of the magnitudes and then applies the sign, which is truncation toward
zero and is written trunc. sat16 limits a value to the range of its 16-bit
field, [-32768, 32767] when signed and [0, 65535] when unsigned. N is the
window's record count after the limit of section 5.3, and PI, PQ, dc_sum are
the moments of section 8 copied when the fit engine took the window.

10.1 DC
-------

For each tributary t::

   dc_t = sat16( trunc(dc_sum_t * 4 / N) )        signed Q7.8 in sample units

This is dc_sum / (64 N) scaled by 256.

10.2 Amplitude and quadrature
-----------------------------

The estimates follow Research on IQ imbalance estimation algorithm based on
GSOP, section 2.2, equations (5) and (10), with the correlation taken from
the summed cross-power of the same records. For polarization X the pair is
(XI, XQ) on slot 0, and for Y it is (YI, YQ) on slot 1. PI and PQ are the
power sums of the I and Q tributary::

   valid = (PI != 0) and (PQ != 0)

   alpha: if PI = 0 then alpha = 0
          else r = floor(PQ * 2^28 / PI), alpha = min(floor(sqrt(r)), 65535)
                                                  unsigned Q2.14

   rho      = 2 * (sum of Re S[k] for k = 1..31) + Re S[32]
              (Re S[k] is the real part of the slot's bank word of bin k)
   rho_full = rho * 2^sh                          sh = the window's product shift
   g        = floor(sqrt(PI * PQ))
   sin      = 0                                   if g = 0
   sin      = sat16( trunc(rho_full * 2^15 / g) ) otherwise, signed Q1.15

A value whose valid bit is 0 is reported as 0.

10.3 Skew
---------

Skew is computed only for a calibration window. Otherwise the three skew
values are 0 and their valid bits 0. For each slot s the words S[k] = (re, im)
of bins k = 1 to 31 go through a CORDIC in vectoring mode on 34-bit signed
values, with z an angle in units of 2^-16 turn kept modulo 2^16::

   x = re, y = im
   if x < 0:  x = -x, y = -y, z = 32768    else z = 0
   for i = 0..15:
      if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
      else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   (>> is an arithmetic shift, and both updates use the old x and y)
   m_k = x                    magnitude, unsigned
   p_k = z                    phase, as a signed 16-bit value

A[i] = round(atan(2^-i) / (2 pi) x 65536), whose values are given in the
following table.

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

Bin 32 never enters the line. The included bins, their weights and the line
are::

   M        = max of m_k over k = 1..31
   included = the bins k in 1..31 with m_k >= (M >> threshold_shift) and m_k > 0
   sh_w     = max(0, bitlength(M) - 16)
   w_k      = m_k >> sh_w                          16 bits

   unwrap over the included bins in increasing k:
      first included bin:  u_k = p_k
      every later one:     d = (p_k - p_prev) mod 2^16, taken as signed 16-bit
                           u_k = u_prev + d
      (p_prev and u_prev are those of the previous included bin)

   Sw  = sum w_k          Sk  = sum w_k k        Skk = sum w_k k^2
   Su  = sum w_k u_k      Sku = sum w_k k u_k
   num = Sw Sku - Sk Su
   den = Sw Skk - Sk^2

   if fewer than 2 bins are included, or den = 0:  skew = 0, valid = 0
   else:  skew = sat16( trunc(num / (4 den)) ),    valid = 1

num / den is the slope in 2^-16 turn per bin, and the skew in sample periods is
64 times the slope in turns, so the value is signed Q8.8 in sample periods.
Slot 0 gives skew_xq_xi, slot 1 skew_yq_yi and slot 2 skew_yi_xi. Note that a
positive value means that the first-named tributary lags the second, since
S = Xa conj(Xb) turns with positive slope when b is delayed.

10.4 Status
-----------

The overflow and calibration bits of the status word are those of the window.
The bits of the status word are given in section 11.6.

11 Packet port
==============

11.1 Streams
------------

Configuration arrives on cfg_valid, cfg_data and cfg_ready, and reports leave
on rpt_valid, rpt_data and rpt_ready. A word moves on a clk_fast edge at which
valid and ready are both high. A sender keeps valid high and the word unchanged
until it is taken, and the block does so on rpt_valid and rpt_data. valid may
be low between the words of one packet, and cfg_ready may be low in any cycle.
cfg_ready is 0 while the packet decoder is in reset, and rpt_valid is 0 while
the report stream is in reset.

11.2 Packets
------------

A packet is a header word followed by its payload words. The header fields
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [31:24]
     - type
     - packet type
   * - [23:16]
     - length
     - payload words, 0 to 255
   * - [15:0]
     - tag
     - register address, or window number in a report

The packet types are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Type
     - Name
     - Stream
     - Use
   * - 0x01
     - WRITE
     - cfg
     - tag is the first register address and length = n >= 1. The n payload
       words are written to addresses tag, tag+1, and so on, modulo 2^16.
   * - 0x02
     - READ
     - cfg
     - tag is the first register address and length = 1. Bits [7:0] of the
       payload word give the count c of registers, and 0 reads as 1.
   * - 0x82
     - READ_DATA
     - rpt
     - answer to a READ. tag is the address, length = c, and the payload holds
       the registers from tag on.
   * - 0x80
     - WINDOW_REPORT
     - rpt
     - result of a window, length = 12 (section 11.5)

Packets are executed in the order they arrive, so a READ returns what earlier
WRITE packets wrote. A packet of any other type, and a WRITE or READ of
length 0, is consumed with its length words and dropped, and counts in
STATUS.bad_packets. A READ with more than one payload word is answered from
its first word. A write to a read-only or unmapped address is ignored, and a
read of an unmapped address returns 0. Read addresses also count modulo
2^16.

11.3 Registers
--------------

The registers are 32-bit words on clk_quarter. They are listed in the following
table. Bits not named read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 18 50

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4E464531
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - run, calibration and soft resets
   * - 0x02
     - WINDOW
     - RW
     - 0x03000003
     - window parameters
   * - 0x03
     - STATUS
     - RO
     - 0x00000000
     - counters and state
   * - 0x04
     - WINDOWS
     - RO
     - 0x00000000
     - tag of the last window report

The CONTROL fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - run
     - record-starts are accepted while 1
   * - [1]
     - calibration
     - windows that open while 1 are calibration windows
   * - [2]
     - capture_reset
     - the capture path is held in reset while 1
   * - [3]
     - transform_reset
     - the transform path is held in reset while 1
   * - [4]
     - fit_reset
     - the fit path is held in reset while 1

The WINDOW fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [11:0]
     - records
     - 3
     - records per window N, values below 3 act as 3; reads back as written
   * - [19:16]
     - product_shift
     - 0
     - shift of the cross-power products (section 9.1)
   * - [27:24]
     - threshold_shift
     - 3
     - bins below M >> threshold_shift get no weight (section 10.3)

The STATUS fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - dropped
     - ignored record-starts, saturating at 65535, cleared only by rst_n; a
       READ whose last word is taken after an ignored record-start counts it
   * - [23:16]
     - bad_packets
     - dropped configuration packets, saturating at 255, cleared only by rst_n
   * - [24]
     - fit_busy
     - the fit engine owns a bank set
   * - [25]
     - window_open
     - a window has had its first record and has not closed

WINDOWS[15:0] holds the tag of the last window report that was begun, and the
other bits read 0.

11.4 Report order
-----------------

Packets on the report stream never interleave. A packet that becomes ready
while another is being sent waits for it. If a read answer and a window
report become ready in the same cycle, the window report goes first. While a
read answer waits for the stream, the decoder may hold cfg_ready low.

11.5 Window report
------------------

A window report has type 0x80, length 12 and the window number as its tag. The
n-th window report begun after rst_n carries tag n modulo 2^16, and WINDOWS
shows it. Its payload words are listed in the following table. Narrower values
are sign-extended when signed and zero-extended when unsigned.

.. list-table::
   :header-rows: 1
   :widths: 10 22 28 40

   * - Word
     - Field
     - Format
     - Source
   * - 0
     - dc_xi
     - signed Q7.8, sample units
     - section 10.1
   * - 1
     - dc_xq
     - signed Q7.8, sample units
     - section 10.1
   * - 2
     - dc_yi
     - signed Q7.8, sample units
     - section 10.1
   * - 3
     - dc_yq
     - signed Q7.8, sample units
     - section 10.1
   * - 4
     - alpha_x
     - unsigned Q2.14
     - section 10.2
   * - 5
     - alpha_y
     - unsigned Q2.14
     - section 10.2
   * - 6
     - sin_theta_x
     - signed Q1.15
     - section 10.2
   * - 7
     - sin_theta_y
     - signed Q1.15
     - section 10.2
   * - 8
     - skew_xq_xi
     - signed Q8.8, sample periods
     - section 10.3, slot 0
   * - 9
     - skew_yq_yi
     - signed Q8.8, sample periods
     - section 10.3, slot 1
   * - 10
     - skew_yi_xi
     - signed Q8.8, sample periods
     - section 10.3, slot 2
   * - 11
     - status
     - section 11.6
     - the window and the fit

11.6 Status word
----------------

The last payload word of a window report is the status word. Its bits are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bits
     - Field
     - Meaning
   * - [0]
     - x_valid
     - alpha_x and sin_theta_x are valid
   * - [1]
     - y_valid
     - alpha_y and sin_theta_y are valid
   * - [2]
     - skew_xq_xi valid
     -
   * - [3]
     - skew_yq_yi valid
     -
   * - [4]
     - skew_yi_xi valid
     -
   * - [5]
     - overflow
     - a bank word of the window saturated
   * - [6]
     - abort
     - the fit path was reset before this report left the report builder
       (section 13.2)
   * - [7]
     - calibration
     - the window was a calibration window
   * - [11:8]
     - product_shift
     - the window's product shift
   * - [15:12]
     - threshold_shift
     - the window's threshold shift
   * - [27:16]
     - records
     - the window's record count N, after the limit of section 5.3
   * - [31:28]
     -
     - 0

12 Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Record-start while tap_hold is high
     - Ignored and counted (section 4.2).
   * - Record-start in the two cycles after an accepted record-start
     - Ignored and counted, because that capture is in progress.
   * - Record-start in the three cycles before tap_hold rises for a run change
       or a path reset
     - The order is free. The record-start is accepted or ignored and counted
       (section 4.2).
   * - Bank read and write of one address in the same cycle
     - The read returns the old word. It does not occur in operation, since
       each address is written once a record and the read-modify-write takes
       fewer than 16 clk_half cycles.
   * - Write to WINDOW or CONTROL.calibration while a window is open
     - Applies from the next window. A write that reaches the register in the
       cycle in which a window opens may apply to that window or the next, and
       the window's status word shows the values used.
   * - Write to CONTROL.run while a window is open
     - Applies to later record-starts. The open window continues with the
       records already captured and resumes when run returns to 1.
   * - Soft reset during a configuration packet
     - No effect on the packet. The decoder and the registers take rst_n
       only, and the rest of the packet is executed in order.
   * - Fit reset during a window report or a read answer
     - A window report is finished. Its words still in the report builder
       are 0 and its status word is abort alone; a report that has wholly
       left the report builder is sent whole and true (section 13.2). A read
       answer is finished normally.
   * - Report back-pressure (rpt_ready low)
     - The word on rpt_data waits unchanged. The fit engine keeps its set, the
       last record of the next window waits, and tap_hold rises once the
       buffers are full. No captured record or result is lost, and operation
       resumes when rpt_ready returns.
   * - A window that would close while the fit engine is busy
     - Does not occur. Its last record waits until the fit engine has released
       the previous window (section 5.3).
   * - Read answer and window report ready in the same cycle
     - The window report goes first, and the read answer follows it.
   * - READ of STATUS while a counter changes
     - The order is free. The answer holds the value of one clk_quarter cycle.

13 Resets
=========

13.1 Reset sources
------------------

rst_n resets the whole block. It is asserted asynchronously and released
inside the block in a fixed order, so the divided clock domains have been
reset by their own clock edges before the clk_fast logic leaves reset. Three
soft resets, applied through CONTROL while their bit is 1, each reset one path:

* the capture path, which is tap capture and the scheduler's clk_fast side,
* the transform path, which is the four partitions, cross_power and the
  scheduler's clk_half side,
* the fit path, which is the fit engine and, between packets, the report
  builder.

A soft reset never reaches the divider, the reset synchronizers, the stream
registers, the stream crossing buffers, the packet decoder or the registers,
so clocks and configuration keep working through it. No port accepts a
transfer while the logic behind it is in reset. tap_hold is high while rst_n
is low or the capture or transform path is in reset, and cfg_ready and
rpt_valid are 0 while rst_n is low. These outputs take their reset values
within four clk_fast cycles after rst_n falls, with clk_fast running.

13.2 Effects
------------

The effect of each reset applied alone is given in the following table.
Resets applied together give each item the outcome of one of them.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Item
     - rst_n
     - Capture reset
     - Transform reset
     - Fit reset
   * - Record in capture
     - lost
     - abandoned, its buffer stays free
     - abandoned, its buffer stays free
     - captured
   * - Records captured and not yet transformed
     - lost
     - lost
     - discarded
     - kept
   * - Record being transformed
     - lost
     - finished, and its buffer is reused only afterwards
     - discarded
     - finished
   * - Open window
     - lost
     - stays open and continues with later records
     - discarded and never reported
     - stays open
   * - Closed window not yet taken by the fit engine
     - lost
     - kept
     - discarded
     - kept, fitted after the reset ends
   * - Window owned by the fit engine
     - lost
     - fitted and reported
     - fitted and reported
     - fit abandoned, set released
   * - Window report not yet begun
     - lost
     - sent
     - sent
     - cancelled, takes no tag
   * - Window report being sent
     - cut off, rpt_valid falls
     - sent
     - sent
     - finished: words still in the report builder are 0 and the status
       word is abort alone; sent whole and true once it has left the builder
   * - Read answer and configuration packet
     - lost
     - unaffected
     - unaffected
     - unaffected
   * - Registers and counters
     - reset values
     - unchanged
     - unchanged
     - unchanged

A window report that a fit reset reaches while it is being sent keeps its
framing. The fit reset zeroes only the words still in the report builder and
then makes the status word 0x00000040 (abort alone). A report that has wholly
left the builder is sent whole and true, with its true status word. A word
already offered on rpt_data is never withdrawn by a soft reset.

Buffers and sets change hands by levels, and each reset clears only its own
side. After a capture reset a buffer that the transform path is reading stays
with it until the read is over. After a transform reset both buffers are
free. A fit reset releases the set that the fit engine owned, and a window
may then open in it.

After a transform reset the next window starts with record index 0, in a set
that the fit engine does not own, and it is made of records whose
record-starts are accepted after the reset. A window that closes while the fit
path is held in reset waits and is fitted and reported after the reset ends.

13.3 End of a reset
-------------------

After rst_n rises, cfg_ready rises within 128 clk_fast cycles and the
configuration word offered in that cycle is taken. tap_hold stays high until
CONTROL.run is written to 1. After a soft reset bit returns to 0 the path
leaves reset within a few cycles. A record-start in the first cycle in which
tap_hold is low is accepted, and a configuration packet is taken throughout.
rst_n must be held low for at least 16 clk_fast cycles with clk_fast running.
In scan mode the reset synchronizers are held released and rst_n has no
effect.

14 Figures
==========

The latencies and rates that a testbench checks are listed in the following
table, each with where it comes from.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Figure
     - Value
     - Source
   * - tap_hold answer to an accepted record-start
     - 3 clk_fast cycles at most
     - section 4.2
   * - Record interval per tributary
     - 16 clk_half cycles (P = 4)
     - the sustained workload prints record_cycles and fft_lanes
   * - record_go to first bin
     - 47 clk_half cycles, the same in the four partitions
     - measured on the RTL, from record_go at the partition port to the first
       bin_valid
   * - record_go to moment copy
     - 23 clk_half cycles, moments changed in cycle 23 after record_go
     - section 6.6, for the last record of a window
   * - Fit cycle count, plain window
     - 345 + 2 x product_shift clk_quarter cycles
     - measured on the RTL, from taking a request to result_valid
   * - Fit cycle count, calibration window
     - 2,163 + 2 x product_shift + 7 n clk_quarter cycles, up to 2,214
     - as above, with n (0 to 3) the slots whose bin 31 passes the threshold
   * - Release of the set after the result
     - about 16 clk_quarter cycles
     - measured on the RTL, with rpt_ready high
   * - Window report after its last record-start
     - about 8,960 clk_fast cycles for a calibration window
     - bench run test=workload
   * - rst_n release to cfg_ready
     - 128 clk_fast cycles at most
     - section 13.3
