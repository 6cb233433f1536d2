Integration notes
=================

Jackfruit-NTG is delivered as one hard block, ``ntg_top``, of 5,599.68 x 1,980.72 um
(11.091 mm2) on IHP SG13G2. It contains four placed copies of the partition ``port_engine``
(1,357.44 x 1,557.36 um each) along its south edge and the top's own logic and two SRAMs in a
strip along its north edge. It routes up to TopMetal2. Pin names and functions are given in
the :doc:`interface specification <interface>`, and the floorplan, clocking and budgets in
the :doc:`specification <plan>`.

This is release 1.0, commit b972e8a. Both levels pass sign-off in run release-1.0, which built
them from the RTL in a clean checkout of that commit: SIGNOFF PASS, and again with
``--release``. The partition is signed off. The top keeps one open item of the project's own
checks (see Open items), and a level with an open item is not signed off. The figures in these
notes come from run release-1.0 unless another run is named.

Release 1.0 has four faults that are fixed in the RTL and flow since: a disconnect rule with
PARAM 0 can splice two packets, a core reset between clock edges can change an SRAM's inputs
between edges, a core reset can leave an SRAM access computed from partly cleared logic, and
the top's clock branch to the partitions is not routed as trunk (design review, rows 44 to 48).
No layout with all four fixes is signed off. The layout of run signoff-13 has them all, and its
sign-off gives SIGNOFF OPEN at both levels: the partition on its mutants and the top on its
levels check, which follows the partition (see the README for the state of each check).
Release 1.0 was not read against the SDC's 0.4 ns slew on clock paths, which sign-off does not
judge, nor with the metal inside its SRAMs in the stricter antenna reading. Signoff-13 meets
the slew at both levels, at 0.337 ns in the partition and 0.277 ns at the top, and the
stricter antenna reading fails its partition at two gates, at 201.1 and 200.9 against 200,
and so each of the top's four copies, while the top adds no gate of its own. These notes describe release 1.0 until a new layout is signed off.

Pins
----

Every signal pin is a 0.20 um Metal4 pin on the north or south edge, except ``clk``, which
is 0.40 x 2.00 um. The positions below are from the west edge in the LEF of run release-1.0,
which is the reference for pin positions.

========  =====================================================  =====  ==================
Edge      Pins                                                   Count  x (um)
========  =====================================================  =====  ==================
South     ``lane0_tx_*``, ``lane0_rx_*``                         40     786 to 824
South     ``lane1_tx_*``, ``lane1_rx_*``                         40     2,173 to 2,211
South     ``lane2_tx_*``, ``lane2_rx_*``                         40     3,215 to 3,253
South     ``lane3_tx_*``, ``lane3_rx_*``                         40     4,602 to 4,640
North     ``s_axi_*``                                            120    785 to 900
North     ``axi_aclk``, ``axi_aresetn``, ``scan_en``,            12     1,189 to 1,200
          ``scan_in[7:0]``, ``test_mode``
North     ``rst_n``                                              1      2,779
North     ``clk``                                                1      2,800 (middle)
North     ``tc_tick``, ``tc_time[5:0]``, ``tc_valid``, ``irq``   9      3,800 to 3,808
North     ``scan_out[7:0]``                                      8      5,200 to 5,207
========  =====================================================  =====  ==================

Each lane's pins lie near its partition's lane pins, and the lane partners must abut the south
edge in port order. The ``scan_out`` pins sit above partition 3's east column, where the
partitions' chains leave it, and the top's segments reach them by buffered wires.

Port budgets
~~~~~~~~~~~~

The budgets, drivers and loads are the specification's (section Budgets) and are carried by the
hand-off SDC. The chip must meet the outside part of each budget.

=============================  ===============================  ==================  ======
Pins                           Outside delay                    Driver assumed      Load
=============================  ===============================  ==================  ======
``laneN_*``                    3.5 ns in and out, ``clk``       ``sg13g2_buf_2``    10 fF
``s_axi_*``                    9 ns of 20 ns in and out,        ``sg13g2_buf_4``    20 fF
                               ``aclk``
``tc_*``                       5.5 ns in and out, ``clk``       ``sg13g2_buf_8``    50 fF
``irq``                        5.5 ns out, ``clk``                                  50 fF
``scan_*``, ``test_mode``      20 ns of the 40 ns shift         ``sg13g2_buf_4``    20 fF
                               period, 5 ns in ``func``
