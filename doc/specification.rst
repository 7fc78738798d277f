=======================================
Weisshorn-RNS Specification
=======================================

1 Design
========

Weisshorn-RNS is the base-extension multiply-accumulate engine of the key-switching cluster. It takes tiles of 256
polynomial coefficients held in an input base Q = {q_0 .. q_{L-1}} of L prime moduli and returns the same coefficients
in an output base P = {p_0 .. p_{L-1}}. The conversion is the exact base extension with overflow correction of the
Cox-Rower architecture, as used in "A high speed coprocessor for elliptic curve", section Hardware architecture. The
block is one flat ASAP7 level, ``weisshorn_rns``, with the lane count L as its only sizing parameter (``LANES``).

For a coefficient with input residues x_i, lane i first scales its residue to ``xi_i = (x_i * (Q/q_i)^-1) mod q_i``. Every
lane then receives every scaled residue over a full crossbar and forms

::

    y_j = ( sum_i xi_i * ((Q/q_i) mod p_j)  -  alpha * (Q mod p_j) ) mod p_j

where alpha = floor(sum_i xi_i / q_i) is the number of times Q was overshot. A correction unit estimates alpha from
the top bits of the scaled residues and broadcasts it to all lanes.

The block contains the following units:

* a load unpacker, which pairs load beats and writes them into the lanes' data banks,
* L residue lanes, each with a data bank, a pipelined 28 x 28 bit multiplier, a 60-bit carry-save accumulator and two
  Montgomery reducers (one for scaling modulo q_j, one for results modulo p_j),
* an L-by-L crossbar that carries each lane's scaled residue to every lane,
* the correction unit, which forms alpha in three pipeline stages,
* a constant bank that holds the multipliers by diagonal, so that one read serves every lane,
* a result packer with a small result FIFO,
* a sequencer with the AXI4-Lite registers, the tile queue and the clock-domain crossing for commands.

The ports, registers and the behaviour seen at them are given in the interface description (doc/interface.rst).

2 Parameters
============

L is planned at 6 and may be set from 4 to 8. It is chosen from a trial placement as the value whose placed cell
count comes nearest 51,000 (section 11). The figures that follow from L are given in the table below.

=============================  ============================  ======  ======  ======  ======  ======
Figure                         Rule                          L = 4   L = 5   L = 6   L = 7   L = 8
=============================  ============================  ======  ======  ======  ======  ======
Cycles per coefficient         L + 1                         5       6       7       8       9
Cycles per tile                256 (L + 1)                   1,280   1,536   1,792   2,048   2,304
Bank read to result write      section 4.2                   18      19      20      21      22
Limit on that latency          L + 15                        19      20      21      22      23
Constant words per set         L + 3                         7       8       9       10      11
Constant sets resident         min(8, floor(64 / (L + 3)))   8       8       7       6       5
Result FIFO entries            ceil((L+15)/(L+1)) + 1        5       5       4       4       4
alpha width (bits)             ceil(log2(L + 1))             3       3       3       3       4
Accumulator terms              L products + alpha            5       6       7       8       9
=============================  ============================  ======  ======  ======  ======  ======

The constant bank has room for nine sets at L = 4, but the set fields of the COMMIT and QUEUE registers are three
bits wide, so the number of sets is limited to eight.

3 Arithmetic
============

The results are bit-exact against the reference model (model/rns_model.py). This section gives the rules that fix
every bit and derives the widths and margins.

3.1 Moduli and Constants
------------------------

Every modulus has the form q = 2^28 - k * 2^17 + 1 with 0 < k < 2^10, and all 2L moduli of a base pair are distinct
primes. The smallest modulus is 1025 * 2^17 + 1, so every modulus lies between 2^27 and 2^28, and q - 1 = 2^17 (2^11 - k)
is a multiple of 2^17. Residues are 28 bits wide and fully reduced.

The constants are stored premultiplied by R = 2^34, so that each Montgomery reduction returns a plain residue. For
output lane j and diagonal d they are given in the table below.

=========  =======================================  ======================================
Constant   Value                                    Use
=========  =======================================  ======================================
s_j        ((Q/q_j)^-1 * 2^34) mod q_j              scaling multiply of lane j
D_{d,j}    ((Q/q_{(j+d) mod L}) * 2^34) mod p_j     product of diagonal d in lane j
C_j        (-Q * 2^34) mod p_j                      correction term, multiplied by alpha
r_j        floor(2^39 / q_j)                        reciprocal for the overflow estimate
k_q, k_p   k of q_j and of p_j                      Montgomery reduction in lane j
=========  =======================================  ======================================

Because 2^27 < q_j < 2^28, the reciprocal satisfies 2^11 < r_j < 2^12 and fits in 12 bits.

3.2 Montgomery Reduction
------------------------

Each reducer computes REDC(T) = T * 2^-34 mod q for T < 2^60 in two steps of 2^17. A step takes m = (-T) mod 2^17, so
that T + m q is a multiple of 2^17. Since q - 1 = 2^17 (2^11 - k), the division is exact without multiplying by q:

::

    T' = (T + m q) / 2^17 = (T + m) / 2^17 + m (2^11 - k)

The step therefore needs a 17 x 11 bit multiply, an add and a shift. The bound after two steps follows from
T <= 2^60 - 1 and m <= 2^17 - 1:

::

    T1 = (T  + m q) / 2^17  <  2^43 + q               (44 bits)
    T2 = (T1 + m q) / 2^17  <  (2^43 + q + 2^17 q - q) / 2^17  =  2^26 + q

Because q > 2^27, 2^26 is less than q/2, so T2 < 1.5 q. One conditional subtraction of q then gives a fully reduced
result, and the final stage compares T2 with q and subtracts 0 or q.

3.3 Scaling and Accumulation
----------------------------

Lane i scales its input with xi_i = REDC_{q_i}(x_i * s_i). The product is below 2^56, and any 28-bit input is
accepted. An input at or above q_i is taken modulo q_i by the same multiply.

Lane j accumulates L products and the correction term before one reduction:

::

    y_j = REDC_{p_j}( sum_{d=0}^{L-1} xi_{(j+d) mod L} * D_{d,j}  +  alpha * C_j )

Each product is below 2^56, so the sum is below 8 * 2^56 + 8 * 2^28 < 2^59 + 2^31 < 2^60 at L = 8. A 60-bit
accumulator holds every case without overflow and meets the input range of the reducer in section 3.2. The
accumulator keeps its sum in carry-save form and resolves it once, in R1.

3.4 Overflow Estimate
---------------------

The correction unit takes t_i = floor(xi_i / 2^16), the top 12 bits of each scaled residue, and forms

::

    alpha_est = floor( (sum_i t_i * r_i + 2^22) / 2^23 )

One unit of alpha is 2^23 in this sum, because xi_i / q_i = (xi_i / 2^16) (2^39 / q_i) / 2^23. The offset 2^22 is half
a unit.

Both truncations round down, so the sum never exceeds the exact value 2^23 * sum_i xi_i / q_i. Rounding down in both
places gives the error a single sign, and the offset of half a unit can then absorb it from below without ever lifting
the estimate above alpha in the exact range. The loss in each term is bounded as follows:

* t_i drops less than 2^16 of xi_i, which weighs less than 2^16 / q_i < 2^-11 of a unit, because q_i > 2^27,
* r_i drops less than 1, which costs t_i / 2^23 < 2^12 / 2^23 = 2^-11 of a unit.

Each term is short by less than 2^-10 of a unit, and the whole sum by less than e = L * 2^-10 of a unit (at most 1/128
at L = 8).

Let x be the integer with residues x_i, 0 <= x < Q. The exact relation sum_i xi_i / q_i = alpha + x/Q gives

::

    alpha_est = floor( alpha + x/Q + 1/2 - delta ),   0 <= delta < L * 2^-10

The estimate behaves as follows over the input range:

* For x < Q/2, x/Q + 1/2 is below 1 and x/Q + 1/2 - delta is at least 1/2 - 1/128 > 0, so alpha_est = alpha exactly
  and y_j = x mod p_j.
* For x >= Q/2 + L * 2^-10 * Q, the argument is at least alpha + 1, and below alpha + 1.5, so alpha_est = alpha + 1
  and y_j = (x - Q) mod p_j. The output is then the residue of the negative value x - Q.
* In the band between, alpha_est is alpha or alpha + 1 depending on the truncated bits, and the reference model
  gives the outcome for each input.

Since Q is odd, the exact range is 0 <= x <= (Q - 1)/2. The sum is below (L + 1/2) * 2^23 < 2^27, so the estimate
lies in 0 .. L and is ceil(log2(L + 1)) bits wide (3 bits at L = 6). It reaches L when every scaled residue is close to
q_i - 1, because alpha is then L - 1 and x lies close to Q. At L = 8 this needs four bits.

4 Pipeline and Schedule
=======================

4.1 Slot Schedule
-----------------

In every period of L + 1 cycles, each lane's multiplier does the L diagonal products of coefficient n and the scaling
multiply of coefficient n + 1. The scaling result passes five stages (S1 to S5) into the lane's exchange register, and
every lane reads that register through the crossbar one cycle ahead of each diagonal product that needs it.

