r01: first synthesis and floorplan
==================================

The first synthesis of the complete RTL (commit 29cd738) with the flow of
commit 818ffad, followed by the floorplan at the specification's starting
utilization of 46%. The constraints were constraints/flow.sdc of the same
commit.

Synthesis
---------

The netlist came out three times as large in cell count as the plan's estimate,
and twice as large in area::

   152426 2.21E+04 cells
   Chip area for module '\wenchi_rtr': 22074.151800
   scan_swap: 17454 flops replaced by SDFH, 4 asynchronous-reset flops left out of scan

=====================  ===========  ==============
figure                 plan         r01
=====================  ===========  ==============
cells                  about 50000  152426
flops                  about 12400  17458
cell area, with scan   9500 um2     20044 um2
core at 46%            198 x 141    266.9 x 190.6
=====================  ===========  ==============

The flops by unit show where the state lies:

=============================  =====
unit                           flops
=============================  =====
u_flow                         4957
u_in[p], each                  about 801
u_route[p], each               760
u_out[p], each                 397
u_cong                         325
=============================  =====

The flow-ordering table alone holds 4957 flops (old_owed, old_live, new_owed and
new_live take 768 each), which the plan did not count. Every output port keeps
three 128-bit flit registers and every input port four 128-bit front registers.
The remaining 135,000 cells are logic, most of it the crossbar and the
per-VC front-register multiplexers, so the cell count rather than the flop
count departs furthest from the plan. The outline follows the netlist, as the
plan requires, so the core grew to 266.9 by 190.6 um.

The Vt mix was 14.2% LVT (the flops and the clock-gate sizes), 67.3% RVT and
18.5% SLVT (28137 cells), below the specification's 35%.

Synthesis took 27 minutes on one core, 26 of them in ABC's delay script, which
maps against three Vt libraries.

Floorplan
---------

The floorplan took 8 minutes. The generator sized the core from the netlist with
every flop counted as its scan twin, and the floorplan check passed at the
floorplan stage::

   core 266.87 x 190.62 um, cells 20044 um2, macros 3371 um2
   ok    utilization: 46.1% of the core (20079 um2 cells, 3371 um2 macros), within 4 points of 46%
   ok    reservation: 1416 of 4237 M7 tracks (33.4%)
   ok    reservation: regular bands ([28] tracks wide, pitch [5.376] um)

The same flow with DEST_ENTRIES = 32 (flow variant dest32, make
check-floorplan-dest32) gave 148321 cells, 15534 flops and a core of 261.6 by
186.8 um, and the same arrangement passed the same check. The generator also
placed the arrangement in a trial outline of 193.5 by 138.2 um, near the plan's
estimate.

Not checked
-----------

No timing is judged at this stage. The stage hash of this synthesis was
rewritten once after the run, because only comments in flow/config.mk and
flow/synth.mk had changed while it ran.
