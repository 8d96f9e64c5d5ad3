===============================================
signoff-06: Whole Sign-off of Release 1.0
===============================================

signoff-06 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit d1ca2aa, with nothing built beforehand, and the release run
``signoff run signoff/rxc.toml --release`` on the same build. Against
signoff-05 the commit changes comments, banners, documents and the numbers of
the IR scripts' own messages, and moves one log filter into the tools include.
The RTL and the constraints changed in their comments only.

1. Sign-off
===========

Every check passed, and every figure equals signoff-05's:

.. code-block:: text

   SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every step passed

======================== ================== ================
Figure                   signoff-06         Limit
======================== ================== ================
Setup slack, func, SS    +190.6 ps          0
Hold slack, SS / FF      +29.3 / +10.9 ps   0
Power                    74.4 mW            none set
SRAM power               54.1 mW            3 mW a macro
Static IR drop, VDD      16.5 mV            21 mV (3%)
Static IR drop, VSS      17.0 mV            21 mV (3%)
Die area                 39,199.9 um2       39,200 um2
Utilization              52.8%              52%
Synthesized cells        39,677             100,000
Placed cells             53,048
Coverage, lines          99.7% (736 of 738) 90%
Coverage, branches       99.4% (326 of 328) 90%
Mutants caught           30 of 30, 20 of 20 26 of 30, 14 of 20
======================== ================== ================

``runs/signoff.csv`` is this run's record. The project's checks in
``make signoff`` gave the figures of ``runs/signoff-05.rst`` (section 3).

2. Release Run
==============

``signoff run signoff/rxc.toml --release`` then ran on the build of section 1,
with its own output folder. It ran every check again under the release bars,
with nothing open, and compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release.

3. Views
========

The views of release 1.0, written by ``make views`` in this run, are listed
below with the sha256 that ``manifest.txt`` gives. ``make check-views`` passed
on them.

================== ============= ==================================================================
View               Size (bytes)  sha256
================== ============= ==================================================================
rxc.gds            112,200,968   2f4d844c158f69abbcabc453b599fefabe3409ed76f71197311d8d6232a4c807
rxc.lef            100,053       714e3f6acfb03e27601343c96e2c265d10c32cf7aa8628b89b2464fe547d0ee0
rxc.v              6,693,075     46ebff2db876f6921d7c4b75a8270eb3799b8aaf8e210c1939fd1ec3e6bedc00
rxc_func.sdc       286,056       ec48f6b2336a2034e3086916954e2bc37e39c43b701f654ef4b674cf85e6b846
rxc_shift.sdc      285,457       9c28b11ca5a3f68da9b05351f527cc8e89fe732f065aec0ec6b8af245ccfe9f5
rxc_SS.spef        75,052,571    28695a547024a6d7e6141206dbcb0a36a765bfb70ccc46f5a0372d06dfe84d2d
rxc_FF.spef        75,052,571    6601f674aa9ddfd0d2f6926e5455abe7619f65434b259e5e930b14e59f1aaaf8
rxc_func_SS.lib    1,381,907     0bc1229beef9a38661215daf0a2482804c1e97dc77fc2c9544654ad39b53e589
rxc_func_FF.lib    1,361,916     293cc347b21a702e68007674f403181468d2359122c9a6be0b3c58dd0a602a6d
rxc_shift_SS.lib   1,387,504     8bd02aa5f45e36c876913fea13350bbb89c975bbc5bf79d325086343def4f8ea
rxc_shift_FF.lib   1,368,728     3a7eb734110012842a8b473d8176feaead1af6b7968cac88b4ffac50fda9e171
================== ============= ==================================================================

The layout picture ``runs/layout.png`` was drawn from this run's final DEF by
``make layout-picture``.
