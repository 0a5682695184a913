Savaiite-FRT specification
==========================

Savaiite-FRT is the flit adapter between one UCIe die-to-die link and the chiplet fabric. The link is two x16
modules at 16 GT/s. Each module delivers 256 bits per nanosecond on its own forwarded clock, and the two together
fill a 512-bit datapath on ``core_clk`` at 1.0 GHz. A flit is 256 bytes, which is four beats of 512 bits, so the
block moves one flit every four core cycles in each direction.

On the receive side the block captures both modules, deskews them in two-clock elastic buffers, corrects one
symbol in each of three Reed-Solomon interleaves, checks a CRC-64, checks the sequence number, and queues good
flits for the host clock domain. The host side repacks the payload into 512-bit words with SEC-DED check bytes.
On the transmit side protocol words are cut into flit payloads, framed, protected and sent, and every new flit is
kept in a replay buffer until the far side acknowledges it. Configuration and error counters sit behind APB3.

The block is built flat as the level ``frt``. Ports and registers are defined in the Savaiite-FRT interface
document. This document is the specification for the RTL, the reference model and the testbench.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rx_capture`` (x2)
     - ``rx_clk0``, ``rx_clk1``
     - samples 16 lanes and the module's valid on the falling edge, retimes them to the rising edge, counts beats
   * - ``elastic_buffer`` (x2)
     - ``rx_clkN`` to ``core_clk``
     - four 64x64 two-clock macros, 64 beats, Gray pointers in both directions
   * - ``rx_align``
     - ``core_clk``
     - reads both buffers together at a slot start when both hold a whole flit, forms the 512-bit beat
   * - ``fec_decoder``
     - ``core_clk``
     - syndromes, error position and value for each interleave, ``FEC_DEPTH`` beats of staging, correction
   * - ``crc_check``
     - ``core_clk``
     - CRC-64 over the corrected flit
   * - ``replay_ctrl``
     - ``core_clk``
     - link state, sequence check, ACK/NAK decision, go-back-N, replay timer, empty-slot rule
   * - ``delivery_queue``
     - ``core_clk`` to ``host_clk``
     - eight 128x64 two-clock macros, 32 flits, commit or discard per flit
   * - ``host_packer``
     - ``host_clk``
     - joins payloads into 512-bit words and adds eight SEC-DED (72,64) check bytes
   * - ``tx_packer``
     - ``core_clk``
     - cuts protocol words into flit payloads
   * - ``flit_builder``
     - ``core_clk``
     - header with an empty ACK/NAK field, CRC-64 and FEC check bytes
   * - ``replay_buffer``
     - ``core_clk``
     - four 256x128 single-port macros, 64 flits
   * - ``tx_merge``
     - ``core_clk``
     - writes the current ACK/NAK into every outgoing flit and corrects its CRC and FEC bytes
   * - ``apb_regs``
     - ``apb_clk``
     - configuration, status and error counters, handshakes to the core domain

Flit format
-----------

A flit is 256 bytes, numbered 0 to 255. Beat k (0 to 3) holds bytes 64k to 64k+63, and byte j of a beat is bits
8j+7 to 8j of the 512-bit beat.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 5
     - header
   * - 6 to 241
     - payload (236 bytes)
   * - 242 to 249
     - CRC-64 over bytes 0 to 241, most significant byte in byte 242
   * - 250 to 255
     - FEC check bytes, two for each interleave

The header is a 48-bit field H with H[8b+7:8b] in byte b.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - H[1:0]
     - flit type
     - 0 NOP, 1 payload, 2 reset request, 3 reset answer
   * - H[7:2]
     - payload length in dwords
     - 1 to 59 in a payload flit, 0 in other flits
   * - H[11:8]
     - first-word offset in dwords
     - offset within the payload of the first protocol word that starts in this flit
   * - H[12]
     - first-word present
     - 1 when a protocol word starts within the payload length; the offset is 0 when it is 0
   * - H[13]
     - request identifier
     - in reset requests and answers, see Link reset; sent as 0 and ignored in NOP and payload flits
   * - H[23:14]
     - sequence number
     - payload flits only, 0 in other flits
   * - H[25:24]
     - ACK/NAK type
     - 0 none, 1 ACK, 2 NAK, 3 reserved and ignored
   * - H[35:26]
     - ACK/NAK sequence number
     - 0 in a field of type none
   * - H[36]
     - NAK generation
     - the sender's current generation, in ACK and NAK alike; 0 in a field of type none
   * - H[47:37]
     - reserved
     - sent as 0, ignored on receive

The ACK/NAK field is H[36:24], in bytes 3 and 4. Bytes of the payload beyond the length and reserved bits are sent
as 0.

Lanes
~~~~~

Byte j of a beat travels on lane j mod 32, in the lane's low byte for j below 32 and in its high byte otherwise.
Lanes 0 to 15 form module 0 and lanes 16 to 31 module 1. Lane l of module m is ``rx_dataM[16l+15:16l]`` and
``tx_dataM[16l+15:16l]``, so ``tx_data0[16l+7:16l]`` carries byte l and ``tx_data0[16l+15:16l+8]`` byte l+32, while
``tx_data1`` carries bytes 16+l and 48+l.

CRC
~~~

The CRC is CRC-64/WE: polynomial 0x42F0E1EBA9EA3693, initial value all ones, no reflection, final XOR with all ones.
Bytes 0 to 241 are taken in order, each most significant bit first. The check value of the ASCII string
"123456789" is 0x62EC59E3F1A4F00A. Byte 242 holds CRC bits 63 to 56 and byte 249 bits 7 to 0.

FEC
~~~

Byte b belongs to interleave i = b mod 3. Interleave 0 holds 86 bytes and interleaves 1 and 2 hold 85 each. Each
interleave is a shortened Reed-Solomon code over GF(2^8) with the primitive polynomial x^8+x^4+x^3+x^2+1 (0x11D)
and alpha = 0x02. The symbol position of byte b is p(b) = (last - b) / 3, where last is 255, 253 and 254 for
interleaves 0, 1 and 2, so the highest byte of each interleave is position 0. The generator polynomial has the roots
alpha^0 and alpha^1. The check bytes stand at positions 1 and 0.

.. list-table::
   :header-rows: 1

   * - interleave
     - bytes
     - position 1
     - position 0
   * - 0
     - 0, 3, ... 255
     - 252
     - 255
   * - 1
     - 1, 4, ... 253
     - 250
     - 253
   * - 2
     - 2, 5, ... 254
     - 251
     - 254

