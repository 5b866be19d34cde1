# Link receiver

The receiver takes the eight LVDS lanes and the forwarded 200 MHz clock of the beamformer link and hands good lines to the set sequencer through the line FIFO. The forwarded clock enters on a PCLK pin of bank 7 and drives the edge clock (link_eclk) through ECLKSYNCB. CLKDIVF divides it by two into link_clk (100 MHz). Each lane passes through a DELAYF and an IDDRX2F, which delivers four bits per link_clk cycle with Q0 the oldest.

After a link reset every lane is trained on the idle K28.5 stream. The delays of all lanes sweep together from tap 0 to tap 127. At every tap each lane compares each of 15 words with the word five cycles earlier, since the idle pattern repeats every 20 bits, and keeps eight bits of the pattern as a signature. A window is a run of taps that are stable and show the same signature, so an edge is found even when the sampling point crosses it without jitter. The move to the next tap is issued with the last measured word, and the next measurement starts 10 cycles after the move, so a tap takes 25 cycles, five whole pattern periods. After the last tap the delays walk back down together, one tap every two cycles, and each lane stops half its widest window below the end of that window. Training fails and starts again when a lane has no window of eight taps, or when the lanes do not align within 4,096 cycles of parking.

The sweep takes 3,191 cycles and the walk at most 255, so link_fc_p rises at most 34.9 µs after the link reset is released. The specification's "Link training time" gives the whole budget, also after a clock return.

Each lane then cuts its bit stream into 10-bit codes and aligns on the K28.5 comma. Four commas in place lock the lane. A comma out of place realigns it, and 255 codes without a comma in place unlock it. Both count as alignment losses. The link is up while all eight lanes are locked.

The lanes meet in 16-entry FIFOs. Between lines each FIFO discards idle codes and holds a K27.7 start code until every lane shows one, and the start column then leaves all FIFOs together. A lane may lag the others by up to 24 link_clk cycles, which is 9.6 symbol times. The bench ran lanes 4.15 symbol times apart. When a lane lags further, the deskew reports one skew error and drops the line. Each lane is then passed without a hold until it has shown a start or data code followed by an end or idle code, and only then holds its next start code. A lane that has finished holds that start for at most another 24 cycles while a late lane is still in the lost line, and the deskew then drops that line too. Columns leave at most every other cycle, which gives the decoders and the CRC two cycles per column. Four 8b/10b decoders handle the lower lanes in the first cycle and the upper lanes in the second. Each lane's running disparity restarts on its start code. The framer checks the 85 columns of "Link line format", writes the 82 words into the line FIFO and computes the CRC-32 over the 16 header bytes and 640 samples as they arrive. It commits the line at its end column only when no code error, control character or CRC mismatch was seen. Otherwise the line is rolled back.

## Ports

| Port | Dir | Bits | Domain | Function |
|---|---|---|---|---|
| link_clk_p | in | 1 | pin | forwarded clock, to a PCLK pin |
| link_data_p | in | 8 | pin | lanes, each used by its DELAYF alone |
| link_fc_p | out | 1 | link_clk | flow control, high while the link is up and the FIFO holds at most 860 words |
| link_clk | out | 1 | | 100 MHz, runs through every reset |
| link_rst | in | 1 | link_clk | link reset, asserted at once and released in link_clk |
| core_clk | in | 1 | | core clock |
| core_rst | in | 1 | core_clk | core reset, asserted at once and released in core_clk |
| link_reset_request | out | 1 | core_clk | asserted while link_clk is absent and for 256 core cycles after it returns |
| link_up | out | 1 | core_clk | all lanes locked, gated by the clock monitor |
| line_valid, line_ready, line_data, line_first, line_last | | | core_clk | as in "Line FIFO read side" |
| rb_valid, rb_write, rb_addr, rb_wdata, rb_ready, rb_rdata | | | core_clk | register bus, block 0x0100 |

The receiver answers an access one cycle after rb_valid when rb_addr[15:8] is 0x01, and never answers a held request twice. The registers are those of "Compounding engine interface", section "Link receiver". An offset that is not listed there reads 0xDEAD_BEEF. The link-domain counters and taps reach the core domain as one snapshot, which is refreshed every few core cycles, so a read returns values that are at most about ten core cycles old. A write of bit 0 at 0x010C clears the counters within the same time.

## Line FIFO

The FIFO holds 1,024 words of 66 bits (data, first, last), twelve lines, in four DP16KD of 1,024 x 18, which Yosys infers from link_line_ram. A line opens only when the FIFO has room for all 82 words, and a line that does not fit is dropped and counted. The committed write pointer jumps by a whole line, so the pointer published to the core domain follows it one word per cycle. Its Gray code therefore changes one bit at a time. The read side fetches into a two-entry queue and delivers a word every cycle. Note that line_ready reaches the RAM read enable through a few LUT levels, so you should drive it from a flop.

