.. ----------------------------------------------------------------------------
.. specification.rst : design plan of the voqtx transmit engine
.. ----------------------------------------------------------------------------

================================
Mattoon-VOQTX specification
================================

1 Design
========

Mattoon-VOQTX is the transmit engine of the optical circuit-switch host NIC.
It keeps message descriptors from the host in one virtual output queue (VOQ)
for each destination rack, and relay descriptors from peers in one relay
queue for each destination rack. In each slot of the rotor schedule each of
the four uplinks is connected to one peer rack, and the engine issues 64-byte
cell commands for that uplink to the DMA fetch engine. Relayed cells for the
peer go first, then direct cells for the peer, then cells sprayed from the
deepest other VOQs, up to the relay credit that the peer has advertised.

The block is one flat level, ``voqtx``, built on ASAP7 from a run-time copy of
the platform from which a script removes ``fakeram_256x128`` and nothing else.
Each descriptor store that the architecture planned on two 256x128 macros is
rebanked onto four 256x64 macros at the same read latency (section 5). The
ports, formats and ordering rules are given in the interface document
(Mattoon-VOQTX interface); this document gives the structure, the clocks, the
memories, the pipeline and the physical plan.

The VOQ count ``NUM_VOQ`` sizes the block. It was planned at 64 and may be set
from 48 to 64; the rack count follows it, and peer and rack numbers stay 6
bits wide. The first synthesis gave 96,809 instances at 64 and 81,521 at 48,
against about 50,000 planned, so the block is built with ``NUM_VOQ`` = 48, the
nearer of the two. The link arrays, stores and free lists do not shrink with
it, which is why the block stays above the planned size (section 7.1).

2 Operation
===========

2.1 Queues and stores
---------------------

A host descriptor crosses from host_clk to core_clk in an 8-entry FIFO and is
appended to the VOQ of its rack. A relay descriptor arrives on the receive
stream and is appended to the relay queue of its rack. Each queue is a linked
list over the 512 entries of its store. Descriptors are stored whole (128
bits) in the store, and the links, heads, tails and head cell offsets in
flip-flops. The rack tables count each queue's backlog in cells and each
peer's relay credit.

2.2 Slot decision
-----------------

At an accepted strobe the slot decision reads the matching-table entry of the
slot index, selects for each uplink the backlogs, credit, head and offset of
its peer's queues, and picks up to two spray VOQs for it from the ranking of
all VOQ depths. The ranker keeps that ranking in the background as an ordered
list of the VOQ numbers, sorted by a depth snapshot, and precomputes the spray
eligibility of its first 16 places before the strobe. The rules, quotas and
outcomes are in the interface document, sections 3.5 and 5.

2.3 Packers
-----------

Each uplink has a packer. It takes the slot's sources in order (relay queue,
VOQ, first and second spray pick), cuts each head descriptor into cell
commands, and prefetches the next descriptor so that a busy uplink issues one
command every four core cycles across descriptor and source boundaries. A
packer asks for its next read in the cycle that moves the prefetched
descriptor to current. A read that returns to an idle or finishing current
descriptor asks for the next one in the same cycle when the source's fate is
known from the packer's registers (a quota of one cell ends the source, and
a quota and head offset of more than 64 cells go past any descriptor), and
in the cycle after otherwise. Each store's fetch port grants by need. It
first grants a read that an uplink already waits on, because it holds no
descriptor or presents the last cell of its current one with none
prefetched (urgent). Then it grants one that an uplink needs by the next
cycle, because the last cell is being loaded (soon), and then the other
prefetches. Within each group the oldest request wins, and the lowest uplink
among requests of one cycle. Four uplinks on one store then each get a read
within the four cycles that a one-cell descriptor lasts, also after a slot
start whose first reads went to both stores. Every accepted cell advances its queue's head cell offset and decrements its
backlog, and a spray cell decrements the peer's credit. A spray command is
loaded only while the peer's credit is above zero. An offer reaches the credit
counter two cycles after the parser registers it, so an offer of zero closes
its peer's spray launches from the parser's register on. When the last cell of
a descriptor is accepted, the queue's head advances in that cycle and the
entry returns to its bank's free list through a short queue. An append may
take the entry at the front of that queue directly when it lies in the bank
that the store's read leaves idle, and it then needs no write of the link
array's one write port (interface, section 4.3). The link array's read port
serves the fetches. Each free list keeps its head and the head's successor,
and a pop takes the new successor's link from a read of the bank's own rows,
so a bank with a free entry can always give it.

With all four uplinks busy the engine issues one cell command a core cycle,
409.6 Gb/s at 800 MHz and 460.8 Gb/s at 900 MHz, counted at 512 bits a
command. A slot of 512 cells per uplink lasts
2,048 core cycles, of which the slot start costs about 12.

2.4 Configuration
-----------------

The parser takes the 64-bit receive stream. Matching-table writes, register
writes and peer offers act at their last beat, and relay descriptors are
appended to the relay queues. rx_relay_ready tells the receive engine when
the relay store has room, so that relay descriptors never block the
configuration that is needed to drain them. Register 3 (uplink_off) takes
uplinks out of service (section 12).

3 Units
=======

The units below are one module each. SRAMs, clock gates and synchronizers
stand behind the wrappers voqtx_sram_256x64, voqtx_sram_64x28,
voqtx_clock_gate, voqtx_sync and voqtx_reset_sync.

+-------------------------+--------------------------------------------------------------+
| Unit                    | Contents                                                     |
+=========================+==============================================================+
| voqtx_slot_decide       | strobe detection, matching-table read, per-uplink selection  |
|                         | muxes over the rack tables, spray picks, quotas, first reads |
+-------------------------+--------------------------------------------------------------+
| voqtx_desc_store (2)    | 512 x 128 bits in four fakeram_256x64, one read and one      |
|                         | write a cycle on different banks, bank mux, read register    |
+-------------------------+--------------------------------------------------------------+
| voqtx_queue_mgr (2)     | 64 linked lists over 512 entries, 512 x 9 link array in      |
|                         | flip-flops with a read for fetches and one for each bank's   |
|                         | free list, two bank free lists with fresh-entry counters,    |
|                         | heads, tails and head cell offsets                           |
+-------------------------+--------------------------------------------------------------+
| voqtx_rack_tables       | VOQ and relay backlogs (18 bits) and peer credit (16 bits)   |
|                         | for each rack                                                |
+-------------------------+--------------------------------------------------------------+
| voqtx_ranker            | ordered list of the VOQ numbers by depth, spray eligibility  |
|                         | of the first 16 places                                       |
+-------------------------+--------------------------------------------------------------+
| voqtx_packer (4)        | cell commands of one uplink, pacing, prefetch                |
+-------------------------+--------------------------------------------------------------+
| voqtx_host_if           | host input register, 8-entry asynchronous FIFO with Gray     |
|                         | pointers                                                     |
+-------------------------+--------------------------------------------------------------+
| voqtx_parser            | receive packets, configuration registers, offers, relay      |
|                         | descriptors, rx_relay_ready                                  |
+-------------------------+--------------------------------------------------------------+
| voqtx_match_table       | fakeram7_64x28 wrapper with 64 written flags                 |
+-------------------------+--------------------------------------------------------------+

4 Clocks, modes and resets
==========================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other.

+----------+------------+-------------------+-----------------+------------------------------+
| Clock    | Port       | Period, func      | Period, shift   | Registers                    |
+==========+============+===================+=================+==============================+
| core_clk | core_clk   | 1111 ps (900 MHz) | 10 ns           | all but the host write side  |
+----------+------------+-------------------+-----------------+------------------------------+
| host_clk | host_clk   | 1666 ps (600 MHz) | 10 ns           | host input register, FIFO    |
|          |            |                   |                 | storage and write pointer    |
+----------+------------+-------------------+-----------------+------------------------------+

Setup uncertainty is 38 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates on cells and nets, and 10% on the SRAMs, which have only a typical
view.

