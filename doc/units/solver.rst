.. ============================================================================
.. solver.rst : TDOA solver and alpha-beta tracker
.. ============================================================================

15 Solver and tracker
=====================

The solver (``upt_solver``) takes the six arrivals of a burst from the
picker, finds the pen position by Gauss-Newton iterations on the range
differences against microphone 0, and passes the fix through an alpha-beta
tracking filter. All arithmetic runs on one multiply-accumulate pipeline
around a signed 32x9 multiplier (``upt_solver_mul``), which forms each 32x32
product in four passes, one sequential divider (``upt_solver_div``) and one
sequential square root (``upt_solver_sqrt``). A microprogram of 117 steps
drives them and keeps its operands in a register file of seventeen 32-bit
words. The ports are those of section 5.3, and the unit adds none.

A burst is taken when ``pick_valid`` and ``pick_ready`` are both high. The
arrivals, found flags and lag are latched, ``pick_ready`` falls and ``busy``
rises. The report appears with a one-cycle ``rep_valid`` at most about 9,900
cycles later, and ``pick_ready`` rises again in the next cycle. The
report outputs are registered, reset to zero and held until the next report.

15.1 Number formats
-------------------

The table below gives the format of each quantity. Q.n denotes a signed
fraction with n bits after the point, stored in a 32-bit register word unless
a width is given.

===============================  =====================  ====================================================
Quantity                         Format                 Formed as
===============================  =====================  ====================================================
position x, y, z                 16 bits, 1/16 mm       solver state, report fields
arrival difference a_m - a_0     17 bits, 1/16 sample   exact
offset u = p - q_m               17 bits, 1/16 mm       exact, with q_z = 0
squared distance S               40-bit accumulator     exact sum of three squares
distance D_m                     20 bits, 1/64 mm       floor(sqrt(16 S))
reciprocal R                     27 bits                floor(2^34 / max(D_m, 256))
unit vector e = u / D            Q.24                   round(u R / 2^8)
Jacobian row g = e_m - e_0       Q.24
range difference d_m             1/64 mm                round((a_m - a_0) SOUND / 2^10)
residual r_m = D_m - D_0 - d_m   1/64 mm
A = sum of g g^T                 Q.24                   each product round(g_i g_j / 2^24)
b = sum of g r                   2^-16 mm               each product round(g_i r / 2^14)
cofactors c                      Q.21                   each product round(A A / 2^27)
determinant                      40 bits, Q.26          each product round(A c / 2^19)
numerators n                     40 bits                each product round(c b / 2^20) or round(A b / 2^20)
step                             1/16 mm                11-bit quotient in 1/32 mm, rounded
track position, velocity         16 bits, 1/16 mm       velocity per report
===============================  =====================  ====================================================

Every product is rounded half up at its shift (the bit below the shift is
added) and saturated to 40 bits. Every sum in the accumulator saturates at
40 bits. A result written to the register file saturates to 32 bits, and one
written to a position, track position or velocity saturates to 16 bits.

15.2 Datapath
-------------

One step of the microprogram either issues one multiply-accumulate or does
one control action. A multiply-accumulate selects two operands from the
register file or from fixed sources (the offset u, the arrival difference,
D, R, SOUND, ALPHA, BETA, the constant 1 and the position, track position
and velocity of one axis), multiplies them, shifts the product right by 0,
8, 10, 14, 19, 20, 24 or 27 bits with rounding, and adds or subtracts it to
zero or to the accumulator. The result goes to the accumulator and, if the
step names one, to a register.

A step issues over four cycles. The operands are registered in the first,
and operand b then shifts down one byte a cycle, so that the multiplier sees
its bytes low first, the last one signed. Each pass forms the two 17x9
products of a with the byte and adds the sum of the pass before, shifted down
one byte. The low byte of each of the first three pass sums is a byte of the
product, and the last pass sum gives its upper 40 bits. The fourth issue
cycle advances the microprogram and enters the step into the pipeline.

The table below lists the pipeline stages of one step, counted from its last
issue cycle.

