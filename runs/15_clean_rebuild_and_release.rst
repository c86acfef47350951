Clean-checkout rebuild of the correlated flow and release run
=============================================================

Runs 15 is ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` on a clean clone of ddd025d, run in an empty environment apart from the tool paths, with an empty build folder. The machine had been replaced since runs 14, so no database of an earlier run was left, and make built every stage from synthesis on. Every input of every stage is the same at ddd025d as at 1de7ff6, the commit of runs 14, because the commits between them change only records, documents and the pending list. ``signoff run signoff/vc_slice.toml --release`` ran beside the whole run on the same databases, into a folder of its own.

Stages
------

Synthesis, placement and the clock stage gave the figures of runs 14 exactly. From the route stage on the figures differ, although the stage's inputs and thread counts are the same: global route read -130.6 ps at SS on its own parasitics, against -117.6 ps in runs 14. So the flow repeats exactly from a clean checkout as far as the clock stage only, and a figure after it can move by some picoseconds from one run to the next.

=============================================== ==================== ====================
figure                                          runs 14              runs 15
=============================================== ==================== ====================
cells at synthesis                              107,574              107,574
setup at SS, clock stage after setup repair     -168.7 ps, -100.2 ns -168.7 ps, -100.2 ns
hold at FF, clock stage                         -9.3 ps              -9.3 ps
hold cells inserted at the clock stage          2,939                2,939
setup at SS, global-route parasitics            -117.6 ps, -36.7 ns  -130.6 ps, -42.5 ns
setup at SS, extraction of the routed database  -217.1 ps, -136.9 ns -221.9 ps, -170.7 ns
hold at FF, extraction of the routed database   -15.9 ps             -20.3 ps
ECO electrical repair                           780 slew, 162 cap;   810 slew, 168 cap;
                                                1,147 buffers        1,203 buffers
hold cells inserted in the ECO stage            1,050                1,014
setup at SS, final stage                        -199.4 ps, -160.1 ns -204.9 ps, -148.3 ns
hold at FF, final stage                         -9.2 ps              -5.3 ps
slew pins over, final stage (SS and FF reports) 124                  103
standard cells, final                           119,673              119,720
cell area and utilization, final                30,612 um2, 62%      30,616 um2, 62%
=============================================== ==================== ====================

Global route ended without overflow in the route stage (38.50% of the capacity) and in the ECO stage's reroute (38.64%), and detailed routing reached zero violations in both, in 33 min 20 s and 35 min 35 s with a peak of 26.9 GB on 10 threads. Stage times on this machine: synthesis 3 minutes, floorplan and bumps 2, placement 69, clock stage 32, route 52, ECO 68, final 3 and GDS 3, so the GDS was written 3 h 52 min after the start.

The worst slew pins of the final stage are the test enables of the entry clock gates of bank 5 (``u_bank_5.g_queue[4].u_entry_gate.u_icg/SE``, 443.9 ps at SS against 320), on the test-mode net that case analysis holds at 0 in functional mode.

Sign-off
--------

TBD

Release run
-----------

TBD

Views
-----

``make views`` ran on the final database and GDS of runs 15, beside the sign-off runs, and built every view. Every read-back passed: the abstract against the final DEF (1,167 pins compared), each timing model at SS, TT and FF under the wrapper (14 unconstrained endpoints, the tied-low response bits and the two reset pins), the netlist with each SPEF (7 drivers without a load, none unannotated) and the GDS (1,167 of 1,167 pin labels). The GDS in the views has the hash of the final stage's GDS. ``make check-views-bad-input`` printed ``FAIL lef_pins: rsp1_valid of the DEF is not in the LEF`` and ``FAIL gds_labels: pin rsp1_vld of the LEF has no label`` and exited with 0, as it must. ``make pin-order`` wrote a pin table equal to the committed one, and ``make picture`` drew the routed GDS of runs 15 (README).

``scripts/integration_figures.tcl`` (a3d3694 and its extension) read the final database with the final SPEF and the functional SDC, one corner a session, for the clock and port tables of the integration notes. At SS it gives 21,857 ``clk`` register clock pins from 302.7 to 383.9 ps (mean 344.0 ps, 320.3 ps over every sink of the tree as the budgets count it) and ``fill_ready`` 4.1 ps inside its output budget.
