.. ----------------------------------------------------------------------------
.. integration.rst : hand-off views and rules for the parent
.. ----------------------------------------------------------------------------

================================
Mattoon-VOQTX integration notes
================================

1 Block
=======

``voqtx`` is a flat hard block on ASAP7 with nine SRAM macros, two
asynchronous clocks and full scan. It is built with ``NUM_VOQ`` = 48, so
descriptors for racks 48 to 63 are accepted and discarded (Mattoon-VOQTX
interface, section 2.1). Every port is registered inside the block. The
figures in this document come from run r18, the run of release 1.2 built
from commit abae1cc, unless another run is named beside them.

The block is signed off: ``make signoff`` from a clean checkout of that
commit ended in SIGNOFF PASS, and every project check passed (Mattoon-VOQTX,
sections 1 and 2).

1.1 Outline
-----------

The outline has been fixed since RTL freeze. Coordinates in this document count in
um from the south-west corner of the die.

+--------------------+-----------------------------+---------------+
| Item               | Size                        | Area          |
+====================+=============================+===============+
| Die (LEF SIZE)     | 240.570 x 160.380 um        | 38,582.6 um2  |
+--------------------+-----------------------------+---------------+
| Core               | 237.330 x 158.220 um, inset | 37,550.4 um2  |
|                    | 1.62 um east and west and   |               |
|                    | 1.08 um north and south     |               |
+--------------------+-----------------------------+---------------+

The Liberty views give the die area as the cell area, so that a parent's
area report counts the footprint.

1.2 Pins
--------

Signal pins stand on M4 on the east and west edges and on M5 on the north and
south edges, as the table below lists. Each pin is 0.084 um deep and 0.024 um
wide, on a 0.096 um pitch. Spans are given between pin centres. The clock
pins are marked USE CLOCK in the abstract.

+-----------------+-------+-------+-------------------------------------+---------------------+
| Interface       | Edge  | Layer | Ports, in order                     | Span (um)           |
+=================+=======+=======+=====================================+=====================+
| Clocks, resets  | west  | M4    | core_clk, core_rst_n, host_clk      | y 39.468 to 39.660  |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Host stream     | west  | M4    | host_desc_data[127:0],              | y 39.756 to 52.236  |
|                 |       |       | host_desc_ready, host_desc_valid,   |                     |
|                 |       |       | host_rst_n                          |                     |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Slot strobe     | north | M5    | slot_index[5:0], slot_strobe        | x 122.988 to 123.564|
+-----------------+-------+-------+-------------------------------------+---------------------+
| Receive stream  | north | M5    | rx_data[63:0], rx_first, rx_last,   | x 134.124 to 140.652|
|                 |       |       | rx_ready, rx_relay_ready, rx_valid  |                     |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 0        | east  | M4    | up0_cmd, up0_ready, up0_valid       | y 96.780 to 106.092 |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 1        | east  | M4    | up1_*                               | y 80.844 to 90.156  |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 2        | east  | M4    | up2_*                               | y 65.964 to 75.276  |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 3        | east  | M4    | up3_*                               | y 54.252 to 63.564  |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Scan chains     | south | M5    | scan_in[15:0], scan_out[15:0],      | x 4.044 to 226.572  |
|                 |       |       | spread along the edge               |                     |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Test controls   | south | M5    | test_mode, scan_en                  | x 113.292, 127.212  |
+-----------------+-------+-------+-------------------------------------+---------------------+

The abstract (voqtx.lef) gives the exact place of every pin.

1.3 Blockages
-------------

The block's signals use M1 to M7, and its power grid uses M1, M2 and M5 to
M9. Its abstract therefore covers M1 to M8 over the whole die, and M9 holds
only the supply pins. A parent may route across the block on M9 between the
supply straps, and on no lower layer.

The M4 cover stops 0.2 um short of the east and west edges and the M5 cover
0.2 um short of the north and south edges, which leaves the pin depth
(0.084 um) and more than the wide-metal spacing (0.072 um). In that band
each pin keeps a channel as wide as the pin and one minimum spacing
(0.024 um) on either side, and the pieces between channels are obstructions
of minimum width (DESIGNRULEWIDTH 0.024 um). A parent wire reaches a pin
along its own layer from outside the die.

