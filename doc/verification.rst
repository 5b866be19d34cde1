Verification
============

Case files
----------

Each case under tests/cases is a JSON description. The reference model turns it into a stimulus file and an expected-results file in the build folder, which the top-level testbench reads.

Stimulus file (stim.txt), one command a line. Numbers are hexadecimal unless marked decimal. A line starting with # is a comment.

=========================================== ==========================================================
Command                                     Action
=========================================== ==========================================================
W addr data                                 register write through the host bridge
R addr data mask                            register read, checked under mask
L type cfg set k tag samples                one line: the link model adds start, CRC and end; samples is 1,280 hex digits, sample 0 first
X crc                                       the next line is sent with one CRC bit inverted
X code                                      the next line is sent with an invalid 10-bit symbol on lane 3 in its middle column
X disparity                                 the next line has D.0.0 at the wrong running disparity on lane 3 in column 42
X control                                   the next line has the control character K28.0 on lane 3 in column 42
X slip                                      lane 3 repeats one bit ahead of column 42 of the next line and stays one unit interval late
X slip_idle                                 three idle columns go ahead of the next line, and lane 3 repeats one bit ahead of each of the first two
X skew                                      lane 3 sends 16 extra commas ahead of the next line's start column and leaves out 16 idle symbols after the line
X short                                     the next line has its end column in place of column 42 and ends there
X cut                                       the next line stops after column 41, so the idles that follow cut it
X restart                                   the next line stops after column 41, and the line after it follows with no idle column
X no_end                                    the next line has an idle column in place of its end column
X long n(dec)                               the next line has n zero columns between its CRC column and its end column
I columns(dec)                              idle columns of K28.5
T ns(dec)                                   wait, sending idle columns
S ns(dec)                                   stop the forwarded clock and data for that long, then resume with idle columns
D addr words count(dec) file                count DMA reads of words words from byte address addr, queued at once, each word compared with the reference file
Y                                           wait until every host request has been answered
Q domain ns(dec)                            force the reset of the sdram or usb domain in the reset controller for that long, and go on once the domain is in reset
Z domain                                    reset one domain (link, core, sdram, pixel or usb) while lines keep coming, with accesses in the first cycle after the reset (see "Resets of one domain")
V frames(dec)                               wait, sending idle columns, until that many video frames have ended (their line 719 has been sent)
B blocks(dec)                               the case fails unless one abort clear finds at least this many of the 32 blocks dirty
U one_in(dec) longest(dec)                  from here on, each stall spell of the USB bridge model starts with a chance of 1 in one_in per cycle and lasts 1 to longest cycles
G write(dec) retire(dec) last(dec)          the case fails unless the bank groups together take at least these many operands from WR, RT and LT
K                                           the case fails unless one abort clear writes a block while the drain of an earlier set is still owed and has read the banks since the abort
A cycles(dec)                               from here on, the testbench holds every commit check for that many core cycles (see "Register bus time-out")
J words(dec)                                the case fails if link_fc_p falls after its first rise, or if the line FIFO fill or 0x012C read at the end exceeds words
H word [word ...]                           send one to four raw words to the USB bridge with no answer expected, such as a command word with an unknown code
C window(dec) jitter(dec)                    before the link is up: each data edge of the link model lands window/2 ps before or after its place at random, and its uniform jitter is ±jitter ps
E ps(dec) ramp(dec) signs                   from the first rise of link_fc_p, the data edges of the lanes move by ps (may be negative) against the forwarded clock in a ramp of ramp µs, and signs gives ``+``, ``-`` or ``0`` for each of lanes 0 to 7
=========================================== ==========================================================

Expected-results file (expect.txt):

=========================================== ==========================================================
Entry                                       Meaning
=========================================== ==========================================================
F set file N U cfg                          the next cine publish carries this set number and this frame (file of 122,880 bytes, one hexadecimal byte a line), and its header carries N, U and the configuration
N set                                       this set number is never published
P frame status file                         the next raw PA header write for this PA frame has this status (good or bad); a good slot holds the file's 81,920 bytes
O frame file rule [restart]                 the overlay of this PA frame (file of 122,880 bytes) is published in order under rule ``must`` or ``may``, and ``restart`` asks for an SDRAM-domain reset inside its conversion
C count(dec)                                at least this many raw PA frames are published while a conversion runs
B port bytes(dec)                           SDRAM port 0 to 5 moves at least this many bytes during the case
H rate(dec)                                 every DMA command of the case is received at no less than this many MB/s
W port cycles(dec)                          SDRAM port 0 to 5 waits at most this many SDRAM cycles from ready to its first data word
=========================================== ==========================================================

A publish that the file does not expect, or an expected publish that does not arrive before the stimulus ends plus 2 ms, fails the case. A ``must`` overlay has its own limit, given under "Overlays".

A DMA reference file holds one word a line as eight hexadecimal digits, optionally followed by a mask. The words are the bytes of the expected frame or raw PA frame, byte 0 in bits 7:0, or the expected header words. The reference comes from the model and not from the SDRAM model, because the publish checker already compares the SDRAM with the model, and a reference that is independent of the engine's own writes also catches a DMA that reads a stale or wrong slot whose contents happen to agree with the SDRAM at that moment.

Video file (video.txt). Images are 768 × 640 bytes, one hexadecimal byte a line, row by row, after the upscale of "Video" in the specification.

=========================================== ==========================================================
Entry                                       Meaning
=========================================== ==========================================================
grey set file                               upscaled B-mode image of a published set that a vertical sync may pick
overlay frame file                          upscaled overlay of a good PA frame, in case the converter publishes it
shown set                                   the set must be on screen, with the image enabled, in at least one whole frame
shown_overlay frame                         the overlay of this PA frame must be on screen in at least one whole frame
frames n(dec)                               at least n whole frames must be checked
=========================================== ==========================================================

Case descriptions
-----------------

A case is a JSON object. You build it with ``PYTHONPATH=model python3 -m straiten_model.cases --case tests/cases/<name>.json --out build/cases/<name>``, or all of them with ``make cases`` (``make cases-ci`` for the cases whose suite is ``ci``). The folder then holds stim.txt, expect.txt, frames/ and pa/ with one file per distinct frame, and summary.json with the outcome and reason of every set and PA frame.

=================== ===========================================================================
Field               Meaning
=================== ===========================================================================
name, suite, note   case name, ``ci``, ``full`` or ``icarus``, and what the case shows
seed                seed of the speckle, the noise floor and the PA frames
configurations      named geometries (below)
preload             configuration slot (``"0"``, ``"1"``) to geometry name, loaded before the first line
scene               ``{"kind": "points", "targets": [[x, z], ...], "drift": [dx, dz]}`` or ``{"kind": "speckle"}``
steps               the timeline (below)
tag_start           first tag (default 0)
first_set           number of the first set (default 1)
set_period_us       least time from one complete set's first line to the next set's first line
pa_scene            ``{"noise": n, "absorbers": [{"x", "z", "radius", "level"}, ...]}`` for the PA frames (Rayleigh noise of scale n, default 6, and bright discs)
converter           true to expect an overlay for every good PA frame (``O`` entries), whose headers are otherwise only logged
traffic             true to add the memory traffic floors and wait bounds (``B``, ``H`` and ``W`` entries)
wait_bounds         port (``"0"`` to ``"5"``) to wait bound in SDRAM cycles, instead of the bound of "SDRAM budget"
dirty_blocks        least number of dirty blocks that one abort must leave (command ``B``)
usb_stalls          ``{"start_one_in": n, "longest": L}``, the stall spells of the USB bridge model (command ``U``, n from 1 to 65,536, L from 1 to 4,096), instead of its own n = 16 and L = 32
forwarding          ``{"WR": n, "RT": n, "LT": n}``, the least operands that the bank groups must take from each stage (command ``G``, see "Bank group forwarding")
clear_during_drain  true to require an abort clear beside the drain of an earlier set (command ``K``, see "Flow control and aborts"), in a case that cuts a set or sends a line error
link_eye            ``{"capture_window_ps": w, "data_jitter_ps": j}``, a capture window of w ps (0 to 1,500) and data jitter of ±j ps (0 to 500) in the link model (command ``C``), instead of no window and ±75 ps
link_drift          ``{"ps": d, "ramp_us": r, "lanes": "+-+-+-+-"}``, edge drift of d ps (−5,000 to 5,000) after training, ramped over r µs, with a sign for each lane from lane 0 (command ``E``)
flow_control        ``{"fifo_words": n}``, link_fc_p must stay high from its first rise and the line FIFO must hold at most n words (command ``J``, see "Flow control and aborts")
=================== ===========================================================================

A geometry has ``geometry`` (``linear`` or ``convex``), ``lines`` (U, default 192, a centred window of the 192-line probe), ``angles`` and ``span`` (N angles evenly spread over ±span degrees) or an explicit ``steering`` list, and optionally ``first_line``, ``pitch`` (linear, 2 px), ``radius`` (convex, 300 px), ``apex_x`` (convex, 192), ``sector`` (convex half-angle, default 26.5 degrees less the largest steering), ``weights``, ``pa_first`` (default (U − 128)/2, at least 0), ``beyond_limit`` (load it even though it breaks the tilt limit, to test the rejection), ``release`` (stripe to R[s], written instead of the computed value, for example ``{"7": 0}``) ``table_override`` (``angles``, ``lines`` or ``pitch`` written in place of the computed word, and ``weight`` or ``taper`` as index to value, for example ``{"taper": {"15": 257}}``). and ``ray_lean`` (inner ray to its lean in degrees before steering, written in place of the computed direction, for example ``{"8": 30.0}``). The generator refuses a ``table_override`` that leaves the configuration valid, because it exists for the commit check's rejections. A ``ray_lean`` must put a rotated inner ray beyond the tilt limit and leave the first and last rays within it, so the configuration is valid and the first strip that takes the ray fails its setup. The generator then expects every set in that configuration to be aborted with reason 3 at the line that closes that strip. A configuration with ``late_release_error`` must have a ``release`` below the computed R[s] and strips so wide that their requests into an early-released stripe come only after the next set has started (see the rules below). The defaults give the reference geometries of the specification: linear rays at ox = 2u + 0.5, convex rays on an arc of radius 300 about (192, −300) with a sector half-angle of 20 degrees at ±6.5 degrees of steering. PA line l follows probe element first_line + pa_first + l, unsteered, also beyond the U rays of a short frame.

============================================== ===========================================================
Step                                           Stimulus
============================================== ===========================================================
``{"set": c}``, ``{"set": c, "until": k}``     a new set in slot c, lines 0 to k − 1 (negative k counts from the end)
``{"resume": "set"}`` or ``"pa"``              the rest of the last set or PA frame, or up to ``until``
``{"pa": true}``                               a new PA frame of 128 lines
``{"error": kind}``                            the next line is sent with a link fault (kind ``crc``, ``code``, ``disparity``, ``control``, ``slip``, ``slip_idle``, ``skew``, ``short``, ``cut``, ``restart`` or ``no_end``, command X), is left out with its tag counted (``missing``), or has type byte 0x03 (``type``)
``{"error": "long", "columns": n}``            the next line has n (1 to 400) sample columns too many (command X long)
``{"check_link": true}``                       idle 5 µs, then read the link counters 0x0110 to 0x0124, each expected exactly as the model counts them
``{"check_abort": "last"}``                    read 0x0214 for the number and reason of the model's last aborted set
``{"stop_us": t}``                             stop the forwarded clock, then wait 20 µs
``{"reset": d}``                               software reset of domain d (link, core, sdram, pixel), then wait 20 µs
``{"reset": d, "access": "first-cycle"}``      reset of domain d (link, core, sdram, pixel, usb) in mid-traffic, with no wait, as the command Z
``{"wait_us": t}``                             idle on the link
``{"load": {"slot": c, "configuration": n}}``  load and commit, wait 20 µs, read the status back
``{"commit": c}``                              write 1 to the commit register of configuration c with no table write and no wait
``{"check_sets": ["started", "aborted"]}``     read 0x0208 and 0x0210 for the sets started and the started sets aborted since the last core reset, after any late release error has surely come
``{"check_abort": "release"}``                 wait until the model's last aborted set, which a request into a released stripe must have aborted, is surely aborted, then read 0x0214 for its number and reason 4
``{"repeat": n, "steps": [...]}``              repeat the inner steps
``{"dma": "cine" | "raw", "number": n}``       wait until set or PA frame n is surely published, read its slot's header, data and header again, wait for the answers and read the DMA status
``{"dma_stream": {...}}``                      queue ``reads`` reads of the data of the slot of ``kind`` (cine or raw) ``number`` without waiting, with ``min_mb_s`` as the ``H`` floor
``{"dma_wait": true}``                         wait for every queued DMA read, then read the DMA status
``{"force_reset": d, "after_us": t}``          after t µs, force the reset of domain d (sdram or usb) for 64 cycles of the 25 MHz clock
``{"video_overlay": true}``                    load the colour table of the model and set the image and overlay enable bits
``{"check_drops": true}``                      read the two dropped-line counters of the link receiver, expecting zero
``{"write": a, "data": d}``                    register write, with numbers or hexadecimal strings such as ``"0x061c"``
``{"read": a, "expect": v, "mask": m}``        register read checked under the mask (default 0xFFFF_FFFF)
``{"read_table": {"slot": c, ...}}``           read the table words at ``offsets`` of a loaded configuration, each expected as the load wrote it
``{"host_words": [w, ...]}``                   send one to four raw words to the USB bridge (command H)
``{"commit_hold_cycles": n}``                  from here on, the testbench holds every commit check for n core cycles (command A, see "Register bus time-out")
``{"video": {...}}``                           write and read back ``control``, ``offset`` ([x0, y0]) and ``background`` (a number or a hexadecimal string)
``{"color_table": "hot"}``                     write the 256 entries of the hot colour table from index 0, then read back the index and entry 0
``{"video_frames": n}``                        wait until n video frames have ended (command V), with the link idle
``{"video_frames": n, "link": "stopped"}``     idle 50 µs, stop the forwarded clock until just after the n-th frame has ended, then idle 150 µs so that the receiver trains again
``..., "lead_us": t``                          with ``"link": "stopped"``, end t µs before the n-th frame ends instead, so that a register write that follows takes effect at the next vertical sync
============================================== ===========================================================

