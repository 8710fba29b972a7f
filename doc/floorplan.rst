Firenze-MSU floorplan
=====================

The block is a plain rectangle, 1.25 times as wide as it is tall, with the twelve
register-file macros in one band along the north edge and the logic below them. Records
enter on the west edge and leave on the east edge, so the merge tree fills the core from
west to east under the band. APB, scan, clocks and resets come in at the south edge. The
floorplan is written as our own Tcl stages in ``flow/scripts`` and every position in it
is computed from the core box and the macro master by query, so it follows the netlist
when the RTL or FIFO_DEPTH changes.

Outline
-------

The core area is the synthesized cell area plus the macros, at 52% utilization::

   core area = (standard-cell area + 12 x 280.9 um2) / 0.52
   width     = 1.25 x height

We count every flop at the size of the scan flop that replaces it right after the
floorplan (SDFHx1 is 0.3645 um2 against 0.2916 um2 for DFFHQNx1), because the netlist that
is placed is the scan netlist. Sized on the plain flops, the core came out 8% too small
and the floorplan sat at 57% instead of 52%. The height is rounded to 2.16 um (eight
rows), which puts the north core edge on the M4 track grid, and the width follows from the
aspect ratio. Rounding moves utilization by up to a point.

The die adds a 2.16 um margin on every side for the pins. The script is
``outline.tcl``, which runs before ORFS initializes the floorplan.

.. list-table:: Outline at FIFO_DEPTH 6, from the frozen RTL (run 013)
   :header-rows: 1

   * - item
     - value
   * - standard cells at synthesis (53,074 cells)
     - 7,760.4 um2
   * - standard cells, with scan flops
     - 8,754.9 um2
   * - macros
     - 3,370.8 um2
   * - core
     - 170.100 x 136.080 um (23,147.2 um2), from (2.160, 2.160) to (172.260, 138.240)
   * - die
     - 174.420 x 140.400 um
   * - utilization at the floorplan
     - 52.4%

The numbers move with every RTL change, and the script recomputes them on each run.

Macro band
----------

The macros (fakeregfile_128x64, 8.36 x 33.6 um, every pin on one side edge on M4) stand
in six facing pairs along the north core edge, flush with it. In each pair the group 0
macro is on the left, mirrored (MY) so that its pins face east, and the group 1 macro is on
the right, unmirrored (R0) with its pins facing west. Both macros of a pair hold the same
lane, so one lane's write data and the multiplexer that picks a group sit in the channel
between them. The backs of neighbouring pairs abut. From west to east the pairs are code,
key lanes 0 to 3, and payload, which follows the data flow: the code macros feed the leaf
feeders near the input unit, the key macros sit above the resolvers and the output unit
reads key and payload on the east side.

The band needs 12 x 8.36 + 6 x 8 = 148.3 um of core width with the minimum channel of 8 um.
We share any width beyond that among the six channels, snapped down to the 0.054 um
site, so no sliver of rows is left at either end of the band. At the current outline each
channel is 9.342 um wide and the band runs from y = 93.84 um to the core top at 127.44 um.

A core narrower than 148.3 um, which follows from less than about 5,780 um2 of cells with
scan flops, cannot hold the band. ``macros.tcl`` then keeps the four key pairs on the
north edge, centred over the resolvers with 8.046 um channels, and moves the code pair to
the south-west corner and the payload pair to the south-east corner, either side of the
APB and clock pins. The west and east pins then stay between the south pairs and the north
band.

Channels and keep-outs
----------------------

Rows are cut 0.54 um from every macro edge, which keeps the pin edges free for access on M4
and leaves 8.262 um of rows in each channel. Each channel also carries a placement
blockage with a maximum density of 50% during global placement. The channel is where the
hold buffers on the macro inputs will go after the clock tree is built (the kit's view asks
for 50 ps of hold at every corner, about five buffers an input), so global placement must
not fill it with ordinary logic.

The detailed placer treats every blockage as solid, partial or not, so we remove the
channel blockages once global placement is done (``open_channels.tcl``). The first run
kept them and failed legalization on 438 cells in the upper channels (DPL-0036), because
no legal site lay within the displacement limit. After global placement the channels are
8% to 22% full.

Pins
----

Pins are placed by ``place_pins`` after the first global placement, each within the region
that ``pins.tcl`` gives its side. The ports are found by name pattern.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - region
     - layer
   * - s_axis_* and credit_* (396)
     - west
     - from the core bottom to 1.08 um below the band
     - M4
   * - m_axis_* (391)
     - east
     - from the core bottom to 1.08 um below the band
     - M4
   * - clk, rst_n, pclk, presetn, scan_en, test_mode, scan_in, scan_out and APB (119)
     - south
     - the middle 60% of the edge, or between the south pairs
     - M5

