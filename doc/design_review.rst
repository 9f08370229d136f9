Design review
=============

The plan of ``wenchi_rtr`` was reviewed against the specification before design work. Each finding below is a fault shown by a concrete case, and the plan carries its fix. The rows marked IF are changes that the chapter Interface makes beyond the plan, given in the same form.

Bench runs are named by their ``+test`` argument, the protocol models run with ``make model``, the floorplan check is ``tests/check_floorplan.py``, and flow runs are the placement and routed run records in ``runs/``. A row is covered when its test or run exists and passes. Otherwise it is open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 8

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
     - open
   * - DR-2
     - high
     - Four routers in a ring each pin a flow clockwise on VC 0 with every VC 0 queue full. Each head is pinned to a VC with no credit and cannot use VC 3, so the ring deadlocks.
     - A pinned head that has waited ``PIN_WAIT`` cycles takes the escape port on VC 3, the pin moves there, and ``pin_timeouts`` counts it.
     - ``make model`` (deadlock), ``+test=flow_order``
     - open
   * - DR-3
     - high
     - A head of flow F arrives on VC 3 while F is pinned to an adaptive VC. The escape rule and the pin rule contradict each other, and either one breaks order or the escape network's independence.
     - A head on VC 3 always takes the escape port on VC 3 and moves the pin, and ``escape_moves`` counts it.
     - ``make model``, ``+test=flow_order``
     - open
   * - DR-4
     - high
     - Flow F runs from cube A to D. P1 goes via B, which releases it when it leaves B's buffer, and P2 then goes via C and reaches D's memory before P1.
     - Releases are per packet, separate from credits, and are chained back along the path from the destination's controller.
     - ``make model`` (order), ``+test=flow_order`` (slow receiver release)
     - open
   * - DR-5
     - high
     - Two heads of flow F arrive on two host VCs one cycle apart. The second reads the entry at RC before the first one's grant writes it, and F is granted on two ports.
     - The pin is checked in the VA cycle against the table as updated by every earlier grant, and at most one head of a flow is granted in a cycle.
     - ``make model`` (pipeline), ``+test=flow_order``
     - open
   * - DR-6
     - high
     - The front register is refilled two cycles after its flit is granted, so a VC sends one flit every two cycles and single-flit traffic on three VCs is capped at 0.6 flits per port per cycle.
     - SA grants on the count of flits written, with the refill read issued at the grant, and a bypassed head does RC during BW. The workload states its packet mix, and the single-flit figure is reported without a target. The plan's derivation still leaves 0.70 without margin.
     - ``+test=workload`` (``FIGURE throughput``), ``+test=single_flit``
     - open
   * - DR-7
     - high
     - Configuration flits never cross the switch and so never return a credit. The 33rd write on one host VC hangs, 128 writes stop the host port, and a configuration packet of several flits has no defined outcome.
     - A configuration flit takes the host input's switch slot and returns its credit and release. Further flits of the packet are dropped with their credits returned, and ``config_length_error`` is set.
     - ``+test=config``
     - open
   * - DR-8
     - medium
     - With ``tx_ready`` registered, a falling ready loses a flit and a rising one sends a flit twice. A registered ``rx_ready`` is still high at the first edge after ``rst_n`` falls, and that transfer is dropped.
     - ``tx_ready`` holds the output register directly, and a two-flit skid buffer takes the flits granted before the allocator sees the change. ``rx_ready`` falls with ``rst_n``.
     - ``+test=ready_toggle``, ``+test=core_reset``
     - open
   * - DR-9
     - high
     - Four 33.6 um macros stacked along the west edge need 134.4 um, more than the 133 um edge that 46% and 1.4 give, with no room for channels.
     - Each pair stands two deep from its edge with a channel of at least 15 um, and the fit is checked at ``DEST_ENTRIES`` = 32 too.
     - ``tests/check_floorplan.py``, placement run
     - open
   * - DR-10
     - medium
     - VA grants one head per output VC, so up to 24 grants update the flow table in a cycle. The update logic is about 12,000 cells and its loop about 1.3 ns at SS.
     - VA grants at most one head per output port in a cycle, and the area estimate counts the flow table.
     - placement run (cell count, timing of the VA loop)
     - open
   * - DR-11
     - medium
     - The typical-only macro derated by 10% reads in 240 ps, while the kit's flops slow by 1.5 times from TT to SS, which points to about 325 ps. At FF the macro's 50 ps hold exceeds a flop's 40 ps clock-to-output at 960 inputs.
     - Macro paths are budgeted at 325 ps read and 80 ps setup, one hold buffer is budgeted per macro input, and the macro clock pins are balanced with their flops.
     - routed run (timing reports, hold-buffer count)
     - open
   * - DR-12
     - medium
     - The listed stages give seven cycles from rx pins to tx pins, not six, which leaves one cycle against the limit of eight.
     - The plan states seven, RC during BW gives six for a bypassed head, and one stage is kept in reserve.
     - ``+test=latency`` (``FIGURE passthrough_latency_cycles``)
     - open
   * - IF-1
     - medium
     - ``rst_n`` falls while ``P_tx_valid``, ``P_rx_credit_valid`` or ``P_rx_release_valid`` is high. The registers clear only at the first edge after the reset synchronizer asserts, so a flit, credit or release moves at that edge from a router that is already in reset.
     - These outputs are gated with ``rst_n`` like ``P_rx_ready`` and fall without waiting for a clock edge. The path from ``rst_n`` to them has a maximum-delay bound.
     - ``+test=core_reset`` (reset during a transfer)
     - open
   * - IF-2
     - high
     - A status read is released when it executes, and its response, a data head of the same flow, is released again when the host controller accepts it. The host gets two releases for one packet, and the second matches no packet in flight.
     - The response is granted as a data head of the request's flow to the host port, and the release that the host controller returns for it is sent on ``host_rx_release_*`` as the request's release.
     - ``+test=config`` (status read)
     - open
   * - IF-3
     - high
     - After pin moves upstream, flow F has unreleased packets from inputs 0 and 2 when a head of F arrives on input 3. An entry records two arrival ports, so the third port's release goes to a wrong port, and the router upstream on input 3 keeps F pinned for good.
     - A head from a third port waits until the older port's packets are all released. A head from the older port that arrives behind the newer port's packets is counted with the older port, so its release can go upstream early. Order is not guaranteed after a pin move, and no release is lost.
     - ``make model``, ``+test=flow_order``
     - open
   * - IF-4
     - medium
     - A head with length 0 counts down from 0 and takes the next 15 flits of its VC as body, so the VC is misframed for good. A table entry with escape port 6 or 7 names no output, and its head waits forever.
     - A length of 0 is taken as 1. An escape port above 5 sends the packet to the host port on VC 3, like an invalid entry. An unknown configuration opcode does nothing and sets ``config_opcode_error``.
     - ``+test=protocol_errors``
     - open

No row is covered yet. The bench runs have not passed on the RTL, ``make model`` has no target, and neither the floorplan check nor a placement or routed run record is in the repository.