1.4 Supply
----------

VDD and VSS are M9 straps, 1.6 um wide, that run north to south from y 1.071
to 159.309 um. Each net has 22 straps on a 10.8 um pitch, and each strap is
a pin of its net. Their west edges lie at x = 6.72 + 10.8 k um for VDD and
at x = 3.52 + 10.8 k um for VSS (k = 0 to 21). Under them, M8 straps run
east to west in pairs on the same pitch. A parent connects to the supply on
M9 only.

The static IR drop inside the block, from its M9 pins to the cells, may be at
most 2% of the 0.7 V supply on each rail (Mattoon-VOQTX specification,
section 9). The parent's drop to those pins adds to it, so the parent must
keep its own drop within the chip's limit less the block's share. The drop
is analysed at the block's workload power, in which each fakeram_256x64
carries 1.5 mW and the fakeram7_64x28 0.3 mW on top of its Liberty power
(12.3 mW in all). These are assumed figures, so the drops are estimates.
The worst drop of each rail is listed below.

+------+----------------+-----------------------------+-----------------------------+
| Rail | Block's share  | r16 (release 1.1)           | r18 (release 1.2)           |
+======+================+=============================+=============================+
| VDD  | 2% at most     | 0.27% (1.89 mV)             | 0.22% (1.55 mV)             |
+------+----------------+-----------------------------+-----------------------------+
| VSS  | 2% at most     | 0.25% (1.78 mV)             | 0.23% (1.63 mV)             |
+------+----------------+-----------------------------+-----------------------------+

Both figures come from the ir check of each run's sign-off. In r18 the worst
drop lies near a leaf buffer of the core_clk tree in the centre of the die
(clkbuf_leaf_0_core_clk, 85.05, 73.71 um on VDD).

The power check of the r18 sign-off gives 19.14 mW for the block at the
typical corner on the workload, of which 13.98 mW are in the nine SRAMs,
the assumed 12.3 mW included, and 5.16 mW in the standard cells (5.15 mW in
release 1.1, 6.75 mW in release 1.0). The project's idle power check of r18
gives the standard cells alone, without the SRAMs, at the typical corner,
from its own simulation window. They draw 5.867 mW at full load and 0.879
mW in idle, which is 14.98% of full load against a limit of 15%. The free
clock trunk to the spare clock gates (section 8) accounts for most of the
rise from 12.0% in release 1.1.

1.5 Memories
------------

The block holds eight fakeram_256x64 in two descriptor stores and one
fakeram7_64x28 for the matching table, all of the ASAP7 platform. Each store
that was planned on two fakeram_256x128 is rebanked onto four fakeram_256x64,
a low half (bits 63:0) and a high half (bits 127:64) for each withdrawn
macro, as the table below gives.

+--------+-----------------+------------------------------------+----------------------+-------------+
| Store  | Withdrawn macro | New fakeram_256x64 instance        | Origin (um)          | Orientation |
+========+=================+====================================+======================+=============+
| VOQ    | bank 0,         | u_voq_store.u_b0_lo.u_macro        | 134.064, 1.104       | MY          |
|        | fakeram_256x128 +------------------------------------+----------------------+-------------+
|        |                 | u_voq_store.u_b0_hi.u_macro        | 181.488, 1.104       | MY          |
+--------+-----------------+------------------------------------+----------------------+-------------+
| VOQ    | bank 1,         | u_voq_store.u_b1_lo.u_macro        | 162.768, 1.104       | R0          |
|        | fakeram_256x128 +------------------------------------+----------------------+-------------+
|        |                 | u_voq_store.u_b1_hi.u_macro        | 210.192, 1.104       | R0          |
+--------+-----------------+------------------------------------+----------------------+-------------+
| Relay  | bank 0,         | u_relay_store.u_b0_lo.u_macro      | 134.064, 117.264     | MY          |
|        | fakeram_256x128 +------------------------------------+----------------------+-------------+
|        |                 | u_relay_store.u_b0_hi.u_macro      | 181.488, 117.264     | MY          |
+--------+-----------------+------------------------------------+----------------------+-------------+
| Relay  | bank 1,         | u_relay_store.u_b1_lo.u_macro      | 162.768, 117.264     | R0          |
|        | fakeram_256x128 +------------------------------------+----------------------+-------------+
|        |                 | u_relay_store.u_b1_hi.u_macro      | 210.192, 117.264     | R0          |
+--------+-----------------+------------------------------------+----------------------+-------------+

