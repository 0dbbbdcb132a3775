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
interface, section 2.1). Every port is registered inside the block. This
document serves head, the 900 MHz grade with the mends of section 11, laid
out in run r24. Sections 2.1, 3.1 and 10 give the grade's clocks and
budgets, and section 11 what head changes against release 2.0 (commit
d4155ae, run r22) with its figures. Where another section gives a figure
of run r21 (release 1.4, commit d508205) or r22, it names that run.

Head is signed off by ``make signoff`` on the build of r24, which ended in
``SIGNOFF PASS voqtx_900: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Every project check passed on the layout of r24.
Release 2.0 was signed off on the build of r22, at d4155ae, with ``--release``
(``SIGNOFF PASS voqtx_900: 29 passed``), and release 1.4 on the build of r21,
at d508205 (``SIGNOFF PASS voqtx: 29 passed``).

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
| Clocks, resets  | west  | M4    | core_clk, core_rst_n, host_clk      | y 50.700 to 50.892  |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Host stream     | west  | M4    | host_desc_data[127:0],              | y 50.988 to 63.468  |
|                 |       |       | host_desc_ready, host_desc_valid,   |                     |
|                 |       |       | host_rst_n                          |                     |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Slot strobe     | north | M5    | slot_index[5:0], slot_strobe        | x 122.892 to 123.468|
+-----------------+-------+-------+-------------------------------------+---------------------+
| Receive stream  | north | M5    | rx_data[63:0], rx_first, rx_last,   | x 134.124 to 140.652|
|                 |       |       | rx_ready, rx_relay_ready, rx_valid  |                     |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 0        | east  | M4    | up0_cmd, up0_ready, up0_valid       | y 96.780 to 106.092 |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 1        | east  | M4    | up1_*                               | y 80.268 to 89.580  |
+-----------------+-------+-------+-------------------------------------+---------------------+
| Uplink 2        | east  | M4    | up2_*                               | y 66.636 to 75.948  |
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
| Rail | Block's share  | r20 (release 1.3)           | r21 (release 1.4)           |
+======+================+=============================+=============================+
| VDD  | 2% at most     | 0.22% (1.55 mV)             | 0.23% (1.58 mV)             |
+------+----------------+-----------------------------+-----------------------------+
| VSS  | 2% at most     | 0.23% (1.63 mV)             | 0.23% (1.58 mV)             |
+------+----------------+-----------------------------+-----------------------------+

Both figures come from the ir check of each run's sign-off. In r21 the worst
drop of both rails lies at the matching table's SRAM on the north edge of
the die (u_match_table.u_sram.u_macro, 110.755, 156.384 um on VDD), where
r20 had it near a leaf buffer of the core_clk tree in the centre.

The power check of the r21 sign-off gives 19.14 mW for the block at the
typical corner on the workload, of which 13.98 mW are in the nine SRAMs,
the assumed 12.3 mW included, and 5.16 mW in the standard cells, as in
release 1.3. The project's idle power check of r21 gives the standard cells
alone, without the SRAMs, at the typical corner, from its own simulation
window. They draw 5.880 mW at full load and 0.774 mW in idle, which is
13.2% of full load against a limit of 15%. In release 1.3 the free clock
trunk ran to every spare clock gate and the ratio stood at 14.98%. The
spare trunks now stand behind root gates that are shut outside reset
(section 8), so the idle clock power fell from 0.537 to 0.441 mW.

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
are read from the Liberty views of r24 at the smallest input transition
(the clock tree path and minimum period of each clock pin). The shortest
period includes the uncertainty and the derates. Release 2.0's figures
(r22) are given beside them in section 11.

+----------+--------------+------------+--------+---------------------+--------------------+
| Clock    | Functional   | Shift      | Corner | Insertion delay,    | Shortest period    |
|          | period       | period     |        | early to late       | inside the block   |
+==========+==============+============+========+=====================+====================+
| core_clk | 1111 ps      | 10 ns      | SS     | 221 to 375 ps       | 1098 ps (estimate) |
|          | (900 MHz)    |            +--------+---------------------+--------------------+
|          |              |            | TT     | 160 to 281 ps       | 848 ps             |
|          |              |            +--------+---------------------+--------------------+
|          |              |            | FF     | 126 to 231 ps       | 711 ps (estimate)  |
+----------+--------------+------------+--------+---------------------+--------------------+
| host_clk | 1666 ps      | 10 ns      | SS     | 143 to 162 ps       | 610 ps (estimate)  |
|          | (600 MHz)    |            +--------+---------------------+--------------------+
|          |              |            | TT     | 106 to 122 ps       | 426 ps             |
|          |              |            +--------+---------------------+--------------------+
|          |              |            | FF     | 84 to 101 ps        | 328 ps (estimate)  |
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
drives the clock ports harder loses less. Sign-off of r21 reads a worst
hold slack of 8.2 ps, at the fast corner. The flat hold check of r21
repeats the measurement at every corner and in both modes, with each clock
port driven by a BUFx16f 10 um away, a BUFx12f 30 um away or the weak BUFx4
60 um away. The worst hold stays at 8.16 ps at FF in every parent. Of the
paths with less than 30 ps of hold, those from registers read the same
within 0.1 ps, and those from input ports read up to 3.58 ps worse at FF
and 3.88 ps at TT behind the weak leaf.

