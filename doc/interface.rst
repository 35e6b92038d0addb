Sangro-MRE interface specification
===================================

The engine receives packet descriptors from the classifier, looks up each packet's multicast
group, walks the group's replication list and sends one copy per list member to the downstream
scheduler. A copy is three 64-bit beats: a descriptor beat and two header beats that carry a
DOCSIS MAC header with the member's DSID, a per-DSID packet sequence number and a recomputed HCS.
The scheduler returns credits per output queue. Software programs the tables and reads the
counters over AXI4-Lite on a clock of half the core frequency.

This document states everything that is visible at the ports and registers. The parameter
``NUM_QUEUES`` (default 45, legal 24 to 48) sets the number of output queues.

Two revisions exist. Revision 01 is the block as first made. Revision 02 is the same block with a
change made on metal layers alone: a drop flag in ``STATUS`` and the revision number in ``ID``.
Everything else is common to both.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 81.92 MHz (period 12.20703125 ns)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 40.96 MHz, divided from the source of ``clk``. Its rising edges coincide with
       every other ``clk`` rising edge, delayed by 0 to 0.8 ns at the pins.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - shift
     - Scan chains 0 to 7 (chain 7 is the ``axi_clk`` domain)
   * - ``cls_valid``, ``cls_ready``
     - in, out
     - 1
     - clk
     - Classifier descriptor handshake
   * - ``cls_data``
     - in
     - 64
     - clk
     - Packet descriptor
   * - ``sch_valid``, ``sch_ready``
     - out, in
     - 1
     - clk
     - Scheduler copy handshake
   * - ``sch_data``
     - out
     - 64
     - clk
     - Copy beat
   * - ``sch_queue``
     - out
     - 6
     - clk
     - Output queue of the beat
   * - ``sch_beat``
     - out
     - 2
     - clk
     - Beat number (0 descriptor, 1 header word 0, 2 header word 1)
   * - ``sch_credit_valid``
     - in
     - 1
     - clk
     - One credit returned this cycle
   * - ``sch_credit_queue``
     - in
     - 6
     - clk
     - Queue of the returned credit
   * - ``sch_link_up``
     - out
     - 1
     - clk
     - Engine is out of reset and counts credits
   * - ``s_axi_*``
     - 
     - 
     - axi_clk
     - AXI4-Lite slave, 16-bit address, 32-bit data (AW, W, B, AR and R channels)

Every transfer on a valid/ready pair takes place at a rising clock edge at which both are high.
All outputs are driven from registers. The AXI ready and valid outputs pass through one AND gate
with the synchronized AXI reset, so that they fall in the cycle the AXI logic enters reset. ``cls_ready`` and ``sch_valid`` are low while the core is
in reset, and the AXI ready signals are low while the AXI reset is active, and during a core reset
as section Resets gives.

Port budgets and electrical environment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers and hold at
ss, 1.60 V, 100 C.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (max)
     - Outside delay (min)
     - Driving cell
     - Load
   * - ``cls_valid``, ``cls_data``
     - clk
     - 5.5 ns input
     - 0 ns
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - ``cls_ready``
     - clk
     - 6.1 ns output
     - 0 ns
     -
     - 10 fF
   * - ``sch_ready``, ``sch_credit_valid``, ``sch_credit_queue``
     - clk
     - 5.0 ns input
     - 0 ns
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - ``sch_valid``, ``sch_data``, ``sch_queue``, ``sch_beat``, ``sch_link_up``
     - clk
     - 6.1 ns output
     - 0 ns
     -
     - 10 fF
   * - ``s_axi_*`` inputs
     - axi_clk
     - 10 ns input
     - 0 ns
     - ``sky130_fd_sc_hd__buf_4``
     -
   * - ``s_axi_*`` outputs
     - axi_clk
     - 10 ns output
     - 0 ns
     -
     - 10 fF

``clk`` and ``axi_clk`` are driven by ``sky130_fd_sc_hd__clkbuf_8``. The classifier ready is
budgeted like the scheduler outputs because the classifier sits on the same clock spine.

