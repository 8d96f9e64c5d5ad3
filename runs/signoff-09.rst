============================================
signoff-09: Whole Sign-off after Release 1.1
============================================

signoff-09 is ``make signoff`` on a clean clone of commit 158a6b4, with
nothing built beforehand. Against release 1.1 (commit e169fc7, run signoff-08)
the commit changes documents, run records and the text of ``make help``
only.

1. Result
=========

Every one of the 35 steps passed, and the record of ``runs/signoff.csv``
matched:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every step passed

2. Views
========

``make compare-views`` against the views of signoff-08 found every view equal,
the GDS included:

.. code-block:: text

   compare_manifests: all 12 views repeat exactly

The sha256 of the views are therefore those that ``runs/signoff-08.rst``
lists.
