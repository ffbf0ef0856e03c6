Register after the selects
==========================

The plan puts a register between the per-tap selects and the segment
accumulators, and the lanes had none (review finding R4-1). Each lane now
registers its four selected products, their two signs, the product valid
and the four tap flags that the accumulator uses, 79 flops a lane. A
product that was registered in the cycle before a round's clear is kept out
of the accumulator, so no product of an old round reaches a new one. The
round drains in 9 cycles instead of 8, and nothing else in the search
counts cycles on the lanes.

The search unit bench and the nine bench runs pass. A comparison of the
old and the new lane over 200,000 random cycles with stalls and clears
gave the old outputs one cycle later (run outside the project, not kept).

=============================== ============ ============ =================
figure                          before       after        run
=============================== ============ ============ =================
synthesized cells               60,502       61,077       synthesis alone
registers                       12,813       13,129       synthesis alone
area with RAMs (um2)            1,962,889    1,980,057    synthesis alone
placed cells                    74,278       75,092       r1
search_cycles (bench)           463          465          r1
acq_cycles (limit 13,800)       6,375        6,444        r1
latency_cycles (limit 330)      269          269          r1
lone search, LANES = 4          833          843          search unit bench
coverage, lines and branches    97.0%, 95.0% 97.0%, 95.0% r1
mutants, all and control        29/30, 16/20 29/30, 16/20 r1
=============================== ============ ============ =================

Worst slack per mode and corner from the sign-off timing on extracted
parasitics, before on the layout of 19dcda8 (RTL of 4352f2a) and after on
r1 (RTL of 0d4d1e4, fill added), in ns:

============ ================= ========= ========= ========= =========
mode         corner            setup     setup     hold      hold
                               before    after     before    after
============ ================= ========= ========= ========= =========
func         slow_1p08V_125C   1.183     1.158     0.217     0.313
func         typ_1p20V_25C     1.913     1.954     0.107     0.156
func         fast_1p32V_m40C   2.236     2.247     0.041     0.067
shift        slow_1p08V_125C   15.980    15.845    0.217     0.313
shift        typ_1p20V_25C     18.882    18.793    0.107     0.156
shift        fast_1p32V_m40C   20.455    20.398    0.041     0.067
============ ================= ========= ========= ========= =========

The worst functional setup path at the slow corner moved from the coarse
detector (``u_coarse.stage[1]`` to ``u_coarse.above``, 1.183 ns) to the FFT
multiplier (``operand_a_re_held[4]`` to ``u_multiplier.p_re[32]``,
1.158 ns). Neither path passes through a lane, so the 25 ps is the spread
of a new placement and not a cost of the register. The lanes' own select
and accumulate paths are now split in two. Hold improved at every corner,
and the worst hold path is now ``u_capture.head_index[1]`` to
``u_coarse.load_index[1]``. Shift setup fell by up to 0.14 ns on the
``host_tx_tready`` input, against 15.8 ns of slack.

The sign-off run r1 (``signoff run`` on a build of the working tree after
0d4d1e4) failed two checks. ``gatesim`` failed every bench run on the
synthesized netlist from its second random start state, which was a bench
fault (the bench fix record in ``runs.rst``). ``record`` failed on power
(54.98 against 53.25 mW) and timed endpoints (66,820 against 65,240), which
the new registers move. Every other check passed, DRC and LVS with the fill
in the GDS.
