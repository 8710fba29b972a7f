036 trials for setup at SS on run 033's final revision A
=======================================================

Two trials on a copy of run 033's final routed database (the input of its finish stages,
5_12_markers' output), in scratch folders outside the repository, to find what a second
attempt at 900 MHz at SS can gain without a full rebuild. Neither changed the project's
databases, and no layout was made from either.

Trial 1: the SLVT stage of the flow again
-----------------------------------------

The flow's own extraction and SLVT stage (``flow/scripts/eco_extract.tcl``,
``flow/scripts/eco_slvt.tcl`` with flow/config.mk's settings: six rounds, margin 20 ps, share
33%, hold floor 5 ps) ran at 4 threads in a scratch work folder, through ``make orfs-run``
at commit 432f88e. The extraction reproduced sign-off's figures on that database:

.. code-block:: text

   Extracted, slow: setup -62.2 ps, TNS -15806.2 ps, hold 20.2 ps
   Extracted, fast: setup 274.1 ps, TNS 0.0 ps, hold 5.1 ps
   SLVT swap pass 1: 9568 cells on failing paths, 398 swapped, SLVT 22963 of 82990 cells (27.7%)
   Round 1, slow: setup -53.2 ps, TNS -11114.3 ps, hold 19.3 ps
   Round 2, slow: setup -48.1 ps, TNS -6554.8 ps, hold 19.3 ps
   Round 5, slow: setup -44.8 ps, TNS -4622.3 ps, hold 19.3 ps
   Round 6, slow: setup -42.1 ps, TNS -3365.0 ps, hold 19.3 ps
   After the ECO, fast: setup 274.1 ps, TNS 0.0 ps, hold 5.1 ps

Run 033's flow swapped last at 5_6, before the skew rounds, the test-port stage and the
port-clock stage. In sign-off, 38 of the 1,443 failing paths start at accept_run[3:0], whose
worst path carries two hold buffers (HB4xp67, 333 ps at SS together) on the register's stem
and the port-clock stage's delay on its launch; the other 1,405 start at a key macro's read
data. After this swap a scratch STA probe (OpenROAD sessions with one corner each, on
trial 1's database and extraction; not a project file) finds 418 failing paths, all from
key macros' read data.

Trial 2: more paths an endpoint, each corner in its own session
--------------------------------------------------------------

``flow/analysis/swap_paths.tcl`` took trial 1's database and extraction and, in five
rounds of two OpenROAD sessions each (``make orfs-run`` with ``CORNERS=slow`` for the setup
pass and ``CORNERS=fast`` for the hold pass, 4 threads), swapped to SLVT every LVT or RVT
cell on up to 200 paths to each endpoint with less than 5 ps of slack at SS, then undid
any swap on a hold path with less than 3 ps at the fast corner. The scratch probe had
given the same setup figures before the script was written.

.. code-block:: text

   pass      swap list   worst setup at SS   TNS at SS   SLVT share   candidates
   round 1          0    -42.07 ps           -3,365.0 ps  27.96%       50
   round 2         50    -41.35 ps           -2,806.5 ps  28.02%      101
   round 3        151    -36.82 ps           -1,527.7 ps  28.14%       54
   round 4        205    -31.93 ps             -663.2 ps  28.20%       64
   round 5        269    -31.80 ps             -649.8 ps  28.28%       52
   end            321    -31.75 ps             -652.7 ps  28.34%        2

No swap was undone. The fast corner's hold in these sessions reads -3.72 ps with no swap
at all and stayed there, on a path that no swap touches; it times the flow's SDC, in which
scan_en and test_mode are free, where sign-off reads +5.1 ps at FF in func and shift, and
the flow's two-corner session of trial 1 +5.1 ps. The cells on the key macros' answer
paths have 90 ps or more of hold slack at the fast corner (the probe, at FF). The flow's stage
takes one path an endpoint, and each key read-data bit has its own first cells, so it
reaches only a few of the 64 parallel paths into an endpoint each round.

The tie loop after trial 1
--------------------------

On trial 1's database the worst slack into each key macro's read address (request half)
and out of its read data (answer half), from the scratch probe at SS:

.. code-block:: text

   macro                request   answer    sum
   group[0].lane[0]     +26.95    -23.42    +3.5
   group[0].lane[1]     +28.81    -16.28   +12.5
   group[0].lane[2]     +75.91    -42.07   +33.8
   group[0].lane[3]     +69.24    -41.01   +28.2
   group[1].lane[0]     +26.57     +8.21   +34.8
   group[1].lane[1]     +58.88    -15.50   +43.4
   group[1].lane[2]     +63.82    -11.37   +52.5
   group[1].lane[3]     +33.38    +20.12   +53.5

Every sum is now positive, where run 033's 5_5 stage saw -7.1 to -30.5 ps before its swaps
reached these cells. A read clock earlier by more than the answer's miss and less than the
request's slack closes both halves of a macro: 42.1 to 75.9 ps for group 0's lane 2, 41.0
to 69.2 for lane 3, 16.3 to 28.8 for lane 1, 15.5 to 58.9 and 11.4 to 63.8 for group 1's
lanes 1 and 2, but only 23.4 to 27.0 ps for group 0's lane 0, a window that no tap is
likely to hit, so that macro's request half needs the swap as well. Group 1's lanes 0 and 3
need no move. Group 0's lane 3 read gate hangs behind five delay buffers of the tree
(delaybuf_26, 22, 23, 24 and 25, 160 ps after clkbuf_1_1_0_clk at SS), so taps 25 to 70 ps
earlier exist on its own branch.

What this decides
-----------------

A second attempt on revision A's final database is a swap that takes many paths an
endpoint, then the key read-clock move on the loop sums above with its estimate counting
the wire from the new tap, then the swap again on the request halves that the move
shortens, and the marker repair; revision B's ECO must then run again on that database.
None of it needs revision A to be built again from synthesis. Not run here.
