.. ===========================================================================
.. interface.rst   Ports, registers and resets of Itacare-PPE
.. ===========================================================================

=====================================
Itacare-PPE interface specification
=====================================

1 Top level ``ppe_top``
=======================

1.1 Ports
---------

The ports of ``ppe_top`` are listed below by die edge. Budgets are in the
specification's limits and in section 4 of the plan.

============================  =====  ===  =========  ================================
Port                          Width  Dir  Clock      Edge and function
============================  =====  ===  =========  ================================
core_clk                      1      in   --         west, 1.024 GHz core clock
core_rst_n                    1      in   async      west, core reset, active low
fft_valid                     1      in   core_clk   west, FFT bus valid
fft_data                      50     in   core_clk   west, FFT bus word
rng_valid                     1      out  core_clk   west, ranging record valid
rng_data                      52     out  core_clk   west, ranging record
m_axis_tvalid                 1      out  core_clk   east, result stream valid
m_axis_tready                 1      in   core_clk   east, result stream ready
m_axis_tdata                  64     out  core_clk   east, result beat
m_axis_tlast                  1      out  core_clk   east, last beat of a response
m_axis_tid                    3      out  core_clk   east, channel of the response
ring_clk                      1      in   --         south, 100 MHz register ring clock
ring_rst_n                    1      in   async      south, ring reset, active low
ring_in_valid                 1      in   ring_clk   south, ring word valid
ring_in_data                  16     in   ring_clk   south, ring word
ring_out_valid                1      out  ring_clk   south, ring word valid
ring_out_data                 16     out  ring_clk   south, ring word
scan_en                       1      in   --         south, scan shift enable
scan_mode                     1      in   --         south, test mode
scan_in                       10     in   --         south, scan chain inputs
scan_out                      10     out  --         south, scan chain outputs
============================  =====  ===  =========  ================================

1.2 FFT bus word
----------------

==========  =====================================================
Bits        Field
==========  =====================================================
15:0        I, two's complement
31:16       Q, two's complement
43:32       subcarrier index
46:44       channel
47          probe start: index 0 of the first symbol of a probe
48          last subcarrier of the symbol (index N-1)
49          probe subcarrier, to be accumulated
==========  =====================================================

Every symbol is delivered whole, with indices 0 to ``N - 1`` in order, one
word a cycle at most. Symbols are not interleaved: all words of a symbol are
sent before any word of another symbol. The symbols of each channel begin
at least 10 N cycles apart. A word for a disabled channel, or a word with
neither the probe flag nor the last flag, is never forwarded. The top
forwards the probe start bit as described in the specification (section 3).

1.3 Ranging record
------------------

==========  =====================================================
Bits        Field
==========  =====================================================
2:0         channel
3           fit failed
19:4        timing (slope)
35:20       phase (intercept)
51:36       power
==========  =====================================================

2 Tile ``ppe_tile``
===================

Every pin of the tile lies on its south edge.

============================  =====  ===  =========  ================================
Port                          Width  Dir  Clock      Function
============================  =====  ===  =========  ================================
core_clk                      1      in   --         core clock
ring_clk                      1      in   --         ring clock
core_rst_n                    1      in   async      core reset, active low
ring_rst_n                    1      in   async      ring reset, active low
in_valid                      1      in   core_clk   subcarrier valid
in_data                       47     in   core_clk   FFT bus word less its channel field
res_valid                     1      out  core_clk   result beat valid
res_ready                     1      in   core_clk   result beat ready
res_data                      64     out  core_clk   result beat
res_last                      1      out  core_clk   last beat of a response
rgr_valid                     1      out  core_clk   ranging record valid
rgr_ready                     1      in   core_clk   ranging record ready
rgr_data                      49     out  core_clk   ranging record less its channel
ring_in_valid                 1      in   ring_clk   ring word valid
ring_in_data                  16     in   ring_clk   ring word
ring_out_valid                1      out  ring_clk   ring word valid
ring_out_data                 16     out  ring_clk   ring word
scan_en                       1      in   --         scan shift enable
scan_mode                     1      in   --         test mode
scan_in                       8      in   --         scan chain inputs
scan_out                      8      out  --         scan chain outputs
============================  =====  ===  =========  ================================

The tile's ``in_data`` holds I (15:0), Q (31:16), the index (43:32), the
forwarded probe start (44), last (45) and probe (46). The top forwards only
words with probe or last set, and a word with both clear is its notice that
the tile's channel was disabled, sent behind every word already sent to the
tile. Its ``rgr_data`` holds
fit failed (0), timing (16:1), phase (32:17) and power (48:33), the ranging
record without the channel, which the top adds from the tile's position.

