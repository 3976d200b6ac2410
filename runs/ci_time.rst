============================================================
CI time with the function checks in the background
============================================================

1 Cause
============================================================

CI ran its steps one after another. A dry run of ``.ci/run`` on a
clean clone of commit 40a932f, with an empty HOME, took 21.9 minutes,
and the landing run of the same commit 22.5 minutes. The function
checks of the sign-off command (lock, design, bench, coverage and
mutants, eight jobs) took 807 s of it, and mutants alone 805 s, while
the other steps waited.

::

    PASS  lock-design-bench  (807 s)
    PASS  unit  (182 s)
    PASS  reset-x  (0 s)
    PASS  flow  (60 s)
    PASS  equivalence  (64 s)
    PASS  early  (192 s)
    PASS  floorplan  (10 s)

2 Fix
============================================================

``scripts/ci.sh`` now starts the function checks in the background with
eleven jobs and runs the other steps beside them, each of which needs a
few cores. The unit tests run two at a time, each in its own build
folder, and every test runs even after one has failed. No check was
dropped. The equivalence proof of the mode-range mutant joined CI as a
step of its own (2 s), and three unit tests joined the unit step.

3 Result
============================================================

A dry run on a clean clone of commit 2b2b786 (the change, with the new
unit tests) took 11.6 minutes, with another testbench build running beside
it on four cores.

::

    PASS  unit  (136 s)
    PASS  mutant-proofs  (2 s)
    PASS  reset-x  (1 s)
    PASS  flow  (63 s)
    PASS  equivalence  (82 s)
    PASS  early  (214 s)
    PASS  floorplan  (10 s)
    PASS  lock-design-bench  (694 s)

    8 passed, 0 failed
    real    11m34.004s

The function checks are now the whole length of the run. The other
steps end after 508 s, so the mutants (692 s at eleven jobs) set the
time.

4 Release 1.3
============================================================

A dry run on a clean clone of commit 192b145 (release 1.3) with an
empty HOME took 22.4 minutes, beside the release run's flow and
sign-off. The function checks set the time, as before, while the layout
shared the cores with them.

::

    PASS  unit  (148 s)
    PASS  erasure-mutants  (148 s)
    PASS  mutant-proofs  (2 s)
    PASS  reset-x  (1 s)
    PASS  flow  (71 s)
    PASS  equivalence  (72 s)
    PASS  early  (285 s)
    PASS  floorplan  (42 s)
    PASS  lock-design-bench  (1347 s)

    9 passed, 0 failed
    real    22m27.030s

5 Release 1.4
============================================================

A dry run on a clean clone of commit 6b8d152 (release 1.4) with an
empty HOME took 27.8 minutes, beside the release run's flow and
sign-off. The function checks set the time: the bench now simulates
about 1.4 times slower with the coefficients held in place, and the
mutants repeat its runs.

::

    PASS  unit  (195 s)
    PASS  erasure-mutants  (165 s)
    PASS  mutant-proofs  (1 s)
    PASS  reset-x  (1 s)
    PASS  flow  (61 s)
    PASS  equivalence  (25 s)
    PASS  early  (283 s)
    PASS  floorplan  (40 s)
    PASS  lock-design-bench  (1671 s)

    9 passed, 0 failed
    real    27m50.466s