The west edge offers 90.6 um below the band, about 4.8 M4 tracks for each of its 396
pins.

Power grid
----------

The grid is ``pdn.tcl``. M1 and M2 rails follow every row. M5 and M6 straps spread the
current over the logic, M7 straps join them to M8, and M8 and M9 form the main mesh that the
bumps feed. Signals and clocks route on M2 to M7 only, so M8 and M9 carry nothing but the
grid. Each macro has two VDD and VSS strap pairs of its own on M5, tied down to its M4
supply pins and up to the M6 straps. The core's M5 straps stop at the macros.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS spacing (um)
     - pair pitch (um)
     - signal tracks lost
   * - M1, M2
     - horizontal
     - 0.018
     - rows
     - 0.54
     - rails only
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4 (4.18 over a macro)
     - 7.1% (9.2% over a macro)
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 6.48
     - 11.9%
   * - M7
     - vertical
     - 0.544
     - 0.224
     - 10.8
     - 11.8%
   * - M8, below the band
     - horizontal
     - 1.6
     - 1.0
     - 10.8
     - power only
   * - M8, over the band
     - horizontal
     - 2.0
     - 1.0
     - 6.48
     - power only
   * - M9
     - vertical
     - 2.0
     - 1.0
     - 10.8
     - power only

A strap of width w takes every track whose centre lies within w/2 plus the layer's
spacing plus half a wire of it. On M5 (0.048 um pitch) a 0.12 um strap therefore takes 4
tracks and a pair takes 8 of the 112.5 tracks in a 5.4 um pitch, or 7.1%. The same count
gives 12 of 101 M6 tracks and 20 of 169 M7 tracks. Each of M5 to M7 therefore keeps more
than 85% of its tracks for signals, which is the share we hold the grid to.

The band draws the most current for its area, at about 4.6 mW a macro with gated clocks,
so M8 is both wider and denser over the band. M8 allows at most 2.0 um, and two wide
straps need 1.0 um between them. M9 is the layer that the bumps feed through the straps
under each pad, so it gets 2.0 um straps everywhere.

On ASAP7 pdngen's default via arrays break the cut spacing rules between the upper layers,
so the M6 to M7 vias use a cut pitch of 0.078 um (V6 needs 45 nm between cuts) and the M8
to M9 vias 0.114 um. The platform gives M8 and M9 no resistance, which stops the flow's own
drop analysis, so ``layer_rc.tcl`` sets the extraction rules' values before the final
report.

With M7 straps every 21.6 um, sign-off's static IR analysis of run 013 read 3.1% on VDD and
3.3% on VSS, both in the band. The currents it reports were highest in the few M7 straps
over the band (up to 3 mA in one strap) and in the M6 spans from them to the macro straps
(2.7 mV/um at the worst), while M8 and M9 carried their current at under 0.6 mV/um. The M7
straps therefore stand every 10.8 um, which halves both the current of a strap and the
length of the M6 spans. Run 015 read 2.43% on VDD and 2.83% on VSS with them, on the larger
core that delay mapping gives.

Taps
----

``tapcell.tcl`` places tap cells 25 um apart in a checkerboard, with end caps at every row
end. Each well then sees a tap at least every 25 um, well inside the kit's 30 um rule, and
the short rows in the macro channels get an end cap at each end.

Placement repair
----------------

ORFS runs only ``repair_design`` in placement, so setup repair is a stage of our own
(``place_repair.tcl``, the hook after detailed placement). It reads the project's
constraints again, because the stage itself runs with the copy that synthesis wrote, and
lets repair size the scan flops and use their SLVT versions. The platform bars every SDF
cell so that synthesis maps none, but after scan replacement they are the only flops. The
cells are legalized again after repair. At the slow corner with ideal clocks, repair took
the placed design from -223 ps to -6 ps in run 004 and from -220 ps to -48 ps in run 009,
where it stopped early. No run has left more than 4.1% of the standard cells SLVT, against
the 35% allowed.

Placement by unit
-----------------

.. figure:: images/placement.png
   :width: 100%

   Standard cells of run 017 by unit, with the worst setup path at the slow corner.

``make placement_picture`` draws this picture from the final database and its SPEF
(``placement_dump.tcl`` dumps the cells, ``placement_image.py`` draws them). Synthesis
keeps names only on registers, so every other logic cell takes the unit that most of its
neighbours belong to, and the borders between units are approximate. Hold, repair and port
buffers are grey.

