Firenze-MSU specification
=========================

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. Records
come in on a 384-bit AXI4-Stream, tagged with their run, and are parked in twelve
128x64 register-file macros. Only an 8-bit slot number and a 37-bit rank then
travel through a tree of fifteen two-input nodes. The rank is built from the
record's offset-value code, so most decisions are one compare of two ranks. When
two ranks are equal, one of two tie resolvers reads both keys and settles it. The
output unit reads the winner back from the macros and sends it east, and the
freed slot goes back to the writer as a credit. What is seen at the ports and
registers is given in the interface page; this page gives the design behind it.

The block is one flat level, ``firenze_msu``, in ASAP7 at 900 MHz (1.111 ns).

There are two revisions. Revision A is the design as frozen for the first
stepping. Revision B adds the full-match shortcut, a way for a node to settle two
equal keys without a resolver, under the enable bit CONFIG.SHORTCUT. It is built
as an ECO on revision A's layout, and with the bit clear it behaves like revision
A in functional use (see Revision B for the exact rule). Where revision B differs,
the section concerned says so.

Ranks and slots
---------------

Inside the unit a code is compared as the 37-bit rank {end, 8 - offset, value},
and the smaller rank is the smaller record. A full-key match (offset 8, value 0)
has rank 0. The end bit marks a sentinel, which closes a run's batch and ranks
above every record.

This works because of the usual offset-value coding property. When two records
are coded against the same base and their ranks differ, the smaller rank is the
smaller key, and the loser's code against the winner equals its code against
the base. So a node keeps both heads coded against its own previous output, and
only equal ranks need the keys.

A slot is s = {run[3:0], index[3:0]}. Each run has sixteen slots used as a ring.
The slot group is run[0]: even runs live in group 0 and odd runs in group 1, so
the two inputs of every first-level node read from different groups. Within a
group the macro address is {run[3:1], index}.

.. list-table:: Macros (fakeregfile_128x64, 1R1W, 8.36 x 33.6 um)
   :header-rows: 1

   * - instance
     - contents
     - read by
   * - group[g].lane[l].u_key (8)
     - key words 2l and 2l+1 of group g
     - resolvers, output unit
   * - group[g].u_payload (2)
     - payload
     - output unit
   * - group[g].u_code (2)
     - {last, offset, value} in bits 36:0
     - leaf feeders

Every macro sits behind ``msu_sram``. Its read is synchronous: the address is
sampled on the clock edge and the data is valid 218 ps later in the typical view.
The wrapper gates rclk and wclk with the read and write enables through two clock
gates, because the view counts 1.345 pJ on every clock edge and a free-running
pair of clocks would add about 4.8 mW a macro. All write ports belong to the input
unit. Reads of the code macros belong to the leaf feeders, reads of the payload
macros to the output unit, and the key macros of a group have one read port that
the output unit and the two resolvers share.

Cycle conventions
-----------------

Edge n is a rising edge of clk, and cycle n is the time between edge n and edge
n+1. A register loads at an edge, so a value computed in cycle n is seen in
cycle n+1.

.. list-table:: Path of one record, no ties, no stalls
   :header-rows: 1

   * - event
     - when
   * - record on s_axis, accepted
     - cycle x
   * - input register loaded, checks and write address computed
     - edge x+1, cycle x+1
   * - slot written in six macros of its group, ring write pointer advanced
     - edge x+2
   * - code read by the leaf feeder
     - edge x+3
   * - code pushed into the leaf FIFO, head valid
     - edge x+4
   * - decisions at levels 1, 2, 3 and the root
     - cycles x+4, x+5, x+6, x+7
   * - output entry reserved
     - edge x+8
   * - key and payload read, credit_valid for the slot
     - edge x+9, cycle x+9 (up to two cycles later if resolvers hold the port)
   * - key and payload captured in the output entry
     - edge x+10
   * - record on m_axis
     - from cycle x+10

