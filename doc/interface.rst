Firenze-MSU interface
=====================

Firenze-MSU merges up to sixteen sorted runs of records into one sorted stream.
Records enter on one AXI4-Stream, tagged with their run, and leave on another in
key order. The unit returns a credit for every slot it frees, and software sets
the number of active runs and reads counters over APB3. This page gives
everything that can be seen at the ports and registers. Numbers in it are the
ones a testbench should check.

The unit comes in two revisions with the same ports. Revision B adds one register
bit, CONFIG.SHORTCUT, which resets to 0. With the bit clear, revision B is, in
functional use, identical to revision A at every port (m_axis_tdata, m_axis_tid and
m_axis_tlast while m_axis_tvalid is 0 excepted) and register, cycle for cycle.

Records and codes
-----------------

A record is a 256-bit key, a 64-bit payload and an offset-value code. The key is
eight 32-bit words, and word 0 is compared first. The code of a record is taken
against the record before it in the same run and batch: the offset is the index
of the first key word that differs, and the value is that word of the record.
A key equal to its predecessor has offset 8 and value 0. The first record of a
run in a batch is coded against a key below every key, so its offset is 0 and
its value is word 0.

.. list-table:: Record layout on ``s_axis_tdata`` and ``m_axis_tdata``
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - key, word w at [255-32w -: 32]
   * - 319:256
     - payload
   * - 351:320
     - code value
   * - 355:352
     - code offset, 0 to 8
   * - 383:356
     - reserved, 0 on output, ignored on input

For example, a run holding keys A = (5, 7, 1, ...) and then B = (5, 9, 0, ...)
sends A with offset 0 and value 5, and B with offset 1 and value 9.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 900 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - s_axis_tvalid, s_axis_tready
     - in, out
     - 1, 1
     - clk
     - record input handshake
   * - s_axis_tdata
     - in
     - 384
     - clk
     - record
   * - s_axis_tid
     - in
     - 4
     - clk
     - run of the record
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last record of its run in this batch
   * - credit_valid
     - out
     - 1
     - clk
     - one slot returned, one pulse per credit
   * - credit_run
     - out
     - 4
     - clk
     - run of the returned slot
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1, 1
     - clk
     - record output handshake
   * - m_axis_tdata
     - out
     - 384
     - clk
     - record, coded against the previous output record
   * - m_axis_tid
     - out
     - 4
     - clk
     - run that the record came from
   * - m_axis_tlast
     - out
     - 1
     - clk
     - last record of the batch
   * - psel, penable, pwrite, paddr[11:0], pwdata[31:0]
     - in
     -
     - pclk
     - APB3 request
   * - prdata[31:0], pready, pslverr
     - out
     -
     - pclk
     - APB3 response
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - scan shift enable, test mode; both 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - clk, pclk
     - scan chains

Both AXI4-Stream interfaces follow the usual rule: a transfer happens on a rising
edge of clk where tvalid and tready are both 1.

Batches and merge order
-----------------------

The active runs are runs 0 to RUNS-1, where RUNS is CONFIG.RUNS. A batch holds,
for every active run, that run's records up to and including the next one with
s_axis_tlast set. Each run's records must arrive in non-decreasing key order
within a batch, with their codes as defined above. The unit sends each batch as
one merged stream in non-decreasing key order and sets m_axis_tlast on its last
record. Records with equal keys leave in order of run index, lower first, and
records of one run leave in the order they arrived. The output order of a batch
is therefore fully determined.

Records leave as soon as the merge can decide them, which needs a record or the
batch end of every active run. An active run that sends nothing therefore stops
the merge, and the last record of a batch leaves only after every active run's
s_axis_tlast has arrived. No bound is given on how long the merge takes to decide
a record. In simulation it took about 120 cycles when every decision of every
node tied, with the round-robin tie order that the arbiter had before its fixed
order. Runs
can interleave freely on the input, and records of the next batch of a run can
arrive before the current batch has left. A record whose code is wrong but not
malformed (offset 8 with a non-zero value, say) is merged by its code as given,
and the output order is then undefined.

The output code of a record is taken against the previous output record of the
same batch. The first output record of every batch is coded against the key
below every key: offset 0, value word 0.

The unit holds each output record until it knows whether the next one from the
merge ends the batch. A record that the merge decides just before a pause
therefore waits until the following record or the batch end is known.

Credits and drops
-----------------

Each run owns sixteen slots. After a core reset every run has sixteen credits,
and the writer spends one for each record it sends on that run. A credit comes
back as a pulse of credit_valid with credit_run, at most one a cycle.