The layout repairs hold to a margin of 5 ps. The margin covers the
difference between the block's own timing and the flat timing of a parent
that instantiates it. That difference was measured on the release 1.0
layout at every endpoint, corner and mode, with the block's clock ports
driven by a parent leaf of BUFx16f, BUFx12f or BUFx4 at 10 to 60 um (the
project's flat hold script). Paths between registers of the block read the
same within 0.2 ps, because common path pessimism removal takes out the
parent's part of the clock. Registers behind input ports read up to 4.5 ps
worse with the weak leaf at SS, because their input delay counts from the
parent's early clock and their capture from its late clock.

The flat hold script times the block alone in sign-off's own timer, on
sign-off's parasitics and constraints, and fails when hold there is below
zero, when sign-off's timing cannot be read, or when an endpoint reads more
than 0.1 ps (2% of the margin) apart from sign-off. The parents are timed
flat in the router, whose timer reads some arcs of the kit apart from
sign-off's, so hold in a parent is taken at each endpoint as sign-off's
slack plus the parent's effect (the router's slack in the parent less its
slack alone), and the script fails where that sum is below zero.

4.2 Modes
---------

In ``func`` scan_en and test_mode are 0. In ``shift`` both are 1 and both
clocks run at 10 ns. test_mode opens every clock gate and holds the
synchronized resets released.

4.3 Crossings
-------------

The only crossings between the clocks are the FIFO's Gray write and read
pointers, each through a two-stage synchronizer, and the FIFO words, which
the read side takes only after the synchronized write pointer shows them. The
raw resets enter each domain through voqtx_reset_sync. Each crossing path is
bounded to one core_clk period (1.111 ns at the 900 MHz grade, 1.25 ns in
release 1.4) in the constraints.

4.4 Resets
----------

core_rst_n and host_rst_n are active low. Each is synchronized for both
assertion and release by two plain flip-flops in every domain that it
reaches, and the logic behind uses synchronous reset, because the ASAP7 scan
flip-flop has no asynchronous reset. Synchronizing the assertion keeps a reset
of one domain from changing a register of the other in its setup window. The
reset synchronizers are the only non-scan flip-flops.

The FIFO and the host port are cleared by either reset: both FIFO sides have
a synchronizer of the AND of the two reset inputs. The rest of the core is
cleared by core_rst_n alone. Every ready and valid output is the AND of its
register and the inverse of its domain's synchronized reset, and every clock
gate is held open while its domain's synchronized reset is asserted, so gated
registers take their reset too.

The link arrays and the SRAMs are not cleared. Allocation restarts from a
fresh-entry counter for each bank, so no link is read before it is written,
and the matching-table entries are qualified by 64 written flags that reset
clears.

4.5 Minimum reset length
------------------------

A reset input must be low for four edges of every clock that it reaches: one
edge for each of the two synchronizer stages, one for a first stage that goes
metastable and resolves to the old value, and one with the synchronous reset
applied. Both inputs reach both clocks through the FIFO, so each must be held
for four host_clk periods, 6.7 ns. The synchronized reset then stays asserted
for at least one edge in each domain, every clock gate is open at that edge,
and every pipeline register, handshake and pointer is cleared at once.

The FIFO's two sides enter reset at different edges. Both synchronizers
take the AND of the two raw resets, and the constraints bound each branch
from a reset port to a synchronizer's first stage to 250 ps, so a fall
reaches the two sides at most 250 ps apart. Once the fall reaches the core
side, that side is in reset within three core_clk periods (3.33 ns), so
the last word that it can still offer is read within two core periods
(2.22 ns). The write pointer and the FIFO words can change no earlier than
two host_clk periods after the fall reaches the host side (3.33 ns), and a
word read at the edge that asserts the core-side reset is masked off. The
read side therefore never takes a word that the reset has changed. The
argument rests on core_clk being the faster clock. Less the 250 ps between
the branches, the margin is 0.86 ns. On release both pointers are zero, so
only words written after the release are read.

5 Memories
==========

Each store holds 512 words of 128 bits in two banks, selected by entry bit 8,
with each word split into a low half (bits 63:0) and a high half (bits
127:64). The withdrawn macros map onto the new pairs as the table shows.

+--------+---------------------------+----------------------------------------------------+
| Store  | Withdrawn macro           | New pair (low half, high half)                     |
+========+===========================+====================================================+
| VOQ    | bank 0, fakeram_256x128   | u_voq_store.u_b0_lo, u_voq_store.u_b0_hi           |
+--------+---------------------------+----------------------------------------------------+
| VOQ    | bank 1, fakeram_256x128   | u_voq_store.u_b1_lo, u_voq_store.u_b1_hi           |
+--------+---------------------------+----------------------------------------------------+
| Relay  | bank 0, fakeram_256x128   | u_relay_store.u_b0_lo, u_relay_store.u_b0_hi       |
+--------+---------------------------+----------------------------------------------------+
| Relay  | bank 1, fakeram_256x128   | u_relay_store.u_b1_lo, u_relay_store.u_b1_hi       |
+--------+---------------------------+----------------------------------------------------+

The read latency is unchanged. A read presents the address in cycle t, and
the bank mux output is registered at the end of cycle t+1. The macro's
clock-to-output is 218 ps in its typical view, 240 ps with the 10% derate, so
the bank mux and its register sit in the channel between the two banks of each
half. The macro's output is unknown after a cycle with ce_in low, so read data
is registered at once and never taken from the macro later. Writes are whole
128-bit words, since the macro has no write mask.

Each store performs one read and one write in a cycle, on different banks.
Allocation takes the free list of the bank that the current read does not
use. Reads from the slot decision have priority over packer prefetches, and
both over writes, which wait in the FIFO or the parser.

The matching table is one fakeram7_64x28 (u_match_table.u_sram). The slot
read has priority over a configuration write, which waits one cycle.

The kit's model of fakeram_256x64 ORs write data into the array and
fakeram7_64x28 ships an empty stub, so the project keeps its own behavioural
models of both for simulation.

6 Slot-start latency
====================

Latency is counted in core_clk edges, from the edge that samples the rising
edge of slot_strobe (edge 0) to the edge that launches the first upN_valid of
the slot. The bound is 14. The pipeline below launches at edge 8 for the first
of four reads on one store and at edge 11 for the fourth. An uplink whose
first cells are sprayed learns its queue one edge later, so the worst case is
12.

+------+------------------------------------------------------------------------+
| Edge | Step                                                                   |
+======+========================================================================+
| 0    | slot_strobe and slot_index registered at the port                      |
+------+------------------------------------------------------------------------+
| 1    | rising edge accepted; matching-table read; old-slot commands withdrawn |
+------+------------------------------------------------------------------------+
| 2    | entry registered and qualified by its written flag and uplink_off,     |
|      | peers decoded to one-hot; last old-slot updates settled                |
+------+------------------------------------------------------------------------+
| 3    | per-uplink selection of backlogs, credit, queue heads and offsets;     |
|      | spray picks from the ranked list                                       |
+------+------------------------------------------------------------------------+
| 4    | quotas and first source for relay and direct; live head, offset and    |
|      | backlog of each first spray pick                                       |
+------+------------------------------------------------------------------------+
| 5    | first read of the store (relay or direct); first source of spray-first |
|      | uplinks                                                                |
+------+------------------------------------------------------------------------+
| 6    | read data registered after the bank mux, in the channel                |
+------+------------------------------------------------------------------------+
| 7    | descriptor and cell command registered in the packer                   |
+------+------------------------------------------------------------------------+
| 8    | output register launches upN_valid and upN_cmd                         |
+------+------------------------------------------------------------------------+

The testbench measures the latency of every slot on every uplink that has
cells to send and reports the worst (FIGURE slot_latency).

7 Floorplan
===========

7.1 Size
--------

The plan's estimate was 21,000 flip-flops (7,700 um2 as scan flops), 38,000
other cells (4,000 um2) and 5,706 um2 of macros (eight 16.72 x 42.0 um
fakeram_256x64 and one 14.63 x 6.0 um fakeram7_64x28), or about 50,000
instances. The first synthesis at ``NUM_VOQ`` = 48 gave the figures below.
Many of its cells are inverters after registers, because the ASAP7
flip-flops have only an inverted output and registers keep the polarity of
the RTL. The synthesized netlist of release 1.0 has 8,397 inverters driven
by a QN pin, and its final layout (run r10) has 8,715 (Mattoon-VOQTX cost
breakdown of release 1.0, section 2).

