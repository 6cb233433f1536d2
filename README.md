# Jackfruit-NTG

Jackfruit-NTG is the four-port SpaceFibre traffic generator and checker of a network test ASIC,
on IHP SG13G2 at 100 MHz for a long-life grade (15 years at 125 °C junction). Each port engine
generates wormhole-routed packets from per-stream seeds, injects programmed faults, and checks
what comes back: payload, length, order per stream, route and retire against its in-flight
table. The top `ntg_top` holds four copies of the hardened partition `port_engine`, the
completion crossbar, the expected-route table, statistics, time-codes and the AXI4-Lite
registers. Each partition has three SRAMs and the top two, 14 in all.

![ntg_top as routed in run signoff-13: the top's units and two SRAMs in the north strip, four port_engine partitions along the south edge](runs/images/signoff-13_ntg_top_routed.png)

**Not signed off.** Run [signoff-13](runs/signoff-13.rst) laid out both levels of the current
RTL from synthesis at commit b5dba18, with the edge-aligned core reset, the clock-path slew
repairs, the SRAM input diodes and, at the top, the trunk width at the partition clock pins
(commit aef943b). The partition's sign-off gives SIGNOFF OPEN on `mutants` alone (25 of 30
against a bar of 26), and the top's SIGNOFF OPEN on `levels` alone, which is open because the
partition is. Every other check passes, 28 in the partition and 29 at the top. The trunk check
passes at both levels, no clock net is over the SDC's 0.4 ns (0.337 ns in the partition and
0.277 ns at the top), and flat timing passes in both modes at both corners. The misses are the
partition's mutants, boundary timing at the slow corner, where the partition's view reads up to
0.94 ns more setup slack at its lane outputs than flat timing does, the stricter antenna
reading at two gates of the partition (201.1 and 200.9 against 200, in each of the four copies
at the top), and two of the plan's clock figures, the partition's facing-register
insertion (1.614 ns against 1.6 ns) and its stream-table SRAM clock advance (1.12 ns against
1.1 ns).

Release 1.0 (commit b972e8a, run [release-1.0](runs/release-1.0.rst)) is the last layout signed
off at both levels: SIGNOFF PASS for `port_engine` (30 checks) and `ntg_top` (31),
with the project's stricter antenna reading failing the top on two gates. It has the faults
fixed below. The antenna ECO on its top (`eco/`, runs trial-22 to trial-24) is not part of the
build. It runs at commit 4b6a4ca, where `make eco-ntg_top` builds it and
`make signoff-ntg_top_eco` signs it off.

Since release 1.0 the design has had these changes. The layout of signoff-8 and signoff-9 has
all but the core reset and the last five, and the layout of signoff-13 has them all.

- **Disconnect at character 0 (RTL).** A packet whose disconnect rule has PARAM 0 is no longer
  started in the free slot after another packet's end marker, where its path and stream bytes
  went out and the next packet was spliced on with no disconnect. Its disconnect now goes out
  alone and nothing of the packet is sent (`test=disconnect_zero`).
- **SRAM accesses at a core reset (RTL).** The flops that drive every SRAM's inputs take a
  synchronous reset that holds them idle from the second clock edge after the core reset
  asserts, and every other flop is cleared only just after that edge. No macro input changes
  between edges, and no access is computed from partly cleared logic, so the one access that a
  macro performs after the assertion is whole (plan, section Resets). `make sram-edges` runs the
  bench with a checker on all 14 SRAMs and core resets between edges (`test=reset_race`), and
  `make sram-fanin` finds no flop in the SRAM inputs' fan-in that the core reset clears
  asynchronously.
- **Clock trunks from every root.** The trunk rule and the trunk check start from each clock
  root (`clk` and `axi_aclk` at the top), and a net is trunk when a clock gate or a partition's
  `clk` pin is reached from it, so the top's branch to the partitions is routed and checked as
  trunk (50 nets at the top, against the 45 of the partition). The repair and ECO rounds find the
  clock roots from the ports that exist, so the `axi_aclk` tree is kept out of their edits too.
