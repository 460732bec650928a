Release 3.0 source: resets and the end of BIST
==============================================

Four faults of release 2.1's RTL (the released RTL with the patches of ``eco/`` and ``eco/blank/``) broke rules of the interface manual (Resets, STATUS, Span port, Pixel port) and of the plan (Resets, BIST, Roles, swap and clear). Each is mended in ``revision_c/rtl.patch`` and has a test in ``revision_c/tb.patch`` that fails on release 2.1's RTL and passes on the mended RTL. The runs below used the sign-off's Verilator command line on a copy of the source, from the project root with ``+verilator+seed+1 +period_ns=8.7``, and then ``signoff run signoff/hilsa_zb_c.toml --only design,bench`` on the mended copy.

Held crossing words changed in reset
------------------------------------

``u_config_hold_gate`` (``hclk``) and ``u_snapshot_gate`` (``clk_core``) load ``cfg_data_q`` and ``snap_data_q``. ``hilsa_clock_gate`` held every gate open in reset, and both load enables are true in reset because the request and acknowledge flops reset to 0, so each word was reloaded at every edge of its own clock while its own reset was asserted. A request that the other side had caught before the reset then loaded a word that was changing. In zero-delay simulation the other side took the reset values early: with ``rst_core_n`` low, ``LINES``, ``SPANS`` and ``STATUS`` read 0, 0 and 0x80 about 0.17 us into the reset, and after a ``BACKGROUND`` write cut by ``hresetn`` the core lost ``run`` while the AHB reset was still low.

``hilsa_clock_gate`` takes a parameter ``OPEN_IN_RESET``. The two held-word gates set it to 0, so their enable is the load enable qualified by their own reset being released, and they stay shut in reset. Every other gate stays open in reset as before.

BIST start cut off by ``rst_core_n``
------------------------------------

The core reset cleared ``cfg_ack_q`` and the request synchronizer but not the ``hclk`` side's ``cfg_req_q``, so a request that was high when the core reset fell, or launched during it, was loaded once the reset ended, start bit included, and the core refused the start during its clear (``STATUS`` 0x88, then 0xA2, ending at 0x26). The pending flag ``start_sent_q`` cleared only on a snapshot carrying ``start_tag_q``, which the core's reset tag did not match, so ``bist_busy`` read 1 with ``clearing`` until the resent configuration's tag came back.

The core's acknowledge and request synchronizer now come out of ``rst_core_n`` high, so a request raised before or during the reset is acknowledged once it drops and is never loaded. The ``hclk`` side sees the core reset through a synchronizer of its own (``u_core_up_sync``, from ``u_reset_sync.stage2_q``, listed with the crossings in ``constraints/hilsa_zb_crossings.sdc`` and ``signoff/hilsa_zb_c.toml``), and while it is seen it clears ``start_waiting_q``, ``start_sent_q`` and ``start_tag_q``. The configuration is sent again as before, when the first snapshot after the reset reports configured at 0.

``span_ready`` open for one cycle after BIST
--------------------------------------------

``hilsa_bist`` drops ``bist_running`` at the edge at which ``finished_q`` rises, and line control sets ``clearing`` on ``bist_finished`` one edge later. For that cycle ``span_accept_enable``, ``render_active`` and ``line_start_ok`` were all true, and the span queue's registered ready rose for one cycle about 10,254 cycles after the start. Line control now treats ``bist_running | bist_finished`` as BIST in all three terms.

Idle clock check against a long receiver stall
----------------------------------------------

The check in ``hilsa_zb`` asserts that every core gate is closed after 4,095 cycles without ``span_valid``, ``pix_ready``, a configuration load or BIST. With ``pix_ready`` held low and a line waiting at setup for the swap, setup keeps its gate open (its enable is ``span_valid | busy``, and ``busy`` includes the held input), and the check stopped a legal run 4,096 cycles after the span was accepted. The check now leaves setup's gate out while setup holds the first span of a waiting line (``line_waiting``). The gate logic is unchanged. The other assertions of the RTL (span queue full and empty, setup stage, coarse-test walk and slots, fine-walk forwarding select, line-buffer BIST enable, line control, readout skid) check a single cycle's state and assume no bound on a receiver or a source.

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - release 2.1's RTL
     - mended RTL
   * - ``+test=reset_core +then=snapshot_hold``
     - ``rst_core_n`` held 5 us at 8 phases after two lines and a rest, ``LINES``, ``SPANS``, ``STATUS`` read back to back
     - fail at phases 3 and 7: "register 018 reads 00000000 50 ns after rst_core_n fell, expected the held 00000002"
     - pass
   * - ``+test=reset_ahb +then=config_hold``
     - ``hresetn`` 23 to 38 ns after a ``BACKGROUND`` write in 6 steps, a line offered during the reset
     - fail at 26, 32, 35 and 38 ns: "the span offered 300 ns into hresetn was not taken in 1735 ns"
     - pass
   * - ``+test=bist +then=bist_cut_off``
     - ``rst_core_n`` 0.5 to 100 ns after ``BIST_CTRL`` = 7 in 11 steps, and 52, 68 and 84 ns after a start written in the clear after power-up, ``STATUS`` read every 60 ns
     - fail at 9 of 11 steps and in the clear: ``STATUS`` 0x88 where 0x80 is expected, or 0xA2
     - pass
   * - ``+test=hazard +then=bist_span_port``
     - ``BIST_CTRL`` = 7, ``CTRL`` = 1 after 2 us, a span held on the port, ``span_ready`` sampled at every edge
     - fail: "span_ready rose 10254 cycles after the BIST start" and "was low again 1 cycles later"
     - pass
   * - ``+test=random +seed=1 +then=receiver_stall``
     - ``pix_ready`` low, three lines (line 2 of 1, 2 and 5 spans, and split), a 6,000-cycle stall
     - fail: "Assertion failed in hilsa_zb_tb.dut" at ``hilsa_zb.sv`` line 817, 4,096 cycles into the stall
     - pass, ``LAST_LINE_CYCLES`` 58

