Rate estimator integration notes
================================

``rate_estimator`` is a flat ASAP7 hard macro that you place once in each encoder core. It holds about 60,000
placed cells and nine SRAM macros, runs at 1.0 GHz, and has no hardened block inside. Its west edge faces mode
decision, its north edge the context DMA engine, and its south edge the clocks, the resets, the configuration bus and
test access. The ports, formats and ordering rules are given in the *Rate estimator interface*, and the design behind
them in the *Rate estimator specification*.

Three releases exist. Release 1.0 is the first signed-off block, and release 1.1 is the same layout after ECO 1,
which drives every ready and valid output from one register so that the FF timing model can be used for hold at the
top. Release 2.0 is the four-pipe derivative of release 1.1, a block of its own with a fourth cost pipe, a larger
outline and the cell name ``rate_estimator_pipes4``. Integrate release 1.1 where one query every five cycles
suffices and release 2.0 where one every four is needed. The sections after the next hold for releases 1.0 and 1.1,
whose pins, outline, placement, clock tree and port budgets are the same, unless they name one. The next section
gives what differs in release 2.0. Release 2.1, in work and not signed off, is the four-pipe design of release 2.0
in the outline and pins of release 1.1 (section *Release 2.1 (in work)*).

Figures from a run name it. r18 is the run of the run record *The closure run*, and the figures that its record does
not list were measured on its final database and its views. r21 is the ECO 1 run of the run record *ECO 1 on the
release database*. r24 is the derivative's closure run (run record *Four-pipe derivative: closure run*). r25 is the release run of 2.0
(run record *Release 2.0: one make signoff from a clean checkout for all three configurations*), which rebuilt all
three configurations from a clean checkout with byte-identical databases and the same figures as r22 and r24.

Release 2.0
-----------

Release 2.0 is the RTL of release 1.1 with ``COST_PIPES`` = 4, built by the same flow in its own outline
(specification, Four-pipe derivative). The ports, their formats and the register map are those of release 1.1, and
so are the clocks, resets, test access and port budgets. To swap release 1.1 for release 2.0, the top changes:

* The cell. Every view names the block ``rate_estimator_pipes4``: the GDS top cell, the LEF macro, the Liberty cell
  and the libraries ``rate_estimator_pipes4_ss`` and ``rate_estimator_pipes4_ff``, the netlist module, the SPEF design
  and the SDC's ``current_design``. A top-level library can hold both releases. Use the views of ``views_pipes4/``
  and ``build/pipes4/views`` for release 2.0 and those of ``views_eco1/`` and ``build/eco1/views`` for release 1.1
  (table in *Hand-off views*).
* The outline. The block is 155.790 by 248.400 um (release 1.1: 152.334 by 241.920 um), with its core of 151.470 by
  244.080 um 2.16 um inside it. Leave 3.456 um more in x and 6.480 um more in y.
* The pins. Every port keeps its edge and layer (west M4, north and south M5), but the pin placer spread them over
  the longer edges afresh: pins move along their edge by up to 63.1 um, and the bits of a bus are not in the same
  order, so the top reroutes to them. The table,
  written by ``scripts/pin_compare.py views_eco1/rate_estimator.lef views_pipes4/rate_estimator_pipes4.lef``, gives
  the span of each port's pins along its edge, from the block's lower left corner, in both releases. The clock and
  reset pins move 3.6 um east, to x = 102.9 to 103.6 um on the south edge.

