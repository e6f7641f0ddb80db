lamoni-encap
============

.. toctree::
   :maxdepth: 1

   specification
   interface
   verification
   integration
   design_review