Every run also checks ``ID`` = 0x485A0103, so on release 2.1's RTL the runs without a new test fail on ``ID`` alone. On the mended copy the sign-off bench check passed 16 of 16 items, with the workload's figures unchanged (1,448 cycles a line, readout 480 cycles).

BIST start written just after ``rst_core_n`` rises
---------------------------------------------------

The first mend above cleared ``start_waiting_q`` at every ``hclk`` edge at which ``core_up`` read 0. ``core_up`` is the two-flop ``hclk`` synchronizer of the core's reset, which ``hilsa_reset_sync`` releases at the second ``clk_core`` edge after ``rst_core_n`` rises, so it reads 0 for up to two more ``hclk`` edges after that. A start whose write ended in that window was cleared at the edge of its own write: it was neither run nor refused, and ``STATUS`` never showed it. The interface manual (Resets) judges such a start like any other, and the core is clearing both sets then, so it must be refused.

``hilsa_cdc`` now keeps a flop ``core_up_q`` behind ``core_up``, and ``start_waiting_q`` is cleared only at the edge at which ``core_up`` falls (``core_up_q && !core_up``), besides its launch. A start that is waiting or in flight when the reset reaches the ``hclk`` side is lost as before, and ``start_sent_q`` and ``start_tag_q`` keep their ``core_up`` term. A start written after that edge, while ``rst_core_n`` is low or after it rises, waits until the core's acknowledge falls after the reset, and the core refuses it. The acknowledge falls at least three ``clk_core`` cycles after the core's reset is released, through the same kind of synchronizer, so the launch never comes before ``core_up`` has risen. The interface manual (Resets) and the plan (Resets) state the new rule.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - RTL before this mend
     - mended RTL
   * - ``+test=bist +then=bist_cut_off,bist_after_reset``
     - from stopped and idle (``STATUS`` 0x06), ``rst_core_n`` held 4 cycles and released at 16 phases of both clocks, ``BIST_CTRL`` = 7 handed to the AHB master at the release or 0.9 ns after it (data phase at the second or third ``hclk`` edge); then 4 starts written 250 to 285 ns into a 1 us core reset; ``STATUS`` read until at rest
     - fail, 20 of 20 steps: "STATUS reads 00000006 right after the start, data phase at hclk edge 3, expected busy (0e, 88 or 8a)"
     - pass, ``STATUS`` 0x0E right after each write, then 0x88, 0x8A, 0xA2 and 0x26 at rest

``+then`` now takes a list of tests separated by commas, since the sign-off allows 12 bench runs and ``backtofront`` and ``workload`` take none. On the mended copy the sign-off bench check passed 16 of 16 items (``signoff run signoff/hilsa_zb_c.toml --only lock,design,bench``), with the workload's figures unchanged. The read right after a write at the release always showed the held snapshot with the pending start (0x0E), so the test also accepts 0x88 and 0x8A there but never sees them, and it tries the write in the reset only 250 ns or more after the fall, not near the edge at which the reset reaches the ``hclk`` side.

Not shown
---------

* The tests are zero-delay RTL simulations. They see the early capture of reset values only at some phases (3 of 8 core reset phases, 4 of 6 AHB reset delays) and cannot show a capture edge meeting a word that changes, so a change that only moved the simulated capture would also pass them.
* ``receiver_stall`` sees the fault only through the assertion, so it passes on a netlist, where assertions are off.
* ``bist_span_port`` bounds the opening by the plan's minimum BIST length counted from the write, not by the end of the clear.
* Two released tests leave a process running after they return (the ``LINES`` monitor of ``backtofront`` and the ``BACKGROUND`` writer of ``random``), because Verilator gives each ``join_none`` block its own copy of the flag that stops it. A test that resets the core after ``backtofront`` fails on it, so ``backtofront`` runs alone, and the writer keeps changing ``BACKGROUND`` during ``receiver_stall``, which still passes. The released tests are locked and were left as they are.
* With random register start values (``+verilator+rand+reset+2 +verilator+seed+5``) every run, the released bench's included, stops at 4 ns on the assertion at ``hilsa_coarse_test.sv`` line 254 while reset is asserted. Seeds 4 and all ones pass. The sign-off runs use zero start values.
