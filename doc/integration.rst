Integration
===========

``wenchi_rtr`` is delivered as a flat ASAP7 hard block in two revisions of one routed database: the base revision at 770 MHz and a timing ECO of it at 800 MHz, with the same outline and pins. Each revision comes with its GDS, LEF abstract, Liberty, netlist, SPEF and SDC. The block routes its signals on M2 to M7 and has its supply pins on M9. This chapter gives what the chip must provide at the block's boundary and what the block's views assume about its neighbours. The signals themselves are specified in the chapter Interface.

Neither revision has been signed off. Run r19 routed the RTL of commit 43d2fb9 to a final database on a core of 242.7 by 173.3 um, with no routing violation, open or short. Sign-off ran on that database in six parts, not as one whole run, and three of its checks miss:

- setup in ``func`` at the slow corner, by 83.6 ps at 728 of 30,464 endpoints
- slew, on 311 pins at the slow corner (worst 434.7 ps against 320 ps), 87 at the typical and 88 at the fast corner
- DRC, with 338 markers of M6.W.2 at the power grid's via stacks from M5 to M8

Hold passes in both modes at every corner, at worst +3.6 ps at the fast corner. No hand-off view of either revision has been built, and the ECO rounds have not run on this block. The figures measured in this chapter are those of run r19 (RTL 43d2fb9) and are not claimed for any later RTL.

Pins and budgets
----------------

Each of the six ports has 288 pins (144 inputs and 144 outputs), and the clock, reset and test pins add 40, so the block has 1,768 signal pins. Every data, credit and release port has a register next to its pin, so a port budget is the share of the ``clk`` period left to the partner outside the block.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - clock
     - input and output delay, maximum
     - at 770 MHz
     - at 800 MHz
   * - ``link0_``, ``link1_``
     - west, upper and lower half
     - M6
     - ``clk``
     - 45% of the period
     - 584.4 ps
     - 562.5 ps
   * - ``link2_``, ``link3_``
     - east, upper and lower half
     - M6
     - ``clk``
     - 45% of the period
     - 584.4 ps
     - 562.5 ps
   * - ``host_``
     - south, west of centre
     - M5
     - ``clk``
     - 40% of the period
     - 519.5 ps
     - 500 ps
   * - ``mem_``
     - south, east of centre
     - M5
     - ``clk``
     - 40% of the period
     - 519.5 ps
     - 500 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, centre
     - M5
     - ``clk``
     - 40% of the period
     - 519.5 ps
     - 500 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - south, centre
     - M5
     - ``ref_clk``
     - 40% of the period
     - 4 ns
     - 4 ns
   * - ``clk``, ``ref_clk``, ``rst_n``, ``ref_rst_n``, ``scan_en``, ``test_mode``
     - south, centre
     - M5
     -
     - see the sections below
     -
     -

The pins of a port lie in the order of the flit bits beside its register-file pair, with the rx and tx bits of one index next to each other. In ``shift`` every functional port has 40% of the 10 ns period.

The budgets count from the mean arrival of ``clk`` at the block's registers. A partner therefore sees the block as a register clocked at that arrival, and the chip must balance the partner's clock to it. The minimum input and output delay is 0, which lets an input change at the clock edge itself, and the block keeps each output stable until that edge. Any hold time of a partner's register must therefore be covered by the chip's clock balance. ``P_tx_ready`` is the one input that drives logic before a register, namely the hold of the output register, and it has the same 45% or 40% as the other inputs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``
     - 1298.7 ps (770 MHz), 1250 ps (800 MHz)
     - 10 ns
     - 39 ps in ``func``, 300 ps in ``shift``
     - 8 ps
   * - ``ref_clk``
     - ``ref_clk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

The two clocks are asynchronous to each other, and the block makes no assumption about their phase in either mode. The only signal that crosses between them inside the block is the interval tick, which goes through a two-stage synchronizer on ``clk``. No port is timed on a divided clock, since the reference divider feeds only that tick. The uncertainties cover the jitter of the chip's clock sources.

