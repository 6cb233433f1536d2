signoff-4: the partition signed off, and the top with two ECO rounds
=====================================================================

This run continued the build in ``build/`` rather than starting from a clean checkout, to fit the
session. What each level came from:

- Partition: signoff-3's routed database (placement, tree and route from the scripts of
  9a8c79e) and trial-12's repair round (da974f6). The first ECO round ran with the script of
  4a593c0 (limit over 1.12, output ports, halfway buffers), whose name lookup skipped every net
  with an index in its name and which placed buffers from cell centres. The second round, the
  final stage and the views ran with b17d0ca. Both rounds' drivers were standard cells, so the
  later change to pin positions (2c07600, below) would have moved no buffer by more than a cell.
- Top: from its floorplan on trial-12's partition views, with the scripts of 95f25f7 through the
  repair round (the aclk root split of d4ecedc included), the first ECO round at 4a593c0, and the
  second round and the final stage with the partition's final views at 2c07600. Its GDS holds
  the final partition's GDS. The partition's views changed under the top in two ways: the
  first ECO round's repeaters on eight output ports, and up to 0.00001 ns elsewhere.

The two stages that ran from scratch copies were stopped and run again three times while the ECO
script changed, and two stage logs (the partition's and the top's first ECO round) were lost
that way. Their RESULT lines are kept in trial-13 and in the top's ``eco.log`` as the runs
printed them. A release run from a clean checkout is still owed.

Partition
---------

::

    SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals,
      faults, record
    figures: synth_cells=30849 cell_area_um2=7.8517e+05 wire_length_um=3.2748e+06
      power_mw=32.15 setup_slack_ns=0.2592 hold_slack_ns=0.081114
      clock_latency_ns=1.421 clock_skew_ns=0.442 ir_drop_pct=0.049

The run took 55 minutes on 6 jobs, with --record. The main deck took 3,292 s. Mutants catch
86.7% (26 of 30) and control mutants 90% (18 of 20); lines 99.4%, branches 98.2%.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3
     - signoff-4
   * - routing
     - 120 Metal4 and 3 Metal5 spacing errors
     - pass
   * - drc
     - 159
     - pass
   * - slack
     - setup -0.224 ns
     - setup +0.259 ns at slow, hold +0.081 ns (both modes, all corners)
   * - electrical
     - 380 slew pins, 14 capacitance pins
     - pass
   * - clock latency at slow
     - 1.43 ns
     - 1.42 ns (budget 1.2 ns, pending)

The flow's own figures:

::

    RESULT port_engine eco_round detour_buffer eco_round_detour_0 on u_rules/g_rule\[2\].mask_q\[5\]
    RESULT port_engine eco_round rerouted_nets 68   (30 hold buffers)
    RESULT port_engine eco_round drc_violations 0
    RESULT port_engine utilization 56.4% (1191786 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final slow setup_wns 0.252 ns   hold_wns 0.053 ns
    RESULT port_engine final fast setup_wns 1.565 ns   hold_wns 0.049 ns
    RESULT port_engine final insertion_slow_ns mean 1.508 min 1.340 max 1.777 skew 0.438
    RESULT port_engine final sram_advance 0.831 / 0.628 / 0.631 ns

Top
---

The tree put the partitions' clk pins at 1.29 to 1.47 ns and the top's registers at 2.95 ns
(skew 0.371 ns), aclk padded to the clk registers. Global routing had no overflow and the
detailed route ended with no violation. After the repair round the top's extraction read -0.059
ns of hold at fast into the statistics SRAM's data and address pins: its second slew pass (370
buffers on 554 nets) ran after hold repair and sped up paths that hold repair had padded. The
second ECO round repaired hold (4 buffers) and buffered 28 nets over the limit over 1.12, most of
them partition outputs into the strip.

::

    RESULT ntg_top eco_round detoured_nets 28
    RESULT ntg_top eco_round rerouted_nets 229
    RESULT ntg_top eco_round drc_violations 0
    RESULT ntg_top utilization 85.1% (9192762 um2 of cells and macros in 10801392 um2)
    RESULT ntg_top final slow setup_wns 1.073 ns   hold_wns 0.216 ns
    RESULT ntg_top final fast setup_wns 2.965 ns   hold_wns 0.045 ns
    RESULT ntg_top final insertion_slow_ns mean 2.948 min 2.836 max 3.207 skew 0.371
    RESULT ntg_top final sram_advance u_route 0.815 ns, u_stats 0.530 ns

