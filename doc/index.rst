Baboon-ADF
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
