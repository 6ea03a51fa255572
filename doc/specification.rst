Rate estimator specification
============================

The rate estimator serves AV1 mode decision in one encoder core. For every candidate block it returns the rate of
each partition type and each intra mode from the symbol distributions (CDFs) of the current tile, and it adapts
those distributions as mode decision commits its choices. The transcoder has eight encoder cores with one estimator
each, sized for 4K at 120 frames per second, which is about 245,000 superblocks of 64x64 pixels a second. The block
is hardened as one flat ASAP7 macro, ``rate_estimator``, at 1.0 GHz, with about 57,000 placed cells and nine SRAM
macros. Symbol costs, before their rounding to 1/64 bit, and CDF updates are bit-exact with libaom's
``av1_cost_symbol`` and ``update_cdf``.

The *Rate estimator interface* gives every port, field, command, register and ordering rule. This document describes
the design behind them, and derives its main sizes and margins.

Operation
---------

A tile runs in this order:

#. The DMA engine loads the tile's starting CDFs, 128 rows, into the tile-start copy.
#. A tile start copies them into the working copy and both query copies, and clears the neighbour contexts.
#. For each superblock, mode decision sends queries and receives their costs. It commits each decision as a block or
   partition commit, which adapts rows of the working copy and writes the neighbour contexts at once. A superblock end
   then refreshes both query copies from the working copy, so the next superblock is costed with every adaptation so
   far.
#. A tile end copies the working copy into the tile-start copy, and the DMA save sends it out.

Queries read only the query copies, and commits write only the working copy, so the two traffic streams never wait
for each other inside a superblock.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - Unit
     - Function
     - Cells (estimate)
   * - ``query_unit``
     - Query port register, context lookup, row schedule, ``query_ready`` credits
     - 1,000
   * - ``context_unit``
     - ``u_ctx_ram``, above segment and left column in flops, partition and luma-mode contexts, write-through
     - 2,000
   * - ``cost_pipe`` (``COST_PIPES`` copies)
     - Sixteen lanes that turn one row into sixteen rounded symbol costs each cycle, and in pipe 0 the partition
       gather stage
     - 28,000 for four
   * - ``cost_accumulator``
     - Result queue of three entries, edge markers, the field sums as each beat is built, ``cost_data`` beats
     - 9,000
   * - ``commit_unit``
     - Commit port register, decode, update queue of four commits, commands
     - 1,500
   * - ``cdf_update``
     - Four-stage read, adaptation and write-back of working rows with the one-cycle bypass
     - 3,000
   * - ``copy_engine``
     - Superblock refresh of the rows written, tile start and tile end copies, DMA load and save
     - 3,000
   * - ``axil_regs``
     - AXI4-Lite slave and registers on ``cfg_clk``
     - 1,500
   * - Top level
     - Port and reset registers, clock gates, SRAM wrappers and their multiplexers
     - 3,000
   * - Inserted by the flow
     - Hold buffers on macro inputs, clock tree
     - 2,500

The total is estimated at about 55,000 cells with four cost pipes and 48,000 with three, of which about 10,500 are
flops. ``COST_PIPES`` is a constant of the package ``rate_estimator_pkg``, set to whichever of 3 and 4 comes nearer
50,000 placed cells. The first synthesis of the full design counted 50,697 cells with three pipes, 7,195 of them
flops and clock gates, and 56,974 with four, as the run record *First synthesis and the choice of COST_PIPES* gives.
``COST_PIPES`` is therefore 3. Either value meets the specification's throughput goal, as Sizes and margins shows.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Instances
     - Macro
     - Content
   * - ``u_cdf_work_lo``, ``u_cdf_work_hi``
     - fakeram7_64x256
     - Working copy, adapted by commits
   * - ``u_cdf_tile_lo``, ``u_cdf_tile_hi``
     - fakeram7_64x256
     - Tile-start copy, loaded and saved by the DMA
   * - ``u_cdf_query0_lo``, ``u_cdf_query0_hi``, ``u_cdf_query1_lo``, ``u_cdf_query1_hi``
     - fakeram7_64x256
     - Two identical query copies, refreshed at each superblock end
   * - ``u_ctx_ram``
     - fakeram7_128x64
     - Above partition value and luma mode, 4 bits each, for every 4x4 column of a tile up to 4,096 pixels wide,
       eight columns a row

Each instance is a wrapper (``cdf_ram`` or ``ctx_ram``) around the macro, which is named ``u_ram`` inside it. The
wrapper holds the chip enable and write enable low while ``test_mode`` is high. A macro reads in the cycle after its
enable is sampled, and the read data is registered in the first register stage behind it. The kit ships no
simulation model for these macros, so the project keeps its own in ``tb/models``.

Row map
~~~~~~~

Each copy holds 128 rows, one distribution each, in the row format of the interface's DMA section. Rows 0 to 63 lie
in the ``_lo`` macro and rows 64 to 127 in the ``_hi`` macro, at address bits 5:0 of the row number.

=============  ====================================================================  =============
Rows           Syntax element                                                        Symbols (N)
=============  ====================================================================  =============
0 to 15        Partition, row 4 * size + ctx, sizes 8x8 to 64x64                     4 at 8x8, else 10
16 to 19       Angle delta, directional index 0 to 3                                 7
20             CFL joint sign                                                        8
21 to 26       CFL alpha, contexts 0 to 5                                            16
27 to 63       Unused
64 to 67       Angle delta, directional index 4 to 7                                 7
68 to 92       Intra-frame luma mode, 68 + 5 * above ctx + left ctx                  13
93 to 96       Inter-frame luma mode, 93 + size group                                13
97 to 109      Chroma mode with CFL not allowed, 97 + luma mode                      13
110 to 122     Chroma mode with CFL allowed, 110 + luma mode                         14
123 to 127     Unused
=============  ====================================================================  =============

The symbol count of a row comes from this map (``row_symbols`` in the package), never from the data. A full query
reads 14 rows: the partition row, the luma row, eight angle rows, the chroma row, the CFL sign row and the two CFL
alpha rows that the joint sign selects. Eight of them lie in the lower half and six in the upper, which lets four
pipes read a query in four cycles and three pipes in five.

Results
-------

A result has 85 fields in four 256-bit beats: ten partition costs, 61 luma costs (mode plus angle delta), 13 chroma
costs and one CFL cost. Each symbol cost is rounded from 1/512 to 1/64 bit before anything is added, so every field,
and every difference of fields, is exact in 1/64-bit units. The interface gives the field rules and the packing, and
Sizes and margins derives the widths.

The cost pipes produce the rounded costs directly. Their cost table holds each probability cost already rounded to
1/64 bit, and the shift cost becomes 64 for each step of shift in place of 512. The sum is exactly the rounded cost,
because 512 times the shift is a multiple of 8. The plan rounded in the accumulator. Rounding in the table removes an
adder from each of the 48 lanes and narrows every lane cost to 10 bits.

Pipelines
---------

Query pipeline
~~~~~~~~~~~~~~

Pipes 0 and 1 read the lower and upper macros of query copy 0. With three pipes, pipe 2 reads either macro of
query copy 1 in each cycle. With four, pipes 2 and 3 read the lower and upper macros of query copy 1. The row schedule
in the package (``read_kind``) gives the row that each pipe reads in each step, and with three pipes it is:

====  ===================  ===================  ==================================
Step  Pipe 0 (query0_lo)   Pipe 1 (query0_hi)   Pipe 2 (query1_lo or query1_hi)
====  ===================  ===================  ==================================
0     Angle delta 0        Angle delta 4        CFL sign (lower)
1     Partition            Luma mode            Chroma mode (upper)
2     Angle delta 1        Angle delta 5        CFL alpha U (lower)
3     Angle delta 2        Angle delta 6        CFL alpha V (lower)
4     Angle delta 3        Angle delta 7        Idle
====  ===================  ===================  ==================================

A row that the query does not need is not read. The angle rows are skipped when the block size codes no angle
delta, the CFL rows when the size does not allow CFL, and an alpha row when its sign is zero.

Each pipe has sixteen lanes. A lane takes the difference of two adjacent entries, clamps it, finds its leading one,
normalises it, looks up the 128-entry cost table and adds the shift cost. Pipe 0 reads the partition row with three
and with four pipes, so it alone holds the gather stage, where the plan had one in pipes 0 and 2. The stage forms
three runs of adjacent probabilities (e[1] - e[4], e[5] - e[7] and e[2] - e[6]), so that the sum for a node at the
bottom or right frame edge adds only three terms, and it costs that sum and 32768 minus it. The pipes never stall.

Edges are counted from the edge that accepts the query (edge 0), with three pipes and ``cost_ready`` high.

==========  =============================================================================================
Edge        Work
==========  =============================================================================================
0           The query port register loads the query. In the next cycle the query unit looks up the
            contexts and drives the first row address of each pipe
1 to 5      The query macros take one row address per pipe
2 to 6      The entry differences, and the gather stage's runs, are registered
3 to 7      The normalised probabilities are registered
4 to 8      The rounded symbol costs are registered
5 to 9      The costs are written into the query's result entry, and the CFL field is summed as its rows
            arrive
8           The result entry is marked ready. Its last costs are written one edge later, because the
            first beat does not use them
9 to 12     The four beats enter the cost port register, and the query's credit returns at edge 12
10 to 13    The four beats are transferred, the last at edge 13
==========  =============================================================================================

With four pipes the reads take edges 1 to 4, the entry is ready at edge 7, the beats enter the cost port register at
edges 8 to 11, and the last beat leaves at edge 12. Because the pipes never stall, ``query_ready`` works on credits.
A query is accepted only while the results queued plus the queries in flight are fewer than the three entries of the
result queue.

A result entry holds the rounded symbol costs of its query, not its fields: ten partition costs, 13 luma mode costs,
eight angle rows of seven costs and 13 chroma mode costs, in 10 bits each, and the 12-bit CFL field, 932 bits in all.
An entry stores zero angle costs when the block size codes no angle delta. The luma and chroma fields are summed as
each beat is built on its way to the cost port register. The plan stored the 926 bits of fields. The mode and angle
costs of a field arrive in different steps, so keeping them apart costs six more bits and takes every add off the
paths into the entries.

