P7, T8 and T9: west strip, scan-input budgets and the balanced lane clock
=========================================================================

Runs P7 (partition) and T8, T9 (top) carried the two decisions of the
closure: a top-owned strip of port buffers between the die's west edge and
the partition column, and every port budget counted from the mean clock
arrival at its registers. Scripts of commits 2f41ad6 (partition) and 37bd1ad
(top).

Cause and fix, by class
-----------------------

``scan_in[8]`` hold (review case L1). In run T7 the four partitions'
``core_clk`` scan inputs missed hold by 16 ps at SS and 20 ps at FF. They
enter on the west edge, but their clock reaches the partition on its east
edge, so no strip clock buffer offsets the new data buffer, and the
partition's hold repair counted their budget from its own mean arrival,
leaving out its 81 ps tree. The partition now counts them from its
``core_clk`` pin, plus the top's offset from that pin to the mean arrival
and the strip buffer's delay, at each corner (40.6 ps early budget at SS and
23.8 ps at FF, each less a 6 ps margin for the hold that a block loses in flat
timing).

================================  ==========  ==========
worst ``scan_in[8]`` hold         SS          FF
================================  ==========  ==========
T7, before                        -16 ps      -20 ps
T8, offset not yet measured       met         +1.0 ps
T9 on P7                          +67.8 ps    +18.9 ps
================================  ==========  ==========

Lane clock (review cases S3 and L2). T7 clocked the lane register T9 early
on purpose (105.7 ps ahead of the demapper) because its budget counted from
the ``core_clk`` pin; that offset alone made the 126 ps ``core_clk`` skew
across levels. T9 is now balanced with every other sink and its
``[[timing.offset]]`` entry is gone. In run T9 the lane registers stand
within 31.0 ps of the mean at SS and 18.4 ps at FF (the sign-off clocks check
passed), and the ``cl_*`` outputs have +267.0 ps setup at SS and +50.5 ps
hold at FF.

Flat timing across the levels. The misses of -143.8 ps setup and -333.4 ps
hold on T7 and P5 came from the project's own flat script, which read the
constraints without ``::clock_tree_built`` set, so that every port budget
counted from the clock source edge and not from the built tree. The script
now sets it, reads each level's own constraints with their exceptions exactly
as written there, and maps the partition's onto its four copies. On T9 and P7
it reports:

=======================================  ==========  ==========
flat timing (``make own-flat-timing``)   SS          FF
=======================================  ==========  ==========
``core_clk`` skew across levels          47 ps       39 ps
largest ``core_clk`` insertion           356 ps      214 ps
setup WNS                                +90.5 ps    met
hold WNS                                 +25.1 ps    +9.9 ps
=======================================  ==========  ==========

The top's own sign-off timing on T9 (``--only
slack,clocks,electrical,parasitics,sdc,constrained``): setup +91.6 ps, worst
path from ``u_slice2``'s ``sl_`` outputs to the deskew read address; hold
+9.9 ps, at the deskew input data at FF. The trunk report gives 365.6 ps of
insertion at SS and 222.5 ps at FF, 43.2 ps of skew over the balanced sinks
at SS, 10.4 ps (SS) and 7.7 ps (FF) of spread at the seven gate outputs, and
the enable flops 86 to 90 ps from the source at SS.

The partition on its own (run P7, ``--only`` timing checks): setup +81.3 ps,
hold +11.2 ps.

Floorplan. The partitions stand on the 0.048 um M4 track grid from the
floorplan on, with their bottoms snapped down, so the north channel is 4.044
um. The project's floorplan check now judges the M7 reservation on the
routed wires of the final layout and on the stripes of the floorplan: on T9,
39 stripes hold 1,170 of 3,510 M7 tracks (33.3%), and none of the top's M7
signal shapes lies in them. It failed once, as it should, on a test layout
with a wire in a stripe (``make own-selftest``).

Open after T9: the starting utilization, which the check read as 48.2%
because it took only each partition with a 0.54 um halo out of the core, and
chain 36, which ended on the first stage of a reset synchronizer. Both are
taken up in run T10.
