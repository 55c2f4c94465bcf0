=====================================================================
R37 Release runs with the pyramid miss under its own key
=====================================================================

.. ------------------------------------------------------------------
.. R37_release_runs_pyramid_key.rst : --release on revision 5's layouts
.. ------------------------------------------------------------------

Commit 40a7840 moves the pending row of the full pyramid's throughput
from a sign-off check's key to the pyramid script's own key,
``pyramid``, and says in the README, the specification and the
integration notes that no release is signed off while that target is
missed. ``signoff run --release`` then ran on ``fulmar``,
``fulmar_eco`` and ``fulmar_130`` in the working checkout at that
commit, side by side, 4 cores each, on the layouts that R35 built (the
commits since then change documents alone), from 02:32 to 03:07 UTC.
The lock check compared the project with the locked files and passed.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS fulmar: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fulmar_eco: 33 passed; not applicable: levels
   SIGNOFF PASS fulmar_130: 32 passed; not applicable: levels, faults

The record check passed 17 of 17 on each. The figures equal R35's:

===============  ========  =======  ========
Configuration    Setup     Hold     Power
===============  ========  =======  ========
``fulmar``       +0.710    +0.114   59.44 mW
``fulmar_eco``   +0.693    +0.110   60.07 mW
``fulmar_130``   +0.394    +0.115   67.18 mW
===============  ========  =======  ========

Slack is in ns, setup at the slow corner and hold at the fast corner.

2 What the verdicts leave out
=============================

The pending list holds one row, ``pyramid``, a key of the project's own
that no sign-off check judges, so it does not enter these verdicts. The
full-pyramid script (``tests/pyramid/run.sh``) still fails at 1,688,608
cycles against 1,475,833 (R34), so these runs pass sign-off and no
release is signed off.
