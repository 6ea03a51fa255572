Four-pipe derivative: first full pass
=====================================

The first full pass of the four-pipe derivative (specification, Four-pipe derivative). A fresh clone of commit
261fd26 at the project's place beside the locked limits, with ``build`` linked to an empty folder and HOME an empty
folder, ran ``make pipes4-final pipes4-gds`` from 22:00:35 to 00:28:05 UTC on 2026-12-21/22 (``real 147m30.125s``),
threads pinned at 8. The clone was then brought to the later commits, which add the view, own-check and sign-off
rules and change no file that a flow stage reads: ``flow/settings.tcl``, ``flow/open.tcl``, the flow scripts, the
constraints and ``derivatives/pipes4/settings.tcl`` are the same as at 261fd26, so make kept every stage. In it
``make signoff-pipes4`` (at 8f0d461) built the views, ran ``signoff run signoff/rate_estimator_pipes4.toml`` whole and
the own checks, and ``signoff run signoff/rate_estimator_pipes4.toml`` ran whole once more at eb19009 with the
derivative's misses listed in ``signoff/pending``.

Shared files changed for the derivative, each a no-op for releases 1.0 and 1.1:

* ``flow/settings.tcl``: sources the file named by ``FLOW_SETTINGS`` at its end, only when that is set and not
  empty. It is empty for 1.0 and 1.1.
* ``flow/settings.mk``: with ``VARIANT`` empty (the default) it sets what it set before; with ``VARIANT=pipes4`` it
  reads ``derivatives/pipes4/settings.mk``. ``FLOW_COMMON`` also stamps ``$(FLOW_SETTINGS)``, which is empty for 1.0.
* ``Makefile``: the derivative's CI targets, the ``mk/pipes4.mk`` include, and picture names with an empty prefix for
  1.0. ``CI_DIR`` stays ``build/ci`` for 1.0.
* ``scripts/picture.py``: a third argument ``pipes`` colours each cost pipe; without it the picture is drawn as
  before.

These change the md5 stamp of ``flow/settings.tcl``, so a 1.0 build in an old build folder runs again from
synthesis. That the 1.0 and 1.1 databases and committed views stay identical is shown by ``rebuilt`` and ``record``
in the release run of 2.0, which has not run yet (design review D1, D2).

Synthesis and outline
---------------------

