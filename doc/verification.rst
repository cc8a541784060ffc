Verification
============

Pasilla-CHZ is verified against a bit-exact NumPy model of the specification
(``model/pasilla_chz_model.py``). The model writes stimulus and expected output
beats for every testbench run into ``tests/cases`` (``model/gen_vectors.py``,
fixed seeds, regenerated and compared in CI). The self-checking top-level
testbench ``tb/pasilla_chz_tb.sv`` drives the stimulus cycle by cycle, compares
every output beat per channel tag with the expected beats, and measures the
figures that the specification's limits name. It was written from the
specification and the interface description, without the RTL's internals.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained input, all channels on, both sub-bank slots on, Farrow rates
       of 1.0 on some channels and fractional on others; prints the figures
   * - ``config``
     - Every register, packets straddling a boundary, two packets before one
       boundary, ``tlast`` just before and just after the completing sample,
       unused addresses, packets spread between samples
   * - ``fresh``
     - Enables toggled on consecutive boundaries, slots assigned, released and
       re-pointed, a slot whose channel is disabled
   * - ``fullscale``
     - The full-scale Farrow case with gains 0.5, 1.0 and 8.0, gain 0xFFF,
       saturation, and full-range noise chosen to hit the twiddle rounding
       near its ties
   * - ``rate_limits``
     - Rates just below 16, 15.5, exactly 1.0, and below 1.0
   * - ``slot_b``
     - Slot B alone, slot B naming the channel of an enabled slot A, slot A
       released, and a slot re-pointed with a new gain just after a sub-frame
   * - ``reset``
     - Reset with no traffic, in mid-traffic for exactly 64 cycles, beats in
       the first cycle after reset, defaults after reset, a reset while the
       sub-bank FFT delivers, and the same input repeated after two resets
       with identical output timing
   * - ``reset_edges``
     - Four resets of exactly 64 cycles. The first starts from a random
       state, the second cuts sustained traffic on both slots together with
       a committed packet and a staged write, and the input after both is
       the same, with identical output timing. The third and fourth ignore a
       beat in their last cycle and accept a sample or a configuration beat
       in the first cycle after them, and the fourth comes in the cycle after
       an accepted sample
   * - ``spacing``
     - Sample beats closer than four cycles, irregular gaps, configuration
       beats in every free cycle
   * - ``random``
     - Random packets and traffic over the whole rate range, with Farrow
       roundings near their ties
   * - ``review``
     - The five cases of the second plan review (doc/design_review.rst,
       findings 14 to 18): single tones per tag, sub-channel tones, a slot
       re-pointed and a channel disabled under its slot, a clipped square
       wave at gains 1.0 and 0.5, and a packet and an impulse in the first
       cycles after reset. ``tests/review/check_review.py`` also judges its
       beats against a floating-point reference written from the
       specification, without the model

Every reset in the vectors lasts exactly the specification's minimum of 64
cycles, and the testbench fails a run with a shorter one. The reset cases are
covered as follows.

* A reset in mid-traffic is the second reset of ``reset_edges`` (cycle
  1384). It is followed by idle cycles, and the testbench compares the output
  after it with the model and, cycle by cycle, with the output after the
  first reset. The resets of ``reset`` at cycles 1300 and 2132 and of
  ``random`` at cycle 1900 also fall into traffic.
* A beat in the first cycle after a reset is accepted in ``reset_edges`` (a
  sample at cycle 2832 and a gain write at cycle 3533, each after a beat in
  the last reset cycle that must be ignored), in ``reset`` (cycles 1364 and
  2356) and in ``review`` (cycle 64).
* The first reset of ``reset_edges`` starts from a random state. The
  simulator sets every register and memory word at random
  (``+verilator+rand+reset+2``), and the testbench then drives 2,000 cycles of
  random samples and configuration writes from the seed that it prints
  (``+seed``). The output is compared with the model from six cycles after
  ``rst_n`` falls. The run fails unless all its resets last exactly 64 cycles
  and the random traffic gave output beats.
* Sign-off's gate-level simulation runs every testbench run, ``reset`` and
  ``reset_edges`` included, on the synthesized and the final netlist, each
  from three random starts and from all ones.

In the workload run the testbench measures 32 cycles between the first output
beats of consecutive frames, a latency of 134 cycles, no dropped beats and at
most 479 output beats in any 1,000 cycles (``signoff run --only bench``, the
figures ``bench_*``).

Coverage and mutants
--------------------