The encoder chooses the two check bytes so that both syndromes S0 = sum of c(b) and S1 = sum of c(b) alpha^p(b)
are zero over the interleave. The check bytes cover the header, payload and CRC bytes.

The decoder computes S0 and S1 of each interleave.

- Both zero: no error.
- Both non-zero: the error position is p = (log S1 - log S0) mod 255. If p is below the interleave's length, the
  byte at p is corrected by XOR with S0. Otherwise the interleave is uncorrectable.
- Exactly one zero: uncorrectable.

A flit is uncorrectable when any interleave is, and corrected when it is not uncorrectable and at least one interleave
was corrected. The interleaves are decoded on their own, so an uncorrectable flit may still have some bytes changed;
it is discarded either way. With correction disabled (``CTRL.correct_enable`` = 0) any non-zero
syndrome makes the flit uncorrectable and no byte is changed. Two errors in one interleave can be miscorrected, and
the CRC then fails unless the damage lies only in that interleave's check bytes, where it is harmless.

SEC-DED
~~~~~~~

Each 64-bit group g of a host word gets check byte ``host_ecc[8g+7:8g]``. Data bit d of the group has the column
col(d): the 56 eight-bit values of weight 3 in ascending order for d = 0 to 55, then the eight smallest values of
weight 5 in ascending order for d = 56 to 63. Check bit r is the XOR of the data bits d whose column has bit r set.
This is a Hsiao code: every column has odd weight, so a single error is corrected and a double error detected by
the receiver.

Payload stream
~~~~~~~~~~~~~~

Protocol words are 64 bytes, with byte b in ``pl_data[8b+7:8b]``. The words of the protocol port form one byte
stream, word w holding stream bytes 64w to 64w+63. Payload flits carry the stream in order. A payload flit with
length L carries 4L stream bytes in bytes 6 to 6+4L-1. Its first-word offset is the smallest k, in dwords, for which
the stream byte in payload dword k is the first byte of a word. The host port delivers the same stream, word for
word, with ``host_data[8b+7:8b]`` holding byte b.

A payload flit is full (59 dwords) when enough words are waiting. A shorter flit is sent only when the protocol port
has accepted no word for four cycles, so a short transfer does not wait for more words. This is judged when the
payload is cut, and a cut payload is sent as it is. How the stream is cut into
flits is otherwise free; verification checks the stream and not the cut.

Link rules
----------

Slots
~~~~~

The core domain has one free-running slot counter of four cycles. Each TX slot carries a whole flit with
``tx_valid0`` and ``tx_valid1`` high for its four beats, or is empty with both valids low for four cycles. The first
valid beat after an empty slot is beat 0. A receive slot holds a flit when ``rx_align`` reads a whole flit from both
elastic buffers at its start.

The transmitter sends a flit in every slot of up, a NOP flit when it has nothing else (see Link reset for the other
states and their empty slots), with one exception for clock compensation: a slot is sent empty when its paired
receive slot held no flit and no empty slot was sent in the 4,095 slots before it. The paired receive slot is the
one whose ACK/NAK falls into this TX slot (see Pipeline). Both ends follow the same rule. The end with the faster
clock sees its elastic buffer run short, so it gets receive slots without a flit at about the rate at which the far
end's buffer needs an empty slot. One empty slot in 4,096 covers 244 ppm each way. Because the empty slot only
replaces a slot that had nothing to answer, the latency limit holds for every flit.

Sequence numbers and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload flits carry a 10-bit sequence number that starts at 0 after a link reset and counts modulo 1,024. NOP flits
carry none and are never stored for replay. Every flit carries the ACK/NAK field of the receiver.

The receiver keeps the expected sequence number E, a NAK-pending flag and a generation bit G. For each receive
slot that holds a flit while the link is up:

.. list-table::
   :header-rows: 1

   * - received flit
     - action
   * - FEC uncorrectable or CRC bad
     - discard; if no NAK is pending, set it and invert G
   * - good NOP
     - use its ACK/NAK field
   * - good payload, sequence E, queue has room
     - queue it, E = E + 1, clear NAK pending, use its ACK/NAK field
   * - good payload, sequence E, queue full
     - discard as for an error, use its ACK/NAK field
   * - good payload, sequence ahead of E (1 to 511 ahead)
     - discard as for an error, use its ACK/NAK field
   * - good payload, sequence behind E (1 to 512 behind)
     - discard as a duplicate, no new NAK, use its ACK/NAK field

The outgoing field is NAK with E and G while a NAK is pending, ACK with E-1 and G otherwise, and type none until the
first payload flit is queued or the first NAK is set after a link reset. A duplicate is therefore answered by the
current ACK, or by the unchanged NAK, and never by a new NAK. A flit carries one ACK/NAK field, so it cannot carry an
ACK and a NAK together. A NAK with sequence n also acknowledges every flit up to n-1.

The transmitter keeps the oldest unacknowledged sequence A, the next new sequence N and the generation of the last
NAK acted on. The replay buffer holds flits A to N-1, at most 64.

- ACK n, with n from A to N-1: A = n+1.
- NAK n, with n from A to N: A = n. If its generation differs from the last one acted on, the generation is recorded,
  and go-back-N starts at n unless n = N.
- A field outside these ranges is stale and ignored. A repeated ACK of A-1 is one, and it is not an error.
- A new payload flit is sent only when fewer than 64 flits are unacknowledged and no replay is running.
- A replay sends flits n to N-1 in consecutive slots from the replay buffer, ahead of any new flit, except that an
  empty slot for clock compensation can fall between two of them. The replay then holds its place for that slot.
  Deferring the empty slot instead would leave one extra flit in the far end's elastic buffer for every replay, so
  the buffer would overflow in time. The first replayed flit of a NAK is paired with the NAK flit's own receive
  slot, which held a flit, so it is never delayed. A NAK of a new
  generation during a replay restarts it at its own n. A NAK of the same generation changes only A.
- The replay timer counts slots while A differs from N. It restarts when A advances or a replay starts, and it
  starts a replay at A, also during a replay, ``REPLAY_TIMEOUT`` slots after it restarts, or in the next slot when
  ``REPLAY_TIMEOUT`` is set at or below its count. The timer does not fire in an empty slot. It fires in the next
  slot. While ``REPLAY_TIMEOUT`` is 0, its count stays 0. A timeout of 0 turns the timer off, which
  is for test only: the one-bit generation can repeat when every flit carrying a NAK is lost, and only the timer
  then recovers.
