Protocol models
===============

The flow-ordering, release and credit protocol of ``wenchi_rtr`` is checked by two Murphi models in ``model/murphi``, explored exhaustively by Rumur. The message model runs three routers and their port partners packet by packet. The pipeline model runs one router's RC, RS and VA stages cycle by cycle around one flow-table entry. Both were written from the plan (Wenchi-RTR architecture, sections "Virtual channels and routing", "Flow-ordering table" and "Pipeline") and from the Interface chapter, section "Flow ordering and releases".

``make model`` builds and runs every configuration below into ``build/model`` and fails if any of them gives a result other than the one listed, crashes, prints no state count or runs past 300 s. It needs the ``rumur`` package and a C compiler, uses four threads per run (``MURPHI_THREADS``) and is not part of CI. The generated C is compiled with ``-O2 -mcx16``.

Message model
-------------

Routers A, B and C form a ring. Output NEXT of each router feeds input PREV of the next one, and output PREV feeds input NEXT of the one before. Each router also has a host input and a memory output. The destination tables are written so that flow *f* runs from the host at router *f* to the memory at router *f* + 2 through router *f* + 1, always on NEXT. The spanning tree of the escape network is the chain A–B–C, so the link from C to A carries no escape traffic and the escape port for a destination further along the chain is NEXT, and PREV otherwise. Three flows with two packets each are sent.

A packet moves as a whole. An input VC holds packets in a FIFO, two packets on the adaptive VC of a link, one on VC 3 and one at the host input. One adaptive VC stands for VCs 0 to 2. A head is granted on an output VC only with a credit for it. The credit returns to the sender when the packet leaves the input queue. The memory controller accepts one packet at a time and releases it when it accepts it.

A head follows the routing rules of the plan. A head on VC 3 takes the escape port on VC 3 and moves the pin there, counting an event if the pin pointed elsewhere. A pinned head on an adaptive VC asks only for the pin. An unpinned head asks for its candidate on the adaptive VC, or for the escape port on VC 3 while that candidate has no credit. ``PIN_WAIT`` is an expiry that may fire at any time while a pinned head's output has no credit. It moves the pin to the escape port on VC 3 and counts an event. A release from an output lowers the flow's count and is owed to an input port, and an owed release is sent upstream, where the same happens, until it reaches the host.

Each flow entry keeps its unreleased packets as runs, as the plan's flow table does. A run is a sequence of grants from one input port to one output port, held oldest first with its in-flight count and the number of releases it owes upstream. A grant joins the newest run when both ports match and otherwise starts a run. A release from output *o* is taken by the oldest run on *o* with a packet in flight, and an entry sends from its oldest run that owes. A run is freed when it has nothing in flight and owes nothing. ``RUN_LIMIT`` bounds the runs per entry. With every run taken, only the newest run's input may add a packet at the pin, and any other head waits. A pinned head that waits for a run may time out like one that waits for a credit. The default of 4 runs is one for every grant that a flow can get at one router at this size, so no head ever waits for a run.

``EARLY_RELEASE`` models the early release on a pin move. When a grant or a ``PIN_WAIT`` expiry moves the pin to another port, every run on another output owes upstream at once the packets that it still has in flight, and those packets move into an absorb count that keeps their output port. A later release from that port is taken by the absorb count first, because its packets were granted before any run on that port, and nothing is owed for it. The flow stays pinned until the absorb count is zero as well.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - flit only with a credit
     - a packet that arrives at a full input queue is an error
   * - no credit overflow
     - a credit that raises a count above the receiver's buffer is an error
   * - release only for a packet in flight
     - a release for a flow with a zero count, or from an output on which the flow has nothing in flight, is an error
   * - ownership
     - while no event is counted for a flow, its in-flight packets at every router are all on the pinned output (invariant)
   * - count
     - each router's in-flight count of each flow equals the packets that it granted and that were not released back to it (invariant)
   * - data
     - every packet is delivered at its destination's memory, exactly once
   * - order
     - while no event is counted for a flow, its packets are delivered in the order sent
   * - release conservation
     - every release goes to an input port that still has an unreleased packet of that flow, and the host gets exactly one release per packet
   * - deadlock
     - a state in which no step is possible and not every packet has been delivered and released back to its host is an error
   * - escape progress
     - a head on VC 3 whose output VC holds a credit waits for a run only while one of the runs has nothing in flight, because such a run is freed by the entry's own sends (invariant)
   * - run count
     - each entry's in-flight count equals the in-flight counts of its runs plus its absorb count (invariant)

