Watchet-TAG interface
=====================

This manual gives what is seen at the ports and registers of Watchet-TAG, the
top level ``tag_top`` and the hardened tile ``tag_tile``. Cycle numbers count
rising edges of ``core_clk``. A word *sampled at edge n* was stable at the
inputs before edge n. An output *at edge n* is the value that a receiver
samples at edge n.

Top ports
---------

============================== ===== ====== ========== ===========================================
port                           dir   edge   clock      use
============================== ===== ====== ========== ===========================================
``core_clk``                   in    west              core clock, 1.0 GHz
``core_rst_n``                 in    west              core reset, active low, asynchronous
``ring_clk``                   in    west              configuration ring clock, 200 MHz
``ring_rst_n``                 in    west              ring reset, active low, asynchronous
``jet_valid``                  in    south  core_clk   a header or a constituent is on the bus
``jet_data[43:0]``             in    south  core_clk   header or constituent word
``dec_valid``                  out   north  core_clk   a decision word is on the bus
``dec_word[15:0]``             out   north  core_clk   decision word
``ctl_run_boundary``           in    west   core_clk   run boundary, see `Parameter sets`_
``ring_in_data[7:0]``          in    west   ring_clk   ring byte from the previous node
``ring_in_frame``              in    west   ring_clk   first byte of a frame
``ring_out_data[7:0]``         out   west   ring_clk   ring byte to the next node
``ring_out_frame``             out   west   ring_clk   first byte of a frame
``scan_en``                    in    west   both       scan shift enable, also the clock gates' test enable
``scan_in[10:0]``              in    west   both       scan chain inputs
``scan_out[10:0]``             out   west   both       scan chain outputs
============================== ===== ====== ========== ===========================================

``core_clk`` and ``ring_clk`` are asynchronous to each other. ``scan_en`` is 0
in functional operation. The ``scan_in`` and ``scan_out`` bits carry no
functional data: ``scan_in`` is read only in shift mode (``scan_en`` = 1), and
``scan_out`` is held low in functional mode and must be sampled only in shift
mode.

Jet input
---------

A word is transferred at every edge that samples ``jet_valid`` = 1. Bit 43
tells a header (1) from a constituent (0).

======= ======================================================
bits    header
======= ======================================================
43      1
42:31   centroid η, two's complement
30:19   centroid φ, unsigned
18:5    mass, unsigned, 0.25 GeV per code
4:0     constituent count
======= ======================================================

======= ======================================================
bits    constituent
======= ======================================================
43      0
42:27   pt, unsigned, 0.25 GeV per code
26:15   η, two's complement
14:3    φ, unsigned
2:0     type
======= ======================================================

η and φ share one unit of 2π/4096 rad, and φ wraps modulo 4096.

Crossings
~~~~~~~~~

A header sampled at edge h is *accepted* when no header was accepted at edges
h−24 to h−1. It opens a crossing of 24 slots, the edges h+1 to h+24. A
constituent sampled in slot s of an open crossing is accepted and belongs to
that jet. The following words are dropped and counted (see `Core status`_):

* a header sampled less than 25 edges after the last accepted header;
* every constituent in the rest of a crossing in which a header was dropped;
* a constituent outside any crossing.

A dropped word has no other effect. In particular ``jet_valid`` held high with
headers on the bus accepts one header every 25 edges.

For each accepted jet the top counts N, the constituents accepted in its
crossing (0 to 24), keeps K = min(N, 16) of them and produces exactly one
decision word. The jet's *last word* is its last accepted constituent, or its
header when N = 0, sampled at edge h + s_last (s_last = 0 to 24).

Latency
~~~~~~~

The decision of a jet is at edge h + s_last + L, with L = 120 for every jet
and every mode of traffic. Decisions are never closer than one edge, so
``dec_valid`` and ``dec_word`` carry one jet per cycle at most, and
``dec_word`` is 0 when ``dec_valid`` is 0. Jets leave in the order of their
headers.

Decision word
~~~~~~~~~~~~~

===== ==========================================================================
bits  content
===== ==========================================================================
7:0   score, unsigned
11:8  mass bin, min(mass / 64, 15), that is 16 GeV per bin
12    pass: the active set is valid and score ≥ threshold of the mass bin
13    parameter set: the SRAM bank that held the jet's weights
14    overflow: N > 16
15    error: N differs from the count, or the count is above 24
===== ==========================================================================

