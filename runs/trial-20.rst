trial-20: partition pin diodes after the ECO rounds, and a stricter antenna check
================================================================================

The top places an antenna diode beside each partition input and beside each
gate that a partition output drives, in its global-route stage. The repair
and ECO rounds add buffers on those nets later, with no diode. Sign-off's
antenna check cannot see the partition's gates, and the kit's antenna deck
counts the partition's driver as protection for the whole net even where
only a higher metal joins it. We ran the kit's deck with a diffusion counted
only from the layer that joins it (``scripts/antenna_strict.sh``) on the
GDS of three runs, single-threaded:

::

    ANTENNA FAIL ntg_top: 42 gate shapes over the limit, worst ratio 859.2     (signoff-6, 18 min)
    ANTENNA PASS port_engine: no gate over the limit in the stricter deck    (signoff-7, 8 min)
    ANTENNA FAIL ntg_top: 40 gate shapes over the limit, worst ratio 593.3     (signoff-7, 18 min)

Every marker of signoff-6's top lay on a buffer that the ECO rounds had put
on a partition output net (``eco_detour_*`` and ``wire*``), with no diode on
its net. The partition passes.

A new top stage, ``diodes`` (``flow/ntg_top/diodes.tcl``), follows the second
ECO round. It lists the same pins as the global-route stage and places a
diode for each one that has none on its net within 50 um, legalizes the new
cells with every other cell locked, and routes the touched nets again. The
diodes of the global-route stage sit up to 50 um from their pins, because
they are legalized out of the partition's footprint. With a reach of 10 um
the stage placed 557 diodes, most of them beside pins that already had one,
so that attempt was stopped and the reach set to 50 um.

The stage ran on signoff-7's top from its second ECO round, in a scratch
build on 4 threads, and was followed by the final stage and the GDS:

::

    RESULT ntg_top diodes partition_pins 1103 added 96
    RESULT ntg_top diodes rerouted_nets 98
    RESULT ntg_top diodes drc_violations 0
    RESULT ntg_top final slow setup_wns 0.562 ns tns 0.00 ns
    RESULT ntg_top final slow hold_wns 0.066 ns tns 0.00 ns
    RESULT ntg_top final fast hold_wns 0.053 ns tns 0.00 ns
    ANTENNA FAIL ntg_top: 4 gate shapes over the limit, worst ratio 366.9

=====================================  ==========  ==========
Top, stricter antenna deck             signoff-7   trial-20
=====================================  ==========  ==========
Gate shapes over the limit of 200      40          4
Worst ratio                            593.3       366.9
Diodes added after the ECO rounds      0           96
Final slack, slow setup / hold (ns)    +0.562 / +0.066   +0.562 / +0.066
=====================================  ==========  ==========

Two gates remain. One is the partition's hold buffer ``hold6251`` behind
u_port2's input ``cfg_wdata[4]`` (ratio 366.9), the other the D input of
``u_timecode.recv_value_q[15]`` (200.1). Both nets have a diode, but it joins
the net only through a metal above the gate's own wiring, so the diode
protects neither gate while the lower layers are etched. This is listed in
``signoff/pending`` as ``antenna_strict``.

The check was seen to fail on two of three small layouts that
``tests/cases/antenna_strict`` draws (an inverter under a 400 um Metal1
plate, alone and with a driver joined through Metal2 only) and to pass on the
third (the driver joined on Metal1). The kit's own deck passes the second
layout, which is the case that the stricter reading exists for.

The stage's pin list repeats that of ``flow/ntg_top/antennas.tcl``; the two
share one procedure once the global-route stage is next changed.
