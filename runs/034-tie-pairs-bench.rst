034 two open ties of one group at small FIFO depths (bench only)
================================================================

This run is the testbench alone, on the RTL of commit f3097e0 (revision A as laid out in
run 033), at FIFO_DEPTH 2 to 6. It asked whether two ties of one slot group, open at the
same time on the path of a run that wins alone, still cost the output four cycles at every
accepted depth, as the interface stated.

The workload run gained a phase of such pairs: a random run wins alone, and after every 14
or 15 of its records one record ties with a run of its group at a higher level and the next
record with one at a lower level (tie share 0.0296). The bench's ``pairs`` run puts fixed
partners on run 0's path, with a pair in every 16 of its records, so 18 records leave in a
period and 0.818, 0.781 and 0.748 records a cycle mean four, five and six cycles a pair.

.. code-block:: text

   make bench_depths
   FIFO_DEPTH 2 workload: rate_ties 0.7759
   OPEN  bench_rate_ties_depth2 (pending): rate_ties 0.7759 is below 0.8
   FIFO_DEPTH 6 workload: rate_ties 0.8094

   make bench_pairs
   FIFO_DEPTH 2, partners on runs 4,2: 0.7480 records a cycle
   FIFO_DEPTH 2, partners on runs 8,2: 0.7808 records a cycle
   FIFO_DEPTH 2, partners on runs 8,4: 0.7808 records a cycle
   FIFO_DEPTH 3, partners on runs 4,2: 0.7808 records a cycle
   FIFO_DEPTH 3, partners on runs 8,2: 0.8176 records a cycle
   FIFO_DEPTH 3, partners on runs 8,4: 0.7808 records a cycle
   FIFO_DEPTH 4, partners on runs 4,2: 0.8186 records a cycle
   FIFO_DEPTH 6, partners on runs 4,2: 0.8186 records a cycle

The pair phase gave 0.8086 at depth 3, 0.8197 at 4 and 0.8212 at 5 in the same bench built
at those depths. Run 0's records meet run 4 at n3_0 and run 2 at n2_0. A trace of the key
port and the tree at depth 2 shows one period:

.. code-block:: text

   cycle  ties open    key port of group 0             root
   0      n3_0, n2_0   resolver 0 (n2_0), first key    pushes
   1      n3_0, n2_0   resolver 0, second key          held (refused read)
   2      n3_0         output read, age 2              held
   3      n3_0         output read, age 2              nothing to push
   4, 5   n3_0         resolver 1 (n3_0), both keys    nothing to push
   6      -            -                               n3_0 answered, pushes in 7

At depth 4 the same input raises n2_0's tie four cycles before n3_0's, the first answer
comes before the second tie, and the pair costs four cycles.

Diagnosis
---------

A FIFO of depth 2 holds its head only while records flow one a cycle: its full flag comes
from flops and blocks the push in a cycle that also pops, so a FIFO that was full drains to
its head and never refills at full rate. Both ties of a pair on adjacent levels below the
root are then raised in the same cycle T. The root pushed a record in T - 1, and its read
must be granted by T + 2, the two-cycle bound on an output read's wait that keeps a slot's
release within four cycles of the root decision. For the root to lose only four pushes,
both answers must come by T + 4, so the four key reads must all be granted in T to T + 3.
Five reads cannot fit in four cycles, so such a pair costs at least five cycles whatever
the order of the key port's reads, and the run above shows six, since the lower node's
answer then needs two more edges to reach the root. The bound is in the specification
(msu_keyport).

Changes tried
-------------

Each was tried on a copy of the RTL in the ``pairs`` run, with the partners on runs 4 and
2, 8 and 2, 8 and 4. None is in the RTL.

.. list-table::
   :header-rows: 1

   * - change
     - depth 2
     - depth 6
   * - none (f3097e0)
     - 0.7480, 0.7808, 0.7808
     - 0.8186, 0.8176, 0.8176
   * - first key reads of the node nearer the root first, both resolvers' node numbers
       compared at the key port
     - 0.7484, 0.7808, 0.7812
     - 0.8186, 0.8176, 0.8176
   * - the root held in every cycle in which a node below it has a tie open
     - 0.7480, 0.7808, 0.7808
     - 0.7506, 0.7822, 0.7822
   * - the first change, and the output read's age counted in refused cycles rather than
       from its push
     - 0.7812, 0.8166, 0.7812
     - 0.8186, 0.8176, 0.8176

The first change serves n3_0 first, and then n2_0's reads wait behind the two output reads,
so its answer reaches the root as late as before. The second only delays pushes. The third
lets an output read wait more than two cycles after it falls due, so a slot's release is
no longer bounded at four cycles after the root decision, and it still gives five cycles a
pair on adjacent levels. The RTL stays as it is, the interface and specification state the
cost at each depth, and the miss at depth 2 stands in signoff/pending as
bench_rate_ties_depth2 (depth 3 misses for fixed pairs on adjacent levels too, which the
same row records).

Not checked: depths 3 and 5 run outside CI only (bench_depths runs 2 and 6), and the
trace above was taken with a monitor added to a copy of the bench, which is not kept.