.. list-table::
     :header-rows: 1
     :widths: 22 8 10 22 22 16

     * - Port
       - Pins
       - Edge
       - Release 1.1 (um)
       - Release 2.0 (um)
       - Largest move (um)
     * - ``dma_in_data``
       - 128
       - north
       - 83.484 to 146.124
       - 86.844 to 149.484
       - 63.120
     * - ``dma_out_data``
       - 128
       - north
       - 83.724 to 145.644
       - 87.084 to 145.884
       - 55.920
     * - ``dma_in_valid``
       - 1
       - north
       - 84.684 to 84.684
       - 96.204 to 96.204
       - 11.520
     * - ``dma_in_ready``
       - 1
       - north
       - 86.844 to 86.844
       - 90.204 to 90.204
       - 3.360
     * - ``dma_out_valid``
       - 1
       - north
       - 89.004 to 89.004
       - 93.084 to 93.084
       - 4.080
     * - ``dma_out_first``
       - 1
       - north
       - 89.724 to 89.724
       - 98.124 to 98.124
       - 8.400
     * - ``dma_out_ready``
       - 1
       - north
       - 97.164 to 97.164
       - 100.764 to 100.764
       - 3.600
     * - ``dma_in_first``
       - 1
       - north
       - 102.684 to 102.684
       - 104.124 to 104.124
       - 1.440
     * - ``axil_araddr``
       - 12
       - south
       - 4.044 to 57.804
       - 4.044 to 61.404
       - 7.440
     * - ``axil_awaddr``
       - 12
       - south
       - 4.524 to 57.564
       - 4.524 to 61.164
       - 6.240
     * - ``axil_wdata``
       - 32
       - south
       - 5.004 to 43.164
       - 5.004 to 46.524
       - 3.360
     * - ``axil_wstrb``
       - 4
       - south
       - 12.444 to 42.684
       - 12.444 to 46.044
       - 3.360
     * - ``scan_en``
       - 1
       - south
       - 13.164 to 13.164
       - 13.164 to 13.164
       - 0.000
     * - ``scan_in``
       - 16
       - south
       - 13.404 to 17.004
       - 13.404 to 17.004
       - 0.000
     * - ``axil_rresp``
       - 2
       - south
       - 35.244 to 43.644
       - 41.004 to 47.004
       - 5.760
     * - ``scan_out``
       - 16
       - south
       - 35.484 to 39.084
       - 41.244 to 44.844
       - 5.760
     * - ``axil_bresp``
       - 2
       - south
       - 41.964 to 52.044
       - 52.044 to 55.884
       - 13.920
     * - ``test_mode``
       - 1
       - south
       - 42.204 to 42.204
       - 45.564 to 45.564
       - 3.360
     * - ``axil_wvalid``
       - 1
       - south
       - 42.444 to 42.444
       - 45.804 to 45.804
       - 3.360
     * - ``axil_wready``
       - 1
       - south
       - 42.924 to 42.924
       - 46.284 to 46.284
       - 3.360
     * - ``axil_rvalid``
       - 1
       - south
       - 43.404 to 43.404
       - 46.764 to 46.764
       - 3.360
     * - ``axil_rready``
       - 1
       - south
       - 43.884 to 43.884
       - 47.244 to 47.244
       - 3.360
     * - ``axil_rdata``
       - 32
       - south
       - 44.124 to 51.564
       - 45.324 to 60.924
       - 11.520
     * - ``axil_bvalid``
       - 1
       - south
       - 51.804 to 51.804
       - 58.044 to 58.044
       - 6.240
     * - ``axil_awvalid``
       - 1
       - south
       - 52.764 to 52.764
       - 59.964 to 59.964
       - 7.200
     * - ``axil_awready``
       - 1
       - south
       - 56.364 to 56.364
       - 56.604 to 56.604
       - 0.240
     * - ``axil_bready``
       - 1
       - south
       - 56.604 to 56.604
       - 59.004 to 59.004
       - 2.400
     * - ``axil_arready``
       - 1
       - south
       - 57.084 to 57.084
       - 54.204 to 54.204
       - 2.880
     * - ``axil_arvalid``
       - 1
       - south
       - 58.044 to 58.044
       - 54.924 to 54.924
       - 3.120
     * - ``rst_n``
       - 1
       - south
       - 99.324 to 99.324
       - 102.924 to 102.924
       - 3.600
     * - ``cfg_rst_n``
       - 1
       - south
       - 99.564 to 99.564
       - 103.164 to 103.164
       - 3.600
     * - ``cfg_clk``
       - 1
       - south
       - 99.804 to 99.804
       - 103.404 to 103.404
       - 3.600
     * - ``clk``
       - 1
       - south
       - 100.044 to 100.044
       - 103.644 to 103.644
       - 3.600
     * - ``cost_data``
       - 256
       - west
       - 62.124 to 137.724
       - 41.724 to 141.564
       - 60.000
     * - ``cost_last``
       - 1
       - west
       - 110.844 to 110.844
       - 139.164 to 139.164
       - 28.320
     * - ``cost_ready``
       - 1
       - west
       - 131.244 to 131.244
       - 140.844 to 140.844
       - 9.600
     * - ``cost_valid``
       - 1
       - west
       - 137.004 to 137.004
       - 141.324 to 141.324
       - 4.320
     * - ``query_data``
       - 64
       - west
       - 137.964 to 206.124
       - 141.804 to 211.644
       - 60.240
     * - ``commit_data``
       - 64
       - west
       - 187.404 to 214.044
       - 190.764 to 220.524
       - 17.280
     * - ``query_ready``
       - 1
       - west
       - 189.324 to 189.324
       - 202.764 to 202.764
       - 13.440
     * - ``query_valid``
       - 1
       - west
       - 195.324 to 195.324
       - 202.524 to 202.524
       - 7.200
     * - ``commit_valid``
       - 1
       - west
       - 202.044 to 202.044
       - 212.844 to 212.844
       - 10.800
     * - ``commit_ready``
       - 1
       - west
       - 208.764 to 208.764
       - 210.444 to 210.444
       - 1.680