- An ACK that passes the replay pointer moves it up to A, so acknowledged flits are not replayed.

A lost NAK is covered by the NAK in every later flit, whose generation is still new to the far end. A lost ACK is
covered by the next one, since ACKs are cumulative. A replayed flit that is lost again leaves the receiver's NAK
pending with an old generation, and the replay timer then recovers.

Link reset
~~~~~~~~~~

A link reset clears the sequence state of both ends and starts a new session. It begins when a core reset ends, and
the far end joins it when it receives the request. Two NOP-like flit types carry it:

- a reset request (type 2), sent by an end that has left core reset, until it is answered
- a reset answer (type 3), sent by an end that has received a request, until the far end's first flit

Neither has a sequence number or a payload, neither is stored for replay, and both carry an ACK/NAK field of type
none. FEC and CRC are checked as for any flit, and a request or answer that fails them is ignored. Each end keeps a
one-bit identifier I, which it inverts when a core reset ends and sends in H[13] of its requests. An answer carries
the identifier of the request that it answers. I has no reset, so its value after power-up is arbitrary.

.. list-table::
   :header-rows: 1

   * - state
     - TX slots
     - good flit received, and next state
   * - reset
     - valids low
     - every flit ignored; when the synchronised core reset ends, I is inverted and the end goes to request; the TX
       slot in which it goes to request is empty and counts as an empty slot sent
   * - request
     - request(I), except that slots 1 to 4 of every 64 are empty, counted from the entry slot, which is slot 0
     - every flit ignored in the 64 slots after the entry slot; after them, with the modules paired:

       - request(x): to answer(x)
       - answer(I): to up
       - any other flit, and every flit while the modules are not paired, ignored
   * - answer(x)
     - answer(x), except that slots 0 to 3 of every 64 are empty, counted from the entry slot, which is slot 0
     - - request(x) ignored, as the same request still in flight
       - request(y) with y not x: to answer(y), entered again
       - answer(I): to up
       - NOP or payload, the far end's first flit: to up, and the flit is handled as in up
       - answer(y) with y not I ignored

       With the modules not paired, answers are ignored, and request(y) with y not x, NOP or payload take the end
       to reset for one slot and from there to request, and the flit is not handled.
   * - up
     - NOP or payload, see Link rules
     - - request(x): to answer(x)
       - answers ignored
       - NOP and payload as in Link rules

A flit that fails FEC or CRC is ignored in request and answer, and handled as in Link rules in up. The TX slot paired
with a decision that changes the link state is empty. Clock compensation follows the same rule in request, answer and
up, and the empty slots of request and answer count as empty slots sent.

Entering request or answer, also answer(y) from answer(x), clears both sequence numbers, the NAK-pending flag, both
generations, the replay buffer's contents and the replay timer, and discards a flit being queued. ``LINK_RESET``
counts each entry. Flits that were not acknowledged before a link reset are lost. Protocol words already accepted but
not yet sent stay in the TX packer and are sent after the link is up. The first flit queued after a core reset, a
link reset or a host reset is marked for the host packer (see Host side).

No rule watches runs of empty receive slots. A loss burst of any length, or a far end held in core reset, leaves an
end in up, sending flits. When the far end's flits come back, the NAK and the replay timer recover what was lost, and
a far end that was reset sends its request.

Why the rules hold
^^^^^^^^^^^^^^^^^^

- Requests and answers have their own types, so an end never takes the answer to its own request as a new request
  and clears again. The runs of empty slots of the previous rules could not tell the two apart, and for a round trip
  of 12 slots and more with a loss of about 30 slots both ends kept clearing each other.
- The answering end answers until the far end's first flit, so a core reset of any length is answered when it ends,
  and a lost answer or a lost first flit is followed by another.
- The channel keeps its order. The far end's flits from before its answer, including those of an older session,
  arrive ahead of the answer, and the request state ignores them. An answer to an earlier request of this end also
  arrives ahead of the answer to the next, which is why one identifier bit is enough to tell the two apart when every
  request lasts a round trip or more.
- A request can be cut short. An end that resets twice within a round trip can see an answer to the request before
  last, which carries its own identifier again, and the far end's flits of a session joined to that older request can
  follow it. An end that resets while the far end still has requests in flight, sent before the far end was
  answered, would answer them and then take the far end's flits of a session that this end never joined as a first
  flit. The first 64 slots of the request state therefore ignore every flit. The far end sends a flit that reaches
  this end's decision L slots later only after it has decided on every flit that this end sent up to L slots
  earlier, so once L is at most 64 every flit taken afterwards was sent after the far end received all that this end
  sent before its core reset.
- ``rx_capture`` numbers beats from the first valid beat after its reset, so an end that leaves core reset while the
  far end is sending can start in the middle of a flit, and its two modules can start on different flits. Four empty
  slots give each module a beat 0 and let ``rx_align`` discard a flit that one module holds alone (three slot
  starts). Request and answer both send them near their start and again every 64 slots, because neither end can see
  whether the far end's modules need them, and two ends that both waited for the other's empty slots would wait for
  ever.
- A far end that stays in reset, or a burst that takes all its flits, leaves an end in up. Its replay timer fires
  every ``REPLAY_TIMEOUT`` slots while flits are unacknowledged, which is harmless, and the link needs no reset for it.

Round trip and derived limits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The round trip R runs from beat 0 of a flit in this end's TX output register to beat 0 of the far end's flit of the
paired slot in this end's EB read register. It contains both link directions (pins, capture and elastic buffer) and
the far end's 13 cycles from its EB read register at cycle -3 to its TX output register at cycle 10. Both ends of R
are fixed phases of the slot counter, so R is 4j + 3 cycles for a whole number j.

Each end's receive direction is part of R. Beat 3 of a flit stands in the EB read register more than 10 and at most
14 cycles after the rising edge of the forwarded clock ahead of the falling edge that captures it at the pins. Of
these, 2.5 are capture and the macro write, 1 to 2 the pointer's synchroniser and the ready flag, 0 to 3 the wait for
a slot start, and 5 the read of four beats and the read register. With both ends in R, the PHYs and the channel
have at most 239 - 13 - 2 x 14 = 198 ns for both directions together.

A flit is sent from the decision of its slot (cycle 8), is in the TX output register 2 cycles later, and the far end's
flit of the paired slot is decided 11 cycles after its beat 0 reaches the EB read register. The reply to the flit of
decision k is therefore decided at decision k + L, with L = (R + 13) / 4 slots.

