.. ============================================================================
.. place-noregion.rst : TDM logic with and without a placement region
.. ============================================================================

=====================================
Run place-noregion: TDM Region
=====================================

1 Run
=====

The run repeats place-d045 on the same netlist with the TDM region's members
left out, so that the placer alone places the TDM receiver and the sample
FIFO.

2 Result
========

Without the region the placer drew the TDM registers toward the history
writer and the bank, over the whole central region. The spread of their
places (one standard deviation) is compared below.

====================  ====================  ====================
Unit                  Without region (um)   With region (um)
====================  ====================  ====================
u_tdm_rx              422 by 566            64 by 57
u_sample_fifo         412 by 593            66 by 71
u_history             389 by 598            272 by 313
====================  ====================  ====================

The tdm_bclk tree would have covered the central region, and the FIFO's
storage registers lay up to 3.06 mm from the core_clk pin. With the region
the TDM logic stays within 240 by 300 um below the TDM pins, and the history
writer follows it toward the inner corner. TNS and overflow differ little
(-12.775 against -13.299 ns, 2 edges in both). The region was kept.

3 Open
======

The tdm_bclk tree was not built, so the gain in its insertion delay and skew
is not measured yet.