2.2 SRAM clocks
---------------

Each SRAM's clock pin is driven by a buffer of its own, fed by the gate of
its bank pair (ICGx4). Each gate takes its clock through a tap buffer
(BUFx8) beside the driver of a core_clk trunk net, so that the trunk sees
one pin and not the wire to the macros, with up to three delay cells
(BUFx4) ahead of the tap. The trunk net and the delay cells are chosen on
global routes of the built tree with the extraction rules, so that the
macros arrive near a target at SS: 320 ps for the descriptor stores, close
to their registers, and 260 ps for the matching table, whose read is used
in the cycle it is made (Mattoon-VOQTX specification, section 8.2). In r21
none of the five gates needed a delay cell. The routed arrival must lie
within 40 ps early to 20 ps late of the target for the stores, and within
20 ps either way for the matching table. The table below gives the arrival
at each macro's clock pin, late at SS and early at FF, the worst setup
slack of its address (with chip enable), write (data and write enable) and
read paths at SS and FF, and the worst hold at its inputs at FF, from the
final layout of r21 with sign-off's parasitics. Store reads have two
cycles.

+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| SRAM                             | Target  | Arrival (ps)  | Address       | Write         | Read          | Hold    |
|                                  | at SS   | SS, FF        | setup (ps)    | setup (ps)    | setup (ps)    | FF (ps) |
|                                  |         |               | SS, FF        | SS, FF        | SS, FF        |         |
+==================================+=========+===============+===============+===============+===============+=========+
| u_match_table.u_sram.u_macro     | 260 ps  | 269.0, 133.5  | 539.9, 831.3  | 579.6, 852.0  | 16.6, 491.2   | 51.5    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b0_hi.u_macro    | 320 ps  | 318.6, 160.9  | 146.7, 593.3  | 274.2, 650.9  | 908.9, 945.8  | 30.5    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b0_lo.u_macro    | 320 ps  | 300.6, 145.6  | 135.8, 583.1  | 265.7, 643.2  | 929.4, 963.9  | 40.7    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b1_hi.u_macro    | 320 ps  | 315.3, 158.2  | 134.0, 586.7  | 247.5, 627.5  | 909.7, 947.9  | 23.8    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_relay_store.u_b1_lo.u_macro    | 320 ps  | 305.1, 147.5  | 130.0, 580.9  | 243.9, 622.1  | 922.2, 962.1  | 31.2    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b0_hi.u_macro      | 320 ps  | 320.8, 166.5  | 407.3, 768.3  | 418.4, 785.2  | 850.6, 926.4  | 49.9    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b0_lo.u_macro      | 320 ps  | 317.8, 163.9  | 414.6, 775.1  | 465.6, 803.8  | 856.2, 924.0  | 29.1    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b1_hi.u_macro      | 320 ps  | 321.9, 167.2  | 379.6, 753.1  | 419.1, 784.0  | 847.0, 925.0  | 49.2    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+
| u_voq_store.u_b1_lo.u_macro      | 320 ps  | 318.6, 164.2  | 387.5, 760.7  | 437.7, 791.3  | 854.9, 923.6  | 30.1    |
+----------------------------------+---------+---------------+---------------+---------------+---------------+---------+

Every macro lies within its window. The stores arrive between 300.6 and
321.9 ps, from 19.4 ps early to 1.9 ps late, and the matching table at
269.0 ps, 9.0 ps late. The least address setup of a store at SS is 130.0 ps
(u_relay_store.u_b1_lo.u_macro) and the least input hold at FF 23.8 ps
(u_relay_store.u_b1_hi.u_macro). The matching table's read at SS keeps
16.6 ps here, and that read into the slot decision is sign-off's worst setup
path at SS (+29.2 ps). In release 1.3 u_relay_store.u_b0_lo.u_macro arrived
45.7 ps early and missed its window. In release 1.0 the stores were clocked
at 440 to 510 ps at SS, one gate and one buffer after their registers, and
730 hold buffers stood on their pins.

2.3 Crossings
-------------

