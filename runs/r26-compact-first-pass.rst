Release 2.1: first full pass
============================

The first full pass of release 2.1, the four-pipe design in the die and pins of release 1.1 (specification, Release
2.1). A fresh clone of 546f3d8 at the project's place beside the locked limits, with ``build`` linked to an empty
folder and an empty HOME (``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), threads
pinned at 8, started ``make eco1`` at 21:20:16 UTC on 2026-12-22 to build release 1.0 and ECO 1, whose final database
the ``[frozen]`` table of 2.1 reads, and ``make compact`` 20 seconds later beside it. ``make signoff-compact``
followed in the same clone once both had ended. Every session that routes in detail took the lock
(``build/heavy.lock``) in turn. 546f3d8 holds the same build inputs as 0f50d7d, the last commit that changes a file a
flow stage reads.

An earlier attempt of this pass, from a clone of 25a0275 brought to 0f50d7d, started at 16:27 UTC the same day on
another machine of the same kind. It reached 2.1's setup ECO and 1.1's ECO edit before that machine was shut down at
about 20:40, and none of its databases or logs were kept. Its figures are not used here unless this pass repeated
them, except where a section names the attempt.

This pass ended at 01:37:14 UTC, 4 h 17 min after its start::

    MAKE SIGNOFF-COMPACT DONE: SIGNOFF OPEN rate_estimator_pipes4_compact (not signed off): 30 passed; open: rebuilt,
    record; not applicable: antenna, levels, own checks passed

``make eco1`` had ended at 01:22:07 (``eco1 done rc=0``) and ``make compact`` at 01:20:50. Every check of the whole
run passed except the two on the pending list, ``rebuilt`` (no committed views of 2.1 existed before this pass) and
``record`` (no recorded figures before the closure run), and every own check passed. Every ECO stage routed in one
attempt.

Shared files changed
--------------------

Each is a no-op for releases 1.0, 1.1 and 2.0:

* ``flow/settings.tcl``: ``pin_script`` (empty) and an empty ``flow_hooks`` array, both read only by a derivative.
* ``flow/open.tcl``: ``flow_hook NAME`` sources the scripts listed in ``flow_hooks(NAME)``, none by default.
* ``flow/floorplan.tcl`` and ``flow/place_global.tcl``: with a pin script, it places the pins at the floorplan and
  ``place_pins`` runs at neither place; without one (the releases) both ``place_pins`` run as before.
* ``flow/power.tcl``, ``place_global.tcl``, ``resize.tcl``, ``place_detail.tcl``, ``cts.tcl``,
  ``route_global.tcl``, ``route_detail.tcl``, ``eco.tcl``, ``eco_hold.tcl``, ``eco_setup.tcl``, ``route_eco.tcl``
  and ``final.tcl``: ``flow_hook`` calls at the points where a derivative may add a step.
* ``flow/settings.mk``, ``Makefile``, ``mk/backend.mk``: ``FLOW_SCRIPTS`` and ``HOOKS_STAGE`` (empty for the
  releases) in the stage rules, ``mk/compact.mk``, the CI target of 2.1, ``make region-map`` and
  ``make hold-classes``.
* ``derivatives/pipes4/views.py``: an optional third argument, the new cell name (default ``rate_estimator_pipes4``).

Releases 1.0 and 2.0 were rebuilt through global routing at 0f50d7d, the last commit that changes a file a flow
stage reads, in a clone of their own, and at 3737c95, whose build inputs equal those of the release commit of r25
(297e64a), in another, both on the machine of the earlier attempt. On this pass's machine, release 1.0 of this pass
(546f3d8) and a rebuild of release 2.0 through global routing at 546f3d8 in a clone of its own (``make pipes4-rtl``,
then ``make VARIANT=pipes4 build/pipes4/8_route_global.odb``, 21:40 to 22:11 UTC) gave the same sums again. Every
database is byte-identical (md5, first eight digits) in all three builds of each release:

