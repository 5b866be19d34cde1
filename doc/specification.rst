Compounding engine specification
================================

The engine receives line-interleaved steered frames from the beamformer link, resamples each pair of neighbouring lines of one angle straight into a frame-sized accumulator in block RAM, and drains every finished set to a cine loop in SDRAM. Video and the host read from SDRAM only. Photoacoustic (PA) lines bypass the accumulator and are stored raw. The device is the LFE5U-85F, speed grade 8, in the CABGA381 package.

This document fixes the formats, the arithmetic and the interfaces between units. Every number that a testbench or the reference model needs is given here once.

Frames and sets
---------------

A steered frame has U lines of 640 samples (U is 192 for every probe in service and can be set from 2 to 192 for short test frames). A set interleaves N steered frames (N is 5 to 11): line k of a set, with k = u·N + a, is the line of lateral position u and angle a. A set therefore has N·U lines. The output grid has 384 columns (x) and 320 rows (z) with a pitch of one pixel. Every geometric quantity below is in grid pixels or in samples.

Ray formulation
---------------

Both geometries use one formulation. Every line is a straight ray with an origin o = (ox, oz) and a unit direction e = (ex, ez) pointing into the grid (ez > 0). The configuration holds the unsteered ray of every lateral position u and one rotation (c, s) = (cos θa, sin θa) per angle. A positive θa turns the ray toward +x. Steered-linear probes have parallel unsteered rays, convex probes have rays that fan out from an arc. The lane rotates both rays of a strip when it sets the strip up.

Strip setup
^^^^^^^^^^^

All quantities are two's complement integers. ``>>>`` is an arithmetic (flooring) right shift.

=========================== ======================= ===================================
Quantity                    Format                  Definition
=========================== ======================= ===================================
ox, oz                      s11.8 (20 bits)         table
ex, ez                      s1.14 (16 bits)         table
c, s                        s1.14 (16 bits)         table, per angle
P (samples per pixel)       u4.12 (16 bits)         table, per configuration
ex'                         s1.14                   (ex·c + ez·s + 2^13) >>> 14
ez'                         s1.14                   (ez·c − ex·s + 2^13) >>> 14
Rx, Rz (samples per pixel)  s.16                    (ex'·P + 2^9) >>> 10, (ez'·P + 2^9) >>> 10
Dx, Dz (pixels per pixel)   s.16                    ez'·4, −ex'·4
R0                          s.16                    −((ox·Rx + oz·Rz + 2^7) >>> 8)
D0                          s.16                    −((ox·Dx + oz·Dz + 2^7) >>> 8)
=========================== ======================= ===================================

Each rotated ray must satisfy 2·|ex'| ≤ ez', that is, it leans at most 26.57 degrees from the z axis and shifts at most 160 columns over the grid depth. A lane that finds a ray outside this limit at setup reports a geometry error and the set is aborted. The sequencer checks the same limit for the first and last ray of every angle when a configuration is committed, and rejects the configuration if any fails.

Pixel membership
^^^^^^^^^^^^^^^^

For the left ray L = (a, u−1) and the right ray R = (a, u), the depth and signed lateral distance at pixel (x, z) are::

    r = R0 + x·Rx + z·Rz        (samples, 16 fraction bits)
    d = D0 + x·Dx + z·Dz        (pixels, 16 fraction bits, positive to the right of the ray)

Pixel (x, z) belongs to strip (a, u) when dL ≥ 0 and dR < 0. For every angle this assigns each pixel between the first and last ray to exactly one strip. Lines with u = 0 close no strip. Pixels left of ray 0 or right of ray U−1 get nothing from that angle.

A member pixel contributes only when both rays have a sample pair at its depth. With i = r >>> 16 and fr = (r >>> 12) & 15, a ray is valid at the pixel when 0 ≤ i ≤ 638. If either ray is invalid, the pixel is skipped and no update is sent.

Interpolation and weighting
^^^^^^^^^^^^^^^^^^^^^^^^^^^

=========== ========== =====================================================
Step        Format     Definition
=========== ========== =====================================================
vL, vR      u8.4       s[i]·16 + (s[i+1] − s[i])·fr, exact
nL, nR      s.8        dL >>> 8, dR >>> 8 (nL ≥ 0, nR ≤ −1)
f           u0.8       floor(256·nL / (nL − nR)), 0 to 255
v           u8.4       (vL·256 + (vR − vL)·f + 128) >> 8
t           u1.8       (tL·256 + (tR − tL)·f + 128) >> 8, with tL = taper(u−1), tR = taper(u)
tw          u1.8       (t·w + 128) >> 8, with w the weight of angle a
q           u8.5       (v·tw + 64) >> 7, 0 to 8,160
S           u13.5      sum of q over the set, 18 bits
out         u8         min(255, (S·G + 2^19) >> 20), G the gain in u1.15
=========== ========== =====================================================

