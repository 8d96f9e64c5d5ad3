==============================================
handoff-04: Views of Release 1.1 Built Twice
==============================================

handoff-04 is ``make platform synth gds views`` on a second clean clone of
commit e169fc7, in a build folder of its own, while run signoff-08 built the
same commit. Both builds ran the layout flow on 8 threads. The views of the
two builds were then compared:

.. code-block:: text

   make compare-views VIEWS_OTHER=<signoff-08 build>/handoff/views

Every view repeated byte for byte:

.. code-block:: text

   SAME  rxc.gds               111943212 bytes  sha256 a0b60dadba14b1b5
   SAME  rxc.lef                  100109 bytes  sha256 85ca3a08107fdac1
   SAME  rxc.v                   6662880 bytes  sha256 a28d552d33c94030
   SAME  rxc_FF.spef            74187855 bytes  sha256 c9c9bf97eb64e1ec
   SAME  rxc_SS.spef            74187853 bytes  sha256 0682358c51f03783
   SAME  rxc_func.sdc             285421 bytes  sha256 771c366efd595f86
   SAME  rxc_func_FF.lib         1383447 bytes  sha256 01d529e1b33d2852
   SAME  rxc_func_SS.lib         1415418 bytes  sha256 a21bdab79e507069
   SAME  rxc_scan.txt             788991 bytes  sha256 5903ccc85b5820c3
   SAME  rxc_shift.sdc            284821 bytes  sha256 27d603b353f2e15d
   SAME  rxc_shift_FF.lib        1392134 bytes  sha256 9621426974c96056
   SAME  rxc_shift_SS.lib        1423361 bytes  sha256 8fd708f7255ab03f
   compare_manifests: all 12 views repeat exactly

The abstract therefore holds the same pin positions in both builds, and the
chain view the same chains. The GDS repeats because ``flow/gds_dates.py``
clears the library's and each structure's write dates (166 records) and no
other byte. Applied to the GDS of signoff-06 and signoff-07, which differed in
those dates alone, it gave one file for both.

``make compare-views-fails`` refused a copy of the manifest with one sha256
changed.

The comparison was made once for this release. It depends on the thread
count of the layout flow, which both builds left at its setting of 8, and it
was not repeated on another machine.
