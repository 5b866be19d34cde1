Compounding engine interface
============================

This document describes what you see at the board's ports and in the register map, at the level a testbench checks. The formats and the arithmetic are defined in "Compounding engine specification", which this document cites by section instead of repeating its numbers. The pin of every port is listed in "Pin and bank plan", and the clocks, reset sources and synchronizers are described in "Clock and reset plan".

The beamformer sends sets of N steered frames (N is 5 to 11), each frame of U lines, interleaved line by line. Line k of a set, with k = u·N + a, is the line of lateral position u and angle a. The engine resamples the lines of a set into an accumulator of 384 × 320 pixels, drains the sum to a cine slot in the SDRAM and publishes the slot, which video then shows. Photoacoustic (PA) lines arrive between them in PA frames of 128 lines, which are stored raw and converted to an overlay. The terms below are used throughout.

============== ==========================================================================================
Term           Meaning
============== ==========================================================================================
configuration  one of the two sets of tables at 0x2000 and 0x4000, named by every line in its header
commit         the check that makes a configuration valid, started by a write of 1 to its offset 0x00C
tag            a line number that counts lines of both types modulo 2^16, so a missing line shows as a tag gap
stripe         32 columns of the grid (stripe s holds x = 32·s to 32·s + 31), drained as a unit
R[s]           the configuration's release position of stripe s
block          12 columns of the grid (block b holds x = 12·b to 12·b + 11), cleared as a unit after an abort
slot           the SDRAM area of one frame with its 32-byte header, in the cine ring, the raw ring or the overlay buffers
publish        the write of a slot's good header, after which the registers and video may name the slot
lane           one of the six resamplers that walk strips of the set into the accumulator
============== ==========================================================================================

Clock domains and resets
------------------------

The engine has six clock domains. A register's domain decides which resets clear it and how old a read of it can be.

====== =========== ======= ===========================================================================
Domain Clock       MHz     Contents that you can observe
====== =========== ======= ===========================================================================
link   link_clk    100     link capture, training, framing, link counters, link_fc_p
core   core_clk    90      register bus, set sequencer, configuration tables, drain, PA path, video registers
sdram  sdram_clk   125     SDRAM controller and its counters
pixel  pixel_clk   74.25   video timing and output, frames sent
usb    usb_clk     100     USB FIFO pins, host bridge, DMA status and refused count
osc25  osc25_clk   25      reset controller
====== =========== ======= ===========================================================================

link_clk is the forwarded 200 MHz clock divided by two. core_clk and sdram_clk come from osc25_clk through PLLs, pixel_clk from osc27_clk, and usb_clk from the USB FIFO bridge through the USB PLL.

Every domain has its own reset. The board reset (reset_n low, or power-on) resets every domain. The SDRAM waits its 200 µs power-up time only after configuration. A later board reset initializes it without the wait. The link domain leaves reset 10.4 µs after reset_n rises, and the core, SDRAM and pixel domains 20.7 µs after it, each once its PLL is locked. The usb domain leaves reset once the USB FIFO bridge runs usb_clk after usb_reset_n rises and the USB PLL has been locked for 256 osc25_clk cycles. A PLL that loses lock resets its own domain until 258 osc25_clk cycles (10.3 µs) after the lock returns. The link domain is also reset while the forwarded clock is absent (see "Link monitor" in the specification). A pulse on reset_n shorter than one osc25_clk cycle (40 ns) can be missed.

You reset the link, core, SDRAM and pixel domains yourself through register 0x0008. Each set bit asserts that domain's reset for 64 osc25_clk cycles (2.56 µs), and the domain leaves reset four cycles of its own clock later. The usb domain has no bit. Bits written together are asserted and released together. A write while an earlier software reset of the same domain is pending or asserted extends it, so the domain leaves reset 64 osc25_clk cycles after the later write and counts as one reset. The write of a core-domain reset is acknowledged to the host before the reset is asserted, and the register bus takes no other access until the reset has arrived.

