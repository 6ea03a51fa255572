A clean checkout through GDS and the whole sign-off
===================================================

Commit 2183a07, on 2026-12-21. A fresh clone with an empty build folder and an empty HOME: ``make route-global``
(01:26 to 01:49 UTC, 22.5 minutes), then ``make signoff`` in the same clone (01:49 to 03:10 UTC, 80.4 minutes), which
made detailed routing, the ECO stage, the final database, the GDS and the hand-off views, ran ``signoff run
signoff/rate_estimator.toml`` whole and then the own checks. Threads are pinned at 8. The clone was not touched
between the two commands.

Stages
------

* Synthesis: 45,614 logic cells, 4,325 buffers and ties, 7,176 flops and nine macros.
* Clock tree: three flops over 40 um from their leaf buffers were moved to nearer leaves of their trees::

      Clock pin of u_cdf_update.adapt_hold\[0\]$_DFF_P_ moved from clknet_leaf_56_... (57.9 um) to clknet_leaf_55_... (9.7 um)
      Clock pin of u_cdf_update.adapt_hold\[2\]$_DFF_P_ moved from clknet_leaf_56_... (57.9 um) to clknet_leaf_55_... (9.9 um)
      Clock pin of u_cdf_update.take_hi$_DFF_P_ moved from clknet_leaf_10_... (73.6 um) to clknet_leaf_2_... (30.5 um)

* Global routing: no overflow on any layer (26.5% of the resources used), setup +0.9 ps at SS and +161.4 ps at FF,
  hold +9.8 ps at FF, all by the flow's timing with global-route parasitics.
* Detailed routing: 17,913 markers after the first pass, 2,645 after the second, none at the end, in 37 minutes with
  a peak of 24.6 GB. The six M4 spacing markers that r11 left where stacked CDF macros met (2.16 um gap of 71c9897)
  are gone.
* ECO stage, on extracted wires. At its start, setup -30.6 ps at SS (TNS -356.1 ps) and hold -10.7 ps at FF. Repair
  inserted 11 buffers for 15 slew misses, resized 49 cells and cloned one for setup (to +10.2 ps by its own
  estimate), and inserted 432 hold buffers (to +10.0 ps). The wires of 559 changed nets were rerouted with no
  violation. Extracted again, setup read -26.6 ps at SS (TNS -363.6 ps) and hold +5.7 ps at FF: the gain that the
  setup repair counted did not survive rerouting and extraction (the tool warned ``EST-0027 no estimated
  parasitics. Using wire load models`` for the nets that it changed).
* Final: 61,861 cells (45,950 logic, 15,895 buffers), 7,873 um2 of cells, 58.8% utilization, 0.4% SLVT.

Sign-off
--------

``SIGNOFF FAIL rate_estimator (not signed off): 21 passed; failed: routing, ir, drc, slack, clocks, electrical,
faults; open: record``. The own checks all passed (``OWN CHECKS PASSED``).

Closed by this run, each with the tool's line:

* ``ir``: ``drop/VDD : 2.3526 % (at most 3)``, ``drop/VSS : 1.6039 % (at most 3)`` (r11: 7.4% and 16.4%). The rebuilt
  grid of 71c9897 holds.
* ``drc``: the kit's deck ran 258 rules on 80 of the die's 400 windows with no judged marker (r11: 37 M6.W.2 and 12
  V7.M7.EN.1); 22,529 markers lie in 16 rules that stock blocks break too and are not judged.
* ``routing``: ``rules : 0 violations``, 0 opens, 0 shorts, no net above M7.
* ``rtl`` passed all items, with ``equiv``, ``gatesim`` (24 items), ``lvs``, ``crossings`` and ``structure``.
* ``slack`` hold: ``hold/func/FF : 0.005671 ns``, every hold item passed in both modes.
* ``clocks`` slew: ``slew/func/TT : 29.575 ps (at most 60)`` (r11: 64.5 ps).
* ``electrical`` port buffers: ``port_buffers : 0 ports meet logic with no buffer or pad between``.
* Power 75.68 mW on the workload run at TT.

Failed:

* ``slack``: ``setup/func/SS : -0.026581 ns (at least 0), u_cdf_update.take_hi$_DFF_P_/QN to
  u_cdf_update.entry_data[148]$_DFF_P_/D; 30 of 16564 endpoints miss, by 0.3636 ns in all``. Every one of the 30
  paths starts at ``take_hi``, whose clock comes at 481.4 ps against 410.8 ps at the entry flop, through a
  select that fans out to 24 gates (``place11703``) and two weak AOI221 gates with 156 to 205 ps of output slew
  (``_79_``, ``_81_``). ``take_hi`` has 513.8 ps of setup slack at its input and 158.7 ps of hold slack on its
  functional paths.
* ``clocks``: ``port_skew/func/SS/clk : 0.071932 ns (at most 0.05), u_cdf_update.write_data[30]$_DFF_P_/CLK at
  0.4527, mean 0.3808; 6 of 655 port registers over``, and the same six at TT and FF. All six sit under the update
  unit's clock gate, whose tree reaches its flops 40 to 75 ps after the mean of the port registers; they are port
  registers because the scan chains start or end at them.
* ``electrical``: ``slew/func/SS : 2 pins over; worst place11622/A 0.3292 ns (at most 0.32), _49_/B 0.327 ns``.
  Repair had left both just under the limit on its estimate.
* ``faults``: ``error halve_cells: the fault's build failed ... [ERROR ODB-0372] Attempt to disconnect iterm
  input12943/A of dont_touch net axil_araddr[3]``: the project's fault script could not remove cells on the port nets
  that the flow marks dont_touch since 71c9897. Fixed in the script (it clears dont_touch first); on a copy of this
  final database it then removed 30,930 cells.
* ``routing``, ``ir``, ``drc``, ``slack`` (hold), ``clocks`` (slew) and ``electrical`` (port buffers) failed only
  through their pending rows, which had nothing left under them, so the rows are removed.
* ``record`` is open: no row yet in ``runs/signoff.csv``.

Own checks on the final database::

    SCAN SHIFT PASSED: 16 chains, 7176 flops
    FOUR STATE PASSED: 1276 cycles from the end of reset with known control outputs
    adaptation loop worst: setup SS 77.5 ps, hold SS 34.0 ps, setup FF 343.5 ps, hold FF 11.2 ps
    context write-through worst: setup SS 203.3 ps, hold SS 27.4 ps, setup FF 534.2 ps, hold FF 9.8 ps
    PLACED CELLS PASSED: placed cells 61861, +23.7% against the planned 50000 (allowed 37500 to 62500)
    Core 148.01 x 237.60 um, aspect 1.605, utilization 58.8%
    SLVT cells 236 of 61861 (0.4%)
    CHECK LAYOUT PASSED
