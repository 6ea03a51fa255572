The rtl check's mismatch traced, and the far-hung clock sinks
=============================================================

Commits ec616cc (synthesis), c981161 (clock tree) and 2183a07 (RTL), on 2026-12-21. This record covers three short
runs that found the causes of two sign-off misses of the run record *Frozen RTL to GDS and the first whole sign-off*
(r11), and a clean-checkout run (r12) that was stopped in detailed routing once those causes were fixed.

The rtl check
-------------

In r11 the ``rtl`` check failed while ``equiv`` (final netlist against the synthesized netlist) passed, so the
difference lay between the RTL and synthesis. The check's own lines::

    registers : 35 of 7192 registers' next states differ from the RTL: u_commit_unit.entry_first_row[0], ...
    macros : 2 of 2194 macro inputs differ from the RTL: u_cdf_query1_lo.u_ram/addr_in[4], u_cdf_query1_hi.u_ram/addr_in[5]
    note: 3 registers of the RTL have no partner: u_query_unit.chroma_address[5], u_query_unit.alpha_u_address[4],
          u_query_unit.alpha_v_address[4]
    note: 6 registers of the final netlist have no partner: u_commit_unit._1398_, u_commit_unit._1399_,
          u_query_unit._1068_, u_query_unit._1069_, u_query_unit.start_node[0] and 1 more
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded
          them, keep their names or list them in [[retimed]] (signoff help logic)

Diagnosis. Synthesis ran from the frozen RTL (1_synth.v written two hours after 30bf093), so the layout was not older
than the RTL. The synthesized netlist before flop mapping showed a register ``start_node`` in the query unit, with no
enable, whose input was ``node_size`` of the query port's size field: Yosys had turned the small decode functions
into tables (``proc_rom``), merged the port's size register into the tables' read ports (``memory_dff``) and rebuilt
it behind them as a register of the decoded value (``memory_map``). The commit unit's ``_1398_`` and ``_1399_`` came
the same way. The three RTL-only registers are a different case: each is loaded only with a constant 1 (the chroma
rows 33 to 61 all have bit 5 set, the CFL alpha rows 19 to 26 all read 01 in bits 5 and 4), so synthesis replaced
them by that constant, while the RTL register holds an unknown value until the first query.

Fixes.

* ec616cc: synthesis with ``-nordff`` in all three ``synth`` calls. The flops fall from 7,182 to 7,176, and
  ``start_node``, ``_1068_``, ``_1069_``, ``_1398_`` and ``_1399_`` are gone; every ``entry_first_row`` bit and
  ``port_size`` keep their names. ``signoff run --only rtl`` on the r12 clock-tree database (this synthesis): the
  registers item passed, and only the macros item failed, through the three constant registers.
* Tried and rejected: a ``keep`` attribute on every flop after ``proc``. It gave 7,537 flops (361 equal registers no
  longer merged) and still removed the three constant registers.
* 2183a07: the three constant bits are constants in the RTL (``rtl/query_unit.sv``), which is an RTL change after
  freeze with this report as its reason. ``signoff run --only rtl`` on a floorplanned database of this RTL: all seven
  items passed (ports, outputs, registers, clocks, resets, macros, loops). The bench (12 runs, 16 items), coverage
  (100% of 954 lines and 526 branches) and mutants (30 of 30, 19 of 20, the same survivor) passed on it.

Far-hung clock sinks
--------------------

In r11 two clock misses came from flops that the tree builder had hung far from their drivers, read from the routed
database of r11 with extracted parasitics:

* ``u_core_reset.pin_stage`` at (98.3, 8.4) um, next to the ``rst_n`` pin, was clocked from a repair buffer
  (``wire12209``) at (98.0, 90.7) um, which hung from ``clkbuf_3_6__f_clk_regs`` at (59.1, 181.2) um. The wire to it
  took 77 ps with a 232 ps slew at the repair buffer's input, and the flop's clock came at 449.7 ps at SS against
  383.4 ps for the other reset pipeline flops: the 72 ps port skew.
* ``u_cdf_update.adapt_hold[7]`` at (103.8, 200.6) um hung on ``clkbuf_leaf_7`` at (112.2, 124.5) um, whose other
  sinks lie near y = 106 to 112 um: 73 ps of slew at SS on its clock pin, 64.5 ps at TT.

Fix (c981161). After ``clock_tree_synthesis``, ``flow/cts.tcl`` moves each flop more than 40 um
(``clock_sink_max_distance``) from its leaf buffer onto the nearest leaf net of the same tree at the same depth (the
same clock gate or port above, the same number of buffers between), and removes any tree buffer left without loads.

* r13, ``make cts`` at c981161 on the r12 placement: one flop over 40 um, moved::

      Clock pin of u_cdf_update.entry_data\[201\]$_DFF_P_ moved from clknet_leaf_57_u_cdf_update.u_clock_gate.gated_clk
      (74.4 um) to clknet_leaf_12_u_cdf_update.u_clock_gate.gated_clk (4.5 um)

  In r12, without the move, the same flop closed the worst clock hold skew of the global-route report, with a
  target latency of 519.1 ps, where the flops' mean was 398.4 ps at SS. The stage figures at the clock tree stage
  were otherwise equal to r12's.

r12, a clean checkout at ec616cc
--------------------------------

``make signoff`` in a fresh clone with an empty build folder and an empty HOME, started 00:54 UTC. Synthesis to
global routing took 20 minutes. Global routing: no overflow on any layer, setup +2.6 ps at SS, hold +9.5 ps at FF,
the clock at the flops from 300.0 to 486.5 ps at SS. Detailed routing reached 18,304 markers after its first pass
and 2,643 after the second (r11: 20,728 and 2,939). The run was stopped there, since 2183a07 and c981161 had changed
its RTL and clock tree, and the machine was given to r14 (a clean checkout at 2183a07), which can hold only one
detailed routing at a time (about 24 GB each).