The matching table, u_match_table.u_sram.u_macro (fakeram7_64x28), stands at
103.440, 153.264 um in R0.

The read latency is that of the withdrawn macro. A read presents its address
in cycle t, and the bank mux output is registered at the end of cycle t+1.
The clock-to-output of fakeram_256x64 is 218 ps in its typical view and
240 ps with the 10% derate that the constraints apply, because the SRAMs
have no slow or fast view. Every SRAM figure at the slow and fast corners is
therefore an estimate.

The SRAM cells of the GDS are empty: the cells fakeram_256x64 and
fakeram7_64x28 are kept by name and placed, but hold no shapes, because their
abstracts streamed as layout put the M4 pins 24 nm from the supply stripes
(Mattoon-VOQTX runs, section 2.5). Chip integration merges the layouts of
fakeram_256x64 and fakeram7_64x28 of the ASAP7 platform into these cells.

2 Clocks and resets
===================

2.1 Clocks
----------

The two clocks are asynchronous to each other, and the parent must constrain
them so. core_clk must stay the faster clock, because the FIFO's reset
argument rests on it (Mattoon-VOQTX specification, section 4.5). Setup
uncertainty is 38 ps and hold uncertainty 8 ps, with 5% derates on cells and
nets and 10% on the SRAMs. The insertion delays and shortest periods below
are read from the Liberty views of r18 at the smallest input transition
(the clock tree path and minimum period of each clock pin). The shortest
period includes the uncertainty and the derates.

+----------+--------------+------------+--------+---------------------+--------------------+
| Clock    | Functional   | Shift      | Corner | Insertion delay,    | Shortest period    |
|          | period       | period     |        | early to late       | inside the block   |
+==========+==============+============+========+=====================+====================+
| core_clk | 1250 ps      | 10 ns      | SS     | 201 to 302 ps       | 1219 ps (estimate) |
|          | (800 MHz)    |            +--------+---------------------+--------------------+
|          |              |            | TT     | 151 to 226 ps       | 929 ps             |
|          |              |            +--------+---------------------+--------------------+
|          |              |            | FF     | 123 to 185 ps       | 776 ps (estimate)  |
+----------+--------------+------------+--------+---------------------+--------------------+
| host_clk | 1666 ps      | 10 ns      | SS     | 120 to 138 ps       | 672 ps (estimate)  |
|          | (600 MHz)    |            +--------+---------------------+--------------------+
|          |              |            | TT     | 90 to 104 ps        | 458 ps             |
|          |              |            +--------+---------------------+--------------------+
|          |              |            | FF     | 73 to 85 ps         | 342 ps (estimate)  |
+----------+--------------+------------+--------+---------------------+--------------------+

host_clk clocks the host input register, the FIFO storage and its write
pointer, and core_clk clocks the rest. The SRAM clocks are gated, with one
gate for each bank pair of a store and one for the matching table, each
enabled by its chip enable. The host input register, the FIFO output
register and the parser head register are gated by their load conditions.
Each SRAM clock pin is driven by a buffer of its own after its gate.

Hold inside the block is repaired to a margin of 5 ps. Flat timing in a
parent was measured on the release 1.0 layout against the block's own:
paths between the block's registers read the same within 0.2 ps, and
registers behind input ports read up to 4.5 ps worse when the parent drives
the clock port from a weak leaf (a BUFx4 60 um away, at SS). The margin
covers that (Mattoon-VOQTX specification, section 4.1); a parent that
drives the clock ports harder loses less. Sign-off of r18 reads a worst
hold slack of 7.2 ps, at the fast corner. The flat measurement was made on
the layout of release 1.1, whose worst hold of 7.4 ps read 4.8 ps behind the
weak leaf (Mattoon-VOQTX runs, record 2.19); it was not repeated on r18.

