Rate estimator interface
========================

The rate estimator ``rate_estimator`` talks to mode decision over three links on the core clock ``clk``. Mode
decision sends queries on the query link and receives their costs on the cost link. It sends block and partition
decisions, and the superblock and tile commands, on the commit link. A context DMA engine loads and saves the tile's
symbol distributions (CDFs) on the DMA port, also on ``clk``. Software reaches a few control and status registers
through an AXI4-Lite slave on the configuration clock ``cfg_clk``.

Symbol costs, before their rounding to 1/64 bit, and CDF updates are bit-exact with libaom's ``av1_cost_symbol`` and
``update_cdf``. The row map of the CDF copies is given in the Row map section of the *Rate estimator specification*,
and the clock window, reset recovery, tile sequence and port budgets are given in the *Rate estimator integration
notes*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 7 55

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - Configuration clock, ``clk`` divided by two outside the block
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - Core reset, synchronous, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - south
     - Configuration reset, synchronous, active low
   * - ``query_valid``
     - in
     - 1
     - clk
     - west
     - A query is offered
   * - ``query_ready``
     - out
     - 1
     - clk
     - west
     - The block can accept a query
   * - ``query_data``
     - in
     - 64
     - clk
     - west
     - Query beat
   * - ``commit_valid``
     - in
     - 1
     - clk
     - west
     - A commit or command is offered
   * - ``commit_ready``
     - out
     - 1
     - clk
     - west
     - The block can accept a commit or command
   * - ``commit_data``
     - in
     - 64
     - clk
     - west
     - Commit or command beat
   * - ``cost_valid``
     - out
     - 1
     - clk
     - west
     - A result beat is offered
   * - ``cost_ready``
     - in
     - 1
     - clk
     - west
     - Mode decision can take a result beat
   * - ``cost_last``
     - out
     - 1
     - clk
     - west
     - The beat is the fourth and last of its result
   * - ``cost_data``
     - out
     - 256
     - clk
     - west
     - Result beat
   * - ``dma_in_valid``
     - in
     - 1
     - clk
     - north
     - A load beat is offered
   * - ``dma_in_ready``
     - out
     - 1
     - clk
     - north
     - The block can accept a load beat
   * - ``dma_in_first``
     - in
     - 1
     - clk
     - north
     - The load beat is beat 0 of a load
   * - ``dma_in_data``
     - in
     - 128
     - clk
     - north
     - Load beat
   * - ``dma_out_valid``
     - out
     - 1
     - clk
     - north
     - A save beat is offered
   * - ``dma_out_ready``
     - in
     - 1
     - clk
     - north
     - The DMA engine can take a save beat
   * - ``dma_out_first``
     - out
     - 1
     - clk
     - north
     - The save beat is beat 0 of a save
   * - ``dma_out_data``
     - out
     - 128
     - clk
     - north
     - Save beat
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - south
     - AXI4-Lite write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - south
     - AXI4-Lite write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - south
     - AXI4-Lite write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - south
     - AXI4-Lite read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - south
     - AXI4-Lite read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode, holds every SRAM idle, low in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - Scan chain outputs, driven low in the RTL until the chains are stitched

The AXI4-Lite slave has no protection (AxPROT) inputs.

Transfers
---------

Every link uses valid and ready. A transfer takes place at a rising edge of the link's clock at which valid and
ready are both high. The block keeps an output's valid and data stable until the transfer, and raises valid without
waiting for ready. Every ready output comes from a register, and every data port is registered at the boundary, so
no combinational path runs from an input port to an output port. You may hold valid and wait for ready, or raise
valid only when ready is high.

In this document "edge t" is the rising ``clk`` edge t, and a request is "accepted at edge t" when the transfer takes
place at that edge.

Query
-----

A query is one beat on ``query_data``.

=======  ================  ============================================================================
Bits     Field             Meaning
=======  ================  ============================================================================
9:0      ``col4``          4x4 column in the tile, 0 to 1,023. Only bits 3:0 are used, and they select
                           the column in the current superblock
13:10    ``row4``          4x4 row in the superblock, 0 to 15
18:14    ``bsize``         Block size code (table below)
19       ``has_rows``      The node's lower half starts inside the frame
20       ``has_cols``      The node's right half starts inside the frame
21       ``intra_frame``   1 in an intra frame (luma row from the neighbour contexts), 0 in an inter
                           frame (luma row from the size group)
