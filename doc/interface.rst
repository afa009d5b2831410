Interface
=========

The k-space engine (``kspace_engine``) takes weight blocks and row sets on its
ingress stream, fills the skipped target row of every coil, and sends the
acquired rows and the filled rows on its egress stream. A register ring on its
own clock gives firmware the engine's status. This page gives what you see at
the ports and registers, fully enough to verify the engine from. The numbers
that depend on ``LANES`` (lanes per partition, 5 unless the specification's
sizing section says otherwise) are given as formulas.

The engine has two revisions with the same ports. The base revision rounds
half up and reads ``STATUS`` bit 4 as 0. The respin, a metal-only change of
the base, rounds half to even and sets ``STATUS`` bit 4 when the host leaves
the lanes without a row set. Everything else on this page holds for both.

Ports
-----

Every port is synchronous to ``clk`` except the ring ports, which are
synchronous to ``ring_clk``, and the two resets, which are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock, 1.41 GHz (709 ps)
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     - register-ring clock, 125 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - reset of the ``ring_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ingress data, eight samples a beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ingress ready, driven from a register
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a block
   * - ``s_axis_tuser``
     - in
     - 1
     - bit 0 marks a header beat
   * - ``m_axis_tdata``
     - out
     - 256
     - egress data, driven from registers
   * - ``m_axis_tvalid``
     - out
     - 1
     - egress beat valid, driven from a register
   * - ``m_axis_tready``
     - in
     - 1
     - egress ready
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a block
   * - ``m_axis_tuser``
     - out
     - 1
     - bit 0 marks a header beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring word valid
   * - ``ring_in_data``
     - in
     - 32
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring word valid, driven from a register
   * - ``ring_out_data``
     - out
     - 32
     - ring word, driven from a register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - not read by the engine
   * - ``scan_in``
     - in
     - 56
     - scan chain inputs
   * - ``scan_out``
     - out
     - 56
     - scan chain outputs, low until the chains are stitched

Chains 0 to 6 of the top run on ``clk`` and chain 7 on ``ring_clk``. Chain
8 + 12p + k is chain k of partition ``u_group<p>``.

Both streams follow AXI4-Stream: a beat moves in a cycle in which ``tvalid``
and ``tready`` are both high at the rising edge of ``clk``. The engine never
lowers ``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tlast`` or
``m_axis_tuser`` while a beat waits, except through a ``clk`` reset.

Sample and beat formats
-----------------------

A sample is a complex number of two 16-bit two's complement values. In every
32-bit sample field, I is in bits 15 to 0 and Q in bits 31 to 16. A beat holds
samples 0 to 7, sample s in ``tdata[32s+31:32s]``. A weight has the same
format and is read as Q1.15.

Every block on either stream starts with one header beat, with ``tuser[0]``
high, and ends with ``tlast`` on its last beat. Only the header beat has
``tuser[0]`` high. The header fields are these; bits not listed are zero on
egress and ignored on ingress.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Weight block (kind 1)
     - Row set (kind 2)
     - Acquired row (kind 3)
     - Filled row (kind 4)
   * - 3:0
     - kind
     - 1
     - 2
     - 3
     - 4
   * - 4
     - copy A
     - ignored
     - forward row A
     - 0
     - 0
   * - 5
     - copy B
     - ignored
     - forward row B
     - 0
     - 0
   * - 15:8
     - exponent
     - weight exponent
     - row-set exponent
     - row-set exponent
     - output exponent
   * - 23:16
     - row
     - ignored
     - target row
     - row number (A or B)
     - target row
   * - 31:24
     - row A
     - ignored
     - number of row A
     - 0
     - 0
   * - 39:32
     - row B
     - ignored
     - number of row B
     - 0
     - 0

Exponents are 8-bit two's complement. The output exponent is the row-set
exponent plus the weight exponent that was valid when the row set started to
compute, in 8 bits, so it wraps modulo 256. On ingress only kinds 1 and 2 are
known. Kinds 0 and 3 to 15 are unknown there.

Weight block
~~~~~~~~~~~~