Lines follow each other at 2,000 steered frames a second: 85 columns of line and then 19 or 20 idle columns, five 19s and one 20, so that six lines take exactly 625 columns. Tags count every line that is sent, including lines sent with an error. Set numbers and PA frame numbers start at 1 and increase by one for every set or frame that is started. Every configuration load is followed by a status read of its offset 0x00C, expecting 0x001 under mask 0x007 when valid and the reason code in bits 15:8 with bit 1 set under mask 0xFF07 when rejected. After a core reset, the stimulus reads the global status for bank clear done and the status of every loaded configuration, which must still be valid.

The expected results follow these rules. A set is published only if all its N·U lines arrive in order with no tag gap, no link loss and no reset of the core or SDRAM domain between its first line and its publish, and its configuration is valid. A line with k = 0 always starts a new set, and aborts a set still in progress. A PA line never changes the state of the set, but a lost line of either type aborts both the set and the PA frame in progress, and a B-mode line inside a PA frame makes the frame bad. A PA frame is good if its 128 lines arrive in order with no tag gap, link loss or SDRAM reset until its last line is stored. A PA frame whose line 0 never arrives, or that a core reset cuts (its header stays open), gets no entry. The generator refuses a case in which a core or SDRAM reset falls between the earliest possible publish of a set (its last line plus 2,560 core cycles for every stripe that only the last strips release) and 1 ms after its last line, because that outcome is not fixed. It also refuses a configuration that breaks rule 2 of the full-rate rules unless its sets start at least 1 ms apart, and it raises on a configuration that breaks rule 1 or the tilt limit unless the case marks it beyond_limit.

A load of a configuration aborts the set in progress that names it. A set whose last line was sent before the load keeps the tables it started with, which assumes that the line FIFO holds no backlog when the load arrives.

A ``commit`` step aborts the set in progress that names the configuration with reason 6, and the check then runs for 10 + 44·N + U core cycles from the write (specification, "Commit checks"). A set whose line 0 ends during the check is discarded and never started, and the generator refuses a line 0 that ends within 1 µs of the end of the check.

The generator cannot bound when the requests of a wide strip reach an early-released stripe, because such a strip takes longer than the 15.3 µs of a strip at the full line rate. For a configuration with ``late_release_error`` it therefore takes every complete set as aborted with reason 4, and the set that follows in the next line slot as aborted with it, which is the rule for a younger set in "Where requests meet" of the interface document. It refuses a younger set that starts later, and any set that starts before every strip of the older set could have run on one lane at 0.556 requests a cycle. Such a configuration is exempt from the refusal under rule 2, because no set waits for the drain of an aborted set.

With a ``release`` entry below the computed R[s], a strip with u > R[s] can send requests into stripe s after its release. The set is then never published if such a strip's line starts after the drain must have taken the stripe's release, that is, later than the stripe's release plus 110 µs for every stripe before s (and after the previous set's publish window). The stripe's release is taken as the end of the line that completes the strips up to R[s], plus 15.3 µs, or the end of the set's first line plus 15.3 µs when R[s] is 0. The set is unaffected if the strip is complete before the drain can take the stripe, at 2,560 core cycles per stripe after the earliest release, which is the set's first line when R[s] is 0. The generator refuses any other timing, because the outcome then depends on how far the drain has got. It also refuses a set that starts within 15.3 µs of the end of the line whose strip causes such an abort, because that set is aborted with the older one only if it has started before the error arrives. release_error_last_strip and release_error_stripe_draining use this rule, the first with requests after the drain has passed the stripe and the second with requests while the drain still reads it.

With ``dirty_blocks``, the generator counts for every cut set the blocks written by its strips that were complete 15.3 µs before its last line ended, and it refuses the case if no cut set reaches the number. This count is a lower bound taken from the model. The testbench's count of the banks' own record decides the case.

A first-cycle reset of the link domain loses the set and PA frame in progress, as a link loss does, and one of the core or SDRAM domain counts as a software reset of that domain. The generator refuses a set that starts less than 50 µs after a first-cycle link reset or less than 20 µs after a first-cycle core reset, because training or the bank clear can still drop its first line. A reset of the pixel or usb domain changes no expected result.

Overlays
^^^^^^^^

A case with ``converter`` expects an overlay for every PA frame that is stored good and names a valid configuration, in frame order, equal to ``overlay_frame`` of the model in every byte. The rules below settle what the specification leaves to the converter's speed.

A conversion must take at most 5 ms, which is half the PA frame period at 100 frames a second. A converter that is busy when a frame is published finishes the current conversion and then converts the newest frame, so an overlay is due within 10 ms of its raw publish. The testbench adds 5 ms for each SDRAM-domain reset after the raw publish, because the conversion restarts.

A core-domain reset that falls after the raw publish of an idle converter's frame (100 µs after its last line) and before the shortest conversion has ended (409.6 µs) cuts the conversion, and that frame's overlay is never expected. A reset after 5.1 ms leaves the overlay published, and the generator refuses a reset in between. The first good frame after a core-domain reset finds the converter idle.

The model marks a frame ``must`` when it is the last good frame, when no good frame is published within 5 ms after it, or when no good frame is published within 10 ms before it, since the converter is then surely idle. Every other frame is ``may``, because a newer frame can replace it while it waits.

A conversion reads and writes 51,200 words, which takes at least 409.6 µs at one word a cycle. A reset that comes more than 100 µs (the longest raw publish) and less than 409.6 µs after the frame's last line therefore falls inside the conversion, and the model marks the entry ``restart``. By the same bound, a good frame that follows the previous good frame by less than 359.6 µs (409.6 µs less 50 µs for the spread of raw publish times) is surely published while some conversion runs, since a converter that was idle starts on the earlier frame. The model counts such frames in the ``C`` entry, so a case meant to publish frames during a conversion cannot pass without doing so.

In every case the testbench fails the first write into the data or the header of the overlay buffer that holds the newest good overlay, because the converter skips the buffer that it published last (specification, "PA raw path and overlay converter"). A software reset of the core domain ends the conversion that the testbench follows, so the next open header starts a new one, and that header must name a frame whose raw publish came after the reset.

DMA reads
^^^^^^^^^

A DMA step reads a slot only after the case's publish limit for its frame has passed. The model places a set in cine slot k, where k is the number of sets published before it, and a PA frame in raw slot j, where j is the number of PA frames started before it, both modulo the ring length. It refuses a DMA step after a core-domain reset, because the rings then restart at positions that depend on the video domain. The status register 0x0010 is expected to count every read since the last usb-domain reset. After a read that met an SDRAM-domain reset, bit 31 and the error count are checked but not the count of completed reads, because the specification does not say whether such a read is counted as completed. Header word 2 of a raw PA header is checked in its configuration bit only, because the specification gives no N and U for a PA frame.

A read that meets an SDRAM-domain reset must return all its words. Each word must equal the reference or be zero, and once a zero word has stood in for a nonzero reference word, every later word of the read must be zero. A usb-domain reset ends the reads that the bridge has taken. A word taken at the first usb_clk edge after the reset asserts was launched before it and is dropped with a note, and any later word before the next request fails the case, as does a word with a byte enable low.

Memory traffic
^^^^^^^^^^^^^^

A case with ``traffic`` gets a floor for each SDRAM port: the good PA frames for the raw port, the published sets for the drain, the ``must`` overlays for both converter ports, the queued DMA words for the host port, and for video 80% of 60 frames a second of 640 rows of 384 bytes from one frame after the first publish to the end of the stimulus. The testbench also requires that no line is sent while link_fc_p is low. It fails the case when a port waits longer than its bound from the cycle its head command is ready to its first data word. The bounds are the PA frame column of the port waits in "SDRAM budget", written as ``W`` entries, and a case can give its own under ``wait_bounds``. full_rate_traffic and pa_host_traffic set ``usb_stalls`` to 48 and 31, the assumed availability of the USB FIFO bridge (specification, "Host rate" under "USB FIFO bridge"), so their ``H`` floor of 100 MB/s is judged under it. Every case prints each port's command count, bytes, worst waits from command valid, from the head of the port's queue and from ready to the first data word, and the controller's efficiency in data cycles over all cycles, once from the mode register load and once from the first line to the end of the stimulus.

The cases with ``traffic`` are all in the full suite, and each must pass every check: every publish equal to the model, every set in memory within 1 ms of its last line, every port within its wait bound and above its floor, no line dropped or sent while link_fc_p is low, and the host at 100 MB/s or more.

======================= ====== ==========================================================================================
Case                    Suite  Checked
======================= ====== ==========================================================================================
full_rate_traffic       full   twelve sets at the full line rate with N = 5, three PA frames at 100 a second with their conversions, video with the overlay, and one host DMA request of 16 slot lengths, all at their peaks together
pa_host_traffic         full   nine sets at the full line rate with two PA frames inside sets 10.1 ms apart, both conversions, video with the overlay, and one host DMA request of 12 slot lengths
worst_memory_contention full   the worst drain of "Frame in memory within 1 ms" in the specification: all 122,880 bytes of a set still undrained at its last strip, a PA frame on the next line and its conversion, video with the overlay, and one host DMA request of 23 slot lengths running from before the first contended drain to after the last
======================= ====== ==========================================================================================

worst_memory_contention loads the left half of the linear probe, U = 97 rays from element 0 at a pitch of 2.25 pixels (ox = 2.25·u − 23.375), with its five angles spread to the tilt limit. The last strip lies between the rays at x = 190.375 and 192.625. On the angle steered to −26.565 degrees it comes down to column 31 at row 319, and on the angle steered to +26.565 degrees it reaches column 352, so every stripe from 0 to 11 has a member pixel in a strip with u = 96. The model computes R[s] = 96 for all 12 stripes, and the drain can take no stripe before the set's last strip is complete. The configuration breaks rule 2 of "Rules for the full line rate", so a set that followed at once would be held until the drain had passed its stripes. Each set therefore starts at least 0.7 ms after the PA frame before it, and with no PA frame at least 1 ms after the set before it.

=== ======================================================================== ================================
Set Traffic beside its drain                                                 Derivation in the specification
=== ======================================================================== ================================
1   none, because the host request starts later and video reads nothing      none (drain uncontended)
2   a PA frame from the next line, then its conversion, and the host         978 µs
3   the conversion of the PA frame before it, and the host                   779 µs
4   as set 2, with video reading the set and the overlay                     978 µs
5   as set 3, with video reading the set and the overlay                     779 µs
=== ======================================================================== ================================

The PA frames start 13.9 ms apart, within the highest PA rate of the specification. The host request reads set 1, starts 1 ms after its last line, before set 2 begins, and lasts until after set 5 is in memory. Video reads no image row before the first vertical sync after a publish and the 40 lines of the image offset, at 17.6 ms in this case, which is why sets 4 and 5 come later than the PA rate needs.

The converter reads only the samples that its overlay pixels interpolate, so with U = 97 it reads 87 of the 128 PA lines. Lines 97 to 127 have no PA ray, and rays 0 to 9 lie left of the grid together with every strip between them. The floor of port 3 is therefore the number of distinct samples that the model's overlay interpolates, summed over the ``must`` overlays, and not a whole raw slot for each. For the reference geometries that is 81,920 bytes a frame, the same as before. The first run of the case (``make sim-full SIM_FULL_CASES=worst_memory_contention`` at ffd070e, with an earlier timeline), with the floor of whole raw slots, failed on that floor alone (111,360 bytes read against 163,840) and passed every other check.

At the publish of every set of a ``traffic`` case the testbench reports the drain's contention (testbench guide, "SDRAM port monitors"). The figures of the case are in the specification, "Frame in memory within 1 ms". In short, ``make sim-full SIM_FULL_CASES=worst_memory_contention SIM_FULL_DEPS=`` (seed 1) at 3a25148 passed in 884 s of wall time for 21,844 µs, with the worst set in memory 700.2 µs after its last line against the derived 978 µs. A run at 525e895 also passed, with set 4 in memory after 676.2 µs, but there video read during only the end of set 4's drain (0.5% of its cycles), so set 4 was moved 0.8 ms later.

``+frame_limit_us=N`` lowers the frame-in-memory limit of the publish checker from 1,000 µs to N µs, which exists only to see that check fail. With ``+frame_limit_us=400 +stop_after_us=2200`` on the build of 82ee0f4, worst_memory_contention failed with "set 1 reached memory 439.0 us after its last line, beyond 400 us".

SDRAM pin timing
^^^^^^^^^^^^^^^^

Every case runs the SDRAM model with the figures of the budget in "SDRAM interface" of the specification, widened by its spreads, so a command, write or read outside the budget's window for the clock phase fails the case. ``make sdram-window`` (in CI) runs point_linear_n5 with ``+sdram_skew_ps`` set 10 ps inside and 10 ps outside both edges of the window. It passes only when the two runs inside pass and the two outside fail on an SDRAM check, not on a time-out or a crash.

Link drift
^^^^^^^^^^

The cases with ``link_eye`` and ``link_drift`` test the trained delay points of the link receiver against the capture budget of the specification ("Link capture"). The link model narrows the eye to 1,365 ps and, after training, moves the data edges of the lanes against the forwarded clock. At the end of such a case the testbench reads 0x011C and 0x0120 and fails the case unless both are zero and 0x0100 shows the link up with every lane trained and aligned. This check is needed because a lane that loses alignment in the idle before a set retrains while the link model holds the lines back, and the sets can then still be published equal to the model.

================ ====== ========================================================================================================
Case             Suite  Checked
================ ====== ========================================================================================================
link_drift_150   ci     lanes 0, 2, 4 and 6 drift 150 ps later and lanes 1, 3, 5 and 7 drift 150 ps earlier, the drift that the budget assumes
link_drift_400   ci     the same with 400 ps, below the 491 ps that the budget derives for the worst placement
================ ====== ========================================================================================================

In ``make sim-ci`` at seed 1 bab937b both cases passed with their three sets equal to the model, no alignment loss, no dropped line and no fall of link_fc_p after training. The drift ramp ran from 44.4 to 444.4 µs and the first line started at 290 µs. With the taps at the end of the runs and the jitter at its extremes, the least margin left under the drift was 462 ps in link_drift_150 and 140 ps in link_drift_400, both on lane 5.

