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
| r08 | c9432f6  | GDS, hold margin (6)     | +36.3     | 0       | +12.0    | 68       | 0    | 96,199  | 15,771      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r08g| (7)      | GDS, grid trial          | +37.3     | 0       | +6.4     | 80       | 0    | 94,018  |             |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r09 | dae4007  | GDS, gated netlist (6)   | +20.6     | 0       | +12.7    | 22       | 0    | 97,396  | 15,891      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r10 | da34054  | whole sign-off (8)       | +36.2     | 0       | +11.7    | 22       | 0    | 97,396  | 15,891      |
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

(6) Flow at eight threads in the working build; r08 rebuilt the layout of
r06 with the outline frozen and the routed hold margin raised to 10 ps.

(7) a8e0f48 with the grid of f7401f7 (M8 and M9 at 10.8 um) and the RTL of
660d1cc, flow at four threads; runs/ir_drop.rst, section 4.

(8) ``make signoff`` from a clean checkout of da34054, at eight threads
(flow and sign-off jobs); its layout is that of r09, byte for byte in the
DEF. Slacks from sign-off.

runs/signoff.csv is written by the sign-off command's ``--record`` option.
It holds the figures of r10 (testbench, size, placement, timing and power),
to which later runs are compared.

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

2.7 Layout review of r06: empty pockets and the dense centre
------------------------------------------------------------

The placed database of r06 was cut into 12 x 8 bins of 19.8 x 19.8 um, and
each bin's standard-cell density and largest unit were read (macro bins
left out). The pockets in the north-west quarter are white space left by
the global placer, not a region, blockage or padding: the layout holds no
placement blockage, no cell padding is set, and the only regions are the
four bank channels. At 57% utilization under a target density of 62%, the
placer packs each strongly connected unit to about 60% and leaves the
spare area between them, here between the relay queue manager (north-west),
the ranker (north centre) and the VOQ queue manager (south-west).

+----------------------------+-----------------------+-----------+
| Area                       | Largest unit          | Density   |
+============================+=======================+===========+
| north-west corner          | relay queue manager   | 10 %      |
+----------------------------+-----------------------+-----------+
| west edge, middle row      | relay queue manager   | 3 %       |
+----------------------------+-----------------------+-----------+
| south, west of the stores  | VOQ queue manager     | 11 %      |
+----------------------------+-----------------------+-----------+
| centre (slot decision)     | slot decision         | 58-64 %   |
+----------------------------+-----------------------+-----------+
| centre east (rack tables)  | rack tables           | 47-62 %   |
+----------------------------+-----------------------+-----------+
| north centre (ranker)      | ranker                | 35-61 %   |
+----------------------------+-----------------------+-----------+

The dense centre is the 192-value network that the specification places
there (Mattoon-VOQTX specification, section 7.2): the slot decision's
selection stages in the middle, the rack tables east of them toward the
packers, and the ranker north of them. No bin exceeds 65%. The 59 overfull
gcell edges that global routing left in r06 (68 in r08, 22 in r09)
lie between (140, 66) and (175, 77) um, where the slot decision meets the
rack tables, on M2 and M4, and cover 0.1% of the die; detailed routing
cleared them with no violation. Moving logic would not help there: the
rack tables and the slot decision exchange all 192 values every slot, and
the pockets sit west of the queue managers, away from that traffic. The
pockets are therefore left as spare area for repair and hold buffers.

2.8 r08: hold margin after routing
----------------------------------

Hold at the fast corner was +3.8 ps in r06, on scan_in[6] into a link-array
row. At the fast corner of the rebuilt layout, 202 of the 203 endpoints with
less than 12 ps of hold were scan inputs (SI pins), so a larger margin for
the repair after routing puts its buffers on shift paths and not on
functional ones. The routed hold margin was raised from 2 to 10 ps, which a
parent needs because flat timing reads hold inside a block 4 to 6 ps worse.
The router's repair added 2,240 delay cells and the worst hold rose from
3.6 to 12.0 ps in the flow's timer; setup stayed at +36.3 ps and routing
stayed free of violations. Of all 6,404 hold buffers in r08, 4,618 drive SI
pins, 1,180 drive other hold buffers and 308 drive D pins.

