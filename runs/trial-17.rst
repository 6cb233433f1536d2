trial-17: partition views written again, and the top's tree at routing
======================================================================

The partition's timing views were read against flat timing pin by pin on
run signoff-6, with the new boundary check. At the slow corner in func the
views read up to 0.513 ns better than flat timing for hold (819 pin checks
over a 0.04 ns margin) and 0.915 ns better for setup in shift. The causes:

* the SDC's driving cells (``sg13g2_buf_4`` on the clock pin) stayed in the
  view, since ``set_drive 0`` does not replace them, and the top then added
  its own drivers;
* ``write_timing_model`` writes its arcs without derates, and the top derates
  each arc as one cell, so a setup check took the late factor on the
  partition's clock latency and a hold check took none;
* clock-to-output arcs held the latest path only, and the view was written in
  func mode alone.

The flow's own extraction was ruled out: its slow parasitics match
sign-off's on all 37,814 nets. View.tcl now drives each pin as the top does,
measures every check and clock-to-output arc again with the derates in both
modes, and writes them back divided by the top's factor (commit 6ffffaa).
Written from signoff-6's partition:

=============  ======================  ======================
Case           Setup, view over flat   Hold, view over flat
=============  ======================  ======================
func slow      +0.537 to +0.388 ns     +0.513 to +0.035 ns
func fast      +0.246 to +0.336 ns     +0.123 to +0.013 ns
shift slow     +0.915 to +0.388 ns     +0.513 to +0.034 ns
shift fast     +0.322 to +0.336 ns     +0.123 to +0.013 ns
=============  ======================  ======================

What is left, the wires at the partition's pins and checks that do not follow
a pin's slew, cannot be carried by a Liberty view. The top keeps 0.40 ns of
setup and 0.04 ns of hold slack at partition pins for it, and the boundary
check fails above those margins. Flat timing also dropped the coupling between
two port nets of a partition (0.13 of 0.37 pF on u_port0/stat_event[12]); it
now keeps it, and u_port1/tc_recv_value[1] reads +0.010 ns flat instead of
-0.011 ns.

The top was then built again from its floorplan on the new views at commit
6ffffaa, 8 threads, with the clock wires estimated at half Metal4's
resistance and pad nets named apart from pads (after trial-16). The partition
had its signoff-6 databases with the final stage run again (it now writes the
facing registers' insertion, 1.515 ns), and its sign-off on this commit's
bench and RTL ended SIGNOFF PASS (30 checks).

::

    RESULT ntg_top far_leaf_groups 0 moved, 19 buffered
    RESULT ntg_top cts padded clk registers 2.022 to 2.267 ns
    RESULT ntg_top aclk registers 2.787 ns (clk registers 2.780 ns)
    RESULT ntg_top routed slow setup_wns 0.972 ns tns 0.00 ns
    RESULT ntg_top routed slow hold_wns -0.050 ns tns -0.19 ns
    RESULT ntg_top routed fast hold_wns -0.042 ns tns -0.24 ns
    RESULT ntg_top routed insertion_slow_ns mean 2.706 min 2.481 max 3.004 skew 0.523

===========================================  ============  ============  ============
Routed, before repair, slow corner           signoff-6     trial-16      trial-17
===========================================  ============  ============  ============
Hold WNS (TNS)                               -0.213        -0.261        -0.050
                                             (-2.02)       (-9.44)       (-0.19)
Top ``clk`` registers, 1% to 99%             not read      2.699-3.244   2.505-2.885
``aclk`` mean against ``clk`` mean           not read      -0.36 ns      -0.07 ns
Partition facing registers against top mean  not read      +0.05 ns      +0.13 to +0.21
===========================================  ============  ============  ============

The ``aclk`` registers now sit within the 0.30 ns target of the ``clk``
registers, and the partitions' facing registers within it of the top's mean.
The top's own ``clk`` registers spread 0.38 ns from 1% to 99% and 0.52 ns in
all, against the 0.30 ns target, so that target is not met yet. The earliest
(``u_stats.sram_wdata``, 2.48 ns) and the latest (``u_xbar``, 2.91 ns, and the
two core reset synchronizer flops, 3.00 ns) lie in the two halves of the
register tree. Both halves leave ``clkbuf_0_clk_regs`` at 1.19 ns, and their
``sg13g2_buf_8`` levels take about 0.23 ns each in the west half and 0.33 ns
in the east half, where they drive their wires with 0.19 ns edges. The
placement estimate, even with the calibrated wires, does not see that
difference. Stronger buffers in the top's tree, or a trim of the branches on
the extracted wires after routing, are the next steps; neither has been tried.

The detailed route took 70 minutes, against 26 in signoff-6, while other jobs
shared the machine; its fifth pass stayed at 89 violations for about 15
minutes before it ended with none. The run was stopped after routing and
extraction, so that the clean run signoff-7 could start with the trunk-first
routing. Not run: repair, the ECO rounds, sign-off, flat timing and the
boundary check on this top.

.. figure:: images/trial-17_ntg_top_placed.png

   The top as placed in trial-17, cells coloured by unit, with the placed
   partition drawn in each partition outline (flow/scripts/image.tcl and
   image.py).
