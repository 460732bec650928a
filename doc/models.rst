Protocol models
===============

Two Murphi models check the protocol at the heart of the block before the line control and fine walk RTL is written. ``model/line_roles.m`` holds the messages between line control, render, readout and BIST for the two line buffer sets. ``model/fine_walk.m`` steps the coarse test and the fine walk edge by edge with the forwarding window, the coarse rewrite and the end-of-line token. Both are checked with rumur, and ``make model`` builds and runs them in ``build/model/``. The target installs the Debian package ``rumur`` when it is missing, compiles the generated C with ``gcc -O2 -mcx16`` and runs every verifier on 4 threads. Each model runs at the smallest size at which requests collide, and idle fields are undefined so that states which differ only in dead data are merged.

``make model`` also runs variants that must fail, each with its own message. One of them is the idle rule of the first architecture draft, and the others remove one rule of the specification each, which shows that the checks catch the fault the rule exists for. A variant that passes, or fails with another message, fails the target.

Line roles model
----------------

Line control, render, readout, BIST and the AHB side are separate processes. Every pulse between them is a message on its own one-deep channel: ``go`` and ``show`` from line control to render and readout, ``line_ended``, ``line_sent`` and ``bist_done`` back to line control, and the BIST start with its accept or refuse reply across the crossing. A message that the receiving state does not expect stops the run with an error. Levels that a unit reads directly (run state, line control phase, busy terms) are read as shared state. The environment offers spans of three lines, one or two spans each, into a queue of two, writes ``CTRL.run``, starts BIST and pulses ``rst_core_n`` at any point.

Each set carries a record of what it holds (clean, written, rendered, sent, stale after reset, tested after BIST) and the line in it. A list of rendered lines that have not been sent records the render order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - Render writes a set only while it is the render set, readout reads and clears a set only while it is the display set, and BIST touches a set only while render and readout are inactive on it. The clear after reset and after BIST touches a set only while no other unit uses it.
   * - data
     - Render writes only into a clean set or into its own line. Readout sends only a rendered line and clears only a sent one. BIST and the clears never destroy a written or rendered line. A line is sent once, because sending marks it as sent.
   * - order
     - Lines leave in render order. Every swap moves exactly one rendered line to the display role, and every line out is the oldest rendered line. No span waits in the queue through BIST.
   * - messages
     - Every message is expected by its receiver, and no channel holds two messages.
   * - deadlock
     - Every terminal state is settled: every rendered line is out, the queue is empty, nothing is in flight, and any span still offered is held back by a stop. A rule that is enabled only in that state lets the verifier flag every other terminal state.

Cover points show that the run reaches the cases that need care. All must be hit, because the verifier counts a cover that is never hit as an error.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Cover point
     - Hits
   * - BIST start during the clear after reset
     - 198
   * - BIST start with readout streaming
     - 1,459
   * - BIST start with readout stalled mid-line
     - 1,459
   * - BIST start with spans queued
     - 6,795
   * - BIST start with a line unsent and the next line queued
     - 594
   * - BIST accepted
     - 125
   * - line sent while stopped
     - 2,817

Decisions in the line roles model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following choices were made where the specification leaves the detail to the implementation:

* Render takes no span while line control is clearing or BIST runs, and starts a new line only after ``go`` for its set.
* With ``CTRL.run`` at 0 the span port takes the rest of the line it is in, and render still renders every queued span, so a stop ends with the last line sent.
* A BIST start cut off by ``rst_core_n`` is dropped and the AHB side stops waiting, because the resend after reset carries the start at 0.
* After ``rst_core_n`` the span source starts a fresh line, because the queue content is lost and a line that starts with a span other than its first is flagged.
* A line on ``pix_*`` is two words. Readout clears the set in one step after the last word, which is where the clear behind the read ends.
* BIST tests set 0 and then set 1. The set mask and the guard cycles around ``BIST_EN`` are not modelled.
* The environment has 1 reset, 2 BIST starts and 4 writes of ``CTRL.run``. The number of writes is even so that a final stop is reachable, and the limits let every run end, which the deadlock check needs.

Fine walk model
---------------

The model steps one ``clk_core`` edge at a time through the block generator, the coarse test with its survivor FIFO, the fine walk read port, the lanes and the write stage. All registers are updated from the values before the edge. The macros return the data held before the edge, and a read that meets a write of the same word or entry at the same edge returns undefined data, so the verifier stops on any use of it. The pipeline timing follows the specification, section Units and pipeline.

==============================  ==========================================================
Step                            Edge (word 0 of a block read at e)
==============================  ==========================================================
coarse read sampled             when the block leaves the block generator (c)
coarse data captured            c + 1
survivor pushed to the FIFO     c + 2, after the compare
word 0 and word 1 read          e and e + 1
compare and forwarding select   e + 2 to e + 3 for word 0
depth and color write           e + 5 (word 0) and e + 6 (word 1), passing lanes only
coarse rewrite                  e + 7, the largest of the four resulting depths
end-of-line token               takes one read slot, the line ends at the e + 5 of that slot
==============================  ==========================================================

