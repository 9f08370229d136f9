r08: the frozen RTL through the clock tree, global and detailed routing
=======================================================================

``make signoff`` on the frozen RTL (commit 21a499e) in the project's build,
flow variant base, 8 threads, with every flow input as committed in 2708f9b.
Synthesis, the floorplan, global placement and resizing were reused by their
content hashes from a placement started with the freeze, and detailed
placement was redone. The machine (47 GB) was given a 48 GB swap file for this
run, after r06 was stopped by the memory limit.

Placement
---------

Detailed placement gave exactly the placement of r07's trial t3, which ran the
same RTL and flow at 4 threads: 205,126 cells, SLVT 15.8%, setup WNS -99.8 ps
and TNS -9,418 ps at the slow corner, hold -11.1 ps with ideal clocks.

Clock tree
----------

The step took 31 minutes, 26 of them in timing repair, against 89 in r06::

   [INFO RSZ-0094] Found 877 endpoints with setup violations.
          0* |  0 |   0 | 0 | 0 | 0 | +0.0% | -294.576 | -1261.8 | -29923.9 | 877 | link2_rx_credit_valid
       final |  4 | 292 | 9 | 0 | 4 | +0.0% |  -56.525 |   -56.5 |   -247.8 |   9 | link0_tx_valid
   [INFO RSZ-0032] Inserted 6538 hold buffers.
       final |  0 | 6538 | 0 | +1.6% | 10.000 | 0.000 | u_route[1].g_entry[8].valid_bit/SI

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift
paths are repaired as well. The misses that it reports last are the one-period
bounds from ``test_mode`` through the reset bypass to the gated outputs, which
the functional mode removes by holding ``test_mode`` at 0. Timed again from
``constraints/func.sdc`` on the same database, with the tree built, clocks
propagated and the clock wires on M5 as the flow estimates them::

   worst slack max -7.5
   tns max -30.6
   worst slack min 8.4
   u_in[0].u_ram.u_high/raddr_in[0] (fakeregfile_128x64) 1653.17 1660.66   -7.50 (VIOLATED)
   u_in[0].u_ram.u_high/raddr_in[3] (fakeregfile_128x64) 1653.17 1659.09   -5.92 (VIOLATED)
   u_in[1].u_ram.u_low/raddr_in[3] (fakeregfile_128x64) 1612.71 1616.82   -4.11 (VIOLATED)

These paths end at register-file address pins, whose model is typical only, so the slacks are estimates. Every port bound is met in the functional mode. The worst path starts at link
0's ``allocated[3]``, the register that r07 found between its macro and the
switch allocator, and is the reason for the change of r09.

The hold difference of r06 is explained. The timing run of r06 took the
platform's estimate of clock wires (51 ohm/um), while the flow estimates them
on M5 (19 ohm/um). On this database the two estimates give::

   =========================  ==============  ==============
   flow constraints           platform RC     M5 RC
   =========================  ==============  ==============
   setup WNS                  -98.4 ps        -60.1 ps
   TNS                        -1,365 ps       -321 ps
   hold WNS                   -27.4 ps        +8.4 ps
   =========================  ==============  ==============

With the platform's estimate the clock arrives at the flops at different
times than the flow repaired for, and scan inputs miss hold, here those of
input 5's read pointers and counts (``u_in[5].read_pointer[0][3]`` SI,
-27.4 ps) and in r06 those behind the destination tables' clock gates. Only extraction of
the routed clock nets decides between the two, and none exists yet.

Global route
------------

Pin access found all 420 macro access points. Global routing finished without
overflow after 30 extra iterations, in 45 minutes::

   Took 549 seconds: pin_access
   M2   1582202   896929   56.69%   0 / 0 / 0
   M7    792857    70243    8.86%   0 / 0 / 0
   Total 8760691 3540770  40.42%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 2504353 um
   [INFO GRT-0014] Routed nets: 215775
   [INFO ANT-0002] Found 0 net violations.

Detailed route
--------------

With the swap file, the router's memory no longer rose with the routed share
as r06 had suggested, but levelled off between 43 and 47 GB from a third of
the first pass on::

   [INFO DRT-0194] Start detail routing.
       Completing 10% with 0 violations.
       elapsed time = 00:05:13, memory = 21367.72 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:10:45, memory = 39498.50 (MB).
       Completing 30% with 26900 violations.
       elapsed time = 00:15:36, memory = 42614.77 (MB).
       Completing 50% with 54061 violations.
       elapsed time = 00:29:51, memory = 45582.25 (MB).
       Completing 70% with 54061 violations.
       elapsed time = 00:46:58, memory = 46997.23 (MB).
   Command terminated by signal 15
   Elapsed time: 1:04:45[h:]min:sec. ... Peak memory: 48395352KB.

The run was stopped at 70% of the first pass. The first pass would have ended
after about 67 minutes with more than 54,000 violations, and the later passes
that repair them could not have finished in the time left, while the swapping
slowed the landing checks that shared the machine. The block can therefore be
routed here only with about 50 GB of memory and space to swap, and for hours.

=====================================  =============  ==============
figure                                 r06            r08
=====================================  =============  ==============
RTL                                    c1cc4e3        21a499e
placed cells                           213,031        205,126
setup WNS at placement                 -248.2 ps      -99.8 ps
clock tree step                        89 min         31 min
hold buffers                           6,514          6,538
after the tree, flow SDC, platform RC  -72.0 ps       -98.4 ps
after the tree, func.sdc, M5 RC        not run        -7.5 ps
global route overflow                  0              0
wire after global route                2.52 m         2.50 m
detailed route, first pass             killed at 20%  stopped at 70%
=====================================  =============  ==============

Not run
-------

No routed database, GDS, abstract, parasitics, IR drop or sign-off run exists
from this pass, and the project's checks on a final database (clock tree,
cell mix, M7 reservation on routed wires, abstract, final scan shift) have not
run.
