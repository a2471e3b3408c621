==========================================
Ilex-L1D
==========================================

Ilex-L1D is the word-granularity banked sector L1 data cache of a vector
server core, built in ASAP7 for 850 MHz and in a 950 MHz speed grade. Its
documents are listed below.

.. toctree::
   :maxdepth: 2

   spec
   interface
   models
   design_review
   integration
   release_notes
   handoff_manifest
   handoff_manifest-950
