Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight on the adaptive channels. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![placed block](runs/wenchi_rtr_place.png)

The placed block of run r19 (commit 43d2fb9): the register-file macros in blue, the link pairs two deep at the west and east edges and the host and memory pairs upright on the south edge, the soft blockages of their channels hatched, and the M7 tracks reserved for the crossing bus in red. `runs/wenchi_rtr_route.png` is the routed block of run r10d, on the earlier RTL of 21a499e.

**The block is not signed off.** The RTL of 21a499e was taken through every stage to GDS once (runs r10d, r10f and r12), and at 203,233 cells it could not be closed: the sign-off size check failed it at 184,580 cells against its limit of 150,000, and detailed routing needed 47.8 GB and up to two hours an iteration. The flow-ordering table, more than half of the cells, was therefore changed: escape traffic is no longer tracked, and each entry holds one input and one output (the plan, chapter "Flow-ordering table and releases", design review DR-24 to DR-28). The congestion unit, VC allocator, route unit and input port were then restructured with the same function, each proved equivalent to its earlier version. The first placements of that RTL missed setup by 205 ps and more on the VC-allocation loop, because the table took one grant of a group of eight flows in a cycle and the allocator checked the winners' groups after its round robin. The table now takes one grant for each output port, and a flow keeps one grant a cycle by the lower-head rule on registered flow compares (DR-29). The RTL is frozen at commit f4086df, and changed once since for a failing test: a status response that missed VC 3 of the host output in its first cycle was never offered again, and stopped its host VC (commit 43d2fb9). At f4086df synthesis gives 121,235 cells, and the sign-off size check counts 109,529 of them against the planned 100,000 (run r18). The VC-allocation loop no longer fails. The RTL of 43d2fb9 reads -53.0 ps at placement before any timing repair (run r19), and its clock tree's repair met setup with placement parasitics (+0.6 ps, run r19), leaving -23.1 ps of hold on scan inputs as the repair measures it with its 10 ps margin. Its clock-tree database global-routes with no overflow in 29 minutes (trial r19b, flow f5a5182), and the repair after global routing, detailed routing and the final stage have not run. The table gives each target of the specification against what has been measured, with the run and commit behind each figure. Run records are in `runs/` (r01 to r19), the bench's results in `doc/verification.rst` and the design review in `doc/design_review.rst`.

What is closed: the interface and plan for the changed flow table, the protocol models (18 runs of `make model`, each with its expected result, commit 2ed20cd, whose grant rule of one grant of a flow in a cycle the later RTL keeps) and the reference model (92 tests passed, commit a84fbbb), all 12 bench runs with the throughput and latency targets (0.711, single-flit 0.649, 5 cycles), coverage (lines 99.81%, branches 98.84%) and the mutant check (27 of 30, 20 of 20 in control logic) on the RTL of 43d2fb9 with the bench of f946f0e, the four-state check and the reference model's tests (in the dry run of `.ci/run`), the constraints of both modes, the floorplan with its checks, and the early sign-off on the global placement of the changed RTL (run r13a, commit 646fb82, and in the dry run of `.ci/run`). On the routed block of the earlier RTL the sign-off checks of equivalence, gate-level simulation, placement, the RTL, the grid and IR drop (1.65% on VDD, an estimate), crossings, macros, parasitics, corners, exceptions, constraints and the SDC passed (run r10f, commit 5b2c4e3 on the final database of r10d); they have not been run on the changed RTL.

The 800 MHz revision and the hand-off are scripted and wait for the routed base: `signoff/wenchi_rtr_eco.toml` with its own 1.25 ns constraints (`constraints/func_eco.sdc`) and a `[frozen]` table, the ECO rounds in `eco/` run by `make eco` on a copy of the base's final database, `tests/eco_changes.py` for the 3% change limit and the SLVT share with its bad cases, and `make handoff` and `make handoff-eco` for GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC. Round 1 and the views were run only on stand-in databases (an ORFS example block and r14's placement), and no figure of them is a figure of this design.

What is open:

- Timing at 770 MHz on a routed database. The RTL of 43d2fb9 reads -53.0 ps (TNS -653 ps) at placement and +0.6 ps after its clock tree's repair with placement parasitics (run r19), but it has not been routed in detail.
- Hold on the scan inputs: -23.1 ps after the clock tree's hold repair, as the repair measures it with its 10 ps margin, after 5,321 hold buffers (run r19, 43d2fb9). The repair after global routing takes hold again, and has not run.
- Detailed routing to a clean database, DRC, LVS and the electrical checks, for the changed RTL. Detailed routing runs to convergence with antenna repair, at 12 threads.
- The clock tree with the register-file clock buffers on a final database (clock slew, port-register skew, register-file pin offsets), and the M7 reservation in a clean route.
- Size: 109,529 cells against the planned 100,000 (run r18, commit f4086df, sign-off size check), and the flow-ordering table above its budget of 25,000 generic cells: 33,192 for the unit synthesized alone at commit 1339275, and 44,295 in the hierarchical synthesis of `make unit-cells` at commit f4086df, which adds the write select of each entry (the plan, "Cells by unit").
- The 800 MHz ECO rounds, their figures and the hand-off views of this design, which wait for the routed base, and the release.
- CI time: 28 minutes in a dry run of `.ci/run` with an empty HOME on commit c9214a1, against the aim of 20.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | -53.0 ps at placement (TNS -653 ps), before any timing repair; the RTL of f4086df read -219.5 ps at placement and +0.4 ps after the clock tree's repair with placement parasitics; no routed figure yet; an estimate where a path meets a register file | r19, 43d2fb9; r18, f4086df |
| setup at SS, 800 MHz (ECO revision) | slack at least 0 | not measured: the ECO rounds wait for the routed base | none yet |
| hold at SS and FF, both revisions | slack at least 0 | -23.1 ps on scan inputs after the clock tree's hold repair, as the repair measures it with its 10 ps margin (placement parasitics); not read at global route or on a routed database; the earlier RTL read +3.4 ps and -5.4 ps at global route | r19, 43d2fb9; r11b, RTL 21a499e |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc` and `constraints/func_eco.sdc`; the sign-off sdc check passes (21 of 21 items) | early sign-off, r13a, 646fb82 |
| link port budgets | 45% of the period (584 ps; 562 ps at 800 MHz) | constrained as specified (sign-off sdc check passes at both periods) | early sign-off, r13a, 646fb82; the ECO configuration on r14's placement |
| local port budgets | 40% of the period (520 ps; 500 ps at 800 MHz) | constrained as specified (sign-off sdc check passes at both periods) | early sign-off, r13a, 646fb82; the ECO configuration on r14's placement |
| starting utilization | 46% | 46% by the floorplan generator (core 242.7 by 173.3 um), frozen in flow/floorplan.mk | r18, f4086df; r19, 43d2fb9; r20 |
| SLVT share | at most 35% of cells | 13.8% at placement; 15.5% in the final database of the earlier RTL | r19, 43d2fb9; r10d, RTL 21a499e |
| global route overflow | none | none, in 29 minutes at a layer adjustment of 0.22, before the repair after global routing; 9 at 0.25 on the RTL of f4086df | r19b, 43d2fb9 (flow f5a5182); r18, f4086df |
| static IR drop | at most 3% per rail, 3 mW per macro | not yet run on the changed RTL; 1.65% on VDD and 1.35% on VSS on the earlier RTL (an estimate) | r10f, RTL 21a499e |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, RTL 43d2fb9 |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.711 (single-flit packets alone: 0.649) | bench `+test=workload`, RTL 43d2fb9 |
| placed cells | about 50,000 (estimate) | 124,071 placed standard cells with taps (121,680 after synthesis), at `DEST_ENTRIES` = 32 | r19, 43d2fb9 |
| ECO changes | at most 3% of instances | not measured: the ECO stage waits for a clean routed database | none yet |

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
| `make test` | the landing checks: sign-off's function checks on the RTL (lock, design, bench, coverage and mutants), the reference model's tests, the four-state check, and the flow through global placement with the floorplan check, its bad case and the early sign-off, 28 minutes in a dry run on commit c9214a1 (CI runs this through `.ci/run`) |
| `make signoff` | the level from the RTL to GDS and its abstract, the whole sign-off run in both modes at every corner with `--record`, which writes the figures of `runs/signoff.csv` (generated, last by run r10f), the project's own checks on the final database (clock tree, cell mix, M7 reservation, abstract, scan shift) and the hand-off views, then the 800 MHz revision (`make signoff-eco`). Detailed routing runs to convergence at 12 threads; at the earlier 203,000 cells it needed about 47 GB of memory |
| `make signoff-eco` | the ECO rounds on the routed base (`make eco`), the sign-off run of `signoff/wenchi_rtr_eco.toml`, the change count with its bad cases (`make eco-count eco-count-bad`) and the ECO's hand-off views |
| `make handoff` | GDS, LEF abstract (checked), Liberty of each mode at slow, typical and fast, netlist, SPEF and SDC of a revision's final database, into `build/handoff/base/` (`make handoff-eco` for the 800 MHz revision) |
| `make flow-checks` | the floorplan check, its bad case and the early sign-off on the placed database |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make grt-report` | functional timing of the globally routed database at the slow and fast corners, from `constraints/func.sdc` with global-route parasitics |
| `make model` | the two Murphi models of the flow-ordering and release protocol |
| `make unit-cells` | the cells of each unit from one hierarchical synthesis with the flow's settings |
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
