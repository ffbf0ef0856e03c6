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