2.2 SRAM clocks
---------------

Each SRAM's clock pin is driven by a buffer of its own, fed by the gate of
its bank pair (ICGx4), and each gate takes its clock from the core_clk trunk
net that puts its macros nearest a target arrival at SS: 320 ps for the
descriptor stores, close to their registers, and 260 ps for the matching
table, whose read is used in the cycle it is made (Mattoon-VOQTX
specification, section 8.2). The table below gives the arrival at each
macro's clock pin, late at SS and early at FF, the worst setup slack of its
address (with chip enable), write (data and write enable) and read paths at
SS and FF, and the worst hold at its inputs at FF, from the final layout of
r18 with sign-off's parasitics. Store reads have two cycles. The routed
arrival must lie within 40 ps early to 20 ps late of the target for the
stores, and within 20 ps either way for the matching table.

+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| SRAM                             | Target  | Arrival (ps)  | Address       | Write         | Read          | Hold    |
|                                  | at SS   | SS, FF        | setup (ps)    | setup (ps)    | setup (ps)    | FF (ps) |
|                                  |         |               | SS, FF        | SS, FF        | SS, FF        |         |
+==================================+=========+===============+===============+===============+===============+=========+
| u_match_table.u_sram.u_macro     | 260 ps  | 240.9, 125.8  | 584.7, 845.2  | 608.0, 853.3  | 41.3, 478.7   | 52.6    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b0_hi.u_macro    | 320 ps  | 290.2, 153.1  | 159.6, 602.7  | 318.3, 676.1  | 880.9, 924.8  | 25.4    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b0_lo.u_macro    | 320 ps  | 274.2, 139.5  | 153.5, 598.0  | 313.0, 671.2  | 893.4, 937.7  | 14.9    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b1_hi.u_macro    | 320 ps  | 296.1, 156.1  | 195.3, 611.2  | 310.2, 677.4  | 872.4, 920.5  | 21.2    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b1_lo.u_macro    | 320 ps  | 282.6, 142.9  | 188.8, 604.0  | 303.6, 669.3  | 884.7, 934.2  | 18.2    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b0_hi.u_macro      | 320 ps  | 305.0, 158.7  | 474.0, 801.3  | 539.3, 836.3  | 812.3, 903.8  | 24.7    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b0_lo.u_macro      | 320 ps  | 301.8, 155.8  | 485.0, 809.2  | 546.0, 842.5  | 840.8, 918.2  | 23.2    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b1_hi.u_macro      | 320 ps  | 307.1, 160.0  | 497.4, 815.7  | 568.8, 849.6  | 807.8, 901.6  | 24.7    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b1_lo.u_macro      | 320 ps  | 302.9, 156.4  | 504.4, 822.8  | 575.9, 856.3  | 839.1, 917.4  | 22.8    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+

u_relay_store.u_b0_lo.u_macro arrives 45.8 ps early and misses its window
by 5.8 ps; its paths keep 153.5 ps of address setup at SS and 14.9 ps of
input hold at FF. The matching table arrives 19.1 ps early, and its read at
SS has 41.3 ps, the block's worst setup path. In release 1.0 the stores
were clocked at 440 to 510 ps at SS, one gate and one buffer after their
registers, and 730 hold buffers stood on their pins.

2.3 Crossings
-------------

No port path crosses between the clocks. Inside the block the only crossings
are the host FIFO's Gray write and read pointers, each through a two-stage
synchronizer, and the FIFO words, which the core side takes only once the
synchronized write pointer shows them. The raw resets enter each domain
through a reset synchronizer. Each crossing is bounded to one core_clk
period (1.25 ns) without a hold check (Mattoon-VOQTX specification, section
4.3).

2.4 Resets
----------

core_rst_n and host_rst_n are active low and asynchronous. Each is
synchronized for assertion and release in every domain that it reaches, and
nothing is cleared asynchronously. Each must be held low for at least 6.7 ns,
four host_clk periods, because both resets reach both domains through the
FIFO. The table below gives what a reset of one domain alone does and the
first access that is legal after it (Mattoon-VOQTX interface, section 6).

