The closure run
===============

Commit cb43e7b, on 2026-12-21, in a fresh clone with an empty build folder and an empty HOME, by ``make signoff``
(06:54 UTC on). Threads are pinned at 8. The run stopped twice in the first ECO stage and was resumed there from the
routed database, each time with the ECO scripts of a later commit copied into the clone: a35a27b (08:17) and 3840e9c
(09:00 to 10:21). Every stage before the ECO is that of cb43e7b, and its global routing equals r17's.

Stages
------

* Clock tree: the scan inputs below the hold margin fell from 2,920 to 238 against r14, with 3,863 hold buffers
  instead of 8,391 (``Hold endpoints below the margin: {SI pins} 238 {D pins} 742 {SE pins} 34 ports 40 {SRAM pins}
  785``).
* Global routing: the clock gate branches were balanced in three rounds, as in r17. Setup +1.0 ps at SS and hold
  +9.9 ps at FF after repair, no overflow.
* Detailed routing: 17,977 markers after the first pass and none at the end, in 43 minutes.
* ECO at its start, on extracted wires: setup -20.5 ps at SS (TNS -171.4 ps), hold -5.2 ps at FF. Every gate's branch
  lay within -12.2 and +15.5 ps of the trunk's mean of 377.4 ps at SS (r14: -36.1 to +69.5 ps). The worst paths ran
  from ``take_hi`` to the entry flops inside the update unit's branch, whose leaves differ by 75 ps. The clock
  advance moved two flops, a residual inside one branch::

      Clock of u_cdf_update.take_hi$_DFF_P_ moved from clknet_leaf_2_u_cdf_update.u_clock_gate.gated_clk to
        clknet_3_5_0_u_cdf_update.u_clock_gate.gated_clk, 31.2 um from its driver: about 46.5 ps earlier
      Clock of u_cdf_update.take_entry$_DFF_P_ moved from clknet_leaf_1_u_cdf_update.u_clock_gate.gated_clk to
        clknet_3_4_0_u_cdf_update.u_clock_gate.gated_clk, 30.1 um from its driver: about 39.8 ps earlier
      Launching flops advanced: 2 of 2

Failures in the ECO stage
-------------------------

The first attempt stopped in the ECO's detailed routing::

    [ERROR DRT-1231] Pin u_cost_accumulator.g_entry\[2\].g_angle\[3\].angle\[3\]$_DFF_P_/SE does not have access point

No cell near that flop had moved or been added. Its scan enable net had been changed by the repair, and its other
nets kept their wires. The second attempt (a35a27b) freed the five nets of that cell and ran ``detailed_route`` again
in the same session. It passed the first pass, but stayed at 1,078 markers (shorts of clock nets to VDD and VSS on M1
and M2, far from that cell) through all 64 passes, the same count at which the first attempt had stopped. A second
detailed routing in one session starts from the first one's partial state. The third attempt (3840e9c) frees, before
routing, the signal wires on every cell that a changed net reaches (5,131 nets, 639 of them changed, on 1,500 cells)
and runs a stage again in a new session if the router still stops on a pin. It routed with no violation in 27 minutes
(peak 25.8 GB), and the second ECO stage rerouted 77 nets with no violation.

After the first ECO stage, setup +9.3 ps at SS and hold +7.0 ps at FF. The second stage repaired the few hold
endpoints under its 5 ps margin. Final: setup +9.8 ps, hold +7.1 ps at FF.

Sign-off
--------

``SIGNOFF FAIL rate_estimator (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna,
rebuilt, levels``. ``lock`` is not applicable in a clone outside the project folder, and no ``[[rebuilt]]`` view was
listed at this commit. The only failure is the record of the figures, which moved from r16's:

* ``cell_area_um2 : 7541.7, recorded as 7874.4 (within 157)`` and ``wire_length_um : 6.6586e+05, recorded as
  6.4105e+05 (within 1.28e+04)``.

Passed, with the tools' lines:

* ``port_skew/func/SS/clk : 0.024999 ns (at most 0.05), u_commit_unit.commit_count[20]$_SDFFE_PN0P_/CLK at 0.406,
  mean 0.381; 0 of 655 port registers over``, 24.8 ps at TT and 24.4 ps at FF (r16: 69.4 ps, 6 over).
* ``setup/func/SS : 0.009779 ns (at least 0), u_cdf_work_lo.u_ram/rd_out[245] to u_cdf_update.entry_data[219]``; the
  worst path no longer starts at ``cost_ready``. TT +125.0 ps, FF +184.1 ps.
* ``hold/func/FF``: +7.1 ps; SS +15.7 ps, TT +15.5 ps, in both modes.
* ``slew/func/TT : 45.533 ps (at most 60), u_cdf_update.take_entry$_DFF_P_/CLK; 0 of 7176 pins over`` (clock slew).
* ``slew/func/SS : 0 pins over; worst place11578/A 0.2881 ns (at most 0.32)``.
* ``drop/VDD : 1.8197 %``, ``drop/VSS : 1.6039 %`` (at most 3).
* DRC: no judged marker on 80 of the die's 400 windows, 22,719 markers in 16 rules that stock blocks break too (not
  judged). Routing: 0 violations.