``make link-drift`` runs link_drift_400 with ``+link_drift_ps=900`` and ``+link_drift_ps=-900`` on every lane and passes only when both runs fail on a testbench check, not on a time-out or a crash. At seed 1 bab937b both runs failed as required. link_fc_p first fell when the drift reached 689 ps later and 553 ps earlier, within one tap of the least margins that the arithmetic gives for the trained lanes (678 ps later on lane 6, 540 ps earlier on lane 5). The lost lines of set 1 gave 31 errors, the first of them "publish of set 2 in cine slot 0, expected set 1", and the read at the end found 396 and 384 alignment losses and 15 dropped lines. The target was also seen to fail on bad inputs. With ``LINK_DRIFT_POINTS=150`` the run passed, so the target reported "0 passed, 1 failed". With ``--timeout 10`` given to ``scripts/link_drift.py``, both runs stopped at the runner's wall-clock limit, and the script counted both as failed, because a time-out is not a testbench check. A run of link_drift_400 through ``tb/run_cases.py`` with only ``+link_drift_ps=900``, which leaves the ramp at its default of 100 µs so that the drift is complete before the first line, published all three sets equal to the model. The lanes lost alignment in the idle and trained again at the moved point while the link model held the first line back, and only the read at the end failed the case, with 491 alignment losses and no dropped line.

``make link-drift-bisect`` bisects the drift that a case tolerates, with the lanes, directions and range given in ``LINK_DRIFT_BISECT``, and the results are in the specification ("Link capture"). A run counts as failed only on a testbench check, and a bisection fails when its range does not bracket the tolerance or a run ends in a time-out or a crash. The bisection of the earlier drift of lane 4 at seed 305 ended that way, because 650 ps still passed. The rows of the specification's table came from these runs bab937b, each with ``SIM_SEED=305 SIM_JOBS=1`` and ``--eyes budget --plusarg=+link_skew_fraction=0.14`` in ``LINK_DRIFT_BISECT``:

====================== ==============================================================
Row                    Rest of ``LINK_DRIFT_BISECT``
====================== ==============================================================
whole window, later    ``--lanes ++++000+ --directions later --low 450 --high 950``
whole window, earlier  ``--lanes ++++000+ --directions earlier --low 450 --high 950``
cut, later             ``--lanes 0000+000 --directions later --low 350 --high 650``
cut, earlier           ``--lanes 0000+000 --directions earlier --low 350 --high 650``
====================== ==============================================================

With the model's own eye (no capture window, data jitter ±75 ps), which the other cases use, link_drift_400 at seed 1 with every lane drifting passed at 1,243 ps later and failed at 1,262 ps, and passed at 787 ps earlier and failed at 802 ps. The same arithmetic gives 1,258 ps (lane 6, tap 86) and 795 ps (lane 5, tap 95). These two runs used ``SIM_JOBS=1`` with ``LINK_DRIFT_BISECT="--eyes model --directions later --low 1000 --high 1600"`` and ``"--eyes model --directions earlier --low 600 --high 1100"`` bab937b.

Link faults
^^^^^^^^^^^

The link model can put each receiver fault of the specification on one line (commands X, see the testbench guide), and the generator adds a line left out with its tag counted and a line with type byte 0x03. Every fault sits on lane 3, in column 42 where it is a single symbol. For each fault the generator counts what the link counters of the interface document (0x0110 to 0x0124) must show and which reason 0x0214 must give for the set that the fault cuts. The step ``check_link`` reads all six counters exactly at the end of the case, and ``check_abort`` with ``last`` reads 0x0214 after each cut set. Which sets are published and which never are is judged by the expected-results file as in every case.

================== ============================================================ ============================= ======
Fault              At the receiver                                              Counters                      Reason
================== ============================================================ ============================= ======
crc                dropped at the end column                                    0x0114, 0x0120                1
code, disparity    dropped, the symbol is an error of the decoder               0x0118, 0x0120                1
control            dropped, a control character in a sample column              0x0120                        1
short, cut         dropped at the early end column or at the first idle         0x0120                        1
restart            dropped at the next line's start column, which is kept       0x0120                        1
no_end, long 1     dropped, no end column at column 84                          0x0120                        1
slip               dropped with code errors, lane 3 realigns on the next comma  0x0118, 0x0120, 0x011C        2
slip_idle          lost, lane 3 is confirming its commas when the line starts   0x011C                        2
long 200           dropped, and every lane loses alignment at its 255th symbol  0x0120, 0x011C (8)            2
                   without a comma
long 2000          as long 200, and the lanes stay out of alignment for 4,096   0x0120, 0x011C (8)            2
                   link_clk cycles, so the link is trained again and the next
                   line, which the beamformer may still start, is lost
skew               dropped, lane 3 starts beyond the deskew limit               0x0120, 0x011C                1
missing            never sent                                                   none                          1
type               committed, then skipped by the sequencer, so the next line   0x0110                        5
                   has an unexpected k
================== ============================================================ ============================= ======

Every line without a fault counts in 0x0110. Reason 2 comes from link_up, which falls while the lane is out of alignment and rises again within the idles after the line, so link_fc_p dips for less than 1 µs after a slip and for 2.3 µs after long 200 (link_alignment_faults). After long 2000 it stays low for 74.0 µs, the training included (link_retrain). In a PA frame a lost line or an unexpected k marks the frame bad (specification, "PA frame errors"), and the PA frame that follows with k = 0 is stored good.

The specification gives no rule for a type byte other than 0x01 and 0x02. The sequencer checks the tag of such a line and then skips it, so the line fills its tag, and the set is aborted by the next line's k and not by a tag gap. type in link_frame_faults and pa_link_faults expects this.

====================== ====== =================================================================== ========= =======
Case                   Suite  Faults                                                              Sim (µs)  Wall (s)
====================== ====== =================================================================== ========= =======
link_symbol_faults     ci     code, disparity and control at line 20 of sets 2 to 4                1,997.3   69.4
link_frame_faults      ci     short, cut, restart, no_end, long 1, missing and type at line 20     2,297.0   75.3
                              of sets 2 to 8
link_alignment_faults  ci     slip, slip_idle and long 200 at line 20 of sets 2 to 4               2,002.9   71.0
pa_link_faults         ci     code, slip and type at line 6 of PA frames 1 to 3, then a whole      725.3     26.6
                              PA frame
link_retrain           ci     long 2000 at line 20 of set 2                                       1,937.5   78.3
lane_geometry_error    ci     a set in a configuration with ray 8 leaning 30 degrees               2,812.9   99.5
link_skew_fault        full   skew at line 20 of set 2                                            1,862.3   62.4
link_early_abort       full   slip at line 6 of set 2                                             1,328.1   45.7
====================== ====== =================================================================== ========= =======

The first four rows come from ``make sim-ci SIM_JOBS=4`` at c0d0b24, which passed all 31 CI cases in 17 min 2 s, and the others from ``tb/run_cases.py --seed 1`` with the testbench of that commit, two to four cases at a time on a loaded machine (link_retrain and lane_geometry_error with the cases of 4080773). link_early_abort stopped at the time given, on the assertion described below, and passes at 5603d9b. ``make sim-ci SIM_JOBS=3`` at 6601ac6 then passed all 33 CI cases, link_retrain and lane_geometry_error among them, in 22 min 7 s.

Each case with sets sends a whole set first and a whole set last, which must be published, and between them one set per fault that is cut off six lines after the fault. The cut sets follow each other without the 1 ms gap, because the gap is counted from the start of the last whole set. lane_geometry_error is the lane fault of the table in "Errors, resets and recovery" of the specification. Its configuration 1 passes the commit check, because only inner ray 8 leans beyond the tilt limit (``ray_lean``), and the lane's strip setup reports the geometry error at the strip that line 42 of set 2 closes. The set is aborted with reason 3, and the sets before and after it in configuration 0 are published.

Two cases were known misses of the full-size suite, and both pass since the changes below.

- link_skew_fault. Before 6bb9313 the deskew gave up twice on the one line whose lane 3 starts 16 symbol times late, once on the seven early start columns and again on the late one, and the framer counted a dropped line for each skew error whether or not a line was open. 0x011C and 0x0120 then read 2 where the interface document ("Link receiver" registers) asks for one dropped line, and the dropped-line count of the next committed line was 2. The deskew now gives up on a line once. Each lane is then passed to the end of the lost line, so a lane that still shows idles must first pass its own start column, and no lane holds a start column again before that (specification, "Link receiver"). At 6bb9313, ``make sim-full SIM_FULL_CASES=link_skew_fault SIM_JOBS=1`` passed the case in 79.6 s (1,862.3 µs simulated). 0x011C and 0x0120 read 1, 0x0110 read 185, set 2 was aborted with reason 1, and sets 1 and 3 were published equal to the model. The twelve link cases of CI (link_symbol_faults, link_frame_faults, link_alignment_faults, pa_link_faults, link_retrain, link_drift_150, link_drift_400, link_return_50us, link_soft_reset, link_stop_midset, crc_error_midset and gap_reveals_new_set) passed on the same commit with ``make sim-ci SIM_JOBS=1 SIM_CI_CASES="..."``, 12 passed and 0 failed, and ``make lint`` was clean. The testbench does not read the dropped-line count in the header of the next committed line. That count and 0x0120 advance on the same event, and 0x0120 read 1 over the whole case, so the count was 1.
- link_early_abort. Set 2 starts on epoch 1, and the drain takes the releases of its stripes 0 and 1 at once, because the configuration has R[0] = R[1] = 0. Lane 3 slips in line 6, and link_up falls. The drain takes the abort of set 2 right after the release of stripe 1, while it reads the first row of that stripe (at 1,328.0 µs), and cuts the set. No strip of set 2 has written the banks yet, so the abort clear finds no dirty block and reports clear_done three cycles after the abort. Line 0 of set 3 is waiting and starts set 3 on epoch 1 at once, which sets the arbiter's count of taken releases of epoch 1 to zero. The drain's next read in the cut row comes 11 ns later and fails the arbiter's assertion "drain read in stripe 1 of epoch 1 before its release is counted", which stops the simulation. The sequence was read from a run with a monitor of these signals that is not kept. The faults at line 20 of the other cases leave dirty blocks, and their clear outlasts the cut row. The drain now returns the credit of such an abort only after the last read of the cut row, and the sequencer starts the next set only when it has both clear_done and that credit (specification, "Clearing an aborted set"). At 5603d9b the case passes (``make sim-full SIM_FULL_CASES=link_early_abort``, 1,825.6 µs in 80.4 s), with set 3 published equal to the model, and it passes with seeds 2 and 3 (``tb/run_cases.py --seed 2`` and ``--seed 3``, in 105.8 s and 100.1 s). A monitor that is not kept showed the take of the abort at column 2 of row 0 of stripe 1, clear_done three cycles later, the last read of the row two cycles after clear_done and the start of set 3 four cycles after that read. The same monitor on abort_clear_during_drain showed the drain's last read before the pause of the clear at cycle 12 and the pause from cycle 13, counted as in the abort steps of the specification.

The new reads were seen to fail on bad inputs. A copy of link_symbol_faults whose stim.txt expects reason 2 for set 3 and four dropped lines instead of three failed with exactly those two errors ("register 0x0214 read 0x00030001, expected 0x00030002" and "register 0x0120 read 0x00000003, expected 0x00000004"), and a copy with ``X parity`` in place of ``X disparity`` failed on that line, which cannot be parsed (``tb/run_cases.py --seed 1`` on the two changed case folders, testbench of c0d0b24). link_skew_fault itself failed on two counters before the change of the deskew. The generator refuses an unknown fault, ``long`` without columns, columns with any other fault, a ``long`` whose time out of alignment lies within 1 µs of the retraining time, and a ``ray_lean`` on the first or last ray or within the tilt limit (model/tests/test_link_faults.py).

Flow control and aborts
-----------------------

The link model holds a line back when link_fc_p falls, at the latest point that the rule of the interface document allows, and counts every line that starts while link_fc_p is low (see the testbench guide). A held line moves the rest of the stimulus later by the length of the hold, and the generator does not model that delay. At the end of every case the testbench prints the lines started while link_fc_p was low, the holds of the link and the longest one, the most dirty blocks of one abort clear, the longest clear from the first abort to clear_done and the highest line FIFO fill.

abort_all_blocks is the full-size case of the worst clear. It cuts its first set after 940 of 960 lines with line 0 of the next set, at the full line rate, and requires all 32 blocks dirty (``"dirty_blocks": 32``). Its next two sets must be published equal to the model.

The cases below held the link at least once with the twelve-line FIFO (``make sim-ci`` and ``make sim-full``, seed 1). Every hold came after a clock stop or a software reset of the link, while the receiver trained, and the one line that the rule allows after the fall started during the training, except in forward_next_set_hold and abort_clear_during_drain, whose holds come from the next-set hold (see "Bank group forwarding"). Each case but abort_clear_during_drain was run again with ``+link_ignore_fc``, which never holds a line back, to find whether its pass depends on the beamformer waiting.

======================== ====== ====== ========== ============= ==========================
Case                     Suite  Holds  Longest    Lines started Pass without waiting
                                       hold (µs)  while low     (``+link_ignore_fc``)
======================== ====== ====== ========== ============= ==========================
link_soft_reset          ci     1      14.52      1             passed, 7 lines while low
link_stop_midset         ci     1      14.68      1             passed, 7 lines while low
core_reset_twice         full   1      14.65      1             passed, 7 lines while low
pa_stop_line60           full   2      13.12      2             passed, 14 lines while low
video_link_stop          full   1      14.65      1             passed, 7 lines while low
forward_next_set_hold    ci     3      180.04     3             failed, 49 lines while low
cine_ring_wrap           full   1      14.60      1             passed, 7 lines while low
abort_clear_during_drain ci     3      90.28      3             not run
======================== ====== ====== ========== ============= ==========================

The first five also passed with ``+link_ignore_fc``, so none of their passes depends on the beamformer waiting. cine_ring_wrap, shortened to twelve-line sets, held the link once after its clock stop (39184d7, and in the release set at 4ba625f). With ``+link_ignore_fc`` (``make sim-full SIM_FULL_CASES=cine_ring_wrap SIM_PLUSARGS=+link_ignore_fc`` on a clean clone of eeb2faa, plain build, 9,460 s) it passed with 483 sets published equal to the model and 7 lines started while link_fc_p was low, so its pass does not depend on the beamformer waiting either. Without the hold, 7 lines (14 in pa_stop_line60) started while link_fc_p was low, during the training, as in the runs before the link model obeyed the rule. forward_next_set_hold does depend on it. With ``+link_ignore_fc`` (``tb/run_cases.py --plusarg=+link_ignore_fc``, seed 1, at db6a7dc) 49 lines started while link_fc_p was low, the line FIFO reached 980 words, sets 2 and 3 were not published, and the case failed, as it must for a beamformer that ignores link_fc_p. Its row comes from that run and from ``make sim-ci`` at the same commit.

