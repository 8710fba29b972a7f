009 full run on the early run-buffer enables, hold repair stalls
================================================================

``make cts`` from synthesis on the RTL that also moves the run buffer and output unit to
early enables. Setup repair after the tree was off, and hold repair ran with a 15 ps
margin. The run was stopped during hold repair.

From the logs and the placement summary::

   [INFO RSZ-0094] Found 5403 endpoints with setup violations.
   standard cells     58681     9460.3 um2
   utilization       55.9%
   flavours: LVT 55781, SLVT 1697 (2.9% of standard cells), RVT 1203
   WNS -48.2 ps, TNS -68146.4 ps
   worst slack max -151.0
   worst slack min -80.4
   [INFO RSZ-0046] Found 10796 endpoints with hold violations.
        3030 |  5 |  2989 |  0 |  +2.2% | -13.702 |  -99.980 | u_runbuf.pool_used[23]_reg/SI
        7520 |  6 |  7442 |  0 |  +5.5% | -13.702 |  -99.980 | u_runbuf.pool_used[23]_reg/SI

Diagnosis
---------

Placement repair stopped early this time, at -48.2 ps with 4,447 endpoints still failing,
against -13.5 ps and 150 endpoints for the RTL of run 008. The worst endpoints are the
bits of u_runbuf.malformed_count. The detailed placement stage took 10 min 17 s and global
placement 5 min 2 s, so ``make place`` now takes over 20 minutes.

After the tree the worst setup slack was -151 ps and the worst hold slack -80 ps. Hold
repair brought the total hold violation to -100 ps with 2,989 buffers (+2.2% area), then
went on to 7,442 buffers (+5.5%) with the worst and total slack unchanged, on the scan
input of u_runbuf.pool_used[23].

Fix
---

Hold repair after the tree may add buffers up to a share of the instances. A first rerun
from the placed database with 6% stopped the whole stage, because reaching the limit is an
error (RSZ-0060: Max buffer count reached, after 3,882 hold buffers). The limit is now 4%,
and that error is caught so that the stage goes on (run 010).

.. list-table::
   :header-rows: 1

   * - figure (slow corner; hold at both corners)
     - run 008
     - this run
   * - placement WNS
     - -13.5 ps
     - -48.2 ps
   * - placement TNS
     - -594.3 ps
     - -68.1 ns
   * - SLVT share after placement
     - 4.1%
     - 2.9%
   * - WNS after the tree
     - -111.0 ps
     - -151.0 ps
   * - worst hold after the tree
     - -95.7 ps
     - -80.4 ps, then -13.7 ps in repair

Not checked
-----------

Why the placement repair ended early was not looked into. The clock report and global
routing did not run on this database.