``rst_n``, ``axi_aresetn``     asynchronous, wire bounded to    ``sg13g2_buf_4``
                               10 ns (40 ns in ``shift``)
``clk``, ``axi_aclk``                                           ``sg13g2_buf_8``
=============================  ===============================  ==================  ======

The inside of the block gets the rest of each period: 6.2 ns for the lanes, 10.4 ns for AXI4-Lite
and 4.2 ns for time-codes and ``irq``, after the setup uncertainty. Each outside delay counts
from the clock at the block's registers, not at the ``clk`` pin. The hand-off SDC names, for each
corner, a register clocked near the mean arrival as the reference pin of every port delay. The
chip's registers that face these pins must therefore be clocked at the block's mean register
arrival, given below. The block's port registers lie within 0.133 ns of that mean (sign-off,
release-1.0).

Clocks
------

The block takes two clocks from one source:

* ``clk`` at 100 MHz,
* ``axi_aclk`` at 50 MHz, whose rising edges fall on every other ``clk`` rising edge.

There are no asynchronous clocks. The SDC times the two clocks together, so a path from one
domain to the other gets 10 ns. The chip must deliver both to the pins phase aligned, and any
skew between the two pins comes out of that 10 ns. In ``shift`` both clocks run at 25 MHz with
aligned edges.

The top's tree drives each partition's ``clk`` pin ahead of the top's registers by about the
partition's own insertion, so that the registers of both levels are clocked together. The mean
arrival at the registers, measured by sign-off from each clock pin, is:

===========================================  ========  ========  ========  =========
Clock path                                   slow      typical   fast      Run
===========================================  ========  ========  ========  =========
``clk`` pin to the top's registers           2.502 ns  1.540 ns  1.061 ns  release-1.0
``axi_aclk`` pin to the top's registers      2.436 ns  1.552 ns  1.117 ns  release-1.0
Partition ``clk`` pin to its registers       1.410 ns  0.910 ns  0.641 ns  release-1.0
===========================================  ========  ========  ========  =========

The flow's own figures at slow, from the latest edge at each register, are:

* The top's registers are clocked 2.511 to 3.079 ns after ``clk`` (mean 2.743 ns, skew 0.568 ns,
  5,002 registers).
* The partition ``clk`` pins are reached at 1.352 ns (``u_port0``), 1.252 ns (``u_port1``), 1.363 ns
  (``u_port2``) and 1.366 ns (``u_port3``).
* Inside a partition the registers are clocked 1.375 to 1.851 ns after its pin (mean 1.549 ns,
  6,817 registers).

The partition's insertion is within the plan's budget of 1.6 ns, derived from the margin that
the top's hold repair gives the boundary's uncommon clock path. The top's tree drives each
partition pin ahead by the insertion of the partition's registers that face the top (1.503 ns at
slow), so that those registers are clocked near the top's own. In flat timing at slow, each partition's
facing registers and the top registers that they talk to span 0.47 to 0.52 ns (latest edges),
within the 0.568 ns of the top's own registers. The chip sees one tree
of about 2.7 ns at slow.

Resets
------

``rst_n`` resets the core and ``axi_aresetn`` the AXI4-Lite slave. Both are active low. Either
may be asserted at any time without a clock and released at any time, because each is released
through a two-flop synchronizer of its own domain inside the block. Either may be asserted alone,
and no port accepts a transfer while the logic behind it is in reset. The interface
specification, section Resets, gives the cycle-exact behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is asserted alone
     - After it is released
   * - ``rst_n``
     - The four port engines, ``top_regs``, the crossbar, route check, statistics, time-code and
       interrupt logic are in reset. Every ``laneN_rx_ready`` and ``laneN_tx_valid`` is low, and
       ``irq`` and ``tc_valid`` are low. The AXI4-Lite slave stays up, and accesses to core
       registers end with SLVERR (reads return 0). A core access in progress is abandoned whole.
     - The top's logic leaves reset 2 ``clk`` cycles after ``rst_n`` rises and the port engines
       4 cycles after it, and ``laneN_rx_ready`` rises 5 cycles after it. Every link restarts
       with a disconnect, and the first FCT leaves 262 cycles after ``rst_n`` rises. The
       expected-sequence table, the statistics and the in-flight table are cleared in 256, about
       512 and 1,024 cycles. The stream table keeps its contents and every ``STREAM_EN`` is 0.
   * - ``axi_aresetn``
     - Only the AXI4-Lite slave is in reset. Traffic and checking go on. A core access already in
       progress completes once, and one launched as the reset asserts is dropped whole.
     - The slave holds ``s_axi_awready`` and ``s_axi_arready`` low until the core side has
       finished any access in progress, then serves accesses again. An access in the first cycle
       after the release is served normally.