The deadlock check also covers livelock, because the model has no cycle of states apart from the idle step of the finished state. Every step moves a packet forward on a route that ends at its memory, returns a release, or moves a pin to the escape port, and none of these is undone.

Pipeline model
--------------

One router holds three head slots of flow F: host VC 0, host VC 1 and link0 VC 3. A slot that receives a head passes RC in that cycle, RS in the next and VA from the cycle after, and stays in VA, with RS recomputing its request every cycle, until it is granted. The outputs are X on VCs 0 and 1 and Y on VC 0, the two minimal candidates, and the escape port E on VC 3. Each output VC has one credit. In each cycle the environment may choose a new head in an empty slot, one credit return, one release of F captured in the input register, the rotation of the candidate order, the first slot in the allocator's rotating order, a ``PIN_WAIT`` expiry for one pinned head waiting in VA, and a grant of another flow on X, which takes X's port for that cycle. At most two packets of F are in flight or waiting.

In each cycle VA checks every request in rotating order against the flow entry as updated by earlier cycles' grants. A head does not request while a head of F with a lower number is in VA, whether or not that head can be granted in the cycle. The slots carry the router's head numbers (input port times four plus VC), 3 for link0 VC 3, 16 for host VC 0 and 17 for host VC 1, so at most one head of F requests in a cycle. VA grants at most one head per output port, and only with a credit. The count is then written once with the cycle's grant and the release held in the input register. RC copies the entry as registered at the start of its cycle. RS takes the pin from the entry as registered at the start of its cycle and otherwise the first candidate VC with a credit, or the escape port when none has one. A VC 3 head always asks for E on VC 3.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - one output while pinned
     - while no event is counted, F's packets in flight are all on the pinned port and VC (invariant)
   * - count
     - the in-flight count equals grants minus releases (invariant)
   * - no lost cycle on a free pin
     - a head in VA that is not granted although its allowed output (the pin, or its request if the flow is unpinned) has a credit and no other grant on that port or of F in that cycle may wait one such cycle, not two. A cycle in which a lower head of F is in VA is not counted. The lowest head is always counted, so a head that waits for a higher one fails the check
   * - release only for a packet in flight
     - as in the message model

Runs
----

Each configuration is the model with the named switches set false and the named constants set to the value given. The figures are from one ``make model`` run on the build host, one configuration at a time with four threads each, except ``message_early_release``, which ran alone through ``make model-long``. The pass runs must report no error, and every other run must report the error listed, which shows that each check can fail. The counts of the runs that stop at an error vary from run to run with the threads' order.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - result
     - states
     - time
   * - ``message``
     - none
     - no error
     - 5,238,835
     - 171 s
   * - ``message_no_pin_wait``
     - ``PIN_FALLBACK``
     - no error, see "What the models leave out"
     - 533,308
     - 17 s
   * - ``message_one_input``
     - ``RELEASE_PER_INPUT``
     - release sent to a port with no unreleased packet
     - 20,775
     - 0 s
   * - ``message_flow_order``
     - ``MATCH_PER_OUTPUT``
     - deadlock
     - 4,772,973
     - 158 s
   * - ``message_dropped_release``
     - ``RELEASE_PER_INPUT``, ``CHECK_RELEASE_PORTS``, ``ZERO_COUNT_IS_ERROR``
     - deadlock
     - 8,166,000
     - 116 s
   * - ``message_escape_keeps_pin``
     - ``ESCAPE_MOVES_PIN``
     - pinned flow in flight on one output only
     - 2,347
     - 0 s
   * - ``message_hop_release``
     - ``END_TO_END_RELEASE``
     - flow delivered out of order
     - 39,257
     - 1 s
   * - ``message_two_runs``
     - ``RUN_LIMIT`` = 2
     - escape head waits for a release from downstream
     - 17,020
     - 1 s
   * - ``message_two_runs_stuck``
     - ``RUN_LIMIT`` = 2, ``ESCAPE_WAIT_IS_ERROR``
     - no error, see PM-5
     - 5,059,291
     - 132 s
   * - ``message_three_runs``
     - ``RUN_LIMIT`` = 3
     - no error
     - 5,238,835
     - 169 s
   * - ``message_early_release_one_run``
     - ``RUN_LIMIT`` = 1, ``EARLY_RELEASE`` = true
     - escape head waits for a release from downstream
     - 268
     - 0 s
   * - ``message_early_release``
     - ``RUN_LIMIT`` = 2, ``EARLY_RELEASE`` = true
     - no error, in ``make model-long``
     - 9,702,214
     - 303 s
   * - ``pipeline``
     - none
     - no error
     - 13,618
     - 17 s
   * - ``pipeline_rc_pin``
     - ``RS_READS_TABLE``
     - head not granted although its output is free
     - 1,001
     - 1 s
   * - ``pipeline_no_va_check``
     - ``VA_CHECKS_PIN``
     - pinned flow granted on one port and VC only
     - 165
     - 0 s
   * - ``pipeline_host_escape``
     - ``ESCAPE_NUMBER`` = 19
     - no error
     - 13,994
     - 16 s
   * - ``pipeline_two_grants``
     - ``LOWER_HEAD_FIRST``
     - pinned flow granted on one port and VC only
     - 303
     - 1 s
   * - ``pipeline_unordered_wait``
     - ``ORDERED_WAIT``
     - head not granted although its output is free
     - 771
     - 1 s
   * - ``pipeline_split_write``
     - ``MERGED_COUNT_WRITE``
     - in-flight count equals grants minus releases
     - 355
     - 0 s

