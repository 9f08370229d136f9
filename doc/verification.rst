Verification
============

The top-level testbench ``wenchi_rtr_tb`` drives one ``wenchi_rtr`` from its pins and checks it against the Interface chapter alone. It plays every port partner. A sender and a receiver stand at each of the six ports, and a configuration driver writes the host port. A scoreboard follows every packet from the rx pins to the tx pins and every credit and release back. The bench reads no signal inside the design, overrides no parameter and writes no file, so it runs unchanged on the RTL and on netlists. Runs are selected with ``+test=NAME``, and ``+period_ns`` sets the ``clk`` period (1.2987 ns by default). ``ref_clk`` runs at 10 ns with an odd phase offset to ``clk``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/wenchi_rtr_bus.sv``
     - the pins of the router as one interface
   * - ``tb/wenchi_tb_pkg.sv``
     - sizes, the head and status formats, packet records
   * - ``tb/wenchi_bench_pkg.sv``
     - the partners, the scoreboard, the configuration driver and the runs, as one class
   * - ``tb/wenchi_rtr_tb.sv``
     - clocks, the router instance, and the copy of the partners' outputs to the pins after each edge

The bench is a class because Verilator inlines every task and function of a module at each call site. As module code the runs compiled into one coroutine of 270,000 lines and took 34 minutes to build. As class methods they build in under a minute.

Every rising edge of ``clk`` the bench samples the router's outputs as they were before the edge, updates the scoreboard and computes the partners' outputs for the next cycle. Test sequences run on the falling edge.

Partners
--------

A sender holds 32 credits for each VC and offers one flit per cycle, rotating over the VCs that have a flit and a credit. Packets of 1 to 9 flits are contiguous on their VC. Valid, VC and flit are held while ``P_rx_ready`` is low.

A receiver offers 32 flits of buffer for each VC and fails the run if the router sends a flit beyond them. It returns one credit per cycle at most, after a delay drawn from a range set by the run, with its own congestion bit. It can withhold credits up to a quota (at most a given number on each VC) to make a port congested. It returns one release per cycle at most, a set delay after it has taken a packet's last flit, and can hold its releases, for the whole port or for one flow. It can drop ``P_tx_ready`` at random in any cycle, or follow a plan of drops of given lengths, each of which starts only after one to four transfers in a row, so that it lands while the port streams at full rate. While ``P_tx_ready`` is low the receiver checks that ``P_tx_valid``, ``P_tx_vc`` and ``P_tx_flit`` stay unchanged.

The partners share the core reset. They drop their outputs at the first edge at which ``rst_n`` is low, forget every packet in flight and restore their credits.

Every run first writes all 32 entries of every input's destination table on host VC 0, raises ``PIN_WAIT`` to 65,535 and enables all ports. These are 34 configuration packets on one VC, more than the sender's 32 credits, so DR-7's 33rd write occurs in every run. Heads wait up to about 1,000 cycles under random load, and a pinned head that waits ``PIN_WAIT`` cycles may move its pin, which would exempt its flow from the pin and order checks. The raised ``PIN_WAIT`` keeps every pin fixed, and the runs that test the timeout set 16 or 40.

.. list-table:: Destination table written at the start of every run
   :header-rows: 1

   * - entries
     - valid
     - candidate mask
     - escape port
   * - 0 to 17
     - 1
     - port *d* mod 6
     - *d* mod 6
   * - 18 to 23
     - 1
     - ports *d* mod 6 and (*d* + 3) mod 6
     - *d* mod 6
   * - 24
     - 1
     - empty
     - 3
   * - 25
     - 1
     - port 1
     - 7, so the host port on VC 3
   * - 26 to 31
     - 0
     - any
     -

Entries 26 to 28 are rewritten by the runs that need a particular mask. Destination IDs 32 to 127 lie beyond the table and go to the host port on VC 3.

Random traffic draws 75% of its destinations from entries 0 to 17, 17% from entries 18 to 25 and 8% from IDs 26 to 127, most of which lie beyond the table. Flow IDs 0 to 107 are data flows, 18 for each source port, and a flow keeps one source and one destination until the router has released its last packet, as the Interface chapter requires. A packet takes a flow of its source that already carries its destination, or else a free one. Packets on VC 3 keep flows of their own for each escape port, so that they move no pin. Random traffic leaves six flows of each source free for the directed packets, and skips a packet when none is left. Flows 108 to 127 are configuration flows, and each is held by one configuration packet until the router releases it, so a status read always uses a flow with nothing else in flight. The limit and flow-table sweeps of ``flow_order`` lend each of them in turn to data packets while no configuration packet holds it, and check it as a data flow until it is handed back.