25:22    ``luma``          Luma mode for which the chroma fields are costed, 0 to 12
28:26    ``cfl_sign``      CFL joint sign, 0 to 7
32:29    ``cfl_alpha_u``   CFL alpha index for U
36:33    ``cfl_alpha_v``   CFL alpha index for V
63:37                      Ignored
=======  ================  ============================================================================

The query's partition node is the square node at the block's top-left corner whose size is the smallest of 8x8,
16x16, 32x32 and 64x64 that contains the block. The table lists it for every code, together with the properties that
the fields and the commits use.

====  =======  ===========  ====  ==========  ==========  =====  ====
Code  Size     Angle delta  CFL   Size group  Query node  Above  Left
====  =======  ===========  ====  ==========  ==========  =====  ====
0     4x4      no           yes   0           8x8         15     15
1     4x8      no           yes   0           8x8         15     14
2     8x4      no           yes   0           8x8         14     15
3     8x8      yes          yes   1           8x8         14     14
4     8x16     yes          yes   1           16x16       14     12
5     16x8     yes          yes   1           16x16       12     14
6     16x16    yes          yes   2           16x16       12     12
7     16x32    yes          yes   2           32x32       12     8
8     32x16    yes          yes   2           32x32       8      12
9     32x32    yes          yes   3           32x32       8      8
10    32x64    yes          no    3           64x64       8      0
11    64x32    yes          no    3           64x64       0      8
12    64x64    yes          no    3           64x64       0      0
16    4x16     yes          yes   0           16x16       15     12
17    16x4     yes          yes   0           16x16       12     15
18    8x32     yes          yes   1           32x32       14     8
19    32x8     yes          yes   1           32x32       8      14
20    16x64    yes          no    2           64x64       12     0
21    64x16    yes          no    2           64x64       0      12
====  =======  ===========  ====  ==========  ==========  =====  ====

Codes 13 to 15 (the 128-pixel sizes) and 22 to 31 are invalid. "Angle delta" says whether the size codes an angle
delta for a directional mode, and "CFL" whether chroma from luma is allowed (width and height at most 32). "Above"
and "Left" are the partition context values that a block of this size leaves in the context lines. They are the low
four bits of libaom's ``partition_context_lookup``.

Modes are numbered DC 0, V 1, H 2, D45 3, D135 4, D113 5, D157 6, D203 7, D67 8, SMOOTH 9, SMOOTH_V 10,
SMOOTH_H 11 and PAETH 12, and chroma adds CFL 13. Modes 1 to 8 are directional, and mode m uses the angle delta row
of index d = m - 1. Partition types are NONE 0, HORZ 1, VERT 2, SPLIT 3, HORZ_A 4, HORZ_B 5, VERT_A 6, VERT_B 7,
HORZ_4 8 and VERT_4 9. An 8x8 node allows types 0 to 3 only.

Field values outside the ranges given in this document are not supported. A query or commit that carries one is
accepted and the block goes on working, but its costs and its effect on the CDFs and contexts are not specified.
Values that the document defines as malformed have the stated outcome.

Results
-------

Each accepted query returns one result of four beats on ``cost_data``, with ``cost_last`` high on the fourth.
Results leave in query order, and no beat of another result comes between the beats of one result. Every field is
an unsigned cost in 1/64-bit units.

=========  =====  ====  =====================================================================
Field      Count  Bits  Content
=========  =====  ====  =====================================================================
P[t]       10     10    Partition type t at the query's node
L[k]       61     11    Luma mode with angle delta, in the order below
C[m]       13     11    Chroma mode m (0 to 12) with angle delta 0
CFL        1      12    Chroma from luma with the query's joint sign and alphas
=========  =====  ====  =====================================================================

Symbol cost
~~~~~~~~~~~

A CDF row holds entries e[0] to e[15] in AV1's inverse form, so e[i] is 32768 minus the cumulative probability of
symbols 0 to i, and e[N-1] = 0 for a row of N symbols. Symbol s has the probability p(s) = e[s-1] - e[s], with
e[-1] = 32768. The cost of a probability x, in 1/512 bit, follows libaom's ``av1_cost_symbol``:

#. Clamp x to the range 4 to 32767.
#. Set shift = 14 - msb(x), where msb(x) is the position of the leading one, and q = x << shift.
#. Set k = (q * 256 + 16384) >> 15, limited to 255.
#. The cost is prob_cost[k - 128] + 512 * shift.

prob_cost[j] = round(-512 * log2((128 + j) / 256)) for j = 0 to 127. It begins 512, 506, 501, 495 and ends 9, 6, 3.
The largest cost is 6,656. Each symbol cost c is rounded to 1/64 bit as R = (c + 4) >> 3 before any addition, so a
rounded symbol cost is at most 832. In the rest of this document R(s, row) is the rounded cost of symbol s in a row
and R(x) the rounded cost of a probability x.

Luma fields
~~~~~~~~~~~

The luma row is 68 + 5 * above_ctx + left_ctx in an intra frame and 93 + size group in an inter frame. above_ctx is
``intra_mode_context`` of the luma mode held in the above line at the block's first column, and left_ctx that of the
left column at the block's first row, with ``intra_mode_context`` = {0, 1, 2, 3, 4, 4, 4, 4, 3, 0, 1, 2, 0} for modes
0 to 12.

For a directional mode m and delta a (-3 to +3), the field is R(m, luma row) + R(a + 3, angle row of m). If the block
size codes no angle delta, the angle part is 0 and the seven fields of the mode are equal. A non-directional mode has
one field, R(m, luma row).

=========  ========================================
Fields     Content
=========  ========================================
L0         DC
L1 to 7    V, deltas -3 to +3
L8 to 14   H, deltas -3 to +3
L15 to 21  D45, deltas -3 to +3
L22 to 28  D135, deltas -3 to +3
L29 to 35  D113, deltas -3 to +3
L36 to 42  D157, deltas -3 to +3
L43 to 49  D203, deltas -3 to +3
L50 to 56  D67, deltas -3 to +3
L57        SMOOTH
L58        SMOOTH_V
L59        SMOOTH_H
L60        PAETH
=========  ========================================

Chroma and CFL fields
~~~~~~~~~~~~~~~~~~~~~

The chroma row is 110 + ``luma`` when the block size allows CFL and 97 + ``luma`` when it does not. For m = 0 to 12,
C[m] = R(m, chroma row), plus R(3, angle row of m) when m is directional and the size codes an angle delta. A chroma
cost at another delta a is C[m] + L(m, a) - L(m, 0), because luma and chroma share the angle rows.

The joint sign js gives sign_u = (js + 1) / 3 and sign_v = js + 1 - 3 * sign_u (0 zero, 1 negative, 2 positive). When
the size allows CFL, the CFL field is R(13, chroma row) + R(js, 20), plus R(alpha_u, 21 + js - 2) when sign_u is not
zero, plus R(alpha_v, 21 + 3 * sign_v + sign_u - 3) when sign_v is not zero. When the size does not allow CFL, the
field is 4095.

Partition fields
~~~~~~~~~~~~~~~~

For a node of size code sz (0 to 3 for 8x8 to 64x64), the row is 4 * sz + ctx, with ctx from the context lines (see
Contexts). The fields depend on the frame edge flags.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - has_rows
     - has_cols
     - Fields
   * - 1
     - 1
     - P[t] = R(t, row) for every type t of the row. P[t] = 1023 for types 4 to 9 at an 8x8 node.
   * - 0
     - 1
     - Bottom edge. S = p(VERT) + p(SPLIT) + p(HORZ_A) + p(VERT_A) + p(VERT_B) + p(VERT_4). P[SPLIT] = R(S),
       P[HORZ] = R(32768 - S), and every other field is 1023.
   * - 1
     - 0
     - Right edge. S = p(HORZ) + p(SPLIT) + p(HORZ_A) + p(HORZ_B) + p(VERT_A) + p(HORZ_4). P[SPLIT] = R(S),
       P[VERT] = R(32768 - S), and every other field is 1023.
   * - 0
     - 0
     - P[SPLIT] = 0 (the split is implied), and every other field is 1023.

R(x) clamps x as a symbol cost does. In AV1 both flags are always set for an 8x8 node. If a query clears one anyway,
the same formulas apply to the row's stored entries.

