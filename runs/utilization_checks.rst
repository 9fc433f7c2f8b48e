Utilization checks
==================

The core is frozen at 6,686 sites by 566 rows (3,209.28 x 2,139.48 um), and
the specification sets a utilization target of 66%. Two project checks measure
the placed cells and macros over that core: ``make utilization``
(``scripts/utilization.py``) and ``make check-floorplan``
(``scripts/check_floorplan.tcl``). Both used to accept anything from 60 to 70%,
so the final layout passed at 67.6% although it misses the target.

Both checks now fail when the utilization is above 66% plus the tolerance
below. A miss passes only if ``signoff/pending`` holds a row with the key
``utilization``, and the check then prints that the 66% target is missed and
is pending. The list is read as ``scripts/route_checks.py`` reads it: blank
lines and lines that begin with ``#`` are skipped, and the first word of a row
is its key. As in the route checks, a pending row under a layout that meets the
target does not fail, but the check reports that the row can go. A missing
list, a row without a reason and a DEF without rows fail. There is no lower
bound, because the specification sets only the target and a lower utilization
on the frozen outline asks for no change.

The list is ``signoff/pending`` unless ``--pending`` (utilization script) or
``CHECK_PENDING`` (floorplan check) names another one, so the make rules are
unchanged.

Tolerance
---------

A core is a whole number of sites wide and rows high, so an outline sized for
66% is rounded by up to one site and one row. The same cells in a core one
site narrower and one row lower read higher by

  tolerance = 66 x (W H / ((W - w)(H - h)) - 1)

where W and H are the core width and height, w is the site step of the rows
and h is the pitch of the rows, all read from the DEF. With w = 0.48 um,
h = 3.78 um, W = 3,209.28 um and H = 2,139.48 um this gives 0.127 points,
of which the row gives 0.117 and the site 0.010. Both checks therefore fail
above 66.13%.

Runs
----

The runs were made on the layout built from commit ``f005ca4`` on this
machine. Its placed DEF reads 66.6% (145,251 placed cells) and its final DEF
67.6% (151,612 placed cells, 2.388 mm2), as in run34. The utilization script
was run on the final DEF and the floorplan check on the placed DEF, as the make
rules run them. The bad input is a copy of the pending list without the
utilization row::

   grep -v '^utilization ' signoff/pending > /var/cache/pollino/util/pending_without_utilization

.. list-table::
   :header-rows: 1

   * - check
     - DEF
     - utilization
     - 60 to 70% (before)
     - with ``signoff/pending``
     - without the utilization row
   * - ``make utilization``
     - final
     - 67.6%
     - pass
     - pass, pending
     - fail
   * - ``make check-floorplan``
     - placed
     - 66.6%
     - pass
     - pass, pending
     - fail, 1 miss

Utilization script with the pending list::

   $ make utilization DEF=build/pollino_mos/final/pollino_mos.def
   utilization 67.6% against the 66% target (+1.6 points)
   tolerance 0.13 points for one site (0.48 um) and one row (3.78 um), limit 66.13%
   utilization: 67.6% misses the 66% target, pending in signoff/pending
   utilization: 0 passed, 0 failed, 1 pending

Utilization script without the row (exit status 1)::

   $ python3 scripts/utilization.py --pending /var/cache/pollino/util/pending_without_utilization \
         build/pollino_mos/final/pollino_mos.def /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
         /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
         /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
   utilization 67.6% against the 66% target (+1.6 points)
   tolerance 0.13 points for one site (0.48 um) and one row (3.78 um), limit 66.13%
   utilization: 67.6% is over 66.13% and /var/cache/pollino/util/pending_without_utilization has no utilization row
   utilization: 0 passed, 1 failed

Floorplan check with the pending list::

   $ make check-floorplan
   utilization 66.6% against the 66% target
   tolerance 0.13 points for one site (0.48 um) and one row (3.78 um), limit 66.13%
   PENDING: utilization 66.6% misses the 66% target, pending in signoff/pending
   scan: 18233 flops, 18233 on chains
   floorplan check: passed, utilization pending

Floorplan check without the row::

   $ make check-floorplan CHECK_PENDING=/var/cache/pollino/util/pending_without_utilization
   utilization 66.6% against the 66% target
   tolerance 0.13 points for one site (0.48 um) and one row (3.78 um), limit 66.13%
   MISS: utilization 66.6% is over 66.13% and /var/cache/pollino/util/pending_without_utilization has no utilization row
   scan: 18233 flops, 18233 on chains
   floorplan check: 1 misses
   make: *** [Makefile:134: check-floorplan] Error 1

A missing pending list and a row without a reason were also given to both
checks, and each failed. The utilization script was not run on the late
change's final DEF, and ``make ci`` was not run.

A revision against its base
---------------------------

The late change keeps the base's outline, so ``make utilization`` with
``BASE_DEF`` judges the revision by its base's utilization against the
target and fails if the revision adds more than 3% of the base's cells. On
run41 the late change read 67.4% with 1,551 cells (1.05%) over the base's
67.2%, and passed through the base's pending row. Given run35's late change
with run35's placed DEF as its base, which lacks the cells of the tree and
the later repairs, it failed::

   $ python3 scripts/utilization.py .../pollino_mos_eco/final/pollino_mos.def LEFS --base .../pollino_mos/placed.def
   base .../pollino_mos/placed.def: 145251 cells, 2.3218 mm2, utilization 66.6%
   revision adds 7936 cells (5.46% of the base's) and 0.0783 mm2, +1.14 points
   utilization: the revision adds more than 3% of the base's cells
   utilization: 0 passed, 1 failed