CDF adaptation
~~~~~~~~~~~~~~

``commit_unit`` queues each commit as one entry of its raw fields, up to four commits, and expands the head entry
into its updates, up to six, in the order that the interface gives. ``cdf_update`` takes each update through four
stages:

#. U0 holds the update, reads its working row and derives the entry masks from the symbol and the row's symbol
   count.
#. U1 selects the operand, adapts the entries and the counter, and loads the result into the entry register.
#. U2 moves the row into the write register.
#. U3 writes the row back.

A row is therefore written three cycles after its read. The adaptation loop runs from the entry register through the
operand select, the rate shift, the 15-bit add and the direction select back to the entry register. It closes in one
cycle without timing exceptions.

The operand is the newest copy of the row. If the same row is one stage ahead, in U1, when an update is in U0, the
update takes the entry register (the bypass) and skips its read. If the row is two stages ahead, in U2, the update
takes the write register. Otherwise it uses the macro's read data. A read waits while U3 writes a row of the same
half, because each macro has a single port. It waits one cycle behind one such write, and up to three cycles when U1,
U2 and U3 all hold rows of its half, since the stalled update sends no new row into U1. The update in U0 checks the
rows ahead of it again in every cycle of the wait, and a read of the row that U3 was writing returns its new value.

Because the write comes three cycles after the read, the reads and writes of one macro fall on alternate cycles while
updates alternate between the two halves, and the unit sustains one update a cycle. Within one half it sustains one
every two cycles. The plan had three stages and wrote in U2. A write two cycles after its read meets the read of the
next update to the same half whenever updates alternate, so the plan could not reach one update a cycle.

Context write-through
~~~~~~~~~~~~~~~~~~~~~

The context unit keeps the current superblock's above segment (16 columns) and the left column (16 rows) in flops. A
commit's context write and a query's context read both take place one stage behind their port registers. A commit
accepted at edge t therefore writes the flops at edge t + 1, and a query accepted at edge t + 1 reads them in the next
cycle. The loop is made of two one-cycle paths, both without exceptions. The first runs from the commit port register
through the decode into the context flops. The second runs from the context flops through the lookup into the query
unit's partition and luma row address registers, which are loaded when the query starts, so the query macros' address
pins are driven from registers.

A commit writes the columns and rows whose index bits above its extent match its own, because AV1 places every block
and node at a multiple of its size. A block or node that is not aligned to its size therefore writes the aligned
extent that holds it.

Superblock refresh
~~~~~~~~~~~~~~~~~~

A superblock end waits until the update queue and U0 to U3 are empty and every query that has started has finished
its row reads. The copy engine holds queries back from the cycle in which a superblock end, tile start or tile end is
in the commit port register. A query accepted at the same edge as the command therefore waits in the query port
register, does not count as started, and is costed after the copy.

The copy engine then copies into both query copies only the working rows written since the last refresh. It keeps a
flag for each row that an update can reach, rows 0 to 26 and 64 to 122. The flag is set when the update unit writes
the row and cleared when the row is copied. In each cycle the engine copies the lowest flagged row of each half. The
read data is registered once before it drives the query macros' write data, because that bus crosses the query macro
column. No update runs while the copy uses the working rows. In parallel the context unit writes the above segment to
two rows of ``u_ctx_ram`` at the current superblock column and reads the next superblock's two rows, or loads zeros
while the superblock row is the tile's first. Commits and queries that follow the superblock end wait until both the
copy and the swap are done.

The bench reports this time as ``refresh_cycles``. It is the wait for the fence plus N + 4 cycles, where N is the
number of rows copied in the fuller half, at most 59. The swap ends within that time unless fewer than six rows are
copied, or three in the tile's first superblock row. The plan copied all 64 rows of each half. Copying only the rows
written keeps the refresh within its budget of 70 cycles when the fence has to wait for the last updates.

Tile start
~~~~~~~~~~

A tile start waits until the tile-start copy holds a complete load, no load is in progress, and the updates and query
reads of earlier requests have finished. It then copies all 64 rows of each half of the tile-start copy into the
working copy and both query copies, clearing every counter, because AV1 starts every tile's counters at zero. The copy
holds the commit link for 68 cycles. The context unit sets the superblock column to 0, marks the tile's first
superblock row, clears the left column and loads zeros into the above segment. The row flags of the refresh are
cleared.

The commit unit samples CONTROL.ADAPT_DISABLE at the edge at which the tile-start copy starts (``tile_copy_start``
from the copy engine), not when the tile start is taken. A tile start can wait hundreds of cycles for its load, and a
CONTROL write that completes during that wait applies to the tile.

The above line in ``u_ctx_ram`` is not cleared, because clearing it would take 128 writes to a single-port macro.
Instead, every superblock of the tile's first row starts from a zero above segment, which is AV1's value for an
unavailable neighbour, and later rows read what the first row wrote.

Tile end
~~~~~~~~

A tile end waits until the updates have drained, then copies all 64 rows of each half of the working copy into the
tile-start copy with the counters cleared, which again takes 68 cycles. The DMA save then streams the 128 rows out.
After the save the tile-start copy holds the tile's final CDFs and no longer the frame's starting ones, so the next
tile start waits for a complete load that begins after the save.

DMA load and save
~~~~~~~~~~~~~~~~~

A load streams 256 beats into the tile-start copy. The copy engine registers every beat, assembles the two beats of a
row in its copy data register and writes the row to ``u_cdf_tile_lo`` or ``u_cdf_tile_hi``. ``dma_in_first`` marks
beat 0, so a load cut by a core reset cannot shift later rows. The save reads each row of the tile-start copy and
sends it as two beats. It keeps at most two rows between the tile macros and the port, which gives four beats every
five cycles, or about 320 cycles for the 256 beats with ``dma_out_ready`` high. The buffers sit in the north band, far
from the tile macros, so their paths are registered at both ends.

Clocks
------

``clk`` runs at 1.0 GHz. ``cfg_clk`` runs at 500 MHz and is divided by two from ``clk`` outside the block, so its
rising edges follow every other rising edge of ``clk``. It enters on its own pin, which gives the AXI4-Lite port its
clock at the boundary. The divider delays it, so the ``cfg_clk`` pin may arrive 0 to 80 ps after the ``clk`` pin at
every corner. Every mode's constraints state this window as a source latency of 0 ps early and 80 ps late on
``cfg_clk``. The SDC declares ``cfg_clk`` with ``create_clock`` as a 2.0 ns clock with the same origin as ``clk``,
because a generated clock would not take a source latency. Both clocks are timed together.

Paths between the two domains are single-cycle synchronous paths, with no synchronizer and no exception, and hold
repair covers the window. A ``clk`` pulse one cycle long can fall between two ``cfg_clk`` edges, so every signal from
the core to the configuration domain is a level or a sticky bit. A configuration level is seen by the core for two
``clk`` cycles. The ``cfg_clk`` tree is balanced to the ``clk`` tree at the registers that cross. Both clock roots
enter on the south edge.

Every clock gate is a ``clock_gate`` wrapper around ICGx1_ASAP7_75t_L, with SE tied to ``scan_en``. There is one
gate for each cost pipe, one each for the update unit and the context unit, two in the copy engine (the DMA buffers
and the copy data registers) and 22 in the accumulator. The query unit and the commit unit run on ``clk``. The SRAM
clock pins are leaves of the register tree, beside the logic that they serve, and there is no separate macro tree.

A gate must pass every edge of ``clk`` at which a register behind it would load a value other than the one it holds.
The gates named ``u_clock_gate``, one in each cost pipe, the update unit, the context unit and the accumulator, stand
in front of registers that are reset. Each of them must also pass every edge at which its unit's reset leaf is low,
which are edges 3 to n + 2 of a core reset (see Resets), whatever those registers hold. Each enable is a registered
or early-decoded condition that the unit has work in the next cycle, ORed with the inverted reset leaf where the unit
has reset registers. An enable may also pass edges that load nothing, such as those at which ``dma_in_ready`` is high
and no beat is offered. The table gives, for each gate, the edges that it must pass.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Gate
     - Registers behind it
     - Edges that it must pass
   * - ``u_clock_gate`` of each ``cost_pipe``
     - Stage registers and their valid bits
     - A row read for the pipe arrives or moves along the stages, and every edge of a core reset
   * - ``u_cdf_update.u_clock_gate``
     - U0 to U3 and their valid bits
     - An update enters U0 or moves through U0 to U3, and every edge of a core reset
   * - ``u_context_unit.u_clock_gate``
     - Above segment, left column, superblock column, first-row flag, swap step and ``context_done``
     - A block or partition commit changes the contexts (the edge after its acceptance), a swap or clear is requested,
       steps or ends, and every edge of a core reset
   * - ``u_cost_accumulator.u_clock_gate``
     - Slot tags, pipeline registers, ready flags and the cost port register
     - A query's costs are on their way from the pipes, a result entry is ready or a beat waits at the cost port, and
       every edge of a core reset
   * - ``u_step_gate`` of each result entry and read step
     - The costs that the step writes into the entry
     - The step writes the entry
   * - ``u_gather_gate`` of each result entry
     - The entry's gathered partition fields
     - The partition step or the gather writes the entry
   * - ``u_cfl_gate`` of each result entry
     - The entry's CFL field
     - The CFL sum of the entry's query is written
   * - ``u_copy_engine.u_dma_clock_gate``
     - DMA input register and the save's hold and output registers
     - A load beat is accepted, or the save moves a row towards ``dma_out_data``
   * - ``u_copy_engine.u_copy_clock_gate``
     - Copy data registers
     - A row read for a copy or the save arrives, or a load beat leaves the DMA input register

The tree builder's clustering can hang a flop on a leaf buffer far from it: in the run record *Frozen RTL to GDS
and the first whole sign-off* one reset flop sat 82 um from its driver, 72 ps after the other port registers, and
another flop's clock slew reached 64.5 ps. After the tree is built, the flow therefore moves every flop more than
40 um from its leaf buffer onto the nearest leaf of the same tree at the same depth (same clock gate or port, same
number of buffers above), and removes any tree buffer that is left without loads.