The runs without a switch show that the fixes of the design review hold at this size. ``message`` and ``message_three_runs`` explore the same states, so three runs are the most that any flow needs at one router here. The VC 3 head moves the pin (``message_escape_keeps_pin`` breaks ownership without it). Releases are chained end to end (``message_hop_release`` reorders a flow without a counted event when each hop releases as the packet leaves its buffer). VA checks the pin against the current entry (``pipeline_no_va_check`` pins a flow to two outputs). A head waits while a lower head of its flow is in VA, which keeps a flow to one grant a cycle. Without the rule, the host VC 1 head on X VC 1 and the link0 VC 3 head on E are granted in one cycle (``pipeline_two_grants``), and a head that waits for every other head of its flow, not only the lower ones, never leaves VA (``pipeline_unordered_wait``). ``pipeline_host_escape`` numbers the VC 3 head 19, as on the host input, so that the escape head waits behind the adaptive heads rather than ahead of them. The count is written once with the grant and the release of the same cycle (``pipeline_split_write`` loses the grant when the release write wins).

Findings
--------

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - fix in the specification
   * - PM-1
     - The plan keeps one input port per flow entry. A packet of flow F from B's host leaves B on its candidate NEXT and, at C, takes the escape port, which leads back to B on VC 3. B now has F from its host and from NEXT, and both releases that come back go to the same input, so C is released twice and B's host never (``message_one_input``).
     - A release is matched to one arrival of the flow, and goes to that arrival's input port. The Interface chapter already keeps the input port of each unreleased packet.
   * - PM-2
     - The Interface chapter matches releases to arrivals in the flow's grant order. In the PM-1 path with two packets, B grants P0 from the host on NEXT, P1 from the host on PREV after ``PIN_WAIT``, and P0 again from NEXT on PREV when it comes back on VC 3. The two releases from PREV are matched to the two host arrivals, so B owes C nothing. C releases P0's first pass only after B releases the return pass, and B matches the return pass only to the next release it receives, which can come only from C. Both counts stay at one for good (``message_flow_order``).
     - Releases are matched to arrivals in grant order per output port: a release that comes back on output *o* goes to the input port of the oldest unreleased packet of that flow granted on *o*. ``message`` passes with this rule.
   * - PM-3
     - Two heads of F on host VC 1 and host VC 0 arrive one cycle apart, both read the entry unpinned at RC, and the first is granted on Y VC 0. If RS keeps using the entry read at RC, the second keeps asking for X VC 0 and VA refuses it every cycle while Y VC 0 is free, until the release of the first packet arrives or ``PIN_WAIT`` moves F to the escape port and breaks its order (``pipeline_rc_pin``).
     - RS takes the pin from the flow entry as registered in its own cycle, so that a head loses at most one cycle after the entry changes. The Interface chapter's outcome for two heads of one flow ("takes the same port and VC after it") needs this.
   * - PM-4
     - A single packet can arrive twice at one router when its escape route turns back through a router it has crossed (PM-1). The Interface chapter says that a flow arrives on two input ports at once only after an event upstream. The event is counted at the router where the packet returns, as an escape move or a pin expiry, not upstream.
     - The sentence should say "only after an event". With PM-2's rule the wait of a head from a third input port may no longer be needed, which the models do not decide (see below).
   * - PM-5
     - With two runs per entry, router B holds flow F as a run from its host to NEXT, whose release waits at C, and a run from its host to PREV after ``PIN_WAIT``. The packet that C's escape route sends back arrives on VC 3 and needs a third run, so it waits for a release from downstream although its output VC holds a credit (``message_two_runs``). At this size the wait always ends, because the newer run's packet reaches A's memory without the waiting head and frees its run, and no state is stuck (``message_two_runs_stuck``). A receiver that returns that release only after the waiting packet has arrived, as the link0 partner of ``release_return_path`` does, closes the cycle.
     - On a pin move, every run on another output owes its packets in flight upstream at once, and their later releases from that output are absorbed in a per-entry count (``message_early_release``). Two runs then suffice at this size, and one does not (``message_early_release_one_run``).

