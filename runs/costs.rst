.. ----------------------------------------------------------------------------
.. costs.rst : cells and power of the release 1.0 layout
.. ----------------------------------------------------------------------------

==============================
Cost breakdown of release 1.0
==============================

Release 1.0 is the layout of run r10, built from commit da34054. It is a
flat ASAP7 block at 800 MHz with 81,650 synthesized standard cells and nine
SRAM macros, for which sign-off counts 97,396 placed cells and 20.72 mW at
TT on the workload. Every figure in this record is from r10 (commit
da34054). Section 5 lists what was read.

1 Cells added by the layout
===========================

1.1 What placed_cells counts
----------------------------

Sign-off counts the row cells that have a signal pin. Fill, decap and tap
cells have none, and the macros are not row cells, so none of them is among
the 97,396. The final DEF of r10 holds 220,362 instances, counted as
follows:

.. code-block:: text

    97,396  placed cells (signal pins, 82 tie cells included)
  +      9  SRAM macros
  +  5,145  tap cells (1,999 taps, 3,146 end caps)
  +117,812  fill and decap cells (DECAP 67,670, FILLER 50,142)
  = 220,362

    81,650  synthesized cells (81,659 instances less the 9 macros)
  + 16,322  cells added by the layout
  -    576  synthesized cells removed by the layout
  = 97,396  (the 15,746 added, net)

The layout database (9_final.odb) gives the same split by master class,
with 97,314 core cells and 82 tie cells that have signal pins, 5,145 well
taps, 117,812 spacers and 9 blocks.

1.2 Added cells by origin
-------------------------

The table gives the cells of r10 whose instance names are absent from the
synthesized netlist, grouped by the name that the layout step gave them and
by the step that added them. The step is found by comparing the instance
lists of the stage DEFs.

+-------------------------------------+--------+------------------------------+---------------------------------+
| Class                               | Cells  | Names                        | Step                            |
+=====================================+========+==============================+=================================+
| Input and output port buffers       | 633    | inputN (226), outputN (407)  | placement                       |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Scan-chain cells                    | 172    | scan_enable_leaf_N (164),    | scan stitch                     |
|                                     |        | scan_enable_chain_N (3),     |                                 |
|                                     |        | scan_out_buffer_N (5)        |                                 |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Clock tree buffers, core_clk        | 1,115  | clkbuf_*                     | clock tree                      |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Clock tree buffers, host_clk        | 90     | clkbuf_*                     | clock tree                      |
+-------------------------------------+--------+------------------------------+---------------------------------+
| SRAM clock buffers                  | 9      | sram_clock_buffer_N          | clock tree                      |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Hold buffers                        | 6,476  | holdN                        | placement 131, clock tree       |
|                                     |        |                              | 2,426, global route 1,693,      |
|                                     |        |                              | detailed route 2,226            |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Setup, slew and fanout repair       | 7,705  | rebufferN (7,641),           | global placement 5,219,         |
|                                     |        | load_slewN (64)              | placement 2,123, global         |
|                                     |        |                              | route 363                       |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Rebuilt logic                       | 41     | remapN                       | placement                       |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Tie cells copied near their loads   | 81     | <load name>_N                | placement                       |
+-------------------------------------+--------+------------------------------+---------------------------------+
| Total added                         | 16,322 |                              |                                 |
+-------------------------------------+--------+------------------------------+---------------------------------+

No names of the form split, wire, max_cap or max_length occur, and no gate
was cloned. The port buffers went in as BUFx2 and were later resized, so 616
of them are now HB1xp67 or HB2xp67. The scan stitch built 16 chain buffers,
654 leaf buffers and 16 scan-out buffers. The repair at placement removed
503 of the scan-enable buffers and 11 of the scan-out buffers and rebuilt
the scan_en fanout with 734 repair cells, mostly inverters, to which the
repair after global routing added 4 (section 1.4). In r10 the scan_en port
reaches all 20,858 SE pins through 5 to 11 levels of 905 cells, 167 from the
stitch and 738 from the repair.

1.3 Hold buffers
----------------

