Juvisy-PMS interface specification
==================================

The block turns pulse commands from the sequencer into four streams of 16-bit flux DAC codes, one code per channel per
clk_syn cycle, and returns a virtual-Z correction for both qubits of a coupler pair at the end of every pulse. Tables and
settings are loaded over the chip's register ring. This document gives everything that is visible at the ports and in
the ring's address space, fully enough to write a bit-exact model and a testbench from it. Figures are for
``NUM_CHANNELS`` = N = 4 unless N is written.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_syn``
     - 1
     - in
     -
     - sample clock, 1.0 GHz
   * - ``clk_seq``
     - 1
     - in
     -
     - sequencer clock, 500 MHz, rising edges aligned with every second ``clk_syn`` rising edge
   * - ``clk_ring``
     - 1
     - in
     -
     - ring clock, 100 MHz, asynchronous to both
   * - ``rst_syn_n``, ``rst_seq_n``, ``rst_ring_n``
     - 1 each
     - in
     - async
     - active-low reset of each clock domain, synchronised inside
   * - ``cmd_valid``, ``cmd_data``
     - 1, 72
     - in
     - ``clk_seq``
     - command offer
   * - ``cmd_ready``
     - 1
     - out
     - ``clk_seq``
     - command accepted on an edge where valid and ready are both high (registered)
   * - ``vz_valid``, ``vz_data``
     - 1, 28
     - out
     - ``clk_seq``
     - virtual-Z word offer (registered)
   * - ``vz_ready``
     - 1
     - in
     - ``clk_seq``
     - word taken on an edge where valid and ready are both high
   * - ``flux_code``
     - 16 x N
     - out
     - ``clk_syn``
     - DAC code of channel c on bits [16c+15:16c] (registered)
   * - ``flux_valid``
     - N
     - out
     - ``clk_syn``
     - bit c is high while channel c emits a pulse sample (registered)
   * - ``ring_in``
     - 9
     - in
     - ``clk_ring``
     - ring byte in, bit 8 marks the first byte of a packet
   * - ``ring_out``
     - 9
     - out
     - ``clk_ring``
     - ring byte out (registered)
   * - ``scan_en``, ``scan_in``
     - 1, 16
     - in
     - shift
     - scan shift enable and chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - chain outputs

In functional operation ``scan_en`` is low. Both handshakes follow the usual valid/ready rules: an offer, once made,
stays with the same data until it is taken, except where a reset of the port's own clock domain withdraws it.

Commands
--------

A command is 72 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - ``channel``
     - target channel, 0 to N-1
   * - [4:3]
     - ``opcode``
     - 0 pulse, 1 frame step, 2 and 3 malformed
   * - [6:5]
     - ``delay``
     - start delay d, 0 to 2 (3 is malformed)
   * - [16:7]
     - ``base``
     - first envelope sample address, 0 to 1,023
   * - [27:17]
     - ``half``
     - half length h in samples, 1 to 1,024
   * - [39:28]
     - ``flat``
     - flat-top length f in samples, 0 to 4,095
   * - [55:40]
     - ``amplitude``
     - pulse amplitude, unsigned
   * - [71:56]
     - ``phase``
     - pulse phase (a pulse) or phase step (a frame step), in units of 2^-16 turn

A command is accepted on the ``clk_seq`` rising edge at which ``cmd_valid`` and ``cmd_ready`` are both high. We call the
``clk_syn`` edge that coincides with it the accepting edge T. Every accepted command has a fixed start cycle
s0 = T + 22 + d. For a pulse, its first sample is launched into ``flux_code`` by the ``clk_syn`` edge s0, so the
first ``flux_valid`` high cycle begins exactly 22 + d edges after the accepting edge. Since commands can only be accepted
on every second ``clk_syn`` edge, d lets a pulse start on any cycle, and lets two channels that want the same command
edge take neighbouring ones.