* ``mutants``: 30 of 30, and 19 of 20 on control logic. ``rtl``, ``equiv``, ``gatesim``, ``lvs``, ``crossings``,
  ``faults`` (6 of 6), ``bench`` (16 items) and ``coverage`` passed.
* Figures: 57,115 placed cells, 7,541.7 um2 of cells, 58.2% utilization, wire length 665,856 um, power 75.60 mW at TT
  on the workload (macros 59.96 mW), leakage 1.23 mW.

Own checks: ``SCAN SHIFT PASSED: 16 chains, 7176 flops``, ``FOUR STATE PASSED``, ``LOOP SLACK PASSED`` (adaptation
loop: setup +9.8 ps at SS, +294.1 ps at FF, hold +35.7 ps at SS, +13.3 ps at FF; context write-through: setup
+211.2 ps at SS, +542.8 ps at FF, hold +121.2 ps at SS, +61.1 ps at FF), ``PLACED CELLS PASSED`` and ``CHECK LAYOUT
PASSED`` (core 148.01 x 237.60 um, 0.4% SLVT).

Clock branches on the routed database
-------------------------------------

Mean latency of each branch at SS less the trunk's mean, from ``final.clock_branches.rpt`` (r18) and from the same
report made on r14's routed database:

===================================  =============  =============
Branch                               r14, routed    r18, final
===================================  =============  =============
Trunk mean at SS                     372.8 ps       377.7 ps
Update unit                          +69.5          +14.2
Copy engine, copy data               +62.8          +6.4
Copy engine, DMA buffers             +40.4          +4.6
Accumulator, control and pipeline    -30.4          +3.4
Cost pipe 2                          -36.1          -7.0
Cost pipe 0                          -10.6          -12.3
Cost pipe 1                          -7.7           -7.8
Context unit                         -12.9          -12.0
SRAM clocks (planned 80 ps early)    -49.7          -55.8
``cfg_clk`` flops                    +88.4          +83.6
===================================  =============  =============

``cfg_clk`` is timed with its 0 to 80 ps source latency, which the tree's delay at the root takes up, and is balanced
to ``clk`` at the crossing registers. The SRAM clocks stayed 50 to 56 ps ahead of the trunk, short of the planned
80 ps, because their columns were padded on the placement estimate.

Cells by class (``make check-cells``)
-------------------------------------

==========================  ======  ==========================================
Class                        Cells  Added by
==========================  ======  ==========================================
logic cells                  38438  synthesis, with clock gates and inverters
flops                         7176  synthesis, as scan flops from the floorplan
port buffers                   700  global placement (buffer_ports)
placement repair buffers      3726  timing-driven global placement
repair buffers and clones      394  resize, CTS, global route and ECO repair
clock tree cells              1723  CTS and clock balancing in global route
hold buffers                  4942  hold repair in CTS, global route and ECO
tie cells                       16  synthesis, one per load from CTS
total                        57115
==========================  ======  ==========================================

Against r16: 61,870 cells with 9,810 hold buffers.

Recorded figures
----------------

``signoff run signoff/rate_estimator.toml --record -j 4 --out build/signoff-record`` on the same database (10:35 to
11:00 UTC) wrote ``runs/signoff.csv`` and ended ``SIGNOFF PASS rate_estimator: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, record``. ``record`` is not judged in the run that records, ``lock`` is not
applicable in a clone outside the project folder, and no view was listed under ``[[rebuilt]]`` at this commit.

What followed
-------------

Setup at SS came out at +9.8 ps, under the 10 ps that the closure asks for after the last ECO. Repair had left the
worst path at its 10 ps margin on estimated wires, so df98a62 raises the ECO's setup margin to 15 ps, and r19 repeats
the run with it.