* The ID register. ``ID`` (0x000) reads 0x5245_0004 (release 1.1: 0x5245_0003); bits 3:0 give the number of cost
  pipes.
* Throughput and latency. With ``cost_ready`` high the block accepts one full query every four cycles within a
  superblock (release 1.1: five), and a query's last beat is transferred 12 edges after the edge that accepted it
  (release 1.1: 13). ``query_ready`` still works on three credits, with the same rule (interface, Service).
* Power and supplies. On the workload run at TT the block draws 80.6 mW, of which the macros draw 60.3 mW (r24;
  release 1.1: 75.6 mW in r18). Its
  supply pins are M9 straps of 1.6 um as in release 1.1, with a VSS and VDD pair every 10.8 um, from y = 2.151 to
  246.249 um: 14 VDD and 14 VSS straps in the abstract (release 1.1: 13 and 14). Sign-off assumes the bump array of release 1.1 moved 3.24 um north,
  so that it stays centred on the taller core, 20 bumps a rail with a 16 um pad each:

  ====  =================================  ==========================================
  Rail  Bump columns, x (um)               Bump rows, y (um)
  ====  =================================  ==========================================
  VDD   13.22, 56.42, 99.62, 142.82        18.90, 65.70, 112.50, 159.30, 206.10
  VSS   7.82, 51.02, 94.22, 137.42         42.30, 89.10, 135.90, 182.70, 229.50
  ====  =================================  ==========================================

  At that power the static drop inside the block was 2.86% on VDD and 2.47% on VSS (r24), against the 3% limit on
  each rail, both worst at the SRAM clock root at (101.4, 65.1) um, where the clock chains of the nine macros start.
  Feed each rail at least this densely; the margin to the limit is smaller than in release 1.1. As for release 1.1, the bumps are an assumption and the macro power includes an assumed share, so both drops
  are estimates.
* Clocks. The flow's final report, timed with the functional constraints and the extracted wires, gives the ``clk`` insertion delay to the flops as 272.1 to 405.2 ps at SS (mean 368.1 ps) and 169.1 to 256.5 ps at
  FF (mean 223.5 ps) in r24, against 295.2 to 409.4 ps (mean 381.1 ps) and 170.1 to 257.9 ps (mean 231.1 ps) for
  release 1.0's final database in r22 by the same report. This method differs from that of the table under
  *Clocks*, so compare the two releases by these figures. The timing models carry the range; balance the top's
  tree to the block's mean, as for release 1.1. Sign-off's port skew of ``clk`` is 24.0 ps at SS (r24).
* Hold at the top. In release 2.0 every output is driven from its register through a chain of its own, and the
  models are written as those of release 1.1. At FF the model lies 4.1 to 11.1 ps after the earliest arrival at
  every one of the 444 outputs that the block drives from a register (r24, ``make pipes4-check-model-arrival``), the
  ten ready and valid outputs within 4.7 to 11.1 ps. Time hold at the top with the FF model of release 2.0 and keep
  at least 12 ps of hold margin on the paths that start at the block's outputs, as for release 1.1.

Release 2.1 (in work)
---------------------

Release 2.1 is the four-pipe design of release 2.0 in exactly the die and pin positions of release 1.1
(specification, Release 2.1), so that a top built around release 1.1 takes it by changing the cell name and the
views, not its floorplan or its routing to the block. It is not signed off: the figures here come from its first full
pass r26 (run record *Release 2.1: first full pass*), and the views in ``views_compact/`` are those of that pass.

