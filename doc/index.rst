Lynchet-HJ
==========

Lynchet-HJ is an eight-lane cuckoo hash-join probe engine in ASAP7 at
1.06 GHz, built as eight hardened slices under one top, with scan, memory BIST
and a JTAG TAP.

.. toctree::
   :maxdepth: 2

   specification
   interface
   verification
   integration
   production_test
   design_review
   release
