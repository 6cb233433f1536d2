signoff-13: clock-path slew and SRAM input diodes
=================================================

Signoff-12 met the grade's 0.8 ns slew on every pin, but not the SDC's 0.4 ns on clock paths:
routed, its partition read 0.624 ns at slow on 28 inputs of the third level of the gated
subtrees (``clkbuf_3_0__f_u_check/g_row[0].row_clk/A`` the worst), and its top 0.559 ns on the
``axi_aclk`` root buffer and 0.460 ns on ``clkbuf_near6569/A``. Sign-off's electrical check
passed that partition, and the top had no sign-off. The stricter antenna reading, with the SRAM's own
metal and gates, found 248.4 on Metal3 behind ``A_ADDR[7]`` of the expected-sequence SRAM.

The build folder was empty, so both levels were built again from synthesis, the partition at
``THREADS=8`` and the top at ``THREADS=10``, with these changes (commits 4878fbc to b5dba18):

- The tree builder places buffers at most 300 um apart along its wires, not 500 um
  (trial-25). At 500 um one sg13g2_buf_16 drove a gated subtree's eight third-level buffers
  over its whole spread.
- ``repair_clock_slew`` holds every clock net to 0.30 ns at slow, at the tree stage on
  placement estimates and again on the first global route, by upsizing a driver to
  sg13g2_buf_16 or by repeaters halfway to the far loads. Each ECO round does the same on the
  extracted wires for a net over 0.36 ns, trunk nets aside, and the final stage reports every
  clock net over 0.4 ns.
- Both levels place a diode straight below each untied SRAM input at global routing, and the
  top's diode stage adds one where a repair buffer has cut the SRAM pin off from it.
- At the top, the tree stage's clock script estimates the wires again after joining the
  partition clock pins; the first try stopped there with EST-0104.

Partition
---------

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Stage                  cts         groute      routed      repaired    eco         final
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.182      +0.056      -0.051      +0.259      +0.258      +0.249
Hold WNS, slow (ns)    +0.119      -0.004      -0.141      +0.124      +0.122      +0.160
Hold WNS, fast (ns)    +0.035      -0.063      -0.101      -0.062      -0.062      +0.050
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The routed, repaired and eco columns are read from each stage's extracted wires. The detailed
route ended with 0 violations, and the repair stage touched 1,248 nets. On the global route one
clock net was over 0.30 ns and took two repeaters. After the repair stage, extraction read
0.413 ns on ``clknet_0_u_check/g_row[26].row_clk``, the root net of a gated subtree, and the
first ECO round put a repeater halfway to each of its eight loads:

::

    RESULT port_engine groute clock slew round 1: 1 nets over 0.300 ns, 0 drivers resized, 2 buffers
    RESULT port_engine groute clock slew 0 nets over 0.300 ns, worst 0.257 ns
    RESULT port_engine eco clock_slew clknet_0_u_check\/g_row\[26\].row_clk 0.413 ns
    RESULT port_engine eco clock_slew_fixes 8
    RESULT port_engine eco_round clock_slew_fixes 0
    RESULT port_engine utilization 56.2% (1187593 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final insertion_slow_ns mean 1.656 min 1.452 max 1.894 skew 0.443 (latest edge, 6820 registers)
    RESULT port_engine final boundary_insertion_slow_ns 1.614 min 1.532 max 1.792 registers 291
    RESULT port_engine final clock_slew worst 0.337 ns, 0 nets over 0.400 ns

The SRAM clock advance is 1.120, 0.657 and 0.667 ns in the final stage (stream, in-flight and
expected-sequence tables). The stream table is 0.02 ns over the plan's 1.1 ns: its flops gained
the deeper tree's delay, while the repeaters on the SRAM branch went to the two far SRAMs only.
The facing registers' mean insertion, 1.614 ns over 291 registers, misses the plan's budget of
1.6 ns by 0.014 ns (signoff-12: 1.51 ns). It rose with the clock-slew repairs, as sign-off's
clock latency did, from 1.42 to 1.51 ns. No repair of it was tried.

The stricter antenna reading of the partition's GDS no longer finds a gate inside an SRAM. The
243 diodes below the SRAM inputs cleared the 248.4 behind ``A_ADDR[7]``, and two gates of the
in-flight table's logic remain just over the limit, from Metal4 and Metal5 up:

::

    ANTENNA GATE port_engine at 352.660 747.110 um: ratio 201.1 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 573.385 720.260 um: ratio 200.9 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA FAIL port_engine: 4 gate shapes over the limit, worst ratio 201.1

The two gates are ``u_inflight/_3467_`` and ``u_inflight/_3427_`` (sg13g2_mux2_1).

Sign-off of the partition (``signoff run signoff/port_engine.toml -j 4 --record``, 93 minutes
beside the top's route) gives SIGNOFF OPEN with 28 checks passed, open only on ``mutants``
(25 of 30, the same five survivors as signoff-10 to signoff-12, pending). Its figures against
signoff-12:

===================================  ==============  ==============
Partition sign-off                   signoff-12      signoff-13
===================================  ==============  ==============
Setup slack, slow (ns)               +0.381          +0.339
Hold slack (ns)                      +0.092          +0.092
Clock latency, slow (ns)             1.42            1.51
Clock skew (ns)                      0.637           0.405
Port skew (ns)                       0.440           0.212
Power (mW)                           32.08           31.97
Static IR drop                       0.078%          0.053%
Cell area (um2)                      788,565         780,978
Trunk nets (``check_trunks``)        43, pass        30, pass
===================================  ==============  ==============

Once the top was finished, the partition's sign-off was run again on the same databases
(``-j 6 --record``, 69 minutes beside the top's checks). It gave the same verdict, SIGNOFF
OPEN with 28 checks passed and open only on ``mutants``, with the same five survivors and the
same recorded figures.

.. image:: images/signoff-13_port_engine_routed.png
   :width: 600

Top
---

The top started from its floorplan on the partition's final views at 01:45, at ``THREADS=10``.
Its first tree stage stopped with EST-0104 in the top's clock script, where a buffer went on
the root net after the clock slew pass had estimated the wires and the partition clock pins
had been joined to it. The script now estimates the wires again after joining them
(b5dba18), and the tree stage passed on a trial of that change on the placed top before the
stage was run again.

=====================  ==========  ==========  ==========  ==========
Stage                  cts         groute      routed      repaired
=====================  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.550      +0.710      +0.357      +0.509
Hold WNS, slow (ns)    +0.226      -0.045      -0.102      +0.069
Hold WNS, fast (ns)    +0.045      -0.103      -0.043      +0.032
=====================  ==========  ==========  ==========  ==========

::

    RESULT ntg_top cts clock slew 0 nets over 0.300 ns, worst 0.285 ns
    RESULT ntg_top partition_diodes 1104
    RESULT ntg_top sram_input_diodes 118
    RESULT ntg_top groute clock slew 1 nets over 0.300 ns, worst 0.414 ns
    RESULT ntg_top route drc_violations 0
    RESULT ntg_top repair rerouted_nets 601
    RESULT ntg_top repair drc_violations 0
    RESULT ntg_top repaired insertion_slow_ns mean 2.877 min 2.688 max 3.103 skew 0.416 (latest edge, 5006 registers)

On the global route the repair did not clear one net of the SRAM branch, ``clk_sram6613``
into the statistics SRAM's local buffer: each of four repeaters, placed halfway along the
remaining wire, left the same 0.414 ns at that buffer's input, so the figure did not follow
the wire there and its cause was not found. Extracted after detailed routing, that net is
below 0.36 ns, and the worst clock net of the routed top is ``clknet_6_43_0_clk_regs`` at
0.396 ns.

The first ECO stage resized that net's sg13g2_buf_8 driver and then stopped in
``repair_design`` with EST-0104. The ECO now places a sg13g2_buf_16 beside a smaller driver
instead (78ecdb3). Changing ``eco.tcl`` also renewed the partition's ECO stamps, though that
branch never ran in the partition (its one net had a sg13g2_buf_16 driver and took repeaters).
The partition's databases from the ECO on, its views and the top's databases up to its
repaired stage were given new dates in their build order, so that ``make`` kept them, and the
top's ECO was run again from its repaired stage at 03:50.

The ECO stage then passed: one repeater beside that driver, 12 detour buffers, 34 nets routed
again with 0 violations, setup +0.476 ns and hold +0.068 ns at slow and +0.032 ns at fast on
its extracted wires. Read with the final stage's clock-net walk on those wires, no clock net of
the top is over 0.30 ns. The session ended in the second ECO round. The next session found
the build folder with matching stamps and went on from the ECO database at 05:13, at
``THREADS=10``.

The second ECO round had nothing to repair and routed 20 nets again with 0 violations. The
diode stage placed 101 diodes, 89 beside repair and detour buffers that partition outputs
drive and 12 at inputs of the route and statistics SRAMs, and routed them with 0 violations.

=====================  ==========  ==========
Stage                  eco         final
=====================  ==========  ==========
Setup WNS, slow (ns)   +0.476      +0.471
Hold WNS, slow (ns)    +0.068      +0.203
Hold WNS, fast (ns)    +0.032      +0.047
=====================  ==========  ==========

::

    RESULT ntg_top final insertion_slow_ns mean 2.875 min 2.688 max 3.076 skew 0.388 (latest edge, 5006 registers)
    RESULT ntg_top final partition_clock_pin u_port0 1.249 ns
    RESULT ntg_top final partition_clock_pin u_port3 1.125 ns
    RESULT ntg_top final sram_advance u_route.u_table.u_macro 0.983 ns (SRAM clock 1.916, mean of 74 flops around it 2.899)
    RESULT ntg_top final sram_advance u_stats.u_table.u_macro 0.754 ns (SRAM clock 1.990, mean of 138 flops around it 2.744)
    RESULT ntg_top final clock_slew worst 0.277 ns, 0 nets over 0.400 ns

Trunk pin access
----------------

On the first final top the trunk check failed as on signoff-12, on one Metal4 wire of each
``clk_partition_u_port`` net, 0.20 um wide and 2.20 um long, where the router enters the
partition's ``clk`` pin from the trunk on a path without the rule. The diode stage now encodes
such a path again with the trunk rule (5ac380a). That first version widened the paths after its
route and read the area with the router's checker, which found nothing. The top's sign-off
then failed ``routing`` on it:

::

    FAIL  routing      4 of 5 items passed, 1642 s
            fail rules/Metal_Spacing/Metal4: 3 in .../routing/violations.txt: clk_partition_u_port16616 and cpl_out_data[79] at 2585.090 1599.360 um, ...

A jog of ``cpl_out_data[79]`` stood 0.18 um from the widened edge, against 0.24 um for a wire
of 0.40 um. The router's checker, run with the trunks released, reads a path with a rule at
the default width, as the held-trunk comment in ``reroute.tcl`` already records for the
router. The stage now widens the paths before the trunks are held, so the router sees them at
0.40 um, routes again every signal net with a shape on the same layer closer than the rule's
spacing, and measures that spacing from the shapes once more after the route, stopping on any
net it finds (aef943b). On the ECO round's database with the four paths widened, the scan
finds ``cpl_out_data[79]`` alone, the net that sign-off named. The stage was run again from
there:

::

    RESULT ntg_top diodes trunk_rule_paths 4 clk_partition_u_port06615 clk_partition_u_port16616 clk_partition_u_port26617 clk_partition_u_port36618
    RESULT ntg_top diodes trunk_neighbours 1 {cpl_out_data\[79\]}
    RESULT ntg_top diodes rerouted_nets 104
    RESULT ntg_top diodes drc_violations 0
    RESULT ntg_top diodes trunk_spacing_violations 0

The final stage's figures did not move. ``make check-trunks`` passes at both levels:

::

    PASS trunk_width              12813 um of trunk wire on Metal4 and Metal5, none below 0.40 um
    check_trunks: all passed

The two sign-off runs on the first final top were stopped once its fault was known. The second
had passed 25 checks by then, among them ``slack``, ``electrical`` and ``power``.

Sign-off and checks of the top
------------------------------

Sign-off of the top (``signoff run signoff/ntg_top.toml -j 8 --record``, 49 minutes) gives
SIGNOFF OPEN with 29 checks passed, open only on ``levels``, because the partition's run is
OPEN on its mutants. Its figures against signoff-9, the last top with a sign-off, which had
the earlier reset:

===================================  ==============  ==============
Top sign-off                         signoff-9       signoff-13
===================================  ==============  ==============
Setup slack, slow (ns)               +0.445          +0.471
Hold slack (ns)                      +0.088          +0.083
Power (mW)                           150.23          149.66
Static IR drop                       0.07%           0.070%
Cell area (um2)                      601,283         598,977
Wire length (m)                      3.67            3.62
Synthesized cells                    18,532          18,471
===================================  ==============  ==============

Sign-off reads a clock latency of 2.76 ns and a skew of 0.361 ns over the top's own
registers, and a port skew of 0.141 ns.

Flat timing (``make flat-timing``) passes in both modes at both corners: setup +0.996 ns and
hold +0.160 ns at slow, hold +0.072 ns at fast in the functional mode. Its latest clock edges
give a skew of 0.388 ns over the top's ``clk`` registers, 0.219 ns for ``aclk`` with its
``clk`` partners, and 0.341 to 0.538 ns for each partition's facing registers with the top's.

Boundary timing (``make boundary-timing``) passes at fast and fails at slow in both modes:

::

    BOUNDARY func slow_1p08V_125C setup: 1076 pins, worst difference +0.940 ns (u_port3/lane_tx_valid), 10 above the 0.400 ns margin
    BOUNDARY func slow_1p08V_125C hold: 1076 pins, worst difference +0.021 ns (u_port1/cfg_rdata[5]), 0 above the 0.040 ns margin
    BOUNDARY shift slow_1p08V_125C setup: 1072 pins, worst difference +0.930 ns (u_port2/lane_rx_ready), 10 above the 0.400 ns margin
    BOUNDARY func fast_1p32V_m40C setup: 1076 pins, worst difference +0.384 ns (u_port3/lane_tx_valid), 0 above the 0.400 ns margin

The ten pins are ``lane_tx_valid`` and ``lane_rx_ready`` of each partition (0.93 to 0.94 ns)
and ``cpl_out_data[18]`` of ``u_port0`` and ``u_port1`` (0.403 and 0.408 ns). The partition's
view keeps each clock-to-output arc at its earliest path, so that the top's hold check is
right, and its slow view reports the latest path up to 1.04 ns longer
(``output_setup_short_ns 1.040``). Read flat, the latest path to ``u_port3/lane_tx_valid``
starts at the partition's reset synchronizer (``u_reset_sync.u_sync.stage2``) and takes
2.79 ns from the partition's ``clk`` pin, through two gates and the output buffer; the view's
arc gives 1.89 ns. Flat timing holds these paths and passes. This check had not run on the
current RTL before, since no top of it had a sign-off. It stands in ``signoff/pending`` as
``boundary_timing``.

``make handoff`` wrote and read back every view of both levels. Its reports from the hand-off
files alone give the top setup +1.139 ns and hold +0.203 ns at slow and +0.073 ns at fast in
the functional mode.

The stricter antenna reading (``make check-antennas``, about an hour for both levels side by side)
marks on the top's GDS the same two gates as on the partition's, inside the partition cell,
and none of the top's own. Signoff-9's top had failed at 216.5 inside the statistics SRAM:

::

    ANTENNA GATE ntg_top at 352.660 747.110 um: ratio 201.1 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE ntg_top at 573.385 720.260 um: ratio 200.9 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA FAIL ntg_top: 4 gate shapes over the limit, worst ratio 201.1

The coordinates are those of the partition cell, where the deck reports the markers once for
its four copies. A first reading of the top was given an output folder relative to the working
folder, which KLayout took from the GDS's folder, and it ended without a report after
57 minutes, as a failure.

.. image:: images/signoff-13_ntg_top_routed.png
   :width: 600

The floorplan checks pass on both placed databases (51 items), and the scan shift simulation
passes at both levels: 8 chains of 849 to 853 flops in the partition and 8 chains of 4,022
to 4,038 flops at the top (4,103 shifts).