The handshake between the domains needs ``rst_n`` low for at least 3 ``axi_aclk`` cycles and
core resets at least 4 ``axi_aclk`` cycles apart. Between two core resets ``rst_n`` must also stay
high for at least 5 ``clk`` cycles, or a table write in the first cycle after a port engine's
release can be done in part. With ``test_mode`` at 1 the reset synchronizers
are bypassed, so the chip's test control must hold both reset pins high while the chains shift.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.08 V, 1.20 V and 1.32 V at the slow, typical
and fast corners. Its supply pins are TopMetal2 straps, 5.0 um wide at a 60 um pitch for each
net, ``VDD`` and ``VSS`` alternating every 30 um. They run east to west across the block and end
6.16 um inside the west and east edges. TopMetal2 is the kit's top layer, so the chip's grid
joins the straps at those ends or through a ring of its own around the block.

Inside the block the grid is as follows:

* a ring of TopMetal1 and TopMetal2, 5.0 um wide with 2.0 um spacing, inside the outline,
* the TopMetal2 straps, which cross every partition and join its TopMetal1 supply straps (2.20 um
  at a 50.40 um pitch),
* Metal1 rails with TopMetal1 straps of their own (2.20 um at 50.40 um) in the top strip, the
  channels and the south band, because Metal1 and TopMetal2 both run horizontally,
* Metal5 straps over every SRAM, which cross the SRAMs' Metal4 supply pins.

The specification's static IR limit is 3% per rail, shared as 1.5% for the top's grid and 1.5%
for each partition's grid, because the drops of the two levels add. Sign-off computes the top's
drop from its ring, so the chip's own drop up to the ring comes on top of the 3% and is the
chip's to budget.

===============  ======  =========================  ========
Level            Limit   Static drop, worst rail    Power
===============  ======  =========================  ========
``ntg_top``      1.5%    0.09% (1.04 mV)            151.0 mW
``port_engine``  1.5%    0.05% (0.58 mV)            32.1 mW
===============  ======  =========================  ========

The top's power includes its four partitions. Both are from sign-off in run release-1.0.

Keep-outs and routing layers
----------------------------

The partitions route Metal2 to TopMetal1 and the top Metal2 to TopMetal2, so the block uses
every layer from Metal2 up. The LEF obstructs Metal1 to TopMetal2 over the whole outline,
except two strips 6.16 um wide along the west and east edges that hold none of the block's
shapes. The chip must route nothing over the block and reaches the pins from outside the north
and south edges. No part of the block lies outside its outline.

The clock trunks inside the block run on Metal4 and Metal5 at 0.40 um, twice the minimum width.
The layout has no metal fill, and the kit's density rules were not run at either level.

Test
----

The block is full scan with ``sg13g2_sdfrbpq_1`` flops and 8 chains. In ``shift``, ``scan_en``
and ``test_mode`` are 1 and both clocks run at 25 MHz. Clock gates take ``test_mode`` as their
test enable, so every flop shifts. Only chain 0 changes clock, from the ``clk`` registers to the
``aclk`` registers at its end, through the lockup latch ``scan_lockup_0``. The SRAMs' BIST pins are tied off,
and the block has no memory BIST.

========================  =====  ==================================================
Port                      Dir    Function
========================  =====  ==================================================
``scan_in[7:0]``          in     Input of chain k
``scan_out[7:0]``         out    Output of chain k
``scan_en``               in     Shift when 1
``test_mode``             in     Test enable of the clock gates and bypass of the reset
                                 synchronizers, held at 0 in functional use
========================  =====  ==================================================

Chain k runs from ``scan_in[k]`` through chain k of partitions 0, 1, 2 and 3 in port order, then
through the top's own segment to ``scan_out[k]``. The lengths are from the shift simulation of
run release-1.0.

