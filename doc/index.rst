Gerygone-DCT
============

Gerygone-DCT is the DRAM-cache tag controller of the server SoC: it keeps the page entries of one HBM stack used as a cache in front of DDR5 and CXL memory, and answers four lookups per cycle from the mesh. It is built on ASAP7 at 800 MHz as eight tag slices under a top.

.. toctree::
   :maxdepth: 2

   plan
   interface
   slice
   top
   models
   design_review
   integration