No port path crosses between the clocks. Inside the block the only crossings
are the host FIFO's Gray write and read pointers, each through a two-stage
synchronizer, and the FIFO words, which the core side takes only once the
synchronized write pointer shows them. The raw resets enter each domain
through a reset synchronizer. Each crossing is bounded to one core_clk
period (1.111 ns) without a hold check (Mattoon-VOQTX specification, section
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
4 fF. The budgets of release 2.0, the 900 MHz grade, are listed below; the
core-side budgets keep the share of the core period that they had in
release 1.4 (560, 680, 625 and 500 ps at 1250 ps).

+----------------+----------------------------------+-----------+-----------+-------+
| Interface      | Ports                            | Clock     | Budget    | Share |
+================+==================================+===========+===========+=======+
| Host stream    | host_desc_valid, host_desc_data, | host_clk  | 700 ps    | 42%   |
|                | host_desc_ready                  |           |           |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Receive stream | rx_valid, rx_data, rx_first,     | core_clk  | 500 ps    | 45%   |
|                | rx_last, rx_ready,               |           |           |       |
|                | rx_relay_ready                   |           |           |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Slot strobe    | slot_strobe, slot_index          | core_clk  | 600 ps    | 54%   |
+----------------+----------------------------------+-----------+-----------+-------+
| Uplinks        | upN_valid, upN_cmd, upN_ready    | core_clk  | 556 ps    | 50%   |
+----------------+----------------------------------+-----------+-----------+-------+
| Scan           | scan_in, scan_out, scan_en       | core_clk  | 444 ps    | 40%   |
|                | (chains 0 to 13, scan_en)        |           | (func),   |       |
|                |                                  |           | 4 ns      |       |
|                |                                  |           | (shift)   |       |
+----------------+----------------------------------+-----------+-----------+-------+
| Scan           | scan_in, scan_out, scan_en       | host_clk  | 444 ps    | 27%   |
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
leaf by leaf, so that in r24 a shift link crosses between clock leaves at
1,885 of the 21,019 links (Mattoon-VOQTX specification, section 8.4).
Chains 0 to 13 shift on core_clk and chains 14 and 15 on host_clk, chain N
from scan_in[N] to scan_out[N]. No chain mixes clocks, and none ends on the
first stage of a synchronizer. The reset synchronizers are the only
flip-flops off the chains. In r24 the chains hold 21,019 flip-flops, the
140 spare flip-flops among them, as listed below.

+------------------------+----------+--------+-------------------+
| Chains                 | Clock    | Length | scan_out inverted |
+========================+==========+========+===================+
| 2, 5, 7, 9 to 11       | core_clk | 1418   | no                |
+------------------------+----------+--------+-------------------+
| 0, 1, 3, 4, 6, 8, 12,  | core_clk | 1417   | yes               |
| 13                     |          |        |                   |
+------------------------+----------+--------+-------------------+
| 14                     | host_clk | 588    | no                |
+------------------------+----------+--------+-------------------+
| 15                     | host_clk | 587    | yes               |
+------------------------+----------+--------+-------------------+

The ASAP7 scan flip-flop has only an inverted output, so each flip-flop
passes on the inverse of its bit, and a chain of odd length inverts. The
order file voqtx_scan_chains.txt gives each chain's clock, length and inversion,
then every flip-flop from scan_in to scan_out with its position and a 1 where
it holds the inverse of the bit that entered the chain.

In shift mode scan_en and test_mode are 1, and both clocks run at 10 ns
(100 MHz). test_mode opens every clock gate and holds the synchronized
resets released. In r24 a load of the longest chain takes 1418 shift
cycles.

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

The layout carries 1,644 spare cells (1.78% of placed cells), so that a
small change of the control logic can be made in metal alone on the base
layers of the release (Mattoon-VOQTX specification, section 11). Island
spares are named ``spare_<island>_<kit>_<kind>`` and those of the root gates
``spare_root_<quarter>_<clock>_<kind>``. Every spare is marked dont_touch
and appears in both netlists of the hand-off. The spare report of r21 counts
them as listed below.

+------------------------------------------------+-------+---------------------------+
| Spares                                         | Count | Cells                     |
+================================================+=======+===========================+
| Kits of 22 cells, in 48 islands                | 69    | 1,518                     |
+------------------------------------------------+-------+---------------------------+
| Island gates (ICGx2 and enable OR2x2)          | 53    | 106                       |
+------------------------------------------------+-------+---------------------------+
| Root gates (ICGx4, enable OR2x2, TIELOx1 and   | 5     | 20                        |
| TIEHIx1)                                       |       |                           |
+------------------------------------------------+-------+---------------------------+
| All spares                                     |       | 1,644 of 92,598 placed    |
|                                                |       | cells, 190.3 um2          |
+------------------------------------------------+-------+---------------------------+

Of the 48 islands, 28 have one kit, 19 two and one three. The kits hold 138
spare flip-flops, 131 on core_clk and 7 on host_clk. An island has a gate
for core_clk and, where host registers make a quarter or more of those it
serves (5 islands), one for host_clk. The island gates of each quarter of
the die take their clock from the root gate of that quarter and clock, so
the root gates are the only spare sinks on the clock tree. Quarter 0 is the
south-west of the core, 1 the south-east, 2 the north-west and 3 the
north-east. The root gates are listed below.

+-----------------------------+---------+----------+--------------+------------------+
| Root gate                   | Quarter | Clock    | Island gates | Spare flip-flops |
+=============================+=========+==========+==============+==================+
| spare_root_0_core_clk_gate  | 0       | core_clk | 18           | 47               |
+-----------------------------+---------+----------+--------------+------------------+
| spare_root_0_host_clk_gate  | 0       | host_clk | 5            | 7                |
+-----------------------------+---------+----------+--------------+------------------+
| spare_root_1_core_clk_gate  | 1       | core_clk | 8            | 18               |
+-----------------------------+---------+----------+--------------+------------------+
| spare_root_2_core_clk_gate  | 2       | core_clk | 11           | 40               |
+-----------------------------+---------+----------+--------------+------------------+
| spare_root_3_core_clk_gate  | 3       | core_clk | 11           | 26               |
+-----------------------------+---------+----------+--------------+------------------+

The spare trunk behind each root gate was built after the registers' tree,
with every gate and flip-flop in place, and each root gate stands beside the
driver of the trunk net that brings its spare flip-flops' mean arrival
nearest that of the clock's other registers. Using a spare therefore
changes no clock wire.

Every spare gate, root or island, has an enable of its own, an OR2x2 beside
it. Input A is the inverted output of its clock's reset synchronizer, which
is high only while the block is held in reset. Input B is a tie-low: the
kit's at an island gate, and the root's own TIELOx1 at a root gate. Every
TIEHIx1 drives a net of its own (``spare_<island>_<kit>_high``,
``spare_root_<quarter>_<clock>_high``) with no load yet, so a patch only
adds loads to it. The gates are therefore open only in reset. The spare
flip-flops load their tied 0 there and stay still after it, and neither the
spare trunks nor the island gates switch in idle or under load. The other
spare gates' inputs are tied to their kit's TIELOx1 and their outputs are
open, so they have no effect on function or timing and draw only their
leakage.

The spare flip-flops are in the scan chains like every other flip-flop,
each after the nearest other flip-flop of its clock, so the chain lengths
of section 6 include them. Their gates' test enable is test_mode, so they
shift in shift mode. Equivalence and gate simulation treat them as
registers that drive only scan links. Those links are short, but 10 of the
138 spare QN nets of r21 still have wire above M4, as listed below.

+--------------------------+-------------------+
| Spare flip-flop (QN net) | Wire above M4     |
+==========================+===================+
| spare_00_1_flop_0        | M5, M6, M7        |
+--------------------------+-------------------+
| spare_01_1_flop_1        | M5                |
+--------------------------+-------------------+
| spare_08_1_flop_1        | M5, M6            |
+--------------------------+-------------------+
| spare_09_0_flop_1        | M5                |
+--------------------------+-------------------+
| spare_15_1_flop_1        | M5                |
+--------------------------+-------------------+
| spare_19_0_flop_1        | M5, M6            |
+--------------------------+-------------------+
| spare_23_1_flop_1        | M5, M6, M7        |
+--------------------------+-------------------+
| spare_26_1_flop_1        | M5                |
+--------------------------+-------------------+
| spare_39_0_flop_1        | M5, M6, M7        |
+--------------------------+-------------------+
| spare_40_0_flop_1        | M5                |
+--------------------------+-------------------+

A patch that uses a spare flip-flop moves input B of two ORs. The island
gate's OR takes the enable of the register group that the spare joins, or
the kit's tie-high net for a register that runs on every edge, and the OR
of its quarter's root gate takes the root's tie-high net. Both ORs stand
beside their gates, so the change stays in M1 to M3 around them, and the
reset net keeps its wire. A patch that takes Q from one of the ten
flip-flops above routes its QN net again, and so also changes the layers
above M4 that the net reaches.

An open root gate sets the spare trunk of its quarter going on every edge,
in idle as under load. On a rehearsal of the same layout with the root gate
of quarter 3 and the gate of island 45 open (section 9.3), the project's
idle power check read 0.839 mW in idle, against 0.774 mW with every spare
gate shut, which took the idle ratio from 13.2% to 14.1% (limit 15%).

A parent needs no view of its own for the spares, and must not remove them
when it flattens or optimises the block. A change that uses them is made by
``make eco`` on the release's routed database and signed off with
signoff/voqtx_eco.toml; its netlist, DEF, GDS and SPEF then replace the
release's views.

9 Release 1.4
=============

Release 1.4, commit d508205, lays out the RTL of release 1.3 anew on a new
set of base-layer masks. The clock tree is built on its own aims, without
the data paths, with leaves of 32 sinks at most within 50 um and a skew
limit of 65 ps, and the SRAM clocks are set on global routes through tap
buffers and delay cells (Mattoon-VOQTX specification, sections 8.1 and
8.2). The spares follow the plan of section 8. Ports, pin order, outline,
clocks, modes and interface are those of release 1.3, and so are the
blockage rules and the supply pins of sections 1.3 and 1.4.

The pins keep their edges, layers and order, but pin placement put 251 of
them at other places than in release 1.3. The west group of clocks, resets
and host stream lies 8.064 um further north, the slot strobe 0.576 um
further west and uplink 1 0.288 um further south, and 12 scan_out pins
moved by 0.096 to 4.032 um along the south edge. The spans of section 1.2
and the abstract are those of release 1.4, and the parent's wires to these
pins must follow them.

The views of section 7 are rebuilt by ``make handoff`` from the database of
release 1.4 into build/handoff, with the same files, and replace those of
release 1.3. The figures of sections 1 to 8 come from the release run r21.
Its main figures are compared below with those of r20, the release run of
release 1.3.

+--------------------------------------+----------------------------+----------------------------+
| Figure (sign-off unless named)       | r20 (release 1.3)          | r21 (release 1.4)          |
+======================================+============================+============================+
| Sign-off verdict                     | SIGNOFF PASS               | SIGNOFF PASS (``--release``|
|                                      |                            | at d508205 on the build of |
|                                      |                            | r21)                       |
+--------------------------------------+----------------------------+----------------------------+
| Setup, func SS / TT / FF             | +50.8 / +274.9 / +352.6 ps | +29.2 / +277.3 / +346.5 ps |
+--------------------------------------+----------------------------+----------------------------+
| Setup, shift SS                      | +859.4 ps                  | +880.9 ps                  |
+--------------------------------------+----------------------------+----------------------------+
| Hold, SS / TT / FF                   | +20.9 / +11.8 / +7.2 ps    | +18.5 / +13.8 / +8.2 ps    |
+--------------------------------------+----------------------------+----------------------------+
| Block power, standard cells (TT,     | 19.140, 5.164 mW           | 19.138, 5.161 mW           |
| workload)                            |                            |                            |
+--------------------------------------+----------------------------+----------------------------+
| Static drop, VDD / VSS               | 0.22 / 0.23 %              | 0.23 / 0.23 %              |
+--------------------------------------+----------------------------+----------------------------+
| Idle ratio (own check)               | 14.98% (0.879 of 5.868 mW) | 13.2% (0.774 of 5.880 mW)  |
+--------------------------------------+----------------------------+----------------------------+
| SRAM clock window (own check)        | one macro 45.7 ps early    | every macro within         |
+--------------------------------------+----------------------------+----------------------------+
| Placed cells, cell area              | 91,521, 15,603 um2         | 92,598, 15,762 um2         |
+--------------------------------------+----------------------------+----------------------------+
| Spare cells (own count)              | 1,431, 23 used             | 1,644, none used           |
+--------------------------------------+----------------------------+----------------------------+
| Scan flip-flops                      | 20,984                     | 21,000                     |
+--------------------------------------+----------------------------+----------------------------+

9.1 Register 3
--------------

Configuration register 3, uplink_off, which release 1.3 made in metal on
the spare cells of release 1.2, is ordinary logic in release 1.4,
synthesized with the other configuration registers from the same RTL. It is
written by the receive stream's register-write packet like the others
(Mattoon-VOQTX interface, sections 2.3, 3.1, 3.5 and 3.7), and its function
is unchanged. No spare cell is in use: the spare report of r21 counts none.

+--------+------------+-------+-------+-------------------------------------------+
| Number | Register   | Bits  | Reset | Meaning                                   |
+========+============+=======+=======+===========================================+
| 3      | uplink_off | 3:0   | 0     | bit u set takes uplink u out of service:  |
|        |            |       |       | its field counts as not valid in the slot |
|        |            |       |       | decision; bits above 3 are ignored        |
+--------+------------+-------+-------+-------------------------------------------+

9.2 Masks
---------

The masks of release 1.4 against those of release 1.3 are listed below,
from the final DEFs of r21 and r20.

+------------------------------+--------------------------------------------------+
| Masks                        | State                                            |
+==============================+==================================================+
| Base layers, fill included   | changed: placement, clock tree and spares laid   |
|                              | out anew                                         |
+------------------------------+--------------------------------------------------+
| M1 to M7, V1 to V6           | changed: every signal net routed anew            |
+------------------------------+--------------------------------------------------+
| V7, M8, V8, M9               | the same shapes: they carry only the supply      |
|                              | grid, which is drawn as in release 1.3           |
+------------------------------+--------------------------------------------------+

9.3 Metal-only rehearsal
------------------------

The ECO stage was rehearsed on the layout of release 1.4 with a patch that
keeps the function and uses a spare flip-flop as a real change would. The
parser's head_valid register moves to spare_45_0_flop_0, 4 um away, which
takes the register's D and its three logic loads, while the register keeps
only its scan links. The OR of island 45's gate and the OR of quarter 3's
root gate take their tie-high nets. The results are listed below.

+---------------------------------------------+------------------------------------+
| Check                                       | Result                             |
+=============================================+====================================+
| Equivalence of the patched netlist with the | equivalent (exit status 0)         |
| base, before routing                        |                                    |
+---------------------------------------------+------------------------------------+
| Cells added, removed, moved or resized      | 0, 0, 0, 0                         |
+---------------------------------------------+------------------------------------+
| Nets routed again                           | 7                                  |
+---------------------------------------------+------------------------------------+
| Masks changed                               | M1, V1, M2, V2, M3                 |
+---------------------------------------------+------------------------------------+
| Masks held                                  | V4 and every mask above it         |
+---------------------------------------------+------------------------------------+
| Idle ratio (project check), one quarter     | 14.1% (0.839 of 5.945 mW)          |
| open                                        |                                    |
+---------------------------------------------+------------------------------------+

V3 and M4 did not change either. The rehearsal was signed off with the
patch's configuration: ``SIGNOFF PASS voqtx_eco: 29 passed``, with frozen
17 of 17, setup +29.2 ps and hold +8.2 ps as in the release, and 5.23 mW of
standard-cell power at the workload against 5.16 mW, the cost of the open
quarter (run records, record 2.32).

A second rehearsal moves the parser's uplink_off[0], which loads only on a
write of register 3, to the same spare flip-flop, with island 45's OR on
the enable of the parser's uplink_off clock gate, so that the island gate
opens only on that write and in reset; the root gate of quarter 3 takes
its tie-high. Its proof passed, no cell was added, removed, moved or
resized, M1 to M4 and V1 to V3 changed on 7 nets (M4 and V3 on the
register's D net and its old output, which reach the spare), V4 and every
mask above were held, the spare report passed with the used spares, and
the idle ratio was 14.1%. It was signed off with the patch's configuration (SIGNOFF PASS voqtx_eco, 30
checks; run records, record 2.33).

10 Release 2.0, the 900 MHz grade
=================================

Release 2.0, commit d4155ae, is the 900 MHz speed grade of the block:
core_clk at 1.111 ns at SS, 0.63 V, 100 C, with the 5% OCV and the
uncertainties of release 1.4. It drops into the parent in place of
release 1.4. The outline, the ports, their edges and order, the modes, the
nine macros, NUM_VOQ = 48 and the interface at the cycle level are
unchanged (Mattoon-VOQTX interface); an uplink's rate is 115.2 Gb/s at 900
MHz, against 102.4 Gb/s at 800 MHz. The RTL is that of release 1.4, laid
out anew at the grade's clock on a new set of masks, and the views of
section 7 are rebuilt from the database of r22.

10.1 What the parent changes
----------------------------

- Clock core_clk at 1111 ps, and the core-side budgets of section 3.1
  (rx 500 ps, slot 600 ps, uplinks 556 ps, scan 444 ps in functional
  mode); host_clk and its 700 ps stay. The crossings and raw resets are
  bounded to one core period, 1.111 ns.
- The timing views, abstract, netlists, SPEF and SDC of r22 (section 7),
  whose clock tree paths are given in section 11.3.
- The pins keep their edges, layers and order. Pin placement put 348 of
  them at other places than in release 1.4: the west group of clocks,
  resets and host stream lies 12.000 um further south, the slot strobe
  1.920 um further west, uplink 1 0.192 um and uplink 2 0.288 um further
  north, and 11 scan_out pins moved by -5.472 to +3.744 um along the south
  edge. The parent's wires to these pins must follow the abstract of r22.
- SRAM power for the IR check is scaled by the clock: 1.69 mW for each
  fakeram_256x64 and 0.34 mW for the fakeram7_64x28 (1.5 and 0.3 mW at 800
  MHz), which stay estimates.

10.2 Figures
------------

The main figures of r22 are compared below with those of r21, the release
run of release 1.4.

+--------------------------------------+----------------------------+----------------------------+
| Figure (sign-off unless named)       | r21 (release 1.4, 800 MHz) | r22 (release 2.0, 900 MHz) |
+======================================+============================+============================+
| Sign-off verdict                     | SIGNOFF PASS (``--release``| SIGNOFF PASS (``--release``|
|                                      | at d508205)                | at d4155ae)                |
+--------------------------------------+----------------------------+----------------------------+
| Setup, func SS / TT / FF             | +29.2 / +277.3 / +346.5 ps | +36.3 / +245.6 / +308.7 ps |
+--------------------------------------+----------------------------+----------------------------+
| Setup, shift SS                      | +880.9 ps                  | +732.2 ps                  |
+--------------------------------------+----------------------------+----------------------------+
| Hold, SS / TT / FF                   | +18.5 / +13.8 / +8.2 ps    | +15.5 / +11.1 / +6.4 ps    |
+--------------------------------------+----------------------------+----------------------------+
| Hold flat in a parent, worst         | 8.16 ps at FF              | 6.38 ps at FF              |
+--------------------------------------+----------------------------+----------------------------+
| Block power, standard cells (TT,     | 19.138, 5.161 mW           | 21.953, 6.309 mW           |
| workload)                            |                            |                            |
+--------------------------------------+----------------------------+----------------------------+
| Static drop, VDD / VSS               | 0.23 / 0.23 %              | 0.27 / 0.31 %              |
+--------------------------------------+----------------------------+----------------------------+
| Idle ratio (own check)               | 13.2% (0.774 of 5.880 mW)  | 13.9% (1.003 of 7.207 mW)  |
+--------------------------------------+----------------------------+----------------------------+
| SRAM clock window (own check)        | every macro within         | every macro within         |
+--------------------------------------+----------------------------+----------------------------+
| Placed cells, cell area              | 92,598, 15,762 um2         | 98,495, 16,349 um2         |
+--------------------------------------+----------------------------+----------------------------+
| SLVT share (own check)               | 7.51%                      | 10.67%                     |
+--------------------------------------+----------------------------+----------------------------+
| Spare cells (own count)              | 1,644, none used           | 1,666, none used           |
+--------------------------------------+----------------------------+----------------------------+
| Scan flip-flops                      | 21,000                     | 21,002                     |
+--------------------------------------+----------------------------+----------------------------+

10.3 Masks
----------

The masks of release 2.0 against those of release 1.4 are listed below,
from the final DEFs of r22 and r21 (the ECO stage's layer comparison).

+------------------------------+--------------------------------------------------+
| Masks                        | State                                            |
+==============================+==================================================+
| Base layers, fill included   | changed: placement, clock tree and spares laid   |
|                              | out anew                                         |
+------------------------------+--------------------------------------------------+
| M1 to M7, V1 to V6           | changed: every signal net routed anew            |
+------------------------------+--------------------------------------------------+
| V7, M8, V8, M9               | the same shapes: they carry only the supply      |
|                              | grid, which is drawn as in release 1.4           |
+------------------------------+--------------------------------------------------+

10.4 SRAM clocks
----------------

The SRAM clocks keep the targets and windows of section 2.2. On the layout
of r22 the registers of core_clk are clocked at 428 to 470 ps at SS, so the
stores are clocked 110 to 170 ps and the matching table 160 to 210 ps
before them; every macro lies within its window. Arrivals and slacks on
sign-off's parasitics (``make sram-clocks`` of r22) are listed below.

+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| SRAM                          | Clock | Clock | Address      | Write setup  | Read setup   | Input  |
|                               | SS    | FF    | setup SS/FF  | SS/FF        | SS/FF        | hold FF|
+===============================+=======+=======+==============+==============+==============+========+
| u_match_table.u_sram.u_macro  | 268.5 | 137.5 | 414.3/701.2  | 394.0/690.1  | 66.7/416.1   | 88.4   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_relay_store.u_b0_hi.u_macro | 324.8 | 165.7 | 129.0/507.4  | 196.2/550.6  | 720.5/776.8  | 40.9   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_relay_store.u_b0_lo.u_macro | 309.9 | 153.4 | 121.2/501.3  | 188.8/543.5  | 740.6/793.4  | 57.6   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_relay_store.u_b1_hi.u_macro | 327.0 | 167.6 | 125.4/504.5  | 180.6/535.2  | 715.7/774.7  | 37.4   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_relay_store.u_b1_lo.u_macro | 319.1 | 158.0 | 126.0/502.4  | 182.7/534.7  | 729.0/786.6  | 46.9   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_voq_store.u_b0_hi.u_macro   | 316.2 | 163.3 | 409.6/688.6  | 381.1/695.7  | 740.9/791.9  | 78.5   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_voq_store.u_b0_lo.u_macro   | 312.9 | 160.3 | 425.8/702.8  | 441.9/717.8  | 713.4/780.1  | 69.9   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_voq_store.u_b1_hi.u_macro   | 323.8 | 167.5 | 429.3/692.3  | 388.0/700.1  | 731.6/786.8  | 73.8   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+
| u_voq_store.u_b1_lo.u_macro   | 319.0 | 163.4 | 436.5/699.5  | 446.5/730.8  | 706.9/776.7  | 67.6   |
+-------------------------------+-------+-------+--------------+--------------+--------------+--------+

All times are in ps. The table's read at SS, 66.7 ps, is the tightest of
its paths; the stores' address setup at SS keeps at least 121.2 ps.

10.5 Metal-only rehearsal
-------------------------

The ECO stage was rehearsed at 900 MHz on the layout of release 2.0 with a
patch that keeps the function. The parser's head_valid register moves to
spare_24_0_flop_0, 6 um away, which takes the register's D and its two
logic loads, while the register keeps only its scan links. The OR of
island 24's gate and the OR of quarter 2's root gate take their tie-high
nets. The results are listed below.

+---------------------------------------------+------------------------------------+
| Check                                       | Result                             |
+=============================================+====================================+
| Equivalence of the patched netlist with the | equivalent (exit status 0)         |
| base, before routing                        |                                    |
+---------------------------------------------+------------------------------------+
| Cells added, removed, moved or resized      | 0, 0, 0, 0                         |
+---------------------------------------------+------------------------------------+
| Nets routed again                           | 7                                  |
+---------------------------------------------+------------------------------------+
| Masks changed                               | M1, V1, M2, V2, M3                 |
+---------------------------------------------+------------------------------------+
| Masks held                                  | V4 and every mask above it         |
+---------------------------------------------+------------------------------------+
| Idle ratio (project check), one quarter     | 14.7% (1.072 of 7.276 mW)          |
| open                                        |                                    |
+---------------------------------------------+------------------------------------+
| Sign-off with the grade's patch             | no verdict: 24 checks passed       |
|                                             | (frozen 17 of 17), then stopped by |
|                                             | memory before its audits           |
| configuration                               |                                    |
+---------------------------------------------+------------------------------------+

11 Head, run r24
================

Head mends release 2.0 at two port rules and two guarantees, and is laid out
anew at 900 MHz (run r24). The outline, the ports, their edges and layers,
the modes, the nine macros, NUM_VOQ = 48, the clocks, the port budgets and
the macro power of section 10 are unchanged.

11.1 What the parent sees
-------------------------

- No spray command for a peer is launched from edge w + 2 after an offer
  of 0 for that peer whose last beat is at edge w. A command launched by
  edge w + 1 is not withdrawn and may still be accepted, and the credit
  then stays at 0 (Mattoon-VOQTX interface, section 5).
- A busy uplink issues one command every four edges across descriptor
  and source boundaries, also with four uplinks reading one store, after a
  slot start whose first reads went to both stores, and while appends take
  entries from the free lists (Mattoon-VOQTX specification, section 2.3).
  The first command of a slot keeps the edges of interface section 4.2.
- An append waits only while the bank that it may take has no free entry,
  or while four or more freed entries wait for the link array's write
  port and it does not take the first of them (interface, section 4.3). It
  no longer waits for a free list to learn its next entry.
- The constraints bound each branch from core_rst_n or host_rst_n to the
  host FIFO's two reset synchronizers to 250 ps, so the two sides see a
  fall at most 250 ps apart (specification, section 4.5). The SDC of
  section 7 carries the bound.
- The timing views, abstract, netlists, SPEF and SDC are those of r24, whose
  clock tree paths are given in section 2.1. Pin placement put 349 pins at
  other places than in release 2.0, each on its edge and layer: the west
  group of clocks, resets and host stream lies 1.632 um further north,
  uplink 1 0.192 um and uplink 2 0.384 um further south, slot_strobe and
  slot_index 3.264 um further east, and 12 scan pins moved by -14.016 to
  +7.680 um along the south edge, where chain 12 now has scan_out west of
  scan_in within its slice, as chain 13 had. The parent's wires to these
  pins must follow the abstract of r24.

11.2 Masks
----------

Every base layer and M1 to M7 with V1 to V6 are laid out anew, since the
netlist changed. V7, M8, V8 and M9 carry only the supply grid, whose wires
in the final DEF of r24 are those of release 2.0 line for line.

11.3 Figures
------------

The main figures of r24 are compared below with those of r22, the release
run of release 2.0.

+--------------------------------------+----------------------------+----------------------------+
| Figure (sign-off unless named)       | r22 (release 2.0)          | r24 (head)                 |
+======================================+============================+============================+
| Sign-off verdict                     | SIGNOFF PASS               | SIGNOFF PASS (``--record`` |
|                                      | (``--release`` at d4155ae) | at a05d0e7)                |
+--------------------------------------+----------------------------+----------------------------+
| Setup, func SS / TT / FF             | +36.3 / +245.6 / +308.7 ps | +28.8 / +190.8 / +207.2 ps |
+--------------------------------------+----------------------------+----------------------------+
| Setup, shift SS                      | +732.2 ps                  | +161.7 ps                  |
+--------------------------------------+----------------------------+----------------------------+
| Hold, SS / TT / FF                   | +15.5 / +11.1 / +6.4 ps    | +19.1 / +11.5 / +6.6 ps    |
+--------------------------------------+----------------------------+----------------------------+
| Hold flat in a parent, worst         | 6.38 ps at FF              | 6.56 ps at FF              |
+--------------------------------------+----------------------------+----------------------------+
| core_clk insertion, SS (Liberty)     | 216 to 416 ps              | 221 to 375 ps              |
+--------------------------------------+----------------------------+----------------------------+
| Shortest core_clk period, SS         | 1079 ps (estimate)         | 1098 ps (estimate)         |
+--------------------------------------+----------------------------+----------------------------+
| Block power, standard cells (TT,     | 21.953, 6.309 mW           | 21.80, 6.15 mW             |
| workload)                            |                            |                            |
+--------------------------------------+----------------------------+----------------------------+
| Static drop, VDD / VSS               | 0.27 / 0.31 %              | 0.28 / 0.27 %              |
+--------------------------------------+----------------------------+----------------------------+
| Idle ratio (own check)               | 13.9% (1.003 of 7.207 mW)  | 13.3% (0.911 of 6.872 mW)  |
+--------------------------------------+----------------------------+----------------------------+
| SRAM clocks at SS (own check)        | stores 309.9 to 327.0 ps,  | stores 304.0 to 330.5 ps,  |
|                                      | table 268.5 ps             | table 264.5 ps             |
+--------------------------------------+----------------------------+----------------------------+
| Table read / store address setup, SS | 66.7 / 121.2 ps or more    | 19.1 / 101.4 ps or more    |
+--------------------------------------+----------------------------+----------------------------+
| Placed cells, cell area              | 98,495, 16,349 um2         | 101,330, 16,887 um2        |
+--------------------------------------+----------------------------+----------------------------+
| SLVT share (own check)               | 10.67%                     | 11.33%                     |
+--------------------------------------+----------------------------+----------------------------+
| Spare cells (own count)              | 1,666, none used           | 1,666, none used           |
+--------------------------------------+----------------------------+----------------------------+
| Scan flip-flops                      | 21,002                     | 21,019                     |
+--------------------------------------+----------------------------+----------------------------+

The setup figures of r24 at TT and FF in functional mode and at SS in
shift mode are those of the 250 ps bound on the FIFO's reset branches.
The SRAM arrivals and slacks of each macro on r24 are those of ``make
sram-clocks`` on sign-off's parasitics; every macro lies within its
window. The table's read keeps 19.1 ps of setup at SS there, and
sign-off's worst path of the grade, from the table's read to the spray
places, keeps +28.8 ps.
