exedra-npu
==========

exedra-npu is the four-tile sparse delta convolution engine of an always-on
camera SoC, built in ASAP7 at 1.475 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   floorplan
   top_floorplan
   verification
   protocol_models
   design_review
   integration
   release
