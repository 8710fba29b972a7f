Firenze-MSU integration notes
=============================

Firenze-MSU is one flat hard block. A writer sends records of up to sixteen
sorted runs on s_axis, spending one credit per record, and gets its credits back
on credit_valid and credit_run. The merged stream leaves on m_axis, and software
sets the active run count and reads counters over APB3. These notes give what the
chip around the block must provide and how it reads the block's views. The
behaviour at the ports is specified in the Firenze-MSU interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - notes
   * - clk
     - 900 MHz (1.111 ns)
     - 100 MHz
     - core, every port except APB and scan
   * - pclk
     - 100 MHz
     - 100 MHz
     - APB, asynchronous to clk in func

pclk has no phase relation to clk, and every crossing between them is
synchronized inside the block.

The chip's clock tree ends at the clk and pclk pins, and the block's own tree
takes over from there. Its insertion delay is in each Liberty view as a minimum
and maximum clock tree path. Port budgets count from the mean arrival of the
clock at the block's registers, which for revision A is (sign-off of run 033 at commit
d15b8fe):

.. list-table:: Mean clock arrival at the registers, revision A (ps)
   :header-rows: 1

   * - clock and mode
     - SS
     - TT
     - FF
   * - clk, func and shift
     - 334.9
     - 262.6
     - 226.4
   * - pclk, func and shift
     - 124.5
     - 94.7
     - 79.6

In shift, scan_en opens every clock gate, and the timer, with scan_en timed as an input
and not held by case analysis, carries the clock through the gates as in func, so the
means are the same in both modes.

Resets
------

rst_n resets the core and presetn the APB side. They are independent, and each
may be asserted alone at any time. Both are asynchronous, active low and released
through a two-stage synchronizer in their own domain.

A core reset loses every record held, cuts the batch in progress without
m_axis_tlast, returns every run's pool to sixteen free slots and returns CONFIG
to its reset value (RUNS = 16). STATUS flags and counters clear. The chip must
therefore follow this order:

1. Assert rst_n, and with it reset the writer's credit pools (back to sixteen
   credits per run) and the reader's batch framing (the partial batch is
   dropped). s_axis_tready, m_axis_tvalid and credit_valid fall at once.
2. Hold rst_n low for at least four pclk cycles so that the APB side sees it.
   Every APB access in this time ends with pslverr.
3. Release rst_n. s_axis_tready is 1 by the third clk edge. An APB access that
   starts within four pclk cycles of the release may still end with pslverr,
   and software repeats it.
4. Software writes CONFIG again (RUNS, and on revision B also SHORTCUT) while
   STATUS.idle is 1.
5. The writer restarts.

Step 4 matters because CONFIG is back at RUNS = 16. A writer that resumes with
fewer runs leaves the remaining runs without tlast, and the next batch never
leaves.

An APB reset alone, with presetn low for at least one pclk cycle, abandons the
access in flight. The core keeps running and keeps its registers.

Writer and credits
------------------

Every run starts with sixteen credits, and the writer spends one for each record
it sends on that run. s_axis_tready is 1 whenever the core is out of reset, so
the input never stalls the writer. A record sent without a credit is dropped as
an overflow and returns no credit.

The unit returns a slot's credit within four cycles of its record winning the
merge, whatever m_axis_tready does. The sixteen-slot pool is sized for a release
within five cycles, so the margin is one cycle. For one record per cycle the
writer must send within four cycles of receiving a credit. A writer that takes
longer still works, at a lower rate when a single run wins for a long stretch.

Malformed records (offset above 8, or a run at or above RUNS) are dropped but
return their credit, later than the slot credits. Their tlast is lost with them,
so the writer must close that run's batch with another record.

Port timing
-----------

Budgets are the part of the clock period used outside the block. They count from
the mean arrival of the clock at the block's registers, not from the clock pin,
and the chip should time its side of each path against that same arrival.
Every input is driven by a BUFx4_ASAP7_75t_R and every output sees a 5 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget outside
     - left inside
   * - s_axis_tvalid, s_axis_tdata, s_axis_tid, s_axis_tlast
     - in
     - clk
     - 500 ps
     - 611 ps
   * - s_axis_tready
     - out
     - clk
     - 445 ps
     - 666 ps
   * - m_axis_tready
     - in
     - clk
     - 445 ps
     - 666 ps
   * - m_axis_tvalid, m_axis_tdata, m_axis_tid, m_axis_tlast
     - out
     - clk
     - 445 ps
     - 666 ps
   * - credit_valid, credit_run
     - out
     - clk
     - 555 ps
     - 556 ps
   * - APB requests and responses
     - in, out
     - pclk
     - 4 ns
     - 6 ns
   * - scan_in, scan_out, scan_en, test_mode (shift)
     - in, out
     - clk, pclk
     - 4 ns
     - 6 ns

