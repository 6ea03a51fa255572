Four-pipe derivative: closure run
=================================

The closure run of the four-pipe derivative (specification, Four-pipe derivative, Closure), r24. It fixes the misses
of the first full pass (run record *Four-pipe derivative: first full pass*, r23) at their causes, each as a setting
in ``derivatives/pipes4/settings.tcl`` over a shared script whose default leaves releases 1.0 and 1.1 as built.

How it ran
----------

* A first attempt, from a fresh clone of commit 3fc4fe0 (02:05 to 02:40 UTC on 2026-12-22), kept one clock chain
  to each macro column with BUFx12 pin buffers. Its global routing read ``u_cdf_work_lo``'s clock pin at 447.2 ps at
  SS against 294 ps at the clock tree stage, 210 ps of it across the column net into the pin buffer, and hold repair
  found 844 endpoints (setup -8.6 ps, 65,891 cells after global routing). It was stopped after global routing, and
  commit c939c59 gives each macro a chain of its own.
* A fresh clone of commit c939c59 at the project's place beside the locked limits, with ``build`` linked to an empty
  folder, ran ``make signoff-pipes4`` from 02:40:47 to 05:31:31 UTC, threads pinned at 8: the flow to GDS, the views,
  a whole sign-off and the own checks. Sign-off failed on setup (-11.0 ps at SS on one path), and on the views, which
  were not yet committed.
* Commit 5788725 adds the setup ECO stage (``flow/eco_setup.tcl``), read by the derivative's final stage, and changes
  no file that an earlier stage reads (``flow/settings.tcl``, ``flow/open.tcl``, the constraints and the derivative's
  settings are those of c939c59, so make kept every stage before it). Brought to commits 4b757be and then e806fdc, the
  clone ran ``make signoff-pipes4`` again from 05:31 to 06:25: the setup ECO, the final stage, GDS, views, a whole
  sign-off and the own checks. The views were committed (b1669fe) and ``signoff run
  signoff/rate_estimator_pipes4.toml --record`` ran whole at e806fdc.

Stages
------

=================================  ===================  =======
Stage                              Time (UTC)           Minutes
=================================  ===================  =======
Synthesis                          02:40:47 to 02:42    1.5
Floorplan, power grid              to 02:43             1
Global placement, resize, detail   to 02:49             6
Clock tree                         to 02:58:43          9.5
Global routing                     to 03:07:12          8.5
Detailed routing                   to 03:41:04          34
Extraction and ECO round 1         to 04:17:00          36
ECO round 2 (hold)                 to 05:14:39          58
Final and GDS (first pass)         to 05:16:56          2
Views, sign-off, own checks        to 05:31:31          14.5
Setup ECO                          05:31:31 to 06:08    37
Final and GDS                      to 06:10:56          3
Views, sign-off, own checks        to 06:25             14
=================================  ===================  =======

ECO round 1 stopped once and round 2 twice on ``DRT-1231`` (a pin without an access point: the SE pin of
``u_cost_accumulator.g_entry\[2\].chroma\[117\]`` first in each round, then the SI pin of
``u_cdf_update.write_data\[28\]``), and the setup ECO once on the same SE pin; the next attempt, with that cell's
wires freed, routed clean each time. Detailed routing peaked at 25.7 GB, the ECO routes at 29.3 GB.

Figures by stage
----------------

From the flow's own reports (setup at SS, hold at FF, with the test inputs free). The detailed route's figures are
those that the first ECO round reports before repair.

===================  ==========  =========  ==========  ===========  ============================
Stage                Setup (ps)  Hold (ps)  Cells       Logic cells  Other
===================  ==========  =========  ==========  ===========  ============================
Clock tree           +0.8        +10.0      63,531      52,535       no flop on a trunk net
Global route         -0.2        +9.9       63,960      52,535       no overflow
Detailed route       -47.8       -6.4       63,960      52,535       0 violations
ECO round 1          -32.7       +9.2       64,278      52,535       ``take_hi`` clock advanced
ECO round 2          -11.0       +9.2       64,278      52,535       51 cells resized
Setup ECO            +20.6       +9.2       64,280      52,535       2 slow drivers buffered
Final                +20.6       +9.2       64,280      52,535       SLVT 0.7%
===================  ==========  =========  ==========  ===========  ============================