==================  ==========  ==========
Stage               1.0         2.0
==================  ==========  ==========
1_synth.v           c29c45d4    4e9ad8f8
2_floorplan.odb     270d1938    c90cd916
3_power.odb         e093c3ff    2c65a075
4_place_global.odb  58fec1b0    4d1ce264
5_resize.odb        5a77cac6    0b71f41c
6_place_detail.odb  2bacc53e    870bde15
7_cts.odb           e74e6f4a    48d3fd67
8_route_global.odb  9eb3f00f    18402e7d
==================  ==========  ==========

r25's own md5 sums were not kept, so the comparison is with a rebuild from r25's inputs. The later stages of 1.0 and
2.0 were not compared here; 1.0's later stages were built in this pass for 1.1's final database.

Pins and outline
----------------

``derivatives/compact/pins.tcl`` read the abstract of release 1.1 and placed ``Pins placed from
views_eco1/rate_estimator.lef: 797``, every signal pin, fixed. The floorplan reported ``Cells 7736.3 um2, macros
12810.0 um2, core 148.014 x 237.600 um, utilization 58.4%``.

The whole sign-off run of this pass judged ``frozen`` against ``build/eco1/final.odb`` of the same clone (section
*Sign-off*). To see it fail, a copy of 2.1's final database had one pin moved and was judged alone, outside the
clone's build folder, after the pass's final database existed:

* A short OpenROAD script outside the repository (``read_db``, the pin's ``dbBPin`` destroyed and created again
  with its box moved, ``write_db``) moved ``axil_araddr[2]``, an M5 pin on the south edge, 0.096 um east
  on a copy of ``build/compact/final.odb`` (md5 b493d0b4, copy 79c2b694).
* A copy of ``signoff/rate_estimator_pipes4_compact.toml`` with absolute paths, its ``odb`` naming the moved copy,
  was run from the clone's root with ``signoff run COPY --only frozen --out OWN_FOLDER -v`` at 01:24 UTC::

      FAIL  frozen       2 of 3 items passed, 118 s
              fail pins: 1 changes: axil_araddr[2] (was M5 56.832 0.0 56.856 0.084, is M5 56.928 0.0 56.952 0.084)
              pass pin_order: 0 changes
              pass outline: 0 changes

* The same copy of the configuration with ``odb`` naming the unmoved final database gave ``PASS  frozen  3 of 3
  items passed`` (pins, pin order and outline: 0 changes), so the failure comes from the moved pin alone.

``scripts/pin_compare.py views_eco1/rate_estimator.lef views_compact/rate_estimator_pipes4_compact.lef`` gives the
same outline (152.334 x 241.920 um), 797 signal pins in both, and a largest move of 0.000 um for each of the 43 ports
and buses.

Placement and global routing
----------------------------

The placement (``runs/compact-placement.png``) is the arrangement of release 2.0: the accumulator fills the west half
of the region between the cost pins and the query column, the four pipes its east half beside their macros, pipe 3 at
the south edge (the picture from this pass's placed database equals the committed one byte for byte).
``flow/report.tcl`` of ``make compact-timing``, run on a copy of this pass's placed database (ideal clocks, scan
flops, clock gates, 5% OCV and 30 ps of uncertainty) gave setup +61.4 ps at SS (2.0 in r23: +13.0 ps), the adaptation loop +208.5 ps at SS and +550.2 ps
at FF, commit to context +141.5 and +516.4 ps, and context to query +441.3 and +690.6 ps.

Global routing ended with no overflow on any layer (``Total ... 28.60%``, release 1.0: 27.57%). ``scripts/region_usage.tcl``
of ``make region-map`` on this pass's global route (``runs/compact-congestion.png``, drawn from it; 10.8 um bins, demand from the guides' centre lines over the
free tracks) gives:

==============================  ==========  ============
Figure                          Core        West region
==============================  ==========  ============
Placement density               40.8%       47.9%
Routing usage, all layers       20.0%       17.1%
Routing usage, M2 / M3          21.5/34.1%  22.2/33.0%
Worst bin                       56.1%       35.7%
Global router overflow          0           0
==============================  ==========  ============

