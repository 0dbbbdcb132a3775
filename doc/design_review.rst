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
