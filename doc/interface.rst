Interface
=========

The router ``wenchi_rtr`` joins four inter-cube links and two local ports. Every port moves one 128-bit flit per cycle in each direction, on four virtual channels (VCs) with credit flow control. This chapter gives what is seen at the pins, the packet and configuration formats, the status registers, and the outcome wherever two requests meet on one resource. Everything here is observable at the block's ports, so a testbench can be written from it alone.

Ports
-----

Each of the six ports has the same signals, under its own prefix. The port index is used in the destination table, the candidate masks and the status registers.

.. list-table::
   :header-rows: 1

   * - index
     - prefix
     - edge
     - role
   * - 0
     - ``link0_``
     - west, upper half
     - inter-cube link
   * - 1
     - ``link1_``
     - west, lower half
     - inter-cube link
   * - 2
     - ``link2_``
     - east, upper half
     - inter-cube link
   * - 3
     - ``link3_``
     - east, lower half
     - inter-cube link
   * - 4
     - ``host_``
     - south, west of centre
     - host ingress, carries configuration
   * - 5
     - ``mem_``
     - south, east of centre
     - memory controller

.. list-table:: Signals of one port (``P`` is the prefix)
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``P_rx_valid``
     - in
     - 1
     - a flit is offered to the router
   * - ``P_rx_vc``
     - in
     - 2
     - its VC
   * - ``P_rx_flit``
     - in
     - 128
     - the flit
   * - ``P_rx_ready``
     - out
     - 1
     - the router accepts flits on this port
   * - ``P_rx_credit_valid``
     - out
     - 1
     - one buffer slot of ``P_rx_credit_vc`` has been freed
   * - ``P_rx_credit_vc``
     - out
     - 2
     - VC of the freed slot
   * - ``P_rx_credit_congested``
     - out
     - 1
     - this router's congestion state, valid with the credit
   * - ``P_rx_release_valid``
     - out
     - 1
     - one packet of ``P_rx_release_flow`` is released
   * - ``P_rx_release_flow``
     - out
     - 7
     - flow ID of the released packet
   * - ``P_tx_valid``
     - out
     - 1
     - a flit is offered to the receiver
   * - ``P_tx_vc``
     - out
     - 2
     - its VC
   * - ``P_tx_flit``
     - out
     - 128
     - the flit
   * - ``P_tx_ready``
     - in
     - 1
     - the receiver accepts flits, and it may be low in any cycle
   * - ``P_tx_credit_valid``
     - in
     - 1
     - the receiver has freed one slot of ``P_tx_credit_vc``
   * - ``P_tx_credit_vc``
     - in
     - 2
     - VC of the freed slot
   * - ``P_tx_credit_congested``
     - in
     - 1
     - the receiver's congestion state, valid with the credit
   * - ``P_tx_release_valid``
     - in
     - 1
     - the receiver releases one packet of ``P_tx_release_flow``
   * - ``P_tx_release_flow``
     - in
     - 7
     - flow ID of the released packet

.. list-table:: Other signals
   :header-rows: 1

   * - signal
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 770 MHz (800 MHz after the timing ECO)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ref_clk``
     - in
     - 1
     - 100 MHz reference clock, asynchronous to ``clk``
   * - ``ref_rst_n``
     - in
     - 1
     - reference reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     - scan chain inputs, chains 0 to 15 on ``clk`` and 16 on ``ref_clk``
   * - ``scan_out``
     - out
     - 17
     - scan chain outputs, low in the RTL until the chains are stitched

The block has one parameter, ``DEST_ENTRIES`` (default 32, legal 32 to 96), the number of entries of each input's destination table.

Flit channels
-------------

A flit moves at a rising edge of ``clk`` at which valid and ready are both high. The sender must hold a credit for the flit's VC. Valid, VC and flit must stay unchanged while valid is high and ready is low. A flit offered while ready is low is not taken.

Every receiver, the router included, has 32 flits of buffer for each VC. After a core reset the router holds 32 credits for each VC of each output, and a sender to the router starts with 32 credits for each VC. A receiver returns one credit, with ``credit_valid`` high for one cycle, for each flit that leaves its buffer. At most one credit is returned on a port in a cycle.

The router returns the credit for a flit when the flit crosses the switch, or when it is executed or dropped as configuration. It never sends a flit on a VC for which it holds no credit. A credit that arrives on ``P_tx_credit_*`` in cycle *t* is counted at the end of cycle *t* + 1, together with the congested flags and the route choice of every waiting head. A head can be granted a VC on it from cycle *t* + 2.

