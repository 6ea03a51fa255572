Rate estimator design review
============================

Before design work began, the specification was checked by working concrete cases through it step by step. The
cases covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's hazards. Each row gives a failing case that was shown, its severity, the fix or the
reason for none, and the test or run that covers it. R1 to R13 came from that check, and R14 to R17 from a later
reading of the specification. Bench runs are named by their plusargs, and sign-off checks by their names. A later
change to the architecture is checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``cost_ready`` low, ``query_ready`` fell only when the result queue was full. Two accepted queries were
       still in the pipes, and their results were lost.
     - Serious
     - Fixed. ``query_ready`` works on credits, and a query is accepted only while the queued results plus the
       queries in flight are fewer than the queue's three entries.
     - ``+test=backpressure``, ``+test=random``
   * - R2
     - The superblock refresh was not fenced. (A) The last update was still in U2 when the copy read its row.
       (B) A query accepted just before the superblock end read macros that the copy was writing. (C) A partition
       commit of the next superblock adapted a working row before the copy read it. (D) The copy finished before the
       above segment swap.
     - Serious
     - Fixed. The copy starts only when the update queue, the update stages U0 to U3 and every started query's
       reads are empty. No update runs while the copy uses the working rows. Commits and queries after the
       superblock end wait for both the copy and the swap.
     - ``+test=fences``, one directed case for each of A to D
   * - R3
     - A 32x32 node at 4x4 row 536 of a 2160-line frame has ``has_rows`` low. AV1 codes a gathered binary symbol
       there and does not adapt the row, but the lanes could not cost that symbol and the commit adapted the row.
       The block commit also lacked the intra-frame flag that selects the luma row.
     - Serious
     - Fixed. Pipe 0, which reads the partition row, has a gather stage, and the split costs 0 with both flags
       low. The partition commit carries both flags and adapts only when both are set. The block commit carries
       ``intra_frame``.
     - ``+test=frame_edges``, nodes at the right and bottom edges with each flag combination at 1080 and 2160
       lines, intra and inter frames
   * - R4
     - A core reset after beat 137 of a DMA load shifted every later row by one. A query accepted in the first cycle
       after the reset read undefined copies.
     - Serious
     - Fixed. After ``rst_n``, ``query_ready`` stays low until a load and a tile start have completed. Beats count
       from zero and the engine restarts a cut stream. Commits outside a tile are discarded and counted, and
       STATUS.CORE_RESET records the reset.
     - ``+test=core_reset``, reset in mid load, mid save and mid queries, then an access on every port in the first
       cycle after it
   * - R5
     - The offset between the ``clk`` and ``cfg_clk`` pins was taken as zero. The divider outside delays
       ``cfg_clk`` by up to 60 ps, which removes the hold margin of paths from ``clk`` to ``cfg_clk`` while the block
       still signs off.
     - Serious
     - Fixed. ``cfg_clk`` may arrive 0 to 80 ps after ``clk``. Every mode's SDC states this as a source latency on
       ``cfg_clk``, which is declared with ``create_clock``.
     - timing in both modes at SS and FF, sdc
   * - R6
     - A counter that saturated at 32 in one tile was saved, reloaded for the next frame, and gave rate 7 on the
       first update, where AV1 starts every tile's counters at zero.
     - Serious
     - Fixed. The tile-start copy and the tile-end copy clear the counters.
     - ``+test=tiles``, a tile saved, reloaded and continued
   * - R7
     - The cell limit of 100,000 is twice the specified 50,000, so synthesis may hold up to 150,000 cells and pass.
     - Serious as raised
     - Not changed. The limit is a ceiling on synthesis, set at twice the estimate because synthesis settings alone
       move the count by half. The placed size is held by the rule that sets ``COST_PIPES`` and by the placed-cell
       check, which since *The closure run* plans 57,000 cells (the design as placed, 57,115) within 25%.
     - size, first synthesis record in runs/
   * - R8
     - The flop and cell estimates were too low. The result queue, the partial sums and the hold buffers on macro
       inputs put four pipes at about 53,000 to 56,000 placed cells.
     - Serious
     - Fixed. The estimate is about 55,000 cells with four pipes and 48,000 with three, with 10,500 flops, and the
       first synthesis decides ``COST_PIPES``.
     - First synthesis record in runs/, placed-cell count after hold repair
   * - R9
     - The sizing rule can choose three pipes, which breaks a goal fixed at four cycles a query and moves the last
       beat to cycle 13.
     - Serious
     - Fixed. Three pipes at five cycles are allowed, so the goal is ``query_interval + cost_pipes`` at most 8 with
       3 or 4 pipes. The latency stays within 13 cycles with three pipes.
     - ``+test=workload`` figures ``query_interval``, ``cost_pipes`` and ``query_latency``, goals
   * - R10
     - The refresh bus was routed over the query column on M6 and M7, but M7 is vertical and M8 carries power.
     - Minor
     - Fixed. The bus uses M6 only, about 730 tracks a macro for about 265 signals, and the power via stacks keep
       clear of the write-data band.
     - routing, global-route congestion over the query column in runs/
   * - R11
     - The macro power for the IR drop was understated. Sign-off adds 4 mW and 2 mW to the macros' Liberty power,
       which is 2.7 mW for a macro clocked in every cycle.
     - Minor
     - Fixed. The grid is sized for 45 to 59 mW of macros plus the cells.
     - ir at the workload's power
   * - R12
     - Clearing the above line at a tile start needs 128 writes to the single-port context macro, not 64 cycles.
     - Minor
     - Fixed. The line is not cleared. The tile's first superblock row loads zeros in place of the above segment.
     - ``+test=tiles``, two tiles, the second narrower than the first
   * - R13
     - 85 fields of 12 bits packed end to end cross beat boundaries.
     - Minor
     - Fixed. Partition fields have 10 bits, luma and chroma fields 11 and the CFL field 12, 926 bits in all, and no
       field crosses a beat.
     - Every run checks every field of every beat against the reference model
   * - R14
     - The left column was never cleared, so the first superblock of a row, or of a tile, took its left contexts
       from the superblock before it.
     - Serious
     - Fixed. The left column is cleared at a tile start and at every superblock end with ``new_row``.
     - ``+test=contexts``
   * - R15
     - A tile end overwrote the CDFs that the next tile of the frame starts from, because the tile-start copy then
       held the tile's final CDFs.
     - Serious
     - Fixed. After a tile end the tile-start copy holds the tile's final CDFs for the save, and the next tile start
       waits for a complete DMA load accepted after the save.
     - ``+test=tiles``
   * - R16
     - A load beat held valid across ``rst_n`` was taken as beat 0 after the reset, and misaligned every later row.
     - Serious
     - Fixed. ``dma_in_first`` marks beat 0, and after ``rst_n`` beats are discarded until one carries it.
     - ``+test=core_reset``
   * - R17
     - Three result entries were said not to sustain one query every four cycles, because a registered
       ``query_ready`` would see a credit only after the last beat had left.
     - None
     - No fault. The case assumed that the credit returns when the last beat leaves. It returns when the last beat
       enters the cost port register, one edge earlier, so three entries sustain the interval with registered ready
       signals.
     - ``+test=workload`` figure ``query_interval``

