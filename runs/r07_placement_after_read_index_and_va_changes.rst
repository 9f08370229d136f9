r07: placement after the read-index and allocator changes
=========================================================

Two placement trials of the RTL changes that the placed timing of r05 and r06
called for (flow variants t2 and t3, 4 threads, beside the clock tree and
global route of r06). The RTL of t3 is that of commit 21a499e.

* The flow-table read index comes from a register, the input register or the
  macro's read data. The head that waits in its front register without a
  lookup and the refresh are chosen at the edge before, with their flow ID.
  Trial t2 had this part only. Trial t3 also looks up a landing head ahead of a
  bypassing one and picks the index by registers and the landing state alone.
* A head does not ask VA while a lower head of its flow holds a registered
  route choice (design review DR-22), and route selection registers the
  chosen port in one-hot form as well, so VA's checks read registers only.
* The drop counts and status-response flags exist on the host input only,
  the one input that executes configuration.
* The ``rst_n`` input delay names ``clk`` without a reference register, which
  had added the tree's latency to the arrival of an unclocked input.

All 12 bench runs pass on the RTL of t3: throughput 0.710, single-flit 0.643,
latency 5 cycles. Coverage is 99.1% of lines and 97.3% of branches, the mutant
check catches 29 of 30 and 17 of 20 (survivors 8, 91, 93 and 105, see the
verification chapter), and the reference model's 83 tests pass. The pipeline
model of ``make model`` was not updated for the new VA rule and was not run.

Figures
-------

The tool's lines (t3)::

   203233 2.74E+04 cells
   scan_swap: 19099 flops replaced by SDFH, 4 asynchronous-reset flops left out of scan
   core 296.35 x 211.68 um, cells 25501 um2, macros 3371 um2
   place: cells 205126, SLVT 15.8%, cell area 26002 um2, core 296.4 x 211.7 um
   worst slack max -99.8
   tns max -9417.7
   worst slack min -11.1

=========================  ==========  ==========  ==========  ==========
figure                     r05         r06         t2          t3
=========================  ==========  ==========  ==========  ==========
RTL                        c1cc4e3     c1cc4e3     first part  21a499e
cells after synthesis      198952      198952      203907      203233
placed cells               207645      213031      206695      205126
SLVT share                 13.2%       12.8%       16.7%       15.8%
setup WNS, slow            -182.8 ps   -248.2 ps   -81.2 ps    -99.8 ps
TNS                        -37738 ps   -59595 ps   -3167 ps    -9418 ps
hold WNS (ideal clocks)    -8.2 ps     -12.6 ps    -11.2 ps    -11.1 ps
=========================  ==========  ==========  ==========  ==========

Diagnosis
---------

In t2 only the flow-table read into the head copies failed::

   u_in[4] -> u_flow   40  -81.2  27 cells  arrival_ready -> copy_any (85 um)
   u_in[0] -> u_flow   20  -69.9  28 cells  arrival_vc -> copy_eligible

t3 took that group to -21.5 ps, and the VC allocation loop no longer fails in
either trial. The worst group of t3 is new::

   u_in[0] -> u_in[0]   44  -99.8  22 cells  allocated[3] -> u_ram raddr_in (200 um)
   u_in[0] -> u_in[2]   18  -89.9  23 cells  allocated[3] -> u_in[2] u_ram ren_in (241 um)
   u_in[0] -> u_cong   183  -64.6  23 cells  allocated[3] -> room_credit_bits
   u_in[5] -> u_flow     8  -57.4  20 cells  macro rdata -> copy_any (134 um)

One register of link 0's VC 3 state drives its own macro's read address at the
west edge, the switch request that reaches the other inputs' read enables, and
the credit state in the centre. The placer put it between them, and its first
four cells take about 470 ps on long, weakly driven wires. The same pattern
gave the worst path of r05 (``drop[3][3]``) and r06, so the worst slack moves by
about 100 ps between runs with where that register lands. A copy of the state
for the switch side, or a region that holds each input's queue state between
its macros and the centre, would remove the dependence. Neither has been
tried, and no clock tree has been built on this RTL, so the timing repair of
the tree stage, which took r06 from -248.2 ps to -38.3 ps in the flow's own timing, has not been seen
on it.

The RTL of t3 is kept: its failing paths are fewer and shorter in every group
that the changes aimed at. It is the frozen RTL (see the plan's chapter RTL
freeze).
