# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r23, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r23/layout.png)

The block passes sign-off: run r23, the run of record and the run of
release 1.0, is `make signoff` on a clean checkout of commit b3c1fa0 at the
pinned 12 threads, and the sign-off command gives SIGNOFF PASS (29 checks
passed, the die-area goal and the record check included), with setup
+24.7 ps at SS and hold +9.4 ps at FF. Of the project's own checks on the
same database, scan shift, four-state, cells, floorplan and the stage
margins pass. Route correlation does not, so the block is not signed off on
both correlation figures, and `make signoff` exits non-zero on that check.
The miss stays in `signoff/pending` after three attempts (same-path
comparison, layer RC refitted on routed wires, layer RC scaled to the
global-route estimate), with its best figure (run r16: 5 of the 500 worst
global-route paths beyond 5%, worst -6.04%) and its cause. On r23 it is 8
of 500 (worst +9.18%, mean -1.87%). [runs/r23.rst](runs/r23.rst) has the
run; r23 repeats every sign-off figure of runs r21 and r22. The RTL is
frozen at commit 164cb5c.

The hand-off views were written from r23's database, and `make views-check`
reads every one back, with all eight slacks equal to sign-off's within
0.001 ps. `doc/integration.rst`, the integration notes, gives run r23's
figures.

## Release 1.0

Release 1.0 is commit b3c1fa0: the RTL frozen at 164cb5c, the flow,
constraints and checks of the run of record, and the hand-off views with an
SDC for each mode and corner (tag `v1.0`). Later commits change only the
documents, `runs/` and the text of the row in `signoff/pending`. Run r23 ([runs/r23.rst](runs/r23.rst)) is `make signoff` on a clean
checkout of b3c1fa0 at the pinned 12 threads, followed by `make views-only`,
`make views-check` and `make views-check-case`. Its record check compares
the main figures with `runs/signoff.csv` (written by run r21) within 2% and
passes. The targets table below gives r23's figures.

Signed off on r23 (SIGNOFF PASS, 29 checks): setup +24.7 ps at SS and hold
+9.4 ps at FF in both modes, clock slew 46.5 ps at TT, port skew 33.7 ps at
SS, drop 0.96% VDD and 0.85% VSS at 41.8 mW, die 30,157.5 um2, no router
violation, DRC and LVS, bench, coverage, mutants, gate-level simulation and
equivalence. The project's checks pass on the same database: scan shift,
four-state, cells (48,116 placed, SLVT 13.0%), floorplan, stage margins, and
the readback of every hand-off view.

Open in release 1.0:

- Route correlation: 8 of the 500 worst global-route paths beyond 5%
  (mean -1.87%, worst +9.18% on the one path the ECO changed, seven
  group-table entry 2 paths at -5.79% to -6.68%), after three attempts; best
  figure 5 of 500 on run r16. It is the one row of `signoff/pending`, and
  `make signoff` exits non-zero on it.
