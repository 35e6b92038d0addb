Sangro-MRE specification and plan
=================================

Sangro-MRE is the downstream multicast replication engine of a 32-channel DOCSIS remote MAC-PHY
node chip. It takes packet descriptors from the classifier, looks up each packet's multicast
group, walks the group's replication list and sends one copy per member to the downstream
scheduler, which returns credits per output queue. Each copy carries a DOCSIS MAC header built
from a template, with the member's DSID, a per-DSID packet sequence number and a recomputed HCS.
Software reaches the tables and registers over AXI4-Lite at half the core clock.

We build the block in sky130 (``sky130_fd_sc_hd`` cells and the kit's OpenRAM macros) as one flat
level, ``mre_top``, at 81.92 MHz. The plan is about 37,000 standard cells (estimate) and eight
SRAM macros. A flat level keeps the half-cycle SRAM paths and the later ECO inside one database,
with no budget split between levels. What is visible at the ports and registers, the table
formats and the rules where requests meet are given in the Sangro-MRE interface specification,
and this document does not repeat them.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level and top module
     - ``mre_top`` (sign-off configuration ``signoff/mre_top.toml``)
   * - ECO level
     - ``mre_top_eco``
   * - Clocks
     - ``clk`` (81.92 MHz, 12.20703125 ns), ``axi_clk`` (40.96 MHz, 24.4140625 ns)
   * - Resets
     - ``rst_n`` (core), ``axi_rst_n`` (AXI), both active low
   * - Modes
     - ``func`` (``scan_en`` = 0, ``test_mode`` = 0), ``shift`` (``scan_en`` = 1,
       ``test_mode`` = 1, both clocks at 20 MHz)
   * - Sizing parameter
     - ``NUM_QUEUES``, 24 to 48 allowed, set to 45 (see Queue count)

Units
-----

The engine has six units, plus the wrappers for clock gates and reset synchronizers and the scan
logic. The cell counts are plan estimates, and their total sets the area used in the floorplan
below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Cells (estimate)
   * - Ingress FIFO and group lookup
     - ``mre_ingress``
     - group table
     - 2,000
   * - List walker
     - ``mre_walker``
     - replication lists
     - 1,500
   * - Sequence table with in-flight DSID forwarding
     - ``mre_sequence``
     - sequence state
     - 1,500
   * - Header builder with HCS
     - ``mre_header``
     - header templates
     - 4,000
   * - Descriptor queues, head buffers and credit arbiter
     - ``mre_queues``
     - copy descriptor queues
     - 22,000
   * - AXI4-Lite registers and table access
     - ``mre_axi`` (``axi_clk``), ``mre_table_port`` (``clk``)
     - port 0 of the tables
     - 4,000
   * - Clock gates, reset synchronizers, scan
     - ``mre_clock_gate``, ``mre_reset_sync``
     -
     - 2,000

Queue count
~~~~~~~~~~~

The first synthesis at the planned 32 queues gave 25,890 cells, about 30% under the plan, because
the queue unit came out smaller than estimated. Each further queue adds about 690 cells, so we
set ``NUM_QUEUES`` to 45, which comes nearest the planned 37,000. Both counts are from the
synthesis flow of the repository (runs table, runs 1 and 2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 32 queues
     - Cells at 45 queues
   * - ``u_ingress``
     - 714
     - 727
   * - ``u_walker``
     - 941
     - 946
   * - ``u_sequence``
     - 401
     - 406
   * - ``u_header``
     - 1,220
     - 1,227
   * - ``u_queues``
     - 20,517
     - 31,818
   * - ``u_axi``
     - 276
     - 286
   * - ``u_table_port``
     - 1,547
     - 1,557
   * - rest (reset synchronizers, link register)
     - 274
     - 294
   * - total
     - 25,890
     - 37,261

The SRAMs sit behind the wrappers ``mre_sram_256x32`` and ``mre_sram_512x32``, which contain the
kit macro and an assertion that fails when port 0 writes and port 1 reads one address at one
edge. The kit's SRAM model only warns in that case, so the assertion is what catches it in the
testbench.

The queue unit dominates because every queue has two 64-bit head-buffer entries in flops and
the 64-way output mux sits behind them.

Pipeline
--------

The front end starts at most one copy every three cycles. Three cycles match the scheduler link
(three beats a copy at one beat a cycle) and the write port of the queue memory (three words a
copy). The header bus carries one 64-bit word a cycle in the order descriptor word, header
word 0, header word 1. The descriptor word needs no HCS, so it goes first and the HCS gets a
cycle of its own.

The table below is the plan for a packet's first copy with no contention. Cycle 0 is the cycle
at whose end the descriptor is accepted, and the copy leaves when its descriptor beat is
accepted by the scheduler. SRAM reads are issued in one cycle and return in the second half of
the next.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Loaded at the end of the cycle
   * - 0
     - Descriptor accepted
     - Ingress FIFO entry
   * - 1
     - Group table address from the FIFO head
     - Group table input register (in the macro)
   * - 2
     - Group entry read (half-cycle path)
     - Group entry capture register
   * - 3
     - List address from the group entry
     - List input registers (in the macros)
   * - 4
     - List entry read (half-cycle path)
     - List entry capture register
   * - 5
     - Sequence and template addresses, in-flight index compare (one cycle)
     - Sequence and template input registers, compare result and forward registers
   * - 6
     - Sequence and template words read, sequence word through the forwarding mux
       (half-cycle path)
     - Sequence capture register, template capture register
   * - 7
     - Sequence increment (one cycle), descriptor word built
     - Write-back register, header-bus register (descriptor word)
   * - 8
     - Header word 0 built, HCS computed, descriptor word copied to its queue group
     - Bus copy register of the queue group (descriptor word), header-bus register
       (header word 0), HCS register
   * - 9
     - Descriptor word into the head buffer by bypass, look-ahead grant
     - Head-buffer entry, grant register, header-bus register (header word 1)
   * - 10
     - Head-buffer mux
     - Output register
   * - 11
     - Descriptor beat on ``sch_data``
     - Accepted by the scheduler

The first beat is accepted at the end of cycle 11. The limit is cycle 14, so three cycles are
kept in reserve for stages that timing closure may add. Header words 0 and 1 follow the
descriptor word one cycle apart, and the copy leaves as three back-to-back beats.

The header-bus register at the header builder drives one copy register per group of eight
queues (four at 32 queues), and each copy drives only its group's head-buffer inputs. A
separate copy drives the write data of the queue memory. The 64-bit bus therefore never fans out
to all queues from one register.

Sequence numbers
----------------

The sequence state of a copy is read in cycle 6 and incremented in cycle 7. The write-back is
loaded into the port-0 register in cycle 8, and the macro writes it at the edge that ends cycle 9.
The next copy of the same sequence index can start three cycles later and reads its entry before
that write. The in-flight compare in cycle 5 matches the new copy's sequence index against the one
copy whose write-back is still pending, and on a hit the forwarding mux takes the pending number
in cycle 6 instead of the stale table word.

After a slot that commits a copy, the walker starts the next slot exactly three or at least six
cycles later, so the write-back never lands on the edge of a sequence read. (A slot that commits
nothing can be followed after five cycles, which is harmless because it has no write-back.) The port-1 read therefore stays enabled,
and an assertion in ``mre_sequence`` holds the spacing. A read and a write of one address at one
edge would return undefined data and fire the wrapper assertion.

Port 0 of the sequence table serves the write-back and AXI, and the write-back always goes
first. An AXI write to the sequence table is ordered against copies in flight by this rule:

- ``mre_sequence`` raises ``hold``, so the walker starts no new slot.
- Every copy that has already read its entry writes back, and no slot or copy is left in flight.
- The AXI write is then made on port 0, acknowledged, and the walker resumes.

Every copy started before the write uses and advances the old value, and every copy started
after it reads the written value. An AXI read of the sequence table is an ordinary port-0 read,
and its order against copies in flight is free. The pipeline model (see Verification plan)
checks the forwarding, the write-back and this rule cycle by cycle.

Head buffers and refill
-----------------------

Each queue keeps its ring of words in the queue memory and two head-buffer entries in flops,
each entry under its own clock gate. A granted copy streams three beats back to back, so a
queue that sends alone must be refilled through port 1 at one word a cycle. The refill read data
go straight into the head-buffer entry with no capture register in between. These rules keep a
lone queue at one copy per three cycles and keep every queue in FIFO order:

- A queue requests port 1 while its ring holds words and it has a free head entry that no read
  has reserved. An entry whose word leaves in the current cycle counts as free.
- The request is held until it is served. A queue that was passed over in the previous cycle is
  served first, then the queue whose next beat issues, then the others in turn. With the granted
  queue always first, a queue with ring words and an empty head could wait while other queues
  drained back to back, and its ring could overflow by a word.
- Every refill read reserves a head entry when it is issued, and the returning word is written
  into that entry two edges later.
- Every header-bus word is written to its queue's ring at the cycle-8 edge, before the bypass
  decision, so the queue memory's write registers never wait for head-buffer state. In cycle 9
  the word is also written into the head buffer by bypass when the queue's ring held no other
  word, no refill read for the queue is in flight and an unreserved entry is free, and the read
  side then skips its ring slot. Otherwise the word is read from the ring later.
- A ring word is never read at the edge that writes it. A refill may read a word one edge after
  its write.
- The arbiter counts a first word as held when it is written into the head buffer at the end of
  the current cycle (look-ahead grant).

The credit arbiter is round-robin over the queues that hold a whole copy, with its first word in
the head buffer, and a credit. It grants a whole copy. The grant is registered before the 64-way
head-buffer mux, and the mux feeds only the output register. The output stage is that register
plus a two-entry skid buffer, because the next beat is chosen a cycle ahead without looking at
``sch_ready``. ``sch_ready`` reaches only the flop enables of the skid buffer.

Credits and link-up
-------------------

The engine's credit counters start at zero after a core reset and count only while
``sch_link_up`` is high. ``sch_link_up`` is a registered output, cleared by the core reset and
set in the cycle after the core leaves it. On each rising edge the scheduler drops any partial
copy and returns one credit for every free copy place of each queue, where a dropped partial
copy's place counts as free. It returns credits for the whole copies it still holds as they
drain. The exact rule is in the Sangro-MRE interface specification, section Output queues and
credits.

An earlier form of this rule returned the full depth on every rising edge. A scheduler that
still holds whole copies at the reset then over-grants, and the engine keeps the excess credits
for as long as the link stays up. The credit-link model checks both forms. The testbench's
scheduler model follows the rule above and checks that, for each queue, the credits it has
returned and not yet seen used plus the copies it holds never exceed its depth.

Memories
--------

All eight memories are kit macros with one read/write port (port 0) and one read port
(port 1). Field layouts and AXI addresses are in the Sangro-MRE interface specification,
sections Tables and Register map.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 1
     - Port 0
   * - ``u_group_ram`` (group table, 256 x 32)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Group lookup
     - AXI
   * - ``u_list_ram_lo``, ``u_list_ram_hi`` (replication lists, 512 x 64)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - List walker
     - AXI
   * - ``u_seq_ram`` (sequence state, 512 x 32)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Sequence read
     - Write-back, then AXI
   * - ``u_tmpl_ram_lo``, ``u_tmpl_ram_hi`` (header templates, 256 x 64)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Header builder
     - AXI
   * - ``u_queue_ram_lo``, ``u_queue_ram_hi`` (copy descriptor queues, 512 x 64)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Head-buffer refill
     - Enqueue writes

Queue q owns words q x D to q x D + D - 1 of the queue memory as a ring of 64-bit words, with
D = floor(512 / ``NUM_QUEUES``). A list entry's sequence index addresses the state word of its
DSID, so the in-flight compare is made on the 9-bit index rather than the 20-bit DSID.

``mre_table_port`` decodes AXI accesses in the core domain and hands each table access to the
unit that owns the table. That unit holds an AXI write for one cycle whenever its port-1 read
register is loaded in the same cycle, whatever the address, so the engine's read returns the old
entry. Comparing addresses was not possible there, because the group and list read addresses
come straight from an SRAM output on a half-cycle path. For the 64-bit list and template entries the
low half of an AXI write is held in the core with a valid bit, the table and the index. A
high-half write that matches all three writes both macros in one cycle and clears the valid bit.
A high-half write that does not match answers SLVERR and writes neither word. Either reset
clears the valid bit.

Clocks
------

``clk`` runs at 81.92 MHz, eight times the DOCSIS 10.24 MHz master clock. ``axi_clk`` runs at
40.96 MHz and comes from the node's clock generator, divided from the same source, with its
rising edges on every other ``clk`` rising edge. The generator's divider delays ``axi_clk``
behind ``clk`` at the pins by an amount that we do not control, so the SDC gives ``axi_clk`` a
source latency of 0 to 0.8 ns against ``clk`` (``set_clock_latency -source -min 0 -max 0.8``).

Both clocks are declared with aligned waveforms and are related, so data crosses between the
domains through timed paths without synchronizers. Crossings are closed in both directions
across the whole latency window. Hold on ``clk`` to ``axi_clk`` paths is repaired for the late
end of the window, and setup on ``axi_clk`` to ``clk`` paths loses up to 0.8 ns of a 12.2 ns
cycle. Every signal between the domains is a level held until the other side acknowledges it,
because a one-cycle ``clk`` pulse can end before the next ``axi_clk`` edge.

The AXI domain holds only the AXI4-Lite state machines and their holding registers.
Configuration registers, counters and the table port are in the core domain.

Resets
------

Both resets are asynchronous at the pins. Each is synchronized by ``mre_reset_sync``, two flops
in its own clock domain, for assertion as well as release. Every functional register is cleared
synchronously from the synchronizer's output, so the reset is an ordinary timed data path and
static timing covers assertion as well as release. No register in the design has an
asynchronous clear. An asynchronous assertion would clear address registers at once while a
write enable cleared later, writing address 0 of a table, and could show the AXI master a ready
from a block that is already in reset.

The core reset reaches the AXI domain through one timed ``axi_clk`` register that samples the
core's synchronized reset. The AXI reset reaches the core the same way through a ``clk``
register. In test mode the synchronizers are bypassed from the pins.

- ``rst_n`` alone clears the ingress FIFO, the walker, copies in flight, the queues and head
  buffers, the credits, the counters, ``CTRL`` and the held low half, and drops
  ``sch_link_up``. The tables keep their contents. In the AXI domain the sampled core reset holds
  the three AXI ready outputs low and answers an access already handed to the core with SLVERR.
- ``axi_rst_n`` alone returns the AXI state machines to idle and, seen in the core, clears the
  held low half. The AXI side drops its request level, a table access already handed to the core
  completes there, and the core lowers its acknowledge when it sees the request low. The response
  is discarded and the engine keeps running.

What each reset shows at the ports is in the Sangro-MRE interface specification, section
Resets.

Scan
----

The design has full scan. All flops are replaced by scan flops after the floorplan and stitched
by location after the first global placement. There are eight chains:

- chains 0 to 6 hold the ``clk`` domain, balanced in length
- chain 7 holds the ``axi_clk`` domain

No chain crosses a clock, so no lockup latch is needed. No chain ends on a synchronizer's first
stage, so that the first stage drives only the second. ``scan_en`` is distributed by a buffer
tree. The clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``mre_clock_gate``, with the test
enable on ``scan_en`` so that every gate is open in shift. The scan ports stand in the RTL with
``scan_out`` tied low, and the flow connects them to the chains.

Floorplan
---------

The outline is a 4:3 rectangle, set at RTL freeze and then fixed. Utilization is counted as
standard-cell area (scan flops and taps included, before the clock tree and repair) plus macro
area, over the core area, which is how the floorplan and the sign-off report count it. The plan
starts at 45%. The derivation under Sizes and margins gave a core of 2.68 mm by 2.01 mm from the
estimates, and the floorplan script sizes the core from the measured netlist (see Measured
outline).

About four fifths of the registers are in the queue unit, so the queue memories and the head
buffers form a column at the east edge, next to the scheduler pins. The list macros form a north
row and the template macros a south row, both with their read ports turned toward a central
spine where the walker, the sequence logic and the header builder sit. The group table stands at
the west end of the spine beside the ingress FIFO, and the AXI logic and table port sit in the
southwest.

::

       north edge: cls_* pins (x < 450 um)
     +---------+----------+----------+----------+---+
     | ingress | L0 (MX)  | L1 (MX)  | Q0 (MX)  |   |
     |         +----------+----------+----------+   |
     | +-----+    walker, sequence,  | head     |   |  east edge:
     | |  G  |    header builder     | buffers, |   |  sch_* pins
     | +-----+    header bus ------> | arbiter  |   |
     | AXI,    +---------+---------+ +----------+   |
     | table   | T0 (R0) | T1 (R0) | | Q1 (R0)  |   |
     | port    |         |         | +----------+   |
     |         |         |         | | S (R0)   |   |
     +---------+---------+---------+-+----------+---+
       south edge: clk and axi_clk at the southwest corner, s_axi_* pins (x < 800 um)

The macros are placed by a script that finds them by query and checks every gap. First places,
as lower left corners in core coordinates:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um)
     - Orientation
     - Read port (port 1) faces
   * - ``u_list_ram_lo`` (L0)
     - 451, 1533
     - MX
     - the spine
   * - ``u_list_ram_hi`` (L1)
     - 1194, 1533
     - MX
     - the spine
   * - ``u_queue_ram_lo`` (Q0)
     - 1937, 1533
     - MX
     - the head-buffer channel
   * - ``u_queue_ram_hi`` (Q1)
     - 1937, 577
     - R0
     - the head-buffer channel
   * - ``u_seq_ram`` (S)
     - 1937, 80
     - R0
     - the channel between S and Q1
   * - ``u_tmpl_ram_lo`` (T0)
     - 857, 80
     - R0
     - the spine
   * - ``u_tmpl_ram_hi`` (T1)
     - 1397, 80
     - R0
     - the spine
   * - ``u_group_ram`` (G)
     - 60, 1000
     - R0
     - the ingress, with port 0 toward the AXI region

In a 2.68 mm core these places leave 59.9 um between L0, L1, Q0 and the east edge, just under
the 60 um minimum below. The macro script moves them onto the minimum when the outline is set.

Every macro side carries pins. Port 1 has its data on the top edge and its address on the east
and bottom edges, and port 0 has its data on the bottom edge and its address on the west edge.
The channel rules are:

- at least 60 um between macros and from a macro to the die edge
- 80 um where two pin-dense edges face each other (S and Q1)
- 80 um to the south edge, which carries the AXI table bus

Q0 and Q1 are mirrored so that both read edges face the head-buffer channel between them, about
540 um by 743 um (0.40 mm2), which opens onto the east edge. The enqueue write ports face outward
into channels fed by the header bus. Port 0 of the list and template rows faces the die-edge
channels that carry the AXI table bus. Soft placement blockages keep logic out of the channel
mouths.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``cls_valid``, ``cls_ready``, ``cls_data[63:0]`` (66 pins, x below 450 um)
   * - East
     - ``sch_valid``, ``sch_ready``, ``sch_data[63:0]``, ``sch_queue[5:0]``, ``sch_beat[1:0]``,
       ``sch_credit_valid``, ``sch_credit_queue[5:0]``, ``sch_link_up`` (82 pins, beside the
       head-buffer channel)
   * - South
     - ``s_axi_*`` (114 pins, x below 800 um), ``axi_clk`` at the west end, ``axi_rst_n``
   * - West
     - ``clk`` at the south end, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

The 114 AXI pins in 800 um are at about a 7 um pitch, well above the metal pitch, so the south
edge is limited by the channel and not by the pins.

Power grid
~~~~~~~~~~

Signals route on met1 to met4, and met5 carries power only. The grid has met1 rails along the
standard-cell rows, vertical met4 straps and horizontal met5 straps. The met5 straps cross every
SRAM and join its met4 ``vccd1`` and ``vssd1`` pins to the block's nets of the same names. The
block's supply pins are the met5 strap ends on the west and east edges, where the parent grid
meets them. Strap width and pitch are set in the power-grid script for the IR budget below.

Sizes and margins
-----------------

Rate and queue sizing
~~~~~~~~~~~~~~~~~~~~~

One copy every three cycles gives 81.92 MHz / 3 = 27.3 M copies/s, with the scheduler link fully
used.

.. list-table::
   :header-rows: 1

   * - ``NUM_QUEUES``
     - D = floor(512 / ``NUM_QUEUES``)
     - Words used
     - Whole copies per queue, (D + 2) div 3
   * - 24
     - 21
     - 504
     - 7
   * - 32
     - 16
     - 512
     - 6
   * - 45 (chosen)
     - 11
     - 495
     - 4
   * - 48
     - 10
     - 480
     - 4

Head-buffer cells at 32 queues (estimate):

- 32 queues x 2 entries x 64 bits = 4,096 scan flops at 26.3 um2 (``sdfxtp_1``, 9.66 um x
  2.72 um) = 0.108 mm2
- one 2:1 input mux per bit (bus copy or refill data) at 11.3 um2 (``mux2_1``) = 0.046 mm2
- entry clock gates, the refill data buffer trees and queue control, about 0.03 mm2

This gives about 0.19 mm2 at 32 queues and 0.28 mm2 at 48, against 0.40 mm2 of head-buffer
channel.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Areas (cells are estimates until synthesis):

- standard cells: 37,000 cells at about 11.4 um2 on average, about 0.42 mm2
- taps: about 45,000 ``tapvpwrvgnd_1`` cells of 1.25 um2 over about 3.4 mm2 of rows, about
  0.05 mm2
- macros: 3 x 479.78 um x 397.5 um + 5 x 683.1 um x 416.54 um = 0.572 + 1.423 = 1.995 mm2

At 45%, (0.47 + 1.995) / 0.45 = 5.48 mm2, or 2.70 mm by 2.03 mm at 4:3. The macro arrangement
needs:

- width: 451 um of ingress strip + 3 x 683.1 um (L0, L1, Q0) + 2 x 60 um of channel + 60 um to
  the east edge = 2,680.3 um
- height: 80 um to the south edge + 416.54 um (S) + 80 um + 416.54 um (Q1) + 540 um of
  head-buffer channel + 416.54 um (Q0) + 60 um to the north edge = 2,009.6 um

The first floorplan uses a 2.68 mm by 2.01 mm core (5.39 mm2, at 4:3), which is about 45.8% at
the estimated area and 0.3 um short of the arrangement's width. The exact outline is set from
the measured area at RTL freeze, and it is never smaller than the macro arrangement needs. The
macro script places by offsets from the core edges, so a larger outline widens the channels.

Measured outline
~~~~~~~~~~~~~~~~

The floorplan script computes the outline from the synthesized netlist at 45 queues (runs table,
run 3): 397,719 um2 of cells, 64,299 um2 more for the 10,278 flops once they become scan flops
(6.256 um2 each), 57,224 um2 of taps and 1,994,830 um2 of macros. At 45% this gives a core of
2,730.56 um by 2,048.16 um (5.593 mm2, 44.95%). The macros keep their distances to the core edges
and to each other, so the wider core widens the ingress and AXI strip in the west.

The die is the outline that the chip sees, so it is itself 4:3: the smallest 4:3 rectangle on
whole micrometres that leaves at least 10 um around the core, 2,760.00 um by 2,070.00 um
(5.713 mm2). The core sits in its middle at (14.72 um, 10.88 um), on the site and row grids.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The macros stand where the table above puts them, shifted with the measured core. The placer did
not fill the head-buffer channel between Q0 and Q1 as planned (run 14, ``runs/placed.png``):

- The queue logic (head buffers, arbiter, output mux) sits in the spine west of the queue
  memories, in one block from about x = 850 um to 2,000 um and y = 500 um to 1,550 um, together
  with the walker, the sequence unit and the header builder. The head buffers take the bus copy from the
  header builder in the spine and send their grant to the output mux, and both have many more
  wires than the refill data from the queue memories, so the placer pulls them west.
- The head-buffer channel holds only a few scattered cells. It stays so because the refill reads have room: the queue memory's read path has +1.562 ns at ss (see SRAM
  read margin), so moving 5,760 head-buffer flops east would gain nothing that a limit asks for.