The table gives what you see during and after a reset of each domain. "What a domain reset clears" in "Clock and reset plan" lists the logic that each reset clears and keeps.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Domain
     - During the reset
     - After the release
   * - link
     - link_fc_p low, link up (bit 0 of 0x0100 and 0x0004) low, lines lost and not counted. The set and the PA frame in progress are aborted (reason 2) and the PA slot is marked bad.
     - The lanes are trained again (see "Link input"). The link counters read zero.
   * - core
     - Register requests wait in the host bridge. The line FIFO is held in reset, so link_fc_p is low and lines are lost. The set in progress is lost without a publish, and the header of the PA frame in progress stays open.
     - All banks are cleared (1,024 core cycles, while lines wait in the line FIFO) and bit 4 of 0x0004 rises. The configuration tables and their valid bits are kept. The cine ring and the overlay buffers continue after what video holds, and the raw ring restarts at slot 0 with sequence number 1. The next set starts at a line with k = 0.
   * - sdram
     - sdram_cke low, deselect on the command pins, sdram_dqm high. DMA reads return zero words (see "DMA reads"). Video shows the background for the rows that do not arrive.
     - The SDRAM is initialized again without the 200 µs power-up wait and its contents are kept. The open cine slot and the open raw slot are marked bad, and a conversion in progress restarts.
   * - pixel
     - vid_de, vid_hsync, vid_vsync and vid_rgb low, vid_clk running.
     - The raster restarts at its first line. Video takes the newest notices and the video registers again at the first vertical sync.
   * - usb
     - usb_rd_n, usb_wr_n and usb_oe_n high, usb_data and usb_be released (see "Host access").
     - The bridge waits for a command word. The DMA status and the refused count read zero.

Ports
-----

The table gives the direction, the domain and the state during the reset of that domain for every port. The I/O standards and balls are in "Pin and bank plan".

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 32 34

   * - Port
     - Dir
     - Domain
     - In reset
     - Described in
   * - reset_n
     - in
     - osc25
     - active low board reset, pulled up
     - "Clock domains and resets"
   * - osc25_clk, osc27_clk
     - in
     - 
     - 25 MHz and 27 MHz oscillators
     - "Clock domains and resets"
   * - link_clk_p, link_data_p[7:0]
     - in
     - link
     - forwarded 200 MHz clock and eight lanes at 400 Mb/s, LVDS
     - "Link input"
   * - link_fc_p
     - out
     - link
     - low
     - "Flow-control return pair"
   * - sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba[1:0], sdram_a[12:0], sdram_dqm[3:0], sdram_dq[31:0]
     - out, dq inout
     - sdram
     - sdram_clk running at 125 MHz, sdram_cke low, deselect, sdram_dqm high, sdram_dq released
     - "SDRAM controller and arbiter" and "SDRAM interface" in the specification
   * - usb_clk
     - in
     - usb
     - 100 MHz from the USB FIFO bridge
     - "Host access"
   * - usb_data[31:0], usb_be[3:0]
     - inout
     - usb
     - released one cycle after the reset asserts
     - "Host access"
   * - usb_rxf_n, usb_txe_n
     - in
     - usb
     - pulled up
     - "Host access"
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - usb
     - high from the first usb_clk edge of the reset
     - "Host access"
   * - usb_reset_n
     - out
     - osc25
     - low during the board reset, high 260 osc25_clk cycles (10.4 µs) after reset_n rises, and never low after a software reset
     - "Clock domains and resets"
   * - usb_wakeup_n
     - out
     - 
     - always high
     - 
   * - vid_clk, vid_rgb[23:0], vid_hsync, vid_vsync, vid_de
     - out
     - pixel
     - vid_clk running, the others low
     - "Video output"
   * - vid_scl, vid_sda
     - inout
     - 
     - never driven, held high by their pull-ups
     - 
   * - led[3:0]
     - out
     - core
     - low
     - "Global registers"

The transmitter's I2C pins are not driven in this build, so the transmitter must be set up for 720p60 with 24-bit RGB by other means.

Link input
----------

The beamformer sends lines in the format of "Link line format" on the eight lanes and the forwarded 200 MHz clock. A line is 85 columns long, and it is stored in the line FIFO as 82 words. Every line must be followed by at least one idle column of K28.5. The lanes may be skewed against one another by up to four symbol times.

After power-on, after the forwarded clock returns and after a link-domain reset, the receiver trains its lanes on the idle pattern. The beamformer must send idle columns for at least 50 µs before the first line. The receiver takes lines at most 34.9 µs after the link reset is released, at most 45.2 µs after reset_n rises and at most 38.1 µs after the clock returns, provided that only idles arrive meanwhile ("Link training time" in the specification). In the testbench (``make sim-ci``, seed 1) it took 33.0 µs after the link reset was released at power-on or by software (43.4 µs after reset_n rose), and 36.0 to 38.0 µs after the clock returned. The case link_return_50us sends a complete set 50 µs after a clock return and another about 50 µs after a software reset of the link, and both are published. After power-on, start the beamformer only once bit 0 of the SDRAM status register (0x0400, initialization done) is set, because the SDRAM needs its 200 µs power-up wait and every slot header is marked before a frame can be stored.

