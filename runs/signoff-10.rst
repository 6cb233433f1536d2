signoff-10: both levels from the RTL with the edge-aligned core reset
=====================================================================

The core reset was changed in commit 16aa664. Each level's ``core_reset`` holds every SRAM's
inputs idle from the second ``clk`` edge after the assertion and clears the rest of the logic
just after that edge, instead of clearing it asynchronously (plan, section Resets; design
review, row 46). Every stage of both levels depends on the RTL, so the run starts from
synthesis in an empty build folder, in the working checkout at ``THREADS=8``:
``make route-port_engine``, then the partition's sign-off and ``make route-ntg_top``.

The cause, found before the change: in ``pe_gen`` the write-back queue's ``record_*`` flops
were cleared asynchronously, and the stream table's input flops loaded ``grant_writeback``,
``head_stream`` and ``head_state`` from them at the edge after the assertion, where the
address and data paths could already show the cleared values while the enable path did not.
``make sram-fanin`` (new) traces the ``clk`` fan-in of the 14 SRAMs' inputs through the
flattened RTL:

::

    before (376f0e0)  SRAM FANIN FAIL: 2302 of 2376 flop cells in the fan-in of the SRAM inputs are cleared asynchronously by the core reset
    after (2ddcd4a)   SRAM FANIN PASS: none of 2352 flop cells in the fan-in of the SRAM inputs is cleared asynchronously by the core reset

On the new RTL the bench passes all twelve runs, ``make sram-edges`` passes (1,087,214 macro
input changes at rising edges and none between), ``make four-state`` passes, and the top's
mutants catch 26 of 30 and 16 of 20 in control logic. ``.ci/run`` passed on a clean clone of
2ddcd4a with an empty HOME in 2,728 s, beside the partition's back end.

The four-state check now judges the partition outputs from the negative edge after the second
rising edge of the reset, since the logic is unknown at power-up until it takes the reset
there; the pins are still judged from the first cycle. Its bad copy (transmit credit with no
reset) had stopped failing before this change, because the disconnect at each release clears
that credit, so it was replaced by route credits with no reset, which the check fails.

Partition
---------

The synthesis reports count 30,878 cells for the partition and 18,477 for the top, against
30,850 and 18,538 in signoff-8's reports. The stages to the repair:

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Stage                  cts         groute      routed      repaired    eco         final
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS, slow (ns)   +0.190      +0.101      -0.475      +0.172      +0.172      +0.171
Hold WNS, slow (ns)    +0.070      +0.092      -0.028      +0.100      +0.102      +0.102
Hold WNS, fast (ns)    +0.040      -0.114      -0.172      +0.026      +0.028      +0.050
=====================  ==========  ==========  ==========  ==========  ==========  ==========

::

    RESULT port_engine cts insertion_slow_ns mean 1.465 min 1.366 max 1.642 skew 0.276 (latest edge, 6820 registers)
    RESULT port_engine trunk_route nets 43 drc_violations 0
    RESULT port_engine route drc_violations 0
    RESULT port_engine repair rerouted_nets 2031
    RESULT port_engine repair drc_violations 0
    RESULT port_engine repaired insertion_slow_ns mean 1.560 min 1.357 max 2.003 skew 0.646 (latest edge, 6820 registers)
    RESULT port_engine eco rerouted_nets 87
    RESULT port_engine eco drc_violations 0
    RESULT port_engine eco_round rerouted_nets 64
    RESULT port_engine utilization 56.4% (1192985 um2 of cells and macros in 2114023 um2)
    RESULT port_engine final insertion_slow_ns mean 1.559 min 1.357 max 2.009 skew 0.652 (latest edge, 6820 registers)
    RESULT port_engine final boundary_insertion_slow_ns 1.515 min 1.464 max 1.648 registers 291

The routed, repaired and ECO columns are read from each stage's extracted wires. The latest clock
edge after routing (2.003 ns at slow) is 0.245 ns later than signoff-8's final stage, and the
spread grew from 0.433 to 0.646 ns; which registers make that tail has not been read yet.

State at the time of writing
----------------------------

The partition's final stage and GDS were done at 17:00. Its sign-off and the top's back end
(the partition's timing views, then the top from its floorplan) were started then and had not
finished when this record was written, so it gives no sign-off verdict for either level.
Against signoff-8's final partition, setup slack is 0.158 ns lower (+0.171 against +0.329 ns)
and the clock spread is wider (0.652 against 0.433 ns); the paths behind both have not been
read.
