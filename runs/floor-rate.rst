.. ============================================================================
.. floor-rate.rst : detection margin of bursts at the pen's highest rate
.. ============================================================================

=========================================
Run floor-rate: Detection at the Top Rate
=========================================

The detection defaults of the Detector section 13.6 were chosen from a
single burst after priming. This run measures the margin of a burst over
its threshold when bursts follow at the pen's highest rate, 240 a second,
that is 800 lags apart, with the detector model at its reset settings
(MAG_SHIFT 22, NF_SHIFT 9, THRESH 32.0, PRIME 1024, STOP 240, HOLDOFF 700).
Each microphone receives the chirp template's I part at the burst level, 9
lags after the microphone before it, in Gaussian noise of 30 LSB rms
(seed 21, five lanes). The margin is the largest magnitude over the
threshold in force at that lag, within 64 lags of the correlation peak.

::

  python3 model/upt_detect.py --floor-study

  bursts of 6,500 LSB, 800 lags apart, noise 30 LSB rms, reset detector settings
    burst 0: peak over threshold 2.28 to 2.36
    burst 1: peak over threshold 1.42 to 1.47
    burst 2: peak over threshold 1.22 to 1.25
    burst 3: peak over threshold 1.17 to 1.20
    burst 4: peak over threshold 1.09 to 1.19
    burst 5: peak over threshold 1.07 to 1.12
    burst 6: peak over threshold 1.06 to 1.09
    burst 7: peak over threshold 1.06 to 1.09
  32 bursts at levels drawn from 5,000 to 8,000 LSB: 19 passed the threshold nowhere

Each burst's correlation climbs over about 255 lags before its main lobe,
and the floor follows that climb. With a time constant of 512 lags it has
not fallen back when the next burst comes 800 lags later, so the margin
shrinks from burst to burst and settles a few percent above 1. A burst
weaker than the ones before it then triggers at no microphone. The run
changes no setting. Its figures are given in the Detector section 13.6, and
no other seed, level or lane count was run.
