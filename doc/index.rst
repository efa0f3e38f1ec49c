Magelang-SCR
============

Magelang-SCR is the SPAD column router and TDC histogrammer of a line-scan dToF sensor, one 64-column stripe
per placement, in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   release