The top's sign-off was split in runs of its own, so that the deck has the memory to itself after
signoff-3's run error (an out-of-memory kill): every check but drc, lvs, levels and equiv on 6
jobs while the partition's sign-off ended, then equiv, then power and ir once the partition's
run had passed, and drc, lvs and levels on 2 jobs.

::

    SIGNOFF FAIL ntg_top (not signed off): 23 passed; failed: routing, record; open: rtl,
      electrical; not run: equiv, drc, lvs, levels
    figures: synth_cells=18367 cell_area_um2=5.94e+05 wire_length_um=3.6105e+06
      setup_slack_ns=0.687 hold_slack_ns=0.084

routing and record failed only on their pending rows from signoff-3, which are removed. rtl and
equiv stay open on the 8 scan_in pins of u_port0 (tool rows). electrical has one slew pin and one
capacitance pin at slow:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3
     - signoff-4
   * - routing
     - 13 Metal4 spacing errors
     - pass
   * - slack
     - setup +0.652 ns, hold +0.023 ns
     - setup +0.687 ns, hold +0.084 ns
   * - electrical
     - 254 slew pins, aclk root fanout 16
     - clkbuf_sram_RM_IHPSG13_1P_256x64_c2_bm_bist6472/A 0.933 ns (SRAM clock branch);
       u_route.u_table.u_macro/A_DOUT[11] 71.3 fF against 64 fF
   * - rtl
     - 231 registers, 7 outputs, 37 partition inputs unproved
     - only u_port0/scan_in[7:0]
   * - clocks, gatesim, mutants, slack, parasitics and 18 more
     - pass
     - pass

The power check of the first top run read the partitions as their Liberty alone (21.9 mW),
because the partition's own run had not yet written its report. Run again after it, power and ir
pass with each partition at its own run's 32.15 mW:

::

    PASS  power        4 of 4 items passed, 255 s
    PASS  ir           2 of 2 items passed, 360 s
    figures: power_mw=150.48 (ir_drop_pct 0.112)

The run of drc, lvs and levels (2 jobs) read the pending list before the lvs row was removed.
LVS took 2,310 s and matched the whole top with the signed-off partitions as black boxes, so it
failed only on that row:

::

    FAIL  lvs          12 of 13 items passed, 2310 s
            fail pending/*: nothing fails under the pending row ntg_top:lvs: remove the row
            note: black boxes, not checked inside: port_engine (passed in
              build/signoff/port_engine/report.json)

The deck did not finish. Its front and wells tables wrote no marker and its back-end table wrote
1,168 (1,138 M1.b, 15 M5.b, 15 M5.e, read from the deck's own report file before sign-off judged
it), and the single-threaded maximal deck had run for about three hours when the session ended.
The levels check, which runs after it, gave no verdict either.

Project checks
--------------

::

    FLAT func slow_1p08V_125C setup 0.687 ns (TNS 0.000) hold 0.106 ns (TNS 0.000)
    FLAT func fast_1p32V_m40C setup 3.215 ns (TNS 0.000) hold 0.067 ns (TNS 0.000)
    FLAT shift slow_1p08V_125C setup 15.412 ns (TNS 0.000) hold 0.106 ns (TNS 0.000)
    FLAT shift fast_1p32V_m40C setup 17.589 ns (TNS 0.000) hold 0.067 ns (TNS 0.000)
    SCAN SHIFT PASS, 8 chains of 853 853 853 853 853 853 853 846 flops, 918 shifts
    SCAN SHIFT PASS, 8 chains of 4038 4038 4038 4039 4038 4038 4038 4011 flops, 4104 shifts
    check_floorplan port_engine: all passed
    check_floorplan ntg_top: all passed
    check_trunks: port_engine 39 and ntg_top 13 wires below Metal4 longer than 6.0 um

Each flat case reports 2,288 drivers without parasitics, which the script counts and does not
judge. Four-state passes.

Pictures: ``images/signoff-4_port_engine_placed.png``, ``images/signoff-4_ntg_top_placed.png``.
