lamoni-encap
============

.. toctree::
   :maxdepth: 1

   specification
   interface
   verification
   integration
   pin_order
   design_review
