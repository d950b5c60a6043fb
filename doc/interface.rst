Sultana-HTS interface
=====================

This note gives everything that can be seen at the ports and registers of the screening unit ``sultana_hts`` and of its partition ``hts_ink``. It is written to verify from. The sizing parameter ``LANES`` (pixels per ink per beat) is 4 in this release, and the widths below are given for that value with the general form in brackets. At other values ink k's contone starts at bit 10 LANES k, the tags at bit 40 LANES, and ink k's drop sizes at bit 3 LANES k.

Top-level ports
---------------

============================ ==== ============ ============================================
Port                         Dir  Clock        Function
============================ ==== ============ ============================================
``clk``                      in                core clock, 127.5 MHz
``ring_clk``                 in                ring clock, 25 MHz, asynchronous to ``clk``
``rst_n``                    in   async        core reset, active low
``ring_rst_n``               in   async        ring reset, active low
``in_data[167:0]``           in   ``clk``      ingress beat (42 x LANES bits)
``in_valid``                 in   ``clk``      ingress beat valid
``in_ready``                 out  ``clk``      ingress ready, from a register
``out_data[47:0]``           out  ``clk``      egress beat (12 x LANES bits)
``out_valid``                out  ``clk``      egress beat valid
``out_ready``                in   ``clk``      egress ready
``ring_in_data[7:0]``        in   ``ring_clk`` ring byte from the host
``ring_in_frame``            in   ``ring_clk`` ring frame from the host
``ring_out_data[7:0]``       out  ``ring_clk`` ring byte back to the host
``ring_out_frame``           out  ``ring_clk`` ring frame back to the host
``scan_en``                  in                scan shift enable
``test_mode``                in                test mode, bypasses the reset synchronizers
``scan_in[4:0]``             in                scan chain inputs
``scan_out[4:0]``            out               scan chain outputs
============================ ==== ============ ============================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0. Scan chains 0 to 3 are clocked by ``clk`` and chain 4 by ``ring_clk``. The scan outputs are tied low in the RTL and are connected when the chains are stitched in the layout.

Ingress beat
~~~~~~~~~~~~

============== ===================================================
Bits           Content
============== ===================================================
39:0           cyan contone, pixel 0 in bits 9:0, pixel 3 in 39:30
79:40          magenta contone, same order
119:80         yellow contone, same order
159:120        black contone, same order
167:160        object tag of each pixel, pixel 0 in bits 161:160
============== ===================================================

One tag serves the four inks of a pixel. Tags 0, 1 and 2 select curve and brick 0, 1 and 2. Tag 3 is reserved and is screened exactly as tag 2.

A beat is accepted at a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high. ``in_valid`` may rise and fall freely, and ``in_data`` needs to be valid only in a cycle where ``in_valid`` is high.

``in_ready`` is a register. It is high in a cycle exactly when ``RUN`` is 1, the hold after a core reset has ended (see *Resets*), and the credit count is at most 15. The credit count rises by one at each edge that accepts a beat and falls by one at the edge after each edge that delivers one, so at most 16 beats, the egress FIFO's depth, are ever inside the unit. With ``RUN`` set and ``out_ready`` held high the count stays at 10 or below, so ``in_ready`` stays high and one beat is accepted in every cycle that offers one.

Egress beat
~~~~~~~~~~~

============== ===================================================
Bits           Content
============== ===================================================
11:0           cyan drop sizes, pixel 0 in bits 2:0
23:12          magenta drop sizes
35:24          yellow drop sizes
47:36          black drop sizes
============== ===================================================

