r09: switch-side copy of the packet state
=========================================

An RTL change after the freeze, with its reason from the placed timing of r07
and the clock-tree timing of r08.

Reason
------

The worst path of the frozen RTL at placement (r07, -99.8 ps) starts at one
VC's ``allocated`` register of link 0. The same register feeds the switch
request in the block centre and the refill read that ends on its own macro's
read address at the west edge, and the placer put it between the two on long,
weakly driven wires. After the clock tree and timing repair of r08 the path is
still the worst of ``clk``, timed from the committed constraints with the
clock wires on M5::

   u_in[0].u_ram.u_high/raddr_in[0] (fakeregfile_128x64) 1653.17 1660.66   -7.50 (VIOLATED)
   u_in[0].u_ram.u_high/raddr_in[3] (fakeregfile_128x64) 1653.17 1659.09   -5.92 (VIOLATED)

   Startpoint: u_in[0].allocated[3]$_SDFFE_PN0P_

Change
------

Each input keeps a second copy of the packet state that the switch request
reads: ``allocated``, the remaining flit count, the host input's drop count and
response flag, the rotating pick and the local-slot flag. The copy steps by the
same logic from its own registers and drives the switch request, its preferred
VC and its last-flit flag. The first copy still drives the grant taken at the
input, the refill read, the macro's read address and enable, configuration and
the route unit. One copy can then be placed at the switch allocator and the
other at the macros.

Flat synthesis merges registers only when their inputs are equal. Each copy's
next state is computed from its own registers, so the copies never have equal
inputs and both survive: the flat netlist holds, for example, both
``u_in[0].allocated[3]`` and ``u_in[0].switch_allocated[3]``. A ``keep``
attribute would not have served, because ``read_slang`` puts it on the wire and
not on the register.

Checks
------

* A scratch lockstep bench (not kept in the repository) ran the frozen
  ``wenchi_rtr`` beside the changed one under all 12 bench runs and compared
  every output in every cycle, and each copy with its original: 151,398 cycles,
  no difference. With ``switch_last_pick`` never updated, 10 of the 12 runs
  failed it, while the project bench alone passed all 12.
* A Yosys equivalence check of ``rtr_input_port`` against the frozen module
  (``equiv_make``, each copy paired with its original, ``equiv_simple``,
  ``equiv_induct``) proved all 2,511 equivalence cells from equal register
  states, which the reset gives. With the same fault, four cells stayed
  unproven and ``equiv_status -assert`` failed.
* ``signoff run --only lock,design,bench``: all 12 runs pass with the frozen
  figures (throughput 0.710, single-flit 0.643, latency 5 cycles).
  ``--only coverage,mutants``: lines 99.1%, branches 97.5%, mutants 28 of 30
  and 17 of 20. The new survivor, mutant 25, is equivalent on every reachable
  state (see the verification chapter), which the tool did not prove.
* The four-state check passes.

=========================  ==========  ==========
figure                     21a499e     this change
=========================  ==========  ==========
flops after synthesis      19,103      19,248
cells after synthesis      203,233     204,428
cell area after synthesis  27,411 um2  27,553 um2
=========================  ==========  ==========

Placement
---------

The changed RTL was synthesized, floorplanned and globally placed by the
landing checks of commit 717a7cc, and resized and detail placed from there
(flow variant base, 4 threads)::

   204428 2.76E+04 cells
   core 297.11 x 212.22 um, cells 25653 um2, macros 3371 um2
   scan_swap: 19244 flops replaced by SDFH, 4 asynchronous-reset flops left out of scan
   place: cells 207919, SLVT 17.5%, cell area 26291 um2, core 297.1 x 212.2 um
   worst slack max -64.5
   tns max -7549.1
   worst slack min -10.7

The failing endpoints grouped by unit (make place-report)::

   u_in[3] -> u_flow      33  -64.5  20 cells  u_ram rdata_out[7] -> copy_any (135 um)
   u_in[5] -> u_in[3]     15  -54.0  25 cells  front_flit[0][15] -> switch_remaining (34 um)
   u_in[5] -> u_route[5]  13  -53.5  24 cells  front_flit[0][15] -> choice_valid (47 um)
   u_in[5] -> u_vca       65  -45.5  24 cells  front_flit[0][15] -> grant_flow (88 um)