The west region (x from the core's edge to 62.074 um) is denser than release 1.0's (41.2%) but not the congested
area: its worst bins lie in the strip beside the query column (35.7%, M5 52.4%), and the core's five worst bins all
lie in the update channel between the macro columns (49.4 to 56.1%), as in release 1.0 (53.2%). The placement
reaches 93.5% in one bin at the south edge beside the scan and configuration pins.

The stage figures, placement estimate at the clock tree and global-route estimate after it:

===============================  ===============  ================  ==================
Figure                           Placed           Clock tree        Global routing
===============================  ===============  ================  ==================
Cells                            61,128           62,844            63,092
Utilization                      59%              60.5%             60.6%
Setup at SS                      +61.4 ps ideal   +5.5 ps           +5.0 ps
Hold at FF                                        +9.9 ps           +10.0 ps
Hold buffers (added)                              4,116             186
===============================  ===============  ================  ==================

Closure weaknesses of release 2.0
---------------------------------

Each of the four weaknesses that release 2.0 left is given with 2.0's figure beside 2.1's. Two fixes are in this
pass as settings of 2.1 (``derivatives/compact/macro_clocks.tcl`` at the hook after the SRAM clock chains are built);
the others were investigated and are not yet in the flow.

*Hold buffers.* Release 2.0 ended with 5,123 hold buffers (r24, r25). ``make hold-classes`` classes each hold buffer
by the endpoint that its output reaches (SRAM input, scan input, scan enable, output port, flop data) and gives each
class's endpoints with the skew of their worst hold path (capture clock less launch clock at FF) and the delay of the
hold buffers on it. Buffers at the clock tree and global routing stages, on their own estimates:

==========================  ======  =======  ===========  ====  =========  =====
Build and stage             SRAM    Scan in  Scan enable  Port  Flop data  Total
==========================  ======  =======  ===========  ====  =========  =====
2.0, clock tree             2,525   350      10           194   1,492      4,571
2.0, global routing         2,532   462      10           194   1,642      4,840
2.1 pass, clock tree        1,928   379      15           194   1,600      4,116
2.1 pass, global routing    1,934   498      15           194   1,661      4,302
2.1, allowance 20 ps, CTS   282     387      15           194   1,600      2,478
2.1, allowance 20 ps, GRT   283     567      15           194   1,668      2,727
==========================  ======  =======  ===========  ====  =========  =====

The 2.0 rows come from the rebuild of 2.0 through global routing at 546f3d8, the same databases as r25's (above),
and the 2.1 pass rows from this pass's databases (``make hold-classes`` with ``HOLD_STAGE``); the earlier attempt gave
the same counts.
The causes, by class:

* SRAM inputs take about half. Their endpoints' hold paths have negative skew (the macro's clock leads the launching
  flops, by 27 to 87 ps on average for each macro and 46 ps in all at the clock tree), so the skew does not call for
  them: the clock tree stage repairs hold at the SRAM pins with 60 ps of extra uncertainty
  (``sram_hold_allowance``), which was set for release 1.0's column clock nets that global routing read 60 ps late,
  and no SRAM endpoint ends that stage below 69.9 ps (the allowance and the 10 ps margin). The tile macros' chains in
  this pass keep no delay buffers, because their write paths from the copy engine kept over 330 ps of setup slack at
  the clock tree (query and working macros 17 to 75 ps). Their clocks then lead their launching flops by 61.0 and 87.3
  ps on average, against 29.0 and 39.7 ps with the chains padded as in 2.0 (a clock tree stage on this pass's placed
  database without the hook, beside the pass from 22:59 to 23:11 UTC), and the SRAM class falls from 2,569 to 1,928
  (4,754 to 4,116 hold buffers in all). With the allowance at 20 ps on the same placement (also outside the pass: the
  clock tree and global routing stages on a copy of ``6_place_detail.odb`` in a folder of their own, 22:20 to 22:40
  UTC), the class falls to 282 at the clock tree and 283 after global routing, global routing adds 249 buffers in all
  (186 in the pass), and setup is +4.5 ps and hold +10.0 ps there; the extracted SRAM hold after detailed routing with
  that setting was not run. The context macro's clock leads its launching flops by only 4.7 to 6.2 ps in the pass
  (with the chains padded it lags them by 0.3 to 1.8 ps), so 69 of its 72 input endpoints still need buffers.
