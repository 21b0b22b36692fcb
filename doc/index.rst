hussar-mgm
==========

hussar-mgm is the More Global Matching disparity block of the stereo camera
SoC, built in IHP SG13G2 at 102 MHz. It takes a rectified 8-bit stereo pair in
one raster pass, one pixel pair every three core cycles, and returns a
disparity and its matching cost for every pixel, a fixed number of cycles
after the pixel's 5x5 census window is complete. The top level,
``hussar_mgm``, holds fourteen SRAMs and four copies of one hardened
aggregation tile, ``mgm_tile``.

Start with the interface if you connect or verify the block, and with the
plan if you work on its RTL or layout.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   verification
   design_review