The credit loop for a run that wins alone: the credit in cycle c, the writer's
record four cycles later (the testbench models two), and the credit of that
record nine cycles after it is accepted (1 + 1 + 1 + 1 + 3 + 2). The loop is 13
cycles, or 15 with a two-cycle wait at the key port, so sixteen slots keep one
record a cycle flowing. The root decision to credit is two cycles, and four at most,
against the five that the writer's pool is sized for.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - clock
   * - msu_input
     - s_axis register, drop checks, slot write to twelve macros
     - clk
   * - msu_runbuf
     - run ring pointers, slot pools, credits, leaf feeders
     - clk, and clk_feeder for the feeders
   * - msu_fifo
     - FIFO of {slot, rank} with a registered head
     - clk_tree
   * - msu_node (15)
     - two input FIFOs, one decision a cycle, tie request
     - clk_tree
   * - msu_tie_arbiter
     - assigns node ties to the two resolvers, routes their answers back
     - clk_resolver
   * - msu_resolver (2)
     - key compare, run tie-break, the loser's new code
     - clk_resolver
   * - msu_keyport (2)
     - key read port arbitration for one slot group
     - none
   * - msu_output
     - six-entry output buffer, key and payload read, TLAST, slot release
     - clk_output
   * - msu_regs
     - register file and counters
     - clk
   * - msu_apb
     - APB3 slave, request and acknowledge crossing to msu_regs
     - pclk
   * - msu_gate_control
     - enable registers of the four root clock gates
     - clk
   * - msu_sram, msu_clock_gate, msu_sync, msu_reset_sync
     - wrappers for the macro, the ICG cell, the two-flop synchronizer and the reset synchronizer
     -

All control flops use a synchronous, active-high reset ``rst`` taken from the
reset synchronizer of their domain, because no ASAP7 scan flop has an asynchronous
reset. Datapath storage (FIFO entries, output buffer data, key registers) is not
reset.

msu_input
~~~~~~~~~

s_axis_tready is a register that is 1 out of reset, ANDed with the inverted
reset so that it falls as soon as rst_n is asserted. A transfer loads the input
register. In the next cycle the input unit checks the record against the table
in the interface page: the run's pool is full (``run_full`` from the run buffer),
the run is at or above RUNS, or the offset is above 8. An accepted record drives
``write_enable`` of its group with address {run[3:1], write_index[run]} for the
next edge, and raises ``accept`` with ``accept_run`` in the same cycle. A
malformed record raises ``malformed`` with ``malformed_run``. The counter pulses
follow the same cycle. ``busy`` is the input register's valid bit.

msu_runbuf
~~~~~~~~~~

For every run the run buffer keeps a write pointer, a feeder read pointer and a
pool count: slots in use plus malformed credits still to return. The pool is full
when the count reaches sixteen, so ``run_full`` is bit 4 of the count and comes
straight from a flop. Slots are released in ring order, because records of one run
leave in the order they arrived, so no release pointer is needed. All of this is
on clk.

``release_valid`` with ``release_run`` comes from the output unit in the cycle
before the edge at which the slot is read. At that edge the pool count drops and
credit_valid is loaded with the run. In a cycle without a release,
one waiting malformed credit (lowest run first) is loaded instead. credit_valid
is ANDed with the inverted reset.

The leaf feeders run on clk_feeder, one for each group, and each reads one code
a cycle for one of the eight runs of its group, in round-robin order. A run may be
read when its ring holds an unread record, its leaf FIFO has room (the feeder
counts free entries, less one for each read in flight, plus one for each pop), it
has no sentinel waiting, and the code coming back from the macro in this cycle is
not the last of that run's batch. The data is pushed into the leaf FIFO at the
next edge as {slot, rank}. When the code carries the last flag, the feeder marks a
sentinel as waiting for that run and pushes it, {end = 1}, at the first edge where
the leaf FIFO has room. The run's next read follows the sentinel. This keeps one
run at one record a cycle, because the last flag blocks only the read right after
it.