A beat is delivered at a rising edge of ``clk`` where ``out_valid`` and ``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` low, ``out_valid`` stays high and ``out_data`` is held. Beats leave in the order they were accepted, one egress beat for each ingress beat.

The latency, counted from the edge that accepts a beat to the edge that delivers it with ``out_ready`` high, is 9 cycles. The specification's bound is 14.

Partition ports
---------------

Each placement of ``hts_ink`` screens one ink. Its clock, reset, ring and scan ports work as those of the top.

============================ ==== ============ ============================================
Port                         Dir  Clock        Function
============================ ==== ============ ============================================
``clk``                      in                core clock
``ring_clk``                 in                ring clock, asynchronous to ``clk``
``rst_n``                    in   async        core reset, active low
``ring_rst_n``               in   async        ring reset, active low
``in_valid``                 in   ``clk``      beat valid
``in_data[39:0]``            in   ``clk``      the ink's contone (10 x LANES bits), pixel 0 in bits 9:0
``in_tag[7:0]``              in   ``clk``      object tags (2 x LANES bits), pixel 0 in bits 1:0
``in_x[15:0]``               in   ``clk``      device x of pixel 0
``in_y[15:0]``               in   ``clk``      device y of pixel 0
``run``                      in   ``clk``      unit running (see *Access while running*)
``out_valid``                out  ``clk``      beat valid
``out_drop[11:0]``           out  ``clk``      drop sizes (3 x LANES bits), pixel 0 in bits 2:0
``ring_in_data[7:0]``        in   ``ring_clk`` ring byte from the previous node
``ring_in_frame``            in   ``ring_clk`` ring frame from the previous node
``ring_out_data[7:0]``       out  ``ring_clk`` ring byte to the next node
``ring_out_frame``           out  ``ring_clk`` ring frame to the next node
``scan_en``                  in                scan shift enable
``test_mode``                in                test mode, bypasses the reset synchronizers
``scan_in[4:0]``             in                scan chain inputs
``scan_out[4:0]``            out               scan chain outputs
============================ ==== ============ ============================================

The input register at the pins takes a beat at every rising edge of ``clk`` at which ``in_valid`` is high and the partition is out of reset. ``out_valid`` and ``out_drop`` come from the output register at the pins 4 edges later, at edges 2 and 6 of the pipeline in the specification (*Pipeline*). The partition has no backpressure.

Successive beats must carry the positions that the top's counters give (*Device counters*), because the partition tracks its bricks from them.

Screening
---------

Each ingress pixel ``c`` (10 bits) with tag ``t`` at device position (``x + i``, ``y``) gets one drop size ``d`` from 0 to 6. The device position comes from the top's counters, described under *Device counters*.

Tone curve. Curve ``b`` (``b`` = min(``t``, 2)) has 33 knots ``K[0]`` to ``K[32]`` of 11 bits. With segment ``s = c[9:5]`` and fraction ``f = c[4:0]``::

    tone = K[s] + floor(((K[s+1] - K[s]) * f + 16) / 32)
    tone = min(tone, 1023)

The division rounds toward minus infinity (an arithmetic shift). After a core reset every curve is the identity, ``K[j] = 32 j``, so ``tone = c``.

Brick address. Brick ``b`` has width ``W``, height ``H``, shift ``S`` and base word ``B`` from its registers::

    r    = floor(y / H)
    yy   = y mod H
    xx   = (x + i + r * S) mod W
    word = (B + yy * W / 4 + floor(xx / 4)) mod 512
    bank = xx mod 4

The threshold position is ``4 * word + bank``. ``W`` and ``S`` are multiples of 4, so at LANES = 4 lane ``i`` always reads bank ``i``. The brick values used are those active since the last beat at x = y = 0 (see *Shadowed registers*).

Compare. The threshold word at that position holds ``T0`` to ``T5``, ``T_k`` in bits 10k+9:10k. ``d`` is the number of ``k`` for which ``tone > T_k``.

Device counters
---------------

The top keeps the device position of the next beat to be accepted, x (16 bits) and y (16 bits), both 0 after a core reset. After each accepted beat::

    if x + LANES >= LINE_WIDTH:  x = 0, and y = y + 1, or 0 if y + 1 >= PAGE_LENGTH
    else:                        x = x + LANES

The sums are taken without overflow. The restart command sets x and y to 0. ``LINE_WIDTH`` and ``PAGE_LENGTH`` are the active values, loaded from their registers in every cycle in which the position is (0, 0) and the ingress register holds no beat. A beat accepted at the edge that ends such a cycle already steps with the loaded values. A stream that passes (0, 0) without a gap therefore keeps the old values, and a new line width or page length is best written while ``RUN`` is 0. A line width that is not a multiple of 4 is rounded down by its register.

Drop counters
-------------

For each ink and each drop size from 1 to 6 the top counts the pixels delivered at egress: 24 counters of 40 bits, which wrap and are cleared only by a core reset. A snapshot command copies all 24 in one cycle into shadow registers that the ring reads. A snapshot holds exactly the beats delivered before the edge at which it is taken.

Configuration ring
------------------

The ring is a byte stream on ``ring_clk``. It enters at ``ring_in_data`` and ``ring_in_frame``, passes the top's node and then the partitions ``u_ink_c``, ``u_ink_m``, ``u_ink_y`` and ``u_ink_k`` in that order, and leaves at ``ring_out_data`` and ``ring_out_frame``. Every node registers each byte and its frame bit and forwards them one ring cycle later, so a byte takes 5 ring cycles through the unit. The ring has no backpressure.

Node numbers
~~~~~~~~~~~~

======== =============== =====
Node     Instance        Hop
======== =============== =====
top      ``sultana_hts`` 0
cyan     ``u_ink_c``     1
magenta  ``u_ink_m``     2
yellow   ``u_ink_y``     3
black    ``u_ink_k``     4
======== =============== =====

Packets
~~~~~~~

A packet is a run of bytes with the frame bit high. Its header is the first frame-high byte after a frame-low one. Between packets the frame bit must be low for at least one ring cycle.

========= ===========================================
Header    Field
========= ===========================================
7:5       operation
4         taken, set by the node that served the packet
3         refused, set by a busy target node
2:0       hop count
========= ===========================================

The host sends the hop count equal to the target's hop number, with bits 4 and 3 at 0. A node that receives a header with hop count 0 is the target. It forwards the header with the hop count set to 7 and with either the taken or the refused bit set. A node that receives a hop count from 1 to 6 forwards it decremented, and 7 unchanged. A packet whose hop count is 5 or 6 comes back untaken and unrefused.

=============== ====== ================================================================ =======
Operation       Code   Bytes after the header                                           Length
=============== ====== ================================================================ =======
register write  1      address, data[7:0], data[15:8]                                   4
register read   2      address, 8 gap bytes, status, data[7:0], data[15:8]              13
threshold write 3      position[7:0], position[10:8], 8 data bytes, bits 7:0 first      11
threshold read  4      position[7:0], position[10:8], 8 gap bytes, status, 8 data bytes 20
=============== ====== ================================================================ =======

A threshold write or read sent to the top's node is served and ignored, and a read returns status 1 with zero data. Codes 0, 5, 6 and 7 are no operation: such a header is forwarded like any other, and a target never marks it. Bits 7:3 of ``position[10:8]`` are ignored. The host sends gap, status and read data bytes as any value. The target of a read replaces the status byte and the data bytes with its own.

Bytes beyond a packet's length are forwarded unchanged. A write that ends before its length, and a read that ends before its last address or position byte, is dropped by its target, which raises no request, though the header already shows it taken. A read that ends later is served.

Read status byte
~~~~~~~~~~~~~~~~

==== =================================================================
Bit  Meaning
==== =================================================================
0    served: the data bytes hold the value read
1    refused: a threshold read while running
2    late: the core side had not answered when the status byte passed
7:3  0
==== =================================================================

The target replaces the data bytes only in a read whose status shows bit 0. A late, refused or discarded read forwards the data bytes as they reached the node, even where the core answers while they pass, so the host gets back the bytes it sent.

A late read is never expected while ``clk`` runs at 127.5 MHz and the core is out of reset. It can happen while ``clk`` is stopped or far slower, or while the core is in reset. The node stays busy until its handshake completes, and a read that the core serves after its status byte has passed changes nothing, except that a threshold read that the core refuses still sets bit 1 of the partition's ``STATUS``.

Busy nodes and spacing
~~~~~~~~~~~~~~~~~~~~~~

A node serves one request at a time. It raises its request at the ``ring_clk`` edge that takes in the last byte that the request needs (the last data byte of a write, the last position or address byte of a read). It is busy from then until the core has acknowledged and the acknowledge has fallen again, which takes at most 12 ring cycles with ``clk`` running at 127.5 MHz. A header that reaches a busy target is forwarded with the refused bit set, and the rest of the packet passes unchanged. The host sends a refused packet again.

The host must leave at least 12 ring cycles from the last byte of one packet to the header of the next packet for the same node. Packets to other nodes may follow with one frame-low cycle between them. With that spacing no packet is refused.

A read's 8 gap bytes cover its handshake. The read data is in the node from its acknowledge on, at most 8 ring cycles after the request, and the status byte passes the node 9 ring cycles after the last address byte.

Access while running
~~~~~~~~~~~~~~~~~~~~

Register writes to knots and brick registers, and threshold writes, are served only while the partition's ``run`` input is low and the partition holds no beat. Otherwise the write is dropped and sets bit 0 of the partition's ``STATUS``. A threshold read in that case is refused: its status byte shows bit 1, and bit 1 of ``STATUS`` is set. Register reads are served at any time. The top lowers the ``run`` it sends to the partitions only after the last accepted beat has passed its gather register, so no pixel is ever screened against a word or knot that the ring changed.

Writes to the top's own registers are served at any time, with the exception of the restart command below.

Partition registers
-------------------

Register addresses are 8 bits and data 16 bits. Bits not listed read 0 and ignore writes. Unlisted addresses read 0 and ignore writes, also while running, without setting ``STATUS``.

============ ============ ==== ======= =============================================
Address      Name         Bits Reset   Function
============ ============ ==== ======= =============================================
0x00 + j     KNOT0[j]     10:0 32 j    curve 0 knot j, j = 0 to 32
0x40 + j     KNOT1[j]     10:0 32 j    curve 1 knot j
0x80 + j     KNOT2[j]     10:0 32 j    curve 2 knot j
0xC0 + 4 b   WIDTH[b]     11:2 16      brick b width in pixels, 4 to 4092
0xC1 + 4 b   HEIGHT[b]    10:0 16      brick b height in lines, 1 to 2047
0xC2 + 4 b   SHIFT[b]     11:2 0       brick b shift in pixels, below the width
0xC3 + 4 b   BASE[b]      8:0  64 b    brick b base word
0xF0         STATUS       1:0  0       sticky errors, write 1 to clear
============ ============ ==== ======= =============================================

``STATUS`` bit 0 is set by a dropped write and bit 1 by a refused threshold read. Brick values outside the stated ranges give an unspecified threshold position, but never touch any other resource.

Threshold positions 0 to 2047 are bank ``position[1:0]`` and word ``position[10:2]``. A threshold write stores all 64 bits. Bits 63:60 are kept and read back, and are not used by the screening.

Top registers
-------------

============ ============= ==== ======= ============================================
Address      Name          Bits Reset   Function
============ ============= ==== ======= ============================================
0x00         CONTROL       0    0       RUN
0x00         CONTROL       1    0       RESTART, write 1, reads 0
0x00         CONTROL       2    0       SNAPSHOT, write 1, reads 0
0x01         LINE_WIDTH    15:2 1024    pixels per line
0x02         PAGE_LENGTH   15:0 1024    lines per page
0x03         STATUS        0    0       sticky: a restart ignored while running, write 1 to clear
0x03         STATUS        1    0       EGRESS_HELD, sticky: egress held, write 1 to clear (release 1.2 on)
0x40 + n     COUNT         15:0 0       drop counter shadow, part of counter n
============ ============= ==== ======= ============================================

Unlisted addresses read 0 and ignore writes, and ``COUNT`` ignores writes. A write to ``CONTROL`` sets ``RUN`` from bit 0. A restart is taken only when ``RUN`` was 0 before the write and bit 0 of the write is 0; otherwise it is ignored and sets ``STATUS`` bit 0. The snapshot is taken by any write with bit 2 set.

``STATUS`` bit 1, ``EGRESS_HELD``, records that the formatter has held the unit's egress since the bit was last cleared. It is set at every rising edge of ``clk`` at which ``out_valid`` is high and ``out_ready`` low, and stays set until a write to ``STATUS`` with bit 1 set or a core reset clears it. A ring reset alone leaves it. A hold and a clearing write at the same edge leave it set. A write with bits 1 and 0 both set clears both. The bit exists from release 1.2 on. In release 1.1 it reads 0 and ignores writes.

The core side of the top's node starts a transfer at edge c, the third rising edge of ``clk`` after the node raises its request (the fourth if the request misses the synchronizer's setup time at the first). A write to a top register takes effect at edge c+1. A read of ``STATUS`` returns both bits as they stand after edge c+1, and the node holds them from edge c+2. A read therefore shows a hold at edge c+1 but not one at edge c+2, and every read that follows a clearing write shows the clear unless the egress was held again since.

Counter shadow ``COUNT`` at address 0x40 + 3 (6 ink + size - 1) + part holds bits 15:0 (part 0), 31:16 (part 1) and 39:32 (part 2, in bits 7:0) of the counter of ink (0 cyan, 1 magenta, 2 yellow, 3 black) and drop size 1 to 6. The addresses run from 0x40 to 0x87.

Shadowed registers
~~~~~~~~~~~~~~~~~~

Brick registers, ``LINE_WIDTH`` and ``PAGE_LENGTH`` are written into shadow registers, which are what a read returns. A partition loads its bricks from the shadows at each beat with x = y = 0, and that beat already uses the new values. The top loads its line width and page length while its position is (0, 0). A brick rewritten in mid-page therefore takes effect at the next page, or at once after a restart. Knots and thresholds have no shadow. They can only change while no beat is in the partition, and take effect with the next beat.

Resets
------

Both resets are asserted asynchronously and released through two-stage synchronizers in every level and domain. With ``test_mode`` high the synchronizers are bypassed.

==================== ====================== ========================================================
Reset                Minimum low            What it clears
==================== ====================== ========================================================
``rst_n``            4 ``clk`` cycles       pipeline, egress FIFO, x and y, drop counters and shadows,
                                            ``RUN``, knots to identity, bricks, line width and page
                                            length to their reset values, both ``STATUS`` registers
``ring_rst_n``       4 ``ring_clk`` cycles, every ring node to idle, with no request pending
                     in which ``clk``
                     makes at least 10
                     rising edges
==================== ====================== ========================================================

The core side of each node ends a transfer that the ring reset cut on ``clk``, so while ``clk`` is stopped or far slower the ring reset is held until ``clk`` has made 10 edges.

A core reset alone keeps the threshold SRAM contents and leaves the ring running. A ring transfer whose request is pending when the core reset falls, or is raised while the core is in reset, is acknowledged without being executed once the core leaves reset: the transfer is discarded and the host must send it again. A read so discarded returns a status byte of 0 or the late bit. A request raised before edge 4, with edges numbered as in the paragraph on ``in_ready`` below, counts as raised in reset and may be discarded, and one raised later is executed.

A ring reset alone leaves every core register as it is. A transfer cut by a ring reset is either completed by the core as a whole (the request had reached the core) or not at all. After a ring reset each node forwards its frame as low and takes no packet until it has seen its own ``ring_in_frame`` low, so the tail of a cut packet is never decoded as a header, at any node. The host must wait 4 ring cycles after releasing ``ring_rst_n`` before it sends the next header. This wait replaces the 12-cycle spacing to a packet that the reset cut. A packet that starts earlier may be lost, and is never served in part.

The edges of ``clk`` after a core reset are numbered from edge 0, the first rising edge after ``rst_n`` rises, for a release that meets the synchronizer's recovery time before that edge. A release closer to the edge may be counted from the next one. ``in_ready`` is low at edges 0 to 10 (2 edges of synchronization, 8 of hold and 1 for its own register), so no partition is still in reset when the first beat arrives. If ``RUN`` has been set at edge 10 or earlier, ``in_ready`` is high at edge 11 and a beat offered there is accepted. Otherwise ``in_ready`` is first high at the edge after the one that sets ``RUN``.

A ring reset alone never changes ``in_ready``. With both resets the count above holds whether ``ring_rst_n`` is released before, with or after ``rst_n``. ``out_valid`` is low during the core reset and until the first beat comes through.
