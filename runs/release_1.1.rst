Release 1.1
===========

Release 1.1 adds the less-or-equal depth test (doc/interface.rst, Depth test rule) as a functional ECO on the routed database of release 1.0.1. The RTL and testbench patches under eco/ are applied to a copy, the copy is synthesized with the released script as the reference of the equivalence, and ``make depth-eco`` writes the layout patch (runs/backend_depth_eco.rst). The ECO has its own sign-off configuration, signoff/hilsa_zb_eco.toml, which includes the same locked limits.

ECO sign-off run
----------------

``signoff run signoff/hilsa_zb_eco.toml -D eco=<folder> -j 8 --record`` on the ECO database of the stage's third version, built by hand in a folder of its own with the committed stage script, ended **SIGNOFF PASS** with 31 checks passed (levels, faults and record not applicable) in 42 min. It wrote the 19 figures of ``hilsa_zb_eco`` into runs/signoff.csv. The same database, copied under build/eco/backend/, gave the committed views under views_1.1/ and passed every own check (``make eco-own-checks``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 100 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  lvs          12 of 12 items passed, 667 s
   PASS  drc          3 of 3 items passed, 2378 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hilsa_zb_eco: 31 passed; not applicable: levels, faults, record

Two earlier runs on the stage's second version were stopped. Its routing, parasitics and LVS steps failed on 32 nets of the patch that had no wire, which the stage now prevents and tests for (runs/backend_depth_eco.rst).

Records
-------

runs/signoff.csv keys every figure by the configuration's name, so release 1.0's 19 rows (``hilsa_zb``) and the ECO's (``hilsa_zb_eco``) stand side by side, and each configuration's record check compares only its own rows. The ECO's recording run added its rows and left every ``hilsa_zb`` row as it was (``git diff runs/signoff.csv`` shows 19 added lines and no other change).
