=======================================
Weisshorn-RNS Interface
=======================================

1 Operation
===========

Weisshorn-RNS converts tiles of 256 coefficients from the input base Q to the output base P. Software writes the
constants of a base pair into the constant bank over AXI4-Lite, one 256-bit row at a time through a staging register.
It then queues one tile at a time on a constant set. The scratchpad streams the tile's coefficients in over the load
stream, one coefficient per beat, and takes the converted coefficients from the result stream in the same order.

The engine holds two tiles of input data and up to eight constant sets (seven at L = 6). Loading, queueing and
constant writes for later tiles overlap with the computation of the running tile. With the next tile loaded and queued
in time, the result stream carries one coefficient every L + 1 core cycles without a gap between tiles.

The arithmetic, the pipeline and the reset rules behind this description are derived in the specification
(doc/specification.rst). L is the lane count (``LANES``), planned at 6.

2 Ports
=======

The ports are listed in the table below, in the order of the module header. Inputs marked static are held constant
within a mode.

=================  ====  =====  ==========  ============================================================
Port               Dir   Width  Clock       Description
=================  ====  =====  ==========  ============================================================
clk_core           in    1                  core clock, 943 ps or 800 ps (func), 10 ns (test)
clk_fabric         in    1                  AXI4-Lite clock, 1,887 ps (func), 10 ns (test)
rst_core_n         in    1      async       core domain reset, asserted low
rst_fabric_n       in    1      async       fabric domain reset, asserted low
load_valid         in    1      clk_core    load beat valid
load_ready         out   1      clk_core    load beat accepted
load_data          in    256    clk_core    one coefficient in base Q, one slot per lane
result_valid       out   1      clk_core    result beat valid
result_ready       in    1      clk_core    result beat taken
result_data        out   256    clk_core    one coefficient in base P, one slot per lane
s_axil_awvalid     in    1      clk_fabric  write address valid
s_axil_awready     out   1      clk_fabric  write address ready
s_axil_awaddr      in    12     clk_fabric  write byte address
s_axil_awprot      in    3      clk_fabric  ignored
s_axil_wvalid      in    1      clk_fabric  write data valid
s_axil_wready      out   1      clk_fabric  write data ready
s_axil_wdata       in    32     clk_fabric  write data
s_axil_wstrb       in    4      clk_fabric  byte strobes, used by STAGE only
s_axil_bvalid      out   1      clk_fabric  write response valid
s_axil_bready      in    1      clk_fabric  write response ready
s_axil_bresp       out   2      clk_fabric  OKAY (0) or SLVERR (2)
s_axil_arvalid     in    1      clk_fabric  read address valid
s_axil_arready     out   1      clk_fabric  read address ready
s_axil_araddr      in    12     clk_fabric  read byte address
s_axil_arprot      in    3      clk_fabric  ignored
s_axil_rvalid      out   1      clk_fabric  read data valid
s_axil_rready      in    1      clk_fabric  read data ready
s_axil_rdata       out   32     clk_fabric  read data
s_axil_rresp       out   2      clk_fabric  OKAY (0) or SLVERR (2)
scan_en            in    1      static      scan shift enable, also the test enable of the clock gates
test_mode          in    1      static      holds every reset copy deasserted
scan_in            in    8                  scan chain inputs 0 to 7
scan_out           out   8                  scan chain outputs 0 to 7
=================  ====  =====  ==========  ============================================================

The func mode has scan_en = 0 and test_mode = 0, with clk_core at 943 ps in the 1.06 GHz block and at 800 ps in the
1.25 GHz grade. The shift mode has scan_en = 1 and test_mode = 1, and the capture mode scan_en = 0 and test_mode = 1,
both with the two clocks at 10 ns from one tester waveform (specification, section 7.1). Everything below describes the
func mode.

3 Load and Result Streams
=========================

3.1 Beat Format
---------------

A beat carries one coefficient, with slot s in bits 32s + 31 to 32s. The residue of lane s is bits 32s + 27 to 32s of
its slot. The use of each part of a beat is given in the table below.

