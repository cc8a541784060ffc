Pasilla-CHZ interface
=====================

Pasilla-CHZ takes the complex baseband samples of one receive antenna on a
32-bit AXI4-Stream input and delivers the results of its 16 channels and of up
to two sub-banked channels on a 40-bit AXI4-Stream output. Configuration
arrives in-band on the same input as register writes. Neither stream has
back-pressure, so the source must keep to the sample spacing rule and the
sink must take every output beat.

This description covers what you can drive and observe at the ports. The
value of every result follows the arithmetic in the specification, sections
Number formats and rounding to Output, and the NumPy model in ``model/``
computes it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock of every register, in functional operation and in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid (there is no ``s_axis_tready``)
   * - ``s_axis_tdata``
     - in
     - 32
     - Sample or configuration word
   * - ``s_axis_tuser``
     - in
     - 1
     - 0 for a sample beat, 1 for a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a configuration packet, ignored on sample beats
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid (there is no ``m_axis_tready``)
   * - ``m_axis_tdata``
     - out
     - 40
     - I, Q and channel tag of one result
   * - ``scan_en``
     - in
     - 1
     - Scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, driven low in the RTL and connected to the chains
       by scan insertion

Clocking
--------

Every port is synchronous to the rising edge of ``clk``. In this description
a cycle is one rising edge, and the value of a signal in a cycle is the value
sampled at that edge.

In functional operation ``clk`` runs at 1228.8 MHz (0.8138 ns) and
``scan_en`` must be held at 0. Scan shift runs at 200 MHz (5.0 ns) on the same
port with ``scan_en`` at 1, and moves chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. On a netlist ``scan_out[i]`` follows the last flop of chain
``i``, so you should not check it in a functional run.

Most registers sit behind clock gates that open only on the cycles that load
them: each unit's gate on its valid signals, each Farrow history word's and
channel accumulator's gate on its writes, and a gate on each register file's
read clock and write clock, on that port's enable. Each gate is also open
while the internal reset is asserted, apart from the register files' gates,
and every gate is open while ``scan_en`` is 1. The gates are not seen at the
ports, which give the same values in every cycle as a block without them.
What they change is the power, which follows the traffic: a tap register file
is read and written on half the cycles under sustained input, and not at all
while no sample arrives.

Reset
-----

``rst_n`` is synchronous and active low. You must hold it low for at least 64
consecutive cycles. The behaviour after a shorter reset is not defined, and
the outputs are not defined before the first reset.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cycle
     - Behaviour at the ports
   * - Every cycle in which ``rst_n`` is sampled low
     - Input beats are ignored.
   * - From at most six cycles after ``rst_n`` is first sampled low
     - ``m_axis_tvalid`` is low, and it stays low until the first result
       after the reset.
   * - The first cycle in which ``rst_n`` is sampled high again
     - Input beats are accepted from this cycle on.

A reset has these effects:

* Every configuration copy returns to its reset value and no write is left
  pending.
* The sample and frame counts restart, so the first sample beat accepted
  after the reset is ``x[0]`` and the first frame is frame 0.
* Every channel and both sub-bank slots are marked fresh, so nothing from
  before the reset enters a result.
* Frames and results in flight are discarded.

Results of frames that were in flight when ``rst_n`` fell can still leave in
the cycles before ``m_axis_tvalid`` goes low. Which of them leave is not
defined, so your testbench must treat them as optional.

Input stream
------------

A beat is a cycle in which ``s_axis_tvalid`` is 1 and ``rst_n`` is sampled
high. ``s_axis_tuser`` selects the kind of beat.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Beat
     - ``s_axis_tuser``
     - ``s_axis_tdata``
   * - Sample
     - 0
     - I in [15:0] and Q in [31:16], each a signed 16-bit integer
   * - Configuration
     - 1
     - Register address in [31:24], data in [23:0]

A sample beat is accepted when no sample beat was accepted in the three
previous cycles. A sample beat that comes fewer than four cycles after the
previous accepted sample beat is discarded, and the spacing still counts from
the accepted one. The first sample beat after reset is always accepted.
Configuration beats are accepted in every cycle and take no part in the
spacing rule. Sustained input is one sample beat every four cycles
(307.2 MSps), which leaves three free cycles between samples for
configuration beats. Longer gaps between samples are allowed.

Accepted samples are numbered ``x[0], x[1], ...`` from the first one after
reset, and every ``x[n]`` with ``n < 0`` is zero. Eight samples make a frame.
Frame ``m`` is completed by ``x[8m + 7]``, and the cycle of that sample beat
is the frame boundary of frame ``m``. Under sustained input a frame boundary
comes every 32 cycles.

