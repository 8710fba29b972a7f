006 clock tree with stronger macro gates and bounded repair
===========================================================

The tree of run 005 with three changes: the 24 macro clock gates are ICGx4 (LVT), the other
404 gates LVT ICGx1, and after the tree each macro gate may move up its own branch to a
buffer within 25 um whose latency fits the flops (``macro_clocks.tcl``). Setup repair was
first run over the worst 10% of the failing endpoints and then, in a second run, over the
worst 2%. Both runs were stopped during setup repair.

From the stage logs::

   Macro clocks: mean flop latency 489.7 ps
   Macro clocks: 4 gates moved up their branch, 0 buffers removed
   worst slack max -222.7
   worst slack min -134.1
   [INFO RSZ-0099] Repairing 98 out of 4919 (2.00%) violating endpoints...
        1070* |  4 |  526 |  141 |  4 |  130 |  +0.1% | -143.868 | ... | _79578_/ENA

Diagnosis
---------

The key macros now see their clock at 537 to 568 ps against a mean flop latency of 490 ps,
down from 592 ps. Only four gates found a better buffer within reach, because the tree
builder's delay chain for the macro branches runs through the middle of the die, 70 to
190 um from the band. A scratch run that allowed any distance hung all 24 gates on one
buffer in the middle of the die and made them later, so the reach stays.

The failing endpoints are the enables of 196 leaf clock gates and the head registers of
the nodes. Both are ends of the same two-cycle loop: a tie request from the node heads to
the key macros' raddr, then the key read, the resolver compare and the node select. A
scratch tree with the macros clocked 30 ps later than here still missed the raddr pins by
36 ps, so moving the macro clock trades one half of the loop against the other and can
not close both. The 196 gates behind the failing enables hold 2,197 flops, 189 of the 428
gates hold fewer than eight flops, and gating only eight or more would still leave about
92% of the flops gated.

Repair over 10% of the endpoints made 0.7 moves a second. Over 2% it spent moves 450 to
1,070 on the enable of one gate (_79578_) without gaining a picosecond.

Fix
---

Setup repair after the tree got a limit of ten passes an endpoint, and the remaining
setup repair moved to the stage after global routing.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - run 005
     - this run, before repair
     - repair stopped (2%)
   * - WNS
     - -254.3 ps
     - -222.7 ps
     - -143.9 ps
   * - TNS
     - -534.7 ns
     - -513.0 ns
     - -428.3 ns
   * - worst hold
     - -145.4 ps
     - -134.1 ps
     - not repaired yet
   * - key macro clock
     - 592 ps
     - 537 to 568 ps
     - \-

Not checked
-----------

Hold repair did not run in either of these runs.