A weight block is its header and 640 payload beats, 5,120 weights in all.
Weight w of the block (sample ``w mod 8`` of payload beat ``w div 8``) is the
weight for

- target coil ``tc = w div 320``,
- source row ``r = (w div 160) mod 2`` (0 is row A, 1 is row B),
- channel ``ch = (w div 5) mod 32``,
- kernel column ``k = w mod 5``.

The engine takes one weight a cycle, so it accepts about one weight beat in
eight cycles.

Row set
~~~~~~~

A row set is its header and 2,048 payload beats. Payload beat n carries coil
``n mod 16``, columns ``8b`` to ``8b+7`` with ``b = (n div 16) mod 32``, of
row slot ``q = n div 512``: 0 is row A, 1 row B, 2 row A' and 3 row B'. Rows
A' and B' are the rows at the point-reflected positions of A and B, in natural
column order, as acquired. Column x of a row is sample ``x mod 8`` of its beat.

Acquired row
~~~~~~~~~~~~

For each of rows A and B whose copy flag is set, the engine sends an acquired
row block while the row set loads: a header and the row's 512 payload beats,
exactly as they came in (same order, same data, ``tuser[0]`` low). Row A's
header goes out when the row-set header is taken, and row B's with row B's
first payload beat, so a row set that ends at its header sends no acquired
row, and one that ends within row A sends none for row B. Row A's block is
sent before row B's.
``tlast`` is on the 512th payload beat. Beats past the 2,048th of an overlong
row set are consumed and not copied.

Filled row
~~~~~~~~~~

For each row set that computes, the engine sends one filled-row block: a
header and then, for each group g of ``GROUPS = ceil(256 / LANES)`` groups, 16
beats. Group g covers columns ``c = g * LANES`` to ``c + LANES - 1``. Its beats
are in the order in which the partitions drain them: for local coil t from 0
to 3, for partition p from 0 to 3, target coil ``4p + t``. In each beat,
sample j (j below ``LANES``) is the filled sample of column ``c + j``, or zero
where ``c + j`` is above 255. Samples ``LANES`` to 7 are zero. ``tlast`` is on
the last beat of the last group, so the block has ``1 + 16 * GROUPS`` beats
(833 at five lanes).

Filled rows never overlap. A row set that has loaded while the egress still
holds beats of the previous filled row waits, with ``s_axis_tready`` low,
until the egress has queued that row's last beat, and only then starts to
compute.

Computation
-----------

The filled sample of target coil tc at column x is

.. math::

   y(tc, x) = \mathrm{sat}\Big(\big\lfloor \tfrac{a}{2^{15}} + \tfrac12 \big\rfloor\Big),
   \quad a = \sum_{r=0}^{1} \sum_{ch=0}^{31} \sum_{k=0}^{4}
   w(tc, r, ch, k)\, s(r, ch, x + k - 2)

with complex products, computed on I and Q alike. The window sample
``s(r, ch, p)`` is

- for ``ch`` below 16: sample p of coil ch in row A (r = 0) or B (r = 1),
- for ``ch`` of 16 and above: the conjugate of sample ``256 - p`` of coil
  ``ch - 16`` in row A' (r = 0) or B' (r = 1), where the conjugate negates Q
  and saturates, so that a Q of -32768 becomes +32767,
- zero where p is outside 0 to 255, and zero for virtual channels at p = 0
  (its reflection, 256, is outside the row too), so mirror column 0 is never
  read.

The sum a is kept in 40-bit two's complement and wraps modulo 2^40. No wrap can
occur while every I and Q of the weights and samples lies within ±29,308
(320 complex products, each part at most 2 x 29,308^2, stay below 2^39).
In the base revision rounding is half up, as the formula gives: bit 14 of a
is added to bits 39 to 15 without a wrap (26 bits), and the result is
saturated to -32768 to +32767.

The respin rounds half to even. The bit added to bits 39 to 15 is bit 14 AND
(bit 15 OR any of bits 13 to 0), so a sum whose bits 14 to 0 are exactly
0x4000 goes to the even result, and every other sum rounds as in the base
revision. Rounding comes before saturation in both revisions:

.. list-table::
   :header-rows: 1

   * - a / 2^15
     - Base revision
     - Respin
   * - 0.5, 1.5, 2.5
     - 1, 2, 3
     - 0, 2, 2
   * - -0.5, -1.5, -2.5
     - 0, -1, -2
     - 0, -2, -2
   * - 32766.5
     - 32767
     - 32766
   * - 32767.5 (rounds to 32768)
     - 32767, saturated
     - 32767, saturated
   * - 32768.5
     - 32767, saturated
     - 32767, saturated
   * - -32767.5
     - -32767
     - -32768
   * - -32768.5 (rounds to -32768)
     - -32768
     - -32768
   * - -32769.5
     - -32768, saturated
     - -32768, saturated

Timing at the ports
-------------------

While a row set computes, each group takes exactly 1,280 cycles unless the
egress is back-pressured. A row set sent back to back with its weight block
already loaded takes about ``2048 + 1280 * GROUPS`` cycles.

``s_axis_tready`` is low

- while ``rst_n`` is low and for the cycles given under resets,
- at every header while a row set is loading, waiting or computing, until
  the last slot of its computation has left the lanes,
- on weight payload, seven cycles in eight on average,
- while the egress cannot take the beats of an acquired row.

The engine never holds a payload beat of a row set that forwards no row (no
copy flag, or ``weights_valid`` low at its header).

``s_axis_tready`` is low in every cycle in which the lanes compute or a
loaded row set waits, that is from the cycle after the last beat of a row set
that computes until the last slot of its computation has left the lanes. At
the ports this shows as ``s_axis_tready`` staying low from that last beat
until the first beat of the last group of the row set's filled-row block has
been taken, because the computation cannot end before then.

The testbench's port checker holds every run of both revisions to the part
that the ports show. At the end of each filled-row block of at least one
group, it checks that ``s_axis_tready`` stayed low from the last beat of the
row set before it until the first beat of the block's last group was taken.
It does not see the cycles from that beat until the last slot leaves the
lanes, in which ``s_axis_tready`` must still be low, nor a row set whose
filled-row block a ``clk`` reset cuts or that is discarded without output.

A header held by a computation is taken at the earliest ``2 * LANES + 6``
cycles (18 at six lanes) before the last beat of that computation's
filled-row block, when ``m_axis_tready`` stays high through the block. By
then the last slot has left the lanes.

Block rules
-----------

The ingress decodes the beat after a ``tlast`` as a header. ``tuser[0]`` is
read only there.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - header beat without ``tuser[0]``, or of an unknown kind
     - the block is consumed up to its ``tlast`` and ``block_error`` is set
   * - weight header
     - ``weights_valid`` is cleared
   * - weight block ending with ``tlast`` on payload beat 640
     - the weights and exponent are taken, ``weights_valid`` is set
   * - weight block with ``tlast`` early, or none on beat 640
     - consumed up to ``tlast``, ``weights_valid`` stays low, ``block_error`` set
   * - row set whose header arrives with ``weights_valid`` low
     - loaded without copies, then discarded, ``rowset_dropped`` set
   * - row set ending with ``tlast`` on payload beat 2,048
     - computed, if ``weights_valid`` was high at its header
   * - row set with ``tlast`` early, or none on beat 2,048
     - consumed up to ``tlast``, discarded, ``block_error`` set (and not
       ``rowset_dropped``, even if the weights were invalid)
   * - header beat that carries ``tlast`` itself
     - a block of one beat, which is short for every kind, so
       ``block_error`` is set (a weight header also leaves ``weights_valid``
       low)
   * - ``tlast`` early inside a row whose copy is open
     - that beat is copied with ``tlast`` high, which ends the acquired-row
       block short
   * - header during a row set's load or computation
     - held (``s_axis_tready`` low) until the computation ends
   * - weight block while weights are read
     - cannot happen: its header is held until the computation ends

A row set whose computation started always sends its full filled-row block. A
discarded row set sends no filled-row block. Acquired rows forwarded before a
row set was found short stay as they were sent.

Registers
---------

