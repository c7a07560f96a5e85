Port budgets
============

Each level is timed alone, so every port carries a budget: the part of the
cycle that is spent outside the level. An input's budget is its input delay
and an output's budget is its output delay. Budgets count from the mean
arrival of the port's clock at the level's registers, so a port register that
is clocked early or late against that mean gains or loses the difference.
The minimum delay is 0 on every top port, which leaves each hold check to the
level itself.

The top's budgets are the specification's. The receive inputs have no top
register on their clock, so the top counts them from its ``rx_clk<k>`` ports.
The client lanes count from the mean ``core_clk`` arrival like every other
port, because the chip balances its capture clock to the block's insertion.
T9 is balanced with the other sinks, so the lanes keep 443 ps after
uncertainty less T9's offset from the mean, which sign-off's port-register
check bounds. The partition's west budgets are derived from the top's through
the west strip's buffers, and its east edge faces the top's own logic. Both are
derived below. The constraints are ``constraints/lagos_dmx.sdc`` and
``constraints/lagos_slice.sdc``, each serving both modes.

Top level
---------

=====================================================  ==========  ===============  ===============
port                                                   clock       func             shift
=====================================================  ==========  ===============  ===============
``rx_data<k>``, ``rx_valid<k>``                        rx_clk<k>   input 520 ps     input 4.0 ns
``cl_data<j>``, ``cl_valid<j>``, ``cl_id<j>``          core_clk    output 470 ps    output 4.0 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   reg_clk     input 4.0 ns     input 4.0 ns
``reg_ack``, ``reg_rdata``                             reg_clk     output 4.0 ns    output 4.0 ns
``scan_in``, ``scan_out``                              by chain    40% of period    4.0 ns each way
``core_rst_n``, ``reg_rst_n``, ``rx_rst_n<k>``         none        940 ps at most   940 ps at most
=====================================================  ==========  ===============  ===============

Scan chains 9k to 9k+7 run on ``rx_clk<k>``, 9k+8 and 36 to 50 on
``core_clk`` and 51 on ``reg_clk``. In functional mode their 40% is 470 ps on
``rx_clk<k>``, 376 ps on ``core_clk`` and 3.2 ns on ``reg_clk``.

Partition
---------

=====================================  ==========  ===================  ===============
port                                   clock       func                 shift
=====================================  ==========  ===================  ===============
``rx_data``, ``rx_valid``              rx_clk pin  input 526 / -2 ps    input 4.006 ns
``sl_*``                               core_clk    output 470 ps        output 4.0 ns
``st_*``                               core_clk    output 693 ps        output 4.0 ns
``cf_*``                               core_clk    input 520 ps         input 4.0 ns
``scan_in[7:0]``                       rx_clk pin  input 476 / -2 ps    input 4.006 ns
``scan_out[7:0]``                      rx_clk pin  output 530 ps        output 4.06 ns
``scan_in[8]``                         core_clk    input 506 / 23.8 ps  input 4.13 ns
                                       pin
``scan_out[8]``                        core_clk    output 406 ps        output 4.03 ns
``rx_rst_n``, ``core_rst_n``           none        940 ps at most       940 ps at most
=====================================  ==========  ===================  ===============

Where two figures are given they are the maximum and minimum input delay.

West strip
~~~~~~~~~~

Every west port of the top reaches its partition pin through a BUFx4f in the
west strip, ``rx_clk<k>`` included. An ``rx_clk`` input therefore sees the
top's budget shifted by the data buffer's delay less the clock buffer's, at
most 6 ps later at SS and 2 ps earlier at FF with the derates, and an
``rx_clk`` scan output pays both buffers, at most 60 ps at SS. Chain 8's input
has no clock buffer to offset its data buffer, and ``core_clk`` enters the
partition on its east edge, so it counts from the partition's ``core_clk``
pin. Its earliest arrival is the top's offset from that pin to the mean
arrival plus the strip buffer, read off the top's hold paths with their
derates (run T8), less 6 ps of margin.

=======  ===========================  ============  ==============
corner   offset from pin to the mean  port and      earliest
                                      buffer        arrival
=======  ===========================  ============  ==============
SS       10.6 ps                      36.0 ps       40.6 ps
FF       12.6 ps                      17.2 ps       23.8 ps
=======  ===========================  ============  ==============

The partition's own session times both corners at once and takes the earlier
arrival. Its latest arrival bounds setup generously (90 ps and 40 ps at SS).
Its chain 8 output pays the strip buffer, at most 30 ps at SS.

Slice stream and status
~~~~~~~~~~~~~~~~~~~~~~~

``sl_*`` leave the partition's output register at its east pins and are
captured by the top's T0 register beside the partition's east edge. Of the
941 ps cycle, 913 ps remain after the setup uncertainty. The partition spends
about 100 ps on clock to output and the wire to its pin. The top spends about
150 ps: 50 ps on its wire and T0's setup, and up to 100 ps of clock skew
across the levels. The remaining 663 ps are split evenly, which gives the top
481 ps. The budget is rounded down to 470 ps, the client lanes' figure, and
the partition keeps 443 ps.

``st_*`` have no T0 register. ``st_rx_reset`` and ``st_oof`` reach the
deskew's restart cone at the top through logic, which took 542 ps from the
partition pin in release 1.3's layout (run G1). The top therefore gets 693 ps,
which leaves it 151 ps over that path, and the partition keeps 220 ps, enough
for its output register's clock to output and the wire to its pin. The flat
timing of both levels together checks the composed path.

Configuration
~~~~~~~~~~~~~

``cf_*`` leave registers of the top's register block, which lies under the
north edge, and cross up to 150 um of the die to reach partition 3. The top
spends about 310 ps on clock to output, the buffered wire and the skew across
the levels. The partition spends about 150 ps on its input buffer and the
logic to its first register. The remaining 453 ps are split evenly, which
gives the top 536 ps. The budget is rounded down to 520 ps, and the partition
keeps 393 ps. ``cf_hold``, ``cf_oh_req`` and ``cf_alarm_frames`` also enter
synchronizers on ``rx_clk``, where the crossing bound below applies instead.

Crossings and resets
--------------------

Every path between two asynchronous clocks is bounded by a maximum delay of
940 ps with clock latency ignored, one ``core_clk`` period, and has no hold
check. The bound keeps the bits of a Gray pointer within one cycle of each
other and keeps held data ahead of the toggle that qualifies it. The raw
resets take the same bound from their ports, because each reaches only
two-flop reset synchronizers.

==========================  ========================================================
level and direction         what crosses
==========================  ========================================================
partition, rx to core       FIFO write pointer, OOF, LOF, LOM, the write side's
                            reset and the snapshot acknowledge, with the FIFO
                            words and the snapshot held behind them
partition, core to rx       FIFO read pointer, ``cf_hold``, the snapshot request
                            and the quasi-static ``cf_alarm_frames``
top, reg to core            request toggle, with write, address and data held
                            behind it
top, core to reg            acknowledge toggle and the core reset, with the read
                            data held behind the toggle
==========================  ========================================================

In shift mode every clock runs at 10 ns and every port takes 40% of the
period. The same crossing bound applies in both modes.