The placement follows the data flow from west to east. ``place_pins`` puts the s_axis and
credit pins between y = 70 and 108 um, just below the band, and the input unit sits in the
north-west corner between them and the code pair. The run buffer and the leaf feeders take
the west edge below it. The level 1 nodes and their FIFOs fill most of the west half and
the south, the level 2 nodes are placed in the middle, and the level 3 nodes and the root
follow eastwards. The root ends up next to the output unit, which fills the north-east
corner under the payload pair and runs down the east edge beside the m_axis pins (also 70
to 108 um). The two resolvers form a strip right under the key band from about x = 25 to
138 um, with the tie arbiter below them in the centre. Resolver cells also fill the lower
part of the channels of key lanes 0 to 2, while output cells take the key lane 3 and
payload channels. The code channel holds little but buffers, tie cells and a few cells of
the input unit. The registers, APB and reset synchronizers sit in the south-west corner by
the APB and clock pins, which ``place_pins`` puts between x = 37 and 48 um.

The worst setup path of run 017 (-32.4 ps, 60 pins) is a tie answer. It starts at the
read data of group[0].lane[0].u_key, the westernmost key macro, runs through the resolver
compare under the band and ends at a head register of the root (upper[14].u_node.head_r).
Its ends are 153 um apart in x and y, but it runs 297 um from pin to pin. Run 015's worst
path, on the same placement, ran 305 um between ends 154 um apart.

Clock tree
----------

The tree is built by the ORFS clock tree stage between two hooks of our own.
``cts_prepare.tcl`` estimates clock wires as M5 (19 ohm/um against the platform's average
of 51), moves the four root gates into the bottom row next to the clk pin with each enable
register in the row above its gate, and sizes the clock gates. Every clock cell is SLVT,
because each picosecond of insertion delay costs about a tenth of itself again in on-chip
variation on the branches that two registers don't share. The root gates become ICGx4 (an
ICGx1 took 96 ps to drive the first buffer of a unit's tree), the macro gates drive a 25 fF
clock pin each and become ICGx4 too, and the leaf gates stay ICGx1. The tree's buffers are
SLVT through CTS_ARGS. With this the mean flop latency fell from 449 to 378 ps at the slow
corner, and the flop skew from 85 to 67 ps (run 011).

The tree builder treats the clock gates on each clock net as sinks of a tree of their own,
separate from the flops on that net, and clusters them like macros. By default it takes up
to four gates within 67 um, which left 113 ps of flop skew and the key macros 180 ps behind
the flops. Clusters of eight within 25 um, with flop clusters of 20 within 30 um, leave
the flop skew above. A macro pin is the only load of its wrapper's gate, and the builder
skips a net with one sink, so it balances the gate's input as if the gate were a flop and
puts a chain of delay buffers ahead of it. ``macro_clocks.tcl`` therefore moves each macro
gate to the buffer output of the ungated trunk, within 50 um, whose latency plus the gate's
delay comes nearest a target, and takes the move back when the new wire leaves it further
away. The first target is the mean flop latency. After the SLVT swap below, each read
clock gets a second target that splits the difference between the slack of the address
into its macro and that of the data out of it.

``cts_repair.tcl`` sets ``::clock_tree_built`` and reads the constraints again, so that the
port budgets count from the built tree's mean arrival. It then moves the cells of every
path within 30 ps of failing to their SLVT twins, worst paths first, up to 28% of the
standard cells (``vt_swap.tcl``). A twin has the same footprint and pins, so nothing moves.
Hold is repaired with a 15 ps margin (HB delay cells are allowed for it), in rounds that
may each add buffers up to 1% of the instances, up to 8% in all (``hold_repair.tcl``). The
rounds stop when one leaves the worst hold slack and the total unchanged. In a single call
the repair stalled on a macro read address whose short path shares its last gates with a
setup-critical one, and went on adding about 4,000 buffers elsewhere with no change to the
total (run 015).
Setup repair after the tree is off (CTS_REPAIR_TNS 0), because on the built tree it makes
under one move a second, and the stage's own repair is off (SKIP_CTS_REPAIR_TIMING).
``make cts`` ends with ``report_clocks.tcl``, which gives the latency of flops, macros and
clock gates at the slow and fast corners and the timer's own latency and skew figures.

