Revision B patches
==================

Revision B is revision A with the full-match shortcut: a tree node whose two heads
are both full-key matches with its previous output takes the left head without a
resolver call, under CONFIG.SHORTCUT (bit 5, reset 0). The specification and the
interface page describe the rule and what software sees. Revision A's sources
(rtl/, macros/, design.json, constraints/, flow/) stay as frozen, so that make
still rebuilds its database, and revision B lives here as unified diffs against
them.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - rtl.patch
     - msu_regs (the SHORTCUT flop and its read-back), msu_node (the
       ``shortcut_enable`` input and the shortcut term), firenze_msu (one wire
       from msu_regs to the fifteen nodes)
   * - model.patch
     - the reference model's shortcut option, its count of saved resolver calls
       and the self-test cases for it
   * - tb.patch
     - the revision B testbench and its cases
   * - constraints.patch
     - func.sdc and flow.sdc: two cycles for the paths from ``config_shortcut_reg``
       into the tree (its read-back keeps one), since CONFIG is written only while
       the unit is idle

The probe behind those two cycles is ``eco/shortcut_probe.sv``, bound to every tree
node by ``eco/shortcut_probe_bind.sv``: in the cycle after a node's shortcut_enable
changes, the node must not decide between two records (decide with neither side at its
end bit or absent). ``make revb_probe`` (``scripts/revb_probe.sh``) first runs the
probe's self-test on a bad input (``eco/shortcut_probe_selftest.sv``, one change followed
by a decision, which must count as one miss), then every run of the revision B bench on
the patched RTL, both passes, and fails unless every run passes, the enable changes at
the nodes and no miss is counted. ``make revb_own_checks`` runs it.

``make revb_tree`` copies rtl, macros, model, tb, tests, constraints, design.json
and doc into build/revb/tree and applies the patches with ``patch -p1`` in the
order of the table. The RTL and model patches must be present, and the other two
are applied when they exist. Patching is strict (no fuzz, no reject files), so a
patch that no longer applies cleanly stops make. The copied design.json lists the
same files as revision A, so every tool that reads it works on the patched tree
unchanged.

In the synthesized netlist the change adds two flops. ``config_shortcut_reg``
is in the clk domain under the leaf gate of ``runs_active[4:0]_reg``.
``apb_wdata[5]_reg`` is in the pclk domain under the gate of
``apb_wdata[4:0]_reg``, because revision A's synthesis removed write-data bits
that nothing read and bit 5 is now read. No clock gate is added.

The layout ECO
--------------

``eco/revb.tcl`` changes revision A's final database into revision B's. It finds every
object by query and stops with an error where a query finds nothing:

- ``apb_wdata[5]_reg`` beside ``apb_wdata[4]_reg`` and ``config_shortcut_reg`` beside a
  RUNS flop, each on its neighbour's clock leaf net and spliced into its neighbour's scan
  chain after it, with the load gate copied from the RUNS bit and the read-back of bit 5
  into ``apb_rdata[5]_reg``;
- in each of the fifteen nodes, the rank compare (the cells fed only by the two heads' rank
  bits), found and evaluated from the cells' Liberty functions as if the right rank were
  one; each net that leaves the compare is forced to that value while the shortcut holds.
  The forcing goes into the compare cell that drives the net: the cell keeps its name and
  place and takes a master of one more input whose function is the old one OR the shortcut
  (for a value of one) or AND its complement (for zero), found by comparing truth tables
  over every input vector (a NAND2 becomes a NAND3 or an AOI21, for example). Only where no
  master has that function does a two-input gate follow the driver, at the driver's place;
- the shortcut itself: both whole ranks zero and CONFIG.SHORTCUT. The zero test is a tree
  of SLVT NAND and NOR gates by turns on the heads' outputs, grouped by place, so that the
  shortcut and its complement come four gate delays after the heads; the enable, which
  comes from afar, joins at the third level. The term has no answer mask (the
  specification explains why an answer cycle never meets it).

New cells are placed legally near their drivers while every other cell is locked, slew
and hold are repaired on the new nets only, and every net whose pins changed, and the nets
of the cells beside each new cell, are routed again, with the fill out as in revision A's
flow; the fill goes back after the routing, each old fill cell where no new cell took its
place. Nets whose kept wire ends on a gcell line inside one of their pins, away from the
pin's access point (wire cut there by an earlier routing), are routed again too: a routing
window with its edge on that line finds the pin but no access point in it and stops the
router (DRT-1231, run 028). The script counts added and moved instances against revision
A's and stops above 800.

A second scripted stage on the ECO's routed database (``flow/scripts/eco_markers.tcl``,
the marker repair that revision A's flow also runs last, here as make stage
5_5_revb_markers) reads the router's last report and routes again, global then detailed,
with the fill out and then back cell for cell under its old names, every signal net that
a marker names, the clock nets of a marker that names only clock nets, and a clock net
shorted to a supply net; clock nets in a spacing or end-of-line marker against a supply net
keep their wires. It stops on a marker net that is not in the database, on a report
without markers, and on a short between nets that its routing still leaves after three
rounds (each round adds a keep-out over the last round's shorts). No cell is added or
moved there. A third stage, 5_5_revb_rules, runs the same script in scope ``signal`` on the
second's database and last report: the nets of every marker on a signal net beside a
supply net or another signal net are routed again with a keep-out over its place, for up to
three rounds (run 035: the spacing and end-of-line marker of net23406 against VSS on M3,
which every round of the second stage left and sign-off's routing check confirmed).

``make revb`` runs it on a copy of revision A's final database in build/revb/flow, then the
two marker repair stages, and the flow's finish stages after them (fill, final report, netlist, parasitics, GDS), with revision
A's SLVT swap (flow/scripts/eco_slvt.tcl on a fresh extraction, within 34% of the cells)
between the marker repair stages and the finish;
``make revb_synth`` synthesizes the patched RTL with the flow's own script for the
equivalence check; ``make revb_signoff`` runs ``signoff/firenze_msu_eco.toml``, which
reads build/revb/design.json (written by ``make revb_tree`` with paths into the patched
tree from the project's root); ``make revb_own_checks`` runs our own checks on revision B.
A trial that stops before routing: ``REVB_TRIAL=1`` in the environment of the ECO stage. It
reads the worst 5,000 setup endpoints before and after the edit (revision A's parasitics
where the start database has them, the placement estimate elsewhere), prints the worst
thirty with both slacks and the largest loss, and writes its database.