At a frame edge the fields follow this table on the query copies, so S = 0 gives P[SPLIT] = 832. libaom's encoder
gathers these probabilities from the frame's starting CDFs and leaves SPLIT at ``av1_cost_symbol(0)`` when S = 0, so
its edge costs can differ.

Packing
~~~~~~~

No field crosses a beat, and unused bits are 0.

====  ========  ====================================================
Beat  Bits      Fields
====  ========  ====================================================
0     99:0      P[t] at bits 10t+9 to 10t, t = 0 to 9
0     253:100   L[k] at bits 100+11k+10 to 100+11k, k = 0 to 13
1     252:0     L[14+k] at bits 11k+10 to 11k, k = 0 to 22
2     252:0     L[37+k] at bits 11k+10 to 11k, k = 0 to 22
3     10:0      L[60]
3     153:11    C[j] at bits 11+11j+10 to 11+11j, j = 0 to 12
3     165:154   CFL
====  ========  ====================================================

Commits and commands
--------------------

Every beat on ``commit_data`` carries an opcode in bits 63:60. Commands travel on the commit link, so they are
ordered with the commits.

========  ==================  ====================================================================
Opcode    Beat                Effect
========  ==================  ====================================================================
0         Block commit        Adapts up to six rows and writes the luma mode context
1         Partition commit    Adapts the node's partition row and writes the partition context
2         Superblock end      Refreshes the query copies and moves to the next superblock
3         Tile start          Starts a tile from the tile-start copy
4         Tile end            Saves the tile's CDFs and leaves the tile
5 to 15   Reserved            Accepted, discarded and counted in DROPPED
========  ==================  ====================================================================

Bits that a format below does not list are ignored. Tile start and tile end carry no fields.

Block commit
~~~~~~~~~~~~

=======  ==================  ===========================================================
Bits     Field               Meaning
=======  ==================  ===========================================================
9:0      ``col4``            4x4 column in the tile, of which bits 3:0 are used
13:10    ``row4``            4x4 row in the superblock
18:14    ``bsize``           Block size code
19       ``intra_frame``     Intra frame
23:20    ``luma``            Luma mode, 0 to 12
26:24    ``luma_angle``      Luma angle delta symbol, delta + 3
27       ``has_chroma``      The block codes chroma
31:28    ``chroma``          Chroma mode, 0 to 13
34:32    ``chroma_angle``    Chroma angle delta symbol, delta + 3
37:35    ``cfl_sign``        CFL joint sign
41:38    ``cfl_alpha_u``     CFL alpha index for U
45:42    ``cfl_alpha_v``     CFL alpha index for V
=======  ==================  ===========================================================

A block commit makes these updates, in this order:

#. The luma row (as for a query) with symbol ``luma``.
#. The angle row of ``luma`` with ``luma_angle``, if ``luma`` is directional and the size codes an angle delta.
#. If ``has_chroma`` is set, the chroma row (110 + ``luma`` if the size allows CFL, else 97 + ``luma``) with symbol
   ``chroma``.
#. If ``has_chroma`` is set, the angle row of ``chroma`` with ``chroma_angle``, if ``chroma`` is directional and the
   size codes an angle delta.
#. If ``has_chroma`` is set and ``chroma`` is 13, row 20 with ``cfl_sign``, then the alpha U row (as for a query) with
   ``cfl_alpha_u`` if sign_u is not zero, then the alpha V row with ``cfl_alpha_v`` if sign_v is not zero.

It then writes ``luma`` into the above line over the block's width and into the left column over its height. The
luma row's contexts are read before this write. A chroma mode of 13 at a size that does not allow CFL is malformed.
The luma updates and the context write are made, the chroma updates are skipped, and the commit counts in COMMITS
and not in DROPPED.

An angle delta is coded when its mode is directional and the size codes an angle delta. A block commit is also
malformed when any of these holds:

* ``bsize`` is 13 to 15 or 22 to 31.
* ``luma`` is above 12.
* ``luma_angle`` is 7 and the luma angle delta is coded.
* ``has_chroma`` is set and ``chroma`` is 14 or 15.
* ``has_chroma`` is set, ``chroma_angle`` is 7 and the chroma angle delta is coded.

Such a commit makes no update and no context write, and counts in DROPPED and not in COMMITS.

Partition commit
~~~~~~~~~~~~~~~~

