Pasilla-CHZ specification
=========================

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path. It takes complex baseband samples at 307.2 MSps on an AXI4-Stream
input and delivers 16 channels of 19.2 MHz spacing at 38.4 MSps. Each channel
passes through its own Farrow fractional decimator, and up to two channels can
instead be split again into eight 4.8 MHz sub-channels at 9.6 MSps. The block
runs on one clock, ``clk``, at 1228.8 MHz, and is hardened as one flat level in
the ASAP7 PDK with eight SRAM macros.

This document is the reference for the RTL, the NumPy model in ``model/`` and
the testbench. Every width and rounding point below is normative: the model and
the RTL must agree bit for bit. The port-level behaviour that you need to
drive and check the block is collected in the interface description.

Data flow
---------

Samples enter at the west edge, are captured and broadcast to the first-bank
tap stages, and leave the 16-point FFT as one 16-channel frame every 32
cycles. A router sends each channel of each frame to exactly one place: it is
dropped when the channel is disabled, sent to the sub-bank when a sub-bank slot
names it, and sent to the Farrow stage otherwise. Farrow and sub-bank results
meet in the output merge, which applies the gain, rounds, saturates and drives
the output stream at the east edge.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Reset tree
     - ``reset_tree``
     - Registers ``rst_n`` at the pin and distributes it through a pipelined tree
   * - Input capture
     - ``input_capture``
     - Captures ``s_axis_*``, applies the sample spacing rule, decodes configuration beats
   * - Configuration
     - ``config_regs``
     - Staging, pending and active copies of the configuration registers
   * - Sample buffer
     - ``sample_buffer``
     - Holds the newest samples and broadcasts one per branch slot
   * - Tap stages
     - ``tap_stage`` (``TAPS`` copies)
     - One 16x18 multiplier and partial-sum adder per tap
   * - Tap RAMs
     - ``tap_ram`` (``TAPS`` copies)
     - Wrappers of the 32x46 macros that hold partial sums between stages
   * - FFT
     - ``fft16``
     - 16-point radix-2\ :sup:`2` single-path delay feedback FFT
   * - Router
     - ``channel_router``
     - Sends each channel to the Farrow stage, the sub-bank or nowhere
   * - Farrow stage
     - ``farrow_stage``, ``farrow_history``
     - Phase accumulators, cubic Lagrange interpolator, 48x32 3R2W register file
   * - Sub-bank
     - ``sub_bank``, ``sub_ram``, ``fft8``, ``fft8_twiddle``
     - Two 8-branch slots with their 64x64 macros and a shared 8-point FFT
   * - Output merge
     - ``output_merge``
     - Priority merge, 16-entry FIFO, gain, rounding, saturation, output register

Number formats and rounding
---------------------------

All data are two's-complement integers. Where this document gives a value a
scale, for example "in units of 2\ :sup:`-9` sample LSB", the integer stored in
hardware is the value divided by that unit.

Two operations are used throughout.

``rc(x, k)``
   Convergent rounding (round half to even) of the integer ``x`` divided by
   2\ :sup:`k`. With ``q = floor(x / 2^k)`` and ``r = x - q * 2^k``, the result
   is ``q + 1`` when ``r > 2^(k-1)``, ``q + (q mod 2)`` when ``r = 2^(k-1)``,
   and ``q`` otherwise. ``rc(x, 0) = x``.

``sat16(x)``
   Saturation of ``x`` to the range -32768 to 32767.

Complex values are written ``a + jb`` and every operation on them applies to
the real and the imaginary part separately, unless a complex product is
stated. ``floor(x / 2^k)`` is an arithmetic right shift.

Input stream
------------

A beat is a cycle in which ``s_axis_tvalid`` is 1 while the block is out of
reset (see Reset). A beat with ``s_axis_tuser`` = 0 is a sample beat: I in
``tdata[15:0]`` and Q in ``tdata[31:16]``, each a signed 16-bit integer. A beat
with ``s_axis_tuser`` = 1 is a configuration beat.

