.. ============================================================================
.. gating-rtl.rst : register clock gates in the RTL, bench and reset
.. ============================================================================

======================================
Run gating-rtl: Gated RTL on the Bench
======================================

The register clock gates of section 2.4 of the specification were added
unit by unit, and each unit was run alone on the locked testbench's workload
(``signoff run --only design,bench`` on a copy of the RTL with only that
unit gated). The report FIFO, SRAM wrappers, correlation bank and detector
passed. The register unit failed:

::

  fail run/test=workload: BENCH FAIL report 0: got x 0x0a00 y 0x0640 z 0x0140 quality 0x058f
  status 0x0211 lag 0x01f0, expected x 0x0780 y 0x0500 z 0x002e quality 0x0001 status 0x0048
  lag 0x01ef

The bench's registers run, with a random start state, passed on the same
RTL. In the workload run the synchronized core reset is low from time zero,
so it never falls, and the simulator applies an asynchronous reset only on
its edge. The configuration registers, behind a gate that a write strobe
opens, therefore saw no clock edge in reset and kept no reset value. With
the gate held open while the core is in reset (core_in_reset ORed into its
enable), the workload, registers and resets runs passed, and every unit's
gates of registers with reset values were given the same term (Design
Review document, row C4).

The unit benches then failed on two older gaps that the release 1.2 change
had left: infra_apb drove no track_drop into the register unit, which read
as unknown in the four-state simulator, and expected four bits in
IRQ_STATUS and IRQ_ENABLE. Both were mended in the bench. Every unit bench,
the bench's ten runs and the four-state reset check passed on the gated RTL
of commit 84fa7a0.