+-------------+-------------------------------------+------------------------------------------+
| Reset       | Alone it clears                     | First legal access after release         |
+=============+=====================================+==========================================+
| host_rst_n  | the host input register and the     | A host descriptor at the first host_clk  |
|             | FIFO, whose descriptors are lost.   | edge with host_desc_ready high, which    |
|             | Queues, tables, registers and the   | rises within 16 host_clk edges after     |
|             | slot in progress are kept.          | both resets are high.                    |
+-------------+-------------------------------------+------------------------------------------+
| core_rst_n  | the host input register and the     | A receive packet starting with rx_first, |
|             | FIFO, every queue and free list,    | at the first core_clk edge with rx_ready |
|             | the rack tables, the ranking, the   | high, within 16 core_clk edges after     |
|             | matching table's written flags, the | release; a host descriptor as for        |
|             | configuration registers, the        | host_rst_n. A strobe that is high at     |
|             | parser, the slot decision and the   | release is seen at the third core_clk    |
|             | packers. Every queued descriptor is | edge after it.                           |
|             | lost.                               |                                          |
+-------------+-------------------------------------+------------------------------------------+

host_desc_ready is low from the third host_clk edge after either reset falls.
rx_ready, rx_relay_ready and every upN_valid are low from the third core_clk
edge after core_rst_n falls. Transfers at the first two edges after the fall
are taken and then lost. After a core reset every matching-table entry reads
as four idle uplinks until it is written, the configuration registers hold
their reset values (own_rack 0, slot_cells 512, spray_threshold 16), and
every peer credit is zero until an offer arrives, so nothing is sprayed
before then.

3 Port timing
=============

3.1 Budgets
-----------

Each budget is the share of the period that lies outside the block. It is
set as an input or output delay against the mean arrival of the clock at
the block's port registers, with a least delay of 0. Sign-off drives every
port, clocks included, with BUFx2_ASAP7_75t_L and loads every output with
4 fF. The budgets are listed below.

+----------------+----------------------------------+-----------+-----------+-------+
| Interface      | Ports                            | Clock     | Budget    | Share |
+================+==================================+===========+===========+=======+
| Host stream    | host_desc_valid, host_desc_data, | host_clk  | 700 ps    | 42%   |
|                | host_desc_ready                  |           |           |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Receive stream | rx_valid, rx_data, rx_first,     | core_clk  | 560 ps    | 45%   |
|                | rx_last, rx_ready,               |           |           |       |
|                | rx_relay_ready                   |           |           |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Slot strobe    | slot_strobe, slot_index          | core_clk  | 680 ps    | 54%   |
+----------------+----------------------------------+-----------+-----------+-------+
| Uplinks        | upN_valid, upN_cmd, upN_ready    | core_clk  | 625 ps    | 50%   |
+----------------+----------------------------------+-----------+-----------+-------+
| Scan           | scan_in, scan_out, scan_en       | core_clk  | 500 ps    | 40%   |
|                | (chains 0 to 13, scan_en)        |           | (func),   |       |
|                |                                  |           | 4 ns      |       |
|                |                                  |           | (shift)   |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Scan           | scan_in, scan_out, scan_en       | host_clk  | 500 ps    | 30%   |
|                | (chains 14 and 15, scan_en)      |           | (func),   | (func)|
|                |                                  |           | 4 ns      |       |
|                |                                  |           | (shift)   |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Test mode      | test_mode                        | both      | 0 ps      | static|
+----------------+----------------------------------+-----------+-----------+-------+

Shift mode keeps the functional budgets of the data ports. The scan ports
reach only scan inputs that scan_en holds off in functional mode.

3.2 What the parent provides
----------------------------

For the host, receive, strobe and uplink budgets (42%, 45%, 54% and 50%) to
hold, the parent must provide the following.

- Its part of each path within the budget: for an input, the parent's clock
  arrival, clock-to-output, logic and wire up to the pin, and for an output,
  the wire and logic from the pin and the setup time of its register, each
  at most the budget after the block's mean clock arrival.
- Its registers at the other end of each path clocked at the block's mean
  arrival at its port registers, which the clock tree paths of the Liberty
  views give (section 2.1). Any skew between the parent's registers and the
  block's is taken from the budget.