Taper and weight are u1.8 values from 0 to 256 (1.0). S holds up to 32 contributions of 8,160 without overflow (261,120 < 2^18). Every pixel is updated at most N ≤ 11 times per set. The gain G is normally 32,768 / Σw·256, rounded, so that equal weights give the mean.

The pixel order within a strip, and the order in which lanes reach a pixel, does not change S, because every update is an integer addition.

Link line format
----------------

The link has eight lanes of 8b/10b symbols at 400 Mb/s. A line is sent as columns of eight bytes, one byte per lane, lane j carrying byte j of the column. Between lines every lane sends the comma K28.5.

====== ============= ==============================================================
Column Content       Bytes (lane 0 first)
====== ============= ==============================================================
0      start         K27.7 on every lane
1      header word 0 type, configuration, set number (2, little-endian), line index k (2), tag (2)
2      header word 1 flags, dropped-line count, reserved (6, zero)
3–82   samples       sample 8·m + j in column 3 + m, lane j
83     CRC           CRC-32 (4, little-endian), zero (4)
84     end           K29.7 on every lane
====== ============= ==============================================================

A line takes 85 symbol times per lane, 2.125 µs, against 2.604 µs between lines at 2,000 steered frames a second. The type byte is 0x01 for a steered B-mode line and 0x02 for a PA line. For a PA line the set number field is the PA frame number and k runs from 0 to 127. The tag increments by one for every line of either type, modulo 2^16, so a missing line shows as a tag gap. The CRC is the IEEE 802.3 CRC-32 (reflected, initial value 0xFFFFFFFF, final inversion) over the 16 header bytes and the 640 samples in column order. The beamformer sends the dropped-line count as zero. The receiver overwrites it.

Internal interfaces
-------------------

Every interface below is in the core clock domain unless stated. A transfer happens on a rising clock edge where valid and ready are both high. Valid never depends on ready.

Line FIFO read side
^^^^^^^^^^^^^^^^^^^

The link receiver writes a line into the line FIFO and commits it only after its CRC checks, so the sequencer sees good lines only. Each line is 82 words of 64 bits.

================= ===== =====================================================
Signal            Bits  Meaning
================= ===== =====================================================
line_valid        1     word available
line_ready        1     sequencer takes the word
line_data         64    header word 0, header word 1, then 80 sample words
line_first        1     this word is header word 0
line_last         1     this word is the last sample word
link_up           1     receiver trained and lane-aligned, synchronized to core_clk
================= ===== =====================================================

Header word 1 byte 1 carries the number of lines that the receiver dropped (CRC, code or alignment error, or line FIFO full) since the previous committed line, saturating at 255. A nonzero count, or a tag that is not the previous tag plus one, is a tag gap.

Sequencer to lane
^^^^^^^^^^^^^^^^^

The sequencer writes each B-mode line into two lanes: as the right (new) line of strip k into lane k mod 6, and as the left (old) line of strip k + N into lane (k + N) mod 6. A line with u = 0 has only the left write and a line with u = U − 1 only the right write. Each lane stores three left and three right lines, in a line store of four EBRs in 512 × 36 mode.

=================== ===== ==============================================================
Signal              Bits  Meaning
=================== ===== ==============================================================
lw_valid            1     line word write, never on two consecutive cycles
lw_side             1     0 left, 1 right
lw_last             1     last of the 80 words of the line
lw_data             64    eight samples, sample 8·m + j in byte j of word m
lw_space_left       1     lane has a free left slot (from lane)
lw_space_right      1     lane has a free right slot (from lane)
sc_valid, sc_ready  1, 1  strip command
sc_epoch            1     set parity
sc_angle            4     a
sc_u                8     u
sc_cos, sc_sin      16,16 rotation of angle a
sc_weight           9     w
sc_pitch            16    P
sc_left, sc_right   81    ray (ox 20, oz 20, ex 16, ez 16, taper 9), left is u − 1
lane_flush          1     discard every stored line and pending strip
lane_error          1     pulse from lane: geometry error at strip setup
=================== ===== ==============================================================

