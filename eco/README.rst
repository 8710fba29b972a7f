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
     - only if revision B needs a constraint change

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