The window check for the flit of decision m uses the state after decision m - 1. At full rate the flits of decisions
m - L to m - 1 are then unacknowledged, which is L flits, so the 64-flit window sustains full rate while L is at most
63. The longest round trip is therefore:

- R = 4 x 63 - 13 = 239 cycles, 239 ns or just under 60 slots, covering both link directions together
- L = 63 slots from a decision to the decision on the far end's reply

Every other limit follows from these.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - derivation
   * - request slots that ignore every flit
     - 64
     - at least L = 63, the window size
   * - empty slots at the start of request and answer and every 64 slots
     - 4
     - ``rx_align`` discards a lone flit at its third slot start, plus one slot for the phase of the arrival
   * - ``REPLAY_TIMEOUT`` default
     - 128 slots
     - a new flit's ACK is decided L = 63 slots after it is sent, at most one slot later for a clock-compensation
       empty slot at the far end; twice that keeps replays from firing while ACKs are on their way

The request state lasts at least 65 slots after a core reset, so the link is up about 65 + L slots after the later of
the two resets ends, and one or two gap periods later when a module pair must be realigned, since a buffer that filled
alone can still be draining through the first gap.

An elastic buffer makes a flit visible to the read side only when all four of its beats are written. A beat 0 that
arrives before beat 3 of the flit under way drops that partial flit. When one buffer has held a whole flit for two
slots while the other held none, ``rx_align`` discards that flit, and it discards one more at every slot start while
that buffer stays alone, so that a buffer whose partner's clock has stopped drains as fast as it fills. A discard can
take the partner of a flit that the other buffer publishes just after the slot start, which leaves the modules
paired one flit apart. ``rx_align`` therefore clears ``rx_aligned`` at every discard and sets it at a slot start that
finds both buffers empty, as in the empty slots of request and answer. The modules count as paired while it is set.

A buffer is also empty while its receive domain is in reset, and a receive domain that leaves reset on its own while
the far end sends, as it does when its forwarded clock restarts after a core reset, can number its beats from the
middle of a flit or start one flit after its partner. A slot start with both buffers empty therefore counts only
once both modules are framed:

- ``rx_capture`` sets a framing flag at the first empty beat after its reset. From there on its beat 0 is a true
  beat 0.
- The flag crosses into the core domain through a synchroniser, masked by the receive reset, since a domain in reset
  with its clock stopped keeps a stale flag.
- ``rx_aligned`` is cleared while either flag is low, and a slot start with both buffers empty sets it only when both
  flags were already high at an earlier slot start. The flag crosses one cycle ahead of the last flit finished before
  its empty beat, and that flit must be visible at the slot start that judges the buffers.

A module whose clock restarts in the far end's stream is framed at the far end's next empty slots. Its partner can
still hold flits that it received alone, and these take every slot start of those empty slots to drain, so
``rx_aligned`` can rise only at the empty slots after them, one or two gap periods after the restart.

Request and answer leave their state only on flits of paired modules, because requests, answers and NOP flits are
each alike and pass FEC and CRC in any pairing. A far end in request or answer sends four empty slots every 64 slots,
and one in up sends none, so the guard must never wait for empty slots from a far end in up:

- In request, the far end's empty slots pair this end's modules while the far end requests or answers. A far end in
  up whose own modules are paired answers this end's requests, and the empty slots of its answer then pair them.
- In answer, a NOP or a payload flit while the modules are not paired shows a far end in up, which sends no empty
  slots. This end goes back to request through reset, inverting I, so that the far end answers it, and a new request
  while the modules are not paired does the same. The far end's flits of the session it left are lost, as at any
  link reset.
- Up and the step out of up need no guard. Up is entered only with the modules paired, and within the limit on
  stopped forwarded clocks they stay paired there.

Within the limit on stopped forwarded clocks (see Clocks, resets and modes) both modules see the same valid pattern in
up, and the half flit of a reset that cut the two modules on different beats is drained during the far end's silence
before its next flit arrives. In request and answer such a flit is drained during the far end's empty slots, and the
modules are paired again from the first flit after them. The skew between the modules is well under one slot,
so a flit of normal traffic never waits alone that long.

Pipeline and latency
--------------------

All core-domain units step on the one slot counter, so the phase between a receive slot and a TX slot is fixed.
Cycle 0 is the cycle in which beat 3 of a received flit stands in the elastic buffer read register.

.. list-table::
   :header-rows: 1

   * - cycle
     - receive and replay path
   * - -3
     - beat 0, which holds the header, in the EB read register
   * - 0
     - beat 3 in the EB read register, last syndrome term
   * - 1
     - syndromes complete, log lookup
   * - 2
     - error positions and values
   * - 3
     - correction pattern registered, beat 0 corrected at staging stage 6
   * - 4
     - corrected header registered, sequence check prepared
   * - 4 to 6
     - beats 1 to 3 corrected
   * - 7
     - CRC complete and compared
   * - 8
     - ACK/NAK decision, NAK sequence compare drives the replay address
   * - 9
     - ACK/NAK register loaded, replay macro read
   * - 10
     - ACK/NAK in beat 0 in the TX output register, or the first replayed beat there

Beat 0 of every TX slot enters the TX output register at cycle 10 modulo 4. From a flit's last beat in the EB read
register to its ACK/NAK, or to the first replayed beat, at the TX output register is 10 cycles, within the limit of
10. The sequence compare that selects the replay address takes the one cycle 8.

- ``FEC_DEPTH`` is 6. At 4 or 5 the correction is not ready when beat 0 leaves staging, so a flit that needs
  correction is held one slot and misses the limit. At 7 or 8 the CRC completes too late. The parameter stays for
  derivatives, which must move the TX slot phase.
- Each beat of a new flit is written to the replay macros one cycle before it enters the TX output register, and a
  replayed beat is read one cycle before. A slot is either new or replayed, so the single port never sees a read and
  a write in one cycle.
- ``tx_merge`` writes the ACK/NAK field into beat 0 as the last logic ahead of the TX output register, and corrects
  CRC and FEC bytes of beat 3 three cycles later by the linear contribution of the field. The replay buffer keeps
  flits with an empty field, so a replayed flit carries the current ACK/NAK.
- The corrected beats pass one more register ahead of the delivery queue's write port, so a flit is committed or
  discarded before the next flit's first beat is written.

Host side
---------

The delivery queue holds 32 flits of four beats. The core side writes each payload flit that is in sequence, commits
it when it is good, and otherwise writes the next flit over it. NOP flits, duplicates and flits that arrive out of
sequence are never written. When the queue has no free flit, a flit in sequence is discarded and NAKed, so nothing is
lost; the protocol layer's credits are expected to keep the queue from filling.

