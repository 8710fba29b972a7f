Flow runs
=========

Each run that decided something has a short record beside this table. Timing is at the
slow corner (SS, 0.63 V, 100 C) in the functional constraints of the flow, with ideal
clocks up to placement and propagated clocks after the tree. Hold is the worst of the
slow and fast corners. A dash means that the run did not reach the stage that gives the
figure. Utilization counts standard cells, taps and macros against the core.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - standard-cell area
     - utilization
   * - :doc:`001-place-depth4`
     - 2026-12-22
     - ee04d5f, with the flow files uncommitted (since in e397ec6), FIFO_DEPTH 4
     - placement
     - -152.4 ps
     - -354.2 ns
     - \-
     - \-
     - \-
     - 7,433.1 um2
     - 55.5%
   * - :doc:`002-depth-trials`
     - not kept
     - not kept
     - synthesis at depths 2 to 6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`003-place-repair`
     - 2026-12-22
     - e397ec6, with uncommitted changes to flow/config.mk and a new
       flow/scripts/place_repair.tcl
     - placement
     - -3.0 ps
     - -15.9 ps
     - \-
     - \-
     - \-
     - 8,782.0 um2
     - 54.6%
