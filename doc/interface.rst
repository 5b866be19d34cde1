Compounding engine interface
============================

This document describes what you see at the board's ports and in the register map, at the level a testbench checks. The formats and the arithmetic are defined in "Compounding engine specification", which this document cites by section instead of repeating its numbers. The pin of every port is listed in "Pin and bank plan".

Link input
----------

The beamformer sends lines in the format of "Link line format" on the eight lanes and the forwarded 200 MHz clock. Every line must be followed by at least one idle column of K28.5. The lanes may be skewed against one another by up to four symbol times.

After power-on, after the forwarded clock returns and after a link-domain reset, the receiver trains its lanes on the idle pattern. The beamformer must send idle columns for at least 50 µs before the first line. The receiver takes lines at most 34.9 µs after the link reset is released, at most 45.2 µs after reset_n rises and at most 38.1 µs after the clock returns, provided that only idles arrive meanwhile ("Link training time" in the specification). In the testbench (``make sim-ci``, seed 1) it took 33.0 µs after the link reset was released at power-on or by software (43.4 µs after reset_n rose), and 36.0 to 38.0 µs after the clock returned. The case link_return_50us sends a complete set 50 µs after a clock return and another about 50 µs after a software reset of the link, and both are published. After power-on, start the beamformer only once bit 0 of the SDRAM status register (0x0400, initialization done) is set, because the SDRAM needs its 200 µs power-up wait and every slot header is marked before a frame can be stored. Bit 0 of the link status register (0x0100) and bit 0 of the global status register (0x0004) show when the link is up. Lines that arrive before that are lost and are not counted.

The engine takes lines at the full rate of 2,000 steered frames a second, one line every 2.604 µs on average, for every N and both geometries within "Geometry limits". Short bursts of lines at the link's own rate of one line every 2.125 µs are absorbed by the line FIFO, which holds twelve lines.

Flow-control return pair
^^^^^^^^^^^^^^^^^^^^^^^^

link_fc_p is an LVDS output. It is high while the link is up and the line FIFO has room for at least two lines, that is, while it holds at most 860 words. It is low while the link is down or in reset.

When link_fc_p goes low, the beamformer may finish the line it is sending and start at most one more. It resumes when link_fc_p is high again. A line that arrives while the FIFO is full is dropped, counted, and shows as a tag gap, which aborts the set in progress. At the rates of "Rates and budgets" link_fc_p stays high, so flow control is a safety net and not part of the normal rate.

Host access
-----------

The host reaches the engine through the USB FIFO bridge with the requests of "Host protocol". The bridge executes requests one at a time, in the order of their command words. A register read returns its word before the next request is taken. A register write is complete on the register bus before the next request is taken, except a software reset of the core domain, whose write is acknowledged first.

While the core domain is in reset, a register request waits in the bridge and is executed after the reset ends. No host word is lost or repeated.

Unmapped addresses read 0xDEAD_BEEF and ignore writes. Every register is 32 bits, and bits not listed read zero.

DMA reads
^^^^^^^^^

A DMA read of n words (1 to 2^24 − 1) from byte address A returns the n words from A upward, in address order, with byte 0 of each word in usb_data bits 7:0. A must be a multiple of four, and addresses wrap at 64 MiB. The bridge ignores bits 1:0 and 31:26 of A. A request with n = 0 returns no words and is counted as refused.

The bridge sends at most one word every other usb_clk cycle, 200 MB/s, and it keeps up to eight reads of 64 words outstanding on its SDRAM port. You can therefore read 100 MB/s continuously while the SDRAM has the share for it (see "SDRAM budget"). Port 5 shares the SDRAM with the drain and the converter in a round robin that gives it at least 100.3 MB/s outside PA frames. While a PA frame arrives its share falls to 40.5 MB/s, and the bridge then waits without losing a word. The bridge takes no other request until every word of a DMA read has been sent.

