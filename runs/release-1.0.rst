release-1.0: the release run
============================

Release 1.0 was judged by the sign-off command with ``--release``, which runs every check and
allows nothing of its own to be open. It ran at commit c90a9db on the build folder of run
``final-12``, whose layout is that of commit 4aabf9e. Between the two commits only documents, run
records and ``signoff/pending`` changed, and the pending list then held one row under a key of the
project's own (``timing-model``), which the command does not judge. The record check compared the
run's figures with ``signoff.csv`` as committed from ``final-12``.

The run ended in **SIGNOFF PASS** after 5,255 s at 8 jobs: 29 checks passed, the record among them
(25 of 25 figures within 2%), and frozen, antenna, rebuilt, levels and faults had nothing to judge.
The verdict lines are in ``excerpts/release-1.0-signoff.txt``:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1858 s
   PASS  exceptions   3 of 3 items passed, 5247 s
   PASS  constrained  40 of 40 items passed, 5250 s
   PASS  clocks       43 of 43 items passed, 5250 s
   PASS  sdc          49 of 49 items passed, 5255 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commits after c90a9db that the tag ``v1.0`` also holds change documents, a message of the
hand-off SDC check and the specification's derivation of the hold margins, and no input of the
build or of the sign-off run.

``make handoff`` built the views from the same layout. They passed the abstract and pin order
checks, and the timing model check failed on ``uop_data[0]`` setup, as the README's Open section
says. A fresh clone of commit c90a9db passed CI (9 of 9 steps) with an empty home folder.