- Shortest paths that change no input before the block's mean clock arrival
  and that meet the hold time of the parent's registers on the outputs,
  since the least delays are 0 on both sides.
- Inputs driven no weaker than BUFx2_ASAP7_75t_L over a short wire, and
  outputs loaded with at most 4 fF. The Liberty views are written without a
  driving cell on any port, so that the parent's timer counts its own driver
  once.
- test_mode and scan_en at 0 in functional mode, and test_mode steady in
  every mode.

4 Rules for the neighbours
==========================

The block relies on the three rules below, which its neighbours must keep.

+---------------------+---------------------------------------------+--------------------------------------+
| Neighbour           | Rule                                        | Result of a breach                   |
+=====================+=============================================+======================================+
| Receive engine      | Sends no first beat of a relay-descriptor   | The descriptor is held in the parser |
|                     | packet in a cycle in which rx_relay_ready   | with rx_ready low until the relay    |
|                     | is low. rx_relay_ready is high while the    | store has room, which blocks the     |
|                     | relay store has at least 8 free entries.    | configuration packets that would     |
|                     | Every other packet may be sent at any time. | drain it.                            |
+---------------------+---------------------------------------------+--------------------------------------+
| Time-sync block     | Spaces rising edges of slot_strobe at least | A rising edge less than 16 edges     |
|                     | 16 core_clk edges apart, and holds          | after the last accepted one is       |
|                     | slot_index valid at the edge that samples   | ignored, so that slot is lost.       |
|                     | the rising edge (edge 0 of the slot).       |                                      |
+---------------------+---------------------------------------------+--------------------------------------+
| DMA fetch engine    | Takes a command only at an edge where       | A command taken after its withdrawal |
|                     | upN_valid and upN_ready are both high, and  | is a cell that the block sends again |
|                     | lets a slot start withdraw an unaccepted    | later.                               |
|                     | command: upN_valid may fall without a       |                                      |
|                     | transfer from edge 1 of the new slot.       |                                      |
+---------------------+---------------------------------------------+--------------------------------------+

A strobe held high for several cycles counts once. The last transfer of the
old slot can happen at edge 1 of the new slot, and a withdrawn cell stays at
the head of its queue. Each uplink has at most one transfer in any four
consecutive edges (Mattoon-VOQTX interface, section 4.2).

5 Slot-start latency
====================

Latency is counted in core_clk edges, from the edge that samples the rising
edge of slot_strobe (edge 0) to the edge that launches the first upN_valid
of the slot, on every uplink that has cells to send. The bound is 14 edges.
The testbench reports the worst of each run (FIGURE slot_latency). The
design edges are those of the pipeline in the Mattoon-VOQTX specification,
section 6.

+--------------------------------+-------------+----------+-------+
| Case                           | Design edge | Measured | Bound |
+================================+=============+==========+=======+
| Worst over all twelve runs     | 12          | 12       | 14    |
+--------------------------------+-------------+----------+-------+
| Relay first                    | 8 to 10     | 10       | 14    |
+--------------------------------+-------------+----------+-------+
| Direct first                   | 8 to 10     | 10       | 14    |
+--------------------------------+-------------+----------+-------+
| Four first reads on one store  | 11          | 11       | 14    |
+--------------------------------+-------------+----------+-------+
| Spray first                    | 12          | 12       | 14    |
+--------------------------------+-------------+----------+-------+

The relay-first and direct-first cases count every uplink whose first cells
come from that store, so they include slots in which two or three uplinks
read one store. The second and third of those reads launch at edges 9 and
10, which is why both cases reach 10. The worst of 12 is a spray-first
uplink in the spray run. The idle run sends no cell in its six slots, so
it reports 0.

6 Scan
======

Full scan uses 16 chains. They are stitched by location after the first
global placement and stitched again along the clock tree once it is built,
leaf by leaf, so that a shift link crosses between clock leaves at 1,573 of
the 20,984 links (Mattoon-VOQTX specification, section 8.4). Chains 0 to 13
shift on core_clk and chains 14 and 15 on host_clk, chain N from scan_in[N]
to scan_out[N]. No chain mixes clocks, and none ends on the first stage of a
synchronizer. The reset synchronizers are the only flip-flops off the
chains. The chains hold 20,984 flip-flops, the 126 spare flip-flops of
section 8 among them, as listed below.

