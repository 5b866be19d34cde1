Compounding engine specification
================================

The engine receives line-interleaved steered frames from the beamformer link, resamples each pair of neighbouring lines of one angle straight into a frame-sized accumulator in block RAM, and drains every finished set to a cine loop in SDRAM. Video and the host read from SDRAM only. Photoacoustic (PA) lines bypass the accumulator and are stored raw. The device is the LFE5U-85F, speed grade 8, in the CABGA381 package.

This document fixes the formats, the arithmetic and the interfaces between units. Every number that a testbench or the reference model needs is given here once.

Frames and sets
---------------

A steered frame has U lines of 640 samples (U is 192 for every probe in service and can be set from 2 to 192 for short test frames). A set interleaves N steered frames (N is 5 to 11): line k of a set, with k = u·N + a, is the line of lateral position u and angle a. A set therefore has N·U lines. The output grid has 384 columns (x) and 320 rows (z) with a pitch of one pixel. Every geometric quantity below is in grid pixels or in samples.

Units
-----

A line passes through the units in the order below. The link receiver runs on link_clk, the SDRAM controller on sdram_clk, video on pixel_clk and the USB side of the host bridge on usb_clk. Every other unit runs on core_clk.

Link receiver
^^^^^^^^^^^^^

The receiver captures the eight lanes in IDDRX2F cells behind one DELAYF per lane. It trains each delay on the idle pattern, aligns every lane on commas, decodes 8b/10b and aligns the lanes to one another on a comma column. Up to four symbol times of skew between lanes are tolerated. The deskew waits at most 24 link_clk cycles (9.6 symbol times) for the last start column of a line, and a line that it gives up on is lost. That line is counted once, as one dropped line and one lane skew error, and every lane is passed to the end of that line before a start column is awaited again. If a lane is still in the lost line when the other lanes have held the next start column for 24 cycles, the next line is lost too and is counted when its own wait ends. It frames each line as in "Link line format", checks the CRC and writes the line into the line FIFO, where the line becomes visible to the sequencer only after the CRC has checked. A line that fails, or that does not fit in the FIFO, is dropped and counted in the dropped-line count of the next committed line. The receiver does not check tags.

The line FIFO has four EBRs as 1,024 words of 64 bits (72 stored), so it holds twelve lines of 82 words. It also crosses from link_clk to core_clk with Gray-coded pointers. link_fc_p is high while link_up is high and the FIFO has room for at least two lines.

Set sequencer
^^^^^^^^^^^^^

The sequencer reads good lines from the line FIFO and runs the set protocol. A set starts with a B-mode line with k = 0 whose configuration is valid. The sequencer then expects the lines of that set in order, each with the previous tag plus one, the same set number and configuration, and k one higher than the previous B-mode line of the set. PA lines may lie between them, because tags count lines of both types. The set is complete when its line k = N·U − 1 has been written to the lanes.

The sequencer aborts the set in progress on any of these events: a tag gap, link_up falling, a lane geometry error, a B-mode line with an unexpected set number, configuration or k, a line that names a configuration that is not valid, a table write to its configuration (see "Commit checks"), and a lane request into a stripe that is already released for its own set. The lanes are then flushed and the sequencer waits for the next B-mode line with k = 0. The line that reveals a tag gap is itself that first line when it has k = 0, and it waits until the banks have cleared the aborted set (see "Clearing an aborted set").

A lane geometry error and a request into a released stripe carry the epoch of their strip, because they can arrive after the set's last line while its last strips are still walked. Such an error aborts the set it belongs to for as long as that set has not released its last stripe, which it never does before its last strip is complete. The lane flush discards the work of every set in the lanes, so an error of the older set also aborts the younger set if that one has started. The older set is then aborted first and the younger set second.

For each B-mode line the sequencer performs the two lane writes of "Sequencer to lane" and issues the strip command of the right write after the last word of the line. It holds the configuration tables (see "Configuration tables") and checks a configuration when you commit it. PA lines go to the PA raw path.

Resampler lanes
^^^^^^^^^^^^^^^

Each of the six lanes stores lines and walks strips as defined in "Ray formulation". Strip setup takes at most 64 core cycles. The walk covers rows z = 0 to 319 in order and, within a row, the member pixels in increasing x. Every member pixel costs one cycle, whether or not both rays are valid there, and a row without a member pixel costs one cycle. A lane sends at most one request a cycle and only while it holds a credit.

Accumulation banks
^^^^^^^^^^^^^^^^^^

The 384 × 320 grid is held in 120 EBRs of 1,024 × 18 bits. Pixel (x, z) is in bank column x mod 12 and bank row z mod 10, at address 32·(x div 12) + (z div 10). A group is one bank column and one parity of z, which gives 24 groups of five banks. A group accepts one read-modify-write per cycle.

Each lane feeds a queue of 16 entries beside the central arbiter. In every cycle the arbiter grants at most one request per group, the drain first and then the lanes in rotation. Granted requests pass through registered pipelines of equal latency to their group, where the read, add, write and forward loop is closed. Each group reads its EBRs through the port A output register and has six stages (RD, RG, DT, WR, RT, LT), with forwarding from WR, RT and LT. The stages and the forwarding rule are given in "Protocol models". A drain read accepted in cycle t (dr_valid and dr_ready high) returns its four pixels with dr_data_valid in cycle t + 10. The drain counts its reads in flight and does not depend on this latency.

The arbiter holds a lane request in its queue, without granting it, in two cases. The first is a request of set k + 1 to a stripe that the drain of set k has not yet finished. The second is a request to a 12-column block that an aborted set has dirtied and that has not yet been cleared. When a set is aborted, the arbiter drops the queued requests of that set (its epoch) and returns their credits.

The arbiter counts, for each epoch, the stripe releases that the drain has taken. The take is registered once on its way to the arbiter, so a stripe counts as released from the second cycle after the take. A lane request that is granted into a released stripe of its own set is reported with its epoch, and the sequencer aborts that set (reason 4 of the last abort register). Only a table whose R[s] is below the last u whose strips have a member pixel in stripe s can cause this.

No request that the arbiter lets pass can change a published frame. The drain reads a stripe only after it has taken the release, and its first read of the stripe is accepted at least three cycles after the take, when the count already includes the stripe. The testbench asserts this for every drain read. A lane request granted before the count rises therefore enters its group ahead of every drain read of that stripe, and the group applies both in grant order, so the drain reads the new sum. A request granted later is reported. Its strip is not complete at that point, so the set has not released stripe 11, and the report always aborts the set. A request into a stripe whose release the sequencer has decided but the drain has not yet taken is not reported, and it is harmless for the same reason. Whether a set with a wrong R[s] is aborted or published therefore depends on how far the drain has got, but a frame is never published with a request missing.

The banks are cleared in two ways. After a core-domain reset all 120 banks are written with zero in parallel, which takes 1,024 cycles, before the first set is accepted. After an abort, only the dirty 12-column blocks are cleared, again in all 120 banks at once, at 32 cycles a block (addresses 32·b to 32·b + 31 for block b). Lane and drain traffic waits while a block is written.

Drain and normalization
^^^^^^^^^^^^^^^^^^^^^^^

The drain releases the grid in 12 stripes of 32 columns, using R[s] from the configuration. It drains the released stripes in increasing s and finishes every stripe of a set before it starts on the next set. For each row z of a stripe it reads four pixels a cycle through the same read-modify-write path, writes zero back, computes out = min(255, (S·G + 2^19) >> 20) with its four multipliers (with G(z) of row z in curve mode, see "Gain per row") and sends the 32 bytes as one 8-word write to byte z·384 + 32·s of the set's cine slot. The usual gain under "Interpolation and weighting" is G = 2^23 / Σw, rounded, with w in raw u1.8 units.

The drain writes the slot header as open before the first data write of a set and as good after the last, on its own port (see "Slot headers"), and then sends the publish notice to video.

The sequencer sends releases and aborts on two channels, each as a one-cycle pulse (dc_valid, da_valid) with the fields held, and on each channel it sends the next command only after the drain's credit (dc_taken, da_taken) has returned. The credit of an abort that cuts the set while the drain reads one of its rows returns only after the last read of that row (see "Clearing an aborted set"). The drain registers each channel at its input. It takes a release two cycles after the sequencer loads it if it is idle, and otherwise in the cycle in which it becomes idle, so a release decided while the previous stripe is drained is already waiting when that stripe ends. Slots are used in ring order. The slot of an aborted set and a slot marked bad are reused by the next set.

SDRAM controller and arbiter
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The controller drives a 32-bit SDR SDRAM of 512 Mbit (4 banks, 8,192 rows, 512 columns, CAS latency 3) at 125 MHz. Six ports, each behind its own clock-crossing FIFO of one EBR, share it below refresh. Video and the PA raw path are served in fixed priority. The drain, the converter's two ports and the host DMA share the rest in a deficit round robin counted in SDRAM cycles (see "SDRAM budget"). A command once started completes, and commands of one port complete in their order.

==== ============================ =========== ========= ====================================
Port Client                       Clock       Direction Arbitration
==== ============================ =========== ========= ====================================
0    video, B-mode and overlay    pixel_clk   read      priority 1 (highest)
1    PA raw path                  core_clk    write     priority 2
2    drain                        core_clk    write     round robin, quantum 174 cycles
3    overlay converter, raw       core_clk    read      round robin, quantum 12 cycles
4    overlay converter, overlay   core_clk    write     round robin, quantum 9 cycles
5    host DMA                     usb_clk     read      round robin, quantum 61 cycles
==== ============================ =========== ========= ====================================

A write command starts only when all its words are in the port's write FIFO. A read port issues a command only when its read FIFO has room for every word. The controller splits a burst that crosses an SDRAM row.

PA raw path and overlay converter
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

PA lines bypass the lanes. A PA frame starts at a PA line with k = 0 and is complete at k = 127 when its 128 lines arrived with consecutive tags. The raw path writes the frame into the next raw slot, line l at byte 640·l, with the open and good headers as for cine slots. A tag gap, link loss or SDRAM-domain reset inside the frame, a missing PA line, or a B-mode line between two of its lines marks the slot bad and cancels its conversion. The next PA frame starts a fresh slot. PA frames are accepted at up to 100 a second. A PA frame of 128 lines and a B-mode frame of 192 lines, interleaved and shown superimposed, match the hybrid mode described in "An open real-time photoacoustic imaging scanner", Section II.D, where the photoacoustic frame rate follows the laser at 10 Hz (Section II.C).

The raw path takes each 64-bit sample word of a PA line into a hold register, or into a spare register while the hold register is full, and writes it to port 1 as two 32-bit words, low half first. While it writes a line it asks the sequencer for a word whenever the spare register is empty, so its ready follows only its own flops and never the port's ready in the same cycle. It therefore holds up to two words, and it reads a line from the line FIFO at one word every two cycles while the port takes a word every cycle.

When a raw slot is published and its configuration is valid, the converter reads it back and produces an overlay of 384 × 320 bytes. PA line l is the ray of lateral position pa_first + l of the configuration that the PA frame names, without rotation, taper or weight, with sample pitch P_pa (see "Added table words"). The PA rays run from pa_first to U − 1, at most 128 of them, and PA lines beyond the last PA ray are not used. Each overlay pixel uses the membership and interpolation rules of the lanes with t and w replaced by 256, and its value is min(255, (v + 8) >> 4). Pixels that no PA strip covers, or where a ray is invalid, are zero, so the overlay is zero left of the first PA ray and right of the last.

The converter copies the PA rays out of the configuration tables before the first row. It reads the tables only in cycles in which no strip fetch, commit check or register access uses them, and then works from its copy, so a table write after the copy does not change the overlay. The frame is not converted, and is counted in the cancelled conversions, in these cases:

- the configuration is not valid when the copy starts, or loses its valid status while the copy runs,
- fewer than two PA rays remain (U ≤ pa_first + 1),
- a PA ray breaks the tilt limit 2·\|ex\| ≤ ez or has ez ≤ 0. The commit check covers only the first and last ray of each angle, so such a configuration can be valid.

The converter walks the output in row order. For every PA ray it keeps the first column of the current row at which d ≥ 0, which moves by at most one column from row to row within the tilt limit, as in the lanes, and it walks each strip from the column of its left ray to the column of its right ray. The walk relies on rule 1 of "Rules for the full line rate", and PA rays that cross give overlay values that are not specified. Each ray has a window of 32 samples that starts at a multiple of four samples. When a pixel needs a sample pair that lies outside the window of either ray, the walk stops, reads the 8 words of that ray that start at the word holding s[i] (moved back so that the burst stays within the line), and goes on. The window thus changes only the time a frame takes, never its values. Each 384-byte row is written in one command pair (64 and 32 words).

The converter writes the buffer's header as open before the first row and as good after the last, on port 4 (see "Slot headers"). It publishes the buffer once port 4 reports idle, by updating registers 0x0610 and 0x0614 and sending the overlay notice to video. It takes the buffers in turn and skips the buffer that video holds, the one it shows and the one it published last. When no buffer is left it waits for the next word from video. If a newer raw frame is published while a conversion runs, the converter finishes the current one and then converts the newest, and a frame that a newer one replaces before its conversion starts is counted in the cancelled conversions.

In the unit testbench (``make unit-convert``, with reads returned 12 to 42 core cycles after they are taken) a frame takes 306,132 core cycles and 2,560 window reads in the linear reference geometry and 334,423 cycles and 3,191 reads in the convex one, that is 3.4 and 3.7 ms at 90 MHz. The drain keeps port 3 waiting while it drains, which at N = 5 is at most 534 µs of every 2.5 ms (21%), and a PA frame takes the SDRAM for 56.5% of 333 µs. A frame should therefore take at most about 5 ms, half the 10 ms between PA frames at 100 a second. That figure is derived, not measured in a top-level run.

Video
^^^^^

Video drives 1280 × 720 at 60 Hz (74.25 MHz, 1650 × 750 total) as 24-bit RGB with the pixel clock forwarded through an output DDR cell. The 768 × 640 image is placed at the offset (x0, y0) from the top-left active pixel, with 0 ≤ x0 ≤ 512 and 0 ≤ y0 ≤ 80. Outside the image the output is the background colour.

Video reads the B-mode slot and the overlay buffer it holds row by row and scales both by two. For source row j with samples s_j[i], the horizontal pass gives the output columns X = 2i and X = 2i + 1::

    h_j(2i)   = s_j[max(i−1, 0)] + 3·s_j[i]
    h_j(2i+1) = 3·s_j[i] + s_j[min(i+1, 383)]

and the vertical pass gives the output rows Y = 2j and Y = 2j + 1::

    p(X, 2j)   = (h_{max(j−1, 0)}(X) + 3·h_j(X) + 8) >> 4
    p(X, 2j+1) = (3·h_j(X) + h_{min(j+1, 319)}(X) + 8) >> 4

The overlay value p_o is mapped through the 256-entry colour table to (R, G, B, A). With the B-mode value p_b, every colour channel c of the output is (c·A + p_b·(256 − A) + 128) >> 8, so A = 255 leaves 1/256 of the B-mode value. The unit computes it as (256·p_b + (c − p_b)·A + 128) >> 8, which is the same integer and needs one multiplier per channel. With the overlay disabled, or while no overlay buffer is shown, the output is (p_b, p_b, p_b).

At the first line of vertical sync (line 725), video takes the newest cine and overlay notices and reads words 0 to 3 of the header of each notice whose sequence number differs from the one on screen. It switches to a slot only when word 0 says good with the type of its region and word 3 carries the notified publish sequence number. Otherwise it keeps what it shows and checks the same notice again at the next vertical sync. Until the first switch to a cine slot p_b is zero, so the image area shows zero, or the overlay laid over zero when an overlay buffer is shown.

Control, offset and background cross from the core domain as one word with a request and acknowledge handshake, and the pixel domain takes the newest word at the first line of vertical sync. The same vertical sync starts the row fetch of the next frame, from the slots chosen there and with the image and overlay enables of the new word.

Video keeps three source rows of each image in a line buffer of one EBR, written in whole SDRAM words and read one sample a cycle. Row r goes to row slot r mod 3. Output line 2r − 1 is the first to use row r, and output line 2r − 4 is the last to use row r − 3, so row r is fetched once the display has finished line 2r − 4, which leaves two output lines (44.4 µs). Rows 0 to 2 are fetched in the vertical blank. A row is one command pair of 64 and 32 words for each image in use, B-mode first, and video keeps one row in flight at a time. The colour table is held in two DP16KDs of 1,024 × 18 bits, one for A and R and one for G and B, because a true dual-port DP16KD is at most 18 bits wide on each side and the core side must read entries back.

An output line shows the image only when both source rows of every image in use were complete when the line started. Otherwise the image area of that line shows the background colour. After port_lost rises, video fetches nothing more until the next vertical sync, so the rows that arrived before the loss are still shown, the rest of the frame shows the background, and the next frame reads its slot again.

==================== ======= ==========================================================
Resource             Count   Use
==================== ======= ==========================================================
LUT4                 1,198   after synthesis of the unit alone
flip-flop            1,575   after synthesis of the unit alone
EBR                  4       two line buffers, colour table in two halves
multiplier           3       (c − p_b)·A for R, G and B
==================== ======= ==========================================================