The hand-off SDC writes these budgets against the clock pin, with the mean
arrival of the table above added to each input delay and taken from each output
delay. At SS in func, for example, the record inputs get a maximum input delay
of 500 + 334.9 = 834.9 ps and the credits a maximum output delay of
555 - 334.9 = 220.1 ps.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west, y = 69.9 to 107.8 um
     - M4
     - s_axis_*, credit_valid, credit_run
   * - east, y = 2.2 to 107.8 um
     - M4
     - m_axis_*
   * - south, x = 37.2 to 142.5 um
     - M5
     - APB, clk, pclk, rst_n, presetn, scan_in, scan_out, scan_en, test_mode

The outline is 179.820 x 144.720 um. No signal pin lies on the north edge, where
the macros stand. Inside the block, signals use M1 to M7 and the supply uses M8
and M9. The abstract blocks M1 to M9 over the whole core, so the chip routes no
signals across it.

Power
-----

VDD and VSS are straps on M8 and M9. The M9 straps run north to south over the
whole core, 2.0 um wide, with a VDD and VSS pair every 10.8 um, and they are the
block's supply pins in its LEF. The M8 straps are covered by the LEF's
obstruction. The block expects the chip's bump array above it: one pad of about
16 um per rail every 50 um in x and y, with VDD and VSS offset by 25 um. The
block's IR analysis takes its sources at the M9 strap segments under each pad.

The static IR limit is 3% of the supply per rail, and it is shared between the
block and the levels above it, because their drops add. The block's own figure
is measured at TT from the M9 segments under the pads down to the cells. On the
0.7 V supply 1% is 7 mV. The latest sign-off of each revision reads:

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off
     - VDD drop
     - VSS drop
     - left for the chip, VDD
     - left for the chip, VSS
   * - A
     - run 033 (commit d15b8fe)
     - 2.4166% (16.9 mV)
     - 2.8283% (19.8 mV)
     - 0.58% (4.1 mV)
     - 0.17% (1.2 mV)
   * - B
     - not built on the current design
     -
     -
     -
     -

The chip's drop from its bumps to the block must stay within the smaller budget of
the revision delivered (VSS). The figures are those of the databases
named and change with the database delivered. They are estimates, because they
rest on the macro's typical-only view with 2 mW added for each macro.

Scan and modes
--------------

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], each within
one clock domain. scan_en drives the SE pin of every clock gate (the four root
gates, the read and write gates of all twelve macros and the gates that synthesis
infers) as well as the chains' scan enables. test_mode = 1 bypasses both reset
synchronizers. The four reset-synchronizer flops are the only flops off the
chains. In functional use scan_en and test_mode are both 0.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - what it does
     - clk
     - pclk
   * - func
     - 0
     - 0
     - functional use
     - 1.111 ns
     - 10 ns
   * - shift
     - 1
     - 1
     - chains selected, every clock gate open, reset synchronizers bypassed
     - 10 ns
     - 10 ns
   * - capture
     - 0
     - 1
     - every gated register clocked by its own enable, resets around their
       synchronizers
     - not a sign-off mode
     -

The block's sign-off times func and shift. Its shift constraints hold test_mode at
1 and time scan_en as an input against both test clocks with the 4 ns budget of the
port table, so the net to every SE pin is timed. Its paths are bounded to the 10 ns
shift cycle from the port, so the clock crossings' one-period bound between clk and pclk
does not apply to them.

Views
-----

``make views_a`` builds revision A's views from the flow's final database and
GDS into ``build/views/revA``. ``make views_b`` does the same for revision B into
``build/views/revB``, from the final database and GDS that the revision B make
file names as REVB_ODB and REVB_GDS. ``make views`` takes any routed database
through VIEW_ODB, VIEW_GDS and VIEW_NAME. Every step runs in an OpenROAD session
of its own with at most four threads, and it stops with an error when one of its
inputs is missing. The logs go to ``logs`` in the same folder. Revision A's views
were first built and checked on the run 015 database. On the current design, run 033
built revision A's from its final database and run 035 revision B's from the database of
its second sign-off (SIGNOFF OPEN, setup at SS open).
The three SPEF files of a revision are equal, since the platform's
extraction rules hold one process corner; the Liberty files differ by corner.