A DMA read that meets an SDRAM-domain reset still returns n words. The words that could not be read are sent as zero, and the DMA status register records the error. A DMA read that you request while the SDRAM domain is in reset returns n zero words in the same way. You should read 0x0010 after every DMA read whose data matter. The register read returns the status of the DMA read before it, because the bridge starts a register access only after the core domain holds the newest status.

A usb-domain reset ends a DMA read without further words, and you must repeat it. The USB PLL losing lock is the only cause of a usb-domain reset without a board reset. After the reset, the first request that the bridge takes is executed in full, even when it arrives in the first cycle in which the bridge reads again. If that request is a DMA read, it waits until port 5 has finished its own reset, a few tens of usb_clk cycles, and then returns the n words from the SDRAM. If the SDRAM domain is in reset at that time as well, the read waits until it leaves reset. Note that the bridge resets the DMA status and the refused count with the usb domain.

At the first usb_clk edge at which the usb domain is in reset, the bridge raises usb_wr_n, usb_rd_n and usb_oe_n, and it releases usb_data and usb_be one cycle later. A word whose usb_wr_n was already low when the reset asserted can still be taken at that edge, with its data and all four byte enables, and it is the last word of the read. The bridge writes no word after that edge until it answers the next request, and it never writes a word with a byte enable low. Request words that the bridge has taken but not executed are discarded, including a word that the USB FIFO bridge hands over at that edge. A request that the reset cuts between its words leaves the rest of its words in the USB FIFO bridge, and the bridge reads the first of them as a command word after the reset, so you should clear that FIFO before you send the request again.

Reading a published frame
^^^^^^^^^^^^^^^^^^^^^^^^^

The SDRAM holds the regions of "SDRAM memory map", and each slot has the header of "Slot headers". A slot holds a frame only while its header word 0 has status 1 (good) and the type of its region. The engine reuses slots while you read them, because the cine ring, the raw ring and the overlay buffers keep running. To read a frame safely:

1. Read the slot's header and keep words 0 to 3.
2. Read the slot's data.
3. Read the header again.

The data are one frame if both headers have status good and equal words 0 to 3. Otherwise the slot was reused during your read, and you may have read a mix of two frames.

The newest published slot of each kind is in the registers 0x0300 (cine), 0x0600 (raw) and 0x0610 (overlay). You can read any other slot in the same way, because every slot keeps its frame until the ring reaches it again. At N = 5 a cine slot is reused 1.2 s after its publish, and at N = 11 after 2.6 s. A raw slot is reused 88 PA frames later, which is at least 0.88 s.

The table gives the DMA requests for each kind of slot, with s the cine slot (0 to 480), r the raw slot (0 to 87) and b the overlay buffer (0 to 2). Read 4 words of the header for the check above, or all 8.

=============== ============================ ============ ============================== ============
Slot            Data byte address            Data words   Header byte address            Header words
=============== ============================ ============ ============================== ============
cine s          122,880·s                    30,720       66,682,880 + 32·s              8
raw PA r        59,105,280 + 81,920·r        20,480       66,682,880 + 32·(481 + r)      8
overlay b       66,314,240 + 122,880·b       30,720       66,682,880 + 32·(569 + b)      8
=============== ============================ ============ ============================== ============

For example, the header of raw slot 5 is read with the command word 0x3000_0008 and the address 0x03F9_BCC0 (66,682,880 + 32·486), and its data with 0x3000_5000 and 0x038C_2000 (59,105,280 + 409,600). The data of a cine slot are 320 rows of 384 bytes, pixel (x, z) in byte z·384 + x, and the data of a raw slot are 128 lines of 640 bytes, sample i of line l in byte 640·l + i (see "SDRAM memory map").

Register map
------------

The blocks are those of "Register map". The configuration tables at 0x2000 and 0x4000 are defined in "Configuration tables", "Added table words" and "Commit checks". Counters are 32 bits and wrap, unless marked saturating. A counter is cleared by the board reset, by a write to its block's clear register and by a reset of the domain that holds it. The table of each block gives that domain.