The figures come from ``make video-timing THREADS=1`` (seed 1), which also places and routes the unit out of context with pixel_clk at 99 MHz and core_clk at 120 MHz, a third above their targets. It reached 131.3 MHz on pixel_clk and 140.9 MHz on core_clk after routing. The unit uses one EBR more than its plan of three, for the colour table read-back above.

The control, offset and background registers take effect at a vertical sync. After a pixel-domain reset, video uses their reset values until the first vertical sync, where it takes the values that the core domain sends again. A core-domain reset returns them to their reset values, which take effect at the next vertical sync.

Host bridge
^^^^^^^^^^^

The host bridge talks to the USB FIFO bridge in 32-bit synchronous FIFO mode on usb_clk, following "Host protocol". A register access crosses to the core domain through a request and acknowledge handshake and is performed on the register bus. While the core domain is in reset, the bridge waits with the access and loses or repeats no host word. A DMA read is split into read commands of at most 64 words on port 5, and the words are returned in address order. Byte addresses must be multiples of four. An address beyond 64 MiB wraps to zero.

A DMA read of n words from byte address A reads the word addresses A[25:2] to A[25:2] + n − 1, modulo 2^24. Bits 1:0 and 31:26 of A are ignored. Each read command ends at the next 64-word boundary or at the last word, so every command except the first and the last of a read is 64 words long and aligned, and no command crosses an SDRAM row.

The bridge holds the read data in a buffer of 512 words (one EBR). The read port delivers words without backpressure, so a command is offered only while the words already requested and not yet taken from the buffer number at most 448. Up to eight commands of 64 words can be outstanding. The words leave the buffer towards the USB FIFO bridge at up to one word every other usb_clk cycle (200 MB/s), see "Host protocol".

Every DMA read ends with exactly n words sent. When port_lost rises while reads of the DMA are still outstanding, the bridge abandons them, sends the words already in its buffer, then sends zero for every remaining word and counts the read as ended in error. A DMA read that starts while the SDRAM domain is in reset is answered with n zero words the same way. port_lost is also high from a usb-domain reset until the reset handshake of port 5 ends, which takes the 32 sdram_clk cycles of the port's drain wait and its synchronizers (31 usb_clk cycles after the release in ``make host-sim``), so the bridge takes it as a loss only after it has seen the port ready once since its own reset. A DMA request taken in that window waits for the port and then returns the n words from the SDRAM.

The DMA status and the refused count are kept in the usb domain and sent to the core domain as one 64-bit word through a request and acknowledge handshake after every change. A register access waits until the core domain holds the newest value, so a read of the status after a DMA read always reports that read.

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

Each rotated ray must satisfy 2·\|ex'\| ≤ ez', that is, it leans at most 26.57 degrees from the z axis and shifts at most 160 columns over the grid depth. A lane that finds a ray outside this limit at setup reports a geometry error and the set is aborted. The sequencer checks the same limit for the first and last ray of every angle when a configuration is committed, and rejects the configuration if any fails.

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
tw          u1.8       (t·w + 128) >> 8, with w the weight of angle a, or w_a(z) of the pixel's row in curve mode
q           u8.5       (v·tw + 64) >> 7, 0 to 8,160
S           u13.5      sum of q over the set, 18 bits
out         u8         min(255, (S·G + 2^19) >> 20), G the gain in u1.15, or G(z) of the pixel's row in curve mode
=========== ========== =====================================================

Taper and weight are u1.8 values from 0 to 256 (1.0). S holds up to 32 contributions of 8,160 without overflow (261,120 < 2^18). Every pixel is updated at most N ≤ 11 times per set. The gain G is normally 32,768 / Σw·256, rounded, so that equal weights give the mean.

The pixel order within a strip, and the order in which lanes reach a pixel, does not change S, because every update is an integer addition.

Geometry limits
---------------

The grid pitch is one pixel in both directions, and every table value is in pixels or samples. You choose the physical pixel size through P, which is the pixel pitch divided by the sample spacing along a ray. At P = 2.0 the 640 samples of an unsteered ray span exactly the 320 rows.

================= =========== ===================================================
Quantity          Format      Allowed range
================= =========== ===================================================
ox, oz            s11.8       −1,024 to +1,023.996 pixels, in steps of 1/256
ex, ez            s1.14       a unit vector with ez > 0
c, s              s1.14       cos θa and sin θa of the steering angle
P                 u4.12       nonzero, below 16 samples per pixel
taper, weight     u1.8        0 to 256
N, U                          5 to 11, 2 to 192
R[s]              u8          0 to U − 1
================= =========== ===================================================

These ranges bound the stepped quantities of a strip. A pixel lies at most 1,407 columns and 1,343 rows from an origin, so at most 1,946 pixels away, and with P below 16 the depth \|r\| stays below 31,121 samples, which is less than 2^15. r therefore fits a 32-bit signed register with 16 fraction bits, and d, which stays below 2^11 pixels, fits 28 bits.

Steering and tilt
^^^^^^^^^^^^^^^^^

The tilt limit 2·\|ex'\| ≤ ez' is checked on the rounded integers. For an unsteered vertical ray it admits steering angles up to 26.565 degrees (ex' = 7,327, ez' = 14,654) and rejects 26.57 degrees. A ray at the limit shifts 160 columns over the 320 rows, so any strip spans at most 160 columns plus its own width.

A steered-linear probe has vertical unsteered rays (ex = 0, ez = 1.0) with origins on the top row. Its steering angles must satisfy \|θa\| ≤ 26.56 degrees. The reference linear geometry has 192 rays at ox = 2u + 0.5, oz = 0 and P = 2.0.

A convex probe has its origins on an arc of radius Rc about an apex at or above the top row, and the unsteered ray of position u leans φu away from the apex direction, with \|φu\| ≤ φ0. A rotated ray then leans φu + θa, so the sector half-angle and the largest steering angle must satisfy φ0 + max|θa| ≤ 26.56 degrees. The origins must stay inside the s11.8 range, which for an apex above column 192 means Rc·sin φ0 ≤ 831 pixels. The reference convex geometry has Rc = 300, φ0 = 20 degrees, steering within ±6.5 degrees and its apex at (192, −300).

Rules for the full line rate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three further rules are not checked by the engine. The tables generator rejects a table that breaks rule 1 and reports one that breaks rule 2, and the rates under "Rates and budgets" rely on all three. A table that breaks rule 1 gives pixel values that are not specified, but every set still completes or aborts. A table that breaks rule 2 gives correct frames, but the next set can be held longer than the line FIFO absorbs, which aborts that set. A table that breaks rule 3 gives correct frames, but link_fc_p holds the link while a lane works through the costly strip.

1. Rays of one angle do not cross inside the grid, and neighbouring rays are less than 256 pixels apart everywhere in it, so the divisor nL − nR of the lateral fraction stays below 2^16.
2. The strips with u ≤ 1 of every angle touch only stripes 0 to 5, and the strips with u ≥ U − 2 touch only stripes 6 to 11.
3. Every strip costs at most 1,404 core cycles with setup, as in both reference geometries at U = 192.

Both reference geometries meet rules 1 and 2. In the linear geometry at the tilt limit, the strip at u = 1 reaches column 161 (stripe 5) and the strip at u = 190 comes down to column 219 (stripe 6).

Commit checks
^^^^^^^^^^^^^

When you write 1 to offset 0x00C of a configuration, the sequencer checks the tables in the order below and stops at the first failure. Bit 2 of offset 0x00C reads 1 while the check runs. A passed check sets bit 0 (valid). A failed check sets bit 1 (rejected) and writes the reason code into bits 15:8.

====== ==================================================================================
Reason Check
====== ==================================================================================
1      N is 5 to 11
2      U is 2 to 192
3      P is not zero
4      every weight and every taper of rays 0 to U − 1 is at most 256
5      every R[s] is at most U − 1
6      the first and the last ray (u = 0 and u = U − 1) of every angle, rotated as in "Strip setup", meet 2·\|ex'\| ≤ ez'
7      release 1.0 only: curve mode (bit 16 of offset 0x000) is not set
8      pa_first is at most 64
9      curve mode only: segment 0 of the weight curve of every angle 0 to N − 1 and of the gain curve starts at row 0
10     curve mode only: the start rows of each of these curves increase from segment to segment
====== ==================================================================================

The check reads one table word a cycle through port B of the configuration's memory (see "Table size"). Reasons 1 to 3 are decided in its first cycles from the header flops. A scan then reads the N weights, the U tapers and, in curve mode, the 8·(N + 1) start rows, which decides reasons 4, 5, 9 and 10. The tilt check of the first and last ray takes 43 cycles an angle, including the read of the rotation. In curve mode a passing check therefore takes 8·(N + 1) cycles more than the count below, 782 cycles at N = 11 and U = 192. Reasons 9 and 10 are reported after reason 8 even though the scan finds them earlier, so that the reported reason always follows the order of the table. The values of a curve are not checked, because the clamps of "Curve stepping" bound w(z) and G(z) for any curve and the accumulators hold every value that the table words can express.

A check that passes takes 10 + 44·N + U core cycles from the cycle of the commit write. Two cycles start it, the N weights and the U tapers are read at one a cycle, and 7 cycles wait for the last of them and read the first and last ray directions. Each angle then takes 43 cycles, 3 for its rotation read and 20 for each of the two tilt checks, which form one multiplier bit a cycle. A failing check stops earlier. The largest configuration (N = 11, U = 192) therefore takes 10 + 484 + 192 = 686 cycles (7.6 µs at 90 MHz).

Every access to the same configuration waits for the check, except a read of offset 0x00C. A table read of the check also yields to a strip fetch of that configuration, which takes 8 cycles. The commit write makes the configuration not valid, so it aborts a set that uses it (unless that set has fetched its last strip) and a set can no longer start on it two cycles later. A fetch can therefore meet the check only if it was requested in the cycle of the write or the next, and it delays the first reads by at most 8 cycles. A table access is thus held for at most 686 + 8 = 694 core cycles (7.7 µs), which leaves 330 cycles of the register time-out of 1,024 cycles for the bus and the access itself (see "Register bus").

One check runs at a time. A commit write therefore also waits while the other configuration's check runs, and it is answered in the cycle after its own check starts. The worst case is a commit write that arrives just after a check of the largest configuration has started. It waits for that check, at most 694 cycles, and is then answered, so it stays within the same 694 cycles. An access to the newly committed configuration that follows waits for the new check, at most another 694 cycles, but that is a separate access with its own time-out. No single access waits for two checks, because a check starts only from a commit write and the sequencer takes one register access at a time.

The lane checks the tilt limit of both rays of every strip at setup as well, so a middle ray outside the limit aborts the set without corrupting the frame.

A configuration loses its valid status as soon as you write any of its table words or its commit register. If the set in progress names it, that set is aborted at once (reason 6), unless the set's last strip has already fetched its rays. From that fetch on the set reads no more table words, because it keeps its own copy of R[s] and G from its first line and every strip takes P together with its rays. In curve mode the set also copies the gain curve at its first line, and every strip takes its weight curve together with its rays (see "Table writes in curve mode"). Such a set, and every set whose lines are complete, is computed and drained with the tables it started with. You can tell the two outcomes apart by the sets aborted count (0x0210). A write that you issue after the set's last line has been sent arrives after that fetch when the line FIFO holds no backlog, because the fetch starts as soon as the line has passed its CRC check. With a backlog it can arrive earlier and abort the set.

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

A line takes 85 symbol times per lane, 2.125 µs, against 2.604 µs between lines at 2,000 steered frames a second. The type byte is 0x01 for a steered B-mode line and 0x02 for a PA line. A line with another type byte advances the tag and is otherwise discarded. The engine ignores the flags byte. For a PA line the set number field is the PA frame number and k runs from 0 to 127. The tag increments by one for every line of either type, modulo 2^16, so a missing line shows as a tag gap. The CRC is the IEEE 802.3 CRC-32 (reflected, initial value 0xFFFFFFFF, final inversion) over the 16 header bytes and the 640 samples in column order. The beamformer sends the dropped-line count as zero. The receiver overwrites it.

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

Header word 1 byte 1 carries the number of lines that the receiver dropped (CRC, code, alignment or lane skew error, or line FIFO full) since the previous committed line, saturating at 255. A nonzero count, or a tag that is not the previous tag plus one, is a tag gap.

Sequencer to lane
^^^^^^^^^^^^^^^^^

The sequencer writes each B-mode line into two lanes: as the right (new) line of strip k into lane k mod 6, and as the left (old) line of strip k + N into lane (k + N) mod 6. A line with u = 0 has only the left write and a line with u = U − 1 only the right write. Each lane stores three left and three right lines, in a line store of four EBRs in 512 × 36 mode.

=================== ===== ==============================================================
Signal              Bits  Meaning
=================== ===== ==============================================================
lw_valid            1     line word write, never on two consecutive cycles for one side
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
lane_error          2     pulse from lane: geometry error at strip setup, on bit sc_epoch of the strip
=================== ===== ==============================================================

The sequencer starts a line only when the target lanes have space on that side. It loads a strip command only while no other is pending, so the command after one that a lane accepts is offered one cycle later at the earliest. At N = 6 (and any N with N mod 6 = 0) both copies of a line go to one lane, and the sequencer then writes the right and left copies of each word in alternate cycles, so a line still takes 160 cycles. Lines are paired with strips in order: a strip command uses the oldest stored left line and the oldest stored right line, and frees both slots when its last pixel request has been sent. Words arrive at most every other cycle because each EBR write port takes four samples per cycle and a 64-bit word spans two words of each EBR.

Two EBRs per lane cannot deliver the four samples per pixel (s[i] and s[i+1] of two rays) and accept a line write in the same cycle, so the line store uses four. Each ray side has one EBR of four-sample words starting at sample 4·m and one starting at 4·m + 2, so any pair s[i], s[i+1] lies within one word of one of them, and the write port is never shared with a read.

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

rb_valid has one bit for each block, and the decode raises one of them at a time and holds it until that block raises rb_ready. Every block answers in the cycle after rb_valid rises, except the sequencer for a table access, which waits as given in "Commit checks". The decode gives up on an access 1,024 core cycles after it takes it, answers the host with 0xDEAD_BEEF and counts the access in global register 0x0018. The block still completes the access, so the decode marks the block as owing an answer until its rb_ready comes, discards that answer and raises no rb_valid bit of that block meanwhile. An access to such a block waits in the decode, within its own 1,024 cycles, and is answered with 0xDEAD_BEEF and never reaches the block if the owed answer does not come in time. An answer is therefore always taken for the access it belongs to. A simulation check in the decode counts the accesses that each block is given and the answers of each block, and reports an error when the number of an answer taken differs from that of the access in progress. Bit 6 of global register 0x0004 is high while a block owes an answer.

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

Port loss and publish notices
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each SDRAM port adds one signal to the table above, in its client's clock domain.

=================== ===== ==============================================================
Signal              Bits  Meaning
=================== ===== ==============================================================
port_lost           1     high from an SDRAM-domain reset until the port accepts commands again; every command and word not yet executed is lost
=================== ===== ==============================================================

The publish notices and the read-back of what video holds are quasi-static words, each crossed with a request and acknowledge handshake. The sending side holds its newest value and sends it again after the receiving side leaves reset.

======================== ======================= ===== =============================================
Signal                   Direction               Bits  Meaning
======================== ======================= ===== =============================================
cine_notice_slot         core to pixel           9     cine slot of the newest publish
cine_notice_sequence     core to pixel           32    its publish sequence number
overlay_notice_buffer    core to pixel           2     overlay buffer of the newest publish
overlay_notice_sequence  core to pixel           32    its publish sequence number
video_held_slot          pixel to core           9     newest cine notice that video holds, 511 if none
video_held_sequence      pixel to core           32    its sequence number
video_held_overlay       pixel to core           2     newest overlay notice that video holds, 3 if none
video_held_overlay_seq   pixel to core           32    its sequence number
video_shown_slot         pixel to core           9     cine slot on screen, 511 if none
video_shown_overlay      pixel to core           2     overlay buffer on screen, 3 if none
======================== ======================= ===== =============================================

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

The commit check compares R[s] only with U − 1 (reason 5) and not with the geometry. A smaller R[s] than the geometry needs is accepted, and each set that then sends a request into the stripe after the drain has taken it is aborted, as described under "Accumulation banks".

Added table words
^^^^^^^^^^^^^^^^^

The words below complete the configuration tables for the PA conversion and hold the curves of the depth-dependent weights of release 2.0 (see "Depth-dependent weights (release 2.0)"). Release 1.0 stores the curve words and returns them on a read, but rejects curve mode at commit (reason 7). A configuration without curve mode never reads its curve words.

