Clock gate branches balanced at global routing, and scan chains ordered by branch
=================================================================================

Commit cb43e7b (flow files as in that commit), on 2026-12-21. The run started in a clone with the synthesis,
floorplan and power stages of r14 copied in (their inputs are the same), and ran ``make route-global`` from global
placement on (06:35 to 07:00 UTC). It was stopped after global routing, because the clean-checkout run r18 repeats it
with the same commit and thread count.

Cause
-----

In r14 and r16 the update unit's branch reached its flops 67 ps after the ungated registers at SS, which put its six
scan-chain ends over the port skew limit and made ``take_hi`` launch every setup miss of r14. The branch reports of
this session (``flow/clock_branches.tcl``, run on the r14 databases) show where it came from:

* The tree builder's own estimate put every gate's branch within 36 ps of the trunk at the clock tree stage (update
  unit 399.1 ps against a trunk of 407.7 ps at SS).
* On the routed wires the update unit's branch came 69.5 ps after the trunk, the copy engine's 62.8 ps and the DMA
  buffers' 40.4 ps, while the accumulator's first gate and the third cost pipe's came 30 to 36 ps early.
* All three late branches hang below ``clkbuf_leaf_5_clk`` in the channel. The net that feeds it from
  ``clkbuf_1_1__f_clk``, west of the query macro column, was routed 139 um long for a bounding box of 82 um, round
  the column's north end, and the leaf buffer took 102.7 ps at SS instead of the 54.0 ps estimated. The update
  unit's gate hung 58 um further south on that leaf net.
* A calibrated wire model did not reproduce it (a clock wire of 45 ohm and 0.2 fF per um moved every branch alike),
  while global-route parasitics showed the same pattern at about 70% of its size (update unit +48.8 ps, copy engine
  +40.1 ps, DMA buffers +20.6 ps), since global routing sees the detour.

A second cause sat in the scan chains. The chains were cut by column with no regard to the clock branch, so 3,213 of
the 7,160 shift links joined two branches, and at the clock tree stage those links carried 4,390 hold buffers against
135 on the links within a branch (the clock tree stage of r14, and of a first r17 attempt without the fix below, both
reported ``{SI pins} 2920`` among the hold endpoints).

Fix
---

* ``flow/route_global.tcl`` balances every clock gate's branch to the trunk on global-route parasitics before any
  repair (``balance_clock_branches`` in ``flow/clock_balance.tcl``): a late gate is fed by its own BUFx12 from a net
  higher up the tree, an early gate gets BUFx4 delay buffers in front of its clock pin, and the new wires are routed
  before the next round, until every branch lies within 15 ps.
* ``flow/place_global.tcl`` orders each chain branch by branch and puts the nearest unused ungated trunk flop at both
  ends of each chain.

A first attempt stopped after the balancing, at ``repair_design``, with ``[ERROR EST-0104] inconsistent parasitics
state``: the database edits had marked nets that the global-route estimate does not clear. A placement estimate ahead
of each global-route estimate clears them (``refresh_parasitics``), and a test session on the r17 clock tree database
then repaired without the error. The balancing log of the run that followed::

    Round 1: u_cdf_update.u_clock_gate.u_icg 489.8 ps at SS, +59.8 ps from the trunk, 0 delay buffers
    Round 1: u_cdf_update.u_clock_gate.u_icg fed by clock_balance_feed_3 from clknet_1_1__leaf_clk
    Round 1: u_copy_engine.u_copy_clock_gate.u_icg fed by clock_balance_feed_5 from clknet_1_1__leaf_clk
    Round 1: u_cost_accumulator.u_clock_gate.u_icg 401.0 ps at SS, -29.0 ps from the trunk, 0 delay buffers
    Round 2: u_copy_engine.u_dma_clock_gate.u_icg 398.3 ps at SS, -31.7 ps from the trunk, 0 delay buffers
    Round 3: every clock gate's branch lies within 15 ps of the trunk

Before and after
----------------

Mean latency of each branch at SS on global-route parasitics, less the trunk's mean (430.0 ps), from
``8_route_global.clock_branches_tree.rpt`` and ``8_route_global.clock_branches_balanced.rpt``:

===================================  ==============  =============
Branch                               Tree            Balanced
===================================  ==============  =============
Update unit                          +59.8           +9.8
Copy engine, copy data               +38.3           -6.8
Copy engine, DMA buffers             +16.3           -4.4
Accumulator, control and pipeline    -29.0           -2.8
Cost pipe 2                          -25.9           +0.3
Cost pipe 0                          -9.3            -11.3
Cost pipe 1                          -2.7            -4.7
Context unit                         -9.0            -9.6
Accumulator, 21 entry gates (range)  -15.9 to +12.9  -9.2 to +12.3
===================================  ==============  =============

============================================  =============  ==========
Clock tree stage (placement parasitics)       r14            r17
============================================  =============  ==========
Hold endpoints below the margin, SI pins      2,920          238
Hold endpoints, D / SE / ports / SRAM pins    726/34/40/776  742/34/40/785
Hold buffers inserted                         8,391          3,863
============================================  =============  ==========

============================================  =============  ==========
Global routing stage                          r14            r17
============================================  =============  ==========
Placed cells                                  61,417         56,818
Hold buffers in the database                  not counted    4,667
Setup WNS at SS, after repair                 see r14        +1.0 ps
Hold WNS at FF, after repair                  see r14        +9.9 ps
============================================  =============  ==========

Not judged here: the routed and extracted figures, and the sign-off, which come from r18.
