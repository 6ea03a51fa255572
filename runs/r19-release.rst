Release 1.0: a clean checkout through GDS, the whole sign-off and the release run
=================================================================================

The layout was built from a fresh clone of commit df98a62 with an empty build folder and an empty HOME, by ``make
route-global`` (09:35 to 09:54 UTC) and ``make views`` (09:55 to 11:23 UTC), with threads pinned at 8. df98a62 holds
every flow file of the release. The sign-off then ran in a fresh clone of the release commit d947245 at the project's
place beside the locked limits, with its ``build`` linked to that layout: ``make signoff`` (11:26 to 11:40 UTC),
whose content stamps found every stage up to date and ran ``signoff run signoff/rate_estimator.toml`` whole and the own
checks, and beside it ``signoff run signoff/rate_estimator.toml --release --out build/signoff-release``. d947245
differs from df98a62 only in the recorded figures of r18, the committed views of this layout, their ``[[rebuilt]]``
rows, the planned cell count of the own check, records and documents.

Two ``make views`` ran in the layout clone by mistake. The second started at 10:42, when the first had finished
detailed routing, so both extracted the routed database and started the ECO at the same time. The system killed the
first one's ECO for memory at 10:49 (``Out of memory: Killed process 26864 (openroad.bin)``), and that make stopped.
The second ran every later stage alone. The two extractions wrote the same SPEF of the same routed database, and the
ECO stage's log holds lines of both sessions.

Stages
------

* Synthesis to global routing: the same as r17 and r18 to the figure (setup +1.0 ps at SS and hold +9.9 ps at FF at
  global routing, 56,818 cells).
* Detailed routing: 17,977 markers after the first pass, none at the end, in 47 minutes.
* ECO, first stage: at its start setup -20.5 ps at SS and hold -5.2 ps at FF, as in r18. The clock advance moved
  ``take_hi`` and ``take_entry`` of the update unit (``Launching flops advanced: 2 of 2``). Repair resized 49 cells
  (3 up, 46 to SLVT) and inserted 275 hold buffers, to the new setup margin of 15 ps. ``Wires destroyed: 5502 nets,
  693 of them changed, on 1708 cells``, routed again with no violation in one session.
* ECO, second stage: nothing under its hold margin (``No net changed, so nothing is routed again``).
* Final: setup +19.6 ps at SS, hold +6.7 ps at FF, 57,115 cells, 0.5% SLVT.

Sign-off
--------

``make signoff`` ended ``MAKE SIGNOFF DONE: SIGNOFF PASS rate_estimator: 31 passed; not applicable: frozen, antenna,
levels, own checks passed``. The release run ended ``SIGNOFF PASS rate_estimator: 31 passed; not applicable: frozen,
antenna, levels`` (11:26 to 11:39 UTC), with ``"release": true`` in its report and nothing left out. ``frozen`` has
no ECO configuration to judge, the kit has no antenna rules, and the block holds no hardened partition, so those
three have nothing to judge. Both runs give the same figures. From the release run:

* ``lock``: ``0 of 1 locked files are missing or changed``. ``rebuilt``: ``views/rate_estimator.lef ... equals
  build/flow/views/rate_estimator.lef``, and ``0 entries differ`` for both timing models.
* ``record``: every figure within its tolerance of ``runs/signoff.csv`` (r18), for example ``setup_slack_ns``
  19.6 ps against 9.8 ps recorded (within 20 ps) and ``cell_area_um2`` 7,541.7 against 7,541.7.
* ``setup/func/SS : 0.019561 ns (at least 0), u_cost_accumulator.read_entry[0]$_SDFFE_PN0P_/QN to
  u_cost_accumulator.cost_data[97]$_DFFE_PP_/D``. TT and FF as in the table below.
* ``hold/func/FF : 0.006732 ns (at least 0), u_cdf_update.entry_data[205]$_DFF_P_/QN to
  u_cdf_update.write_data[205]$_DFF_P_/D``.
* ``port_skew/func/SS/clk : 0.024724 ns (at most 0.05), u_commit_unit.commit_count[20]$_SDFFE_PN0P_/CLK at 0.4059,
  mean 0.3812; 0 of 655 port registers over``.
* ``slew/func/TT : 46.262 ps (at most 60), u_cdf_update.take_entry$_DFF_P_/CLK`` (clock),
  ``slew/func/SS : 0 pins over; worst place11578/A 0.2885 ns (at most 0.32)``.
* ``drop/VDD : 1.8197 %``, ``drop/VSS : 1.6039 %`` (at most 3), on the assumed bump array.
* ``routing``: 0 violations, 0 opens, 0 shorts, no net above M7. ``drc``: no judged marker on 80 of the die's 400
  windows; 22,641 markers in 16 rules that stock blocks break too are not judged.
* ``mutants``: 30 of 30, and 19 of 20 on control logic (the context unit's reset-term survivor).
* ``faults``: all six planted faults fail their own check (``FOUR STATE FAILED``, ``PLACED CELLS FAILED``,
  ``SCAN SHIFT FAILED``, ``LOOP SLACK FAILED``, ``more than 32%``, ``need flat timing across the levels``).

Own checks in ``make signoff``::

    SCAN SHIFT PASSED: 16 chains, 7176 flops
    FOUR STATE PASSED: 1276 cycles from the end of reset with known control outputs
    adaptation loop worst: setup SS 30.3 ps, hold SS 35.7 ps, setup FF 299.2 ps, hold FF 13.0 ps
    context write-through worst: setup SS 211.2 ps, hold SS 121.2 ps, setup FF 542.8 ps, hold FF 61.1 ps
    PLACED CELLS PASSED: placed cells 57115, +0.2% against the planned 57000 (allowed 42750 to 71250)
    CHECK LAYOUT PASSED

=================================  ==============  ==============
Figure                             r18             r19
=================================  ==============  ==============
Setup at SS (ps)                   +9.8            +19.6
Setup at TT and FF (ps)            +125.0, +184.1  +141.5, +189.3
Hold at FF (ps)                    +7.1            +6.7
Hold at TT and SS (ps)             +15.5, +15.7    +15.5, +16.7
Port skew of clk at SS (ps)        25.0            24.7
Clock slew at TT (ps)              45.5            46.3
Placed cells                       57,115          57,115
Cell area (um2)                    7,541.7         7,541.7
Wire length (um)                   665,856         665,859
Power at TT on the workload (mW)   75.60           75.60
=================================  ==============  ==============

Not run here: the SRAMs have typical-only timing views, so every figure on a path through a macro is an estimate,
and the IR drop rests on an assumed bump array.

Clock branches on the final database
------------------------------------

Mean latency of each branch at SS less the trunk's mean (377.7 ps), from ``final.clock_branches.rpt``: update unit
+14.7 ps, copy data +6.5 ps, DMA buffers +4.6 ps, accumulator control +3.4 ps, cost pipes -12.4, -7.6 and -6.7 ps,
context unit -12.0 ps, the 21 accumulator entry gates -2.6 to +20.3 ps, SRAM clocks -55.7 ps.
