# Hilsa-ZB

Hilsa-ZB is the scanline z-buffer and span-rejection unit of a flight-simulator image generator that drives one 1920 x 1200, 60 Hz channel. It takes 192-bit spans on a valid/ready port, rejects hidden 8-pixel blocks against a coarse depth table, walks the rest through four pixel lanes with a depth test (strict-less, or less-or-equal with `CTRL.depth_leq`), and sends 96-bit words of four RGB pixels to the video timing block. Two ping-pong line buffers of seven SRAM macros each hold the render and display lines. An AHB-Lite slave on its own clock holds the configuration, the counters and the memory BIST controls. It is one flat block, `hilsa_zb`, on IHP SG13G2 at 115 MHz, with 14 macros and about 30,000 standard cells.

<img src="runs/revision_c_routed.png" alt="revision C final layout, spare clusters in red and strip crossings in cyan" width="640">

Three layouts carry the design. Revision A is the layout of releases 1.0.1 and 1.1 (runs/revision_a.rst). Revision B is a new all-layer layout of release 1.1's function, with wire estimates fitted to the extraction and 70 spare clusters (doc/plan.rst, section Revision B). Its sign-off run on the final database ended SIGNOFF PASS and was recorded (runs/revision_b_signoff.rst), and every own check passes on that database, the clock tree at all three corners included (runs/revision_b_clock.rst). Revision B is the layout of release 2.0, signed off by `make signoff` and a `--release` run in a clean checkout with an empty build folder (runs/release_2.0.rst). Release 2.1 adds a line blank (`CTRL` bit 2) to release 2.0's database in metal alone, from 33 of its spare cells (runs/blank_eco.rst, runs/blank_eco_patch.png), and is signed off by its clean-checkout run (runs/release_2.1.rst). Revision C is release 3.0: the released RTL with the patches of releases 1.1 and 2.1 and of revision_c/, which correct the crossings' behaviour in reset and the end of BIST (runs/revision_c_source.rst), laid out afresh by revision B's stage scripts and settings with a clock trim stage and a third macro clock lead round of its own (doc/plan.rst, section Revision C; runs/revision_c_flow.rst).

## Releases

| release | commit | what it is | how it was signed off |
|---|---|---|---|
| 1.0 | 953fb1f | revision A, first release | `make signoff` in a clean checkout, then `signoff run signoff/hilsa_zb.toml --release -j 8`: SIGNOFF PASS, 31 passed (runs/release_1.0.rst) |
| 1.0.1 | 25df1d2 | revision A with the back-end procedures in files by purpose; same layout and figures | the same, from an empty build folder, every stage database equal to release 1.0's (runs/release_1.0.1.rst) |
| 1.1 | 4f38b8e | the less-or-equal depth test as a functional ECO on revision A (222 cells added, 2 removed, none moved), `ID` 0x485A0101 | `make eco-signoff` from an empty build folder, then `signoff run signoff/hilsa_zb_eco.toml --release -j 8`: SIGNOFF PASS, 32 passed (runs/release_1.1.rst) |
| 2.0 | 69b84da | revision B: release 1.1's function on a new all-layer layout with 70 spare clusters, `ID` 0x485A0101 | `make signoff` in a clean checkout from an empty build folder (SIGNOFF PASS, 31 passed, and every own check), then `signoff run signoff/hilsa_zb_b.toml --release -j 8`: SIGNOFF PASS, 31 passed (runs/release_2.0.rst) |
| 2.1 | e649522 | the line blank as a metal-only ECO on release 2.0's database (33 spare cells, no cell added, moved or resized), `ID` 0x485A0102 | `make signoff` in a clean checkout from an empty build folder (both databases built, both sign-off runs SIGNOFF PASS and every own check on both), then `signoff run signoff/hilsa_zb_blank.toml --release -j 8`: SIGNOFF PASS, 32 passed, and `signoff run signoff/hilsa_zb_b.toml --release -j 8`: SIGNOFF PASS, 31 passed (runs/release_2.1.rst) |
| 3.0 | not yet released | revision C: the crossings' reset behaviour, the end of BIST and a BIST start written just after `rst_core_n` rises corrected, on a new all-layer layout by revision B's scripts, `ID` 0x485A0103 | recorded sign-off run SIGNOFF PASS, 30 passed (runs/revision_c_signoff.rst) and every own check on the same database; the clean-checkout `make signoff` and the `--release` run are still to be made |