Two conditions fix the position of the scaling slot. The exchange register may be rewritten only at the end of the
cycle of its last read for coefficient n, which is the crossbar cycle of diagonal L-1. The new value must also be in
place for the crossbar cycle of diagonal 0 of coefficient n + 1. With slot 0 of the period holding diagonal 0, a
scaling multiply in slot p is written into the exchange register at the end of slot p + 4. The first condition gives
p + 4 >= L - 1 and the second p + 5 <= L, so p = L - 5 for L >= 6. At L = 4 and 5 that position does not exist, and
the scaling multiply takes the slot ahead of diagonal 0. At L = 5 the scaled residue then waits one cycle in the
exchange register.

The resulting order of the multiplier slots is given in the table below.

=====  ====================================  ==========================
L      Multiplier slots in one period        Scaling slot
=====  ====================================  ==========================
4      S, D0, D1, D2, D3                     ahead of diagonal 0
5      S, D0, D1, D2, D3, D4                 ahead of diagonal 0
6      D0, S, D1 .. D5                       after diagonal 0
7      D0, D1, S, D2 .. D6                   after diagonal 1
8      D0, D1, D2, S, D3 .. D7               after diagonal 2
=====  ====================================  ==========================

Each lane has two reducers because the scaling reduction (modulo q_j) and the result reduction (modulo p_j) fall into
the same cycle at some values of L.

4.2 Cycle Budget
----------------

Cycle 0 is the bank read cycle, in which a coefficient's address is presented to its data bank. The result write is
the cycle in which its result enters the result FIFO. The stages in between are given in the table below for L of 6
and more.

========  ======  ================  ==============================================================
Stage     Cycles  Cycle numbers     Work
========  ======  ================  ==============================================================
A         1       0                 data bank address (bank read cycle)
B         1       1                 bank data out, half select into the lane input register
S1, S2    2       2, 3              scaling multiply, radix-4 Booth partial products to carry-save
S3, S4    2       4, 5              Montgomery steps 1 and 2 on carry-save input
S5        1       6                 final subtraction into the exchange register
X         1       7                 crossbar into the destination operand register
M         L + 3   8 .. L + 10       L products in two stages with the scaling gap, accumulate
R1 to R3  3       L + 11 .. L + 13  resolve with the alpha term, Montgomery steps 1 and 2
R4        1       L + 14            final subtraction, result write
========  ======  ================  ==============================================================

The result write comes L + 14 cycles after the bank read (20 at L = 6), one cycle inside the limit of L + 15. At L = 5
the wait in the exchange register replaces the gap inside M, and the total is the same. At L = 4 the gap lies ahead of
diagonal 0 and M needs only L + 2 cycles, but the result stages keep their place, so the total stays L + 14 at every L.

The exchange is one register-to-register cycle, from lane i's exchange register through lane j's L:1 select into lane
j's operand register. The correction unit takes three cycles after S5: each lane forms t_i * r_i during X, the adder
tree sums the products and the offset, and the last stage completes the carry and broadcasts alpha. Each lane needs
alpha before R1, at least L + 2 cycles after X. A tag with the tile, the constant set copy and the coefficient index
travels with every coefficient.

4.3 Banks
---------

The block holds seven macros at L = 6, as given in the table below.

=============  ================  ===============  =====  =========================================
Instance       Macro             Size (um)        Count  Contents
=============  ================  ===============  =====  =========================================
data bank      fakeram_256x64    16.72 x 42.00    L      two tile buffers of 128 pair words
constant bank  fakeram7_64x256   33.25 x 46.80    1      constant sets, one 32-bit slot per lane
=============  ================  ===============  =====  =========================================

Word n of a tile buffer holds coefficients 2n (bits 31:0) and 2n + 1 (bits 63:32) of the lane's residue. Buffer 0 is
words 0 to 127 and buffer 1 words 128 to 255. The macros have no write mask, so the load unpacker pairs two beats and
writes the word whole. The compute side reads each word twice, once for each coefficient, so that every coefficient has
its own bank read and the odd coefficient of a pair keeps the latency of section 4.2. Compute reads take one cycle in
L + 1, and load writes use the others.

A constant set occupies L + 3 consecutive rows of the constant bank, starting at row s (L + 3) for set s. Slot j of a
row is bits 32j + 31 to 32j. The words of a set are listed in the table below.

======  ===============  =============================================================
Word    Name             Slot j
======  ===============  =============================================================
0       moduli           k of q_j in bits 31:22, k of p_j in bits 21:12, r_j in bits 11:0
1       scaling          s_j
2       correction       C_j
3 + d   diagonal d       D_{d,j}, for d = 0 .. L-1
======  ===============  =============================================================

In diagonal cycle d, lane j multiplies the scaled residue of lane (j + d) mod L by slot j of diagonal d, so one row
serves every lane. The constant bank is read once for each of the L diagonal products of a period. The remaining cycle
carries no diagonal read and serves the prefetch of words 0 to 2 and the constant commits.

Words 0 to 2 are prefetched into one of two shadow copies. The last coefficients of one tile and the first of the
next are in the pipeline together, and a bit in each coefficient's tag selects its copy. A set is busy from the queueing
of a tile that uses it until that tile's last coefficient has left R4, and a commit to a busy set waits. The rules for
commands and their order are given in the interface description.

The fakeram7_64x256 macro comes without a simulation model, so the project provides its own behavioural model for
simulation. Both fakeram Liberty views are typical only, so sign-off derates them by 10%, and every timing or power
figure that depends on them is an estimate.

4.4 Result FIFO
---------------

A bank read starts only when an entry of the result FIFO is reserved for that coefficient, one entry per
coefficient, so backpressure delays new reads and never stalls the pipeline. With reads every L + 1 cycles and the
latency bound of L + 15 cycles, at most ceil((L + 15)/(L + 1)) coefficients lie between bank read and result write at
one time. One more entry holds the beat at the FIFO head while it is handed over and its credit returns, which gives a
depth of ceil((L + 15)/(L + 1)) + 1 (4 at L = 6).

The depth also covers the full hold time of an entry. An entry reserved in cycle 0 is written in cycle L + 14, shown at
result_valid in cycle L + 15, taken at the end of that cycle, and its credit is seen in cycle L + 17 at the latest. It
is therefore held for L + 17 cycles, and ceil((L + 17)/(L + 1)) entries are needed (5, 4, 4, 3, 3 for L = 4 to 8), which
the chosen depth meets at every L.

5 Clocks and Modes
==================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other in the functional mode. It is built in two speed grades of the
same RTL, outline, pins and abstract: the 1.06 GHz block, which is the default build, and a 1.25 GHz grade. Their
targets are given in the table below.

==========  ==============  ==============  ============  ============  ===========  ================================
Clock       Period 1.06     Period 1.25     Period test   Setup uncert  Hold uncert  Domain
==========  ==============  ==============  ============  ============  ===========  ================================
clk_core    943 ps          800 ps          10 ns         28 ps         10 ps        lanes, sequencer core half, streams
clk_fabric  1,887 ps        1,887 ps        10 ns         28 ps         10 ps        AXI4-Lite, registers, staging
==========  ==============  ==============  ============  ============  ===========  ================================

Sign-off is at the slow corner (SS, 0.63 V, 100 C, 5% OCV), and hold is also checked at the fast corner. Every crossing
between the domains goes through a two-flop synchronizer wrapper or through a handshake whose data is held stable while
its request is synchronized. The data paths of such a handshake are bounded by a maximum delay of one core period
(943 ps, or 800 ps in the 1.25 GHz grade) instead of being cut, so that the data settle before the request arrives.

The STATUS field RESULT_STALL (interface, section 4.3) adds two crossings, both through two-flop synchronizers. The flag is kept in the core domain (``u_packer.result_stall_q``) and joins
CORE_RESET, DROP_FABRIC and ENGINE_BUSY in the fabric domain's STATUS synchronizer. Its clear is a toggle in the fabric
domain (``u_regs.stall_clear_q``), which changes once for each write of 1 and is taken into the core domain by a
synchronizer and an edge detector. A write is answered before the next one is taken, so the toggle holds each value
for at least two fabric cycles, and the core domain sees every change while T_core is below 2 T_fab.

Both clock trees enter from the west edge. Clock gates (section 7.2) sit at the root of each gated group. The
constraints of every mode set a transition target of 70 ps on the clock paths, which holds at every corner and at every
pin of both trees. The tree builder is given an aim of 60 ps at the slow corner and keeps a margin under the
constraints' target for what routing adds, so the register clock pins see about 46 ps after the tree is built. The
tree is built with a skew bound of 20 ps.

5.2 Port Budgets
----------------

Port delays count from the mean clock arrival over all registers of the port's clock. Every input is driven by a
BUFx4_ASAP7_75t_L and every output drives a fixed load. The budgets are given in the table below, with the time left
inside the block after the uncertainty.

=================  ==========  ===============  ===============  =========  =====  =============  =============
Ports              Clock       External 1.06    External 1.25    Min delay  Load   Left 1.06      Left 1.25
=================  ==========  ===============  ===============  =========  =====  =============  =============
load_*             clk_core    377 ps           320 ps           0 ps       4 fF   538 ps         452 ps
result_*           clk_core    377 ps           320 ps           0 ps       4 fF   538 ps         452 ps
s_axil_*           clk_fabric  943 ps           943 ps           0 ps       8 fF   916 ps         916 ps
=================  ==========  ===============  ===============  =========  =====  =============  =============