The eleven runs cover every line and branch of the RTL (867 lines, 381
branches, ``signoff run --only coverage`` on the RTL with the one-hot read
select; coverage is also part of CI).
Sign-off's mutant check (``signoff run signoff/pasilla_chz.toml --only
mutants``) catches 30 of the 30 drawn mutants and 19 of the 20 control mutants
with the default draw, and two more control mutants are proved equivalent by
the tool. With the second draw (``--seed 2`` on the command line) it catches
26 of 30 and 16 of 20, and proves one more equivalent. These figures count the
top-level testbench runs alone, so the unit tests, assertions and proofs below
do not change them. Each survivor is answered under ``tests/unit``:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - What answers it
   * - default, 101
     - ``tap_stage.v``: ``valid_products`` inverted in the clock-gate enable
     - Proved equivalent under the slot rule (``tap_gate.sby``, tasks
       ``mutant`` and ``buffer``). The rule, which the sample buffer is proved
       to keep, says that ``slot_valid`` is low after a reset cycle, a run
       that starts without reset lasts two cycles or more, and a Q slot
       directly follows its I slot. Task ``unruled`` drops the rule and fails
   * - 2, 8
     - ``sub_filter.v``: ``partial_low[0]`` inverted
     - Proved equivalent with the Yosys equivalence check
       (``filter-low-bit``), because the bit only reaches the dropped bit 0
       of the product. The same check fails with bit 2 inverted
   * - 2, 14
     - ``farrow_stage.v``: ``x_quotient[16]`` inverted in a carry of the
       ``y`` multiplier
     - ``farrow_tb`` asserts the Lagrange bound of 245,760 on ``6b + H0`` in
       every cycle, which keeps bits 18 and 19 equal to the sign (peak
       244,822 in the unit run)
   * - 2, 22
     - ``sub_ram.v``: write clock of ``sub_ram[0]`` inverted
     - ``subbank_tb`` asserts that no cycle reads and writes one address of
       either register file
   * - 2, 24
     - ``tap_ram.v``: read enable of ``tap_ram[4]`` stuck at 1
     - Proved equivalent under the slot rule (``tap_gate.sby``, task
       ``read_enable``)
   * - 2, 96
     - ``farrow_stage.v``: ``history_second`` without reset
     - ``farrow_tb`` asserts that a beat that is not fresh reads only history
       words written since the reset. The specification's minimum reset
       clears ``history_second`` at the second reset edge
   * - 2, 97
     - ``sub_filter.v``: reset dropped from the gate of sample entry 5
     - ``subbank_tb`` asserts that a filter multiplies only sample entries
       written since the reset
   * - 2, 99
     - ``output_merge.v``: reset dropped from the gate of queue entry 8
     - ``merge_tb`` asserts that the queue pops only entries written since
       the reset. An unwritten entry otherwise reaches ``m_axis_tdata`` only
       while ``m_axis_tvalid`` is low
   * - 2, 102
     - ``fft16.v``: ``read_enable`` high in every cycle of a read
     - Caught by the FFT unit test (``make -C tests/unit/fft16 fft16``),
       which reports each extra read
   * - default on release 1.1, 14
     - ``clock_gate.v``: clock input of the gate cell inverted
     - ``clock_gate_tb`` (``make -C tests/unit/gates clock-gate``) asserts
       that every rising edge of ``gated_clock`` falls at a rising edge of
       ``clk``, that ``gated_clock`` is low while ``clk`` is low, and that a
       cycle pulses exactly when ``enable | scan_en`` was latched high

Each assertion was seen to fail once on a faulty copy of the RTL
(``tests/cases/mutant_*.patch``, target ``faulty`` of each unit folder). Each
survivor was also applied by hand to a copy of the RTL and its unit test run
again: mutant 102 and the inverted clock input fail, and the others pass, as
their equivalence predicts.
The proof of mutant 101 covers tap stage 0. That a later stage ignores the
slot fields of cycles without a slot was not proved, because the property
solver did not finish within 20 minutes. It rests on the front-end unit test,
which passes with the mutant in every stage and asserts the slot rule at
every stage input.

Register-file equivalence
-------------------------

The Farrow history register file (48 words of 32 bits, three read ports, two
write ports) registers a one-hot word select for each read port, one copy
for each byte slice of the words, where the register file of the RTL freeze
registered the binary read address. A formal
check proves the two equal at their ports (``make equiv``). Both are driven
with the same inputs, and because neither has a reset, the check starts them
from any state in which they hold the same words. The read data of all three
ports are then equal in every cycle from the second clock edge on. The proof
assumes read addresses 0 to 47. The Farrow stage reads three times the
channel number plus an offset of 0 to 2 for every beat, so it issues no other
address once its first beat has loaded the address registers. At addresses 48
to 63 the frozen register file's read is undefined and the new one reads 0.

The proof is complete, not bounded. ABC's PDR engine under SymbiYosys finds
the inductive invariant itself and passes in 157 s on one thread. A copy
with one faulty select copy (address 29 of read port 1 selects word 30 in
byte slice 2 only) is rejected in 70 s, with a counterexample whose read data
differ at the second clock edge.

Unit tests
----------

Each RTL unit has its own test under ``tests/unit`` (``make unit``), written
by the unit's designer and checked against the specification's formulas, with
deliberately broken copies of the RTL used once to show that each test fails.
These tests are not part of CI.

Own checks
----------

What the sign-off command does not measure is checked by the scripts in
``scripts/`` (``make checks``, described in ``scripts/README.rst``): the scan
shift through all eight chains, the four-state reset simulation, the register
file's area share and one-cycle read slack, the SLVT share, utilization and
outline, and clock-pin slew. Each was seen to fail once on a bad input
(``make test-checks``).