+-------------------------------------------+-----------------+
| Figure                                    | Value           |
+===========================================+=================+
| Instances                                 | 81,521          |
+-------------------------------------------+-----------------+
| Flip-flops                                | 20,862          |
+-------------------------------------------+-----------------+
| Standard-cell area                        | 12,995 um2      |
+-------------------------------------------+-----------------+
| Standard-cell area with scan flip-flops   | 14,516 um2      |
+-------------------------------------------+-----------------+
| Macro area (Liberty)                      | 5,579 um2       |
+-------------------------------------------+-----------------+

The planned size is therefore corrected to about 82,000 synthesized
instances. At 54% utilization of the scan netlist and macros, the core is
(14,516 + 5,579) / 0.54 = 37,200 um2, about 236 x 158 um at 3:2. The layout
script computes the outline from the netlist it reads, and the outline is
fixed at RTL freeze.

A later netlist may fill more of the frozen core. The floorplan check of
CI holds the scan netlist and macros to at most 57% of it, because the
spares and the layout's repair add about five points and the router has
closed the block at 60.6% without overflow (run r24). Release 2.0's
netlist filled 54.9% of the core and head's 55.9%, with the free lists'
reads of section 2.3.

7.2 Placement of the units
--------------------------

The centre is kept for the 192-value network of rack tables, ranker and
selection muxes, and the eight descriptor macros stand against the north and
south edges.

- The relay store stands along the north edge in the east half, under the
  receive pins that write it; the VOQ store along the south edge in the east
  half.
- In each store the two banks of a half face each other, pins inward (MY on
  the left, R0 on the right), across a channel of about 12 um that holds the
  bank mux, read register, address and write-data drivers and hold buffers.
  The two halves stand side by side.
- The matching table stands on the north edge west of the relay store, next
  to slot_strobe and slot_index.
- The packers stand in the east band between the two stores, with the output
  registers along the east edge, within one cycle's reach of both stores'
  channels.
- The host front end and the VOQ queue manager stand in the west, the relay
  queue manager and the parser in the north-west.

7.3 Pins and layers
-------------------

Signals route on M1 to M7, and the macros block M1 to M4. Pins stand on M4 on
the east and west edges and on M5 on the north and south edges.

+-------------------+-------+-------+------------------------------------------+
| Interface         | Edge  | Layer | Ports                                    |
+===================+=======+=======+==========================================+
| Host stream       | west  | M4    | host_desc_*, host_clk, host_rst_n        |
+-------------------+-------+-------+------------------------------------------+
| Core clock, reset | west  | M4    | core_clk, core_rst_n                     |
+-------------------+-------+-------+------------------------------------------+
| Receive stream    | north | M5    | rx_*                                     |
+-------------------+-------+-------+------------------------------------------+
| Slot strobe       | north | M5    | slot_strobe, slot_index                  |
+-------------------+-------+-------+------------------------------------------+
| Uplinks           | east  | M4    | up0_* (northmost) to up3_*               |
+-------------------+-------+-------+------------------------------------------+
| Test              | south | M5    | scan_en, test_mode, scan_in, scan_out    |
+-------------------+-------+-------+------------------------------------------+

7.4 Port budgets
----------------

Budgets are input and output delays against the clock's mean arrival at the
port registers. The driving cell of every data port is BUFx2 of the LVT
flavour, and its load 4 fF.

+----------------+-------+-----------+----------+------------------------------+
| Interface      | Edge  | Clock     | Budget   | Share of the period          |
+================+=======+===========+==========+==============================+
| Host stream    | west  | host_clk  | 700 ps   | 42%                          |
+----------------+-------+-----------+----------+------------------------------+
| Receive stream | north | core_clk  | 500 ps   | 45%                          |
+----------------+-------+-----------+----------+------------------------------+
| Slot strobe    | north | core_clk  | 600 ps   | 54%                          |
+----------------+-------+-----------+----------+------------------------------+
| Uplinks        | east  | core_clk  | 556 ps   | 50%                          |
+----------------+-------+-----------+----------+------------------------------+

8 Clock tree, gating and scan
=============================

8.1 Clock tree
--------------

Both trees are built on LVT buffers, with clock wires estimated on M5. The
leaves aim at a slew of 65 ps at the registers at SS, which leaves room
under the limit of 60 ps at TT. The tree builder's own aim of 37.5 ps gave
968 leaf buffers on core_clk and 1,205 tree buffers in all in release 1.0;
at 65 ps release 1.1 has 583 leaf buffers on core_clk and 793 tree buffers,
the trees behind the link-row group gates of section 8.3 included.

Built on timing, the tree builder spends skew where the data paths allow it
and then lets the leaves' slew rise above the aim, which saves buffers.
Whether it does so turns on small moves of the placement: in the trial
layouts of release 1.2 the same netlist gave 651 to 1,212 tree nets, and
the largest slew at a register reached 82 to 108 ps at SS. The trees are
therefore built on their own aims alone, without the data paths: leaves of
32 sinks at most within a span of 50 um, the slew aim above, and a skew
limit of 65 ps. Timing repair follows the tree as before. The tree then
has the same size within a few percent over small edits of the layout
(run records of release 1.4).

8.2 SRAM clocks
---------------

The SRAM clock pins are kept off the clock nets while the trees are built.
Each SRAM then gets a clock buffer at its pin, fed by its gate, which is
sized up to ICGx4 because it drives both macros of a bank pair, 96 um
apart. The gate takes its clock through a tap buffer (BUFx8) beside the
driver of a core_clk trunk net, chosen as below, so that the trunk sees one
pin and not the wire to the macros. Hung on the trunk itself, as in
releases 1.2 and 1.3, that wire slowed the registers behind the same
driver, among them the relay queue's 6,000, and their skew moved from one
layout to the next. The targets,
at SS and late, are given below.

+------------------------------+-------------+---------------------------------------------+
| SRAM                         | Target      | Reason                                      |
+==============================+=============+=============================================+
| Descriptor stores (8 macros) | 320 ps      | Reads have two cycles, so a late clock      |
|                              |             | gains nothing there. The address and write  |
|                              |             | data need their hold at FF, which a clock   |
|                              |             | later than their registers pays for in      |
|                              |             | delay cells on those same paths.            |
+------------------------------+-------------+---------------------------------------------+
| Matching table               | 260 ps      | The read is used in its own cycle and binds |
|                              |             | (25 ps at SS in release 1.0), while the     |
|                              |             | address has over 500 ps to spare.           |
+------------------------------+-------------+---------------------------------------------+

Each SRAM's routed arrival at SS must lie within a window around its
target: 40 ps early to 20 ps late for the stores, and 20 ps either way for
the matching table. The clock tree stage aims at the middle of the window
(310 ps for the stores, 260 ps for the table) and reads the arrivals from
global routes of the built tree with the extraction rules. For each gate
it tries the six trunk nets nearest the wanted arrival, each with none to
three delay cells (BUFx4) ahead of the tap, since trunk nets lie 25 to 50
ps apart, and keeps the choice whose macros lie furthest inside their
window, with a guard of 8 ps on both sides. A second round takes each gate
again with the others in place, since gates that share a trunk net load it
for each other, and up to two more rounds take the gates still outside
their window's guard, counting the delay cells that their choice planned;
from the second round on each gate also tries the net that it holds. The
delay cells then go in one at a time
while the macros are early by more than half a cell's delay. The stage
reports a macro within the guard and stops on one outside its window. In
releases 1.2 and 1.3 the arrival was set on the placement's estimate,
which read the stores' clocks 13 to 48 ps later than the routed layout,
and one macro was clocked 45.7 ps early. On the same database the
estimate from global routes was within 14 ps of the routed arrival. Early arrival costs address and write setup, which has
at least 155 ps at SS on the stores and 500 ps on the table, so 40 ps early
leaves over 100 ps. Late arrival costs the table's read, which has about
80 ps at SS, and input hold at FF, which delay cells pay on the address and
write paths (730 of them in release 1.0, at 120 to 190 ps late). 20 ps late
keeps the table's read above 55 ps and the hold cost to a few cells a pin.
The two macros of a bank pair share their gate, so they may differ by up to
the window's width. ``make sram-clocks`` checks every macro against its
window on the final layout.

