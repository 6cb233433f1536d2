signoff-11: the partition again from its ECO stage, with the SRAM output buffer in every round
==============================================================================================

Signoff-10's partition failed ``electrical`` on one SRAM read-data net,
``u_gen/u_stream_table/u_macro/A_DOUT[19]`` at 64.09 fF against the pin's 64 fF. The repair
stage buffers every SRAM output over the limit, but the two ECO rounds did not, and the second
round's reroute of the nets beside it pushed it over. Each ECO round now puts a buffer just
below the pin of every read-data net above 85% of the limit (commit a688cfc). The script is
shared, so both levels restart from their ECO stage, and the top from its floorplan, since it
reads the partition's new views. The run is signoff-10's build folder, carried on with
``make route-port_engine THREADS=8``, the views, and then ``make route-ntg_top THREADS=8``.

Partition
---------

The first round buffered two nets and the second none:

::

    RESULT port_engine eco sram_output_buffer on u_gen/u_stream_table/u_macro/A_DOUT[19] 63.9 fF
    RESULT port_engine eco sram_output_buffer on u_gen/u_stream_table/u_macro/A_DOUT[18] 65.4 fF
    RESULT port_engine eco sram_output_buffers 2
    RESULT port_engine eco rerouted_nets 89
    RESULT port_engine eco drc_violations 0
    RESULT port_engine eco_round sram_output_buffers 0
    RESULT port_engine eco_round rerouted_nets 64
    RESULT port_engine eco_round drc_violations 0
    RESULT port_engine utilization 56.4% (1192989 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final insertion_slow_ns mean 1.559 min 1.357 max 2.009 skew 0.652 (latest edge, 6820 registers)

In signoff-10 ``A_DOUT[18]`` had taken a detour buffer beside its driver instead. After the
first round the flow's extraction reads the largest SRAM output load on
``u_order.u_expected_table``'s ``A_DOUT[0]``, at 0.05 pF. The stages before the ECO are
signoff-10's, and the slack of the later stages did not move:

=====================  ==========  ==========  ==========
Stage                  repaired    eco         final
=====================  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.172      +0.172      +0.171
Hold WNS, slow (ns)    +0.100      +0.102      +0.102
Hold WNS, fast (ns)    +0.026      +0.028      +0.050
=====================  ==========  ==========  ==========

The layout as streamed: ``images/signoff-11_port_engine_routed.png``.

Partition sign-off
------------------

``signoff run signoff/port_engine.toml -j 5 --record``, 74 minutes beside the top's back end:

::

    PASS  electrical   19 of 19 items passed, 3378 s
    PASS  slack        42 of 42 items passed, 3381 s
    PASS  drc          3 of 3 items passed, 3585 s
    OPEN  mutants      1 of 2 items passed, 4404 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN port_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

That run started while the top bench's two new checks (commit 9856f38) were still being
written into the working tree, so the bench that it compiled may differ from the committed
one. The whole sign-off was therefore run again, without ``--record``, on a clean tree at
commit 00ee654 (75 minutes on 5 jobs):

::

    PASS  electrical   19 of 19 items passed, 881 s
    PASS  slack        42 of 42 items passed, 884 s
    PASS  clocks       10 of 10 items passed, 2411 s
    PASS  bench        15 of 15 items passed, 2514 s
    PASS  drc          3 of 3 items passed, 3728 s
    OPEN  mutants      1 of 2 items passed, 4488 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN port_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Only the pending ``mutants`` item is open. Sign-off reads a clock latency of 1.42 ns, a skew
of 0.604 ns, port skew of 0.413 ns and a static IR drop of 0.08%.

==========================  ===========  ===========  ===========
port_engine in sign-off     signoff-8    signoff-10   signoff-11
==========================  ===========  ===========  ===========
Setup slack, slow (ns)      +0.329       +0.349       +0.331
Hold slack (ns)             +0.089       +0.090       +0.090
SRAM output over 64 fF      none         A_DOUT[19]   none
Utilization                 56.1%        56.4%        56.4%
Wire length (m)             3.10         3.30         3.30
Power (mW)                  32.0         32.0         32.1
Mutants caught, all         25 of 30     25 of 30     25 of 30
==========================  ===========  ===========  ===========

The five survivors are signoff-10's, and design review rows 39 to 43 and 54 give the arguments.

At the top, ``make mutants`` at 9856f38 catches 26 of 30 and 19 of 20 in control logic, where
it caught 16 of 20 before the bench's new GAP and held-for-credit checks (design review, row
52). ``.ci/run`` passed on a clean clone of 3d99b9a with an empty HOME in 46 minutes, beside
the top's repair stage.