``P_tx_ready`` holds the output register directly. While it is low the router keeps ``P_tx_valid``, ``P_tx_vc`` and ``P_tx_flit`` unchanged, and the flit moves at the first edge at which ready is high again. No flit is lost or sent twice when ready changes, in mid-packet too.

``P_rx_ready`` is low while the core is in reset and while the port is disabled. It is the only way that the router refuses a flit, since buffer space is covered by credits.

Packets
-------

A packet is 1 to 9 flits on one VC. Its first flit, the head, carries the fields below. The other flits are counted from the length, so the channels have no head or tail wires. Flits of one packet are contiguous on their VC, and the router never interleaves two packets on one output VC. Flits of packets on different VCs of one port may interleave.

.. list-table:: Head flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``dest``
     - destination ID
   * - 13:7
     - ``flow``
     - flow ID, the index of the flow-ordering table
   * - 17:14
     - ``length``
     - flits in the packet, head included, 1 to 9
   * - 18
     - ``kind``
     - 0 for data, 1 for configuration
   * - 127:19
     - payload
     - carried unchanged, except in a status response

A length of 0 is taken as 1. Lengths 10 to 15 are framed as given and are outside the protocol. Body flits carry payload only and are delivered unchanged.

Routing
-------

Each input has its own destination table of ``DEST_ENTRIES`` entries. An entry holds a valid bit, a 6-bit candidate mask (bit *p* for port *p*) and a 3-bit escape port. Only the valid bits are reset.

VCs 0 to 2 are adaptive and VC 3 is the escape channel. The table entry ``E`` read for a head on input *i* with destination *d* gives the head's candidates, the ports whose bits are set in the mask, and its escape route. The escape route is the escape port of ``E`` on VC 3, or the host port (4) on VC 3 when *d* is at or beyond ``DEST_ENTRIES``, ``E`` is not valid or its escape port is above 5. A head that arrived on VC 0 to 2 is also checked against the entry of its flow in the flow-ordering table (see "Flow ordering and releases"). The first row that applies decides:

.. list-table::
   :header-rows: 1

   * - head
     - legal output port and VC
     - ordering event
   * - arrived on VC 3
     - the escape route
     - no
   * - VC 0 to 2, flow entry live for another input port or another input VC
     - the escape route, as a protocol error
     - no
   * - VC 0 to 2, flow pinned
     - the pinned port and VC only, whatever ``E`` holds, and the escape route after ``PIN_WAIT``
     - when it takes the escape route
   * - VC 0 to 2, *d* at or beyond ``DEST_ENTRIES``, ``E`` not valid, or an escape port above 5
     - the host port (4) on VC 3
     - yes
   * - VC 0 to 2, ``E`` valid with an empty mask
     - the escape port on VC 3
     - yes
   * - VC 0 to 2, ``E`` valid with candidates
     - any candidate on any of VCs 0 to 2, and the escape route after ``PIN_WAIT``
     - when it takes the escape route

An output VC is free when no packet holds it. A head is granted only a free output VC that holds credits for its whole packet, so that every flit of a granted packet has a place downstream and a body flit never waits for buffer space behind another packet. The need is taken in steps: one credit for a single-flit packet, five for 2 to 5 flits, nine for 6 to 9 flits and 15 for a length above 9. The rule holds for adaptive, pinned and escape heads alike. A pinned head whose VC lacks the credits keeps waiting, and takes the escape route after ``PIN_WAIT``. A granted packet holds its VC until its last flit has been sent, and sends each flit only with a credit. The allocator grants at most one head to each output port in a cycle.

Among the candidates of a head that is not pinned, the router first keeps those with a free adaptive VC that has room for the whole packet, when there are any. Among those it takes, in this order of preference, a port that is not congested, then a port whose group is not remotely congested, then the next port after the input's rotating pointer. A head whose candidates are all congested still takes one of them in the same order, so congestion alone never sends a head to VC 3. The pointer moves past the port of each grant on VCs 0 to 2. Which free adaptive VC of the chosen port a head takes is left free. The choice is recomputed every cycle until the head is granted. A credit that arrives in cycle *t* is reflected in the choice registered at the end of cycle *t* + 1, which the allocator uses in cycle *t* + 2.

