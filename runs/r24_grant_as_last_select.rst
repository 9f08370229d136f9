r23 to r25: the grant as the last select
========================================

The mended VC allocation of commit 6383110 placed at -246.1 ps before timing
repair (r23, ``runs/r21_mended_allocation.rst``). Its clock tree was built
here for the first time. A rewrite of the route unit and the input port, the
same function in a shorter form (commit 3c8db5d, r24), took the placement to
-95.2 ps and the clock tree to -24.2 ps, and its repair after global routing
ended at +9.0 ps on global-route parasitics with no overflow; its detailed
route went through four passes and was stopped; the databases were lost
with the machine, and r26 rebuilt them with the same figures. A second
rewrite, of the flow table, placed worse and was reverted (r25).

Clock tree of 6383110 (r23)
---------------------------

r23's placement went through the clock tree and its repair at 4 threads with
the flow of commit 860f203. The tree took 78 s. Setup repair started at
-308.8 ps with 2,149 failing endpoints, on the link outputs and on the paths
of the grant into the flow table's ``granted_other`` and the route units'
``pointer`` and ``passed_twice``::

   Iter | Resized | Inserted |   WNS    |  EnTNS    | Viol | Worst
      0 |       0 |        0 | -308.792 | -209783.2 | 2149 | link3_rx_ready
    200 |     169 |       15 | -150.318 | -132975.8 | 2149 | u_flow.g_view[0].g_tracked.granted_other
    540 |     437 |       63 | -114.769 |  -94351.0 | 2149 | u_route[0].passed_twice[0]

The first 200 iterations of the repair's log took 24 minutes and the next
340 took 61. Hold repair
then put in 5,449 buffers for 3,856 endpoints and left 150 within its 10 ps
margin, and the stage ended at -106.2 ps (TNS -63.6 ns) after 2 hours 50
minutes, 2 hours 12 minutes of it in the repair. The setup repair is now
bounded to 200 iterations, and hold runs after it in a call of its own
(commit 28190fc). The repair after global routing is bounded to 400 setup
iterations (commit c032ff1).

Grant as the last select (commit 3c8db5d, r24)
----------------------------------------------