============================  =====================================  ===================================
Part of the beat              load_data                              result_data
============================  =====================================  ===================================
slot s < L, bits 27:0         residue x_s, any 28-bit value          residue y_s, below p_s
slot s < L, bits 31:28        ignored                                0
slot s >= L                   ignored                                0
============================  =====================================  ===================================

A load residue at or above q_s is taken modulo q_s. A result slot holds x mod p_s when the coefficient lies in the
exact range x < Q/2, and (x - Q) mod p_s when x >= Q/2 + L * 2^-10 * Q. In the band between, either may appear, and the
reference model gives the one that the engine produces. The derivation is in the specification, section 3.4.

3.2 Handshake
-------------

A beat is transferred at a rising edge of clk_core at which valid and ready are both high. load_ready does not depend
on load_valid, and result_valid does not depend on result_ready. Once result_valid is high, it stays high and
result_data stays unchanged until the beat is taken, except when rst_core_n clears the stream (section 9). load_valid
may fall without a transfer.

3.3 Tiles and Buffers
---------------------

A tile is 256 consecutive load beats, coefficient 0 first. The engine has two tile buffers and fills them in the order
0, 1, 0, 1 and so on, independently of the tile queue. load_ready is high while the buffer being filled is free, so a
tile can be loaded before or after it is queued. It is low only while both buffers hold tiles that have not been read
out, and while the core domain is in reset. While a buffer is free, beats are accepted in every cycle.

Tiles are paired with loaded buffers in order. Counting from the end of the last core reset, the k-th QUEUE command
runs on the k-th loaded tile. A QUEUE command that was dropped does not count. A tile starts when it is at the head of
the queue and its buffer is full. Its buffer is free again once its last coefficient has been read from the data bank,
and load_ready is high again from the second cycle after that read.

Results leave in coefficient order, and tiles in the order in which they were queued.

4 Registers
===========

4.1 Register Map
----------------

The registers sit on the AXI4-Lite port, with 12-bit byte addresses and 32-bit data. Address bits 1:0 are ignored. The
map is given in the table below.

=============  ==========  ==========  ===========  =================================================
Offset         Name        Access      Reset        Description
=============  ==========  ==========  ===========  =================================================
0x000          ID          RO          see 4.2      block identity and size
0x004          STATUS      RO, W1C     0            command, reset and engine state
0x010          COMMIT      WO          -            write the staging register into a constant row
0x014          QUEUE       WO          -            queue one tile on a constant set
0x020 + 4 s    STAGE[s]    RW          0            staging slot s, for s = 0 to 7
=============  ==========  ==========  ===========  =================================================

The responses are as follows:

* Every access to an address in the table is answered OKAY, except the out-of-range COMMIT and QUEUE writes of section
  4.4 and 4.5 and the held writes dropped by a core reset (section 9.1).
* A read of COMMIT or QUEUE returns 0. A write to ID is ignored.
* Any other address is answered SLVERR, a write to it is ignored and a read returns 0.
* s_axil_wstrb selects bytes for STAGE writes. COMMIT, QUEUE and STATUS act on the whole word and ignore it.

4.2 ID
------

The fields of ID are given in the table below.

=======  ============  ===================================================
Bits     Field         Value
=======  ============  ===================================================
31:16    MAGIC         0x5752
15:8     SETS          constant sets resident, min(8, floor(64 / (L + 3)))
7:0      LANES         L
=======  ============  ===================================================

4.3 STATUS
----------

The fields of STATUS are given in the table below. Bits 31:6 read 0.

=====  ============  ======  =============================================================================
Bit    Field         Access  Meaning
=====  ============  ======  =============================================================================
0      CMD_BUSY      RO      a COMMIT or QUEUE write has taken effect and its command is not done
1      CORE_RESET    RO      the core domain is in reset, as seen in the fabric domain
2      DROP_CORE     W1C     a command was dropped by a core reset. Kept in the fabric domain
3      DROP_FABRIC   RO      a command was dropped by a fabric reset. Kept in the core domain, cleared when
                             the core accepts the next command
