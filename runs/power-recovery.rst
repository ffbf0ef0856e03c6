Power recovery of release 1.2
=============================

Release 1.1 draws 55.06 mW at the typical corner over the whole workload run (sign-off power of
the release build of 96a0638). The goal of release 1.2 is at most 38.5 mW on the same run, so
16.6 mW must come off with the function unchanged cycle for cycle.

Measurement of release 1.1
--------------------------

``make power-table BUILD=<release 1.1 build>`` joins the sign-off's power per instance
(``power/instances.tsv`` of the release run) with the routed netlist and an RTL run of
``+test=workload`` in which every register is dumped. Clock buffers are shared among the units
of the sinks below them, and combinational cells go to the unit of the registers that they feed.
A bank's need is the share of its clock's cycles in which it takes a new value (184,535 core and
80,236 host cycles). The whole table is ``runs/power-table-1.1.rst``; the units:

============ ========= ===== ===== ======== ========== ============= ======== ========
unit         registers gated gates clock mW sequential combinational macro mW total mW
============ ========= ===== ===== ======== ========== ============= ======== ========
u_search     3042      580   4     4.34     13.23      0.56          0.00     18.12
u_scheduler  1041      0     0     1.84     4.73       0.00          0.00     6.57
u_fft_engine 1546      1153  1     1.33     3.07       0.91          1.04     6.35
u_tracker    857       0     0     1.47     3.93       0.03          0.05     5.47
u_coarse     3149      2824  42    1.24     2.69       0.88          0.00     4.81
u_host_link  705       0     0     1.09     2.40       0.00          0.00     3.50
u_capture    520       0     0     1.00     2.33       0.07          0.00     3.40
u_config     1892      1408  3     0.93     2.40       0.01          0.00     3.34
u_history    299       0     0     0.70     1.25       0.25          0.14     2.34
============ ========= ===== ===== ======== ========== ============= ======== ========

Sequential cells take 36.7 mW and the clock buffers 14.3 mW, so almost all of the power follows
the clock. A flop that is clocked every cycle draws about 4.9 uW from its clock pin alone, and
its share of the leaf nets adds about 1.7 uW (the unit's clock power over its ungated flops). A
flop behind a closed gate draws about 0.15 uW. Of the 13,129 function flops (spares left out),
5,965 sit behind the 50 gates of release 1.1, and the other 7,164 are clocked every cycle
(33.7 mW).

The largest bank is the search queue ring (1,488 flops, 8.46 mW), which turns every cycle. Its
contents change in 82% of the cycles only because stale payloads of emptied entries turn with
it: the ring holds a search in 28.6% of the cycles, and 1.86 of its 16 entries on average. Most
other banks clocked every cycle take a new value in under 1% of the cycles (the tx FIFO storage,
the report words of the configuration decoder and slot tracker, the per-stream state of the job
scheduler and of the sample capture). The broadcast sample and the shift-add outputs take one in
about 11 cycles.

Gating every bank of eight or more flops that is not behind a gate, needed in under half the
cycles and not a port register, would stop about 38 mW at most (208 banks, 5,906 flops; the
ring counted at its entry use). That bound leaves out the gates' own clock pins and the tree
above them, which keep running, but it is more than twice the 16.6 mW needed, so the goal is
within what the table supports. The ranking of the gates follows this table, largest saving
first.

Changes
-------

Every new gate goes through the ``clock_gate`` wrapper, its enable is the
load condition of the bank it clocks, and the bank is assigned in every
branch behind it, so the hold multiplexer is gone. Valid flags and
counters that must not hold a pulse keep their own exact enables. Port
registers (the rx FIFO storage, the capture pin registers, ``dm_data``,
``tx_word_host``), synchronizers and spare flops stay ungated; the
floorplan check lists 381 port-register flops in 13 banks and finds none
behind a gate. The units' documents give each gate with its bank and
enable.

===================== ======= ======= ==============================================
unit                  gates   flops   banks
===================== ======= ======= ==============================================
u_search              31      2,073   ring payload per entry (1,456 flops, enable:
                                      the entry moving in is in use), shift-add
                                      outputs, broadcast sample, intake,
                                      write-back, peak search
u_scheduler           85      916     per-stream records, drop records, job queue
                                      entries, flag vectors
u_tracker, u_config,  31      1,345   acquisition queue, report words, RAM data
u_host_link                           registers, counters, tx FIFO storage per word
u_capture, u_history, 43      1,106   per-stream counts, history RAM registers,
u_coarse, u_cordic                    detector pipeline, CORDIC
===================== ======= ======= ==============================================

With the 50 gates of release 1.1 the block has 240 gates, and 11,396 of
its 13,129 function flops (86.8%) sit behind one, against 5,965 (45.4%).
Three more changes followed their own rows:

* RAMs: the single-port wrappers held ``A_REN`` high, so each write was
  also charged as a read, and idle cycles sat in a state that the Liberty
  charges too. ``A_REN`` is now high on reads alone. The macro row fell
  from 1.23 to 0.36 mW.
* Clock tree: with most leaves behind gates, ``sg13g2_buf_2`` was added to
  the tree's buffers. Judged on two routed builds that differ only in
  this: clock power 9.04 to 8.40 mW, hold buffers 2,339 to 2,313, skew
  and port skew within 3 ps, worst setup 0.09 ns lower.
* Output queue: eight gates on its data and count registers (about 1.6 mW
  by the table) passed the four-state simulator but failed eight of the
  ten top-bench runs in the sign-off's simulator. They were taken out,
  and the cause was not found.

A soft placement blockage at the east mouth of the FFT channel was added
for routing, not power: with the gates, global routing overflowed by one
to three tracks just below F1's corner in three runs out of three.

Power after the changes
-----------------------

From ``make power-table`` on the sign-off of the build of 88e6133
(``runs/power-table-1.2.rst``). The unit rows split the clock buffers by
the project's script, and the sign-off's own split is in the second table:

============ ======== ======= =========== =========== ============ ===========
unit         gates    gated   total 1.1   total 1.2   clock 1.1    clock 1.2
                      flops   mW          mW          mW           mW
============ ======== ======= =========== =========== ============ ===========
u_search     35       2,649   18.12       5.90        4.34         1.96
u_scheduler  85       893     6.57        1.56        1.84         0.89
u_fft_engine 1        1,153   6.35        5.51        1.33         1.38
u_tracker    14       783     5.47        0.78        1.47         0.35
u_coarse     53       3,122   4.81        3.48        1.24         0.94
u_host_link  9        298     3.50        1.66        1.09         0.64
u_capture    18       488     3.40        0.58        1.00         0.31
u_config     11       1,672   3.34        1.76        0.93         0.66
u_history    12       264     2.34        1.04        0.70         0.37
============ ======== ======= =========== =========== ============ ===========

======================== ============ ============ ============
sign-off figure (typ)    release 1.1  release 1.2  change
======================== ============ ============ ============
power                    55.06 mW     23.12 mW     -58%
clock                    14.83 mW     8.40 mW
sequential               36.73 mW     12.24 mW
combinational            2.26 mW      2.11 mW
macro                    1.23 mW      0.36 mW
workload energy          88.35 uJ     37.10 uJ
======================== ============ ============ ============

The steps, each from the sign-off's power check on a routed build: the
search, front-end and output-queue gates with the RAM read enables gave
35.12 mW; all gates but the output queue's, 23.40 mW; the routing
blockage 23.74 mW (placement moves the figure by a few tenths); and
``sg13g2_buf_2`` in the tree 23.12 mW. Glitch power is not in any of these
figures, and nothing is claimed for it.

The largest rows left are the FFT engine (its one gate is open during
every data job) and the search unit's ungated state (the staged and slot
registers, whose load conditions pass the deadline arithmetic and were
left ungated as too deep for an enable).

