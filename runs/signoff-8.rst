signoff-8: both levels laid out again after the RTL and flow repairs
===================================================================

Both levels were built from the RTL in a clean clone with an empty build folder and
``make signoff THREADS=12 SIGNOFF_JOBS=4``. The clone was at commit 636a243 (the RTL repairs,
the trunk rule from every clock root, the partition's input diodes) from synthesis through the
partition's final stage and GDS. The partition's first timing view then stopped OpenROAD with a
segmentation fault (signal 11 in ``sta::Path::minMax``): in scan shift, reading the driver's
arrival on ``rst_n``'s hold path through the bypassed reset synchronizer crashed, a path that
exists since ``rst_n`` also reaches the SRAM input flops' synchronous reset. Commit 698c031 reads
that arrival in the functional mode and keeps it for shift, and the build went on in the same
folder. No input of the stages built before changed, so the content stamps reran only the
views and what follows them. The partition's sign-off ran again at commit 47dad33, with the
bench's two new tests, since its first run had started on the older bench.

Partition
---------

The partition passes every stage without a violation. Its 132 input pins each have a diode
beside them, placed before global routing.

::

    RESULT port_engine input_diodes 132
    RESULT port_engine trunk_nets 45
    RESULT port_engine route drc_violations 0
    RESULT port_engine utilization 56.1% (1184913 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final slow setup_wns 0.339 ns tns 0.00 ns
    RESULT port_engine final slow hold_wns 0.111 ns tns 0.00 ns
    RESULT port_engine final fast hold_wns 0.050 ns tns 0.00 ns
    RESULT port_engine final insertion_slow_ns mean 1.502 min 1.325 max 1.758 skew 0.433 (latest edge, 6823 registers)

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Stage, slow corner     cts         groute      routed      repaired    eco         final
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS (ns)         +0.279      +0.107      +0.001      +0.348      +0.339      +0.339
Hold WNS (ns)          +0.053      -0.005      +0.060      -0.044      -0.045      +0.111
Hold WNS fast (ns)     +0.046      +0.010      -0.020      -0.017      -0.018      +0.050
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The routed, repaired and ECO columns are read from each stage's extracted wires. Sign-off of the
partition:

::

    FAIL  mutants      1 of 2 items passed, 4296 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 15 (all): rtl/common/mem_reset.sv:17: u_order.u_mem_reset.mem_rst_n stuck at 1
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 3.0999e+06, recorded as 3.2748e+06 (within 6.55e+04)
    SIGNOFF FAIL port_engine (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

``record`` compared the figures with release 1.0's in ``runs/signoff.csv``, which now holds
this run's. The new mutant survivor holds the expected-sequence table's SRAM input reset off.
While the core reset is low the clear sweep is held at address 0, so those flops keep loading
its write of zero there, which the sweep writes again after the release. Only the SRAM's pins
differ, and no test at the pins can see it (design review, row 49). It stands in
``signoff/pending``.

==========================  ===========  ===========
port_engine in sign-off     release-1.0  signoff-8
==========================  ===========  ===========
Setup slack, slow (ns)      +0.299       +0.329
Hold slack (ns)             +0.083       +0.089
Synthesized cells           30,849       30,847
Wire length (m)             3.27         3.10
Power (mW)                  32.1         32.0
Mutants caught, all         26 of 30     25 of 30
==========================  ===========  ===========

The project's checks on the partition: ``check_trunks`` passes (45 trunk nets from ``clk`` to
all 146 clock gates, 9,119 um of trunk wire, no wire below Metal4 longer than 6 um),
``check_floorplan`` passes, and the scan shift passes (8 chains of 852 to 853 flops, 918
shifts). The four-state simulation passes after 2,791 cycles, and ``make sram-edges`` passes
(14 macros, 1,087,475 input changes at rising edges, none between). The stricter antenna
reading, which the partition passed in release 1.0, now fails it just over the limit:

::

    ANTENNA GATE port_engine at 885.145 1231.060 um: ratio 200.6 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE port_engine at 218.285 754.670 um: ratio 200.3 (Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA FAIL port_engine: 4 gate shapes over the limit, worst ratio 200.6

Both are gates inside the partition, far from its pins, whose nets the router joined to their
diode or driver only from Metal5 up. The cause has not been looked into.

Top
---

The top's clock tree, global route and trunk route:

::

    RESULT ntg_top clock_roots axi_aclk clk
    RESULT ntg_top trunk_nets 50
    RESULT ntg_top groute overflow 0
    RESULT ntg_top trunk_route nets 50 drc_violations 0
    RESULT ntg_top route drc_violations 0
    RESULT ntg_top routed slow setup_wns 0.516 ns tns 0.00 ns
    RESULT ntg_top routed slow hold_wns -0.106 ns tns -0.37 ns
    RESULT ntg_top repair clock_nets 1175 kept
    RESULT ntg_top repair touched_clock_nets 0
    RESULT ntg_top held_trunk_nets 49 rerouted_trunk_nets 1 clk_partitions_west6711

The rule now covers 50 nets from both roots, against 31 from ``clk`` alone in release 1.0: the
branch to the four partitions and the ``axi_aclk`` root net are among them. The repair stage's
clock net set holds both trees. One trunk net of the partition branch, ``clk_partitions_west6711``,
had no wire when the repair stage routed again, and the global router disabled its trunk rule
(``GRT-0273 Disabled NDR (to reduce congestion)``), so it was routed with the signal nets. The
repair locks every placed cell but unlocks the ones that it resizes, and its clock nets are
held only as nets, so a resized buffer of the partition branch would lose its trunk wires; the
cause has not been confirmed. The trunk check of the final top will judge that net. The top's scan
shift passes on its placed database (8 chains of 4,034 to 4,038 flops, 4,103 shifts) and its
floorplan check passes.

The run was stopped in the top's repair stage, at the end of the working session, after its
detailed route had gone through eight iterations (21,713 violations after the first, 876 after
the sixth and 499 after the eighth), after about two hours in that stage. Not run: the top's repair, ECO, diode and final stages, its GDS and sign-off, flat
timing, boundary timing, the top's trunk check and stricter antenna reading, and the hand-off.
The build folder keeps every finished stage, and the content stamps restart the top from its
repair stage.
