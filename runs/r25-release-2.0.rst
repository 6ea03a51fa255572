Release 2.0: one make signoff from a clean checkout for all three configurations
================================================================================

The release run of release 2.0, r25. A fresh clone of the release commit 297e64a at the project's place beside the
locked limits, with ``build`` linked to an empty folder and an empty HOME (``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set), ran ``make signoff`` once, from 07:09:42 to 12:42:17 UTC on
2026-12-22 (``real 332m34.972s``, ``user 2209m57.613s``), with OpenROAD pinned at 8 threads in each of its two
builds. One build made release 1.0, signed it off with ``signoff/rate_estimator.toml`` and ran its own checks, then
made ECO 1 on its database, signed that off with ``signoff/rate_estimator_eco1.toml`` and ran its own checks and the
model check. The other made the four-pipe derivative, signed it off with ``signoff/rate_estimator_pipes4.toml`` and
ran its own checks and the model check. Every session that routes in detail (detailed routing, each ECO attempt, ECO
1's edit and final) and every whole sign-off run held one lock (``build/heavy.lock``), so at most one of them ran at a
time; the rest of the two builds ran side by side. Two builds of 8 threads each on 15 cores oversubscribe the machine
by one thread while both compute.

``signoff run signoff/rate_estimator_pipes4.toml --release --out build/signoff-release-pipes4`` ran on the same
database, in the same clone and environment, from 14:09:02 to 14:19:44 UTC. It was meant to follow the make at once;
it started 87 minutes after the make had ended, so the release run and its landing did not end within six hours of the
start of the working session (07:08), as the release plan asked; the make itself ended 5 h 33 min after it.

The commits after 297e64a change only this record, the README, the run table and documents; the build reads none of
them.

Stages
------

From the logs' creation and last-write times. A locked session's log is created when it starts to wait; its start
below is when the lock came free (the end of the session before it in the lock's order).

=====================================  ====================  =========  ====================  =========
Stage                                  Release 1.0, ECO 1    Minutes    Derivative            Minutes
=====================================  ====================  =========  ====================  =========
Synthesis to global routing            07:09:43 to 07:27:55  18         07:09:44 to 07:34:47  25
Detailed routing (locked)              07:27:56 to 08:07:19  39         08:07:19 to 08:45:24  38
  waiting for the lock                 none                             07:34:48 to 08:07:19  32.5
ECO round 1 (locked)                   08:45:24 to 09:18:20  33         09:18:20 to 09:30:29  12
                                                                        09:32:33 to 10:04:31  32
ECO round 2 (locked)                   09:30:29 to 09:32:33  2          10:14:16 to 10:26:00  12
                                                                        10:51:25 to 11:13:46  22
                                                                        11:17:16 to 11:42:00  25
Final, GDS and views                   09:32:34 to 09:37:48  5          12:24:41 to 12:29:43  5
Sign-off of 1.0 (locked)               10:04:31 to 10:14:16  10
Own checks of 1.0                      to about 10:17                   
ECO 1 synthesis                        10:17:01 to 10:18:25  1.5
ECO 1 edit (locked)                    10:26:00 to 10:51:25  25
ECO 1 final (locked), GDS and views    11:13:46 to 11:20:07  6
Sign-off of ECO 1 (locked)             11:42:00 to 11:51:02  9
Own checks and model check of ECO 1    to 11:52
Setup ECO (locked)                                                      11:51:02 to 12:01:05  10
                                                                        12:01:06 to 12:24:39  23.5
Sign-off of the derivative (locked)                                     12:29:43 to 12:39:15  9.5
Own checks and model check                                              12:39:15 to 12:42:17  3
=====================================  ====================  =========  ====================  =========

The derivative's ECO stages stopped on ``DRT-1231`` (a pin without an access point) as in r24: round 1 once, round 2
twice and the setup ECO once, each next attempt a new session that waited for the lock again. Its three ECO stages
held the lock for 137 minutes in all (r24: about 131). The lock was held from 07:27:56 to 12:39:15 but for the gaps
in which no locked session was ready, so the make's length is set by the locked sessions: 311 of its 332 minutes.

Memory in use on the machine (``build/logs/memory.tsv``, sampled every 20 s) peaked at 30.7 GB of 47 GB.

Results against the earlier runs
--------------------------------

Every database compared is byte-identical (md5) to that of the earlier run of the same configuration: release 1.0's
detailed route, ECO rounds and final database to r22's, ECO 1's edit and final database to r22's, and the
derivative's synthesis netlist, placement, clock tree, global and detailed route, all three ECO stages and final
database to r24's. Every figure in the sign-off reports equals the earlier run's (102 of 102 for the derivative
against r24, 108 of 108 for ECO 1 against r22, and for 1.0 all of r22's but the control mutant share, 95% against
90%, a different draw of mutants).

Sign-off
--------

Release 1.0: ``SIGNOFF PASS rate_estimator: 31 passed; not applicable: frozen, antenna, levels``, own checks passed,
``rebuilt`` and ``record`` among the passed checks.

ECO 1 (release 1.1): ``SIGNOFF PASS rate_estimator_eco1: 32 passed; not applicable: antenna, levels``, own checks and
``ECO 1 OWN CHECKS PASSED`` with the model check, ``rebuilt`` and ``record`` among the passed checks.

Derivative (release 2.0): ``SIGNOFF PASS rate_estimator_pipes4: 31 passed; not applicable: frozen, antenna,
levels``, ``PIPES4 OWN CHECKS PASSED`` (scan shift through 16 chains, four-state reset, loop slack, placed cells,
layout, and the model check at 444 outputs).

``make signoff`` ended::

    MAKE SIGNOFF DONE: SIGNOFF PASS rate_estimator: 31 passed; not applicable: frozen, antenna, levels; SIGNOFF PASS
    rate_estimator_eco1: 32 passed; not applicable: antenna, levels; SIGNOFF PASS rate_estimator_pipes4: 31 passed;
    not applicable: frozen, antenna, levels; release 1.0 and 1.1 own checks passed, derivative own checks passed; 332
    min, peak memory 30.7 GB

The release run of the derivative (14:09:02 to 14:19:44) ended ``SIGNOFF PASS rate_estimator_pipes4: 31 passed; not
applicable: frozen, antenna, levels``, with ``"release": true`` and nothing left out in its report, and the same
figures as ``make signoff``.

Figures of release 2.0 from its sign-off, equal to r24's: setup +20.6 ps at SS (TT +140.6, FF +198.4 ps), hold +9.2
ps at FF (TT +15.9, SS +18.8 ps), 64,280 placed cells, die 38,698.236 um2, wire 704,264 um, 0 router violations, IR
drop 2.86% (20.0 mV), 80.6 mW at TT on the workload (macros 60.3 mW). The FF model lies within 4.1 to 11.1 ps of the
earliest arrival at all 444 outputs.

Not run
-------

``make eco1-corners`` and ``make prove-refresh-select`` are not part of ``make signoff``; their figures come from r21
and from the proof's own run. The antenna check has no rules in the kit, and ``levels`` has no hardened block to
judge. ``record`` was not run with ``--record`` in this run; each configuration's whole run compared its figures with
those recorded in ``runs/signoff.csv``.
