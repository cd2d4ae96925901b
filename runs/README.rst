.. ============================================================================
.. README.rst   Griffin-XAE run table
.. ============================================================================

==========
Run Table
==========

Each run that decided something is listed below, with a record of its own.
Timing is setup at the slow corner (SS, 5% OCV, setup uncertainty), with
ideal clocks before the clock tree and propagated clocks after it; hold is
at the fast corner. WNS and TNS are in ns, for the worst of
the three modes. Hold, overflow and DRC are measured from global routing on,
so they are not yet available (n/a). Area is the standard-cell area in um2,
taps aside. From run r05 on, the routed figures are those of the sign-off
run, DRC counts the deck's markers, and area is the sign-off figure.

==== ============ ======= ====== ====== ====== ======== === ======= ======================
Run  Stage        Entries WNS    TNS    Hold   Overflow DRC Area    Record
==== ============ ======= ====== ====== ====== ======== === ======= ======================
r01  placement    16      -0.041 -0.663 n/a    n/a      n/a 6,013.9 r01_trial_place_16.rst
r02  placement    18      -0.014 -0.076 n/a    n/a      n/a 6,234.2 r02_place_18.rst
r03  clock tree   18      -0.017 n/a    +0.010 n/a      n/a n/a     r03_stitch_cts.rst
r04  global route 18      +0.001 0.000  +0.005 0        n/a n/a     r04_global_route.rst
r05  routed       18      -0.007 -0.043 -0.007 0        304 7,222.3 r05_route_signoff.rst
r05e ECO          18      +0.005 0.000  +0.003 0        n/a n/a     r05e_eco_trial.rst
r06  routed       18      -0.001 -0.001 -0.041 0        0   7,359.4 r06_route_signoff.rst
r07  routed       18      +0.009 0.000  -0.073 0        0   7,450.7 r07_route_signoff.rst
r08  routed       18      +0.028 0.000  -0.007 0        0   7,451.7 r08_route_signoff.rst
r08c constraints  18      n/a    n/a    n/a    n/a      n/a n/a     r09_route_signoff.rst
r09  routed       18      +0.015 0.000  -0.014 0        0   7,407.4 r09_route_signoff.rst
r09e ECO          18      +0.015 0.000  +0.005 0        0   7,417.5 r09e_eco_signoff.rst
r10  routed       18      +0.024 0.000  -0.007 0        0   n/a     r10_route.rst
r10e ECO          18      +0.024 0.000  +0.006 0        0   7,348.2 r10_route.rst
r11  ECO          18      +0.024 0.000  +0.006 0        0   7,349.6 r11_shift_clocks.rst
r12  release      18      +0.024 0.000  +0.006 0        0   7,349.6 r12_release.rst
r13  ECO          18      +0.023 0.000  +0.005 0        0   n/a     r14_release.rst
r14  release      18      +0.012 0.000  +0.005 0        0   7,341.8 r14_release.rst
r15  release      18      +0.027 0.000  +0.005 0        0   7,348.2 r15_release.rst
r16  release      18      +0.010 0.000  +0.003 0        0   7,456.6 r16_release.rst
r17  placement    18      n/a    n/a    n/a    n/a      n/a n/a     r16_release.rst
r18  release      18      +0.010 0.000  +0.003 0        0   7,456.6 r18_release.rst
r19  routed       18      +0.012 0.000  +0.006 0        0   8,771.5 r19_mbist.rst
r20  ECO, func    18      +0.005 n/a    +0.006 0        0   n/a     r20_placement.rst
r21  bench        18      n/a    n/a    n/a    n/a      n/a n/a     r21_bench_defects.rst
r22  routed       18      +0.049 0.000  +0.009 0        0   n/a     r24_defects.rst
r23  ECO, func    18      +0.010 n/a    +0.005 0        0   n/a     r24_defects.rst
r24  routed       18      +0.007 0.000  +0.008 0        0   8,839.6 r24_defects.rst
r25  ECO          18      +0.005 0.000  +0.006 0        0   n/a     r25_read_length.rst
r26  routed       18      +0.006 0.000  +0.010 0        0   8,922.9 r25_read_length.rst
r27p ECO          18      +0.005 n/a    +0.009 0        n/a n/a     r27_eco_routing.rst
r27  routed       18      +0.005 0.000  +0.009 0        0   8,924.4 r27_eco_routing.rst
==== ============ ======= ====== ====== ====== ======== === ======= ======================