The link is up when every lane is word-aligned and the core domain sees the link clock, and bit 0 of the link status register (0x0100) and of the global status register (0x0004) then read 1. The link goes down when a lane loses its alignment, when the link clock has not toggled for 64 core cycles (0.71 µs) or when the link domain is reset. Lines that arrive while the link is down are lost and are not counted.

The engine takes lines at the full rate of 2,000 steered frames a second, one line every 2.604 µs on average, for every N and every geometry within "Geometry limits" whose tables keep the "Rules for the full line rate" in the specification. Short bursts of lines at the link's own rate of one line every 2.125 µs are absorbed by the line FIFO, which holds 1,024 words, that is twelve lines.

Flow-control return pair
^^^^^^^^^^^^^^^^^^^^^^^^

link_fc_p is an LVDS output. It is high while the link is up and the line FIFO has room for at least two lines, that is, while it holds at most 860 words. The fill counts the words of a line that is still being received. link_fc_p follows the fill two link_clk cycles (20 ns) after the write that takes it above 860 words, and a few cycles of each clock (well below 0.1 µs) after the read that brings it back. It is low while the link is down or in reset.

When link_fc_p goes low, the beamformer may finish the line it is sending and start at most one more. It resumes when link_fc_p is high again. The receiver decides at the start column of each line whether it has room for the whole line (at most 942 words held). A line that starts without that room is dropped, counted in 0x0120 and 0x0124, and shows as a tag gap, which aborts the set in progress. At the rates of "Rates and budgets" link_fc_p stays high, so flow control is a safety net and not part of the normal rate.

Host access
-----------

The host reaches the engine through the USB FIFO bridge in 32-bit synchronous FIFO mode, with the handshake and the pin timing of "Host protocol" and "USB FIFO bridge" in the specification. Every request starts with a command word, whose bits 31:28 give the request.

============== ==================================== ==========================================
Request        Words from the host                  Words to the host
============== ==================================== ==========================================
register write 0x1000_0000 | addr[15:0], then data  none
register read  0x2000_0000 | addr[15:0]             data
DMA read       0x3000_0000 | n[23:0], then A        n words from SDRAM byte address A
============== ==================================== ==========================================

Bits 27:16 of a register command and bits 27:24 of a DMA command are ignored. A command word with any other code in bits 31:28 is discarded and counted in bits 31:16 of 0x0018, and the bridge takes the next word as a command word. The bridge sends at most one word every other usb_clk cycle.

The bridge executes requests one at a time, in the order of their command words. A register read returns its word before the next request is taken. A register write is complete on the register bus before the next request is taken, except a software reset of the core domain, whose write is acknowledged first.

While the core domain is in reset, a register request waits in the bridge and is executed after the reset ends. No host word is lost or repeated.

DMA reads
^^^^^^^^^

A DMA read of n words (1 to 2^24 − 1) from byte address A returns the n words from A upward, in address order, with byte 0 of each word in usb_data bits 7:0 and all four byte enables high. A must be a multiple of four, and addresses wrap at 64 MiB. The bridge ignores bits 1:0 and 31:26 of A. A request with n = 0 returns no words and is counted as refused.

The bridge sends at most one word every other usb_clk cycle, 200 MB/s, and it keeps up to eight reads of 64 words outstanding on its SDRAM port. You can therefore read 100 MB/s continuously while the SDRAM has the share for it (see "SDRAM budget") and while the USB FIFO bridge holds usb_txe_n low in at least half of the write slots. Your host must keep reads queued for that, because the USB FIFO bridge holds usb_txe_n high while its buffer is full (specification, "Host rate" under "USB FIFO bridge"). Port 5 shares the SDRAM with the drain and the converter in a round robin that gives it at least 100.3 MB/s outside PA frames. While a PA frame arrives its share falls to 40.5 MB/s, and the bridge then waits without losing a word. The bridge takes no other request until every word of a DMA read has been sent.

A DMA read that meets an SDRAM-domain reset still returns n words. The words that could not be read are sent as zero, and once a zero word has been sent in place of data, every later word of that read is zero. The DMA status register records the error. A DMA read that you request while the SDRAM domain is in reset returns n zero words in the same way. You should read 0x0010 after every DMA read whose data matter. The register read returns the status of the DMA read before it, because the bridge starts a register access only after the core domain holds the newest status.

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

The blocks are those of "Register map". Register addresses are byte addresses and must be multiples of four. Every register is 32 bits, and bits not listed read zero. The access types are used as follows.

====== ==================================================================================
Access Meaning
====== ==================================================================================
R      A write is ignored.
W      A read returns zero. Write 1 to a clear register. Other values are not specified.
RW     A read returns the value written, after the changes given for the register.
====== ==================================================================================