* The cell. Every view names the block ``rate_estimator_pipes4_compact``: the GDS top cell, the LEF macro, the Liberty
  cell and the libraries ``rate_estimator_pipes4_compact_ss`` and ``rate_estimator_pipes4_compact_ff``, the netlist
  module, the SPEF design and the SDC's ``current_design``. Use the views of ``views_compact/`` and
  ``build/compact/views`` from ``make compact``.
* The outline and pins are those of release 1.1: 152.334 by 241.920 um, every signal pin at the position, layer and
  size of ``views_eco1/rate_estimator.lef``. ``scripts/pin_compare.py views_eco1/rate_estimator.lef
  views_compact/rate_estimator_pipes4_compact.lef`` gives the
  same outline, 797 signal pins in both, and a largest move of 0.000 um for each of the 43 ports and buses. The
  sign-off configuration keeps the pins, their order and the outline against 1.1's final database (``frozen``,
  passed in r26). The supply pins are the M9 straps of release
  1.1's grid.
* The ports, register map, ID (0x5245_0004), interval (4 cycles), latency (12 cycles), clocks, resets, test access
  and port budgets are those of release 2.0.
* Power and supplies. On the workload run at TT the block draws 80.2 mW (r26; release 2.0: 80.6 mW). The grid and
  its M9 supply pins are those of release 1.1, and sign-off assumes 1.1's bump array, 20 bumps a rail with a 16 um pad each:

  ====  =================================  ==========================================
  Rail  Bump columns, x (um)               Bump rows, y (um)
  ====  =================================  ==========================================
  VDD   13.22, 56.42, 99.62, 142.82        15.66, 62.46, 109.26, 156.06, 202.86
  VSS   7.82, 51.02, 94.22, 137.42         39.06, 85.86, 132.66, 179.46, 226.26
  ====  =================================  ==========================================

  At that power the static drop inside the block was 1.84% on VDD, worst at the context macro in the north-west
  corner, and 1.64% on VSS (r26), against 3% on each rail. The bumps are an assumption and the macro power includes an
  assumed share, so both drops are estimates.
* Hold at the top. The timing models are written as those of releases 1.1 and 2.0. At FF the model lies 4.1 to 11.8
  ps after the earliest arrival at each of the 444 outputs that the block drives from a register (r26), the most at
  ``cost_valid``. Keep at least 12 ps of hold margin on the paths that start at the block's outputs, as for 1.1 and
  2.0.

Placement
---------

The block is 152.334 um wide and 241.920 um tall, with its origin at the lower left corner. Its core of 148.014 by
237.600 um sits 2.16 um inside that outline on every side, and the block needs no keep-out around it. Place it in
R0, the orientation for which the pins and the supply points below are given.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 8 36

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge, r18
   * - West
     - Query, commit and cost links
     - 391
     - M4
     - y = 62.1 to 214.1 um
   * - North
     - DMA load and save
     - 262
     - M5
     - x = 83.5 to 146.1 um
   * - South
     - ``clk``, ``cfg_clk``, resets, AXI4-Lite, ``scan_*`` and ``test_mode``
     - 144
     - M5
     - x = 4.0 to 100.1 um
   * - East
     - None
     - 0
     -
     -

Every signal pin is a 24 by 84 nm shape on the outline. The LEF gives the exact position of each. The four clock and
reset pins lie together at x = 99.3 to 100.1 um on the south edge.

The block routes signals and clocks on M1 to M7 and its power grid on M8 and M9. Its abstract obstructs every layer
from M1 to M9 over the block, so the top can route neither signals nor supply straps across it. Only the
supply bumps reach the block from above, on its M9 straps. Stop the top's own M8 and M9 grid at the outline.

Power
-----

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide and running from y = 2.151 to 239.769 um. There
are 13 VDD and 14 VSS straps in the abstract, with a VSS and VDD pair every 10.8 um. Inside, the straps feed an M8 mesh, M5 straps
over the cells and the macros, and the M1 and M2 followpins.

The limit of 3% static drop on each rail covers the block's grid from micro-bumps on these straps. Sign-off assumes 20
bumps a rail on a 43.2 by 46.8 um array, one bump a rail for every 2,022 um2 of the block, each with a 16 um pad that
lands on the M9 strap beneath it. Feed each rail at least this densely, with the bumps at or near these centres:

====  =================================  ==========================================
Rail  Bump columns, x (um)               Bump rows, y (um)
====  =================================  ==========================================
VDD   13.22, 56.42, 99.62, 142.82        15.66, 62.46, 109.26, 156.06, 202.86
VSS   7.82, 51.02, 94.22, 137.42         39.06, 85.86, 132.66, 179.46, 226.26
====  =================================  ==========================================

The sign-off power is that of the workload run at TT, 75.6 mW in r18, of which the macros draw 60.0 mW. At that
power the static drop inside the block was 1.82% on VDD and 1.60% on VSS. The drop in the chip's grid up to
the bumps adds to it, so the chip's budget must be shared between the two levels. The macro power includes an assumed
4 mW for each CDF macro and 2 mW for the context macro on top of their typical-only Liberty power, and the bumps are
an assumed array, so the power and both drops are estimates.

Clocks
------

Drive ``clk`` at 1.0 GHz and ``cfg_clk`` at 500 MHz from a divide-by-two of the same ``clk``, so that every rising
edge of ``cfg_clk`` follows a rising edge of ``clk``. At the block's pins ``cfg_clk`` must arrive 0 to 80 ps after
``clk`` at every corner. The block times the paths between the two clocks as single-cycle synchronous paths and has no
synchronizer between them, so no other source for ``cfg_clk`` is supported. Every mode's constraints state the window
as a source latency of 0 ps early and 80 ps late on ``cfg_clk``.

Each clock enters one pin and reaches its registers through the block's own tree. The table gives the insertion
delay from the pin to the register clock pins, measured on the final database of r18 with an ideal edge at the pin
and no on-chip variation. The SRAM clock pins are leaves of the ``clk`` register tree and are listed apart.

===========  ======  ========================  ===========  ==================
Clock        Corner  Flops, least to greatest  Flops, mean  SRAM clock pins
===========  ======  ========================  ===========  ==================
``clk``      SS      316.2 to 373.9 ps         345.7 ps     255.2 to 310.1 ps
``clk``      FF      203.3 to 245.8 ps         218.6 ps     155.0 to 199.5 ps
``cfg_clk``  SS      418.3 to 420.8 ps         419.3 ps
``cfg_clk``  FF      243.2 to 245.4 ps         244.1 ps
===========  ======  ========================  ===========  ==================

The timing models carry the earliest and latest arrival over all these pins as ``min_clock_tree_path`` and
``max_clock_tree_path``. In r18 these were 251.4 and 373.9 ps for ``clk`` at SS, 152.7 and 245.8 ps at FF, and
410.0 and 420.8 ps for ``cfg_clk`` at SS, 239.3 and 245.4 ps at FF. Balance the top's tree so that the registers
that face the block are clocked at about the block's mean, because the port budgets below count from that arrival.
The ``clk`` pin loads the top's tree with 16.2 fF at SS and 16.7 fF at FF, and the ``cfg_clk`` pin with 1.1 fF, in
r18.

Port timing
-----------

The budgets give the time that the logic outside the block may use, counted from the mean clock arrival at the
block's port registers. The input delay is the time from the clock edge to the input pin, and the output delay is the
time that the outside needs from the output pin to the next edge. Minimum delays are 0, so the outside may launch and
capture at the block's mean clock arrival. The input capacitance is that of the timing models in r18.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 10 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
     - Input capacitance
   * - ``query_*``, ``commit_*``
     - clk
     - 400 ps
     - 400 ps
     - west
     - 0.68 to 1.62 fF
   * - ``cost_*``
     - clk
     - 450 ps
     - 450 ps
     - west
     - 0.75 to 0.83 fF
   * - ``dma_*``
     - clk
     - 550 ps
     - 550 ps
     - north
     - 0.69 to 0.98 fF
   * - ``axil_*``
     - cfg_clk
     - 1.0 ns
     - 1.0 ns
     - south
     - 0.74 to 2.61 fF
   * - ``rst_n``, ``cfg_rst_n``
     - own clock
     - 400 ps, 800 ps
     -
     - south
     - 0.71 to 0.79 fF
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - clk
     - 400 ps
     - 400 ps
     - south
     - 0.69 to 0.88 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - cfg_clk
     - 800 ps
     - 800 ps
     - south
     - 0.82 to 0.89 fF

