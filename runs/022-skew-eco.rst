022 skew ECO on the routed database
===================================

The fifth attempt at revision A's setup miss. Run 020 left 13 endpoints under 0 ps at SS,
all into node heads of ``n1[0]``, and the SLVT swap after it had nothing left to swap.
``flow/analysis/setup_ends.tcl`` on run 020's final database read the room around each
(ps, slow corner for setup, fast for hold)::

   endpoint                   slack  launch                                clk cap  clk launch
   n1[0].head_r[21]_reg/D     -16.5  resolver[0].slot_a_held[4]_reg/QN     352.5    380.2
   ... 10 more from the same launch register, -11.6 to -1.3
   upper[14].head_r[13]_reg/D  -4.3  group[0].lane[0].u_key.u_macro/rdata_out[30]
   n1[2].head_r[13]_reg/D      -2.3  group[0].lane[0].u_key.u_macro/rdata_out[30]

   launch resolver[0].slot_a_held[4]_reg: setup into it 131.4, hold out of it 36.9

The resolver slot register's clock came 28 ps after the heads' (its branch passes three of
the tree's delay buffers behind the resolver's gate), and it had room on both sides. So
``flow/scripts/eco_skew.tcl`` (a new stage after the second SLVT swap) moves the clock of a
launching register, or of a launching key macro's read gate, to a net higher up its own
branch (never past a clock gate), by the smallest tap that reaches 3 ps
(``ECO_SKEW_TARGET``), within the setup into it and the hold out of it less 8 ps
(``ECO_SKEW_MARGIN``). A trial also put one buffer in front of a capture register's clock
for the macro's two endpoints; the timer then read 6.0 ps of hold at the fast corner, under
the margin, and the read gate's move needed no new cell, so that part was left out.

All runs at 8 threads in build/flow, from run 020's ``5_6_eco.odb``, with the make rules
of commit 1834eaf (the script changed after the runs only in its comments and in taking its output name from ECO_SKEW_OUTPUT).

Round 1
-------

::

   Setup endpoints under 3 ps at the slow corner: 14
   Launch resolver[0].u_resolver.slot_a_held[4]_reg: worst -16.5 ps, needs 19.5 ps;
     room 123.4 ps (setup in), 28.9 ps (hold out)
     clock from clknet_1_1__leaf__058442_ to clknet_0__058442_, estimated 24.1 ps earlier
     at slow, 14.3 ps at fast
   Launch group[0].lane[0].u_key.u_macro (its read gate): worst -4.3 ps, needs 7.3 ps;
     room 51.5 ps (setup in), 174.6 ps (hold out)
     clock from delaynet_26_clk to delaynet_30_clk, estimated 31.9 ps earlier at slow,
     18.8 ps at fast
   timer after the moves (new wires not counted): setup 4.4 ps, hold 5.1 ps

The first try of this round was killed by the kernel for memory during its detailed
routing, when an analysis session ran beside the router and revision B's sign-off; it was
run again alone. Detailed routing (iterations 0 and 1): 2,153 and 2,067 markers, 55
minutes, 30.9 GB at its peak. After extraction, the flow's final report::

   Final slow  setup WNS    -2.0 ps, TNS -2.0 ps; hold WNS 6.4 ps
   Final fast  setup WNS   275.2 ps;              hold WNS 2.2 ps

``signoff run --only slack,electrical`` on that database: electrical PASS; setup func SS
-2.0 ps on 1 of 26,712 endpoints, ``resolver[0].u_resolver.slot_b_held[4]_reg`` to
``n1[0].u_node.head_r[21]_reg``; hold +6.4 ps at SS, +8.3 ps at TT, +2.2 ps at FF
(``group[0].u_payload.wdata[46]_reg`` into the payload macro).

The moved register's new pin and wire load the net that drives its old leaf buffer, so the
twelve registers left on the leaf came about 5 ps later, which the estimate did not count:
``slot_b_held[4]``, the moved register's neighbour, went under 0. The read gate's move
likewise loads ``delaynet_30_clk``, and hold at the payload macro's inputs fell from 4.9 to
2.2 ps at FF.

