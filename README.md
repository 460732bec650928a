# Hilsa-ZB

Hilsa-ZB is the scanline z-buffer and span-rejection unit of a flight-simulator image generator that drives one 1920 x 1200, 60 Hz channel. It takes 192-bit spans on a valid/ready port, rejects hidden 8-pixel blocks against a coarse depth table, walks the rest through four pixel lanes with a depth test (strict-less, or less-or-equal with `CTRL.depth_leq`), and sends 96-bit words of four RGB pixels to the video timing block. Two ping-pong line buffers of seven SRAM macros each hold the render and display lines. An AHB-Lite slave on its own clock holds the configuration, the counters and the memory BIST controls. It is one flat block, `hilsa_zb`, on IHP SG13G2 at 115 MHz, with 14 macros and about 30,000 standard cells.

<img src="runs/revision_b_placed.png" alt="revision B placed, spare clusters in red and strip crossings in cyan" width="640">

Two layouts carry the design. Revision A is the layout of releases 1.0.1 and 1.1 (runs/revision_a.rst). Revision B is a new all-layer layout of release 1.1's function, with wire estimates fitted to the extraction, 70 spare clusters and the clock tree closed at its own stage (doc/plan.rst, section Revision B); it is in progress toward release 2.0 and is not signed off.

## Releases

| release | commit | what it is | how it was signed off |
|---|---|---|---|
| 1.0 | 953fb1f | revision A, first release | `make signoff` in a clean checkout, then `signoff run signoff/hilsa_zb.toml --release -j 8`: SIGNOFF PASS, 31 passed (runs/release_1.0.rst) |
| 1.0.1 | 25df1d2 | revision A with the back-end procedures in files by purpose; same layout and figures | the same, from an empty build folder, every stage database equal to release 1.0's (runs/release_1.0.1.rst) |
| 1.1 | 4f38b8e | the less-or-equal depth test as a functional ECO on revision A (222 cells added, 2 removed, none moved), `ID` 0x485A0101 | `make eco-signoff` from an empty build folder, then `signoff run signoff/hilsa_zb_eco.toml --release -j 8`: SIGNOFF PASS, 32 passed (runs/release_1.1.rst) |

Revision A's releases are rebuilt in a clean checkout of their commit: `make signoff` for 1.0 and 1.0.1, `make eco-signoff` for 1.1. At the head of main, `make eco-signoff` still builds release 1.1, and CI guards that its databases would come out as released (see Status).

## Targets and figures

Revision A's figures are those of release 1.1's sign-off (runs/release_1.1.rst, runs/revision_a.rst). Revision B's are from its second route and the repair stage after it, measured by the own checks (`make b-own-checks`) and by a sign-off run on that database that was not recorded (runs/revision_b_flow.rst).