Design as built
---------------

The design as built departs from the reviewed specification in several places: three cost pipes with the gather stage
in pipe 0, four update stages, a refresh of the rows written since the last one, result entries of rounded symbol
costs, the command opcodes on the commit link, the DMA markers, the save rate, the credit return and the clock gates
of the accumulator. It was checked in the same way, by working concrete cases through the specification, the interface
and the RTL at commit 02b4a05, and by the bench at that commit, which passed all 16 of its items. The cases cover
queries, commits, superblock ends, tile starts and ends, DMA loads and saves and each reset alone. The table lists
only the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R18
     - A tile start is sent while its load is still running, as the integration notes allow, and
       CONTROL.ADAPT_DISABLE is written to 1 during the wait. The interface says that the tile start samples
       CONTROL after the wait, so the tile should make no updates. The commit unit samples CONTROL at the edge after
       it accepts the tile start, before the wait, so every block commit of the tile adapts its rows, and the costs
       after the first superblock end and the saved CDFs differ from the reference. A restart inside a tile that
       waits for earlier updates samples early in the same way, and a ``cfg_rst_n`` during the wait is not seen.
     - Serious
     - Fixed. The copy engine signals the edge at which the tile-start copy starts, and the commit unit samples
       ADAPT_DISABLE there, as the interface states.
     - ``+test=cfg_reset``, with ADAPT_DISABLE written 1 and 0 while a tile start waits for its load, a
       ``cfg_rst_n`` in that wait, and a restart waiting behind six-update commits, each checked through the save
   * - R19
     - ``rst_n`` is sampled low at edge 0 while ``query_ready`` is high and ``query_valid`` is held. The ready
       register was loaded at edge 2, before its leaf of the reset went low, so the query transfers at edge 3. That
       is the first edge at which the query unit's registers are reset, and the query is lost. ``commit_ready``,
       ``dma_in_ready`` and, for ``cfg_rst_n``, the AXI4-Lite readies do the same. No port may accept a transfer
       while the logic behind it is in reset, as the specification says, but the interface lets a transfer take
       place at edge 3.
     - Minor
     - Fixed. Every ready and valid output is gated by a register of its own reset pipeline that falls with the
       leaves, so it is low from edge 2 and a transfer can take place only at edge 1 or 2, before the logic is in
       reset. The first transfer after the reset stays at edge n + 4. The interface's Resets section states it.
     - ``+test=core_reset`` and ``+test=cfg_reset``, each reset alone with every valid held through its start,
       checking that no handshake completes and every ready and valid is low at edges 3 to n + 3

