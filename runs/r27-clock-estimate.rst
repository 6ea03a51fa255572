Clock estimate at global routing
================================

After global routing the flow times the design on ``estimate_parasitics -global_routing``, and it balances the clock
gates' branches to the ungated trunk and repairs setup and hold on that estimate. In release 2.0 the estimate put the
clock branches 40 to 48 ps later than the extraction after detailed routing, and detailed routing moved setup from
-0.2 to -47.8 ps and hold from +9.9 to -6.4 ps (run record *Four-pipe derivative: closure run*). This run measured the
estimate against the extraction sink by sink, found its causes, and tried other estimates of the clock nets. None came
within 5 ps of the extraction in every clock group, so none was adopted and the ECO rounds stay.

How it was measured
-------------------

``scripts/clock_estimate.tcl`` opens a stage database with one parasitics source (the global-route estimate, the
placement estimate or a SPEF file), reads the functional constraints after the parasitics, as the ECO stage does, and
writes the clock arrival at SS and FF of every clock sink: each flop's clock pin grouped by the clock gate above it or
as a leaf of the ungated trunk or of ``cfg_clk``, the nine SRAM clock pins, and the clock gates' own pins. It also
writes the worst setup and hold slack at both corners with the test inputs at 0. Given two such reports it matches
the sinks by pin and gives each group's mean, least and greatest difference. A run writes, for example::

    DB=build/flow/8_route_global.odb PARASITICS=global_route OUT=grt.txt openroad -exit scripts/clock_estimate.tcl
    BASE=extracted.txt RUN=grt.txt tclsh scripts/clock_estimate.tcl

A candidate that estimates the clock nets apart (``CLOCK_PARASITICS``, with ``CLOCK_LAYER_RC`` for layer values of
their own) writes both estimates to SPEF, takes the clock nets' blocks from the second, and reads the merged file.
``read_spef`` drops the parasitics of every net that its file leaves out, so the clock nets cannot be read over the
estimate alone. ``estimate_parasitics -spef_file`` also leaves out the ground capacitance of nodes on pins, while the
net's total still counts it (0.15 of 2.52 fF on ``clknet_leaf_5_clk``), which read back as clocks 2 ps early and
setup TNS of -30 ps against -314 ps. The script gives that difference back to the pins, after which the global-route
estimate read through SPEF matched the direct estimate within 0.2 ps at every sink and within 0.8 ps of TNS.

All figures are from 2026-12-22 between 16:50 and 19:35 UTC, on databases of the first full pass of release 2.1
(clone at 25a0275, four threads in every session). That attempt was cut off before its sign-off and its databases
were not kept (run record *Release 2.1: first full pass*); the scripts and this record are what remain:

* Release 1.0: ``8_route_global`` (byte-identical to that of a reference build at 3737c95),
  ``9_route_detail`` and the ``9_route_detail.spef`` that the ECO stage extracted from it. Both databases hold the
  same 7,214 clock sinks.
* Release 2.1: ``8_route_global``, ``9_route_detail`` and its SPEF, 7,971 clock sinks. Its extraction became
  available after every layer value below had been chosen on 1.0, so 2.1 checks them on a design that did not set
  them.
* Release 2.0: ``8_route_global`` of the reference build at 3737c95, which has no detailed route, so 2.0 shows only how
  far each candidate moves the clocks from the stock estimate.

The 1.0 extraction gave the flow's own ECO start figures (setup -20.5 ps at SS, hold -5.2 ps at FF, TNS -171.4 ps).
The flow's stage report at global routing gave +1.0 and +9.9 ps, against -8.7 and +10.0 ps from the script on the
same database and estimate. The difference is in setup at the DMA outputs of the copy engine: the port delays refer
to the register that ``at_mean_arrival`` finds when the constraints are read, and the stage reads them before it has
any parasitics.

Cause
-----

``report_wire_length -global_route -detailed_route`` on the routed databases and the SPEF totals of the clock nets:

=========================================  ============  ==============  ================  ==============
Clock nets (1.0, 1,129 nets)               Global route  Detailed        Wire cap, global  Wire cap,
                                           length (um)   length (um)     route estimate    extracted (fF)
                                                                         (fF)
=========================================  ============  ==============  ================  ==============
Leaf nets (616)                            13,461        9,338 (x1.44)   1,860             1,599
Tree nets above the leaves (416)           15,014        12,198 (x1.23)  2,294             2,019
Ports, gates, SRAM chains, balancing (97)  1,886         1,684 (x1.12)   304               260
``clk`` port net                           124.8         122.9           22.1              13.9
``clknet_0_clk_regs``                      74.1          71.4            12.6              8.5
=========================================  ============  ==============  ================  ==============