| target | specification | revision A (release 1.1) | revision B (second route, repair stage) |
|---|---|---|---|
| clk_core setup | 8.70 ns at slow, 5% OCV; revision B's goal +0.20 ns | +0.062 ns (sign-off) | +0.494 ns (repair stage's timer on the nominal extraction); sign-off in runs/revision_b_flow.rst |
| hold | every mode at slow and fast; revision B's goal +0.03 ns at fast | +0.025 ns (sign-off) | +0.031 ns at fast in every mode (repair stage's timer) |
| insertion delay | at most 3.0 ns; revision B's stage bar 2.85 ns | 2.908 / 1.866 / 1.288 ns at slow / typical / fast | 2.812 / 1.793 / 1.206 ns |
| skew | at most 0.6 ns; revision B's stage bar 0.57 ns | 0.530 ns at slow | 0.670 ns at slow, missed |
| flop spread | 0.3 ns budget; revision B's bar 0.27 ns | 0.286 ns at slow | 0.444 ns at slow, missed |
| macro clock lead | 0.3 ns within 0.05 at slow, positive at typical and fast | 44 of 44 pins in the window | 22 of 44 pins outside at slow, positive at typical and fast |
| clock-pin slew | 150 ps at typical | 112.6 ps worst | 302.7 ps on 33 of 8,197 pins, missed |
| electrical | Liberty and SDC limits, a buffer at each port | pass | 27 of 28 items, six scan ports without a buffer; the scan stage now buffers them (fourth route) |
| clock gating | at least 95% of flops behind gates | 99.72% | 99.72% (8,174 of 8,197, 70 spare flops apart) |
| hold cell area | under 10%; revision B under 5% | 3.14% | 2.87% (27,481 of 958,718 um2) |
| idle power | standard cells at most 15% of full load | 4.94% | 4.71% (2.184 of 46.384 mW) |
| partial-load power | at most 55% of full load | 31.00% | 30.76% (18.312 of 59.533 mW) |
| IR drop | 1.6% per rail at full load | 0.295% VDD, 0.250% VSS | 0.262% VDD, 0.248% VSS |
| current density | the technology LEF's DC limits | 22.1% worst | pass |
| scan shift, four-state, memory BIST, views | pass on the final netlist | pass | pass (70 spare flops apart from the chains) |
| spares | about 2% of logic cells, every cell within about 200 um | none | 630 cells in 70 clusters, worst cell 180.4 um away |
| release | `signoff run --release` SIGNOFF PASS | SIGNOFF PASS, 32 passed | not signed off |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/hilsa_zb.toml --only lock,design,bench,coverage,mutants`, the lock, design and bench steps on the patched copy of release 1.1 (`make eco-function-check`), revision A's synthesis, floorplan and power grid with their databases compared with the release's and the digest of the files its later stages read (`make revision-a-check`), and revision B's flow through placement with spares, its checks and `signoff run signoff/hilsa_zb_b.toml --early` (`make b-ci-flow`). A CI trial of `.ci/run` in a clean clone with an empty HOME took 872 s on 8 threads on this machine (commit cad2c87).

| target | what it builds |
|---|---|
| `make b-place`, `make b-cts`, `make b-route` | revision B's stages under build/b, each redone only when its inputs' content changes |
| `make b-route-checks` | on revision B's routed database before any later stage: the clock tree at three corners against the stage bars, the tail of the wire estimates, the strip crossings and `signoff run --only electrical,clocks` |
| `make b-final`, `make b-gds`, `make b-views` | revision B's repair stage, final database, GDS and hand-off views |
| `make b-own-checks` | every own check on revision B's final database (after its sign-off run) |
| `make eco-signoff` | release 1.1: revision A's release database, the depth-test ECO, its views, sign-off run and own checks |
| `make signoff` | release 1.0.1: revision A's GDS, sign-off run and own checks |
| `make revision-a-check`, `make stage-hashes` | revision A's floorplan and grid against the release and the digest of its later stages' inputs; every stage database against release 1.0's |
| `make bench`, `make model` | the testbench on the RTL through sign-off; the Murphi protocol models (needs rumur) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), jq and, for `make model`, rumur. No PDK file is copied into the repository. `build/` is kept out of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, tb/, tests/cases/ | the released SystemVerilog, testbench and directed cases, locked |
| eco/ | the patches of release 1.1 to the RTL and testbench, and their cases |
| constraints/ | SDC by mode: func, shift, bist |
| flow/ | the stage scripts shared by both revisions, their settings (`revision_a.tcl`, `revision_b.tcl`), procedures and make fragments |
| scripts/ | the project's own checks, the wire fit and revision A's digest |
| signoff/ | the sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, plan and design review |
| runs/ | the run table, run records and layout pictures |
| views/, views_1.1/ | the hand-off views of releases 1.0 and 1.1 |

## Status

* Revision B is not signed off. Its clock tree misses skew (0.670 ns), flop spread (0.444 ns), 22 of 44 macro leads and the clock-pin slew at typical on 33 pins; the six bare scan ports of that run are buffered at the scan stage since, and the flow at the head (fourth route) was taken through its route checks only. The tree stage balances on placement estimates that read every group 0.43 ns late with a spread of only 0.045 ns between groups, so group means carry over to the route while the leads and the spread inside wide groups do not (runs/revision_b_flow.rst). These stand in signoff/pending.
* The wire estimates are fitted to revision A's extraction (runs/wire_calibration.rst). On revision B's second routed database, 4 of the 6 nets within 15% of a limit had estimates below 0.8 of their extraction, so the tail bar is not met yet.
* Revision A's stage scripts now take their paths and settings from flow/revision_a.tcl. With the present scripts, revision A rebuilt from its released placement gave every database through the repair stage equal to release 1.0's, and the scripts of its later stages are unchanged since release 1.1; the rebuild from an empty build folder through the depth-test ECO database has not been run, so the digest in runs/revision_a_digest.txt is recorded but not yet proved by it (its value at release 1.1 is in runs/revision_a_digest_1.1.txt).
* The design review's rows for revision B (doc/design_review.rst, section Revision B) give the state of each fault with its run.
* The slow and fast SPEF views scale the kit's single nominal extraction, so they are estimates. The sign-off `power_mw` averages the whole bench run and is lower than the project's full-load figure (runs/power_ir.rst).
* Revision A's account, its figures and its open items at release 1.1 are in runs/revision_a.rst.
