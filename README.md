# Jackfruit-NTG

Jackfruit-NTG is the four-port SpaceFibre traffic generator and checker of a network test ASIC,
on IHP SG13G2 at 100 MHz for a long-life grade (15 years at 125 °C junction). Each port engine
generates wormhole-routed packets from per-stream seeds, injects programmed faults, and checks
what comes back: payload, length, order per stream, route and retire against its in-flight
table. The top `ntg_top` holds four copies of the hardened partition `port_engine`, the
completion crossbar, the expected-route table, statistics, time-codes and the AXI4-Lite
registers. Each partition has three SRAMs and the top two, 14 in all.

![ntg_top as routed in run signoff-6, Metal1 to Metal5 of its final GDS](runs/images/signoff-6_ntg_top_routed.png)

The partition `port_engine` is signed off in the clean run signoff-7 (commit 0f375b4, `make
signoff` from a clean checkout): SIGNOFF PASS with every check that applies, among them routing,
drc, LVS, slack (+0.299 ns setup, +0.083 ns hold) and electrical, and its clock trunks pass the
trunk check (0 wires below Metal4 over the pin drop, against 41 in signoff-6). The top is not signed
off. Its last full sign-off, signoff-6 (commit ed43e82), ends SIGNOFF OPEN with 28 checks passed.

Since then the design has had the changes below, tried in runs trial-16 to trial-18. The clean
run signoff-7 (commit 0f375b4) takes them all, and had not ended when this was written:

- **Scan order (RTL change after freeze, commit ffec2da).** Each top chain now runs from
  `scan_in[k]` through chain k of partitions 0 to 3 and then the top's own segment to
  `scan_out[k]`, and the RTL's one-flop stand-in for the top segment is gone. The top's equiv
  and rtl checks could not prove u_port0's scan_in pins while the RTL and the layout drove them
  from different sources. The change was read against the requirements before the rebuild
  (design review, nine cases).
- **Top clock tree.** Far-leaf registers join a near leaf or a buffer beside their leaf, every
  branch is padded to within 0.25 ns of its latest register, and each partition pin is driven
  ahead by the insertion of the partition's facing registers. The plan now states skew targets
  (0.30 ns at slow) among the top's registers, between `aclk` and `clk`, and across the boundary.
- **Partition timing views.** The views were optimistic at the partition pins by up to 0.51 ns
  for hold against flat timing (driving cells counted twice, derates on lumped arcs, one mode).
  Written again, they read at most 0.035 ns (hold) and 0.388 ns (setup) better than flat timing
  on signoff-6, and a new boundary check compares the two pin by pin.
- **Clock trunks.** The trunk nets are routed alone on Metal4 and Metal5 in a stage of their own,
  and every later route holds their wires. The partition so built passes the trunk check at
  every stage (trial-18).
- **Hand-off.** `make handoff` writes each level's views for chip integration (doc/integration.rst).

