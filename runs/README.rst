.. ----------------------------------------------------------------------------
.. README.rst : table of synthesis, layout and sign-off runs
.. ----------------------------------------------------------------------------

==================
Mattoon-VOQTX runs
==================

1 Table of runs
===============

Each run that decided something is listed below with the commit it was made
from. Slacks are at the slow corner for core_clk in functional mode, from the
flow's own timer unless the stage is sign-off. Hold is the worst of both
corners. Overflow is the global router's count of overfull gcell edges, and
DRC the detailed router's violation count. Area is standard-cell area.

+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| Run | Commit   | Stage reached            | WNS (ps)  | TNS(ns) | Hold(ps) | Overflow | DRC  | Cells   | Area (um2)  |
+=====+==========+==========================+===========+=========+==========+==========+======+=========+=============+
| r01 | f7f7729  | synthesis, NUM_VOQ 64    | -350 (1)  | -2435   |          |          |      | 96,809  | 15,095      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r02 | f7f7729  | synthesis, NUM_VOQ 48    | -105 (1)  | -862    |          |          |      | 81,541  | 13,007      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r03 | (2)      | GDS, NUM_VOQ 64          | +41.5     | 0       | +7.2     | 0        | 0    | 112,159 | 18,124      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r04 | 4f69f98  | GDS, NUM_VOQ 48          | +20.4     | 0       | +8.6     | 48       | 0    | 93,425  | 15,611      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r05 | 7a4734b  | sign-off of r04 (3)      | +45.5     | 0       | +8.1     |          | 32   | 93,425  | 15,611      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r06 | b550ad9  | GDS and sign-off (4)     | +57.2     | 0       | +3.8     | 59       | 0    | 93,959  | 15,640      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r07 | (5)      | GDS, IR trial            | +66.1     | 0       | +5.5     |          | 0    | 93,928  | 15,701      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+

(1) Ideal clocks and no buffering of the high-fanout nets, before any
layout; the synthesis estimate with wires and buffers met 1250 ps by 4 ps
(r01) and 1 ps (r02).

(2) RTL of the working tree before f7f7729 with NUM_VOQ at 64, and the flow
of 526bbda.

(3) Groups logic, timing, layout and decks of the sign-off command, on the
layout of r04; DRC counts the markers in rules that stock blocks keep clean.

(4) RTL of 660d1cc. Sign-off in parts on one layout: logic, constraints,
placement, macros, grid and corners; timing, electrical, power and IR; DRC,
LVS and routing; testbench, gate simulation and the project checks; coverage
and mutants on the RTL. Slacks from sign-off.

(5) c70f57a with M5 straps at a 1.08 um pitch added to the macro grid, in a
scratch copy; not committed. Slacks from the flow's own timer.

runs/signoff.csv is written by the sign-off command's ``--record`` option.
It holds the figures of the testbench, size and placement checks of r06, to
which later runs are compared.

2 Records
=========

2.1 r01 and r02: first synthesis sets NUM_VOQ
---------------------------------------------

The first synthesis at the planned 64 VOQs gave 96,809 instances against the
planned 50,000, with 22,943 flip-flops. The link arrays (512 x 9 bits in each
queue manager), their read ports and the rack tables make up most of it, and
about 14,000 cells are inverters after registers, because the ASAP7
flip-flops have only an inverted output and registers keep the RTL's
polarity. At 48 VOQs the count fell to 81,541, so the block is built at 48,
the nearer to the planned size, and the specification's planned size was
corrected to about 82,000 synthesized instances.

+-------------------------------+-----------+-----------+
| Figure                        | r01 (64)  | r02 (48)  |
+===============================+===========+===========+
| Instances                     | 96,809    | 81,541    |
+-------------------------------+-----------+-----------+
| Flip-flops                    | 22,943    | 20,862    |
+-------------------------------+-----------+-----------+
| Cell area, scan flops (um2)   | 16,767    | 14,528    |
+-------------------------------+-----------+-----------+
| LVT / RVT / SLVT share        | 14/82/4 % | 14/82/4 % |
+-------------------------------+-----------+-----------+

The worst path at 64 ran from the slot decision's direct quota through the
VOQ queue manager into a link row (512 loads on one write-data net); at 48 it
is a compare-exchange step of the ranker.

2.2 r03: trial layout at 64 VOQs
--------------------------------

The first pass of every stage ran on the 64-VOQ netlist to find the layout's
faults. Three were found and fixed in the scripts before r04:

- A density cap over the bank channels left them empty, and the bank mux and
  read register were placed far away. Each half's bank mux and read register
  are now held in a region over its channel; all 4 x 98 read-register flops
  sit in their channels.
- The low and high bank pairs touched, which gave M4 spacing violations
  between the macros' pins; the pairs now stand 2 um apart.
- With the SRAMs on the macro tree they were clocked about 250 ps before
  their registers, and hung straight on leaf nets they overloaded them and
  missed hold by 55 ps. Each SRAM now has its own buffer fed from the nearest
  register or clock gate of its clock.

2.3 r04: layout at 48 VOQs
--------------------------

The outline came to a die of 240.570 x 160.380 um (core 237.330 x 158.220 um,
37,550 um2) from 14,528 um2 of scan netlist and 5,706 um2 of macros at 54%.
Every stage met setup and hold in the flow's timer at both corners.

