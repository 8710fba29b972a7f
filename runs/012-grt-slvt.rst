012 global route on the SLVT tree
=================================

Global routing of run 011's clock-tree database with the project's repair hook, then
detailed routing, which was stopped in its first iteration once the fault below was found.
The first attempt stopped in the hook itself::

   SLVT swap pass 4: 11984 cells on failing paths, 22 swapped, SLVT 14320 of 62972 cells (22.7%)
   [ERROR EST-0104] inconsistent parasitics state

The swap had been added to the global-route hook for paths that the routes make critical.
Cell masters changed under global-routing parasitics leave the estimator in a state that the
next ``estimate_parasitics -global_routing`` and ``global_route -start_incremental`` both
refuse. The swap was taken out of that hook (commit a088931) and the stage ran again::

   worst slack max -129.6
   tns max -395725.3
   [INFO RSZ-0046] Found 8081 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1346 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   worst slack max -139.4
   worst slack min -5.5
   tns max -531585.3
   Total          3205579        812978           25.36%             0 /  0 /  0

Diagnosis
---------

Global routes cost 75 ps of setup against the placement estimate of run 011. The estimate
uses one signal wire of 32 ohm and 0.173 fF per um, while the routes lie mostly on M2 and M3
at 46 and 36 ohm per um. Hold repair ended on its 2% limit with 8,081 endpoints found,
because the routed clock nets shift the skew that the tree stage had repaired against.
Routing itself has room: no overflow, M2 at 41.5%.

While reading the swap's counts we found that the swap never touched cells whose names
carry hierarchy brackets (run 011, Not checked), so every flop had stayed LVT.

.. list-table::
   :header-rows: 1

   * - figure (slow corner; hold at both corners)
     - after the tree (run 011)
     - global route, before repair
     - global route, after repair
   * - setup WNS
     - -54.7 ps
     - -129.6 ps
     - -139.4 ps
   * - setup TNS
     - -132.4 ns
     - -395.7 ns
     - -531.6 ns
   * - worst hold
     - -10.3 ps
     - -11.0 ps
     - -5.5 ps
   * - overflow
     - \-
     - 0
     - 0

Fix
---

The swap now finds cells by their escaped names too, and the tree stage swaps within 50 ps
of failing instead of 30, to cover what the global routes take. Hold repair at global
route may add up to 4% buffers, like the tree stage. A timing ECO on the routed database
swaps again with extracted parasitics, because a master swap needs no new routes (run 013).