The hold buffers of r10 by master are given below. Other cells also use the
HB masters (440 repair buffers, 616 port buffers, 7 scan cells), so the
layout holds 7,522 HB cells in all.

+-----------+-------------+---------------------+
| Master    | holdN cells | All cells of master |
+===========+=============+=====================+
| HB1xp67   | 5,657       | 6,716               |
+-----------+-------------+---------------------+
| HB2xp67   | 255         | 259                 |
+-----------+-------------+---------------------+
| HB3xp67   | 143         | 143                 |
+-----------+-------------+---------------------+
| HB4xp67   | 404         | 404                 |
+-----------+-------------+---------------------+
| BUFx2     | 17          |                     |
+-----------+-------------+---------------------+
| Total     | 6,476       | 7,522               |
+-----------+-------------+---------------------+

Each hold chain was traced from its first buffer forward, through further
hold buffers, to the pins that it loads. The 6,476 buffers form 5,446
chains of one to seven buffers (4,670 of a single buffer). The table of r10
gives the endpoints they serve.

+---------------------------------------------+--------+-------+
| Endpoint of the chain                       | Chains | Cells |
+=============================================+========+=======+
| Scan input SI of a flip-flop                | 4,767  | 5,267 |
+---------------------------------------------+--------+-------+
| Data input D of a flip-flop                 | 212    | 293   |
+---------------------------------------------+--------+-------+
| SRAM wd_in                                  | 255    | 668   |
+---------------------------------------------+--------+-------+
| SRAM addr_in, ce_in, we_in                  | 52     | 62    |
+---------------------------------------------+--------+-------+
| One logic gate, then D or an SRAM pin       | 156    | 178   |
+---------------------------------------------+--------+-------+
| SI and one logic gate                       | 4      | 8     |
+---------------------------------------------+--------+-------+
| Total                                       | 5,446  | 6,476 |
+---------------------------------------------+--------+-------+

Of the SI chains, 4,735 start at the QN pin of the previous flip-flop of
the scan chain and 36 at a buffer or inverter, so 81% of the
hold buffers sit on scan shift paths, on 4,771 of the 20,858 SI pins. Of
the 156 chains that end at a logic gate, 120 feed an inverter and 83 start
at a QN pin, and they go on to a D pin, an SRAM wd_in pin, or both. 730
buffers in 307 chains serve SRAM pins directly.

1.4 Repair buffers
------------------

The 7,705 repair cells of r10 are grouped below by the net that they
rebuild. Each one was traced back through other added repeaters to the
synthesized driver or port, and the sinks of that driver were counted
through the same repeaters. Power is from the per-instance table of
section 3.

+--------------------------------------+-------+------------+-----------+----------+
| Net rebuilt                          | Cells | Inverters  | Buffers   | mW       |
+======================================+=======+============+===========+==========+
| scan_en (20,858 SE pins)             | 738   | 711        | 27        | 0.011    |
+--------------------------------------+-------+------------+-----------+----------+
| test_mode (1,231 pins) and 3 inputs  | 77    | 26         | 51        | 0.000    |
+--------------------------------------+-------+------------+-----------+----------+
| Other nets of 64 sinks or more       | 2,177 | 1,248      | 929       | 0.201    |
+--------------------------------------+-------+------------+-----------+----------+
| Nets of 9 to 63 sinks                | 3,136 | 2,220      | 916       | 0.130    |
+--------------------------------------+-------+------------+-----------+----------+
| Nets of 8 sinks or fewer             | 1,577 | 1,195      | 382       | 0.034    |
+--------------------------------------+-------+------------+-----------+----------+
| Total                                | 7,705 | 5,400      | 2,305     | 0.375    |
+--------------------------------------+-------+------------+-----------+----------+

The largest of the other high-fanout nets are five nets in the queue
managers and the rack tables that reach 2,105 to 4,281 logic inputs each
(724 repair cells), and 18 nets of 497 to 512 sinks that feed the D pins of
the link rows of the two queue managers (519 repair cells). Of the repair
cells, 2,025 are driven by a flip-flop and 5,680 by a logic gate or a
port.

1.5 Synthesized cells removed and resized
-----------------------------------------

