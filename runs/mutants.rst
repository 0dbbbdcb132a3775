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

The counts of caught mutants are listed below.

+--------------+------+------------------------+----------------+----------------+----------------+
| Draw         | Bar  | Before (r06)           | First rerun    | Second rerun   | r10            |
+==============+======+========================+================+================+================+
| All modules  | 26   | 27 of 30               | 29 of 30       | 29 of 30       | 29 of 30       |
+--------------+------+------------------------+----------------+----------------+----------------+
| Control      | 14   | 15 of 20               | 18 of 20       | 18 of 20       | 18 of 20       |
+--------------+------+------------------------+----------------+----------------+----------------+

Three survivors remain, and each is equivalent in function (sections 2.1,
2.6 and 2.8). The twelve runs of the bench took 25.2 s of simulation
together before and 30.5 s after, against the limit of 40 s, and line and
branch coverage stand at 99.7% and 99.6% in the final run.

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
differs. The mutant is equivalent in function and no check at the ports can
catch it. The argument was repeated for the RTL of the clock-gating change,
in which the store's SRAM clocks stop while a bank pair is idle: the read
register's own gate and its enable are unchanged, and with the mutant the
register loads the held macro output in the other cycles, which no packer
takes, so the mutant stays equivalent. The r10 run drew it again and it
survived again.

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
(section 3.5). The
mutant is equivalent in function. It raises idle power, because the
ranker's clock no longer stops, which the idle-power figure would show.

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