The sequencer starts a line only when the target lanes have space on that side. Lines are paired with strips in order: a strip command uses the oldest stored left line and the oldest stored right line, and frees both slots when its last pixel request has been sent. Words arrive at most every other cycle because each EBR write port takes four samples per cycle and a 64-bit word spans two words of each EBR.

The plan gave each lane two EBRs. Two EBRs cannot deliver the four samples per pixel (s[i] and s[i+1] of two rays) and accept a line write in the same cycle, so the line store uses four. Each ray side has one EBR of four-sample words starting at sample 4·m and one starting at 4·m + 2, so any pair s[i], s[i+1] lies within one word of one of them, and the write port is never shared with a read.

Lane to accumulation banks
^^^^^^^^^^^^^^^^^^^^^^^^^^

=================== ===== ==============================================================
Signal              Bits  Meaning
=================== ===== ==============================================================
rq_valid            1     request (no ready, sent against credits)
rq_credit           1     from the banks: one queue entry freed
rq_null             1     carries no pixel, only the last flag
rq_last             1     last request of the strip
rq_epoch            1     set parity
rq_x, rq_z          9, 9  pixel
rq_q                13    contribution
=================== ===== ==============================================================

Each lane starts with as many credits as its queue beside the arbiter has entries (16). A strip whose pixels are all outside the grid or invalid still sends one null request with rq_last set. The strip is complete when its last request is granted.

Register bus
^^^^^^^^^^^^

============= ===== =======================================
Signal        Bits  Meaning
============= ===== =======================================
rb_valid      1     access
rb_write      1     write
rb_addr       16    byte address, 32-bit aligned
rb_wdata      32    write data
rb_ready      1     one-cycle acknowledge
rb_rdata      32    read data, valid with rb_ready
============= ===== =======================================

SDRAM port
^^^^^^^^^^

Each port is in its client's clock domain.

=================== ===== ==================================================
Signal              Bits  Meaning
=================== ===== ==================================================
cmd_valid, ready    1, 1  command
cmd_write           1     write
cmd_addr            24    32-bit word address
cmd_len             6     words minus one (1 to 64 words)
wr_valid, ready     1, 1  write data, in command order
wr_data             32    byte 0 is the lowest address
rd_valid            1     read data (no backpressure: a port issues a read only when it has room for all its words)
rd_data             32
=================== ===== ==================================================

Register map
------------

============== =====================================================
Byte address   Block
============== =====================================================
0x0000         global: identity, status, software resets, LEDs
0x0100         link receiver
0x0200         set sequencer
0x0300         drain and publish
0x0400         SDRAM controller
0x0500         video
0x0600         PA path
0x2000         configuration 0 tables
0x4000         configuration 1 tables
============== =====================================================

Configuration tables
^^^^^^^^^^^^^^^^^^^^

Offsets are from the configuration's base. Every register is 32 bits. A write to any table word of a configuration clears its valid status. A set that names a configuration that is not valid is discarded.

========================= =====================================================
Offset                    Content
========================= =====================================================
0x000                     N (bits 3:0), U (bits 15:8)
0x004                     P, u4.12 (bits 15:0)
0x008                     G, u1.15 (bits 15:0)
0x00C                     write 1 to commit; read: bit 0 valid, bit 1 rejected, bits 15:8 reason
0x040 + 8·a               angle a: cos (bits 15:0), sin (bits 31:16)
0x044 + 8·a               angle a: weight (bits 8:0)
0x100 + 4·s               stripe s (0 to 11): release position R[s] (bits 7:0)
0x1000 + 16·u             ray u: ox, s11.8 sign-extended
0x1004 + 16·u             ray u: oz, s11.8 sign-extended
0x1008 + 16·u             ray u: ex (bits 15:0), ez (bits 31:16)
0x100C + 16·u             ray u: taper (bits 8:0)
========================= =====================================================

Stripe s covers columns 32·s to 32·s + 31. R[s] is the lateral position beyond which no strip of any angle has a member pixel in stripe s: the stripe can be drained once every strip with u ≤ R[s] is complete. The tables generator computes R[s] from the geometry.

SDRAM memory map
----------------

The SDRAM holds 64 MiB. Byte addresses:

===================== =============== ==================================
Region                Base            Size
===================== =============== ==================================
Cine ring, 481 slots  0               481 × 122,880 = 59,105,280
Raw PA ring, 88 slots 59,105,280      88 × 81,920 = 7,208,960
Overlay, 3 buffers    66,314,240      3 × 122,880 = 368,640
Slot headers          66,682,880      32,768 (32 bytes a slot)
===================== =============== ==================================