Global registers
^^^^^^^^^^^^^^^^

The registers 0x0000 to 0x000C are defined in "Global registers". The table lists the additions.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0004   R      bit 5: USB PLL locked
0x0010   R      DMA status: bits 15:0 DMA reads completed, bits 23:16 DMA reads that ended in error (saturating at 255), bit 31 the last DMA read ended in error. usb domain.
0x0014   R      DMA requests refused (n = 0). usb domain.
0x0018   R      bits 15:0 register accesses that no block answered within 1,024 core cycles (core domain), bits 31:16 command words with an unknown request code (usb domain)
======== ====== ========================================================================

Link receiver
^^^^^^^^^^^^^

The counters are in the link domain except 0x0128, which is in the core domain and survives a link-domain reset. A read returns a snapshot taken when the read began.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0100   R      status: bit 0 link up, bit 1 link clock present, bits 15:8 lanes trained (bit 8 + j for lane j), bits 23:16 lanes word-aligned
0x0104   R      DELAYF tap of lanes 0 to 3, seven bits each at bits 6:0, 14:8, 22:16 and 30:24
0x0108   R      DELAYF tap of lanes 4 to 7, same layout
0x010C   W      bit 0: clear the counters of this block
0x0110   R      lines committed to the line FIFO
0x0114   R      lines with a CRC error
0x0118   R      lines with a code or disparity error
0x011C   R      lane alignment losses
0x0120   R      lines dropped for any cause
0x0124   R      lines dropped because the line FIFO was full
0x0128   R      link clock losses seen by the link monitor
0x012C   R      highest line FIFO fill in words since the last clear, bits 10:0 (0 to 1,024)
======== ====== ========================================================================

Set sequencer
^^^^^^^^^^^^^

All registers are in the core domain.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0200   R      status: bit 0 set in progress, bit 1 waiting for a line with k = 0, bit 2 bank clear running, bit 3 a lane request is held, bit 4 configuration of the current set, bits 11:8 N of the current set
0x0204   R      current set number (bits 15:0), k of the last accepted line (bits 31:16)
0x0208   R      sets started
0x020C   R      sets whose strips all completed
0x0210   R      sets aborted, counting both sets when an error of the older set aborts the younger one
0x0214   R      last abort: reason (bits 7:0), set number (bits 31:16). When an error of the older set aborts the younger set too, this names the older set.
0x0218   R      B-mode lines discarded outside a set
0x021C   R      PA lines passed to the PA raw path
0x0220   R      core cycles in which at least one lane request was held (saturating)
0x0224   R      longest hold in core cycles since the last clear
0x0228   R      tag gaps
0x022C   W      bit 0: clear the counters of this block
======== ====== ========================================================================

====== ===============================================================================
Reason Abort cause
====== ===============================================================================
1      tag gap
2      link_up fell or the link clock was lost
3      lane geometry error at strip setup
4      lane request into a stripe whose release the drain has taken for the same set
5      B-mode line with an unexpected set number, configuration or k
6      line naming a configuration that is not valid, or written during the set
====== ===============================================================================

Drain and publish
^^^^^^^^^^^^^^^^^

All registers are in the core domain. A core-domain reset clears them, and 0x0300 then reads 511 until the next publish.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0300   R      published cine slot (bits 8:0), 511 if none
0x0304   R      set number of that slot (bits 15:0)
0x0308   R      publish count, equal to the publish sequence number of that slot
0x030C   R      abort count: sets that were not published, because they were aborted or their slot was marked bad
0x0310   R      cine slots marked bad after an SDRAM-domain reset
0x0314   R      open slot (bits 8:0), bit 15 draining, stripes finished in the open set (bits 27:16, bit 16 + s for stripe s)
0x0318   R      12-column blocks cleared after aborts
0x031C   W      bit 0: clear the counters 0x030C to 0x0318
======== ====== ========================================================================

SDRAM controller
^^^^^^^^^^^^^^^^

