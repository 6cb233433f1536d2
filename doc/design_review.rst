Design review
=============

Review of the plan
------------------

The plan was reviewed against the requirements before design work. Each row
is a fault that the review showed with a concrete case, the fix now in the
specification, and the testbench run or flow check that covers it. Testbench
runs are named by their ``+test=`` plusarg. A row stays open until its run
exists and passes, and no row is closed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At link start both sides hold their FCTs for lack of credit, and with
       cross traffic each port stalls inside a packet while its FCT waits for
       that packet's end. The link deadlocks.
     - high
     - Credit gates only data characters and end markers. FCTs, time-codes
       and the disconnect code take the next slot, also inside a stalled
       packet.
     - Message model, ``test=link_start``
     - open
   * - 2
     - With all four ports loaded both ways, each transmitter also carries
       63/64 FCT per packet, so 32 cycles per packet can't be reached and the
       target had been moved to 32.5.
     - high
     - The goal stays 32. It is measured on lanes that carry only packets
       (ports 0 and 1 to ports 2 and 3), and a ring phase shows every lane
       busy and gives the power activity.
     - ``test=workload``, ``FIGURE packet_cycles`` against the goal
     - open
   * - 3
     - A duplicate's second completion frees the tag's next owner, and a
       packet cut by an injected disconnect shows as a sequence gap and a
       loss.
     - high
     - Completions carry generation, stream and sequence and retire only on a
       full match. Entries record the rule action, and a header flag marks
       injected packets. Duplicates retire on the last copy or by timeout.
       The sequence write-back waits until the header has gone out whole.
     - Message model, ``test=inject``, ``test=reset_core`` (packets still in
       the router)
     - open
   * - 4
     - The timeout scan and a retire both read tag 517 as valid one cycle
       apart and both free it. A register write to a stream entry is lost
       under the generator's write-back.
     - high
     - A hazard rule on every read-and-write-back table (wait for or take the
       pending result). The scan skips pending entries.
     - Pipeline model at 2 tags and 1 stream, ``test=inject`` (completion at
       its timeout), ``test=registers``
     - open
   * - 5
     - A full route FIFO or crossbar credit at zero stalls
       ``lane_rx_ready``, and a waiting FCT releases a word 13 cycles late.
       After a disconnect with eight FCTs outstanding the receive side never
       restarts.
     - high
     - ``lane_rx_ready`` stays high outside reset. Back-pressure only by
       withholding FCTs, from a count that resets on disconnect. Runts skip
       the route and order checks, the arrival queue holds 57 minimum
       headers, and route lookups take priority over register access.
     - Message model of link restart, ``test=disconnect``
     - open
   * - 6
     - A sweep in every SRAM cycle leaves register reads waiting up to 512
       cycles, and a read between the sweep's read and write-back returns a
       count short by up to 1,024.
     - medium
     - The sweep takes one slot in two. Register reads, writes and clears
       are folds in the other slot. Accumulators are sized per counter and
       counted in the top's area.
     - ``test=stats``
     - open
   * - 7
     - Time-codes sent on all four lanes come back on only three, because a
       SpaceWire router forwards one copy of a new code and drops the rest.
     - medium
     - One time-master port sends. Every other port receives each code
       exactly once within a bound, the master never.
     - ``test=timecode``
     - open
   * - 8
     - Scaling the slow Liberty by 1.08 runs early paths at 1.026 of the
       kit's delay, about 30 ps of false hold margin and up to 0.23 ns of
       false setup credit.
     - medium
     - Liberty delays stay the kit's. The grade caps ``max_transition`` and
       applies 1.134 late and 0.95 early at the slow corner in the SDC.
     - Sign-off timing at slow and fast, with the derates in the SDC it reads
     - open
   * - 9
     - ``axi_aresetn`` falling 9.7 ns after a ``clk`` edge clears the request
       inside the core side's setup window, and a half-cleared address
       corrupts a stream entry.
     - medium
     - Each reset's assertion is synchronized into the other domain and
       clears the far side only from there. Toggled requests, and table
       accesses complete or are abandoned whole. ``AWREADY`` and ``ARREADY``
       stay low after an AXI reset until the core side is idle.
     - ``test=reset_core``, ``test=reset_axi``
     - open
   * - 10
     - With the trunk balanced to the partition pins, partition registers
       clock 0.9 ns (fast) to 2 ns (slow) after the top's. Every boundary
       input misses hold, and about 1,300 delay cells would be needed.
     - medium
     - The partition registers are the balance point. Each partition ``clk``
       pin is driven ahead by the partition insertion, held to 1.2 ns at
       slow.
     - Flat timing script across the hierarchy, the top's hold-buffer count
       in the run record
     - open
   * - 11
     - At 56% a 1,200 x 1,260 um core leaves 0.7% over the 15% growth case,
       and 1,260 um is not a whole number of rows.
     - medium
     - Size for 20% growth, giving 1,200 x 1,300.32 um (344 rows) at 55.3%. SRAMs
       clocked about 0.8 ns early against their input hold of about 1.05 ns. Outline
       fixed at RTL freeze from measured areas.
     - ``scripts/check_floorplan.tcl`` in CI
     - open
   * - 12
     - Top SRAMs at the die centre span x = 1,884 to 3,086 um, over
       partition 1's pin column and the ``clk`` drop, and about 300 nets
       must pass under them.
     - medium
     - Top SRAMs above the partitions' west parts, off every pin column and
       the root. Partition pins and ``clk`` pin above each east column.
     - ``scripts/check_floorplan.tcl`` in CI
     - open
   * - 13
     - Metal1 and TopMetal2 both run horizontally, so most rails in the top
       strip and south band float, and the top SRAMs have no Metal5 straps.
     - medium
     - Metal1 rails and TopMetal1 straps outside the partitions, Metal5
       straps over the top SRAMs.
     - Sign-off grid and ir checks at the top, the unconnected-supply check
       in CI
     - open
   * - 14
     - The 1024x64 read leaves about 1.0 ns, not 1.35 ns. Clock to
       ``A_DOUT`` is 7.33 to 7.37 ns, 8.31 to 8.36 ns derated, and the scan
       flop's aged setup is 0.35 ns.
     - low
     - Budget 1.0 ns, flops on the pins, macro clocked early.
     - Placed and sign-off timing at slow, worst SRAM paths in the run
       record
     - open
   * - 15
     - A 0.42 um trunk is not twice the 0.20 um minimum width of Metal4 and
       Metal5.
     - low
     - A 0.40 um rule, three tracks per trunk wire in the Metal5 budget.
     - ``scripts/check_trunks.tcl`` on every routed database
     - open
   * - 16
     - 30 um channels give a copy pitch of 1,230 um, which is 2,562.5 sites,
       so alternate partitions fall off the track grid.
     - low
     - 29.76 um channels (62 sites), origins on the site and row grid.
     - ``scripts/check_floorplan.tcl`` in CI
     - open
   * - 17
     - With credit update and decision in separate cycles, the first
       character reaches the pins in cycle 4, with no margin.
     - low
     - Update and decision in one cycle, character on the pins in cycle 3,
       no stage between decision and output register.
     - ``test=link_start``, assertion from token on the receive pins to the
       first character on the transmit pins
     - open
   * - 18
     - With ``lane_tx_ready`` low from cycle -1 to 6 and a disconnect in cycle 0,
       the transmitter must either withdraw an offered word or send in cycle
       6, against the quiet-within-4 rule.
     - low
     - Valid may fall with a word offered on an error or disconnect, and the
       partner takes that as the disconnect (interface specification).
     - ``test=disconnect``, ready held low across the event
     - open

