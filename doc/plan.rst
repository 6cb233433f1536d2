Jackfruit-NTG specification
===========================

Jackfruit-NTG is the four-port SpaceFibre traffic generator and checker of the
network test ASIC. It is closed on IHP SG13G2 at 100 MHz for the long-life
grade (15 years at 125 °C junction). The block has two levels. The partition
``port_engine`` is hardened once and placed four times, and the top ``ntg_top``
holds the four partitions, its own logic and two SRAMs. We plan 4 x 18,000 +
12,000 = 84,000 placed cells and 14 SRAMs.

The four partitions are identical. The port number reaches each copy on
``port_id[1:0]``, tied at the top and registered at the partition pin, and is
never a parameter override. Ports,
registers, the character set and the packet format are given in the
:doc:`interface specification <interface>`.

Operation
---------

A stream is named by its source port and a 6-bit stream number, so there are
256 global streams. Each port engine generates its own 64 streams and checks
arrivals from all 256.

Generation in a port engine runs as follows:

* The scheduler picks the next enabled stream, round robin with a gap per stream.
* The generator reads the stream entry (seed, path byte, length, next sequence
  number), allocates an in-flight tag and writes the in-flight entry.
* The payload comes two bytes per cycle from an LFSR seeded from the header seed.
* The injection rules may corrupt, truncate with an error end, duplicate,
  reorder or disconnect. The in-flight entry records the action, and a header
  flag marks the packet as injected, so both checkers can tell an injected
  fault from a router fault.
* The transmitter packs characters into lane words with no gap between packets.

Checking in the receiving port engine runs as follows:

* The receiver decodes control characters (FCT, EOP, EEP, time-code,
  disconnect) ahead of every queue.
* The payload checker regenerates the payload from the header seed and compares
  every byte, the length and the end marker.
* The order checker reads the expected sequence number of the source stream,
  compares it and writes back the next value.
* The arrival's stream and port go to the top's route check, and a completion
  (source port, tag and generation, stream, sequence number, status) goes
  through the top's crossbar to the source port engine.
* The source port engine retires the in-flight entry only if it is valid and
  its generation, stream and sequence number match. Any other completion is
  counted as stale. A duplicated packet retires on its last copy or by timeout.

A packet that ends before its header is whole is counted as a runt and skips
the route and order checks. A stream's next sequence number is written back
only after its header has been sent whole, so a packet cut inside its header
gives its number to the next packet.

Credit gates only data characters and end markers. FCTs, time-codes and the
disconnect code take the next character slot, ahead of data and also inside a
packet that is stalled for credit. Without this the link deadlocks at start
and under cross traffic.

Time-codes follow the SpaceWire forwarding rule. One port, the time master
chosen by a register, sends them. Every other port must receive each code
exactly once within the bound given in the interface specification, and the
master never.

Units
-----

=============  =======================================  =================================================
Level          Unit                                     Function
=============  =======================================  =================================================
port_engine    ``pe_regs``                              Register slave on the ``cfg_`` bus
port_engine    ``pe_rules``                             ``NUM_RULES`` injection rules and fire counters
port_engine    ``pe_sched``, ``pe_gen``                 Scheduler, stream table, tags, header and payload
port_engine    ``pe_tx``                                Packing, credit, FCT and time-code insertion
port_engine    ``pe_rx``, ``pe_check``, ``pe_order``    Decode, payload and length check, order check
port_engine    ``pe_inflight``                          In-flight table, retire, timeout scan
ntg_top        ``axi_lite_slave``                       AXI4-Lite slave in the ``aclk`` domain
ntg_top        ``top_regs``                             Global registers, ``cfg_`` bus, table access
ntg_top        ``cpl_xbar``                             4x4 completion crossbar with credit
ntg_top        ``route_check``, ``stats``               Route lookup, statistics accumulators and sweep
ntg_top        ``timecode``, ``irq_ctrl``               Time-code generation and checking, interrupts
=============  =======================================  =================================================

``pe_order`` and ``pe_inflight`` read state from an SRAM and write it back
later, and ``pe_tx`` with ``pe_rx`` carries credit in both directions. These
are written first, after the protocol and pipeline models.

Memories
--------

All memories are single-port IHP SG13G2 macros behind wrappers, with ``A_DLY``
tied to 1 and the BIST pins tied off. Sizes are from the kit's LEF.

=================  =================================  ===============  ===========
Memory             Macro                              Size (um)        Level
=================  =================================  ===============  ===========
Stream table       RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  port_engine
In-flight table    RM_IHPSG13_1P_1024x64_c2_bm_bist   784.48 x 336.46  port_engine
Expected sequence  RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78  port_engine
Expected route     RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78  ntg_top
Statistics         RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78  ntg_top
=================  =================================  ===============  ===========

Every table that is read and written back later has a hazard rule. A read that
hits an entry with a write-back still pending waits or takes the pending
result. The in-flight timeout scan skips such entries, and a register write to
a stream entry is ordered against the generator's write-back.

Statistics can't take one read-modify-write per event. Events collect in
accumulators in flops, and a sweep folds each counter into the SRAM. Register
reads, writes and clears are done as folds of that counter too, so a read
returns the exact sum and a polled counter never decreases.

Micro-architecture
------------------

The figures below are internal. They are not seen at the pins, but the testbench and the
integration depend on them.

Port engine registers
~~~~~~~~~~~~~~~~~~~~~