The block has its own clock tree from each clock pin. The Liberty views give its insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins), and the sign-off report gives the mean arrival at the registers (``clock_latency_ns``). ``ref_clk`` may stop. The congestion averages then hold their last values and traffic is not affected.

On the final database of run r19 (RTL 43d2fb9) the ``clk`` tree reaches its 14,659 registers with 43.0 ps of skew at the slow corner, measured by ``tests/clock_tree.sh``. The sign-off clocks check passes on that database, with 23.8 ps of skew at the port registers (at most 64.9 ps) and 17.8 ps of clock slew at the typical corner (at most 60 ps). The tree's mean arrival at the registers is not recorded for r19, and no Liberty view of it has been built.

Drivers and loads
-----------------

Sign-off times the block with the following at its pins.

.. list-table::
   :header-rows: 1

   * - pins
     - assumption
     - reason
   * - ``clk``, ``ref_clk``
     - driven by ``BUFx4_ASAP7_75t_R``
     - the last buffer of the chip's clock distribution before the block's own tree. A stronger driver would hide the block's clock-pin slew
   * - every other input
     - driven by ``BUFx2_ASAP7_75t_R``
     - the partner's output register reaches the pin through one small buffer over a short route. A weak driver keeps the input slew pessimistic
   * - every output
     - 5 fF of load
     - about 25 um of M4 or M5 route at 0.17 fF/um and the 0.5 fF input of the partner's first buffer or register

A partner that puts a longer route or a larger load on a pin must buffer it next to the block. The output ports are buffered inside the block, so each output drives its load from one cell.

The Liberty views are built without these drivers, because ``write_timing_model`` would count a driving cell's delay into every arc from the pin, and the chip's timer adds the delay of the chip's own driver into the pin capacitance of the view. Each arc therefore starts at a sharp edge at the pin. The output arcs are tables over the load.

Resets
------

``rst_n`` and ``ref_rst_n`` are active low, asserted asynchronously and released through two-stage reset synchronizers, so each domain leaves reset at the second rising edge of its own clock after the pin rises. The chip may release them at any time with respect to the clocks. Each reset's path from its pin to its synchronizer is bounded by one period of the synchronizer's clock, and it has no hold check.

``P_rx_ready``, ``P_tx_valid``, ``P_rx_credit_valid`` and ``P_rx_release_valid`` fall with ``rst_n`` without a clock edge, through the clear of the core reset synchronizer. That path is bounded by one core period from the pin, less the output's own budget, and the Liberty views carry it as a combinational arc from ``rst_n`` to each of these 24 outputs. A partner that samples these outputs while ``rst_n`` falls can see either value in that cycle and must not take a transfer from them. The views also give ``rst_n`` and ``ref_rst_n`` a setup arc against their clocks, which stands for the one-period bound. The chip bounds the reset nets by a maximum delay of one period and times them as asynchronous, as the block's SDC does.

A core reset alone leaves the reference timer running, and a reference reset alone stops the ticks while traffic continues. The port partners are the cube's own link, host and memory controllers, and they must share the core reset with the router. A reset of a partner without the router is not supported, because the credits and releases that the router holds toward that partner would be lost. The partners drop their outputs at the first edge at which ``rst_n`` is low and restore their credits.

A fabric of cubes resets as a whole. A cube that resets alone loses the packets in its queues, so the releases for them never come back, and its neighbours keep the counts of every flow pinned toward it. Those flows then leave on VC 3 after each ``PIN_WAIT`` as ordering events, so traffic goes on without order, and their flow IDs are lost to their sources until the neighbours are reset too. The block has no command that clears one flow entry.

Neighbours
----------

The block expects the following from the controllers on its ports:

- each receiver offers 32 flits of buffer per VC and returns one credit for each flit that leaves it
- a receiver may hold ``P_tx_ready`` low in any cycle
- the memory and host controllers release a packet that arrived on VC 0 to 2 when they accept its last flit, and never release a packet that arrived on VC 3, the status response included
- every controller accepts VC 3 traffic without waiting for its own injection, because requests and responses share the escape VC, and a controller that stops taking VC 3 requests while its own VC 3 responses are blocked can deadlock the escape network
- the host and memory controllers, as local sources, send all packets of a flow on one VC while any of them is unreleased, and a flow ID belongs to one source and one destination across the fabric until its last packet is released, so a response uses a flow ID of its own source
- the host controller writes the destination tables before it enables the other ports

M7 reservation
--------------

The chip's host-to-DRAM bus crosses the block north to south on one third of the M7 tracks. The block routes none of its own wires there. Its own flow places M7 routing obstructions over its whole height in bands of 28 tracks in every 84 (a repeat of 5.376 um), between the columns of power via stacks.

The LEF abstract does the opposite, because a LEF obstruction closes a track to the chip's router. Its M7 obstruction is one rectangle over the whole height for each group of block tracks between two reserved bands, from the outer edge of the group's first track to that of its last, and the reserved bands themselves hold no M7 shape. A bus wire on the first reserved track therefore keeps its spacing to the obstruction. The other two thirds of M7 carry the block's own wires and the pads of its via stacks from M5 to M8. M1 to M6, M8 and M9 are obstructed over the whole block, apart from the pin shapes. The chip routes the bus in the open bands and must place nothing else on M7 over the block.

``tests/check_abstract.py`` fails an abstract that obstructs a reserved track or leaves a block track open, and every hand-off runs it on the revision's LEF against its database. On the final database of run r19 (RTL 43d2fb9), 1,288 M7 tracks are reserved, the abstract leaves them open and obstructs the other 2,571, and the check passes. No signal wire or via of the block lies in the reserved tracks of that route (``tests/check_floorplan.py``).

Power and IR drop
-----------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, running the full height of the core. VDD and VSS straps alternate 5.376 um apart, so each rail repeats every 10.752 um. The straps are the top of the block's grid (M9 and M8 straps, M6 and M5 straps, M1 and M2 rails) and reach the register files on M5.

The block's share of the static IR drop is the specification's 3% of the supply on each rail, 21 mV of the 0.7 V typical supply, from its M9 straps down to its cells. The analysis holds every M9 strap at the supply voltage, so the chip must feed every strap from above, and the drop in the chip's own grid up to the straps adds to the block's. A chip that holds the whole die to a limit must keep its own share below that limit less the block's.

On the final database of run r19 (RTL 43d2fb9) sign-off measured 1.63% on VDD and 1.34% on VSS, at 133.1 mW on the bench's workload at the typical corner. The register files are counted at 3 mW each, as the specification assumes, and have a typical-only model, so both figures are estimates. The grid's via stacks from M5 to M8 now have at most four rows of cuts, which r19's grid did not, and no drop has been measured with them.

Register-file model
-------------------

The 12 ``fakeregfile_128x64`` macros have a typical view only (0.7 V, 25 C), and every corner of the block reads it. Sign-off therefore derates their delays and setup times by 10% instead of 5%, and every slack on a path to or from a register file is an estimate. No port arc passes through a register file, because every port has a register next to its pin, so the port arcs of the Liberty views do not rest on the macro model. The block's GDS contains the register files as empty cells, because the platform's model has no layout.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - signal
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``rst_n``, ``ref_rst_n``
     - functional reset
     - held high by the tester
   * - ``clk``, ``ref_clk``
     - 770 MHz (800 MHz), 100 MHz
     - 100 MHz each

Every register of the block is a scan flop except the four stages of the two reset synchronizers, which have an asynchronous reset that no ASAP7 scan flop offers. ``test_mode`` bypasses those synchronizers. Chains 0 to 15 shift on ``clk`` and chain 16 on ``ref_clk``, each from ``scan_in[k]`` to ``scan_out[k]``. They are stitched by placement, each ``clk`` chain covering one vertical strip of the core, so their lengths differ by at most a few flops. Chain 16 holds the three flops of the reference divider. The two stages of the tick synchronizer are on a ``clk`` chain, one directly after the other. The clock gates pass the clock while ``scan_en`` is high, so every gated register shifts.

