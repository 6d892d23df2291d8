.. ==========================================================================
.. index.rst
.. Table of the layout runs
.. ==========================================================================

=========
Run Table
=========

Each run that decided something has a record in this folder. The runs are
listed in the following table. Setup is at the slow corner, and every
figure before the clock tree uses ideal clocks. Area is the standard-cell
area at the stage reached.

=====  ============  ==================  =========  =========  =========  ========  =====  ============
Run    Clusters      Stage reached       WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
=====  ============  ==================  =========  =========  =========  ========  =====  ============
r01    3, 4, 5       synthesis           --         --         --         --        --     446,774 (3)
r02    4             placement           +0.378     0          -0.477     0         --     634,375
r03    4             placement           +0.282     0          -0.482     0         --     641,567
r04    3             placement           +0.357     0          -0.504     0         --     580,214
r05    3             placement           +0.339     0          -0.333     0         --     578,748
=====  ============  ==================  =========  =========  =========  ========  =====  ============

Overflow is that of a global route run on the placed database. No run has
reached detailed routing, so no DRC count exists yet. Run r05 was not kept.