The registers around the stores are clocked at about 300 ps at SS. In
release 1.0 the store SRAMs were clocked at 440 to 510 ps, one gate and one
buffer after their registers. Their address and write paths had 110 to 170
ps of setup slack at SS, but hold at FF took 730 delay cells on their pins,
up to 230 ps of which lay on the address paths themselves. The figures of
each macro at both corners are given in the integration notes.

8.3 Clock gating
----------------

Clock gating has two levels, and three in the link arrays of the queue
managers. Gates at register groups (link-array rows, rack-table entries,
FIFO entries, packers, parser, ranker, slot-decision stages) carry the fine
enables, and one gate above each large group (each queue manager, the rack
tables, the FIFO storage, the packers, the ranker, the slot decision)
carries a single registered enable. The enables above are registered,
because gates near the root would put wide enables on the root's timing. In
idle the tree reaches a few dozen gates, the slot decision runs only for the
16 cycles after each strobe, and the ranker runs only after a depth has
changed.

A queue manager's gate is open in most busy cycles, while at most one of
its 512 link rows is written in a cycle. Between the manager's gate and the
row gates, a gate for each group of 64 rows opens only when that group is
written, so the tree below it and the row gates' clock pins stay still in
the other cycles. Its enable is the row enables' own write strobe and row
decode, with fewer levels of logic. This level was added after RTL freeze,
for the power of release 1.0 (Mattoon-VOQTX cost breakdown of release 1.0,
sections 3 and 4), where the trees under the two managers' gates ran in 66%
and 83% of cycles and took 2.07 mW of the 6.75 mW of standard cells.

The SRAM clocks are gated too. Each bank pair of a store and the matching
table has a gate enabled by its chip enable, so a macro is clocked only in
a cycle in which it reads or writes, and a stopped macro holds its output.
The data registers that used to run on the ungated clock are gated by the
condition of their load: the host input register by host_desc_valid, the
core-side FIFO output register by a non-empty FIFO, and the parser's head
register by a waiting skid beat or rx_valid. These enables come from ports
or from registers next to the gate and have over a third of the period to
spare, so they need no register of their own. This change was made after
RTL freeze, for the idle power of run r06 (Mattoon-VOQTX idle power of r06,
sections 4 and 5).

8.4 Scan
--------

Full scan uses 16 chains, 14 on core_clk and 2 on host_clk. No chain mixes
clocks, and none ends on a synchronizer's first stage. Scan flip-flops are
swapped in after the floorplan and stitched by location after the first
global placement. Once the clock tree stands, each clock's chains are
stitched again along the tree: the walk goes depth first, takes a leaf's
flip-flops together in nearest-neighbour order, and visits later subtrees
before earlier ones, and equal shares of it make the chains. A shift link
then crosses between leaves only where a leaf ends, and mostly from a later
to an earlier clock, which helps its hold. In release 1.0, 15,555 of the
20,858 shift links crossed leaves and carried 5,247 hold buffers. The ASAP7
scan flip-flop has only an inverted output, so the chains invert; the clock
tree step records the final order. The spare flip-flops of section 11 are
stitched into the chains like every other flip-flop.

9 Power grid
============

The grid has rails on M1 and M2, straps on M5 and M6 across cells and
macros, and a mesh on M7, M8 and M9. M8 and M9 carry power alone, and the
block's supply pins are its M9 straps, so each rail is fed along every M9
strap. The static drop on each rail must stay within 2% of the 0.7 V supply
(14 mV). The grid is sized for 1.6% (11.2 mV), which leaves room for changes
of activity and placement.

9.1 Currents
------------

The currents below are those of the workload at TT. Each SRAM draws its
Liberty power at the workload's activity (2.28 mW) plus the array power that
sign-off adds to it (1.5 mW for each fakeram_256x64, 0.3 mW for the
fakeram7_64x28).

+------------------------------+-----------+----------+------------+--------------+
| Region                       | Power     | Current  | Area       | Density      |
+==============================+===========+==========+============+==============+
| Standard cells               | 7.0 mW    | 10.0 mA  | 31,845 um2 | 0.32 uA/um2  |
+------------------------------+-----------+----------+------------+--------------+
| fakeram_256x64, each of 8    | 3.78 mW   | 5.4 mA   | 702 um2    | 7.7 uA/um2   |
+------------------------------+-----------+----------+------------+--------------+
| fakeram7_64x28 (matching     | 2.58 mW   | 3.7 mA   | 88 um2     | 42 uA/um2    |
| table)                       |           |          |            |              |
+------------------------------+-----------+----------+------------+--------------+
| Block                        | 39.9 mW   | 57.0 mA  | 37,550 um2 |              |
+------------------------------+-----------+----------+------------+--------------+

The matching table's SRAM draws 130 times the current density of the logic
and stands against the north edge, so it sets the grid.

9.2 Grid
--------

The grid is given below. Each pitch holds one VDD and one VSS strap, so
every rail has a strap at each pitch. Offsets count from the core's edge,
and the share is that of the layer's tracks taken by both rails.

+--------+------------+------------+------------+----------+------------+-------+
| Layer  | Direction  | Width (um) | Pitch (um) | Gap (um) | Offset (um)| Share |
+========+============+============+============+==========+============+=======+
| M1, M2 | rows       | 0.018      | 0.54       |          |            |       |
+--------+------------+------------+------------+----------+------------+-------+
| M5     | vertical   | 0.12       | 5.4        | 0.072    | 0.300      | 4%    |
+--------+------------+------------+------------+----------+------------+-------+
| M6     | horizontal | 0.288      | 5.4        | 0.096    | 0.513      | 11%   |
+--------+------------+------------+------------+----------+------------+-------+
| M7     | vertical   | 0.544      | 10.8       | 0.544    | 2.0        | 10%   |
+--------+------------+------------+------------+----------+------------+-------+
| M8     | horizontal | 1.6        | 10.8       | 1.6      | 1.5        | 30%   |
+--------+------------+------------+------------+----------+------------+-------+
| M9     | vertical   | 1.6        | 10.8       | 1.6      | 2.7        | 30%   |
+--------+------------+------------+------------+----------+------------+-------+

Vias join M2 to M5 at every crossing, M6 to M7 at a 0.078 um cut pitch and
M8 to M9 at a 0.114 um cut pitch, because the default via arrays there break
the kit's cut spacing rules. The SRAMs take their supply on M4 rails, which
the M5 straps cross with two-cut vias. Each rail has 22 supply pins on M9.

9.3 Derivation
--------------

Because every M9 strap is a source, the drop at a pin is the drop from the
nearest M9 strap of its rail: across M8 and M7, down the via stacks, along
M5 and through the rails or the SRAM's own M4 pins. The kit gives 0.401 ohm
a square on M7 to M9, 0.38 on M6 and 0.463 on M5. A cut has 11.8 ohm on V4
and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. An M8 or M9 strap thus has
0.25 ohm/um, an M7 strap 0.74 ohm/um and an M5 strap 3.9 ohm/um.

The M8 pitch decides the drop at the north edge. At a 21.6 um pitch the top
VDD strap of M8 lies 21 um below the north edge, and the matching table's
3.7 mA climbs to it on two or three M7 straps, which costs about 10 mV. At a
10.8 um pitch with an offset of 1.5 um, a pair of M8 straps runs over the
north row of macros (VSS at y = 153.0 um, VDD at 156.2 um), no pin is much
more than 5.4 um from an M8 strap of its rail, and the M7 share falls to about
1 mV. M9 at the same pitch puts at least one supply pin of each rail across
every macro.

The matching table's own connection remains. Its M4 rails and its 24
two-cut vias a rail to M5 add about 1.7 mV, and its current then runs up to
2.7 um along three M5 straps a rail to the M6 straps, for about 4.5 mV. With
2 to 3 mV in the mesh, its pins see about 9 mV (1.3%). A 10.8 um mesh cell
of logic draws 37 uA, and no standard cell sees more than about 3 mV. M5 to
M7 keep the straps they had, so the grid takes no more signal tracks than
before.