first_cycle_link and first_cycle_core each start the one line that they line up with the reset release while link_fc_p is low, as the rule allows, and hold nothing. No other case run with the twelve-line FIFO held the link or started a line while link_fc_p was low, except older_error_abort_count, whose strips break rule 3 of the full-rate rules (see "Commit, abort and reset faults"), so no other of their passes depends on the beamformer waiting. The full-size cases that were not run with it are listed in runs/2026-12-21-abort-hold. That includes abort_all_blocks and video_probe_swap, where link_fc_p stayed high through the abort clear.

abort_clear_during_drain (CI) cuts a set while the drain of the set before it still reads the banks, so that the abort clear and that drain overlap. Its sets are those of forward_next_set_hold, six angles within ±0.05 degrees and eight lines, sent back to back, so the second set is held behind the drain of the first at stripes 5 and 6. Line 40 of the second set has a CRC error, and line 41 reveals the gap once the hold has let that set write its first blocks. The case sets ``clear_during_drain``, and the testbench fails it unless one abort clear wrote a block while the earlier set's drain was still owed (``pending`` of the clear) and had read the banks since the abort. The second set must never be published, and the first, third and fourth sets must be published equal to the model.

In ``make sim-ci`` (seed 1) at eb8cde9 the case passed. The clear's first block write came at 678.5 µs with 11 of the 12 stripes of the first set passed and 5 drain reads since the abort. The clear wrote 2 blocks in 80 cycles from the abort, and the drain read twice more before clear_done. As in forward_next_set_hold, the link was held three times, at most for 90.28 µs, with one line started after each fall of link_fc_p as the rule allows, and the line FIFO reached 980 words. The case was not run with ``+link_ignore_fc``. The overlap is thin. Variants cut at lines 24, 32 and 36 (``tb/run_cases.py`` on copies in the build folder, not committed) gave the same picture, with the abort always in the first set's last stripe, because the second set's lines reach the sequencer only as the held lanes move. No case overlaps a clear with an earlier stripe of a drain.

A case with ``flow_control`` fails if link_fc_p falls after its first rise, or if the highest line FIFO fill that the testbench sees or register 0x012C read at the end of the case exceeds its limit. abort_owed_release_rate uses a limit of 492 words, the revealing line and the five lines of the worst hold in "Next-set hold and line FIFO" of the specification (see "Commit, abort and reset faults").

The check was seen to fail on a bad input. crc_error_midset with ``clear_during_drain`` added (a copy in the build folder) has its sets 1 ms apart, so both of its aborts came after the earlier drain had finished. It failed with the one error "no abort clear wrote a block while the drain of an earlier set was still reading the banks".

Overlay converter testbench
---------------------------

The overlay converter has its own testbench in tb/unit/convert, because the top-level cases only log overlay headers. ``make unit-convert`` writes the vectors with the reference model (the table entries, one raw PA frame along the PA rays and the expected overlay from ``overlay_frame``), builds the testbench with Verilator and runs every case. It prints the verdict of each run and ends with ``N passed, N failed``. A run without a verdict line, a missing vector file, a failed build or a run that exceeds 600 s counts as failed.

The testbench drives the converter alone. The table port is busy one cycle in four, port 3 takes commands at random and returns the words of each 12 to 42 core cycles later, and port 4 queues commands and words and writes a command at random once all its words are in. Both ports report port_lost from a core reset until 40 cycles after its release, as their reset handshakes do. The pixel side is the notice holder that stands in for video. Each run checks that the three overlay headers are written bad once after the board reset, that the published buffer has the good header with frame number, configuration and sequence number, and that all 122,880 bytes equal the model. The core reset runs also check that no word is written in the 40,000 cycles after the reset, before the next raw publish.

====================================== ==================================================================================
Run                                    Shows
====================================== ==================================================================================
point_linear                           point targets, linear reference geometry, 128 PA rays
speckle_convex                         speckle, convex reference geometry
speckle_linear_short                   U = 100 and pa_first = 20 (80 PA rays), P_pa = 3.0
point_convex_tilt                      PA ray 40 leaned beyond the tilt limit, so no overlay and one cancelled conversion
speckle_convex_narrow                  U = 12 and pa_first = 3 (9 PA rays), so the ray pass runs a whole row ahead of the pixels
speckle_convex +lose_row=150           both SDRAM ports lost for 200 cycles while row 150 is written, after which the conversion restarts into the same buffer and still equals the model
point_linear +republish=1              two newer frames during a conversion, of which the first is skipped and counted and the second is converted into the next buffer with sequence number 2
speckle_linear_short +core_reset=1     a core reset during a second conversion, which loses that frame, and the next frame in buffer 1, after the buffer 0 that video holds, with sequence number 2
speckle_linear_short +core_reset=2     a core reset while the converter is idle and video holds buffer 0, after which buffer 0 is not written again and the next frame goes to buffer 1 with sequence number 2
point_linear +core_reset=3             a core reset before the first raw publish, with the job registers never loaded, after which nothing is read or written until the first frame
speckle_convex +drop_valid=1           the configuration loses its valid status for 20 cycles while the rays are copied, which cancels one conversion, and the next frame converts
====================================== ==================================================================================

The testbench does not cover a pixel-domain reset or the converter on the real table port and SDRAM controller. The top-level cases under "Overlays" run those.

SDRAM status testbench
----------------------

``make unit-sdram-status`` runs the status block of the SDRAM controller alone, with a 125 MHz SDRAM clock and a 94 MHz core clock, and reads 0x0408 after each step. The board reset releases the SDRAM domain 1 µs after the core domain, which is the order in which a count is most easily taken by mistake. The run expects 0 after the board reset and after a core-domain reset, 1 and 2 after two SDRAM-domain resets, 0 after a write to 0x040C, and 0 after an SDRAM-domain reset asserted together with a core-domain reset. It ends with ``status tb: PASS`` or ``status tb: FAIL`` and the make target fails without the PASS line. It is not part of ``make test``.

Register decode testbench
-------------------------

No top-level case makes a register access time out, because the longest wait of a table access (specification, "Commit checks") is shorter than the time-out. The register decode therefore has its own testbench in tb/unit/decode, with seven stand-in blocks whose answer latency the test sequence sets. ``make decode-sim`` runs it in CI, and each of its checks is listed in the testbench's own README. ``make decode-sim-bad`` runs it on a copy of the decode that gives a block its next access while the block still owes an answer, and it passes only when that run fails on the decode's own check.

At 876d702 ``make decode-sim`` passed 21 of 21 checks, and ``make decode-sim-bad`` stopped at the first late answer with "answer 3 of block 2 taken for its access 4". The decode of dd9ab09, which has no owed answers, was run once on the same testbench with the status output tied low. It passed 16 checks and failed 5. The read that followed a timed-out write returned the write's late answer (zero) instead of the word, and a write that followed a timed-out read was lost.

``make decode-proof`` proves the same rule with SymbiYosys (abc pdr) for every sequence of accesses, resets and answer times. The harness in formal/decode numbers every access that the decode takes, and each stand-in block takes an access only while it is idle, as the sequencer does, and answers it once at any later cycle with the number of that access. The proof asserts that an answer taken by the decode carries the number of the access in progress, that the host reads either that number or 0xDEAD_BEEF, and that at most one rb_valid bit is high. It runs with three blocks and a time-out of 3 cycles and with the top level's seven blocks and 1,024 cycles. ``make decode-proof-bad`` runs it on the planted decode of ``make decode-sim-bad`` and passes only when an assertion fails. At 672703b (RTL of 26851d6) both proofs passed in a few seconds, and the planted decode failed the first assertion at step 8.

The configuration tables have their own testbench in tb/unit/tables, because no top-level case commits one configuration while the other's check runs. It takes each configuration's result alone and then requires the same result when the other configuration is committed 90 to 680 cycles into the largest check, in both orders and with a configuration rejected for a taper of 300 (reason 4). ``make tables-sim`` runs it in CI, and ``make tables-sim-bad`` runs it on a copy of the tables in which a commit write does not wait for a running check. At 5df4fe6 ``make tables-sim`` passed 23 of 23 checks with a longest access of 596 cycles, and ``make tables-sim-bad`` failed 8, with configuration 0 reading 0x00000000 after the second commit.

The strip fetch has a second testbench in the same folder. It writes every ray and angle word of both configurations and requests fetches as the sequencer does, single ones and a second request 1 to 12 cycles after the first, to the other configuration and to the same one. It requires one fetch_done 11 cycles after each request that is not replaced, the words of the requested line in every field, and no completion of a replaced fetch later than the cycle after the new request ("Table size" in the specification). ``make tables-fetch-sim`` runs it in CI, and ``make tables-fetch-bad`` runs it on a copy of the tables that keeps the returns of a replaced fetch. At f1f1be3 ``make tables-fetch-sim`` passed 121 of 121 checks, with a completion in the cycle after the second request only at a spacing of 10 cycles, and ``make tables-fetch-bad`` failed 8, with a late completion at spacings of 8 and 9 cycles. The sequencer's side, which ignores that one completion, is checked in the top-level cases by two assertions: the position flags must equal line_position and line_angle compared with run_lines and run_angles, and a loaded strip must belong to the line its fetch was requested for.

Bank group forwarding
---------------------

Every bank group counts, in simulation only, the operands that its adder takes from WR, RT and LT. At the end of every case the testbench adds up the 72 counters of the 24 groups and prints one line, for example::

       1568.481 us  forwarding: WR 11656 RT 10188 LT 5644 groups 24 required WR 1000 RT 1000 LT 1000

``groups`` is the number of groups that took at least one forwarded operand. To make a case require forwarding, you set its field ``forwarding`` to the least total for each stage. The generator writes it as the command ``G``, and the testbench fails the case when any total stays below its floor. The counters do not exist in the synthesized netlist. tb/netlist_shell.py writes a wire tied low for each of them (seen in a shell written for an empty netlist), so in the netlist run the line reads zero, as it did in the netlist runs of 4bc1a67 and db9ab2c.

forward_next_set_hold (CI) is the case that reaches all three stages. It sends three sets back to back (``"set_period_us": 0``), each of six angles within ±0.05 degrees and eight lines, so the six strips of one lateral position coincide over the whole depth and each lies in its own lane. A set of 48 lines arrives in 125 µs, while its drain needs at least 341 µs, so every set after the first is held behind the drain of the one before, and the link is held through flow control. The held lanes are released in one cycle by the drain's last read of a stripe and walk their strips a few cycles apart, as the specification describes under "Requests for one pixel in a group". The case requires 1,000 operands from each stage and every set published equal to the model. Any other short case keeps the generator's default of 1 ms from one set's first line to the next, after which the drain has finished, so nothing is held.

The table gives the totals of ``make sim-ci`` (seed 1) at db6a7dc, recorded in runs/2026-12-21-bank-forwarding. forward_next_set_hold gave the same totals at seeds 2 and 3 (``tb/run_cases.py --seed 2`` and ``--seed 3``).

=============================== ========= ========= ========= ======
Case                            WR        RT        LT        Groups
=============================== ========= ========= ========= ======
forward_next_set_hold           11,656    10,188    5,644     24
pileup_group                    0         0         1         1
the other 20 CI cases           0         0         0         0
=============================== ========= ========= ========= ======

The one operand of pileup_group comes without a hold, from a strip's last request that waited 207 cycles for its group (specification, "Requests for one pixel in a group"). The full-size cases were not run with the counters.

``make forward-bad`` shows that the floor fails a case that does not reach forwarding. It builds forward_next_set_hold again without its ``set_period_us``, so its sets come 1 ms apart and nothing is held, and runs it as forward_spaced. The target passes only when that case fails with exactly one error, the floor of the forwarding line (WR 0, RT 0, LT 0).

At db6a7dc, ``make forward-bad`` passed: forward_spaced published its three sets equal to the model and failed at 2,715.2 µs with the one error ``forwarding: operands from WR 0, RT 0, LT 0, below the required 1000, 1000, 1000``, in 104.4 s of wall time.

``make forward-pairs`` checks the counters from outside the groups. It builds the testbench with tb/grant_log.sv bound into the banks, which writes every lane, drain and clear grant of forward_next_set_hold to a log (plusarg ``+grant_log=PATH``). tb/forward_pairs.py applies the group's forwarding rule to the log, prints the pairs by stage and requesters, and fails unless its totals equal the testbench's line.

At db6a7dc, ``make forward-pairs`` passed for forward_next_set_hold and, with ``FORWARD_PAIRS_CASE=pileup_group``, for pileup_group. In forward_next_set_hold every forwarded operand came from two lanes of one set. They came in two bursts of 8,260 cycles, one for each held set, and each burst began three cycles after the grant of the drain's last read of a stripe, when the second released lane took its operand from WR of the first. Each burst involved all six lanes and gave WR 5,828, RT 5,094 and LT 2,822. No drain read and no clear was the older request of a pair. In pileup_group the one LT operand came from lanes 4 and 5 of one set, 376 cycles after the last stripe end of the drain, with no hold. Given the grant log of forward_next_set_hold with the sim.log of pileup_group, tb/forward_pairs.py failed on the differing totals, and it failed on a log with a truncated line, a missing log and a sim.log without the forwarding line.

The case was also run against three broken groups, to see that it depends on each stage. Each was a copy of rtl/accum/accum_group.sv in the build folder with the compare of one stage tied low (``write_hit``, ``retire_hit`` or ``last_hit`` ANDed with 0), built with the testbench and run on forward_next_set_hold at seed 1. The copies are not part of the repository. In every run set 1, which no hold touches, was published equal to the model, sets 2 and 3 were published with wrong pixels, and the floor of the tied stage failed as well.

============= ========================= ========================= ===========================
Stage tied    Bytes wrong in set 2      Bytes wrong in set 3      Operands WR, RT, LT
============= ========================= ========================= ===========================
WR            3,187                     3,205                     0, 14,426, 9,094
RT            3,590                     3,596                     11,656, 0, 7,236
LT            2,716                     2,716                     11,656, 10,188, 0
============= ========================= ========================= ===========================

A request whose stage is tied off falls through to an older stage or to the bank, which is why the other counts grow.

``make group-test`` tests the group alone with its own testbench (tb/accum_group_tb.sv). It replays the counterexamples of the group model ("Protocol models") at distances of one to four cycles, an update after a clear, and 200,000 cycles of random updates and drain reads on four addresses in two banks, and checks every drained value against its own running sums. It fails unless each of WR, RT and LT supplied at least one operand, and it ends with ``1 passed, 0 failed`` or ``0 passed, 1 failed``. It is the only test in which a drain read or a clear is the older request of a forwarded pair.

Wait of a strip's last request
------------------------------