ECO 1
-----

ECO 1 (release 1.1) drives every ready and valid output from one register, and it was checked in the same way as
the specification. The cases covered the handshakes at the ten ports, a reset of each domain alone and in
mid-traffic, scan, the ECO's mechanics and the budgets. They showed that at all ten ports the unit's next value ANDed
with the reset pipeline's stage before the leaves equals the output of release 1.0 in every cycle, also for a reset
of one edge and the first transfer after a reset. All ten registers can take the AND without a port copy.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Incremental routing also moves nearby wires and clock trunks, so paths outside the ten changed cones change
       as well. An edit that copied whole cones would add logic to paths already at their margin. On the released
       database hold at FF is +6.7 ps, 1.7 ps above the 5 ps margin.
     - Medium
     - Fixed. The edit is the smallest that implements the patch, one AND gate at the input of each of the ten
       registers and two buffers on the middle reset stage. The ECO database is extracted again and timed in full at
       SS, TT and FF. One repair round, at the margins of the release's own ECO, runs if setup at SS falls under
       +10 ps or hold at FF under +5 ps. Neither happened, so no repair ran and hold stayed at +6.7 ps.
     - The run record *ECO 1 on the release database* (r21), with the slack at SS, TT and FF before and after the ECO
       and the endpoints that moved, and the release run of 1.1
   * - E2
     - The two reset leaves that feed only the ten AND gates (``core_reset_n[LEAF_PORTS]`` and ``cfg_reset_n[1]``)
       lose their loads and are removed. ``frozen`` then fails on the removed cells and clock sinks, and chain 15 and
       one ``clk`` chain each lose a flop, which changes their length and, through the inverting scan output, their
       polarity.
     - Medium as raised
     - No fault. The case assumed that each of the two leaves is a flop of its own, which is not so. Synthesis
       merges the equal leaf registers of each reset pipeline into one flop (``u_core_reset.reset_n[0]`` and
       ``u_cfg_reset.reset_n[0]``) in both releases, and the merged flop keeps its other loads. ECO 1 removes and
       adds no flop. Both netlists have 7,176 flops, and no chain changes its length or polarity.
     - Own scan shift check through every chain of the ECO database, and ``frozen`` in the ECO's sign-off
   * - E3
     - With the AND folded into the unit's register, ``cost_data``, ``dma_out_data`` and ``axil_rdata`` can take a
       new value at edge 3 of a reset while their valid is low. A claim that nothing else changes, and the
       interface's stated cause of the reset behaviour, would then not be exactly true.
     - Low
     - Fixed. The specification claims the same value in every cycle only for the ten ready and valid outputs, and
       states that a data output can change at edge 3 while its valid is low. The interface's Resets section gives
       the new cause with the same edge numbers.
     - ``+test=core_reset`` and ``+test=cfg_reset`` on the patched RTL and the ECO's netlist. Each resets its
       domain alone in mid-traffic with every valid held through the reset's start, and checks that the held commit
       and load beat, or the held AXI4-Lite write and read, are taken at edge n + 4
   * - E4
     - One committed views folder holds the views of one release. Models of release 1.1 in views/ would fail the
       ``rebuilt`` check of release 1.0, and the ECO's views step could overwrite the built views of release 1.0.
     - Low
     - Fixed. The ECO builds its views in a folder of its own, and its abstract and timing models are committed in
       views_eco1/ and compared by a ``[[rebuilt]]`` entry of the ECO's configuration. views/ and its check stay as
       released.
     - ``rebuilt`` in both sign-off runs, of release 1.0 and of ECO 1