Every data port is registered inside the block, behind a buffer placed at its pin, and no combinational path runs
from an input to an output. Sign-off assumes that a BUFx2_ASAP7_75t_L drives every input, the clock pins included,
and that every output drives 4 fF. The reset budgets are 40% of their clock's period. In the functional mode the scan
ports are timed at the same 40%, while ``scan_en`` and ``test_mode`` are held low. The 88 input bits that the block
does not read and the four output bits that it holds constant follow from the interface's formats, and they carry no
timing.

Timing at the top
-----------------

The two Liberty models contain these arcs, all against the port's clock from the table above:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Arcs
   * - Every input that the block reads, 257 bits
     - ``setup_rising`` and ``hold_rising``, single values
   * - Every output that the block drives from a register, 444 bits
     - ``rising_edge`` (clock to output), tables over the load from 1.44 to 92.16 fF
   * - ``clk``, ``cfg_clk``
     - ``min_clock_tree_path`` and ``max_clock_tree_path``
   * - ``scan_en``, ``test_mode``, unread and constant bits
     - None
   * - VDD, VSS
     - None. The netlist has no supply ports

Use the SS model for setup. The FF model holds the fast corner's delays, but OpenSTA's ``write_timing_model`` keeps
only the latest path from a clock pin to each output, so its clock-to-output lies after the earliest arrival. How far
after depends on the release.

In release 1.1 every output is driven from one register through its output inverter and buffers, and the models are
written with the port loads taken off before the parasitics are read. At FF with 4 fF on the pin, the model lies 4.0
to 11.9 ps after the earliest arrival at every one of the 444 outputs that the block drives from a register (r21,
``make check-model-arrival``). Time hold at the top with the FF model of release 1.1, and keep at least 12 ps of hold
margin on the paths that start at the block's outputs. The check fails if any output is more than 15 ps off.

In release 1.0 the ten ready and valid outputs are each reached from their own register and from the reset leaf that
gates them, and the model keeps the later path. Its models also count the 4 fF port load twice, which puts every other
output 9 to 17 ps late in the model. A hold check at the top with the FF model of release 1.0 is optimistic by up to
190 ps, so sign hold at the top with flat timing on that release's netlist and SPEF. The table gives the ten outputs
at FF with 4 fF on the pin, each at the transition with the larger difference, on the release's database (r19) and
on the ECO's (r21).

=================  =========  ============  ===========  =========  ============  ===========
Output             1.0 model  1.0 earliest  1.0 late by  1.1 model  1.1 earliest  1.1 late by
=================  =========  ============  ===========  =========  ============  ===========
``query_ready``    443.1 ps   282.5 ps      160.6 ps     283.7 ps   276.3 ps      7.4 ps
``commit_ready``   448.7 ps   305.3 ps      143.3 ps     279.5 ps   272.1 ps      7.4 ps
``cost_valid``     488.9 ps   299.1 ps      189.8 ps     308.3 ps   296.7 ps      11.6 ps
``dma_in_ready``   441.2 ps   302.1 ps      139.2 ps     307.4 ps   297.2 ps      10.1 ps
``dma_out_valid``  443.3 ps   341.0 ps      102.3 ps     323.4 ps   311.5 ps      11.9 ps
``axil_awready``   381.7 ps   356.1 ps      25.6 ps      349.5 ps   343.6 ps      5.9 ps
``axil_wready``    391.0 ps   366.5 ps      24.5 ps      358.1 ps   352.0 ps      6.0 ps
``axil_arready``   408.8 ps   352.6 ps      56.2 ps      391.9 ps   382.5 ps      9.4 ps
``axil_bvalid``    387.6 ps   356.9 ps      30.7 ps      352.0 ps   345.9 ps      6.1 ps
``axil_rvalid``    397.2 ps   367.0 ps      30.2 ps      369.5 ps   362.1 ps      7.4 ps
=================  =========  ============  ===========  =========  ============  ===========

The earliest arrivals of release 1.1 differ from those of 1.0 because the AND gate has left the path, and at
``axil_arready`` and ``axil_rvalid`` because the earliest path of 1.0 started at the reset leaf.

