============================================
signoff-07: Whole Sign-off after Release 1.0
============================================

signoff-07 is ``make signoff`` on a clean clone of commit 96d58a7, with
nothing built beforehand. Against release 1.0 (commit d1ca2aa, run
signoff-06) the commit changes comments, documents and one check's wording
only: bare labels in the RTL, constraints, flow scripts and benches, and the
design specification's and integration notes' text.

1. Result
=========

Every check passed, and the record of ``runs/signoff.csv`` matched:

.. code-block:: text

   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every step passed

2. Views
========

Ten of the eleven views are byte for byte those of signoff-06. The GDS differs
in 990 bytes, all of them the write dates that the GDS records for the library
and for each cell, so its sha256 changes with every build (66bad09e here,
2f4d844c in signoff-06, f39f8bb1 in signoff-05) while its size and shapes stay
the same.
