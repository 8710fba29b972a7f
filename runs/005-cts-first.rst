005 first clock tree
====================

The tree built by ``make cts`` on the placement of run 004, with the stock tree builder
options, the clock wires estimated as M5, the four root gates and their enable registers
moved next to the clk pin, and our own repair afterwards. The run was stopped during
setup repair.

From the stage log::

   [INFO CTS-0011]  Clock net "clk" for macros has 103 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 16 sinks.
   [WARNING CTS-0041] Net "group\[0\].lane\[0\].u_key.read_clk" has 1 sinks. Skipping...
   [INFO CTS-0036]  inserted 87 delay buffers
   worst slack max -254.3
   worst slack min -145.4
   tns max -534654.4

Diagnosis
---------

The tree builder sorts the sinks of each clock net into macros and registers. On the
ungated clk net the 103 clock gates counted as macros and the 16 flops as registers, so
the gates got a tree of their own, clustered four at a time. Every macro pin sits alone
behind the gate of its wrapper, and a net with one sink is skipped. The builder then
balanced each gate's input to the flop latency as if the gate were a flop, adding a chain
of delay buffers, and the ICGx1 took another 190 ps to drive the 25 fF macro clock pin. The
key macros were clocked at 592 ps, the node head registers that capture their data at
414 ps.

With ideal clocks that path had met timing. Now it missed by 163 ps into the head
registers and by 254 ps into the enable of their leaf clock gates, which sees the gate's
clock 77 ps before the flops behind it and has a 67 ps setup time against the flop's
28 ps. Setup repair had reached -194 ps after 210 iterations in 3 minutes, at which point
the run was stopped.

Fix
---

The macro gates became ICGx4 (LVT), which drives the pin in about 40 ps. The tree builder
then added more delay buffers ahead of them and the macros stayed at 595 ps, so after the
tree is built each macro gate is moved up its own branch to the buffer whose latency best
matches the mean flop latency, within 25 um of the gate (``macro_clocks.tcl``). The other
404 clock gates became LVT ICGx1, which has 15 ps less enable setup.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - placement, ideal clocks
     - after the tree, before repair
   * - WNS
     - -6.2 ps
     - -254.3 ps
   * - TNS
     - -169.7 ps
     - -534.7 ns
   * - worst hold (both corners)
     - \-
     - -145.4 ps
   * - key macro clock / head register clock
     - 0 / 0
     - 592 / 414 ps

Not checked
-----------

Insertion delay and skew were not reported for this tree because the run was stopped before
the report. Scratch runs of the tree alone (not kept as records) gave a mean flop latency
of 490 to 515 ps and a flop skew of 113 ps at the slow corner.