The ``cfg_`` inputs are registered at the partition pins, and ``pe_regs`` answers from there.
``cfg_ack`` comes 2 cycles after ``cfg_req`` for the simple registers and for rule writes, 4
cycles after it for rule reads, and about 6 cycles after it for a stream table access (a
STREAM_LO read or a STREAM_HI write), which also waits for its SRAM slot. Rule registers sit in
``pe_rules`` behind clock gates. A rule is evaluated in one cycle and the chosen action is
registered in the next.

Generator and stream table
~~~~~~~~~~~~~~~~~~~~~~~~~~

``pe_gen`` keeps the STATE write-backs still pending for each stream and hands the newest one to
the stream's next packet, so one stream fills the lane without waiting for the SRAM. The stream
table port goes first to a register access, then to a generator read, then to a write-back. A
register write of STATE drops the pending write-backs of its stream, and the packet being
prepared reads STATE again.

Transmitter and receiver
~~~~~~~~~~~~~~~~~~~~~~~~

``pe_tx`` holds an 8-entry character queue in front of the output register. The credit update
and the send decision take one cycle, and ``lane_tx_ready`` selects hold or load of the output
register directly. A disconnect flushes the queue and every push of the following cycle, which
the generator made before it saw the abort. The quiet is a 64-cycle counter.

The link state resets to a release state that lasts one cycle and starts a disconnect like any
other, so the first cycle after the port engine leaves reset is cycle D. The output register is
empty then, so the DISC word is always offered. The link then waits in the idle state until the
order table's clear is done and ``LINK_EN`` is 1, which keeps the first FCT where it was.

``pe_rx`` registers the lane word, decodes it in the next cycle and registers the decoded
characters and events. Received FCTs leave as one pulse per cycle through a backlog of up to 7.
A second time-code of a word is held for one cycle.

At a disconnect three mechanisms drop the FCTs that the partner granted before it saw the
disconnect. The zeroing of the credit in cycle D - 1 drops the take of that cycle. A drop flag,
set from D to D + 15, drops the take of cycle D and every FCT decoded in those cycles (receive
pins D - 1 to D + 14). The start of the quiet clears the backlog. FCT_RECEIVED is counted from
a register after the drop.

Order check
~~~~~~~~~~~

``pe_order`` clears its 256x32 table in the first 256 cycles after reset, then runs the pipeline
fixed by the models (section Pipeline model of Protocol and pipeline models). A word holds the
expected number in bits 15:0 and a known flag in bit 16. The clear writes zero, and every
write-back sets the flag, so an arrival that finds the flag clear is in order and sets E to S + 1.

=====  =====================================================
Cycle  Step
=====  =====================================================
n      SRAM read issued
n+1    Read data into flops
n+2    Compare, with the bypass
n+3    Write-back
=====  =====================================================

At most three reads issue before their writes. The compare takes the newest expected number and
flag from the write of the current cycle, else from the write of the previous cycle, else from the
SRAM. A header is popped only in a cycle that no write-back takes, and its completion leaves 4
cycles after the pop.

In-flight table
~~~~~~~~~~~~~~~

``pe_inflight`` clears the 1024x64 table one entry per cycle in the first 1,024 cycles after the
port engine leaves reset. The valid bit lives in the SRAM. An entry holds these fields:

======  =============================
Bits    Field
======  =============================
1:0     Generation
7:2     Stream
23:8    Sequence number
26:24   Rule action
27      Second copy due
43:28   Send time
49:44   Length
50      Valid
======  =============================

A free entry keeps its generation, and the allocation writes it plus one. One walker visits the
tags in turn. It serves the timeout scan and also reserves the next free tag that it finds for the
generator. Retires and walker reads share a 3-stage pipeline (SRAM access, read data into flops,
decision), and the decision's write-back is granted in the next cycle. The walker skips a tag, and
a completion waits, while that tag has a read or a write-back in the pipeline. The SRAM port goes to the
clear sweep, then a write-back, then an entry write, then a retire read, then the walker. After
the walker has waited 3 cycles it goes ahead of the retire, so it gets at least every fourth
cycle that no write takes. Completions wait in a 4-entry queue. The age is 16 bits, which sets
the upper limit on ``PE_TIMEOUT``.

The clear after a core reset writes only the valid bit, through the macro's bit mask (``A_BM``
set on bit 50 alone), so each tag keeps its generation across the reset. Its first allocation
after the reset takes the old generation plus one, and every completion from before the reset is
stale, within the bound on stale completions given under Differences between the models and the
RTL. A clear of whole words would restart every tag at generation 0. The walker also restarts at
tag 0, so a run after a reset would replay the tags and generations of the run before, and a late
completion from before the reset could retire a live entry.

Top
~~~

``axi_lite_slave`` and ``top_regs`` exchange toggles. The core reset reaches the ``aclk`` domain as
a two-flop copy (``core_alive``), held 2 extra ``clk`` cycles first so that the shortest pulse
spans two ``aclk`` edges. The AXI reset reaches ``clk`` the same way (``request_rst_n``). The
request register is cleared only by ``request_rst_n`` and the answer register only by the AXI
reset. The core side executes a request only after ``request_rst_n`` has stayed high for 2 more
cycles. A core reset clears the flops of ``top_regs`` asynchronously, and they change the answer
register at the next ``clk`` edge, before ``core_alive`` has blocked the AXI side. The answer
toggle and busy flag therefore reach the slave through two-flop synchronizers, and the slave reads
the answer payload only after the toggle has come through and 2 more ``aclk`` cycles have passed.

