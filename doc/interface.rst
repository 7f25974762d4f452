.. ---------------------------------------------------------------------------
.. interface.rst    Ports, ring protocol and registers
.. ---------------------------------------------------------------------------

=======================================
Tradewind-FFE Interface Specification
=======================================

1 Ports
=======

The block ``ffe_top`` has the ports below. Every port of the ``pcs_``,
``ser_`` and ``trn_`` groups is sampled or launched by the rising edge of
``clk``. Every ``ring_`` port except ``ring_rst_n`` belongs to ``ring_clk``.
``rst_n`` and ``ring_rst_n`` are asynchronous inputs.

.. table:: Ports of ffe_top

   ===================  ===  =====  ==========  ===============================================
   Port                 Dir  Width  Clock       Function
   ===================  ===  =====  ==========  ===============================================
   ``clk``              in   1      .           Main clock, 888 ps
   ``rst_n``            in   1      async       Main reset, active low
   ``pcs_data``         in   192    clk         96 PAM4 symbols, symbol i on bits 2i+1:2i
   ``pcs_frame``        in   1      clk         Word starts a training frame
   ``ser_data``         out  1152   clk         96 DAC slots of 12 bits in serializer order
   ``trn_req_valid``    in   1      clk         Training request offered
   ``trn_req_data``     in   12     clk         Training request
   ``trn_req_ready``    out  1      clk         Request port can take a request
   ``trn_sts_valid``    out  1      clk         Status word valid, one cycle
   ``trn_sts_data``     out  12     clk         Status of one request
   ``ring_clk``         in   1      .           Ring clock, 10 ns
   ``ring_rst_n``       in   1      async       Ring reset, active low
   ``ring_in_valid``    in   1      ring_clk    Upstream ring word offered
   ``ring_in_data``     in   32     ring_clk    Upstream ring word
   ``ring_in_ready``    out  1      ring_clk    Node can take a ring word
   ``ring_out_valid``   out  1      ring_clk    Downstream ring word offered
   ``ring_out_data``    out  32     ring_clk    Downstream ring word
   ``ring_out_ready``   in   1      ring_clk    Downstream can take a ring word
   ``scan_en``          in   1      .           Scan shift enable, 0 in functional mode
   ``scan_mode``        in   1      .           Test mode, 0 in functional mode
   ``scan_in``          in   17     .           Chains 0 to 15 on clk, chain 16 on ring_clk
   ``scan_out``         out  17     .           Chain outputs
   ===================  ===  =====  ==========  ===============================================

A word transfers on a valid and ready pair only when both are 1 at the rising
edge. ``trn_sts_valid`` has no ready, so the partner must take every status.
``ser_data`` carries a new word on every cycle, and the block never stalls.

2 Symbols and slots
===================

A PCS symbol is the 2-bit value ``{pcs_data[2i+1], pcs_data[2i]}``. Symbol 0
is the earliest in time. Inside the block every symbol is a level index
0, 1, 2 or 3, which stands for the levels -3, -1, +1 and +3.

The serializer slot s (s = 0 to 95) occupies ``ser_data[12s+11:12s]`` and
carries output symbol 12(s mod 8) + floor(s/8). A slot holds the 8-bit
offset-binary code as five binary bits and seven thermometer lines.

.. table:: Slot format

   ======  ======================================================
   Bits    Content
   ======  ======================================================
   4:0     code[4:0]
   11:5    thermometer line i on bit 5+i, 1 when code[7:5] > i
   ======  ======================================================

3 Training request and status
=============================

The partner's request is one 12-bit word. Each trained tap has a 2-bit
command, and a preset flag overrides all of them.

.. table:: trn_req_data

   ======  ===========  ====================================================
   Bits    Field        Meaning
   ======  ===========  ====================================================
   1:0     CM3          Command for c(-3): 00 hold, 01 increment, 10 decrement, 11 reserved
   3:2     CM2          Command for c(-2), coded as CM3
   5:4     CM1          Command for c(-1), coded as CM3
   7:6     C0           Command for c(0), coded as CM3
   9:8     CP1          Command for c(+1), coded as CM3
   10      PRESET       Load the preset into c(-3) to c(+1); commands are ignored
   11      TAG          Returned in the status
   ======  ===========  ====================================================

An increment or decrement changes a tap by one step of its 8-bit value.
Several taps may change in one request, and the request is then accepted or
refused as a whole.