Unmapped addresses read 0xDEAD_BEEF and ignore writes. This includes 0x0700 to 0x1FFF, 0x6000 to 0xFFFF, the unlisted offsets of each block and the unlisted offsets of the configuration tables, with one exception: the unlisted offsets of the SDRAM block (0x0428 to 0x04FC) read zero. A block that does not answer in time is answered with 0xDEAD_BEEF (see "Register time-out").

Counters are 32 bits and wrap, unless marked otherwise. A counter is cleared by the board reset, by a write to its block's clear register where the table says so, and by a reset of the domain that holds it. The table of each block gives that domain. A register of the link, SDRAM or pixel domain is read from a copy in the core domain that is renewed continuously. A read of it can therefore be a little old, as given for each block.

Register time-out
^^^^^^^^^^^^^^^^^

A register block answers an access within a few core cycles. The one exception is a table access, which waits while a commit check or a strip fetch of the same configuration reads the tables, or, for a commit write, while a check of either configuration runs. The longest such wait is given in "Commit checks" in the specification, and it is shorter than the time-out, so the time-out is not reached in normal operation. It guards the bus against a block that answers too late.

The register decode gives each access 1,024 core cycles (11.4 µs), counted from the cycle in which it takes the access. When they run out, you get 0xDEAD_BEEF and bits 15:0 of 0x0018 count the access. A block that was given the access still carries it out, and it owes its answer until it has done so. The decode discards that late answer and gives the block no new access until it has come, so an answer that you read always belongs to your own access. An access to a block that owes an answer waits for that answer, and the wait counts against its own 1,024 cycles. Accesses to the other blocks are not delayed. The outcome for each case is given below.

=============================================================== ============== ========== =================================================================
Access                                                          Answer         0x0018     Effect
=============================================================== ============== ========== =================================================================
answered within 1,024 cycles                                    the block's    unchanged  none beyond the access itself
given to its block and not answered within 1,024 cycles         0xDEAD_BEEF    counted    the block carries it out later, so a write lands and a read is discarded
to a block that owes an answer, which comes in time             the block's    unchanged  the access waits for the late answer and is then given to the block, so it acts after the access that timed out
to a block that owes an answer, which does not come in time     0xDEAD_BEEF    counted    the access is never given to the block, so a write is lost
=============================================================== ============== ========== =================================================================

Bit 6 of 0x0004 is high while any block owes an answer. To find out whether a write that timed out has landed, poll 0x0004 until bit 6 reads 0 and then read the word back. A write that timed out while its block owed no earlier answer has always landed by then. A core-domain reset clears bit 6 and 0x0018 with the decode, and the blocks abandon the access they were given. Note that a table word can hold 0xDEAD_BEEF, so only 0x0018 tells a time-out apart from that value.

Global registers
^^^^^^^^^^^^^^^^

All registers are in the core domain except where the table says otherwise.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0000   R      identity 0x5354_5231
0x0004   R      status: bit 0 link up, bit 1 core PLL locked, bit 2 SDRAM PLL locked, bit 3 pixel PLL locked, bit 4 bank clear done, bit 5 USB PLL locked, bit 6 a block owes the answer to an access that timed out (see "Register time-out")
0x0008   W      software reset: bit 0 link, bit 1 core, bit 2 SDRAM, bit 3 pixel (see "Clock domains and resets")
0x000C   RW     LED override value (bits 3:0), override enable (bit 8). Reset value 0.
0x0010   R      DMA status: bits 15:0 DMA reads ended, bits 23:16 DMA reads that ended in error (saturating at 255), bit 31 the last DMA read ended in error. usb domain.
0x0014   R      DMA requests refused (n = 0). usb domain.
0x0018   R      bits 15:0 register accesses that timed out (see "Register time-out", core domain), bits 31:16 command words with an unknown request code (usb domain). Both fields wrap at 65,536.
======== ====== ========================================================================

Bit 4 of 0x0004 is low from a core-domain reset until the banks have been cleared after it.

Bits 15:0 of 0x0010 count every DMA read that has sent its last word, also one that ended in error, and wrap at 65,536. A refused request is counted in 0x0014 only. Bit 31 is updated when each DMA read ends, so a read without error clears it. 0x0010 and 0x0014 are cleared only by a usb-domain reset and keep their values through a core-domain reset.

Without the override, led[0] toggles every 2^25 core cycles (0.37 s), led[1] shows link up, led[2] shows that the core, SDRAM and pixel PLLs are all locked, and led[3] is high for 4,500,000 core cycles (50 ms) after each register access. With bit 8 of 0x000C set, the LEDs show bits 3:0 of 0x000C.

