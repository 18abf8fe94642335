Release rebuilds from their commits
===================================

Since the roll-in, the mainline no longer carries the patches, ECO stages
and make includes of releases 1.1 and 1.2, so a release can only be rebuilt
from its own commit. ``make releases`` does that for all three. It extracts
each release commit with ``git archive`` into ``build/releases/NAME``, runs
the layout target of that tree's own Makefile there (``eco`` at 5ebc738,
``eco-layout`` at 686af68, ``eco12-layout`` at 77dd52f), and compares the
tree's final DEF and netlist with the hashes of the release run, which
``tests/cases/releases.csv`` holds.

The run
-------

``make releases`` ran once in full at commit 4de20c9, in the mainline's
work tree with an empty build folder, under ``taskset -c 8-10`` with
``CPUS=8-10``. All three releases came out byte for byte as in their
release runs. The run took 529 s (8 min 49 s), and its largest process
peaked at 5.2 GB.

=======  ==============================  =======  ==========================================================================
Release  File                            Build    SHA-256
=======  ==============================  =======  ==========================================================================
1.0      ``build/pnr/final.def``         159 s    ``810ee00e56a29b6efd039ecb3764dc694c41af5c7ee987290d3c0d077d73ac9a``
1.0      ``build/pnr/final.v``                    ``1a3c00e89486d30a41eabc19bb40188ba41c65198d9d5d941ab2f8dc56780609``
1.1      ``build/eco/pnr/final.def``     174 s    ``d0abe519b0835d907fc4281941b691be7b39cf03d1a68685abe416027ef375a7``
1.1      ``build/eco/pnr/final.v``                ``f51629c2565d9d7bea2b1cac680f30888202534a7f0a9f137335c36ad0e9f128``
1.2      ``build/eco12/pnr/final.def``   196 s    ``f1ae07c22ee0d598b0dae26239d5f00b88cb663ab6cec5a59c9f2b979138459c``
1.2      ``build/eco12/pnr/final.v``              ``0e18c75bd4e19313a8262e10d1b0bf1c7ab7dbf97025ec789a7ae592ce8e7e73``
=======  ==============================  =======  ==========================================================================

Each tree builds everything its target needs from scratch, so the trees of
releases 1.1 and 1.2 build release 1.0's layout again on the way. The
summary it printed:

.. code-block:: text

   release 1.0: built in 159 s, 2 of 2 files equal
   release 1.1: built in 174 s, 2 of 2 files equal
   release 1.2: built in 196 s, 2 of 2 files equal
   releases: PASS, 3 of 3 rebuilt with equal files, in 529 s

After the run, ``git status`` showed the work tree unchanged.

Bad inputs
----------

The target was run on three damaged copies of the table, and refused each:

===================================================  =========================================================
Change                                               Verdict
===================================================  =========================================================
release 1.0's commit with its last digit changed     not a tree object, so not extracted; FAIL in 0 s
release 1.2's target named ``eco13-layout``           make failed, both files missing; FAIL in 0 s
one digit of release 1.0's netlist hash changed      rebuilt in 157 s, DEF equal, netlist differs; FAIL
===================================================  =========================================================

Not checked
-----------

Only the final DEF and netlist are compared. The GDS, the hand-off views,
the own checks and the sign-off of each release were not run again; their
results stand in the release records. Release 1.0's layout inside the trees
of releases 1.1 and 1.2 was not compared on its own, since their final
files, which start from it, are equal. The run used a work tree of the
repository, not a fresh clone.
