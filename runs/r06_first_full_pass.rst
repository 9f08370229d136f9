r06: first full pass
====================

``make signoff`` from a clean checkout of commit 77eb3ad (RTL c1cc4e3, flow
variant base, 8 threads), on a machine shared with placement trials and the
landing checks. Against r04 and r05 the flow stands the host and memory
register-file pairs upright on the south edge and leaves out the flow's own
timing repair after global routing.

Pin access
----------

Global routing of r04 stopped in its pin-access step::

   [ERROR DRT-0073] No access point for u_in\[4\].u_ram.u_high/rdata_out[0] (fakeregfile_128x64).

The macro's 210 signal pins are 24 nm squares on M4 along its left edge,
144 nm (three M4 pitches) apart, and M1 to M4 are blocked over the rest of it
from 100 nm inside the edge. Upright
(R0 or MY) each pin lies on its own horizontal M4 track and is reached along
it. The south pairs lay on their side (R270), which put every pin of a macro on
one horizontal M4 track, where no wire along M4 can reach one pin without
touching the next, and the router found no via access either. With the south
macros' pins disconnected in a scratch copy of the r04 clock-tree database,
pin access found all 420 macro access points and global routing finished
without overflow, which located the fault.

The south pairs now stand upright on the south edge, side by side, each a west
or east pair turned a quarter, with the pins facing the block centre. The
floorplan check holds the new arrangement (flush with the south edge, a 16 um
channel, pins towards the centre), and the power grid's grid for lying macros
was dropped.

Placement
---------

The tool's lines::

   198952 2.69E+04 cells
   scan_swap: 18968 flops replaced by SDFH, 4 asynchronous-reset flops left out of scan
   core 294.08 x 210.06 um, cells 25019 um2, macros 3371 um2
   place: cells 213031, SLVT 12.8%, cell area 26563 um2, core 294.1 x 210.1 um
   worst slack max -248.2
   tns max -59594.5
   worst slack min -12.6

The failing endpoints grouped by unit (make place-report)::

   u_in[0] -> u_flow      44  -248.2  27 cells  drop -> copy_port (123 um)
   u_vca -> u_vca        244  -125.9  32 cells  grant_flow -> owned
   u_vca -> u_route[0]    14  -124.4  29 cells  grant_flow -> routed
   u_vca -> u_in[1]       39  -117.4  30 cells  grant_flow -> remaining
   u_route[1] -> u_flow   44  -108.5  24 cells  routed -> copy_eligible
   u_out[0] -> u_in[0]    50   -99.2  29 cells  valid -> u_ram raddr_in

The RTL is that of r05, so the same two groups lead: the index side of the
flow-table read and the VC allocation loop. The worst path is 65 ps worse than
in r05 and runs 123 um, against 98 um, since the placer put the read
multiplexers of input 0 further from its packet state. Synthesis took 26
minutes, the floorplan 8 and placement 50.

Clock tree
----------

The step took 89 minutes, 68 of them in timing repair::

   pre_cts: 24 macro clock pins taken off the clock net
   [INFO RSZ-0099] Repairing 303 out of 3039 (10.00%) violating endpoints...
       final |  15 | 2626 | 129 | 12 | 100 | +0.1% | -38.308 | -719.7 | -2988.0 | 372 | link2_rx_credit_valid
   [INFO RSZ-0051] Resized 2626 instances: 432 up, 0 up match, 0 down, 2194 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 6514 hold buffers.
       final |   0 | 6514 |   0 | +1.5% |  10.005 |   0.000 | u_route[5].g_entry[16].valid_bit/SI

Timed again from the committed constraints of this commit with the tree
built and clocks propagated, both corners loaded::

   worst slack max -72.0
   tns max -9509.7
   worst slack min -34.2
   link2_rx_credit_valid (output)               714.29  786.33  -72.05 (VIOLATED)   path delay
   u_flow.absorb_count[935]/D                  1637.23 1678.40  -41.17 (VIOLATED)   clk
   u_route[0].g_entry[6].mask[3]/SI             331.68  297.43  -34.24 (VIOLATED)   hold

=========================  ==============  ==============
figure, after the tree     r04             r06
=========================  ==============  ==============
setup WNS, clk group       -38.2 ps        -41.2 ps
setup WNS, path delays     -71.0 ps        -72.0 ps
TNS, all groups            -7420 ps        -9510 ps
hold WNS                   -50.9 ps        -34.2 ps
hold buffers               2982            6514
=========================  ==============  ==============

The path-delay misses are the maximum delay from ``rst_n`` to the gated
outputs, which the constraints of this commit measure from a reference
register, so that the tree's latency is added to an input that no clock
launches. The frozen RTL's constraints (commit 21a499e) name ``clk`` without
the register, and the same paths met the bound by 164 ps at placement in r07.
The hold misses are again scan inputs of destination-table flops behind their
clock gates. The flow's hold repair reports them met with 10 ps to spare, and
the timing run above, from the same database and constraints, finds them
34 ps short. The cause of the difference has not been found.

Global route
------------

Pin access found every macro pin, and global routing finished without
overflow after 23 extra iterations. The step took 62 minutes, 39 of them in
routing::

   Took 542 seconds: pin_access
   M2   1557836   901771   57.89%   0 / 0 / 0
   M7    781147    72044    9.22%   0 / 0 / 0
   Total 8632317 3561161  41.25%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 2515863 um
   [INFO ANT-0002] Found 0 net violations.

The last overflow lay at the pin face of the host pair's inner macro (x = 80
to 85 um, y = 9 to 47 um), where its 210 pins on M4 meet the host port's
wires. The M7 reservation leaves the block 9% of M7 in use.

Detailed route
--------------

Detailed routing was stopped by the kernel's memory limit one fifth into its
first pass, at 8 threads, on a machine of 47 GB that a landing-check run and
a placement shared::

   [INFO DRT-0194] Start detail routing.
       Completing 10% with 0 violations.
       elapsed time = 00:04:55, memory = 21108.01 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:10:45, memory = 39099.38 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 23434 (openroad.bin) total-vm:45985728kB, anon-rss:45229680kB

A second attempt at 4 threads reached a tenth of the first pass at 20.3 GB,
against 21.1 GB at 8 threads, and was stopped before the limit::

       Completing 10% with 0 violations.
       elapsed time = 00:08:40, memory = 20304.39 (MB).

The router's memory therefore follows the part of the block already routed,
not its thread count, and at this rate the first pass alone would need several
times the machine's memory. The block has 213,000 placed cells, four times the
specification's estimate of about 50,000, and the design review's finding on
size (DR-16) now stops the flow: a flat block of this size cannot be routed on
this machine. No routed database, GDS, abstract, IR drop or whole sign-off run
exists from this pass.
