LAGOS-DMX integration notes
===========================

LAGOS-DMX is delivered as one hard block, ``lagos_dmx``, which the framer
places three times. Each copy contains four placed copies of the hardened
partition ``lagos_slice`` (``u_slice0`` to ``u_slice3``) and 16 two-port SRAM
macros. What is seen at its ports and registers is given in "LAGOS-DMX
interface", and the derivation of its sizes and budgets in "LAGOS-DMX
specification". Figures measured on a layout name the run that gave them
(see "Runs"): P7 for the partition and T10 for the top, the layouts of
release 1.0, and the ECO 2 build for the partition of release 1.3.

Outline
-------

The block is a rectangle of 222.642 x 157.140 um (34,986 um2, aspect 1.42).
Releases 1.0 to 1.4 are 224.640 um wide and release 1.5 222.210 um, and the
east edge and the east and north pins move with the width ("Release 1.5" and
"Release 1.6" below).
The four partitions, each 115.398 x 35.640 um, form a column on the west
side, slice 0 at the north. Their west edges lie at x = 3.024 um and their
east edges at x = 118.422 um. Each stands on the M4 track grid, with its
lower edge at y = 117.456, 78.816, 40.176 and 1.536 um for slices 0 to 3, so
the partitions stand 3 um apart under a top-owned north channel of 4.044 um.
The rest of the die is the top region. Each slice owns a band at its own
latitude with its four SRAMs in one row. The crossbar and the demapper lie
east of the SRAM rows at mid-height, the lane registers along the east edge
and the register block under the north edge.

West strip and pins
-------------------

Between the die's west edge and the partition column runs a strip of
3.024 um that belongs to the top. It holds the top's own buffer for every
west port, placed opposite the partition pin that the port drives or is
driven by, so that each port has a buffer and a short wire of its own.
Every strip buffer is a ``BUFx4f_ASAP7_75t_R``, ``rx_clk<k>``'s included, so
that the slice's data and clock see the same delay. Each partition has 149 west
pins (``rx_clk``, ``rx_rst_n``, ``rx_data[127:0]``, ``rx_valid`` and nine
scan inputs and outputs), which gives 596 buffered west ports.

===========  ====================================================  =====  ===================================
edge         ports                                                 count  position
===========  ====================================================  =====  ===================================
west         slice k's ``rx_`` ports and ``scan_in``,               596    on M4, each at the height of the
             ``scan_out`` of chains 9k to 9k+8                             partition pin that it serves
north        ``core_clk``, ``core_rst_n``                           2      middle of the edge (x about
                                                                           112.3 um) on M5, ``core_rst_n``
                                                                           1 um east of ``core_clk``
north        ``reg_*``, ``scan_en``, ``scan_in`` and ``scan_out``   114    east of the partition column
             of chains 36 to 51
east         ``cl_data<j>``, ``cl_valid<j>``, ``cl_id<j>``          532    whole edge
===========  ====================================================  =====  ===================================

The LEF gives the exact layer and position of every pin.

Layers and the M7 reservation
-----------------------------

======  ==========  ============================================================
layer   direction   use by the block
======  ==========  ============================================================
M1      vertical    cell pins and power rails
M2      horizontal  signals and power rails
M3      vertical    signals, the crossbar's input buses
M4      horizontal  signals, pins, SRAM pins and SRAM supply stripes
M5      vertical    signals, power straps (5.4 um pitch, and 2.16 um over the
                    SRAMs)
M6      horizontal  signals, power straps (5.4 um pitch), the clock trunk in the
                    north channel, the partitions' supply pins
M7      vertical    top signals and the clock trunk, power straps, only between
                    the reserved stripes
M8      horizontal  power only, 1.6 um straps on a 10 um pitch for each net
M9      vertical    power only, 1.6 um straps on a 10 um pitch for each net,
                    which are the supply pins
======  ==========  ============================================================

The partitions route on M1 to M6. The top routes signals on M2 to M7.

