Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![placed block](runs/wenchi_rtr_place.png)

The placed block of run r10c, on the frozen RTL: the register-file macros in blue, the link pairs two deep at the west and east edges and the host and memory pairs upright on the south edge, the soft blockages of their channels hatched, and the M7 tracks reserved for the crossing bus in red.

**The block is not signed off.** The frozen RTL (commit 21a499e, restored in 5401d53) has been rebuilt from a clean checkout on an empty build through synthesis, the floorplan, placement, the clock tree and global routing (run r10c), with the same cell count and placed timing as run r08. Detailed routing is set to one iteration for this pass. Its first iteration takes 76 to 80 minutes at 8 threads, holds up to 48 GB and leaves 119,697 violations, most of them on M2 (runs r10a and r10b). No routed database has been kept yet, so no GDS, abstract, IR drop figure or whole sign-off run exists. The rebuild from the RTL to global routing took 5.5 hours on this machine, so `make signoff` from an empty build takes well over eight hours here, and resumes by its content hashes from the last stage kept. Timed with the global routes as wires, the block misses setup by 843 ps at the slow corner and hold by 88 ps, far from the placement estimates (run r10c). At about 205,000 placed cells the block is four times the specification's estimate, and the sign-off size check fails it (design review DR-16). The table gives each target of the specification against what has been measured, with the run and commit behind each figure. The RTL of main is that of 21a499e, and the testbench that of 7c171d5. Run records are in `runs/` (r01 to r10), the bench's results in `doc/verification.rst` and the design review in `doc/design_review.rst`.

What is closed: the interface and plan, the protocol and reference models, the RTL of every unit, all 12 bench runs with the throughput and latency targets, coverage and the mutant check (20 of 20 in control logic), the four-state check, the constraints of both modes, scan insertion with 17 stitched chains and their shift simulation, the floorplan with its checks, the clock tree stage with the register-file clock pins on the register tree, and global routing without overflow.

What is open:

- Timing at 770 MHz. After the clock tree and repair the frozen RTL misses setup by 7.5 ps from `constraints/func.sdc` with placement parasitics and the clock wires on M5, at a register file's read address, so the figure is an estimate (r08). With global-route parasitics the same database misses setup by 843.4 ps (TNS -874,439 ps) at the slow corner and hold by 79.2 ps there and 88.4 ps at the fast corner, with 1,893 nets over the slew limit, and the worst path, on the register files' read side, spends 466 and 420 ps in two stages that are mostly wire (r10c, `make grt-report`). The flow's repair after global routing is off, since it did not converge in r04. No timing from extracted parasitics exists yet.
- Detailed routing to a clean database, the GDS, the LEF abstract with its M7 check, static IR drop, the routed clock-tree figures and a whole sign-off run (runs/r10_first_routed_pass.rst).
- Size: 184,580 cells after synthesis with buffers and ties aside, against the sign-off limit of 150,000, 1.5 times the planned 100,000 (r10c, design review DR-16). The flow-ordering table takes 116,529 generic cells. Restructurings of the same function saved 1.2% of it, so the table needs a smaller organization of the same function.
- Design review SR-6 (a move that needs a third run waits for a downstream release) and DR-23 (a lower head that has lost its eligibility holds back the higher heads of its flow until its refresh).
- CI takes about 88 minutes (dry run of commit 717a7cc), against the aim of 20, because synthesis and global placement of the full-size netlist take most of it. On the machine of run r10c synthesis took 47 minutes and global placement 61.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | -99.8 ps at placement (TNS -9,418 ps); -7.5 ps after the clock tree and repair (placement parasitics, clock wires on M5); -843.4 ps with global-route parasitics (TNS -874,439 ps); every path meets a register file, so all are estimates | r10c and r08, RTL 21a499e |
| hold at SS and FF | slack at least 0 | +8.4 ps after the clock tree and hold repair (6,538 buffers) with the clock wires on M5, -27.4 ps with the platform's clock wire estimate; -79.2 ps at SS and -88.4 ps at FF with global-route parasitics | r08 and r10c, RTL 21a499e |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc`; the sign-off sdc check passes (21 of 21 items) | early sign-off on r10c's global placement, commit d5530e3 |
| link port budgets | 45% of the period (584 ps) | constrained as specified (sign-off sdc check passes); every port bound met after the tree with placement parasitics (r08); not yet read at global route | early sign-off on r10c, commit d5530e3; r08, RTL 21a499e |
| local port budgets | 40% of the period (520 ps) | constrained as specified (sign-off sdc check passes); every port bound met after the tree with placement parasitics (r08); not yet read at global route | early sign-off on r10c, commit d5530e3; r08, RTL 21a499e |
| starting utilization | 46% | 46.8% after global placement with the scan flops (25,994 um2 of cells and 3,371 um2 of macros in 296.4 by 211.7 um) | r10c, RTL 21a499e |
| SLVT share | at most 35% of cells | 15.8% after placement | r10c, RTL 21a499e |
| global route overflow | none | 0 on M2 to M7 after 30 extra iterations, 2.50 m of wire, no antenna violation | r10c, RTL 21a499e |
| static IR drop | at most 3% per rail, 3 mW per macro | not measured: no routed database has been kept | r10, RTL 21a499e |
| clock insertion delay and skew | as the clock plan sets | not measured on a routed database; the tree step's own report gives 211 ps of setup skew to a clock gate | r08, RTL 21a499e |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, RTL 21a499e, bench 7c171d5 |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.710 (single-flit packets alone: 0.643) | bench `+test=workload`, RTL 21a499e, bench 7c171d5 |
| placed cells | about 50,000 (estimate) | 205,126 (203,233 after synthesis), at `DEST_ENTRIES` = 32 | r10c, RTL 21a499e |
| ECO changes | at most 3% of instances | not measured: the ECO stage needs a routed database, and none has been kept | none yet |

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
| `make grt-report` | functional timing of the globally routed database at the slow and fast corners, from `constraints/func.sdc` with global-route parasitics |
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