Pulse
   The pulse plays the half envelope forward from ``base``, holds its last sample for ``flat`` samples and plays it back
   to ``base``. Its length is n = 2h + f samples. Sample k (0 <= k < n) is emitted at cycle s0 + k and reads envelope
   address

   - base + k, for k < h
   - base + h - 1, for h <= k < h + f
   - base + 2h + f - 1 - k, for k >= h + f

Frame step
   At its start cycle a frame step adds ``phase`` x 2^16 once to the channel's phase accumulator. It does not end a
   running pulse and gives no report. Like every command start it loads the channel's active settings, so a pulse that
   runs across a frame step uses the shadow settings from the frame step's start on.

Command to a busy channel
   A pulse whose channel is still playing an earlier pulse is not held back. It starts at its own s0, and the earlier
   pulse ends with the sample at s0 - 1. The earlier pulse's report covers the samples that were actually emitted.

Malformed commands
   The following commands are consumed, counted in the ``ERRORS`` register and otherwise dropped. They start nothing and
   reserve no report entry.

   - ``opcode`` 2 or 3, ``channel`` >= N, or ``delay`` = 3
   - a pulse with h = 0, h > 1,024, base + h > 1,024 or 2h + f < 4N
   - any command whose start cycle equals the start cycle of the last accepted well-formed command of the same channel
   - a pulse whose start cycle is less than 4N cycles after the start cycle of the last well-formed pulse of the same
     channel

   The last two rules keep every channel's report spacing at 4N cycles or more, which the report path depends on. They
   also mean that a cut pulse still has at least 4N samples. The start-cycle history behind them belongs to the command
   port, so it is cleared by ``rst_seq_n`` and kept through a reset of ``clk_syn`` alone.

Settings take effect at a command's start. At each start cycle s0 of a well-formed command (pulse or frame step) the
channel's active settings are loaded from its shadow registers (see `Address map`_). The shadow values used are those that
were written before the command was accepted. A ring write that is performed within 200 ns of the accepting edge may or
may not be seen by that command.

Flux samples
------------

Every channel produces one sample per ``clk_syn`` cycle. All arithmetic below is on integers. ``>>`` is an arithmetic
shift right (floor division by a power of two), and ``mod`` keeps the low bits.

Oscillator
   Each channel has a 32-bit phase accumulator acc that runs in every cycle, pulse or not, and is never gated. In terms
   of the output cycle s,

   ``acc[s+1] = (acc[s] + ftw[s] + step[s]) mod 2^32``

   where ftw[s] is the active frequency tuning word and step[s] is ``phase`` x 2^16 if a frame step of this channel
   starts at cycle s, else 0. The active ftw changes at a start cycle s0 and is first added into acc[s0+1]. After a
   reset of ``clk_syn`` acc and the active ftw are 0. The sample at cycle s of a pulse with phase p has the frame phase
   ``theta = (acc[s] + p x 2^16) mod 2^32``.

Quarter-wave sine with slope interpolation
   The sine table holds a quarter wave, as in the DDFS of *A 1-Gb/s DDFS-based Baseband FDMA 8-Qubit Controller*,
   section II.A, with a slope for linear interpolation between entries. Each 34-bit entry i holds
   ``value[i]`` (bits [17:0], unsigned) and ``slope[i]`` (bits [33:18], unsigned).

   - quadrant ``q = theta[31:30]``, position ``x = theta[29:12]`` (18 bits)
   - in quadrants 1 and 3 the position is mirrored: ``x = 2^18 - 1 - x``
   - index ``i = x[17:10]``, fraction ``u = x[9:0]``
   - magnitude ``m = (value[i] + ((slope[i] x u) >> 10)) mod 2^18``
   - the sample is negative in quadrants 2 and 3

   A table for a full-scale sine has ``value[i] = round((2^18 - 1) sin(pi i / 512))`` and
   ``slope[i] = value[i+1] - value[i]``, with value[256] taken as 2^18 - 1. The block applies whatever table is loaded.

