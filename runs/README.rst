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
| r11 | f8b3496  | GDS, tree and scan (9)   | +28.9     | 0       | +11.9    | 33       | 0    | 90,930  | 15,405      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r12 | (10)     | GDS, leaf slew trial     | +30.7     | 0       | +7.0     | 23       | 0    | 91,241  | 15,418      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r13 | af6c729  | GDS, grouped rows (11)   | +28.3     | 0       | +7.2     | 50       | 0    | 89,973  | 15,455      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r14 | 76be6ea  | sign-off, failed (12)    | +47.1     | 0       | +7.1     | 50       | 0    | 89,973  | 15,455      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r15 | 4f05025  | GDS, scan-out fix (13)   | +46.4     | 0       | +7.6     | 45       | 0    | 89,871  | 15,452      |
+-----+----------+--------------------------+-----------+---------+----------+----------+------+---------+-------------+
| r16 | 4f05025  | whole sign-off (14)      | +61.7     | 0       | +7.4     | 45       | 0    | 89,871  | 15,452      |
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

(9) The flow of f8b3496 on the RTL of dae4007, in the working build at
eight threads, with both hold margins still at 10 ps. Slacks from the flow's
own timer; sign-off's slack and power checks ran on the layout.

(10) r11 with both hold margins at 5 ps and the leaf slew aim at 78 ps, in a
copy of the working build; not committed.

(11) The flow and RTL of af6c729 in the working build at eight threads.
Slacks from the flow's own timer; sign-off's slack, power, coverage and
mutant checks and the project checks ran on it.

(12) ``make signoff`` from a clean checkout of 76be6ea, stopped after its
equiv check failed; its DEF is that of r13, byte for byte. Slacks from
sign-off.

(13) The flow and RTL of 4f05025 in the working build at eight threads.
Slacks from the flow's own timer; sign-off's logic checks and the project
checks ran on it.

(14) ``make signoff`` from a clean checkout of 4f05025, at eight threads
(flow and sign-off jobs), release 1.1; its layout is that of r15, byte for
byte in the DEF. Slacks from sign-off.

runs/signoff.csv is written by the sign-off command's ``--record`` option.
It holds the figures of r16 (testbench, size, placement, timing and power),
to which later runs are compared; those of r10 are in its history at
da34054.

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

2.11 Cost breakdown of release 1.0
----------------------------------

Before any change for release 1.1, the layout and the sign-off power of r10
were read apart into the cells that the layout adds and the power of each
group and unit (runs/costs.rst). Of 6.75 mW of standard cells, the clock
took 5.31 mW with the flip-flops' clock pins. The trees under the two queue
managers' top gates clocked 1,122 row and queue gates in 66% and 83% of
cycles (2.07 mW), and 81% of the 6,476 hold buffers sat on scan shift
paths, 5,247 of them on the 15,555 links that crossed between clock leaves.
The store SRAMs were clocked 150 to 200 ps after their registers, and 730
hold buffers stood on their pins.

2.12 Hold in a parent
---------------------

The routed hold margin of 10 ps rested on a figure from another design. It
was measured on r10 instead, with flow/flat_hold.tcl (``make flat-hold``):
hold at every endpoint of the block alone, on sign-off's parasitics and
constraints, against the same block flat in a parent whose clock leaf is a
BUFx16f at 10 um, a BUFx12f at 30 um or a BUFx4 at 60 um. The block alone
read sign-off's worst hold within 0.03 ps at each corner. The largest
losses in the parent, at endpoints with under 30 ps of hold, are listed
below; func and shift gave the same figures.

+--------+------------------------+--------------+--------------+--------------+
| Corner | Endpoints under 30 ps  | BUFx16f      | BUFx12f      | BUFx4        |
+========+========================+==============+==============+==============+
| FF     | 16,299                 | 0.02 ps      | 0.55 ps      | 3.49 ps      |
+--------+------------------------+--------------+--------------+--------------+
| TT     | 815                    | 0.00 ps      | 0.00 ps      | 3.76 ps      |
+--------+------------------------+--------------+--------------+--------------+
| SS     | 1                      | 0.00 ps      | 0.00 ps      | 0.00 ps      |
+--------+------------------------+--------------+--------------+--------------+

Between registers the parent lost at most 0.13 ps, because common path
pessimism removal takes the parent's part of the clock out. Registers
behind input ports lost up to 4.5 ps (weak leaf, SS, at 38 ps of slack),
since their input delay counts from the parent's early clock and their
capture from its late one. Both hold margins are now 5 ps. The parent view
was not cross-checked with a second timer.

