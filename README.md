# Silverton-VC slice

Silverton-VC is one slice of the shared vector cache of an eight-core vector processor: 32 KB in eight 2-way sub-banks, four request ports from the network stop on the south edge, write-through stores, a miss-handling unit that merges and forwards, a register ring and a thermal sensor. It is implemented flat on ASAP7 as `vc_slice`, at 1.0625 GHz, with 24 SRAM macros and the sensor as a black box.

![placed vc_slice](doc/layout.png)

The picture is the placed design of runs/04 (make placed-picture): SRAMs in blue across the north, bank logic green, the miss unit orange, the ports and crossbars yellow, the ring node and counters magenta, and the sensor with its halo in the band. Grey cells lost their unit's name in flat synthesis.

The design is **not signed off**. It has been taken through placement, the clock tree and global routing (runs 04 to 06), and detailed routing was started. The placement meets timing with ideal clocks, but the first clock tree spreads register latency over 400 ps, which breaks setup and hold (review R4-1 to R4-4). No final database or GDS exists yet, so the whole `signoff run` has not been run and `signoff/pending` is still empty.

## Targets

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps, no negative slack | placed, ideal clocks: WNS -41.8 ps, TNS -2.4 ns (within the 5% mark); after the clock tree -244 ps | runs/04, runs/05 (b293bbd) |
| hold at FF, 8 ps uncertainty | no negative slack | after the clock tree and 16,249 hold buffers: -123.5 ps, TNS -59.8 ns | runs/05 (b293bbd) |
| clock tree | within the 60 ps clock slew, skew in the budgets | register latency 212 to 612 ps at SS; balancing the gated subtrees is open | runs/05 (b293bbd) |
| ring clock, asynchronous, 120 ps uncertainty | 4 ns | constrained; the core reset state crossing meets its 941 ps bound at placement (+602 ps) | runs/04 |
| port budgets | 375 ps network, 470 ps memory, 1.8 ns ring | in the SDC through `at_mean_arrival`; fail after the clock tree through the skew (review R4-4) | doc/design_review.rst |
| hit latency | at most 6 cycles | 5 cycles | bench `test=latency` (fd9b936) |
| four unit-stride hit streams | at least 3.2 elements a cycle | 3.981 | bench `test=workload` (fd9b936) |
| miss bandwidth in proportion to the entries | 16 / 172 = 0.093 lines a cycle | 0.0915 | bench `test=bandwidth` (fd9b936) |
| outline | 1.6:1, long side south | 287.28 x 179.55 um (51,581 um2) | runs/04 (3411c22) |
| starting utilization | 53% | 53.3% at synthesis | runs/04 (3411c22) |
| SLVT share | at most 35% of cells | 12.0% at synthesis | runs/04 (3411c22) |
| scan | 16 chains within 5% | 15 chains of 1,372 flops and one of 1,371 | runs/04 |
| size | about 50,000 placed cells | 106,820 synthesized at 16 entries, the smallest legal size | runs/01, runs/04 |
| signals M1 to M7, grid M8 and M9 | | global route on M2 to M7 without overflow; detailed routing not yet read | runs/06 |
| static IR drop | 3% per rail, 1% at the sensor pins | not run (needs the final database) | |
| DRC, LVS, sign-off | SIGNOFF PASS | not run: no final database yet | |

Function checks (`signoff run --only bench,coverage,mutants` on the bench of c761da4): bench 16 of 16 items, lines 877 of 877 and branches 322 of 322, mutants 28 of 30 and 19 of 20 caught. The bench of fd9b936 (resets of at least 20 cycles) passed `--only bench`.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan with power grid, global placement, scan stitch and detailed placement |
| `make cts route final gds` | clock tree with hold repair, routing, final database with fill and extraction, and the GDS |
| `make signoff` | everything to the GDS, the whole `signoff run`, and the project's own checks: scan shift through all 16 chains, a four-state reset simulation of the final netlist, and the targets that sign-off does not measure (utilization, outline, SLVT share, sensor halo and drop, chain balance, pin order, routing layers), each with its bad-input case |
| `make model` | the two Murphi models (outside CI; needs Debian's `rumur`) |

Stage databases are written to `build/vc_slice/<stage>/`. A stage reruns only when the content of its inputs changes.

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off command, which judges every result), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and power grid
- `doc/interface.rst`: ports, payloads, registers and ordering outcomes
- `doc/integration.rst`: notes for chip integration, the sensor views and the constraints
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
