Runs
====

Each run that decided something has a record beside this table. Timing is from ``make timing``: setup at SS and hold
at FF with the functional constraints, placement parasitics and ideal clocks, so hold before the clock tree is not a
sign-off figure. Area is the standard-cell area without the macros (12,810 um2); cells are placed cells, and logic
cells leave out buffers, ties and taps. Figures that rest on the macros' typical-only timing views are estimates.
A routed run gives the final stage's timing instead, with extracted parasitics and the built clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Cells
   * - r01-cost-pipes
     - 4aadd1c
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,011
     - 50,697 (46,193 logic)
   * - r02-flow-bring-up
     - e025751
     - detailed placement
     - bring-up RTL
     - bring-up RTL
     - bring-up RTL
     - not run
     - not run
     - bring-up RTL
     - bring-up RTL
   * - r03-flow-checks
     - 8f3665d
     - global placement
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
     - not judged
   * - r04-clock-tree-and-route
     - 79f8604, f44aef9
     - GDS and hand-off views
     - -16.9
     - -24.4
     - -12.9
     - 0
     - 6
     - 7,783
     - 62,315 (45,515 logic)
   * - r05-own-checks
     - be98ce9
     - detailed placement
     - 5.3
     - 0.0
     - -88.4 (before the clock tree)
     - not run
     - not run
     - 6,940
     - 49,069 (45,194 logic)
   * - r06-placement
     - be98ce9
     - detailed placement
     - +5.3
     - 0
     - -88.4 (before the tree)
     - not run
     - not run
     - 6,940
     - 53,389 (45,194 logic)
   * - r07-rtl-freeze
     - e9d712e
     - detailed placement
     - +49.2
     - 0
     - -88.9 (before the tree)
     - not run
     - not run
     - 6,915
     - 53,625 (45,324 logic)
   * - r08-first-signoff
     - b9d70e3 (RTL be98ce9)
     - sign-off of the routed database
     - -16.9
     - -24.4
     - -12.9
     - 0
     - 6 router, 46 deck
     - 7,657
     - 57,995 (45,515 logic)
   * - r09-eco
     - be4b4cb (RTL be98ce9)
     - ECO on the routed database
     - +6.7
     - 0
     - +8.3
     - not reported (incremental)
     - 6 router
     - 7,679
     - 58,293 (45,515 logic)
   * - r10-grid-and-ports
     - 71c9897
     - detailed placement
     - +30.9
     - 0
     - -80.0 (before the tree)
     - not run
     - not run
     - 6,991
     - 54,152 (45,324 logic)
   * - r11-frozen-signoff
     - b9d70e3 (RTL 30bf093)
     - whole sign-off of the GDS
     - +16.9
     - 0
     - -28.4
     - 0
     - 6 router, 49 deck
     - 7,766
     - 60,270 (45,630 logic)
   * - r12-rtl-trace-and-clock-sinks
     - ec616cc (r12), c981161 (r13)
     - global routing; stopped in detailed routing
     - +2.6 (global route)
     - 0
     - +9.5 (global route)
     - 0
     - not run
     - 7,810
     - 60,528 (45,626 logic)
   * - r14-clean-signoff
     - 2183a07
     - whole sign-off of the GDS, from a clean checkout
     - -26.6
     - -363.6
     - +5.7
     - 0
     - 0 router, 0 judged deck markers
     - 7,873
     - 61,861 (45,950 logic)
   * - r15-eco-clock-advance
     - 9f2b025 (ECO on the r14 routed database)
     - whole sign-off of the GDS
     - +9.4
     - 0
     - -3.9
     - 0
     - 0 router, 0 judged deck markers
     - 7,876
     - 61,901 (45,950 logic)
   * - r16-eco-two-rounds
     - e764d30 (ECO on the r14 routed database)
     - whole sign-off of the GDS
     - +10.0
     - 0
     - +5.4
     - 0
     - 0 router, 0 judged deck markers
     - 7,874
     - 61,870 (45,950 logic)
   * - r17-clock-branches
     - cb43e7b
     - global routing (stopped there; r18 repeats it)
     - +1.0 (global route)
     - 0
     - +9.9 (global route)
     - 0
     - not run
     - 7,519
     - 56,818 (45,944 logic)
   * - r18-closure
     - cb43e7b, ECO stages of 3840e9c
     - whole sign-off of the GDS, from a clean checkout
     - +9.8
     - 0
     - +7.1
     - 0
     - 0 router, 0 judged deck markers
     - 7,542
     - 57,115 (45,944 logic)
   * - r19-release
     - df98a62 (layout), d947245 (sign-off)
     - whole sign-off and the release run, from clean checkouts: SIGNOFF PASS
     - +19.6
     - 0
     - +6.7
     - 0
     - 0 router, 0 judged deck markers
     - 7,542
     - 57,115 (45,944 logic)
   * - r21-eco1
     - 5d2df36 (ECO 1 on the database of r19)
     - ECO 1 edit, final database, views and its whole sign-off: SIGNOFF PASS
     - +19.5
     - 0
     - +6.7
     - 0
     - 0 router, 0 judged deck markers
     - 7,542
     - 57,117 (45,944 logic)
   * - r22-release-1.1
     - 5d2df36
     - one make signoff from a clean checkout: release 1.0 and ECO 1 both SIGNOFF PASS, and the release run of ECO 1
     - +19.5 (1.0: +19.6)
     - 0
     - +6.7
     - 0
     - 0 router, 0 judged deck markers
     - 7,542
     - 57,117 (1.0: 57,115)
   * - r23-pipes4-first-pass
     - 261fd26 (flow), 8f0d461 and eb19009 (views and sign-off)
     - four-pipe derivative from a clean checkout to GDS, views and its whole sign-off: SIGNOFF OPEN (clock slew at
       one pin, FF model at two outputs, no record)
     - +9.9
     - 0
     - +8.6
     - 0
     - 0 router, 0 judged deck markers
     - 8,481
     - 63,912 (51,823 logic)
   * - r24-pipes4-closure
     - c939c59 (flow), 5788725 (setup ECO), e806fdc (views committed, sign-off)
     - four-pipe derivative's closure from a clean checkout to GDS, views, its whole sign-off and own checks:
       SIGNOFF PASS with 30 checks passed, every own check passed
     - +20.6
     - 0
     - +9.2
     - 0
     - 0 router, 0 judged deck markers
     - 8,509
     - 64,280 (51,823 logic)
   * - r25-release-2.0
     - 297e64a
     - one make signoff from a clean checkout: release 1.0, ECO 1 and the four-pipe derivative all SIGNOFF PASS with
       every own check passed, and the derivative's ``--release`` run
     - +20.6 (1.1: +19.5, 1.0: +19.6)
     - 0
     - +9.2 (1.1 and 1.0: +6.7)
     - 0
     - 0 router, 0 judged deck markers
     - 8,509 (1.1: 7,542)
     - 64,280 (1.1: 57,117, 1.0: 57,115)
   * - r26-compact-first-pass
     - 546f3d8 (pass), views and record committed after it
     - release 2.1's first full pass from a clean checkout to GDS, views, its whole sign-off and own checks:
       SIGNOFF OPEN with 30 checks passed, open rebuilt and record (both pending), every own check passed
     - +19.6
     - 0
     - +9.9
     - 0
     - 0 router, 0 judged deck markers
     - 8,387
     - 63,235 (51,823 logic)
   * - r27-clock-estimate
     - 7dec670 (script and record), on databases built at 25a0275 and 3737c95
     - the global-route clock estimate against the extraction, sink by sink on 1.0 and 2.1: stock estimate 16 to 38
       ps late on 2.1 (1.0: 18 to 61 ps), no candidate within 5 ps in every clock group, none adopted
     - not judged
     - not judged
     - not judged
     - 0 (global routing)
     - not run
     - not judged
     - not judged
