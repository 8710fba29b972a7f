002 synthesis at each FIFO depth
================================

The customer accepts any FIFO depth from 2 to 6 with throughput unchanged, and the depth
is set to come nearest the planned 48,000 cells at the first synthesis. The design was
synthesized once at each depth, each as its own flow variant (``make depths``).

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - cells after synthesis
     - from 48,000
   * - 2
     - 38,578
     - -19.6%
   * - 3
     - 40,473
     - -15.7%
   * - 4
     - 43,452
     - -9.5%
   * - 5
     - 45,271
     - -5.7%
   * - 6
     - 48,165
     - +0.3%

Each step of depth adds about 1,900 to 2,900 cells. Depth 6 comes within 0.3% of the
plan, so the RTL default became 6 and every later run uses it.

Not kept
--------

The variants' logs were not kept, so only the cell counts above remain. Throughput at
depth 6 rests on the testbench's workload run, which is not part of this record.
