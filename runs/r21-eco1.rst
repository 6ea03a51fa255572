ECO 1 on the release database
=============================

ECO 1 drives each of the ten ready and valid outputs from one register (specification, ECO 1). It ran three times
on the final database of r19, the release 1.0 layout, in a working tree with ``START_DIR`` pointing at that
database: the edit (``eco/eco1/edit.tcl``), extraction, and the final stage (``eco/eco1/final.tcl``), each at 8
threads. The third edit is the one committed, and its database was signed off with
``signoff run signoff/rate_estimator_eco1.toml --record`` in a copy of commit f79f049 plus the third edit's rule,
the files of 5d2df36.

Edits
-----

The first edit handed each removed gate's loads to the net on the register's side of the gate. It added 12 cells,
removed 10, destroyed the wires of 250 nets (``Wires destroyed: 250 nets, 38 of them changed, on 129 cells``), and
routed them again in 30 minutes (``Routing violations: 0``). Setup and hold were as released (+19.5 ps at SS, +6.7 ps
at FF), and sign-off passed every check that it ran (``equiv``, ``rtl``, ``gatesim``, ``slack``, ``electrical``,
``sdc``). The new model check failed at one output, ``MODEL ARRIVAL FAILED: 1 of 444 outputs more than 15 ps from the
earliest arrival (worst commit_ready +15.9 ps)``. The gate of ``commit_ready`` was fed by a buffer (``place12201``)
that also drives 18 loads of the commit unit, and the early and late arrivals of a port on that net lie further
apart.

The second edit connected every port ahead of all buffers, on the register's output inverter. That left
``axil_awready`` without the hold buffer that had fed its gate alone, and hold at FF fell to +3.5 ps at that port
(``After the edit: setup 19.4 ps at SS, hold 3.5 ps at FF``), which started the repair round. It was stopped there.

The third edit goes back through a buffer only when the buffer also drives other loads. ``commit_ready`` and
``dma_out_valid`` now hang on their inverter's output, and the five AXI4-Lite ports keep their hold buffers::

    Port commit_ready: _1234_ removed, _22994_ drives its loads
    Port dma_out_valid: _1222_ removed, _26640_ drives its loads
    Port axil_awready: _1230_ removed, net14620 drives its loads
    After the edit: setup 19.5 ps at SS, hold 6.7 ps at FF with the test inputs free
    No repair round: every path meets the targets

Timing before and after
-----------------------

``make eco1-corners`` (``eco/eco1/corners.tcl``, the flow's own timing without on-chip variation) on the release
database and on the ECO's, worst slack of each mode and corner:

==========  ======  =====  ==========  ==========
Mode        Corner  Check  Release     ECO 1
==========  ======  =====  ==========  ==========
func        SS      setup  +19.6 ps    +19.5 ps
func        TT      setup  +141.4 ps   +148.6 ps
func        FF      setup  +189.3 ps   +198.9 ps
func        SS      hold   +16.1 ps    +15.9 ps
func        TT      hold   +15.5 ps    +15.4 ps
func        FF      hold   +6.7 ps     +6.7 ps
scan_shift  FF      hold   +10.1 ps    +9.7 ps
==========  ======  =====  ==========  ==========

Most of the endpoints that moved by more than 1 ps are the ten ports and their registers. Without the gate, ``cost_valid``
gained 253 ps of setup slack at SS and 184 ps at FF, and ``axil_arready`` no longer starts at the reset leaf. The ports lost hold slack with the gate, ``commit_ready`` from +80.0 to +50.0 ps and ``axil_awready``
from +22.3 to +10.1 ps at FF. The new path from the core's middle reset stage to the five core registers took 44 ps of
setup from ``u_cfg_reset.reset_n[0]`` (1,850 ps left), and 36 ps from some of the copy engine's ``hold_data``
registers near the new wires (350 ps left). Every worst path stayed where it was: setup at SS ends at
``u_cost_accumulator.cost_data[97]``, hold at FF at ``u_cdf_update.write_data[205]``. In scan shift OpenSTA no longer
times ``cost_valid`` (1,909 endpoints against 1,910), because its only register is now behind the accumulator's
clock gate, whose SE pin the mode holds at 1. Sign-off times it.

Model against arrival
---------------------

``make check-model-arrival`` on the ECO's database and FF model: ``MODEL ARRIVAL PASSED: 444 outputs within 15 ps``.
The model lies 4.0 to 11.9 ps after the earliest arrival (``cost_valid`` +11.6 ps, ``dma_out_valid`` +11.9 ps,
``cost_data`` up to +11.5 ps). The same check on the release database and views of 1.0 gave ``MODEL ARRIVAL FAILED:
359 of 444 outputs more than 15 ps from the earliest arrival (worst cost_valid +189.8 ps)``. With the release's
database and a model written with the port loads taken off first, only the ten ports failed, so the other 349 misses
came from the load counted twice.

Sign-off
--------

``SIGNOFF PASS rate_estimator_eco1: 30 passed; not applicable: lock, antenna, levels, record``. ``lock`` had no
locked folder beside the working tree, and ``record`` wrote the figures to ``runs/signoff.csv`` as asked.

* ``frozen``: pins, pin order, outline, placement and clock tree ``0 changes``, ``0 frozen.except names that match no
  change``. Goals: ``cells_added : 12 (at most 12)``, ``cells_removed : 10 (at most 10)``, ``cells_moved : 0 (at most
  0)``, ``nets_rerouted : 354 (at most 1000)``.
* ``equiv``: ``7176 of 7176 registers' next states proved equal to the synthesised netlist``. ``rtl``: ``7186 of 7186
  registers' next states proved equal to the RTL``, the patched copy.
* ``hold/func/FF : 0.00673 ns``, ``setup/func/SS : 0.019456 ns``, ``output_hold/func/FF : 0.01012 ns ...
  axil_awready``.
* ``port_skew/func/SS/clk : 0.024824 ns (at most 0.05) ... 0 of 654 port registers over``. The reset leaf is no
  longer a port register.
* ``slew/func/TT : 46.264 ps``, ``drop/VDD : 1.8197 %``, ``drop/VSS : 1.6039 %``, routing 0 violations, DRC no judged
  marker.
* ``mutants``: 30 of 30, and 19 of 20 on control logic with one set aside. The CI run of the same RTL counts 18 of 20,
  with the copy engine's refresh select as a second survivor, which ``make prove-refresh-select`` shows to change no
  output.
* ``faults``: all seven, including ``release_model`` (the 1.0 model planted as the ECO's: ``MODEL ARRIVAL FAILED``).
* ``rebuilt``: ``views_eco1/rate_estimator.lef : equals build/eco1/views/rate_estimator.lef``, and ``0 entries differ``
  for both models.

The own checks on the ECO database passed (``make eco1-own-checks``): scan shift through 16 chains of 7,176 flops with
the lengths and polarities of release 1.0, four-state on the patched RTL, loop slack, placed cells (57,117), layout,
and the model check.

Not run here: the build of the release database itself (r19's was used), and the release run of the ECO
configuration. Both are in the release run of 1.1.