2.13 r11: scan order, SRAM clocks and wider leaves
--------------------------------------------------

Three changes of the clock tree stage went into one run. The chains are
stitched again along the built tree, leaf by leaf, so that 1,529 shift links
cross between leaves instead of 15,349. Each SRAM gets a copy of its bank
pair's gate at its pin, clocked from the trunk net that puts it at its
target (320 ps for the stores, 260 ps for the matching table, at SS). The
leaves aim at 65 ps of slew at SS instead of the tree builder's 37.5 ps,
which halved the tree buffers. The log of the stage reads:

.. code-block:: text

   [INFO CTS-0901]  Latency 271.7 - 313.8 ps, skew 42.2 ps, largest slew at a register 67.4 ps, wire 44351 um
   scan reorder: leaf crossings on shift links 15349 before, 1529 after; 143 link buffers removed
   u_match_table.u_sram.u_macro       clock arrival 249.0 ps (target 260)
   u_relay_store.u_b0_hi.u_macro      clock arrival 319.5 ps (target 320)

Hold repair at the tree stage added 371 buffers, against 2,426 in r10, and
the worst setup after it rose from +6.5 to +37.5 ps. Sign-off's slack check
passed on the routed layout, and its power check gave the figures below.

+-----------------------------------+-----------+-----------+
| Figure                            | r10       | r11       |
+===================================+===========+===========+
| Placed cells                      | 97,396    | 90,930    |
+-----------------------------------+-----------+-----------+
| Cells of the HB masters           | 7,522     | 1,877     |
+-----------------------------------+-----------+-----------+
| Clock tree buffers                | 1,214     | 633       |
+-----------------------------------+-----------+-----------+
| Tree buffer power                 | 3.013 mW  | 2.562 mW  |
+-----------------------------------+-----------+-----------+
| Standard-cell power (TT)          | 6.748 mW  | 6.256 mW  |
+-----------------------------------+-----------+-----------+

These figures carry the scan-out fault of record 2.17, which changed the
logic behind one register. The clock gates were found close to their sinks
already (median 1.0 um
from the centre of their flip-flops), so their placement was left to the
placer.

2.14 r12: leaf slew and hold margin trial
-----------------------------------------

r12 repeated r11 with both hold margins at 5 ps and the leaf slew aim at
78 ps. The tree builder then made 557 leaf buffers instead of 472 and 747
tree buffers in all, and the cells of the HB masters fell only from 1,877 to
1,839, because the remaining ones serve real hold (SRAM pins, leaf
crossings). The aim went back to 65 ps; the 5 ps margins stayed (record
2.12).

2.15 Register-output inverters
------------------------------

Every register reaches its loads through QN, and 8,715 inverters of r10
are driven by one (7,770 of them from synthesis). Two synthesis settings
were tried (tools/README.rst): without the same-polarity rule the netlist
did not change at all under the register policy that keeps the RTL's
registers, and under the free policy no register stored its complement
either, while timing got 32 ps worse and registers were joined, which the
sign-off comparison with the RTL cannot follow. Neither was kept. The
library's only flip-flop with a true output has no scan twin.

2.16 r13: a gate for each group of link rows
--------------------------------------------

The RTL change after freeze af6c729 adds a gate for each group of 64 link
rows between a queue manager's gate and its row gates (Mattoon-VOQTX
specification, section 8.3). On r13 sign-off's power check gives the
figures below. The layouts r11 to r13 carry the scan-out fault of record
2.17, which changed the logic behind one register, so their power and
slack are indicative only; r15 and the release run replace them.

+-----------------------------------+-----------+-----------+-----------+
| Figure (sign-off power, TT)       | r10       | r11       | r13       |
+===================================+===========+===========+===========+
| Clock tree buffers                | 3.013 mW  | 2.562 mW  | 1.580 mW  |
+-----------------------------------+-----------+-----------+-----------+
| Clock gates                       | 0.504 mW  | 0.459 mW  | 0.249 mW  |
+-----------------------------------+-----------+-----------+-----------+
| Flip-flops                        | 2.062 mW  | 2.078 mW  | 2.070 mW  |
+-----------------------------------+-----------+-----------+-----------+
| Logic, inverters, buffers, hold   | 1.168 mW  | 1.155 mW  | 1.212 mW  |
+-----------------------------------+-----------+-----------+-----------+
| Standard cells                    | 6.748 mW  | 6.256 mW  | 5.112 mW  |
+-----------------------------------+-----------+-----------+-----------+