.. list-table:: Files in build/views/revA
   :header-rows: 1

   * - file
     - contents
   * - firenze_msu.gds
     - the final GDS, copied unchanged
   * - firenze_msu.v
     - netlist without supply pins and without fill, decap and tap cells
   * - firenze_msu_pg.v
     - netlist of every cell, with VDD and VSS, for LVS
   * - firenze_msu.lef
     - abstract: outline, 906 signal pins, VDD and VSS on M9, obstructions on M1 to M9
   * - firenze_msu_ss.lib, _tt.lib, _ff.lib
     - timing models, one per corner
   * - firenze_msu_ss.spef, _tt.spef, _ff.spef
     - parasitics of the routed block
   * - firenze_msu_func_ss.sdc and the other five
     - constraints by mode (func, shift) and corner, in plain SDC

Each timing model is written in a session that loads one corner only: the
platform's slow, typical or fast NLDM libraries of the LVT, SLVT and RVT cells,
the macro's view for that corner and that corner's SPEF. With several corners
loaded, every model would get the slow corner's clock to output. On the previous
design revision A's models gave, for example, 791 ps at SS, 589 ps at TT and 478 ps at
FF from the rising edge at clk to m_axis_tvalid at a 1.44 fF load. Run 033 wrote
revision A's views from the current design's final database; their arcs have not been
read out for this page. The kit gives the macro a
typical view only (a read of 218 ps), and its slow and fast views are that view
scaled like the kit's own flop, by 1.4418 at SS and 0.7471 at FF (Firenze-MSU
specification, Budgets). Every arc through the macros is therefore an estimate at
every corner.

The models are written from constraints without a driving cell, because the
model would otherwise count the clock port's driver into every arc (about 25 ps
on ASAP7), and the chip would read the block's hold as better than it is. The
chip's own drivers and loads are timed by the chip. The models carry no on-chip
variation and no clock uncertainty either. The arc to m_axis_tvalid above, for
example, reads 832 ps inside the block with its 5% derate, so the chip applies its
own derate to the block's arcs.

The SPEF is extracted with the platform's extraction rules, which hold a single
process corner. The three SPEF files are therefore the same apart from their
header, and the corners differ only in their cell libraries. No RC corner is
modelled, in the views or in the block's sign-off, so any RC margin the chip
wants must be added at the chip.

The committed constraints take their port budgets from a sign-off helper that
picks a register near the mean arrival as a reference pin. The hand-off SDC is
the same mode read at one corner on the extracted database and written out
again in plain SDC, with the mean arrival written as numbers. The first lines of
each file name the database and the numbers. Timing against the reference
register uses its late arrival for maximum delays and its early arrival for
minimum delays, while the plain SDC uses the mean for both. Port slack from the
plain SDC therefore differs from the sign-off report by half the early to late
spread at that register: inputs read 27.8 ps better and outputs 27.8 ps worse at
SS in func (17.8 ps at FF, 22.0 ps at SS in shift).

Revisions
---------

The block is delivered in two revisions. Revision A is the frozen design.
Revision B adds one control bit, CONFIG.SHORTCUT. When it is set, a node whose
two heads both carry offset 8 and value 0 (each key equals the node's previous
output) takes its left input without calling a tie resolver. The resolver would
have chosen the same record, because the left input always holds the lower run,
so the output stream is the same with the bit set or clear. Only the TIES counter
and the cycle timing change.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - CONFIG bit 5
     - reserved, reads 0, a write has no effect
     - SHORTCUT, read and write, reset 0
   * - ID register
     - 0x4D535501
     - 0x4D535501
   * - pins, outline, clocks, power grid
     - as above
     - the same
   * - views
     - ``make views_a``, build/views/revA
     - ``make views_b``, build/views/revB

SHORTCUT is written together with RUNS and under the same rule: only while
STATUS.idle is 1 and with a valid RUNS, otherwise the write ends with pslverr and
neither field changes. The bit therefore never changes while records are in
flight. A core reset clears it, which is why step 4 of the reset order writes it
again. With the bit clear, revision B is, in functional use, identical to
revision A at every port (m_axis_tdata, m_axis_tid and m_axis_tlast while
m_axis_tvalid is 0 excepted) and register, cycle for cycle. Software tells the
revisions apart by writing SHORTCUT = 1 while the unit is idle and reading CONFIG
back.

Revision B is an ECO on revision A's routed database, so its floorplan, pins and
clock tree are revision A's. The chip can therefore swap one revision for the
other without changes to its floorplan or grid. The timing models, SPEF and SDC
numbers must still come from the revision's own views, because the ECO adds and
moves cells near the nodes. Revision B's func SDC also gives the paths from
``config_shortcut_reg`` two cycles, since the bit changes only while the unit is
idle; its views are written from the patched constraints, so a chip-level timing
run that reads them keeps that exception.