Scoreboard
----------

Each packet carries its record number in bits 127:112 of every flit, and its body flits carry their index. A run can create at most 65,536 packets. The checks are:

* Integrity. Every flit arrives exactly as sent, every packet exactly once, and body flits follow their head on the same output VC with no other flit between them.
* Route. The output port and VC are legal by the routing table of the Interface chapter, taking its rows in order. A head that is not on VC 3 may take the output of any packet of its flow that was unreleased when the head arrived, whatever the entry holds. Otherwise the entry decides. Where configuration writes to the entry are in flight, every version that can have been in force between the head's arrival and its departure is accepted. A write is taken to be in force no earlier than its acceptance on ``host_rx`` and no later than its release on ``host_rx_release``. Writes racing lookups go on one host VC, whose writes execute in order. Some runs also state the one output they expect.
* Pin. Two packets of a flow whose times from departure of the head to release by the receiver overlap must use the same output port and VC. Both are then in flight at the router together.
* Order. Packets of a flow that arrive on one VC of one input leave in their arrival order. Flows that a run exposes to a counted pin move are exempt from the pin and order checks.
* Credits. A credit on ``P_rx_credit_*`` must match a flit that the router holds on that VC. A receiver fails the run if the router sends a flit on a VC for which it holds no credit. When a head leaves on an output VC, the receiver must have at least the packet's need of free slots there (1, 5, 9 or 15 by length), counting every flit that it holds and has not yet freed with a credit. The receiver frees a slot no later than the router can count its credit, so this bounds the router's own count at the grant. At the end every sender holds 32 credits on every VC.
* Releases. Each receiver release on output *o* is matched to the oldest unreleased packet of that flow whose head left on *o*, and is owed to that packet's input port. While no event is counted for a flow, its packets on one output share the pinned VC, so this is the order in which they were granted. A head that leaves on another port than unreleased packets of its flow has moved the pin, and those packets are owed upstream at once and join the flow's absorb count for their port. Later releases from that port are taken by the absorb count first and are owed nowhere. A packet that leaves on the old port after the moving head was granted before the move and joins the absorb count too. A release on ``P_rx_release_*`` must not exceed the packets of that flow taken on that port. For a flow without a counted event it must also not exceed the releases owed there, and for every flow the releases sent upstream must not exceed those owed. The bench learns of a move only when the moving head leaves, a few cycles after the grant that sends the early releases, so a release beyond those owed fails the run only if it is still unexplained 16 cycles later. At the end the releases on each port equal the packets taken there, for every flow, configuration packets included.
* Flows. A data packet may not take a flow that has packets open from another source or to another destination, except a packet that the run sends back through the router as an escape route upstream would. Data packets never take configuration flows.
* Ready. ``P_rx_ready`` is low at the first two edges after ``rst_n`` rises and follows the port enables after that, with the host port always enabled. While ``rst_n`` is low, ``P_rx_ready``, ``P_tx_valid``, ``P_rx_credit_valid`` and ``P_rx_release_valid`` must be low.
* Status. A status read is decoded by the Status response table and compared with the counters, sticky bits, enables (bit 4 is not compared), interval and ``PIN_WAIT`` that the bench expects, and, where the run asks, with the congested and remote flags. Its head fields, reserved bits and output VC are checked too.

A head that leaves more than ``PIN_WAIT`` cycles after its transfer on ``P_rx_flit`` may have timed out. The bench prints a note, exempts its flow from the pin, order and owed-release checks, and accepts one more ``pin_timeouts`` in the status. With the raised ``PIN_WAIT`` this happens only in ``core_reset`` after the reset, and not at all on the RTL of commit 20fb991.

The Interface chapter does not give the delay from a release on ``P_tx_release_*`` to the lower in-flight count. The bench takes a release to count from the edge after the one that captures it. A release driven in the cycle before a head's transfer therefore reaches the input registers at the same edge as the head, and the head may still follow the pin that the release ends.