The tree builder balances the gated branches against the ungated registers on its own wire model, which takes each
net as a straight Steiner tree. The routed wires differ where a net crosses a macro column, because the macros block
M4 and the router takes the net round the column's end. In the run record *A clean checkout through GDS and the whole sign-off*
the net from ``clkbuf_1_1__f_clk`` to ``clkbuf_leaf_5_clk`` was routed 139 um long for a bounding box of 82 um, and
that leaf buffer took 103 ps at SS against 54 ps estimated. The update unit's gate and both copy engine gates hang
below it, so their branches reached their flops 40 to 70 ps after the ungated registers, while the accumulator's first
gate and the third cost pipe's came 30 to 36 ps early.

The global routing stage therefore balances every clock gate's branch on global-route parasitics before any repair.
A gate whose branch is more than 15 ps late at SS is fed by its own BUFx12 from a net higher up the tree, chosen by an
estimate of the new wire's delay, and an early gate gets BUFx4 delay buffers (about 28 ps each) in front of its clock
pin. The new wires are routed and the branches measured again, for up to five rounds, until the mean latency of every
branch lies within 15 ps of the ungated registers' mean. The clock tree, global routing and final stages each write
the insertion delay of every branch (each clock gate, the ungated trunk, the SRAM clocks and ``cfg_clk``) at SS and FF
to ``*.clock_branches*.rpt``.

The accumulator's first gate clocks its control and pipeline registers. The other 21 clock the result entries: for
each of the three entries, one gate for the costs of each read step, one for the partition fields that the gather
writes and one for the CFL field. With four pipes there are 19. The plan had one gate for the accumulator. Every
field of an entry is written in a single step of its query, so a single gate would have put a hold multiplexer in
front of each of the 2,796 stored bits.

Resets
------

Each reset is synchronous and active low. The ``reset_pipe`` module registers it at its pin and fans it out through
two more register stages, the last of which is copied once for each unit to keep its fan-out small. The leaves fall at
the second edge after the pin is sampled low, so a domain's registers are reset from the third edge after the pin is
sampled low to the second edge after it is sampled high. The interface gives the exact edges. Only control state is
reset: valid bits, counters, state machines, readies, credits, context flops and configuration registers. Wide data
registers are not.