A lane keeps the words read at the five edges before its compare, in flight or landed, and takes the newest result of the same word instead of the macro data. The block generator issues a block only when the survivor FIFO has a free entry for every block in the coarse test, so the coarse stages never stall. A sequential reference applies every span in arrival order with the strict-less rule when it arrives, and records for every block whether the span would change one of its pixels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - data
     - When the line ends, every stored depth and the span that owns every pixel (its color) equal the reference.
   * - coarse
     - In every state, each coarse entry is at least the largest stored depth of its block, and no rewrite makes an entry larger.
   * - drop
     - A block that the reference would change is never dropped.
   * - order
     - Depth writes land in arrival order (span, then word), and each coarse rewrite follows the first word of its own block.
   * - line end
     - The line ends once, with nothing left ahead of the token and no write landing after it.
   * - deadlock
     - After the line ends the model starts the next line from the reset state. A state before the line end whose only successor is itself is reported as a deadlock.

Scaled-down sizes
~~~~~~~~~~~~~~~~~

The model has two blocks of two words. Depth has four values, 3 is far, and every span has one constant depth from 0 to 2, so the depth gradient and the color values are left out. Colors are recorded as the span that wrote the pixel, which keeps ties between equal depths visible. The span queue and the two setup stages are left out, since they only delay a span, and a span enters the block generator whenever it is free, after any number of idle cycles. The survivor FIFO holds two blocks.

The full scaled size, with two pixels a word and three spans, did not finish in five minutes. It is therefore run as two models:

* ``fine_walk``: two pixels a word and two spans, with spans that start and end on any pixel, so that partly covered words are checked.
* ``fine_walk_three_spans``: one pixel a word and three spans, so that three spans can meet on one word and a hidden or empty ``eol`` span can follow two others.

Decisions in the fine walk model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The specification places the coarse rewrite after the block's depth writes, and the model lands it one edge after the second word's write (e + 7). A token right behind the block leaves the write stage at the same edge, so line end and the last coarse rewrite coincide.
* The token takes one slot of the read port and enables no macro.
* Depth and color are written with the lane mask of the passing pixels, so a lane that loses the compare is never written.
* The coarse compare uses the captured entry of the edge at which the block left the block generator, and an entry that is rewritten while the block waits is not read again.

The less-or-equal rule of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are not changed for release 1.1. Its rule (:doc:`interface`, Depth test rule) changes the lane compare, the drop decision and the reference, but none of the edges above: reads, the forwarding window, writes, the coarse rewrite and the token move exactly as before, and the choice between macro data and an in-flight result does not depend on the compare. The order, line end and deadlock properties are about that movement alone. The data, coarse and drop properties hold under the new rule for the same reasons as under the old one, because a write still stores a depth no larger than the one it replaces and a block is still dropped only when no pixel of it could be written. Ties between equal depths are already present at the scaled sizes, with the owning span recorded, so a stale forward at equal depth under the strict-less rule is caught there as a wrong owner. The line roles model carries no depths. The rule itself is checked by the testbench against the Python reference model, under both values of ``depth_leq``.

Runs
----

The table shows the runs of ``make model`` on 4 threads. Time is the verifier's own figure and excludes rumur and the C compile, which take about 10 seconds in all.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 8 24

   * - Run
     - Change from the model file
     - States
     - Time
     - Result
   * - ``line_roles``
     - none
     - 50,347
     - < 1 s
     - no error
   * - ``fine_walk``
     - none
     - 923,330
     - 11 s
     - no error
   * - ``fine_walk_three_spans``
     - one pixel a word, three spans
     - 5,455,952
     - 30 s
     - no error
   * - ``line_roles_idle_as_written``
     - idle rule of the first architecture draft
     - 14,388
     - < 1 s
     - fails, see Findings
   * - ``line_roles_swap_while_running``
     - swap waits for run
     - 4,647
     - < 1 s
     - deadlock
   * - ``fine_walk_window_four``
     - forwarding window e+1 to e+4
     - 9,389
     - < 1 s
     - undefined depth data used at the compare
   * - ``fine_walk_collision_compared``
     - coarse collision compared instead of passed
     - 22,466
     - 1 s
     - undefined coarse entry compared
   * - ``fine_walk_token_dropped``
     - coarse test drops the token
     - 5,644
     - < 1 s
     - deadlock

State counts of the failing runs vary from run to run, because the threads reach the first error in different orders.