Classifier descriptor
---------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``cls_data``
     - Field
   * - 63:32
     - Packet buffer address
   * - 31:16
     - Packet length in bytes
   * - 15:8
     - Reserved, ignored
   * - 7:0
     - Group index

``cls_ready`` is high while the four-entry ingress FIFO has room, the core is out of reset and
``CTRL.ENABLE`` is set. The classifier may withdraw an offer that has not been taken. A descriptor
leaves the FIFO when the walker starts its packet, so four more are taken behind a packet that
waits for queue room.

Tables
------

All tables sit in SRAM and keep their contents through both resets. Their contents are undefined
after power-up, so software writes every entry it uses.

Group table (256 entries of 32 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid
   * - 30:18
     - Reserved, write 0
   * - 17:9
     - Member count (0 means no member)
   * - 8:0
     - List index of the first member

Replication list (512 entries of 64 bits, low and high word)

.. list-table::
   :header-rows: 1

   * - Word and bits
     - Field
   * - low 19:0
     - DSID
   * - low 28:20
     - Sequence index (entry of the sequence table used by this DSID)
   * - low 31:29
     - Reserved, stored and read back, not used
   * - high 5:0
     - Output queue
   * - high 13:6
     - Template index
   * - high 22:14
     - List index of the next member
   * - high 23
     - Last member
   * - high 31:24
     - Reserved, stored and read back, not used

Sequence table (512 entries of 32 bits): bits 15:0 hold the next packet sequence number of the
DSIDs that use the entry. Bits 31:16 are written as zero by the engine.

Header template (256 entries of 64 bits): the first eight bytes of the MAC header, byte 0 in bits
31:24 of the low word and byte 7 in bits 7:0 of the high word. The LEN field (bytes 2 and 3) holds
the fixed part of the length, to which the packet length is added.

Replication
-----------

For each accepted descriptor the engine reads the group entry. A packet whose group entry is not
valid or has a member count of zero is dropped and counted in ``PKT_DROP``. Otherwise the engine
visits the list from the first member, following the next pointers, and stops after the member
count or after the member whose last flag is set, whichever comes first. Each member gives one copy
to its output queue, in list order. A member whose queue is ``NUM_QUEUES`` or above gives no copy,
uses no sequence number and is counted in ``MEMBER_DROP``.

Packets are replicated in the order they were accepted. The engine starts one copy every three
cycles at most, which matches the scheduler link's three beats per copy.

Sequence numbers
~~~~~~~~~~~~~~~~

Each copy takes the sequence number held in its member's sequence entry, and the entry is
advanced by one (modulo 2^16). Copies of one sequence index therefore receive consecutive numbers
in packet arrival order, with no gap and no repeat. Copies that share a sequence index and a queue
leave in increasing number order. Where one sequence index is used in several queues (a bonding
group), the order between queues is free. Software gives each DSID its own sequence index.

A core reset abandons the copies in flight. Those that had already taken a number leave a gap in
their DSID's numbering, because the sequence table keeps the advanced value. Outside a core reset
the numbering has no gap.

Copy format on the scheduler link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy is three beats on ``sch_data`` with the same ``sch_queue`` and ``sch_beat`` = 0, 1, 2 in
that order. Beats of different copies are never interleaved. Header byte 0 is the most
significant byte of a header beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 63:32
     - Bits 31:16
     - Bits 15:8
     - Bits 7:0
   * - 0 (descriptor)
     - Packet buffer address
     - Packet length
     - Group index
     - Position of the member in the packet's list (0 for the first member, modulo 256).
       A dropped member keeps its position, so numbers can skip.

.. list-table::
   :header-rows: 1

   * - Beat
     - Header bytes
     - Content
   * - 1 (header word 0)
     - 0 to 7
     - Template bytes 0 and 1; LEN = template LEN + packet length (modulo 2^16); template
       byte 4 and the upper four bits of template byte 5; the 20-bit DSID in the low four
       bits of byte 5 and bytes 6 and 7
   * - 2 (header word 1)
     - 8 to 15
     - Packet sequence number (bytes 8 and 9, most significant first), HCS (bytes 10 and 11),
       bytes 12 to 15 zero

With the template's extended header byte set to 0x55, the header is a MAC header with a
five-byte downstream service extended header (DOCSIS MAC and Upper Layer Protocols Interface
Specification, section on the Downstream Service Extended Header), which carries the traffic
priority and sequence change count from the template, the DSID and the packet sequence number.

HCS
~~~

The HCS covers header bytes 0 to 9 and is the CRC-CCITT named for the MAC header check sequence
in the DOCSIS MAC and Upper Layer Protocols Interface Specification (section on the MAC Header
Format), computed as in ITU-T X.25: generator x^16 + x^12 + x^5 + 1, register preset to all ones,
bits taken least significant first within each byte, result complemented. Byte 10 carries the low
byte of the result and byte 11 the high byte. Check values:

* the nine ASCII bytes ``123456789`` give 0x906E
* the CRC over bytes 0 to 11 of any correct header, without the final complement, is 0xF0B8

Output queues and credits
-------------------------

Queue q owns words q x D to q x D + D - 1 of the 512-word queue memory, with D =
floor(512 / ``NUM_QUEUES``) (16 at 32 queues), and two head-buffer words. A queue therefore holds
at most (D + 2) div 3 whole copies. A copy is admitted to its queue only if three words are free,
otherwise the replication pipeline waits (head-of-line blocking) until the queue drains.

The engine keeps one credit counter per queue, counted in whole copies. A copy is sent only when
its queue holds a credit, which it uses when the copy is granted. The arbiter is round-robin, in
increasing queue number from the queue after the last one granted, over the queues that hold a
whole copy and a credit, and a granted copy is sent whole.

Credit rules:

* Credits are counted only while ``sch_link_up`` is high. A credit returned while it is low is
  ignored and not counted in ``CREDIT_DROP``, whatever its queue.
* ``sch_credit_valid`` with a ``sch_credit_queue`` of ``NUM_QUEUES`` or above is ignored and
  counted in ``CREDIT_DROP``.
* A counter holds at most 63 credits. A credit that would exceed 63 is ignored and counted in
  ``CREDIT_DROP``.
* A credit returned in cycle t can be used by a grant from cycle t + 1. A credit that arrives for a
  queue in the cycle its copy is granted is added, and the grant uses the credit it already held.
  With ``sch_ready`` high, a copy's descriptor beat shows on ``sch_data`` two cycles after the
  cycle of its grant.

``sch_link_up`` is low while the core is in reset and rises in the cycle after the core leaves
reset. The scheduler must follow this rule on each rising edge of ``sch_link_up``: it discards
any partial copy it holds, and returns one credit for each free copy place of each queue, with the
place of a discarded partial copy counting as free. Credits for whole copies that it still holds
are returned as those copies drain. So for each queue the credits held by the engine, the credits
on their way back and the copies held by the scheduler never exceed the scheduler's depth for that
queue.

Latency and rate
----------------

Cycle 0 is the cycle at whose end a descriptor is accepted. Without contention (idle engine, a
credit held, ``sch_ready`` high), the first copy's descriptor beat is accepted by cycle 14 at
the latest, for a packet whose first member gives a copy. Each dropped member ahead of the
first copy adds one three-cycle slot. With credits available and ``sch_ready`` high, the engine sends one copy every three
cycles in steady state, also when every packet has a single member and all copies go to one
queue.

Register map
------------

Byte addresses on the AXI4-Lite port. Bits 1:0 of an address are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D5245rr
     - Block identifier and revision rr: 0x4D524501 in revision 01, 0x4D524502 in revision 02
   * - 0x0004
     - ``CONFIG``
     - RO
     - 
     - Bits 7:0 ``NUM_QUEUES``, bits 17:8 ring depth D in words
   * - 0x0008
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: accept descriptors. Other bits read 0.
   * - 0x000C
     - ``STATUS``
     - RO (01), RW (02)
     - 
     - Bit 0 link up, bit 1 idle (no descriptor, copy or queued word held). Revision 02: bit 2
       ``DROP_SEEN``, write one to clear, reset 0. Other bits read 0.
   * - 0x0010
     - ``PKT_COUNT``
     - RO
     - 0
     - Descriptors accepted
   * - 0x0014
     - ``COPY_COUNT``
     - RO
     - 0
     - Copies whose last beat was accepted by the scheduler
   * - 0x0018
     - ``PKT_DROP``
     - RO
     - 0
     - Packets dropped for an invalid or empty group
   * - 0x001C
     - ``MEMBER_DROP``
     - RO
     - 0
     - Members dropped for a queue of ``NUM_QUEUES`` or above
   * - 0x0020
     - ``CREDIT_DROP``
     - RO
     - 0
     - Credits ignored (queue out of range or counter full)
   * - 0x1000 to 0x13FC
     - group table
     - RW
     -
     - Entry i at 0x1000 + 4i
   * - 0x2000 to 0x2FFC
     - replication list
     - RW
     -
     - Entry i low word at 0x2000 + 8i, high word at 0x2004 + 8i
   * - 0x4000 to 0x47FC
     - sequence table
     - RW
     -
     - Entry i at 0x4000 + 4i
   * - 0x6000 to 0x67FC
     - header template
     - RW
     -
     - Entry i low word at 0x6000 + 8i, high word at 0x6004 + 8i

Counters are 32 bits, wrap, and clear with the core reset. Registers other than ``ID`` and
``CONFIG`` clear with the core reset.

Drop flag (revision 02)
~~~~~~~~~~~~~~~~~~~~~~~

``DROP_SEEN`` tells software that a drop counter has moved since the flag was last cleared.

* It is set at the clock edge at which ``PKT_DROP``, ``MEMBER_DROP`` or ``CREDIT_DROP`` advances,
  so a read that returns it set is never older than the count.
* A write to ``STATUS`` with ``s_axi_wstrb`` = 0xF and bit 2 set clears it at the edge at which the
  core executes the write, ahead of the write response. If a drop is counted at that same edge,
  the flag stays set. The write answers OKAY, and its other bits are ignored.
* A write to ``STATUS`` with bit 2 clear answers OKAY and changes nothing. A write with other
  strobes answers SLVERR and changes nothing.
* Reads of ``STATUS`` or of any other register leave it as it is, so a poll for link-up or idle
  never loses it.
* The core reset clears it. The AXI-side reset leaves it as it is.

Software watches for drops as follows:

1. Write 0x4 to ``STATUS``.
2. Read ``PKT_DROP``, ``MEMBER_DROP`` and ``CREDIT_DROP``.
3. Later, read ``STATUS``. If ``DROP_SEEN`` is set, go back to step 1.

A drop counted after step 1 sets the flag again, so none is missed between the clear and the
reads. An AXI-side reset can discard the response of the clear while the core still performs it,
so after an AXI-side reset software starts again at step 1.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave handles one access at a time. The write address and write data may arrive in either
order or together, and each is accepted as soon as it is offered while the slave is idle. A read
address offered to an idle slave is accepted one cycle later, and only if no write address or
data has been accepted meanwhile, so when a write and a read are offered in the same cycle the
write goes first. The slave is idle again in the cycle after each response handshake. A write
first offered while a read address waits to be accepted goes after that read. A table write takes
effect before its response, so a packet accepted after the response uses the new entry. The
response is OKAY (0b00) or SLVERR (0b10), and a read that fails returns zero data.

SLVERR is returned for:

* an address outside the map
* a write to ``ID``, ``CONFIG`` or a counter, and in revision 01 a write to ``STATUS`` (nothing
  is written)
* a write with ``s_axi_wstrb`` other than 0xF (nothing is written, and a held low word stays)
* a high-word write to the list or template that does not match the held low word (see below)
* an access handed to the core that the core reset cancels (a cancelled write may or may not
  have been written)

64-bit entries
~~~~~~~~~~~~~~

A low-word write to a list or template entry is not written to the table. The core holds it with
a valid bit, the table and the index, and answers OKAY. A later high-word write to the same table
and index writes both words at one clock edge and clears the valid bit. A high-word write to
another entry, or without a held low word, answers SLVERR and writes neither word. A new low-word
write replaces the held one, and a high-word write that does not match leaves it as it is. The held word is discarded by either reset. Reads of the two words are
separate accesses.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write to a group, list or template entry that the engine reads in the same cycle
     - The write waits one cycle. The engine's read returns the old entry, every later read the
       new one. Both words of a 64-bit entry change at one edge.
   * - AXI write to a list entry while a packet walks that list
     - Members read before the write edge use the old entry and those after use the new one, so
       software invalidates a group before it rebuilds the group's list.
   * - AXI write to a sequence entry
     - The engine stops starting copies, lets every copy that has already read its sequence entry
       write back, then performs the AXI write, then resumes. Every copy started before the write
       uses and advances the old value, every copy started after it reads the written value. A
       copy that waits for queue room takes its number only when it is admitted, so the write
       does not wait for the scheduler.
   * - AXI read of a sequence entry
     - Returns the table word at the cycle of the read. Copies in flight that have not yet
       written back are not included, so the order against them is free.
   * - Sequence write-back and AXI access on table port 0 in one cycle
     - The write-back goes first and the AXI access waits.
   * - Low and high words of a 64-bit entry
     - See 64-bit entries.
   * - New copy and refill of one queue's head buffer
     - Words leave every queue in the order they were admitted. A new word goes straight to the
       head buffer only when the queue's ring is empty, no refill read is in flight and a head
       entry is free. Otherwise it goes to the ring.
   * - Several queues needing a refill read in one cycle
     - A queue that was passed over in the previous cycle is served first, then the queue whose
       next beat issues, then the others in turn. A queue keeps its request until served, so no
       queue with ring words and a free head entry is left without a read.
   * - Credit returned for a queue in the cycle it is granted
     - See Credit rules.
   * - Member or credit with a queue of ``NUM_QUEUES`` or above
     - Dropped or ignored and counted, see Replication and Credit rules.
   * - Queue without room for a copy
     - The replication pipeline waits, so later packets wait too.
   * - Drop counted at the edge of a ``DROP_SEEN`` clear (revision 02)
     - The counter advances and the flag stays set.
   * - AXI-side reset while a clear of ``DROP_SEEN`` is in the core (revision 02)
     - The core performs the clear and the response is discarded. Software clears and reads the
       counters again.

Resets
------

Both resets are asynchronous at the pins. Each is synchronized by two flops in its own clock
domain, for assertion as well as release, and the logic behind it is cleared synchronously, so
that no register is cleared at an arbitrary point of a clock cycle. A reset must be held low for
at least four cycles of its clock with the clock running. The logic enters reset two to three
cycles after the pin falls and leaves it two to three cycles after the pin rises. In test mode the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Seen at the ports
   * - ``rst_n`` alone
     - Ingress FIFO, walker, copies in flight, queues and head buffers, credits, counters,
       ``CTRL``, ``DROP_SEEN``, the held low word, ``sch_link_up``. Tables keep their contents.
     - ``cls_ready``, ``sch_valid`` and ``sch_link_up`` are low. The AXI side sees the core reset
       within one ``axi_clk`` cycle, holds ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` low until one ``axi_clk`` cycle after the core leaves reset, and answers
       an access already handed to the core with SLVERR. An access whose address or data was
       accepted but not yet handed to the core waits and completes normally after the reset.
   * - ``axi_rst_n`` alone
     - AXI state machines and holding registers. ``DROP_SEEN`` keeps its value.
     - All AXI ready and valid outputs are low. A table access already handed to the core
       completes there and its response is discarded. The engine keeps running.

A copy that was partly sent when the core reset arrives is abandoned. The scheduler discards it
under the link-up rule.
