Floorplan of release 3.0
========================

Release 3.0 keeps the floorplan of release 2.0: the outline, the west
stack, the pins, the power grid, the spares and the keep-outs. The RTL
changes for 140 MHz add about 800 registers (13,129 to 13,931) and 2,700 synthesized cells
(55,824 to 58,494), and the repairs of the shorter period add buffers, so
the core went from 69.3% to about 71% utilized. This record gives what the
congestion maps showed and what was changed for them.

Congestion
----------

The maps below are of the release build, at placement with the placement
estimate's adjustment and after global route with the flow's own. Red is
100% of a gcell's adjusted capacity.

.. image:: floorplan-3.0/placement.png
.. image:: floorplan-3.0/route.png

At placement 829 gcells stand at 90% or more and none over 100%; after
global route 310 and none. The hot gcells are where they were in release
2.0: the first read channel, between history banks 0 and 1, with its east
mouth, and the FFT channel's mouth. The integrated RTL first routed with one
track of overflow after repair, in a different gcell each run:

=============================== =============== ====================================
run                             overflow        where
=============================== =============== ====================================
m1, control and front RTL       1 after repair  FFT channel's mouth, first read
                                                channel's east end
m3, all but the FFT             1 after repair  first read channel at 547 um, on
                                                bank 0's edge (Metal3)
m4, read-channel blockages      107 before      west end of the first read channel
                                repair          and the capture column
m5, Metal3 keeps 25%            1 after repair  Metal5 over bank 0
m5, again by congestion alone   0               none
=============================== =============== ====================================

The first read channel holds the banks' read and write registers along both
RAM edges, and global placement also gathers the coarse detector's term
logic there (about 450 cells in m3, between x = 480 and 620 um), because
its operands come from those registers. The repairs then add about 100
buffers in the channel. A soft blockage over the east 300 um of both read
channels pushed that logic to the channel's west end and the capture
column instead and overflowed by 107 tracks, so it was dropped. Two
changes were kept: Metal3 keeps 25% of its tracks for pin access instead
of 30%, which took the overflow off Metal3 in the channel, and a route that
still ends with a track or two of overflow after repair is routed again
with every net by congestion alone, not weighted by slack. In the release
build the timing-weighted route after repair had one track of overflow,
and the route by congestion alone none. Detailed routing ended with no
violation.

Unused areas
------------

The routed picture of release 2.0 shows a thinly used strip along the east
edge above the output queue and an open area south of the FFT channel's
mouth, between F0 and the output queue. Release 3.0 leaves both as they
are, and they stay thinly used in its routed picture. The congestion maps
show no pressure near either: the hot gcells are in the west stack's
channels, about 1.3 mm from the east strip, and the FFT channel's mouth
above the open area is cooler than the first read channel. Using them would
mean moving logic away from the pins and RAMs that it talks to, which costs
wire on the paths that set the period, or raising the placement density,
which release 2.0 found pulls the read-channel logic thinner along the
channel and crosses more nets at its mouth. At 71% utilization about 29%
of the core is white space in any case, and global placement leaves it
where the connectivity puts the least logic.