* Flop data (about 1,600): paths between flops on different leaf nets (363 endpoints at the clock tree, 27.6 ps
  mean skew; 414 and 29.4 ps after global routing), the input ports captured by port registers on gated branches
  after the mean register that their input delay refers to (243 endpoints, 42.6 ps mean skew), and 34 crossings from
  ``clk`` to ``cfg_clk`` (107.7 ps mean skew from ``cfg_clk``'s 80 ps late source latency). Paths between flops on
  the same leaf net (285 endpoints) have no skew.
* Scan inputs (379 to 567, growing at global routing): a direct QN to SI hop is about 30 ps of data delay, and the
  mean skew of these endpoints is 12.5 ps at the clock tree and 12.9 ps after global routing. No endpoint behind a
  scan-input buffer launches from a flop on its own leaf net, so ordering each chain by leaf net within its clock
  branch is the fix that this points to. It is not in this pass.
* Output ports (194 buffers on 40 AXI4-Lite outputs) and scan enables (10 to 15) follow from the constraints: the
  outputs' reference register sees ``cfg_clk``'s 80 ps late window (79.5 to 81.0 ps of skew), and 69 of the 1,201
  scan-enable endpoints are crossings from ``clk`` to ``cfg_clk`` with 126 ps of mean skew.

After the first ECO round, on its extraction, the pass has 4,420 hold buffers (SRAM 1,935, scan inputs 581, scan
enables 23, ports 194, flop data 1,687), and the second round and the setup ECO added none, against 5,123 in 2.0's
final database (r24). The repair's own lines count 4,116 at the clock tree, 186 at global routing and 113 in the first
ECO round (4,415). The endpoint classes of 2.0's ECO rounds were not measured, because 2.0 was rebuilt here only through global
routing.

*Global against detailed routing.* In r24 detailed routing moved 2.0's setup from -0.2 to -47.8 ps and hold from
+9.9 to -6.4 ps. In this pass it moved 2.1's setup from +5.0 to +13.4 ps and hold from +10.0 to +2.1 ps at FF (flow
timing at the start of the first ECO round, on the extraction; -4.5 ps with the test inputs free). The run record
*Clock estimate at global routing* (r27) compares the global-route clock arrivals with the extraction sink by sink on
1.0 and on this pass's 2.1 databases: the stock estimate lies 16.4 to 37.9 ps late on 2.1's clock groups (1.0: 17.6 to
60.7 ps), from route length on leaf nets (1.42 times the detailed wires) and from the platform's M4 and M5 values on
the trunk nets (1.4 to 1.6 times the extracted capacitance). No candidate estimate came within 5 ps in every group,
so none was adopted and the flow is unchanged.

