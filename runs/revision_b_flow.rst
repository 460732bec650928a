Revision B flow
===============

Revision B is built under ``build/b`` by the stage scripts of revision A with the settings of ``flow/revision_b.tcl`` (``make b-place``, ``make b-cts``, ``make b-route`` and the targets after them in ``flow/revision_b.mk``). Each stage's checksum takes the settings file only up to the section of the next stage, so a change to a tree or routing setting does not redo placement. Every run below used 8 threads.

Placement
---------

Global placement with the fitted wire values took 280 to 400 s and gave the same database in two runs (SHA-256 equal, one of them in a CI trial). The placed design has 838,474 um2 of standard cells (2,412,807 um2 with the macros, 51% utilization), against 814,067 um2 for revision A's placement; the spares take 11,558 um2 of the difference and the heavier repair on the fitted wire values the rest.

``place_spares 280 220`` put 70 clusters of nine cells (630 spares, 1.89% of the logic cells) with 210 tie cells on an 11 x 7 grid: 45 points as drawn, 18 moved off macros into the channels, 14 dropped, and 7 extra points, six where the central channel holds the most logic and one under the AHB corner. ``scripts/check_spares.tcl`` on the placed database:

.. code-block:: text

   spares: 70 clusters, 630 cells, 70 flops, 210 tie cells, 11557.7 um2
   spares: cells at most 19.0 um from the middle of their cluster, limit 30
   spares: 35204 logic cells, worst distance 180.4 um, output23505 at (3116.2, 920.4) to spare_39, limit 200 um
   spares: every check met

The distance is straight-line; the worst Manhattan distance is about 250 um. The check failed, as it must, with a limit of 20 um (32,327 cells farther), on the database before spares (no spare cells), on a truncated database, on the spares before legalization (446 overlaps) and on a database with eight faults written into it, each with its own miss.

The registers ahead of the set 1 coarse macro's port B sit in channel S1 beside its pins and their 32 inputs (8 address, 24 data) come from the fine walk's and the readout's multiplexers north of the set 1 depth strip, which blocks Metal2 to Metal4 and carries the macro grid on Metal5. ``plan_crossings`` puts one ``sg13g2_buf_4`` a net in the nearer gap of the strip: 20 nets through the gap west of depth0 and 12 through the gap between depth0 and depth1. The plan counted 17 such nets, the multiplexer inputs of the address and select alone. On a global route of the first tree database, 63 of the 64 segments came within 1.16 times their Manhattan length, and one (``crossing_31``, 665 um Manhattan, 1,498 um routed) was 2.25 times.

Clock tree
----------

The first tree had a group of 187 readout flops at 4.33 ns at slow, against 2.4 to 3.2 ns for the others, so the balance lifted every group to about 3.7 ns (529 pad buffers). The readout's state and address flops (69) sit in the west beside the display macros' pins and its skid and output flops (118) in the east beside the pixel port, 1,426 um apart. The gate stood at their centroid, and the tree builder cloned the gate buffer for the far group onto the gate's own weak output, a 1,450 um wire with 0.27 pF. ``split_distance`` (600 um) now gives such a gate a copy on the same clock and enables for the smaller group. The sign-off equivalence check passed on a database with the copy (``--only equiv``, 6 of 6 items).

With the copy, the groups came to 2.93 to 3.03 ns at placement estimates with 184 pad buffers, but setup at slow fell to -0.57 ns and then, with the cone below, to -0.98 ns on one endpoint, the readout gate's enable. ``pix_ready`` arrives 4.35 ns into the cycle and decides that enable through three gates, which the placer had set beside the readout's state in the west, so the signal crossed the core twice. Two settings fix it:

* ``late_cones`` moves the cone from ``pix_ready`` to the gate's enable (5 cells) beside the east pins after global placement.
* ``rebuffer_enables`` takes the buffers off every gate enable once the tree stage has moved the gates (6 buffers), since the placement repair had buffered the enables toward where the gates stood then; the repair after the tree buffers them again.