=========================== =====================================================================
Offset                      Content
=========================== =====================================================================
0x000                       bit 16: curve mode, weights and gain follow the curves below
0x010                       pa_first, lateral position of PA line 0 (bits 7:0)
0x014                       P_pa, samples per pixel of PA lines, u4.12 (bits 15:0)
0x200 + 128·a + 16·j        angle a, weight curve segment j (0 to 7): start row z_j (bits 8:0)
0x204 + 128·a + 16·j        start value, u1.16 (bits 16:0)
0x208 + 128·a + 16·j        slope per row, s1.16 (bits 17:0, sign-extended)
0x780 + 16·j                gain curve segment j: start row z_j (bits 8:0)
0x784 + 16·j                start value, u1.23 (bits 23:0)
0x788 + 16·j                slope per row, s1.23 (bits 24:0, sign-extended)
=========================== =====================================================================

Each start value and slope has eight more fraction bits than the weight or gain that the curve gives. How a curve is stepped, rounded and clamped is defined under "Curve stepping".

Table size
^^^^^^^^^^

The sequencer keeps the tables of both configurations in its four EBRs of 1,024 × 18 bits (73,728 bits). Each configuration needs the bits below.

==================================== ======= ========= =========
Item                                 Count   Bits each Bits
==================================== ======= ========= =========
N, U, P, G, curve mode               1       45        45
pa_first, P_pa                       1       24        24
rotation and weight of an angle      11      41        451
stripe release R[s]                  12      8         96
ray (ox, oz, ex, ez, taper)          192     81        15,552
release total                                          16,168
weight curve segments                88      44        3,872
gain curve segments                  8       58        464
total with curves                                      20,504
==================================== ======= ========= =========

Two configurations take 32,336 bits without curves and 41,008 bits with them. Each configuration has two EBRs of its own, used side by side as 1,024 entries of 36 bits that are written in four lanes of 9 bits. The header words (N, U, P, G, curve mode, R[s], pa_first and P_pa) are held in flops. Every other table word takes one entry, which wastes some bits but lets a register write fill one entry.

================ ==============================================================================
Entry            Content
================ ==============================================================================
2·u              ray u: ox in bits 19:0, taper in bits 35:27
2·u + 1          ray u: oz in bits 19:0
384 + u          ray u: ex in bits 15:0, ez in bits 33:18
576 + 2·a        angle a: cos in bits 15:0, sin in bits 33:18
577 + 2·a        angle a: weight in bits 8:0
640 + 32·a + 4·j angle a, weight curve segment j: start row, start value and slope at + 0, + 1 and + 2
992 + 4·j        gain curve segment j: start row, start value and slope at + 0, + 1 and + 2
================ ==============================================================================

The two EBRs of a configuration run in true dual-port mode, 1,024 × 18 bits on each port. Port B is the read port of release 1.0. It serves the strip fetch of the rays first, then the commit check, register reads and the overlay converter. Port A takes register writes and, in curve mode, the curve reads of the sequencer (see "Curves in the tables"). A curve read goes ahead of a write, which waits for it.

The sequencer requests a strip fetch when both target slots of a B-mode line are free, and the tables start reading one cycle after the request. The fetch reads the eight words of the strip's two rays and angle at one a cycle, and fetch_done is asserted for one cycle, 11 cycles after the request. A request while a fetch runs replaces it. The tables drop every return of the replaced fetch from the cycle after the request, so only a completion already on its way can still arrive, in that same cycle, and the sequencer ignores a fetch_done in the cycle after its request. A strip is loaded only with the words of a fetch requested for its own line.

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
1      set number, or PA frame number (for an overlay buffer, the PA frame it was converted from)
2      N (bits 3:0), configuration (bit 8), U (bits 23:16)
3      publish sequence number, counted per type
4–7    zero
====== =================================================================

The drain writes its slot's header as open before the first data write of a set, and as good after the last data write, on the same port, so the SDRAM holds every byte of a frame before its header says good. A frame is published when its good header is written. The raw PA path and the converter do the same for their slots, and all three send their publish notice only after their port reports idle. An overlay header carries the PA frame number in word 1 and the configuration in word 2, with N and U zero. A raw PA header carries N = 0 and U = 128 in word 2.

Slot ownership and publish
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each header is written by one unit only, on its own port: cine headers by the drain, raw headers by the PA raw path and overlay headers by the converter. Because the order on a port is kept, a good header never reaches the SDRAM before the data it covers. After a board reset each of these units writes every header it owns with status 2 (bad) before its first frame, so stale or random headers are never read as good.

Publish sequence numbers start at 1 after a board reset and count each type on its own. Video latches only a slot whose good header it has read back, as described under "Video", which also covers a notice that runs ahead of its header write through the port FIFOs. The rules for a reset of one domain are in "Clock and reset plan" and "Errors, resets and recovery".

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
0x0004   R      status: bit 0 link up, bit 1 core PLL locked, bit 2 SDRAM PLL locked, bit 3 pixel PLL locked, bit 4 bank clear done, bit 6 a block owes a register answer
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

Every pin is registered in its I/O cell, so the bridge learns whether a word was taken one cycle after the edge that decided it. It therefore holds usb_wr_n low for one cycle at a time, at most every other cycle, and sends a word that met usb_txe_n high again before any later word. The host receives every word once and in order, whatever the pattern of usb_txe_n, at up to 200 MB/s. Sending in consecutive cycles would be faster, but a word that met usb_txe_n high could then be followed by a later word that was taken, and the order would be lost. Before it drives usb_data the bridge holds usb_oe_n high for a whole cycle, and it releases the bus only after the last word of a response is known to be taken.

The registers of usb_wr_n, usb_rd_n and usb_oe_n have no reset, so the usb-domain reset gates their inputs to the idle level, and the strobes are high from the first usb_clk edge of the reset. The enable of usb_data and usb_be is not reset and falls one cycle after its control bit, as it does when a response ends. The reset asserts asynchronously, so one register can see it an edge later than another. A word launched at the edge where the reset arrives therefore still carries its data and all four byte enables, and the bus is released only with usb_wr_n high.

Rates and budgets
-----------------

At 2,000 steered frames a second of 192 lines, a line arrives every 2.604 µs, which is 234.4 core cycles and 325.5 SDRAM cycles. The budgets below use 234 core cycles a line, so a lane receives one strip every 6 × 234 = 1,404 cycles.

Link
^^^^

A line takes 85 symbol times per lane, 2.125 µs, so the link is 81.6% busy at the full line rate. The eight lanes carry 8 × 400 Mb/s × 8/10 = 2.56 Gb/s after 8b/10b decoding, the same coding overhead as in "Validation of a Software-Defined 100-Gb/s RDMA Streaming Architecture for Ultrafast Optoacoustic and Ultrasound Imaging", Section 4.3. The samples need 384,000 × 640 × 8 bits = 1.966 Gb/s, and the rest of each line is header, CRC and framing.

Lane load
^^^^^^^^^

Every B-mode line with u ≥ 1 closes one strip, and strip k goes to lane k mod 6, so each lane receives one strip every 1,404 cycles for any N. A strip costs at most 64 setup cycles, one cycle per member pixel and one cycle per row without a member pixel. The table gives the mean over every strip of a set in the reference geometries, found by applying the membership rule to them.

=========== ========= ==== ============== ========== =================== =====
Geometry    Steering  N    Member pixels  Empty rows Cycles with setup   Load
=========== ========= ==== ============== ========== =================== =====
linear      ±12°      5    607            16         687                 49%
linear      ±12°      11   611            14         689                 49%
linear      ±26.5°    5    563            38         665                 47%
linear      ±26.5°    11   571            34         669                 48%
convex      ±6.5°     5    538            10         612                 44%
convex      ±6.5°     11   539            9          612                 44%
=========== ========= ==== ============== ========== =================== =====

The load hardly depends on N because the strips are dealt round robin. A linear strip has at most two member pixels a row, so it never costs more than 640 + 64 cycles. The largest convex strip costs 704 + 64 = 768 cycles.

Group conflicts
^^^^^^^^^^^^^^^

Two consecutive requests of one lane fall in different groups when they come from one row or from neighbouring rows, because the next pixel of a row lies in the next bank column and the first pixel of the next row has the other z parity. Two lanes that meet on one group are therefore one cycle apart after the arbiter has served one of them, and they stay apart while their patterns run in step. A lasting loss needs more active lanes on the same few bank columns than those columns have groups. At the full line rate a strip of 640 cycles starts every 234 cycles, so about 2.7 lanes are active at a time.

The worst case is an angle set whose angles lie so close together that the strips of one lateral position coincide over the whole depth. That needs a spread below 0.18 degrees (320·tan δ < 1 pixel) and N ≥ 6, so that six consecutive strips share one u. An example is a linear set of 11 angles spaced 0.016 degrees around zero. Every active lane then walks the same two bank columns, which gives four groups. In steady state the 2.7 active lanes fit in them without a lasting loss.

After a backlog, all six lanes can be active at once. The drain is served first and takes a given group in one cycle out of six while it runs, because it reads four pixels of one row across the 12 bank columns and the parity alternates by row. The four groups then grant 4 × 5/6 = 3.33 requests a cycle to six lanes, 0.556 each, and a 640-pixel strip takes 1,152 cycles, or 1,216 with setup. That is still below 1,404, so the lanes keep pace and the backlog drains. Strips one pixel wide give two groups and 320 pixels, which is again 1,152 cycles. Wider strips spread over more groups and lose less.

The full-size cases group_conflict_n9_full and group_conflict_n11_full run this worst case with 9 and 11 angles 0.016 degrees apart, two sets back to back at the full line rate with U = 192. In ``make sim-full`` (seed 1), run once on the RTL of commit 9b6eae7 and once with the faster link training of "Link training time", every set was published with every byte equal to the model, no line was sent while link_fc_p was low, link_fc_p never fell after the link came up, and the good header of each set was written 46.1 µs after its last line. The cases show that the worst case keeps pace, but not how much margin is left, because the highest line FIFO fill (register 0x012C) was not read.

The alternation of z parity does not hold where the walk skips a row that has no valid pixel between two rows that have one, nor from the last request of one strip to the first of the lane's next strip. The two requests then have the same z parity, and they fall in the same group when they also share a bank column. Queued back to back, they can meet the same lane twice. The arbiter rotates within each group, starting after the lane it granted last, so the second request waits at most once for each of the other five lanes and once for the drain. Each skipped row therefore costs a lane at most six cycles, and so does the first request of a strip that follows the last request of the lane's previous strip. The last request itself can wait longer, as derived below.

The sequencer takes one strip end a cycle, so a strip's last request is granted only while its lane holds the strip-end token. A lane whose queue head is a last request that is not held (last_ready in the arbiter) waits for the token. The token goes to one waiting lane in rotation, starting after the lane that held it last, and it stays with that lane until the last request is granted or the lanes are flushed. It is passed on in the cycle after the grant, in which the registered strip_done is high, so no token decision depends on the grant of its own cycle, at the cost of one cycle per hand-over. A null last request, which a strip without a member pixel sends, leaves in its first cycle with the token.

The wait of a last request is counted from the first cycle in which last_ready of its lane is high to the cycle in which pop and head_last of that lane are high together, which strip_done and strip_done_lane report one cycle later. Cycles in which the banks are paused for a clear (pause) are not counted, and a lane flush ends the wait without a grant. Every other cycle counts, including those in which the drain takes the request's group. A hold never returns to a request at a queue head, because a hold is raised only when its set starts, before any request of that set is queued, and by an abort, which comes after the lane flush. The wait is at most 55 cycles.

The lane that holds the token presents its last request in every cycle except those in which the drain takes its group and the cycle after a set start. The rotation lets every other lane that requests the group pass it at most once. A lane that waits for the token requests nothing, so a lane ahead of the waiting one meets at most four other lanes in its group, and the waiting lane at most five. The drain reads the eight column quads of a stripe row in consecutive cycles, so it takes a group at most three times in a row of the group's z parity, three cycles apart, and the next row of that parity starts at least 16 cycles later. No holding time below reaches 16 cycles, so each meets at most three drain reads. Each of the other five lanes can hold the token once before the waiting lane gets it.

=============================================================================================== ======
Part of the wait                                                                                Cycles
=============================================================================================== ======
token passed to the first lane ahead, which holds it from the next cycle                        1
five lanes ahead (5 × 9), each with four losses, its grant, three drain reads and the hand-over 45
own holding time up to the grant, with five losses and three drain reads                        8
cycle after a set start, at most one because sets start at least a line apart                   1
total                                                                                           55
=============================================================================================== ======

A start in the middle of another lane's holding time gives at most 54 cycles, because that holding time replaces the first row and one of the five.

The cases stay far below the bound. ``make sim-full`` at seed 1 on the RTL of commit e03a96f, with a measuring module bound into the arbiter that counts every wait by the rule above and is not part of the repository, gave a longest wait of 6 cycles over the 420 strip ends of pileup_group, 2 cycles over the 3,438 of group_conflict_n9_full and 2 cycles over the 4,202 of group_conflict_n11_full. In forward_next_set_hold (``tb/run_cases.py`` on the same build) it gave 5 cycles. With the arbiter of commit dd9ab09, which passed the token on in every cycle, the same module gave 206 cycles in pileup_group and 11 cycles in forward_next_set_hold, so it does report a wait above the bound. The testbench now counts every wait by this rule in every case and fails a case in which any wait exceeds 55 cycles. Over the 34 full-size cases of the run of 4311653 (runs/2026-12-22-robust-closure) the longest wait was 3 cycles.

A row inside a strip can only be empty where the strip is narrower than one pixel, because a span of one pixel or more always holds a pixel centre, and the valid depth only ends a strip at its bottom. Such a strip has at most one member pixel a row and at most 159 skipped rows. With the change of strip and the wait of its last request it takes at most 64 + 320 + 6 × 160 + 55 = 1,399 cycles, which is below 1,404 cycles but leaves no room for the losses of the worst case above. No case covers such a strip. A count with the reference model's membership rule found no empty row between two member rows, and no two consecutive requests in one group, in any strip of the linear geometry at ±12° (N = 5 and 11) and ±26.5° (N = 11), the convex geometry at ±6.5° (N = 5 and 11) and the two sets of the full-size cases above. For these the only repeat is at the change of strip. Counting six cycles for it and the whole 55 cycles of the last request's wait, a strip takes at most 1,216 + 6 + 55 = 1,277 cycles after a backlog, 127 cycles below 1,404. The residencies of "Line store residency" use this figure.

Requests for one pixel in a group
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A group takes an operand from WR, RT or LT when a request granted to it one, two or three cycles earlier has the same bank and address, or is a clear of that address (see "Forwarding rule" in "Protocol models"). Requests reach a group in grant order and one a cycle, and bank and address together name one pixel, so this happens exactly when two requests for one pixel are granted to its group within three cycles of each other. The table lists the requesters that can do so, with the older request first.

================================ ========================================================================================
Pair                             When it happens
================================ ========================================================================================
two lanes of one set             after a next-set hold, or when an earlier lane has lost the time between two strip starts
drain read, then next-set lane   the released lane's first request is among the last eight pixels of the stripe
lane, then drain of one set      only for a request that the arbiter reports as made into a released stripe
lanes of two sets                never, because the drain of the older set reads the pixel between them
clear, then any request          never
================================ ========================================================================================

A lane starts a strip once its command has arrived and its previous strip is complete. The commands come at least one line write (160 cycles) apart, so lanes that have no strip waiting start their strips at least that far apart, and each lane walks its strip at one cycle per member pixel. The strips of one lateral position u start from the same two origins for every angle, so they share their first pixels where the origins lie on the top row, as in the linear geometry, and strips of other positions overlap them where the angles cross. A later lane therefore reaches a shared pixel within three cycles of an earlier one only if the earlier lane has lost about 160 cycles more than the later one on the way, through waits for its groups or through a strip with that many more member pixels above the pixel. In the linear geometry the two rays of a strip are parallel for every angle, so the strips of one position have the same width on every row. Lanes with strips waiting can start them closer together, and the next-set hold below is the case in which they do.

A strip's last request cannot lose that much, because it waits at most 55 cycles once it is at the head of its queue (see "Group conflicts"). An earlier rule passed the strip-end token on in every cycle and left out the lane that had just held it, so a last request was presented to its group only every other cycle and its wait had no bound. In pileup_group under that rule, lanes 0, 1 and 5 took group 9 in a fixed rhythm of four cycles whose one free cycle never fell on a cycle in which lane 4 presented its last request. That request waited 207 cycles, and lane 5, one line behind on a coincident strip, reached the same pixel three cycles before it, which gave that case its one LT operand.

The next-set hold brings the lanes together. A lane request of set k + 1 for stripe s waits at the head of its queue until the drain of set k has passed stripe s, so each held lane stops at its strip's first request into that stripe. The count of passed stripes rises with the grant of the drain's last read of the stripe (row 319, columns 32·s + 28 to 32·s + 31), and every held lane sees it in the same cycle. The earliest lane grant comes two cycles after that read. In the linear geometry, when the strips of one position start inside the stripe, their held requests are all for one pixel of row 0. The arbiter grants them to that pixel's group one after another in its rotation, so each takes its operand from WR of the one before. The lanes then walk coincident strips a few cycles apart. Whenever two of them want one group in the same cycle, the one that waits falls one more cycle behind, and the next requests for a shared pixel come two or three cycles apart and take RT and LT.

