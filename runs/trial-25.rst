trial-25: clock slew at the partition's tree and global route
============================================================

Run signoff-12 met the grade's 0.8 ns on every pin, but the SDC also holds clock paths to
0.4 ns, and its routed partition read 0.624 ns at slow on the inputs of the third-level buffers
of a gated subtree (``clkbuf_3_0__f_u_check/g_row[0].row_clk/A``, 28 pins over), and its top
0.559 ns on the ``axi_aclk`` root buffer. ``repair_design`` leaves clock nets alone, so no stage
had repaired them. We ran the partition's clock tree and global-route stages on signoff-12's
placed database (8 threads), with the clock slew repair of the flow (``repair_clock_slew``) at
the tree and after the first global route, and the builder's buffer distance at 500, 200 and
300 um.

The placement estimate reads these nets far lighter than the global route does. With the
distance at 500 um, the tree stage read 0.16 ns at the gated subtrees' third-level inputs,
while the global route read up to 0.49 ns on the same kind of net,
``clknet_0_u_check/g_row[11].row_clk``: one sg13g2_buf_16 driving eight buffers spread over the
subtree. Those drivers are already the largest buffer, and splitting the loads in two halves
behind new buffers only moved the long wire, so the first version of the repair did not
converge (10 nets over 0.30 ns after four rounds, worst 0.491 ns). The cause is the builder's
500 um between buffers along the tree's wires.

::

    RESULT port_engine groute clock slew round 4: 10 nets over 0.300 ns, 0 drivers resized, 10 buffers
    RESULT port_engine groute clock slew 10 nets over 0.300 ns, worst 0.491 ns

=======================================  ============  ============  ============
Buffer distance of the tree builder      500 um        200 um        300 um
=======================================  ============  ============  ============
Mean insertion at slow, tree stage       1.473 ns      1.688 ns      1.554 ns
Register skew at slow, tree stage        0.276 ns      0.269 ns      0.231 ns
SRAM advance, tree stage                 0.72-0.82 ns  1.00-1.04 ns  0.78-0.94 ns
Worst clock slew, first global route     0.491 ns      0.431 ns      not run here
Gated subtree roots over 0.30 ns         yes           none          not run here
=======================================  ============  ============  ============

At 200 um no gated subtree root was over 0.30 ns on the global route; what was left was one leaf
net at 0.431 ns, whose loads all lie within 150 um of its buffer, and the SRAM branch at
0.305 ns, which the repair's halfway buffers cleared. After the trunk rule and the second global
route, the worst clock net read 0.286 ns. But 200 um put the mean insertion 0.09 ns over the
plan's 1.6 ns, so the flow takes 300 um, which keeps it at 1.554 ns at the tree stage, and
leaves the rest to the repair on the global route.

The same runs placed the new diodes beside the SRAM inputs: 243 in the partition, tied inputs
left out, with detailed placement legal. Not run here: detailed routing, extraction and the
stricter antenna reading, which run signoff-13 takes.