Four-pipe derivative
--------------------

The four-pipe derivative (release 2.0) was checked in the same way, on its views, its build and the sign-off of all
three products. The cases covered the timing models, the files that every build reads and the cell name of the
hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Timing models written by the script of release 1.0 count the 4 fF port load twice, which puts the outputs 9
       to 17 ps late at FF, over the 15 ps target. Editing that script instead would move the rebuilt models of
       release 1.0 by about 5 ps, beyond the 0.5 ps that ``rebuilt`` allows, and 1.0 would fail its sign-off.
     - Medium
     - Fixed. The derivative's models are written by ``eco/eco1/timing_model.tcl``, as those of release 1.1, with
       the port loads taken off before the parasitics are read. A shared script changes only where the defaults of
       release 1.0 keep the 1.0 and 1.1 databases and committed views identical.
     - ``make pipes4-own-checks`` on the closure run's database (r24): ``MODEL ARRIVAL PASSED: 444 outputs within 15
       ps``, and sign-off's ``release_model`` fault, which plants the 1.0 model, seen to fail it (r24). In r23 the
       check failed at two outputs whose port shared an inverter, fixed in the flow (specification, Four-pipe
       derivative, Closure). In the release run of 2.0 (r25, commit 297e64a),
       ``rebuilt`` and ``record`` passed in the whole sign-off of 1.0 and of 1.1, with every shared-file change of
       the derivative in the build: their committed views equal the rebuilt ones and their figures those recorded.
       The 1.0 databases of r25 were byte-identical to r22's through the first ECO round (md5), and every 1.0
       sign-off figure equal to r22's but the mutant draw
   * - D2
     - The derivative's outline and make rules change files that every stage of 1.0 reads (``flow/settings.tcl``,
       ``flow/settings.mk``), so the derivative could never be signed off alone, and the requirements sign a design
       off only on one whole ``make signoff`` from a clean checkout.
     - Medium
     - Fixed. The release run of 2.0 is one ``make signoff`` from a clean checkout that builds and signs off 1.0,
       ECO 1 and the derivative in turn, with the detailed routes, the ECO routes and the whole sign-off runs one after
       another, because two at once need more than the machine's memory.
     - The release run record of 2.0 (r25, runs/r25-release-2.0.rst), with each stage's start and end: one
       ``make signoff`` from a fresh clone of 297e64a built 1.0 with ECO 1 and the derivative side by side, one lock
       around every session that routes in detail and every whole sign-off run, in 332 minutes with a peak of 30.7 GB in
       use, and ended with the three verdicts, SIGNOFF PASS for each; ``--release`` of the derivative passed on its
       database
   * - D3
     - The derivative's views under the cell name ``rate_estimator`` collide with those of release 1.1 in any
       top-level library that holds both: two MACRO definitions of about 152.3 by 241.9 um and 155.8 by 248.4 um, two
       Liberty cells with different arcs and two modules of one name, so that one set of instances gets the wrong
       outline and timing.
     - Medium
     - Fixed. The RTL top stays ``rate_estimator``, which the bench instantiates, and the views step renames the
       cell to ``rate_estimator_pipes4`` in the GDS, LEF, Liberty, netlist, SPEF and SDC views
       (``derivatives/pipes4/views.py``, which fails unless exactly the expected name lines change). The integration
       notes state it.
     - ``rebuilt`` of the derivative's committed views (``views_pipes4/``) in its sign-off (r23, r24, and the
       release run r25); the
       integration notes' view table and their section on release 2.0