The counters are in the SDRAM domain except 0x0408, which is in the core domain.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0400   R      status: bit 0 initialization done
0x0404   R      auto refreshes issued
0x0408   R      SDRAM-domain resets seen
0x040C   W      bit 0: clear the counters of this block
0x0410   R      commands executed on port 0 (video)
0x0414   R      commands executed on port 1 (PA raw)
0x0418   R      commands executed on port 2 (drain)
0x041C   R      commands executed on port 3 (converter, raw)
0x0420   R      commands executed on port 4 (converter, overlay)
0x0424   R      commands executed on port 5 (host DMA)
======== ====== ========================================================================

Video
^^^^^

The control, offset and background registers are held in the core domain and take effect at the next vertical sync, so a frame never changes halfway. A colour table write takes effect at once.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0500   RW     control: bit 0 image enable (0 shows the background over the whole active area), bit 1 overlay enable. Reset value 0x1.
0x0504   RW     image offset: x0 (bits 9:0), y0 (bits 22:16). Values above 512 and 80 are clamped when written and read back clamped. Reset value x0 = 256, y0 = 40.
0x0508   RW     background colour: R (bits 23:16), G (bits 15:8), B (bits 7:0). Reset value 0.
0x0510   RW     colour table index (bits 7:0)
0x0514   RW     colour table entry at the index: A (bits 31:24), R (bits 23:16), G (bits 15:8), B (bits 7:0). A write increments the index by one. A read does not.
0x0518   R      shown cine slot (bits 8:0, 511 if none), shown overlay buffer (bits 17:16, 3 if none)
0x051C   R      video frames sent, counted at the first line of every vertical sync (pixel domain)
======== ====== ========================================================================

The colour table is not initialized by a reset. You should load it before you set the overlay enable bit. The index wraps from 255 to 0, so 256 writes to 0x0514 load the whole table. 0x0518 and 0x051C return a copy that the pixel domain sends again every few pixel clocks, so a read may be up to a microsecond old.

PA path
^^^^^^^

All registers are in the core domain. A core-domain reset clears them, and the raw ring then restarts at slot 0.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0600   R      published raw slot (bits 6:0), 127 if none
0x0604   R      PA frame number of that slot (bits 15:0)
0x0608   R      raw publish count, equal to the publish sequence number of that slot
0x060C   R      raw slots marked bad
0x0610   R      published overlay buffer (bits 1:0), 3 if none
0x0614   R      overlay publish count
0x0618   R      conversions cancelled, or skipped for a newer frame (see below)
0x061C   W      bit 0: clear the counters 0x060C and 0x0618
======== ====== ========================================================================

0x0618 counts every good raw frame that is published but never converted: a frame that a newer one replaces before its conversion starts, and a frame that the converter refuses under the rules of "PA raw path and overlay converter" (configuration not valid or written while the rays are copied, fewer than two PA rays, a PA ray beyond the tilt limit). A raw frame marked bad is counted in 0x060C only. A conversion that an SDRAM-domain reset interrupts is restarted and not counted.

Video output
------------

The output is 1280 × 720 at 60 Hz in the timing below, with 74.25 MHz / (1650 × 750) = 60.00 frames a second. Lines and pixels are counted from the first active pixel.

================== ============== ===========
Interval           Pixels         Lines
================== ============== ===========
active             1,280          720
front porch        110            5
sync               40             5
back porch         220            20
total              1,650          750
================== ============== ===========

This is the CEA-861 timing of 720p60. vid_hsync and vid_vsync are high during their sync intervals, and vid_vsync changes together with the leading edge of vid_hsync. Because a line here starts at its first active pixel, vid_hsync is high at pixels 1,390 to 1,429 of every line, and vid_vsync rises at pixel 1,390 of line 724 and falls at pixel 1,390 of line 729. Vertical sync therefore spans five lines, the first of which is line 725. vid_de is high on active pixels only, and vid_rgb is zero while vid_de is low. vid_rgb changes on the falling edge of vid_clk, and the transmitter captures it on the rising edge (see "Video output" under "External timing budgets").