Enable timing
-------------

Worst slack of the gate-enable group (paths to the gates' GATE pins), slow
corner, from the flow's reports of the build of 88e6133:

================================ ============
stage                            worst slack
================================ ============
placement (gate clocks -0.8 ns)  2.745 ns
after the tree                   2.125 ns
global route                     2.645 ns
routed, extracted                2.454 ns
================================ ============

After the tree the gates' clock pins lead their own registers by 0.50 to
1.04 ns (median 0.68) in the flow's measurement, so the -0.8 ns at
placement sits inside that range.

Timing before and after
-----------------------

Worst slack of the sign-off timing in ns (1.1 from ``release-11``, 1.2
from the record run on the build of 88e6133):

============ ================= ======== ======== ======== ========
mode         corner            setup    setup    hold     hold
                               1.1      1.2      1.1      1.2
============ ================= ======== ======== ======== ========
func         slow_1p08V_125C   1.240    1.021    0.272    0.252
func         typ_1p20V_25C     1.905    1.936    0.163    0.142
func         fast_1p32V_m40C   2.239    2.236    0.058    0.071
shift        slow_1p08V_125C   15.813   16.429   0.272    0.252
shift        typ_1p20V_25C     18.778   19.116   0.163    0.142
shift        fast_1p32V_m40C   20.388   20.595   0.058    0.071
============ ================= ======== ======== ======== ========

========================= ============ ============
figure                    release 1.1  release 1.2
========================= ============ ============
clock skew                0.19 ns      0.19 ns
port skew                 0.07 ns      0.10 ns
core clock arrival, slow  1.98 ns      1.83 ns
hold buffers (own check)  2.01%        2.22%
synthesized cells         60,689       55,997
========================= ============ ============

The worst slow setup path is in the FFT engine, from an operand register
of the butterfly to a product register of its multiplier, 0.22 ns below
release 1.1's worst. The trees differ from release 1.1's (240 gates, and
``sg13g2_buf_2`` at the leaves), and the path's clock arrivals were not
compared further.