Envelope and amplitude
   The envelope memory holds 1,024 unsigned 16-bit samples, four per 64-bit word: sample a is in word a >> 2, at bits
   [16(a mod 4)+15 : 16(a mod 4)]. With envelope sample e, pulse amplitude A and the active amplitude shift S (0 to 15),
   the scaled envelope is ``v = (e x A) >> (16 + S)``, a 16-bit value.

Tone
   ``t = (m x v) >> 18``, an unsigned 16-bit magnitude, negated in quadrants 2 and 3. Idle samples (no pulse at that
   cycle) have t = 0.

Inverse curve
   The flux bias B is an unsigned 16-bit setting. A pulse sample uses the active bias. An idle sample uses the shadow
   bias, so that the idle code follows a bias write without a command.

   - ``w = min(max(B + t, 0), 65535)``
   - segment ``g = w[15:9]`` (one of 128), offset ``x = w[8:0]``
   - the coefficient word of segment g holds ``a`` (bits [15:0], signed), ``b`` (bits [39:16], signed) and ``c``
     (bits [63:40], unsigned)
   - ``y1 = ((a x x) >> 9) + b``
   - ``y = ((y1 x x) >> 9) + c``
   - ``code = min(max((y + 128) >> 8, 0), 65535)``

   So c is the code at the segment's start with 8 fraction bits, and reaches the whole code range, while a and b give
   the quadratic across the segment.
   The code of an idle sample is the idle code f^-1(B).

Output
   ``flux_valid[c]`` is high exactly in the cycles in which channel c emits a pulse sample, and ``flux_code`` then
   carries that sample's code. In idle cycles ``flux_code`` carries the idle code. After a change that moves the idle
   code (a bias write, a coefficient table write, a reset), ``flux_code`` reaches the new idle code within 64 ``clk_syn``
   cycles; until then it carries the previous idle code or a later one, never an older one. An idle sample whose coefficient read is taken by a ring table access is not emitted, and ``flux_code`` then
   holds its previous value, so the DAC never sees a code from a half-written table. Once a channel has drained, its
   clocks stop and ``flux_code`` holds the idle code.

Stark phase and virtual-Z reports
---------------------------------

For every pulse sample, the squared envelope ``e2 = (v x v) >> 16`` is multiplied by the active Stark coefficients
``k_a`` and ``k_b`` (signed 16-bit) and accumulated per pulse:

``phase_a = (sum of e2 x k_a) mod 2^32``, and likewise ``phase_b``, over the samples that the pulse actually emitted.

When the pulse's last sample has been emitted, the block reports two 28-bit words, first the word for qubit 0 (phase_a)
and then the word for qubit 1 (phase_b):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [2:0]
     - channel
   * - [3]
     - qubit (0 for k_a, 1 for k_b)
   * - [27:4]
     - phase, bits [31:8] of the accumulated sum, a fraction of a turn

Reports leave in the order of their pulses' last samples, and among pulses that end in the same cycle, lower channel
first. The two words of one pulse always leave together, with no word of another pulse between them.

Each well-formed pulse reserves one entry of the report FIFO from its acceptance until its second word has left the
port. The FIFO holds 3N entries (12), each a pair of words. ``cmd_ready`` is high whenever an entry is free and no
domain behind the port is in reset or about to be, except for one ``clk_seq`` cycle after an accepted command that may
take the last free entry, while the block checks it. A stalled ``vz_ready`` therefore throttles commands and never
loses a report. Frame steps and malformed commands reserve nothing, but they wait for ``cmd_ready`` like every command,
so a full FIFO holds them back too. With no report ahead of it and ``vz_ready`` high, the first word is offered within
two ``clk_seq`` cycles of the last sample.

The ring
--------

