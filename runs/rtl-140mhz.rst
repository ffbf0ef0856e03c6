RTL changes for 140 MHz
=======================

The first timing of release 2.0 at 7.142 ns (``first-timing-3.0.rst``)
named the classes below. Each was cut in the RTL at its cause, with the
unit's bench and the locked top-level bench run after every change. The
synthesis estimate moved by 0.3 to 1 ns between runs of nearly the same
RTL, because synthesis gives time it sees as spare back as area, so the
changes were judged by the logic on the path and then on the routed block.
From 0bc8fff synthesis also counts the constraints' 5% late derate in its
estimate, which took the estimated total negative slack before repair from
-351 to -138 ns on the same RTL.

Changes by class
----------------

*FFT datapath and complex multiplier* (``u_fft.stage[2]`` to
``operand_a_sum_held[16]``, -0.375 ns, 23 endpoints, of which 15 were
multiplier outputs). For scaling, the equalizer hands P' straight to the
sum and difference registers instead of through the multiplier's operand
adds. A register now stands between the butterfly's add and the operand
add, and ``first_stage`` and ``odd_stage`` are registered copies of the
stage decode. The multiplier holds its second factors as radix-4 digits and
registers the partial products as a sum row and a carry row, which are
added in a second cycle. A stage takes 39 cycles instead of 37 and the
product 3 cycles instead of 2.

*Rotator's CORDIC stages* (``direction_e[6]`` to ``stage_xy_c[15]``,
-0.293 ns, 40 endpoints). Two micro-rotations a cycle over six stages
instead of three chained add/subtracts, and three angle steps a cycle. The
rotated pair is two cycles later.

*Channel estimator* (``gap_shift[0]`` to ``channel[31]``, -0.300 ns). The
rounding term enters as the carry of the add to H(a), and the gap's shift is
held one-hot. The result is the same in every state.

*dm_ready into the output queue* (-0.212 ns routed, about 14 gate levels).
``pending`` selects among its count one up, one down and held, so the port
meets a select instead of an add.

*Correlator lanes* (``sign_q`` to ``seg_im[21]``, -0.377 ns). The products
are inverted before the product register and the accumulators are split
into two halves of 11 bits, the high half a cycle later. The segment result
is one cycle later and the drain takes 10 cycles instead of 9.

*Peak search* (``seg_done`` to ``g_unit[0].part[8]``, -0.174 ns). A
register of the two magnitudes' absolute values stands between the pick and
the magnitude sum, and the compare runs beside the negations. The drain
takes 11 cycles, a round at four lanes 80 instead of 78.

*Broadcast into the shift-add block* (``bc_sample`` to ``reg_q13``, +0.093
ns, 28 endpoints near). A second broadcast register, ``bc_sample_copy``,
feeds the multiples 9x to 15x, and 11x and 13x are three-row sums.

*Coarse detector* (``pl_newer[12]`` to ``above``, -0.264 ns, 50
endpoints; the ring, -0.143 ns; the queue, -0.005 ns). Stage 1 holds
max(R, Q) and the threshold, stage 2 forms the product and ``above`` takes
the sign of the difference. The warm-up rules load with the head register.
The detection's start and shifts are prepared in stage 1. On the integrated
block the term path then showed up (``phase[3]`` to ``term_0[13]``, -0.087
ns in run m5): the multiplier operands now load a phase ahead, with the
right factors as radix-4 digits, and both squarer inputs are registered a
cycle ahead. No detector cycle moves.

*Vectoring CORDIC* (``vec_y[19]`` to ``vec_x[19]``, -0.178 ns). The
micro-rotation direction comes from a register for each adder, loaded from
the sign of the new y. ``cordic_done`` still comes 17 cycles after the
start.

*Sample capture* (``pin_tag[1]`` to ``head_index[23]``, -0.132 ns). The
entering sample's index comes from registered increments of the newest
entry of its stream, split into two halves, instead of from the tag through
a counter select and an adder.

*Job scheduler* (``queue_read_pointer[1]`` to ``job_symbol[2]``, -0.292
ns, 58 endpoints). The head of the queue, its due byte and its slack come
from flops loaded a cycle ahead. No cycle moves.

*Configuration decoder* (near). The header length is stored less one, and
rejected packets are counted a cycle after the word that rejects them, which
the status report cannot see.

Cycle figures
-------------

=================================== =============== ===============
figure (top-level bench)            release 2.0     release 3.0
=================================== =============== ===============
acquisition, worst of 16 bursts     6,444           6,686
search                              465             486
uncontended latency                 269             302
contended latency                   5,808           6,073
=================================== =============== ===============

The bounds stay in cycles: acquisition within 13,800 and uncontended
latency within 330. Of the 33 added cycles of latency, 2 come from the
rotator (269 to 271) and 31 from the FFT's butterfly and multiplier
registers and the equalizer's moved slots (271 to 302). The figures are the
top-level bench's under the sign-off (run fn7, ``--only
lock,design,bench,coverage,mutants`` on f94caaf).

Checks of the changed RTL
-------------------------

On f94caaf the bench passed all ten runs, coverage was 97.5% of lines
(2,841 of 2,914) and 95.8% of branches (1,138 of 1,188), and the mutant draw caught 28 of 30 over all modules
(bar 85%) and 15 of 20 in the control logic (bar 70%). Release 2.0 caught
30 of 30 and 17 of 20 on its own draw. The survivors and the unit checks
that catch them are in the verification plan (Mutants of the 140 MHz
RTL).