+------------------------+----------+--------+-------------------+
| Chains                 | Clock    | Length | scan_out inverted |
+========================+==========+========+===================+
| 0 to 13                | core_clk | 1415   | yes               |
+------------------------+----------+--------+-------------------+
| 14, 15                 | host_clk | 587    | yes               |
+------------------------+----------+--------+-------------------+

The ASAP7 scan flip-flop has only an inverted output, so each flip-flop
passes on the inverse of its bit, and a chain of odd length inverts. The
order file voqtx_scan_chains.txt gives each chain's clock, length and inversion,
then every flip-flop from scan_in to scan_out with its position and a 1 where
it holds the inverse of the bit that entered the chain.

In shift mode scan_en and test_mode are 1, and both clocks run at 10 ns
(100 MHz). test_mode opens every clock gate and holds the synchronized
resets released. A load of the longest chain takes 1415 shift cycles.

7 Hand-off views
================

``make handoff RUN_NAME=NAME`` builds every view from a clean checkout into
build/handoff. Each Liberty view is written in a session of its own with one
corner loaded, from constraints/voqtx_view.sdc, which is the functional mode
without a driving cell on any port. The views and what each rests on are
listed below.

+----------------------------------+------------------------------------+------------------------------------+
| File                             | View                               | Rests on                           |
+==================================+====================================+====================================+
| voqtx.gds                        | routed layout, SRAM cells empty    | final layout, the platform's cell  |
|                                  | (section 1.5)                      | layouts                            |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx.lef                        | abstract: pins, cover of M1 to M8, | final layout, technology LEF       |
|                                  | supply pins on M9                  |                                    |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx_SS.lib, voqtx_TT.lib,      | functional-mode timing model at    | final layout, voqtx.spef, the      |
| voqtx_FF.lib                     | 0.63 V 100 C, 0.70 V 25 C and      | corner's cell Liberty, the SRAMs'  |
|                                  | 0.77 V 0 C                         | typical view (estimates at SS and  |
|                                  |                                    | FF)                                |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx.v                          | final netlist without taps, fill   | final layout                       |
|                                  | and decap                          |                                    |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx_physical.v                 | final netlist with taps, fill,     | final layout                       |
|                                  | decap and supply connections       |                                    |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx.spef                       | parasitics, one for every corner   | extraction of the final layout     |
+----------------------------------+------------------------------------+------------------------------------+
| constraints/voqtx_func.sdc,      | SDC of the functional and shift    | constraints/voqtx.sdc              |
| constraints/voqtx_shift.sdc      | modes                              |                                    |
+----------------------------------+------------------------------------+------------------------------------+
| constraints/voqtx.sdc            | SDC of the layout flow, with       | the sign-off command's SDC         |
|                                  | scan_en and test_mode free         | procedures                         |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx_scan_chains.txt            | scan order (section 6)             | scan order of the clock tree stage |
+----------------------------------+------------------------------------+------------------------------------+
| voqtx_manifest.txt               | run, commit and SHA-256 of every   |                                    |
|                                  | other file                         |                                    |
+----------------------------------+------------------------------------+------------------------------------+

Every file but the GDS carries at its head a comment line that names the run
and the commit that made it (``voqtx hand-off, run NAME, commit HASH``), with
``+changes`` after the commit when the tree held uncommitted changes. The
Liberty views also carry it in their ``comment`` attribute, and those of the
slow and fast corners say that their figures through the SRAMs are
estimates. The GDS has no comment record and is the flow's GDS unchanged,
the file that sign-off judges, so the manifest names its run, commit and
checksum.

The ASAP7 platform has one set of extraction rules, and sign-off extracts
ASAP7 with that one set too. The corners therefore differ in the cell
libraries alone, so the one SPEF serves all three, and each Liberty session
reads it.

The SDC files are read from build/handoff as the working folder, because the
mode files source constraints/voqtx.sdc. That file sources the sign-off
command's SDC procedures (/opt/signoff/sdc.tcl), which set the port budgets
against the mean clock arrival at the port registers.