=======  ==============================================================
Stage    Work
=======  ==============================================================
0        last byte of operand b registered
1        two 17x9 partial products
2        pass sum, 64-bit product
3        shift, rounding bit, saturation to 40 bits
4        accumulate with saturation
5        write-back
=======  ==============================================================

Steps that do not depend on each other issue every four cycles. A step that
reads a register written by a step still in the pipeline is marked to wait
until the pipeline is empty, and every control step waits too. No step adds
to a register directly. Each normal-equation sum is loaded into the
accumulator by a step of its own (the register times 1) and written back by
the next step, so the register file is read only at issue, where the wait
above covers every dependence.

The threshold compares against DET_FLOOR and TRACK_CFG.LOST are taken when
the determinant, c_zz or a tracker residual is written back, and the control
steps use the registered result.

The divider is a restoring divider of one quotient bit per cycle, 27 bits for
the reciprocal and 11 bits for a step. A quotient that does not fit
saturates to all ones. The square root produces 20 bits, one per cycle, from
a 40-bit radicand.

15.3 Solve
----------

The solve runs the following steps.

1. The start point is the tracker's prediction (track position plus
   velocity, saturated to 16 bits) when a track is held, else
   (START_XY.x0, START_XY.y0, START_Z.z0). Its z is raised to ZMIN if it is
   below.
2. If microphone 0 was not found, or fewer than two of microphones 1 to 5
   were found, the solve is skipped and the report is flagged as failed. It
   carries the start point of step 1, with z raised to ZMIN, and QUALITY 0.
3. Each iteration clears A and b. For microphone 0 and then each other found
   microphone it forms u, S, D, R and e. Microphone 0 keeps e_0 and D_0. Each
   other microphone forms g, d_m and r_m and adds its terms to A and b.
4. The six cofactors and the determinant are formed.
5. If the determinant exceeds DET_FLOOR, the 3x3 step is taken. The z step
   is computed first. If z is already at ZMIN and the z step would take it
   below ZMIN, the 3x3 step is dropped for the 2x2 step of rule 6, which is
   taken only when c_zz exceeds DET_FLOOR. Otherwise the solve fails. In
   that iteration only the x and y quotients count for the stop rule of
   step 9. When the 3x3 step is not dropped, the x and y steps follow.
6. Else, if c_zz (the 2x2 determinant, Q.21) exceeds DET_FLOOR, the 2x2 step
   for x and y is taken with z held. Else the solve stops and is flagged as
   failed, and the report carries the position reached.
7. Each step component is the quotient abs(n) 2^14 / det (3x3) or
   abs(n) 2^6 / c_zz (2x2), an 11-bit number in 1/32 mm, rounded to 1/16 mm and
   given the sign opposite to n. A step component is therefore at most
   64 mm, which keeps a start far from the pen from diverging.
8. The position is updated, x and y saturating to 16 bits. A z below ZMIN is
   set to ZMIN and the report is flagged as clamped.
   ZMIN is read at the start point and at the z check and update of each
   iteration, and nowhere else.
9. The solve stops when every quotient of the iteration is below 2 (an update
   of less than one LSB) or after SOLVE_CFG iterations. A SOLVE_CFG of 0 runs
   one iteration and one above 8 runs eight.

The residuals of an iteration are evaluated at the position that the
iteration starts from.

15.4 Tracker
------------

After a fix the tracker runs one of three cases. With TRACK_EN low the raw fix
is reported and no track is kept. With no track held (after a core reset, a
TRACK_RESET pulse or TRACK_EN low) the fix is loaded as the track position
with zero velocity and reported. With a track held, each axis forms

- predicted = position + velocity
- residual = fix - predicted
- position = predicted + round(ALPHA residual / 256)
- velocity = velocity + round(BETA residual / 256)

and the new track position is reported. If the residual of any axis exceeds
TRACK_CFG.LOST in magnitude, the track is lost and the fix is loaded instead.
A failed solve leaves the track unchanged. ``tracking`` is high while a track
is held.

