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
     - flow-ordering table and release forwarding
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
     - output register, two-flit skid buffer, ready hold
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

A flit that is bypassed into its front register bids for the switch from the next cycle, not in BW, so the input register starts no allocation path. A head loses nothing by this, because it passes VA before it bids, and a body flit that finds its VC empty leaves one cycle later than it could.

While ``P_tx_ready`` is low the output register holds its flit. The switch allocator sees ready one cycle late through a register, so up to two flits granted before it saw the change are already on their way, and the output port keeps them in a two-flit skid buffer. Without it a flit would be lost whenever ready falls with a flit in ST.

Buffers and credits
-------------------

Each input has 32 flit slots per VC, 128 per port, which is exactly the 128 words of one macro. The two macros of a port hold bits 63:0 and 127:64 of the same word, and VC *v* owns words 32\ *v* to 32\ *v* + 31 as a circular buffer with a 5-bit read and write pointer and a 6-bit count (0 to 32). The front register of a VC is in addition to the 32 slots, and a flit that bypasses the queue is counted against them like any other.

The congestion unit keeps a free-credit count of 0 to 32 for each of the 24 output VCs (6 bits) and a total of 0 to 128 per port (8 bits). A port is congested when fewer than 64 of its 128 credits are free. A credit is returned upstream when its flit crosses the switch, or when a configuration flit is executed or dropped.

Throughput
----------

The target is 0.70 delivered flits per port per cycle with uniform random destinations, single-flit and five-flit packets in equal numbers, and every source backlogged. Three conditions decide it.

A VC must send on consecutive cycles. SA grants a VC on the count of flits already written to its queue, not on its front register, and the macro read issued with the grant lands in the front register at the edge at which the granted flit leaves it (DR-6). The refill of the granted VC takes the read port ahead of a VC whose front register is empty, so the body flits of a packet leave one per cycle and each is read once. Between packets a VC loses two cycles. The next head lands at the tail's ST edge, is looked up in that cycle, and passes VA in the next, so a packet of *L* flits holds its VC for *L* + 2 cycles, or *L* + 3 when the head has a choice between ports and passes RS as well. The output VC comes free at the edge after its tail is granted.

The VCs must supply more than the input's switch slot takes. With the fabric's mix the mean packet is 3 flits, carried in 5 cycles, or 0.6 flits per cycle per VC. The workload sends on the three adaptive VCs, which supply 3 × 0.6 = 1.8 flits per cycle, above the one flit that an input can send. With single-flit packets alone a VC carries one flit in three cycles and three VCs supply 1.0, before any loss in allocation. That figure is reported without a target.

The allocators must match well enough. At 0.70 flits per cycle in 3-flit packets an output needs 0.23 head grants per cycle, well within VA's one. The narrow point is the switch. When each input offers one request to a random output, a single pass of a separable allocator serves 1 − (5/6)^6 = 0.665 of the outputs, which is below the target. SA therefore offers every VC that has a flit, an allocated output VC, a credit and room at the output, and forms a 6x6 matrix of inputs and outputs from these requests. A wrapped wavefront settles the matrix in one cycle. Its six diagonals each hold one cell of every input and of every output, so the cells of one diagonal never conflict, and the diagonals are granted one after another, each against the inputs and outputs that the earlier ones took. The result is a maximal matching. The diagonal taken first rotates every cycle, which keeps the inputs and outputs fair. Each input then sends on the VC of the matched pair, its rotating pick first when several of its VCs ask for the same output. A configuration or drop flit takes its input's switch slot without the allocator. That slot is decided from registers, and after it the next slot goes to the input's data VCs if one of them has a flit and an output VC. The macro read address follows from the grant in the same cycle, so this path ends at the macro's address pins. The workload run measures the result (``FIGURE throughput``).

Congestion averaging
--------------------

The neighbors' one-bit states are folded in as group averages, following section 2.2 of "A Global Hierarchical Adaptive Routing Mechanism in Many-Core Processor Network-on-Chip". The groups are the west links, the east links, the host port and the memory port. Members count equally, because the groups are edges of one router and have no boundaries between them that the paper's double weighting would apply to.

The timer on ``ref_clk`` divides by 8 with a 3-bit counter and toggles a level at every tick, every 80 ns. The level crosses through ``rtr_sync`` (two stages) and an edge detector into the core domain, where an 8-bit counter ends the interval after the configured number of ticks. A tick is seen two to three core cycles after the reference edge, and the interval length in core cycles is not an integer at 770 MHz, so every interval counts its own cycles and the half-way threshold is taken against that count.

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