The host side reads one beat per ``host_clk`` cycle. ``host_packer`` takes the payload bytes of each flit in order,
joins them into 64-byte words, adds the check bytes and offers each word on ``host_data`` with ``host_valid`` until
``host_ready`` is seen. A word offered is never withdrawn or changed before it is taken, except by a host reset.

The host side drains one beat per host cycle, the rate at which full-rate traffic fills the queue, so a backlog
left by host back-pressure drains only in NOP and empty slots.

At a marked flit, ``host_packer`` drops the bytes of the partial word it holds (a word already offered is kept),
and drops the flit's bytes ahead of its first-word offset. A marked flit with no first word present is dropped
whole, and the mark passes to the next flit. No word is ever joined from bytes on both sides of a reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - PHY PLL, south edge
     - 1.0 ns
     - EB read, FEC, CRC, replay, TX, delivery queue write
   * - ``rx_clk0``, ``rx_clk1``
     - forwarded, south edge
     - 1.0 ns
     - capture and EB write of each module
   * - ``host_clk``
     - fabric PLL, north edge
     - 1.0 ns
     - delivery queue read, host packer
   * - ``apb_clk``
     - west edge
     - 10 ns
     - APB registers

A forwarded clock may stop only while the far end sends no flit, from before the last two rising edges ahead of the
stop until after the restart, or with ``core_rst_n`` asserted between the stop and the restart.

All five clocks are asynchronous to each other. The crossings are the Gray pointers of the three two-clock buffers,
the reset synchronisers, the configuration handshake from ``apb_clk`` to ``core_clk`` and the counter snapshot
handshake back.

Resets
~~~~~~

``core_rst_n``, ``host_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each domain has a reset
synchroniser of two flops with an asynchronous clear, which asserts at once, even with its clock stopped, and releases
after two edges of its clock. The logic behind it uses the synchronised reset synchronously. Datapath registers have no
reset. The port handshakes (``pl_ready``, ``host_valid``, ``tx_valid0``, ``tx_valid1``, ``apb_pready``) are gated by
the synchronised reset, so no port accepts a transfer from the first edge after its reset pin falls.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - minimum length
   * - ``core_rst_n``
     - resets the core domain, both receive domains and the host-side pointers of the delivery queue; starts a link
       reset; the APB domain sets its core-in-reset flag at once
     - 8 ns
   * - ``host_rst_n``
     - resets the host domain and its queue pointers; while it lasts the core side treats the queue as flushed, and
       good flits in sequence are acknowledged and discarded, so the link stays up
     - 8 ns
   * - ``apb_rst_n``
     - returns the configuration to its defaults, which are the operating values, and sends it to the core domain
       again when it ends; the core domain keeps its configuration until the copy that is sent when the reset ends
       arrives
     - 40 ns

The minimum lengths cover four cycles of every clock that the reset reaches and the two-edge release. A core reset
with a receive clock stopped still resets that receive domain: its synchroniser asserts at once, the core side ignores
that buffer's write pointer until the receive domain reports that it has left reset, and the receive logic clears at
the first two edges after its clock restarts.