A pen that moves much more than 200 mm between bursts may not converge in
eight iterations from the prediction, mostly in z. The fix is then loaded as
a lost track with a large quality figure, and the next burst starts from it
and converges.

15.5 Report
-----------

``rep_lag`` is the trigger lag of the burst. ``rep_quality`` is the largest
magnitude of the residuals r_m of the last iteration, in 1/16 mm (the 1/64 mm
value shifted right by 2), saturated to 0xFFFF. It is 0 when the solve was
skipped.

The status word is given below.

=======  ==========  ============================================================
Bits     Name        Meaning
=======  ==========  ============================================================
3:0      ITER        iterations run, 0 to 8, counting one in which the solve failed
4        FALLBACK    a 2x2 step was taken or tried in some iteration
5        ZCLAMP      z was raised to ZMIN after some iteration
6        LOADED      the fix was loaded into the tracker
7        LOST        the track was lost (LOADED is also set)
8        BYPASS      TRACK_EN was low, the raw fix is reported
9        FAILED      no fix, because the solve was skipped or the 2x2 step failed
15:10    MISSING     bit 10 + m set: microphone m was not found
=======  ==========  ============================================================

15.6 Register values
--------------------

The fixed point above needs the following reset values in section 6. Those
of START_XY, START_Z, SOLVE_CFG and TRACK_CFG are the provisional values
unchanged.

===========  ==========  ===============================================================
Register     Reset       Reason
===========  ==========  ===============================================================
START_XY     0x06400A00  tablet centre (160, 100 mm)
START_Z      0x00100140  z0 = 20 mm, ZMIN = 1 mm
SOLVE_CFG    0x00000008  eight iterations
DET_FLOOR    0x00008000  2^-11 in Q.26, near the median 3x3 determinant at z = 1 mm
TRACK_CFG    0x0C806080  ALPHA = 0.5, BETA = 0.375, LOST = 200 mm
===========  ==========  ===============================================================

DET_FLOOR is unsigned. It is zero-extended in both compares, against the
signed 40-bit 3x3 determinant as Q.26 and against the signed 32-bit c_zz as
Q.21. Over the tablet, c_zz stays
above 3.5 x 10^6 with six microphones, so the 2x2 step does not fail in
normal use.

15.7 Solve time
---------------

Most of an iteration goes to the square root (20 cycles) and the reciprocal
(27 cycles) of each microphone and to the four issue cycles of each
multiply-accumulate step. Eight iterations and the tracker take at most about
9,900 cycles (115.1 us at 86.016 MHz, 100.7 us at 98.304 MHz), against a
burst interval of at least 358,400 cycles (409,600 at 98.304 MHz).
The longest solve in the unit bench took 9,881 cycles. A multiplier of one
pass per step, as the unit had before, took 5,447 cycles for the same solve.

15.8 Size and timing
--------------------

The unit was synthesized alone for sky130_fd_sc_hd at ss_100C_1v60 against
the 11.6257 ns core clock of release 1.3 with 0.349 ns uncertainty and 2 ns
at its ports, and not again at 10.1725 ns. The
table below gives the cells of each module, with the hierarchy kept, before
and after the multiplier was cut to one byte of b a pass.

==================  ===========  ===========
Module              One pass     Four passes
==================  ===========  ===========
upt_solver_mul      3,369        1,154
upt_solver_div      563          554
upt_solver_sqrt     339          335
upt_solver          7,400        6,777
total               11,671       8,820
==================  ===========  ===========

The flat netlist has 8,801 cells, 1,725 of them registers, against 11,725
and 2,192 before and about 8,000 planned. Of the 1,725 registers, 544 hold
the register file. The figures of both columns come from the same runs of
synthesis on the two versions of the RTL.

Synthesis spends any spare time on area, so the slack of a netlist built for
the core clock stays small whatever the depth of its stages. The path report
(ideal clocks, wires estimated from the fan-out) gives +0.11 ns on it, at the
multiplier's partial products. The stages are judged instead by a netlist
built for 10.4 ns, which meets that clock with +0.11 ns by the same report.
The table below gives the worst endpoints of that netlist timed at the core
clock, beside those of the one-pass unit built the same way.