In flat timing, hold inside a hardened block has read 4 to 6 ps worse than in the block alone, and the block keeps
about that margin. In r18 the flow's own timing on the extracted parasitics gave a worst hold slack of +7.1 ps at FF
and +15.7 ps at SS, after hold repair on the extracted wires with margins of 10 ps and then 5 ps, and a worst setup
slack of +9.8 ps at SS. A hold miss inside the block in flat timing is repaired by an ECO on the block's database,
not at the top.

The models carry no on-chip variation, because ``write_timing_model`` sets the constraints' derates aside. Apply the
top's own, which for the block's sign-off is 5% on cells and nets. The SRAM macros have only a typical timing view and
are derated by a further 10% in the block's constraints. No port path and no clock path to a register passes through
an SRAM, so the models do not depend on those views. The slack of paths that start or end at an SRAM does, and it is
an estimate.

Tiles
-----

Run each tile in this order:

#. Load the tile's starting CDFs, 256 beats, with ``dma_in_first`` on beat 0.
#. Send a tile start on the commit link. It may be sent while the load is still running, and it waits for the load.
   Write CONTROL for the tile before you send the tile start or before the load's last beat, whichever comes later.
   The block samples CONTROL.ADAPT_DISABLE when the tile-start copy begins, which is after both.
#. For each superblock, send queries and commits, then a superblock end with the next superblock column and the
   ``new_row`` flag.
#. Send a tile end, and take the save in full, 256 beats with ``dma_out_first`` on beat 0.

Every tile needs its own load, also when the tiles of one frame start from the same CDFs. After a tile end the
tile-start copy holds that tile's final CDFs, and the block holds off the next tile start until a new load has
completed. A new load is accepted only after the last save beat has been taken, so the DMA engine must drain the
save first. Keep the save of the tile whose CDFs AV1 carries into the next frame (the tile that
``context_update_tile_id`` names). The other saves can be discarded.

Resets
------

Both resets are synchronous and active low. Hold each low for at least four edges of its own clock with the clocks
running. At power-up assert both. Either may later be asserted alone. Every ready and valid output of the domain falls
two edges after its reset pin is sampled low, and a transfer in those two edges is lost with the rest of the domain's
state, so treat it as not sent.

After a core reset (``rst_n``):

#. The DMA engine abandons its transfers and sends the next load from beat 0, with ``dma_in_first`` set on that beat.
   The block discards every beat until one carries the flag, so a beat held valid across the reset without it is
   lost and must be sent again.
#. A save cut by the reset is lost. Reload the tile from its last complete save, or from the frame's starting CDFs.
#. Mode decision discards a result that was cut short (one without its ``cost_last`` beat) and repeats the queries
   and commits that it still needs. It sends a tile start once the load has been sent, and queries again when
   ``query_ready`` rises after that tile start.
#. Software can clear STATUS.CORE_RESET once it has handled the reset.

A configuration reset (``cfg_rst_n``) drops an AXI4-Lite transaction in progress without a response. Reset the
AXI4-Lite master at the same time, or assert ``cfg_rst_n`` only while no transaction is outstanding. Write CONTROL
again before the next tile if it should not be 0.

Test
----