=======  ==================  ===========================================================
Bits     Field               Meaning
=======  ==================  ===========================================================
9:0      ``col4``            4x4 column of the node, of which bits 3:0 are used
13:10    ``row4``            4x4 row of the node in the superblock
15:14    ``size``            Node size code, 0 to 3 for 8x8 to 64x64
19:16    ``type``            Partition type
20       ``has_rows``        As in a query
21       ``has_cols``        As in a query
=======  ==================  ===========================================================

When both flags are set, the commit adapts row 4 * ``size`` + ctx with symbol ``type``, with ctx read before its own
context write. With either flag low it adapts nothing, because AV1 codes a gathered symbol there without adapting the
row. It then writes the partition context (see Contexts) in every case. A type above 9, or above 3 at an 8x8 node, is
malformed. The commit then makes no update and no write, and counts in DROPPED.

Superblock end
~~~~~~~~~~~~~~

=======  ==================  ===========================================================
Bits     Field               Meaning
=======  ==================  ===========================================================
5:0      ``next_column``     Superblock column of the next superblock in the tile
6        ``new_row``         The next superblock starts a new superblock row
=======  ==================  ===========================================================

A superblock end waits until every update of the earlier commits is written and every earlier query has read its
rows. It then copies the working copy into both query copies, saves the current superblock's above segment and loads
the next one. When ``new_row`` is set it clears the left column, and the tile's first superblock row ends.

Tile start and tile end
~~~~~~~~~~~~~~~~~~~~~~~

A tile start waits until the tile-start copy holds a complete load, no load is in progress, and every update and
query read of earlier requests has finished. It then samples the CONTROL register, copies the tile-start copy into
the working copy and both query copies with every adaptation counter cleared, clears the left column, sets the
superblock column to 0 and marks the first superblock row. The block is then inside the tile. A tile start inside a
tile restarts the tile from the tile-start copy, which still holds the load.

A tile end waits until every update of the earlier commits is written. It copies the working copy into the
tile-start copy with every counter cleared, and leaves the tile. The DMA save then sends the 128 rows. From then on
the tile-start copy counts as used, and the next tile start waits for a complete load that begins after the save has
finished.

Adaptation
~~~~~~~~~~

An update of a row with N symbols and counter cnt by symbol v follows libaom's ``update_cdf``. The rate is
3 + (cnt > 15) + (cnt > 31) + min(floor(log2 N), 2), which is 5, 6 or 7 for every row of the map. For i = 0 to N - 2,
e[i] decreases by e[i] >> rate if i >= v, and otherwise increases by (32768 - e[i]) >> rate. Entries N - 1 to 15 and
bits 255:246 do not change, and cnt increases by one while it is below 32. When CONTROL.ADAPT_DISABLE was set at the
tile start, commits make no updates, and still write their contexts.

Contexts
~~~~~~~~

The block keeps an above line with one entry for each 4x4 column of the tile and a left column with one entry for
each 4x4 row of the superblock. An entry holds a 4-bit partition value and a 4-bit luma mode. Neighbours outside the
tile read 0, which is partition value 0 and mode DC. The left column is cleared at a tile start and at every
superblock end with ``new_row``. While the superblock row is the tile's first, each superblock starts with an above
segment of zeros, and the commits inside it then write it as usual.

AV1 places every block and node at a multiple of its own size. A commit for one that is not aligned writes the
aligned extent of its size that holds its ``col4`` and ``row4``. Its context reads, and those of a query, still use
its own first column and row.

The partition ctx of a node of size code sz is 2 * left + above, where above is bit sz of the partition value at the
node's first column and left is bit sz of the value at its first row. A partition commit writes values over the
node's width w (2 << sz columns) and its height (w rows). "sub" is the value of the subsize and "split" the value of
the half-size square, both taken from the Above and Left columns of the size table. The subsize of a node of size B
is B for NONE, B wide and half as high for HORZ, HORZ_A and HORZ_B, half as wide and B high for VERT, VERT_A and
VERT_B, the half-size square for SPLIT (4x4 at an 8x8 node), B wide and a quarter as high for HORZ_4, and a quarter as
wide and B high for VERT_4.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Type
     - Above, first half
     - Above, second half
     - Left, first half
     - Left, second half
   * - NONE, HORZ, VERT, HORZ_4, VERT_4, and SPLIT at an 8x8 node
     - sub
     - sub
     - sub
     - sub
   * - SPLIT above 8x8
     - no write
     - no write
     - no write
     - no write
   * - HORZ_A
     - sub
     - sub
     - split
     - sub
   * - HORZ_B
     - split
     - split
     - sub
     - split
   * - VERT_A
     - split
     - sub
     - sub
     - sub
   * - VERT_B
     - sub
     - split
     - split
     - split

