Plan
====

``wenchi_rtr`` is the adaptive pass-through router of the memory-fabric expander. It joins four inter-cube links and the two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. The block is implemented flat in ASAP7 with 12 ``fakeregfile_128x64`` macros. The base revision runs at 770 MHz, and a timing ECO on its routed database raises it to 800 MHz. What is seen at the pins is specified in the chapter Interface, and this chapter covers how the block is built to meet it.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_in[0..5]``
     - ``rtr_input_port``
     - input register, four VC queues, a front register per VC, bypass, credit return
   * - ``u_in[p].u_ram``
     - ``rtr_flit_ram``
     - two ``fakeregfile_128x64`` macros (bits 63:0 and 127:64), one read and one write per cycle
   * - ``u_route[0..5]``
     - ``rtr_route_unit``
     - destination table, RC and RS for the input's four VCs, the ``PIN_WAIT`` counters
   * - ``u_flow``
     - ``rtr_flow_table``
     - flow-ordering table, release forwarding and the error-release registers
   * - ``u_cong``
     - ``rtr_congestion``
     - credit counts, congested flags, group averages
   * - ``u_timer``
     - ``rtr_interval_timer``
     - reference-clock timer and its tick synchronizer
   * - ``u_vca``, ``u_swa``
     - ``rtr_vc_alloc``, ``rtr_sw_alloc``
     - round-robin VC allocator and the output VC ownership bits, wavefront switch allocator
   * - ``u_xbar``
     - ``rtr_crossbar``
     - 6x6 crossbar, 128 bits
   * - ``u_out[0..5]``
     - ``rtr_output_port``
     - output register, two skid entries, ready hold
   * - ``u_cfg``
     - ``rtr_config``
     - configuration packets from the host input, status registers

Clock gates, synchronizers and the macros are instantiated only through their wrappers (``rtr_clock_gate`` on ``ICGx1_ASAP7_75t_R``, ``rtr_sync``, ``rtr_reset_sync`` and ``rtr_flit_ram``). The macro's write mask is tied high, because a flit is always written whole.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - IR
     - port input register for flits, credits and releases
   * - BW
     - write to the VC's queue in the macro pair, or bypass into the VC's front register when the queue is empty
   * - RC
     - destination-table lookup and flow-table read for a new head, in the cycle it enters its front register from the input register or the macro
   * - RS
     - route selection, recomputed every cycle until the head is granted
   * - VA
     - VC allocation, at most one grant per output port in a cycle
   * - SA
     - switch allocation over the 6x6 matrix of inputs and outputs, and the macro read that refills the granted VC's front register
   * - ST
     - crossbar traversal into the output register

A flit taken at the rx pins is in IR at that edge and reaches the output register at the sixth edge after it, so the receiver takes it at the seventh. The stage list therefore gives 7 cycles from transfer to transfer. A head that finds its queue empty is bypassed into the front register, and its table lookup is done in the same cycle as BW, so a head that meets no contention takes 6 cycles. A head that has no choice to make between ports gets its route choice in its lookup cycle and skips RS. These are a head on VC 3, a pinned head, and a head with a single candidate that is not congested, and they take 5 cycles. A head that lands from the macro is looked up in the cycle it lands in the same way. The limit is 8 cycles. The plan holds to the 7 of the full stage list, which keeps one stage in reserve for timing, so no stage is added on this path without removing another.

The latency run of the testbench measures 5 cycles from every input to every output. It sends only heads without a choice of port (a single-flit packet on an adaptive VC with one candidate, and a five-flit packet on VC 3), so the 6 cycles of a head that passes RS are derived but not measured.

A flit that is bypassed into its front register bids for the switch from the next cycle, not in BW, so the input register starts no allocation path. A head loses nothing by this, because it passes VA before it bids, and a body flit that finds its VC empty leaves one cycle later than it could.

While ``P_tx_ready`` is low the output register holds its flit. Ready drives only the hold of the output port's registers (see "Timing budget"), and the switch allocator sees only the port's registered occupancy, so when ready falls, the flit in ST and the flit granted in that cycle are already on their way. The output port keeps them in two skid entries behind the output register, and a flit is granted to an output only while the held flits, the flit in ST and the new one fit in these three registers. Without the skid entries a flit would be lost whenever ready falls with a flit in ST.

Buffers and credits
-------------------

Each input has 32 flit slots per VC, 128 per port, which is exactly the 128 words of one macro. The two macros of a port hold bits 63:0 and 127:64 of the same word, and VC *v* owns words 32\ *v* to 32\ *v* + 31 as a circular buffer with a 5-bit read and write pointer and a 6-bit count (0 to 32). The front register of a VC is in addition to the 32 slots, and a flit that bypasses the queue is counted against them like any other.

The congestion unit keeps a free-credit count of 0 to 32 for each of the 24 output VCs (6 bits) and a total of 0 to 128 per port (8 bits). A port is congested when fewer than 64 of its 128 credits are free. A credit is returned upstream when its flit crosses the switch, or when a configuration flit is executed or dropped.

Throughput
----------

The target is 0.70 delivered flits per port per cycle with uniform random destinations, single-flit and five-flit packets in equal numbers, and every source backlogged. Three conditions decide it.

A VC must send on consecutive cycles. SA grants a VC on the count of flits already written to its queue, not on its front register, and the macro read issued with the grant lands in the front register at the edge at which the granted flit leaves it (DR-6). The refill of the granted VC takes the read port ahead of a VC whose front register is empty, so the body flits of a packet leave one per cycle and each is read once. Between packets a VC loses two cycles. The next head lands at the tail's ST edge, is looked up in that cycle, and passes VA in the next, so a packet of *L* flits holds its VC for *L* + 2 cycles, or *L* + 3 when the head has a choice between ports and passes RS as well. The output VC comes free at the edge after its tail is granted.