Of the 81,650 synthesized cells, 576 are gone in r10 and 34,850 have
another master. The removals by step are given in the first table.

+------------------------+---------+---------------------------------------------+
| Step                   | Removed | Cells                                       |
+========================+=========+=============================================+
| Global placement       | 345     | 208 inverters, 137 buffers                  |
+------------------------+---------+---------------------------------------------+
| Scan stitch            | 16      | BUFx2 placeholders on scan_out              |
+------------------------+---------+---------------------------------------------+
| Placement              | 190     | 161 inverters, 29 gates rebuilt as 41 remap |
+------------------------+---------+---------------------------------------------+
| Global route           | 25      | inverters                                   |
+------------------------+---------+---------------------------------------------+
| Total                  | 576     |                                             |
+------------------------+---------+---------------------------------------------+

The master changes of the 81,074 synthesized cells that remain are given
in the second table.

+------------------------------------------+--------+
| Change                                   | Cells  |
+==========================================+========+
| Flip-flop swapped to its scan twin       | 20,858 |
+------------------------------------------+--------+
| Threshold voltage only                   | 10,151 |
+------------------------------------------+--------+
| Drive strength (and threshold voltage)   | 3,837  |
+------------------------------------------+--------+
| INVx1 to CKINVDCx20                      | 4      |
+------------------------------------------+--------+
| Unchanged                                | 46,224 |
+------------------------------------------+--------+

The drive changes include 1,219 of the 1,224 clock gates, which synthesis
left as ICGx1. The six reset-synchronizer flip-flops keep their plain
masters.

2 Inverters
===========

The ASAP7 flip-flops have only the inverted output QN, and registers keep
the RTL's polarity, so many registers are followed by an inverter. The
table gives the INVx* cells of r10 by master, with those whose input is a
flip-flop's QN pin. The 23 CKINVDC cells (19 added by the repair, 4
resized from INVx1) are not counted.

+----------+--------+-------------+
| Master   | Cells  | Driven by QN|
+==========+========+=============+
| INVx1    | 12,732 | 7,979       |
+----------+--------+-------------+
| INVx2    | 2,369  | 476         |
+----------+--------+-------------+
| INVx3    | 938    | 162         |
+----------+--------+-------------+
| INVx4    | 410    | 61          |
+----------+--------+-------------+
| INVx5    | 453    | 26          |
+----------+--------+-------------+
| INVx6    | 246    | 5           |
+----------+--------+-------------+
| INVx8    | 82     | 4           |
+----------+--------+-------------+
| INVx11   | 37     | 1           |
+----------+--------+-------------+
| INVx13   | 25     | 1           |
+----------+--------+-------------+
| Total    | 17,292 | 8,715       |
+----------+--------+-------------+

INVx1 and INVx2 together make 15,101. Of the 8,715 inverters driven
directly by a QN pin, 7,770 come from synthesis, 943 from the repair and 2
from the rebuilt logic. They sit on 8,198 QN nets, 503 of which carry more
than one inverter after the repair split their loads. 2,391 of the 8,715
drive a single load, 2,265 of them a logic gate and 126 a flip-flop D
pin. In the
synthesized netlist the figures were 12,301 inverters, 8,397 on QN and 1,815
with a single load. Their power at the workload is 0.043 mW (section 3).

3 Standard-cell power
=====================

3.1 By group
------------

The power is the sign-off analysis of r10 at TT on the workload, with the
extracted parasitics and the simulated activity of every pin, taken instance
by instance. The nine SRAMs (13.977 mW with their stated power) are left
out. The clock group is that of the sign-off report, which holds every cell
with an output in the clock network, namely the tree buffers, the SRAM clock
buffers and the clock gates. Flip-flop power was split by running the same
analysis again with every flip-flop pin except CLK at rest, which leaves the
internal power of the clock pin alone. The table of r10 gives the groups.