Round 2
-------

The stage therefore runs twice, with an extraction between (``5_7_skew``,
``5_8_skew_extract``, ``5_8_skew``)::

   Setup endpoints under 3 ps at the slow corner: 2
   Launch resolver[0].u_resolver.slot_b_held[4]_reg: worst -2.0 ps, needs 5.0 ps;
     room 190.9 ps (setup in), 50.8 ps (hold out)
     clock from clknet_1_1__leaf__058442_ to clknet_0__058442_, estimated 26.2 ps earlier
   timer after the move: setup 4.7 ps, hold 2.2 ps

Detailed routing (iterations 0 and 1): 2,098 and 2,067 markers, about 50 minutes. After
extraction the flow's final report reads setup +4.7 ps at the slow corner, hold +6.4 ps
(slow) and +2.2 ps (fast). The registers left on the leaf lost no more than the estimate's
margin this time: the worst path is now ``resolver[0].u_resolver.fresh_a_reg`` into
``n1[0].u_node.head_r[21]_reg``.

Sign-off
--------

``signoff run signoff/firenze_msu.toml --record`` on the finished database, with the setup
row taken out of ``signoff/pending`` (nothing else was listed): **SIGNOFF PASS**, 29 checks
passed; frozen, antenna, rebuilt, levels and record not applicable (excerpt:
``022-signoff-excerpt.txt``).

.. list-table:: Slack by mode and corner, run 022 (ps)
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - removal SS / TT / FF
   * - func
     - +4.7 / +6.4
     - +198.4 / +8.3 (first written +199.3, read from a path that is not the worst)
     - +274.4 / +2.2 (first written +293.9, a clock arrival misread as a slack)
     - \-
   * - shift
     - +487.0 / +6.4
     - +681.3 / +8.3
     - +785.6 / +2.2
     - +68.9 / +42.2 / +23.1

Hold at FF carries +2.2 ps beyond the 8 ps hold uncertainty, on a payload macro's write
data input; it was +4.9 ps before the read gate's move (run 020). Static IR drop: VDD
2.43%, VSS 2.91%. Power at full load 79.1 mW (TT). DRC ran on 54 of the die's 270
windows. ``make own_checks`` on the same database: scan shift through all 16 chains,
four-state reset check, idle power 7.7% with 99.8% of flops gated, SLVT 26.1% (21,727 of
83,270), utilization 64.3%, identity with the first passing RTL, floorplan and placement
checks all pass. Hold cells: 11,221, as in run 017 (the ECOs add none).

.. list-table:: Before and after (setup at SS after extraction)
   :header-rows: 1

   * - database
     - WNS
     - endpoints under 0
     - hold at FF
   * - run 020 (before the skew ECO)
     - -16.5 ps
     - 13
     - +4.9 ps
   * - round 1
     - -2.0 ps
     - 1
     - +2.2 ps
   * - round 2 (run 022's final)
     - +4.7 ps
     - 0
     - +2.2 ps

``make views_a`` then wrote revision A's hand-off views from this database to
``build/views/revA`` (GDS, LEF abstract, netlists, Liberty and SPEF at SS, TT and FF, SDC by
mode and corner), in about 7 minutes.

Not done
--------

- Revision B touches the node paths on which revision A now has only a few ps (run 023
  measured about 40 ps for the forcing gate alone), so the margin that revision B needs is
  not there.
- The make rules ran from run 020's ``5_6_eco.odb``: ``make final`` from an empty build
  folder with both skew rounds has not run in one piece.
- The hold cells were not halved.
- In the same commit the read-clock ECO's shared procedures (timer queries, the fill and
  routing around a clock edit) moved into ``flow/scripts/clock_queries.tcl`` for the skew
  ECO to use; run 020's read-clock stage ran with them in its own file, and the moved
  version has not run that stage.