Processing
----------

This section defines the score bit for bit. Integer division and the right
shift ``>>`` round towards minus infinity. ``sat(v, lo, hi)`` clamps v to the
range lo to hi.

Centroid subtraction
~~~~~~~~~~~~~~~~~~~~

For each accepted constituent, Δη = sat(η − η_c, −2048, 2047) and
Δφ = ((φ − φ_c) mod 4096), taken as a 12-bit two's-complement value.

Sorting
~~~~~~~

The kept list holds the K constituents with the highest pt in descending
order. A constituent whose pt equals that of a kept one is placed after it, so
among equal pt the earlier one ranks first and a 17th constituent displaces
the last entry only when its pt is strictly higher. Position 0 is the hardest.

Rotation
~~~~~~~~

Each kept position n has a vector x_n = Δη_n and y_n = Δφ_n, held as 14-bit
two's-complement values. When K < 2 the vectors are used unchanged.
Otherwise position 1 steers the rotation:

1. If x_1 < 0, every vector is negated (x_n = −x_n, y_n = −y_n).
2. For i = 0 to 11, with d = +1 when y_1 ≥ 0 and d = −1 otherwise (y_1 as it
   stands before step i), every vector becomes
   x_n' = x_n + d·(y_n >> i) and y_n' = y_n − d·(x_n >> i).

Arithmetic is modulo 2^14, which no input reaches. The gain of about 1.647 is
not removed.

Features
~~~~~~~~

With the active feature shifts ``shift_pt``, ``shift_eta`` and ``shift_phi``
(0 to 15), the features of a kept position are

* f0 = sat(pt >> shift_pt, 0, 255)
* f1 = sat(x >> shift_eta, −128, 127) + 128
* f2 = sat(y >> shift_phi, −128, 127) + 128
* f3 = type

Every feature of a position n ≥ K is 0. The recommended shifts are 2 for pt
and 3 for η′ and φ′, which saturate at 255 GeV and at about 0.94 rad.

Convolutions
~~~~~~~~~~~~

Three layers l = 1 to 3 run on the sixteen positions, with C_1 = 4 input
channels (the features) and C_2 = C_3 = 8. Every layer has eight output
channels. With a_l(n, c) the input of layer l at position n and channel c,
where a_l(n, c) = 0 for n < 0, n > 15 and n ≥ K,

  acc(n, o) = bias_l(o) + Σ_c Σ_t W_l(o, c, t) · a_l(n + t − 1, c), t = 0, 1, 2

where t = 0 is the west tap (position n − 1), t = 1 the position itself and
t = 2 the east tap. The output is a_{l+1}(n, o) = requant(acc(n, o), l, o), and
again 0 for n ≥ K. Weights are signed 8-bit, activations unsigned 8-bit, the
bias signed 16-bit, and the accumulator is 24-bit two's complement (modulo
2^24, which no input reaches).

Requantization of an accumulator value v with an unsigned 8-bit scale m and a
5-bit shift k is

  requant = sat((v·m + r) >> k, 0, 255), r = 2^(k−1) for k > 0 and 0 for k = 0

computed without overflow, that is half up.

Pool, head and threshold
~~~~~~~~~~~~~~~~~~~~~~~~

The pool sums the layer-3 outputs over the kept positions,
p(o) = Σ_{n<K} a_4(n, o), 12 bits unsigned. It is 0 for an empty jet, which
still runs through the head.

Layer 4 computes h(o) = requant(bias_4(o) + Σ_i W_4(o, i)·p(i), 4, o) for
o, i = 0 to 7. Layer 5 computes the score
requant(bias_5 + Σ_i W_5(i)·h(i), 5, 0). Both accumulate in 24 bits as
above. The jet passes when the active set is valid and the score is at least
the threshold of its mass bin, both unsigned.

Weight memories
---------------

Two ``fakeram7_64x256`` banks hold one weight set each. The bank of the
current set is *active* and the other one is the *shadow* bank, which the ring
loads. After a core reset bank 0 is active and bank 1 is shadow. With G =
LANES / 8 lane groups, layer l takes K_l = 12/G (l = 1) or 24/G (l = 2, 3) MAC
words, stored from address 0 in layer order.