+-----------------------+---------+---------+----------+----------+
| Stage                 | Cells   | Util.   | WNS (ps) | Hold(ps) |
+=======================+=========+=========+==========+==========+
| placement             | 88,709  | 56.1 %  | +67.7    | +9.9     |
+-----------------------+---------+---------+----------+----------+
| clock tree            | 91,476  | 56.9 %  | +30.5    | +10.0    |
+-----------------------+---------+---------+----------+----------+
| global route, before  | 91,476  | 56.9 %  | +2.0     | -7.2     |
| repair                |         |         |          |          |
+-----------------------+---------+---------+----------+----------+
| global route          | 93,425  | 57.2 %  | +2.0     | +10.0    |
+-----------------------+---------+---------+----------+----------+
| final, extracted      | 93,425  | 57.2 %  | +20.4    | +8.6     |
+-----------------------+---------+---------+----------+----------+

Global routing left 48 overfull gcell edges, which detailed routing cleared
with no violation. The SLVT share was 6.4%.

2.4 r05: first sign-off of the layout
-------------------------------------

The sign-off command ran its logic, timing, layout and deck groups on r04
(the function group waited for the testbench's file list). Equivalence of the
final netlist with the synthesized one and with the RTL, crossings,
structure, placement, macros, grid, routing, antennas, LVS, corners,
parasitics, slack, clocks, exceptions and constrained endpoints held (their
formal FAIL lines came only from pending rows with nothing left under them).
Setup slack was +45.5 ps and hold +8.1 ps over both modes and all corners;
clock skew was 25 ps, clock-pin slew 34 ps at TT and port skew 12.5 ps.

The faults that remained:

.. code-block:: text

   fail slew/func/SS: 30 pins over; worst hold12561/Y 0.35 ns (at most 0.32)
   fail port_buffers: 131 ports meet logic with no buffer or pad between:
        core_rst_n, host_desc_data[0], host_desc_data[100], ... and 126 more
   fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at
        (162.82, 33.76) in voqtx, ... and 29 more; stock blocks have none
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
        no [[timing.port]] gives input_ns

The scan ports had budgets only in shift mode; functional-mode entries were
added to the configuration. The hold buffers that break the slew limit drive
long nets, the ports had no buffer of their own, and the M4 spacing markers
stand at the pin edge of the VOQ store's u_b1_lo bank; these went to the
layout scripts. The exception and constraint audits took 80 minutes of the
run's 83, because every data pin is traced across the two asynchronous
clocks.

2.5 r06: layout after the electrical fixes and the queue-manager change
-----------------------------------------------------------------------

The RTL change of 660d1cc (appends no longer starve behind frees and
prefetches) added two flip-flops. The layout scripts now buffer every port,
move the hold buffers that drive a bank pair's write data into its channel,
repair once more on extracted wires after routing, and leave the SRAM cells
empty in the merged GDS, whose LEF abstract had put the M4 pins 24 nm from
the supply stripes (the 32 M4.S.2 markers of r05).

+------------------------------+-----------------+-----------------+
| Figure                       | r05 (r04)       | r06             |
+==============================+=================+=================+
| Setup, func SS               | +45.5 ps        | +57.2 ps        |
+------------------------------+-----------------+-----------------+
| Setup, shift SS              | +845.6 ps       | +861.9 ps       |
+------------------------------+-----------------+-----------------+
| Hold, FF                     | +8.1 ps         | +3.8 ps         |
+------------------------------+-----------------+-----------------+
| Slew over the limit          | 30 pins         | 0               |
+------------------------------+-----------------+-----------------+
| Ports without a buffer       | 131             | 0               |
+------------------------------+-----------------+-----------------+
| DRC markers judged           | 32              | 0               |
+------------------------------+-----------------+-----------------+
| Clock skew, port skew        | 25, 12.5 ps     | 40, 22.6 ps     |
+------------------------------+-----------------+-----------------+
| Placed cells                 | 93,425          | 93,959          |
+------------------------------+-----------------+-----------------+

Two targets miss on r06. The static drop on VDD is 2.60% (18.2 mV) at the
supply pin of the matching table's SRAM, while the cells beside it see about
1.5%: the small macro takes its supply from M4 rails that only a few M5
straps cross. The idle standard-cell power is 16.0% of full load (1.268
against 7.920 mW at TT), up from 13.8% on r04; half of it is the clock
network, and the nine buffers that drive the SRAM clock pins take 0.105 mW
of it. The rise from r04 was not separated into its causes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.5951 % (at most 2), 18.2 mV at
         u_match_table.u_sram.u_macro (110.755, 156.384)
   FAIL idle_power: 16.0% of full load (idle 1.268 mW, full load
        7.920 mW, limit 15%)

2.6 r07: denser straps over the macros
--------------------------------------

To test the cause of the IR miss of r06, the macro grid got M5 straps at a
1.08 um pitch (against the core grid's 5.4 um) with vias to M4 and M6, in a
scratch copy of c70f57a. The layout routed with no violation and kept
timing (+66.1 ps setup, +5.5 ps hold in the flow's timer). Sign-off's ir
check read:

.. code-block:: text

   fail drop/VDD: 2.3244 % (at most 2), 16.3 mV at
        u_match_table.u_sram.u_macro (110.755, 156.384)

The macro's own connection was a third of the excess (18.2 to 16.3 mV); the
rest is the grid around it, which already drops about 1.5% there, between
two M9 pins 21.6 um apart at the north edge. The next trial is a finer M7 to
M9 mesh, or an M9 pin over the matching table, together with the denser
macro straps. The change was not committed, since one check cannot judge a
new layout.
