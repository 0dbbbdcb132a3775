.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats and ordering rules of voqtx
.. ----------------------------------------------------------------------------

=============================
Mattoon-VOQTX interface
=============================

1 Ports
=======

The block ``voqtx`` has the ports below. Every port is registered inside the
block. Inputs are sampled on the rising edge of the clock named in the table,
and a transfer on a valid/ready pair happens at an edge where both are high.

+------------------+-----+-------+-----------+------------------------------------------+
| Port             | Dir | Width | Clock     | Function                                 |
+==================+=====+=======+===========+==========================================+
| core_clk         | in  | 1     |           | core clock, 900 MHz (800 MHz in 1.4)     |
+------------------+-----+-------+-----------+------------------------------------------+
| core_rst_n       | in  | 1     |           | core reset, active low, asynchronous     |
+------------------+-----+-------+-----------+------------------------------------------+
| host_clk         | in  | 1     |           | host clock, 600 MHz, asynchronous        |
+------------------+-----+-------+-----------+------------------------------------------+
| host_rst_n       | in  | 1     |           | host reset, active low, asynchronous     |
+------------------+-----+-------+-----------+------------------------------------------+
| host_desc_valid  | in  | 1     | host_clk  | host descriptor valid                    |
+------------------+-----+-------+-----------+------------------------------------------+
| host_desc_ready  | out | 1     | host_clk  | host descriptor ready                    |
+------------------+-----+-------+-----------+------------------------------------------+
| host_desc_data   | in  | 128   | host_clk  | descriptor (section 2.1)                 |
+------------------+-----+-------+-----------+------------------------------------------+
| rx_valid         | in  | 1     | core_clk  | receive beat valid                       |
+------------------+-----+-------+-----------+------------------------------------------+
| rx_ready         | out | 1     | core_clk  | receive beat ready                       |
+------------------+-----+-------+-----------+------------------------------------------+
| rx_data          | in  | 64    | core_clk  | receive beat (section 2.3)               |
+------------------+-----+-------+-----------+------------------------------------------+
| rx_first         | in  | 1     | core_clk  | first beat of a packet                   |
+------------------+-----+-------+-----------+------------------------------------------+
| rx_last          | in  | 1     | core_clk  | last beat of a packet                    |
+------------------+-----+-------+-----------+------------------------------------------+
| rx_relay_ready   | out | 1     | core_clk  | relay store has room (section 3.6)       |
+------------------+-----+-------+-----------+------------------------------------------+
| slot_strobe      | in  | 1     | core_clk  | slot start, acted on at its rising edge  |
+------------------+-----+-------+-----------+------------------------------------------+
| slot_index       | in  | 6     | core_clk  | matching-table entry of the new slot     |
+------------------+-----+-------+-----------+------------------------------------------+
| upN_valid        | out | 1     | core_clk  | cell command valid, uplink N = 0 to 3    |
+------------------+-----+-------+-----------+------------------------------------------+
| upN_ready        | in  | 1     | core_clk  | cell command ready, uplink N             |
+------------------+-----+-------+-----------+------------------------------------------+
| upN_cmd          | out | 96    | core_clk  | cell command (section 2.2), uplink N     |
+------------------+-----+-------+-----------+------------------------------------------+
| scan_en          | in  | 1     |           | scan shift enable, 0 in functional mode  |
+------------------+-----+-------+-----------+------------------------------------------+
| test_mode        | in  | 1     |           | test mode, 0 in functional mode          |
+------------------+-----+-------+-----------+------------------------------------------+
| scan_in          | in  | 16    |           | scan chain inputs                        |
+------------------+-----+-------+-----------+------------------------------------------+
| scan_out         | out | 16    |           | scan chain outputs                       |
+------------------+-----+-------+-----------+------------------------------------------+

The parameter ``NUM_VOQ`` sets the number of VOQs and racks (64, or 48 to 64).
Rack and peer numbers are 6 bits wide for every value of it. In functional
mode scan_en and test_mode must be 0.

2 Formats
=========

2.1 Descriptor
--------------

