Runs
====

Every run of the flow that decided something, newest last. Slack is the worst
setup slack at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainties, in ps. Placement runs take it from the stage's timing report
with ideal clocks, so hold, global-route overflow and DRC are marked as not
run there. Routed runs take it from ``signoff run`` with extracted
parasitics, over both modes, and hold is the worst of SS, TT and FF. Area is
the die.

Partition ``lagos_slice``
-------------------------

=====  ========  =========  =================  ===============  ========  ========  ===  ============
run    commit    stage      core_clk WNS       rx_clk WNS       hold      overflow  DRC  die (um)
                            / TNS              / TNS
=====  ========  =========  =================  ===============  ========  ========  ===  ============
P1     5b72eae   placement  +67.6 / 0          +391.2 / 0       not run   not run   n/r  112.2 x 35.1
P2     5f21c4d   placement  +71.2 / 0          +376.3 / 0       not run   not run   n/r  106.9 x 33.2
P3     ba463c1   placement  +82.1 / 0          +385.9 / 0       not run   not run   n/r  115.4 x 35.6
P4     79472ec   routed     +82 / 0 (func),    +82 / 0 (func)   +8.0      0         0    115.4 x 35.6
                            -3,220 / -45,040
                            (shift)          
P4s    6a1a562   routed     +89.3 / 0          +89.3 / 0        +10.6     0         0    115.4 x 35.6
P5     803db00   routed     +85.4 / 0          +85.4 / 0        +11.5     0         0    115.4 x 35.6
P7     2f41ad6   routed     +81.3 / 0          met              +11.2     12 (*)    0    115.4 x 35.6
=====  ========  =========  =================  ===============  ========  ========  ===  ============

Top ``lagos_dmx``
-----------------

=====  ========  =========  ===============  ================  ==========  ========  =============  =============
run    commit    stage      core_clk WNS     worst rx_clk      hold        overflow  DRC            die (um)
                            / TNS            WNS / TNS
=====  ========  =========  ===============  ================  ==========  ========  =============  =============
T1     5b72eae   placement  +41.2 / 0        -15.5 / -153.8    not run     not run   n/r            209.8 x 154.4
T2     5f21c4d   placement  +72.2 / 0        -13.4 / -106.9    not run     not run   n/r            207.0 x 148.5
T3     ba463c1   placement  +48.2 / 0        -28.8 / -221.5    not run     not run   n/r            221.6 x 157.1
T4     1cf8756   placement  +63.5 / 0        +498.0 / 0        not run     not run   n/r            221.6 x 157.1
T5     6608323   placement  +95.4 / 0        +498.0 / 0        not run     not run   n/r            221.6 x 157.1
T6     79472ec   routed     +54 / 0          met               -151        0         0              221.6 x 157.1
                                                               (552
                                                               endpoints)
T7     2baf8af   routed     +101 / 0         met               -20         0         0              221.6 x 157.1
                                                               (4
                                                               endpoints)
T8     37bd1ad   routed     met              met               +1.0 (FF)   n/r       n/r            224.6 x 157.1
T9     37bd1ad   routed     +91.6 / 0        met               +9.9        n/r       n/r            224.6 x 157.1
T10    35dd208   routed     +138.1 / 0       met               +10.5       38 (*)    0              224.6 x 157.1
=====  ========  =========  ===============  ================  ==========  ========  =============  =============

Top after ECO 1, ``lagos_dmx_eco1``
-----------------------------------

=====  ========  =====================  ===============  ==========  ===========  ==============================
run    commit    stage                  core_clk WNS     hold        cells added  die (um)
                                        / TNS                        / rerouted
=====  ========  =====================  ===============  ==========  ===========  ==============================
C1     258909b   ECO on T10, routed     +95.2 / 0        +10.5       126 / 243    224.6 x 157.1
C2     5e3d4dd   ECO on T10, routed     +105.9 / 0       +10.5       127 / 249    224.6 x 157.1
=====  ========  =====================  ===============  ==========  ===========  ==============================

Partition after ECO 2, ``lagos_slice_eco2``
-------------------------------------------

=====  ========  =====================  =================  ==========  ===========  ==============================
run    commit    stage                  core_clk WNS       hold        cells added  die (um)
                                        / TNS                          / rerouted
=====  ========  =====================  =================  ==========  ===========  ==============================
D1     1ea6d17   ECO on P7, routed      +80.5 / 0          +3.7        41 / 67      115.4 x 35.6
=====  ========  =====================  =================  ==========  ===========  ==============================

D1 was judged by sign-off runs with ``--only`` (logic, timing and layout
checks, then bench, power and record), and its top, release 1.1's with D1's
partition (``lagos_dmx_eco2``), by the same groups with frozen and goals. The
router left no violation after detailed routing.

C1 and C2 were judged by partial sign-off runs (logic and timing checks), and
C2 again by a whole run that recorded its figures. The router left no
violation after detailed routing in either.

The 1.2 GHz grade, ``lagos_slice_1200`` and ``lagos_dmx_1200``
------------------------------------------------------------------