The register ring carries one 9-bit symbol per ``clk_ring`` cycle through every block of the chip. Bit 8 marks the
first byte of a packet. Every block forwards every byte with a fixed latency of 16 ``clk_ring`` cycles, so ``ring_out``
in cycle t is derived from ``ring_in`` in cycle t - 16. Bytes outside a packet are forwarded unchanged.

A packet has 13 bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count, with bit 8 set; a block takes a packet whose hop count is 0, and forwards every hop count decremented
       by one (mod 256)
   * - 1
     - opcode in bits [1:0]: 0 read, 1 write, 2 broadcast write, 3 no operation; bits [7:2] are 0
   * - 2, 3
     - register or table address, most significant byte first
   * - 4 to 11
     - 64-bit data, most significant byte first
   * - 12
     - status: bit 0 performed, bit 1 busy, bit 2 address error

A block performs a read or a write when it takes the packet, and a broadcast write in every block whatever the hop
count. It decides the access at the edge that registers byte 12, and the access is finished before byte 4 leaves the
block, so
every access is decided inside the packet's own forwarding window and nothing is held beyond it. For a read or a write
the block replaces the status byte with its outcome. A performed read also replaces bytes 4 to 11 with the value read.
A broadcast write ORs its outcome into the status byte. A packet cut short by a new first byte is forwarded with its hop
count decremented and not performed. Opcode 3 and packets for other blocks pass with only their hop count changed.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - read
     - 0x504D_5300 + N
   * - 0x0001
     - ``ERRORS``
     - read, write
     - bits [15:0] count malformed commands and stop at 65,535; any write clears the count
   * - 0x0002
     - ``STATUS``
     - read
     - bit c is 1 while channel c is busy (see below); bits [63:N] are 0
   * - 0x1c00
     - ``FTW``
     - read, write
     - channel c frequency tuning word, 32 bits
   * - 0x1c01
     - ``BIAS``
     - read, write
     - channel c flux bias B, 16 bits, unsigned
   * - 0x1c02
     - ``KA``
     - read, write
     - channel c Stark coefficient of qubit 0, 16 bits, signed
   * - 0x1c03
     - ``KB``
     - read, write
     - channel c Stark coefficient of qubit 1, 16 bits, signed
   * - 0x1c04
     - ``SHIFT``
     - read, write
     - channel c amplitude shift S, 4 bits
   * - 0x2cii
     - sine table
     - read, write
     - channel c entry ii (0x00 to 0xff), 34 bits
   * - 0x3cii
     - envelope table
     - read, write
     - channel c word ii (0x00 to 0xff), 64 bits
   * - 0x4cii
     - coefficient table
     - read, write
     - channel c entry ii (0x00 to 0x7f), 64 bits

Here c is the address's bits [11:8]. Channel number 0xf writes every channel at once (the same sine table in every
channel is the usual case); a read of channel 0xf is an address error. Every other address, a channel >= N, and a
write or broadcast write to ``ID`` or ``STATUS`` give an address error. Reads return the value zero-extended to 64
bits, and writes take the low bits of the data. A malformed command is counted in ``ERRORS`` on the ``clk_seq`` edge after
the one that accepts it. A read of ``ERRORS`` takes the count in the ``clk_syn`` cycle that a ``STATUS`` read decided at
the same edge would take (below), and a write clears it on the ``clk_seq`` edge after that cycle. The settings registers
are shadow registers. Writes to them are
always performed and take effect at the channel's next command start (see `Commands`_), except that the shadow bias
sets the idle code at once.

Tables are single-port memories that the channels read while they play, so a channel is busy while it has a pulse
accepted and not yet finished at ``flux_code``. In clk_syn cycles, a pulse accepted at edge T keeps its channel busy
from cycle T + 2, when the command has reached the channel, through cycle s0 + n - 1, which carries its last sample.
Here n counts the samples that the pulse actually emits, so a pulse cut by the next one ends at the new pulse's s0 - 1
and the channel stays busy across the cut. Frame steps and malformed commands make no channel busy, and a reset of
clk_syn ends every busy span.