``PIN_WAIT`` applies to every head that arrived on VC 0 to 2, pinned or not. The wait is counted from the first cycle in which the head requests an output, and runs on whatever the head waits for: credits, a free VC, room in its flow's count or its input's error-release register. A head that has waited ``PIN_WAIT`` cycles without a grant requests only its escape route from then on. A head that arrives at an empty VC queue and is not granted before its wait ends leaves on its escape route, when that is free, ``PIN_WAIT`` + 6 cycles after it was taken (counted as in "Performance"), with or without a choice of ports. ``PIN_WAIT`` is configurable from 1 to 65535 and is 512 after a core reset. A head that arrived on VC 3 has no wait limit.

Congestion
----------

The router counts the free credits of each of its 24 output VCs, 0 to 32 each, and their total for each port, 0 to 128. An output port is congested when fewer than 64 of its credits are free. The router's own state, sent on ``P_rx_credit_congested`` with every credit it returns, is set when three or more of its six output ports are congested. The state sent is that of the cycle before.

Each output port keeps its receiver's latest state, the ``P_tx_credit_congested`` bit of the last credit received on that port, cleared by a core reset. Over each averaging interval, the router counts for each port the core cycles in which that latest state was set. The ports form four groups:

.. list-table::
   :header-rows: 1

   * - group
     - members
   * - 0 (west)
     - ports 0 and 1
   * - 1 (east)
     - ports 2 and 3
   * - 2 (host)
     - port 4
   * - 3 (memory)
     - port 5

At the end of each interval, a group becomes remotely congested when the counts of its members add up to at least half of the members' cycles in that interval (for the west group, a sum of at least one interval's cycles). The flag holds until the end of the next interval.

The interval is a number of ticks of a timer on ``ref_clk`` that ticks every 8 reference cycles (80 ns). The number is configurable from 1 to 255 and is 8 (640 ns) after a core reset. A write applies to the running interval, which ends at the first tick at which it has counted at least the new number of ticks. A tick crosses into the core clock domain through a synchronizer, so an interval ends two to three core cycles after its last tick. If ``ref_clk`` stops or the reference domain is in reset, no interval ends and the remote flags keep their values.

Flow ordering and releases
--------------------------

The router keeps each flow on one path while it has packets in flight, and releases chain back along that path from the destination, so packets of one flow that leave a source on one VC reach their destination in order unless an ordering event takes one of them off that path. Only the adaptive VCs are tracked. A packet is tracked at this router when it arrived on VC 0 to 2 and its head is granted on VC 0 to 2. VC 3 carries no tracked packet.

The flow-ordering table has 128 entries, one for each flow ID. An entry holds the input port and input VC of its flow's tracked packets, the output port and output VC of the last tracked grant, an in-flight count and an unreleased count. A tracked packet is in flight from the grant of its head until the receiver on its output returns a release for it, and unreleased until the router has sent its release upstream, so the unreleased count is never below the in-flight count. An entry is live while its unreleased count is not zero, and free when it is zero. A flow is pinned while its in-flight count is not zero, and its heads then request only the entry's output port and VC.

.. list-table::
   :header-rows: 1

   * - event
     - effect on the entry
   * - tracked grant
     - in-flight and unreleased counts up by one, input port and VC and output port and VC written
   * - release from the receiver on output *o*, entry in flight on *o*
     - in-flight count down by one
   * - release from the receiver on output *o*, nothing in flight or the entry's output is not *o*
     - none, the release is ignored and sets the sticky bit ``release_error``
   * - release sent upstream, while the unreleased count exceeds the in-flight count
     - unreleased count down by one, ``P_rx_release_*`` of the entry's input port carries the flow ID

Each count moves by at most one in a cycle. A flow takes at most one tracked grant in a cycle, and a head is checked against the table as updated by every earlier grant. Heads of one flow can hold tracked choices at two input VCs at once only in a protocol error. One of them is then allocated first, which one is left free, and each of the others waits until it finds the entry live for another input or VC and leaves as a protocol error. The wait counts toward ``PIN_WAIT``, so a head whose first head is never granted leaves on VC 3 as an ordering event. A head that arrived on VC 3 neither reads nor writes the table and is never released, by the router or by any receiver.

Releases
~~~~~~~~

Every packet that arrives on VC 0 to 2 gets exactly one release, on ``P_rx_release_*`` of the port on which it arrived. A packet that arrives on VC 3 never gets one. A tracked packet is released through the table, once the receiver on its output has released it. A packet that arrived on VC 0 to 2 and is granted on VC 3, at an ordering event or a protocol error, is released at once through the one-entry error-release register of its input port and does not touch the table. That register is sent ahead of the table's owed releases on its port. A head that would be granted onto VC 3 is not granted while its input's error-release register is full, so at most one head of an input that arrived on VC 0 to 2 is granted onto VC 3 in a cycle. Each port sends at most one release in a cycle. The order in which owed releases of different flows are sent on one port, and the delay from a release received to the release sent, are left free.

