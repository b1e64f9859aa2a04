Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS) in ``func`` with 5% derates and the setup uncertainty. Placement times
with ideal clocks and estimated wires. Area is the standard-cell area of the
scan netlist without the 15 register files (4,213 um2). Hold is at the fast
corner (FF). Runs 5 to 13, 15 to 17, 20 to 25 and 27 give sign-off's own
figures, with its extraction, and run 14 the flow's own on the routed block
before its ECO stage failed; runs 18 and 19 stopped at the clock report,
and the global-route overflow of run 5 was not kept (n/k). Runs 23 to 25
and 27 are of the metal fix of release 1.4, on the RTL of ``0a17e58`` with
the patch of ``eco/release_register`` (patched). A metal fix has no global
route, so its overflow is n/a. Run 26, a sign-off of the fix on a copy of
run 25's build, was cut off with the machine before its verdict and has no
row (`whole sign-off`_). Runs 28 to 33 are of the 1351.68 MHz grade of
release 1.5 at 739.8 ps, on the patched RTL: run 28 retimed the routed
layout of 1.4 at that period with the flow's extraction, runs 29 to 32 give
the flow's own figures of each layout, and run 33 sign-off's on the design
commit. Run 34 rebuilt release 1.3 at HEAD, whose figures it gives. Run 35
was the first whole sign-off of the grade (it failed on two checks), run 36
the layout that mended them, and run 37 the whole sign-off of release 1.5.
Runs 38 to 52 are of releases 1.6 (1228.8 MHz) and 1.7 (1351.68 MHz) on the
RTL of ``af6c63f``: runs 38 to 45 and 48 give the flow's own figures of each
layout (runs 39, 40 and 43 stopped at the clock report), run 46 sign-off's
routed checks of runs 44 and 45, run 47 the first whole sign-off of 1.6,
run 49 the record runs and run 50 the whole sign-offs of both releases, the
first row of 1.6 (PASS) and the second of 1.7 (FAIL on two clock pins' slew
at TT and one planted fault). Run 51 is the whole sign-off of 1.7 (PASS) on
the layout that gives those two clock pins buffers of their own, and run 52
is ``make signoff`` on a clean clone of ``74f1d88``, whose rows equal runs
50 and 51.