Every failed check prints a line that starts with ``ERROR`` and gives the cycle, the time and the packet. A run that fails ends with ``BENCH FAIL``. It also stops at the 25th error or when its watchdog expires (60,000 cycles by default and 90,000 in ``flow_order``, or ``+watchdog=N``). Every run ends by waiting until all packets are delivered and all credits and releases have returned. It then reads the status and checks every packet, credit and release count. Only then does it print ``BENCH PASS``, and only if no check failed. ``+trace`` prints every accepted head, every departure, every release and the packet that each receiver release is matched to.

Runs
----

The protocol model chapter's findings are named PM-1 to PM-4.

.. list-table::
   :header-rows: 1
   :widths: 14 62 10 14

   * - run
     - checks
     - covers
     - figures
   * - ``workload``
     - Uniform random destinations (entries 0 to 17, three for each port), single-flit and five-flit packets with equal probability, three packets always queued on each of VCs 0 to 2 at every source, credits and releases returned in the next cycle. The flow of a packet is 18 *input* + *destination*. Delivered flits per port per cycle are counted over 36,000 cycles after 1,500 of warm-up, and the run fails below 0.70. This run gives the activity for power.
     - DR-6
     - ``throughput``, ``throughput_window_flits``, ``throughput_window_cycles``, ``steady_start_ns``, ``steady_end_ns``
   * - ``single_flit``
     - The same workload with single-flit packets only, counted over 6,000 cycles.
     - DR-6
     - ``single_flit_throughput``
   * - ``latency``
     - One packet at a time from every input to every output, on an adaptive VC (single flit) and on VC 3 (five flits). The figure is the largest number of clock edges from the transfer of a head on ``P_rx_flit`` to its transfer on ``P_tx_flit``. The run fails above 8. Each head must take the candidate port. Then, for every input *d* and every ordered pair of VCs, the other five inputs keep output *d* + 1 busy with single-flit heads, and *d* sends a head on the first VC to that output and one on the second VC to the idle output *d* + 2, at three phases. The second head has a single candidate and meets no contention, so it must leave exactly 5 cycles after its transfer, as the plan's Pipeline and latency section gives, or 6 when input *d* sent another flit in its fifth cycle.
     - DR-12
     - ``passthrough_latency_cycles``
   * - ``congestion``
     - Receivers withhold credits until exactly 65, 64 and 70 are out on ports 0, 2 and 5. The status must then show ports 0 and 5 congested and port 2 not. Returned credits must carry state 0 with two ports congested and 1 with three. Heads with one congested candidate take the other one. Heads whose candidates are all congested, or whose mask is empty, take the escape port on VC 3. With the interval at two ticks, the receivers' congestion bits set the remote flags of the west group (both members, and one member alone, which is exactly half), of the host and of the memory group. Heads then avoid the remotely congested group. Last, the escape VC of every output is filled and its credits held, and for each output, each need (1, 5, 9 and 15 credits, from heads of 1, 5, 9 and 10 flits) and each input and VC, a head to entry 27, whose mask is empty, waits with one slot fewer than its need. The last change of the count before the head is always a flit sent. One credit is then returned, and the head must leave on that escape VC at exactly the sixth edge after the credit was driven: the credit arrives in the next cycle, the choice of that cycle's end takes it, the head is granted in the cycle after, and the switch and the output register take two more.
     -
     -
   * - ``flow_order``
     - Heads of one flow at once on VCs 0 to 2 of each of four inputs, a flow for each input, with releases delayed 150 to 300 cycles. One destination from three inputs whose tables point to different ports, a flow for each input, each leaving by its own table. A pinned VC with no credit left, with ``PIN_WAIT`` at 40, must move the next head to its escape port on VC 3 and count one ``pin_timeouts``. With ``PIN_WAIT`` at 300 and the receiver holding 28 flits of the pinned VC, a five-flit head must wait 60 cycles and leave on that VC once one more slot is freed, with no event counted. A single-flit head must then leave with one free slot, and wait with none. A head freed by a credit must not leave before the fourth edge after that credit was driven, since the credit counts two cycles after it arrives and the flit leaves through the output register. A head on VC 3 of a pinned flow must move the pin and count one ``escape_moves``. A pinned flow must keep its output when its entry is rewritten to another port and when the entry is made invalid. Every flow ID is then taken to the limit of a run, six flows at a time. Flow *f* sends 256 single-flit packets from input *f* mod 6 to the next port, on VCs 0 to 2, with its releases held. Exactly 255 of them must leave, in any order across the VCs, and the last only once the releases return. The limit is then met four times with a head on VC 3 that lower heads of its flow pass. Input *i* pins flow *i* on VC 3 of port *i* + 1 and takes it to 253 unreleased packets, the last 32 with their credits withheld, and flow *i* + 6 waits on VC 2 of *i* behind 32 credits withheld on the same port. Heads of flow *i* then wait on VCs 0, 1 and 3, three credits of VC 3 are returned, and exactly two of the heads may leave. The input looks up its four waiting heads in turn, so the credits are returned at four offsets one cycle apart, and in one of them the head on VC 3 is looked up at 253 packets and passed by both lower heads before its next lookup. Last, a sweep takes every flow ID from 0 to 127 twice, first pinned on an adaptive VC and then on its escape port on VC 3, with its releases held (entry 26 gives input *i* the candidates *i* + 1 and *i* + 2 and the escape port *i* + 3). Two packets of input *a* and two of input *b*, an even input in the first pass and an odd one in the second, must follow the first packet's port and VC exactly, the second of *b* while both runs hold packets. A head of a third input must still wait 30 cycles later. In the first pass three other flows of *a*, each in a group of eight flow IDs apart from this one's, hold five packets each to other ports, and their releases return together with the flow's. *a*'s release port is then busy, so *a*'s run still owes releases upstream after the receiver has released both runs. The third head must not leave before *a*'s last release has gone upstream, which frees the first run. Once the releases return, *a* and *b* must each get two and the third input one. A packet of *a* then pins the flow again, and a VC 3 head of *b* must move it to *b*'s escape port and count one ``escape_moves``. The packet of *a* on the old output must be released upstream at once, unless the move stays on that port, and a later head of *b* must follow the new pin. The old output's release must then be absorbed, *b* must get two releases, and a last head of *a* must take *a*'s entry, which does not hold *b*'s escape port, since the flow is no longer pinned. The status read after the sweep must show no ``release_error``.
     - DR-2, DR-3, DR-4, DR-5
     -
   * - ``config``
     - Under traffic: a whole table of one input written on host VC 2, writes that must change nothing (input 7, entries 32 and 72), six writes of one entry racing lookups of it from every input, a four-flit configuration packet, opcodes 0 and 9, zero operands (with traffic stopped, since a ``PIN_WAIT`` of one cycle would time out ordinary heads), link 1 disabled and the host enable bit cleared, and a status read on VC 3. Link 1 is enabled again by a write on host VC 3, which carries no data in this run, because a packet cut off at the disabled port can hold its output VC, and a data packet that waits for that VC on a host VC would hold back a write queued behind it. With traffic stopped, a head from every input to destinations 32 and 40 must leave on the host port on VC 3. Last, every entry from 0 to 31 is written for all inputs on host VC 0 while five inputs send a head each to it, all taken at one edge, at seven offsets from two cycles before the write's transfer to four after. Each version has one candidate port, so a head's output shows which version its lookup read. The five heads of one offset must read one version, no offset may read the old version after an earlier one read the new, and every entry must read the new version from the same offset after its write (3 cycles on the RTL).
     - DR-7
     -
   * - ``core_reset``
     - ``rst_n`` falls between two edges while flits are offered. The outputs named above must fall at once, and no flit may be taken at the next edge. After the reset the status must show the reset values. A data packet offered on host VC 0 must be taken at the third edge after ``rst_n`` rises, which is the first cycle of ``host_rx_ready``. With its entry invalid it must leave on the host port on VC 3. The link ports must take nothing until the enable write.
     - DR-1, DR-8
     -
   * - ``ref_reset``
     - Under traffic, with the east receivers congested and the interval at two ticks, ``ref_rst_n`` is asserted. The east remote flag must hold while the receivers clear. A status read taken in the first ``clk`` cycle after the reference domain leaves reset must still show it, and it must clear after the next intervals. A stopped ``ref_clk`` must hold the flags in the same way.
     -
     -
   * - ``ready_toggle``
     - Random traffic while every receiver drops ``P_tx_ready`` in 35% of cycles. At least 20 cycles of each port must stall in mid-packet. Then five inputs send 24 packets each of five and nine flits back to back to the memory port, whose receiver drops ready 12 times each for 1, 2, 3, 4, 6 and 9 cycles, each drop after one to four transfers in a row. Every drop must land on a valid flit, and at least 100 cycles must stall in mid-packet. Nothing may be lost, repeated or changed.
     - DR-8
     -
   * - ``protocol_errors``
     - Releases of two flows with nothing in flight must be ignored and set ``release_error``. Length 0 must be one flit, for data and for a configuration packet, which must set no ``config_length_error``. Configuration packets on links must be forwarded as data and change nothing. An unknown opcode and a long configuration packet must set their sticky bits, and all three bits must stay set to the end.
     -
     -
   * - ``release_return_path``
     - The protocol model chapter's scenario for flow 5, with the early release on a pin move. 32 packets fill link 2's VC *v* and use up its credits. A packet of another flow to the same port must then take a link 2 VC other than *v* within 40 cycles, since *v* holds no credit. The next packet of flow 5 must move to link 0 on VC 3 after ``PIN_WAIT`` of 16, and the move must send 32 releases on ``host_rx_release`` and none on ``link2_rx_release``. The first packet returns on link 2 VC 3 and must leave on link 0 VC 3 within 300 cycles while link 2's releases are held. If it does not, the run records one error and returns link 2's releases, after which it must leave. Two releases on link 0 must then give one release on ``host_rx_release`` and one on ``link2_rx_release``. Link 2's 32 releases must then be absorbed, with no further release upstream and ``release_error`` clear in the status. A last packet of flow 5 must leave on link 2 again, which shows that the flow is no longer pinned. The end counts are 34 and 1.
     - DR-2, PM-1, PM-2, PM-4
     -
   * - ``pin_after_late_grant``
     - The protocol model chapter's scenario, four times. Two heads of one flow one cycle apart on VCs 1 and 0 of one input, with two candidates, must leave on the same port and VC at most two cycles apart.
     - DR-5, PM-3
     -