A compounded frame is stored row by row, pixel (x, z) at byte z·384 + x of its slot. A raw PA frame stores line l at byte 640·l of its slot.

Slot headers
^^^^^^^^^^^^

Each slot has a 32-byte header at 66,682,880 + 32·h, where h is the cine slot index (0 to 480), 481 plus the raw slot index (0 to 87), or 569 plus the overlay buffer index (0 to 2). Words are 32 bits, little-endian.

====== =================================================================
Word   Content
====== =================================================================
0      status (bits 7:0: 0 open, 1 good, 2 bad), type (bits 15:8: 1 cine, 2 raw PA, 3 overlay)
1      set number, or PA frame number
2      N (bits 3:0), configuration (bit 8), U (bits 23:16)
3      publish sequence number, counted per type
4–7    zero
====== =================================================================

The drain writes its slot's header as open before the first data write of a set, and as good after the last data write, on the same port, so the SDRAM holds every byte of a frame before its header says good. A frame is published when its good header is written. The raw PA path does the same for its slots.

Top-level ports
---------------

================ ====== ======== ===========================================
Port             Dir    Bits     Function
================ ====== ======== ===========================================
link_clk_p       in     1        forwarded 200 MHz link clock, LVDS
link_data_p      in     8        link lanes, LVDS
link_fc_p        out    1        flow-control return pair, LVDS: high while the link is up and the line FIFO is below its high-water mark
osc25_clk        in     1        25 MHz oscillator
osc27_clk        in     1        27 MHz oscillator
reset_n          in     1        board reset, active low
sdram_clk        out    1        SDRAM clock
sdram_cke        out    1
sdram_cs_n       out    1
sdram_ras_n      out    1
sdram_cas_n      out    1
sdram_we_n       out    1
sdram_ba         out    2
sdram_a          out    13
sdram_dqm        out    4
sdram_dq         inout  32
usb_clk          in     1        100 MHz from the USB FIFO bridge
usb_data         inout  32
usb_be           inout  4
usb_txe_n        in     1
usb_rxf_n        in     1
usb_wr_n         out    1
usb_rd_n         out    1
usb_oe_n         out    1
usb_reset_n      out    1
usb_wakeup_n     out    1
vid_clk          out    1        pixel clock, forwarded through an output DDR cell
vid_rgb          out    24       red in bits 23:16, blue in bits 7:0
vid_hsync        out    1
vid_vsync        out    1
vid_de           out    1
vid_scl          inout  1        transmitter I2C
vid_sda          inout  1
led              out    4        status LEDs, active high
================ ====== ======== ===========================================

Differential ports are declared by their positive leg only. The LPF sets IO_TYPE=LVDS on it and the tools place the negative leg on the paired ball.

Global registers
^^^^^^^^^^^^^^^^

======== ====== ===================================================================
Address  Access Content
======== ====== ===================================================================
0x0000   R      identity 0x53545231
0x0004   R      status: bit 0 link up, bit 1 core PLL locked, bit 2 SDRAM PLL locked, bit 3 pixel PLL locked, bit 4 bank clear done
0x0008   W      software reset: bit 0 link, bit 1 core, bit 2 SDRAM, bit 3 pixel. Each set bit asserts that domain's reset for 64 cycles of the 25 MHz oscillator clock.
0x000C   RW     LED override (bits 3:0), enable (bit 8)
======== ====== ===================================================================

The reset controller runs on the 25 MHz oscillator clock and is reset only at power-on and by the reset pin, so a software reset of the core domain completes even though the register bus is in that domain. A software reset of the core domain acknowledges the write before the reset is asserted.

Host protocol
^^^^^^^^^^^^^

The USB FIFO bridge runs in 32-bit synchronous FIFO mode on usb_clk. Every host request starts with a command word.

=============== =================================== =====================================
Request         Words from the host                 Words to the host
=============== =================================== =====================================
register write  0x1000_0000 | addr[15:0], data      none
register read   0x2000_0000 | addr[15:0]            data
DMA read        0x3000_0000 | words[23:0], address  the words, from SDRAM byte address
=============== =================================== =====================================

The bridge reads a word when usb_rxf_n is low, by driving usb_oe_n low in one cycle and usb_rd_n low from the next. A word is taken on every rising edge at which usb_rd_n and usb_rxf_n are both low. It writes a word to the host by driving usb_data and usb_be with usb_wr_n low on a rising edge at which usb_txe_n is low.