The memory and host controllers release a packet that arrived on VC 0 to 2 when they accept its last flit, and never release a packet that arrived on VC 3. The router releases a configuration packet that arrived on VC 0 to 2 when it executes it, status reads included.

Ordering events
~~~~~~~~~~~~~~~

A head that arrived on VC 0 to 2 and is granted onto VC 3 leaves the tracked path, and its flow can be reordered. Three cases do this, and each is counted at its grant in the 16-bit status counter ``ordering_events``, which saturates at 65535:

.. list-table::
   :header-rows: 1

   * - case
     - output
   * - the head has waited ``PIN_WAIT`` cycles without a grant, pinned or not
     - the escape route
   * - ``E`` is valid and its mask is empty
     - the escape port on VC 3
   * - *d* is at or beyond ``DEST_ENTRIES``, ``E`` is not valid, or its escape port is above 5
     - the host port (4) on VC 3

None of these writes the table, so the pin stays where it was and the packets already in flight are released as usual. Packets of a flow that arrive on one VC of one input leave in their arrival order, and follow one path end to end, for every flow that meets no ordering event on its path.

Local sources
~~~~~~~~~~~~~

The host and memory controllers inject packets on ``host_rx_*`` and ``mem_rx_*``. A local source sends all packets of a flow on one VC while any of them is unreleased. A flow ID belongs to one source and one destination across the whole fabric until its last packet is released, so a response (from a memory controller, for example) uses a flow ID of its own source, not the ID of its request. A pin overrides the destination table, so a head of another destination under a pinned flow ID would follow the pin to the wrong port, and the router cannot tell. Configuration packets are executed, not granted, so their flow ID and VC are not checked against the table.

Count width
~~~~~~~~~~~

The unreleased count is 6 bits wide, so a flow holds at most 63 unreleased packets at one router. A tracked head whose grant would take the count above 63 is not granted on VC 0 to 2. It waits until a release is sent upstream, and its ``PIN_WAIT`` count runs meanwhile. Releases from receivers are never refused.

The width is set by the bandwidth of one flow over its release round trip. A packet granted here crosses every later router on its path in the 7 cycles of the pass-through, is released by the destination controller when its last flit is accepted, and its release crosses each router back in about four cycles (input register, table, owed-release pick and output register). The round trip is therefore about 11 cycles per hop. A flow granted one single-flit packet in every cycle, the most that the table allows, holds about 11 unreleased packets per hop, so 63 keeps it at full rate over five hops, with about eight cycles left for the controller's own release delay. A flow on one VC actually moves at most one single-flit packet every three cycles, because a packet holds its input VC for its length plus two cycles, and at that rate 63 covers about 17 hops. On a longer path a head waits at the limit until the next release is sent, so the flow is slowed to 63 packets per round trip and not stopped. Such a wait lasts less than one round trip, far less than the default ``PIN_WAIT``, unless the path is blocked.

Protocol errors
~~~~~~~~~~~~~~~

Two protocol errors are detected, and neither stops traffic:

.. list-table::
   :header-rows: 1

   * - error
     - outcome
     - status bit
   * - a release from output *o* for a flow with nothing in flight on *o*
     - ignored
     - ``release_error``
   * - a head on VC 0 to 2 of a flow whose entry is live for another input port or another input VC
     - sent on its escape route on VC 3 without reading or writing the table, released at once through the error-release register, not counted in ``ordering_events``
     - ``flow_error``

A head of another input or VC breaks the local-source rule above, or arrives through a transient loop while the host rewrites routes. Because its release goes back to its own input, the routers upstream of it still get one release for each packet.

Left free
~~~~~~~~~

The order in which heads of one flow on different VCs or inputs are granted is left free. The head that is granted first takes the entry, and the other then finds the entry live for another input or VC and leaves as a protocol error, unless the entry has become free in the meantime. Also left free are the adaptive VC of the chosen port, the order of owed releases of different flows on one port, the delay of a release through the router, and which of two heads of one input goes first onto VC 3.


Configuration
-------------