Release on a pin move
---------------------

The early release of PM-5 is the fix that the message model supports. It keeps the two runs of the plan's entry and every release on the port its packet arrived on, since a run's owed releases still go to its own input. The packets left behind need only an output port and a count, because at most one move happens while a flow is pinned. A move points the pin at the escape port on VC 3, from which neither event moves it again, and a move between the VCs of one port leaves nothing behind. The model asserts this (``releases absorbed from two outputs``).

.. list-table:: Cost per flow entry
   :header-rows: 1

   * - fix
     - added fields
     - bits
     - flops over 128 entries
   * - early release on a pin move
     - absorb output port, absorb count
     - 3 + 9 = 12
     - 1,536, and 24 head copies of the move flag
   * - third run
     - input and output port, in-flight and unreleased counts
     - 3 + 3 + 8 + 8 = 22
     - 2,816

The absorb count is 9 bits, because both runs can be on the old output with up to 255 packets each. On a move, the entry adds the left-behind in-flight counts to it, sets the owed releases of those runs to their unreleased counts and clears their in-flight counts. A release from the absorb port is taken by the absorb count while it is not zero and sends nothing upstream. A release from a port that neither the absorb count nor a run can take still sets ``release_error``.

The early release lowers the upstream counts before the packets are delivered, so an upstream router may unpin the flow and send a later packet on another path. Only a flow that has already counted an event at the moving router is affected.

Decisions
---------

The plan leaves the following open, and each model takes the reading given here.

- The destination tables route every flow two hops forward in a ring of three, although the link to the destination is minimal. The hardware does not check that candidates are minimal, and this is the smallest ring in which one flow crosses three routers and an escape route turns back.
- The plan's single input port per entry is written at every grant (PM-1). Written only when the count leaves zero, it fails the same way with the roles of the two ports swapped.
- An unpinned head takes the escape port only while its candidate VC has no credit, which stands for "all candidates congested".
- ``PIN_WAIT`` expires only while the pinned output has no credit. A head that only loses arbitration is granted well within 512 cycles under rotating order, so the model does not time it out.
- A credit or a release crosses a link in the same step as it is sent. Release channels never hold a release back.
- In the pipeline model, RC and RS read the entry as registered at the start of their cycle, with no bypass from the same cycle's grant, because the plan states only the bypass into VA. One lost cycle after each change of the entry is therefore allowed.
- A release captured in the input register changes the count at the same edge as that cycle's grants, in one write.
- In the pipeline model, a cycle in which a lower head of F is in VA is not a lost cycle for a higher head, because VA holds the higher head back by design. Counted, such cycles fail the check on the design, because the host VC 0 head waits with Y VC 0 free while the link0 VC 3 head waits for the credit of E VC 3.
- The deadlock check uses Rumur's stuck-state detection rather than its liveness check, which did not finish within five minutes at this size. The pipeline model can always take a cycle in which the environment does nothing, so none of its states is stuck, and the lost-cycle check stands in for the deadlock check there.
- An entry sends from its oldest run that owes, as the plan's entry offers its older run first. With every run taken, an unpinned head waits too, as the table's read word allows no input then.
- A head on VC 3 that waits for downstream releases is an error even where no state is stuck, because the escape network's freedom from deadlock assumes that such a head moves whenever its output VC holds a credit.

What the models leave out
-------------------------

The pinned ring of the design review's DR-2 cannot form here. With two-packet queues, the later packet of each flow is blocked at the head of a queue only if its earlier packet sits behind the head of the next queue, and the order in which the queues were filled rules that out for every ring. The cycle needs queues of three packets and nine packets in flight, which exceeds five minutes. ``message_no_pin_wait`` therefore passes, and the need for the ``PIN_WAIT`` fallback rests on the bench run with a blocked pinned VC.

