trial-18: clock trunks routed first on the partition
====================================================

In signoff-6 the trunk check failed with 41 wires below Metal4 longer than the
6 um pin drop in the partition and 11 at the top. Global routing keeps every
trunk net on Metal4 and Metal5, with one 7.2 um gcell below Metal4 at each pin,
and the detailed router leaves those guides: at its first pass
clknet_leaf_9_clk ran 41.96 um on Metal3 straight between the CLK pins of two
clock gates in one row. The router takes no layer range for a single net, and
an incremental route takes an unchanged trunk net for a default-width wire.

The trunk nets are now routed in a stage of their own, alone on Metal4 and
Metal5 with every other signal net parked, and every later detailed route holds
their wires as special wires of their exact drawn boxes (commit 6c8f42b). The
attempts, on copies of signoff-6's partition at 4 threads:

===  =========================================================  ===============  ==========  ==========
No.  What was tried                                             Wires over 6 um  Router DRC  Time
===  =========================================================  ===============  ==========  ==========
1    Trunk nets alone, Metal2 and Metal3 blocked but for        1 (8.36 um)      0           70 s
     2.5 um windows at their pins
2    Trunk nets alone on Metal4 and Metal5 (kept)               0                0           68 s
3    Small case: trunk nets held as special wires, 892 nets     unchanged        0           297 s
     routed in a window
4    Both passes in one session                                 stopped, DRT-0155
5    Full route, trunks held without the router's patches       0                0, but 40   2,821 s
                                                                                 markers in
                                                                                 a check
6    Full route, patches held as well                           0                0           2,478 s
7    Repair stage with the trunks held for the whole session    0                0           1,539 s
===  =========================================================  ===============  ==========  ==========

Attempt 4 showed that the router keeps the layer range of its first call for
the whole session, which is why the trunk route is a stage of its own. In
attempt 5 the router's min-area patches on the trunks' via stacks were left out
of the held copy, and an independent check found 40 markers (8 shorts). The
first repair run released the trunks between routes, and an antenna repair put
diodes on two trunk nets, after which the router stopped with DRT-0053.
Holding them through the session cured it.

The partition then went on through both ECO rounds and its final stage with the
trunks held:

::

    RESULT port_engine held_trunk_nets 43 rerouted_trunk_nets 0
    RESULT port_engine eco drc_violations 0
    RESULT port_engine eco_round drc_violations 0
    RESULT port_engine final slow setup_wns 0.282 ns   hold_wns 0.088 ns
    RESULT port_engine final fast setup_wns 1.654 ns   hold_wns 0.050 ns
    RESULT port_engine final insertion_slow_ns mean 1.543 min 1.371 max 1.842 skew 0.472
    PASS trunk_width              9125 um of trunk wire on Metal4 and Metal5, none below 0.40 um
    PASS trunk_layers             0 um below Metal4 in drops to pins, none longer than 6.0 um

========================  =========  =========
Partition, check_trunks   signoff-6  trial-18
========================  =========  =========
routed                    37         0
repaired                  41         0
eco                       40         0
eco_round                 41         0
final                     41         0
Final setup at slow (ns)  +0.276     +0.282
Final hold at slow (ns)   +0.087     +0.088
========================  =========  =========

At the top the trunk stage, run on a copy of the top's global route, routed its
53 trunk nets with no violation and nothing below Metal4; nothing after it was
run there.

Not run: KLayout DRC, LVS and sign-off on these databases. Two Metal5 wires
sit 0.22 um from clknet_leaf_2_clk, below the trunk rule's 0.24 um but within
the kit's rules. The clean run signoff-7 takes the stage at both levels.