10 Targets
==========

The targets and where each is measured are listed below, as set for the
800 MHz part. The 900 MHz grade holds every one of them at its own clock,
with the throughput scaled to at least 450 Gb/s (section 13.1).

+----------------------------------+---------------------------+-------------------------------+
| Target                           | Figure                    | Measured by                   |
+==================================+===========================+===============================+
| Setup at SS with OCV, hold at SS | slack 0 or more           | sign-off timing, both modes   |
| and FF                           |                           |                               |
+----------------------------------+---------------------------+-------------------------------+
| Slot start to first cell command | at most 14 cycles         | testbench, FIGURE             |
|                                  |                           | slot_latency                  |
+----------------------------------+---------------------------+-------------------------------+
| Throughput                       | at least 400 Gb/s         | testbench workload, FIGURE    |
|                                  |                           | gbps                          |
+----------------------------------+---------------------------+-------------------------------+
| SLVT share                       | at most 32% of instances  | own script, final netlist     |
+----------------------------------+---------------------------+-------------------------------+
| Static IR drop                   | at most 2% per rail       | sign-off ir                   |
+----------------------------------+---------------------------+-------------------------------+
| Idle standard-cell power         | at most 15% of full load  | own script, idle and workload |
|                                  |                           | activity                      |
+----------------------------------+---------------------------+-------------------------------+
| Outline                          | 3:2, from 54% starting    | own script in CI              |
|                                  | utilization               |                               |
+----------------------------------+---------------------------+-------------------------------+
| SRAM clock arrival               | within the window of      | own script, final layout      |
|                                  | section 8.2               |                               |
+----------------------------------+---------------------------+-------------------------------+
| Spare cells                      | 1 to 2% of placed cells,  | own script, final layout      |
|                                  | every control register    |                               |
|                                  | within 25 um of an island |                               |
+----------------------------------+---------------------------+-------------------------------+

11 Spare cells
==============

The layout carries spare cells in its base layers, so that a small change
of the control logic after release can be made in metal alone. They stand
in islands near the control registers, each island holding one or more
kits of the mix below.

11.1 Mix
--------

A kit holds the cells that a change of a few gates and a register or two
needs in this library. Gates are of the main flavour (LVT), which most
repaired logic uses. The library has no 2:1 multiplexer, so the select is
an AO22x1 whose second select comes from one of the kit's inverters.

+----------------------+-----------+----------------------------------------------+
| Cell                 | Per kit   | Use                                          |
+======================+===========+==============================================+
| INVx1                | 3         | inversion, the select's complement, Q from   |
|                      |           | a spare flip-flop's QN                       |
+----------------------+-----------+----------------------------------------------+
| NAND2x1, NOR2x1      | 2 each    | decode and qualify                           |
+----------------------+-----------+----------------------------------------------+
| AND2x2, OR2x2        | 1 each    | a term without inversion                     |
+----------------------+-----------+----------------------------------------------+
| AOI21x1, OAI21x1,    | 1 each    | and-or terms of next-state logic             |
| AOI22x1, OAI22x1     |           |                                              |
+----------------------+-----------+----------------------------------------------+
| XOR2x2               | 1         | compare, parity, toggle                      |
+----------------------+-----------+----------------------------------------------+
| AO22x1               | 1         | 2:1 select, and the hold select of a spare   |
|                      |           | flip-flop                                    |
+----------------------+-----------+----------------------------------------------+
| BUFx2                | 1         | a long or loaded wire                        |
+----------------------+-----------+----------------------------------------------+
| HB1xp67 (RVT)        | 2         | hold, the cell that hold repair uses most    |
+----------------------+-----------+----------------------------------------------+
| SDFHx1 (RVT)         | 2         | a register, the master of nearly all the     |
|                      |           | design's flip-flops                          |
+----------------------+-----------+----------------------------------------------+
| TIELOx1, TIEHIx1     | 1 each    | ties of the kit's inputs, and a constant for |
|                      |           | a used spare                                 |
+----------------------+-----------+----------------------------------------------+

An island also has a spare clock gate (ICGx2) for each clock of its spare
flip-flops, described below. A kit has 22 cells and 2.5 um2.

11.2 Spare flip-flops
---------------------

The spare flip-flops of an island are clocked through the island's spare
clock gate (ICGx2), one for each clock of its flip-flops: core_clk, or
host_clk where host registers make a quarter or more of those the island
serves. The island gates of each quarter of the die take their clock from
one root spare gate (ICGx4) of that quarter and clock, so the root gates
are the only spare sinks on the free tree. The clock tree stage builds the
spare trunk behind each root gate after the registers' tree, with every
gate and flip-flop in place, so using a spare changes no clock wire. It
then moves each root gate, with its enable OR and ties, beside the driver
of the trunk net that brings its spare flip-flops' mean arrival at SS
nearest that of the clock's other registers, so that the wire into the
quarter runs behind the gate, and puts BUFx4 delay cells after the gate
while the spares are still early by more than 7.5 ps. Built together with
the registers' tree, the spare trunks moved it from 890 to 1,430 buffers
between two spare plans of the same placement.

Each spare gate has an enable of its own, an OR2x2 beside it. Input A is
the inverted output of its clock's reset synchronizer, which is high only
while the block is held in reset. Input B is a tie-low: the kit's at an
island, and a TIELOx1 of its own at a root gate, which also has a TIEHIx1.
Every tie-high cell drives a net of its own (spare_<island>_<kit>_high,
spare_root_<quarter>_<clock>_high), so a patch only adds loads to it. The
gates are therefore open only in reset. The spares load their tied 0 there
and stay still after it, and neither the spare trunk nor the island gates
switch in idle or under load. A gate with its enable tied low would keep
them still too, but the timer then takes the spare flip-flops as unclocked
in every mode, and the scan links after them as unconstrained (run r17).
The enable net stays within a few microns of its gate, so a patch that
moves input B leaves the reset net, which crosses the die on M5 to M7, and
its wire as they are.

The gates' test enable is on test_mode like every other gate, so in shift
mode the spares shift. Each spare flip-flop is in a scan chain, with D
tied low and its scan enable on the nearest scan-enable net. The clock
tree stage puts an island's spare flip-flops into the chain after the
nearest other flip-flop of their clock, so their scan links stay short:
on the release layout 128 of the 138 run below M5, and ten reach M5 to M7. A used spare has its D rewired and
keeps its scan links, so the chain stays whole.

The control registers of the design have a synchronous reset and most sit
behind clock gates. A used spare takes them as follows.

- Clock gating: input B of the island gate's OR is moved from the tie-low
  to the enable of the register group that the spare joins, or to the
  kit's tie-high for a register that runs on every edge. Where the spares
  of one island need different enables, the gate is opened and each spare
  holds its value through an AO22x1 select (D = EN ? next : Q, Q from an
  inverter on QN). The second rehearsal on release 1.4 moves the parser's
  uplink_off[0] this way, with island 45's OR on the enable of the
  parser's uplink_off gate (Mattoon-VOQTX runs, record 2.33).
- Root gate: input B of the OR of the island's root gate is moved from
  the root's tie-low to its tie-high net, so that the spare trunk of that
  quarter runs on every edge. The other island gates stay shut, since
  their ORs see only the reset, and the other quarters' trunks stay still.
  The cost of an open quarter is given in section 11.5. A register that
  is loaded only on a rare write could open the root gate with its own
  enable instead, but that wire runs from the island to the root gate,
  mostly above M4.
- Reset: the next state is ANDed with the inverted reset of the register
  group that the spare joins, by a NOR2x1 of the reset and the inverted
  next state, or an AND2x2 and an inverter. That is the core reset or the
  host reset from its synchronizer, and for the core side of the host
  FIFO, which a reset of either domain clears, the output of
  u_host_if.u_core_reset_sync.

11.3 Ties and keeping
---------------------