The VCs must supply more than the input's switch slot takes. With the fabric's mix the mean packet is 3 flits, carried in 5 cycles, or 0.6 flits per cycle per VC. The workload sends on the three adaptive VCs, which supply 3 × 0.6 = 1.8 flits per cycle, above the one flit that an input can send. With single-flit packets alone a VC carries one flit in three cycles and three VCs supply 1.0, before any loss in allocation. That figure is reported without a target.

The allocators must match well enough. At 0.70 flits per cycle in 3-flit packets an output needs 0.23 head grants per cycle, well within VA's one. The narrow point is the switch. When each input offers one request to a random output, a single pass of a separable allocator serves 1 − (5/6)^6 = 0.665 of the outputs, which is below the target. SA therefore offers every VC that has a flit, an allocated output VC, a credit and room at the output, and forms a 6x6 matrix of inputs and outputs from these requests. A wrapped wavefront settles the matrix in one cycle. Its six diagonals each hold one cell of every input and of every output, so the cells of one diagonal never conflict, and the diagonals are granted one after another, each against the inputs and outputs that the earlier ones took. The result is a maximal matching. The diagonal taken first rotates every cycle, which keeps the inputs and outputs fair. Each input then sends on the VC of the matched pair, its rotating pick first when several of its VCs ask for the same output. A configuration or drop flit takes its input's switch slot without the allocator. That slot is decided from registers, and after it the next slot goes to the input's data VCs if one of them has a flit and an output VC. The macro read address follows from the grant in the same cycle, so this path ends at the macro's address pins.

The workload run of the testbench measures the mix over 36,000 cycles after 1,500 cycles of warm-up, and the single-flit run over 6,000 cycles.

.. list-table:: Delivered flits per port per cycle (RTL of commit 6251a40, seeds 1, 2 and 3)
   :header-rows: 1

   * - traffic
     - target
     - measured
   * - single-flit and five-flit packets in equal numbers
     - 0.70
     - 0.713, 0.715, 0.710
   * - single-flit packets only
     - none
     - 0.653, 0.656, 0.655

The mix leaves a margin of about 0.01. Over 16 seeds of the same window the figure ranged from 0.708 to 0.717, with a mean of 0.712 and a standard deviation of 0.0023, on the RTL of commit 0b9f7be.

Congestion averaging
--------------------

The neighbors' one-bit states are folded in as group averages, following section 2.2 of "A Global Hierarchical Adaptive Routing Mechanism in Many-Core Processor Network-on-Chip". The groups are the west links, the east links, the host port and the memory port. Members count equally, because the groups are edges of one router and have no boundaries between them that the paper's double weighting would apply to.

The timer on ``ref_clk`` is a 3-bit counter, and its top bit, which rises once every 8 cycles (80 ns), is the tick level. The level crosses through ``rtr_sync`` (two stages) into the core domain, where its rising edge is detected as a tick, and an 8-bit counter ends the interval after the configured number of ticks. A tick is seen two to three core cycles after the reference edge, and the interval length in core cycles is not an integer at 770 MHz, so every interval counts its own cycles and the half-way threshold is taken against that count.

.. list-table::
   :header-rows: 1

   * - interval
     - time
     - cycles at 770 MHz
     - cycles at 800 MHz
   * - 1 tick
     - 80 ns
     - 61.6
     - 64
   * - 8 ticks (default)
     - 640 ns
     - 492.8
     - 512
   * - 255 ticks (largest)
     - 20.4 us
     - 15,708
     - 16,320

The interval's cycle counter and the six per-port counters of cycles with a set state are 15 bits wide, and hold up to 32,767. The longest interval gives 16,320 cycles at 800 MHz plus one cycle of synchronizer jitter. The counters saturate rather than wrap, so that they hold at their limit while ``ref_clk`` is stopped. A two-member group compares the 16-bit sum of its counts with the interval's cycle count, and a one-member group compares twice its count with it.

Route selection
---------------

Each input VC has a registered route choice, recomputed in every cycle until its head is granted. A head that arrived on VC 0 to 2 and is not pinned keeps, of its candidates, those with a free adaptive VC that has room for the whole packet, when there are any, and prefers among them a port that is not congested, then a port whose group is not remotely congested, then the next port after the input's rotating pointer. A head whose candidates are all congested still takes one of them in the same order. The congested flags and the group averages therefore only order the candidates, and congestion alone never sends a flow off the adaptive VCs, where it would lose its order and load the escape tree.