The stream budget is 40% of the core period in both grades. It is tight because the scratchpad abuts the south edge, so
the registers of each slot are placed in the south band directly above its pins (section 8.2). Because the budgets count
from the mean arrival, each port register must lie within 20 ps of that mean at every corner, which is the skew bound of
the tree. A register further off takes the difference out of the time left in the block.

Scan inputs have the same driver, and scan outputs drive 8 fF. In the functional mode the scan ports are idle and each
carries half a period of its own clock each way. scan_in[7] is timed against clk_fabric, because chain 7 starts in the
fabric domain (section 7.1), and every other scan port against clk_core, because every chain ends in the core domain.
In the test modes every port has 4 ns of the 10 ns period outside the block. test_mode is held constant within each
mode, and scan_en in every mode but scan_enable, which times it.

5.3 Modes
---------

The block is signed off in four modes, as given in the table below. The functional mode of the 1.25 GHz grade is named
func_1250 in its sign-off configuration, because the locked limits of the 1.06 GHz block bind the name func. The grade
is also signed off in func at the block's 943 ps and 377 ps budgets.

=======  =======  =========  ==========================================================================
Mode     scan_en  test_mode  Clocks
=======  =======  =========  ==========================================================================
func     0        0          clk_core 943 ps (800 ps in the 1.25 GHz grade), clk_fabric 1,887 ps, asynchronous
shift    1        1          both clocks at 10 ns, driven in phase by the tester
capture  0        1          both clocks at 10 ns, one pulse on both pins together (section 7.1)
scan_en  free     1          both clocks at 10 ns from one waveform, scan_en timed from its pin (mode scan_enable)
=======  =======  =========  ==========================================================================

6 Resets
========

6.1 Reset Copies
----------------

rst_core_n and rst_fabric_n are asserted low and asynchronous to both clocks. Each pin is synchronized into both
domains by a plain two-flop synchronizer of the pin level, so assertion and release are both synchronous. This gives
four copies. Logic resets synchronously from the copy of its own domain, and datapath flops have no reset. When
test_mode is 1, every copy is held deasserted, so that scan alone sets the state. A reset pin reaches nothing but its
two synchronizers in any mode.

An asynchronously asserted copy is avoided on purpose. It could drop an AXI4-Lite ready or valid in the middle of a
cycle, or clear one half of a handshake at a time the other half cannot see.

The synchronized reset is ORed into the enable of every clock gate of registers, so that gated registers are cleared.
The bank gates of the compact derivative (section 14.9) clock no register and take the bank's select alone. The reset
also gates load_ready, result_valid and the AXI4-Lite ready and valid outputs directly, so that no port completes a
transfer while the logic behind it is in reset.

6.2 Effect of Each Reset
------------------------

The effect of each reset is given in the table below. A reset of one domain alone leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Reset
     - Core domain
     - Fabric domain
     - Command crossing
   * - rst_core_n alone
     - Tile queue, buffer flags, load position, pipeline and result FIFO cleared. Data bank contents kept but counted
       empty. Constant bank kept.
     - Registers and staging kept. AXI4-Lite ready outputs low while the core is in reset.
     - Both halves cleared. A command in flight is dropped and DROP_CORE is set.
   * - rst_fabric_n alone
     - Untouched. Queued and running tiles, full and partly loaded buffers survive.
     - Registers, staging and AXI4-Lite cleared.
     - Both halves cleared. A command not yet executed is dropped and DROP_FABRIC is set.
   * - Both
     - As for rst_core_n alone.
     - As for rst_fabric_n alone.
     - Both halves cleared. Both drop flags cleared.

A drop flag is kept in the domain that was not reset, so the reset that drops a command does not clear its own flag,
and a command is never executed twice. Resets whose pins are never low together count as one reset of each domain, so
a fabric reset after a core reset has ended sets DROP_FABRIC for every command that it drops before the core executes
it. The constant bank is cleared by no reset, and its contents after power-up are undefined until committed.

6.3 Minimum Reset Length
------------------------

The minimum length of a reset pulse is three cycles of the slower clock and one cycle of the faster: 6.7 ns in the func
mode of both grades (3 x 1,887 + 943 = 6,604 ps, and 6,461 ps at 800 ps), and 41 ns with both clocks at the tester's
10 ns and test_mode at 0. This holds for each pin, alone or with the other. The bounds below are first derived without
path delays, which give three cycles of the slower clock, and the extra cycle covers the delays of the crossings.

The length follows from the two-flop copies and from the rule that both halves of every handshake are cleared at
once. Let the pin be low for W, and let T_s and T_f be the slower and the faster period. A copy asserts after at most
two cycles of its own clock plus the setup time of the first stage, and it releases no sooner than one cycle less the
hold time after the pin rises. The copies in both domains are therefore asserted together from at latest 2 T_s after
the pin falls until at earliest T_f after it rises. For every half of every handshake to be cleared at the same time,
this window must contain a full cycle of the slower clock, and with it at least one edge of each clock:

::

    W + T_f - 2 T_s  >=  T_s      so      W  >=  3 T_s - T_f

