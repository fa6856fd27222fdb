=====================================================
Mutants run 1: the verdict on mutant 100
=====================================================

The release run of commit 55169ab (``make signoff --release`` on a clean
clone) caught 20 of 20 control-logic mutants at ``tda`` and 19 of 20 at
``tda_eco1``, with mutant 100 the survivor. Release run 1 had given 19 of 20
at ``tda`` and 20 of 20 at ``tda_eco1``, on the same RTL, bench and draw. Five
runs of ``signoff run CONFIG --only mutants -j 4`` were made one at a time on
the sources of commit 55169ab, two at ``tda``, two at ``tda_eco1`` and one at
``tda_eco2``, and the proofs of mutant 100 were repeated outside sign-off on
the inputs that these runs wrote.

1. Cause
========

Every run drew the same mutants. Mutant 100 changes no output (specification,
section 14.5), so every bench run with it passes, and neither a bench
failure nor a bench time-out is involved. Sign-off then tries to prove it
equivalent with two proofs in ``mutants/proofs``, each under a limit of CPU
time: a property-directed reachability proof (``spread100``, 17 s) and
a sequential equivalence proof of the whole design (``proof100``, 20 s). A
mutant that either proof settles is replaced by the next one drawn, here 114,
which ``test=queue_fill`` or ``test=stalls`` catches. One whose proofs are cut
off counts as a survivor.

At ``tda`` and ``tda_eco1`` the first proof was cut off in every run read,
and the second needs about 20 s of CPU time, which varies by up to a quarter
between repeats on identical inputs. The verdict therefore falls either way
from run to run. The two ``tda`` runs below, made within twenty minutes on
identical inputs (their ``proof.aig`` files differ only in the date that they
carry), ended as follows.

.. code-block:: text

   tda_1   proof100: Networks are equivalent.  Time =     3.25 sec
           PASS  mutants      2 of 2 items passed, 322 s
   tda_2   proof100: Reached limit on the number of timeframes (8).
           PASS  mutants      2 of 2 items passed, 326 s
           note: survivor 100 (control): rtl/tda_divider.sv:119: 'estimate >=
           limit_one' stuck at 0 as the condition of 'digit_one = 1'b1;', in
           the logic of u_descriptor.u_divider.digit_two

Where the output ends at ``Reached limit on the number of timeframes (8).``,
or is empty, the CPU limit stopped the proof before its answer.

2. Repeated proofs
==================

Each proof was repeated with the command of its ``.log.cmd`` file, under the
sign-off's limit and under a limit far above it, which measures the CPU time
that it needs (user and system). The table below gives the results.

=============================== ========== ========== ================================
Proof of mutant 100             Level      Limit      Result
=============================== ========== ========== ================================
Whole design, ``proof100``      tda        20 s       proved in 10 of 16 repeats
Whole design, ``proof100``      tda        60 s       17.3 to 21.8 s, mean 19.6 s (21)
Whole design, ``proof100``      tda_eco1   20 s       proved in 2 of 13 repeats
Whole design, ``proof100``      tda_eco1   60 s       20.0 to 21.4 s (4)
Reachability, ``spread100``     tda        120 s      not settled at 120 s
Reachability, ``spread100``     tda_eco1   120 s      proved at 49.3 s
Reachability, ``spread100``     tda_eco2   60 s       12.6 to 13.5 s (5)
=============================== ========== ========== ================================

At ``tda`` the proof took 18.3 to 21.4 s when run one at a time (9 repeats)
and 17.3 to 21.8 s four at a time (12 repeats). The load average inside the
machine lay between 3 and 12 during the repeats, and the times did not follow
it. The spread therefore does not come from the run's own jobs, and running
the check alone does not make its verdict repeatable. At ``tda_eco2`` the
reachability proof settles the mutant with about a fifth of its limit to
spare, and every recorded run at that level gave 20 of 20.

3. Figures
==========

The table below gives the control-logic figure of the runs of this record and
of the earlier runs whose records give it. The runs of this record caught 29
of 30 over all modules, as release run 1 did, and sign-off runs 7 and 8
caught 27 of 30, with mutants 14 and 17 also surviving.

=================================== ========== ============ ================
Run                                 Level      Mutant 100   Control logic
=================================== ========== ============ ================
Sign-off run 7                      tda        proved       20 of 20
Sign-off run 8, second pass         tda        survivor     19 of 20
Specification section 14.5 check    tda        survivor     19 of 20
ECO 1, bench and mutants            tda_eco1   survivor     19 of 20
ECO 2, whole sign-off               tda_eco2   proved       20 of 20
Release run 1                       tda        survivor     19 of 20
Release run 1                       tda_eco1   proved       20 of 20
Release run 1                       tda_eco2   proved       20 of 20
Release run of commit 55169ab       tda        proved       20 of 20
Release run of commit 55169ab       tda_eco1   survivor     19 of 20
This record, ``tda_1``              tda        proved       20 of 20
This record, ``tda_2``              tda        survivor     19 of 20
This record, ``tda_eco1_1``         tda_eco1   survivor     19 of 20
This record, ``tda_eco1_2``         tda_eco1   survivor     19 of 20
This record, ``tda_eco2_1``         tda_eco2   proved       20 of 20
=================================== ========== ============ ================

The control-logic figure of ``tda`` and ``tda_eco1`` is therefore 19 or 20
of 20 from one run to the next, and ``tda_eco2`` gives 20 of 20. The README
gives these figures, and the specification, section 14.5, gives the reason
why mutant 100 is equivalent. Every figure meets the bar of 14 of 20. The
RTL, the bench, the sign-off configurations and the draw are unchanged.

4. Not checked
==============

Neither release run kept its logs on this machine, so their proofs were not
read, and their figures are taken from their reports. The ``tda_eco1``
runs read the existing patched copy in ``build/eco/tda_eco1``, which was
compared with a fresh copy of commit 55169ab with the ECO 1 patches applied
and regenerated cases (RTL, bench, cases and ``design.json`` equal), because
``make eco-src-tda_eco1`` would have recopied it from a checkout with work in
progress. The ``tda_eco2`` copy was compared the same way. ``tda_eco2`` ran
once. What the machine's host does to the CPU time of a process cannot be
seen from inside the machine, so the cause of the spread itself was not
measured.