Every case measures the wait of each strip's last request in the bank arbiter, as the testbench guide describes under "Strip-end wait". The wait runs from the first cycle in which the arbiter marks the request ready (last_ready of its lane) to its pop, as "Group conflicts" of the specification defines it. Cycles in which a clear pauses the banks are not counted, and a lane flush drops the wait. At the end of the case the testbench prints the longest wait, for example::

       2789.408 us  strip end: longest wait of a last request 206 cycles, lane 4, granted at 1618.399 us, over 420 last requests, limit 32 cycles

and fails the case when the longest wait exceeds the limit. The limit is the specification's bound of 55 cycles, the localparam ``STRIP_END_WAIT_LIMIT`` of the testbench, and ``+strip_end_wait_limit=N`` overrides it. The first version of the check, on the RTL of release 1.0, counted from the first cycle in which the request could be granted and used a limit of 32 cycles, because the specification had no bound then.

On the arbiter of release 1.0 the longest waits were as in the table below, measured by the first version of the check. pileup_group shows the 207-cycle wait of "Requests for one pixel in a group" as 206 cycles, since the count starts at the first cycle in which the request can be granted, and it fails the limit. That is the check failing on a bad input, and the case stays in CI as a listed miss.

=============================== ======== ===== ============ ============= =======
Case                            Longest  Lane  Granted at   Last requests Check
                                (cycles)       (µs)
=============================== ======== ===== ============ ============= =======
pileup_group                    206      4     1,618.399    420           fails
group_conflict_n9_full          12       1     855.191      3,438         passes
group_conflict_n11_full         12       4     1,394.172    4,202         passes
abort_clear_during_drain        12       1     704.801      160           passes
forward_next_set_hold           10       2     412.392      126           passes
probe_swap                      4        3     1,466.284    376           passes
24 other CI cases               1 to 3                                    passes
pa_overlay_points               none                                      passes
=============================== ======== ===== ============ ============= =======

The CI rows come from ``make sim-ci SIM_JOBS=3`` (seed 1) at eb8cde9, which ended 27 passed, 2 failed, the failures being pileup_group on this check and table_access_timeout (see "Register bus time-out"). pa_overlay_points sends only PA lines, so it has no last request to judge. pileup_group gave the same figures from ``tb/run_cases.py --seed 1 --jobs 1`` at bf6a125, and at 9d2f54f it passed with ``--plusarg=+strip_end_wait_limit=206``. The two full-size cases come from ``make sim-full SIM_FULL_CASES="group_conflict_n9_full group_conflict_n11_full"`` (seed 1) at bf6a125, which passed both in 418 s and 506 s of wall time. The other full-size cases were not run with that version of the check.

With the token kept by its lane and the check counting from last_ready, the longest wait over the 35 CI cases was 6 cycles, in pileup_group (``make sim-ci`` at 44ebe3c), and over the 34 full-size cases of runs/2026-12-22-robust-closure it was 3 cycles (4311653), against the limit of 55.

Register bus time-out
---------------------

The register decode answers an access that no block has answered within 1,024 core cycles with 0xDEAD_BEEF and counts it in 0x0018. A table access waits while its configuration's commit check runs, so an access issued without polling bit 2 of 0x00C meets the time-out only behind a check that runs longer than that. The engine's own check is shorter. For the largest tables, eleven convex angles with U = 192, it ran 685 core cycles, so no stimulus of the host protocol reaches the time-out this way. The step ``commit_hold_cycles`` (command ``A``, or ``+commit_hold_cycles``) therefore makes the testbench hold every later commit check for the given number of core cycles, by forcing ``commit_busy`` of the sequencer's tables high from the cycle after the commit's start and ``commit_active`` one cycle later than it. This is a stretch of the testbench, not a mode of the engine.

table_access_timeout (CI) holds the checks for 1,600 cycles and commits configuration 1, which holds the largest tables, twice. After each commit a read of the shape word (0x4000) is issued at once, waits behind the hold and meets the time-out. Its answer is not judged. The next access to the sequencer block must then be answered as if the time-out had not happened. After the first commit it is a read of the direction word of ray 100 (0x5648), which must return that word, and after the second it is a write of 0xAB to the taper of ray 100 (0x564C), which must land, as a read-back shows. 0x0018 must count two time-outs, so the case fails if the hold no longer reaches one. A set in configuration 0 is published before and after. The interface document of release 1.0 leaves the answer to the next access unspecified, so on that release the case judges a behaviour that is not promised.

On release 1.0 the case fails with two errors, because the sequencer answers the timed-out read late and the decode takes that answer for the next access (``make sim-ci`` at eb8cde9, and ``tb/run_cases.py --seed 1 --jobs 1`` at 9d2f54f with the same result):

=============================== ============== ==================================================
Access                          Expected       Release 1.0
=============================== ============== ==================================================
read of 0x5648                  0x3FFE_010D    0x0000_C00B, the shape word of the timed-out read
read-back of 0x564C, bits 8:0   0x0AB          0x100, the taper before the write, which was lost
0x0018, bits 15:0               2              2
=============================== ============== ==================================================

The verdict line was ``CASE table_access_timeout FAIL at 2201.176 us: 2 errors, first: stimulus: register 0x5648 read 0x0000c00b, expected 0x3ffe010d under mask 0xffffffff (stim.txt line 1076)``. The next access reaches the sequencer about 1,090 cycles after the commit, and the hold must end after that but less than 1,024 cycles later. In a trial with a hold of 3,000 cycles the next read met the time-out as well and read 0xDEAD_BEEF. The log notes at the end of each hold whether an access of the sequencer block was waiting, which it must be for the case to test anything, and at 9d2f54f both holds ended with one waiting. This margin was seen at seed 1 only. The register decode now hands no access to a block that owes an answer, so the next access waits in the decode and not at the sequencer. In ``make sim-ci SIM_CI_CASES=table_access_timeout`` at 1b03b1b both holds therefore ended with the note reading idle while the case passed with two time-outs counted, and the note no longer shows whether the margin holds.

Resets of one domain
--------------------

Each domain has one case that resets it alone while lines arrive at the full line rate, with a PA frame inside the second set and host register reads during the reset. The step ``{"reset": d, "access": "first-cycle"}`` starts the reset, and the testbench places an access on each port behind the domain in the first cycle after it, as described in the testbench guide. The outcomes come from the table "What a domain reset clears" of "Clock and reset plan" and from "Where requests meet" in the interface document. The third set of every case must be published with no host action, and the case must end before its watchdog.

================== ====== ===================================================================================================
Case               Suite  Checked
================== ====== ===================================================================================================
first_cycle_link   ci     The next line starts at the pins with the first link_clk edge after the release and never reaches the sequencer. link_up and link_fc_p are low in that cycle, and link_fc_p is low through the reset. link_up rises within 50 µs, the link status reads link down during the reset, the set is never published and the PA frame is bad.
first_cycle_core   ci     A register write that the bridge takes during the reset reaches the register bus once, after the reset, and reads back correctly after an identity read. No register access and no line_valid occur during the reset or in the first cycle after it. The line that ends with the release is taken whole or dropped, no line sent before it comes through, and every line leaves the line FIFO as 82 words. The set is never published and the PA frame header stays open.
first_cycle_sdram  full   No port accepts a command or write word while its port_lost is high, and from the seventh client cycle of the reset every port has cmd_ready and wr_ready low and port_lost high. Every port_lost falls within 200 µs of the release, register reads during the reset are answered, and 0x0408 counts the reset once. A DMA read behind the reset returns its 16 words, zero only with the DMA error bit, or is refused in a build without DMA. The set is never published and the PA frame is bad.
first_cycle_pixel  ci     vid_de, the syncs and vid_rgb are zero from the fifth pixel_clk edge of the reset, and port 0 is never ready while the pixel domain is in reset. Video holds the newest publish notice within 50 µs of the release and the notice of the next publish within 50 µs of it. Every set and the PA frame are published.
first_cycle_usb    full   usb_rd_n, usb_wr_n and usb_oe_n are high from the second usb_clk edge of the reset, and no host word is taken during it. The first word taken after it is the queued read command, and the read is answered once. A DMA read queued during the reset returns its 16 words, or is refused and counted in 0x0014 with ``+dma_refused`` (a build without DMA). The DMA read cut by the reset sends no further word, and every set and the PA frame are published.
================== ====== ===================================================================================================

The SDRAM case checks every port against the signals that the specification gives for it. The drain and the PA raw path place their own commands on ports 1 and 2, video reads on port 0 and the host DMA on port 5; the testbench places no command of its own.

first_cycle_sdram and first_cycle_usb are in the full suite. When they were written, both failed on one register each: the SDRAM controller had no register 0x0408, and the global registers kept the refused DMA count in 0x0010. Commits b39786c and a2cb293 added 0x0408 and moved the counts to the addresses of the interface document, and first_cycle_sdram passed at 58140d8. first_cycle_usb still failed there, because the bridge wrote one word with usb_be 0000 to the host as the forced usb reset began (runs/2026-12-21-full-size-cases). The strobe registers of the USB pins loaded the send decision made before the reset while the bus enable was reset, so usb_wr_n fell with the bus released. With the strobes gated by the reset and the bus enable left to follow its control bit, first_cycle_usb passed at 0b9a9f2 with ``make sim-full SIM_FULL_CASES=first_cycle_usb`` (runs/2026-12-21-usb-reset-strobes).

Commit, abort and reset faults
------------------------------

Seven CI cases judge rules of the documents that the RTL of d1806d7 broke. Each fails on that RTL for the cause named in the second table and passes on the mended RTL.

============================= ====== ==================================================================================================
Case                          Suite  Checked
============================= ====== ==================================================================================================
commit_during_other_check     ci     Configuration 0 (N = 11, U = 192, a check of 686 cycles) and configuration 1 (N = 5, U = 100) are committed 1 µs and one register write apart, and both must read valid. After the two are swapped, configuration 1 runs the long check and configuration 0, given a taper of 300 on ray 10, is committed during it and must read rejected with reason 4, while configuration 1 reads valid. A set in configuration 1 is published in between.
abort_owed_release_rate       ci     The linear reference geometry at the tilt limit at the full line rate. Set 2 is cut by a missing tag after 20 lines while the last six stripes of set 1 drain. link_fc_p must stay high from its first rise, and the line FIFO and 0x012C must stay at or below 492 words (``flow_control``). Sets 1 and 3 are published and set 2 never is, and 0x0214 names set 2 with reason 1.
abort_owed_release_commit     ci     A commit of configuration 0 aborts set 1 after 9 lines, while the drain reads a stripe that set 1 released at its first line. Line 0 of set 2 ends about 2.7 µs later, during the check, so set 2 is discarded. 0x0208 must read 1 and 0x0214 must name set 1 with reason 6. A set in configuration 1 is published afterwards.
older_error_abort_count       ci     Set 10 has U = 4, five angles all about 20 degrees to the left, strips of about 14,000 pixels and every R[s] written as 0, so its strips meet stripes that the drain has taken from several lanes at once, and not before the drain reaches stripe 3 at 84 µs. Set 11 (N = 5, U = 192) follows in the next line slot, still receives lines when the error comes and is aborted with set 10 (``late_release_error``). Neither set is published, 0x0208 and 0x0210 must both read 2, and 0x0214 must name set 10 with reason 4.
overlay_core_reset_held       ci     The overlay of PA frame 1 is published in buffer 0, and a core-domain reset follows 5.2 ms after the frame with nothing sent for 1 ms after it. No overlay buffer may be opened or written, which the checks of the newest overlay buffer and of a conversion after a core-domain reset judge.
overlay_core_reset_converting ci     A core-domain reset 200 µs after the last line of PA frame 1 cuts its conversion, and PA frame 2 follows the bank clear into raw slot 0. Only the overlay of frame 2 may be published, equal to the model.
core_reset_sdram_count        ci     After a core-domain reset 0x0408 must read 0, and after an SDRAM-domain reset 1. A set is published afterwards.
============================= ====== ==================================================================================================

abort_owed_release_rate needs sets of U = 192, because a shorter aperture at the tilt limit breaks rule 2 of the full-rate rules, and the generator then keeps its sets 1 ms apart. It still takes only about 2.6 min of wall time, so it runs in CI. older_error_abort_count takes its outcome for the two sets from ``late_release_error`` and not from a timing that the generator derives (see "Case descriptions"). If the engine took set 11 as started only after the error, set 11 would be published and the case would fail on that publish.

The failing lines below come from ``tb/run_cases.py --seed 1`` with the Verilator testbench of 1aac662 on the RTL of d1806d7, two cases at a time. ``make sim-ci SIM_JOBS=5`` at ee955b8 gave the same first error for each of them and passed the 35 other CI cases.

============================= ========= ======== ====================================================================================================
Case                          Sim (µs)  Wall (s) Errors on the RTL of d1806d7
============================= ========= ======== ====================================================================================================
commit_during_other_check     2,202.7   54.3     0x200C read 0x00000000 (expected valid), and after the swap 0x200C read 0x00000001 (expected 0x0402 under 0xFF07) and 0x400C read 0x00000000 (expected valid)
abort_owed_release_rate       5,812.7   142.8    link_fc_p fell once after its first rise (a hold of 105.3 µs), and the line FIFO filled to 980 words and 0x012C read 980, beyond 492
abort_owed_release_commit     1,040.6   27.1     0x0208 read 0x00000002, expected 0x00000001
older_error_abort_count       6,841.3   162.0    0x0210 read 0x00000003, expected 0x00000002
overlay_core_reset_held       6,985.8   159.9    header of overlay buffer 0 written while it holds the newest published overlay, of PA frame 1 (92 µs after the reset), and overlay buffer 0 opened for PA frame 1, whose raw publish came before the core-domain reset
overlay_core_reset_converting 7,648.5   185.5    overlay buffer 0 opened for PA frame 1, whose raw publish came before the core-domain reset, then an unexpected overlay of PA frame 1 in buffer 0
core_reset_sdram_count        836.4     23.8     0x0408 read 0x00000001, expected 0, and after the SDRAM-domain reset 0x00000002, expected 1
============================= ========= ======== ====================================================================================================

In every run the sets and frames that the model expects were published equal to the model and the others were not, 0x0214 read as expected, and no other check failed. In overlay_core_reset_converting the overlay of frame 2 was published in buffer 1 equal to the model. older_error_abort_count held the link once for 62.6 µs, while set 11 waited behind the wide strips of set 10, and one line started after the fall, as the rule allows. With the five angles of older_error_abort_count spread from 8 to 24 degrees, the same two sets were aborted but 0x0210 read 2, so the case depends on requests of several lanes meeting a drained stripe in consecutive cycles (runs/2026-12-23-fault-cases).