DMA load and save
-----------------

A load or a save is 256 beats of 128 bits. Beat 2r carries bits 127:0 of row r and beat 2r + 1 its bits 255:128, for
rows 0 to 127 in order. Entry i of a row occupies bits 15i + 14 to 15i, the adaptation counter bits 245:240, and bits
255:246 are 0.

A beat with ``dma_in_first`` set always starts a new load at beat 0. A load in progress is then abandoned, and the
tile-start copy holds no complete load until beat 255 of the new one. The block ignores the counter bits and bits
255:246 of loaded rows. Outside a load (after a reset, after beat 255 or after a save), beats without
``dma_in_first`` are accepted and discarded. ``dma_in_ready`` is low during a reset and from the start of a
tile-start copy until the last save beat of the tile end has been transferred. ``dma_in_ready`` also falls up to two
edges before a tile-start copy begins. If a beat with ``dma_in_first`` restarts the load in that time, the tile
start waits for the new load, and ``dma_in_ready`` is low for at most two edges.

The save follows every tile end. Its beat 0 carries ``dma_out_first``. Every saved row has its counter and bits
255:246 at 0. Entries beyond a row's N, and the unused rows, come back as they were loaded.

Registers
---------

The AXI4-Lite slave has 32-bit registers at word-aligned byte addresses. Bits 1:0 of an address are ignored. Bits
that the table does not list read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 15 12 9 56

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ID
     - RO
     - cfg
     - 0x5245_0000 plus the number of cost pipes in bits 3:0: 0x5245_0003 in releases 1.0 and 1.1, which have three,
       and 0x5245_0004 in the four-pipe derivative
   * - 0x004
     - CONTROL
     - RW
     - cfg
     - Bit 0 ADAPT_DISABLE (AV1's disable_cdf_update), reset 0. The core samples it at each tile start
   * - 0x008
     - STATUS
     - RO, bit 0 W1C
     - cfg
     - Bit 0 CORE_RESET, set while the core is in reset and held until you write 1 or ``cfg_rst_n`` clears it.
       Bit 1 CORE_IN_RESET, high while the core is in reset and for one ``clk`` edge more (see Resets)
   * - 0x00C
     - CORE_STATUS
     - RO
     - core
     - Bit 0 IN_TILE, bit 1 TILE_COPY_LOADED (a complete load not yet used by a tile end), bit 2 LOAD_ACTIVE,
       bit 3 SAVE_ACTIVE, bit 4 REFRESH_ACTIVE (a superblock or tile-start copy is running). IN_TILE rises when a
       tile-start copy ends and falls at the edge that accepts a tile end. TILE_COPY_LOADED is set by beat 255 of a
       load and cleared at that edge, or when a new load begins
   * - 0x010
     - DROPPED
     - RO
     - core
     - Commits and commands discarded, 16 bits, saturating
   * - 0x014
     - QUERIES
     - RO
     - core
     - Queries accepted, 32 bits, wrapping
   * - 0x018
     - COMMITS
     - RO
     - core
     - Block and partition commits processed, 32 bits, wrapping

DROPPED counts block and partition commits outside a tile, superblock ends and tile ends outside a tile, malformed
block and partition commits and reserved opcodes. COMMITS counts block and partition commits processed inside a
tile, including those made while ADAPT_DISABLE is set. The core registers are 0 after a core reset.

The slave accepts one transaction at a time on each of its read and write sides. Write address and write data may
arrive in either order or together, and ``axil_bvalid`` and ``axil_rvalid`` stay high until accepted. The response is
OKAY except in these cases:

* An unmapped address completes with SLVERR. A read returns 0 and a write has no effect.
* An access to a core register (0x00C to 0x018) while the core is in reset completes with SLVERR, returns 0 and has
  no effect.

A write to a read-only register completes with OKAY and has no effect. CONTROL bit 0 is written, and STATUS bit 0
cleared, only when ``axil_wstrb[0]`` is set.

Service
-------

Releases 1.0 and 1.1 have three cost pipes. Without contention a query's last beat is transferred at most 13 edges
after the edge that accepted it, with ``cost_ready`` high, and the design takes exactly 13. Contention means a refresh
or tile-start copy, results queued ahead of the query, or ``cost_ready`` low. The four-pipe derivative takes 12.

With ``cost_ready`` high the block accepts one full query every five cycles within a superblock, and the four-pipe
derivative one every four. ``query_ready``
works on credits, and a query is accepted only while the results queued plus the queries in flight are fewer than
three. A result's credit returns when its last beat enters the cost port register, one edge before the beat is
transferred.

A superblock end holds off commits and queries while it refreshes the query copies. In sustained traffic this takes
at most 70 cycles, counted from the edge that accepts the superblock end to the first edge at which a commit or
query can be accepted again. Updates still queued at the superblock end add their own time. Once it starts, a
tile-start or tile-end copy holds off commits for 68 cycles. A tile start with no earlier updates or reads to wait
for holds off commits for at most 71 cycles after the later of its acceptance and the load's last beat. A save sends
four beats every five cycles, about 320 cycles for its 256 beats with ``dma_out_ready`` high.

``commit_ready`` is low while the update queue, which holds four commits, has no room for another, and from the
acceptance of a command until the command's copies are finished. A commit holds its place in the queue from its
acceptance until its last update has started, so from an idle block at least four commits are accepted back to back.
A superblock end or tile end outside a tile is discarded, and ``commit_ready`` is low only at the edge after it.
``query_ready`` falls at the edge after a superblock end, tile start or tile end is accepted, and a query accepted
at either of these two edges waits until the copies are finished. When the copies end, ``commit_ready`` rises first.
``query_ready`` rises one edge later, or four edges later (three in the four-pipe derivative) if a query waited for
the copies, when the credits allow.

Resets
------

Each reset is registered at its pin and passes two more register stages before it reaches the logic. Let edge 0 be
the first edge of the domain's clock at which the reset pin is sampled low, and edge n the first at which it is
sampled high again. The domain's registers are reset at edges 3 to n + 2, and edge n + 3 is the first at which they
work normally.

* Every ready and valid output of the domain falls at edge 2, because each comes from a register that closes one
  edge before the rest of its unit is reset. Its next value is ANDed with the reset pipeline's stage before the
  leaves. No port of the domain transfers anything at edges 3 to n + 3.
* The first transfer after the reset can take place at edge n + 4. From edge n + 4 each AXI4-Lite ready is high
  while its channel holds no request, and after a core reset ``commit_ready`` and ``dma_in_ready`` are high at edge
  n + 4.
* A transfer at edge 1 or 2 can still take place and is lost with the rest of the domain's state.

Release 1.1 closes the ports in this way. Release 1.0 closed them at the same edges with an AND of each unit's
register and a reset leaf. In release 1.1 the data outputs behind a valid (``cost_data``, ``dma_out_data`` and
``axil_rdata``) can also change at edge 3, while that valid is low.

A core reset (``rst_n``) alone clears the core and leaves the configuration registers as they were. Queries,
results, commits, updates and contexts are lost, and the CDF copies become undefined. ``query_ready`` then stays low
until a complete DMA load and a tile start have finished. ``commit_ready`` and ``dma_in_ready`` rise after the
reset, and commits are discarded and counted until the tile start. DMA load beats are accepted and discarded until
one with ``dma_in_first`` arrives. STATUS.CORE_RESET records that the core was reset.

The configuration side sees the core in reset at the ``clk`` edges 3 to n + 3, one edge longer than the core's
registers are reset, so that a ``cfg_clk`` edge falls inside even a reset of one edge. STATUS.CORE_IN_RESET,
STATUS.CORE_RESET and the SLVERR of core register accesses follow this window.

A configuration reset (``cfg_rst_n``) alone returns the registers and the AXI4-Lite slave to their reset state. The
core keeps working and takes the new CONTROL value at the next tile start.

Where requests meet
-------------------

Each row gives the outcome where two requests meet on one context, distribution, copy or port, or states that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A commit and a query on one context
     - A query sees the context writes of every commit accepted at an earlier edge. A commit accepted at the same
       edge as the query does not affect it. A commit accepted at edge t therefore shapes a query accepted at edge
       t + 1.
   * - A commit and a query on one distribution
     - Queries read the query copies, which change only at a superblock end or tile start. A commit's updates reach
       the queries accepted after the next superblock end.
   * - Two commits on one distribution in consecutive cycles
     - The row ends as if the updates were applied one after the other in commit order. The same holds for two
       updates of one block commit to one row, and at any distance.
   * - A commit before a superblock end
     - Its updates and context writes are complete before the copy, so queries after the superblock end see them.
   * - A commit after a superblock end
     - ``commit_ready`` is low until the copy and the above segment swap are done. The commit then applies to the
       working copy and the new superblock's contexts.
   * - A query accepted before a superblock end
     - It is costed with the old query copies and the old superblock's contexts. The copy waits for its reads.
   * - A query accepted at the same edge as a superblock end, or after it
     - It waits for the copy and the swap, and is costed with the new copies and the new superblock's contexts. It
       does not see a commit accepted after the superblock end, even if both waited across the refresh.
   * - A query and a tile start
     - As for a superblock end. A query accepted before the tile start is costed with the old copies, and one
       accepted at the same edge or after it with the new tile's copies and contexts.
   * - A commit and a tile start
     - A commit outside a tile before the tile start is discarded and counted. Inside a tile (a restart) the tile
       start waits for earlier updates and then overwrites their rows. Later commits wait for the tile-start copy.
   * - A query and a tile end
     - A query accepted before the tile end is costed normally, because a tile end changes neither the query copies
       nor the contexts. One accepted at the same edge or after it waits for the next tile start and is costed with
       that tile's copies and contexts.
   * - A commit and a tile end
     - Commits before the tile end are in the saved CDFs. ``commit_ready`` is low during the tile-end copy. Later
       commits are outside a tile, discarded and counted.
   * - Superblock end or tile end outside a tile
     - Discarded and counted in DROPPED.
   * - A DMA load and a tile start
     - The tile start waits for a complete load with no load in progress. No load beat is accepted during the
       tile-start copy or inside the tile.
   * - A DMA load and a save
     - No load beat is accepted until the last save beat has been transferred, so a load never meets a save.
   * - A DMA load and commits or superblock ends
     - Load beats are accepted only outside a tile, and commits and superblock ends act only inside one, so they
       never meet on a copy.
   * - A load restarted by ``dma_in_first``
     - The unfinished load is abandoned and the new one starts at beat 0.
   * - ``rst_n`` during a DMA load
     - The load is abandoned, and the tile-start copy holds no load. After the reset, beats are discarded until one
       has ``dma_in_first``.
   * - ``rst_n`` during a save
     - The save stops and is not resumed. The tile's CDFs are lost.
   * - ``rst_n`` during a superblock, tile-start or tile-end copy
     - The copy stops. Every CDF copy is undefined until a complete load and a tile start.
   * - ``rst_n`` during queries and results
     - Queries in flight and queued results are lost. A result whose first beats were transferred is not
       completed, so its ``cost_last`` never comes.
   * - ``rst_n`` during commits
     - Queued updates and commands are lost, and the contexts are cleared.
   * - ``cfg_rst_n`` during an AXI4-Lite transaction
     - The transaction is abandoned without a response, and every register returns to its reset value.
   * - ``cfg_rst_n`` during core traffic
     - The core keeps working. No query, commit, result or DMA transfer is affected.
   * - ``rst_n`` during an AXI4-Lite access to a configuration register (0x000 to 0x008)
     - The access completes normally.
   * - ``cfg_rst_n`` at a tile start
     - The order is free. The core takes either the CONTROL value before the reset or the reset value.
   * - An AXI4-Lite access to a core register during ``rst_n``
     - SLVERR, read data 0, no effect. For an access in the ``cfg_clk`` cycle in which the core enters or leaves
       reset the order is free, and an access that completes with OKAY acts normally.
   * - An AXI4-Lite read and write of one register at the same time
     - The order is free. The read returns the value before or after the write.
   * - A STATUS.CORE_RESET clear during a core reset
     - The bit stays set, because the core reset sets it in every cycle.