- **Top repair rounds.** At the top, each repair and ECO round holds the trunk nets from before
  its incremental global route, which otherwise may take the trunk rule off a net to ease
  congestion, and a round that touches more than 1,000 nets routes every signal net again from
  the guides, since the incremental route of that size converged far more slowly.
- **Partition input diodes.** The partition places a diode beside each of its 132 input pins
  before global routing, joined by its own wires, for the gates behind pins that also collect
  the top's metal.
- **Global-route estimates.** The global-route stage gives TopMetal1 and TopMetal2 the tech
  LEF's resistance and capacitance, which the platform's RC script leaves at zero, and scales
  every layer by the factors that the flow and sign-off extract each corner with. The top
  estimates Metal4 and Metal5 at the capacitance per um fitted to the partition's extracted
  long nets (`make layer-caps`), 0.20 fF/um at slow, where the platform reads Metal5 at half
  that. The repair there also takes the post-route repair's second slew pass. In signoff-12 the
  top's repair after routing inserted 231 slew buffers against signoff-11's 648 and routed 677
  nets incrementally, where signoff-11's routed every signal net again.
- **Partition clock pin on a track.** The partition's `clk` pin is centred on a Metal4 track,
  and the pins beside it keep one track further off.
- **Clock-path slew.** The SDC holds clock paths to 0.4 ns, which `repair_design` does not
  repair. The tree builder now places buffers at most 300 um apart along its wires (500 um
  before), and the flow holds every clock net to 0.30 ns at slow at the tree stage and again
  on the global route, by a larger driver or by repeaters, and to 0.36 ns on the extracted
  wires in each ECO round. The final stage reports the worst clock net. Signoff-12's partition
  read 0.624 ns routed; signoff-13's reads 0.337 ns.
- **SRAM input diodes.** The SRAM's own wiring takes up to 41% of the antenna limit behind an
  input, which `check_antennas` cannot see. A diode is placed straight below each untied SRAM
  input at global routing (243 in the partition, 118 at the top), and the top's diode stage
  adds one where a repair buffer cut a pin off from its diode.
- **Trunk width at the partition clock pins.** The router enters each partition's `clk` pin
  from the trunk on a 2.2 um path at the default width. The top's diode stage gives that path
  the trunk rule before the trunks are held, routes again any signal wire closer to it than the
  rule's spacing, and measures that spacing from the wires' shapes after the route.