On the mended RTL of ac1746c all seven passed (``make sim-ci`` with the seven cases in ``SIM_CI_CASES``, four at a time). abort_owed_release_rate kept link_fc_p high with a highest line FIFO fill of 237 words, and older_error_abort_count again held the link once for 62.6 µs, because its strips of about 14,000 pixels break rule 3 of the full-rate rules.

Netlist run
-----------

``make sim-netlist`` runs one case, point_linear_n5 unless you set ``NETLIST_SIM_CASE``, on the netlist that ``make synth`` writes. The flow's JSON netlist is written out as Verilog with every ECP5 cell instance kept (``read_json``, ``write_verilog -noattr``), so the run uses exactly the netlist that place and route reads. The cells are simulated with the Yosys models in ``ecp5/cells_sim.v`` under ``yosys-config --datdir``, read where they are installed, except for the primitives that have no usable model there. tb/netlist_cells.sv stands in for those:

=============================================== ==========================================================================
Primitive                                       Stand-in
=============================================== ==========================================================================
DP16KD                                          Yosys declares it without a body. The stand-in models the three forms in the netlist: 18 bits on both ports with the output register on port A, 18 bits with read before write, and a 36-bit write port with a 36- or 9-bit read port, each with a synchronous or asynchronous output reset. Any other form stops the run. A read that meets a write to the same address in the same cycle returns the old or the new word, as the simulator happens to order the two ports.
TRELLIS_IO                                      the Yosys model compares T with z, which Verilator cannot build, so a plain tristate buffer is used
MULT18X18D                                      the combinational product that synth_ecp5 maps, signed as SIGNEDA and SIGNEDB say; a pipeline register stops the run
EHXPLLL, DCCA                                   the behavioural PLL of clock_pll and usb_clock_pll
IDDRX2F, DELAYF, CLKDIVF, ECLKSYNCB, ODDRX1F     the simulation branches of link_iddrx2f, link_delayf, link_clkdivf, link_eclksyncb, clock_forward and sdram_clock_output
=============================================== ==========================================================================

The run therefore checks the synthesized logic and the mapping of memories and multipliers as Yosys reads the primitives. It checks neither the primitives themselves nor any timing. The stand-ins of the clocking and I/O primitives behave as the RTL's own simulation branches, so a difference between those branches and the silicon is not found here.

The testbench reads 248 signals inside the design by their hierarchical names (at 4bc1a67), among them the reset controller's outputs, the SDRAM port FIFOs and the forwarding counters. tb/netlist_shell.py writes a ``straiten_top`` shell that holds the netlist and takes each of these signals from the netlist wire of the same name. A signal with no driven wire left after synthesis is tied low and listed in ``build/sim/netlist/probes.txt``. In the netlist of 47a5ede, 24 of the 129 signals read then were tied low: ``line_valid``, ``line_ready`` and ``line_first``, and most of the command and write handshakes and ``port_lost`` of the SDRAM ports. In the netlists of 4bc1a67 and db9ab2c, 97 of 248 are tied low, 72 of them the forwarding counters. The port monitors and the reset probe therefore judge nothing in this run. Note that forcing the shell's copy of ``dut.resets.usb_hold`` or ``dut.resets.sdram_hold`` does not reach the netlist, so a case with ``Q`` or with ``Z usb`` cannot run on it. tb/netlist_verdict.py therefore judges the run from its log. It passes when the case reaches its verdict line, every expected publish equals the model in every byte, no error comes from any checker other than the reset probe and the port monitors, and the error count of the verdict line equals the errors in the log. The errors of the reset probe and the port monitors are printed as not judged. The register reads, the SDRAM model's checks, the video checks and the control-output checks are judged.

=========================== ================================================================================
Figure                      Value, at 47a5ede
=========================== ================================================================================
published sets              2 of 2 equal to the model in all 122,880 bytes, and the newest again at the end
testbench verdict           FAIL, 5 errors, all from the reset probe: port 5 reported with port_lost 0 during the SDRAM reset at start-up, because the shell ties the whole of ``sdram.core.port_lost`` low when 4 of its 6 bits have no wire
SDRAM read calibration      calibrated, read latency 10 cycles
wall time                   1,172 s and 1,181 s in two runs for 1,793.8 µs of simulated time, against 86 s for the RTL build
build time                  synthesis 417 s, Verilog netlist 15 s, Verilator build 580 to 695 s (``-O0``, three jobs)
=========================== ================================================================================

The figures come from ``make sim-netlist`` and ``make sim-netlist-bad`` run side by side on a loaded machine. The verdict row is the testbench's own; tb/netlist_verdict.py passed the same log. The RTL wall time is that of ``tb/run_cases.py --jobs 1`` with ``build/sim/verilator/Vstraiten_tb``.

``make sim-netlist-bad`` runs the same case against a copy whose first expected frame has one byte changed (tb/corrupt_frame.py). It passes only if the case reaches a failing verdict that reports exactly one differing byte and tb/netlist_verdict.py fails the log, which shows both that the comparison catches a wrong frame and that every other byte of the netlist's frame was equal to the model. In the run above it reported pixel x 184, z 40 at 0x79 against the changed 0x78, and 1 of 122,880 bytes differing, and tb/netlist_verdict.py failed that log.

I/O register check
------------------

The timing budgets of "Video output", "SDRAM interface" and "USB FIFO bridge" in the specification hold only while the pin registers sit in the I/O logic of their pins. ``make ioregcheck`` (in CI, after ``make pack``) checks this for every such pin. nextpnr-ecp5 names only the first register that opens an IOLOGIC in its pack log and is silent about the registers that join it later, so the pack run also writes its netlist (straiten_top_packed.json in the pack folder), and the check reads the registers from there. It takes the ports from the LOCATE lines of the LPF and the site of each port from the pin lines of the pack log, and it needs the IOLOGIC line of that site in the log.

================================ ========================================================================== =========== =================
Group                            Ports                                                                      Register    Clock
================================ ========================================================================== =========== =================
video data and sync              vid_rgb, vid_hsync, vid_vsync, vid_de                                      output      pixel_clk
video clock                      vid_clk                                                                    ODDRX1F     pixel_clk
SDRAM clock                      sdram_clk                                                                  ODDRX1F     sdram_clock_shift
SDRAM command, address and DQM   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,     output      sdram_clock
                                 sdram_a, sdram_dqm
SDRAM DQ output                  sdram_dq                                                                   output      sdram_clock
SDRAM DQ tristate                sdram_dq                                                                   tristate    sdram_clock
SDRAM DQ input                   sdram_dq                                                                   input       sdram_clock
USB data output                  usb_data                                                                   output      usb_clock
USB data tristate                usb_data                                                                   tristate    usb_clock
USB data input                   usb_data                                                                   input       usb_clock
USB byte-enable tristate         usb_be                                                                     tristate    usb_clock
USB strobes                      usb_wr_n, usb_rd_n, usb_oe_n                                               output      usb_clock
USB flags                        usb_txe_n, usb_rxf_n                                                       input       usb_clock
================================ ========================================================================== =========== =================

A register counts as packed when the IOLOGIC or SIOLOGIC cell at the pin's site carries it as below, is clocked by the group's clock, and its output reaches the pad through the PIO multiplexer named.

=========== ====================================== ===================================== ====================
Register    IOLOGIC parameter                      IOLOGIC ports connected               PIO multiplexer
=========== ====================================== ===================================== ====================
output      OUTREG.OUTREGMODE = FF                 TXDATA0, IOLDO                        DATAMUX_OREG = IOLDO
tristate    TSREG.OUTREGMODE = FF                  TSDATA0, IOLTO                        TRIMUX_TSREG = IOLTO
input       FF.INREGMODE = FF                      PADDI from the pad, INFF              none
ODDRX1F     MODE = IDDRX1_ODDRX1                   TXDATA0, TXDATA1, IOLDO               DATAMUX_ODDR = IOLDO
=========== ====================================== ===================================== ====================

The check fails when a pin line, an IOLOGIC line or a pad buffer line of the log does not parse, when the log has no pin lines or does not end with the packer's normal finish, when a group finds no port in the LPF, and when the IOLOGIC and SIOLOGIC counts of the log differ from those of the netlist, which would mean that the two come from different runs. Bus ports must be placed from bit 0 without a gap.

Its self-test takes one register out of a copy for every group, on the first pin of the group that passes, and requires the check to name that pin. It also removes the IOLOGIC line of vid_rgb[5], all pin lines and the finish line from the log, changes the format of one pin line, drops usb_be from the LPF and changes one netlist count, and each copy must be rejected. A group in which no pin passes has nothing to take out, and its case then fails.

On the pack of aa83872 every pin of all 13 groups has its register in the I/O logic (254 registers on 126 pins), and the self-test passes 19 of 19 cases (runs/2026-12-23-io-registers).

Line coverage
-------------

``make coverage`` builds the testbench with ``--coverage-line``, runs the cases of ``SIM_COVERAGE_CASES`` (the CI cases unless you set it) on that build, and merges their coverage files with ``verilator_coverage``. tb/coverage_summary.py counts the line points of every file under rtl/, prints the figures per file and per unit (the folders of rtl/), and fails when the total is below ``SIM_COVERAGE_MIN``, 90%. It also writes ``build/sim/coverage-units.tsv`` and the list of uncovered blocks, one line per run of consecutive uncovered points with the first source line, to ``build/sim/coverage-uncovered.txt``. The check fails on a missing or unreadable coverage file, on a record that it cannot parse and on a failing case.

A line point is a line that Verilator's line coverage instruments, which is a statement inside a procedural block or a branch of one. Continuous assignments, instances and declarations have none, so a file made only of them (straiten_top.sv, sdram_phy.sv and the packages among others) has no line point and is named as such in the output. The simulation branches of the primitive wrappers, such as the behavioural PLL of clock_pll, and the checks under ``ifndef SYNTHESIS`` count as RTL lines.

In ``make full`` every full-size case runs on the coverage build, the CI cases run there as well (``make coverage-cases``), and ``make coverage SIM_COVERAGE_RUN=0 SIM_FULL_COVERAGE=1`` then merges all of their coverage files without running the cases again. A coverage file that is missing or older than the coverage build fails the check, so a case that reached its wall-clock limit or a run of an earlier build is never counted, and a failed case fails the check through the status file that ``coverage-cases`` leaves.

The coverage build costs less than it seemed. At 47a5ede, point_linear_n5 took 105.5 s against 86.3 s, but that was one run of each on a loaded machine. On the RTL of fb47f9d, the first 8 ms of cine_ring_wrap took 264.8 s on the coverage build and 268.1 s on the plain one, side by side (the binaries of ``make coverage`` and ``make sim-build``, ``+stop_after_us=8000``), and 272.7 s on a coverage build compiled with ``-O2`` instead of Verilator's ``-Os``.

Uncovered blocks
^^^^^^^^^^^^^^^^

Every block in ``build/sim/coverage-uncovered.txt`` must have a row in the table at the end of this section, keyed on its file and first line. The table has a row for each of the 112 blocks that ``make coverage`` left over the 21 CI cases on the RTL of fb47f9d (run at f309b9c), and one for the block that the new cases below split off. The rows were written by reading the RTL at each block and the steps of the cases. A full-size case named in a row was chosen by reading its steps and the RTL. No full-size case was run on the coverage build for this table, so those rows were expectations. The release run at 4bc1a67 then ran every full-size case but the ring case on the coverage build, and the 8 rows that name a full-size case match no block in its list (see the end of "New CI cases"). The kind of each block is one of the following.

==== ============================================================================================
Kind Meaning
==== ============================================================================================
a    simulation only, such as the behavioural branch of a primitive wrapper or a report under ``ifndef SYNTHESIS``
b    a default arm or a guard that the rest of the design never lets run, for the reason given
c    reachable and specified, with the case that reaches it or what a new case would need
d    reachable, but the interface document leaves the outcome open, so no case may judge it
e    run in every case but not counted by Verilator, because the arm is a ``return``
==== ============================================================================================

``make coverage-reasons`` runs tb/coverage_reasons.py on ``build/sim/coverage-uncovered.txt``, or on the list that ``COVERAGE_UNCOVERED`` names. It fails when a block has no row, when a line of the list or a row of the table cannot be parsed, or when the list is missing. It names every row that matches no block and does not fail on it, because such a row belongs to a block that a case now covers or that an RTL change has moved. Move or remove such a row when you next change the table. ``make coverage-reasons-selftest`` runs the check on a list made from the table's own rows, where it must pass, and then with one unknown block added, with one line that names no block and with a missing list, where it must fail. It ends with ``4 passed, 0 failed``.

Kind e comes from Verilator 5.046, which never counts a case arm whose statement is ``return``, although it counts the first line of the function at every call. tests/cases/flow/coverage_return_probe.sv shows this. Built with ``verilator --binary --timing --coverage-line`` and run, its arm that assigns the function's name counted 6 and its two ``return`` arms 0, although the probe printed the values of both. The code tables of link_decoder, the setup schedules of lane_setup and overlay_ray_setup and modulo_three of video_scaler are made of such arms, and every idle column of the link passes lines 84 and 85 of link_decoder.

New CI cases
^^^^^^^^^^^^

Three CI cases reach blocks of kind c with a legal stimulus of the specification. They use the steps ``write``, ``read``, ``read_table`` and ``host_words``, the configuration field ``table_override`` and the stimulus command H.

======================= ==================================================================================================
Case                    Shows
======================= ==================================================================================================
register_sweep          every register block read after a published set, with the counters that the set fixes, 0xDEAD_BEEF at an unlisted offset of every block, each clear register written and its counters read as zero, a command word with an unknown code and a DMA request of zero words counted in 0x0018 and 0x0014, the video registers written with their reset values, a colour table entry read back, table words of configuration 0 and curve words of configuration 1 read back as written
commit_rejections       a reject for each of the reasons 1 to 6, with reason 4 both for a weight during the scan and for the last taper after it, and reason 6 both at the first and at the last ray of an angle, then a set aborted by a load of its own configuration and a set published after it
pa_conversion_refused   a PA frame cut by line 0 of the next PA frame and stored bad, the next frame stored good and its conversion refused because U ≤ pa_first + 1, 0x060C and 0x0618 counting both and 0x061C clearing them
======================= ==================================================================================================

``make coverage SIM_JOBS=1 SIM_COVERAGE_CASES="..."`` over the 21 CI cases and the three new ones (31ac2e3, RTL of fb47f9d) passed all 24 cases and gave the figures below, against the run over the 21 CI cases at f309b9c. It took 58 min 46 s. An earlier run with ``SIM_JOBS=2``, on the testbench before the words of command H were passed to the bridge model as one vector for Icarus, gave the same list of blocks and the same figures in 53 min 14 s, with a load average of 25 to 41 on the machine.

