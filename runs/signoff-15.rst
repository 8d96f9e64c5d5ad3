================================================================
signoff-15: Whole Sign-off of Four Levels, Stopped at the ECOs
================================================================

signoff-15 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 55fb8e0, with nothing built beforehand. It was the first whole run
after the cone writer stopped reusing nets that reach a block port (commit
7c01193, ``runs/eco-02.rst`` section 4). It was stopped when sign-off
refused ``rxc_eco1``'s frozen table, which had not been written again after
that change, and the whole run was made again from commit 477eafd as
signoff-16. Its figures are kept here because they show what the fix did.

1. What Passed and Failed
=========================

.. code-block:: text

   SIGNOFF PASS rxc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rxc_eco1 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

- Sign-off's ``lock`` check found no ``../shared/lock`` beside the clone's
  folder and was not applicable at the two grades. A link to the locked
  limits was made beside the folder before the ECO levels' runs, where it
  applied and passed, and ``signoff lock`` passed (``LOCK PASS``).
- ``frozen`` at ``rxc_eco1``: "2 frozen.except names that match no change:
  _40722_, _40723_". With the port-net rule the ECO of ``rxc`` removes 420
  released cells where the committed table, written from eco-02's change
  list, named 422. Commit 477eafd writes both tables again from this run's
  change lists; ``rxc_1000_eco1``'s list of removed cells was unchanged.
- Every own step of ``make signoff`` passed at ``rxc`` and ``rxc_1000``, and
  at ``rxc_eco1`` every step but ``signoff-run``. ``check-model`` passed at
  ``rxc_eco1``: the hclk least period of its models agreed with the block's
  within 0.4 ps.
- ``rxc_1000_eco1`` had passed its build, views, ``ir-activity``,
  ``ir-eco-share`` and ``ir-estimate-fails``, and ``ir-estimate-routed``
  failed at 21.07 mV, when the run was stopped during its sign-off run.
- The grades' twelve views each repeated signoff-14's manifest.

2. Cells and Drop of the ECO Levels
===================================

================================== ============== ================
Figure                             ``rxc_eco1``   ``rxc_1000_eco1``
================================== ============== ================
Cells added / removed              642 / 420      791 / 608
Routed drop estimate, VDD          16.21 mV       21.07 mV
Estimate, added cells within 40 um 16.19 mV       21.01 mV
at no power
Estimate, added cells within 80 um 16.17 mV       20.97 mV
at no power
Estimate, every added cell at no   16.16 mV       20.96 mV
power
================================== ============== ================

The estimate's figures come from ``make ir-eco-share``. The worst VDD node of
``rxc_eco1`` is the rail end beside the clock buffer of engine 4's bank 1 at
(252.23, 57.51) um, and that of ``rxc_1000_eco1`` the same buffer's other
rail end at (252.45, 37.53) um.