A packet of kind 1 that arrives on the host port is a configuration packet. It is executed from its head at the front of its VC queue, in order with the data packets of that VC, and is not forwarded. It takes the host input's switch slot for its cycle and returns its credit like a flit that crosses the switch. A configuration packet of more than one flit is executed from its head, and its other flits are dropped with their credits returned, setting the sticky bit ``config_length_error``. The bit is set as the flits are dropped, after the head has executed, so a long status read's own response does not show it. The flits of a status read are dropped once its response has been granted, and until then the VC holds their credits. A packet of kind 1 on any other port is routed and forwarded as data.

.. list-table:: Configuration fields of the head flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 22:19
     - ``opcode``
     - operation, see below
   * - 25:23
     - ``input``
     - input port whose destination table is written, 0 to 5
   * - 26
     - ``all``
     - write the entry in all six tables, ``input`` is ignored
   * - 33:27
     - ``entry``
     - destination table index
   * - 34
     - ``entry_valid``
     - valid bit of the entry
   * - 40:35
     - ``mask``
     - candidate mask of the entry
   * - 43:41
     - ``escape``
     - escape port of the entry
   * - 63:48
     - ``value``
     - operand of the register writes

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - operation
   * - 1
     - write destination entry ``entry`` of input ``input``, or of all inputs
   * - 2
     - write the averaging interval, ``value[7:0]`` ticks (0 is taken as 1)
   * - 3
     - write ``PIN_WAIT``, ``value[15:0]`` cycles (0 is taken as 1)
   * - 4
     - write the port enables, ``value[5:0]``, bit *p* for port *p*
   * - 5
     - read the status
   * - others
     - no operation, sets the sticky bit ``config_opcode_error``, and is released like a write

A write to an entry at or beyond ``DEST_ENTRIES``, or with ``input`` above 5 and ``all`` clear, changes nothing. A write is seen by lookups from the next cycle on, and heads that have passed the table lookup keep their candidates. An enable write takes effect in the next cycle. The host port stays enabled whatever bit 4 says. A disable stops only the port's input. A packet whose sender is cut off in mid-packet keeps its output VC until the port is enabled again and the rest of the packet arrives, so other heads for that VC wait, and a configuration packet queued behind them on the same host VC waits too. The host therefore disables a port only while its sender has no packet in progress, and sends the enabling write on a host VC that carries no data toward the held VC.

A status read turns the request flit into a response. The response is a single-flit packet of kind 1 with the request's ``dest``, ``flow`` and ``opcode``, length 1, and the fields below. The router makes it itself, so it is never tracked. It leaves on VC 3 of the host port (4), whatever VC the request arrived on, and neither reads nor writes the flow table. The request's credit is returned when the response crosses the switch. A request that arrived on VC 0 to 2 is released on ``host_rx_release_*`` when it executes, like any other configuration packet, and that is its only release. The response is never released. The host controller must not release it, since such a release would be taken against the flow's packets in flight on the host port or, with none, set ``release_error``.

.. list-table:: Status response
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 18:0
     - head fields
     - as the request, length 1
   * - 22:19
     - ``opcode``
     - 5
   * - 47:23
     - zero
     -
   * - 63:48
     - ``ordering_events``
     - heads from VCs 0 to 2 granted onto VC 3 at an ordering event, saturating at 65535
   * - 64
     - ``flow_error``
     - sticky
   * - 79:65
     - zero
     -
   * - 80
     - ``release_error``
     - sticky
   * - 81
     - ``config_length_error``
     - sticky
   * - 82
     - ``config_opcode_error``
     - sticky
   * - 88:83
     - enables
     - port enables in effect. Bit 4 always reads 1
   * - 96:89
     - interval
     - averaging interval in ticks
   * - 112:97
     - ``PIN_WAIT``
     -
   * - 118:113
     - congested
     - congested flag of each output port
   * - 122:119
     - remote
     - remote congestion flag of each group
   * - 127:123
     - zero
     -

The status reflects the cycle in which the read executes. Counters and sticky bits are cleared only by a core reset.

Resets
------

``rst_n`` and ``ref_rst_n`` are asserted asynchronously and released through two-stage reset synchronizers, so each domain leaves reset at the second rising edge of its clock after the pin rises. With ``test_mode`` high the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core (``rst_n`` low)
     - ``P_rx_ready``, ``P_tx_valid``, ``P_rx_credit_valid`` and ``P_rx_release_valid`` fall at once, without waiting for a clock edge. Every core register is cleared: queues empty, credits full (32 per output VC), valid bits of the destination tables clear, flow table and error-release registers empty, counters, sticky bits and latest congestion states clear, remote flags clear, enables back to the host port alone, interval 8, ``PIN_WAIT`` 512. The reference timer keeps running.
   * - reference (``ref_rst_n`` low)
     - The timer stops and is cleared. No interval ends, so the remote flags keep their last values, until the first interval that ends after release. Traffic is not affected.