Three cycles of the slower clock meet this with T_f to spare (943 ps in func, 800 ps in the func mode of the 1.25 GHz
grade, 10 ns at the tester's clock), which covers the setup and hold windows of the first stages. Within the window,
each domain sees at least one edge with its copy asserted, so every synchronous control flop, every pipeline valid bit
and every gated register is cleared. In the shift and capture modes test_mode holds every copy deasserted, so the pins
have no effect there.

Both halves of the command crossing, its request and acknowledge synchronizer stages included, are cleared by the
copies of their own domain. A request that was in flight therefore cannot reach the other half once both have been
cleared.

The command request sets a second bound, in which T_fab is the fabric period and t_su the setup time of a first
stage. The fabric copy of either pin clears the request at the third fabric edge after the pin falls, and the core
domain samples the request and that pin through two-flop stages of the same depth. If the pin is still low at that
edge, which W >= 3 T_fab + t_su ensures without path delays, the request has fallen in the core domain by the cycle in
which the core copy ends. The core therefore never takes a request after a reset only to see it withdrawn during its
confirmation.

In the layout the request and the pin reach the core's first stages with different delays: the pin's way to the fabric
copy, the request flop's clock-to-output and the wire to the core's first stage add, and the pin's own way to the core
copy takes off. Static timing of release 1.2's routed layouts gave this difference as 120 ps in the block and 183 ps in
the grade at SS, setup included, for the request, and 132 and 141 ps for the RESULT_STALL toggle below. The bound is
then W >= 3 T_fab + 183 ps, which 3 x 1,887 ps + 39 ps does not meet. The minimum therefore adds a cycle of the faster
clock, which leaves 943 ps (800 ps in the grade) for these delays in func and 10 ns at the tester's clock. A simulation
of the crossings with each current layout's delays at SS and FF (``make check-reset-delays``) shows both faults at 5.7
ns and neither at 6.7 ns, in both grades and in the compact derivative.

The clear toggle of RESULT_STALL falls at the same fabric edge as the request, and its fall reaches the core domain as
the request's does, by the cycle in which the core copy ends, delays included. The core copy masks the edge detector's output and holds
its previous value (``u_packer.clear_last``) at 0, the toggle's reset value, so when the copy ends both inputs of the
detector are 0 and the fall is never taken as a clear. A fabric reset of the minimum length or longer therefore leaves
the flag as it is. In a shorter pulse that follows an odd number of writes of 1, the fall can arrive after the core
copy has ended and then clears the flag. A write of 1 that is taken shortly before the pin falls can be lost, as the
interface description states in section 4.3.

After the pin rises, a domain takes transfers from the third rising edge of its clock on. The first edge loads the
first stage, the second releases the copy, and the ready outputs are high in the cycle that ends with the third edge.
If the pin rises inside the setup window of the first edge, this moves one edge later.

6.4 Fabric Reset Below the Minimum
----------------------------------

A pulse on rst_fabric_n shorter than the minimum is outside this specification. Depending on where its edges fall
against the two clocks, it may assert only one of the pin's two copies, or assert both but end the core copy before the
cleared request has reached the core domain (W < 3 T_fab + t_su, section 6.3). Where both copies assert and the
request has fallen in the core domain before the core copy ends, section 6.2 holds. The other cases leave a command in
flight as given in the table below. A command already executed stays in effect in each of them.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Copies asserted
     - Command in flight
     - Drop flag and CMD_BUSY
   * - core copy only
     - dropped, or executed
     - DROP_FABRIC is set if the command was dropped. The fabric half keeps its request, so CMD_BUSY stays 1 until the
       next reset of either domain.
   * - fabric copy only
     - lost if the core had not yet taken it, otherwise executed
     - No drop flag is set, although the write of a lost command may have been answered OKAY.
   * - both, with the core copy ending first
     - taken by the core after its copy ends and withdrawn during the confirmation, so dropped
     - DROP_FABRIC is set, and a command that the core accepts within the next fifteen core cycles does not clear it.

7 Test
======

7.1 Scan
--------

Every flip-flop is replaced by a scan flop after the floorplan, and the chains are stitched by location after global
placement. There are 8 chains, balanced so that their lengths differ by at most one flop. Chains 0 to 6 hold core
domain flops. Chain 7 holds the fabric domain flops first and then core domain flops, with a lockup latch between the
two domains to absorb the skew between the clock trees.

The two stages of each of the four reset copies (eight flops) stay plain flops and are left off the chains. test_mode
holds every copy deasserted, so in test their outputs reach no logic and a scanned stage would add no coverage. The
other synchronizer stages are scanned like any other flop, and no chain ends on a first stage. The scan step's log
lists the eight flops left off, and the step stops if it finds any other number.

The spare flops of section 8.4 are on no chain either, with scan enable and scan input tied low. A change in metal that
takes spare flops leaves them off the chains, so its registers are not scanned. RESULT_STALL's seven flops are on the
chains (section 15.4).

Scan ports are scan_in[7:0] and scan_out[7:0]. The RTL ties scan_out to zero and leaves scan_in unread, and the chains
connect them after placement.

A test pattern is loaded in the shift mode, captured in the capture mode and unloaded in the shift mode. The tester
drives clk_core and clk_fabric from one waveform in both modes, so a capture is one pulse on both clock pins together.
Every flop then loads its functional input, the clock gates follow their functional enables, which the loaded state
sets, and test_mode keeps every reset copy deasserted. Because both domains capture on the same edge, the paths between
them are timed as synchronous in the capture mode, and their setup and hold are met at both corners like any other
path. A capture with one clock alone would need the other domain's captures masked, which the block does not provide.

The tester's side of the protocol is given in the table below. The figures for scan_en are the latest arrival of the
two grades' release 1.5 layouts at SS (the 1.25 GHz grade's) and the earliest at FF (the 1.06 GHz block's), by
``make report-scan-enable``.

=====================  ==========================================================================================
Item                   Rule
=====================  ==========================================================================================
Clocks                 clk_core and clk_fabric from one waveform, 10 ns period, low when idle, rising at 0 and
                       falling at 5 ns
Inputs                 change between 0 and 4 ns after a rising edge and are stable from then to the next one
Outputs                valid from 6 ns after a rising edge until the next rising edge
Load and unload        1,126 shift pulses, set by chain 7, with the unload of one pattern overlapping the load of
                       the next
Capture                one pulse in the capture mode after each load
scan_en                changed only in a 10 ns period without a clock pulse, before and after each capture. It
                       reaches its last pin 1.10 ns after the block's pin at the slow corner and its first after
                       81 ps at the fast corner.
test_mode              1 throughout the test. rst_core_n and rst_fabric_n are held high.
Entering test          test_mode and scan_en rise with both clocks idle, and the functional state is lost.
Leaving test           test_mode falls with both clocks idle, and a reset of both domains of at least the minimum
                       length of section 6.3 must follow before the functional mode, because the state left by the
                       last pattern, the reset copies included, is arbitrary.
=====================  ==========================================================================================

scan_en is timed in a mode of its own, scan_enable, which holds test_mode at 1 and leaves scan_en free, with both
clocks at the tester's 10 ns. Its paths to the scan enable of every scan flop and the test enable of every clock gate
(9,089 pins in release 1.2's layouts, section 15.4 for release 1.5) are timed against both trees, and its other paths are those of the shift and capture modes together.
scan_en has the budget of any other tester input, 0 to 4 ns after an edge from the mean clock arrival of either clock.
Setup at the next edge is exact, because that edge gives the first pulse after the change. Hold is checked at the edge
without a pulse, so the protocol adds a full period to the hold margin. On the release 1.1 layouts the setup slack of
scan_en is +4,576 ps (block) and +4,481 ps (grade) at the slow corner, and its hold slack +16.9 ps and +31.0 ps at the
fast corner.

7.2 Clock Gating
----------------

Clock gates are integrated clock-gating cells behind a wrapper (``rns_clock_gate``) with the test enable tied to scan_en,
so every gated register shifts in the shift mode. The gated groups are:

* each lane, when no tile is running,
* the exchange and accumulator registers of each lane,
* the configuration registers,
* the constant staging register,
* each data bank and the constant bank, by the bank's select (section 14.9),
* the lanes' and the correction unit's once-per-coefficient stages, by the age of their load (section 15.2).

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle, with the long edges north and south. It is sized for a starting utilization of 46%,
set low to leave room for the crossbar's wiring through the middle band. The area is

::

    A = (A_cells + A_macros) / 0.46,     W = sqrt(1.6 A),     H = W / 1.6

where A_cells is the synthesized cell area and A_macros the macros' own area. The macros count into the 46% as the cells
do, so the core is a little over twice the sum of both. The planned outline of 225 x 140 um
assumed 46,000 cells from synthesis.

The outline was fixed at RTL freeze (commit fc34657) from the synthesized area of that RTL at L = 6: 7,571 um2 of cells
(50,239 cells) and 5,770 um2 of macros, 13,341 um2 in all. That gives A = 29,002 um2, rounded up to whole rows and
sites as a core of 216.486 x 135.270 um (501 rows of 0.27 um, 4,009 sites of 0.054 um), 29,284 um2, with a 2.16 um
margin to the die. The flow now takes these two figures as given.

8.2 Pins
--------

The load and result streams share the south edge in the order of the scratchpad port. Each slot follows in turn from
slot 0 at the west, and within a slot the 32 load bits come first and the 32 result bits of the same lane after them,
each in ascending bit order. Slots 0 to L-1 take equal shares of the edge. Slots L to 7 carry no data and are packed at a
fine pitch at the east end, so that the lanes spread over the whole width. The four handshake pins (load_valid,
load_ready, result_valid, result_ready) sit in a small gap at the middle of the edge, because load_valid and
result_ready fan out to every lane and the middle halves their longest wire.

The west edge holds the AXI4-Lite pins, both clocks, both resets, scan_en, test_mode and the scan chains. The fabric
domain logic and the synchronizers are placed in the north-west corner, close to these pins.

8.3 Regions
-----------

The floorplan follows the data flow from the south edge up through each lane, as given in the table below.

=============  ===============================================================================================
Region         Placement
=============  ===============================================================================================
South band     stream port registers, load unpacker and result packer, each lane's share above its own slot
Lane columns   lane j above slot j, multiplier and reducers in the middle of the column
Middle band    crossbar trunk (horizontal, M4 and M6) along the top of the lane columns, correction unit at the
               centre of the lanes
North row      data banks 0 to L-1 above their lanes, constant bank at the centre, 4 um halos
West edge      AXI4-Lite, clock, reset and scan pins, fabric domain logic and synchronizers in the north-west
=============  ===============================================================================================

The data banks have all their pins on one vertical M4 edge (west in R0). Each data bank is placed as close above its
own lane column as the row allows. The row of seven macros is about 91% full, so the banks of the western half
(lanes 0 to 2) are placed in MY with their pins facing east and those of the eastern half (lanes 3 to 5) in R0 with
their pins facing west, each pin edge within one channel of its own lane's column. The constant bank sits at the centre
of the row in R0. Each bank's origin lies on an M4 track just below the core top, since the router reaches its pins
only on tracks. Keeping the macros
in one row at the north edge leaves the middle band free for the exchange and the alpha broadcast. Soft blockages keep
the channels beside the pin edges free for pin escape and for the hold buffers that every fakeram input needs.

Each lane's logic is placed in its own column, in lane order, by the floorplan (section 16.2). Global placement first
places with a region for each lane, by wire length alone, and then drops the regions and places again for timing
from those places, with every cell free.

Signals route on M2 to M7, with M1 used inside the cells. M8 and M9 carry power only.

8.4 Spare Cells
---------------

The base layers hold spare cells for later changes made in metal alone. They are placed in clusters at the centre of
each cell of a 20 um grid over the core, 11 columns by 7 rows. A centre that falls on a macro or its halo moves south to
just below it, toward the logic, where that is within 15 um, and is dropped otherwise or where another cluster already
stands within 10 um. Every register, port registers included, then has a cluster within 15 um (14.0 um at worst). Each
cluster holds the cells given in the table below, except that the four clusters in the channels of the macro row hold
the gates alone. ASAP7 has no two-input mux cell, so an AOI22 with an inverter serves as one.

========  ======================  =====  ===================================================================
Name      Cell                    Count  Use
========  ======================  =====  ===================================================================
flop_0/1  SDFHx1_ASAP7_75t_L      2      registers, state machines, synchronizer stages
inv_0..2  INVx2_ASAP7_75t_L       3      inversion, and the QN-to-D step that the base's own registers use
nand2     NAND2x1_ASAP7_75t_L     1      decode
nor2_0/1  NOR2x1_ASAP7_75t_L      2      decode, reset terms
aoi21     AOI21x1_ASAP7_75t_L     1      and-or terms, read multiplexer inputs
oai21     OAI21x1_ASAP7_75t_L     1      or-and terms
aoi22     AOI22x1_ASAP7_75t_L     1      two-input multiplexer with an inverter
xor2      XOR2x2_ASAP7_75t_L      1      edge and toggle logic
buffer    BUFx2_ASAP7_75t_L       1      drive, and delay for hold
tie_high  TIEHIx1_ASAP7_75t_L     1      constant 1 for a change
tie_low   TIELOx1_ASAP7_75t_L     1      ties the cluster's inputs
========  ======================  =====  ===================================================================

Every cell is named spare_cCC_rRR_NAME after its grid cell, so that a sign-off exception can name it. All inputs but
the flops' clocks are tied to the cluster's TIELO, and the outputs are left open. The gates, tie cells and tie nets
are marked dont_touch, so that repair neither sizes nor removes them. The flops are left free for the tree builder.
Each flop's clock pin is on a clock in the base: flop_0 on the clock of most registers within 15 um, and flop_1 on the
other clock where at least 8 of its registers are within 15 um, else on the same one. Eight clusters along the fabric
registers thus have one flop on each clock, and the rest have both on clk_core. A flop therefore takes its place in
the tree when the tree is built, and a change that uses it needs no clock wiring. D, SE and SI are tied low, so a spare
flop is on no scan chain and captures 0 in every mode. A change that takes one leaves it on no chain, and the scan
check counts such flops apart.

The channels of the macro row get no spare flops. Each bank's clock buffer takes its feed from the nearest nets of the
tree, and spare flops there put late leaves beside the banks, which clocked them after the registers instead of ahead
of them and cost hold buffers at every bank input.

The 59 clusters hold 877 cells (110 flops) and 107 um2, 1.2% of the cell area.

9 Power Grid
============

Rails run on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9. Power enters from bumps placed as two arrays,
VDD and VSS, each at a 50 um pitch and offset from the other by 25 um in both directions. Each pad is 16 um square
with M9 straps under it, and sign-off takes each pad's footprint on M9 as several source points. On the planned outline
the VDD array has its centres at (25 + 50 i, 25 + 50 j) um and the VSS array at (50 + 50 i, 50 + 50 j) um, which gives
12 VDD and 8 VSS bumps.

The static IR drop is held to 3% per rail, about 19 mV at 0.63 V. This is the block's own share, and the drop of the
cluster above it adds to it. For the analysis each data bank draws 3 mW and the constant bank 5 mW, as estimates. The
whole block is expected near 90 mW over 0.0315 mm2, about 2.9 W/mm2, so the grid is sized from an early power estimate
and idle lanes are clock gated. The 1.25 GHz grade shares the grid and the bumps. Its logic and memory power grow with
the core clock, by up to 943/800 = 1.18, so its drop is judged at its own workload power with the core clock at 800 ps.

10 Timing Paths
===============

The base threshold voltage is LVT. SLVT cells are used only by slack-driven swaps and are held to 28% of all cells.
The paths expected to limit the clock are the Montgomery steps, the carry-save accumulate, the exchange across the
middle band and the path from the data bank output into the lane input register. The exchange has no spare stage,
because the latency bound leaves none, so each lane pair must close in one register-to-register cycle.

11 Size and Lane Count
======================

At L = 6 synthesis is expected to give about 46,000 cells: 6,500 per lane with its two reducers, 2,000 in the
correction unit, 1,800 in the result packer and 3,000 in the sequencer and AXI4-Lite logic. The target of 51,000 cells
counts placed cells, which include repair and clock tree buffers and about five hold buffers on each fakeram input.
L is therefore chosen from 4 to 8 by the placed cell count of a trial placement, taking the value nearest 51,000, and
not by the synthesis count alone. The run record of the trial gives the synthesized and placed counts for each L tried.

12 Estimates
============

Figures that rest on the typical-only fakeram Liberty views are estimates. These are the timing of every path into
and out of a macro, the macro power of 3 mW and 5 mW, the static IR drop that follows from them, and the share of the
90 mW block power that the macros take. Sign-off derates the fakeram timing by 10% to cover the missing corners.

13 Changes in Metal Alone
=========================

A change after the base layers are fixed is built from spare cells, and only wires and vias change. The RTL change
is kept as a patch beside the change's own layout script, which runs on the routed base: it finds the signals it needs
from registers and ports by the logic they must contain, takes the nearest unused spares of each kind, connects them,
removes the wiring of every net whose pins changed, and routes those nets again. Synthesis of the patched RTL is the
reference against which equivalence proves the changed netlist. Each changed layout is signed off under its own
configuration, which also compares it with its base: base layers (every cell and filler in its place), pins, pin order
and outline unchanged, register logic unchanged but for the spare flops taken and any register whose input the change
rewires, and the grid layers V7, M8, V8 and M9 untouched.

The change may use M1 to M7 and the vias V1 to V6. A base net that gains a pin loses its wiring and is routed again over
its whole length, and such nets, the reset copies among them, reach M7. The router does not hold an incremental route
to fewer layers: a layer limit on the global routes is not kept by the detailed router, and a lower top layer for the
detailed router makes it treat the upper wiring as faults.

Release 1.2 built STATUS bit 5 RESULT_STALL (interface section 4.3) in this way. Its logic took 7 spare flops and 30
(grade) to 32 (block) spare gates, and its layouts build from release 1.2's commit. RESULT_STALL is now part of the RTL
and synthesized with the rest (section 15), and the spare cells stay for later changes.

14 Compact Derivative
=====================

The compact derivative is the 1.06 GHz block on a smaller outline, for a cluster floorplan that needs the same engine
in less area. It is synthesized from the RTL in rtl/ like both grades, with RESULT_STALL (interface, section 4.3), the
bank clock gates of section 14.9 and the stage clock gates of section 15.2, so its netlist is the 1.06 GHz block's.
L, the clocks, the modes, the port budgets and every limit of the block hold unchanged. The derivative is built with
``LAYOUT=compact`` from the same commit as the grades and signed off under its own configuration, which adds a die
area goal of 24,000 um2 and a workload power goal of 50.9 mW, at most 0.5 mW above the 50.35 mW that release 1.4's
trial with the stage gates gave. Its hold buffers, counted by origin (``make report-cells LAYOUT=compact``), may exceed
release 1.4's 2,901 by 10% at most, so 3,190. Its floorplan is designed again for the higher density, as given below,
and its settings are those of the block but for the values in flow/compact.tcl. Release 1.4 built the derivative
from release 1.2's RTL with the bank gates alone.

14.1 Outline
------------

The outline is a 1.6:1 rectangle sized for a starting utilization of 60% of the area frozen at RTL freeze (section
8.1):

::

    A = 13,341 um2 / 0.60 = 22,235 um2,     W = sqrt(1.6 A) = 188.6 um,     H = W / 1.6 = 117.9 um

Rounded up to whole rows and sites this is a core of 188.784 x 117.990 um (437 rows of 0.27 um, 3,496 sites of
0.054 um), 22,275 um2, with the block's 2.16 um margin. The die is 193.104 x 122.310 um, 23,619 um2, which is 23.4% less
than the block's 30,822 um2. The synthesized netlist with RESULT_STALL starts at 60.5% of this core.

14.2 Pins
---------

The pin rule is the block's (section 8.2). On the narrower south edge each of the six used slots takes 28.1 um
(32.7 um in the block), a pitch of 0.44 um for its 64 pins, each placed on the nearest M5 track. The west edge keeps its
134 pins below the lane 0 bank, from 3.1 to 73.7 um.

14.3 Bank Row and Channels
--------------------------

The seven banks take 6 x 16.72 + 33.25 = 133.57 um of the 188.78 um width, in the block's order and orientations. Each
pin edge needs a channel, so 55 um are shared by seven pin edges and the halos, against 83 um in the block. Each data
bank's channel is 6 um wide (8 um in the block), the constant bank's 14 um (16 um), and the halos 3 um (4 um). The
channels are given in the table below, with the pins that leave each one and the vertical tracks that cross it on M3,
M5 and M7 (pitch 0.036, 0.048 and 0.064 um).

===================  ==========  =======  ===============  ==========================================
Channel              Width       Pins     Vertical tracks  Banks
===================  ==========  =======  ===============  ==========================================
lane 0 and 1         6.0 um      139      384              bank 0 (east edge)
lane 1 and 2         6.0 um      139      384              bank 1 (east edge)
lane 2 and constant  20.0 um     660      1,283            bank 2 (east edge), constant bank (west edge)
constant and lane 3  6.0 um      139      384              bank 3 (west edge)
lane 3 and 4         6.0 um      139      384              bank 4 (west edge)
lane 4 and 5         11.2 um     139      717              bank 5 (west edge)
===================  ==========  =======  ===============  ==========================================

A data bank has 139 signal pins on its M4 edge, the constant bank 521. The data channels use about a third of their
vertical tracks, and the shared channel about half (two thirds of what the router's adjustment and the straps
leave), besides the M5 to M7 tracks over the two banks, which block only M1 to M4. The row needs 183.6 um, and the 5.2 um left over go to the channel of bank 5, whose back edge is flush with
the core's east edge. The data channels have no rows, since rows under 14 um wide get no taps. The shared channel keeps
rows near its mouth, where bank 2 is shorter than the constant bank. The hold buffers of the bank inputs and the bank
clock buffers therefore stand in the rows just below the halos and in the shared channel's mouth. Soft blockages keep
the channels and an 8 um strip below each mouth free of logic in global placement, and leave them to those buffers
afterwards.

14.4 Logic Region and Crossbar
------------------------------

Below the row, 189 x 72 um hold the lanes above their slots, the crossbar's trunk across the middle and the
correction unit at the centre. Each lane's logic lies between its bank and its slot, west to east in lane order, so
that its bank, stream and crossbar wires leave it on the side they go to. The floorplan check holds the median x of
each lane's cells between the middle of its bank and of its slot, with half a slot to spare, and in lane order.
Global placement starts from the lane regions of section 16.2, as in the grades. In the derivative the regions of
lanes 0, 1 and 4 are narrower than their cells need at the placement density of 0.74, and the placer raises their
target to at most 0.93 for the first placement, which is by wire length alone. The timing-driven placement then spreads
every cell at 0.74. The region holds about 13,400 um2 of rows, and the placed cells need about 8,600 um2 before the
tree and 9,100 um2 routed, which gives a local density near 68%.

Each lane's scaled residue (28 bits) and the correction's broadcast reach every lane, so every vertical cut through the
logic region is crossed by about 170 exchange nets. The cut at the centre also carries three lanes' 24-bit products into
the correction unit, and the constant bank's read bits for the lanes on the far side, about 340 nets in all. Below the
row, M4 and M6 offer about 2,500 horizontal tracks, so the crossbar takes under a quarter of them. A band of 10 um offers
208 tracks on M4 and 156 on M6, besides M2. The exchange keeps one register-to-register cycle, and the shorter lane
pitch (31.5 um against 36.1 um) shortens its longest route.

The trunk is not spread over the region. The crossbar's selection cells (about 335 OA332 cells) gather along the top
of the lane regions, below the bank row, and every lane's exchange bits run west to east past them. In the derivative
this band lies at 52 to 60 um under the constant bank, and with the stage gates one horizontal gcell edge there took one
track more than the global router's adjusted capacity (16 tracks), which stops the flow before detailed routing. The
timing-driven placement therefore keeps the cell density in the top 12 um of the lane regions, from one lane column west
of the constant bank to one east of it, at most 25% (trunk_density in flow/compact.tcl), and the band's density falls
from 0.67 to 0.17. The detailed placer would take this cap as a hard blockage, so it is removed before detailed
placement, and the repairs may place cells there afterwards. The grades keep no cap.

14.5 Bank Clocks
----------------

The banks' clock is set by design, as in both grades. A branch is tapped at the clock pin, ahead of the register
tree's root, and runs as a feed to a hub below the middle of the bank row, where two spines carry it to each bank's
gate and bank buffer (section 16.3). Each bank is clocked 45 ps ahead of the registers' mean arrival at FF, set on a
global route of the whole layout: delay buffers go in at the register tree's root until the latest bank meets its
aim, and trims then go in ahead of each earlier bank's gate as long as the bank stays at its aim or ahead of it. In the
derivative's shorter row the hub stands at 96.6 um, 62.3 um up, the feed takes two BUFx12f repeaters, the west spine
drives the constant bank and lanes 0 to 2 and the east spine lanes 3 to 5, with the block's cells.

The aim is set at FF because hold at the bank inputs binds there. The fakeram view asks for 50 ps of hold, 55 ps with
sign-off's 10% derate, and the uncertainty adds 10 ps, against a register's clock-to-output of about 20 ps at FF. The
branch is mostly wire, whose delay does not scale with the corner, and the register tree mostly cells, which are about
1.7 times slower at SS. An aim at SS therefore leaves only 10 to 25 ps of lead at FF after OCV, while 45 ps at FF
gives 75 to 90 ps at SS. The early clock costs nothing on the read path, which starts with the bank's access time,
and the write paths from the lane registers keep over 400 ps of setup margin. Each bank's arrival is reported at SS
and FF by the clock tree step and by ``make report-bank-leads LAYOUT=compact`` on sign-off's parasitics, and the
clock-path slew check covers the bank clock pins, whose wire runs up the pin edge to the top of the bank.

The placement estimate of the branch's long wires is 30 to 40 ps slower at FF than the global routes and sign-off's
extraction, which take them on M6 and M7, while the registers' mean arrival agrees within 8 ps. Hold repaired against
it put about 1,700 buffers on the bank inputs that sign-off does not need, so the repairs after the tree work on a
global route of the whole layout. In release 1.4 the derivative's branch ended in one BUFx24 at the hub, whose gates
drove legs back along the row, and the banks at the ends of the row came up to 15 ps after their aim. The derivative
now needs one root delay, and its banks' leads are given in section 17.

14.6 Spare Cells
----------------

The spares follow section 8.4 on a grid of 17 um, finer than the block's 20 um because the logic is denser, so that
they stay above 1% of the cell area. A site must also lie on a row: in the shared channel the rows stop short of the
grid points, and clusters there would be legalized onto the one at the channel's mouth. Every register has a cluster
within 15 um.

14.7 Scan
---------

The seven registers of RESULT_STALL are synthesized with the rest, so the derivative has 9,008 scan flops on its 8
chains of 1,126 flops each, and no flop of the function is off the chains. With the bank gates of section 14.9 and
the stage gates of section 15.2, scan_en reaches 9,152 pins: 9,008 scan enables and the test enables of 144 clock
gates. The caveats of section 7.1 on the metal change's flops do not apply to it. The spare flops stay on no chain, as in the block.

14.8 Power Grid
---------------

The grid and the bump arrays are the block's (section 9). On the derivative's die they give 8 VDD and 6 VSS bumps,
against 12 and 8 on the block, for about the same current. The block's 75 mW over the smaller die is about 3.2 W/mm2,
and a sheet estimate of the M8 and M9 mesh puts the drop of VSS, which has the fewest bumps, near the 3% limit at the
corner farthest from a bump. Sign-off's drop analysis, which takes each pad's footprint on M9 as several source
points, gives 1.51% on VDD and 2.00% on VSS on the derivative at its workload power of 74.8 mW, so the mesh keeps
the block's straps. With the bank clock gates of section 14.9 the power was 60.0 mW and the drop 1.03% and 1.33% in
release 1.4, and with the stage gates of section 15.2 they are 50.1 mW, 0.99% and 1.25%.

14.9 Bank Clock Gates
---------------------

The derivative gates each bank's clock by the bank's select, because the fakeram view charges its clock pin 1.345 pJ
on every rising and every falling edge, selected or not: about 2.85 mW per bank at 943 ps, or 20 mW for the seven. The
gate is the design's clock gate (``rns_clock_gate``) inside the bank wrapper, with the bank's ce as its enable and
scan_en as its test enable, like every other gate of section 7.2. The six data banks share one select, a read of a
coefficient or the write of a loaded pair, and the constant bank is selected for each diagonal read, the shadow
prefetch and a commit. The bank's ce pin keeps the select, so a bank that sees a clock edge does exactly what it did
with a free-running clock. The gates are part of the bank wrappers (``rns_data_bank``, ``rns_const_bank``).

On the workload the data banks are selected in 18.3% of the core cycles and the constant bank in 73.5%, so the gates
take 14.7 mW off the memories' power. In release 1.4, without the stage gates, the workload power fell from 74.8 mW to
60.0 mW. This saving rests on the kit's memory view, which charges every
clock edge. A memory whose unselected clock costs less would save less.

=============  ===========================================================================================
Item           Rule
=============  ===========================================================================================
Function       A bank's clock rises only in a cycle whose select is high, or whose scan_en is high. The
               gate's latch is open while the clock is low and closes at the rising edge, so the select
               may change while the clock is low and must settle one setup time of the gate ahead of the
               rising edge.
Enable timing  The select is timed to the bank's gate, whose clock edge is the bank's early edge less the
               delay behind the gate (the bank buffer and its wire on the spines of section 16.3), at SS
               with the gate's setup time and the setup uncertainty.
Hold           The gates are part of the branch, so each bank's aim of section 14.5 holds with the gate's
               delay in it.
Reset          A core reset clears the tile queue and the load unpacker's pending pairs from its first edge,
               so from the second cycle of the reset every select is low and no bank sees a clock edge.
               The contents stay as section 6.2 gives.
Shift          scan_en opens every gate, so each bank sees every shift pulse with ce, we, address and write
               data from the shifting registers. The banks are read and written at random, as in the block,
               and their contents are undefined after a pattern.
Capture        The gates follow the selects that the loaded state gives, like the other gates, so a bank
               captures only where the pattern selects it. Pattern generation treats the banks as black
               boxes whose outputs are unknown.
Equivalence    Synthesis of the RTL, gates included, is the reference for the final netlist. The flow
               sizes each gate to the cell of its branch (ICGx4 on the spines of section 16.3), which the
               proof accepts as the same cell function.
=============  ===========================================================================================

A gate held open keeps the function, so the bench's results cannot show it. Each bank wrapper therefore asserts that
the bank's clock rises only with its select or scan_en high, and sign-off plants a gate held open in each kind of bank
and requires the bench to fail.

15 Gated Grades
===============

Both grades are built from the RTL in rtl/, which contains RESULT_STALL (interface, section 4.3), the bank clock gates
of section 14.9 and the stage clock gates of section 15.2, on the block's outline, pins and abstract (sections 8.1 and
8.2). The testbench in tb/ checks all three. Function, L, latency, rate, clocks, modes, port budgets and every limit
are those of the earlier releases. Each grade has a workload power goal in its sign-off configuration (section 16).

Release 1.2's base and changed layouts build from their release commit. From release 1.7 the compact derivative of
section 14 builds from the same commit as the grades. The flow changes of section 15.3 apply to every layout that the
repository builds.

15.1 Where the Power Goes
-------------------------

Of release 1.2's workload power, 23.0 mW are the fixed memory estimates of section 12, which stay. The rest scales
with the core clock. The memories' clock pins took about 20 mW at 943 ps, because the fakeram view charges 1.345 pJ on
every rising and falling clock edge, selected or not. The bank gates of section 14.9 take that to the selected cycles.
Of the logic, most of the lanes' registers are clocked in every cycle of a tile, while several stages hold one value
per coefficient and are read only in the cycle after it is loaded. Those stages get gates of their own (section 15.2).
The savings rest on the kit's memory view and on the workload's activity, so they are estimates, and a memory whose
unselected clock costs less would save less.

15.2 Stage Clock Gates
----------------------

A coefficient passes the lane in a fixed schedule, counted by the engine's valid_age register from the bank read at
age 0 to the result write at age L + 14 (20 at six lanes). The stages in the table below load one value per
coefficient at a fixed age and are read only in the next cycle, so each is clocked by a gate whose enable is the age
bit of its load, ORed with the core reset. The correction unit's own gate, which was open for the whole tile, now opens
only in the two cycles in which its sum and alpha load.

=============================  ==================================================  ===========  =============
Gate                           Registers                                           Enable       Duty
=============================  ==================================================  ===========  =============
input stage, each lane         input_value                                         age 1        12.6%
scaling stage 1, each lane     the multiplier's low step bits, q_digits, q_final   age 3        12.6%
scaling stage 2, each lane     the scaling reducer's first step                    age 4        12.6%
scaling stage 3, each lane     the scaling reducer's second step                   age 5        12.6%
result stage 1, each lane      alpha_term                                          age 16       12.6%
result stage 2, each lane      total_high, total_negated, total_low_nonzero,       age 17       12.6%
                               p_digits, p_final
result stage 3, each lane      the result reducer's first step                     age 18       12.6%
result stage 4, each lane      the result reducer's second step                    age 19       12.6%
correction products            the six products t_i * r_i                          age 7        12.6%
correction unit                sum and alpha                                       ages 8, 9    24.8%
=============================  ==================================================  ===========  =============

Each enable comes from one bit of the valid_age shift register through the OR with the reset, so it settles early in
the cycle. On release 1.6's record layouts, with sign-off's parasitics (``make report-gate-enables``), the stage gates' enables
meet setup at SS by at least +279.9 ps at 943 ps and +235.8 ps at 800 ps, and hold at FF by at least +92.4 ps and
+79.8 ps. The bank gates' selects, which arrive later, meet setup by +112.5 ps and +59.6 ps on release
1.6's layouts, where the gates stand below their banks. A stage's register is loaded only in its own cycle, and the next coefficient reloads it no earlier than
seven cycles later, after it has been read, also with back-to-back coefficients, with gaps between them and under
backpressure, which only delays reads. After a reset the gated registers hold the values that the open gates loaded
during it, and nothing reads them before their first load. The gates take scan_en as their test enable, so every
gated register shifts, and in capture each gate follows the age bit that the pattern loads.

The duties are those of the 1.06 GHz grade's workload at 943 ps (the grade's are within 0.2 points). Paths from one
stage to the next run between two gates that hang on one leaf of the tree, so each gate's own delay and its derate
count against the path. In release 1.5 the grade's worst (+32.8 ps at 800 ps) ran from result stage 2 to stage 3. In
release 1.6 the worst paths of both grades run from result stage 4 to the result packer: +51.3 ps in the block and
+25.7 ps in the grade.