Every input of a spare gate and each spare flip-flop's D is tied to its
kit's TIELOx1, which is shared by the kit's cells. Outputs are open, but
for the spare flip-flops' scan links. Every spare is marked dont_touch when it is placed, so
repair can neither size, buffer nor remove it, and the clock tree stage
lifts the mark only while it restitches the chains. ``make spare-report``
lists the spares on the final layout, and fails if a spare is missing from
a tie, drives a net it should not, or has lost its mark, if a spare clock
gate's enable does not come from its own OR of a reset synchronizer and a
tie, if an island gate's clock does not come from its root gate, or if a
control register lies more than 25 um from the centre of its nearest
island (section 11.4), with no allowance for the moves of spare cells and
registers after the islands are chosen. ``make spare-report-reach-case``
moves a rack-table register to 25.5 to 26.5 um from every island, and the
report must fail on it.

11.4 Count and spread
---------------------

The islands are chosen after detailed placement from the places of the
registers of the control units: the parser with its configuration
registers, the slot decision, the rack tables, the ranker, the four packers,
both queue managers and the host front end (20,592 registers). Candidate
sites lie on a 2 um grid outside the macros, their halos and the bank
channels. The site that reaches the most registers within 25 um
(Manhattan) is taken first, and so on until every register is reached. Each
island then serves its nearest registers and gets one kit for each 450 of
them, three at most, so dense control logic has more spares. An island's
cells are legalized around its site, and its centre moves with them: on
the final layout of release 1.4, whose sites were chosen at 25 um, the
worst reach was 25.1 um. From release 2.0 the sites are chosen at 24 um,
and the report holds the legalized centres to 25 um.

The reach sets the count. At 25 um the plan of release 1.4 gives 48
islands with 69 kits: 1,624 cells with the 53 island gates and their enable
ORs, and 20 cells at the five root gates (four on core_clk, one on
host_clk), 1,644 in all or 1.8% of placed cells. A control register lies
13 um from its island on average. At 18 um the plan would need 79
islands and 90 kits, and at 15 um 115 islands and 116 kits (about 2.9% of
placed cells).

11.5 Cost
---------

The cost of the spares in release 1.4 (run r21) is given below against
release 1.3 (run r20, the layout of release 1.2 with its patch) and
release 1.1 (run r16), which had none. Power is sign-off's, at TT on the
workload; the idle ratio is the project's own check.

+------------------------------+--------------+--------------+--------------+
| Figure                       | r16 (1.1)    | r20 (1.3)    | r21 (1.4)    |
+==============================+==============+==============+==============+
| Placed cells                 | 89,871       | 91,521       | 92,598       |
+------------------------------+--------------+--------------+--------------+
| Spare cells                  |              | 1,431        | 1,644        |
+------------------------------+--------------+--------------+--------------+
| Cell area                    | 15,452 um2   | 15,603 um2   | 15,762 um2   |
+------------------------------+--------------+--------------+--------------+
| Standard-cell power          | 5.15 mW      | 5.16 mW      | 5.16 mW      |
+------------------------------+--------------+--------------+--------------+
| Idle ratio                   | 12.0%        | 14.98%       | 13.2%        |
+------------------------------+--------------+--------------+--------------+

The spares switch only in reset, and so do the trunks behind the root
gates, so in idle only the five root gates' clock pins remain of the spare
plan: the idle clock power of the own check is 0.441 mW, against
0.54 mW in release 1.3, where the free trunk reached every island gate.
A patch that opens a quarter's root gate sets that quarter's trunk and
island gate clock pins switching on every edge. On the rehearsal of
release 1.4, which opens quarter 3 (26 spare flip-flops, 11 island gates),
idle power rose from 0.774 to 0.839 mW and the idle ratio from 13.2% to
14.1%, against its limit of 15%. With the single root gate of the first
1.4 layout, the same rehearsal took it to 15.4%.

11.6 Metal-only changes
-----------------------

A change after release is made in metal alone on the spares, by the ECO
stage (``make eco``), which takes the routed database of the release and a
file of edits: nets to create, pins to disconnect and pins to connect.
Every edit is checked before the first is made, and no cell may be added,
removed, moved or resized. The stage removes the fill, routes again
incrementally only the nets whose pins changed, fills again, and writes a
new database, DEF, GDS, netlist and SPEF. By default the rerouted nets keep
to M2 and M3, so that the masks from V4 up stay those of the release; with
M4 open the router moved a neighbour's V4 via aside. Each touched net is
routed again as a whole, so a net whose old wire reached M5 or above loses
it, and the stage warns of it. Such a patch routes on M2 to M7
(``ECO_ROUTE_LAYERS``) and holds fewer masks (``ECO_HELD``). A comparison of
the two DEFs lists the masks that changed and fails if a held mask or the
base layers changed.

Using a spare flip-flop is such a patch. It moves input B of two enable
ORs, at the island and at the root gate (section 11.2), and each stands
beside its gate, so the change stays in M1 to M3 around them, and the
reset net keeps its wire. In releases 1.2 and 1.3 the gates' enables hung
on the reset net itself, and moving one routed that net again, which
changed V4 to M7 (run r19) or V4 to M6 (release 1.3).

The patch is signed off with its own configuration (signoff/voqtx_eco.toml),
which holds the ports, pins, pin order, outline, placement, base layers
(fill included) and clock tree of the release's DEF, and M8, M9 and the vias
under them. A change of function also names the netlist of its
resynthesized RTL there, so that equivalence compares with it.

12 Uplink-off register
======================

Release 1.3 adds configuration register 3, uplink_off, which takes uplinks
out of service (interface, sections 3.1, 3.5 and 3.7). It is made in metal
alone on the spare cells of release 1.2, whose base layers, placement,
clock tree and M8 and M9 stay as they are. Release 1.4 builds the same RTL
anew, so the register is ordinary logic there, and no spare is used; this
section records the patch of release 1.3.

12.1 Function
-------------

Bit u of uplink_off set makes the field of uplink u count as not valid in
every rule of the slot decision: the uplink is idle, its peer is no peer of
the entry, a higher uplink with the same peer serves it, and the active set
of the spray rule is taken without it. The register is written like the
others, with the same window (interface, section 5), and core reset clears
it. Bits above 3 of a written value are ignored.

12.2 Patch point
----------------

In the RTL the matching table qualifies each uplink's valid bit, bit 7u+6
of the entry, with the written flag and the inverse of uplink_off[u]. The
slot decision reads the qualified entry unchanged, so every rule of section
12.1 follows from the one bit.

In the layout of release 1.2 each valid bit is one AND2 of the macro's read
data (rd_out[7u+6]) and the registered written flag (read_written), in front
of the edge-2 registers of the slot decision. The design's worst setup path
at SS ends there too (rd_out[11] to s2_candidate_place[61], +50.8 ps at
sign-off in run r18). On r18's database, the router's timer gives these
slacks at SS through the AND2s:

+----------+-----------------+-------------------------+---------------------------+
| Uplink   | AND2 instance   | Through the read data   | Through the written flag  |
+==========+=================+=========================+===========================+
| 0        | _098215_        | +9.6 ps                 | +135.7 ps                 |
+----------+-----------------+-------------------------+---------------------------+
| 1        | _098102_        | +3.3 ps                 | +129.7 ps                 |
+----------+-----------------+-------------------------+---------------------------+
| 2        | _086021_        | +43.1 ps                | +178.9 ps                 |
+----------+-----------------+-------------------------+---------------------------+
| 3        | _097150_        | +20.7 ps                | +156.2 ps                 |
+----------+-----------------+-------------------------+---------------------------+

The qualification is therefore made before the edge-2 registers, on the
written-flag side: each AND2's read_written input moves to
read_written & ~uplink_off[u], and the macro's read data path keeps its
wire and gates. Qualifying after the edge-2 registers was rejected, because
the active ranks, the spray candidates and their places are computed from
the valid bits before those registers and would all have to be computed
again. The new gate and its wire cost the written-flag side about 30 to 40
ps, within its 130 ps.

The nearest spare islands are island 42 (121.2, 154.4 um) and island 18
(120.7, 139.3 um), each with one kit and one spare gate on core_clk. They lie
13 to 16 um from the four AND2s and 2 to 12 um from the parser's head
register, whose bits 3:0 and 51:48 the write needs. Uplinks 0 and 3 take
island 42, uplinks 1 and 2 island 18.

