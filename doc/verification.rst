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
I columns(dec)                              idle columns of K28.5
T ns(dec)                                   wait, sending idle columns
S ns(dec)                                   stop the forwarded clock and data for that long, then resume with idle columns
=========================================== ==========================================================

Expected-results file (expect.txt):

=========================================== ==========================================================
Entry                                       Meaning
=========================================== ==========================================================
F set file                                  the next cine publish carries this set number and this frame (file of 122,880 bytes, one hexadecimal byte a line)
N set                                       this set number is never published
P frame status file                         the next raw PA header write for this PA frame has this status (good or bad); a good slot holds the file's 81,920 bytes
=========================================== ==========================================================

A publish that the file does not expect, or an expected publish that does not arrive before the stimulus ends plus 2 ms, fails the case.