.. table:: trn_sts_data

   ======  ===========  ====================================================
   Bits    Field        Meaning
   ======  ===========  ====================================================
   2:0     RESULT       0 UPDATED, 1 PRESET, 2 RANGE, 3 SWING, 4 EYE, 5 RESERVED
   7:3     MASK         Bit 3+i for trained tap i (c(-3) is tap 0): changed, or out of range for RANGE
   10:8    .            Always 0
   11      TAG          TAG of the request
   ======  ===========  ====================================================

The checks run in the order RESERVED, RANGE, SWING, EYE, and the first that
fails gives the result. UPDATED includes a request in which every command is
hold. A request with PRESET set ignores its commands, is refused with SWING
or EYE by the rules of the Specification, section 5, and otherwise gives
PRESET.

MASK marks the taps whose value the request changed for UPDATED and PRESET,
the taps with command 11 for RESERVED, the taps that would leave -128 to 127
for RANGE, and the taps that the request would have changed for SWING and
EYE.

4 Ring protocol
===============

The block is one node of a register ring. Every access is a packet of two
ring words, a header and a data word, and every answer is a response packet
of the same shape.

.. table:: Ring header word

   ======  ===========  ====================================================
   Bits    Field        Meaning
   ======  ===========  ====================================================
   15:0    ADDRESS      Register address (section 5)
   23:16   TAG          Returned in the response
   25:24   STATUS       0 in a request; in a response 0 OK, 1 ERROR, 2 BUSY, 3 RESET
   29:26   HOP          Nodes still to pass; 0 addresses this node
   31:30   OP           0 read, 1 write, 2 response, 3 reserved
   ======  ===========  ====================================================

The node forwards a response packet unchanged, and forwards a read or write
packet with HOP not 0 after decrementing HOP. A read or write with HOP 0 is
executed in the main clock domain, and its response leaves on
``ring_out_data`` with OP 2, HOP 0, the request's TAG and ADDRESS, and the
STATUS of the access. The response's data word is the read data, or 0 for a
write or a failed access. A reserved OP with HOP 0 is answered with ERROR and
is not executed. The ring node answers it itself, so it neither meets a main
reset nor takes the RESET answer of section 7. A reserved OP with HOP not 0
is forwarded like a read or write.

A word offered on ``ring_out_data`` stays unchanged while ``ring_out_valid``
is 1 and ``ring_out_ready`` is 0. Between packets, while ``ring_out_valid`` is
0, ``ring_out_data`` keeps the last word sent, so the port does not toggle. The node holds one packet at a time. ``ring_in_ready`` is 0 from the second
word of a packet until that packet has left the node as a forwarded packet or
as the second word of its response, so a second packet waits at the upstream
node. Packets leave in the order in which they arrived. At the rated clocks
the response header is offered at most 8 ring cycles after the ring edge that
takes the access's data word.

.. table:: Response status

   ======  ======  ========================================================
   Code    Name    Meaning
   ======  ======  ========================================================
   0       OK      The access was done
   1       ERROR   Unknown address, a write to a read-only register, a read of a write-only one, a reserved OP, or a COMMAND write with both capture bits set
   2       BUSY    The resource is in use (section 6); nothing was done
   3       RESET   The main domain was in reset during the access (section 7)
   ======  ======  ========================================================

5 Registers
===========

The registers are 32 bits wide and sit in the main clock domain. A field
narrower than 32 bits reads with zeros above it, and a signed field reads
sign-extended. Write data above a register's fields, and bits 31:5 of
COMMAND, are ignored.