Release 2.1 shows the same: leaves 1.42 times, the tree 1.17 times, wire capacitance 1.15 times in all, and 11.3
against 7.8 fF on the ``clk`` port net at equal length. Two errors add up. On the leaf nets the global routes are
about 1.4 times the detailed wires, as the specification says. On the long trunk nets the lengths agree, but the
platform's layer values (0.189 and 0.172 fF/um on M4 and M5, correlated on whole designs) give 1.4 to 1.6 times the
extracted capacitance of these sparsely surrounded wires, about 0.11 fF/um. The ``clk`` port net is driven by the
SDC's BUFx2, so its capacitance alone makes 28 of the 60 ps by which the estimate puts a trunk flop of the commit
unit late. Layer values that served the clock nets would therefore help, but they cannot be set for the clock nets alone
in one ``estimate_parasitics -global_routing``.

Candidates
----------

(a) The stock global-route estimate.

(b) The placement estimate of the clock nets, Steiner trees on M5 values as at the clock tree stage
(``set_wire_rc -clock -layer M5``), merged over the global-route estimate of the signal nets.

(c) A detailed route of the clock nets alone on ``8_route_global``, with the guides of the other 57,524 nets removed
(``clearGuides``), to be extracted and merged. Under ``/usr/bin/time -v`` with a watch on its memory, pin access took
4.5 minutes at 0.9 GB, and the router then grew to 11.3 GB within two minutes, reported 453 violations at 30% of its
first iteration and passed 12.9 GB at 8.5 minutes, where it was stopped. The router's memory follows the design's
cells and pins, not the nets it routes, so this does not fit the 12 GB allowed beside the builds.

