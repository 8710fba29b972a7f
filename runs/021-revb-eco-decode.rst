021 revision B layout ECO: the shortcut's timing, five trials before routing
==========================================================================

``eco/revb.tcl`` with ``REVB_TRIAL=1`` (stop before routing, report the worst paths) on a
copy of run 017's final database (revision A, flow 692105e, SLVT ECO f9747e4), at 4
threads, in a build folder of its own. Slacks are at SS on the placement estimate for the
new nets and revision A's extracted parasitics for the rest. On the same estimate revision A
alone reads -32.4 ps. Run 019 (on run 015's database) read -171.8 ps, with the worst path
from the resolver flops through the decode of "no answer" into a forced compare output.

.. list-table:: Trials (commit of the script: 7d02468 for the last)
   :header-rows: 1

   * - trial
     - change
     - instances
     - worst path overall
     - worst through the shortcut
   * - 1
     - "no answer" decoded beside each node from the copy of each resolver flop output
       that revision A's buffer trees carry, the copy chosen by arrival plus 0.3 ps/um
     - 505
     - -77.6 ps
     - -77.6 ps
   * - 2
     - arrival taken as the later of rise and fall
     - 505
     - -77.6 ps
     - -77.6 ps
   * - 3
     - timing brought up to date before the copies are timed
     - 505
     - -44.0 ps
     - -32.3 ps
   * - 4
     - one new inverter or buffer beside each resolver flop for each value that the nodes
       need; the nodes load only those
     - 520
     - -32.4 ps (revision A's own)
     - -27.7 ps
   * - 5
     - the heads' zero test in SLVT AND gates at double strength
     - 520
     - -32.4 ps (revision A's own)
     - +2.8 ps

What each trial showed:

- Trials 1 and 2 chose a hold buffer (HB4xp67, 142 ps) as the copy of
  ``resolver[0].u_resolver.done_node[3]_reg``: the timer had not been updated, so every
  arrival read as none and only distance counted.
- Trial 3 chose by true arrival, but the new loads on the flops' outputs and on revision A's
  copies slowed revision A's own paths: ``resolver[0].u_resolver.done_node[1]_reg/QN`` with
  22 loads and a 216 ps slew took 159.5 ps, and the worst path, into
  ``u_runbuf.malformed_count[77]_reg``, went from -32.4 to -44.0 ps.
- Trial 4 leaves revision A's worst path as it was; the shortcut's worst path then ran from
  ``n1[2].u_node.head_l[15]_reg`` through three LVT AND5/AND3 levels of the zero test
  (57.2, 46.0 and 27.9 ps) into the forced compare output.
- Trial 5 (routed in run 023, where extraction read -100.4 ps through the shortcut, so this
  estimate did not hold): every path through the new logic has positive slack on the estimate (+2.8 ps at
  worst). The worst path is revision A's own loop (-32.4 ps), untouched by the ECO.

Other figures of trial 5: 519 new cells before repair, 520 instances added and 0 moved
(limit 800); hold +5.1 ps after the ECO's hold repair; ``apb_wdata[5]_reg`` joins the scan
chain before ``apb_addr[11]_reg`` and ``config_shortcut_reg`` after
``runs_active[0]_reg``; 85,255 fill cells came back as before and 1,671 were put back.

Not run
-------

Detailed routing, extraction and sign-off of revision B were not run: routing a change
into this routed database did not converge in run 020 (about 2,670 spacing markers on M1 and
M2 from the first iteration on), and revision B's routing starts the same way. The patched
RTL was synthesized for the equivalence check (``make revb_synth``, 1 minute 17 seconds).