Sign-off's slack check read +47.1 ps of setup at SS and +7.1 ps of hold at
FF. The bench, coverage and equivalence passed on the new RTL, and the
mutants caught 29 of 30 and 18 of 20 with the three survivors of release
1.0. The project's idle power check read 11.9% (0.692 of 5.832 mW): the
full load fell by 1.86 mW and the idle power rose by 0.062 mW, of which
0.042 mW is port buffers and logic that follow the bench's idle data and
0.021 mW the clock, so the ratio rose from 8.2%.

2.17 r14: the release run fails equivalence
-------------------------------------------

The first release run of the new flow, ``make signoff`` from a clean
checkout of 76be6ea, failed sign-off's equiv check:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 994 s
         fail registers: 4735 of 20895 registers' next states differ from the synthesised netlist:
         u_packer0.current_next[0], u_packer0.current_next[1], ... and 4730 more

The scan reorder had traced each chain's scan-out path back from the port
through buffers and inverters, and took the cell nearest the last flop as
the path's start. On chain 9 that cell was the inverter after
u_voq_queue.g_queue[24].tail_entry[8], which also drives logic through a
second inverter, and the reorder moved its input to the chain's new last
flop. The flow's own checks did not see it: the scan shift check passed,
since the port still followed a chain, and no equivalence ran after the
placed netlist. The run was stopped, and the sign-off command's other
checks until then had passed.

The path is now traced back only over nets that serve it alone, and an
inverter is added where the part kept has an odd number of them (none did
on this layout). ``make equiv-final`` was added, which proves the final
netlist equal to the RTL with the equivalence checker. On the first fixed
layout it still failed, because the checker left the copies of the SRAM
gates (one gate per macro) without a partner, so the macros' clock pins
could not be proved. Each bank pair now keeps its one gate, sized up to
ICGx4, with a buffer at each macro's pin (r15).

2.18 r15: fixed scan-out path and SRAM gates
--------------------------------------------

On r15 the equivalence checker proved the final netlist equal to the RTL,
and sign-off's size, structure, equiv and rtl checks passed. The project
checks passed with idle power at 12.0% of full load (0.702 of 5.871 mW) and
every chain shifting as listed. The SRAM clock pins came out as below at
the tree stage, on placement estimates.

+-----------------------------------+-----------+-----------+
| SRAM                              | Target    | Arrival   |
+===================================+===========+===========+
| u_match_table.u_sram.u_macro      | 260 ps    | 273.5 ps  |
+-----------------------------------+-----------+-----------+
| u_relay_store, bank 0, lo / hi    | 320 ps    | 311.0 /   |
|                                   |           | 349.1 ps  |
+-----------------------------------+-----------+-----------+
| u_relay_store, bank 1, lo / hi    | 320 ps    | 318.0 /   |
|                                   |           | 342.5 ps  |
+-----------------------------------+-----------+-----------+
| u_voq_store, bank 0, lo / hi      | 320 ps    | 322.4 /   |
|                                   |           | 328.7 ps  |
+-----------------------------------+-----------+-----------+
| u_voq_store, bank 1, lo / hi      | 320 ps    | 314.5 /   |
|                                   |           | 322.8 ps  |
+-----------------------------------+-----------+-----------+

The far macro of each relay bank pair is clocked 30 ps after the near one,
because the two share a gate; the target holds for their mean.

2.19 r16: release run of release 1.1
------------------------------------

``make signoff`` ran once from a clean checkout of 4f05025, at eight
threads for the flow and eight sign-off jobs, through synthesis, layout,
the hand-off views, the whole sign-off with ``--record`` and the project's
own checks, in 65 minutes. Its DEF is byte for byte that of r15. The
verdict and the project checks were:

.. code-block:: text

   SIGNOFF PASS voqtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed, 0 s
   PASS scan_shift: 16 chains, 20858 flops, every bit out as shifted in
   PASS xprop: 6 control outputs known in 402 core and 301 host samples after reset
   PASS idle_power: 12.0% of full load (idle 0.702 mW, full load 5.871 mW, limit 15%)
   PASS slvt_share 7.31% (limit 32%)
   PASS outline_clocks: die 240.57 x 160.38 um, core 586 rows, utilization 56.7 % final,
        54.0 % start (plan 54 %)

The table compares it with the release run of 1.0.