A head takes its escape route (the entry's escape port on VC 3, or the host port on VC 3 for an unknown destination, an invalid entry or an escape port above 5) in four cases: it arrived on VC 3, it has waited ``PIN_WAIT`` cycles without a grant, its entry has an empty mask or is unknown or invalid, or its flow's entry is live for another input or VC. Only the last three apply to a head that arrived on VC 0 to 2, and the last is a protocol error rather than an ordering event. Each input VC has a 16-bit wait counter, which starts in the first cycle in which the head requests an output and runs for pinned and unpinned heads alike. A head that arrived on VC 3 never times out. A pinned head asks for the pinned port and VC whether or not that VC is free, and VA checks the VC. VA grants a head only a free output VC that holds credits for its whole packet (1, 5, 9 or 15 by length, SR-1), so a head whose VC stays short keeps waiting in VA, where its counter runs. VA reads these room bits from registers, and route selection adds a credit that sits in the port's input register, so the choice registered at the edge that counts a credit already reflects it, as the requirements fix the credit-to-choice loop in one cycle. Route selection registers the chosen port in one-hot form beside its number, so that VA selects the port's free VCs and forms its per-port requests without a decoder. VA grants at most one head per output port, so the table takes at most six updates from grants in a cycle (DR-10). Each output arbitrates in two rounds. For each of its VCs a round robin over the 24 heads picks one of those that want that VC, with a pointer per output VC that moves only on that VC's grants, and a round robin over the output's wanted VCs picks the grant, with a pointer per output. A head waits only while its VC is owned or short of credits, so once the VC is free it is granted within 24 grants of that VC, and the VC within four grants of the port. A single pointer per output let the grants on other VCs of the port move past a head that wanted a VC free only in some cycles, which then always went to the same competitor (DR-31).

Flow-ordering table and releases
--------------------------------

The table keeps a flow on one path while it has packets in flight and chains the releases back along that path, so that a flow that meets no ordering event arrives in order. Only the adaptive VCs are tracked. A packet that arrives on VC 0 to 2 and whose head is granted on VC 0 to 2 is a tracked packet. VC 3 carries none, and its heads neither read nor write the table.

The table has 128 entries, indexed by the flow ID, and each entry holds one input and one output:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - input port and VC
     - 3, 2
     - where the flow's tracked packets arrive
   * - output port and VC
     - 3, 2
     - the pin, written by every tracked grant
   * - in-flight count
     - 6
     - tracked packets granted here and not yet released by the receiver
   * - unreleased count
     - 6
     - tracked packets granted here whose release has not been sent upstream

An entry is live while its unreleased count is not zero, and the flow is pinned while its in-flight count is not zero. A tracked grant raises both counts and writes the four fields. A release from output *o* lowers the in-flight count when it is not zero and the entry's output is *o*, and otherwise it is ignored and sets ``release_error``. While the unreleased count exceeds the in-flight count the entry owes one release to its input port, and the send lowers the unreleased count. A flow takes at most one tracked grant in a cycle, and only its pinned output can release it, so each count moves by at most one in a cycle and is a plain up-down counter. The entry is 22 bits, against 58 for the two runs and the absorb count that it replaces.

A router sees a flow's tracked packets on one input VC at a time. The upstream router keeps the flow on one port and VC while any of its packets is unreleased there, and releases chain back hop by hop, so when the upstream count reaches zero every router downstream has already sent what it owed. A local source follows the same rule (chapter Interface, section "Flow ordering and releases"). Tracked heads of one flow therefore wait in one VC queue in arrival order and never compete in VA. A tracked head of a flow whose entry is live for another input or VC breaks that rule, which a transient loop while the host rewrites routes can also cause. It is sent on its escape route without touching the table, sets ``flow_error`` and is not counted as an ordering event.

A head that arrived on VC 0 to 2 and is granted onto VC 3, at an ordering event or a protocol error, owes its release upstream at once and is not counted in flight. The release goes through a one-entry error-release register of the head's input port, not through the table, and is sent ahead of the table's owed releases on that port. The head is not granted while that register is full. Every packet that arrives on VC 0 to 2 therefore gets exactly one release, on the port that it came in on. None of these grants moves the pin. The ordering events are counted in the 16-bit status counter ``ordering_events``.

Each input port sends at most one release a cycle: the error-release register when it is full, and otherwise one owed release of the table. A registered summary marks the groups of eight flows that owe the port a release, a rotating pick takes one such group, and the first flow of that group that still owes a release is sent and counted down at the same edge. A group that was emptied at the last edge costs the port one cycle, which is acceptable because a release that waits holds up no flit. The router's own release of a configuration packet at execution shares the host port's release channel in the same way.

.. list-table:: Release chain
   :header-rows: 1

   * - event
     - table update
     - upstream
   * - a tracked head is granted
     - both counts go up, the ports and VCs are written
     -
   * - a release arrives from the receiver of the pinned output
     - the in-flight count goes down (on any other output, or with nothing in flight, it is ignored and ``release_error`` is set)
     - one release is owed to the entry's input port
   * - the input port's release channel is free
     - the unreleased count goes down
     - ``P_rx_release_valid`` with the flow ID on that port
   * - a head from VC 0 to 2 is granted onto VC 3
     - none
     - a release from the input's error-release register
   * - a configuration packet that arrived on VC 0 to 2 is executed, a status read included
     -
     - a release on ``host_rx_release_*``

The response to a status read is made by the router, so it is never tracked. It leaves on VC 3 of the host output whatever VC the request came on, writes nothing in the table and is not released, and the request's release at execution is its only one (DR-24). Its credit handling is unchanged: the request's credit is returned when the response crosses the switch.

The count width follows from the bandwidth of one flow over its release round trip. A packet crosses a router in the 7 cycles of the pass-through, and its release crosses one back in about four (input register, table, owed-group summary and output register), so the round trip is about 11 cycles per hop. A flow granted one single-flit packet in every cycle, the most that the table allows, needs about 11 unreleased packets per hop, so the 6-bit count (63) keeps it at full rate over five hops. A flow on one VC moves at most one single-flit packet every three cycles (a packet holds its VC for *L* + 2 cycles), which covers about 17 hops. Beyond that a head waits at the limit for the next send, and the flow is slowed, not stopped. Only grants raise a count, so a tracked head whose grant would take the unreleased count above 63 waits, and ``PIN_WAIT`` bounds the wait, since the escape route needs no room in the table. Receivers' releases are never refused. The earlier width of 8 bits served two runs and the absorb count of a pin move, which are gone.

The table is read at RC for a new head, one read a cycle for each input, through a tree of multiplexers over a packed word of each entry built from the registered fields: the pin, whether the flow is pinned, the input and VC for which the entry is live, and whether the count has room for one more grant. Each of the 24 heads keeps a copy of its read, which the grants of its flow then follow, and the pin is checked in the VA cycle against the table as updated by every earlier grant (DR-5). A release in the input register is not counted for the read, which keeps the release decode out of it (r04). The copy is marked stale when a release or a send of its flow arrives, since either can end the pin or the wait at the count limit, when it was read while its own VC's last grant was still in the grant registers, and for as long as it is foreign. A stale copy is read again, as described below (DR-23, DR-32).

The read index reaches the multiplexer tree from a register or straight from the arriving flit. The route unit takes one lookup a cycle for each input, in this order: a head that already waits in its front register without a lookup, a head that lands from the macro, a head that bypasses into its front register, and last a refresh of a waiting head that has had its lookup. The waiting head and the refresh are chosen at the edge before, and their flow ID is registered with the choice, so their index is a register. The flow of a landing head is the macro's read data, and that of a bypassing head is the input register's. The select rests on registers and the landing state alone (a flit landing on a VC that holds no packet and drops nothing), not on whether the flit in the input register bypasses. A refresh takes a stale copy first, once VA has passed over its head in two cycles running, which keeps the grant of the cycle off the pick and the refreshes off heads that are about to leave. It runs in a cycle in which the input register holds no flit and nothing lands, and when such a copy has waited four cycles without one, the refresh takes the next lookup ahead of every head, which then waits one cycle. An input that takes a head in every cycle thus gives up at most one lookup in five to refreshes, and only while one of its heads is stale. A head waits in its front register without a lookup only when another head of its input or a refresh took the lookup of its cycle, or when it is a status response, and it then has its lookup in a later cycle. In r05 the index came from the whole priority chain of the input's packet state, and the path from it through the read to the head copies was the worst of the block (−182.8 ps).

Only the host input executes configuration, so only its VCs keep the drop count of a long configuration packet and the flag of a status response. The other inputs have no such registers, and their queue state reaches the lookup, the switch request and the macro read address without them.

Deadlock freedom rests on four facts. Heads on VC 3 never wait on the table. A tracked head waits only for its pinned VC's credits, for room in its count, for its input's error-release register or for ``PIN_WAIT``, after which it takes VC 3. Releases are accepted in every cycle and sent at one per port per cycle, which is at least the port's packet rate. Every head that waits for a free output VC or for its input's error-release register is served within a bounded number of grants: the output VCs are arbitrated as described under "Route selection", and the heads of one input that owe their release at once take the register in turn, from the VC after the last one granted, with a pointer that follows the grant a cycle late (DR-30).

A fabric resets as a whole (DR-27). A cube that resets alone loses the packets in its queues, so the counts of flows pinned toward it in its neighbours never return to zero, and only a reset of those neighbours clears them. Meanwhile their heads take VC 3 after ``PIN_WAIT``, so traffic goes on with ordering events. Endpoints must also accept VC 3 traffic without waiting for their own injection, since requests and responses share the escape VC (DR-28). The chapter Integration notes states both rules.

Cost of the earlier table
~~~~~~~~~~~~~~~~~~~~~~~~~

The table of commit 21a499e held two runs of unreleased packets per entry, each from one input to one output, with 8-bit counts, and a 9-bit absorb count for the early release on a pin move (DR-21). It was the largest unit of the design. A generic Yosys synthesis of the unit alone gives that RTL 116,529 cells, 8,205 of them flops, because each of the 128 entries was updated from the shared decoders of six grants, six releases and six sends and read by six inputs in every cycle. One entry synthesized alone was 640 cells, 58 of them flops. The cost of each function was measured by synthesizing the unit without it.

.. list-table:: Generic cells of the flow-ordering table by function (RTL 21a499e)
   :header-rows: 1

   * - function
     - cells
   * - early release on a pin move
     - 24,678
   * - read word and the six 128-to-1 multiplexers
     - 24,755
   * - owed releases
     - 12,926
   * - pairs of heads of one flow and the heads' comparison with the grants
     - 9,262
   * - check for unmatched releases
     - 7,190
   * - room in the read word
     - 6,592
   * - input and VC of each grant
     - 4,499
   * - choice of the owed release to send
     - 3,910

Restructurings of the same function, each proved equivalent by Yosys, saved at most 1.2% in all. A count width of 6, 5 or 4 bits in place of 8 would have saved 10.6%, 16.1% or 21.6% of the unit. None of these brought the design near the estimate (design review DR-16), so the function itself was changed as above. The change removes the early release, the second run, the pairs of heads and the lower-head rule of VA, and narrows the counts to 6 bits.

Size
----

The register count follows from the units. The flops are ``SDFHx1`` scan flops of 0.3645 um2.

.. list-table:: Registers at ``DEST_ENTRIES`` = 32
   :header-rows: 1

   * - unit
     - per instance
     - flops
   * - ``u_in`` (6)
     - input register 143, front registers 512, queue state 97 at the host input and 77 at the others
     - 4,412
   * - ``u_route`` (6)
     - table 32 × 10, per VC candidates, choice and wait counter 148, lookup queue 12, pointer 3
     - 2,898
   * - ``u_flow``
     - entries 128 × 46, head copies 240, pairs of heads 276, owed-release summaries and pointers 192, counters and error 34
     - 6,630
   * - ``u_out`` (6)
     - output register 131, skid entries 262, credit and release outputs 12, ready 1
     - 2,436
   * - ``u_cong``
     - counts, flags, states, interval counters
     - 342
   * - ``u_vca``, ``u_swa``, ``u_cfg``, ``u_timer``
     - pointers, VC ownership 24, registers, counters, timer
     - 156
   * - total
     -
     - 16,874

The flops take 16,874 × 0.3645 = 6,151 um2. ``DEST_ENTRIES`` moves the count by 6 × 10 = 60 flops per entry, so 64 entries give 18,794 flops and 96 entries 20,714. A generic synthesis of the RTL of commit 3d50aab at 32 entries gives 17,247 flops. The ``u_flow`` row is that of the flow table before the early release, with entries of 46 bits. The changed table has entries of 22 bits (2,816 flops) and no pairs of heads.

The specification estimates the block at about 50,000 cells. The first synthesis (r01) and the first placement (r02) ran on the RTL of commit 29cd738, which still had the earlier flow table of 4,957 flops.

.. list-table:: First synthesis and placement
   :header-rows: 1

   * - figure
     - r01, 64 entries
     - r01, 32 entries
     - r02, 64 entries
   * - cells
     - 152,426
     - 148,321
     - 171,314 placed
   * - flops
     - 17,458
     - 15,534
     -
   * - cell area
     - 20,044 um2 with scan
     -
     - 21,843 um2
   * - core
     - 266.9 × 190.6 um
     - 261.6 × 186.8 um
     - 266.9 × 190.6 um

The flops came out near the count above, and the excess over the estimate is logic. The run record r01 reads most of it as the crossbar and the front-register multiplexers, but the flow table of that time took more than half of the design's cells in a generic synthesis (see "Cost of the earlier table"). With the macros (12 × 8.36 × 33.6 = 3,371 um2) at the 46% starting utilization, r01's cells need a core of (20,044 + 3,371) / 0.46 = 50,902 um2, which at an aspect of 1.4 is 266.9 by 190.6 um.

``DEST_ENTRIES`` is 32, the smallest size that the specification accepts, because the first synthesis at 64 entries came to 152,426 cells against the estimate of about 50,000. The smaller table saves about 4,100 cells, so the design stays about three times the estimate. The frozen RTL of commit 21a499e came to 203,233 cells after synthesis and 205,126 placed (r08, r10c), and the flow-ordering table was changed to bring the block within the sign-off limit (see "RTL freeze").

After the change of the flow-ordering table and the restructurings below, the flow's synthesis of commit bb3b92c gives 116,950 cells, and the sign-off size check counts 106,427 of them with buffers and ties aside, against the planned 100,000 and its limit of 150,000 (run r14). 14,511 of the cells are registers. At that count ``DEST_ENTRIES`` stays at 32, since the rule of the specification takes the size nearest to 50,000 placed cells within 32 to 96, and every larger table only adds cells.

Cells by unit
~~~~~~~~~~~~~

The table below is one hierarchical synthesis of commit f4086df with the flow's settings (``make unit-cells``). The generic column is Yosys's count before mapping, and the mapped column maps each module alone to ASAP7 with the flow's ABC script, so it keeps the constants and unused outputs that the flat flow removes, and its sum (140,609) lies above the flow's 121,235. Against commit bb3b92c, the table's write select in each entry adds 9,979 generic cells and 463 mapped, and the allocator's flow compares add 2,628 and 1,315. The mapped count of one module moves by about 230 cells from run to run.

.. list-table:: Cells by unit, commit f4086df, ``DEST_ENTRIES`` = 32
   :header-rows: 1

   * - unit
     - instances
     - generic
     - mapped
   * - ``u_flow``
     - 1
     - 44,295
     - 57,503
   * - ``u_in``
     - 6
     - 25,656
     - 32,706
   * - ``u_route``
     - 6
     - 16,548
     - 16,964
   * - ``u_out``
     - 6
     - 4,212
     - 12,426
   * - ``u_vca``
     - 1
     - 17,645
     - 10,948
   * - ``u_xbar``
     - 1
     - 8,448
     - 3,576
   * - ``u_cong``
     - 1
     - 4,622
     - 2,806
   * - ``u_swa``
     - 1
     - 4,200
     - 2,429
   * - top level, ``u_cfg``, ``u_timer``, clock gates, synchronizers
     -
     - 2,380
     - 1,251
   * - total
     -
     - 128,006
     - 140,609

The flow table is still the largest unit. Its budget is 25,000 generic cells for the unit synthesized alone, and it came to 33,192 at commit 1339275, before the write select of each entry. Six reads of a 10-bit word, 128 entries of two 6-bit counts, and the per-head views that DR-5 needs leave no organization of this function below about 30,000 in that count. Three further savings were measured and not taken, because each changes what the ports see: tying a tracked grant's output VC to its input VC (about 2,000 cells, fewer adaptive choices), sharing one read multiplexer between two ports (about 3,800, a route-computation stall when both look up in one cycle), and narrower counts (about 1,000, a lower limit than 63).

The other units were read from their netlists and restructured with the same function, each proved equivalent to the version before it by k-induction in SymbiYosys (a miter with both copies reset in the first cycle and outputs and state compared in every cycle):

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - mapped cells saved
   * - ``u_cong``
     - room with one more credit decoded from the free count instead of 96 registers, the edge flag decoded from the total, one saturating sum for each two-port group
     - 1,275
   * - ``u_vca``
     - each head's free VC picked from its chosen port's block by need, then by VC, and a registered round-robin mask
     - 4,463
   * - ``u_route``
     - one destination-table read a cycle, indexed by ``dest[4:0]`` with a range check, and the free adaptive VCs worked out once beside the congestion unit for all six inputs
     - 9,482
   * - ``u_in``
     - the empty test taken from the queue pointers instead of a separate count
     - about 340

The largest remaining item of the input port is its four 128-bit front registers with their load multiplexers, which the pipeline needs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1298.7 ps (770 MHz), 1250 ps (800 MHz) in the ECO
     - 10 ns
   * - ``ref_clk``
     - ``ref_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

In ``func`` the setup uncertainty of ``clk`` is 39 ps, 3% of the base period, and the same 39 ps is kept at 800 MHz. Every other setup uncertainty is 300 ps, 3% of 10 ns. Hold uncertainty is 8 ps everywhere. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.

.. list-table:: Crossings and asynchronous inputs
   :header-rows: 1

   * - path
     - scheme
     - bound
   * - interval tick, ``ref_clk`` to ``clk``
     - toggled level, ``rtr_sync`` with two stages, edge detect
     - one core period of maximum delay, no hold check
   * - ``rst_n`` to the core
     - ``rtr_reset_sync`` with two stages
     - one core period of maximum delay, no hold check
   * - ``ref_rst_n`` to the reference domain
     - ``rtr_reset_sync`` with two stages
     - one reference period of maximum delay, no hold check
   * - ``rst_n`` to the ready and valid outputs
     - gate at each output
     - one core period of maximum delay, no hold check

There are no other crossings. The core reset does not reach the reference domain, so the timer keeps running through it, and the reference reset only stops the ticks.

The bound from ``rst_n`` to a gated output is the core period less the output's port delay, 714 ps at a link and 779 ps at a local port, from pin to pin. The input delay of ``rst_n`` therefore names ``clk`` without a reference register, because a reference register would add the clock tree's latency to an input that no clock launches. With it, the bound after the tree in r04 was missed by 71 ps at ``link1_rx_release_valid``, where the same paths met it by 142 ps with ideal clocks in r05.

ASAP7 has no scan flop with an asynchronous reset. Core control registers therefore take the synchronized reset as a synchronous input, and datapath registers have no reset. The two stages of each reset synchronizer are the kit's ``DFFASRHQNx1``, which asserts at once and has no scan input. These four flops stay out of the chains, and ``test_mode`` bypasses them. Because the core registers clear only at the first edge after the synchronizer output falls, ``P_rx_ready``, ``P_tx_valid``, ``P_rx_credit_valid`` and ``P_rx_release_valid`` are gated with ``rst_n`` at the pin side of their registers. These outputs fall with ``rst_n``, and when it rises the gates change nothing, because the registers behind them are still cleared.

Scan uses 16 chains on ``clk`` and one on ``ref_clk``, stitched in placement order and shifted at 100 MHz. In r02 the 17,454 scan flops of r01 make ``clk`` chains of 1,090 or 1,091 flops, so a load takes about 10.9 us. The ``ref_clk`` chain holds the timer's three flops. The test enable of every ``rtr_clock_gate`` is tied to ``scan_en``, so every gated clock runs during shift. The wide registers that load rarely are gated per entry or per register: the destination-table entries, the front registers, the output and skid registers, and the flow-table entries.

Floorplan
---------

The outline is a rectangle about 1.4 times as wide as tall, sized from the synthesized netlist at the 46% starting utilization, and it is frozen at RTL freeze. The first synthesis (r01) gave a core of 266.87 by 190.62 um at 64 entries, which r02 placed, and 261.6 by 186.8 um at 32 entries. The outline of the present RTL is set when it is synthesized in the flow, and for commit bb3b92c it is 238.14 by 170.10 um (run r14).

The macro's 210 signal pins lie on one long edge, on M4, and M1 to M4 are blocked over it. Four macros stacked along a west or east edge would need 4 × 33.6 = 134.4 um, more than the 133 um edge of DR-9 and with no room for channels. With three 15 um channels they would need 179 um, which only the outlines of r01 (186.8 to 190.6 um tall) could hold, with 8 to 12 um to spare. Each port's pair therefore stands two deep from its edge. The outer macro is flush with the core edge, a channel of at least 15 um follows, then the inner macro, both with the pin edge facing the block centre. A pair takes 33.6 um of edge and 8.36 + 15 + 8.36 = 31.7 um of depth, so each west and east edge carries two pairs in 67.2 um. The edges of r01 leave 186.8 − 67.2 = 119.6 um to 190.6 − 67.2 = 123.4 um between and around them, and the arrangement passed the floorplan check at both sizes. The host and memory pairs stand upright on the south edge, side by side, one channel clear of the link pairs. Each is a west or east pair turned a quarter: the outer macro lies further from the centre, a channel follows, then the inner macro, both with the pin edge facing the centre. The pairs first lay on their side along the south edge, which put all 210 pins of a macro on one horizontal M4 track, and global routing stopped in pin access (DRT-0073, run r04). The channels carry soft placement blockages and keep room for the hold buffers at the macro pins.

The crossbar, the allocators, the congestion unit and the flow table take the centre. Each port's input register, front registers, route unit and output register sit between its macros and the centre, about 35 um from its pins.

.. list-table:: Pins
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``link0_``, ``link1_``
     - west, upper and lower half
     - M6
   * - ``link2_``, ``link3_``
     - east, upper and lower half
     - M6
   * - ``host_``
     - south, west of centre
     - M5
   * - ``mem_``
     - south, east of centre
     - M5
   * - ``clk``, ``ref_clk``, ``rst_n``, ``ref_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, centre
     - M5

A port has 288 pins, so the block has 6 × 288 + 6 + 2 × 17 = 1,768. The pins of a port lie in the order of the flit bits beside its macro pair, with the rx and tx bits of one index next to each other. Link pins use every second M6 track left free by the straps, which gives about 46 um of edge per port, and they pass over the outer macro because the macros block only M1 to M4.

Signals route on M2 to M7, and M8 and M9 carry power. The chip reserves one third of the M7 tracks over the block for the host-to-DRAM bus that crosses it north to south. The block's own routing takes it as M7 obstructions over its whole height, in bands of 28 tracks in every 84, placed between the columns of power via stacks. Its LEF abstract leaves those bands open and obstructs the rest of M7 instead (SR-3). The crossbar and the fan-out of the macro read data therefore route with two thirds of M7 and all of M5 for their north-south runs.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - rails along the rows, 0.018 um wide
   * - M5
     - 0.12 um straps in VDD and VSS pairs every 5.376 um (84 M7 tracks), also over the macros, where they meet the macros' M4 supply pins
   * - M6
     - 0.288 um straps in pairs every 5.4 um
   * - M7
     - no straps, only the pads of the via stacks from M5 to M8, which lie on the M5 columns outside the reserved bands
   * - M8
     - 1.6 um straps between the M6 pairs
   * - M9
     - 1.6 um straps, which are the block's supply pins

Timing budget
-------------

The setup uncertainty is 39 ps and the hold uncertainty 8 ps, with 5% early and late derates on cells and nets. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The period less the uncertainty leaves 1298.7 − 39 = 1259.7 ps in the base revision and 1250 − 39 = 1211 ps in the ECO, before the derate takes about 5% of the path.

Every data, credit and release port has a register near its pin, with no logic between them other than the reset gate on the ready and valid outputs. A port budget counts from the mean clock arrival at the port registers, so the tree keeps those registers close to the mean.

.. list-table::
   :header-rows: 1

   * - path class
     - 770 MHz
     - 800 MHz
   * - link port outside the block (45%)
     - 584 ps
     - 562 ps
   * - link port inside, period − outside − uncertainty
     - 676 ps
     - 649 ps
   * - local port outside the block (40%)
     - 520 ps
     - 500 ps
   * - local port inside
     - 740 ps
     - 711 ps
   * - macro read, clock to front register, after the 325 ps read (estimate)
     - 935 ps
     - 886 ps
   * - macro input, launch to macro pin, after the 80 ps setup (estimate)
     - 1,180 ps
     - 1,131 ps
   * - internal register to register
     - 1,260 ps
     - 1,211 ps

``P_tx_ready`` is the one input that drives logic. It enables the hold of the output register and the skid entries, about 400 flops per port, inside the 676 ps (649 ps) that the link budget leaves.

The macros have only a typical view, which sign-off derates by 10%, giving 240 ps for the 218 ps read and 55 ps for the 50 ps setup. The kit's own flops slow by about 1.5 times from TT to SS, so the macro paths are budgeted at 325 ps read and 80 ps setup (DR-11), and every figure that rests on the macro model is an estimate. The read address is launched by the SA grant and must meet the 80 ps setup in the same cycle. At FF the macro's 50 ps hold exceeds a flop's 40 ps clock-to-output, so each of the 960 flop-driven macro inputs (64 data, 7 write address, 7 read address and 2 enables on each of 12 macros) is budgeted one hold buffer. The macro clock pins are balanced to the same arrival as their flops, so that hold is met by these buffers and the read keeps its full budget. Each register file has a clock buffer of its own beside its pins, fed from the net that feeds the leaf buffer of the nearest flop, so that the macro is clocked at that leaf's depth of the tree without loading the flops' leaf net (run r12).

The long paths inside the block are these:

* the credit-to-choice loop, from a credit register at one edge to the choice registers of the 24 heads at every edge, in one cycle across the whole width
* the VC allocation, from the choice registers and the heads' flow-table views to the grant and the ownership bits
* the flow-table check and update around VA, with up to six grants forwarded into the check of the next cycle
* the release forwarding, from the release input register through the table to the release output register of the arrival port
* the crossbar, from each front register to the output register at the far edge
* the switch allocation, from the request counts to the macro read address

A path of 24 cells at the slow corner already exceeds the period, so every register-to-register path is held to about 20 cells, and fewer where its ends are far apart (the allocation paths that cross the block carry about 480 ps of repeaters). Three rules keep the long paths within this. A returned credit only selects between next values worked out from registers, for a return and for none: the VC counts, room bits, port totals and congested flags in the congestion unit, and the free VC with room that route selection sees. The VC allocator reads registered counts only. A switch request of an allocated VC has no credit check at all, because its head was granted the output VC only with credits for the whole packet and no other packet uses that VC until the tail has been sent. The output VC ownership bits are kept in the VC allocator, next to the grant that sets them, and no output port holds them. The switch allocator settles its wavefront for all six starting diagonals at once and lets the rotation pick one result, and the route unit reads its destination table for each kind of head in parallel. The flow-table read index is a register, the input register or the macro's read data (see "Flow-ordering table and releases").

Each input port keeps its packet state twice: the allocated flags, the flits left in each packet, the drop counts and response flags of the host input, and the last local pick and slot. The switch request and its preferred VC are formed from one copy, and the grant taken at the input, the refill read that follows it and the route unit's lookup signals from the other, so that the placer can put one copy by the switch allocator and the other by the macros. A single register with both sets of loads lands between them, and its first cells drive long wires on both paths. Both copies are stepped by the same logic, each from its own registers, so they agree in every cycle, and synthesis keeps both because it merges registers only when their inputs are identical. The output port and VC of an allocated packet are read only on the switch side and are kept once.

The three rules follow from the first placement (r02), which ran on the RTL of commit 29cd738 and missed 770 MHz at the slow corner by 370.8 ps on ``clk``, with a TNS of −368,477 ps. Its failing paths were 26 to 37 cells deep.

.. list-table:: Failing path groups of r02 and the RTL changes since
   :header-rows: 1

   * - path
     - worst slack in r02
     - change since
   * - a bypassed flit bidding for VC and switch allocation in its BW cycle, and the refill of a front register in the same form
     - −370.8 ps
     - the flit bids from the cycle after BW, the ownership bits sit in the VC allocator, and the local switch slot is decided from registers
   * - the credit-to-choice loop, from a returned credit to the wait counters, the route choice and the VC allocator's pointers
     - −100 to −185 ps
     - the returned credit only selects between precomputed next values
   * - the flow-table update, from the run counts to the next run ports
     - −149.7 ps
     - plain up-down counters, and the run shift taken from the present counts

Two ``ref_clk`` scan endpoints also failed by 2.8 ns in r02, because they were held both to port delays of 40% of the 10 ns period and to a maximum delay of one core period. That is a fault of the constraints, not of the design.

.. list-table:: Failing path groups of r05 and the RTL changes since
   :header-rows: 1

   * - path
     - worst slack in r05
     - change since
   * - an input's packet state through the choice of the head to look up, the flow-table read and the head copies
     - −182.8 ps
     - the waiting head and the refresh are chosen at the edge before, with their flow, and the new heads' flows come straight from the input register or the macro, picked by registers and the landing state
   * - a route choice through the pin check, the one-head-per-flow check and the per-port arbitration to the ownership bits, the packet state and the route pointers
     - −85.8 ps
     - the choice's port also in one-hot form, the one-head-per-flow check on registered choices, the VC taken decoded per head, and the 24-way pick in groups of four
   * - the drop count of a link input through the switch request to the macro read address
     - −77.7 ps
     - drop counts and response flags on the host input only

Static IR drop
--------------

The specification allows 3% of the supply on each rail, 21 mV of the 0.7 V typical supply, with 3 mW per macro. The 12 macros draw 12 × 3 = 36 mW, 51 mA. The cells are estimated at 60 mW, 86 mA, so each rail carries about 137 mA. A macro draws 4.3 mA on 281 um2, 15 uA per um2, against about 3 uA per um2 for the logic, so the drop peaks at the macros, and the M5 straps keep their pitch over them. The drop is shared as about 5 mV from the M9 pins down the stacks, 8 mV along the M6 and M5 straps and 8 mV along the rails. The current is an estimate until the workload's power from a routed run replaces it. It was made for about 50,000 cells, and r02 places about three times as many, so the cell share is likely to be low.

Threshold voltages
------------------

SLVT cells may make up at most 35% of the cells. The base revision is closed with LVT and RVT cells, and SLVT is used only where they cannot close a path, with a working limit of 10%. Synthesis maps to all three (18.5% SLVT in r01), and the placement of r02 holds 12.2%, so the working limit is not yet met. The 25 points between the working limit and the cap are about 42,800 of r02's 171,314 cells, far more than the ECO's instance limit lets it change.

RTL freeze
----------

The RTL is frozen at commit 21a499e. Its last changes came from the placed timing of runs r05 and r06 (run r07). A later change to the RTL needs a reason from a report, a review or a failing test, and is recorded in runs/ with that reason. The switch-side copy of each input's packet state was the first such change (run r09), for the worst path of r07 and r08. It was taken back in commit 5401d53, because after the clock tree it missed by 36.3 ps against 7.5 ps for the frozen RTL, and its global route converged more slowly (307 overflowing edges after 15 extra iterations, against 79 for r08). The RTL is again the text of 21a499e, and run r10 rebuilt it from a clean checkout to the same netlist and placement as r08. From the freeze on, coverage runs with every landing, and the figures of the bench, coverage and mutant checks refer to this RTL. The outline is still set by the floorplan generator from the synthesized netlist (296.35 by 211.68 um in r07), and is written into the floorplan settings with the first routed run of the frozen RTL.

The freeze was lifted for one change, that of the flow-ordering table (see "Flow-ordering table and releases"), because the frozen RTL cannot be signed off at its size. The sign-off size check of run r10c counts 184,580 cells with buffers and ties aside, against its limit of 150,000, and 203,221 cells in all. At that size the detailed router needs about 48 GB (47.8 GB at its peak in r10 and r12, while r06 was killed at the 47 GB limit of its machine and r08 needed a swap file), and one iteration takes from 50 minutes to about two hours at 8 threads. The flow therefore stops after one iteration, which left 110,688 violations in r12, and a clean route is out of reach. The table was more than half of the cells, and no restructuring of its function saved more than 1.2% (DR-16), so its function was changed. Escape traffic is no longer tracked, and each entry holds one input and one output. The change was reviewed like the plan (DR-24 to DR-28). The route unit, the VC allocator and the input port followed the new rules, and the congestion unit, VC allocator, route unit and input port were then restructured with the same function to save cells (see "Cells by unit").

The first placements of the changed RTL missed setup by 331 ps (commit 646fb82, run r13a), 263 ps (commit 1339275, run r13b) and 205 ps (commit bb3b92c, run r14) with placement parasitics, against about 100 ps for the RTL of 21a499e, on the VC-allocation loop: from the output-VC ownership through the pin check, the error-release filter, the round-robin pick and the one-grant-per-group check to the grant. The group check was the part that mattered. Without it the loop met timing at placement (trial r17), and the table now takes one tracked grant for each output port in a cycle, with the lower-head rule keeping a flow to one grant (DR-29).

The RTL is frozen again at commit f4086df. One change followed, for a failing test: a status response stays a waiting head while the rest of its request is dropped (commit 43d2fb9), since a response that missed VC 3 of the host output in its first cycle was never offered again. Run r19 builds that RTL. Synthesis gives 121,235 cells and 18,156 um2 of cell area, and the sign-off size check counts 109,529 (run r18). The floorplan generator sized the core at 242.7 by 173.3 um (core 2.160 2.160 244.836 175.500 um, die 246.996 by 177.660 um), and this outline is frozen in the floorplan settings (flow/floorplan.mk). The frozen settings give the same synthesized netlist and a floorplan whose DEF equals r19's byte for byte (trial r20); the generator still sizes the outline of any other netlist, such as that of ``floorplan-dest32``. At placement the worst path is the switch-allocation loop at -219.5 ps (TNS -55,591 ps), on weak drivers of long nets that the repair after the clock tree works on (runs/r15_grant_per_output.rst).

Revisions
---------

The base revision runs at 770 MHz, and its netlist is frozen. The 800 MHz revision waits for the qualification of the faster link speed grade, so both are delivered, with the same outline and pins.

The 800 MHz revision is a timing ECO on the routed base database. The RTL and the netlist function, the outline and pins, the macro placement and the clock tree are frozen. Each round is a script on that database that resizes cells, swaps Vt within the SLVT cap and adds or moves instances, at most 3% of the instances in all (about 5,100 of the 171,314 cells placed in r02, counted again on the signed-off base database). Every round is proved equivalent to the frozen netlist and signed off again, and its record gives WNS, TNS and the count of changed instances.

The ECO takes 48.7 ps out of every internal path (3.75% of the period), 27 ps out of what a link port leaves inside the block and 29 ps out of a local port's share. Paths that close at 770 MHz with less than that slack are the ECO's work list.