A run at or above RUNS is absent: ``leaf_absent`` is set for it, and nothing is
ever read for it. The absent flags are registers on clk_feeder, loaded from
CONFIG.RUNS, so that the tree sees flops rather than the register file. The lag never
shows, because RUNS changes only while the unit is idle, and the feeder edge that
first moves a record toward a leaf also loads the new flags, one edge before the
record enters its leaf FIFO.

Like the FIFOs, the run buffer's registers load under early enables. The slot release
from the output unit depends on the key-port grant, and the node's pop on its
decision, so both act only as the last select of the pool counts, the credit
register and the leaf counts. ``ring_busy`` is set while any run holds a slot or a malformed
credit; ``feeder_busy`` while a read is in flight, a sentinel waits, or a leaf FIFO
is not empty in the feeder's count.

msu_fifo
~~~~~~~~

A FIFO of DEPTH entries of {slot, rank}, one of which is the registered head that
the node compares. A push into an empty FIFO goes straight to the head. ``full``
is a register that is 1 when all DEPTH entries are in use, so the writer needs no
combinational path from the reader. A pop loads the next entry into the head. The
node can also replace the head's rank (the loser's new code after a tie). Because
``full`` does not see a pop in the same cycle, a FIFO of two entries is the least
that passes one entry a cycle.

Every register of the FIFO loads under an enable that is known early in the cycle
from flops, because the flow turns load enables into clock-gate enables and a gate's
enable must settle well before the clock edge. The late decision of the node (pop,
and which side won a tie) acts only in the data path, as the last select in front of
each register. The head loads whenever the node can decide or the head is empty, with
its next value prepared for both outcomes of a tie. A body entry is written in every
cycle in which it is the free entry, which is harmless because the write pointer moves
only on a real push.

The leaf FIFOs have at least three entries, because a pop is refilled from the
macro three edges later; the other FIFOs have FIFO_DEPTH entries.

msu_node
~~~~~~~~

A node holds two FIFOs, left and right. The left input always holds the lower
runs. In each cycle where both sides have a head (or are absent) and the output
side is not full, the node decides from its two head registers alone:

.. list-table::
   :header-rows: 1

   * - heads
     - action
   * - both ends (sentinel or absent), at least one a sentinel
     - push one sentinel, pop every sentinel, never an absent side
   * - both absent
     - nothing; the node reports itself absent upward
   * - left rank below right rank
     - push left, pop left
   * - right rank below left rank
     - push right, pop right
   * - equal ranks, no end bit
     - raise ``tie_req`` with both head slots and wait

This compare, select, pop and next-head choice is a loop of one decision a cycle
and is never pipelined.

``tie_req`` is combinational in the cycle the tie is seen, so that the request
reaches the key macros' address pins in that same cycle, and it stays high until
``tie_done``. With ``tie_done`` the node pushes the winner (left when
``tie_left_wins``), pops the winner's side and loads the loser's new rank
(``tie_rank_l`` or ``tie_rank_r``) into the loser's head. The node asks only while its output side has room, and only this
node pushes there, so the room is still there when the answer comes. ``busy`` is
set while either FIFO holds an entry or a tie is waiting.

The root has one more input, ``out_hold`` (the output unit's ``hold``), which
stops its pushes and sentinels but not its decisions, so a held root still raises
its tie and its resolver can read keys while the output side catches up. The other
nodes have the input tied low.

A sentinel that ends a batch leaves as one sentinel, and the next batch's heads
are coded against the base again, which is what the node's previous output (the
sentinel) stands for.

Full-match shortcut (revision B). A head of rank 0 is a full-key match with the
node's previous output. When both heads are such matches their keys are equal, so
a resolver would pick the left side (the lower run) and give the right head offset
8, value 0 again, which is the rank it already holds. In revision B the node has
one more input, ``shortcut_enable``, driven by CONFIG.SHORTCUT, and with it set the
node takes that outcome at once. The term and the two decision lines that use it
are::

   shortcut = shortcut_enable & decide & ~absent_l & ~absent_r
            & ({head_l.end_mark, rank_l} == '0) & ({head_r.end_mark, rank_r} == '0);
   win_l    = decide & ~out_hold & ~end_l & (end_r | less | shortcut);
   tie_req  = decide & ~end_l & ~end_r & same & ~shortcut;