- Estimates: every figure that rests on the kit's typical-only SRAM views
  (SRAM paths at SS and FF, SRAM clock arrivals, power and drop) and the one
  RC rule set for all corners (`doc/integration.rst`, Known limits).

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run
r23's GDS, as `make signoff` runs it. The flow figures are the flow's own
estimates, and the figures of the project's checks name their make target.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | +24.7 ps at sign-off | r23 (runs/r23.rst) |
| hold, 8 ps uncertainty | slack at least 0 | +9.4 ps at FF, met in both modes | r23 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r23 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r23 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 13.0% (6,274 of 48,116) | r23, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 48,116 (+0.2%); the tree inserted 1,661 hold delay cells and global route 11 (their logs; r13: 52,117 placed and 5,716 delay cells) | r23, `make check-cells` |
| starting utilization of the L | 54% | 54.54% of the core L in a 172.368 x 174.96 um box (56.93% at the end) | r23, `make check-floorplan` |
| die area | at most 30,158 um2 | 30,157.5 um2 (172.368 x 174.96 um) | r23 sign-off (goals) |
| global-route overflow | none | none | r23 |
| DRC, LVS, routing | no error beyond a stock block's | met: no router violation, short or open; DRC and LVS pass | r23 |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 46.5 ps; 33.7 ps | r23 |
| slew, capacitance | the SDC's 0.32 ns and Liberty's limits | met (electrical, 13 of 13) | r23 |
| power, IR drop | IR drop at most 2% (power has no limit) | 41.8 mW at TT; drop 0.96% VDD, 0.85% VSS | r23 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 90% and 100% of mutants (the three survivors are in doc/specification.rst) | r23 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r23 sign-off |
| four-state control outputs after reset | no X | none | r23, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r23, `make check-scan` |
| route-estimate correlation | within 5% on 500 paths | not met: 8 of 500 beyond 5% (mean -1.87%, mean of magnitudes 1.90%, worst +9.18% at `u_group_table.g_entry[23].u_fill_gate.u_cell/ENA`); best of the three attempts r16, 5 of 500 | r23, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | met: floorplan 391.9 ps against 470, placement -10.8 against 150, tree 20.1 against 60, global route 51.9 against 80 | r23, `make check-correlation` |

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
| `make check-scan`, `check-xprop`, `check-cells`, `check-floorplan`, `check-correlation` | the project's own checks on the final run; `check-correlation` times each of the 500 worst global-route paths again at the end through the same pins, and checks the stage margins |
| `make check-correlation-bad` | must see the correlation check fail on a copy of the final database with two delay cells on the worst global-route path (about 9 minutes) |
| `make hold-classes` | counts hold repair's delay cells by path class (scan shift, SRAM inputs, ports, functional) on a database after the tree |
| `make eco` | the timing ECO on the routed block, which `make final` runs before the flow's finish: flavour swaps for setup and hold first (no new route), then, only for what they cannot mend, repair and the whole block routed again from its guides, and swaps once more (`flow/eco.tcl`, `flow/vt_swap.tcl`) |
| `make views` | the hand-off views of the routed block, each written by the tool in an OpenROAD session of its own (`flow/views.tcl`): GDS, abstract LEF, netlist, SPEF, a timing model at the slow and at the fast corner, and an SDC for each mode and corner (`kittiwake_trq_func_slow.sdc`, `kittiwake_trq_func_fast.sdc`, `kittiwake_trq_shift_slow.sdc`, `kittiwake_trq_shift_fast.sdc`) whose port budgets are numbers against the clock pin that the corner's mean-arrival register gives, so that it reads without /opt/signoff/sdc.tcl; `make views-only` writes them from an existing database (`VIEWS_DB`, `VIEWS_GDS`) without running the flow (on run r23's final database, 3 min 19 s). The kit's SEQ files are read without the clock gates' falling-arc condition, as sign-off reads them, because with it no path to a gated register is timed in shift (runs/r13.rst) |
| `make views-check` | reads the views back in fresh sessions: the abstract LEF beside the kit's LEFs, both timing models and the netlist (cell name and every port), the GDS in KLayout, and the netlist with the SDC of each mode and corner and the SPEF, timed at that corner against the sign-off report of the same database (`VIEWS_REFERENCE`) within 1 ps; on run r23's views all eight slacks equal sign-off's within 0.001 ps (func setup +24.701 ps at SS and +309.992 ps at FF, hold +27.323 and +9.405 ps), in 43 s at 4 jobs. Through run r21 the views had one SDC a mode, written at the slow corner, and fast-corner setup read up to 2.1 ps off sign-off (runs/r21.rst); `make views-check-case` must see the check fail at both corners on a copy whose func SDCs take `req_valid` 60 ps late (`tests/cases/views_late_request.sed`) |
| `make signoff` | the flow to GDS, the sign-off command and the own checks, from a clean checkout, at the pinned 12 threads (`flow/flow.mk`); a run of record adds `SIGNOFF_RECORD=--record` |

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
