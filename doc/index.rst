Daloa-RXPCS
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   design_review
   integration
   own_checks
   rtl_freeze
   release_1.0
   release_1.1
   release_1.2
   release_1.3
