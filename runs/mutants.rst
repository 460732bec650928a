Mutant runs
===========

The mutant draw comes from each expression's text, so the same mutants return until the code around them changes. The first run with a passing bench (commit 5a74067, ``signoff run signoff/hilsa_zb.toml --only lock,design,bench,mutants``) caught 23 of 30 over all modules and 13 of 20 in control logic, against bars of 26 and 14.

The bench then gained exact ``BLOCKS_DROPPED`` and ``BLOCKS_WALKED`` checks on settled spans (every rewrite lands before the next span reads), near-far partial lines after each BIST, a BIST run in ``test_mode`` that must fail every macro, and bursts that keep the coarse test full. Coverage went to 757 of 757 lines and 283 of 283 branches. The run at commit 32aa732 then caught 26 of 30 over all modules and 13 of 20 in control logic.

Two more checks were then added to the BIST run. A BIST of set 1 is started with ``test_mode`` high and ``test_mode`` drops 2 us later, so the first M0 writes of every set 1 macro are held back and every set 1 macro must report a failure (``BIST_FAIL`` reads 0x3F80). This catches mutant 93, whose reads turned into writes pass the color2 macro. Then the clear after a BIST of set 1 is held back by ``test_mode``, so the line that renders in set 1 differs from the model, and two such BISTs, entered after an even and an odd number of lines, must put set 1 at the same place in the following pair of lines, because line control resets the roles at the end of a BIST. This catches mutant 107.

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

The survivors of the last run and the reason that no test at the ports sees them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports sees it
   * - 6
     - order-ring head bit 3 of the coarse test stuck at 0
     - the ring never holds more than eight blocks with eight data slots, so only the occupancy count and a few stall cycles change (1,452 instead of 1,448 render cycles)
   * - 23, 95, 106
     - a clock gate enable held open
     - power only
   * - 25
     - extra far writes into the display set's coarse entries
     - those entries are not read before the clear writes far to them
   * - 26, 98, 103
     - a lost reset
     - the next value comes only from reset flops, and gates are open in reset
   * - 96
     - a stray clear-done pulse outside a clear
     - it can occur only on word 479 of a send, after the clear has ended, and line control ignores it

The power-only survivors are covered by the idle clock assertion in the RTL, which the mutant runs leave out because they run without assertions.

A weakness seen while replaying the mutants by hand: with all-ones or random start states and the RTL assertions compiled in, the BIST enable assertion in ``hilsa_line_buffer.sv`` (line 611) fires at 4 ns, while the core reset is still being synchronized, because its guard is the synchronized reset, whose flop starts at 1. The sign-off runs on RTL start from zeros and the netlist runs carry no assertions, so none of them sees it. The assertion needs a guard that waits for the first reset. It is not changed in this run, since the RTL is frozen and the netlist does not depend on it.

Mutant 10 (``u_setup.stage_end_low_q[0]`` stuck at 0) is replaced as proved equivalent only when its proof ends within the tool's minute. On a loaded machine it does not, and the all-module score falls to 25 of 30, one under the bar: this happened in the sign-off run on the routed layout and in a clean-clone CI trial that ran beside it. On an idle machine the proof ends and the score is 26 of 30. No test at the ports catches the remaining all-module survivors (6, 23, 25, 26), for the reasons in the table above.