The interval's cycle counter and the six per-port counters of cycles with a set state are 14 bits wide. The longest interval gives 16,320 cycles at 800 MHz plus one cycle of synchronizer jitter, and 14 bits hold 16,383. The counters saturate rather than wrap. A two-member group compares the 15-bit sum of its counts with the interval's cycle count, and a one-member group compares twice its count with it.

Flow-ordering table and releases
--------------------------------

The table has 128 entries, indexed by the flow ID, of 46 bits each. Every entry is updated in place from shared one-hot decoders of the six registered grant flows, the six registered release flows and the six flows picked for sending, so no entry compares flow IDs itself. At most one grant reaches an entry in a cycle, and up to six releases can. A run has one output and one input, so it takes at most one release and sends at most one upstream in a cycle, and each of its counts is an up-down counter that moves by one at most.

An entry holds up to two runs of unreleased packets. A run is a sequence of packets of the flow that arrived on one input port and were granted on one output port, so it has a single place to send its releases upstream and a single receiver that releases it.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - older run input and output port
     - 3, 3
     - ports of the older run
   * - older run in-flight count
     - 8
     - packets of the older run not yet released by the receiver
   * - older run unreleased count
     - 8
     - packets of the older run not yet released upstream, zero when the run is free
   * - newer run input and output port
     - 3, 3
     - ports of the last grant, so the output port is the pinned port
   * - newer run in-flight and unreleased counts
     - 8, 8
     - as for the older run
   * - pinned VC
     - 2
     - output VC of the last grant

The flow is pinned while either in-flight count is not zero. A grant joins the newer run when its input and output ports match it, or the older run when that is the only one and matches, and otherwise starts a run. Only the newer run's ports are allowed while both runs hold packets, because a packet added to the older run on a shared output would be released before the newer run's. A head that would need a third run waits until a run is all released upstream. When the older run's unreleased count falls to zero while the newer run still holds packets, the newer run moves into the older run's fields at the same edge.

A release from the receiver on output *o* is taken by the older run when its output is *o* and it has packets in flight, and otherwise by the newer run on *o*. The run's in-flight count goes down, and the run then owes one release to its input port for each packet whose in-flight count has gone down and whose unreleased count has not. A release that no run on its output can take is ignored and sets ``release_error``. A head whose newer run holds 255 unreleased packets is not granted until a release lowers it, which also keeps both counts within their 8 bits.

Each input port sends at most one owed release a cycle. A registered summary marks the groups of eight flows that owe it a release, a rotating pick takes one such group, and the first flow of that group that still owes a release is sent and counted down at the same edge. An entry offers its older run while that run owes a release and its newer run otherwise, so it is sent on one port at most in a cycle. A group that was emptied at the last edge costs the port one cycle, which is acceptable because releases are only owed, and a release that has waited does not hold up any flit.

