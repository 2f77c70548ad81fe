npv_gateway
===========

The N_Port virtualization gateway between 16 server ports and two 2GFC uplinks, hardened in sky130hd at 83.33 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   upstream_pipeline
   design_review
   integration
   verification