The runs take about 29 to 30 seconds of simulation together on the RTL in the sign-off runs of commits 944d5bd and 7c171d5, about 6.5 of them in ``workload``, 10 in ``flow_order`` and 4.5 in ``congestion``.

Throughput figure
-----------------

Over windows of 5,000 cycles the mix figure of 16 seeds has a standard deviation of about 0.005 (RTL of commit 668be41), so the earlier 6,000-cycle window could move it by more than the margin to 0.70. Over 36,000 cycles the standard deviation of 16 seeds is 0.0023 on the RTL of commit 0b9f7be, with figures from 0.708 to 0.717 and a mean of 0.712. The figure rests on about 154,000 delivered flits, and the run prints both counts.

Four-state check
----------------

``tests/xcheck.sh`` simulates the RTL in Icarus Verilog (``iverilog -g2012``) with ``tb/xcheck_tb.sv``. After the reset it runs 20 idle cycles, then a table write, an interval write, an enable write and a status read, and 60 more cycles. In every cycle from the third edge after ``rst_n`` rises, every 1-bit output, ``P_rx_credit_vc``, ``P_rx_release_flow``, ``P_tx_vc`` and ``scan_out`` must be neither X nor Z. The script exits with an error otherwise, and lists each signal that was unknown. Extra arguments go to ``iverilog``, so ``tests/xcheck.sh -DXCHECK_FLOAT_RESET`` leaves ``rst_n`` undriven and shows the check failing. Icarus parses the RTL, and reports only that some ``always_comb`` blocks become sensitive to whole vectors.