No path from a packet-state register fails any more. The worst path starts at a register file's read data, whose model is typical only, so its slack is an estimate. The worst path is the
flow-table read of a head that lands from link 3's macro into the head copies
in the centre, which was -57.4 ps in r07. Behind it, bit 15 of the host input's
VC 0 front register, a bit of the packet length, reaches the switch-side
remaining counts, the route choices and the VC allocator of every input. The
placed setup slack is within 5% of the period (64.9 ps) for the first time. One
placement is no margin, since where the placer puts a register that feeds
distant units moved the worst slack by about 100 ps between RTL versions
(r05 to r07).

=========================  ==========  ==========
figure                     r07 (t3)    r09
=========================  ==========  ==========
RTL                        21a499e     717a7cc
cells after synthesis      203,233     204,428
placed cells               205,126     207,919
SLVT share                 15.8%       17.5%
setup WNS, slow            -99.8 ps    -64.5 ps
TNS                        -9,418 ps   -7,549 ps
hold WNS (ideal clocks)    -11.1 ps    -10.7 ps
=========================  ==========  ==========

Clock tree
----------

The clock tree was built on this placement with the flow of r08, in 25
minutes, 22 of them in timing repair::

   [INFO RSZ-0094] Found 2434 endpoints with setup violations.
       final |  6 | 685 | 30 | 0 | 11 | +0.0% | -59.568 | -59.6 | -514.2 | 17 | link0_tx_valid
   [INFO RSZ-0032] Inserted 6504 hold buffers.

Timed again from ``constraints/func.sdc`` as in r08 (placement parasitics,
clock wires on M5)::

   worst slack max -36.3
   tns max -42.6
   worst slack min 9.6
   u_in[2].u_ram.u_high/raddr_in[0] (fakeregfile_128x64) 1647.13 1683.42  -36.29 (VIOLATED)
   u_in[5].u_ram.u_low/raddr_in[1] (fakeregfile_128x64) 1609.95 1612.38   -2.44 (VIOLATED)

The worst path runs from link 0's ``refill[2]`` through its switch request and
the switch allocator to input 2's read address, and its last 135 ps are two
hold buffers that the hold repair put in front of the macro pin::

   2   10.3   82.9   60.0 1603.0 ^ hold58935/Y (BUFx2_ASAP7_75t_R)
   1    8.8   74.0   75.2 1678.2 ^ hold56030/Y (BUFx2_ASAP7_75t_R)
                56.3    5.3 1683.4 ^ u_in[2].u_ram.u_high/raddr_in[0] (fakeregfile_128x64)

The read address is formed from the switch grant, so the pin has a long path
and, through the pointer registers, a short one. The hold buffers serve the
short path and delay the long one as well. The frozen RTL gave -7.5 ps at the
same point of its flow (r08), also at a read address, so the copy gains 35 ps
at placement and loses 29 ps after the tree. Whether the hold buffers of r08
sat on its worst path was not looked at. A hold fix on the short branch alone,
ahead of the point where it joins the grant, would keep the delay off the
long path, and has not been tried.

=========================  ==========  ==========
after the tree, func.sdc   r08         r09
=========================  ==========  ==========
setup WNS                  -7.5 ps     -36.3 ps
TNS                        -30.6 ps    -42.6 ps
hold WNS                   +8.4 ps     +9.6 ps
hold buffers               6,538       6,504
=========================  ==========  ==========

Both setup figures end at a register file's address and are estimates.

Global route
------------

Global routing of this clock-tree database started with the flow of r08 and
was still in its extra iterations when the results were recorded. The
congestion reports, counted as overflowing edges every fifth iteration, show
it converging more slowly than r08:

=================  ======  ======
extra iteration    r08     r09
=================  ======  ======
5                  774     1,340
10                 347     675
15                 79      307
20                 39      --
25                 12      --
30 (final)         0       --
=================  ======  ======

Not yet run
-----------

The end of global routing, and detailed routing, of this RTL.

Outcome
-------

The change was taken back in commit 5401d53: after the tree it missed by
36.3 ps against 7.5 ps for the frozen RTL, and its global route converged more
slowly, while r08's had already finished. Run r10 routes r08's database.
