orthoclase-sed
==============

.. toctree::
   :maxdepth: 2

   plan
   interface
   units
   lane_mpeg2
   lane_vc1
   design_review
   physical_checks
   integration
   integration_tables