Results
-------

The sign-off command runs every bench run with the simulator seed 1, whatever its own ``--seed``. The figures below come from ``signoff run signoff/wenchi_rtr.toml --only lock,design,bench,coverage,mutants -j 6`` on the checkout of commit 1b37bc8, whose RTL is that of commit a1a7ef4 (Verilator 5.046).

.. list-table:: Sign-off function checks, commit 1b37bc8
   :header-rows: 1

   * - check
     - result
     - time
     - figure
   * - lock, design
     - pass (2 of 2, 14 of 14)
     - 14 s
     -
   * - bench
     - pass, all 12 runs
     - 49 s with the build
     - throughput 0.710 (153,290 flits in 36,000 cycles), single-flit 0.651, pass-through latency 5 cycles
   * - coverage
     - pass
     - 70 s
     - lines 99.3% (1,081 of 1,089), branches 97.6% (246 of 252)
   * - mutants
     - pass
     - 575 s
     - all modules 28 of 30 (one more proved equivalent), control logic 17 of 20

The same checks pass on the RTL of commit c1cc4e3, which takes the flow-table read from registered counts and drops the switch request's credit check (run r05): workload 0.710, single-flit 0.646, latency 5 cycles, lines 99.1% (1,070 of 1,080), branches 97.2% (245 of 252), mutants 28 of 30 and 17 of 20 with the same survivors.