The models also leave out multi-flit packets and the holding of an output VC by a packet's body, the congestion unit and the group averages, configuration packets and their releases, resets, the in-flight count's width and the wait at 255, a third input port for one flow, and the ordering of heads of one flow across VCs. The pipeline model has one flow entry, stops at VA and treats other flows only as a grant on X. Every slot holds F, so the pairing of heads by flow is not exercised, and the port's one-hot form is the same choice as its number. Every head passes RS, including those that the router gives a choice in their lookup cycle (a VC 3 head and a single uncongested candidate). The model has no head copies of the entry. A head that a grant from another input has made ineligible still holds a choice, so it holds back the higher heads of its flow until its refresh, which waits for a cycle in which its input register is empty and nothing lands. Neither that wait nor the wait of a lower head for a run, which spans routers, is checked with the rule, because the message model grants a router's heads in any order.

The run bounds hold at two packets per flow only. With four packets, two of them on the run to NEXT before the move, the returning packets and new host packets can alternate on the escape port, and each change of input starts a run. The second returning packet then waits on VC 3 for downstream releases with two runs in flight, under the early release and under a third run alike, and a longer alternation defeats any fixed number of runs. At this size that wait still ends, because the packets ahead of it reach their memory without it. A scheme that never lets a VC 3 head wait, for example one that releases every packet granted after a move at its grant, was not modelled. Four packets per flow exceed five minutes.

``message_early_release`` passes with 9,702,214 states but takes 282 to 309 s alone with four threads (282 s with Rumur's ``--pack-state off``), so it is in ``make model-long`` rather than ``make model``, and needs ``MURPHI_TIMEOUT=600`` there. The assertion on two absorb ports and the run-count invariant fail in no run, so neither has been seen to fail.

Tests for the testbench
-----------------------

Each finding is a testbench run on one ``wenchi_rtr``, with the bench playing the neighbours. The ports are named as seen from the router under test, which plays router B. Packets are single-flit data packets. Flow 5 has destination ID 10 (memory of cube A), every input's table entry 10 has the candidate mask {link2} and escape port link0, and ``PIN_WAIT`` is 16 unless stated.

``release_return_path`` (PM-1, PM-2, PM-4)

#. Send 32 packets of flow 5 on ``host_rx`` VC 0 while the link2 partner withholds its credits. All leave on ``link2_tx`` on one adaptive VC *v*, which then has no credit left. Call the first one P0.
#. Send P1 of flow 5 on ``host_rx`` VC 0. After 16 cycles it must leave on ``link0_tx`` VC 3, and ``pin_timeouts`` rises by one.
#. Send P0 again, as C's escape would return it, on ``link2_rx`` VC 3 with flow 5. It must leave on ``link0_tx`` VC 3, and no further event is counted.
#. Return two releases of flow 5 on ``link0_tx_release``.
#. Expected: within a few cycles, one release of flow 5 on ``host_rx_release`` and one on ``link2_rx_release``, in either order, with no release yet on ``link2_tx_release``.
#. Return 32 releases of flow 5 on ``link2_tx_release``. Expected: 32 more releases on ``host_rx_release``, and ``release_error`` stays clear in a status read. The status holds no in-flight count, so the bench checks the count by its own release tally.

With the rule of the Interface chapter as it stands, both releases of step 5 go to ``host_rx_release`` and nothing goes to ``link2_rx_release``, so a link2 partner that waits for it before releasing hangs the flow. With two runs and no early release, P0 waits in step 3 for a run, and the bench, which returns no release before step 4, hangs there (PM-5).

Under the early release of PM-5, P1's pin move in step 2 also sends 32 releases of flow 5 on ``host_rx_release``, one for each packet in flight on ``link2_tx``. Steps 3 to 5 are unchanged, and the 32 releases of step 6 are absorbed, so that no further release reaches ``host_rx_release``.

``pin_after_late_grant`` (PM-3)

#. Flow 7 has the candidate mask {link2, link3} and escape port link0, and no other traffic runs. ``PIN_WAIT`` is 512.
#. Send a head of flow 7 on ``host_rx`` VC 1 in cycle *t* and another on ``host_rx`` VC 0 in cycle *t* + 1. Return no release for flow 7.
#. The first leaves on a port *p* and VC *w*. The host input's rotating pointer then points past *p*, so route selection on the RC read alone would steer the second head to the other candidate.
#. Expected: the second head leaves on port *p* VC *w* at most two cycles after the first, and ``pin_timeouts`` and ``escape_moves`` stay unchanged.

The design review's bench runs for DR-3, DR-4 and DR-5 cover the cases that the switch runs above break, and need no change.