``route_check`` has a lookup queue for each port and gives the 256x32 table to lookups first. It
returns ``route_credit`` when a lookup is issued to the table and samples ``CTRL.ROUTE_EN`` when
the read returns. ``cpl_xbar`` has a queue for each destination, with 4 places for each source.

``stats`` runs a 4-cycle frame on its SRAM, whose phases 0 to 3 are its slots:

====  ==========================================================================
Slot  Access
====  ==========================================================================
0     Sweep read
1     Sweep write, for the read of the frame before
2     Register fold read
3     Register fold write, for the read of the frame before, or the write of a clear
====  ==========================================================================

Each fold has two cycles between its read data and its write data, and the 64-bit add is split
over them. The first cycle adds the low 12 bits with their carry and flags each 13-bit block of
bits 63:12 that is all ones. The second cycle carries into the upper blocks. The accumulator is
taken in the cycle before the read data reach their flops, in phase 1 for the sweep and in
phase 3 for a register read. A register read is acknowledged about one cycle sooner than with
the register slots at 1 and 2.

The sweep covers all 256 entries, so it visits each entry every 1,024 cycles. A register fold
waits while the sweep folds that counter, and the sweep skips a counter whose register write-back
is pending. The longest time between two folds of one counter is about 1,540 cycles, and each
accumulator is sized for its counter's highest rate over that time.

===============================================  =====
Counters                                          Bits
===============================================  =====
1, 3 (characters)                                 12
7, 11 to 14, 17, 20, 22, 23                       11
19                                                10
0, 2, 4 to 6, 8 to 10, 15, 16, 21                 9
18                                                6
===============================================  =====

A 9-bit accumulator holds 511 events in 1,536 cycles, while a port can end at most 342 packets
in that time (one per 4.5 cycles). The disconnect accumulator holds 63, while disconnects are at
least 65 cycles apart. Counters 24 to 63 have no accumulator.

Sizes and margins
-----------------

Lane throughput
~~~~~~~~~~~~~~~

A lane word carries two characters (16 data bits and 2 control flags) each
cycle. At 100 MHz that is 1.6 Gbit/s, the payload of a 2.0 Gbaud lane with a
20-bit line word. A 62-byte packet is 1 path byte + 8 header bytes + 54 payload bytes + 1 end
marker = 64 characters = 32 words, so back-to-back packets take 32 cycles each.

The router deletes the path byte, so the receiving port returns 63/64 FCT per
packet on its own transmit lane, and a lane that carries packets and FCTs
can't reach 32 cycles. The sustained workload therefore measures on lanes that
carry only packets. In its first phase ports 0 and 1 send back-to-back 62-byte
packets to ports 2 and 3, which return only FCTs, and the testbench prints
``FIGURE packet_cycles`` for the worse of the two loaded lanes. The
specification's goal is at most 32. In the second phase the four ports send in
a ring (port p to port p+1), every transmit lane must carry a character in
every slot, and this window gives the activity for power.

Credit
~~~~~~

SpaceWire exchanges one FCT for eight data characters (SpaceFibre, section
Lessons learnt from SpaceWire, item 3). We keep that rule with a larger grant.
One FCT grants 64 characters (data and end markers), and at most eight are
outstanding. At most 8 x 64 = 512 characters are therefore sent ahead of
credit. Both directions of the count reset to zero at reset and on a
disconnect.

The receiver keeps ``lane_rx_ready`` high outside reset and pushes back only by
withholding FCTs. It counts the characters granted and not yet received, and
sends an FCT when that count is at most 512 - 64 = 448 and the arrival queue
has room for every header that the granted characters and 64 more can carry.
At link start the count is 0, so eight FCTs go out.

The smallest packet is the header alone, 10 characters (5 words) on transmit
and 9 characters after the router has deleted the path byte. 512 characters
can therefore end 512 / 9 = 56.9, rounded up to 57, headers, and the arrival
queue holds 57.

Token to first character
~~~~~~~~~~~~~~~~~~~~~~~~

The credit update and the send decision that it gates complete in one cycle,
and lane inputs and outputs are registered at the partition pins.

=====  ============================================================
Cycle  Step
=====  ============================================================
0      FCT on the receive pins, registered at the end of the cycle
1      Decode
2      Credit update and send decision, word registered at the end
3      First character on the transmit pins
=====  ============================================================

The limit is 4 cycles, so no stage may be added between the decision and the
output register. After a detected error or an injected disconnect, valid falls
within 4 cycles by the same path. It may fall with a word still offered, and
the lane partner takes that as the start of the disconnect.

SRAM bandwidth
~~~~~~~~~~~~~~

A whole header arrives at most once per 9 characters, which is once every 4.5
cycles per port.

* The order check has one read and one write-back per 4.5 cycles on its own
  SRAM. Back-to-back header-only packets of one stream read before the last
  write-back is done, so the pending result is bypassed.
* The route table at the top sees up to 4 lookups per 4.5 cycles (0.89 of its
  cycles). Each port has a request FIFO, lookups take priority over register
  access, and a full FIFO withholds that port's FCTs.
* The statistics sweep takes one SRAM slot in two. A fold is a read and a
  write, so 256 counters take 512 slots and every counter is visited once per
  1,024 cycles. The other slot serves register access. Each accumulator is
  sized for its own peak rate over 1,024 cycles. A character counter sees at
  most 2 x 1,024 = 2,048 events and needs 12 bits. These flops are part of the
  top's estimate.

SRAM read budget
~~~~~~~~~~~~~~~~

