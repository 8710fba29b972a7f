011 SLVT clock tree and SLVT swap on the failing paths
=====================================================

The placed database of run 010, through the clock tree again with three changes to the
tree stage (commit 22d06cf): every clock buffer and clock gate is SLVT, the four root gates
are ICGx4 in place of ICGx1, and after the tree every cell on a path within 30 ps of
failing moves to its SLVT twin (same footprint, so nothing moves), up to 30% of the
standard cells. The read clocks of the macros are then moved between the slack of their
address and that of their data, and the swap runs once more for what that made critical.

From the stage log and ``report_clocks.tcl``::

   Macro clocks: mean flop latency 380.4 ps
   worst slack max -100.8
   SLVT swap pass 1: 14296 cells on failing paths, 7952 swapped, SLVT 12392 of 60385 cells (20.5%)
   SLVT swap pass 4: 12037 cells on failing paths, 15 swapped, SLVT 14053 of 60385 cells (23.3%)
   worst slack max -59.6
   [INFO RSZ-0032] Inserted 2587 hold buffers.
   worst slack max -54.7
   worst slack min -10.3
   tns max -132420.4
     flops         12646   363.4  378.0  430.8   206.0  216.4  252.1    67.4   46.1
     macros           24   375.9  392.6  400.5   215.6  230.0  237.4    24.5   21.8

Diagnosis
---------

The SLVT tree took the mean flop latency from 449 to 378 ps and the flop skew from 85 to
67 ps at the slow corner, which cut the on-chip variation that every path pays on its
unshared branch. Of the 4,905 endpoints that still fail, 4,880 are fed from a key macro:
the read data passes 20 levels of compare and select into a node head or an upper FIFO.
The worst path starts at the read clock of group 0, lane 1 (386 ps) and ends at a FIFO
register of upper[10] clocked at 312 ps, so the macro is about 75 ps late against its
capture flops. It can't simply be clocked earlier. The address paths into the same macros
have only 10 to 33 ps of slack, and the trunk taps with an earlier clock lie more than
50 um away near the clk pin, so the move found only six better taps.

A first attempt (run 015a in the build logs) stopped with STA-0511, because the macro names
from the database carry escaped brackets that the timer's patterns don't match. The names
are now unescaped before the pin search.

.. list-table::
   :header-rows: 1

   * - figure (slow corner; hold at both corners)
     - run 010
     - this run
   * - setup WNS after the tree
     - -151.7 ps
     - -54.7 ps
   * - setup TNS after the tree
     - -596.6 ns
     - -132.4 ns
   * - worst hold after repair
     - -17.5 ps
     - -10.3 ps (19 scan inputs)
   * - flop latency, mean, slow
     - 449.2 ps
     - 378.0 ps
   * - flop skew, slow / fast
     - 84.6 / 62.2 ps
     - 67.4 / 46.1 ps
   * - SLVT share of standard cells
     - 2.9%
     - 23.3% (before hold buffers)

Next
----

The key-macro loop (address out of the node state, data back into the node heads) is
short by about 40 ps in total, so moving the macro clock alone can't close it. A trial on
this database delayed the leaf gates whose registers fail as capture and have more slack as
launch, one BUFx2 at a time (29 buffers in three passes). Setup became worse, -59.6 ps and
-151.2 ns, so the trial was not kept. A shorter address path is the remaining fix. The run
went on to global routing as it is (run 012).

Not checked
-----------

The swap looked cells up in the database by the timer's names, which drop the escapes that
the database keeps on hierarchy brackets. The 13,492 cells with such names, every flop among
them, were therefore never swapped. This was found after the run (run 012) and fixed in
``vt_swap.tcl``.