``make model`` runs the message and pipeline models outside CI, and
``test=models`` replays each of their counterexamples in the testbench.
``test=random`` runs random traffic with seeds on top of the directed runs.

The runs named above check these cases:

* ``test=link_start``: header-only packets, 2:1 contention, reverse traffic
  from zero credit.
* ``test=inject``: the duplicate rule on minimum packets, a late arrival
  after timeout, a completion arriving at its timeout, a disconnect inside a
  header.
* ``test=disconnect``: a disconnect with eight FCTs outstanding, runts at the
  highest rate, ready held low across an error or disconnect.
* ``test=stats``: a counter polled at its highest event rate (it never
  decreases and its total is exact) and cleared in traffic.
* ``test=reset_core`` and ``test=reset_axi``: each reset alone in
  mid-traffic at every ``clk`` phase of a table access, then an access in the
  first cycle after release. The core reset also runs with packets still in
  the router.
* ``test=registers``: register access, and a stream-table write ordered
  against the generator's write-back.

Review of the changes after the first synthesis
-----------------------------------------------

The changes that followed the first synthesis and placement (runs trial-1 to trial-3) were
reviewed in the same way, against the requirements, the specification and the placement
reports. Rows 19 and 20 are fixed in the RTL by commit dc2c8da, row 21 by the outline
derivation, and row 22 in the specification. Each row stays open until its run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 19
     - FCTs taken in D - 1 and D come from receive words at D - 3 and D - 2,
       which the partner sent before it saw the disconnect and has already
       voided. Added after the zeroing, they give up to 128 phantom credits,
       then a credit error and a second disconnect, or an underflow of G at
       the partner.
     - high
     - Credit is zeroed in D - 1, and every FCT taken from then on whose word
       was on the receive pins before D + 15 is dropped and not counted, the
       backlog included. An FCT from a word at D + 15 or later is kept.
     - ``test=disconnect`` with partner FCTs at D - 3 and D - 2 and a backlog
       at D, the partner model zeroing and checking its own G
     - open
   * - 20
     - A clear that writes whole words restarts every tag at generation 0,
       and the walker restarts at tag 0. After a core reset with packets still
       in the router and STATE rewritten, a new packet repeats the tag,
       generation, stream and sequence of one from before the reset. The old
       packet's late completion retires the new entry, the new completion
       counts as stale, and a loss of the new packet is never counted.
     - high
     - The clear writes only the valid bit, through ``A_BM``, so each tag
       keeps its generation. Its first allocation after the reset takes the
       old generation plus one, and every completion from before the reset
       is stale.
     - ``test=reset_core`` with packets still in the router, delivered after
       their tag's first allocation after the reset, with STATE rewritten to
       its value before the reset
     - open
   * - 21
     - The outline derived from the placed cell area plus 1% (1,312.32 x
       1,519.56 um) places at 55.7% in run trial-2. That leaves under 1% of
       the cell area for the clock tree, the rest of setup repair and all hold
       repair, and 5% growth would take the routed partition to 57.5%.
     - medium
     - The core is sized for (placed cell area x 1.2 + SRAMs) / 0.56, with
       the plan's 20% growth allowance. Each derived outline is in the run
       records, and the outline is fixed at RTL freeze.
     - ``scripts/check_floorplan.tcl`` at placement, and on the routed
       database once routing runs, with the figure in the run record
     - open
   * - 22
     - A testbench written from the specification expects 16 rules, the port
       engines released with the top, 2 cycles after ``rst_n`` rises, and
       link start 256 cycles after that. Rules 8 to 15 read 0, and
       ``laneN_rx_ready`` and the first FCT come 2 cycles later than it
       expects.
     - low
     - The specification gives ``NUM_RULES`` 8, the port engines' release 2
       cycles after the top's, link start, table clears and first packet
       counted from it, and the new statistics frame.
     - Testbench assertions on the rise of ``laneN_rx_ready``, the first FCT
       and the first packet after reset, ``test=registers`` on rules 0 to 7
       and on offset 0x0C0
     - open