=====  ===========================  =================  ===============
Chain  Each partition's chain k     Top's segment      Total
=====  ===========================  =================  ===============
0      853                          625                4,037
1      853                          625                4,037
2      853                          625                4,037
3      853                          626                4,038
4      853                          625                4,037
5      853                          625                4,037
6      853                          625                4,037
7      846                          626                4,010
=====  ===========================  =================  ===============

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``. It writes them
from each level's final database, its GDS and the parasitics of its sign-off run, and never
starts a flow stage. Under ``make`` it follows both routes. A missing input stops it with the
name of the target that makes it, so on a fresh checkout ``make`` stops there until
``make signoff`` has written the parasitics. The views are built from the repository and never
committed.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - View
     - Contents
     - Files
   * - GDS
     - A copy of the GDS that sign-off read, with the kit's cells and SRAMs and, at the top, the
       partition
     - ``LEVEL.gds``
   * - LEF
     - Abstract with pins, supply pins, obstructions by layer and antenna figures
     - ``LEVEL.lef``
   * - Liberty
     - Timing model of each corner in ``func``
     - ``LEVEL_CORNER.lib``
   * - Verilog
     - Netlist without and with supply pins, fill cells left out. The top's holds the four
       partitions as cells
     - ``LEVEL.v``, ``LEVEL.pg.v``
   * - LVS netlist
     - SPICE netlist with supply pins. The partition's includes the kit's cell and SRAM
       netlists, and the top's includes the partition's
     - ``LEVEL.cdl``
   * - SPEF
     - Sign-off parasitics of each corner
     - ``LEVEL_CORNER.spef``
   * - SDC
     - Constraints of each mode at each corner, as sign-off reads them
     - ``LEVEL.MODE.CORNER.sdc``
   * - Timing reports
     - Summary and the five worst setup and hold paths of each path group
     - ``timing/LEVEL.MODE.CORNER.rpt``
   * - Trunk check
     - Report of ``scripts/check_trunks.tcl`` on the final database
     - ``LEVEL_trunks.rpt``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the modes
``func`` and ``shift``. The target reads every LEF and Liberty file back once in OpenROAD and
fails unless each loads and its pins match the abstract's (``build/handoff/read_back.log``).
It also loads each LVS netlist in KLayout with every file that it includes
(``build/handoff/log/LEVEL_netlist.log``). That read-back fails when a file is missing, when a
subcircuit is instantiated but never defined, when an instance's pin count differs from its
subcircuit's, when a repeated subcircuit differs from its first definition, or when the level's
pins differ from the ports of ``LEVEL.lef`` and ``LEVEL.pg.v``.

Long-life grade
~~~~~~~~~~~~~~~

The grade is applied as in sign-off. At the slow corner the cells and SRAMs are timed with the
grade's Liberty, which is the kit's with ``max_transition`` capped at 0.8 ns and the delays
unchanged. The aging and OCV derates are in the SDC: 1.134 late (cell delays and checks) and
0.95 early on cells, 1.05 and 0.95 on nets. The typical and fast corners use the kit's views with
5% OCV. The kit's fast SRAM views are characterized at -55 °C and are used at -40 °C.

* The SDC files carry the derates and uncertainty of their corner.
* The timing models hold no derate and no clock uncertainty, because OpenSTA's
  ``write_timing_model`` leaves them out of its tables. Each file names in its header the derates
  that sign-off applies, and the chip must apply them to the block's cell, as the top's own SDC
  does to the partition. Setup and hold constraints are scalars, and the supply pins appear as
  plain input pins.
* The timing reports are made in ``sta`` from the hand-off netlist, SDC and SPEF alone, with the
  kit's and the grade's Liberty, and state their derates and uncertainty at the head.

Notes on the views
~~~~~~~~~~~~~~~~~~

* The partition's LEF is the abstract that the top was built from, with antenna figures added.
  The target writes it again from the final database and stops if it differs from the one the
  top read.
* Each signal pin of the LEF carries the gate area of every cell input on its net and the
  diffusion area of its drivers and antenna diodes, from the cells' LEF, on the pin's layer,
  and the metal of its net inside the block on each routing layer (its wires, the metal of its
  vias and the pin, counted where they overlap, so an upper bound). Unread inputs carry no figure (``cfg_addr[1:0]`` of the
  partition, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_awprot`` and ``s_axi_arprot``
  of the top).