Each pipeline has one more leaf for its ports (``LEAF_PORTS`` in the core, leaf 1 on ``cfg_clk``), which gates every
ready and valid output of the domain with an AND gate: ``query_ready``, ``commit_ready``, ``dma_in_ready``,
``cost_valid`` and ``dma_out_valid`` in the core, and ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` on ``cfg_clk``. The units' own ready and valid registers are reset one edge after
the leaves fall, so without the gate a transfer could complete at the first reset edge and be lost while the logic
behind the port was being reset. With the gate every ready and valid output falls with the leaves. No port of the
domain completes a transfer from the first reset edge through the first edge at which its logic works normally again.
The gate opens one edge before that, but the ready and valid registers still hold their reset values then. In
release 1.1 the units' own ready and valid registers close the same ports at the same edges, as ECO 1 describes.

The core's ``reset_pipe`` also drives an in-reset flag to the configuration registers, which stays high one ``clk``
cycle longer than the leaves. A ``cfg_clk`` edge therefore always sees a core reset, even one that holds the core's
registers for a single edge. STATUS.CORE_IN_RESET shows this flag, and the AXI4-Lite slave uses it to refuse core
register accesses.

A core reset (``rst_n``) alone clears the core domain and closes its ports as described above. The configuration
registers keep their values, and the sticky STATUS.CORE_RESET bit records the reset. The CDF copies are undefined
afterwards, so ``query_ready`` stays low until a DMA load and a tile start have completed. A DMA stream cut by the
reset is not resumed, and the DMA engine and mode decision restart their transfers. An AXI4-Lite access to a core
register during the reset completes with SLVERR and has no effect.

A configuration reset (``cfg_rst_n``) alone returns the configuration registers and the AXI4-Lite slave to their reset
state and closes the AXI4-Lite ports, while the core goes on working. The core samples CONTROL only when a tile-start
copy starts, so the reset value takes effect at the next tile.

Test
----

The design has full scan in sixteen chains, stitched by placement. No chain mixes clocks, and the ``cfg_clk``
registers form their own chain. Each chain starts and ends on an ungated register of its clock's trunk, never on a
gated register or on the first register of a reset pipeline. A chain's first register takes ``scan_in`` and its last
drives ``scan_out``, so both are port registers in the functional mode and must keep the trunk's clock latency to stay
inside the port skew window. Ungated registers are scarce in some columns, so each end takes the unused ungated
register nearest to it from any chain of the same clock. Within its column a chain runs through one clock branch
after another, the ungated registers first, each branch up the west half and down the east half, because a shift
link between two branches needs hold repair wherever their clocks differ. In the run record *Clock gate branches
balanced at global routing, and scan chains ordered by branch* this took the scan inputs below the hold margin at the
clock tree stage from 2,920 to 238. The scan ports stand in the RTL, with ``scan_out`` driven low until the flow stitches the chains. In the ``scan_shift`` mode both clocks run at
100 MHz and ``scan_en`` forces every clock gate on. ``test_mode`` holds every SRAM enable low, so that shifting
neither clocks random addresses into the macros nor disturbs their contents. The functional mode holds ``scan_en``
and ``test_mode`` low.

Floorplan
---------

The core is 148.014 um wide and 237.600 um tall, inside a die of 152.334 by 241.920 um, as Sizes and margins derives.
The macros' pins all lie on one M4 edge, so every macro faces its pins to the logic that uses it, and only the R0, MY,
MX and R180 orientations are used.

::

    north: DMA pins                                                  y = 237.6
    +------------------------------+------------------------------------+
    | u_ctx_ram, context unit      | DMA buffers, copy engine           |
    | query and commit ports       +-------------+---------+------------+
    |                      pipe 0  | query0_lo   |         | tile_hi    |
    |                              +-------------+         +------------+
    |   accumulator        pipe 1  | query0_hi   | update  | tile_lo    |
    |   cost ports                 +-------------+ channel +------------+
    |   (west)                     | query1_lo   |         | work_hi    |
    |                      pipe 2  +-------------+         +------------+
    |                              | query1_hi   |         | work_lo    |
    |   clocks, AXI4-Lite, scan    |             |         |            |
    +------------------------------+-------------+---------+------------+
    south: clk, cfg_clk, resets, AXI4-Lite, scan                 x = 148.0

The query macros form a column flush with the south edge at about x = 62 to 95 um, pins west, with each pipe beside
the macros that it reads. The working and tile-start macros form a column flush with the south-east corner, pins west,
facing a channel of 21.6 um that holds the update unit and the copy logic. In each column the macros stand one row
step (2.16 um) apart, because a macro's lowest pin (``rd_out[0]``) lies only 48 nm above its south edge, too close to
the macro below for M4 spacing. The accumulator sits west of the pipes at mid-height. A band of about 44 um along the
north edge, above the macro columns, holds the DMA buffers and the copy engine. Channels are held to about 60%
density, with soft blockages at their mouths. The floorplan, macro and pin placement are scripts that find macros and
ports by query, so a change of size moves them with it.

The refresh bus crosses the query column from east to west on M6, the only free horizontal layer there. The macros'
obstructions stop at M4, M7 is vertical and M8 carries power. Each macro is 46.8 um tall, which gives about 730 M6
tracks at the 64 nm pitch for its 265 signals (256 write data, six address, chip enable, write enable and clock). The
power via stacks keep clear of the write-data band, 19.5 to 31.8 um above each macro's south edge.

==========  ========================================================  ====  ===========
Edge        Ports                                                     Pins  um per pin
==========  ========================================================  ====  ===========
West        Query, commit and cost links                              391   0.61
North       DMA load and save                                         262   0.56
South       Clocks, resets, AXI4-Lite, ``scan_*`` and ``test_mode``    144   1.03
==========  ========================================================  ====  ===========

Power grid
~~~~~~~~~~

Followpin rails on M1 and M2 join a mesh of M8 (horizontal) and M9 (vertical) through via stacks. M5 straps over each
macro pick up its M4 supply pins. The block's supply pins are on M9. Signals and clocks stop at M7.

======  ==============================  ==========================================================================
Layer   Straps                          Placement
======  ==============================  ==========================================================================
M1, M2  18 nm followpins                Every row
M5      0.12 um, a pair every 10.8 um   Over the cells, tied to the followpins
M5      0.216 um, a pair every 2.7 um   Over each macro, tied to its M4 supply pins
M8      1.6 um, at most 5 um apart      VSS and VDD in turn, evenly over each stretch between write-data bands
M9      1.6 um, a pair every 10.8 um    A pair centred over the context macro, with the block pins
======  ==============================  ==========================================================================

The M8 straps leave out the write-data band of every query macro, widened by 1.1 um, so that no via stack through
M6 lands where the refresh bus crosses. The same-rail M8 straps are therefore about 19 um apart across a band and
10 um apart elsewhere. Each via stack from M5 to M8 is a single column of at most eight cuts at a 78 nm pitch, so that
its M6 landing stays under the 640 nm height limit of M6 and every V7 cut lies well inside its M7 landing.

Timing
------

At SS, 0.63 V and 100 C, a 1.0 ns cycle leaves about 0.88 ns for logic after 30 ps of uncertainty and 5% derate
(estimate). The SRAM macros have only a typical timing view, so the constraints derate them by 10%. Their clock to
output is 0.218 ns before derate, with a setup of 0.050 ns on every input, and figures that rest on these values are
estimates. The paths expected to bind are the macro read data into the lane subtractors, the cost table and shift add,
the field sums on the way to the cost port register, the adaptation loop, the commit decode into the context flops,
the refresh bus and the reset fan-out. The context lookup is registered when a query starts, so it does not reach the
query macros' address pins in the same cycle. In the placed database of the run record *Own checks on the placed
database* (commit be98ce9, placement parasitics and ideal clocks), the commit decode into the context flops was the
worst setup path at SS, with 5.3 ps of slack, and the adaptation loop had 91.3 ps. Long paths are fixed in the RTL
before the floorplan is tuned.

Synthesis names each flop after its register bit and merges no flop into a decode table's read port, so that the
netlist can be matched to the RTL register by register; registers that are always equal may still be merged into one
flop. Bits that are the same for every value a register can take, such as the top bit of the chroma row address, are
constants in the RTL rather than registers.

Timing is closed on the routed database by two ECO stages on extracted wires. The first advances the clock of any
flop that launches setup misses, where its input and its hold paths have time to spare and it lies within 40 um of
the net above its leaf buffer, by hanging its clock pin on that net. It then repairs slew to 90% of the limit,
upsizes any buffer still driving a pin above that, and repairs setup (15 ps margin) and hold (10 ps). The second
repairs hold again to a 5 ps margin on the first round's extracted wires. Port registers are not advanced, because
hung on the long upper nets of a tree their clock pins exceeded the clock slew limit (run record *ECO with clock
advance on the r14 routed database*). With the branches balanced, the clock advance is left with residual skew
inside one branch. In the run record *The closure run* it moved ``take_hi`` and ``take_entry`` of the update unit,
which launch the adaptation loop's select from a leaf 75 ps after that of the entry flops they feed.

Both ECO stages legalize only new and resized cells. They reroute the nets whose pins changed and the other signal
nets on the cells that those nets reach, because a kept wire can leave a pin of a changed cell with no access point
(DRT-1231 in the closure run, on the SE pin of an accumulator flop whose scan enable net had changed). If the router
still stops on such a pin, make runs the stage again in a new session with every net of that cell freed, since a
second detailed routing in the same session starts from the first one's partial state.

The nine macros are kit SRAMs and the block contains no hardened partition, so it has one level, and its flat timing
is its sign-off timing.

LVT is the base flavour for flops and clock buffers. Repair may use SLVT for at most 32% of the cells, and RVT may
recover leakage. Hold is also checked at FF. Each run record gives the worst slack of both one-cycle loops at the slow
and fast corners.

Verification
------------

The self-checking testbench ``rate_estimator_tb`` drives the block through its ports alone and checks every result
beat, saved row, register read and counter against the reference model ``rate_model_pkg``. Monitors on both clocks
check the port rules at every edge. A result or save beat must hold until it is taken. No transfer may complete at
edges 3 to n + 3 of a reset of the port's domain, and every ready and valid output of that domain must be low at
those edges. Each AXI4-Lite side may hold only one transaction awaiting its response, so a ready that rises over a
held beat fails.

The model takes CONTROL.ADAPT_DISABLE as it stood at the edge that ends the first cycle of the tile-start copy. The
bench places that edge 67 cycles before the first edge after the tile start at which ``commit_ready`` is high. It sees
a CONTROL write a few edges after the core does, so a write that completes within eight edges of the copy start
cannot be ordered and fails the run.

The twelve runs are selected by plusargs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it drives
   * - ``+test=workload``
     - A load, a tile start, ten superblocks of back-to-back queries with commits, a tile end and the save. It prints
       the figures below
   * - ``+test=backpressure``
     - Short and long ``cost_ready`` stalls at the full query rate
   * - ``+test=fences``
     - Superblock ends right behind six-update commits (A), among back-to-back queries and with a query at the same
       edge (B), a partition commit right after a superblock end (C), refreshes with no rows written (D), and
       superblock ends that find the fence already clear, with and without rows written, so that the copy starts at
       the acceptance (E)
   * - ``+test=frame_edges``
     - Partition nodes at the right and bottom frame edges with every flag combination, at 1080 and 2160 lines, in
       intra and inter frames
   * - ``+test=core_reset``
     - ``rst_n`` in mid load, mid queries and commits, mid refresh, mid tile-start copy and mid save, then with every
       valid held through its start inside a tile, in mid save and in mid load, and the first accesses after it
   * - ``+test=cfg_reset``
     - The register map, writes with address or data first, write data offered while an earlier write waits,
       ADAPT_DISABLE, ``cfg_rst_n`` during register traffic and with every AXI4-Lite valid held through its start,
       the first accesses after it, and CONTROL written or reset while a tile start waits
   * - ``+test=tiles``
     - Counters driven to 32, a save reloaded and continued, a tile restart, a narrower second tile, CORE_STATUS at
       each step, a tile start before its load, and an abandoned load
   * - ``+test=bypass``
     - The same row in every cycle in each half, and six-update commits back to back
   * - ``+test=contexts``
     - Write-through at the same edge and one edge apart, partition contexts across superblocks, the left column at a
       new superblock row and at a tile start, malformed commits, unused fields out of range, and commits off their
       size's grid
   * - ``+test=random`` with ``+seed=1`` to ``+seed=3``
     - Random traffic on every port, with malformed and off-grid block commits, reserved opcodes and tile restarts

Malformed block and partition commits, block commits whose unused fields are out of range, and blocks and nodes off
their size's grid are sent in ``+test=contexts``. The random runs mix malformed and off-grid blocks into their
traffic. DROPPED, COMMITS, the contexts, the costs and the save are checked after them against the outcomes that the
interface gives.

``+test=cfg_reset`` covers R18 of the *Rate estimator design review*. ADAPT_DISABLE is written to 1, and for the
next tile to 0, while a tile start waits for its load. A ``cfg_rst_n`` then clears it during such a wait, and
finally a tile restart waits behind six-update commits while it is written to 1. Each tile takes commits, a
superblock end and queries and ends with its save. The save must equal the loaded rows with their counters cleared
when ADAPT_DISABLE was set at the copy start, and must differ from them when it was clear.

``+test=core_reset`` and ``+test=cfg_reset`` cover R19. Each reset alone is applied with every valid of its domain
held high through its start and both sinks ready. The core is reset five times inside a tile, at successive cycles
with queries, commits and results flowing and a load waiting, then once in mid save and once in mid load. The
AXI4-Lite port is reset four times, at successive cycles of its write and read sequences. The commit and load beat
still offered, and the AXI4-Lite write and read, must be taken at edge n + 4.

Each of these checks has been seen to fail on a fault planted in a copy of the RTL. With ADAPT_DISABLE sampled when
the tile start is taken, as it was before R18 was fixed, all four CONTROL cases fail on result fields and saved rows.
Without the reset gating of the ready and valid outputs, as before R19, a query, a commit, a load beat, a result beat
and a save beat transfer at edge 3 of a core reset, and each of the five AXI4-Lite channels transfers at edge 3 of a
configuration reset. With the ports opened two edges late, the first transfers come at edge n + 5, or n + 6 on
``cfg_clk``.

Every run passes on the RTL of commit 2183a07. The figures come from the workload run, and coverage and mutants from
the whole sign-off of the run record *The closure run*.

==================================  ============  ==========================================
Figure                              Result        Target
==================================  ============  ==========================================
``query_interval``                  5.000         ``query_interval + cost_pipes`` at most 8
``query_latency``                   13            At most 13
``refresh_cycles``                  53            At most 70
``cost_pipes``                      3             3 or 4
Line coverage                       954 of 954    At least 90%
Branch coverage                     526 of 526    At least 90%
Mutants caught, all logic           30 of 30      At least 85%
Mutants caught, control logic       19 of 20      At least 70%
==================================  ============  ==========================================

``refresh_cycles`` was 51 before commit ba58672, with the same RTL. That commit reads the ID register before every
run, which delays the workload by a few cycles. Because the drivers draw from the run's random stream in every cycle,
the workload then codes other partitions and modes, and its slowest refresh takes 53 cycles.

The one surviving mutant holds the ``~rst_n`` term of the context unit's clock-gate enable (``unit_enable``) at 0,
so a core reset does not reach the context registers while the unit is idle. This breaks the clock gating rule of
Clocks, but no port can show it. The swap steps are clocked while they run, so they still return to idle. The
registers that keep their values (the above segment, the left column, the superblock column and the first-row flag)
are read only by the queries and commits of a tile. After a core reset no query is accepted and every commit is
discarded until a tile start, which rewrites all of them. A check bound into the clock gate cells, which asserts the
rule at the reset edges, catches the mutant at edge 3 of the power-on reset, as a run outside the sign-off showed.
The bench does not carry that check, because a sign-off bench must not reach inside the design, so the mutant stays
listed as a survivor. The tool set aside the other mutants that change only a RAM's idle pins or an unused read, or
show only in test mode, and proved none equivalent.

A second control mutant survives on the patched RTL of ECO 1, and on the RTL of release 1.0 in the release run of
1.1 (18 of 20 in both), where the tool's own proof of it ran out of time. It holds the ``copying`` select of the copy
engine's ``refresh_issue`` at 0. A formal proof (``make prove-refresh-select``, SBY
k-induction at depth 12 on the commit unit and copy engine of ECO 1, with every other input free and only reset
assumed in the first cycle) shows that in the copy phase the held refresh flag ``op_refresh`` always equals the
decoded offered command ``starting_refresh``, so the select never changes an output. The proof needs two helper
invariants: while the copy engine is not idle, the commit unit holds its port with no beat pending, and in the wait,
copy and drain phases ``op_refresh`` is set exactly when the held beat is a superblock end. A bounded check from reset
refutes the false claim that a refresh never reaches the copy phase, with a trace of 330 cycles. No test at the ports
can catch this mutant, and it stays listed as a survivor.

On the four-pipe derivative's RTL the tool's draw caught 30 of 30 mutants and 19 of 20 control mutants, both in the
sign-off of its first full pass (r23) and in a run on the patched RTL at commit 261fd26, and coverage was 100% of 963
lines and 532 branches. The one survivor is the context unit's reset term above, with the same argument.

Runs on the netlists are not part of these results.

ECO 1: registered handshake outputs
-----------------------------------

Release 1.1 is the final database of release 1.0 with one functional ECO. Each ready and valid output is driven from
a single register, so that the FF timing model of each of them follows one launch path. The ten outputs show the same
value as in release 1.0 in every cycle.

Reason
~~~~~~

In release 1.0 each of the ten ready and valid outputs is the AND of its unit's register and the port leaf of its
reset pipeline, and the gate sits in the top module. Each of these outputs therefore has two launch paths.
``write_timing_model`` keeps only the later one, which makes the FF model late at these outputs. The *Rate estimator
integration notes* of release 1.0 (Timing at the top) give 425.7 ps for ``query_ready`` in the FF model against an
earliest arrival of 282.5 ps at FF, and a hold check at the top with that model is optimistic by up to 170 ps. With
release 1.0 you must sign hold at the top with flat timing.

Change
~~~~~~

Each of the ten registers takes its unit's next value ANDed with the middle stage of its reset pipeline, which is the
value that every leaf takes at the next edge. ``reset_pipe`` has a new output for that stage, ``reset_n_next``, and
each unit in the table has a new input for it, ``rst_n_next`` in the core and ``cfg_rst_n_next`` in ``axil_regs``.
The top drives each output straight from its register. The AND is folded into the unit's own register, and no port
copy of a register is added.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Output
     - Register
     - Clock
   * - ``query_ready``
     - ``u_query_unit.query_ready``
     - ``clk``
   * - ``commit_ready``
     - ``u_commit_unit.commit_ready``
     - ``clk``
   * - ``dma_in_ready``
     - ``u_copy_engine.dma_in_ready``
     - ``clk``
   * - ``dma_out_valid``
     - ``u_copy_engine.dma_out_valid``
     - ``clk``
   * - ``cost_valid``
     - ``u_cost_accumulator.cost_valid``
     - ``clk`` through ``u_cost_accumulator.u_clock_gate``
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - ``u_axil_regs.axil_awready``, ``u_axil_regs.axil_wready``, ``u_axil_regs.axil_arready``
     - ``cfg_clk``
   * - ``axil_bvalid``, ``axil_rvalid``
     - ``u_axil_regs.axil_bvalid``, ``u_axil_regs.axil_rvalid``
     - ``cfg_clk``

``cost_valid`` is the only one of the ten on a gated clock. The accumulator's gate enable includes ``cost_valid``, so
the clock runs at every edge at which the AND can clear the register.

The kit's scan flop (SDFHx1) has only a QN output. Each register drives its port through the flop's own output
inverter and buffers, with no other logic, which leaves one launch path for each port. Where the removed gate shared a
buffer with the unit's other loads (``commit_ready`` and ``dma_out_valid``), the port buffer is connected ahead of that
buffer, on the inverter's output. A shared buffer with 19 loads spread the early and late arrivals of
``commit_ready`` 16 ps apart at FF. The hold buffers that fed a gate alone, on the five AXI4-Lite outputs, stay in the
port's path, because they hold its hold slack.

Behaviour at the ports
~~~~~~~~~~~~~~~~~~~~~~

Edges 0 and n are those of the Resets section of the *Rate estimator interface*. The middle stage falls at edge 1,
and each register loads 0 at edge 2, the edge at which the leaves fall and release 1.0 closed its AND gates. From
edge 3 to edge n + 2 the unit's own reset holds the register low. The middle stage rises at edge n + 1, but the
leaves are still low at edge n + 2, and the register takes its unit's next value again from edge n + 3. While the
middle stage is high, the register loads what it loaded in release 1.0.

Each of the ten ports therefore shows the same value in every cycle as in release 1.0. This holds for a reset of
either domain alone, a reset of one edge (n = 1, with edge 3 its only reset edge), a reset in mid-traffic and the
first transfer after a reset, which still takes place at edge n + 4 at the earliest.

The data outputs behind a valid can differ. Their unit sees its valid low from edge 2, one edge earlier than in
release 1.0, and ``cost_data``, ``dma_out_data`` and ``axil_rdata`` can take a new value at edge 3 of a reset of
their domain. Their valid is low at that edge and stays low until the port opens again. A consumer that follows the
handshake never takes that value.

Synthesis merges the equal leaf registers of each reset pipeline into one flop, ``u_core_reset.reset_n[0]`` and
``u_cfg_reset.reset_n[0]``, in both releases. The port leaves ``core_reset_n[LEAF_PORTS]`` and ``cfg_reset_n[1]``
therefore have no flop of their own, and the merged flop keeps its other loads when the ten AND gates are removed.
ECO 1 removes and adds no flop. Both netlists have 7,176 flops, and no scan chain changes its length or polarity.

Build
~~~~~

The RTL and flow scripts of release 1.0 are not changed, and make still builds and signs off the 1.0 database.
ECO 1 is built on top of it in these steps:

#. ``make eco1-rtl`` applies the patch ``eco/eco1/rtl.patch`` to a copy of ``rtl/`` in ``build/eco1/rtl``.
#. ``make eco1-synth`` synthesizes that copy with the unchanged synthesis script. Sign-off takes the result as the
   ECO's synthesized netlist.
#. ``make eco1-edit`` runs ``eco/eco1/edit.tcl`` on the 1.0 final database. It adds one AND gate at the input of
   each of the ten registers, buffers the core's middle reset stage to the five core registers with two BUFx4f
   cells, and removes the ten AND gates of the top module. The new cells are placed in free sites near their pins
   with every other cell locked, and the changed nets are routed incrementally.
#. ``make eco1-final`` extracts the edited database and times it at SS and FF. If setup at SS is under +10 ps or hold
   at FF under +5 ps, it runs one repair round at the margins of the release's own ECO (15 ps setup, 10 ps hold).
   It then fills the opened gaps and writes the final database, netlist, SPEF and constraints.
#. ``make eco1-corners`` times the release and the ECO database at SS, TT and FF in both modes and lists the
   endpoints whose slack moved.
#. ``make eco1`` writes the views. The timing models come from ``eco/eco1/timing_model.tcl``, which differs from the
   release's script in one step. It takes the 4 fF port loads off before the parasitics are read, because the output
   nets' reduced parasitics otherwise keep the load and the model's load tables add it again. This made the models of
   release 1.0 about 5 ps late at 4 fF.

``make signoff`` signs off release 1.0 with ``signoff/rate_estimator.toml`` and then ECO 1 with its own
configuration, ``signoff/rate_estimator_eco1.toml``, and runs the own checks on both databases. That configuration
has the same limits as release 1.0 and a ``[frozen]`` table against the 1.0 final database, which keeps the pins,
their order, the outline, the placement and the clock tree, with the ten removed gates listed as its exceptions. Its
goals bound the ECO at 12 cells added, 10 removed, none moved and 1,000 nets rerouted. The abstract and timing models of release 1.1 are committed in
``views_eco1/``, and ``views/`` keeps those of release 1.0. ``make check-model-arrival`` compares the FF model's
clock-to-output at every output with the earliest arrival at FF, and the two must lie within 15 ps of each other.

Four-pipe derivative (release 2.0)
----------------------------------

Releases 1.0 and 1.1 have three cost pipes and accept one full query every five cycles. The specification's headline
rate is one full query every four cycles, which needs a fourth pipe. Release 2.0 is the derivative with four pipes,
for encoder cores that need that rate. Releases 1.0 and 1.1 stay as released, buildable and signed off, and remain
the product for cores that can live with five cycles. This section gives its design, its first full pass, its RTL freeze,
its closure and its release run.

Change
~~~~~~

The derivative's RTL is the RTL of release 1.1 with ``COST_PIPES`` = 4 and nothing else changed. ``make pipes4-rtl``
copies the patched RTL of ECO 1 (``build/eco1/rtl``, made by ``make eco1-rtl`` from ``rtl/``) into
``build/pipes4/rtl`` and applies ``derivatives/pipes4/rtl.patch``, which sets the constant in ``rate_estimator_pkg``.
``rtl/`` stays equal to release 1.0, and the ECO 1 fix is part of the derivative from its first synthesis. The
design file ``derivatives/pipes4/design.json`` lists the patched copy.

With four pipes the RTL's generate conditions give:

* Each pipe reads its own query macro. Pipes 0 and 1 read the lower and upper macros of query copy 0, and pipes 2 and
  3 those of query copy 1. The alternate-macro select of pipe 2 (``ALTERNATE`` and the query unit's shared read
  enable) is gone.
* A query takes four read cycles (``READ_STEPS`` = 4), in the schedule below.
* The accumulator sums the 64 lanes of four pipes.
* The ID register reads 0x5245_0004.

The top module keeps its name and its ports, and the ten ready and valid outputs stay registered as in release 1.1.
The testbench, the reference model and the own benches are those of release 1.1, unchanged.

====  ==================  ==================  ==================  ==================
Step  Pipe 0 (query0_lo)  Pipe 1 (query0_hi)  Pipe 2 (query1_lo)  Pipe 3 (query1_hi)
====  ==================  ==================  ==================  ==================
0     Angle delta 0       Angle delta 4       Angle delta 2       Angle delta 6
1     Partition           Luma mode           Angle delta 3       Chroma mode
2     Angle delta 1       Angle delta 5       CFL sign            Angle delta 7
3     CFL alpha U         Idle                CFL alpha V         Idle
====  ==================  ==================  ==================  ==================

Query pipeline and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted as in the Query pipeline section. With four pipes the query port register loads the query at edge
0, the query macros take their row addresses at edges 1 to 4, the result entry is ready at edge 7, the four beats
enter the cost port register at edges 8 to 11 and the last beat leaves at edge 12. The latency is therefore 12
cycles, under the 13 allowed.

The three entries of the result queue sustain one query every four cycles. A query's credit returns when its last
beat enters the cost port register:

=====  ===============================  =======================================
Edge   Credits in use after the edge    Event
=====  ===============================  =======================================
0      1                                query A accepted
4      2                                query B accepted
8      3                                query C accepted; the queue is full
11     2                                A's last beat enters the port register
12     3                                query D accepted, four cycles after C
=====  ===============================  =======================================

The registered ``query_ready`` sees A's credit at edge 11, so D is accepted at edge 12, exactly four queries after A
(edges 0, 4, 8 and 12). The locked bench measured ``query_interval`` 4.000, ``query_latency`` 12 and ``cost_pipes`` 4
on the patched RTL (``signoff run signoff/rate_estimator_pipes4.toml --only lock,design,bench``, at commit 261fd26).

Size and cells
~~~~~~~~~~~~~~

The first synthesis of four pipes in the run record *First synthesis and the choice of COST_PIPES* counted 56,974
cells. The derivative's own synthesis, of the release 1.1 RTL with four pipes, counts 56,741 cells (48,779 logic
cells, 24 clock gates and 7,938 flops) and 7,158 um2 of standard cells, the Yosys chip area of 19,641 um2 less the
12,483 um2 that the macros' Liberty models declare (run record *Four-pipe derivative: first full pass*, r23).
Scaled by the ratio of placed to synthesized cells of release 1.0 (57,115 to 49,939), the derivative should place
about 64,000 cells, and the placed-cell check holds the count to 64,000 within 25%. The limits hold it under
128,000. The placed figures by class are in the run record and in the table below.

The cells at the first synthesis (r23) and as placed and routed in the first full pass (r23, final database):

========================  ===========  ======  ======================================================
Cells                     Synthesis    Placed  Added by
========================  ===========  ======  ======================================================
Logic, with clock gates   48,803       43,885  synthesis (synthesis buffers removed in placement)
Flops                     7,938        7,938   synthesis, swapped to scan flops at the floorplan
Port buffers                           701     global placement
Placement repair buffers               3,354   timing-driven global placement
Other repair buffers                   870     resize, clock tree, global routing and ECO repair
Clock tree cells                       1,970   clock tree and the branch balancing
Hold buffers                           5,178   hold repair at the clock tree, global routing and ECO
Tie cells                              16      synthesis, one for each load from the clock tree stage
Total                     56,741       63,912
========================  ===========  ======  ======================================================

The synthesis count includes the nine macros; sign-off counts 56,732 synthesized cells without them. The placed
count is 0.1% under the planned 64,000. The closure run (r24) placed 64,280 cells, 0.4% over the plan: the same
logic, flops, port and placement buffers, plus 340 cells of the outputs' own driver chains, 2 buffers of the setup
ECO, 48 more other repair buffers and 33 more clock tree cells (the SRAM clock chains), and 55 fewer hold buffers
(5,123).

Outline
~~~~~~~

The outline follows the rule of release 1.0 (Sizes and margins, Outline) on the derivative's own cells. The
floorplan step of r23 swaps the 7,938 flops for SDFH scan flops, after which the cells take 7,736 um2. The nine macros
take 12,810 um2. At 56% utilization the core needs (7,736 + 12,810) / 0.56 = 36,690 um2, which at a height of 1.6
times the width is 151.43 um wide and 242.29 um tall. Rounded up to whole sites of 0.054 um and to steps of eight
rows (2.16 um), the core is 151.470 by 244.080 um, at 55.6% utilization and an aspect ratio of 1.611. With a margin
of 2.16 um on each side the die is 155.790 by 248.400 um, 38,698 um2. The two macro columns are 193.68 um tall, which
leaves a north band of 50.40 um above them.

The outline is set in ``derivatives/pipes4/settings.tcl`` and held as a ``die_area_um2`` goal of 38,698 to 38,699 um2
in the locked limits, ``signoff/rate_estimator_pipes4.limits.toml``.

Floorplan
~~~~~~~~~

The arrangement is that of release 1.0 (Floorplan), on the derivative's outline: the query column west of the update
channel, flush with the south edge, with each pipe beside the macro that it reads, the working and tile-start column
in the south-east corner, the context macro in the north-west corner, the DMA band along the north edge and the pins
on the same edges. The scripts find the macros and ports by query and take the core's size from the settings, so the
macros and pin regions move with the outline. From the south, the query column holds query1_hi, query1_lo, query0_hi
and query0_lo, so pipe 3 sits beside ``cdf_query1`` upper at the south edge and pipe 0 beside ``cdf_query0`` lower at
the top of the column. The placer puts the accumulator west of the pipes, where its 64-lane input buses come from,
and its cells spread over most of the core's height between the pipes and the cost pins (runs/pipes4-placement.png,
each pipe in its own colour). The power grid, the macro straps, the clock tree (gated branches balanced to the
ungated trunk, SRAM clocks as leaves) and the scan plan (sixteen chains ordered by clock branch, with ungated ends)
are the scripts of release 1.0.

Build
~~~~~

``make pipes4`` builds the derivative in ``build/pipes4``: ``make pipes4-STAGE`` runs the shared flow's stage with
``VARIANT=pipes4``, which reads ``derivatives/pipes4/settings.mk`` and, through ``FLOW_SETTINGS``, the flow settings
``derivatives/pipes4/settings.tcl``. Those settings are read last and replace the outline and the folders, and switch on the closure's clock tree and
port-driver settings (Closure), each of which is off by default. With
``VARIANT`` empty, which is the default, nothing is read and releases 1.0 and 1.1 are built as before.

The hand-off views carry the cell name ``rate_estimator_pipes4``, because two products under one cell name would
collide in a top-level library. The shared view scripts write them under the RTL top's name, the timing models by
``eco/eco1/timing_model.tcl`` as those of release 1.1, one corner a session, make moves them into
``build/pipes4/views_raw``, and ``derivatives/pipes4/views.py`` renames the GDS top cell, the LEF macro, the Liberty library and cell,
the netlist module, the SPEF design and the SDC's current design into ``build/pipes4/views``. It fails unless it
finds exactly the expected name lines, and changes no other line. ``make pipes4-views-commit`` copies the abstract
and the timing models into ``views_pipes4/``. ``make pipes4-own-checks`` runs the own checks on the derivative's
final database and compares its FF model with the earliest arrivals.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 261fd26: the ECO 1 copy of ``rtl/`` with ``derivatives/pipes4/rtl.patch``,
which sets ``COST_PIPES`` = 4 and nothing else. The outline is fixed with it, at a core of 151.470 by 244.080 um and
a die of 155.790 by 248.400 um (38,698 um2), in ``derivatives/pipes4/settings.tcl`` and in the locked ``die_area_um2`` goal of
``signoff/rate_estimator_pipes4.limits.toml``.

The first full pass (run record *Four-pipe derivative: first full pass*, r23) calls for no RTL change. Placed with
ideal clocks, setup at SS was +13.0 ps, and its worst path runs in the update unit, not in a pipe or the
accumulator. The fourth pipe created no long path. On the final database the worst setup at SS into the pipes'
registers is +139.3 ps (release 1.0 at r22: +94.7 ps), into the accumulator's +12.3 ps (+16.5 ps), into the query
unit's +63.9 ps (+84.2 ps) and into the update unit's +9.9 ps (+23.4 ps). The worst paths run from a working macro
into the update unit, and their cause is the macro's clock arrival. Its misses (one clock pin's slew, the FF model at two outputs, and setup 0.1 ps under the
+10 ps margin) are matters of the clock tree and the port drivers, for the derivative's closure. A further RTL change
needs a reason from a report, a review or a failing test.

Closure
~~~~~~~

The first full pass (r23) missed four targets, each traced to a cause in the clock tree or the port drivers, and the
closure run (run record *Four-pipe derivative: closure run*, r24) built the derivative again from a clean checkout
with a fix at each cause. Every fix is a setting in ``derivatives/pipes4/settings.tcl`` over a shared script whose
default leaves releases 1.0 and 1.1 as built: with the defaults, a build of release 1.0 at commit 4b757be, which
holds every flow change of the closure, gave databases byte-identical to those of the release run r22 at every stage
from the floorplan to global routing. The later stages of 1.0 and ECO 1 were not rebuilt.
The RTL is unchanged.

Clock slew. In r23 ``u_query_unit.accepted`` had a clock slew of 87.8 ps at TT against 60 ps. The flop hung on
``clknet_3_3_0_clk_regs``, a third-level net of the ungated register tree that drives six leaf buffers. The tree
builder clusters the 579 ungated register sinks into 70 clusters of up to 10 flops within 50 um, and it connects a
cluster of one flop to the level above without a leaf buffer. The flop lies at x = 34.2, y = 40.5 um, 25 um north of
the query counters' clusters near the south edge and 60 um south of its trunk buffer, so it formed such a cluster and
hung at the end of a trunk wire; two other flops (``u_query_unit.slot_read[2]`` and
``u_copy_engine.capture_lo_address[3]``) hung on trunk nets in the same way, with smaller slews. The clock tree stage now
moves each flop on a net that drives two or more tree buffers to the nearest leaf net of its own tree, or gives it a
leaf buffer of its own where no leaf lies within 40 um (``clock_trunk_sinks_to_leaves``). In r24 the three flops
moved to leaves 17.6 to 28.6 um away, and no flop hangs on a trunk net after the tree. The worst clock slew on the
clock tree stage's estimate fell from 114.5 to 34.0 ps (``make pipes4-clock-report``); on the final database the worst is 64.5 ps at
SS at ``u_cdf_update.entry_data[235]``, on a leaf net of the update unit's gated tree, and sign-off reads 54.3 ps at TT
there, with no pin over 60 ps (r23: 87.8 ps). One flop hangs on an upper net after the ECO rounds by design:
``u_cdf_update.take_hi``, whose clock the first round's clock advance moved above its leaf buffer, 38.8 ps earlier,
because it launches the worst paths into the update unit's entries.

FF model. In r23 the FF model lay 15.2 ps after the earliest arrival at ``dma_out_valid`` and ``query_ready``, each
driven from its register's QN through an INVx1 that also drove six of the unit's own loads. The model keeps the
latest path and the check compares it with the earliest, and the shared, heavily loaded inverter spread the two. ECO 1
gave release 1.1's ports a path of their own on its database; the derivative now does it where the ports are
buffered, in global placement (``own_port_paths``): each output whose register drives it through inverters or buffers
that also drive other loads gets a copy of that chain, fed from the register's output and placed beside the original.
Nine of the ten ready and valid outputs had the sharing (``axil_rvalid``'s inverter already drove its port alone),
and so did 329 of the other 434 outputs, so r24 added 340 cells for 338 outputs; at no output does the register's
own pin drive the port buffer with other loads. On r24's final database the model lies
4.1 to 11.1 ps after the earliest arrival at all 444 outputs (``make pipes4-check-model-arrival``), and sign-off's
``release_model`` fault, which plants the 1.0 model, is seen to fail it.

Setup margin and the SRAM clocks. In r23 setup at SS ended at +9.9 ps against the +10 ps kept, on paths from the
working macro ``u_cdf_work_lo`` into the update unit, whose clock led the update unit's capturing flops by 15.4 ps
where the plan has 80 ps. The clock tree stage ran one chain of repeaters from the root to the middle of each macro
column and there drove the column's four pin buffers (BUFx4 beside each 25 fF SRAM clock pin) from one BUFx12 over
about 300 um of wire. The stage's estimate gave 83 ps to ``u_cdf_work_lo``'s pin buffer output; routed, with the
column net at 53 fF and 5.3 kOhm, it took 137 ps, and global routing, which put part of that net on M2 (7.4 kOhm),
read 220 ps. A first closure attempt kept the column nets with BUFx12 pin buffers: global routing then read 210 ps
across the column net and 447 ps at ``u_cdf_work_lo``'s clock pin, hold repair faced 844 endpoints, and the attempt
was stopped after global routing. The clock tree stage now runs a chain of repeaters, no wire longer than 60 um, to
each macro (``macro_clock_group``), ends it with a BUFx12 at the pin (``macro_clock_pin_buffer``), and pads each chain
until the macro leads the mean of its own capturing flops by the 80 ps advance (``macro_clock_reference``). The
macros' leads over their capturing flops at SS, in ps (``make pipes4-clock-report``; r23 final for comparison):

======================  =========  ===========  ============  ==========
SRAM                    r23 final  r24 at CTS   r24 routed    r24 final
======================  =========  ===========  ============  ==========
``u_cdf_query0_hi``     72.6       74.9         75.7          75.3
``u_cdf_query0_lo``     66.3       85.6         82.6          82.0
``u_cdf_query1_hi``     63.8       68.0         48.1          48.6
``u_cdf_query1_lo``     64.1       80.9         55.4          55.2
``u_cdf_tile_hi``       29.2       69.2         64.3          60.3
``u_cdf_tile_lo``       37.0       83.7         74.1          73.5
``u_cdf_work_hi``       22.5       69.0         78.5          78.5
``u_cdf_work_lo``       15.4       72.5         83.5          83.4
``u_ctx_ram``           29.6       38.6         25.8          29.4
======================  =========  ===========  ============  ==========

"At CTS" is the clock tree stage's placement estimate with clock wires on M5, "routed" the detailed route's
extraction, and "final" the final database's. The context macro is far from the root and reaches only 38.6 ps at the
clock tree; its read paths have 649.5 ps of setup slack at SS on the final database. The query macros' capturing flops are
the pipes', whose clocks came earlier once routed than the estimate had them, so their leads shrank to 48.6 and 55.2
ps; their read paths keep 278.8 and 290.7 ps, and those of ``u_cdf_work_lo`` 115.8 ps (flow timing on r24's final
database and its extraction).

The remaining setup miss lay in the update unit. After the two ECO rounds of release 1.0 the flow's timing read
-11.0 ps at SS on one path, ``u_cdf_update.take_hi`` to ``entry_data[223]``, through an AOI221x1
(``u_cdf_update._96_``) that drove 11.5 fF at 237 ps of slew and took 245 ps. Both rounds repair setup with the nets
that they change timed on global-route estimates, and the second read +11.9 ps before rerouting. A third, scripted
ECO stage (``flow/eco_setup.tcl``, ``12_eco_setup``), which the derivative's final stage reads, gives each driver
with more than 150 ps of output slew on a path under the margin a BUFx4f beside it that drives its loads, and repairs
again: it buffered that AOI221x1 and an AND2x2 (``u_cdf_update._330_``, 174 ps), and setup at SS after it is +20.6
ps, hold at FF +9.2 ps (sign-off: +20.6 ps and +9.2 ps, ``u_cdf_update.take_write`` to ``entry_data[44]`` and a scan
input of the update unit).

Global against detailed routing. In r23 detailed routing moved setup from +0.1 to -31.5 ps and hold from +10.0 to
-8.0 ps, and the two ECO rounds took 78 minutes. On r23's databases global routing's estimate
(``estimate_parasitics -global_routing`` with the platform's layer values) put every clock branch 40 to 48 ps later
than the extracted wires: global routes ran 1.2 to 1.4 times the detailed wires' length, mostly as stubs on short
leaf nets and detours on trunk nets that the detailed router straightens, while the per-layer resistance and
capacitance per um were within about 20% of the extraction. Because launch and capture clocks move together, that
bias cancels on most paths. It did not on the SRAM column nets, whose layers the global router assigned differently
(52 um of M2 on ``u_cdf_work_lo``'s column net, routed on M6 and M7 instead): that macro's pin buffer read 83 ps at
the clock tree, 220 ps at global routing and 137 ps routed, so each stage's repair worked against a different clock
at the working macros, whose read paths bind. These figures come from r23's databases, with global routing run again
on the global-route database and compared net by net with the detailed route's extraction. No single rescaling of the layer values
brought both the clock latencies and the worst paths within a few ps of the extraction, so the estimate is left as it
is, and the fix is the SRAM clock structure above, whose wires are short.

What moved in r24: detailed routing took setup from -0.2 ps at global routing to -47.8 ps and hold from +9.9 to -6.4
ps. The worst paths were again those from ``u_cdf_update.take_hi``, whose clock came 66 ps after its capturing
flops', and no longer those from the working macros. The flops' mean clock latency at SS fell from 408.7 ps (global
route estimate) to 367.1 ps (extracted), the bias described above. The two ECO rounds took 36 and 58 minutes, with one
and two restarts on pins without an access point (DRT-1231, the same scan enable pin of
``u_cost_accumulator.g_entry[2].chroma[117]`` first in each round), and the setup ECO 37 minutes with one such
restart, so the derivative's ECO time grew from 78 to about 131 minutes and the release run is not shorter for it.
The hold buffers fell from 5,178 (r23) to 5,123.

Port skew of ``clk``: 24.0 ps at SS against the 40 ps kept below the 50 ps limit (r23: 37.8 ps), the farthest
port register (``u_query_unit.port_luma_mode[3]``) clocked at 344.2 ps against their mean of 368.2 ps.

Release run
~~~~~~~~~~~

The release run r25 (run record *Release 2.0: one make signoff from a clean checkout for all three configurations*)
ran one ``make signoff`` from a fresh clone of the release commit 297e64a with an empty build folder and an empty HOME,
from 07:09 to 12:42 UTC (332 minutes), the build of 1.0 with ECO 1 beside that of the derivative, with one lock around
every session that routes in detail and every whole sign-off run, and a peak of 30.7 GB in use. It gave SIGNOFF PASS
for ``rate_estimator`` (31 passed), ``rate_estimator_eco1`` (32 passed) and ``rate_estimator_pipes4`` (31 passed),
every own check passed on all three, and ``rebuilt`` and ``record`` passed for 1.0 and 1.1, so the shared files
changed for the derivative left their databases and views as released. Every database compared was byte-identical
to that of r22 (1.0, ECO 1) or r24 (the derivative), and every sign-off figure equal but 1.0's mutant draw.
``signoff run signoff/rate_estimator_pipes4.toml --release`` on its database ended ``SIGNOFF PASS rate_estimator_pipes4: 31 passed; not applicable: frozen, antenna, levels`` (14:09 to 14:19 UTC). The derivative's
three ECO stages held the lock for 137 minutes with four restarts on pins without an access point, as in r24, which
is what makes the release run as long as it is.

Release 2.1: four pipes in the outline of release 1.1
-----------------------------------------------------

Release 2.0 reaches one full query every four cycles, but in a die 5% larger than release 1.1 and with its pins
moved, so an encoder core floorplanned around release 1.1 must change its floorplan and its routing to the block to
take it. Release 2.1 is the four-pipe design of release 2.0 in exactly the die and pin positions of release 1.1, so
that a core swaps 1.1 for 2.1 by changing the cell name and the views. Releases 1.0, 1.1 and 2.0 stay as released and
buildable.

Design
~~~~~~

The RTL, the design file and the bench are those of release 2.0 (``make pipes4-rtl``, frozen at 261fd26): the same
top module and ports, the ID register 0x5245_0004, a query interval of 4 cycles, a latency of 12 cycles and three
credits (Four-pipe derivative, Query pipeline and credits). The bench, mutants and coverage of this RTL run on
release 2.0's configuration.

Outline and pins
~~~~~~~~~~~~~~~~

The die is that of release 1.1, 152.334 by 241.920 um (36,852.6 um2), with the core of 148.014 by 237.600 um in
2.16 um margins, the macros where release 1.1 has them (both CDF columns flush with the south edge, the context
macro in the north-west corner, a north band of 43.92 um) and the supply grid of release 1.1 on M8 and M9. The locked
limits hold the die as a ``die_area_um2`` goal of 36,852 to 36,853 um2.

``derivatives/compact/pins.tcl`` places each of the 797 signal pins at the position, layer and size that the
committed abstract of release 1.1 (``views_eco1/rate_estimator.lef``) gives it, fixed, at the floorplan, and the
flow then runs no ``place_pins``. It stops on a port without a pin in the abstract, a pin without a port, or a pin
that is not one rectangle. The sign-off configuration keeps the pins, their order and the outline against the final
database of release 1.1 (``build/eco1/final.odb``, built by ``make eco1``) in its ``[frozen]`` table. The supply
pins are the M9 straps of release 1.1's grid, so any local strengthening of the grid stays below M9.

Utilization
~~~~~~~~~~~

The outline rule of release 1.0 sizes the core for 56% utilization at the floorplan. The four-pipe scan netlist has
7,736 um2 of cells and the macros 12,810 um2, which fill the 35,168 um2 core of release 1.1 to 58.4%. The core would
meet 56% only with 6,884 um2 of cells, 852 um2 (12%) less than the four-pipe netlist. Release 2.1 therefore departs
from the 56% rule on purpose, because its outline is set by compatibility with release 1.1 and not by its own cell
area. The flow's layout check allows 52% to 75% at every stage. In the first full pass (r26) the placed design filled
59% of the core and the design after global routing 60.6%. The routed final database holds 63,235 cells with 8,387
um2 of cell area: 60.6% by the flow's final report (release 1.1's final database in the same pass: 58.2%, 7,542 um2)
and 60.3% by the own layout check.

Floorplan
~~~~~~~~~

The arrangement is that of release 2.0 in 3.456 um less width and 6.480 um less height: pipe 3 beside
``cdf_query1`` upper at the south edge, pipe 0 beside ``cdf_query0`` lower at the top of the query column, and the
accumulator, placed from its 64-lane input buses, in the west region between the cost pins and the pipes
(``runs/compact-placement.png``). The west region holds the accumulator and the four pipes and is the congested
area, so it was judged at global placement and global routing before any detailed route (run record *Release 2.1:
first full pass*).

Build
~~~~~

``make compact`` builds release 2.1 in ``build/compact``: ``make compact-STAGE`` runs the shared flow's stage with
``VARIANT=compact``, which reads ``derivatives/compact/settings.mk`` and the flow settings
``derivatives/compact/settings.tcl``. These keep the core of release 1.1, name the pin script, switch on the closure
settings of release 2.0 (trunk flops moved to leaves, one SRAM clock chain to each macro with a BUFx12 at its pin
leading the macro's capturing flops, an own driver chain for every output, and the setup ECO stage) and list the
scripts that the shared stages source at their hook points (``flow_hook`` in ``flow/open.tcl``, ``HOOKS_STAGE`` in
make). No release sets a hook or the pin script, so 1.0, 1.1 and 2.0 build as before.

The hand-off views carry the cell name ``rate_estimator_pipes4_compact``: releases 2.0 and 2.1 have different
outlines, and a top-level library may hold both. ``derivatives/pipes4/views.py`` renames the views as for release
2.0, and ``make compact-views-commit`` copies the abstract and timing models into ``views_compact/``.
``make signoff-compact`` builds release 2.1 and the final database of release 1.1, signs 2.1 off whole with
``signoff/rate_estimator_pipes4_compact.toml`` and runs the own checks.

Sizes and margins
-----------------

Apart from the outline, which rests on a synthesis, every figure in this section is an estimate from the design's own
arithmetic. Measured figures are recorded in runs/, each with the run that made it.

Outline
~~~~~~~

The outline was fixed at RTL freeze from ``make synth floorplan`` at commit 30bf093. Synthesis gives 6,290 um2 of
standard cells, which is the Yosys chip area of 18,773 um2 less the 12,483 um2 that the macros' Liberty models
declare. The floorplan step replaces the 7,182 flops by SDFH scan flops, after which the cells take 6,814 um2. The
macros take 12,810 um2 by their LEF outlines, eight fakeram7_64x256 of 33.25 by 46.8 um and one fakeram7_128x64 of
16.72 by 21.6 um.

At 56% utilization the core needs (6,814 + 12,810) / 0.56 = 35,043 um2, which at a height of 1.6 times the width is
148.0 um wide and 236.8 um tall. The width is rounded to whole sites of 0.054 um. The height is rounded up to a
multiple of eight rows of 0.27 um (2.16 um), so that the rows fall on the M4 tracks of the macro pins. The core is
therefore 148.014 by 237.600 um, at 55.8% utilization and an aspect ratio of 1.605. With a margin of 2.16 um on each
side the die is 152.334 by 241.920 um. Two columns of four CDF macros, one row step apart, are 193.68 um tall, which
leaves 43.92 um above them for the north band of at least 40 um.

The flow settings now fix the outline at these values, so a later change of the cell area moves the utilization and
not the outline. Since commit ec616cc synthesis merges no flop into a decode table, which gives 7,176 flops, and the
routed design of the run record *The closure run* fills the core to 58.2%.

The first estimate of about 50,000 placed cells counted the logic and the flops but few of the cells that the flow
adds. As placed and routed in *The closure run*, the design has 57,115 cells, and the placed-cell check holds the
count to 57,000 within 25%:

========================  ======  ======================================================
Cells                      Count  Added by
========================  ======  ======================================================
Logic, with clock gates   38,438  synthesis
Flops                      7,176  synthesis, swapped to scan flops at the floorplan
Port buffers                 700  global placement
Placement repair buffers   3,726  timing-driven global placement
Other repair buffers         394  resize, clock tree, global routing and ECO repair
Clock tree cells           1,723  clock tree and the branch balancing
Hold buffers               4,942  hold repair at the clock tree, global routing and ECO
Tie cells                     16  synthesis, one for each load from the clock tree stage
Total                     57,115
========================  ======  ======================================================

The hold buffers fell from 9,810 in the run record *Two ECO rounds on the r14 routed database* once the scan chains
were ordered by clock branch. At the clock tree stage the remaining hold endpoints were 785 SRAM inputs, which need
50 ps of hold, 742 flop data inputs, 238 scan inputs, 40 ports and 34 scan enables.

Cycle budget
~~~~~~~~~~~~

At 245,000 superblocks a second, a 1.0 GHz clock gives 10^9 / 245,000 = 4,081 cycles per superblock. The refresh
budget is 70 cycles. A refresh copies at most 59 rows in a half (rows 64 to 122), so it takes at most 63 cycles after
the fence, which leaves 7 cycles for the fence itself.

Each tile also spends at least 712 cycles in which no query is accepted and no update runs: the tile-end copy (68
cycles), the save (320 cycles at four beats every five), the next tile's load (at least 256 cycles at one beat a
cycle, which begins only after the last save beat) and the tile-start copy (68 cycles), with a few cycles of handover
between them. A tile of S superblocks therefore takes 712 / S cycles from each of its superblocks. A 4K frame has 60
by 34 = 2,040 superblocks, and the table gives the budget with one tile a frame and with 16 tiles of about 128
superblocks. Capacities are rounded down.

==========================================  =========  ==========
Cycles a superblock                         One tile   16 tiles
==========================================  =========  ==========
Superblock time                             4,081      4,081
Refresh                                     70         70
Tile copies, save and load                  0.35       5.6
Left for queries and updates                4,010      4,005
Full queries, three pipes                   802        801
Full queries, four pipes                    1,002      1,001
Worst update work                           3,242      3,242
Margin left to the updates                  768        763
==========================================  =========  ==========

The worst update work of a superblock is 256 block commits (one per 4x4 block) of up to six updates each, plus 85
partition commits (1 + 4 + 16 + 64 nodes), which is 1,621 updates. A block commit never makes a chroma angle update
and the CFL updates together, so its six are luma, luma angle, chroma, CFL sign, alpha U and alpha V. At one update
every two cycles, the rate within one half, that takes 3,242 cycles. Updates use only the working macros, so they
run in parallel with the queries, but they stop with them for the refresh and the tile's copies. Before the tile
time the margin is 4,011 - 3,242 = 769 cycles, which covers the 712 cycles of a tile of one superblock.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The specification allows 13 cycles from acceptance to the last beat, with registered ports and SRAM reads included
and no contention. The query pipeline gives 13 with three pipes and 12 with four, because a query's 14 rows take five
read cycles on three pipes (15 slots) and four on four (16 slots). The sustained interval is the same read time,
five cycles or four. The throughput goal holds ``query_interval + cost_pipes`` to at most 8, which both choices meet
exactly.

Three result entries sustain that interval. With three pipes a query accepted at edge 0 has its last beat enter the
cost port register at edge 12, and its credit returns then. The registered ``query_ready`` sees the returned credit
at that edge, so a fourth query could be accepted at edge 13, two edges before the read schedule admits it at
edge 15 (queries at edges 0, 5, 10 and 15). With four pipes the credit returns at edge 11, and the fourth query is
accepted at edge 12, exactly four queries after the first (edges 0, 4, 8 and 12). If the credit returned only when
the last beat left, that acceptance would slip to edge 13 and the four-pipe interval would grow to 13/3 cycles.

Result width
~~~~~~~~~~~~

The largest symbol cost is 6,656 in 1/512 bit, or 832 after rounding to 1/64 bit. A partition field holds one symbol
cost and the marker 1023, so it needs 10 bits. A luma or chroma field adds a mode and an angle delta, at most 1,664,
in 11 bits. The CFL field adds four costs, at most 3,328, in 12 bits with the marker 4095. The result is
10 * 10 + 61 * 11 + 13 * 11 + 12 = 926 bits, which fits four 256-bit beats with no field crossing a beat. Fields of
16 bits in 1/512-bit units would need 1,360 bits, more than the four beats that one query may use at one query every
four cycles.

Power and IR drop
~~~~~~~~~~~~~~~~~

The cells are estimated at 30 to 50 mW. For the macros, sign-off adds the specification's 4 mW for each CDF macro and
2 mW for the context macro, 34 mW in all, to the macros' own Liberty power. That power is 1.345 pJ on each clock edge,
rising and falling, or about 2.7 mW at 1.0 GHz, and each macro leaks about 0.13 mW. Every macro receives the ungated
``clk``, and the Liberty clock power has no enable condition, so all nine macros draw their clock power in every
cycle, whether they are enabled or not. The macros therefore draw 34 + 9 * (2.69 + 0.13) = 59 mW at 1.0 GHz, whatever
the traffic. The grid is sized for 30 to 50 mW of cells plus 59 mW of macros, and the static drop must stay within 3%
on each rail at the sign-off power.

Sign-off feeds the grid at the supply points of the sign-off configuration, which assume the transcoder's micro-bumps
over the block. Each rail has 20 bumps on a 43.2 by 46.8 um array, centred on the core, with the VSS array 5.4 um west
of and 23.4 um above the VDD array. Each bump's 16 um pad lands on the rail's M9 strap beneath it, which is modelled by
five points 3.2 um apart along that strap. The drop in the chip's grid up to the bumps is outside this budget.