These cases are added to the runs named above:

* ``test=disconnect``: partner FCTs on the receive pins at D - 3 and D - 2,
  FCTs waiting in the backlog at D, and a first FCT from a word at D + 15.
* ``test=reset_core``: packets held in the router past the in-flight clear and
  delivered after their tag's next allocation.
* ``test=registers``: rules 0 to 7 and the reserved offsets from 0x0C0.

The review also left these open, and they rest on the testbench or a later run:

* The ``lane_tx_ready`` paths are timed only at placement with ideal clocks. The
  effect of clock skew after the clock tree is unchecked.
* A pending STATE write-back that reaches the SRAM between the generator's read
  of STATE and its use is not shown safe. A test should time a STATE register
  write against each stage of packet preparation and compare the entry's
  sequence number with the header's.
* The interface specification (section Link start, disconnect and restart)
  gave up to two lost-packet timeouts for a header cut in back-to-back
  traffic. ``test=disconnect`` showed three when the transmitter is stalled
  with header character 8 withdrawn, since a second packet of the stream has
  then been prepared. The specification now gives three for that case.

Third review: resets and the order check
----------------------------------------

A further reading of the plan and the requirements found four cases around
resets of one part of the system and the order check. Each was checked
against the design as it stood and is listed here with what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 23
     - A core reset does not reach the router. It may still hold credit
       granted before the reset and count characters granted to it, while
       the port restarts from zero. The transmitter can wait for an FCT that
       never comes, or the port's new FCTs give the router 1,024 characters
       of credit.
     - high
     - Every release from reset begins with a disconnect: DISC on the
       transmit pins 5 cycles after ``rst_n`` rises and the usual quiet. The
       partner clears its counts on a DISC, and the lane's delays in both
       directions add up to at most 6 cycles, so that every FCT granted
       before the DISC arrives before D + 15 and is dropped.
     - ``test=reset_core`` with the router model kept running through a core
       reset, its credit checked against 512 in both directions
     - fixed
   * - 24
     - At power-up the SRAMs hold random data. A core reset in mid-traffic
       leaves sources at sequence numbers that the cleared expected-sequence
       table does not match, and packets still in the router arrive against
       an expectation of 0, so the checker reports order faults that the
       router did not make.
     - high
     - The expected-sequence clear leaves each stream with no expectation,
       and the first arrival of a stream after a core reset is in order
       whatever its number. The in-flight and statistics clears were
       already in place. Software loads the stream table at power-up only.
     - ``test=reset_core`` without reloading STATE, and a run with random
       power-up contents of every memory
     - fixed
   * - 25
     - After an injected reorder (6, 5, 7) or duplicate (5, 5, 6) the next,
       unflagged packet could be reported as an order fault, depending on
       which number the order check writes back.
     - medium
     - None needed. The specification already writes back S + 1 only for an
       arrival at or ahead of the expectation, and keeps E for an old one,
       so the unflagged packet is in order in both cases.
     - ``test=inject`` with an injected reorder and duplicate followed by an
       unflagged packet of the same stream
     - already handled
   * - 26
     - A reset of one domain changes its handshake toggle at once. A core
       reset could make the AXI slave see a completion for a write that was
       never done, and the path from the core's answer register entered the
       slave without a synchronizer.
     - high
     - The AXI slave reads the answer toggle and busy flag only through
       two-flop synchronizers in its own domain, and its state machine acts
       on those copies alone. The request register was already cleared only
       by the AXI reset's copy in the core domain.
     - ``test=reset_axi`` and ``test=reset_core`` with an access pending at
       both toggle parities
     - fixed

