First timing at 7.142 ns
========================

Release 3.0 runs the core clock at 140 MHz. Before any RTL change we timed
release 2.0 at the new period in two ways, with the constraints of commit
f62451c (func period, crossings and resets at 7.142 ns, scan ports at
2.857 ns):

* ``first-routed``: release 2.0's routed build (``make gds`` of its commit)
  timed by ``signoff run --only timing`` with the new constraints, and
  grouped by ``make path-classes PATH_STAGE=9_route`` on the flow's own
  extraction. No layout change.
* ``first-placed``: release 2.0's RTL synthesized and placed with the new
  constraints (``make place``), grouped at placement with ideal clocks.
  That run predates the RAM clock lead at placement (9b27b9b), so its
  history read group sits on the ideal clock.

The sign-off's timing on the routed build failed func setup at the slow
corner only:

::

    fail setup/func/slow_1p08V_125C: -0.45733 ns (at least 0), chan_tag[2] to
         u_capture.pin_tag[2]$_DFF_PP0_/D; 254 of 26954 endpoints miss, by 39.12 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.024126 ns (at least 0),
         u_capture.chan_ready$_DFF_PP0_/Q to chan_ready; 1 of 85 endpoints miss

Typical and fast setup passed (+0.239 and +0.625 ns), and hold passed at
every corner (+0.073 ns at fast).

Path classes
------------

Every failing class at the slow corner, and the near ones, with failing
endpoints, endpoints within 1 ns and the worst slack in ns. The routed
figures are the flow's extraction, which reads the chan_tag path 0.1 ns
better than the sign-off.

============================== ======== ======== ======== ======== ========
class                          routed   routed   routed   placed   placed
                               failing  near     worst    failing  worst
============================== ======== ======== ======== ======== ========
chan_* in                      3        29       -0.351   0        +0.258
chan_ready out                 1        1        -0.082   1        -0.061
dm_ready in                    2        107      -0.212   0        +0.155
u_fft_engine.u_fft             23       69       -0.375   0        +0.139
u_search.g_lane                9        45       -0.377   0        +0.465
u_fft_engine.u_estimator       4        20       -0.300   0        +0.460
u_fft_engine.u_rotator         40       106      -0.293   0        +0.355
u_scheduler                    58       115      -0.292   0        +0.434
u_coarse                       50       123      -0.264   0        +0.316
u_cordic                       4        27       -0.178   0        +0.372
u_search.u_peak_search         5        95       -0.174   0        +0.339
u_coarse.g_ring                4        110      -0.143   0        +0.332
u_capture                      2        17       -0.132   0        +0.305
u_coarse.g_queue               1        172      -0.005   0        +0.680
u_fft_engine.u_equalizer       0        13       +0.060   0        > +1
u_search.u_shift_add           0        28       +0.093   0        +0.597
u_host_link                    0        22       +0.157   0        > +1
============================== ======== ======== ======== ======== ========

The worst paths of the classes are
``u_fft.stage[2]`` to ``operand_a_sum_held[16]`` (the exponent into the
butterfly's held sum), ``g_lane[3].sign_q`` to ``seg_im[21]``,
``u_estimator.gap_shift[0]`` to ``channel[31]``,
``u_rotator.direction_e[6]`` to ``stage_xy_c[15]``,
``u_scheduler.queue_read_pointer[1]`` to ``job_symbol[2]``,
``u_coarse.pl_newer[12]`` to ``above`` (the threshold compare),
``u_cordic.vec_y[19]`` to ``vec_x[19]``, ``g_lane[2].seg_done`` to
``u_peak_search.g_unit[0].part[8]``, ``u_coarse.head[21]`` to
``g_ring[14].word_older[21]`` and ``u_capture.pin_tag[1]`` to
``head_index[23]``.

Ports and the history read
--------------------------

Worst setup slack of each group in ns, routed (flow extraction, tree
propagated):

=================== ======= ======= =======
group               slow    typical fast
=================== ======= ======= =======
chan_* in           -0.351  +0.253  +0.591
chan_ready out      -0.082  +0.444  +0.687
dm_ready in         -0.212  +0.970  +1.649
dm_* out            +1.687  +2.135  +2.455
history read bank 0 +0.497  +3.106  +4.573
history read bank 1 +0.608  +3.166  +4.602
history read bank 2 +0.720  +3.248  +4.667
history read bank 3 +0.694  +3.233  +4.658
=================== ======= ======= =======

The chan_* and chan_ready misses are layout, not logic. The fanout of the
four chan_tag capture flops and of chan_ready's flop had pulled them about
1 mm into the core (``u_capture.pin_tag[2]`` at x = 1,115 um, its pin at
x = 0), so the input crossed the west stack on a 136 fF wire with a repair
buffer. The chan_data flops stood at their pins. dm_ready meets about 14
gate levels of the output queue's pending count before its flop. The
history reads keep +0.50 ns at slow with the RAM taps' lead.

What it decided
---------------

* Layout: the chan_* and dm_* port flops are placed beside their pins after
  global placement (f6e2e68).
* RTL, at the cause of each failing class: the FFT datapath, the rotator's
  CORDIC stages, the channel estimator, the output queue's count against
  dm_ready (datapath); the correlator lanes, the peak search and the
  broadcast into the shift-add block (search); the coarse detector's
  threshold compare, ring and queue, the vectoring CORDIC and the sample
  capture (front); the job scheduler and the configuration decoder
  (control). The record of the RTL changes is ``runs/rtl-140mhz.rst``.

Resynthesis alone
-----------------

The same RTL synthesized for 7.142 ns and taken through the whole flow
(``first-resynth``, 2.0's RTL and flow with the new constraints) met every
timing item of the sign-off's timing run: func setup +0.159, +0.550 and
+0.789 ns at slow, typical and fast, hold +0.077 ns at fast, and shift
passing. Synthesis and repair win back about 0.5 ns on the same logic. The
RTL changes above are made all the same, so that the period is met with
margin by shorter logic rather than by upsizing alone.
