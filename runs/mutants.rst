Mutant runs
===========

The mutant draw comes from each expression's text, so the same mutants return until the code around them changes. The first run with a passing bench (commit 5a74067, ``signoff run signoff/hilsa_zb.toml --only lock,design,bench,mutants``) caught 23 of 30 over all modules and 13 of 20 in control logic, against bars of 26 and 14.

The bench then gained exact ``BLOCKS_DROPPED`` and ``BLOCKS_WALKED`` checks on settled spans (every rewrite lands before the next span reads), near-far partial lines after each BIST, a BIST run in ``test_mode`` that must fail every macro, and bursts that keep the coarse test full. Coverage went to 757 of 757 lines and 283 of 283 branches. The run at commit 32aa732 then caught 26 of 30 over all modules and 13 of 20 in control logic.

Two more checks were then added to the BIST run. A BIST of set 1 is started with ``test_mode`` high and ``test_mode`` drops 2 us later, so the first M0 writes of every set 1 macro are held back and every set 1 macro must report a failure (``BIST_FAIL`` reads 0x3F80). This catches mutant 93, whose reads turned into writes pass the color2 macro. Then the clear after a BIST of set 1 is held back by ``test_mode``, so the line that renders in set 1 differs from the model, and two such BISTs, entered after an even and an odd number of lines, must put set 1 at the same place in the following pair of lines, because line control resets the roles at the end of a BIST. This catches mutant 107.

Three more checks followed, in the bench only, on the frozen RTL.

* The backtofront run checks the exact ``LAST_LINE_CYCLES`` of four directed lines against the slot rule in Hilsa-ZB interface, Span port. One of them sends 20 rounds of 5 walked and 5 dropped one-block spans, so that walked blocks hold the data slots and every round waits 2 cycles for a slot (258 cycles). This catches mutant 6, which makes the line take 263 cycles.
* In the BIST run, ``test_mode`` now rises during the last March element of the two BISTs with a held clear. That element only reads, so every set 1 macro fails (``BIST_FAIL`` reads 0x3F80) and the whole clear is held back. Every coarse entry of set 1 keeps March data below 0xFFFFFE, so of the two flat lines at 0xFFFFFE that follow, the one in set 1 must drop all 240 blocks and the one in set 0 must walk all 240. This catches mutant 25, which writes far into one coarse entry of set 1 while set 1 waits as the display set, so that the counts become 239 and 241.
* The reset_core run ends with two resets in test mode, where ``rst_core_n`` reaches the flops straight from the pin. Each is a pulse between two ``clk_core`` edges in the middle of a line of walked blocks at depth 0x100000, one on each phase of the walk's coarse rewrites, and a full line at 0x200000 follows. This catches mutant 26, whose coarse write enable outlives the reset and writes 0x100000 into a coarse entry of set 0 after the clear, so that the next line loses the pixels of that block.

.. list-table:: Results
   :header-rows: 1

   * - run
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - lines, branches
   * - commit 32aa732
     - 26
     - 13
     - 757 of 757, 283 of 283
   * - with the two BIST checks, frozen RTL
     - 26
     - 15
     - 757 of 757, 283 of 283
   * - with the slot, held-clear and test-mode reset checks, frozen RTL (``signoff run signoff/hilsa_zb.toml --only lock,design,bench,coverage,mutants -j 6``)
     - 29
     - 15
     - 757 of 757, 283 of 283

In that run the 12 bench runs took 7.8 s of RTL simulation together, and mutant 10 was proved equivalent, so mutant 31 was drawn in its place and caught. Counted as a survivor instead, mutant 10 leaves 28 of 30.

The survivors of the last run and the reason that no test at the ports sees them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports sees it
   * - 10
     - bit 0 of the low end-depth product in setup stuck at 0
     - it is equivalent but its proof can miss the tool's minute. The other two terms of the end depth have their low bits at 0, so bit 0 of the product reaches only bit 0 of the sum and carries nowhere, and the nearest depth keeps bits 31 to 8 only
   * - 23, 95, 106
     - a clock gate enable held open
     - power only. The extra edges load the port or readout flops with the idle values they already hold, and the capture flops reload unchanged macro outputs
   * - 96
     - a stray clear-done pulse outside a clear
     - it can occur only on word 479 of a send, after the clear has ended, and line control ignores it
   * - 98, 103
     - a lost reset in the block generator or the fine walk
     - the flop's next value comes only from reset flops, and the gates are open in reset. The resets in test mode have no edge in reset, but the eol token stands in the block generator for a few cycles at most, which they do not meet, and a phantom second word of the walk after the reset falls into the clear, when the line buffers take no writes from the walk

The power-only survivors are covered by the idle clock assertion in the RTL, which the mutant runs leave out because they run without assertions.