Review of the scan order change
-------------------------------

After the RTL freeze the top's scan order was changed so that the partitions'
``scan_in`` pins have the same source in the RTL and in the stitched netlist
(the top's equivalence checks could not prove them otherwise). The change was
read against the requirements and the plan before the top was rebuilt from
it, by a reading that had no part in the change. It found these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 27
     - Each ``scan_out[k]`` is now driven by the last flop of the top's
       segment, 1,191 to 3,086 um from the ``scan_out`` pins in the placed
       top, where partition 3's pins were 569 to 581 um away. In functional
       mode ``scan_out`` keeps a 5 ns output budget, and after placement
       ``scan_out[1]`` had +0.623 ns against +1.745 ns before.
     - medium
     - The pins stay where the floorplan puts them. The flow buffers the
       wire, and sign-off and flat timing judge the paths after routing.
     - ``slack`` in the top's sign-off and ``make flat-timing``, func, slow
     - open
   * - 28
     - The interface specification said that ``scan_out[k]`` repeats
       ``scan_in[k]`` five shift cycles later in the RTL, where it is now four.
     - medium
     - The specification gives four shift cycles, one flop in each
       partition, and the bench expects at least four.
     - ``test=stats`` (scan task, latency 4 on every chain)
     - fixed
   * - 29
     - The integration notes gave the old order.
     - medium
     - They give the new order, and that only chain 0 changes clock, from
       ``clk`` to ``aclk`` at its end, through a lockup latch.
     - Reading
     - fixed
   * - 30
     - The README and the pending list described the frozen design and
       blamed the RTL's scan stand-in for the open equivalence rows.
     - medium
     - The README records the change after freeze with its reason, and the
       pending rows are read again against the top's next sign-off.
     - The top's sign-off after the rebuild
     - fixed
   * - 31
     - The partition's last sign-off ran its bench, coverage and mutants on
       the top RTL and bench before the change, and the top's ``levels``
       check asks for a pass on the same RTL.
     - medium
     - The partition's sign-off is run again before the top's.
     - ``signoff run`` of ``port_engine``, then ``levels`` at the top
     - fixed
   * - 32
     - ``[[inserted]]`` still named ``scan_in``, which the change no longer
       rewires, so a swap of two ``scan_in`` bits into the partition would
       go unseen by the equivalence checks.
     - low
     - Only ``scan_out`` is listed.
     - ``equiv`` and ``rtl`` in the top's sign-off
     - fixed
   * - 33
     - The stitch picks each chain's last flop by place alone, and that flop
       now drives a chip pin. A synchronizer's first stage could end a chain
       after another placement.
     - low
     - The stitch swaps a first stage away from a chain's end, and stops if
       it cannot.
     - ``crossings`` in the top's sign-off
     - fixed
   * - 34
     - The top trace of the shift check had no failing case. A loop in the
       top segment made it run without end, and a chain without a top
       segment passed.
     - low
     - The trace keeps a visited set, fails a chain with no top flop or a
       top flop on no chain, and each step has a time limit.
     - ``make scan-shift-test``: partitions out of order, a looped top flop,
       a segment left out, a time-out
     - fixed
   * - 35
     - Nothing held the rule of a lockup latch wherever a chain changes
       clock, since the zero-delay simulations raise both clocks together.
     - low
     - The trace compares the clocks of neighbouring scan cells and fails
       a change with no lockup latch between them.
     - ``make scan-shift-test`` with ``scan_lockup_0`` removed
     - fixed

Surviving mutants at the top
----------------------------

Two mutants of the top's sign-off survive a bench that was extended for the
other two (an AXI access at a core reset now has the response timing of the
interface specification, checked in every run). Each of the two changes no
port and no register that any later cycle reads, for the reasons below. The
reasons were reached by reading the RTL and by comparing every lane word of
three runs with the true RTL's. No proof tool was run on them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 36
     - The in-flight table's read enable stays high during writes
       (``sram_1024x64``, ``enable & ~write`` with ``~write`` at 1), and the
       macro's model passes the written word to ``A_DOUT``.
     - none
     - None needed. ``pe_inflight`` loads the read data every cycle but uses
       it only with ``decide_valid``, which is set exactly two cycles after a
       retire or walker grant. The grants are one-hot, so the access in
       between is that read, and after a write cycle ``decide_valid`` is
       low.
     - The mutants check (survivor)
     - equivalent
   * - 37
     - ``pe_gen`` leaves ``emit_have_low`` at 1 after a word whose first slot
       carries a payload byte and whose second none (``pe_gen.sv`` line
       815).
     - none
     - None needed. That branch runs only for a word that is not the
       packet's last, which happens only when a disconnect rule's PARAM lies
       past the end marker. No payload character of the packet follows, and
       every load of the emit stage and every rewind at a disconnect clears
       the flag before it is read again.
     - ``test=inject`` with a disconnect past the end marker, which reaches
       the branch and checks every payload byte and the DISC after the end
       marker; the mutants check (survivor)
     - equivalent

Surviving mutants of the partition
----------------------------------

The partition's mutants check (default draw) left six survivors with the top's bench alone. One
of them shows at the partition's pins and is now caught. The other five change no pin of the
partition, for the reasons in rows 39 to 43, which come from reading the RTL. Four of them are
resets never read before a write or a read enable during writes, and stand as equivalent. Row 42
is a wrong clock edge whose early value is never read, and stays a survivor. Each of the six
was also run through all twelve runs of the top's bench with the lane trace on, and the lane
words of all four ports and every printed line matched the true RTL's. The directed runs use
stream 54 of port 0 only at GAP 0, so the deadline gate of row 42 may never open in them. A copy
of the ``test=workload`` run with that stream also at GAP 40 gave the same lane words with the
mutant as with the true RTL. The check's own proof did not show any of the five equivalent.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 38
     - The STREAM_HI write condition stuck at 1 for ``table_write_data`` (``pe_regs.sv`` line
       208) loads the table write data again in every cycle. A STREAM_HI write then stores the
       ``cfg_wdata`` of the cycle after its request. The top holds ``cfg_wdata`` until the port
       answers, so the top's bench cannot see it.
     - low
     - The partition's own bench (``port_engine_tb``) drives ``port_engine`` alone. The shared
       fields carry other values in every cycle without a request, which the interface
       specification allows (section Partition pins), and every table word written is read
       back whole. An extra bench is not counted at a release, where this mutant would again
       survive.
     - ``port_engine_tb`` with ``+seed=1`` and ``+seed=2``, extra bench of the partition's
       sign-off
     - fixed
   * - 39
     - ``u_inflight.entry_word_tag`` is never reset (``pe_inflight.sv`` line 310).
     - none
     - None needed. It is read at lines 137, 198 and 330, and each read is qualified by
       ``entry_pending`` (line 137 directly, lines 198 and 330 through ``grant_entry``, line
       155). ``entry_pending`` is reset (line 317) and is set only at line 334, in the same
       branch that writes ``entry_word_tag`` (line 335). A tag left over from before a reset is
       therefore never used.
     - The mutants check (survivor)
     - equivalent
   * - 40
     - ``u_inflight.decide_valid`` is never reset (``pe_inflight.sv`` line 219).
     - none
     - None needed. It has no enable and loads ``data_valid`` at every edge (line 249), and
       ``data_valid`` is held at 0 in reset (line 225). The in-flight table runs on the
       ungated ``clk``, and the partition's reset synchronizer (``reset_sync.sv`` lines 12 to
       20) keeps the reset low for at least two rising edges, so ``decide_valid`` is 0 before
       the reset ends. Before the first edge in reset, its loads (lines 136 to 138, 269 to 272
       and 285) reach only flops held in reset.
     - The mutants check (survivor)
     - equivalent
   * - 41
     - The in-flight table's read enable stays high during writes (``sram_1024x64.sv`` line 17,
       ``~write`` at 1), and the macro model passes the written word to ``A_DOUT``.
     - none
     - None needed, for the reason given in row 36. ``decide_word`` (line 253) is used only
       while ``decide_valid`` is high, two cycles after a retire or walker grant. The grants
       are one-hot (lines 153 to 157), so the access in between is that read.
     - The mutants check (survivor)
     - equivalent
   * - 42
     - The clock of the deadline gate of stream 54 is inverted (``clock_gate.sv`` line 9 at
       ``u_sched.g_deadline[54].u_gate``), so ``deadline_q`` of stream 54 loads at the falling
       edge in the middle of the arming cycle instead of at the rising edge that ends it.
     - none
     - None found. A wrong clock edge is a real fault, but this one shows at no pin in a
       zero-delay simulation. The gate enable (``arm`` and ``last_stream``) and
       ``deadline_value`` (``deadline_base`` and ``gap_cycles``, lines 41 to 43) come from
       ``clk`` flops and hold for the whole cycle, so the same value is loaded half a cycle
       early. ``deadline[54]`` is read only at line 80, and at the rising edge that ends the
       arming cycle lines 74 and 77 take priority for stream 54, so the early value is never
       read. A bench may not reach inside the partition, so no test of ours catches it.
     - The mutants check (survivor)
     - not caught
   * - 43
     - ``u_gen.emit_copy2`` is never reset (``pe_gen.sv`` line 765).
     - none
     - None needed. It is read at lines 607, 633 and 720, qualified by ``emit_has_record`` or
       ``emit_valid``. Both are reset (lines 767 and 771) and are set only in the
       ``emit_load`` branch (lines 787 and 801), which writes ``emit_copy2`` in all its arms
       (lines 794, 797 and 800).
     - The mutants check (survivor)
     - equivalent

