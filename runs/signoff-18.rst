=======================================================
signoff-18: Second Build of Release 2.0 (One Own Check)
=======================================================

signoff-18 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 6da1e87, with nothing built beforehand: the flow of signoff-17 with
the port buffers kept (commit 6bbc4c6) and the clock tree buffers moved out
of the macro row's gaps (commit 6da1e87). It took 77 minutes with two chains
of 7 threads.

Sign-off passed at both grades:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxc_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed at ``rxc``, and at ``rxc_1000`` every one but
``compare-views-fails``, which accepted its bad input:

.. code-block:: text

   ACCEPTED  changed sha256 (exit 0)

The target made its bad manifest by writing 0 over the first digit of the
first sha256, and 11 over a leading 00. ``rxc_1000.gds`` had a sha256 that
began 02c1, which neither substitution changed, so the bad manifest equalled
the good one. Commit 17874d0 writes 1 over a leading 0 and 0 over any other
digit, and fails if the copy still equals the manifest. On this build's
manifests the mended target refused both copies:

.. code-block:: text

   refused   changed sha256: FAIL  rxc_1000.gds differs: 112739540 bytes, sha256 02c15b8b7ddf69b1, against 112739540 bytes, sha256 12c15b8b7ddf69b1
   refused   changed sha256: FAIL  rxc.gds differs: 112584346 bytes, sha256 cd1e837fdd12b1a5, against 112584346 bytes, sha256 0d1e837fdd12b1a5

The release runs were started on this build and stopped when the own check
failed. Nothing else of the layout changed in commit 17874d0, and its build
is signoff-19.