+--------------------------------------+-----------------+-----------------+
| Figure (sign-off unless named)       | r10             | r16             |
+======================================+=================+=================+
| Setup, func SS                       | +36.2 ps        | +61.7 ps        |
+--------------------------------------+-----------------+-----------------+
| Setup, shift SS                      | +858.3 ps       | +858.7 ps       |
+--------------------------------------+-----------------+-----------------+
| Hold, SS / TT / FF                   | +29.1 / +18.3 / | +20.1 / +11.8 / |
|                                      | +11.7 ps        | +7.4 ps         |
+--------------------------------------+-----------------+-----------------+
| Clock slew at TT (limit 60 ps)       | 27.9 ps         | 44.9 ps         |
+--------------------------------------+-----------------+-----------------+
| Block power at TT (workload)         | 20.72 mW        | 19.12 mW        |
+--------------------------------------+-----------------+-----------------+
| Standard cells (goal 6.10 mW)        | 6.75 mW         | 5.15 mW         |
+--------------------------------------+-----------------+-----------------+
| Clock group of the power report      | 3.52 mW         | 1.83 mW         |
+--------------------------------------+-----------------+-----------------+
| Placed cells (goal 93,000)           | 97,396          | 89,871          |
+--------------------------------------+-----------------+-----------------+
| Cell area (goal 15,891 um2)          | 15,891 um2      | 15,452 um2      |
+--------------------------------------+-----------------+-----------------+
| Cells of the HB masters, own count   | 7,522           | 1,415           |
| (goal 3,400)                         |                 |                 |
+--------------------------------------+-----------------+-----------------+
| Clock tree buffers                   | 1,214           | 802             |
+--------------------------------------+-----------------+-----------------+
| Hold buffers on SRAM pins, own count | 1,184           | 147             |
+--------------------------------------+-----------------+-----------------+
| Static drop, VDD / VSS               | 0.23 / 0.23 %   | 0.27 / 0.25 %   |
+--------------------------------------+-----------------+-----------------+
| Idle power (own check)               | 8.2 %           | 12.0 %          |
+--------------------------------------+-----------------+-----------------+
| SLVT share (own check)               | 5.1 %           | 7.3 %           |
+--------------------------------------+-----------------+-----------------+
| Mutants caught, all/control          | 29/30, 18/20    | 29/30, 18/20    |
+--------------------------------------+-----------------+-----------------+

The HB count is every cell of the HB masters in the final DEF, port
buffers that the repair resized to HB included; 502 of the 1,415 were added
as hold buffers by name. Traced from their loads, 56 hold buffers sit on
scan inputs (16 on links between leaves and 40 after the scan-in ports),
366 on data inputs and 147 on SRAM pins. The clock tree count holds the
nine SRAM clock buffers. The power of the standard cells by group, from
sign-off's per-instance table, is given below.

+-----------------------------------+-----------+-----------+
| Group (sign-off power, TT)        | r10       | r16       |
+===================================+===========+===========+
| Clock tree buffers                | 3.013 mW  | 1.579 mW  |
+-----------------------------------+-----------+-----------+
| Clock gates                       | 0.504 mW  | 0.247 mW  |
+-----------------------------------+-----------+-----------+
| Flip-flops                        | 2.062 mW  | 2.086 mW  |
+-----------------------------------+-----------+-----------+
| Logic                             | 0.622 mW  | 0.593 mW  |
+-----------------------------------+-----------+-----------+
| Inverters                         | 0.271 mW  | 0.267 mW  |
+-----------------------------------+-----------+-----------+
| Buffers                           | 0.186 mW  | 0.317 mW  |
+-----------------------------------+-----------+-----------+
| HB cells                          | 0.089 mW  | 0.056 mW  |
+-----------------------------------+-----------+-----------+
| Standard cells                    | 6.748 mW  | 5.145 mW  |
+-----------------------------------+-----------+-----------+

The worst setup path is again a packer's queue to a rack table's count, and
the worst hold at FF a scan input in packer 1. The sign-off verdict lines
and excerpts of its ir, power, slack, clocks and goals reports are in
runs/r16_signoff.txt, and the SRAM clock figures in doc/integration.rst,
section 2.2.

``make flat-hold`` on the r16 build measured the margin again on the new
layout. The block alone read sign-off's worst hold within 0.01 ps at FF.
Between registers the parent lost at most 0.004 ps; registers behind ports
lost up to 0.52 ps with the BUFx12f leaf and up to 3.78 ps with the BUFx4
leaf, and the worst hold at FF in that parent reads +4.84 ps against +7.41
ps alone, so the 5 ps margin holds it positive.

The command was then run once more with ``--release`` on the same checkout
and build, at eight jobs, in 60 minutes. It compared the recorded
figures with runs/signoff.csv and ended in:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS voqtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
