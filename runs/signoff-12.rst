signoff-12: both levels on the corrected global-route estimates, with the partition's clk pin on a track
==========================================================================================================

The build folder was empty at the start of this run, so both levels were built again from
synthesis at ``THREADS=8``: ``make route-port_engine``, the partition's views, then
``make route-ntg_top``, with the partition's sign-off beside the top.

Two changes went in first (commit e7cf1fd):

- Global-route estimates. The platform's RC script gives TopMetal1 and TopMetal2 no
  resistance or capacitance (``report_layer_rc``), and its values are nominal where the flow
  and sign-off extract the slow corner at 1.12 times. The top's repair after detailed routing
  had buffered 648 nets for slew in signoff-11 and so routed every signal net again, which
  did not converge in the session. ``groute.tcl`` now gives TopMetal1 and TopMetal2 the tech
  LEF's sheet and edge values and scales every layer by each corner's factor. Its repair also
  takes the repair stage's second pass at 30% slew and 10% capacitance margin.
- The partition's ``clk`` pin is centred on a Metal4 track (1157.28 um), for the top's trunk
  (``trunks_top``). On the first try the next pins sat on the adjacent tracks, 0.18 um from
  the 0.40 um pin, and the partition's detailed route kept 4 violations after 18 iterations.
  The run was stopped and the pins now keep a track further off.

Partition
---------

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Stage                  cts         groute      routed      repaired    eco_round   final
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.191      +0.062      -0.154      +0.199      +0.208      +0.210
Hold WNS, slow (ns)    +0.070      +0.024      -0.054      +0.156      +0.156      +0.159
Hold WNS, fast (ns)    +0.040      -0.111      -0.195      +0.008      +0.008      +0.050
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The routed, repaired and ECO columns are read from each stage's extracted wires. The routed
slack now reads 0.22 ns below the global-route estimate, against 0.58 ns in signoff-10, and the
repair stage touched 1,314 nets against 2,031:

::

    RESULT port_engine route drc_violations 0
    RESULT port_engine repair rerouted_nets 1314
    RESULT port_engine repair drc_violations 0
    RESULT port_engine eco electrical_violations 48
    RESULT port_engine eco sram_output_buffer on u_gen/u_stream_table/u_macro/A_DOUT[19] 64.2 fF
    RESULT port_engine eco rerouted_nets 54
    RESULT port_engine eco_round electrical_violations 0
    RESULT port_engine eco_round rerouted_nets 36
    RESULT port_engine utilization 56.5% (1195181 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final insertion_slow_ns mean 1.558 min 1.350 max 2.037 skew 0.687 (latest edge, 6820 registers)
    RESULT port_engine final boundary_insertion_slow_ns 1.508 min 1.465 max 1.598 registers 291

The SRAM clock advance is 0.919, 0.894 and 0.895 ns in the final stage. From its pins stage to
the last view the partition took 2 h 13 min, the detailed route 37 minutes and the repair stage 34.

The estimate still reads long nets light. ``make layer-caps`` fits a capacitance per um of each
layer to the routed partition's 3,332 extracted nets of 200 um or more:

::

    Metal2     0.1821 fF/um
    Metal3     0.1880 fF/um
    Metal4     0.2003 fF/um
    Metal5     0.2012 fF/um
    TopMetal1  0.1378 fF/um
    fitted over extracted: median 0.994, 10% 0.871, 90% 1.207

At the slow corner the platform gives 0.189, 0.205, 0.186 and 0.096 fF/um for Metal2 to
Metal5, so a bus on Metal5 was read at half its load. The partition keeps the platform's values.
The top's strip carries its buses on Metal4 and Metal5, and its global-route stage estimates both
at 0.20 fF/um at slow (commit c7a16fa).

Partition sign-off
------------------

``signoff run signoff/port_engine.toml -j 5 --record``, 68 minutes beside the top's back end:

::

    PASS  electrical   19 of 19 items passed, 1811 s
    PASS  slack        42 of 42 items passed, 1814 s
    PASS  clocks       10 of 10 items passed, 2468 s
    PASS  drc          3 of 3 items passed, 3802 s
    OPEN  mutants      1 of 2 items passed, 4082 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN port_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The five survivors are signoff-10's and signoff-11's (design review, rows 39, 41, 42, 43 and
54). The trunk check passes the final partition: 43 trunk nets from ``clk`` to all 146 clock
gates, 9,802 um of trunk wire, none below 0.40 um.

==========================  ===========  ===========
port_engine in sign-off     signoff-11   signoff-12
==========================  ===========  ===========
Setup slack, slow (ns)      +0.331       +0.381
Hold slack (ns)             +0.090       +0.092
Utilization                 56.4%        56.5%
Wire length (m)             3.30         3.30
Power (mW)                  32.1         32.1
Static IR drop              0.08%        0.08%
Clock latency, slow (ns)    1.42         1.42
Clock skew (ns)             0.604        0.637
Port skew (ns)              0.413        0.440
Mutants caught, all         25 of 30     25 of 30
==========================  ===========  ===========

The layout as streamed: ``images/signoff-12_port_engine_routed.png``.

The stricter antenna reading (``scripts/antenna_strict.sh`` on the final GDS) fails the
partition on the same SRAM gate as in signoff-11, and on three gates just over the limit:

::

    ANTENNA GATE port_engine at 190.405 368.205 um: ratio 248.4 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 480.675 1120.940 um: ratio 200.5 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 850.620 1211.940 um: ratio 200.2 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 729.820 488.220 um: ratio 200.1 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA FAIL port_engine: 9 gate shapes over the limit, worst ratio 248.4

Top
---

``make route-ntg_top THREADS=8`` started from the floorplan on the partition's new views at
21:14, beside the partition's sign-off. The global-route stage now does most of the slew work
that the repair stage did after routing in signoff-11:

::

    groute, first pass at 10% margin:        315 slew violations, 170 buffers in 258 nets
    groute, second pass at 30% and 10%:      754 slew violations, 436 buffers in 572 nets
    RESULT ntg_top trunk_nets 49
    RESULT ntg_top groute overflow 0
    RESULT ntg_top trunk_route nets 49 drc_violations 0
    RESULT ntg_top route drc_violations 0
    repair, first pass at 10% margin:        53 slew violations, 7 buffers in 55 nets
    repair, hold:                            20 hold buffers
    repair, second pass at 30% and 10%:      422 slew violations, 224 buffers in 379 nets
    RESULT ntg_top repair rerouted_nets 677

=====================  ==========  ==========  ==========  ==========  ==========
Stage                  cts         groute      routed      repaired    eco
=====================  ==========  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.218      +0.316      +0.112      +0.269      +0.269
Hold WNS, slow (ns)    +0.162      +0.001      -0.032      +0.150      +0.150
Hold WNS, fast (ns)    +0.047      -0.073      -0.026      +0.041      +0.041
=====================  ==========  ==========  ==========  ==========  ==========

The routed, repaired and ECO columns are read from the extracted wires. The routed slack is 0.20 ns below the
estimate, where signoff-11 read -0.141 ns routed against +0.363 ns estimated, and the routed
stage's detailed route reached 0 violations in 8 iterations. With 677 nets to route again
the repair stage stayed under the full-route threshold of 1,000, and its incremental route
reached 0 violations in 5 iterations. The stages from the floorplan to the repair took 93
minutes (the repair 14), where signoff-11 took 100 minutes to the route and did not finish
its repair.
The clock tree has 49 trunk nets, against 84 in signoff-11, whose padding rounds had placed 53
buffers.

The trunk check on the trunk route's database (``scripts/check_trunks.tcl`` on ``trunks.odb``)
finds 4 wires below the rule, one on each partition's clock net:

::

    FAIL trunk_width              4 wires below 0.40 um: clk_partition_u_port36543 Metal4 0.20 um wide, 2.20 um long; ...

On ``clk_partition_u_port0`` the trunk comes down the pin's track at 0.40 um to 1.78 um above
the partition's edge, and a 0.20 um wire of the router's pin access runs from there into the
pin (x 1197.50 to 1197.70 um, y 1598.52 to 1600.72 um). In signoff-9 the trunk ran one track
aside and three jogs joined it to the pin. Inside the partition the trunk meets the ``clk``
port at 0.40 um.

``make scan-shift`` passes on both placed levels: 8 partition chains of 849 to 853 flops and 8
top chains of 4,022 to 4,038 flops, 4,103 shifts.

The ECO stage read 25 slew and capacitance misses on the repaired wires, buffered one SRAM
read-data net (``u_route.u_table.u_macro/A_DOUT[3]``, 54.5 fF), detoured 8 nets and routed 22
again with DRC 0:

::

    RESULT ntg_top eco rerouted_nets 22
    RESULT ntg_top eco drc_violations 0
    RESULT ntg_top eco insertion_slow_ns mean 2.849 min 2.608 max 3.183 skew 0.574 (latest edge, 5006 registers)

The floorplan checks pass on both placed levels (``scripts/check_floorplan.tcl``): 29.76 um
channels with no top cell inside, the strip at 33.3% and the partition at 52.6%, and every
scan chain balanced.

The second ECO round routed 2 nets again, and the diode stage added 67 diodes that the
repair and ECO buffers had left out and routed 69 nets again, each with DRC 0. The final
stage and the GDS were written at 23:37:

::

    RESULT ntg_top final slow setup_wns 0.206 ns tns 0.00 ns
    RESULT ntg_top final slow hold_wns 0.150 ns tns 0.00 ns
    RESULT ntg_top final fast hold_wns 0.051 ns tns 0.00 ns
    RESULT ntg_top final insertion_slow_ns mean 2.849 min 2.608 max 3.183 skew 0.574 (latest edge, 5006 registers)
    RESULT ntg_top final sram_advance u_route.u_table.u_macro 1.022 ns
    RESULT ntg_top final sram_advance u_stats.u_table.u_macro 0.958 ns

The trunk check on the final database gives the same 4 pin-access wires as on the trunk route,
and passes the rest: 49 trunk nets from ``axi_aclk`` and ``clk`` to all 68 clock gates and
partition ``clk`` pins, every one routed and with the rule.

Not run
-------

On the top of the current RTL: its sign-off, the hand-off views, flat and boundary timing and
``make check-antennas``. The run ended with the working session after the top's GDS. The stricter antenna reading ran on the
partition alone.