============== ============== ================
Unit           21 CI cases    24 CI cases
============== ============== ================
rtl/accum      99.0%          99.0%
rtl/convert    92.5%          93.5%
rtl/drain      97.5%          98.2%
rtl/host       95.7%          96.8%
rtl/lane       89.0%          89.0%
rtl/link       86.3%          87.3%
rtl/sdram      97.9%          98.6%
rtl/seq        88.6%          95.6%
rtl/top        97.5%          98.5%
rtl/video      91.6%          94.1%
total          92.4% of 5,134 94.6% of 5,134
blocks         112            81
============== ============== ================

The three cases covered the 32 blocks whose rows name them, and no other. They left one new block, the default arm at line 763 of sequencer_tables, which had been the end of the block from line 750 and now has its own row. ``make coverage-reasons`` on the list of the 24 cases found that block without a row before it was added and named the 32 covered rows as matching no block.

The release run at 4bc1a67 (runs/2026-12-21-release-1.0) ran the 27 CI cases and 31 full-size cases on the coverage build, and cine_ring_wrap did not end. Merged without the ring case they give 95.1% of 5,134 lines, with the link at 87.3% and the lanes at 89.0% as units. ``make coverage-reasons`` passed on the 70 blocks left, every one with its row, and named 43 rows as matching no block: the 32 that the three cases above cover, the 8 whose rows name a full-size case, and 3 that forward_next_set_hold covers (lines 148 and 150 of accum_group and line 1056 of set_sequencer).

The release set at 4ba625f (runs/2026-12-21-release-set) ran the same cases and cine_ring_wrap to its end on the coverage build and merged all 59 coverage files. It gave the same 95.1% of 5,134 lines, the same unit figures and the same 70 blocks, so the ring case reaches no line that the other cases leave, and ``make coverage-reasons`` passed with the same 43 rows matching no block.

The link fault cases (see "Link faults") were then run on the coverage build. ``make coverage SIM_JOBS=4`` over the 31 CI cases at c0d0b24 and ``make coverage SIM_JOBS=3`` over the 33 CI cases at 4080773 passed every case and gave the figures below, in about 18 min and 24 min 50 s. The third column adds the coverage file of link_skew_fault, which then failed on its counters but ran to its end, merged by hand with ``verilator_coverage --write-info`` and tb/coverage_summary.py. link_early_abort stops on an assertion and writes no coverage file, so a run of ``make full`` with it in the full-size suite fails the merge as well as the case.

============== ============== ============== ======================
Unit           31 CI cases    33 CI cases    and link_skew_fault
============== ============== ============== ======================
rtl/lane       89.0% (382)    89.3% (383)    89.3% (383)
rtl/link       89.0% (577)    89.4% (579)    89.7% (581)
total          95.0% of 5,134 95.1% of 5,134 95.1% of 5,134
blocks         74             73             72
============== ============== ============== ======================

The release set gave the link 87.3% (566 points) and the lanes 89.0% (382).

The cases covered every link block that the table named as needing a link fault (lines 134, 143, 152 and 162 of link_lane and 191 of link_framer), the retraining at line 139 of link_training and the geometry error at line 117 of lane_walk, and split off two default arms (line 169 of link_lane and line 145 of link_training), which now have rows of their own. ``make coverage-reasons`` on the list of the 33 cases passed with no row matching no block, after the 40 rows whose blocks the CI cases already covered were removed.

Neither unit can reach 90% as Verilator counts lines. 62 of the link's 648 line points are the return arms of link_decoder and 43 of the lanes' 429 are the return arms of lane_setup (kind e), which are never counted. With the simulation-only block and the default arms left out as well, the most the link can reach is 581 points (89.7%), which the merge with link_skew_fault reaches, and the most the lanes can reach is 383 (89.3%), which the 33 cases reach. In the release set the full-size cases reached no link or lane line that the CI cases left, so a merge with them is not expected to change these two figures.

The deskew change of 6bb9313 (see "Link faults") gives the link 661 line points against 648. ``make coverage`` was not run again after it. The coverage build of 6bb9313 ran link_alignment_faults and link_skew_fault (``tb/run_cases.py --seed 1 --jobs 2 --coverage``), and both passed. With link_alignment_faults alone the deskew leaves the blocks at lines 151, 157 and 173, as no CI case gives up on a line. link_skew_fault reaches the first two and leaves lines 162 to 165, the drop of a second line, which no case can reach. The table was changed to these blocks. tb/coverage_reasons.py passed on the deskew's blocks of each of the two merges, and ``make coverage-reasons`` over a whole merge was not run.

Release positions in Verilator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Verilator 5.046 evaluates ``8'(config_release[c] >> (8 * s))``, the form of lines 368 and 715 of sequencer_tables up to 31ac2e3, as zero for every stripe s above 0, because it cuts the selected element of the packed array to eight bits before the shift. Icarus 13 and Yosys 0.69 give the byte. tests/cases/flow/cast_select_probe.sv shows it. Run in Verilator (``verilator --binary --timing``) it prints 0 for stripe 11 written as 16, run in Icarus (``iverilog -g2012``) it prints 16, and ``yosys -p 'read_verilog -sv -DSYNTHESIS ...; prep; sat -set configuration 1 -set positions ... -show stripe_11'`` gives 16. In the Verilator build of that form the commit check compared only R[0] with U − 1, and a read of offset 0x100 + 4·s returned 0 for every s above 0. Synthesis reads the form as Yosys does in the probe, so the netlist compares every R[s], but no netlist run has checked it.

The first run of commit_rejections, with R[11] = 16 at U = 16, failed on it (0x400C read 0x0000_0001 where reason 5 was expected). That case now writes R[0] = 16. The check of the other stripes is kept in release_position_readback (suite full), which reads back R[3] and R[4] of configuration 0, loads R[11] = 16 into configuration 1 and reads it back. It failed on the Verilator build of 31ac2e3 with 4 errors, the two read-backs as 0, the commit as valid and R[11] as 0 (``python3 tb/run_cases.py --seed 1 --jobs 1 --simulator build/sim/verilator/Vstraiten_tb --cases-dir build/cases --out-dir build/sim/full release_position_readback``, 31ac2e3). The same case passes in Icarus 13 with every check, including the rejection with reason 5 and R[11] read as 16 (``make build/sim/icarus/straiten_tb.vvp``, then ``python3 tb/run_cases.py --seed 1 --jobs 1 --simulator "vvp -n build/sim/icarus/straiten_tb.vvp" --cases-dir build/cases --out-dir build/sim/icarus-runs release_position_readback``, 833.2 µs of simulated time in 1,154 s, 31ac2e3).

29895d5 selected the byte by both indices, ``config_release[c][s]``, which Verilator reads correctly, but Icarus 13 rejects a variable index into the first dimension there ("Array index expressions must be constant here"). 4bc1a67 selected between ``config_release[1][s]`` and ``config_release[0][s]`` on the configuration bit, which all three tools read, but Yosys mapped it into a different netlist (35,706 LUT4 and 295 L6MUX against 35,394 and 201), and in the release run core_clk fell to 86.69, 93.82, 81.61 and 91.88 MHz on seeds 1 to 4. db9ab2c keeps the form of the synthesized release and wraps the selected word in a concatenation, ``8'({config_release[c]} >> (8 * s))``, which Verilator sizes as the whole 96-bit word. Its synthesized netlist is that of 31ac2e3 with only the source columns of two attributes changed, scripts/check_equivalence.sh proves sequencer_tables equal to that of 31ac2e3, and on its Verilator build release_position_readback, commit_rejections and register_sweep pass. A probe of both forms gives 0 for the bare form and 16 for the wrapped one in Verilator 5.046, and 16 for both in Icarus 13. ``make sim-icarus-build`` builds the testbench in Icarus in CI.

Table of uncovered blocks
^^^^^^^^^^^^^^^^^^^^^^^^^

The unit is the folder under rtl/. Lines of a block beyond its first are given in the reason where they differ from it.

==================================== ======= ==== ============================================================
Block                                Unit    Kind Reason or case
==================================== ======= ==== ============================================================
rtl/accum/accum_clear.sv:194         accum   b    Default arm of a state register that holds only 5 of its 8 encodings.
rtl/accum/accum_group.sv:222         accum   a    Report of ``+forward_counts`` under ``ifndef SYNTHESIS``, printed only with that plusarg.
rtl/convert/overlay_converter.sv:281 convert b    Only the board reset sets sweep_needed, and a core-domain reset holds port_lost past its release, so the sweep is left through CONVERT_LOST.
rtl/convert/overlay_converter.sv:377 convert b    Default arm of a state register that holds only 11 of its 16 encodings.
rtl/convert/overlay_converter.sv:499 convert b    Default arm of a state register that holds only 6 of its 8 encodings.
rtl/convert/overlay_ray_setup.sv:36  convert e    Return arms of ``schedule()``, which every conversion runs (pa_overlay_points).
rtl/convert/overlay_walk.sv:212      convert c    Needs a new case with an inner PA ray beyond the tilt limit, which the case generator cannot describe (the unit run point_convex_tilt has one).
rtl/convert/overlay_walk.sv:228      convert b    Default arm of a state register that holds only 7 of its 8 encodings.
rtl/convert/overlay_walk.sv:233      convert c    Needs a new case with a table write while the rays are copied, which the stimulus cannot time (the unit run speckle_convex +drop_valid=1 has one).
rtl/convert/overlay_walk.sv:550      convert b    Default arm of a state register whose 4 encodings are all named states.
rtl/convert/overlay_walk.sv:736      convert b    Default arm of a state register that holds only 5 of its 8 encodings.
rtl/drain/drain_port.sv:152          drain   b    Default arm of a state register that holds only 3 of its 4 encodings.
rtl/drain/drain_unit.sv:352          drain   c    Needs an SDRAM-domain reset while the last headers of the marking after a reset are written, which the stimulus cannot time.
rtl/drain/drain_unit.sv:411          drain   d    An SDRAM-domain reset between the good header and the publish, whose outcome the interface leaves open.
rtl/drain/drain_unit.sv:437          drain   b    Default arm of a state register that holds only 9 of its 16 encodings.
rtl/host/host_bridge.sv:186          host    b    Default arm of a state register that holds only 6 of its 8 encodings.
rtl/host/host_bridge.sv:215          host    c    host_dma_sdram_reset, a DMA read that ends in error.
rtl/host/host_dma.sv:120             host    c    host_dma_sdram_reset, an SDRAM-domain reset during a DMA read.
rtl/host/host_dma.sv:205             host    c    host_dma_sdram_reset, the zero words after the reset.
rtl/host/register_crossing.sv:90     host    c    Needs a new case with a register request raised before a core-domain reset arrives, which the stimulus cannot time (line 95 is a default arm).
rtl/host/register_crossing.sv:143    host    b    Default arm of a state register that holds only 3 of its 4 encodings.
rtl/host/usb_clock_pll.sv:126        host    a    Behavioural PLL dropping lock when usb_clk stops, which the testbench never does.
rtl/host/usb_fifo_port.sv:213        host    b    Default arm of a state register that holds only 3 of its 4 encodings.
rtl/lane/lane_ray_setup.sv:74        lane    b    Default arm of an operand select whose 8 codes are all named.
rtl/lane/lane_setup.sv:64            lane    e    Return arms of ``schedule()``, which every strip runs.
rtl/lane/lane_setup.sv:158           lane    b    Default arm of a state register that holds only 3 of its 4 encodings.
rtl/lane/lane_walk.sv:124            lane    b    Default arm of a state register that holds only 5 of its 8 encodings.
rtl/link/link_decoder.sv:38          link    e    Return arms of ``decode_six()``, which decodes every symbol, including the K28.5 of lines 84 and 85.
rtl/link/link_decoder.sv:93          link    e    Return arms of ``value_four()``, which decodes every symbol.
rtl/link/link_decoder.sv:106         link    e    Return arms of ``class_four()``, which decodes every symbol.
rtl/link/link_delayf.sv:58           link    a    Simulation branch of the DELAYF wrapper.
rtl/link/link_deskew.sv:151          link    c    link_skew_fault (full), each lane passed to the end of the line lost to skew.
rtl/link/link_deskew.sv:157          link    c    link_skew_fault (full), whose lane 3 starts 16 symbol times late.
rtl/link/link_deskew.sv:162          link    c    Needs a lane still in a line lost to skew after the other lanes have held the next start column for 24 cycles. The link model's skewed lane catches up in the idles after the line.
rtl/link/link_deskew.sv:173          link    b    Needs one lane 14 codes ahead of another inside a line. Every lane delivers one code each symbol time, and the start hunt gives up on a skew beyond 24 cycles (9.6 symbols), so the lanes never drift that far apart.
rtl/link/link_lane.sv:169            link    b    Default arm of a state register that holds only 3 of its 4 encodings.
rtl/link/link_training.sv:145        link    b    Default arm of a state register whose 8 encodings are all named states.
rtl/sdram/sdram_engine.sv:345        sdram   c    Needs a read capture that never sees the calibration pattern, which no case sets up.
rtl/sdram/sdram_engine.sv:370        sdram   c    Needs a port hold while that port's command waits for a precharge, which the stimulus cannot time.
rtl/sdram/sdram_engine.sv:383        sdram   c    Needs a port hold while that port's command waits for an activate, which the stimulus cannot time.
rtl/sdram/sdram_engine.sv:460        sdram   c    Needs a port hold while that port's command is split at a row end, which the stimulus cannot time.
rtl/seq/pa_raw_path.sv:142           seq     c    first_cycle_sdram, PA lines at the full rate through an SDRAM-domain reset.
rtl/seq/pa_raw_path.sv:268           seq     d    An SDRAM-domain reset between the good header and the raw publish, whose outcome the interface leaves open.
rtl/seq/pa_raw_path.sv:284           seq     d    An SDRAM-domain reset between the last PA line and its good header, whose outcome the interface leaves open.
rtl/seq/pa_raw_path.sv:295           seq     c    first_cycle_sdram, a PA line while port 1 is lost.
rtl/seq/pa_raw_path.sv:306           seq     c    Needs an SDRAM-domain reset in the cycle that takes a PA line's last word or cuts the line, which the stimulus cannot time.
rtl/seq/pa_raw_path.sv:383           seq     c    Needs link_up to fall while a PA line waits for its command on port 1, which the stimulus cannot time.
rtl/seq/pa_raw_path.sv:426           seq     b    Default arm of a state register that holds only 7 of its 8 encodings.
rtl/seq/sequencer_tables.sv:567      seq     b    Default arm of a state register that holds only 9 of its 16 encodings.
rtl/seq/sequencer_tables.sv:803      seq     b    Default arm of a state register that holds only 6 of its 8 encodings.
rtl/seq/set_sequencer.sv:418         seq     b    The line FIFO hands over only whole lines of 82 words, so no first word arrives inside a line.
rtl/seq/set_sequencer.sv:442         seq     c    Needs an error of the older set after the younger one has started, whose timing the case generator refuses, and only the set protocol model checks it.
rtl/seq/set_sequencer.sv:483         seq     c    pa_error_line60, a PA line that reveals a gap inside a set.
rtl/seq/set_sequencer.sv:782         seq     c    Needs link_up to fall between the two header words of a line, which the stimulus cannot time.
rtl/seq/set_sequencer.sv:786         seq     b    A first word as the second header word needs a line of one word, and the line FIFO hands over whole lines.
rtl/seq/set_sequencer.sv:805         seq     c    Needs link_up to fall in the cycle a line is routed, which the stimulus cannot time.
rtl/seq/set_sequencer.sv:820         seq     c    Needs link_up to fall or a set to end while a line waits for lane space, which the stimulus cannot time.
rtl/seq/set_sequencer.sv:867         seq     b    Default arm of write_phase, which is only ever set to 0 or 1.
rtl/seq/set_sequencer.sv:879         seq     c    Needs link_up to fall while a PA line waits for the raw path, which the stimulus cannot time.
rtl/seq/set_sequencer.sv:895         seq     b    Default arm of a state register that holds only 11 of its 16 encodings.
rtl/seq/set_sequencer.sv:989         seq     c    As for line 442.
rtl/seq/set_sequencer.sv:991         seq     c    As for line 442.
rtl/seq/set_sequencer.sv:995         seq     c    As for line 442.
rtl/seq/set_sequencer.sv:1061        seq     c    As for line 442.
rtl/seq/set_sequencer.sv:1082        seq     c    As for line 442.
rtl/seq/set_sequencer.sv:1098        seq     b    Default arm of a state register that holds only 7 of its 8 encodings.
rtl/seq/set_sequencer.sv:1227        seq     c    As for line 442.
rtl/top/clock_pll.sv:125             top     a    Behavioural PLL dropping lock when osc25_clk stops, which the testbench never does.
rtl/top/global_registers.sv:99       top     c    register_sweep (new, CI) reads 0x0018 and an unlisted offset.
rtl/top/register_decode.sv:107       top     c    Needs an access to a block that still owes the answer to an access that timed out, which no case makes.
rtl/top/register_decode.sv:110       top     c    Needs a block that does not answer within 1,024 cycles, which only a commit check held beyond the time-out gives, and no case makes.
rtl/video/video_fetch.sv:244         video   c    Needs an SDRAM-domain reset after the first vertical sync, about 16.2 ms into a case, which no case has.
rtl/video/video_fetch.sv:282         video   c    Needs a vertical sync while port 0 is lost after an SDRAM-domain reset, which no case has.
rtl/video/video_fetch.sv:312         video   c    video_overlay, an overlay switched in at a vertical sync.
rtl/video/video_fetch.sv:327         video   c    Needs an SDRAM-domain reset during a row fetch after the first vertical sync, which no case has.
rtl/video/video_fetch.sv:340         video   b    Default arm of a state register that holds only 6 of its 8 encodings.
rtl/video/video_fetch.sv:364         video   c    video_overlay, overlay rows fetched.
rtl/video/video_scaler.sv:50         video   e    Return arms of ``modulo_three()``, which every image line runs (video_first_switch).
==================================== ======= ==== ============================================================