Wire length
-----------

``record`` had failed signoff-10 on 3.30 m of wire against signoff-8's 3.10 m. We compared the
routed length of every net in the two final databases (a dbWire walk, 3.36 and 3.16 m by that
count). The rise is mostly in ``u_check``: its gated clock trees grew from 132 to 211 mm and
its logic nets by 58 mm. The nets of buffers that the repairs added, which carry no unit's name,
grew by 50 mm and ``u_rules`` by 12 mm, and every other unit moved by less than 8 mm. By layer,
Metal5 took 0.12 m and Metal4 0.05 m of it. The new reset's own nets account for 1.4 mm. The
placement of ``u_check`` was not compared, so why its trees grew is not known. The figure is
within 1% of release 1.0's 3.27 m, and this run recorded it.

Top
---

``make route-ntg_top THREADS=8`` started from the floorplan on the new views at 22:16, beside
the partition's sign-offs. The stages to the route took 100 minutes:

::

    RESULT ntg_top trunk_nets 84
    RESULT ntg_top groute overflow 0
    RESULT ntg_top trunk_route nets 84 drc_violations 0
    RESULT ntg_top route drc_violations 0
    RESULT ntg_top routed insertion_slow_ns mean 2.787 min 2.623 max 3.155 skew 0.532 (latest edge, 5006 registers)
    RESULT ntg_top routed sram_advance u_stats.u_table.u_macro 0.950 ns

=====================  ==========  ==========  ==========
Stage                  cts         groute      routed
=====================  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.076      +0.363      -0.141
Hold WNS, slow (ns)    +0.157      +0.196      -0.330
Hold WNS, fast (ns)    +0.045      +0.043      -0.171
=====================  ==========  ==========  ==========

The routed column is read from the extracted wires. Each miss there has a total equal to its
worst slack, so it is one endpoint for setup at slow and one for hold at each corner. The top
now has 84 trunk nets against signoff-9's 50, every one routed by the trunk route with no
violation. The difference is in the tree step's padding: 57 of the 84 are nets of ``clkpad``
buffers, against 22 of the 50, and the padding rounds placed 53 buffers against signoff-9's 3.

The repair stage began at 23:57. It inserted 208 and 440 buffers for slew, 5 for setup, 12 for
hold and one SRAM output buffer, and touched 2,119 nets, so it routes every signal net again
from the guides, as in signoff-9:

::

    RESULT ntg_top repair rerouted_nets 2119
    RESULT ntg_top full_reroute unwired_nets 23547 unguided 0

Its detailed route converged slowly (violations left after each iteration, counted from 0):

=========  ======  =====  =====  =====  ===  ===  ===  ===  =======
Iteration  0       1      2      3      4    5    6    7    8
=========  ======  =====  =====  =====  ===  ===  ===  ===  =======
Left       24,756  7,370  6,289  1,221  475  466  466  420  running
Minutes    24      17     17     15     8    15   13   18
=========  ======  =====  =====  =====  ===  ===  ===  ===  =======

From iteration 5 on, the router's CPU time equals its elapsed time, so those iterations ran
on one thread. In signoff-9 the same route took iterations 0 to 12 (1,078, 473, 405, 298, 189,
127, 112, 45, 4 and 0 from iteration 3 on) and then a second route after antenna repair. The
run was stopped during iteration 8, at about 02:30, so the top's repair stage has no result,
and the top's next run starts again from its routed database.

Not run
-------

On the top of the current RTL: the end of the repair stage, the ECO, diode and final stages,
the GDS, the top's sign-off, flat and boundary timing, ``make check-trunks``,
``make check-antennas``, the floorplan checks and ``make scan-shift``. The project's stricter
antenna reading ran on the partition alone:

::

    ANTENNA GATE port_engine at 190.405 368.205 um: ratio 249.3 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 973.970 1444.550 um: ratio 202.1 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 986.560 421.920 um: ratio 200.5 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA FAIL port_engine: 6 gate shapes over the limit, worst ratio 249.3

The first lies inside the expected-sequence SRAM (``u_order.u_expected_table.u_macro``), the
second on ``hold6665`` behind ``cfg_wdata[21]`` and the third on ``u_check/_6571_``. Signoff-9's
partition failed at 200.6 on other gates. These stay in the pending row ``antenna_strict``.
