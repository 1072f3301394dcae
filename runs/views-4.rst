.. ============================================================================
.. views-4.rst : hand-off views of the signed-off layout read back
.. ============================================================================

=====================================
Run views-4: Hand-off Read-back
=====================================

``make views`` and ``make views-check`` ran on the layout of run signoff-4
(commit 43674e3); run views-release repeated them in the release clone with
the same results. Details are in the hand-off document, section 10.3.

==========================================  ====================================
Check                                       Result
==========================================  ====================================
LEF against GDS and DEF                     PASS
Physical netlist against the DEF            PASS, 464,417 instances
Netlist equal to the RTL                    PASS
SDC with SPEF, 2 modes x 3 corners          PASS, within 7.6 ps of sign-off
Liberty ff_n40C_1v95                        PASS, within 9.7 ps
Liberty ss_100C_1v60                        FAIL, 7 arcs 22.1 to 26.8 ps fast
Liberty tt_025C_1v80                        FAIL, 7 arcs 11.8 to 14.3 ps fast
==========================================  ====================================

The failing arcs are rising APB data outputs (prdata[0], [4], [5], [6],
[13]). They stand as a listed miss in signoff/pending. OpenROAD's model
writer, tried at ss, failed on 330 arcs and was not taken. The bad-input
demonstrations of run views-dev were not repeated here.