- The AXI logic sits at the south edge next to its pins, west of the template memories, and the
  ingress beside the group table. The rest of the west strip is empty.

Global routing ends with 54 gcell edges over the adjusted capacity and none over the real one;
the detailed router clears them with no violation. 52 of them lie in one patch at x = 1,500 um to
1,700 um and y = 600 um to 900 um, at the east side of the spine opposite Q1, 38 on vertical and
16 on horizontal edges. The nets there are the refill data from Q1's read port (``ring_read``),
which fan out to the head buffers of 45 queues, crossing the queue control and the clock leaves
of the densest part of the spine. With the spare cells of release 1.1 and their tie nets the
count is 70 (run 19), still none over the real capacity.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin is at the southwest corner, while the SRAMs and the queue registers are toward
the east edge. A buffered trunk on met4 and met3 runs from the pin along the spine to the east,
with three or four taps whose subtrees reach at most 1 mm. Taps nearest the pin get added delay
so that the ingress and AXI-side registers arrive with the east cluster.

- Insertion is budgeted on the path from the pin to the farthest sink, in the northeast around
  Q0, about 2.6 mm east and 1.8 mm north of the pin, or about 4.4 mm of wire. At about 0.7 ns per
  mm of buffered trunk at ss, leaf stages included, this is about 3.1 ns (estimate).