.. list-table:: Tree stage, setup at slow and hold at fast (func)
   :header-rows: 1

   * - tree
     - groups at slow (ns)
     - pad buffers
     - setup (ns)
     - hold (ns)
   * - first
     - 3.65 to 3.74
     - 529
     - -3.104
     - +0.043
   * - readout gate split
     - 2.93 to 3.03
     - 184
     - -0.569
     - +0.043
   * - split, cone pulled east
     - 2.93 to 3.03
     - 184
     - -0.978
     - +0.043
   * - split, cone, enables buffered again
     - 2.93 to 3.03
     - 184
     - +0.010
     - +0.043

Every flop of ``clk_core`` lies between 2.63 and 3.60 ns at the tree stage's estimate. The set 0 colour gate alone spans 2.63 to 3.60 ns: its flops run from the colour macros' pins on the north edge to the BIST collars' fail flops in the central channel, and the tree builder's tree under it does not balance that spread.

First route
-----------

The first route of that tree (``make b-route``, 23 minutes) had no overflow at global route (18.3% of the resources used, Metal2 30.9%, Metal3 33.3%), and every one of the 64 crossing segments came within 1.14 times its Manhattan length. Setup was -0.033 ns at slow and hold -0.300 ns at fast on the global routes (macro data inputs), and +0.042 and +0.030 ns after the repair. Detailed routing ended with no violation in three iterations, 3.84 m of wire (Metal2 1.01 m, Metal3 1.77 m, Metal4 0.43 m, Metal5 0.64 m). One round of antenna diodes left 16 nets over the rule.

On that routed database with its corner extraction, before any later stage:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - bar
   * - insertion (ns)
     - 2.818
     - 1.794
     - 1.206
     - 2.85 at slow
   * - skew (ns)
     - 0.670
     - 0.453
     - 0.322
     - 0.57 at slow
   * - flop spread (ns)
     - 0.636
     - 0.395
     - 0.272
     - 0.27
   * - macro lead at slow (ns)
     - 0.178 to 0.500
     -
     -
     - 0.25 to 0.35
   * - setup, func and bist (ns)
     - +0.105
     -
     -
     - +0.20
   * - hold at fast, func / bist / shift (ns)
     -
     -
     - -0.050 / -0.051 / -0.050
     - +0.03

Insertion met the stage bar, and skew, spread, leads and hold did not. Against the routed extraction, the tree stage's placement estimates read every group 0.43 ns late on average (0.42 with the least-squares signal value), but the error varies by only 0.045 ns (one standard deviation) from group to group, so the balance of group means carries over to the route. What did not carry over is the spread inside wide groups (the set 0 colour group, 2.182 to 2.703 ns routed) and the leads, which the tree stage had set before its pads and its repair. ``signoff run --only electrical,clocks`` on that database failed electrical with 15 of 28 items: one net at 342.7 fF against 300 fF (``place22869``), the ``scan_en`` pins of the moved readout gate at 2.90 ns slew against 2.51 ns in shift and bist, and ``A_BIST_MEN`` of one depth macro at 0.5005 ns against 0.476 ns at typical. The tail check listed 42 nets within 15% of a limit, 11 of them estimated below 0.8 of their extraction (the worst at 0.696).

Changes for the second route, each a setting of revision B:

* ``leaf_spread`` (0.12 ns): after the balance, a leaf whose flops' mean lies more than 0.12 ns ahead of its group's gets pads ahead of it.
* ``final_lead``: each macro clock buffer is sized again for its lead at the end of the tree stage, after the pads, the repair and legalization.
* ``repair_test_nets``: ``scan_en`` and ``test_mode`` are released from case analysis for the electrical repairs of the tree and route stages, since the gates moved after the scan stage buffered them.
* ``route_design_margins`` 30% on slew and capacitance (20% before), ``route_setup_margin`` 0.15 ns and ``route_hold_margin`` 0.10 ns (0.03 ns each before), and ``antenna_rounds`` 3.
* A repair stage on the routed database (``flow/eco.tcl``, as revision A's, on the route's corner parasitics) mends hold in the test modes, which the route stage's repair in func does not see.

A balance of the port groups on the global routes was tried on the first tree database before these changes and dropped: on global-route parasitics the latest flop read 3.120 ns at slow, against 2.818 ns on the routed extraction, since the global routes are about a quarter longer than the detailed ones (4.77 m against 3.84 m), so that basis is no truer than the placement estimates.

Second route
------------