Everything else in the node, win_r and send_end included, is as in revision A. The
compare covers the whole 37-bit rank with its end bit, so a sentinel never
matches, and an absent side never matches, whatever its head register holds. The
shortcut is taken only while the node has no tie request outstanding. CONFIG is
written only while the unit is idle (a write at any other time is refused), so
the enable never changes under a waiting tie; with the enable set two zero ranks
raise no request, and while a tie waits the heads do not change. So an answer
cycle never meets two zero ranks with the enable set, and the term needs no
``tie_done`` mask. The term's inputs are the heads and the enable register, and it
joins the loop only where the rank compare ends. The enable is written only while
the unit is idle, so in the cycle after it changes no node decides between two
records, and only such a decision reads the compare's results: revision B's
constraints give the paths from ``config_shortcut_reg`` two cycles (its read-back
into ``apb_rdata`` keeps one), and the revision B probe checks that cycle in every
bench run.

The output stream is the same with the bit set or clear. A shortcut pushes the
record that the resolver would have pushed, with the same code (offset 8, value 0
against the previous output), and leaves the right head as the resolver would
have, so every node makes the same sequence of decisions. Only their timing
changes, because a full-match meeting no longer costs the node one or two cycles.
The TIES counter counts resolver answers (``count_tie`` is the resolvers'
``done``), so with the bit set it is lower by the number of shortcuts.

msu_tie_arbiter and msu_resolver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter gives waiting nodes to free resolvers in a fixed order, the node nearest
the root first (the root, then n3, n2 and n1, each level from its highest node number
down), and never gives a node that a resolver already serves. A tie nearer the root
holds up records that the root needs sooner, so with two ties raised in one cycle the
upper one's record is not kept waiting behind the lower one's. The root's tie always
goes to resolver 0 when it is free. The arbiter marks it (``root``), and the resolver
that serves it marks every key read of that tie ``urgent``. For every node it
prepares, from the head slots, which key groups a new tie would read and at which
addresses, so that the fixed order only carries these along to the resolver and the
key port. A resolver takes a new tie in the cycle it is given (``start``), so in the
tie cycle the resolver already asks its key ports for the next edge. Slot a is the
left head, slot b the right.

For a tie across groups the resolver asks both ports at once; for a tie within a
group it asks for slot a first and then for slot b, marked ``second`` so that the
port keeps the pair together. Each key is captured in the resolver's own register
at the edge after its read, so the compare takes each key from its register or,
when it was read at the last edge, straight from the macro outputs. In the cycle
after the last read the resolver compares the two 256-bit keys word by word and
answers with ``done``, the winner side, and the new code of each side should it
lose (the node loads the loser's one):

* the first differing word decides, and the loser's new code is that word's
  index and the loser's word there;
* equal keys go to the lower run, which is the left side, and the loser's new
  code is offset 8, value 0.

Words before the tied offset are equal in both keys, so a full compare gives the
same first differing word as one from the tied word on.

The answer goes straight into the node's next state in that cycle. A tie across
groups therefore costs the node one cycle and a tie within a group two, with free
ports. The resolver takes its next tie in the cycle it answers.

msu_keyport
~~~~~~~~~~~

One combinational arbiter for each group's key port. It ranks the output read by
its age (see msu_output). Its priority order, from highest:

#. an output read of age 2;
#. a read of the root's tie (marked ``urgent``);
#. a resolver read marked ``second`` (the resolver holds one key already),
   resolver 0 before resolver 1;
#. an output read of age 1;
#. a resolver's first read, resolver 0 before resolver 1;
#. an output read of age 0.

The first rule bounds the output's wait at two cycles. The root's tie comes next,
because no FIFO covers a stall at the root, while a node below it runs on from its
FIFOs for a few cycles. Under rule 3 a resolver finishes its pair before a waiting
output read, so a tie within a group costs two cycles even while the output side
reads that group every cycle, as long as no other tie of that group is open. A
first read below the root is granted only when the output read is of age 0 or
absent, so in the next cycle, when its second read comes, the output read is of
age 1 at most and rules 1 and 3 never meet. The root's first read can go ahead of
an output read of age 1, which then takes the next cycle before the root's second
read.

Where two ties of one group are open at the same time, the second waits for the
first one's two reads and for the output reads that fall due meanwhile (up to
two), unless it is the root's. The usual case is a winning run that meets a tie
at the root and, a few records later, one at a node below, which that node sees
first because it runs ahead of the root by about FIFO_DEPTH - 1 records. The
lower tie takes the port for one or two cycles, and the refused output reads
hold the root (see msu_output). The root still raises its own tie while held and
takes the port ahead of the lower tie's second read, so the root's tie is
answered while the refused reads wait their two cycles, and the lower tie's
second read follows. The pair then costs the output four cycles, one for each key
read, and the lower node's longer wait is covered by its FIFOs to the root.

