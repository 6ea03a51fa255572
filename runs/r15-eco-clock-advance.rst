ECO with clock advance on the r14 routed database
=================================================

Commit 9f2b025, on 2026-12-21. The ECO stage and everything after it were made again in the r14 clone, on r14's
routed database (``9_route_detail``), by ``make signoff`` (03:37 to 04:28 UTC, 50.5 minutes). The clone had been
pulled from 2183a07 to 9f2b025, and the content stamps of its sources were first written from 2183a07's files, so
that make redid only the stages whose inputs had changed: the ECO, final, GDS, views and sign-off.

What changed in the ECO (9f2b025)
---------------------------------

Before any repair the ECO moves the clock pin of a flop onto the net above its leaf buffer, which takes that buffer's
delay off the flop's clock, where the flop's input keeps 10 ps of setup after the advance and its functional hold
paths lose at most 40 ps for the hold repair to pay back. The candidates were the flops that launch setup misses and
the port registers of ``clk`` clocked more than 40 ps after the port registers' mean. Repair of slew kept a 10%
margin below the limit. The ECO's log::

    Port registers of clk: 655, mean clock 376.3 ps at SS, 24 over 40.0 ps after it
    Clock of u_cdf_update.take_hi$_DFF_P_ moved from clknet_leaf_2_u_cdf_update.u_clock_gate.gated_clk to
      clknet_3_5_0_u_cdf_update.u_clock_gate.gated_clk: about 44.4 ps earlier, with 513.8 ps of input setup slack and
      158.7 ps of hold slack before
    Clock of u_cdf_update.entry_data[8]$_DFF_P_ stays: 38.9 ps of advance, 46.1 ps of input setup slack, 31.7 ps of
      hold slack
    Flops advanced: 24 of 25

Of the 24, 18 were DMA input flops of the copy engine, all hung on one net (``clknet_2_1__leaf_u_copy_engine.dma_clk``).
Repair then inserted 19 buffers for slew and 464 for hold, and 656 nets were rerouted. The incremental detailed
routing took about 35 minutes (2,657 markers after its first pass, none at the end), against about 10 in r14, because
of the rerouted clock nets.

Results
-------

After the ECO, extracted: setup +9.4 ps at SS (r14: -26.6 ps), hold -3.9 ps at FF on scan inputs.

``SIGNOFF FAIL rate_estimator (not signed off): 22 passed; failed: routing, ir, drc, electrical; open: slack,
clocks, record``. ``routing``, ``ir`` and ``drc`` failed only through pending rows with nothing under them. The own
checks all passed (adaptation loop hold at FF +2.8 ps, setup at SS +85.9 ps).

* Setup: every setup item passed in both modes.
* ``hold/func/FF : -0.003852 ns (at least 0), u_cdf_update.write_data[0]$_DFF_P_/QN to
  u_cdf_update.write_data[1]$_DFF_P_/SI; 6 of 16564 endpoints miss, by 0.01681 ns in all``. All six are scan inputs
  that the hold repair had taken to +10 ps on its estimate of the wires of the cells it added.
* ``slew/func/TT : 84.361 ps (at most 60), u_cdf_update.write_data[30]$_DFF_P_/CLK; 20 of 7176 pins over``. Read
  from the final database at SS, the pins over 55 ps were the clock pins of the advanced port registers (63.2 to
  87.6 ps); ``take_hi``'s was 43.8 ps. The upper nets of the trees are long, and a flop hung on one far from its
  driver gets a slow edge.
* ``port_skew/func/SS/clk : 0.086825 ns (at most 0.05), u_cdf_update.entry_data[8]$_DFF_P_/CLK at 0.4667, mean
  0.3799; 1 of 655 port registers over``: the one register not advanced came later still, since its leaf hangs from
  an upper net that had taken new loads.
* ``slew/func/SS : 2 pins over; worst place11622/A 0.3291 ns (at most 0.32), _49_/B 0.3268 ns``: unchanged from r14.
  Both pins are on one net (``net11623``) behind a BUFx2 (``place11623``) that repair left alone despite the margin.

Diagnosis and the next change (e764d30)
---------------------------------------

The advance fixed setup, but advancing port registers cost more in clock slew than it gained in skew. So the ECO now
advances only the flops that launch setup misses, and only where the flop lies within 40 um of the upper net's driver
(``take_hi``: 31.1 um). After repair, any buffer that drives a pin above 90% of the slew limit is upsized by two steps
(on r14's routed database this names ``place11623`` at 329.2 ps and six others). A second ECO stage (``make
eco-hold``, ``flow/eco_hold.tcl``) repairs hold to a 5 ps margin on the first round's extracted wires and reroutes
only the nets that it changes, so that the cells which the first round added are timed on extracted wires.