Expected video
--------------

The generator estimates the video timing from the specification's 1650 × 750 raster at 74.25 MHz, with the first active line 55 µs after the stimulus starts and again 3 µs after a software reset of the pixel domain. Every estimate carries a margin of 200 µs plus 100 ppm of the elapsed time. A set may be on screen from the first vertical sync after its earliest publish until the first vertical sync after the next set's latest publish (its last line plus 1 ms), and video.txt holds the upscaled image of every set in that window. The window runs to the latest time at which the testbench can still be checking video, not to the end of the stimulus. That is 2 ms after the stimulus (the default ``+end_wait_us``), and in a case with the converter it is 10 ms after the latest publish of a good raw frame (its last line plus 100 µs), plus 5 ms for every SDRAM-domain reset after the frame's first line, because the testbench waits up to that long for an overlay that must come. If you run a case with a longer ``+end_wait_us``, a later vertical sync can pick a set that video.txt has no image for, and the checker then reports an error for it. A set must be shown when its latest publish lies before a vertical sync and the next set's earliest publish after it, both by the margin, the image is enabled and the frame that follows ends before the stimulus does. An overlay must be shown under the same rule with its publish taken as 5 ms after the PA frame's last line. That 5 ms is an assumption of the cases, since the specification gives the converter no deadline.

The estimate counts register accesses as taking no time. In pa_overlay_speckle the testbench took 430 µs for the 804 register writes and the 250 µs wait before the first line, against the generator's 250 µs, so the lines came 176 to 180 µs later than the estimate. The first active line came 21 µs after reset_n rose rather than 55 µs, and the stimulus therefore stood about 210 µs later against the raster than estimated, which is more than the margin of about 202 µs. No check failed from it in that case, but a register write or publish placed close to a vertical sync can be judged against the wrong side of it (``make sim-full SIM_FULL_CASES=pa_overlay_speckle``, seed 1).

The steps that write video registers refuse what the testbench cannot judge: a colour table load while the overlay is enabled, the overlay enabled before a table is loaded, and an offset beyond 512 or 80. The 50 µs before a stop is needed because link_up falling aborts a set whose last line the sequencer has not yet written to the lanes, while the generator counts a set complete once its last line is sent. A stopped link shortens the run. The Verilator testbench of commit 9b6eae7 simulated 30 µs a second with the link sending idle columns and 73 µs a second with the forwarded clock stopped, each over 2 ms on one core.

Four-state run
--------------

``make sim-icarus`` builds the top-level testbench with Icarus Verilog 13 in four-state logic and runs the case four_state_short to its end. The case sends one set of five angles and four lines per angle, so the run covers link training, compounding, the drain into the SDRAM, the publish, register traffic over the USB bridge and the first 30 lines of the first video frame. The case must pass every check of the testbench, as in Verilator. Before it, a run of the same case that forces ``vid_de`` unknown for 100 ns at 25 µs and stops at 30 µs must fail on the unknown level. The target fails if the build fails, if the build log holds any Icarus message other than the three known kinds listed in mk/sim.mk, if the planted run passes, or if the case fails, has no verdict or reaches its wall-clock limit of 2,700 s.

Each group of control outputs is judged from the first release of its domain's reset after ``reset_n`` rises, and then on every change until the end of the case, including later resets of that domain. A group is not judged before ``reset_n`` has been high for ``+xcheck_delay_ns`` (1 µs). An unknown or floating level fails the case.

=============================================================== ============================= ===================================
Output                                                          Domain                        Judged from the release of
=============================================================== ============================= ===================================
``link_fc_p``                                                   link                          ``link_reset``
``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``   SDRAM                         ``sdram_reset``
``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``                  SDRAM                         ``sdram_reset``
output enables of the 32 ``sdram_dq`` pins (``tristate_bit``)   SDRAM                         ``sdram_reset``
``sdram_ba``, ``sdram_a``, while ``sdram_cs_n`` is low          SDRAM                         ``sdram_reset``
``vid_clk``, ``vid_hsync``, ``vid_vsync``, ``vid_de``           pixel                         ``pixel_reset``
``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``                        usb                           ``usb_reset``
output enable of ``usb_data`` and ``usb_be`` (``drive_at_pin``) usb                           ``usb_reset``
``led``                                                         core                          ``core_reset``
``usb_reset_n``, ``usb_wakeup_n``, ``vid_scl``, ``vid_sda``     oscillator and pads           ``reset_n``, after 1 µs
=============================================================== ============================= ===================================

The top level has no other control output. ``sdram_ba`` and ``sdram_a`` are free while ``sdram_cs_n`` is high, so they are judged only with a command. The data on ``sdram_dq``, ``usb_data`` and ``usb_be`` is judged by the SDRAM and USB models while the FPGA drives it, and ``vid_rgb`` is judged by the video checker against the expected screen. Internal enables and valids are not judged.

Outputs are not judged while their domain is still in reset after ``reset_n`` rises. The link domain leaves reset after the 256 power-on cycles of the 25 MHz clock (10.2 µs), and the other domains after a further 256 cycles of PLL lock (20.5 µs), each plus its synchronizers. Icarus does show unknown levels in that time. A 30 µs Icarus run of point_linear_n5 (``+stop_after_us=30``) with the earlier check, which judged every output from 1 µs after ``reset_n`` rose, reported ``vid_hsync``, ``vid_vsync`` and ``vid_de`` unknown from 2.0 µs to the first ``pixel_clk`` edge at 2.43 µs, ``led`` unknown from 2.0 µs past 2.43 µs, the SDRAM command pins, ``sdram_ba`` and ``sdram_dqm`` unknown for one ``sdram_clk`` cycle from 2.609 µs, and ``sdram_a`` unknown from 2.649 µs with ``sdram_cs_n`` high. These come from registers that have no value before the first edge of their clock, while the domain is held in reset.

================================================ ============ ======= ============ =========
Run                                              Simulator    Verdict Simulated    Wall time
================================================ ============ ======= ============ =========
four_state_short                                 Icarus 13    PASS    711.056 µs   832 s
four_state_short, planted unknown on ``vid_de``  Icarus 13    FAIL    30.000 µs    
four_state_short                                 Verilator 5  PASS    711.056 µs   29 s
================================================ ============ ======= ============ =========

The figures come from the RTL of e60f425, with other jobs loading the machine. The Icarus rows are one run of ``make sim-icarus``, which exited 0 after 861 s, of which 29 s went to the Icarus build and the planted run. The planted run failed with 17 errors, the first being ``pins: unknown level after reset: vid_clk 0 hsync 0 vsync 0 de x``. The Verilator row is ``python3 tb/run_cases.py --seed 1 --simulator build/sim/verilator/Vstraiten_tb --cases-dir build/cases --out-dir build/sim/vcheck four_state_short``. Both runs used the case seed 2087353471 and ended at the same simulated time.

The RTL rewrites that Icarus needed are a cast on a conditional between two enum constants and a packed array read through an intermediate signal or a shift (see the testbench guide, "Simulator subset"). They change no behaviour. ``scripts/check_equivalence.sh 2c91079 set_tracker sequencer_tables set_sequencer pa_raw_path overlay_pixel overlay_walk overlay_converter host_bridge`` proved all eight modules equal to their versions at 2c91079, each flattened, with the registers matched by name and two cycles of induction, in 28 min 37 s. ``scripts/check_equivalence.sh --self-test`` shows the check failing on a probe with one changed state transition (tests/cases/flow/equivalence_probe.sv). Neither runs in CI.

Fixed-point error
-----------------

The floating-point model uses the same geometry before quantization: real ray origins and directions, real rotation by the steering angle, real depth and distance, linear interpolation at the real depth and lateral fraction, the real raised-cosine taper, the weight w/256 and the real gain 256/Σw. Nothing in it is rounded. Its output is compared with the fixed-point output before any saturation of the real value, which never exceeds 255.

The depth error δr of a member pixel comes from four sources: the rounding of the rotated direction to 2^-14 (each component is off by at most (1 + 2√2)·2^-15 after the table rounding of ex, ez, c and s), the origin rounding to 2^-8 pixel, the rounding of Rx, Rz, R0 to 2^-16 sample, and the rounding of P to 2^-12. With ρ the largest distance from a ray origin to a valid member pixel (ρ ≤ 320 px at P = 2) and X, Z the largest column and row distance from an origin::

    δr ≤ P·(√2·(1 + 2√2)·2^-15·ρ + √2·2^-9) + (X + Z + 1)·2^-17 + abs(P̂ − P)·ρ
    δd ≤ √2·(1 + 2√2)·2^-15·ρ + √2·2^-9 + 2^-17 + 2^-8

δd includes the floor of nL and nR to 2^-8 pixel. For the geometries of the cases, δr ≤ 0.117 samples and δd ≤ 0.060 pixel. The largest errors measured on the cases are 0.052 samples and 0.030 pixel.

Per angle, with Λ the largest sample step within one sample of the pixel's depth on either ray, Δ = abs(vR − vL), W the strip width at the pixel (nL − nR in pixels), Δτ the taper step between the two rays, v the interpolated sample and tw the product of taper and weight (u1.8 as a fraction)::

    δf = 2^-8 + δd / W
    e_v = 2^-5 + Λ·(δr + 2^-4) + Δ·δf
    e_t = 2^-8 + Δτ·δf
    e_q = 2^-6 + tw·e_v + v·(2^-9 + (w/256)·e_t)

The terms 2^-4 and 2^-8 are the truncation of fr and f. The terms 2^-5, 2^-8, 2^-9 and 2^-6 are the roundings of v, t (with the taper table), tw and q. For the output, with Ĝ = G/2^15 and W = Σw/256::

    abs(out − out_real) ≤ 1/2 + Ĝ·Σ_a e_q,a + (Σ_a c_a)·abs(Ĝ − 1/W)

where c_a are the real contributions. Pixels where only one of the two models takes a contribution from an angle are left out. These are pixels within about δr of the last valid depth (639 samples) or within δd of the first or last ray, at most 46 pixels in any frame of the cases. Where the two models put a pixel in neighbouring strips, the interpolated value is continuous across the ray, and the same bound holds.

For any data (Λ = Δ = 255 and v = 255 everywhere) the bound is at most 59 LSB for the steered-linear probes and 65 LSB for the convex probes, because a full-scale step between neighbouring samples turns the 1/16-sample truncation of fr into 16 LSB. On the speckle and point scenes of the cases the largest error is 3.0 LSB, the mean error is at most 0.31 LSB, and no pixel exceeds its own bound (largest ratio 0.94).

Check it with ``PYTHONPATH=model python3 -m straiten_model.bound --case tests/cases/<name>.json``. It ends with ``N passed, N failed`` and exits nonzero when any pixel exceeds its bound.

The bound takes one weight and one gain for each angle, so it does not cover curve mode, and the check counts a configuration in curve mode as failed. The error of the weight and gain curves against exact depth-dependent weights is stated in the specification ("Curve accuracy").
