trial-21: buffers beside the partition pins
===========================================

Release 1.0's top fails the stricter antenna reading on two gates, each at
Metal4 and every layer above (``Ant.b_Metal4`` to ``Ant.b_TopMetal2``):

::

    ANTENNA GATE ntg_top at 3748.370 1501.250 um: ratio 366.9 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    ANTENNA GATE ntg_top at 2544.340 1620.290 um: ratio 200.1 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)

A partition's driver joins the top's net only through its Metal4 pin, and
the diode that the top puts beside a partition pin or a sink is joined by the
router wherever the route passes, here through Metal5. The diode stage
(trial-20) cannot choose that layer. We tried instead to give every net
across the partition edge a driver of the top's own: a ``sg13g2_buf_4``
beside each partition pin, inserted after global placement with
``insert_buffer`` at the pin and legalized with the rest. A partition output
then drives only a stub to its buffer, and a partition input is driven from a
top cell whose diffusion joins the net from Metal1 up. Nets that reach a port
of the top (the lanes), constant nets and the clock pin were left out, which
gave 1,076 buffers (500 on inputs, 576 on outputs). For each pin, in the
placement stage after the scan chains were stitched::

    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $pin_xy \
        -buffer_name partition_port -net_name partition_port_net          ;# input
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $pin_xy \
        -buffer_name partition_port -net_name partition_port_net          ;# output

The trial ran on the build of release-1.0 (the partition and the top up to
its power grid reused), on 6 threads. Two starts stopped at once and were
mended:

* With the stub nets held (``setDoNotTouch``), the global-route stage could
  not join its diodes to them (``ODB-0373 Attempt to connect iterm to
  dont_touch net``).
* With the buffers held instead, ``repair_design`` could not buffer ahead of
  them (``RSZ-3006 Failed to insert buffer before loads``). The buffers then
  went in unheld, and none was removed or moved away from its pin up to the
  routed stage (median 24.0 um from the pin, worst 65.8 um).

Timing improved at each stage up to routing, since the buffers isolate the
top's long wires from the partition pins:

==========================  ===============  ===============
Top, slow corner (ns)       release-1.0      trial-21
==========================  ===============  ===============
Global route, setup / hold  +0.562 / +0.114  +0.544 / +0.118
Routed, setup / hold        +0.242 / -0.293  +0.304 / -0.178
Routed, fast hold           -0.145           -0.071
Detailed route violations   0                0
==========================  ===============  ===============

The repair stage that follows did not converge. Its incremental detailed
route of 1,973 nets stood at 1,141 violations after 10 iterations
(1,197, 1,193, 1,141 in the last three), where release-1.0's route of 1,900
nets was at 26 after 10 and clean after 11. We stopped it there. The router
writes its violation report only at the end, so where the violations lay was
not read. The buffers and the 1,104 diodes of the global-route stage share the
first rows beside the partitions' north pins, which is where the repair's new
cells must also be legalized.

To judge the buffers at the stage that both runs reached, the routed database
of each run went through the final stage and GDS and the stricter reading
(``scripts/antenna_strict.sh``), beside each other on one thread each:

::

    ANTENNA FAIL ntg_top: 30 gate shapes over the limit, worst ratio 423.8    (release-1.0, routed)
    ANTENNA FAIL ntg_top: 23 gate shapes over the limit, worst ratio 879.9    (trial-21, routed)

=============================================  ===============  ===============
Top at its routed stage, stricter reading      release-1.0      trial-21
=============================================  ===============  ===============
Gate shapes over the limit of 200              30               23
Worst ratio                                    423.8            879.9
``hold6251`` behind u_port2 ``cfg_wdata[4]``   227.1            not over
D of ``u_timecode.recv_value_q[15]``           200.1            not over
=============================================  ===============  ===============

The buffers cleared both gates of release-1.0, but the failures moved rather
than went. Among the trial's gates over the limit are the inputs of three
port buffers (``partition_port3808``, ``partition_port3954``,
``partition_port4233``), whose stubs come from partition outputs, and also
flops and a repair buffer on nets that the top drives itself
(``u_timecode.recv_value_q[23]`` at 879.9 from Metal3 up,
``u_stats.event_q[68]``, ``u_xbar.source_data[39]``, ``wire7286``).
Release-1.0's routed top has such top-driven gates among its 30 as well. The
cause is therefore wider than the partition edge: wherever the router takes a
gate's wire up a layer before it reaches the driver or the diode, the gate's
island on the lower layers is protected by nothing, and the stricter reading
fails it. A driver of the top's own is no cure. The kit's deck counts any
diffusion on the net and passes all of these.

The buffers are not taken into the flow: they did not remove the misses and
their repair stage did not route. A next attempt would join each diode to
its gate on Metal1 or Metal2 by a wire drawn before detailed routing and held,
as the trunk wires are; that was not tried. The ``antenna_strict`` item keeps
release-1.0's figure.
