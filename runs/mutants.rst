.. ----------------------------------------------------------------------------
.. mutants.rst : surviving mutants of the testbench and their answers
.. ----------------------------------------------------------------------------

============================
Mattoon-VOQTX mutation check
============================

1 Result
========

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic, and the testbench must catch 26 and 14 of them. The mutation
check of the r06 sign-off, on the RTL of 660d1cc, left eight survivors. The
testbench was sharpened against each of them, and the same draw was run again
on the same RTL (first rerun), then once more together with the bench and
coverage checks (second rerun), after the checks of section 2.8 were added.
The whole sign-off of release run r10, on the RTL after the clock-gating
change, drew the same mutants and left the same three survivors. In every
run one further mutant of the first draw (number 0) was replaced as proved
equivalent.

The testbench of release 1.4 adds probes of the clock gates that the
specification keeps shut in idle (section 4). They run as an extra bench of
sign-off, which counts for coverage and mutants but not at a release, so
the table gives both counts for it: all benches, and the design's own bench
alone in parentheses. The same draw was made on the same RTL, with
``signoff run signoff/voqtx.toml --only lock,design,bench,coverage,mutants``
at four threads.

The counts of caught mutants are listed below.

+--------------+------+------------------------+----------------+----------------+----------------+---------------------+
| Draw         | Bar  | Before (r06)           | First rerun    | Second rerun   | r10            | Release 1.4 bench   |
+==============+======+========================+================+================+================+=====================+
| All modules  | 26   | 27 of 30               | 29 of 30       | 29 of 30       | 29 of 30       | 30 of 30 (29)       |
+--------------+------+------------------------+----------------+----------------+----------------+---------------------+
| Control      | 14   | 15 of 20               | 18 of 20       | 18 of 20       | 18 of 20       | 19 of 20 (18)       |
+--------------+------+------------------------+----------------+----------------+----------------+---------------------+

Mutants 6 and 101 are caught by the probes' idle run, and mutant 108 remains
the one survivor, equivalent in function (section 2.8). The twelve runs of
the bench took 25.2 s of simulation together before and 30.5 s after the
reruns, against the limit of 40 s. In release 1.4 they
simulate 337 us against 324 us in release 1.3 and took 20 to 25 s in three
runs against 18 to 24 s for the bench of release 1.3 in three runs beside
them, on a shared machine. The extra bench simulates 106 us in four runs.
Line and branch coverage stand at 99.7% and 99.6%, from the design's own
bench alone as well.

2 Survivors
===========

2.1 Mutant 6: test pin of the relay read-register gate
-------------------------------------------------------

``test_mode`` is inverted at pin SE of ``u_relay_store.u_data_gate``, so the
gate is open in functional mode and the read register of the relay store
loads in every cycle rather than only after a read. A packer takes the word
only in the cycle of its ``return_valid``, which rises at the edge that
loads the register after the read, and it has stored the word by the next
edge. A later load therefore changes no word that is used, and only power
differs, so no check at the ports can catch it.

The probe of the gate (section 4) sees the first pulse without a read. The
mutant is caught by the idle run of the probes::

   BENCH FAIL edge 20: u_relay_store.u_data_gate pulsed at edge 20 with no read at the edge before

At a release the extra bench does not count, and the mutant is then a
survivor of the bench alone, equivalent at the ports as argued above.

2.2 Mutant 23: link row 324 of the relay queue
----------------------------------------------

The row gate of entry 324 of the relay link array is enabled whenever 324 is
the row that the write port addresses, whether a link is written or not.
While the free queue is empty its read pointer names the slot of the eighth
last free, so the row of that entry was written with the head of its bank's
free list although nothing was freed. The entry then has a wrong successor in
the free list, and the next allocations through that list hand out an entry
twice. No run refilled the relay store from its free lists after a drain
with idle cycles between frees, so the damaged list was never walked.

The exhaust run now drains a full relay store through one uplink, one free
every four cycles with no append between, so that each entry stands as the
stale one for three cycles, and fills the store again from its free lists,
twice. The relay run also turns the relay store over three times behind
deep queues. The mutant is caught by exhaust (wrong cell at the head of
relay queue 9).

2.3 Mutant 27: peer of uplink 1 at place 10 of the ranking
----------------------------------------------------------

``field_valid[1]`` is stuck at 0 in the test that keeps the peer of field 1
from being a spray candidate at place 10, so that peer may be sprayed by
another uplink. The only case with a peer among the ranked places put it at
place 0. A peer at place k is picked only if at most seven candidates stand
above it, so a deep place needs VOQs above it that may not be sprayed.

