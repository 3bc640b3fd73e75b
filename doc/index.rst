Karibibite-PCA
==============

Karibibite-PCA is the band-covariance and Jacobi eigendecomposition engine of
a hyperspectral imaging satellite's on-board processor. It sits between the
band-binning front end and the spectral compressor and computes a new basis
for every frame. It is hardened on IHP SG13G2 at 133 MHz as four copies of one
tile and a top level with 16 SRAMs.

.. toctree::
   :maxdepth: 1

   specification
   interface
   microarchitecture
   frontend
   matrix
   jacobi
   angle_pipeline
   floorplan
   clocking
   verification
   design_review
   checks
   integration
   release_notes