A gate held open keeps the function, so the bench's results cannot show it. Every gated clock is therefore checked by
an assertion that reads the enable, the reset and the scan_en of the level that owns the gate: the lane for its stage
gates and its bank, the engine for the constant bank and the correction unit, the correction unit for its own gates.
A gate held open through its test enable, with the test enable tied high at the instance, is caught in the same way,
since the check reads the owner's scan_en and not the gate's pin. Sign-off plants eight such faults, one for each kind
of gate and each way of holding it open, and requires the bench to fail on each.

15.3 Bank Clocks and Tree
-------------------------

Release 1.5's grades took the derivative's bank clock branch of section 14.5 with its gates at the hub (section 14.9),
and release 1.6 replaces the hub and its legs by a feed and two spines (section 16.3), with the same rules for the
leads. The branch's own delay, from the clock pin through the hub chain, the gate, the leg, the bank buffer and the wire up the
bank's pin edge to its heavy clock pin, is longer than the registers' tree leaves for the lead: in the derivative the
nearest bank met its aim and the banks at the ends of the row, whose legs are longest, came up to 15 ps late at FF.
In the block's wider row the latest bank came 31 ps late before the change. Trims only add delay, and were judged on
the placement estimate, which puts the branch 30 to 40 ps later than the routes do, so none went in.