+------------------------------------------+--------+----------+-----------+---------+--------+
| Group (mW)                               | Cells  | Internal | Switching | Leakage | Total  |
+==========================================+========+==========+===========+=========+========+
| Clock tree buffers                       | 1,205  | 1.135    | 1.872     | 0.004   | 3.011  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Clock gates                              | 1,224  | 0.417    | 0.063     | 0.023   | 0.504  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| SRAM clock buffers                       | 9      | 0.000    | 0.002     | 0.000   | 0.003  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| **Clock network**                        | 2,438  |          |           |         | 3.517  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Flip-flops, clock pin                    |        | 1.791    |           |         | 1.791  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Flip-flops, data                         |        | 0.214    | 0.041     | 0.017   | 0.271  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| **Flip-flops**                           | 20,864 |          |           |         | 2.062  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Logic (synthesized, rebuilt, ties)       | 51,336 | 0.205    | 0.395     | 0.064   | 0.664  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Repair buffers and inverters             | 6,762  | 0.042    | 0.299     | 0.024   | 0.365  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Port buffers                             | 633    | 0.017    | 0.049     | 0.000   | 0.066  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Inverters after registers                | 8,715  | 0.004    | 0.037     | 0.002   | 0.043  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Hold buffers                             | 6,476  | 0.009    | 0.017     | 0.000   | 0.027  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Scan buffers                             | 172    | 0.000    | 0.000     | 0.004   | 0.004  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| **Combinational**                        | 74,094 |          |           |         | 1.169  |
+------------------------------------------+--------+----------+-----------+---------+--------+
| Tap, fill and decap cells                | 122,957| 0        | 0         | 0       | 0      |
+------------------------------------------+--------+----------+-----------+---------+--------+
| **Standard cells**                       | 97,396 | 3.835    | 2.775     | 0.138   | 6.748  |
+------------------------------------------+--------+----------+-----------+---------+--------+

The instances sum to 6.7478 mW, which is power_mw less macro_power_mw
(20.7245 - 13.9767 = 6.7478), and the three bold groups match the report's
clock (3.5170), sequential (2.0619) and combinational (1.1689) figures.
Columns are rounded to the digit shown. The inverters after registers are
every INVx* cell driven by a QN pin, the 943 added by the repair included,
so the repair row holds the other 6,762 of the 7,705 repair cells. A
flip-flop's switching power is that of its QN net. The switching power of a
clock buffer includes the clock pins that it drives.

3.2 By unit
-----------

Synthesized cells whose names carry a unit belong to it. A cell without
one (synthesized logic, repair, hold and port buffers, inverters after
registers) counts with the unit that most of its loads belong to, followed
forward through other such cells to the registers, gates and macros that
it reaches, or, where it reaches only output ports, backward to its driver.
A clock tree or SRAM clock buffer counts with a unit when every gate,
flip-flop and macro below it belongs to that unit, and otherwise with the
top-level tree. The table of r10 gives the units.

+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| Unit (mW)              | Cells  | Tree  | Gates | Flops, CLK | Flops,    | Logic and | Total |
|                        |        |       |       |            | data      | buffers   |       |
+========================+========+=======+=======+============+===========+===========+=======+
| u_ranker               | 8,055  | 0.510 | 0.017 | 1.115      | 0.012     | 0.442     | 2.095 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_voq_queue            | 21,542 | 0.956 | 0.212 | 0.100      | 0.144     | 0.327     | 1.739 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_relay_queue          | 21,379 | 0.742 | 0.169 | 0.060      | 0.005     | 0.033     | 1.009 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_rack_tables          | 15,133 | 0.172 | 0.038 | 0.052      | 0.009     | 0.095     | 0.366 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| Top-level clock tree   | 40     | 0.243 |       |            |           |           | 0.243 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_packer0              | 2,673  | 0.075 | 0.014 | 0.093      | 0.013     | 0.033     | 0.227 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_host_if              | 3,295  | 0.053 | 0.005 | 0.052      | 0.038     | 0.072     | 0.221 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_packer1              | 2,186  | 0.071 | 0.011 | 0.096      | 0.014     | 0.026     | 0.219 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_packer2              | 2,229  | 0.076 | 0.015 | 0.091      | 0.013     | 0.023     | 0.218 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_packer3              | 2,101  | 0.067 | 0.014 | 0.091      | 0.012     | 0.024     | 0.208 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_voq_store            | 887    | 0.015 | 0.002 | 0.007      | 0.008     | 0.043     | 0.076 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_parser               | 1,708  | 0.005 | 0.001 | 0.010      | 0.001     | 0.032     | 0.049 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_slot_decide          | 14,918 | 0.006 | 0.001 | 0.016      | 0.004     | 0.008     | 0.034 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_core_reset_sync      | 14     | 0.002 | 0.000 | 0.002      | 0.000     | 0.010     | 0.014 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_match_table          | 461    | 0.012 | 0.001 | 0.001      | 0.000     | 0.000     | 0.014 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| u_relay_store          | 768    | 0.007 | 0.001 | 0.002      | 0.000     | 0.001     | 0.012 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| Top level              | 7      |       | 0.003 | 0.001      | 0.000     | 0.000     | 0.004 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+
| Total                  | 97,396 | 3.013 | 0.504 | 1.791      | 0.271     | 1.169     | 6.748 |
+------------------------+--------+-------+-------+------------+-----------+-----------+-------+

