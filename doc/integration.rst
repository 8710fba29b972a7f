Firenze-MSU integration notes
=============================

Firenze-MSU is one flat hard block. A writer sends records of up to sixteen
sorted runs on s_axis, spending one credit per record, and gets its credits back
on credit_valid and credit_run. The merged stream leaves on m_axis, and software
sets the active run count and reads counters over APB3. These notes give what the
chip around the block must provide. The behaviour at the ports is specified in
the Firenze-MSU interface.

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

Resets
------

rst_n resets the core and presetn the APB side. They are independent, and each
may be asserted alone at any time. Both are asynchronous, active low and released
through a two-stage synchronizer in their own domain. rst_n must stay low for at
least four pclk cycles so that the APB side sees it.

A core reset loses every record held, cuts the batch in progress without
m_axis_tlast, returns every run's pool to sixteen free slots and returns CONFIG
to RUNS = 16. STATUS flags and counters clear. The chip must therefore reset with
rst_n:

* the writer's credit pools, back to sixteen credits per run,
* the reader's batch framing, which drops the partial batch.

Software must write CONFIG.RUNS again before the writer restarts, because a
writer that resumes with fewer runs leaves runs RUNS to 15 without tlast and the
next batch never leaves. While the core is in reset every APB access ends at once
with pslverr. After rst_n rises, s_axis_tready is 1 by the third clk edge, and an
APB access that starts within four pclk cycles may still end with pslverr.

An APB reset alone abandons the access in flight. The core keeps running and
keeps its registers.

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

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - s_axis_*, credit_valid, credit_run
   * - east
     - m_axis_*
   * - south
     - APB, clk, pclk, rst_n, presetn, scan_in, scan_out, scan_en, test_mode

Inside the block, signals use M1 to M7 and the supply uses M8 and M9.

Power
-----

VDD and VSS are straps on M8 and M9. The block expects the chip's bump array
above it: one pad of about 16 um per rail every 50 um in x and y, with VDD and
VSS offset by 25 um. The block's IR analysis takes its sources at the M9 strap
segments under each pad.

The static IR limit is 3% of the supply per rail, and it is shared between the
block and the levels above it, because their drops add. The block's own figure
is measured from the M9 segments under the pads down to the cells. The drop from
the bumps to those segments must fit in what the block leaves of the 3%.

Scan and modes
--------------

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], each within
one clock domain. test_mode = 1 bypasses both reset synchronizers and opens every
clock gate. The four reset-synchronizer flops are the only flops off the chains.
In functional use scan_en and test_mode are both 0.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clk
     - pclk
   * - func
     - 0
     - 0
     - 1.111 ns
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