**RTL freeze: commit 56351f0.** The RTL has changed once since, in the top's scan wiring
(commit ffec2da, above). The bench passes all twelve runs on it, coverage reaches 99.6% of lines
and 98.8% of branches at the top, and the top's mutants catch 28 of 30 (local CI run on commit
6ffffaa, with an empty HOME in a clean clone), and the outline was derived from the frozen RTL's measured
area: partition 1,357.44 x 1,557.36 um, as the Jackfruit-NTG specification derives it in its
section Floorplan. The die was declared at 5,599.68 x 1,890.00 um at the freeze. Its top strip
has since grown from 72 to 96 rows, because the top's detailed route did not converge in the
shorter strip (runs signoff-1 and trial-9), so the die is now 5,599.68 x 1,980.72 um
(11.091 mm2, 2.83:1). Both outlines stand in the locked limits as goals, and neither changes.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 °C, OCV and aging derate | 10 ns, setup slack at least 0 | port_engine +0.299 ns in sign-off (signoff-7); ntg_top +0.676 ns in sign-off and flat (signoff-6) | signoff-7, signoff-6 |
| Hold, slow and fast | at least 0 | port_engine +0.083 ns (signoff-7); ntg_top -0.003 ns at slow (one scan input, pending); flat -0.127 ns at slow (pending), +0.074 ns at fast (signoff-6) | signoff-7, signoff-6 |
| Throughput | 32 cycles per 62-byte packet | 32.00 (`FIGURE packet_cycles`) | bench `test=workload` |
| Utilization per partition | 56% | 56.5% routed, without fill | signoff-5 |
| Partition clock insertion | at most 1.6 ns at slow (the plan's budget, derived from the boundary's OCV cost) | 1.42 ns mean in sign-off; the registers facing the top 1.515 ns | signoff-6, trial-17 |
| SRAM clock advance | about 0.8 ns | partition 0.62 to 0.85 ns routed; top 1.19 and 0.79 ns routed | signoff-5 |
| Cells per port engine | 18,000 estimated, at most 36,000 | 30,849 synthesized, 28,679 logic cells (the top 18,367) | signoff-6 |
| Die | about 3:1 | 5,599.68 x 1,980.72 um, 2.83:1 (strip of 96 rows after the freeze) | signoff-2 |
| Channels between partitions | plain, at most 30 um | 29.76 um, no top cell inside | `check_floorplan` |
| Layers | partitions Metal1 to TopMetal1, top to TopMetal2 | as planned | signoff-2 |
| Scan | full scan, 8 chains per partition | 8 chains of 846 to 853 flops per partition; 8 top chains of 4,010 to 4,038 flops, from `scan_in` through partitions 0 to 3 and then the top's own segment; the shift simulation passes at both levels | trial-17, `make scan-shift` |
| Power and static IR drop | 3% (1.5% per level) | port_engine 32.2 mW, 0.05%; ntg_top 151.2 mW with its partitions, 0.10% | signoff-6 |
| Clock trunks on Metal4 and Metal5 at 0.40 um | every clock net to the last gating level | fails at both levels in signoff-6: 41 (partition) and 11 (top) wires below Metal4 longer than a 6 um pin drop; with trunk-first routing, 0 on the signed-off partition and 0 in a routed top | signoff-6, signoff-7, trial-19, `check_trunks` |
| Sign-off | SIGNOFF PASS at both levels | port_engine PASS (30 checks); ntg_top SIGNOFF OPEN in signoff-6 (28 passed; open: equiv, rtl, slack), not signed off since the rebuild | signoff-7, signoff-6 |

Figures are from the run records in [runs/](runs/runs.rst), at the slow corner with the SDC's
derates unless stated.

## Open items

A level with an open item is not signed off. Open items stand in `signoff/pending` with their
figures:

- **The top's sign-off.** The top has not been signed off since signoff-6, whose hold miss
  (-0.003 ns) and whose open equiv and rtl rows came from the old scan order and tree. Run
  trial-17 built the top with the new order, tree and views to routing, where hold before repair
  read -0.050 ns at slow against -0.213 ns in signoff-6. The clean run signoff-7 (commit 0f375b4)
  was started for the full sign-off and had not ended when this was written.
- **Clock skew at the top.** The plan's target is 0.30 ns at slow among the top's `clk`
  registers, between `aclk` and `clk`, and across the boundary. After routing in trial-17 the
  `aclk` registers sit 0.07 ns ahead of the `clk` registers and the partitions' facing registers
  0.13 to 0.21 ns behind, but the top's own `clk` registers spread 0.38 ns from 1% to 99% and
  0.52 ns in all. Stronger buffers in the tree's levels (trial-19) did not narrow the band.
  Flat timing prints the three skews from now on; no run has printed them on the new tree yet.
- **Flat hold.** Signoff-6's flat misses came from partition views that were up to 0.51 ns
  optimistic for hold. The views are written again, and the top keeps 0.40 ns setup and 0.04 ns
  hold for what a view cannot carry (boundary check). Flat timing has not been run on a top built
  with them.
- **Clock trunks.** Signoff-6: 41 wires below Metal4 over the 6 um pin drop in the partition and
  11 at the top. The trunk nets are now routed alone on Metal4 and Metal5 first and held by every
  later route. The partition signed off in signoff-7 has none, and a top routed so has none
  (trial-19); the top has not been built to its final database with it yet.
- **Equivalence at the top.** Signoff-6's rtl and equiv failed only on u_port0's scan_in pins,
  which the RTL and the layout drove from different sources. The scan order change removes that
  cause; neither check has run on the new order.