The tree column holds the SRAM clock buffers too. The top-level row holds
the gate u_packers_gate, the register packers_run and five unnamed cells.
Every gated subtree lies within one unit, so only the 40 buffers of the
ungated trees that serve several units remain at the top. Three units take
72% of the power. In u_ranker the gate u_list_gate, which clocks 1,159 of
its 1,303 flip-flops, passes the clock in 89% of cycles by the simulated
activity, so the ranker's clock pins take 1.115 mW (0.86 uW a flip-flop,
against 0.22 uW in u_packer0). In the two queue managers the 1,024 row gates
keep the link flip-flops quiet (the first row gate passes 0.09% of cycles),
but the trees of u_manager_gate (86 and 80 buffers), open in 83% and 66% of
cycles, clock the 561 gates below each of them, for 1.690 mW of tree power
and 0.381 mW of gate power. u_slot_decide holds 15% of the cells and 0.5% of
the power.

4 Clock network
===============

4.1 Clock gates
---------------

The 1,224 clock gates of r10 either drive flip-flops directly or have a
buffer tree behind them, as the table gives. Of the 19,701 sinks of
core_clk (flip-flops and macros), 65 are ungated, 1,185 sit behind one
gate, 17,087 behind two and 1,364 behind three. Of the 1,172 flip-flops of
host_clk, 20 are ungated, 128 sit behind one gate and 1,024 behind two.

+------------------------------------------------+-------+----------+-------+
| Gate                                           | Gates | Fanout   | mW    |
+================================================+=======+==========+=======+
| Row gates of the two queue managers (g_link)   | 1,024 | 9 flops  | 0.304 |
+------------------------------------------------+-------+----------+-------+
| Queue gates of the two queue managers          | 71    | 25 flops | 0.053 |
| (g_queue)                                      |       |          |       |
+------------------------------------------------+-------+----------+-------+
| Event gates of u_rack_tables                   | 3     | 13 to 22 | 0.002 |
+------------------------------------------------+-------+----------+-------+
| **Gates driving flip-flops directly**          | 1,098 |          | 0.360 |
+------------------------------------------------+-------+----------+-------+
| Gates with a buffer tree behind them           | 126   | 1 to     | 0.144 |
|                                                |       | 1,159    |       |
|                                                |       | sinks    |       |
+------------------------------------------------+-------+----------+-------+

Of the 126 gates with a tree, 116 are on core_clk and 10 on host_clk, and
five of them clock the SRAMs through the SRAM clock buffers. The direct
gates take most of the gate power because the trees above them run in most
cycles, and the internal power of a gate's clock pin is spent whether or
not it opens.

4.2 Tree buffers
----------------

The tree buffers of r10 are given by clock, level and master. A root is the
first buffer on a clock port or on a gate's output (clkbuf_0_*), a leaf
drives gates, flip-flops or macros (clkbuf_leaf_*), and a trunk buffer lies
between.

