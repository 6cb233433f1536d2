signoff-7: the clean run with the new scan order, tree, views and trunk-first routing
=====================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6`` from a clean clone of commit 0f375b4,
with an empty build folder and an empty HOME, started at 22:18. It takes every
change since signoff-6: the scan order (ffec2da), the top's tree (bbe4668,
6ffffaa), the partition views written with their derates (6ffffaa) and the
clock trunks routed first (6c8f42b).

Partition
---------

The partition went from its RTL to its GDS in about an hour and is signed off:

::

    RESULT port_engine trunk_route nets 43 drc_violations 0
    RESULT port_engine held_trunk_nets 43 rerouted_trunk_nets 0
    RESULT port_engine routed slow setup_wns -0.149 ns   hold_wns -0.086 ns
    RESULT port_engine repaired slow setup_wns 0.139 ns  hold_wns 0.045 ns
    RESULT port_engine final renamed_nets 0
    RESULT port_engine final slow setup_wns 0.154 ns   hold_wns 0.096 ns
    RESULT port_engine final fast setup_wns 1.643 ns   hold_wns 0.048 ns
    RESULT port_engine final insertion_slow_ns mean 1.549 min 1.375 max 1.851 skew 0.476
    SIGNOFF PASS port_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_trunks: all passed

=====================================  ==========  ==========
Partition                              signoff-6   signoff-7
=====================================  ==========  ==========
Setup slack, sign-off (ns)             +0.237      +0.299
Hold slack, sign-off (ns)              +0.082      +0.083
Clock insertion, sign-off (ns)         1.420       1.410
Trunk wires below Metal4 over 6 um     41          0
Nets renamed in the final stage        20          0
Mutants caught                         26 of 30    26 of 30
=====================================  ==========  ==========

The trunk check was run by hand on the final database here, since ``make
signoff`` runs it after the top. No pad net shares a name with a cell any more,
so the final stage renamed none.

.. figure:: images/signoff-7_port_engine_routed.png

   The partition's final GDS, Metal1 to Metal5 without the grid
   (flow/scripts/gds_image.py, grid=no).

Top
---

The session that started the run ended while the top was in its repair
stage. The build folder was kept, and ``make signoff`` was started again in
the same clone with the same command; every stage whose inputs were unchanged
was kept, so the top went on from its repair stage (00:22 the next day), and
the partition's sign-off ran a second time with the same verdict. The trunks,
routed first, pass the trunk check on the routed database:

::

    RESULT ntg_top far_leaf_groups 2 moved, 13 buffered
    RESULT ntg_top cts padded clk registers 1.945 to 2.180 ns
    RESULT ntg_top aclk registers 2.781 ns (clk registers 2.832 ns)
    RESULT ntg_top trunk_route nets 33 drc_violations 0
    RESULT ntg_top route drc_violations 0
    RESULT ntg_top routed slow setup_wns 0.242 ns   hold_wns -0.293 ns (TNS -0.32)
    RESULT ntg_top repaired slow setup_wns 0.560 ns hold_wns 0.013 ns
    RESULT ntg_top repair drc_violations 0
    RESULT ntg_top eco detoured_nets 18
    RESULT ntg_top final slow setup_wns 0.562 ns    hold_wns 0.066 ns
    RESULT ntg_top final fast setup_wns 3.317 ns    hold_wns 0.053 ns
    RESULT ntg_top final insertion_slow_ns mean 2.743 min 2.511 max 3.079 skew 0.568
    PASS trunk_layers             0 um below Metal4 in drops to pins, none longer than 6.0 um

Sign-off of the top passed 29 checks, equiv and rtl among them, and failed on
two items of the project's own records:

::

    FAIL  slack        39 of 40 items passed, 286 s
            fail pending/*: nothing fails under the pending row ntg_top:slack: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 10158, recorded as 10164 (within 0.02)
    SIGNOFF FAIL ntg_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

So the hold miss of signoff-6 is gone, and the scan order change removed the
equiv and rtl misses; the pending rows for them and the recorded count of
excepted endpoints (6 fewer with the stand-in register removed) were out of
date. Flat timing and the boundary check pass in both modes and corners:

::

    FLAT func slow_1p08V_125C setup 0.562 ns (TNS 0.000) hold 0.066 ns (TNS 0.000), 2281 unannotated drivers
    FLAT func fast_1p32V_m40C setup 3.528 ns (TNS 0.000) hold 0.073 ns (TNS 0.000), 2281 unannotated drivers
    FLAT SKEW func slow_1p08V_125C top_clk late 2.511/3.079/0.568 early 2.075/2.566/0.491 ns, 4894 registers
    BOUNDARY func slow_1p08V_125C setup: 1076 pins, worst difference +0.362 ns (u_port3/cpl_out_data[18]), 0 above the 0.400 ns margin
    BOUNDARY func slow_1p08V_125C hold: 1076 pins, worst difference +0.034 ns (u_port1/cfg_rdata[6]), 0 above the 0.040 ns margin
    FOUR STATE PASS after 2791 cycles

=====================================  ==========  ==========
Top                                    signoff-6   signoff-7
=====================================  ==========  ==========
Setup slack, sign-off (ns)             +0.687      +0.562
Hold slack, sign-off (ns)              -0.003      +0.066
Hold slack, flat timing, slow (ns)     -0.127      +0.066
Hold before repair, routed (ns)        -0.213      -0.293
Power (mW)                             151.2       151.0
Mutants caught                         26 of 30    28 of 30
=====================================  ==========  ==========

Hold before repair was worse than in trial-17 (-0.050 ns); repair closed it.
The top's ``clk`` registers still spread 0.568 ns in all at slow (0.29 ns from
5% to 95% on the routed top), against the plan's 0.30 ns.

A stricter reading of the kit's antenna deck, run on this GDS afterwards
(trial-20), found 40 gate shapes over the limit on buffers that the ECO
rounds had put on partition output nets, which sign-off and the kit's deck
pass. The release run that follows adds a stage for them.
