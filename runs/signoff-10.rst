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

Partition sign-off
------------------

Sign-off of the partition (``make signoff-port_engine``, started at 17:00, 58 minutes beside
the top's back end):

::

    FAIL  electrical   17 of 19 items passed, 660 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_gen/u_stream_table/u_macro/A_DOUT[19] 64.09 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_gen/u_stream_table/u_macro/A_DOUT[19] 64.09 fF (at most 64)
    PASS  slack        42 of 42 items passed, 736 s
    PASS  clocks       10 of 10 items passed, 1129 s
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3433 s
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 3.3009e+06, recorded as 3.1e+06 (within 6.2e+04)
    SIGNOFF FAIL port_engine (not signed off): 27 passed; failed: electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The crossings and equivalence checks pass with the new reset, and so do bench, gatesim, rtl,
LVS, antenna and IR. Two checks fail:

- ``electrical``: one read-data net of the stream table's SRAM is 0.09 fF over the pin's
  64 fF limit. The flow's own extraction showed the same net at its limit after the first ECO
  round (``extract_eco.log``: ``A_DOUT[19] 0.06 0.06 -0.00 (VIOLATED)``). The second round did
  not take it, because the SRAM output buffer of the repair stage runs only there, and
  ``repair_design`` does not buffer a macro's output. The fix is that buffer in the ECO rounds
  too, which changes the partition from its ECO stage on and the top from its floorplan.
- ``record``: the wire length is 3.30 m against the 3.10 m that signoff-8 recorded, 6.5% more,
  outside the check's 2%. Release 1.0's partition had 3.27 m, so signoff-8's figure is the
  low one. Where the extra wire is has not been read.

==========================  ===========  ===========
port_engine in sign-off     signoff-8    signoff-10
==========================  ===========  ===========
Setup slack, slow (ns)      +0.329       +0.349
Hold slack (ns)             +0.089       +0.090
Synthesized cells           30,847       30,875
Utilization                 56.1%        56.4%
Wire length (m)             3.10         3.30
Power (mW)                  32.0         32.0
Static IR drop              0.04%        0.08%
Mutants caught, all         25 of 30     25 of 30
==========================  ===========  ===========

The latest clock edges are on ``u_check``'s arrival queue rows (``g_row[2].row_q[7]`` at
1.61 ns against a mean of 1.419 ns at slow); port skew passes at 0.192 ns against 0.5 ns.

The mutants catch 25 of 30 and 19 of 20 in control logic, against the bar of 26. The five
survivors are new draws on the new RTL. Design review rows 39 to 43 and 54 give the arguments,
read from the RTL and not proved:
``u_inflight.entry_word_tag`` never reset, the in-flight table's read enable during writes (the
kind in design review row 41), ``core_reset``'s ``held_q`` stuck at 1, the clock gate on the
wrong edge at ``u_sched.g_deadline[54]`` (row 42) and ``u_gen.emit_copy2`` never reset. With
``held_q`` at 1 the logic's reset differs only for a core reset shorter than two edges, which
the partition never receives, since the top's synchronizer stretches every core reset to at
least four of its edges (argued, not proved).

State at the time of writing
----------------------------

The top's back end (the partition's timing views, then the top from its floorplan) was in its
detailed route when this record was written. It was built on the partition above, so the
electrical fix will rebuild it from its floorplan. No sign-off verdict of the top exists for
this RTL.