.. list-table:: What happens to a record
   :header-rows: 1

   * - case, checked in this order
     - result
     - credit
     - counter
   * - the run has no free slot (slots in use plus malformed credits still to return make sixteen), so the record came without a credit
     - dropped, STATUS.overflow set
     - none
     - OVERFLOWS
   * - run index at or above RUNS
     - dropped, STATUS.malformed set
     - returned
     - MALFORMED
   * - code offset above 8
     - dropped, STATUS.malformed set
     - returned
     - MALFORMED
   * - otherwise
     - written to a slot
     - returned once the record has been read out
     - RECORDS_IN

A slot's credit is returned within four cycles of the record winning the merge,
whatever m_axis_tready does. The writer's sixteen credits are sized for five. A
malformed record's credit waits behind these, and is returned in the first cycle,
from the third cycle after its transfer, in which the output side returns none.
When several runs have malformed credits waiting, the order in which they return
is free. A dropped record's s_axis_tlast is lost with it, so the writer must end
that run's batch with another record.

s_axis_tready is 1 whenever the core is out of reset, so the input never stalls
the writer.

Throughput
----------

With m_axis_tready held at 1 and a writer that sends a record within four cycles
of each credit, the unit sustains one record per cycle, whether the records come
evenly from all runs or a single run wins for a long stretch. A tie, where the
codes of two records meeting at a node are equal, makes that node read both keys.
A tie between runs of different slot groups (run index even against odd) costs
the node one cycle. A tie within one group costs the output two cycles while no
other tie of that group is open. Where two ties of one group are open at the same
time, a tie at the root waits only for output reads that are two cycles late, and
any other tie waits for the first one's two key reads and for the output reads
that fall due meanwhile (up to two). A pair of ties of one group on a winning
run's path, 1 to 7 of its records apart, costs the output four cycles at
FIFO_DEPTH 5 and 6. At FIFO_DEPTH 2 to 4 the FIFOs on that path hold too few
records to cover the lower node's wait when both ties are raised in the same
cycle, which happens for pairs one record apart at depths 2 and 3 and for pairs
below the root two records apart at depth 4. Such a pair costs five cycles, or six
at depth 2 when its lower tie is at level 2.
With fewer than one node decision in 32 tied, the unit sustains at least 0.8
records per cycle at FIFO_DEPTH 5 and 6. At FIFO_DEPTH 2 to 4, a run that wins
alone and meets the pairs named above on its path, a pair in every 16 of its
records, gives 0.75 to 0.78 records per cycle. Where ties are far
denser, each tie within a group costs more: with a tie on every record of a run
that wins alone, at levels 2 and 3 in turn, the unit gives 0.44 records a cycle at
FIFO_DEPTH 6 (2.5 cycles a tie). Each batch end costs the output one cycle. In
revision B with CONFIG.SHORTCUT = 1, two records that are both coded as full-key
matches at a node are not a tie and cost no cycle.

The other figures hold at every FIFO_DEPTH from 2 to 6. The block is delivered at 6.

Registers
---------

Registers are 32 bits wide at word addresses, and paddr[1:0] is ignored. Every
register is in the core clock domain, and each access crosses to clk and back.
With clk at 900 MHz and pclk at 100 MHz an access has exactly three wait states
(cycles of its access phase with pready low). An access whose setup phase follows
the previous access phase at once has four, because it waits for the previous
acknowledge to fall. The first access after an APB reset can have more, as given
under Resets.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D535501
     - identification
   * - 0x004
     - CONFIG
     - RW
     - 0x00000010
     - [4:0] RUNS, active run count, 1 to 16; [5] SHORTCUT, full-match shortcut
       enable, reset 0, written with RUNS (revision B; reserved in revision A, reads
       0); other bits read 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000001
     - [0] idle (RO); [1] overflow, sticky, write 1 to clear; [2] malformed, sticky, write 1 to clear
   * - 0x010
     - RECORDS_IN
     - RO
     - 0
     - records written to a slot
   * - 0x014
     - RECORDS_OUT
     - RO
     - 0
     - records sent on m_axis
   * - 0x018
     - BATCHES
     - RO
     - 0
     - records sent with m_axis_tlast
   * - 0x01C
     - TIES
     - RO
     - 0
     - ties settled from the keys (resolver answers)
   * - 0x020
     - OVERFLOWS
     - RO
     - 0
     - records dropped for want of a slot
   * - 0x024
     - MALFORMED
     - RO
     - 0
     - records dropped as malformed
   * - 0x028
     - STALLS
     - RO
     - 0
     - cycles with m_axis_tvalid = 1 and m_axis_tready = 0

Counters are 32 bits and wrap. STATUS.idle is 1 when the unit holds no record,
no end-of-batch mark and no credit still to return. It follows the unit's state
within three cycles.

.. list-table:: Accesses that end with pslverr = 1
   :header-rows: 1

   * - access
     - effect
   * - any access while the core is in reset
     - none, prdata = 0
   * - write to CONFIG while STATUS.idle = 0
     - none
   * - write to CONFIG with RUNS of 0 or above 16
     - none
   * - write to ID or a counter
     - none
   * - access to an address not in the table
     - none, prdata = 0

