# Silverton-VC slice

Silverton-VC is one slice of the shared vector cache of an eight-core vector processor: 32 KB in eight 2-way sub-banks, four request ports from the network stop on the south edge, write-through stores, a miss-handling unit that merges and forwards, a register ring and a thermal sensor. It is implemented flat on ASAP7 as `vc_slice`, at 1.0625 GHz, with 24 SRAM macros and the sensor as a black box.

![routed vc_slice](doc/layout.png)

The picture is the routed design of runs/09 (make picture), drawn from the GDS with the signal layers only: M2 blue, M3 green, M4 orange, M5 red, M6 purple, M7 black. The SRAM columns across the north carry M6 and M7 over them, the four logic channels between the columns hold the bank logic, and the sensor is the clear block in the crossbar band. `doc/placement.png` shows the placement of the same run by unit: SRAMs blue, banks green, miss unit orange, ports and crossbars yellow, ring node and counters magenta, the rest grey.

The design is **not signed off**. The grid of 546fe96 removes the cause of the 744 M6.AUX.3 markers (runs/10), but that grid has not been routed or signed off. The whole `signoff run` of runs/09 (d808f86 and 90fcf44, routed to zero violations by the route stage) ends SIGNOFF FAIL. 20 checks pass. Crossings, routing, ir, lvs and clocks, which failed in runs/07, failed only on their `signoff/pending` rows, which no longer had anything to cover and were removed after the run. Slack, electrical and drc fail and stand in `signoff/pending` with their figures: setup -276.3 ps at SS at the miss unit's clock-gate enables, 4,651 slew and 147 capacitance pins at SS with no electrical repair yet, and 746 markers of two DRC rules. The ECO stage has not run.

The RTL is frozen as of commit 3411c22. A later change needs a reason from a report, a review finding or a failing test. The changes made since, with their reasons, are listed in the specification (RTL freeze).

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps, no negative slack | sign-off: WNS -276.3 ps, 3,698 of 47,692 endpoints; placed with ideal clocks -62.8 ps | runs/09 (d808f86, 90fcf44) |
| hold at FF, 8 ps uncertainty | no negative slack | sign-off: -18.2 ps at FF on 25 endpoints from the ring inputs; 3,156 hold cells | runs/09 |
| clock tree | 60 ps clock slew at TT, port registers within 47 ps | sign-off: slew 59.4 ps at TT, port registers within 27 ps at every corner; own report: skew 76.1 ps at SS against its 60 ps budget | runs/09 |
| ring clock, asynchronous, 120 ps uncertainty | 4 ns | skew 19.4 ps, port registers within 11 ps | runs/09 |
| port budgets | 375 ps network, 470 ps memory, 1.8 ns ring | in the SDC through `at_mean_arrival`; 2 of 496 outputs miss setup by up to 32.9 ps (`fill_ready`) | runs/09 |
| hit latency | at most 6 cycles | 5 cycles | sign-off bench, runs/09 |
| four unit-stride hit streams | at least 3.2 elements a cycle | 3.981 | sign-off bench, runs/09 |
| miss bandwidth in proportion to the entries | 16 / 172 = 0.093 lines a cycle | 0.0915 | sign-off bench, runs/09 |
| outline | 1.6:1, long side south, at most 51,600 um2 | 287.28 x 179.55 um (51,581 um2) | runs/09 (goals pass) |
| starting utilization | 53% | 53.7% at synthesis | runs/09 |
| SLVT share | at most 35% of cells | 17.2% of 117,452 cells | runs/09 |
| scan | 16 chains within 5% | 1,384 and 1,385 flops; shift simulation passes all 16 | runs/09 |
| size | about 50,000 placed cells | 108,313 synthesized at 16 entries, the smallest legal size | runs/01, runs/09 |
| signals M1 to M7, grid M8 and M9 | | signals on M2 to M7, 1,399,715 um, no router violation after six iterations | runs/09 |
| static IR drop | 3% per rail, 1% at the sensor pins | 1.98% on VDD and 1.84% on VSS; sensor pins 0.48% and 0.38% | runs/09 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF FAIL; LVS passes with no short; DRC 744 M6.AUX.3 and 2 M7.W.2 markers | runs/09 |

Function checks of the whole run: bench 16 of 16 items, coverage full, mutants 26 of 30 and 18 of 20 caught (survivors listed in the review), gatesim 24 of 24, and the final netlist is proved equal to the synthesized one and to the RTL. The project's own checks on the same database: scan shift 16 of 16 chains, four-state reset simulation 12 of 12 outputs known, targets 25 of 25, each with its bad-input case caught.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with power grid, global placement, scan stitch and detailed placement |
| `make cts route eco final gds` | clock tree with hold repair; routing; the ECO stage (extraction of the routed database, electrical, setup and hold repair on its parasitics with the hold cells, and an incremental route); the final database with fill and extraction; and the GDS. `ROUTE_END_ITER` sets the last detailed-routing iteration (default 64; runs/09 ended with no violation after six) |
| `make signoff` | everything to the GDS, the whole `signoff run`, and the project's own checks: scan shift through all 16 chains, a four-state reset simulation of the final netlist, the clock tree's latency, skew, port skew and slew, and the targets that sign-off does not measure (utilization, outline, SLVT share, sensor halo and drop, chain balance, pin order, routing layers), each with its bad-input case; not yet run end to end from a clean checkout (runs/09 ran its stages by make and its checks one by one) |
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