4      ENGINE_BUSY   RO      a tile is queued or has not yet written its last result, synchronized from the
                             core domain
5      RESULT_STALL  W1C     a result beat was offered and not taken (result_valid high, result_ready low).
                             Kept in the core domain
=====  ============  ======  =============================================================================

DROP_FABRIC, ENGINE_BUSY and RESULT_STALL pass through a two-flop synchronizer, so they follow the core domain after
two or three fabric cycles.

RESULT_STALL is set at the end of every clk_core cycle in which result_valid is high and result_ready is low. A write
to STATUS with bit 5 at 1 clears it, and a write with bit 5 at 0 leaves it. The clear crosses to the core domain as a
toggle through a two-flop synchronizer and takes effect at the third clk_core edge after the clk_fabric edge that takes
the write. The toggle reaches the first stage with a path delay t_path (the flop's clock-to-output, the wire and the
stage's setup: at most 238 ps at SS in the block and 179 ps in the grade), so a clk_core edge within t_path after the
write's edge moves the clear one edge later. If a beat is stalled in the cycle that ends with that edge, the flag stays
set. A core reset clears the flag, and a fabric reset of at least the minimum length (section 9) leaves it.

The lag of a read follows from these crossings. A read whose AR transfer is taken three fabric cycles or more after the
end of a stalled core cycle returns 1, unless a clear or a core reset has acted since, and one taken within two fabric
cycles of it returns the earlier value. A clear acts no later than 3 T_core + t_path after the write's edge. The next
clk_fabric edge, at the latest edge floor((3 T_core + t_path) / T_fab) + 1 after the write's edge, loads the first
synchronizer stage, and a read whose AR transfer is taken two edges after that or later returns 0, unless a later stall
has set the flag again. With T_fab of 1,887 ps and T_core of 943 ps or 800 ps this is the fourth clk_fabric edge after
the write's edge. A read taken at the second edge, the first that can follow the write response, still returns the flag
from before the clear.

A fabric reset returns the clear toggle to 0 at the third clk_fabric edge after its pin falls. While the core copy of
the fabric reset is asserted, it masks the clear and holds the edge detector at the toggle's reset value, so the
return to 0 is never taken as a clear. For a reset of at least the minimum length this holds whatever number of writes
of 1 came before it and wherever its edges fall against the two clocks.

A write of 1 to bit 5 can still be lost, even when it is answered OKAY, if rst_fabric_n falls before the first clk_core
edge after the clk_fabric edge that takes the write. The flag then keeps its value. If the pin falls after that
clk_core edge, the clear takes effect. In the layout this boundary moves by the difference between the pin's delay to
the core copy and t_path, a few tens of ps.

Because ARREADY is low while the core is in reset (section 9.1), a read of STATUS waits for the reset to end. CORE_RESET
is the core domain's own reset copy passed through a two-flop synchronizer, so it can fall up to two fabric cycles after
ARREADY rises again, and the first STATUS read after a core reset may still show it as 1.

4.4 COMMIT
----------

A write to COMMIT copies the staging register into constant row SET * (L + 3) + WORD. Its fields are given in the table
below, and all other bits are ignored.

=======  ======  ===============================================================
Bits     Field   Range
=======  ======  ===============================================================
3:0      WORD    0 to L + 2 (word within the set, section 6)
10:8     SET     0 to SETS - 1
=======  ======  ===============================================================

A write with WORD or SET out of range is answered SLVERR and does nothing.

4.5 QUEUE
---------

A write to QUEUE queues one tile on constant set SET, given in bits 2:0. All other bits are ignored. A write with SET at
or above SETS is answered SLVERR and does nothing.

4.6 STAGE
---------

STAGE[s] holds slot s of the 256-bit staging register, that is bits 32s + 31 to 32s of the row that COMMIT writes. Bytes
are written by s_axil_wstrb. Slots at and above L ignore writes and read 0. A fabric reset clears the staging register.

5 Commands
==========

5.1 Execution Order
-------------------

COMMIT and QUEUE writes are commands that the core domain executes. A write takes effect at the clk_fabric edge at
which the later of its AW and W transfers is taken, and a held write at the edge at which it is released. A command
sets CMD_BUSY and is answered OKAY when it takes effect, and then crosses to the core domain.

The core's completion returns through a two-flop synchronizer, and CMD_BUSY falls when the crossing's acknowledge has
returned to 0. Let f be the clk_fabric edge at which the completion leaves that synchronizer. The request falls at
edge f + 1, the core's acknowledge falls at the third clk_core edge after that edge, and CMD_BUSY falls at the second
clk_fabric edge after the acknowledge. This is edge f + 4 with clk_core at 943 ps, and edge f + 3 or f + 4 at 800 ps.

Commands execute in the order of their writes. While CMD_BUSY is 1, a write to STAGE, COMMIT or QUEUE is held. Its AW
and W transfers are accepted, but it takes no effect and gets no response until CMD_BUSY is 0. It is released at the
next clk_fabric edge and takes effect as if written at that time. Writes to ID and STATUS are never held themselves,
but wait behind a held write like any other write (section 10). Reads are never held. The staging register therefore
never changes under a waiting commit, and a tile queued after a commit always runs with the committed word. Software
can send STAGE, COMMIT and QUEUE writes back to back without polling CMD_BUSY.

5.2 Waiting Commands
--------------------

A set is busy while any tile queued on it earlier has not yet written its last result. A commit to a busy set waits
until the set is free. Only tiles queued before the commit can delay it, because later QUEUE writes are held behind it.
A commit to a set that is not busy is written during a running tile as well, without disturbing it.

The tile queue holds four tiles, and the running tile keeps its entry until its last bank read. A QUEUE command waits
while the queue is full and is done once that read has freed an entry. A tile that waits for its data keeps its queue
entry, so software that queues a fifth tile while four have not finished their bank reads must keep the load stream
going.

A constant row takes effect for every tile queued after the commit is done. A set queued before it was ever committed
computes with whatever the constant bank holds, which is undefined after power-up.

6 Constant Sets
===============

A constant set has L + 3 words, and slot j of each word belongs to lane j. The words are given in the table below. The
values are defined in the specification, section 3.1, and the reference model writes them.

======  ==============  ====================================================================
WORD    Name            Slot j
======  ==============  ====================================================================
0       moduli          bits 31:22 k of q_j, bits 21:12 k of p_j, bits 11:0 floor(2^39 / q_j)
1       scaling         ((Q/q_j)^-1 * 2^34) mod q_j
2       correction      (-Q * 2^34) mod p_j
3 + d   diagonal d      ((Q/q_{(j+d) mod L}) * 2^34) mod p_j, for d = 0 to L - 1
======  ==============  ====================================================================

Every modulus must be a prime of the form 2^28 - k * 2^17 + 1 with 0 < k < 1024, and the 2L moduli of a set distinct.
The residue constants must be fully reduced, with bits 31:28 of their slots zero. The overflow estimate takes r_j from
the moduli word as written, without checking it against q_j, so any r_j below 2^11 gives the alpha_est of the
specification (section 3.4) computed with that value.

7 Latency and Rate
==================

Inside the block a coefficient is written into the result FIFO L + 14 cycles after its data bank read (20 at L = 6),
one cycle inside the limit of L + 15, at every L. At the ports this appears as follows.

Let cycle c be the clk_core cycle that ends with the edge at which the last beat of a tile is taken. If the engine is
idle, result_ready is high and the tile's QUEUE command was done (CMD_BUSY back at 0) before its first beat, its first
bank read is in cycle c + 2 and result_valid is first high, for its first coefficient, in cycle c + L + 17 (cycle c +
23 at L = 6). The latency from bank read to result write is therefore the cycle of the first result_valid less c + 3.
The timing of the first result is summarized in the table below.

==================================  =============  ===========
Event                               Cycle          At L = 6
==================================  =============  ===========
last load beat taken                c              c
last pair word written              c + 1          c + 1
first bank read                     c + 2          c + 2
first result write                  c + L + 16     c + 22
first result_valid                  c + L + 17     c + 23
==================================  =============  ===========

If the next tile is completely loaded before the running tile's last bank read, its QUEUE write took effect at least
2 (L + 1) + 10 core cycles before that read (24 at L = 6), and result_ready stays high, result beats come exactly every
L + 1 cycles (7 at L = 6), across tile boundaries as well. A tile then takes 256 (L + 1) cycles (1,792 at L = 6).

The lead covers the command crossing and the prefetch of the tile's words 0 to 2, which uses the cycle of each period
that carries no diagonal read. It is counted from the clk_core cycle in which the write's clk_fabric edge falls, and an
edge that comes less than the request's path delay before a clk_core edge counts in the next cycle. With a shorter lead
the next tile's first bank read comes L + 7 or more cycles after the last one, and the results are unchanged.

When result_ready is low, the result FIFO fills and bank reads wait for free entries. The pipeline never stalls, so no
result is lost and the order is kept. The FIFO holds ceil((L + 15)/(L + 1)) + 1 entries (4 at L = 6), which is enough
for the full rate to resume when result_ready returns.

8 Programming Sequence
======================

A typical session runs as follows:

1. Release both resets and wait until the readies of the AXI4-Lite port are high.
2. Read ID and check LANES and SETS.
3. For each word of a constant set, write STAGE[0] to STAGE[L-1] and then COMMIT with the set and word. Later writes
   are held while a commit is busy, so the writes can follow each other without polling.
4. Write QUEUE with the set number, once for each tile.
5. Stream each tile's 256 load beats, in the order of the QUEUE writes.
6. Take 256 result beats for each tile, in the same order.
7. Read STATUS at the end and check that DROP_CORE and DROP_FABRIC are 0. ENGINE_BUSY is 0 once the last tile has
   written its last result.

Sets may be rewritten while other sets are in use, as section 5.2 describes.

9 Resets at the Ports
=====================

The reset pins, their minimum length of three cycles of the slower clock and one of the faster (6.7 ns in func) and the
effect inside each domain are given in the specification, section 6. This section states what is seen at the ports. No
port completes a transfer while the logic behind it is in reset.

9.1 Core Reset Alone
--------------------

While rst_core_n is low, and until its copies release, the following holds:

* load_ready is low. A partly loaded tile is discarded, and full buffers count as empty. After the reset, loading
  starts again with coefficient 0 into buffer 0, so every tile that had not started must be loaded again.
* result_valid is low. A beat that was shown and not taken is withdrawn, and the results of running tiles are lost.
* The tile queue is emptied, so every tile that had not finished must be queued again.
* s_axil_awready, s_axil_wready and s_axil_arready are low. A response that is already valid stays valid until it is
  taken. A write of which only the address or only the data was accepted before the reset completes after it.
* A command whose completion has not reached the fabric domain is dropped, CMD_BUSY falls and DROP_CORE is set. A
  commit may already be in the constant bank, so software repeats the command, which is safe because a commit writes
  the same row again and the queue is empty.
* Every STAGE, COMMIT or QUEUE write that is held when the core reset reaches the fabric domain is answered SLVERR and
  takes no effect, also when the command in front of it has completed and DROP_CORE stays 0.
* RESULT_STALL and DROP_FABRIC are cleared.
* Apart from these flags, the registers, the staging register and the constant bank keep their contents.

9.2 Fabric Reset Alone
----------------------

While rst_fabric_n is low, and until its copies release, the following holds:

* All AXI4-Lite outputs are low. A transfer in progress is abandoned without a response, so the master must be reset
  with the port.
* The registers and the staging register are cleared, so STATUS reads 0 apart from DROP_FABRIC, ENGINE_BUSY and
  RESULT_STALL (section 4.3), and constants must be staged again.
* The streams and the core domain carry on. Queued and running tiles, full buffers and a partly loaded buffer are kept,
  loading continues, and results keep coming.
* A command that the core had not yet executed is dropped and DROP_FABRIC is set. A command already executed stays in
  effect. Later QUEUE writes pair with the loaded tiles in order, continuing the count of section 3.3.

9.3 Both Resets
---------------

When both pins are low together, each domain is cleared as in sections 9.1 and 9.2, and both drop flags and
RESULT_STALL read 0 after the reset. The engine is then in its power-up state, except that the constant bank keeps its
contents.

Resets whose pins are never low together are resets of one domain each. Once rst_core_n has risen, a fabric reset
drops every command that the core has not yet executed and sets DROP_FABRIC for it (section 9.2), also for a command
whose write was taken in the first fabric cycles after the core reset.

9.4 First Access After a Reset
------------------------------

After a pin rises, its copies release at the second rising edge of each clock, and the first transfer is taken at the
third rising edge. If the pin rises within the setup time of the first edge, each step moves one edge later. The
outcome for each port is given in the table below.

=================  ====================================  ========================================================
Reset that ends    Load and result streams               AXI4-Lite
=================  ====================================  ========================================================
rst_core_n         first beat at the 3rd clk_core edge   first AW, W or AR transfer at the 3rd clk_fabric edge
rst_fabric_n       not interrupted                       first transfer at the 3rd clk_fabric edge
both               first beat at the 3rd clk_core edge   first transfer at the 3rd clk_fabric edge after the later
                                                         of the two pins rises
=================  ====================================  ========================================================

A beat or access presented in an earlier cycle is not lost. It waits, because the ready stays low until that edge.

10 Requests That Meet
=====================

Where two requests can meet on one address or resource, the outcome is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - Data bank port
     - compute read and load write in the same cycle
     - The compute read wins and the write waits one cycle. Reads take one cycle in L + 1, so a write never waits
       longer, and the load stream is not slowed.
   * - Data bank address
     - load write into a buffer that is being computed
     - Cannot occur, because a buffer is loaded only once its last coefficient has been read.
   * - Constant bank port
     - diagonal reads, prefetch of a set's first three words, commit
     - A running tile reads one diagonal in each of L cycles of every period of L + 1. The prefetch and commits use
       the remaining cycle, and every cycle when no tile is running. The order between a prefetch and a commit is free,
       because a commit never writes a busy set and the prefetch reads only busy sets.
   * - Constant set
     - commit to a set that a queued or running tile uses
     - The commit waits until every tile queued on that set before it has written its last result. Tiles queued after
       the commit do not count.
   * - Staging register
     - STAGE write while a commit waits
     - The write is held until the commit is done (section 5.1).
   * - Tile queue
     - QUEUE command with four tiles in the queue, the running tile included
     - The command waits, and CMD_BUSY stays 1, until the running tile's last bank read.
   * - Any register
     - AXI4-Lite write and read in the same cycle
     - The read returns the value before the write.
   * - DROP_CORE
     - write 1 to clear at the edge at which a core reset sets it
     - The set wins, and the bit reads 1.
   * - RESULT_STALL
     - stalled result beat in the core cycle in which a clear acts
     - The set wins, and the bit reads 1 (section 4.3).
   * - RESULT_STALL
     - write 1 to clear and a fall of rst_fabric_n
     - The clear can be lost, even when the write is answered OKAY, if the pin falls before the first clk_core edge
       after the clk_fabric edge that takes the write. A pin that falls later leaves the clear in effect.
   * - Write channels
     - AW and W transfers
     - Either may come first, or both together. One write is taken at a time. The next write's AW and W are taken
       only after the response of the one before has been taken, so a write to ID or STATUS issued behind a held write
       waits for it.
   * - Read and write
     - a read and a write to different registers
     - They proceed independently, one of each at a time, and their order is free.
   * - Result FIFO
     - result_ready low while coefficients are in flight
     - New bank reads wait for a free entry. Coefficients already in flight are written into their reserved entries.