=====  ==========================  ============  ========  ==========  ========  ========  =====  ===========  ==========
run    record                      stage         WNS ps    TNS ps      hold ps   overflow  DRC    area um2     RTL commit
=====  ==========================  ============  ========  ==========  ========  ========  =====  ===========  ==========
1      `first placement`_          placement     -176.5    -66,764     10.3      n/a       n/a    12,798       0330fe1
2      `pipelined multipliers`_    placement     +23.4     0           13.0      n/a       n/a    14,055       92c03bd
3      `reset and APB fixes`_      placement     +26.3     0           10.2      n/a       n/a    14,134       598ccc8
4      `routed block`_             ECO, routed   +17.2     0           10.3      3         0      15,234       598ccc8
5      `whole sign-off`_           sign-off      +24.4     0           10.0      n/k       0      15,415       598ccc8
6      `whole sign-off`_           sign-off      +15.1     0           10.4      3         0      15,465       9effa8f
7      `whole sign-off`_           sign-off      +15.1     0           10.4      3         0      15,465       9effa8f
8      `whole sign-off`_           sign-off      +12.9     0           10.1      3         0      15,493       5cabcf8
9      `whole sign-off`_           sign-off      +12.9     0           10.1      3         0      15,493       5cabcf8
10     `whole sign-off`_           sign-off      +12.9     0           10.1      3         0      15,493       5cabcf8
11     `whole sign-off`_           DRC only      n/a       n/a         n/a       n/a       0      15,493       5cabcf8
12     `FIRST_FAULT ECO`_          sign-off      +13.7     0           10.1      n/a       0      15,518       3bdad42
13     `whole sign-off`_           sign-off      +12.9     0           10.1      3         0      15,493       5cabcf8
14     `gated macro clocks`_       routed        -55.3     -4,465      -16.8     n/k       n/a    n/k          0a17e58
15     `gated macro clocks`_       sign-off      +16.9     0           6.0       5         n/a    15,318       0a17e58
16     `whole sign-off`_           sign-off      +16.9     0           6.0       5         n/a    15,318       0a17e58
17     `whole sign-off`_           sign-off      +16.9     0           6.0       5         0      15,318       0a17e58
18     `spare cells`_              CTS           n/k       n/k         n/k       n/a       n/a    n/k          0a17e58
19     `spare cells`_              CTS           n/k       n/k         n/k       n/a       n/a    n/k          0a17e58
20     `spare cells`_              sign-off      +13.2     0           6.9       5         n/a    15,495       0a17e58
21     `spare cells`_              sign-off      +25.6     0           6.7       5         n/a    15,496       0a17e58
22     `whole sign-off`_           sign-off      +25.6     0           6.7       5         0      15,496       0a17e58
23     `release register ECO`_     sign-off      +25.6     0           6.7       n/a       0      15,496       patched
24     `release register ECO`_     sign-off      +25.6     0           6.7       n/a       n/a    15,496       patched
25     `whole sign-off`_           sign-off      +25.6     0           6.7       n/a       0      15,496       patched
27     `whole sign-off`_           sign-off      +25.6     0           6.7       n/a       0      15,496       patched
28     `fast grade`_               retime        -53.7     -26,788     n/a       n/a       n/a    15,496       patched
29     `fast grade`_               routed        +20.5     0           5.2       7         0      n/k          patched
30     `fast grade`_               routed        -60.7     -61         5.9       21        0      n/k          patched
31     `fast grade`_               routed        +20.4     0           5.9       21        0      n/k          patched
32     `fast grade`_               routed        +9.5      0           5.5       3         0      n/k          patched
33     `fast grade`_               sign-off      +20.3     0           4.2       21        n/a    15,523       patched
34     `fast grade`_               sign-off      +25.6     0           6.7       5         n/a    15,496       0a17e58
35     `fast grade`_               sign-off      +20.3     0           4.2       21        0      15,523       patched
36     `fast grade`_               routed        +19.5     0           5.7       21        0      n/k          patched
37     `fast grade`_               sign-off      +16.5     0           4.3       21        0      15,524       patched
38     `reset mend`_               routed        -51.0     -51         5.4       4         0      n/k          af6c63f
39     `reset mend`_               CTS           n/k       n/k         n/k       n/a       n/a    n/k          af6c63f
40     `reset mend`_               CTS           n/k       n/k         n/k       n/a       n/a    n/k          af6c63f
41     `reset mend`_               routed        -34.8     -229        5.2       4         0      n/k          af6c63f
42     `reset mend`_               routed        -49.5     -50         5.1       2         0      n/k          af6c63f
43     `reset mend`_               CTS           n/k       n/k         n/k       n/a       n/a    n/k          af6c63f
44     `reset mend`_               routed        +23.9     0           6.9       3         0      n/k          af6c63f
45     `reset mend`_               routed        +19.7     0           5.1       2         0      n/k          af6c63f
46     `reset mend`_               sign-off      +26.3     0           5.6       3         0      n/k          af6c63f
47     `reset mend`_               sign-off      +26.3     0           5.6       3         0      15,543       af6c63f
48     `reset mend`_               routed        +21.3     0           4.9       1         0      n/k          af6c63f
49     `reset mend`_               record        n/a       n/a         n/a       n/a       n/a    n/a          af6c63f
50     `reset mend`_               sign-off      +26.3     0           5.6       3         0      15,543       af6c63f
50     `reset mend`_               sign-off      +26.2     0           2.9       1         0      15,399       af6c63f
51     `reset mend`_               sign-off      +25.8     0           4.1       1         0      15,399       af6c63f
52     `reset mend`_               sign-off      +26.3     0           5.6       3         0      15,543       af6c63f
52     `reset mend`_               sign-off      +25.8     0           4.1       1         0      15,399       af6c63f
=====  ==========================  ============  ========  ==========  ========  ========  =====  ===========  ==========

.. _first placement: first_placement.rst
.. _pipelined multipliers: pipelined_multipliers.rst
.. _reset and APB fixes: reset_and_apb.rst
.. _routed block: routed_block.rst
.. _whole sign-off: whole_signoff.rst
.. _FIRST_FAULT ECO: first_fault_eco.rst
.. _gated macro clocks: gated_macro_clocks.rst
.. _spare cells: spare_cells.rst
.. _release register ECO: release_register_eco.rst
.. _fast grade: fast_grade.rst
.. _reset mend: reset_mend.rst

