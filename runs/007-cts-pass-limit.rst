007 clock tree with a pass limit on setup repair
================================================

The tree of run 006, with setup repair over the worst 2% of the failing endpoints limited
to ten passes each, then hold repair with a 15 ps margin. The run was stopped during hold
repair.

From the stage log::

   [INFO RSZ-0051] Resized 2120 instances: 265 up, 0 up match, 0 down, 1855 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  6 |  2120 |  180 |  4 |  163 |  +0.2% | -185.948 | ... | _79535_/ENA
   [INFO RSZ-0046] Found 11405 endpoints with hold violations.
        2300 |  8 |  2378 |  0 |  +1.8% | -70.902 | -528.559 | u_runbuf.read_pointer[18]_reg/SI

Diagnosis
---------

The pass limit kept repair moving between endpoints, but it ended at -186 ps, worse than
the -174 ps it had passed on the way, and TNS rose from -513 ns to -545 ns. Hold repair
found 11,405 endpoints below the 15 ps margin and had inserted 2,378 buffers (+1.8% area)
after 2,300 iterations, most of them on scan inputs, whose shift paths the flow times with
scan_en left free.

The tree itself was the larger problem. It clocked the gates on each clock net in
clusters of up to four gates within 67 um, and a scratch tree built the same way (with the
leaf gates still RVT) spread its flops over 113 ps at the slow corner. A scratch tree with gate clusters of up to eight within 25 um
(``-macro_clustering_size 8 -macro_clustering_max_diameter 25``) gave, before any repair:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted, placement parasitics)
     - this tree
     - gate clusters of 8 within 25 um
   * - WNS
     - -222.7 ps
     - -132.4 ps
   * - TNS
     - -513.0 ns
     - -124.7 ns
   * - worst hold (both corners)
     - -134.1 ps
     - -75.8 ps
   * - mean flop latency
     - 490 ps
     - 461 ps
   * - flop skew, slow / fast
     - not reported
     - 83 / 40 ps
   * - key macro clocks
     - 537 to 568 ps
     - 457 to 470 ps

Fix
---

The run was stopped and the tree options changed (run 008).

Not checked
-----------

The hold repair did not finish, and its figures are from the moment it was stopped.