(d) The global-route estimate of the clock nets with layer values of their own, merged as in (b). The values are the
least-squares fit of each clock net's extracted wire capacitance on 1.0 to its global-route length by layer: 0.0825,
0.156, 0.131, 0.131, 0.143 and 0.183 fF/um on M2 to M7, resistance unchanged. (d') is (d) with M4 to M7 lowered to
0.115 and 0.120 fF/um, to meet the trunk nets.

Clock arrival less the extraction, mean of each group at SS and at FF (ps):

=============================  =====  =============  =============  =============  =============
Release 1.0                    Sinks  (a) stock      (b) placement  (d) own layer  (d') lower
                                                                    values         M4 to M7
=============================  =====  =============  =============  =============  =============
Ungated trunk of ``clk``       579    +52.6 / +29.4  +30.9 / +15.0  +11.2 / +6.0   -2.2 / -1.6
``cfg_clk``                    69     +17.6 / +8.7   +10.1 / +5.3   +6.4 / +3.3    +2.1 / +1.3
SRAM clock pins                9      +36.2 / +19.7  +0.1 / -6.1    +1.4 / +0.6    -18.4 / -11.3
Cost pipe 0                    516    +53.5 / +28.8  +29.7 / +14.2  +11.5 / +6.6   -2.8 / -0.8
Cost pipe 1                    496    +55.3 / +29.5  +30.2 / +14.2  +11.8 / +6.4   -3.0 / -1.3
Cost pipe 2                    610    +60.7 / +30.8  +37.2 / +15.9  +15.5 / +6.6   +1.1 / -1.1
Update unit                    582    +47.1 / +26.6  -5.2 / -10.7   -2.4 / -1.8    -19.4 / -11.3
Context unit                   274    +54.9 / +29.5  +30.5 / +14.6  +12.0 / +6.3   -2.7 / -1.6
Copy engine, copy gate         512    +39.2 / +19.9  +16.8 / +6.7   -0.6 / -1.7    -16.3 / -10.2
Copy engine, DMA gate          385    +41.7 / +21.4  +14.7 / +3.1   +1.9 / -0.6    -14.5 / -10.5
Accumulator, main gate         357    +46.2 / +24.3  +21.6 / +8.9   +2.5 / +0.6    -12.1 / -7.2
Accumulator, 24 entry gates    2,796  +44.5 / +23.5  +21.2 / +8.7   +3.0 / +1.0    -10.4 / -6.3
Spread of the group means, SS         43.1           42.4           17.9           21.5
=============================  =====  =============  =============  =============  =============

=============================  =====  =============  =============  =============  =============
Release 2.1                    Sinks  (a) stock      (b) placement  (d) own layer  (d') lower
                                                                    values         M4 to M7
=============================  =====  =============  =============  =============  =============
Ungated trunk of ``clk``       579    +36.5 / +21.3  +28.4 / +15.8  +4.5 / +2.4    -6.7 / -4.3
``cfg_clk``                    69     +19.8 / +9.9   +7.8 / +3.1    +5.1 / +2.3    +1.3 / +0.5
SRAM clock pins                9      +16.4 / +7.6   +2.8 / -1.5    -8.4 / -5.6    -19.3 / -11.3
Cost pipe 0                    744    +37.9 / +21.1  +21.5 / +9.6   +2.1 / +1.2    -10.4 / -5.9
Cost pipe 1                    496    +35.6 / +19.8  +19.8 / +8.6   -1.6 / -1.2    -14.3 / -8.3
Cost pipe 2                    610    +37.0 / +19.8  +25.6 / +12.0  +2.8 / +0.5    -8.9 / -6.2
Cost pipe 3                    534    +36.5 / +20.3  +22.6 / +9.8   +1.8 / +0.2    -10.0 / -6.7
Update unit                    582    +25.7 / +14.3  +3.4 / -1.6    -9.5 / -6.6    -24.3 / -15.3
Context unit                   274    +37.1 / +20.8  +22.5 / +10.4  +2.5 / +1.3    -9.9 / -5.8
Copy engine, copy gate         512    +24.2 / +14.4  +8.9 / +2.7    -8.7 / -5.4    -21.5 / -12.9
Copy engine, DMA gate          385    +27.7 / +15.5  +13.0 / +4.4   -5.3 / -4.0    -18.2 / -11.6
Accumulator, main gate         357    +32.6 / +18.5  +19.6 / +9.8   -5.3 / -2.8    -18.3 / -10.0
Accumulator, 24 entry gates    2,796  +31.5 / +17.8  +17.9 / +8.3   -4.3 / -2.7    -16.6 / -9.7
Spread of the group means, SS         21.5           25.6           14.6           25.6
=============================  =====  =============  =============  =============  =============

Single SRAM pins spread further than their group's mean: in (d) from -5.9 to +10.8 ps on 1.0 and from -24.2 to
+0.8 ps on 2.1 (``u_ctx_ram`` the latest on 1.0). On 2.0's global-route database, (d) moves every branch of ``clk`` 32 to 43 ps
earlier than the stock estimate (trunk -33.2 ps, update unit -43.2 ps at SS), near the 40 to 48 ps that r24 found,
the SRAM pins 23.5 ps and ``cfg_clk`` 10.8 ps. (b) moves the groups 5 to 36 ps.

Worst slack, test inputs at 0 (ps):

=====================  ========  ========  ========  ========  =========
Parasitics             Setup SS  Setup FF  Hold SS   Hold FF   TNS SS
=====================  ========  ========  ========  ========  =========
1.0 extracted          -20.5     +182.1    +13.6     -5.2      -171.4
1.0 (a) stock          -8.7      +172.3    +27.0     +10.0     -314.0
1.0 (b) placement      -7.5      +170.7    +29.0     +10.4     -173.4
1.0 (d) own values     -2.9      +176.3    +29.8     +6.0      -20.7
1.0 (d') lower M4-M7   -3.6      +177.3    +31.0     -0.5      -31.2
2.1 extracted          +13.4     +193.2    +24.0     +2.1      0.0
2.1 (a) stock          -1.7      +183.3    +29.3     +10.0     -8.7
2.1 (b) placement      -0.5      +184.3    +28.6     +9.9      -1.1
2.1 (d) own values     +3.2      +185.7    +30.2     +1.6      0.0
2.1 (d') lower M4-M7   +4.0      +186.2    +30.2     -4.0      0.0
=====================  ========  ========  ========  ========  =========

The worst extracted hold on 1.0 is on the ``cfg_clk`` side (``u_axil_regs.axil_rdata[26]``, -5.2 ps), where the stock
estimate puts ``clk`` about 35 ps later relative to ``cfg_clk`` than the extraction does. The worst extracted setup
(``u_cdf_update.entry_data[219]``, -20.5 ps) is not found by any estimate. Setup also comes out about 10 ps
optimistic on 2.1 with (d), so part of the setup error lies in the signal nets.

Decision
--------

No candidate is adopted, because none brings every group within 5 ps of the extraction. (d) misses by 10.5 ps on 1.0
(cost pipe 2 +15.5 ps), where its values were fitted, and by 4.5 ps on 2.1 (update unit -9.5 ps, SRAM mean -8.4 ps),
although it removes most of the common offset. (b) misses by 32 ps on 1.0 and 23 ps on 2.1, and (d') by 14 and 19 ps.
(c) did not run within 12 GB.

The balancing of the clock gates uses each branch less the trunk, and there no candidate gains. On 2.1 the stock
estimate has the branches from -12.3 ps (copy gate) to +1.4 ps (cost pipe 0) of the trunk's error, and (d) from -14.0
ps (update unit) to -1.7 ps. On 1.0 the figures are -13.4 to +8.1 ps and -13.6 to +4.3 ps. This part of the error
differs from net to net, by how densely each wire is surrounded and how far its global route strays, so layer values
for the clock nets cannot remove it. The ECO rounds after detailed routing stay as they are.

Not run
-------

* The route and repair stage with (d) in place of the stock estimate, and a detailed route of its result. The stage
  would balance and repair on different clocks, and only a detailed route and extraction of that database would show
  whether the ECO rounds shrink. This was not run because (d) misses the bar on the clocks themselves.
* The clock-only detailed route with fewer than four threads, or on a database without the signal nets' pins.
* Release 2.0 against an extraction, since no detailed route of 2.0 was available here.
* The error of the signal nets' estimate, which the slack table shows, was not analysed.
