===========
tansy-ecc
===========

tansy-ecc is the SEC-DED read return path of one HBM3E channel, built in ASAP7
at 1.0625 GHz. It corrects each 32-byte sector from the PHY read FIFOs, rereads
what it can't correct, and returns sectors to the L2 crossbar in the order the
scheduler issued the reads.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   change_order