Both sides are held in reset while either domain is in reset. line_valid is then low until a new line is committed. A line that is open when a core reset starts is refused at its commit and counted as dropped. Header word 1 byte 1 carries the number of lines dropped since the last committed line, saturating at 255. The count restarts at a link reset.

## Clock monitor

A two-bit counter in link_clk runs outside every reset, and its upper bit is synchronized into core_clk. The link clock is taken as absent after 64 core cycles without a change of that bit. The counter is left out of the link reset because the reset that follows a clock loss would otherwise freeze it and hide the clock's return, and a software reset of the link would look like a loss. The request is held for 256 core cycles (2.8 µs) after the clock returns, so lines can be taken at most 38.1 µs after the clock is back. The top-level testbench (`make sim-ci`, seed 1) measured 36.0 and 38.0 µs in the cases link_return_50us and link_stop_midset.

## Clock crossings

| From | To | Signal | Method | Routed delay, worst |
|---|---|---|---|---|
| link_clk | core_clk | published write pointer | Gray code, two flops | 1.12 ns |
| core_clk | link_clk | read pointer | Gray code, two flops | 1.13 ns |
| link_clk | core_clk | lanes locked | two flops, gated by the monitor | 1.58 ns |
| link_clk | core_clk | heartbeat | two flops and an edge detector | 0.91 ns |
| core_clk | link_clk | snapshot request | toggle, two flops | 1.12 ns |
| link_clk | core_clk | snapshot acknowledge | toggle, two flops | 1.32 ns |
| link_clk | core_clk | counter snapshot, 262 bits | held stable for at least two core cycles before it is copied | 1.65 ns |
| core_clk | link_clk | counter clear | toggle, two flops and an edge detector | 1.13 ns |
| either | both | FIFO reset | asserted at once, released by two flops in each clock | 1.85 ns |

The delays come from the in-context run of seed 1 before the training change and were not read again from the later run.

## Timing and resources

You run the checks with `make link-lint` and `make link-timing`. The receiver is timed a third above its clocks, with link_clk at 133 MHz, link_eclk at 270 MHz and core_clk at 120 MHz. The input delays and DDR cells only pack next to a placed pad, so both runs use a wrapper in `timing/`. The in-context run (`link-timing-pads`) places the link pads on their balls of the pin plan and wraps the core-side ports in a scan chain, and it routes the clocks on global networks. The out-of-context run (`link-timing-ooc`) routes the clocks in fabric, which adds up to 2.1 ns of clock skew, so it fails on setup and hold for that reason alone.

| Run | link_clk | core_clk | LUT sites | Flops | EBR |
|---|---|---|---|---|---|
| in context, with wrapper | 146.4 MHz | 171.2 MHz | 4,485 | 2,683 | 2 |
| in context, twelve-line FIFO | 144.8 MHz | 150.0 MHz | 4,520 | 2,698 | 4 |
| out of context | 116.3 MHz, 50 hold failures | 177.4 MHz | 4,415 | | 2 |
| in context, deskew that gives up once | 145.9 MHz | 163.1 MHz | 4,562 | 2,714 | 4 |
| out of context, deskew that gives up once | 123.1 MHz, 79 hold failures | 182.7 MHz | 4,463 | 2,557 | 4 |

Both rows come from seed 1 with the 25-cycle training sweep, from `make link-timing` and `make link-timing-ooc`, with the earlier line FIFO of two EBRs. Before the training change the same runs gave 140.3 MHz and 161.0 MHz in context, and 117.8 MHz with 41 hold failures and 177.1 MHz out of context. With the FIFO of four EBRs, `make link-timing` (seed 1) gave the third row on the RTL of 5187901, with no hold failure printed. The out-of-context run was not repeated then.

The last two rows come from `make link-timing` and `make link-timing-ooc` at 6bb9313 (seed 1), with the deskew that gives up on a line only once. The same two runs at f53e953, the commit before, gave 144.8 MHz and 150.0 MHz in context with 4,520 LUT sites and 2,698 flops, and 113.6 MHz with 36 hold failures and 182.0 MHz out of context with 4,412 LUT sites and 2,541 flops.

link_eclk drives only the IDDRX2F and CLKDIVF cells, so nextpnr reports no fabric path for it. The capture window itself is not timed by nextpnr and rests on the training.

## Simulation

The primitive wrappers use the primitive under `SYNTHESIS` and a model otherwise. The DELAYF model adds 25 ps per tap over 128 taps, and the IDDRX2F model samples on both edges of the edge clock. The models set their own time unit, so you must give Verilator `--timescale 1ns/1ps` when other modules have none.
