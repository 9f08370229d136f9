Design review
=============

The plan of ``wenchi_rtr`` was reviewed against the specification before design work, and the later changes of the architecture are entered here in the same form. Each finding below is a fault shown by a concrete case, and the design carries its fix unless the row says otherwise. DR-1 to DR-12 come from the review of the plan, IF-1 to IF-4 from the chapter Interface where it goes beyond the plan, and PM-1 to PM-4 from the chapter Protocol models. DR-13 to DR-21 come from the bench, the first synthesis (run r01) and the first placement (run r02), and DR-22 from the placement of run r05. SR-1 to SR-5 come from a second review of the plan against the requirements, in which nothing was run, and each holds for the plan as written. DR-24 to DR-28 come from the review of the change of the flow-ordering table for which the RTL freeze was lifted (chapter Plan, section "RTL freeze"), reviewed against the requirements and the revised plan alone, and DR-29 from the placement of that change (run r14). DR-30 to DR-33 are faults of the RTL of commit 43d2fb9 seen at the ports with legal traffic, each with a bench test that fails on that RTL.

Bench runs are named by their ``+test`` argument, and a bench run counts as passing when the latest results of the chapter Verification say so. Those results are for the RTL of commit 6251a40, and the RTL has since changed only in the form of the flow table's owed-group flags and in comments (commits 3d50aab and 443decb). The protocol models run with ``make model`` and count as passing by the results of the chapter Protocol models. The floorplan check is ``tests/check_floorplan.py``. A flow figure counts only when a run record gives it. A row is covered when every test and run that it names exists and passes, and open otherwise.

Run r03 placed the RTL of commit 443decb, which holds the changes of DR-18 to DR-20, at a setup slack of -187.5 ps at the slow corner against -370.8 ps in r02. Runs r04 and r05 placed the RTL after the protocol fixes at -125.7 ps and -182.8 ps, and the rows of DR-18 to DR-20 give which of their paths still fail.

