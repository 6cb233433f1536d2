# Jackfruit-NTG

Jackfruit-NTG is the four-port SpaceFibre traffic generator and checker of a network test ASIC,
on IHP SG13G2 at 100 MHz for a long-life grade (15 years at 125 °C junction). Each port engine
generates wormhole-routed packets from per-stream seeds, injects programmed faults, and checks
what comes back: payload, length, order per stream, route and retire against its in-flight
table. The top `ntg_top` holds four copies of the hardened partition `port_engine`, the
completion crossbar, the expected-route table, statistics, time-codes and the AXI4-Lite
registers. Each partition has three SRAMs and the top two, 14 in all.

![ntg_top after placement in run signoff-3, cells coloured by RTL unit](runs/images/signoff-3_ntg_top_small.png)

The design is not signed off. Both levels were rebuilt to GDS in run signoff-3, with the partition's
new clock tree and a repair round that routes again any net left open by its incremental route.
No net is open at either level now, and LVS, parasitics, gate-level simulation and clocks pass at
both. The partition passes 21 checks and misses in four: spacing beside its trunk clock nets
(routing and drc), slew and capacitance (electrical), and one setup path of -0.224 ns. The top
passes slack, clocks and gatesim, and misses in routing and electrical for the same causes, in
rtl, and in levels and lvs, which wait on the partition's own pass. The repair round and a new ECO
stage that answer the remaining causes are in the flow since run signoff-3. Tried on the
partition from signoff-3's routed database (trial-12), they pass routing, slack and LVS and leave
10 slew pins behind one gate; no full build has them yet.

**RTL freeze: commit 56351f0.** The RTL of both levels has not changed since. The bench passes
all twelve runs on it, coverage reaches 99.5% of lines and 98.6% of branches, and the outline was
derived from its measured area: partition 1,357.44 x 1,557.36 um, as the Jackfruit-NTG
specification derives it in its section Floorplan. The die was declared at 5,599.68 x 1,890.00 um
at the freeze. Its top strip has since grown from 72 to 96 rows, because the top's detailed route
did not converge in the shorter strip (runs signoff-1 and trial-9), so the die is now 5,599.68 x
1,980.72 um (11.091 mm2, 2.83:1).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 °C, OCV and aging derate | 10 ns, setup slack at least 0 | port_engine -0.224 ns in sign-off (port_id[1], behind a hold delay cell ahead of its port buffer); ntg_top +0.652 ns in sign-off; flat +0.669 ns | signoff-3 |
| Hold, slow and fast | at least 0 | port_engine +0.093 ns slow, +0.081 ns fast; ntg_top +0.025 ns slow, +0.023 ns fast; flat +0.008 ns at fast | signoff-3 |
| Throughput | 32 cycles per 62-byte packet | 32.00 (`FIGURE packet_cycles`) | bench `test=workload` |
| Utilization per partition | 56% | 56.3% routed, without fill | signoff-3 |
| Partition clock insertion | at most 1.2 ns at slow | 1.43 ns mean in sign-off (flow 1.52 ns, 1.36 to 1.80), against 1.90 ns before the rebuilt tree | signoff-3 |
| SRAM clock advance | about 0.8 ns | partition 0.63 to 0.83 ns routed; top 0.62 and 0.95 ns routed | signoff-3 |
| Cells per port engine | 18,000 planned | 30,849 synthesized, 28,679 logic cells | signoff-1 |
| Die | about 3:1 | 5,599.68 x 1,980.72 um, 2.83:1 (strip of 96 rows after the freeze) | signoff-2 |
| Channels between partitions | plain, at most 30 um | 29.76 um, no top cell inside | `check_floorplan` |
| Layers | partitions Metal1 to TopMetal1, top to TopMetal2 | as planned | signoff-2 |
| Scan | full scan, 8 chains per partition | 8 chains of 846 to 853 flops per partition, 8 top chains of 4,011 to 4,039 flops through all partitions; the shift simulation passes at both levels | signoff-3, `make scan-shift` |
| Power and static IR drop | 3% (1.5% per level) | port_engine 32.2 mW, 0.05%; ntg_top 151 mW with its partitions, 0.09% | signoff-3 |
| Clock trunks on Metal4 and Metal5 at 0.40 um | every clock net to the last gating level | fails at both levels: 43 (partition) and 16 (top) wires below Metal4 longer than a 6 um pin drop | signoff-3, `check_trunks` |
| Sign-off | SIGNOFF PASS at both levels | port_engine FAIL: 21 checks pass, three failed only on stale pending rows (since removed), and routing, drc, electrical, slack and record are open; ntg_top: slack, clocks, gatesim, mutants, lvs of its own level and 20 others pass, routing, electrical, rtl, equiv (a tool row), levels and record are open, and drc ended in a run error (one deck process killed after about three hours) | signoff-3 |