A held request meets the drain's last read at a distance of two cycles and the read before it at three, but only if its pixel is among the eight that those reads cover. The request held on stripe s is the strip's first request into any stripe from s on. The walk goes in row order and a strip moves at most half a column a row, so any valid member pixel in the 48 rows above those eight pixels lies in stripe s or s + 1 and would have been held first. The held request is therefore one of the eight only for a strip without a valid member pixel in those 48 rows, that is, a strip narrower than one pixel or with rays that are not valid there. Within a set, a lane request that the arbiter does not report is granted at least four cycles before the drain's first read of its stripe reaches the group. After an abort, the clear writes only blocks that the drain of the older set has passed, the lanes are flushed, and the next set starts after clear_done, so no request follows a clear write of its address within three cycles.

Holds, and with them forwarding, come from sets that arrive faster than the drain empties the previous set. The drain needs at least 2,560 cycles a stripe, 30,720 cycles (341 µs) a set. A full-size set within the rules is not held while the drain keeps the pace derived in "Next-set hold and line FIFO", but short sets sent back to back are, and so can be a set that follows one whose table breaks rule 2. Forwarding keeps every update in these cases. Without it, a request granted one, two or three cycles after another for its pixel would read the bank before that write lands and lose it. The case forward_next_set_hold sends short sets back to back with angles within 0.1 degrees and requires operands from all three stages (Verification document, "Bank group forwarding"). It now misses its floor of 1,000 LT operands. At commit e03a96f (``make sim-ci``, seed 1) it took 16,556 operands from WR, 5,076 from RT and 86 from LT and published every set equal to the model, while the arbiter of dd9ab09 gave 11,656, 10,188 and 5,644 on the same case. tb/forward_pairs.py finds the same totals in the grant log of the case, all from two lanes of one set, and why the pairs now come closer together was not analysed. No case reaches the drain read or the clear as an older request.

Line store residency
^^^^^^^^^^^^^^^^^^^^

A line is written into a lane in 160 cycles (80 words, one every other cycle). The table uses a strip time of 704 cycles with setup for the nominal case and 1,277 cycles for the worst group conflict, which includes the wait of the strip's last request (see "Group conflicts").

===================== =================================== ================= ============== =====
Line in lane          Resident until                      N                 Cycles         Slots
===================== =================================== ================= ============== =====
right line, strip k   strip k complete                    any               864 / 1,437    1 / 2
left line, strip k+N  strip k + N complete                5                 2,034 / 2,607  2
left line, strip k+N  strip k + N complete                11                3,438 / 4,011  3
===================== =================================== ================= ============== =====

A left line stays N·234 + 160 + strip cycles, and a lane receives a new left line every 1,404 cycles. At N = 11 the worst residency of 4,011 cycles is 2.9 line intervals, so three left slots are enough, and the fourth left line arrives at 4,212 cycles, 201 cycles after the first is freed. In the nominal case a right line is freed before the next one for the same lane arrives, which leaves two right slots for holds. In the worst group conflict a right line can stay 33 cycles beyond the 1,404 cycles after which the next one arrives, so two right slots are then in use and one is left for holds.

Next-set hold and line FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The worst allowed case is the linear reference geometry with steering at the tilt limit. The left-leaning angle reaches 159.5 columns left of its origin at the bottom row (z = 319), so R[s] = 16·s + 96 for s ≤ 5. Stripe 5 is released after u = 176, 15·N lines before the set ends, which leaves about 195 µs at N = 5 to drain it. Stripes 6 to 11 have R[s] = U − 1 and are released when the set's last strip completes, at most 160 + 1,277 = 1,437 cycles (16.0 µs) after its last line. The sequencer registers strip_done at its input, so it takes a completion two cycles after the arbiter grants the strip's last request, which the figure includes at its rounding.

The right-leaning angle of set k + 1 reaches 2·u + 160 columns, so it first touches stripe s at u = 16·s − 79, which is u = 17 for stripe 6. At N = 5, the fastest case, that happens 86 lines (224 µs) after the last line of set k, and stripe 6 + j is reached 208·j µs later. With the host and the converter saturating their shares, the drain of set k finishes stripe 6 + j at 16.0 + 63.6·(j + 1) µs (see "SDRAM budget"), that is at 79.6 µs for stripe 6 and at 397.8 µs for stripe 11, against 224 µs and 1,264 µs at which set k + 1 reaches them. Every stripe is drained long before set k + 1 reaches it, so the normal hold is zero as long as the drain keeps this pace. The last strips of set k and the first strips of set k + 1 touch disjoint stripes (rule 2 of "Rules for the full line rate"). A PA frame between the sets stops the B-mode lines for 333 µs while the drain still advances, so it only adds margin.

The largest hold comes from the clear after an abort (see "Clearing an aborted set"). It runs from the cycle in which the sequencer sees the line that reveals the abort to the start of the new set. The abort steps take 9 cycles (see "Clearing an aborted set"), the clear waits 9 cycles for the group pipelines and then writes the dirty blocks at 32 cycles each, and the new set starts 3 cycles after the last write, or 7 when the drain still owes reads of a row of the aborted set. With all 32 blocks dirty the hold is therefore about 1,049 cycles (11.7 µs).