*Pins without an access point.* In r25 2.0's ECO stages stopped four times on ``DRT-1231`` and were restarted whole,
56 minutes of lock time. The router raises it in ``FlexDRWorker::initNet_term_helper`` (``src/drt/src/dr/
FlexDR_init.cpp`` of OpenROAD) when a pin enters a routing window that holds none of its access points, which
happens through the global-route pin of a net being routed or through a wire end of the pin's own net that touches the
pin's shape. Access points themselves are computed per cell class against the cell's own shapes only
(``FlexGCWorker::Impl::initDesign_skipObj``), so kept wires of other nets cannot take them away, and kept wires
cannot move in the first three passes of an incremental route. On 1.0's routed database an emulated ECO (20 hold
buffers on scan enable leaf nets, 949 nets freed, 457 reached cells) left every pin with access (``pin_access``: 0
pins without access), and cropped windows around 2.0's ``u_cost_accumulator.g_entry[2].chroma[117]`` at r25's
placement, with its scan enable net split, routed clean, so the stop was not reproduced. At that cell the scan
enable's access points lie only on the M2 rail and the right M1 bar, and the routing-cell lines leave the left part of
the pin in cells that hold none, where a wire end of its own net would stop the router. No change was made to the ECO
stages, and the retry loop stays. In this pass every ECO stage routed in one attempt, with no ``DRT-1231``: 2.1's first round
(23:57 to 00:34 UTC), second round (00:37 to 00:40) and setup ECO (01:11 to 01:14), and 1.0's two rounds and ECO 1's
edit and final in the same clone, so no stage was restarted (2.0 in r25: 4 restarts, 56 minutes of lock time). As
the cause was neither reproduced nor removed, that does not show it is gone, and the item stays open.