With these settings the tree stage ended at +0.019 ns setup at slow and +0.043 ns hold at fast; the final sizing left the leads at 0.238 to 0.367 ns on placement estimates, and 6 early leaves got pads. The route stage (31 minutes) read -0.101 ns setup and -0.286 ns hold on the global routes, +0.092 and +0.093 ns after the repair, and detailed routing ended clean with 3.84 m of wire. The three antenna rounds took the nets over the rule from 281 to 12, 4 and 1.

.. list-table:: Routed database before any later stage, slow corner unless given
   :header-rows: 1

   * - figure
     - first route
     - second route
     - bar
   * - insertion (ns)
     - 2.818
     - 2.803
     - 2.85
   * - skew (ns)
     - 0.670
     - 0.659
     - 0.57
   * - flop spread, slow / typical / fast (ns)
     - 0.636 / 0.395 / 0.272
     - 0.434 / 0.291 / 0.212
     - 0.27
   * - macro pins outside the lead window
     - 26 of 44
     - 22 of 44
     - none
   * - port groups more than 0.22 ns before the latest flop
     - 5 of 10
     - 5 of 10 (0.222 to 0.282 ns)
     - none
   * - nets near a limit estimated below 0.8 (tail check)
     - 11 of 42
     - 4 of 6
     - none
   * - strip crossings over 1.25 times Manhattan
     - 0 of 64
     - 0 of 64
     - none
   * - electrical (sign-off, items failed)
     - 13 of 28
     - 4 of 28
     - none
   * - clock-pin slew at typical (sign-off)
     - not run
     - 39 of 8,197 pins over 150 ps, worst 302.5 ps
     - none

