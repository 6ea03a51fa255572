Two ECO rounds on the r14 routed database: timing closed, port skew open
=======================================================================

Commit e764d30, on 2026-12-21. As in r15, the ECO stage and everything after it were made again in the r14 clone on
r14's routed database, by ``make signoff`` (04:28 to 05:15 UTC, 46.9 minutes); the content stamps made only the
stages whose inputs had changed run again (the ECO, the new second ECO round, final, GDS, views and sign-off). The
figures below are those of the design as it stands at e764d30 and later commits, whose flow files are the same.

ECO, first round (``flow/eco.tcl``)
-----------------------------------

At its start, on extracted wires: setup -30.6 ps at SS (TNS -356.1 ps), hold -10.7 ps at FF. Its log::

    Clock of u_cdf_update.take_hi$_DFF_P_ moved from clknet_leaf_2_u_cdf_update.u_clock_gate.gated_clk to
      clknet_3_5_0_u_cdf_update.u_clock_gate.gated_clk, 31.1 um from its driver: about 44.4 ps earlier, with
      513.8 ps of input setup slack and 158.7 ps of hold slack before
    Launching flops advanced: 1 of 1
    [INFO RSZ-0038] Inserted 19 buffers in 24 nets.
    Buffer place11623 (BUFx2_ASAP7_75t_L) drives a pin at 320.0 ps: now BUFx4f_ASAP7_75t_L
    Buffers upsized for slew: 7
    [INFO RSZ-0051] Resized 77 instances: 1 up, 0 up match, 0 down, 76 VT
    [INFO RSZ-0032] Inserted 433 hold buffers.
    Wires destroyed on changed nets: 640

The incremental detailed routing took 23 minutes (peak 28.1 GB) and ended with no violation. Extracted again: setup
+8.9 ps at SS, hold +5.4 ps at FF.

ECO, second round (``flow/eco_hold.tcl``)
-----------------------------------------

Nothing was below its 5 ps hold margin on the first round's extracted wires, so it changed no cell and routed
nothing (``Wires destroyed on changed nets: 0``, ``No net changed, so nothing is routed again``).

Sign-off
--------

``SIGNOFF FAIL rate_estimator (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical;
open: record``. Of the failed checks, ``routing``, ``ir``, ``drc``, ``slack`` and ``electrical`` failed only through
pending rows with nothing left under them (removed in 60c49db); the one real miss is the port skew.

* ``setup/func/SS : 0.009965 ns (at least 0), cost_ready to u_cost_accumulator.cost_data[31]$_DFFE_PP_/D``; every
  setup item passed in both modes (TT +126.6 ps, FF +186.4 ps).
* ``hold/func/FF : 0.005394 ns (at least 0)``; every hold item passed in both modes (TT +14.1 ps, SS +21.2 ps).
* ``slew/func/SS : 0 pins over; worst place10350/A 0.2996 ns (at most 0.32)``; ``port_buffers : 0 ports meet logic
  with no buffer or pad between``.
* ``slew/func/TT : 35.583 ps (at most 60), u_cdf_update.take_hi$_DFF_P_/CLK; 0 of 7176 pins over`` (clock slew).
* ``port_skew/func/SS/clk : 0.069407 ns (at most 0.05), u_cdf_update.write_data[30]$_DFF_P_/CLK at 0.4489, mean
  0.3795; 6 of 655 port registers over``, and 63.0 ps at TT and 58.8 ps at FF. Open, in ``signoff/pending``.
* ``drop/VDD : 2.3556 % (at most 3)``, ``drop/VSS : 1.6039 % (at most 3)``.
* DRC: the kit's deck, 258 rules on 80 of the die's 400 windows, no judged marker; 22,524 markers in 16 rules that
  stock blocks break too are not judged. Routing: 0 violations, 0 opens, 0 shorts, nothing above M7.
* ``rtl``, ``equiv``, ``gatesim`` (24 items), ``lvs``, ``crossings``, ``structure``, ``faults`` (6 of 6) passed.
* Figures: 61,870 placed cells, 7,874 um2 of cells, 59.2% utilization of the core by cells and macros, wire length
  641,050 um, power 75.67 mW at TT on the workload (macros 59.96 mW), leakage 1.24 mW.

Own checks::

    SCAN SHIFT PASSED: 16 chains, 7176 flops
    FOUR STATE PASSED: 1276 cycles from the end of reset with known control outputs
    adaptation loop worst: setup SS 85.7 ps, hold SS 33.8 ps, setup FF 358.4 ps, hold FF 11.3 ps
    context write-through worst: setup SS 202.7 ps, hold SS 28.2 ps, setup FF 534.4 ps, hold FF 9.9 ps
    PLACED CELLS PASSED: placed cells 61870, +23.7% against the planned 50000 (allowed 37500 to 62500)
    Core 148.01 x 237.60 um, aspect 1.605, utilization 58.8%
    SLVT cells 275 of 61870 (0.4%)
    OWN CHECKS PASSED

The layout picture ``runs/layout.png`` is this run's GDS (``make layout-picture``).

The port skew
-------------

The six registers over the limit are the update unit's ``write_data[30]``, ``entry_data[2]``, ``entry_data[8]``,
``entry_data[33]``, ``adapt_hold[2]`` and ``adapt_down[2]``. They are port registers only because scan chains start
or end at them, and they sit under the update unit's clock gate, whose tree reaches its flops 40 to 75 ps after the
mean of the port registers: the gate's clock comes from a leaf buffer of the root tree whose stage, with its long
wire to the gate, takes 90 to 100 ps at SS, and four buffer levels follow the gate. Advancing them in the ECO (r15) brought their skew under the limit but left their clock pins at up to
88 ps of slew. The causes lie before routing: the scan stitching that puts chain ends on late-clocked flops, and the
tree builder's placement of that clock gate. Neither was changed in this session.

Recorded figures
----------------

With the pending file of 60c49db (the port skew row only), ``signoff run signoff/rate_estimator.toml --record`` on the
same database (05:16 to 05:26 UTC) gave::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rate_estimator (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna,
      rebuilt, levels, record

``runs/signoff.csv`` is that run's output, committed as written.