======================== ========================================================
address                  content
======================== ========================================================
0 to K_1 − 1             layer 1 MAC words, steps 0 to K_1 − 1
K_1 to K_1 + K_2 − 1     layer 2 MAC words
K_1 + K_2 to K_1+2K_2−1  layer 3 MAC words
60                       W_4(o, i) for o = 0 to 3 at bits 8(8o+i)+7 : 8(8o+i)
61                       W_4(o, i) for o = 4 to 7 at bits 8(8(o−4)+i)+7 : 8(8(o−4)+i)
62                       W_5(i) at bits 8i+7 : 8i, bits 255:64 unused
======================== ========================================================

In the MAC word of layer l and step k, lane j = 8g + o (g = 0 to G − 1) holds
W_l(o, c, t) at bits 8j+7 : 8j for the pair p = G·k + g, where c = p mod C_l
and t is 1, 0 and 2 for p div C_l = 0, 1 and 2. Each layer therefore takes the
position's own tap first, then the west and then the east tap. Bits above
8·LANES are unused. With LANES = 32 the convolutions use words 0 to 14, and
with LANES = 24 words 0 to 19.

The array reads the jet's bank in its MAC slots and the head reads its three
words from the same bank in slots of the same jet in which the array does not
read. The ring's accesses go only to the shadow bank and are refused while a
swap is pending or in progress, so they never meet a stage's read.

Configuration ring
------------------

The ring node runs on ``ring_clk``. It forwards every byte to
``ring_out_data`` and ``ring_out_frame`` one ``ring_clk`` cycle later. A frame
is five bytes, the first one with the frame bit set.

====== =====================================================================
byte   content
====== =====================================================================
0      hop count; the node executes the frame when it is 0 and forwards it
       less one, modulo 256
1      command: 0x01 read, 0x02 write, anything else is forwarded only
2      address bits 15:8
3      address bits 7:0
4      write data, or for a read the byte that the node replaces with the
       register's value
====== =====================================================================

A frame bit in bytes 1 to 4 abandons the open frame and starts a new one.
Bytes outside a frame are forwarded as they come. Once a ring reset has acted
(`Resets`_), the node drives 0 on ``ring_out_data`` and ``ring_out_frame``. An
unmapped address reads 0 and ignores writes, and bits that a register lacks
read 0.

Register map
~~~~~~~~~~~~

================= =========== ================================================================
address           access      content
================= =========== ================================================================
0x000 to 0x01F    RW          SRAM buffer, byte i holds bits 8i+7 : 8i of a 256-bit word
0x020             RW          SRAM word address, bits 5:0
0x021             W, reads 0  command: 0x01 write the buffer into the shadow word at the
                              address, 0x02 read the shadow word at the address into the
                              buffer, 0x03 arm; other values are ignored
0x022             R           ring status, see below
0x023             R           core status, see `Core status`_
0x024             R           dropped headers, saturating at 255
0x025             R           dropped constituents, saturating at 255
0x026             R           ignored run boundaries, saturating at 255
0x027             R           rejected ring writes, saturating at 255
0x100 + 32(l−1)   RW          layer l = 1 to 4, channel o = 0 to 7: byte b = 0 bias bits 7:0,
+ 4o + b                      1 bias bits 15:8, 2 scale, 3 shift (bits 4:0)
0x180 + b         RW          layer 5, the same four bytes
0x200 + i         RW          threshold of mass bin i = 0 to 15
0x210 to 0x212    RW          shift_pt, shift_eta, shift_phi (bits 3:0)
================= =========== ================================================================

The parameter registers (0x100 to 0x212) are the shadow set. They have no
reset and keep their values through both resets.

Ring status (0x022):

==== ==================================================================
bit  meaning
==== ==================================================================
0    a command is in flight to the core
1    the last command was refused, by the ring or by the core; a write to
     the command register that the ring rejects counts as a refused command.
     When a command's response arrives, the bit shows its outcome, in place
     of an earlier rejection
2    locked: shadow writes and commands are rejected
3    every shadow parameter register has been written since the ring
     reset or since the core-reset bit last rose in the ring's copy of the
     core status, whichever came later