After the grant arrives, the route units and the input ports spent four to
eight cells before the registers that it clears or loads, and in r23 these
were most of the failing endpoints. Commit 3c8db5d works out the next value
of each such register with and without the grant beside the allocator, and
the grant selects between them: ``routed``, ``choice_valid``, ``passed_over``,
``passed_twice`` and ``pointer`` in the route unit, and ``allocated``,
``remaining``, ``responding``, ``error_valid`` and ``error_flow`` in the input
port. Yosys proved each module equivalent to the one before it
(``equiv_simple`` and ``equiv_induct``, the route unit at 32 and 96 entries,
the input port with its RAM's read data free), and a copy of each with one
select swapped failed the proof. Synthesized alone at the slow corner with the
grant arriving at 1,000 ps, the worst slack from the grant to a register moved
from -7.1 to +67.3 ps in the route unit and from -49.8 to +67.7 ps in the input
port.

r24 placed this RTL in the frozen outline at 8 threads (synthesis 131,096
cells). Placement read -95.2 ps (TNS -10.6 ns), against -246.1 ps (TNS
-129.8 ns) for 6383110, before any timing repair. The grant's paths now end
near -50 ps, and the worst paths are the read addresses of the register files,
whose model is typical only, so these are estimates::

   start -> end unit      paths    worst  worst path
   u_in[4] -> u_in[4]        42    -95.2  u_in[4].refill[1] -> u_in[4].u_ram.u_high/raddr_in[0]
   u_in[3] -> u_flow         21    -80.1  u_in[3].u_ram.u_low/rdata_out[7] -> u_flow.g_view[12].g_tracked.moved
   u_in[1] -> u_flow         33    -49.9  u_in[1].front_flit[0][145] -> u_flow.g_view[17].g_tracked.granted_other

r24's clock tree ran at 4 threads with the repair bounds of commit 28190fc,
called as the flow's own step on r24's placement, since the project's make
would by then have synthesized a later RTL first. Setup repair started at
-224.6 ps with 1,222 failing endpoints (endpoint TNS -49.5 ns, against
-209.8 ns in r23), worst on the link outputs, and stopped at -41.7 ps after
36 minutes::

   Iter | Resized | Inserted |   WNS    |  EnTNS    | Viol | Worst
      0 |       0 |        0 | -224.571 |  -49522.0 | 1222 | link0_rx_ready
    110 |     101 |       13 |  -63.589 |  -16681.2 | 1222 | link1_rx_credit_valid
    321 |     217 |       28 |  -41.728 |   -6805.7 | 1222 | u_flow.g_view[14].g_tracked.copy_foreign

Hold repair, in its own call, met every endpoint with 1,853 buffers in 11
minutes, where r23's combined call had put in 5,449. After detailed
placement the stage reads -24.2 ps (TNS -1.09 ns) at the slow corner, on a
path from ``u_in[4].drop`` to a register file's pins (an estimate, since the
macro's model is typical only), and no hold violation. The stage took 1 hour
30 minutes.

=================== ============== ==============
stage               r23, 6383110   r24, 3c8db5d
=================== ============== ==============
placement, WNS      -246.1 ps      -95.2 ps
placement, TNS      -129.8 ns      -10.6 ns
clock tree, WNS     -106.2 ps      -24.2 ps
clock tree, TNS     -63.6 ns       -1.09 ns
hold buffers        5,449          1,853
=================== ============== ==============

Match by head in the flow table (commit 2a38c18, r25, reverted)
---------------------------------------------------------------

``granted_other`` compares each output's winning flow, which is selected
after the VC pick, with the flow of each view. Commit 2a38c18 matched each
tracked head's grant against that head's flow instead, so that the 18 by 18
flow compares ran beside the allocator. It is the same function, since each
head bids at one output and a grant is tracked exactly when its VC is not
VC 3, and a SAT proof over one cycle from any state of the allocator showed
it (a copy without the VC 3 term was refuted). r25 placed it at 6 threads at
-133.3 ps (TNS -25.2 ns), against -95.2 ps for r24, with the grant's paths
into the input ports and route units back at -100 to -133 ps::

   start -> end unit      paths    worst  worst path
   u_in[4] -> u_in[0]        29   -133.3  u_in[4].out_port[2][0] -> u_in[0].remaining[1][3]
   u_route[1] -> u_in[4]     46   -122.2  u_route[1].choice_escape[2] -> u_in[4].error_flow[3]
   u_route[1] -> u_route[4]  14   -119.7  u_route[1].choice_escape[2] -> u_route[4].pointer[2]

Each head's grant then drove 18 more loads, one for each view, and every
register that the grant loads waits for it. Commit 0995a0e reverts the
change, so the present RTL is that of 3c8db5d and r24 is its run.

Function
--------

On 3c8db5d the sign-off function checks (``--only
lock,design,bench,coverage,mutants -j 3``) pass: all 12 bench runs with the
figures of 6383110 (throughput 0.708, single-flit 0.647, latency 5 cycles),
lines 99.5%, branches 98.3%, mutants 28 of 30 and 20 of 20 in control logic,
with the survivors 8 and 13 of 6383110. Coverage was 99.8% and 98.9% on
6383110, and the points left uncovered on the two RTLs were not compared.

Global route of 3c8db5d (r24)
-----------------------------

A first attempt at the stage, at 8 threads with the flow of commit 8fada00,
was stopped in its setup repair at -3.3 ps after 120 iterations and wrote no
database. The stage was then run again from r24's clock-tree database at 12
threads with the same flow (8fada00; the global-route inputs are unchanged
since), and ended after 2 hours 54 minutes (10,419 s, 7.5 GB at its peak).

The first route took 14 minutes and ended with no overflow. The repair of
slew and capacitance with their margins (30% and 20%) found 166 slew and 1
capacitance violations and put in 266 buffers on 153 nets. Setup repair, to
the 50 ps margin, started from -37.9 ps with 1,663 endpoints inside the
margin; the slack crossed zero between iterations 120 and 200 and held at
about +10 ps from iteration 300 on, with the margin still unmet::

   Iter  | Resized | Inserted |   WNS    |  EnTNS   | Worst
      0  |       0 |        0 |  -37.942 |  -1993.3 | u_in[5].error_flow[5]
     40  |      32 |        9 |  -15.207 |   -748.3 | u_route[5].pointer[3]
    120  |      93 |       31 |   -3.270 |    -54.3 | u_flow.g_view[0].g_tracked.granted_other
    200  |     158 |       55 |   +4.443 |      0.0 | u_flow.unreleased[1][242]
    400  |     275 |       91 |  +10.156 |      0.0 | u_flow.g_view[4].g_tracked.granted_other
    800  |     515 |      150 |  +10.695 |      0.0 | u_flow.g_view[13].g_tracked.granted_other
   final |    2675 |      150 |  +12.161 |      0.0 | u_flow.g_view[22].g_tracked.granted_other

The wrapper in ``flow/pre_global_route.tcl`` passes ``-max_iterations 400``,
yet the log counts past 800 iterations: the bound does not hold the logged
count, as in r23 (612 against 500). The setup repair took most of the 2 hours
10 minutes of the repair call (7,778 s with hold). Hold repair, in its call of
its own, found 127 endpoints and put in 137 buffers, from -1.9 to +10.0 ps.
Legalization moved cells by at most 7.9 um, the incremental route took 18 s,
and the antenna check found no violation.

The flow's report at the end of the stage, on global-route parasitics with
the flow SDC, reads (setup at the slow corner, hold at the fast)::

   worst slack max 8.99       (u_cong.room_bits[0][19] to
                               u_flow.g_view[22].g_tracked.granted_other)
   tns max 0.00
   hold 9.65 ps               (u_in[3].arrival_flit[124] to u_in[3].u_ram.u_high,
                               an estimate: the register file's model is typical only)
   max slew violation count 0
   design area 22,495 um2, 51% utilization; 147,610 cells placed
   clk period_min 1289.71 ps (fmax 775.4 MHz)

``make grt-report`` on the same database, with ``constraints/func.sdc`` and
global-route parasitics, one corner a session, reads setup +9.0 ps and hold
+21.3 ps at the slow corner, setup +286.8 ps and hold +9.7 ps at the fast
corner, no failing endpoint, and no slew or capacitance violator at either
corner.

Detailed route of 3c8db5d (r24)
-------------------------------

The stage ran three times at 12 threads with jemalloc, from r24's
global-route database (148,013 nets against r19's 134,133). No run ended, so
none wrote a routed database. The router is deterministic at a fixed thread
count: the runs reached the same counts at the end of each pass.

The first run was stopped in its third pass. The second, with the same flow,
ended its first pass in 58 minutes (71,165 violations) and was stopped in its
second, since it kept no snapshot and a stop before its end would have lost
every pass.
The third ran with the flow of
commit c9262c3, under which the router writes the database after each of its
passes (``route_snapshots/``, removed once the stage ends), and it was
stopped in its fifth pass; its snapshot after the fourth pass (iteration 3)
was lost with the machine before a resume ran (``runs/r26_rebuild_and_route.rst``)::

   pass   violations   first run   third run    r19
   0      71,165       42 min      58 min       73,747 in 26 min
   1      16,446       71 min      81 min       18,006 in 34 min
   2      13,892       (stopped)   58 min       15,938 in 31 min
   3      934                      47 min       1,532 in 18 min
   4                               (stopped)    355 in 8 min

The second and third runs' passes took more processor time than the first's
for the same work (11.2 and 11.0 against 8.0 core-hours in pass 0), so the
machine ran slower during them; the router kept about 11.5 of the 12 threads busy in each. The
peak was 45.6 GB (r19: 43.4 GB). r19 needed 13 passes and 2 hours 46 minutes
in all, and its passes after the fourth took 56 minutes.

A resumed route keeps the wires of the snapshot: in its first three
iterations the router routes only the nets that have none, and its repair of
violations then goes on from the snapshot's wires. On a routed copy of the
platform's gcd block, a resume from the snapshot of iteration 1 (9
violations) kept all 763 um of wire through those three iterations (13
violations at their check) and ended with none in the next. It has not yet
run on this design.

What was not done
-----------------

No detailed route of 3c8db5d has finished, so neither the final stage with
its threshold swaps nor any of the routed sign-off checks has run on it. An allocator with the head and
VC rounds folded into one check per pair of heads was tried on the unit
alone: it was 68 ps faster to the grant but three times the cells, and its
proof of equivalence did not finish, so it was not taken.
