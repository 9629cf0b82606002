# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r13, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r13/layout.png)

The sign-off command passes on run r13 (SIGNOFF PASS, 28 checks), but the
block is not signed off: the project's correlation check fails on that run.
The RTL is frozen at commit 164cb5c. Run r13 is the whole flow from an empty
build folder with `make final`, synthesis to GDS with the ECO, followed by
the sign-off command and the project's own checks, as `make signoff` runs
them. Setup passes by 0.19 ps at SS, on the request valid input, whose path
carries two hold delay cells, and hold passes by 1.65 ps at FF. Clock slew,
port skew and slew, open in run r11, pass after the ECO's new cells. The
correlation check finds 50 of the 500 worst endpoints beyond 5% between
global-route and extracted path delay, a 73.6 ps loss from global route
against its 70 ps margin, and a 365.7 ps loss from the floorplan against
340 ps. The placed count is 8.6% over the plan's 48,000. Each of these stands
in `signoff/pending` with its figure, and [runs/r13.rst](runs/r13.rst) has
the run.

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run
r13's GDS. The flow figures are the flow's own estimates, and the figures of
the project's checks name their make target.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | +0.19 ps at sign-off (`req_valid` to `u_request_in.req_ready`) | r13 (runs/r13.rst) |
| hold, 8 ps uncertainty | slack at least 0 | +1.65 ps at FF, +11.6 ps at TT, +15.5 ps at SS, met in both modes at every corner | r13 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r13 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r13 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 11.2% of 52,117 | r13, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 52,117 (+8.6%) | r13, `make check-cells` |
| starting utilization of the L | 54% | 54.49% of the core L in a 172.368 x 174.96 um box | r13, `make check-floorplan` |
| global-route overflow | none | none | r13 |
| DRC, LVS, routing | no error beyond a stock block's | pass: 0 router violations, DRC (258 rules) and LVS clean | r13 |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 44.8 ps on 9,399 clock pins; 41.9 ps at SS on 416 port registers | r13 |
| slew, capacitance | the SDC's 0.32 ns and Liberty's limits | met: worst slew 0.298 ns at FF | r13 |
| power, IR drop | IR drop at most 2% (power has no limit) | 41.7 mW; drop 1.13% VDD, 1.01% VSS | r13 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 90% and 100% of mutants (27 of 30, 20 of 20; the three survivors are in doc/specification.rst) | r13 sign-off (bench, coverage); `make mutants` with the bank run's capacity check, after r13 (r13's sign-off read 90% and 90%) |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r13 sign-off |
| four-state control outputs after reset | no X | none in 336 edges | r13, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r13, `make check-scan` |
| route-estimate correlation | within 5% on 500 endpoints | not met: 50 of 500 beyond 5% (mean -2.09%, worst -13.20%, on a path that the ECO changed after global route) | r13, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | placement and tree covered (losses -21.8 and 41.4 ps against 150 and 60); global route not (73.6 against 70) and the floorplan not (365.7 against 340) | r13, `make check-correlation` |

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
| `make views` | the hand-off views of the routed block, each written by the tool in an OpenROAD session of its own (`flow/views.tcl`): GDS, abstract LEF, netlist, SPEF, a timing model at the slow and at the fast corner, and an SDC for each mode (`kittiwake_trq_func.sdc`, `kittiwake_trq_shift.sdc`) whose port budgets are numbers against a named clock pin, so that it reads without /opt/signoff/sdc.tcl; `make views-only` writes them from an existing database (`VIEWS_DB`, `VIEWS_GDS`) without running the flow (on run r13's final database, about 5 minutes). The kit's SEQ files are read without the clock gates' falling-arc condition, as sign-off reads them, because with it no path to a gated register is timed in shift (runs/r13.rst) |
| `make views-check` | reads the views back in fresh sessions: the abstract LEF beside the kit's LEFs, both timing models and the netlist (cell name and every port), the GDS in KLayout, and the netlist with each mode's SDC and the SPEF at each corner, timed against the sign-off report of the same database (`VIEWS_REFERENCE`) within 1 ps; on run r13's views every slack of both modes is within 0.26 ps of sign-off (func setup +0.188 ps at SS and +294.525 ps at FF against +294.268, hold +15.532 and +1.654 ps), in under 3 minutes at 2 jobs; `make views-check-case` must see it fail on a copy whose func SDC takes `req_valid` 15 ps late (`tests/cases/views_late_request.sed`) |
| `make signoff` | the flow to GDS, the sign-off command and the own checks, from a clean checkout |

Tools needed: the machine's `signoff` command (the project's sign-off; its
checks are not copied or wrapped here), OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), KLayout for the readback of the GDS, Verilator 5,
Icarus Verilog for the four-state check, and rumur from Debian for the protocol models. `build/` holds every result and is not committed.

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
| `doc/` | specification, interface, integration notes, protocol model, design review |
| `runs/` | the table of runs and the record of each |
| `tests/cases/` | scenarios written by the project for the testbench, and the edit that the readback's failing case makes to a view |
