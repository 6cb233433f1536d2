Interface specification
=======================

Jackfruit-NTG has four SpaceFibre-style lane ports, an AXI4-Lite register port, time-code pins and
an interrupt. This note gives everything that can be seen at those pins and in the registers, so
that a testbench can be written from it alone. The partition `port_engine` pins are given too,
because the partitions are tested where they stand and the top's integration depends on them.

All figures are in cycles of `clk` (10 ns) unless stated. Multi-byte fields travel most
significant byte first.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 100 MHz (40 ns in scan shift)
   * - ``axi_aclk``
     - in
     - 1
     - AXI4-Lite clock, 50 MHz, phase aligned with ``clk``: every rising edge of ``axi_aclk`` falls on a rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion, release synchronized inside
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion, release synchronized inside
   * - ``laneN_tx_data``
     - out
     - 16
     - Transmit word of port N (N = 0 to 3): character 0 in bits 7:0, character 1 in bits 15:8
   * - ``laneN_tx_ctrl``
     - out
     - 2
     - Bit i set: character i is a control character
   * - ``laneN_tx_valid``
     - out
     - 1
     - A transmit word is offered
   * - ``laneN_tx_ready``
     - in
     - 1
     - The lane partner takes the word this cycle
   * - ``laneN_rx_data``
     - in
     - 16
     - Receive word of port N, same layout
   * - ``laneN_rx_ctrl``
     - in
     - 2
     - Control flags of the receive word
   * - ``laneN_rx_valid``
     - in
     - 1
     - A receive word is offered
   * - ``laneN_rx_ready``
     - out
     - 1
     - High whenever port engine N is out of reset, low in reset (see Resets)
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave: ``awaddr[15:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[15:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``. Clocked by ``axi_aclk``
   * - ``tc_tick``
     - in
     - 1
     - Time-code tick. A rising level (0 in one ``clk`` cycle, 1 in the next) starts a new time-code when the tick source is the pin
   * - ``tc_time``
     - out
     - 6
     - Value of the last time-code sent
   * - ``tc_valid``
     - out
     - 1
     - One-cycle pulse when a new time-code is sent, with ``tc_time`` already updated
   * - ``irq``
     - out
     - 1
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs
   * - ``test_mode``
     - in
     - 1
     - Test mode: clock gates open, reset synchronizers bypassed. Held at 0 in functional use

Lane words and characters
-------------------------

A lane word carries two characters. Character 0 (``data[7:0]``, ``ctrl[0]``) goes before character
1 (``data[15:8]``, ``ctrl[1]``). A character with its control flag clear is a data character. A
character with the flag set is a control character, coded as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Code
     - Name
     - Meaning
   * - 0x00
     - NULL
     - Filler. Ignored by the receiver and never counted for credit
   * - 0x01
     - FCT
     - Flow-control token: the sender can take 64 more counted characters
   * - 0x02
     - EOP
     - Normal end of packet
   * - 0x03
     - EEP
     - Error end of packet
   * - 0x04
     - DISC
     - Disconnect
   * - 0x40 to 0x7F
     - TIME
     - Time-code with the value ``code[5:0]``
   * - any other
     - 
     - Invalid. The receiver treats it as a link error

Counted characters are data characters, EOP and EEP. Only counted characters need credit. FCT,
TIME, DISC and NULL never need credit.

Handshake
~~~~~~~~~

A word moves in a cycle where valid and ready are both high. Once a sender raises valid it keeps
the word and valid until the word moves, with one exception: at a disconnect the port withdraws
the word that it offers (see Link start, disconnect and restart). A partner must take a withdrawn
word as the start of a disconnect. A sender fills a word whose second slot has nothing to carry
with NULL.

The port keeps ``laneN_rx_ready`` high at all times outside reset. It pushes back on the partner
only by withholding FCTs.

Flow control
~~~~~~~~~~~~

Each direction runs token credit in the manner of SpaceWire, with a larger grant: one FCT grants
64 counted characters, where SpaceWire grants eight (SpaceFibre, Parkes, McClements and Suess,
section "Lessons learnt from SpaceWire", item 3), and at most eight FCTs (512 characters) may be
outstanding.

- Transmit credit starts at zero, rises by 64 for each FCT received and falls by one for each
  counted character loaded into the transmit output register. A character is paid for when it is
  first offered, not when it moves.
- Received FCTs are taken one per cycle in arrival order. An FCT in a word on the receive pins in
  cycle 0 is taken in cycle 2, and a second FCT of the same word in cycle 3.
- An FCT that would take transmit credit above 512 is a credit error. It is dropped, sets
  ``ERR_STATUS`` bit 6 and starts a disconnect if the link is running.
- The receiver keeps G, the number of characters granted and not yet received. G rises by 64 for
  each FCT sent and falls by one for each counted character received. A counted character that
  arrives with G at zero is a credit error. The character is not passed to the checker and G
  stays at zero, but it still counts in RX_CHARS. With G at 1, the second counted character of a
  word is the one in error.
- The receiver sends an FCT while the link is running, ``LINK_EN`` is 1, G is at most 448 and its
  arrival queue has room for the headers that 64 more characters can carry, that is when
  ``queue_used + ceil((G + 64) / 9) <= 57``. Here ``queue_used`` counts the packets in the
  arrival queue and also those whose end has been received but which are still on their way into
  the queue, so an FCT can come up to 2 cycles later than the queue alone would allow. With an
  empty queue the receiver sends eight FCTs at link start.
- FCT, TIME and DISC take the next character slot, ahead of data and also inside a packet that is
  stalled for credit.
- A token on the receive pins in cycle 0 releases the first character held for credit onto the
  transmit pins by cycle 3 (the word is offered with valid high in cycle 3 at the latest).

Link start, disconnect and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset does not reach the partner, which may still hold credit that the port granted
before the reset, and may still count characters granted to it. Every release from reset
therefore begins with a disconnect, whatever ``LINK_EN`` holds: the first cycle after the port
engine leaves reset (5 cycles after ``rst_n`` rises) is cycle D of the table below, with DISC
on the transmit pins and the quiet that follows it. The partner clears its counts on the DISC,
so neither side carries credit across the reset.

The link then starts once the quiet has ended, the port's expected-sequence table has been
cleared (256 cycles after the port engine leaves reset) and ``PE_CTRL.LINK_EN`` is 1 (its reset
value). Link start means only that the receiver begins to send FCTs. The clear ends last, so the
first FCT is on the transmit pins 262 cycles after ``rst_n`` rises: 4 cycles until the port
engine leaves reset, 256 for the clear, and 2 through the FCT request and the output register.
While the link is down the port offers no word and treats received characters as in the quiet
(below). An FCT that the partner sends after its own quiet, while the clear is still running,
is kept, as under the quiet rules.

A disconnect starts when one of these happens while the link is running:

- an injected disconnect rule fires,
- a DISC character is received,
- a link error is detected (an invalid control character, a counted character received with G at
  zero, or an FCT that would take transmit credit above 512),
- software clears ``PE_CTRL.LINK_EN``.

We count the disconnect from cycle D, the first cycle in which it shows on the transmit pins. For
an event on the receive pins in cycle e, D = e + 3. For a transmit credit error, D is the cycle
after the FCT is taken. For a write that clears ``LINK_EN``, D is the
cycle after ``cfg_ack``. An injected disconnect is timed under Injection rules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Transmit pins
   * - D
     - DISC in slot 0 and NULL in slot 1, with valid high, if the output register was free in cycle
       D - 1 (valid low or ready high). Otherwise valid is low and the stuck word is withdrawn
   * - D + 1 to D + 64
     - Valid low. The DISC word is offered in cycle D only, whether or not it moves
   * - D + 65
     - Earliest cycle with valid high again, if ``LINK_EN`` is 1

Words on the receive pins from cycle D - 1 to D + 62 fall in the quiet. Data, end markers,
time-codes, DISC and invalid control characters in them are dropped and raise no error.

- G is set to zero at the start of the quiet. Transmit credit is set to zero in cycle D - 1.
- Every FCT taken from cycle D - 1 onward whose word was on the receive pins before cycle D + 15
  is dropped, because the partner granted it before it saw the disconnect. These are the FCTs of
  the words from D - 3 to D + 14 and any FCT still waiting in the backlog. An FCT from a word at
  D + 15 or later is kept, so a partner that restarts first loses nothing.
- Dropped FCTs are not counted in FCT_RECEIVED. The exception is an FCT that would take transmit
  credit above 512, which is still a credit error and is counted.
- A packet that was being received is ended. It counts as a runt if its header was not whole,
  otherwise its completion carries the status bit CUT.
- A packet none of whose characters had been loaded into the output register is sent again after
  the quiet, with the same tag and in-flight entry. So are packets already prepared and a packet
  held for reorder.
- A packet with characters already loaded is abandoned, and so is the second copy of a
  duplicate. The abandoned entry is freed by the timeout scan.
- A header counts as sent whole when the word carrying header character 8 (the path byte being
  character 0) has moved. A withdrawn word does not count. Every STATE write-back whose header did
  not go out whole is dropped, and the next packet of that stream carries the cut packet's
  sequence number.
- A packet that took its number from a dropped write-back is abandoned even if it had loaded no
  character, and its entry times out too. A disconnect that is not injected and cuts a header in
  back-to-back traffic on one stream can therefore give two lost-packet timeouts. While the
  transmitter is stalled with the word carrying header character 8 (ready low, the word then
  withdrawn in cycle D), the generator has also prepared the stream's next packet from the cut
  packet's pending write-back, and that packet is abandoned too, for three.
- After the quiet the link starts again, as after reset, if ``LINK_EN`` is 1. Otherwise it stays
  down, with no word and no FCT, until ``LINK_EN`` is set.

A partner must clear its transmit credit and its own count of granted characters when it sees a
DISC, stop sending FCTs within 8 cycles of seeing it, stay quiet for at least 16 cycles after it
and accept FCTs at any time. The lane's delays in the two directions must add up to at most 6
cycles, so that every FCT that the partner granted before it saw the DISC is on the receive pins
before cycle D + 15.

Packet format
-------------

A packet on the transmit lane is a path byte, an 8-byte header, the payload and an end marker.
The router deletes the path byte, so the receiving port sees the header first.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Character
     - Field
     - Content
   * - 0
     - Path
     - Path byte of the stream (``STREAM.CONFIG.PATH``)
   * - 1
     - Stream
     - Global stream: source port in bits 7:6, stream number in bits 5:0
   * - 2
     - Flags and length
     - Bit 7: injected. Bit 6: 0, ignored on receive. Bits 5:0: payload length in bytes (0 to 63)
   * - 3, 4
     - Sequence
     - 16-bit sequence number of the stream
   * - 5, 6
     - Tag
     - Bits 15:14 generation, bits 13:10 zero (ignored on receive), bits 9:0 in-flight tag
   * - 7, 8
     - Seed
     - 16-bit payload seed
   * - 9 onward
     - Payload
     - ``length`` bytes
   * - last
     - End
     - EOP, or EEP when a truncate rule fired

The minimum packet has no payload: 10 characters (5 words) on transmit and 9 on receive. A 62-byte
packet is the header and 54 payload bytes, 64 characters with the path byte and EOP, so 32 words.

Characters are packed into words with no gap between packets: the first character of a packet
takes the slot after the end marker of the one before.

Payload
~~~~~~~

The payload comes from a 16-bit Galois LFSR with the feedback mask 0xB400:
``next(s) = (s >> 1) ^ (s[0] ? 16'hB400 : 16'h0000)``. It starts from ``s0 = seed``, or 0xFFFF
when the seed is zero. Payload bytes 2k and 2k+1 are bits 15:8 and 7:0 of ``next`` applied k+1
times to ``s0``.

Stream seeds, lengths and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet takes its sequence number, seed and sent count from the most recent STATE write-back of
its stream that is still pending, and reads STATE from the stream table only when none is
pending. When the header has gone out whole, the generator writes back STATE with the sequence
number plus one, ``next(seed)`` as the new seed, and the sent count plus one. ``next`` is applied
literally, so a seed of 0 stays 0 (its payload still starts from 0xFFFF). A write-back dropped by
a register write of STATE or by a disconnect is never used. The payload length is
``CONFIG.LENGTH``, or bits 5:0 of the packet's seed when ``CONFIG.LENGTH_RANDOM`` is set.

Generation
----------

Each port engine sends from its own 64 streams. The scheduler visits the enabled streams in round
robin and picks a stream only when at least GAP cycles have passed since it picked that stream's
previous packet, with GAP taken from the previous packet's CONFIG. A packet also needs a free
in-flight tag. Tags are handed out in the order of a walker that visits every tag in turn, and
the next free tag that it finds is reserved for the next packet that starts. With ``PE_CTRL.BUDGET_EN`` set, a packet starts
only while ``PE_BUDGET`` is not zero, and each start lowers it by one. Duplicate copies and
released reorder packets do not lower it again.

After a core reset the in-flight table is cleared one entry per cycle, so the first packet
starts about 1,032 cycles after the port engine leaves reset. One stream alone at GAP 0 sends a
header-only packet every 5.0 cycles and a 62-byte packet every 32.0 cycles.

Injection rules
~~~~~~~~~~~~~~~

Each port engine has ``NUM_RULES`` injection rules (8 in this design). Every rule is tested once
at the start of every packet. A rule matches a packet when the enabled bits of its stream mask
agree with the packet's stream number, and then fires by its mode:

- every Nth: the rule counts matches and fires on the match that brings the count to N (N = 0
  acts as 1), then counts again from zero;
- probability: the port's rule LFSR (the payload's ``next`` with mask 0xB400, reset to 0xFFFF) is
  stepped once per packet, and the rule fires when the stepped value is below the threshold.

Mode 3 is off. When several rules fire, the lowest-numbered one acts and every one of them counts a
firing. Actions 0, 6 and 7 do nothing and set no injected flag, and a higher-numbered rule that
fires with them still does not act. Actions 1 to 5 are recorded in the in-flight entry and set the
header's injected flag on the affected packets, also where they have no effect. ``RULE_FIRED``
wraps at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Action
     - Effect
   * - 0, 6, 7
     - none
     - The rule only counts
   * - 1
     - corrupt
     - Payload byte ``PARAM mod length`` is inverted. No effect on a packet without payload
   * - 2
     - truncate
     - The packet ends with EEP after ``PARAM mod (length + 1)`` payload bytes
   * - 3
     - duplicate
     - The packet is sent twice, with the same header. The second copy starts in the slot after the first copy's end marker. STATE is written back once, and the entry retires on the second completion
   * - 4
     - reorder
     - The packet is held and sent after the next packet that the port generates (see below)
   * - 5
     - disconnect
     - A disconnect is placed at character ``min(PARAM, E + 1)`` of the packet, where E is the index of its end marker and the path byte is character 0. A disconnect placed at character 0 abandons its packet: nothing of it is sent, its entry times out as injected, and the stream's next packet carries its sequence number

A reorder packet enters the hold only after every earlier packet of its stream has sent its header
whole. Its STATE write-back and its in-flight entry are written when it is held, so its entry ages
from then on. It waits for the next packet for as long as it takes. The packet that releases it
gets the injected flag, and action 4 in its entry if it has no action of its own. A reorder that
fires while a packet waits in the hold for its releasing packet is sent in order, with the flag.
The hold is free again once the held packet starts, right after its releasing packet, and a
reorder that fires before then is sent in order, with the flag.

An injected disconnect fires when its place reaches the head of the transmitter's queue, without
waiting for the words before it to move, so a word that has not moved by cycle D - 1 is
withdrawn. With ready high the
characters before the place go out and the DISC word follows at once. The next packet of the same
stream waits until the cut packet's STATE write-back is done or dropped.

Checking
--------

Each port engine checks every packet that it receives.

- A packet that ends (EOP, EEP or disconnect) before its 8 header bytes are whole is a runt. An
  end marker right after an end marker is a runt as well. A runt is counted and checked no
  further.
- Otherwise every payload byte is compared with the LFSR sequence of the header's seed, also bytes
  beyond the header's length. The number of payload bytes is compared with the header's length,
  counting up to 64, and the end marker with EOP. The status has the bits PAYLOAD (a byte
  differs), LENGTH (the count differs), EEP and CUT (ended by disconnect). A cut packet has CUT,
  LENGTH when its count differs, PAYLOAD when a byte differed, and never EEP.
- The order check reads the expected sequence number E of the global stream. An arrival S = E is
  in order, and E becomes S + 1. S ahead of E (``S - E`` modulo 2^16 below 32768) is a gap, and E
  becomes S + 1. Any other S is old, and E stays. An arrival with the injected flag moves E in the
  same way and counts its gap or old result as injected, not as an error. Back-to-back arrivals of
  one stream see the result of the one before. After a core reset the table holds no expectation for
  any stream: the first arrival of a stream is then in order whatever its S, and E becomes S + 1.
  This keeps both power-up contents and sequence numbers from before the reset out of the check.
- The route check at the top looks up the global stream in the expected-route table. The arrival
  is a route error when the table's bit for the receiving port is clear and ``CTRL.ROUTE_EN`` is 1
  when the table read returns (about 5 cycles after ``route_valid``).
- A completion goes back to the source port (header bits 7:6 of the stream byte), with tag,
  generation, stream number, sequence number and status. It leaves on ``cpl_out`` 4 cycles after
  its packet leaves the arrival queue. The queue hands out at most one arrival every 2 cycles on
  average.
- The arrival queue cannot overflow while the partner respects credit. If it would, the packet is
  dropped and counted as a runt.

Retire and timeout
~~~~~~~~~~~~~~~~~~

The source port reads the in-flight entry of the completion's tag. The entry retires only when it
is valid and its generation, stream and sequence number all match. A duplicated packet's entry
retires on its second matching completion. Any other completion is stale. The generation of a tag
rises by one, modulo 4, each time the tag is allocated.

A core reset clears only the valid bit of each entry, so every tag keeps its generation. The
tag's first allocation after the reset takes its old generation plus one, and every completion
from before the reset is stale.

The timeout scan visits every tag in turn. It frees a valid entry whose age (16 bits, counted from
the entry write) exceeds ``PE_TIMEOUT`` when it visits it, within ``PE_TIMEOUT + 8192`` cycles of
the entry write, and counts it as a timeout, or as an injected timeout when a rule acted on it.
The bound holds for ``PE_TIMEOUT`` from 256 to 49151. The register takes any 16-bit value, and
software must keep it in that range.

A completion that arrives while the scan frees its entry has exactly one outcome: either it
retires the entry, or the entry counts as a timeout and the completion as stale. A tag is never
freed twice and never given to two packets.

Time-codes
----------

One port engine, the time master (``TC_CTRL.MASTER``), sends time-codes. On each tick the time
value rises by one modulo 64, and ``tc_time``, ``tc_valid`` and the master's ``tc_send`` show it
in the same cycle. The master offers the code on its transmit pins 3 cycles after ``tc_send`` (``tc_valid`` at the
top), or later while the link is down or its output register is not free. The router forwards
each new code once to every other port. The time value and ``tc_time`` are 0 after a core reset,
so the first code is 1.

With ``TC_CTRL.SOURCE`` at 0 the internal timer ticks every ``max(TC_PERIOD, 64)`` cycles. It is
held at 0 while ``EN`` is 0 or ``SOURCE`` is 1. With ``SOURCE`` at 1 a rising level on
``tc_tick`` is the tick, and ``tc_valid`` comes 2 cycles after the first cycle with ``tc_tick``
at 1. A tick while ``TC_CTRL.EN`` is 0 is ignored. A code that the transmitter still owes survives a
quiet and goes out after the restart. A new ``tc_send`` replaces a code still owed.

A receiver reports one time-code a cycle, in order. A code on its receive pins in cycle c reaches
the checker (``tc_recv``) in cycle c + 3, or in c + 4 when an earlier code takes c + 3, and is
dropped when c + 4 is taken too. Every port other than the master must receive each code exactly once, with
``tc_recv`` at most ``TC_BOUND`` cycles after the ``tc_valid`` cycle. The master must never
receive one. These raise the port's time-code error:

- a code not received in time, and again its late arrival (two errors),
- a wrong value (one error, and the code is still owed),
- any code received while none is owed, which includes every code on the master.

A port gets at most one time-code error per cycle. The owed state is kept when ``MASTER``
changes, so software must change ``MASTER`` only while ``EN`` is 0.

Registers
---------

The AXI4-Lite port decodes 16 bits of byte address and ignores address bits 1:0 and ``AxPROT``.
Every register is 32 bits wide and only whole words are written: a write with ``wstrb`` other
than 0xF changes nothing and answers SLVERR. Reads ignore ``wstrb``. An unmapped address answers
DECERR ahead of any other check, then a partial write answers SLVERR, then an access to core
registers during a core reset answers SLVERR (see Resets). Bits outside a register's fields read 0
and ignore writes, except in ROUTE_DATA. ``s_axi_awready`` and
``s_axi_wready`` rise together, once both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high. Writes
to read-only registers are ignored and answer OKAY.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Block
   * - 0x0000 to 0x00FF
     - Top registers
   * - 0x1000 + 0x1000 x p
     - Registers of port engine p (p = 0 to 3), 0x000 to 0xFFF
   * - any other
     - DECERR on reads and writes; reads return 0

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E544701
     - Block identifier and version
   * - 0x04
     - CTRL
     - RW
     - 0
     - Bit 0 ROUTE_EN: route check on
   * - 0x08
     - TC_CTRL
     - RW
     - 0
     - Bits 1:0 MASTER, bit 2 EN, bit 3 SOURCE (0 internal timer, 1 ``tc_tick``)
   * - 0x0C
     - TC_PERIOD
     - RW
     - 0x2710
     - Bits 23:0, timer period in cycles. Values below 64 act as 64
   * - 0x10
     - TC_BOUND
     - RW
     - 0x100
     - Bits 15:0, cycles within which each code must return
   * - 0x14
     - IRQ_STATUS
     - see fields
     - 0
     - Bits 3:0: port p interrupt (RO, the port's own status). Bits 7:4: route error on port p (W1C). Bits 11:8: time-code error on port p (W1C)
   * - 0x18
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 11:0, one for each IRQ_STATUS bit. ``irq = |(IRQ_STATUS & IRQ_ENABLE)``, registered
   * - 0x20
     - ROUTE_INDEX
     - RW
     - 0
     - Bits 7:0, global stream
   * - 0x24
     - ROUTE_DATA
     - RW
     - table
     - The expected-route entry at ROUTE_INDEX. Bits 3:0: port p may receive this stream. Bits 31:4 are stored only
   * - 0x30
     - STAT_INDEX
     - RW
     - 0
     - Bits 7:0, counter index: 64 x port + counter
   * - 0x34
     - STAT_LO
     - RO
     - 
     - Reading it takes the count of the counter at STAT_INDEX, returns bits 31:0 and holds bits 63:32. A write does nothing
   * - 0x38
     - STAT_HI
     - RO
     - 
     - Bits 63:32 held by the last STAT_LO read
   * - 0x3C
     - STAT_CLEAR
     - WO, reads 0
     - 
     - Writing a counter index sets that counter to zero

Other offsets up to 0xFF read 0, ignore writes and answer OKAY. The ``irq`` pin follows a port
engine's ``irq`` 2 cycles later.

The expected-route table and the statistics SRAM have no reset. The statistics counters are
cleared by a sweep in about the first 512 cycles after the core reset is released, and accesses
to them wait for it. The route table holds what software wrote.

Port engine registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - PE_CTRL
     - RW
     - 0x4
     - Bit 0 GEN_EN (generation on), bit 1 BUDGET_EN, bit 2 LINK_EN
   * - 0x004
     - PE_STATUS
     - RO
     - 
     - Bit 0 link running (not quiet), bit 1 clear sweep done, bits 13:4 transmit credit, bits 25:16 G
   * - 0x008
     - PE_BUDGET
     - RW
     - 0
     - Bits 31:0, packets still allowed while BUDGET_EN is set
   * - 0x00C
     - PE_TIMEOUT
     - RW
     - 0x4000
     - Bits 15:0, in-flight timeout in cycles. Taken as written, and software keeps it from 256 to 49151
   * - 0x010
     - PE_INFLIGHT
     - RO
     - 
     - Bits 10:0, entries in flight
   * - 0x014
     - ERR_STATUS
     - W1C
     - 0
     - Bit 0 payload, bit 1 length, bit 2 order (gap or old), bit 3 runt, bit 4 timeout, bit 5 stale, bit 6 link error or transmit credit error, bit 7 DISC received. Bits 0, 1, 2 and 4 are not set by packets with the injected flag or entries with a rule action. Every runt sets bit 3 and every stale completion sets bit 5
   * - 0x018
     - ERR_ENABLE
     - RW
     - 0
     - One bit for each ERR_STATUS bit. The port interrupt is ``|(ERR_STATUS & ERR_ENABLE)``, registered, so it follows ERR_STATUS one cycle later
   * - 0x020
     - STREAM_EN_LO
     - RW
     - 0
     - Enable of streams 31 to 0
   * - 0x024
     - STREAM_EN_HI
     - RW
     - 0
     - Enable of streams 63 to 32
   * - 0x030
     - STREAM_ADDR
     - RW
     - 0
     - Bits 7:0, stream table word: 4 x stream + word
   * - 0x034
     - STREAM_LO
     - RW
     - 
     - Write: bits 31:0 of the next table write. Read: reads the table word at STREAM_ADDR, returns bits 31:0 and holds bits 63:32
   * - 0x038
     - STREAM_HI
     - RW
     - 
     - Write: writes {this value, STREAM_LO} to the table word at STREAM_ADDR. Read: bits 63:32 held by the last STREAM_LO read
   * - 0x040 + 0x10 x r
     - RULE_MATCH(r)
     - RW
     - 0
     - Bits 5:0 stream value, bits 11:6 stream mask (a set bit must agree), bits 13:12 mode (0 off, 1 every Nth, 2 probability, 3 off), bits 15:14 read 0, bits 31:16 N (0 acts as 1) or threshold
   * - 0x044 + 0x10 x r
     - RULE_ACTION(r)
     - RW
     - 0
     - Bits 2:0 action, bits 15:8 PARAM. Bits 7:3 and 31:16 read 0
   * - 0x048 + 0x10 x r
     - RULE_FIRED(r)
     - RO
     - 0
     - Bits 31:0, firings of rule r, wrapping. A write of RULE_MATCH(r) clears it and the Nth count
   * - 0x04C + 0x10 x r
     - 
     - 
     - 
     - Reserved, reads 0

Offsets from 0x040 + 0x10 x ``NUM_RULES`` (0x0C0, so rules 8 and above) and all others not listed
read 0 and ignore writes.

Stream table
~~~~~~~~~~~~

Each stream has four 64-bit words in the 256x64 stream table, at word address 4 x stream + word.
The table has no reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Name
     - Fields
   * - 0
     - CONFIG
     - Bits 7:0 PATH, bits 13:8 LENGTH, bit 14 LENGTH_RANDOM, bits 25:16 GAP (cycles), the rest stored only
   * - 1
     - STATE
     - Bits 15:0 next sequence number, bits 31:16 seed, bits 63:32 packets sent
   * - 2, 3
     - 
     - Stored only

Statistics counters
~~~~~~~~~~~~~~~~~~~

Each port has 64 counters of 64 bits, at index 64 x port + counter. Counters 24 to 63 never count.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Counter
     - Name
     - Counts
   * - 0
     - TX_PACKETS
     - Packets whose end marker moved
   * - 1
     - TX_CHARS
     - Counted characters in words that moved
   * - 2
     - RX_PACKETS
     - Packets received with a whole header
   * - 3
     - RX_CHARS
     - Counted characters received outside quiet, also one in credit error
   * - 4
     - RX_PAYLOAD
     - Packets with the PAYLOAD status and no injected flag
   * - 5
     - RX_LENGTH
     - Packets with the LENGTH status and no injected flag
   * - 6
     - RX_EEP
     - Packets ended by EEP and no injected flag
   * - 7
     - RX_RUNT
     - Runts. Two runts that end in one word count once
   * - 8
     - ORDER_GAP
     - Arrivals ahead of the expected number, not injected
   * - 9
     - ORDER_OLD
     - Arrivals behind the expected number, not injected
   * - 10
     - RX_INJECTED
     - Arrivals with the injected flag
   * - 11
     - RETIRED
     - Entries retired
   * - 12
     - STALE
     - Stale completions
   * - 13
     - TIMEOUT
     - Entries freed by timeout with no rule action (lost packets)
   * - 14
     - TIMEOUT_INJECTED
     - Entries freed by timeout after a rule acted on them
   * - 15
     - RULES_FIRED
     - Packets on which at least one rule fired
   * - 16
     - FCT_SENT
     - FCTs in words that moved
   * - 17
     - FCT_RECEIVED
     - FCTs taken, also one dropped for a credit error. FCTs dropped at a disconnect do not count
   * - 18
     - DISCONNECTS
     - Disconnects started, the one at each release from reset included, so the counter reads 1
       once a core reset has ended
   * - 19
     - TC_SENT
     - Time-codes in words that moved
   * - 20
     - TC_RECEIVED
     - Time-codes reported on ``tc_recv``
   * - 21
     - ROUTE_ERRORS
     - Route errors on this port
   * - 22
     - TC_ERRORS
     - Time-code errors on this port
   * - 23
     - CREDIT_STALL
     - Cycles in which the link runs, the next character needs credit, transmit credit is zero and no FCT is taken. ``lane_tx_ready`` plays no part

A STAT_LO read or a STAT_CLEAR write takes effect in a take cycle that lies between the request
and its response. A read returns every event on the ``stat_`` pins at least 2 cycles before the
take cycle and every route or time-code error up to it, and a polled counter never decreases. A
clear sets the counter to zero in its take cycle and drops every event that a read in that cycle
would have returned.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AXI read and write pending together
     - One access at a time, and a pending read and a pending write alternate. Each completes whole
   * - Register write of a stream's STATE word while a packet of that stream is being built
     - The register write stands. Every pending write-back of that stream is dropped, and the stream's next packet uses the written sequence number and seed
   * - Register write of CONFIG while the stream is active
     - Takes effect from the next packet of the stream whose table read comes after the write. A new GAP acts one packet later, because the gap before a packet uses the previous packet's CONFIG
   * - Register read of the stream table against the generator
     - The read returns the word as it is after every write-back already done. Order against a write-back still in flight is free
   * - Completion against the timeout scan on one entry
     - Exactly one outcome (see Retire and timeout)
   * - Completion during the in-flight clear after a core reset
     - Waits in the completion queue until the clear is done, then counts as stale
   * - Two completions for one tag back to back (duplicate)
     - The first lowers the copy count, the second retires, and a third is stale
   * - Arrivals of one stream back to back
     - Each sees the expected number as left by the one before
   * - Route lookups against ROUTE_DATA access
     - Route lookups go first. A register access waits for a cycle in which the route queues of all four ports are empty, with no bound on the wait. A port whose route credits are used up holds its arrival queue and so withholds FCTs
   * - STAT_LO read or STAT_CLEAR against events and the sweep
     - As given under Statistics counters, whatever the sweep is doing
   * - Time-code tick while a previous code is still owed
     - The new code is sent, and the old one is owed no longer. A port that still owes it raises its time-code error. A code past TC_BOUND is owed no longer and raises no second error
   * - Rules that fire together
     - The lowest-numbered acts and all count
   * - RULE_MATCH(r) write in the cycle that rule r is tested
     - The write stands and clears RULE_FIRED(r) and the match count. The test uses the old settings, and its firing is not counted
   * - PE_BUDGET write in the cycle of a packet start
     - The written value stands, and the start does not lower it
   * - W1C write of ERR_STATUS or IRQ_STATUS in the cycle of a new event on that bit
     - The bit stays set
   * - FCT taken in the cycle that transmit credit is zeroed by a disconnect (D - 1) or in cycle D
     - The FCT is dropped and not counted, unless it would take transmit credit above 512, which is a credit error and counts (see Link start, disconnect and restart)

Resets
------

``rst_n`` resets the core: the four port engines, ``top_regs``, the crossbar, route check,
statistics, time-code and interrupt logic. ``axi_aresetn`` resets only the AXI4-Lite slave. Each is
asserted asynchronously and released two ``clk`` (or ``axi_aclk``) cycles after its pin rises.
Each port engine registers the released core reset in two more flops, so it leaves reset 2
cycles after the top's own logic, 4 cycles after ``rst_n`` rises. Every ``laneN_rx_ready`` rises
one cycle after that, 3 cycles after the top's release. Link start, the clears of the port
engine's tables and its first packet are counted from the port engine's own release. A low
pulse of ``rst_n`` that spans no rising edge of ``clk`` still resets the core, and the top's
logic then leaves reset one cycle later.

- While the core is in reset, every ``laneN_rx_ready`` is low, every ``laneN_tx_valid`` is low,
  ``irq`` and ``tc_valid`` are low, and AXI accesses that reach core registers end with SLVERR
  (reads return 0). Their timing is given after this list.
- A core access in progress when the core reset asserts is abandoned whole and ends with SLVERR:
  a write is done entirely or not at all. A request left over from before a core reset is never
  executed after it.
- While only the AXI domain is in reset, traffic and checking go on. A core access already in
  progress completes once, and one launched as the AXI reset asserts is dropped whole. After the
  reset the slave holds ``s_axi_awready`` and ``s_axi_arready`` low until the core side has
  finished any access that was in progress, then serves accesses again.
- An access in the first cycle after either reset is released is served normally (after the core
  reset, accesses to the statistics wait for the clear sweep). ``top_regs`` takes at least 5
  cycles after its release to issue its first ``cfg_req``, so the port engines are out of reset
  by then.
- After a core reset, tables with no reset hold their old contents except the expected-sequence
  table (cleared in 256 cycles), the statistics (cleared in about 512 cycles) and the in-flight
  table (cleared in 1,024 cycles). In-flight tags are all free and keep their generations (see
  Retire and timeout).
- The stream table is the only table that software loads, and it also has no reset. Every
  ``STREAM_EN`` bit is 0 after a core reset. Software loads CONFIG and STATE at power-up, and
  need not load them again after a later core reset: each stream then goes on from the sequence
  number in its STATE word, and packets of the stream still in the router at the reset check
  clean, because the receiver takes the first arrival of each stream after the reset as in order
  (see Checking).

The AXI slave sees a core reset through a two-flop synchronizer on ``axi_aclk``, at the second
``axi_aclk`` rising edge after ``rst_n`` falls and never sooner. Until then it passes accesses to
the core as usual, and the core, already in reset, drops them. From that edge until ``rst_n`` rises
it answers accesses to core registers itself, without waiting for the core. We number the
``axi_aclk`` rising edges from the first after ``rst_n`` falls (edge 1). A handshake completes at
the edge that samples valid and ready high (for a write, the address and data handshakes complete
together), and a response comes at the edge from which BVALID or RVALID is high.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Address handshake
     - Response
   * - At edge 2 or later, with ``rst_n`` still low
     - SLVERR at the next edge
   * - At edge 1
     - SLVERR at edge 3
   * - Before edge 1, with no response before edge 2
     - At edge 4 at the latest

The handshake between the two domains needs ``rst_n`` low for at least 3 ``axi_aclk`` cycles and
core resets at least 4 ``axi_aclk`` cycles apart. Between two core resets ``rst_n`` must also stay
high for at least 5 ``clk`` cycles, or a table write in the first cycle after a port engine's
release can be done in part. A shorter pulse can let an access started just
after the release execute and still answer SLVERR. Resets closer together can reach an
``axi_aclk`` flop unsynchronized.

In scan shift (``test_mode`` and ``scan_en`` at 1) both clocks run at 25 MHz and the reset
synchronizers pass the pins straight through. ``test_mode`` is the test enable of every clock
gate. Until scan insertion each chain k is one flop in each partition, so ``scan_out[k]``
repeats ``scan_in[k]`` four shift cycles later, and every such flop resets to 0. After insertion
chain k runs from ``scan_in[k]`` through chain k of partitions 0 to 3 and then the top's own flops
to ``scan_out[k]``, about 4,000 flops.

Partition pins
--------------

Every `port_engine` output is driven by a flop, and every input goes first into a flop, except
the outputs ``lane_rx_ready`` and ``lane_tx_valid``, each a flop ANDed with the port engine's
synchronized core reset, and the inputs ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in`` and ``lane_tx_ready``.
``lane_tx_ready`` is used directly by the transmitter's output register, which decides in the
same cycle whether it holds its word or loads the next one. Its path lies within the lane budget
of 6.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the top's synchronized core reset. The port engine registers ``rst_n`` in two more flops (bypassed by ``test_mode``) and leaves reset 2 cycles after it rises. A ``cfg_req`` in those 2 cycles is lost. ``lane_rx_ready`` and ``lane_tx_valid`` drop as ``rst_n`` falls. The logic runs on until just after the second rising edge, so the other outputs can still pulse in the cycle after the fall
   * - ``port_id``
     - in
     - 2
     - Port number, tied at the top and registered at the pin
   * - ``lane_tx_*``, ``lane_rx_*``
     - 
     - 
     - As ``laneN_tx_*`` and ``laneN_rx_*``
   * - ``cfg_req``
     - in
     - 1
     - One-cycle register request, the only ``cfg_`` pin of its own for each port. At most one is outstanding
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 12, 32
     - Request fields, valid with ``cfg_req`` and shared by the four partitions. ``cfg_addr`` is the byte offset, with bits 1:0 zero from the top and ignored by the port
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle acknowledge, within 64 cycles of the request. The top has no timeout on it
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack``
   * - ``cpl_out_valid``, ``cpl_out_data``
     - out
     - 1, 40
     - Completion to the crossbar (format below)
   * - ``cpl_out_credit``
     - in
     - 4
     - Bit d pulses to return one credit for destination d, when the crossbar passes the entry on to ``cpl_in``. The port starts with 4 credits for each destination
   * - ``cpl_in_valid``, ``cpl_in_data``
     - in
     - 1, 40
     - Completion from the crossbar, bits 1:0 carry the receiving port
   * - ``cpl_in_credit``
     - out
     - 1
     - Pulses when the port frees one place of its 4-entry completion queue
   * - ``route_valid``, ``route_stream``
     - out
     - 1, 8
     - Route lookup request for an arrival's global stream, in the cycle of the arrival's ``cpl_out_valid``
   * - ``route_credit``
     - in
     - 1
     - Returns one route credit when the lookup is issued to the table. The port starts with 4
   * - ``stat_event``
     - out
     - 20
     - One-cycle increments of counters 0, 2, 4 to 20 and 23, in that order (bit 0 is counter 0). FCT_RECEIVED (bit 15) pulses 2 cycles after its FCT is taken
   * - ``stat_tx_chars``, ``stat_rx_chars``
     - out
     - 2, 2
     - Counted characters sent and received this cycle (0 to 2)
   * - ``tc_send``, ``tc_send_value``
     - in
     - 1, 6
     - Send this time-code (master only)
   * - ``tc_recv``, ``tc_recv_value``
     - out
     - 1, 6
     - A time-code was received outside quiet, 3 or 4 cycles after it was on the receive pins (see Time-codes)
   * - ``irq``
     - out
     - 1
     - Port interrupt, ``|(ERR_STATUS & ERR_ENABLE)``
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 
     - 1, 8, 8, 1
     - Scan, as at the top

Completion format (``cpl_out_data`` and ``cpl_in_data``):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - Destination port on ``cpl_out``, receiving port on ``cpl_in``
   * - 11:2
     - Tag
   * - 13:12
     - Generation
   * - 19:14
     - Stream number
   * - 35:20
     - Sequence number
   * - 39:36
     - Status: bit 36 PAYLOAD, 37 LENGTH, 38 EEP, 39 CUT

The head of the arrival queue leaves only when it holds both a completion credit for its
destination and a route credit. The crossbar gives each source 4 places in the queue of every
destination, keeps the order of each source and destination pair, and serves the sources of a
destination in round robin. A completion reaches ``cpl_in`` at least 3 cycles after
``cpl_out_valid``. A port may send a completion to itself.