The ring carries 32-bit words, one packet a word, with no back-pressure. Each
node registers the word and passes it on one ``ring_clk`` cycle later.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - hops
     - nodes still to pass; a request with hops of 0 is for this node
   * - 27
     - response
     - 0 request, 1 response
   * - 26
     - write
     - 0 read, 1 write
   * - 25:24
     - status
     - in a response: 0 done, 1 busy, 2 ``clk`` domain in reset, 3 no register
   * - 23:16
     - address
     - register address
   * - 15:0
     - data
     - write data, or read data in a response

A node forwards a response unchanged, and a request with non-zero hops with
hops less one. It answers a request with hops of 0 in the same slot: the word
leaves as a response with hops 0, the same write bit and address, its status,
and the read data (for a read) or the write data (for a write). A read that
is not done returns data 0, and so does a write to an unknown address or to
``ID``. The node still answers a word that it samples at the first or second
``ring_clk`` edge at which ``ring_rst_n`` is low. From the third such edge to
the third edge after ``ring_rst_n`` rises it drops every word, with no
response and no effect, and it answers again from the fourth edge after the
rise.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - read
     - bits 15:8 0x4B, bits 7:4 ``LANES``, bits 3:0 revision 1 (in both
       revisions of the engine)
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear
     - see below
   * - 0x02
     - ``SCRATCH``
     - read and write
     - 16 bits in the ring domain, cleared by ``ring_rst_n``

``STATUS`` bits. The ``clk`` domain holds them, and a read returns them through
two-flop synchronizers, so a read shows a change two to three ``ring_clk``
cycles late. A bit that a block sets or clears (``weights_valid``,
``block_error``, ``rowset_dropped``) changes within 32 ``clk`` cycles of the
beat that decides it, or of the egress taking the last acquired-row beat
queued ahead of that beat, whichever is later.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``weights_valid``
     - a complete weight block is loaded
   * - 1
     - ``lanes_waiting``
     - live: the lanes have no row set to compute and the ingress took no
       beat in the last ``clk`` cycle
   * - 2
     - ``block_error``
     - sticky: a malformed block was consumed
   * - 3
     - ``rowset_dropped``
     - sticky: a row set was discarded for lack of valid weights
   * - 4
     - ``lanes_starved``
     - respin, sticky: the host left idle lanes without a beat (see below).
       Reserved in the base revision, reads 0
   * - 15:5
     - reserved
     - read 0

A write to ``STATUS`` crosses to ``clk`` with a four-phase handshake and clears
each sticky bit whose data bit is 1. Where a ``clk`` event sets a bit in the
same cycle as the clear, the bit stays set.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ``STATUS`` while an earlier one is still crossing
     - no effect, status busy; the earlier write completes unchanged
   * - access to ``STATUS`` while the ``clk`` domain is in reset
     - no effect, status ``clk`` in reset (a write keeps its data in the
       response, a read returns 0). Status 2 takes precedence over busy.
   * - access to an unknown address, or a write to ``ID``
     - no effect, status no register, data 0
   * - ``ring_rst_n`` while a ``STATUS`` write is crossing
     - the write, already answered done, takes effect once or not at all
   * - read of ``STATUS`` while a write is crossing
     - answered done; each bit shows its value from before or after the clear
   * - read of ``ID`` or ``SCRATCH``
     - always answered, in any ``clk`` state
   * - two requests for this node in consecutive words
     - each is answered in its own slot