**RTL freeze: commit 56351f0.** The RTL has changed three times since: in the top's scan wiring
(commit ffec2da, before release 1.0), in the repairs above (commit 636a243) and in the core
reset (commit 16aa664). The bench passes all twelve runs on the current RTL, coverage reaches
99.7% of lines and 99.1% of branches at the top, and the top's mutants catch 26 of 30 and 19 of
20 in control logic (`.ci/run` on a clean clone of 3d99b9a with an empty HOME, 46 minutes).
The outline was derived from the frozen RTL's measured
area: partition 1,357.44 x 1,557.36 um, as the Jackfruit-NTG specification derives it in its
section Floorplan. The die was declared at 5,599.68 x 1,890.00 um at the freeze. Its top strip
has since grown from 72 to 96 rows, because the top's detailed route did not converge in the
shorter strip (runs signoff-1 and trial-9), so the die is now 5,599.68 x 1,980.72 um
(11.091 mm2, 2.83:1). Both outlines stand in the locked limits as goals, and neither changes.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 °C, OCV and aging derate | 10 ns, setup slack at least 0 | port_engine +0.339 ns in sign-off; ntg_top +0.471 ns in sign-off, +0.996 ns in flat timing | signoff-13 |
| Hold, slow and fast | at least 0 | port_engine +0.092 ns in sign-off; ntg_top +0.083 ns in sign-off, flat timing +0.160 ns at slow and +0.072 ns at fast | signoff-13 |
| Throughput | 32 cycles per 62-byte packet | 32.00 (`FIGURE packet_cycles`) | bench `test=workload` |
| Utilization per partition | 56% | 56.2% routed, without fill | signoff-13 |
| Partition clock insertion | mean at most 1.6 ns at slow, in sign-off and for the facing registers in the final stage (the plan's budget, derived from the boundary's OCV cost) | 1.51 ns in sign-off; facing registers 1.614 ns mean, 1.532 to 1.792 ns, **missed** by 0.014 ns; all registers 1.66 ns mean, 1.45 to 1.89 ns, in the final stage | signoff-13 |
| Top clock skew | 0.60 ns at slow (the plan's target, from the setup and hold budgets) | top `clk` registers 0.388 ns, `aclk` with its `clk` partners 0.219 ns, each partition's facing registers with the top's 0.341 to 0.538 ns (latest edges, flat timing) | signoff-13 |
| SRAM clock advance | 0.6 to 1.1 ns (the plan's range) | partition 0.66, 0.67 and 1.12 ns, **missed** by 0.02 ns at the stream table; top 0.98 and 0.75 ns (final stage) | signoff-13 |
| Cells per port engine | 18,000 estimated, at most 36,000 | 30,875 synthesized; the top 18,471 synthesized | signoff-13 |
| Die | about 3:1 | 5,599.68 x 1,980.72 um, 2.83:1 (strip of 96 rows after the freeze) | signoff-2 |
| Channels between partitions | plain, at most 30 um | 29.76 um, no top cell inside | `check_floorplan`, signoff-13 |
| Layers | partitions Metal1 to TopMetal1, top to TopMetal2 | as planned | signoff-13 |
| Scan | full scan, 8 chains per partition | 8 chains of 849 to 853 flops per partition; 8 top chains of 4,022 to 4,038 flops, from `scan_in` through partitions 0 to 3 and then the top's own segment; the shift simulation passes at both placed levels | signoff-13, `make scan-shift` |
| Power and static IR drop | 3% (1.5% per level) | port_engine 32.0 mW, 0.05%; ntg_top 149.7 mW with its partitions, 0.07% | signoff-13 |
| Clock-path slew | at most 0.4 ns on every clock pin (the SDC) | partition 0.337 ns and top 0.277 ns at worst, extracted at slow in the final stage | signoff-13 |
| Clock trunks on Metal4 and Metal5 at 0.40 um | every clock net to the last gating level | partition: 30 trunk nets from `clk` to all 146 clock gates. Top: 46 trunk nets from `clk` and `axi_aclk` to all 68 clock gates and partition `clk` pins. At both levels every trunk net has the rule, no trunk wire is below 0.40 um and no wire below Metal4 is longer than the 6 um pin drop | signoff-13, `check_trunks` |
| Sign-off | SIGNOFF PASS at both levels | port_engine: SIGNOFF OPEN, 28 checks passed, open on `mutants`. ntg_top: SIGNOFF OPEN, 29 passed, open on `levels`, since the partition is open. Both with `--record`. Release 1.0: PASS at both levels | signoff-13, release-1.0 |

Figures are from the run records in [runs/](runs/runs.rst), at the slow corner with the SDC's
derates unless stated.

## Open items

A level with an open item is not signed off. Open items stand in `signoff/pending` with their
figures:

- **Boundary timing at the slow corner** (`boundary_timing`). `make boundary-timing` fails
  signoff-13 in both modes at slow on 10 partition pins whose view reads more setup slack than
  flat timing by over the 0.40 ns margin. At `lane_tx_valid` and `lane_rx_ready` of every
  partition the difference is 0.93 to 0.94 ns, and at `cpl_out_data[18]` of `u_port0` and
  `u_port1` 0.403 and 0.408 ns. The partition's view holds each clock-to-output arc at its
  earliest path, for hold, and its slow view reports the latest path up to 1.04 ns longer
  (`output_setup_short_ns`). Read flat, the latest path to `u_port3/lane_tx_valid` starts at
  the partition's reset synchronizer and takes 2.79 ns from the `clk` pin, where the view's arc
  gives 1.89 ns. Flat timing, which holds these paths, passes with 0.996 ns of setup slack, and
  the fast corner passes the check. No fix is in the flow yet.
- **Partition mutants** (`port_engine:mutants:all`). The benches catch 25 of 30 mutants against
  the bar of 26, and 19 of 20 in control logic (signoff-13, as in signoff-8 to signoff-12). The
  five survivors were drawn on the current RTL. Design review rows 39, 41, 42 and 43 argue four
  of them from the RTL, and row 54 the core reset's `held_q` stuck at 1, which matters only for
  a core reset shorter than the partition ever receives. None is proved.

Other notes:

- The bench has twelve runs, the most that sign-off takes, so two of them run two tests each
  (`+test=disconnect,disconnect_zero` and `+test=reset_axi,reset_race`). It passes all of them
  on the new RTL at both levels, and together they took 42 s in the partition's sign-off of
  signoff-12, over sign-off's guideline of 40 s. Sign-off's bench may not bind into the design, so the SRAM edge checker runs in
  `make sram-edges` and not in sign-off, where `test=reset_race` checks only what survives the
  resets. On the current RTL the top's mutants catch 26 of 30 and 19 of 20 in control logic,
  within both bars (`make mutants` at 9856f38). Of the five survivors, one takes the logic's
  reset from the raw core reset, which `make sram-fanin-test` fails and the bench cannot see;
  three are of the kinds in design review rows 36, 37 and 40; and one stays within the timeout
  bound that the specification gives (row 53). The three that broke a rule of the interface
  specification (row 52) are caught by two checks added to `test=workload` and
  `test=disconnect`. The partition's bench of its own
  (`tb/port_engine_tb.sv`, an extra bench of its sign-off) catches a STREAM_HI write taking its
  data a cycle late, which the top cannot show; an extra bench is not counted at a release. Of
  the partition's five survivors (signoff-12), two are resets never read before a write and one
  an SRAM read enable during writes (rows 39, 41 and 43), one is a wrong clock edge on one
  deadline register whose early value is never read, so no test at the pins sees it (row 42),
  and one is the core reset's `held_q` stuck at 1, which matters only for a core reset shorter
  than the partition ever receives (row 54).
- The top's deck runs the kit's main rules, with the partition as a black box, and passes
  (signoff-13). The extra rules are left out at the top, as a release of over
  10,000 cells does: on the flat die they ran for over three hours without a verdict
  (signoff-4). The partition's deck runs them and passes. The density rules were not run at
  either level.
- The plan's clock targets were derived again from the budgets (specification, sections SRAM read
  budget and Clocking). The first plan asked for a skew of 0.30 ns, at which no path needs a hold
  delay cell, and an SRAM advance of about 0.8 ns. The skew target is now 0.60 ns, a sixth of
  the smallest setup share, with hold repaired, and the advance 0.6 to 1.1 ns, from the SRAM
  input hold. The signoff-13 tree meets the skew target, and the advance at every SRAM but the
  partition's stream table (table above), with setup and hold met in sign-off and flat timing.
- Flat timing reports 2,267 drivers without parasitics at the top of signoff-13 and does not
  judge them. Of each partition's, the hand-off finds 528, none on a routed net (clock tree dummy
  loads, unused SRAM outputs, the RTL's scan stand-in outputs and two unread inputs,
  doc/integration.rst); the top's own are not sorted yet, so any of its flat-timing figures on
  those nets would be estimates. Each
  level's sign-off judges its own annotation.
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
  against 200), which the kit's own deck and sign-off's antenna check pass; what remains is
  listed under Known issues.