*IR drop.* 2.0's VDD drop peaked at 2.86% at the SRAM clock root (r24, r25). In 2.1 the delay buffers of the SRAM
clock chains no longer sit at the chains' first repeaters. ``scripts/clock_cluster.tcl`` counts, for each cell of the
SRAM clock chains, the chain cells within 5 um. At the clock tree stage of this pass's placement with the chains
padded as in 2.0 (the run named above), the densest spot holds 13 of them, 3 BUFx12 and 10 BUFx4 at (114, 94 to 98
um), where three chains' first repeaters meet. The pass moves each chain's delay buffers to even steps along its own
path from the root, the chains 1.08 um apart, and takes one out again while the chain comes more than 14 ps after its
target: its densest spot holds 7 (1 BUFx12 and 6 BUFx4 at (59.1 to 59.6, 58.6 to 62.9 um), the query chains' delay
buffers). The grid is that of release 1.1, unchanged. In this pass's sign-off the static drop is 1.84% on VDD, worst at the context macro
``u_ctx_ram.u_ram`` at (10.5, 229.0 um) in the north-west corner, and 1.64% on VSS at ``u_cdf_query1_hi.u_ram`` (78.7,
25.2 um), against 2.86% and 2.47% in 2.0 (r24), both at the SRAM clock root. At the SRAM clock root of 2.1
(``macro_clock_root``, 97.9, 62.9 um) the drop is 0.89% (0.6938 V in sign-off's ``ir/VDD.voltage.csv``), and at the
densest spot of the chains 0.61% (0.6957 V at the query chains' delay buffer at 59.8, 58.6 um). The outline, grid and
bump array of 2.1 are those of release 1.1, not those of 2.0, so the fall from 2.86% is not the spreading's alone: a
routed 2.1 with the chains padded as in 2.0 was not built, so the two causes are not separated.

Detailed routing, ECO and final
-------------------------------

Stage times of 2.1 (end times from the stage logs) and the lock (``build/heavy.lock``), which 1.0 and ECO 1 in the
same clone held in between:

=================================  =====================  =======  =========================================
Stage                              Time (UTC)             Minutes  Lock
=================================  =====================  =======  =========================================
Synthesis                          21:20:36 to 21:21:56   1.3
Floorplan, power grid              to 21:22:48            1
Global placement, resize, detail   to 21:27:48            5
Clock tree                         to 21:39:56            12
Global routing                     to 21:48:11            8.3
Detailed routing                   22:27 to 23:12:29      45       waited 39 min behind 1.0's detailed route
Extraction and ECO round 1         23:13 to 00:34:30      37       waited 44 min behind 1.0's first round
ECO round 2 (hold)                 00:37 to 00:40:38      3.5      waited 3 min behind 1.0's second round
Setup ECO                          01:11 to 01:14:20      3        waited 31 min behind ECO 1's edit
Final, GDS, views                  to 01:20:50            6.5
Sign-off and own checks            01:22:20 to 01:37:14   15
=================================  =====================  =======  =========================================

Release 1.0 and ECO 1 in the same clone: detailed routing 21:40 to 22:26:52, ECO round 1 23:12 to 23:57:11, round 2
00:34 to 00:37:29, final 00:40:28, ECO 1's edit 00:40 to 01:10:56 and its final to 01:18:44, views to 01:22:07.

Detailed routing of 2.1 ended with 0 violations and 691,660 um of wire, peak
24,966 MB (r24: 25.7 GB). The first ECO round, on the extraction of the detailed route, began at setup +13.4 ps at SS
and hold +2.1 ps at FF (-4.5 ps, TNS -47.7 ps, with the test inputs free), inserted 113 hold buffers, routed them in
one attempt (peak 28,025 MB) and ended at setup +20.1 ps and hold +9.9 ps, with 690,023 um of wire. The second round
and the setup ECO found nothing to repair (0 cells changed) and ended at setup +19.9 ps and hold +9.9 ps, the figures
of the final database: 63,235 cells (52,538 logic cells, 10,681 buffers), 8,387 um2 of cells, utilization 60.6%,
SLVT 0.6%. Release 1.0's first round peaked at 27,826 MB and ECO 1's edit at 30,337 MB. The machine's memory in use,
logged every 20 s (``scripts/memory_log.sh``), peaked at 37.4 GB at 22:49:51, with 2.1's detailed route beside runs
outside the pass (the rebuild of 2.0 and the allowance and padding runs named above, and CI).

The routed placement by region (``scripts/region_usage.tcl`` on ``9_route_detail.odb``, demand from the detailed
wires): routing usage 20.3% in the core and 17.5% in the west region (global routing: 20.0% and 17.1%), M3 the
busiest layer at 35.2% and 34.3%; the worst bin, 56.6% (M5 70.8%), lies in the update channel at (99 to 110, 121 to
132 um), and the west region's worst, 38.1%, in the strip beside the query column. The layout picture is
``runs/compact-layout.png``.


Sign-off
--------

``make signoff-compact`` ran ``signoff run signoff/rate_estimator_pipes4_compact.toml`` whole under the lock
(01:22:20 to about 01:32, 548 s for the slowest check) and then ``make compact-own-checks``. The whole run's lines::

    OPEN  rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views_compact/*.lef [open: release 2.1, first full pass
            r26: views_compact/ is committed from the views that this pass builds, so the pass's own whole run has no
            committed views to compare]
    PASS  frozen       3 of 3 items passed, 207 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 448 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  drc          3 of 3 items passed, 542 s
            note: 23450 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 548 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 136 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN rate_estimator_pipes4_compact (not signed off): 30 passed; open: rebuilt, record; not applicable:
    antenna, levels

The other checks (lock, size, structure, equiv, bench, design, placement, grid, crossings, coverage, macros,
parasitics, electrical, corners, mutants, lvs, gatesim, power, exceptions, constrained, sdc, rtl) passed; antenna and
levels are not applicable, as for 2.0. Both open items stand in ``signoff/pending`` with their reasons. The figures
beside release 2.0's closure run r24 (sign-off's items and the own checks' reports):

====================================  ==================================  ==================================
Figure                                2.1, r26                            2.0, r24
====================================  ==================================  ==================================
Die                                   152.334 x 241.920 um, 36,853 um2    155.790 x 248.400 um, 38,698 um2
Placed cells (own check)              63,235 (-1.2% of 64,000)            64,280 (+0.4%)
Cell area                             8,386.8 um2                         8,509 um2
Utilization, own layout check         60.3% (flow's final report 60.6%)   not recorded
Setup at SS, func                     +19.6 ps                            +20.6 ps
Hold at FF, func                      +9.9 ps                             +9.2 ps
Setup at TT and FF                    +132.3 and +193.0 ps                +140.6 and +198.4 ps
Hold at TT and SS                     +15.9 and +24.2 ps                  +15.9 and +18.8 ps
Port skew of ``clk`` at SS            21.0 ps, 0 of 653 over              24.0 ps
Clock slew at TT                      32.9 ps                             54.3 ps
Signal slew at SS                     283.6 ps                            289 ps
Static IR drop, VDD and VSS           1.84% and 1.64%                     2.86% and 2.47%
Power at TT on the workload           80.2 mW                             80.6 mW
Wire                                  690,020 um                          not recorded
Adaptation loop, setup SS and FF      +82.4 and +324.9 ps                 +115.8 and +355.9 ps
Context write-through, setup SS, FF   +181.4 and +528.5 ps                +119.0 and +492.6 ps
FF model, earliest arrival            4.1 to 11.8 ps late, 444 outputs    4.1 to 11.1 ps late, 444 outputs
Scan shift (own check)                16 chains, 7,938 flops              16 chains
Four-state reset (own check)          passed, 1,276 cycles                passed
====================================  ==================================  ==================================

The worst setup path at SS runs from the input ``dma_out_ready`` to ``u_copy_engine.dma_out_data[119]``, and the
worst hold path at FF from ``u_cost_accumulator.g_entry[0].chroma[3]`` to the scan input of
``g_entry[0].luma[3]``. The clock slew is lower than 2.0's, whose worst pin lay behind the SRAM clock chains' root.
Two figures of 2.1 are weaker than 2.0's: the adaptation loop's setup at SS (+82.4 ps from the working macros to the
entry, 33 ps less) and the FF model's greatest lateness (11.8 ps at ``cost_valid``, 0.7 ps more, still within the
12 ps of hold margin that the integration notes ask the top to keep).

CI
--

``.ci/run`` on a clean clone of 546f3d8 with an empty HOME, niced beside this pass's builds, failed once and passed
on the next try:

* 22:48 to 22:59 UTC: ``EXIT=2`` after 661 s. In ``make ci-function`` (release 1.0's bench, mutants and coverage) the
  mutants check of ``signoff`` ended ``ERROR mutants 0 of 1 items passed`` with ``error run: the bench did not start:
  prlimit: failed to execute .../mutants/bench0/test=core_reset.sh: Text file busy``: the command could not start
  its own bench script, which it had just written. Nothing of the project's changed between this and the next try.
* 23:11 to 23:23 UTC: ``EXIT=0`` after 721 s, every part passed, with 2.1's flow through global placement, its
  constraint, macro and supply checks, the layout check and ``signoff run --early`` (``SIGNOFF PARTIAL
  rate_estimator_pipes4_compact ... 5 passed``, lock included).

The earlier attempt's CI on a clean clone of 0f50d7d had passed in 1,300 s.

Not run
-------

* Release runs: the whole ``make signoff`` of 1.0, ECO 1 and 2.1 and the rebuild of 2.0 at the release commit of
  2.1 (design review C2) are for the closure of 2.1.
* ``record`` and ``rebuilt`` are open in this pass. ``views_compact/`` was committed after the pass from its
  ``build/compact/views``, and ``signoff run ... --only rebuilt`` in the pass's clone with those views copied in
  (02:17 UTC, own ``--out``) found the committed abstract and models equal to the built ones and only the pending row
  left with nothing under it, so the ``rebuilt`` row was taken out of ``signoff/pending``. No whole run has compared
  them yet; ``record`` stays pending until the closure run.
* Hold buffers: the SRAM hold allowance of 20 ps ran through the clock tree and global routing only, outside the pass;
  its extracted SRAM hold after detailed routing was not run, so the allowance is not changed. Ordering each scan
  chain by leaf net was not built. The endpoint classes of 2.0's ECO rounds were not measured.
* ``DRT-1231``: its cause was neither reproduced nor removed (above); the retry loop stays.
* Clock estimate at global routing: no estimate was adopted (r27).
* IR drop: the drop of a routed 2.1 with the chains padded as in 2.0 was not measured, so the share of the spread delay
  buffers in the lower drop is unknown. No grid change was made.
* The later stages of 1.0 and 2.0 were not compared byte for byte with r25's (only through global routing).
* ``signoff run --release`` was not run on 2.1.