Figures are from the run records in [runs/](runs/runs.rst), at the slow corner with the SDC's
derates unless stated.

## Open items

- Open items stand in `signoff/pending` with their figures. The bench passes all twelve runs,
  coverage is 99.4% of lines and 98.2% of branches in the partition's sign-off, and the mutants
  catch 26 of 30 (18 of 20 control) in the partition and 26 of 30 (17 of 20) at the top; all
  three run in CI. Four mutants survive at the top, each changing nothing that the specification
  bounds (an SRAM read enable during writes, a flag that the next packet clears, and two flops of
  the reset handshake whose only effect is how long an access waits for its error during a core
  reset).
- The remaining routing and deck errors of signoff-3 are spacing errors beside trunk clock nets,
  and most electrical misses are slew on long nets. Their causes are found and the flow answers
  them since signoff-3 (repair round routing every trunk net again, changed nets estimated, and a
  slew ECO stage). On the partition (trial-12) routing and slack then pass and 10 slew pins remain;
  no full build has this flow yet.
- The partition's clock insertion delay is 1.43 ns at slow in sign-off (signoff-3) against the
  plan's 1.2 ns budget. The tree measured 1.47 ns after it was built (trial-10), which is about
  its floor without cloning clock gates.
- The trunk check fails at both levels: clock wires below Metal4 longer than the 6 um pin drop,
  where the router joins neighbouring clock gates on Metal2 and Metal3.
- The top's rtl check fails only on the 8 scan_in pins of u_port0, as equiv does below. Synthesis
  keeps one register for tc_time and tc_send_value, which always hold the same value, and the
  check had paired them by name; with both listed as retimed, every output, register and reset of
  signoff-3's top is proved against the RTL.
- The floorplan check admits in the top's south band the cells of the lane paths, the port's net
  and every buffer, inverter or delay chain from it, as the plan allows. Signoff-3's placed top
  then passes (156 lane fanout and hold buffers sit there), and a strip flop moved into the band
  fails it.
- The top's equiv fails only on u_port0's scan_in pins, which the proof cannot see the partition
  ignore in functional mode. This stays open as a tool row; the partition's own equiv (with
  scan_en low) and the top's scan shift simulation stand in for it.
- The top's LVS cannot look inside the partitions until the partition is signed off or its SPICE
  netlist is given, and the top's levels check waits on the partition's pass.
- The partition's abstract carries no antenna figures. The top places a diode beside each
  partition input and each gate that a partition output drives; the top's antenna check passes,
  and no stricter deck has looked at the antennas across the partition edge.
- The locked limits give `cells = 36000` for `port_engine` and `24000` for `ntg_top`, twice the
  requirements' estimates of 18,000 and 12,000. Sign-off's size bar follows the limits files.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (synthesis, `$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` of lock, design, bench and coverage on `ntg_top` |
| `make` | builds both levels to GDS into `build/` |
| `make mutants` | `signoff run` of the mutants on `ntg_top` |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make check-floorplan-test` | shows that check failing on three bad databases |
| `make model` | runs the Murphi models (outside CI) |
| `make four-state` | the short four-state simulation of the RTL (Icarus) |
| `make scan-shift` | shifts a pattern through every chain of both placed levels |
| `make route-port_engine` | clock tree, routing, repair on extracted wires, slew ECO, views and GDS of the partition |
| `make route-ntg_top` | the same for the top, on the partition's final views |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on both, and the project's own checks |
| `make flat-timing` | flat timing of the top with its four partitions, both modes, slow and fast |
| `make flat-timing-test` | shows that check failing on a clock three times too fast |
| `make check-trunks` | holds every clock net to the last gating level to Metal4 and Metal5 at 0.40 um |
| `make ci` | what `.ci/run` runs |

`build/` may be a link to a cache folder. Every stage reruns when the content of its inputs
changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `rtl/files.f` lists it in order |
| `tb/` | the top-level bench, router model and reference model |
| `models/` | Murphi models of the link messages and the pipelines |
| `constraints/` | SDC by level and mode |
| `flow/` | long-life grade script, synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks: floorplan, trunks, scan shift, four-state, flat timing |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | run table, run records and layout pictures |
