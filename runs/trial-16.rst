trial-16: the top with the new scan order and a tree balanced as a whole
========================================================================

In signoff-6 the top's own ``clk`` registers spread from 2.853 to 3.748 ns at
the slow corner (skew 0.896 ns). The tree builder had balanced its gated and
free branches within about 0.68 ns, and the buffers that the far-leaf fix of
ed43e82 put behind 18 leaves came after the balance and added up to 0.22 ns.
The partitions' clk pins were driven ahead by the view's largest insertion
(1.67 ns), so the partition registers that face the top came about 0.16 ns
ahead of the top's, and with the top's skew the u_port1 registers feeding
``u_irq`` and ``u_timecode`` were clocked about 1 ns before their captures in
flat timing.

The top was rebuilt from synthesis at commit bbe4668 on 8 threads, with the
RTL's scan stand-in removed (commit ffec2da) and the tree built in this order:

* far-leaf registers move to the nearest leaf of the same tree with room for
  them, or get a buffer beside their leaf on the same input net, so that no
  register gains a stage;
* every ``clk`` and ``aclk`` branch is padded to within 0.25 ns of its
  latest register, with the routine that the partition already used;
* the root is padded to the partitions' facing registers, whose mean
  insertion (1.515 ns, 290 registers) the partition's final stage now writes,
  and the ``aclk`` tree to the ``clk`` registers;
* the tree is built and balanced with 1.5 times Metal4's wire capacitance,
  which signoff-6's extraction showed on the top's clock nets.

::

    RESULT ntg_top far_leaf_groups 1 moved, 9 buffered
    RESULT ntg_top cts padded clk registers 2.060 to 2.269 ns
    RESULT ntg_top partition u_port0 clk pin 1.696 ns, facing registers 3.211 ns
    RESULT ntg_top balance after: clk registers 3.212 ns
    RESULT ntg_top cts insertion_slow_ns mean 2.971 min 2.857 max 3.124 skew 0.266
    RESULT ntg_top routed insertion_slow_ns mean 3.052 min 2.683 max 3.277 skew 0.594
    RESULT ntg_top routed slow setup_wns 0.456 ns   hold_wns -0.261 ns
    RESULT ntg_top routed fast setup_wns 2.844 ns   hold_wns -0.078 ns

=========================================  ==============  ==============
Slow corner, latest arrival                signoff-6       trial-16
=========================================  ==============  ==============
Top registers after the tree (estimate)    0.570 ns skew   0.266 ns skew
Top ``clk`` registers routed, 5% to max    not read        2.880 to 3.277
Top ``aclk`` registers routed, mean        not read        2.700 ns
Top ``clk`` registers routed, mean         3.091 (final)   3.060 ns
Partition pins routed                      1.38 to 1.50    1.565 to 1.597
=========================================  ==============  ==============

The ``clk`` registers now spread by 0.40 ns after routing, against the 0.30 ns
target, and the whole 0.594 ns comes from the ``aclk`` registers, which came
0.36 ns ahead of the ``clk`` registers. The ``aclk`` tree's root net runs
2.5 mm from its pad chain at the pin to the tree's root buffer. It is a
0.40 um trunk wire, with half the resistance of the minimum Metal4 wire that
the estimate assumes, and it took 0.64 ns in the estimate and 0.40 ns routed.
The partitions' facing registers (pin plus 1.515 ns) came within 0.1 ns of the
top's mean.

The extracted parasitics also gave 768 warnings of pins not found (54 names) on nets of
the branch pads: the pads and their nets took names from one prefix
(``clkpad``), and insert_buffer numbers cells and nets from separate counters,
so a pad net could take another pad's name, and the reader took its nodes for
that cell's pins. The final stage renames such nets before sign-off, but the
stages before it read those nets partly unannotated. The nets are a few um
long, so the arrivals moved little.

The run was stopped during its repair stage, once the partition's timing views
had been found optimistic (see trial-17), since every stage after it would have
been repaired against those views. The tree script then took half of Metal4's
resistance for clock wires, and the pad nets a name of their own
(commit 6ffffaa).

Not checked: the top's detailed route after repair, sign-off and flat timing.
