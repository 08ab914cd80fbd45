.. ----------------------------------------------------------------------
.. 026_partition_replay.rst
.. Partition pin replay from the bench runs, run 090
.. ----------------------------------------------------------------------

====================================
Run 090: partition pin replay files
====================================

1 Capture
=========

The partition's own testbench replays, on the partition's pins, every run of
the top-level testbench. ``scripts/partition_replay.py`` simulates the nine
runs on the RTL with ``tb/capture/partition_capture.sv`` bound into each
``tributary``, four runs at a time with one thread each, under the
sign-off's plusargs (``+test=CASE +period_ns=0.888889``). The capture
records the clk_fast pins at every rising edge of the partition's clk_fast
pin and the clk_half pins at every rising edge of its clk_half pin, and
compares each sample with the boundary register one edge later. The
generator writes ``tests/partition/replay/CASE.COPY.hex``, 36 files of
939,564 bytes in all, and refuses a run without BENCH PASS, a clk_half
out of its parity while rst_half_n is high, a half_phase off its rule while
a reset is high, an unknown pin after both resets have been high, and a run
length that differs from the bench's own cycle count.

The commands were:

.. code-block:: text

   make partition-replay-update
   make partition-replay
   make check-partition-replay-faults

``make partition-replay`` took 31.3 s (simulator runs of 1.0 to 2.2 s, the
rest reading the captures) and ``make check-partition-replay-faults`` 4.0
s. The copies of one run have the same counts, so one copy is given in the
following table. Every file has p = 1, and the reset columns give the falls
and rises of each reset at the pins.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 10 10 14 14 14

   * - Run
     - N
     - E
     - writes
     - record_go
     - rst_fast_n
     - rst_half_n
     - bytes (xi)
   * - workload
     - 18,682
     - 2,817
     - 2,048
     - 256
     - 0 / 1
     - 0 / 1
     - 93,176
   * - reset_port
     - 8,490
     - 290
     - 211
     - 25
     - 1 / 2
     - 1 / 2
     - 9,787
   * - reset_capture
     - 37,590
     - 416
     - 304
     - 37
     - 0 / 1
     - 0 / 1
     - 13,948
   * - reset_transform
     - 28,614
     - 334
     - 240
     - 29
     - 1 / 2
     - 1 / 2
     - 11,244
   * - reset_fit
     - 38,482
     - 327
     - 240
     - 30
     - 0 / 1
     - 0 / 1
     - 11,007
   * - windows
     - 26,482
     - 400
     - 296
     - 37
     - 0 / 1
     - 0 / 1
     - 13,414
   * - arithmetic
     - 68,798
     - 1,591
     - 1,168
     - 146
     - 0 / 1
     - 0 / 1
     - 52,720
   * - ports
     - 8,862
     - 221
     - 160
     - 20
     - 0 / 1
     - 0 / 1
     - 7,505
   * - gaps
     - 20,806
     - 663
     - 480
     - 60
     - 0 / 1
     - 0 / 1
     - 22,090

Unknown values appear only before the top's reset acts: half_phase in 2
cycles, the tap pins in 1 to 3 and the clk_half pins in 24, in every file.
half_phase differs from its rule in 13 cycles while both resets are low (24
in reset_port, which resets twice). No boundary register took another value
than its capture.

2 Findings
==========

The kit's cell models carry ```timescale 1ns/10ps``, which the simulator
applies to the files after them, so the bench's half period of 0.4444 ns
runs as 440 ps and clk_fast at 880 ps. With the models listed last the
clock runs at 888 ps, and the nine files of u_tributary_xi come out equal
byte for byte, since the bench counts cycles.

The bench draws part of its stimulus from the simulator's random
generator. With seed 2 the files of eight runs are equal to those of seed
1, and the records of reset_fit come two cycles later from cycle 18,900 on,
with the same N and the same data. The files hold seed 1, which their
comment lines name, and ``--seed`` selects another.

3 Fault checks
==============

Each check of the generator was seen to refuse a saved bad capture of
``tests/cases/replay_faults`` (the first 64 cycles of the ports run, with one
change), and the comparison a committed file with one bit flipped:

.. code-block:: text

   missing_capture: FAIL (missing file .../missing_capture/ports.xi.capture)
   unparsed_line: FAIL (.../ports.xi.capture:48: unparsed line 'F 30360 1 0100000 ...')
   simulator_error: FAIL (ports: the run did not end in BENCH PASS: simulator error: bin word 3 of record 0 differs)
   bench_fail: FAIL (ports: the run did not end in BENCH PASS: BENCH FAIL with 1 errors)
   cut_short: FAIL (.../ports.xi.capture: no closing line, so the run stopped early)
   unsorted: FAIL (ports.xi.capture:74: entries not sorted, cycle 46 after cycle 47)
   run_length: FAIL (ports.xi.capture: run length 64 differs from the testbench's 65 cycles)
   half_parity: FAIL (ports.xi.capture: clk_half held at the edge of cycle 48 with rst_half_n high, against parity 1)
   half_phase: FAIL (ports.xi.capture: half_phase is 0 in cycle 50 with a reset high, expected 1)
   unknown_after_reset: FAIL (ports.xi.capture: tap_word unknown in cycle 54, after both resets were high)
   register_mismatch: FAIL (ports.xi.capture: a boundary register took another value than the capture in 1 edges)
   not_an_edge: FAIL (ports.xi.capture:94: clk_fast sample at 50601 ps is not a rising clk_fast edge (880 ps period))
   flipped bit: FAIL (1 of 36 files differ from tests/partition/replay, first: ports.xi.hex: first difference at line 10: ...)

``make partition-replay`` itself failed once, after 26.8 s, with one bit
flipped in the committed ``windows.yq.hex`` (first difference at line 10),
and passed again on the restored file. A fault list with a wrong expected
message, and a bad capture listed as passing, each failed the fault target.
``signoff lock`` and ``signoff run signoff/nabeul_fem.toml --only lock``
pass.

4 Not checked
=============

The replay files were not run through the partition's testbench, which is
not yet in this branch. The capture binds to the partition's boundary
register names and runs on the RTL alone, not on netlists. Only the
simulator's seed 1 is committed, and the sign-off's own bench runs, in
another simulator, were not captured.