A sample beat is accepted when no sample beat was accepted in the three
previous cycles. A sample beat that comes fewer than four cycles after the
previous accepted sample beat is discarded, and it does not restart the
spacing. The first sample beat after reset is always accepted. Configuration
beats are accepted in any cycle and do not affect the spacing rule.
``s_axis_tlast`` is ignored on sample beats.

Accepted samples are numbered ``x[0], x[1], ...`` from the first one after
reset. Every sample ``x[n]`` with ``n < 0`` is zero. Eight samples make a
frame: frame ``m`` is completed by sample ``x[8m + 7]``, and the cycle in which
that sample beat arrives is the frame boundary of frame ``m``.

Configuration
-------------

A configuration beat carries a register address in ``tdata[31:24]`` and data
in ``tdata[23:0]``. Beats to other addresses write nothing, but their
``tlast`` still counts.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Register
     - Format
     - Reset value
   * - 0x00 to 0x0F
     - ``rate[n]``, Farrow rate word D of channel n
     - unsigned Q4.20 in [23:0]; a value below 1.0 (0x100000) acts as 1.0
     - 0x100000 (1.0)
   * - 0x10
     - ``enable``
     - channel n enabled when bit n is 1, [15:0]
     - 0xFFFF
   * - 0x11
     - ``slots``
     - slot A channel [3:0], slot A enable [4], slot B channel [11:8], slot B enable [12]
     - 0x000000
   * - 0x12
     - ``gain``
     - unsigned Q4.8 in [11:0]
     - 0x100 (1.0)

Bits that the format does not name have no effect. The registers cannot be
read back.

The configuration exists in three copies. A configuration beat writes its
register in the staging copy and marks that register as written. A
configuration beat with ``tlast`` = 1 first makes its own write, then copies
every marked register from staging into the pending copy and clears the marks.
At each frame boundary the pending copy is copied into the active copy, and
frame ``m`` is processed from end to end with the active copy of its own
boundary. A packet therefore applies from the first frame whose completing
sample beat arrives after the packet's ``tlast`` beat. A packet whose ``tlast``
has not arrived by a boundary waits for the following boundary as a whole, and
two packets completed before one boundary both apply at it, the later one
winning on a register that both wrote. A configuration beat and a frame
boundary cannot fall into the same cycle, because each is a beat of its own.

Slot B is ignored in a frame when slot A is enabled and names the same
channel. An enabled slot whose channel is disabled receives nothing.

First bank
----------

The first bank is a 16-branch polyphase filter bank with decimation 8. Its
prototype filter ``h[0 .. 16*TAPS-1]`` has 18-bit signed coefficients in units
of 2\ :sup:`-20`, designed by ``model/design_coefficients.py``, with a
sum of 1.0 (within rounding) and a largest branch sum of magnitudes
``max over p of sum over t of |h[p + 16t]|`` below 0.125. ``TAPS`` is 6.

With 96 taps under the branch bound, the prototype designed for ``TAPS`` = 6
has 1.48 dB of droop at 8 MHz, 23.5 dB of attenuation from 11.2 MHz and
42.7 dB in the band that aliases onto the channel at 38.4 MSps, as
``model/design_coefficients.py`` prints. The sub-bank prototype has 2.90 dB,
13.4 dB and 40.2 dB at the corresponding sub-bank frequencies. A sharper
channel edge needs more taps than the plan's range allows.

For frame ``m``, branch ``p`` (0 to 15) takes ``u_p[m] = x[8m + 7 - p]``, and
tap ``t`` (0 to ``TAPS``-1) computes the partial sum

.. code-block:: text

   s_t,p[m] = floor(h[p + 16t] * u_p[m] / 2^11) + s_t+1,p[m - 2]
   s_TAPS,p[m] = 0,   s_t,p[m] = 0 for m < 0

for I and Q alike. Partial sums are 23-bit values in units of 2\ :sup:`-9`
sample LSB, and the coefficient bound keeps them from overflowing. The branch
sum is ``v_p[m] = s_0,p[m]``. Stage ``t`` stores ``s_t`` in ``tap_ram[t]``,
where stage ``t-1`` reads it two frames later, and the FFT reads ``v`` from
``tap_ram[0]``. A stage adds zero in place of a partial sum that was not
written since reset, so the macros need no clearing.

