.. ============================================================================
.. cts-18.rst : core_clk insertion of the release 1.8 placement
.. ============================================================================

=====================================
Run cts-18: core_clk Insertion at 1.8
=====================================

The first release 1.8 layout (RTL of commit 528d942, the tree stage of
release 1.7) failed the project's clock report on the sign-off parasitics
of run signoff-18: core_clk reached its sinks 3.125 to 3.478 ns after its
port at ss, over the 3.30 ns limit, the latest a gated bank register.

::

  mode   domain  sinks srams   first    last    skew  limit insert  result
  func   core     8234    18   3.125   3.478   0.353   0.60   3.30  FAIL

The detector's run and staging registers and the window macros' port-0
read capture add about 600 core_clk sinks. The tree stage's six candidate
settings, timed on placement estimates, put the latest register clock pin
at 3.399 ns for the kept one and later for the others. The same
placement was taken through the stage's trials with more settings, each
built, timed and taken back in one session (buffer spacing in um, cluster
diameter in um and cluster size).

=================================  =================  ======================
Settings                           core_clk sinks     Note
=================================  =================  ======================
900, 200 to 300, 30                3.076 to 3.399     kept before
900 to 1,300, 250 to 400, 36 to    3.126 to 3.362
50
1,100, 200 to 300, 30              3.116 to 3.446
1,400, 200 to 300, 30              3.317 to 3.608
1,400 to 1,800, 250 to 400, 36 to  2.903 to 3.148     one level fewer
50
=================================  =================  ======================

The cluster diameter above 200 um changes nothing, because the size
bounds the clusters. A spacing of 1,400 um or more with clusters of 36 or
more takes out one repeater level. The stage keeps its trial of every
candidate and gains the setting 1,400 um, 300 um and 40, which it kept on
this placement. The layout was built again from the tree stage.