A write to STATUS never fails. Bit 0 of the write data is ignored there.

Full-match shortcut
~~~~~~~~~~~~~~~~~~~

CONFIG.SHORTCUT exists in revision B. It is written together with RUNS, so the
rules for a CONFIG write hold for both fields: the write is carried out only while
STATUS.idle = 1 and with a valid RUNS, and a refused write changes neither field.
The bit therefore never changes while records are in the unit. In revision A a
write with a valid RUNS succeeds whatever bit 5 holds, and bit 5 still reads 0.

With SHORTCUT = 1, a node whose two waiting records are both coded as full-key
matches (offset 8, value 0) against the node's previous output sends the one from
the left input, which holds the lower runs, without reading the keys. The exact
rule is in the specification's msu_node section. For correctly coded input the
output stream, codes and m_axis_tlast included, is the same as with the bit
clear, because that is the outcome the key compare would give. Only the timing
and TIES change. TIES counts only the ties that a resolver settles, so with the
bit set it is lower by the number of shortcuts taken, and the reference model, run
with its shortcut option, gives the expected count. A record whose code claims a
full-key match that is not one (see Batches and merge order) can leave early under
the shortcut, where the resolver would have ordered it by its key.

ID reads 0x4D535501 in both revisions. Revision B with SHORTCUT clear must read
like revision A at every register, so the ID cannot change.
Software tells the revisions apart by writing CONFIG with bit 5 set while the unit
is idle and reading it back, since bit 5 reads 1 only in revision B. It then
clears the bit again unless it wants the shortcut.

Requests that meet
------------------

The unit has several places where two requests compete for one resource. Their
outcomes are fixed as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - slot write and code, key or payload read of one slot
     - never in the same cycle: a slot is read only after its write has completed,
       and written again only after its credit has been returned
   * - key read port of one slot group, wanted by the output side and by the two tie resolvers
     - in order of priority: an output read of age 2, a key read of the root's tie,
       the second read of a resolver that holds one key (resolver 0 before 1), an
       output read of age 1, a
       resolver's first read (resolver 0 before 1), and an output read of age 0. An
       output read's age counts the edges that have passed from the first edge at
       which it could be read (the second edge after its record won the merge) on,
       and saturates at 2, so no output read waits longer than two cycles. A
       refused output read stops the root node from passing on a winner in the
       next cycle, unless the root is waiting for its own tie, but the root can
       still raise its own tie in that cycle
   * - tie requests from the fifteen nodes
     - served by the two resolvers in a fixed order, the node nearest the root first
   * - credit port, wanted by a slot release and by a malformed record
     - the slot release goes first; malformed credits wait, in a free order
   * - CONFIG write against a batch in progress
     - refused with pslverr while STATUS.idle = 0; the batch is unaffected
   * - CONFIG write against a record that arrives on s_axis within two cycles of it
     - the record is checked against the old or the new RUNS, which one is free, so
       software writes RUNS only while the writer is stopped
   * - APB access against a core reset
     - an access that overlaps a core reset ends with pslverr and has no effect, with
       the timing given under Resets
   * - STATUS write 1 to clear against a new drop in the same cycle
     - the flag stays set
   * - counter read against an increment in the same cycle
     - the value before or after the increment; which one is free

Resets
------

The two resets are independent and asynchronous, and each is released through a
two-stage synchronizer in its own domain. rst_n must stay low for at least four
pclk cycles so that the APB side sees it. presetn must stay low for at least one
pclk cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - rst_n low
     - s_axis_tready, m_axis_tvalid and credit_valid fall at once, without waiting for
       a clock edge. Every record held is lost, the batch in progress is cut without
       m_axis_tlast, and every run's pool is back at sixteen free slots. CONFIG returns
       to RUNS = 16 and SHORTCUT = 0, and STATUS flags and counters clear. APB
       accesses end with pslverr for as long as the core is in reset. An access
       that starts three or more pclk cycles after rst_n falls ends with pslverr
       without a wait state.
   * - rst_n rises
     - s_axis_tready rises by the third clk edge. APB accesses that start within four
       pclk cycles may still end with pslverr; later ones are carried out.
   * - presetn low
     - pready is low and an access in flight is abandoned, although a write that has
       already reached the core may still take effect. The core keeps running and its
       registers keep their values.
   * - presetn rises
     - the APB side leaves reset at the second pclk edge after presetn rises (the
       third if presetn rises within a flop's setup and hold window of an edge). An
       access whose setup phase starts before that edge has one more wait state for
       each cycle it started early, so the first access after an APB reset has at
       most five wait states, and at most four when presetn rises clear of an edge.

After a core reset alone the writer must reset its own credit pools to sixteen,
the reader must drop any partial batch, and software must write CONFIG.RUNS again
before the writer sends records, because RUNS is back at 16. The integration notes
give the details.