12.3 Spare cells used
---------------------

The new register bits are the spare flip-flops of the two islands. Both
islands' gates are enabled by the new enable, which is high on the
register's write and in reset, so the four bits are clocked only then. The
data input is head_data[u] & ~reset, so reset loads 0. The write decode is
made from the parser's own register-write term, which already contains the
packet type and the reset.

+------------------------------+--------+---------------------------------------------+
| Instance                     | Island | Function in the patch                       |
+==============================+========+=============================================+
| spare_42_0_nand2x1_0         | 42     | ~(register write & head_data[49])           |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_nand2x1_1         | 42     | ~(~head_data[50] & ~head_data[51])          |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_or2x2_0           | 42     | write decode without bit 48, inverted       |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_invx1_2           | 42     | ~reset                                      |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_oai21x1_0         | 42     | gate enable: reset or write of register 3   |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_gate_core_clk     | 42     | clock gate of bits 0 and 3                  |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_gate_core_clk     | 18     | clock gate of bits 1 and 2                  |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_flop_0            | 42     | uplink_off[0]                               |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_flop_0            | 18     | uplink_off[1]                               |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_flop_1            | 18     | uplink_off[2]                               |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_flop_1            | 42     | uplink_off[3]                               |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_aoi21x1_0         | 42     | D of bit 0: head_data[0] & ~reset           |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_aoi21x1_0         | 18     | D of bit 1                                  |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_aoi22x1_0         | 18     | D of bit 2                                  |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_aoi22x1_0         | 42     | D of bit 3                                  |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_invx1_0, _1       | 42     | uplink_off[0], [3] from the flops' QN       |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_invx1_0, _1       | 18     | uplink_off[1], [2] from the flops' QN       |
+------------------------------+--------+---------------------------------------------+
| spare_42_0_nor2x1_0, _1      | 42     | read_written & ~uplink_off[0], [3]          |
+------------------------------+--------+---------------------------------------------+
| spare_18_0_nor2x1_0, _1      | 18     | read_written & ~uplink_off[1], [2]          |
+------------------------------+--------+---------------------------------------------+

