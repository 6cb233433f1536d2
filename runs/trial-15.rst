trial-15: each corner's parasitics with sign-off's capacitance factors
=======================================================================

The platform's extraction rules are nominal, and sign-off reads its slow and fast corners with
1.12 and 0.88 times their capacitance. The flow had read the nominal wires at both corners, so its
stages judged long nets light: at signoff-4's top the flow put u_route's SRAM output A_DOUT[11]
at 64 fF, where sign-off read 71.3 fF against the pin's 64 fF.

The flow now writes each stage's wires once nominal (for the typical view) and once for each
corner, scaled with adjust_rc, and every stage after routing reads the corner files. adjust_rc
scales from the extracted values each time, not from the last scaling. Read on signoff-4's final
top this way, the flow gives sign-off's figures:

::

    u_route.sram_rdata[11]  total capacitance 0.0706-0.0713 pF at slow (sign-off: 71.29 fF)
    clkbuf_sram_RM_IHPSG13_1P_256x64_c2_bm_bist6472/A  slew 0.93 ns (sign-off: 0.933 ns)

The ECO no longer divides the slew limit by 1.12, since the corner wires carry the factor.

The partition ran with it from signoff-3's routed database (the one signoff-4 used) to its GDS
and views, in a scratch build on 8 threads, about 95 minutes for both repair and ECO rounds:

::

    RESULT port_engine routed slow setup_wns -0.212 ns   hold_wns -0.065 ns
    RESULT port_engine routed fast setup_wns 1.528 ns    hold_wns -0.088 ns
    RESULT port_engine repaired slow setup_wns 0.267 ns  hold_wns -0.005 ns   (476 hold buffers)
    RESULT port_engine eco detoured_nets 4     (u_rules/_4595_, cpl_out_data[19],
                                                u_rules/g_rule[2].mask_q[5], u_gen/sram_read_data[18])
    RESULT port_engine eco_round electrical_violations 2
    RESULT port_engine eco_round rerouted_nets 108   (45 hold buffers)
    RESULT port_engine eco_round drc_violations 0
    RESULT port_engine utilization 56.5% (1193530 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final slow setup_wns 0.276 ns   hold_wns 0.087 ns
    RESULT port_engine final fast setup_wns 1.670 ns   hold_wns 0.047 ns

The final stage's report at the scaled corners lists no slew or capacitance violator (worst slew
0.78 ns at cpl_out_data[20], worst SRAM output at its 64 fF limit).

``signoff run`` of electrical, slack, parasitics, routing, antenna and corners on the trial's
partition (3 jobs): all six pass, with setup +0.237 ns and hold +0.082 ns. The other checks were
not run on it; signoff-4's partition, built before this change, is the signed-off one.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    figures: wire_length_um=3.286e+06 setup_slack_ns=0.23728 hold_slack_ns=0.082161