Tie ``scan_en`` and ``test_mode`` low in functional operation. For scan shift, run both clocks at 100 MHz from one
source, with ``cfg_clk`` in the same 0 to 80 ps window after ``clk``, and hold ``scan_en`` and ``test_mode`` high.
``scan_en`` turns every clock gate on, and ``test_mode`` holds the SRAM macros idle, so their contents survive a
shift. The shift budgets are 4.0 ns on every port, 40% of the 10 ns period. The block is constrained for shift and for
functional operation only, and the macros have no built-in self-test.

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` through 7,176 scan flops. The flops pass the chain on
from their inverted output, so a chain with an odd number of flops inverts. The lengths are those of r18, and release
1.1 keeps every chain as it is, because ECO 1 adds and removes no flop.

=============================  =========  =========  ==========
Chains                         Clock      Flops      Inverting
=============================  =========  =========  ==========
0, 10                          clk        471        yes
1 to 4, 6, 7, 11               clk        475        yes
5, 13                          clk        474        no
8, 9, 12                       clk        472        no
14                             clk        476        no
15                             cfg_clk    69         yes
=============================  =========  =========  ==========

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/flow/views``. Each names the block: the LEF
macro and the Liberty cell are ``rate_estimator``, and the libraries are ``rate_estimator_ss`` and
``rate_estimator_ff``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - How it is written
   * - Layout
     - ``rate_estimator.gds``
     - Streamed from the final DEF by KLayout with the kit's cell layouts. The kit has no layout for the SRAM
       macros, so ``fakeram7_64x256`` and ``fakeram7_128x64`` are empty cells in it
   * - Abstract
     - ``rate_estimator.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, which obstructs each layer that the block uses over the whole
       outline
   * - Timing models
     - ``rate_estimator_ss.lib``, ``rate_estimator_ff.lib``
     - ``write_timing_model`` on the extracted final database, in one session for each corner with only that
       corner's libraries loaded. With both loaded, the fast model takes the slow clock-to-output. The functional
       constraints are read without ``set_driving_cell``, which would add the driver's delay to every arc, and with
       no source latency on ``cfg_clk``, so that the top times the divider itself
   * - Netlist
     - ``rate_estimator.v``
     - ``write_verilog`` without the filler and tap cells
   * - Parasitics
     - ``rate_estimator.spef``
     - Extracted from the final database with the platform's rules, one file for both corners
   * - Constraints
     - ``rate_estimator_func.sdc``, ``rate_estimator_scan_shift.sdc``
     - ``write_sdc`` after each mode's constraints are read on the final database with its parasitics, as sign-off
       applies them. The port delays refer to the block's register nearest the mean clock arrival

The abstract and both timing models are also committed in ``views/``, each headed by a comment that names
``make views`` as its generator. After a run that changes them, ``make views-commit`` copies the built files there.
Every whole sign-off run checks that the committed files equal the ones just built.

``make eco1`` writes the same views of release 1.1 into ``build/eco1/views`` with the same scripts, except that the
timing models come from ``eco/eco1/timing_model.tcl``. It takes the 4 fF port loads off before the parasitics are
read, because the output nets' reduced parasitics otherwise keep the load and the models' load tables add it again.
The abstract and timing models of release 1.1 are committed in ``views_eco1/``, and ``make eco1-views-commit``
copies them there. The ECO's sign-off compares them with the ones just built, and ``views/`` keeps those of release
1.0.

The four-pipe derivative (release 2.0) has its own outline, 155.790 by 248.400 um, and its own views. So that
a top-level library can hold it beside release 1.1, its views carry the cell name ``rate_estimator_pipes4``: the GDS
top cell, the LEF macro and its ``FOREIGN`` name, the Liberty cell and the libraries ``rate_estimator_pipes4_ss`` and
``rate_estimator_pipes4_ff``, the netlist module, the SPEF design and the SDC's ``current_design``. The RTL top stays
``rate_estimator``, so the shared scripts write the views under that name into ``build/pipes4/views_raw``, the timing
models by ``eco/eco1/timing_model.tcl`` as for release 1.1, and ``make pipes4-views`` renames them into
``build/pipes4/views`` with ``derivatives/pipes4/views.py``. The script changes only the lines that name the cell
(three in the LEF, two in each Liberty file, one each in the netlist, SPEF and SDC), fails unless it finds exactly
those, and checks that the renamed GDS holds the same number of cells under the new top cell. Every other line is
copied as written, so the views differ from the built ones only in the name. The abstract and timing models are
committed in ``views_pipes4/`` (``make pipes4-views-commit``), and the derivative's sign-off compares them with the
ones just built.

=====================================  =====================================  ========================================
View                                   Release 1.1 (``build/eco1/views``)     Derivative (``build/pipes4/views``)
=====================================  =====================================  ========================================
Layout                                 ``rate_estimator.gds``                 ``rate_estimator_pipes4.gds``
Abstract                               ``rate_estimator.lef``                 ``rate_estimator_pipes4.lef``
Timing models                          ``rate_estimator_ss.lib``, ``_ff``     ``rate_estimator_pipes4_ss.lib``, ``_ff``
Netlist                                ``rate_estimator.v``                   ``rate_estimator_pipes4.v``
Parasitics                             ``rate_estimator.spef``                ``rate_estimator_pipes4.spef``
Constraints                            ``rate_estimator_func.sdc`` and scan   ``rate_estimator_pipes4_func.sdc`` and scan
=====================================  =====================================  ========================================