4    core status valid: a response has arrived since the ring reset
==== ==================================================================

Transfers to the core
~~~~~~~~~~~~~~~~~~~~~

The ring and the core exchange requests under one four-phase handshake.
The ring holds a request (command, address and buffer) until the core
acknowledges it, and the core holds its response (outcome, core status and
read data) until the ring drops the request. With no command waiting, the
ring sends a status request, so the ring's copy of the core status
(registers 0x023 to 0x026) is renewed about every 30 ns at 200 MHz, and
outside resets a read shows the core's state of at most 50 ns before. Each
response shows the core's state after the request was executed.

The ring is *locked* while no response has arrived since the ring reset,
while an arm is in flight, and while the last response shows a pending or a
running swap. While locked, a ring write to the buffer, the address, the
command register or any shadow parameter register is rejected and counted.
While a command is in flight, a write to the buffer, the address or the
command register is rejected and counted too. Reads are never rejected.

The ring refuses an arm, without sending it, while the core status shows a
core reset (bit 0) and bit 3 of the ring status is clear. The core executes a
command as follows.

============== ==============================================================
command        core action
============== ==============================================================
SRAM write     refused while a swap is pending or running; otherwise the
               buffer is written into the shadow bank at the address and the
               word is marked written
SRAM read      refused while a swap is pending or running; otherwise the
               shadow word is returned into the ring buffer
arm            refused while a swap is pending or running, or unless all 64
               words of the shadow bank have been written since the last swap
               or core reset; otherwise the swap becomes pending
status         none
============== ==============================================================

Parameter sets
~~~~~~~~~~~~~~

A *run boundary* is a rising edge of ``ctl_run_boundary``, sampled as 0 then
1. At a run boundary that finds a swap pending and none running, the core
swaps: the shadow bank becomes active, the written marks are cleared, the
pending flag is cleared and the swap is running. A run boundary that finds no
swap pending, or one running, is ignored and counted.

The swap takes effect with the first header accepted after the run boundary
(sampled at a later edge). That jet and every later one use the new set,
weights and parameters alike, and the jets before it the old set. The swap is
running until edge h + 110 of that first jet, when it reaches the decision
stage, which is before its decision leaves. The active feature shifts,
convolution parameters, head parameters and thresholds are copied from the
shadow registers as that jet reaches each stage, so the ring must not change
them meanwhile, which the lock ensures.

Core status
~~~~~~~~~~~

Register 0x023, as seen by the ring:

==== ==================================================================
bit  meaning
==== ==================================================================
0    core reset seen: set by a core reset, cleared by the next swap
1    swap pending
2    swap running: from the swap to edge h + 110 of its first jet
3    current set: the bank that the newest swap made active
4    set valid: set at edge h + 110 of the first jet of a swap since the
     last core reset; until then no jet passes
5    every word of the shadow bank has been written since the last swap
     or core reset
==== ==================================================================

The counters of dropped headers, dropped constituents and ignored run
boundaries are core registers, cleared by a core reset.

Resets
------

================ ============== ========================================================
reset            minimum length effect
================ ============== ========================================================
``core_rst_n``   8 core cycles  Clears the jet pipeline, which produces no decision for
                                the jets in flight, the core side of the handshake,
                                the counters, the pending and running swap and the set
                                valid flag. Sets the core-reset status bit and makes
                                bank 0 active. The shadow registers, the active
                                parameter copies, the ring and the SRAM contents are
                                kept.
``ring_rst_n``   8 ring cycles  Clears the ring node and ring status bit 1, the open
                                frame, the ring side of the handshake, the ring's copy
                                of the core status and its counter, and the
                                register-written marks. The core also clears a
                                pending swap, so no swap follows until the ring arms
                                again. The shadow registers, the SRAM buffer and
                                address, and a running swap are kept.
================ ============== ========================================================

