.. ===========================================================================
.. hold_buffers.rst  Cells added after placement, and the hold repair
.. ===========================================================================

=====================================
Hold buffers: cause and fix
=====================================

The trial placement held 52,150 cells at L = 6, and the routed block of commit 28742a2 held 61,260. The cells added
after synthesis were counted by origin on the final database with ``make report-cells`` (scripts/cell_origin.tcl),
which classes each cell by the name that the flow's step gives it, and each chain of hold buffers by the pin that it
ends on. Hold buffers were by far the largest group, and shift paths the largest class among them.

1 Diagnosis
===========

The tree of 28742a2 was rebuilt and timed before any repair, and every endpoint with less than the 10 ps repair margin
was listed with its worst scene and its clock pair. The deficits in the table below are the sums of (10 ps - slack)
over those endpoints, from that run.

========================================  =========  ===========  ========
Endpoint class, worst scene               Endpoints  Deficit ps   Worst ps
========================================  =========  ===========  ========
scan input, core to core, shift FF        2,794      19,231       25.2
D, fabric to core, shift SS               199        17,683       96.4
bank input, FF                            319        4,142        35.5
D from an input port, shift FF and SS     463        3,168        47.6
others                                    63         773          127.1
========================================  =========  ===========  ========

Two causes stand out.

* Shift paths. The chains were stitched by location before the tree existed, so about half the hops joined flops on
  different leaves of the tree. At the fast corner, none of the 4,628 hops between flops of one leaf was within
  10 ps of a hold miss, while 2,834 of the 4,373 hops between leaves were. A hop between leaves sees the skew of the
  two leaves and the derate of both uncommon branches, and its data path is a bare wire from QN to SI.
* Fabric to core in the shift mode. The tester drives both clocks with one waveform, so the shift mode times the
  command crossing as synchronous. The fabric tree was shallow: its registers were clocked at 158.3 ps at SS against
  the core's 261.7 ps, so the command capture registers missed hold by up to 96 ps, and each needed a chain of
  buffers.

The bank inputs need 55 ps of hold (the memory view's 50 ps, with the 10% derate of a typical-only view) at every
corner. The input-port class comes from port registers behind deep gated branches, which are clocked later than the
register nearest the mean arrival that the port budgets count from.

2 Fix
=====

Three changes went into the tree step (flow/cts.tcl), all in one run:

* After the tree is built, each chain segment is reordered leaf by leaf, nearest leaf next and nearest flop first
  within a leaf. The first and last flop of each segment keep their places, so the ports, the lockup latch of chain 7
  and the chain ends stay. Hops within one leaf went from 4,628 to 8,345 of 8,992.
* Four buffers ahead of the fabric root bring the fabric tree's mean arrival at SS to 253.8 ps, against 261.7 ps for
  the core.
* Hold is repaired at the tree to the 10 ps margin that the routed round keeps, where it was 5 ps. The routed round
  then found hold at +10.1 ps and had nothing to repair.

The hold uncertainty stays at 10 ps and the routed round's margin at 10 ps. No constraint changed.

3 Result
========

The counts before and after are given in the table below, from ``make report-cells`` on each final database.

=============================  ==============  ==============
Cells by origin                28742a2         after the fix
=============================  ==============  ==============
synthesis (resized or not)     50,147          50,163
clock tree                     571             571
hold repair                    8,398           3,942
setup repair                   1,735           1,738
electrical repair              20              10
port buffers                   380             380
scan lockup and outputs        9               9
=============================  ==============  ==============

Hold buffers by the class of pin that their chain ends on are given in the table below.

=============================  ==============  ==============
Hold buffers, endpoint class   28742a2         after the fix
=============================  ==============  ==============
scan inputs (shift paths)      4,722           614
other registers                2,003           1,505
bank inputs                    1,094           1,300
port registers                 575             517
synchronizers                  4               6
=============================  ==============  ==============

Slack from sign-off's timing, before and after, is given in the closure record (closure_pass.rst). With the first two
changes alone (5 ps margin at the tree) the routed round added 555 hold buffers, and the flow's own figures on the
final database were +38.9 ps setup and +12.2 ps hold. With the 10 ps margin they are +47.9 ps and +10.1 ps.

Most of what remains in "other registers" is the command capture (u_cmd_core.cmd_data) in the shift mode. Its
registers sit behind the capture gate, whose branch is about 16 ps later than the core's mean at FF, and the staging
registers behind the fabric byte gates about 12 ps earlier than the fabric's mean. Balancing the means leaves those
28 ps.

4 Tried and dropped
===================

The bank clock buffers are timed where the step drops them, beside each bank's clock pin, and are then legalized into
the first row below the bank. The channels between banks hold no rows, and the clock pin sits at the top of the pin
edge, so the buffer ends up 30 to 50 um from its pin. A run that legalized each buffer before timing it, and aimed the
bank clocks 30 ps ahead of the registers' mean at FF, found no tree net among the 12 nearest that clocks a bank early
enough: the banks came 143 to 193 ps against a mean of 158.7 ps at FF, and the bank inputs took 1,903 hold buffers
against 1,300. That change was reverted.
