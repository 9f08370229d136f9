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

The macro's 210 signal pins are 24 nm squares on M4 along its left edge, one
M4 pitch (48 nm) apart, and M1 to M4 are blocked over the rest of it. Upright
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
