trial-13: detour buffers in the partition's ECO, and a full sign-off of the result
==================================================================================

Trial-12 left 10 slew pins in the partition. Two causes were read from its final database.

- u_rules/_4595_ joins u_rules/_9407_ (an o21ai_1) to a load 92 um away, but its route runs about
  560 um, out along Metal5 to x = 1074 um and back. The wire is 0.09 pF and the slew 1.46 ns at
  slow. repair_design saw the miss and fixed nothing, because it buffers along the net's Steiner
  tree, which is 92 um long.
- Eight output ports of u_order and the statistics events are driven by port buffers that the
  placer left beside their flops in the south-west of the partition, about 1.9 mm of wire from
  the pins on the north edge (output671 at (502, 274) um for cpl_out_data[36] at (1154, 1557) um).
  The flow read 0.79 ns at the port and sign-off 0.876 ns, since sign-off takes 1.12 times the
  extracted capacitance at slow and the flow's extraction is nominal. repair_design does not
  judge the slew at an output port either.

The ECO stage now reports every net over the slew limit divided by 1.12, output ports included,
after repair_design, and buffers each one (sg13g2_buf_4): halfway to the load on a two-pin net,
beside the driver otherwise. The trial ran the ECO and the final stage from trial-12's repaired
partition in a build folder of its own, on 3 and then 4 threads.

First version (detoured nets only, at the limit of 0.8 ns)
---------------------------------------------------------

::

    RESULT port_engine eco detour_buffer eco_detour_0 on u_rules/_4595_
    RESULT port_engine eco rerouted_nets 42
    RESULT port_engine eco drc_violations 0

The final stage's own report then listed no slew violator (worst cpl_out_data[36], 0.79 ns).
``signoff run`` of the whole partition on this result (4 jobs, with --record):

::

    SIGNOFF FAIL port_engine (not signed off): 27 passed; failed: electrical;
      not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: synth_cells=30849 cell_area_um2=7.8461e+05 wire_length_um=3.2746e+06
      power_mw=32.149 setup_slack_ns=0.25943 hold_slack_ns=0.057398

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3
     - this run
   * - routing
     - 120 Metal4 and 3 Metal5 spacing errors beside trunk nets
     - pass
   * - drc
     - 159 (M4.b, M4.e, M5.b)
     - pass (main deck 3,190 s)
   * - slack
     - setup -0.224 ns
     - pass: setup +0.259 ns at slow, hold +0.057 ns at fast
   * - electrical
     - 380 slew pins, 14 capacitance pins
     - 8 slew pins at slow: cpl_out_data[36] 0.876 ns, [28] 0.844 ns, [1] 0.835 ns, [2] 0.807 ns,
       and the four pins of u_rules/g_rule[2].mask_q[5] at 0.827 ns
   * - lvs, gatesim, rtl, equiv, mutants, power, ir and the rest
     - pass
     - pass

Second version (limit over 1.12, ports, halfway buffers)
--------------------------------------------------------

::

    RESULT port_engine eco detour_buffer eco_detour_1 on cpl_out_data[36] at 828.48 915.525
    RESULT port_engine eco detour_buffer eco_detour_6 on stat_event[3] at 934.56 1136.655
    RESULT port_engine eco detoured_nets 7
    RESULT port_engine eco rerouted_nets 54
    RESULT port_engine eco drc_violations 0

Its log was overwritten when a rerun of the stage was stopped; the lines above are as the run
printed them. Read with the limit over 1.12 on its final database, only the net of
u_rules/g_rule[2].mask_q[5] remains, at 0.75 ns in the flow. It read under 0.71 ns on the
repaired database and the same 0.75 ns after both versions of the ECO: the ECO's detailed route
moves this neighbour of a rerouted trunk net. A second ECO round on the ECO's own extraction is
therefore the next stage of the flow.

The top was not built from this trial. It was built in the same hours from trial-12's
partition views, which differ from the first version's by at most 0.00001 ns in any table.