The 1024x64 macro is the tightest read. The kit's slow Liberty gives 7.33 to
7.37 ns clock to ``A_DOUT`` for clock transitions of about 0.2 to 0.35 ns and
a flop on the pin. With the 1.134 late derate that is 8.31 to 8.36 ns.

=======================================  ======
Item                                     ns
=======================================  ======
Period                                   10.00
Clock to ``A_DOUT``, derated             -8.36
Setup of ``sg13g2_sdfrbpq_1``, aged      -0.35
Setup uncertainty                        -0.30
Left for the wire to the first flop      0.99
=======================================  ======

At the 0.4 ns clock transition limit the kit gives 7.39 ns (8.38 ns derated)
and 0.97 ns is left. We budget 1.0 ns, so read data goes straight into flops
on the pins. The 256-word macros read in 5.85 ns derated and leave about
3.5 ns.

Every SRAM is clocked 0.6 to 1.1 ns ahead of the flops around it. This adds
to the read margin and removes most of the hold repair on the inputs, whose
hold at the slow corner is about 1.05 to 1.1 ns (``A_DIN``, ``A_BM``). The
lower bound is that hold less the 0.43 ns derated clock-to-output of the
launching flop, so that an input driven straight from a flop needs no delay
cell. Beyond 1.1 ns the input hold is covered already, and more advance only
takes setup from the input paths. The read side sets no bound: at the fast
corner the kit gives 1.85 ns from ``A_CLK`` to ``A_DOUT``, against about
0.5 ns of advance there. The advance is taken from the input paths, so every
SRAM input is driven from a flop placed within 100 um of its pin.

The first plan asked for about 0.8 ns. Release-1.0 clocks the partition's
SRAMs 0.60 to 0.84 ns ahead and the top's two SRAMs 1.06 ns (``u_route``) and
0.98 ns (``u_stats``) ahead, with setup and hold met at both levels, so the
range above replaces that figure.

Timing
------

Clocks and modes
~~~~~~~~~~~~~~~~

=====  ===========================  ======  =================  ================
Mode   Clock (port)                 Period  Setup uncertainty  Hold uncertainty
=====  ===========================  ======  =================  ================
func   ``clk`` (``clk``)            10 ns   0.3 ns             50 ps
func   ``aclk`` (``axi_aclk``)      20 ns   0.6 ns             50 ps
shift  ``clk`` and ``aclk``         40 ns   1.2 ns             50 ps
=====  ===========================  ======  =================  ================

Setup uncertainty is 3% of each period. In ``shift`` both clocks run at
25 MHz, ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the
reset synchronizers. There are no asynchronous clocks. ``aclk`` is phase
aligned with ``clk`` and rises on every other ``clk`` rising edge, so the SDC
times the two together and a path between them gets 10 ns.

Budgets
~~~~~~~

Inside figures are the period less the outside delay and the setup
uncertainty.

======================  ======================  ============================================
Path                    Outside                 Inside
======================  ======================  ============================================
Lane ports              3.5 ns in and out       6.2 ns, registered at the partition pins
AXI4-Lite ports         9 ns of 20 ns           10.4 ns
Time-code, interrupt    5.5 ns                  4.2 ns, registered at the top
Partition boundary      Registered both sides   3 ns inside the partition, 3 ns in the top
Completion crossbar     Registered both ends    About 4 mm of repeated wire in one cycle
======================  ======================  ============================================

The lane partners abut the block, while the time-code and interrupt pins
cross the die. Of the lane's 6.2 ns, 0.3 ns goes to the port buffer and wire
in the south band, so the partition SDC sets 3.8 ns outside its lane pins. At
a partition boundary the partition SDC gives each inside part 3 ns, the top
holds its own part to 3 ns, and 10 - 3 - 3 - 0.3 = 3.7 ns is left for the
wire between them. The crossbar's longest run is between the pin columns of
partitions 0 and 3, three copy pitches apart (4.10 mm in the trial outline of
run trial-4).

Each partition ``clk`` pin is driven ahead of the top's facing registers by
the insertion delay of the partition's own facing registers, so the
partition registers are the balance point. A trunk balanced to the partition
pins would clock them 0.9 ns (fast) to 2 ns (slow) after the top, and every
boundary input would miss hold.

The partition's insertion delay is budgeted from the cost that it brings to
the boundary. The launch and capture clocks of a boundary path share only the
``clk`` port's net, so each runs the whole insertion T = H + I, where H is the
top's branch to the partition pin and I is the partition's own insertion. At
the slow corner the capture clock is derated late and the launch clock early
for hold (the reverse for setup), which costs about (1.134 - 0.95) x T of
margin on every boundary path. The top's hold repair pays this with delay
cells, and we allow it 0.6 ns on a boundary path, about two
``sg13g2_dlygate4sd2_1`` at the slow corner, out of the 3.7 ns wire share above.

=====================================================  ======
Item                                                   ns
=====================================================  ======
OCV cost that the boundary's hold repair may take       0.60
Insertion T that it covers, 0.60 / 0.184                3.26
Branch H to the partition pins (run signoff-6, worst)   1.50
Left for the partition, rounded down                    1.60
=====================================================  ======

The partition's insertion delay is therefore held to 1.6 ns at the slow corner,
as the mean clock arrival of its registers that sign-off reports and as the
mean of its facing registers that its final stage writes. Sign-off reads
1.42 ns (run signoff-6), and the facing registers' mean is 1.52 ns (run
trial-16). The 0.16 ns between
1.6 and 1.76 ns is kept for H, which grows when the branch gets repeaters. An
earlier figure of 1.2 ns was set before the top's tree existed, and no
boundary path needed it.

