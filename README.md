Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![placed block](runs/wenchi_rtr_place.png)

The placed block of run r09: the register-file macros in blue, the link pairs two deep at the west and east edges and the host and memory pairs upright on the south edge, the soft blockages of their channels hatched, and the M7 tracks reserved for the crossing bus in red.

**The block is not signed off.** The frozen RTL (commit 21a499e) has been taken through placement, the clock tree with timing repair and global routing without overflow in run r08. With the clock tree built it misses setup at the slow corner by 7.5 ps, timed from `constraints/func.sdc` with placement parasitics. That path ends at a register file's read address, so the figure is an estimate on the macro's typical-only model. Its detailed routing needs about 47 GB of memory, more than the 47 GB machine holds without a swap file, and its first pass would take over an hour and leave more than 54,000 violations. It was stopped at 70% of that pass, so no GDS, abstract or whole sign-off run exists yet. At 205,000 placed cells the block is four times the specification's estimate (design review DR-16). One RTL change has been made since the freeze, with its reason recorded (run r09): each input keeps a switch-side copy of its packet state, which takes placed setup from -99.8 ps to -64.5 ps (an estimate, since that path starts at a register file's read data). The table gives each target of the specification against what has been measured, with the run and commit behind each figure. The figures below come from the runs and commits named with them. The RTL of main is that of 717a7cc, and the testbench that of 2a0ca26. Run records are in `runs/` (r01 to r09), the bench's results in `doc/verification.rst` and the design review in `doc/design_review.rst`.

What is closed: the interface and plan, the protocol and reference models, the RTL of every unit, all 12 bench runs with the throughput and latency targets, coverage and the mutant check, the four-state check, the constraints of both modes, scan insertion with 17 stitched chains, the floorplan with its checks, placed setup within 5% of the period (r09), the clock tree stage with the register-file clock pins on the register tree, and global routing.

What is open:

- Timing at 770 MHz. Placed setup is -64.5 ps (r09, RTL 717a7cc). After the clock tree and repair it misses by 36.3 ps on `clk` (r09), on a register file's read address behind two hold buffers, and the frozen RTL by 7.5 ps (r08, RTL 21a499e). Hold is +8.4 ps with the clock wires estimated on M5, as the flow repairs them, and -27.4 ps with the platform's estimate (r08, RTL 21a499e). No timing from routed parasitics exists yet.
- Detailed routing, the GDS, the LEF abstract with its M7 check, static IR drop, the routed clock-tree figures and a whole sign-off run (runs/r08_frozen_rtl_to_detailed_route.rst). Global routing of the present RTL (r09) had not finished when its figures were recorded: 307 overflowing edges remained after 15 extra iterations.
- Size: 204,428 cells after synthesis (r09, RTL 717a7cc), against 1.5 times the specification's planned 100,000 (design review DR-16). The flow-ordering table takes 116,529 generic cells. Restructurings of the same function saved 1.2% of it, so the table needs a smaller organization of the same function.
- Design review SR-6 (a move that needs a third run waits for a downstream release) and DR-23 (a lower head that has lost its eligibility holds back the higher heads of its flow until its refresh).
- CI takes about 88 minutes (dry run of commit 717a7cc), against the aim of 20, because synthesis and global placement of the full-size netlist take about 60 of them.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | -64.5 ps at placement, -36.3 ps after the clock tree and repair (placement parasitics, clock wires on M5); the frozen RTL -7.5 ps after the tree; all three paths meet a register file, so all are estimates | r09, RTL 717a7cc; r08, RTL 21a499e |
| hold at SS and FF | slack at least 0 | +8.4 ps after the clock tree and hold repair (6,538 buffers) with the clock wires on M5, -27.4 ps with the platform's clock wire estimate, before routing | r08, RTL 21a499e |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc` | |
| link port budgets | 45% of the period (584 ps) | as constrained | |
| local port budgets | 40% of the period (520 ps) | as constrained | |
| starting utilization | 46% | 46.0% at the floorplan (25,653 um2 of cells and 3,371 um2 of macros in 297.11 by 212.22 um), 47% after global placement with the scan flops | r09, RTL 717a7cc |
| SLVT share | at most 35% of cells | 17.5% after placement | r09, RTL 717a7cc |
| global route overflow | none | 0 on M2 to M7, 2.50 m of wire, no antenna violation | r08, RTL 21a499e |
| static IR drop | at most 3% per rail, 3 mW per macro | not measured: detailed routing of r08 was stopped in its first pass | r08, RTL 21a499e |
| clock insertion delay and skew | as the clock plan sets | not measured on a routed database; the tree step's own report gives 211 ps of setup skew to a clock gate | r08, RTL 21a499e |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, RTL 717a7cc |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.710 (single-flit packets alone: 0.643) | bench `+test=workload`, RTL 717a7cc |
| placed cells | about 50,000 (estimate) | 207,919 (204,428 after synthesis), at `DEST_ENTRIES` = 32 | r09, RTL 717a7cc |
| ECO changes | at most 3% of instances | ECO not started | |

Open items are listed in `signoff/pending`, each with its figure and the run behind it.

Tools
-----

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command, configured in `signoff/wenchi_rtr.toml`. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and Yosys with `read_slang`.
- Verilator and Icarus Verilog for the testbench and the four-state check.
- Python 3 with pytest (Debian's `python3-pytest`) for the reference model's tests.
- rumur (Debian's `rumur`) for `make model`, which runs outside CI.

Use
---

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off's function checks on the RTL (lock, design, bench, coverage and mutants), the reference model's tests, the four-state check, and the flow through global placement with the floorplan check, its bad case and the early sign-off, about 90 minutes (CI runs this through `.ci/run`) |
| `make signoff` | the level from the RTL to GDS and its abstract, the whole sign-off run in both modes at every corner with `--record runs/signoff.csv`, and the project's own checks on the final database (clock tree, cell mix, M7 reservation, abstract, scan shift). Detailed routing needs about 47 GB of memory at 8 threads |
| `make flow-checks` | the floorplan check, its bad case and the early sign-off on the placed database |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make model` | the two Murphi models of the flow-ordering and release protocol |
| `signoff run signoff/wenchi_rtr.toml --only lock,design,bench --out build/signoff/bench` | the testbench on the RTL |

Every flow stage is redone when the content of its inputs changes. `build/` holds everything that is built and is never committed.

Layout
------

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, and the project's model of the register-file macro in `rtl/macros/` |
| `tb/` | the self-checking testbench, the four-state bench and the scan shift bench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the functional and scan shift modes, and the flow's entry file |
| `flow/` | the ORFS configuration by stage, the floorplan generator, the power grid and the Tcl hooks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their cases |
| `doc/` | the plan, the interface, integration notes, verification and the design review |
| `runs/` | the table of flow runs, a record of each run that decided something, and the layout picture |
