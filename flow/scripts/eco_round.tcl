# A rerouted trunk net can move its neighbours' wires, so a net that the
# first round left under the limit can come out over it (trial-13:
# u_rules/g_rule[2].mask_q[5], 0.75 ns after the round). The second round
# repeats the ECO on the first round's extracted result, with hold repair.
set eco_source eco
set eco_stage eco_round
set eco_hold_margin 0.05   ;# ns
source flow/scripts/eco.tcl
