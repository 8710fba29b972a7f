024 revision B: forcing in place, an inverting zero test, no answer mask, two cycles for the enable
===================================================================================================

Run 023 missed setup by 100.4 ps through the shortcut: the shortcut reached the forced
compare results up to 70 ps after revision A's compare, and the gate that forced each
result added about 40 ps on paths that revision A closes with a few ps. This run reworks
``eco/revb.tcl`` and measures each step with ``make revb_trial`` (``REVB_TRIAL=1``: the
ECO up to routing, at 4 threads in build/revb_trial). The build folder of runs 017 to 023
was lost with the machine, so the start databases are those of a fresh ``make signoff``
from a clean clone of eb46fa6 at 8 threads (the same flow and RTL as run 022, in
/var/cache/firenze_release), which was in global routing when this record was written:
its placement (3_place.odb) and its clock tree (4_cts.odb). Slacks are at SS on the
placement estimate; the trial reads the worst 5,000 setup endpoints and the worst path
through each forced result before and after the edit, and the arrival of the shortcut
and of the compare at each cell forced in place.

Changes
-------

- **Forcing in place.** Each compare result is forced inside the cell that drives it: the
  cell keeps its name and place and takes a master with one more input whose function is
  the old one OR the shortcut (value 1) or AND its complement (value 0), found by truth
  table over every input vector (NAND2 to NAND3 or AOI21, NOR2 to OAI21 or NOR3, AND2 to
  AO21 or AND3, NAND3 to NAND4xp75 or AOI31xp67). 74 of the 82 results were forced in
  place, 8 by a two-input gate at the driver's place.
- **Zero test.** SLVT NAND and NOR gates by turns, grouped by place: 24 first-level gates
  on the 74 head outputs, 8 second-level, 3 third-level with the enable as the ninth
  input, and a NOR3 (shortcut) and an OR3 (its complement) placed at the forced cells.
  Four gate delays from the heads, against eight in run 023.
- **No answer mask (RTL).** The shortcut term lost ``~tie_done``: CONFIG is written only
  while the unit is idle, two zero ranks raise no request while the enable is set, and a
  waiting tie's heads do not change, so no answer cycle meets the term (Firenze-MSU
  specification, msu_node). The decode of the resolvers' state into every node, which
  set the shortcut's arrival in the trials before this change, is gone with it.
- **Two cycles for the enable (constraints).** ``eco/constraints.patch`` gives the paths
  from ``config_shortcut_reg`` two cycles, its read-back one. The probe
  ``eco/shortcut_probe.sv`` checks the ground for it in every bench run.
- **SLVT swap in make revb.** After the ECO's routing, revision A's ``eco_slvt.tcl`` runs on
  a fresh extraction within 34% SLVT, before the finish stages. Not run yet.

Trials
------

.. list-table:: On 3_place.odb (ideal clocks; revision A alone: +0.8 ps)
   :header-rows: 1

   * - trial
     - change
     - worst setup after the ECO
     - what set it
   * - 1
     - forcing in place and the NAND/NOR tree, with run 023's "no answer" decode at the
       second level; propagated clocks (three starts)
     - -7,388 ps (stopped)
     - a database without a tree read with the port budgets of a built tree (the
       trial now uses ideal clocks and the unbuilt tree's budgets there)
   * - 2
     - answers of both resolvers at the second level, enable at the first
     - -191.0 ps
     - resolver flop, the shared "serving" AND3 (71 ps), the node's answer AND5 (65 ps):
       the shortcut at 405 ps
   * - 3
     - answer mask dropped; enable at the second level from a BUFx4
     - -109.7 ps
     - the enable: BUFx4 to fifteen nodes 75 ps, then 71 ps in a NOR2 at the end of its wire
   * - 4
     - enable at the third level (NAND4xp75), from an INVx4
     - -61.9 ps
     - the enable: 191 ps at the third level, then 63 ps in the NAND4 and 63 in the OR3
   * - 5
     - the third-level gate kept by its tree neighbours, the last two at the forced cells
     - -75.5 ps
     - the enable, through a repair buffer (the placement moves alone did not help)
   * - 6
     - 24 / 8 / 3 gates, the enable in a NAND3 at the third level
     - -75.2 ps
     - the enable: 209 ps at the third level after an 82 ps wire buffer
   * - 7
     - two cycles from ``config_shortcut_reg``
     - -38.4 ps
     - a head (QN at 107 ps) through the zero test: the shortcut at 252 ps, the compare
       at about 225 ps at its forced cell

On 4_cts.odb (propagated clocks, trial 7's script): the worst setup slack is -39.6 ps
before and after the ECO, on revision A's own node-head paths. Of the worst 5,000
endpoints, 406 lost slack, at most 39.0 ps. Through the 82 forced results the worst slack
changed by -48.9 to +9.0 ps; the five results with the least slack went from 10.4 to -2.2,
28.8 to 3.6, 11.5 to 5.8, 17.7 to 11.8 and 30.1 to 14.4 ps (losses of 5.7 to 25.2 ps). At
the cells forced in place the shortcut arrived from 133.7 ps before to 130.4 ps after the
compare. The ECO added 576 instances and moved 60 (the cells forced in place that the
legalizer moved), of at most 800.

A second trial on 4_cts.odb with the third-level gates at double size (they drive the wire
to the last two gates, which stand at the forced cells): the worst setup slack again -39.6
ps before and after, 391 of the worst 5,000 endpoints lost slack (at most 39.0 ps), and
through the forced results -43.7 to +9.0 ps. The five tightest results went from 10.4 to
5.0, 28.8 to 3.8, 11.5 to 9.0, 17.7 to 14.5 and 30.1 to 14.6 ps (losses of 2.5 to 25.0
ps); none is negative. 577 instances added, 61 moved. This is the committed script.

Equivalence and frozen check on the trial
-----------------------------------------

``signoff run signoff/firenze_msu_eco.toml --only equiv,frozen -D revb=...`` on a folder
holding the first clock-tree trial's database as the final one, its start (4_cts.odb) as
``reva_final.odb``, and the patched RTL synthesized by ``make revb_synth``: equiv passes
(430 of 430 outputs, 12,732 of 12,732 registers' next states, 1,752 of 1,752 macro inputs,
in 74 s; compared with scan_en and test_mode at 0), frozen passes (ports, clock tree with
the two new flops, pins, pin order, outline), with cells_added 576, cells_resized 74 (the
cells forced in place), cells_moved 60, cells_removed 0.

Probe and bench on the changed RTL
----------------------------------

``make revb_probe`` (5 min 52 s): self-test PASS (two changes, one miss); every bench run
passes in both passes with no decision between two records in the cycle after a change
(verification page, Revision B probe). The probe's first form, which counted every
``decide``, reported 11 to 14 misses in five runs, all at nodes with an absent side that
decide while the unit is idle; their end bit settles the decision without the compare.

``signoff run signoff/firenze_msu_eco.toml --only bench,coverage,mutants`` on the changed
RTL: bench 16 of 16, lines 99.57%, branches 98.98%, mutants 28 of 30 (control 20 of 20),
``shortcut_calls_saved`` 971, the same as before the change.

Open
----

- These are placement estimates on databases before revision A's closure. Revision B has
  not been routed with this script; that waits for a closed revision A database.
- On revision A's closed database the forced results have a few ps; a loss of 2.5 to 25 ps
  there leaves the SLVT swap stage to recover it, which is not measured.
- The second clock-tree trial's netlist differs from the first only in the size of 45
  third-level gates; equiv and frozen were run on the first.