Two other runs decided the present form. The full scaled size (two pixels a word, three spans) was stopped by hand after 240 seconds with 31.5 million states explored and 5.5 million still queued. The three-span run with one pixel a word was first checked with a rumur liveness property (the line end is reachable from every state), with the coarse rewrite then at e + 6. It passed, but took 186 seconds, 157 of them for the liveness proof, so the liveness property was replaced by the deadlock check above. That check does not catch a loop of several states that never ends the line. The liveness run found no such loop.

Findings
--------

Idle rule
~~~~~~~~~

The first architecture draft defines idle as the clear done, render drained after its end-of-line token and readout at a line boundary. With that rule the model fails in four ways, all found in the same run (``--max-errors 1000``):

.. code-block:: text

   Assertion failed: BIST overwrites a rendered line that was not sent
   invariant "no span waits through BIST" failed
   line control got a render message it does not expect
   line control got a readout message it does not expect

In the shortest line loss, software sets run and then writes run 0 and a BIST start. The port takes line 0's only span while the core still runs, render takes it and its token passes the write stage. Render is now drained and readout is at a line boundary, so line control accepts the BIST start before the swap. BIST overwrites line 0, which is never sent, and the ``line_ended`` pulse reaches line control while BIST runs. In the shortest queue case, the port takes the first span of line 0 before the stop reaches the core, and line control accepts the start with that span in the queue and the port inside a line. The same loss happens with line 10 rendered and waiting for the swap while line 11 is queued.

The fix is the idle rule of the Hilsa-ZB specification, section Run and stop. The core is idle only when no span is in the queue or the render pipeline, the last accepted span was an ``eol`` span, the render set holds no unsent line, readout is at a line boundary with nothing unsent, and no clear is in progress. The ``line_roles`` run uses this rule and passes. A swap that is pending must count as an unsent line, and a ``show`` or ``line_ended`` pulse still in flight must count as busy.

Other results
~~~~~~~~~~~~~

The specification's rules for the fine walk hold at the scaled sizes. Each of them is needed:

* With a forwarding window of four words, a read at e + 5 meets the write of the same word and uses the macro data. The shortest case is two spans of equal depth on pixel 0 that enter the block generator five edges apart.
* A coarse read that meets the rewrite of its entry must be passed as a survivor, or it compares undefined data. The shortest case is two spans on pixel 0 that enter the block generator ten edges apart.
* A token that the coarse test can drop leaves the line without an end. The shortest case is one span followed by an ``eol`` span that covers no pixel.

A stop must still swap and send the last rendered line. With a swap that waits for run, a stop leaves the last line in the render set for good.

Directed cases
--------------

The span lists below are in ``tests/cases/``, one 192-bit span word a line. Each file is a set of lines with their tags, and the expected pixel words come from the reference model. The fine walk cases depend on the distance between two reads of one word, so the testbench must also run each one with 0 to 8 idle cycles on ``span_valid`` before the last span of every line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Content
   * - ``model_forward_window``
     - lines 10 to 12, a far span on word 0, 0 to 2 filler blocks, a nearer span on word 0
   * - ``model_coarse_same_edge``
     - lines 20 to 23, block 0 filled, 0 to 3 filler blocks, a nearer span that must survive and win, and a farther ``eol`` span that must stay hidden
   * - ``model_eol_token``
     - line 30 with a hidden ``eol`` span, line 31 with an empty ``eol`` span, line 32 with an empty ``eol`` span alone
   * - ``model_roles_lines``
     - line 10 with one span and line 11 with two, for the register cases below

The line role cases need register actions and are run with ``model_roles_lines``. Every case ends with every rendered line on ``pix_*`` exactly once, in order, with no line before the first rendered one.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Steps
     - Outcome
   * - start during the clear
     - Release ``rst_core_n`` at its minimum length and write a BIST start at the first ``hclk`` edge after the configuration has been sent again.
     - refused, no macro access in BIST mode, then line 10 renders normally
   * - start while streaming
     - Run line 10 with ``pix_ready`` high, write run 0, and start BIST while line 10 is on ``pix_*``.
     - refused, line 10 complete
   * - start stalled mid-line
     - As above, with ``pix_ready`` low after the first 100 words of line 10, start BIST, then raise ``pix_ready``.
     - refused, line 10 complete, no word repeated
   * - start with a line unsent and the next line queued
     - With run 1 and ``pix_ready`` low, send line 10 and the first span of line 11, write run 0, then start BIST.
     - refused. The port then takes the ``eol`` span of line 11, both lines come out when ``pix_ready`` rises, and a second start is accepted.
   * - stop sends the last line
     - With run 1 send line 10, write run 0 before its swap, keep ``pix_ready`` high.
     - line 10 on ``pix_*``, after which a BIST start is accepted
   * - after BIST
     - Run BIST on both sets, then write run 1 and send line 11.
     - the first line after BIST is line 11, with no background line before it
   * - reset at any point
     - Pulse ``rst_core_n`` at a random cycle of the stop case, then send line 11.
     - the first line on ``pix_*`` after reset is line 11