They pass as well on the RTL that chooses a waiting head's flow-table lookup at the edge before and checks one head per flow on registered route choices (see the chapter Plan): workload 0.710, single-flit 0.643, latency 5 cycles, lines 99.1% (1,111 of 1,121), branches 97.3% (250 of 257), mutants 29 of 30 (two more proved equivalent, one set aside) and 17 of 20. The draw follows the text of the changed lines. Mutant 18 is no longer drawn, and 105, the same fault as 104 on another input, takes the place of 104, so the survivors are 8, 91, 93 and 105.

They pass on the RTL that keeps a switch-side copy of each input's packet state (run r09): workload 0.710, single-flit 0.643, latency 5 cycles, lines 99.1% (1,163 of 1,173), branches 97.5% (270 of 277), mutants 28 of 30 (two proved equivalent) and 17 of 20. The draw follows the changed lines and takes mutant 25 in the input port, which survives with 8, 91, 93 and 105.

The bench that takes every flow ID to its limit and gives the flow-table sweep's second pass an odd input passes on the same RTL (commit 9e4e322): lock and design pass, all 12 runs pass in 49 s with the build, workload 0.710 (153,262 flits in 36,000 cycles), single-flit 0.643, latency 5 cycles, lines 99.1% (1,163 of 1,173), branches 97.5% (270 of 277), mutants 29 of 30 (two proved equivalent, one set aside) and 18 of 20. The limit sweep catches mutant 91. In that run the tool set mutant 25 aside by its rule, without proof. In the landing checks of commit 2a0ca26, which ran the same bench and RTL, it counted 25 as a survivor, so the figures there are 28 of 30 (two proved equivalent) and 18 of 20, with the survivors 8, 25, 93 and 105.

With that copy taken back (commit 5401d53, the RTL text of 21a499e) the same bench passes: lock, design and all 12 runs, workload 0.710, single-flit 0.643, latency 5 cycles, lines 99.1% (1,111 of 1,121), branches 97.3% (250 of 257), mutants 29 of 30 (two proved equivalent, one set aside) and 18 of 20, with the survivors 8, 93 and 105. Mutant 25 lay in the copy and is no longer drawn.

On the same RTL the bench of commit 7c171d5 adds to ``flow_order`` the limit met with a head on VC 3 that lower heads of its flow pass, and the busy release port in the first pass of the flow-table sweep. It was checked with ``signoff run signoff/wenchi_rtr.toml --only lock,design,bench,mutants -j 3 --out build/signoff/mut1`` and ``--only lock,design,bench,coverage -j 3 --out build/signoff/cov1``. Lock, design and all 12 runs pass, with workload 0.710 (153,262 flits in 36,000 cycles), single-flit 0.643 and latency 5 cycles. Coverage gives lines 99.3% (1,113 of 1,121) and branches 97.7% (251 of 257). The mutant check catches 28 of 30 (two proved equivalent) and 20 of 20, and ``flow_order`` catches mutants 93 and 105. The survivors are 8 and 24. The mutant check took 1,042 s at three jobs (17.6 minutes for the whole command) and the coverage check 164 s. The same mutant check on the bench of commit 944d5bd gives 28 of 30 (two proved equivalent) and 18 of 20, with the survivors 8, 24, 93 and 105, in 1,123 s. Mutant 24 is the fault that the run of commit 5401d53 set aside by rule, so the count over all modules is 28 or 29 of 30 depending on whether the tool's analysis finishes.

The runs take about 29 s of simulation together. ``flow_order`` is the longest at about 63,400 cycles and 45,600 packets, with its limit sweep, the limit passed on VC 3 and its flow-table sweep over all 128 flow IDs.

The lines that coverage leaves are the hand-over of a newer run at a move while it still has packets in flight on another output (``rtl/rtr_flow_table.sv`` lines 254, 255, 315 and 316), which the RTL reaches only when both runs are live on different outputs at a move, the saturation of ``pin_timeouts`` and ``escape_moves`` at 65,535, and the saturation of an interval's cycle count.