A table access of a busy channel is refused at once with the busy status, and nothing is written. So tables are loaded
while their channel is idle. A write to channel 0xf is refused if any channel is busy, and its status is then busy: a
channel busy in the first of the two cycles that the write checks (below) stops the write in every channel, and one
that turns busy only in the second refuses alone while the others take the write. Registers are always accessible.

``STATUS`` lets software see in one read which channels are busy, instead of learning it from a refused table access.
Bit c is 1 if channel c is busy in the clk_syn cycle that the read takes. A ring access is decided at the clk_ring edge
that registers byte 12, crosses to clk_syn at the next clk_ring edge and acts only after the bridge's synchroniser. So
the read takes one cycle that begins more than 3 ns and at most 6 ns after that next edge. Which of these cycles it is
depends on the phase between the clocks, and the last one allows for a synchroniser that resolves a cycle late. A
table access decided at the same edge checks two neighbouring cycles among those that begin more than 2 ns and at
most 5 ns after the next edge, which two depending on the phase and the synchroniser. It is refused if its channel is
busy in either of them, and performed otherwise. At 100 MHz these windows begin 13 to 16 ns and 12 to 15 ns after the
deciding edge. A ``STATUS`` read and a table access of the same channel, in neighbouring packets for example,
therefore agree whenever the channel's busy state holds from the first cycle that either of them may check to the
last.

As an example, take a ``STATUS`` read whose byte 12 is registered at 9,644.3 ns, with the next clk_ring edge at
9,654.3 ns. It takes cycle 9,658, 9,659 or 9,660. A pulse of channel 0 accepted at T = 9,654 is busy from cycle 9,656,
and bit 0 reads 1. With T = 9,658 the channel is busy from cycle 9,660, and bit 0 may read either way. With T = 9,660 it
reads 0. At the end of a pulse, bit 0 reads 0 if the last sample is in cycle 9,657 or earlier, either way if it is in
cycle 9,658 or 9,659, and 1 if it is in cycle 9,660 or later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - pulse to a channel that is playing
     - the new pulse starts at its s0, the old one ends at s0 - 1 and reports what it emitted
   * - two commands of one channel with the same start cycle
     - the later one is malformed
   * - pulse less than 4N cycles after the channel's last pulse start
     - malformed
   * - frame step during a pulse
     - the phase step enters the accumulator at its start cycle, the pulse goes on, and its later samples carry the step
   * - pulses of several channels ending in one cycle
     - reports in channel order
   * - ring table access to a channel with a pulse in flight
     - refused busy at once, memory unchanged
   * - ring table access and a pulse command to the same idle channel at about the same time
     - order free: the access is either performed before the pulse's first read, and the pulse uses the new contents, or
       refused busy
   * - ``STATUS`` read while a pulse of channel c is accepted, starts, is cut or ends
     - bit c gives the busy state of the one cycle that the read takes; through a start delay, the first sample and a
       cut the channel stays busy
   * - ``STATUS`` read and a table access of one channel in neighbouring packets
     - they agree unless the channel's busy state changes within the cycles that either of them may check
   * - write or broadcast write to ``STATUS``
     - address error; ``STATUS`` and every setting unchanged
   * - two ring accesses
     - performed one after the other in ring order; the ring never holds an access beyond its packet
   * - ring accesses against commands
     - no order; settings writes become active only at a command start, so a retune lands on a cycle fixed by the
       command port
   * - ``vz_ready`` held low
     - reports wait in the FIFO; when it fills, ``cmd_ready`` stays low for pulse commands; nothing is lost
   * - malformed command
     - consumed (it completes its handshake), counted, dropped

Resets
------