A FIFO of depth d in steady flow holds d - 1 records, because its full flag comes
from flops and blocks the push in a cycle that also pops. At FIFO_DEPTH 2 to 4 the
two ties of a pair are then raised in the same cycle when they are one record
apart (depths 2 and 3) or, below the root, two records apart (depth 4). The lower
node waits for the upper tie's reads and for the output reads that fall due, and
its FIFOs to the root cannot cover that wait: the pair costs five cycles, or six
at depth 2 when its lower tie is at level 2.

msu_output
~~~~~~~~~~

The root pushes a winner only when the output unit has a free entry (``full``
is a register, counting reserved entries). Each of the six entries holds the slot,
the rank, the key, the payload and a last flag. Reads are issued in push order:
the oldest unread entry asks the port of its group for the next edge, with its
age. The age of an entry is the number of cycles past the edge after its push,
and it saturates at 2. When the port is granted, the payload macro of the group is
read at the same edge, and ``release_valid`` with the run goes to the run buffer
in that cycle. The key and payload are captured at the following edge. The read
pointer and the capture pointer load in every cycle in which an entry waits to be
read, with the grant only choosing their next value, so their clock gates see an
early enable.

A read that the port refuses holds the root's next push: ``hold`` rises for the
following cycle. The hold stops the root's pushes, not its decisions, so a held
root can still raise its own tie. The exception is a refusal while the root waits
for its own tie (``root_tie``), because a root that waits pushes nothing anyway. Each key-port cycle that a resolver takes from
the output side is thus given back at once, and the output reads behind it do not
pile up at age 2 ahead of the next tie of their group. The hold delays no read
already in the buffer, so a slot is released within four cycles of the root's
decision, as given under Cycle conventions.

A sentinel from the root takes no entry and sets the last flag of the newest
record. An entry is sent once it is captured and the next push after it (record
or sentinel) has arrived, so m_axis_tlast is always known. m_axis_tdata holds the
key, the payload and the code from the rank (offset = 8 - rank[35:32]).
m_axis_tvalid is ANDed with the inverted reset.

Six entries cover the four-cycle turn of an entry (reserve, read, capture, send),
a two-cycle wait at the key port and nothing more, or a one-cycle wait and one
cycle of m_axis backpressure, without costing an output cycle.

msu_regs and msu_apb
~~~~~~~~~~~~~~~~~~~~

msu_apb runs on pclk. In the setup phase of an access it holds the address,
direction and write data, and raises ``req``. msu_regs synchronizes ``req``,
carries out the access, and raises ``ack`` with the read data and error bit held
stable. msu_apb synchronizes ``ack``, ends the access with pready and the held
response, drops ``req``, and starts no new access until it sees ``ack`` low. The
response is sampled only after ``ack`` has passed the synchronizer, so the held
data needs no synchronizer of its own.

