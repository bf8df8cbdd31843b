Memory-region translator
========================

The memory-region translator (MRT) of the NIC checks rendezvous DMA requests
against registered memory regions and translates them into physical
segments for the DMA engine.

.. toctree::
   :maxdepth: 1

   interface
   plan
   integration
   flow_setup
   design_review
   protocol_models
   release
