Zoom trigger
============

.. toctree::
   :maxdepth: 2

   specification
   datapath
   interface
   host_protocol
   host_program
   ethernet
   record_path
   memory
   clock_reset
   pins
   floorplan
   model
   test_plan
   design_review