``lanes_starved`` (respin). A host gap is a cycle n in which
``s_axis_tready`` is high and ``s_axis_tvalid`` low. Every host gap sets the
bit at e(n + 1), the rising edge of ``clk`` at the end of cycle n + 1. The
lanes are idle after every gap, because ``s_axis_tready`` is low while they
compute or a loaded row set waits (see "Timing at the ports"). A host that
keeps ``s_axis_tvalid`` high through row sets and weight
blocks sent back to back never sets it, although ``lanes_waiting`` rises in
the engine's own hand-over bubbles. With no traffic, every cycle in which the
engine is ready is a gap, so the bit sets soon after every ``clk`` reset of
an idle engine.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome for ``lanes_starved``
   * - read
     - shows a gap of cycle n when the request reaches the node at the third
       ``ring_clk`` edge after e(n + 1) or later (the fourth if the first
       synchronizer flop resolves late), so one ``clk`` cycle and two to
       three ``ring_clk`` cycles after the gap
   * - ``STATUS`` write with data bit 4 set, answered done
     - clears the bit at the third ``clk`` edge after the ``ring_clk`` edge
       that takes the write (the fourth if the request's synchronizer
       resolves late)
   * - that clear meets a gap that sets the bit at the same edge
     - the bit stays set
   * - clear while the host still offers nothing and the engine is ready
     - the next gap sets the bit again, so a read after the clear returns 1
   * - write answered busy
     - no effect on the bit
   * - ``rst_n``
     - cleared from the fourth ``clk`` edge of the reset; reads during the
       reset answer status 2 with data 0
   * - ``ring_rst_n`` alone
     - unchanged; the ``STATUS`` synchronizers have no reset, so the first
       read that the node answers after the reset returns the bit as it is

A write to ``STATUS`` is answered done at once and keeps the crossing busy for
the next five ``ring_clk`` cycles. Firmware that writes ``STATUS`` twice in a
row either waits 8 ``ring_clk`` cycles or repeats a write that answers busy.

Resets
------

Both resets are asynchronous inputs. Each is synchronized to its clock by two
flops before it acts, in assertion and in release alike, so no output changes
between clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 64 ``clk`` periods and 5 ``ring_clk`` periods, whichever is longer
     - ingress, coil memories' control state, sequencer, the four
       partitions, egress, ``weights_valid``, the sticky ``STATUS`` bits and
       the ``clk`` side of the ring crossing
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods
     - the ring node, ``SCRATCH`` and the ring side of the crossing;
       computation goes on

``s_axis_tready`` and ``m_axis_tvalid`` go low on the third ``clk`` edge at
which ``rst_n`` is low (two edges to synchronize it, one to clear the pin
registers). The logic behind them is reset from the next edge on, so no beat
is taken or offered while it is in reset. A beat that moves at the edge on
which the pins fall was taken or offered by logic still running, and belongs to
a block that the reset cuts. Neither pin rises before the fourth ``clk`` edge
after ``rst_n`` rises.

After a ``clk`` reset the ingress discards beats, with no error, until one
with ``tuser[0]`` high, which it decodes as a header. An egress block cut by
the reset ends without ``tlast``, and the next beat that the engine offers is a
header. A ring access to ``STATUS`` during a ``clk`` reset is answered with
status 2. A ``ring_clk`` reset alone leaves the ``clk`` domain running and
``STATUS`` as it was.

The crossing's request returns to zero on a reset of either side. The minimum
``rst_n`` time lets the ring side see the reset and drop its request before the
``clk`` side leaves reset, so a write in flight is never repeated.

Partition ports
---------------

Each ``coil_group`` sees only synchronous ports on ``clk``. ``W = LANES + 4``
is the window length. All ports sit on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - reset, already synchronous to ``clk``, active low
   * - ``window_load``
     - in
     - 1
     - load the window register from ``window_data`` at this edge
   * - ``window_data``
     - in
     - 32W
     - window positions 0 to W-1, position i in bits 32i+31:32i, already
       reflected, conjugated and zero-padded
   * - ``step_valid``
     - in
     - 1
     - a slot is issued
   * - ``step_first``
     - in
     - 1
     - first slot of a target coil: the accumulators restart with its product
   * - ``step_last``
     - in
     - 1
     - last slot of a target coil: the sums move to the drain registers
   * - ``step_bank``
     - in
     - 3
     - kernel column k, 0 to 4
   * - ``step_addr``
     - in
     - 8
     - weight address: local coil t in bits 7:6, row r in bit 5, channel in
       bits 4:0
   * - ``weight_write``
     - in
     - 1
     - write ``weight_data`` to bank ``weight_bank`` at ``weight_addr``
   * - ``weight_bank``
     - in
     - 3
     - bank, 0 to 4
   * - ``weight_addr``
     - in
     - 8
     - address, as ``step_addr``
   * - ``weight_data``
     - in
     - 32
     - weight, I in bits 15:0 and Q in bits 31:16
   * - ``result_valid``
     - out
     - 1
     - a rounded value is on ``result_data``
   * - ``result_data``
     - out
     - 16
     - rounded and saturated value
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 12
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - chain outputs, low until stitched