The spray run now places the peer of every field at each of places 0 to 7
(eight slots over eight VOQs of 9 to 2 cells) and at places 8 to 11 (sixteen
slots, with the own rack at place 0 and the other three peers at places 1 to
3), with a threshold of 2 and a credit of 32 so that second picks get cells.
The mutant is caught by spray (VOQ 39, peer of uplink 1 at place 10, sprayed
by uplink 2). A peer at place 12 or deeper has at least eight candidates
above it in a settled ranking, since only the own rack and three other peers
can be excluded, so the same mutant there shows only while the ranking is
being sorted.

2.4 Mutant 90: relay backlog taken by a VOQ cell
------------------------------------------------

``cell_kind[u] == KIND_RELAY`` is stuck at 1 for uplink 3 and rack 24, so a
direct or spray cell of VOQ 24 on uplink 3 is counted against the relay
backlog of rack 24. Each queue had been served on one uplink only, and VOQ
24 never on uplink 3.

The relay run now has every relay queue and VOQ send a last cell on each
uplink in turn (one-cell descriptors, slot_cells 2), and a fifth turn shows
a backlog that a cell of the fourth left wrong. The mutant is caught by
relay (peer 24 sends no relay cell of the one due).

2.5 Mutant 100: credit of peer 37 on uplink 2
---------------------------------------------

Bit 0 of the constant is inverted in ``cell_kind[u] == KIND_SPRAY`` for
uplink 2 and peer 37, so direct cells take credit and spray cells do not.
Racks 30 to 37 were only ever spray sources and never a peer with credit.

The spray run now serves every rack as a peer on every uplink with one
direct cell and a credit of one, so that exactly one spray cell is due, and
then again with no offer, when none is due. Racks 30 to 37 are peers in a
second phase with racks 0 to 7 as the sources. The mutant is caught by spray
(uplink 2, peer 37, no spray cell of the one due).

2.6 Mutant 101: ranker trigger inverted
---------------------------------------

``|voq_taken`` is inverted in ``voq_changed``, which is then high in every
cycle without a VOQ cell, so the ranker runs almost always. Its list settles
to the same order, since equal depths keep their places, and a depth change
still reaches the ranking within one refresh round. Only the moment within
the lag that the interface allows changes, and with it which of two equal
depths stands first. Both are left open by the Mattoon-VOQTX interface
(section 3.5), so the mutant is equivalent at the ports.

The specification lets the ranker run only after a depth has changed, and
the probe of its gate (section 4) fails once the ranker's clock runs with no
depth change within the ranking's age of 1,024 edges. The mutant is caught
by the idle run of the probes::

   BENCH FAIL edge 1025: u_ranker.u_rank_gate pulsed at edge 1025 with no depth change for 1025 edges

At a release it is a survivor of the bench alone, as mutant 6 is.

2.7 Mutant 103: last relay cell of uplink 0 for queue 42
--------------------------------------------------------

``cell_is_last`` of packer 0 is stuck at 0 in the relay queue's
``cell_done`` for queue 42, so the head of relay queue 42 does not advance
after its last cell is sent on uplink 0. Relay queue 42 was served on uplink
1 only. The rotation of section 2.4 catches it in relay (wrong cell at the
head of relay queue 42).

2.8 Mutant 108: relay source of packer 2 taken as known
-------------------------------------------------------

The value after ``source_blocked = 1'b1`` is stuck at 0 for the relay
source of packer 2, so an unknown relay source no longer stops the search
for the next source. The relay and direct sources become known together, at
the same edge, and each spray source no earlier than the source before it,
so the search then stops at the direct source, which is unknown as well. The
outputs are the same in every cycle, and the mutant is equivalent. The same
holds for the direct source and the first spray pick.

The same change on the last source (the second spray pick) is not
equivalent. The search then ends before the second pick is known, and an
uplink whose first pick has no cells left sends nothing. A copy of the RTL
with that change passed all twelve runs. The spray run now starts a slot 16
to 18 edges after a slot that drained the first pick, on each uplink, and
checks that exactly the credit of 2 is sprayed. That copy fails there.

3 Checks seen to fail
=====================

The directed checks added for rows R17 and R18 of the design review pass on
the RTL. Each was run once on a copy of the RTL with a fault planted for it,
outside the repository, and failed as below.