- Sign-off reads the flow platform's copies of the typical and fast cell views, and the flow and
  the hand-off the kit's own, whose fast hold is the more pessimistic (0.065 against 0.082 ns on
  the partition, read by the hand-off's reports on signoff-6).
- `make handoff` loads each level's LVS netlist in KLayout. The kit's three SRAM netlists each
  define the same 42 leaf cells, all identical, and KLayout's reader is given each of them once,
  as the integration notes describe. No LVS has compared these netlists with the hand-off GDS.
- The size limits of sign-off, 36,000 cells for `port_engine` and 24,000 for `ntg_top`, are
  twice the requirements' estimates, as the specification intends; the current RTL synthesizes
  to 30,875 and 18,471 cells (the sign-off runs of signoff-13).

## Known issues

These break the kit's rules or the SDC's limits where the `signoff` command does not look, so
they are listed here by sign-off's names, and not in `signoff/pending`:

- `port_engine:antenna`, in the stricter reading of the kit's antenna deck (`make
  check-antennas`), which counts a driver or diode only from the metal that joins it and reads
  the metal and gates inside the SRAMs. Two gates of the in-flight table's logic are over the
  limit of 200: `u_inflight/_3467_` at 201.1 from Metal5 up and `u_inflight/_3427_` at 200.9
  from Metal4 up (signoff-13). The diodes below the SRAM inputs cleared the 248.4 inside the
  expected-sequence SRAM that signoff-12 had. Sign-off's antenna check passes the partition.
- `ntg_top:antenna`, in the same reading. On the top's GDS of signoff-13 the deck marks the same
  two gates inside the partition cell, so in each of its four copies, and no gate of the top's
  own. Signoff-9's top had failed at 216.5 on a gate inside the statistics SRAM, which the SRAM
  input diodes now protect.

The SDC's 0.4 ns on clock paths is read by each level's final stage on its extracted wires at
both corners (`RESULT ... final clock_slew`). Signoff-13 meets it at both levels, at 0.337 ns on
the partition's worst clock net and 0.277 ns on the top's. Signoff-12 had read 0.624 ns at 28
pins of the partition's gated subtrees and 0.559 ns at the top's `axi_aclk` root buffer.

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
| `make four-state-test` | shows that check failing on a copy of the RTL whose route credits have no reset |
| `make sram-edges` | the bench's core-reset runs with a checker on every SRAM that fails on an input changing between clock edges (Verilator) |
| `make sram-edges-test` | shows that check failing on a copy of the RTL whose route table input flops are cleared asynchronously |
| `make sram-fanin` | traces the `clk` fan-in of every SRAM input through the flattened RTL (Yosys) and fails on a flop in it that the core reset clears asynchronously |
| `make sram-fanin-test` | shows that check failing on a copy of the RTL whose route check logic takes the raw core reset, and on one whose logic reset is the raw core reset |
| `make scan-shift` | shifts a pattern through every chain of both placed levels |
| `make scan-shift-test` | runs `make scan-shift`, then shows that check failing on a partition netlist with two scan inputs swapped, on four broken copies of the placed top and on a step out of time |
| `make route-port_engine` | clock tree, routing, repair on extracted wires, slew ECO, views and GDS of the partition |
| `make route-ntg_top` | the same for the top, on the partition's final views |
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each level, and the project's own checks on them |
| `make flat-timing` | flat timing of the top with its four partitions, both modes, slow and fast |
| `make flat-timing-test` | shows that check failing on a clock three times too fast and with `aclk` held low |
| `make boundary-timing` | the top on the partition's views against flat timing at every partition pin, both modes, slow and fast |
| `make boundary-timing-test` | shows that check failing on a view whose irq output is 0.2 ns late |
| `make handoff` | writes each level's hand-off views from its final database and sign-off parasitics, and reads them back (see doc/integration.rst) |
| `make check-trunks` | holds every clock net to the last gating level to Metal4 and Metal5 at 0.40 um |
| `make layer-caps` | fits a wire capacitance per um of each layer to the routed partition's extracted long nets, from which the top's Metal4 and Metal5 estimates come |
| `make check-antennas` | the kit's antenna deck on both levels' final GDS, with a diffusion counted only from the layer that joins it |
| `make check-antennas-test` | shows that check failing on two of three small layouts and passing on the third |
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
| `eco/` | the antenna ECO on release 1.0's top, outside the build (it runs at commit 4b6a4ca) |
| `scripts/` | the project's own checks: floorplan, trunks, scan shift, four-state, SRAM edges and fan-in, flat timing; and the layer capacitance fit |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | run table, run records and layout pictures |
