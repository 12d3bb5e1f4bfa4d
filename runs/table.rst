Runs
====

Slack is in ps and TNS in ns, at the slow corner for setup and the fast corner for hold, from placement
parasitics unless the stage says otherwise. The state is the commit with the uncommitted work in the tree at the
time of the run. A row whose stage names sign-off gives sign-off's figures on its extracted parasitics.

=====  =================  ==================================  =======  =======  ========  ========  =========  ==========
Run    Commit or state    Stage reached                       WNS      TNS      Hold WNS  Overflow  DRC count  Area (um2)
=====  =================  ==================================  =======  =======  ========  ========  =========  ==========
000    3564c5e            Placement, ideal clocks             -79.0    -37.2    n/a       n/a       n/a        31,554
001    2bf886c + work     CTS tree, stopped in setup repair   -232.3   -350.8   -278.1    n/a       n/a        n/a
002    2bf886c + work     CTS with repair (cts.odb)           -56.0    -2.7     -63.3     n/a       n/a        33,324
003    2bf886c + work     Global route of placed.odb (probe)  n/a      n/a      n/a       0         n/a        31,554
004    2bf886c + work     Global route of cts.odb             -82.9    -34.8    -74.4     0         n/a        33,324
005    2bf886c + work     Placement repair (scratch session)  -84.8    -41.8    n/a       n/a       n/a        n/a
006    9843fbe            Placement, ideal clocks             -314.2   -662.9   n/a       n/a       n/a        31,449
007    2f97742            Placement, ideal clocks             -183.9   -6.6     n/a       n/a       n/a        31,286
008    ae628bd            Placement, ideal clocks             -100.9   -20.9    n/a       n/a       n/a        30,974
009    959a40e            CTS with repair (cts.odb)           -19.1    -0.7     -79.1     n/a       n/a        33,865
010    7e0538e            Placement, ideal clocks (CI)        -12.6    -0.1     n/a       n/a       n/a        30,890
011    7e0538e            CTS with repair (cts.odb)           -2.3     -0.003   -59.1     n/a       n/a        33,766
012    7e0538e            Probe on 011, no gate subtrees      7.8      n/a      -57.1     n/a       n/a        n/a
013    18808e8            Global route of run 009             -140.1   -93.3    -133.1    0         n/a        n/a
014    53beff5            CTS without subtrees, crashed       -171.5   -53.6    -73.3     n/a       n/a        n/a
015    360128b            Global route, stopped in hold fix   -35.2    -10.5    -47.6     0         n/a        n/a
016    9d81bed + work     CTS probe, scan order by gate       -9.2     n/a      -26.6     n/a       n/a        33,784
017    55ff243, 7c7f59d   Detailed route, pass 5 running      -155.8   -10.0    -156.1    0         1,007      33,891
018    360128b            Logic checks on the tree netlist    n/a      n/a      n/a       n/a       n/a        n/a
019    7743c3b            Whole flow from empty, sign-off     -258.9   -45.9    -128.8    0         0          33,891
020    7743c3b + work     CTS probe, insertion delay counted  -13.3    n/a      -50.2     n/a       n/a        33,960
021    59a87a8, 705641f   ECO, whole design routed again      -671.8   -348.7   -251.1    0         0          34,199
022    7743c3b + work     Probes: tree, router memory, ECO    n/a      n/a      n/a       n/a       n/a        n/a
023    3b954ec            Global route (grt.odb)              -98.9    -17.7    -23.7     0         n/a        34,074
024    240763e            CTS with repair (cts.odb)           -38.4    n/a      0.4       n/a       n/a        33,297
024    240763e            Global route (grt.odb)              -124.2   -21.2    5.9       0         n/a        33,577
025    063468a            CTS with repair (cts.odb)           -4.3     -0.02    0.3       n/a       n/a        33,208
025    063468a            Global route (grt.odb)              -46.7    -4.7     3.3       0         n/a        33,655
025    063468a            Detailed route, flow extraction     -130.8   -72.2    -13.6     0         0          33,655
025    36655f9            Whole sign-off of the routed block  -130.8   -60.5    -13.6     0         0          33,655
026    a057957            ECO repair, own view; DRT stopped   -34.7    n/a      5.3       0         n/a        n/a
027    efa05bb + work     CTS probe, leaf groups split        -3.4     -0.01    0.3       n/a       n/a        33,268
028    c1b513c            CTS with repair (cts.odb)           -3.4     -0.01    0.3       n/a       n/a        33,268
028    c1b513c            Global route (grt.odb)              -27.9    -0.5     10.0      0         n/a        33,573
028    c1b513c            Detailed route, flow extraction     -111.7   -40.2    -8.2      0         0          33,573
028    c1b513c            Release 1.0, whole sign-off (OPEN)  -111.7   -30.4    -8.2      0         0          33,573
029    c1b513c + work     Probes: allocator, ECO scratch, RC  n/a      n/a      n/a       n/a       n/a        n/a
030    a350a92            Global route, no wire resistance    3.1      0.0      10.0      0         n/a        33,575
030    a350a92            Detailed route, flow extraction     -183.0   -92.4    -101.1    0         1          33,575
031    8c22364            Global route (grt.odb)              -154.5   -63.5    -73.9     0         n/a        34,073
032    5cb6172            CTS with repair (cts.odb)           -70.5    -15.4    9.7       n/a       n/a        33,443
032    5cb6172            Global route (grt.odb)              -104.4   -18.4    -9.1      0         n/a        34,003
033    87fc763            Global route (grt.odb)              0.4      0.0      10.0      0         n/a        33,772
033    87fc763            Detailed route, flow extraction     -37.0    -1.6     -11.1     0         3          33,772
033    a051ed7            Whole sign-off of the routed block  -37.0    -1.0     -11.3     0         3          33,772
034    7aa4022            Global route, stopped in hold fix   -46.6    -8.5     4.8       0         n/a        n/a
034    7aa4022 + work     Global route, 12 ps hold margin     28.5     0.0      12.0      0         n/a        33,801
034    2967ca1            Global route (grt.odb)              35.4     0.0      18.0      0         n/a        34,036
034    2967ca1            Detailed route, flow extraction     -4.4     -0.02    -1.4      0         3          34,036
034    2967ca1            Sign-off: slack, electrical, lvs    -3.8     -0.005   -1.4      0         3          34,036
034    2967ca1            Sign-off: clocks alone (FAIL)       n/a      n/a      n/a       n/a       n/a        34,036
034    2967ca1            Sign-off: routing alone (OPEN)      n/a      n/a      n/a       0         3          34,036
035    a734505            ECO, flow's view on route SPEF      +8.6     0        +2.3      n/a       3          34,036
035    a734505            Sign-off: slack, clocks, drc        +9.4     0        +0.7      n/a       3          34,036
036    170b380            Tree (cts.odb), no synth. buffers   -10.6    -0.22    +8.8      n/a       n/a        n/a
036b   8c60577            Global route, 30 iterations         n/a      n/a      n/a       2         n/a        n/a
036b   8c60577 + work     Global route 50 it., before repair  -60.9    -13.38   -26.8     0         n/a        n/a
036c   9b651a8            Global route with repair (grt.odb)  +40.3    0        +17.7     0         n/a        34,055
036c   9b651a8            Detailed route, stopped at pass 16  n/a      n/a      n/a       0         9          34,055
037    9b651a8            Detailed route, flow extraction     -18.8    -0.39    +2.1      0         0          34,055
037    4324f30            Clock balance and ECO, route SPEF   +1.2     0        +1.1      n/a       0          34,055
037    4324f30            Whole sign-off (FAIL: electrical)   +3.9     0        +4.4      0         0          34,055
038    2aed60b            Placement (clean checkout)          -118.8   -42.84   n/a       n/a       n/a        31,886
038    2aed60b            CTS tree and repair                 -33.3    -2.43    +9.7      n/a       n/a        33,394
038    2aed60b            Global route, SE nets split         +16.9    0        +18.0     0         n/a        34,130
038    2aed60b            Detailed route, flow extraction     -37.7    -1.28    -4.1      0         0          34,130
038    2aed60b            Clock balance and ECO, route SPEF   -20.7    -0.49    -3.1      n/a       0          34,130
038    2aed60b            Whole sign-off, SIGNOFF OPEN        -20.7    -0.49    met       0         0          34,130
039    e9e008b, 70bcce7   Global route, nets split before it  +35.7    0        +18.0     0         n/a        34,286
039    e9e008b, 70bcce7   Detailed route, flow extraction     -47.1    -1.21    +1.8      0         0          34,286
039    e9e008b, 70bcce7   Clock balance and ECO, route SPEF   +3.0     0        +0.3      n/a       0          34,286
039    e9e008b, 70bcce7   Sign-off slack, electrical (only)   +3.0     0        +2.8      n/a       0          34,286
040    75a3dd7            Placement (clean checkout)          -245.3   -270.43  n/a       n/a       n/a        32,534
040    75a3dd7            CTS tree and repair                 -53.4    -6.43    +8.4      n/a       n/a        34,026
040    75a3dd7            Global route, stopped on overflow   n/a      n/a      n/a       102       n/a        n/a
040b   ade8917            Placement (clean checkout)          -151.4   -66.75   n/a       n/a       n/a        31,912
040b   ade8917            CTS tree and repair                 -22.2    -1.15    +1.3      n/a       n/a        33,561
040b   ade8917            Global route (grt.odb)              +38.6    0        +17.8     0         n/a        34,547
041    3bbf499            Placement (pocket capped at 60%)    -166.6   -126.34  n/a       n/a       n/a        32,408
041    3bbf499            CTS tree and repair                 -26.9    -0.71    +8.8      n/a       n/a        33,906
041    3bbf499            Global route (grt.odb)              +19.7    0        +18.0     0         n/a        34,778
041    3bbf499            Detailed route, lost at 4 h 30 min  n/a      n/a      n/a       n/a       29         n/a
041    915bae1            Global route (clean checkout)       +19.7    0        +18.0     0         n/a        34,778
041    915bae1            Detailed route, stopped in pass 2   n/a      n/a      n/a       n/a       73,687     n/a
041    05f64d0            Detailed route, flow extraction     -41.4    -0.57    -0.2      0         1          34,778
041    879d6c8            Clock balance and ECO, route SPEF   +3.2     0        +4.7      n/a       1          34,778
041    879d6c8            Route repair, stopped on DRT-1231   n/a      n/a      n/a       n/a       n/a        34,778
041    dc3cce3            Route repair (eco_route.odb)        n/a      n/a      n/a       n/a       0          34,778
041    dc3cce3            Sign-off, whole (SIGNOFF PASS)      +3.1     0        +7.6      n/a       0          34,778
042    9198d44            CTS tree, run 041's tree again      n/a      n/a      n/a       n/a       n/a        33,906
042    11c46fa            CTS tree (leaf buffers first)       -25.1    -1.38    -0.7      n/a       n/a        33,708
=====  =================  ==================================  =======  =======  ========  ========  =========  ==========