A third of the M7 tracks belongs to chip wiring that crosses the block from
north to south. The reserved tracks form stripes of 1.92 um (30 tracks of
0.064 um) on a 5.76 um pitch (90 tracks), each across the full height of
the die. The stripes are placed so that one of them ends exactly on the
partitions' east edge, which leaves the 3.84 um corridor beside the column
(x = 118.422 to 122.262 um) free for the clock trunk. The first stripe
therefore starts at x = 1.302 um, and stripe n covers

    x = 1.302 + 5.76 n to 3.222 + 5.76 n um, for n = 0 to 38.

These 39 stripes cover 74.9 um of the 222.642 um width (33.6%). The block
has no shape of its own in them, neither wire nor power, and its LEF leaves
them free of obstruction. The block's own M7 wiring (the trunk, long north
and south nets, and its M7 power straps in every other corridor) lies in
the corridors between the stripes. M8 and M9 carry no signals, so no chip
signal can cross the block on them.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps, which with the M8 straps form a mesh over the whole die. The mesh
reaches each partition's M6 supply pins through via stacks in the free M7
corridors.

Static IR drop is limited to 3% of 0.63 V (18.9 mV) on each rail at SS,
counted from the M9 pins. The two levels share it: 2.0% (12.6 mV) at the
top, from the M9 pins to the partitions' pins and the top's own cells, and
1.0% (6.3 mV) in a partition. The block thus takes the whole 3% itself, and
the chip's grid must deliver the rail at the M9 pins with its own drop
budgeted outside these 3%.

===================================  =============================  ===========
figure at SS                         value                          run
===================================  =============================  ===========
IR drop, top                         1.15% (7.2 mV), worst rail     sign-off T10
IR drop, partition                   0.50% (3.1 mV), worst rail     sign-off P7
power, whole block                   129.5 mW at SS                 release run of T10
power, top without partitions        101.5 mW at SS                 sign-off T10
power, each partition                7.01 mW at SS                  sign-off P7
power, each SRAM                     5.41 mW at least               sign-off T10
===================================  =============================  ===========

The SRAM figures rest on the kit's typical-only SRAM view and are estimates,
as are the block totals that contain them. The power of each level by
instance is delivered with the views.

Clocks
------

The clocks are asynchronous to each other, and every crossing between them
is synchronized inside the block. The chip needs no phase or frequency
relation between them, with one exception: ``core_clk`` must run faster
than every ``rx_clk<k>``, because each slice's clock-crossing FIFO is read
at most once a ``core_clk`` cycle. Each partition's receive clock monitor
rests on the same relation, and so does the handshake that keeps a core
reset from raising a slice's hold, whose margin shrinks as the ``rx_clk<k>``
period approaches the ``core_clk`` period ("LAGOS-DMX specification",
section "Timing margin of the hold request"). The block is closed at the
frequencies below.

==============  =====================  ========  ================================  ==========================
clock           pin                    period    insertion limit                   measured
==============  =====================  ========  ================================  ==========================
``core_clk``    north edge, middle     0.941 ns  595 ps to any sink                354 ps largest at SS (T10
                                                                                   and P7, flat timing)
``rx_clk<k>``   west edge, slice k     1.176 ns  350 ps from the partition pin     261 ps at SS (T10 and P7,
                                                                                   flat timing)
``reg_clk``     north edge             8.0 ns    none                              109 ps mean at the port
                                                                                   registers (sign-off T10)
==============  =====================  ========  ================================  ==========================