Mutant survivors
----------------

.. list-table:: Survivors of the mutant check on the bench of commit 7c171d5
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 8
     - output port 1, ``valid[0]`` stuck at 1 in the space count
     - equivalent. The output register and its two skid entries fill from the bottom and shift down at a pop, so from the reset ``valid`` holds only 000, 001, 011 or 111, and ``valid[0]`` is low only when all three bits are. The count is then ``push`` against 1 + ``push``, both at most 2, so ``space`` is 1 either way, and with ``valid[0]`` high the two counts are the same. A property-directed proof (SymbiYosys with ``abc pdr``, on a scratch copy outside the repository) of ``rtr_output_port`` against a copy with the fault, with every input free and from the reset, shows ``space`` equal in every cycle. The same proof fails, as it should, on a copy with ``valid[1]`` stuck at 1, and when the start is not the reset state. The sign-off tool's proof over the whole design does not finish in its time
   * - 24
     - host input, ``responding`` cleared by any granted flit of an allocated packet, not only by the last
     - equivalent on every reachable state. ``responding`` is set only by a status read, on a VC that holds no allocated packet, and the request flit becomes the response with length 1. The next granted flit of an allocated packet on that VC is therefore the response, with ``remaining`` at 1, which clears ``responding`` under either condition. The run of commit 5401d53 set it aside by rule, without proof

Mutants 93 and 105 survived the bench of commit 944d5bd, and ``flow_order`` catches both on the bench of commit 7c171d5.

* Mutant 93 reads "no input allowed" as "any input" for flow 118 while both of its runs owe releases upstream and have nothing in flight. A third input's head is then granted and joins the newer run, whose releases are owed to that input from then on. In the first pass of the flow-table sweep the busy release port of input *a* keeps flow 118 in that state for several cycles. The head of link 3 leaves before the host input's run has sent its last release, and link 3 gets releases beyond the packets that it has sent.
* Mutant 105 sets bit 0 of the room that the memory port's VC 3 head copies at its lookup, which the report names as ``read_room[0]`` of the flattened array. That head, looked up at 253 unreleased packets and passed by two grants of its flow, still reads one unit of room at 255 and is granted, and the run count wraps. In the limit passed on VC 3, flow 5 from the memory port sends 257 packets with none released. A scratch copy of the RTL with the same fault on the VC 3 head of each other input fails there too.

Earlier survivors are described under Results. Mutants 18 and 25 are no longer drawn, 91 is caught by the limit sweep, and 104, a fault of the same kind as 105, is no longer drawn.

Bench gaps found outside the draw
---------------------------------

A scratch variant of the flow table, with three small restructurings that Yosys proved equivalent to the RTL of commit 21a499e, changed the text from which the mutants are drawn. Three of the new mutants survived the bench of commit 9e4e322. Each acts on one flow or on one node of one input's read multiplexer, and the first two show only near the limit of 255 unreleased packets, which that bench reached with flow 97 from link 0 alone. The faults were written into copies of the committed RTL, at flow 61, at input 3 for flow IDs 16 to 23, and at flow 21. Every run of that bench passes on each copy, and ``flow_order`` now fails on each.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - fault
     - effect at the ports
     - caught by
   * - the near-limit test of one flow's room stuck at 1
     - the room reads 3 minus the two low bits of the count at every count, so a head of the flow waits whenever its run holds 3, 7, 11 (and so on) unreleased packets, until a release returns. Under random traffic this is only a delay
     - the limit sweep of ``flow_order``. With its releases held, flow 61 stops after 3 packets, and at least 255 must leave
   * - bit 9 of the read word (the upper room bit) stuck at 1 in one node of one input's read multiplexer, which serves eight flow IDs
     - a run of those flows from that input reads room at 254 and 255 unreleased packets, so its 256th head is granted and the count wraps
     - the limit sweep. Eight consecutive flow IDs come from all six inputs, so every such node is reached from every input, and with the fault all 256 packets of flow 21 leave link 3
   * - the grant of flow 21 inverted on the write of the newer run's input
     - the field is left unchanged by flow 21's grants and is written in every other cycle with the input granted on output 0 in the cycle before, which is 0 while output 0 is idle. Releases of the newer run are then owed to link 0, and a head of the newer run's own input is not allowed to join it
     - the second pass of the flow-table sweep, whose newer run comes from an odd input. The second head of link 1 must follow the pin while both runs hold packets, and waits instead. The first pass used link 0 for flow 21, the value that the fault leaves