At the head of main, `make signoff` and CI build revision C alone. The scripts and patches of the earlier releases stay in the tree, outside that build and CI, and each earlier release is rebuilt in a clean checkout of its own commit from an empty build folder: release 1.0 at 953fb1f and 1.0.1 at 25df1d2 by `make signoff`, release 1.1 at 4f38b8e by `make eco-signoff`, release 2.0 at 69b84da by `make signoff`, and release 2.1 at e649522 by `make signoff` (about 4 h 20 min on 8 threads), each followed by the `--release` runs of its row above. The head's revision B rules take parameters for revision C, and its crossing constraints name one more synchronizer, so `make signoff-b` at the head no longer rebuilds release 2.0's database bit for bit.

## Targets and figures

The figures are those of revision C's layout of the mended source at commit 95f14a9 (`make c-gds` on 8 threads), the last layout that was finished and signed off: its recorded sign-off run (runs/revision_c_signoff.rst) and `make c-own-checks` on the same database, run beside it. That database has no diodes at the SRAM pins, and its GDS breaks the kit's antenna rule on the four clock pins of `clk_macro_8_net` (219.60 to 220.27 against 200) once the macros' own metal and gates are counted. The flow at the head of main adds the diodes (runs/revision_c_antenna.rst). The final database of its first version (commit 499a20c) passes the strict antenna check and misses the plan's lead window on one port group. The head's version, whose diode stage now times with propagated clocks, has not been built to a final database, and neither has had a sign-off run. Release 2.1's figures are in runs/release_2.1.rst and runs/blank_signoff.rst.

