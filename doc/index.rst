RAINDROP-TTR
============

RAINDROP-TTR is the baseband chip of a common-view GNSS time-transfer
receiver in IHP SG13G2. It tracks six satellites on L1/E1 and L5/E5a with
twelve correlators (two in each of six channels) at 140 MHz, closes the carrier and code loops every
epoch, and gives the host per-second clock residuals and a quadratic fit per
track over SPI.

.. toctree::
   :maxdepth: 2

   specification
   interface
   processing
   design_review
   integration