- The limit is 3.5 ns. We keep at least 0.3 ns of it for the ECO, because 12% more met1 to met3
  capacitance can slow the wire-dominated part of the tree by up to about 10%.
- Skew over every ``clk`` sink, the 16 SRAM clock pins included, stays within 0.7 ns.
- Registers on port paths stay within 0.3 ns of their clock's mean arrival at every corner. The
  sign-off window with macros is 3% of the period (0.37 ns) or 500 ps, and 0.3 ns keeps a margin
  below it.
- SRAM clock pins stay within 0.3 ns of the registers that capture their read data. This figure
  enters the half-cycle budget below.
- The ``axi_clk`` tree is short, so delay is added at its root until its mean insertion matches
  that of ``clk`` within 0.2 ns. The crossings then see the 0 to 0.8 ns source window plus at
  most 0.2 ns.

The tree as built is the tree builder's, not the trunk with taps above, which came out slower
when it was built (runs table, run 7). The builder works under a 0.3 ns skew bound with
inverters alone, repeaters at most 400 um apart and at most ten loads on a net, and any net
still over 0.4 ns of estimated slew at ss gets a larger driver. Each SRAM clock pin gets a buffer
fed from the leaf that clocks its capture registers, or a level above it. The ``axi_clk`` root
chain is chosen as a whole: a ``clkbuf_4`` drives the root, and the mix of delay cells ahead of
it is the one whose measured shifts bring the worse corner nearest ``clk``.

The match of the two means is narrow by nature. The comparison takes each clock at the middle of
its source window, which is 0.4 ns for ``axi_clk`` at every corner, while both trees shrink by
about 2.7 times from ss to ff. With delay cells of the ``clk`` tree's ratio the ``axi_clk`` mean
can lie within 0.2 ns of ``clk`` at both corners only while it is 0.13 ns to 0.2 ns early at ss,
so the layouts keep 22 ps to 57 ps at each corner (runs 14 and 16) and the ECO retunes the chain.

Half-cycle SRAM reads
~~~~~~~~~~~~~~~~~~~~~

The group lookup, list, sequence and refill reads have half a cycle from the falling edge to the
capture register. At ss:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Half period (12.207 / 2)
     - 6.10
   * - SRAM read data after the falling edge (typical view, 10% derate)
     - -0.58
   * - Setup uncertainty
     - -0.35
   * - Scan flop setup
     - -0.44
   * - SRAM clock pin to capture register skew
     - -0.30
   * - OCV, 5% each way on about 2 ns of clock path that the SRAM and the register do not share
     - -0.20
   * - Left for wires and logic
     - about 4.2

These figures rest on the typical-only SRAM views and are estimates. Only a capture register or
a single mux stands on these paths, except the refill path, where each ``dout1`` bit of the queue
memory fans out to the 64 head-buffer entries through about three buffer levels.

SRAM read margin
~~~~~~~~~~~~~~~~

``make sram-margin`` reads each read port's worst path at ss on the extracted layout: its slack,
the macro's clock-to-output in it (the typical view with the 10% derate) and the clock-to-output
at which the path would fail, which is the sum of the two. All of them rest on the typical-only
views and are estimates (run 14). Port 0 of the queue memories is a write port.

.. list-table::
   :header-rows: 1

   * - Read
     - Macro, port
     - Slack (ns)
     - Clock-to-output in the path (ns)
     - Clock-to-output allowed (ns)
   * - group lookup (half cycle)
     - ``u_group_ram``, 1
     - +2.603
     - 0.399
     - 3.002
   * - sequence read (half cycle)
     - ``u_seq_ram``, 1
     - +3.377
     - 0.484
     - 3.861
   * - list read, low word
     - ``u_list_ram_lo``, 1
     - +2.562
     - 0.474
     - 3.037
   * - list read, high word
     - ``u_list_ram_hi``, 1
     - +2.255
     - 0.500
     - 2.755
   * - template read, low word
     - ``u_tmpl_ram_lo``, 1
     - +3.599
     - 0.432
     - 4.031
   * - template read, high word
     - ``u_tmpl_ram_hi``, 1
     - +2.717
     - 0.432
     - 3.149
   * - queue refill, low half of the queues
     - ``u_queue_ram_lo``, 1
     - +1.787
     - 0.528
     - 2.314
   * - queue refill, high half of the queues
     - ``u_queue_ram_hi``, 1
     - +1.562
     - 0.493
     - 2.055
   * - group table, AXI read
     - ``u_group_ram``, 0
     - +3.406
     - 0.408
     - 3.814
   * - sequence table, AXI read
     - ``u_seq_ram``, 0
     - +1.850
     - 0.437
     - 2.287
   * - list table, AXI read, low word
     - ``u_list_ram_lo``, 0
     - +2.341
     - 0.476
     - 2.817
   * - list table, AXI read, high word
     - ``u_list_ram_hi``, 0
     - +2.414
     - 0.466
     - 2.880
   * - template table, AXI read, low word
     - ``u_tmpl_ram_lo``, 0
     - +3.301
     - 0.431
     - 3.732
   * - template table, AXI read, high word
     - ``u_tmpl_ram_hi``, 0
     - +3.082
     - 0.464
     - 3.546

The tightest read is the refill from the queue memories into the head buffers, which may take
about four times the derated typical clock-to-output before it fails.

IR drop
~~~~~~~

The static drop limit is 3% of 1.60 V, 48 mV on each of ``vccd1`` and ``vssd1``. Each SRAM is
taken at 3 mA (4.8 mW at 1.60 V in the power analysis), 24 mA for the eight macros. The cells'
current comes from the power analysis with the activity of the sustained workload. The drop is
computed with each net fed at its block pins on met5, the strap ends on the west and east edges,
so the parent grid is taken as ideal at those pins. The 48 mV is therefore the block's own share
of the drop, and the parent level budgets its grid separately. The worst point is expected in the
middle of the die, about 1.34 mm from either feed.