A weakness seen while replaying the mutants by hand: with all-ones or random start states and the RTL assertions compiled in, the BIST enable assertion in ``hilsa_line_buffer.sv`` fired at 4 ns, while the core reset was still being synchronized, because its guard was the synchronized reset, whose flop starts at 1. The sign-off runs on RTL start from zeros and the netlist runs carry no assertions, so none of them saw it. The assertion now waits for the first reset, and so does the one-hot check of the forwarding select in ``hilsa_fine_walk.sv``, which fired at the same edge once the first had been guarded (the simulator stops at the first failed assertion, so the hand replay never reached it). ``make random-start``, one of the own checks of ``make signoff``, runs the ``reset_core`` and ``bist`` tests of the bench with the assertions compiled in from an all-ones start and from three random starts. On the released RTL four of its eight runs failed at 4 ns, and with both guards all eight pass. Synthesis ignores assertions, and its input after reading the RTL is byte for byte the one of the released RTL, so the netlist and every database are unchanged (runs/release_1.0.1.rst).

Mutant 10 (``u_setup.stage_end_low_q[0]`` stuck at 0) is replaced as proved equivalent only when its proof ends within the tool's minute. On a loaded machine it does not. Before the three checks above this put the all-module score at 25 of 30, one under the bar, as in the sign-off run on the routed layout, in a clean-clone CI trial that ran beside it, and in a run of the same command on the old bench beside place-and-route jobs (``--out build/signoff/mut_base``). With the three checks the bar holds whether the proof ends or not.

Release 1.1
-----------

The ECO's configuration draws its mutants from the patched copy of the RTL, and the lines that the patch adds move the draw. In the ECO's sign-off run (runs/release_1.1.rst) 29 of 30 were caught over all modules, two more proved equivalent, and 15 of 20 in control logic, one more proved equivalent. The survivors are the released survivors under new numbers, and none lies in the logic of the depth rule. No test was added for them in this release.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - released survivor of the same kind
   * - 23
     - ``color_men_d | color_men_q`` stuck at 1 in the line buffer's color clock gate enable
     - 23, 95, 106 (a clock gate enable held open, power only)
   * - 96
     - the readout clock gate enable stuck at 1
     - as above
   * - 107
     - ``clear_done`` inverted in the readout clock gate enable, which then holds the gate open in every cycle but the one after a clear
     - as above
   * - 97
     - ``clear_issue`` stuck at 1 in ``clear_last_q``, a stray clear-done pulse on word 479 of a send
     - 96
   * - 99
     - ``u_block_gen.token_q`` never reset
     - 98
   * - 104
     - ``u_fine_walk.second_q`` never reset
     - 103

Release 2.1
-----------

The line blank configuration draws its mutants from the patched copy of the RTL. In its recorded sign-off run (runs/blank_signoff.rst) 29 of 30 were caught over all modules and 15 of 20 in control logic; every survivor is one of the released survivors above under a new number, and none lies in the logic that the line blank patch adds.

Since the draw need not fall on the few lines that the patch adds, those lines were also given 20 hand-written mutants, one line each: the ``CTRL`` bit's reset, write, read-back and output, the held bit of the configuration crossing, the core's copy, readout's line copy and the lane select. ``make blank-mutant-probe`` (scripts/blank_mutants/probe.py) builds the patched bench with Verilator on each mutated copy and runs its twelve runs; a mutant is caught when a run fails, crashes or hangs, and the unmutated copy must pass every run first. Its run at commit e649522 on the workspace's patched copy (1,385 s, two mutants at a time on two threads each) caught 18 of 20; its report is runs/blank_mutant_probe.txt. The probe was seen to fail twice on a bad input: on the released RTL, where the unmutated copy fails every run (``ID`` and the blank tests), and on a copy where one mutant's line had an extra space, so that its text was not found.

Two mutants survived, both of the core's copy of ``blank`` in the crossing (``cfg_blank_q``):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
   * - cdc_core_no_reset
     - ``cfg_blank_q`` loses its reset
     - ``cfg_blank_q`` loads at the same gated edge as ``cfg_valid_q``, and both reset together. A line is sent only after a swap, a swap only after a rendered line has ended, and a span is accepted only while ``cfg_valid`` is 1 (``span_accept_enable`` in line control). So after power-up and after each core reset, the first line that readout sends follows a configuration load, which writes ``cfg_blank_q``, and its reset value reaches no port. Found by reading the RTL; not proved.
   * - cdc_core_reset_1
     - ``cfg_blank_q`` resets to 1
     - as above

The bench may not reach inside the design (the sign-off's rules for a bench), so no test can be added that sees these two through the ports. They stay listed here as survivors.