Earlier results
---------------

Until commit a1a7ef4 the run ``release_return_path`` failed on the design review's DR-21, so coverage and mutants could be run only on scratch copies. On the first committed bench with every run passing, the mutant check caught 18 of 30 and 13 of 20. The survivors were per-entry faults of the flow table on flow IDs that no run pinned, the same-cycle credit in route selection, a destination-table entry clocked on the wrong edge and the one-head-per-flow pair flag, and each is now caught by a phase of ``flow_order``, ``congestion``, ``config`` or ``latency``.

``tests/xcheck.sh`` passes on the RTL of commit a1a7ef4 with 4,312 signal checks and none unknown, and fails as intended with ``-DXCHECK_FLOAT_RESET``.

Weak and missing checks
-----------------------

* The bench holds ``test_mode`` and ``scan_en`` low, so the bypass of the reset synchronizers is not simulated here.
* ``pin_timeouts`` and ``escape_moves`` are never driven to their saturation at 65,535, and the reference clock is stopped for about 800 ns only, far less than the longest averaging interval. Intervals of 1, 2, 5 and 8 ticks are used, and 255 is not.
* The route check accepts any entry version that may have been in force between a head's arrival and its departure, and any output of its flow that was still unreleased at its arrival. A lookup that reads the table one write early or late inside that window passes in random traffic, and only the entry races of ``config`` time a lookup against a write. They check that lookups of one cycle agree and that the offset is the same for every entry, not the offset itself, because the delay from a configuration packet's transfer to its execution is not given at the pins.
* The pin check compares packets whose times from head departure to release overlap at the pins. Two packets of a flow that are both in flight inside the router only between a release and the next departure are not compared.
* The rotating order among equal candidates, and which free adaptive VC a head takes, are left free by the Interface chapter and are not checked. The whole-packet credit rule is checked at every head against the receiver's free slots, which can exceed the router's count by the credits in flight, so a grant one credit short is seen only where the receiver holds its credits, as in ``flow_order``.
* The count of early releases on a pin move is checked only in ``release_return_path`` and in the flow-table sweep of ``flow_order``. Elsewhere the scoreboard bounds the releases sent upstream by those owed, so an early release that is sent late, when the receiver's release comes back, is not seen.
* The limit sweep takes each flow ID to 255 unreleased packets from one input only (*f* mod 6). A fault in a node of one input's read multiplexer that serves fewer than six flow IDs is reached only from the inputs of those IDs.
* Near the limit, only a head on VC 3 is passed twice by lower heads of its flow between two of its lookups. With the same arrangement on VCs 0, 1 and 2 and the other flow on VC 3, the head on VC 2 is looked up again between the two grants, which are two cycles apart on one output VC, at every offset. A fault in the room copy of a head on VC 0, 1 or 2 is therefore not reached.
* The flow-table sweep moves a flow only while one run holds packets. With both runs in flight on one output, a VC 3 head of the newer run's input needs a third run and waits for a downstream release, as the Interface chapter now states (design review SR-6). That wait is not timed.
* ``flow_order`` no longer sends a pinned flow's head to a destination beyond the table, because a flow keeps one destination. That row of the routing table is reached for a pinned flow only with an invalid entry.
* The use of a credit from the second cycle after it arrives is checked exactly only for heads that wait on an escape VC, in ``congestion``, and as a lower bound for pinned heads in ``flow_order``. A credit that clears a port's congested flag, and one that gives an adaptive port room, are checked only through the choices that follow, with several cycles of settling.
* The order in which owed releases leave, and in which heads of one flow on different VCs are granted, is free, and only the counts are checked.
* ``PIN_WAIT`` is 65,535 during random traffic, so timeouts under load are not exercised. The timeout is checked only in the directed cases with 16 and 40, and the default of 512 only in status reads.
* The wait for a third run is timed against the release that frees the first run only in the first pass of the flow-table sweep, where other flows keep that run's release port busy. A head that arrives after the receivers' releases and before the runs have sent what they owe is not timed.
* Outputs are not checked while their valid bit is low, since the Interface chapter does not define them then.
