Pasilla-CHZ
===========

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path, hardened in the ASAP7 PDK and run on one 1228.8 MHz clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   verification
   release