.. table:: Register map

   ============  ===================  ======  ============  =========================================================
   Address       Name                 Access  Reset         Fields
   ============  ===================  ======  ============  =========================================================
   0x0000        ID                   RO      0xFFE0_0110   7:0 TAPS (16), 15:8 revision 1, 31:16 0xFFE0
   0x0001        CTRL                 RW      0x0000_0008   1:0 SOURCE, 2 PRECODE, 3 FRAME_COMMIT
   0x0002        COMMAND              WO      .             0 APPLY, 1 PRESET, 2 COMMIT, 3 CAPTURE_NOW, 4 CAPTURE_AT_COMMIT
   0x0003        STATUS               RO      0x0000_0000   1:0 CAPTURE, 2 ENGINE_BUSY
   0x0004        TRN_COUNT            RO      0x0000_0000   15:0 accepted requests, 31:16 refused requests, both saturating
   0x0005        SWING_MAX            RW      0x0000_1FFF   12:0 swing limit, unsigned (shadow)
   0x0006        EYE_MIN              RW      0xFFFF_E000   13:0 eye limit, signed (shadow)
   0x0007        SWING_MAX_ACTIVE     RO      0x0000_1FFF   12:0 swing limit in force
   0x0008        EYE_MIN_ACTIVE       RO      0xFFFF_E000   13:0 eye limit in force
   0x0009        PAT_LEN              RW      0x0000_0000   7:0 index of the last pattern word
   0x000A        PAT_ADDR             RW      0x0000_0000   7:0 word, 9:8 pattern memory 0 to 2
   0x000B        PAT_DATA_LO          RW      0x0000_0000   31:0 bits 31:0 of the next pattern write
   0x000C        PAT_DATA_HI          WO      .             31:0 bits 63:32; the write stores the 64 bits
   0x000D        CAP_ADDR             RW      0x0000_0000   7:0 word, 12:8 lane 0 to 23
   0x000E        CAP_DATA             RO      .             31:0 captured lane at CAP_ADDR
   0x0010+j      SHADOW_TAP j         RW      0x0000_0000   7:0 c(j-4), signed (shadow), ring taps only
   0x0020+j      PENDING_TAP j        RO      preset        7:0 c(j-4) of the pending set
   0x0030+j      ACTIVE_TAP j         RO      preset        7:0 c(j-4) of the set last committed
   ============  ===================  ======  ============  =========================================================

Tap index j runs from 0 to TAPS-1 (15), so j = 4 is the main tap c(0).
SHADOW_TAP j exists only for the ring taps, j = 0 and j = 6 to TAPS-1. An access to
SHADOW_TAP 1 to 5, to any tap index of TAPS or more, or to an unlisted
address ends with ERROR and changes nothing.

CTRL.SOURCE selects the transmitted symbols: 0 the PCS, 1 PRBS13Q, 2
PRBS31Q, 3 the user pattern. CTRL.PRECODE enables the 1/(1+D) precoder on the
PCS source. CTRL.FRAME_COMMIT lets ``pcs_frame`` commit the pending set. A
write of CTRL takes effect at one word boundary: every input word is taken
wholly under the old or wholly under the new setting. The output words whose
windows span that boundary see input symbols of both.

COMMAND bits act when written as 1 and read as nothing, since the register is
write-only. The bits of one write act in this order: APPLY and PRESET in the
same cycle, then COMMIT, which commits the pending set as APPLY and PRESET
left it, then the capture bit. In a write with APPLY or PRESET, COMMIT and
the capture bit act two edges after APPLY or PRESET, so a frame commit on the
edge between commits the new set and is not captured. A write with both
capture bits set ends with ERROR and does nothing, and a write answered BUSY
does nothing at all. A write of COMMIT with CAPTURE_AT_COMMIT captures from
the commit that it makes itself. Where an access meets both an ERROR and a
BUSY condition, the answer is ERROR. APPLY and PRESET wait until the
training engine is idle, so the response to such a write comes after the
engine's current request, at most four cycles later.

.. table:: COMMAND bits

   ====  ==================  =========================================================
   Bit   Name                Action
   ====  ==================  =========================================================
   0     APPLY               Copies the shadow's ring taps and both limits into the pending set and the limits in force
   1     PRESET              Loads the preset into c(-3) to c(+1) of the pending set
   2     COMMIT              Commits the pending set at the next word
   3     CAPTURE_NOW         Starts a capture with the output word launched on the edge after the write acts. With COMMIT, seven words of the old set come first.
   4     CAPTURE_AT_COMMIT   Arms a capture that starts with the first word of the next commit
   ====  ==================  =========================================================

STATUS.CAPTURE reads 0 idle, 1 armed, 2 running and 3 done. A read of STATUS
executed on edges a+1 to a+3 of a training request (Tradewind-FFE
Specification, section 5) returns ENGINE_BUSY 1, and one executed with no
request in the engine returns 0.

A write of PAT_DATA_HI stores ``{PAT_DATA_HI, PAT_DATA_LO}`` at word
PAT_ADDR[7:0] of pattern memory PAT_ADDR[9:8], then increments PAT_ADDR[7:0]
modulo 256. Pattern memory k holds symbols 32k to 32k+31 of a pattern word,
symbol 32k+i on bits 2i+1:2i, as level indices. PAT_ADDR[9:8] = 3 ends the
write with ERROR.