The tree step therefore sets the leads on a global route of the whole layout. Delay buffers (BUFx12f, about 10 ps each
at FF) go in at the register tree's root until the latest bank meets its aim, and trims (BUFx2) then go in ahead of
each earlier bank's gate as long as the bank stays at its aim or ahead of it, since a bank late by a trim's 10 to
20 ps costs hold buffers at its inputs and one early by that much costs only a little setup there. The root delay
moves every register's clock and the mean arrival together, so the port budgets, which count from the mean, keep their
meaning, and the fabric tree's delay follows the core tree's. The table below gives each bank's lead at FF on
release 1.5's record layouts, from sign-off's parasitics (``make report-bank-leads``).

===========  ==================  ==================  ==================  ==================
Bank         1.06 GHz, FF        1.06 GHz, SS        1.25 GHz, FF        1.25 GHz, SS
===========  ==================  ==================  ==================  ==================
constant     52.5 ps             89.1 ps             52.4 ps             89.3 ps
lane 0       65.1 ps             116.6 ps            54.1 ps             97.6 ps
lane 1       55.6 ps             95.6 ps             69.3 ps             121.5 ps
lane 2       51.6 ps             86.0 ps             50.8 ps             85.5 ps
lane 3       54.0 ps             90.0 ps             54.6 ps             91.2 ps
lane 4       49.8 ps             83.3 ps             50.7 ps             85.7 ps
lane 5       51.2 ps             89.3 ps             64.6 ps             115.1 ps
===========  ==================  ==================  ==================  ==================