The ASAP7 scan flop has only an inverted output, so each stage inverts. A chain of odd length returns its scan input inverted, and the test program must take each chain's length from the netlist that is delivered with the revision. ``scan_out`` changes after the rising edge of its chain's clock and is sampled by the tester before the next one. On the final netlist of run r19 (RTL 43d2fb9) the 17 chains hold 14,660 flops, and the shift test passed on every chain in a run of 15,172 shift cycles.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - item
     - base
     - timing ECO
   * - ``clk`` period in ``func``
     - 1298.7 ps (770 MHz)
     - 1250 ps (800 MHz)
   * - ``func`` constraints
     - ``constraints/func.sdc``
     - ``constraints/func_eco.sdc``, with the same exceptions
   * - link and local port budgets
     - 584.4 ps and 519.5 ps
     - 562.5 ps and 500 ps
   * - setup and hold uncertainty of ``clk``
     - 39 ps and 8 ps
     - 39 ps and 8 ps
   * - ``shift`` and ``ref_clk``
     - 100 MHz
     - 100 MHz
   * - netlist function, outline, pins and their order, register-file placement, clock tree, M8 and M9
     - frozen at the base revision
     - the base revision's, held by sign-off's frozen check against the base's final database
   * - cells
     - the base netlist
     - resized, changed in threshold voltage within the 35% SLVT cap, and at most 3% of the instances added or moved
   * - views
     - its own
     - its own GDS, netlist, SPEF, Liberty and SDC, and a LEF with the base revision's size and pins
   * - state
     - routed by run r19 (RTL 43d2fb9), not signed off
     - rounds written (``eco/round1.tcl``), not run on this block

The ECO is a script on the routed base database, proved equivalent to the frozen netlist and signed off again. The chip can therefore keep its floorplan, the bus routing over the block and its power connection when it moves from one revision to the other, and must exchange every other view and retime the partners against the tighter budgets. The clock tree is the base revision's, so the partners' clock balance can stay, but it must be checked again against the ECO's views.

Hand-off views
--------------

``make handoff`` builds the views of the base revision from its final database into ``build/handoff/base/``, and ``make handoff-eco`` those of the ECO into ``build/handoff/eco/``. Each revision's modes and their SDC are those of its sign-off configuration (``signoff/wenchi_rtr.toml`` and ``signoff/wenchi_rtr_eco.toml``). Neither target starts the flow, and each stops on a missing database, GDS, configuration or SDC.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``wenchi_rtr.gds``
     - the layout, as the flow streams it
   * - ``wenchi_rtr.lef``
     - the abstract, with M7 as described above, checked by ``tests/check_abstract.py``
   * - ``wenchi_rtr.v``
     - the netlist, without taps, fill and decaps, and without supply pins
   * - ``wenchi_rtr.spef``
     - the parasitics, extracted once by OpenROAD, because the platform's extraction rules have a single corner that serves every timing corner
   * - ``wenchi_rtr_func.sdc``, ``wenchi_rtr_shift.sdc``
     - the constraints of each mode as read on the final database, with the reference register of every port budget written out
   * - ``wenchi_rtr_MODE_CORNER.lib``
     - the timing model of each mode at each corner
   * - ``SHA256SUMS``
     - the checksums of the files above

.. list-table:: Liberty corners
   :header-rows: 1

   * - corner
     - process
     - supply
     - temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

Each model is written in a session with one corner loaded, because OpenSTA gives every model the slow corner's clock-to-output when several corners are loaded. The models carry no derate, so the chip applies its own on-chip variation to their arcs. OpenSTA passes no clock edge through a clock gate whose test enable is held high, so the ``shift`` models are written with ``scan_en`` free instead of at 1. They then also hold the functional arcs at the shift clock, and their hold checks are the larger of the two paths. The ``func`` models are the ones for functional timing at the chip.