That is 23 of the 1,431 spares. The AOI21 and AOI22 have their A inputs
joined on one net, which makes them NOR2s; the kit's two NOR2s go to the
qualification, where the written flag enters inverted (its register's QN).
The spare flip-flops keep their scan links, so the chains and their length
stay those of release 1.2.

12.4 Equivalence
----------------

Before anything is routed, the ECO stage writes the netlist of the base with
the edits applied, and ``make eco-equiv`` proves it equivalent to the
synthesized netlist of the new RTL. Registers pair by name, as the scan
swap and the layout kept the names of synthesis. The four spare flip-flops
have no such name, so the proof is given their correspondence to
u_parser.uplink_off[3:0] by a map beside the edit file
(flow/eco/uplink_off.registers), which renames them in the proof's copy of
the patched netlist. The proof starts from both resets, holds scan_en at 0,
and lets the two island gates stand for the one gate of the new register.
The same patch with uplinks 0 and 1 swapped at their AND2s must fail the
proof (``make eco-equiv-case``).

The map touches only the proof's copy. The frozen check of sign-off, which
compares the patched layout with the base, sees the spare flip-flops under
their own names, in the places and on the clock nets of release 1.2, and
sign-off's own equivalence check pairs them with the new registers by their
function.

12.5 Routing and masks
----------------------

The ECO stage keeps the wire of every routed net that it touches. Edits
between routed nets are made before the router's incremental session, so
those nets keep their global routes, and the detailed router takes off the
stub to a pin that left a net and joins a new pin to the wire that stays.
Edits that involve a new net are made within the session. New nets, and
touched nets whose wire lay on M1 to M4 already, are routed on M2 to M4.

Above M4 the patch can only remove the branch of a net that led to pins
that left it, or reach a new pin of a net that already climbed there. On
release 1.2 that is four nets: the reset synchronizer's net loses its branch
to the gates of islands 42 and 18, the written flag's net loses the drop to
the AND2s of uplinks 0 and 1, and the scan links that leave islands 42 and
18 reach their new inverter loads over M5 and M6. M7 and the masks above it
are held.

12.6 Cost
---------

The patch costs no cell and no area: it uses 23 spares that release 1.2
already placed and powered. In the release run r20 the standard-cell power
at the workload was 5.1638 mW against 5.1637 mW in r18, the idle ratio
14.98% as before, and the worst setup slack at SS +50.8 ps, on the same
path. The register's clock gates are shut outside its writes and reset,
as the spare gates were outside reset.

13 900 MHz speed grade
======================

13.1 The grade
--------------

Release 2.0 is a faster speed grade of the same block: core_clk at 900 MHz
(1.111 ns) at SS, 0.63 V, 100 C, with the 5% OCV and the uncertainties of
the 800 MHz part (38 ps setup, 8 ps hold). host_clk stays at 600 MHz and
scan shift at 100 MHz. It drops into the NIC floorplan in place of release
1.4: the outline (240.570 x 160.380 um), the ports, their order and edges,
the modes, the nine macros, NUM_VOQ = 48 and the interface at the cycle
level are those of release 1.4. The core-side port budgets keep their share
of the core period: rx_* 500 ps (45%), slot_* 600 ps (54%), up* 556 ps
(50%), and the scan ports 444 ps (40%) in functional mode; host_desc_*
keeps 700 ps (42% of host_clk). The scan budget is 40% of the core period
for every scan port, those of the host_clk chains and scan_en included, as
in release 1.4, so it falls from 500 to 444 ps there too. The crossings'
and raw resets' maximum delay is one core period, 1.111 ns. The macro power of the IR check is
scaled by the clock: 1.69 mW per 256x64 and 0.34 mW per 64x28.

Every other target of section 10 holds at 900 MHz. The throughput goal is
400 Gb/s scaled by 900/800, at least 450 Gb/s. The bench counts each core
cycle of its measured window as 1.25 ns whatever period it runs at, so the
grade's figure is the bench's times 1.25 ns over the period: the bench's
404.8 Gb/s at 1.111 ns is 455.4 Gb/s. That the bench's figure does not
follow its period is a weakness of the bench, which is locked for this
grade; it is listed in the README and the design review.

The goals of release 1.2 (5.40 mW of standard-cell power at the workload,
93,000 placed cells, 15,891 um2 of cell area) are widened for the grade:
power by the clock, 900/800, and every goal by 10% for the grade's sizing,
buffering and SLVT. That gives 6.68 mW, 102,300 cells and 17,480 um2.

13.2 Release 1.4 at 900 MHz
---------------------------

The routed layout of release 1.4 (run r21) was timed with the grade's
constraints at SS with OCV, the scan flops, clock gates and uncertainty in,
on the flow's extracted parasitics (``make timing-plan TIMING_STAGE=9_final``
on r21's folder, trial r22a of the run records). 2,175 endpoints lie at or
below zero slack: worst -134.3 ps, total -32.1 ns. They fall in the classes
below; levels count the cells of each path, and the span adds the
pin-to-pin Manhattan distances of its nets. The last column is the worst
slack of the same endpoints on the first layout of the grade (trial r22c,
section 13.4), where ">= 60" means that none of them lies below 60 ps.

+----+----------------------------------+-----------+--------+--------+---------+----------+
| #  | Class: start to end              | Endpoints | Worst  | Levels | Span    | At r22c  |
|    |                                  |           | (ps)   |        | (um)    | (ps)     |
+====+==================================+===========+========+========+=========+==========+
| 1  | ranker top_voq to the slot       | 13        | -134.3 | 22-25  | 35-44   | +46.6    |
|    | decision's spray places          |           |        |        |         |          |
|    | (s2_candidate_place)             |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 2  | packers' current queue and kind, | 209       | -103.7 | 23-31  | 30-130  | +51.2    |
|    | rack-table events, to the VOQ    |           |        |        |         |          |
|    | and relay backlog counters       |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 3  | slot decision quotas to the link | 836       | -53.7  | 22-30  | 154-306 | >= 60    |
|    | row and group gate enables of    |           |        |        |         |          |
|    | both queue managers              |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 4  | slot decision quotas to the link | 1,040     | -33.9  | 25-31  | 114-277 | >= 60    |
|    | rows and free lists              |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 5  | queue manager free counts to     | 10        | -56.3  | 16-24  | 124-294 | >= 60    |
|    | return entries and free lists;   |           |        |        |         |          |
|    | relay fresh count to the parser  |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 6  | slot decision quotas to the      | 12        | -28.7  | 15-20  | 199-267 | >= 60    |
|    | relay store's address (SRAM)     |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 7  | packer address and offset to the | 10        | -24.6  | 19-30  | 112-147 | >= 60    |
|    | cell command and count           |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 8  | slot decision quotas to the      | 11        | -21.7  | 24-26  | 160-171 | >= 60    |
|    | packers' next source and the     |           |        |        |         |          |
|    | parser                           |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 9  | ranker list depths (sort step)   | 32        | -10.3  | 19-22  | 24-49   | >= 60    |
+----+----------------------------------+-----------+--------+--------+---------+----------+
| 10 | rack-table credit to the         | 2         | -12.5  | 13     | 185-186 | >= 60    |
|    | packers' output gate enables     |           |        |        |         |          |
+----+----------------------------------+-----------+--------+--------+---------+----------+

No endpoint of the stores' read data fails: a store's read has two cycles
(section 5), so the word that spans two macros reaches the bank mux and its
register with time to spare. The selection muxes of the slot decision over
the 192 backlog and credit values (edge 3) do not fail either; the
counters themselves do (class 2), through the decode of the packers'
queue numbers into each rack's add and take and the 18-bit add. The wide
enables of class 3 are the link-row and group gates of the queue managers,
decoded from the slot's quotas; no spare root gate's enable is among the
failing endpoints.

A placed trial of release 1.4's netlist under the grade's constraints
(trial r22b: the release's synthesized netlist through the flow of head to
detailed placement) meets the grade at placement with +30.4 ps and no
endpoint below zero. Its 57 endpoints within 60 ps are classes 1 and 2
(the backlog counters from +30.4 ps, the spray places from the matching
table's read at +40.4 ps), the voq free list (+44.2 ps) and the slot
decision's direct quotas (+44.6 ps). The difference between r22b and
r22a is the clock tree, routing and the repair at 1.25 ns that r21 was
built with: a placed layout times with ideal clocks, and after the tree
the gate enables of class 3 lose the latency of the registers that
launch them.

13.3 Fixes by class
-------------------

The floorplan, macro placement and pin order stay those of release 1.4.
The fixes, in the order in which they are tried on each class:

- Synthesis at the grade's clock. The netlist is mapped at 1.111 ns; its
  estimate misses by 57 ps (class 2, a ripple add behind the rack decode),
  and it spends SLVT on the paths that its estimate finds short (7.4% of
  cells in SLVT against 3.4% at 1.25 ns).
- Sizing, buffering and Vt by path in the layout's repair at 1.111 ns, at
  placement, after the tree and after global and detailed routing, within
  the SLVT cap of 32% of instances. Classes 3 to 8 and 10 cross the die
  from the slot decision, the queue managers, the packers or the rack
  tables (spans of 112 to 306 um): buffering and sizing on their long
  nets, and SLVT on their last levels. Classes 1, 2 and 9 are deep logic
  in one place (19 to 31 levels within 130 um): sizing and SLVT.
- Useful skew: none is used. The SRAM clocks keep the targets and window
  of section 8.2. The stores' reads have two cycles, and their address
  paths (class 6) are long nets from the slot decision that an earlier
  store clock would only shorten. The matching table's read binds the
  spray places (class 1 at r22c, +46.6 ps), and a later table clock would
  take from it, so the table keeps its target of 260 ps.
- RTL retiming, where the layout's repair leaves a class below zero: class
  1 by counting the spray places over a parallel prefix instead of the
  running sum over 16 places, and class 2 by moving the decode of the
  packers' queue numbers ahead of the edge at which the counters add,
  with the counters' values unchanged at every edge. Neither is needed: at r22c every class has +46.6 ps or more, so the RTL of release
  1.4 stands unchanged for the grade.

13.4 Layouts of the grade
-------------------------

Trial r22c ran the flow of head at 1.111 ns from synthesis to GDS. The
clock tree stage's SRAM taps took a second round as before, and at first
stopped: two store gates chose one trunk net in turn, and the first was
then 26 ps late, outside its window. The stage now runs up to two more
rounds on the gates outside their window's guard, counting the delay
cells that each choice planned, and each gate also tries the net that it
holds (section 8.2). r22c ended at +46.6 ps of setup and +6.8 ps of hold
at SS on the flow's extraction, with no routing violation, 98,091 cells
(16,292 um2) and 10.50% of instances in SLVT, against 92,598 cells (15,762
um2) and 7.51% in release 1.4.

On the release flow every SRAM gate takes the root net of core_clk, whose
driver stands by the clock port, 250 um from the gates: the registers'
tree is 428 to 472 ps deep at SS, and only the root is early enough for
the stores' target of 320 ps. The clock net repair buffers the long wire
from a tap to its gate, and on the first build of the release flow it did
so after the stage had read the arrivals, which left one store 23.6 ps
late and another 0.4 ps early outside the window on the routed layout. The
repair now comes before the delay cells and the window check. On the
release layout (run r22) every macro lies within 9 ps of its aim at the
clock tree stage, and the flow ends at +32.3 ps of setup and +6.3 ps of
hold at SS with 98,495 cells (16,349 um2). Sign-off of r22 reads +36.3
ps of setup at SS and +6.4 ps of hold at FF. Its 20 endpoints within 60 ps
of setup are these:

+--------------------------------------------------+-----------+--------+--------+---------+
| Class (section 13.2)                             | Endpoints | Worst  | Levels | Span    |
|                                                  |           | (ps)   |        | (um)    |
+==================================================+===========+========+========+=========+
| 5: relay fresh count to the parser's hold        | 1         | +32.3  | 24     | 132     |
+--------------------------------------------------+-----------+--------+--------+---------+
| 1: spray places                                  | 3         | +38.0  | 24     | 38      |
+--------------------------------------------------+-----------+--------+--------+---------+
| 3: group and row gate enables of the VOQ queue   | 13        | +48.9  | 27-29  | 175-191 |
+--------------------------------------------------+-----------+--------+--------+---------+
| 2: backlog counters                              | 3         | +57.6  | 29-31  | 80-121  |
+--------------------------------------------------+-----------+--------+--------+---------+

The registers are clocked 110 to 170 ps after the stores and 160 to 210 ps
after the matching table, so the stores' address and write paths have
less room than their reads.
The slacks of each macro on the release layout are given in the
integration notes (section 10); the stores' address setup at SS stays above
100 ps and the table's read, the tightest, above 50 ps, so the targets of
section 8.2 stand for the grade.

The layout of head (run r24), with the packers, fetch ports and free lists
of section 2.3, ends at +15.0 ps of setup and +6.1 ps of hold at SS and FF
on the flow's extraction, with 101,330 cells (16,887 um2). On sign-off's
parasitics its worst setup endpoints at SS lie in classes 1 (the spray
places, +28.8 ps) and 3 (the VOQ queue's row gate enables, +37.3 ps).
The free lists' read of section 2.3 adds about 4,400 cells to synthesis.
A packer's request in the cycle of a return reads only its registers,
because a request that waits on the returned word reaches the class 3
enables through the store's read, the append's bank and the link row
written behind it, within one cycle of the read data register.

13.5 Spares at the grade
------------------------

The spare plan is that of section 11, with one change: the report allows
nothing beyond 25 um, and the cover chooses island sites at 24 um, since
an island's cells are legalized around its site and its centre moves
(release 1.4 chose at 25 um and reached 25.1 um; a trial chosen at 24 um
reached 24.1 um). ``make spare-report-reach-case`` moves a control register
of the rack tables to the spot of the core furthest from every island, and
the report must fail on it.
