trial-19: the top's tree with sg13g2_buf_16 levels, and its trunks routed first
================================================================================

Trial-17 left the top's own ``clk`` registers spread over 0.38 ns from 1% to
99% after routing, against the plan's 0.30 ns. The two halves of the register
tree ran their ``sg13g2_buf_8`` levels at 0.23 and 0.33 ns a stage, which the
placement estimate did not see. This trial built the top's tree with
``sg13g2_buf_16`` for its levels, on trial-17's placement and views, with the
trunk-first routing of commit 6c8f42b, through routing and extraction in a
scratch build on 4 threads (cts to extraction in 44 minutes). The change to
the tree script was not committed.

::

    RESULT ntg_top cts padded clk registers 1.786 to 2.041 ns
    RESULT ntg_top trunk_route nets 82 drc_violations 0
    RESULT ntg_top routed slow setup_wns 0.704 ns   hold_wns -0.113 ns (TNS -0.11)
    RESULT ntg_top routed fast setup_wns 2.673 ns   hold_wns -0.118 ns (TNS -0.12)
    PASS trunk_layers             0 um below Metal4 in drops to pins, none longer than 6.0 um
    check_trunks: all passed

===========================================  ==============  ==============
Routed, slow corner, latest arrival          trial-17        trial-19
===========================================  ==============  ==============
Top ``clk`` registers, 5% to 95%             2.586-2.833     2.701-2.957
Top ``clk`` registers, all                   2.481-3.004     2.661-3.101
``aclk`` mean against ``clk`` mean           -0.07 ns        +0.17 ns
Partition facing registers against top mean  +0.13 to +0.21  +0.04 to +0.21
Hold WNS before repair                       -0.050 ns       -0.113 ns
Trunk check                                  not run         all passed
===========================================  ==============  ==============

The stronger levels narrowed the full spread from 0.52 to 0.44 ns but left the
5% to 95% band as wide, moved ``aclk`` from 0.07 ns early to 0.17 ns late, and
added 39 trunk nets. They are not taken into the flow. The top's trunks, routed
first and held, pass the trunk check on the routed top, with 82 trunk nets
reaching all 64 clock gates, which no top had done before.

Not run: repair, ECO rounds, sign-off and flat timing on this top.