* The SPEF files are sign-off's. The slow and fast files scale capacitance through
  ``*C_UNIT`` (1.12 pF and 0.88 pF), the typical file is nominal. The partition's files divide
  names with ``|`` because its flat names hold ``/``.
* The clock tree's buffers under a kept module carry plain slashes in every view, as in
  sign-off's parasitics (``clkbuf_0_u_sched/g_deadline[9].gated_clk``).
* The partition's grid rails and strap vias reach 0.24 um past its west and east edges and
  0.63 um past its south and north edges in its GDS. The top keeps its rows one row clear of
  the partitions, and its own GDS lies within its outline.
* Sign-off reads the flow platform's copies of the typical and fast cell Liberty (revision
  0.1.3), while the flow and the hand-off read the kit's (revision 0.1.4). The hand-off reports
  at those corners therefore differ from sign-off's, as in the table below.

LVS netlist
~~~~~~~~~~~

Sign-off's LVS extracts each level's GDS with Magic and compares every instance pin with the net
that the level's final database gives it: ``build/port_engine/final.odb`` for the partition, and
``build/ntg_top/final.odb`` for the top. It reads no netlist file. The
hand-off's ``LEVEL.cdl``, ``LEVEL.v`` and ``LEVEL.pg.v`` are written by ``write_cdl`` and
``write_verilog`` from that same database in one session, so they carry the connectivity that
sign-off's LVS compared with the GDS. Only the fill cells, which have no signal pin and no
device, are left out of them.

Each ``LEVEL.cdl`` holds the level's own subcircuit as OpenROAD writes it and brings in the rest
by ``.INCLUDE``. The partition's includes the kit's cell netlist and its three SRAM netlists by
their installed paths. The top's includes the partition's by a path relative to its own file,
which brings in the kit's files, so no file is read twice.

The kit's three SRAM netlists each define the same 42 leaf cells (``RSC_IHPSG13_*``), so both
levels define each of them three times. The read-back compares every repeat with the first
definition and finds them identical in pins and cards, so a reader may keep any one of them.
KLayout's SPICE reader, which the kit's LVS deck uses, stops at the second definition
(``Redefinition of circuit RSC_IHPSG13_CBUFX4``). For KLayout, ``flow/handoff/read_netlist.py
--deck LEVEL.cdl``, run by a Python that has KLayout's module, prints the deck with each
subcircuit once, at its first definition. The read-back gives that output to the reader through
a pipe, so no kit file is copied.

The SRAM netlists also give an instance's subcircuit after a ``/``, as CDL does, and leave their
``lvsres`` resistors without a value. KLayout's reader must drop the ``/`` and give those
resistors a value, as the reader of the kit's LVS deck does. Otherwise it counts the ``/`` as a
net and stops at the first resistor.

The read-back of the hand-off of run release-1.0 gives the following. Instances are
those of the level's own subcircuit, devices are counted through the whole hierarchy with the
SRAM bit cells, and the pins include ``VDD`` and ``VSS``.

===============  =====  ===========  ==================  =========  ============  ====
Level            Files  Subcircuits  Identical repeats   Instances  Devices flat  Pins
===============  =====  ===========  ==================  =========  ============  ====
``port_engine``  5      436          84 of 42 cells      38,444     1,306,326     279
``ntg_top``      6      437          84 of 42 cells      27,587     5,789,154     313
===============  =====  ===========  ==================  =========  ============  ====

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of release 1.0 reports 2,281 drivers without parasitics: 157 in the top's sign-off
SPEF and 533 in each partition's. We sorted the partition's 533 by kind, reading its netlist with
its sign-off parasitics at slow in ``sta`` (``report_parasitic_annotation -report_unannotated``):

========================================================  =====  ==========================
Driver                                                    Count  Net
========================================================  =====  ==========================
Clock tree dummy loads (``clkload*``), output unused      508    none
Expected-table SRAM data outputs that nothing reads       15     none
``scan_out_rtl`` buffers, the RTL's scan stand-in         8      no load
Unread inputs ``cfg_addr[1:0]``                           2      no load
========================================================  =====  ==========================

None of them drives a load, so no timed path of the partition runs without its wire. The top's
157 were not sorted, because its sign-off run was not repeated after this sorting was written.
Until they are, the top's flat-timing figures on those drivers' nets, if any carry a load, rest
on nets without wires and are estimates.