The hold buffers on the input ports of release 1.0 are traced in
`port hold repair`_, and the power by group of release 1.1 and the register
files' port use are in `power breakdown`_. Runs 14 and 15 were stage runs of
the flow with sign-off's ``--only`` checks on run 15, and run 16 renewed
``signoff.csv`` with ``--record``. Runs 18 to 21 were stage runs of the 1.3
flow, with sign-off's ``--only`` checks on runs 20 and 21, and run 21
renewed ``signoff.csv`` with ``--record``. Runs 23 and 24 were stage runs of
the fix of 1.4 with sign-off's ``--only`` checks, and run 24 wrote the rows
of ``mmse_release`` with ``--record``. Runs 25 and 27 were whole runs of
``make signoff`` over releases 1.3 and 1.4; their rows give the figures of
1.4, and those of 1.3 in the same runs equal run 22's.

``signoff.csv`` holds the figures that sign-off's record check compares
with, in three groups of rows. The rows named ``mmse`` belong to the release
at HEAD and are renewed by the last ``--record`` run of that release (run 16
for 1.2, run 21 for 1.3). The rows named ``mmse_release`` belong to the
metal fix of release 1.4 and were written by run 24. The
rows named ``mmse_eco1`` belong to release 1.1, whose ECO configuration was
recorded by run 12 and is no longer at HEAD. They stay as that release's
record, and ``git checkout afd232a`` with ``make signoff-1.1`` rebuilds and
compares them.

.. _port hold repair: port_hold_repair.rst
.. _power breakdown: power_breakdown.rst

CI on a clean clone
-------------------

``.ci/run`` on a clean clone with an empty ``HOME`` and a fresh build folder,
the last run first.

=========  ===========  ============  ==========================  =================================
commit     wall time    CPUs          equivalence job             result
=========  ===========  ============  ==========================  =================================
86cf963    stopped at   0 to 14       equal, 6 s; synthesis to    stopped, alone on the machine:
           42 min                     RTL undecided in the first  every step before the proof
                                      two of four attempts        passed; stopped in the third
                                                                  attempt for the end of the session
6989244    57 min 21 s  0 to 14       equal, 6 s; synthesis to    fail, alone on the machine: three
                                      RTL undecided in three      attempts of the grade's proof of
                                      attempts of 900 s           synthesis to RTL undecided, every
                                                                  other step passing
e4c55e9    27 min 37 s  0 to 14       equal, 6 s and 663 s        pass, alone on the machine
e4c55e9    40 min 53 s  0 to 14       equal, 8 s; synthesis to    fail, alone on the machine: the
                                      RTL undecided at 1,800 s    grade's proof of synthesis to RTL
                                                                  ran out of its wall budget; the
                                                                  same job alone afterwards took
                                                                  574 s, and the next CI 663 s
e87974d    25 min 36 s  0 to 14       equal, 5 s and 622 s        pass, beside run 50's own checks
                                                                  of 1.7
33447c7    28 min 5 s   0 to 14       equal, 5 s and 582 s        pass, alone on the machine
8ae20cb    21 min 24 s  0 to 14       equal, 4 s and 471 s        pass, beside the layout builds
                                                                  of run 35
58d5c78    28 min 53 s  0 to 14       equal, 6 s and 682 s        pass, alone on the machine
1eb7f1b    28 min 11 s  0 to 14       equal, 6 s and 609 s        pass, alone on the machine
484ae67    47 min 58 s  0 to 14       equal, 7 s and 622 s        pass, alone on the machine
484ae67    66 min 31 s  0 to 14       out of budget, 1,800 s      FAIL, beside run 27 and mutant
                                                                  draws 1 and 2
3da878b    30 min 14 s  0 to 14       equal, 4 s and 332 s        pass, alone on the machine
8f8d68f    32 min 6 s   0 to 14       equal, 7 s and 410 s        pass, alone on the machine
9e258e1    30 min 6 s   0 to 14       equal, 4 s and 349 s        pass, alone on the machine
6150212    54 min 44 s  0 to 14       equal, 8 s and 727 s; ECO   pass, beside runs 12 and 13
                                      6 s and 871 s
b6bd174    46 min 18 s  9 to 14       equal, 5 s and 646 s        pass, beside run 9 on CPUs 0 to 8
120b3c4    61 min       not recorded  out of budget               pass, equivalence a listed miss
c1c4e48    56 min       not recorded  out of budget               pass, equivalence a listed miss
8daac2d    46 min       not recorded  out of budget               pass, equivalence a listed miss
=========  ===========  ============  ==========================  =================================

