.. ============================================================================
.. reset-trees.rst : placement of the reset trees of release 1.5
.. ============================================================================

=====================================
Run reset-trees: Reset Tree Placement
=====================================

1 Cause
=======

Up to release 1.4 the placer and the slew repair buffered the core reset as
strings along its route, and after routing it passed 35 cells in series
with 0.650 ns of recovery slack at ss (run signoff-14). Release 1.5 builds
one buffer tree for each reset right after global placement and marks it
dont_touch (Floorplan and Clocking, section 6.3). Where the root and its
long nets stand was decided in the layouts below, all of commit 701f729's
RTL, each built from the floorplan to GDS with ``make final`` on 8 threads.

2 Runs
======

The first tree, with the root beside the synchronizer, left a 2.8 mm root
net to the four top buffers. The router's estimate flagged that net in the
placement, tree and ECO stages:

::

  [WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins:
    reset_tree_core_clk_root_out may move by 0.72 of the supply. ...

Routing the nets above the leaves at twice the layer's spacing did not
clear the flag, and the sign-off run of that layout (electrical check, at
commit 0ed7a2c) found the net's far end too slow:

::

  fail slew/func/ss_100C_1v60: 3 pins over; worst reset_tree_core_clk_l4_1/A 2.453 ns (at most 1.5), ...

A repair of the tree nets alone, with every other net held, strung up to 30
repeaters along the long nets and sized the root down to buf_2, because the
tree buffers were free. The recovery slack at placement fell from 5.5 to
1.36 ns, and that layout was not routed. In the kept layout the
synchronizer, its multiplexer and the root move to the centre of the top
level, and the same repair runs with the tree buffers held. It put 12
repeaters into two nets, and no later stage flags a tree net. An electrical
and slack run of the sign-off on it passed:

::

  PASS  electrical   19 of 19 items passed, 228 s
  PASS  slack        45 of 45 items passed, 228 s
  figures: period_ns=10.172 setup_slack_ns=0.80642 hold_slack_ns=0.15114

The layouts are compared below. Slack is the core reset's worst recovery
at ss on placement estimates with ideal clocks.

=================================  ==========  ============  ==============  =================
Tree                               Repeaters   Flagged nets  Recovery (ns)   Electrical
=================================  ==========  ============  ==============  =================
Root beside the synchronizer       0           1, every      5.55            3 slew misses
                                               stage                         (2.453 ns)
Tree repair, buffers free          30          0             1.36            not routed
Root at the centre, buffers held   12          0             5.21            19 of 19 pass
=================================  ==========  ============  ==============  =================

3 Also found
============

The tree nets of the first layout were named as the buffers that drive
them. The extracted netlist then gave one name to a cell and a net, the
sign-off's netlist read stopped on it, and a timer dropped the nets' inner
nodes (Design Review, row S4). The nets are now named ``NAME_out``. The
tree stage's hold repair of the second layout put a buffer between the two
stages of u_sample_fifo.u_state_sync, whose stages hung on two leaves
(row S1). Each first stage's net is now dont_touch once the chains exist,
and each second stage takes its first stage's clock net after the tree.

No glitch on the tree nets was simulated. The flags above are the router's
own estimate, and the sign-off has no noise check.