+------------+------------------------------------------+-----------------------------------------------+
| Check      | Planted fault                            | Failure                                       |
+============+==========================================+===============================================+
| R17, spray | an offer is ignored while the credit is  | peer 27: a sixth spray cell after an offer of |
|            | above zero                               | 5 at edge 1208                                |
+------------+------------------------------------------+-----------------------------------------------+
| R18,       | the ranker's eligibility register is     | threshold lowered to 5: 0 spray cells of VOQ  |
| config     | clocked only while the ranker sorts      | 9 and 0 of others, 4 due                      |
+------------+------------------------------------------+-----------------------------------------------+

4 Clock gates
=============

The specification keeps the gates below shut while their loads are idle
(Mattoon-VOQTX specification, sections 8.3 and 12.6). Probes bound into the
gate and SRAM cells (tb/voqtx_gate_probes.sv) count the pulses of each gate,
and the bench judges every pulse against the levels sampled before its edge
and the model's state. The edges of a reset and the four after it are not
judged, because every gate is open while its domain is held in reset.

+----------------------------------+------------------------------------------------------------+
| Gate                             | A pulse at edge e needs                                    |
+==================================+============================================================+
| u_slot_decide.u_decide_gate      | a strobe accepted 1 to 16 edges before                     |
+----------------------------------+------------------------------------------------------------+
| u_ranker.u_rank_gate             | a VOQ depth change within 1,024 edges, or a write of       |
|                                  | own_rack or spray_threshold within 5                       |
+----------------------------------+------------------------------------------------------------+
| u_relay_store.u_data_gate,       | a read of the same store at edge e - 1                     |
| u_voq_store.u_data_gate          |                                                            |
+----------------------------------+------------------------------------------------------------+
| u_host_if.u_input_gate           | host_desc_valid high at that host_clk edge                 |
+----------------------------------+------------------------------------------------------------+
| u_host_if.u_output_gate          | within 64 edges, a host descriptor taken, a reset, or a    |
|                                  | VOQ store within 32 entries of full                        |
+----------------------------------+------------------------------------------------------------+
| u_parser.u_beat_gate             | rx_valid high, or rx_ready low while a beat waits          |
+----------------------------------+------------------------------------------------------------+
| u_parser.u_uplink_off_gate       | a write of uplink_off within 5 edges                       |
+----------------------------------+------------------------------------------------------------+
| SRAM clocks (eight store macros, | ce_in high                                                 |
| the matching table)              |                                                            |
+----------------------------------+------------------------------------------------------------+

The probes name cells inside the design, which the bench's own build may not
do, so the probe file is left out of it and stands in an extra bench of the
same top (signoff/voqtx.common.toml) with four runs: idle, relay, exhaust
and random with uplink_random at seed 1. Sign-off runs that bench on the RTL
for coverage and on the flattened RTL of the mutants, whose gate and SRAM
cells keep their instance names, and never on a netlist. The bench's own
twelve runs, and the gate-level runs that repeat them on the synthesized
and final netlists, have no probes: they print ``clock gates: not probed,
this build has no gate probes`` and judge nothing there. A build with the
probe file in which a listed cell has no probe fails.

Each check was run once on a copy of the RTL with its gate opened, outside
the repository. The probe runs failed as below, and the bench's own twelve
runs passed on every copy but the last, since only gate activity changed.