Every bank was clocked at its aim or ahead of it at FF. Release 1.5's block needed four root delays and ten trims,
the grade two and four. The bank inputs took 156 hold buffers in the block and 32 in the grade, against 2,238 and 2,530
in release 1.2, whose banks hang on the register tree.

The flow faults that release 1.4 found are mended for every layout: the repairs after the tree work on a global
route, the test-mode scenes are estimated before hold repair, the scan_enable mode is timed by the flow, and the
routed round keeps 5 ps of hold margin. These rest on the derivative's findings of section 14.5 and runs/power_recovery.rst.

15.4 Scan
---------

The seven registers of RESULT_STALL are synthesized with the rest, so both grades have 9,008 scan flops on 8 chains of
1,126 flops each, and no flop of the function is off the chains. scan_en reaches 9,152 pins: 9,008 scan enables
and the test enables of 144 clock gates. The caveats of section 7.1 on the metal change's flops do not apply.

15.5 Power
----------

The table below gives each grade's workload power by sign-off (TT, at the grade's core period) against release 1.2's.

======================  ==============  ==============  ==============  ==============
Figure                  1.06, rel. 1.2  1.06, rel. 1.5  1.25, rel. 1.2  1.25, rel. 1.5
======================  ==============  ==============  ==============  ==============
data banks              17.92 mW        3.97 mW         20.98 mW        4.57 mW
constant bank           3.24 mW         2.48 mW         3.79 mW         2.93 mW
fixed memory estimates  23.00 mW        23.00 mW        23.00 mW        23.00 mW
registers and logic     25.99 mW        17.19 mW        31.35 mW        20.60 mW
clock tree and branch   4.25 mW         3.35 mW         5.17 mW         3.99 mW
other cells             0.86 mW         0.59 mW         0.92 mW         0.81 mW
total                   75.27 mW        50.59 mW        85.21 mW        55.90 mW
======================  ==============  ==============  ==============  ==============

Registers and logic are the lanes, correction unit, sequencer, packer, unpacker, crossing registers and the cells that
synthesis named freely; other cells are the hold, port and spare cells. The bank gates take 14.7 mW and 17.3 mW, and
the stage gates most of the rest. The figures are estimates, as section 12 gives.

16 One RTL, Lane Order and Bank Clock Spine
===========================================