+-----------------+-------+-------+---------+---------+-------+-------+
| Clock, level    | BUFx4 | BUFx8 | BUFx12f | BUFx16f | Cells | mW    |
+=================+=======+=======+=========+=========+=======+=======+
| core_clk root   |       |       | 19      | 34      | 53    | 0.086 |
+-----------------+-------+-------+---------+---------+-------+-------+
| core_clk trunk  | 56    | 9     | 35      |         | 100   | 0.391 |
+-----------------+-------+-------+---------+---------+-------+-------+
| core_clk leaf   | 563   | 225   | 173     | 1       | 962   | 2.495 |
+-----------------+-------+-------+---------+---------+-------+-------+
| core_clk SRAM   | 9     |       |         |         | 9     | 0.003 |
+-----------------+-------+-------+---------+---------+-------+-------+
| host_clk root   |       |       |         | 1       | 1     | 0.006 |
+-----------------+-------+-------+---------+---------+-------+-------+
| host_clk trunk  | 2     |       | 1       |         | 3     | 0.010 |
+-----------------+-------+-------+---------+---------+-------+-------+
| host_clk leaf   | 3     | 78    | 5       |         | 86    | 0.024 |
+-----------------+-------+-------+---------+---------+-------+-------+
| Total           | 633   | 312   | 233     | 36      | 1,214 | 3.013 |
+-----------------+-------+-------+---------+---------+-------+-------+

Of the 53 core_clk roots, one is on the port and 52 on gate outputs. A
core_clk sink has 5 to 9 buffers between the port and its clock pin
(12,448 have 5), and a host_clk flip-flop 3 to 5. The ungated trees on the
two ports hold 64 buffers and take 0.322 mW. The trees behind gates hold
1,150 buffers (the SRAM clock buffers included) and take 2.691 mW, of which
1.690 mW is in the two trees under the queue managers' u_manager_gate and
0.428 mW in the tree under u_ranker.u_list_gate.

4.3 Leaf fanout
---------------

The leaf fanout of r10 is given below. The first two columns bin the
fanout distribution in the tree builder's log. The log does not say which
nets it counts, but its 1,094 nets of fanout 9 outnumber the 962 leaf
buffers, so gate outputs are among them. The other columns count, in the
final database, the sinks of each leaf buffer and of each gate that drives
flip-flops directly.

+-------------+----------+----------+-------------+-------------+-------------+
| Sinks       | Log,     | Log,     | Leaf        | Direct      | Leaf        |
|             | core_clk | host_clk | buffers,    | gates,      | buffers,    |
|             |          |          | core_clk    | core_clk    | host_clk    |
+=============+==========+==========+=============+=============+=============+
| 1 to 4      | 31       |          | 96          |             | 5           |
+-------------+----------+----------+-------------+-------------+-------------+
| 5 to 8      | 362      | 3        | 374         |             | 3           |
+-------------+----------+----------+-------------+-------------+-------------+
| 9           | 1,094    |          | 74          | 1,024       |             |
+-------------+----------+----------+-------------+-------------+-------------+
| 10 to 16    | 190      | 64       | 284         | 2           | 64          |
+-------------+----------+----------+-------------+-------------+-------------+
| 17 to 32    | 209      | 14       | 132         | 72          | 14          |
+-------------+----------+----------+-------------+-------------+-------------+
| 33 to 46    | 2        |          | 2           |             |             |
+-------------+----------+----------+-------------+-------------+-------------+
| Nets        | 1,888    | 81       | 962         | 1,098       | 86          |
+-------------+----------+----------+-------------+-------------+-------------+

The leaf buffers drive 10.5 sinks on average and 46 at most. The tree
builder aimed at 37.5 ps slew at the registers and at most 64 pins per
leaf. Its summary for each clock of r10 is in the next table.

+-------------------------------+--------------+--------------+
| Figure (tree builder)         | core_clk     | host_clk     |
+===============================+==============+==============+
| Sinks                         | 19,697       | 1,172        |
+-------------------------------+--------------+--------------+
| Buffers built                 | 1,115        | 90           |
+-------------------------------+--------------+--------------+
| Leaf buffers                  | 968          | 87           |
+-------------------------------+--------------+--------------+
| Path depth                    | 7 to 9       | 5            |
+-------------------------------+--------------+--------------+
| Latency (ps)                  | 273.2-310.9  | 175.5-178.4  |
+-------------------------------+--------------+--------------+
| Skew (ps)                     | 37.7         | 2.9          |
+-------------------------------+--------------+--------------+
| Largest slew at a register    | 40.4 ps      | 32.3 ps      |
+-------------------------------+--------------+--------------+
| Estimated wire (um)           | 45,226       | 2,842        |
+-------------------------------+--------------+--------------+