``weight_write`` is never high in a cycle in which ``step_valid`` is high.
The window for a slot arrives three cycles after the slot's ``step_*``: a
slot with kernel column 0 presented on ``step_*`` in cycle n has its window on
``window_*``, with ``window_load`` high, in cycle n + 3. Slots with kernel
columns 1 to 4 follow on consecutive valid steps, and the window register moves
one position on each of them, so lane j always reads position j. The specification's
edge table gives each register's edge for one slot.

After the slot with ``step_last``, each partition puts out ``2 * LANES``
values on consecutive cycles: lane 0 I, lane 0 Q, lane 1 I, and so on to lane
``LANES - 1`` Q. The first value follows the last slot's step by a fixed number
of cycles that the edge table gives.

Window path and edge table
--------------------------

The window path runs from the coil memory reads to the partition window
registers. It must be at most 5 cycles long, because the partitions read
their weights in lockstep with it.

A window needs three words of one single-port coil memory (four for some
windows at six lanes), read on consecutive cycles t to t + 2 (t + 3). The
words read first wait in holding registers in the centre band. The last word
goes through two stages. Stage a reads it, selects the memory across the
spine and registers it in the centre band. Stage b aligns the words, reverses
and conjugates virtual channels, pads with zero, and drives the broadcast
wire straight into the window register of each partition. The window register
loads at t + 5 at the latest, so every word's path from its read to the
window register is at most 5 cycles, and the last word's path is 2. The
reflection unit carries an assertion on this read-to-window latency.

The weight path is deeper than the window path. A slot's weight goes through
the weight memory address, the memory read with the bank select into the
distribution register, and the copy beside each lane. The sequencer
therefore launches ``step_*`` ahead of the window by that extra depth. A slot
with kernel column 0 on ``step_*`` in cycle n has its window on
``window_*`` in cycle n + 3 (see Partition ports above), and each lane's
weight register and the window register
load on the same edge. The sequencer issues the read of window word i with
the slot of kernel column i, so the reads are spread over the first slots of
the window that they serve.

The table gives the edge at which each register loads for one window at
five lanes. Cycle n is the cycle in which the window's slot with kernel
column 0 is on ``step_*``. Edge e(m) is the rising edge of ``clk`` at the end
of cycle m, which samples what is present in cycle m. The window's slots with
kernel columns k = 1 to 4 follow in cycles n + 1 to n + 4, and the next
window's first slot is in cycle n + 5 unless issue was held at a phase
boundary. The window's three words are w = 0, 1 and 2. Rows for the top are
marked T and rows for the partition P.

