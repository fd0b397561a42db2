Outlines of the levels
======================

The die and core outlines of each level, read from the floorplan stage's log
(``IFP-0100`` to ``IFP-0103``) of the rebuild on commit 65ee126, whose
synthesis inputs are those of the RTL freeze (27891ec). The floorplan stage
sizes the core from ``CORE_UTILIZATION`` and shapes it with
``CORE_ASPECT_RATIO`` (``flow/KIT/config.mk``) so that the die, the core plus
``CORE_MARGIN`` on each side, is 1.5:1. These figures hold while the RTL and
those settings stay as they are.

================= ============ ========================== ======================== ==============
Level             Starting     Die, width x height (um)   Core, width x height     Core area
                  utilization                             (um), lower left corner  (um2)
================= ============ ========================== ======================== ==============
tap_adapt_asap7   54%          115.479 x 76.985           111.402 x 72.630,        8,091.1
                               (8,890.2 um2, 1.5000:1)    at (2.052, 2.160)
tap_adapt_sg13g2  52%          1,251.680 x 834.500        1,211.520 x 790.020,     957,125.0
                               (1,044,527 um2, 1.4999:1)  at (20.160, 22.680)
================= ============ ========================== ======================== ==============

The limits of the specification are a die of at most 8,900 um2 (ASAP7) and
1,045,000 um2 (IHP), and a width over height of 1.49 to 1.51. The outlines
before this change were 114.471 x 77.651 um (1.474:1) and 1,241.645 x
841.135 um (1.476:1), with equal margins around a 1.5:1 core.
