# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r9, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r9/layout.png)

The block is not signed off. The RTL is frozen at commit 164cb5c. Run r9
took it to GDS with the walker and fill pins spread along the notch's inner
edges: global route ended without overflow, detailed route with one violation
after twenty passes (an M2 line end beside the notch's west edge), and a timing
ECO repaired on extracted parasitics and routed the block again. The full
sign-off run on that GDS passes 22 checks, DRC and LVS among them, and leaves
four open: setup at SS 32 ps short on 137 endpoints, the one routing
violation, clock slew and port skew, and slew on 8 pins at SS. Every failing
item stands in `signoff/pending` with its figure, and
[runs/r9.rst](runs/r9.rst) has the run.

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run r9's
GDS; the flow figures are the flow's own estimates.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | -32.0 ps at sign-off (137 of 19,685 endpoints); +20.8 ps after the global-route repair and +10.1 ps after the ECO's repair, in the flow; -19.0 ps on 4 endpoints in the flow's final report with the committed ECO margin of 45 ps (not signed off) | r9; trial-eco45 |
| hold, 8 ps uncertainty | slack at least 0 | +5.3 ps at sign-off, met in both modes at every corner | r9 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r9 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r9 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 10.3% | r9, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 52,051 | r9, `make check-cells` |
| starting utilization of the L | 54% | 54.5% of the core L in a 172.368 x 174.96 um box | r8 floorplan (the same outline in r9), `scripts/check_floorplan.tcl` |
| global-route overflow | none | none | r9 |
| DRC, LVS | no error beyond a stock block's | DRC and LVS pass; 1 router violation left in the database | r9 |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 95.4 ps on 123 of 9,399 clock pins; 70.4 ps against 58.8 on 2 of 416 port registers | r9 |
| power, IR drop | IR drop at most 2% (power has no limit) | 41.8 mW; drop 1.40% on VDD, 1.64% on VSS | r9 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 90% and 90% of mutants | r9 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r9 sign-off |
| four-state control outputs after reset | no X | none in 336 edges | r9, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r9, `make check-scan` |
| route-estimate correlation | within 5% on 500 endpoints | 210 of 500 beyond 5% (mean -5.57%, worst -10.84%) | r9, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | placement covered; floorplan, tree and global route not (losses 427, 51 and 67 ps against 340, 20 and 20) | r9, `make check-correlation` |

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
| `make eco` | the timing ECO on the routed block (repair, then the whole block routed again from its guides), which `make final` runs before the flow's finish; run on r9 |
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