3 Result stream
===============

Each response leaves as one header beat followed by ``N`` coefficient beats
in subcarrier order. ``m_axis_tlast`` marks the last coefficient beat and
``m_axis_tid`` carries the channel on every beat. Responses are never
interleaved, and ``m_axis_tvalid`` may be low between the beats of a
response. The tile's ``res_*`` port carries the same beats, with
``res_last`` for ``tlast``. A beat moves when valid and ready are both high,
and valid and data hold until it moves.

The header beat is laid out as follows.

==========  =======================================================
Bits        Field
==========  =======================================================
15:0        sequence number of the probe
16          fit failed
17          ``N`` is 4,096 (0 for 2,048)
22:18       ``M``, the number of symbols accumulated (1 to 16)
35:23       included slots ``n`` (0 to 4,096)
51:36       timing, as in the ranging record
63:52       zero
==========  =======================================================

Each coefficient beat holds ``c_I`` (23:0) and ``c_Q`` (47:24), two's
complement with 22 fraction bits, and the noise ratio (63:48), unsigned with
14 fraction bits.

4 Register ring
===============

4.1 Frames
----------

The ring carries 16-bit words on ``ring_clk``. A frame is two valid words, a
header then a data word, which may be separated by idle cycles. The header is
laid out as follows.

==========  =======================================================
Bits        Field
==========  =======================================================
15          write (1) or read (0)
14:11       node: 0 the top, 1 to 8 tiles 0 to 7, 9 to 15 no node
10:8        zero
7:0         register address
==========  =======================================================

Words enter at ``ring_in``, pass the top's node and then tiles 0 to 7 in
order, and leave at ``ring_out``. The top's node claims node field 0. Every
tile's node claims node field 1 and lowers the node field of each header that
passes it by one (fields 1 to 15; 0 stays 0), so tile ``c`` is addressed with
node field ``c + 1`` at ``ring_in`` and a header leaves ``ring_out`` with a
node field of ``max(f - 8, 0)`` for ``f`` of 1 or more. Tiles are identical
hardened blocks, so none holds its own index. Every node registers each word once, and the
top registers the port on both sides, so a word leaves ``ring_out`` exactly 11
``ring_clk`` cycles after it entered, with every frame in order and unchanged
except as stated here. A node that a write frame addresses loads the data word
into the register, if the register is writable. A node that a read frame
addresses replaces the data word with the register's value, and an unmapped
address reads zero. Unused bits read zero, and writes to them have no effect.
A header whose bits 10:8 are not zero is taken as an unmapped address. Each
node counts valid words from its ring reset, so the first valid word after a
ring reset is a header.

4.2 Top registers
-----------------

The top's node (node 0) holds the registers below.

=======  ==============  ====  ======  ==============================================
Address  Name            Type  Reset   Function
=======  ==============  ====  ======  ==============================================
0x00     ID              RO    0x5050  block identifier
0x01     TILE_ENABLE     RW    0x00FF  bit ``c`` enables the tile of channel ``c``
0x02     RESPONSES       RO    0       responses whose last beat has left the
                                       stream (16-bit count)
0x03     REVISION        RO    0x0300  bits 15:8 hold the major and bits 7:0 the
                                       minor release number of the layout
=======  ==============  ====  ======  ==============================================

``REVISION`` tells one layout from another. It holds no state: each bit is
driven by a tie cell, so neither reset changes it and a write has no effect.
A tie cell of the other value is placed beside every bit, so that a later
release can change the value in metal layers alone.

From release 2.0 on, a full-mask release takes the next major number with
minor number 0, and a metal-only release takes the next minor number on the
release whose base layers it keeps. Parts already released keep the values
that they read. The table below gives the value of each release. Releases
1.0 to 1.2 have no ``REVISION`` register, so address 0x03 is unmapped there
and reads zero.

=======  ==================  ========
Release  Layers              REVISION
=======  ==================  ========
1.0      full mask           0x0000
1.1      full mask           0x0000
1.2      full mask           0x0000
1.3      full mask           0x0103
1.4      metal only on 1.3   0x0104
2.0      full mask           0x0200
3.0      full mask           0x0300
=======  ==================  ========

The value expected in verification is derived from the number of the release
being made, never from the RTL.

4.3 Tile registers
------------------

Every tile's node (nodes 1 to 8) holds the registers below.

=======  ==============  ====  ======  ==============================================
Address  Name            Type  Reset   Function
=======  ==============  ====  ======  ==============================================
0x00     ID              RO    0x5054  tile identifier
0x01     PROBE_CONFIG    RW    0x0003  bits 3:0 hold ``M - 1``
0x02     SEED            RW    0x0BFF  bits 11:0 hold the pattern seed (3071)
0x03     THRESHOLD       RW    0x0840  bits 7:0 hold ``theta``, bits 11:8 the
                                       equalize floor shift ``f``
