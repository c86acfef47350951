RTL changes of runs 09, clock stage fixes and the first ECO stage
================================================================

The three RTL changes listed in the specification (RTL freeze) after runs 09 (the miss unit's entry match registered with the bus message and its one-hot bus bank, one-hot bank registers in the line buffers, and the core reset synchronizer's ``stage3_port`` for the output gates) were taken by make from synthesis through the route stage at 8 threads (10 for detailed routing), with the clock stage changes of 5fd889e. The ECO stage was then run between route and final for the first time.

Function checks
---------------

Before the flow, ``signoff run --only lock,design,bench,coverage,mutants`` passed on the changed RTL: bench 16 of 16 items, coverage 100%, mutants 26 of 30 and 18 of 20 caught. One new survivor, ``u_core_reset_sync.test_mode`` stuck at 1 in ``stage3_port | test_mode``, lives because the bench never watches the port gates between the reset pin's fall and the next clock edge; it is listed in the design review with the other survivors. CI (``.ci/run`` on a clean clone of ba58f57) ran the same function checks (design, bench, coverage and mutants pass), the flow through placement with its checks and the early sign-off run in 24 min 55 s.

Synthesis and placement
-----------------------

================================================ ==================== ====================
figure                                           runs 09 (d808f86)    runs 11 (5fd889e)
================================================ ==================== ====================
synthesized cells / flops                        108,313 / 22,159     107,574 / 22,194
SLVT share at synthesis                                               12.4%
cell area at synthesis (um2)                     14,730.8             14,764.3
synthesis time                                                        2 min 50 s
placement WNS with ideal clocks at SS (ps)       -62.8                -64.0
placement TNS (ns)                                                    -11.1
utilization after placement                      59%                  59%
placement stage time                                                  69 min
================================================ ==================== ====================

The worst placement paths no longer start at ``u_mhu.g_buffer[1].bank``. The worst endpoint of the first repair round was the new ``u_mhu.bus_match[13]`` (-229.9 ps before repair), and after five rounds the worst paths run from ``u_mhu.sequencer_pending[1][4]`` through the fill sequencer's forward select to ``u_mhu.g_forward[0].g_slot[0].slot[16]`` (-64.0 ps, 31 cells deep) and to ``g_port[3].u_port.ready``.

Clock stage
-----------

The ring clock's root now stands at its pin and drives a hub at the leaves' centroid. The stage's electrical repair runs with the case analysis on ``scan_en`` and ``test_mode`` lifted, so that the cloned gates' test enables are repaired (120 slew and 9 capacitance violations found, 298 buffers inserted). A last pass resizes leaves on their earliest and latest sink (10 leaves resized).

================================================ ==================== ====================
figure                                           runs 09              runs 11
================================================ ==================== ====================
leaves / gate clones (clk)                                            1,892 / 1,380
setup at SS after hold repair (WNS, TNS)         -202.6 ps, -90.7 ns  -165.0 ps, -90.6 ns
hold at FF after hold repair                     +4.4 ps              -9.4 ps (TNS -62.3 ps)
hold cells                                       3,156                3,002
instances                                        123,862              122,745
own clock report: latency at SS, max             377.1 ps             378.3 ps
own clock report: skew at SS (budget 60 ps)      76.1 ps              73.6 ps (fails)
own clock report: slew at TT (limit 60 ps)       72.4 ps              59.1 ps (passes)
own clock report: ring clock skew / port skew                         16.7 ps / 4.1 ps
stage time                                                            9 min 32 s
================================================ ==================== ====================

Hold after repair is negative because legalization after the hold repair moved cells on scan paths between registers of different twigs (worst ``u_bank_0.lookup_q[46]`` to ``u_bank_4.lookup_q[46]/SI``, -9.4 ps). The skew comes from the leaves, not from the upper levels: the latest sinks hang on ICGx5 gates (the largest size) of the miss unit's target gates, whose own delay is about 50 ps at nine loads, and the earliest on ICGx1 gates (the smallest) with one to three loads under twigs that arrive 36 ps earlier. A trial of the spread pass extended to the twigs and branches, on the same placement, widened the stage's own estimate of the spread from 70.6 to 80.6 ps and was not kept. The skew budget stays a listed miss.

Route stage
-----------

Global route ended without overflow (M2 55.2%, M3 43.5%, M4 46.6%, M5 24.4%, M6 47.6%, M7 17.1%; 1,619,517 um). At global-route parasitics setup read -208.1 ps at SS (TNS -121.7 ns) and hold -12.4 ps at FF. The cuts read 45.3% at the band's centre line, 46.0% at the sensor line and 35.5 to 45.8% at the channel mouths. Detailed routing ended with no violation after six iterations (44,012, 12,603, 7,454, 206, 37, 0) in 41 min 52 s with a peak of 27.1 GB, 1,368,450 um of wire and 1,595,098 vias. The whole route stage took 63 min 35 s, slowed by the clock trial and the ECO trial below running beside it.

ECO stage
---------

The ECO stage reads the routed database, extracts it and reads the parasitics at SS and FF. On runs 11 it read:

================================================ ====================
figure (extracted, before repair)                runs 11
================================================ ====================
setup at SS (WNS, TNS)                           -317.5 ps, -315.4 ns
hold at FF (WNS, TNS)                            -14.4 ps, -0.4 ns
================================================ ====================

The worst setup path runs from a line buffer's ``bank_select[4]`` through the fill sequencer's grant to a target gate clone's enable (``u_mhu.g_entry[1].g_target[1].u_target_gate.u_icg_clone_1/ENA``). It loses 104 ps to the clock (launch at 370 ps at a late leaf of quarter 1, capture at the gate's own clock pin at 266 ps in quarter 2) and 211 ps to one AND3x1 that drives 27.4 fF with 430 ps of slew. Electrical repair found 592 slew and 134 capacitance violations and inserted 796 buffers. Setup repair on the worst endpoint swapped 352 cells to a faster Vt and left -279.2 ps. Hold repair inserted 1,100 hold cells and reached +10.0 ps at FF.

With only the wires of the 4,469 nets that the repair had touched destroyed, the ECO's detailed routing ended its first iteration with 5,866,911 violations after 15 minutes, and the run was stopped. The stage now destroys every signal wire and routes all nets again from their guides (2978f91); the touched nets get new guides from the incremental global route. That route converged to zero violations in six iterations (45,716, 11,271, 6,776, 203, 23, 0) in 32 min 18 s with a peak of 26.5 GB, 1,415,439 um of wire and 1,647,280 vias. The whole ECO stage took 42 minutes.

Final and extracted timing
--------------------------

================================================ ==================== ====================
figure (extracted)                               route stage          after the ECO stage
================================================ ==================== ====================
setup at SS (WNS, TNS)                           -317.5 ps, -315.4 ns -345.3 ps, -725.9 ns
setup at FF                                      +187.2 ps            +127.6 ps
hold at FF (WNS, TNS)                            -14.4 ps, -0.4 ns    -8.5 ps, -13.5 ps
================================================ ==================== ====================

The ECO stage made setup worse. Its worst path after the reroute (``g_port[2].u_port.head_select_high`` to ``g_port[3].u_port.u_skid_head_gate.u_icg_clone_3/ENA``) passes an AOI21x1 that drives 25.3 fF and a BUFx2 that electrical repair inserted (``wire9100``, 165 ps at 200 ps of slew). The setup repair also swapped 15 tree cells, the root, half and quarter buffers among them, to SLVT, which moves the clock arrivals between quarters. A trial on the same routed database that gave the 15 tree cells back their own cells before hold repair, run through the final stage outside make (not kept), read -546.8 ps at SS (TNS -931.8 ns), -33.3 ps of setup at FF and -5.8 ps of hold at FF; its worst path crosses a 63.7 fF net driven by another inserted BUFx2 (``wire8741``). Both point at the electrical repair's long-wire buffers and the reroute of all nets rather than at the tree, and neither cause was isolated in this session.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the final stage, the GDS, the whole ``signoff run`` (both modes, SS, TT and FF) and the project's own checks. The sign-off run ended SIGNOFF OPEN: 25 checks pass and drc, slack and electrical fail on their ``signoff/pending`` rows.

================ ========================================================================
check            result
================ ========================================================================
pass             lock, design, bench 16/16, coverage, mutants 26/30 and 18/20, gatesim
                 24/24, size, equiv, rtl, structure, crossings, placement, macros, grid,
                 routing, power 127.9 mW, ir (1.98% on VDD, 1.85% on VSS at the tag SRAM
                 of bank 0), lvs, corners, parasitics, sdc, constrained, exceptions,
                 clocks (slew 58.9 ps at TT, port registers within 45.2 ps at SS), goals
slack            setup -345.3 ps at SS (5,375 of 47,717 endpoints, TNS -726.1 ns) and
                 -26.4 ps at TT (4 endpoints); hold -8.5 ps at FF on 2 endpoints;
                 shift-mode hold -94.9, -133.2 and -153.2 ps at SS, TT and FF on up to 251
                 endpoints from ``u_counters.snapshot`` to ``u_ring_node.counter_copy``;
                 every output meets setup (``fill_ready`` from ``stage3_port``)
electrical       776 slew and 9 capacitance pins over at SS, 384 and 10 at TT; worst
                 961 ps at the test enables of bank 1's outbound queue gate clones
drc              2 M7.W.2 (M7 wider than 640 nm) at (190.24, 42.26) and (190.24, 42.90)
                 um, inside the sensor's outline; no M6.AUX.3
================ ========================================================================

The shift-mode hold miss is new. In the shift mode the core-to-ring paths are timed for hold with the ring clock's 120 ps uncertainty, and at these registers the ring clock arrives 69 ps after the core clock at FF (the ring hub, a BUFx24 at the leaves' centroid, takes 170 ps at FF over the wire from the root at the pin). Hold repair runs in the functional mode only. The test-enable net at the worst slew pin (``net2584``, from placement's repair buffer ``wire2584``) serves 39 pins of gate clones spread over about 80 um; the clock stage's and the ECO stage's electrical repair, with the case analysis lifted, left it.

``runs/signoff.csv`` holds this run's figures (``--record``).
