Metal-only change stage on release 1.0
======================================

Release 1.0 has no spare cells, so we tried the stage on two made-up
changes of its layout before the revision change of release 1.1. Both ran
on a copy of the release build of ddfe392 (8 threads), at 4 threads, on the
shared 15-core machine while other layout and sign-off runs went on.

=============================== ============================================
change list                     edit
=============================== ============================================
``eco/release1.0_reroute.txt``  net ``_000003_`` (two pins, 11 um) routed
                                anew, connections unchanged
``eco/release1.0_pin_move.txt`` input A of NAND2 ``_050480_`` moved from
                                ``_002594_`` to ``_002595_``, the net of its
                                input B
=============================== ============================================

::

  make eco ECO=eco/release1.0_reroute.txt ECO_START=build/release-1.0 THREADS=4
  make eco ECO=eco/release1.0_pin_move.txt ECO_START=build/release-1.0 THREADS=4

Both went through. The start check read the recorded digests, the router
held 75,663 and 75,662 nets as special wires (1,125,889 shapes), routed only
the listed nets with no violation on them, and the spliced DEF read back
with no antenna fault on the rerouted nets, no router violation and no open
in the whole block. The netlist of the pin move differs from the released
one in that one pin (and in the order of its wire declarations). The net
of the reroute went up to Metal4 for its 11 um, where the release had
Metal2.

==================== ============ ============
step                 reroute, s   pin move, s
==================== ============ ============
eco-start (digests)  1            1
eco-route            25           17
eco-splice           8            6
eco-netlist          7            4
GDS merge            25           11
metal fill           478          315
Activ fill copy      9            24
check-base-layers    59           131
==================== ============ ============

The metal fill is most of the time, and a run of the stage takes 9 to 10
minutes. The scratch session of the router reports some 83,700 markers of
its own on the held nets, because their special wires are checked shape by
shape (minimum area on Metal2 and Metal3 for the most part). None of them
touches a rerouted net, and the spliced DEF has none, so the route step
counts only those of the rerouted nets.

Sign-off of the two builds, each with a throwaway configuration of the
committed ``[frozen]`` section and goals whose start is the released DEF
(nets_rerouted at most 1 and 2, cells_added at most 0)::

  reroute, --only frozen,routing,antenna (first run, frozen layers wrong, see below)
  PASS  antenna      1 of 1 items passed, 112 s
  PASS  routing      6 of 6 items passed, 1087 s
  reroute, --only frozen,goals
  PASS  frozen       10 of 10 items passed, 146 s
        pass nets_rerouted: 1 (at most 1)
        pass cells_added: 0 (at most 0)
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1
  pin move, --only frozen,routing,antenna,goals,drc,lvs (44 minutes)
  PASS  antenna      1 of 1 items passed, 104 s
  PASS  frozen       10 of 10 items passed, 619 s
  PASS  drc          3 of 3 items passed, 2000 s
  PASS  routing      6 of 6 items passed, 2183 s
  PASS  lvs          13 of 13 items passed, 2647 s
        pass nets_rerouted: 2 (at most 2)
        pass cells_added: 0 (at most 0)

The first run listed Metal1 to Metal5 and their vias under ``layers`` and
failed five of them, the layers where the rerouted net had changed. The
sign-off takes ``layers`` as the frozen ones, so the configuration now lists
TopVia1, TopMetal1, TopVia2 and TopMetal2, and base_layers holds everything
below Metal1. The goals check of a partial run also errs on the locked
goals whose figures come from other checks (bench cycles, die area). Those
items are not in question here.

Bad cases (``make eco-checks-bad``, on the pin move build)::

  eco-start-bad: PASS, the check failed as it should
  check_base_layers: FAIL, 1 of 10 layers below Metal1 differ between build/release-1.0/final.gds and build/muskie_sync_eco_release1.0_pin_move/base_layers_bad.gds (86 s)
  check-base-layers-bad: PASS, the check failed as it should
  eco-antenna-bad: PASS, the check failed as it should

The antenna bad case first routed two NAND2 inputs about 1,700 um apart on a
net that nothing drives. The router cured it with a bridge (one jumper, the
Metal3 run cut into pieces joined on Metal4), which left each gate under 60
of the allowed 200, so the case now adds a bare Metal2 stub of 600 um at a
pin of that net, and the check fails on it. A start folder whose DEF differs
by one space stopped the stage as the bad record does.

The start was also rebuilt from ddfe392 by the stage itself, at 8, 4 and 6
threads (626, 657 and 574 s). All three gave the recorded digests of
``final.def`` and ``final.gds``, and ``synth.v`` was the same at 4 and 8, so
with these tool versions the thread count does not change the layout, and
a rebuild at another thread count goes on rather than stopping. The pin
move on the start rebuilt at 8 threads (``make eco-splice`` without
``ECO_START``) gave the same spliced DEF, byte for byte, as on the copy of
the release build.

The DRC of the pin move ran the kit's main rules on the GDS with the new
metal fill and the released Activ fill. Not run: the timing, power and IR
checks of a changed layout, the equivalence and RTL checks (release 1.0 has
no revision define, so there is no functional reference for the pin move),
the kit's extra DRC and density rules, and drc and lvs on the reroute.