Clock report (``make pipes4-clock-report``; the clock tree stage on the placement estimate, the others extracted):
flops on trunk nets 0 after the tree (3 before the move: ``u_query_unit.accepted``, ``u_query_unit.slot_read[2]``
and ``u_copy_engine.capture_lo_address[3]``, moved 28.6, 25.7 and 17.6 um), 0 after detailed routing and 1 on the
final database (``u_cdf_update.take_hi``, moved above its leaf by the ECO's clock advance). Worst clock slew 34.0 ps
at the clock tree, 64.2 ps after detailed routing and 64.5 ps final, at SS (r23: 114.5 ps at the clock tree and 93.5
ps final). Each SRAM's clock lead over its capturing flops is tabled in the specification (Closure): after detailed
routing and final, 48.1 to 83.5 ps for the eight CDF macros (r23 final: 15.4 to 72.6 ps) and 25.8 and 29.4 ps for the
context macro.

The first pass at c939c59, before the setup ECO, signed off with setup -11.0 ps at SS and otherwise as below: clock
slew 54.1 ps, port skew 23.9 ps, IR 2.87% VDD and 2.47% VSS, hold +9.2 ps at FF, and the FF model within 4.1 to 11.1
ps at all 444 outputs with ``release_model`` seen to fail.

Sign-off
--------

``make signoff-pipes4`` after the setup ECO ended ``SIGNOFF FAIL rate_estimator_pipes4 (not signed off): 29 passed;
failed: rebuilt; open: record``, the views then built differing from the committed ones of r23, and ``MAKE
SIGNOFF-PIPES4 FAILED: signoff``, with every own check passed. With the views committed (b1669fe) and no pending row
left, ``signoff run signoff/rate_estimator_pipes4.toml --record`` ended::

    SIGNOFF PASS rate_estimator_pipes4: 30 passed; not applicable: frozen, antenna, levels, record

A further whole run in the same clone (06:43 to 06:57, ``--out`` a folder of its own), started to measure the memory
of a sign-off run, compared the figures just recorded and ended ``SIGNOFF PASS rate_estimator_pipes4: 31 passed; not
applicable: frozen, antenna, levels``. Its processes' resident memory summed to at most 23.2 GB (sampled every 5 s),
which is why ``make signoff`` runs each whole sign-off under the same lock as the detailed and ECO routes.

==========================  ==========================  ===================================================
Target                      Required                    r24
==========================  ==========================  ===================================================
Cost pipes, interval        4, at most 4.0              ``bench_cost_pipes`` 4, ``bench_query_interval`` 4
Query latency               At most 13                  12
Coverage                    90% lines and branches      100% lines and branches
Mutants, all and control    85%, 70%                    100%, 95% (19 of 20)
Setup at SS                 +10 ps after the last       +20.6 ps (``u_cdf_update.take_write`` to
                            repair                      ``entry_data[44]``); TT +140.6, FF +198.4 ps
Hold at FF                  +5 ps                       +9.2 ps; TT +15.9 ps, SS +18.8 ps
One-cycle loops             Met at SS and FF            adaptation +115.8 / +355.9 ps, write-through +119.0 /
                                                        +492.6 ps setup (SS / FF), own check
Port skew of ``clk``        40 ps (limit 50)            24.0 ps at SS, 0 of 653 port registers over
Clock slew                  At most 60 ps               54.3 ps at TT at ``u_cdf_update.entry_data[235]``
Signal slew                 At most 320 ps              289 ps at SS
IR drop                     At most 3% per rail         2.86% VDD (20.0 mV), 2.47% VSS, both at the SRAM
                                                        clock root (101.4, 65.1 um)
SLVT                        At most 32% of cells        0.7%
Layers                      M7 and below                M2 to M7
DRC, routing                Clean                       0 deck markers judged, 0 router violations
Die area                    38,698 to 38,699 um2        38,698.236 um2
FF model against arrival    Within 15 ps                4.1 to 11.1 ps at all 444 outputs
Power on the workload, TT   Reported                    80.6 mW (macros 60.3 mW)
Placed cells                64,000 planned              64,280 (+0.4%)
==========================  ==========================  ===================================================

The own checks (``make pipes4-own-checks`` in ``make signoff-pipes4``): ``SCAN SHIFT PASSED: 16 chains, 7938
flops``, ``FOUR STATE PASSED: 1276 cycles from the end of reset with known control outputs``, ``LOOP SLACK PASSED``,
``PLACED CELLS PASSED: placed cells 64280, +0.4% against the planned 64000``, ``CHECK LAYOUT PASSED`` and ``MODEL
ARRIVAL PASSED: 444 outputs within 15 ps``. Sign-off's ``faults`` passed 8 of 8, ``release_model`` among them.

Placed cells by class on the final database: 43,885 logic cells, 7,938 flops, 701 port buffers and 340 cells of the
outputs' own driver chains, 3,354 placement repair buffers, 918 other repair buffers and clones and the setup ECO's
2 buffers, 2,003 clock tree cells, 5,123 hold buffers and 16 tie cells, 64,280 in all. The check's class table in
this run counted the 342 cells of the own chains and the setup ECO as "other", since the check did not yet know their
names; from e806fdc it counts them with the port buffers and the repair buffers.

What is left
------------

* The IR drop on VDD, 2.86% against 3%, peaks at the SRAM clock root, where the root buffer, the nine chains' first
  repeaters and their delay buffers sit together. It is 0.2 points above r23's 2.65%.
* The ECO rounds took 131 minutes in all against r23's 78, with four restarts on pins without an access point.
* The release run of 2.0 (one ``make signoff`` for 1.0, ECO 1 and the derivative) has not run. Builds of release 1.0
  at commits 8140b97 and 4b757be (which holds every flow change of this run), with the derivative's shared-file
  changes, gave databases byte-identical to r22's from the floorplan through global routing (md5 of each stage's
  database); the later 1.0 stages and ECO 1 were not rebuilt.