=====  ========  =========  =================  ==========  ========  ===  ==============================
run    commit    level      core_clk WNS       hold        overflow  DRC  die (um)
                            / TNS
=====  ========  =========  =================  ==========  ========  ===  ==============================
G1     04f73c3   partition  +50.7 / 0          +13.4       0         0    115.4 x 35.6
G1     04f73c3   top        +34.7 / 0          +9.4        96 (*)    0    224.6 x 157.1
=====  ========  =========  =================  ==========  ========  ===  ==============================

G1 was judged by whole sign-off runs of both levels (the top's power, IR and
levels again once the partition's report stood), and by the own checks at
0.833 ns. Both runs fail only on the locked bench's ``test=jc_reject`` and
what follows from it (see "Release 1.4").

Release 1.5, ``lagos_slice_eco3`` and ``lagos_dmx_eco3``
--------------------------------------------------------

=====  ========  =========  =================  ==========  ========  ===  ==============================
run    commit    level      core_clk WNS       hold        overflow  DRC  die (um)
                            / TNS
=====  ========  =========  =================  ==========  ========  ===  ==============================
E3     ec02b56   partition  +77.6 / 0          +14.2       3 (*)     0    115.4 x 35.6
E3     ec02b56   top        +111.0 / 0         +9.2        28 (*)    0    222.2 x 157.1
=====  ========  =========  =================  ==========  ========  ===  ==============================

E3 was judged by whole sign-off runs of both levels in the working checkout
(the partition's passed; the top's power, IR and levels ran again once the
partition's report stood, and passed), and by the own checks.

Release 1.6, ``lagos_slice_eco4`` and ``lagos_dmx_eco4``
--------------------------------------------------------

=====  ========  =========  =================  ==========  ========  ===  ==============================
run    commit    level      core_clk WNS       hold        overflow  DRC  die (um)
                            / TNS
=====  ========  =========  =================  ==========  ========  ===  ==============================
E4     baffaa8   partition  +74.9 / 0          +12.0       1 (*)     0    115.4 x 35.6
E4     baffaa8   top        +150.9 / 0         +9.9        45 (*)    0    222.6 x 157.1
=====  ========  =========  =================  ==========  ========  ===  ==============================

E4 ran in the release clone, whose ``build/`` began empty, and its slack is
that of ``signoff run --only slack,electrical`` on its layouts. The release
run judged the same layouts (see "Release 1.6").

n/r: not run. Overflow is that of global routing; DRC is the router's count
after detailed routing. (*) the router's final global-route count of tracks
over capacity, with no gcell edge short of tracks; detailed routing left no
violation. P7's figures are those of its whole sign-off run, which was made
again for the release (see "Release 1.0"). T8 and T9 were judged with the
sign-off's timing checks alone; T8's setup and overflow were not read.

Records
-------

=================  ==================================================================
runs               record
=================  ==================================================================
P1, T1             "P1 and T1: first placement of both levels"
P2, P3, T2, T3     "P2, P3, T2 and T3: outlines sized with scan flops"
T3, T4             "T3 and T4: bound on the core to receive clock paths at the top"
T5                 "R1: cell counts and the number of clients"
P4, P4s, P5        "P4 and P5: the partition routed and signed off as a whole"
T6                 "T6: the top routed, and its first whole sign-off"
T7                 "T7: the top rebuilt on the signed-off partition"
P7, T8, T9         "P7, T8 and T9: west strip, scan-input budgets and the balanced lane
                   clock"
T10                "T10: the top's whole sign-off run, and the own checks on it"
release 1.0        "Release 1.0"
C1, C2             "ECO 1: JC rejection per client"
release 1.1        "Release 1.1"
bench work         "Test work"
release 1.2        "Release 1.2"
D1                 "ECO 2: receive clock monitor and write-side reset handshake"
release 1.3        "Release 1.3" (one release run of all five configurations at
                   6f43262)
G1                 "G1: the 1.2 GHz grade's first layout"
release 1.4        "Release 1.4" (one release run of both grade configurations at
                   677ff6e)
E3                 "E3: release 1.5's layout"
release 1.5        "Release 1.5"
E4                 "E4: release 1.6's layout"
release 1.6        "Release 1.6"
=================  ==================================================================

Cell counts
-----------

==============================  ==========  ===========  ======================================
level                           synthesis   placed       note
                                cells       cells
==============================  ==========  ===========  ======================================
``lagos_slice``                 8,787       10,108       run P3, 3,853 registers, no taps
``lagos_dmx`` top logic         19,050      26,282       run T4, NUM_CLIENTS 12, no taps, no
                                                         macros
``lagos_dmx`` top logic         19,850      27,059       run T5, NUM_CLIENTS 16, no taps, no
                                                         macros
four partitions and top         54,998      67,491       runs P3 and T5, against 115,000
                                                         planned
==============================  ==========  ===========  ======================================

The counts at synthesis are those of the flow's synthesis (slow corner, every
threshold voltage, registers kept). The routed partition of run P4 holds
11,093 cells, with clock and hold buffers.