A read of CAP_DATA returns lane CAP_ADDR[12:8] of captured word CAP_ADDR[7:0],
then increments the lane, and after lane 23 returns to lane 0 of the next word
(modulo 256). Lane l holds the codes of slots 4l to 4l+3, slot 4l in bits 7:0.
A lane number above 23 ends the read with ERROR. An access to PAT_DATA_HI or
CAP_DATA that ends with ERROR or BUSY leaves PAT_ADDR or CAP_ADDR unchanged.

TRN_COUNT counts every request with RESULT UPDATED or PRESET as accepted and
every other request as refused.

6 Requests that meet on one resource
====================================

The outcome of each meeting of two requests is fixed below.

.. table:: Outcomes of concurrent requests

   ==============================================  ================================================================
   Requests                                        Outcome
   ==============================================  ================================================================
   Training request and ring APPLY or PRESET       Never evaluated together. An APPLY or PRESET waiting in the cycle in which a request could be taken goes first, and ``trn_req_ready`` stays 0 for that cycle. A request already taken finishes first, and the APPLY or PRESET follows it.
   Training write and a commit on the same edge    The commit takes the pending set as it stood before that edge. The training change commits at the next commit.
   Ring COMMIT and ``pcs_frame`` on the same word  One commit, of the same pending set.
   Ring COMMIT and a frame on the next word        Two commits, one word apart. Each takes the pending set as it stands on its own edge.
   Ring write of pattern memory while SOURCE = 3   BUSY. The memory and PAT_ADDR are unchanged.
   Write of PAT_LEN while SOURCE = 3               BUSY. PAT_LEN is unchanged.
   CTRL write to SOURCE = 3 while a pattern write  Order is free. Each ring access completes before the next starts, so the two never overlap.
   CAP_DATA read while STATUS.CAPTURE is 0         OK, with the memory's contents, undefined before the first capture.
   CAP_DATA read while STATUS.CAPTURE is 1 or 2    BUSY. CAP_ADDR is unchanged.
   Capture start while STATUS.CAPTURE is 1 or 2    BUSY. The capture in progress goes on.
   Capture start during a read-back                Allowed. The captured words are overwritten, and later CAP_DATA reads are BUSY until the capture is done.
   Two ring packets back to back                   The second waits on ``ring_in_ready`` until the first has left.
   ==============================================  ================================================================

7 Resets
========

Each domain's reset is synchronized to its own clock by three stages for both
assertion and release. Let r be the edge on which the synchronizer output
rises. The accepting port of the domain (``trn_req_ready`` or
``ring_in_ready``) is 0 from edge r+1. Four more register stages, loaded on
edges r+1 to r+4, carry the reset to the logic, whose registers take their
reset values on edge r+5. A training request taken on edge r+1, the last on
which ``trn_req_ready`` can still be 1, gets its status on edge r+4. On
release, with q the edge on which the synchronizer output falls, the logic
runs from edge q+5 and the accepting port is 1 from edge q+5. A reset must
be held for at least four cycles of its own running clock. With ``scan_mode``
at 1, both synchronizers pass their reset pin straight through.

.. table:: Effect of one reset alone

   ================  ==================================================================================
   Reset             Effect
   ================  ==================================================================================
   ``rst_n``         Clears the datapath control, the pending, broadcast and active sets to the preset, the limits and shadow to their reset values, the registers, the training engine and capture control. The pattern and capture memories keep their contents. A training request taken before ``trn_req_ready`` fell gets its status before the engine resets. Ring accesses that meet the reset, and the first access that reaches the main domain after it, are answered with RESET, and a write so answered may or may not have taken effect. The ring node keeps running.
   ``ring_rst_n``    Returns the ring node to idle and discards a packet that it holds, including a partly received packet and a response not yet sent. An access already passed to the main domain still completes there. The ring master must restart after a ring reset, which it shares. The main domain keeps running.
   ================  ==================================================================================

``ser_data`` is not defined from edge r+6 until edge q+15, ten words after
the logic leaves reset, which is at most 19 cycles after ``rst_n`` rises.
From then on every word is computed from the preset until the first commit.

The first cycle after ``trn_req_ready`` rises accepts a request normally. The
first ring packet after ``ring_in_ready`` rises is taken normally. The first
ring access that reaches the main domain after a main reset, in whatever
cycle, is answered with RESET and not executed, so that the ring learns of
every main reset and writes its settings again. The next access is executed
normally.