Both resets assert asynchronously, and the ports follow them from the third
edge of their own clock after the pin falls. A decision due at one of the
first three core edges after ``core_rst_n`` falls still leaves. The ring node
still forwards the bytes sampled at the first two ring edges after
``ring_rst_n`` falls, and answers a read among them, but executes no write
whose data byte is sampled after the fall. A frame that the reset cuts
therefore writes nothing, while a frame whose data byte came before the fall
completes. Each reset is released at the fourth edge of its clock after its
pin rises, and the logic runs from the fifth. A word on ``jet_data``, a run
boundary or a ring byte sampled at one of the first four edges of its clock
after the reset pin rises is ignored and not counted (a ring byte is not
forwarded either). One sampled at the fifth edge or later is taken. A request
that the ring holds through a core reset is executed as a new one, 16 core
cycles after the reset ends, so that a response acknowledged just before the
reset is not rewritten while the ring still reads it. The core executes no
request while it sees the ring in reset.

Tile ports
----------

========================== ===== ====== ==================================================
port                       dir   edge   use
========================== ===== ====== ==================================================
``core_clk``               in    north  the tile's clock, gated in the top
``core_rst_n``             in    north  synchronous reset, active low
``wb_op[6:0]``             in    north  bus operation
``wb_data[255:0]``         in    north  bus word
``ft_valid``               in    south  the features and kept flags of a jet are on the port
``ft_kept``                in    south  this position is kept for the jet
``ft_east_kept``           in    south  the east neighbour is kept for the jet
``ft_data[31:0]``          in    south  features f0 to f3, fi at bits 8i+7 : 8i
``res_data[63:0]``         out   north  layer-3 outputs, channel o at bits 8o+7 : 8o
``west_in[63:0]``          in    west   activations of position n − 1
``west_out[63:0]``         out   west   activations of this position
``east_in[63:0]``          in    east   activations of position n + 1
``east_out[63:0]``         out   east   activations of this position
``scan_en``                in    west   scan shift enable and clock-gate test enable
``scan_in``                in    west   scan chain input
``scan_out``               out   east   scan chain output
========================== ===== ====== ==================================================

The top connects ``east_out`` of tile n to ``west_in`` of tile n + 1 and
``west_out`` of tile n + 1 to ``east_in`` of tile n with nothing in between,
and ties ``west_in`` of tile 0 and ``east_in`` of tile 15 to 0.

Bus words
~~~~~~~~~

``wb_op`` holds the kind in bits 1:0 (0 idle, 1 parameter, 2 MAC, 3 idle), the
layer l in bits 3:2 and the MAC step k in bits 6:4. A parameter word holds for
each channel o the bias at bits 29o+15 : 29o, the scale at bits 29o+23 : 29o+16
and the shift at bits 29o+28 : 29o+24, with bits 255:232 at 0. A MAC word is
the SRAM word of its layer and step.

Tile schedule
~~~~~~~~~~~~~

A tile processes a jet in a frame of slots. Slot s is the cycle in which the
tile's input register holds bus word s, so the top drives word s one cycle
earlier. ``ft_valid`` is high for one cycle, together with word 0. The next
frame starts 25 slots later or more. With G groups and K_1, K_2 as above:

================================ =============== ==============================================
slot                             bus word        tile action
================================ =============== ==============================================
0                                layer 1 param   bias into the accumulators, scale and shift held
1 to K_1                         layer 1 MAC     own features, then west, then east
K_1 + 1                          layer 2 param   layer 1 product, layer 2 bias in
K_1 + 2                          idle            layer 1 shift, round and clamp into the activations
K_1 + 3 to K_1 + K_2 + 2         layer 2 MAC     own tap, then west, then east
K_1 + K_2 + 3 and + 4            param, idle     as for layer 2
K_1 + K_2 + 5 to K_1 + 2K_2 + 4  layer 3 MAC
K_1 + 2K_2 + 5 and + 6           any             layer 3 product, then results into ``res_data``
================================ =============== ==============================================

With LANES = 32 the frame ends with the results at slot 21, and with LANES =
24 the last two steps overlap slots 0 and 1 of the next frame, which use other
registers. ``res_data`` holds a jet's results from the slot after they are
written until the next jet's results replace them. The multiply of a layer
happens in the cycle after its last MAC word, so a parameter word may come in
that cycle, never earlier. A tile whose ``ft_east_kept`` is 0 takes 0 for
every east-tap operand of that jet. A tile that is not kept for a jet, or
whose clock the top stops, may hold any value on its outputs, because its
west neighbour takes 0 for its east tap and the pool masks it.