Faults found after release 1.0
------------------------------

These were found in the released RTL and flow, and each fix went into a new layout of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 19 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 44
     - A disconnect rule with PARAM 0 fires on a packet that directly follows another packet's
       end marker. The emit stage put the packet's path byte in the free slot after the end
       marker and started it at character 1, past its disconnect place, so the lane carried
       its path and stream bytes and then the next packet whole, with no disconnect. The
       receiver counted real payload, length and order errors, and the stream's STATE
       write-back was never done.
     - high
     - A next packet whose disconnect is placed at character 0 is left out of the fill
       (``pe_gen.sv``, ``next_marker0``). The fill takes the duplicate's second copy, a
       released reorder packet and the staged packet through one mux, so the condition covers
       all three.
     - ``test=disconnect_zero`` (fails on the RTL before the fix with a spliced packet of stream
       2 and passes after it)
     - fixed
   * - 45
     - A core reset asserted between clock edges cleared the SRAM input flops (enable, write,
       address, data and the in-flight table's bit mask) at different times while the macro
       clock ran. A STATE write-back registered for the next edge could then land in stream 0's
       CONFIG word, or as a partly cleared word, and the in-flight table's valid-bit clear could
       become a whole-word write that resets a tag's generation. The route and statistics
       tables had the same race.
     - high
     - Every SRAM input flop takes a synchronous reset from ``mem_reset`` (plan, section
       Resets), so no macro input changes between rising edges.
     - ``make sram-edges``: ``test=reset_race`` (40 core resets between edges in traffic) and
       ``test=reset_core`` with a checker bound to all 14 SRAMs. It fails on the RTL before the
       fix and on a copy with the route table's input flops cleared asynchronously again
       (``make sram-edges-test``). Sign-off's bench refuses a bind into the design, so there
       ``test=reset_race`` checks only what survives the resets
     - fixed
   * - 46
     - The SRAM input flops computed their next access from logic that the core reset cleared
       asynchronously. With the reset reaching the write-back queue's control flops after its
       STATE words, the stream table's input flops took a write of 0 to a live stream's STATE
       word at the edge after the assertion, and the stream went on from sequence 0 after the
       reset. The in-flight table (a whole-word write at the sweep's address) and the route
       table (a write with a cleared index or word) had the same race.
     - high
     - Each level's ``core_reset`` holds the SRAM inputs from the second edge after the
       assertion (``mem_reset``) and clears every other flop only just after that edge
       (``logic_reset``). The raw reset drives only the lane handshakes, ``irq``, ``tc_valid``,
       the AXI domain's copy and the partitions' reset pins (plan, section Resets).
     - ``make sram-fanin``: no flop in the ``clk`` fan-in of the 14 SRAMs' inputs is cleared
       asynchronously by the core reset (2,352 flop cells). It fails on the RTL before the fix
       (2,302 of 2,376), on a copy with route check's logic on the raw reset and on one whose
       ``logic_reset`` is the raw reset (``make sram-fanin-test``). The bench cannot tell the
       last apart, and the top's sign-off draws it as a mutant that survives
     - fixed
   * - 47
     - The clock trunk rule and the trunk check started from the ``clk`` port alone and
       stopped at a partition's ``clk`` pin, so the top's branch to the partitions
       (``clk_partitions`` to ``clk_partition_u_port3``, about 5.9 mm of wire) got neither the
       rule nor a check, and the ``axi_aclk`` tree was not looked at.
     - medium
     - The rule (``groute.tcl``) and the check (``check_trunks.tcl``) start from every clock
       root and count a net as trunk when a clock gate or a partition's ``clk`` pin is reached
       from it. Each root's own net is trunk.
     - ``make check-trunks`` on each level's final database. The partition passes (signoff-8
       and signoff-9: 45 trunk nets from ``clk`` to all 146 clock gates). The top's 50 trunk
       nets from ``clk`` and ``axi_aclk`` reach all 68 clock gates and partition ``clk`` pins
       with the rule, but 12 Metal4 wires at 0.20 um, three where each
       ``clk_partition_u_port`` net meets its partition's pin, fail the width (signoff-9)
     - open
   * - 48
     - The repair and ECO rounds looked up a port named ``aclk`` for their set of clock nets.
       The top's port is ``axi_aclk``, so the AXI clock tree was left out of the
       ``set_dont_touch`` on clock nets and out of the ECO's skip of clock nets.
     - medium
     - ``reroute.tcl`` takes every input port whose net reaches a clock pin as a root.
     - The repair stage of the top in signoff-8 kept 1,175 clock nets from both roots and
       touched none
     - fixed
   * - 49
     - ``u_order.u_mem_reset.mem_rst_n`` stuck at 1 (mutant 15 of the partition) leaves the
       expected-sequence table's input flops without their reset.
     - none
     - None found. While the core reset is low, ``sweep_done`` and ``sweep_address`` are held
       at 0 (``pe_order.sv`` lines 129 to 136), so the flops keep loading the sweep's write of
       zero to address 0 (lines 155 to 159), which the sweep writes again as its first access
       after the release. No read is issued before ``sweep_done`` rises, so no output differs.
       Only the macro's pins differ during a reset, and no test at the pins can see them.
     - The mutants check (survivor)
     - not caught
   * - 50
     - ``u_stats.u_mem_reset.mem_rst_n`` held at 1 (mutant 22 of the top) leaves the statistics
       table's SRAM input flops without their reset.
     - none
     - None found. While the core reset is low, ``phase`` is held at 2 with ``clearing`` set and
       ``clear_address`` at 0 (``stats.sv`` lines 120 to 124), so the flops keep loading the
       clear's write of zero to counter 0 (line 234), which the clear writes again after the
       release. Only the macro's pins differ during a reset, as in row 49.
     - The mutants check (survivor; the top still catches 27 of 30)
     - not caught
   * - 51
     - The top's repair stage held its trunk nets only from its first detailed route. Its
       incremental global route took the trunk rule off ``clk_partitions_west6711``, a branch
       net to the partitions that no repair had touched, to ease congestion (GRT-0273), and the
       net was routed again with the signal nets.
     - medium
     - At the top, each repair round holds the trunk nets from before its incremental global
       route (``reroute.tcl``), and a round that touches more than 1,000 nets routes every
       signal net again from the guides.
     - Every repair and ECO round of the top in signoff-9 held all 50 trunk nets, and the
       global router took no rule off. ``make check-trunks`` on the final top finds every trunk
       net routed and with its rule
     - fixed
   * - 52
     - Mutants of the top drawn on the RTL with ``core_reset`` that its bench does not catch
       and that no earlier row covers: ``pe_gen``'s divide phase decode (mutant 94, port 1)
       clears the remainder while preparation is idle instead of at fetch, so a disconnect
       during a divide rebuilds a packet with the wrong corrupt position or truncation length;
       record 2 of ``pe_gen``'s write-back queue held as queued at a disconnect (mutant 95)
       abandons a packet that had nothing in the output register instead of sending it again
       with the same tag; ``pe_sched``'s re-arm condition at 1 for stream 28 (mutant 108) never
       picks that stream again after its first packet with a non-zero GAP.
     - medium
     - Two checks in the bench, from the interface specification's rules. ``test=workload``
       runs all 64 streams of ports 1 to 3 at a GAP of 400 cycles and requires every stream to
       start at least four times, each start 395 to 440 cycles after the last (Generation).
       ``test=disconnect`` ends with eight disconnects on port 1 while a packet is held for
       credit, with a corrupt and a truncate rule on every packet, and requires the whole
       budget on the lane, RETIRED to rise by 12 with no timeout, and ``PE_INFLIGHT`` at 0
       (Injection; Link start, disconnect and restart).
     - The mutants check at commit 9856f38 catches mutants 94, 95 and 108. The top catches 26
       of 30 and 19 of 20 in control logic
     - fixed
   * - 53
     - ``pe_inflight``'s age bit 4 at 0 (mutant 30 of the top, port 0) makes the walker miss a
       timeout at one visit and count it about 1,024 cycles later.
     - low
     - None. The count still falls within the interface specification's bound of
       ``PE_TIMEOUT`` plus 8,192 cycles, and the specification does not say when the walker
       visits a tag, so no test at the pins can fail it without a tighter rule there.
     - The mutants check (survivor)
     - not caught
   * - 54
     - ``core_reset``'s ``held_q`` stuck at 1 (a survivor of the partition's sign-off in
       signoff-10) lets the logic's reset follow the core reset's release even when that
       release comes before the logic's reset has asserted.
     - none
     - None needed within the top. ``held_q`` matters only for a core reset released before
       its third edge. The partition's ``rst_n`` is the top's synchronized core reset, low for
       at least two edges, and the partition's own synchronizer adds two more, so its core
       reset spans at least four edges and never takes that path (argued, not proved). A
       pulse that spans no edge, driven straight at the partition's pin, would show it, and
       neither bench can drive one.
     - The mutants check (survivor)
     - equivalent