Long-life grade
~~~~~~~~~~~~~~~

A script derives the grade from the installed kit at build time and only
tightens it. It writes:

* slow-corner Liberty for the cells and SRAMs with ``max_transition`` capped at
  0.8 ns and delays unchanged (the kit has 2.5074 ns on cells and 1.0 ns on
  SRAMs),
* the SDC fragment with the derates, 0.4 ns maximum transition on clock paths
  and the uncertainty above,
* the trunk rule.

At the slow corner cell and SRAM delays get 1.134 late (the 8% aging on top of
the 5% OCV, 1.08 x 1.05) and 0.95 early. Nets get 1.05 late and 0.95 early.
The aging derate is late only. Scaling the Liberty by 1.08 instead would also
slow early paths to 1.08 x 0.95 = 1.026 of the kit's delay and hide hold
violations. Hold is also checked at the fast corner with the kit's unaged
views and 5% OCV. The kit's fast SRAM views are characterized at 1.32 V and
-55 °C, and we use them at the 1.32 V, -40 °C corner as the nearest it has.
The partition's timing views are written from the same SDC, one corner at a
time. A timing model holds no derates, and the top derates each of its arcs
as one cell, so every check and clock-to-output arc is measured with the
derates, in both modes, and written divided by the factor that the top applies
to it. Its pins are driven as the top drives them. Against flat timing of
run signoff-6, the views so written read at most 0.388 ns better for setup and
0.035 ns better for hold at any partition pin, which a Liberty view cannot
carry of the partition's wires and pin slews. The top therefore keeps 0.40 ns
of setup and 0.04 ns of hold slack at partition pins beyond its own sign-off,
and a check compares the two analyses pin by pin.

Clocking
--------

The ``clk`` pin is at the middle of the north edge, with no macro under its
drop. A balanced trunk in the top strip reaches the four partition ``clk``
pins, which sit on the north edge in the middle of each partition's 400 um
east column. The middle of the die lies in the channel between partitions 1
and 2, while the four partition pins centre W / 2 - 200 um further east, where
W is the partition width. The trunk therefore first runs that far east and
then splits as an H, one copy pitch each way and then half a pitch each way.
In the trial outline of run trial-4 that is 468 um, then 1,366 um and 683 um,
so every branch is about 2,517 um long. Clock buffers repeat it within the
0.4 ns transition limit.

Trunks from each root (the top's ``clk`` and ``aclk`` pins and each partition
``clk`` pin) through the last level of clock gates are routed on Metal4 and
Metal5 at 0.40 um, twice the kit's 0.20 um minimum width. With the 0.24 um
spacing of wide wires on the 0.42 um Metal5 pitch, each trunk wire takes three
tracks of the Metal5 budget over the SRAMs. A script on every routed database
checks this rule.

The ``aclk`` tree drives only the AXI slave. It is balanced so that the
``aclk`` registers are clocked within the ``clk`` skew target of the ``clk``
registers that they talk to. Partition ``clk`` pins are driven ahead by the
partition insertion as given under Budgets.

The skew targets come from setup and hold. The shortest path between two
registers is one ``sg13g2_sdfrbpq_1`` clock-to-output. The kit gives it about
0.45 ns at the slow corner with a 0.2 ns clock edge and a light load, 0.43 ns
derated early, and 0.17 ns at the fast corner. Less the 50 ps hold
uncertainty and about 0.08 ns of hold time, a skew of 0.30 ns at the slow
corner needs no delay cell on such a path. A larger skew is paid by hold
repair on the short paths and by setup on the long ones. The fast corner's
insertion is about 0.45 of the slow one's, so 0.60 ns at the slow corner is
about 0.27 ns there, one or two delay cells on a back-to-back path. On the
setup side 0.60 ns is a sixth of the smallest share in the budgets (3 ns
inside each level, 3.7 ns of wire at a partition boundary).

We hold the skew to 0.60 ns. The first plan asked for 0.30 ns, so that no
path needs a delay cell. The top's tree of release-1.0 spreads the top's
``clk`` registers 0.568 ns, ``aclk`` with its ``clk`` partners 0.488 ns and
each partition's facing registers with the top's 0.471 to 0.520 ns (flat
timing, slow), and flat timing of the same build passes with +0.562 ns of
setup and +0.066 ns (slow) and +0.073 ns (fast) of hold. Skew is the spread
of the latest clock arrivals at the slow corner, before OCV. The OCV of a
boundary path's long uncommon clock is paid separately, as given under
Budgets.

=====================================================  ==========  ===========================
Registers                                              Skew (ns)   Measured by
=====================================================  ==========  ===========================
The top's own ``clk`` registers                        0.60        Top's final stage, flat
``aclk`` registers and the ``clk`` registers they      0.60        Flat timing
talk to
A partition's facing registers and the top's           0.60        Flat timing
registers facing them
=====================================================  ==========  ===========================

The top's tree is built in this order. The tree builder's leaves that spread
over more than 300 um give their far registers to the nearest leaf of the
same tree with room, or to a buffer beside the leaf, so that no register gains
a stage. Early branches are then padded until every register of each clock
lies within 0.25 ns of the latest, as the tree stage estimates it. The root
is padded last to meet the partitions' facing registers, and the ``aclk``
tree to the ``clk`` registers. Routed and extracted, the spread grows, since
the estimate does not see the levels' wires (release-1.0: the top's ``clk``
registers 0.568 ns in all, 0.29 ns from 5% to 95%). The flat timing check prints the three top
skews at the slow and the fast corner.

Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``SCE``. They are
instantiated through a wrapper for register banks and idle units.