Other timing
~~~~~~~~~~~~

The slow corner is ss_100C_1v60 with maximum RC and the fast corner ff_n40C_1v95 with minimum RC,
with 5% OCV and a 10% derate on the SRAMs, which have typical views only. Uncertainty is 0.35 ns
for setup and 0.05 ns for hold. The functional and shift constraints are separate files. No
multicycle or false path inside one clock is planned, and any that is added needs a proof or a
testbench assertion.

Besides the half-cycle reads, the known critical paths are the header bus, which is handled by
the per-group copy registers, and the arbiter with the 64-way output mux, which is handled by the
registered grant.

Spare cells
-----------

The layout carries groups of spare cells in the base layers, so that a functional fix found after
the base masks are made can be wired on metal alone. A spare group holds what the largest likely
fix of this block needs:

.. list-table::
   :header-rows: 1

   * - Likely fix
     - Spares it takes
   * - A register bit (a status or counter bit, a delayed flag)
     - ``sdfxtp_1`` for the bit, a ``nor2_2`` or ``a21oi_2`` for its synchronous reset
   * - A counter or compare bit
     - ``xor2_2`` or ``xnor2_2`` with a ``nand2_2`` for the carry
   * - A decode term
     - ``nand2_2``, ``nand3_2``, ``nor2_2``, ``o21ai_2``
   * - An enable or a mux select
     - ``mux2_2``, which also holds a register whose enable is new
   * - An inverted sense
     - ``inv_2``
   * - A longer wire to reach the fix
     - ``buf_4``

Each group has two of ``sdfxtp_1``, ``mux2_2``, ``nand2_2``, ``nor2_2`` and ``inv_2``, and one of
``xor2_2``, ``xnor2_2``, ``nand3_2``, ``a21oi_2``, ``o21ai_2`` and ``buf_4``, 16 cells in all. The
gates are of drive 2 so that they can drive the longer wires of a metal fix, and none is of the
seven masters that the kit update bans. A group stands in three rows and is 28.5 um wide, or up
to 57 um where it has to fill the gaps between placed cells. The packed width fits the 40 um that
the halos leave in a channel between two SRAMs, where the pin logic of the memories sits. Each
row has its own ``conb_1`` tie cell with two free sites on each side, and every input of the
row's spares is tied low to it. Outputs are left open.

Count and placement
~~~~~~~~~~~~~~~~~~~

``flow/spare_cells.tcl`` places the groups after timing repair, when every logic cell is in place
(port buffers, the clock tree and the repair buffers included), and only on sites that no cell
occupies, so nothing placed before it moves. The standard-cell area is found by query: the rows,
the SRAMs with their 10 um halos, and the placement blockages. The soft blockages over the
channels are used only where no other spot lies within reach. The count is derived in two steps:

- one group per 1,500 logic cells, placed by a k-means of the logic cells' positions, so that the
  dense spine gets groups in proportion to its logic (41 groups for 60,521 cells)
