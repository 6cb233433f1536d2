Runs
====

Every run that decided something, newest last. Timing is at the slow corner (slow_1p08V_125C)
with the long-life derates of the SDC and ideal clocks, read after placement. Cells are counted
without buffers, area is standard-cell area without macros. From trial-5 on, timing is read after
the clock tree with propagated clocks, at the stage named, and hold also at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
   * - trial-1
     - 3a710e8
     - port_engine
     - placement
     - 38,312
     - not recorded
     - 76.7%
     - -8.368
     - -17,940.8
     - -0.654
     - not run
     - not run
   * - trial-1
     - 3a710e8
     - ntg_top
     - placement
     - 16,960
     - not recorded
     - not recorded
     - -7.746
     - -835.13
     - -0.630
     - not run
     - not run
   * - trial-2
     - 01e4e6a
     - port_engine
     - placement
     - 29,140
     - 702,336
     - 55.7%
     - -0.525
     - -6.82
     - -0.655
     - not run
     - not run
   * - trial-2
     - 01e4e6a
     - ntg_top
     - placement
     - 17,595
     - not recorded
     - 44.3%
     - +1.340
     - 0
     - -0.407
     - not run
     - not run
   * - trial-3
     - 251fddb
     - port_engine
     - placement
     - not recorded
     - 704,366
     - 55.7%
     - +0.957
     - 0
     - -0.658
     - not run
     - not run
   * - trial-3
     - 251fddb
     - ntg_top
     - placement
     - not recorded
     - not recorded
     - not recorded
     - +1.288
     - 0
     - -0.472
     - not run
     - not run
   * - trial-4
     - 2ea2167
     - port_engine
     - placement
     - 29,154
     - 704,345
     - 53.5%
     - +0.924
     - 0
     - -0.656
     - not run
     - not run
   * - trial-4
     - 910576c
     - ntg_top
     - placement
     - 17,595
     - 541,680
     - 55.1% of the strip
     - +0.710
     - 0
     - -0.469
     - not run
     - not run
   * - trial-5
     - dc2c8da
     - port_engine
     - extraction
     - 29,154
     - not recorded
     - 56.8%
     - -0.033
     - -0.03
     - -0.010 (fast -0.128)
     - 0
     - 0 (8 antenna nets)

   * - trial-6
     - 16f18ff
     - port_engine
     - extraction
     - not recorded
     - 772,748
     - 56.8%
     - +0.757
     - 0
     - +0.021 (fast -0.127)
     - 0
     - 0 (4 antenna nets)
   * - trial-6
     - 11de760
     - ntg_top
     - global route (scratch, trial-4 netlist)
     - not recorded
     - not recorded
     - 35.6% of the rows
     - +0.672
     - 0
     - -0.006 (fast +0.022)
     - 0
     - not run

   * - trial-7
     - bcef2e0
     - port_engine
     - final, sign-off without decks
     - not recorded
     - 786,550
     - 57.5%
     - +0.647
     - 0
     - +0.125 (fast +0.012)
     - 0
     - 7 open clock nets, 146 spacing
   * - signoff-1
     - fe43ba4
     - port_engine
     - GDS, full sign-off
     - 30,849 synthesized
     - 793,170
     - 56.8%
     - -0.351
     - -0.71
     - -0.571 (fast -0.497)
     - 0
     - 360 deck errors, 4 open clock nets
   * - signoff-1
     - 06d8396 and bcef2e0
     - ntg_top
     - global route; detailed route left 10,207 violations
     - not recorded
     - not recorded
     - 36.2% of the rows
     - +1.228
     - 0
     - +0.037 (fast -0.004)
     - 0
     - not run

   * - trial-8
     - e446150
     - ntg_top
     - detailed route, first iteration (scratch, from signoff-1's placement)
     - not recorded
     - not recorded
     - 36.2% of the rows
     - +0.805 (global route)
     - 0
     - +0.037 (fast -0.018)
     - 0
     - 32,591 after one iteration

   * - trial-9
     - 72b4d43
     - ntg_top
     - detailed route, two iterations (scratch, on the placed partition's views)
     - not recorded
     - not recorded
     - 96-row strip
     - +0.652 (global route)
     - 0
     - +0.195 (fast +0.047)
     - 0
     - 4,692 after two iterations

   * - signoff-2
     - ce63b96
     - port_engine
     - GDS, full sign-off
     - 30,849 synthesized
     - 791,971
     - 56.7%
     - -0.157
     - -0.28
     - +0.203 (fast +0.083)
     - 0
     - 190 deck errors, 4 open clock nets

   * - signoff-2
     - ce63b96
     - ntg_top
     - GDS, sign-off without decks, gatesim, rtl and mutants
     - 18,367 synthesized
     - 589,849
     - 26.2% of the rows at placement
     - +0.194
     - 0
     - +0.078
     - 0
     - 3 open clock nets, 18 routing errors; deck not run

   * - trial-10
     - 7cc90ff
     - port_engine
     - clock tree and global route (scratch, from signoff-2's placement)
     - not recorded
     - 1,174,609 (design area)
     - not recorded
     - +0.908 (tree), +0.266 (global route)
     - 0
     - +0.050 (fast +0.041)
     - 0
     - not run

   * - trial-11
     - 1909102
     - port_engine
     - detailed route of four clock nets (scratch, from signoff-2's repaired database)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not run
     - 0 router violations

   * - signoff-3
     - 9a8c79e
     - port_engine
     - GDS, full sign-off
     - 30,849 synthesized
     - 783,779
     - 56.3%
     - -0.224
     - -0.22
     - +0.093 (fast +0.081)
     - 0
     - 159 deck errors, 123 routing spacing errors, no open net

   * - signoff-3
     - 4f5d99f
     - ntg_top
     - GDS, full sign-off (deck ended in a run error)
     - 18,367 synthesized
     - 588,900
     - 85.1% with the partitions
     - +0.652
     - 0
     - +0.025 (fast +0.023)
     - 0
     - 13 routing spacing errors, no open net; deck count not known

   * - trial-12
     - da974f6
     - port_engine
     - repair round and ECO (scratch, from signoff-3's routed database)
     - not recorded
     - not recorded
     - not recorded
     - +0.252 (flow's extraction)
     - 0
     - +0.053 (fast -0.010, flow's extraction)
     - 0
     - 0 router violations

   * - trial-13
     - 4a593c0
     - port_engine
     - ECO with detour buffers (scratch, from trial-12's repaired database), full sign-off
     - 30,849 synthesized
     - 784,606
     - 56.3%
     - +0.259
     - 0
     - +0.057 (fast)
     - 0
     - deck passes; 8 slew pins in sign-off

   * - signoff-4
     - b17d0ca
     - port_engine
     - GDS, full sign-off: SIGNOFF PASS
     - 30,849 synthesized
     - 785,171
     - 56.4%
     - +0.259
     - 0
     - +0.081
     - 0
     - 0 (deck and routing pass)

   * - signoff-4
     - 2c07600
     - ntg_top
     - GDS, sign-off in four runs (deck, LVS and levels running at the time of writing)
     - 18,367 synthesized
     - 594,002
     - 85.1% with the partitions
     - +0.687
     - 0
     - +0.084
     - 0
     - routing passes; deck not yet counted

   * - trial-14
     - 1ac5045
     - ntg_top
     - clock tree only (scratch, from signoff-4's placement)
     - 18,367 synthesized
     - not recorded
     - not recorded
     - +0.469 (tree)
     - 0
     - +0.081 (fast +0.048)
     - not run
     - not run

   * - trial-15
     - 4d75719
     - port_engine
     - repair, two ECO rounds, GDS and views with corner parasitics (scratch, from signoff-3's routed database); six sign-off checks
     - 30,849 synthesized
     - not recorded
     - 56.5%
     - +0.237 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - routing passes; deck not run

   * - signoff-5
     - 7388ef1
     - port_engine
     - release run from a clean checkout: GDS, full sign-off, SIGNOFF PASS
     - 30,849 synthesized
     - 786,914
     - 56.5%
     - +0.237
     - 0
     - +0.082
     - 0
     - 0 (deck and routing pass)

   * - signoff-5
     - 7388ef1
     - ntg_top
     - release run from a clean checkout: GDS, full sign-off, SIGNOFF FAIL (clocks, and three checks on stale pending rows and figures)
     - 18,367 synthesized
     - 596,134
     - 85.1% with the partitions
     - +0.901
     - 0
     - +0.091
     - 0
     - 0 (deck on the main rules and routing pass)

   * - signoff-6
     - ed43e82
     - port_engine
     - signoff-5's databases; sign-off again: SIGNOFF PASS
     - 30,849 synthesized
     - 786,914
     - 56.5%
     - +0.237
     - 0
     - +0.082
     - 0
     - 0 (deck and routing pass)

   * - signoff-6
     - ed43e82
     - ntg_top
     - from its tree (far-leaf buffers) to GDS on signoff-5's placement, full sign-off: SIGNOFF FAIL (hold -0.003 ns on one scan input, record)
     - 18,367 synthesized
     - 597,607
     - 85.1% with the partitions
     - +0.676
     - 0
     - -0.003 (flat -0.127)
     - 0
     - 0 (deck on the main rules and routing pass)

   * - trial-16
     - bbe4668
     - ntg_top
     - new scan order and tree, from synthesis to routing; stopped in repair
     - 18,370 synthesized
     - not recorded
     - not recorded
     - +0.456 (routed)
     - 0
     - -0.261 (routed, before repair)
     - 0
     - 0 (router)

   * - trial-17
     - 6ffffaa
     - port_engine
     - signoff-6's databases with the final stage again; sign-off on the new bench and RTL: SIGNOFF PASS
     - 30,849 synthesized
     - 786,914
     - 56.5%
     - +0.237
     - 0
     - +0.082
     - 0
     - 0 (deck and routing pass)

   * - trial-17
     - 6ffffaa
     - ntg_top
     - from its floorplan on the views written again, to routing; stopped before repair
     - 18,370 synthesized
     - not recorded
     - not recorded
     - +0.972 (routed)
     - 0
     - -0.050 (routed, before repair)
     - 0
     - 0 (router)

   * - trial-18
     - 6c8f42b
     - port_engine
     - signoff-6's global route, trunk-first routing to the final database; check_trunks passes
     - 30,849 synthesized
     - not recorded
     - 56.5%
     - +0.282 (final)
     - 0
     - +0.088 (final)
     - 0
     - 0 (router)

   * - trial-19
     - 096345f
     - ntg_top
     - trial-17's placement, tree with sg13g2_buf_16 levels and trunks routed first, to routing; trunk check passes
     - 18,370 synthesized
     - not recorded
     - not recorded
     - +0.704 (routed)
     - 0
     - -0.113 (routed, before repair)
     - 0
     - 0 (router)

   * - signoff-7
     - 0f375b4
     - port_engine
     - make signoff from a clean checkout, trunks routed first: SIGNOFF PASS; check_trunks passes
     - 30,849 synthesized
     - not recorded
     - not recorded
     - +0.299
     - 0
     - +0.083
     - 0
     - 0 (deck and routing pass)

   * - signoff-7
     - 0f375b4
     - ntg_top
     - make signoff from a clean checkout, resumed at the top's repair stage after a session stop: 29 checks pass, slack and record fail on out-of-date pending row and recorded count; flat timing and boundary check pass
     - 18,370 synthesized
     - 595,849
     - 85.1%
     - +0.562
     - 0
     - +0.066
     - 0
     - 0 (deck and routing pass)

   * - trial-20
     - 9d21b91
     - ntg_top
     - signoff-7's second ECO round, diode stage (96 diodes), final and GDS; stricter antenna deck 4 gate shapes over 200 (40 before)
     - 18,370 synthesized
     - not recorded
     - 85.1%
     - +0.562 (final)
     - 0
     - +0.066 (final)
     - 0
     - 0 (router)

   * - release-1.0
     - b972e8a
     - port_engine
     - make signoff from a clean clone, every stage from synthesis, then signoff run --release: SIGNOFF PASS both times
     - 30,849 synthesized
     - 786,951
     - 56.5%
     - +0.299
     - 0
     - +0.083
     - 0
     - 0 (deck and routing pass)

   * - release-1.0
     - b972e8a
     - ntg_top
     - the same run, with the top's diode stage: SIGNOFF PASS both times; flat timing, boundary, four-state, scan shift, trunk and floorplan checks pass; stricter antenna check fails (4 gate shapes, worst 366.9)
     - 18,370 synthesized
     - 596,372
     - 85.1%
     - +0.562
     - 0
     - +0.066
     - 0
     - 0 (deck and routing pass)

   * - trial-21
     - b972e8a with buffers beside the partition pins (not kept)
     - ntg_top
     - 1,076 buffers beside the partition pins, from placement on release-1.0's build; the repair stage's reroute stopped at 1,141 violations after 10 iterations; at the routed stage the stricter antenna reading gives 23 shapes, worst 879.9, against release-1.0's 30, worst 423.8
     - 18,370 synthesized
     - n/a
     - 85.1%
     - +0.304 (routed)
     - 0
     - -0.178 (routed)
     - 0
     - 0 (routed), 1,141 (repair, stopped)
   * - trial-22
     - e0386c4, the antenna ECO started from the routed stage
     - ntg_top
     - antenna ECO on release-1.0's routed top (rebuilt): 13 diodes on 9 nets, route clean; stricter antenna reading 7 shapes, worst 229.5, against 30, worst 423.8; the two gates that fail release 1.0 unchanged
     - 18,370 synthesized
     - n/a
     - 85.1%
     - +0.242 (routed)
     - 0
     - -0.293 (routed)
     - 0
     - 0

   * - trial-23
     - 2223eee before its renaming fix, on the routed stage
     - ntg_top
     - antenna ECO asking for a Metal4 diode on the 56 partition inputs with none inside, 30% margin: 209 diodes on 63 nets routed clean in round 1; round 2 stopped on DRT-0297
     - 18,370 synthesized
     - n/a
     - 85.1%
     - +0.242 (routed)
     - 0
     - -0.293 (routed)
     - 0
     - 0 (round 1)
   * - trial-24
     - 2223eee, one round, on the routed stage
     - ntg_top
     - as trial-23, one round: stricter antenna reading 5 shapes, worst 229.5; u_port2 cfg_wdata[4] cleared; the top's own gates at 229.5 and 200.1 remain
     - 18,370 synthesized
     - n/a
     - 85.1%
     - +0.242 (routed)
     - 0
     - -0.293 (routed)
     - 0
     - 0

   * - signoff-8
     - 636a243, views and sign-off 698c031 and 47dad33
     - port_engine
     - make signoff from a clean clone after the RTL and flow repairs, every stage from synthesis: SIGNOFF FAIL on record (figures of release-1.0) and mutants (25 of 30); trunk, floorplan, scan shift and four-state checks pass
     - 30,847 synthesized
     - 778,298
     - 56.1%
     - +0.329
     - 0
     - +0.089
     - 0
     - 0 (deck and routing pass)

   * - signoff-8
     - 636a243, from the views on 698c031
     - ntg_top
     - the same run: routed with the trunk rule on 50 nets from clk and axi_aclk, router DRC 0; stopped in the repair stage
     - 18,538 synthesized
     - not recorded
     - not recorded
     - +0.516 (routed)
     - 0
     - -0.106 (routed)
     - 0
     - 0 (routed stage)

   * - signoff-9
     - signoff-8's database, sign-off at 93545e4
     - port_engine
     - sign-off again after the record took signoff-8's figures: SIGNOFF OPEN, 29 passed, open on mutants (25 of 30, pending); trunk check passes
     - 30,847 synthesized
     - 778,298
     - 56.1%
     - +0.329
     - 0
     - +0.089
     - 0
     - 0 (deck and routing pass)

   * - signoff-9
     - 9c2b9ac, from signoff-8's routed stage
     - ntg_top
     - repair with trunks held before its global route and a full route, ECO, diode and final stages; SIGNOFF OPEN, 29 passed, open on levels (the partition's mutants); flat and boundary timing pass; trunk check fails on 12 wires at the partition clk pins
     - 18,532 synthesized
     - 601,283
     - 85.2% (with partitions)
     - +0.445
     - 0
     - +0.088
     - 0
     - 0 (deck and routing pass)

   * - signoff-10
     - 2ddcd4a (RTL of 16aa664)
     - port_engine
     - from synthesis in an empty build folder with the edge-aligned core reset, to GDS with router DRC 0; SIGNOFF FAIL: 27 passed, failed electrical (an SRAM read-data net 0.09 fF over 64 fF) and record (wire length), open on mutants (25 of 30)
     - 30,875 synthesized
     - 786,370
     - 56.4%
     - +0.349
     - 0
     - +0.090
     - 0
     - 0 (router)

   * - signoff-11
     - a688cfc (SRAM output buffer in the ECO rounds), sign-off at 00ee654
     - port_engine
     - signoff-10's build from the ECO stage, to GDS with router DRC 0; SIGNOFF OPEN: 28 passed, open on mutants (25 of 30, pending); electrical passes
     - 30,875 synthesized
     - 786,374
     - 56.4%
     - +0.331
     - 0
     - +0.090
     - 0
     - 0 (deck and routing pass)

   * - signoff-11
     - a688cfc, on signoff-11's partition views
     - ntg_top
     - from the floorplan; routed with DRC 0 (extracted: setup -0.141 ns, hold -0.330 ns at slow and -0.171 ns at fast); repair stage stopped in its full detailed route (420 violations after iteration 7), no GDS and no sign-off
     - 18,477 synthesized
     - not recorded
     - not recorded
     - -0.141 (routed)
     - -0.14 (routed)
     - -0.330 (routed)
     - 0
     - 0 (routed stage)

   * - signoff-12
     - e7cf1fd
     - port_engine
     - from synthesis, clk pin on a Metal4 track and new global-route estimates; to GDS with router DRC 0; SIGNOFF OPEN: 28 passed, open on mutants (25 of 30, pending)
     - 30,875 synthesized
     - 788,565
     - 56.5%
     - +0.381
     - 0
     - +0.092
     - 0
     - 0 (deck and routing pass)

   * - signoff-12
     - c7a16fa, on signoff-12's partition views
     - ntg_top
     - from the floorplan to GDS with router DRC 0; trunk check fails on 4 pin-access wires; no sign-off
     - 18,477 synthesized
     - not recorded
     - not recorded
     - +0.206 (final stage)
     - 0 (final stage)
     - +0.051 (final stage)
     - 0
     - 0 (router)

   * - trial-25
     - 4878fbc (buffer distance 500, 200 and 300 um), on signoff-12's placed partition
     - port_engine
     - clock tree and global route only: worst clock net 0.491 ns on the global route at 500 um, 0.431 ns at 200 um; insertion 1.473, 1.688 and 1.554 ns at the tree stage
     - 30,875 synthesized
     - not recorded
     - not recorded
     - +0.056 (global route, 200 um)
     - 0
     - -0.200 (global route, 200 um)
     - 0
     - not routed

   * - signoff-13
     - b5dba18
     - port_engine
     - from synthesis, clock-path slew repairs and SRAM input diodes; to GDS with router DRC 0; worst clock net 0.337 ns; SIGNOFF OPEN: 28 passed, open on mutants (25 of 30, pending)
     - 30,875 synthesized
     - 780,978
     - 56.2%
     - +0.339
     - 0
     - +0.092
     - 0
     - 0 (deck and routing pass)

   * - signoff-13
     - b5dba18 to aef943b, on signoff-13's partition views
     - ntg_top
     - from the floorplan, clock-path slew repairs, SRAM input diodes and trunk width at the partition clock pins; to GDS with router DRC 0; worst clock net 0.277 ns; trunk check passes; SIGNOFF OPEN: 29 passed, open on levels (the partition's mutants); boundary timing fails at slow (0.94 ns at the lane outputs)
     - 18,471 synthesized
     - 598,977
     - 85.2% (with the partitions)
     - +0.471
     - 0
     - +0.083 (fast)
     - 0
     - 0 (deck and routing pass)

Records: :doc:`trial-1`, :doc:`trial-2`, :doc:`trial-3`, :doc:`trial-4`, :doc:`trial-5`,
:doc:`trial-6`, :doc:`trial-7`, :doc:`signoff-1`, :doc:`trial-8`,
:doc:`trial-9`, :doc:`signoff-2`, :doc:`trial-10`, :doc:`trial-11`, :doc:`signoff-3`,
:doc:`trial-12`, :doc:`trial-13`, :doc:`signoff-4`, :doc:`trial-14`, :doc:`trial-15`, :doc:`signoff-5`, :doc:`signoff-6`,
:doc:`trial-16`, :doc:`trial-17`, :doc:`trial-18`,
:doc:`trial-19`, :doc:`signoff-7`, :doc:`trial-20`, :doc:`release-1.0`, :doc:`trial-21`, :doc:`trial-22`, :doc:`trial-23`, :doc:`trial-24`, :doc:`signoff-8`, :doc:`signoff-9`, :doc:`signoff-10`, :doc:`signoff-11`, :doc:`signoff-12`, :doc:`trial-25`, :doc:`signoff-13`.