Host and relay descriptors share one 128-bit format. A message holds 1 to
4096 bytes and is cut into 64-byte cells, so its cell count is
``length_m1[11:6] + 1`` (1 to 64).

+-----------+-----------------+------------------------------------------------+
| Bits      | Field           | Meaning                                        |
+===========+=================+================================================+
| 63:0      | address         | byte address of the message in host memory     |
+-----------+-----------------+------------------------------------------------+
| 75:64     | length_m1       | message length in bytes, less one              |
+-----------+-----------------+------------------------------------------------+
| 81:76     | rack            | destination rack                               |
+-----------+-----------------+------------------------------------------------+
| 97:82     | tag             | message tag                                    |
+-----------+-----------------+------------------------------------------------+
| 127:98    | reserved        | ignored                                        |
+-----------+-----------------+------------------------------------------------+

A descriptor whose rack is ``NUM_VOQ`` or more is accepted and discarded.
A descriptor whose rack equals the own rack is queued, and is sent only after
the own rack is changed by a register write.

2.2 Cell command
----------------

Each accepted cell command stands for one cell of one message. Cell k of a
message (k = 0 first) has the fields below.

+-----------+-----------------+------------------------------------------------+
| Bits      | Field           | Value                                          |
+===========+=================+================================================+
| 63:0      | address         | descriptor address + 64 k, modulo 2^64         |
+-----------+-----------------+------------------------------------------------+
| 69:64     | length_m1       | 63, or length_m1[5:0] of the descriptor for    |
|           |                 | the last cell                                  |
+-----------+-----------------+------------------------------------------------+
| 75:70     | rack            | final destination rack (the descriptor's rack) |
+-----------+-----------------+------------------------------------------------+
| 77:76     | kind            | 0 direct, 1 spray, 2 relay (3 is never sent)   |
+-----------+-----------------+------------------------------------------------+
| 93:78     | tag             | the descriptor's tag                           |
+-----------+-----------------+------------------------------------------------+
| 94        | first           | 1 for cell 0                                   |
+-----------+-----------------+------------------------------------------------+
| 95        | last            | 1 for the last cell of the message             |
+-----------+-----------------+------------------------------------------------+

2.3 Receive packets
-------------------

The receive stream carries packets of one or more 64-bit beats. rx_first
marks the first beat and rx_last the final one, and a one-beat packet has
both. The packet type stands in bits 63:60 of the first beat.

+------+----------------------+-------+--------------------------------------------+
| Type | Packet               | Beats | Fields                                     |
+======+======================+=======+============================================+
| 1    | matching-table write | 1     | beat 0: [53:48] slot, [27:0] entry         |
+------+----------------------+-------+--------------------------------------------+
| 2    | register write       | 1     | beat 0: [51:48] register, [17:0] value     |
+------+----------------------+-------+--------------------------------------------+
| 3    | peer offer           | 1     | beat 0: [53:48] peer, [15:0] credit        |
+------+----------------------+-------+--------------------------------------------+
| 4    | relay descriptor     | 2     | beat 0: [33:0] descriptor bits 97:64;      |
|      |                      |       | beat 1: descriptor bits 63:0               |
+------+----------------------+-------+--------------------------------------------+

A packet acts at its last beat, and only if it has exactly the number of
beats of its type. A packet of another type or length is dropped whole, and
so is a beat that arrives outside a packet. A beat with rx_first abandons any
packet in progress and starts a new one. Bits that the table does not name
are ignored. A relay descriptor's bits 127:98 are zero.

Packets of one type act in arrival order. A matching-table write or a relay
descriptor that has to wait lets a register write or an offer that follows
it act first. The next packet of its own type waits behind it, and holds
back every packet that follows.

The matching-table entry holds one 7-bit field for each uplink. The field of
uplink u is ``entry[7u+6:7u]``, with the valid bit at ``7u+6`` and the peer
rack in ``7u+5:7u``.

3 Registers and tables
======================

3.1 Configuration registers
---------------------------

Register writes set the registers below. A write to another register number
is ignored. A new value is used from the next slot decision on.

+--------+-----------------+-------+-------+-----------------------------------------+
| Number | Register        | Bits  | Reset | Meaning                                 |
+========+=================+=======+=======+=========================================+
| 0      | own_rack        | 5:0   | 0     | the rack of this NIC                    |
+--------+-----------------+-------+-------+-----------------------------------------+
| 1      | slot_cells      | 10:0  | 512   | cells that one uplink may send in a     |
|        |                 |       |       | slot                                    |
+--------+-----------------+-------+-------+-----------------------------------------+
| 2      | spray_threshold | 17:0  | 16    | least VOQ backlog, in cells, that may   |
|        |                 |       |       | be sprayed                              |
+--------+-----------------+-------+-------+-----------------------------------------+
| 3      | uplink_off      | 3:0   | 0     | bit u set takes uplink u out of service |
|        |                 |       |       | (section 3.5)                           |
+--------+-----------------+-------+-------+-----------------------------------------+

Value bits above a register's field are ignored.

3.2 Matching table
------------------

The matching table has 64 entries, one for each slot index. Core reset marks
every entry as not written, and an entry that has not been written since then
reads as four idle uplinks. Scan shift and power-up leave the table's memory
unknown, so this flag, not the memory, decides.

3.3 Rack tables
---------------

For each rack r the block keeps the VOQ backlog and the relay backlog (18
bits, in cells) and the peer credit (16 bits, in cells). They are not visible
at the ports, but the slot decision follows them.

+----------------+----------------------------------------+----------------------------------+
| Table          | Increased by                           | Decreased by                     |
+================+========================================+==================================+
| VOQ backlog    | the cell count of each host descriptor | each accepted direct or spray    |
|                | appended to VOQ r                      | cell of VOQ r                    |
+----------------+----------------------------------------+----------------------------------+
| relay backlog  | the cell count of each relay           | each accepted relay cell for r   |
|                | descriptor appended to relay queue r   |                                  |
+----------------+----------------------------------------+----------------------------------+
| peer credit    | set to the credit of an offer from r   | each accepted spray cell sent on |
|                |                                        | the uplink connected to r; it    |
|                |                                        | never goes below 0               |
+----------------+----------------------------------------+----------------------------------+

Core reset clears all three tables.

3.4 Queues
----------

Host descriptors enter the VOQ of their rack and relay descriptors the relay
queue of their rack, each in arrival order. The VOQ store and the relay store
each hold 512 descriptors. Cells of one queue are sent in queue order: every
cell of a descriptor, in order of k, before any cell of the next one. A
message can span slots, and its remainder is taken up by whichever uplink
next serves its queue.

3.5 Slot decision
-----------------

Each accepted strobe starts a slot, which lasts until the next accepted
strobe. The slot index selects the matching-table entry. A field counts as
valid only if its valid bit is set and bit u of uplink_off is clear for its
uplink u: the field of an uplink that is out of service is taken as not
valid in every rule below. For uplink u with field (valid, peer p):

- The uplink is idle for the slot if the field is not valid, if p is the own
  rack, if p is ``NUM_VOQ`` or more, or if p also stands in a valid field of
  a lower-numbered uplink of the same entry. An idle uplink sends nothing.
- Otherwise the uplink sends, in this order, relay cells of relay queue p,
  then direct cells of VOQ p, then spray cells, at most slot_cells cells in
  all.
- Relay cells: min(relay backlog of p, slot_cells).
- Direct cells: min(VOQ backlog of p, slot_cells less the relay cells).
- Spray cells come from at most two VOQs, each of which is not the own rack,
  not a peer in any valid field of the entry, and at least spray_threshold
  deep in the ranking that the block keeps in the background. Two uplinks
  of one slot never spray the same VOQ. The eligible VOQs are taken from the
  16 deepest of the ranking, deepest first; with n active uplinks a0 < a1 <
  ..., uplink a_i takes the i-th eligible VOQ as its first pick and the
  (n+i)-th as its second.
- Spray cells stop at the smallest of the peer's credit, the cells left of
  slot_cells, and the live backlog of the picked VOQ, and never go beyond the
  live credit, so a spray cell is sent only while the peer's credit is above
  zero. The quotas of both picks, with their live backlogs, are fixed at the
  decision. The second pick's quota is what the credit and slot_cells leave
  after the first pick's quota, at most its live backlog. An offer that
  raises a credit from zero lets spraying go on within those quotas.
- VOQs of equal depth may stand in the ranking in either order.

Taking an uplink out of service therefore leaves it idle for the slot, frees
its peer for spraying by the other uplinks, lets a higher-numbered uplink of
the same entry with the same peer serve that peer, and takes the uplink out
of the active set a0 < a1 < ... of the spray rule.

A descriptor that a slot does not count waits for a later slot that serves
its queue. A relay descriptor whose last beat is at edge w, sent by the rule
of section 3.6, is counted by no slot whose edge 0 is at w or earlier, and
by a slot whose edge 0 is at w + 1 + d or later, where d is the number of
cycles for which its append and that of the relay descriptor ahead of it
wait (section 4.3). A host descriptor is counted by no slot whose edge 0
comes before its transfer. One that finds the FIFO and its output register
empty is counted by a slot whose edge 0 comes 6 + d core_clk periods or more
after its transfer, where d is the number of cycles for which its append
waits. The ranking follows each change of the backlogs within 2 x
``NUM_VOQ`` + 12 cycles (108 at ``NUM_VOQ`` = 48), so a VOQ may be picked
that is no longer the deepest; the live check then limits its cells.

3.6 Relay space
---------------

rx_relay_ready is high while the relay store has at least 8 free entries.
The receive engine must not send the first beat of a relay-descriptor packet
in a cycle in which rx_relay_ready is low. Every other packet may be sent at
any time, so configuration and offers always pass. A relay descriptor that
is sent against this rule is held in the parser with rx_ready low until the
store has room.

3.7 Taking an uplink out of service
-----------------------------------

An uplink whose transceiver or rotor-switch port is down is taken out of
service by a register write to uplink_off (register 3) with its bit set, and
brought back by a write with the bit clear. The register holds all four bits:
software keeps a copy, sets or clears one bit in it and writes the whole
value. Core reset clears the register, so every uplink is in service after
reset.

- When the change is seen: the write acts like any register write (section 5).
  A slot whose edge 0 is at w - 3 or earlier, for a write packet that ends at
  edge w, is decided with the old value, and one whose edge 0 is at w + 5 or
  later with the new value; in between, either. The write never cuts a slot
  short: the slot in progress keeps its decision, and an uplink taken out
  goes on sending that slot's cells. The last of them is accepted at edge 1
  of the first slot whose edge 0 is at w + 5 or later at the latest, since a
  slot start withdraws a command that is not yet accepted.
- What stays: nothing is dropped, and the backlogs and credits are changed
  only by the cells that are sent. Relay and direct cells for the off
  uplink's peer wait until a slot connects that peer through an uplink in
  service, and are then sent in queue order. While the uplink is out of
  service its peer counts as no peer of the entry, so the other uplinks may
  spray that peer's VOQ.
- Bringing it back: clear the bit. The next slot decision that sees the new
  value uses the uplink's field again, and the queued cells of its peer go
  out from the head of their queues.
- With all four bits set, slots are still accepted and nothing is sent.
- Order with other writes: after a core reset every uplink is in service, so
  uplink_off is written before the matching table, or an uplink that is down
  is scheduled until the register is written. A matching-table write that
  goes with a change of uplink_off ends four or more edges after the
  register write. A slot may take a new entry from one edge after the table
  write, but the new register value only from five edges after the register
  write (section 5), so a table write that ends sooner can meet the old
  register value in one slot.

4 Timing of the ports
=====================

4.1 Slot strobe
---------------

The edge at which slot_strobe is first sampled high after being sampled low
is a rising edge of the strobe. slot_index is sampled at that edge, which is
edge 0 of the slot. A rising edge that comes less than 16 edges after the
last accepted one (edge 0 of the current slot) is ignored, and one 16 edges
after it or later is accepted. A strobe held high for several cycles counts
once. The strobe register is cleared by core reset, so a strobe that is high
when the reset ends is a rising edge at the first edge after it.

4.2 Uplink commands
-------------------

A command transfers at an edge where upN_valid and upN_ready are both high.
upN_valid stays high and upN_cmd stays stable until the transfer, with one
exception: a slot start withdraws an unaccepted command. The last old-slot
transfer can happen at edge 1 of the new slot. From edge 1 on, upN_valid is
low until the first command of the new slot. A withdrawn cell was not sent;
it stays at the head of its queue and is sent later.

Each uplink has at most one transfer in any four consecutive edges (a
transfer at edge k and the next at edge k+4 or later). This is 115.2 Gb/s for
each uplink at 900 MHz (102.4 Gb/s at 800 MHz), counting 512 bits a cell.

The first command of a slot is launched by edge 14 (valid high after edge
14 at the latest) on every active uplink that has a cell to send at the
decision: at edge 8 for an uplink that starts with relay or direct cells and
reads its store first, up to edge 11 when four uplinks start on one store,
and up to edge 12 for an uplink that starts with spray cells.

4.3 Host and receive streams
----------------------------

host_desc_ready and rx_ready follow the valid/ready rule. The host port
accepts one descriptor per host_clk edge while the front-end FIFO has room,
which is at most 0.75 a core cycle. A host descriptor reaches its VOQ in
arrival order, at most one a core cycle. While the VOQ store is full, the
FIFO, its output register and the host input register hold 10 more
descriptors, and host_desc_ready falls.

While a store has free entries, an append still waits in any cycle in which
the bank that it may take has none, and a cycle with a store read leaves it
only the other bank. It also waits while four or more entries freed by
finished descriptors wait for the link array's one write port, unless it
takes the first of them. Four uplinks that send one-cell messages of one
store back to back read that store and free its entries in almost every
cycle. While the free entries lie in the bank that they read, they can hold
the store's appends off until the next slot start stops the reads, and
host_desc_ready or rx_ready can stay low until then.
Otherwise the receive port takes one beat a core cycle, except as stated in
section 5.

host_clk may stop while host_desc_valid is low, once one host_clk edge has
followed the last transfer, because that edge moves the descriptor from the
host input register into the FIFO. A reset needs both clocks running.

5 Collisions and their outcomes
===============================

Requests that meet on one address or resource are resolved as the table
below states. Each row is a case of the testbench. In the rows on packets,
w is the edge at which the packet's last beat is taken. If that beat waits
in the parser, rx_ready is low at the edges after w, and w counts from the
last of them.

+---------------------------------------+------------------------------------------------+
| Case                                  | Outcome                                        |
+=======================================+================================================+
| Matching-table write and slot read of | The read goes first; the write waits one cycle |
| the table in one cycle                | and takes effect from the next read of that    |
|                                       | entry. rx_ready may then be low for one cycle. |
+---------------------------------------+------------------------------------------------+
| Matching-table write packet ends at   | A slot whose edge 0 is at w or earlier uses    |
| edge w, slot edge 0 near w            | the old entry, one at w + 3 or later the new   |
|                                       | entry; in between either.                      |
+---------------------------------------+------------------------------------------------+
| Register write packet ends at edge w, | A slot whose edge 0 is at w - 3 or earlier     |
| slot edge 0 near w                    | uses the old value, one at w + 5 or later the  |
|                                       | new value; in between either.                  |
+---------------------------------------+------------------------------------------------+
| Offer packet for peer p ends at edge  | Spray cells to p accepted by edge w count      |
| w                                     | against the old credit, from edge w + 2        |
|                                       | against the new one, at edge w + 1 either, and |
|                                       | the credit never goes below 0. A spray command |
|                                       | launched by edge w + 1 is not withdrawn. It    |
|                                       | may still be accepted, and after an offer of 0 |
|                                       | the credit then stays at 0.                    |
+---------------------------------------+------------------------------------------------+
| Offer packet ends at edge w, slot     | A slot whose edge 0 is at w - 3 or earlier     |
| edge 0 near w                         | takes its spray quotas from the old credit,    |
|                                       | one at w + 5 or later from the new credit; in  |
|                                       | between either.                                |
+---------------------------------------+------------------------------------------------+
| Peer p on several uplinks of one      | The lowest-numbered of them serves p, the      |
| entry                                 | others are idle for the slot.                  |
+---------------------------------------+------------------------------------------------+
| Allocation of an entry and a free to  | Both happen. An allocation takes the free list |
| the same bank in one cycle            | of the bank that the store's read of that      |
|                                       | cycle does not use; frees wait in a short      |
|                                       | queue.                                         |
+---------------------------------------+------------------------------------------------+
| Append to queue q in the cycle in     | The queue then holds the appended descriptor   |
| which the last descriptor of q is     | alone, and it is sent next.                    |
| freed                                 |                                                |
+---------------------------------------+------------------------------------------------+
| Last cells of four descriptors        | All four heads advance in that cycle; their    |
| accepted on four uplinks in one cycle | entries are freed over the next cycles.        |
+---------------------------------------+------------------------------------------------+
| Store full                            | Host descriptors wait in the FIFO              |
|                                       | (host_desc_ready low); relay descriptors drop  |
|                                       | rx_relay_ready first, then rx_ready.           |
+---------------------------------------+------------------------------------------------+
| Rising strobe edge less than 16 edges | Ignored.                                       |
| after the last accepted one           |                                                |
+---------------------------------------+------------------------------------------------+
| Command not accepted when a slot      | Withdrawn; the cell stays queued.              |
| starts                                |                                                |
+---------------------------------------+------------------------------------------------+
| Beats after a core reset before a     | Dropped.                                       |
| beat with rx_first                    |                                                |
+---------------------------------------+------------------------------------------------+

6 Resets
========

6.1 Effects
-----------

Either reset is synchronized, for assertion and release, in each clock domain
that it reaches, and nothing is cleared asynchronously.

+-------------+-------------------------------------------+------------------------------------+
| Reset       | Clears                                    | Keeps                              |
+=============+===========================================+====================================+
| host_rst_n  | host input register, descriptor FIFO      | every queue, table, register and   |
|             | (both sides)                              | the slot in progress               |
+-------------+-------------------------------------------+------------------------------------+
| core_rst_n  | host input register, descriptor FIFO      | nothing; the link arrays and the   |
|             | (both sides), every queue                 | memories keep data that is never   |
|             | and free list, the rack tables, the       | read before it is written again    |
|             | ranking, the matching-table written flags,|                                    |
|             | the configuration registers, the parser,  |                                    |
|             | the slot decision and the packers         |                                    |
+-------------+-------------------------------------------+------------------------------------+

A host reset alone loses only the descriptors in the FIFO and the host input
register, so a descriptor that a slot whose edge 0 is at or before the fall
of host_rst_n would count (section 3.5) is kept. Of those transferred later
and before the reset ends, the ones lost are the last in arrival order. A
core reset alone loses every queued descriptor.

6.2 Ports during reset
----------------------

host_desc_ready is low from the third host_clk edge after either reset input
falls until at least the second host_clk edge after both are high again.
rx_ready, rx_relay_ready and upN_valid are low from the third core_clk edge
after core_rst_n falls until at least the second core_clk edge after it
rises. Transfers at the first two edges after the fall are taken and then
lost with the cleared logic. No transfer is taken while the logic behind a
port is in reset. The ready outputs rise again within 16 edges of their clock
after the reset inputs are high, and a transfer in that first cycle is taken
normally. A strobe that is high when the core reset ends is seen at the first
edge after the synchronized reset releases, the third core_clk edge after
core_rst_n rises.

6.3 Minimum length
------------------

Each reset must be held low for at least 6.7 ns, four host_clk periods. This
covers the two synchronizer stages, one edge for a metastable first stage,
and one edge with the synchronous reset applied, in the slower of the two
clocks; both resets reach both domains through the FIFO. Clock gates are
held open while their domain's reset is asserted, so one edge clears every
register.

6.4 Scan
--------

In shift mode (scan_en and test_mode at 1) every clock gate is open and the
synchronized resets are held released. The scan chains are stitched after
placement, and their order is recorded with the layout.