The repair stage on that database (``flow/eco.tcl`` on the route's corner parasitics) found setup +0.462 ns at slow, and hold +0.035 ns at fast in func, -0.082 ns in bist (-0.162 ns at slow) and +0.057 ns in shift. It added 63 cells, rerouted 102 nets and ended with setup +0.494 ns, hold +0.031 ns at fast in every mode, no antenna net and no router violation, by its own timer on the nominal extraction.

The electrical misses on the routed database are the enable of the set 1 depth port B gate (2.521 ns slew against 2.507 ns at slow, on a net estimated at 111 fF and extracted at 186 fF), and six scan ports that meet a flop or a gate with no buffer between, which revision A mended in its final ECO stage. The 39 clock pins over 150 ps at typical sit under the set 0 colour group's BIST collar leaves. The tail check's four low nets are that enable (0.60), two colour read data nets of set 0 (0.65 and 0.74) and one coarse-test read net (0.74).

The set 1 coarse crossing holds its timing on that database. The worst path into the port B registers keeps +2.486 ns of setup at slow (into ``u_buf1.coarse_b_addr_q[1]``, through ``crossing_17``), the ten worst keep +2.486 to +3.095 ns, and the worst path from the registers into the port B pins keeps +6.568 ns (``B_WEN``), from ``report_checks`` on the routed database with its slow extraction.

First sign-off run
------------------

``make b-final b-views`` wrote the final database from the repair stage's output, its corner extraction, GDS and views, and ``signoff run signoff/hilsa_zb_b.toml -j 8 --out build/signoff/b_first`` (not recorded, 62 minutes with 43 of them in DRC) ended SIGNOFF FAIL with 27 checks passed:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_out[0], scan_out[3], scan_out[4] and 1 more
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 302.74 ps (at most 150), u_buf0.g_color_collar[0].u_collar.read_bist_ren$_DFF_PN0_/CLK; 33 of 8197 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        6 of 6 items passed
   ERROR record       0 of 1 items passed
   figures: ... cell_area_um2=9.5872e+05 wire_length_um=3.8447e+06 power_mw=51.399 period_ns=8.7 setup_slack_ns=0.31712 hold_slack_ns=0.035583 ...

Equivalence, structure, bench, coverage, mutants, gate-level simulation, crossings, routing, antenna, placement, parasitics, slack, corners, grid, power, IR, LVS, DRC (density not checked), macros and the constraint checks passed, with the spares and the split readout gate in place. The goals of the margins hold on the sign-off extraction: setup +0.317 ns at slow and hold +0.036 ns at fast. The record check fails because revision B has no row in runs/signoff.csv yet, and that run is kept for a layout that passes.

``make b-own-checks`` on the same database passed every own check but the clock tree at slow:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, slow / typical / fast
     - insertion 2.812 / 1.793 / 1.206 ns, skew 0.670 / 0.456 / 0.325 ns, spread 0.444 / 0.297 / 0.216 ns; 24 misses at slow (skew, spread and 22 lead pins), none at typical and fast
   * - gating
     - 8,174 of 8,197 flops behind a gate (99.72%), 70 spare flops apart with their clock pins tied low
   * - hold cells
     - 1,683 cells, 27,481 um2 of 958,718 um2 (2.87%)
   * - TopMetal2 spacing
     - no pair closer than 5 um
   * - four-state, RTL and netlist
     - pass
   * - scan shift
     - 8,197 scan flops in 9 chains, 70 spare flops apart, pass
   * - power
     - full load 59.533 mW, idle 4.71% (2.184 of 46.384 mW), partial load 30.76% (18.312 of 59.533 mW)
   * - IR drop at full load
     - 3.14 mV (0.262%) on VDD, 2.98 mV (0.248%) on VSS
   * - current density
     - pass, Metal5 4.7% and TopMetal2 2.7% of their limits at the worst
   * - memory BIST on the final netlist
     - both sets pass, ``BIST_FAIL`` 0, ``ID`` 0x485A0101
   * - Liberty views against flat timing
     - pass at slow, typical and fast
   * - random start
     - 8 of 8 runs pass

The clock-pin slew and the early end of the flop spread have one cause. Under the set 0 colour gate, the tree builder's third-level buffer ``clkbuf_3_0_0_clk_gate_4_net`` (``sg13g2_buf_8``) drives its seven branches and, on the same net, the flops of the colour collar: 0.408 pF with 0.423 ns of slew at slow, and the collar flops are clocked at 2.153 ns against 2.55 ns for their group, below the leaves. Flops on a branch net want a leaf buffer of their own, as revision A's final ECO stage gave them, and the tree stage does not do that yet.

What is open stands in signoff/pending: the clock tree's skew, spread and leads, the clock-pin slew under the set 0 colour collars, the six scan port buffers, the tail of the wire estimates and the record. The hand-off views of revision B are built (``make b-views``) but not committed, since the layout will change. runs/revision_b_routed.png shows the final database with the spare clusters (red) and the crossing buffers (cyan) marked, over the fill (``make runs/revision_b_routed.png``).

Third route: leaf buffers for branch flops (dropped)
---------------------------------------------------

A third route gave every flop on a branch net of the tree builder its own ``sg13g2_buf_4`` leaf at the tree stage (19 nets), and buffered every scan port at the scan stage (18 ports). The tree stage's estimate narrowed every flop to 2.760 to 3.367 ns (2.631 to 3.595 before), but on the routed database the tree came out worse: insertion 2.923 ns, skew 0.753 ns and spread 0.583 ns at slow, 26 macro pins outside the lead window and 7 port groups more than 0.22 ns before the latest flop, since the new leaves made their groups the latest and the others fell behind. The clock-pin slew miss moved to 33 pins under set 0 coarse port A (305 ps at typical), and 7 of 8 nets near a limit had estimates below 0.8. The leaf buffers were dropped; the scan port buffers stay, and the electrical check found no bare port on that database.

Fourth route: scan port buffers
-------------------------------

The fourth route is the second one's settings with the scan port buffers (``scan_port_buffers``, 18 ports buffered at the scan stage). The tree stage ended as the second (+0.019 ns setup, +0.043 ns hold), yet on the routed database the tree came out at 2.879 ns insertion, 0.733 ns skew and 0.508 ns spread at slow (0.506 ns skew at typical, 0.367 ns at fast), 24 lead pins outside the window and 8 port groups more than 0.22 ns before the latest flop. The small change of placement that the buffers brought moved the routed tree by up to 0.08 ns, which shows how little the tree stage now controls what routing makes of it. The electrical check on that routed database found no bare port; one pin missed, ``A_BIST_MEN`` of the set 0 depth0 macro at 0.620 ns slew against 0.595 ns at slow, and the clock-pin slew at typical stayed at 39 pins (297 ps) under the set 0 colour collar. All 7 nets within 15% of a limit had estimates below 0.8, and every crossing segment stayed within 1.25 times its Manhattan length. This is the flow at the head of main; its repair stage, sign-off run and own checks were not run, and the sign-off and own-check figures above are those of the second route.
