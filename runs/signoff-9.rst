signoff-9: the top's repair and final stages again, and sign-off of both levels
================================================================================

The build of run signoff-8 (a clean clone, ``THREADS=12``) was carried on in the same folder.
The partition and the top up to its routed stage are signoff-8's. Two changes to ``reroute.tcl``
(commits 93545e4 and 9c2b9ac) then rebuilt the top from its repair stage with
``make route-ntg_top THREADS=12``:

- At the top, each repair round holds the trunk nets from before its incremental global route.
  In signoff-8 that global route had taken the trunk rule off ``clk_partitions_west6711``, which
  no repair had touched, to ease congestion (``GRT-0273``), and the net lost its trunk wires.
  With the trunks held, ``check_placement`` read their via stacks as blocking the pins of 115
  cells (``DPL-0010``) and stopped the first attempt, so with trunks held the placement check
  now runs after the route.
- A top round that touches more than 1,000 nets routes every signal net again from the
  guides. signoff-8's incremental detailed route of the repair's 1,997 nets had not converged
  after nine iterations (21,713 violations after the first, 357 after the ninth, in two and a
  quarter hours), where the routed stage's full route of the same top converged in 20 minutes.

The partition takes neither branch, so its stamps were brought to the new script's content
without a rebuild. Sign-off of both levels, the flat and boundary timing, the trunk, floorplan
and scan shift checks and the stricter antenna reading ran on the result, the partition's
sign-off at commit 93545e4 and the top's with ``--record``. ``.ci/run`` passed on a clean clone
of 9c2b9ac with an empty HOME, in 51 minutes beside these runs.

Top
---

::

    RESULT ntg_top held_trunk_nets 50 before_global_route unrouted_trunk_nets 0
    RESULT ntg_top repair touched_clock_nets 0
    RESULT ntg_top repair rerouted_nets 1997
    RESULT ntg_top full_reroute unwired_nets 23622 unguided 0
    RESULT ntg_top repair drc_violations 0
    RESULT ntg_top eco rerouted_nets 77
    RESULT ntg_top eco drc_violations 0
    RESULT ntg_top eco_round rerouted_nets 20
    RESULT ntg_top diodes partition_pins 1104 added 85
    RESULT ntg_top diodes drc_violations 0
    RESULT ntg_top utilization 85.2% (9200043 um2 of cells and macros in 10801392 um2)
    RESULT ntg_top final insertion_slow_ns mean 2.808 min 2.582 max 3.038 skew 0.456 (latest edge, 5004 registers)
    RESULT ntg_top final partition_clock_pin u_port0 1.149 ns
    RESULT ntg_top final partition_clock_pin u_port3 1.145 ns
    RESULT ntg_top final sram_advance u_route.u_table.u_macro 0.990 ns
    RESULT ntg_top final sram_advance u_stats.u_table.u_macro 0.916 ns

No trunk net lost its wires or its rule in any round, and the global router took no rule
off. The repair inserted 703 buffers (193 and 477 for slew, 33 for hold), and its full route
went from 26,448 violations after the first iteration to none, then routed 30 nets again after
antenna repair; the stage took 2 h 24 min beside the partition's sign-off and CI. The ECO
rounds routed 77 and 20 nets incrementally, each in under an hour, and the diode stage placed
85 diodes.

=====================  ==========  ==========  ==========  ==========
Stage                  routed      repaired    eco         final
=====================  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.516      +0.492      +0.494      +0.494
Hold WNS, slow (ns)    -0.106      +0.126      +0.126      +0.126
Hold WNS, fast (ns)    -0.063      +0.026      +0.026      +0.051
=====================  ==========  ==========  ==========  ==========

The routed, repaired and ECO columns are read from each stage's extracted wires.

Sign-off of the top, with ``--record``:

::

    PASS  slack        39 of 39 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 306 s
    PASS  drc          3 of 3 items passed, 1901 s
    PASS  mutants      2 of 2 items passed, 2075 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail port_engine: build/signoff/port_engine/report.json says OPEN [open: listed at the block's level]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ntg_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

Every check of the top's own passes. ``levels`` is open only because the partition's sign-off
is open on its mutants. ``record`` wrote the top's figures into ``runs/signoff.csv``, which
held release 1.0's, so the next run compares them. The mutants catch 27 of 30 and 17 of 20 in
control logic; the three survivors are rows 36, 37 and 50 of the design review.

==========================  ===========  ===========
ntg_top in sign-off         release-1.0  signoff-9
==========================  ===========  ===========
Setup slack, slow (ns)      +0.562       +0.445
Hold slack (ns)             +0.066       +0.088
Synthesized cells           18,367       18,532
Cell area (um2)             596,372      601,283
Wire length (m)             3.65         3.67
Power with partitions (mW)  151.0        150.2
Static IR drop              0.09%        0.07%
Mutants caught, all         28 of 30     27 of 30
==========================  ===========  ===========

Flat timing of both netlists with each level's sign-off parasitics passes in both modes at both
corners. Boundary timing passes: the views read setup at most 0.386 ns and hold at most
0.021 ns above flat timing at any of the 1,076 partition pins, within the margins of 0.400 and
0.040 ns.

::

    FLAT func slow_1p08V_125C setup 0.733 ns (TNS 0.000) hold 0.135 ns (TNS 0.000), 2281 unannotated drivers
    FLAT func fast_1p32V_m40C setup 3.391 ns (TNS 0.000) hold 0.073 ns (TNS 0.000), 2281 unannotated drivers
    FLAT shift slow_1p08V_125C setup 14.866 ns (TNS 0.000) hold 0.135 ns (TNS 0.000), 2281 unannotated drivers
    FLAT shift fast_1p32V_m40C setup 17.491 ns (TNS 0.000) hold 0.073 ns (TNS 0.000), 2281 unannotated drivers
    FLAT SKEW func slow_1p08V_125C top_clk late 2.582/2.987/0.405 early 2.133/2.483/0.349 ns, 4896 registers
    FLAT SKEW func slow_1p08V_125C aclk_clk late 2.763/3.038/0.275 early 2.294/2.531/0.238 ns, 188 registers
    FLAT SKEW func slow_1p08V_125C u_port3 late 2.417/2.977/0.561 early 2.017/2.471/0.455 ns, 432 registers

Each partition's registers that face the top and the top registers that they talk to span
0.512 to 0.561 ns (latest edges at slow), within the plan's 0.60 ns.

The trunk check on the final top:

::

    PASS roots                    clock roots axi_aclk, clk (expected axi_aclk, clk)
    PASS tree                     50 trunk nets from 2 roots to 68 of the 68 clock gates and partition clk pins
    PASS routed                   every trunk net has wires
    PASS trunk_rule               every trunk net carries a rule of 0.40 um on Metal4 and Metal5
    FAIL trunk_width              12 wires below 0.40 um: clk_partition_u_port36710 Metal4 0.20 um wide, 0.94 um long; ...
    PASS trunk_layers             0 um below Metal4 in drops to pins, none longer than 6.0 um

The twelve narrow wires are three on each of ``clk_partition_u_port0`` to ``3`` (0.94, 0.92 and
1.46 um), where the net meets its partition's ``clk`` pin, a Metal4 pin of 0.40 x 2.00 um. The
trunk route reached the pin at the default width. They were the same on the routed database,
since the trunks are not routed again after the trunk stage. The miss stands in
``signoff/pending`` (``trunks_top``); a fix is a new trunk route of the top.

The floorplan check passes (33.4% of the strip, 8 chains of 625 to 626 top flops), and the scan
shift passes on the placed top (8 chains of 4,034 to 4,038 flops, 4,103 shifts).

The stricter antenna reading (``make check-antennas``) fails both levels just over the limit:

::

    ANTENNA GATE ntg_top at 424.725 1883.985 um: ratio 216.5 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE ntg_top at 885.145 1231.060 um: ratio 200.6 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE ntg_top at 218.285 754.670 um: ratio 200.3 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA FAIL ntg_top: 6 gate shapes over the limit, worst ratio 216.5
    ANTENNA FAIL port_engine: 4 gate shapes over the limit, worst ratio 200.6

The two shapes at 216.5 are a gate inside the statistics SRAM (``u_stats.u_table.u_macro``),
whose net the top's wires join from Metal3 up. The other four are the partition's own two
gates, which the reading of the partition's GDS also finds. Release 1.0's gate at 366.9, behind
u_port2's ``cfg_wdata[4]``, and its 200.1 on ``u_timecode.recv_value_q[15]`` are gone. Neither
cause left has been looked into; ``antenna_strict`` stays in ``signoff/pending``.

Partition
---------

The partition's sign-off ran again on signoff-8's database, after ``runs/signoff.csv`` had taken
signoff-8's figures:

::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  mutants      (pending) 25 of 30 caught (3 others proved equivalent), bar 26
    SIGNOFF OPEN port_engine (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Its figures are signoff-8's: setup +0.329 ns, hold +0.089 ns, 32.0 mW, wire length 3.10 m. Its
trunk check passes again on the final database (45 trunk nets to all 146 clock gates, 9,119 um
of trunk wire, none below 0.40 um).
