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
     - the receiver accepts flits, low only while it is in reset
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

VCs 0 to 2 are adaptive and VC 3 is the escape channel. The table entry ``E`` read for a head on input *i* with destination *d* gives the legal outputs. The first row that applies decides:

.. list-table::
   :header-rows: 1

   * - head
     - legal output port and VC
   * - pinned flow (see below), head not on VC 3
     - the pinned port and VC only, whatever ``E`` holds
   * - adaptive VC, ``E`` valid
     - any port in the candidate mask on any of VCs 0 to 2, or the escape port on VC 3
   * - VC 3, ``E`` valid
     - the escape port on VC 3
   * - ``d`` at or beyond ``DEST_ENTRIES``, ``E`` not valid, or an escape port above 5
     - the host port (4) on VC 3

An output VC is free when no packet holds it. A head is granted only a free output VC that holds credits for its whole packet, so that every flit of a granted packet has a place downstream and a body flit never waits for buffer space behind another packet. The need is taken in steps: one credit for a single-flit packet, five for 2 to 5 flits, nine for 6 to 9 flits and 15 for a length above 9. The rule holds for adaptive, pinned and escape heads alike. A head whose pinned VC lacks the credits keeps waiting, so ``PIN_WAIT`` can move it. It holds the VC until its last flit has been sent, and sends each flit only with a credit. The allocator grants at most one head to each output port in a cycle.

Among the candidate ports of an adaptive head the router takes, in this order of preference, a port that is not congested, then a port whose group is not remotely congested, then the next port after the input's rotating pointer. The pointer moves past the port of each grant on VCs 0 to 2. Which free adaptive VC of the chosen port a head takes is left free. A head whose candidates are all congested, or whose mask is empty, takes the escape port on VC 3 when that VC is free and holds the credits for its packet. The choice is recomputed every cycle until the head is granted. A credit that arrives in cycle *t* is reflected in the choice registered at the end of cycle *t* + 1, which the allocator uses in cycle *t* + 2.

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

The interval is a number of ticks of a timer on ``ref_clk`` that ticks every 8 reference cycles (80 ns). The number is configurable from 1 to 255 and is 8 (640 ns) after a core reset. A tick crosses into the core clock domain through a synchronizer, so an interval ends two to three core cycles after its last tick. If ``ref_clk`` stops or the reference domain is in reset, no interval ends and the remote flags keep their values.

Flow ordering and releases
--------------------------

The flow-ordering table has 128 entries, one for each flow ID. A packet of a data flow is in flight at this router from the grant of its head until the receiver on its output returns a release for it. While a flow has packets in flight it is pinned: its heads request only the port and VC on which its last packet was granted. At most one head of a flow is granted in a cycle, and a head is checked against the table as updated by every earlier grant. Route selection follows the pin as the table holds it in each cycle, so a head that was looked up before another head of its flow was granted requests the new pin from the next cycle on.

Two events move a pin, and each can reorder the flow:

.. list-table::
   :header-rows: 1

   * - event
     - action
     - counted in
   * - a pinned head has waited ``PIN_WAIT`` cycles in route selection without a grant
     - the head takes its escape port on VC 3 and the pin moves there
     - ``pin_timeouts``
   * - a head on VC 3 arrives for a flow pinned anywhere other than its escape port on VC 3
     - the head takes its escape port on VC 3 and the pin moves there
     - ``escape_moves``

The wait is counted from the first cycle in which the head requests an output, and a head times out only while its flow is pinned. A grant to the port and VC where the pin already points counts no event. ``PIN_WAIT`` is configurable from 1 to 65535 and is 512 after a core reset. Packets of a flow that arrive on one VC of one input leave in their arrival order, for every flow for which neither event is counted. Heads of one flow on different VCs or inputs are granted in an order that is left free, and the pin then makes them follow each other on one output VC. A head can wait while another head of its flow waits at the router, also one that cannot be granted yet, and its ``PIN_WAIT`` count runs meanwhile.

When the receiver on output *o* returns a release for a flow, the router matches it to the oldest unreleased packet of that flow that was granted on *o*, lowers the flow's in-flight count, and owes one release to the input port on which that packet arrived. It sends owed releases on ``P_rx_release_*`` of that input port, at most one per port in a cycle, in an order that is left free. Matching by output keeps the release chain live when a pin move sends a flow back through a router that it has already crossed. A flow can arrive on two input ports at once only after an event, which is counted at the router that the packet returns to. The table keeps two runs of unreleased packets for each flow, each run from one input port to one output, and owes each run's releases to its own input.

When a grant moves the pin to another output (a ``PIN_WAIT`` expiry or a VC 3 head, as in the table above), the router releases early every packet that is still in flight on another output. Each such packet is owed upstream at once to the input of its run, and is moved into the flow's absorb count, which keeps the old output port. A later release from that port is taken by the absorb count first, because its packets were granted before any run on that port, and nothing is owed for it. The flow stays pinned while the absorb count is not zero. A move points the pin at the escape port on VC 3, from which neither event moves it again while every table of the router gives the destination the same escape port, so one absorb count per flow is enough. A head that would move the pin while the absorb count is not zero waits until it is zero. This happens only when the tables of one router give one destination two escape ports, which the host must avoid.