``core_clk`` runs on a hand-placed trunk from its pin to a hub at mid-height
east of the partition column, where the seven regional clock gates stand
together, one for each slice partition and one each for the deskew, the
crossbar and the demapper. Their outputs arrived within 14.6 ps of each
other at SS (the project's gate-spread check on T10, limit 25 ps). Every
``core_clk`` sink of both levels, SRAM clock pins and lane registers
included, is balanced to one arrival: 309 to 354 ps at SS over both levels
(45 ps of skew) and 174 to 214 ps at FF (40 ps), in the flat timing of T10
and P7. The only sinks clocked early on purpose are the seven flops that
hold the gate enables. Their input and output paths are timed by the
project's flat timing of both levels, with at least 20.6 ps of hold and
166.8 ps of setup.

The port budgets count from the block's mean clock arrival at its
registers, not from its clock pin (see "Port budgets"). The chip must
therefore balance the clocks of its own registers on these paths to the
block's insertion:

* the registers that capture ``cl_*`` take ``core_clk`` balanced to the
  block's ``core_clk`` sinks, a mean of 298 ps after the block's
  ``core_clk`` pin at SS (174 ps at FF) over the top's registers,
* the registers that launch ``reg_req``, ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` and capture ``reg_ack`` and ``reg_rdata`` take ``reg_clk``
  balanced to the block's ``reg_clk`` sinks, a mean of 109 ps after its
  pin at SS (61 ps at FF).

The slice inputs have no top register on their clock, so they count from the
``rx_clk<k>`` pin itself, and the chip launches them against the clock that
it sends to that pin. The trunk report delivered with the views gives the
arrival at each gate output, each region's latency and skew, the enable
flops and the largest insertion at SS and FF. The Liberty views carry the
same latencies in their arcs, so a chip timed on them needs no further
adjustment.

The lane registers are balanced with the other sinks. In T10 the block's
port registers stand within 22 ps of the mean arrival at SS (the sign-off's
port-register figure).

Port budgets
------------

The block is closed to these budgets at SS (0.63 V, 100 C) with 5% OCV, and
for hold also at FF. An input's budget is the latest arrival, after the
reference edge, that the chip guarantees. An output's budget is the part of
the cycle that the chip keeps for itself. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

=================================  ===========  ====================  ========================================
ports                              clock        external delay        reference edge
=================================  ===========  ====================  ========================================
``rx_data<k>``, ``rx_valid<k>``    rx_clk<k>    520 ps input          the ``rx_clk<k>`` pin
``cl_data<j>``, ``cl_valid<j>``,   core_clk     470 ps output         mean ``core_clk`` arrival at the block's
``cl_id<j>``                                                          registers
``reg_req``, ``reg_we``,           reg_clk      4.0 ns input          mean ``reg_clk`` arrival at the port
``reg_addr``, ``reg_wdata``                                           registers
``reg_ack``, ``reg_rdata``         reg_clk      4.0 ns output         as above
``scan_in``, ``scan_out``          the chain's  40% of the period     the ``rx_clk<k>`` pin for chains on
                                   clock        each way              ``rx_clk<k>``, else the mean arrival
``core_rst_n``, ``reg_rst_n``,     none         asynchronous
``rx_rst_n<k>``
=================================  ===========  ====================  ========================================

The minimum external delay is 0 on every port. An input must therefore not
change before its reference edge, and an output changes no earlier than its
reference edge, so the chip's capturing register may need no hold time
beyond that edge. The scan budgets are 470 ps on ``rx_clk<k>``, 376 ps on
``core_clk`` and 3.2 ns on ``reg_clk`` in the ``func`` mode, and 4.0 ns on
every clock in ``shift``.

Inside the block, the slice inputs leave 621 ps to the partition's input
register after the setup uncertainty, through the strip buffers of data and
clock. The lanes leave 443 ps, less the lane registers' offset from the mean
arrival, from the lane register's clock to the pin. The sign-off's port
register check bounds that offset; in T10 the port registers stand within
22 ps of the mean arrival at SS.

Resets
------

The raw resets are active low and may be asserted and released at any time
without relation to any clock. Each goes only to two-flop reset
synchronizers, one in each clock domain that it clears, and every flop
behind it is reset synchronously. A reset shorter than its minimum length
may be missed by a slow clock's synchronizer, so the chip must hold each
reset for at least:

==================  ========  ================================================
reset               minimum   clears
==================  ========  ================================================
``rx_rst_n<k>``     40 ns     slice k's receive side, its FIFO and its part of
                              the alignment
``core_rst_n``      80 ns     every ``core_clk`` register of both levels, with
                              the register port's handshake
``reg_rst_n``       40 ns     the register port on ``reg_clk`` and its
                              handshake on the core side
==================  ========  ================================================

The derivation of each length, and what each port does during and after a
reset, are given in "LAGOS-DMX interface", section "Resets".

Scan
----

The block is full scan at both levels. Each chain has one clock, and no
chain is longer than 512 flops. There are 52 chains at the block's ports:

============  ==============  =============  ===========  ==================================
chains        clock           ports on       flops        note
============  ==============  =============  ===========  ==================================
9k to 9k+7    ``rx_clk<k>``   west edge,     457 (454 in  inside partition k, 9k+7 ending on
                              slice k        9k+7)        the receive clock divider
9k+8          ``core_clk``    west edge,     212          inside partition k, ending on the
                              slice k                     hold request
36            ``core_clk``    north edge     484          top, ending on JC_REJECT's flags
37 to 49      ``core_clk``    north edge     467          top
50            ``core_clk``    north edge     456          top
51            ``reg_clk``     north edge     76           top, ending on write data bit 15
============  ==============  =============  ===========  ==================================

The lengths are those of release 1.3 (the ECO 2 build for the partition, run
C2 for the top). ECO 2 added the receive clock monitor's divider at the end of
chain 9k+7, which held 453 flops before, and 11 flops at the end of chain
9k+8, which held 201. These are the divider's synchronizer, the divider's last
value, the stop count, the owed-reset flag, the resets' last value and the
hold request, in that order, so that no synchronizer stage ends a chain. ECO 1
added 17 flops at the end of chain 36 and one at the end of chain 51, which
held 467 and 75 in release 1.0. In run C2 every chain gives its input back
inverted but 36, 50 and 51, which give it back true (in run T10 all but 50
inverted). The netlist holds the order of the flops in each chain.

In the ``shift`` mode ``scan_en`` is 1, every clock pin runs at 100 MHz and
every clock gate is held open through its test enable, which is tied to
``scan_en``. The state of the resets does not disturb a shift, because each
flop's synchronous reset acts only on its functional input. In functional
operation ``scan_en`` must be 0. The project's scan shift check moved a
pattern through all 52 chains of T10 and the 9 of P7 at 100 MHz with every
reset held.

Service modes
-------------

Software selects the slices in service with the SERVICE field and the
datapath with DP_ENABLE (see "LAGOS-DMX interface", section "Register
map"). A slice out of service is held in reset on both its clocks, its
inputs are ignored, and its gates close:

===========  ================  ===============  ============================================
SERVICE      service           slices in use    gates closed
===========  ================  ===============  ============================================
0            OTUC4             0 to 3           none
1            OTUC3             0 to 2           ``u_gate_slice3`` and partition 3's
                                                ``rx_clk`` root gate
2 or 3       OTUC2             0 and 1          ``u_gate_slice2``, ``u_gate_slice3`` and
                                                the ``rx_clk`` root gates of partitions 2
                                                and 3
===========  ================  ===============  ============================================

A slice's gates stay open for 16 cycles of their clock after it leaves
service, so that its reset is applied with the clock running, and open again
before its reset is released when it returns. Clearing DP_ENABLE closes
``u_gate_deskew``, ``u_gate_crossbar`` and ``u_gate_demapper`` about 33
``core_clk`` cycles after the write, once the datapath has drained and been
reset.
The register block and the synchronizers stay on the ungated branch in
every mode.

A receive clock may stop and start again at any time, in or out of service.
A slice whose clock is stopped reads RX_RESET 1, its FIFO read side stays in
reset, and once its clock runs it is reset and frames again, with no
``rx_rst_n<k>`` from the chip or from software. A stop in service also ends
the alignment, so the clients restart after the next one ("LAGOS-DMX
interface", section "Stopped receive clocks"). The bench stops receive clocks
in and out of service, around service changes and through ``core_rst_n``,
and a bench of the partition alone checks every FIFO word through the same
orders.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases
into ``build/handoff/lagos_dmx`` and ``build/handoff/lagos_slice``, with a
manifest of the files and their checksums. It fails when a view is missing
or empty. The top is the level that the chip places. The partition's views
are delivered for reference and for flat timing.

==================  =======================================================================
view                content
==================  =======================================================================
GDS                 the routed layout. The top's GDS has its partitions merged in. The kit
                    has no layout for ``fakeregfile_128x64``, so the SRAMs are empty cells
                    of that name.
LEF                 the abstract, with pins, obstructions where the level has shapes, the M7
                    stripes left free, and the M9 supply pins of the top
Liberty             timing views at SS, TT and FF, each written in a session of its own
                    from the level's constraints without driving cells
netlist             the final Verilog netlist, with the scan chains stitched
SPEF                the extracted parasitics of each corner
SDC                 the constraints of the ``func`` and ``shift`` modes as signed off
trunk report        the top's clock trunk at SS and FF: gate outputs and their spread,
                    the latency and skew of each region, the enable flops and the
                    largest insertion
==================  =======================================================================

Timing in the views that rests on the SRAM's typical-only model, and the
partition's figures in the top's views, which rest on its abstract, are
estimates.

Release 1.1
-----------

Release 1.1 is release 1.0's top with ECO 1 (JC_REJECT at 0x006, see
"LAGOS-DMX interface"), made on the routed layout. The outline, every pin and
its order, the partitions and every cell of release 1.0 are where they were,
so a floorplan built for release 1.0 takes release 1.1 unchanged. The
hand-off views of the top are those of the changed top, and the partition's
are release 1.0's.

``reg_wdata[15]`` now drives a register. Its pin was placed for release 1.0,
which did not read it, so it lies at the north-east corner of the die, about
100 um east of the other write data pins, and its own port buffer sits
beside it. It takes the same ``reg_clk`` budget as the other write data bits.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, a change of the partition's reset
block made on its routed layout ("LAGOS-DMX specification", section "ECO 2:
receive clock monitor and write-side reset handshake"). Release 1.2 changed
no layout. The partition's pins, their order and its outline are unchanged,
and the top's netlist, placement and wiring are those of release 1.1, so a
floorplan built for release 1.0 takes release 1.3 unchanged. The four
partition instances take the new views:

==========================================  ======================================================
view                                        release 1.3
==========================================  ======================================================
partition LEF                               unchanged in pins and outline
partition Liberty, GDS, netlist and SPEF    written again from the edited partition
top netlist, placement and wiring           release 1.1's
top GDS                                     merged again with the new partition GDS
==========================================  ======================================================

In the ECO 2 build the partition gained 41 library cells (12 scan flops and
29 gates), with no start cell moved, removed or resized, 56 nets routed and
no router violation. The receive clock monitor's divider runs on the ungated
``rx_clk<k>``, so it toggles while the slice is out of service too.

STATUS.RX_RESET of a slice now also reads 1 while its receive clock is lost,
and after a core reset, a receive reset, the slice's hold or a lost clock
until its receive side has been reset with the clock running ("LAGOS-DMX
interface", section "Register map"). With every clock running it shows the
resets and the hold as before. Release 1.2 required ``rx_rst_n<k>`` with the
clock running before a slice whose clock had stopped in service returned to
service. Release 1.3 needs no such reset, because the slice is reset through
its hold as soon as its clock runs.

Speed grade 1200 (release 1.4)
------------------------------

Release 1.4 is a second speed grade of the same block, with ``core_clk`` at
1.2 GHz (0.833 ns). Its function, registers, ports and every port's cycle
behaviour are release 1.3's, and ``rx_clk<k>`` (850 MHz) and ``reg_clk``
(125 MHz) are unchanged. Both levels were synthesized and laid out again from
release 1.3's RTL in release 1.3's outline. Each level's LEF carries release
1.3's outline and pins (the partition's is byte-identical to release 1.3's),
so the grade drops into a floorplan built for release 1.3. Its 10-cycle
latency is 8.33 ns, and its lanes carry 614 Gb/s.

The port budgets are release 1.0's in ns. The lane outputs therefore leave
335 ps of the 0.833 ns cycle to the block, against about 100 ps of clock to
output and buffer. The budgets count from the block's mean clock arrival, as
in release 1.3.

=========================================  ============================  ==========================
figure                                     grade 1200                    release 1.3
=========================================  ============================  ==========================
``core_clk`` period                        0.833 ns                      0.941 ns
``core_clk`` mean arrival, top registers   298.6 ps SS, 173.9 ps FF      298 ps SS, 174 ps FF
``reg_clk`` mean arrival                   126.6 ps SS, 70.9 ps FF       109 ps SS, 61 ps FF
``core_clk`` sinks, both levels            309 to 380 ps SS, 175 to      309 to 354 ps SS, 174 to
                                           226 ps FF                     214 ps FF
``core_clk`` skew across the levels        71 ps SS, 51 ps FF            45 ps SS, 40 ps FF
``rx_clk<k>`` insertion from the pin       255 ps SS, 154 ps FF          261 ps SS
gate output spread                         18.0 ps SS, 9.0 ps FF         14.6 ps SS
static IR drop, top / partition            1.29% / 0.51% of 0.63 V       1.15% / 0.50%
power, whole block                         141.9 mW                      129.7 mW
power, each partition                      6.93 mW                       7.04 mW
=========================================  ============================  ==========================

The arrivals, skews and insertions come from the project's flat timing of
both routed levels, and the gate spread from the routed top's trunk report.
Power and IR drop are those of sign-off at its power corner on the bench's
workload, with the SRAM power resting on their typical-only view. The
region latencies of the grade's routed top, at SS and FF, are in the trunk
report delivered with its views (``make grade-handoff``):

==========  ==============  ==============
region      mean at SS      mean at FF
==========  ==============  ==============
deskew      326.7 ps        186.7 ps
crossbar    333.1 ps        189.1 ps
demapper    327.4 ps        184.8 ps
lanes       315.3 ps        174.8 ps
ungated     335.0 ps        188.3 ps
enables     86.6 ps         49.5 ps
==========  ==============  ==============

The block keeps ``core_clk`` faster than every ``rx_clk<k>`` with a wider
margin than release 1.3, so the relations of "Clocks" hold. The grade's own
sign-off lists one miss that is not the layout's: the locked bench's
``test=jc_reject`` fails at 0.833 ns on the bench's own search for the alarm
time, while the design sets JC_REJECT and ALARM.JC_CRC in the same cycles as
at 0.941 ns (record "Release 1.4").

Release 1.5
-----------

Release 1.5 repairs four faults of release 1.3's function and two of its
targets, and both levels were synthesized and laid out again from the
repaired RTL ("LAGOS-DMX design review", section "ECO 3: repairs of release
1.5"). Ports, registers and modes are release 1.3's. What software sees
changes in four places ("LAGOS-DMX interface", section "Register map"):

* a client's JC is taken only at its first slot in (k, s) order of the map
  as it stands at that slot's check, so a client mapped in mid-multiframe
  stays squelched until a JC of its own first slot is taken;
* BUSY reads 1 after an OH_CTRL write until the slice serves it with a frame
  received after the write, through receive resets, the hold and a stopped
  receive clock, and only ``core_rst_n`` withdraws a pending request;
* BIP_COUNT<k> counts while DP_ENABLE is 0 and while the datapath drains,
  resets and starts;
* the MSI capture follows the aligned stream's MFAS count, set at slice 0's
  MFAS 0 mark, so one errored MFAS byte no longer misfiles PSI bytes.

The partition keeps release 1.3's outline and pins, and its LEF is equal to
release 1.3's in size and all 346 pins, so the four instances take the new
views in their old places. The top is 2.430 um narrower (222.210 x 157.140
um), sized again so that it starts at 52%. Its west edge, its west pins and
its height are unchanged. Its east edge and the ``cl_*`` pins on it lie 2.430
um further west, and the north pins (``reg_*``, ``core_clk``, ``core_rst_n``,
``scan_en`` and the top's scan ports) were placed again along the shorter
edge. A floorplan built for release 1.3 must take the new LEF. The 39
reserved M7 stripes are the same, since they count from the partition
column.

The 1.2 GHz grade (release 1.4) is release 1.3's RTL in release 1.3's
outline, so it carries the four faults and the 224.640 um width.

=======================================  ============================  ==========================
figure                                   release 1.5                   release 1.3
=======================================  ============================  ==========================
die                                      222.210 x 157.140 um          224.640 x 157.140 um
``core_clk`` sinks, both levels          319 to 359 ps SS, FF up to    309 to 354 ps SS, 174 to
                                         214 ps                        214 ps FF
``core_clk`` skew across the levels      40 ps SS, 32 ps FF            45 ps SS, 40 ps FF
``rx_clk<k>`` insertion from the pin     257 ps SS                     261 ps SS
gate output spread                       6.7 ps SS                     14.6 ps SS
static IR drop, top / partition          1.15% / 0.55% of 0.63 V       1.15% / 0.50%
power, whole block                       129.5 mW                      129.7 mW
power, each partition                    6.88 mW                       7.04 mW
=======================================  ============================  ==========================

The arrivals, skews, insertions and the gate spread come from the project's
own checks on both routed levels of run E3, and power and IR drop from
sign-off at SS on the bench's workload, with the SRAM power resting on their
typical-only view. Release 1.5's views are built by ``make eco3-handoff``
at 9660ae1.

Release 1.6
-----------

Release 1.6 repairs two faults of release 1.5's function, one in each level,
and both levels were synthesized and laid out again from the repaired RTL
("LAGOS-DMX design review", section "ECO 4: repairs of release 1.6"). Ports,
registers and modes are release 1.5's. What software sees changes in three
places:

* after a change of MFAS phase that keeps the slices aligned, the MSI
  registers keep their values until slice 0's multiframe has locked to the
  new phase, 7 frames after the change, and then follow it ("LAGOS-DMX
  interface", section "Register map");
* a slot's MSI can be captured later than 22 frames after alignment, in the
  three cases that the same section lists;
* a receive clock that stops before or during ``core_rst_n`` and runs again
  before its release resets its slice, which reads out of frame until it
  frames from OOF ("LAGOS-DMX interface", section "Stopped receive clocks").

Every ``rx_rst_n<k>`` must be asserted at power-up, as in every release,
since a slice's receive side is cleared only by it or by the hold. The
partition keeps release 1.3's outline and pins, so the four instances take
the new views in their old places. The top is 0.432 um wider than release
1.5's (222.642 x 157.140 um), so that it still starts at 52%. Its west edge,
west pins and height are unchanged. Its east edge and the ``cl_*`` pins lie
0.432 um further east, and the north pins were placed again along the longer
edge. A floorplan built for release 1.5 must take the new LEF. The 39
reserved M7 stripes are the same.

=======================================  ============================  ==========================
figure                                   release 1.6                   release 1.5
=======================================  ============================  ==========================
die                                      222.642 x 157.140 um          222.210 x 157.140 um
``core_clk`` sinks, both levels          313 to 360 ps SS, FF up to    319 to 359 ps SS, FF up to
                                         213 ps                        214 ps
``core_clk`` skew across the levels      47 ps SS, 37 ps FF            40 ps SS, 32 ps FF
``rx_clk<k>`` insertion from the pin     261 ps SS                     257 ps SS
gate output spread                       6.7 ps SS                     6.7 ps SS
static IR drop, top / partition          1.15% / 0.50% of 0.63 V       1.15% / 0.55%
power, whole block                       129.8 mW                      129.5 mW
power, each partition                    7.03 mW                       6.88 mW
=======================================  ============================  ==========================

The arrivals, skews, insertions and the gate spread come from the project's
own checks on both routed levels of run E4 in the release run, and power and
IR drop from sign-off at SS on the bench's workload.

``make handoff`` writes release 1.6's views into ``build/handoff``.