- then a group at the logic farthest from any group, until every logic cell lies within 250 um
  (Manhattan) of a group (68 more, mostly along the die edges and in the SRAM channels, where
  port buffers and the memories' pin logic stand apart from the spine)

This gives 109 groups, 1,744 spare cells and 327 tie cells (run 19). That is 2.9% of the logic
cells, above the usual 1 to 2%, because the reach and not the count sets most groups: the logic
of this block is spread thin along a 2.7 mm die, and the 41 groups that the density alone asks
for are 1.1%. The spares and ties take 20,321 um2, which raises the utilization at the floorplan
from 44.95% to 45.31% of the core. The outline, pins and SRAM places are those of release 1.0.

Reach
~~~~~

``make spare-report`` measures, on the final layout, the distance from every placed logic cell to
the nearest unused spare of each kind. On run 19 the largest is 228.4 um (to a ``buf_4``), 212.6
to 223.5 um for the other kinds, and at least 99.7% of the logic cells lie within 200 um and 55.9%
within 100 um of every kind. A fix that reroutes a net through a spare adds two wires of up to
about 230 um on met2 to met4, about 45 fF each. At ss a drive-1 source then takes 0.53 ns and
the spare ``nand2_2`` 0.57 ns, about 0.9 ns more than the direct connection (estimate from the ss
Liberty with a lumped load). That is 7% of the 12.207 ns period, and the frozen design's worst
setup slack at ss is +1.5 ns, so a fix fits on almost any path, and on paths near the limit it
takes the spares of the nearest group. A drive-1 source at the full distance reaches about
0.6 ns of slew, over the 0.5 ns limit. Such a fix takes its signal from a stronger cell on the
same net, or from the spare ``buf_4``, within 100 um of most cells.

Spare flops in a fix
~~~~~~~~~~~~~~~~~~~~

A spare ``sdfxtp_1`` has ``D``, ``SCD``, ``SCE`` and ``CLK`` tied low. A fix cuts the ``CLK`` tie on
metal and joins the pin to the nearest leaf net of the ``clk`` tree (a ``clknet_*`` net that drives
registers next to the group), whose arrival then moves by a few picoseconds for one more pin.
Every register of the design is cleared synchronously (see Resets), so a spare register takes
the core's synchronized reset as data: its ``D`` comes from a spare ``nor2_2`` or ``a21oi_2`` that
gates the next state with the reset net of the nearest register of the same unit. The spares do
not join the scan chains, so the chains, their order and the shift test stay as signed off. A fix
may stitch its register into a chain on metal (``SCD`` from a chain's flop, ``SCE`` from the
``scan_en`` tree), which changes that chain's length and its test patterns; otherwise the new
bit is not scanned.

Kept as placed
~~~~~~~~~~~~~~

The spare cells, tie cells and tie nets carry dont-touch and stand FIRM, so that repair, sizing
and the legalizer leave them alone. They are placed after the clock tree and scan are built, so
neither reaches them. The legalizer pads only movable tie cells, so the sites beside each spare
tie cell are blocked whenever a later step legalizes. The ECO reads the frozen DEF, which carries
no dont-touch, and sets it again on every spare before any change.

Kit update by ECO
-----------------

After first sign-off a kit update is applied by script at build time. It bans the drive-1
``a2111oi``, ``o2111ai``, ``a222oi``, ``a32oi`` and ``o32ai`` cells and the ``dlygate4sd1`` and
``dlymetal6s2s`` delay cells, and raises met1 to met3 capacitance per unit length by 12% in a
copy of the technology LEF and of the extraction rules. The ECO script starts from the frozen
routed database, replaces every banned instance, repairs timing under the new RC without the
banned cells and reroutes incrementally. It keeps the outline, pins and SRAM placement and
changes at most 8% of the standard-cell instances.

``a222oi`` has no other drive strength in the library, so each ``a222oi_1`` is rebuilt as an
``a22o`` driving an ``a21oi``. The frozen netlist holds no ``a222oi_1``, and the ECO otherwise only
resizes, changes delay cells within their family and adds buffers, so the ECO's frozen table
keeps ports, pins, pin order, outline and logic. If a later netlist needs the rebuild, its cells
are listed under ``except`` with the reason. The rebuild itself is tested on a small case in
``tests/cases`` and proved equivalent in CI (``make eco-rebuild-test``). The count of banned
instances in the netlist is reported from the first synthesis on, to
watch the 8% share early. ``mre_top_eco`` signs the ECO off with the same limits.

Updated views
~~~~~~~~~~~~~

``make eco-kit`` writes the updated views under the build folder from the installed kit and the
flow's settings, and ``make eco-kit-check`` holds every changed value to exactly 1.12 times the
kit's and every other value to the kit's, in CI, with a selftest of bad copies (a 1.10 scale, a
met4 term, a met2 resistance). Met1 to met3 capacitance counts as:

- in the technology LEF, ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of met1, met2 and met3
  (6 values)
- in the flow's layer RC, the capacitance of met1, met2 and met3 at ss and ff (6 values)
- in each corner's extraction rules, every coupling and fringe value of the ``OVER``, ``UNDER``,
  ``DIAGUNDER`` and ``OVERUNDER`` tables whose measured wire is on met1, met2 or met3 (1,050
  values a file, 151 of them zero). The rules number li1 as metal 1, so these are their metals 2
  to 4.

Resistance and the ``RESOVER`` tables stay as they are, and so do the tables of li1, met4 and met5
wires, even where met1 to met3 is the neighbour. Those are the capacitance of a wire on a layer
that the update leaves alone, and raising them would slow met4 trunks as well. The banned list has the seven masters, each checked in the ss,
tt and ff Liberty.

ECO stages
~~~~~~~~~~

The ECO reads the frozen final DEF under the updated technology LEF and works in stages, each
saving a database and a DEF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``eco-impact``
     - The frozen layout timed under the updated views at ss, tt and ff in both modes, the clock
       report at ss and ff, and the banned instances by master
   * - ``eco-swap``
     - The spares get their dont-touch again, and the ``scan_en`` tree's drivers are sized up
       where the frozen wires, extracted by the updated rules, give their loads over 0.45 ns at
       ss (the frozen flow keeps that tree from later repair). Each banned gate takes the next
       drive in place (``a2111oi_2``, ``o2111ai_2``, ``a32oi_2``,
       ``o32ai_2``), each delay cell the next longer cell of its family (``dlygate4sd2_1``,
       ``dlymetal6s4s_1``), which keeps hold. Fill is removed, unchanged cells are locked around
       legalization, and only nets on changed or moved pins lose their wires before an
       incremental global and detailed route.
   * - ``eco-repair``
     - The ``axi_clk`` root chain is retuned from the impact record's signed clock figures, then
       slew, setup and hold are repaired on wires extracted by the updated rules with the banned
       masters excluded, and the router reroutes what changed. The hold margin is just under
       zero, because the frozen flow's 0.15 ns margin padded 1,721 endpoints that met hold with
       1,266 buffers.
   * - ``eco-finish``
     - Antenna repair where needed, fill, supply connections and checks
   * - ``eco-extract``
     - SPEF at ss and ff by the updated rules, timing reports and the SDC

``make eco-report`` then compares the ECO's DEF with the frozen one: banned instances by master,
changed standard cells (added, removed, resized, retyped) as a share of the frozen design's
standard cells without fill, taps and spares, the spares apart (any added, removed, resized or
moved spare fails), and each SRAM's origin and orientation. Its selftest fails
on the frozen DEF, which still holds the banned cells, and on a moved or turned SRAM.

Metal-only fix (release 1.2)
----------------------------

After release 1.1 the base layers are taken as made. Revision 02 changes two registers on metal
alone, from the spare cells of release 1.1: ``STATUS`` bit 2, ``DROP_SEEN`` (write one to clear),
and ``ID`` = 0x4D524502. The interface specification gives what software sees. The fix has its own
configuration, ``mre_top_fix``, with the bars of ``mre_top_eco``, and starts from the final routed
database of the kit-update ECO, which is what the base masks were made from.

``rtl/`` and ``tb/`` stay at revision 01, because the frozen design and its ECO are rebuilt and
tested from them. Revision 02 is ``eco/fix.patch``, which make applies to a copy under the build
folder (RTL, reference model and bench together). The patched RTL is synthesised with the frozen
design's script, without scan, and that netlist is the reference of the fix's ``equiv`` check,
with scan listed as inserted at layout as for the ECO.

Logic of the fix
~~~~~~~~~~~~~~~~

Sign-off compares the fix's netlist with the patched RTL register by register, so the patch is
written in the form that the spares can build on the existing logic. Every next-state function
that the fix does not touch stays as synthesised. In particular the decode register of the table
port still flags every register write other than ``CTRL``, and the execute stage excuses a full
write to ``STATUS``, so no decode gate has to change.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 02
     - Built from
   * - ``drop_seen`` (new, a spare ``sdfxtp_1``)
     - cleared by the core reset, else set by ``event_pulse[2]``, ``[3]`` or ``[4]``, else cleared
       by ``EXECUTE & status_write & wdata[2]``, else held
     - ``nor2(hold_n, reset)``, ``hold_n = a21oi(drop_seen, clear_n, drop_any)``, ``drop_any`` from
       a ``nor2``, an ``inv`` and a ``nand2`` near the event registers
   * - ``access_error``
     - at ``EXECUTE``: ``execute_error & ~status_write``
     - the existing ``a21o`` keeps its hold term, and its execute term passes a ``mux2`` that
       selects a tied-low input with ``status_write``
   * - ``access_rdata[2]``
     - register value bit 2 also carries ``select_status & drop_seen``
     - ``nand2(~terms, nand2(select_status, drop_seen))`` in place of the ``a2111o`` of register
       terms, ahead of the ``o21ai`` that selects them against the table word
   * - ``access_rdata[1]``
     - also ``select_id`` (ID bit 1)
     - the ``a221oi`` term of bit 1 passes a ``mux2`` that selects a tied-low input with
       ``select_id``
   * - ``access_rdata[0]``
     - no ``select_id`` term (ID bit 0 is now 0)
     - the ``or3`` shared by ID and ``CONFIG`` for bits 0 and 8 has its ``select_id`` pin moved onto
       ``select_config``
   * - ``access_rdata[8]``
     - unchanged (ID and ``CONFIG`` bit 8 are 1)
     - its input from that ``or3`` passes a ``mux2`` that selects ``select_id`` with ``select_id``

``status_write`` is ``write & full_strobe & register_select[STATUS]``, one spare ``nand3_2`` and an
inverter. The registered events are used because they are the terms that advance the drop
counters, so the flag sets on the edge at which a counter moves, and a drop on the edge of a
clear wins. The read term joins the register terms of bit 2 ahead of the register-or-table
selection, not at the read data register, whose input also carries the half-cycle table reads.

Taps and spares
~~~~~~~~~~~~~~~

``eco/fix.tcl`` finds every tap by query: the registers by their RTL names, the execute decode and
the cut points by walking from the registers ``access_error`` and ``access_rdata[2:0]`` through the
cells listed above (the stage stops if a cell is of another kind), and the core reset after the
synchronizer's test mux. The core reset is taken by name there, because the clear of the nearest
table-port register also carries the AXI-side reset. Repair left buffered copies of many of these
nets, and each spare joins the copy of like polarity nearest to it, avoiding drive-1 drivers, so
that a weak register output carries no long new wire. Each cell of the fix is given a tap or
another fix cell to stand by (``eco/settings.tcl``), and takes the nearest unused spare of its
kind.

The three drop events sit next to their counters, 400 to 700 um north and east of the table
port. A ``nor2``, an ``inv`` and a ``nand2`` in the group nearest the packet-drop event make one
``drop_any`` signal of the three, the two farther events reaching that group through a ``buf_4``
each, and a further ``buf_4`` drives ``drop_any`` to the flag. A ``buf_4`` is the only spare that
drives 400 um of wire under the 0.5 ns slew limit at ss. The stage extracts the routed nets by the
updated rules and stops if any pin of them is over 0.45 ns at ss.

Scan, clock and hold
~~~~~~~~~~~~~~~~~~~~

The block keeps full scan, so the flag is stitched on metal into a ``clk`` chain. The stage takes
the neighbouring pair of chain flops nearest to the flag whose first flop's clock leaf is never
gated (the leaf's drivers up to the ``clk`` port are clock buffers and inverters only). The flag's
``SCD`` joins that flop's output, the second flop's ``SCD`` moves to the flag's output, and the flag
takes the first flop's clock leaf and ``SCE`` net. The chain grows by one flop, and the chain list
written by the stage drives the scan shift run. Hold is met by the choice of sources and wires:
every new path starts at a ``clk`` register, passes at least one spare gate and a wire of tens of
micrometres, and the flag shares its scan predecessor's clock leaf, so the scan hop from it
needs no delay. Only spare ``buf_4`` cells or inverter pairs could add delay, and none was needed:
the worst hold through a cell of the fix is +0.279 ns at ff, from the flag to the next flop of
its chain (run 22).

Antennas and masks
~~~~~~~~~~~~~~~~~~

No diode can be added on metal, so the stage checks antennas after routing and repairs any
violation with bridges to another layer only. The changed nets route on met1 to met4, and their
pin vias draw li1 enclosures, so the masks that change are li1, mcon, met1, via, met2, via2, met3,
via3 and met4. met5, via4 and every base layer stay as made. ``make fix-report`` lists the spares
used, their distances to their taps, the nets changed, wire by layer and the masks, and fails on a
floating spare input, an unloaded spare output or any cell added, removed, moved or retyped.

Speed grade 102.4 MHz (release 1.3)
------------------------------------

The faster variant of the node runs the core at 102.4 MHz, ten times the DOCSIS master clock.
The block is laid out again from the RTL of revision 02 on the updated kit, in the same 4:3
outline and pins, and signed off as a fourth configuration, ``mre_top_fast``. It is a part
number, not a register revision, so ``ID`` stays 0x4D524502. The rate stays one copy per 3 cycles,
34.13 M copies/s, and the first copy still leaves within 14 cycles. The three released
configurations are rebuilt unchanged.

Sources and netlist
~~~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` stay at release 1.1. ``fast/fast.mk`` applies the revision 02 patch to a copy
in ``build/fast`` and writes the grade's ``design.json`` there, with ``clk`` at 9.765625 ns and
``axi_clk`` at 19.53125 ns, so the locked bench runs unchanged at the grade's clock. The project's
synthesis script takes the grade's constraints, the updated technology LEF and the kit update's
seven banned masters. The layout's netlist is synthesised from the sources before the AXI read
order mend, and the mended sources' netlist, without scan, is the reference of the grade's
equivalence check.

The plan allowed a second patch with RTL changes for speed, applied after the revision 02 patch.
The grade needed none: synthesised at the new clock, revision 02 met timing at placement with
+0.151 ns and after routing with +0.62 ns at ss (runs 24 to 26), and the loops that the rate
needs (ring pointers, refill, sequence read and forward) stay as they are. The worst paths are
the ring counter loop through the refill arbiter.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Uncertainty, OCV and the SRAM derate are as released. The neighbours run on the faster clock and
keep their share of the cycle, so every functional budget scales by 0.8. The scan ports in shift
mode keep the tester's 10 ns.

.. list-table::
   :header-rows: 1

   * - Clock or port
     - Release 1.0 to 1.2
     - Grade
   * - ``clk``
     - 12.207 ns
     - 9.766 ns
   * - ``axi_clk``, divided by two, source window 0 to 0.8 ns
     - 24.414 ns
     - 19.531 ns
   * - scan shift, every clock
     - 50 ns
     - 50 ns
   * - classifier inputs
     - 5.5 ns
     - 4.4 ns
   * - ``cls_ready``, scheduler outputs
     - 6.1 ns
     - 4.88 ns
   * - scheduler inputs
     - 5.0 ns
     - 4.0 ns
   * - AXI4-Lite, in and out
     - 10 ns
     - 8.0 ns
   * - scan ports in functional mode, in / out
     - 5.0 / 6.1 ns
     - 4.0 / 4.88 ns
   * - every port in shift mode
     - 10 ns
     - 10 ns

Floorplan
~~~~~~~~~

The floorplan stage reads the die from the kit-update ECO's final DEF, the core from the extent
of its rows and copies every signal pin with its layer, shape and place, so the grade takes the
same slot in the node's floorplan. The macro table is the plan's, and no macro moved: every SRAM
read keeps at least +0.83 ns of slack at the new clock (table below), so distance was not the
cause of any miss. Utilization at the floorplan is 45.02% against 44.95% for release 1.0, since
the grade's netlist has 3,456 um2 more cells, well within the 30,000 um2 that the 0.5-point
tolerance leaves.

Clock tree
~~~~~~~~~~

The tree is built by the frozen flow's stage with the same bounds. Two settings are the grade's
own (``fast/settings.tcl``).

- The tree builder's wire model takes the kit's own max rules. With the updated rules it built a
  trunk of smaller drivers and 4.07 ns of mean insertion at ss, against 2.74 ns with the kit's own
  on the same placement (run 24). Extraction, routed repair and every report of the tree use the
  updated rules.
- The ``axi_clk`` balance corrects its estimates by the extracted error of the grade's own tree,
  -0.074 ns at ss and +0.031 ns at ff (run 25).

The project's clock report holds the port registers to 3% of the grade's period, 0.29 ns from
their clock's mean. Insertion (3.5 ns), skew (0.7 ns), the SRAM clock pins and the ``axi_clk``
match keep the released limits.

Spare cells
~~~~~~~~~~~

The grade has its own spare groups, of the same kinds, placed by the same stage: 97 groups
within 250 um of every logic cell. Revision 02's fix drew 19 spares from five groups around the
table port. On the grade, 25 groups lie within 250 um of some table-port cell (31 on the ECO's
layout before the fix), and every table-port cell has a spare of each kind within 164 um, every
AXI-port cell within 140 um (run 26).

SRAM read margin at 9.766 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is ``make sram-margin`` on the grade, run 26. It rests on the typical-only views with
the 10% derate, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Read
     - Macro, port
     - Slack (ns)
     - Clock-to-output in the path (ns)
     - Clock-to-output allowed (ns)
   * - group lookup (half cycle)
     - ``u_group_ram``, 1
     - +1.315
     - 0.403
     - 1.719
   * - sequence read (half cycle)
     - ``u_seq_ram``, 1
     - +1.008
     - 0.453
     - 1.461
   * - list read, low word
     - ``u_list_ram_lo``, 1
     - +1.214
     - 0.451
     - 1.665
   * - list read, high word
     - ``u_list_ram_hi``, 1
     - +1.057
     - 0.508
     - 1.566
   * - template read, low word
     - ``u_tmpl_ram_lo``, 1
     - +2.065
     - 0.442
     - 2.507
   * - template read, high word
     - ``u_tmpl_ram_hi``, 1
     - +1.549
     - 0.415
     - 1.964
   * - queue refill, low half of the queues
     - ``u_queue_ram_lo``, 1
     - +0.838
     - 0.475
     - 1.313
   * - queue refill, high half of the queues
     - ``u_queue_ram_hi``, 1
     - +0.834
     - 0.461
     - 1.295
   * - group table, AXI read
     - ``u_group_ram``, 0
     - +1.881
     - 0.419
     - 2.301
   * - sequence table, AXI read
     - ``u_seq_ram``, 0
     - +0.966
     - 0.479
     - 1.445
   * - list table, AXI read, low word
     - ``u_list_ram_lo``, 0
     - +0.926
     - 0.465
     - 1.391
   * - list table, AXI read, high word
     - ``u_list_ram_hi``, 0
     - +0.929
     - 0.497
     - 1.427
   * - template table, AXI read, low word
     - ``u_tmpl_ram_lo``, 0
     - +2.133
     - 0.419
     - 2.553
   * - template table, AXI read, high word
     - ``u_tmpl_ram_hi``, 0
     - +1.004
     - 0.397
     - 1.402

The refill from the queue memories is again the tightest read. It allows about 1.3 ns of
clock-to-output, 2.8 times the derated typical figure, against 2.06 ns at 81.92 MHz. A slow-corner
view of the macros, if one is made, should be checked against this column first.

Power and sign-off
~~~~~~~~~~~~~~~~~~

SRAM current scales with the clock, 3.75 mA or 6.0 mW per macro at 1.60 V, and static IR drop
stays within 3% per rail. The grid is the frozen design's, on the same die, so the feed points are
the same. ``signoff/mre_top_fast.toml`` keeps ports, pins, pin order and outline against the
ECO's final DEF under [frozen], and runs every check in both modes at ss, tt and ff. The project's
scripts run on the grade as on the other layouts: clock report, floorplan check, scan shift
through every chain, four-state reset, spare report, ECO report (banned cells, die and pins; a
new layout's cells and macros are figures there) and the read margin above.

Power recovery on the speed grade (release 1.4)
-----------------------------------------------

Release 1.3's grade drew 121.1 mW at ss on the bench's sustained workload, 88.2 mW of it in the
SRAMs: 48.0 mW from the 6.0 mW per macro that the limits add and 40.2 mW of their own Liberty
power. The macros' Liberty charges each clock edge the same energy with the chip select high or
low, 9.589 pJ for a 256x32 port and 13.808 pJ for a 512x32 one, so each port costs 1.964 mW or
2.828 mW at 102.4 MHz whether it is used or not. Only a clock pin that does not toggle saves it.
Release 1.4 gates every SRAM port clock and recovers some standard-cell power, on the grade only,
to at most 109.0 mW. Every other bar of release 1.3 stays.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits sign-off's figures by unit, by the groups of cells that the flow
adds and by SRAM clock pin, and the workload run with ``scripts/port_activity.sv`` bound into the
SRAM wrappers counts each port's accesses. On release 1.3's layout (run 30):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.3
     - Release 1.4
   * - total
     - 121.070
     - 86.813
   * - macro, with 48.0 mW from the limits
     - 88.211
     - 52.951
   * - clock
     - 11.831
     - 13.521
   * - sequential
     - 14.826
     - 14.788
   * - combinational
     - 6.201
     - 5.553
   * - leakage
     - 0.575
     - 0.561

Over the workload's 23,118 cycles the ports are busy as follows. The engine's read ports are
busy in about one cycle in seven, since the workload has idle stretches between its bursts, and
the ports that only AXI4-Lite uses nearly never. The queue memories' write port takes every
header beat (42% of the cycles), and their refill read port is never used in this workload,
because the scheduler takes every copy as it comes and no head buffer falls behind.

.. list-table::
   :header-rows: 1

   * - Macro
     - Port 0 accesses (idle)
     - Port 1 accesses (idle)
   * - ``u_group_ram`` (256x32)
     - 100 (99.6%)
     - 3,271 (85.9%)
   * - ``u_list_ram_lo``, ``u_list_ram_hi`` (512x32)
     - 209 (99.1%)
     - 3,275 (85.8%)
   * - ``u_seq_ram`` (512x32)
     - 3,490 (84.9%)
     - 3,275 (85.8%)
   * - ``u_tmpl_ram_lo``, ``u_tmpl_ram_hi`` (256x32)
     - 88 (99.6%)
     - 3,275 (85.8%)
   * - ``u_queue_ram_lo``, ``u_queue_ram_hi`` (512x32)
     - 9,684 (58.1%)
     - 0 (100%)

SRAM port clocks
~~~~~~~~~~~~~~~~

Each macro clock pin gets its own ``mre_clock_gate`` (``sdlclkp_4``, test enable ``scan_en``) in
the SRAM wrapper. Its enable is the port's own registered enable, so the gate is open at exactly
the edges at which the port reads or writes, and every unit already drives those enables from
registers. An assertion in each wrapper holds that no access meets a closed gate. Behind a closed
gate the macro keeps its last read word. The RTL uses a read word only in the cycle after its
read, and a write is never lost because the gate is open at the write's edge and passes the
falling edge at which the macro writes.

The expected saving is each pin's power times its idle share, 35.2 mW for all sixteen ports
(26.2 mW for the twelve outside the queue memories, against the 23 mW that a one-in-three duty
would give). The queue memories were gated too. Their write port is idle 58% of the time
(3.3 mW for the pair) and their read port always (5.7 mW). The refill read kept its slack above
the 0.5 ns floor: its worst path is +0.741 ns at ss in the flow (run 36) against +0.834 ns in
release 1.3, and the gated pin sits within 0.10 ns of its 2,879 capture registers, because the
tree stage balances the gated pin as it balanced the bare one. Gating costs 0.04 mW in the sixteen
gates, and the stronger SRAM clock feeds below cost about 0.8 mW.

Measured, the macros drew 52.951 mW against 88.211 mW, a saving of 35.26 mW (expected 35.2
mW), and each gated pin toggled exactly at its port's access rate (run 36). The macros' views are typical and select-blind, so this share of the saving is an estimate:
on silicon a deselected edge still runs some of the macro's control logic, and a typical view
tells nothing of what an edge costs at ss.

Standard cells
~~~~~~~~~~~~~~

Registers with no gate that load in few cycles are few outside the queues. The five 32-bit
counters of the table port (160 flops, 0.50 mW, loaded at 14% of the cycles at most) were gated
in a trial and saved 0.48 mW, but that trial's netlist gave a placement whose clock tree missed
its bars (run 32). The tree stage was made robust afterwards, and the counters' gates were not
tried again. The queues' ring pointers (810 flops, 2.55 mW in release 1.3's table; each queue's
pointers load only when that queue is written or read) are the larger candidate. They sit beside
the refill loop and would add 90 gated branches to the tree, so they are left open.

After routing, ``flow/power_recovery.tcl`` takes cells one drive down in their family where the
worst path through them keeps 2.0, then 1.5, then 1.0 ns of setup at ss, undoes those on paths
that fall under 0.6 ns, keeps every cell on a clock net and every driver of a macro pin, and
routes the changed nets again. It fails if setup at ss ends under +0.5 ns, hold at ff under +0.1
ns, or any slew or capacitance limit breaks. On the grade it took 9,611 cells down and 22,313
um2 of area (run 36). On trial 3's layout the same kind of sizing saved 0.36 mW of 87.00 mW
(run 34), so its share of the saving is small, since most of the standard cells' power is in the
clock tree and the registers.

Clock tree
~~~~~~~~~~

A gate adds about 0.3 ns at ss in front of its pin. The tree stage hangs a gated pin on the
register tree by its gate's clock pin and judges its arrival at the macro. With the frozen feeds
three gated pins came 0.35 to 0.53 ns after their capture registers, so the grade's feeds are
``clkbuf_16`` and may come from up to seven levels above a capture leaf. The gate stands beside
its macro pin, outside the halo, so only its short output wire is clocked at the port's accesses
alone.

The builder's trunk turned on small changes of the placement: on one placement the latest
register came at 2.98, 3.22 and 4.15 ns for fanout bounds of 8, 6 and 10 (run 35). The grade's tree stage
builds the three side by side and keeps the one whose latest register comes earliest. A tree net
that its largest inverter leaves over 0.4 ns of slew gets a second inverter beside the first for
its far loads.

Reset bypass
~~~~~~~~~~~~

Resynthesised with the gated clocks, the reset synchronizers' test bypass came out as gates in
which the reset pin reconverged past ``test_mode``'s case analysis. In functional mode that is a
path from the pin around the synchronizer to 2,500 registers, which sign-off's crossing check
failed (run 34). The power patch makes each bypass one ``mux2_1`` cell, and the grade's placement
repair buffers ``test_mode``, whose net to the two cells had been left unbuffered under its case
analysis (0.536 ns of slew at sign-off).

Sources, tests and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fast/power.patch`` is applied after the revision 02 patch to the copy in ``build/fast``.
``rtl/``, ``tb/`` and ``eco/fix.patch`` stay as released. The locked bench runs unchanged on the
patched RTL at 9.766 ns and at gate level on the synthesised and final netlists. The project's
own tests under ``tests/`` check that every gated macro pin has an edge at each access and none
with its gate closed, make read data unknown after each closed edge so that a late use of it
fails, take a descriptor and table accesses at the first edges after each reset, check idle
gated pins, shift and the reset bypass, and run the mutants of the patch's lines. The four-state
reset run also checks every gate enable and gated macro clock known from the second edge under
reset. ``signoff/mre_top_fast.toml`` keeps the grade's locked limits and slot.

Derivative in a 2:1 outline (release 1.5)
-----------------------------------------

The node's next chip gives the engine a wide slot, 2:1, with the classifier to the west, the
scheduler to the east, and the host bus and the clock generator to the south, below the slot's
middle. The derivative lays the product's current function out anew for that slot and is signed
off as a fifth configuration, ``mre_top_wide``. The four released configurations stay as they
are, and their layouts rebuild to the same final DEFs.

Function, clocks and kit
~~~~~~~~~~~~~~~~~~~~~~~~

The design stays ``mre_top``: ``rtl/``, then the revision 02 patch, then the grade's power patch,
the same patch files, applied to a copy in ``build/wide``. It is revision 02 (``ID``
0x4D524502) with every SRAM port clock gated, as in release 1.4, so the derivative and the grade
share one netlist function. The outline is a part number, not a register revision.

The clocks, modes and budgets are the mission's, as for ``mre_top_eco``: ``clk`` 81.92 MHz,
``axi_clk`` 40.96 MHz divided from it, scan shift 20 MHz on every clock, uncertainty 0.35 ns for
setup and 50 ps for hold, classifier input 5.5 ns, scheduler output 6.1 ns, credit input 5.0 ns,
AXI4-Lite 10 ns in and out, and the project's own functional budgets for ``cls_ready`` (6.1 ns)
and the scan ports (5.0 ns in, 6.1 ns out); 10 ns on every port in shift mode. The functional
SDC is the mission's, ``sdc/mre_top_func.sdc``. The derivative is synthesised at 12.207 ns on the
updated kit's technology LEF without its seven banned masters. The layout's netlist is of the
sources before the AXI read order mend, and the mended sources' netlist, without scan, is the
reference for equivalence. Layout takes the updated kit's LEF, wire RC, extraction rules at
all three corners and banned masters, as the grade does.

Outline
~~~~~~~

The slot fixes the die at 3380 um by 1690 um (5,712,200 um2, inside the locked die-area band
and exactly 2:1). The released floorplan script works the other way, from a core at 45% outward,
which at 2:1 would give a die of about 3386 um by 1693 um, over the band. For the derivative the
floorplan stage takes the die as given (``die_size``) and sets the core inside it from the
measured area, as released: utilization x core = cells + scan + macros + the taps' share of the
area left free by the macros, with 397,668 um2 of cells, 10,279 flops whose scan twins add
64,305 um2, and 1,994,830 um2 of macros, a core of 5,590,845 um2. At 2:1 that asks for 1672 um
of height, and 613 rows (1667.36 um) are the most that fit with the released south margin of
10.88 um on both sides (the released north margin is 10.96 um). The width that the area then asks
for, 3353 um, is more than the 3350.56 um that fit with the released 14.72 um margins, so the
core takes the widest width on the site grid that fits:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (run 43)
     - 4:3 die (released)
   * - die
     - 3380.00 x 1690.00 um
     - 2760.00 x 2070.00 um
   * - core
     - 3350.18 x 1667.36 um (613 rows), width over height 2.0093
     - 2730.56 x 2048.16 um, 1.3332
   * - margins, west / east / south / north
     - 14.72 / 15.10 / 10.88 / 11.76 um
     - 14.72 / 14.72 / 10.88 / 10.96 um
   * - utilization at floorplan
     - 45.01%
     - 44.99% (grade, release 1.4)

The utilization counts cells, scan twins, taps and macros over the core, as the floorplan check
does. The ratio's tolerance is 0.01, so a core of 3350.18 um leaves 0.0007 of it; 3344.20 um
(ratio 2.006, 45.09%) would also have served.

Floorplan
~~~~~~~~~

Data flows west to east along the long axis: the ingress at the west, the walker, sequence
and header builder in the spine, the head buffers and the arbiter at the east. The macros stand
in a north row and a south row with their read ports (port 1) facing the spine, and each row's
port 0 toward its die-edge channel for the table bus. Channels and stand-offs are as released:
60 um between macros and from the west, east and north core edges, 80 um from the south edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - Orientation
     - Origin (um, run 43)
   * - list memory, low (L0)
     - north, westmost
     - R180
     - 391.46, 1198.86
   * - list memory, high (L1)
     - north
     - R180
     - 1134.82, 1198.86
   * - sequence table (S)
     - north
     - MX
     - 1878.18, 1198.86
   * - queue memory, low (Q0)
     - north, east end
     - MX
     - 2621.54, 1198.86
   * - template memory, low (T0)
     - south, under L0
     - MY
     - 391.46, 93.20
   * - template memory, high (T1)
     - south
     - MY
     - 931.50, 93.20
   * - queue memory, high (Q1)
     - south, east end
     - R0
     - 2621.54, 94.86
   * - group table (G)
     - west end of the spine
     - MY
     - 74.98, 659.00

The queue memories stand one above the other at the east end, their read ports facing the
head-buffer region between them (683 um by 687 um), which opens onto the scheduler pins.
The templates stand under the lists, which leaves the middle of the south row, from 1410 um to
2620 um, to the AXI4-Lite logic, the table port and the clock entry. The settings give the table
with rules relative to the core's edges and to macros placed before (``east_of`` and ``align``
join the released ``west_of`` and ``above``).

The first arrangement (run 40) had the plan's orientations, MX in the north row and R0 in the
south. Its placement put the queue logic, 31,321 of the 36,734 synthesised cells, in a block under
S and L1 that reached from about 1560 um to 2640 um, west of the head-buffer region and over the
clock entry, as the plan expected; the head-buffer region itself held little. The worst paths at
placement, with ideal clocks, were the queues' one-cycle loops, from ``issue_valid`` to the refill
pick at +0.774 ns and the ring count at +0.781 ns. The arrangement was
then judged by its clock and its routing. The port 0 clock pins of the macros west of the clock
entry lay at their west ends, 1.0 to 1.6 mm from the nearest tree net above their capture
registers, and came up to 0.75 ns after those registers at ss (limit 0.3 ns); the clock fixes
below brought every SRAM pin within 0.174 ns with the same orientations (run 41), but global
routing then had 187 congested edges: 104 in the 60 um channel between the two list memories
and at its mouth on the spine, where L1's port 0 pins on its west side and both lists' port 0
wires met, and the rest at the south-east corner of the queue block. Turning those macros about their upright axis (north row R180,
south row and group table MY) puts port 0's clock, address and control pins on their east sides,
450 to 680 um nearer the table port and the clock entry, and keeps every read port facing the
spine. With that, global routing had 5 congested edges, the latest ``clk`` sink came at 2.839 ns
at ss instead of 3.245 ns, and every SRAM clock pin within 0.128 ns of its captures (run 42).

Pins
~~~~

Each interface keeps the clockwise order of its pins around the 4:3 die (the ECO's final DEF),
starting after the widest gap between them, and is spread evenly over its span, each pin on the
routing track nearest its share: met3 on the west and east edges, met2 on the south edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um from the die's south-west corner)
   * - ``cls_*`` (66)
     - west, middle third
     - 567.46 to 1122.34
   * - ``sch_*`` (82)
     - east, middle third
     - 566.78 to 1123.02
   * - ``s_axi_*`` (114)
     - south, west of the clocks
     - 1421.17 to 1658.99
   * - ``axi_rst_n``, ``axi_clk``, ``clk``, ``rst_n`` (east to west)
     - south, middle
     - 1678.77 to 1701.31
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*`` (18)
     - south, east of the clocks
     - 1722.47 to 1807.57

Clock
~~~~~

The clock pin at the south middle is at most about 3 mm from any sink. The head-buffer region is
0.9 to 1.6 mm east of it and the ingress 1.3 to 1.7 mm west, so neither end is the obvious far
one; balancing is left to the tree builder. The register tree, the gated SRAM pins and the
``axi_clk`` match follow the grade's stages: the builder's wire model on the kit's maximum rules,
three tries under fanout bounds of 10, 8 and 6, SRAM feeds of ``clkbuf_16`` from up to seven
levels above the capture leaves, 40 candidates each.

Three changes came from the runs. The grade keeps the try whose latest register comes earliest;
here that try spread the registers over 0.54 ns at the tree stage and left the port registers
0.37 ns from the clock's mean, so the derivative keeps the try whose registers spread least
(0.25 ns, fanout 8, run 43). The SRAM feeds' repeaters stand up to 800 um apart instead of
400 um, since on a 1.0 to 1.6 mm feed each ``clkbuf_16`` stage costs about 0.25 ns at ss and
the wire between them little. The tree's nets are sized up until their estimated slew at ss is
under 0.33 ns instead of 0.4 ns, since two nets under 0.4 ns on the estimate reached 0.51 ns
once routed and extracted (the builder's wire model takes the kit's rules, the extraction the
update's). The ``axi_clk`` match's estimate bias was read off the run before, as for the other
layouts.

Run 43, by the project's clock report on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ss
     - ff
     - Bar
   * - ``clk`` insertion, latest sink
     - 2.802
     - 1.035
     - 3.5
   * - skew over registers and SRAM clock pins
     - 0.412
     - 0.142
     - 0.7
   * - ``clk`` port registers from their clock's mean
     - 0.161
     - 0.061
     - 0.3
   * - ``axi_clk`` port registers from their clock's mean
     - 0.012
     - 0.004
     - 0.3
   * - ``axi_clk`` mean against ``clk``'s
     - 0.114
     - 0.184
     - 0.2
   * - worst SRAM clock pin against its capture registers
     - 0.121
     - 0.062
     - 0.3

The ``axi_clk`` match is narrow at ff: the ``axi_clk`` tree is short and made of cells, whose
delay falls by a factor of 3.1 to 3.2 from ss to ff, while the long ``clk`` tree's falls by
2.64, so a chain that balances one corner leaves the other off. The best mix of delay cells was
predicted at 0.172 ns worst.

Power grid, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the released one: met1 rails, met4 straps, met5 straps crossing every SRAM and
carrying power only, ending on the west and east edges, where their 122 ends per net are the
feed points that sign-off's drop analysis takes. They are 1.7 mm from the die's middle.

The released stitching orders chains in bands by height and ends each at the west edge, where
the 4:3 die's scan pins were. With the derivative's scan pins at the south middle, that would
leave the 16 scan nets 2 to 3.4 mm long. The derivative orders its chains radially
(``scan_order radial``): each clock's flops are split by their angle seen from the scan pins'
centre into as many sectors as it has chains, and a chain runs out through its sector's first
half ring by ring and back through the second half. The first and last flops of the chains lie
125 to 856 um from their pins (run 43), the flops of the sectors along the south edge being
farthest, since the templates and the queue memory stand there. Chains stay eight, seven on
``clk`` and one on ``axi_clk``, of 1,454 to 1,455 flops and 96 flops.

Spare groups are placed as released, each logic cell within 250 um of a group, with no banned
master.

Project checks
~~~~~~~~~~~~~~

The floorplan check and the ECO report were written for the 4:3 slot. The check now takes its
die ratio and pin rules from the settings (``check_aspect``, ``check_pin_rules``), with the 4:3
slot's as defaults, so the released calls give the same results; the derivative's settings give
2:1 and its own pin edges and spans. The ECO report's new-layout mode can compare banned cells and
spares' masters only (``--compare banned``), with die and pins as information; the released
calls keep the slot comparison. On the derivative's layout, each must fail once against the 4:3
targets: ``make wide-check-floorplan-selftest`` runs the check with the derivative's check lines
taken out of a copy of its settings and must name the die ratio and the pin sides, and ``make
wide-eco-report-selftest`` runs the report with the slot comparison and must fail on the die.

Sign-off
~~~~~~~~

``signoff/mre_top_wide.toml`` includes the locked limits and has no [frozen] table: die, pins,
macros and every layer are new. Equivalence compares the derivative's netlist with its mended RTL
synthesised without scan, scan listed as inserted at layout; ``rtl`` reads the patched RTL.
Every check runs in ``func`` and ``shift`` at ss, tt and ff, power at ss with 4.8 mW per SRAM,
IR, DRC, LVS, antennas, throughput (3.0 cycles per copy, 27.3 M copies/s), first copy within 14
cycles, macro area, and the die-area and aspect goals. Power is reported at ss on the workload
with release 1.4's breakdown, and has no bar of its own.

AXI read order mend (release 1.6)
---------------------------------

The interface specification puts a write ahead of a read that is offered in the same cycle. The
slave armed a read on ``s_axi_arvalid`` alone, also in a cycle whose write readies were low,
which is every cycle that a core reset blocks and the first cycle after the AXI reset. A write
offered together with the read in such a cycle then waited for the whole read. The locked bench
shows it in the ``core_reset`` and ``axi_reset`` runs (``reset_write_read``).

The slave now forms a read offer, ``s_axi_arvalid`` while both write readies are high or while
``s_axi_arready`` is, and uses it in the read handshake and in the idle state's arming. In every
state that the slave can reach, this arms a read only while the write readies are high, because
``s_axi_arready`` is high only in the state that waits for the read address, where the write
readies are low. Written this way, the mended slave is the released one with its read valid
replaced by the offer, so the mend can be made on a routed database and proved there.

Layouts
~~~~~~~

We make the mend on each layout's routed database rather than lay the layouts out again. Laid out
anew from the mended RTL, the frozen design's tree came out at 3.608 ns of insertion at ss
against the 3.5 ns limit (run 50), and every recorded figure of the five layouts would have
moved, while the mend itself is two cells.

- Each flow synthesises a copy of its sources with ``eco/axi_mend.patch`` reversed, which is
  release 1.5's RTL, so the layout up to the mend is the released one. Before the mend stage the
  frozen design's flow gives release 1.2's final DEF (sha256 0379ba9e...).
- The mend stage follows detailed routing, or power recovery on the grade. It adds an ``a21o_1``
  for (awready and wready) or arready and an ``and2_2`` with the read valid, moves every load of
  the read valid, past the cell that buffers its port, to the ``and2_2``, legalises the two cells beside those loads with every other
  cell locked and routes the six nets again. It fails if another cell moves, if an antenna, slew
  or capacitance limit breaks or slack turns negative, and on a layout that already carries the
  mend.
- The kit-update ECO and the metal-only fix are built on the mended frozen design as before, so
  they carry the mend with their own changes. The fix's base layers are those of the mended ECO.
- The mended sources are synthesised a second time as the sign-off reference for equivalence of
  the frozen design, the ECO, the grade and the derivative. The fix's reference, the patched RTL,
  already carries the mend.

.. list-table::
   :header-rows: 1

   * - Layout
     - Loads moved
     - Cells at (um)
     - Worst slack through the cells, setup at ss / hold at ff
     - Layout's worst slack in the flow, setup at ss / hold at ff
   * - ``mre_top`` (and so ``mre_top_eco`` and ``mre_top_fix``)
     - 1
     - (710.24, 38.08), (701.96, 29.92)
     - +4.236 / +0.322 ns
     - +1.560 / +0.154 ns before and after
   * - ``mre_top_fast``
     - 1
     - (699.20, 27.20), (701.96, 27.20)
     - +1.451 / +0.305 ns
     - +0.633 / +0.161 ns before and after
   * - ``mre_top_wide``
     - 1
     - (1464.18, 21.76), (1471.08, 19.04)
     - +4.500 / +0.303 ns
     - +1.497 / +0.161 ns before and after

The cells are at their ``a21o_1`` and ``and2_2`` places, and the figures are from the stage's
reports in the checkout's build at commit b9022a7 (run 54 in the runs table). Every port needs a
buffer ahead of its logic, so the offer goes behind the cell that buffers ``s_axi_arvalid``,
which on the frozen design is the first delay cell of the input's hold chain, and an antenna
diode on the port stays there. The readies are taken ahead of the delay cells that drive their
ports.

Verification plan
-----------------

A transaction-level reference model comes before the RTL. The self-checking testbench
``mre_tb`` is written from this plan and the Sangro-MRE interface specification. In every run it
compares each copy with the reference model, checks that each DSID's numbers are consecutive
with no gap or repeat and increase within each queue, and runs with the SRAM wrapper assertions
active. Its scheduler model follows the link-up rule and checks the credit bound in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Pass condition
   * - ``+test=workload``
     - Sustained traffic with credits available, with a phase of single-member groups on one
       queue. Gives the activity for power.
     - ``FIGURE cycles_per_copy`` at most 3.0
   * - ``+test=latency``
     - Packets with no contention. The only run that prints the figure, as the worst case over
       its packets.
     - ``FIGURE first_copy_cycles`` at most 14
   * - ``+test=dsid``
     - Back-to-back copies of one DSID, with and without forwarding
     - sequence check
   * - ``+test=credit``
     - Credit starvation of a queue and release while its next copy arrives, one and two cycles
       after the last ring read
     - order and sequence check
   * - ``+test=refill``
     - Two queues needing port 1 of the queue memory in one cycle
     - no hang, no late beat within a copy
   * - ``+test=backpressure``
     - ``sch_ready`` low in every phase of a copy
     - no lost or repeated beat
   * - ``+test=axi_traffic``
     - AXI writes to group, list and template entries that the engine is reading
     - old or new entry as specified, wrapper assertions silent
   * - ``+test=seq_write``
     - AXI writes to sequence entries under traffic
     - the ordering rule under Sequence numbers
   * - ``+test=halves``
     - 64-bit entries: a high half after a full write of another entry, a core reset between the
       halves
     - SLVERR, neither word written
   * - ``+test=resets``
     - Each reset alone, asserted in every phase of traffic and of an AXI write and read, then an
       access in the first cycle after release and a read-back of neighbouring table entries
     - behaviour of the interface specification, section Resets
   * - ``+test=out_of_range``
     - Members and credits with queues of ``NUM_QUEUES`` or above
     - dropped and counted
   * - ``+test=random``
     - Random traffic, tables, credits, back-pressure and AXI accesses
     - all checks

A unit bench of ``mre_queues`` drives the refill rules directly, including requests of several
queues in one cycle.

Two Murphi models run under ``make model``, outside CI, at the smallest size at which requests
collide. The pipeline model follows the sequence pipeline cycle by cycle with the sequence table,
the forwarding, the write-back, port-0 arbitration and AXI reads and writes, for two sequence
indices. The credit-link model exchanges messages between the engine's counter and a scheduler
of depth two for one queue, with core resets at any point, and checks both forms of the link-up
rule. The earlier form must fail, and its counterexample becomes a testbench case. A model that
runs past five minutes is cut down, and this section will then say what it leaves out.

Sign-off is the ``signoff`` command with ``signoff/mre_top.toml``, run by ``make signoff`` from a
clean checkout together with the project's own scripts:

- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset
- a clock report script for insertion, skew, the port-register window, SRAM clock pin to capture
  register skew and the ``axi_clk`` match, at ss and ff after the clock tree and after routing
- a floorplan check script, run in CI on the placed design, for utilization, keep-outs, pin
  sides, macro orientation, chains and routing layers

Figures above that carry no run are plan estimates. Measured figures name their run in the runs
table of the repository.

RTL freeze
----------

The RTL is frozen at commit 89cc590. The first whole sign-off run met timing in both modes at
every corner with the frozen RTL, coverage reached its limits, and the bench passes with the
figures of the sustained rate and the latency. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The outline fixed with the RTL was a 4:3 core of 2,730.56 um by 2,048.16 um inside a die of
2,750.80 um by 2,069.92 um. Before the kit-update ECO the die itself was made 4:3, 2,760.00 um by
2,070.00 um (5.713 mm2), around the same core. At the floorplan the standard cells take
397,719 um2, 462,018 um2 with the scan flops, and with taps and macros the utilization is 44.95%.

One RTL change followed the freeze, for a failing test. In four-state and random-start RTL runs
47 assertions fired at the first clock edge, because ``disable iff (rst)`` does not hold while the
synchronized reset is still unknown. The assertions are now disabled while ``rst !== 1'b0``. They
are not synthesized, and the netlist synthesized from the changed RTL is byte-identical to the
frozen one (sha256 6993912a...). The four-state and random-start RTL runs are part of the reset
checks of ``make signoff``.

A second change came with release 1.6, for a failing test of the locked bench: the AXI slave's
read order (section AXI read order mend). The layouts keep the netlist of the RTL before it and
take the mend in a stage of their own.
