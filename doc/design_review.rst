.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==============================
Mattoon-VOQTX design review
==============================

1 Method
========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: ordinary operation, limits and errors,
mode changes and resets, and the area, pin and timing budgets. A second
review of the plan added four cases (R13 to R16), and two more (R17 and
R18) were worked through against the specification with a directed check
each. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow step that covers it. Runs are
named by their plusargs (``+test=NAME``).

2 Findings
==========

The findings and their fixes are listed below.

+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                  |
+=====+==========+======================================+======================================+=============================+
| R1  | high     | Entry {5, 9, 5, 31} with credit 300  | The lowest-numbered uplink with a    | config; scoreboard bound on |
|     |          | for rack 5: uplinks 0 and 2 both     | peer serves it, the others idle.     | spray cells since the last  |
|     |          | spray 300 cells to rack 5, and two   | An offer overwrites the credit and a | offer                       |
|     |          | decrements in one cycle lose one.    | same-cycle decrement applies to the  |                             |
|     |          |                                      | new value.                           |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R2  | high     | Clock gates whose enables reset to 0 | Every gate is held open while its    | reset_core; four-state      |
|     |          | give link rows and table entries no  | domain's reset is asserted. Fresh-   | simulation of the netlist;  |
|     |          | edge in reset, and the matching      | entry counters keep stale links      | gate simulation from random |
|     |          | table holds random entries after     | unread, and written flags qualify    | starts                      |
|     |          | power-up or scan shift.              | the matching table.                  |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R3  | high     | Core reset after beat 1 of a relay   | rx_first starts a packet and         | relay                       |
|     |          | packet; beat 2 is then taken as a    | abandons one in progress; after a    |                             |
|     |          | header and writes a random entry.    | core reset beats are dropped until   |                             |
|     |          |                                      | one carries rx_first.                |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R4  | medium   | host_desc_ready falls only after the | Ready and valid outputs are ANDed    | reset_core, reset_host,     |
|     |          | synchronizer, so descriptors are     | with the inverse of their domain's   | reset_both; assertion that  |
|     |          | taken while the FIFO is cleared.     | synchronized reset.                  | no transfer is taken in     |
|     |          |                                      |                                      | reset                       |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R5  | medium   | A strobe high on two edges starts    | The engine acts on the rising edge   | strobe                      |
|     |          | two decisions, and one cell is sent  | and ignores one within 16 edges of   |                             |
|     |          | twice.                               | the last accepted strobe.            |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R6  | high     | A free and an append on one bank in  | One allocation and append and one    | exhaust; end-of-run check   |
|     |          | one cycle write the free-list head   | head advance and free a cycle in     | that every entry is free or |
|     |          | and a link twice, so an entry leaks  | each queue manager; frees wait in a  | on one queue                |
|     |          | or is handed out twice.              | short queue; an append to a queue    |                             |
|     |          |                                      | emptied in that cycle finds it empty.|                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R7  | medium   | The ranking is older than the last   | A pick is checked against the live   | spray                       |
|     |          | cells sent; a drained VOQ is picked  | backlog and head one edge later, and |                             |
|     |          | and a freed entry is read.           | its quota is capped by that backlog. |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R8  | medium   | Two first reads on different banks   | One read and one write a cycle on    | spray; FIGURE slot_latency  |
|     |          | of one store in one cycle lose a     | different banks; the latency counts  |                             |
|     |          | word.                                | four first reads on one store.       |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R9  | low      | Throughput counted in payload bytes  | Throughput counts 512 bits for each  | workload, FIGURE gbps       |
|     |          | falls to about 394 Gb/s.             | accepted cell command.               |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R10 | high     | Row-level gates alone leave about    | Two-level gating with a registered   | idle and workload runs;     |
|     |          | 1,100 gate clock pins and the slot   | enable above each large group; the   | idle-power script; sign-off |
|     |          | decision switching in idle, near 47% | slot decision runs 16 cycles after a | power                       |
|     |          | of full-load power.                  | strobe, the ranker after a change.   |                             |
|     |          |                                      | A gate for each group of 64 link     |                             |
|     |          |                                      | rows sits between a queue manager's  |                             |
|     |          |                                      | gate and its row gates (release      |                             |
|     |          |                                      | 1.1).                                |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R11 | medium   | Link read ports, selection muxes and | The cell estimate is raised, the     | cell count at first         |
|     |          | hold buffers exceed the planned      | count at first synthesis sets        | synthesis, runs/            |
|     |          | 30,000 other cells.                  | NUM_VOQ, and the planned size is     |                             |
|     |          |                                      | corrected rather than the function.  |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R12 | high     | A spray-first uplink with four reads | The spray walk covers 16 places with | spray; placed timing of the |
|     |          | on one bank launches at edge 13 or   | eligibility precomputed, picks at    | spray-pick stage            |
|     |          | 14, and a 64-place walk misses one   | edge 3, so spray-first launches by   |                             |
|     |          | cycle at SS.                         | edge 12.                             |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R13 | high     | After a core reset relay descriptors | rx_relay_ready is high only while    | relay, exhaust              |
|     |          | fill the relay store before the new  | the relay store has 8 free entries;  |                             |
|     |          | matching table arrives; the packets  | the receive engine holds relay       |                             |
|     |          | that would drain it wait behind them | packets while it is low, so          |                             |
|     |          | and the block hangs.                 | configuration always passes.         |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R14 | high     | Four packers finish VOQ messages in  | All head advances apply in the cycle | exhaust (four heads at      |
|     |          | one cycle; queued head advances land | of the transfer; only the frees wait | once), strobe               |
|     |          | after edge 3, and the slot decision  | in a queue.                          |                             |
|     |          | takes a finished descriptor as head. |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R15 | high     | An asynchronous reset of one domain  | Each reset is synchronized for       | reset_host, reset_both      |
|     |          | clears the FIFO synchronizer of the  | assertion and release in every       | (assertion swept over a     |
|     |          | other within its setup window; a     | domain; nothing is cleared           | crossing)                   |
|     |          | running queue manager sees a partial | asynchronously.                      |                             |
|     |          | pointer.                             |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R16 | high     | A command held over a slot change is | A slot start withdraws an unaccepted | strobe                      |
|     |          | taken for the new peer, and its      | command, and offsets, backlogs and   |                             |
|     |          | queue offset has already advanced.   | credit advance only on acceptance.   |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R17 | high     | An offer lowers a peer's credit      | Spray cells stop at the live credit, | spray (directed check,      |
|     |          | while it is sprayed (credit 100 at   | which an offer replaces. Cells taken | passes). Exactly 5 spray    |
|     |          | slot start, an offer of 5 after 10   | from edge w + 2 of the offer count   | cells follow the offer, and |
|     |          | spray cells). A quota fixed at the   | against the new value, and the       | the next slot without an    |
|     |          | decision sprays on, or the credit    | credit never goes below 0.           | offer sprays none.          |
|     |          | wraps and sprays without bound.      |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R18 | medium   | spray_threshold or own_rack is       | A register value is used from the    | config (directed check,     |
|     |          | written while the ranker's clock is  | next slot decision on, at most five  | passes). VOQ 9 gets 4 spray |
|     |          | stopped and no depth changes (VOQ 9  | edges after the write, whether or    | cells after the threshold   |
|     |          | at 10 cells, threshold lowered from  | not a depth has changed.             | falls to 5, none after it   |
|     |          | 20 to 5, no other traffic). The      |                                      | rises to 20 or with own     |
|     |          | eligibility computed before the      |                                      | rack 9, and 4 once own rack |
|     |          | write stays in force.                |                                      | is 40 again.                |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+

3 Review of the uplink-off change
=================================

The uplink-off change of release 1.3 was reviewed before its sign-off by
reading the interface and specification sections of its plan, the RTL change
and the edit file of the patch, and by working the cases below by hand,
without simulation, timing runs or the routed database, so the net names, pin
roles and slacks of the patch are taken as the plan gives them.

No case was found in which the RTL or the patch fails the interface, and none
of the findings is high. The findings, on the layers and timing of the patch,
its checks and verification, and the software note, are listed below.

+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                  |
+=====+==========+======================================+======================================+=============================+
| R19 | medium   | The gates of islands 42 and 18 leave | Section 12 names the route layers of | make eco with those         |
|     |          | the reset synchronizer's net, which  | the patch (M2 to M7) and its held    | settings; layer comparison  |
|     |          | crosses the die on M5 to M7 (run     | masks (V7, M8, V8 and M9), as for    | and the frozen check of     |
|     |          | r19), so that net is routed again as | r19, and counts V4 to M7 among the   | sign-off                    |
|     |          | a whole. With the default ECO layers | changed masks. The header of the     |                             |
|     |          | (M2 and M3) and held masks (V4 and   | edit file is corrected, with the     |                             |
|     |          | up) the layer comparison fails, as   | distances of section 12.2.           |                             |
|     |          | in the first try of r19. The edit    |                                      |                             |
|     |          | file states that the new pins join   |                                      |                             |
|     |          | their nets on M1 to M4.              |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R20 | medium   | Section 12.2 times only the          | Setup and hold of the enable, D and  | sign-off timing of the      |
|     |          | qualification. The gate enable is    | scan-link paths of the four spares   | patched layout, func and    |
|     |          | captured at two gates on the free    | are reported in both modes from the  | shift (setup at SS, hold at |
|     |          | trunk, ahead of the leaves that      | timing of the ECO stage. If the      | SS and FF)                  |
|     |          | launch it, and comes from the        | enable misses, it is built from      |                             |
|     |          | parser's register-write term, which  | head_valid and the head's first,     |                             |
|     |          | may carry the stall logic            | last, type and number bits, because  |                             |
|     |          | (table_write_ready, relay_ready).    | pop equals head_valid for a register |                             |
|     |          | The D paths have no hold figure,     | packet. Hold on D is repaired with   |                             |
|     |          | although the head register loads the | the two HB1xp67 of each island.      |                             |
|     |          | next beat at the edge at which the   |                                      |                             |
|     |          | spares capture. If that hold fails,  |                                      |                             |
|     |          | a register 3 write followed at once  |                                      |                             |
|     |          | by an offer of credit 15 takes all   |                                      |                             |
|     |          | four uplinks out.                    |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R21 | medium   | No run writes register 3, and the    | The model qualifies each field with  | uplink_off run (new), all   |
|     |          | testbench model ignores it like an   | uplink_off at the decision and       | cases; gate simulation of   |
|     |          | unused number, so no rule of section | allows either value inside the       | the patched netlist on the  |
|     |          | 3.5 with an uplink out of service is | window. A new run covers the window  | same run                    |
|     |          | simulated. The register-window row   | from w - 4 to w + 6, entry           |                             |
|     |          | of the collision table now covers    | {5, 5, 9, 10} with bit 0 set (uplink |                             |
|     |          | register 3 without a case.           | 1 serves 5), entry {5, 6, 7, 8} with |                             |
|     |          |                                      | bit 1 set and VOQ 6 deep (VOQ 6      |                             |
|     |          |                                      | sprayed, three active uplinks), all  |                             |
|     |          |                                      | four off, a write in mid-slot, a     |                             |
|     |          |                                      | core reset with 0xF set, the value   |                             |
|     |          |                                      | 0x3FFF0, and writes of 0xF and 0x0   |                             |
|     |          |                                      | back to back.                        |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R22 | low      | The ECO stage checks that a          | Each disconnect names the net that   | equivalence of the patched  |
|     |          | disconnected pin is connected, not   | it leaves and the stage checks it,   | netlist with the            |
|     |          | to which net, so the pin roles and   | or the pins are checked on the       | resynthesized 1.3 RTL       |
|     |          | polarities of the patch rest on its  | database of r18 before the run. The  |                             |
|     |          | comments. If pin A of _098102_       | patch starts from the database of    |                             |
|     |          | carries rd_out[13], uplink 1 takes   | r18.                                 |                             |
|     |          | the flag as its valid bit and serves |                                      |                             |
|     |          | peer 0 from a field that is not      |                                      |                             |
|     |          | valid. If _002989_ carries bit 48    |                                      |                             |
|     |          | rather than its inverse, each        |                                      |                             |
|     |          | spray_threshold write loads          |                                      |                             |
|     |          | uplink_off, and a threshold of 5     |                                      |                             |
|     |          | takes uplinks 0 and 2 out. The edits |                                      |                             |
|     |          | also pass on the database of r19,    |                                      |                             |
|     |          | where two loads of head_valid would  |                                      |                             |
|     |          | then follow uplink_off[0].           |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R23 | low      | The sign-off configuration of the    | The 1.3 RTL is synthesized and its   | equivalence in the sign-off |
|     |          | patch still names the synthesized    | netlist is named in the              | of the patch                |
|     |          | netlist of the release, and the plan | configuration, with the four spare   |                             |
|     |          | leaves it so, although section 11.6  | flip-flops mapped to                 |                             |
|     |          | asks a change of function to name    | u_parser.uplink_off if the           |                             |
|     |          | its resynthesized RTL. Equivalence   | equivalence needs a map.             |                             |
|     |          | then compares the patch with release |                                      |                             |
|     |          | 1.2 and fails on the four valid bits |                                      |                             |
|     |          | and the four new registers.          |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R24 | low      | The four disconnects from _024819_   | The four read-data slacks of section | sign-off timing at SS of    |
|     |          | route that net again as a whole      | 12.2 are taken again on the patched  | the patched layout          |
|     |          | along the AND2s, next to their       | extraction and kept in that table.   |                             |
|     |          | rd_out pins. The read data of uplink |                                      |                             |
|     |          | 1 has +3.3 ps at SS through          |                                      |                             |
|     |          | _098102_, so new coupling there can  |                                      |                             |
|     |          | take it below zero, although the     |                                      |                             |
|     |          | plan says that the read-data path    |                                      |                             |
|     |          | keeps its wire.                      |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R25 | low      | Section 3.7 of the interface says    | Only the relay and direct cells of   | uplink_off run: last        |
|     |          | that the descriptors of the off      | that peer wait for a connection. No  | transfer on the off uplink  |
|     |          | uplink's peer wait for a slot that   | cell leaves on the uplink after edge | against edge 1 of that slot |
|     |          | connects it, yet its VOQ may be      | 1 of the first slot whose edge 0 is  |                             |
|     |          | sprayed on the other uplinks         | at w + 5 or later.                   |                             |
|     |          | meanwhile, as the same paragraph     |                                      |                             |
|     |          | states. It also has software wait    |                                      |                             |
|     |          | for the end of the first slot at w + |                                      |                             |
|     |          | 5 or later, a whole slot after the   |                                      |                             |
|     |          | last cell (2,048 cycles for a slot   |                                      |                             |
|     |          | of 512 cells), which is accepted by  |                                      |                             |
|     |          | edge 1 of that slot.                 |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R26 | low      | The note gives no order for two      | After a core reset uplink_off is     | uplink_off run: reset and   |
|     |          | changes. After a core reset the      | written before the matching table.   | combined-change cases       |
|     |          | register is 0 and a table entry is   | Table writes that go with a change   |                             |
|     |          | used from the next slot that reads   | of uplink_off end four or more edges |                             |
|     |          | it, so if the table is written       | after the register write.            |                             |
|     |          | first, uplink 2, still down, sends   |                                      |                             |
|     |          | until uplink_off is written again. A |                                      |                             |
|     |          | register write at w and a table      |                                      |                             |
|     |          | write at w + 1 do not act together,  |                                      |                             |
|     |          | so a slot at w + 4 may take the new  |                                      |                             |
|     |          | entry with the old register.         |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+

Each finding was acted on before the release run of 1.3, as follows.

- R19: the ECO stage no longer routes a touched net again as a whole
  (specification, section 12.5). The patch holds V6, M7 and every mask above
  them; V4, M5, V5 and M6 change on four nets, which the layer comparison
  of ``make eco`` lists and sign-off's frozen check bounds. The edit file's
  header was corrected.
- R20: the ECO stage's timer gives +754 ps of setup at SS on the gate
  enable, +48 ps of hold at FF on the D inputs and +26 ps on the scan links
  (run record 2.27); sign-off times the patched layout in both modes.
- R21: the runs +test=config,uplink_off and +test=random,uplink_random (two
  seeds) cover the cases of this row, and ``make uplink-mutants`` shows
  twelve mutants of the register and its use caught.
- R22: each disconnect of the patch names the net it leaves, and the stage
  stops on any other; ``make eco-equiv`` proves the patched netlist before
  routing, and ``make eco-equiv-case`` shows a patch with two uplinks
  swapped fail that proof.
- R23: signoff/voqtx_eco.toml names the new RTL's synthesized netlist, and
  sign-off's equiv and rtl checks passed on the routed patch.
- R24: the read-data slacks through the four AND2s are +3.4 to +43.4 ps at
  SS after the patch in the ECO stage's timer, against +3.3 to +43.1 ps
  before (run record 2.27).
- R25 and R26: the interface's software note (section 3.7) was corrected;
  the uplink_off run checks that the slot in progress keeps sending and
  that a core reset clears the register.

The cases below were worked through and hold.

- The decode of register 3 from the inverted head bits, where the OAI21 gives
  the write or the reset, and the D of each bit (head_data[u] & ~reset) from
  the AOI21 and AOI22 with joined inputs.
- The qualification, a NOR2 of the written flag's QN and the off bit, and the
  mapping of uplink u to bit 7u+6 through the AND2s of section 12.2.
- Bits above 3, register numbers 4 to 15, and back-to-back writes.
- A core reset with bits set, and unknown values after power-up or scan,
  which the first core reset clears because the gates are open in reset.
  The island gates keep test_mode on their test enable, so the spares shift
  and capture as in release 1.2.
- The window of section 5. The slot decision samples the qualified entry
  once, at edge 2, so a write that acts at once is used from the slot whose
  edge 0 is at w.
- The slot rules. Idle, duplicate peer, peer exclusion from spraying and the
  active ranks are all computed from the qualified valid bits, so a write in
  mid-slot leaves the slot as decided, all four off sends nothing, and the
  latency of the uplinks in service is unchanged.
- Idle power. The island gates stay closed outside a write and reset, as
  they did outside reset in release 1.2.

4 Review of the spare plan and clock tree of release 1.4
========================================================

The revised spare plan (specification, section 11) and the clock tree fix
(sections 8.1 and 8.2) of release 1.4 were reviewed before the release
layout against the specification and the interface. The review read the
plan, the spare and clock tree stages, the spare report, the settings and
the scan reorder as they stood on a trial layout, with the earlier review
and the run records of the spare gates. The flow's timer and the spare
report were run on a copy of that trial layout's database; no simulation
or routing was run. Two findings are high: the spare report could not pass
any patch that uses a spare flip-flop, and the spare scan links climbed
above M4, which the plan says a patch leaves alone. The findings and their
fixes are listed below.

+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                  |
+=====+==========+======================================+======================================+=============================+
| R27 | high     | make spare-report with the           | The used-spare line prints the       | spare-report and            |
|     |          | rehearsal's edit file stopped on a   | island as text. The eco case leaves  | spare-report-eco-case on    |
|     |          | used root cell, whose line printed   | out the spare named by               | the rehearsal patch         |
|     |          | the word root with an integer        | SPARE_LEFT_OUT, as eco-equiv-case    |                             |
|     |          | format, so no patch that uses a      | takes its wrong line from            |                             |
|     |          | spare flip-flop could pass the       | ECO_CASE_LINE.                       |                             |
|     |          | report. spare-report-eco-case still  |                                      |                             |
|     |          | named a spare of release 1.3.        |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R28 | high     | The tree walk reached the spare      | The clock tree stage puts an         | count of spare QN nets with |
|     |          | trunk as one subtree, so the 131     | island's spare flops into the chain  | wire above M4 on the        |
|     |          | core_clk spares were flops 0 to 130  | after the nearest other flop of      | release layout (run         |
|     |          | of chain 12, linked island to island | their clock (section 11.2).          | record); the rehearsal's    |
|     |          | (up to 301 um), and 46 of the 138    |                                      | layer comparison            |
|     |          | spare QN nets reached M5 to M7. A    |                                      |                             |
|     |          | patch that takes Q from such a flop  |                                      |                             |
|     |          | changes V4 and up.                   |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R29 | medium   | The skew limit did not reach the     | The spare trunks are built after the | clock tree stage log;       |
|     |          | spare trunk. Spare flops were        | registers' tree, and each root gate  | sign-off timing of the      |
|     |          | clocked up to 70 ps at SS before the | moves beside the driver of the trunk | release (shift-mode hold on |
|     |          | registers within 25 um, so the       | net that brings its spare flops'     | the spare scan links) and   |
|     |          | rehearsal's spare lost 59 ps of      | mean arrival nearest the other       | of the rehearsal            |
|     |          | setup on head_valid's D and its      | registers'; delay cells after the    |                             |
|     |          | loads 21 ps of hold at FF.           | root gate make up the rest (section  |                             |
|     |          |                                      | 11.2).                               |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R30 | medium   | Every spare-flop patch opens the     | Idle measured shut and open: with    | idle power check on the     |
|     |          | root gate, and from then on the      | one root gate for the die, opening   | release layout and on the   |
|     |          | whole spare trunk switches on every  | it on the rehearsal took the idle    | rehearsal                   |
|     |          | edge; in release 1.3 that trunk left | ratio from 12.7% to 15.4%. The root  |                             |
|     |          | the idle ratio at 14.98% against     | is split into one gate for each      |                             |
|     |          | 15%.                                 | quarter of the die and clock, so     |                             |
|     |          |                                      | that a patch opens a quarter         |                             |
|     |          |                                      | (sections 11.2 and 11.5).            |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R31 | medium   | The guard (8 ps) lay below the 14 ps | The stage takes every gate a second  | clock tree stage log; make  |
|     |          | difference of estimate and routed    | time with the others in place, adds  | sram-clocks with sign-off's |
|     |          | arrival, the stage kept the best     | delay cells ahead of a tap where the | parasitics on the release   |
|     |          | candidate silently when none fitted, | nearest trunk net is early, warns    | layout                      |
|     |          | and never took an earlier gate       | for a macro within the guard and     |                             |
|     |          | again; the table drifted to 7.6 ps   | stops for one outside its window.    |                             |
|     |          | inside its late edge.                |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R32 | medium   | The targets of 320 and 260 ps were   | Targets kept; section 8.2 gives the  | make sram-clocks on the     |
|     |          | set for registers clocked at about   | slacks of release 1.4 at each macro, | release layout              |
|     |          | 300 ps at SS; the tree of release    | from sign-off's parasitics, and the  |                             |
|     |          | 1.4 clocks them at 355 to 395 ps, so | integration notes list them.         |                             |
|     |          | the table's read and the relay       |                                      |                             |
|     |          | store's address setup have less      |                                      |                             |
|     |          | margin than section 8.2 gives.       |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R33 | low      | The clock tree stage's skew report   | The stage prints the spread of       | clock tree stage log; run   |
|     |          | read 315 ps for core_clk, from the   | register clock arrivals of each      | record                      |
|     |          | reset synchronizer to the root spare | clock at SS from global routes.      |                             |
|     |          | gate, and no report gave the skew    |                                      |                             |
|     |          | between registers that the 65 ps     |                                      |                             |
|     |          | limit bounds.                        |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R34 | low      | The tie-high cells had no connected  | Every tie-high drives a net of its   | frozen check of the         |
|     |          | pin in the base, and sign-off's      | own in the base, so a patch adds     | rehearsal                   |
|     |          | frozen check counted such a cell as  | loads only.                          |                             |
|     |          | added when a patch connected it      |                                      |                             |
|     |          | (r19).                               |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R35 | low      | The spare report passed a gate       | The report checks input A against    | spare-report;               |
|     |          | enable on the other clock's reset, a | its own clock's synchronizer, each   | spare-report-gates-case     |
|     |          | spare flop on the free clock or      | spare flop's clock against its       | covers the gate clock and   |
|     |          | another island's gate, and a gate    | island's gates, and each gate's test | the tie input               |
|     |          | whose test enable is not on          | enable against test_mode.            |                             |
|     |          | test_mode.                           |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R36 | low      | Section 11.2 named only the core and | Section 11.2 names the reset of the  | not covered: no patch on    |
|     |          | host resets for a used spare; the    | register group that the spare joins, | the FIFO's core side was    |
|     |          | core side of the host FIFO is        | that synchronizer included.          | made                        |
|     |          | cleared by either, through           |                                      |                             |
|     |          | u_host_if.u_core_reset_sync, so a    |                                      |                             |
|     |          | spare made that way would keep its   |                                      |                             |
|     |          | value through a host reset.          |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R37 | low      | No rehearsal puts a write-loaded     | A second rehearsal moves the         | make patch-write (proof,    |
|     |          | register behind both gates, with its | parser's uplink_off[0] to a spare    | wrong case, ECO stage,      |
|     |          | decode on the island gate, through   | whose island gate takes the          | layer comparison) and make  |
|     |          | the proof and the ECO stage.         | register's write decode (run         | patch-write-checks on the   |
|     |          |                                      | records, record 2.33).               | base of release 1.4         |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R38 | low      | Sections 11.4 and 11.5 gave the      | Counts of release 1.4 in section 11  | make spare-report on the    |
|     |          | counts of release 1.3, and the       | and its run record; the report's     | release layout              |
|     |          | report's share left out the root     | share counts the root cells.         |                             |
|     |          | cells.                               |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+


The cases below were worked through and hold.

- An enable held at 1, tied or through the OR, passes the clock in the
  flow's timer and in sign-off's, so a patch that opens a gate with a tie
  leaves its flip-flops timed.
- All spare flip-flops are clocked in both modes, and the unconstrained
  endpoints are the three of release 1.1.
- The reset reaches the gate enables with over 300 ps of setup at SS and
  147 ps of hold at FF, and root and island gates open in the same low
  phase, so the spares load on the first reset edge, from X too.
- Nothing behind the root gates switches in idle or under load while they
  are shut.
- The SRAM gates are taken in a fixed order, so the stage repeats exactly.

5 Review of the 900 MHz grade
=============================

The timing plan of the 900 MHz grade (specification, section 13) and the
changes from release 1.4 to the grade's release layout were reviewed before
that layout was built, against the specification and the interface. The
review read the constraints, the sign-off configurations, the design
description, the clock tree, spare and timing-plan scripts, the checks that
read the clock period, and the documents. It ran no tool. The RTL is not
changed for the grade. One finding is high: the trials behind the plan had
no run record. The findings and their fixes are listed below.

+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| ID  | Severity | Failing case                         | Fix                                  | Covered by                  |
+=====+==========+======================================+======================================+=============================+
| R39 | high     | Section 13 rested on trials r22a to  | Run record 2.34 gives the trials,    | make timing-plan on r21 and |
|     |          | r22c and a synthesis at 1.111 ns,    | their commands and class tables, and | on the release layout       |
|     |          | none of which had a run record.      | the README the grade's figures.      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R40 | medium   | The class table matched endpoints of | Endpoints match by register and pin  | the class table of record   |
|     |          | two layouts by full pin name, so an  | without the cell type; make          | 2.34                        |
|     |          | endpoint that synthesis mapped to    | timing-plan takes TIMING_AFTER.      |                             |
|     |          | another flop type read as met.       |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R41 | medium   | Section 13.3 called classes 5, 7 and | The text groups classes 3 to 8 and   | not covered (document)      |
|     |          | 10 deep logic in one place, against  | 10 as long nets and 1, 2 and 9 as    |                             |
|     |          | spans of 112 to 294 um, and gave the | deep logic, and gives the stores'    |                             |
|     |          | stores' address paths 100 ps that    | address paths as a class that met    |                             |
|     |          | class 6 did not have on r21.         | by buffering.                        |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R42 | medium   | The SRAM windows kept their reasons  | Section 13.4 gives each macro's      | make sram-clocks and        |
|     |          | from 800 MHz, and the table's read   | arrival and its address and read     | sign-off setup on the       |
|     |          | is the worst path of r22c.           | slack on the release layout.         | release layout              |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R43 | medium   | The plan gave hold only at SS, while | Section 13.4 and the README give     | sign-off hold and make      |
|     |          | FF binds, on a layout with more SLVT | hold at SS and FF in both modes and  | flat-hold on the release    |
|     |          | and cells.                           | the flat hold of the release layout. | layout                      |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R44 | medium   | The goals of release 1.2 (5.40 mW,   | The grade's goals stand in           | sign-off goals              |
|     |          | 93,000 cells, 15,891 um2) left with  | signoff/voqtx_900.toml with their    |                             |
|     |          | the 800 MHz configuration and        | reasons (section 13.1).              |                             |
|     |          | nothing replaced them.               |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R45 | medium   | make signoff-patch named the deleted | The patch targets take this commit's | signoff validate in make    |
|     |          | 800 MHz patch configuration, and the | layout as their base and the grade's | signoff-ci; make            |
|     |          | grade's patch configuration took its | patch configuration; the rehearsals  | signoff-patch on the        |
|     |          | base from the rebuild of release     | on release 1.4 run from that         | release layout              |
|     |          | 1.4.                                 | release's last commits.              |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R46 | medium   | The specification and the interface  | Both give the 900 MHz figures beside | not covered (documents)     |
|     |          | gave the 800 MHz clock, budgets and  | release 1.4's; the integration notes |                             |
|     |          | uplink rate outside section 13.      | have a section for the grade.        |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R47 | medium   | The grade's 455.4 Gb/s scaled a      | The bench ran at 1.111 ns (404.8     | sign-off bench and the      |
|     |          | figure measured at 1.25 ns, and the  | Gb/s by its count, 455.4 Gb/s at the | grade_gbps goal             |
|     |          | bench's count of 1.25 ns cycles was  | grade); the README lists the count   |                             |
|     |          | listed nowhere. At 1.111 ns the host | and the host feed's give-up as       |                             |
|     |          | feed gets fewer host edges a core    | weaknesses of the locked bench.      |                             |
|     |          | edge, and its wait gives up after    |                                      |                             |
|     |          | 3,000 core edges without failing.    |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R48 | low      | The reach case moved a register so   | The case moves a register to 25.5 to | make                        |
|     |          | far that the old 27 um rule failed   | 26.5 um, make signoff runs it, and   | spare-report-reach-case on  |
|     |          | it too, and no make target of the    | sections 11.3 and 11.4 give the      | the release layout          |
|     |          | release ran it.                      | reach without allowance.             |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R49 | low      | The SRAM tap rounds took again gates | The rounds count the planned delay   | clock tree stage log of the |
|     |          | that planned delay cells, and named  | cells and name the gates left        | release layout              |
|     |          | no gate left outside after the last. | outside; section 8.2 gives the       |                             |
|     |          |                                      | rounds.                              |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R50 | low      | The scan budget of 444 ps binds the  | Section 13.1 says so; 40% of the     | sign-off sdc check          |
|     |          | host_clk chains and scan_en too,     | core period binds every scan port,   |                             |
|     |          | which had 500 ps in release 1.4.     | as before.                           |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+
| R51 | low      | Run records cited the checker's      | The excerpts stand at a path under   | grep for the tools' names   |
|     |          | excerpts by a path that named the    | tools/ that names no tool.           | outside tools/              |
|     |          | tool.                                |                                      |                             |
+-----+----------+--------------------------------------+--------------------------------------+-----------------------------+

The cases below were worked through and hold.

- The SDC and the grade's limits agree in both modes: 1111 and 1666 ps,
  38 and 8 ps of uncertainty, the derates, and budgets of 700, 500, 600,
  556 and 444 ps, with 4 ns on the scan ports in shift mode.
- The macro power is 900/800 of release 1.4's, and the grade's throughput
  follows the bench's count.
- The design description, the unknown-output check and the uplink-off
  mutant runner read 1.111 ns. The RTL, the bench and the SRAM models are
  those of release 1.4.
- The crossings and the raw resets are bounded to one core period, which
  is tighter than host_clk needs.
- The port registers of r21 spread 21.3 ps from their mean arrival at SS,
  within 5% of the grade's period (55.6 ps).