FFT
---

Frame ``m`` enters the FFT rotated by eight branches on odd frames, with the
branch sums rounded to 18 bits in units of 2\ :sup:`-4` sample LSB:

.. code-block:: text

   V[n] = rc(v_((n + 8 * (m mod 2)) mod 16)[m], 5)        n = 0 .. 15

The bound on the coefficients keeps ``|V| < 2^16``. The FFT computes
``Y[k] = sum over n of V[n] exp(+j 2 pi n k / 16) / 16`` in four radix-2
stages, each followed by ``rc(., 1)``, and one twiddle multiply, in the
radix-2\ :sup:`2` decomposition below. Indices are ``n = 8 n1 + 4 n2 + n3`` and
``k = k1 + 2 k2 + 4 q1 + 8 q2``, with ``n1, n2, k1, k2, q1, q2`` in {0, 1} and
``n3`` in {0, 1, 2, 3}.

.. code-block:: text

   A[k1][n2][n3] = rc(V[4 n2 + n3] + (-1)^k1 * V[8 + 4 n2 + n3], 1)
   B[k1][k2][n3] = rc(A[k1][0][n3] + j^k1 * (-1)^k2 * A[k1][1][n3], 1)
   C[k1][k2][n3] = cmul(B[k1][k2][n3], T16[n3 * (k1 + 2 k2)])
   D[k1][k2][q1][b] = rc(C[k1][k2][b] + (-1)^q1 * C[k1][k2][2 + b], 1)      b in {0, 1}
   E[k1][k2][q1][q2] = rc(D[k1][k2][q1][0] + j^q1 * (-1)^q2 * D[k1][k2][q1][1], 1)
   Y[k1 + 2 k2 + 4 q1 + 8 q2] = E[k1][k2][q1][q2]

Multiplication by ``j`` maps ``a + jb`` to ``-b + ja`` exactly. The twiddle
table holds ``T16[e] = round(65536 cos(2 pi e / 16)) + j round(65536 sin(2 pi e
/ 16))`` for ``e`` = 0 to 9, 18-bit signed values in units of 2\ :sup:`-16`.
The complex product rounds each part once:

.. code-block:: text

   cmul(a + jb, c + js) = rc(a c - b s, 16) + j rc(a s + b c, 16)

Every stage result fits in 18 bits. The channel value is ``z_k[m] =
sat16(Y[k])`` in sample LSB. This is the only saturation ahead of the output:
a channel whose content exceeds a full-scale sinusoid, as a clipped square
wave's can (about 1.3 times full scale), leaves at the rail with its sign, and
a gain below 1.0 does not restore it. Channel ``k`` is centred at ``k`` x 19.2 MHz
(channels 8 to 15 at negative frequencies), and carries a fixed phase of
``2 pi 7 k / 16`` with respect to the band translated to zero frequency. The
FFT delivers the channels of a frame in bit-reversed order (0, 8, 4, 12, 2,
10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15), one every two cycles, and this order is
kept at the output within a frame.

Router
------

With the active copy of frame ``m``, channel ``k`` goes to:

1. nowhere, when ``enable[k]`` is 0;
2. slot A of the sub-bank, when slot A is enabled and names ``k``;
3. slot B, when slot B is enabled, names ``k`` and is not ignored;
4. the Farrow stage otherwise.

A channel is fresh in frame ``m`` when frame ``m-1`` did not send it to the
Farrow stage (in particular in the first frame after reset). A slot is fresh
in frame ``m`` when it receives a channel in frame ``m`` and in frame ``m-1``
received nothing or another channel.

Farrow stage
------------

Each channel ``k`` has a phase accumulator ``acc[k]``, unsigned Q4.20 in 24
bits, and a history of its last three samples. Let ``w[0], w[1], ...`` be the
samples ``z_k`` of the frames that send channel ``k`` to the Farrow stage,
numbered from its last fresh frame, with ``w[i] = 0`` for ``i < 0``. For the
sample ``w[i]`` of frame ``m``, with ``D = max(rate[k], 0x100000)`` from the
active copy of frame ``m``:

1. When the channel is fresh, ``acc[k]`` is first set to zero.
2. When ``acc[k] < 0x100000`` (integer part zero), an output is produced at
   ``mu = acc[k]`` (20-bit fraction, units of 2\ :sup:`-20`), and
   ``acc[k]`` becomes ``acc[k] + D - 0x100000``.
3. Otherwise no output is produced and ``acc[k]`` becomes ``acc[k] - 0x100000``.

Because ``D`` is below 16.0, the accumulator stays below 16.0. The output is
the cubic Lagrange interpolation through ``a = w[i-3]``, ``b = w[i-2]``,
``c = w[i-1]`` and ``d = w[i]`` at position ``mu`` between ``b`` and ``c``,
evaluated by Horner's rule on integers, for I and Q alike:

.. code-block:: text

   S1 = -2a - 3b + 6c - d
   S2 =  3a - 6b + 3c
   S3 =  -a + 3b - 3c + d
   H2 = S2 + rc(S3 * mu, 20)
   H1 = S1 + rc(H2 * mu, 20)
   H0 = rc(H1 * mu, 20)
   y  = rc((6b + H0) * 174763, 20)

174763 is ``round(2^20 / 6)``. ``y`` is an 18-bit value in sample LSB; the
Lagrange weights sum in magnitude to at most 1.25, so ``|y|`` stays below
40960 and no saturation is needed here. At ``mu`` = 0 the output equals
``b`` exactly.

The history of all 16 channels is kept in ``farrow_history``, a 48 x 32
register file of standard cells with three read ports and two write ports.
Channel ``k`` owns words ``3k``, ``3k+1`` and ``3k+2``, and a 2-bit pointer
``oldest[k]`` (0 to 2) names the word that holds ``w[i-3]``. The other two
words, in the order ``oldest+1`` and ``oldest+2`` modulo 3, hold ``w[i-2]``
and ``w[i-1]``. In the channel's two-cycle slot the three read ports read the
three words, write port 0 writes ``w[i]`` over the oldest word and the pointer
advances by one modulo 3. For a fresh channel the reads are replaced by zero,
write port 0 writes ``w[i]`` to word ``3k``, write port 1 writes zero to words
``3k+1`` and ``3k+2``, and the pointer is set to 1. The two write ports never
address the same word; if they did, port 0 would win. A read has its address
registered at the start of a cycle and its data registered at the end of the
same cycle. Each port registers its address as a 48-bit one-hot word select,
and the read is an AND-OR of the words. The selects are registered four times,
once for each byte slice of the words, so that a select bit drives only the
8 bits of its own word in its own slice (576 select registers in all). An
address of 48 or above selects no word and reads zero, which the addressing
above never produces.

The register file must stay under 35% of the block's cell area and read in
one cycle at SS on extracted wires. On the signed-off layout (run
fold-220-nostep) it holds 14.8% of the standard-cell area, and its one-cycle
read from registered address to registered data has +330.7 ps of setup slack
at SS on the final extraction over its 96 read-data registers, both measured
by the project's own checks (``make check-history-area``, ``make
check-history-read-slack``).

Sub-bank
--------

Each of the two slots is an 8-branch polyphase filter bank with decimation 4
on the samples of one first-bank channel. Its prototype ``g[0 .. 31]`` has
18-bit signed coefficients in units of 2\ :sup:`-19`, with a sum of 1.0 within
rounding and a largest branch sum of magnitudes below 0.25, designed by the
same script. Both slots use the same prototype.

Let ``y[0], y[1], ...`` be the samples ``z_c`` that a slot received since its
last fresh frame, with ``y[i] = 0`` for ``i < 0``. Sub-frame ``r`` of the slot
is completed by ``y[4r + 3]``. Branch ``p`` (0 to 7) takes ``u_p[r] =
y[4r + 3 - p]``, and tap ``t`` (0 to 3) computes

.. code-block:: text

   s_t,p[r] = floor(g[p + 8t] * u_p[r] / 4) + s_t+1,p[r - 2]
   s_4,p[r] = 0,   s_t,p[r] = 0 for r < 0