8 Spare cells
=============

The layout carries 1,431 spare cells (1.6% of placed cells) in 43 islands,
so that a small change of the control logic can be made in metal alone on
the base layers of the release (Mattoon-VOQTX specification, section 11).
Every spare is named ``spare_<island>_<kit>_<kind>``, is marked dont_touch,
and appears in both netlists of the hand-off. The spare gates' inputs are
tied to their kit's TIELOx1 and their outputs are open; they have no effect
on function or timing, and draw only their leakage. The spare clock gates'
clock pins load the free clock trunk, which costs clock power in idle as
under load (section 1.4).

Each island's spare flip-flops (126 in all) sit behind a spare clock gate
of their own, on the free tree of core_clk (four of them on host_clk, in
two islands). The
gate's enable is the inverted output of the clock's reset synchronizer, so
the spares load their tied 0 while the block is held in reset and do not
switch afterwards. They are in the scan chains like every other flip-flop,
so the chain lengths of section 6 include them. Equivalence and gate
simulation treat them as registers that drive only scan links.

A parent needs no view of its own for the spares, and must not remove them
when it flattens or optimises the block. A change that uses them is made by
``make eco`` on the release's routed database and signed off with
signoff/voqtx_eco.toml; its netlist, DEF, GDS and SPEF then replace the
release's views.

9 Release 1.3
=============

Release 1.3, commit eae94b0, adds configuration register 3, uplink_off, in
metal alone on the spare cells of release 1.2 (Mattoon-VOQTX specification,
section 12). The figures of this section come from its release run r20,
whose sign-off on the patched layout ended in SIGNOFF PASS. The timing,
power and drop figures of sections 1 to 5 are those of release 1.2; in r20
the worst slacks moved by 1.2 ps at most and the power by 0.0002 mW.
Ports, pins, outline, placement, clock tree and every base layer are those
of release 1.2, so the parent's floorplan, blockages, supply and clock
connections of sections 1 to 4 stay as they are. The views of section 7 are
rebuilt from the patched database by ``make patch-handoff`` into
build/handoff_patch, with the same files, and replace those of release 1.2.

9.1 New register
----------------

The register is written by the receive stream's register-write packet like
the others (Mattoon-VOQTX interface, sections 2.3, 3.1, 3.5 and 3.7).

+--------+------------+-------+-------+-------------------------------------------+
| Number | Register   | Bits  | Reset | Meaning                                   |
+========+============+=======+=======+===========================================+
| 3      | uplink_off | 3:0   | 0     | bit u set takes uplink u out of service:  |
|        |            |       |       | its field counts as not valid in the slot |
|        |            |       |       | decision; bits above 3 are ignored        |
+--------+------------+-------+-------+-------------------------------------------+

9.2 Masks
---------

The masks of release 1.3 against those of release 1.2 are listed below,
from the patch's layer comparison and sign-off's frozen check.

+------------------------------+--------------------------------------------------+
| Masks                        | State                                            |
+==============================+==================================================+
| Base layers, fill included   | unchanged                                        |
+------------------------------+--------------------------------------------------+
| M1, V1, M2, V2, M3, V3, M4   | changed: the patch's 17 new nets, the pins that  |
|                              | 19 routed nets gained or lost, and one           |
|                              | neighbouring net moved on M2 and M3              |
+------------------------------+--------------------------------------------------+
| V4, M5, V5, M6               | changed on four nets: branches removed from the  |
|                              | reset synchronizer's net and the written flag's  |
|                              | net, and two scan links that reach their new     |
|                              | loads over M5 and M6                             |
+------------------------------+--------------------------------------------------+
| V6, M7, V7, M8, V8, M9       | unchanged                                        |
+------------------------------+--------------------------------------------------+

9.3 Spare cells used
--------------------

The patch uses 23 of the 1,431 spare cells, in islands 42 and 18; the other
1,408 stay tied and unused. The cells and their function are listed below.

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

The four spare flip-flops keep their places in the scan chains, so the
chain lengths of section 6 and the scan order file are those of release
1.2. Their clock gates open only on a write of register 3 and in reset, and
the spares stay dont_touch.