Link receiver
^^^^^^^^^^^^^

The counters are in the link domain except 0x0128, which is in the core domain and survives a link-domain reset. The registers of the link domain, including 0x0100 to 0x0108, are read from one copy that is renewed every few cycles, so a read is well below 0.1 µs old. A write to 0x010C clears 0x0128 at once and the link-domain counters and 0x012C a few cycles later.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0100   R      status: bit 0 link up, bit 1 link clock present, bits 15:8 lanes trained, bits 23:16 lanes word-aligned (bit 16 + j for lane j)
0x0104   R      DELAYF tap of lanes 0 to 3, seven bits each at bits 6:0, 14:8, 22:16 and 30:24
0x0108   R      DELAYF tap of lanes 4 to 7, same layout
0x010C   W      bit 0: clear the counters of this block
0x0110   R      lines committed to the line FIFO
0x0114   R      lines with a CRC error
0x0118   R      lines with a code or disparity error
0x011C   R      lane alignment losses, one for each lane that loses alignment and one for each line lost to lane skew
0x0120   R      lines dropped for any cause
0x0124   R      lines dropped because the line FIFO was full
0x0128   R      link clock losses seen by the link monitor
0x012C   R      highest line FIFO fill in words since the last clear, bits 10:0 (0 to 1,024)
======== ====== ========================================================================

The lanes are trained together, so bits 15:8 of 0x0100 all read the same value. The taps in 0x0104 and 0x0108 move during training and hold still once it has ended. A line that is dropped is counted in 0x0120 and also in 0x0114, 0x0118 or 0x0124 when one of those is its cause. The other causes are a line cut by a start column or by idles, a control character inside the line, an end column out of place, a loss of lane alignment and lane skew beyond the deskew range. A start column inside a line also opens a new line, which its early end column drops, so 0x0120 counts two lines. A line lost to lane skew counts once in 0x011C, once in 0x0120 and once in the dropped-line count of the next committed line.

Set sequencer
^^^^^^^^^^^^^

All registers are in the core domain. A write to 0x022C clears 0x0208 to 0x0210 and 0x0218 to 0x0228, but not 0x0214.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0200   R      status: bit 0 set in progress, bit 1 waiting for a line with k = 0, bit 2 bank clear running, bit 3 a lane request is held, bit 4 configuration of the current set, bits 11:8 N of the current set
0x0204   R      current set number (bits 15:0), k of the last accepted line (bits 31:16)
0x0208   R      sets started
0x020C   R      sets whose strips all completed
0x0210   R      sets aborted, counting both sets when an error of the older set aborts the younger one
0x0214   R      last abort: reason (bits 7:0), set number (bits 31:16). When an error of the older set aborts the younger set too, this names the older set. Reason 0 means no abort since the core-domain reset.
0x0218   R      B-mode lines discarded outside a set, and a line with k ≠ 0 that aborts the set in progress
0x021C   R      PA lines passed to the PA raw path
0x0220   R      core cycles in which at least one lane request was held (saturating)
0x0224   R      longest hold in core cycles since the last clear (saturating)
0x0228   R      tag gaps
0x022C   W      bit 0: clear the counters of this block
======== ====== ========================================================================

Bits 0 and 1 of 0x0200 are complements. Bit 1 is also set while the sequencer waits for the bank clear, and bits 4 and 11:8 keep the values of the last set between sets.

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

Configuration tables
^^^^^^^^^^^^^^^^^^^^

The tables of configuration 0 are at 0x2000 and those of configuration 1 at 0x4000. Their words are defined in "Configuration tables", "Added table words" and "Commit checks", and they are in the core domain. The tables and their status survive a core-domain reset and are cleared only by the board reset.

Offset 0x00C is the commit register of the configuration. A write with bit 0 set starts the commit check, and a write with bit 0 clear has no effect. A read returns bit 0 valid, bit 1 rejected, bit 2 check running and the reason code in bits 15:8. A write to any table word, or a commit, clears bits 0, 1 and 15:8 at once. The check ends within the time given in "Commit checks" in the specification and then sets either bit 0 or bit 1 with the reason. A commit in progress when the core domain is reset is abandoned, and the configuration then reads not valid.

While the check runs, every access to the same configuration waits until it ends, except a read of offset 0x00C. A commit write to the other configuration waits as well, because one check runs at a time, and it is answered when its own check starts. Other accesses to the other configuration are not delayed. Even the longest check ends before a waiting access meets the time-out, so you need not poll bit 2 before you access other words of that configuration or commit the other one. If an access should time out all the same, the next access to the sequencer waits for it as described in "Register time-out".