Configuration registers
-----------------------

A configuration beat writes ``tdata[23:0]`` to the register at address
``tdata[31:24]``. The registers can only be written, so you observe them
through the results. Bits that the format does not name are stored and have no
effect.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 46 18

   * - Address
     - Name
     - Bits
     - Format
     - Reset value
   * - 0x00 to 0x0F
     - ``rate[n]``
     - [23:0]
     - Farrow rate word ``D`` of channel ``n`` (``n`` is the address),
       unsigned Q4.20. A value below 1.0 (0x100000) acts as 1.0.
     - 0x100000 (1.0)
   * - 0x10
     - ``enable``
     - [15:0]
     - Channel ``n`` is enabled when bit ``n`` is 1.
     - 0xFFFF
   * - 0x11
     - ``slots``
     - [3:0]
     - Slot A channel
     - 0
   * - 0x11
     - ``slots``
     - [4]
     - Slot A enable
     - 0
   * - 0x11
     - ``slots``
     - [11:8]
     - Slot B channel
     - 0
   * - 0x11
     - ``slots``
     - [12]
     - Slot B enable
     - 0
   * - 0x12
     - ``gain``
     - [11:0]
     - Output gain ``G``, unsigned Q4.8
     - 0x100 (1.0)
   * - 0x13 to 0xFF
     - none
     -
     - A beat writes nothing, but its ``tlast`` still counts.
     -

Routing
~~~~~~~

With the active copy of frame ``m``, channel ``k`` of that frame goes to
exactly one place:

1. nowhere, when ``enable[k]`` is 0
2. slot A, when slot A is enabled and names ``k``
3. slot B, when slot B is enabled and names ``k``, unless slot A is enabled
   and names ``k`` too
4. the Farrow stage otherwise

A channel is fresh in frame ``m`` when frame ``m-1`` did not send it to the
Farrow stage. A fresh channel restarts with its phase accumulator at zero and
every earlier sample taken as zero. A slot is fresh in frame ``m`` when it
receives a channel in frame ``m`` and received nothing or another channel in
frame ``m-1``. A fresh slot restarts its sub-frame count and takes every
earlier sample as zero. A configuration that takes a channel away from the
Farrow stage for a single frame therefore restarts it.

Staging, pending and active copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration is held in three copies:

* A configuration beat writes its register in the staging copy and marks that
  register as written.
* A configuration beat with ``tlast`` = 1 first makes its own write, then
  copies every marked register from staging into the pending copy and clears
  the marks. The beats since the previous ``tlast`` beat, up to and including
  this one, form a packet.
* At each frame boundary the pending copy is copied into the active copy.

Frame ``m`` is processed from end to end with the active copy of its own
boundary, although several frames are in flight at once. A packet therefore
applies from the first frame whose completing sample beat arrives after the
packet's ``tlast`` beat, and it stays in effect until a later packet writes
the same register. For example, with sample beats accepted in cycles 0, 4, 8
and so on, the boundary of frame 0 is cycle 28. A packet whose ``tlast`` beat
arrives in cycle 27 applies from frame 0, and a packet whose ``tlast`` beat
arrives in cycle 29 applies from frame 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Frame whose active copy is used
   * - ``enable``, ``slots``
     - Frame ``m`` for the routing of the channels of frame ``m``
   * - ``rate[k]``
     - Frame ``m`` for the accumulator step of channel ``k`` on the sample of
       frame ``m``
   * - ``gain``
     - Frame ``m`` for a Farrow result from frame ``m``, and the frame of
       ``y[4r + 3]`` for sub-frame ``r`` of a slot

Output stream
-------------