Resets
------

There are two resets, ``rst_n`` for the core and ``axi_aresetn`` for the AXI
domain. Both are active low, asserted asynchronously and released through a
synchronizer of their own domain at the top. The partitions receive the
synchronized core reset and register it once more in a synchronizer of their
own (two flops with asynchronous assertion, bypassed by ``test_mode``), so no
partition flop but the synchronizer's takes the reset pin. In run trial-1 the
partition reset pin drove about 7,000 flops directly and missed recovery by 2.6 ns.

Each level's ``core_reset`` turns its synchronized core reset into three resets. The raw
one, asserted asynchronously, reaches only the pins that must drop at once (``laneN_rx_ready``,
``laneN_tx_valid``, ``irq`` and ``tc_valid``, each through an AND gate), the copy that the
AXI domain samples and, at the top, the partitions' reset pins. ``mem_reset`` is a synchronous reset of the flops that drive an SRAM's
inputs. ``logic_reset`` is the asynchronous reset of every other flop, but it asserts only at a
rising edge of ``clk``. We number the edges from the first after ``rst_n`` falls (edge 1).

- ``mem_reset`` is the core reset sampled once, so it holds every SRAM input idle from edge 2.
- ``logic_reset`` follows it one edge later and clears the logic just after edge 2.
- Both release together with the core reset, so the first access after a reset is not lost.
  A core reset that ends at edge 2, from an ``rst_n`` pulse that spans no edge, still keeps the
  top's logic in reset for one cycle, and that logic then leaves reset one cycle after the core
  reset does.

An asynchronous clear of the logic would reach the enable, address and data paths of a macro
at different times, and the input flops could take a mixed access at the next edge. A STATE
write-back could then write a cleared word or land in another stream's entry, the in-flight
table's valid-bit clear could become a whole-word write that changes a tag's generation, and
a route table write could be done in part. With the resets above, the only access that a
macro performs after the reset asserts is the one loaded at edge 1. The logic computed it
before anything was cleared, so it is whole. Edge 2 and every edge up to the release load no
access, and the logic is cleared only while its result cannot reach a macro. The same holds
across the boundary: a level's logic clears one edge after its own SRAM inputs are held, and
the two levels' sampling flops can differ by one edge, so neither level's clear reaches the
other's macros before they are held.

The first sampling flop is the only synchronizer stage on this path, and its output has
most of a cycle to settle before the second flop and the SRAM input flops sample it. Until
edge 2 the logic runs on. The lanes already see the handshakes low, so it can take a held
receive word again or count a word as sent, which the reset then clears. Its only lasting
effect is the access loaded at edge 1. A core reset that asserts in the cycle after a
level's release would reach that level's logic through the release path at once. The
partitions leave reset 4 cycles after ``rst_n`` rises, so the interface specification asks
for ``rst_n`` to stay high for at least 5 cycles between core resets. ``make sram-fanin`` traces the fan-in of every SRAM input through the flattened RTL
and fails on any flop in it that the core reset clears asynchronously.

The partitions leave reset 2 cycles after the top's own logic.
Nothing across the boundary depends on those cycles. Completion and route
credits start full on both sides, no event comes before link start, and
``top_regs`` issues its first ``cfg_req`` at least 5 cycles after its release.
A ``cfg_req`` at the partition pins in the first 2 cycles after ``rst_n``
rises would be lost.

Each reset's assertion also reaches the other domain through a two-flop
synchronizer, and only that copy clears the far side of the handshake between
``axi_lite_slave`` and ``top_regs``. Requests carry a toggle that the
acknowledge echoes, and a table access completes or is abandoned whole. No
port accepts a transfer while the logic behind it is in reset. What each port
shows during and after a reset of either domain alone is given in the
interface specification.

Scan
----

Scan is full, with ``sg13g2_sdfrbpq_1`` flops. Each partition has 8 chains.
Top chain k runs from ``scan_in[k]`` through chain k of partitions 0, 1, 2 and
3 in that order, and then through the top's own segment to ``scan_out[k]``.
The RTL already joins ``scan_in`` to partition 0 and each partition to the
next, and drives ``scan_out`` from partition 3. After placement the top's
segment is stitched in between partition 3 and ``scan_out``, so every
partition input has the same source in the RTL and in the stitched netlist.
A lockup latch is placed wherever a chain changes clock. Only chain 0 does,
from the ``clk`` registers to the ``aclk`` registers at its end. A shift
simulation runs through every chain.

Verification
------------

The link messages and the read-and-write-back pipelines are model-checked in Murphi before their
RTL, as given in Protocol and pipeline models. A reference model and the self-checking top-level
testbench follow the interface specification, and the partitions are tested where they stand, in
the top's bench. A small bench of the partition alone (``port_engine_tb``, an extra bench of its
sign-off) drives the shared configuration fields with other values between requests, as the
other partitions' requests may, which the top's bench cannot do. The test router deletes the path byte, applies the SpaceWire time-code
forwarding rule and returns FCTs within 16 cycles. Each model counterexample is also a test of
the bench under the same name.

Differences between the models and the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four rules of the models were built differently in the RTL. The interface specification gives
the RTL's rule. The models have not been rerun with these rules.