4.4 Wire and power
------------------

The routed wire of the clock nets of r10 was summed from the segments of
the final DEF, which gives 723,736 um for all nets, as sign-off does. The
table gives it by part, with the power of the cells that drive each part.

+-------------------------------------+-------+-----------+------------------------+-------+
| Part                                | Nets  | Wire (um) | Drivers                | mW    |
+=====================================+=======+===========+========================+=======+
| Ports to root buffers               | 2     | 49        | ports                  |       |
+-------------------------------------+-------+-----------+------------------------+-------+
| Ungated trees, both clocks          | 64    | 1,590     | 64 buffers             | 0.322 |
+-------------------------------------+-------+-----------+------------------------+-------+
| Gate outputs to a tree              | 126   | 5,264     | 126 gates              | 0.144 |
+-------------------------------------+-------+-----------+------------------------+-------+
| Gated trees, root and trunk nets    | 129   | 8,096     | 129 buffers            | 0.374 |
+-------------------------------------+-------+-----------+------------------------+-------+
| Gated trees, leaf nets              | 1,012 | 17,671    | 1,012 buffers          | 2.315 |
+-------------------------------------+-------+-----------+------------------------+-------+
| SRAM clock nets                     | 9     | 110       | 9 buffers              | 0.003 |
+-------------------------------------+-------+-----------+------------------------+-------+
| Gate outputs straight to flip-flops | 1,098 | 16,182    | 1,098 gates            | 0.360 |
+-------------------------------------+-------+-----------+------------------------+-------+
| Total                               | 2,440 | 48,962    | 1,214 buffers,         | 3.517 |
|                                     |       |           | 1,224 gates            |       |
+-------------------------------------+-------+-----------+------------------------+-------+

The clock takes 6.8% of the routed wire. The DEF marks 2,435 of these nets
as clock nets (48,666 um), and the five gate outputs that feed the SRAM clock
buffers are marked as signal nets. The database's own wire length for the
2,435 clock nets is 48,737 um. The clock pins of the flip-flops add 1.791
mW (section 3.1), so the clock costs 5.308 mW of the 6.748 mW of standard
cells.

5 Sources and checks
====================

All inputs are the release build of r10, read only:

- the synthesized netlist and its cell usage and summary reports
- the instance lists of every stage DEF, from floorplan to final, and the
  routed nets of the final DEF
- the final netlist of the layout, whose connectivity gives the hold
  chains, the clock tree, the inverters and the unit of each cell
- the final layout database, opened with the project's stage script, for
  the counts by master class and the clock wire length
- the logs of every layout stage, for the cells that each step added and
  the tree builder's summary
- the sign-off report, its per-instance power table and the group list of
  its clock run

The flip-flop split of section 3.1 comes from a second power run set up as
the sign-off's, on its own database, TT parasitics, port loads and activity,
with the non-clock pins of the flip-flops set to zero activity. Its
per-instance totals before the change equal the sign-off table for all
20,864 flip-flops.

No timing was run, so the slack that each hold or repair cell
buys is not known, and no layout was built without any class of cells. The
unit attribution of unnamed cells is a rule, not a measurement. No power was
measured at another corner or workload.

6 Largest items
===============

The clock costs 5.31 mW of the 6.75 mW, and two items dominate it. The
trees under the queue managers' u_manager_gate clock 1,122 row and queue
gates in most cycles (2.07 mW with the gates' own power), and behind
u_ranker.u_list_gate, open in 89% of cycles, 52 buffers and the clock pins
of 1,159 flip-flops take 1.42 mW. In cells the largest items are the 7,705
repair cells, more than a third of them on scan_en or on nets of 64 sinks
or more, and the 6,476 hold buffers, 81% of them on scan shift paths from
QN to SI, which cost little power (0.027 mW) but 404 um2 of the 15,891 um2
of cell area.
