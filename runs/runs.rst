====
Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
(1.08 V, 125 C) with 5% derates and 0.245 ns uncertainty, with ideal clocks
before the tree and propagated after it. Hold is not judged before the
tree. From r05 on, WNS is the last that the flow reported (global route for
the channel, after the tree for the top) and hold the flow's own after the
tree; from r07 on, sign-off's own figures (setup at the slow corner, the
worst hold of any mode and corner). The t06 setup figure is from the review
of its routed database. Area is standard-cell area,
SRAMs excluded.

====  ===========  ======  ==========  ========  =========  ======  ========  =====  ============================
Run   Level        RTL     Stage       WNS (ns)  TNS (ns)   Hold    Overflow  DRC    Area, utilization
====  ===========  ======  ==========  ========  =========  ======  ========  =====  ============================
r01   mcc_channel  HB1 23  placement   -0.263    -3.0       n/a     0 (GRT)   n/a    437,269 um2, 54.7%
r01   mcc_top      HB1 23  placement   -2.67     -149.95    n/a     n/a       n/a    45.5% of spine and channels
r02   mcc_channel  HB1 19  placement   -0.813    -7.2       n/a     n/a       n/a    about 415,000 um2, about 47%
r03   mcc_channel  HB1 19  placement   -0.049    -0.0       n/a     n/a       n/a    424,963 um2, 48.2%
r03   mcc_top      HB1 19  placement   -1.89     -131.66    n/a     n/a       n/a    spine and channels
r04   mcc_channel  HB1 19  placement   0.000     0.00       n/a     n/a       n/a    424,842 um2, 46.6%
r04   mcc_top      HB1 19  placement   -0.10     -0.53      n/a     n/a       n/a    spine and channels
r05   mcc_channel  HB1 19  GDS         +0.116    0.0        +0.05   0         0      460,411 um2, 50.5% routed
r05   mcc_top      HB1 19  global rt.  -1.27     -38.9      +0.05   6,092     n/a    spine and channels
r06   mcc_channel  HB1 19  GDS         +0.103    0.0        +0.055  0         0      462,129 um2, 52.1% routed
r06   mcc_top      HB1 19  global rt.  -5.99     n/a        -20.70  >20,000   n/a    396,309 um2, spine 80%
t06   mcc_top      HB1 19  GDS         -0.10     n/a        n/a     0         n/a    spine 420 um (flow +0.107)
r07   mcc_channel  HB1 19  sign-off    -0.004    -0.004     +0.038  0         0      462,939 um2, 52.3% routed
r07   mcc_top      HB1 19  sign-off    -0.505    -10.31     -0.002  0         0      spine 420 um, DRC/LVS pass
r08   mcc_top      HB1 19  sign-off    +0.049    0.0        +0.017  0         0      343,290 um2, DRC/LVS pass
r09   mcc_channel  HB1 19  sign-off    +0.366    0.0        +0.051  0         0      460,241 um2, 51.9% routed, PASS
r09   mcc_top      HB1 19  sign-off    +0.196    0.0        +0.003  0         0      343,319 um2, 4 pins over slew
r09e  mcc_top      HB1 19  ECO         +0.196    0.0        +0.004  0         0      slack and electrical pass
r10   mcc_channel  HB1 19  sign-off    +0.366    0.0        +0.051  0         0      460,241 um2, 51.9% routed, PASS
r10   mcc_top      HB1 19  sign-off    +0.196    0.0        +0.004  0         0      343,326 um2 after ECO, PASS
r11   mcc_channel  HB1 19  sign-off    +0.059    0.0        +0.048  0         0      as r12, PASS but record
r11   mcc_top      HB1 19  global rt.  -0.481    -46.9      n/a     0         n/a    stopped, interval check
r12   mcc_channel  HB1 19  sign-off    +0.059    0.0        +0.048  0         0      462,708 um2, 52.2% routed, PASS
r12   mcc_top      HB1 19  sign-off    +0.133    0.0        +0.043  0         0      361,191 um2, PASS, antennas open
r13   mcc_channel  HB1 19  sign-off    +0.166    0.0        +0.049  0         0      463,601 um2, 52.2% routed, PASS
r13   mcc_top      HB1 19  sign-off    +0.055    0.0        +0.027  0         0      361,541 um2, PASS, 1 antenna
r14   mcc_channel  HB1 19  sign-off    +0.166    0.0        +0.049  0         0      463,601 um2, 52.2% routed, PASS
r14   mcc_top      HB1 19  sign-off    +0.055    0.0        +0.026  0         0      361,682 um2, PASS, release 1.0
t15f  mcc_top      1.1     ECO trial   +0.062    0.0        +0.024  0         0      on r14's top, 6 trials, t15a -2.261
r15   mcc_top      1.1     ECO         n/a       n/a        n/a     n/a       n/a    stopped, antenna diode names
r16   mcc_channel  HB1 19  sign-off    +0.166    0.0        +0.049  0         0      463,601 um2, 52.2% routed, PASS
r16   mcc_top      1.1     sign-off    +0.074    0.0        +0.024  0         0      368,915 um2, PASS, flat hold +0.018
r17   mcc_channel  HB1 19  sign-off    +0.166    0.0        +0.049  0         0      463,601 um2, 52.2% routed, PASS
r17   mcc_top      1.1     sign-off    +0.076    0.0        +0.055  0         0      368,936 um2, PASS, release 1.1
t18   both         1.1     CTS trial   n/a       n/a        n/a     n/a       n/a    tree buffers, layer RC fit
r18   both         1.1     power       n/a       n/a        n/a     n/a       n/a    r17 by unit: 192.5 mW block
r19   mcc_channel  1.2     sign-off    +0.074    0.0        +0.045  0         0      454,498 um2, 25.50 mW, FAIL
r19   mcc_top      1.2     sign-off    +0.249    0.0        +0.049  0         0      349,869 um2, 119.94 mW, FAIL
r21   mcc_channel  1.2     placement   n/a       n/a        n/a     n/a       n/a    stopped, spare supplies
r22   mcc_channel  1.2     CTS         n/a       n/a        n/a     n/a       n/a    stopped, spare gate ODB-0370
r23   mcc_channel  1.2     sign-off    +0.061    0.0        +0.038  0         0      453,500 um2, 25.775 mW, PASS
r23   mcc_top      1.2     ECO         n/a       n/a        n/a     n/a       n/a    stopped, antenna marker in channel
r24   mcc_channel  1.2     sign-off    +0.061    0.0        +0.038  0         0      453,497 um2, 25.775 mW, PASS
r24   mcc_top      1.2     sign-off    +0.098    0.0        +0.030  0         0      357,408 um2, 121.82 mW, FAIL
r26   mcc_channel  1.2     sign-off    +0.041    0.0        +0.038  0         0      453,524 um2, 25.778 mW, PASS
r26   mcc_top      1.2     sign-off    +0.192    0.0        +0.029  0         0      355,798 um2, 122.51 mW, FAIL
r27   mcc_channel  1.2     ECO         +0.060    0.0        +0.038  n/a       n/a    antenna ECO ahead; run not ended
r28   mcc_channel  marker  sign-off    +0.046    0.0        +0.036  0         0      493,670 um2, 55.6%, FAIL (goal)
r28   mcc_top      marker  sign-off    +0.085    0.0        +0.053  0         0      357,490 um2, 131.44 mW, FAIL (levels)
r29   mcc_channel  marker  sign-off    +0.137    0.0        +0.034  0         0      491,692 um2, 55.4%, OPEN (goal)
r29   mcc_top      marker  sign-off    +0.218    0.0        +0.054  0         0      356,361 um2, 131.57 mW, OPEN (levels)
r30   mcc_channel  marker  sign-off    +0.177    0.0        +0.033  0         0      492,325 um2, 55.4%, OPEN (goal)
r30   mcc_top      marker  sign-off    +0.088    0.0        +0.035  0         0      356,756 um2, 131.30 mW, OPEN (levels)
t31   mcc_channel  area    tree        +0.203    0.0        +0.05   n/a       n/a    456,142 um2 placed (51.5%), 474,190 after the tree
r31   mcc_channel  area    sign-off    +0.089    0.0        +0.040  0         0      475,966 um2, 53.6%, OPEN (goal)
r31   mcc_top      area    sign-off    +0.042    0.0        +0.031  0         0      357,310 um2, 124.54 mW, OPEN (levels)
t32   mcc_top      area    sign-off    +0.120    0.0        +0.028  0         0      r31's top, ECO of 9f78287, antenna pass of baf13d4, OPEN (levels)
r32   mcc_channel  area    sign-off    +0.089    0.0        +0.040  0         0      475,966 um2, 53.6%, OPEN (goal)
r32   mcc_top      area    sign-off    +0.120    0.0        +0.028  0         0      357,317 um2, 124.54 mW, OPEN (levels)
====  ===========  ======  ==========  ========  =========  ======  ========  =====  ============================