+----------------------------+----------------------------------------+------------------------------------------------------+
| Check                      | Planted fault                          | First failure (probe run)                            |
+============================+========================================+======================================================+
| slot decision              | u_decide_gate enabled always           | idle: u_slot_decide.u_decide_gate pulsed at edge 20  |
|                            |                                        | with no strobe accepted in the 16 edges before       |
+----------------------------+----------------------------------------+------------------------------------------------------+
| ranker                     | mutant 101, ``|voq_taken`` inverted    | idle: u_ranker.u_rank_gate pulsed at edge 1025 with  |
|                            |                                        | no depth change for 1025 edges                       |
+----------------------------+----------------------------------------+------------------------------------------------------+
| relay read register        | mutant 6, and test_mode inverted at    | idle: u_relay_store.u_data_gate pulsed at edge 20    |
|                            | every gate of u_relay_store            | with no read at the edge before                      |
+----------------------------+----------------------------------------+------------------------------------------------------+
| VOQ read register          | read register gates also opened by a   | exhaust: u_voq_store.u_data_gate pulsed at edge 49   |
|                            | write                                  | with no read at the edge before                      |
+----------------------------+----------------------------------------+------------------------------------------------------+
| store SRAM clocks          | bank 0 gate enabled always             | idle: u_relay_store.u_b0_lo pulsed at edge 20 with   |
|                            |                                        | ce_in low                                            |
+----------------------------+----------------------------------------+------------------------------------------------------+
| matching-table SRAM clock  | u_macro_gate enabled always            | idle: u_match_table.u_sram pulsed at edge 20 with    |
|                            |                                        | ce_in low                                            |
+----------------------------+----------------------------------------+------------------------------------------------------+
| host input register        | u_input_gate enabled always            | idle: u_host_if.u_input_gate pulsed at edge 23 with  |
|                            |                                        | host_desc_valid low                                  |
+----------------------------+----------------------------------------+------------------------------------------------------+
| FIFO output register       | u_output_gate enabled always           | idle: u_host_if.u_output_gate pulsed at edge 80 with |
|                            |                                        | no host descriptor in the 64 edges before and room   |
|                            |                                        | in the VOQ store                                     |
+----------------------------+----------------------------------------+------------------------------------------------------+
| parser head register       | u_beat_gate enabled always             | idle: u_parser.u_beat_gate pulsed at edge 20 with    |
|                            |                                        | rx_valid low and no beat waiting                     |
+----------------------------+----------------------------------------+------------------------------------------------------+
| uplink_off gate            | u_uplink_off_gate also enabled by any  | idle: u_parser.u_uplink_off_gate pulsed at edge 29   |
|                            | head beat                              | with no write of uplink_off in the 5 edges before    |
+----------------------------+----------------------------------------+------------------------------------------------------+

Mutants 6 and 101 were taken from the draw of the mutation check itself, on
its flattened RTL. The other faults were run in the simulator on copies of
the RTL. The ranker's fault passes the random run, whose depths change in
almost every cycle, and the VOQ read register's fault passes the idle run,
which writes nothing. Every other fault fails all four probe runs. The
uplink_off fault also loads the register from other beats, so the bench's
own runs fail on it too (no command launched by edge 14).

5 Register window
=================

Release 1.4 brings the model's window for configuration registers 0 to 2 to
the interface's: a slot whose edge 0 is at w - 3 or earlier takes the old
value, one at w + 5 or later the new value, and one in between any value
written since, so that two writes inside one window are modelled. The
register_window test sweeps a slot across one write and across two writes
one edge apart of own_rack, slot_cells and spray_threshold. The RTL takes
own_rack from w, slot_cells from w - 2 and spray_threshold from w + 1.

The write's effect was moved on copies of the RTL's parser, outside the
repository, and the bench of release 1.3 and that of release 1.4 were run
on each, with the results below.

+----------------------------------------+------------------------+-----------------------------------------------+
| Copy                                   | Bench of release 1.3   | Bench of release 1.4                          |
+========================================+========================+===============================================+
| two edges early: each register follows | all twelve runs pass   | config,uplink_off,register_window fails       |
| the write's beat at the port and then  |                        |                                               |
| at the parser's head                   |                        |                                               |
+----------------------------------------+------------------------+-----------------------------------------------+
| two edges late: two more registers     | all twelve runs pass   | all twelve runs pass                          |
| behind each register                   |                        |                                               |
+----------------------------------------+------------------------+-----------------------------------------------+
| five edges late                        | all twelve runs pass   | config,uplink_off,register_window fails       |
+----------------------------------------+------------------------+-----------------------------------------------+

Two edges early, slot_cells reaches a slot at w - 4, and the model and the
test both fail::

   BENCH FAIL edge 31278: uplink 0 slot 140: illegal cell, more than slot_cells 2: addr=1e41405720b3cd82 len=63 rack=7 kind=0 tag=aa18 first=0 last=0
   BENCH FAIL edge 31305: register 1 2 to 5 at edge 31265, slot at 31261: 5 and 0 cells, 5 in all, value 2 due

Two edges late, the RTL takes the registers from w + 2, w and w + 3, which
lies inside the interface's window, so the bench passes, as it must. No
register of the RTL is taken later than w + 1, so a delay is caught only
where it passes w + 4: five edges late, spray_threshold reaches the slot at
w + 5 too late::

   BENCH FAIL edge 35991: register 2 20 to 5 at edge 35946, slot at 35951: 0 and 0 cells, 0 in all, value 5 due

The model alone does not see this case, because it leaves the spray quota
open for the ranking's age after a threshold change, so the test is the
check of the window's late side.