No port accepts or offers a transfer while the logic behind it is in reset. After a core reset only the host port accepts flits. The link and memory ports keep ``P_rx_ready`` low until a configuration write enables them, so that the host can write the tables first. A flit offered on the host port in the first cycle in which ``host_rx_ready`` is high is accepted.

The port partners are the cube's own link, host and memory controllers, which share the core reset with the router. A reset of a partner without the router is not supported.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - configuration write and lookup of the same entry
     - the lookup reads the old entry, lookups from the next cycle read the new one
   * - two heads of one flow on VCs 0 to 2, on different VCs or inputs
     - one is granted on VC 0 to 2 and takes the entry. The other is checked against the entry as that grant leaves it, finds it live for another input or VC, and leaves on its escape route on VC 3 as a protocol error, setting ``flow_error``. Which is granted first is free
   * - head on VC 3 and head on VC 0 to 2 of one flow
     - they are independent, since the VC 3 head does not touch the table. Their order is free
   * - tracked grant and release from the receiver, for one flow
     - the release is checked against the entry before the grant, and the head against the entry before the release, so a pinned head follows the pin that the release ends. Both count: the in-flight count is unchanged and the unreleased count rises by one
   * - release from the receiver and release sent upstream, for one flow
     - both count: the in-flight and unreleased counts each fall by one
   * - tracked grant and release sent upstream, for one flow
     - both count: the unreleased count is unchanged and the in-flight count rises by one
   * - ordering event of a flow's head and release from the receiver for the same flow (one packet in flight, nothing owed)
     - the escaping head's release goes to the error-release register of its input, and the table's in-flight count falls to zero, which owes one release. Both are sent upstream on that input port, the error-release register first
   * - head at the count limit (63 unreleased) and a release sent upstream
     - the head is granted no earlier than the cycle of the send. Whether it is granted in that cycle or a later one is free, and the count never exceeds 63
   * - head at the count limit and release from the receiver
     - the release is taken. The head still waits, because only a send lowers the unreleased count
   * - head at the count limit reaching ``PIN_WAIT``
     - it takes its escape route on VC 3, which needs no room in the table, and counts one ordering event
   * - head to VC 3 and a full error-release register of its input
     - the head is not granted. It waits until the register has been sent
   * - error-release register and an owed release of the table on one port
     - the error-release register is sent, and the owed release in a later cycle
   * - two heads of one input that would both be granted onto VC 3 from VCs 0 to 2
     - one is granted and the other waits for the error-release register. The heads of one input that wait for the register take it in turn, starting from the VC after the last one granted
   * - releases of one flow from two outputs
     - the release from the entry's output port is taken if the flow is in flight there. The other is ignored and sets ``release_error``
   * - credit returned and flit sent on one output VC
     - both count, the free count stays the same
   * - SRAM read and write of one address
     - the read returns the old word. The queue logic never relies on it, since a flit written to an empty queue bypasses the SRAM
   * - configuration flit and data flit on the host input
     - they share the host input's one switch slot, granted in rotating order over the VCs. Within one VC they execute and leave in arrival order
   * - status read and an ordering event or protocol error
     - the read returns ``ordering_events``, ``flow_error`` and ``release_error`` as they were before the event
   * - status read and data of the same flow ID
     - they are independent. The read is released at execution and its response is not tracked, so the data follow the flow's own entry
   * - status response and other heads for the host port
     - the response competes in VC allocation like any head for VC 3 of the host output
   * - enable write and a flit offered on that port
     - ``P_rx_ready`` rises in the cycle after the write executes, and the flit is taken then
   * - two heads for one output port
     - one is granted. The heads that want one output VC take it in rotating order over all 24 input VCs, the VCs of every input included, and the output's VCs that are wanted are granted in rotating order, so a head whose output VC is free is granted within a bounded number of the port's grants

Performance
-----------

A head flit that meets no contention leaves on ``P_tx_flit`` at most 8 cycles after it was taken on ``P_rx_flit``. The figure is the number of clock edges between the two transfers.

With uniform random destinations, equal numbers of single-flit and five-flit packets, every source backlogged and every receiver returning credits at once, every port delivers at least 0.70 flits per cycle.