``apb_regs`` keeps a core-in-reset flag. While it is set, an access to a core-domain register completes at once with
``apb_pslverr`` and read data 0, and a pending handshake is cancelled. When either the core reset or the APB reset
ends, the whole configuration is sent to the core again, so both domains hold the same values. After a core reset,
until the copy arrives, the core domain uses the default configuration. An APB reset alone leaves the request toggles
of both handshakes as they stand, so the reset itself never starts a copy or a snapshot.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` the tester drives one 100 MHz test clock ``test_clk`` on all five
clock pins, with ``test_mode`` and ``scan_en`` high. ``scan_en`` opens the clock gates through their test pins, and ``test_mode``
bypasses the reset synchronisers so the reset pins act directly. Each scan chain stays in one clock domain, so
no lockup latch is needed, and the falling-edge capture flops stand at the head of each receive chain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - wrapper
     - organisation
   * - replay buffer
     - fakeram_256x128, 16.72 x 84.0 um
     - 4
     - ``ram_sp_256x128``
     - macro k holds lanes 8k to 8k+7 of each beat, address = sequence mod 64 and beat
   * - elastic buffers
     - fakeregfile_64x64, 8.36 x 28.0 um
     - 8
     - ``ram_2c_64x64``
     - macro k of module m holds lanes 4k to 4k+3 of the module, 64 beats
   * - delivery queue
     - fakeregfile_128x64, 8.36 x 33.6 um
     - 8
     - ``ram_2c_128x64``
     - macro k holds lanes 4k to 4k+3, 32 flits of four beats

The platform's models for these macros are not usable, so the project has its own behavioural models. Read data
appear one clock edge after the read address. The macros have a typical view only, so figures that depend on them
are estimates.

Floorplan
---------

The block is a 5:1 strip along the die edge, with the PHY to the south and the chiplet fabric to the north. Receive
capture, TX data and ``core_clk`` enter on the south edge in the PHY's lane order. The protocol and host ports are on
the north edge, and APB and test on the west edge. Routing uses M1 to M7.

The plan first set the core height from the replay macros, which are 84.0 um tall and stand as full-height columns:
with a halo of four rows above and below, 320 rows (86.4 um) and a die of about 443 x 88.6 um. Trial synthesis gave
about 13,700 um2 of standard cells against the 9,200 planned, and placement about 15,900 um2 with scan and repair,
so that core would be 67% full. The core is therefore sized from area at 5:1, and the replay columns fit inside it.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 4 x fakeram_256x128 (16.72 x 84.0)
     - 5,618
   * - 8 x fakeregfile_64x64 (8.36 x 28.0)
     - 1,873
   * - 8 x fakeregfile_128x64 (8.36 x 33.6)
     - 2,247
   * - macros
     - 9,738
   * - standard cells and taps, placed
     - about 15,900
   * - expected growth by clock trees and repair
     - about 8%

With 368 rows of 0.27 um the core is 505.44 x 99.36 um (50,220 um2) inside a die of 507.6 x 101.52 um, which is
5:1. The placed design then fills 51% of the core, and the clock trees and repair should bring it close to 53%.
Utilisation counts standard cells without fill and decap, taps and macros over the core, on the final layout. A
shortfall is recorded, and no cell is added to close it.

The strip is split by the data flow. Transmit units take the west half and receive units the east half, so that
each 512-bit bus crosses the strip at most once.

.. list-table::
   :header-rows: 1

   * - half
     - units
     - macros
     - north pins
   * - west, transmit
     - ``tx_packer``, ``replay_ctrl`` with the flit builder and encoder, the module 0 part of ``tx_merge``
     - replay macros 0 and 1 at the west end
     - ``pl_data``, ``pl_valid``, ``pl_ready``
   * - east, receive
     - ``rx_align``, ``fec_decoder``, ``crc_check``, ``delivery_queue``, ``host_packer``, the module 1 part of
       ``tx_merge``
     - delivery queue macros along the north edge, replay macros 2 and 3 at the east end
     - ``host_data``, ``host_ecc``, ``host_valid``, ``host_ready``, ``host_clk``, ``host_rst_n``

West to east the strip holds:

- a strip of about 15 um for APB, test and reset logic, with the west pins
- replay macros 0 and 1, facing a shared pin channel
- the module 0 band, 16 lanes with ``rx_clk0``, ``rx_valid0`` and ``tx_valid0`` at its centre
- a centre channel where ``core_clk`` and ``core_rst_n`` enter
- the module 1 band, laid out like module 0
- replay macros 2 and 3, facing a shared pin channel

Replay macro k holds lanes 8k to 8k+7, so macros 0 and 1 hold module 0's bytes and macros 2 and 3 module 1's. Each
pair stands beside its own module's lanes, and a replayed beat goes from its macro to the TX output registers of the
same module without crossing the strip. A new flit crosses once, as the 256 bits of module 1 on their way east to
macros 2 and 3 and to module 1's output registers. The receive path crosses once too, as module 0's 256 bits from
its elastic buffers to ``rx_align``. One control path still spans the strip in a cycle: at cycle 8 the CRC result
(``crc_ok``, in the east half) reaches the replay decision beside replay macros 0 and 1 and comes back to the
address pins of macros 2 and 3, about 800 um of wire. On the routed layout of run D2 it met the slow corner with
18 ps to spare, and with 0.4 ps from the slot phase.

Inside each module band the south rows hold the capture, retime and TX output registers under their own lanes. The
four elastic buffer macros stand above them, each over its four lanes (centred on lane 4k+2), with pins facing the
centre channel. On the south edge each lane's 16 receive pins are followed by its 16 transmit pins, in lane order.

The delivery queue macros stand along the north edge of the east half in pairs, back to back with their pins facing
out: one pair between the centre channel and the first module 1 elastic buffer column, and one in each of the next
three gaps between columns. No vertical line then crosses two macros, and a horizontal wire that meets a macro
column still has M2 and M4 over about two thirds of the core height. Macro k holds lanes 4k to 4k+3. The host
packer rotates flit bytes into host words (each full flit moves the word offset by 44 bytes), so every macro feeds
every host pin, and the rotator's wires are part of the receive half's own traffic.

On the north edge each bus runs in bit order. ``pl_data`` spans the west half. The host pins span the east half,
each ``host_ecc`` byte after the 64 data bits that it covers, with ``host_valid``, ``host_ready``, ``host_clk`` and
``host_rst_n`` in the middle of them, which is where ``host_clk``'s tree starts.

The macros block M1 to M4, so only M5 to M7 cross them. The first full pass (runs P7 to D2) kept the north pins in
byte order, each 64-bit group of ``pl_data`` next to the same group of ``host_data``, so both packers spread over
the whole strip and met the builder's CRC and syndrome trees in the middle. About 3,300 nets crossed x = 181 um
against 4,060 horizontal tracks (82%), and global routing overflowed there whatever the placement did.

The placement of every run is judged by a cut count before any routing: for each vertical line, every 5 um, the nets
with pins on both sides, against the horizontal tracks on M2, M4 and M6 that the macros and the supply grid leave on
that line. Global and detailed placement both write it (``global_place_cuts.rpt``, ``place_cuts.rpt``). The worst
cut should need no more than about 60% of its tracks, since pin access, vias and the vertical layers' own needs take
the rest.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - tree
     - insertion
     - skew
   * - ``rx_clk0``, ``rx_clk1``
     - balanced tree over the band's south rows and elastic buffers, from the band's centre pin
     - at most 350 ps, about 250 ps planned
     - at most 30 ps within each lane's 16 capture flops, 80 ps across a module
   * - ``core_clk``
     - trunk built by script from the south centre pin over the whole strip, eight taps, the tree builder below
       each tap; each macro clock pin gets a buffer of its own after the tree, fed from the level above the
       nearest register's leaf buffer
     - at most 350 ps
     - at most 80 ps
   * - ``host_clk``
     - trunk built by script from the pin in the middle of the host pins, eight taps, a clone of each clock gate
       and a buffer for the free registers at every tap
     - at most 350 ps
     - at most 80 ps
   * - ``apb_clk``
     - west strip
     - not limited
     - not limited

The tree builder alone gave core_clk nine to ten buffer levels over the 505 um strip and put host_clk's seven clock
gates beside the pin, each with a tree over most of the strip, deeper than the free registers' tree (run T4). The
trunks are therefore built by script. The registers of each clock are split by x into eight groups of equal count,
each group hangs on a tap buffer (BUFx16f, SLVT) at its centre, and the taps are joined in pairs by buffers at their
midpoints up to one root at the pin, with repeaters on edges longer than 70 um. On host_clk every tap drives one
clone of each clock gate that has registers in its group and a buffer for the free registers, so gated and free
registers sit at the same depth. The tree builder then works below the taps only, and each subtree head is levelled
against the latest head of its clock with delay buffers. Clock wires are estimated on M5. The forwarded clocks and
``apb_clk`` are built by the tree builder from their pins.

The tree builder would give the macros a tree of their own, clocked well ahead of their registers, so their clock
pins are taken off before the tree is built and hung on it afterwards. The project's clock script measures insertion
at every register and macro clock pin of each clock, and spread over each lane's capture flops, at the slow and
fast corners (``make targets``).

The receive data are captured on the falling edge of the forwarded clock. The data at the pins are stable from
0.4 ns after a rising edge to 0.1 ns after the next, so the centre of the eye lies 0.75 ns after the edge. A falling
edge capture (0.5 ns) with about 0.25 ns of insertion samples near that centre, with about 0.25 ns of setup and hold
margin each before uncertainty and variation. A rising-edge capture would need about 0.2 ns of delay on each of the
514 inputs to meet hold.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins. M5 straps cross each macro
to reach its M4 supply pins. Static drop is at most 3% of the supply on each rail. For the drop analysis each
fakeram_256x128 counts 3 mW and each fakeregfile 1.5 mW.

Budgets
-------

- SLVT cells are at most 25% of all cells, so the CRC and syndrome trees start in RVT and LVT.
- The plan counted about 50,000 cells, about 12,700 of them registers (3,072 of these the FEC staging), and about
  9,200 um2 of standard cells at synthesis. Trial synthesis gave about 98,000 cells, 18,880 registers and 13,700 um2.
  The two packers hold most of the excess. The run records give the figures by unit.
- Clock uncertainty is 30 ps for setup and 10 ps for hold, with 5% OCV on cells and nets and 10% on the macros,
  which have a typical view only.

RTL freeze
----------

The RTL is frozen from the commit that first took the design through detailed routing (runs G3 and D2). A later
RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The TX packer's assembly and carry dwords are declared packed.
     - As unpacked arrays, synthesis turned them into memories and widened them into rows of 32 dwords, so the
       netlist register ``assembly_dword[1][k]`` held element 32 + k/32. The sign-off check of the final netlist
       against the RTL pairs registers by name and reported 96 of them as different (run SO1). Equivalence with
       the synthesised netlist was not affected.
   * - The link reset is carried by request and answer flits (types 2 and 3) instead of runs of empty slots.
     - The run-based rules livelocked in the loop bench for a loop of about 12 slots or more with a loss of about
       30 slots, and a reset longer than the round trip could hide the only answer, while the replay window allows
       a loop of 63 slots.
   * - The checks in the flit builder, the replay buffer and the replay controller start after two edges in reset.
     - With random reset values (``+verilator+rand+reset+2``) they fired at 1 ns, before reset had acted, on 6 of
       12 seeds.
   * - ``rx_align`` discards at every slot start while one buffer stays alone, and ``rx_aligned`` gates the answer
       flit that takes the link up.
     - The bench run ``stopclock`` failed on every seed tried (1 to 8, run F2). With ``rx_clk1`` alone stopped
       during a core reset the modules were paired one to 16 flits apart after the restart, and the block went up
       on answer flits.
   * - ``rx_aligned`` rises only while both receive domains are framed, each having seen an empty beat since its
       reset.
     - A forwarded clock that restarted after a core reset while the far end sent could leave its module numbering
       beats from mid-flit or one flit after its partner, and a slot start that found both buffers empty took the
       link up on that pairing.
   * - Request and answer change state only while ``rx_aligned`` is set, and an answer state whose modules are not
       paired goes back to request on a NOP, payload or new request.
     - A forwarded clock that restarted in the far end's request stream left its module unframed and two flits
       behind its partner. The block entered answer on a mispaired request and went up on a mispaired NOP, and no
       far-end payload passed FEC and CRC again.
   * - Request sends four empty slots every 64 slots, as answer does.
     - Two ends of this design whose receive modules were both unframed in request, after a start-up with one
       forwarded clock idle or after core resets with stopped clocks, each waited for the other's empty slots and
       requested for ever.

Verification
------------

The testbench plays the far die and the fabric. The far die follows the link rules itself and checks every flit of
the block at its fixed latency against a model of the block's sequence state, and every request and answer against
the link-reset rules. A loop bench connects two far-die models through delay lines.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - checks
   * - sustained traffic both ways
     - ``workload``
     - one flit every four cycles each way over 1,100 flits, streams in order, ACK/NAK at cycle 10
   * - correctable, uncorrectable, CRC and field errors, every byte position with correction on and off
     - ``errors``
     - counters exact, each uncorrectable flit NAKed, data in order
   * - clock compensation at the exact latency
     - ``errors``
     - an empty slot only where the paired receive slot was empty and 4,095 slots have passed
   * - lost flits, NAK during a replay, lost NAK and ACK, window of 64, replay timer
     - ``replay``
     - go-back-N from the NAKed flit, a replay restarted by a new generation, the timer recovering lost replays
   * - host back-pressure, host reset on a full queue in each of eight core cycles
     - ``backpressure``
     - queue-full drops only with 28 or more flits waiting, none during a host reset
   * - forwarded clocks at +240 and -240 ppm
     - ``ppm`` (two runs)
     - two compensation slots from the faster side, far elastic buffer bounded, data in order
   * - register map, snapshots, configuration copy, core reset during a read, APB reset, test mode
     - ``apb``
     - PSLVERR and read data 0 for core registers during a core reset, defaults after an APB reset
   * - each reset alone in mid-traffic, all three together, a long core reset, a partial host word, a far reset
       cutting the modules on different beats, a core reset during a configuration copy or on a flit boundary
     - ``resets`` (two seeds, one from a random start)
     - ports closed from the first edge after the pin falls until the second edge after it rises, no word spliced
   * - each reset at its minimum length (8, 8 and 40 ns) alone and together, power-up from a random start, an
       access in the first cycle after each reset ends
     - ``minresets``
     - STATUS read after a core reset ends with PSLVERR or a state other than up, ID read with at most two wait
       states after an APB reset, ``host_valid`` low until the host domain leaves reset
   * - a reset in each cycle of a clock crossing: APB reset on a configuration copy, core or APB reset on a counter
       read, host or core reset while flits cross the delivery queue, core reset while a flit arrives
     - ``minresets``
     - configuration defaults reach the core, reads complete, ``LINK_RESET`` exact
   * - core reset with both receive clocks stopped, and with ``rx_clk1`` alone stopped
     - ``stopclock``
     - link up after the clocks restart, data in order, errors counted only for flits sent before the first empty
       slot after the restart; seeds 1 to 20 pass (run F2)
   * - one forwarded clock stopped in traffic with a core reset inside the stop, or idle from power-up while the
       far end requests, and restarted on each module at every beat from the third empty slot of the far end's
       answer gap to the fourth slot after it
     - ``stopclock``
     - link up and the far end's payload at the host in order after every restart, errors counted only for flits
       sent between a restart that misses the gap and the next gap
   * - one forwarded clock stopped in traffic with a core reset inside the stop, then a far reset while the block
       listens in request, the clock restarting 20 to 200 ns into the far end's requests (8 trials, both modules)
     - ``stopclock``, after its own trials; alone as ``+test=requestrestart``
     - link up once the far end's next request gap or answer gap has paired the modules, and the far end's payload
       at the host in order after every restart
   * - one forwarded clock idle from power-up, the far die released 0.3 to 2 us after the block, the clock starting
       20 to 200 ns into its requests (12 power-ups, both modules)
     - ``stopclock``, last; alone as ``+test=farlate``
     - as for the restarts in the far end's requests above
   * - link reset by the far end in traffic and during a replay
     - ``linkreset``
     - the block answers, four empty slots every 64, up on the far end's first flit; the block's requests sent in
       every slot of request outside its entry slot and slots 1 to 4 of every 64 after it
   * - requests and answers of either end lost
     - ``linkreset``
     - the requester keeps requesting and the answerer keeps answering until the link is up
   * - core reset and far reset longer than the loop, both ends together, far end released later
     - ``linkreset``
     - identifier inverted by each core reset (taken as inverted where a second core reset comes before the first
       request reaches the wire), no NOP or payload before slot 66 of request, counted from the entry slot
   * - stale answers (other identifier), two core resets while the far end answers
     - ``linkreset``
     - ignored, and up only on an answer with the block's own identifier after its ignoring slots
   * - loops of 8, 32 and 63 slots with loss bursts longer than the loop and core resets of either end and both,
       and the three cases that livelocked the run-based rules
     - ``make loop``
     - link up and data in order with no gap or duplicate after every fault
   * - two instances of the block linked back to back, flights of 2 to 20 ns and module skew up to 0.3 ns: 12
       start-ups with one of A's forwarded clocks idle until B, released 0.3 to 2 us after A, has requested for 20
       to 200 ns, and 12 restarts of module 0's stopped clocks after core resets of both ends in traffic, with
       both ends in request
     - ``make two_ends``
     - link up within 65 + L + 136 slots of the later event (two gap periods and 8 slots of margin), STATUS up at
       both ends, and each end's payload at the other's host in order with no gap or duplicate

The case with ``rx_clk1`` alone stopped failed on the frozen RTL: ``rx_align`` discarded a lone flit only at every
third slot start while one arrived in every slot, so elastic buffer 0 filled, the modules were paired up to 16 flits
apart after the restart, and the block went up on answer flits, which are all alike and pass FEC and CRC in any
pairing. The change after the freeze (see the change table) discards at every slot start while one buffer stays
alone, and takes the link up on an answer flit only while the pairing is trusted (``rx_aligned``).

Model checking
--------------

The link rules are checked in two Murphi models (``make model``, which runs outside CI). The message model has two
link ends over a channel that keeps order and holds one or two slots in flight, the round trip being chosen by the
start state. The channel loses flits in bursts of any length, and corrupts them. The model has ACK, NAK and
generation, go-back-N, the replay timer, the link reset with its request and answer types, identifier, ignoring slots
and the empty slots of request and answer, and core resets of either end at any time and for any length. An end
leaving core reset can start misframed whatever the far end's state, and a forwarded clock that restarts while an end
requests can leave it misframed again. A misframed end takes every flit as bad until it sees a gap. The pipeline model
steps the replay controller cycle by cycle from cycle 0 to cycle 10 with its stage registers, the TX slot phase, the
replay-over-new priority, a NAK restarting a replay, the delivery queue commit and the empty-slot rule.

The models check that delivered data stay in order with no gap or duplicate, that every payload flit handled in up
comes from the far end's session joined to this one, that the replay buffer holds exactly flits A to N-1, the window
bound, that once faults stop every path brings both ends up with data moving within 40 slots, that every ACK/NAK and
first replayed beat is at the TX output register at cycle 10, that the replay macro never sees a read and a write in
one cycle, and that a queued flit is resolved before the next flit's first write. Covers show that the message model
reaches an answer arriving at an end already up and at an end still in reset (the two failing cases of the previous
rules), an answer with the end's own identifier and a request inside the ignoring slots, a misframed end framed by
the answer gap and by a request gap, and both ends misframed in request.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - message model
     - 13,051,444
     - 101 s
     - no error, every cover hit
   * - message model, no ignoring slots
     - 1,067,806
     - 6 s
     - a payload flit of an older far session is handled in up after two resets of one end in a row
   * - message model, no answer gap
     - 8,243,178
     - 59 s
     - a misframed end never comes up
   * - message model, no request gap
     - 4,802,613
     - 33 s
     - both ends stay misframed in request and request for ever
   * - message model, answers sent as requests
     - 111,859
     - under 1 s
     - both ends answer each other for ever
   * - previous message model, round trip of 6 slots
     - 3,298,961
     - 30 s
     - a flit of an earlier session is delivered
   * - pipeline model
     - 89,324
     - under 1 s
     - no error

The runs used four threads (run M3). The four message model rows after the first are the model with one constant
changed, and show that each rule is needed. With the request gap sent only once after the entry slot, the model fails
on a forwarded clock restart in request, so the gap must repeat. The previous model had the run thresholds scaled to
3, 6, 7 and 8 slots and a round trip of 2, and it fails once the round trip is raised above the run of 3 with only
loss bursts as faults.

The pipeline model found two faults in the first version of the rules, each now fixed above:

- The empty-slot rule and a replay in consecutive slots could claim the same slot. The empty slot keeps its place
  and the replay holds.
- Without the extra register ahead of the delivery queue, the next flit's beat 0 was written in the commit cycle.

Their writer had to settle these points, which the rules above now state: stale ACK/NAK fields are ignored silently,
an ACK that passes the replay pointer moves it up, and the TX slot paired with a change of link state is empty.

The message model scales the limits down and keeps their relations: a loop of 2 slots for 63, 2 ignoring slots for 64,
2 empty slots in every 3 for 4 in every 64 in both request and answer, counted from the entry slot, and a replay
timeout of twice the loop. Before faults stop the replay timer fires at any time, afterwards it counts. It leaves out
the following:

- Payload goes in one direction only, since both directions did not finish within the time limit, so two replays at
  once are not checked.
- There are no clock-compensation empty slots, which are in the pipeline model, and only ``FEC_DEPTH`` = 6 is
  modelled.
- A core reset frames the far end at once, where the block's reset of at least 8 ns gives it the gap later. Beats,
  the two modules and ``rx_align`` are not modelled, only whole flits that are good, bad or missing.
- With the round trip at 2 slots, one ignoring slot is already enough, so the model does not show that the ignoring
  slots must cover the whole loop. That relation rests on the argument under Link reset.
- Session ages saturate at 2, so a payload flit of a session more than two back can pass the session check.
- A forwarded clock restart that leaves an end misframed is modelled only while that end requests, not in answer
  or up.
- A core reset can end with no slot stepped in reset, so the empty entry slot of request may be missing. The model
  is harsher there than the block.