- Register write against a pending write-back. In the model a register write to a stream entry
  waits until the pending write-back is done or dropped, and the generator does not read an
  entry with a write-back pending. In the RTL the register write goes to the SRAM at once, every
  pending write-back of the stream is dropped and never used, and the next packet takes the
  newest pending write-back in place of a read. The property of ``cex_register_write_lost``
  still holds: a register write is never overwritten, and the stream's next packet carries the
  written value. The stream table's order of access and the forwarding of pending write-backs
  are not covered by the stream-table run and rest on the testbench.
- Packet cut inside its header. The model withdraws the packet, frees its entry with no loss
  counted and gives its number to the next packet. The RTL also gives the number to the next
  packet, but leaves the entry valid until the timeout scan frees it, and counts a timeout (or an
  injected timeout after a rule action). The order property still holds, because no whole header
  carried the number, and so does ownership, because the scan frees the entry once. The model's
  accounting of losses does not carry over: in the RTL a cut header costs a timeout, two when a
  second packet took its number from the dropped write-back, and its tag stays busy until the
  scan. In the same way the RTL always abandons the second copy of a duplicate at a disconnect
  and leaves its entry to the timeout scan, where the model withdraws the copy from the count.
- Tag allocation. The model allocates from a FIFO free list. The RTL allocates the next free tag
  in the order of a walker that visits every tag in turn. The walker reserves at most one free tag
  at a time and holds it for the next packet, so the first packet after a core reset takes the
  lowest tag that the walker does not skip, which is tag 0 unless a completion that waited through
  the clear is being read for it.
  It reserves a tag at most once per round, and a round takes at least 1,024 cycles, so two
  packets can take one tag less than a round apart, with successive generations, but a third
  takes it more than a round after the first. A stale completion exists only after a
  timeout, so it can meet its tag's generation again only when it stays in the network for more
  than ``PE_TIMEOUT`` + 3,072 cycles after its entry was written. Ownership holds within that bound, and a match also needs
  the stream and the sequence number. The model's argument from packet counts (four reuses need
  far more packets than the credit lets into the network) does not follow for the RTL, and a
  testbench check of the tag order must follow the walker, not a FIFO.
- In-flight SRAM order. The model gives the port to a write-back, then an allocation, then a
  retire read, and the scan takes what is left. The RTL has the same order, but the walker goes
  ahead of a retire read after waiting 3 cycles, and it also allocates. The bypass and skip rules
  that the pipeline run checks are unchanged.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is derived in the flow's settings from the measured cell area, and each
derived outline is given in the run records (runs/) with the placement it came from.
Utilization is (standard cells + macros) / core, without fill, taps or decap, and the target is
56%. The three SRAMs take 263,946 + 93,181 + 49,488 = 406,615 um2.

- The core area is (cell area after scan replacement x growth + 406,615 um2) / 0.56. The growth
  is measured: the routed partition of run trial-5 had 1.23 times the cell area of its scan
  netlist (773,087 against 629,689 um2), for placement buffering, the clock tree and all repair.
- The aspect follows from a die of about 3:1 that holds the four partitions side by side. The
  top adds 169.92 um across (three channels, south band and ring) and 309.96 um in height (south
  band, top strip and ring), so 4 W + 169.92 = 3 (H + 309.96), or W = 0.75 H + 189.99.
- The height is rounded up to whole rows and the width to whole sites. The site is the kit's
  ``CoreSite``, 0.48 x 3.78 um.

The outline is fixed at RTL freeze. The frozen RTL has 631,801 um2 of cells after scan
replacement and port buffering (run trial-6), so the core is (631,801 x 1.23 + 406,615) / 0.56
= 2,113,804 um2, and the partition is 1,357.44 x 1,557.36 um (2,828 sites by 412 rows, 2.114
mm2). Earlier outlines were trial figures: 1,336.32 x 1,553.58 um with a 20% allowance (trial-4,
which routed at 56.8% in trial-5), and 1,312.32 x 1,519.56 um from the placed area plus 1%
(trial-2, Design review, row 21).

The three SRAMs lie as strips on the west side, unrotated, with their pins facing the logic bands
below them. The widest strips (784.48 um) leave W - 784.48 um to the east (551.84 um in the
trial outline). An east column 400 um wide carries north-south traffic between the ``cfg_``,
``cpl_`` and ``stat_`` pins and the lane logic, so that no datapath crosses an SRAM. The lane
logic fills the south band.

Lane pins sit on the south edge. All other signal pins sit on the north edge
above the east column, and so does the ``clk`` pin, at the head of the
column's clock spine. The partition routes up to TopMetal1.

Die
~~~

The die is built around the partition outline.

==================  ============================================================
Region              Size
==================  ============================================================
Die                 4 W + 169.92 by H + 423.36 um, so about 3:1
Partitions          Four in port order from west to east on the south edge
Channels            29.76 um (62 sites)
Top strip           362.88 um (96 rows) along the north edge
South band          22.68 um (6 rows) below the partitions
Ring                20.16 um at each side, 18.90 um at top and bottom
==================  ============================================================