At 900 MHz ``ack`` rises at most four clk edges (4.4 ns) after the pclk edge that
raises ``req``: up to two edges for the first synchronizer flop to take ``req`` (two
if it goes metastable at the first), one for the second flop and one for ``ack``.
The next pclk edge, 10 ns later, therefore takes ``ack`` cleanly into the first
synchronizer flop, the second flop passes it at the edge after, and pready rises
at the third edge, which makes three wait states. ``ack`` falls as quickly after
``req`` falls. An access whose setup phase follows the previous access phase at
once still sees the old ``ack`` high through the synchronizer, and waits one cycle
for it to fall.

CONFIG is RUNS (``runs_active``) and, in revision B, SHORTCUT
(``config_shortcut``). Both load under one enable, a CONFIG write that passes the
idle and RUNS checks, so synthesis puts the new flop behind the leaf clock gate
that RUNS already has.

msu_regs sets ``core_ready`` once it is out of reset, and msu_apb synchronizes
it. While it is low an access ends at once with pslverr. After a core reset
msu_regs ignores ``req`` until it has seen it low once, so a request left high
across the reset is not carried out late. After a pclk reset msu_apb waits for
``ack`` to fall before its next request. A pclk reset clears ``req`` at its first
edge, so with presetn low for at least one pclk cycle ``ack`` has fallen before the
APB side leaves reset, and only the reset synchronizer's release adds wait states
to the first access (Firenze-MSU interface, Resets).

Budgets
-------

Throughput with ties. When one run wins for a long stretch, every node on its path
decides once a cycle and nothing downstream of a tied node covers its stall, so every
lost cycle is lost at the output. A record passes four decisions, so with a tie share p
on that path and a cost of L cycles a tie the rate is 1 / (1 + 4pL). At p just under
1/32 this gives 0.89 for ties across groups (L = 1) and 0.80 for ties within a group
(L = 2), which is why a tie may cost no more than two cycles. With runs that win in
turn the upper nodes have idle cycles and FIFO entries to absorb a stall, and only ties
at the root cost output cycles. Pairs of open ties within one group whose two ties are
raised in one cycle cost 2.5 to 3 cycles a tie at FIFO_DEPTH 2 to 4 (msu_keyport), which
gives 0.75 to 0.78 at that tie share and misses the requirement there.

Credits. The loop of a run that wins alone is 13 cycles with a writer that answers a
credit in four, and 15 with the longest wait at the key port, against the sixteen
slots of the run.

Output buffer. An entry is held from its reservation to its transfer: one edge to the
read, one to the capture and one to the transfer, plus up to two edges of wait at the
key port. That is five entries at one record a cycle, and the sixth covers a cycle of
backpressure on m_axis.

Cycle time. At the slow corner (SS, 0.63 V, 100 C) the period of 1111 ps loses 33 ps to
setup uncertainty and about 30 ps to flop setup, and every cell and wire delay counts
5% more for on-chip variation.

The kit gives the register-file macro a typical view only, with a read of 218 ps. Its
slow and fast views are that view scaled like the kit's own flop DFFHQNx1 (LVT), by the
ratio of the flop's clock-to-output delay at the least input slew and load: the larger
of rise and fall at SS (1.4418) and the smaller at FF (0.7471). Setup scales the same
way, and hold never drops below its typical value. The 10% derate for a typical-only
view stays on top at every corner, so the read is budgeted at 218 x 1.4418 x 1.10 =
346 ps at SS (late) and 218 x 0.7471 x 0.90 = 147 ps at FF (early). Every timing figure
that rests on the macro's view is an estimate. Three paths set the cycle:

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - node loop
     - head registers, 36-bit rank compare, select, pop, next head of the node and, through
       a push into an empty FIFO, the head of its parent
   * - tie request
     - head registers, rank equality, fixed order over fifteen nodes, resolver, key-port
       priority, address pins of four key macros across the band (setup 50 ps in the
       typical view, 72 ps at SS)
   * - tie answer
     - key macro read (346 ps at SS), 256-bit compare, winner side through the arbiter
       into the node's select and next head