Four pipes in the outline of release 1.1
----------------------------------------

Release 2.1 was checked in the same way, on its pins, its release run, the global-route clock estimate and its
outline.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 32 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The flow of release 1.0 places the pins near their logic (``place_pins`` between two global placements), and
       in release 2.0 it moved pins by up to 63.1 um and reordered bus bits. With the fourth pipe and the 64-lane
       accumulator the 259 cost pins would move again, and the die-area goal passes wherever the pins are, so 2.1
       could sign off without being pin-compatible with 1.1. The supply pins on M9 would move if a fix for IR drop
       added M9 metal.
     - High
     - Fixed. Release 2.1 places every signal pin from the committed abstract of release 1.1 and runs no
       ``place_pins``. Its configuration keeps pins, pin order and outline against 1.1's final database in a
       ``[frozen]`` table. Grid changes stay below M9.
     - ``frozen`` passed (pins, pin order, outline: 0 changes) in the whole sign-off run of 2.1's first full pass
       (r26), and failed on a copy of its final database with ``axil_araddr[2]`` moved 0.096 um (r26); the pin
       comparison of 2.1's abstract against 1.1's in the integration notes (43 ports, largest move 0.000 um)
   * - C2
     - After release 2.1, a ``make signoff`` of 1.0, ECO 1 and 2.1 no longer rebuilds 2.0, while all four in one
       run need 7.3 to 8.8 hours of locked time at r25's stage times, more than a working session.
     - Medium
     - Fixed in part. ``make signoff`` is to build 1.0, ECO 1 and 2.1, and release 2.0 is rebuilt and signed off by
       ``make signoff-pipes4`` from a clean clone of the 2.1 release commit in a session of its own. One run of all
       four cannot fit a session on this machine, so none is planned.
     - The release run of 2.1 and the rebuild of 2.0 at the same commit, both still to run. In 2.1's first full
       pass (r26), 1.0 and 2.0 rebuilt byte-identical through global routing on two machines; that pass's build
       took 4 h 17 min for 1.0, ECO 1 and 2.1 with 2.1's whole sign-off
   * - C3
     - The planned fix for the global-route clock estimate (resistance and capacitance of the clock nets' own)
       cannot work, because ``estimate_parasitics -global_routing`` applies one value per layer to every net, and the
       cause lies in route length (global routes 1.2 to 1.4 times the detailed wires), not in the layer values. The
       release run's length rested on it, and the plan overstated the restarts' share of 2.0's ECO time (56 of 137
       minutes in r25).
     - Medium
     - Fixed. The clock estimate is an investigation with its own run record and no promised gain. The release run
       is budgeted from r25's stage times, at about 4.7 hours.
     - The run record *Clock estimate at global routing* (r27): no estimate came within 5 ps of the extraction in
       every clock group (stock estimate 16 to 38 ps late on 2.1, clock nets with layer values of their own -9.5 to
       +5.1 ps), so none was adopted; it also finds that the platform's M4 and M5 values overstate the trunk nets'
       capacitance by 1.4 to 1.6 times, so the cause is both route length and layer values. The release run record
       of 2.1 is still to run
   * - C4
     - The requirements fix the outline at 56% starting utilization. The core of release 1.1 at 56% holds 6,884 um2
       of cells, 852 um2 (12%) less than the four-pipe scan netlist's 7,736 um2, so 2.1 starts at 58.4%, and the plan
       did not say that this departs from the rule.
     - Medium
     - Fixed. The specification and the README state that 2.1 departs from the 56% rule on purpose, because its
       outline is set by compatibility with 1.1, and give both utilizations. The die-area goal holds the outline.
     - The specification (Release 2.1, Utilization); in the first full pass (r26) 59% placed, 60.6% after global
       routing and 60.3% routed, inside the own layout check's bounds of 52% to 75% on the final database
