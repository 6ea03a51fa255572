Release 1.1: one make signoff from a clean checkout for both releases
=====================================================================

A fresh clone of the release commit 5d2df36 at the project's place beside the locked limits, with ``build`` linked to
an empty folder and an empty HOME, ran ``make signoff`` once, from 18:28 to 21:15:53 UTC (2 h 47 min 49 s, ``real 167m49.160s``), with threads
pinned at 8. That one make built the 1.0 database, signed it off with ``signoff/rate_estimator.toml`` and ran the own
checks on it, then built ECO 1 on it, signed that off with ``signoff/rate_estimator_eco1.toml`` and ran the own checks
and the model check on it. Beside it, once the ECO's sign-off had ended, ``signoff run
signoff/rate_estimator_eco1.toml --release --out build/signoff-release-eco1`` ran on the same database.

The commits after 5d2df36 change only documents (the design review's E1 row and the specification's paragraph on
the surviving mutants), run records and the README. The build reads none of them, and sign-off's design check only
requires the specification to exist.

Stages
------

==================================  ===============  ===========
Stage                               Time (UTC)       Minutes
==================================  ===============  ===========
Synthesis to global routing         18:28 to 18:45   17
Detailed routing                    18:45 to 19:25   40
Release ECO, both rounds            19:25 to 20:07   42
Final, GDS and views of 1.0         20:07 to 20:12   5
Sign-off and own checks of 1.0      20:12 to 20:27   15
ECO 1 synthesis and edit            20:25 to 20:54   29
ECO 1 final, GDS and views          20:54 to 21:01   7
Sign-off and own checks of ECO 1    21:01 to 21:16   15
==================================  ===============  ===========

The 1.0 stages gave the figures of r19 to the last digit (setup +19.561 ps at SS, hold +6.732 ps at FF, 57,115 cells,
75.595 mW). ECO 1 repeated r21: the same ten ports, ``Wires destroyed: 250 nets, 40 of them changed, on
131 cells``, ``Routing violations: 0``, ``After the edit: setup 19.5 ps at SS, hold 6.7 ps at FF with the test
inputs free`` and ``No repair round: every path meets the targets``. The model check's table equals r21's, and the
built FF model equals the committed one byte for byte.

Sign-off
--------

Release 1.0: ``SIGNOFF PASS rate_estimator: 31 passed; not applicable: frozen, antenna, levels``, own checks passed.
``lock``: ``2 of 2 items passed``. ``record`` within tolerance of the figures recorded from r18.

ECO 1: ``SIGNOFF PASS rate_estimator_eco1: 32 passed; not applicable: antenna, levels``, own checks and
``MODEL ARRIVAL PASSED: 444 outputs within 15 ps`` passed. ``lock`` passed and ``record`` was within tolerance of the
figures recorded from r21.

``make signoff`` ended::

    MAKE SIGNOFF DONE: SIGNOFF PASS rate_estimator: 31 passed; not applicable: frozen, antenna, levels, own checks
    passed; SIGNOFF PASS rate_estimator_eco1: 32 passed; not applicable: antenna, levels, own checks passed

The release run of the ECO configuration (21:12 to 21:22 UTC, beside the ECO's own checks) ended ``SIGNOFF PASS
rate_estimator_eco1: 32 passed; not applicable: antenna, levels``, with ``"release": true`` and nothing left out in its
report, and the same figures as ``make signoff``.

Figures of ECO 1 from its sign-off:

==========================  ====================  ====================
Figure                      Release 1.0           ECO 1
==========================  ====================  ====================
Setup at SS                 +19.561 ps            +19.456 ps
Setup at TT, FF             +149.3, +199.7 ps     +148.5, +199.0 ps
Output setup at TT          +141.5 ps             +277.1 ps
Hold at FF                  +6.732 ps             +6.730 ps
Output hold at FF           +18.9 ps              +10.1 ps
Hold at TT, SS              +15.5, +16.7 ps       +15.4, +15.9 ps
Port skew of clk at SS      24.7 ps (655 regs)    24.8 ps (654 regs)
Clock slew at TT            46.262 ps             46.264 ps
Placed cells                57,115                57,117
Wire length                 665,859 um            666,126 um
Power at TT                 75.595 mW             75.596 mW
IR drop VDD, VSS            1.82%, 1.60%          1.82%, 1.60%
Cells added, removed        not applicable        12, 10 (none moved)
Nets rerouted               not applicable        354
==========================  ====================  ====================

Output setup at TT rose because ``dma_out_valid`` no longer starts at the reset leaf, and output hold at FF fell
because the AND gate left the path of ``axil_awready``. Both stay far inside their targets.

Mutants
-------

The tool's draw caught 30 of 30 on all logic and 18 of 20 on control logic in both configurations in this run
(r19: 19 of 20 on the 1.0 RTL). The second survivor is the copy engine's refresh select, which the tool could not prove
equivalent within its time limit while the run shared the machine. ``make prove-refresh-select`` proves that it
changes no output, on the copy of ECO 1, whose copy engine and commit unit logic around that select is the same as in
1.0.

Not run
-------

``make eco1-corners`` and ``make prove-refresh-select`` are not part of ``make signoff``. Their figures come from r21
and from the proof's own run. The antenna check has no rules in the kit, and ``levels`` has no hardened block to judge.