0x04     STATUS          RO    --      bits 2:0 hold the state: 0 CLEAR, 1 IDLE,
                                       2 ACCUMULATE, 3 FIT, 4 EQUALIZE, 5 OUTPUT
0x05     DROP_COUNT      RO    0       probes dropped (16-bit count)
0x06     RESPONSE_COUNT  RO    0       responses whose last beat the tile has
                                       passed to the top (16-bit count)
0x07     SEQUENCE        RO    0       sequence number of the next probe
=======  ==============  ====  ======  ==============================================

Writable registers live in the ring domain and reach the core domain through a
handshake, within 8 ``ring_clk`` cycles of the data word passing the
register's node. The tile copies them into working registers at each probe
start, so a write affects the next response, never the current one. Read-only
registers other than ID and REVISION are core-domain values that the ring side
samples at least once every 8 ``ring_clk`` cycles, so a read returns a value
at most that old. Counters wrap. ``DROP_COUNT``, ``RESPONSE_COUNT``,
``SEQUENCE`` and ``RESPONSES`` clear at a core reset. The core side's copy of
``TILE_ENABLE`` returns to 0x00FF at a core reset and takes the ring's value
again within 8 ``ring_clk`` cycles, while the tiles are still clearing. A
start of a probe whose first symbol carries no probe subcarrier is not
forwarded, so such a probe is ignored.

5 Contention and ordering
=========================

Where requests meet on one address or resource, the outcome is as follows.

==========================================  ==================================================
Case                                        Outcome
==========================================  ==================================================
ring write of a tile register during a      the working copy holds, so the current response
response                                    is unchanged and the next one uses the new value
ring reset during a response                registers return to their reset values, and the
                                            response in progress is unchanged
probe start during FIT, EQUALIZE, OUTPUT    the probe is dropped whole, counted, and its
or CLEAR                                    sequence number is used up
probe start during ACCUMULATE               counted as a drop, the current response goes on
                                            and takes the symbol that carries the start
bank read, write and clear in one cycle     cannot occur: ingest and the passes never overlap,
                                            reads and writes of a pass fall on different
                                            banks or cycles, and the clear runs alone
two tiles' ranging records in one cycle     both are sent, lower channel first, three cycles
                                            apart
two tiles' responses ready together         round-robin by whole response, starting after the
                                            channel last granted (after a core reset, from
                                            channel 0)
core reset while the output is stalled      see section 6; the response is cut short
==========================================  ==================================================

6 Resets
========

The resets are asynchronous at the pins and may be asserted in any order. A
reset's minimum length is counted with its clock running.

==========  =============================  ==========================================
Reset       Minimum length                 Reason
==========  =============================  ==========================================
core_rst_n  16 ``core_clk`` cycles         four synchronizer and delay stages, clock
                                           gates opened by the reset, margin
ring_rst_n  8 ``ring_clk`` cycles          four synchronizer and delay stages, margin
==========  =============================  ==========================================

A core reset alone clears every core-domain register. Each tile abandons its
response, clears its banks (CLEAR, 256 cycles) and waits for a probe start.
While the reset is held, every tile is in CLEAR. The top empties its FFT
pipeline, arbiter, FIFO and ranging path. The stream is cut short without
``tlast``, so the MAC's side must be reset with the block. Ring-domain
registers keep their values and are sent to the core side again.
``m_axis_tvalid``, ``rng_valid`` and the tiles' ``res_valid`` and
``rgr_valid`` fall at the third ``core_clk`` edge after ``core_rst_n`` falls
and stay low until the reset ends. FFT words sampled from that edge to the
fourth edge after ``core_rst_n`` rises are ignored, and the word at the fifth
edge is the first that the top takes.

A ring reset alone clears every ring-domain register. Frames in flight are
lost, ``ring_out_valid`` falls at the third ``ring_clk`` edge after
``ring_rst_n`` falls, and writable registers return to their reset values.
The core side keeps the old values while the reset is held and takes the
reset values within 8 ``ring_clk`` cycles after ``ring_rst_n`` rises, so a
probe that starts before then may use the old ones. Ring words sampled
from that edge to the fourth ``ring_clk`` edge after ``ring_rst_n`` rises are
ignored, and the word at the fifth edge is the first taken. A read of
STATUS, DROP_COUNT, RESPONSE_COUNT, SEQUENCE or RESPONSES in the first frame
after the reset may return a value from before the reset, or after power-up
any value.