2.9 r09: gated netlist on the new grid
--------------------------------------

r09 is the first layout of the RTL change after freeze (dae4007) with the
grid of f7401f7. The records of its parts are separate: the grid in
runs/ir_drop.rst, the idle power and the clock gating in
runs/idle_power.rst, and the surviving mutants in runs/mutants.rst. Two
attempts at clocking the gated SRAMs came first. With the macros left on the
gates' nets during tree building, core_clk spread over 163 to 369 ps; with
each gate's clock pin moved one tree level up, the store SRAMs were clocked
at 132 ps against 300 to 390 ps at their registers, and a gate driving two
macro pins had a slew of 750 ps. The flow now builds the tree without them
and drives each macro from a buffer at its pin fed by its gate.

+------------------------------+-----------------+-----------------+
| Figure (flow's timer)        | r08             | r09             |
+==============================+=================+=================+
| Setup, SS                    | +36.3 ps        | +20.6 ps        |
+------------------------------+-----------------+-----------------+
| Hold, FF                     | +12.0 ps        | +12.7 ps        |
+------------------------------+-----------------+-----------------+
| core_clk tree latency        |                 | 273 to 311 ps   |
+------------------------------+-----------------+-----------------+
| Overfull gcell edges         | 68              | 22              |
+------------------------------+-----------------+-----------------+
| Cells                        | 96,199          | 97,396          |
+------------------------------+-----------------+-----------------+
| Idle power check             |                 | 8.2% of full    |
|                              |                 | load            |
+------------------------------+-----------------+-----------------+

2.10 r10: release run
---------------------

``make signoff`` ran once from a clean checkout of da34054, at eight threads
for the flow and eight sign-off jobs, through synthesis, layout, the
hand-off views, the whole sign-off with ``--record`` and the project's own
checks, in 60 minutes. Its DEF is byte for byte that of r09. The verdict and
the project checks were:

.. code-block:: text

   SIGNOFF PASS voqtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan_shift: 16 chains, 20858 flops, every bit out as shifted in
   PASS xprop: 6 control outputs known in 402 core and 301 host samples after reset
   PASS idle_power: 8.2% of full load (idle 0.630 mW, full load 7.692 mW, limit 15%)
   PASS slvt_share 5.11% (limit 32%)
   PASS outline_clocks: die 240.57 x 160.38 um, core 586 rows, utilization 57.9 % final,
        54.0 % start (plan 54 %)

The table compares it with r06.

+------------------------------+-----------------+-----------------+
| Figure (sign-off)            | r06             | r10             |
+==============================+=================+=================+
| Setup, func SS               | +57.2 ps        | +36.2 ps        |
+------------------------------+-----------------+-----------------+
| Setup, shift SS              | +861.9 ps       | +858.3 ps       |
+------------------------------+-----------------+-----------------+
| Hold, FF                     | +3.8 ps         | +11.7 ps        |
+------------------------------+-----------------+-----------------+
| Static drop, VDD / VSS       | 2.60 / 1.40 %   | 0.23 / 0.23 %   |
+------------------------------+-----------------+-----------------+
| Idle power (own check)       | 16.0 %          | 8.2 %           |
+------------------------------+-----------------+-----------------+
| Block power at TT (workload) | 39.9 mW         | 20.7 mW         |
+------------------------------+-----------------+-----------------+
| Mutants caught, all/control  | 27/30, 15/20    | 29/30, 18/20    |
+------------------------------+-----------------+-----------------+
| Placed cells                 | 93,959          | 97,396          |
+------------------------------+-----------------+-----------------+
| SLVT share                   | 6.5 %           | 5.1 %           |
+------------------------------+-----------------+-----------------+

Setup at SS lost 21 ps, because each SRAM is now clocked through its gate
and a buffer, one gate delay later than in r06; the worst path is now a
packer's queue to a rack table's count. The worst hold at FF is a scan
input in the slot decision. The sign-off verdict lines and excerpts of its
ir, power, slack and clocks reports are in runs/r10_signoff.txt.

The command was then run once more with ``--release`` on the same checkout
and build, at six jobs, in 55 minutes. It compared the 19 recorded figures
with runs/signoff.csv and ended in:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS voqtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

