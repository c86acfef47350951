# Silverton-VC slice

Silverton-VC is one slice of the shared vector cache of an eight-core vector processor: 32 KB in eight 2-way sub-banks, four request ports from the network stop on the south edge, write-through stores, a miss-handling unit that merges and forwards, a register ring and a thermal sensor. It is implemented flat on ASAP7 as `vc_slice`, at 1.0625 GHz, with 24 SRAM macros and the sensor as a black box.

![routed vc_slice](doc/layout.png)

The picture is the routed design of runs/13, built by `make signoff` from a clean checkout (make picture), drawn from the GDS with the signal layers only: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 black. The SRAM columns across the north carry M6 and M7 over them, the four logic channels between the columns hold the bank logic, and the sensor is the clear block in the crossbar band. `doc/placement.png` shows the placement of runs/09 by unit: SRAMs blue, banks green, miss unit orange, ports and crossbars yellow, ring node and counters magenta, the rest grey.

The design is **not signed off**. The last whole `signoff run` is that of runs/12 (clock stage of 3a8dc8e, ECO stage of 21deef6, final stage of d1bde35, on the placement of runs/11). It ended SIGNOFF FAIL with 24 checks passing: clocks failed, because its slew miss was not yet on a pending row, and drc, slack and electrical stayed open on theirs. It reads setup -225.9 ps at SS at the ports' and the miss unit's clock-gate enables (runs/11: -345.3 ps), none at TT or FF, `fill_ready` 7.3 ps short through its port buffer, and hold -37.7 ps at FF on 96 scan and bank paths, because the ECO stage's hold cells were sized on the wires before its reroute. Electrical: 708 slew and 6 capacitance pins at SS, while `port_buffers` now passes. DRC: 2 M7.W.2 markers at the sensor's supply via stacks. Clocks: 3 register clock pins reach 61.6 ps of slew at TT against 60, after the ECO stage's reroute moved the clock wires. The shift-mode hold miss of runs/11 is gone, and lock, equiv, lvs, grid, ir, power, crossings, bench, coverage, mutants and gatesim pass. Each miss stands on a `signoff/pending` row (runs/12).

Setup repair after the tree took setup at SS to -102.1 ps at the clock stage and -223.1 ps on the routed database's extraction (runs/11: -165.0 and -317.5 ps). The ECO stage's repair reached -162.5 ps on its estimate but lost it in the reroute, which now routes the whole design again with the route stage's settings (an incremental reroute left -892.5 ps). A second repair round on the rerouted wires is the next step.

The RTL is frozen as of commit 3411c22. A later change needs a reason from a report, a review finding or a failing test. The changes made since, with their reasons, are listed in the specification (RTL freeze).

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps, no negative slack | sign-off: WNS -225.9 ps, 4,214 of 47,717 endpoints, none at TT or FF; clock stage -102.1 ps; placed with ideal clocks -64.0 ps | runs/12 (3a8dc8e, 21deef6, d1bde35) |
| hold at FF, 8 ps uncertainty | no negative slack | sign-off: -37.7 ps at FF on 96 endpoints in both modes, after the ECO stage's reroute; 3,010 hold cells at the tree and 947 in the ECO stage | runs/12 |
| clock tree | 60 ps clock slew at TT, port registers within 47 ps | sign-off: slew 58.9 ps at TT, port registers within 45.2 ps at SS; own report: skew 73.6 ps at SS against its 60 ps budget, slew 59.1 ps at TT | runs/11 |
| ring clock, asynchronous, 120 ps uncertainty | 4 ns | own report: skew 16.7 ps at SS; sign-off: port registers within 4.9 ps | runs/11 |
| port budgets | 375 ps network, 470 ps memory, 1.8 ns ring | in the SDC through `at_mean_arrival`; `fill_ready` misses setup by 7.3 ps at SS through its port buffer, every other output meets it | runs/12 |
| hit latency | at most 6 cycles | 5 cycles | sign-off bench, runs/11 |
| four unit-stride hit streams | at least 3.2 elements a cycle | 3.981 | sign-off bench, runs/11 |
| miss bandwidth in proportion to the entries | 16 / 172 = 0.093 lines a cycle | 0.0915 | sign-off bench, runs/11 |
| outline | 1.6:1, long side south, at most 51,600 um2 | 287.28 x 179.55 um (51,581 um2) | runs/11 (goals pass) |
| starting utilization | 53% | 53.8% at synthesis | runs/11 |
| SLVT share | at most 35% of cells | 17.2% of 118,169 cells | runs/12 |
| scan | 16 chains within 5% | 1,386 and 1,387 flops | runs/11 |
| size | about 50,000 placed cells | 107,574 synthesized at 16 entries, the smallest legal size | runs/01, runs/11 |
| signals M1 to M7, grid M8 and M9 | | signals on M2 to M7, 1,415,439 um, no router violation after six iterations of the ECO stage's route | runs/11 |
| static IR drop | 3% per rail, 1% at the sensor pins | 1.98% on VDD and 1.85% on VSS; sensor pins 0.48% and 0.37% | runs/11 |
| DRC, LVS, sign-off | SIGNOFF PASS | not signed off: slack, electrical, drc and the clocks' slew at TT fail; LVS passes; DRC 2 M7.W.2 markers | runs/12 |

Function checks of the sign-off run of runs/12: bench 16 of 16 items, coverage full, mutants pass, gatesim 24 of 24, and the final netlist is proved equal to the synthesized one and to the RTL. The project's own checks on the same database: scan shift 16 of 16 chains, four-state reset simulation 12 of 12 outputs known, targets 25 of 25 (SLVT 17.2%, sensor pins 0.48% and 0.37% of drop), and the clock report, which fails only its skew budget (73.6 ps against 60); every bad-input case is caught.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with power grid, global placement, scan stitch and detailed placement |
| `make cts route eco final gds` | clock tree with hold repair; routing; the ECO stage (extraction of the routed database, electrical, setup and hold repair on its parasitics with the hold cells, port buffers, and a new route of every signal net with the route stage's settings); the final database with fill and extraction; and the GDS. `ROUTE_END_ITER` sets the last detailed-routing iteration (default 64; runs/09 ended with no violation after six) |
| `make signoff` | everything to the GDS, the whole `signoff run`, and the project's own checks: scan shift through all 16 chains, a four-state reset simulation of the final netlist, the clock tree's latency, skew, port skew and slew, and the targets that sign-off does not measure (utilization, outline, SLVT share, sensor halo and drop, chain balance, pin order, routing layers), each with its bad-input case; run from a clean checkout with an empty build folder in runs/13 |
| `make views` | after `make signoff`: the hand-off views in `build/views/` (GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, the mode SDCs and the sensor's views), each read back by the tool that will use it; `make pin-order` rewrites `doc/pin_order.rst` from them, and `make check-views-bad-input` shows the read-back failing on a renamed pin |
| `make check-clock` | the clock report on the clock stage's database (`scripts/clock_report.tcl`) |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |

Stage databases are written to `build/vc_slice/<stage>/`. A stage reruns only when the content of its inputs changes.

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off command, which judges every result), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenSTA (`sta`, for the read-back of the views), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and power grid
- `doc/interface.rst`: ports, payloads, registers and ordering outcomes
- `doc/integration.rst`: notes for chip integration, the views, the sensor views and the constraints
- `doc/pin_order.rst`: every pin with its side, layer and position, generated from the final database
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