The flow-table change tracks only packets that arrive and leave on VCs 0 to 2, and keeps one input and one output in each entry. Pins no longer move, and heads on VC 3 no longer touch the table. This closes the findings that the two runs, the pin moves and the lower-head rule of VA answered: IF-2, IF-3, PM-1, PM-2, PM-4, DR-20, DR-21, DR-22, SR-4 and SR-6. DR-23 was closed by it only in part (see DR-32). DR-2 and DR-3 still apply with changed fixes, and DR-5, PM-3 and SR-5 still apply with the changes that their rows give. The other findings are not touched by the change. The bench figures of the covered rows were taken before the change, and a row that names a bench run or model of the flow table counts as covered again only once that run passes on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR-1
     - high
     - The core resets in mid-traffic and a port partner does not. The partner's credits toward the router stay short for good, so a full VC 3 queue leaves the escape VC dead. Its pins never release, a packet cut in mid-way is misframed after release, and transit packets right after release meet invalid tables.
     - Port partners share the core reset, and a partner's low ready only stalls the channel. The link and memory ports keep ``rx_ready`` low after reset until a configuration write enables them.
     - ``+test=core_reset``
     - covered
   * - DR-2
     - high
     - Four routers in a ring each pin a flow clockwise on VC 0 with every VC 0 queue full. Each head is pinned to a VC with no credit and cannot use VC 3, so the ring deadlocks.
     - A head from VC 0 to 2, pinned or not, that has waited ``PIN_WAIT`` cycles takes its escape route on VC 3 and is released upstream at once. The pin does not move, and ``ordering_events`` counts the event. Until the flow-table change the pin moved to the escape port and ``pin_timeouts`` counted it.
     - ``+test=flow_order`` (blocked pinned VC). The message model is too small to form the ring.
     - still applies with the changed fix, covered on the changed RTL: all 12 bench runs and the 18 runs of ``make model`` pass on commit bb3b92c
   * - DR-3
     - high
     - A head of flow F arrives on VC 3 while F is pinned to an adaptive VC. The escape rule and the pin rule contradict each other, and either one breaks order or the escape network's independence.
     - VC 3 carries no tracked packet. A head on VC 3 takes its escape route on VC 3 and neither reads nor writes the table, so the escape rule and the pin rule no longer meet. Until the flow-table change the VC 3 head moved the pin and ``escape_moves`` counted it.
     - ``make model`` (message model), ``+test=flow_order``
     - still applies with the changed fix, covered on the changed RTL: all 12 bench runs and the 18 runs of ``make model`` pass on commit bb3b92c
   * - DR-4
     - high
     - Flow F runs from cube A to D. P1 goes via B, which releases it when it leaves B's buffer, and P2 then goes via C and reaches D's memory before P1.
     - Releases are per packet, separate from credits, and are chained back along the path from the destination's controller.
     - ``make model`` (``message_hop_release`` fails without the fix), ``+test=flow_order`` (slow receiver release)
     - covered
   * - DR-5
     - high
     - Two heads of flow F arrive on two host VCs one cycle apart. The second reads the entry at RC before the first one's grant writes it, and F is granted on two ports.
     - The pin is checked in the VA cycle against the table as updated by every earlier grant, and at most one head of a flow is granted in a cycle.
     - ``make model`` (``pipeline_no_va_check``), ``+test=flow_order``, ``+test=pin_after_late_grant``
     - still applies. The second head is now checked against the entry that the first grant leaves and leaves as a protocol error (DR-25). Covered on the changed RTL: all 12 bench runs and the 18 runs of ``make model`` pass on commit bb3b92c
   * - DR-6
     - high
     - The front register is refilled two cycles after its flit is granted, so a VC sends one flit every two cycles and single-flit traffic on three VCs is capped at 0.6 flits per port per cycle.
     - SA grants on the count of flits written, with the refill read issued at the grant, and a bypassed head does RC during BW. A head without a choice of port also skips RS. The workload states its packet mix, and the single-flit figure is reported without a target.
     - ``+test=workload`` (0.710 to 0.715 on three seeds), ``+test=single_flit`` (0.653 to 0.656)
     - covered, with a margin of about 0.01
   * - DR-7
     - high
     - Configuration flits never cross the switch and so never return a credit. The 33rd write on one host VC hangs, 128 writes stop the host port, and a configuration packet of several flits has no defined outcome.
     - A configuration flit takes the host input's switch slot and returns its credit and release. Further flits of the packet are dropped with their credits returned, and ``config_length_error`` is set.
     - ``+test=config``, and every run, which writes 34 configuration packets on one host VC
     - covered
   * - DR-8
     - medium
     - With ``tx_ready`` registered, a falling ready loses a flit and a rising one sends a flit twice. A registered ``rx_ready`` is still high at the first edge after ``rst_n`` falls, and that transfer is dropped.
     - ``tx_ready`` holds the output register directly (see also DR-17). ``rx_ready`` falls with ``rst_n``.
     - ``+test=ready_toggle``, ``+test=core_reset``
     - covered
   * - DR-9
     - high
     - Four 33.6 um macros stacked along the west edge need 134.4 um, more than the 133 um edge that 46% and 1.4 give, with no room for channels.
     - Each pair stands two deep from its edge with a channel of at least 15 um, and the fit is checked at ``DEST_ENTRIES`` = 32 too.
     - floorplan check in r01 at 64 and at 32 entries, legal placement in r02
     - covered
   * - DR-10
     - medium
     - VA grants one head per output VC, so up to 24 grants update the flow table in a cycle. The update logic is about 12,000 cells and its loop about 1.3 ns at SS.
     - VA grants at most one head per output port in a cycle, and the area estimate counts the flow table.
     - r01 (flow-table flops), placement of the present RTL (timing of the VA loop)
     - open. r02 misses on the VA path by 371 ps (DR-18), and the RTL has not been placed since.
   * - DR-11
     - medium
     - The typical-only macro derated by 10% reads in 240 ps, while the kit's flops slow by 1.5 times from TT to SS, which points to about 325 ps. At FF the macro's 50 ps hold exceeds a flop's 40 ps clock-to-output at 960 inputs.
     - Macro paths are budgeted at 325 ps read and 80 ps setup, one hold buffer is budgeted per macro input, and the macro clock pins are balanced with their flops.
     - routed run (timing reports, hold-buffer count)
     - open, no clock tree or routed run
   * - DR-12
     - medium
     - The listed stages give seven cycles from rx pins to tx pins, not six, which leaves one cycle against the limit of eight.
     - The plan states seven, RC during BW gives six for a bypassed head, and a head without a choice of port skips RS and takes five. One stage is kept in reserve.
     - ``+test=latency`` (5 cycles)
     - covered for heads without a choice of port, which are the only ones the run sends
   * - IF-1
     - medium
     - ``rst_n`` falls while ``P_tx_valid``, ``P_rx_credit_valid`` or ``P_rx_release_valid`` is high. The registers clear only at the first edge after the reset synchronizer asserts, so a flit, credit or release moves at that edge from a router that is already in reset.
     - These outputs are gated with ``rst_n`` like ``P_rx_ready`` and fall without waiting for a clock edge. The path from ``rst_n`` to them has a maximum-delay bound.
     - ``+test=core_reset`` (reset during a transfer)
     - covered
   * - IF-2
     - high
     - A status read is released when it executes, and its response, a data head of the same flow, is released again when the host controller accepts it. The host gets two releases for one packet, and the second matches no packet in flight.
     - The response is granted as a data head of the request's flow to the host port, and the release that the host controller returns for it is sent on ``host_rx_release_*`` as the request's release.
     - ``+test=config`` (status read)
     - closed by the flow-table change, and DR-24 replaces its fix
   * - IF-3
     - high
     - After pin moves upstream, flow F has unreleased packets from inputs 0 and 2 when a head of F arrives on input 3. An entry records two arrival ports, so the third port's release goes to a wrong port, and the router upstream on input 3 keeps F pinned for good.
     - The entry holds two runs, each from one input to one output (PM-2). A head whose grant would need a third run waits until the older run is released, so no release goes to a wrong port.
     - ``+test=flow_order``, ``+test=release_return_path``
     - closed by the flow-table change. An entry has one input, and a head of another input is a protocol error released on its own port (DR-25)
   * - IF-4
     - medium
     - A head with length 0 counts down from 0 and takes the next 15 flits of its VC as body, so the VC is misframed for good. A table entry with escape port 6 or 7 names no output, and its head waits forever.
     - A length of 0 is taken as 1. An escape port above 5 sends the packet to the host port on VC 3, like an invalid entry. An unknown configuration opcode does nothing and sets ``config_opcode_error``.
     - ``+test=protocol_errors``
     - covered
   * - PM-1
     - high
     - A packet of flow F from B's host leaves B on NEXT and at C takes the escape port, which leads back to B on VC 3. With one input port per entry, both releases that come back to B go to the same input, so C is released twice and B's host never.
     - A release is matched to one arrival of the flow and goes to that arrival's input port.
     - ``+test=release_return_path`` (the model run that covered it went with the change)
     - closed by the flow-table change. The packet that returns to B on VC 3 does not touch the table and is never released
   * - PM-2
     - high
     - In the PM-1 path with two packets, releases matched in the flow's overall grant order go both to the host arrivals, so B owes C nothing. C releases P0's first pass only after B releases the return pass, which B can match only to a release from C, and both counts stay at one for good.
     - Releases are matched per output. A release from output *o* goes to the input of the oldest unreleased packet of the flow granted on *o*, and the flow entry keeps two runs, each from one input to one output.
     - ``+test=release_return_path`` (the model run that covered it went with the change)
     - closed by the flow-table change. An entry has one output, so there are no runs to match
   * - PM-3
     - high
     - Two heads of F on host VCs 1 and 0 arrive one cycle apart and both read the entry unpinned at RC. The first is granted on Y. If RS keeps using the entry read at RC, the second keeps asking for X and VA refuses it every cycle, until a release comes or ``PIN_WAIT`` moves F to the escape port and breaks its order.
     - Route selection takes the pin from the flow table as it stands in each cycle (the head's copy, which follows every grant of its flow), so a head loses at most one cycle after the entry changes.
     - ``make model`` (``pipeline_rc_pin`` fails without the fix), ``+test=pin_after_late_grant``
     - still applies. The second head now leaves as a protocol error once the first is granted (DR-25). Covered on the changed RTL: all 12 bench runs and the 18 runs of ``make model`` pass on commit bb3b92c
   * - PM-4
     - low
     - In the PM-1 path one packet arrives twice at a router through its own escape route. The chapter Interface said that a flow arrives on two input ports at once only after an event upstream, but the event is counted at the router where the packet returns.
     - The chapter Interface says "only after an event, which is counted at the router that the packet returns to".
     - ``+test=release_return_path`` (one ``pin_timeouts`` and no further event)
     - closed by the flow-table change. VC 3 arrivals are not tracked, and the sentence is gone from the chapter Interface
   * - DR-13
     - high
     - A pinned flow's next head finds its entry invalid, or its destination at or beyond ``DEST_ENTRIES``. With the pin row last in the routing table, the invalid-entry row sends the head to the host port on VC 3 while earlier packets of the flow are still in flight on the pinned port, and no event is counted.
     - The pin row comes first, so a pinned head that is not on VC 3 takes the pinned port and VC whatever the entry holds.
     - ``+test=flow_order`` (entry rewritten, made invalid). A pinned flow's destination beyond the table no longer occurs, since a flow keeps one destination
     - covered
   * - DR-14
     - high
     - A pinned head is granted its pinned VC while that VC holds no credit. It then waits in switch allocation, where no wait counter runs, so ``PIN_WAIT`` never fires and the ring of DR-2 deadlocks in spite of its fix.
     - VA grants only a free output VC that holds credits for the head's whole packet (SR-1, which replaced the rule of one credit), so the head keeps waiting in route selection and can time out.
     - ``+test=flow_order`` (pinned VC without credits, ``PIN_WAIT`` 40)
     - covered
   * - DR-15
     - medium
     - The first synthesis at ``DEST_ENTRIES`` = 64 gives 152,426 cells, against the estimate of about 50,000 (r01).
     - ``DEST_ENTRIES`` defaults to 32, the smallest size the specification accepts. This saves about 4,100 cells (148,321 cells in r01's 32-entry variant), so the size stays far above the estimate (DR-16).
     - r01 (32-entry variant, floorplan check), every bench run writes all 32 entries
     - covered
   * - DR-16
     - high
     - The design is about four times the specification's estimate of 50,000 cells even at ``DEST_ENTRIES`` = 32: 203,233 cells after synthesis of the frozen RTL and 205,126 placed (r07, r08), against the sign-off limit of 1.5 times the planned 100,000. The flow-ordering table dominates it, with 116,529 generic cells. Its early release on a pin move and its six read multiplexers take about 25,000 each, and the owed releases about 13,000 (chapter Flow-ordering table and releases). At this size the detailed router needs about 47 GB. In r06 it was killed by the machine's 47 GB memory limit a fifth of the way into its first pass. With a 48 GB swap file in r08 its memory levelled off at 43 to 47 GB, but the first pass would have taken about 67 minutes at 8 threads and left more than 54,000 violations for the later passes. In r10 the first iteration took 76 to 80 minutes at 8 threads, held up to 48 GB and left 119,697 violations, most of them on M2, and the sign-off size check counts 184,580 cells with buffers and ties aside, against its limit of 150,000 (r10c).
     - The flow-ordering table was changed (DR-24 to DR-28). Escape traffic is not tracked, and each entry holds one input and one output with 6-bit counts, which removes the early release, the second run, the pairs of heads and the lower-head rule of VA. The RTL freeze was lifted for this change alone. The outline follows the netlist, and the ECO's instance limit and the SLVT share are counted on the real cell count.
     - r01, r07, r08 and r10c (cell counts of the earlier table), r06, r08, r10 and r12 (detailed route), the table's synthesis by function, and the synthesis and route of the changed RTL
     - open until the changed RTL is synthesized and routed
   * - DR-17
     - high
     - ``P_tx_ready`` drives only the hold of the output port's registers, to stay within the port budget, and the switch allocator sees only the port's registered occupancy. When ready falls, the flit in ST and the flit granted in that cycle still arrive at the held output register, and one of them is lost.
     - Each output port keeps two skid entries behind its output register (262 flops a port). A flit is granted to an output only while the held flits, the flit in ST and the new one fit in these three registers.
     - ``+test=ready_toggle`` (ready low in 35% of cycles, stalls in mid-packet on every port)
     - covered
   * - DR-18
     - high
     - A bypassed flit asks for VC and switch allocation in its BW cycle, so the input register reaches the allocators, the output VC ownership bits 223 um away, the congestion counts and every queue count in one cycle. r02 misses 770 MHz at the slow corner by 371 ps on these paths, which are 26 to 37 cells deep.
     - A bypassed flit bids from the cycle after BW. The ownership bits are kept in the VC allocator next to the grant, and an input's local switch slot (configuration or drop) is decided from registers.
     - placement of the present RTL (r02 gives the failing figures)
     - covered. No failing path of r04 or r05 starts at a bypassed flit in its BW cycle
   * - DR-19
     - high
     - The credit-to-choice loop, which the specification fixes in one cycle, takes a returned credit through the counts, the congested flags, every route unit's choice and wait counter and the VC allocator's pointers. r02 misses on it by 100 to 185 ps.
     - Every next value that a credit can affect is worked out from registers for a return and for none, and the returned credit only selects. This covers the VC counts, port totals and congested flags, the free-VC check and assigned VC of the VC allocator and the credit check of each switch request. The switch wavefront is settled for every starting diagonal at once, and the destination table is read for each kind of head in parallel.
     - placement of the present RTL (r02 gives the failing figures)
     - covered for the loop through the counts and flags. r04 and r05 have no failing path from a credit input register
   * - DR-20
     - medium
     - The flow-table update takes the run counts through about 30 cells to the next run ports, and r02 misses on 1,173 of its endpoints by up to 150 ps.
     - Each run count is a plain up-down counter, the shift from the newer to the older run is taken from the present counts, and an entry offers one run at a time for owed releases.
     - placement of the present RTL
     - closed by the flow-table change. The run shift and the absorb count are gone, and each count is a 6-bit up-down counter. The update path is timed again at the first placement of the changed RTL
   * - DR-21
     - high
     - In the PM-1 path, router B holds flow F as an older run from the host to NEXT, whose release waits at C, and a newer run from the host to the escape port after ``PIN_WAIT``. The packet that comes back on VC 3 from NEXT needs a third run, so it waits until the older run is released. That release needs the packet's own delivery, so the release chain of PM-1 deadlocks. ``PIN_WAIT`` gives no way out, because the head already asks for its escape port on VC 3.
     - The early release on a pin move (PM-5 in the chapter Protocol models): at the moving grant, the runs on the old output owe all their packets upstream at once and hand their in-flight count to a 9-bit absorb count of that output, which takes its later releases first and keeps the flow pinned. The older run is then freed by the router's own sends, so the returning head waits only for those. A move waits while the absorb count is held. The fix adds 1,560 flops.
     - ``+test=release_return_path`` (32 early releases to the host at the move, one release to the host and one to link 2 after two from link 0, the 32 later link 2 releases absorbed), the reference model's release tests
     - closed by the flow-table change. An entry has no runs, and a head that returns on VC 3 never waits on the table
   * - DR-22
     - medium
     - In run r05 the VC allocation loop missed setup by 85.8 ps, from a route choice through the pin and VC checks, the check that only the lowest requesting head of a flow asks, and the per-port arbitration to the ownership bits. The one-head-per-flow check waited on the other heads' pin and VC checks, so the two ran in series.
     - A head does not request while a head of its flow with a lower number holds a registered route choice, whether or not that head can be granted, so the check reads registers only. The lower head never waits on the higher one, because it waits only for an output VC, credits, the flow's runs or its pin, none of which the higher head holds while it is not granted (chapter Flow-ordering table and releases). The choice's port is also registered in one-hot form.
     - all 12 bench runs (``+test=flow_order`` and ``+test=congestion`` among them), the placed timing of the allocation loop, and the pipeline model runs of the earlier table, which went with the change
     - the lower-head rule is gone with the flow-table change, but the allocation loop misses again: -205.1 ps at placement (run r14, commit bb3b92c), from the output-VC ownership through the pin check, the error-release filter, the round-robin pick and the one-grant-per-group check to the grant. Open
   * - DR-23
     - low
     - A lower head that a grant from another input has made ineligible keeps its route choice, so it holds back the higher heads of its flow until the route unit refreshes its entry. A refresh needs a cycle in which its input register holds no flit and nothing lands, so the wait of a higher head can depend on unrelated traffic at the lower head's input. The wait counter of a held-back head keeps running, so ``PIN_WAIT`` can expire and move the pin of a head that only waited behind a lower one.
     - The flow-table change removed the lower-head rule, but the same wait remained for a head's own view of its flow, which only a refresh brings up to date (DR-32, DR-33). A view is now marked stale when a release or a send of its flow arrives, and a stale view is refreshed ahead of new lookups once it has waited four cycles for a free one.
     - ``+test=pin_ends_on_busy_input``, ``+test=room_on_busy_input``
     - covered: both pass on the mended RTL
   * - SR-1
     - high
     - Four routers form a ring and each sends 9-flit packets two hops clockwise on VC 0. A head may take a free adaptive VC that holds a single credit, and a port with a nearly full VC 0 is not congested while it has 96 of its 128 credits free. Each head then takes the last slot of the next VC 0 queue while its body stays at the front of its own queue. Every queue is full with a body flit at its front, and neither the escape VC nor ``PIN_WAIT``, which act on heads only, can free the ring. A bench with one router and draining receivers never shows it.
     - A head is granted an output VC only when the VC holds credits for the whole packet (1, 5, 9 or 15 by length), on adaptive, pinned and escape VCs alike, so that a granted packet always fits downstream and no body flit waits behind another packet. Route selection uses the same need. DR-14's rule of one credit is replaced by this one.
     - ``+test=flow_order`` (5-flit head held back at 4 free slots, single-flit head sent with one), the scoreboard's check of the receiver's free slots at every head in every run, the reference model tests of each length step
     - covered
   * - SR-2
     - high
     - Flits A, B and C stream to one link. When the receiver drops ready with A in the output register, B in the switch stage and C granted, B finds the output register held and is overwritten by C, and both are lost after their credits went upstream. Traffic with ready always high passes.
     - The design already carries the fix of DR-17: two skid entries behind each output register, and a switch grant only while the held flits, the flit in the switch stage and the new one fit.
     - ``+test=ready_toggle`` (streaming phase: 5- and 9-flit packets back to back to one port, ready dropped 72 times for 1 to 9 cycles in mid-packet)
     - covered
   * - SR-3
     - high
     - The plan keeps the block's routing off the reserved third of M7 with obstructions and says that they also appear in the LEF. At the chip level a LEF obstruction closes the track, so the reserved tracks are closed to the bus they were reserved for, while the tracks that carry the block's own M7 wires are left open. Every block-level check passes, and the fault shows only at integration.
     - The abstract LEF leaves the reserved M7 tracks open and obstructs the two thirds that the block may use. The obstructions on the reserved tracks stay in the block's own routing flow only.
     - ``tests/check_abstract.py`` on the abstract written from the final database, in ``make signoff``
     - open until the abstract is written from a routed database
   * - SR-4
     - high
     - Flow 5 arrives on link 0 and is granted, an upstream pin move brings its next packet in on link 1, and an entry with one input field and one count sends both releases to link 1. The router behind link 0 keeps the flow pinned for good, and the one behind link 1 gets a release too many.
     - Already handled by PM-1 and PM-2: the entry keeps two runs, each with its own input, in-flight and unreleased counts, and each release is owed to the input of its own run. The early release on a pin move (DR-21) keeps the returning packet from waiting for a third run.
     - ``+test=release_return_path`` (one release to the host and one to link 2 after two releases from link 0, every upstream count back to zero), the reference model's release tests
     - closed by the flow-table change. A head of a second input is a protocol error, released on its own port (DR-25)
   * - SR-5
     - high
     - The local host has flow 5 in flight to the memory port when a packet of another cube, also on flow 5, enters on link 0 for link 2. The pin overrides its destination, so the memory controller receives it. A memory response that reuses its request's flow ID fails the same way. A bench that gives each source and destination pair its own IDs passes.
     - The chapter Interface states that a flow ID belongs to one source and one destination across the fabric until its last packet is released, that responses and status reads use IDs of their own, and what a source must wait for after an event. The router cannot detect a reused ID, since it would need the destination of every flow.
     - the reference model's usage error for a reused ID, the bench's check that it gives no open flow another source or destination
     - still applies to responses, which use flow IDs of their own. A status read no longer needs one, since its response is not tracked (DR-24)
   * - SR-6
     - medium
     - Found by the bench's flow-table sweep. A flow has arrived on two inputs, and both runs hold packets in flight on one output with their releases held. A VC 3 head from the newer run's input must move the pin, but its grant needs a third run, and the early release happens only at that grant. The head therefore waits for a downstream release rather than for the router's own sends, which the chapter Interface had claimed.
     - None in the RTL. The chapter Interface now states the wait. It needs the flow to have arrived on two inputs, which takes an event upstream, and the packets that the head waits for are ahead of it. An early release on a move request rather than on its grant would end the wait, and is not modelled.
     - ``+test=flow_order`` leaves the case out and lists it among its weak checks
     - closed by the flow-table change, which has no runs
   * - DR-24
     - high
     - The host sends a status read on flow 9, VC 0. The router releases it at execution and then grants the response on VC 0 of the host output as a tracked packet. The host controller releases the response too, so the router sends a second release for flow 9, and a data packet that the host has already sent on flow 9 follows the stale pin back to the host port.
     - Packets that the router makes itself are never tracked. The status response leaves on VC 3 of the host output whatever VC the request came on, writes nothing in the table and is not released. The release at execution is the request's only one. This replaces the fix of IF-2.
     - ``+test=status_untracked`` (a status read on each host VC followed at once by data on the same flow ID, with exact release counts)
     - covered: the bench run and the models pass on commit bb3b92c
   * - DR-25
     - high
     - While the host rewrites routes, routers W, X, Y and Z send destination T around a square. Packet P1 of flow F returns to W on the Z input while W's entry for F is live for the host input. It escapes as a protocol error, but its release is owed to the entry's only input, the host, so Z, Y and X never get theirs and F stays pinned around the loop until reset.
     - A head on VC 0 to 2 whose flow entry is live for another input port or VC is sent on its escape route on VC 3 without touching the table and sets ``flow_error``. Its release goes back to its own input through a one-entry error-release register of that input, sent ahead of the table's owed releases. Every arrival on VC 0 to 2 gets exactly one release, on its own port.
     - ``+test=flow_error_release`` (a head of a live flow on a second input, with exact release counts per port), the message model of ``make model`` (the same case)
     - covered: the bench run and the models pass on commit bb3b92c
   * - DR-26
     - medium
     - Flow F has one packet in flight on port 2 and nothing owed. In one cycle a second head of F reaches ``PIN_WAIT`` and escapes, which owes one release at once, while port 2 releases the first packet, which owes another. A single owed count that moves by at most one in a cycle loses one of them, and the upstream count never reaches zero. An owed count near its limit also overflows, since releases are never refused.
     - The entry keeps an in-flight count and an unreleased count (in flight plus owed). Tracked grants raise both counts, a received release lowers the in-flight count, and a send lowers the unreleased count while it exceeds the in-flight count. The escaping head's release goes through the error-release register, not the table. Each count moves by at most one in a cycle, and only grants raise a count, so a head waits at the limit of 63.
     - ``+test=count_collision`` (escape and release in one cycle, a count at its limit), the pipeline model of ``make model`` (timeout and release in one cycle)
     - covered: the bench run and the models pass on commit bb3b92c
   * - DR-27
     - medium
     - Cube B resets alone in a ring of cubes while cube A has three packets of flow F pinned toward B. Their releases never come back, so A's counts for F never reach zero, F's heads escape after every ``PIN_WAIT``, and the flow ID is lost to the host until A is reset.
     - A fabric resets as a whole, and the chapter Integration notes states it. A cube that resets alone strands its neighbours' counts toward it, and traffic goes on through VC 3 with ordering events until the neighbours reset. No recovery command is added.
     - chapter Integration notes, ``+test=core_reset`` (a core reset of the router clears every entry). The reset of a neighbour is outside the bench
     - covered: ``core_reset`` passes on commit bb3b92c
   * - DR-28
     - low
     - Requests and responses share VC 3. A memory controller that stops taking VC 3 requests while its own VC 3 responses are blocked can deadlock the escape network.
     - Endpoints accept VC 3 traffic without waiting for their own injection. The chapter Integration notes states it as a rule for the port partners.
     - chapter Integration notes
     - covered
   * - DR-29
     - high
     - Tracked heads of flows 3 and 5, both in the first group of eight flow IDs, win outputs 0 and 1 in one cycle. The table writes one grant of a group in a cycle, so the allocator compares the group bits of the six winners after the round robin and takes back the grant of output 1. That compare sits on the loop from the output-VC ownership bits to the grant, which missed setup by 205.1 ps at placement (run r14, commit bb3b92c). The same RTL without the compare read -36.7 ps (trial r17).
     - The table takes one tracked grant for each output port in a cycle, with a write select in each entry, so no grant depends on another output's winner. A flow still takes at most one tracked grant in a cycle: a head with a tracked choice waits while a lower head of its flow holds a tracked choice, on flow compares registered a cycle ahead. Such heads meet only in a protocol error, and the waiting head then leaves as one.
     - ``+test=flow_order`` (group grants of two flows of one group taken at one edge, and 168 pairs of heads of one flow on two inputs or two VCs of one input), the pipeline model of ``make model`` (one grant of the flow in a cycle)
     - covered: all 12 bench runs pass
   * - DR-30
     - high
     - Link 0 sends single-flit packets back to back on VCs 0, 1 and 2, each to a destination with an empty mask, so every head leaves on link 1 VC 3 as an ordering event and owes its release through link 0's one error-release register. The filter let the lowest owing VC through, and VCs 0 and 1 offered a new head at every other opening of the register, so the head of VC 2 waited 3,137 cycles, until the other streams stopped. A head that arrived on VC 3 has no wait limit, so such a wait is a hang of its VC.
     - The owing heads of an input take the register in turn, starting from the VC after the last one granted.
     - ``+test=release_register_turns`` (longest gap between departures of one VC: 6 cycles, against 1,100 on 43d2fb9)
     - covered
   * - DR-31
     - high
     - Link 0's VCs 0 and 1 both wait for link 1 VC 0, and VCs 2 and 3 keep winning other VCs of link 1. One round-robin pointer per output moved past the winner of every grant on any VC of the port, so in a repeating three-cycle round the pointer was above link 0 VC 1 whenever link 1 VC 0 came free. That head was never granted and left at ``PIN_WAIT`` as an ordering event, though the port was not congested.
     - Each output VC has a round robin over the 24 heads that want it, and each output a round robin over its wanted VCs. A head whose output VC is free is granted within 24 grants of that VC, and the VC within four grants of the port.
     - ``+test=output_vc_turns`` (longest gap 7 cycles and no ordering event, against 517 cycles and a time-out on 43d2fb9)
     - covered
   * - DR-32
     - high
     - Flow 110 has 32 packets in flight to the memory port, its entry is rewritten, and one more head waits for its pinned memory VC. Link 0 then takes a flit of another flow in most cycles while the memory controller releases the 32 packets. The head's view of its flow was a copy made at its lookup, and a refresh ran only in a cycle in which the input register held no flit and nothing landed, so the head kept its old pin after the count reached zero and left at ``PIN_WAIT`` on VC 3 as an ordering event.
     - A view is marked stale when a release or a send of its flow arrives, when it was read while its own VC's last grant was still in the grant registers, and while it is foreign. Refreshes take stale views first, once VA has passed over their head in two cycles running, and such a view that has waited four cycles for a free lookup takes the next one ahead of every head.
     - ``+test=pin_ends_on_busy_input`` (the head leaves 11 cycles after the last release with link 0 busy in every cycle, against 1,378 cycles on 43d2fb9)
     - covered
   * - DR-33
     - high
     - Flow 30 from link 1 has 63 unreleased packets on link 2, and its 64th head waits at the count limit while link 1 takes a flit in every cycle. The send upstream that made room never reached the head's copy of the entry, so the head waited for ``PIN_WAIT`` and left on VC 3.
     - As DR-32: the send marks the view stale, and the refresh follows within five cycles.
     - ``+test=room_on_busy_input`` (granted on its pin 5 cycles after the send with link 1 busy, against 1,397 cycles on 43d2fb9)
     - covered