``make pipes4-synth``: ``Chip area for module '\rate_estimator': 19640.915760``, 56,741 cells with the nine macros
(sign-off's ``synth_cells`` 56,732 without them): 48,779 logic cells, 24 clock gates (ICGx1) and 7,938 flops, 7,158
um2 of standard cells after the macros' 12,483 um2 of Liberty area. The floorplan swapped the flops for scan flops:
``Scan flops: 7938`` and ``Cells 7736.3 um2, macros 12810.0 um2``. The outline follows from these (specification,
Four-pipe derivative, Outline): ``core 151.470 x 244.080 um, utilization 55.6%``, die 155.790 by 248.400 um.

Stages
------

=================================  ===================  =======
Stage                              Time (UTC)           Minutes
=================================  ===================  =======
Synthesis                          22:00:35 to 22:02    1.5
Floorplan, power grid              22:02 to 22:03       1
Global placement, resize, detail   22:03 to 22:08:28    5.5
Clock tree                         to 22:14:08          5.5
Global routing                     to 22:23:29          9.5
Detailed routing                   to 23:06:58          43.5
Extraction and ECO round 1         to 23:48:10          41
ECO round 2 (hold)                 to 00:25:03          37
Final and GDS                      to 00:28:05          3
Views                              00:34 to 00:41       7
Sign-off (with the planted faults) 00:41 to 00:50       9
Own checks                         00:50 to 00:55:42    6
=================================  ===================  =======

Each ECO round stopped once on ``DRT-1231`` (a pin without an access point, ``u_cdf_update.write_data\[89\]`` and
``u_cost_accumulator.g_entry\[0\].luma\[1\]``, each on its SE pin), and the second attempt, with that cell's wires
freed, routed clean. Detailed routing peaked at 25.6 GB (``peak = 25641.46 (MB)``), the ECO routes near 27.5 GB.

Figures by stage
----------------

From the flow's own reports (setup at SS, hold at FF, with the test inputs free):

===================  ==========  =========  ==========  ===========  ============================
Stage                Setup (ps)  Hold (ps)  Cells       Logic cells  Other
===================  ==========  =========  ==========  ===========  ============================
Placed (ideal clk)   +13.0       -71.8      61,102      51,823       SLVT 0.3%
Clock tree           +1.0        +10.0      63,085      52,208       clk skew 140.7 ps at SS
Global route         +0.1        +10.0      63,458      52,208       no overflow, 828,275 um
Detailed route       -31.5       -8.0       63,458      52,208       0 violations
ECO round 1          +2.4        +8.6       63,912      52,208       422 hold buffers, 5,242 nets
Final                +9.9        +8.6       63,912      52,208       SLVT 0.7%
===================  ==========  =========  ==========  ===========  ============================

``make pipes4-timing`` on the placed database also gave both one-cycle loops: ``adaptation loop ss: 141.9 ps``,
``commit to context ss: 174.0 ps``, ``context to query ss: 433.3 ps``, ``adaptation loop ff: 528.4 ps``, ``commit to
context ff: 525.9 ps``, ``context to query ff: 688.9 ps``. The placed setup is within 5% of the period as planned;
its worst path runs in the update unit (``u_cdf_update.take_lo`` to ``entry_data[101]``), not in a pipe or the
accumulator. The placement picture is runs/pipes4-placement.png, with each pipe in its own colour: pipe 0 beside
``cdf_query0`` lower at the top of the query column, pipe 1 beside query0 upper, pipe 2 beside query1 lower and pipe
3 beside ``cdf_query1`` upper at the south edge, and the accumulator west of them. The layout picture is
runs/pipes4-layout.png, beside runs/layout.png of release 1.0.

Placed cells by class on the final database (``make pipes4-own-checks``, ``placed_cells_final.log``): 43,885 logic
cells, 7,938 flops, 701 port buffers, 3,354 placement repair buffers, 870 other repair buffers and clones, 1,970
clock tree cells, 5,178 hold buffers and 16 tie cells, 63,912 in all, ``PLACED CELLS PASSED: placed cells 63912,
-0.1% against the planned 64000``.

Sign-off
--------

``make signoff-pipes4`` (8f0d461) ended::

    SIGNOFF FAIL rate_estimator_pipes4 (not signed off): 28 passed; failed: clocks, faults, record; not applicable:
    frozen, antenna, levels
    MAKE SIGNOFF-PIPES4 FAILED: signoff own-checks

With the misses listed in ``signoff/pending`` (eb19009) the whole run ended::

    SIGNOFF OPEN rate_estimator_pipes4 (not signed off): 28 passed; open: clocks, faults, record; not applicable:
    frozen, antenna, levels

==========================  ==========================  ===================================================
Target                      Required                    r23
==========================  ==========================  ===================================================
Cost pipes, interval        4, at most 4.0              ``bench_cost_pipes`` 4, ``bench_query_interval`` 4
Query latency               At most 13                  12
Coverage                    90% lines and branches      100% (963 lines, 532 branches)
Mutants, all and control    85%, 70%                    30 of 30, 19 of 20 (survivor 104, context unit)
Setup at SS                 +10 ps after the last       +9.9 ps (``u_cdf_update.take_hi`` to
                            repair                      ``entry_data[101]``); TT +146.9, FF +212.9 ps
Hold at FF                  +5 ps                       +8.6 ps; TT +16.5 ps, SS +29.4 ps
One-cycle loops             Met at SS and FF            adaptation +11.5 / +261.8 ps, write-through +107.8 /
                                                        +486.6 ps setup (SS / FF)
Port skew of ``clk``        40 ps (limit 50)            37.8 ps at SS, 0 of 653 port registers over
Clock slew                  At most 60 ps               87.8 ps at ``u_query_unit.accepted`` (1 of 7,938 pins)
Signal slew                 At most 320 ps              307 ps at SS
IR drop                     At most 3% per rail         2.65% VDD (18.5 mV), 2.60% VSS
SLVT                        At most 32% of cells        0.7% (423 of 63,912)
Layers                      M7 and below                M2 to M7, 0 nets above
DRC, routing                Clean                       0 deck markers judged, 0 router violations, 0 opens
Die area                    38,698 um2 (goal)           38,698.236 um2
FF model against arrival    Within 15 ps                Not met: 15.2 ps at ``dma_out_valid`` and
                                                        ``query_ready``; 4.2 to 11.1 ps at the other 442
Power on the workload, TT   Reported                    80.3 mW (macros 60.3 mW)
==========================  ==========================  ===================================================

After the whole run, a planted fault for the rename script was added to the configuration (``view_name_twice``: the
raw abstract names its macro twice), and ``signoff run signoff/rate_estimator_pipes4.toml --only faults`` on the same
build ended ``OPEN faults 7 of 8 items passed``: ``view_name_twice`` passed (``the command exited with 1 and printed
'VIEWS FAILED'``), the six own-check faults passed as in the whole run, and ``release_model`` stayed open.

The own checks: ``SCAN SHIFT PASSED: 16 chains, 7938 flops``, ``FOUR STATE PASSED: 1276 cycles from the end of reset
with known control outputs``, ``LOOP SLACK PASSED``, ``PLACED CELLS PASSED``, ``CHECK LAYOUT PASSED`` (``Core 151.47 x
244.08 um, aspect 1.611, utilization 57.6%``, ``SLVT cells 423 of 63912 (0.7%)``), and ``MODEL ARRIVAL FAILED: 2 of
444 outputs more than 15 ps from the earliest arrival (worst dma_out_valid +15.2 ps)``.

Worst setup at SS by unit on the final database, against release 1.0 (r22's final database), from
``find_timing_paths`` to the units' register D pins with both corners' parasitics and propagated clocks:

==================  ===========  ============
Unit                r23          r22 (1.0)
==================  ===========  ============
Cost pipes          +139.3 ps    +94.7 ps
Accumulator         +12.3 ps     +16.5 ps
Query unit          +63.9 ps     +84.2 ps
Update unit         +9.9 ps      +23.4 ps
==================  ===========  ============

Misses and their causes
-----------------------

Each is in ``signoff/pending`` with its figure. None calls for an RTL change.

* Clock slew, 87.8 ps at TT at ``u_query_unit.accepted``. The flop hangs on ``clknet_3_3_0_clk_regs``, the net of a
  third-level BUFx12 at (4.3, 23.4) um whose other loads are six leaf buffers 13 to 22 um south, and not on a leaf
  buffer's net. Every other clock pin is within the limit.
* The FF model at ``dma_out_valid`` and ``query_ready``, 15.2 ps after the earliest arrival against 15 ps. At
  ``dma_out_valid`` the register's QN drives an INVx1 (``u_copy_engine._11_``) that feeds six unit loads beside the port
  buffer (7 loads, 48 ps slew at FF), so the model's late arc and the earliest arrival lie further apart than on a
  port with a driver of its own, the case of ``commit_ready`` in the first edit of ECO 1 (r21). Because the clean
  check fails, sign-off's ``faults`` cannot see the ``release_model`` fault turn a pass into a fail.
* Setup at SS is +9.9 ps, 0.1 ps under the +10 ps kept after the last repair, and above 0. The worst paths run from the
  working macro ``u_cdf_work_lo`` into ``u_cdf_update.entry_data``: the macro's clock arrives at 376 ps at SS after the
  ECO round (BUFx4 ``u_cdf_work_lo_u_ram_clkbuf`` 137 ps into the SRAM clock pin), while the update unit's capturing
  flops are clocked at 334 ps, so the macro lags its capture flops by 42 ps instead of leading them. At the clock tree
  stage, with placement parasitics, the same pin read 313.7 ps against the macros' target of 301.3 ps and a
  register mean of 381.3 ps.
* ``record``: no figures are recorded for the derivative until its closure run.

Not run here: the release run of 2.0 (one ``make signoff`` for 1.0, ECO 1 and the derivative), and with it
``rebuilt`` and ``record`` of 1.0 and 1.1 after the shared files changed.
