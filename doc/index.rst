salmon-gbx
==========

salmon-gbx is a die-to-die ADC sample receiver in ASAP7. It takes the 8-bit samples of one 212.5 Gb/s PAM4 lane of a 1.6T optical DSP, 106.25 GS/s from a chiplet-attached ADC, over four D2D modules of eight lanes each. It deskews the lanes, checks each lane's CRC, crosses every module's forwarded 1 GHz clock into the 1.125 GHz core clock, reorders the flits in a 256-flit SRAM buffer, requests retransmission of lost or corrupted flits, and delivers 116-sample blocks in order to the DSP. The top level salmon_gbx holds four copies of the hardened partition module_receiver and sixteen SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_model
   integration
   verification
   design_review