Each output beat carries one result. The sink must take a beat in every cycle
in which ``m_axis_tvalid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``m_axis_tdata``
     - Content
   * - [15:0]
     - I, signed 16-bit
   * - [31:16]
     - Q, signed 16-bit
   * - [39:32]
     - Channel tag

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Source of the result
     - Tag [7:0]
   * - Farrow output of channel ``k``
     - ``{4'b0000, k[3:0]}``
   * - Sub-channel ``q`` of the slot on channel ``c``
     - ``{1'b1, c[3:0], q[2:0]}``

Tags 0x10 to 0x7F never appear. A sub-channel tag names the channel but not
the slot. Channel ``k`` is centred at ``k`` x 19.2 MHz of the input band
(channels 8 to 15 at negative frequencies, so a tone at -19.2 MHz leaves with
tag 15), and sub-channel ``q`` at ``q`` x 4.8 MHz from the centre of its
channel (sub-channels 4 to 7 at negative offsets).

Results
~~~~~~~

A channel sent to the Farrow stage in frame ``m`` gives at most one beat for
that frame. With ``D`` = 1.0 it gives one beat in every frame, and with a
larger ``D`` it gives a beat only in frames where its phase accumulator is
below 1.0, which is one frame in ``D`` on average. A slot receives one sample
of its channel per frame, as ``y[0], y[1], ...`` from its last fresh frame.
Sub-frame ``r`` is completed by ``y[4r + 3]`` and gives eight beats, one per
sub-channel.

Before it leaves, each part of the 18-bit result (the Farrow output ``y`` or
the sub-channel ``Y[q]``) is scaled by the gain and saturated:

.. code-block:: text

   out = sat16(rc(value * G, 8))

``G`` is the ``gain`` register zero-extended to 13 bits, ``rc`` is convergent
rounding and ``sat16`` saturates to -32768 to 32767, as defined in the
specification, section Number formats and rounding.

Order
~~~~~

The Farrow beats of one frame leave in bit-reversed channel order (0, 8, 4,
12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15), leaving out every channel that
has no beat in that frame. The eight beats of one sub-frame leave in the
sub-channel order 0, 4, 2, 6, 1, 5, 3, 7. Within each tag, beats leave in the
order of their frames. Any other order between beats of different tags is
free, so you should compare the output tag by tag.

Latency and throughput
----------------------

The latency of a Farrow beat of frame ``m`` is the number of cycles from the
sample beat that completes frame ``m`` to the cycle in which the beat is valid
at ``m_axis``, both taken at the edge where the port is sampled. It is at most
180 cycles for every Farrow beat. Sub-bank beats cannot delay a Farrow beat,
because Farrow beats have priority at the output merge. A sub-bank beat of
sub-frame ``r`` is valid within 512 cycles of the sample beat that completes
the frame of ``y[4r + 3]``.

Under sustained input a frame is completed every 32 cycles, and the first
output beats of consecutive frames are 32 cycles apart. The output carries at
most 0.5625 beats per cycle on average (fourteen Farrow channels at one beat
per frame and two slots at two beats per frame each). No result is dropped,
because the 16-entry FIFO that holds sub-bank beats never overflows.

Requests that meet
------------------

Wherever two requests can meet on one register or resource, the table gives
the outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A configuration beat and a frame boundary in one cycle
     - Cannot happen, because each is a beat of its own. The order of the
       packet's ``tlast`` beat and the completing sample beat decides. A
       ``tlast`` beat in the cycle just before the completing sample beat of
       frame ``m`` applies from frame ``m``. A ``tlast`` beat in the cycle
       just after it applies from frame ``m+1``.
   * - Two packets completed before one boundary
     - Both apply at that boundary in arrival order, and the later packet wins
       on a register that both wrote.
   * - Two beats of one packet to the same register
     - The later beat wins, because each beat overwrites the staging copy.
   * - A packet whose ``tlast`` beat has not arrived by a boundary
     - Nothing of it applies at that boundary. The whole packet waits for the
       first boundary after its ``tlast`` beat.
   * - Write ports 0 and 1 of the Farrow history register file on one word
     - Never happens by construction. If it did, port 0 would win.
   * - A Farrow beat and a sub-bank beat at the output merge in one cycle
     - The Farrow beat leaves and the sub-bank beat waits in the FIFO. Order
       within a tag is kept, and order between tags is free.
   * - A sample beat fewer than four cycles after the previous accepted one
     - Discarded. The spacing is not restarted, so with an accepted beat in
       cycle 0 a beat in cycle 2 is discarded and a beat in cycle 4 is
       accepted. A discarded beat is not a sample and cannot complete a
       frame.
   * - Slot A and slot B enabled on the same channel
     - Slot B is ignored while slot A is enabled on that channel. When slot A
       is disabled or moved, slot B receives the channel and is fresh.
   * - An enabled slot on a disabled channel
     - The slot receives nothing in the frames in which the channel is
       disabled, and it is fresh in the first frame in which it receives the
       channel again.
   * - Reset during a packet, or after its ``tlast`` beat but before its
       boundary
     - The packet is lost and every register returns to its reset value.
   * - A beat in a cycle in which ``rst_n`` is sampled low
     - Ignored, whatever its kind.