Step 1 of the abort also waits until the older set's last strip is complete, which happens at most 1,437 cycles after the sequencer took the older set's last line. Releases add nothing, because aborts have their own channel. In a single abort the drain takes the abort within a cycle, since it is then idle, reading, finishing or publishing, or it has just taken a stripe 0 after a publish and opens the slot in one cycle. The wait for the older set's last strip matters only when it meets a held line with k = 0. That line follows the whole aborted set on the link, at least ten line times after the older set's last line (21.3 µs even at the link's own rate), so without a backlog in the line FIFO the older set's last strip is complete long before, and the wait is zero. With a backlog the sequencer reads lines one word every other cycle, 164 cycles a line. If the sequencer took j lines of the aborted set, the held line is taken at least 164·(j + 1) cycles after the older set's last line, which leaves a wait of at most 1,437 − 164·(j + 1) cycles. A strip needs line N + 1 of its set, so an aborted set with one line has no strip and no dirty block, and from j = 8 on the wait is zero. While the older set is still incomplete the drain cannot be reading the aborted set, so no cut row adds to the clear. The table counts the wait, then 9 + 9 cycles of abort steps and pipeline wait, 32 cycles a dirty block and 3 cycles to the start, and it takes all 32 blocks as dirty whenever the aborted set has a strip.

=============================================== ========================= ========= =======
Case                                            Wait and blocks           Hold      µs
=============================================== ========================= ========= =======
all 32 blocks dirty, older set complete         0 and 32                  1,049     11.7
aborted set of one line (j = 1), no strip       1,109 and 0               1,121     12.5
aborted set of seven lines (j = 7)              125 and at most 32        1,170     13.0
=============================================== ========================= ========= =======

The worst hold is therefore about 1,170 cycles (13.0 µs), and it needs a backlog in the line FIFO when the abort starts.

You can read the held cycles and the longest hold in registers 0x0220 and 0x0224, and whether a lane request is held now in bit 3 of 0x0200. The sequencer registers lane_held at its input, so these follow the banks one cycle late. A finished hold is counted at its full length.

The line FIFO holds twelve lines, but a hold can use less than that. The sequencer sees the revealing line only once the whole line is in the FIFO and has passed its CRC check, about 2.2 µs after it started (85 columns of 25 ns and the crossing), and that line keeps one of the twelve places during the hold. A line is opened only while the FIFO holds at most 942 words, so that all 82 words fit, and after the hold the sequencer reads one word every other cycle. At the full line rate of one line every 2.604 µs, the eleventh line after the revealing one opens 28.6 µs after it and finds 902 words. The twelfth opens 31.25 µs after it and finds 984 words, so it fits only if 42 words of the new set have been read by then, which takes 84 cycles (0.93 µs). A hold of up to about 28.1 µs (2,530 cycles) is therefore absorbed without flow control. Free lane slots do not add to this, because no line of the new set reaches the lanes during the hold.

A hold must stay under 80% of what the FIFO absorbs, so that a quarter of the hold is left as margin.

========================================= ======== =======
Hold                                      Cycles   µs
========================================= ======== =======
worst clear, all 32 blocks dirty          1,049    11.7
worst hold, with the older set's strip    1,170    13.0
absorbed by the earlier FIFO (six lines)  1,080    12.0
absorbed by the FIFO (twelve lines)       2,530    28.1
========================================= ======== =======

The worst hold uses 46% of what the FIFO absorbs, so the absorbed hold is 2.2 times the worst hold. A clear of up to 62 cycles a block would still keep the margin.

link_fc_p falls once the FIFO holds more than 860 words, that is, once it has room for fewer than two lines. During the worst hold the FIFO holds the revealing line and at most the five lines that open within 15.2 µs of its start (492 words), so link_fc_p stays high. The same five lines cover every hold up to 13.4 µs (1,206 cycles). It falls only during a hold of more than about 24.9 µs, in the tenth line after the revealing one. The rule stays consistent at any depth. A line that starts while link_fc_p is high finds at most 860 words, so the one more line that the rule allows after a fall finds at most 942 and fits. A beamformer that obeys the rule therefore loses no line however long the hold is.

The fill above starts from a FIFO that holds only the revealing line, which is the case at the full line rate, where the wait for the older set's strip is zero. A hold above 1,049 cycles needs a backlog from a burst at the link's own rate or from an earlier hold, and the lines of that backlog add to the fill. They are not bounded here.

The case abort_all_blocks cuts a set at the full line rate after 940 of its 960 lines, when it has written all 32 blocks. The testbench counts the dirty blocks of every abort clear and fails the case unless one clear finds all 32. video_probe_swap cuts a set after 600 lines, which leaves 26 dirty blocks. The figures below come from ``make sim-full SIM_JOBS=2 SIM_FULL_CASES="abort_all_blocks video_probe_swap core_reset_twice first_cycle_sdram pa_overlay_sdram_reset"`` (seed 1) with the twelve-line FIFO on the RTL of cddc4ec, in which the drain registers its commands. The RTL of 5187901 gave 1,037 and 845 cycles from the abort to clear_done and a fill of 439 and 376 words. With the six-line FIFO, link_fc_p fell for 2.0 µs in video_probe_swap (6085bab) and for 5.9 µs in abort_all_blocks (2c91079), and one line started while it was low in each.

====================================== ================= =======================
Measured                               abort_all_blocks  video_probe_swap
====================================== ================= =======================
dirty blocks in the abort clear        32                26
abort to clear_done                    1,040 cycles      848 cycles
highest line FIFO fill                 440 words         378 words
link_fc_p low after the link came up   never             only in the clock stops
lines started while link_fc_p was low  0                 0
next sets                              published, equal  published, equal
                                       to the model      to the model
====================================== ================= =======================

SDRAM budget
^^^^^^^^^^^^

The SDRAM timings below are assumed figures for a 125 MHz part with CAS latency 3 and must be checked against the part fitted.

================= ======= ==========================================
Parameter         Cycles  Note
================= ======= ==========================================
tRCD              3       assumed
tRP               3       assumed
tRAS              6       assumed
tRC               8       assumed
tWR               2       assumed
tRFC              9       assumed
tMRD              2       assumed
refresh interval  976     assumed, 8,192 refreshes per 64 ms
================= ======= ==========================================

The budget counts every burst as a row miss in a busy bank, whatever the controller's address mapping and page policy. A burst of n words then costs n + 8 cycles: precharge (3), activate to command (3), n data cycles and write recovery or the read turnaround (2). A refresh costs a precharge of all banks and tRFC, 12 cycles. The shares are for N = 5 and 100 PA frames a second.

=================== ================================================= ============= ===========
Port                Commands                                          Cycles        Share
=================== ================================================= ============= ===========
refresh             one every 7.8125 µs                               12            1.2%
video               640 rows a frame of 64 + 32 words, 60 frames/s     112 a row     3.4%
PA raw              128 lines of 64 + 64 + 32 words, 2 headers         184 a line    1.9%
drain               3,840 bursts of 8 words a set, 400 sets/s          16 a burst    19.7%
converter, raw      up to 3,200 bursts of 8 words a frame              16 a burst    4.1%
converter, overlay  320 rows of 64 + 32 words a frame                  112 a row     2.9%
host DMA            100 MB/s in bursts of 64 words                     72 a burst    22.5%
total                                                                                 55.7%
=================== ================================================= ============= ===========

The drain share falls with N (8.9% at N = 11). The converter reads each line in bursts of 8 words as its windows move. That is 2,560 bursts a frame in the linear reference geometry, each sample read once, and 3,191 in the convex one (see "PA raw path and overlay converter"). While a PA frame arrives, the PA raw port takes 184 of every 325.5 cycles (56.5%), and video takes 4.0% during the image lines.

Arbitration
"""""""""""

Refresh comes first, then video, then the PA raw port. The drain, the converter's two ports and the host share what these leave in a deficit round robin. Each of the four has a quantum in SDRAM cycles, and a command is charged its words plus 8, as in the table above. The port on turn is granted while its credit is positive and a command is ready. When it has neither, the turn passes to the next port in the order 2, 3, 4, 5, which adds its quantum to its credit if it has a command ready. A port that leaves its turn with no command ready drops its remaining credit, and a port that overdraws keeps the debt to its next turns. A port that is the only one of the four with a command ready is granted without a charge, so the scheme never leaves the SDRAM idle.

Under full contention each port gets its quantum over their sum (256 cycles) of the cycles that refresh, video and the PA raw port leave. That is 94.7% outside a PA frame and 38.2% while one arrives.

================== ======== ========= ============= ================ ========
Port               Quantum  Share of  All cycles,   All cycles,      Budget
                            the rest  no PA frame   during PA frame
================== ======== ========= ============= ================ ========
drain              174      67.97%    64.4%         26.0%            19.7%
converter, raw     12       4.69%     4.44%         1.79%            4.1%
converter, overlay 9        3.52%     3.33%         1.34%            2.9%
host DMA           61       23.83%    22.57%        9.10%            22.5%
================== ======== ========= ============= ================ ========

Outside a PA frame every port gets at least its budget at every instant, and the host at least 100.3 MB/s in bursts of 64 words. During a PA frame (333 µs at most 100 times a second) the host falls to 40.5 MB/s under full contention, so its rate over a long DMA read is the average. The drain, whose data wait in the banks, takes the largest quantum so that a frame is still in memory within 1 ms with every other port saturated. Outside a PA frame it then runs at 160.9 MB/s and a stripe of 10,240 bytes takes 63.6 µs. During a PA frame it runs at 64.9 MB/s and a stripe takes 157.8 µs. Without contention the drain gets the whole 94.7% (236.8 MB/s, 43.2 µs a stripe). The bank side could read 4 pixels a cycle (360 MB/s), so the SDRAM sets the pace. The shares fit with every burst a row miss, so the controller has no bank look-ahead.

The arbiter decides only when the engine holds no command other than the one on the bus. The decided command then waits in the engine's head stage while the current one runs, and the next decision follows when it starts. A command decided earlier would queue behind the current one, and every port above it would wait for it as well.

Port waits
""""""""""

A port's wait runs from the first cycle in which its head command is ready (all its words in the write FIFO, or room for all of them in the read FIFO) to its first data word at the port. In an idle controller that is 14 cycles for a write and 25 for a read. The parts of a wait are the following:

- A command of n words that misses its row takes n + 7 cycles from its start to the next command's start, and each row end it crosses adds 7.
- A refresh takes 13 cycles, and one falls due every 960 cycles.
- The command on the bus (A) can have just started, with up to 3 + 64 words left (65 cycles). One more command (G) can have been decided, at most 64 words that cross a row end (78 cycles).
- The first write word is fetched 1 cycle after the write command, and the first read word reaches the port RL + 2 cycles after the read command. RL is the calibrated read latency, 10 cycles in the testbench.

Video waits for A, G and one refresh, then issues its own command 7 cycles after the bus is free. The PA raw port also waits for one video job, the two rows of B-mode and overlay of one source row in four commands (220 cycles, 234 with a row end in each row). Video starts its next job only after the current one is delivered.

A shared port waits for A and G, and for k turns of each other shared port, where k is the number of turns that the port itself needs to pay back its largest debt (k = floor((c − 1) / q) + 1 for a largest charge c and quantum q). Over k turns another port j is served at most k·q_j + c_j − 1 cycles. Each turn of a port that can cross a row end (raw reads, overlay writes and host reads, but not the drain, whose bursts are aligned) adds 7. The ports above it can take a fraction p of the time T plus a burst B, so T = (W + B) / (1 − p), where W is the shared work above. Outside a PA frame p = 5.6% (video 234 cycles every 5,555, refresh 13 every 960) and B = 247 cycles (one video job and one refresh). During a PA frame p = 63.3% (PA raw lines of 188 cycles every 325.5 as well) and B = 999 cycles (four PA lines as well, which fill the PA port FIFO).

================== = =================== ===== ======== ==================================================================================
Port               k Work above (W)      No PA PA frame Why it is enough
================== = =================== ===== ======== ==================================================================================
video              . A, G, refresh       175   175      a row job must finish within 5,555 cycles, and the read FIFO holds its 192 words
PA raw             . as video, video job 398   398      196 words arrive meanwhile, and the 512-word FIFO also holds the line being filled
drain              1 411                 697   3,845    its data wait in the banks, and the write FIFO stalls the drain
converter, raw     2 842                 1,154 5,020    reads reserve their room, and the conversion time is set by the share
converter, overlay 8 2,347               2,747 9,124    the write FIFO stalls the converter, and the conversion time is set by the share
host DMA           2 688                 991   4,600    eight reads of 64 words cover 991 cycles at 100 MB/s (198 words)
================== = =================== ===== ======== ==================================================================================

Waits are in SDRAM cycles from ready to the first data word. The bounds assume RL = 10. The testbench fails a case with ``traffic`` whose port waits longer than the PA frame column (the ``W`` entries of "Memory traffic" in the verification document).

Note that a wait counted from the head of the port's queue is longer for the PA raw port, because the PA raw path queues a line's command before its data, so that count includes the arrival of the command's own words.

Measured traffic
""""""""""""""""

The full-size case full_rate_traffic runs all six ports at their peaks together: twelve sets at 2,000 steered frames a second with N = 5, three PA frames at 100 a second with their conversions, video with the overlay enabled, and the host reading one published cine slot 16 times in a single DMA request. pa_host_traffic has the host read one cine slot 12 times in one request while two PA frames arrive in the middle of sets, 10.1 ms apart, with nine sets at the full rate, the overlay on and both conversions. The testbench measured the figures below with ``make sim-full SIM_FULL_CASES="full_rate_traffic pa_host_traffic"`` (seed 1) at commit 714227f, with the USB bridge model at the assumed availability of "Host rate" under "USB FIFO bridge". Each wait is the worst from ready to the first data word, in SDRAM cycles, beside the bound of the table above.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 12 8 14 12 8

   * - Port
     - Bound
     - full_rate_traffic commands
     - bytes
     - wait
     - pa_host_traffic commands
     - bytes
     - wait
   * - video
     - 175
     - 1,270
     - 243,488
     - 144
     - 566
     - 108,320
     - 140
   * - PA raw
     - 398
     - 1,246
     - 248,768
     - 284
     - 860
     - 166,784
     - 117
   * - drain
     - 3,845
     - 46,585
     - 1,490,720
     - 498
     - 35,059
     - 1,121,888
     - 243
   * - converter, raw
     - 5,020
     - 7,680
     - 245,760
     - 553
     - 5,120
     - 163,840
     - 422
   * - converter, overlay
     - 9,124
     - 1,929
     - 368,928
     - 1,650
     - 1,287
     - 245,984
     - 1,527
   * - host DMA
     - 4,600
     - 7,680
     - 1,966,080
     - 1,017
     - 5,760
     - 1,474,560
     - 392

Every wait is within its bound. In both cases no line was dropped, no port FIFO overflowed, no video row was late, every set was in memory at most 266.5 µs (full_rate_traffic) and 132.7 µs (pa_host_traffic) after its last line, and every DMA word was correct. The controller moved data in 29.1% and 27.9% of its cycles from the first line to the end of the stimulus. The host received 147.2 and 149.4 MB/s over its request against the floor of 100 MB/s, and both cases passed. Under the bridge model's own stall pattern both cases fail the floor (see "Host rate").

Frame in memory within 1 ms
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The last strip of a set completes at most 16.0 µs after the set's last line when the tables keep rule 3 of "Rules for the full line rate". In the worst geometry every stripe is still undrained at that point (122,880 bytes). This can happen within the tilt limit when every stripe is touched by the last strips, for example with a narrow aperture that breaks rule 2 of "Rules for the full line rate". The worst case also has the host and the converter saturating their shares, so the drain runs at 160.9 MB/s (see "SDRAM budget"). A PA frame that starts on the next line takes the SDRAM for 333.3 µs, during which the drain runs at 64.9 MB/s. The frame is then in memory after::

    16.0 + 122,880 / 160.9 + 333.3 × (1 − 64.9 / 160.9) = 16.0 + 763.7 + 198.9 = 979 µs

This leaves 21 µs, a thin margin that holds only for this combination. With the six stripes that remain in the reference geometries the figure is 597 µs, and without a PA frame it is 780 µs and 398 µs. When the host and the converter leave their shares unused, the drain takes the whole 94.7% and the worst figure is about 734 µs. A PA frame that starts before the set's last line delays that line, and the figure is then counted from it. PA frames come at most 100 a second, so a second one cannot fall within the same millisecond. The good header is written on the same port directly after the last burst, which adds less than 1 µs. The drain takes the first release two cycles after the sequencer decides it, which the figures above do not show at their rounding.

Measured worst case
"""""""""""""""""""

The full-size case worst_memory_contention builds this combination (Verification document, "Memory traffic"). The last strip of its configuration touches all 12 stripes (R[s] = 96 for every s), so the drain takes all 122,880 bytes of a set only after that strip is complete. After sets 2 and 4, the first line of a PA frame starts in the next line slot, 0.475 µs after the end of the set's last line, and its last line ends 333.3 µs after it. Sets 3 and 5 drain while the conversion of that PA frame runs. One host DMA request of 23 slot lengths runs from before set 2 to after set 5 with the USB FIFO bridge model at the assumed availability of 75%, and video reads the set and the overlay during the drains of sets 4 and 5. The table gives the figures of ``make sim-full SIM_FULL_CASES=worst_memory_contention SIM_FULL_DEPS=`` (seed 1) at commit 3a25148, run after ``make build/cases/worst_memory_contention/expect.txt``, in which the case passed. The derivation for set 1 is 15.3 µs plus the 122,880 bytes at the uncontended 236.8 MB/s.

=== ======================================== ================ ========= ==========
Set Beside the drain                         First drain word In memory Derivation
=== ======================================== ================ ========= ==========
1   nothing                                  11 to 12 µs      439.0 µs  534 µs
2   PA frame, then conversion, host          11 to 12 µs      669.8 µs  978 µs
3   conversion, host                         11 to 12 µs      509.1 µs  779 µs
4   PA frame, then conversion, host, video   12 to 13 µs      700.2 µs  978 µs
5   conversion, host, video                  11 to 12 µs      533.6 µs  779 µs
=== ======================================== ================ ========= ==========

The first drain word is given as the microsecond after the set's last line in which it fell. The worst set, set 4, was in memory 700.2 µs after its last line, 277.8 µs below the derivation and 299.8 µs inside the limit. Its drain took 688 µs, and in 85.8% of those SDRAM cycles the drain had a command ready while another shared port had one too, so the drain was contended for about 590 µs. The link model held no line back, so the PA frame arrived as the stimulus sets it. The table below gives each port's share over that drain, as the cycles that the arbiter charges (words plus 8 a command) over all SDRAM cycles, beside the shares of "SDRAM budget".

================== ==================== ================= ==================== ==================
Port               During the PA frame  Derived           After the PA frame   Derived
================== ==================== ================= ==================== ==================
video              3.9%, 16.5 MB/s      4.0%              4.4%, 19.0 MB/s      4.0%
PA raw             56.5%, 245.5 MB/s    56.5%             none                 none
drain              44.6%, 111.6 MB/s    26.0%, 64.9 MB/s  95.5%, 238.7 MB/s    64.4%, 160.9 MB/s
converter, raw     none                 1.79%             3.1%, 7.7 MB/s       4.44%
converter, overlay none                 1.34%             1.8%, 7.5 MB/s       3.33%
host DMA           15.6%, 69.3 MB/s     9.10%, 40.5 MB/s  33.6%, 149.3 MB/s    22.57%, 100.3 MB/s
================== ==================== ================= ==================== ==================

The charged shares add up to more than 100%, because a burst that hits an open row is charged more cycles than it takes. The host had a command ready in 99.3% and 98.6% of the cycles, so it used every turn it was given, and it took more than its share because the arbiter passes the turn on whenever the drain has no command ready. The converter used less than its share. Its raw port offers a read only when its walk leaves a window, and its overlay port offers one row at a time. During the PA frame it had nothing to do, because a conversion starts only when its frame is published. Over the drain of set 5, in the middle of a conversion, the converter took 7.4% of the cycles, close to its 7.8%.

The case therefore stays well below the derivation, because the RTL does better than three of its assumptions. First, the drain started within 13 µs of the last line, because no group conflict slowed the last strip, against the 15.3 µs of the worst conflict. Second, the budget counts every burst as a row miss, but the controller keeps rows open and chains an access to an open row. The drain writes the rows of one stripe 384 bytes apart, so about five of its bursts fall in one 2,048-byte SDRAM row, and the host reads its slot in order. A charged cycle then costs less than an SDRAM cycle, and after the PA frame the drain alone was charged 95.5% of the cycles. Third, the converter does not take its share during the PA frame and took only 4.9% after it. Alone, the drain ran at 287.7 MB/s (set 1), a pace that the drain itself sets, since its port had a command ready in only 7.8% of the cycles.

The derivation stays the bound. Its assumptions are the worst that the arbiter admits, and a converter that reads at every turn or an address pattern that makes every burst miss its row would move the figure towards 978 µs. The case shows that its stimulus leaves 299.8 µs of the 1 ms. Every port stayed within its wait bound, in SDRAM cycles from ready to the first data word: video 149 of 175, PA raw 283 of 398, drain 582 of 3,845, converter raw 562 of 5,020, converter overlay 1,726 of 9,124 and host DMA 1,025 of 4,600. The host received 147.4 MB/s over its request, no line was dropped, and every set, PA frame, overlay and DMA word equalled the model.

Errors, resets and recovery
---------------------------

The engine never publishes a partial or mixed set, keeps the last good frame on screen and resumes on the next complete set without host action. The table gives the effect of every error event.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Event
     - Set in progress
     - PA frame in progress
     - Published frames
   * - tag gap (CRC or code error, dropped line, line FIFO overflow)
     - aborted, and the revealing line starts a new set after the clear if k = 0
     - marked bad
     - kept
   * - link_up falling or clock loss
     - aborted
     - marked bad
     - kept
   * - lane geometry error
     - aborted, also after its last line until its last stripe is released, together with the younger set if the error belongs to the older one
     - unaffected
     - kept
   * - lane request into a stripe whose release the drain has taken
     - aborted as for a lane geometry error
     - unaffected
     - kept
   * - table write to the set's configuration
     - aborted unless its last strip has fetched its rays, otherwise computed with the tables it started with
     - unaffected
     - kept
   * - line with an unexpected set number, configuration or k, or a configuration that is not valid
     - aborted
     - marked bad if the line lies inside the frame
     - kept
   * - core-domain reset
     - lost and never published
     - lost, its header stays open
     - kept, video keeps its slot
   * - SDRAM-domain reset
     - slot marked bad, the set is still cleared
     - marked bad, conversion cancelled
     - kept

An aborted set is counted in the drain's abort count, and its slot is reused by the next set. A PA slot marked bad gets a header with status 2 and is never converted.

Reset of one domain
^^^^^^^^^^^^^^^^^^^

Each domain can be reset on its own. The sources, the release order, the cycles each reset takes and what each domain's reset clears and keeps are given in "Clock and reset plan". The sections below describe how the units recover from a reset of their own domain or of a domain they share a port with.

Bank clear after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core-domain reset alone loses the record of which columns hold partial sums, but not the EBR contents. After its release the banks write zero to all 1,024 addresses of all 120 banks in parallel, which takes 1,024 cycles, and bit 4 of the global status goes high. The sequencer discards every line until the clear is done and then waits for a line with k = 0. Lines that arrive during the clear wait in the line FIFO, which holds 31.2 µs of lines against the 11.4 µs of the clear.

Cine ring after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core-domain reset also loses the drain's ring position. After the release the drain reads video_held_slot and video_held_sequence back from the pixel domain and starts at slot (video_held_slot + 1) mod 481 with the next sequence number. video_held_slot is the newest notice that video holds, which is the slot it will latch at the next vertical sync, not only the slot on screen. Starting after it therefore leaves both the slot on screen and the slot about to be shown untouched. If video holds no notice, the ring starts at slot 0. A notice that was in flight when the reset asserted was either taken by video, and is then skipped, or lost, and its slot is then overwritten without ever being shown.

The overlay converter chooses its next buffer the same way and continues from video_held_overlay_seq + 1. It writes a buffer that is neither video_held_overlay nor video_shown_overlay, which among three buffers always exists. A conversion that the reset cuts is lost, and the converter converts nothing until the next raw publish. Its ports report port_lost for a few tens of cycles after the release, but it restarts a conversion after port_lost only if it took that conversion's job after the reset.

SDRAM reset during a drain
^^^^^^^^^^^^^^^^^^^^^^^^^^

An SDRAM-domain reset empties the drain's port FIFO, whose pixels are already zero in the banks. The drain therefore marks the open slot bad and never publishes it. It keeps reading and clearing the rest of the set without writing to the SDRAM, so the stripes are still released and the next-set hold still ends. When port_lost falls, the drain writes the slot's header with status 2, and the next set reuses the slot.

SDRAM reset during a PA frame
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An SDRAM-domain reset while a PA frame is written marks the open raw slot bad and cancels its conversion. The remaining lines of that frame are discarded, and the raw path writes the bad header when port_lost falls. The next PA frame starts a fresh slot.

The converter abandons its outstanding reads and writes. If the raw frame it was converting is good, it restarts that conversion from row 0 into the same overlay buffer, whose header it writes as open again first. It copies the PA rays again for the restart, under the rules of "PA raw path and overlay converter". The host DMA abandons its outstanding reads, sends the rest of the requested words as zero so that the host stays in step, and sets the DMA error status (see "Global registers" in "Compounding engine interface"). Video shows the background for the rows whose data did not arrive until the next vertical sync and then reads its slot again.

Clearing an aborted set
^^^^^^^^^^^^^^^^^^^^^^^

The banks keep a record of the 12-column blocks (x div 12, 32 blocks) that the granted requests of an aborted set wrote. On abort, the arbiter drops the queued requests of that set and the clear starts when its granted requests have left the group pipelines. A block is cleared by writing zero to addresses 32·b to 32·b + 31 of all 120 banks in parallel, 32 cycles a block and at most 1,024 cycles for the whole grid. The pause of lane and drain traffic stays up from one eligible block to the next, so the wait for the pipelines comes only once. The next eligible block is chosen ahead of time in two registered stages, first within groups of eight blocks and then among the groups, so the choice is two cycles behind the record of dirty blocks and three behind the drain's position. That is safe because the choices are at least 32 cycles apart, the block being written is left out of the choice, no block is chosen within three cycles of an abort, and the drain of the earlier set only moves forward while a clear is owed. Lowering it between blocks costs ten cycles a block, 1,344 cycles for the whole grid, which the earlier line FIFO of six lines did not absorb (see "Next-set hold and line FIFO").

A block can overlap two stripes (block 18, columns 216 to 227, lies in stripes 6 and 7). Its clear must not erase pixels of an earlier complete set that the drain has not yet read. A block is therefore cleared as soon as the drain of every earlier set has finished every stripe that the block overlaps. An aborted set can only have written stripes that the earlier set had already drained, so at most its last block waits, and blocks 0 to 15 (columns 0 to 191) are always cleared at once. The drain does not wait for the clear, and the clear does not wait for the whole earlier drain, so the next set is held for at most the wait for the older set's last strip, the 1,024 cycles of the blocks and the few cycles of the abort steps (see "Next-set hold and line FIFO").

If the line that reveals a tag gap has k = 0, it is kept at the head of the line FIFO and becomes the first line of the new set. That set starts once the banks have reported the clear done (clear_done) and the drain has returned the credit of the abort, so no line of it reaches the lanes while a block is still dirty, and the drain makes no read of the aborted set after the start. The hold in "Next-set hold and line FIFO" is counted to this start, and the set protocol model checks the same order. Because the older set has sent its last release before the flush, no lane request is made during a clear, and the arbiter's hold on a dirty block is a guard only. Two aborts in a row add their blocks to the same record.

The abort steps run as in the table, counted from cycle 0, in which the sequencer decides the abort from the registered abort sources or from the line in hand. The table assumes that the older set's last strip is complete and that the drain can take the abort at once. Releases do not delay it, because they have their own channel.

===== ============================================================================================================
Cycle Step
===== ============================================================================================================
0     the sequencer decides the abort
1     the sequencer waits for the older set's last strip (one cycle when it is complete or there is none)
2     lane_flush is high in every lane and in the banks, for one cycle
3, 4  the arbiter records the last grants in the touched mask
5     the sequencer loads the abort command with the touched mask
6     da_valid is high for one cycle, and the drain registers the abort
7     the drain takes the abort and cuts the set if it is draining it
8     abort_valid reaches the banks, and the clear starts its wait for the group pipelines
8     the drain returns the abort's credit (da_taken) unless it is reading a row of the aborted set
9     the sequencer registers the credit
10    the banks pulse clear_done if no block is dirty
11    the sequencer leaves the abort steps and starts the new set with the waiting line
12    the arbiter takes the start
===== ============================================================================================================

The drain cannot leave a row in the middle, because the row's eight words are already reserved in its port. When it takes the abort of the set whose stripe it is reading, it makes the remaining reads of the row in hand and returns the credit two cycles after the last of them. The row can have started in the cycle of the take, so its last read comes at cycle 15 at the latest. The sequencer registers the credit, leaves the abort steps in the cycle in which it has both the credit and clear_done, and starts the new set four cycles after the row's last read, at cycle 19 at the latest. This order is needed because the new set takes the aborted epoch, and its start clears the arbiter's count of taken releases for that epoch. A read of the cut row after the start would then fall into a stripe with no release counted, which the testbench reports. When no block is dirty, clear_done comes at cycle 10 and cannot cover the row. When blocks are dirty, the pause of the clear stops the drain's reads from cycle 13 on, so at most three reads of the row are left after the last block has been written, and the new set starts 7 cycles after the last write instead of 3.

The drain takes an abort while it is idle, reading a stripe, finishing or waiting to publish, but not while it opens a slot, writes the headers after a board reset or marks a slot bad, and not while an earlier cut is still pending. Until then the abort waits in the drain's input register and every step from cycle 7 on moves by the same wait. An abort that does not cut a row in hand has its credit back in the cycle after the take, and the sequencer can load the next command in the cycle after that, so a second abort is taken at the earliest four cycles after the first.

A release can wait in the drain's input register for a whole stripe, because the drain takes it only once it has finished the stripe before. The abort does not wait for it. When the drain has both, it takes the abort first. A waiting release of the aborted set is dropped with the abort and its credit returned. The drain never needs that release. The abort cuts the set or finds its slot not yet open, so the set is never published, and the sequencer loads no release of the set after the cycle in which it decides the abort (cycle 0), so every release of the set is in the drain's input register, or already taken, by cycle 2, long before the abort arrives. A waiting release of the older set is kept and taken after the abort, and the older set's later releases follow it in order.

The sequencer flushes once the older set's last strip is complete, so the flush finds only requests of the younger set in the queues. It does not wait for the older set's remaining releases. When an error of the older set aborts both sets, the sequencer sends the older set's abort and the younger set's abort in that order. The older set's blocks become eligible once the younger set's abort has cleared its pending flag, and the next set takes the younger set's epoch.

Link monitor
^^^^^^^^^^^^

The upper bit of a two-bit counter clocked by link_clk and outside the link reset (a quarter of the link_clk rate) is synchronized by two flops into core_clk. The link clock counts as absent when that bit has not changed for 64 core cycles (0.71 µs). The monitor requests the link reset while the clock is absent and releases it 256 core cycles (2.8 µs) after the toggle resumes, after which the lanes are trained again. A clock that stops again within that time is seen as absent again, so a stuttering restart only delays the training. Because the toggle is outside the link reset, the reset that follows a clock loss never hides the clock's return, and a software reset of the link domain is never read as clock loss. link_up falls at the first sign of either, and the set in progress is aborted.

Link training time
^^^^^^^^^^^^^^^^^^

The beamformer sends idle columns for at least 50 µs after power-on, after the forwarded clock returns and after a link-domain reset ("Link input" in "Compounding engine interface"). Within that time the receiver must be trained and lane-aligned and must raise link_up and link_fc_p. The table gives the worst case after the link reset is released, in link_clk cycles of 10 ns, while the lanes carry idles.

================================================================== ======== =======
Step                                                               Cycles   µs
================================================================== ======== =======
return every delay to tap 0, flush, wait for pattern phase 0       17       0.17
sweep of 128 taps, 15 measured words a tap and 10 cycles from      3,191    31.91
each move to the next measurement, the move issued with the last
word of the tap before
window check and walk back, two cycles a tap, at most 127 taps     256      2.56
comma lock of every lane (four commas), link_ready, link_fc_p      20       0.20
total from the link reset release                                  3,484    34.84
================================================================== ======== =======

After a clock return the monitor holds the reset for 256 core cycles (2.84 µs at 90 MHz) and needs about ten more to see the toggle and register its request. The reset controller adds up to four cycles of osc25_clk (0.16 µs) and the release takes four link_clk cycles. That is at most 3.2 µs, so the receiver takes lines at most 38.1 µs after the clock returns. The margins against 50 µs are 15.1 µs after a link reset and 11.9 µs after a clock return. A frequency offset of 100 ppm changes these figures by less than 4 ns. Lines on the wire during training break these figures, because the comma lock then waits for the next idle column and the sweep measures line data instead of the idle pattern.

At power-on the link reset is released when the power-on count of 256 osc25_clk cycles (10.2 µs) has run out after reset_n rises, so the receiver takes lines at most 10.2 + 0.2 + 34.8 = 45.2 µs after reset_n rises, a margin of 4.8 µs. It waits for no PLL, because link_clk comes from the forwarded clock. The core PLL lock and its filter of 256 cycles (10.2 µs) run at the same time, so the core domain is out of reset before training ends. With the earlier count of 1,024 cycles (41 µs), link_return_50us measured link_fc_p high 74.1 µs after reset_n rose, and with 256 cycles 43.4 µs (``make sim-ci`` of that case, seed 1). The testbench fails every case in which link_fc_p first rises more than 50 µs after reset_n rises, or more than 50 µs after the forwarded clock resumes.

The top-level testbench (``make sim-ci``, seed 1) measured the times below from the model's report of link_fc_p. The link reset release was taken from a print added to the receiver for one run and not kept, and the reset path did not change, so the same times apply before the change. The release came 42.1 µs after the forwarded clock started (1 µs of reset_n and 41.1 µs of the reset controller), 3.1 µs after the clock resumed and 3.0 µs after the software reset write.

=================== ============== ====================== =========== ===========
Case                Event          Counted from           Before      After
=================== ============== ====================== =========== ===========
link_stop_midset    power-on       link reset release     39.4 µs     33.0 µs
link_stop_midset    clock return   clock resumes          53.6 µs     38.0 µs
link_return_50us    power-on       link reset release     39.4 µs     33.0 µs
link_return_50us    clock return   clock resumes          52.4 µs     36.0 µs
link_return_50us    software reset link reset release     39.4 µs     33.0 µs
=================== ============== ====================== =========== ===========

In link_stop_midset the rest of the cut set arrives 20 µs after the clock returns, during training. Training ended 34.3 µs after the release, within the table, and the comma lock then waited 0.7 µs for the end of a line. Before the change a tap took 30 cycles, because the move came after the evaluation and the measurement then waited for pattern phase 0. The walk went back to the end of the window and then half its width further, up to 191 taps, and the monitor held the reset for 1,024 core cycles (11.4 µs). Before the change, link_return_50us failed because the first line of its third set came while link_fc_p was low, so that set was never published.

The delay that each lane parks at is unchanged, because the sweep measures the same words at the same distance from each move and the parking rule is the same. A bench of the receiver alone with 40 random sets of lane skews gave the same parking tap on every lane before and after the change without jitter. With 75 ps of jitter, 26 of 320 lanes parked one tap apart, in either direction. That bench was run once and is not kept.

PA frame errors
^^^^^^^^^^^^^^^

A PA frame is handled as a unit. An error, tag gap or link loss inside it marks its raw slot bad and cancels its conversion and publish, even when the lines after the error are good. The next PA line with k = 0 starts a fresh slot. A PA frame that is cut by a set boundary or by B-mode lines is treated the same way.

Clocks and clock crossings
--------------------------

The clocks, their PLL settings, the clock domains and every clock crossing with its synchronizer and bound are listed in "Clock and reset plan". The sections below keep the derivation of the PLL settings and the hold analysis.

PLL settings
^^^^^^^^^^^^

With feedback from CLKOP, an ECP5 PLL gives f_out = f_in × CLKFB_DIV / CLKI_DIV, and its VCO runs at f_out × CLKOP_DIV, which must lie between 400 and 800 MHz. One VCO can only serve outputs that divide it by an integer. Between 400 and 800 MHz the multiples of 90 MHz are 450, 540, 630 and 720 MHz and those of 125 MHz are 500, 625 and 750 MHz, with no value in common, so core_clk and sdram_clk need two PLLs.

The SDRAM PLL takes osc25_clk on its dedicated input, and the core PLL takes the same oscillator from the clock network. The device has four PLLs, and the USB PLL is the fourth. Its input must be the PLL input pin of bank 1 (URC_GPLL1T_IN), and its feedback runs through a primary clock network of its own, so that usb_clk on CLKOS keeps a fixed lead over the pin, see "USB FIFO bridge" and "Clock and reset plan". The balls are listed in "Pin and bank plan".

The Trellis I/O database for the LFE5U-85F in CABGA381 gives ball A19 the function URC_GPLL1T_IN, and the REFCLK multiplexer of the upper right PLL reaches that pad directly. The USB PLL is an EHXPLLL with FEEDBK_PATH set to CLKOP and CLKFB taken from the output of a DCCA that drives CLKOP onto a primary network with no other load. A second DCCA drives CLKOS onto the primary network of usb_clk, so both outputs see the same kind of insertion delay. In the Trellis bit database CLKOP, CLKOS, CLKOS2, CLKOS3 and USERCLOCK set the same bits, and only INT_OP, INT_OS, INT_OS2 and INT_OS3 select the internal path without the clock tree. The DCCA must be instantiated, because nextpnr-ecp5 keeps a CLKFB load on the raw PLL output when it promotes a clock net itself, and then routes the feedback through fabric. With the DCCA, the routed feedback runs from the primary network through a G_HPBX branch wire and JCLK0 of the tile next to the PLL into its CLKFB input. In the routed design of ``make pnr SEED=1`` with the earlier structure, in which usb_clk itself was the feedback, the PLL sits at EHXPLL_UR, REFCLK1 takes the pad of A19 (JREFCLK1_4), and CLKFB takes JCLKFB3 from JCLK0 of tile R5C125, which is driven by G_HPBX0600. The other three PLLs use the same FEEDBK_PATH with CLKFB tied to CLKOP, so their feedback runs through fabric, which only shifts their phase against their oscillator and does not matter there. The structure with the second DCCA was synthesized and packed (``make synth pack`` at df25ba8) but not placed and routed, so its feedback route and the skew between the two networks have not been read from a routed design.

Hold
^^^^

nextpnr-ecp5 0.11.1 computes a hold slack for every register input from the shortest data arrival and the cell's hold time. It adds the routed skew of a clock that runs in general routing, and it prints a hold violation only when there is one, so a clean routed log has no hold line. It does not find every failing path. Its analysis adds the delay between two clocks that share a driver through logic with the sign that suits setup, and the hold probe (tests/cases/flow/hold_probe.v, a capture clock taken through sixteen LUTs) fails hold by about 2.4 ns with no violation printed (runs/2026-12-20-hold-probe).

Two checks therefore stand in for the tool on the paths it misses. The clock source check (make clockcheck, in CI) reads the synthesized netlist and fails if any clock pin is driven by anything other than a pin, a PLL output, a clock divider, an edge clock synchronizer or a clock buffer, so no clock runs through logic. The routed check (scripts/check_timing.py) fails when the log of a routed run lacks its timing section, and it reads the hold count from that log. Paths between unrelated clocks are synchronizers, Gray pointers, handshakes and dual-clock RAMs, bounded as described under "Clock crossings" in "Clock and reset plan", and the pins have the budgets below.

External timing budgets
-----------------------

The timer does not see the four external interfaces, so their budgets are kept here on paper, and constraints/straiten.lpf carries only their clock frequencies, because nextpnr-ecp5 does not read the I/O timing preferences of the LPF. Every figure that does not come from this design is marked assumed and must be checked against the data sheets of the parts fitted and the board. Every other figure is derived in the text from the assumed ones.

Link capture
^^^^^^^^^^^^

Each lane runs at 400 Mb/s (unit interval 2,500 ps) into an IDDRX2F cell clocked by link_eclk, behind a DELAYF of 128 taps that is trained on the idle pattern. Training removes the static skew of transmitter and board between each lane and the forwarded clock. The delays sweep from tap 0 to tap 127, and each lane is parked in the middle of its widest stable window. Skew between lanes beyond one unit interval is removed by the comma alignment, up to four symbol times.

=============================================================== ========= ==========
Item                                                            ps        Status
=============================================================== ========= ==========
unit interval                                                   2,500
transmitter data jitter, peak to peak                           250       assumed
forwarded clock jitter against the data                         100       assumed
edge clock duty-cycle distortion and skew across bank 7         100       assumed
IDDRX2F setup and hold window, 330 ps each                      660       assumed
DELAYF step                                                     25        assumed
drift of board and delay after training (temperature, supply)   150       assumed
=============================================================== ========= ==========

The data eye at the IDDRX2F is 2,500 − 250 − 100 − 100 = 2,050 ps, and the window in which setup and hold are both met is 2,050 − 660 = 1,390 ps, or 55.6 taps. The window recurs every unit interval (100 taps), so the sweep of 127 taps (3,175 ps) always meets at least one window, but not always a whole one.

When a whole window lies inside the sweep, the lane is parked at its middle, and the trained point is 695 ps from either edge. One tap of error in the middle (25 ps) leaves 670 ps. The worst case comes when the windows are cut at both ends of the sweep with equal widths, so that the widest window that the sweep sees is 1,032 ps of a true 1,390 ps. The lane is then parked 516 ps from the true edge on the side away from the cut, and 491 ps remain after the tap error.

==================================== ============================ ============================
Trained point                        Drift it tolerates           After the assumed 150 ps
==================================== ============================ ============================
whole window                         670 ps either side           520 ps
window cut at both ends of the sweep 491 ps toward one side       341 ps
==================================== ============================ ============================

The once-trained point therefore stays in the eye under the assumed drift of 150 ps, with at least 341 ps left. It leaves the eye when the delay of board and DELAYF moves by more than 491 ps after training, in the worst placement. Note that the DELAYF delay is not compensated for temperature and supply in the USER_DEFINED mode used here, so its drift at a high tap must be checked against the device's timing model before the 150 ps is relied on. A lane retrains only after it loses alignment, which loses lines.

If the drift can exceed 491 ps, the point must be tracked. Two ways fit the receiver. The first retrains a lane in the idle columns between lines, which last about 0.48 µs (19 symbol times) at the full line rate. A tap move with its settling and one measurement of 15 words takes 25 link_clk cycles (0.25 µs), so each gap can test one tap next to each edge of the window and move the parking point by one tap. The second follows the edges: in each gap the delay is stepped a fixed distance to either side of the parking point, and the point moves one tap toward the side that stayed stable longer. Both move the sampling point only while idle codes are on the lane, so a line is never sampled at a tap under test. Neither is implemented.

The top-level testbench applies this budget in the link model, because the IDDRX2F model samples at the clock edge without a setup or hold window. In the drift cases every data edge lands 380 ps early or late at random, which stands for the 660 ps of setup and hold and the 100 ps of duty-cycle distortion and bank skew, and the data jitter is ±125 ps (250 ps peak to peak). The forwarded clock jitters by half of that, 125 ps peak to peak against the budget's 100 ps, so the simulated eye is 2,500 − 760 − 250 − 125 = 1,365 ps, 25 ps narrower than the budget's. After training, the model moves the data edges of chosen lanes against the forwarded clock in a ramp of 400 µs that ends during the first set (testbench guide, "Link model"). A lane has kept its trained point when the case publishes every set equal to the model, 0x011C reads no alignment loss and 0x0120 no dropped line.

With this eye the arithmetic above gives 682 ps either side for a whole window. The windows are cut at both ends of the sweep with nearly equal widths when a lane's skew lies 328 ps before the eye centre. With the jitter at its extremes the sweep sees taps 0 to 40 and 86 to 127 as stable, so the training can take either window, and it parks the lane 485 ps (tap 21) or 504 ps (tap 106) from the edge away from the cut, against the 491 ps above.

The table gives the drift that the trained point tolerated in the simulation. It was bisected to within 25 ps on link_drift_400 with ``make link-drift-bisect SIM_SEED=305``, adding ``+link_skew_fraction=0.14`` so that lane 4 lies 328 ps before the eye centre and lanes 0 to 3 and 7 have whole windows, with only the named lanes drifting bab937b. The Verification document ("Link drift") gives the commands in full.

================ =================== ============ ========================= ========= =========
Placement        Lanes               Drift        Arithmetic, trained tap   Passed at Failed at
================ =================== ============ ========================= ========= =========
whole window     0 to 3 and 7        later        657 ps (lane 0, tap 90)   652 ps    668 ps
whole window     0 to 3 and 7        earlier      681 ps (lane 3, tap 93)   668 ps    684 ps
cut at both ends 4                   later        485 ps (tap 21)           481 ps    500 ps
cut at both ends 4                   earlier      879 ps (tap 21)           650 ps    not run
================ =================== ============ ========================= ========= =========

The arithmetic column takes the jitter at its extremes and the tap at which the training parked each lane. Lane 0 was parked one tap above the middle of its window, which is the tap error of the budget. Lane 4 took the lower of its two windows, which the sweep cuts at tap 0, so a later drift meets its near edge. Every pair of passing and failing drifts brackets the arithmetic. The simulated receiver therefore holds its trained point for at least 652 ps with a whole window and 481 ps in the worst placement, close to the 670 and 491 ps derived above and more than three times the 150 ps assumed, so tracking is not needed under this budget. The earlier drift of lane 4 was run only to 650 ps, where it passed, because that range did not bracket its tolerance. ``make link-drift`` runs link_drift_400 with 900 ps on every lane, later and then earlier, and both runs must fail. Note that the runs check the training and this arithmetic against the budget's own assumptions, because the eye and the drift are put into the link model. They say nothing about the device, and the DELAYF drift at high taps still needs the check named above.

SDRAM interface
^^^^^^^^^^^^^^^

Command, address, DQM and write data leave I/O registers on sdram_clk. The SDRAM clock leaves an ODDRX1F on sdram_clk_shift, which the SDRAM PLL sets td after sdram_clk. Read data are captured in I/O registers on sdram_clk. The read capture calibration after power-up finds the cycle in which the read data arrive, so only the position of td within one period matters for reads. The RTL uses no figure of its own besides td (SDRAM_CLOCK_PHASE in straiten_top).

=================================================== ================= ==========
Figure                                              Value             Status
=================================================== ================= ==========
SDRAM input setup tIS, hold tIH                     1.5 ns, 0.8 ns    assumed
SDRAM access time tAC at CAS latency 3              5.4 ns            assumed
SDRAM output hold tOH                               2.5 ns            assumed
FPGA output delay, I/O register or ODDRX1F          3.5 to 4.5 ns     assumed
FPGA input register setup, hold                     1.0 ns, 0.5 ns    assumed
board delay, each net                               0.3 to 0.7 ns     assumed
PLL phase step, 1/8 of the 1.6 ns VCO period        0.2 ns            EHXPLLL setting
=================================================== ================= ==========

Outputs reach the SDRAM 3.8 to 5.2 ns after their launching edge, and the SDRAM clock edge arrives td + 3.8 to td + 5.2 ns after the same edge. Setup at the SDRAM needs td + 3.8 − 5.2 ≥ 1.5, so td ≥ 2.9 ns. Hold needs the next launch, at 8 + 3.8 ns, to come at least tIH after the latest clock edge at td + 5.2 ns, so td ≤ 5.8 ns. Write data leave the same kind of register as the commands and have the same bounds.

For a READ taken at SDRAM clock edge 0, the data are driven tAC after edge 2 and held until tOH after edge 3. At the FPGA pins they are valid from 16 + td + 5.2 + 5.4 + 0.7 = td + 27.3 ns until 24 + td + 3.8 + 2.5 + 0.3 = td + 30.6 ns. The input register captures them at the sdram_clk edge at 32 ns, four cycles after the READ. Setup needs td + 27.3 ≤ 32 − 1.0, so td ≤ 3.7 ns, and hold needs td + 30.6 ≥ 32 + 0.5, so td ≥ 1.9 ns.

The phase must therefore lie between 2.9 and 3.7 ns (131 to 167 degrees), whose centre is 3.3 ns. The PLL places td in steps of 0.2 ns, and 3.2 and 3.4 ns are equally close to the centre. td is set to 3.2 ns (144 degrees, CLKOS_CPHASE 6 and CLKOS_FPHASE 0 with CLKOS_DIV 5).

===================== ============ ==========
Path at td = 3.2 ns   Setup slack  Hold slack
===================== ============ ==========
outputs at the SDRAM  0.3 ns       2.6 ns
read data at the FPGA 0.5 ns       1.3 ns
===================== ============ ==========

The slacks are small, so the board delays and the part's figures must be checked before the phase is frozen. If they do not fit, read data can be captured on a second shifted clock.

The top-level testbench applies this budget. The simulated FPGA registers have no setup or hold time, so the budget's spreads are moved into the SDRAM model instead. The testbench delays the SDRAM clock, commands, DQM and the write data seen by the model by 5.0 ns, which is the nominal output delay of 4.5 ns plus the nominal return flight of 0.5 ns. The model checks its inputs against tIS + 1.4 = 2.9 ns and tIH + 1.4 = 2.2 ns, where 1.4 ns is the spread between an early clock and late data. It drives read data valid from 5.4 + 0.7 + 0.2 + 1.0 = 7.3 ns after its clock edge until 2.5 − 0.7 − 0.2 − 0.5 = 1.1 ns after the next edge, which takes in the late clock, the spread of the return flight and the FPGA input register. A case therefore fails at the window's edges. The plusarg ``+sdram_skew_ps=n`` moves the SDRAM clock alone by n ps, and ``make sdram-window`` runs point_linear_n5 with td 10 ps inside each edge, where it must pass, and 10 ps outside each edge, where it must fail on an SDRAM check. The runs stand 10 ps inside the edges because at zero slack the read data and the capture edge fall in the same simulation time step, and their order is not defined.

=========== ==================== ============ ======================================================================
td          Skew                 Expected     Result
=========== ==================== ============ ======================================================================
2.89 ns     −310 ps              fail         failed, sdram_cke changed 2,890 ps before the clock edge
2.91 ns     −290 ps              pass         passed
3.69 ns     +490 ps              pass         passed
3.71 ns     +510 ps              fail         failed, read capture calibration failed
=========== ==================== ============ ======================================================================

The results come from ``make sdram-window`` at df25ba8, which took 161 s with two runs at a time. Only point_linear_n5 was swept. It reads the SDRAM back only through the calibration, and its frames are compared with the model as the drain writes them.

Video output
^^^^^^^^^^^^

vid_rgb, vid_hsync, vid_vsync and vid_de leave registers in the I/O cells on the rising edge of pixel_clk. vid_clk leaves an ODDRX1F with D0 = 0 and D1 = 1, so its rising edge comes half a pixel period (6.73 ns) after the data change. The transmitter must capture on the rising edge of vid_clk.

The output registers (rgb_q, hsync_q, vsync_q and de_q in video_output) are TRELLIS_FF cells marked syn_useioff, and nextpnr-ecp5 moves them into the I/O logic when it packs. The pack log of ``make pack`` at df25ba8 lists 28 IOLOGIC components under video.output_stage, one for each of the 24 bits of vid_rgb, one each for vid_hsync, vid_vsync and vid_de, and the ODDRX1F of vid_clk at X0/Y77/PIOA. A register that is not marked, or a pin that is driven from the fabric, stays in the fabric without a message, so ``make ioregcheck`` (in CI) checks these pins together with those of the SDRAM and the USB FIFO bridge (see "I/O register check" in the Verification document).

================================================= ================= ==========
Figure                                            Value             Status
================================================= ================= ==========
output delay mismatch, vid_clk against data       ±0.5 ns           assumed
board skew, vid_clk against data                  ±0.2 ns           assumed
transmitter setup, hold                           1.0 ns, 0.8 ns    assumed
================================================= ================= ==========

The rising edge of vid_clk reaches the transmitter 6.73 ± 0.7 ns after the data change and 6.73 ± 0.7 ns before the next one.

=============================== ============================== ==========
Path at the transmitter         Slack                          Result
=============================== ============================== ==========
setup                           6.73 − 0.7 − 1.0               5.0 ns
hold                            6.73 − 0.7 − 0.8               5.2 ns
=============================== ============================== ==========

The margins hold only while the data leave I/O registers. A data register placed in the fabric adds its routing to the output delay, which can differ by several nanoseconds between bits, so the output delay mismatch above would not hold.

USB FIFO bridge
^^^^^^^^^^^^^^^

The bridge supplies usb_clk and launches its outputs on it. Without compensation, the clock reaches the FPGA registers one clock insertion delay after the pin, which breaks the interface. The USB PLL removes that delay and sets the register clock a lead L ahead of the pin (see "PLL settings"). Every figure below is assumed.

================================================= ================= ==========
Figure                                            Value             Status
================================================= ================= ==========
bridge output delay from its clock                1.0 to 7.0 ns     assumed
bridge input setup, hold                          1.0 ns, 0.0 ns    assumed
board delay, each net                             0.3 to 0.7 ns     assumed
FPGA input register setup, hold                   0.6 ns, 0.0 ns    assumed
FPGA output delay from the register clock         3.5 to 5.0 ns     assumed
PLL phase error after deskew                      ±0.2 ns           assumed
primary clock skew, feedback tap to I/O registers ±0.3 ns           assumed
clock insertion delay without a PLL               2.5 to 3.5 ns     assumed
================================================= ================= ==========

The PLL aligns its feedback network with its input where the feedback leaves the primary network, next to the PLL in the upper right corner. The I/O registers of banks 0 and 1 take usb_clk from another primary network, so the skew between the two is added to the phase error. With no lead, the FPGA register clock comes −0.2 to 1.2 ns after the bridge's clock edge, because the clock pin itself sees the board delay. Data from the bridge reach the FPGA pins 1.3 to 7.7 ns after that edge, so the input setup slack is 10 − 0.2 − 7.7 − 0.6 = 1.5 ns and the input hold slack only 1.3 − 1.2 − 0.0 = 0.1 ns.

A lead L moves the register clock earlier, which gives input hold L and takes L from input setup, so L = 0.7 ns would make both 0.8 ns. The lead is set in eighths of the 600 MHz VCO period (0.208 ns), and three eighths (L = 0.625 ns, CLKOS 337.5 degrees after CLKOP) is the closest. The register clock then comes −0.825 to 0.575 ns after the bridge's clock edge, and FPGA outputs reach the bridge 2.975 to 6.275 ns after it.

======================================== ======================= ======================= ========================
Path                                     Setup slack             Hold slack              Without the PLL
======================================== ======================= ======================= ========================
bridge outputs into the FPGA registers   10 − 0.825 − 7.7 − 0.6  1.3 − 0.575 − 0.0       hold 1.3 − 4.2 = −2.9
                                         = 0.875 ns              = 0.725 ns
FPGA outputs into the bridge             10 − 6.275 − 1.0        2.975 − 0.0             setup 10 − 9.9 − 1.0
                                         = 2.725 ns              = 2.975 ns              = −0.9
======================================== ======================= ======================= ========================

Without the PLL the register clock comes 2.8 to 4.2 ns after the bridge's clock edge, so the interface fails on input hold and output setup. The lead does not change which clock edge launches or captures each word, so the host bridge behaves as with an aligned clock, and the simulation model of the PLL passes the pin clock through without the lead. The timer checks none of these paths, because nextpnr-ecp5 does not model the compensation of the PLL. Inside the FPGA, usb_txe_n passes from its input register through the send decision straight into the output registers of usb_wr_n and usb_data within one cycle, and that path is timed like any other usb_clk path.

Host rate
"""""""""

Each launch of usb_wr_n is a write slot, and the slots are at least two usb_clk cycles apart (see "Host protocol"). A word that meets usb_txe_n high is launched again in the next slot, so a refused word costs exactly one slot and is never lost. While the bridge has words to send, the host therefore receives 200 MB/s times the fraction of write slots in which usb_txe_n is low. This fraction is the availability of the USB FIFO bridge. The 100 MB/s of the requirements needs an availability of at least 50%.

The bridge also loses a little time at the start of every DMA read, for the command words, the turn of the bus and the first SDRAM read. With usb_txe_n always low, full_rate_traffic and pa_host_traffic received 195.2 and 197.1 MB/s (``+usb_no_stall``, runs/2026-12-21-sdram-arbitration), so these two cases need an availability of at least 51.2% and 50.7%.

A USB 3 FIFO bridge in 32-bit FIFO mode at 100 MHz can take up to 400 MB/s on its FIFO side, twice what the engine sends. It holds usb_txe_n high only while its transmit buffer is full, that is, while the host side has not yet taken earlier data. When the host reads continuously over USB 3, the bridge is assumed to pass at least 150 MB/s to the host. Against the 200 MB/s that the engine offers, usb_txe_n is then low in at least 75% of the write slots. Both figures are assumed, because the host-side throughput depends on the bridge, the host controller and the transfers that the driver keeps queued, and they must be checked on the board with the bridge and host fitted. The buffer sizes of the bridge are not known either, so the length of its spells with usb_txe_n high is not known.

================================================= ================= ==========
Figure                                            Value             Status
================================================= ================= ==========
FIFO-side rate of the bridge, 32 bits at 100 MHz  400 MB/s          from the clock and width
engine's send rate, one word every other cycle    200 MB/s          design
availability needed for 100 MB/s                  50%               derived
host-side rate, continuous reads over USB 3       at least 150 MB/s assumed
availability with continuous host reads           at least 75%      assumed
================================================= ================= ==========

The testbench's bridge model holds usb_txe_n high in random spells (see "USB FIFO bridge model" in the testbench guide). full_rate_traffic and pa_host_traffic use spells of 1 to 31 cycles that start with probability 1/48 in each cycle, which leaves usb_txe_n low in 75% of the cycles, the assumed availability. The spells do not depend on the slots, so the fraction of slots is the same on average. The spells are much shorter than a bridge buffer would give, so the pattern stands for the assumed availability and not for the timing of a real bridge. The host floor of both cases stays at the 100 MB/s of the requirements. Every other case keeps the model's own pattern of spells of 1 to 32 cycles that start with probability 1/16, which stresses the flow control and leaves usb_txe_n low in only 49.2% of the cycles. Under that pattern the host received 98.1 and 98.4 MB/s in the two cases (runs/2026-12-21-sdram-arbitration), below 100 MB/s, because the availability is below 50%. The rates under the assumed availability are in "Measured traffic".

Resources
---------

The table compares every unit with the estimate of the plan. The figures come from ``make units`` at commit 76632fa, whose RTL is unchanged since, which synthesizes the whole design with its hierarchy kept (``read_slang --keep-hierarchy``, ``synth_ecp5 -noflatten``) and sums the cells under each top-level instance. LUTs count each carry cell as two. Synthesis does not optimize across unit boundaries in this form, so the total of 52,636 LUTs is above the 52,114 LUT4 and carry cells that nextpnr placed from the flat netlist (62.3% of the device, runs/2026-12-21-whole-design). Distributed RAM (DPRAM) blocks are counted apart, and each takes one slice.

======================= ======== ======== ====== ====== ====== ====== ====== ======
Unit                    LUTs     Plan     EBR    Plan   MULT   Plan   FF     DPRAM
======================= ======== ======== ====== ====== ====== ====== ====== ======
link receiver           4,457    3,000    2      2      0      0      2,562  41
set sequencer, PA path  4,809    2,200    4      4      0      0      2,921  0
resampler lanes (six)   19,338   19,200   24     12     48     72     22,002 108
accumulation banks      12,381   7,500    120    120    0      0      8,481  60
drain                   1,217    1,800    0      2      5      4      628    38
SDRAM controller        3,315    3,500    6      6      0      0      3,382  48
PA overlay converter    3,774    2,800    3      3      7      10     2,842  32
video                   1,824    3,800    4      3      3      8      1,648  0
host bridge             827      3,500    1      4      0      0      983    8
register decode, global 694      0        0      0      0      0      378    0
registers, resets
total                   52,636   47,300   164    156    63     94     45,827 335
======================= ======== ======== ====== ====== ====== ====== ====== ======

The line FIFO of the link receiver has since grown to twelve lines, which takes two more EBRs than the table shows. A flat synthesis with ``make synth`` gives 166 DP16KD, 34,665 LUT4 and 45,107 flip-flops for the RTL of 5187901, against 164, 34,707 and 45,092 at 6085bab. ``make units`` was not run again.

The differences of more than a fifth have these causes.

* The link receiver trains a delay for each of its eight lanes and aligns them, which the plan did not size. Its LUTs were not broken down further.
* The sequencer's excess is split by module under "Sequencer size" below. The PA raw path is part of it and has no estimate of its own.
* Each lane uses four EBRs instead of two, because two cannot deliver four samples a cycle and take a line write (see "Sequencer to lane"), and eight multipliers instead of twelve.
* The accumulation banks hold the lane queues, the arbiter and the registered crossbar, which the rework of the arbiter made larger than planned (runs/2026-12-20-unit-timing). The EBR output register adds a sixth stage to each group, and the unread banks of a group are masked in fabric, which costs about 800 LUTs (runs/2026-12-20-bank-output-register).
* The drain buffers its 32 burst words and eight write jobs in distributed RAM instead of two EBRs. Its fifth multiplier forms the slot address (slot × 15 × 2,048 bytes).
* The overlay converter repeats the lanes' ray setup, divider and pixel datapath for its rays and adds look-ahead flags that its timing needed (runs/2026-12-20-overlay-converter).
* Video needs only three multipliers, one a colour channel, because the blend is computed as (256·p_b + (c − p_b)·A + 128) >> 8. Its colour table takes two EBRs so that the register bus can read entries back (see "Video"), which gives four EBRs against three.
* The host bridge holds its DMA data in one EBR of 512 words. Port 5's clock-crossing FIFO is counted under the SDRAM controller, and the plan's four EBRs were not needed.

Sequencer size
^^^^^^^^^^^^^^

The release figure of 2,200 LUTs for the set sequencer is an estimate. The sequencer with the PA raw path was placed at 5,137 LUTs out of context (runs/2026-12-20-unit-timing). To find where they go, rtl/seq was synthesized alone at 9b6eae7 with its hierarchy kept (``read_slang --keep-hierarchy`` and ``synth_ecp5 -noflatten -top set_sequencer``). The table counts each carry cell (CCU2C) as two LUTs. Yosys reports 4,669 LUTs in this form. The placed figure was counted by nextpnr after packing, which this run did not repeat.

=============================== ======= ====== ======= ======= =====
Module                          LUT4    CCU2C  LUTs    FFs     EBRs
=============================== ======= ====== ======= ======= =====
sequencer, own logic            985     168    1,321   946     0
configuration tables            1,140   70     1,280   933     0
tilt check of the commit        177     123    423     180     0
two set trackers                786     58     902     236     0
PA raw path                     569     85     739     312     0
table memories                  4       0      4       0       4
total                           3,661   504    4,669   2,607   4
=============================== ======= ====== ======= ======= =====

The tables themselves are already in the four EBRs. Only the header words of both configurations (N, U, P, G, R[s] and the PA words, about 330 bits) are flops, so moving tables to EBR would save little. The excess comes from parts that the estimate does not show or undercounted. The plan gives no figure for the PA raw path, which has 739 LUTs. The two trackers (902) keep a 12-bit next-strip index for each of the six lanes, a 32-bit done window and the 12-way release compare. The configuration tables (1,280) hold the register window with its read formatting, the commit sequence and the fetch formatting of the 81-bit rays. The sequencer's own logic (1,321) includes the 32-bit counters of block 0x0200, whose incrementers and the longest-hold compare take most of its 168 carry cells (336 LUTs). The tilt check builds its products from carry chains (423) instead of the multipliers.

The per-set copies of R[s] and G (see "Commit checks") add 112 flops to each tracker. Synthesized the same way from the working tree on top of 9b6eae7 with them, the sequencer has 3,688 LUT4, 504 CCU2C (4,696 LUTs) and 2,886 flops.

Floorplan
---------

No floorplan is applied. nextpnr-ecp5 places the whole design with its static placer and only the pins fixed by the LPF, and the seed is the only setting that changes the placement. The placement that results is shown below for the committed seed, and ``make placement`` and ``make spread`` draw and measure it for any routed run.

.. image:: floorplan-seed-1.png

On seed 1 at fb47f9d the link takes the top left, next to its pins, and the SDRAM controller, the host bridge and the overlay converter the top right and the right edge, next to the SDRAM and USB pins. The sequencer sits in the middle below them, and the six lanes fill the lower half. The banks with their arbiter and crossbar take the left third from top to bottom, using the left ends of all four EBR rows, so the crossbar from the six lanes to the 24 bank groups faces the lanes across the middle of the die. Video and the drain fill the gaps of the upper half. The picture shows the instances in the colours of ``make placement`` (lanes red, banks blue, drain green, link purple, SDRAM orange, sequencer yellow, host brown, video pink, converter teal), and ``make spread SEED=1`` gives the centre and spread of each instance.

Two floorplans were tried with nextpnr's pre-place hook on the RTL of commit 6085bab, whose worst core_clk path ran through a lane spread over the whole die (runs/2026-12-21-floorplan). One region per lane (constraints/floorplan_regions.py) could not be placed, because nextpnr's final strict legalisation stopped making progress. Anchoring each lane's eight multipliers and four line-store EBRs side by side (constraints/floorplan_lanes.py, ``make pnr FLOORPLAN=constraints/floorplan_lanes.py``) made the lanes compact but moved the banks' arbiter and crossbar away from the bank groups, and core_clk fell from 89.47 to 88.55 MHz on seed 1 and from 98.69 to 69.01 MHz on seed 2. The long paths were removed in the RTL instead, by registers at the sequencer's outputs, in the lane output stage, in the bank clear's choice of the next block, in the overlay converter's ray requests and before the SDRAM command counters. On the release RTL (commit 4ba625f) the anchors gave core_clk 101.14, 96.64, 85.37 and 97.81 MHz on seeds 1 to 4, against 102.43, 101.58, 105.72 and 102.99 MHz free, and seed 1 also missed sdram_clk (123.05 MHz), so the free placement is kept.

With this placement every clock is met on seeds 1 to 4 of fb47f9d (runs/2026-12-21-final-seeds). core_clk reaches 101.58 to 105.72 MHz, 12.9% to 17.5% above its 90 MHz, and sdram_clk 148.04 to 158.63 MHz, 18.4% to 26.9% above its 125 MHz. link_clk keeps at least 31.1%, usb_clk 26.1% and pixel_clk 47.4%. Release 2.0 may add up to a tenth to each unit on the same clocks and pins (see "Depth-dependent weights (release 2.0)"). A tenth more logic would take about 69.3% of the LUT and carry cells against 63.0% now (52,658 of 83,640), and the EBRs and multipliers do not change. Whether its longer paths keep these margins can only be shown by placing it.

Depth-dependent weights (release 2.0)
-------------------------------------

Release 2.0 lets the weight of each angle and the normalization gain change with depth. It is one image on the same pins, banks, clocks and constraints as release 1.0, which stays available as its commit. Curve mode is bit 16 of word 0x000 of a configuration. In curve mode the lanes use the weight curve w_a(z) of angle a in place of w, and the drain uses the gain curve G(z) in place of G. A configuration without curve mode reads no curve word and computes exactly as in release 1.0, so every release 1.0 case passes unchanged.

A full weight table of 11 angles by 320 rows would need more EBRs and read ports than the growth limit allows, so every curve has eight segments and is stepped once a row with one adder. No multiplier is added, because t·w and S·G are already products per pixel. The weight enters only the contribution of a pixel, so the lane load, the bank conflicts and the next-set hold do not change.

Curve stepping
^^^^^^^^^^^^^^

Segment j of a curve (j = 0 to 7) has a start row z_j, a start value v_j and a slope s_j per row, in the words of "Added table words". The accumulator of a curve visits the rows 0 to 319 in order and holds one segment j at a time:

1. At row 0 it is loaded with v_0, and j is 0.
2. At a later row z, if j < 7 and z = z_{j+1}, j is increased by one and the accumulator is loaded with the new v_j.
3. At every other row, s_j is added.

The value of row z is formed from the accumulator after that row's load or addition, so acc(z) = v_j + (z − z_j)·s_j for z_j ≤ z < z_{j+1}. A segment that starts beyond row 319 is never entered, and because the start rows increase (reason 10 of "Commit checks"), neither is any segment after it.

========== =============== =============== =========== ===============================================
Curve      Start value     Slope           Accumulator Result
========== =============== =============== =========== ===============================================
w_a(z)     u1.16 (17 bits) s1.16 (18 bits) 27 bits     min(256, max(0, (acc + 2^7) >>> 8)), u1.8
G(z)       u1.23 (24 bits) s1.23 (25 bits) 34 bits     min(65,535, max(0, (acc + 2^7) >>> 8)), u1.15
========== =============== =============== =========== ===============================================

The accumulators are two's complement. At most 319 slopes are added after a load, so a weight accumulator stays between −319·2^17 = −41,811,968 and 320·(2^17 − 1) = 41,942,720, inside ±2^26, and a gain accumulator stays between −319·2^24 = −5,351,931,904 and 320·(2^24 − 1) = 5,368,708,800, inside ±2^33. Adding the rounding constant does not take either past its width. No curve that the table words can hold therefore leaves its accumulator within 320 rows, and the commit needs no check of width or range, because the clamps bound w(z) and G(z) for any curve. A narrower accumulator would need such a check. At 26 bits, a gain curve that starts at 1.0 (2^23) with a slope of 2^18 a row wraps negative at row 96 and gives G(z) = 0 on rows 96 to 224, whereas at 34 bits its G(z) reaches the clamp at row 32 and stays at 65,535. The bit-exact model steps every curve in the same widths.

A slope rounded to its nearest code is off by at most 2^−9 of a unit of the result a row, so the stepping error of a segment stays below 319 × 2^−9 = 0.62 of a unit of w or G.

Curves in the tables
^^^^^^^^^^^^^^^^^^^^

The curve words keep the format of "Added table words". Their start values and slopes already have eight more fraction bits than their results, and the widths above hold every value that they can express, so no format change is needed. They are stored one word an entry in the configuration's own memory, 24 entries for each curve (see "Table size").

The sequencer reads curves only through port A of that memory, which no commit check, register read or converter read uses. It reads the weight curve of a strip's angle together with the strip's rays, when it fetches them at the start of the line, and it reads the gain curve during the first line of a set, which has no strip. Each read takes the 24 entries at one a cycle, and its last word has returned within 26 cycles of its start. A register write to the same configuration waits until the read has ended. A curve read therefore never waits behind a commit check or a register access, and port B serves the ray fetch, the commit check, register reads and the converter as in release 1.0.

Reasons 9 and 10 of "Commit checks" apply only in curve mode. A curve that needs fewer than eight segments gives the others start rows above 319 that still increase, such as 505 to 511. The scan of the 8·(N + 1) start rows lengthens the check, which still ends within the 1,024 cycles on which the time-out of the register decode relies (counted under "Commit checks").

Curves in the lanes
^^^^^^^^^^^^^^^^^^^

In curve mode the sequencer sends each strip's weight curve to the lane that takes the strip's right line, as eight segment words, segment 0 first. It sends segment j as soon as its three words have returned from port A, after the first word of the right line and before its last word, which comes at least 160 cycles after the first. The strip command follows the line's last word as in release 1.0 and carries one more bit. The signals below are added to those of "Sequencer to lane", and the lane registers cw_valid and cw_data as they arrive.

=================== ===== ==============================================================
Signal              Bits  Meaning
=================== ===== ==============================================================
sc_curve            1     the strip uses its weight curve in place of sc_weight
cw_valid            1     curve segment word, with no ready, because the lane always takes it
cw_data             44    start row (bits 8:0), start value (bits 25:9) and slope (bits 43:26) of one segment
=================== ===== ==============================================================

The lane keeps the segments in the curve slot of the right line that they arrived with, one slot for each of its three right-line slots (24 × 44 bits of distributed RAM), and frees the slot with the line. A strip that waits in a busy lane therefore holds its own curve. A lane keeps no copy of a configuration's curves, which would be wrong whenever strips of two sets with different configurations are in the lanes at once. During the strip's setup the lane reads segment 0 and the start row of segment 1 from its slot. The walk visits every row from row 0, so the lane steps w_a(z) once a row and uses it for every member pixel of that row.

Strip setup still takes at most 64 cycles, and the segment words have arrived before the strip command, so the figures of "Group conflicts" and "Line store residency" stand. The narrowest strip takes at most 64 + 320 + 6 × 159 = 1,338 cycles, below the 1,404 cycles between two strips of a lane. If each lane read its curve at its own setup instead, six lanes released together by a next-set hold would queue 144 words on one read port and stretch the narrowest strip to about 1,482 cycles. A strip waiting in a busy lane would also read a curve that a table write had changed after its set's last fetch.

Gain per row
^^^^^^^^^^^^

Each set tracker of the sequencer keeps its set's gain curve beside its copy of R[s] and G. In curve mode the sequencer reads the eight gain segments on port A during the set's first line and writes them into the tracker's copy, which is distributed RAM. When the drain takes the release of a stripe, the sequencer steps the gain curve of that stripe's set from row 0 and sends G(z) for rows 0 to 319 in order on the gain channel below. Without curve mode it sends the set's G for every row. The drain works on one stripe at a time, so one accumulator steps the curve of either tracker.

=================== ===== ==============================================================
Signal              Bits  Meaning
=================== ===== ==============================================================
dg_valid, dg_ready  1, 1  gain word
dg_gain             16    G(z) in u1.15, for rows 0 to 319 of the stripe in order
=================== ===== ==============================================================

The drain takes exactly 320 words for each stripe that it drains and uses word z for every byte of row z. It takes the word of a row before the row's first read and keeps it until the row's data have returned. The gain of the drain command (dc_gain) is no longer used. An abort of the drain (dc_abort) and a core-domain reset empty the channel at both ends. dg_valid and dg_gain are registered at the drain, and dg_ready returns through a skid buffer, so that both sides see the same ready in the same cycle. The accumulator can give one word a cycle and the drain takes at most one every eight cycles, so the channel never slows the drain.

Table writes in curve mode
^^^^^^^^^^^^^^^^^^^^^^^^^^

A table write acts on a set in curve mode by the rule of release 1.0 under "Commit checks". The set copies its gain curve at its first line and each strip reads its weight curve together with its rays, so the set's last table read is still the fetch of its last strip. A write that comes before that fetch aborts the set with reason 6. A write that comes during the fetch waits on port A until the curve read has ended and then changes nothing of the set, and neither does any later write, even while the set's strips wait in the lanes, because each waiting strip holds its own curve and the tracker holds the gain curve.

Curve accuracy
^^^^^^^^^^^^^^

The tables generator puts a configuration in curve mode when its description has ``depth_weights``. Angle a of steering θa then gets the weight w_a(z) = w_a·f^((θa/θmax)²·z/319), where w_a is its weight at row 0, θmax the steepest steering of the set and f the falloff, the share of its weight that the steepest angle keeps at row 319. An unsteered angle keeps its weight. Every curve has its segments start every 40 rows, and each segment runs as the chord from its start row to the next (row 320 for the last). The gain curve is made the same way from 2^23/Σ_a w_a(z) of the exact weights.

The floating-point model compares the stepped curves with the exact weights in the table below, at f = 0.5 on the speckle scene with seed 1 (``make model-curves`` at 927db1d). The weight and gain errors are the largest over all rows and angles. The normalization error is that of G(z)·Σ_a w_a(z)/2^23 with the weights that the lanes use. The frame error counts the curves alone, as the difference of two real-valued frames, one with the stepped weights and gains and one with the exact weights and their exact normalization.

================ ===== ============ ============ ============== ================ =================
Geometry         N     w error      G error      Normalization  Frame error, max Frame error, mean
================ ===== ============ ============ ============== ================ =================
linear ±12°      5     0.75 of w    0.013%       0.23%          0.24 LSB         0.030 LSB
linear ±12°      11    0.75 of w    0.019%       0.17%          0.16 LSB         0.021 LSB
linear ±26.5°    11    0.75 of w    0.019%       0.17%          0.16 LSB         0.019 LSB
convex ±6.5°     5     0.75 of w    0.013%       0.23%          0.23 LSB         0.026 LSB
convex ±6.5°     11    0.75 of w    0.019%       0.17%          0.15 LSB         0.018 LSB
================ ===== ============ ============ ============== ================ =================

Most of the weight error is the rounding of w(z) to a whole unit. The gain stays within 0.02% of 2^23/Σw of the exact weights, but it normalizes the rounded weights only to within 0.23%, which at full scale is 0.6 LSB in the worst row. Every other rounding of the fixed-point arithmetic adds to the frame error. The fixed-point error bound of the verification document ("Fixed-point error") covers configurations without curve mode only and fails on a configuration in curve mode.

Growth
^^^^^^

Growth is judged against ``make units`` of release 1.0 at commit 4ba625f, recorded in tests/cases/flow/unit_baseline.tsv, at 110% of each unit's LUTs, EBRs and multipliers (``make growth``). LUTs count each carry cell as two, as in "Resources", whose figures come from an earlier commit (76632fa) and give the sequencer 4,809 LUTs against 4,719 here. Release 2.0 changes the three units below, and the check judges every other unit as well.

================= ============= ============ ===================== ========= =====================================================
Unit              Release 1.0   Limit        Room                  EBR, MULT Added in release 2.0 (estimate)
================= ============= ============ ===================== ========= =====================================================
set sequencer     4,719 LUTs    5,190 LUTs   471 LUTs              4, 0      about 300 LUTs: curve reads on port A, segment words, start-row check, gain copies, gain accumulator and channel
resampler lanes   19,308 LUTs   21,238 LUTs  1,930 LUTs (321 each) 24, 48    about 180 LUTs a lane: curve slots, weight accumulator, rounding and clamp
drain             1,217 LUTs    1,338 LUTs   121 LUTs              0, 5      about 40 LUTs: gain word of the row in flight and the channel handshake
================= ============= ============ ===================== ========= =====================================================

The estimates count one LUT a bit for a multiplexer and one LUT a bit for an adder, whose carry cells take two bits each. In a lane, the 27-bit weight accumulator with its load, the rounding and clamp to 0..256, the segment pointer with the start-row compare and the read of a slot from the two halves of its distributed RAM come to about 180 LUTs. In the sequencer, the 34-bit gain accumulator with its load, rounding and clamp takes about 170 LUTs, the port A reads with the segment words and the gain copies about 60, the start-row check about 40 and the skid buffer of the gain channel about 20. They are estimates only, until ``make growth`` runs on the RTL.

No EBR or multiplier is added in any of the three units. The check judges the six lanes as one unit, so it would let two EBRs and four multipliers through there, but one more EBR in a lane would be a quarter above that lane's four.

References
----------

* "An open real-time photoacoustic imaging scanner", Section II.C (photoacoustic acquisition triggered per laser pulse at 10 Hz) and Section II.D (interleaved passive frames of 128 lines and active frames of 192 lines, shown superimposed).
* "Validation of a Software-Defined 100-Gb/s RDMA Streaming Architecture for Ultrafast Optoacoustic and Ultrasound Imaging", Section 4.3 (payload of an 8b/10b link at 80% of its line rate).