A head whose grant would need a third run waits until one of the runs has nothing in flight and has sent all that it owes upstream. After a move, the early release has emptied the runs on the old output, so a head that returns on the escape route and needs a run waits only for the router's own sends. Two cases wait for a downstream release instead: a head of a third input, and a move that itself needs a third run because both runs hold packets in flight. Both need the flow to have arrived on two inputs at once, which takes an event upstream, and the packets that they wait for are ahead of them. The early release lowers the upstream counts before the packets are delivered, so an upstream router may unpin the flow and send a later packet on another path. Only a flow that has already counted an event at the moving router is affected, and its order is not guaranteed anyway.

A flow ID belongs to one source and one destination across the whole fabric until the last of its packets is released. A pin overrides the destination table, so a head of another source or destination under a pinned ID would follow the pin to the wrong port, and the router cannot tell. A response (from a memory controller, for example) uses an ID of its own, never the ID of its request, and a status read uses an ID that the host uses for no packet in flight, and is not issued again on that ID until its response is released. After an event, a source can get all its releases back while some of its packets are still on their way downstream, because of the early release. It gives the ID to another destination only once it knows that those packets have been delivered, for example from their responses.

Each run counts up to 255 unreleased packets. A head whose grant would take its run to 256 waits until one of the run's packets is released upstream.

A release that neither the flow's absorb count nor a run on its output can take (a release for a flow with nothing in flight on that output) is a protocol error. It is ignored and sets the sticky bit ``release_error``.

The memory and host controllers release a packet when they accept its last flit. The router releases a configuration packet on the host port when it executes it, except a status read, whose release follows its response (see below).

Configuration
-------------

A packet of kind 1 that arrives on the host port is a configuration packet. It is executed from its head at the front of its VC queue, in order with the data packets of that VC, and is not forwarded. It takes the host input's switch slot for its cycle and returns its credit like a flit that crosses the switch. A configuration packet of more than one flit is executed from its head, and its other flits are dropped with their credits returned, setting the sticky bit ``config_length_error``. A packet of kind 1 on any other port is routed and forwarded as data.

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

A status read turns the request flit into a response. The response is a single-flit packet of kind 1 with the request's ``dest``, ``flow`` and ``opcode``, length 1, and the fields below. It is routed to the host port (4) as a data head of its flow with the host port as its only candidate and as its escape port, so that it leaves on an adaptive VC of the host port or, for a request on VC 3, on VC 3. The request's credit is returned when the response crosses the switch. The host controller releases the response like any other packet, and that release is returned on ``host_rx_release_*`` as the release of the request.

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
     - ``pin_timeouts``
     - pin moves after ``PIN_WAIT``, saturating at 65535
   * - 79:64
     - ``escape_moves``
     - pin moves by a VC 3 head, saturating at 65535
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
     - port enables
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
     - ``P_rx_ready``, ``P_tx_valid``, ``P_rx_credit_valid`` and ``P_rx_release_valid`` fall at once, without waiting for a clock edge. Every core register is cleared: queues empty, credits full (32 per output VC), valid bits of the destination tables clear, flow table empty, counters, sticky bits and latest congestion states clear, remote flags clear, enables back to the host port alone, interval 8, ``PIN_WAIT`` 512. The reference timer keeps running.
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
   * - two heads of one flow, on different VCs or inputs
     - one is granted, the other is checked against the pin that the grant sets, and so takes the same port and VC after it. Which is granted first is free
   * - credit returned and flit sent on one output VC
     - both count, the free count stays the same
   * - release and grant of one flow
     - the grant is checked against the count before the release, both then count
   * - releases of one flow from two outputs
     - both count, in an order that is left free
   * - SRAM read and write of one address
     - the read returns the old word. The queue logic never relies on it, since a flit written to an empty queue bypasses the SRAM
   * - configuration flit and data flit on the host input
     - they share the host input's one switch slot, granted in rotating order over the VCs. Within one VC they execute and leave in arrival order
   * - status read and a counted event
     - the read returns the count before the event
   * - enable write and a flit offered on that port
     - ``P_rx_ready`` rises in the cycle after the write executes, and the flit is taken then
   * - two heads for one output port
     - one is granted, in rotating order over the inputs

Performance
-----------

A head flit that meets no contention leaves on ``P_tx_flit`` at most 8 cycles after it was taken on ``P_rx_flit``. The figure is the number of clock edges between the two transfers.

With uniform random destinations, equal numbers of single-flit and five-flit packets, every source backlogged and every receiver returning credits at once, every port delivers at least 0.70 flits per cycle.