Hand-off timing
~~~~~~~~~~~~~~~

The hand-off reports of run release-1.0 give the following worst slacks. No endpoint fails at
any corner.

===============  ======  ==========  ==========  =========  ==========================
Level            Mode    Corner      Setup (ns)  Hold (ns)  Sign-off setup, hold (ns)
===============  ======  ==========  ==========  =========  ==========================
``port_engine``  func    slow        0.299       0.096      0.299, 0.096
``port_engine``  func    typical     1.312       0.088      1.318, 0.116
``port_engine``  func    fast        1.788       0.064      1.804, 0.083
``port_engine``  shift   slow        27.410      0.096      27.410, 0.096
``ntg_top``      func    slow        0.562       0.066      0.562, 0.066
``ntg_top``      func    typical     2.676       0.178      2.673, 0.203
``ntg_top``      func    fast        3.429       0.083      3.434, 0.100
``ntg_top``      shift   slow        15.190      0.066      15.190, 0.066
===============  ======  ==========  ==========  =========  ==========================

The typical and fast figures differ from sign-off's because the hand-off reads the kit's cell
views and sign-off the flow platform's copies (see Notes on the views).

Open items
----------

These stand in the pending list of the sign-off configuration, with their figures.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Item
     - Figure
     - Run
   * - ``antenna_strict``
     - The project's stricter reading of the kit's antenna deck (``make check-antennas``) finds
       4 gate shapes over the limit of 200 on the top, counted from
       Metal4 up (worst ratio 366.9). One is the partition's hold buffer ``hold6251`` behind u_port2's
       input ``cfg_wdata[4]``, the other the D input of ``u_timecode.recv_value_q[15]``. Both
       nets have a diode, which the router joins only through a metal above the gate's own
       wiring. The kit's deck and sign-off's antenna check pass them, and the partition passes
       the stricter reading. Buffers beside every partition pin cleared these two gates but
       failed others on the same cause (run trial-21), so they are not in the release.
     - release-1.0

The plan's clock targets were derived again from its budgets: a skew of 0.60 ns at slow, and an
SRAM advance of 0.6 to 1.1 ns. The top's ``clk`` registers spread 0.568 ns at slow (latest
edges), and the top's two SRAMs are clocked 1.06 ns (``u_route``) and 0.98 ns (``u_stats``)
ahead of the flops around them, within both. The first plan's 0.30 ns and about 0.8 ns are not
met, and the top's hold repair pays for the wider skew.

Beyond the pending list, the following were not done or not checked:

* The antennas across the partition edge are checked by the project's stricter reading of the
  kit's antenna deck (``make check-antennas``), not by sign-off. The top places a diode beside
  each partition input and each gate that a partition output drives. A chip that places the
  partition should do the same, using the antenna figures of the hand-off abstract.
* The top's DRC runs the kit's main rules only, and the density rules were not run.
* No LVS has compared the hand-off LVS netlists with the hand-off GDS, and the kit's LVS deck
  has not read them. The read-back shows only that they load and that their pins match.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Risk
     - What the design does
     - Checked by
   * - Three SRAM strips per partition block Metal1 to Metal4, so datapaths,
       the grid and the wide trunks compete for the upper tracks.
     - The SRAMs lie as unrotated strips on the west side with their pins
       facing the logic. An east column of about 400 um carries north-south
       traffic, so no datapath crosses an SRAM. Each trunk wire is budgeted at
       three Metal5 tracks over the SRAMs.
     - ``scripts/check_floorplan.tcl`` in CI, sign-off routing, grid and ir
   * - A token must release its first character within 4 cycles, and the
       transmitter must be quiet within 4 after an error or disconnect.
     - Credit update and send decision share one cycle, and the character is
       on the pins in cycle 3. No stage may be added before the output
       register. Valid may fall with a word still offered.
     - ``test=link_start``, ``test=disconnect``
   * - The order check must absorb header-only packets back to back on one
       stream through an SRAM read.
     - One read and one write-back per 4.5 cycles on the sequence SRAM, with
       a bypass of the pending write-back.
     - Pipeline model, ``test=link_start``
   * - The completion crossbar spans the die under the tighter transition
       limits.
     - Registered at source and destination, with up to 4.1 mm of repeated
       wire in one cycle and a FIFO per destination with credit back to the
       sources.
     - Sign-off timing and slew at slow