in 32-bit partial sums in units of 2\ :sup:`-17` sample LSB. All four stages
of a slot keep their two parities of eight branches in the slot's 64 x 64
macro (``sub_ram[0]`` for slot A, ``sub_ram[1]`` for slot B), I in bits
[31:0] and Q in bits [63:32]. Fill flags make a stage add zero in place of a
word that was not written since the slot's last fresh frame.

The branch sums ``v_p[r] = s_0,p[r]`` enter the shared 8-point FFT rotated by
four branches on odd sub-frames and rounded to 18 bits in units of
2\ :sup:`-3` sample LSB:

.. code-block:: text

   V[n] = rc(v_((n + 4 * (r mod 2)) mod 8)[r], 14)        n = 0 .. 7

With ``n = 4 n1 + 2 n2 + n3`` and ``k = k1 + 2 k2 + 4 k3``, all digits in
{0, 1}, and ``T8[e] = T16[2e]``:

.. code-block:: text

   A[k1][n2][n3] = rc(V[2 n2 + n3] + (-1)^k1 * V[4 + 2 n2 + n3], 1)
   B[k1][k2][n3] = rc(A[k1][0][n3] + j^k1 * (-1)^k2 * A[k1][1][n3], 1)
   C[k1][k2][n3] = cmul(B[k1][k2][n3], T8[n3 * (k1 + 2 k2)])
   Y[k1 + 2 k2 + 4 k3] = rc(C[k1][k2][0] + (-1)^k3 * C[k1][k2][1], 1)

``Y[q]`` is sub-channel ``q``, an 18-bit value in sample LSB, centred at
``q`` x 4.8 MHz from the centre of its channel (sub-channels 4 to 7 at
negative offsets). The sub-channels
of one sub-frame leave in the order 0, 4, 2, 6, 1, 5, 3, 7.

Output
------

Each result carries an 18-bit I and Q and a channel tag. An output beat
carries I in ``m_axis_tdata[15:0]``, Q in ``[31:16]`` and the tag in
``[39:32]``.

