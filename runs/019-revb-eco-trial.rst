019 revision B layout ECO, first trial on run 015's database
============================================================

``eco/revb.tcl`` (through ``mk/revb.mk``) on a copy of run 015's final database
(revision A, commit 5fe814c), at 4 threads, in a build folder of its own, and parts of
``signoff run signoff/firenze_msu_eco.toml`` on the result before detailed routing. The
trial did not reach a routed database: its detailed routing was stopped to leave the
memory to run 017's.

What the script adds
--------------------

The patched RTL's synthesis keeps two flops that revision A's lacks:
``config_shortcut_reg`` (CONFIG.SHORTCUT) and ``apb_wdata[5]_reg``, because revision A's
synthesis removed the unread write-data bits 31 to 5 and revision B reads bit 5. Each joins
the clock leaf net and the scan chain of its neighbour (after ``runs_active[0]_reg`` and
``apb_wdata[4]_reg``). SDFHx1 has only QN, so each inserted flop inverts the rest of its
chain. A five-gate term puts bit 5 into ``apb_rdata[5]_reg``.

The node rule could not go on a tie-request and a left-win net, as planned. Synthesis built
several parallel copies of each node's decision, and rewiring only those two nets left
about 1,700 flops wrong in a scratch simulation. The script instead finds each node's rank
compare (the 123 to 157 cells fed only by the two heads' rank bits), evaluates it from the
cells' Liberty functions as if the right rank were one, and forces the 3 to 7 nets that
leave it to those values while the shortcut holds. The shortcut is decoded from the enable,
both whole ranks zero, and no answer from either resolver, which is decoded again from the
resolver flops.

Results
-------

.. list-table:: Revision B trial (unrouted ECO database)
   :header-rows: 1

   * - item
     - result
   * - instances added and moved (``ECO_COUNT``)
     - 468 added (461 gates and flops, 7 repair buffers), 0 moved; limit 800
   * - sign-off frozen
     - PASS, 6 of 6 (cells_added 468, cells_moved 0, cells_removed 0)
   * - sign-off equiv against the patched RTL's synthesis
     - PASS, 6 of 6
   * - sign-off structure, crossings
     - PASS
   * - setup at SS, placement estimate
     - -171.8 ps after repair (revision A -35.4 ps on the same estimate)
   * - hold, placement estimate
     - +1.8 ps
   * - detailed routing
     - not finished (stopped); an earlier attempt stopped on DRT-1231, a pin without
       access point beside a new cell

The worst path starts at the resolver flops, runs through the decode of "no answer" into a
forced compare output and the ``n1[5]`` decision, and ends at
``u_runbuf.malformed_count[79]``. The shortcut condition reaches the node about 430 ps
after the clock and about 700 ps of decision and pop logic follows it. A setup
``repair_timing`` pass took 11.5 minutes, made the estimate worse and stopped its pin swaps
on a protected net (ODB-0372), so it was taken out.

Not run and open
----------------

Detailed routing, extraction, the revision B sign-off as a whole, its own checks (scan
shift through the longer chains among them) and its views were not run. The sign-off
configuration names the patched tree's design.json, but ``signoff run`` resolves the files
that it lists against the working directory, so it must be run from inside the patched
tree; ``mk/revb.mk`` does not do that yet. The next step for timing is to take "no answer"
from revision A's own decode at each node instead of decoding it again at the resolvers,
and ``make signoff`` does not build revision B yet.
