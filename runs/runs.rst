Runs
====

One row per run that decided something; the records beside this file give
the cause and the fix.

=============================== ============ ======== ======== ======== ========== ===== ============= =============================
run                             stage        WNS ns   TNS ns   hold ns  overflow   DRC   area um2      record
=============================== ============ ======== ======== ======== ========== ===== ============= =============================
first synthesis, LANES = 8      synthesis    +0.25 e  n/a      n/a      n/a        n/a   2,195,053     synthesis-first
area work, LANES = 4 (96239c6)  synthesis    +0.12 e  n/a      n/a      n/a        n/a   1,952,828     synthesis-first
96239c6                         placement    -0.320   -1.55    -0.658   not run    n/a   1,952,828     placement-timing
39a0e14                         placement    -1.358   -134.9   -0.658   not run    n/a   1,954,905     placement-timing
0a757cc                         placement    +0.936   0        -0.671   2 tracks   n/a   1,962,889     placement-timing
RAM clocks on repair chain      clock tree   +1.072 e 0        +0.100 e n/a        n/a   2,278,650     clock-tree-ram-taps
RAM clocks on inverter chains   clock tree   +1.186 e 0        +0.100 e n/a        n/a   2,265,156     clock-tree-ram-taps
adjustments 0.65, 0.5, 0.15     global route +1.219 e 0        +0.081 e 11 tracks  n/a   n/a           global-route-adjustments
adjustments 0.4, 0.3, 0.15      global route +1.224 e 0        +0.100 e 0          0     2,266,223     global-route-adjustments
signoff-1, first routed layout  sign-off     +1.176   0        -1.684   0          0     2,266,285     shift-hold
shift hold repair               timing       +0.386   0        -0.143   0          0     n/a           shift-hold
shift repair kept, +0.3 ns      timing       +0.289   0        +0.049   0          0     2,293,895     shift-hold
host tree delayed               timing       +1.183   0        +0.041   0          0     2,294,201     shift-hold
make signoff, final             sign-off     +1.183   0        +0.041   0          0     2,294,201     signoff-routed
make signoff, clean checkout    sign-off     +1.183   0        +0.041   0          0     2,294,201     signoff-routed
19dcda8, before select register timing       +1.183   0        +0.041   0          0     n/a           select-register
select register (0d4d1e4)       synthesis    +0.22 e  n/a      n/a      n/a        n/a   1,980,057     select-register
density, 19dcda8, no fill       density      n/a      n/a      n/a      n/a        99    n/a           decks
r1, select register and fill    sign-off     +1.158   0        +0.067   0          0     2,320,316     select-register
r1 gate level, bench fixed      gatesim      n/a      n/a      n/a      n/a        n/a   n/a           select-register
fill-margin on r1, C x 1.15     timing       +1.015   0        +0.066   n/a        n/a   n/a           decks
decks-r1, extra and density     drc          n/a      n/a      n/a      n/a        1,640 n/a           decks
antenna-r1, strict deck         antenna      n/a      n/a      n/a      n/a        0     n/a           decks
fill cut at steps (3508a53)     sign-off     +1.158   0        +0.067   0          596   2,320,316     decks
fill cuts on the grid (ddfe392) fill         n/a      n/a      n/a      n/a        n/a   n/a           decks
CI in three groups (63268ba)    CI           n/a      n/a      n/a      n/a        n/a   n/a           ci-time
release (ddfe392), clean        sign-off     +1.158   0        +0.067   0          0     2,320,316     release
decks-rel, extra and density    drc          n/a      n/a      n/a      n/a        1     n/a           decks
release --release, same build   sign-off     +1.158   0        +0.067   0          0     2,320,316     release
clean checkout of 577b1a8       sign-off     +1.158   0        +0.067   0          0     2,320,316     release
antenna-rel, strict deck        antenna      n/a      n/a      n/a      n/a        0     n/a           decks
eco trial 1.0, net rerouted     eco          n/a      n/a      n/a      n/a        0     n/a           eco-release-1.0
eco trial 1.0, pin moved        eco          n/a      n/a      n/a      n/a        0     n/a           eco-release-1.0
r11a, spares and revision ties  sign-off     +1.240   0        +0.058   0          0     2,334,657     release-1.1
decks-11, extra and density     drc          n/a      n/a      n/a      n/a        1     n/a           release-1.1
antenna-11, strict deck         antenna      n/a      n/a      n/a      n/a        0     n/a           release-1.1
fill-margin on r11a, C x 1.15   timing       +1.121   0        +0.089   n/a        n/a   n/a           release-1.1
release-11 (96a0638), clean     sign-off     +1.240   0        +0.058   0          0     2,334,657     release-1.1
release-11 --release            sign-off     +1.240   0        +0.058   0          0     2,334,657     release-1.1
eco-12, revision 0x12 trial     sign-off     +1.240   0        +0.058   0          0     2,334,657     eco-revision-0x12
eco-12, strict antenna deck     antenna      n/a      n/a      n/a      n/a        0     n/a           eco-revision-0x12
power-a, gates of 3 units       power        n/a      n/a      n/a      n/a        n/a   n/a           power-recovery
so-d, all gates (99f7820 flow)  sign-off     +1.176   0        +0.068   0          0     2,307,693     power-recovery
FFT channel blockage alone      power        n/a      n/a      n/a      0          0     n/a           power-recovery
blockage and buf_2 in the tree  timing       +1.021   0        +0.071   0          0     n/a           power-recovery
record run on 88e6133 (rc1)     sign-off     +1.021   0        +0.071   0          0     2,305,956     power-recovery
decks-12, extra and density     drc          n/a      n/a      n/a      n/a        1     n/a           release-1.2
release-12 (a0cfaba), clean     sign-off     +1.021   0        +0.071   0          0     2,305,956     release-1.2
release-12 --release            sign-off     +1.021   0        +0.071   0          0     2,305,956     release-1.2
antenna-12, strict deck         antenna      n/a      n/a      n/a      n/a        0     n/a           release-1.2
fill-margin, release-12         timing       +0.759   0        +0.074   n/a        n/a   n/a           release-1.2
eco-21, revision 0x21 trial     sign-off     +1.021   0        +0.071   0          0     2,305,956     eco-revision-0x21
eco-21-main, 0x21 from main     sign-off     +1.021   0        +0.071   0          0     2,305,956     eco-revision-0x21
long-before, 1,644 um new net   eco          n/a      n/a      n/a      n/a        2     n/a           eco-scratch-shorts
long-after, patches held        eco          n/a      n/a      n/a      n/a        0     n/a           eco-scratch-shorts
ir-1.1, ir check of 1.1 alone   ir           n/a      n/a      n/a      n/a        n/a   n/a           ir-drop
ir trials, RAM clock root       ir           n/a      n/a      n/a      n/a        n/a   n/a           ir-drop
ir-2.0, build of 1ba8115        ir           n/a      n/a      n/a      n/a        n/a   n/a           ir-drop
record-20, af68bb3 --record     sign-off     +1.096   0        +0.073   0          0     2,292,798     release-2.0
release-20 (6550631), clean     sign-off     +1.096   0        +0.073   0          0     2,292,798     release-2.0
release-20 --release            sign-off     +1.096   0        +0.073   0          0     2,292,798     release-2.0
decks-20, extra and density     drc          n/a      n/a      n/a      n/a        1     n/a           release-2.0
antenna-20, strict deck         antenna      n/a      n/a      n/a      n/a        0     n/a           release-2.0
fill-margin, release-20         timing       +0.949   0        +0.078   n/a        n/a   n/a           release-2.0
eco-31, revision 0x31 trial     sign-off     +1.096   0        +0.073   0          0     2,292,798     eco-revision-0x31
repeat-20 (f6a67fa), clean      sign-off     +1.096   0        +0.073   0          0     2,292,798     release-2.0
views-20r, views and checks     views        n/a      n/a      n/a      n/a        n/a   n/a           release-2.0
eco-31r, 0x31 trial repeated    sign-off     +1.096   0        +0.073   0          0     2,292,798     release-2.0
eco-bad-20, change bad cases    eco          n/a      n/a      n/a      n/a        n/a   n/a           release-2.0
eco-21-tree, 0x21 on 2.0 tree   sign-off     +1.021   0        +0.071   0          0     2,305,956     eco-revision-0x21
eco-21-rtl, release RTL         sign-off     +1.021   0        +0.071   0          0     2,305,956     eco-revision-0x21
eco-31-rtl, release RTL         sign-off     +1.096   0        +0.073   0          0     2,292,798     eco-revision-0x21
eco-12-rtl, release RTL         sign-off     +1.240   0        +0.058   0          0     2,334,657     eco-revision-0x21
first-routed, 2.0 at 7.142 ns   timing       -0.457   -39.12   +0.073   n/a        n/a   n/a           first-timing-3.0
first-placed, 2.0 RTL           placement    -0.361   -33.64   n/a      not run    n/a   n/a           first-timing-3.0
first-resynth, 2.0 RTL          timing       +0.159   0        +0.077   0          n/a   n/a           first-timing-3.0
pf20, port flops                timing       -0.003   -0.003   +0.071   0          n/a   n/a           release-3.0
sh20, crossing segments         clock tree   n/a      n/a      -1.028 e n/a        n/a   n/a           release-3.0
m3, all units but the FFT       global route n/a      n/a      n/a      1 track    n/a   n/a           floorplan-3.0
m4, read-channel blockages      global route n/a      n/a      n/a      107 tracks n/a   n/a           floorplan-3.0
m5, Metal3 25%, reroute         timing       +0.026   0        +0.066   0          0     n/a           floorplan-3.0
m6, FFT RTL, inputs to zero     timing       -0.028   -0.134   +0.077   0          0     n/a           rtl-140mhz
m7, coarse term RTL             timing       -0.078   -0.478   +0.076   0          0     n/a           rtl-140mhz
m7b, shift repair of inputs     timing       +0.182   0        +0.064   0          0     n/a           rtl-140mhz
record-30, 58b2c9f --record     sign-off     +0.182   0        +0.064   0          0     2,361,891     release-3.0
release-30 (e88cbc2), clean     sign-off     +0.182   0        +0.064   0          0     2,361,891     release-3.0
eco-31-r30, 0x31 from 3.0 tree  sign-off     +1.096   0        +0.073   0          0     2,292,798     eco-revision-0x31
eco-41, revision 0x41 trial     sign-off     +0.182   0        +0.064   0          0     2,361,891     release-3.0
r31b, 3.1 change, scratch       sign-off     +0.182   0        +0.064   0          0     n/a           eco-release-3.1-slack
patched-31, 3.1 RTL mutants     function     n/a      n/a      n/a      n/a        n/a   n/a           release-3.1
record-31, a033862 --record     sign-off     +0.182   0        +0.064   0          0     2,361,891     release-3.1
release-31 (a5bd801), clean     sign-off     +0.182   0        +0.064   0          0     2,361,891     release-3.1
release-31 --release            sign-off     +0.182   0        +0.064   0          0     2,361,891     release-3.1
decks-31, extra and density     drc          n/a      n/a      n/a      n/a        1     n/a           release-3.1
antenna-31, strict deck         antenna      n/a      n/a      n/a      n/a        0     n/a           release-3.1
fill-margin-31, release-31      timing       +0.050   0        +0.055   n/a        n/a   n/a           release-3.1
views-31, views and checks      views        n/a      n/a      n/a      n/a        n/a   n/a           release-3.1
start-31, 3.1 record rebuilt    eco          n/a      n/a      n/a      n/a        n/a   n/a           release-3.1
views-30d, 3.0 views from DEF    views        n/a      n/a      n/a      n/a        n/a   n/a           release-3.1
512-a, stand-in RTL, 0.75       global route +0.225 e 0        -0.082 e 1 (shift)  n/a   n/a           floorplan-512
512-b, working RTL, 0.75        route        +0.151 e 0        -0.061 e 0          0     n/a           floorplan-512
512-c, release 3.0's pins       timing       -0.003   -0.003   +0.082   0          0     n/a           floorplan-512
512-d, input chain to flop      global route +0.141 e 0        +0.033 e 1 (shift)  n/a   n/a           floorplan-512
3.0 RTL with the input chain    timing       +0.178   0        +0.067   0          0     2,359,875     floorplan-512
512-f, density 0.78, Metal4 10% timing       +0.252   0        +0.057   0          0     2,413,177     floorplan-512
4.0 working RTL, main product   timing       +0.376   0        +0.039   0          0     2,362,027     floorplan-512
eco-51a, 0x51 main, crossings   sign-off     +0.376   0        +0.039   n/a        0     2,362,027     eco-revision-0x51
eco-51, 0x51 trial, main        sign-off     +0.376   0        +0.039   n/a        0     2,362,027     eco-revision-0x51
eco-51-512, 0x51 trial, 512     sign-off     +0.252   0        +0.057   n/a        0     2,413,177     eco-revision-0x51
record-40, main (4c458c5)       sign-off     +0.310   0        +0.061   0          0     n/a           release-4.0
scan_out gate at the pin        views        n/a      n/a      n/a      n/a        n/a   n/a           release-4.0
rel-40, main (9d15315)          sign-off     +0.103   0        +0.012   0          0     2,363,540     release-4.0
rel-40, derivative (9d15315)    sign-off     +0.225   0        +0.066   0          0     2,428,819     release-4.0
release-main --release          sign-off     +0.103   0        +0.012   0          0     2,363,540     release-4.0
release-main decks              drc          n/a      n/a      n/a      n/a        1     n/a           release-4.0
release-512 --release           sign-off     +0.225   0        +0.066   0          0     2,428,819     release-4.0
decks-512a, 9d15315 layout      drc          n/a      n/a      n/a      n/a        2     n/a           release-4.0
release-512 decks (3c2b4cb)     drc          n/a      n/a      n/a      n/a        1     n/a           release-4.0
fill-margin, main, C x 1.15     timing       +0.105   0        +0.039   n/a        n/a   n/a           release-4.0
fill-margin, 512, C x 1.15      timing       +0.109   0        +0.076   n/a        n/a   n/a           release-4.0
rel-41-512, derivative 3c2b4cb  sign-off     +0.225   0        +0.066   0          0     2,428,819     release-4.0
rel-42, main (330eeaa)          sign-off     +0.103   0        +0.012   0          0     2,363,540     release-4.0
rel-42, derivative (330eeaa)    sign-off     +0.225   0        +0.066   0          0     2,428,819     release-4.0
rel-42, release 3.1 (a5bd801)   sign-off     +0.182   0        +0.064   0          0     2,361,891     release-4.0
release-main-42 --release       sign-off     +0.103   0        +0.012   0          0     2,363,540     release-4.0
release-main-42 decks           drc          n/a      n/a      n/a      n/a        1     n/a           release-4.0
start-40, both release records  rebuild      n/a      n/a      n/a      n/a        n/a   n/a           release-4.0
eco-51r, 0x51 on release main   sign-off     +0.103   0        +0.012   n/a        0     2,363,540     eco-revision-0x51
eco-51r-512, 0x51 on release    sign-off     +0.225   0        +0.066   n/a        0     2,428,819     eco-revision-0x51
ci-42, fresh clone (330eeaa)    CI           n/a      n/a      n/a      n/a        n/a   n/a           ci-time
ci-43, fresh clone (a4c6c43)    CI           n/a      n/a      n/a      n/a        n/a   n/a           ci-time
int-1, main before scheduler    sign-off     +0.435   0        +0.006   0          0     n/a           release-4.1
rel-43, main (927a4f9)          sign-off     +0.227   0        +0.048   0          0     n/a           release-4.1
rel-43-512, derivative 927a4f9  sign-off     +0.301   0        +0.042   0          0     n/a           release-4.1
ci-44, fresh clone (dfd91e6)    CI           n/a      n/a      n/a      n/a        n/a   n/a           release-4.1
rel-44, main (3abdffe)          sign-off     +0.187   0        +0.037   0          0     2,377,887     release-4.1
rel-44, derivative (3abdffe)    sign-off     +0.387   0        +0.057   0          0     2,422,825     release-4.1
release-44 --release            sign-off     +0.187   0        +0.037   0          0     2,377,887     release-4.1
release-44 decks                drc          n/a      n/a      n/a      n/a        1     n/a           release-4.1
release-44-512 --release        sign-off     +0.387   0        +0.057   0          0     2,422,825     release-4.1
release-44-512 decks            drc          n/a      n/a      n/a      n/a        1     n/a           release-4.1
fill-margin 4.1 main, C x 1.15  timing       +0.196   0        +0.062   n/a        n/a   n/a           release-4.1
fill-margin 4.1 512, C x 1.15   timing       +0.203   0        +0.046   n/a        n/a   n/a           release-4.1
rel-45, main (df8ba21)          sign-off     +0.187   0        +0.037   0          0     2,377,887     release-4.1
rel-45, derivative (df8ba21)    sign-off     +0.387   0        +0.057   0          0     2,422,825     release-4.1
rel-45, release 3.1 (a5bd801)   sign-off     +0.182   0        +0.064   0          0     2,361,891     release-4.1
start-41, both release records  rebuild      n/a      n/a      n/a      n/a        n/a   n/a           release-4.1
ci-45, fresh clone (df8ba21)    CI           n/a      n/a      n/a      n/a        n/a   n/a           release-4.1
ci-46, fresh clone (3b1eb6f)    CI           n/a      n/a      n/a      n/a        n/a   n/a           release-4.1
=============================== ============ ======== ======== ======== ========== ===== ============= =============================

WNS marked e is the synthesis tool's own layout estimate, or the router's
on placement or global-route estimates at the worse of the slow and fast
corners. Hold at placement is with ideal clocks. Area is the synthesized
area with the RAMs up to placement, and the router's design area (cells
and RAMs) after it. Sign-off and timing rows are the sign-off command's
figures on extracted parasitics, worst over modes and corners: a timing
row is ``--only slack,clocks,electrical``. DRC for those rows is the
router's own count; for the density, drc and antenna rows it is the number
of markers of the kit's decks (one in each decks run is TopMetal2 density,
which is the chip's).