======================================  ==========  ===========
Worst endpoint, netlist built 10.4 ns   One pass    Four passes
======================================  ==========  ===========
microphone offset                       +1.24 ns    +1.60 ns
jump on a lost track (from LOST)        +1.28 ns    registered
multiplier partial products             +1.31 ns    +1.34 ns
accumulator                             +1.78 ns    +1.40 ns
square root step                        +1.69 ns    +1.70 ns
======================================  ==========  ===========

The netlist built for 10.4 ns has 8,873 cells. Placement has not been run on
the unit alone.

15.9 Error bound
----------------

The figures below are the error of the first fix after reset (started from
START, tracker loading the fix) on exact arrivals: a_0 = 0 and, for every
other microphone, its distance difference to microphone 0 in samples,
rounded once to 1/16 sample. A pick rounds each arrival on its own. The pen is placed on a 10 mm
grid over the 320 x 200 mm tablet of table 6.1 (693 points) at each height.
The reference column gives the x-y error of a double-precision least-squares
solve of the same arrivals with z held at its true value, which is the part
due to the arrival resolution alone. The figures were made by
``python3 model/upt_solve.py --study --step 10``.

The table gives the errors and the largest quality figure in mm, the number
of solves that took a 2x2 step and the most iterations run.

======  =======  =======  =======  =======  =============  ============  ==========  ===========
z       xy max   xy rms   z max    z rms    reference xy   2x2 solves    iterations  quality max
======  =======  =======  =======  =======  =============  ============  ==========  ===========
0       3.234    0.171    10.875   2.524    0.125          350           8           0.875
1       0.312    0.050    9.875    1.886    0.059          324           8           0.438
5       0.312    0.064    6.312    1.580    0.068          48            8           1.812
20      0.258    0.062    1.875    0.426    0.081          0             8           0.062
======  =======  =======  =======  =======  =============  ============  ==========  ===========

The x-y error stays within 0.32 mm except with the pen on top of a
microphone at z = 0 (up to 3.3 mm at a corner microphone), where the
distance to that microphone falls below the 4 mm clamp of the reciprocal. The z error is
larger near the tablet, because the z column of the Jacobian falls with z.
At z = 0 the report cannot go below ZMIN, so its z error is at least 1 mm.
Most solves run all eight iterations, because the last bit of z moves by one
LSB from one iteration to the next.

15.10 Verification
------------------

The model ``model/upt_solve.py`` is bit-accurate to the RTL and generates the
unit bench cases in ``tests/cases/solver/``. The bench ``tests/unit/solver``
drives 96 bursts through the solver and compares every report bit for bit.
The table below lists what the cases cover.

==================================================  =======================================
Case                                                Expected
==================================================  =======================================
first burst after reset, pen at z = 0               2x2 fallback, z clamped to ZMIN, loaded
first burst after a core reset, z = 5 mm            3x3 solve, loaded
pen moving at z = 5 mm                              filtered by the track
track at z = 2 mm, pen touching at z = 1 mm with    x and y follow, 2x2 step and clamp
range errors up to 0.1 mm                           where z would fall below ZMIN
jump of 210 mm                                      track lost, fix loaded
one and two microphones missing                     solve with the rest, MISSING set
microphone 0 missing, only one other found          FAILED, no tracker update
TRACK_EN low                                        raw fix, BYPASS
core reset 700 cycles into a solve                  no report, idle and known outputs
twelve positions over the tablet, z = 0 to 40 mm    first fixes
sixty random strokes with range errors of 0.1 mm    tracked fixes, 2x2 steps, clamps and
rms and random missing microphones                  failures in varied mixes
==================================================  =======================================

The bench runs in the four-state simulator and in Verilator. It also checks
that no output is unknown in or after reset, that each report is one cycle
long and that every burst gives exactly one report.