| target | specification | release 3.0 (revision C) |
|---|---|---|
| clk_core setup | 8.70 ns at slow, 5% OCV; goal +0.20 ns | +0.314 ns (sign-off), goal met |
| hold | every mode at slow and fast; goal +0.03 ns at fast | +0.0315 ns (sign-off), goal met by 1.5 ps |
| size | about 30,000 cells planned; the sign-off size check allows 1.5 times that, 45,000 | 37,115 cells after synthesis (sign-off `synth_cells`), within the bar |
| insertion delay | at most 3.0 ns | 2.910 / 1.854 / 1.253 ns at slow / typical / fast |
| skew | at most 0.6 ns | 0.518 / 0.355 / 0.263 ns at slow / typical / fast |
| flop spread | 0.3 ns budget | 0.291 ns at slow |
| macro clock lead | 0.3 ns within 0.05 at slow, positive at typical and fast | 44 of 44 pins in the window at slow (0.261 to 0.344 ns); positive at typical and fast. Flow of 499a20c: `u_buf0.u_depth_b_gate` at 0.236 to 0.355 ns, outside the window (signoff/pending, `c_macro_lead`) |
| clock-pin slew | 150 ps at typical | pass (sign-off clocks, 24 of 24 items) |
| electrical | Liberty and SDC limits, a buffer at each port | pass, 28 of 28 items |
| clock gating | at least 95% of flops behind gates | 99.68% (8,178 of 8,204, 70 spare flops apart) |
| hold cell area | under 10%; revision B's goal under 5% | 3.27% (31,725 of 969,432 um2) |
| idle power | standard cells at most 15% of full load | 5.25% (2.492 of 47.424 mW) |
| partial-load power | at most 55% of full load | 30.96% (18.752 of 60.573 mW) |
| IR drop | 1.6% per rail at full load | 0.265% VDD, 0.248% VSS |
| current density | the technology LEF's DC limits | 19.2% of the limit at worst (Metal1) |
| antennas with the SRAMs' own metal | the kit's ratios, counting a diffusion only from the metal that joins it | database of commit 95f14a9: four SRAM clock pins of `clk_macro_8_net` at 219.60 to 220.27 against 200; flow of 499a20c: no marker, strict estimate 164.3 at worst (`make c-antenna-check`, runs/revision_c_antenna.rst) |
| scan shift, four-state, memory BIST, views | pass on the final netlist | pass (chains of 981, 981, 980, 981, 981, 980, 981, 980 and 359 flops; BIST 89.7 us with `ID` 0x485A0103; each Liberty view checked against flat timing) |
| spares | about 2% of logic cells, every cell within about 200 um | 630 cells in 70 clusters, all free |
| sign-off | `signoff run` SIGNOFF PASS | SIGNOFF PASS, 30 passed, recorded (`signoff/hilsa_zb_c.toml`) |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/hilsa_zb_c.toml --only lock,design,bench,coverage,mutants` on release 3.0's patched copy (`make c-function-check`), and revision C's synthesis and flow through placement with spares, its constraint, floorplan and spare checks and `signoff run signoff/hilsa_zb_c.toml --early` (`make c-ci-flow`). A CI trial of `.ci/run` in a clean clone with an empty HOME ended with exit status 0 in 1,561 s on this machine (commit e3df12d).

| target | what it builds |
|---|---|
| `make signoff` (`make c-signoff`) | release 3.0: revision C to GDS, its views, `signoff run signoff/hilsa_zb_c.toml` and every own check on it |
| `make c-src`, `make c-synth`, `make c-place`, `make c-route`, `make c-gds`, `make c-views`, `make c-release-views` | release 3.0's patched copy under build/c/src, its synthesis, revision C's stages under build/c by revision B's rules, its GDS and views, and their copy into views_3.0/ |
| `make c-route-checks`, `make c-own-checks` | revision C's routed database before any later stage against the stage bars; every own check on its final database (after its sign-off run), the strict antenna check included |
| `make c-antenna-check`, `make antenna-check ANTENNA_GDS=FILE`, `make antenna-check-probe` | the strict antenna check, with the SRAMs' own metal and gates, on revision C's GDS or any GDS (over 20 minutes on the block); the check on a bad and a good one-macro layout made from the kit's GDS |
| `make b-place`, `make b-cts`, `make b-route` | revision B's stages under build/b, each redone only when its inputs' content changes |
| `make b-route-checks` | on revision B's routed database before any later stage: the clock tree at three corners against the stage bars, the tail of the wire estimates, the strip crossings and `signoff run --only electrical,clocks` |
| `make b-clock` | revision B's clock stage on the repaired database: the clock-pin slew stage and three clock balance rounds |
| `make b-clock-lead` | revision B's last repair (electrical limits, hold to 0.04 ns, spare cells back to their clusters) and two macro clock lead rounds after it |
| `make b-final`, `make b-gds`, `make b-views`, `make b-release-views` | revision B's last repair, port net names, final database, GDS and hand-off views, and their copy into views_2.0/ |
| `make b-own-checks` | every own check on revision B's final database (after its sign-off run) |
| `make eco-signoff` | release 1.1: revision A's release database, the depth-test ECO, its views, sign-off run and own checks |
| `make blank-eco`, `make blank-gds`, `make blank-views`, `make blank-release-views` | release 2.1's patch on revision B's final database under build/blank, its GDS and views, and their copy into views_2.1/ |
| `make blank-backend-checks`, `make blank-own-checks` | the clock tree, gating, hold cell and TopMetal2 checks, and every own check, on the patched database |
| `make signoff-b` | revision B alone, as `make signoff` of release 2.0 |
| `make signoff-a` | release 1.0.1: revision A's GDS, sign-off run and own checks |
| `make revision-a-check`, `make stage-hashes` | revision A's floorplan and grid against the release and the digest of its later stages' inputs; every stage database against release 1.0's |
| `make revision-b-check` | the digest of every file that revision B's stages read against release 2.0's (runs/revision_b_digest.txt), which holds at the commits of releases 2.0 and 2.1 only |
| `make blank-mutant-probe` | 20 hand-written mutants of the line blank logic against the patched bench (runs/blank_mutant_probe.txt, runs/mutants.rst) |
| `make worst-paths` | the worst setup and hold path of each mode and corner from a sign-off run folder (`WORST_PATHS_RUN`, default build/signoff/hilsa_zb_b) into `WORST_PATHS_FILE` (default runs/worst_paths_2.0.txt) |
| `make bench`, `make model` | the testbench on the RTL through sign-off; the Murphi protocol models (needs rumur) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), jq and, for `make model`, rumur. No PDK file is copied into the repository. `build/` is kept out of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, tb/, tests/cases/ | the released SystemVerilog, testbench and directed cases, locked |
| eco/, eco/blank/ | the patches of release 1.1 and, on top of them, of release 2.1 to the RTL and testbench, with their cases |
| revision_c/ | the patches of release 3.0 on top of those, and the design file that names the patched copy under build/c/src |
| constraints/ | SDC by mode: func, shift, bist; constraints/blank/ holds release 2.1's func and bist files, which read the released ones |
| flow/ | the stage scripts shared by the revisions, their settings (`revision_a.tcl`, `revision_b.tcl`, `revision_c.tcl`), procedures and make fragments |
| scripts/ | the project's own checks, the wire fit, the digests of revision A's and revision B's stage inputs and the worst-path listing |
| signoff/ | the sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, plan and design review |
| runs/ | the run table, run records and layout pictures |
| views/, views_1.1/, views_2.0/, views_2.1/, views_3.0/ | the hand-off views of releases 1.0, 1.1, 2.0, 2.1 and 3.0 |

## Status

* Release 3.0 is revision C, a new all-layer layout of the corrected source (runs/revision_c_source.rst, runs/revision_c_flow.rst). The source keeps a BIST start written in the first `hclk` cycles after `rst_core_n` rises, which the core refuses, where the first source of release 3.0 dropped it; the test `bist_after_reset` fails on that source and passes on the mended one. Its layout takes rebuffer chains out after each setup repair, buffers distant gate enable drivers, and adds a clock trim stage and a third macro clock lead round after revision B's two (doc/plan.rst, section Revision C). The recorded sign-off run on its final database ended SIGNOFF PASS, 30 passed (runs/revision_c_signoff.rst), and every own check passes on it. Release 3.0 is not yet released: the clean-checkout `make signoff` and the `--release` run are still to be made.
* The first layout of release 3.0 (commit 1dd366b, the source before its last mend) and its recorded sign-off run are kept in runs/revision_c_flow.rst and runs/revision_c_signoff.rst. The layout of the mended source without the trim stage failed the sign-off clock-pin slew at typical on four pins and the own clock-tree check on the flop spread and 14 macro clock pins; its sign-off run was stopped during DRC (runs/revision_c_flow.rst).
* Revision C's final database at commit 95f14a9, which the recorded sign-off run passed, breaks the kit's antenna ratio on the four clock pins of `clk_macro_8_net` (219.60 to 220.27 against 200) when the metal and gates inside the SRAMs are counted, which neither the sign-off antenna step nor the kit's deck does. The flow now puts a diode beside every SRAM input pin and every cell input that an SRAM output drives, sizes up the data drivers that the diodes slow, puts any pin whose strict estimate stays over 190 behind a buffer, runs three more lead rounds, and checks the GDS with a stricter copy of the kit's deck (`make c-antenna-check`). The final database of that flow at commit 499a20c passes the check, with setup +0.311 ns at slow and hold +0.041 ns at fast on the flow's timer, but the port group `u_buf0.u_depth_b_gate` has leads of 0.236 to 0.355 ns against the plan's window of 0.25 to 0.35 ns. Its diode stage timed with ideal clocks, so it repaired hold where the tree did not need it; the stage now sets propagated clocks. Trials on the routed database show that the diode stage's new routes move a row's macro clock net from Metal5 to Metal3, which changes the spread of that row's leads, and neither the router's clock layers, a higher Metal3 derating nor a buffer for the middle macro kept the spread (runs/revision_c_antenna.rst). The head's flow has not been run to a final database, and no database with the diodes has had a sign-off run or any own check but the strict antenna check; views_3.0 and the layout picture are of the database of 499a20c. Release 3.0 stays unreleased.
* Revision C misses the clock-tree stage bars and the tail of the wire estimates on its routed database before its later stages, as revision B did (signoff/pending, `c_clock_tree`, `c_tail_check`), and revision B's rows `b_clock_tree` and `b_tail_check` stand for release 2.0's layout.
* The new tests of release 3.0 are zero-delay RTL simulations, which show the held-word fault only at some reset phases and the idle clock check only through an assertion (runs/revision_c_source.rst).
* Release 2.1 (commit e649522) is signed off by its clean-checkout run (runs/release_2.1.rst), and release 2.0 (commit 69b84da) by its own (runs/release_2.0.rst).
* The scan stage names the nets of the buffered scan inputs so that `write_verilog` writes a wrong netlist, and the last stage of revisions B and C renames them (runs/revision_b_clock.rst).
* The slow and fast SPEF scale the kit's single nominal extraction, so they are estimates, and the sign-off `power_mw` averages the whole bench run (runs/power_ir.rst).
* Mutant survivors are listed in runs/mutants.rst; the sign-off mutant step on release 3.0's source passed with six survivors noted (runs/revision_c_signoff.rst).
