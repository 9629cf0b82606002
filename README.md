# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of runs r10 and r11 (the same cells), flops coloured by unit, SRAMs dark blue, notch hatched](runs/r10/layout.png)

The block is not signed off. The RTL is frozen at commit 164cb5c. Run r11
took run r10's routed block through the ECO again, now with extraction in a
session of its own, so that the database it writes keeps the router's patch
wires. At sign-off (SIGNOFF OPEN) routing, DRC, LVS, setup (+30.0 ps) and hold
pass in both modes at every corner, with 26 checks passed; clock slew (2 pins
at TT), port skew (2 of 416 port registers at SS) and slew on the loads of one
long net (4 pins at TT, 15 at FF) are open. The ECO now adds cells for those
three (`flow/eco_fixes.tcl`); that ran in trial-ecofix and in run r12, not in
r11. At r12's sign-off electrical, slack and port skew pass, clock-pin slew
reads 72.9 ps on one pin, and four of the ECO's new nets are open (routing,
LVS and parasitics fail): those cells were added before the incremental
global route started, so their nets had no guide. The ECO now starts that
route first, and the twin clock buffers take a group of sinks split by place;
neither has run through a whole ECO. Every open item of r11 stands in
`signoff/pending` with its figure; [runs/r11.rst](runs/r11.rst) and
[runs/r12.rst](runs/r12.rst) have the runs.

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run r11's
GDS (r11 is r10's cells and routes up to the ECO: the rows that name r10 are
flow figures of the stages that r11 did not run again); the flow figures are
the flow's own estimates.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | +30.0 ps at sign-off (u_miss_queue.head[53] to a ring write) | r11 (runs/r11.rst) |
| hold, 8 ps uncertainty | slack at least 0 | +0.15 ps at FF, +10.1 ps at TT, +14.6 ps at SS, met in both modes at every corner | r11 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r11 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r11 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 11.0% of 52,061 | r11 (as r10), `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 52,061 (+8.5%) | r11 (as r10), `make check-cells` |
| starting utilization of the L | 54% | 54.5% of the core L in a 172.368 x 174.96 um box | r10 (the floorplan of r8 and r9), `make check-floorplan` |
| global-route overflow | none | none | r10 |
| DRC, LVS, routing | no error beyond a stock block's | pass: 0 router violations, DRC (258 rules) and LVS clean | r11 |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 68.9 ps on 2 of 9,399 clock pins (r9: 95.4 ps on 123); 70.9 ps against 58.8 on 2 of 416 port registers | r11 |
| slew, capacitance | the SDC's 0.32 ns and Liberty's limits | slew over on 4 pins at TT (0.3217 ns) and 15 at FF (0.340 ns), all loads of one net, none at SS; capacitance met | r11 |
| power, IR drop | IR drop at most 2% (power has no limit) | 41.7 mW; drop 1.20% | r11 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 90% and 90% of mutants | r11 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r11 sign-off |
| four-state control outputs after reset | no X | none in 336 edges | r11 (as r10), `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r11 (as r10), `make check-scan` |
| route-estimate correlation | within 5% on 500 endpoints | 0 of 500 beyond 5% (mean -1.25%, worst -4.37%) | r11 (as r10), `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | placement, tree and global route covered (losses -23.9, 42.9 and 47.8 ps against 150, 60 and 70); the floorplan not (372.6 ps against 340) | r11 (as r10), `make check-correlation` |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the function checks
of the sign-off command on the RTL and testbench (lock, design, bench,
coverage, mutants), the layout flow through global placement with its own checks, the
early sign-off of constraints and taps on the placed database, the floorplan
check, the SLVT and instance-count check, and the four-state check. It prints
one line per check and a closing count, and takes about 18 minutes at 4
threads.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as above |
| `make bench` | the twelve testbench runs under the sign-off command |
| `make model` | both Murphi protocol models with rumur (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow by stage, results under `build/flow` |
| `make place-ci` | the flow through global placement and the floorplan check |
| `make check-scan`, `check-xprop`, `check-cells`, `check-floorplan`, `check-correlation` | the project's own checks on the final run |
| `make eco` | the timing ECO on the routed block, which `make final` runs before the flow's finish: flavour swaps for setup and hold first (no new route), then, only for what they cannot mend, repair and the whole block routed again from its guides, and swaps once more (`flow/eco.tcl`, `flow/vt_swap.tcl`) |
| `make views` | the hand-off views of the routed block: GDS, abstract LEF, netlist, SDC, SPEF, a timing model a corner in a session of its own (`flow/views.tcl` run on r8's final database; the make target itself not yet run) |
| `make signoff` | the flow to GDS, the sign-off command and the own checks, from a clean checkout |

Tools needed: the machine's `signoff` command (the project's sign-off; its
checks are not copied or wrapped here), OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), Verilator 5, Icarus Verilog for the four-state
check, and rumur from Debian for the protocol models. `build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | the self-checking testbench, its reference model and walker model |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC of both modes |
| `flow/` | the flow configuration, technology set-up, floorplan, power grid, scan and hooks |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, protocol model, design review |
| `runs/` | the table of runs and the record of each |
| `tests/cases/` | scenarios written by the project for the testbench |