The tie answer is the longest. The record of run 004 gives its figures after placement.

With the scaled view the cycle budget does not close at SS. The tie answer has
1111 - 33 - 30 - 346 = 702 ps left for the compare, the arbiter and the node's select,
106 ps less than with the 240 ps read (218 ps plus 10%) against which the previous design was
closed. The previous design's latest sign-off left 4.0 ps of setup slack at SS (run 032),
with a key macro's answer path its worst before the read-clock and skew ECOs (run 031), so
such paths would miss by about 100 ps (4.0 - 106 = -102 ps). On the current design the
flow read -77.1 ps at SS after global route and -49.0 ps extracted after the routed SLVT
swaps and the read-clock move (run 033), and sign-off read -55.8 ps on revision A's final
database, on a key macro's tie answer. 900 MHz at SS is not met.

Clock gating
------------

Four root clock gates sit near the clock entry, each with its own enable
register that resets to 1 (open) and is ORed with the reset, so that a
synchronous reset reaches every flop behind it. Leaf gates are inferred in
synthesis for every register with a load enable, and their enables are ORed with
the reset too. The SE pin of every clock gate is on scan_en: the four root gates,
the read and write gates of all twelve macros, and the gates that synthesis infers.
Shift therefore opens every gate, and capture clocks each gated register by its own
enable.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable register loads
   * - u_gate_feeder
     - clk_feeder
     - input, ring or feeder busy
   * - u_gate_tree
     - clk_tree
     - ring, feeder or tree busy
   * - u_gate_resolver
     - clk_resolver
     - feeder, tree or resolver busy
   * - u_gate_output
     - clk_output
     - tree or output busy

Each enable is computed one cycle ahead of the first edge that needs it. For
example, a slot write at edge x+2 makes ring_busy high in cycle x+2, the tree
enable loads at edge x+3 and the leaf FIFO push at edge x+4 is clocked. When the
unit is drained every busy term is 0 and all four gates close.

Resets
------

rst_n and presetn each pass a ``msu_reset_sync`` of two flops with asynchronous
reset, so assertion is immediate and release takes two edges of the domain's
clock. With test_mode = 1 the synchronizer is bypassed. These four flops are the
only ones that are not scan flops.

Revision B
----------

Revision B is the revision A RTL with three files changed: msu_regs gains the
SHORTCUT flop and its read-back, msu_node gains the ``shortcut_enable`` input and
the term above, and firenze_msu routes one wire from msu_regs to the fifteen nodes.
The frozen sources stay as they are. The changes are kept as patches that make
applies to a copy (see Revision B patches).

In the netlist the change adds two flops. One is the new CONFIG flop,
``config_shortcut_reg``, in the clk domain. The other is in msu_apb, which holds
all 32 bits of the write data in the RTL. Synthesis of revision A removes bits
31:5 there because nothing reads them, but in revision B bit 5 is read, so
``apb_wdata[5]_reg`` is kept, in the pclk domain under the gate of
``apb_wdata[4:0]_reg``. No clock gate is added.

The ID register is the same in both revisions. With SHORTCUT clear, revision B
must be, in functional use, identical to revision A at every port (m_axis_tdata,
m_axis_tid and m_axis_tlast while m_axis_tvalid is 0 excepted) and register, cycle
for cycle, and a new ID value would break that. Software tells the two apart from
CONFIG instead, as the interface page describes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - what it does
     - clk
     - pclk
   * - func
     - 0
     - 0
     - functional use
     - 1.111 ns
     - 10 ns
   * - shift
     - 1
     - 1
     - chains selected, every clock gate open, reset synchronizers bypassed
     - 10 ns
     - 10 ns
   * - capture
     - 0
     - 1
     - every gated register clocked by its own enable, resets around their
       synchronizers
     - not a sign-off mode
     -

Sign-off times func and shift. In shift, test_mode is held at 1 by case analysis,
while scan_en is timed as an input against the test clocks, so the net that drives
every SE pin is timed.
