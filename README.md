# Kittiwake-TRQ

Kittiwake-TRQ is one slice of a GPU's shared L2 TLB: the request reorderer and
lookup pipeline. It answers TLB hits from a 1,024-entry 4-way TLB in four
cycles, merges misses to one page into page groups, sends one walk per group
to the page-table walker, and drains every waiting request of a group when
its fill returns. It is one flat block, `kittiwake_trq`, on ASAP7 at 850 MHz,
with nine SRAM macros in an L-shaped outline around the walker's notch.

![layout of run r25, flops coloured by unit, SRAMs dark blue, notch hatched](runs/r25/layout.png)

The block is signed off: run r25, the run of record and the run of release
1.1, is `make signoff SIGNOFF_RECORD=--record` on a clean checkout of commit
c392b41 at the pinned 12 threads. The sign-off command gives SIGNOFF PASS
(28 checks passed, the die-area goal included), with setup +68.6 ps at SS
and hold +7.9 ps at FF, and every own check passes on the same database:
scan shift, four-state, cells, floorplan, route correlation (0 of the 500
worst global-route paths beyond 5%, worst +4.12%) and the stage margins.
[runs/r25.rst](runs/r25.rst) has the run. The RTL is frozen at commit
164cb5c.

The hand-off views were written from r25's database, and `make
views-check` reads every one back, with all eight slacks equal to sign-off's
within 0.001 ps. `make views-check-case` did not pass on r25 (see the open
items below).
`doc/integration.rst`, the integration notes, gives run r25's figures.

## Release 1.1

Release 1.1 is commit c392b41 (tag `v1.1`): the RTL frozen at 164cb5c, and
the flow, constraints and checks of run r25. Later commits change only the
documents and `runs/`. Release 1.0 (tag `v1.0`, commit b3c1fa0, run r23)
stays buildable from its tag.

Changed from 1.0, each measured in runs/r24.rst and runs/r25.rst:

- Design repair splits every net of more than 16 loads (a limit of the flow
  SDC alone) and longer than 100 um, at placement, after the tree and at
  global route. The routed resistance of wide nets departed most from the
  estimate (1.57 times it above 64 loads on run r23, 1.19 on single loads).
- The layer RC is fitted on run r24, whose nets keep those limits: per-micron
  values from its detailed route, each layer's resistance scaled to its
  global-route estimate (x1.303 on M2, M3, M4 and M6, x1.172 on M5, none on
  M7), and no capacitance scale.
- The tree clusters sinks within 20 um, and after it a leaf whose sinks lie
  more than 20 um from their centroid is split by place. The ECO placed no
  clock twin on r25 (27 on r23).
- `flow/setup/fit_grt_rc.py` prints the ratios by fanout, span and layer and
  writes the per-layer table.

Signed off on r25 (SIGNOFF PASS, 28 checks): setup +68.6 ps at SS and hold
+7.9 ps at FF in both modes, clock slew 30.1 ps at TT, port skew 38.6 ps at
SS, drop 1.16% at 41.2 mW, die 30,157.5 um2, no router violation, DRC and
LVS, bench, coverage, mutants, gate-level simulation and equivalence. The
project's checks pass on the same database: scan shift, four-state, cells
(49,875 placed, SLVT 13.5%), floorplan, route correlation and stage margins.

Open in release 1.1:

- `make views-check-case` failed on r25's views: its copy with `req_valid`
  60 ps late read setup 59.3 ps worse at FF, as required, but the same at SS,
  because on r25 the `req_valid` path has more than 60 ps of setup slack
  beyond the block's worst (+68.6 ps) at SS. The case's delay in
  `tests/cases/views_late_request.sed` was set from run r22's slacks and is
  not changed after the release.

- The ECO still adds cells and routes the block again: on r25 five port-skew
  buffers (port registers 45.5 to 47.4 ps early against the step's own
  45 ps; sign-off's limit is 58.8 ps) and two data-slew buffers, with 37
  hold delay cells after them.
- The estimate reads 2.3% slower than extraction on average, because short
  nets' capacitance reads high with the global route's gcell-centred pins.
- Estimates: every figure that rests on the kit's typical-only SRAM views
  (SRAM paths at SS and FF, SRAM clock arrivals, power and drop) and the one
  RC rule set for all corners (`doc/integration.rst`, Known limits).

## Targets

Sign-off figures are from `signoff run signoff/kittiwake_trq.toml` on run
r25's GDS, as `make signoff` runs it. The flow figures are the flow's own
estimates, and the figures of the project's checks name their make target.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV, 35 ps uncertainty | slack at least 0 at sign-off | +68.6 ps at sign-off | r25 (runs/r25.rst) |
| hold, 8 ps uncertainty | slack at least 0 | +7.9 ps at FF, met in both modes | r25 |
| throughput, all hits | 1,000 per 1,000 cycles | 1,000 | r25 sign-off, bench `test=workload` |
| hit latency | at most 6 cycles | 4 | r25 sign-off, bench `test=workload` |
| SLVT share of instances | at most 35% | 13.5% (6,753 of 49,875) | r25, `make check-cells` |
| placed instances | about 48,000 (ceiling 96,000) | 49,875 (+3.9%); the fanout limit of 16 added about 1,300 buffers at placement, and the tree inserted 736 hold delay cells (their logs) | r25, `make check-cells` |
| starting utilization of the L | 54% | 54.54% of the core L in a 172.368 x 174.96 um box (57.36% at the end) | r25, `make check-floorplan` |
| die area | at most 30,158 um2 | 30,157.5 um2 (172.368 x 174.96 um) | r25 sign-off (goals) |
| global-route overflow | none | none | r25 |
| DRC, LVS, routing | no error beyond a stock block's | met: no router violation, short or open; DRC and LVS pass | r25 |
| clock slew, port skew | clock slew at most 60 ps at TT; port skew at most 58.8 ps at SS, as sign-off derives it | 30.1 ps; 38.6 ps | r25 |
| slew, capacitance | the SDC's 0.32 ns and Liberty's limits | met (electrical, 13 of 13) | r25 |
| power, IR drop | IR drop at most 2% (power has no limit) | 41.2 mW at TT; drop 1.16% VDD, 0.90% VSS | r25 |
| testbench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | all runs pass; 100% of lines and branches; 90% and 100% of mutants (the three survivors are in doc/specification.rst) | r25 sign-off |
| gate-level simulation, equivalence | pass | pass on the synthesized and final netlists | r25 sign-off |
| four-state control outputs after reset | no X | none | r25, `make check-xprop` |
| scan shift through every chain | all eight chains | 8 chains of 1,174 to 1,175 flops shift on the final netlist | r25, `make check-scan` |
| route-estimate correlation | within 5% on 500 paths | met: none of 500 beyond 5% (mean +2.31%, mean of magnitudes 2.32%, worst +4.12% at `u_miss_queue.head[71]`, one path with a changed cell); release 1.0's run r23 read 8 of 500 | r25, `make check-correlation` |
| stage margins | cover the loss of the 200 worst endpoints | met: floorplan 355.9 ps against 470, placement -86.2 against 150, tree 6.0 against 60, global route 17.4 against 80 | r25, `make check-correlation` |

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
| `make views` | the hand-off views of the routed block, each written by the tool in an OpenROAD session of its own (`flow/views.tcl`): GDS, abstract LEF, netlist, SPEF, a timing model at the slow and at the fast corner, and an SDC for each mode and corner (`kittiwake_trq_func_slow.sdc`, `kittiwake_trq_func_fast.sdc`, `kittiwake_trq_shift_slow.sdc`, `kittiwake_trq_shift_fast.sdc`) whose port budgets are numbers against the clock pin that the corner's mean-arrival register gives, so that it reads without /opt/signoff/sdc.tcl; `make views-only` writes them from an existing database (`VIEWS_DB`, `VIEWS_GDS`) without running the flow (on run r25's final database, 4 min 25 s). The kit's SEQ files are read without the clock gates' falling-arc condition, as sign-off reads them, because with it no path to a gated register is timed in shift (runs/r13.rst) |
| `make views-check` | reads the views back in fresh sessions: the abstract LEF beside the kit's LEFs, both timing models and the netlist (cell name and every port), the GDS in KLayout, and the netlist with the SDC of each mode and corner and the SPEF, timed at that corner against the sign-off report of the same database (`VIEWS_REFERENCE`) within 1 ps; on run r25's views all eight slacks equal sign-off's within 0.001 ps (func setup +68.580 ps at SS and +367.763 ps at FF, hold +22.562 and +7.913 ps), in 60 s at 4 jobs. Through run r21 the views had one SDC a mode, written at the slow corner, and fast-corner setup read up to 2.1 ps off sign-off (runs/r21.rst); `make views-check-case` must see the check fail at both corners on a copy whose func SDCs take `req_valid` 60 ps late (`tests/cases/views_late_request.sed`; on run r25 it failed at FF only, a listed miss) |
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
