Design review
=============

The plan was reviewed before design work by reading concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. Each
row below is a fault that was shown with a failing case, with its fix in the specification and the test or run that
covers it. Rows R12 to R15 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With the header in beat 3, the ACK/NAK reached the TX pins at cycle 13, and no slot phase met both the ACK and
       the replay endpoint.
     - high
     - The header moved to bytes 0 to 5. ``tx_merge`` patches the ACK/NAK field as the last logic before the TX
       output register and corrects CRC and FEC bytes three cycles later.
     - RTL assertion of the 10-cycle bound in ``replay_ctrl``; bench runs ``workload`` and ``replay``, which check the ACK/NAK and first replayed beat at one fixed offset at the pins
   * - R2
     - Each end sent a flit in every slot, so a forwarded clock 100 ppm fast overflowed the elastic buffer in about
       0.5 ms.
     - high
     - Empty slots for clock compensation, and ``rx_align`` reads only whole flits at a slot start.
     - bench runs ``ppm`` at +240 and -240 ppm
   * - R3
     - A core reset alone restarted the sequence numbers at 0 while the far end expected 300, and both ends NAKed
       flits the other could not send.
     - high
     - A link reset carried on the valids (quiet state, initiator and responder) that clears both ends' sequence
       state. Unacknowledged flits are lost.
     - Murphi message model; bench run ``resets`` (core reset in mid-traffic) and ``linkreset``
   * - R4
     - Resets asserted only through clocked synchronisers, so up to three protocol words were taken after the pin
       fell, and a receive domain with its clock stopped was never reset.
     - high
     - Reset synchronisers with an asynchronous clear, outside the scan chains. Port handshakes are gated by the
       synchronised reset.
     - bench run ``resets`` (ports low from the first edge after each pin falls); a core reset with a receive clock stopped is not yet in the top-level bench
   * - R5
     - The delivery queue committed flit n at cycle 8, after flit n+1 wrote its first beat at cycle 7, so in NAK
       recovery the host could receive a discarded flit or lose a good one.
     - high
     - One more register ahead of the queue's write port, so commit or discard comes before the next first write.
     - Murphi pipeline model; bench run ``replay`` (NAK recovery in back-to-back traffic, host stream checked word by word)
   * - R6
     - A NAK repeated in every flit restarted go-back-N in every slot.
     - medium
     - NAK generation bit, go-back-N only on a new generation, duplicates answered with ACK, replay timer.
     - Murphi message model; bench run ``replay`` (one go-back-N per injected error, lost and corrupted ACK/NAK, timer)
   * - R7
     - A counter read during a core reset never completed, and a reset of one domain left the two copies of the
       configuration different.
     - medium
     - Core-in-reset flag in the APB domain, immediate PSLVERR, and the whole configuration sent again after either
       reset ends.
     - bench run ``apb`` and ``resets`` (accesses during and after each reset, configuration read back and compared with behaviour)
   * - R8
     - The host side drains no faster than full-rate traffic fills the queue, so a backlog stayed.
     - medium
     - Drop and NAK on a full queue, drain in NOP and empty slots, credits noted for integration. The header is in
       beat 0, so no flit buffer is needed on the host side.
     - bench run ``backpressure`` (queue full, drop and NAK, stream complete)
   * - R9
     - At ``FEC_DEPTH`` 4 or 5 a corrected flit was held a slot and missed the latency limit; at 7 or 8 the CRC
       completed too late.
     - medium
     - Built at depth 6; the parameter is kept for derivatives.
     - RTL assertion of R1; trial synthesis record
   * - R10
     - A 5:1 core at 53% reaches the 86 um replay column height only with 9,860 um2 of standard cells.
     - medium
     - Utilisation is measured on the final layout and never padded. The measured cell area was far above the
       plan's, so the core is sized from area at 5:1 and the replay columns fit inside it.
     - floorplan check in CI; placement record
   * - R11
     - With replay macros in the centre, only M5 and M6 crossed them, too few tracks for the packers and CRC trees.
     - medium
     - Replay macros in pairs at the strip ends.
     - global-route congestion of the trial placement
   * - R12
     - A core reset longer than the far end's answer left the far end up and this end waiting for empty slots for
       good.
     - high
     - The responder sends empty slots until it receives the initiator's first flit, and a run of empty slots that
       began before the first flit in the up state is not a new link reset.
     - Murphi message model; bench run ``resets`` (a core reset of 1.5 us while the far end answers)
   * - R13
     - A reset that cut the two modules' valids on different beats left one elastic buffer a flit ahead for good.
     - high
     - Buffers publish whole flits only, and ``rx_align`` discards a flit that waited alone for two slots.
     - bench run ``resets`` (far reset cutting the two modules on different beats)
   * - R14
     - After a core reset the host packer could join the start of one word to the end of another, with valid check
       bytes, since the first-word offset could not show the gap.
     - high
     - The first flit queued after a core, link or host reset is marked, and the host packer drops its partial word
       and restarts at the first-word offset.
     - reference model test; bench run ``resets`` (core reset while the host holds a partial word)
   * - R15
     - The periodic empty TX slot fell on a slot owed to an ACK/NAK or replay, so the latency was 14 cycles.
     - medium
     - An empty slot is sent only where the paired receive slot held no flit, at most one in 4,096 slots.
     - Murphi pipeline model; RTL assertion of R1; bench run ``linkreset`` (compensation slots checked at the exact latency) and ``ppm``
   * - R16
     - Each elastic buffer macro stood in one column with its delivery queue macro, so a horizontal wire crossing a
       column had M2 and M4 over only 37 um of the 99 um core. Global routing of the first clock-tree database
       overflowed by about 22,000 on M2, M4 and M6, most of it at the column at 185 um, next to the replay
       controller and the TX packer.
     - high
     - The delivery queue macros stand one lane west of their elastic buffers, still over the same four lanes.
     - global route record (runs G1 and G2); floorplan check ``macro_position``