Each reset input is asynchronous at the port and is synchronised into its own clock domain. A reset of one domain is
also passed to the others, and the block staggers it so that no port accepts a transfer while the logic behind it is in
reset or about to be: ``cmd_ready`` drops first, the logic behind it is reset only after ``cmd_ready`` has been low for a
``clk_seq`` edge, and release runs the other way. ``cmd_ready`` is low from the third ``clk_seq`` edge after
``rst_syn_n`` or ``rst_seq_n`` falls, and the logic behind it is reset from the fifth. The three resets may be asserted
in any combination and order. Each reset input is held low for at least 20 ns, ``rst_ring_n`` for at least three
``clk_ring`` cycles. At power-up all three are asserted together.

.. list-table::
   :header-rows: 1

   * - reset
     - state cleared
     - traffic in flight
   * - ``rst_seq_n`` alone
     - command port, credits, ``ERRORS``, the report FIFO (both halves), the virtual-Z port
     - commands already accepted start at their s0; pulses play to the end but give no report; a word being offered on
       ``vz_*`` is withdrawn, since this is the port's own domain; ring accesses are performed as usual, and ``ERRORS``
       reads 0
   * - ``rst_syn_n`` alone
     - channels, accumulators, active and shadow settings, dispatch, the report FIFO entries not yet offered, the clk_syn
       half of the ring bridge
     - every command accepted and not finished is abandoned at once with its report; ``flux_valid`` goes low; the pair
       being offered on ``vz_*`` stays and completes its handshake; credits are restored to the number of free entries;
       ring accesses are refused busy, but a write that has already acted answers what it did (performed, or busy where
       its channel refused it)
   * - ``rst_ring_n`` alone
     - ring node and the ring half of the bridge
     - the packet passing through is lost and ``ring_out`` is 0 until the bytes that arrive after the release come out,
       so an access that the reset interrupts is not answered, then or later; an access that the clk_syn side had
       already performed stays performed; an access decided at one of the first two ``clk_ring`` edges after
       ``rst_ring_n`` falls may still be performed, though its status is lost; the rest of the block runs on

During a reset of ``clk_syn`` ``flux_code`` is 0 and ``flux_valid`` is 0. Tables keep their contents through every
reset. After the reset ``flux_code`` stays 0 until it changes to the idle code of bias 0, within 64 cycles, and no
sample that was in flight at the reset ever reaches the port.

First access after each reset
   - ``clk_seq`` or ``clk_syn``: ``cmd_ready`` rises once both domains are out of reset, within five ``clk_seq`` cycles
     of the later release; a command offered in the first cycle in which ``cmd_ready`` is high is accepted and starts at
     its s0.
   - ``clk_ring``: a packet whose first byte arrives in the first ``clk_ring`` cycle after ``rst_ring_n`` is released is
     forwarded and performed normally. A packet whose first byte arrives in the ``clk_ring`` cycle in which
     ``rst_ring_n`` is released is either lost or forwarded and performed normally.
   - A ring access is decided at the ``clk_ring`` edge that registers the packet's byte 12. If ``rst_syn_n`` has been
     low for four ``clk_ring`` cycles or more at that edge, the access is refused busy, whatever its address. One
     decided less than four ``clk_ring`` cycles before ``rst_syn_n`` falls, or less than four into it, may be performed
     or refused busy, and a refused access changes nothing. One decided within eight ``clk_ring`` cycles after
     ``rst_syn_n`` is released may still be refused busy, and any later one is performed.

Throughput
----------

Each channel emits one sample per ``clk_syn`` cycle, so the block reaches N GS/s (4 GS/s) when every channel chains
pulses with no gap. The command port takes one command per ``clk_seq`` cycle and the virtual-Z port gives one word per
``clk_seq`` cycle. Four channels chaining minimum-length pulses (4N = 16 samples) need 4 commands and 8 words in every 8
``clk_seq`` cycles. Both ports sustain that with ``cmd_ready`` never low when the sequencer spreads the commands, one
in every second ``clk_seq`` cycle. A burst of four commands in four consecutive cycles, repeated every 8 cycles, needs
more report entries than the credit loop frees in time, and ``cmd_ready`` then drops for a cycle now and then.
