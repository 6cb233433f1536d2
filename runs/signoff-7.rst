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

At 00:05 the top had been routed and extracted, and its repair stage was
running. Its trunks, routed first, pass the trunk check on the routed database:

::

    RESULT ntg_top far_leaf_groups 2 moved, 13 buffered
    RESULT ntg_top cts padded clk registers 1.945 to 2.180 ns
    RESULT ntg_top aclk registers 2.781 ns (clk registers 2.832 ns)
    RESULT ntg_top trunk_route nets 33 drc_violations 0
    RESULT ntg_top held_trunk_nets 33 rerouted_trunk_nets 0
    RESULT ntg_top route drc_violations 0
    RESULT ntg_top routed slow setup_wns 0.242 ns   hold_wns -0.293 ns (TNS -0.32)
    RESULT ntg_top routed fast setup_wns 3.276 ns   hold_wns -0.145 ns (TNS -0.15)
    RESULT ntg_top routed insertion_slow_ns mean 2.799 min 2.613 max 3.244 skew 0.631
    PASS trunk_layers             0 um below Metal4 in drops to pins, none longer than 6.0 um

Read on the routed top at slow, latest arrivals: the ``clk`` registers lie
between 2.665 and 2.953 ns from 5% to 95% (0.29 ns) and 2.639 to 3.061 ns from
1% to 99%, the ``aclk`` registers' mean is 0.04 ns after the ``clk`` mean, and
the partitions' facing registers (pins at 1.272 to 1.416 ns, plus 1.503 ns)
come 0.02 ns before to 0.12 ns after the top's mean of 2.798 ns. Repair,
sign-off, flat timing, the boundary check and the project's other checks had
not run when this was written.