Release 1.6 keeps release 1.5's function, outline, pins, abstract and limits. Its RTL is rtl/ as it stands, its lanes
are placed in data-flow order by the floorplan, and its bank clock branch reaches the banks with fewer stages, so that
the register tree needs fewer delays at its root. Each grade's sign-off configuration sets a workload power goal of at
most 0.5 mW over release 1.5: 51.1 mW for the block and 56.4 mW for the grade. Hold buffers, counted by origin
(``make report-cells``), may exceed release 1.5's by 10% at most, so 2,840 in the block and 3,270 in the grade.

16.1 Sources
------------

rtl/ holds the product's RTL with RESULT_STALL, the bank clock gates and the stage clock gates, and tb/ the testbench
that checks them. Release 1.5 built the same text from rtl/ with three patches applied in order. ``make check-fold``
rebuilds that text from release 1.5's commit, compares it with rtl/ and tb/, and proves the synthesized netlist of rtl/
equivalent to a reference of it. Built with release 1.5's flow, the 1.06 GHz block gives release 1.5's netlist and final
layout byte for byte.

16.2 Lane Order
---------------

Left to itself, the placer put the 1.25 GHz grade's lane 1 west of lane 0 in release 1.5. A lane reaches its bank by 138
nets and its slot by 64, against some 7,000 cells of its own, so the order of the lanes follows the placer's start more
than those wires, and a start that swaps two lanes costs little wire. Global placement therefore starts from regions.

Synthesis flattens the design, so only the registers keep their lane's name. Each made-up cell joins the lane whose
named cells it reaches first, through nets of at most six pins (the exchange nets, with seven, carry no membership). A
cell reached from two lanes in one step, or beside a named cell of another unit, stays free. Each lane's region is a
column centred between the middle of its bank and the middle of its slot, ending halfway to the next lane's centre,
from 8 um above the south edge (for the result packer) up to the bank row's hold room. A first placement by wire length
alone places each lane's cells in its region and the free cells outside all of them. The regions are then dropped, and
the timing-driven placement starts from those places with every cell free. The flow stops if a lane cell lies outside
its region after the first placement, or if the medians of the lanes' named cells are out of order after the second.
The floorplan check (section 14.4) holds every lane's median between its bank and its slot, in lane order, in both
grades and the derivative, and fails if a region is left in the layout.

Fenced through the timing-driven placement as well, the grade's lanes took a fifth more wire at global placement, and
release 1.4's fenced trial lost routed setup (runs/power_recovery.rst, section 5).

16.3 Bank Clock Branch
----------------------

In release 1.5 the branch ran from the clk_core pin through a chain of BUFx12f repeaters to a hub below the middle of
the bank row, where one BUFx24 drove all seven gates, and each gate drove a leg back along the row to its bank's
buffer. The chain took 68 ps at FF, 21 ps of it the hub's buffer with 48 fF of gate clock pins, and the legs of the
banks at the ends of the row up to 21 ps more, so the latest bank came 30 ps behind its aim. The registers' tree then
needed four BUFx12f delays at its root in the block and two in the grade, which moved every register's clock 40 ps
later at FF and 65 ps at SS in the block.

The branch now reaches each bank without a leg back along the row, as given in the table below.

================  ====================================================================================================
Part              Design
================  ====================================================================================================
Feed              BUFx12f repeaters from the clk_core pin, one at the pin and at most 100 um apart, to the hub below
                  the middle of the bank row. The feed and both spines run on M6 and M7 in the routed layouts.
East spine        A BUFx16f at the hub drives the gates of the banks east of the middle (lanes 3 to 5).
West spine        A BUFx16f on the feed, midway between the western banks' buffers, drives the gates of the constant
                  bank and lanes 0 to 2.
Gates             Each bank's gate (ICGx4, 2.5 fF clock pin against the ICGx8DC's 6.8 fF) stands on its spine below
                  its bank buffer, with its trims ahead of it.
Bank buffers      BUFx16f, in the first rows below each bank, beside its pin edge, driving the wire up to the bank's
                  clock pin.
Leads             Set on a global route of the whole layout, as in section 15.3: root delays until the latest bank
                  meets its aim, then trims (BUFx2) as long as each bank stays at its aim or ahead of it.
================  ====================================================================================================

Only the release 1.5 rule for trims changes: a trim may no longer leave its bank up to 1 ps past the aim. A wider
routing rule on the spine, the banks turned so that their clock pins face the bank buffers, and a spine from the pin
along the whole row were tried and not kept (runs/release_1_6.rst, section 3). The first is tapered to the default
width by the router, and the second changes the abstract's supply pins and the west pins' places.

16.4 Results
------------

The table below gives the release 1.6 layouts against release 1.5's, from sign-off's record runs and the project's
reports (runs/release_1_6.rst). Leads are the least and greatest of the seven banks at FF.

=============================  ==================  ==================  ==================  ==================
Figure                         1.06 GHz, rel. 1.5  1.06 GHz, rel. 1.6  1.25 GHz, rel. 1.5  1.25 GHz, rel. 1.6
=============================  ==================  ==================  ==================  ==================
root delays                    4                   1                   2                   2
registers' mean at SS / FF     321.4 / 197.0 ps    279.3 / 171.6 ps    311.3 / 192.1 ps    292.9 / 180.1 ps
bank leads at FF               49.8 to 65.1 ps     44.8 to 51.6 ps     50.7 to 69.3 ps     44.1 to 59.9 ps
setup at SS                    +44.5 ps            +51.3 ps            +32.8 ps            +25.7 ps
workload power                 50.6 mW             50.4 mW             55.9 mW             55.5 mW
hold buffers                   2,585               2,779               2,971               2,330
=============================  ==================  ==================  ==================  ==================

Two banks stand just behind their aim at FF with sign-off's parasitics (by 0.2 ps in the block and 0.9 ps in the
grade), and hold is met at their inputs. The parent's clock tree must take the new insertion delays (integration
notes, section 3.1).

17 Derivative on One RTL
========================

Release 1.7 builds the compact derivative of section 14 from the RTL in rtl/ and the flow of release 1.6, so that one
commit builds all three products. The derivative keeps release 1.4's outline, bank row, channels, pins and abstract,
and takes the stage clock gates, the lane regions, the bank clock feed and spines and the repairs on global routes.
Its one floorplan change is the density cap on the crossbar's trunk (section 14.4). The tree step also takes a buffer
that the placement's electrical repair put on a scan hop out before it reorders the chains, which changes no layout
of this release. Both grades keep release 1.6's layouts, which the release's make rebuilds byte for byte.

17.1 Results
------------

The table below gives the derivative of release 1.7 against release 1.4's, from sign-off's record runs and the
project's reports (runs/release_1_7.rst). Leads are the least and greatest of the seven banks at FF with sign-off's
parasitics, against the aim of 45 ps.

=============================  ==================  ==================
Figure                         Release 1.4         Release 1.7
=============================  ==================  ==================
setup at SS                    +50.4 ps            +60.8 ps
hold at FF, all modes          +8.8 ps             +8.5 ps
workload power                 60.0 mW             50.1 mW
registers' mean at SS / FF     263.4 / 160.8 ps    266.2 / 164.0 ps
bank leads at FF               29.7 to 43.2 ps     39.6 to 52.6 ps
root delays                    none                1
hold buffers                   2,901               2,877
at bank inputs                 762                 102
bank / slot wire of the lanes  31,017 / 18,066 um  26,703 / 17,882 um
static drop VDD / VSS          1.03 / 1.33%        0.99 / 1.25%
=============================  ==================  ==================

The banks stand closer to their aim than in release 1.4, but six of them stand 1.3 to 5.4 ps behind it at FF with
sign-off's parasitics, where the global route put them 2.6 to 8.7 ps ahead, and hold is met at their inputs. The
core registers' mean moves by up to 3.2 ps and the fabric registers' by 13 ps at SS (integration notes, section 7.2),
so a parent tree balanced for release 1.4's derivative must take the fabric's new latency.

17.2 Grades
-----------

The 1.25 GHz grade's worst path, from lane 4's last result stage into the result packer, did not grow with the lane
order. Its cells stand where release 1.5 placed them, and its wires take 3.4 ps. It lost its SLVT cells in the repair
after the tree, whose SLVT pass works only below 10 ps of margin, and took a hold buffer at the head register that
sign-off does not need. A repair margin of 25 ps after the tree, the grade's bar, gave 23 ps more setup at global
route, but put the grade's trunk one track over the global router's capacity, and with the trunk cap the grade took
up to 3,303 hold buffers against its 3,270. The grade therefore keeps release 1.6's layout and its margin of 0.7 ps.

The 1.06 GHz block's hold buffers rose by 194 in release 1.6 because the fabric tree's delay step, which stops at the
count of BUFx4 delays closest to the core's mean, went from 7 to 5 buffers when the core tree lost three root delays,
and the fabric clock then arrived 10.2 ps ahead of the core. The command crossing, timed as synchronous in the test
modes, took 310 more buffers. A rule that stops at the first count placing the fabric after the core gives 6 buffers
and about 300 fewer hold buffers, but adds 24 ps of fabric insertion delay and changes the block's timing models, so
release 1.7 keeps the block as it is.
