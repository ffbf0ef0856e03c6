First integrated bench runs
===========================

The top-level bench ran its nine runs on the integrated RTL as the sign-off
runs it (``signoff run signoff/muskie_sync.toml --only lock,design,bench``),
first on commit 2972107. Three runs failed and one figure missed its bound.

================ ============================================== =================================
run              what the report said                           cause
================ ============================================== =================================
workload         FIGURE latency_cycles 637 (bound 330)          data job queued at the symbol's
                                                                last sample
core_reset       rejected report: stream 5 stage 0 c 162, then  coarse ratio test passed on the
                 an acquisition at T 168 that matches no burst  tail of a strong burst
reset_race       host_tx word 84000003 taken between the core   host side read the tx FIFO for
                 reset and the end of the sweep                 two or three edges after reset
slotmap          eviction of entry 1, which is not due          frame end and report ages not
                                                                settled in the specification
================ ============================================== =================================

*Latency.* A monitor on the job handshake showed every data job starting in
the cycle after its stream count passed T+213+75j, and the first word 286
cycles later. The long figures came from bursts whose T was one or two
samples late, which delays the job by one or two sample periods (184
cycles each). The job is now queued when the window's last sample
(T+213+75j-B) is written, so with B = 2 the window ends at or before the
symbol's last sample for any T up to two samples late. The same change let
a data job queued just before an acquisition keep the engine, so an
acquisition now goes first while the head data job has more than 16 writes
of slack.

*False detection.* The bit-accurate front model fired at the same samples
as the RTL, so the detector followed its specification. At n = 213 to 229
the newer half of the window held the next burst and the older half the
strong tail of the burst cut by the reset, so ``|P|/R`` reached 0.9 to 1.2. A
second run then peaked on one strong old sample and put the search window
32 samples early, where the first sync symbol's half-period alias passed.
P is now compared with the larger of the two half energies, max(R, Q);
``|P|`` is at most sqrt(R Q), so the test passes only while both halves carry
similar energy. On 60 random versions of the case the failures fell from
28 to 1 at the closest spacing.

*Stale report word.* The host side stopped reading the tx FIFO only when
the core's open status, two or three host edges behind, fell. A host-side
offer enable is now cleared with host_rx_tready and set again only after the
core has been seen closed.

================ ========== =========
figure           before     after
================ ========== =========
latency_cycles   637        269
acq_cycles       6,074      6,074
runs passing     6 of 9     9 of 9
================ ========== =========

After the fixes (commits ff34909 to 96239c6) all nine runs pass in the
sign-off's Verilator build and in the four-state simulator, and coverage
passes. Mutants caught 25 of 30 over all modules against a bar of 26; the
survivors are being answered with exact checks of the acquired reports and
demapper words.