The first CI run of ``484ae67`` shared the machine with run 27 and two mutant
draws, and the equivalence job's proof of the synthesized netlist against
the patched RTL ran out of its 1,800 s. Alone, the same commit passed in 47
min 58 s, over the 35 minutes that CI may take. Its RTL side (the 1.3
bench, mutants and coverage, then the patched bench) ended after 31
minutes, its layout side after 38, where sign-off's routing check of the
routed DEF took 983 s, and the equivalence job ran after both. ``1eb7f1b``
runs the equivalence job beside the routed checks and the early checks
beside the clock tree, and leaves the bench, mutants and coverage of the
unpatched RTL to ``make signoff``: the patched copies hold the same RTL
with one case item more and the locked bench with the RELEASE cases, and
CI runs those checks on them. It passed alone in 28 min 11 s. The layout
side now ends with sign-off's routed checks (671 s, the routing check the
last), and the equivalence job ran on CPUs 8 to 11 beside them, its first
six minutes beside the end of the RTL side's mutants.

The proof of the synthesized netlist against the patched RTL takes 609 to
807 s of the job's 1,800 s (``1eb7f1b`` and run 25), so CI of 1.4 passes
only on a machine that it has to itself. With the 1351.68 MHz grade
(``flow/grade.mk``), CI lays out the grade in place of 1.3 and its fix,
whose former layout checks of CI run in ``make standard-check``, and ``make
signoff`` signs off the grade and 1.4. The bench, mutants and coverage of
the unpatched 1.3 RTL with the locked bench then run in ``make
signoff-1.3`` alone, so a change that breaks only the locked bench on the
1.3 RTL is found there and not at landing.

CI of ``8ae20cb``, the design commit of release 1.5, lays out the grade in
place of 1.3 and its fix. Its RTL side (the grade's design file: lock,
design, bench, coverage and mutants, then the four-state, rotation and wrap
checks) ran on CPUs 8 to 14 and ended after about 21 minutes, the mutants
taking 1,123 s. Its layout side built the grade in 9 minutes with the early
checks beside the clock tree, and then sign-off's routed checks on CPUs 4
to 7 (681 s) ran beside the equivalence job on CPUs 0 to 3 (4 s and 471 s).
The proof thus had four CPUs of its own from its start, where the job of
``1eb7f1b`` shared CPUs 8 to 11 with the end of the mutants. The run shared
the machine with the layout builds of run 35 (``make signoff`` on another
clone of the same commit). CI of ``33447c7``, the last commit of release
1.5 before its CI record, passed alone in 28 min 5 s. Its RTL side, whose
mutants took 1,369 s, ended last, and the proof ran on CPUs 0 to 3 beside
the routed checks (5 s and 582 s).

Proof of synthesis against the RTL
----------------------------------

After the first CI of ``e4c55e9`` failed on this proof, the same job (the
grade's ``synth.v`` of ``74f1d88`` against the RTL, ``tools/equiv.py`` with
``EQUIV_STEPS=synthesis``, the inputs of the second CI's build) ran 13 times
on this machine, with nothing else on it but the CI runs' own jobs.

=====================  =======  ===========  ======  ============================
CPUs                   threads  beside       budget  verdict
=====================  =======  ===========  ======  ============================
0 to 3 (first CI)      4        CI's jobs    1,800   undecided
0 to 3                 4        nothing      1,800   EQUIVALENT, 574 s
0 to 3 (second CI)     4        CI's jobs    1,800   EQUIVALENT, 663 s
0-3, 4-7, 8-11         4 each   each other   1,800   undecided, all three
0-3, 4-7, 8-11         4 each   each other   3,600   undecided, all three: no
                                                     relation found (3,100 to
                                                     3,223 s)
0 to 3                 4        nothing      1,800   undecided
4 to 11                8        two runs of  2,700   EQUIVALENT, 378 s
                                one thread
0-7, 8-14              8 each   each other   1,800   undecided, both
=====================  =======  ===========  ======  ============================

The two runs with one thread were stopped after 10 minutes, undecided. A run
with ``search: moved`` was refused in 104 s, since registers here do not
merely move, and two runs that replaced a stage file of the hints were
stopped as ill-founded, since that file had been there. No recorded pass of
the grade's proof took longer than 682 s (807 s for release 1.4's), and no
undecided run went on to a verdict, so ``tools/equiv.py`` now runs an undecided job again,
up to three attempts, and passes only on EQUIVALENT (``tools/README.rst``).
CI of ``6989244``, with three attempts of 900 s, failed with all three
undecided (the first beside CI's other jobs, the other two alone), so CI
now gives the proof four attempts of 900 s. CI of ``86cf963`` had two of them
undecided when it was stopped in the third. The cause of the spread is not known.

