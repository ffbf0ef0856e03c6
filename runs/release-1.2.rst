Release 1.2 sign-off
====================

Release 1.2 cuts the power of the workload run with clock gates and is
closed again on the frozen outline (``runs/power-recovery.rst``). The
changes from release 1.1 are the gates in the RTL, the RAMs' read enables,
the revision 0x20, the flow's early gate clocks and gate-enable reports,
the keep-outs over idle outputs, one soft placement blockage and
``sg13g2_buf_2`` among the clock buffers.

``make signoff`` ran on a fresh clone of a0cfaba with an empty build
folder at 8 threads (run ``release-12``). It rebuilt the block from the
RTL to the filled GDS and ran the whole sign-off and the project's own
checks, in 2,745 seconds on the shared 15-core machine, beside the change
trial and the deck run. The clone lies beside the project's own folder, so
the lock check ran against the locked limits and the locked testbench::

  SIGNOFF PASS muskie_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS, 6 chains, 13209 flops, 2250 shifts
  four_state: PASS, final.v: 0 unknown outputs in 4025 core and 1750 host checks
  hold_buffers: PASS, 2.22% of standard-cell area (31480 of 1419897 um2, 2615 buffers) in final.def, limit 8%
  cell_list: PASS, final.def and final.v: no instance off the approved list
  port registers: 381 flops in 13 banks, 0 behind a clock gate
  spares: 80 groups, 1600 cells, 80 flops, 18434 um2 (1.30% of the function's cell area)
  check_floorplan: pass
  idle_outputs: PASS
  own-checks: PASS

Its figures include ``power_mw`` 23.118 against the goal of at most 38.5,
and the record check passed against ``runs/signoff.csv``, written by
``signoff --record`` on the build of 88e6133. The clone's ``final.def``,
``final.v`` and ``final.gds`` are equal byte for byte to that build's (8 threads) and to those of a build at 4 threads from
the same RTL and flow but for one comment, and their digests are those of
``runs/release_record.toml``.