The reason code in bits 15:8 of 0x00C names the first check that failed, in the order of the table. Each check is defined under "Commit checks" in the specification.

====== ==============================================================================
Reason Rejected because
====== ==============================================================================
1      N is not 5 to 11
2      U is not 2 to 192
3      P is zero
4      a weight of angles 0 to N − 1 or a taper of rays 0 to U − 1 is above 256
5      an R[s] is above U − 1
6      the first or last ray of an angle, rotated, breaks the tilt limit
7      curve mode is set, in release 1.0 only
8      pa_first is above 64
9      curve mode only: segment 0 of a weight curve of angles 0 to N − 1 or of the gain curve does not start at row 0
10     curve mode only: the start rows of one of those curves do not increase from segment to segment
====== ==============================================================================

In curve mode the check also reads the start rows of every curve, and it still ends within the 1,024 core cycles given above.

Curve mode
""""""""""

Bit 16 of offset 0x000 puts the configuration in curve mode, in which the weight of each angle and the gain follow curves over the grid rows instead of the words at 0x044 + 8·a and 0x008. A curve has eight segments, each with a start row, a start value and a slope per row. The weight curve of angle a is at 0x200 + 128·a and the gain curve at 0x780, with segment j at + 16·j and its start row, start value and slope at + 0, + 4 and + 8. Their formats are in "Added table words" and the way they are stepped, rounded and clamped in "Curve stepping", both in the specification. A read returns the field of each word, with the slope sign-extended from its top bit. A configuration without curve mode never uses its curve words, which you can still write and read back, and it computes every set exactly as release 1.0 does.

You should give a curve that needs fewer than eight segments start rows above 319 for the rest, in increasing order, because segment 0 must start at row 0 and every start row must be above the one before (reasons 9 and 10). A segment that starts beyond row 319 is never used. The commit does not check the values of a curve, because w(z) is clamped to 0 to 256 and G(z) to 0 to 65,535 on every row, and no curve that the words can hold overflows its accumulator.

A table write acts on a set in curve mode as on any other set. It aborts the set in progress that names the configuration (reason 6 of 0x0214), unless the set's last strip has already fetched its rays and its weight curve. From then on the set reads no more table words, because it took its gain curve at its first line, and a later write changes nothing of it, even while its strips still wait in the lanes. While the sequencer reads a curve of a configuration, which takes 26 core cycles for each strip of a set in curve mode and once more at the set's first line, a write to that configuration waits until the read has ended.

Drain and publish
^^^^^^^^^^^^^^^^^

All registers are in the core domain. A core-domain reset clears them, and 0x0300 then reads 511 until the next publish. A write to 0x031C clears 0x030C, 0x0310 and 0x0318.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0300   R      published cine slot (bits 8:0), 511 if none
0x0304   R      set number of that slot (bits 15:0)
0x0308   R      publish sequence number of that slot, header word 3
0x030C   R      abort count: sets that were not published, because they were aborted or their slot was marked bad
0x0310   R      cine slots marked bad after an SDRAM-domain reset
0x0314   R      open slot (bits 8:0), bit 15 draining, stripes finished in the open set (bits 27:16, bit 16 + s for stripe s)
0x0318   R      12-column blocks cleared after aborts
0x031C   W      bit 0: clear the counters 0x030C, 0x0310 and 0x0318
======== ====== ========================================================================

Publish sequence numbers count from 1 after the board reset. After a core-domain reset the drain continues with the number after the one that video holds, so 0x0308 reads 0 until the next publish and then continues from there.

SDRAM controller
^^^^^^^^^^^^^^^^

The counters are in the SDRAM domain except 0x0408, which is in the core domain. The registers of the SDRAM domain are read from one copy that is renewed every few cycles, so a read is well below 0.1 µs old. A write to 0x040C clears every counter of the block.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0400   R      status: bit 0 initialization done, bit 1 read capture calibration failed, bits 7:4 calibrated read latency in sdram_clk cycles, bits 13:8 port held in reset (bit 8 + p for port p)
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

An SDRAM-domain reset clears bits 0 and 1 of 0x0400, and bit 0 rises again when initialization has ended. A command is one read or write burst of up to 64 words as the port sends it, counted once even when the controller splits it at a row. The clear of 0x0404 and 0x0410 to 0x0424 takes effect on the copy, so an event in the last fraction of a microsecond before the clear can be counted or lost. The values of these counters after an SDRAM-domain reset that follows a clear are not specified, so write 0x040C after such a reset before you use them.

0x0408 counts the SDRAM-domain resets that assert while the core domain is out of reset, whether they come from 0x0008 or from a loss of lock of the SDRAM PLL. A reset of the core, pixel or usb domain is never counted, although it also holds the SDRAM ports of its domain. 0x0408 reads 0 after the board reset and after a core-domain reset, because both clear it and an SDRAM-domain reset that is already asserted when the core domain leaves reset is not counted.

Video
^^^^^

The control, offset and background registers are held in the core domain and take effect at the next vertical sync, so a frame never changes halfway. A read returns the value written, also before it has taken effect. A core-domain reset returns them to their reset values, which take effect at the next vertical sync. After a pixel-domain reset, video uses the reset values until the first vertical sync and the written values from then on. A colour table write takes effect at once.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0500   RW     control: bit 0 image enable (0 shows the background over the whole active area), bit 1 overlay enable. Reset value 0x1.
0x0504   RW     image offset: x0 (bits 9:0), y0 (bits 22:16). An x0 above 512 is stored as 512 and a y0 above 80 as 80. Reset value x0 = 256, y0 = 40.
0x0508   RW     background colour: R (bits 23:16), G (bits 15:8), B (bits 7:0). Reset value 0.
0x0510   RW     colour table index (bits 7:0). Reset value 0.
0x0514   RW     colour table entry at the index: A (bits 31:24), R (bits 23:16), G (bits 15:8), B (bits 7:0). A write increments the index by one. A read does not.
0x0518   R      shown cine slot (bits 8:0, 511 if none), shown overlay buffer (bits 17:16, 3 if none)
0x051C   R      video frames sent, counted at the first line of every vertical sync (pixel domain)
======== ====== ========================================================================

The colour table is in the pixel domain and is not initialized by any reset. You should load it before you set the overlay enable bit. The index wraps from 255 to 0, so 256 writes to 0x0514 load the whole table. 0x0518 and 0x051C return a copy that the pixel domain sends again every few pixel clocks, so a read may be up to a microsecond old. After a core-domain reset they read 511, 3 and 0 until the first copy arrives.

PA path
^^^^^^^

All registers are in the core domain. A core-domain reset clears them, and the raw ring then restarts at slot 0. A write to 0x061C clears 0x060C and 0x0618.

======== ====== ========================================================================
Address  Access Content
======== ====== ========================================================================
0x0600   R      published raw slot (bits 6:0), 127 if none
0x0604   R      PA frame number of that slot (bits 15:0)
0x0608   R      raw publish count, equal to the publish sequence number of that slot
0x060C   R      raw slots marked bad
0x0610   R      published overlay buffer (bits 1:0), 3 if none
0x0614   R      publish sequence number of that overlay buffer
0x0618   R      conversions cancelled, or skipped for a newer frame (see below)
0x061C   W      bit 0: clear the counters 0x060C and 0x0618
======== ====== ========================================================================

0x0618 counts every good raw frame that is published but never converted: a frame that a newer one replaces before its conversion starts, and a frame that the converter refuses under the rules of "PA raw path and overlay converter" (configuration not valid or written while the rays are copied, fewer than two PA rays, a PA ray beyond the tilt limit). A raw frame marked bad is counted in 0x060C only. A conversion that an SDRAM-domain reset interrupts is restarted and not counted. After a core-domain reset the overlay sequence continues after the one that video holds, so 0x0614 reads 0 until the next overlay publish.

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

This is the CEA-861 timing of 720p60. vid_hsync and vid_vsync are high during their sync intervals, and vid_vsync changes together with the leading edge of vid_hsync. Because a line here starts at its first active pixel, vid_hsync is high at pixels 1,390 to 1,429 of every line, and vid_vsync rises at pixel 1,390 of line 724 and falls at pixel 1,390 of line 729. Vertical sync therefore spans five lines, the first of which is line 725. vid_de is high on active pixels only, and vid_rgb is zero while vid_de is low. vid_rgb carries red in bits 23:16, green in bits 15:8 and blue in bits 7:0. vid_rgb changes on the falling edge of vid_clk, and the transmitter captures it on the rising edge (see "Video output" under "External timing budgets").

Active pixel (X, Y) shows image pixel (X − x0, Y − y0) of the 768 × 640 image when that lies inside the image, and the background colour otherwise. The image pixel values follow "Video" under "Units". Video changes its cine slot and overlay buffer only at the first line of vertical sync, which is line 725. Until video has switched to a cine slot for the first time, the image area shows zero, or the overlay laid over zero. Video sends no command on port 0 before its first publish notice. A line whose source rows did not arrive in time shows the background colour over its image area.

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
   * - a host table read and a strip fetch of the same configuration
     - The read waits until the fetch has ended. A write does not wait for the rays, but in curve mode it waits until the curve has been read (26 core cycles at most), and it then acts as in the row for a table write and a set.
   * - a host table access and a commit check of the same configuration
     - The access waits until the check has ended, except a read of offset 0x00C. A write then clears the valid status that the check has just set.
   * - a host DMA read and a slot that the ring reuses
     - The read may return a mix of two frames. You detect it with the header check under "Reading a published frame".
   * - host reads of 0x0300 to 0x0308, or of 0x0600 to 0x0608, and a publish
     - Each read returns one value, but two reads can straddle a publish. Match the slot's header words 1 and 3 against them to be sure that they belong together.
   * - two SDRAM ports
     - The controller serves refresh, then port 0, then port 1, and ports 2 to 5 in a deficit round robin. The order of one port's commands is kept, and the order between ports is free.
   * - a table write and a set that uses the configuration
     - The configuration loses its valid status at once. The set in progress is aborted, unless its last strip has already fetched its rays, and in curve mode its weight curve. That set, and every set whose lines are complete, keeps its own R[s], G and P, and in curve mode its gain curve and the weight curve of every strip, and is computed with the tables it started with.
   * - a lane geometry error or a request into a released stripe and a set whose lines are complete
     - The set is aborted if it has not released its last stripe. If it is the older of two sets, the younger set is aborted as well, because the lane flush discards both.
   * - a commit and a set start that names the configuration
     - The configuration is not valid until the commit has passed, so a set that starts earlier is discarded. The configuration is judged when the sequencer takes the set's k = 0 line, which can wait at the head of the line FIFO while the sequencer ends the abort of the set before it and its clear.
   * - link_fc_p falling and a line start
     - The line is received when the line FIFO holds at most 942 words at its start column, and is otherwise dropped and counted in 0x0120 and 0x0124. Because link_fc_p falls at 861 words, the line in progress and one more always fit.
   * - a colour table write and the video read of that entry
     - A read in the same cycle returns either value. Every later read returns the new value.
   * - a write of the video control, offset or background and the frame being sent
     - The new value takes effect at the next vertical sync. Of several writes before one vertical sync, the last is used. A write that reaches the core domain within a few pixel clocks of that vertical sync can take effect one frame later.
   * - a video row fetch and an SDRAM-domain reset
     - Video fetches nothing more in that frame. The rows that arrived are shown, the rest of the frame shows the background, and the next frame reads its slot again.
   * - a counter clear and an event that the counter counts, in the same cycle
     - The result is not specified. Read the counter back after the clear if you rely on zero.
   * - two host requests
     - They are executed one at a time in the order of their command words.
   * - a DMA read and an SDRAM-domain reset
     - The reads still outstanding are abandoned, every word not yet read is sent as zero, and 0x0010 records the error.
   * - a DMA read and a usb-domain reset
     - The read ends without further words. The next request is executed in full after the reset.
   * - a DMA read and a core-domain reset
     - The read is executed in full. A register request behind it waits until the reset has ended.
   * - a DMA read and a register request behind it
     - The register request waits until the last word of the read has been sent and the core domain holds the new DMA status.
   * - a register request and a core-domain reset
     - The request waits in the host bridge until the reset ends.
   * - a software reset write and a software reset still pending or asserted
     - The later write extends the earlier reset of the same domain, so the domain leaves reset 64 osc25_clk cycles after the later write and counts as one reset. Bits written together are asserted and released together.
   * - a core-domain or SDRAM-domain reset and the publish of a set whose lines are complete
     - From the set's last line until its publish, which can take up to about 1 ms, the set is either published or lost. Which one is not specified.
   * - resets of two domains at once
     - Each domain behaves as in the table of "Clock domains and resets", and the order in which the domains leave reset is free. The combined outcome for the set, the PA frame and the slots in progress is not specified beyond that.

Behaviour that is not specified
-------------------------------

A testbench must not check the points below, because the engine gives them no fixed outcome.

- The value of a register read at an address that is not a multiple of four, and the effect of a write of a value other than 1 to a clear register.
- The link-domain counters after a core-domain reset, which can clear them.
- The SDRAM-domain counters after an SDRAM-domain reset that follows a clear of 0x040C.
- The result of a counter clear in the cycle of a counted event.
- Whether a set, or a PA frame, whose lines are complete is published when a core-domain or SDRAM-domain reset falls before its publish.
- The combined outcome of resets of two domains at once.
- The overlay values where PA rays cross (see "PA raw path and overlay converter").