Other notes:

- The bench passes all twelve runs. At the top the mutants catch 28 of 30; the two survivors are
  shown equivalent in the design review (an SRAM read enable during writes, and a flag that a
  disconnect past the end marker leaves set). The partition's mutants catch 26 of 30.
- The top's deck runs the kit's main rules, with each signed-off partition as a black box, and
  passes (signoff-5, 24 minutes). The extra rules are left out at the top, as a release of over
  10,000 cells does: on the flat die they ran for over three hours without a verdict
  (signoff-4). The partition's deck runs them and passes. The density rules were not run at
  either level.
- The SRAM of u_route was clocked 1.19 ns ahead of its flops (signoff-5), against about 0.8 ns
  planned; trial-17 read 0.99 ns after routing. Its slack passes.
- The flow's repair round repairs hold before its second slew pass, whose buffers then speed up
  padded paths (the top read -0.059 ns at fast after it); the second ECO round repairs hold again.
- The floorplan check admits in the top's south band the cells of the lane paths, the port's net
  and every buffer, inverter or delay chain from it, as the plan allows. Signoff-3's placed top
  then passes (156 lane fanout and hold buffers sit there), and a strip flop moved into the band
  fails it.
- The hand-off abstract of each level carries the antenna figures of its pins, but the top still
  reads the partition's flow abstract, which has none. The top places a diode beside each
  partition input and each gate that a partition output drives at global routing, and its last
  stage (`diodes`) adds those that the repair and ECO buffers left out. `make check-antennas`
  runs the kit's antenna deck with a diffusion counted only from the layer that joins it, on
  both levels' GDS. It failed signoff-6's top on 9 ECO buffers with no diode (ratios up to 859
  against 200), which the kit's own deck and sign-off's antenna check pass.
- Sign-off reads the flow platform's copies of the typical and fast cell views, and the flow and
  the hand-off the kit's own, whose fast hold is the more pessimistic (0.065 against 0.082 ns on
  the partition, read by the hand-off's reports on signoff-6).
- `make handoff` loads each level's LVS netlist in KLayout. The kit's three SRAM netlists each
  define the same 42 leaf cells, all identical, and KLayout's reader is given each of them once,
  as the integration notes describe. No LVS has compared these netlists with the hand-off GDS.
- The size limits of sign-off, 36,000 cells for `port_engine` and 24,000 for `ntg_top`, are
  twice the requirements' estimates, as the specification intends; the design synthesizes to
  30,849 and 18,370 cells.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (synthesis, `$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and rumur for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` of lock, design, bench and coverage on `ntg_top` |
| `make` | builds both levels to GDS into `build/`, signs them off and writes the hand-off views |
| `make mutants` | `signoff run` of the mutants on `ntg_top` |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make check-floorplan-test` | shows that check failing on three bad databases |
| `make model` | runs the Murphi models (outside CI) |
| `make four-state` | the short four-state simulation of the RTL (Icarus) |
| `make scan-shift` | shifts a pattern through every chain of both placed levels |
| `make scan-shift-test` | runs `make scan-shift`, then shows that check failing on a partition netlist with two scan inputs swapped, on four broken copies of the placed top and on a step out of time |
| `make route-port_engine` | clock tree, routing, repair on extracted wires, slew ECO, views and GDS of the partition |
| `make route-ntg_top` | the same for the top, on the partition's final views |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on both, and the project's own checks |
| `make flat-timing` | flat timing of the top with its four partitions, both modes, slow and fast |
| `make flat-timing-test` | shows that check failing on a clock three times too fast and with `aclk` held low |
| `make boundary-timing` | the top on the partition's views against flat timing at every partition pin, both modes, slow and fast |
| `make boundary-timing-test` | shows that check failing on a view whose irq output is 0.2 ns late |
| `make handoff` | writes each level's hand-off views from its final database and sign-off parasitics, and reads them back (see doc/integration.rst) |
| `make check-trunks` | holds every clock net to the last gating level to Metal4 and Metal5 at 0.40 um |
| `make layout-image-ntg_top` | draws a level's final GDS into `build/` (also `layout-image-port_engine`) |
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