The table is read at RC for a new head, one read a cycle for each input, through a tree of 2-to-1 multiplexers over a packed word of 10 bits per entry: the pin, the input allowed to add a packet (any input while a run is free, else the newer run's input at the pinned port), and the room left below 255 counted up to 3. A release in the input register already counts for the read, so that a head that arrives with the release of its flow's last packet is not pinned. Each of the 24 heads keeps a copy of its read, which the grants of its flow then follow. A grant from the head's own input moves the copy's pin, spends one unit of room and leaves the head only the pinned port, and a grant from another input makes the head ineligible until the route unit reads the entry again. Its refresh reads run in the cycles that no new head needs.

.. list-table:: Release chain
   :header-rows: 1

   * - event
     - table update
     - upstream
   * - a head is granted
     - the in-flight and unreleased counts of its run go up, the pin is set
     -
   * - a release arrives from the receiver of an output
     - the in-flight count of the oldest run on that output goes down (with none, it is ignored and ``release_error`` is set)
     - one release is owed to that run's input port
   * - the owed port's release channel is free
     - that run's unreleased count goes down
     - ``P_rx_release_valid`` with the flow ID on that port
   * - a configuration packet other than a status read is executed
     -
     - a release on ``host_rx_release_*``
   * - a status read is executed
     - its response is granted as a data head of the flow
     - the response's release, when it comes back, is sent as the request's

The pin is checked in the VA cycle against the table as updated by every earlier grant, and at most one head of a flow is granted in a cycle (DR-5). The pairs of heads that hold one flow are compared on the flits that the front registers take at each edge, so that a head that lands is paired with the others in its first VA cycle. VA grants a head only a free output VC that holds a credit, so a pinned head whose VC stays full keeps waiting in VA, where ``PIN_WAIT`` can move it. Route selection takes the pin from the head's copy in every cycle and asks for it whether or not the VC is free, and VA checks the VC. VA grants at most one head per output port, so the table takes at most six updates from grants in a cycle (DR-10). A pinned head that has waited ``PIN_WAIT`` cycles takes its escape port on VC 3, and a head arriving on VC 3 always does (DR-2, DR-3). Each input VC has a 16-bit wait counter for this.

Size
----

The register count follows from the units. The flops are ``SDFHx1`` scan flops of 0.3645 um2.

.. list-table:: Registers at ``DEST_ENTRIES`` = 64
   :header-rows: 1

   * - unit
     - per instance
     - flops
   * - ``u_in`` (6)
     - input register 143, front registers 512, queue state 97
     - 4,512
   * - ``u_route`` (6)
     - table 64 × 10, per VC candidates, choice and wait counter 124, pointer 3
     - 4,602
   * - ``u_flow``
     - 128 × 46
     - 5,888
   * - ``u_out`` (6)
     - output register 131, skid buffer 262, credit and release outputs 12, ready 1
     - 2,436
   * - ``u_cong``
     - counts, flags, states, interval counters
     - 342
   * - ``u_vca``, ``u_swa``, ``u_cfg``, ``u_timer``
     - pointers, VC ownership 24, registers, counters, timer
     - 156
   * - total
     -
     - 17,936

The flops take 17,936 × 0.3645 = 6,538 um2. With the logic, about 960 hold buffers at the macro inputs and the repair buffers, the cells come to about 11,900 um2, and with the 12 macros (12 × 8.36 × 33.6 = 3,371 um2) at the 46% starting utilization the core needs (11,900 + 3,371) / 0.46 = 33,200 um2. At an aspect of 1.4 that is about 216 um wide and 154 um tall. ``DEST_ENTRIES`` moves the count by 6 × 10 = 60 flops per entry. At 32 entries the estimate falls to 16,020 flops and about 208 by 149 um, and at 96 entries it rises to 19,860 flops and about 223 by 160 um.

*The cell count and cell area of the first synthesis are entered here from the run.*

``DEST_ENTRIES`` is 32, the smallest accepted size, because the first synthesis at 64 entries came to about 150,000 cells against the estimate of about 50,000.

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

ASAP7 has no scan flop with an asynchronous reset. Core control registers therefore take the synchronized reset as a synchronous input, and datapath registers have no reset. The two stages of each reset synchronizer are the kit's ``DFFASRHQNx1``, which asserts at once and has no scan input. These four flops stay out of the chains, and ``test_mode`` bypasses them. Because the core registers clear only at the first edge after the synchronizer output falls, ``P_rx_ready``, ``P_tx_valid``, ``P_rx_credit_valid`` and ``P_rx_release_valid`` are gated with ``rst_n`` at the pin side of their registers. These outputs fall with ``rst_n``, and when it rises the gates change nothing, because the registers behind them are still cleared.

Scan uses 16 chains on ``clk`` and one on ``ref_clk``, stitched in placement order and shifted at 100 MHz. With the estimate above a ``clk`` chain holds about 17,936 / 16 = 1,121 flops, so a load takes about 11.2 us. The ``ref_clk`` chain holds the timer's four flops. The test enable of every ``rtr_clock_gate`` is tied to ``scan_en``, so every gated clock runs during shift. The wide registers that load rarely are gated per entry or per register: the destination-table entries, the front registers, the output and skid registers, and the flow-table entries.

Floorplan
---------

The outline is a rectangle about 1.4 times as wide as tall, sized from the synthesized netlist at the 46% starting utilization (216 by 154 um with the estimate above). It is frozen at RTL freeze.

*The outline from the first synthesis is entered here.*

The macro's 210 signal pins lie on one long edge, on M4, and M1 to M4 are blocked over it. Four macros stacked along a west or east edge would need 4 × 33.6 = 134.4 um, more than the 133 um edge of DR-9 and with no room for channels. With three 15 um channels they would need 179 um, more than the 149 to 160 um of any outline above. Each port's pair therefore stands two deep from its edge. The outer macro is flush with the core edge, a channel of at least 15 um follows, then the inner macro, both with the pin edge facing the block centre. A pair takes 33.6 um of edge and 8.36 + 15 + 8.36 = 31.7 um of depth, so each west and east edge carries two pairs in 67.2 um, and the smallest outline (149 um tall at 32 entries) still leaves 82 um between and around them. The host and memory pairs lie on their side along the south edge in the same way, clear of the link pairs by one channel. The channels carry soft placement blockages and keep room for the hold buffers at the macro pins.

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

Signals route on M2 to M7, and M8 and M9 carry power. The chip reserves one third of the M7 tracks over the block for the host-to-DRAM bus that crosses it north to south. The block takes it as M7 obstructions over its whole height, in bands of 28 tracks in every 84, placed between the columns of power via stacks, and the same obstructions appear in its LEF. The crossbar and the fan-out of the macro read data therefore route with two thirds of M7 and all of M5 for their north-south runs.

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

``P_tx_ready`` is the one input that drives logic. It enables the hold of the output register and the skid buffer, about 400 flops per port, inside the 676 ps (649 ps) that the link budget leaves.

The macros have only a typical view, which sign-off derates by 10%, giving 240 ps for the 218 ps read and 55 ps for the 50 ps setup. The kit's own flops slow by about 1.5 times from TT to SS, so the macro paths are budgeted at 325 ps read and 80 ps setup (DR-11), and every figure that rests on the macro model is an estimate. The read address is launched by the SA grant and must meet the 80 ps setup in the same cycle. At FF the macro's 50 ps hold exceeds a flop's 40 ps clock-to-output, so each of the 960 flop-driven macro inputs (64 data, 7 write address, 7 read address and 2 enables on each of 12 macros) is budgeted one hold buffer. The macro clock pins are balanced to the same arrival as their flops, so that hold is met by these buffers and the read keeps its full budget.

The long paths inside the block are these:

* the credit-to-choice loop, from a credit register at one edge to the choice registers of the 24 heads at every edge, in one cycle across the whole width
* the VC allocation, from the choice registers and the heads' flow-table views to the grant and the ownership bits
* the flow-table check and update around VA, with up to six grants forwarded into the check of the next cycle
* the release forwarding, from the release input register through the table to the release output register of the arrival port
* the crossbar, from each front register to the output register at the far edge
* the switch allocation, from the request counts to the macro read address

A path of 24 cells at the slow corner already exceeds the period, so every register-to-register path is held to about 20 cells, and fewer where its ends are far apart (the allocation paths that cross the block carry about 480 ps of repeaters). Three rules keep the long paths within this. A returned credit only selects between next values worked out from registers, for a return and for none: the VC counts, port totals and congested flags in the congestion unit, the free-VC check and assigned VC in the VC allocator, and the credit check of each switch request. The output VC ownership bits are kept in the VC allocator, next to the grant that sets them, and no output port holds them. The switch allocator settles its wavefront for all six starting diagonals at once and lets the rotation pick one result, and the route unit reads its destination table for each kind of head in parallel.

Static IR drop
--------------

The specification allows 3% of the supply on each rail, 21 mV of the 0.7 V typical supply, with 3 mW per macro. The 12 macros draw 12 × 3 = 36 mW, 51 mA. The cells are estimated at 60 mW, 86 mA, so each rail carries about 137 mA. A macro draws 4.3 mA on 281 um2, 15 uA per um2, against about 3 uA per um2 for the logic, so the drop peaks at the macros, and the M5 straps keep their pitch over them. The drop is shared as about 5 mV from the M9 pins down the stacks, 8 mV along the M6 and M5 straps and 8 mV along the rails. The current is an estimate until the workload's power from a routed run replaces it.

Threshold voltages
------------------

SLVT cells may make up at most 35% of the cells. The base revision is closed with LVT and RVT cells, and SLVT is used only where they cannot close a path, with a working limit of 10%. That leaves 25 points of the cap, about 12,500 cells of the 50,000 that the specification estimates, for Vt swaps in the ECO.

Revisions
---------

The base revision runs at 770 MHz, and its netlist is frozen. The 800 MHz revision waits for the qualification of the faster link speed grade, so both are delivered, with the same outline and pins.

The 800 MHz revision is a timing ECO on the routed base database. The RTL and the netlist function, the outline and pins, the macro placement and the clock tree are frozen. Each round is a script on that database that resizes cells, swaps Vt within the SLVT cap and adds or moves instances, at most 3% of the instances in all (about 1,500 of 50,000). Every round is proved equivalent to the frozen netlist and signed off again, and its record gives WNS, TNS and the count of changed instances.

The ECO takes 48.7 ps out of every internal path (3.75% of the period), 27 ps out of what a link port leaves inside the block and 29 ps out of a local port's share. Paths that close at 770 MHz with less than that slack are the ECO's work list.