With the frozen partition outline the die is 5,599.68 x 1,980.72 um (2.83:1), 11.091 mm2. By cell
area the strip would need 60 rows, but in global routing the buses between the partitions
overflowed a 60-row strip (77,914) and a 66-row strip (63 after 50 iterations, with detours of
several millimetres) in run trial-6. A 72-row strip (the die of 5,599.68 x 1,890.00 um declared at
RTL freeze) routed globally without overflow, but its detailed route stopped near 10,000 shorts on
Metal2, Metal3 and Metal5 (run signoff-1). At its busiest the strip then carried 900 horizontal
wires across one vertical line, three quarters of the Metal3 and Metal5 tracks, and the router's
jogs between them shorted. The strip therefore grew to 96 rows after the freeze, with the
partition outline unchanged: the first two iterations of detailed routing then left 4,692 errors
against 10,985 (run trial-9). The partition's aspect was derived for 66 rows (309.96 um of south
band, strip and ring), which is why the die is under 3:1. The copy pitch W + 29.76 um is a whole number of
sites whenever W is (1,387.20 um, 2,890 sites, in the frozen outline), so every partition
origin is on the site grid. A 30 um channel would give half a site.
All four share one row origin, at (40.32, 41.58) um. The south band holds the lane port buffers
and the ring. The top routes up to TopMetal2.

The top needs about 300,000 um2 of cells and 142,700 um2 of SRAM by the estimate. Its cells are
kept out of the channels and the south band by placement blockages, so they all sit in the strip.
Run trial-4 placed 541,680 um2 there, 55.1% of a 60-row strip with its SRAMs. The south band is
open only below each partition's lane pins and 60 um either side, for the lane port buffers and
the hold buffers of the lane inputs.

The two top SRAMs sit along the north edge with their pins facing south onto the strip's logic, at
the two ends of the strip, off every partition pin column and the clock root. The statistics macro
(784.48 um) sits over the west part of partition 0 and the route macro (416.64 um) over the west
part of partition 3, each 10.08 um in from the partition's west edge. Each west part is W - 400 um
wide (957.44 um in the frozen outline), so it holds either macro. In the middle of the strip, where
they first sat, they blocked Metal1 to Metal4 on half the strip's height just where the buses
between the partitions pass.

Power grid
~~~~~~~~~~

=========  ==========================  ============================================
Level      Layer                       Purpose
=========  ==========================  ============================================
Partition  Metal1 rails                Standard cell rows
Partition  Metal5 straps               Cross the SRAMs' Metal4 supply pins
Partition  TopMetal1 straps            The partition's supply pins
Top        Ring and TopMetal2 straps   Join the partitions' TopMetal1 pins
Top        Metal1 rails                Rows of the top strip, channels, south band
Top        TopMetal1 straps            Join those rails to TopMetal2
Top        Metal5 straps               Cross the top SRAMs' Metal4 supply pins
=========  ==========================  ============================================

Metal1 and TopMetal2 both run horizontally, so outside the partitions the top
has its own Metal1 rails and TopMetal1 straps. The static IR limit is 3% per
rail, shared as 1.5% for each level because the drops add. The top's drop is
computed from its ring.

Sizes
-----

The requirements estimate 18,000 cells per port engine and 12,000 in the top,
84,000 in all. ``NUM_RULES``, the injection rules per port engine, moves the
size most. It was planned at 16 and is accepted from 8 to 32. The first
synthesis (run trial-1) gave 38,312 cells without buffers for ``port_engine``
at 16 rules, about 477 of them per rule in ``pe_rules``. We set ``NUM_RULES``
to 8, the value in the accepted range nearest to the 18,000 estimate.

The size limits of sign-off, 36,000 cells for ``port_engine`` and 24,000 for
``ntg_top``, are twice each estimate. That is the specification's intent,
since synthesis settings alone move a count by half, and the design is held
to them.

The frozen RTL synthesizes to 30,849 standard cells in ``port_engine`` and
18,367 in the top (runs signoff-5 and signoff-6, whose netlists are the same),
so the planned size is 4 x 30,849 + 18,367 = 141,763 cells, against 84,000.
Clock tree and repair buffers add 15 to 20% after placement. The cells of each
unit are given below, SRAMs not counted. The partition keeps the hierarchy of
its larger units, and the smaller ones are counted with it.

=============================================  ======  =====
Unit                                           Cells   Flops
=============================================  ======  =====
``pe_check``                                   7,383   2,599
``pe_gen``                                     5,990   953
``pe_rules`` (8 rules)                         5,642   782
``pe_sched``                                   4,912   869
``pe_inflight``                                2,496   600
``pe_tx``                                      1,372   167
``pe_regs``, ``pe_rx``, ``pe_order``, glue     3,036   847
**port_engine**                                30,849  6,817
``cpl_xbar``                                                2,891
``stats``                                                   1,352
Other top units                                             767
**ntg_top**                                    18,367  5,010
=============================================  ======  =====

The top is flattened in synthesis, so only its flops are given by unit. The
design departs from the estimate mostly in its flops. They are 22% of the
partition's cells and about three quarters of the area of ``pe_check``, whose
arrival queue of 57 headers is held in flops (56 places of 41 bits behind the
head). In the top the completion
crossbar's queues (4 places for each source at each destination) and the
statistics accumulators take 4,243 of the 5,010 flops. No function was added
or removed to meet the estimate.

The die and partition outlines are derived from measured area as given under
Floorplan, and are fixed at RTL freeze.

Measured sizes
~~~~~~~~~~~~~~

The figures below come from the run records in runs/, and each one names its
run. Cells are counted without buffers, and area is placed standard-cell area
without macros. The run placed the netlist with 8 rules.

============================  ============  ============  ========
Figure                        Estimate      Measured      Run
============================  ============  ============  ========
port_engine cells             18,000        29,154        trial-4
port_engine cell area (um2)   380,000       704,345       trial-4
ntg_top cells                 12,000        17,595        trial-4
ntg_top cell area (um2)       300,000       541,680       trial-4
Partition utilization         56% target    53.5%         trial-4
============================  ============  ============  ========