Active pixel (X, Y) shows image pixel (X − x0, Y − y0) of the 768 × 640 image when that lies inside the image, and the background colour otherwise. The image pixel values follow "Video" under "Units". Video changes its cine slot and overlay buffer only at the first line of vertical sync, which is line 725.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two lanes add to one pixel in the same set
     - The order is free and the sum is exact, because every update is an integer addition.
   * - a lane and the drain on one group in one cycle
     - The drain is granted, and the lane request waits in its queue.
   * - a lane request of set k + 1 and a stripe that the drain of set k has not finished
     - The request is held until the drain finishes the stripe. Requests of the same lane behind it wait too.
   * - a lane request and a 12-column block dirtied by an aborted set
     - The request is held until the block is cleared.
   * - a lane request and a stripe of its own set that the drain has taken
     - The set is aborted with reason 4, also while the drain is still reading the stripe. A request that the arbiter grants before it has counted the take reaches its group ahead of the stripe's first drain read and is drained with it. Only an R[s] below the geometry's value causes either, and the commit check does not reject such an R[s].
   * - a block clear and any lane or drain request
     - The clear takes all 120 banks for 32 cycles, and the requests wait.
   * - a block clear and undrained pixels of an earlier complete set
     - The clear of that block waits until the drain has finished every stripe the block overlaps.
   * - a publish and the video latch
     - Video latches, at the first line of vertical sync, the newest publish whose good header it reads back. A publish that comes later is latched at the next vertical sync.
   * - the drain and the cine slot on screen
     - They never meet. After a core-domain reset the drain starts after the newest slot that video holds.
   * - the converter and the overlay buffer on screen
     - They never meet. The converter writes the buffer that video neither shows nor holds.
   * - the converter and the raw ring
     - They never meet at 100 PA frames a second, because a conversion ends long before its raw slot comes round again.
   * - a table write and a conversion that uses the configuration
     - A write before or while the converter copies the PA rays cancels the conversion. A later write does not change the overlay, because the converter works from its copy.
   * - the converter and the sequencer on the table memory
     - The converter reads only in cycles in which no strip fetch, commit check or register access reads that configuration.
   * - a host DMA read and a slot that the ring reuses
     - The read may return a mix of two frames. You detect it with the header check under "Reading a published frame".
   * - two SDRAM ports
     - The controller serves refresh, then port 0, then port 1, and ports 2 to 5 in a deficit round robin. The order of one port's commands is kept, and the order between ports is free.
   * - a table write and a set that uses the configuration
     - The configuration loses its valid status at once. The set in progress is aborted, unless its last strip has already fetched its rays. That set, and every set whose lines are complete, keeps its own R[s], G and P and is computed with the tables it started with.
   * - a lane geometry error or a request into a released stripe and a set whose lines are complete
     - The set is aborted if it has not released its last stripe. If it is the older of two sets, the younger set is aborted as well, because the lane flush discards both.
   * - a commit and a set start that names the configuration
     - The configuration is not valid until the commit has passed, so a set that starts earlier is discarded.
   * - a colour table write and the video read of that entry
     - A read in the same cycle returns either value. Every later read returns the new value.
   * - a write of the video control, offset or background and the frame being sent
     - The new value takes effect at the next vertical sync.
   * - two host requests
     - They are executed one at a time in the order of their command words.
   * - a DMA read and an SDRAM-domain reset
     - The reads still outstanding are abandoned, every word not yet read is sent as zero, and 0x0010 records the error.
   * - a DMA read and a usb-domain reset
     - The read ends without further words. The next request is executed in full after the reset.
   * - a DMA read and a register request behind it
     - The register request waits until the last word of the read has been sent and the core domain holds the new DMA status.
   * - a register request and a core-domain reset
     - The request waits in the host bridge until the reset ends.