Global routing runs without the stage's own repair (SKIP_INCREMENTAL_REPAIR), whose setup
repair has no pass limit. ``grt_repair.tcl`` repairs slew and capacitance (slew to 90% of its limit) and hold, in
the same rounds as after the tree, and reroutes the nets it touched. Its setup repair is
off. Bounded to 400 endpoint rounds, it took the worst slack from -54.4 to -50.8 ps in
run 015 and then stopped the stage on an assertion in the resizer's journal. The first global route of the full design (run 010) had no overflow, with
M2 the busiest layer at 42% of its capacity. Detailed routing of that route spent most of
its time on M2 end-of-line and spacing markers, so ``grt_layers.tcl`` keeps half of M2's
tracks back (0.30 on M3, the platform's 0.25 above) and the global routes move up to M3
and M4.

Timing ECO
----------

A master swap between threshold flavours needs no new routes, so the last timing repair is
made on the routed database. ``make eco`` extracts the routed design in a session of its
own (extraction drops the router's patches from the database in memory), then moves the
cells of every path within 20 ps of failing to SLVT with the extracted parasitics, up to
33% of the standard cells, except cells whose output has under 5 ps of hold slack. The
result replaces 5_route.odb, and ``make final`` fills, reports and streams it.

After the first swap, two clock ECOs follow on the routed database, each of which moves
clock pins only onto nets of the built tree and then routes the touched clock nets again
(global route, then detailed routing stopped after its first iterations,
``ECO_ROUTE_END_ITERATION``; the router reads about 2,660 M1 and M2 markers whenever it
routes this routed database again, which sign-off's routing and DRC checks do not confirm,
run 020):

- ``eco_read_clock.tcl`` (run 020): a key macro whose answer half of the tie loop has under
  30 ps takes its read gate's clock from the tree net higher up whose estimated gain is
  nearest half the difference between its request and answer halves. Then the design is
  extracted again and the SLVT swap runs a second time.
- ``eco_skew.tcl`` (run 022): each register or key macro that launches into an endpoint
  still under 3 ps takes its clock (for a macro, its read gate's) from higher up its own
  branch, never past a clock gate, by the smallest tap that reaches 3 ps and within what
  the setup into it and the hold out of it at the fast corner allow beyond 8 ps.

Both estimate a tap's gain as the arrival difference less the wire delay per um of the
present clock net over the new distance; the extraction in ``make final`` judges the
result.

Then ``eco_test_ports.tcl`` (make stage 5_9_ports, added in run 033) mends, on its own
extraction, what sign-off's crossings, electrical and hold checks found on run 033's first
final database:

- a scan chain that ends on a synchronizer's first stage: the last flop before it that is
  not one trades places with it (the stitch's guard fails where two first stages stand
  next to each other at a chain's end, and left u_apb.u_ready_sync.sync_meta_reg last on
  the pclk chain);
- an input port whose net reaches a load other than a buffer: those loads get a BUFx2 of
  their own beside the port (timing repair after the port buffering had hung the SE pins
  of four APB flops on scan_en and a chain's first SI on three scan_in ports);
- hold to 5 ps at both corners, with scan_en timed against pclk as well as clk, as the
  shift mode times it (the flow's constraints time it against clk only).

New cells go into free sites only, every other cell locked, and the nets of new cells and
changed pins are routed again as in the clock ECOs.

Last, ``eco_markers.tcl`` (make stage 5_10_markers, added after run 031) reads the report of
the last routing and routes again the nets of every short between nets that it
lists, with a keep-out on the short's layer over its place (one pitch wider on each side)
for that routing only. A short that this routing leaves gets a keep-out of its own in the
next round, each round an openroad session of its own from the same database, up to three;
the stage stops when the last leaves a short. The spacing and end-of-line markers on the
tree's nets against the supply rails stay, as above. Run 031's first skew round had moved a
resolver register's clock onto clknet_0_clk_resolver_regs, and its routing left that net
with an M4 jog across a VSS via stack on a rail row: one short, kept by the second round's
routing, on which sign-off's LVS failed. Routed again without a keep-out (run 032) the net
took the same jog; with one it left a 4 nm overlap with a VDD stripe on M6 instead.
Revision B's marker repair is the same script over every marker of its ECO's routing,
followed by a second stage in scope ``signal`` for the markers that it leaves on signal
nets (``eco/README.rst``).

After the marker repair, ``eco_port_clock.tcl`` (make stage 5_11_port_clock, added in run
033) works on its own extraction. Sign-off holds every register on a port path within 5%
of the period (55.5 ps) of the mean clock arrival of all registers, at every corner. A
clock gate whose port registers arrive on average more than 25 ps before that mean at SS
gets a chain of BUFx24 (the tree's buffer) after its output, one for each 20 ps of the
difference. On run 033 that was the inferred gate of slot group 0's write-data registers
(361 port registers, 39.9 ps early in the flow's timing, two buffers). The same routing
takes again the signal nets of the last router report's markers above M2, which sign-off
confirmed on run 033 (spacing and end-of-line on M3 beside the test-port stage's new
cells); the router's M1 and M2 markers are the kind it does not confirm.