.. list-table::
   :header-rows: 1
   :widths: 50 6 20 24

   * - Register or event
     - Level
     - Present in cycle
     - Loaded at edge
   * - sequencer slot counters hold slot k
     - T
     - n - 2 + k
     - e(n - 3 + k)
   * - step pipeline stage 0 (``g_pipe[0]``, ``pipe_valid[0]``)
     - T
     - n - 1 + k
     - e(n - 2 + k)
   * - ``phase_issue``, when slot 0 of a phase is issued
     - T
     - n - 1
     - e(n - 2)
   * - coil memory read address and enable for word w (``read_address``,
       ``read_enable``, ``read_word``)
     - T
     - n - 1 + w
     - e(n - 2 + w)
   * - coil memory read of word w (clock edge of the SRAM)
     - T
     - data in n + w
     - e(n - 1 + w)
   * - ``step_*`` registers, stage 1, driving the four partitions
     - T
     - n + k
     - e(n - 1 + k)
   * - registered memory select (``u_reflection.select``)
     - T
     - n + w
     - e(n - 1 + w)
   * - window controls in the sequencer (``window_valid``,
       ``window_virtual``, ``window_offset``, ``window_mask``), taken with the
       read of word 2
     - T
     - n + 1
     - e(n)
   * - holding register of word w (``u_reflection.g_hold[w]``), after the
       16-way select across the memories (window stage a)
     - T
     - n + 1 + w until reloaded
     - e(n + w)
   * - step input registers (``slot_valid[1]``, ``slot_bank``,
       ``slot_address`` in ``group_control``)
     - P
     - n + 1 + k
     - e(n + k)
   * - weight memory read (clock edge of the SRAM) and the bank select
       register (``bank_select``)
     - P
     - data in n + 2 + k
     - e(n + 1 + k)
   * - window controls, stage a (``u_reflection.stage_a_*``)
     - T
     - n + 2
     - e(n + 1)
   * - distribution register, after the five-to-one bank select
     - P
     - n + 3 + k
     - e(n + 2 + k)
   * - ``window_load`` register and stage b controls, ``window_data``
       formed from the holding registers without a register (window
       stage b)
     - T
     - n + 3
     - e(n + 2)
   * - lane weight registers (``u_weights.g_lane``)
     - P
     - n + 4 + k
     - e(n + 3 + k)
   * - window register, loaded for k = 0 and moved one position for k = 1
       to 4 (``u_window``)
     - P
     - n + 4 + k
     - e(n + 3 + k)
   * - multiply stages 1, 2 and 3 of every lane
     - P
     -
     - e(n + 4 + k), e(n + 5 + k), e(n + 6 + k)
   * - accumulators (I and Q, 40 bits), and the drain registers on the
       slot with ``step_last``
     - P
     -
     - e(n + 7 + k)

A word's path from its read to the window register is 4 cycles for word 0,
3 for word 1 and 2 for word 2, the last word, which spends one cycle in the
read and select into the centre band and one in stage b and the broadcast.
The lane weight registers and the window register load at the same edge,
e(n + 3 + k).

At six lanes a window spans four words. The slot counters then lead
``step_*`` by three cycles (one more step pipeline stage), the words are read
at e(n - 2) to e(n + 1), the window controls are taken with the read of
word 3, and word 0 takes 5 cycles to the window register. The last word still
takes 2 cycles, and the window register still loads at e(n + 3).

The slot with ``step_last`` ends a phase. If it is on ``step_*`` in cycle m,
its sum goes into the drain registers at e(m + 7), and the partition puts out
the phase as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at edge
   * - drain registers of every lane
     - e(m + 7)
   * - rounding select stage, lane 0 I
     - e(m + 8)
   * - ``result_data`` and ``result_valid``, lane 0 I
     - e(m + 9)

``result_valid`` is high in cycles m + 10 to m + 9 + 2 x ``LANES``, so the
first value follows the slot's step by 10 cycles. Lane j I
is on ``result_data`` in cycle m + 10 + 2j and lane j Q in cycle
m + 11 + 2j.

The accumulator restarts one edge early. At the end of the cycle in which
the slot with ``step_first`` is in multiply stage 3, the accumulator loads
zero, and at the same edge the drain registers take the sum of the last slot
of the previous target coil, if that slot accumulates there. The slot with
``step_first`` then adds its product to zero at its own e(n + 7 + k). Slots of one target coil may have
idle cycles between them.

A weight write on ``weight_*`` in cycle m is registered at e(m) and written
to its bank at e(m + 1). ``weight_write`` and ``step_valid`` are never high in
the same cycle, and both accesses reach the memories one cycle after their
ports, so they never meet at a bank.

A row set starts when ``rowset_ready`` is high in cycle r. ``computing`` and
``filled_start`` are high from cycle r + 1, and ``filled_exponent`` and
``filled_row`` are loaded at e(r). The slot counters hold the first slot from
cycle r + 2 at the earliest, so the first coil memory read is at e(r + 3) and
the first ``step_*`` is in cycle r + 4 (r + 5 at six lanes). The ingress
writes the odd word of the last beat in cycle r, so reads and writes never
meet. If the final slot of the row set is on ``step_*`` in cycle m,
``computing`` is low from cycle m + 8, the cycle after its accumulate.

The testbench compares every filled sample with the model, using non-uniform
weights and an image whose columns differ, so a weight that is one slot early
or late gives a wrong sum.