.. list-table:: Channel tags
   :header-rows: 1

   * - Source
     - Tag [7:0]
   * - Farrow output of channel ``k``
     - ``{4'b0000, k[3:0]}``
   * - Sub-channel ``q`` of the slot on channel ``c``
     - ``{1'b1, c[3:0], q[2:0]}``

The gain of a result is the ``gain`` register of the active copy of the frame
that delivered its last input: frame ``m`` for a Farrow output from frame
``m``, and the frame of ``y[4r + 3]`` for sub-frame ``r``. With ``G`` the
gain zero-extended to 13 bits, each part leaves as

.. code-block:: text

   out = sat16(rc(value * G, 8))

First-bank beats have priority in the merge, so their latency never depends
on sub-bank traffic. Sub-bank beats wait in a 16-entry FIFO, which never
overflows because the Farrow stage delivers at most one beat every two cycles
and the sub-bank at most 16 beats per four frames. Within each tag, beats
leave in the order of their frames.

Latency and throughput
----------------------

A cycle is named by the rising edge that ends it, at which the block samples
its inputs and the environment samples its outputs. Latency is counted from
the cycle of the sample beat that completes frame ``m`` to the cycle in which
a Farrow output beat of frame ``m`` is valid at ``m_axis``. It is at most 180
cycles for every such beat. Sub-bank beats leave within the bound that the
interface gives (interface, Latency and throughput). Under sustained input
(one sample beat every four cycles) a frame is completed every 32 cycles, and
every Farrow output of a frame comes a fixed number of cycles after its
boundary, so the same channel's beats of consecutive frames are 32 cycles
apart. The
output carries at most 0.5625 beats per cycle on average (fourteen channels at
one beat per frame and two slots at two beats per frame each), and never two
beats in one cycle.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pin and
distributed through a pipelined tree, so every unit sees the same internal
reset three cycles after the pin register, four cycles after ``rst_n``. The input stream is delayed by the
same number of register stages before any beat is judged, so beats are
accepted exactly in the cycles in which ``rst_n`` is sampled high, including
the first cycle after reset ends. While the internal reset is asserted:

* input beats are ignored, and no sample or configuration beat is accepted;
* ``m_axis_tvalid`` is low (it falls at most six cycles after ``rst_n`` is
  first sampled low and stays low until the first result after reset, so
  results of frames completed shortly before the reset may or may not leave);
* the sample buffer is cleared, every channel and slot is marked fresh, and
  the sample and frame counts restart at zero;
* every configuration copy returns to its reset value and the written marks
  are cleared;
* frames and results in flight are discarded.

After a reset the block behaves exactly as after any other reset: the values
and the cycles of every later output beat depend only on the input from the
end of the reset on. ``m_axis_tdata`` is undefined in cycles in which
``m_axis_tvalid`` is low.

Every clock-gate enable in front of flip-flops includes the internal reset,
so gated registers see the reset while their unit is idle. The register
files' gates do not, because the register files are not reset. The minimum reset length is 64 cycles of
``rst_n`` low, which covers the four-cycle reset tree and the deepest pipeline
that the reset clears. The macros are not cleared; the fill counts make every
unit ignore words written before the reset.

Test and clock gating
---------------------

Every flip-flop is replaced by a scan flip-flop after synthesis and stitched
into one of eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at
200 MHz with ``scan_en`` = 1. The RTL declares the scan ports and drives
``scan_out`` low. ``scan_en`` must be 0 in functional operation. Clock gating uses the ASAP7 integrated clock gate behind the
``clock_gate`` wrapper, with ``scan_en`` on its test enable, at unit level on
the units' valid or enable signals. Each word of the Farrow history register
file has a gate of its own, open on the cycles that write the word. Each
register file's ``rclk`` and ``wclk`` have a gate of their own
(``ram_clock_gate``, the kit's ICGx4), enabled by the register file's read
and write enable, so a port is clocked only on the cycles that use it. A tap
stage reads each word of the register file above it once per slot pair, on
the I slot. The Q slot takes the upper half of the same word, which the
register file holds while its read clock is stopped.

Pipeline and latency
--------------------

Every unit advances on fixed offsets from the frame boundary, so the output
timing of a frame does not depend on the input pattern. The offsets below
count cycles after the cycle of the sample beat that completes frame ``m``.

.. list-table:: Pipeline offsets
   :header-rows: 1

   * - Step
     - Offset (cycles)
   * - Beat judged by the input capture, together with the reset of its cycle
     - 4
   * - ``frame_start`` of frame ``m`` in the sample buffer
     - 7
   * - Tap stage ``t`` writes branch ``p`` of frame ``m``
     - 7 + 2p + 5 + t
   * - FFT reads ``tap_ram[0]``, one word every two cycles
     - from 29
   * - FFT delivers channel 0 and channel 15
     - 81 and 111
   * - Farrow result of a channel, after its FFT beat
     - + 19
   * - Output beat, after the Farrow result
     - + 4
   * - First and last Farrow beat of the frame at ``m_axis``
     - 104 and 134

The FFT may not read a frame earlier than 22 cycles after ``frame_start``,
because on odd frames its first word is branch 8, which tap stage 0 writes
21 cycles after ``frame_start``. The configuration FIFO of ``config_regs`` has
four entries: a frame's copy is pushed at its boundary and popped with its
last FFT channel about 106 cycles after ``frame_start``, and at most three
later boundaries can fall into that time.

The testbench measures 134 cycles of latency for the last Farrow beat of a
frame (workload run), against the limit of 180.

Size
----

With ``TAPS`` = 6 the synthesized netlist (LVT, RVT and SLVT cells) holds
82,462 cells (the sign-off command's ``synth_cells``) and 12,066 um\ :sup:`2`
including the eight macros (1,081 um\ :sup:`2` by their LEF outlines), with
13,501 flip-flops and 94 clock gates. Synthesis inserts buffers that the
floorplan step removes, so the trial placement (run ``trial-1``) held 79,553
cells (taps excluded) in 11,885 um\ :sup:`2`. With the clock tree, 9,137 hold
buffers and timing repair, run ``route-220`` holds 94,576 instances at global
routing. Release 1.1's gated RTL synthesizes to 82,193 cells with 174 clock
gates, and its layout (run fold-220-nostep) has 86,211 placed cells (the
sign-off command's ``placed_cells``) in 12,689.8 um\ :sup:`2`.

The planning estimate of about 50,000 placed cells and 8,800 flip-flops was
low. The largest differences are the Farrow register file (48 x 32 bits with
three read and two write ports, about 12,300 cells against 6,000 planned), the
four-entry configuration FIFO that carries every frame's configuration to the
router and the Farrow stage (about 2,500 flip-flops, not in the estimate) and
the 16-entry output FIFO with its 18-bit I and Q (about 900 flip-flops).
``TAPS`` stays at 6, which gives the eight macros of the plan. ``TAPS`` = 4
would save about 3,200 cells and two macros and still leave the block near
80,000 cells, so the planned size is corrected to about 95,000 placed cells
with the clock tree and hold buffers, and 12,000 um\ :sup:`2` of standard
cells before them.

Floorplan
---------

The outline follows from the placed area at the starting utilization of
54%: (11,885 + 1,081) um\ :sup:`2` / 0.54 is about 24,000 um\ :sup:`2`. The
die is a 2:1 rectangle of 224.64 x 112.32 um, long side east-west, with a
core of 220.32 x 108.0 um (4,080 sites by 400 rows) 2.16 um inside every
edge, which puts the trial placement at 54.5%. This outline is fixed by the
RTL freeze below.

Data flow from west to east. The ``s_axis_*`` pins sit on the west edge and
the input capture and sample buffer occupy a strip along that edge, because
only about 260 ps of the period remain after the 530 ps input delay. The six
``tap_ram`` macros stand in a row along the north edge at a pitch of about
20 um, ``tap_ram[0]`` at the west end, each unrotated (R0, so the M4 pins on
their west side keep the preferred direction) with its tap stage in a region
beside and below it. The two ``sub_ram`` macros stand on the north edge east
of the tap row, at the two ends of the sub-bank's span with their pins facing
each other: ``sub_ram[0]`` mirrored (MY) at the west end, ``sub_ram[1]``
unrotated at the east end. Both slots' logic takes the gap between them and
the area below them. The FFT sits in the south-west
below the first two stages, the Farrow stage and its register file in the
south centre, and the output merge in a strip along the east edge by the
``m_axis_*`` pins. ``clk``, ``rst_n`` and the scan pins are on the south edge
near its middle. Every macro has a 2 um halo. Each unit region is sized from
the unit's synthesized area at 60% local density. The Farrow register file
has a region of its own, as tall as the Farrow region and at its west end, so
that it is placed as one compact block whose read data leave on its east side
toward the Farrow multipliers.

Clocking
--------

``clk`` is the only clock: 0.8138 ns in the functional mode and 5.0 ns in the
scan shift mode, on the same port. The tree is built from BUFx12-class buffers
on M5 and above. Each register-file clock pin (about 25 fF, fifty times a
flip-flop's) is driven by a clock gate of its own, placed 2.5 um out from
the pin edge. The sixteen gates' clock inputs are taken off the tree before
clock tree synthesis and put back afterwards, each macro's two gates on a
BUFx12f of its own, fed from the tree net whose measured delay clocks both
pins at least 36 ps and at most about 50 ps before the mean register
arrival at the fast corner. This covers the register files' 50 ps hold
requirement, and the limit of 30 ps holds at SS as well as at FF. Skew
repair and both corners are rerun after the reconnection, and the
constraints are read again with the tree built, so that port budgets count
from the mean clock arrival.

The 48 word gates of the Farrow history register file and the 16 entry
gates of the output FIFO share their address decoders and stand side by
side. Each of them drives the leaf buffers of its own tree directly (ICGx3
to ICGx5, sized for 64 ps at SS), without the root buffer and the
double-spaced root net that the tree builder gives other gated trees, so
that the cluster of gates leaves the router room (``flow/cts_post.tcl``).

Clock-path transitions are limited to 80 ps in both modes, a tenth of the
functional period (``set_max_transition -clock_path`` in the constraints).
The tree's sinks see about 40 ps at SS. The clock port is buffered at its
pin, each macro buffer is a BUFx12f, each register-file gate is sized up the
ICG range until its output is within 64 ps at SS (ICGx8DC, about 55 ps into
the pin), and after the tree is built every
clock driver whose load pins exceed 64 ps at SS on estimated wires is sized
up, which leaves a fifth of the limit for extraction. Sign-off holds every
register's clock pin to 60 ps at TT as well. On the routed layout, the
second and third ECO rounds move a register clock pin over 60 ps at SS onto
the nearest clock buffer of its own net within 20 um, and give the loads of
a clock net over 80 ps at SS a BUFx12f of their own (``flow/eco_clock.tcl``).

The ECO does not move port registers' clocks: the tree meets the port skew
limit of 5% of the period (40.7 ps) as built (run fold-220's base layout:
33.8 ps at SS, 25.1 ps at TT and 20.5 ps at FF in sign-off).

Power
-----

VDD and VSS run as a mesh on M8 and M9 with via stacks down to the M1 and M2
rails and to the macro power pins on M4. Signals use M1 to M7 only. The static
IR drop on each rail is limited to 2.5% with 3 mW per macro, fed over the M9
straps, which are the block's supply pins. The drops of the SoC grid and of
the block's grid add, so the 2.5% is shared between the two levels. The
block's grid may drop at most 2.1% (14.7 mV at 0.7 V) from its M9 pins, taken
as ideal supplies, and the SoC grid at most 0.4% (2.8 mV) from its supply to
every M9 pin of each instance. Sign-off judges the block's grid at its
2.1% share. SLVT cells are limited to 32% of
the cells; release 1.1's layout has 22.16%.

The block's power is judged at TT on the workload run of the testbench, over
its steady window. The window opens at the clock edge that ends cycle 92,
the boundary of frame 0, at which the configuration packet (its ``tlast``
beat in cycle 89) becomes the active copy. It closes at the edge that ends
cycle 3452, which takes the last sample beat and completes frame 105. With
the edge that ends cycle ``c`` at (``c`` + 1.5) x 0.8138 ns in the
testbench, that is 76.09 ns to 2810.46 ns, 3,360 cycles of sustained input.
The 1,115 cycles of the run after it, idle input and drain, are left out, so
stopped clocks in idle units count no savings. The block must draw at most
100 mW in that window (release 1.1). Release 1.0 drew 125.19 mW there,
and release 1.1 draws 90.76 mW (run fold-220-nostep).

.. list-table:: Power grid (``flow/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width, VDD to VSS spacing, pitch (um)
     - Role
   * - M1, M2
     - east-west
     - 0.018 on every row edge
     - cell rails
   * - M5
     - north-south
     - 0.12, 0.072, 2.7
     - feeds each rail from both sides of every gap between register files
   * - M6
     - east-west
     - 0.288, 0.096, 2.7
     - reaches within 1.5 um of the north and south core edges
   * - M7
     - north-south
     - 0.544, 0.544, 5.4
     - joins M6 to M8
   * - M8
     - east-west
     - 1.6, 1.6, 10.8
     - mesh
   * - M9
     - north-south
     - 1.6, 1.6, 21.6
     - mesh and block pins
   * - M5 over each register file
     - north-south
     - 0.312, 0.312, 2.7
     - crosses the register file's M4 supply straps inside its halo

The first routed layout had M5 and M6 at 5.4 um, M7 at 10.8 um, M8 at 21.6 um
and 0.12 um register-file stripes. Sign-off measured 6.6% on VDD and 7.7% on
VSS there, worst along the north edge, where the rows between the tap-stage
register files hung on one M5 pair each and the topmost M6 and M7 straps
ended 4.7 um below the core edge (run route-220 in ``runs/``).

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The runs up to global
routing (``route-220``) needed one RTL change, the separate reset leaves, and
asked for no other. The frozen RTL synthesizes to 82,462 cells and
12,066 um\ :sup:`2` with the macros, and the outline is the 224.64 x 112.32 um
die given under Floorplan. From now on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.
